Scan shift through the banks' chains
====================================

The 8-bank top has 17 scan chains. Chain k below 16 runs from ``scan_in[k]``
through a share of the top's clk flops into chain k % 2 of bank k / 2, and from
the bank's ``scan_out`` through four top flops near the port to ``scan_out[k]``;
chain 16 holds the top's 81 hclk flops. ``make top_scan_shift`` writes the placed
netlists of both levels and runs the block's shift bench (tb/scan_shift_tb.sv,
with the top as the design) on both together, flat, through
scripts/scan_shift_top.sh: two patterns of each chain's length shifted through
every chain while the functional inputs toggle at random.

Run on the top placed at commit 050fc19 (the layout of commit 428b70e) and the
bank of commit 98c9929::

  scan flops: 11494 in the top's netlist, 11494 in its chains; 4186 in the bank's, 4186 in its chains; 8 banks
  chain  0 clk  length 2806  pattern 1: 0 wrong, pattern 2: 0 wrong  PASS
  ...
  chain 15 clk  length 2807  pattern 1: 0 wrong, pattern 2: 0 wrong  PASS
  chain 16 hclk length 81  pattern 1: 0 wrong, pattern 2: 0 wrong  PASS
  17 passed, 0 failed

Each clk chain holds 713 or 714 top flops and one bank chain of 2,093 flops.

Both checks were seen to fail on a bad input. A bank chain report with one chain
a flop short stops the script before the simulation::

  scan flops: 11494 in the top's netlist, 11494 in its chains; 4186 in the bank's, 4185 in its chains; 8 banks
  scan_shift_top: FAIL, the bank's chain lengths do not add up to its scan flops

and the bench run with chain 3 one flop longer than built fails that chain alone::

  chain  3 clk  length 2808  pattern 1: 1432 wrong, pattern 2: 1375 wrong  FAIL (first at shift 2808)
  16 passed, 1 failed

Not run: the shift on the routed netlists, which do not exist yet, and the
capture cycle, which the block's shift bench does not cover either. The target is
outside CI, since CI does not place the derivative.
