Placement miss in the table read-back
=====================================

The closed layout (runs/route_closed.rst) misses setup after placement by
-13.3 ps WNS and -17.0 ps TNS at SS with ideal clocks. Both failing ends are
in the register map's table read-back, from each bank's uplink response_valid
to regs.row_low. The tunnel egress ready path, which is the worst path at
sign-off (+5.96 ps), has +120.4 ps here, because its slack after the tree is
set by the clock gate's arrival, about 100 ps ahead of the input reference.

Placement repair leaves the read-back at +88 ps. Global placement had put its
mux over bank 2's slot macro, and legalization then moved 705 cells more than
5 um (up to 258 um). The read-back logic ended on both sides of the macro, so
its path crosses the macro three times and comes out at -13.3 ps. Repair at
the tree stage mends it (+88.9 ps on the tree database).

::

  before legalization   regs.row_low[20]$_DFFE_PP_/D   549.7 arrival   +88.4 slack
  after legalization    regs.row_low[20]$_DFFE_PP_/D   651.2 arrival   -13.3 slack

A second setup repair on the legal placement clears the miss. Every other
stage then starts from a different clock tree, and both trials routed worse
than run 5:

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS / TNS
     - tree skew, placement RC
     - global route WNS / TNS
     - routed setup SS, hold SS / FF
   * - run 5
     - -13.3 / -17.0
     - 45.9 ps
     - -78.9 / -441.0
     - +3.2, +21.0 / +5.6
   * - second repair, every cell
     - 0.0 / 0.0
     - 62.0 ps
     - -149.7 / -4,352.5
     - -117.9, +22.3 / +6.7
   * - second repair, failing paths only
     - 0.0 / 0.0
     - 44.4 ps
     - -66.5 / -391.9
     - -12.9, +17.1 / +3.1

The flow is left unchanged, and the miss stays listed with this cause. The
trials stopped after detailed routing. Neither ran the ECO stage, finishing
or the routed checks.


Miss of the released layout
---------------------------

The layout of the timeout fix (runs/signoff_release.rst) misses by -6.9 ps WNS
and -30.4 ps TNS after placement, over 16 endpoints on other paths: bank 2's
downlink credit product, the uplink flush engine's slot select and the tunnel
ready into its read select. These are paths of 9 to 17 cells, most of which
drive 1 to 4 fF, so wire plays little part. The tree stage's repair mends
them (0.0 ps after the tree).

The placement stage of commit 06b3bb3 was run again on the released floorplan
with the timing reported before and after legalization. Setup repair starts at
-73.3 ps on 36 endpoints and ends at -11.6 ps. It works on the worst end, and
from its third row on that was the clock-gate enable of N6 lane 1's skid buffer,
which n6_1_ready drives through the output stage. The skid sat at x = 161 um,
about 160 um from that pin on the west edge. The repair stopped there, with
further steps gaining less than they cost, and left the logic paths just short:

::

  before legalization   wns -2.8   bank[2].context_bank.downlink.r3_product_1[14]$_DFF_P_/D   -2.82
  after legalization    wns -6.9   bank[2].context_bank.downlink.r3_product_1[14]$_DFF_P_/D   -6.89

Legalization moved the cells of the eight worst paths by 0.4 to 1.2 um at most
(5 to 12 um summed over a path), which took 2.5 to 4.1 ps from each.

The N6 egress now sits whole in its strip on the west edge
(runs/global_route_overflow.rst), so the skid is next to its pins. The same
repair then ends at +13.0 ps, legalization leaves +3.4 ps, and the placement
report of commit 9a3a278 gives 0.0 ps WNS and TNS, so the miss is no longer
listed.
