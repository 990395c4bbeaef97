Timing models against the routed blocks
=======================================

``make handoff`` and ``make models_check`` at commit 498c05f, 4 threads, on the
finished databases of route_closed run 5 and of the revision-B ECO, copied into the
run folder with their stamps so that no stage was redone. The hand-off wrote both
revisions' views in 2 min 12 s, in twelve sessions of 10 to 20 s each. The check took
12 s for its eight sessions. ``signoff run --only rebuilt`` passed on both
configurations, with each committed pin table equal to the one just written.

Each revision's Liberty model is read into a wrapper whose ports are taken from the
revision's abstract, and timed with ``constraints/atsss_func.sdc``. The block is its
routed netlist with the SPEF of the same corner and the same constraints. Every
session holds one corner. The figures are the worst slack over the inputs and outputs
of each port group, in ps.

Both views read the port delays against the clock port. The budgets count from the
mean clock arrival at the registers, but the model has no registers, and its arcs
already hold the tree's insertion delay (316.9 ps at SS in sign-off). Read that way, the
block's own slacks move by about the insertion delay, up for inputs and down for
outputs in setup, and the reverse in hold. The negative figures below are therefore
no misses. The last column gives the block read as signed off, with the budgets
against the mean arrival.

The model leaves out exceptions that end on pins inside the block (the tool warns
"write_timing_model leaves out path exceptions with -through or -to"). The bound
from ``rst_n`` and ``hresetn`` to their synchronizers and the missing hold check on
them are lost, so the model alone gave the AHB group -795.1 ps of setup and -333.0
ps of hold slack at SS, against the block's 1,188.0 and -51.8 ps. The wrapper restates them at the model's
boundary, as a top level that reads the model must (a bound of one core period from
``rst_n`` and one bus period from ``hresetn`` to ``clk``, with no hold check).

Results at commit 498c05f
-------------------------

Revision A:

.. list-table::
   :header-rows: 1

   * - group, check
     - SS block
     - SS model
     - SS diff
     - FF block
     - FF model
     - FF diff
     - SS / FF block, signed off
   * - cls setup
     - -232.4
     - -234.8
     - -2.4
     - 19.9
     - 17.3
     - -2.6
     - 1.7 / 164.7
   * - cls hold
     - -210.3
     - -212.5
     - -2.2
     - -148.9
     - -151.4
     - -2.5
     - 79.7 / 24.5
   * - n6 setup
     - -195.4
     - -197.8
     - -2.4
     - 36.5
     - 33.9
     - -2.6
     - 3.6 / 148.3
   * - n6 hold
     - -231.0
     - -233.2
     - -2.2
     - -146.3
     - -148.8
     - -2.5
     - 51.9 / 23.5
   * - tun setup
     - -271.7
     - -274.1
     - -2.4
     - -52.6
     - -55.4
     - -2.8
     - 3.0 / 100.5
   * - tun hold
     - -265.5
     - -267.7
     - -2.2
     - -164.4
     - -166.9
     - -2.5
     - 24.5 / 9.0
   * - acc setup
     - -141.1
     - -143.6
     - -2.5
     - 86.9
     - 84.1
     - -2.8
     - 36.4 / 198.3
   * - acc hold
     - -244.8
     - -247.0
     - -2.2
     - -157.7
     - -160.1
     - -2.4
     - 45.2 / 15.7
   * - prb setup
     - -167.1
     - -169.5
     - -2.4
     - 70.1
     - 67.3
     - -2.8
     - 55.1 / 214.3
   * - prb hold
     - -204.5
     - -206.5
     - -2.0
     - -144.8
     - -147.0
     - -2.2
     - 85.5 / 28.6
   * - AHB setup
     - 1188.0
     - 1189.8
     - +1.8
     - 1334.5
     - 1331.7
     - -2.8
     - 1078.5 / 1274.3
   * - AHB hold
     - -51.8
     - -54.2
     - -2.4
     - -40.3
     - -42.9
     - -2.6
     - 44.0 / 13.7

Revision B gives the same figures to 0.1 ps in every group but the access lanes,
whose pins moved:

.. list-table::
   :header-rows: 1

   * - group, check
     - SS block
     - SS model
     - SS diff
     - FF block
     - FF model
     - FF diff
     - SS / FF block, signed off
   * - acc setup
     - -141.6
     - -144.1
     - -2.5
     - 86.7
     - 83.9
     - -2.8
     - 30.4 / 194.0
   * - acc hold
     - -244.8
     - -247.1
     - -2.3
     - -157.8
     - -160.3
     - -2.5
     - 47.2 / 16.1

Its signed-off column differs from revision A's in the other groups too, by up to
9.6 ps (n6 hold at SS, 42.3 against 51.9), because the constraints pick another
register as the mean arrival's reference on the revision-B database.

The check passed: "models: 48 within 5.0 ps, 0 failed". Every model lies 1.8 to 2.8
ps from its block, on the pessimistic side in 46 of the 48 figures. The check's tolerance is 5 ps, which
leaves room for this and stays well below the 21 ps of setup uncertainty. The
signed-off column was read with ``SLACK_REFERENCE=mean`` on the block sessions of
``scripts/port_slacks.tcl``, outside the make target.

Bad input
---------

A model of revision A at SS written from the routed database without reading its
parasitics (``tests/cases/model_unextracted.tcl``) fails the check in
``scripts/self_test.sh``::

  FAIL models revision_a_ss cls setup: model -37.4 ps against the block's -232.4 ps, +195.0 ps, beyond 5.0 ps

Every one of the twelve group checks failed, by 50 to 198 ps. Two known hazards of
model writing did not show with this version of the tool. In scratch runs whose
scripts were not kept, a model written with the clock ports driven, and an FF model
written in a session that also held the SS corner, gave port slacks equal to the
check's within 0.1 ps. The hand-off still writes each corner alone and from
constraints without a driver on the clock ports.

What the models leave out
-------------------------

- The macros have one typical timing view, which serves SS, TT and FF alike, so
  every figure through a macro is an estimate.
- The kit has one set of extraction rules. The SS, TT and FF SPEF files hold the
  same resistances and capacitances, apart from the last digit of 1,135 coupling
  capacitances, which differ from one extraction session to the next.
- Exceptions that end on pins inside the block, as above.
- The inputs that the block never reads and ``scan_en`` have no arc, and no model
  is written for scan shift.

Not checked: the TT models (written, not compared), the shift-mode constraints, and
a top level reading the models.

Release run
-----------

The release run (runs/signoff_release.rst), ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of commit 6cea4b8, wrote both revisions' views with ``make handoff``
from the layout of the timeout fix and ran ``make models_check`` in its check lane,
with the wrapper, constraints and tolerance described above. Its lines, from the
check lane's log, are the table below. The last column is sign-off's timing of the
functional mode in the same run, read from its timing reports with the budgets
against the mean clock arrival, as the worst over the group's inputs and outputs.

Revision A:

.. list-table::
   :header-rows: 1

   * - group, check
     - SS block
     - SS model
     - SS diff
     - FF block
     - FF model
     - FF diff
     - SS / FF block, sign-off
   * - cls setup
     - -224.2
     - -226.5
     - -2.3
     - 27.0
     - 24.3
     - -2.7
     - 21.1 / 170.1
   * - cls hold
     - -243.7
     - -245.7
     - -2.0
     - -156.3
     - -158.6
     - -2.3
     - 43.3 / 15.2
   * - n6 setup
     - -198.4
     - -200.5
     - -2.1
     - 38.1
     - 35.6
     - -2.5
     - 7.0 / 117.0
   * - n6 hold
     - -226.3
     - -228.3
     - -2.0
     - -144.5
     - -146.8
     - -2.3
     - 60.4 / 26.4
   * - tun setup
     - -254.1
     - -256.3
     - -2.2
     - -56.8
     - -59.4
     - -2.6
     - 3.2 / 101.2
   * - tun hold
     - -262.4
     - -264.4
     - -2.0
     - -166.9
     - -169.2
     - -2.3
     - 28.3 / 6.0
   * - acc setup
     - -167.5
     - -169.7
     - -2.2
     - 68.4
     - 65.8
     - -2.6
     - 11.8 / 181.4
   * - acc hold
     - -238.6
     - -240.6
     - -2.0
     - -155.0
     - -157.3
     - -2.3
     - 48.7 / 16.5
   * - prb setup
     - -195.9
     - -198.1
     - -2.2
     - 65.9
     - 63.3
     - -2.6
     - 104.3 / 230.9
   * - prb hold
     - -238.6
     - -239.8
     - -1.2
     - -152.2
     - -154.0
     - -1.8
     - 47.8 / 19.6
   * - AHB setup
     - 1080.3
     - 1077.4
     - -2.9
     - 1293.9
     - 1291.3
     - -2.6
     - 1147.9 / 1316.7
   * - AHB hold
     - -60.6
     - -62.4
     - -1.8
     - -44.2
     - -46.1
     - -1.9
     - 42.0 / 15.2

Revision B gives the same figures in every other group:

.. list-table::
   :header-rows: 1

   * - group, check
     - SS block
     - SS model
     - SS diff
     - FF block
     - FF model
     - FF diff
     - SS / FF block, sign-off
   * - tun hold
     - -260.9
     - -262.9
     - -2.0
     - -165.9
     - -168.2
     - -2.3
     - 27.7 / 6.0
   * - acc setup
     - -212.1
     - -214.4
     - -2.3
     - 47.9
     - 45.4
     - -2.5
     - 1.9 / 181.4
   * - acc hold
     - -223.9
     - -225.9
     - -2.0
     - -145.8
     - -148.1
     - -2.3
     - 61.9 / 25.2

The check passed: "models: 48 within 5.0 ps, 0 failed". Every model lies 1.2 to
2.9 ps below its block, on the pessimistic side in all 48 figures. In revision B
the access lanes' pins moved, and their ready outputs lost 44.6 ps of setup at SS
to the longer wires. The tunnel inputs gained 1.0 to 1.5 ps of hold, which fits the
one hold buffer that the revision's repair added before a tunnel egress read
select. In the sign-off column of revision B the other
groups lie up to 0.7 ps below revision A's, because the constraints take another
register as the mean arrival's reference on the revision-B database. The self-test of the same run failed the check on the
unextracted model, as it must (cls setup at SS 214.2 ps from the block), and on
a missing TT table.
