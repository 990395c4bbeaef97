=======================================
Cornflower-ATSSS integration notes
=======================================

``atsss`` is one flat block in ASAP7, built with ``NUM_BANKS`` = 4. Its die is
282.528 by 142.560 um, with the long edges north and south. It has two clocks, two
active-low resets, five stream interfaces of valid and ready, one AHB-Lite slave,
17 scan chains and 20 SRAM macros inside. It is delivered in two revisions, which
differ only in the pins of access lane 1 and the 130 port buffers under them. The
behaviour at the ports is defined in the interface specification, and the
derivations behind the figures here are in the specification. Every measured
figure names the run that made it, as listed in runs/. Section Changes since
release 1.0 gives the figures of the release 1.1 run (runs/signoff_release_1_1.rst):
release 1.1 is commit 850a5c6, signed off on both revisions by that run.
The other sections give those of the release 1.0 run (runs/signoff_release.rst)
where the changes section does not replace them. The last section describes the
8-bank derivative, release 1.2. Section Changes since release 1.2 gives what
changed after it. The README gives the sign-off state.

Changes since release 1.2
=========================

Commits after release 1.2 change the behaviour at the access lanes and the
bank's constraints, so both sizes were laid out again; no release is declared
for them yet (the README gives their sign-off state and runs/signoff_port_order.rst
and runs/signoff_lanes_turn_busy.rst their figures). The ports, the pin maps, the budgets, the outlines and the
macros are unchanged, but every view must be taken anew from a build of the
commit that the README names.

- One flow carried on both access lanes now reaches its bank in the order the
  access ports took it, and within one edge the lower number first (the
  interface specification, section Requests that meet). Releases 1.1 and 1.2
  could drop a lower number of such a flow as late when the other lane's higher
  number reached the bank first (runs/lanes_port_order.rst).
- Above four banks the access lanes' turn for a bank now flips on every pair of
  arrivals that it settles, equal numbers of one flow included, and only then,
  and a lane avoids a bank only once its busy flag has stood for two cycles
  (runs/lanes_turn_busy.rst). The 8-bank top was laid out again; the 4-bank
  netlist and the bank are unchanged. The sustained workload gives 3.269
  descriptors per cycle at 4 banks and 3.537 to 3.555 at 8 over seeds 1 to 8.
- Revision B's sign-off holds the classifier ports to 370 ps and the N6 ports to
  355 ps through its own limits file, which the specification provides.
- In the 8-bank derivative the bank's table operation and sweep address inputs
  are held to a hold bound of 0 and 320 ps outside (the specification, section
  8-bank derivative), so the bank's views changed with its layout.
- The 4-bank block's sign-off gives +8.0 ps of setup at SS and +6.1 ps of hold
  at FF, its static drop is 1.97 % on VDD, and global routing leaves 147 tracks
  over the router's adjusted capacity, which detailed routing clears.

Changes since release 1.0
=========================

The RTL, the ports, the pin map and the budgets are unchanged. The layout was
built again, so every view must be taken anew from release 1.1's build.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - release 1.0
     - release 1.1
   * - pin positions
     - from the pin placer, then committed as the tables
     - placed from doc/pins_revision_a.csv and doc/pins_revision_b.csv, equal to 1.0's
   * - setup at SS, sign-off, A / B
     - +3.2 / +1.9 ps
     - +11.5 / +7.8 ps
   * - hold at FF, sign-off
     - +5.7 ps
     - +4.4 ps
   * - clock insertion and skew with the memories, SS
     - 343.1 / 60.1 ps
     - 288.9 / 48.0 ps (30.8 ps at FF)
   * - sign-off's clock latency and skew, registers
     - 313.7 / 48.2 ps
     - 260.9 / 41.4 ps
   * - classifier and N6 inputs at SS, budget check
     - +18.3 / +5.5 ps
     - +28.4 / +48.9 ps, counted from the mean clock arrival
   * - classifier and N6 outputs at SS, budget check
     - +71.4 / +97.2 ps
     - +110.7 / +143.8 ps, counted from the mean clock arrival
   * - static IR drop, VDD
     - 1.76 % (12.3 mV)
     - 1.49 % (10.4 mV)
   * - placed standard cells
     - 111,921
     - 108,508
   * - scan chains
     - 17, ordered by height in each strip
     - 17, each strip run north and south in the parts that the macro columns divide it into, so the order of flops in a chain changed
   * - timing models against the block
     - 48 figures within 5 ps
     - 48 figures within 5 ps

The budget check now counts each port from the mean clock arrival that the budgets
are given against. Sign-off counts an output delay given with a reference pin from
that register's late arrival in setup, 25.7 ps after the mean at SS in the release
1.0 run, so its output slacks stand that much high and its input slacks that much
low (runs/budget_check.rst); in the release 1.1 run the paths compared differed
by 15 to 23 ps in the same sense (runs/signoff_release_1_1.rst). The chip should take the budget check's figures for
the classifier and N6 ports. The earlier figures of section Port budgets came from
the check before this change.

Revisions
=========

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - revision
     - access lane 1 pins (``acc_1_*``)
     - made by
   * - A
     - east edge, below access lane 0
     - the layout flow, through its ECO stage and finishing
   * - B
     - south edge, east half, east of the last bank column
     - ``make revision_b``, an ECO on the routed revision-A database

Both revisions have the same outline, macros, clock tree, supply pins and every
other pin. Revision B moves the 130 pins and their port buffers and reroutes their
260 nets. Its repair then resizes one cell on the access lane 1 ready path and adds
one hold buffer, and reroutes 12 nets. It changes none of the 1,674 clock nets, and
132 of the 111,921 standard cells (0.12 %) differ from revision A. Both are timed
with the classifier and N6 budgets of revision B, which are the tighter ones inside
the block.

While the decap neighbour's floorplan is pending, take revision A, whose pins match
the present chip floorplan. It already meets the raised classifier and N6 budgets,
so the chip may budget those interfaces with the revision-B figures from the start.
When the floorplan is approved, revision B replaces it with nothing else changed
at the chip level but the routes of the ``acc_1_*`` nets.

Pins
====

Coordinates are pin centres from the south-west corner of the die, taken from the
final DEF of each revision in the release run. Pins on the east and west edges
alternate between M4 and M6, and pins on the north and south edges are on M5. The
full lists, with each port's interface, edge, layer and centre, are
doc/pins_revision_a.csv and doc/pins_revision_b.csv.

These two tables hold the pin map of the block, so the pins stay where they are
when the netlist changes. The floorplan places each pin of revision A as its table
gives it, and revision B moves the ``acc_1_*`` pins to the places in its own table,
whose other rows must equal revision A's. Both stop on a port without a row, a row
without a port, and a pin whose centre is off its layer's tracks or off the edge
that its row names. ``make handoff`` writes both tables again from the routed
databases, and sign-off requires each to equal the committed one byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 26 26

   * - interface
     - ports
     - pins
     - revision A
     - revision B
   * - classifier
     - ``cls_0_*``, ``cls_1_*``
     - 260
     - west, y = 35.9 to 71.7 um
     - as A
   * - N6
     - ``n6_0_*``, ``n6_1_*``
     - 260
     - west, y = 2.0 to 35.9 um
     - as A
   * - tunnel egress
     - ``tun_0_*``, ``tun_1_*``
     - 324
     - east, y = 76.5 to 140.5 um
     - as A
   * - access lane 0 (3GPP)
     - ``acc_0_*``
     - 130
     - east, y = 50.0 to 61.5 um
     - as A
   * - access lane 1 (non-3GPP)
     - ``acc_1_*``
     - 130
     - east, y = 8.1 to 49.9 um
     - south, x = 237.6 to 280.5 um
   * - probe
     - ``prb_*``
     - 66
     - north, x = 2.0 to 23.7 um
     - as A
   * - AHB-Lite
     - ``h*`` except ``hclk`` and ``hresetn``
     - 113
     - north, x = 241.5 to 280.4 um
     - as A
   * - clocks and resets
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 4
     - north, x = 137.3 to 144.8 um
     - as A
   * - scan
     - ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 35
     - south, x = 2.0 to 141.2 um
     - as A

In revision B the ``acc_1_*`` pins keep their order around the south-east corner,
so the lowest pin of the east edge becomes the easternmost of the south edge. The
exceptions are six pairs of east-edge pins that lie 4 nm apart in height, one on M4
and one on M6, which change places on the south edge. The supply pins are
described under Power.

Port budgets
============

The external delays are measured from the mean clock arrival at the port
registers, and the inside share is the period less the external delay. Every input
goes only into a register stage at its port, every output comes straight from a
register, and a ready input drives only the register stage at its port. Each
switching port has a buffer in its port strip. Inputs are timed with a BUFx4 (RVT)
driving them and outputs with a 4 fF load. The minimum external delay is 0 on every
port, so hold is checked for data that changes at the mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 16 22 13 13 13 23

   * - interface
     - ports
     - revision A (ps)
     - revision B (ps)
     - inside, as timed (ps)
     - revision A, worst setup at SS / hold at FF, sign-off (ps)
   * - classifier
     - ``cls_L_*``
     - 285
     - 370
     - 339.2
     - +21.1 / +15.2
   * - N6
     - ``n6_L_*``
     - 285
     - 355
     - 354.2
     - +7.0 / +26.4
   * - tunnel egress
     - ``tun_L_*``
     - 460
     - 460
     - 249.2
     - +3.2 / +6.0
   * - access lanes
     - ``acc_L_*``
     - 320
     - 320
     - 389.2
     - +11.8 / +16.5
   * - probe
     - ``prb_*``
     - 320
     - 320
     - 389.2
     - +104.3 / +19.6
   * - AHB-Lite
     - ``h*`` on ``hclk``
     - 1,000 (40%)
     - 1,000
     - 1,500
     - +1,147.9 / +15.2

The block uses its inside share less the slack. Both revisions are timed with the
revision-B delays of the classifier and N6. The slacks are the worst over the inputs
and outputs of each group in the functional mode, as sign-off timed them in the
release run on the routed netlist with extracted parasitics, with the budgets
against the mean clock arrival at the port registers. In revision B the access lanes
have +1.9 ps of setup at SS, on an ``acc_1_desc`` input whose pin moved to the
south edge, and +25.2 ps of hold at FF. Its other groups differ from revision A's
by 0.7 ps or less, because the constraints take another register as the reference
of the mean arrival.

The budget check (``make budget_check``) confirms that every classifier and N6 port
carries its revision-B delay and splits those two groups by direction. In the
release run it gave the classifier and N6 inputs +18.3 and +5.5 ps of setup at SS
in revision A and their outputs +71.4 and +97.2 ps, and +20.0, +7.1, +73.1 and
+98.9 ps in revision B. The check extracts the layout itself and times it in the
layout tool's timer with the same constraints. At the inputs its figures lay 1.5
to 2.8 ps below sign-off's, and at the outputs about 50 ps below, since it then
counted from the reference register's early arrival and sign-off from its late
one (section Changes since release 1.0). Sign-off put the worst setup slack of the whole block at
+3.2 ps in revision A, on the ``tun_1_ready`` input, and at +1.9 ps in revision B,
on that ``acc_1_desc`` input. Its worst hold is +5.7 ps at FF in both.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 12 22 20

   * - clock
     - pin
     - functional
     - shift
     - latency at SS / TT / FF (ps)
     - serves
   * - ``clk``
     - north, x = 144.78 um
     - 709.22 ps
     - 10 ns
     - 313.7 / 231.8 / 187.3
     - every stream port, the banks, the core half of the AHB slave
   * - ``hclk``
     - north, x = 137.29 um
     - 2.5 ns
     - 10 ns
     - 118.0 / 85.8 / 68.2
     - the bus half of the AHB slave

The two clocks are asynchronous to each other, and the only crossing between them
is inside the AHB slave (the specification, section AHB crossing). The latencies
are sign-off's mean arrival at the registers of revision A, and revision B's are
the same to 0.1 ps. The external delays count from the mean clock arrival at the
port registers, so the chip sees each port's window shifted by about this latency
from the edge at the clock pin. The ``clk`` tree is built from its pin, and its
registers lie within 48.2 ps of each other at SS, those on port paths within 26.4
ps of their mean.

The project's clock check counts the memories' clock pins as well. On the same
layout it puts the latest ``clk`` arrival at 343.1 ps, against the limit of 380 ps,
and the skew at 60.1 ps, 0.1 ps over the specification's 60 ps. This miss is listed
as open in signoff/pending, and the tree was not built again for it. The memories'
clocks are allowed to arrive early within the 60 ps window so that their 50 ps hold
needs fewer buffers. The earliest, the read clock of bank 0's uplink live-state
register file, arrives at 283.1 ps. The chip sees the block only through its
ports, so this early window is inside the block's own timing and asks nothing of
the chip's tree.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - reset
     - timing at the pin
     - minimum length
     - effect
   * - ``rst_n``
     - asynchronous, synchronized inside
     - 16 ``clk`` and 4 ``hclk`` cycles (11.35 ns)
     - resets the core, then runs a 256-cycle sweep of every table
   * - ``hresetn``
     - asserted and released on an ``hclk`` edge
     - 5 ``hclk`` and 16 ``clk`` cycles (12.5 ns)
     - resets the bus half of the AHB slave only

The two resets may come in any order and at any time, alone or together. No port
accepts a transfer while the logic behind it is in reset. After ``rst_n`` rises the
stream readies stay low until the sweep has finished, at least 257 ``clk`` cycles,
and the chip should wait for ready rather than count. An AHB transfer during the
sweep is held with wait states, and one made while the core is in reset is
answered with ERROR. A transfer in the first ``hclk`` cycle after ``hresetn`` rises
is taken. ``rst_n`` is bounded by one ``clk`` period from its pin to the two
synchronizers and has no hold check, and ``hresetn`` is timed as an AHB input.

Power
=====

The supply pins are straps on M7, 26 for ``VDD`` and 26 for ``VSS``, each 0.544 um
wide and 140.4 um long across the whole core height. They run in pairs at a pitch
of 10.8 um, with each ``VDD`` strap 1.088 um east of its ``VSS`` strap. The chip
connects to them from M8. Below them the block has M6 and M5 straps at 5.4 um, M5
straps at 1.08 um over each macro, and the kit's M1 and M2 rails.

The static IR drop limit of 2% per rail is the block's share of the chip's drop,
measured from these M7 pins, and the chip's own drop up to the pins adds to it. In
revision A the block's drop is 1.76 % on ``VDD`` (12.3 mV, at a clock buffer near
the north edge) and 1.30 % on ``VSS`` (9.1 mV). Revision B has the same figures.
The drop is static, with ideal supplies at the M7 pins, at the power of the
sustained workload at TT, 197.5 mW, of which 13.7 mW is in the clock and 144.1 mW
in the macros. Both figures are estimates. The macros' power is only what their
Liberty views state, with the specification's estimate of 1.6, 1.0 and 0.8 mW a
macro added (20.0 mW for the 20), and the activity comes from a simulation without cell
delays, which leaves out glitch power.

Routing layers
==============

The block uses M1 to M7. Signals are routed on M2 to M7 and clocks on M4 to M7, the
signal pins are on M4, M5 and M6 and the supply pins on M7 (the floorplan check of
both revisions in the release run). The abstract closes M1 to M7 over the whole
block, so the chip routes nothing over it on those layers. M8 and M9 are left to
the chip.

Scan
====

The block has full scan with 17 chains, 25,780 scan flip-flops in all. Chains 0 to
15 run on ``clk`` and chain 16 on ``hclk``, and no chain mixes clocks. Chain N
enters at ``scan_in[N]`` and leaves at ``scan_out[N]``, and ``scan_en`` is high
for shift. The ``clk`` flip-flops are split into 16 strips from west to east, one
a chain, and each chain runs north through the western half of its strip and back
south through the eastern half. Only the synchronizer flip-flops are left out.
ASAP7 scan flip-flops have only an inverting output, so a chain inverts its data
once per flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - chains
     - clock
     - length (flip-flops)
   * - 0 to 8, 10 to 15
     - ``clk``
     - 1,607
   * - 9
     - ``clk``
     - 1,594
   * - 16
     - ``hclk``
     - 81

Shift runs at 100 MHz on both clocks, with the scan ports timed at half the shift
period. Sign-off timed the shift mode of revision A at SS, TT and FF with
+4,446.2 ps of setup at SS and +5.7 ps of hold at FF, the same hold as the
functional mode. Revision B gave +4,446.5 ps of setup and the same hold.
``make scan_shift`` shifted two patterns through every
chain of the placed netlist in Verilator, without timing, with no wrong bit. The
lengths come from the chain report of the release run, and revision B keeps the
chains, which the floorplan check confirms on its final database.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 30 26 20 24

   * - macro
     - size (um)
     - count
     - use
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 4
     - reorder slots, one per bank
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - flow configuration, one per bank
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 12
     - live state, two per bank, and path metrics, four

Every macro is inside the block, with its pins on one vertical edge on M4 and its
blockages up to M4.

Hand-off views
==============

``make handoff`` writes the views of each revision from its finished database into
a folder of its own, ``handoff/revision_a`` and ``handoff/revision_b`` under the
flow folder (``FLOW_DIR``, by default build/flow). The physical views and the pin
table are written in one session, and each mode's constraints and each corner's
parasitics and timing model in a session of their own, so that no view takes a
delay from another corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``atsss.odb``
     - the routed database
   * - ``atsss.gds``
     - the layout as finished, with the memories as empty cells
   * - ``atsss.lef``
     - abstract of the block, with every signal pin as a shape on its own layer
       at the edge, ``VDD`` and ``VSS`` as the M7 straps, and each layer it uses
       closed off around the pins
   * - ``atsss.v``
     - routed netlist, with the macros as instances and without tap and filler
       cells or supply connections
   * - ``atsss_ss.spef``, ``atsss_tt.spef``, ``atsss_ff.spef``
     - parasitics extracted from the routed wires at each corner
   * - ``atsss_ss.lib``, ``atsss_tt.lib``, ``atsss_ff.lib``
     - timing model of the block at each corner in the functional mode: setup
       and hold at each timed input, clock to output at each output, the clock
       tree's latency range, minimum period and pulse width of each clock, and
       pin loads
   * - ``atsss_func.sdc``, ``atsss_shift.sdc``
     - the constraints of each mode as the timer holds them on the routed block,
       with the port delays written against the registers that they count from,
       so that the files read without the project
   * - ``atsss_pins.csv``
     - the pin table: port, interface, edge, layer and centre

The release run wrote these thirteen files for each revision. The pin tables are
also committed as doc/pins_revision_a.csv and doc/pins_revision_b.csv, and sign-off
holds each to the one that the hand-off has just written. Both committed tables
equal those of the release run.

The timing models are written from the functional constraints with the clock
ports undriven, because the chip's own tree drives them. The data inputs keep the
constraints' driving cell, and each arc is tabulated against the slew at the pin.
The arcs include the block's clock insertion delay and count from the edge at the
``clk`` pin, while the port budgets count from the mean clock arrival at the
registers, about 313.7 ps later at SS (section Clocks). The inputs that the block
never reads (listed in the interface specification) and ``scan_en``, which the
functional mode holds at 0, have no arc.
The shift mode has its constraints but no timing model.

A model drops the exceptions that end on a pin inside the block, so ``rst_n`` and
``hresetn`` carry ordinary setup and hold checks against ``clk`` in it. A chip
that reads the model must restate them at the block's pins: a bound of one ``clk``
period from ``rst_n`` and of one ``hclk`` period from ``hresetn`` to ``clk``, each
with its clock latency ignored and without a hold check.

``make models_check`` times each revision's model in a wrapper of the block's
ports against the routed netlist and its SPEF, at SS and at FF, with the same
functional constraints and the port delays counted from the clock port in both. It
fails when the worst setup or hold slack of a port group (``cls_*``, ``n6_*``,
``tun_*``, ``acc_*``, ``prb_*``, AHB) differs by more than 5 ps. In the release run
the models of both revisions lay 1.2 to 2.9 ps from their blocks, on the
pessimistic side in all 48 figures (runs/timing_models.rst).

Not run and estimated
=====================

- The memories have one timing view, the typical one (clock to output 218 ps,
  setup and hold 50 ps), which serves every corner with a 10% derate. Every path
  through a memory, and every slack above, is an estimate on that view. The
  memories have no layout of their own in the kit.
- The kit has one set of extraction rules, so the three SPEF files hold the same
  resistance and capacitance, and the corners differ only in the cells.
- The workload power and the IR drop rest on the memories' single view and the
  specification's estimates of their power, and on activity from a simulation
  without cell delays, which leaves out glitch power.
- The DRC deck of sign-off ran on 87 of the die's 435 windows of 10 um, with the
  memories as black boxes at their LEF pins, and 57,103 markers in 14 rules that
  stock blocks break too were not judged in revision A (57,210 in revision B).
- The kit has no LVS deck. Sign-off's LVS traced the GDS's metal and vias to the
  cells' pins, with the memories as black boxes, and extracted no device.
- No chip-level timing has been run with these views, and the TT models were
  written but not compared with the block. The block is timed alone against its
  port budgets.
- The release bound when several reorder contexts of one bank time out together
  is given in the specification, section Timeout.
- The margins are thin. In sign-off, setup at SS has +3.2 ps in revision A and
  +1.9 ps in revision B, and hold at FF +5.7 ps in both.
- The clock skew counted with the memories' clock pins is 60.1 ps, over the
  specification's 60 ps by 0.1 ps, and is listed as open (section Clocks).
- The Murphi models of the reorder rules were not run again after the timeout fix.

The 8-bank derivative
=====================

A chip that needs 2,048 flows takes the 8-bank derivative, ``atsss_8_banks``,
released as release 1.2 (commit c392da8, runs/signoff_release_1_2.rst). It has
the block's ports, clocks, resets, modes and budgets, with the classifier and N6
ports held to 370 and 355 ps, and its behaviour at the ports is the block's
(the interface specification), with one difference on the access lanes: above
four banks each access request passes a register stage at its port, so a
descriptor reaches its bank one cycle later than in the 4-bank block, and
``acc_L_ready`` still comes from a register and lets a request pass in every
cycle (doc/specification.rst, section Register stages above four banks). An
uplink descriptor waits in its access lane at most 1,351 cycles before its hold
in the bank while the N6 lanes take a descriptor in every cycle, against 631 at
4 banks, and the sustained workload reaches 3.521 descriptors per cycle. The
4-bank block of release 1.1 is unchanged. Every figure below comes from the
release 1.2 run unless it names another.

Outline and pins
----------------

The die is 384.480 by 194.400 um (74,743 um2), with the long edges north and
south and a core of 380.160 by 190.080 um, 2.16 um inside the die edge. The pin
map is doc/pins_8_banks.csv: port, interface, edge, layer and centre of every
pin. It is an input of the floorplan, written once from the first floorplan that
closed timing at placement; the floorplan stops on a port without a row, a row
without a port, and a pin off its layer's tracks or off its edge, and the top's
hand-off writes the table again from the routed database
(``build/top/handoff/atsss_8_banks_pins.csv``).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 30 30

   * - interface
     - pins
     - edge
     - place
     - layers
   * - classifier, ``cls_L_*``
     - 260
     - west
     - y = 49.0 to 97.8 um
     - M4, M6
   * - N6, ``n6_L_*``
     - 260
     - west
     - y = 2.7 to 48.9 um
     - M4, M6
   * - tunnel egress, ``tun_L_*``
     - 324
     - east
     - y = 87.0 to 191.2 um
     - M4, M6
   * - access lane 0 (3GPP), ``acc_0_*``
     - 130
     - east
     - y = 45.1 to 86.7 um
     - M4, M6
   * - access lane 1 (non-3GPP), ``acc_1_*``
     - 130
     - east
     - y = 3.2 to 44.8 um
     - M4, M6
   * - probe, ``prb_*``
     - 66
     - north
     - x = 2.7 to 32.3 um
     - M5, M7
   * - AHB-Lite, ``h*`` but the clock and reset
     - 113
     - north
     - x = 361.8 to 382.5 um
     - M5
   * - clocks and resets
     - 4
     - north
     - x = 186.6 to 197.1 um
     - M7
   * - scan, ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - 35
     - south
     - x = 7.5 to 377.1 um
     - M5, M7

The pins keep revision A's edges; there is one revision. North and south pins
over a bank are on M7, since the bank's own wiring reaches M5.

Inside
------

Eight hardened banks, ``atsss_bank``, each 36.288 by 190.080 um with its four
memories, stand in one row, in pairs from bank 1 on, with a 9.5 um channel of
the top's logic between the pairs, a west zone (the N6 and classifier lanes, the
register unit, the four path-metrics memories) and an east zone (the tunnel
egress, the access ingresses and the uplink issue choice). The 36 memories are
16 of the banks' reorder-slot and configuration memories, 16 of their live-state
register files and the 4 path-metrics register files.

Power
-----

The supply pins are the top's M7 straps, ``VDD`` and ``VSS`` in pairs at a pitch
of 10.8 um across the whole core height, 0.544 um wide. Below them the top has
M6 straps every 5.4 um over the whole core, M5 straps of 0.216 um every 2.7 um
in the channels and zones, and the M1 and M2 rails; each bank's M5 straps, which
are its supply pins, meet the top's M6 straps where they cross. The chip connects
from M8.

Each level is held to 1 % of static drop. The top's own check (``make top_ir``)
reads 0.80 % on ``VDD`` and 0.95 % on ``VSS`` from ideal supplies at the M7 pins,
with each bank drawing the 42.7 mW that its own check reads at its M5 straps and
the top's cells toggling in a fifth of the cycles; the bank's own check (``make
bank_ir``) reads 0.69 % and 0.63 %, and its sign-off reads 0.47 % (3.27 mV). Sign-off's
power and drop checks at the top stop on the specification's limits, which name
the banks' memories as macros of the top (signoff/pending), so the top has no
sign-off power figure. The bank's sign-off power under the top's workload is
32.43 mW a bank. All of these rest on the memories' single timing view and
stated power and on activity from a simulation without delays, as for the block.

Clocks and timing
-----------------

``clk`` and ``hclk`` enter on the north edge. The top's tree drives its own
registers, the path-metrics memories and each bank's clock pin, and each bank's
own tree its registers and memories. Counted flat from the top's ``clk`` pin to
every one of 45,623 registers and all 56 memory clock pins, the insertion is at
most 303.4 ps at SS and 202.9 ps at FF, and the skew 55.8 ps at SS and 46.6 ps at
FF (``make top_clock_check``). The external delays count from the mean clock
arrival at the port registers, as for the block.

Flat timing across both levels, each mode and corner in a session of its own
(``make top_flat_timing``), meets setup with +1.5 ps at SS and +107.2 ps at FF and
hold with +20.1 ps at SS and +1.0 ps at FF; every port group meets its budget from
the mean clock arrival, the tunnel egress with the least, +9.0 ps at SS.
Sign-off times the top with the bank's Liberty views: setup +8.2 ps at SS and
+99.7 ps at FF, hold +19.8 ps at SS and +7.3 ps at FF.

Hand-off views
--------------

``make top_views`` writes the top's views to ``build/top/handoff``: the routed
database, the GDS with the banks' layouts merged, the abstract, the routed
netlist with the banks as instances, SPEF and Liberty at SS, TT and FF (each
corner's model in a session of its own, from constraints without the clock
port's driving cell), the constraints of both modes and the pin table. The banks'
views (``build/bank/handoff``) serve the top and the flat checks only. ``make
top_models_check`` times the top's models at SS and FF in a wrapper of its ports
against the flat routed layout (the top's and the banks' netlists and
parasitics) with the same functional constraints: on the release run's views
all 24 figures lay within 1.5 ps. The TT models were written but not compared.

Scan
----

17 chains as in the block: chains 0 to 15 on ``clk``, 2,851 or 2,852 flip-flops long
through the top's flip-flops and the banks' own chains, which end at the banks'
ports, and chain 16 on ``hclk`` with 81. ``make top_scan_shift`` shifted two
patterns through every chain of the placed netlists of both levels, flat, with
no wrong bit.

Not run and estimated
---------------------

- The items of the block's list above hold here too: the memories' single view,
  one set of extraction rules, the estimated power, the DRC deck on a share of
  the die, LVS without devices, no chip-level timing with these views.
- The top has no sign-off power or drop figure (signoff/pending); its drop is
  the project's own check.
- The margins are thin: flat setup at SS +1.5 ps, flat hold at FF +1.0 ps, the
  top's drop 0.95 % on VSS, the flat clock skew 55.8 ps at SS against 60.
