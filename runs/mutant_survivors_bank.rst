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

Each survivor was judged against the reorder rules of the specification. One is
caught by a new case, one is reachable but has no case yet, and three change only
the number of busy cycles of the bank.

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
released by a drain step between its flag and its evaluation, within about three
cycles. The scanner's position is not visible at the ports, so a case must sweep
the gap's arrival over the 16 scanner phases, each at its own expiry (about 2,200
cycles, eight banks at a time). ``empty_evaluation`` in ``+test=reorder`` builds the
empty evaluation with contexts 3 to 6, so context 0 is never among the flagged
ones there. No such case was written, and the mutant stays a survivor.

Mutants 12, 15 and 26, busy cycles only
---------------------------------------

Mutant 12 lets a flush step give up a number while the engine's context is 9,
whatever context the step's flow owns. A flush step always carries the engine's
flow, which owns the engine's context or, once a drain has emptied it, none. While a
flush runs, U1 waits and only drain and flush steps are decided, so no context is
allocated and the flow cannot own another one. A step whose flow owns no context
changes nothing in either design, so the mutant never changes a decision.

Mutant 15 raises a drain request for context 5 as well whenever a park squashes a
step in U2. A drain step releases the newest expected number of its flow only when
that slot is held, and a held expected number always has its own drain request or
step under way, so the extra step either changes nothing or takes a slot that the
flow's own step would take a few cycles later. It injects only with a release
credit, so the queue cannot overflow. The bank spends one more busy cycle.

Mutant 26 sends the sequencer to the replay state after a timeout flush as well as
after a park. The replay buffer is empty after a timeout flush, so the state leaves
again in the next cycle for the same state as the design, and the bank is busy one
cycle more for each context served. The specification leaves the cycles that an
arrival spends before U1 and a release after U6 to the design, and the timeout
window has 40 cycles for them. In ``+test=timeout_burst`` the worst release is at
2,491 cycles against the limit of 2,604, and 16 contexts in turn add 16 cycles at
most, so no bound that the specification gives can show it.

Control mutant 93 lets the scanner's round-robin count run on while the scanner
reads a parked context, so one context is read a round later. The control bar of
14 of 20 was met before and after, and this mutant was not examined further.

Result
------

The same command on the worktree with the new case (``build/signoff/bank_mutants``)::

  PASS  mutants      5 of 5 items passed, 354 s

.. list-table::
   :header-rows: 1

   * - figure
     - before (7fd4c11)
     - after
   * - mutants over all modules
     - 25 of 30
     - 26 of 30
   * - control mutants
     - 19 of 20
     - 19 of 20
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - ``+test=counterexamples`` cycles
     - 40,713
     - 49,220 (watchdog 60,000)

The new case was also run by hand against mutants 15 and 26, which pass it as
expected. Survivor 24 is open.
