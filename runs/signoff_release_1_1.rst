Release 1.1 sign-off: both revisions from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran once, end to end, on a fresh clone of
commit 8428372 with an empty build folder, an empty HOME and the specification's
lock beside it. It synthesized the RTL, built revision A through the ECO stage and
finishing, made revision B from it, wrote both revisions' hand-off views, and ran
the sign-off command with ``--release`` on each revision, one after the other,
beside the project's checks. It took 88 minutes, beside a CI run of the same
commit for the first 32 of them.

Verdicts
--------

Every check of the sign-off command passed on both revisions except ``record``,
which holds the main figures to runs/signoff.csv within 2 %::

  FAIL  record       17 of 18 items passed, 0 s
          fail wire_length_um: 1.0601e+06, recorded as 1.1395e+06 (within 2.28e+04)
  SIGNOFF FAIL atsss (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
  FAIL  record       17 of 18 items passed, 0 s
          fail wire_length_um: 1.0649e+06, recorded as 1.1443e+06 (within 2.29e+04)
  SIGNOFF FAIL atsss_revision_b (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The file still held release 1.0's figures. The scan order that keeps chains off
the macros (runs/global_route_overflow.rst) cut the wire length by 7.0 %, and the
file was not renewed before the run. It was renewed afterwards from the same build
with ``signoff run --only placement,routing --record`` on each revision (the only
figures that had moved by more than 2 %, wire length, come from those checks;
cell area was renewed with them). The other recorded figures stayed within 2 % of
the file and were left as they were. A clean release run of the commit that
carries the renewed file has not been made, so release 1.1 is not signed off.

Excerpts of revision A's run::

  PASS  equiv        6 of 6 items passed, 384 s
  PASS  slack        36 of 36 items passed, 792 s
  PASS  rtl          7 of 7 items passed, 1454 s
          note: not a full proof: 53 of 80597 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 1694 s
  PASS  drc          3 of 3 items passed, 1930 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
  PASS  mutants      5 of 5 items passed, 2053 s
          note: survivor 93 (control): rtl/atsss_regs.v:117: regs.request_new inverted
  PASS  clocks       16 of 16 items passed, 2671 s

Revision B passed its frozen table (ports, logic, clock tree, outline) and the same
checks.

The project's checks
--------------------

All 21 project steps of the run passed; the two failed steps of the tally are the
two sign-off runs::

  PASS slack route_setup_slow 8.2 ps (path delay 167.7, clk 8.2, hclk 763.5)
  PASS slack route_hold_fast 5.2 ps (clk 5.2, hclk 10.7)
  PASS clock insertion clk at SS: 288.9 ps at metrics.probe_data[0]$_DFF_P_/CLK (limit 380; 25705 registers, 32 memory pins, extracted wires)
  PASS clock skew clk at SS: 48.0 ps from bank[1].context_bank.uplink.slots.memory/clk (240.9) to metrics.probe_data[0]$_DFF_P_/CLK (288.9) (limit 60)
  PASS clock skew clk at FF: 30.8 ps from bank[0].context_bank.uplink.slots.memory/clk (142.4) to metrics.probe_data[0]$_DFF_P_/CLK (173.2) (limit 60)
  PASS cells SLVT share: 10.02 % (10875 of 108508 placed standard cells; limit 25 %)
  PASS budget cls_inputs   worst slack 28.4 ps at SS, cls_0_desc[102] to dl_ingress_0.r0_desc[102]$_DFF_P_/D
  PASS budget n6_inputs    worst slack 48.9 ps at SS, n6_1_ready to n6_egress_1.skid_count[1]$_DFFE_PP_/D
  PASS changed cells: 0.12 % (130 of 108508 standard cells, 0 added, 0 removed, 0 resized, 130 moved; limit 3 %), 0 macros changed
  models: 48 within 5.0 ps, 0 failed
  bank_timeout: PASS with rtl/atsss_ul_sequencer.v
  request_data: PASS, the request data loaded on every other cycle changes no output of the core's half
  self_test: 27 failed as they must, 0 did not
  signoff: 21 passed, 2 failed

The clock check passed at SS and FF on both revisions, so the ``clock_skew`` row is
gone. The ECO stage moved no memory: every memory lay at least 4 ps inside the
window on the extracted wires. The placed, ECO-stage and revision-B netlists were
proved equivalent to the reference synthesis of the RTL, the 17 chains shifted both
patterns, and the floorplan check passed 11 of 11 on both revisions.

Global routing of revision A ended with 72 tracks over capacity on 71 gcells, each
but one a single track, and detailed routing with no violation. That figure is not
stable from run to run at this level (runs/global_route_overflow.rst) and is listed
open.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (6cea4b8)
     - release 1.1 run (8428372)
   * - verdicts
     - PASS, PASS
     - FAIL, FAIL on ``record`` only
   * - setup at SS, sign-off, A / B
     - +3.2 / +1.9 ps
     - +11.5 / +7.8 ps
   * - setup at FF, sign-off, A
     - +101.2 ps
     - +107.1 ps
   * - hold at FF / SS, sign-off
     - +5.7 / +25.5 ps
     - +4.4 / +24.4 ps
   * - clock skew with the memories, SS / FF
     - 60.1 ps (fail) / not checked
     - 48.0 / 30.8 ps
   * - clock insertion with the memories, SS
     - 343.1 ps
     - 288.9 ps
   * - sign-off's clock latency and skew, registers
     - 313.7 / 48.2 ps
     - 260.9 / 41.4 ps
   * - global-route overflow, A
     - 146 tracks on 135 gcells
     - 72 tracks on 71 gcells
   * - wire length, A
     - 1.1395 m
     - 1.0601 m
   * - placed standard cells, SLVT share
     - 111,921, 9.05 %
     - 108,508, 10.02 %
   * - static IR drop, VDD
     - 1.76 % (12.3 mV)
     - 1.49 % (10.4 mV)
   * - power, workload
     - 197.5 mW
     - 197.6 mW
   * - budget check, classifier and N6 inputs at SS
     - +18.3 / +5.5 ps
     - +28.4 / +48.9 ps
   * - revision B changed cells
     - 132 (0.12 %)
     - 130 (0.12 %, all moved)
   * - sign-off's rtl check, points on random cycles
     - 48 of 80,597
     - 53 of 80,597
   * - project checks
     - 21 passed, 1 failed (clock)
     - 21 passed, 0 failed
   * - run time
     - 94 min
     - 88 min

The budget check now counts every port from the mean clock arrival
(runs/budget_check.rst), so its input figures are not comparable with 1.0's.
Pin positions are those of release 1.0: the floorplan and revision B place them
from the committed tables.

Not checked
-----------

Sign-off's DRC ran on 87 of 435 windows, with the macros as black boxes. LVS
traces metal and vias to the cells' pins, since the kit has no LVS deck. Power and
IR drop rest on the macros' stated estimate and on activity from a simulation
without cell delays. TT timing models are written but not compared.
