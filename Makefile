FLOW_DIR ?= build/flow
THREADS ?= 4
RTL_NUM_BANKS := $(shell sed -n 's/^ *parameter NUM_BANKS *= *\([0-9][0-9]*\).*/\1/p' rtl/atsss.v)
NUM_BANKS ?= $(RTL_NUM_BANKS)

# a bank count other than the RTL's is a trial, passed to synthesis as a parameter
ifneq ($(NUM_BANKS),$(RTL_NUM_BANKS))
SYNTH_PARAMETERS ?= NUM_BANKS=$(NUM_BANKS)
endif
SYNTH_PARAMETERS ?=

export FLOW_DIR THREADS NUM_BANKS SYNTH_PARAMETERS

include tools/tools.mk
include tools/equivalence_boxes.mk

RTL_FILES := $(sort $(wildcard rtl/*.v))
SDC_FILES := $(addprefix constraints/atsss_,flow.sdc environment.sdc interfaces.sdc crossing.sdc) /opt/signoff/sdc.tcl
LAYOUT_COMMON := $(wildcard flow/settings.tcl flow/hierarchy.tcl tools/tree_options.tcl tools/repair_options.tcl)
FLOORPLAN_SCRIPTS := $(wildcard flow/floorplan.tcl flow/pdn.tcl flow/pin_map.tcl)
# the chip's pin maps, inputs of the floorplan and of revision B
PIN_MAP_A ?= doc/pins_revision_a.csv
PIN_MAP_B ?= doc/pins_revision_b.csv
export PIN_MAP_A PIN_MAP_B
PLACE_SCRIPTS := $(wildcard flow/place.tcl flow/scan.tcl flow/ports.tcl)
CTS_SCRIPTS := $(wildcard flow/cts.tcl flow/settings_back.tcl flow/memory_clock.tcl flow/register_cluster.tcl)
ROUTE_SCRIPTS := $(wildcard flow/route.tcl flow/settings_back.tcl flow/memory_clock.tcl)
ECO_SCRIPTS := $(wildcard flow/eco.tcl flow/settings_back.tcl flow/ports.tcl flow/memory_clock.tcl tools/routed_repair.tcl)
FINISH_SCRIPTS := $(wildcard flow/finish.tcl flow/settings_back.tcl) $(FLOW_DIR)/5_1_eco.odb

.PHONY: mutant_proof bank_timeout all synth floorplan place cts route gds signoff bench early floorplan_check place_slack xcheck bench_8_banks scan_shift ci model equiv equiv_place equiv_route route_check route_slack clock_check cells_check budget_check check_self_test signoff_run clean force
.DELETE_ON_ERROR:

all: place

# A stamp holds the content hash of every input of a stage and the settings that
# shape it. It is rewritten only when that list changes, so a stage is redone
# when its inputs' content changes, not their dates. The new list is written under
# the shell's own name, since make signoff's two lanes check the same stamps at once.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

$(FLOW_DIR)/1_synth.stamp: force
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_FILES),$(SYNTH_SETTINGS))

$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/1_synth.v force
	$(call stamp,$(FLOW_DIR)/1_synth.v $(RTL_FILES) $(SDC_FILES) $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPTS) $(PIN_MAP_A),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

$(FLOW_DIR)/3_place.stamp: $(FLOW_DIR)/2_floorplan.odb force
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb $(SDC_FILES) $(LAYOUT_COMMON) $(PLACE_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_place.odb force
	$(call stamp,$(FLOW_DIR)/3_place.odb $(SDC_FILES) $(LAYOUT_COMMON) $(CTS_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb force
	$(call stamp,$(FLOW_DIR)/4_cts.odb $(SDC_FILES) $(LAYOUT_COMMON) $(ROUTE_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb force
	$(call stamp,$(FLOW_DIR)/5_route.odb $(SDC_FILES) $(LAYOUT_COMMON) $(FINISH_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

$(FLOW_DIR)/equiv/synth.stamp: $(FLOW_DIR)/1_synth.v force
	$(call stamp,$(FLOW_DIR)/1_synth.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_SETTINGS))

$(FLOW_DIR)/equiv/place.stamp: $(FLOW_DIR)/3_place.odb force
	$(call stamp,$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/1_synth.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_SETTINGS) "layout=$(PNR_VERSION)")

# the last netlist of the routed flow, which CI checks and proves equal to the RTL;
# finishing adds only fill
ROUTED_DATABASE = $(FLOW_DIR)/5_1_eco.odb

$(FLOW_DIR)/equiv/route.stamp: $(ROUTED_DATABASE) force
	$(call stamp,$(ROUTED_DATABASE) $(FLOW_DIR)/1_synth.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_SETTINGS) "layout=$(PNR_VERSION)")

# stages
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(SYNTH) > $(FLOW_DIR)/reports/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/synth.log; exit 1; }
	@$(SYNTH_SUMMARY)

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR) -exit flow/floorplan.tcl > $(FLOW_DIR)/reports/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/floorplan.log; exit 1; }

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR) -exit flow/place.tcl > $(FLOW_DIR)/reports/place.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/place.log; exit 1; }
	@test -s $(FLOW_DIR)/3_place.def || { echo "placement wrote no $(FLOW_DIR)/3_place.def"; exit 1; }

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR) -exit flow/cts.tcl > $(FLOW_DIR)/reports/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/cts.log; exit 1; }

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR) -exit flow/route.tcl > $(FLOW_DIR)/reports/route.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/route.log; exit 1; }

eco: $(FLOW_DIR)/5_1_eco.odb

.PHONY: eco

$(FLOW_DIR)/5_1_eco.stamp: $(FLOW_DIR)/5_route.odb force
	$(call stamp,$(FLOW_DIR)/5_route.odb $(SDC_FILES) $(LAYOUT_COMMON) $(ECO_SCRIPTS),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

$(FLOW_DIR)/5_1_eco.odb: $(FLOW_DIR)/5_1_eco.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR) -exit flow/eco.tcl > $(FLOW_DIR)/reports/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/eco.log; exit 1; }

# the finishing stage reads the ECO's database, whose content its stamp holds
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_1_eco.odb

gds: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR) -exit flow/finish.tcl > $(FLOW_DIR)/reports/finish.log 2>&1 || { tail -20 $(FLOW_DIR)/reports/finish.log; exit 1; }
	@test -s $(FLOW_DIR)/6_final.def && test -s $(FLOW_DIR)/6_final.gds || { echo "finishing wrote no $(FLOW_DIR)/6_final.def or .gds"; exit 1; }

# revision B: the pin ECO on the finished revision-A database, in a folder of its own
REVISION_B_DIR = $(FLOW_DIR)/revision_b
REVISION_B_SCRIPTS := $(wildcard flow/revision_b.tcl flow/settings.tcl flow/settings_back.tcl flow/ports.tcl flow/pin_map.tcl)

.PHONY: revision_b revision_b_cells revision_b_route equiv_revision_b floorplan_check_revision_b signoff_revision_b

$(REVISION_B_DIR)/6_final.stamp: $(FLOW_DIR)/6_final.odb force
	$(call stamp,$(FLOW_DIR)/6_final.odb $(SDC_FILES) $(REVISION_B_SCRIPTS) $(PIN_MAP_A) $(PIN_MAP_B),NUM_BANKS=$(NUM_BANKS) $(PNR_SETTINGS))

revision_b: $(REVISION_B_DIR)/6_final.odb

$(REVISION_B_DIR)/6_final.odb: $(REVISION_B_DIR)/6_final.stamp
	@mkdir -p $(REVISION_B_DIR)/reports
	$(PNR) -exit flow/revision_b.tcl > $(REVISION_B_DIR)/reports/revision_b.log 2>&1 || { tail -20 $(REVISION_B_DIR)/reports/revision_b.log; exit 1; }
	@test -s $(REVISION_B_DIR)/6_final.def && test -s $(REVISION_B_DIR)/6_final.gds || { echo "revision B wrote no DEF or GDS"; exit 1; }

# hand-off views of both revisions, each in a folder of its own: the physical views
# and the pin table in one session, and each mode's constraints and each corner's
# parasitics and model in one session of their own
HANDOFF_DIR = $(FLOW_DIR)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_SDC_FILES = constraints/atsss_func.sdc constraints/atsss_shift.sdc $(filter-out constraints/atsss_flow.sdc,$(SDC_FILES))
HANDOFF_SCRIPTS := $(wildcard flow/handoff.tcl flow/pin_table.tcl flow/settings.tcl flow/settings_back.tcl)
handoff_views = $(addprefix $(HANDOFF_DIR)/revision_$(1)/atsss,.odb .gds .lef .v _pins.csv \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_VIEWS = $(call handoff_views,a) $(call handoff_views,b)

define check_views
	@for view in $(1); do test -s $$view || { echo "hand-off wrote no $$view"; exit 1; }; done
endef

define handoff_session
	@mkdir -p $(FLOW_DIR)/reports
	HANDOFF_REVISION=$(1) HANDOFF_VIEW=$(2) $(PNR) -exit flow/handoff.tcl > $(FLOW_DIR)/reports/handoff_$(1)_$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/reports/handoff_$(1)_$(2).log; exit 1; }
endef

# revision, and the folder of its finished database
define handoff_revision
$(HANDOFF_DIR)/revision_$(1).stamp: $(2)/6_final.odb force
	$$(call stamp,$(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.spef $$(HANDOFF_SDC_FILES) $$(HANDOFF_SCRIPTS),revision=$(1) NUM_BANKS=$$(NUM_BANKS) $$(PNR_SETTINGS))

$(addprefix $(HANDOFF_DIR)/revision_$(1)/atsss,.odb .gds .lef .v _pins.csv) &: $(HANDOFF_DIR)/revision_$(1).stamp
	$$(call handoff_session,$(1),physical)
	$$(call check_views,$(addprefix $(HANDOFF_DIR)/revision_$(1)/atsss,.odb .gds .lef .v _pins.csv))

$(HANDOFF_DIR)/revision_$(1)/atsss_%.sdc: $(HANDOFF_DIR)/revision_$(1).stamp
	$$(call handoff_session,$(1),$$*)
	$$(call check_views,$$@)

$(HANDOFF_DIR)/revision_$(1)/atsss_%.lib $(HANDOFF_DIR)/revision_$(1)/atsss_%.spef: $(HANDOFF_DIR)/revision_$(1).stamp
	$$(call handoff_session,$(1),$$*)
	$$(call check_views,$(HANDOFF_DIR)/revision_$(1)/atsss_$$*.lib $(HANDOFF_DIR)/revision_$(1)/atsss_$$*.spef)
endef

$(eval $(call handoff_revision,a,$(FLOW_DIR)))
$(eval $(call handoff_revision,b,$(REVISION_B_DIR)))

.PHONY: handoff

handoff: $(HANDOFF_VIEWS)

# Every session of the flow rewrites the copies of the macro abstracts in the
# run folder as it starts, so a session started beside another can read one
# half written. The hand-off sessions run one after the other.
.NOTPARALLEL: handoff models_check check_self_test

# checks
equiv: $(FLOW_DIR)/equiv/synth.pass

equiv_place: $(FLOW_DIR)/equiv/place.pass

$(FLOW_DIR)/equiv/synth.pass: $(FLOW_DIR)/equiv/synth.stamp
	@rm -f $@
	$(call equivalence,$(FLOW_DIR)/1_synth.v,$(FLOW_DIR)/1_synth_stages,$(FLOW_DIR)/equiv/synth)
	@touch $@

$(FLOW_DIR)/equiv/place.pass: $(FLOW_DIR)/equiv/place.stamp
	@rm -f $@
	$(call PNR_NETLIST,$(FLOW_DIR)/3_place.odb,$(FLOW_DIR)/3_place.v) > $(FLOW_DIR)/reports/place_netlist.log 2>&1
	$(call equivalence,$(FLOW_DIR)/3_place.v,$(FLOW_DIR)/1_synth_stages,$(FLOW_DIR)/equiv/place)
	@touch $@

equiv_route: $(FLOW_DIR)/equiv/route.pass

$(FLOW_DIR)/equiv/route.pass: $(FLOW_DIR)/equiv/route.stamp
	@rm -f $@
	$(call PNR_NETLIST,$(ROUTED_DATABASE),$(FLOW_DIR)/5_1_eco.v) > $(FLOW_DIR)/reports/route_netlist.log 2>&1
	$(call equivalence,$(FLOW_DIR)/5_1_eco.v,$(FLOW_DIR)/1_synth_stages,$(FLOW_DIR)/equiv/route)
	@touch $@

bench:
	signoff run signoff/atsss.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

xcheck:
	sh scripts/xcheck.sh

bench_8_banks:
	sh scripts/bench_banks.sh 8

# The uplink bank alone against the timeout bound of the specification, then on copies
# of the sequencer with each fault that the timeout fix removed, where it must fail.
# BANK_TIMEOUT_SEQUENCER runs the bench on another sequencer.
BANK_TIMEOUT_SEQUENCER ?= rtl/atsss_ul_sequencer.v

bank_timeout:
	SEQUENCER=$(BANK_TIMEOUT_SEQUENCER) sh tb/bank_timeout.sh
	sh tests/cases/bank_timeout_faults.sh

# the equivalence of the surviving mutants 109 and 93, then each proof where it must
# fail: 109's on a change that U3 does see, 93's on a change that the decode stage
# does see and with hresetn below its minimum. A variant must end in a counterexample
# (exit 1), not in a run without a verdict.
mutant_proof:
	sh tests/mutants/payload_enable.sh
	@if MUTATION=always WORK=build/mutants/payload_enable_always sh tests/mutants/payload_enable.sh > build/mutants/payload_enable_always.log 2>&1; then \
	  echo "mutant_proof: FAIL, the proof passed on a change that U3 does see"; exit 1; \
	else \
	  echo "mutant_proof: the proof fails on a change that U3 does see, as it must"; \
	fi
	sh tests/mutants/request_data.sh
	@status=0; MUTATION=late PARTS=module WORK=build/mutants/request_data_late sh tests/mutants/request_data.sh \
	  > build/mutants/request_data_late.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "mutant_proof: the proof of 93 fails on a change that the decode stage does see, as it must"; \
	else \
	  echo "mutant_proof: FAIL, the proof of 93 gave status $$status on a change that the decode stage does see"; exit 1; \
	fi
	@status=0; RULES=short PARTS=crossing WORK=build/mutants/request_data_short sh tests/mutants/request_data.sh \
	  > build/mutants/request_data_short.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "mutant_proof: the proof of 93 fails with hresetn below its minimum, as it must"; \
	else \
	  echo "mutant_proof: FAIL, the proof of 93 gave status $$status with hresetn below its minimum"; exit 1; \
	fi

scan_shift: $(FLOW_DIR)/equiv/place.pass
	THREADS=$(THREADS) sh scripts/scan_shift.sh $(FLOW_DIR)

place_slack: $(FLOW_DIR)/3_place.odb
	tclsh scripts/check_slack.tcl $(FLOW_DIR)/reports/3_place_timing.rpt place_setup_slack

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/atsss.toml --early $(FLOW_DIR)/3_place.def

floorplan_check: $(FLOW_DIR)/3_place.odb
	$(PNR) -exit scripts/check_floorplan.tcl

# the routed block: router result, slack at both corners, clock tree, cells and the
# revision-B budgets, each held to signoff/pending
ROUTED_TIMING = $(FLOW_DIR)/reports/6_final_timing.rpt

route_check: $(ROUTED_DATABASE)
	CHECK_INPUT=$(ROUTED_DATABASE) CHECK_DRC=$(FLOW_DIR)/reports/5_1_eco_drc.rpt CHECK_ANTENNAS=$(FLOW_DIR)/reports/5_1_eco_antennas.rpt $(PNR) -exit scripts/check_route.tcl

route_slack: $(FLOW_DIR)/6_final.odb
	tclsh scripts/check_slack.tcl -corners $(ROUTED_TIMING) route

clock_check: $(ROUTED_DATABASE)
	CHECK_INPUT=$(ROUTED_DATABASE) $(PNR) -exit scripts/check_clock.tcl
	CHECK_INPUT=$(ROUTED_DATABASE) CHECK_CORNER=fast $(PNR) -exit scripts/check_clock.tcl

cells_check: $(ROUTED_DATABASE)
	CHECK_INPUT=$(ROUTED_DATABASE) $(PNR) -exit scripts/check_cells.tcl

budget_check: $(ROUTED_DATABASE)
	CHECK_INPUT=$(ROUTED_DATABASE) $(PNR) -exit scripts/check_budgets.tcl

# revision B: at most 3 % of the standard cells changed, its router result, its pins
# on revision B's sides, its budgets, its clock, and its netlist equal to the RTL
revision_b_cells: $(REVISION_B_DIR)/6_final.odb
	tclsh scripts/check_changed_cells.tcl $(FLOW_DIR)/6_final.def $(REVISION_B_DIR)/6_final.def

revision_b_route: $(REVISION_B_DIR)/6_final.odb
	CHECK_INPUT=$(REVISION_B_DIR)/6_final.odb CHECK_DRC=$(REVISION_B_DIR)/reports/drc.rpt CHECK_ANTENNAS=$(REVISION_B_DIR)/reports/antennas.rpt CHECK_WORK=build/checks/revision_b $(PNR) -exit scripts/check_route.tcl
	CHECK_INPUT=$(REVISION_B_DIR)/6_final.odb CHECK_WORK=build/checks/revision_b $(PNR) -exit scripts/check_budgets.tcl
	CHECK_INPUT=$(REVISION_B_DIR)/6_final.odb CHECK_WORK=build/checks/revision_b $(PNR) -exit scripts/check_clock.tcl
	CHECK_INPUT=$(REVISION_B_DIR)/6_final.odb CHECK_WORK=build/checks/revision_b CHECK_CORNER=fast $(PNR) -exit scripts/check_clock.tcl

floorplan_check_revision_b: $(REVISION_B_DIR)/6_final.odb
	FLOORPLAN_DATABASE=$(REVISION_B_DIR)/6_final.odb FLOORPLAN_REVISION=B $(PNR) -exit scripts/check_floorplan.tcl

equiv_revision_b: $(REVISION_B_DIR)/equiv.pass

$(REVISION_B_DIR)/equiv.pass: $(REVISION_B_DIR)/6_final.odb
	@rm -f $@
	$(call PNR_NETLIST,$(REVISION_B_DIR)/6_final.odb,$(REVISION_B_DIR)/equiv_netlist.v) > $(REVISION_B_DIR)/reports/netlist.log 2>&1
	$(call equivalence,$(REVISION_B_DIR)/equiv_netlist.v,$(FLOW_DIR)/1_synth_stages,$(REVISION_B_DIR)/equiv)
	@touch $@

# the models of both revisions against their blocks at SS and FF, each timed alone
MODELS_DIR = build/checks/models
MODELS_LABELS = $(foreach revision,a b,$(foreach corner,ss ff,revision_$(revision)_$(corner)))

.PHONY: models_check

models_check: handoff
	@rm -rf $(MODELS_DIR)
	@mkdir -p $(MODELS_DIR)
	@for label in $(MODELS_LABELS); do \
	  revision=$${label#revision_}; corner=$${revision#*_}; revision=$${revision%_*}; \
	  for view in block model; do \
	    echo "port slacks: revision $$revision, $$corner, $$view"; \
	    SLACK_VIEW=$$view SLACK_CORNER=$$corner SLACK_HANDOFF=$(HANDOFF_DIR)/revision_$$revision SLACK_SDC=constraints/atsss_func.sdc \
	      SLACK_TABLE=$(MODELS_DIR)/$${label}_$$view.tsv $(PNR) -exit scripts/port_slacks.tcl > $(MODELS_DIR)/$${label}_$$view.log 2>&1 \
	      || { tail -20 $(MODELS_DIR)/$${label}_$$view.log; exit 1; }; \
	  done; \
	done
	tclsh scripts/check_models.tcl $(MODELS_DIR) $(MODELS_LABELS)

# every check above and the floorplan check, each on a bad input where it must fail
check_self_test: $(ROUTED_DATABASE) $(REVISION_B_DIR)/6_final.odb $(addprefix $(HANDOFF_DIR)/revision_a/atsss,.odb .lef .v _ss.spef)
	PNR="$(PNR)" THREADS=$(THREADS) sh scripts/self_test.sh $(FLOW_DIR)

# every step runs and leaves a line in build/steps, and the last line counts them
define run_steps
	@mkdir -p build/steps; \
	for step in $(2); do \
	  echo "== $(1) step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "passed $$step" >> build/steps/$(1).tally; else echo "failed $$step" >> build/steps/$(1).tally; echo "$(1) step $$step failed"; fi; \
	done
endef

define count_steps
	@cat build/steps/$(1).*.tally > build/steps/$(1).all; \
	passed=$$(grep -c '^passed' build/steps/$(1).all); \
	failed=$$(grep -c '^failed' build/steps/$(1).all); \
	grep '^failed' build/steps/$(1).all; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
endef

# two lanes side by side, the second's log printed once both end
define run_lanes
	@$(MAKE) --no-print-directory $(2) > build/steps/$(2).log 2>&1 & lane=$$!; \
	$(MAKE) --no-print-directory $(1); \
	wait $$lane; \
	echo "== lane $(2)"; \
	cat build/steps/$(2).log
endef

# continuous integration: the testbench lane beside the flow at full size through
# detailed routing, the ECO stage and revision B
CI_BENCH_STEPS = bench xcheck bench_8_banks mutant_proof bank_timeout derivative_files derivative_early
CI_FLOW_STEPS = place floorplan_check place_slack early equiv_place scan_shift \
  gds route_check route_slack clock_check cells_check budget_check equiv_route \
  revision_b revision_b_cells revision_b_route floorplan_check_revision_b equiv_revision_b check_self_test

.PHONY: ci_bench_lane ci_flow_lane signoff_run_lane signoff_check_lane

ci:
	@rm -rf build/steps && mkdir -p build/steps
	$(call run_lanes,ci_flow_lane,ci_bench_lane)
	$(call count_steps,ci)

ci_bench_lane:
	$(call run_steps,ci.bench,$(CI_BENCH_STEPS))

ci_flow_lane:
	$(call run_steps,ci.flow,$(CI_FLOW_STEPS))

# sign-off: both revisions to GDS, then the command on each, one after the other,
# beside the hand-off views and the project's own checks
SIGNOFF_FIRST_STEPS = gds revision_b handoff
SIGNOFF_RUN_STEPS = signoff_run signoff_revision_b
SIGNOFF_CHECK_STEPS = models_check xcheck bench_8_banks mutant_proof bank_timeout floorplan_check scan_shift route_check route_slack \
  clock_check cells_check budget_check equiv_route \
  revision_b_cells revision_b_route floorplan_check_revision_b equiv_revision_b check_self_test
SIGNOFF_FLAGS ?=

signoff:
	@rm -rf build/steps && mkdir -p build/steps
	$(call run_steps,signoff.first,$(SIGNOFF_FIRST_STEPS))
	$(call run_lanes,signoff_run_lane,signoff_check_lane)
	$(call count_steps,signoff)

signoff_run_lane:
	$(call run_steps,signoff.run,$(SIGNOFF_RUN_STEPS))

signoff_check_lane:
	$(call run_steps,signoff.check,$(SIGNOFF_CHECK_STEPS))

signoff_run: gds handoff
	signoff run signoff/atsss.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

SIGNOFF_CORES ?= 8

signoff_revision_b: revision_b handoff
	signoff run signoff/atsss_revision_b.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

model:
	$(MAKE) -C models

clean:
	rm -rf $(FLOW_DIR)

force:

include flow/bank.mk

# the 8-bank top level
include flow/top.mk

# the 8-bank derivative's design files and function checks
include flow/function.mk
