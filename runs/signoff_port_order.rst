Sign-off of the ports' order layouts
====================================

The layouts that commit 44d0199 builds (runs/route_port_order.rst) were signed
off by whole runs of the sign-off command, one at a time, in the build folder,
each with ``--record`` so that runs/signoff.csv holds their figures. They are
not release runs from a clean clone: the build folder held the layouts of that
commit's flow, built at 4 threads. The verdicts::

  SIGNOFF PASS atsss: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS atsss_revision_b: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS atsss_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN atsss_8_banks (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Block, revision A
-----------------

``signoff run signoff/atsss.toml -j 8 --record``, 3,290 s. Every check
passed; ``record`` wrote its 16 figures instead of comparing them. Excerpts::

  PASS  placement    4 of 4 items passed, 76 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  equiv        6 of 6 items passed, 206 s
  PASS  bench        16 of 16 items passed, 244 s
  PASS  slack        36 of 36 items passed, 884 s
  PASS  power        4 of 4 items passed, 1234 s
  PASS  rtl          7 of 7 items passed, 1524 s
          note: not a full proof: 50 of 80651 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 1540 s
  PASS  drc          3 of 3 items passed, 2051 s
          note: the deck ran on 87 of the die's 435 windows; --seed draws others
          note: 56806 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      5 of 5 items passed, 2172 s
          note: survivor 94 (control): rtl/atsss_regs.v:122: regs.request_new inverted as the condition of 'if (request_new) begin', in the logic of regs.data
  PASS  clocks       16 of 16 items passed, 3288 s
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.269 bench_uplink_held_fraction=0.228 synth_cells=84118 die_area_um2=40277 core_area_um2=39364 cell_area_um2=16953 wire_length_um=1.0688e+06 power_mw=196.14 period_ns=0.70922 setup_slack_ns=0.007989 hold_slack_ns=0.006068

The worst setup at SS (+8.0 ps) runs from bank 2's ``u4_valid`` to a context's
epoch clock gate, the path that the flow's routed repair round had mended; the
worst hold (+6.1 ps at FF) is inside bank 2's uplink. The static drop is 1.97 %
on VDD at a memory clock buffer against the 2 % limit, with 196.1 mW on the
workload, against 1.49 % and 197.6 mW in release 1.1. Survivor 94 is the
mutant that release 1.1 numbered 93 (``regs.request_new`` inverted); ``make
mutant_proof`` proved it equivalent again on this RTL.

Block, revision B
-----------------

``signoff run signoff/atsss_revision_b.toml -j 8 --record``, about 3,300 s.
Every check passed, ``frozen`` among them::

  PASS  frozen       4 of 4 items passed, 661 s
  PASS  slack        36 of 36 items passed, 942 s
  PASS  ir           2 of 2 items passed, 2278 s
  PASS  mutants      5 of 5 items passed, 2449 s
  figures: ... wire_length_um=1.0731e+06 power_mw=196.23 period_ns=0.70922 setup_slack_ns=0.007978 hold_slack_ns=0.006068

Revision B keeps revision A's worst paths (+8.0 ps of setup at SS, +6.1 ps of
hold at FF) and drop (1.97 % on VDD); its ports, logic, clock tree and outline
are those of revision A, with 130 port buffers moved (``make
revision_b_cells``).

Bank
----

``signoff run signoff/atsss_bank.toml -j 8 --record``, about 1,150 s::

  PASS  slack        36 of 36 items passed, 98 s
  PASS  bench        15 of 15 items passed, 705 s
  PASS  ir           2 of 2 items passed, 817 s
  PASS  rtl          7 of 7 items passed, 831 s
          note: not a full proof: 15 of 13421 compare points rest on 20000 random cycles
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.503 bench_uplink_held_fraction=0.226 synth_cells=15951 die_area_um2=6897.6 core_area_um2=6897.6 cell_area_um2=2903.4 wire_length_um=1.075e+05 power_mw=32.643 period_ns=0.70922 setup_slack_ns=0.015225 hold_slack_ns=0.010249
  SIGNOFF PASS atsss_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +15.2 ps at SS (inside the downlink state update) and hold +10.2 ps,
against +18.6 and +8.9 ps in release 1.2; the inputs now held from 0 no longer
bound hold. The drop is 0.43 % on VDD. Mutants 27 of 30 and 18 of 20 in
control, the survivors 12, 15, 26, 93 and 104 as in release 1.2; coverage
97.76 % of lines and 97.13 % of branches.

8-bank top
----------

``signoff run signoff/atsss_8_banks.toml -j 8 --record`` on run t44, about
2,000 s::

  PASS  bench        16 of 16 items passed, 387 s
  PASS  slack        36 of 36 items passed, 462 s
  PASS  mutants      4 of 4 items passed, 1544 s
          note: survivor 18 (all): rtl/atsss_xbar.v:883: bit 1 of 'other_after & ~other_written & main_now[2:0]' inverted in 'other_after & ~other_written & main_now[2:0] & arrival_first'
  PASS  drc          3 of 3 items passed, 1665 s
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.503 bench_uplink_held_fraction=0.226 synth_cells=33185 die_area_um2=74743 core_area_um2=72261 cell_area_um2=8516.5 wire_length_um=1.2237e+06 period_ns=0.70922 setup_slack_ns=0.011395 hold_slack_ns=0.00431
  SIGNOFF OPEN atsss_8_banks (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

``power`` and ``ir`` stop, as in release 1.2, on the specification's limits for
the top, which name memories that stand only inside the bank ("power.macro_mw:
fakeram_256x128 must be a macro of the layout"); they are listed in
signoff/pending, and the top's own drop check gives 0.80 % on VDD and 0.74 %
on VSS. Setup is +11.4 ps at SS and hold +4.3 ps at FF with the bank timed by
its Liberty views; flat across both levels the project's check gives +0.6 ps
and +3.8 ps (runs/route_port_order.rst). Mutants 29 of 30 and 20 of 20 in
control: survivor 18 is a new miss of the tests, a bit of the arrival's mark
of the other lane's slot 1 in the wait between the lanes, which no case
catches yet. Coverage 98.68 % of lines and 98.17 % of branches.

Revision B's own budgets
------------------------

Revision B's configuration now carries ``[[timing.port]]`` entries for
``cls_*`` at 0.370 ns and ``n6_*`` at 0.355 ns in the functional mode, and
``signoff validate`` accepts it. To see it fail, a scratch copy of the
constraints with both budgets set to revision A's 285 ps, and a copy of the
configuration naming it, were run (build/scratch, not committed)::

  signoff run .../atsss_revision_b.toml --only sdc --out build/signoff/scratch_revision_a_budgets
  PASS  sdc          21 of 21 items passed, 2210 s
  signoff run .../atsss_revision_b.toml --early build/flow/3_place.def
  PASS  sdc          21 of 21 items passed, 313 s

The first ran on a routed revision-B layout of commit 241c5d3, the second on
the placed DEF of commit 3c6f236; a third copy with the entries named by lane
(``cls_0_*``, ``cls_1_*``, ``n6_0_*``, ``n6_1_*``) passed ``--early`` as well.
Sign-off therefore did not hold revision B to 370 and 355 ps, and the item is
open as a tool row (signoff/pending, ``revision_b_port_budgets``). The budget
check stands in: it holds the SDC's classifier and N6 delays to 370 and 355 ps
(``PASS budget cls_delays 260 ports at 370.0 ps on clk``) and fails on the
same 285 ps copy in ``make check_self_test`` (``budget_revision_a``).

Not checked
-----------

No release run from a clean clone was made. The top's ``power`` and ``ir``
still stop on the specification's limits for the top. The Murphi models were
not run again.
