Sign-off after the lanes' turn and busy mend, and revision B's own limits
=========================================================================

The layouts that commit 6142f04 builds were signed off by whole runs of the
sign-off command (1.6d), one at a time, in the build folder, each with
``--record`` so that runs/signoff.csv holds their figures. The 4-bank block's
layouts of both revisions are those of commit 44d0199 byte for byte (its DEFs
built again at 6142f04 are equal; its netlist is unchanged), the bank's is that
of commit 44d0199, and the top's is run t47 (runs/lanes_turn_busy.rst). These
are not release runs from a clean clone. The verdicts::

  SIGNOFF PASS atsss: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS atsss_revision_b: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS atsss_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF OPEN atsss_8_banks (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

Revision B's budgets
--------------------

signoff/atsss_revision_b.toml now includes signoff/atsss_revision_b.limits.toml,
the specification's limits for revision B (revision A's with ``cls_*`` at
[0, 0.370] ns and ``n6_*`` at [0, 0.355] ns), in place of revision A's limits,
and carries no port entries of its own. Sign-off binds, for each key, the first
entry that matches, and revision A's 285 ps entries had come first. The check
was shown once on the routed revision-B layout with ``--only sdc``, each run
in a folder of its own, side by side, about 2,450 s each:

- a scratch copy of the functional SDC with ``port_budget`` at 285.0 ps for
  ``cls_*`` and ``n6_*`` (build/scratch/budget_285, not committed), and a copy
  of the configuration naming it::

    FAIL  sdc          19 of 21 items passed, 2461 s
            fail input_delay/func: cls_0_desc[0], cls_0_desc[100], cls_0_desc[101] and 255 more: [0, 0.285] ns against the mean clock arrival at SS (min at most 0, max at least 0.37); n6_0_ready, n6_1_ready: [0, 0.285] ns against the mean clock arrival at SS (min at most 0, max at least 0.355)
            fail output_delay/func: cls_0_ready, cls_1_ready: [0, 0.285] ns against the mean clock arrival at SS (min at most 0, max at least 0.37); n6_0_desc[0], n6_0_desc[100], n6_0_desc[101] and 255 more: [0, 0.285] ns against the mean clock arrival at SS (min at most 0, max at least 0.355)
    SIGNOFF FAIL atsss_revision_b (not signed off): 0 passed; failed: sdc; ...

- the committed configuration and SDC::

    PASS  sdc          21 of 21 items passed, 2433 s
    SIGNOFF PARTIAL atsss_revision_b (not signed off): 1 passed; ...

Block, revision B
-----------------

``make signoff_revision_b SIGNOFF_FLAGS=--record``
(``signoff run signoff/atsss_revision_b.toml -j 8 --record``), 2,285 s, started
with the tree at commit 6142f04 (its testbench without the back-to-back case of
commit 0a20560). Every check passed::

  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 435 s
  PASS  bench        16 of 16 items passed, 487 s
  PASS  slack        36 of 36 items passed, 580 s
  PASS  coverage     3 of 3 items passed, 585 s
  PASS  power        4 of 4 items passed, 1542 s
  PASS  rtl          7 of 7 items passed, 1634 s
          note: not a full proof: 50 of 80651 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 1840 s
  PASS  mutants      5 of 5 items passed, 2024 s
          note: survivor 94 (control): rtl/atsss_regs.v:122: regs.request_new inverted as the condition of 'if (request_new) begin', in the logic of regs.data
  PASS  sdc          21 of 21 items passed, 2259 s
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.269 bench_uplink_held_fraction=0.228 synth_cells=84118 die_area_um2=40277 core_area_um2=39364 cell_area_um2=16953 wire_length_um=1.0731e+06 power_mw=196.23 period_ns=0.70922 setup_slack_ns=0.007978 hold_slack_ns=0.006068 timed_endpoints=1.0982e+05 exceptions=10 excepted_endpoints=336 max_delays_ns=13.209

Setup +8.0 ps at SS (bank 2's ``u4_valid`` to a context's epoch clock gate),
hold +6.1 ps at FF and +21.4 ps at SS, static drop 1.97 % on VDD and 1.34 % on
VSS, 196.2 mW on the workload, mutants 30 of 30 and 19 of 20 in control
(survivor 94, proved equivalent by ``make mutant_proof``), coverage 98.30 % of
lines and 97.76 % of branches: the figures of commit 44d0199's run, now with
the sdc check holding the classifier and N6 ports to 370 and 355 ps. The
pending row ``signoff_output_reference`` was tried again on this run
(runs/budget_check.rst).

Bank
----

``make signoff_bank SIGNOFF_FLAGS=--record``, 960 s, with the tree at commit
6142f04 (its own layout and RTL unchanged since commit 44d0199). Every check
passed::

  PASS  slack        36 of 36 items passed, 70 s
  PASS  coverage     3 of 3 items passed, 631 s
  PASS  bench        15 of 15 items passed, 664 s
  PASS  drc          3 of 3 items passed, 735 s
  PASS  ir           2 of 2 items passed, 797 s
  PASS  mutants      5 of 5 items passed, 928 s
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.545 bench_uplink_held_fraction=0.231 synth_cells=15951 die_area_um2=6897.6 core_area_um2=6897.6 cell_area_um2=2903.4 wire_length_um=1.075e+05 power_mw=32.677 period_ns=0.70922 setup_slack_ns=0.015225 hold_slack_ns=0.010249 timed_endpoints=18486 exceptions=2 excepted_endpoints=0

Setup +15.2 ps at SS, hold +10.2 ps at FF and drop 0.43 % on VDD, as in
commit 44d0199's run. The bank's bench is the 8-bank top's, so its workload
reads 3.545 now. Mutants 27 of 30 and 18 of 20 in control, with the survivors
12, 15, 26, 93 and 104 as before; coverage 97.76 % of lines and 97.13 % of
branches.

8-bank top
----------

The first whole run, with the tree at commit 6142f04 and before the bank's
new run, failed ``levels`` ("atsss_bank: no run of its own has judged this
GDS"), since the bank's last run was of an older build; the bank's run above
mends that. It also showed mutant 18 surviving, which the case of commit
0a20560 had been written for: that case built the wait of lane 1 only, and the
mutant sits in lane 0's copy of the logic. Commit fef400e runs the case in both
directions. The top's second run, ``make signoff_top
SIGNOFF_FLAGS=--record``, 1,402 s, with the tree at commit fef400e::

  PASS  equiv        6 of 6 items passed, 122 s
  PASS  rtl          6 of 6 items passed, 196 s
  PASS  slack        36 of 36 items passed, 331 s
  PASS  bench        16 of 16 items passed, 595 s
  PASS  coverage     3 of 3 items passed, 641 s
  OPEN  ir           0 of 1 items passed
  OPEN  power        0 of 1 items passed
  PASS  gatesim      24 of 24 items passed, 1065 s
  PASS  mutants      4 of 4 items passed, 1244 s
  PASS  drc          3 of 3 items passed, 1390 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.545 bench_uplink_held_fraction=0.231 synth_cells=33033 die_area_um2=74743 core_area_um2=72261 cell_area_um2=8444.3 wire_length_um=1.2044e+06 period_ns=0.70922 setup_slack_ns=0.011061 hold_slack_ns=0.005144 timed_endpoints=57398 exceptions=10 excepted_endpoints=336 max_delays_ns=13.209

Setup +11.1 ps at SS (the issue choice's ``sent_slot`` to bank 1's descriptor
pins) and hold +5.1 ps at FF (``cls_1_desc[5]`` into the classifier ingress),
with the top timed on the bank's Liberty views; flat across both levels the
project's check reads +0.3 ps of setup at SS and +2.2 ps of hold at FF
(runs/lanes_turn_busy.rst). Mutants 30 of 30 and 20 of 20 in control (mutant
18 now caught; in the first run 29 of 30). Coverage 98.69 % of lines and
98.17 % of branches. ``power`` and ``ir`` stop, as before, on the
specification's limits for the top, which name two memories that stand only in
the bank (signoff/pending). Workload 3.545 descriptors per cycle at the bench's
default seed, downlink latency 8 cycles.

Block, revision A
-----------------

``make signoff_run SIGNOFF_FLAGS=--record``
(``signoff run signoff/atsss.toml -j 8 --record``), 2,547 s, with the tree at
commit fef400e. A first run with the tree at 0a20560, whose testbench changed
to fef400e's during it, had also passed (29 checks); this one is the record.
Every check passed::

  PASS  coverage     3 of 3 items passed, 394 s
  PASS  bench        16 of 16 items passed, 508 s
  PASS  slack        36 of 36 items passed, 882 s
  PASS  power        4 of 4 items passed, 1057 s
  PASS  rtl          7 of 7 items passed, 1153 s
  PASS  ir           2 of 2 items passed, 1426 s
  PASS  drc          3 of 3 items passed, 1622 s
  PASS  mutants      5 of 5 items passed, 1771 s
          note: survivor 94 (control): rtl/atsss_regs.v:122: regs.request_new inverted as the condition of 'if (request_new) begin', in the logic of regs.data
  figures: bench_downlink_latency_cycles=8 bench_descriptors_per_cycle=3.269 bench_uplink_held_fraction=0.228 synth_cells=84118 die_area_um2=40277 core_area_um2=39364 cell_area_um2=16953 wire_length_um=1.0688e+06 power_mw=196.14 period_ns=0.70922 setup_slack_ns=0.007989 hold_slack_ns=0.006068 timed_endpoints=1.0982e+05 exceptions=10 excepted_endpoints=336 max_delays_ns=13.209

Setup +8.0 ps at SS, hold +6.1 ps at FF and +21.4 ps at SS, drop 1.97 % on
VDD and 1.34 % on VSS, 196.1 mW, mutants 30 of 30 and 19 of 20 (survivor 94),
coverage 98.30 % and 97.76 %: the figures of commit 44d0199's run on the same
layout.


