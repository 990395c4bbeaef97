===============================
Cornflower-ATSSS design review
===============================

The plan was reviewed against the requirements before design work started. Each
finding below was shown with a concrete failing case, and the plan was changed
before the RTL was written. A later review of the reorder and crossing rules, as
revised, found four more cases, listed in the second table. The Murphi models of
the reorder rules and the bank pipeline found two more, listed in the third. The
model checks are those that ``make model`` runs, and the testbench runs pass at the
default of 4 banks. Layout and sign-off figures name the run of runs/ that made
them, and the release run is the one recorded in runs/signoff_release.rst.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - finding
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - A flow expects e and holds e+1. Arrival e is released and a drain step for e+1 is due. An arrival of e+17 on the other lane, one cycle behind, is 16 ahead of the bypassed expected number and is written into slot (e+1)[3:0], so e+1 is lost and e+2 to e+16 leave out of order.
     - serious
     - The window is 15. An arrival 16 or more ahead gives up the gap.
     - * ``make model``: messages-window-16 and pipeline-window-16 fail as expected, pipeline-uplink passes
       * ``+test=reorder``, arrival 16 ahead during a drain
   * - R2
     - A flow expects 100 and holds 114 in slot 2. Arrival 130 can neither be released, which would pass 114, nor held, which would overwrite slot 2.
     - serious
     - The arrival is parked in a replay buffer with the operations in U3 and U2 behind it, the operation in U1 waits, the context is flushed in order, and the parked operations re-enter one at a time.
     - * ``make model``: messages-release-beyond and pipeline-release-beyond fail as expected, messages-traffic and pipeline-uplink pass
       * ``+test=reorder``, one access lagging a flow by more than 16, and beyond the window with held ones
   * - R3
     - A flow alternates accesses with one 100 cycles slower. A timer started at the first held descriptor never sees the context empty, expires after 2,048 cycles and drops the stragglers as late, about 2.5% loss.
     - serious
     - Each held slot times out on its own coarse arrival epoch (this replaced the plan's gap timer, see the review of the revised rules, case 4).
     - * ``+test=reorder``, steady skew below 2,048 cycles with no drop
       * ``+test=reorder``, a lost descriptor released at the timeout
   * - R4
     - Two 8-bit credits per flow cannot hold a 1,000-byte length at cost 1, and the third descriptor goes to the wrong access.
     - serious
     - One signed 16-bit credit difference, lengths in 64-byte units and costs from 0 to 127, so the difference never reaches its limits and needs no saturation.
     - * the reference model in the testbench
       * ``+test=steering``, weighted split over a long sequence
   * - R5
     - Configuration read at edge 2 leaves about 384 ps before R3 for a length-by-cost product that needs about 630 ps at SS.
     - serious
     - The configuration is read at edge 1, and the products have the whole stage from R2 to R3.
     - * the placed timing report at 4 banks: the product and forward paths meet (placement_4_banks run D)
       * setup at SS in the final timing report of the release run (signoff_release), extracted: every path meets, the worst at +3.4 ps on a tunnel ready input, one cost product path is among the 20 worst at +14.4 ps, and the forward stage is not
       * sign-off of the release run: worst setup at SS +3.2 ps, on the same tunnel ready input
   * - R6
     - Release queues in the west zone fill 66% of it, and their buses put about 1,726 wires across the cut between banks 0 and 1, 106% of M6.
     - serious
     - Each bank keeps its release queue, and the crossbar merges the granted release onto one 129-bit bus per N6 lane, about 1,080 wires.
     - * global route of the release run: 146 tracks over the adjusted capacity on 135 gcells, all in a strip at the middle of the die over bank 2's column (x = 135.7 to 152.8 um) and none at the cut between banks 0 and 1, against 7 tracks on 7 gcells in route_closed run 5 and 15,560 edges over capacity in route_first
       * detailed routing of the release run: 0 router violations, and sign-off's routing and drc checks pass
   * - R7
     - Keeping the east third of the south edge free for the revision-B pins needs a bank pitch of 25.4 um, below a column's 31.1 um, and two configuration macros sit in it.
     - serious
     - The revision-B pins go in a macro-free stretch of at least 40 um east of the last bank column. The east zone is sized from its contents, and 9 or 10 banks need a redrawn floorplan.
     - * the floorplan check of both revisions in the release run (11 of 11): the south edge is free of macros from x = 235.6 to 281.5 um, 45.9 um in the east half
       * revision B of the release run: the 130 ``acc_1_*`` pins on M5 of the south edge from x = 237.6 to 280.5 um, 132 standard cells changed (0.12 %: 130 moved, 1 resized, 1 added), 0 router violations, and SIGNOFF PASS with 31 checks passed, its frozen check among them
   * - R8
     - Under a hand-built trunk the tree builder does not balance gated against free branches (84 ps of skew seen with 72 gates), and revision B freezes the tree.
     - serious
     - The tree builder builds the whole tree from the pin, with the wire estimated on M5 and the macro clock pins on the register tree.
     - * the project's clock check on the layout of the release run, extracted: insertion 343.1 ps and skew 60.1 ps at SS with the memory clock pins counted (limits 380 and 60), where route_first had 75.7 ps of skew at the tree stage. The skew is 0.1 ps over, from a register file's read clock at 283.1 ps to a tunnel egress register, and is listed as open
       * sign-off's clocks check in the release run: latency 313.7 ps, skew among the registers 48.2 ps
       * revision B of the release run: 0 of 1,674 clock nets changed
   * - R9
     - After ``hresetn`` alone the core replays the last request. After ``rst_n`` alone with a request in flight the core performs a write that was answered with ERROR.
     - serious
     - Each reset is synchronized into the other clock, and the toggles and last-seen copies on both sides are held in reset while either is active.
     - * ``+test=reset_core``, ``+test=reset_bus`` and ``+test=reset_both``, each reset in each cycle of a transfer
   * - R10
     - With ``hresetn`` synchronized on the bus side, a write in the first cycle after its release is taken while the slave is still in reset and lost with OKAY.
     - serious
     - The bus side uses ``hresetn`` directly as a synchronous reset, and only the core's copy is synchronized.
     - * ``+test=reset_bus``, write and read back in the first cycle after ``hresetn`` rises
   * - R11
     - Zeroing the expected numbers on ``rst_n`` makes every arrival of a flow whose peer is at 40,000 late, or lets a straggler move the flow backwards.
     - serious
     - An unsynchronized bit per flow, set by the sweep and by a flow setup, lets the first arrival set the expected number. Late is the upper half of the number space.
     - * ``make model``: messages-zeroed-expected and pipeline-zeroed-expected fail as expected, messages-events and pipeline-uplink-events pass
       * ``+test=reset_core``, ``rst_n`` in mid-traffic with peers at arbitrary numbers
   * - R12
     - A 32-bit write of a configuration row needs a read and a write of a single-port memory with no mask, and a descriptor granted in between loses either its data or the write. Two word writes are also seen half applied.
     - serious
     - The AHB slave stages the whole row and commits it as one operation.
     - * ``+test=ahb``, configuration rewritten under full traffic
   * - R13
     - A sequence increment after the forward stage returns a used number through the bypass.
     - minor
     - R4 holds the state after the increment, and the live state is written from R4.
     - * ``+test=steering``, one flow on consecutive cycles on both lanes
       * ``make model``: pipeline-downlink passes and pipeline-downlink-bypass-2 fails as expected
   * - R14
     - Each held descriptor costs its bank a drain cycle, and at 4 banks a held fraction of 0.3 gives about 3.25 descriptors per cycle.
     - minor
     - The specification derives the throughput from the held fraction and compares it with the measurement. Both access lanes with one flow to one bank send the lower number first.
     - * ``+test=workload`` in the release run: 3.267 at 4 banks and 3.630 at 8, with h about 0.23
   * - R15
     - At 5 banks one N6 lane carries 3/5 of the uplink.
     - minor
     - None in the design, because the default size is even. The specification states the cap at odd sizes.
     - * the specification, section N6 cap at odd bank counts
   * - R16
     - With ``scan_en`` set in the flow's constraints, shift mode hid the gated registers from hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free, and only the sign-off mode constraints set it.
     - * sign-off's timing of the shift mode at SS, TT and FF on the routed block in the release run: setup +4,446.2 ps at SS, hold +25.5 ps at SS and +5.7 ps at FF, the same hold as the functional mode
   * - R17
     - The cell and area estimate left out the hold buffers on the macro inputs.
     - minor
     - The estimate counts them and about 25,000 scan flip-flops. The first synthesis replaced it. The outline was sized from the synthesized cell area at the RTL freeze and is kept since.
     - * first trial synthesis: 142,394 cells at 8 banks and 81,307 at 4 (trial_synthesis), which set the default of 4 banks
       * synthesis of the released RTL, with the timeout fix: 83,500 cells, 25,790 of them registers, in the frozen core at 63.10 % utilization (floorplan check of the release run)
       * 111,921 standard cells after scan, port buffers, hold repair and routing (release run)

Review of the 8-bank derivative
===============================

The plan of the 8-bank derivative came with five findings. Each row gives the
fix as built, the run or test that covers it, and its state at commit 0c8ea44.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - finding
     - failing case
     - severity
     - fix
     - cover and state
   * - D1
     - A flat 8-bank level (146,408 synthesized cells, near 190,000 after layout) does not fit one sign-off level on this machine.
     - serious
     - Two levels: the bank hardened once as ``atsss_bank``, the top ``atsss_8_banks`` placing it eight times; flat timing and clock checks by the project's scripts; 1 % of static drop to each level.
     - * bank SIGNOFF PASS on run t21's RTL, 18 min 34 s, 3.25 GB; top 26 of 27 judged checks, slack failing by 6.2 ps, 27 min 18 s, 7.77 GB (runs/signoff_top_t21.rst)
       * flat timing and flat clock on run t21: open, setup -19.6 ps at SS flat
       * drop: bank 0.47 %; top open (make top_ir fails, and sign-off's ir stops on the limits)
   * - D2
     - At a 38 um bank pitch the macro pin channels hold no row, and no driver, hold or clock buffer can stand by the pins.
     - serious
     - The bank floorplanned on its own with rows at each macro pin edge; the top's channels and the bank's outline from the area and track counts of the specification.
     - * the bank's floorplan check, which fails on a pin edge without rows (runs/signoff_bank_narrow.rst)
       * global routing: bank three gcell edges over the adjusted capacity, with free tracks (runs/signoff_bank_narrow.rst); top 31 tracks over the adjusted capacity, all within free tracks, 0 router violations (runs/route_8_banks_closing.rst): met
   * - D3
     - 56 memory clock pins, not 36; arrivals moved by up to 20 ps from the tree's estimate.
     - serious
     - The bank holds its six memory clock pins in its window; the top balances the eight bank clock pins, counted with their model's insertion, and the metrics memories against its registers, in the tree and the ECO stage.
     - * ``make top_clock_check`` on run t21, flat over 45,099 registers and 56 memory clock pins: insertion 296.3 ps at SS and 193.4 ps at FF, skew 51.9 and 42.6 ps against 60: met
   * - D4
     - The lock's ``cells`` figure read as a ceiling allowed 1.5 times the planned size.
     - minor
     - Each level's figure set so that 1.5 times it is twice its estimate.
     - * sign-off's size check at both levels: pass on run t21 and the bank's run
   * - D5
     - A change for the derivative can rename the 4-bank block's cells and move its layout.
     - serious
     - Every RTL and flow change of the derivative acts only above four banks.
     - * the 4-bank synthesized netlist compared (cmp) with release 1.1's at every RTL commit of the derivative: identical
       * the CI dry run of d4da152 built both 4-bank revisions: final DEFs byte for byte release 1.1's (runs/trial_synthesis_8_banks.rst): met

Review of the revised rules
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - case
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - A flow split over two accesses starts out of order. Its first arrival synchronizes the flow to its own number, so the descriptors before it arrive late and are dropped.
     - serious
     - A flow setup writes the peer's starting number as the expected one. After a core reset the expected number is set 8 below the first arrival, which is held under the normal timeout.
     - * ``make model``: messages-events passes
       * ``+test=reorder``, flow set up with a starting number, first descriptors out of order
       * ``+test=reset_core``
   * - 2
     - A flow setup while descriptors are held leaves them in the context, and they later leave as part of the new flow.
     - serious
     - A flow setup is one ordered operation that discards and counts the held descriptors, frees the context, stops its timers and then writes the row.
     - * ``make model``: messages-events and pipeline-uplink-events pass
       * ``+test=reorder``, flow setup while held
   * - 3
     - After ``hresetn`` alone, an operation still running in the core answers a later request.
     - serious
     - A core-side outstanding flag that ``hresetn`` does not clear. The core finishes the operation, drops its response, and takes no new request until then.
     - * ``+test=reset_bus``, ``hresetn`` pulse with an operation in flight
   * - 4
     - A gap timer restarted at each advance holds descriptors far beyond 2,048 cycles. Descriptors 2, 4, ..., 14 arriving together with 1 missing leave at 2,048, 4,096, ... 14,336 cycles.
     - serious
     - Each held slot keeps its own arrival epoch of 82 cycles, and its expiry gives up every gap below it, so all leave within the timeout window of the specification, which is derived for every context of a bank expiring at once.
     - * ``+test=reorder``, descriptors 2, 4, ..., 14 held together and released in the window the testbench accepts
       * ``+test=timeout_burst``, all 16 contexts of a bank at once: in the release run, with the sequencer fixed, the latest release came 2,496 cycles after acceptance, within the 2,604 that the testbench allows (timeout_release, signoff_release)
       * ``make bank_timeout``, the uplink bank alone for 15 million cycles of random traffic with lost descriptors, a flow that parks every arrival, and all 16 contexts expiring in one epoch, each release held to 2,564 cycles after the hold: latest 2,514 (timeout_release)

Findings of the models
======================

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 30 23

   * - case
     - failing case
     - severity
     - fix
     - cover
   * - M1
     - A flow holds e+2, and its timeout gives up e and e+1. Before the step that reaches e+2 is decided, a duplicate of e+2 arrives at distance 0 and is released. The give-up then runs past its target, gives up e+3, and e+3 is dropped as late when it arrives.
     - serious
     - An arrival at distance 0 whose slot holds a descriptor is a duplicate. It is dropped and counted, and the held one leaves with its drain step.
     - * ``make model``: messages-expected-duplicate fails as expected, messages-traffic passes
       * ``+test=counterexamples``, duplicates of the held number around its timeout
   * - M2
     - The flow expects e and holds e+1. Arrivals e+20, e, e+2 and e+3 reach the bank on four consecutive cycles. e+20 is parked at U4 while the other three are in U1 to U3, and busy rises only after the decision, so a replay buffer of three overflows.
     - serious
     - The operation in U1 stays in U1 until the replay has finished, so the buffer holds the parked arrival and the operations in U3 and U2, three entries. The pipeline model keeps U1 moving and checks four entries instead.
     - * ``make model``: pipeline-replay-3 fails as expected, pipeline-uplink passes with four entries and reaches a full buffer
       * ``make model``: pipeline-waiting-u1 passes with three entries and U1 held, pipeline-waiting-u1-replay-2 fails as expected
       * ``+test=counterexamples``, this sequence and four variants
   * - M3
     - With the context row read at U2 to cut the held-bit loop (setup -99.3 ps after routing), e+2, e+1 and e arrive on consecutive cycles. e's read misses the hold of e+1, so no drain step is issued and e+1 and e+2 wait for their timeout.
     - serious
     - The hold or take of the operation in U4 is applied at U3 to the row read at U2 when both are of one flow, and that operation's e becomes the row's.
     - * ``make model``: pipeline-early-read and its two variants pass, pipeline-early-read-unforwarded and pipeline-early-read-compare fail as expected
       * ``+test=back_to_back``

Review of the 8-bank derivative
===============================

The plan's section on the 8-bank derivative, first written as one flat level,
was reviewed against the requirements, the locked limits and the released
block's records. The table gives each finding with the run or test that covers
it and its state at the last commit that changed it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 22 16

   * - finding
     - failing case
     - fix
     - cover
     - state
   * - D1
     - A flat 8-bank level synthesizes to about 146,000 cells and places near 190,000, above the 110,000 synthesized cells that one sign-off level fits on the build machine.
     - Two levels: ``atsss_bank`` hardened once and ``atsss_8_banks`` placing it eight times; flat timing and clock checks of the project's own; 1% static drop to each level.
     - Sign-off of each level; ``scripts/flat_timing.tcl`` and ``scripts/check_clock_flat.tcl``, each seen to fail on bad inputs (``tests/cases/flat_checks.sh``).
     - Open. The bank passes sign-off whole (27 checks, 21 minutes, 3.0 GB, runs/, signoff_bank_narrow); the top does not yet route (runs/, placement_8_banks_narrow_bank), so neither flat check has run on it.
   * - D2
     - At a 38 um bank pitch in the flat arrangement the macro pin channels hold no row.
     - The bank is floorplanned on its own with rows beside every macro pin edge; the top's arrangement comes from an area count and a track count.
     - The bank's floorplan check fails on a pin edge without rows (``tests/cases/bank_channel_without_rows.tcl``); global routing of each level.
     - Closed at the bank (rows within 1.53 um of every macro pin, routed clean). Open at the top: the one-row arrangement on the 36.288 um bank still overflows at the ends of the channels (runs/, placement_8_banks_narrow_bank).
   * - D3
     - 56 memory clock pins, not 36, and extracted arrivals up to 20 ps away from the tree's estimate.
     - The memory window is held inside each bank with buffers beside the pins; the top balances the bank clock pins.
     - ``scripts/check_clock_flat.tcl`` at SS and FF, flat to every register and all 56 memory clock pins.
     - Open. The bank's skew is 23.6 ps at SS (sign-off); the top's tree puts every bank's registers and every memory inside the window, 39.3 ps of skew at SS and 19.7 ps at FF with them counted on placement parasitics, but its insertion reaches 406.3 ps at SS and the flat check has not run (runs/, placement_8_banks_narrow_bank).
   * - D4
     - The lock's ``cells`` figure was read as a ceiling, so sign-off allowed 240,000 cells for the block.
     - Each level's figure is its planned size: 107,000 for ``atsss``, 21,500 for the bank, 25,000 for the top's own logic.
     - Sign-off's size check at each level.
     - Closed: the block (83,500 of 160,500), the bank (15,951 of 32,250) and the top's own logic (30,431 of 37,500, sign-off's size check on commit 92c629d).
   * - D5
     - A change made for the derivative can keep the 4-bank netlist equivalent but rename cells and move its layout.
     - The 4-bank build gives release 1.1's final DEFs byte for byte, or both revisions are released again.
     - ``cmp`` of both final DEFs with a rebuild of commit 850a5c6, with their SHA-256 sums in runs/trial_synthesis_8_banks.rst.
     - Closed at each commit that touched the RTL or the shared layout scripts so far, the last at commit 92df288 (both final DEFs byte for byte, SHA-256 45edb7ad... and 670d63bc...); every RTL change for 8 banks is made only above four banks.
