Routed block closed on the revised uplink RTL
=============================================

The sign-off run on route_clean (runs/signoff_first.rst) missed setup by 99.3 ps in
the uplink context table's held-bit loop and failed IR drop and port buffers. The
RTL change of commit d1c9ab7 reads the context row at U2 and applies the decision
ahead at U3, so the decide stage starts from flops. Five layout runs followed in a
flow folder of their own at 4 threads, each on that RTL; the last is the flow of
commit 45aa712.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
     - SS setup WNS / TNS, ps
     - hold SS / FF, ps
     - ports without a buffer
   * - before
     - route_clean run 4 (old RTL)
     - 0
     - -107.8 / -13,629.7
     - +9.7 / 0.0
     - 200 (sign-off)
   * - 0
     - new RTL, old flow (6 threads)
     - 52
     - -20.6 / -86.1 after finishing
     - +26.9 / +7.3
     - 143 (sign-off)
   * - 1
     - macro M5 straps, port buffers
     - 1,545
     - not timed (extraction refused)
     -
     - 0
   * - 2
     - duplicate V6 vias removed, SLVT port buffer, tunnel strip holds the port stage
     - 58
     - not timed (extraction refused)
     -
     - 0
   * - 3
     - memory clock wires wide on M6 and M7 only
     - 0
     - -21.0 / -548.5 after the ECO stage
     - +20.2 / +4.4
     - 262 (hold repair split them)
   * - 4
     - port buffers and port nets kept from repair
     - 0
     - +0.4 / 0 (1,793 cells changed by the ECO)
     - +27.3 / +9.4
     - 0
   * - 5
     - ECO repairs missed hold ends only; the route stage times its own extraction
     - 0
     - +3.2 / 0
     - +21.0 / +5.6
     - 0

Causes and fixes
----------------

With the loop cut, the worst paths after routing were the tunnel egress and the
downlink access choice. The tunnel egress had no port strip, since the whole
module would have needed one 61 um deep, and its output registers were spread from
x = 117 to 280 um. The strip now holds only the port stage, 5.6 um deep, and the
tunnel paths that missed by up to 88 ps after the tree pass.

Sign-off's IR files put the drop at the register files. Each draws about 12 mA,
and all of it entered through one 0.12 um M5 strap of the core grid and its
two-cut vias. Each macro now has M5 straps of its own at a 1.08 um pitch, tied to
its M4 rails and to the core grid's M6. Their own M6 to M7 vias doubled the core
grid's and broke the cut spacing 1,488 times (run 1), so the macro grid makes none.

On the new placement the memory clock wires, wide on M4 to M7, left 52 router
violations at the register files' clock pins next to their M4 supply rails. The
wide rule now applies only to the long M6 and M7 runs (run 3).

Placement buffers every switching port and fails if one is left. Hold repair in
run 3 put delay cells between 262 pins and their buffers, so the port buffers and
port nets are kept from repair (run 4). The post-route ECO stage then padded hold
on 1,700 ends that already met it, so it now repairs missed ends only (run 5).

The route stage's report said "extracted" while its timer saw none of the
extraction (-78.9 ps against +0.5 ps read per corner). It now writes the
parasitics and reads them at each corner.

Run 5 in figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - router violations, antenna, unrouted nets
     - 0, 0, 0 (108,898 nets routed)
     - ``make route_check``
   * - setup SS / FF, hold SS / FF
     - +3.2 / +101.6 ps, +21.0 / +5.6 ps, extracted
     - ``make route_slack`` on the final report
   * - clock insertion / skew at SS, memories counted
     - 349.2 ps / 58.6 ps (limits 380 and 60)
     - ``make clock_check``
   * - standard cells, SLVT
     - 109,978, 8.32 %
     - ``make cells_check``
   * - revision-B budgets timed on this database
     - classifier inputs +1.7 ps, N6 ready inputs +3.6 ps, outputs +77.3 and +123.0 ps
     - ``make budget_check``
   * - placement, ideal clocks
     - WNS -13.3 ps, TNS -17.0 ps, in the tunnel egress
     - ``make place_slack`` (open item)
   * - sign-off slack, electrical (checks alone)
     - setup SS +5.96 ps, hold FF +4.45 ps; no port without a buffer
     - ``signoff run --only slack``, ``--only electrical``
   * - sign-off IR drop (run 3, same grid)
     - 1.33 % VDD, 1.31 % VSS
     - ``signoff run --only ir``
   * - runtime at 4 threads
     - floorplan 30 s, placement 30 s, tree 61 s, route about 2 min, ECO 28 s, finishing under 1 min
     - stage logs

The margins are thin. Setup at SS is limited by ``tun_1_ready`` into the tunnel
egress clock gate, clocked about 150 ps before the register mean against a 460 ps
input budget; hold at FF has 5.6 ps. The ECO stage changed nothing on run 5, so its
incremental reroute was exercised only on runs 3 and 4.

.. image:: route_closed.png
   :width: 600
