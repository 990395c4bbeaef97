8-bank top on the narrowed bank
===============================

The one-row top (runs/, placement_8_banks_issue_buses) was placed again, stage by
stage, on the 36.288 um bank (commit f2b6a5e) and the RTL stages of this round,
which collect the N6 release, the table read data and the counter words beside the
banks and take the uplink issue and the downlink picks off the paths across the
row, and in its last steps spread the bank's downlink pins along its edge.
Each step was judged at placement, and from commit ada1026 on at global route
after the top's clock tree. ``make top_synth top_floorplan top_place top_cts
top_route``, 4 threads, SS with 5% OCV; placement with ideal clocks. The runs of
commits b1d41cd and 98c9929 each gave the same placement and route twice.

.. image:: placement_8_banks_narrow_bank.png
   :width: 560

The picture, drawn by scripts/layout_picture.py from the placed DEF and the
global-route congestion report of commit 428b70e, shows the bank pairs in grey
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
   * - 98c9929, the bank's downlink request pins spread among its counter pins
     - -21.0 / -344.4
     - 38 %, peak 167 %, 30,275 tracks over, no edge short of free tracks
   * - 26510b3 and 428b70e, scan ports spread along the south edge; no bank or memory on the tree's root net
     - -52.3 / -1,472.1, worst M6 cut 83.8 %
     - 35 %, peak 161 %, 29,910 tracks over, no edge short of free tracks

Placement swings by 30 to 50 ps between runs whose inputs differ a little, so a
single WNS is read with that spread; the route figures moved more steadily. Seven
trials were not kept: keeping back less of M6 and M7 at global routing (41 %,
60,486 tracks over, no gain), guiding the table's row, its held copies and the
path metrics' read data into the middle band (51 %, 83,135 tracks over), spreading
the bank's release pins among its uplink request pins as well (47 %, 75,791 tracks
over, the south worse), the AHB-Lite pins at twice their spacing (30,659 tracks
over, no gain), and the second N6 lane's descriptor flops and chain gates beside
the table read-back pins, away from the first lane's (45 %, 58,194 tracks over,
placed -84.5 ps), and less of M2, M3, M5 and M7 kept in reserve at the top, whose
rows are half full (35 %, 24,293 tracks over, still over capacity), and the path
metrics' table read register guided into the middle band of the west zone
(36,206 tracks over and 1,114 gcell edges short, although placement came to
-26.2 ps).

Top at commit 428b70e
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesis
     - 29,978 cells, 11,504 registers
   * - placed standard cells (taps aside)
     - 45,377, of them 15,427 buffers and 11,494 scan flops; SLVT 19.8 %
   * - placed cell area, rows used
     - 7,875.9 um2, 89.2 %
   * - die
     - 384.48 x 194.40 um (74,741 um2), core 380.16 x 190.08 um
   * - zones and channels
     - west 27.51 um, four channels of 9.504 um, east 24.19 um
   * - worst M6 cut over a bank
     - 2,125 nets on 2,537 free tracks (83.8 %, bank 6)
   * - clock tree at SS (placement parasitics)
     - registers 382.0 to 406.3 ps (mean 393.9), banks and memories inside the window (a bank counted at its pin plus its model's insertion), skew 39.3 ps with them counted; FF 19.7 ps
   * - after the tree and repair
     - setup WNS -37.3 ps, TNS -446.4 ps, hold +4.1 ps
   * - global route
     - 35 % of the die, peak 161 %, 29,910 tracks over the kept-back capacity, no gcell edge short of free tracks

At commit 428b70e the placed misses are almost all the access ports into the
uplink issue choice (acc_0_desc and acc_1_desc to the issue registers, about 17
gate levels after a port whose external delay is 320 ps), 58 ends in all. A
rewrite of the issue choice that works out per-bank terms from the registered
state ahead of the port, proved equivalent to the current RTL by the equivalence
tool on both synthesized tops, took the ports out of the misses into the lead,
follow-on and turn registers but not into the slot and bank registers (-47.9 ps),
and its placement missed by -131.4 ps on paths it does not touch, so it was not
adopted. At
earlier commits the issue descriptor bus into the banks' ul_descriptor pins across
up to 300 um, the path metrics into the far banks (dl_metrics, whose bank budget
leaves the top 200 ps) and the register unit's table select into the table's row
also missed, by up to 70 ps.

Cause of the remaining overflow
-------------------------------

Until commit 98c9929 global routing overflowed at both ends of every channel. At
the north, each bank had its downlink request, path-metrics and result pins in
the top 45 um of its edge, so the broadcast buses to every bank (metrics 128,
requests and flow, the held table data) and the results back to the east zone all
met there. The channels ran short of vertical tracks there (1,300 to 2,250 over in
each channel between y = 160 and 180 um) and M6 over the banks of horizontal ones.
With those pins spread among the counter pins over the north 74 um of the edge,
the north band cleared except at the north-east corner, where the AHB-Lite pins
meet the register unit. What is left is that corner, the south mouth of each
channel, where the release pins, each bank's N6 member and the lanes' 128-bit OR
chains meet, and the east zone beside the access pins. No gcell edge is short of
its free tracks, but the router keeps back part of each layer, and against that
capacity 29,910 tracks are still over, so detailed routing was not started. A
channel wider at its south end, the N6 chains on more of the edge, and the access
and AHB-Lite pins spread further are the next steps.

Not run: detailed routing (the global route still overflows), the flat timing and
clock checks across both levels, the top's IR drop and its sign-off. The top's
clock insertion, 341 to 406 ps at SS over the runs of this round, is at or above
the 380 ps that the specification allows flat; the tree's own settings were not
worked on in this round.
