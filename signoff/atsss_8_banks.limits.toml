# Cornflower-ATSSS at 8 banks (2,048 flows, 36 macros): the top level, with the eight
# context banks as hardened atsss_bank blocks, from the specification's targets

kind = "block"
kit = "asap7"

# planned size of the top's own logic, the banks aside: sign-off holds it to 1.5 times
# this figure, 37,500 cells, twice the estimate of about 18,500 (the 8-bank trial
# synthesis less eight banks of about 16,000)
cells = 25000

[limits]
# the 2% static drop is shared out: 1% for the top's grid, 1% inside each bank
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.6
fakeram_256x64 = 1.0
fakeregfile_128x64 = 0.8

# clocks

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.70922
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# functional port budgets by interface

[[timing.port]]
name = ["cls_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["n6_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["tun_*"]
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]

[[timing.port]]
name = ["acc_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["prb_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift, every port against the 100 MHz shift clock

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load at every port

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload at 8 banks

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 3.5
