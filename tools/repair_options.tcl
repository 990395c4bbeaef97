# laypnr's repair also buffers nets into and over hardened blocks against
# switching neighbours, which no limit of the specification asks for. At the
# 8-bank top that put 17,409 buffers on 13,632 nets at global routing (RSZ-9972,
# 12,434 nets over the banks), and 36,126 more after hold repair, which filled
# the rows and the routes. A design whose settings say so turns those cures off.
if {[info exists repair_noise_cures] && !$repair_noise_cures} {
  set_signoff_parts -noise_cures 0
}

# Setup repair stops where a step's area is worth more than its slack, at a
# price in area per period that laypnr sets by itself (RSZ-9933). A design
# whose cells are a small share of its die may raise that price
# (set_opt_config -area_per_period).
if {[info exists repair_area_per_period]} {
  set_opt_config -area_per_period $repair_area_per_period
}
