8-bank top with the access issue buses
======================================

The column-bank top (runs/, placement_8_banks_column_bank) was placed again on
commit 7867151, whose access lanes issue one descriptor a cycle on a 134-bit bus
each in place of the 768-bit slot broadcast, and whose core reset passes one
register per bank and zone. The placement guides follow the new registers: the
issue registers beside the access pins in the east zone, each bank's accept
registers in its channel, and each bank's reset register at its ``rst`` pin.
``make top_synth top_floorplan top_place``, 4 threads, SS with 5% OCV and ideal
clocks, layout scripts of the commit that adds this record. A second placement
after a comment-only edit gave the same DEF byte for byte.

.. image:: placement_8_banks_issue_buses.png
   :width: 560

.. list-table::
   :header-rows: 1

   * - figure
     - RTL aa43162
     - RTL 7867151
   * - top's synthesized cells / registers
     - 31,054 / 11,508
     - 28,737 / 11,291
   * - west zone / channels / east zone
     - 19.93 / 6.48 / 16.42 um
     - 21.23 / 6.048 / 16.85 um
   * - top's placed cells (taps aside)
     - 52,227
     - 53,915, 8,851 um2 in 9,933 um2 of rows
   * - rows used at legalization
     - 98.1 %
     - 97.8 %
   * - WNS before legalization
     - -221.8 ps
     - -193.5 ps
   * - setup WNS / TNS at placement
     - -1,260.6 / -658,935 ps
     - -1,146.7 / -472,752 ps
   * - WNS / TNS with global-route wires
     - -2,459.8 / -2,322,559 ps
     - -2,391.7 / -2,004,489 ps
   * - worst cut over a bank (M6 only, 2,537 tracks)
     - 5,966 nets, 235 %
     - 5,448 nets, 215 %
   * - global route
     - 95 % of the die, 1,090,264 tracks over
     - 86 % of the die, 962,542 tracks over

The worst cut fell by 518 nets, as the specification's count foresaw, and the
slot registers no longer appear among its drivers. The largest drivers over the
easternmost bank are now the table read data (720 nets) and the release
descriptors (377). Cuts over banks 1 to 7 remain above their tracks.

Legalization still sets the timing: with the rows 98% used it moved cells by 9.3
um on average and up to 225 um, and the worst path, the issue bus into bank 3's
``ul_descriptor``, went from about -180 ps before legalization to -1,093.6 ps.
Two paths are the RTL's own. The registered take from a bank reaches the issue
choice at the ingress about 215 um away and passes it in the same cycle
(-574.3 ps). A single bank reset register drives the bank's ``rst`` pin, whose
setup in the bank's model is 213 ps, and the crossbar loads beside it (-496.0 ps).
The reset from the reset unit now has +134.6 ps, against -479.0 ps before.

Not run: the clock tree, routing, hold and the top's IR drop. The guide script's
new stops were not yet seen to fail on a bad input.
