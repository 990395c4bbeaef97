Release 1.1 sign-off: both revisions from a clean checkout
==========================================================

Release 1.1 is commit 850a5c6. ``make signoff SIGNOFF_FLAGS=--release`` ran once,
end to end, on a fresh clone of it with an empty build folder, an empty HOME and
the specification's lock beside it, from 18:48 to 20:31 UTC on 2026-12-23 (102
minutes). It synthesized the RTL, built revision A through the ECO stage and
finishing, made revision B from it, wrote both revisions' hand-off views and the
models check, and ran the sign-off command with ``--release`` on each revision,
one after the other, beside the project's checks. Both revisions' final DEFs are
byte for byte those of the first release run below (commit 8428372), so the
figures of that run and the pictures runs/release_1_1_revision_a.png and
runs/release_1_1_revision_b.png stand for this layout too.

Verdicts
--------

From the run's log::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS atsss: 30 passed; not applicable: frozen, antenna, levels, faults
  PASS  frozen       4 of 4 items passed, 553 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS atsss_revision_b: 31 passed; not applicable: antenna, levels, faults
  signoff: 23 passed, 0 failed

Every check of the sign-off command passed on both revisions, and all 21 project
steps of the run passed (the tally of 23 counts the two sign-off runs). The
not-applicable items: ``frozen`` on revision A, which freezes nothing; ``antenna``,
since the kit has no antenna rules; ``levels``, since no macro is a hardened block;
``faults``, since no fault is listed for the run.

Excerpts of revision A's run (elapsed seconds from the start of sign-off)::

  PASS  equiv        6 of 6 items passed, 372 s
  PASS  slack        36 of 36 items passed, 588 s
  PASS  rtl          7 of 7 items passed, 1246 s
          note: not a full proof: 53 of 80597 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 1509 s
  PASS  drc          3 of 3 items passed, 1822 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
  PASS  mutants      5 of 5 items passed, 1961 s
          note: survivor 93 (control): rtl/atsss_regs.v:117: regs.request_new inverted
  PASS  clocks       16 of 16 items passed, 2712 s

Revision B passed its frozen table (ports, logic, clock tree, outline) and the same
checks.

The project's checks
--------------------

All 21 project steps of the release run passed, with the same figures as in the
first run::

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
  signoff: 23 passed, 0 failed

The clock check passed at SS and FF on both revisions, so the ``clock_skew`` row is
gone. The ECO stage moved no memory: every memory lay at least 4 ps inside the
window on the extracted wires. The placed, ECO-stage and revision-B netlists were
proved equivalent to the reference synthesis of the RTL, the 17 chains shifted both
patterns, and the floorplan check passed 11 of 11 on both revisions.

Global routing of revision A ended with 72 tracks over capacity on 71 gcells, each
but one a single track, and detailed routing with no violation. Both release runs
gave the same 72, but shifts of the layout well under a micron move the figure by
a factor of two at this level (runs/global_route_overflow.rst), and it is listed
open. Of the 71 gcells, 33 lie over the north end of bank 0's slot macro (x = 44
to 48 um, y = 111 to 142 um), whose nets are mostly the path-metrics memories'
and probe wires, and 24 along x = 152 um, the east edge of bank 2's macros, whose
nets are mostly banks 1 and 2's uplink, the downlinks and the classifier delay
lines crossing that column (net owners read from the placed database).

Port slacks against the budget check
------------------------------------

The sign-off command's reading of output delays given with a reference pin
(signoff/pending, ``signoff_output_reference``) was tried again in this run,
with the same version of the command (1.6d) as before. On the same paths at SS,
revision A, in ps:

.. list-table::
   :header-rows: 1

   * - port path
     - sign-off
     - budget check (from the mean arrival)
     - difference
   * - ``cls_0_desc[102]`` input
     - +11.6
     - +28.4
     - -16.8
   * - ``n6_1_ready`` input
     - +33.9
     - +48.9
     - -15.0
   * - ``cls_0_ready`` output
     - +133.2
     - +110.7
     - +22.5
   * - ``n6_1_valid`` output
     - +163.4
     - +143.8
     - +19.6

Sign-off's inputs still read stricter and its outputs looser than the budgets
counted from the mean clock arrival, by 15 to 23 ps on this layout (25.7 ps on
release 1.0's), so the row stays. The sign-off figures come from its timing
summary for the functional mode at SS (timing/func/SS/sta.tsv of the run), the
budget check's from the run's check log; the two timers' extractions differ by a
few ps on the data path (runs/budget_check.rst).

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (6cea4b8)
     - release 1.1 (850a5c6)
   * - verdicts
     - PASS, PASS
     - PASS, PASS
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
     - 102 min (88 min for the first run)

The budget check now counts every port from the mean clock arrival
(runs/budget_check.rst), so its input figures are not comparable with 1.0's.
Pin positions are those of release 1.0: the floorplan and revision B place them
from the committed tables.

The first release run (commit 8428372)
--------------------------------------

The same command on a clean clone of commit 8428372 (88 minutes) passed every
check on both revisions but ``record``, which holds the main figures to
runs/signoff.csv within 2 %::

  FAIL  record       17 of 18 items passed, 0 s
          fail wire_length_um: 1.0601e+06, recorded as 1.1395e+06 (within 2.28e+04)
  SIGNOFF FAIL atsss (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
  FAIL  record       17 of 18 items passed, 0 s
          fail wire_length_um: 1.0649e+06, recorded as 1.1443e+06 (within 2.29e+04)
  SIGNOFF FAIL atsss_revision_b (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The file still held release 1.0's figures. The scan order that keeps chains off
the macros (runs/global_route_overflow.rst) cut the wire length by 7.0 %, and the
file was not renewed before the run. It was renewed from that build with
``signoff run --only placement,routing --record`` on each revision (commit
5924fd8; wire length and cell area come from those checks). The other recorded
figures stayed within 2 % of the file and were left as they were. Commits
between 8428372 and 850a5c6 change only runs/signoff.csv and documents, and the
release run above gave the same figures as this one in every row of the tables
here.

Not checked
-----------

Sign-off's DRC ran on 87 of 435 windows, with the macros as black boxes. LVS
traces metal and vias to the cells' pins, since the kit has no LVS deck. Power and
IR drop rest on the macros' stated estimate and on activity from a simulation
without cell delays. TT timing models are written but not compared.
