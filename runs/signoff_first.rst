First whole sign-off run, routed 4-bank block
=============================================

``signoff run`` on the routed block of route_clean run 4 (its synthesized netlist,
final DEF and GDS), with the configuration of commit d8bfcc2 and later and its
[files] pointed at that run's folder; no [[crossing]] or [[allow]] entries yet. Both
modes, SS and FF with extracted parasitics. The checks that had ended when this
record was written:

::

  PASS  lock         PASS  placement   PASS  size        PASS  design
  FAIL  structure    PASS  grid        PASS  bench       FAIL  crossings
  PASS  coverage     PASS  equiv       PASS  mutants     FAIL  electrical
  PASS  parasitics   FAIL  slack       PASS  corners     PASS  lvs
  PASS  macros       PASS  gatesim     PASS  drc         PASS  routing
  PASS  rtl          PASS  power       FAIL  ir

Report lines of the misses::

  fail unread_input: 59 unread inputs not listed under [[allow]]: haddr[12] ...
  fail unlisted/func: 116 crossings with no [[crossing]] entry: ahb_slave.address_reg[9] (hclk)
       to regs.address[9] (clk) ... ahb_slave.request_toggle_reg (hclk) to regs.request_sync.stage_first
  fail port_buffers: 200 ports meet logic with no buffer or pad between: acc_1_desc[10], ...
  fail setup/func/SS: -0.099332 ns, bank[1].context_bank.uplink.contexts.record[11].held[6]
       to ...record[2].held[8]; 327 of 53894 endpoints miss, by 11.09 ns in all
  fail drop/VDD: 2.2167 % (at most 2), 15.5 mV at bank[0] downlink state memory
  fail drop/VSS: 2.3257 % (at most 2), 16.3 mV at bank[0] downlink state memory

Hold passes at both corners and in both modes; the only slack item that fails is
setup in func at SS.

Fixes and state
---------------

* structure and crossings: the configuration now lists the AHB crossing's two
  toggle synchronizers, the two resets and the held request and response data, and
  the inputs the interface leaves unread, each with its reason. Run again with
  ``--only structure,crossings`` on the same layout: both pass (7 of 7 each).
* slack: the uplink context table's held bits are OR-reduced into the decide stage
  and written back in one cycle (route_clean). Next: an RTL change that registers
  the context lookup a stage earlier.
* port_buffers: 200 classifier and access inputs reach logic with no buffer. Next:
  a buffer on every port in the placement stage.
* ir: the drop peaks at the downlink live-state macro of bank 0, fed only from
  the M7 pins. Next: denser straps over the bank columns, or more supply pins.

Not finished when this record was written: clocks, sdc, constrained, exceptions,
antenna, rebuilt, levels, goals, faults and record. The run used the routed database
of a flow folder outside CI; CI still ends at placement.
