Access lanes above four banks: the turn and the busy flags
============================================================

Two faults of the access lanes above four banks, both in the issue choice of
rtl/atsss_xbar.v, and the top's layout that the mend took. The 4-bank netlist is
unchanged: synthesis of the block at commit 938a376 gives 1_synth.v byte for byte
as before, and the block built again from it gives the same final DEFs of both
revisions.

The turn after a pair that it settles
-------------------------------------

Two arrivals of one flow with equal numbers, written at one edge for one bank,
went at that edge by the turn, but the turn flipped only for a pair of different
flows. A pair written at one edge also flipped the turn when it did not settle
it: where one lane issued an older kept slot instead, the other lane's arrival
went alone. In both cases the lane that had just gone first could win the next
conflict for that bank as well, against the interface's rule that the lane that
lost the last conflict goes first.

``+test=counterexamples`` (commit 6bc975d) ends with two cases, also run alone as
``+test=lane_turns``: at the first and the last bank after a core reset, an
equal pair, three pairs of different flows, two equal pairs and one more pair,
each at one edge with the bank idle between them, whose winners must alternate
from lane 0; and a pair written while one lane still issues its kept slot for
another bank, after which the lane that went second must win. On the RTL before
the mend (seed 1):

.. list-table::
   :header-rows: 1

   * - bank count
     - pairs against the turn, first case
     - pairs not won by the second lane, second case
   * - 4
     - 0 of 14
     - 0 of 2
   * - 8
     - 10 of 14
     - 2 of 2
   * - 10
     - 10 of 14
     - 2 of 2

The mend flips the turn where it settled two arrivals: they met at one bank,
neither lane issued a kept slot and neither arrival waited for the other. A
first version took the flip from that meeting in the cycle of the choice, and
the top's run t45 missed by 77.3 ps on the paths into the turn's registers. The
flip is now taken a cycle later from registered terms of the meeting, and the
choice reads the turn with that flip applied, which is the same behaviour. All
three bank counts pass both cases (commit 938a376).

The 8-bank workload
-------------------

The specification's workload at 8 banks (``+test=workload``, Verilator bench
built at 8 banks, seeds 1 to 8, each run counted over 12,000 cycles) before and
after the mend, and on scratch copies of the RTL that each take one loss out.
The copies are measurements only and were not committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - seeds 1 to 8, descriptors per cycle
     - mean
   * - commit c09bcea (the ports' order, release figure 3.503)
     - 3.503 3.503 3.506 3.498 3.497 3.507 3.500 3.490
     - 3.5005
   * - copy: a slot's and an arrival's wait for the other lane's slots taken out (the waits on its request stage kept)
     - 3.533 3.521 3.525 3.523 3.521 3.532 3.517 3.515
     - 3.523
   * - copy: busy flags not read by the choice
     - 3.545 3.548 3.546 3.558 3.551 3.557 3.558 3.551
     - 3.552
   * - copy: a bank avoided once its flag has stood for three cycles
     - 3.554 3.559 3.553 3.555 3.552 3.563 3.549 3.555
     - 3.555
   * - commit 938a376: avoided once its flag has stood for two cycles, and the turn mended
     - 3.545 3.542 3.542 3.541 3.555 3.551 3.542 3.537
     - 3.544

A trace of the choice (a scratch copy with counters, seed 1, the same 12,000
cycles) showed where lane 0's cycles went before the mend. The lane issued in
10,424 cycles, 598 of those issues were rejected by a busy bank, and in 1,576
cycles it issued nothing. In 961 of those it held only its arrival, which did
not go: 445 times its bank's flag read busy, 509 times the other lane took the
bank, 194 times it waited in the ports' order and 47 times behind a kept slot of
its own lane. In the others its kept slots' banks read busy (325) or waited
(196), or it lost a conflict (94). Lane 1 was alike.

The lanes see a bank's busy flag two cycles late, so a busy spell of one cycle,
such as a drain step, is over when an issue chosen on it reaches the bank, and
the lane, often with nothing else to issue, lost the cycle. A bank is now
avoided only once its flag has stood for two cycles: a longer busy period is
still avoided from its second cycle, and a bank is seen free as soon as its
flag falls. The ports' order wait stays as the interface requires it; it cost
about 0.02 in the copy above. Two cycles is the least count that removes the
busy flags' loss; three gave 0.011 more on the mean and would send a third
issue into each longer busy period.

With the mend every bench run passes at 8 and 10 banks (15 runs each, default
seed), the worst access wait at a release decision stays 400 cycles
(``+test=timeout_burst``) against the bound of 1,391 with the release path,
downlink latency stays 8 cycles, and ``make bench_8_banks`` passes: seeds 1 to
8 at 8 banks, lowest 3.537, held fraction 0.229 to 0.231, and
``+test=counterexamples``. At 10 banks the lowest over seeds 1 to 8 is 3.628,
and at 4 banks the workload is unchanged at 3.269.

Layout of the 8-bank top
------------------------

The bank's RTL, constraints and flow did not change, so the bank's layout of
commit 44d0199 stands. The top was laid out again at ``THREADS=4``.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - flow's setup WNS at SS after placement, tree, global route, routing; final
     - global route, tracks over the adjusted capacity
   * - t44
     - commit 44d0199 (release record)
     - 0.0, -9.5, -45.5, -21.8; -1.6
     - 708 on 553 gcells
   * - t45
     - first mend: the turn's flip from the meeting itself
     - 0.0, -22.1, -46.9, -39.3; -77.3, into the turn's registers
     - 66 on 60 gcells
   * - t46
     - commit 938a376
     - 0.0, -24.4, -95.6, -77.5; -49.7, the issue choice
     - 1,072 on 883 gcells
   * - t47
     - commit 6142f04: setup repair at 20 in area per period
     - 0.0, -24.2, -57.9, -44.0; -4.7, the tunnel ready ports into their egress clock gate
     - 110 on 100 gcells

In run t46 setup repair stopped at its default price in area per period, with
the note that further steps gained less than they cost, and the ECO stage took
no step. The top's own cells are about a ninth of its core, so the top's
repair now pays up to 20 in area per period (flow/settings_atsss_8_banks.tcl,
and the hook in tools/). Run t47 closed the issue choice; its final timing in
the flow leaves -4.7 ps on the tunnel ready ports, read with the flow's 24 ps
of extra input delay on the clock's inputs (run t44 left -1.6 ps there).

.. image:: top_lanes_turn_busy.png
   :width: 560

Run t47, drawn by scripts/layout_picture.py from its placed DEF and the
congestion report of its last global route: the eight banks and the four
path-metrics memories in grey, the top's cells in blue by density, and in red
the gcells over the router's adjusted capacity.

The project's checks on run t47 (commit 6142f04):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make top_flat_timing``, flat across both levels
     - func SS: setup +0.3 ps, hold +13.8 ps; func FF: setup +107.2 ps, hold +2.2 ps; shift: hold +13.8 ps at SS and +2.2 ps at FF; worst port slack at SS cls_* +36.1, n6_* +23.8, tun_* +13.4, acc_* +33.9, prb_* +39.5 ps
   * - ``make top_clock_check``
     - insertion 304.9 ps and skew 46.1 ps at SS, 205.2 ps and 38.1 ps at FF, over 45,703 registers and 56 memory clock pins
   * - ``make top_route_check``
     - 0 router violations, no antenna violation, 57,823 nets routed, every net extracted without an open or short
   * - ``make top_cells_check``
     - SLVT 12.70 % of 207,384 placed standard cells counted flat
   * - ``make top_ir``
     - 0.76 % on VDD and 0.85 % on VSS (limit 1 %)
   * - ``make top_equiv``, ``top_equiv_place``, ``top_equiv_route``
     - equivalent, with the banks as boxes
   * - ``make top_models_check``
     - 24 figures within 1.0 ps of the flat layout (limit 5.0 ps)
   * - ``make top_scan_shift``
     - 17 of 17 chains shift both patterns
   * - ``make bench_8_banks``
     - PASS, seeds 1 to 8, lowest 3.537, and ``+test=counterexamples``

The sign-off of this layout is in runs/signoff_lanes_turn_busy.rst.
