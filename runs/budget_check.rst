Budget check against sign-off at the classifier and N6 ports
============================================================

The budget check (``make budget_check``) times the classifier and N6 port paths at
SS with its own extraction and the functional constraints. On the routed databases
of the release run (commit 6cea4b8) it read about 50 ps less setup slack than
sign-off at the outputs and 1.5 to 2.8 ps less at the inputs. Both passed. The
check was run again here on those databases at commit 06b3bb3, and the worst
output path of the N6 group was timed stage by stage in both timers. The sign-off
side was a session of its own in the open timer, on sign-off's extracted SPEF and
layout from the same run, with the constraints read as sign-off reads them (the
parasitics read again after the constraints). It gave sign-off's figures for the
three paths it timed (``n6_0_valid``, ``cls_1_ready`` and ``cls_1_desc[82]``) to
0.1 ps.

One path in both timers
-----------------------

The path runs from ``n6_egress_0.out_valid`` to ``n6_0_valid``, setup at SS,
revision A. Times are in ps from the clock edge at the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - stage
     - budget check
     - sign-off
   * - launch clock at ``out_valid/CLK`` (late)
     - 334.6
     - 334.3
   * - clock to output of ``out_valid``
     - 111.6
     - 110.7
   * - buffer, inverter, port buffer and wires to ``n6_0_valid``
     - 85.4
     - 83.7
   * - data arrival
     - 531.6
     - 528.7
   * - load at the port (pin and wire, fF)
     - 4.00 + 0.28
     - 4.00 + 0.24
   * - reference register of the output delay
     - ``bank[1]`` release queue ``store[1].data.q[41]``
     - ``bank[3]`` context ``record[5].epoch_register.q[3]``
   * - clock arrival taken at the reference
     - 286.9 (early)
     - 339.4 (late)
   * - reconvergence credit
     - +8.6
     - 0.0
   * - uncertainty and output delay
     - -21.0, -355.0
     - -21.0, -355.0
   * - required time
     - 628.8
     - 672.6
   * - slack
     - +97.2
     - +143.9

The launch clock and the load agree. The data path differs by 2.9 ps, because the
check's extraction carries more capacitance (217.9 pF in all against 201.9 pF in
sign-off's SPEF). The two part at the required time. Both read the same constraint
line, ``port_budget $clk_outside 355.0 {n6_*}``, whose output delay counts from
the clock pin of the register nearest the mean clock arrival. The check's timer
treats that register's clock path as a capture clock. It takes the early arrival
and credits the pessimism of the clock path it shares with the launch. Sign-off's
timer takes the arrival of the data path's own side, late in setup and early in
hold, with no credit. The two references are 52.4 ps apart, less the 8.6 ps
credit, which with the data path gives the 46.7 ps between the slacks. The two
timers pick different reference registers because their extractions differ, and
their means lie 0.6 ps apart (314.3 and 313.7 ps). Each reference's midpoint
between early and late lies on its timer's mean.

At the inputs both timers launch from the reference's late arrival, so they agree
but for the extraction and the 2.3 ps between the two references' late arrivals.
Neither reading is the specification's, which counts every budget from the mean
arrival itself. Sign-off's outputs count from 25.7 ps after its mean, and its
inputs are 25.7 ps pessimistic. The check's outputs counted from 18.7 ps before
its mean, and its inputs from 27.3 ps after it.

Sign-off reports the mean itself (313.7 ps at SS) and states that the budgets
count from it, so its output slacks are 25.7 ps high at SS. For ``n6_0_valid``
this is +143.9 ps against +118.2 ps counted from its mean. The hold side reads the
reference's early arrival (288.0 ps at SS in the same session), so output hold is
high by half the reference's early-to-late spread at each corner. Every output
group is affected, not only these two. Sign-off's worst output setup at SS, +82.2
ps at ``tun_0_desc[135]``, is then about +56.5 ps. The fault lies in the timer's
reading, not in the constraints, which name the register at the mean as sign-off
asks. The sign-off command needs an open-items row with a 'tool:' reason, and the
budget check stands in for it.

Fix
---

The check now reads the constraints as before the clock tree, so every port delay
counts from the clock edge at the ``clk`` pin with no reference register. It takes
the mean clock arrival from the helper that the constraints source, after
propagating the clocks, and moves each output slack up and each input slack down
by it. The check cannot run, and fails, when the constraints give no mean or the
mean is not positive. The delay values are still checked port by port, and the
figures no longer depend on how a timer derates a reference register.

Results
-------

Worst setup slack at SS in ps. The check ran at commit 06b3bb3 (before) and at
commit 870ccbb (after), on the release run's routed databases of both revisions.
The sign-off figures are from the release run's sign-off, moved here by the 25.7
ps between its reference's late arrival and its mean where the last column says
so.

.. list-table::
   :header-rows: 1

   * - group
     - check before
     - check after
     - sign-off
     - sign-off from its mean
   * - classifier inputs, A
     - +18.3
     - +45.7
     - +21.1
     - +46.8
   * - classifier outputs, A
     - +71.4
     - +90.1
     - +123.0
     - +97.3
   * - N6 inputs, A
     - +5.5
     - +32.8
     - +7.0
     - +32.7
   * - N6 outputs, A
     - +97.2
     - +115.9
     - +143.9
     - +118.2
   * - classifier inputs, B
     - +20.0
     - +45.6
     - +20.4
     -
   * - classifier outputs, B
     - +73.1
     - +90.2
     - +123.7
     -
   * - N6 inputs, B
     - +7.1
     - +32.8
     - +6.3
     -
   * - N6 outputs, B
     - +98.9
     - +116.0
     - +144.6
     -

After the fix the check agrees with sign-off counted from its mean within 2.3 ps,
except at ``cls_1_ready`` (7.2 ps). There the inverter after ``ready_reg`` drives
7.06 fF in the check's extraction against 6.39 fF in sign-off's. The inputs now
read about 26 ps more than sign-off, which is the stricter of the two there.

Check output of the fix on revision A::

  mean clock arrival of clk at SS: 314.3 ps
  PASS budget cls_inputs   worst slack 45.7 ps at SS, cls_1_desc[82] to dl_ingress_1.r0_desc[82]$_DFF_P_/D
  PASS budget cls_outputs  worst slack 90.1 ps at SS, dl_ingress_1.ready_reg$_DFF_P_/QN to cls_1_ready
  PASS budget n6_inputs    worst slack 32.8 ps at SS, n6_1_ready to n6_egress_1.skid[0].entry_gate.gate_cell/ENA
  PASS budget n6_outputs   worst slack 115.9 ps at SS, n6_egress_0.out_valid$_DFFE_PP_/QN to n6_0_valid

Self-test
---------

The case ``budget_outputs`` raises the classifier and N6 output delays to 480 ps
and keeps the inputs as committed (``tests/cases/bad_output_budgets.sh``). The
check must then fail the N6 outputs. ``scripts/self_test.sh`` on the release run's
flow folder gave::

  self_test budget_outputs: fails as it must: FAIL budget n6_outputs   worst slack -9.1 ps at SS, n6_egress_0.out_valid$_DFFE_PP_/QN to n6_0_valid

With both directions at 480 ps (``tests/cases/bad_budgets.sh``), the sign-off
session above left +18.9 ps at ``n6_0_valid`` and +13.0 ps at ``cls_1_ready``, so
sign-off's reading would pass these outputs. The
existing budget cases still fail as they must.

Not checked
-----------

Output hold was read at SS only, in the sign-off session, and was not timed at FF
in either timer. The tunnel, access and probe groups were
not timed by the check, which covers only the classifier and N6. The cause of the
7.9% more capacitance in the check's extraction was not traced. No sign-off run
was made.

Sign-off 1.6d, tried again
--------------------------

The sign-off command was updated to version 1.6d, so its reading of the port
budgets was tried again on release 1.1's layout, rebuilt from commit 850a5c6 in
a clean clone: ``signoff run signoff/atsss.toml --only timing -j 2 -v`` and
``make budget_check`` on the same routed database.

.. list-table::
   :header-rows: 1

   * - path, setup at SS
     - sign-off 1.6d, ps
     - budget check (mean 259.9 ps), ps
   * - ``n6_egress_1.out_valid`` to ``n6_1_valid``
     - +163.4
     - +143.8
   * - ``cls_0_desc[102]`` to ``dl_ingress_0.r0_desc[102]``
     - +11.6
     - +28.4

Sign-off now takes ``bank[0].context_bank.uplink.u2_payload_register.q[21]`` as
its reference register. Its output slacks still stand about 20 ps above the
reading from the mean and its input slacks about 17 ps below, so the pending row
``signoff_output_reference`` stays, with these figures, and the budget check
still stands in for the classifier and N6 ports. Both timers passed every check
of the run (sign-off: 8 of 8 timing checks, PARTIAL since only timing ran).

Sign-off 1.6d, tried again at commit 6142f04
--------------------------------------------

The command is still 1.6d. Revision B's whole sign-off at commit 6142f04
(runs/signoff_lanes_turn_busy.rst) wrote its per-port slacks at SS
(timing/func/SS/sta.tsv), and a scratch copy of the budget check that times
only these ports, from the mean, read the same routed databases.

.. list-table::
   :header-rows: 1

   * - path, setup at SS
     - sign-off 1.6d, revision B, ps
     - budget check (mean 274.4 ps), revision B / A, ps
   * - ``n6_egress_1.out_valid`` to ``n6_1_valid``
     - +138.6
     - +114.9 / +114.9
   * - ``cls_0_desc[102]`` to ``dl_ingress_0.r0_desc[102]``
     - +38.5
     - +56.9 / +57.0

Sign-off's reference register is now ``dl_ingress_1.delay[1].stage_desc[103]``.
Its output slack stands 23.7 ps above the reading from the mean and its input
slack 18.4 ps below, as before, so the pending row stays with these figures and
the budget check still stands in for the classifier and N6 ports. Revision B's
own sdc check now holds these ports to 370 and 355 ps
(runs/signoff_lanes_turn_busy.rst).
