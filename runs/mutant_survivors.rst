Surviving control mutants 94 (93) and 109
==========================================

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

Mutant 93 proved equivalent
---------------------------

The release run signoff_release draws the same change as number 93 and leaves it as
its only survivor::

  survivor 93 (control): rtl/atsss_regs.v:117: regs.request_new inverted as the condition
       of 'if (request_new) begin', in the logic of regs.data

In that run's mutated netlist the inverted condition drives only the load of
``regs.data``. The address and the write flag keep ``request_new``, so the account
above, which has all three fields loaded on the other cycles, is wider than the
mutant.

No input sequence was found that shows it. A difference needs the AHB slave to
load its data register within the core cycle in which the core takes a new
request. The slave loads the data in the same ``hclk`` edge that moves the toggle,
which the core sees at least two edges later, and it loads nothing while it waits
for the response. Only a reset returns it to idle early, and a reset at the
specification's length clears the core's copy of the toggle first. So instead of
a testbench case, ``tests/mutants/request_data.sh`` proves the mutant equivalent in
two parts, each an SBY run with the PDR engine. The slave's data enable, the
core's ``request_new`` and the request pipeline registers are brought out as ports
of the proof's copies of the RTL, which changes nothing else.

- The crossing: the AHB slave, the reset unit and ``atsss_regs`` with both clocks
  free apart from three or four ``clk`` edges in each ``hclk`` period, the
  synchronizers' first stages free to take a change one edge late, ``rst_n`` low
  for at least 16 ``clk`` edges and ``hresetn`` for at least 5 ``hclk`` edges, both
  low at the start, and every AHB and bank input free (transfers while
  ``hresetn`` is low included). The sweep is taken as any length of 16 cycles or
  more, of which its 256 is one. It asserts that the slave never loads its data
  between the core edge before a new request and the edge that takes it, and that
  while the slave is in its data phase the core has taken every request up to the
  toggle, unless the core reset or the core's copy of ``hresetn`` holds it. That
  second assertion is the lemma that lets the engine close the proof.
- The module: ``atsss_regs`` and its mutated copy side by side, every input free
  except that the request data holds still over the edge before a new request,
  which the first part guarantees, and every output compared in every step.

Every register starts at zero, as in sign-off's own proofs, and ``scan_en`` is held
at 0. In this worktree (``make mutant_proof``'s commands, run one by one)::

  SBY 14:46:43 [request_data_crossing] DONE (PASS, rc=0)
  SBY 14:54:39 [request_data_module] DONE (PASS, rc=0)
  request_data: PASS, the request data loaded on every other cycle changes no output of the core's half

Each part fails where it must::

  request_data: crossing FAIL, counterexample in build/mutants/request_data_short/crossing.log (change inverted, reset rules short)
  request_data: module FAIL, counterexample in build/mutants/request_data_late/module.log (change late, reset rules stated)

With ``hresetn`` allowed a single ``hclk`` edge, the core's copy of the reset ends
before the cleared toggle reaches it, the core takes the last request again, and
the slave loads a new transfer's data in that cycle (step 62). A copy that loads
the data in the decode cycle instead of before it gives TABLE_CMD operations
another table and bank (step 17).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - crossing, rules as specified
     - PASS
     - 50 s
   * - module, mutant 93
     - PASS
     - 8 min 47 s
   * - crossing, ``hresetn`` of one ``hclk`` edge
     - counterexample
     - under 1 min
   * - module, data loaded one cycle late
     - counterexample
     - under 1 min

On the way, two models failed for reasons of the model alone, and were corrected:
the two copies drew their request synchronizer's late choice apart, so they stood
for two circuits, and a sweep left free to end at once let the core take a toggle
that the core reset was still clearing. With the sweep's counter running to 255,
the crossing part ran for 10 to 30 minutes without a verdict, with the lemma and
without it, and was stopped. Not done: the sign-off command still counts 93 as a
survivor, since it does not read this proof, and the bench was not run again,
since no testbench file changed.
