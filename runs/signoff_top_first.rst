First sign-off run of the 8-bank top
====================================

Sign-off was run whole on the first routed top, however dirty, as the
derivative's plan asks, to learn each check's time and the memory it needs at
this size. The layout is run t11 of `route_8_banks_first <route_8_banks_first.rst>`_
(flow of commit 5db77f5, RTL of 026aae6, finished to GDS with the banks merged),
the bank's views and sign-off folder those of commit 98c9929. Command:
``signoff run signoff/atsss_8_banks.toml -j 6``, sign-off 1.6d, under
``/usr/bin/time -v``.

Whole run: 34 minutes 17 seconds of wall time, 11,713 s of user time, 7.77 GB
at most (the largest single process). Verdict: ``SIGNOFF FAIL atsss_8_banks``,
22 checks passed; failed gatesim, equiv, rtl, power, ir, slack, levels and
record; not applicable frozen, antenna, rebuilt and faults.

Each check's time, as report.json gives it (counted from the start of the run,
with six parallel jobs, so completion times rather than durations):

.. list-table::
   :header-rows: 1

   * - check
     - state
     - s
     - what it said, where it failed
   * - lock, goals
     - pass
     - 0
     -
   * - size, placement
     - pass
     - 49, 50
     - cells inside atsss_bank are not counted
   * - structure, grid, design
     - pass
     - 61, 75, 89
     -
   * - crossings
     - pass
     - 117
     -
   * - lvs
     - pass
     - 372
     - metal and vias traced to the cells' and the bank's pins
   * - equiv
     - fail
     - 644
     - 16 of 4,120 macro inputs differ: every bank's scan_in[0] and [1], tied low in
       the RTL and driven by the top's chains in the layout
   * - macros, electrical, parasitics
     - pass
     - 772, 792, 799
     -
   * - slack, corners
     - fail, pass
     - 801
     - setup -88.5 ps at SS, issued_slot[3] to bank 1's ul_descriptor[96]; 993 of
       26,469 endpoints miss
   * - power, ir
     - error
     - 895
     - ``power.macro_mw: fakeram_256x128 must be a macro of the layout, with a
       power above zero``: the top's limits name the bank's macros
   * - bench, coverage
     - pass
     - 947, 1,028
     - 16 of 16; 98.3 % lines, 97.7 % branches
   * - routing
     - pass
     - 1,066
     -
   * - gatesim
     - fail
     - 1,399
     - 12 of 24: from a random start, tun_0_valid high after the fourth edge of
       reset, before the 8-bank top's output stages take their reset
   * - rtl
     - fail
     - 1,430
     - the same 16 macro inputs, and issued_first[1] undecided
   * - exceptions, constrained, clocks, sdc
     - pass
     - 1,432 to 1,434
     -
   * - mutants
     - pass
     - 1,983
     - 28 of 30, 16 of 20 in control logic
   * - drc
     - pass
     - 2,049
     - the deck ran on 156 of the die's 780 windows
   * - levels
     - fail
     - 0
     - the bank's PASS is older than the RTL it was run on (rtl/atsss_xbar.v
       changed since): the bank's design file holds the whole RTL, since the
       bank is tested where it stands, so every change of the top's RTL needs
       the bank's sign-off again
   * - record
     - error
     - 0
     - runs/signoff.csv has no row for atsss_8_banks yet

Figures of the run: 157,753 cells counted over both levels (all_levels_cells),
56,372 placed cells at the top, die 384.48 x 194.40 um, setup -88.5 ps at SS,
+60.4 ps at FF, hold +9.5 ps at SS and +2.1 ps at FF, clock latency 282.9 ps at
SS, skew 37.3 ps (the top's own registers), throughput 3.53 descriptors a cycle
from the bench's workload run.

What followed
-------------

- equiv and rtl: the top's configuration compares with each bank's scan inputs
  held low (commit dd42d96). On the same layout ``--only equiv`` then passed 6 of
  6 in 40 s. rtl's undecided register is gone from the RTL since 3b47b23.
- gatesim: the testbench gives the tunnel and N6 valids one more edge of reset
  above four banks, as the specification's 8-bank reset says (9ae0f06). A first
  version that moved all of the reset judging (b0e6a43) failed four RTL bench
  runs and was replaced. gatesim has not been run again on a later layout.
- power and ir: listed in signoff/pending as a limit that misstates the
  requirements for a hardened level.
- levels: the bank is to be signed off again on the RTL of the top's final run.
- DRC time: most of the run, as expected at a top; the top can leave it out
  with ``--only`` between layouts.
