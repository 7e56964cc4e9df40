# ============================================================================
# selection_unit.mk : selection unit bench against the reference model
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SELECTION_DIR       := build/selection/unit
SELECTION_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -o bench

SELECTION_RTL := rtl/v0f_pkg.sv rtl/clock_gate.sv rtl/selection_compressor.sv \
                 rtl/selection_multiplier.sv rtl/selection_mac.sv rtl/selection_energy.sv \
                 rtl/selection_float_to_fixed.sv rtl/selection_unit.sv

# Probe runs check every intermediate register against the formulas, traffic
# runs add resets in flight, and the long run saturates the trailer count
# and wraps the event number.
SELECTION_RUNS := probe1 probe2 traffic1 traffic2 long1

.PHONY: selection selection_four_state
selection: $(SELECTION_RUNS:%=$(SELECTION_DIR)/%.pass)
selection_four_state: $(SELECTION_DIR)/four_state.pass

$(SELECTION_DIR)/bench/bench: tb/unit/selection_unit_tb.sv $(SELECTION_RTL) tb/models/ICGx1_ASAP7_75t_L.v
	mkdir -p $(@D)
	$(SELECTION_VERILATOR) --top-module selection_unit_tb -Mdir $(@D) $(SELECTION_RTL) \
	  tb/models/ICGx1_ASAP7_75t_L.v tb/unit/selection_unit_tb.sv > $(SELECTION_DIR)/bench.build.log 2>&1

$(SELECTION_DIR)/probe%.cases: tb/unit/selection_cases.py model/v0f_model.py
	mkdir -p $(@D)
	python3 tb/unit/selection_cases.py $* 40000 $@ --probes

$(SELECTION_DIR)/traffic%.cases: tb/unit/selection_cases.py model/v0f_model.py
	mkdir -p $(@D)
	python3 tb/unit/selection_cases.py $* 40000 $@

$(SELECTION_DIR)/long%.cases: tb/unit/selection_cases.py model/v0f_model.py
	mkdir -p $(@D)
	python3 tb/unit/selection_cases.py $* 0 $@ --long

# Icarus is slow on this unit, so the four-state run is short: it checks
# that no control output is unknown after reset, and the records.
$(SELECTION_DIR)/four_state/bench: tb/unit/selection_unit_tb.sv $(SELECTION_RTL) tb/models/ICGx1_ASAP7_75t_L.v
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s selection_unit_tb $(SELECTION_RTL) tb/models/ICGx1_ASAP7_75t_L.v \
	  tb/unit/selection_unit_tb.sv > $(SELECTION_DIR)/four_state.build.log 2>&1

$(SELECTION_DIR)/four_state.cases: tb/unit/selection_cases.py model/v0f_model.py
	mkdir -p $(@D)
	python3 tb/unit/selection_cases.py 5 60 $@

$(SELECTION_DIR)/four_state.pass: $(SELECTION_DIR)/four_state.cases $(SELECTION_DIR)/four_state/bench
	rm -f $@
	timeout 1200 vvp -n $(SELECTION_DIR)/four_state/bench +cases=$< > $(SELECTION_DIR)/four_state.log 2>&1
	grep -qx 'RESULT PASS' $(SELECTION_DIR)/four_state.log
	grep '^candidates' $(SELECTION_DIR)/four_state.log | sed 's/^/four_state: /'
	touch $@

# A run passes only on its closing RESULT PASS line, so a crash, a time-out
# or a missing line fails it.
$(SELECTION_RUNS:%=$(SELECTION_DIR)/%.pass): $(SELECTION_DIR)/%.pass: $(SELECTION_DIR)/%.cases $(SELECTION_DIR)/bench/bench
	rm -f $@
	timeout 900 $(SELECTION_DIR)/bench/bench +cases=$< > $(SELECTION_DIR)/$*.log 2>&1
	grep -qx 'RESULT PASS' $(SELECTION_DIR)/$*.log
	grep '^candidates' $(SELECTION_DIR)/$*.log | sed 's/^/$*: /'
	touch $@
