Closing the 8-bank top's setup
==============================

Runs t12 to t22 took the routed 8-bank top from -89.5 ps of setup at SS after
the ECO stage (run t11, `route_8_banks_first <route_8_banks_first.rst>`_) to
-13.5 ps (runs t19 and t21). Each run is ``make top_gds TOP_DIR=build/tN
TOP_BANK_HANDOFF=build/bank/handoff THREADS=4`` from synthesis, with the bank's
views of commit 98c9929; times are setup at SS with 5 % OCV, in ps. Each change
came from the worst paths of the run before it, read in its timing reports. A
whole top run takes about 12 minutes at four threads.

.. image:: route_8_banks_closing.png
   :width: 560

Run t21 at commit 96fd8df, drawn by scripts/layout_picture.py from its placed
DEF and its last global route's congestion report: the bank pairs in grey, the
top's cells in blue by density, and in red the 31 tracks over the router's
adjusted capacity, each within its free tracks.

.. list-table::
   :header-rows: 1

   * - run, commit
     - placement (ideal clocks)
     - after the tree
     - global route
     - after routing
     - after the ECO
     - what the run showed, and the change that followed
   * - t12, 1e3fbe1
     - -115.2
     - -103.6
     - -245.2, 1,046 tracks over
     - stopped
     -
     - one-hot bank numbers in the issue choice, four copies of the issued slot,
       an eastern copy of the sweep registers, no uplink turn above four banks;
       the worst paths moved to the metrics into bank 7 and the downlink turn of
       bank 4, whose register stood in the west zone and crossed the row three
       times (7ac94ee: a copy of the turn beside each bank, copies of the
       metrics registers, the arrival's readiness one gate a bank, the metrics'
       done pulse registered)
   * - t13, 7ac94ee + 2b8f9fa
     - -10.0
     - -35.0
     - failed: 1,627 nets for 1,672 tracks beside banks 0 and 1
     -
     -
     - the tree stage first stopped on bank 2's clock 0.1 ps inside the window at
       FF (3e0f2e8: the banks' taps aim at the registers' mean); global routing
       then failed where the metrics copies' 256 read-data nets crossed the west
       zone's edge (372491c: the copies removed)
   * - t14, 372491c
     - -35.7
     - -35.5
     - -159.7, 893 over
     - -95.2
     - -85.0
     - 13,744 of the top's buffers marked do-not-touch through the supply ports,
       so no repair and no Vt swap reached the RVT buffers of the credit return
       across the row (be2d183); the issue choice read the follow bits back from
       the banks, and the metrics' copy of the held table data pulled the
       banks' copy west (3b47b23)
   * - t15, 3b47b23 + 4842c44
     - -46.3
     - -73.6
     - -206.2, 521 over
     - -121.4
     - -113.8
     - the freeing right after global placement in 4842c44 freed nothing, since
       the marking came later; the RTL change alone was worse here
   * - t16, be2d183
     - 0.0
     - -8.2
     - -44.5, 20 over
     - -31.8
     - -24.4
     - the first placement that closes at SS: the pin table doc/pins_8_banks.csv
       was written from this floorplan (2dd032f); the ports' flow comparison
       and bank bits led the misses (c5320c7: the flow comparison gates last)
   * - t17, c5320c7
     - -12.1
     - -9.3
     - -53.8, 26 over
     - -34.8
     - -34.6
     - bank 3's answer to the issue reached the issued slot through the whole
       choice (2423088: the picks found for both answers, the answer selecting)
   * - t18, 2423088
     - 0.0
     - -0.1
     - -60.9, 152 over
     - -50.0
     - -49.3
     - the 16-bit comparison of sequence numbers before the choice, and the
       ports' choice in the slot registers (c798f36: pair orders registered
       at the write, slot bits without the arrival's go)
   * - t19, c798f36
     - -2.8
     - 0.0
     - -15.1, 31 over
     - -13.2
     - -13.5 (TNS -82.1)
     - left: the access ports' keys through the 16-bit comparison into the pair
       registers (-13.5), into issued_valid (-5.0) and issued_follow (-0.2)
   * - t20, 4056273
     - -38.4
     - -57.4
     - stopped
     -
     -
     - the comparison written as an inequality and a 15-bit comparison was built
       as a chain and came out worse; reverted (96fd8df)
   * - t21, 96fd8df
     - -2.8
     - 0.0
     - -15.1, 31 over
     - -13.2
     - -13.5 (TNS -82.1)
     - t19's RTL and flow built again: the same figures. An ECO step that moves
       a late register to a later leaf of the clock tree was tried on it and
       found no register with room (the pair registers' own paths and hold left
       7 to 16 ps against 13 to 18 needed); it was not kept
   * - t22, a trial on 96fd8df
     - -15.3
     - 0.0
     - 16 over
     - -23.3
     - -22.2
     - the pair comparisons into plain registers and the pair's order picked
       after them: worse after routing, not kept

Runs t23 to t33
---------------

Runs t23 to t33 closed the top's setup in the flow and brought its own drop
check under the 1 % that the specification leaves the top. They ran as above,
each from synthesis, the runs named here in folders of their own and runs t26,
t27, t29 and t31 in clean clones of the commit named with the changes of the
row on top, at four threads. Setup at SS in ps; the last column names the
cause found in the run's failing paths (the router's report of them, read on
its final database and SPEF) and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - after the tree
     - global route, tracks over
     - after routing
     - after the ECO
     - what the run showed, and the change that followed
   * - t23, 317f2e5 with a useful-skew step
     - -2.8
     - -1.0
     - -32.2, 28
     - -30.8
     - -12.3 (TNS -143.9)
     - the step (a clock buffer in front of the pair-order registers' share of
       each leaf) kept no register: all ended after the latest register; the
       placement, the same as t21's, routed 17.6 ps worse, since the step's
       buffers, put in and taken out again, changed the database
   * - t24, step kept within 5 ps after the latest register
     - -2.8
     - -0.1
     - -55.4, 27
     - -18.0
     - -18.5 (TNS -144.6)
     - the pair-order registers captured 18 ps later and gained about 10 ps at
       the tree; the worst paths moved to issued_valid and the issue bits
       (internal, 18 to 20 gates); the router's repair on extracted wires took
       this layout from -18.5 to -10.6 ps in a trial (tools/routed_repair.tcl)
   * - t25, t24 with M5 straps every 2.7 um and the repair rounds
     - 0.0
     - -2.7
     - -41.4, 74
     - -32.8
     - -25.9 (TNS -881.8)
     - drop 0.76 % and 0.75 % by the corrected own check; the router's report of
       its failing paths gave -25.1 ps of skew from slot_hot to issued_valid
       at equal mid arrivals: the 5 % derates below a parting point high in the
       tree; 455 ps of logic and 106 ps of wire where the best wires take 9
   * - t26, 317f2e5 with the M5 straps alone
     - 0.0
     - 0.0
     - -38.8, 70
     - -32.6
     - -16.4 (TNS -223.3)
     - the straps alone: within the runs' spread of t21's -13.5 ps
   * - t27, 317f2e5
     - -2.8
     - 0.0
     - -15.1, 31
     - -13.2
     - -13.5 (TNS -82.1)
     - a clean clone with the bank's views of build/bank: final DEF byte for
       byte t21's
   * - t29, t21's flow with the issue registers on a clock subtree of their own
     - -2.8
     - 0.0
     - -46.1, 14
     - -45.1
     - -38.9 (TNS -334.3)
     - the skew on the internal paths fell from -25.1 to -7.1 ps, but the
       access ports' paths into the same registers lost the tree they had
       shared with the register that their budget counts from: -48 ps of skew
       there in place of -11
   * - t30, a45a8e8's first version: the access requests registered at the
       ports, the subtree, the straps, the repair rounds
     - 0.0
     - 0.0
     - -56.3, 55
     - -45.3
     - -44.5 (TNS -614.5)
     - no port path into the choice left; the worst path began at slot_hot,
       whose banks' bits were ANDed into the same-bank terms of the age logic
       ahead of 18 more gates (543 ps of logic)
   * - t31, t30 without the subtree
     - 0.0
     - 0.0
     - -97.7, 65
     - -65.0
     - -32.7 (TNS -735.8)
     - kept for comparison; the subtree stays, since no port path ends in it
       once the requests are registered
   * - t32, a45a8e8 (the same-bank terms registered)
     - 0.0
     - 0.0
     - -27.3, 85
     - -7.7 (TNS -24.3)
     - 0.0
     - met in the flow, +2.6 ps flat; sign-off's timing found -3.0 ps on one
       end: bank 3's reset copy to a counter snapshot register, where two long
       buffer nets read 17 ps slower in sign-off than in the flow (+15.6 ps)
   * - t33, t32 with the ECO's swaps to SLVT under 20 ps
     - 0.0
     - 0.0
     - -27.3, 85
     - -7.7 (TNS -24.3)
     - 0.0
     - the same placement and routes as t32 (5_route.odb byte for byte); the
       ECO swapped 1,019 cells, and the snapshot path reads +51.2 ps in the
       flow; flat SLVT 13.2 %

Runs t23 and t24 used a useful-skew step at the tree stage, not kept: with
the access requests registered, no port path ends at the pair-order
registers. The variance between runs was large: the same layout rebuilt in a
changed database (t23 against t21) routed 17.6 ps worse, and one flow with and
without one change differed by up to 30 ps after routing.

Closing after the pair-order fix
--------------------------------

A new bench case found the 8-bank top releasing the higher number of a pair
of one flow taken in one cycle first (runs/mutant_survivors_top.rst), and
commit 07eb56c changed the issue choice. Each version of the fix placed the top
anew. Slacks are in ps at SS, in the flow's session; the last column gives the
flat timing of ``make top_flat_timing``.

.. list-table::
   :header-rows: 1

   * - run
     - global route
     - after routing
     - after the ECO and its routed rounds
     - flat
     - what the run showed, and the change that followed
   * - t34, a slot's issue held back inside the choice
     - -53.4
     - -48.5
     - -41.7
     - not run
     - the issue choice's loop from issued_hot and live_before, 23 levels;
       the workload fell to 3.514. The wait moved into the slot's registered
       free flag, so the choice itself is unchanged
   * - t35, the wait registered with the free flag
     - -44.9
     - -32.7
     - -11.7
     - not run
     - a new path from the access request stage's keys through the 16-bit
       order of a pair written at the edge into usable_seen (-6.9 ps). A pair
       with one side written is no longer held in its first cycle, which the
       specification allows, so the arrival's number stays out
   * - t36, commit 07eb56c
     - -41.8
     - -6.5
     - +0.5
     - -8.0
     - flat, tun_0_desc[18] at -8.0 ps: its register drives the port's
       buffer over a long wire through an INVx1 that slews 167 ps into
       15.5 fF, read +9.5 ps in the flow's session, whose port reference is a
       register near the mean at both corners
   * - t37, t36 with a setup margin of 15 ps in the ECO's repair
     - as t36
     - as t36
     - +5.0
     - -1.5
     - the same inverter, untouched, since the flow read the path above the
       margin; t38 with 30 ps gave +3.7 and -5.1 ps flat. Not kept
   * - t39, commit 66db760: the ECO sizes the drivers of the output ports'
       buffers to x3
     - as t36
     - as t36
     - +1.5
     - +1.5
     - 442 drivers sized; flat setup +1.5 ps at SS, hold +1.0 ps at FF, tun_*
       budget +9.0 ps; flat clock 303.4 ps and 55.8 ps of skew at SS. The
       layout of the second release run

Runs t36 to t39 share the placement and routes (3_place.def byte for byte),
and differ only in the ECO stage. The workload reaches 3.521 descriptors per
cycle with the fix.

Run t33 was the layout of the first release run of commit 786e7cc, which built
both final DEFs byte for byte as run t33 and build/bank, and whose sign-off timed
the top with +7.4 ps of setup at SS and +7.6 ps of hold at FF. Run t39 above is
the layout of release 1.2 (runs/signoff_release_1_2.rst, picture
runs/release_1_2_top.png). The section below describes run t21, the layout of
record before them.

Run t21 is the top's layout of record. Its ECO stage ran with the trial step
above; ``make top_views`` then ran the stage again with the committed script,
which gave the ECO database and the final DEF byte for byte as before, and wrote
the hand-off views. Its figures: 47,668 standard cells, SLVT 14.7 %,
global routing 31 tracks over the adjusted capacity, detailed routing 0
violations and 0 antenna violations, after the ECO setup -13.5 ps (TNS -82.1)
at SS and +99.1 ps at FF, hold +22.4 ps at SS and +5.1 ps at FF; registers at
250.3 to 277.2 ps at SS, skew 30.1 ps at SS and 32.4 ps at FF with the banks
and memories counted (the ECO stage's extraction).

Between runs the same change of RTL moved the worst slack after routing by up to
40 ps either way (t16 against t17, t19 against t22), since every netlist change
places the top anew. The last misses are on the access ports' inputs, whose
budget (320 ps of the 709 ps period) leaves the issue choice about 300 ps after
the 5 % derate on a 260 ps clock tree.

A check found on the way: the first whole top sign-off showed every bank's
scan inputs as differing macro inputs and the valids one edge late in reset at
gate level (runs/signoff_top_first.rst).

Correction: make top_ir depends on the final database, so its first run on
build/t16 rebuilt that folder at commit c5320c7; the drop figures of
commit c275580's message (97.9 % with the banks' stated 42.7 mW, 1.91 % and
2.17 % without) come from that rebuild, which is run t17's layout, not from run
t16's. Run t16's own figures above were read before it.
