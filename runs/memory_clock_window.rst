Memory clock pins inside the skew window
========================================

Release 1.0 met sign-off's clock check, which counts the registers only, at
48.2 ps, but the project's clock check, which counts the memories' clock pins
too, measured 60.1 ps at SS against the specification's 60 ps. The earliest
pin was bank 0's uplink live-state register file (``rclk`` at 283.1 ps), the
latest a tunnel egress register (343.1 ps).

Cause
-----

The tree stage hung each memory buffer on the tap foretold nearest the register
mean less 10 ps, with no bound against the registers' own spread, and it timed
late arrivals on placement estimates. The arrivals of release 1.0 were dumped
midway between early and late at SS on the tree database and on the final
database (extracted):

.. list-table::
   :header-rows: 1

   * - database
     - registers
     - memories
     - window left to the memories
   * - 4_cts, placement estimates
     - 302.1 to 332.3 ps
     - 281.2 to 334.6 ps
     - 272.3 to 362.1 ps
   * - 6_final, extracted
     - 297.8 to 343.1 ps
     - 283.1 to 314.0 ps
     - 283.1 to 357.8 ps

Every move happened between the tree and detailed routing; the ECO stage and
finishing moved no sink by more than 1.7 ps. The memories moved by -20.7 to
+7.9 ps. The largest moves were the metrics memories, whose clock pins lie at the
far end of their pin channels: their buffer-to-pin wires (26 to 42 um, wide on
M6 and M7) were estimated at 17 to 32 ps and extracted at 5 to 9 ps. The
registers moved by -13 to +27 ps. The latest ones (tunnel egress entry 2) sit
behind a clock gate that was placed near the root, about 160 um from its
registers, and that gated branch, with some 390 um of wire below the gate, was
extracted 25.5 ps slower than estimated. The lower edge of the
window thus rose by 10.8 ps while bank 0's register file stayed put, and the
margin of 9 ps at the tree stage was gone.

Fix
---

``flow/memory_clock.tcl`` holds the arrival, window and report procedures that
three stages share. The tree stage (``flow/cts.tcl``) takes arrivals midway
between early and late at SS, as the clock check does, takes the window from the
registers' earliest and latest arrival, clamps each memory's target into the
window less 5 ps, prefers any tap inside the window, reports each memory's place
at SS and FF in ``4_cts_memory_clock.rpt`` and stops when one is outside. The
route stage reports the same after global and detailed routing
(``5_route_memory_clock.rpt``). The ECO stage (``flow/eco.tcl``) measures the
memories on the extracted wires and moves a memory that lies less than 4 ps
inside the window to the tap foretold nearest its target, one memory per tap in
each of up to two passes. It reroutes the tap nets, extracts again, and stops
when a memory ends less than 2 ps inside the window at either corner after the
ECO (``5_1_eco_memory_clock.rpt``). ``make clock_check`` now runs at SS and at
FF.

Trials on release 1.0's placement
---------------------------------

The new tree and ECO stages were run on release 1.0's placed database (same RTL
and floorplan), 4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - skew at SS, memories counted
     - skew at FF
     - memories moved by the ECO
     - setup SS / hold FF after the ECO
   * - release 1.0
     - 60.1 ps
     - not checked
     - none (no such pass)
     - +3.4 / +6.7 ps
   * - new stages
     - 52.9 ps
     - 39.6 ps
     - none
     - +4.9 / +4.7 ps
   * - new stages, ECO margin forced to 12 ps
     - 47.8 ps
     - 39.4 ps
     - 12, routed clean
     - +5.0 / +3.6 ps

The third run only exercises the ECO's move and reroute. A variant that also
moved memories lying more than 6 ps from their target moved 24, two of them
later by 15 ps, and left hold at FF at -17.2 ps into a metrics memory (50 ps
of library hold), so memories move only when outside the window.
