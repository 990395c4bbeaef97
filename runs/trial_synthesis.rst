Trial synthesis by bank count
=============================

The first complete RTL was synthesized at SS 0.63 V 100 C and 709.22 ps, with the
flow's constraints and registers kept as written, once at each bank count that the
specification accepts and the machine's sign-off can carry. The bank count is a
synthesis parameter for these trials only (``make synth NUM_BANKS=N
FLOW_DIR=build/flow/banks_N``).

.. list-table::
   :header-rows: 1

   * - banks
     - cells
     - registers
     - area, um2 (cells and macros)
     - synthesis estimate of the miss
   * - 4
     - 82,480
     - 25,430
     - 24,436
     - 35 ps
   * - 5
     - 98,652
     - 29,827
     - 29,498
     -
   * - 6
     - 115,472
     - 34,222
     - 34,602
     - 66 ps
   * - 8
     - 146,408
     - 43,034
     - 44,599
     - 74 ps

The RTL of commits d237ba3 and a4a831a, with the later path fixes of 3c3250e. A
first pass on the RTL before 3c3250e gave 142,394 cells at 8 banks, 114,153 at 6 and
81,307 at 4.

Cause
-----

Each bank costs about 16,000 cells against the plan's 6,000 or so. The uplink
reorder pipeline is 12,300 of them (3,600 registers): the context table with its
per-slot arrival epochs about 6,000 cells and 1,744 registers, the release queue
1,460 cells, the sequencer 1,200 cells. The per-slot epochs come from the
per-descriptor timeout that the second review asked for (the specification,
section Uplink reorder). The downlink pipeline is about 2,000 cells a bank.

Decision
--------

8 banks give about 170,000 placed cells, twice the plan's figure and beyond the
110,000 synthesized cells that one sign-off run fits on this machine. 4 banks, the
smallest accepted count, come nearest to 80,000 placed cells and are the default
(commit a05d6cd). The sustained workload is 3.267 descriptors a cycle there,
against the specification's 3.2 at 4 banks. The 8-bank build is kept working and is
measured by ``scripts/bench_banks.sh 8`` (3.630 against 3.5).

Not done: reducing the uplink bank's area itself. Four-bit epochs (256 fewer
registers a bank) and a shorter release queue (248 fewer, at half a bank's uplink
rate) were weighed and not made.
