# the bank's own model at the fast corner
set bank_fast_liberty [file join [file dirname $bank_liberty] atsss_bank_ff.lib]
set corner_libs(fast) [lmap lib $fast_libs {expr {$lib eq $bank_liberty ? $bank_fast_liberty : $lib}}]

# the GDS takes the bank's layout in place of its abstract
lappend cell_gds $bank_gds
# The banks' clock pins need taps near the root, far from their pins, and
# more passes to find them.
set memory_tap_reach 400.0
set memory_tap_passes 6
# The top's tree spans the 384 um row with 11,500 registers. In low-Vt
# buffers it reached 14 levels and 390 to 406 ps at SS, over the 380 ps that
# the specification allows flat, also with a super-low-Vt root. In super-low-Vt
# buffers throughout, the registers came to 280 to 307 ps, with the banks and
# memories inside their window.
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set memory_clock_buffer BUFx12f_ASAP7_75t_SL
# The banks' taps aim at the registers' mean rather than 10 ps before it:
# the top's registers spread over up to 35 ps at SS and 39 ps at FF, and a
# bank placed 10 ps early came to the window's low edge at FF (bank 2 0.1 ps
# inside it, less than the 5 ps margin, in run t13). Most of the banks' tight
# paths are their inputs, which a later bank clock helps.
set memory_clock_advance 0.0
# The uplink issue choice is a loop of registers that the tree builder spread
# over leaves parting high in the tree: their mid arrivals agreed to within 5 ps
# at SS in run t25, but the 5 % derates on the paths below the parting point
# cost its worst paths about 25 ps (the router's report of run t25's failing
# paths gave -25.1 ps of skew from slot_hot to issued_valid). They get a
# subtree of their own, with the state of the two access ingresses that feeds
# the choice: in run t29 that skew fell to -7.1 ps. With the access ports
# still feeding the choice, the port paths then lost the tree they had shared
# with the registers that their budgets count from (-48 ps of skew); since the
# access requests are registered at the port (run t30 on), no port path ends
# in the cluster.
set cluster_registers {
  core.xbar.issue.*
  core.acc_ingress_*.slot_full*
  core.acc_ingress_*.slot_built*
  core.acc_ingress_*.older_*
  core.acc_ingress_*.ready_reg*
  core.acc_ingress_*.dropped_reg*
}
set cluster_buffer BUFx12f_ASAP7_75t_SL
# The ECO stage ends with rounds of repair on the extracted wires, each routed
# and extracted again: on run t24's routed top, three rounds took setup at SS
# from -18.5 ps to -10.6 ps, where the ECO's own repair had left it.
set eco_routed_rounds 3
# Sign-off read the top's long nets slower than the flow's extraction: on run
# t32 the reset copy of bank 3 reached a counter snapshot register 18.0 ps
# later (two long buffer nets, 10 and 7 ps), so that sign-off found -3.0 ps
# where the flow had +15.6 ps at SS. The ECO stage's swaps to SLVT take every
# path under 20 ps.
set eco_setup_margin 20.0
# The same long nets made sign-off read the release credit path from the N6
# merge to bank 7 at -14.0 ps on run t42, where the flow had it above +4 ps.
# Every setup repair of the top aims at 15 ps in hand.
set setup_margin 15.0
# The flat timing across both levels times the port budgets from a register
# near the mean of both levels, and on run t36 it read a tunnel output 17.5 ps
# later than the flow's timing of the top (-8.0 ps flat against +9.5 ps), on a
# single-drive inverter that fed the port's buffer over a long wire. The ECO
# stage sizes such drivers up.
set eco_port_drivers 1
