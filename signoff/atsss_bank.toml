include = "signoff/atsss_bank.limits.toml"
design = "designs/atsss_bank.json"

[files]
synth = "build/bank/1_synth.v"
def = "build/bank/6_final.def"
gds = "build/bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atsss_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atsss_bank_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the bank's two chains stitched after global placement"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of a macro: a read returns the row from before a same-edge write, which the netlist reading of its array loses"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a macro, kept as written for the same reason"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "behavioural model of a macro, kept as written for the same reason"

# the bank's port budgets, split from the top's paths (the specification, 8-bank derivative)

[[timing.port]]
name = ["dl_valid", "dl_lane", "dl_flow*", "dl_length*"]
modes = ["func"]
input_ns = [0.05, 0.420]

[[timing.port]]
name = ["dl_op", "dl_op_table*", "dl_op_write", "dl_op_data*", "sweep_address*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["bank_index*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["dl_metrics_*", "release_pop"]
modes = ["func"]
input_ns = [0.0, 0.220]

[[timing.port]]
name = ["ul_valid", "ul_descriptor*", "ul_op", "ul_op_write", "ul_op_flow*", "ul_op_data*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["rst", "sweep_active"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["dl_result_*", "ul_busy", "release_valid", "release_descriptor*", "op_done", "count_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["op_read_data*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift: every port against the 100 MHz shift clock, the downlink requests keeping their 50 ps hold bound

[[timing.port]]
name = ["dl_valid", "dl_lane", "dl_flow*", "dl_length*"]
modes = ["shift"]
input_ns = [0.05, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["dl_metrics_0[24]", "dl_metrics_0[25]", "dl_metrics_0[26]", "dl_metrics_0[27]", "dl_metrics_0[28]", "dl_metrics_0[29]", "dl_metrics_0[30]", "dl_metrics_0[31]", "dl_metrics_0[56]", "dl_metrics_0[57]", "dl_metrics_0[58]", "dl_metrics_0[59]", "dl_metrics_0[60]", "dl_metrics_0[61]", "dl_metrics_0[62]", "dl_metrics_0[63]", "dl_metrics_1[24]", "dl_metrics_1[25]", "dl_metrics_1[26]", "dl_metrics_1[27]", "dl_metrics_1[28]", "dl_metrics_1[29]", "dl_metrics_1[30]", "dl_metrics_1[31]", "dl_metrics_1[56]", "dl_metrics_1[57]", "dl_metrics_1[58]", "dl_metrics_1[59]", "dl_metrics_1[60]", "dl_metrics_1[61]", "dl_metrics_1[62]", "dl_metrics_1[63]", "ul_descriptor[8]", "ul_descriptor[9]", "ul_descriptor[10]", "ul_descriptor[11]", "ul_op_data[17]", "ul_op_data[18]", "ul_op_data[19]", "ul_op_data[20]", "ul_op_data[21]", "ul_op_data[22]", "ul_op_data[23]", "ul_op_data[24]", "ul_op_data[25]", "ul_op_data[26]", "ul_op_data[27]", "ul_op_data[28]", "ul_op_data[29]", "ul_op_data[30]", "ul_op_data[31]", "ul_op_data[32]", "ul_op_data[33]", "ul_op_data[34]", "ul_op_data[35]", "ul_op_data[36]", "ul_op_data[37]", "ul_op_data[38]", "ul_op_data[39]", "ul_op_data[40]", "ul_op_data[41]", "ul_op_data[42]", "ul_op_data[43]", "ul_op_data[44]", "ul_op_data[45]", "ul_op_data[46]", "ul_op_data[47]", "ul_op_data[48]", "ul_op_data[49]", "ul_op_data[50]", "ul_op_data[51]", "ul_op_data[52]", "ul_op_data[53]", "ul_op_data[54]", "ul_op_data[55]", "ul_op_data[56]", "ul_op_data[57]", "ul_op_data[58]", "ul_op_data[59]", "ul_op_data[60]", "ul_op_data[61]", "ul_op_data[62]", "ul_op_data[63]"]
reason = "the steering reads only the RTT and loss fields of each path-metrics word (bits 24 to 31 and 56 to 63 are spare), the uplink descriptor's flow[11:8] names this bank, and a flow setup uses the low 17 bits of the table row (the interface specification)"
