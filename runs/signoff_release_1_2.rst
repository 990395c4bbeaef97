Release 1.2: the 8-bank derivative's release run
================================================

Release 1.2 is commit 786e7cc. Its release run was, on a clean clone of that
commit with an empty build folder, on 2026-12-24, at four threads::

  make release_8_banks SIGNOFF_FLAGS=--release THREADS=4

It took 45 min 31 s of wall time under ``/usr/bin/time -v``, with 8.10 GB
resident at most in one process. The bank went to GDS and its views, the top to
GDS on those views and its views; then the bank's sign-off ran and after it the
top's, sign-off 1.6d at ``-j 8``, beside the project's 13 checks of both levels.
Two earlier attempts were stopped and are not the record: one at d647080's
parent synthesized the top with the banks as black boxes, since the outer make
passed an empty name of the bank's slow view to its later steps (fixed in
d647080), and one at d647080 failed the self-test step, whose flat-check cases
needed a 4-bank build (fixed in 786e7cc).

The final DEFs of both levels are byte for byte those of run t33 and of the
bank of build/bank (runs/route_8_banks_closing.rst), and the top's picture
runs/release_1_2_top.png is drawn from the release run's placed DEF.

Verdicts
--------

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS atsss_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

  ERROR power        0 of 1 items passed, 810 s   (open: signoff/pending)
  ERROR ir           0 of 1 items passed, 810 s   (open: signoff/pending)
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  FAIL  record       13 of 17 items passed, 0 s
          fail cell_area_um2: 8218.7, recorded as 7819.7 (within 156)
          fail synth_cells: 32382, recorded as 30474 (within 609)
          fail timed_endpoints: 57078, recorded as 54982 (within 1.1e+03)
          fail wire_length_um: 1.1805e+06, recorded as 1.1319e+06 (within 2.26e+04)
  SIGNOFF FAIL atsss_8_banks (not signed off): 26 passed; failed: power, ir, record; not applicable: lock, frozen, antenna, rebuilt, faults
  derivative: 18 passed, 1 failed

The bank is signed off. The top passes every check that sign-off could run but
record, and fails power and ir, which stop on the specification's limits for the
top: they give a power for ``fakeram_256x128`` and ``fakeram_256x64``, memories
that stand only inside the hardened bank (signoff/pending, rows
``atsss_8_banks:power`` and ``atsss_8_banks:ir``); with ``--release`` an open
item fails. record failed since runs/signoff.csv still held the top's rows of run
t21, before the access request stage and the closing runs added cells, registers
and wire; after the run, ``signoff run signoff/atsss_8_banks.toml --only
size,placement,slack,routing --record`` on the release run's build renewed those
rows, in a commit after the release commit. The one failed step of the 19 is
``signoff_top``.

Each check's completion time from the start of its run, in seconds
(report.json):

.. list-table::
   :header-rows: 1

   * - check
     - bank
     - top
   * - lock, levels, goals, record
     - 0
     - 0
   * - placement, grid, size, structure
     - 14 to 33
     - 40 to 64
   * - design, crossings
     - 61, 185
     - 109, 101
   * - equiv, lvs
     - 277, 92
     - 209, 335
   * - bench, coverage
     - 646, 505
     - 296, 298
   * - parasitics, electrical, slack, corners
     - 81 to 85
     - 385 to 388
   * - rtl
     - 617
     - 433
   * - routing
     - 276
     - 789
   * - exceptions, clocks, constrained, sdc
     - 418 to 419
     - 939 to 941
   * - power, ir
     - 610, 647
     - 810 (error)
   * - drc
     - 648
     - 1,355
   * - macros, gatesim
     - 655, 676
     - 245, 930
   * - mutants
     - 783
     - 1,198

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank (sign-off)
     - top (sign-off)
   * - setup, hold
     - +18.6 ps at SS, +8.9 ps
     - +7.4 ps at SS (``tun_1_ready`` into its egress clock gate), +94.0 ps at FF; hold +23.3 ps at SS, +7.6 ps at FF; the banks timed by their Liberty views
   * - clock latency and skew, own registers
     - 163.4 ps, 23.6 ps
     - 291.5 ps, 35.9 ps
   * - cells
     - 15,951 synthesized, 2,876.6 um2 of cells
     - 32,382 synthesized, 8,218.7 um2 of cells; 159,915 over both levels
   * - outline
     - 36.288 x 190.080 um (6,897.6 um2)
     - die 384.48 x 194.40 um (74,743 um2), core 72,261 um2
   * - wire
     - 0.106 m
     - 1.18 m
   * - power, drop
     - 32.44 mW under the top's workload; 0.47 % (3.27 mV)
     - not run (signoff/pending)
   * - bench
     - tested where it stands, through the top's bench
     - 16 of 16 runs, 3.524 descriptors per cycle, downlink latency 8 cycles
   * - mutants
     - 26 of 30 (86.7 %), 19 of 20 in control (95 %); survivors 12, 15, 24, 26 and 93
     - 29 of 30 (96.7 %), 17 of 20 in control (85 %), one proved equivalent and one set aside by sign-off; survivors 21, 90, 96 and 102
   * - coverage
     - 97.76 % lines, 97.12 % branches
     - 98.65 % lines, 98.13 % branches
   * - rtl
     - not a full proof: 16 of 13,421 compare points rest on 20,000 random cycles
     - pass
   * - drc
     - no marker judged; the deck on 36 of 80 windows, 12,970 markers in 10 rules that stock blocks break too not judged
     - pass, 258 rules
   * - levels
     - 
     - the bank's run says PASS on the same GDS and RTL

Project checks
--------------

All 13 checks of the check lane and the 4 build steps passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``bank_floorplan_check``
     - every macro pin has rows within 1.53 um; 801 ports on the east edge on M4; 78.4 % of the core with macros
   * - ``bank_equiv_place``, ``bank_equiv_route``
     - no difference found, with ``scan_en`` at 0
   * - ``bank_route_check``, ``top_route_check``
     - 0 router violations, no antenna violation, every net routed and extracted without an open or short (19,577 and 57,117 nets)
   * - ``bank_cells_check``, ``top_cells_check``
     - SLVT 8.55 % of the bank's 18,820 placed cells; 13.19 % of 203,918 counted flat with the eight banks
   * - ``bank_ir``, ``top_ir``
     - bank 0.69 % (VDD) and 0.63 % (VSS); top 0.78 % and 0.86 %, limit 1 %
   * - ``top_flat_timing``
     - func SS setup +0.9 ps, hold +21.4 ps; func FF setup +103.0 ps, hold +3.9 ps; shift hold +21.4 and +3.9 ps; port budgets from the mean clock arrival at SS: cls +16.7, n6 +32.4, tun +3.7, acc +17.6, prb +35.0 ps; 272 of 208,320 drivers without parasitics
   * - ``top_clock_check``
     - insertion 313.0 ps at SS and 215.8 ps at FF, skew 45.7 and 39.5 ps, over 45,623 registers and 56 memory clock pins
   * - ``top_scan_shift``
     - 17 of 17 chains, both patterns, 12,210 top flops and 4,186 a bank
   * - ``top_checks_self_test``
     - the flat checks' 5 cases on the bank's netlist, the floorplan's 3 bank cases and the cell count's 2 cases fail as they must

After the run, ``make top_models_check`` (commit 66dbc3e) ran on the release
run's views with the same flow scripts: the top's models at SS and FF lay within
1.9 ps of the flat routed layout in all 24 figures, on the pessimistic side, and
its two bad inputs failed as they must (tests/cases/models_flat.sh). On run t21's
views the same check had failed on the AHB-Lite setup, where the flat layout's
worst path was the ``hresetn`` synchronizer bound, which the model can only
restate with the clock insertion inside its arc (+15.3 ps).

Open
----

- power and ir at the top: the limits' item above; the top's own drop check
  stands in, 0.78 % and 0.86 %.
- record at the top: renewed after the run.
- The project's own equivalence proof of the top's placed and routed netlists is
  not written; sign-off's equiv and rtl checks pass on the top's final netlist.
- Margins are thin: flat setup +0.9 ps at SS, the tunnel egress budget +3.7 ps,
  flat hold +3.9 ps at FF.
- Survivors: the top's 21 (a pair-order register loaded in every cycle) and 90,
  96 and 102 (offer and reject logic of the uplink issue); the bank's 12, 15,
  24, 26 and 93 (runs/mutant_survivors_bank.rst has 24).
