=======================================
Cornflower-ATSSS integration notes
=======================================

``atsss`` is one flat block in ASAP7, built with ``NUM_BANKS`` = 4 by default. It
has two clocks, two active-low resets, five stream interfaces of valid and ready,
one AHB-Lite slave and 17 scan chains. These notes give what the chip team needs
to place and connect it. The behaviour at the ports is defined in the interface
specification, and the derivations behind the figures here are in the
specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - clock
     - functional
     - scan shift
     - serves
   * - ``clk``
     - 709.22 ps (1.41 GHz)
     - 10 ns (100 MHz)
     - every stream port, the banks and the core half of the AHB slave
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns (100 MHz)
     - the bus half of the AHB slave only

The two clocks are asynchronous. The only crossing between them is inside the
AHB slave, as listed in the specification, section AHB crossing. The ``clk`` tree
is built from its pin in the middle of the north edge, with at most 380 ps of
insertion and 60 ps of skew at the slow corner. The external delays below are
measured from the mean clock arrival at the port registers.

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

The two resets may come in any order and at any time, alone or together. No
port accepts a transfer while the logic behind it is in reset. After ``rst_n``
rises the stream readies stay low until the sweep has finished, at least 257
``clk`` cycles, and the chip should wait for ready rather than count. An AHB
transfer during the sweep is held with wait states, and one made while the core
is in reset is answered with ERROR. A transfer in the first ``hclk`` cycle after
``hresetn`` rises is taken.

Port budgets and edges
======================

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 20 22

   * - interface
     - edge
     - external delay, revision A (ps)
     - external delay, revision B (ps)
     - direction
   * - classifier, ``cls_L_*``
     - west
     - 285
     - 370
     - input
   * - N6, ``n6_L_*``
     - west
     - 285
     - 355
     - output
   * - tunnel egress, ``tun_L_*``
     - east
     - 460 on ready, valid and data
     - 460
     - output, ready input
   * - access lanes, ``acc_L_*``
     - east (lane 1: south in revision B)
     - 320
     - 320
     - input
   * - probe, ``prb_*``
     - north
     - 320
     - 320
     - input
   * - AHB-Lite
     - north
     - 1,000 (40% of ``hclk``)
     - 1,000
     - both

Every input goes only into a register stage at its port, and every output comes
straight from a register. A ready input drives only the register stage at its
port. Revision A is held to the revision-B budgets of the classifier and N6 from
its first placement.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 46 12

   * - group
     - side
     - pins
   * - ``cls_0_*``, ``cls_1_*``
     - west, upper half of the stretch below the path-metrics stacks
     - 260
   * - ``n6_0_*``, ``n6_1_*``
     - west, lower half of the stretch below the path-metrics stacks
     - 260
   * - ``tun_0_*``, ``tun_1_*``
     - east, above access lane 0
     - 324
   * - ``acc_0_*``
     - east, from 50 um up
     - 130
   * - ``acc_1_*``
     - east, lowest 50 um (revision B: east half of the south edge, in the macro-free stretch east of the last bank column)
     - 130
   * - ``prb_*``
     - north, over the west zone
     - 66
   * - AHB-Lite
     - north, over the east zone
     - 113
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - north, within 4 um of the centre
     - 4
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, west half
     - 35

East and west pins are on M4 and M6, north and south pins on M5. The block is
routed on M1 to M7.

Power
=====

The supply pins are the M7 straps, 0.544 um wide at a pitch of 10.8 um, across
the whole block. Below them are M6 and M5 straps at 5.4 um, M5 straps at 1.08 um
over each macro, and the kit's M1 and M2 rails. The static IR drop inside the block must stay within 2% per rail, and
the chip's share of the drop adds to it. The macro power used for that check is
an estimate: 1.6 mW per 256x128, 1.0 mW per 256x64 and 0.8 mW per 128x64, 20.0 mW
for the 20 macros at 4 banks.

Macros
======

.. list-table::
   :header-rows: 1
   :widths: 30 26 20 24

   * - macro
     - size (um)
     - count at 4 banks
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

All macros are placed inside the block, with pins on one vertical edge on M4 and
blockages up to M4. Their timing rests on one view (clock to output 218 ps,
setup and hold 50 ps), so every figure that depends on them is an estimate.

Hand-off
========

The block is delivered as:

- the routed databases of revision A and revision B,
- the GDS,
- a LEF abstract and Liberty timing models,
- the netlist, SPEF and the functional SDC (the shift constraints are in the
  project's constraints),
- the pin placement of each revision.

Revision B is an ECO on the routed revision-A database. It moves the 130 pins of
``acc_1_*`` to the south edge and raises the classifier and N6 budgets, with the
macros and the clock tree frozen and at most 3% of the standard cells changed.
``make revision_b`` writes its database, DEF, GDS, netlist and SPEF into the
``revision_b`` folder of the run. Its pins lie on M5 between x = 237.6 and 280.5 um
of the south edge, in the order that they had on the east edge read from the
south-east corner. The pin placement of either revision is its DEF's PINS section.

Hand-off views
==============

``make handoff`` writes the views of the routed block into the ``handoff``
folder of the run, from the finished database. The physical views are written in
one session, and each corner's parasitics and timing model in a session of its
own, so that no view takes a delay from the other corner.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``atsss.gds``
     - the layout as finished, with the memories as empty cells
   * - ``atsss.lef``
     - abstract of the block: every signal pin as a shape on its own layer at
       the edge, ``VDD`` and ``VSS`` as the M7 straps, and an obstruction over
       the whole block on M1 to M7
   * - ``atsss.v``
     - routed netlist, with the macros as instances and without tap and filler
       cells or supply connections
   * - ``atsss_slow.spef``, ``atsss_fast.spef``
     - parasitics extracted from the routed wires for each corner
   * - ``atsss_func.sdc``
     - the functional constraints as the timer holds them on the routed block,
       port delays with their reference clock pins included
   * - ``atsss_slow.lib``, ``atsss_fast.lib``
     - timing model of the block at SS and at FF: setup and hold at each timed
       input, clock to output at each output, the clock tree's latency range,
       minimum period and pulse width of each clock, and pin loads

The timing models are written from the functional constraints with the clock
ports undriven, because the chip's own tree drives them. The data inputs keep
the constraints' driving cell, and each arc is tabulated against the slew at
the pin.

The views leave out the following:

- The kit has one set of extraction rules, so the slow and the fast SPEF hold
  the same resistance and capacitance.
- The inputs that the block never reads (listed in the interface
  specification) and ``scan_en``, which the functional mode holds at 0, have
  no arc. No view is written for scan shift.
- The timing model drops exceptions that end on a pin. ``rst_n`` and
  ``hresetn`` therefore carry ordinary setup and hold checks against the
  synchronizers, where the constraints give a bound and no hold check.
- The memories have no layout of their own in the kit, and their timing rests
  on the single estimated view.

Open points
===========

- The block is not signed off (the README gives the state). ``make handoff``
  writes the views of revision A only; revision B has its database, DEF, GDS,
  netlist and SPEF but no abstract or timing model yet.
- Setup at SS has 3 ps to spare after routing, at the tunnel ready input, and
  hold at FF 5.6 ps.
