# ============================================================================
# unit.mk : unit benches of the FIFO, result writer and register file
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

UNIT_DIR       := build/back/unit
UNIT_SEEDS     := 1 2 3
UNIT_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -o bench

UNIT_MODELS := tb/models/fakeram_256x128.v \
               tb/models/fakeram_256x64.v \
               tb/models/fakeram7_256x32.v \
               tb/models/ICGx1_ASAP7_75t_L.v

UNIT_FIFO_RTL     := rtl/sram_fifo.sv rtl/sram_port.sv rtl/sram_256x128.sv \
                     rtl/sram_256x64.sv rtl/sram_256x32.sv rtl/clock_gate.sv
UNIT_WRITER_RTL   := rtl/result_writer.sv $(UNIT_FIFO_RTL)
UNIT_REGISTER_RTL := rtl/v0f_pkg.sv rtl/register_file.sv rtl/register_apb.sv \
                     rtl/register_core.sv rtl/synchronizer.sv rtl/clock_gate.sv

UNIT_BENCHES := pair_fifo result_fifo result_writer register_file

.PHONY: unit
unit: $(UNIT_BENCHES:%=$(UNIT_DIR)/%.pass)

# ============================================================================
# Builds
# ============================================================================

$(UNIT_DIR)/pair_fifo/bench: tb/unit/sram_fifo_tb.sv $(UNIT_FIFO_RTL) $(UNIT_MODELS)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module sram_fifo_tb -GWIDTH=32 -GWRITES_WIN=0 -GQUEUE_DEPTH=2 -Mdir $(@D) $^ > $(@D).build.log 2>&1

$(UNIT_DIR)/result_fifo/bench: tb/unit/sram_fifo_tb.sv $(UNIT_FIFO_RTL) $(UNIT_MODELS)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module sram_fifo_tb -GWIDTH=64 -GWRITES_WIN=1 -GQUEUE_DEPTH=4 -Mdir $(@D) $^ > $(@D).build.log 2>&1

$(UNIT_DIR)/result_writer/bench: tb/unit/result_writer_tb.sv $(UNIT_WRITER_RTL) $(UNIT_MODELS)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module result_writer_tb -Mdir $(@D) $^ > $(@D).build.log 2>&1

$(UNIT_DIR)/register_file/bench: tb/unit/register_file_tb.sv $(UNIT_REGISTER_RTL) $(UNIT_MODELS)
	mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module register_file_tb -Mdir $(@D) rtl/v0f_pkg.sv $(filter-out rtl/v0f_pkg.sv,$^) > $(@D).build.log 2>&1

# ============================================================================
# Runs
# ============================================================================

# A seed passes only on its closing RESULT PASS line, so a crash, a time-out
# or a missing line fails the bench.
$(UNIT_DIR)/%.pass: $(UNIT_DIR)/%/bench
	rm -f $@
	for seed in $(UNIT_SEEDS); do \
	  timeout 600 $< +seed=$$seed > $(UNIT_DIR)/$*.seed$$seed.log 2>&1; \
	  grep -qx 'RESULT PASS' $(UNIT_DIR)/$*.seed$$seed.log; \
	  echo "$* seed $$seed: pass"; \
	done
	touch $@
