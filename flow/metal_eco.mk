# ============================================================================
# metal_eco.mk : metal-only ECO of a patch, its views and sign-off
# ============================================================================

ECO_PATCH         ?= eco/trial_spare_buffer.patch
ECO_ROOT          ?= build/eco
ECO_BASE_DB       ?= $(STAGE_DIR)/8_final.odb
ECO_BASE_SPEF_DIR ?= build/signoff/v0f/parasitics
ECO_SPARE_MAP     ?= $(STAGE_DIR)/4_spare_map.txt
ECO_SIGNOFF_ONLY  ?=

ECO_NAME     := $(basename $(notdir $(ECO_PATCH)))
ECO_DIR      := $(ECO_ROOT)/$(ECO_NAME)
ECO_DB       := $(ECO_DIR)/9_metal_eco.odb
ECO_THREADS  := $(FLOW_THREADS)
ECO_OPENROAD := THREADS=$(ECO_THREADS) openroad -no_init -threads $(ECO_THREADS) -exit
ECO_TCL      := flow/metal_eco.tcl flow/multi_corner.tcl flow/route_settings.tcl flow/clock_trace.tcl $(FLOW_TCL)

.PHONY: metal-eco metal-eco-signoff metal-eco-bad
.NOTPARALLEL: metal-eco metal-eco-signoff metal-eco-bad

# $(call eco_input,TARGET,FILE)
define eco_input
[ -e $(2) ] || { echo "FAIL $(1): $(2) does not exist"; exit 1; }
endef

# $(call eco_session,PATCH,OUT,LOG): the stage on one patch
define eco_session
ECO_PATCH=$(1) ECO_SPARE_MAP=$(ECO_SPARE_MAP) ECO_SPEF_DIR=$(ECO_BASE_SPEF_DIR) STAGE_IN=$(ECO_BASE_DB) \
    STAGE_OUT=$(2) REPORT_DIR=$(dir $(2))reports FUNC_SDC=$(FUNC_SDC) $(ECO_OPENROAD) flow/metal_eco.tcl > $(3) 2>&1
endef

# ============================================================================
# Stage
# ============================================================================

# The base is no prerequisite, so that the ECO never starts the flow. Its
# content joins the stamp, so that a new base or patch runs the stage again.
$(ECO_DIR)/inputs.sha256: FORCE
	@$(call eco_input,metal-eco,$(ECO_BASE_DB)); \
	$(call eco_input,metal-eco,$(ECO_SPARE_MAP)); \
	$(call eco_input,metal-eco,$(ECO_BASE_SPEF_DIR)/SS.spef); \
	$(call eco_input,metal-eco,$(ECO_BASE_SPEF_DIR)/FF.spef); \
	mkdir -p $(@D); \
	sha256sum $(ECO_PATCH) $(ECO_BASE_DB) $(ECO_SPARE_MAP) $(ECO_TCL) $(FUNC_SDC) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "metal-eco $(ECO_NAME): $(ECO_PATCH) on $(ECO_BASE_DB)"
	@start=$$(date +%s); \
	$(call eco_session,$(ECO_PATCH),$@,$(ECO_DIR)/logs/metal_eco.log) \
	    || { tail -20 $(ECO_DIR)/logs/metal_eco.log; echo "FAIL metal-eco: $(ECO_DIR)/logs/metal_eco.log"; exit 1; }; \
	grep -E "^(Timing before|Global routing|Held|Result|Timing after):" $(ECO_DIR)/logs/metal_eco.log; \
	echo "metal_eco $(ECO_NAME) $$(( $$(date +%s) - start )) s at $(ECO_THREADS) threads" | tee -a $(ECO_DIR)/logs/stage_times.txt

$(ECO_DIR)/9_metal_eco.def $(ECO_DIR)/9_metal_eco.v: $(ECO_DB)

# The layer file finds its LEFs from the DEF's own folder.
$(ECO_DIR)/klayout.lyt: $(KLAYOUT_TEMPLATE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TEMPLATE) \
	    --output $@ --lef-files $(KIT_LEFS) --reference-dir $(ECO_DIR)

$(ECO_DIR)/9_metal_eco.gds: $(ECO_DIR)/9_metal_eco.def $(ECO_DIR)/klayout.lyt
	@echo "metal-eco $(ECO_NAME): GDS"
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	    -rd in_def=$(ECO_DIR)/9_metal_eco.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/gds.log; echo "FAIL metal-eco: $(ECO_DIR)/logs/gds.log"; exit 1; }

# The hand-off views of the ECO's result, as make handoff writes them.
$(ECO_DIR)/handoff/notes.txt: $(ECO_DIR)/9_metal_eco.gds $(ECO_DIR)/9_metal_eco.v
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_DB=$(ECO_DB) \
	    HANDOFF_GDS=$(ECO_DIR)/9_metal_eco.gds HANDOFF_NETLIST=$(ECO_DIR)/9_metal_eco.v

metal-eco: $(ECO_DIR)/handoff/notes.txt

# ============================================================================
# Sign-off of the ECO
# ============================================================================

ECO_SIGNOFF_THREADS := $(FLOW_THREADS)

metal-eco-signoff: $(ECO_DIR)/handoff/notes.txt
	signoff run signoff/v0f_eco.toml -D patch=$(ECO_NAME) -D eco_root=$(ECO_ROOT) -D base=$(ECO_BASE_DB) \
	    $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) -j $(ECO_SIGNOFF_THREADS) --out $(ECO_DIR)/signoff

# ============================================================================
# Bad patch
# ============================================================================

# The patch with the pin of its first connect renamed to one that its cell
# lacks. The stage must stop on that line before it changes anything.
ECO_BAD_DIR := $(ECO_ROOT)/bad_pin

metal-eco-bad:
	@$(call eco_input,metal-eco-bad,$(ECO_BASE_DB)); \
	$(call eco_input,metal-eco-bad,$(ECO_SPARE_MAP)); \
	rm -rf $(ECO_BAD_DIR); \
	mkdir -p $(ECO_BAD_DIR); \
	awk '!done && $$1 == "connect" { sub(/\/[^\/ ]+$$/, "/NOPIN", $$2); done = 1; line = NR } { print } \
	     END { if (!done) exit 1; print line > "$(ECO_BAD_DIR)/line" }' $(ECO_PATCH) > $(ECO_BAD_DIR)/bad_pin.patch \
	    || { echo "FAIL metal-eco-bad: $(ECO_PATCH) has no connect line"; exit 1; }; \
	status=0; \
	$(call eco_session,$(ECO_BAD_DIR)/bad_pin.patch,$(ECO_BAD_DIR)/9_metal_eco.odb,$(ECO_BAD_DIR)/metal_eco.log) || status=$$?; \
	grep -A3 "^Error" $(ECO_BAD_DIR)/metal_eco.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q "^line $$(cat $(ECO_BAD_DIR)/line): no pin .*/NOPIN$$" $(ECO_BAD_DIR)/metal_eco.log \
	    && [ ! -e $(ECO_BAD_DIR)/9_metal_eco.odb ]; then \
	    echo "metal-eco-bad: the missing pin on line $$(cat $(ECO_BAD_DIR)/line) stops the stage"; \
	else \
	    echo "FAIL metal-eco-bad: the stage did not stop on the missing pin ($(ECO_BAD_DIR)/metal_eco.log)"; exit 1; \
	fi
