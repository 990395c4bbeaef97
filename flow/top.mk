# The 8-bank top level, atsss_8_banks: its own logic beside eight hardened
# context banks, built in a folder of its own. A bank is a black box to
# synthesis and a macro to the layout, read from the bank's hand-off views.
TOP_DIR ?= build/top
TOP_DESIGN = atsss_8_banks
TOP_BLOCK = atsss_bank
TOP_BANK_HANDOFF ?= build/bank/handoff
TOP_BANK_LIBERTY ?= $(wildcard $(TOP_BANK_HANDOFF)/$(TOP_BLOCK)_ss.lib)
TOP_BANK_LEF ?= $(TOP_BANK_HANDOFF)/$(TOP_BLOCK).lef
TOP_SDC = constraints/$(TOP_DESIGN)_flow.sdc
TOP_SDC_FILES := $(addprefix constraints/,$(TOP_DESIGN)_flow.sdc atsss_environment.sdc atsss_interfaces.sdc $(TOP_DESIGN)_crossing.sdc) /opt/signoff/sdc.tcl
TOP_PIN_MAP ?= doc/pins_8_banks.csv
TOP_FLOORPLAN_SCRIPTS := $(wildcard flow/floorplan_8_banks.tcl flow/settings_atsss_8_banks.tcl flow/settings.tcl flow/pin_map.tcl flow/hierarchy.tcl)

TOP_PNR = FLOW_DIR=$(TOP_DIR) FLOW_DESIGN=$(TOP_DESIGN) $(PNR)

export TOP_DIR TOP_BANK_LEF TOP_BANK_LIBERTY TOP_PIN_MAP

.PHONY: top_synth top_floorplan top_tracks top_pins top_flat_timing top_clock_check top_checks_self_test

# synthesis: the top alone, every bank a black box, timed by the bank's slow
# view once it exists
top_synth: $(TOP_DIR)/1_synth.v

TOP_SYNTH_TARGETS = $(TOP_DIR)/1_synth.stamp $(TOP_DIR)/1_synth.v
$(TOP_SYNTH_TARGETS): FLOW_DIR = $(TOP_DIR)
$(TOP_SYNTH_TARGETS): SYNTH_TOP = $(TOP_DESIGN)
$(TOP_SYNTH_TARGETS): SYNTH_BLOCKS = $(TOP_BLOCK)
$(TOP_SYNTH_TARGETS): SYNTH_SDC = $(TOP_SDC)
$(TOP_SYNTH_TARGETS): SYNTH_BLOCK_LIBERTY = $(TOP_BANK_LIBERTY)
$(TOP_SYNTH_TARGETS): SYNTH_PARAMETERS =

$(TOP_DIR)/1_synth.stamp: force
	$(call stamp,$(RTL_FILES) $(TOP_SDC_FILES) $(SYNTH_FILES) $(TOP_BANK_LIBERTY),$(SYNTH_SETTINGS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp
	@mkdir -p $(TOP_DIR)/reports
	@test -n "$(TOP_BANK_LIBERTY)" || echo "top_synth: no $(TOP_BANK_HANDOFF)/$(TOP_BLOCK)_ss.lib, so the banks are black boxes without timing"
	$(SYNTH) > $(TOP_DIR)/reports/synth.log 2>&1 || { tail -20 $(TOP_DIR)/reports/synth.log; exit 1; }
	@$(SYNTH_SUMMARY)

# floorplan: banks, zones, power grid and pins
top_floorplan: $(TOP_DIR)/2_floorplan.odb

$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_BANK_LEF) force
	$(call stamp,$(TOP_DIR)/1_synth.v $(TOP_BANK_LEF) $(TOP_SDC_FILES) $(TOP_FLOORPLAN_SCRIPTS) $(wildcard $(TOP_PIN_MAP)),$(PNR_SETTINGS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	@mkdir -p $(TOP_DIR)/reports
	$(TOP_PNR) -exit flow/floorplan_8_banks.tcl > $(TOP_DIR)/reports/floorplan.log 2>&1 || { tail -20 $(TOP_DIR)/reports/floorplan.log; exit 1; }

# crossing bits against the tracks left in the channel and the gaps
top_tracks: $(TOP_DIR)/2_floorplan.odb
	$(TOP_PNR) -exit flow/tracks_8_banks.tcl > $(TOP_DIR)/reports/tracks.log 2>&1 || { tail -20 $(TOP_DIR)/reports/tracks.log; exit 1; }
	@cat $(TOP_DIR)/reports/2_floorplan_tracks.rpt

# the top's pin table, written once from a floorplan that closes at placement
top_pins: $(TOP_DIR)/2_floorplan.odb
	@test ! -e $(TOP_PIN_MAP) || { echo "$(TOP_PIN_MAP) exists and is an input; remove it by hand to write it again"; exit 1; }
	$(TOP_PNR) -exit flow/pins_8_banks.tcl > $(TOP_DIR)/reports/pins.log 2>&1 || { tail -20 $(TOP_DIR)/reports/pins.log; exit 1; }

# flat timing and the flat clock check across both levels, each corner in a session of its own
TOP_FLAT_DIR = $(TOP_DIR)/checks/flat
TOP_FLAT_NETLIST ?= $(TOP_DIR)/6_final.v
TOP_FLAT_SPEF ?= $(TOP_DIR)/6_final.spef
BANK_FLAT_NETLIST ?= $(TOP_BANK_HANDOFF)/$(TOP_BLOCK).v
BANK_FLAT_SPEF ?= $(TOP_BANK_HANDOFF)/$(TOP_BLOCK)_ss.spef
export TOP_FLAT_NETLIST TOP_FLAT_SPEF BANK_FLAT_NETLIST BANK_FLAT_SPEF

top_flat_timing:
	@mkdir -p $(TOP_FLAT_DIR)
	@for mode in func shift; do for corner in ss ff; do \
	  echo "flat timing: $$mode, $$corner"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(TOP_FLAT_DIR) $(PNR) -exit scripts/flat_timing.tcl > $(TOP_FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  tail -3 $(TOP_FLAT_DIR)/$${mode}_$$corner.log; \
	done; done

top_clock_check:
	@mkdir -p $(TOP_FLAT_DIR)
	@for corner in ss ff; do \
	  FLAT_CORNER=$$corner FLAT_WORK=$(TOP_FLAT_DIR) $(PNR) -exit scripts/check_clock_flat.tcl > $(TOP_FLAT_DIR)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_FLAT_DIR)/clock_$$corner.log; exit 1; }; \
	  tail -2 $(TOP_FLAT_DIR)/clock_$$corner.log; \
	done

# both flat checks on bad inputs, where each must fail
top_checks_self_test:
	PNR="$(PNR)" sh tests/cases/flat_checks.sh
