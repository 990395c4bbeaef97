Synthesis of the 8-bank derivative's two levels
===============================================

Both levels were synthesized from the released RTL, with the context bank's
number turned into the port ``bank_index`` and two scan chains declared on the
bank, at SS 0.63 V 100 C and 709.22 ps, registers kept as written, with each
level's flow constraints: ``make bank_synth`` (commit 993a681) and ``make
top_synth`` (commit d987bc9), 4 threads. The top reads each bank as a black box;
no bank timing view existed yet, so the top's estimate leaves out every path
into and out of the banks.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area, um2 (cells and macros)
     - synthesis estimate of the miss
     - worst path of the estimate
   * - ``atsss_bank``
     - 15,953
     - 4,186
     - 4,927.6 (macros 2,668.5)
     - 12 ps
     - ``downlink.response_read`` to ``op_read_data``
   * - ``atsss_8_banks``, banks aside
     - 28,536
     - 10,154
     - 5,823.5 (macros 1,123.6)
     - 17 ps
     - ``core.tun_egress_0.r8_valid`` to ``tun_0_valid``
   * - flat, eight banks and the top
     - 156,160
     - 43,642
     - 45,244
     -
     -

Sign-off holds the bank to 32,250 synthesized cells and the top's own logic to
37,500. The flat figure is near the 146,408 cells of the first 8-bank trial
synthesis (runs/, trial_synthesis), whose RTL predates the timeout fix.

Each bank costs about 16,000 cells, as in the flat trial. The top's 28,536 cells
are more than the 18,500 that the plan estimated. Its registers include the two
payload delay lines, the merge buffers of the N6 merge (129 bits beside each
bank), the counter snapshots (128 bits a bank) and the crossbar's request
registers.

The 4-bank block
----------------

The same RTL synthesizes the 4-bank block ``atsss`` to a netlist that is byte
for byte that of release 1.1 (``cmp`` against a rebuild of commit 850a5c6 on this
machine). Its flow, with the shared scripts taking the design's name, gives the
final DEFs of both revisions byte for byte as that rebuild (``make revision_b
FLOW_DIR=build/flow4 THREADS=4`` and ``cmp``). The rebuild's DEFs have these
SHA-256 sums, so that a later build can be compared without the rebuild:

::

  45edb7ad83639513c5695d981886782b9759771d042dcb7b14e6ac663b6c2d56  6_final.def (revision A)
  670d63bc569b2e5b86b18f8a9a65f90fe8cffb5c5c7b5a2b1fd0dcf01c3f78ec  revision_b/6_final.def

The release run's own DEFs were not kept, so the comparison rests on the
rebuild of the released commit at the same thread count. A clean build of commit
92df288, whose RTL and shared clock-tree and placement scripts had changed for the
8-bank top, gave both DEFs with these sums again (``make revision_b THREADS=4`` in
a separate checkout, then ``cmp`` against the rebuild).

The CI dry run on a clean clone of commit d4da152 (the RTL and flow of the 8-bank
top's run t21, with an empty HOME, "ci: 26 passed, 0 failed" in 21 minutes) built
both 4-bank revisions at four threads; its final DEFs have the sums above again.
