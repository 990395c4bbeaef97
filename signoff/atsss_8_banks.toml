include = "signoff/atsss_8_banks.limits.toml"
design = "designs/atsss_8_banks.json"

[files]
synth = "build/top/1_synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/atsss_8_banks_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/atsss_8_banks_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "atsss_bank"
lef = "build/bank/handoff/atsss_bank.lef"
gds = "build/bank/6_final.gds"
lib = { slow = "build/bank/handoff/atsss_bank_ss.lib", typical = "build/bank/handoff/atsss_bank_tt.lib", fast = "build/bank/handoff/atsss_bank_ff.lib" }

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, "core.bank*.context_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement, through the banks' own chains; the RTL ties each bank's scan inputs low, and the layout drives them from the top's chains, which with scan_en low reach only the banks' scan multiplexers (the bank's own equivalence is proved with scan_en low)"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of a macro: a read returns the row from before a same-edge write, which the netlist reading of its array loses"

[[mutants.keep]]
module = "atsss_bank"
reason = "the hardened context bank, whose mutants are drawn and caught by its own sign-off through this bench"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "hburst", "hprot", "htrans[0]", "prb_data[9]", "prb_data[10]", "prb_data[11]", "prb_data[12]", "prb_data[13]", "prb_data[14]", "prb_data[15]", "prb_data[40]", "prb_data[41]", "prb_data[42]", "prb_data[43]", "prb_data[44]", "prb_data[45]", "prb_data[46]", "prb_data[47]", "prb_data[48]", "prb_data[49]", "prb_data[50]", "prb_data[51]", "prb_data[52]", "prb_data[53]", "prb_data[54]", "prb_data[55]", "prb_data[56]", "prb_data[57]", "prb_data[58]", "prb_data[59]", "prb_data[60]", "prb_data[61]", "prb_data[62]", "prb_data[63]"]
reason = "the slave decodes a 4 KB window and ignores bursts, protection and the SEQ and NONSEQ difference, and the probe format leaves these bits unused (the interface specification)"

[[crossing]]
scheme = "synchroniser"
from = ["core.ahb_slave.request_toggle_reg", "core.regs.response_toggle_reg"]
reason = "the request and response toggles of the AHB crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core.reset_unit.core_reset_sync.stage_first", "core.reset_unit.core_to_bus_sync.stage_first"]
reason = "rst_n is asynchronous at the pin and reaches each clock through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["core.reset_unit.bus_to_core_sync.stage_first"]
reason = "hresetn is synchronous to hclk and reaches the core only through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core.ahb_slave.address_reg", "core.ahb_slave.write_reg", "core.ahb_slave.data_reg"]
reason = "the request is held from its toggle until the response, and the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["core.regs.response_data_reg", "core.regs.response_error_reg"]
reason = "the response is held from its toggle until the next request, and the bus side takes it on the synchronized toggle"
