8-bank top on the column bank, with the register stages
=======================================================

The one-row top (runs/, placement_8_banks_one_row) was placed again with the
real column bank (39.744 by 190.08 um, commit f840996) and the RTL of commit
aa43162, whose register stages above four banks take the access offers, the
credit return, the N6 egress room and the table responses off the paths across
the core. The outline stays 380.16 by 190.08 um, 2:1, at 63.44% counted flat;
with the wider bank the zones and channels shrink to 19.93 um (west), four
channels of 6.48 um and 16.42 um (east), with a bank halo of 0.216 um. The new
registers were guided to their ends (offers beside the access pins, response
stages beside the register unit, the credit stage mid-core). ``make top_synth
top_floorplan top_place``, 4 threads, SS with 5% OCV and ideal clocks, from a
snapshot of commit e29630f's layout scripts with the placement guides of this
run (committed with this record).

.. image:: placement_8_banks_column_bank.png
   :width: 560

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in bank, RTL before aa43162
     - column bank, RTL aa43162
   * - top's synthesized cells / registers
     - 29,336 / 10,154
     - 31,054 / 11,508
   * - top's placed cells (taps aside)
     - 64,021
     - 52,227
   * - rows used at legalization
     -
     - 98.1 %
   * - setup WNS / TNS at placement
     - -383.9 / -303,081 ps
     - -1,260.6 / -658,935 ps
   * - WNS with global-route wires
     - -837.0 ps
     - -2,459.8 ps
   * - worst cut over a bank (M6 only)
     - 4,424 nets, 174 %
     - 5,966 nets, 235 %
   * - global route
     - 89 % of the die over capacity
     - 95 % over capacity, 1,090,264 tracks

Before legalization the placement stood at -221.8 ps. The top's placed cells
need 9,034 um2 against 9,933 um2 of free rows, so legalization moved cells by
11.7 um on average (195 um at most) and added 35% of wire length. Two trials on a
wider core, which break the 2:1 outline and only show what room buys, placed at
-255.6 ps (388.80 um) and -182.7 ps (397.44 um) with legalization moving cells 1
to 3 um, but still left 74% of the die over capacity at global route.

Cause
-----

The arrangement lacks both rows and tracks. The eight column banks take all of
the core's height and leave the top about 1,600 to 3,300 um2 of rows short. Over
a bank only M6 runs east and west, 2,537 free tracks, and even on the wider core
3,100 to 3,250 nets cross a bank: the access slot buses (780 to 970), the table
read data to the register unit in the east (608 over bank 7, 64 bits a bank), the
release descriptors (330) and the broadcast buses' buffer branches. A single M6
trunk per bit gained nothing, since over the middle banks the slot buses were
already one net per bit. The misses that remain with room are RTL paths: the
slot buses to the far banks (-182.7 ps), the offer grant's round trip between
the bank and the ingress (-153 ps), the downlink issue logic between the lanes
(-172 ps), the metrics to banks 6 and 7 (-131.9 ps), the tunnel egress read
select (-118.8 ps), the reset fan-out (-104.9 ps) and the N6 arbiter (-104.7 ps).

The 8-bank top therefore needs fewer wires across the core from its RTL before
any arrangement of these banks can route: an access issue of one descriptor per
lane (256 bits instead of 768), table read data collected beside the banks on
one 64-bit bus, and the release descriptors merged beside the banks. A per-lane
issue alone would still leave about 103% of the tracks in use.

Not run: the clock tree, routing, hold and the top's IR drop.
