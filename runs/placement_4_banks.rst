Placement at 4 banks
====================

The default 4-bank netlist placed on the designed floorplan, with scan flops swapped
in and 17 chains stitched, at SS 0.63 V 100 C with 5% OCV, the macros' 10% derate,
21 ps of uncertainty and ideal clocks on placement parasitics. Four runs of
``make place`` at 8 threads, in a flow folder of their own.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - A
     - first 4-bank layout (scripts of 2ea4d19)
     - stopped in detailed placement: DPL-0036, 3,831 sites short
   * - B
     - no port strip where macros push it deep; classifier and N6 pins below the path-metrics stacks
     - WNS -125.7 ps, TNS -6,933 ps, 89,106 cells
   * - C
     - setup repair before placement is judged
     - WNS -53.7 ps, TNS -431.9 ps, 89,597 cells
   * - D
     - RTL: registered sequence stamp and write mask (bcc93fe); scan_en timed at the shift period (bb61760)
     - WNS -0.3 ps, TNS -0.5 ps, 90,743 cells, SLVT 7.7 %

Run A
-----

The port strips (placement regions that hold each interface's first register stage
along its edge) are sized for half density and grow deeper where macros leave the
edge few rows. At 4 banks the core is 140 um tall and the north edge is lined with
macros, so the classifier, probe and AHB strips reached 70 to 82 um into the core and
the banks' own cells no longer fitted. A strip that would reach deeper than 60 um is
now not made, and its cells are left to the timing-driven placer. The classifier pins
also sat behind the path-metrics stacks on the west edge, so they now share the edge
below the stacks with the N6 pins (classifier above N6). Both in commit 1baf4f7.

Run B to D
----------

::

  B  metrics.copy0_halves[1] -> wmask_in (one flop to 64 pins, a chain of
     rebuffers, slews of 200 ps)                                   -125.7 ps
  B  cls_0_desc -> dl_ingress_0.r0_desc                             -100.9 ps
  C  r4_state -> dl_result_sequence (a 16-bit decrement at R5)       -53.7 ps
  C  metrics write mask                                               -32.5 ps
  D  bank[2] uplink u4_held_count                                      -0.3 ps

Placement only ran repair_design in run B; run C adds a setup repair on placement
parasitics. The stamp of the downlink result was R4's sequence number less one, a
borrow chain; R4 now keeps the old number beside the new one. The write mask was
one register a half; it is now a register a pin pair. The last miss is in the
uplink decide stage and is left to the repair after the clock tree; it is listed
in signoff/pending as place_setup_slack.

.. list-table::
   :header-rows: 1

   * - figure (run D)
     - value
   * - core / die
     - 280.37 x 140.40 um / 282.53 x 142.56 um
   * - utilization at floorplan / after placement
     - 62.89 % / 69.7 %
   * - standard cells (no taps) / SLVT
     - 90,743 / 7.7 %
   * - scan_en tree
     - 1,475 buffers and inverters
   * - floorplan check
     - 10 passed, 0 failed
   * - placed netlist against the RTL
     - equivalent

Not run: the clock tree, routing, hold, and any sign-off check beyond ``--early``.

.. image:: placement_4_banks.png
   :width: 600
