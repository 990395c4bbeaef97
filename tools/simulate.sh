#!/bin/sh
# the simulator for the project's scripts: file list, top, seed, then plusargs
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" "$@"
