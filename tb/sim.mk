# ============================================================================
# sim.mk : build and runs of the top-level testbench
# ============================================================================

BENCH_DIR     := build/bench
BENCH_JOBS    := 3
BENCH_PERIOD  := 0.909
BENCH_SEED    := 1
BENCH_INIT    := 0
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS  := $(wildcard tb/models/*.v)
BENCH_SOURCES := tb/v0f_tb.sv
BENCH_BINARY  := $(BENCH_DIR)/obj/v0f_tb

# The generated model is split so that the C++ compiles on all jobs. Values
# that the design leaves uninitialized start at zero, as in the sign-off
# runs, or random with BENCH_INIT=2 (all ones with 1).
BENCH_FLAGS   := --binary --timing --timescale 1ns/1ps --top-module v0f_tb \
                 -Wno-fatal -Wno-lint -Wno-style \
                 --x-assign unique --x-initial unique \
                 --output-split 20000 --output-split-cfuncs 20000 -j $(BENCH_JOBS)
BENCH_RUNTIME := +verilator+quiet +verilator+seed+$(BENCH_SEED) +verilator+rand+reset+$(BENCH_INIT)

# One run from the repository root: it passes when it exits cleanly, its
# last line is BENCH PASS and no line reports a failure. Lines that start
# with a dash are the simulator's own report after the finish.
define bench_run
log=$(BENCH_DIR)/$(2)$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g').log; \
start=$$(date +%s.%N); \
code=0; \
$(1) $$plusargs +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || code=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
   && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
  printf 'PASS  %-40s %6.2f s\n' "$$plusargs" $$seconds; \
else \
  printf 'FAIL  %-40s %6.2f s  (%s)\n' "$$plusargs" $$seconds $$log; \
  grep -m 5 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log || tail -n 3 $$log; \
  status=1; \
fi
endef

.PHONY: sim sim-one sim-four-state

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  -o v0f_tb > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# every run of design.json
sim: $(BENCH_BINARY)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@status=0; total_start=$$(date +%s.%N); \
	while read -r plusargs; do \
	  $(call bench_run,$(BENCH_BINARY) $(BENCH_RUNTIME)); \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status

# one run: make sim-one TEST=reset_core [SEED=3]
sim-one: $(BENCH_BINARY)
	@test -n "$(TEST)" || (echo "sim-one needs TEST=name"; exit 1)
	@status=0; plusargs="+test=$(TEST)$(if $(SEED), +seed=$(SEED))"; \
	$(call bench_run,$(BENCH_BINARY) $(BENCH_RUNTIME)); \
	exit $$status

# The same run in Icarus, four-state, for unknowns after reset. The RTL's
# concurrent assertions are left to Verilator, which Icarus cannot read.
BENCH_VVP := $(BENCH_DIR)/v0f_tb.vvp

$(BENCH_VVP): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) design.json
	mkdir -p $(BENCH_DIR)
	iverilog -g2012 -gsupported-assertions -s v0f_tb -o $@ $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/icarus.log 2>&1 || (tail -n 40 $(BENCH_DIR)/icarus.log; exit 1)

# make sim-four-state TEST=registers
sim-four-state: $(BENCH_VVP)
	@test -n "$(TEST)" || (echo "sim-four-state needs TEST=name"; exit 1)
	@status=0; plusargs="+test=$(TEST)$(if $(SEED), +seed=$(SEED))"; \
	$(call bench_run,vvp -n $(BENCH_VVP),four_state_); \
	exit $$status

# The same runs at LANES = 2, from a copy of the top whose default is 2
LANES2_BENCH_DIR := build/bench_lanes2

.PHONY: sim-lanes2
sim-lanes2:
	mkdir -p $(LANES2_BENCH_DIR)
	sed 's/parameter int LANES = 1/parameter int LANES = 2/' rtl/v0f.sv > $(LANES2_BENCH_DIR)/v0f.sv
	grep -q 'parameter int LANES = 2' $(LANES2_BENCH_DIR)/v0f.sv
	$(MAKE) sim BENCH_DIR=$(LANES2_BENCH_DIR) BENCH_RTL="$(filter-out rtl/v0f.sv,$(BENCH_RTL)) $(LANES2_BENCH_DIR)/v0f.sv"
