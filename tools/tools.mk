PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis
SYNTH_VT ?= LVT RVT SLVT
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?=
SYNTH_SDC ?= constraints/atsss_flow.sdc
SYNTH_TOP ?= atsss
SYNTH_BLOCKS ?=
SYNTH_BLOCK_LIBERTY ?=
export SYNTH_VT SYNTH_EFFORT SYNTH_DONT_USE SYNTH_SDC SYNTH_TOP SYNTH_BLOCKS SYNTH_BLOCK_LIBERTY

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
REFERENCE = gatesyn tools/reference.tcl
SYNTH = gatesyn --run-record $(FLOW_DIR)/reports/synth_run.json tools/synth.tcl
SYNTH_FILES = tools/synth.tcl tools/libraries.tcl tools/tools.mk
SYNTH_SETTINGS = "version=$(SYNTH_VERSION)" "vt=$(SYNTH_VT)" effort=$(SYNTH_EFFORT) "dont_use=$(SYNTH_DONT_USE)" sdc=$(SYNTH_SDC) "parameters=$(SYNTH_PARAMETERS)" platform=$(PLATFORM_DIR) top=$(SYNTH_TOP) "blocks=$(SYNTH_BLOCKS)" "block_liberty=$(SYNTH_BLOCK_LIBERTY)"
SYNTH_SUMMARY = grep -h -e 'FLOW-040' -e 'SDC-00[23]' $(FLOW_DIR)/reports/synth.log || true

# place and route
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
PNR = laypnr -threads $(THREADS)
PNR_NETLIST = NETLIST_DATABASE=$(1) NETLIST_FILE=$(2) $(PNR) -exit tools/write_netlist.tcl
PNR_SETTINGS = "version=$(PNR_VERSION)" platform=$(PLATFORM_DIR)

# simulation
SIM = poppy

# equivalence: the RTL as reference without scan_out, a copy of the netlist without it,
# the synthesis stages as hints, and every library that a netlist of the flow may hold
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
EQUIV = eqcheck
EQUIV_FILES = tools/write_netlist.tcl tools/equiv.yaml tools/reference.tcl tools/libraries.tcl tools/strip_port.py tools/tools.mk
# the design proved, its resets as held during reset, its clocks and its scan ports;
# a hardened level sets them for its own targets
EQUIV_TOP ?= atsss
EQUIV_RESETS ?= {rst_n: 0, hresetn: 0}
EQUIV_CLOCKS ?= ['clk', 'hclk']
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUT ?= scan_out
export EQUIV_TOP EQUIV_SCAN_OUT
EQUIV_SETTINGS = "version=$(EQUIV_VERSION)" "synthesis=$(SYNTH_VERSION)" "vt=$(SYNTH_VT)" "parameters=$(SYNTH_PARAMETERS)" "top=$(EQUIV_TOP)" "resets=$(EQUIV_RESETS)" "clocks=$(EQUIV_CLOCKS)" "scan=$(EQUIV_SCAN_ENABLE) $(EQUIV_SCAN_OUT)"
EQUIV_LIBRARIES = $(sort $(wildcard $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach file,$(EQUIV_LIBRARIES),'$(realpath $(file))')))
empty :=
space := $(empty) $(empty)
comma := ,

define equivalence
	rm -rf $(3)
	mkdir -p $(3)/in
	$(REFERENCE) $(3)/in/reference.v > $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
	python3 tools/strip_port.py $(1) $(3)/in/netlist.v $(EQUIV_SCAN_OUT)
	cp -rl $(2) $(3)/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@TOP@|$(EQUIV_TOP)|" -e "s|@RESETS@|$(EQUIV_RESETS)|" \
	  -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@SCAN_ENABLE@|$(EQUIV_SCAN_ENABLE)|" tools/equiv.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status; }
endef
