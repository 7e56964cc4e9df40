# ============================================================================
# selection_unit.mk : selection unit bench against the reference model
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SELECTION_DIR       := build/selection/unit
SELECTION_LANES2    := build/selection/unit_lanes2
SELECTION_BAD_DIR   := build/selection/unit_bad
SELECTION_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -o bench

SELECTION_RTL := rtl/v0f_pkg.sv rtl/clock_gate.sv rtl/selection_compressor.sv \
                 rtl/selection_multiplier.sv rtl/selection_mac.sv rtl/selection_energy.sv \
                 rtl/selection_float_to_fixed.sv rtl/selection_slotted.sv rtl/selection_shared.sv \
                 rtl/selection_unit.sv
SELECTION_SOURCES := $(SELECTION_RTL) tb/models/ICGx1_ASAP7_75t_L.v tb/unit/selection_unit_tb.sv
SELECTION_CASES   := tb/unit/selection_cases.py model/v0f_model.py

# Probe runs check every intermediate register against the formulas, traffic
# runs add resets in flight, and the long run saturates the trailer count
# and wraps the event number. The interval run keeps candidates exactly at
# the interval and trailers exactly 4 cycles from their neighbours in every
# phase, and the reset and scan runs interrupt a pulse in every cycle up to
# past its outcome. The saturated run clamps the z of one or both tracks on
# the same side, and the carries run puts a mass limit where one energy LSB,
# carried in from the dropped bits of Wt m, decides the test. Both run
# without probes, so they fail only on what the unit outputs.
SELECTION_RUNS     := probe1 probe2 traffic1 traffic2 long1 interval1 resets1 scan1 saturated1 carries1
SELECTION_PHASED   := interval1
SELECTION_BAD_RUN  := traffic1

.PHONY: selection selection-bad selection_four_state
selection: $(SELECTION_RUNS:%=$(SELECTION_DIR)/%.pass) $(SELECTION_RUNS:%=$(SELECTION_LANES2)/%.pass)
selection_four_state: $(SELECTION_DIR)/four_state.pass

# ============================================================================
# Builds
# ============================================================================

$(SELECTION_DIR)/bench/bench: $(SELECTION_SOURCES)
	mkdir -p $(@D)
	$(SELECTION_VERILATOR) --top-module selection_unit_tb -GLANES=1 -Mdir $(@D) $(SELECTION_SOURCES) \
	  > $(SELECTION_DIR)/bench.build.log 2>&1

$(SELECTION_LANES2)/bench/bench: $(SELECTION_SOURCES)
	mkdir -p $(@D)
	$(SELECTION_VERILATOR) --top-module selection_unit_tb -GLANES=2 -Mdir $(@D) $(SELECTION_SOURCES) \
	  > $(SELECTION_LANES2)/bench.build.log 2>&1

# Bad input: the bench expects every outcome one cycle late.
$(SELECTION_BAD_DIR)/bench/bench: $(SELECTION_SOURCES)
	mkdir -p $(@D)
	$(SELECTION_VERILATOR) --top-module selection_unit_tb -GLANES=1 -GLATENCY=33 -Mdir $(@D) $(SELECTION_SOURCES) \
	  > $(SELECTION_BAD_DIR)/bench.build.log 2>&1

# ============================================================================
# Cases
# ============================================================================

# $(call selection_cases,DIR,LANES): the case files of one build
define selection_cases
$(1)/probe%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 40000 $$@ --lanes $(2) --probes

$(1)/traffic%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 40000 $$@ --lanes $(2)

$(1)/long%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 0 $$@ --lanes $(2) --long

$(1)/interval%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 0 $$@ --lanes $(2) --interval --probes

$(1)/resets%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 0 $$@ --lanes $(2) --resets

$(1)/scan%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 0 $$@ --lanes $(2) --scan

$(1)/saturated%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 0 $$@ --lanes $(2) --saturated

$(1)/carries%.cases: $(SELECTION_CASES)
	mkdir -p $$(@D)
	python3 tb/unit/selection_cases.py $$* 0 $$@ --lanes $(2) --carries
endef

$(eval $(call selection_cases,$(SELECTION_DIR),1))
$(eval $(call selection_cases,$(SELECTION_LANES2),2))

# ============================================================================
# Runs
# ============================================================================

# A run passes only on its closing RESULT PASS line, so a crash, a time-out
# or a missing line fails it. The interval run must also have met the
# interval and the trailer spacing in all 8 phases.
define selection_runs
$$(SELECTION_RUNS:%=$(1)/%.pass): $(1)/%.pass: $(1)/%.cases $(1)/bench/bench
	rm -f $$@
	timeout 300 $(1)/bench/bench +cases=$$< > $(1)/$$*.log 2>&1
	grep -qx 'RESULT PASS' $(1)/$$*.log
	if [[ " $(SELECTION_PHASED) " == *" $$* "* ]]; then \
	  grep -q 'interval phases 8 boundary phases 8$$$$' $(1)/$$*.log; \
	fi
	grep -E '^(candidates|outcomes|closest)' $(1)/$$*.log | sed 's/^/$(2) $$*: /'
	touch $$@
endef

$(eval $(call selection_runs,$(SELECTION_DIR),LANES=1))
$(eval $(call selection_runs,$(SELECTION_LANES2),LANES=2))

# The bench built with the latency one cycle long must fail on a run that the
# true latency passes, both on the outcome missing in the cycle it is due and
# on the same outcome a cycle early, and this target fails if it does not.
selection-bad: $(SELECTION_BAD_DIR)/bench/bench $(SELECTION_DIR)/$(SELECTION_BAD_RUN).cases
	@code=0; \
	timeout 300 $< +cases=$(SELECTION_DIR)/$(SELECTION_BAD_RUN).cases > $(SELECTION_BAD_DIR)/$(SELECTION_BAD_RUN).log 2>&1 \
	  || code=$$?; \
	grep -m 3 '^ERROR' $(SELECTION_BAD_DIR)/$(SELECTION_BAD_RUN).log | sed 's/^/selection-bad: /' || true; \
	if [ $$code -eq 0 ] && grep -qx 'RESULT FAIL' $(SELECTION_BAD_DIR)/$(SELECTION_BAD_RUN).log \
	   && grep -q '^ERROR .* expected, outputs 0000000$$' $(SELECTION_BAD_DIR)/$(SELECTION_BAD_RUN).log \
	   && grep -q '^ERROR .* with no outcome due$$' $(SELECTION_BAD_DIR)/$(SELECTION_BAD_RUN).log; then \
	  echo "selection-bad: LATENCY=33 at LANES=1 fails as expected"; \
	else \
	  echo "selection-bad: LATENCY=33 at LANES=1 was not caught ($(SELECTION_BAD_DIR)/$(SELECTION_BAD_RUN).log)"; \
	  exit 1; \
	fi

# ============================================================================
# Four-state run
# ============================================================================

# Icarus is slow on this unit, so the four-state run is short: it checks
# that no control output is unknown after reset, and the records.
$(SELECTION_DIR)/four_state/bench: $(SELECTION_SOURCES)
	mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -o $@ -s selection_unit_tb $(SELECTION_SOURCES) > $(SELECTION_DIR)/four_state.build.log 2>&1

$(SELECTION_DIR)/four_state.cases: $(SELECTION_CASES)
	mkdir -p $(@D)
	python3 tb/unit/selection_cases.py 5 60 $@

$(SELECTION_DIR)/four_state.pass: $(SELECTION_DIR)/four_state.cases $(SELECTION_DIR)/four_state/bench
	rm -f $@
	timeout 1200 vvp -n $(SELECTION_DIR)/four_state/bench +cases=$< > $(SELECTION_DIR)/four_state.log 2>&1
	grep -qx 'RESULT PASS' $(SELECTION_DIR)/four_state.log
	grep '^candidates' $(SELECTION_DIR)/four_state.log | sed 's/^/four_state: /'
	touch $@
