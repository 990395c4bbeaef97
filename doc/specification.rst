==============================
Cornflower-ATSSS specification
==============================

Cornflower-ATSSS is the traffic steering and reorder block of the user-plane
SmartNIC. On the downlink it takes flow descriptors from the classifier on two
lanes, chooses the 3GPP or the non-3GPP tunnel for each from the flow's steering
mode and the session's path metrics, stamps a per-flow sequence number and hands a
tunnel descriptor to the queue manager. On the uplink it takes descriptors from the
two access decapsulation paths, puts each flow back in sequence order and releases
it to the N6 side. An early arrival waits for the gap before it, and a gap that
has not filled after 2,048 cycles is given up.

The block is one flat level, ``atsss``, in ASAP7 at 1.41 GHz (709.22 ps). It is
hardened as one level with no hardened block inside it, so the flat timing across
its hierarchy is the block's own timing, taken on the routed netlist with extracted
parasitics. It is built with 4 context banks by default, which gives about 81,000
synthesized cells and 20 SRAM macros. Peak throughput is four descriptors per
cycle, two in each direction. The ports, registers, descriptor and table formats are given in the
interface specification, which this document does not repeat.

Size
====

The parameter ``NUM_BANKS`` sets the size. It was planned at 8 and is accepted
from 4 to 10. The RTL default is 4. A flow number has 12 bits. Its upper four bits
(``flow[11:8]``) select the context bank and its lower eight the flow within the
bank, so a bank serves 256 flows and the default size serves 1,024. A flow whose
bank is not built is accepted on either side, dropped and counted.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - banks
     - synthesized cells
     - registers
     - macros
     - flows
   * - 4
     - 81,307
     - 24,296
     - 20
     - 1,024
   * - 6
     - 114,153
     -
     - 28
     - 1,536
   * - 8
     - 142,394
     - 41,002
     - 36
     - 2,048

The cell counts come from the first trial synthesis (see runs/). At 8 banks the
first placement held 171,991 cells without tap cells. Sign-off fits this machine
up to about 110,000 synthesized cells in one level, so 8 and 6 banks do not fit,
and 4 is the count nearest the 80,000 placed cells of the target. The uplink
pipeline dominates a bank, at 12,000 to 13,000 cells and about 3,600
flip-flops, of which 1,280 hold the per-slot arrival epochs of the timeout. Every other figure of this
document is given for any bank count, or at 4 banks where it depends on the
count. At 9 or 10 banks the floorplan must be redrawn (section Floorplan).

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - count
     - function
   * - downlink ingress (``atsss_dl_ingress``)
     - 2
     - skid buffer into R0, metrics lookup, egress credits, bank request, payload delay line
   * - path-metrics table (``atsss_metrics``)
     - 1
     - four two-port macros, one 256-session copy per downlink lane, probe port
   * - crossbar (``atsss_xbar``)
     - 1
     - lane-to-bank arbitration for both directions, request broadcast, results to the lanes, one release buffer per bank, N6 arbiters and merge
   * - context bank (``atsss_bank``)
     - ``NUM_BANKS``
     - downlink steering pipeline (``atsss_bank_dl``), uplink reorder pipeline (``atsss_bank_ul`` with ``atsss_ul_contexts``, ``atsss_ul_sequencer`` and ``atsss_ul_release_queue``), four macros, counters
   * - tunnel egress (``atsss_tun_egress``)
     - 2
     - result and payload merge, FIFO, output register, credit return
   * - access ingress (``atsss_acc_ingress``)
     - 2
     - three-slot buffer, every slot offered to its bank
   * - N6 egress (``atsss_n6_egress``)
     - 2
     - output register with two skid entries
   * - AHB slave (``atsss_ahb_slave``, ``atsss_regs``)
     - 1
     - bus protocol on ``hclk``, crossing, register map, staged row, table operations, counter snapshot
   * - reset and initialization (``atsss_reset``)
     - 1
     - reset synchronizers in both clocks, initialization sweep

Lane L of the classifier, tunnel and N6 interfaces is numbered 0 or 1. Access 0 is
the 3GPP path and access 1 the non-3GPP path, on the access lanes as in the
steering fields. Only the bank request and its result pass through the crossbar.
The downlink payload travels in a delay line of the same latency inside the
ingress and egress, and joins its result at the egress.

Downlink steering
=================

Pipeline
--------

A descriptor accepted on the classifier port at edge 0 drives ``tun_L_valid`` from
edge 8 when no other request delays it. This latency of eight cycles is fixed.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 70

   * - edge
     - register
     - unit
     - work
   * - 0
     - R0
     - ingress
     - descriptor captured at the classifier handshake
   * - 1
     - R1
     - bank
     - arbitration, credit check and crossbar transit in one cycle, after which the request lands and the configuration and metrics memories sample their addresses
   * - 2
     - R2
     - bank
     - configuration captured, live-state memory samples the flow, metrics captured at the ingress
   * - 3
     - R3
     - bank
     - live-state data, the metrics (from the ingress through the crossbar), both cost products and the same-flow compare bits captured
   * - 4
     - R4
     - bank
     - forward stage: newest state, credit update, compare, choice, sequence increment
   * - 5
     - R5
     - bank
     - sequence stamp, access and tunnel index registered, live state written from R4
   * - 6
     - R6
     - egress
     - result lands and is merged with the payload from the delay line
   * - 7
     - R7
     - egress
     - written into the FIFO
   * - 8
     - R8
     - egress
     - output register, loaded from the FIFO head, drives ``tun_L_*``

Arbitration is done on the ingress side of the crossbar, where both lanes and the
table operation source are registered, so no combinational path returns from a
bank to a lane. Two lanes that want one bank in one cycle are served one after
the other. The lane that lost the previous conflict for that bank wins the next,
and lane 0 wins the first after the core reset. A table operation for a bank is
granted ahead of both lanes and leaves their turn unchanged. Table operations are
registered for one cycle on the ingress side, and a downlink operation takes its
bank in the cycle after that. A configuration write is made at edge 1 of its
operation, and a descriptor that lands one cycle later reads the new row. The
configuration is read a cycle ahead of the live state so that the products of the length with each
access's cost have the whole stage from R2 to R3.

Newest state and the bypass window
----------------------------------

The forward stage from R3 to R4 is the one-cycle loop of the block. It takes the
flow's newest state from one of four sources: the memory data, R4, or the two
write-back registers WB1 and WB2, which hold R4 delayed by one and two cycles. The
memory returns only writes made on an earlier edge. A descriptor issued k cycles
after another of the same flow reads the live state at edge 2 + k, while the
earlier one writes it at edge 5, so the memory serves only k of 4 or more and the
registers serve k of 1, 2 and 3. The bypass window is therefore three updates. No
stall exists inside a bank, so the window does not change size. The choice among
WB1, WB2 and the memory data is made in the stage from R2 to R3 and registered,
so the forward stage itself selects only between R4 and that older state. Flows
F, G, G and F on consecutive cycles need WB2, because the second F reads the
memory on the edge at which the first F writes it.

R4 holds the state after the update, with the sequence increment, so the bypass
never returns a number already used. Same-flow descriptors on consecutive cycles,
on either lane, see each other's updates in the order the bank took them.
Downlink table operations pass the same stages, so the bypass sees them too. A
live-state read or write is a bypass source like a descriptor, and a read is
never written back. The tunnel descriptor carries the number that R4 held before
the increment, formed at R5 as R4's number minus one.

Steering modes
--------------

Each flow's configuration row gives its mode, primary access p, a tunnel index per
access, a cost per access and two thresholds. The metrics of the descriptor's
session come from its lane's copy of the path-metrics table: rtt[a] and loss[a]
for access a.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - mode
     - name
     - chosen access a
   * - 0
     - active-standby
     - p, or the other access when rtt[p][15:7] is greater than the RTT threshold
   * - 1
     - smallest delay
     - the access with the lower rtt, or p when both are equal
   * - 2
     - weighted load balancing
     - 1 when the credit difference d is greater than zero, else 0
   * - 3
     - priority on loss
     - p, or the other access when loss[p] is greater than the loss threshold

In all modes the tunnel descriptor carries the flow's next sequence number s, the
chosen access and that access's tunnel index, and the stored number becomes
s + 1 modulo 2^16.

Credit difference and cost range
--------------------------------

Weighted load balancing keeps one signed 16-bit credit difference d per flow.
Lengths are counted in units of 64 bytes, u = ceil(length / 64), so u runs from 0
to 256 and a length of 0 leaves d unchanged. After the choice, d becomes
d + u * cost0 when access 0 was used and d - u * cost1 when access 1 was used.
The other modes leave d unchanged.

Costs run from 0 to 127, so one descriptor moves d by at most 256 * 127 = 32,512.
When d is positive, access 1 is used and d falls, but not below -32,511. When d
is zero or negative, access 0 is used and d rises, but not above +32,512. This
holds from any starting value, including one written by software, because d
only moves towards zero and crosses it by at most 32,512. The 16-bit sum
therefore never overflows, and the RTL has no saturation logic.
Over a long sequence the units sent on each access settle in inverse proportion
to the costs. The weighted totals (units times cost) of the two accesses differ
by at most 32,512 plus the magnitude of the starting d. A cost of zero keeps the
flow on that access once d has reached its side.

Flow control by credits
-----------------------

The tunnel egress has about 250 ps of the cycle for ``tun_L_ready`` inside the
block (section Timing budgets). That input therefore drives only the egress
output register and the FIFO read side. It does not reach the crossbar or a bank,
which cannot stall. Instead each classifier lane holds credits for the FIFO
entries of its egress, and issues a descriptor only with a credit in hand. The
egress returns one credit to its lane for each descriptor that leaves on
``tun_L``.

The credit count and the FIFO depth are set by the loop from a credit's use to
its return. A credit is taken at issue (edge 1). The descriptor reaches R8 at edge
8 and leaves at edge 9 at the earliest. The egress registers the returned credit
at that edge, and the ingress counter takes it at edge 10, so the credit can pay
for an issue at edge 11. One credit thus covers ten cycles, and ten credits let a
lane issue every cycle while ready is high. Each further register on the return
path adds one credit and one entry. The FIFO and R8 together hold one
descriptor per credit, so the FIFO has nine entries. When ``tun_L_ready`` falls,
every credited descriptor still in the bank stages and at R6 finds a place,
because the pipeline cannot stop. Descriptors of a bank that
is not built take no credit and do not reach the egress.

Uplink reorder
==============

Pipeline
--------

An uplink descriptor enters its access lane's buffer and requests its bank
through the crossbar. Every change to a flow's uplink state passes one decide
stage, U4, in order. The operations are arrivals, drain steps, flush steps (for
a give-up or a timeout), replayed operations, flow setups and table reads. A bank
takes at most one operation per cycle. Its own steps and replays are formed from
registered state and enter at edge 2 in place of U1, and the bank then shows the
crossbar a registered busy signal (section Busy and release credits).

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - edge
     - stage
     - work
   * - 1
     - U1
     - an arrival or a table operation from the crossbar lands
   * - 2
     - U2
     - the live-state memory samples the flow, the same-flow bits against U3, U4 and U5 and the context-owner match are computed and the matching context's row is read, or a step or replay of the bank enters here while U1 keeps its operation
   * - 3
     - U3
     - live-state data, same-flow bits, owner match, context row and the one-hot slot registered
   * - 4
     - U4
     - decide: newest state, rule applied, new state, and the context table updated at this edge
   * - 5
     - U5
     - live state written, slot memory written (hold) or read (drain) but not both, counters
   * - 6
     - U6
     - release queue entry, and the second write-back register for the bypass

The newest state comes from the memory data or from U4, U5 and U6, so the bypass
window is exactly three updates, as on the downlink. The context row (held slots and
the low bits of e) is read at U2, one edge before the decision that uses it, so the
decision of the operation then in U4 is applied to it when both are of one flow: its
hold sets the slot, its take clears it, and its e becomes the row's. A context that
this decision allocated was read as empty, and one that it freed is no longer
matched. Slot reads and writes both
happen at edge 5, so the single-port slot memory never sees two requests in one
cycle. The edges are counted from the cycle the operation lands in the bank. How
many cycles an arrival spends in the access ingress and the crossbar, and how
many a release spends between the release queue and ``n6_L_valid``, belongs to
the design and is not part of the ordering rules.

The uplink live-state row of a flow holds e in [15:0], the unsynchronized bit in
[16], a context-held bit in [17] and the context number in [21:18], with [31:22]
zero. A table read reports the state after the operation, with the number of
held descriptors added in [26:22]. A flow setup loads no row, so the staged row
stays in ROW_LO and ROW_HI.

Access lanes and bank arbitration
---------------------------------

Each access lane has a buffer of three slots. A descriptor stays in the slot it
was written to, and an age matrix keeps the order of arrival. Every full slot is
offered to its bank at once. Each bank arbitrates beside itself against its own
busy flag and registers its grant, and the slot is removed at the ingress one
cycle later, so a slot is free again two edges after its grant is decided.
``acc_L_ready`` falls only when all three slots are full, and above four banks
only when both registers of the request stage are full as well (section Register
stages above four banks).

Only a lane's oldest slot for a given bank may be granted, so the arrivals of
one flow on one lane reach the bank in the order they were accepted. Arrivals of
different flows on one lane can reach their banks out of order, and between the
lanes arrivals of different flows go in free order. Between the lanes, one
flow reaches its bank in the ports' order: the order of the edges at which the
access ports took its descriptors, and within one edge the lower number first.
An arrival of a flow is therefore never taken by its bank ahead of a descriptor
of the same flow with another number that the other lane took in an earlier
cycle, nor ahead of a lower number taken in the same cycle, and the bank judges
the flow's numbers as the reorder rules would in the ports' order. A descriptor of a bank that is not built is dropped when it becomes
the oldest slot of its lane.

Each slot keeps, from the edge at which it is written, one bit for each slot of
the other lane that holds a descriptor written no later; a later write of that
slot clears the bit. Both slots of a pair have the bit set when they were written
at the same edge. A lane's oldest slot for a bank is not offered to the bank
while the other lane holds, in a slot that its bank has not yet granted, a
descriptor of the same flow with a different number that was written earlier, or
at the same edge with a lower number. The numbers are compared on the slot
registers, as for the order of a pair below. A slot thus waits only for slots
ahead of it in the ports' order, so the waits cannot deadlock.

A bank takes a pending uplink table operation first, and only while it is not
busy. When both lanes offer the bank slots of the same flow with different
sequence numbers, the lower number goes first. Here a is lower than b when (b - a)
mod 2^16 lies from 1 to 32,767, and a difference of exactly 32,768 sends lane 0
first. Such a conflict leaves the turn unchanged. Otherwise, and for equal
numbers, the lanes take turns: the lane that lost the last conflict for that bank
goes first, and lane 0 wins the first after the core reset. A table operation does
not change the turn.

Reorder rules
-------------

Each flow has an expected sequence number e (16 bits) and an unsynchronized bit.
An arrival with sequence number s is judged by its distance d = (s - e) mod 2^16
against the newest state, after all operations that the bank took before it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - distance
     - outcome
   * - 0
     - released and e advances by one, then each held descriptor that is now next is released in turn by drain steps, one per bank cycle
   * - 1 to 15 (early)
     - held in slot s[3:0] of the flow's context, which is taken from the free contexts if the flow has none
   * - 16 to 32,767 (beyond the window)
     - the gap is given up, as described below
   * - 32,768 to 65,535 (late)
     - dropped and counted, like a duplicate of a descriptor already released

An early arrival whose slot is already occupied is a duplicate of the held
descriptor. It is dropped and counted. An arrival at distance 0 is also a
duplicate, dropped and counted, when the slot of e still holds e itself, waiting
for its drain step. The held one leaves with that step. Releasing the arrival
instead would let a give-up under way run past its target (section Timeout).

A gap is a run of consecutive numbers that have not arrived. Giving one up moves
e past it and counts one skip, whatever its length. A context belongs to one flow
while it holds anything. It is freed by the decision that empties it, and a flow
that needs one takes the lowest free context. Each bank has 16 contexts of 16
slots, in the reorder-slot memory at row {context, s[3:0]}.

The window is 15 and not 16. With a window of 16, an arrival 16 ahead of the
expected number would be written into the slot of the expected number while that
slot's own descriptor still waits for its drain step (the design review, finding
R1).

Drain steps
-----------

A drain step releases the slot of the newest e when that slot is held, and
otherwise changes nothing. Each context has a drain request, which is set when a
decision leaves e held and no step of that flow is already behind it in U2. The
bank issues one step for each request, so a run of held descriptors leaves at one
per bank cycle.

Give-up and replay
------------------

An arrival beyond the window whose flow holds nothing is released at once, e
becomes s + 1, and one skip is counted. When the flow holds descriptors, the
arrival can neither be released ahead of them nor be written over their slots.
It is parked at U4 in the bank's replay buffer. The buffer has three entries: the
parked arrival and the operations in U3 and U2 behind it. The operation in U1
stays in U1 until the replay has finished. The bank then flushes the context in
sequence order, giving up each gap and counting one skip for it. When a drain of
the flow is already pending, only the contiguous run from e is drained first and
the arrival is judged again. The parked operations re-enter one at a time, each
after the previous one has passed U4, and an arrival that is again beyond the
window is parked again. Behind a parked arrival, arrivals and table operations
are parked too, while the bank's own drain and flush steps are not.

A flush issues exactly as many steps as the offset of its target slot from e,
plus one. A flush step that finds e not held gives up one number only while its
target slot is still held, and otherwise changes nothing. The replay buffer
has three entries because U1 waits. Were U1 to proceed behind a parked arrival,
four would be needed (section Models of the protocol).

Timeout
-------

Each held slot keeps a 5-bit arrival epoch. An epoch lasts 82 cycles, counted from
the end of the core reset, and a slot has expired when its age reaches 26 epochs,
which is 2,051 to 2,132 cycles after it was held. A scanner visits one context per cycle and flags every context that
has an expired slot. A flagged context is flushed up to its highest expired slot:
every gap below it is given up, the held descriptors below it and the slot itself
are released in order, and the drain then continues while the next number is
held. A timeout starts only when U2 and U3 hold nothing but steps, so it never
overtakes an arrival. A timeout whose descriptor has already left changes
nothing.

Flagged contexts are served one at a time, each time the lowest context then
flagged. When a context is flagged while the bank is idle, the operation in U1
still enters. After that the bank takes no new arrival or table operation until no
context is flagged, because a flush, a replay, or an evaluation that finds nothing
expired, is followed straight by the next flagged context. The scanner also reads
the context that a park or a timeout evaluates, and its round resumes where it
stopped, so every context is read once in every 16 free scanner cycles. When
several contexts expire at once, the scanner flags them as it reaches them, and
the order of their service is free. The scanner runs on during flush steps, so in
the latest case below, where a flush of 16 steps lasts 21 cycles, every other
expired context is flagged before the first flush ends, and the bank does not fall
idle between them. A flushed context is not flagged again until its last flush
step has passed U3, because the row read before that still shows the slots being
released.

A timed-out descriptor is released no earlier than 2,048 and no later than 2,564
cycles after its hold was decided at U4, provided its N6 lane takes a descriptor
from the bank in every cycle. The latest case is every context of one bank expiring
in one epoch, each with a gap at e and 15 held descriptors, while both access lanes
offer arrivals for the bank in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part of the latest release
     - cycles
   * - hold in the first cycle of an epoch, to its expiry
     - 2,132
   * - first context flagged, and its wait ended
     - 5
   * - six parks ahead of the first timeout, 9 each
     - 54
   * - 16 contexts in turn, 23 each
     - 368
   * - last flush step to the head of the release queue
     - 5
   * - total
     - 2,564

When the timeouts start, at most three operations are past U1 (in U2, U3 and U4).
Each can be parked twice, the second time after a pending drain of its flow has
run. A park costs two cycles to load and evaluate its context and up to seven of
replay, beside the flush steps that it takes from that context's own timeout. A
context in turn takes one cycle of wait, one of evaluation and 16 flush steps. The
steps issue four in five cycles, 16 in 21, because the release credit counts the
arrival that waits in U1. Drain steps take the cycle ahead of a flush step, but
they release descriptors that the flush would otherwise release, so they add no
steps. The bound ends 432 cycles after the expiry, before the 5-bit age wraps at
492 cycles (6 epochs) and the slot would no longer read as expired.

At the ports, the time from acceptance adds the descriptor's wait in its access
lane, which section Register stages above four banks bounds for both bank
counts, and the cycles from the release queue to ``n6_L_valid``, which are not
derived and for which the testbench allows 40 cycles. The testbench accepts a
release from 2,048 cycles after acceptance to 2,564 cycles plus both
allowances. Run ``+test=timeout_burst`` builds the latest case in four banks,
at four points of the epoch, checks that every context is served whole within
the timeout window, in free order, repeats it with three arrivals beyond the
window offered just before the expiry, and adds a flow that parks every arrival
beside a waiting timeout.

A steady skew between the accesses below 2,048 cycles does not time out a
descriptor (the design review, finding R3), and descriptors held together all
leave within the same window (the review of the revised rules, case 4).

Unsynchronized flows and resynchronization
------------------------------------------

The initialization sweep sets the unsynchronized bit of all flows, and a flow
setup may set it. The first arrival s of an unsynchronized flow is held, e
becomes s - 8 and the bit clears. The eight numbers below s can therefore still
arrive and leave in order before it, and s itself leaves at the latest at its
timeout. A peer that kept counting through a core reset is thus picked up
wherever its numbers stand (finding R11, and the review of the revised rules,
case 1). When no context is free, the first arrival is released at once, e
becomes s + 1, the bit clears and one skip is counted.

Context exhaustion
------------------

An early arrival that needs a context when none of the bank's 16 is free is
released at once. The expected number becomes s + 1 and one skip is counted. The
numbers it passed over are late if they arrive afterwards.

Flow setup and table reads
--------------------------

A write of a flow's uplink row through the AHB slave is one ordered operation
through U4. When a drain of the flow is pending, the setup, like a table read, is
parked until the drain has finished, so the descriptors already next are released
first. The setup then discards the descriptors the flow holds (each counted as
dropped), frees its context, stops its timers, and sets e and the unsynchronized
bit from the staged row. Arrivals the bank took before it are judged against the
old state, and those after it against the new. Software normally writes the
peer's starting number with the bit clear, so the flow's first descriptors are
early or next as they arrive (the review of the revised rules, cases 1 and 2).
After a core reset or a flow setup, order holds among the descriptors released
after it. A straggler up to 8 below the first arrival after a core reset can
leave after a descriptor that left before the reset.

Busy and release credits
------------------------

The bank's busy output is a register, set in a cycle for the next one. It is
high when any of these holds:

- the core reset or the initialization sweep is active,
- the decision of this cycle parks an operation,
- the sequencer of drains, flushes and replays is not idle in the next cycle,
- any drain request is pending,
- the release credit is low.

The bank injects its own steps only in a busy cycle and only with a release
credit. Each bank has a release queue of six entries with a registered head. The
credit is low when the queue count, plus the valid operations in U1, U2 and U3,
plus the releasing operations in U4 and U5, plus 2, exceeds 6. A drain therefore
never overflows the queue.

Release queues and N6 lanes
---------------------------

A flow leaves on the N6 lane given by its bank's parity (lane ``bank[0]``), so
each flow leaves on one lane, in sequence order and without duplicates. Beside
each bank the crossbar has a one-entry buffer, which is filled from the bank's
release queue. The N6 arbiter of each lane grants round robin among the banks of
its parity. It decides one cycle ahead from registered signals, so neither the
grant nor the data crosses the block twice in one cycle. The granted buffer
drives one 129-bit bus per N6 lane (descriptor and valid), which runs west to the
N6 egress. The egress has an output register and two skid entries, and it takes
a grant only when its output register, its skid entries and the beat in flight
hold 2 or fewer. Releases of different flows interleave freely.

Memories
========

Each macro sits behind a wrapper. The project's behavioural models of the macros
are used in simulation and by sign-off, never by synthesis. The macros have one
timing view (clock to output 218 ps, setup and hold 50 ps), which sign-off derates
by 10%, and the figures that rest on it are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 15 17 8 20 24

   * - role
     - wrapper
     - macro
     - count
     - addressing
     - read and write edges
   * - downlink live state
     - ``ram_2p_128x64``
     - ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 1 per bank
     - row flow[7:1], half flow[0] (even flows in [31:0])
     - read sampled at edge 2 with data at R3, masked half written at edge 5 from R4
   * - uplink live state
     - ``ram_2p_128x64``
     - ``fakeregfile_128x64``
     - 1 per bank
     - as the downlink live state
     - read sampled at U2 with data at U3, masked half written at U5 from U4
   * - configuration
     - ``ram_1p_256x64``
     - ``fakeram_256x64``, 16.72 x 42.0 um
     - 1 per bank
     - row flow[7:0]
     - read sampled at edge 1 with data at R2, and a configuration write takes edge 1 of its operation
   * - reorder slots
     - ``ram_1p_256x128``
     - ``fakeram_256x128``, 16.72 x 84.0 um
     - 1 per bank
     - row {context[3:0], s[3:0]}
     - read (drain) or write (hold) at U5
   * - path metrics
     - ``ram_2p_128x64``
     - ``fakeregfile_128x64``
     - 2 per lane copy
     - macro session[7], row session[6:0]
     - read sampled at the lane's issue edge (edge 1) with data at R2 in the ingress, and a probe accepted at edge p writes one masked half in both copies at edge p + 2

All of them read synchronously. The data is valid after the sampling edge and
holds until the next read. A read returns only writes made on an earlier edge, so
a read and a write of one row on the same edge return the old row. The two-port
write mask writes only the masked bits. A single-port write leaves the read data
unchanged. Contents start unknown and the initialization sweep clears them.

A live-state row holds two flows of 32 bits, so both flows of a row are written
with the write mask and a write of one leaves the other unchanged. The
configuration and slot memories have one port and no mask. The AHB slave
therefore collects a whole configuration row in a staging register and commits
it as one operation, so no descriptor sees half a row (finding R12).

Table operations
================

Tables are read and written through the AHB slave, one operation at a time in the
whole block. The operation enters the owning pipeline like a descriptor: a
configuration or downlink live-state operation through the bank's downlink
stages, an uplink flow-state operation through U4, a path-metrics operation
through the metrics table. The bypass logic sees it, and it is ordered with the
descriptors of its flow in the order the bank takes them. Which descriptors come
before it is not fixed. The operation is registered for one cycle on the ingress
side of the crossbar. A downlink operation then takes its bank in the next cycle,
and an uplink operation waits until its bank is not busy. The bank answers with
a single registered pulse: at edge 3 for a configuration operation and at edge 5
for a downlink live-state operation, counted from the edge at which it lands. An
uplink operation lands at U1 and answers one edge after its decision at U4, at
edge 5 when nothing holds it up. The register write that issues an operation
completes only when the operation is done. The operations and their row formats
are given in the interface specification, and the time of each transfer in its
section AHB-Lite.

An uplink operation takes its bank in the first cycle in which the bank is not
busy, ahead of every arrival, and while a drain of its flow is pending it is
parked until the drain has finished. Provided that the N6 lanes take a
descriptor from the bank in every cycle, it answers at most 657 cycles later
than at a free bank.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - part of the longest delay of an uplink operation
     - cycles
   * - timeouts of its bank, every context flushed once (section Timeout)
     - 427
   * - operations that the bank took before it, at most five (in U1 to U5, or in U1 and the replay buffer), one cycle and a busy period of 39 each (section Register stages above four banks)
     - 200
   * - its own park behind a drain of its flow, 2 cycles to load and evaluate the context, at most 16 flush steps in 21 cycles and up to 7 of replay
     - 30
   * - total
     - 657

The parks of the operations ahead are counted both in the timeouts and on their
own, so the sum is not tight. As for the access wait bound, it leaves out a
stalled N6 lane, which keeps the bank busy for as long as it stalls, and
timeouts of more than one epoch within the wait, each of whose further flushes
adds its wait, its evaluation and its steps.

A probe accepted at edge p is registered once more beside each lane copy and
writes both copies at edge p + 2, because the write port's select fans out to
256 mask and data pins. A descriptor accepted at edge p + 2 or later sees the new
values. A metrics write takes the shared write port of both copies for one cycle
ahead of a probe, which waits in its skid buffer. A metrics read takes lane 0's
read port for one cycle, in which classifier lane 0 issues nothing. The order of
these accesses against probes is free. The metrics table answers three edges
after the operation is issued. For table 3 the session is index[7:0], and
index[11:8] is ignored.

Clocks, resets and initialization
=================================

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - clock
     - period
     - domain
   * - ``clk``
     - 709.22 ps (1.41 GHz)
     - everything except the bus side of the AHB slave
   * - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
     - bus side of the AHB slave and its half of the crossing

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - mode
     - clocks
     - case analysis
   * - func
     - ``clk`` 709.22 ps, ``hclk`` 2.5 ns
     - ``scan_en`` = 0
   * - shift
     - ``clk`` and ``hclk`` 10 ns (100 MHz)
     - ``scan_en`` = 1

Resets
------

Both resets are active low. ``rst_n`` is asynchronous at the pin and passes a
two-flop synchronizer into ``clk`` and one register that drives the core's reset
tree. The port readies fall, and the tunnel and N6 output stages are reset, from
the synchronizer's output one edge before the core's registers, so no port takes
or offers a transfer while the logic behind it is in reset. ``hresetn`` follows
AMBA and is released on an ``hclk`` edge, so the bus side of the AHB slave uses it directly as a synchronous
reset and it is timed as an AHB input. A transfer in the first cycle after
``hresetn`` rises is therefore taken (finding R10). Each reset is also
synchronized into the other clock. No flip-flop in the block has an asynchronous
reset, because no ASAP7 scan flip-flop has one. Control registers (valid bits,
pointers, credit counters, arbiters, counters) are reset synchronously. Datapath
registers have no reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n`` alone
     - The core is reset. Descriptors and operations in flight inside it are lost without count. Contexts, replay buffers, release queues and credits return to their empty state, and the counters clear. The classifier, access and probe ports are not ready and no valid is driven. The AHB slave answers with ERROR every transfer made while its ``hclk`` copy of the core reset is asserted, and every transfer still waiting for the core when that copy arrives. The crossing's toggles and last-seen copies are held in reset on both sides. When the reset ends, the initialization sweep runs.
   * - ``hresetn`` alone
     - The bus side of the AHB slave is reset. The crossing's toggles and last-seen copies are held in reset on both sides. The core keeps its tables, counters and staged row, and traffic on the other ports goes on. An operation that the core had already accepted completes, its response is discarded, and the core takes no new request until it has finished (the review of the revised rules, case 3).
   * - both
     - Both effects. The sweep runs after ``rst_n`` ends.

The toggles and last-seen copies of the crossing are held in reset while either
reset is active. A reset of one side alone can therefore neither replay a request
nor carry out one that was answered with ERROR (finding R9). The core's error
flag resets high, so a response toggle moved by a reset reads as ERROR. The
request toggle passes one register after its synchronizer in the core, so the
core's synchronized copy of ``hresetn`` arrives no later than a toggle that
``hresetn`` has cleared, and no request is replayed.

Minimum reset lengths
---------------------

A reset must reach both clocks through their synchronizers, clear the core's
valid bits, and hold the crossing's toggles on both sides at the same time. An
asynchronous pulse of length T is captured by a two-flop synchronizer on at least
floor(T / P) - 1 edges of a clock of period P, because the edges at either end may
resolve either way. Two captured edges in each clock are enough for all of this,
so each reset must last at least three periods of the slower clock, 7.5 ns. One
``hclk`` cycle is added as margin, which gives 4 ``hclk`` cycles or 10 ns. In the
core clock 10 ns is 14.1 cycles, rounded up to 16. Each reset must meet both
figures. ``hresetn`` is asserted and released on ``hclk`` edges, so its length is
a whole number of ``hclk`` cycles, and 16 ``clk`` cycles (11.35 ns) then need 5.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset
     - minimum
     - in ``clk`` cycles
     - in ``hclk`` cycles
   * - ``rst_n``
     - 11.35 ns
     - 16
     - 4.54
   * - ``hresetn``
     - 12.5 ns
     - 17.6
     - 5 (whole cycles, as AMBA releases it on an edge)

In short, ``rst_n`` must last at least 16 ``clk`` and 4 ``hclk`` cycles, and
``hresetn`` at least 5 ``hclk`` and 16 ``clk`` cycles. The testbench applies
each reset at this length, alone and with the other,
from a random state and in each cycle of a transfer across the clocks.

Initialization sweep
--------------------

After the core's synchronized reset ends, a sweep of 256 ``clk`` cycles writes
every row of the downlink live state (zero), configuration (zero), path metrics
(zero), uplink live state (expected number 0, unsynchronized, no context) and
reorder slots (zero). The sweep has priority on every memory port. All contexts
are free and the replay buffers and release queues are empty. The
classifier, access and probe ports stay not ready until the sweep ends, and an
AHB transfer made during the sweep waits (``hreadyout`` low) until it ends. The
readies rise one cycle after the sweep ends. A
zero configuration row selects active-standby on access 0 with zero costs,
thresholds and tunnel indices.

AHB crossing
------------

The only crossing between the clocks is the AHB slave. A request (address, write
flag, write data) is held in ``hclk`` registers and announced by a toggle through
a two-flop synchronizer (``atsss_sync``). The core completes it and returns the
read data and error flag in the same way. A register read takes three core
stages after the request is seen (decode, select, merge). All other data that crosses is held
stable while its toggle travels, and is constrained as qualified data with a
maximum delay, not as a false path. The core side keeps its operation state,
which ``hresetn`` does not clear, as described under Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - direction
     - synchronized signal and its stages
     - qualified data
   * - bus to core
     - ``ahb_slave.request_toggle_reg``, through ``regs.request_sync`` then ``regs.request_level``
     - ``ahb_slave.address_reg[9:0]``, ``write_reg``, ``data_reg[31:0]``
   * - core to bus
     - ``regs.response_toggle_reg``, through ``ahb_slave.response_sync``
     - ``regs.response_data_reg[31:0]``, ``regs.response_error_reg``
   * - ``rst_n`` to core
     - ``reset_unit.core_reset_sync`` then ``reset_unit.core_reset_reg``
     -
   * - ``rst_n`` to bus
     - ``reset_unit.core_to_bus_sync``
     -
   * - ``hresetn`` to core
     - ``reset_unit.bus_to_core_sync``
     -

No other signal crosses between the clocks.

Scan and clock gates
====================

The block has full scan: 16 chains on ``clk`` and one on ``hclk``, with ports
``scan_in[16:0]``, ``scan_out[16:0]`` and ``scan_en``. The RTL ties ``scan_out`` low.
The flip-flops are swapped for scan flip-flops before the constraints are read,
and the chains are stitched by location after global placement. Chains 0 to 15
serve ``clk``: its flip-flops are split into 16 strips from west to east, and
each chain runs north then south through its strip. Chain 16 serves ``hclk``. No
chain mixes clocks, none ends on a synchronizer's first stage, and the stitching
removes the RTL's ties on ``scan_out``. The synchronizer flip-flops
are the only ones left out of scan. ASAP7 scan flip-flops have only an inverting
output, so the chains invert along their length. Shift runs at 100 MHz on both
clocks. The lengths of the chains come from the stitched placement.

Every clock gate is ``atsss_clock_gate``, which wraps the kit's ``ICGx1_ASAP7_75t_R``
with its test enable on ``scan_en``, so that the gated registers shift. Gates
serve wide enabled register groups such as the payload delay lines, the egress
FIFOs and the reorder state. The flow's constraints leave ``scan_en`` free, so
that repair sees the gated registers in both modes, and only the sign-off mode
constraints set it by case analysis (finding R16).

Floorplan and clocking
======================

Outline
-------

The core is a 2:1 rectangle with its long edges north and south, routed on M1 to
M7. It was sized at the RTL freeze from the synthesized cell area before the scan
swap plus the macro area, at 63% utilization, with the width snapped to the site
width and the height to a pair of rows. The die has a margin of 1.08 um around
the core. The die limit of 40,280 um2 was set from that outline, so later RTL
keeps it: the core is 280.368 by 140.400 um and the die 282.528 by 142.560 um
(40,277 um2). With the timeout fix the cells fill it to 63.10 % (release run
signoff_release).

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 20 20

   * - macro
     - area (um2)
     - count at 4 banks
     - total at 4 banks (um2)
     - total at 8 banks (um2)
   * - ``fakeram_256x128``
     - 1,404.5
     - 4
     - 5,617.9
     - 11,235.8
   * - ``fakeram_256x64``
     - 702.2
     - 4
     - 2,809.0
     - 5,617.9
   * - ``fakeregfile_128x64``
     - 280.9
     - 12
     - 3,370.8
     - 5,617.9
   * - all macros
     -
     - 20
     - 11,797.6
     - 22,471.7

The plan estimated 14,000 to 15,000 um2 of standard cells at 8 banks (finding
R17). The first trial synthesis at 8 banks gave 43,883 um2 with the macros (see
runs/), well above the plan, which is one reason for the default of 4 banks.

Zones and bank columns
----------------------

- West zone: the four path-metrics macros as two stacks of two against the north
  edge under the probe pins, both with their pins to the east, so that no channel
  of the zone has pins on both sides, and below them the downlink ingress and the
  N6 egress.
- Bank columns, west to east in bank order. Each holds its reorder-slot macro and
  its two live-state macros against the north edge, with their pins facing each
  other across the bank's own channel, and its configuration macro against the
  south edge under the slot macro. The channel takes all the width that the pitch
  leaves after a gap of 6 um between columns: 21.83 um at 4 banks (pitch 52.91
  um), down to the least of 6 um at 8 banks. The bank's logic fills the channel
  and the band between the north and south macros. The downlink live-state macro
  sits above the uplink one, 0.48 um apart, because the upper macro's lowest pin
  lies beside its own bottom supply rail. The pitch must be at least 32 um, and
  the floorplan script stops below it.
- East zone, as wide as the larger of 40 um and its contents at 55% density:
  tunnel egress and its FIFOs in the upper part, access lane 0 ingress in the
  middle, access lane 1 ingress in the south-east corner and the AHB slave in
  the north-east corner.
- The south edge under the east zone, east of the last bank column, is free of
  macros for at least 40 um, in the east half of that edge, for the revision-B
  pins of access lane 1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - macro
     - orientation
     - pins face
   * - reorder slots
     - MY
     - east, the bank's channel
   * - live state, stack of two
     - R0
     - west, the bank's channel
   * - configuration
     - MY
     - east
   * - path metrics, west stack
     - MY
     - east, the west zone's channel
   * - path metrics, east stack
     - MY
     - east, towards bank 0

Macros are placed in R0, MX, MY or R180 only, because their pins are on one
vertical edge on M4. Their y position is a multiple of 0.048 um, on the M4
tracks, and their x position puts the pins under an M5 track. Each macro has a
halo of 2 um, and row pieces shorter than 14 um are removed. A macro is moved
east when its pin edge would lie within 0.3 um of a pair of supply straps, so that
no supply via sits next to its pins. The register file's abstract leaves M4 open
for 0.1 um behind its pins, next to supply rails that end 24 nm from them, so the
layout reads a copy made at run time in which the M4 obstruction reaches the pin
edge, as the other memories' abstracts have it; without it detailed routing left
4,448 violations there (runs/, route_clean). The crossbar buses
run east and west through the band, and on M6 over the macros, whose blockages
stop at M4. The scripts find macros and pins by query and derive all positions
from the core size and ``NUM_BANKS``, so a change of either needs no edit.

The first register stage of each interface is held in a placement region along
its edge at 50% density, and the whole tunnel egress sits in the east one. At 9
or 10 banks the pitch falls below 32 um in an outline of this kind, so those
sizes need a redrawn floorplan.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - interface
     - edge
     - pins
     - note
   * - classifier, 2 lanes
     - west, upper half of the stretch below the path-metrics stacks
     - 260
     -
   * - N6, 2 lanes
     - west, lower half of the stretch below the path-metrics stacks
     - 260
     -
   * - tunnel egress, 2 lanes
     - east, above access lane 0
     - 324
     -
   * - access lane 0
     - east, from 50 um up
     - 130
     -
   * - access lane 1
     - east, lowest 50 um
     - 130
     - revision B: east half of the south edge
   * - probe
     - north, over the west zone
     - 66
     -
   * - AHB-Lite
     - north, over the east zone
     - 113
     -
   * - clocks and resets
     - north, within 4 um of the centre
     - 4
     -
   * - scan
     - south, west half
     - 35
     -

The tunnel and access lane 0 pins share the east edge above the lowest 50 um in
proportion to their counts. Pins on the east and west edges use M4 and M6, and
pins on the north and south edges M5.

Power grid
----------

The grid follows the kit's M1 and M2 rails. Straps of 0.12 um on M5 and of
0.288 um on M6 run at a pitch of 5.4 um, and straps of 0.544 um on M7 at 10.8 um
are the block's supply pins. The M6 to M7 vias use a cut pitch of 0.34 by 0.08
um. Each macro has M5 straps of its own, 0.12 um wide at a pitch of 1.08 um, tied
to its M4 rails and to the M6 straps, because a register file draws about 12 mA
and one strap of the core grid carried too little of it. The macro grid makes no
M6 to M7 vias of its own.

The static IR drop limit of 2% per rail is the block's share of the chip's drop,
since the drops of the levels add. It is measured from the block's M7 supply
pins, and the chip's drop up to those pins comes on top of it. The macros are
taken at 1.6 mW per 256x128, 1.0 mW per 256x64 and 0.8 mW per 128x64 (20.0 mW for
the 20 macros at 4 banks).

Clock tree
----------

The ``clk`` tree is built by the tree builder from the pin in the middle of the
north edge, with the clock wires estimated on M5 and LVT buffers. No trunk is
built by hand, so gated and free branches are balanced together (finding R8). The
macro clock pins hang on the register tree. The targets at the slow corner are at
most 380 ps of insertion and 60 ps of skew, the memory clock pins counted. The
macro inputs have 50 ps of hold on about 2,600 pins at 4 banks (about 4,600 at
8), so the macro clocks may arrive early within the 60 ps window, and the
remaining hold buffers are placed on the macro inputs.

Each memory clock pin has a buffer of its own next to the pin, fed from the net
of the register tree that brings the pin nearest the registers' mean arrival
less 10 ps. The skew limit leaves the memories a window from the latest register
less 60 ps to the earliest register plus 60 ps. Arrivals are taken midway
between early and late, without the OCV derates. The tree stage keeps each
memory 5 ps inside the window on placement estimates. Routing and extraction
move the memories against the registers by up to about 20 ps, mostly on the
long wide wires of the metrics memories, so the closing stage moves a memory
that ends less than 4 ps inside the window on the extracted wires to another
tap, and stops when a memory ends less than 2 ps inside the window at SS or FF.
A memory is never moved later only to come nearer its target, since that takes
hold time from the paths into it. SLVT cells stay at 25%
of the cells or fewer. The ``hclk`` tree serves only the bus side of the AHB slave
in the north-east corner. Revision B keeps the tree buffer for buffer.

Ports and closing
-----------------

Every switching port, clocks aside, has a buffer (BUFx3 SLVT) in its port strip,
and neither the buffer nor the port net is changed by later repair. After detailed
routing a closing stage repairs setup and the hold ends that miss, on extracted
parasitics and with the clock tree and unchanged cells fixed, and reroutes only the
nets that it touched.

Revision B
==========

Revision B moves the 130 pins of access lane 1 into the macro-free stretch of the
south edge east of the last bank column, and raises the classifier and N6
external delays to 370 and 355 ps. The access lane 1 ingress is already in the
south-east corner in revision A, and revision A is held to the revision-B budgets.
The change is made as an ECO on the routed revision-A database. It moves the pins,
reroutes their nets and repairs timing, with the macros and the clock tree
frozen and at most 3% of the standard cells added, resized or moved. It has its
own sign-off configuration, and its netlist is proved equivalent to the RTL in
the same way as revision A's (section Equivalence).

The pins keep their order around the south-east corner, so the lowest pin of the
east edge becomes the easternmost of the south edge. They are spread evenly over
the free M5 tracks from 2 um east of the larger of the last macro's east edge and
the die's centre to 2 um short of the die's east edge, leaving out tracks too close
to an M5 supply strap. Each pin is 0.024 by 0.084 um, as the other north and south
pins. Each port buffer is set under its pin in the bottom rows and legalized with
every other cell fixed, and the port-stage registers stay in their east strip.
Repair then runs on extracted parasitics with no cell moved and the clock nets
left out, and hold is repaired only where an end misses its 3 ps margin. The share
of changed cells counts added, removed, resized and moved standard cells against
revision A's, without fill and taps.

Timing budgets
==============

Stage budget
------------

Timing is signed off at SS, 0.63 V and 100 C with 5% derates on cells and nets,
10% on the macros, and 21 ps of setup uncertainty. The kit's LVT scan flip-flop
(``SDFHx1``) at SS has a clock to output of about 73 to 78 ps at a 20 to 40 ps clock
slew and 3 fF, taken as 80 ps, and a setup of about 30 ps. Below the common point of the clock
tree, the 5% derate on the launch and capture branches costs about 15 ps for
150 ps of divergent tree.

.. list-table::
   :header-rows: 1
   :widths: 44 18 19 19

   * - item (ps)
     - flop to flop
     - macro to flop
     - flop to macro
   * - period
     - 709.2
     - 709.2
     - 709.2
   * - uncertainty
     - -21.0
     - -21.0
     - -21.0
   * - clock to output, derated
     - -84.0
     - -239.8
     - -84.0
   * - setup
     - -30.0
     - -30.0
     - -55.0
   * - clock path derate
     - -15.0
     - -15.0
     - -15.0
   * - left for logic and wire, derated by 5%
     - 532.6
     - 384.2
     - 508.8

A flop-to-flop stage thus has about 530 ps of logic and wire. A stage that starts
at a macro output has about 384 ps, which is why the cost products are computed
from registered configuration data in the stage after it (finding R5). A path
into a macro loses whatever its macro clock arrives early, up to 60 ps. The
tightest such path is edge 1, where the arbitration and the crossbar's transit
across the block drive the configuration macro's address directly, so the
crossbar wires must be buffered for speed.

Port budgets
------------

The external delays are measured from the mean clock arrival at the port
registers. Each input goes only into a register stage at its port, each output
comes straight from a register, and a ready input drives only the
register stage at its port. The inside share is the period less the external
delay. For an input it covers the wire and buffers to the port register with the
setup, and for an output the clock to output and the wire to the pin. The
register's deviation from the mean clock arrival also comes out of it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - interface
     - external (ps)
     - inside (ps)
     - inside, revision B (ps)
   * - classifier in
     - 285 (370 in revision B)
     - 424
     - 339
   * - tunnel egress
     - 460
     - 249
     - 249
   * - access lanes
     - 320
     - 389
     - 389
   * - N6 out
     - 285 (355 in revision B)
     - 424
     - 354
   * - probe
     - 320
     - 389
     - 389
   * - AHB-Lite (``hclk``)
     - 1,000 (40%)
     - 1,500
     - 1,500

Revision A is held to the revision-B classifier and N6 budgets from the first
placement. The tunnel egress is the tightest interface. Its ready input has
249 - 21 - 30 = 198 ps, or 189 ps of logic and wire after the derate, which
reaches the output register's load enable and the FIFO read pointer and nothing
further (section Flow control by credits).

Sustained throughput
====================

Each bank takes at most one downlink request and one uplink operation per cycle,
through separate pipelines and memories, so the two directions do not compete.
The derivation assumes flows spread evenly over B banks, all four input ports
offered every cycle and all outputs ready. The requirement gives figures at 4 and
8 banks only, and at the other accepted counts no throughput is required or
promised.

On the downlink each lane issues in a cycle unless the other lane takes its bank.
The two heads name the same bank with probability 1/B, and the loser's head and
the winner's next descriptor are again independent, so the downlink carries

.. math::

   D = 2 - \frac{1}{B}

descriptors per cycle.

On the uplink each arrival costs its bank one cycle and each held descriptor a
second one for its drain. Let h be the fraction of uplink arrivals that are held
(early). At U arrivals per cycle a bank spends a fraction q = U h / B of its cycles
on drains. A lane's arrival issues unless its bank is draining or the other lane
takes it, so U = (1 - q)(2 - 1/B), which gives

.. math::

   U = \frac{2 - 1/B}{1 + (2 - 1/B)\,h / B}

and a sustained throughput of T = D + U. A blocked lane retries the same bank and
the drains of one context come in runs, so the figure is a first-order estimate.
Any busy cycle that the design spends per held descriptor beyond its drain step
counts as extra h. The estimate also assumes that a bank's release-queue credit
does not hold back an arrival, which holds while the N6 lanes are ready and the
flows are spread over the banks. An arrival that is released counts against the
credit for six cycles, from U1 until it leaves the head of the release queue, and
the busy flag follows the credit one cycle later (section Busy and release
credits). At 4 banks a bank offered such an arrival in every cycle, with its N6
lane taking a descriptor from it in every cycle, therefore takes runs of six
arrivals with three busy cycles after each, two arrivals in three cycles. Above
four banks no rate is promised for one bank, because the lanes also see its busy
flag two cycles late.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - h
     - 0
     - 0.1
     - 0.2
     - 0.3
     - 0.4
     - 0.5
   * - T at 8 banks
     - 3.75
     - 3.71
     - 3.67
     - 3.63
     - 3.59
     - 3.55
   * - T at 4 banks
     - 3.50
     - 3.43
     - 3.36
     - 3.30
     - 3.24
     - 3.19

By the formula the requirement of 3.5 descriptors per cycle at 8 banks is met for
h up to 0.66, and that of 3.2 at 4 banks for h up to 0.47, when each held
descriptor costs one cycle.

The requirement's figures are claimed for the arrival pattern of the sustained
workload of the testbench (``+test=workload``). Each access lane is offered a
descriptor in every cycle. Its flow is drawn at random from eight uplink flows
per bank (flows 128, 133 and so on to 163 of each bank), and any flow may go on
either lane. When the drawn flow owes no number, its next number n is sent with
probability 0.7. With probability 0.3, n + 1 is sent in its place and n is held
back, and n is then sent as the flow's next descriptor, at its next draw on
either lane, a random number of arrivals later. A flow that owes no number is
sent only while its numbers sent run less than ten ahead of its expected number.
The early descriptors are thus the n + 1 of the swapped pairs, and h is
0.3 / 1.3 = 0.23. The throughput is counted over 12,000 cycles, from 400 cycles
after the traffic starts. The formula is no bound for other patterns, because
the busy cycles that a held descriptor costs depend on where its gap fills and
not on h alone.

The workload prints the measured throughput as ``descriptors_per_cycle`` and the
held fraction as ``uplink_held_fraction``. Built at 4 banks (the default) and at 8
banks (the bench's bank-count script, which runs seeds 1 to 8 there), it gives
the figures below, with h of 0.228 at 4 banks and 0.229 to 0.231 at 8
(runs/signoff_lanes_turn_busy.rst, runs/lanes_turn_busy.rst).

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - banks
     - required
     - formula, one cycle per held descriptor
     - formula, two cycles per held descriptor
     - measured
   * - 4
     - 3.2
     - 3.34
     - 3.21
     - 3.269
   * - 8
     - 3.5
     - 3.65
     - 3.57
     - 3.545 at seed 1, 3.537 to 3.555 over seeds 1 to 8

The measurement lies below the first-order estimate, because the uplink bank is
busy for about two cycles per held descriptor and not one. At 4 banks, charged
with two cycles (h doubled), the formula falls below the measurement. The
difference is attributed to the access lanes' three slots: a lane offers all of
them at once, so a slot for another bank can go while one bank is busy, which
the formula's single head per lane does not allow. Above four banks a lane
issues one descriptor a cycle and loses the cycles named in section Register
stages above four banks, so at 8 banks the measurement lies below both
figures. Both requirements are met, with a margin of 0.069 at 4 banks and 0.037
at 8 by the lowest of the eight seeds.

N6 cap at odd bank counts
-------------------------

A flow leaves on the N6 lane of its bank's parity, and an N6 lane carries at most
one descriptor per cycle. At an odd bank count one lane serves (B + 1) / 2 banks
and carries that share of the uplink, so the uplink is capped at

.. math::

   U \le \frac{2B}{B + 1}

which is 1.67 at 5 banks, 1.75 at 7 and 1.80 at 9 (finding R15). At 5 banks the
cap binds for h below 0.22 and holds T at 3.47 there, short of 3.5. Even bank
counts have no cap beyond the two lanes.

8-bank derivative
=================

The block at its planned size, 8 banks and 2,048 flows with 36 macros, is built
from the same RTL in two levels, because flat it needs about 150,000 synthesized
cells and one sign-off level fits about 110,000 on the build machine. The context
bank ``atsss_bank`` is hardened once, and the top ``atsss_8_banks`` places it
eight times beside its own logic. ``atsss_8_banks`` instantiates ``atsss`` with
``NUM_BANKS`` set to 8 and has the block's ports. The bank's number is an input
port, ``bank_index``, which the top ties to the bank's position, because a
hardened block takes no parameter. The 4-bank block ties the same port and
synthesizes to the same netlist as before the change.

.. list-table::
   :header-rows: 1
   :widths: 18 20 14 12 12 24

   * - level
     - contents
     - synthesized cells
     - registers
     - area (um2)
     - sign-off size
   * - ``atsss_bank``
     - one context bank and its four macros
     - 15,953
     - 4,186
     - 4,927.6
     - planned 21,500, held to 32,250
   * - ``atsss_8_banks``
     - ingress, crossbar, egress, metrics with four macros, registers, AHB slave
     - 28,536
     - 10,154
     - 5,823.5
     - planned 25,000, held to 37,500
   * - flat
     - eight banks and the top
     - 156,160
     - 43,642
     - 45,244
     -

The figures are from the first synthesis of both levels (runs/, trial_synthesis_8_banks).
The top's figures exclude the banks.

Targets
-------

The top has one revision. Its pins lie on revision A's edges, and the
classifier and N6 ports are held to 370 and 355 ps, the budgets that both 4-bank
revisions already meet. The other targets are the block's, counted flat across
both levels: setup and hold at SS and FF on the flat netlist with each level's
parasitics, at most 380 ps of insertion and 60 ps of skew from the top's clock
pin to every register and every memory clock pin (56 pins, since each register
file has two), SLVT at most 25% of all cells, M1 to M7 at both levels and the
downlink latency of 8 cycles. The 2% static drop is shared as 1% for the top's
grid and 1% inside each bank. The workload must reach 3.5 descriptors per cycle.

Bank ports and budgets
----------------------

The bank's port budgets split each top-level path that crosses its edge. A
budget is the time outside the bank, from the mean clock arrival at the
registers, so the bank has the period less the uncertainty and the budget. Each
split gives the bank at least its own depth at the first synthesis (ideal clock,
no wires) plus about 30%, and gives the rest to the top.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - ports
     - budget (ps)
     - bank depth at synthesis (ps)
     - path at the top
   * - ``dl_valid``, ``dl_lane``, ``dl_flow``, ``dl_length``
     - 420
     - 157
     - R1 crossbar request, from the ingress registers to the configuration macro's address
   * - ``dl_op*``, ``sweep_address``
     - 320
     - 157
     - table operation and sweep address, wired from registers at the top to the macros' address and data
   * - ``dl_metrics_0``, ``dl_metrics_1``
     - 220
     - 437
     - metrics registers of each lane, broadcast to all banks
   * - ``ul_valid``, ``ul_descriptor``, ``ul_op*``
     - 320
     - 339
     - access request, from the access ingress registers
   * - ``release_pop``
     - 220
     - 442
     - N6 merge, from the buffer beside the bank
   * - ``rst``, ``sweep_active``
     - 250
     - repaired in the bank
     - reset and sweep registers, broadcast
   * - ``bank_index``
     - 50
     -
     - tied at the top, so that its path through ``release_descriptor[11:8]`` is timed as any other
   * - ``dl_result_*``, ``ul_busy``, ``release_valid``, ``release_descriptor``, ``op_done``, ``count_*``
     - 450
     - 110 to 154
     - registered outputs to the egress, the merge buffers and the registers
   * - ``op_read_data``
     - 320
     - 335
     - table read-back to the registers
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - half a period
     -
     - as the block's scan ports

The downlink request inputs leave registers at the top and pass the crossbar
multiplexers, so their hold is checked from a minimum outside delay of 50 ps.
The table operation's flag, table, write bit and data and the sweep address
leave registers at the top (the crossbar's operation registers, the held
register of the operation above four banks and the reset unit's sweep address
or its eastern copy) with no gate between, and reach the macros' address, data
and write pins through one gate in the bank, so their hold is checked from 0
and the bank's hold repair puts its buffers in front of those pins. The top
only wires these inputs, so they take 320 ps outside, the figure of the access
requests, which leaves the bank the room for those buffers. The top's hold
repair sees the bank's hold checks in its timing model, and the flat timing
check covers both levels. In the shift mode every port has half the 10 ns
period, the downlink request inputs keeping their 50 ps bound.

``release_valid`` leaves a register, passes the merge buffer beside the bank and
returns as ``release_pop`` into the release queue's head in the same cycle, so the
two budgets share one path: 154 ps in the bank, then the buffer's gate and wires,
then 442 ps in the bank. That leaves the top about 60 ps, and the merge buffers
are placed at the bank's pins.

The bank's clock enters at one pin. Its tree reaches the bank's registers and its
six memory clock pins, held in the bank's own window. Its insertion is 163.4 ps
at SS (mean register arrival) on the extracted 36.288 um bank, with 23.6 ps of
skew among its registers (runs/, signoff_bank_narrow). The
top's tree places each bank's clock pin that much ahead of its own registers, as
the clock tree paths of the bank's model give it, and balances the banks against
its own registers and the four metrics memories. The bank's scan flops form two
chains, from ``scan_in[i]`` to ``scan_out[i]``, and the top's 17 chains pass
through them.

Floorplan count
---------------

The top is a 2:1 outline with its long edges north and south, at 63% starting
utilization counted flat: all cells and macros of both levels over the top's
core of 380.16 by 190.08 um (72,260 um2).

The plan's first arrangement, two rows of four banks about a crossbar channel,
was counted and placed first. The slot macro (256x128) is 84 um tall with its
pins on one vertical M4 edge, so it cannot lie on its side and a bank is at
least about 87 um tall. Two rows then leave a channel of about 16 um, into which
about 6,400 bank pins and the west-east buses must turn. At placement the worst
cut carried 3,478 nets against 3,128 tracks, and global routing found 57% of the
die over capacity, 867% at the pin edges (runs/, placement_8_banks_two_rows).

The bank is therefore a column as tall as the top's core, 36.288 by 190.08 um
(6,898 um2), with its 801 signal pins on M4 along its long east edge, and the top
is one row of eight columns in pairs that face a shared channel, the west zone
with the path-metrics memories and the east zone with the egress, access ingress
and registers. The banks route their signals on M1 to M5 and keep their grid at
or below M5, and the top's buses run west and east over the banks on M6, about
2,970 tracks of which 2,537 are free of straps. The buses that must cross a bank
are counted per bit as follows, against the nets that placement measured:

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - bus
     - bits
     - direction
   * - path metrics, both lanes
     - 128
     - west zone to every bank
   * - downlink requests and grants
     - 62
     - west zone to every bank
   * - table operation (data, table, write, flow, strobes)
     - 91
     - east zone to every bank
   * - downlink results, two lanes
     - 68
     - banks to the east zone
   * - payload delay lines, two lanes
     - 256
     - west zone to the east zone
   * - access issue buses, two lanes (three slots of 128 bits before commit 7867151)
     - 268 (768)
     - east zone to every bank
   * - N6 release, two lanes
     - 256
     - merge buffers to the west zone
   * - table read data and done, one bus collected beside the banks (a bus from each bank before)
     - 72 (520)
     - banks to the register unit

The sum over the easternmost bank was about 2,150 bits with the slot broadcast,
and placement measured 3,100 to 3,250 nets there even with room (runs/,
placement_8_banks_column_bank), against 2,537 tracks. The top's placed cells,
9,034 um2 with scan and repair, also overfilled the 9,933 um2 of rows that the
zones and channels left beside banks 39.744 um wide, so the top's units spread
along the whole row. The access issue buses of commit 7867151 took about 500
bits off the count, and placement measured 5,448 nets over the easternmost bank
with the rows still 98% used (runs/, placement_8_banks_issue_buses).

The bank was then narrowed to 36.288 um, where it still closes with about 79% of
its rows used, which gives the top about 5,300 um2 more rows, and the N6
release, the table read data and the counter words are collected beside the
banks (section Register stages above four banks). With the zones' units guided
to their zones and the scan enable split by zone, placement measured 1,435 to
2,163 nets over a bank, 85.3% of the free M6 tracks at most (over bank 5), with
the top's rows about 51% used (runs/, placement_8_banks_narrow_bank, corrected in
route_8_banks_first). Global routing
then overflowed in the north band, the top 45 um of the core, where every bank
had its downlink request, path-metrics and result pins, so the bank's downlink
request pins are spread evenly among its counter pins, which go only to the
channel beside the bank, over the north 74 um of its edge. The east edge's pins
are spread evenly over its height in revision A's order, the payload delay
lines run between 64 and 125 um, clear of the release and uplink request pins,
each N6 member's descriptor bits stand in four slices up its release pins, the
downlink results pass an OR chain along the row, and the AHB-Lite pins are
packed over the east zone. Global routing then finishes with 511 tracks over
the router's adjusted capacity, all within free tracks, and detailed routing
ends without a violation (runs/, route_8_banks_first). The top's setup still
misses after routing, so its pin table is not yet written.

Register stages above four banks
--------------------------------

Paths that cross the 380 um core in one cycle get a register stage when
``NUM_BANKS`` is above 4. At 4 banks the block is as released and its
synthesized netlist is unchanged.

- Access requests. Each access port's request passes a register stage before
  its slots, so that the port's budget ends at that register and the uplink
  issue choice starts from registers. The port's ready comes from a register,
  and a second register takes the request that arrives while the first one
  waits for the slots, so a request can pass in every cycle. The stage adds one
  cycle from the port to the slot.
- Access lanes. The banks no longer see the access slots. Each lane issues at most
  one descriptor a cycle on a bus of its own: the 128-bit descriptor and, for each
  bank, one bit for a first issue and one for a follow-on, so a bank ORs two bits
  and compares no bank number. Every bank reads both buses. The issue is chosen at
  the access ingress one edge ahead, from the slots that stay after the edge and
  the arrival written at it. A lane issues its oldest slot that is the oldest of
  the lane's slots for its bank and whose bank's busy flag had not stood for two
  cycles in the cycle before, since the flags are registered at the ingress. An
  issue chosen on a flag reaches the bank two cycles later, when a busy spell of
  one cycle, such as a drain step, is over, so a lane avoids a bank only from the
  second cycle of a busy period. A bank that has turned busy can therefore be
  offered issues in the first three cycles of its busy period, which it rejects
  like any other. A bank takes an issue when it is free and has no table operation
  pending, and the take is registered at the ingress, which learns the outcome two
  cycles after the issue. Meanwhile the lane may issue its next slot for the same
  bank (a follow-on), which the bank rejects when it rejected the lane's issue
  before, so a younger slot of a lane never overtakes an older one. The two lanes
  first settle their kept slots: they never issue to one bank in one cycle, the
  lower sequence number of one flow goes first, otherwise the bank's turn decides,
  and the losing lane issues to another bank. The rule between the lanes for one
  flow (section Access lanes and bank arbitration) is kept by a wait. Each
  request carries, from the edge at which its port took it, one bit for each
  slot of the other lane that holds a request taken no later, and the number of
  requests in the other lane's request stage that were taken no later. Both
  follow the other lane's stage as it writes its slots, so a request keeps them
  through its own stage into its slot, and two requests taken at the same edge
  each count the other. A slot is not usable while the other lane holds a
  request of its flow ahead of it in the ports' order, in a slot (also one whose
  issue is in doubt) or in the first register of its request stage, or any
  request of its flow taken no later in the second register, whose number is not
  compared. Otherwise a rejected issue of the lower number would let the other
  lane's higher number reach the bank first once it is free, and with the numbers
  16 or more apart the lower one would be dropped as late. The order of each pair
  of slots of the two lanes by sequence number is registered when either slot is
  written, from the arrival's key, and the arrivals' numbers are compared
  directly. The wait is registered with each slot's free flag, from the slots
  after the edge, and a slot taken at the edge no longer counts. An arrival
  written at the edge is issued only when its lane issues no kept slot, the
  other lane's kept pick leaves its bank free and the arrival has no such wait.
  Two arrivals offered to one bank go by the turn, which then flips, also for
  equal numbers of one flow, and of one flow the one that must wait for the other
  does not go, which leaves the turn unchanged. That flip is taken a cycle later
  from registered terms of the meeting, and the next choice reads the turn with
  it applied, so the turn behaves as if it had flipped at the edge. A request waits only for requests taken before
  it, or at the same edge with a lower number, so the waits follow the ports'
  order and cannot deadlock. The choice keeps each slot's bank as one bit a built bank, written with the slot, and each slot's free flag
  registered from the busy flags with the bank of the slot after the edge. Each
  lane's picks are found for both answers of the banks to its issue of two cycles
  before, and the answer, which crosses the row late in the cycle, selects between
  them. A lane's slot bits name its kept pick, or else the slot written at the
  edge, since without an issue its issue bits and valid mask them, and the
  descriptor multiplexer takes its select from four copies of them. Since the
  lanes never issue to one bank in one cycle, a bank keeps no turn of its own for
  the uplink.
- Downlink requests. The grants to the two lanes are worked out in the west
  zone, beside the lanes. Each bank sets its own table operation flag in the
  cycle that the pending flag is set, and picks its valid, lane, flow and
  length beside itself from the requests without the operation's mask, which the
  flag then overrides, so neither the flag nor the grant crosses the row and
  back in one cycle. Each bank's pick takes a copy of the bank's turn, which
  toggles with the grant logic's. Each lane registers whether a credit is left together with
  its credit count.
- Reset. The core reset passes one more register in each zone, beside each bank,
  for each zone's output stages and for the sweep, so that no register drives the
  whole row. Every register takes the stage and leaves reset on the same edge,
  one cycle later than at 4 banks; the sweep starts and the readies rise one cycle
  later after ``rst_n`` rises, and the minimum reset lengths do not change.
  After ``rst_n`` falls, the tunnel and N6 valids are low one edge later than at
  4 banks, and the readies fall as at 4 banks. The eastern half of the banks
  takes the sweep from a copy of its registers, which counts as the original.
- Credits. The returned credit is registered once more between the tunnel
  egress and the classifier lane. Each lane then holds 11 credits against an
  egress FIFO of 10 entries, so a lane still issues every cycle while
  ``tun_L_ready`` is high, and the downlink latency stays 8 cycles.
- N6 lanes. The egress registers its room signal and has a third skid entry for
  the beat that the older signal lets through. The arbiter applies the room
  signal after its round-robin search, and a lane still carries one descriptor
  every cycle while ``n6_L_ready`` is high. Each member's buffer stands beside
  its bank, and the granted descriptor passes an OR chain from the lane's
  eastmost member to the egress, so one 128-bit bus a lane crosses each bank.
  At most one grant bit of a lane is set, so the chain gives the arbiter's value.
- Table operations. Each bank's done pulse and read data are registered beside
  the bank. The read data, masked by its own done register, is ORed with that of
  the other bank of its channel, and the channels' words are ORed beside the
  register unit, so one 64-bit bus a channel crosses the row in place of eight.
  One table operation is outstanding in the block at a time and an idle bank
  answers zero, so at most one bank drives a word in a cycle. The done pulses are
  registered at the register unit, which still waits for the bank that it
  addressed, and so is the path metrics' done pulse, whose read data holds until
  the next operation. A table operation, the path metrics' too, completes one
  cycle later than at 4 banks, with the same handshake. The operation's data is
  held from the issue in three registers, one for the banks' downlink tables,
  one for their uplink tables and one for the path metrics, since the register
  unit keeps the row still until the operation ends and the path metrics write
  it a cycle after the issue.
- Counter reads. The counter snapshots stand beside their banks and take their
  bank's copy of the reset. A read registers its word select beside each bank,
  each channel ORs its two banks' words, and the register unit ORs the channels'
  words one cycle after the select state, in a gather state of its own. Every
  register access passes that state, so it takes one clk cycle more than at 4
  banks, within the same AHB handshake.
- Downlink results. Each bank's result, masked by its valid and lane, is ORed
  into a chain from bank 0 eastward to the egress, one 32-bit word a lane, so
  that one 64-bit bus crosses each bank in place of the results of every bank
  west of it. A lane sends one request a cycle and its latency is fixed, so at
  most one bank returns a result to a lane in a cycle, and the chain gives the
  same value as the OR of the 4-bank block. No register is added.

The uplink timeout bound of 2,048 to 2,564 cycles is counted in the bank from
the hold at U4 and does not change, since a bank still takes at most one arrival
a cycle and only when it is free. At 8 banks the workload reaches 3.537 to 3.555
descriptors per cycle over seeds 1 to 8, against 3.630 with the single-cycle
arbitration, because
a lane issues one descriptor a cycle and cannot catch up after a cycle lost to a
busy bank or to the other lane.

The wait in the access lanes comes before the hold. An uplink descriptor is held
at U4 at the earliest 5 cycles after its acceptance at the access port, against
4 at 4 banks, where it is written into a slot at acceptance and its bank can
grant it in the same cycle. It waits longer while its bank is busy and while the
bank takes other operations first. Provided that the N6 lanes take a descriptor
from the bank in every cycle, as for the timeout bound, each busy period of a
bank lasts at most as follows.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - busy period
     - cycles
   * - timeouts with every context flushed once, from the expiry to the last flush step (section Timeout)
     - 427
   * - an arrival parked twice, two parks of 9 cycles and 16 flush steps in 21 cycles
     - 39
   * - a drain of 15 held descriptors, four steps in five cycles
     - 19
   * - a low release credit after the bank's own steps
     - 3

Above four banks the lanes see a bank's busy flag two cycles late, so their first
issue reaches a bank two cycles after it turns free. An issue that reaches a bank
in the first three cycles of its busy period, or in a busy spell of one cycle, is
rejected, together with a follow-on behind it, and the slot is offered again two
cycles after its issue. An arrival that meets the other lane's
pick waits a cycle. Each operation that
a bank takes ahead of the descriptor therefore delays it by at most 44 cycles
above four banks (one in the bank, 39 of busy period and 4 to the next take) and
by 40 at 4 banks, where the bank arbitrates against its own flag and grants in its
first free cycle.

At 4 banks the descriptor has a slot from its acceptance, behind at most two
older slots of its lane for its bank. By the turn the other lane goes first at
most once before each of the three, so at most 5 operations go ahead of it.
Above four banks the request stage can accept it into its second register while
the first register and the three slots are full, so two slots of its lane must
leave before it has one. Each of them leaves after at most one run of its own
bank's timeouts, and only then can the descriptor's bank start the run that it
waits for. Four descriptors of its lane and itself are taken in order. The other
lane goes first at most once before each of the five, and once more for each of
the two arrivals that its lane writes while it waits, since the other lane's
kept pick goes ahead of an arrival without the turn. At most 11 operations go
ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - part of the longest wait, from acceptance to the hold at U4
     - 4 banks
     - above four banks
   * - request stage
     - 0
     - 1
   * - timeouts of the banks of the slots ahead, until two slots have left
     - 0
     - 427
   * - timeouts of its own bank
     - 427
     - 427
   * - bank seen free after each run of timeouts
     - 0
     - 8
   * - operations ahead, 5 of 40 cycles or 11 of 44
     - 200
     - 484
   * - landing to the hold at U4
     - 4
     - 4
   * - total
     - 631
     - 1,351

The bound leaves out four things. A stalled N6 lane keeps the bank's release
credit low, and the bank busy, for as long as it stalls. The descriptor waits for
every descriptor of its flow that the other lane took before it, and for a lower
number taken at the same edge (the wait between the lanes above), one operation
each. Each uplink table operation of the bank goes
ahead of every arrival and costs up to 44 cycles. A context whose held slots
expire in different epochs during the wait is flushed once for each, and every
flush after the first adds its wait, its evaluation and its steps. The first three
hold a descriptor without limit for as long as they go on.

A descriptor that is released at its own decision, and not held, shows its wait
at the ports. The testbench checks every such descriptor, from its acceptance to
its transfer on its N6 lane, against the bound of the built size plus the
allowance for the release path (section Timeout), when both N6 lanes have been
ready throughout.

Power and drop
--------------

The bank's grid is its M1 and M2 rails and M5 strap pairs, which with the
memories' own M5 straps are its supply pins. The top's M6 and M7 straps run over
the whole core and join the banks' M5 straps where they cross. Each level is
held to 1% static drop.

Verification
============

Reference model
---------------

The specification and a reference model come before the RTL. The reference model
is a transaction-level model of the block in the testbench, written from this
specification and the interface specification by an engineer other than the RTL's
author. It predicts, for each flow, the tunnel descriptors (sequence number,
access, tunnel index) and the uplink releases in order, and the counters and
table rows that the register map returns. It fixes latency only where the
specifications do: the eight-cycle downlink latency without contention and the
timeout window of section Timeout. Where an order is left free, it accepts
every allowed outcome.

Models of the protocol
----------------------

The reorder protocol and the bank pipeline are model-checked in Murphi (rumur)
at the smallest size at which requests collide, and ``make model`` runs the
checks. The message model covers two flows on one context, arrivals in any
order, losses and duplicates, the timeout, give-up and replay, flow setup, and a
core reset with resynchronization. The pipeline model covers one bank edge by
edge with all its tables, both forward stages with their bypass, slot accesses at
edge 5, drains, timeouts, replays and table operations. Both check ownership,
data, order, loss, deadlock and the bounds of the replay buffer and the release
queue. The checks of the specified rules pass. Each unfixed rule has a check that
must fail on its property, which shows the counterexample.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - rule or run
     - outcome
   * - messages-traffic, messages-events
     - specified rules, with duplicates and a loss, or with a setup or a reset
     - pass
   * - pipeline-uplink, pipeline-uplink-contexts, pipeline-uplink-events, pipeline-downlink
     - specified rules of the pipeline
     - pass
   * - messages-window-16, pipeline-window-16
     - a window of 16 (finding R1)
     - fails as expected
   * - messages-release-beyond, pipeline-release-beyond
     - an arrival beyond the window released while the flow holds (finding R2)
     - fails as expected
   * - messages-zeroed-expected, pipeline-zeroed-expected
     - the sweep clears e without an unsynchronized bit (finding R11)
     - fails as expected
   * - messages-expected-duplicate
     - an arrival at distance 0 released while its slot holds it
     - fails as expected
   * - pipeline-replay-3
     - a replay buffer of three while U1 proceeds
     - fails as expected
   * - pipeline-downlink-bypass-2
     - a bypass of two updates
     - fails as expected
   * - pipeline-waiting-u1
     - U1 waits behind a parked arrival, a replay buffer of three, as built
     - pass
   * - pipeline-waiting-u1-replay-2
     - the same with a replay buffer of two
     - fails as expected
   * - pipeline-early-read, pipeline-early-read-contexts, pipeline-early-read-events
     - as built, with the context row read at U2 and the decision ahead applied at U3
     - pass
   * - pipeline-early-read-unforwarded, pipeline-early-read-compare
     - the row read at U2 with nothing applied, judged by the rules or against the table
     - fails as expected

The models scale the sequence space to 32 and a context to 4 slots, and leave out
cycle timing in the message model, and the crossbar, the N6 arbiter, steering,
the credit difference and the counters in the pipeline model. The models' own
notes give the scaling, the state counts and the run times. Two rules of this
specification come from them: the duplicate at distance 0 (section Reorder rules)
and the depth of the replay buffer. The pipeline model checks both the
arrangement in which U1 proceeds behind a parked arrival, which needs four
entries, and the one built, in which U1 waits and three suffice. For the built
arrangement it leaves out that a park also removes the bank's own steps in U2 and
U3 and requests them again, that U1 moves one edge later after the last replay,
and the flush engine's step count and the wait before a timeout.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - content
   * - ``+test=workload``
     - sustained workload at the built size, printing the throughput, the downlink latency without contention and the held fraction h, and failing below 3.2 at 4 banks or 3.5 at 8
   * - ``+test=steering``
     - all modes with probe-written metrics, weighted load balancing over a long sequence, one flow on both lanes on consecutive cycles
   * - ``+test=reorder``
     - the reorder rules, the cases of findings R1 to R3 and of the review of the revised rules, context exhaustion, flow setup while held
   * - ``+test=ahb``
     - register map, errors, table rows, configuration rewritten under traffic, counters and snapshot
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic and in each cycle of an AHB transfer
   * - ``+test=reset_bus``
     - ``hresetn`` alone in mid-traffic, an access in the first cycle after it, an operation in flight
   * - ``+test=reset_both``
     - both resets at their minimum length from a random state
   * - ``+test=backpressure``
     - random ready on the tunnel and N6 ports, credit and FIFO limits, run with seeds 1 and 2
   * - ``+test=back_to_back``
     - one flow's arrivals on consecutive cycles and on both lanes while its context is allocated, filled, drained and freed, two flows of a bank interleaved cycle by cycle, all 16 contexts in use, flow setups and reads at every offset behind a hold, and f:E+16 on one access lane one edge after f:E was written to the other lane's second slot while a drain step rejects f:E's issue, with either lane holding f:E, where f:E must still go first
   * - ``+test=counterexamples``
     - the two counterexamples of the Murphi models: the replay depth (e held back, e+20, e, e+2, e+3 on consecutive cycles) and duplicates of a held number around its timeout, then the cases of ``+test=lanes_one_flow`` and those of ``+test=lane_turns``
   * - ``+test=timeout_burst``
     - all 16 contexts of a bank timing out in one epoch with 15 held descriptors each and both access lanes offering, in four banks at four points of the epoch, with every context served whole within the timeout window, in free order, once more with three arrivals beyond the window offered just before the expiry, and a timeout beside a flow whose every arrival is parked, each release checked against the timeout window
   * - ``+test=lanes_one_flow``
     - run at the end of ``+test=counterexamples`` and on its own, one flow on both access lanes: a pair taken in one edge behind another flow's slot of its lane, at a draining bank with either lane's turn and at an idle bank, a pair one to seven edges apart while the bank drains, and 64 numbers of a flow in permuted blocks of 16 on lanes chosen at random, where the design must release every descriptor that the reorder rules release when applied in the order the access ports took the arrivals
   * - ``+test=lane_turns``
     - run at the end of ``+test=counterexamples`` and on its own, the access lanes' turn at the first and the last bank after a core reset: an equal pair of one flow, pairs of different flows and two more equal pairs at one edge, whose winners must alternate from lane 0, and a pair written while one lane issues an older slot for another bank, after which the lane that went second must win
   * - ``+test=xcheck``
     - a four-state run, started by the project's four-state script, in which no control output is unknown after reset

Surviving mutants
-----------------

The sign-off mutant check leaves two control mutants alive. Neither changes what
is seen at the ports under the clocks and reset lengths of this specification,
so no testbench case can catch them. Both are proved equivalent by proofs of the
project's own, which ``make mutant_proof`` runs together with a variant of each
that must fail.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - outcome
   * - ``atsss_bank_ul``, the U2 payload register loaded on every move out of U1, not only for an arrival
     - Proved equivalent by ``tests/mutants/payload_enable.sh``. A table operation in U1 carries the payload of the last arrival, which U2 already holds, and U3 reads U2's payload only for an arrival at offset 0, which either brought its own payload from U1 or waits parked while U1 is held. The proof builds the bank with both enables and shows that U3 never reads U2's payload after a load that only the wider enable made. It holds ``scan_en`` at 0, as the equivalence proof of the netlist does, and leaves the context table and the macros' read data free. With ``scan_en`` free it fails, because in shift mode U3 loads U2's payload on every cycle.
   * - ``atsss_regs``, the request data loaded on every cycle except the one in which a new request is seen
     - Proved equivalent by ``tests/mutants/request_data.sh``, in two parts. The decode stage, the only reader of the data, then reads a sample taken one core cycle earlier. The first part builds the AHB slave, the reset unit and the core's half with both clocks free apart from their ratio (three or four ``clk`` edges in each ``hclk`` period), synchronizers that may take a change one edge late, ``rst_n`` held for at least 16 ``clk`` edges and ``hresetn`` for at least 5 ``hclk`` edges, both asserted at the start, the sweep taken as any length of 16 cycles or more, and every AHB and bank input free. It shows that the slave never loads its request data between the core edge before a new request and the edge that takes it, and that the core has taken every request up to the toggle while the slave waits in its data phase, unless a reset holds the core. The second part builds the core's half twice, the second copy with the change, with every input free except that the data holds still over the edge before a new request, and shows every output alike. Every register starts at zero and ``scan_en`` is held at 0. The first part fails when ``hresetn`` may last a single ``hclk`` edge, and the second fails on a copy that loads the data one cycle after the request is seen.

Equivalence
-----------

The netlists of the layout are compared with the RTL with ``scan_en`` held at 0
and without ``scan_out``, which the RTL ties low and the chains drive only after
placement. The shift mode is left to the scan shift of the placed netlist. The
project proves the placed netlist, the ECO stage's netlist and revision B's final
netlist against the reference synthesis of the RTL, from reset. Sign-off proves
each revision's final netlist equal to the synthesized netlist (its equiv check)
and compares it with the RTL (its rtl check), where any compare point that the
proof leaves undecided rests on random runs.

In the release run signoff_release the project's three proofs decided every
compare point, and sign-off's equiv check proved both final netlists in full.
Sign-off's rtl check is not a full proof: 48 of its 80,597 compare points, bits 6
to 12 of the downlink cost products ``r3_product_0`` and ``r3_product_1`` in all
four banks, rest on 64 random runs of 20,000 cycles, which found no difference,
in both revisions.

Measured figures
----------------

Rows that name the release 1.1 run come from runs/signoff_release_1_1.rst, the
others from the release 1.0 run of runs/signoff_release.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - figure
     - source
     - value
   * - sustained throughput at 4 banks
     - ``+test=workload`` in sign-off's bench, runs/signoff_port_order.rst
     - 3.269
   * - sustained throughput at 8 banks
     - ``+test=workload`` built at 8 banks (``make bench_8_banks``), runs/lanes_turn_busy.rst
     - 3.545 at seed 1, 3.537 to 3.555 over seeds 1 to 8
   * - held fraction h of the workload
     - ``+test=workload``, runs/signoff_lanes_turn_busy.rst, runs/lanes_turn_busy.rst
     - 0.228 at 4 banks, 0.231 at 8 (seed 1)
   * - downlink latency without contention
     - ``+test=workload``, release run
     - 8 cycles
   * - latest timeout release, every context of a bank at once, from acceptance
     - ``+test=timeout_burst``, release run
     - 2,496 cycles
   * - synthesized cells at 4, 6 and 8 banks
     - first trial synthesis (see runs/)
     - 81,307, 114,153 and 142,394
   * - placed cells at 8 banks, without tap cells
     - first placement (see runs/)
     - 171,991
   * - synthesized cells and registers at 4 banks, released RTL
     - synthesis in the release run signoff_release
     - 83,500 and 25,790
   * - standard cells after scan, port buffers, hold repair and routing
     - release run signoff_release
     - 111,921, 9.05 % of them SLVT
   * - scan chains
     - chain report and floorplan check of the release run
     - 17 chains, 25,780 scan flip-flops, 81 to 1,607 in a chain
   * - setup slack at SS of the forward stage and the cost products
     - the final timing report of the release run, extracted
     - met, the worst product path at +14.4 ps among the 20 worst paths (the worst +3.4 ps), the forward stage outside them
   * - congestion
     - global and detailed routing of the release 1.1 run
     - 72 tracks over capacity on 71 gcells, nearly all one track over, in the bands between the macro rows and over the macros (146 over bank 2's column in release 1.0), then 0 router violations
   * - insertion delay and skew at SS, memory clock pins counted
     - the project's clock check in the release 1.1 run, extracted
     - 288.9 ps and 48.0 ps (30.8 ps at FF)
   * - clock latency and skew at SS, registers only
     - sign-off of revision A in the release 1.1 run
     - 260.9 ps and 41.4 ps
   * - static IR drop
     - sign-off of revision A in the release 1.1 run
     - 1.49 % (10.4 mV) on ``VDD`` (1.76 % in release 1.0), an estimate: the macros at their Liberty views and the estimates of section Power grid, the activity from a simulation without cell delays
