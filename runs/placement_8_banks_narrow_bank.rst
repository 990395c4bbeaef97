8-bank top on the narrowed bank
===============================

The one-row top (runs/, placement_8_banks_issue_buses) was placed again, stage by
stage, on the 36.288 um bank (commit f2b6a5e) and the RTL stages of this round,
which collect the N6 release, the table read data and the counter words beside the
banks and take the uplink issue and the downlink picks off the paths across the
row. Each step was judged at placement, and from commit ada1026 on at global
route after the top's clock tree. ``make top_synth top_floorplan top_place
top_cts top_route``, 4 threads, SS with 5% OCV; placement with ideal clocks. The
last run below, commit b1d41cd, gave the same placement twice.

.. image:: placement_8_banks_narrow_bank.png
   :width: 560

The picture, drawn by scripts/layout_picture.py from the placed DEF and the
global-route congestion report of commit b1d41cd, shows the bank pairs in grey
(the two banks of a pair abut), the top's cells in blue in the west zone, the four
channels and the east zone, ports in black, and in red the gcells that global
routing left over capacity, darker where more.

.. list-table::
   :header-rows: 1

   * - commit, change
     - placed WNS / TNS, ps
     - global route
   * - b376a07, 39.744 um bank (start)
     - -334.2 / -28,249, rows 98.0 % used
     - not run
   * - 7fd4c11, 36.288 um bank, N6 and counter chains, guides beside the banks
     - -134.0 / -18,298
     - not run
   * - 4fb55ad, zone guides, channel-pair trees, per-bank table flags, credit flag
     - -129.1 / -4,976.5
     - 46 % of the die, peak 488 %, 118,353 tracks over, 23,017 gcell edges short
   * - a855aae, uplink issue (registered busy flags, one bit a bank), scan enable split
     - -69.7 / -3,313.2, worst M6 cut 85.3 %
     - not run
   * - 53c684d, timed taps for banks and memories, AHB-Lite pins at the north-east corner
     - -34.7 / -493.6
     - 42 %, peak 310 %, 90,508 tracks over, 16,256 edges short
   * - 92df288, own held table data for the uplink tables
     - -82.3 / -2,998.4
     - 40 %, peak 253 %, 61,167 tracks over, 7,195 edges short
   * - b1d41cd, payload delay lines and tunnel egress entries in the middle band
     - -67.7 / -1,383.5, worst M6 cut 83.8 %
     - 43 %, peak 228 %, 50,159 tracks over, 1,505 edges short

Placement swings by 30 to 50 ps between runs whose inputs differ a little, so a
single WNS is read with that spread; the route figures moved more steadily. Two
trials were not kept: keeping back less of M6 and M7 at global routing (41 %,
60,486 tracks over, no gain) and guiding the table's row, its held copies and the
path metrics' read data into the middle band (51 %, 83,135 tracks over).

Top at commit b1d41cd
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 30,025 cells, 11,504 registers
   * - placed standard cells (taps aside)
     - 46,396, of them 16,399 buffers and 11,494 scan flops; SLVT 17.0 %
   * - placed cell area, rows used
     - 7,922.5 um2, 89.3 %
   * - die
     - 384.48 x 194.40 um (74,741 um2), core 380.16 x 190.08 um
   * - zones and channels
     - west 27.51 um, four channels of 9.504 um, east 24.19 um
   * - worst M6 cut over a bank
     - 2,125 nets on 2,537 free tracks (83.8 %, bank 5)
   * - clock tree at SS (placement parasitics)
     - registers 360.0 to 394.7 ps, memories and banks 362.3 to 381.5 ps (a bank counted at its pin plus its model's insertion), skew 34.7 ps with them counted; FF 24.2 ps
   * - after the tree and repair
     - setup WNS -69.8 ps, TNS -22,321.2 ps, hold +0.8 ps

The worst placed paths at b1d41cd are the access port into the uplink issue
choice (acc_0_desc to issue.issued_lead, about 17 gate levels after a port whose
external delay is 320 ps), the issue descriptor bus into the banks'
ul_descriptor pins across up to 300 um, the path metrics into the far banks
(dl_metrics, whose bank budget leaves the top 200 ps), and the register unit's
table select into the table's row.

Cause of the remaining overflow
-------------------------------

Global routing overflows at both ends of every channel. At the north, each bank
has its downlink request, path-metrics and result pins in the top 45 um of its
edge, so the broadcast buses to every bank (metrics 128, requests and flow, the
held table data) and the results back to the east zone all meet there, with the
path metrics' read data and the table's row. The channels there run short of
vertical tracks (1,300 to 2,250 over in each channel between y = 160 and 180 um)
and M6 over the banks of horizontal ones. At the south, the release pins and each
bank's N6 member fill the channel mouth. The middle of the core has tracks to
spare. Spreading the bank's downlink pins over more of its edge, and a channel
wider at its ends, are the next steps; both change the bank, which then needs its
sign-off again.

Not run: detailed routing (the global route still overflows), hold and the flat
timing and clock checks across both levels, the top's IR drop and its sign-off.
The top's clock insertion of up to 394.7 ps at SS exceeds the 380 ps that the
specification allows flat; it was not worked on in this round.
