Mutant survivors of the hardened bank
=====================================

The mutant check of ``atsss_bank`` mutates the bank where it stands, in the 8-bank
bench (``signoff run signoff/atsss_bank.toml --only lock,design,bench,mutants -j 4``).
On commit 7fd4c11 it caught 25 of the 30 mutants drawn over all modules, one short of
the 26 that the bar asks, and 19 of the 20 in control logic::

  FAIL  mutants      4 of 5 items passed, 331 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: survivor 12 (all): rtl/atsss_bank_ul.v:355: uplink.match_now[9] stuck at 1 in 'match_now & engine_context', in the logic of uplink.target_alive
          note: survivor 15 (all): rtl/atsss_ul_sequencer.v:184: bit 5 of '16'd1 << u2_value[3:0]' stuck at 1, in the logic of uplink.sequencer.squash_u2
          note: survivor 24 (all): rtl/atsss_ul_sequencer.v:222: bit 3 of a constant inverted in 'other_choice = other_index[3:0];', in the logic of uplink.sequencer.other_choice
          note: survivor 25 (all): rtl/atsss_ul_sequencer.v:152: uplink.sequencer.park_now stuck at 0 in '!park_now', in the logic of uplink.sequencer.may_inject
          note: survivor 26 (all): rtl/atsss_ul_sequencer.v:276: uplink.sequencer.flush_parked stuck at 1 as the condition of 'flush_parked ? REPLAY : (expired_any ? TIMEOUT_WAIT : IDLE)', in the logic of uplink.sequencer.state_next
          note: survivor 93 (control): rtl/atsss_ul_sequencer.v:312: 'state_next == PARK_LOAD' stuck at 0 in '(state_next == PARK_LOAD) || (state_next == TIMEOUT_WAIT)', in the logic of uplink.sequencer.scan_borrowed

Each survivor was judged against the reorder rules of the specification. Mutant 25
is caught by a case of the first pass, and mutant 24 by a case of the second, on commit
4d70e5a, which leaves 27 of 30 and 19 of 20. Control mutant 93 is caught by the bank's
own timeout bench but not by the 8-bank bench, mutant 12 is argued equivalent but not
proved, and mutants 15 and 26 change only the number of busy cycles of the bank.

Mutant 25, a drain step lost beside a park
------------------------------------------

The sequencer injects a step only when the cycle does not park an operation,
because a park squashes the entry to U2. With the condition removed, a pending drain
request that gets its release credit in the cycle of a park is cleared although its
step never enters, and the flow's held descriptors wait for their timeout. This
needs the credit to return in that very cycle, which happens when the parked
arrival leaves U3 for U4 with the release queue one short of full. A drain of the
parked flow's own context is covered by the flush that follows, so only a drain of
another flow is lost.

The case ``drain_beside_park`` gives two flows of one bank a held descriptor
each, stalls the bank's N6 lane, queues a number of in-order releases of a third
flow on the other access lane, and then sends the gap of the first flow and an
arrival 30 ahead for the second flow back to back. Once the lane moves, everything
due must leave within 600 cycles, far below the 2,048 of a timeout. The number of
queued releases runs from 0 to 13, so one round meets the credit in the cycle of
the park (9 in bank 0 and in bank 1). It runs in ``+test=counterexamples`` for bank
0, since every design file already has the twelve runs that the bench may have,
and alone as ``+test=drain_beside_park`` for banks 0 and 1. With the mutant::

  BENCH FAIL at cycle 44290: drain beside a park with 9 releases queued: traffic not finished after 600 cycles (dl 0 0, pending 0, n6 due 1 0)

Mutant 24, the next flagged context after an empty evaluation
-------------------------------------------------------------

The mutated constant sits in the term of the priority chain for context 0, so an
evaluation that finds nothing expired while context 0 is flagged sends the scanner
to context 8 instead. When context 8 holds nothing expired, that evaluation also
finds nothing, the next choice is context 8 again, and the bank stays busy until
context 8 expires or, with context 8 free, for good. Any arrival for the bank then
waits, and the timeout of context 0 is late. So the mutant is visible at the ports.

It needs context 0 to be flagged after the evaluated context was chosen. Flags are
set only by the round-robin scanner, which is lent to the waiting context as soon
as one is chosen, so context 0 must be read in the cycle of the choice or the one
before it. The chosen context must then be 14 or 15, and its expired slot must be
released by a drain step between its flag and its evaluation. That step must issue
in a window of three cycles, which ends in the cycle that the scanner reads the
chosen context. The scanner's position is not visible at the ports.

The case ``expiry_phases``, at the end of ``+test=reorder``, builds this in every
bank after a core reset. Sixteen flows of a bank hold their first arrival in one
epoch and take contexts 0 to 15 in order, and contexts 1 to 13 are freed again by
the numbers below. Before the expiry the bank's N6 lane stalls, in-order releases of
another flow leave the bank one release credit short, and the gaps of 14 and 15 are
filled. The drain step of 14 takes the last credit, and that of 15 waits until the
lane moves again at the first cycle of the expiry epoch. The scanner's phase at an
expiry moves by two cycles with every epoch of 82 cycles, so the banks expire three
epochs apart and meet eight phases between them, which puts one bank into the window
whatever the phase after the reset. The run takes 47,607 cycles, 41,688 before.

In this run the window is met in bank 2, whose evaluation of context 15 finds nothing
expired and is followed by context 0 (seen on the sequencer in a copy of the bench
that prints its state). On a copy of the RTL with the mutation (line 222
of the sequencer, ``other_choice`` set to 8 for context 0) the run fails, and without
it the run passes::

  BENCH FAIL at cycle 49504: expiry phases: traffic not finished after 3000 cycles (dl 0 0, pending 0, n6 due 1 0)
  BENCH FAIL at cycle 49906: register 124 reads 00000098, expected 00000099 (mask ffffffff)

Control mutant 93, a scanner read lost at a park
------------------------------------------------

With ``state_next == PARK_LOAD`` removed from ``scan_borrowed``, the round-robin count
moves on in the cycle in which the scanner reads a parked context. The context whose
turn it was is skipped and read 16 cycles later, which breaks the rule that every
context is read once in every 16 free scanner cycles. A timeout is late by 16 cycles
for each park that falls on its context's turn.

The bank's own timeout bench (``make bank_timeout``) counts the free scanner cycles
from each expiry to its flag, and fails on this copy of the sequencer at once. It is
now one of the faults of ``tests/cases/bank_timeout_faults.sh``::

  bank_timeout_faults: the bench fails with the park_skip fault, as it must:
  BENCH FAIL at cycle 9138 (random): context 0 flagged 31 scanner cycles after its slot expired
  BENCH FAIL at cycle 240447 (burst): context 4 flagged 18 scanner cycles after its slot expired

At the ports of the 8-bank top the skip shows only as a late timeout, which needs a
park on the expired context's turn in every round for the 430 cycles between the
expiry and the end of the timeout window. Two flows that park in turn, each park
beside a hold of the other flow that lands in the park's cycle, reach a park every
16 cycles in one bank. With every bank doing so at once, the arrivals wait in the
access lanes, and each bank's park phase settled where the lanes let it, not on a
phase that the case chose, so the sweep over the 16 phases could not be made. The mutant passed that case, and it was not added to the bench, so sign-off
still counts 93 as a survivor.

Mutant 12, a flush step of another context
------------------------------------------

Mutant 12 lets a flush step give up a number while the engine's context is 9,
whatever context the step's flow owns. A flush step always carries the engine's
flow, which owns the engine's context or, once a drain has emptied it, none. While a
flush runs, U1 waits and only drain and flush steps are decided, so no context is
allocated and the flow cannot own another one. A step whose flow owns no context
changes nothing in either design, so the mutant never changes a decision.

``tests/mutants/flush_owner.sh`` states this for all 16 contexts at once: a flush step
decided with its flow owning a context, e not held and the engine's target slot held
must find the engine's context among its flow's. Only then does ``target_alive`` read
the owner match, so no bit of it can change a decision. The bank is built with its
own context table and sequencer, the macros' read data and the slots' expiry free,
``scan_en`` held at 0 and ``rst`` high in the first step. A copy whose flush steps
carry the flow of the next context's owner fails, as it must (step 19, in 4 minutes)::

  SBY  2:01:12 [flush_owner] summary:   failed assertion atsss_bank_ul._witness_.check_assert_atsss_bank_ul_v_789_1196 at atsss_bank_ul.v:789.5-789.43 step 19
  flush_owner: FAIL, see build/mutants/flush_owner_other/sby.log (change other_flow)

On the design the engine gave no verdict. After 24 minutes the PDR engine was still
at frame 6 with its clause count growing, and the run was stopped, as was a first run
stopped after 15 minutes. A copy with the flows at U1 cut to their low two bits and the
sweep held low after the reset, which shrinks the search but proves less, stood at the
same frame after the same time. Mutant 12 therefore stays argued and not proved. The
script is kept for a longer run or a stronger model (``PROOF_SECONDS`` sets its limit,
1,800 s by default), and is not part of ``make mutant_proof``, which a run without a
verdict would fail.

Mutants 15 and 26, busy cycles only
-----------------------------------

Mutant 15 raises a drain request for context 5 as well whenever a park squashes a
step in U2. A drain step releases the newest expected number of its flow only when
that slot is held, and a held expected number always has its own drain request or
step under way, so the extra step either changes nothing or takes a slot that the
flow's own step would take a few cycles later. This holds also when context 5 is
free and its last owner now owns another context, since the step then acts on that
flow's own context. It injects only with a release credit, so the queue cannot
overflow. The bank spends one more busy cycle.

Mutant 26 sends the sequencer to the replay state after a timeout flush as well as
after a park. The replay buffer is empty after a timeout flush, so the state leaves
again in the next cycle for the same state as the design, and the bank is busy one
cycle more for each context served. The specification's latest case counts 23
cycles for each context in turn, and the design's timeout bursts take exactly 23,
so the mutant exceeds that term by one. The term is not a bound that a bench can
hold alone, because drain steps between two evaluations add their own cycles: a
check of 23 cycles between evaluations without a park failed the design once (33
cycles, with drain steps), and with a cycle allowed for each drain step the mutant
passed it. The release bound is not reached either.

The bank's timeout bench on copies of the sequencer (seed 1, the whole run):

.. list-table::
   :header-rows: 1

   * - sequencer
     - result
     - latest release after the hold
     - burst turn
   * - design
     - PASS
     - 2,514
     - 23
   * - mutant 15
     - PASS
     - 2,514
     - not read
   * - mutant 26
     - PASS
     - 2,526
     - 24

The bound is 2,564 cycles. No stated bound on busy cycles or on an arrival's wait
shows either mutant, and no property was written to confine them to busy cycles,
since their traces differ from the design's in time and not in content.

Results
-------

The first pass, on the worktree with ``drain_beside_park`` (``build/signoff/bank_mutants``)::

  PASS  mutants      5 of 5 items passed, 354 s

The second pass, on commit 4d70e5a with ``expiry_phases`` (``build/signoff/m2``)::

  PASS  bench        15 of 15 items passed, 162 s
  PASS  mutants      5 of 5 items passed, 334 s
          note: survivor 12 (all): rtl/atsss_bank_ul.v:355: uplink.match_now[9] stuck at 1 in 'match_now & engine_context', in the logic of uplink.target_alive (Yosys's $and, pin A, bit 9 of 16)
          note: survivor 15 (all): rtl/atsss_ul_sequencer.v:184: bit 5 of '16'd1 << u2_value[3:0]' stuck at 1, in the logic of uplink.sequencer.squash_u2 (Yosys's $shl, pin Y, bit 5 of 16)
          note: survivor 26 (all): rtl/atsss_ul_sequencer.v:276: uplink.sequencer.flush_parked stuck at 1 as the condition of 'flush_parked ? REPLAY : (expired_any ? TIMEOUT_WAIT : IDLE)', in the logic of uplink.sequencer.state_next
          note: survivor 93 (control): rtl/atsss_ul_sequencer.v:312: 'state_next == PARK_LOAD' stuck at 0 in '(state_next == PARK_LOAD) || (state_next == TIMEOUT_WAIT)', in the logic of uplink.sequencer.scan_borrowed

.. list-table::
   :header-rows: 1

   * - figure
     - 7fd4c11
     - first pass
     - 4d70e5a, second pass
   * - mutants over all modules
     - 25 of 30
     - 26 of 30
     - 27 of 30 (90 %)
   * - control mutants
     - 19 of 20
     - 19 of 20
     - 19 of 20 (95 %)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``+test=counterexamples`` cycles
     - 40,713
     - 49,220
     - 49,371
   * - ``+test=reorder`` cycles
     -
     - 41,688
     - 47,607

Each bench run in sign-off's build of the second pass (watchdog 60,000 cycles):

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - seconds
   * - ``+test=workload``
     - 20,375
     - 1.1
   * - ``+test=steering``
     - 21,452
     - 1.1
   * - ``+test=reorder``
     - 47,607
     - 2.2
   * - ``+test=ahb``
     - 22,339
     - 1.2
   * - ``+test=reset_core``
     - 27,339
     - 1.4
   * - ``+test=reset_bus``
     - 11,339
     - 0.6
   * - ``+test=reset_both``
     - 11,526
     - 0.9
   * - ``+test=backpressure +seed=1``
     - 18,244
     - 0.9
   * - ``+test=backpressure +seed=2``
     - 18,234
     - 1.0
   * - ``+test=back_to_back``
     - 44,420
     - 1.5
   * - ``+test=counterexamples``
     - 49,371
     - 2.6
   * - ``+test=timeout_burst``
     - 48,244
     - 2.5

The 12 runs take 16.9 s together. The 4-bank bench shares the test file, and its
sign-off steps (``signoff run signoff/atsss.toml --only lock,design,bench,mutants,coverage
-j 2 --out build/signoff/bench``, the command of ``make bench`` with two threads) pass:
12 of 12 runs, ``+test=reorder`` in 40,389 cycles, 1,087 of 1,106 lines (98.282 %) and
518 of 530 branches (97.736 %), 30 of 30 mutants and 19 of 20 in control logic, the
survivor being the core's 94 in ``atsss_regs``. Its four banks meet only four of the
eight phases of ``expiry_phases``.

Not done: the proof of 12 has no verdict, and the sign-off command counts 12 and 93 as
survivors, since it reads neither a proof nor the bank's own bench. No test shows
mutants 15 and 26, and the case for 93 at the ports of the 8-bank top was given up.
