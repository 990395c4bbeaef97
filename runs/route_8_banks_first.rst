First route of the 8-bank top
=============================

The 8-bank top was taken from its placement at commit f73f873 (29,910 tracks over
115 % of capacity at global routing, which did not finish) through global and
detailed routing. Each step was judged at global route, after reading the
router's congestion report by region and the nets that cross each crowded
region. ``make top_route TOP_DIR=build/tN TOP_BANK_HANDOFF=build/bank/handoff
THREADS=4``, SS with 5% OCV, the bank's views of commit 98c9929.

.. image:: route_8_banks_first.png
   :width: 560

The picture, drawn by scripts/layout_picture.py from the placed DEF and the
congestion report of the last global route of run t11, shows the bank pairs in
grey, the top's cells in blue and in red the gcells still over the router's
adjusted capacity. What is left lies at the north end of the last channel, in
the north-east corner and in short rows across the channels at the metrics
and table pins, 511 tracks on 471 gcell edges, each within its free tracks.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - region over capacity, and what crossed it
     - fix (commit)
   * - east zone beside the access pins: revision A's map packs the first access
       lane's 130 pins into 13 um of the east edge
     - the east edge's pins keep revision A's order and are spread evenly over
       its height (6fe67a3)
   * - south band over every bank: the payload delay lines (184 of 256 bits in
       the south 40 um) ran beside the N6 chains
     - the delay lines' band is 64 to 125 um, above the release and uplink
       request pins; the tunnel egress entries keep 20 to 130 um (6fe67a3)
   * - channel mouths at the south edge: every N6 chain gate stood within 10 um
       of the south edge, drawn toward the N6 egress
     - each member's descriptor bits go in four slices up its release pins
       (6fe67a3)
   * - north-east corner: the results of all eight banks met at the tunnel
       egress (458 of 1,262 nets there), and the AHB-Lite pins stood over
       bank 7
     - the results pass an OR chain along the row (026aae6), whose gates stand
       beside each bank's result pins, and the AHB-Lite pins are packed closer,
       over the east zone (6fe67a3)
   * - the whole die after repair on the global routes: 17,409 buffers on 13,632
       nets over the banks, then 36,126 more behind the hold cells (rows 99 %
       used by legalization's count)
     - the router's repairs against switching neighbours, which no limit asks
       for, are off at the top from the tree stage on (d8ddf76, 6fe67a3): 94
       buffers at the same step
   * - clock: registers 349 to 406 ps at SS in low-Vt buffers, over 380
     - the top's tree is built of super-low-Vt buffers (6fe67a3)

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route
     - setup after the tree, ps
   * - start
     - 428b70e, the layout flow of f73f873
     - 29,910 over 115 %, did not finish
     - -37.3
   * - t1
     - east pins spread, payload band 64 to 125 um (east 64 to 170)
     - 16,774, did not finish; north-east corner worse
     - -26.9
   * - t3
     - east band 20 to 130 um, AHB-Lite pins over the east zone
     - 18,861, did not finish
     - -35.6
   * - t4
     - N6 slices, result chain with its guides
     - 13,367, finished; repair then added 17,409 buffers and the route failed
     - -96.8
   * - t5
     - super-low-Vt tree
     - 13,572, finished; repair at -370 ps stopped by hand
     - -53.9
   * - t11
     - no repairs against switching neighbours
     - 11,891 first, 13,032 after repair; 511 over the adjusted capacity; detailed routing 0 violations
     - -26.7

The over-115 % figure is the router's own estimate (GRT-9012) and is taken
before repair. A run over 100 % at any gcell edge stops there.

Not kept: the zones' widths at their measured growth (t6, t7: the channels,
8.2 um, lost vertical tracks, 32,478 over, and the western banks' clock pins
fell outside their window with the super-low-Vt tree), a super-low-Vt root only
(t8: registers 358 to 406 ps), the payload delay stages one to a channel (t9,
t10: placed -127.5 ps and 199,355 over at global routing, because the stages'
guides took the channels' full width in their band), and a helper's removal of
the access ports from the uplink issue choice (3.235 descriptors per cycle,
under the 3.5 of the specification, and two bench runs failed), with a variant
that registers the arrival first (3.529, but the testbench's lane model assumes
three places a lane and its reorder run failed).

Run t11 at commit 6fe67a3
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed
     - 45,705 standard cells (taps aside), SLVT 16.4 %; setup -78.0 ps, TNS -3,340.7 ps
   * - after the tree and repair
     - setup -26.7 ps, TNS -1,280.6 ps; registers 280.0 to 306.6 ps at SS, skew 34.8 ps at SS and 42.4 ps at FF with the banks and memories counted (placement parasitics)
   * - global route
     - 511 tracks over the adjusted capacity on 471 gcell edges, all within free tracks; setup -126.9 ps, hold +2.5 ps on its parasitics
   * - detailed route
     - 0 violations, 0 antenna violations, 2 min 3 s on 4 threads
   * - after routing, extracted
     - setup -98.4 ps (TNS -24,089.8 ps) at SS and +53.9 ps at FF; hold +8.9 ps at SS and +4.2 ps at FF; registers 271.2 to 302.7 ps at SS, skew 31.4 ps at SS and 33.2 ps at FF with the banks and memories counted

After routing the worst paths are the uplink issue choice, from the kept
slots' bank bits into the per-bank lead and follow-on registers (-98.4 ps,
about 18 gate levels), and the issue descriptor from the access ingress in the
east zone to banks 0 and 1 across the row (-82.8 ps). These are logic depth and
row length, not routing.

The ECO stage first moved all eight banks 120 to 160 ps late: its choice of a
new tap left out the bank's own insertion, which the tree stage counts.
Commit 5db77f5 adds it. Started again on run t11 with that commit's flow, the
ECO moved no bank or memory (all inside the window, skew 34.8 ps at SS and
33.2 ps at FF with them counted), changed 123 cells, rerouted 326 nets with 0
router violations, and left setup at -89.5 ps at SS and hold at +8.7 ps at SS
and +4.3 ps at FF. Its finishing step had not ended when this record was
written, so there is no GDS, no flat timing and no sign-off run of the top yet.

Correction
----------

Earlier records gave the top's rows as 89 % used (runs/,
placement_8_banks_narrow_bank). That figure is the design area over the core
with the banks counted. The top's rows (15,464 um2 beside the 36.288 um banks)
held 7,876 um2 of placed cells there, about 51 %. After the tree in run t5 the
zones and channels were 51 to 70 % used: west zone 52.5 %, channels 50.6 to
60.4 %, east zone 70.4 %.
