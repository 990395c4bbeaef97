Release bound of the reorder timeout
====================================

The uplink bank's randomized runs had released 8 of 2,459 timed-out descriptors
later than the 2,200 cycles that the specification then stated, the latest at
2,211. A bank-level probe (the uplink bank alone in Verilator, random traffic with
lost descriptors, a log of the scanner, the flush engine, the decide stage and
the release queue each cycle) traced the late case and found three faults in
the sequencer. The probe was not kept, and the bank-level testbench described
below now runs the same cases.

- Between bank operations the sequencer returned to idle, and in that cycle it
  let the arrival in U1 enter ahead of a flagged timeout. An arrival that parked
  then took the engine, and the next idle cycle admitted the next one. A flow
  that parks every arrival (1, 17, 33 and on, one every 25 cycles) held off
  another context's timeout for as long as it sent. The slot's 5-bit age then
  wrapped and the flag was dropped: that descriptor left 7,362 cycles after it
  was held.
- While the scanner was lent to a park or a timeout, the scan count moved on, so
  the context whose turn it was went unread for a whole round.
- The scanner read a context's row up to three cycles before its last flush step
  was applied, so a context just flushed was flagged and evaluated again.

In the traced case (flow 9f, context 6, 2,221 cycles) the skip delayed the flag
by 32 cycles, an arrival parked in that gap, and its 16-step flush took 46 cycles.

::

  25,259  epoch 20 starts, slot 14 of context 6 expired
  25,273  context 6's turn falls in a timeout wait, the scanner reads context 3
  25,289  an arrival of flow 77 parks
  25,290  context 6 flagged, 32 cycles after expiry
  25,343  timeout wait for context 6, flush 25,347 to 25,349, release 25,353

The fix (commit 29631bf, rtl/atsss_ul_sequencer.v only): after a flush, a replay
or an evaluation that finds nothing expired the sequencer goes to the next
flagged context instead of idle; the scan count holds while the scanner is lent
out; a flushed context is not flagged again until its last step has passed U3.
The decide stage, the slot memory, the epoch compare and the release credit are
unchanged.

Even without faults, 2,200 cannot hold when all 16 contexts of a bank expire in
one epoch, since they are served one after another. The specification (section
Timeout) now derives 2,564 cycles after the hold, and the testbench accepts
2,048 to 2,604 cycles after acceptance at the port.

.. list-table::
   :header-rows: 1

   * - run
     - old sequencer
     - fixed sequencer
   * - probe, random traffic, N6 always ready
     - 7 of 35,092 timeouts past 2,200, worst 2,221
     - none past 2,200, worst 2,194
   * - probe, a flow that parks every arrival
     - 7,362 cycles
     - 2,178 cycles
   * - ``+test=timeout_burst``
     - fails, a release at 4,702 cycles
     - passes, worst 2,496 cycles after acceptance

``+test=timeout_burst`` also fails with the limit cut to 2,440 cycles (12 errors),
and its order check fails in all four banks on a copy in which any flush step
blocks flagging. With the N6 lane ready in only 60 to 70 % of cycles both
sequencers release a few past 2,200, since the bound assumes a ready lane.

Bank-level testbench
--------------------

The testbench ``tb/atsss_bank_timeout_tb.sv`` holds the uplink bank alone (``atsss_bank_ul`` and what it instantiates) in the
project's simulator, the N6 lane ready in every cycle, run by ``make
bank_timeout`` in the bench lane of CI. It offers 15 million cycles of random
traffic (flows of several rates with lost, skewed, straggling and skipped
descriptors, some left unsynchronized), a flow that parks every arrival beside
a waiting timeout at four points of the epoch, and all 16 contexts expiring in
one epoch. That case runs at three points of the epoch with late arrivals
beside it (so U1 is full when the timeouts start), once with in-order arrivals,
14 times with three arrivals beyond the window offered from 6 cycles before to
20 after the expiry, and 13 times with two flows whose first gap is filled just
ahead of their arrival beyond the window, which then parks twice.

It checks the data and the per-flow order of every release, and every held
descriptor against the derivation of the specification (section Timeout):
at most 2,564 cycles from its hold at U4 to the head of the release queue, at
most 432 cycles from the expiry of a timed-out slot to its release, no gap given
up by a timeout before 2,048 cycles after the hold of the descriptor above it,
and at most six parks while timeouts are flagged. It also checks the two scanner
rules of that section: a context with an expired slot is flagged within 16
cycles that the scanner has to itself, and never by a read that its own flush
steps in U2 and U3 overtake. It fails when no evaluation finds its flagged
context with nothing expired.

Run on commit 6d402ea, seed 1, 23 s for the bench and its fault cases::

   bank timeout: 8423393 arrivals, 1428221 held, 8274211 released, 149182 dropped, 171122 skips, 35113 parks, 34376 timeouts
   bank timeout: latest release 2514 cycles after the hold, latest timeout 2514, expiry to release 397, parks while flagged 3; bound 2564
   bank timeout: 67 evaluations found nothing expired, 13 of them went on to another flagged context
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - case
     - sequencer before the fix (29631bf^)
     - fixed sequencer
   * - random traffic, 15 million cycles
     - latest 2,205 cycles after the hold; 702 late flags (up to 42 scanner cycles), 646 flags under own flush steps
     - 33,890 timeouts, 2,062 to 2,189 cycles after the hold, 85 at most after the expiry
   * - flow that parks every arrival, the waiting timeout
     - 4,776 cycles, 2,648 after the expiry
     - 2,162 cycles
   * - every context in one epoch, late arrivals beside
     - 2,456 cycles, a context turn of 26 cycles
     - 2,491 cycles, 374 after the expiry, turns of 23 cycles
   * - the same with in-order arrivals beside
     - 2,448 cycles
     - 2,413 cycles, turns of 18 cycles (U1 empty)
   * - the same with three arrivals beyond the window
     - 2,512 cycles
     - 2,514 cycles, 397 after the expiry, 3 parks while flagged
   * - the same with two flows that park twice
     - 2,521 cycles, 4 parks while flagged
     - 2,503 cycles
   * - evaluations that find nothing expired
     - 1,025
     - 67 (59 in random traffic, 8 beside arrivals beyond the window)

The before column is the same run with ``BANK_TIMEOUT_SEQUENCER`` naming a copy
of the sequencer of commit 29631bf^ and ``+error_limit`` raised, so that it went
on to its figures; it fails 1,489 times. The fixed sequencer's measured figures
stay inside the derivation's terms: a context's turn is 23 cycles when U1 holds
an arrival (18 when it is empty), a flush step reaches the queue head 5 cycles
after it issues, and a timed-out slot leaves at most 397 cycles after its
expiry. The derivation's six parks ahead of the first timeout were not reached:
three is the most seen, with three arrivals beyond the window. The latest
release stays 50 cycles under the bound. Its slot was held 15 cycles into its
epoch, because the context held first is served first, and it left 397 cycles
after its expiry against the derivation's 432.

An evaluation that finds its flagged context with nothing expired is reached
67 times. In random traffic it comes from an arrival of the flagged flow in U1
to U3 when the flag rises, which either fills the gap or parks and flushes the
context before its timeout is evaluated. Beside arrivals beyond the window it
comes from the parked flows' own contexts.

``tests/cases/bank_timeout_faults.sh``, run by the same target, builds three
copies of the sequencer, each with one of the faults above put back, and
requires the bench to fail on each (random traffic cut to 200,000 cycles):

.. list-table::
   :header-rows: 1

   * - fault put back
     - first failure
   * - back to idle between bank operations
     - 7 parks while timeouts are flagged, then the waiting flow still held 2,565 cycles after its hold (parking flow)
   * - scan count moves on while the scanner is lent
     - a context flagged 20 scanner cycles after its slot expired, at cycle 2,650
   * - flagged again from a row read before the last flush step
     - a context flagged while its own flush steps release every expired slot, at cycle 2,732

Without the checks of the scanner rules, the last two faults pass: the releases
they delay stay inside 2,564 cycles. ``make bank_timeout
BANK_TIMEOUT_SEQUENCER=build/tb/bank_timeout_faults/idle.v`` fails on the full
run in the same way, with the waiting flow released 4,778 cycles after its hold.

Not checked by the bench: an N6 lane that is not always ready, table
operations during a timeout, more than one bank, and the simulator other than
the project's own (it was not run in Verilator). Seeds 1 to 4 pass.

Murphi models
-------------

The fix changes no rule that the models hold. The pipeline model lets a timer
expire at any time after a hold, issues a timeout ahead of replays and
arrivals, and has no scanner, so the order in which the fixed sequencer serves
flagged contexts, its scan count and its flag mask are inside what it already
explores. The models were not changed. ``make model`` was run on commit 06b3bb3
with rumur 2025.02.02 and four threads (the top Makefile's ``THREADS``): all 22
checks gave their expected outcome with the state counts of the models' notes,
in 9 min 58 s with the compilations.

::

   messages-traffic: pass, 2096068 states, 54 s
   pipeline-uplink: pass, 3097590 states, 111 s
   pipeline-waiting-u1: pass, 1800789 states, 53 s
   pipeline-early-read: pass, 1800789 states, 58 s
   pipeline-replay-3: fails as it must (replay buffer overflow), 115404 states, 2 s
   pipeline-early-read-compare: fails as it must (context row read at U2 differs from the table), 218 states, 0 s

The RTL change moved the layout; runs/signoff_release.rst has the closure of the
new layout and both sign-off runs.
