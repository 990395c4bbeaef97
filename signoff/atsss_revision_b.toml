include = "signoff/atsss_revision_b.limits.toml"
name = "atsss_revision_b"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/revision_b/6_final.def"
gds = "build/flow/revision_b/6_final.gds"

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "revision B is an ECO on the routed revision-A block that moves the pins of access lane 1 to the south edge and their port buffers with them, so pin shapes, pin order and placement change while the ports, the logic, the clock tree and the outline stay as signed off"

[[mode]]
name = "func"
sdc = ["constraints/atsss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atsss_shift.sdc"]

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
reason = "scan flops are swapped in and the chains stitched after global placement"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of a macro: a read returns the row from before a same-edge write, which the netlist reading of its array loses"

[[mutants.keep]]
module = "fakeram_256x64"
reason = "behavioural model of a macro, kept as written for the same reason"

[[mutants.keep]]
module = "fakeram_256x128"
reason = "behavioural model of a macro, kept as written for the same reason"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]", "prb_data[9]", "prb_data[10]", "prb_data[11]", "prb_data[12]", "prb_data[13]", "prb_data[14]", "prb_data[15]", "prb_data[40]", "prb_data[41]", "prb_data[42]", "prb_data[43]", "prb_data[44]", "prb_data[45]", "prb_data[46]", "prb_data[47]", "prb_data[48]", "prb_data[49]", "prb_data[50]", "prb_data[51]", "prb_data[52]", "prb_data[53]", "prb_data[54]", "prb_data[55]", "prb_data[56]", "prb_data[57]", "prb_data[58]", "prb_data[59]", "prb_data[60]", "prb_data[61]", "prb_data[62]", "prb_data[63]"]
reason = "the slave decodes a 4 KB window and ignores bursts, protection and the SEQ and NONSEQ difference, and the probe format leaves these bits unused (the interface specification)"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.request_toggle_reg", "regs.response_toggle_reg"]
reason = "the request and response toggles of the AHB crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["reset_unit.core_reset_sync.stage_first", "reset_unit.core_to_bus_sync.stage_first"]
reason = "rst_n is asynchronous at the pin and reaches each clock through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["reset_unit.bus_to_core_sync.stage_first"]
reason = "hresetn is synchronous to hclk and reaches the core only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.address_reg", "ahb_slave.write_reg", "ahb_slave.data_reg"]
reason = "the request is held from its toggle until the response, and the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["regs.response_data_reg", "regs.response_error_reg"]
reason = "the response is held from its toggle until the next request, and the bus side takes it on the synchronized toggle"

[[rebuilt]]
committed = "doc/pins_revision_b.csv"
built = "build/flow/handoff/revision_b/atsss_pins.csv"
