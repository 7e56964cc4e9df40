# ============================================================================
# lane.mk : unit benches of the step units, the lane and the scheduler
# ============================================================================

# make -f tb/unit/lane.mk lane-unit builds every bench below on Verilator,
# writes its cases from the model and runs it, and runs the scheduler bench
# once more on Icarus for the four-state view. A run passes only on its
# closing RESULT PASS line. Icarus skips the concurrent assertions, which it
# does not support, with -gsupported-assertions.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON    ?= python3
UNIT_DIR  := build/lane/unit
CASES     := $(PYTHON) tb/unit/lane_cases.py
VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

MODELS    := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x128.v \
             tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v
STEP_RTL  := rtl/step_float_pkg.sv rtl/clock_gate.sv rtl/step_multiplier_array.sv \
             rtl/step_fused_unit.sv rtl/step_adder.sv rtl/reciprocal_seed.sv
LANE_RTL  := rtl/v0f_pkg.sv rtl/lane_schedule_pkg.sv $(STEP_RTL) rtl/newton_lane.sv
SCHED_RTL := $(LANE_RTL) rtl/pair_constants.sv rtl/lane_scheduler.sv rtl/sram_port.sv \
             rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/sram_256x32.sv

# seed:count of each operation run
OPERATION_RUNS := 1:40000 2:40000
# seed:pairs:settings of each lane run
LANE_RUNS      := 1:200:reset 2:200:floor 3:200:tight 4:200:scaled
# bench:seed:events:pairs:settings of each scheduler run, the last two with
# events of about 1,000 steps, and a result writer that holds every credit
SCHED_RUNS     := scheduler_1:1:30:40:reset scheduler_2:2:30:40:floor \
                  scheduler_1:3:4:250:reset scheduler_2:3:4:250:reset \
                  scheduler_slow:4:4:250:reset

.PHONY: lane-unit operation-runs lane-runs scheduler-runs scheduler-icarus

lane-unit: operation-runs lane-runs scheduler-runs scheduler-icarus

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

$(UNIT_DIR)/step_units/bench: tb/unit/step_units_tb.sv $(STEP_RTL) $(MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module step_units_tb -Mdir $(@D)/obj -o ../bench \
	    $(STEP_RTL) tb/models/ICGx1_ASAP7_75t_L.v $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_DIR)/lane/bench: tb/unit/newton_lane_tb.sv $(LANE_RTL) $(MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module newton_lane_tb -Mdir $(@D)/obj -o ../bench \
	    $(LANE_RTL) tb/models/ICGx1_ASAP7_75t_L.v $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_DIR)/scheduler_%/bench: tb/unit/lane_scheduler_tb.sv $(SCHED_RTL) $(MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module lane_scheduler_tb $(SCHED_PARAMETERS) -Mdir $(@D)/obj -o ../bench \
	    $(SCHED_RTL) $(MODELS) $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_DIR)/icarus/bench.vvp: tb/unit/lane_scheduler_tb.sv $(SCHED_RTL) $(MODELS)
	@mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -o $@ -s lane_scheduler_tb \
	    $(SCHED_RTL) $(MODELS) $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_DIR)/scheduler_1/bench:    SCHED_PARAMETERS := -GLANES=1
$(UNIT_DIR)/scheduler_2/bench:    SCHED_PARAMETERS := -GLANES=2
$(UNIT_DIR)/scheduler_slow/bench: SCHED_PARAMETERS := -GLANES=2 -GWRITER_DELAY=40000

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

operation-runs: $(UNIT_DIR)/step_units/bench
	for run in $(OPERATION_RUNS); do \
	  IFS=: read seed count <<< "$$run"; \
	  cases=$(UNIT_DIR)/cases/operations_$$seed; mkdir -p $$cases; \
	  $(CASES) operations $$seed $$count $$cases > /dev/null; \
	  log=$(UNIT_DIR)/step_units/seed$$seed.log; \
	  timeout 600 $< +cases=$$cases +count=$$count > $$log 2>&1 || true; \
	  grep -qx 'RESULT PASS' $$log || { tail -20 $$log; exit 1; }; \
	  echo "step units seed $$seed: $$(grep '^step units' $$log)"; \
	done

lane-runs: $(UNIT_DIR)/lane/bench
	for run in $(LANE_RUNS); do \
	  IFS=: read seed pairs settings <<< "$$run"; \
	  cases=$(UNIT_DIR)/cases/lane_$$seed; mkdir -p $$cases; \
	  $(CASES) lane $$seed $$pairs $$settings $$cases > /dev/null; \
	  log=$(UNIT_DIR)/lane/seed$$seed.log; \
	  timeout 600 $< +cases=$$cases +pairs=$$pairs > $$log 2>&1 || true; \
	  grep -qx 'RESULT PASS' $$log || { tail -20 $$log; exit 1; }; \
	  echo "lane seed $$seed, $$settings: $$(grep '^newton lane' $$log)"; \
	done

scheduler-runs: $(UNIT_DIR)/scheduler_1/bench $(UNIT_DIR)/scheduler_2/bench $(UNIT_DIR)/scheduler_slow/bench
	for run in $(SCHED_RUNS); do \
	  IFS=: read bench seed events pairs settings <<< "$$run"; \
	  cases=$(UNIT_DIR)/cases/scheduler_$$seed; mkdir -p $$cases; \
	  $(CASES) scheduler $$seed $$events $$pairs $$settings $$cases > /dev/null; \
	  log=$(UNIT_DIR)/$$bench/seed$$seed.log; \
	  timeout 900 $(UNIT_DIR)/$$bench/bench +cases=$$cases +events=$$events +seed=$$seed > $$log 2>&1 || true; \
	  grep -qx 'RESULT PASS' $$log || { tail -20 $$log; exit 1; }; \
	  echo "$$bench seed $$seed: $$(grep -E '^(lane scheduler|slot use)' $$log | tr '\n' ' ')"; \
	done

scheduler-icarus: $(UNIT_DIR)/icarus/bench.vvp
	cases=$(UNIT_DIR)/cases/icarus; mkdir -p $$cases; \
	$(CASES) scheduler 5 6 20 reset $$cases > /dev/null; \
	log=$(UNIT_DIR)/icarus/seed5.log; \
	timeout 900 vvp -n $< +cases=$$cases +events=6 +seed=5 > $$log 2>&1 || true; \
	grep -qx 'RESULT PASS' $$log || { tail -20 $$log; exit 1; }; \
	echo "scheduler on Icarus seed 5: $$(grep '^lane scheduler' $$log)"
