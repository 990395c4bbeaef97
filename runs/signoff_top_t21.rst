Sign-off of the 8-bank top on run t21
=====================================

Both levels were signed off on the RTL of commit 96fd8df, the bank first, since
the top's ``levels`` check needs the bank's PASS on the same GDS and RTL. The
bank's layout is that of commit 98c9929 (build/bank); the top's is run t21 of
`route_8_banks_closing <route_8_banks_closing.rst>`_, linked as build/top.
Sign-off 1.6d, under ``/usr/bin/time -v``; times are completion times from the
start of each run, as report.json gives them.

Bank: ``signoff run signoff/atsss_bank.toml -j 6 --record``, 18 min 34 s, 3.25
GB at most::

  SIGNOFF PASS atsss_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures: setup +18.6 ps at SS, hold +8.9 ps, insertion 163.4 ps and skew
23.6 ps at SS, static drop 0.47 %, power 32.41 mW (32.42 at 98c9929: the top's
workload changed with its RTL), mutants 26 of 30 and 19 of 20 in control logic,
coverage 97.4 % lines and 96.8 % branches. rtl's proof left 16 of 13,421 compare
points to random runs.

Top: ``signoff run signoff/atsss_8_banks.toml -j 8 --record``, 27 min 18 s,
11,711 s of user time, 7.77 GB at most::

  FAIL  slack        35 of 36 items passed, 386 s
          fail setup/func/SS: -0.006154 ns (at least 0), acc_0_desc[14] to core.xbar.issue.order_lane0[0].order_lane1[2].pair_order[1]$_DFFE_PP_/D; 5 of 26855 endpoints miss, by 0.01142 ns in all
  ERROR power        0 of 1 items passed, 890 s   (open: signoff/pending)
  ERROR ir           0 of 1 items passed, 890 s   (open: signoff/pending)
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL atsss_8_banks (not signed off): 26 passed; failed: slack; open: power, ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - state
     - s
   * - lock, levels, goals
     - pass
     - 0
   * - size, placement, structure, grid, design
     - pass
     - 49 to 77
   * - equiv, crossings, rtl
     - pass
     - 138, 232, 325
   * - parasitics, electrical, corners
     - pass
     - 384 to 386
   * - slack
     - fail
     - 386
   * - lvs, bench
     - pass
     - 405, 463
   * - routing, coverage, macros
     - pass
     - 742, 795, 826
   * - power, ir
     - open
     - 890
   * - exceptions, constrained, clocks, sdc, gatesim
     - pass
     - 1,088 to 1,128
   * - mutants
     - pass
     - 1,512
   * - drc
     - pass
     - 1,630

Figures of the top run: setup -6.2 ps at SS (5 endpoints, TNS -11.4 ps), +101.8
ps at FF; hold +21.7 ps at SS, +6.4 ps at FF; clock latency 267.7 ps and skew
30.4 ps at SS (the top's own registers); 158,007 cells over both levels, 50,376
placed at the top; die 384.48 x 194.40 um (74,743 um2), 89.1 % of the core
counted with the banks as macros; wire 1.13 m; 0 DRC markers judged (the deck on
156 of 780 windows); mutants 96.7 % and 80.0 % in control logic; coverage 98.5 %
lines and 97.9 % branches; throughput 3.53 descriptors a cycle, downlink latency
8 cycles. Sign-off times the banks by their Liberty views, not flat.

Changed since the first top run (runs/signoff_top_first.rst): equiv, rtl and
gatesim pass, after the configuration's held bank scan inputs and the bench's
reset edge above four banks; levels passes on the bank's new run; record wrote
the top's first rows to runs/signoff.csv.

The project's flat checks on the same layout (scripts/flat_timing.tcl, each
mode and corner in a session of its own, one SPEF a level for both corners):
func SS setup -19.6 ps (TNS -206.3 ps), hold +22.4 ps, port budgets from the mean
acc_* -19.6 ps and tun_* -3.3 ps; func FF setup +102.6 ps, hold +3.4 ps; shift
met at both corners. Flat clock (make top_clock_check, 45,099 registers and 56
memory clock pins): insertion 296.3 ps at SS and 193.4 ps at FF, skew 51.9 ps at
SS and 42.6 ps at FF, against 380 and 60. The flat setup reads 13 ps below
sign-off's, which counts the ports from a reference register, not from the mean
(signoff/pending, signoff_output_reference).

Open: the setup misses, all on the access ports into the issue choice; the top's
static drop; power and ir as listed; a release run.
