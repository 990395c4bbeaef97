8-bank top, two rows of four banks
==================================

The plan's first floorplan of the 8-bank top was placed with the hardened bank's
first views: eight banks of 84.672 by 86.940 um in two rows of four against the
north and south edges, the south row as placed and the north row mirrored, every
bank's 801 pins on M5 along the edge that faces a crossbar channel of 16.2 um.
The core is 380.160 by 190.080 um at 62.78% counted flat. The run used the
layout scripts of commit 24b8c7f (``make top_synth top_floorplan top_place``,
4 threads), SS with 5% OCV and ideal clocks.

.. image:: placement_8_banks_two_rows.png
   :width: 560

The picture shows the estimated wiring demand of the nets (blue low, dark red
high) over the banks and in the channel, drawn from the placed DEF by
flow/picture.tcl.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's standard cells after placement (taps aside)
     - 53,557, about 24,000 of them buffers
   * - top's cell area, synthesis to placement
     - 4,818 to about 8,600 um2
   * - SLVT share
     - 26.6 % (limit 25 %)
   * - setup WNS / TNS at SS
     - -170.1 ps / -110,901 ps, 1,487 endpoints
   * - worst cut of the track count, placed
     - 3,478 bits against 3,128 free tracks (111 %)
   * - global route
     - 57 % of the die over capacity, peak 867 % at the north row's pin edge

Worst paths
-----------

::

  release_pop round trip (N6 merge)        -278 ps, then +48 ps with placement guides
  ul_busy to ul_descriptor round trip      -163 ps, then +47 ps with placement guides
  access uplink to far banks (992 ends)    -170 ps
  AHB read-back (regs.row_high)            -135 ps
  ul_valid                                 -124 ps
  tunnel egress r8_desc                    -120 ps
  downlink credit count                    -117 ps
  N6 lane arbiter grant_reg                -112 ps
  crossbar request to far banks            -85 ps (dl_metrics_1), -73 ps (dl_flow)

Cause
-----

The channel receives about 6,400 bank pins from both sides and the buses that
run west to east. Each bank's 800 pins enter 16 um of channel along 66 um of
edge, and the wires turning into the channel exceed its tracks several times.
A trial at 55% (a 29 um channel) still left 34% of the die over capacity, so a
larger outline of the same arrangement does not cure it. The uplink slot
buses also broadcast 768 bits to every bank (two lanes of three slots), where
the specification's count assumed 272. The access path to the far banks, the
credit loop from the east egress to the west ingress, the N6 arbiter's loop and
the read-back cross the core in one cycle.

The arrangement is redrawn as the plan's alternative: one row of eight bank
columns, each bank tall and narrow with its pins along its long edge, pairs of
banks facing a shared channel, and the buses running over the banks on M6. The
paths that cross the core get register stages under ``NUM_BANKS``, so that the
4-bank block keeps its netlist.

Not run: the clock tree (the first tree spread the top's registers over 179.5 ps
and stopped), routing and the flat checks.
