First placement, 8 banks
========================

The first placement of the full 8-bank netlist on the designed floorplan, with
scan flops swapped in and chains stitched, at SS with 5% OCV, the macros' 10%
derate and ideal clocks (placement parasitics). RTL before commit 3c3250e,
layout scripts of commit 2ea4d19.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 375.03 x 187.92 um, 2.00:1
   * - utilization at floorplan
     - 62.85 %
   * - standard cells after placement (no taps)
     - 171,991
   * - SLVT share
     - 10.4 %
   * - setup WNS / TNS
     - -481.5 ps / -1,916,396 ps
   * - the same with scan_en paths set aside
     - -472.0 ps / -158,019 ps

Worst paths
-----------

::

  scan_en -> scan-enable pins of 41,000 flops          about -480 ps
  regs.address -> regs.response_data (23 levels)        -472 ps
  metrics write select -> wmask_in of the macros        -390 ps
  uplink counters                                       about -300 ps
  tun_ready -> egress fill count (9 levels)             -110 ps

Diagnosis and fixes
-------------------

The flow constraints gave ``scan_en`` half a clk period of input delay into every
scan flop, so repair built a tree of 15,778 buffers and 92% of the TNS came from
it. ``scan_en`` changes only between capture and shift at 10 ns, so the flow
constraints now give its paths about 10 ns (commit bb61760); sign-off holds it by
case analysis in each mode.

The others were RTL depth, fixed in commit 3c3250e: the register read-back is
pipelined in three stages, the metrics write port is driven from registers next to
each lane copy, the egress ready drives only the output register and the FIFO read
side (three gate levels), and the uplink grant and the N6 merge cross the block
once a cycle.

The 8-bank size is not pursued: see the trial synthesis record.

The picture shows the floorplan only: at this size a row is under a pixel tall, so
the cells are not drawn.

.. image:: placement_8_banks.png
   :width: 600
