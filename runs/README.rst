Runs
====

One row a run that decided something; each has a record beside this table. Times
are setup at SS 0.63 V 100 C with 5% OCV, in ps. Placement runs have ideal clocks, so
hold, overflow and DRC are not measured there.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area, um2
     - cells
   * - `trial_synthesis <trial_synthesis.rst>`_, 8 banks
     - synthesis
     - -74 (estimate)
     -
     -
     -
     -
     - 44,599
     - 146,408
   * - `trial_synthesis <trial_synthesis.rst>`_, 4 banks
     - synthesis
     - -35 (estimate)
     -
     -
     -
     -
     - 24,436
     - 82,480
   * - `trial_synthesis_8_banks <trial_synthesis_8_banks.rst>`_, bank
     - synthesis
     - -12 (estimate)
     -
     -
     -
     -
     - 4,928
     - 15,953
   * - `trial_synthesis_8_banks <trial_synthesis_8_banks.rst>`_, 8-bank top
     - synthesis
     - -17 (estimate, banks untimed)
     -
     -
     -
     -
     - 5,824
     - 28,536
   * - `placement_8_banks_two_rows <placement_8_banks_two_rows.rst>`_, 8-bank top
     - placement, global route
     - -170.1
     - -110,901
     - not run
     - 57 % of the die
     - not run
     -
     - 53,557 (top)
   * - `placement_8_banks_one_row <placement_8_banks_one_row.rst>`_, 8-bank top
     - placement, global route
     - -383.9
     - -303,081
     - not run
     - 89 % of the die
     - not run
     -
     - 64,021 (top)
   * - `placement_8_banks_column_bank <placement_8_banks_column_bank.rst>`_, 8-bank top
     - placement, global route
     - -1,260.6
     - -658,935
     - not run
     - 95 % of the die
     - not run
     -
     - 52,227 (top)
   * - `placement_8_banks_issue_buses <placement_8_banks_issue_buses.rst>`_, 8-bank top
     - placement, global route
     - -1,146.7
     - -472,752
     - not run
     - 86 % of the die
     - not run
     -
     - 53,915 (top)
   * - `placement_8_banks_narrow_bank <placement_8_banks_narrow_bank.rst>`_, 8-bank top
     - clock tree, global route
     - -52.3 (placed), -37.3 (tree)
     - -1,472.1 (placed), -446.4 (tree)
     - +4.1 (tree)
     - 29,910 tracks, 35 % of the die
     - not run
     - 7,876 (top's cells)
     - 45,377 (top)
   * - `route_8_banks_first <route_8_banks_first.rst>`_, 8-bank top, run t11
     - detailed route
     - -98.4 (routed, extracted)
     - -24,089.8
     - +8.9 (SS), +4.2 (FF)
     - 511 tracks over the adjusted capacity, all within free tracks
     - 0 router violations
     - 8,658 (top's cells after repair on the global routes)
     - 45,705 (top, placed)
   * - `route_8_banks_closing <route_8_banks_closing.rst>`_, 8-bank top, run t21
     - ECO stage, GDS
     - -13.5 (after the ECO, extracted)
     - -82.1
     - +22.4 (SS), +5.1 (FF)
     - 31 tracks over the adjusted capacity, all within free tracks
     - 0 router violations
     - 7,820 (top's cells, sign-off)
     - 47,668 (top, placed)
   * - `signoff_top_first <signoff_top_first.rst>`_, 8-bank top, run t11
     - sign-off
     - -88.5
     -
     - +2.1 (FF)
     -
     - 0
     - 8,658
     - 56,372 (top, placed)
   * - `signoff_top_t21 <signoff_top_t21.rst>`_, bank and 8-bank top, run t21
     - sign-off
     - -6.2 (top); +18.6 (bank)
     - -11.4 (top)
     - +6.4 (top, FF); +8.9 (bank)
     -
     - 0
     - 7,820 (top)
     - 50,376 (top, placed); 18,820 (bank)
   * - `signoff_bank_first <signoff_bank_first.rst>`_, bank
     - sign-off
     - +15.1
     - 0
     - +10.2
     - 0
     - 0
     - 7,555 (die)
     - 19,138
   * - `signoff_bank_narrow <signoff_bank_narrow.rst>`_, bank
     - sign-off, PASS
     - +18.6
     - 0
     - +8.9
     - 0
     - 0
     - 6,898 (die)
     - 18,820
   * - `placement_8_banks <placement_8_banks.rst>`_
     - placement
     - -481.5
     - -1,916,396
     - not run
     - not run
     - not run
     - 49,411
     - 171,991
   * - `placement_4_banks <placement_4_banks.rst>`_ A
     - detailed placement, failed
     -
     -
     -
     -
     -
     -
     -
   * - `placement_4_banks <placement_4_banks.rst>`_ B
     - placement
     - -125.7
     - -6,933
     - not run
     - not run
     - not run
     -
     - 89,106
   * - `placement_4_banks <placement_4_banks.rst>`_ C
     - placement
     - -53.7
     - -431.9
     - not run
     - not run
     - not run
     -
     - 89,597
   * - `placement_4_banks <placement_4_banks.rst>`_ D
     - placement
     - -0.3
     - -0.5
     - not run
     - not run
     - not run
     - 27,368
     - 90,743
   * - `route_first <route_first.rst>`_
     - detailed route, 4,448 violations
     - -52.7 (global route)
     - -431.9
     - -9.8
     - 15,560 edges
     - 4,448
     -
     - 104,206
   * - `route_clean <route_clean.rst>`_ 4
     - GDS (final, extracted)
     - -107.8
     - -13,629.7
     - +9.7 (SS), 0.0 (FF)
     - 193 edges
     - 0
     -
     - 106,405
   * - `signoff_first <signoff_first.rst>`_
     - whole sign-off on route_clean run 4
     - -99.3 (sign-off)
     - -11,090
     - met
     - 
     - 0 (drc and routing pass)
     -
     -
   * - `route_closed <route_closed.rst>`_ 0, new RTL, old flow
     - GDS (final, extracted)
     - -20.6
     - -86.1
     - +26.9 (SS), +7.3 (FF)
     - 128 tracks
     - 52
     -
     -
   * - `route_closed <route_closed.rst>`_ 5
     - GDS (final, extracted)
     - +3.2
     - 0
     - +21.0 (SS), +5.6 (FF)
     - 7 tracks
     - 0
     - 27,498 (placement)
     - 109,978
   * - `signoff_closed <signoff_closed.rst>`_
     - whole sign-off on route_closed run 5, SIGNOFF OPEN (goal only)
     - +6.0 (sign-off)
     - 0
     - +4.5 (FF)
     -
     - 0 (drc and routing pass)
     -
     - 82,857 synthesized
   * - `revision_b <revision_b.rst>`_
     - revision-B ECO and whole sign-off, 28 pass (goal open)
     - +5.8 (sign-off)
     - 0
     - +4.5 (FF)
     -
     - 0
     -
     - 130 moved
   * - `timing_models <timing_models.rst>`_
     - hand-off views of both revisions; models within 2.8 ps of their blocks
     -
     -
     -
     -
     -
     -
     -
   * - `mutant_survivors <mutant_survivors.rst>`_
     - RTL mutants, 48 of 50 caught, 109 proved equivalent
     -
     -
     -
     -
     -
     -
     -
   * - `scan_shift_8_banks <scan_shift_8_banks.rst>`_
     - scan shift of the 8-bank top through the banks' chains, 17 of 17 chains pass
     -
     -
     -
     -
     -
     -
     -
   * - `mutant_survivors_bank <mutant_survivors_bank.rst>`_
     - bank mutants where the bank stands, 26 of 30 caught with a drain-beside-park case, then 27 of 30 with the expiry-phases case (24); 93 caught by the bank's timeout bench, 12 argued, 15 and 26 busy cycles only
     -
     -
     -
     -
     -
     -
     -
   * - `mutant_survivors_top <mutant_survivors_top.rst>`_
     - 8-bank top's mutants 21, 90, 96 and 102 caught by new cases (30 of 30, 20 of 20); a pair of one flow released in the wrong order, fixed in the RTL (07eb56c)
     -
     -
     -
     -
     -
     -
     -
   * - `access_wait_bound <access_wait_bound.rst>`_
     - derived bound on the uplink access wait (1,351 cycles above four banks, 631 at 4) and its bench check
     -
     -
     -
     -
     -
     -
     -
   * - `placement_miss <placement_miss.rst>`_
     - placement of route_closed run 5 read again, two trials of a second repair
     - -13.3
     - -17.0
     -
     -
     -
     -
     -
   * - `timeout_release <timeout_release.rst>`_
     - uplink bank probe, then the committed bank bench (make bank_timeout), timeout service fixed in the RTL
     -
     -
     -
     -
     -
     -
     -
   * - `signoff_release <signoff_release.rst>`_
     - make signoff --release from a clean clone, both revisions signed off
     - +3.2 (sign-off)
     - 0
     - +5.7 (FF)
     -
     - 0 (routing check; sign-off's deck on 87 of 435 windows)
     - 17,311 cells
     - 111,921 placed
   * - `memory_clock_window <memory_clock_window.rst>`_
     - tree and ECO stages on release 1.0's placement, memories held in the skew window
     - +4.9
     - 0
     - +4.7 (FF)
     -
     - 0
     -
     -
   * - `budget_check <budget_check.rst>`_
     - budget check against sign-off on release 1.0's databases, one output path in both timers
     -
     -
     -
     -
     -
     -
     -
   * - `global_route_overflow <global_route_overflow.rst>`_
     - N6 egress in its strip, then scan chains kept off the macros, through revision B
     - +8.2
     - 0
     - +5.2 (FF)
     - 146 to 15, then 51 to 72 (unstable)
     - 0
     -
     -
   * - `signoff_release_1_1 <signoff_release_1_1.rst>`_
     - release 1.1: make signoff --release from a clean clone of 850a5c6, SIGNOFF PASS on both revisions, 21 project steps passed; the first run, of 8428372, failed on the stale wire-length record only, with the same layout
     - +11.5 (sign-off)
     - 0
     - +4.4 (FF)
     - 72
     - 0 (routing check; sign-off's deck on 87 of 435 windows)
     - 17,086 cells
     - 108,508 placed
   * - `lanes_port_order <lanes_port_order.rst>`_
     - RTL and bench: one flow on both access lanes in the ports' order; ``+test=lanes_one_flow`` fails on the old RTL at 4, 8 and 10 banks and passes on the new; workload 3.269 at 4 banks and 3.503 at 8
     -
     -
     -
     -
     -
     -
     -
   * - `route_port_order <route_port_order.rst>`_, block, commit 65bebd6
     - GDS and revision B; placement repair round, one routed repair round, taps kept by the ECO stage
     - +1.6 (flow); +8.0 (sign-off)
     - 0
     - +6.8 (FF, flow); +6.1 (FF, sign-off)
     - 147
     - 0 router violations
     - 16,953 cells
     - 108,599 placed
   * - `route_port_order <route_port_order.rst>`_, bank
     - GDS and views; hold from 0 on the table operation and sweep inputs, 320 ps outside
     - +9.8 (flow)
     - 0
     - +11.4 (FF, flow)
     - 1
     - 0 router violations
     - 2,734.5 cells
     - 19,165 placed
   * - `route_port_order <route_port_order.rst>`_, 8-bank top, runs t40 to t44
     - GDS and views; t44: flow inputs against the mean of both levels, 15 ps repair margin
     - +0.6 (flat, t44); +11.4 (sign-off, --only slack)
     - 0
     - +3.8 (FF, flat)
     - 708
     - 0 router violations
     -
     - 57,225 placed (top)
   * - `signoff_port_order <signoff_port_order.rst>`_
     - whole sign-off runs with --record of the block's revisions, the bank and the top of commit 44d0199, in the build folder
     - +8.0 (block, both revisions); +15.2 (bank); +11.4 (top)
     - 0
     - +6.1 (block, FF); +10.2 (bank); +4.3 (top)
     -
     - 0
     -
     -
   * - `lanes_turn_busy <lanes_turn_busy.rst>`_, 8-bank top, runs t45 to t47
     - RTL above four banks: the turn flips on every pair it settles, a bank avoided once busy for two cycles; workload 3.537 to 3.555 at 8 banks over seeds 1 to 8; top laid out again, t47 with setup repair at 20 in area per period
     - +0.3 (flat, t47); +11.1 (sign-off)
     - 0
     - +2.2 (FF, flat); +5.1 (FF, sign-off)
     - 110
     - 0 router violations
     - 8,444.3 cells (top)
     - 54,064 placed (top)
   * - `signoff_lanes_turn_busy <signoff_lanes_turn_busy.rst>`_
     - whole sign-off runs with --record of the block's revisions, the bank and the top of commit 6142f04; revision B with its own limits file, its sdc check failing on budgets of 285 ps
     - +8.0 (block, both revisions); +15.2 (bank); +11.1 (top)
     - 0
     - +6.1 (block, FF); +10.2 (bank); +5.1 (top)
     -
     - 0
     -
     -
