First clock tree and route, 4 banks
===================================

The clock tree, routing and finishing stages (commit 09ad105) run on a copy of the
4-bank placement of 21:29 (the RTL before bcc93fe), at 4 threads, in
build/back/real. The layout is not closed: detailed routing leaves 4,448
violations.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree (1 min 9 s)
     - 25,345 sinks, 2,265 buffers, 9 levels; latency 273 to 348 ps (builder's report)
   * - after the tree, placement parasitics
     - setup WNS -18.9 ps, TNS -30.7 ps; hold +10.0 ps; insertion 340.3 ps (pass), skew 75.7 ps (fail, limit 60)
   * - after repair on the global routes
     - setup WNS -52.7 ps, TNS -431.9 ps; hold -9.8 ps, TNS -42.1 ps
   * - global route
     - 15,560 gcell edges over the adjusted capacity by 20,706 tracks
   * - detailed route (4 min 26 s)
     - 4,448 violations: 3,757 on M4, 278 on M6, 234 on M5
   * - placed cells after hold repair
     - 104,206 (about 15,000 hold cells), SLVT 11.94 %

Router violations by kind::

  2170 Metal Spacing      904 Short        760 Lef58EolKeepOut
   244 Lef58SpacingEndOfLine   118 DeadEnd   111 Corner Spacing   99 Cut Spacing

Diagnosis
---------

Most violations sit on M4 along the memory pin edges. About half are between signal
vias landed on memory pins and the memories' own M4 supply rails, which end 24 nm
from the pins. Each 6 um pin channel also takes the pins of two facing memories (the
slot macro faces the live-state stack in each bank column, and the two path-metrics
stacks face each other), so the channel's M4 is crowded from both sides.

Extraction refuses a layout with router violations, so the final timing could be read
only by letting it accept them (a scratch run, not in the scripts): setup -22.2 ps at
SS and +93.3 ps at FF, hold +7.4 ps at SS and +2.9 ps at FF, clock insertion 199.4 ps
and skew 52.3 ps from the extracted parasitics. These figures are not sign-off
figures.

Next
----

No channel faced by two pin edges, and pin-side keep-outs at the memories, judged at
global route; a fresh run is under way. Not run: sign-off, the GDS checks and the
revision-B ECO.

.. image:: route_first.png
   :width: 600
