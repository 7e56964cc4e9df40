# ============================================================================
# unit_trial.mk : trial runs of a fused unit and a lane at SS
# ============================================================================

# make -f flow/unit_trial.mk trial places one fused unit, lane-trial one
# whole lane. Each prints its worst slack by pipeline stage.

ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
THREADS ?= 3

export RTL_DIR   ?= $(ROOT)/rtl
export TRIAL_SDC := $(ROOT)/flow/unit_trial.sdc

TRIAL_RTL := $(addprefix $(RTL_DIR)/, \
	v0f_pkg.sv step_float_pkg.sv lane_schedule_pkg.sv clock_gate.sv \
	step_multiplier_array.sv step_fused_unit.sv step_adder.sv reciprocal_seed.sv \
	newton_lane.sv)
TRIAL_SCRIPTS := $(ROOT)/flow/unit_trial_synth.tcl $(ROOT)/flow/unit_trial_place.tcl $(TRIAL_SDC)

UNIT_RUN := $(ROOT)/build/lane/trial
LANE_RUN := $(ROOT)/build/lane/lane_trial

.PHONY: trial lane-trial clean

trial: $(UNIT_RUN)/reports/stage_slack.txt
lane-trial: $(LANE_RUN)/reports/stage_slack.txt

$(UNIT_RUN)/reports/stage_slack.txt: TRIAL_TOP := step_fused_unit
$(LANE_RUN)/reports/stage_slack.txt: TRIAL_TOP := newton_lane

%/reports/stage_slack.txt: $(TRIAL_RTL) $(TRIAL_SCRIPTS)
	mkdir -p $*/reports
	TRIAL_TOP=$(TRIAL_TOP) TRIAL_NETLIST=$*/netlist.v TRIAL_REPORTS=$*/reports \
	  yosys -q -l $*/synth.log -c $(ROOT)/flow/unit_trial_synth.tcl
	TRIAL_TOP=$(TRIAL_TOP) TRIAL_NETLIST=$*/netlist.v TRIAL_REPORTS=$*/reports \
	  openroad -exit -no_init -threads $(THREADS) -log $*/place.log $(ROOT)/flow/unit_trial_place.tcl
	cat $@

clean:
	rm -rf $(UNIT_RUN) $(LANE_RUN)
