Sign-off of the 36.288 um bank
==============================

The context bank was narrowed from 39.744 to 36.288 um (commit f2b6a5e), so that
the 8-bank top gets about 5,300 um2 more rows beside the banks, and its pin table
was written again for the new east edge. ``make bank_views`` then built it through
routing, the ECO stage, GDS and the hand-off views in a few minutes at 4 threads,
and the whole sign-off ran on it with ``--record``::

  signoff run signoff/atsss_bank.toml -j 4 --record --out build/signoff/atsss_bank

first on the working tree of commit 53c684d with the testbench case of commit
5b706bb, where the top's RTL file ``rtl/atsss.v`` took a change above four banks
(the split of the held table data) while the run was in its bench stage, and then
again on commit 98c9929, whose bank has its downlink request pins spread among
its counter pins (doc/pins_bank.csv), with no file that the run reads changing
during it. The figures below are those of the second run; the first gave the
same verdict with +14.7 ps of setup at SS and +7.6 ps of hold at FF.

::

  PASS  slack        36 of 36 items passed, 145 s
  PASS  routing      6 of 6 items passed, 276 s
  PASS  rtl          7 of 7 items passed, 770 s
  PASS  bench        15 of 15 items passed, 857 s
  PASS  drc          3 of 3 items passed, 1091 s
  PASS  gatesim      24 of 24 items passed, 1108 s
  PASS  mutants      5 of 5 items passed, 1291 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS atsss_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It took 21 minutes 36 seconds of wall time and 3.2 GB at most (the first, 21
minutes 26 seconds and 3.0 GB). A whole run before the new bench case, without
``--record``, failed only its mutants (25 of 30, against 26) and record.

.. list-table::
   :header-rows: 1

   * - figure
     - 39.744 um bank (runs/, signoff_bank_first)
     - 36.288 um bank, commit 98c9929
   * - die
     - 7,555 um2
     - 6,897.6 um2
   * - utilization
     - 74.5 %
     - 81.1 %
   * - placed cells
     - 19,138
     - 18,820
   * - setup at SS / hold at FF
     - +15.1 / +10.2 ps
     - +18.6 / +8.9 ps
   * - clock insertion / skew at SS
     - 181.4 / 26.7 ps
     - 163.4 / 23.6 ps
   * - static drop
     - 0.50 %
     - 0.47 %
   * - wire length, power
     -
     - 105,637 um, 32.4 mW
   * - mutants (all / control)
     - 25 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - coverage (lines / branches)
     -
     - 97.4 / 96.8 %

Global routing of the bank ends with three gcell edges over their adjusted
capacity, all with free tracks, which detailed routing clears (no violation), and
sign-off's routing check passes.

Not run here: the bank's ``levels`` check (not applicable to the bank), and the
top, which reads this bank's views and has not yet routed.
