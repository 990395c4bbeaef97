Global-route overflow over bank 2
=================================

The released layout (release 1.0, commit 6cea4b8) ended its global route with 146
tracks over the adjusted capacity on 135 gcells, all in one strip from x = 135.7
to 152.8 um, which is bank 2's macro column at the middle of the die. Detailed
routing closed it with no violation. The run below traces the overflow to the
placement of the uplink release path and moves the N6 egress into its strip on
the west edge, where the floorplan puts it. Every figure of the fix comes from
``make THREADS=4 gds revision_b`` on commit 9a3a278.

Overflow of the release
-----------------------

From the route log and congestion report of the release run::

  [INFO GRT-9010] 109 gcell edges exceed the adjusted capacity by 111 tracks; all have free tracks.
  [INFO GRT-9010] 141 gcell edges exceed the adjusted capacity by 146 tracks; all have free tracks.
  violation type: Horizontal congestion
        comment: capacity:24 usage:26 congestion:2
        bbox = (141.3600, 43.8900) - (141.9300, 44.4600) on Layer -

The first line is the route before repair and the second the route after it.
Of the 146 tracks, 142 were horizontal: 64 in the band between bank 2's
configuration and slot macros, 47 on M6 over the slot macro, 18 over the
configuration macro and 13 in the strip under it. A macro column passes
horizontal wires only in its band of 14.4 um and on M6 over its macros, so it
is the narrowest passage that a wire running east or west must cross.

Cause
-----

Bank 2's column carried more wires than the other three. The nets spanning each
macro column on the placed layout, and the horizontal wires crossing a line
through each column on the routed layout, were:

.. list-table::
   :header-rows: 1

   * - macro column
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - nets spanning the column, placed
     - 1,165
     - 1,525
     - 1,677
     - 1,210
   * - routed wires crossing it
     - 1,756
     - 1,906
     - 2,092
     - 1,782
   * - of these, on M6 over the slot macro
     - 699
     - 790
     - 959
     - 725

Of the 1,677 nets over bank 2's column, 354 belonged to bank 1's uplink and 214
to bank 0's. Bank 1's release queue was placed from x = 132 to 176 um (10th to
90th percentile of its registers), east of bank 2's slot macro, while its own
slot macro stands at 83 to 100 um. Its slot reads then crossed bank 2's column
eastwards and its slot writes westwards (87 and 62 nets). Bank 0's queue
reached 158 um. The queues were drawn there by the N6 egress: its port strip held
the output stage alone, and the skid buffers of lane 1 sat at x = 161 um, about
160 um from their pins on the west edge, beside the N6 merge of the crossbar
(76 to 181 um). Clock nets appear in 54 of the 135 entries of the report, one to
four an entry beside 15 to 27 signal nets, so the clock rules are not the cause.
Neither are the ECO stage's swaps, which come after this route: the ECO stage
and revision B store no congestion markers of their own and repeat the route
stage's.

Fix
---

The N6 egress now goes whole into its port strip along the west edge, below the
path-metrics stacks, as the floorplan of the specification places it. The strip
grows from 7.5 um and 556 cells to 24.9 um and 2,138 cells. The merge follows
the egress west, and each bank's release queue is placed in its own column
(bank 0 at 20 to 56 um, bank 1 at 96 to 111 um, bank 2 at 132 to 161 um, bank 3
at 181 to 211 um). The nets spanning the four columns are then 1,306, 1,293,
1,306 and 1,314.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - N6 egress in its strip
   * - global route before repair, edges / tracks over
     - 109 / 111
     - 23 / 23
   * - global route after repair, edges / tracks over
     - 141 / 146
     - 15 / 15
   * - setup at placement, ideal clocks, WNS / TNS
     - -6.9 / -30.4
     - 0.0 / 0.0
   * - setup after repair on the global routes, WNS / TNS
     - -40.2 / -211.0
     - -41.2 / -685.2
   * - router violations, revision A and B
     - 0, 0
     - 0, 0
   * - final setup at SS, flow
     - +3.4
     - +7.4
   * - final hold at SS and FF, flow
     - +26.2, +6.7
     - +24.6, +7.0
   * - revision B final setup at SS, hold at FF, flow
     - -3.0, +7.5
     - +7.5, +7.0
   * - standard cells, final
     - 111,921
     - 108,064
   * - revision B, changed cells
     - 132
     - 130

The release's figures in this table come from its flow reports. Sign-off of the
release gave +3.2 ps setup at SS, +5.7 ps hold at FF and +1.9 ps setup for
revision B.

.. image:: global_route_overflow_before.png
   :width: 560

.. image:: global_route_overflow_after.png
   :width: 560

The pictures show the placed layouts of the release and of the fix with their
macros and placement regions, and in red each bin of the congestion map (80 by
20 over the die) that holds a gcell of the route's congestion report. They were
drawn by openroad's save_image from the placed DEF and the report; that drawing
script is not part of the flow.

What is left
------------

The route still ends with 15 tracks over on 15 gcells, each one track over.
Twelve lie in the columns of banks 1 and 3: eight on M6 over their
configuration macros, one in the strip under bank 1's and three in the band
above bank 3's. The other three are at the foot of bank 0's slot macro, on M6
over bank 2's and, vertical, at the pin edge of bank 3's. The 64 bits of
configuration write data are shared by the four configuration macros, whose
input pins lie at one height (y = 20 to 38 um) on their east edges, so each bit
runs over the macros of banks 1 to 3 on M6. A buffer per macro in the band above
its pin edge (242 buffers) raised the overflow to 85 tracks, since the band
then carried those bits, and was dropped. The other trials, each judged at
global route after placement and the tree, were dropped for timing:

.. list-table::
   :header-rows: 1

   * - trial, beside the N6 egress strip unless stated
     - tracks over, before / after repair
     - setup at placement, WNS / TNS
     - setup after repair on the global routes, WNS / TNS
   * - each release queue in a region in its channel, without the strip
     - 148 / 505
     - -57.3 / -85.7
     - -141.5 / -6,625.1
   * - the whole tunnel egress in its east strip (reach 64 um)
     - 3 / 15
     - -19.3 / -221.1
     - -104.6 / -32,592.2
   * - soft blockage over each band above a configuration macro, during placement and repair
     - 10 / 10
     - -104.9 / -2,690.0
     - -113.2 / -3,776.2
   * - the same blockage during global placement only, as a hard one
     - 28 / 28
     - -87.1 / -2,592.3
     - -21.5 / -94.8

A first soft-blockage run, kept through legalization, reached 6 tracks but also
-105.2 ps at placement. With the bands blocked, the misses at placement are on
the tunnel egress's read multiplexer, from read_select to r8_desc.

The checks of the project were run on commit 9a3a278 (``make place_slack
floorplan_check route_slack clock_check cells_check route_check budget_check
revision_b_route revision_b_cells equiv_route equiv_revision_b``). All pass but
the clock check: its skew with the memories' clock pins counted is 51.9 ps,
within the 60 ps of the specification, so the open row for the skew fails as
stale. The classifier input budget leaves 11.8 ps at SS (revision B 10.5 ps),
against 18.3 ps on the released layout in the same check, and the N6 input
budget 23.5 ps (22.3 ps) against 5.5 ps. SLVT cells are 9.04 % of 108,064. The
sign-off command and the scan shift simulation were not run on this layout. The
revision-B global routes store no new markers and report the route stage's 15.

Overflow after the pin tables
-----------------------------

On commit 45f3a04, which adds the memories' clock window and places every pin
from the pin tables, ``make THREADS=4 gds revision_b`` ended its global route with
51 tracks over on 51 gcells (59 before repair), each one track over. Setup at SS
was +4.1 ps and hold at FF +7.0 ps in the final timing report, with no router
violation. Of the 51 gcells, 27 lay at the foot of the configuration macros of
banks 1 and 3 (x = 91.8 to 98.0 um and 193.8 to 198.4 um, y below 11 um), 6 in
the bands above the configuration macros and the rest one by one over the macros
of banks 0, 1 and 3::

  violation type: Horizontal congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (92.9100, 2.8500) - (93.4800, 3.4200) on Layer -
  violation type: Horizontal congestion
        comment: capacity:23 usage:24 congestion:1
        bbox = (92.3400, 0.5700) - (92.9100, 1.1400) on Layer -

Cause
~~~~~

The nets of these gcells join cells in the lowest rows west and east of a
configuration macro. That macro stands on the south edge of the core, so such a
net passes it on M6 over the macro (8 tracks a gcell) or in the 1.1 um margin
below it. About a third of them are scan hops. A chain takes a strip of the
block and runs north along one half of it and south along the other, each half in
order of height. Where a half straddles a macro column, consecutive flops at one
height lie on either side of the macro, and the hop between them crosses it. On
the placed layout of 45f3a04, 357 hops crossed a configuration macro below y = 45
um (142, 144, 40 and 31 at banks 0 to 3) and 70 crossed a slot macro above y = 57
um. Nearly all of them share the net of a functional output (QN), which they then
stretch across the macro.

The gcells in the bands have a second cause, the core grid. Each pair of M5
straps in a band drops a via stack from M2 to M5 on every rail, and the global
router takes those pads off the horizontal M2 and M4 tracks, so a band gcell at a
strap pair has 18 horizontal tracks where its neighbours have 25. The strap pairs
cover 18 % of the width, but they hold 6 of the 6 band gcells of 45f3a04 and 48 of
52 in a global route of its placed layout.

The lone gcells over bank 0's slot macro near the north edge (x = 44 to 47 um)
carry the path-metrics logic's wires. That logic sits east of the slot macro, the
nearest rows to the probe pins, while its four macros and the probe pins lie west
of it, so its memory and probe wires cross the slot macro on M6.

Scan order
~~~~~~~~~~

The chains now run north and south in turn through the parts of their strip that
the macro columns divide it into, and only a strip that no column divides is run
as two halves (flow/scan.tcl). The hops across a configuration macro fell from
357 to 16, those across a slot macro from 70 to 3, and the scan wiring from
78,950 to 66,813 um (sum of the hops' Manhattan lengths on the placed layout).

.. list-table::
   :header-rows: 1

   * - figure
     - 45f3a04
     - scan order
   * - global route of the placed layout, tracks over (M5 adjusted by 0.24, 0.25, 0.26)
     - 80, 80, 147
     - 41, 41, 24
   * - global route before repair, edges / tracks over
     - 59 / 59
     - 82 / 83
   * - global route after repair, edges / tracks over
     - 51 / 51
     - 72 / 72
   * - setup after repair on the global routes, WNS / TNS
     - -49.4 / -1,305.0
     - 0.0 / 0.0
   * - router violations, revision A and B
     - 0, not run
     - 0, 0
   * - final setup at SS, hold at FF
     - +4.1, +7.0
     - +8.2, +5.2
   * - revision B final setup at SS, hold at FF
     - not run
     - +8.9, +5.2

The first row is a global route with the flow's settings on the placed layout,
before the tree and repair, run three times with the M5 adjustment moved by 0.01
to show its spread. The scan order halves that figure, and the bottom gcells of
banks 1 and 3 are gone from every route of it. The flow's own route after repair
ends with more tracks over, 33 of them over bank 0's slot macro at the north edge
and 10 in the bands, which are the two other causes above. The figures of 45f3a04
come from its build (final timing and congestion reports, route log); revision B
was not built there. The scan-order figures come from ``make THREADS=4 gds
revision_b`` on 45f3a04 with flow/scan.tcl changed.

Trials
~~~~~~

The global route of this block is unsteady at this overflow: a shift of the four
configuration macros by 0.288, 0.48, 0.528, 0.576, 0.624, 0.864 and 1.152 um off
the core edge, with the cells left where they were, gave 76, 141, 150, 1, 149, 103
and 86 tracks against 80, and 100 or 200 congestion iterations gave the same 80
as 50. A single route is therefore no measure of a change, and the placed layout
was routed three times for each. The trials, each judged on the placed layout:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - kept
   * - scan hops removed (bound on what the scan order can gain)
     - 6 tracks over
     - no, a bound only
   * - no reserve on M6 (adjustment 0)
     - 267 tracks on 45f3a04's layout, 36 with the scan order
     - no, not a cause
   * - path-metrics logic in a region below its macro stacks
     - setup at placement -363.1 ps: the unit also drives every bank's memory addresses
     - no
   * - placement density 0.60, with the scan order
     - 27, 12, 10 tracks, setup at placement -75.5 ps
     - no
   * - placement density 0.70, with the scan order, full flow
     - 52 / 38 tracks before / after repair, final setup +4.1 ps and hold +4.8 ps, revision B setup -0.9 ps and hold +2.6 ps
     - no, revision B misses setup

The density trial is the only one that went through the whole flow (``make
THREADS=4 gds revision_b``), with no router violation in either revision. Its
38 tracks lie in 38 gcells: 7 beside bank 0's slot macro at the north edge,
10 in the bands and the rest in single gcells along the east edge of bank 2's
macros (x = 152 um) and the west edge of bank 3's (x = 190 um). 18 of the 31
outside the north edge hold a strap pair.

What is left
~~~~~~~~~~~~

The scan order is kept. It removes the overflow at the foot of the configuration
macros and gains 4.1 ps of final setup, but the flow's route still ends 72 tracks
over. Zero needs the two other causes removed. In the bands, fewer M2 to M5 via
stacks at the strap pairs would return the horizontal tracks, but the last
sign-off's IR drop was 1.76 % against the limit of 2 %, so a change of the grid
must be checked with the sign-off's power check. The path-metrics logic needs a
place west of bank 0's slot macro for its write and probe stage alone, since the
whole unit also drives the banks' memory addresses. Neither was tried here.

The revision-B global routes store no markers of their own; their reports repeat
the last ones stored (71 from the route stage with the scan order, 2 from the
ECO stage in the density trial). On the placed layout with the scan order, ``make
THREADS=4 scan_shift`` proved the placed netlist equal to the RTL and shifted two
patterns through each of the 17 chains without a wrong bit. No other check of
the project and no sign-off run was made on these layouts.
