Layouts of the ports' order wait and the bank's hold bound
===========================================================

The wait that keeps one flow in the ports' order between the access lanes
(runs/lanes_port_order.rst) changed the RTL of both sizes, and the bank's hold
is now checked from 0 on the table operation and sweep address inputs, so the
4-bank block with revision B, the bank and the 8-bank top were laid out again.
Every run was at 4 threads; times are at SS with 5% OCV unless a corner is
named.

.. image:: block_port_order.png
   :width: 560

The block's final layout (commit 65bebd6), drawn by flow/picture.tcl from its
final DEF: the estimated wiring demand from blue to dark red, highest in the
crossbar band between the bank macros.

Bank
----

The first bank run gave the table operation and sweep address inputs a hold
bound of 0 and kept their 420 ps outside. Hold repair then found no room: the
flow's final timing read -11.7 ps at FF from ``sweep_address[1]`` to the state
memory's write address (50 ps of library hold), with +2.5 ps of setup left on
``dl_op_table[0]`` to the configuration memory's write enable, which already
carried a 60 ps hold buffer. Those inputs only leave registers at the top, so
their outside budget fell to 320 ps, the access requests' figure (commit
7e97f15). The bank then closed in the flow at +9.8 ps of setup at SS and +11.4
ps of hold at FF (+20.8 ps at SS), against +18.6 and +8.9 ps in release 1.2.

4-bank block
------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placement, ideal clocks
     - final setup SS / hold FF
     - outcome
   * - commit 241c5d3
     - the ports' order wait
     - -37.6 ps
     - +4.1 / +3.0 ps
     - the placement check fails: legalization took bank 3's downlink state path from +11.7 to -37.6 ps
   * - commit 3c6f236
     - a repair round after legalization
     - 0.0 ps
     - -0.3 / +6.8 ps
     - a clock gate's enable in bank 2 misses
   * - commit 12c6ecf
     - one round of repair on the extracted wires
     - 0.0 ps
     - +1.6 / +6.8 ps
     - sign-off's placement check fails: 310 cells up to 48.9 um from a tap
   * - commit 65bebd6
     - the ECO stage keeps the taps
     - 0.0 ps
     - +1.6 / +6.8 ps (revision B +1.5 ps)
     - closed; signed off (runs/signoff_port_order.rst)

The ECO stage locked the placed cells around its legalization and then
released every locked cell, the taps too, which come locked from the tree
stage. The repair on the extracted wires that followed moved the row-end taps
of rows 193 to 214 to one place 9.5 um up (row 193's right tap from y 53.19
to 62.64 um at x 280.5 um). Only the cells locked there are released now, in
the ECO stage and in revision B's legalization alike.

The project's checks on the final block, from ``make route_slack clock_check
cells_check budget_check revision_b_cells`` and the others of the sign-off
lane::

  PASS slack place_setup_slack WNS 0.0 ps, TNS 0.0 ps
  PASS slack route_setup_slow 1.6 ps (path delay 296.7, clk 1.6, hclk 748.9)
  PASS slack route_hold_fast 6.8 ps (clk 6.8, hclk 14.4)
  PASS clock skew clk at SS: 48.5 ps from bank[1].context_bank.downlink.state_memory.memory/wclk (254.6) to regs.data[16]$_DFFE_PP_/CLK (303.0) (limit 60)
  PASS clock skew clk at FF: 32.0 ps from bank[2].context_bank.uplink.live_state.memory/wclk (151.0) to regs.data[16]$_DFFE_PP_/CLK (183.0) (limit 60)
  PASS cells SLVT share: 9.56 % (10385 of 108599 placed standard cells; limit 25 %)
  PASS budget cls_inputs   worst slack 29.4 ps at SS, cls_0_desc[26] to dl_ingress_0.r0_desc[26]$_DFF_P_/D
  PASS budget n6_inputs    worst slack 42.9 ps at SS, n6_0_ready to n6_egress_0.skid[0].entry_gate.gate_cell/ENA
  PASS changed cells: 0.12 % (130 of 108599 standard cells, 0 added, 0 removed, 0 resized, 130 moved; limit 3 %), 0 macros changed

8-bank top
----------

.. image:: top_port_order.png
   :width: 560

Run t44, drawn by scripts/layout_picture.py from its placed DEF and the
congestion report of its last global route: the eight banks and the four
path-metrics memories in grey, the top's cells in blue by density, and in red
the gcells over the router's adjusted capacity.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - t40 (commit 241c5d3)
     - the ports' order wait
     - -13.7 ps at SS after the ECO, from an access request stage register through the arrival's 16-bit comparison into the issue choice
   * - t41 (e89b9c1)
     - two requests taken at one edge compared at the ports
     - +0.7 ps at SS and +4.7 ps of hold at FF in the flow
   * - t42 (12c6ecf)
     - the placement repair round, on the bank's layout of that commit
     - flow 0.0 ps at SS; flat across both levels -9.2 ps on ``tun_1_ready``, -7.7 ps on ``acc_1_valid``, clock skew 61.8 ps; sign-off -14.0 ps on the release credit from the N6 merge to bank 7
   * - t43 (44d0199 without the tap fix)
     - the flow's clk inputs timed against the mean of both levels, 15 ps of repair margin
     - flow -1.1 ps at SS on its own stricter inputs
   * - t44 (44d0199)
     - the ECO stage that keeps the taps
     - flat +0.6 ps at SS and +99.4 ps at FF, hold +18.3 and +3.8 ps; sign-off +11.4 ps of setup and +4.3 ps of hold (``--only slack``)

Flat across both levels the banks' registers, about three quarters of all,
sit later in the tree than the top's, so the mean clock arrival from which
the port budgets count lies about 24 ps later than among the top's own
registers (297 against 273 ps at SS in run t42). The flow timed the inputs
from its own mean and met them, while flat they missed. The top's flow SDC
now gives the clk inputs 24 ps more outside. Sign-off also read the long
release credit path from the N6 merge to bank 7 18 ps slower than the flow's
extraction, on cells that were super-low-Vt already, so every setup repair of
the top aims at 15 ps in hand.

Run t44's checks, ``make top_flat_timing top_clock_check top_route_check``::

  PASS flat func ss: setup WNS 0.6 ps, TNS 0.0 ps
  PASS flat func ss: hold WNS 18.3 ps, TNS 0.0 ps
  PASS flat func ss: budget cls_*      370.0 ps on 260 ports, least delay written 370.0 ps, worst port slack 31.2 ps
  PASS flat func ss: budget n6_*       355.0 ps on 260 ports, least delay written 355.0 ps, worst port slack 25.4 ps
  PASS flat func ss: budget tun_*      460.0 ps on 324 ports, least delay written 460.0 ps, worst port slack 9.9 ps
  PASS flat func ss: budget acc_*      320.0 ps on 260 ports, least delay written 320.0 ps, worst port slack 18.7 ps
  PASS flat func ss: budget prb_*      320.0 ps on 66 ports, least delay written 320.0 ps, worst port slack 34.3 ps
  PASS flat func ff: setup WNS 99.4 ps, TNS 0.0 ps
  PASS flat func ff: hold WNS 3.8 ps, TNS 0.0 ps
  PASS flat clock skew clk at SS: 57.0 ps from core.tun_egress_0.r6_valid$_DFF_P_/CLK (251.7) to core.bank[0].context_bank/uplink.sequencer.stage_mask[5]$_DFF_P_/CLK (308.7) (limit 60)
  PASS flat clock skew clk at FF: 40.3 ps from core.bank[5].context_bank/downlink.configuration_memory.memory/clk (166.1) to core.bank[0].context_bank/uplink.contexts.record[8].epoch_register.q[75]$_DFFE_PP_/CLK (206.4) (limit 60)
  PASS route drc             0 router violations in build/top/reports/5_1_eco_drc.rpt

The shift mode passed flat at both corners (hold +18.3 ps at SS and +3.8 ps at
FF). The thinnest margins are the flat setup at SS (+0.6 ps, inside the issue
choice) and the flat hold at FF (+3.8 ps).
