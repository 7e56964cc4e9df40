# ============================================================================
# directed.mk : directed testbench at one and two lanes
# ============================================================================

# DIRECTED_RTL_DIR points the build at another copy of rtl/, and
# DIRECTED_DESIGN_JSON at the file list that goes with it.
DIRECTED_DIR         := build/directed
DIRECTED_RTL_DIR     := rtl
DIRECTED_DESIGN_JSON := design.json
DIRECTED_JOBS        := 4
DIRECTED_SEED        := 1
DIRECTED_TIMEOUT     := 300
DIRECTED_TESTS       := scan_entry pair_rate vertex_norm lower_round upper_round

DIRECTED_FILES   := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                      $(DIRECTED_DESIGN_JSON))
DIRECTED_RTL     := $(patsubst rtl/%,$(DIRECTED_RTL_DIR)/%,$(DIRECTED_FILES))
DIRECTED_MODELS  := $(wildcard tb/models/*.v)
DIRECTED_SOURCES := tb/v0f_directed_tb.sv

DIRECTED_FLAGS   := --binary --timing --assert --timescale 1ns/1ps --top-module v0f_directed_tb \
                    -Wno-fatal -Wno-lint -Wno-style \
                    --x-assign unique --x-initial unique \
                    --output-split 20000 --output-split-cfuncs 20000 -j $(DIRECTED_JOBS)
DIRECTED_RUNTIME := +verilator+quiet +verilator+seed+$(DIRECTED_SEED) +verilator+rand+reset+0

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

# $(call directed_build,LANES,RTL FILES)
define directed_build
	mkdir -p $(DIRECTED_DIR)/lanes$(1)
	verilator $(DIRECTED_FLAGS) -Mdir $(DIRECTED_DIR)/lanes$(1)/obj \
	  $(2) $(DIRECTED_MODELS) $(DIRECTED_SOURCES) -o v0f_directed_tb > $(DIRECTED_DIR)/lanes$(1)/build.log 2>&1 \
	  || (tail -n 40 $(DIRECTED_DIR)/lanes$(1)/build.log; exit 1)
endef

DIRECTED_INPUTS  := $(DIRECTED_MODELS) $(DIRECTED_SOURCES) $(DIRECTED_DESIGN_JSON)

$(DIRECTED_DIR)/lanes1/obj/v0f_directed_tb: $(DIRECTED_RTL) $(DIRECTED_INPUTS)
	$(call directed_build,1,$(DIRECTED_RTL))

# The two-lane top is a copy whose default is 2, as in sim-lanes2.
$(DIRECTED_DIR)/lanes2/v0f.sv: $(DIRECTED_RTL_DIR)/v0f.sv
	mkdir -p $(@D)
	sed 's/parameter int LANES = 1/parameter int LANES = 2/' $< > $@
	grep -q 'parameter int LANES = 2' $@

DIRECTED_RTL_LANES2 := $(filter-out $(DIRECTED_RTL_DIR)/v0f.sv,$(DIRECTED_RTL)) $(DIRECTED_DIR)/lanes2/v0f.sv

$(DIRECTED_DIR)/lanes2/obj/v0f_directed_tb: $(DIRECTED_RTL_LANES2) $(DIRECTED_INPUTS)
	$(call directed_build,2,$(DIRECTED_RTL_LANES2))

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when it exits cleanly, its last line is BENCH PASS and no
# line reports a failure. Lines that start with a dash are the simulator's
# own report after the finish.
.PHONY: directed
.NOTPARALLEL: directed

directed: $(DIRECTED_DIR)/lanes1/obj/v0f_directed_tb $(DIRECTED_DIR)/lanes2/obj/v0f_directed_tb
	@status=0; total_start=$$(date +%s.%N); \
	for lanes in 1 2; do \
	  for test in $(DIRECTED_TESTS); do \
	    log=$(DIRECTED_DIR)/lanes$$lanes/$$test.log; \
	    start=$$(date +%s.%N); \
	    code=0; \
	    timeout $(DIRECTED_TIMEOUT) $(DIRECTED_DIR)/lanes$$lanes/obj/v0f_directed_tb $(DIRECTED_RUNTIME) \
	      +test=$$test +lanes=$$lanes +seed=$(DIRECTED_SEED) > $$log 2>&1 || code=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	       && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	      printf 'PASS  lanes=%s %-12s %6.2f s\n' $$lanes $$test $$seconds; \
	    else \
	      printf 'FAIL  lanes=%s %-12s %6.2f s  exit %s  (%s)\n' $$lanes $$test $$seconds $$code $$log; \
	      grep -m 5 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log || tail -n 3 $$log; \
	      status=1; \
	    fi; \
	    grep -h -E '^pair_rate (PASS|FAIL)' $$log || true; \
	  done; \
	done; \
	printf 'total %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$status
