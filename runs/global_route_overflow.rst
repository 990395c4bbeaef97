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
