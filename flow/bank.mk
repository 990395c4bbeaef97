# The context bank, hardened once for the 8-bank derivative by the block's own
# stage scripts, which take the design's name from FLOW_DESIGN.
BANK_DIR = build/bank
BANK_SDC_FILES := $(addprefix constraints/atsss_bank_,flow.sdc environment.sdc interfaces.sdc) /opt/signoff/sdc.tcl
BANK_COMMON := $(LAYOUT_COMMON) $(wildcard flow/settings_atsss_bank.tcl)
BANK_BACK := $(wildcard flow/settings_back_atsss_bank.tcl)
BANK_FLOORPLAN_SCRIPTS := $(wildcard flow/floorplan_bank.tcl flow/pdn_bank.tcl flow/pin_map.tcl)
BANK_PIN_TABLE ?= doc/pins_bank.csv
BANK_SETTINGS = design=atsss_bank $(PNR_SETTINGS)

$(BANK_DIR)/%: FLOW_DIR = $(BANK_DIR)
$(BANK_DIR)/%: export FLOW_DESIGN = atsss_bank
$(BANK_DIR)/%: export BANK_PIN_TABLE := $(BANK_PIN_TABLE)
$(BANK_DIR)/%: SYNTH_TOP = atsss_bank
$(BANK_DIR)/%: SYNTH_SDC = constraints/atsss_bank_flow.sdc
$(BANK_DIR)/%: SYNTH_PARAMETERS =

.PHONY: bank_synth bank_floorplan bank_abstract bank_place bank_cts bank_route bank_eco bank_gds bank_views bank_floorplan_check

# stages
$(BANK_DIR)/1_synth.stamp: force
	$(call stamp,$(RTL_FILES) $(BANK_SDC_FILES) $(SYNTH_FILES),$(SYNTH_SETTINGS))

bank_synth: $(BANK_DIR)/1_synth.v

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/1_synth.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(SYNTH) > $(BANK_DIR)/reports/synth.log 2>&1 || { tail -20 $(BANK_DIR)/reports/synth.log; exit 1; }
	@$(SYNTH_SUMMARY)

$(BANK_DIR)/2_floorplan.stamp: $(BANK_DIR)/1_synth.v force
	$(call stamp,$(BANK_DIR)/1_synth.v $(BANK_SDC_FILES) $(BANK_COMMON) $(BANK_FLOORPLAN_SCRIPTS) $(BANK_PIN_TABLE),$(BANK_SETTINGS))

bank_floorplan: $(BANK_DIR)/2_floorplan.odb

bank_abstract: $(BANK_DIR)/2_floorplan.odb

$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/2_floorplan.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(PNR) -exit flow/floorplan_bank.tcl > $(BANK_DIR)/reports/floorplan.log 2>&1 || { tail -20 $(BANK_DIR)/reports/floorplan.log; exit 1; }
	@test -s $(BANK_DIR)/handoff/atsss_bank.lef || { echo "the floorplan wrote no $(BANK_DIR)/handoff/atsss_bank.lef"; exit 1; }

# the pin table is written once from the port list and then read as an input
.PHONY: bank_pins

bank_pins:
	FLOW_DESIGN=atsss_bank FLOW_DIR=$(BANK_DIR) tclsh flow/pins_bank.tcl $(BANK_PIN_TABLE)

$(BANK_DIR)/3_place.stamp: $(BANK_DIR)/2_floorplan.odb force
	$(call stamp,$(BANK_DIR)/2_floorplan.odb $(BANK_SDC_FILES) $(BANK_COMMON) $(PLACE_SCRIPTS),$(BANK_SETTINGS))

bank_place: $(BANK_DIR)/3_place.odb

$(BANK_DIR)/3_place.odb: $(BANK_DIR)/3_place.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(PNR) -exit flow/place.tcl > $(BANK_DIR)/reports/place.log 2>&1 || { tail -20 $(BANK_DIR)/reports/place.log; exit 1; }
	@test -s $(BANK_DIR)/3_place.def || { echo "placement wrote no $(BANK_DIR)/3_place.def"; exit 1; }

$(BANK_DIR)/4_cts.stamp: $(BANK_DIR)/3_place.odb force
	$(call stamp,$(BANK_DIR)/3_place.odb $(BANK_SDC_FILES) $(BANK_COMMON) $(BANK_BACK) $(CTS_SCRIPTS),$(BANK_SETTINGS))

bank_cts: $(BANK_DIR)/4_cts.odb

$(BANK_DIR)/4_cts.odb: $(BANK_DIR)/4_cts.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(PNR) -exit flow/cts.tcl > $(BANK_DIR)/reports/cts.log 2>&1 || { tail -20 $(BANK_DIR)/reports/cts.log; exit 1; }

$(BANK_DIR)/5_route.stamp: $(BANK_DIR)/4_cts.odb force
	$(call stamp,$(BANK_DIR)/4_cts.odb $(BANK_SDC_FILES) $(BANK_COMMON) $(BANK_BACK) $(ROUTE_SCRIPTS),$(BANK_SETTINGS))

bank_route: $(BANK_DIR)/5_route.odb

$(BANK_DIR)/5_route.odb: $(BANK_DIR)/5_route.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(PNR) -exit flow/route.tcl > $(BANK_DIR)/reports/route.log 2>&1 || { tail -20 $(BANK_DIR)/reports/route.log; exit 1; }

$(BANK_DIR)/5_1_eco.stamp: $(BANK_DIR)/5_route.odb force
	$(call stamp,$(BANK_DIR)/5_route.odb $(BANK_SDC_FILES) $(BANK_COMMON) $(BANK_BACK) $(ECO_SCRIPTS),$(BANK_SETTINGS))

bank_eco: $(BANK_DIR)/5_1_eco.odb

$(BANK_DIR)/5_1_eco.odb: $(BANK_DIR)/5_1_eco.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(PNR) -exit flow/eco.tcl > $(BANK_DIR)/reports/eco.log 2>&1 || { tail -20 $(BANK_DIR)/reports/eco.log; exit 1; }

$(BANK_DIR)/6_final.stamp: $(BANK_DIR)/5_1_eco.odb force
	$(call stamp,$(BANK_DIR)/5_1_eco.odb $(BANK_SDC_FILES) $(BANK_COMMON) $(BANK_BACK) $(wildcard flow/finish.tcl flow/settings_back.tcl),$(BANK_SETTINGS))

bank_gds: $(BANK_DIR)/6_final.odb

$(BANK_DIR)/6_final.odb: $(BANK_DIR)/6_final.stamp
	@mkdir -p $(BANK_DIR)/reports
	$(PNR) -exit flow/finish.tcl > $(BANK_DIR)/reports/finish.log 2>&1 || { tail -20 $(BANK_DIR)/reports/finish.log; exit 1; }
	@test -s $(BANK_DIR)/6_final.def && test -s $(BANK_DIR)/6_final.gds || { echo "finishing wrote no $(BANK_DIR)/6_final.def or .gds"; exit 1; }

# hand-off views: the physical views in one session, and each mode's
# constraints and each corner's parasitics and model in a session of its own
BANK_HANDOFF_DIR = $(BANK_DIR)/handoff
BANK_HANDOFF_SDC_FILES = constraints/atsss_bank_func.sdc constraints/atsss_bank_shift.sdc $(filter-out constraints/atsss_bank_flow.sdc,$(BANK_SDC_FILES))
BANK_PHYSICAL_VIEWS = $(addprefix $(BANK_HANDOFF_DIR)/atsss_bank,.odb .gds .lef .v)
BANK_VIEWS = $(BANK_PHYSICAL_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(BANK_HANDOFF_DIR)/atsss_bank_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(BANK_HANDOFF_DIR)/atsss_bank_$(corner).lib $(BANK_HANDOFF_DIR)/atsss_bank_$(corner).spef)

define bank_handoff_session
	@mkdir -p $(BANK_DIR)/reports
	HANDOFF_VIEW=$(1) $(PNR) -exit flow/handoff.tcl > $(BANK_DIR)/reports/handoff_$(1).log 2>&1 || { tail -20 $(BANK_DIR)/reports/handoff_$(1).log; exit 1; }
endef

$(BANK_HANDOFF_DIR).stamp: $(BANK_DIR)/6_final.odb force
	$(call stamp,$(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.gds $(BANK_DIR)/6_final.spef $(BANK_HANDOFF_SDC_FILES) $(HANDOFF_SCRIPTS) $(BANK_COMMON) $(BANK_BACK),$(BANK_SETTINGS))

$(BANK_PHYSICAL_VIEWS) &: $(BANK_HANDOFF_DIR).stamp
	$(call bank_handoff_session,physical)
	$(call check_views,$(BANK_PHYSICAL_VIEWS))

$(BANK_HANDOFF_DIR)/atsss_bank_%.sdc: $(BANK_HANDOFF_DIR).stamp
	$(call bank_handoff_session,$*)
	$(call check_views,$@)

$(BANK_HANDOFF_DIR)/atsss_bank_%.lib $(BANK_HANDOFF_DIR)/atsss_bank_%.spef: $(BANK_HANDOFF_DIR).stamp
	$(call bank_handoff_session,$*)
	$(call check_views,$(BANK_HANDOFF_DIR)/atsss_bank_$*.lib $(BANK_HANDOFF_DIR)/atsss_bank_$*.spef)

bank_views: $(BANK_VIEWS)

.NOTPARALLEL: bank_views

# the floorplan targets on the placed bank: pin edges with rows, ports, layers
bank_floorplan_check: $(BANK_DIR)/3_place.odb
	FLOW_DESIGN=atsss_bank FLOW_DIR=$(BANK_DIR) $(PNR) -exit scripts/check_floorplan.tcl

# equivalence of the bank's netlists to its RTL
$(BANK_DIR)/%: EQUIV_TOP = atsss_bank
$(BANK_DIR)/%: EQUIV_RESETS = {rst: 1}
$(BANK_DIR)/%: EQUIV_CLOCKS = ['clk']

.PHONY: bank_equiv bank_equiv_place bank_equiv_route

$(BANK_DIR)/equiv/synth.stamp: $(BANK_DIR)/1_synth.v force
	$(call stamp,$(BANK_DIR)/1_synth.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_SETTINGS))

$(BANK_DIR)/equiv/place.stamp: $(BANK_DIR)/3_place.odb force
	$(call stamp,$(BANK_DIR)/3_place.odb $(BANK_DIR)/1_synth.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_SETTINGS) "layout=$(PNR_VERSION)")

$(BANK_DIR)/equiv/route.stamp: $(BANK_DIR)/5_1_eco.odb force
	$(call stamp,$(BANK_DIR)/5_1_eco.odb $(BANK_DIR)/1_synth.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_SETTINGS) "layout=$(PNR_VERSION)")

bank_equiv: $(BANK_DIR)/equiv/synth.pass

$(BANK_DIR)/equiv/synth.pass: $(BANK_DIR)/equiv/synth.stamp
	@rm -f $@
	$(call equivalence,$(BANK_DIR)/1_synth.v,$(BANK_DIR)/1_synth_stages,$(BANK_DIR)/equiv/synth)
	@touch $@

bank_equiv_place: $(BANK_DIR)/equiv/place.pass

$(BANK_DIR)/equiv/place.pass: $(BANK_DIR)/equiv/place.stamp
	@rm -f $@
	$(call PNR_NETLIST,$(BANK_DIR)/3_place.odb,$(BANK_DIR)/3_place.v) > $(BANK_DIR)/reports/place_netlist.log 2>&1
	$(call equivalence,$(BANK_DIR)/3_place.v,$(BANK_DIR)/1_synth_stages,$(BANK_DIR)/equiv/place)
	@touch $@

# the routed netlist is the ECO stage's, since finishing adds only fill
bank_equiv_route: $(BANK_DIR)/equiv/route.pass

$(BANK_DIR)/equiv/route.pass: $(BANK_DIR)/equiv/route.stamp
	@rm -f $@
	$(call PNR_NETLIST,$(BANK_DIR)/5_1_eco.odb,$(BANK_DIR)/5_1_eco.v) > $(BANK_DIR)/reports/route_netlist.log 2>&1
	$(call equivalence,$(BANK_DIR)/5_1_eco.v,$(BANK_DIR)/1_synth_stages,$(BANK_DIR)/equiv/route)
	@touch $@

# static drop inside the bank, below its M5 supply pins
.PHONY: bank_ir

bank_ir: $(BANK_DIR)/6_final.odb
	FLOW_DESIGN=atsss_bank FLOW_DIR=$(BANK_DIR) $(PNR) -exit flow/ir_bank.tcl > $(BANK_DIR)/reports/ir.log 2>&1 || { tail -20 $(BANK_DIR)/reports/ir.log; exit 1; }
	@grep 'worst static drop' $(BANK_DIR)/reports/6_ir_drop.rpt

# the bank's router result and its cells, by the block's own checks
.PHONY: bank_route_check bank_cells_check

bank_route_check: $(BANK_DIR)/6_final.odb
	CHECK_INPUT=$(BANK_DIR)/5_1_eco.odb CHECK_DRC=$(BANK_DIR)/reports/5_1_eco_drc.rpt CHECK_ANTENNAS=$(BANK_DIR)/reports/5_1_eco_antennas.rpt \
	  CHECK_WORK=build/checks/bank FLOW_DESIGN=atsss_bank FLOW_DIR=$(BANK_DIR) $(PNR) -exit scripts/check_route.tcl

# the bank's own counts, which the top's check counts once for each bank
BANK_CELL_COUNTS = build/checks/bank/cells.txt

bank_cells_check: $(BANK_DIR)/6_final.odb
	@mkdir -p $(dir $(BANK_CELL_COUNTS))
	CHECK_INPUT=$(BANK_DIR)/5_1_eco.odb CHECK_COUNTS_OUT=$(BANK_CELL_COUNTS) FLOW_DESIGN=atsss_bank FLOW_DIR=$(BANK_DIR) $(PNR) -exit scripts/check_cells.tcl
