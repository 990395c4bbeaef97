Access wait bound
=================

The specification left the wait of an uplink descriptor in its access lane to
the testbench, which allowed 40 cycles beyond the timeout window for that wait
and the release path together. The allowance was not derived, and it does not
hold. While every context of a bank times out, the bank takes no arrival, so an
arrival offered to it then waits out the whole run of timeouts in its lane. In
``+test=timeout_burst`` the steady flows that keep both lanes offering are such
arrivals, and the testbench now sees them released up to 399 cycles after
acceptance at 8 banks and 387 at 4. Without a run of timeouts the worst is
88 cycles at 8 banks and 122 at 4, both in ``+test=reset_core``. The timeout check passed all the same, because the descriptors that it
times were accepted while their bank was idle.

Bound
-----

The specification (section Register stages above four banks) now derives the
longest wait from acceptance at the access port to the hold at U4 from the
RTL's stated behaviour: the request stage, the busy flag seen two cycles late
at the ingress, rejected issues and the follow-on behind them, the other lane's
pick and the turn, and the bank's busy periods (timeouts 427 cycles, an
arrival parked twice 39, a drain run 19, a low release credit 3). The bound is
1,351 cycles above four banks and 631 at 4 banks, provided that the N6 lanes
take a descriptor from the bank in every cycle.

.. list-table::
   :header-rows: 1

   * - part
     - 4 banks
     - above four banks
   * - request stage
     - 0
     - 1
   * - timeouts of the banks of the slots ahead
     - 0
     - 427
   * - timeouts of its own bank
     - 427
     - 427
   * - bank seen free after the timeouts
     - 0
     - 8
   * - operations ahead (5 of 40 cycles, 11 of 44)
     - 200
     - 484
   * - landing to the hold at U4
     - 4
     - 4
   * - total
     - 631
     - 1,351

Above four banks the request stage can take a descriptor into its second
register while the lane's three slots are full, so two slots must leave before
it has one, and two banks' timeouts can fall in its wait. The bound leaves out a
stalled N6 lane, arrivals of the same flow with lower numbers on the other lane,
uplink table operations of the bank and a context flushed a second time by its
timeouts within the wait. The first three have no bound while they go on.

Check
-----

The testbench (tb/atsss_model_pkg.sv, tb/atsss_tb.sv) now allows the bound of
the built size plus 40 cycles for the release path beyond the timeout window,
1,391 cycles above four banks and 671 at 4, in place of the 40 cycles for both.
A descriptor released at its own decision, and not held, shows its wait at the
ports, so every such release with both N6 lanes ready from acceptance to
transfer is checked against the same sum. The model marks those releases with
their acceptance cycle. Each run prints the worst of them, and
``+test=workload`` and ``+test=timeout_burst`` fail when none was checked, as
both did on a scratch copy of the model that marked no release.

The check was run by hand on two scratch copies of the RTL outside the
repository. At 8 banks the request stage of both lanes held its requests from
cycle 6,000 to 7,500 after the core reset. At 4 banks the slots of both lanes
were not offered from cycle 6,000 to 6,800. ``+test=workload`` then fails on
the check at both counts, beside its throughput (3.324 and 3.176)::

  8 banks: BENCH FAIL at cycle 7530: flow 68a sequence_number 6a25 released 1510 cycles after acceptance, above 1391 (access wait 1351, release path 40)
  4 banks: BENCH FAIL at cycle 6828: flow 294 sequence_number 24c1 released 809 cycles after acceptance, above 671 (access wait 631, release path 40)

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
     - worst release at its decision, cycles after acceptance
     - limit
   * - ``sh scripts/bench_banks.sh 8`` (THREADS=4)
     - PASS, 3.524 descriptors per cycle
     - 63 s
     - 31
     - 1,391
   * - ``signoff run signoff/atsss_8_banks.toml --only lock,design,bench -j 4 --out build/signoff/m3``
     - lock, design, bench passed (12 runs), PARTIAL
     - 77 s
     - 399 in ``+test=timeout_burst``, 88 elsewhere
     - 1,391
   * - ``make bench`` (4 banks, lock, design, bench, coverage, mutants)
     - all five passed (mutants 30 of 30, 19 of 20 in control; lines 98.28 %, branches 97.74 %), PARTIAL
     - 242 s
     - 387 in ``+test=timeout_burst``, 122 elsewhere (``+test=reset_core``)
     - 671

In the 8-bank sign-off bench the timed-out descriptors of
``+test=timeout_burst`` left at most 2,476 cycles after acceptance, and 2,496 at
4 banks, within the old limit of 2,604 as before.

Not done
--------

The bound is derived by hand and is not model-checked, and no bench case builds
its latest case. The earliest hold, 5 cycles after acceptance above four banks
and 4 at 4, is read from the RTL and was not measured. The 40 cycles of the release path are kept from the old
allowance and are not derived. The check sees only descriptors released at
their decision while both N6 lanes are ready, and not the wait of a held
descriptor. The README's open items of release 1.2 still describe the old
allowance.
