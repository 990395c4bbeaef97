Surviving control mutants 94 and 109
====================================

The mutant check of ``signoff run --only lock,design,bench,mutants,coverage`` on
commit b55a9f5 caught 30 of 30 mutants over all modules and 18 of 20 in control
logic. The two survivors were::

  survivor 94 (control): rtl/atsss_regs.v:117: regs.request_new inverted as the condition
       of 'if (request_new) begin', in the logic of regs.data
  survivor 109 (control): rtl/atsss_bank_ul.v:193: 'u1_kind == KIND_ARRIVAL' stuck at 1,
       in the logic of bank[0].context_bank.uplink.u2_payload_register.gate.enable

Trace
-----

Each mutant was built as a renamed copy of the RTL and run in Verilator beside the
design, with the same inputs, in every run that design.json lists (seed 1). Every
output port was compared at both edges of both clocks. A cycle counts as a state
difference when the mutated register differs from the design's, and as a use when
the stage that reads it does so in that cycle (the decode stage for 94, U3 for 109).
Every run passed on the design. The same 11 runs in the simulator passed on the
design and on each mutated copy alone.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs
     - port differences
     - cycles of state difference
     - of them in use
   * - 94
     - 11
     - 0
     - 26,671
     - 0
   * - 109
     - 11
     - 0
     - 0
     - 0

Mutant 109 never makes U2's payload differ in these runs. U1's payload register
loads only when an arrival lands, and that arrival takes the payload to U2 when it
moves, so a table operation moving out of U1 reloads the value that U2 already
holds. A difference needs an arrival in U1 replaced before it moves, which the
crossbar does not do to a busy bank, or a shift with ``scan_en`` high. Even then
U3 reads U2's payload only for an arrival at offset 0. Such an arrival brought its
payload from U1 or waits parked in U2, and U1 stays held until every parked entry
has been replayed.

``tests/mutants/payload_enable.sh`` proves this with the bank built once and a
flag set wherever only the wider enable loads U2. The context table and the
macros' read data are free, the clock gates are enables, and ``scan_en`` is held
at 0::

  SBY  6:50:30 [payload_enable] summary: engine_0 (abc pdr) returned PASS
  SBY  6:50:30 [payload_enable] DONE (PASS, rc=0)
  payload_enable: PASS, U3 reads no payload that the two machines may hold differently (scan_en held, change kind)

The same check fails, as it must, on a U2 payload register that loads every
cycle, and with ``scan_en`` free::

  payload_enable: FAIL, see build/mutants/payload_enable_always/sby.log (scan_en held, change always)
  SBY  6:52:56 [payload_enable] summary:   failed assertion atsss_bank_ul._witness_.check_assert_atsss_bank_ul_v_213_309
       at atsss_bank_ul.v:213.123-213.148 step 1
  payload_enable: FAIL, see build/mutants/payload_enable_scan/sby.log (scan_en free, change kind)

With ``scan_en`` free, U3 loads U2's payload in shift mode on every cycle, so the
flag is read one cycle after a load of the wider enable alone.

Mutant 94 loads the request address, write flag and data on every cycle except
the one in which a new request is seen, so the decode stage reads the fields one
core cycle earlier than the design. The state differs in about 2,400 cycles a run,
always outside decode. The AHB slave sets the fields before the toggle moves and
holds them until the response or a reset, and the core sees the toggle at least two core
cycles after it moves, so both samples agree. The mutant is therefore not
observable under the specification's clocks and reset lengths, and no testbench
case was written for it. It was not proved either. The equivalence checker, run
by hand on ``atsss_regs`` alone from reset with ``scan_en`` at 0 and its script
not kept, found the two unequal: with free request fields, the staged row
(``op_data`` bit 12) differs in the twelfth cycle of the run.

Results
-------

The same sign-off steps in this worktree after the change (``build/so_bench``):

.. list-table::
   :header-rows: 1

   * - figure
     - before (b55a9f5)
     - after
   * - mutants over all modules
     - 30 of 30
     - 30 of 30 (100%)
   * - control mutants
     - 18 of 20
     - 18 of 20 (90%), the same two survivors
   * - line coverage
     - 98.436%
     - 98.436% (1,070 of 1,087)
   * - branch coverage
     - 98.024%
     - 98.024% (496 of 506)

The sign-off command counts survivors by simulation alone and does not read this
proof, so 109 still shows as a survivor there. The proof script is not yet part of
CI. A block-level proof for 94 was not tried, because with free clocks and resets
the bus side can change the fields inside the window, and the specification's
reset lengths would have to be assumed.
