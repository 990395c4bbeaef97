Release bound of the reorder timeout
====================================

The uplink bank's randomized runs had released 8 of 2,459 timed-out descriptors
later than the 2,200 cycles that the specification then stated, the latest at
2,211. A bank-level probe (the uplink bank alone in Verilator, random traffic with
lost descriptors, a log of the scanner, the flush engine, the decide stage and
the release queue each cycle) traced the late case and found three faults in
the sequencer.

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
sequencers release a few past 2,200, since the bound assumes a ready lane. The
branch in which an evaluation finds its flagged context with nothing expired is
reached by the probe and not by the testbench. The probe is not kept in the
repository. The Murphi pipeline model was not run again: it lets a timer expire
at any time and already gives timeouts priority over arrivals.

The RTL change moved the layout; runs/signoff_release.rst has the closure of the
new layout and both sign-off runs.
