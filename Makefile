# ============================================================================
# Makefile : V0 decay finder build, physical flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3

# ============================================================================
# Design
# ============================================================================

DESIGN_JSON ?= design.json

design_key   = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1)))
DESIGN_TOP      := $(call design_key,top)
DESIGN_FILES    := $(call design_key,files)
DESIGN_INCLUDES := $(call design_key,inc)

# ============================================================================
# Physical flow
# ============================================================================

# Every tool run of the flow is held to four threads.
FLOW_THREADS := 4

STAGE_DIR  := build/v0f
FLOW_DIR   := build/flow
STAMP_DIR  := $(FLOW_DIR)/stamps
LOG_DIR    := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports

FUNC_SDC   := constraints/v0f_func.sdc
SHIFT_SDC  := constraints/v0f_shift.sdc
FLOW_TCL   := flow/settings.tcl flow/common.tcl

OPENROAD   := THREADS=$(FLOW_THREADS) openroad -no_init -threads $(FLOW_THREADS) -exit

ROUTE_THREADS  := 8
ROUTE_OPENROAD := THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit

KIT_DIR          := $(FLOW_HOME)/platforms/asap7
KLAYOUT_TEMPLATE := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LEFS         := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(addprefix $(KIT_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)
KIT_GDS          := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
YOSYS      := THREADS=$(FLOW_THREADS) YOSYS_MAX_THREADS=$(FLOW_THREADS) yosys

export FUNC_SDC SHIFT_SDC REPORT_DIR DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES
export TMPDIR          := /tmp
export QT_QPA_PLATFORM := offscreen

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the content of one of its inputs changes: its
# stamp holds their hashes and is rewritten only when they differ.
define content_stamp
$(STAMP_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SYNTH_INPUTS     := $(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl $(FLOW_TCL)
FLOORPLAN_INPUTS := $(STAGE_DIR)/1_synth.v flow/floorplan.tcl $(FUNC_SDC) $(FLOW_TCL)
PDN_INPUTS       := $(STAGE_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_TCL)
PLACE_INPUTS     := $(STAGE_DIR)/3_pdn.odb flow/place.tcl flow/scan_swap.tcl flow/register_clone.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/clock_trace.tcl $(FUNC_SDC) $(FLOW_TCL)

LATE_TCL         := $(FLOW_TCL) flow/multi_corner.tcl flow/route_settings.tcl flow/clock_trace.tcl
CTS_INPUTS       := $(STAGE_DIR)/4_place.odb $(STAGE_DIR)/4_scan_chains.txt flow/cts.tcl flow/clock_root.tcl flow/clock_gate_clone.tcl flow/clock_tree.tcl flow/scan_enable.tcl flow/scan_reorder.tcl $(FUNC_SDC) $(LATE_TCL)
GRT_INPUTS       := $(STAGE_DIR)/5_cts.odb flow/grt.tcl $(FUNC_SDC) $(LATE_TCL)
ROUTE_INPUTS     := $(STAGE_DIR)/6_grt.odb flow/route.tcl $(FLOW_TCL) flow/route_settings.tcl
ECO_INPUTS       := $(STAGE_DIR)/7_route.odb flow/eco.tcl flow/scan_enable.tcl $(FUNC_SDC) $(LATE_TCL)
VT_SWAP_INPUTS   := $(STAGE_DIR)/8_eco.odb $(REPORT_DIR)/8_eco_after.spef flow/vt_swap.tcl $(FUNC_SDC) $(LATE_TCL)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,grt,$(GRT_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))
$(eval $(call content_stamp,vt_swap,$(VT_SWAP_INPUTS)))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage starts only once the checks of the stage before it have passed.
FLOORPLAN_CHECKS := $(addprefix $(FLOW_DIR)/checked/2_floorplan.,constraints floorplan)
PDN_CHECKS       := $(FLOW_DIR)/checked/3_pdn.supply
PLACE_CHECKS     := $(addprefix $(FLOW_DIR)/checked/4_place.,constraints supply floorplan)

# $(call run_stage,NAME,COMMAND[,THREADS]): log, time, and keep the output
# only on success
define run_stage
	@mkdir -p $(STAGE_DIR) $(LOG_DIR) $(REPORT_DIR)
	@echo "stage $(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s at $(or $(3),$(FLOW_THREADS)) threads" | tee -a $(LOG_DIR)/stage_times.txt
endef

$(STAGE_DIR)/1_synth.v: $(STAMP_DIR)/synth.sha256
	$(if $(DESIGN_TOP),,$(error $(DESIGN_JSON) is missing or names no top))
	$(call run_stage,1_synth,STAGE_OUT=$@ $(YOSYS) -c flow/synth.tcl)

# The same synthesis at LANES = 2, to show that the other lane count still
# maps. Its netlist feeds no stage.
LANES2_DIR := build/lanes2

.PHONY: synth-lanes2
synth-lanes2:
	@mkdir -p $(LANES2_DIR)
	STAGE_OUT=$(LANES2_DIR)/1_synth.v REPORT_DIR=$(LANES2_DIR) SYNTH_PARAMETERS=LANES=2 \
	  $(YOSYS) -c flow/synth.tcl > $(LANES2_DIR)/synth.log 2>&1 || { tail -20 $(LANES2_DIR)/synth.log; exit 1; }
	grep -q 'g_slotted' $(LANES2_DIR)/1_synth.v && ! grep -q 'g_shared' $(LANES2_DIR)/1_synth.v
	grep -m 1 'cells$$' $(LANES2_DIR)/synth_stat.txt

$(STAGE_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha256
	$(call run_stage,2_floorplan,STAGE_IN=$(STAGE_DIR)/1_synth.v STAGE_OUT=$@ $(OPENROAD) flow/floorplan.tcl)

$(STAGE_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn.sha256 | $(FLOORPLAN_CHECKS)
	$(call run_stage,3_pdn,STAGE_IN=$(STAGE_DIR)/2_floorplan.odb STAGE_OUT=$@ $(OPENROAD) flow/pdn.tcl)

$(STAGE_DIR)/4_place.odb: $(STAMP_DIR)/place.sha256 | $(PDN_CHECKS)
	$(call run_stage,4_place,STAGE_IN=$(STAGE_DIR)/3_pdn.odb STAGE_OUT=$@ SCAN_CHAINS=$(STAGE_DIR)/4_scan_chains.txt SPARE_MAP=$(STAGE_DIR)/4_spare_map.txt $(OPENROAD) flow/place.tcl)

$(STAGE_DIR)/5_cts.odb: $(STAMP_DIR)/cts.sha256 | $(PLACE_CHECKS)
	$(call run_stage,5_cts,STAGE_IN=$(STAGE_DIR)/4_place.odb STAGE_OUT=$@ SCAN_CHAINS_IN=$(STAGE_DIR)/4_scan_chains.txt SCAN_CHAINS=$(STAGE_DIR)/5_scan_chains.txt $(OPENROAD) flow/cts.tcl)

$(STAGE_DIR)/6_grt.odb: $(STAMP_DIR)/grt.sha256
	$(call run_stage,6_grt,STAGE_IN=$(STAGE_DIR)/5_cts.odb STAGE_OUT=$@ $(OPENROAD) flow/grt.tcl)

# Detailed routing alone runs on eight threads.
$(STAGE_DIR)/7_route.odb: $(STAMP_DIR)/route.sha256
	$(call run_stage,7_route,STAGE_IN=$(STAGE_DIR)/6_grt.odb STAGE_OUT=$@ $(ROUTE_OPENROAD) flow/route.tcl,$(ROUTE_THREADS))

# The ECO on the routed database routes on eight threads and repairs on four.
$(STAGE_DIR)/8_eco.odb: $(STAMP_DIR)/eco.sha256
	$(call run_stage,8_eco,STAGE_IN=$(STAGE_DIR)/7_route.odb STAGE_OUT=$@ ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/eco.tcl)

$(REPORT_DIR)/8_eco_after.spef: $(STAGE_DIR)/8_eco.odb

# The routed wires' parasitics for each corner that the metal-only ECO
# times its pins at before it acts. The Vt swap after that extraction
# changes no wire and no pin name.
FINAL_SPEF_DIR := $(REPORT_DIR)/8_final_spef
FINAL_SPEF     := $(FINAL_SPEF_DIR)/SS.spef $(FINAL_SPEF_DIR)/FF.spef

$(FINAL_SPEF): $(REPORT_DIR)/8_eco_after.spef
	@mkdir -p $(@D)
	cp $< $@

# Cells on the paths and nets that the ECO left short swap to their SLVT
# twins in place, which needs no routing.
$(STAGE_DIR)/8_final.odb: $(STAMP_DIR)/vt_swap.sha256
	$(call run_stage,8_vt_swap,STAGE_IN=$(STAGE_DIR)/8_eco.odb SPEF_IN=$(REPORT_DIR)/8_eco_after.spef STAGE_OUT=$@ $(OPENROAD) flow/vt_swap.tcl)

$(STAGE_DIR)/8_final.def $(STAGE_DIR)/8_final.v: $(STAGE_DIR)/8_final.odb

$(STAGE_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	    --output $@ --lef-files $(KIT_LEFS) --reference-dir $(STAGE_DIR)

$(STAGE_DIR)/8_final.gds: $(STAGE_DIR)/8_final.odb $(STAGE_DIR)/8_final.def $(STAGE_DIR)/klayout.lyt
	$(call run_stage,8_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	    -rd in_def=$(STAGE_DIR)/8_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py)

$(REPORT_DIR)/8_final_wns.txt: $(STAGE_DIR)/8_final.odb flow/final_report.tcl
	$(call run_stage,8_report,STAGE_IN=$< $(OPENROAD) flow/final_report.tcl)

$(FLOW_DIR)/v0f_route.png: $(STAGE_DIR)/8_final.odb flow/image.tcl
	$(call run_stage,8_image,STAGE_IN=$< STAGE_OUT=$(FLOW_DIR)/v0f_route_full.png $(OPENROAD) flow/image.tcl)
	convert $(FLOW_DIR)/v0f_route_full.png -resize 900x $@

$(FLOW_DIR)/v0f_place.png: $(STAGE_DIR)/4_place.odb flow/image.tcl
	$(call run_stage,4_image,STAGE_IN=$< STAGE_OUT=$(FLOW_DIR)/v0f_place_full.png $(OPENROAD) flow/image.tcl)
	convert $(FLOW_DIR)/v0f_place_full.png -resize 900x $@

# The spare islands over the placement, each with its 25 um reach
$(FLOW_DIR)/v0f_spares.png: $(STAGE_DIR)/4_place.odb scripts/spare_image.tcl scripts/spare_overlay.py
	$(call run_stage,4_spare_image,STAGE_IN=$< STAGE_OUT=$(FLOW_DIR)/v0f_spares_full.png $(OPENROAD) scripts/spare_image.tcl)
	convert $(FLOW_DIR)/v0f_spares_full.png -draw "$$($(PYTHON) scripts/spare_overlay.py $(STAGE_DIR)/4_spare_map.txt)" -resize 900x $@

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------

$(FLOW_DIR)/checked/%.constraints: $(STAGE_DIR)/%.odb $(FUNC_SDC) $(SHIFT_SDC) scripts/check_constraints.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	@for mode in func shift; do \
	    sdc=constraints/v0f_$$mode.sdc; \
	    MODE=$$mode MODE_SDC=$$sdc STAGE_DB=$< $(OPENROAD) scripts/check_constraints.tcl > $(LOG_DIR)/$*_constraints_$$mode.log 2>&1 \
	        || { grep -E "FAIL|Error|ERROR" $(LOG_DIR)/$*_constraints_$$mode.log | head -40; exit 1; }; \
	    tail -1 $(LOG_DIR)/$*_constraints_$$mode.log; \
	done
	@touch $@

$(FLOW_DIR)/checked/%.supply: $(STAGE_DIR)/%.odb scripts/check_supply.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	@STAGE_DB=$< $(OPENROAD) scripts/check_supply.tcl > $(LOG_DIR)/$*_supply.log 2>&1 \
	    || { grep -E "FAIL|Error|ERROR" $(LOG_DIR)/$*_supply.log | head -40; exit 1; }
	@tail -1 $(LOG_DIR)/$*_supply.log
	@touch $@

$(FLOW_DIR)/checked/%.floorplan: $(STAGE_DIR)/%.odb scripts/check_floorplan.tcl $(FLOW_TCL)
	@mkdir -p $(@D) $(LOG_DIR)
	@STAGE_DB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/$*_floorplan.log 2>&1 \
	    || { grep -E "FAIL|Error|ERROR" $(LOG_DIR)/$*_floorplan.log | head -40; exit 1; }
	@tail -1 $(LOG_DIR)/$*_floorplan.log
	@touch $@


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth floorplan pdn place cts grt route eco gds final-report image flow-check early clean-flow FORCE

# The stages and their checks run one at a time, whatever -j says, so the
# flow never holds more than four threads.
.NOTPARALLEL: synth floorplan pdn place cts grt route eco gds final-report image flow-check early

synth:     $(STAGE_DIR)/1_synth.v
floorplan: $(STAGE_DIR)/2_floorplan.odb $(FLOORPLAN_CHECKS)
pdn:       $(STAGE_DIR)/3_pdn.odb $(PDN_CHECKS)
place:     $(STAGE_DIR)/4_place.odb $(PLACE_CHECKS) $(FLOW_DIR)/v0f_place.png
image:     $(FLOW_DIR)/v0f_place.png $(FLOW_DIR)/v0f_spares.png
cts:       $(STAGE_DIR)/5_cts.odb
grt:       $(STAGE_DIR)/6_grt.odb
route:     $(STAGE_DIR)/7_route.odb
eco:       $(STAGE_DIR)/8_final.odb
gds:       $(STAGE_DIR)/8_final.gds $(FLOW_DIR)/v0f_route.png
final-report: $(REPORT_DIR)/8_final_wns.txt

# The flow through placement with every check, as CI runs it.
flow-check: $(FLOORPLAN_CHECKS) $(PDN_CHECKS) $(PLACE_CHECKS) early
	$(MAKE) --no-print-directory scan-chains
	$(MAKE) --no-print-directory spares spares-bad SPARES_DB=$(STAGE_DIR)/4_place.odb

early: $(STAGE_DIR)/4_place.odb
	signoff run signoff/v0f.toml --early $< --out build/signoff/v0f.early -j $(FLOW_THREADS)

clean-flow:
	rm -rf $(STAGE_DIR) $(FLOW_DIR)/stamps $(FLOW_DIR)/checked $(FLOW_DIR)/logs $(FLOW_DIR)/reports

FORCE:

# ============================================================================
# Function and CI
# ============================================================================

# Cores for the sign-off command's own runs
THREADS ?= 4

.PHONY: model-check cases function ci

model-check:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/cases.py
	$(PYTHON) model/directed_cases.py

# The testbench on the RTL, its coverage, and the mutants drawn from it.
function:
	signoff run signoff/v0f.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/v0f.function

# Every check that CI runs, in the order .ci/run calls them.
ci: model-check directed function flow-check

# ============================================================================
# Sign-off
# ============================================================================

# The release is the flow's final database with the metal-only patch that
# mends what sign-off found there (a 0.444 ps hold miss at FF), applied by
# the ECO stage of flow/metal_eco.mk. Sign-off and the own checks that read
# a layout judge that result.
RELEASE_PATCH := eco/hold_track_write_data_11.patch
RELEASE_DIR   := build/eco/$(basename $(notdir $(RELEASE_PATCH)))
RELEASE_DB    := $(RELEASE_DIR)/9_metal_eco.odb

# The sign-off command runs alone, so it takes eight threads.
SIGNOFF_THREADS := 8

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

OWN_CHECKS := scan-shift scan-chains-final four-state clock-tree slvt-share utilization step-latency spares directed

RELEASE_CHECK_VARS := CLOCK_TREE_DB=$(RELEASE_DB) SLVT_SHARE_DB=$(RELEASE_DB) UTILIZATION_DB=$(RELEASE_DB) \
                      SPARES_DB=$(RELEASE_DB) SPARE_MAP=$(RELEASE_DIR)/9_metal_eco_spare_map.txt \
                      SCAN_NETLIST=$(RELEASE_DIR)/9_metal_eco.v

.PHONY: release release-layout scan-chains-final signoff signoff-command own-checks

# The patched layout, then its hand-off views
release-layout: $(STAGE_DIR)/8_final.gds $(FINAL_SPEF)
	$(MAKE) --no-print-directory $(RELEASE_DIR)/9_metal_eco.gds $(RELEASE_DIR)/9_metal_eco.v ECO_PATCH=$(RELEASE_PATCH)

release: release-layout
	$(MAKE) --no-print-directory metal-eco ECO_PATCH=$(RELEASE_PATCH)

# The chains as the tree stage reordered them, on the release's database
scan-chains-final:
	$(MAKE) --no-print-directory scan-chains SCAN_CHAINS_DB=$(RELEASE_DB) SCAN_CHECK_LIST=$(STAGE_DIR)/5_scan_chains.txt

signoff-command: release-layout
	$(MAKE) --no-print-directory metal-eco-signoff-run ECO_PATCH=$(RELEASE_PATCH) ECO_SIGNOFF_OUT=build/signoff/v0f \
	    ECO_SIGNOFF_THREADS=$(SIGNOFF_THREADS) ECO_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# The clock tree is timed on the sign-off command's extracted parasitics
# where they exist; without them the check says it used estimates.
SIGNOFF_SPEF = $(wildcard build/signoff/v0f/parasitics/$(1).spef)

own-checks: release-layout
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(RELEASE_CHECK_VARS) SPEF_SS=$(call SIGNOFF_SPEF,SS) \
	        SPEF_TT=$(call SIGNOFF_SPEF,TT) SPEF_FF=$(call SIGNOFF_SPEF,FF) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS: $(OWN_CHECKS)"

# The flow to GDS, the release's patch, the sign-off command in both modes
# and the project's own checks. Every check runs even when one before it
# fails, and the target fails if any did.
signoff: release-layout
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The static drop of each supply, traced around its worst point from the
# sign-off drop map. A diagnosis aid, not a check.
DROP_DB  ?= build/signoff/v0f/layout/final.odb
DROP_DIR ?= build/signoff/v0f/ir
DROP_OUT ?= $(REPORT_DIR)

.PHONY: drop-trace
drop-trace:
	@mkdir -p $(DROP_OUT); \
	for supply in VDD VSS; do \
	    STAGE_DB=$(DROP_DB) DROP_MAP=$(DROP_DIR)/$$supply.voltage.csv SUPPLY=$$supply SUPPLY_VOLTS=0.7 \
	        openroad -no_init -exit scripts/drop_trace.tcl > $(DROP_OUT)/drop_trace_$$supply.txt 2>&1 || true; \
	    grep -q "^drop_trace: done" $(DROP_OUT)/drop_trace_$$supply.txt \
	        || { tail -5 $(DROP_OUT)/drop_trace_$$supply.txt; echo "FAIL drop-trace: $$supply"; exit 1; }; \
	    echo "drop-trace $$supply: $$(grep -m1 '^worst drop' $(DROP_OUT)/drop_trace_$$supply.txt)"; \
	done

include tb/sim.mk
include tb/directed.mk
include tb/scan.mk
include tb/own_checks.mk
include scripts/own_checks.mk
include flow/handoff.mk
include flow/metal_eco.mk
include flow/area.mk
