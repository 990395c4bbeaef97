# Cornflower-ATSSS revision B, one flat level, from the specification's targets:
# the revision-A limits with revision B's budgets of 370 ps at the classifier
# ports and 355 ps at the N6 ports

kind = "block"
kit = "asap7"

# planned size: sign-off holds the synthesized logic to 1.5 times this figure,
# 160,500 cells, twice the specification's estimate of about 80,000
cells = 107000

[limits]
ir_drop_pct = 2.0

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

# sustained workload at the built size of 4 banks (3.5 is asked at 8 banks)

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 3.2

# outline at the frozen RTL from 63% starting utilization

[[goal]]
figure = "die_area_um2"
max = 40280
