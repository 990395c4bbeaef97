Whole sign-off run on the closed layout
=======================================

``signoff run`` with 8 cores on the routed block of route_closed run 5 (the flow of
commit 45aa712 on the RTL frozen at d1c9ab7), both modes, SS, TT and FF with
extracted parasitics, with ``--record``. The configuration was that of commit
45aa712 with its [files] pointed at the run's folder; a rebuild of that commit
from an empty folder at 4 threads gave a byte-identical final DEF, synthesized
netlist and ECO database. Run time 38 minutes.

::

  PASS  lock         PASS  size         PASS  placement   PASS  design
  PASS  structure    PASS  grid         PASS  crossings   PASS  equiv
  PASS  bench        PASS  lvs          PASS  coverage    PASS  macros
  PASS  parasitics   PASS  electrical   PASS  slack       PASS  corners
  PASS  rtl          PASS  power        PASS  gatesim     PASS  ir
  PASS  routing      PASS  drc          PASS  mutants     PASS  exceptions
  PASS  clocks       PASS  constrained  PASS  sdc         OPEN  goals
  N/A   frozen, rebuilt, antenna, levels, faults, record (first recording)
  SIGNOFF OPEN atsss (not signed off): 27 passed; open: goals

The one open item is the locked goal::

  fail bench_descriptors_per_cycle: 3.267 (at least 3.5) [open: 3.267 at the built
       4 banks, where the specification asks 3.2; its 3.5 is for the planned 8 banks,
       which reach 3.630 (scripts/bench_banks.sh 8)]

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_first (old RTL, route_clean)
     - this run
   * - setup func SS / TT / FF
     - -99.3 ps, 327 endpoints
     - +5.96 / +68.6 / +103.1 ps
   * - hold func SS / TT / FF
     - met
     - +19.5 / +11.4 / +4.45 ps
   * - setup shift SS
     - not recorded
     - +4,440.9 ps
   * - IR drop
     - 2.22 % VDD, 2.33 % VSS
     - 1.32 % (9.27 mV)
   * - ports without a buffer
     - 200
     - 0
   * - clock latency / skew among registers / clock slew (sign-off's measure)
     - not finished
     - 316.9 ps / 47.2 ps / 38.9 ps
   * - power (workload, TT)
     - not recorded
     - 197.2 mW, 14.1 mW of it in the clock
   * - synthesized cells, die area
     - 82,480, 40,277 um2
     - 82,857, 40,277 um2

The notes of the run that bear on its figures: paths through the memories rest on
their typical-only views; one set of RC rules serves every corner; the DRC deck
ran on 87 of 435 windows, and 55,625 markers in rules that stock blocks break too
are not judged; the equivalence of the RTL check rests on 20,000 random cycles
for 48 of 80,513 compare points (downlink products); activity for power comes from
a run without cell delays. Two control mutants survive, as before
(``regs.request_new`` and the U2 payload gate of the uplink bank). runs/signoff.csv
holds the figures of this run for the record check of later runs.
