Mutant survivors of the 8-bank top
==================================

The mutant check of ``atsss_8_banks`` draws its mutants from the top's own logic, the
banks being kept out and tested by their own sign-off (``signoff run
signoff/atsss_8_banks.toml --only lock,design,bench,mutants -j 4``). On the release
1.2 RTL it caught 29 of the 30 mutants drawn over all modules and 17 of the 20 in
control logic, which met both bars. All four survivors lie in the uplink issue above
four banks, in rtl/atsss_xbar.v::

  21 (all): rtl/atsss_xbar.v:679: core.acc_ingress_0.slot[1].slot_gate.enable stuck at 1 as the condition of 'pair_order <= arrival_0_order[2*n +: 2];', in the logic of core.xbar.issue.order_lane0[1].order_lane1[1].pair_order
  90 (control): rtl/atsss_xbar.v:356: 'issued_0 & ~taken_here_0' inverted, in the logic of core.xbar.bank[3].offer.rejected_0
  96 (control): rtl/atsss_xbar.v:348: core.xbar.bank[5].offer.taken_here_0 stuck at 1
  102 (control): rtl/atsss_xbar.v:349: '~ul_op_here' stuck at 1, in the logic of core.xbar.bank[7].offer.taken_here_1

Each of them lets a descriptor of a flow reach its bank ahead of one that must go
first. The bank puts a flow back in order within its window of 15, so a swap inside
the window leaves the N6 side unchanged, and the bench's runs had only such swaps. A
swap is seen at the ports when the later number is 16 or more ahead: it is released at
once with the gap below it given up, and the earlier one then arrives late and is
dropped. Both new cases use numbers 20 apart for this reason.

Mutants 90, 96 and 102, the reject register of a bank
-----------------------------------------------------

A lane's issue that follows its own issue to the same bank in the cycle before is
rejected when that one was rejected, because the lane learns the outcome only two
cycles later. The bank keeps one register a lane for this. Mutant 90 inverts it, so
the bank rejects a follow-on after a taken issue and offers one after a rejected
issue. In a run of back-to-back arrivals the second is then rejected and the third
taken ahead of it. Mutant 96 holds the lane's issue as always taken, so the register
never sets, and mutant 102 leaves out the pending table operation when it judges the
issue. With either of these, an issue rejected in a cycle in which the bank is busy,
or takes a table operation, is followed by an issue of the next slot that the bank
takes in the next free cycle, ahead of the rejected one.

The bench had back-to-back runs of one flow on one lane in banks 0 and 1 only
(``one_flow_runs``), mostly within the window, and no table operation among them. The
new case ``leaps_beside_table`` in ``+test=back_to_back`` sends eight numbers of one
flow 20 apart back to back on one lane, so the bank's release credit runs out within
the run, and issues an uplink table read of another flow of the bank at the same time.
The run starts 0 to 7 cycles after the read's address phase, which lands the operation
among the arrivals (at offsets 2 to 7 for lane 0 of bank 5 and lane 1 of bank 7, in a
trace of the banks' issue signals). It runs for every bank and both lanes, which takes
9,600 cycles at 8 banks. The bank count comes from the block, so the 4-bank block runs
it over its own banks.

With each mutant applied by hand to a copy of the RTL, ``+test=back_to_back`` fails in
the runs of the mutated bank and lane::

  mutant 90:  BENCH FAIL at cycle 47165: n6_1 flow 303 releases sequence_number da3b (be069d4b27d82b4fa6e161f18da3b303), expected da27 (02e9813a9d18519b750bd40aada27303)
  mutant 96:  BENCH FAIL at cycle 49663: n6_1 flow 500 releases sequence_number baa4 (40694fdee1a6259ae923ddb6dbaa4500), expected ba90 (6eb1ab4fba9ff00110f1b2d17ba90500)
  mutant 102: BENCH FAIL at cycle 52663: n6_1 flow 715 releases sequence_number fca1 (b1a30e11970afaeb8a6eeae6afca1715), expected fc8d (7c7b4b6bc6b9259946751004efc8d715)

To see that the case is not tied to the banks of this draw, a copy of the RTL took
each of the three changes in one bank and lane chosen at run time. All 48 cases (3
changes, 8 banks, 2 lanes) failed ``+test=back_to_back``.

Mutant 21, a pair order held across an arrival
----------------------------------------------

The order of each pair of slots of the two lanes is registered when either slot is
written, from the arrival's key against the other lane's slot. With the mutant the
register of lane 0's slot 1 and lane 1's slot 1 is loaded in every cycle in which
lane 0's slot 1 is not written, from lane 0's arrival register against lane 1's slot.
That register holds the last request of the lane, so the pair keeps its order until
lane 0 takes another request. The pair's order decides only when both slots wait for
one bank and it then frees. No run held such a pair while lane 0 took another
arrival.

The new case ``pair_order_held`` in ``+test=reorder`` makes two banks of different
parity busy, each by flushing a parked context of 15 held descriptors behind its
stalled N6 lane. Arrivals for the second bank fill the slots below, so that the pair
lands in each of the nine pairs of slots in turn. One flow then arrives on both lanes
in one cycle, its numbers 20 apart, for the first bank. Each lane next takes an
arrival for a third bank with the same flow index, whose number orders it the other
way against the other lane's slot (below the lower number on the higher one's lane,
above the higher on the other). The first bank's N6 lane then moves, and the lower
number must leave first. The case covers the mutant on either lane's condition of each
of the nine registers: a copy of the RTL with each of these 18 changes chosen at run
time failed ``+test=reorder`` in every case. With mutant 21 itself::

  BENCH FAIL at cycle 27099: n6_0 flow 4a0 releases sequence_number 94e5 (5ce1fcaaf91c86b5b3223895994e54a0), expected 94d1 (2883496e3080d1027ffb1fada94d14a0)
  BENCH FAIL at cycle 29173: pair order held in slots 1 and 1: traffic not finished after 2000 cycles (dl 0 0, pending 0, n6 due 1 0)

The busy banks flush a parked context, and are not filled through their stalled N6
lanes nor made to drain, because both of those failed on the unmutated RTL. The number
of arrivals that a bank took behind its stalled N6 lane varied by one from round to
round, so a leftover arrival took a slot and the pair was not written in one cycle. A
draining bank brought out the fault below.

A pair of one flow released in the wrong order
----------------------------------------------

When one flow arrives on both lanes in one cycle, the lower number must reach the
bank first (doc/specification.rst, section Access lanes and bank arbitration). Above
four banks the lower number's lane wins the two lanes' conflict and issues first, but
if the bank has just turned busy it rejects that issue, and the other lane issues the
higher number in the next cycle, which the bank takes when it is free. The rule for a
follow-on covers only the slots of one lane. A bank whose drain waits for release
credits turns busy for one cycle in three, which matches the lane's own retry, so
the lower number was rejected four times and taken after the higher one. The issue
signals of bank 0 in the first round, by cycle of the run::

  610  conflict, lower number's lane wins
  611  lane 0 issues the lower number, bank busy: rejected
  612  lane 1 issues the higher number, bank free: taken
  614, 617, 620  lane 0 issues the lower number again, bank busy each time
  623  lane 0's issue taken

``+test=pair_beside_drain`` builds this in every bank, with the lower number on either
lane. The 8-bank top fails it in every bank, and the 4-bank block passes::

  BENCH FAIL at cycle 621: n6_0 flow aa releases sequence_number f43f (5d2b953eb646930d162c3b704f43f0aa), expected f42b (ec894d895f28d5cce8818be09f42b0aa)

Commit 07eb56c fixed the RTL: a slot now waits while the other lane's oldest slot
for its bank holds a lower number of its flow, also while that slot's issue is in
doubt (doc/specification.rst, section Register stages above four banks; the
layout runs t34 to t39 in runs/route_8_banks_closing.rst). The case's rounds were
folded into ``+test=counterexamples`` (53,857 cycles of its watchdog's 60,000),
which fails on the release 1.2 RTL of commit 786e7cc and passes on the fix::

  BENCH FAIL at cycle 48561: n6_0 flow aa releases sequence_number 62d2 (2f8729e92c7360cb7c328b48162d20aa), expected 62be (f560876bf401758ac3b76b80462be0aa)

``+test=pair_beside_drain`` runs the rounds alone. On the fixed RTL the top's
mutant check gave 30 of 30 and 20 of 20 in control, with coverage passing
(``--only lock,design,bench,mutants,coverage``, build/signoff/top_mutants_v4b),
and the workload 3.521 descriptors per cycle.

Result
------

``signoff run signoff/atsss_8_banks.toml --only lock,design,bench,mutants -j 4 --out
build/signoff/m1`` on commit 85a3b36::

  PASS  bench        16 of 16 items passed, 140 s
  PASS  mutants      4 of 4 items passed, 228 s
          all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
          control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

mutants/mutants.csv gives 21 as caught by ``test=reorder``, and 90, 96 and 102 by
``test=back_to_back``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (4d70e5a)
     - after (85a3b36)
   * - mutants over all modules
     - 29 of 30
     - 30 of 30
   * - control mutants
     - 17 of 20
     - 20 of 20
   * - bench runs passed, 8 banks
     - 12 of 12
     - 12 of 12
   * - ``+test=back_to_back`` cycles, 8 banks (4 banks)
     - 44,420 (40,540)
     - 54,026 (45,100), watchdog 60,000
   * - ``+test=reorder`` cycles, 8 banks (4 banks)
     - 41,688 (36,019)
     - 48,744 (41,255)
   * - longest run in sign-off's bench, 8 banks
     -
     - 2.2 s (``+test=back_to_back``), all 12 together 14.5 s

The 4-bank block runs the same bench (``make bench``, with coverage). Its mutant and
coverage figures are the same as with the bench of commit 4d70e5a under the same
command: 12 of 12 runs pass, 30 of 30 mutants and 19 of 20 in control are caught, the
survivor being 94, the change of ``regs.request_new`` proved equivalent in
runs/mutant_survivors.rst, and coverage stays at 98.28 % of lines and 97.74 % of
branches. The longest 4-bank run is ``+test=timeout_burst`` at 1.0 s, and the 12 runs
take 5.2 s together.

The bank's own mutant check, which mutates the bank where it stands in this bench
(``signoff run signoff/atsss_bank.toml --only lock,design,bench,mutants -j 4``), still
catches 26 of 30 and 19 of 20 in control, with the same survivors 12, 15, 24, 26 and 93
(runs/mutant_survivors_bank.rst).

Not done: gate-level runs were not run on these cases outside sign-off. The order of
two arrivals of one flow taken by both lanes in different cycles is free by the
specification, so no run checks it.
