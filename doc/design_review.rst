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
fix as built, the run or test that covers it, and its state in the release 1.2
run of commit c392da8 (runs/signoff_release_1_2.rst).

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
     - * bank SIGNOFF PASS in the release run, 28 checks; top 27 checks passed, power and ir stopping on the limits for the top (signoff/pending)
       * flat timing: setup +1.5 ps at SS and +107.2 ps at FF, hold +20.1 and +1.0 ps, every port budget met (``make top_flat_timing``)
       * drop: bank 0.47 % (sign-off); top 0.80 % and 0.95 % (``make top_ir``): met where judged; the top's sign-off drop open
   * - D2
     - At a 38 um bank pitch the macro pin channels hold no row, and no driver, hold or clock buffer can stand by the pins.
     - serious
     - The bank floorplanned on its own with rows at each macro pin edge; the top's channels and the bank's outline from the area and track counts of the specification.
     - * the bank's floorplan check, which fails on a pin edge without rows (runs/signoff_bank_narrow.rst)
       * global routing: bank none over the adjusted capacity; top 355 tracks over it, all within free tracks; 0 router violations at both levels (``make bank_route_check``, ``top_route_check``): met
   * - D3
     - 56 memory clock pins, not 36; arrivals moved by up to 20 ps from the tree's estimate.
     - serious
     - The bank holds its six memory clock pins in its window; the top balances the eight bank clock pins, counted with their model's insertion, and the metrics memories against its registers, in the tree and the ECO stage.
     - * ``make top_clock_check``, flat over 45,623 registers and 56 memory clock pins: insertion 303.4 ps at SS and 202.9 ps at FF, skew 55.8 and 46.6 ps against 60: met
   * - D4
     - The lock's ``cells`` figure read as a ceiling allowed 1.5 times the planned size.
     - minor
     - Each level's figure set so that 1.5 times it is twice its estimate.
     - * sign-off's size check at both levels: pass (bank 15,951 cells, top 32,400): met
   * - D5
     - A change for the derivative can rename the 4-bank block's cells and move its layout.
     - serious
     - Every RTL and flow change of the derivative acts only above four banks.
     - * the 4-bank synthesized netlist compared (cmp) with release 1.1's at every RTL commit of the derivative: identical
       * the CI dry runs of 7417b12, e05fef2 and 9b97037 built both 4-bank revisions: final DEFs byte for byte release 1.1's (runs/trial_synthesis_8_banks.rst for the sums): met
