First sign-off runs of the hardened bank
========================================

Sign-off was run early on the bank, as the derivative's plan asks, to learn each
check's time and the memory it needs at this size. The times are those that the
command prints, counted from the start of a run with four parallel jobs (``-j 4``),
so they are completion times rather than durations. Peak memory is the largest
single process (``/usr/bin/time -v``).

Square bank, whole run
----------------------

The first routed bank (84.672 by 86.940 um, pins on M5 along the north edge, the
layout of commit 9809289's scripts) ran whole in 24 minutes 50 seconds of wall
time, 5,430 s of processor time and 3.05 GB at most. It failed on grid and macros
(the slot macro's supply cut off by the halo, fixed by a 1.5 um halo), on ir (not
measured with the grid in pieces), on slack in the shift mode (its SDC lacked the
request inputs' hold bound), on structure and sdc (no ``[[allow]]`` or
``[[timing.port]]`` entries yet), on mutants (25 of 30, 85% needed) and on record
(no row yet). The checks completed in this order: design 48 s, lvs 79 s, equiv
278 s, routing 353 s, crossings 515 s, rtl 586 s, power 670 s, slack and
electrical 741 s, coverage 811 s, macros 837 s, bench 899 s, clocks 1,052 s, sdc
1,053 s, drc 1,262 s, gatesim 1,280 s, mutants 1,482 s.

Column bank, layout, timing, logic and decks
--------------------------------------------

The column bank (39.744 by 190.080 um, commit f840996) ran with ``--only
logic,timing,layout,decks`` in 11 minutes 11 seconds and 3.2 GB at most::

  PASS  size         2 of 2 items passed, 31 s
  PASS  placement    4 of 4 items passed, 62 s
  PASS  lvs          7 of 7 items passed, 76 s
  PASS  slack        36 of 36 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 128 s
  PASS  grid         7 of 7 items passed, 134 s
  PASS  routing      6 of 6 items passed, 177 s
  PASS  clocks       10 of 10 items passed, 307 s
  PASS  rtl          7 of 7 items passed, 377 s
  PASS  macros       15 of 15 items passed, 527 s
  PASS  power        3 of 3 items passed, 556 s
  PASS  ir           2 of 2 items passed, 589 s
  PASS  drc          3 of 3 items passed, 668 s

structure and sdc failed in that run for the missing configuration entries, and
passed once they were added (``--only structure,sdc``, 289 s). Its figures: setup
+15.1 ps at SS, hold +10.2 ps at FF, clock latency 181.4 ps at SS, skew 26.7 ps,
static drop 0.50 % (3.5 mV), 19,138 placed cells, utilization 74.5 %. The power
figure (32.7 mW) comes from the workload run of the top's RTL as it stood in the
working tree during the run, which was later committed as 7867151. rtl's proof
left 14 of 13,421 compare points to random runs.

The function checks of the bank, where it stands in the 8-bank top at commit
f04daa6, pass bench (15 of 15) and coverage and catch 25 of 30 mutants, one short
of the bar, and 19 of 20 in control logic. The survivors (12, 15, 24, 25 and 26,
in the uplink sequencer and contexts) change only cycle timing or need a state
that no bench reached; mutant 24 survived even the bank's own timeout bench with
that fault alone.

Not run yet: a whole run of the column bank with ``--record``, gatesim on it, and
the top.
