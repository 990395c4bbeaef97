Release 1.2: the 8-bank derivative's release run
================================================

Release 1.2 is commit c392da8. Its release run was, on a clean clone of that
commit with an empty build folder, on 2026-12-25, at four threads::

  make release_8_banks SIGNOFF_FLAGS=--release THREADS=4

It took 43 min 35 s of wall time under ``/usr/bin/time -v``, with 8.31 GB resident
at most in one process. The bank went to GDS and its views, the top to GDS on
those views and its views; then the bank's sign-off ran and after it the top's,
sign-off 1.6d at ``-j 8``, beside the project's 19 checks of both levels.

The final DEFs of both levels are byte for byte those of the run before it at
commit 66db760, of run t39 (runs/route_8_banks_closing.rst) and, for the bank,
of the first release run at commit 786e7cc. The top's picture
runs/release_1_2_top.png is drawn from the placed DEF and the congestion report
of the last global route.

Earlier release runs
--------------------

Two release runs came before this one and are not the record.

- Commit 786e7cc, 2026-12-24: bank SIGNOFF PASS; top 26 checks passed, power and
  ir stopping on the limits for the top, record failing on run t21's rows. A
  bench case written afterwards found the top releasing the higher number of a
  pair of one flow taken in one cycle first (runs/mutant_survivors_top.rst),
  which commit 07eb56c fixed in the RTL.
- Commit 66db760, on the fixed RTL: bank SIGNOFF PASS, 28 checks; top 27 checks
  passed and power and ir stopping as before, with record failing on the top's
  cell area (8,395.5 against 8,218.8 um2 recorded, within 164) and wire
  (1.226 m against 1.181 m), which the fix and the ECO's sized port drivers had
  moved. Commit c392da8 renewed those rows with ``--record`` on that run's build.
  All 19 project checks passed there too. The figures below are this run's.

Verdicts
--------

::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS atsss_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

  ERROR power        0 of 1 items passed, 672 s   (open: signoff/pending)
  ERROR ir           0 of 1 items passed, 672 s   (open: signoff/pending)
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL atsss_8_banks (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, faults
  derivative: 24 passed, 1 failed

The bank is signed off. The top passes every check that sign-off could run, 28
of them, record among them, and fails power and ir, which stop on the specification's limits for the top:
they give a power for ``fakeram_256x128`` and ``fakeram_256x64``, memories that
stand only inside the hardened bank (signoff/pending, rows
``atsss_8_banks:power`` and ``atsss_8_banks:ir``). With ``--release`` an open
item fails, so the step ``signoff_top`` fails.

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
     - 8 to 22
     - 38 to 57
   * - design, crossings
     - 39, 298
     - 70, 179
   * - equiv, lvs
     - 204, 85
     - 130, 327
   * - bench, coverage
     - 509, 540
     - 466, 482
   * - parasitics, electrical, slack, corners
     - 57 to 60
     - 268 to 275
   * - rtl
     - 511
     - 477
   * - routing
     - 133
     - 570
   * - exceptions, clocks, constrained, sdc
     - 317 to 318
     - 956 to 958
   * - power, ir
     - 626, 646
     - 672
   * - drc
     - 583
     - 1,385
   * - macros, gatesim
     - 397, 638
     - 239, 956
   * - mutants
     - 742
     - 1,210

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - bank (sign-off)
     - top (sign-off)
   * - setup, hold
     - +18.6 ps at SS, +113.9 ps at FF; hold +19.7 ps at SS, +8.9 ps at FF
     - +8.2 ps at SS, +99.7 ps at FF; hold +19.8 ps at SS, +7.3 ps at FF; the banks timed by their Liberty views
   * - clock latency and skew, own registers
     - 163.4 ps, 23.6 ps
     - 276.3 ps, 36.7 ps
   * - cells
     - 15,951 synthesized (4,186 registers), 18,820 placed, 2,876.6 um2 of cells
     - 32,400 synthesized (12,220 registers), 54,500 placed, 8,395.5 um2 of cells; 159,933 over both levels
   * - outline
     - 36.288 x 190.080 um (6,897.6 um2)
     - die 384.48 x 194.40 um (74,743 um2), core 72,261 um2
   * - wire
     - 0.106 m
     - 1.23 m
   * - power, drop
     - 32.43 mW under the top's workload; 0.47 % (3.27 mV)
     - not run (signoff/pending)
   * - bench
     - tested where it stands, through the top's bench
     - 16 of 16 items, 3.521 descriptors per cycle, downlink latency 8 cycles
   * - mutants
     - 27 of 30 (90 %), 18 of 20 in control (90 %); survivors 12, 15, 26, 93 and 104
     - 30 of 30 and 20 of 20, two proved equivalent and one set aside by sign-off
   * - coverage
     - 97.76 % lines, 97.12 % branches
     - 98.66 % lines, 98.14 % branches
   * - levels
     -
     - the bank's run says PASS on the same GDS and RTL

The bank's new control survivor 104 (rtl/atsss_ul_contexts.v, line 96: the
hold bit of slot 4 stuck at 1 in context 15's epoch update, so that the slot's
epoch is written again with each later hold of the context) was caught at
commit 4d70e5a by a run that met it by chance; with the fixed issue choice the
arrivals fall differently and no run meets it. No case was written for it.

Project checks
--------------

All 19 checks of the check lane and the 4 build steps passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``bank_floorplan_check``
     - every macro pin has rows within 1.53 um; 801 ports on the east edge on M4; 78.4 % of the core with macros
   * - ``bank_equiv_place``, ``bank_equiv_route``
     - no difference found, with ``scan_en`` at 0
   * - ``top_equiv``, ``top_equiv_place``, ``top_equiv_route``
     - no difference found in the synthesized, placed and routed netlists of the top, with ``scan_en`` at 0, the banks' scan inputs tied low in the netlist's copy and 12 boxes compared at their pins (the 8 banks and 4 path-metrics memories)
   * - ``top_equiv_self_test``
     - the untied scan inputs and tied-low bank indexes end in counterexamples, and a tie of a missing pin stops, as they must
   * - ``bank_route_check``, ``top_route_check``
     - 0 router violations, no antenna violation, every net routed and extracted without an open or short (19,577 and 58,259 nets)
   * - ``bank_cells_check``, ``top_cells_check``
     - SLVT 8.55 % of the bank's 18,820 placed cells; 13.23 % of 205,060 counted flat with the eight banks
   * - ``bank_ir``, ``top_ir``
     - bank 0.69 % (VDD) and 0.63 % (VSS); top 0.80 % and 0.95 %, limit 1 %
   * - ``top_flat_timing``
     - func SS setup +1.5 ps, hold +20.1 ps; func FF setup +107.2 ps, hold +1.0 ps; shift hold +20.1 and +1.0 ps; port budgets from the mean clock arrival at SS: cls +20.3, n6 +33.9, tun +9.0, acc +21.0, prb +94.4 ps
   * - ``top_clock_check``
     - insertion 303.4 ps at SS and 202.9 ps at FF, skew 55.8 and 46.6 ps, over 45,623 registers and 56 memory clock pins
   * - ``top_scan_shift``
     - 17 of 17 chains, both patterns, 12,210 top flops and 4,186 a bank
   * - ``top_models_check``, ``top_models_self_test``
     - the top's models at SS and FF within 1.5 ps of the flat routed layout in all 24 figures; both bad inputs fail
   * - ``top_checks_self_test``
     - the flat checks' 5 cases on the bank's netlist, the floorplan's 3 bank cases and the cell count's 2 cases fail as they must

The top's last global route left 355 tracks over the router's adjusted
capacity on 342 gcell edges, all within free tracks, most of them in the
channel between banks 3 and 4 (red in the picture); the first release run's
layout had 85. Detailed routing cleared them with no violation.

Open
----

- power and ir at the top: the limits' item above; the top's own drop check
  stands in, 0.80 % and 0.95 %.
- Thin margins: flat setup +1.5 ps at SS, flat hold +1.0 ps at FF, the top's
  drop 0.95 % on VSS, flat clock skew 55.8 ps at SS against 60.
- Survivors: the bank's 12, 15, 26 and 93 (runs/mutant_survivors_bank.rst) and
  104, above.
