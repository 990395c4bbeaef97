One flow on both access lanes: the ports' order
================================================

A flow carried on both access lanes could lose a lower sequence number as late
when the other lane's higher number of the flow reached the bank first. At four
banks the bank ordered by number only the two lanes' oldest slots for it, so a
lower number behind another flow's slot of its lane was passed by the turn.
Above four banks the wait looked only at the other lane's oldest slot for the
bank, skipped a slot's first cycle and let an arrival issue at its own edge
unchecked.

The bench run ``+test=lanes_one_flow`` (commit e8b49dc) holds one flow on both
lanes to the reorder rules applied in the ports' order, the lower number first
within an edge. On the RTL before the mend (commit f52db66, Verilator bench,
seed 1) it failed at every bank count:

.. list-table::
   :header-rows: 1

   * - case
     - 4 banks
     - 8 banks
     - 10 banks
   * - 1: f:E and f:E+16 in one edge behind g:0 while h drains the bank
     - 3 of 16 rounds
     - 10 of 16
     - 10 of 16
   * - 2: the same at an idle bank
     - 0 of 8
     - 8 of 8
     - 8 of 8
   * - 3: f:E alone, f:E+16 one to seven edges later, while h drains
     - 0 of 42
     - 15 of 42
     - 15 of 42
   * - 4: 64 numbers in permuted blocks of 16, lanes at random, lost of those the ports' order releases
     - 0 of 316
     - 35 of 311
     - 61 of 308

Mend
----

The first mend (commit 9e52a45) made a request wait for every lower number of
its flow that the other lane took no later. Case 4 then still lost 1 to 6 of
about 300 descriptors with seeds 6 at 8 banks and 5 and 7 at 10 banks: a
lower number that the other lane took later went first, and a different number
left the window. Commit 241c5d3 makes one flow go exactly in the ports' order:
a request waits for every request of its flow that the other lane took before
it, and at the same edge for a lower number. At four banks each slot keeps a
bit for each slot of the other lane written no later. Above four banks each
request carries such bits and the count of the other lane's stage registers
taken no later, from its port through its stage into its slot.

The first top layout of that RTL (run t40) missed by 13.7 ps at SS after the
ECO on the arrival's 16-bit comparison with the other lane, which gated its go
in the cycle of the issue choice. Only a request taken at the same edge needs
its number compared, since one taken earlier goes first whatever its number,
so commit e89b9c1 compares the two numbers taken at one edge at the ports and
keeps the result with each request. The behaviour is the same.

After the mend ``+test=lanes_one_flow`` passes with seeds 1 to 7 at 4 banks
and 1 to 19 at 8 and 10 banks (commit 241c5d3), and with seeds 1 to 12 at 8
and 10 banks on commit e89b9c1, as does every other bench run at 4, 8 and 10
banks (counterexamples at 10 banks with a longer watchdog, as before the mend).

Throughput
----------

The workload (``+test=workload``, Verilator bench, 8 banks) by wait tried, in
descriptors per cycle; seed 1 is the bench's default and the figure of record:

.. list-table::
   :header-rows: 1

   * - wait
     - seed 1
     - seeds 1 to 6
   * - before the mend (f52db66)
     - 3.521
     - 3.502 to 3.521
   * - lower numbers, the arrival waiting for any request of its flow
     - 3.487
     - 3.480 to 3.487 (seeds 1 to 3)
   * - lower numbers, arrival compared, slots taken at the edge not counted, no wait of both arrivals of one flow (9e52a45)
     - 3.514
     - 3.501 to 3.514
   * - ports' order (241c5d3, e89b9c1)
     - 3.503
     - 3.497 to 3.507
   * - ports' order, the arrival not compared (trial)
     - 3.482
     - 3.482 to 3.502

At four banks the workload gives 3.269 (3.259 to 3.276 over seeds 1 to 6)
against 3.267 before. The ports' order costs the 8-bank workload 0.018 at seed
1: a request now waits for an earlier higher number of its flow on the other
lane, which the old rule let it pass. Seeds 4 and 5 give 3.498 and 3.497, below
the 3.5 that the bench asks at seed 1.
