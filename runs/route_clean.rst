Route clean at 4 banks
======================

Four runs from the first route (route_first), each judged at global route before
detailed routing, in a flow folder of their own at 6 threads (``make route`` and
``make gds``). The last is the flow of commit 543473e; its figures are below.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow, edges / tracks
     - router violations
     - placement WNS / TNS
     - SS setup WNS / TNS after route
   * - before
     - first route
     - 15,560 / 20,706
     - 4,448
     -
     - -71.5 / -1,305 (estimate)
   * - 1
     - each bank's channel as wide as the pitch allows, no channel between two pin edges, an M4 blockage strip at the pins
     - 16,725 / 19,002
     - 8,138
     - -13.2 / -29.5
     - -85.0 / -2,362 (estimate)
   * - 2
     - the register file's M4 keep-out carried to its pin edge in a derived abstract, in place of the strip
     - 16,372 / 18,312
     - 75
     - -205.4 / -552
     - -198.4 / -13,446 (estimate)
   * - 3
     - M4 and M6 global-route adjustment 0.1, from the congestion map
     - 12 / 12
     - 20
     - as run 2
     - -102.2 / -4,091 (estimate)
   * - 4
     - a 0.48 um gap in each stacked pair of register files
     - 193 / 236
     - 0
     - -2.2 / -2.2
     - -107.8 / -13,629.7 (extracted)

Cause of the violations
-----------------------

The register file's abstract leaves M4 open for 0.1 um behind its pins, and its
0.096 um supply rails end 24 nm behind them. The rails need 0.072 um of spacing and
the M4 end-to-end rule is 0.04 um, so any wire or via on a pin next to a rail breaks
a rule: 3,757 of the 4,448 were on M4 at the register-file pin edges. The 256x128
macros, whose abstract covers that strip, had few. A blockage of our own at the pins
made things worse (run 1), since each pin then met the end-of-line rule against it.
Extending the macro's own M4 obstruction to the pin edge in a copy of the abstract
made at run time (nothing of the kit is committed) left 75. Over 99 % of the
remaining overflow was horizontal, in the 14 um bands between each bank's
configuration and slot macros; every crowded gcell still had free tracks, so M4 and
M6 got an adjustment of 0.1 (run 3). The last 20 were at the joint of each stacked
pair of register files, where the upper one's lowest pin sits beside its own bottom
rail; a gap of 0.48 um cleared them. A memory is also moved east when its pin edge
would sit within 0.3 um of a supply strap pair. The floorplan check gained a rule
for each of these and stays at least as strict (11 checks).

Run 4 in figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router violations, antenna
     - 0, 0
   * - clk setup at SS / FF, extracted
     - -107.8 ps, TNS -13,629.7 ps / +83.3 ps
   * - clk hold at SS / FF
     - +9.7 ps / 0.0 ps
   * - hclk setup / hold at SS
     - +759.1 ps / +40.7 ps
   * - clock insertion / skew at SS, extracted (scripts/check_clock.tcl)
     - 175.4 ps / 42.7 ps, both pass
   * - placed cells after hold repair / SLVT (scripts/check_cells.tcl)
     - 106,405 / 7.98 %, pass
   * - runtime
     - placement 23 s, tree and route 7 min 9 s, finish 21 s

Worst path at SS::

  bank[1] uplink contexts.record[11].held[6] (SDFHx1, 15 fF, 199 ps slew)
    -> OR4 -> OR5 -> ... -> OR3 -> INVx3 (fan-out 14)
    -> contexts.record[2].held[8]          launch clock 309.5, capture 253.4   -107.8 ps

The held bits of every context are OR-reduced into the decide stage's view and fed
back to every context's held register in the same cycle, and the launching register
is a weak scan flop on a long wire; the clock also reaches it 56 ps after the
capturing one. This is RTL depth in the uplink context table, and the repair on the
global routes did not recover it. Next: register the context lookup one stage
earlier, as the downlink does with its flow comparisons, and balance the context
table's clock leaves.

Not run: the whole sign-off, shift-mode timing, IR drop, DRC and LVS on the GDS.
Sign-off may read the kit's original register-file abstract and judge the pins
against it again. The 8-bank floorplan was not tried with these changes.

.. image:: route_clean.png
   :width: 600
