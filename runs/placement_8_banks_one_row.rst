8-bank top, one row of bank columns
===================================

After the two-row top failed to route (runs/, placement_8_banks_two_rows), the
plan's alternative was placed: one row of eight bank columns, each bank 38.016
by 190.08 um with its 801 pins on M4 along its long east edge, pairs of banks
facing a shared channel (even banks as drawn, odd banks mirrored about the y
axis), the west zone with the four path-metrics memories in one column, four
channels of 8.64 um and an east zone of 19.01 um. The core stays 380.16 by 190.08
um. The bank was a stand-in abstract of that outline (pins, M5 straps and an
obstruction of M1 to M5), since the column bank was not yet built, and the top's
netlist was that of the two-row run. The crossbar logic of each bank (merge
buffer, request logic, counter snapshots) was guided into its half of the
channel. SS, 5% OCV, ideal clocks, wires estimated on M6 and M7; 4 threads.

.. image:: placement_8_banks_one_row.png
   :width: 560

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's standard cells after placement (taps aside)
     - 64,021, of them 34,652 buffers
   * - SLVT share of the top's cells
     - 43.0 %
   * - setup WNS / TNS at placement
     - -383.9 ps / -303,081 ps
   * - setup WNS / TNS with global-route wires
     - -837.0 ps / -1,070,400 ps
   * - global route
     - 89 % of the die over capacity, peak 1,419 %
   * - worst cut over a bank (M6 only)
     - 4,424 nets against 2,537 free tracks (174 %)
   * - cuts through the channels
     - 43 to 49 %
   * - top's placed cells against the rows of zones and channels
     - about 9,700 um2 in 12,900 um2

Worst paths by kind, at placement and at global route:

::

  reset fan-out from core_reset_reg               -383.9   -826.0
  access lanes, descriptor into the banks         -370.4   -836.9
  access lanes, ul_taken grant                    -358.0   -782.0
  N6 arbiter, grant and mask registers            -340.2   -783.2
  AHB read-back into core.regs                    -271.9   -700.3
  credit loop, downlink ingress credits           -245.5   -520.1
  N6 member descriptor registers                  -224.8   -600.5
  crossbar request to banks 6 and 7               -148.7   -335.4
  N6 round trip to release_pop                    -130.8   -317.5

Cause
-----

Over a bank only M6 runs east and west, about 2,970 tracks, 2,537 of them free of
straps. Of the 4,424 nets across the worst cut, over bank 7, 2,597 come from the
access ingress slots (``acc_ingress_*.slot[*]``): three slots of 128 bits on
each lane reach every bank's multiplexer, 768 bits and their buffer branches,
where the specification's count assumed 272. The N6 merge registers (237) and
the banks' release descriptors (194) come next. The channels and zones are too
narrow for the top's placed cells, which grow from 4,818 um2 at synthesis to
about 9,700 um2 with the buffers of the broadcast buses. One reset register
drives the whole row.

Both arrangements therefore fail on the same RTL causes: the width of the
access slot broadcast, single-cycle paths across the 380 um core (access
request, credit return, N6 arbiter, read-back, reset), and the area of the
buffers that these paths need. The redrawn arrangement moves the shortage from
the bank pin edges to the tracks over the banks. The next trial follows the RTL
changes for these paths.

Not run: the column bank itself, the clock tree, routing, hold and the top's IR
drop.
