========================================
Cornflower-ATSSS interface specification
========================================

This is what the block ``atsss`` shows at its ports and registers: the ports, the
descriptor and table formats, the register map, the timing of each handshake, the
behaviour of each reset, and the outcome wherever two requests meet on one flow,
row or resource. The rules of steering and reorder themselves are in the
specification, sections Downlink steering and Uplink reorder.

Ports
=====

Each input goes only into a register stage at its port (a skid buffer or an
input register), and each output comes straight from a register. A ready input
drives only the register stage at its port. L is the lane, 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 9 57

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709.22 ps
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``cls_L_valid``
     - in
     - 1
     - ``clk``
     - classifier descriptor valid
   * - ``cls_L_ready``
     - out
     - 1
     - ``clk``
     - classifier lane ready
   * - ``cls_L_desc``
     - in
     - 128
     - ``clk``
     - downlink descriptor
   * - ``tun_L_valid``
     - out
     - 1
     - ``clk``
     - tunnel descriptor valid
   * - ``tun_L_ready``
     - in
     - 1
     - ``clk``
     - queue manager ready
   * - ``tun_L_desc``
     - out
     - 160
     - ``clk``
     - tunnel descriptor
   * - ``acc_L_valid``
     - in
     - 1
     - ``clk``
     - uplink descriptor valid from access L (0 is 3GPP, 1 is non-3GPP)
   * - ``acc_L_ready``
     - out
     - 1
     - ``clk``
     - access lane ready
   * - ``acc_L_desc``
     - in
     - 128
     - ``clk``
     - uplink descriptor
   * - ``n6_L_valid``
     - out
     - 1
     - ``clk``
     - released uplink descriptor valid
   * - ``n6_L_ready``
     - in
     - 1
     - ``clk``
     - N6 side ready
   * - ``n6_L_desc``
     - out
     - 128
     - ``clk``
     - released uplink descriptor, unchanged
   * - ``prb_valid``
     - in
     - 1
     - ``clk``
     - probe result valid
   * - ``prb_ready``
     - out
     - 1
     - ``clk``
     - probe port ready
   * - ``prb_data``
     - in
     - 64
     - ``clk``
     - probe result
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - ``hclk``
     - AHB-Lite select, direction, bus ready
   * - ``haddr``
     - in
     - 32
     - ``hclk``
     - address, of which only ``haddr[11:0]`` is decoded
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, of which only 2 (32 bits) is legal
   * - ``hburst``
     - in
     - 3
     - ``hclk``
     - ignored
   * - ``hprot``
     - in
     - 4
     - ``hclk``
     - ignored
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer done
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 17
     -
     - chain inputs, 16 chains on ``clk`` and one on ``hclk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs, tied low in the RTL and driven by the stitched chains

In the functional mode ``scan_en`` must be held low. The external delay budget of
each interface is given in the specification, section Port budgets.

Descriptor formats
==================

Downlink descriptor, 128 bits, on ``cls_L_desc``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [11:0]
     - flow, with the bank in [11:8] and the flow within the bank in [7:0]
   * - [19:12]
     - session
   * - [33:20]
     - length in bytes, 0 to 16,383
   * - [127:34]
     - opaque, carried unchanged

Tunnel descriptor, 160 bits, on ``tun_L_desc``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [127:0]
     - the downlink descriptor, unchanged
   * - [143:128]
     - sequence number of the flow
   * - [144]
     - chosen access (0 3GPP, 1 non-3GPP)
   * - [159:145]
     - tunnel index of the chosen access

Uplink descriptor, 128 bits, on ``acc_L_desc`` and ``n6_L_desc``. It leaves on N6
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [11:0]
     - flow
   * - [27:12]
     - sequence number stamped by the peer
   * - [127:28]
     - opaque

Probe result, 64 bits, on ``prb_data``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [7:0]
     - session
   * - [8]
     - access
   * - [15:9]
     - ignored
   * - [31:16]
     - RTT, unsigned
   * - [39:32]
     - loss, unsigned
   * - [63:40]
     - ignored

A probe writes the RTT and loss of its session's access into both lane copies of
the path-metrics table, as one 32-bit half of the row with the upper byte zero.
All 256 sessions exist at every bank count.

Handshakes
==========

Streams
-------

The stream ports use valid and ready. A transfer takes place at each rising
edge of ``clk`` at which valid and ready are both high. The block, as a sender,
raises valid only from a register, holds valid and the data unchanged until the
transfer, and does not make valid depend on ready. Its ready outputs are registered
and may fall in any cycle. As a receiver the block takes whatever is on the data
inputs at the transfer edge and does not rely on the sender holding them before it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - interface
     - timing
   * - classifier
     - ``cls_L_ready`` is low in reset and during the sweep, and falls when the lane's skid buffer fills while it waits for one of its egress credits (10, and 11 above four banks), for its bank, or for lane 0's metrics port (lane 0 only). The skid buffer holds one descriptor beside R0, so with its tunnel stalled a lane takes its credits plus two. A descriptor of a built bank accepted at edge 0 is offered on ``tun_L`` (same L) from edge 8 when no other request delays it. Descriptors leave each tunnel lane in the order they were accepted on the classifier lane of the same number. A descriptor of a bank that is not built is accepted, dropped and counted in DL_UNBUILT, and produces no tunnel descriptor.
   * - tunnel egress
     - ``tun_L_ready`` may be low in any cycle. It drives only the output register (R8) and the read side of the FIFO of 9 entries (10 above four banks). No descriptor is lost or repeated while it is low, and the classifier lane stops once its credits are spent. With ready held high a lane carries one descriptor per cycle.
   * - access lanes
     - ``acc_L_ready`` is low in reset and during the sweep, and falls only when all three slots of the lane's buffer are full. Above four banks it falls only when the three slots and both registers of the request stage are full. A slot is free again two edges after its grant is decided. A descriptor of a bank that is not built is accepted, dropped when it is the lane's oldest slot, and counted in UL_UNBUILT.
   * - N6
     - A flow's descriptors leave on lane ``bank[0]`` of the flow, in sequence order and without duplicates. Descriptors of different flows interleave in any order. ``n6_L_ready`` drives only the output register and its two skid entries. It may be low in any cycle, and the banks behind it then stop releasing once their release queues fill.
   * - probe
     - ``prb_ready`` is low in reset and during the sweep. A probe accepted at edge p writes both copies of the path-metrics table at edge p + 2. An AHB metrics write takes the write port first and delays the waiting probe, and any probe behind it, by one edge.

The uplink latency from an access lane to N6 is not fixed. An early arrival is
held until its gap is filled or given up. When nothing fills the gap below it
and its N6 lane is ready, a held descriptor leaves within the timeout window of
the specification, section Timeout.

AHB-Lite
--------

The slave decodes ``haddr[11:0]`` in an address phase at an ``hclk`` edge where
``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ). It answers in the
data phase that follows.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - transfer
     - response
   * - IDLE or BUSY, or ``hsel`` low
     - OKAY with no wait state
   * - NONSEQ or SEQ while the core is in reset (``rst_n`` or its ``hclk`` copy asserted)
     - ERROR
   * - NONSEQ or SEQ during the initialization sweep
     - wait states until the sweep ends, then as below
   * - ``hsize`` other than 2, an address not a multiple of 4, an unmapped address, a bank register of a bank that is not built
     - ERROR
   * - write of TABLE_CMD naming a bank that is not built or a table from 4 to 7
     - ERROR, no operation, TABLE_CMD unchanged
   * - write of a read-only register
     - OKAY, ignored
   * - any other read or write
     - OKAY after wait states

An ERROR takes two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp``
high with ``hreadyout`` high. The core reset, size and alignment errors are
answered at once. The other errors are decided in the core and come after wait
states. A transfer still waiting for the core when the core reset reaches the
``hclk`` side ends with ERROR. An OKAY ends with ``hreadyout`` high and ``hresp``
low, and a read's ``hrdata`` is valid in that cycle only. While ``hresetn`` is low
``hreadyout`` is high and ``hresp`` low, and no transfer is sampled. A transfer
in the first cycle after ``hresetn`` rises is taken.

A mapped access crosses to the core and back, so a transfer takes wait states,
and a write of TABLE_CMD lasts until its table operation is done. The slave
toggles the request one ``hclk`` edge after the address phase. The core sees
the toggle through a two-flop synchronizer and one register, takes the request
into its decode stage at the next edge, and answers c ``clk`` cycles after that
edge. The answer passes the slave's two-flop synchronizer, and ``hreadyout``
rises, or the ERROR starts, at the next ``hclk`` edge. Each synchronizer takes a
change at the first edge after it or, when it resolves late, at the second. At
the periods of 709.22 ps and 2.5 ns a transfer that is decided in the core
therefore has at most ceil((2.5 + 0.70922 (c + 5)) / 2.5) + 3 wait states
(cycles of its data phase with ``hreadyout`` low before the response). A
register access passes three core stages (decode, select and merge), and above
four banks a fourth that gathers the counter words. A table operation is answered
when its table signals completion (the specification, section Table operations).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - transfer
     - c, 4 banks
     - c, above four banks
     - wait states at most, 4 banks
     - wait states at most, above four banks
   * - register read or write, or an ERROR decided in the core
     - 3
     - 4
     - 7
     - 7
   * - path-metrics operation (table 3)
     - 5
     - 6
     - 7
     - 8
   * - configuration operation (table 0)
     - 6
     - 7
     - 8
     - 8
   * - downlink live-state operation (table 1)
     - 8
     - 9
     - 8
     - 8
   * - uplink flow-state operation (table 2), bank not busy and no drain of the flow pending
     - 8
     - 9
     - 8
     - 8
   * - uplink flow-state operation (table 2), any traffic with the N6 lanes ready
     - 665
     - 666
     - 195
     - 195

Downlink and path-metrics operations take their table ahead of every descriptor
and probe, so their counts do not depend on traffic. An uplink flow-state
operation takes its bank in the first cycle in which the bank is not busy, ahead
of every arrival. Its bound, derived in the specification (section Table
operations), holds while the N6 lanes take a descriptor from the bank in every
cycle, and counts each context of the bank flushed once by its timeout. A
stalled N6 lane keeps the bank busy, and the operation waiting, for as long as it
stalls. These counts assume that the core is idle when the request arrives. The
sweep, and an operation that the core accepted before ``hresetn`` fell, are
waited for first (section Resets at the ports).

Register map
============

Registers are 32-bit words at ``haddr[11:0]``, little endian. Counters are 32
bits and wrap. The reset values are those after the core reset. ``hresetn`` alone
changes no register. A write of a read-only register is ignored and answered
with OKAY. ``hrdata`` is loaded only when a transfer ends with OKAY, with the
read data or with zero after a write, and ``hresetn`` clears it. A read that ends
with ERROR therefore leaves the last value on ``hrdata``.

.. list-table::
   :header-rows: 1
   :widths: 17 17 8 8 50

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x41545353
     - block identifier
   * - 0x004
     - PARAMS
     - RO
     -
     - [7:0] ``NUM_BANKS``, other bits 0
   * - 0x008
     - STATUS
     - RO
     -
     - [0] initialization done, other bits 0
   * - 0x010
     - ROW_LO
     - RW
     - 0
     - staged row bits [31:0], also loaded by a table read
   * - 0x014
     - ROW_HI
     - RW
     - 0
     - staged row bits [63:32], also loaded by a table read
   * - 0x018
     - TABLE_CMD
     - RW
     - 0
     - a write issues a table operation (below), a read returns the last command that issued one
   * - 0x020
     - SNAPSHOT
     - WO
     -
     - a write copies every counter into its snapshot register in one cycle, a read returns 0
   * - 0x0C0
     - DL_UNBUILT
     - RO
     - 0
     - snapshot of downlink descriptors dropped for a bank that is not built
   * - 0x0C4
     - UL_UNBUILT
     - RO
     - 0
     - snapshot of uplink descriptors dropped for a bank that is not built
   * - 0x100 + 0x10 b
     - BANKb_DL
     - RO
     - 0
     - snapshot of descriptors steered by bank b
   * - 0x104 + 0x10 b
     - BANKb_RELEASED
     - RO
     - 0
     - snapshot of uplink descriptors released by bank b
   * - 0x108 + 0x10 b
     - BANKb_DROPPED
     - RO
     - 0
     - snapshot of uplink descriptors dropped by bank b (late, duplicate, or discarded by a flow setup)
   * - 0x10C + 0x10 b
     - BANKb_SKIPPED
     - RO
     - 0
     - snapshot of gaps given up by bank b (timeout, beyond the window, no free context), one count per run of missing numbers

All other offsets are unmapped. The bank registers exist for b below
``NUM_BANKS``. Because a transfer made during the sweep waits for its end, a read
of STATUS always returns 1. A table operation does not count as a steered,
released or dropped descriptor, except that the descriptors discarded by a flow
setup count as dropped.

Table operations
----------------

TABLE_CMD holds the index in [11:0] (a flow, or a session for the path metrics),
the table in [14:12] and the direction in [15] (1 writes the staged row, 0 reads
the row into ROW_LO and ROW_HI). Bits [31:16] are ignored and read 0. The write
of TABLE_CMD completes when the operation is done, so a read of ROW_LO after it
returns the row.

.. list-table::
   :header-rows: 1
   :widths: 8 20 36 36

   * - table
     - name
     - write (from the staged row)
     - read (into ROW_LO and ROW_HI)
   * - 0
     - configuration
     - the whole 64-bit row, as one operation
     - the whole row
   * - 1
     - downlink live state
     - ROW_LO[15:0] sets the next sequence number s and ROW_LO[31:16] the credit difference d, and ROW_HI is ignored
     - {d, s} in ROW_LO, zero in ROW_HI
   * - 2
     - uplink flow state
     - flow setup, which discards the held descriptors of the flow, frees its context, stops its timers and then sets e to ROW_LO[15:0] and the unsynchronized bit to ROW_LO[16] (other bits are ignored). ROW_LO and ROW_HI keep the staged row.
     - the uplink flow state below in ROW_LO, zero in ROW_HI
   * - 3
     - path metrics
     - the whole row into both lane copies, with the session in index [7:0] and [11:8] ignored
     - the row of lane 0's copy

For tables 0 to 2, a flow whose bank is not built gives ERROR. The other flow of
a live-state row is not changed by an operation.

Row formats
===========

Configuration, per flow, 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [1:0]
     - mode: 0 active-standby, 1 smallest delay, 2 weighted load balancing, 3 priority on loss
   * - [2]
     - primary access p
   * - [17:3]
     - tunnel index of access 0
   * - [32:18]
     - tunnel index of access 1
   * - [39:33]
     - cost of access 0, 0 to 127
   * - [46:40]
     - cost of access 1, 0 to 127
   * - [54:47]
     - loss threshold
   * - [63:55]
     - RTT threshold, in units of 128 RTT units (compared with rtt[15:7])

Downlink live state, per flow, 32 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [15:0]
     - next sequence number s
   * - [31:16]
     - credit difference d, two's complement, which steering never moves past its limits (the specification, section Credit difference and cost range)

Uplink flow state as read, 32 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [15:0]
     - expected sequence number e
   * - [16]
     - unsynchronized
   * - [17]
     - the flow holds a context
   * - [21:18]
     - context number, valid when [17] is set
   * - [26:22]
     - number of descriptors held, 0 to 15
   * - [31:27]
     - 0

The read reports the state after the operation. A read or a flow setup that meets
a pending drain of its flow waits until the drain has finished.

Path metrics, per session, 64 bits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [15:0]
     - RTT of access 0
   * - [23:16]
     - loss of access 0
   * - [31:24]
     - zero after a probe or the sweep, and as written after an AHB write
   * - [47:32]
     - RTT of access 1
   * - [55:48]
     - loss of access 1
   * - [63:56]
     - as [31:24]

After the sweep the configuration, live-state and metrics rows are zero, and
all uplink flows read e = 0, unsynchronized, with no context.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - port
     - ``rst_n`` asserted
     - after ``rst_n`` ends
     - ``hresetn`` alone
   * - ``cls_L_ready``, ``acc_L_ready``, ``prb_ready``
     - low
     - low until the sweep ends, then high
     - unchanged
   * - ``tun_L_valid``, ``n6_L_valid``
     - low
     - low until a descriptor is due
     - unchanged
   * - AHB
     - ERROR to NONSEQ and SEQ
     - wait states until the sweep ends
     - ``hreadyout`` high, ``hresp`` low, nothing sampled
   * - tables
     - contents lost
     - cleared by the sweep
     - kept
   * - counters, snapshots, ROW_LO, ROW_HI, TABLE_CMD
     - cleared
     - zero
     - kept

``rst_n`` passes a two-flop synchronizer and one register before it reaches the
core. Counting from the first ``clk`` edge after ``rst_n`` falls, the ready and
valid outputs are low after the third edge, or after the fourth when the
synchronizer resolves late, and the core's own registers are reset one edge
later. A transfer completed before the readies fall is lost without count. When ``rst_n`` rises, the sweep
starts within five edges and lasts 256 cycles, and the ready outputs rise on the
edge after it ends. When ``rst_n`` is first sampled high at a ``clk`` edge, the
core reset ends at the third edge from it, the sweep runs from the fourth, and the
readies are high from the 261st. The testbench checks this figure exactly.

The ``hclk`` side sees ``rst_n`` through a synchronizer of its own. A transfer whose
address phase falls within that synchronizer's delay of either edge of ``rst_n``
may get ERROR or a normal response. An operation that the core accepted before
``hresetn`` fell completes inside the core, its response is discarded, and a
transfer after ``hresetn`` rises waits until it has finished. A transfer made
while the ``hclk`` copy of the core reset is asserted, or still waiting for the
core when that copy arrives, ends with ERROR. The minimum length
of each reset is given in the specification, section Minimum reset lengths.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - both classifier lanes want one bank in one cycle
     - Served one after the other. The lane that lost the previous conflict for that bank goes first, and lane 0 wins the first conflict after the core reset. The second descriptor leaves one cycle later than without contention.
   * - both classifier lanes carry one flow in one cycle
     - As above. The first served gets sequence number s and the second s + 1, and the second is steered with the credit difference left by the first.
   * - one flow on consecutive cycles, on either lane
     - Each descriptor sees the updates of the earlier ones that its bank took, and no sequence number is used twice.
   * - table operation and descriptors on one bank in one cycle
     - A downlink operation takes the bank first, one cycle after it is issued. The lanes follow, and their turn for that bank is unchanged. An uplink operation takes the bank first as soon as the bank is not busy, and does not change the turn of the access lanes.
   * - configuration or downlink live-state operation against descriptors of that flow
     - Ordered with them in the order the bank takes them. Which descriptors come before it is free. Each descriptor sees the whole old row or the whole new row, and a descriptor that lands one cycle after a configuration write sees the new row. A read returns the state after the descriptors taken before it.
   * - flow setup against arrivals of that flow
     - Ordered in the decide stage, after any drain of the flow that is under way. Arrivals before it are judged against the old state, and any of them still held are discarded by it and counted as dropped. Arrivals after it are judged against the new state.
   * - uplink flow-state read against arrivals of that flow
     - Returns the state after the operations taken before it and after any drain of the flow under way, so e does not name a held descriptor. Which arrivals come before it is free.
   * - probe write against a descriptor's metrics read of the same session
     - The probe accepted at edge p is written at edge p + 2. A descriptor's read is sampled at its issue edge. A read sampled at edge p + 2 or earlier returns the old values, and one sampled later the new. A descriptor accepted at edge p + 2 or later therefore sees the new values, and one accepted at p or p + 1 sees the old values when it issues at once.
   * - probe write against an AHB metrics read or write of the same session
     - The AHB write takes the write port for one cycle when both are due, and the probe waits in its skid buffer and is written one edge later. An AHB read takes lane 0's read port for one cycle, in which classifier lane 0 issues nothing. Their order against probes is free, and a read returns the row as it stood before or after the probe.
   * - both access lanes want one bank in one cycle, different flows
     - Served one after the other, taking turns. The lane that lost the last such conflict for that bank goes first, and lane 0 wins the first after the core reset. Conflicts settled by sequence number (below) and table operations leave the turn unchanged. Each lane offers only its oldest slot for that bank.
   * - both access lanes carry one flow to one bank in one cycle
     - The lower sequence number goes first, where a is lower than b when (b - a) mod 2^16 is 1 to 32,767, and the turn is unchanged. A difference of exactly 32,768 sends lane 0 first, also without changing the turn. With equal numbers the turn decides, as for different flows, and the first is judged as usual and the second is dropped as a duplicate or as late.
   * - both access lanes carry one flow in different cycles
     - Arrivals of one flow on one lane reach the bank in their acceptance order. Between the lanes one flow is judged in the ports' order: by the edge at which each access port took the descriptor, and within one edge the lower number first (lower as in the row above). An arrival is therefore never judged ahead of a descriptor of its flow with another number that the other lane took in an earlier cycle, nor ahead of a lower number taken in the same cycle, so the bank judges the flow's numbers as the reorder rules would in the ports' order. Each arrival is judged against the state left by the operations taken before it. No rate is promised for one flow carried on both lanes. Between the lanes, arrivals of different flows go in free order.
   * - arrivals of different flows on one access lane
     - They can reach their banks out of order, because every slot is offered at once and each bank grants its own.
   * - drain step against an arrival
     - The drain step takes the bank's cycle, and the arrival waits while the bank is busy. An arrival of the same flow is judged against the state after the drain steps taken before it, so the flow still leaves in order. An arrival of the number whose drain step is still due (distance 0 while its slot holds it) is a duplicate and is dropped, and the held one leaves with the step.
   * - arrival beyond the window against the operations behind it
     - The arrival is parked with the operations in the two stages behind it, and the operation that has just landed waits. The context is flushed in order, and the parked operations re-enter one at a time in their order. Arrivals and table operations that come during the flush are parked or wait. The bank's own steps are not parked.
   * - timeout against an arrival that fills the gap
     - A timeout starts only when the two stages ahead of the decide stage (U2 and U3) hold no arrival or table operation. An arrival already past U1 is judged first and leaves in order. One still in U1, or taken later, is judged after the timeout's flush, finds the gap given up, and is late and dropped.
   * - timeouts of several contexts of one bank at once
     - Served one at a time, the lowest flagged context first. Once the first has started, the bank takes no new arrival or table operation until every flagged context has been flushed, and the operations that then wait in the access buffers are judged after the flushes. The last timeout still leaves within the timeout window, whose bound is derived for all 16 contexts of a bank expiring in one epoch (the specification, section Timeout).
   * - two flows need the last free context of a bank
     - The first in the decide stage takes it, and a flow always takes the lowest free context. The second is released at once and counted as a skip. A context that a drain empties is free only after the drain step that releases its last held descriptor, so an arrival decided before that step finds it taken.
   * - uplink table operation against a busy bank
     - The operation waits until the bank is not busy, and while a drain of its flow is pending it is parked until the drain has finished.
   * - two AHB transfers
     - One table operation is outstanding in the whole block at a time. The core takes the next request only when the previous one has been answered.
   * - SNAPSHOT write against descriptors being counted
     - A descriptor counted in the cycle of the copy may or may not be in the snapshot. At rest the snapshots are exact.
