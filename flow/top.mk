# The 8-bank top level, atsss_8_banks: its own logic beside eight hardened
# context banks, built in a folder of its own. A bank is a black box to
# synthesis and a macro to the layout, read from the bank's hand-off views.
TOP_DIR ?= build/top
TOP_DESIGN = atsss_8_banks
TOP_BLOCK = atsss_bank
TOP_BANK_HANDOFF ?= build/bank/handoff
# The top reads copies of the bank's views, so that the bank can be built again
# beside it without a view changing under a stage. The copies are renewed when a
# view's content changes, and the top never builds the bank.
TOP_BANK_DIR = $(TOP_DIR)/bank
TOP_BANK_VIEWS = .lef .gds .v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef
TOP_BANK_LEF ?= $(TOP_BANK_DIR)/$(TOP_BLOCK).lef
# The bank's slow view, once the bank's views exist. It is taken afresh in each
# make where it is empty, since a make that started before the bank's views
# existed passes its empty value down to the makes of its later steps.
ifeq ($(strip $(TOP_BANK_LIBERTY)),)
TOP_BANK_LIBERTY := $(if $(wildcard $(TOP_BANK_HANDOFF)/$(TOP_BLOCK)_ss.lib),$(TOP_BANK_DIR)/$(TOP_BLOCK)_ss.lib)
endif
TOP_BANK_GDS ?= $(TOP_BANK_DIR)/$(TOP_BLOCK).gds
TOP_SDC = constraints/$(TOP_DESIGN)_flow.sdc
TOP_SDC_FILES := $(addprefix constraints/,$(TOP_DESIGN)_flow.sdc atsss_environment.sdc atsss_interfaces.sdc $(TOP_DESIGN)_crossing.sdc) /opt/signoff/sdc.tcl
TOP_PIN_MAP ?= doc/pins_8_banks.csv
TOP_FLOORPLAN_SCRIPTS := $(wildcard flow/floorplan_8_banks.tcl flow/settings_atsss_8_banks.tcl flow/settings.tcl flow/pin_map.tcl flow/hierarchy.tcl)

TOP_PNR = FLOW_DIR=$(TOP_DIR) FLOW_DESIGN=$(TOP_DESIGN) $(PNR)

export TOP_DIR TOP_BANK_LEF TOP_BANK_LIBERTY TOP_BANK_GDS TOP_PIN_MAP

.PHONY: top_synth top_floorplan top_tracks top_pins top_place top_cts top_route top_eco top_gds top_views top_flat_timing top_clock_check top_checks_self_test top_scan_shift

$(TOP_BANK_DIR).stamp: force
	$(call stamp,$(wildcard $(addprefix $(TOP_BANK_HANDOFF)/$(TOP_BLOCK),$(TOP_BANK_VIEWS))),$(TOP_BANK_HANDOFF))

$(TOP_BANK_DIR)/$(TOP_BLOCK).lef: $(TOP_BANK_DIR).stamp
	@test -s $(TOP_BANK_HANDOFF)/$(TOP_BLOCK).lef || { echo "no abstract of the bank in $(TOP_BANK_HANDOFF)"; exit 1; }
	@mkdir -p $(TOP_BANK_DIR)
	cp $(wildcard $(addprefix $(TOP_BANK_HANDOFF)/$(TOP_BLOCK),$(TOP_BANK_VIEWS))) $(TOP_BANK_DIR)/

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

$(TOP_DIR)/1_synth.stamp: $(if $(wildcard $(TOP_BANK_HANDOFF)/$(TOP_BLOCK).lef),$(TOP_BANK_LEF)) force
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

# the stages after the floorplan are the block's scripts, which take the top's
# settings from FLOW_DESIGN; each stage reads the bank's views as well
TOP_COMMON := $(LAYOUT_COMMON) $(wildcard flow/settings_atsss_8_banks.tcl flow/settings_back_atsss_8_banks.tcl flow/rc_8_banks.tcl)
TOP_BANK_TIMING = $(TOP_BANK_LEF) $(TOP_BANK_LIBERTY) $(wildcard $(TOP_BANK_DIR)/$(TOP_BLOCK)_ff.lib)
TOP_SETTINGS = design=$(TOP_DESIGN) $(PNR_SETTINGS)
TOP_PLACE_SCRIPTS := $(PLACE_SCRIPTS) $(wildcard flow/scan_8_banks.tcl flow/place_8_banks.tcl)

define top_stage
	@mkdir -p $(TOP_DIR)/reports
	$(TOP_PNR) -exit $(1) > $(TOP_DIR)/reports/$(2).log 2>&1 || { tail -20 $(TOP_DIR)/reports/$(2).log; exit 1; }
endef

$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_floorplan.odb force
	$(call stamp,$(TOP_DIR)/2_floorplan.odb $(TOP_SDC_FILES) $(TOP_COMMON) $(TOP_PLACE_SCRIPTS) $(TOP_BANK_TIMING),$(TOP_SETTINGS))

top_place: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp
	$(call top_stage,flow/place.tcl,place)
	@test -s $(TOP_DIR)/3_place.def || { echo "placement wrote no $(TOP_DIR)/3_place.def"; exit 1; }

$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_place.odb force
	$(call stamp,$(TOP_DIR)/3_place.odb $(TOP_SDC_FILES) $(TOP_COMMON) $(CTS_SCRIPTS) $(TOP_BANK_TIMING),$(TOP_SETTINGS))

top_cts: $(TOP_DIR)/4_cts.odb

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp
	$(call top_stage,flow/cts.tcl,cts)

$(TOP_DIR)/5_route.stamp: $(TOP_DIR)/4_cts.odb force
	$(call stamp,$(TOP_DIR)/4_cts.odb $(TOP_SDC_FILES) $(TOP_COMMON) $(ROUTE_SCRIPTS) $(TOP_BANK_TIMING),$(TOP_SETTINGS))

top_route: $(TOP_DIR)/5_route.odb

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp
	$(call top_stage,flow/route.tcl,route)

$(TOP_DIR)/5_1_eco.stamp: $(TOP_DIR)/5_route.odb force
	$(call stamp,$(TOP_DIR)/5_route.odb $(TOP_SDC_FILES) $(TOP_COMMON) $(ECO_SCRIPTS) $(TOP_BANK_TIMING),$(TOP_SETTINGS))

top_eco: $(TOP_DIR)/5_1_eco.odb

$(TOP_DIR)/5_1_eco.odb: $(TOP_DIR)/5_1_eco.stamp
	$(call top_stage,flow/eco.tcl,eco)

# the GDS takes the bank's own layout in place of its abstract
$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_1_eco.odb force
	$(call stamp,$(TOP_DIR)/5_1_eco.odb $(TOP_SDC_FILES) $(TOP_COMMON) $(wildcard flow/finish.tcl flow/settings_back.tcl) $(TOP_BANK_TIMING) $(TOP_BANK_GDS),$(TOP_SETTINGS))

top_gds: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.stamp
	$(call top_stage,flow/finish.tcl,finish)
	@test -s $(TOP_DIR)/6_final.def && test -s $(TOP_DIR)/6_final.gds || { echo "finishing wrote no $(TOP_DIR)/6_final.def or .gds"; exit 1; }

# static drop of the top above the banks' supply pins, each bank drawing its own power
.PHONY: top_ir

top_ir: $(TOP_DIR)/6_final.odb
	$(TOP_PNR) -exit flow/ir_top.tcl > $(TOP_DIR)/reports/ir.log 2>&1 || { tail -20 $(TOP_DIR)/reports/ir.log; exit 1; }
	@grep 'worst static drop' $(TOP_DIR)/reports/6_ir_drop.rpt

# hand-off views: the physical views in one session, and each mode's
# constraints and each corner's parasitics and model in a session of its own
TOP_HANDOFF_DIR = $(TOP_DIR)/handoff
TOP_HANDOFF_SDC_FILES = constraints/$(TOP_DESIGN)_func.sdc constraints/$(TOP_DESIGN)_shift.sdc $(filter-out $(TOP_SDC),$(TOP_SDC_FILES))
TOP_PHYSICAL_VIEWS = $(addprefix $(TOP_HANDOFF_DIR)/$(TOP_DESIGN),.odb .gds .lef .v _pins.csv)
TOP_VIEWS = $(TOP_PHYSICAL_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_$(corner).lib $(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_$(corner).spef)

define top_handoff_session
	@mkdir -p $(TOP_DIR)/reports
	HANDOFF_VIEW=$(1) $(TOP_PNR) -exit flow/handoff.tcl > $(TOP_DIR)/reports/handoff_$(1).log 2>&1 || { tail -20 $(TOP_DIR)/reports/handoff_$(1).log; exit 1; }
endef

$(TOP_HANDOFF_DIR).stamp: $(TOP_DIR)/6_final.odb force
	$(call stamp,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.spef $(TOP_HANDOFF_SDC_FILES) $(HANDOFF_SCRIPTS) $(TOP_COMMON) $(TOP_BANK_TIMING) $(TOP_PIN_MAP),$(TOP_SETTINGS))

$(TOP_PHYSICAL_VIEWS) &: $(TOP_HANDOFF_DIR).stamp
	$(call top_handoff_session,physical)
	$(call check_views,$(TOP_PHYSICAL_VIEWS))

$(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_%.sdc: $(TOP_HANDOFF_DIR).stamp
	$(call top_handoff_session,$*)
	$(call check_views,$@)

$(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_%.lib $(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_%.spef: $(TOP_HANDOFF_DIR).stamp
	$(call top_handoff_session,$*)
	$(call check_views,$(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_$*.lib $(TOP_HANDOFF_DIR)/$(TOP_DESIGN)_$*.spef)

top_views: $(TOP_VIEWS)

.NOTPARALLEL: top_views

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
BANK_FLAT_NETLIST ?= $(TOP_BANK_DIR)/$(TOP_BLOCK).v
BANK_FLAT_SPEF ?= $(TOP_BANK_DIR)/$(TOP_BLOCK)_ss.spef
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

# both flat checks, the floorplan's bank checks and the cells check's flat count
# on bad inputs, where each must fail
TOP_CASE_LEF ?= $(TOP_BANK_LEF)
top_checks_self_test:
	PNR="$(PNR)" FLAT_CASE_TOP=atsss_bank FLAT_CASE_NETLIST=$(BANK_DIR)/6_final.v FLAT_CASE_SPEF=$(BANK_DIR)/6_final.spef \
	  FLAT_CASE_MEMORY_PINS=6 sh tests/cases/flat_checks.sh
	PNR="$(PNR)" TOP_CASE_LEF=$(TOP_CASE_LEF) TOP_CASE_NETLIST=$(TOP_DIR)/1_synth.v sh tests/cases/top_floorplan_banks.sh
	PNR="$(PNR)" TOP_DIR=$(TOP_DIR) sh tests/cases/block_counts.sh

# the models check's flat read on bad inputs, on the top's hand-off views
top_models_self_test: $(TOP_VIEWS)
	PNR="$(PNR)" TOP_DIR=$(TOP_DIR) BANK_HANDOFF=$(BANK_HANDOFF_DIR) sh tests/cases/models_flat.sh

# the scan shift, flat through the top's chains and the banks' chains, on the
# placed netlists of both levels
TOP_SCAN_DIR = $(TOP_DIR)/scan

top_scan_shift: $(TOP_DIR)/3_place.odb
	@mkdir -p $(TOP_SCAN_DIR)
	$(call PNR_NETLIST,$(TOP_DIR)/3_place.odb,$(TOP_SCAN_DIR)/top.v) > $(TOP_SCAN_DIR)/top_netlist.log 2>&1
	$(call PNR_NETLIST,$(BANK_DIR)/3_place.odb,$(TOP_SCAN_DIR)/bank.v) > $(TOP_SCAN_DIR)/bank_netlist.log 2>&1
	THREADS=$(THREADS) SCAN_WORK=$(TOP_SCAN_DIR)/run sh scripts/scan_shift_top.sh $(TOP_SCAN_DIR)/top.v \
	  $(TOP_DIR)/reports/3_scan_chains.rpt $(TOP_SCAN_DIR)/bank.v $(BANK_DIR)/reports/3_scan_chains.rpt

# equivalence of the top's netlists, each bank a black box compared at its pins.
# The layout drives the banks' scan inputs from the top's chains, where the RTL
# ties them low, so the copy of the netlist ties them low too. The bank's RTL
# reads no scan input, and its own proofs hold scan_en low as these do, so with
# scan_en low no bank register depends on them.
TOP_EQUIV_TIE_PINS = $(TOP_BLOCK):scan_in
TOP_EQUIV_SETTINGS = $(EQUIV_SETTINGS) "blocks=$(TOP_BLOCK)" "tied=$(TOP_EQUIV_TIE_PINS)"
TOP_EQUIV_FILES = $(EQUIV_FILES) tools/equivalence_boxes.mk scripts/tie_block_pins.py
$(TOP_DIR)/equiv/%: EQUIV_TOP = $(TOP_DESIGN)
$(TOP_DIR)/equiv/%: export EQUIV_BLOCKS = $(TOP_BLOCK)

.PHONY: top_equiv top_equiv_place top_equiv_route

$(TOP_DIR)/equiv/synth.stamp: $(TOP_DIR)/1_synth.v force
	$(call stamp,$(TOP_DIR)/1_synth.v $(RTL_FILES) $(TOP_EQUIV_FILES),$(TOP_EQUIV_SETTINGS))

$(TOP_DIR)/equiv/place.stamp: $(TOP_DIR)/3_place.odb force
	$(call stamp,$(TOP_DIR)/3_place.odb $(TOP_DIR)/1_synth.v $(RTL_FILES) $(TOP_EQUIV_FILES),$(TOP_EQUIV_SETTINGS) "layout=$(PNR_VERSION)")

$(TOP_DIR)/equiv/route.stamp: $(TOP_DIR)/5_1_eco.odb force
	$(call stamp,$(TOP_DIR)/5_1_eco.odb $(TOP_DIR)/1_synth.v $(RTL_FILES) $(TOP_EQUIV_FILES),$(TOP_EQUIV_SETTINGS) "layout=$(PNR_VERSION)")

top_equiv: $(TOP_DIR)/equiv/synth.pass

$(TOP_DIR)/equiv/synth.pass: $(TOP_DIR)/equiv/synth.stamp
	@rm -f $@
	$(call equivalence_boxes,$(TOP_DIR)/1_synth.v,$(TOP_DIR)/1_synth_stages,$(TOP_DIR)/equiv/synth,$(TOP_EQUIV_TIE_PINS))
	@touch $@

top_equiv_place: $(TOP_DIR)/equiv/place.pass

$(TOP_DIR)/equiv/place.pass: $(TOP_DIR)/equiv/place.stamp
	@rm -f $@
	$(call PNR_NETLIST,$(TOP_DIR)/3_place.odb,$(TOP_DIR)/3_place.v) > $(TOP_DIR)/reports/place_netlist.log 2>&1
	$(call equivalence_boxes,$(TOP_DIR)/3_place.v,$(TOP_DIR)/1_synth_stages,$(TOP_DIR)/equiv/place,$(TOP_EQUIV_TIE_PINS))
	@touch $@

# the routed netlist is the ECO stage's, since finishing adds only fill
top_equiv_route: $(TOP_DIR)/equiv/route.pass

$(TOP_DIR)/equiv/route.pass: $(TOP_DIR)/equiv/route.stamp
	@rm -f $@
	$(call PNR_NETLIST,$(TOP_DIR)/5_1_eco.odb,$(TOP_DIR)/5_1_eco.v) > $(TOP_DIR)/reports/route_netlist.log 2>&1
	$(call equivalence_boxes,$(TOP_DIR)/5_1_eco.v,$(TOP_DIR)/1_synth_stages,$(TOP_DIR)/equiv/route,$(TOP_EQUIV_TIE_PINS))
	@touch $@

# the top's equivalence on bad inputs
TOP_EQUIV_CASE_NETLIST ?= $(TOP_DIR)/3_place.v
TOP_EQUIV_CASE_DIR ?= $(TOP_DIR)/checks/equiv_case
TOP_EQUIV_CASE_PINS ?=

.PHONY: top_equiv_case top_equiv_self_test

top_equiv_case: EQUIV_TOP = $(TOP_DESIGN)
top_equiv_case: export EQUIV_BLOCKS = $(TOP_BLOCK)
top_equiv_case: $(TOP_DIR)/1_synth.v
	$(call equivalence_boxes,$(TOP_EQUIV_CASE_NETLIST),$(TOP_DIR)/1_synth_stages,$(TOP_EQUIV_CASE_DIR),$(TOP_EQUIV_CASE_PINS))

top_equiv_self_test: $(TOP_DIR)/equiv/place.pass
	TOP_DIR=$(TOP_DIR) THREADS=$(THREADS) sh tests/cases/top_equivalence.sh

# the top's router result and its cells, by the block's own checks
.PHONY: top_route_check top_cells_check

top_route_check: $(TOP_DIR)/6_final.odb
	CHECK_INPUT=$(TOP_DIR)/5_1_eco.odb CHECK_DRC=$(TOP_DIR)/reports/5_1_eco_drc.rpt CHECK_ANTENNAS=$(TOP_DIR)/reports/5_1_eco_antennas.rpt \
	  CHECK_WORK=build/checks/top $(TOP_PNR) -exit scripts/check_route.tcl

# counted flat, each bank with the counts of the bank's own check
top_cells_check: $(TOP_DIR)/6_final.odb bank_cells_check
	CHECK_INPUT=$(TOP_DIR)/5_1_eco.odb CHECK_BLOCK_COUNTS=$(BANK_CELL_COUNTS) $(TOP_PNR) -exit scripts/check_cells.tcl

# Release of the 8-bank derivative (make release_8_banks SIGNOFF_FLAGS=--release),
# from an empty build folder: the bank to GDS with its views, the top on those
# views to GDS with its views, then the sign-off of the bank and after it that of
# the top, whose levels check needs the bank's run, beside the project's checks
# of both levels. Every step runs and leaves a line in build/steps, and the last
# line counts them.
DERIVATIVE_FIRST_STEPS = bank_gds bank_views top_gds top_views
DERIVATIVE_SIGNOFF_STEPS = signoff_bank signoff_top
DERIVATIVE_CHECK_STEPS = bank_floorplan_check bank_equiv_place bank_equiv_route bank_route_check bank_cells_check bank_ir \
  top_equiv top_equiv_place top_equiv_route top_equiv_self_test top_route_check top_cells_check top_flat_timing top_clock_check top_ir top_scan_shift top_models_check top_models_self_test top_checks_self_test

.PHONY: release_8_banks derivative_signoff_lane derivative_check_lane signoff_bank signoff_top

release_8_banks:
	@rm -rf build/steps && mkdir -p build/steps
	$(call run_steps,derivative.first,$(DERIVATIVE_FIRST_STEPS))
	$(call run_lanes,derivative_signoff_lane,derivative_check_lane)
	$(call count_steps,derivative)

derivative_signoff_lane:
	$(call run_steps,derivative.signoff,$(DERIVATIVE_SIGNOFF_STEPS))

derivative_check_lane:
	$(call run_steps,derivative.check,$(DERIVATIVE_CHECK_STEPS))

signoff_bank: $(BANK_DIR)/6_final.odb bank_views
	signoff run signoff/atsss_bank.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff_top: $(TOP_DIR)/6_final.odb top_views
	signoff run signoff/atsss_8_banks.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The top's timing models against the flat routed layout, at SS and FF, each
# timed alone: the block view reads the top's and the banks' routed netlists
# and parasitics flat, the model view the top's model in a wrapper of its ports.
TOP_MODELS_DIR = $(TOP_DIR)/checks/models
TOP_MODELS_LABELS = top_ss top_ff

.PHONY: top_models_check top_models_self_test

top_models_check: $(TOP_VIEWS)
	@rm -rf $(TOP_MODELS_DIR)
	@mkdir -p $(TOP_MODELS_DIR)
	@for corner in ss ff; do \
	  for view in block model; do \
	    echo "port slacks: top, $$corner, $$view"; \
	    SLACK_VIEW=$$view SLACK_CORNER=$$corner SLACK_HANDOFF=$(TOP_HANDOFF_DIR) SLACK_SDC=constraints/$(TOP_DESIGN)_func.sdc \
	      SLACK_BLOCK_MASTER=$(TOP_BLOCK) SLACK_BLOCK_NETLIST=$(BANK_HANDOFF_DIR)/$(TOP_BLOCK).v SLACK_BLOCK_SPEF=$(BANK_HANDOFF_DIR)/$(TOP_BLOCK)_$$corner.spef \
	      SLACK_TABLE=$(TOP_MODELS_DIR)/top_$${corner}_$$view.tsv $(TOP_PNR) -exit scripts/port_slacks.tcl > $(TOP_MODELS_DIR)/top_$${corner}_$$view.log 2>&1 \
	      || { tail -20 $(TOP_MODELS_DIR)/top_$${corner}_$$view.log; exit 1; }; \
	  done; \
	done
	tclsh scripts/check_models.tcl $(TOP_MODELS_DIR) $(TOP_MODELS_LABELS)
