Revision B: pin ECO on the closed revision-A block
==================================================

``make revision_b`` on the finished database of route_closed run 5 (commit 511f312,
4 threads, 50 s). The 130 ``acc_1_*`` pins moved from the east edge onto M5 of the
south edge (x = 237.6 to 280.5 um, east of the last bank column), their port
buffers moved under them, and 260 nets were rerouted. Repair on the extracted
parasitics found nothing to change. A clean clone rebuilt the revision-B DEF byte
for byte in the CI run.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - standard cells added, removed, resized, moved
     -
     - 0, 0, 0, 130 (0.12 %, limit 3 %)
   * - clock nets changed
     -
     - 0 of 1,753 (sign-off's frozen clock_tree: no change)
   * - router violations, antennas, opens and shorts
     - 0, 0, 0
     - 0, 0, 0
   * - setup SS / FF, sign-off
     - +5.96 / +103.1 ps
     - +5.83 / +101.8 ps
   * - hold SS / FF, sign-off
     - +19.5 / +4.45 ps
     - +19.5 / +4.45 ps
   * - classifier and N6 inputs at 370 and 355 ps, SS (``make revision_b_route``)
     - +1.7 / +3.6 ps
     - +3.7 / +5.6 ps
   * - IR drop, clock latency, power
     - 1.32 %, 316.9 ps, 197.2 mW
     - 1.32 %, 317.0 ps, 197.3 mW

Whole sign-off run with ``signoff/atsss_revision_b.toml`` and its [files] and
[frozen] start pointed at the run's folder, 8 cores, ``--record``, 47 minutes::

  PASS  lock, placement, size, structure, grid, design, bench, equiv, coverage,
        crossings, frozen, lvs, macros, parasitics, electrical, slack, corners,
        power, gatesim, rtl, routing, ir, drc, mutants, exceptions, constrained,
        clocks, sdc
  FAIL  goals   bench_descriptors_per_cycle: 3.267 (at least 3.5)
  SIGNOFF FAIL atsss_revision_b (not signed off): 28 passed; failed: goals

The goal failed because its signoff/pending row was added after the run had
started. Run again with ``--only design,bench,goals`` and the row in place, it is
OPEN, the same locked 8-bank figure as in revision A. sign-off's frozen check
counted 263 rerouted nets, since the router also redrew three neighbouring signal
nets. The floorplan check passes with revision B's pin sides and fails with
revision A's (130 pins), as it must.

Not made for revision B: the LEF abstract and the Liberty models (``make handoff``
writes them for revision A only).

.. image:: revision_b.png
   :width: 600
