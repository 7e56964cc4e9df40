# ============================================================================
# front.mk : unit benches of the track loader and the pair generator
# ============================================================================

# make -f tb/unit/front.mk front-unit runs every bench below on Verilator,
# and the front bench once more on Icarus for the four-state view.

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PYTHON      ?= python3
UNIT_DIR    := build/front/unit
MODELS      := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.v
FRONT_RTL   := rtl/v0f_pkg.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_port.sv \
               rtl/carry_save_tree.sv rtl/reciprocal_divider.sv rtl/track_loader.sv \
               rtl/pair_generator.sv
DIVIDER_RTL := rtl/clock_gate.sv rtl/reciprocal_divider.sv
VERILATOR   := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style

# seed, push ready pattern and largest release delay of each front run
FRONT_RUNS  := 1:0:0 2:1:50 3:2:300 4:3:20 5:1:500

.PHONY: front-unit divider-unit front-verilator front-icarus

front-unit: divider-unit front-verilator front-icarus

# ----------------------------------------------------------------------------
# Reciprocal divider, every operand
# ----------------------------------------------------------------------------

$(UNIT_DIR)/divider/reciprocal_divider_tb: tb/unit/reciprocal_divider_tb.sv $(DIVIDER_RTL) $(MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module reciprocal_divider_tb -Mdir $(@D)/obj -o ../reciprocal_divider_tb \
	    tb/models/ICGx1_ASAP7_75t_L.v $(DIVIDER_RTL) $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

divider-unit: $(UNIT_DIR)/divider/reciprocal_divider_tb
	$< | tee $(UNIT_DIR)/divider/run.log | grep -E "^(PASS|FAIL|ERROR)"
	grep -q "^PASS" $(UNIT_DIR)/divider/run.log

# ----------------------------------------------------------------------------
# Loader, circle banks and pair generator
# ----------------------------------------------------------------------------

$(UNIT_DIR)/cases/%/sizes.hex: tb/unit/front_cases.py model/v0f_model.py
	$(PYTHON) $< $* 60 $(@D)

$(UNIT_DIR)/verilator/front_tb: tb/unit/front_tb.sv $(FRONT_RTL) $(MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module front_tb -Mdir $(@D)/obj -o ../front_tb \
	    $(MODELS) $(FRONT_RTL) $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(UNIT_DIR)/icarus/front_tb.vvp: tb/unit/front_tb.sv $(FRONT_RTL) $(MODELS)
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s front_tb $(MODELS) $(FRONT_RTL) $< > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

front-verilator: $(UNIT_DIR)/verilator/front_tb $(foreach run,$(FRONT_RUNS),$(UNIT_DIR)/cases/$(word 1,$(subst :, ,$(run)))/sizes.hex)
	@for run in $(FRONT_RUNS); do \
	    IFS=: read -r seed ready release <<< "$$run"; \
	    log=$(UNIT_DIR)/verilator/run_$$seed.log; \
	    $< +cases=$(UNIT_DIR)/cases/$$seed +ready=$$ready +release=$$release +seed=$$seed > $$log 2>&1 || true; \
	    echo "seed $$seed: $$(grep -E '^(PASS|FAIL)' $$log || echo 'FAIL no verdict')"; \
	    grep -q "^PASS" $$log; \
	done

front-icarus: $(UNIT_DIR)/icarus/front_tb.vvp $(UNIT_DIR)/cases/2/sizes.hex
	vvp -n $< +cases=$(UNIT_DIR)/cases/2 +ready=1 +release=50 +seed=2 > $(UNIT_DIR)/icarus/run_2.log 2>&1 || true
	@echo "seed 2 on Icarus: $$(grep -E '^(PASS|FAIL)' $(UNIT_DIR)/icarus/run_2.log || echo 'FAIL no verdict')"
	@grep -q "^PASS" $(UNIT_DIR)/icarus/run_2.log
