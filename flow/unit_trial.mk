# ============================================================================
# unit_trial.mk : fused-unit trial run, synthesis and placement at SS
# ============================================================================

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD   ?= $(ROOT)/build/lane/trial
THREADS ?= 3

export RTL_DIR        ?= $(ROOT)/rtl
export TRIAL_NETLIST  := $(BUILD)/fused_unit.v
export TRIAL_REPORTS  := $(BUILD)/reports
export TRIAL_SDC      := $(ROOT)/flow/unit_trial.sdc

RTL := $(addprefix $(RTL_DIR)/, \
	step_float_pkg.sv clock_gate.sv step_multiplier_array.sv step_fused_unit.sv)

.PHONY: trial clean

trial: $(TRIAL_REPORTS)/stage_slack.txt
	cat $(TRIAL_REPORTS)/stage_slack.txt

$(TRIAL_NETLIST): $(RTL) $(ROOT)/flow/unit_trial_synth.tcl
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -c $(ROOT)/flow/unit_trial_synth.tcl

$(TRIAL_REPORTS)/stage_slack.txt: $(TRIAL_NETLIST) $(ROOT)/flow/unit_trial_place.tcl $(TRIAL_SDC)
	openroad -exit -no_init -threads $(THREADS) -log $(BUILD)/place.log $(ROOT)/flow/unit_trial_place.tcl

clean:
	rm -rf $(BUILD)
