# ============================================================================
# metal_eco.mk : metal-only ECO of a patch, its views and sign-off
# ============================================================================

ECO_PATCH         ?= eco/trial_spare_buffer.patch
ECO_ROOT          ?= build/eco
ECO_BASE_DB       ?= $(STAGE_DIR)/8_final.odb
ECO_BASE_SPEF_DIR ?= $(FINAL_SPEF_DIR)
ECO_SPARE_MAP     ?= $(STAGE_DIR)/4_spare_map.txt
ECO_SIGNOFF_ONLY  ?=

ECO_NAME     := $(basename $(notdir $(ECO_PATCH)))
ECO_DIR      := $(ECO_ROOT)/$(ECO_NAME)
ECO_DB       := $(ECO_DIR)/9_metal_eco.odb
ECO_THREADS  := $(FLOW_THREADS)
ECO_OPENROAD := THREADS=$(ECO_THREADS) openroad -no_init -threads $(ECO_THREADS) -exit
ECO_TCL      := flow/metal_eco.tcl flow/multi_corner.tcl flow/route_settings.tcl flow/clock_trace.tcl $(FLOW_TCL)

.PHONY: metal-eco metal-eco-signoff metal-eco-bad metal-eco-faults
.NOTPARALLEL: metal-eco metal-eco-signoff metal-eco-signoff-run metal-eco-bad metal-eco-faults

# $(call eco_input,TARGET,FILE)
define eco_input
[ -e $(2) ] || { echo "FAIL $(1): $(2) does not exist"; exit 1; }
endef

# $(call eco_session,PATCH,OUT,LOG[,SCRIPT[,MAP]]): the stage on one patch
define eco_session
ECO_PATCH=$(1) ECO_SPARE_MAP=$(or $(5),$(ECO_SPARE_MAP)) ECO_SPEF_DIR=$(ECO_BASE_SPEF_DIR) STAGE_IN=$(ECO_BASE_DB) \
    STAGE_OUT=$(2) REPORT_DIR=$(dir $(2))reports FUNC_SDC=$(FUNC_SDC) $(ECO_OPENROAD) $(or $(4),flow/metal_eco.tcl) > $(3) 2>&1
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

$(ECO_DIR)/9_metal_eco.def $(ECO_DIR)/9_metal_eco.v $(ECO_DIR)/9_metal_eco_spare_map.txt: $(ECO_DB)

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
ECO_SIGNOFF_OUT     ?= $(ECO_DIR)/signoff
ECO_SIGNOFF_FLAGS   ?=

.PHONY: metal-eco-signoff-run

metal-eco-signoff: $(ECO_DIR)/handoff/notes.txt
	$(MAKE) --no-print-directory metal-eco-signoff-run

# The sign-off alone, on the stage's layout and netlist
metal-eco-signoff-run: $(ECO_DIR)/9_metal_eco.gds $(ECO_DIR)/9_metal_eco.v
	signoff run signoff/v0f_eco.toml -D patch=$(ECO_NAME) -D eco_root=$(ECO_ROOT) -D base=$(ECO_BASE_DB) \
	    $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) -j $(ECO_SIGNOFF_THREADS) --out $(ECO_SIGNOFF_OUT) $(ECO_SIGNOFF_FLAGS)

# ============================================================================
# Bad patch
# ============================================================================

# The patch with the pin of its first connect renamed to one that its cell
# lacks, and then the patch itself with a spare map that marks its first
# released spare as used. The stage must stop on that line each time before
# it changes anything.
ECO_BAD_DIR := $(ECO_ROOT)/bad_pin
ECO_USED_DIR := $(ECO_ROOT)/bad_used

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
	fi; \
	rm -rf $(ECO_USED_DIR); \
	mkdir -p $(ECO_USED_DIR); \
	spare=$$(awk '$$1 == "release" { print $$2; exit }' $(ECO_PATCH)); \
	line=$$(awk '$$1 == "release" { print NR; exit }' $(ECO_PATCH)); \
	[ -n "$$spare" ] || { echo "FAIL metal-eco-bad: $(ECO_PATCH) has no release line"; exit 1; }; \
	awk -v name="$$spare" '{ print } $$1 == "spare" && $$2 == name { print "used " name " earlier_patch"; found = 1 } \
	     END { if (!found) exit 1 }' $(ECO_SPARE_MAP) > $(ECO_USED_DIR)/spare_map.txt \
	    || { echo "FAIL metal-eco-bad: $$spare is not in $(ECO_SPARE_MAP)"; exit 1; }; \
	status=0; \
	$(call eco_session,$(ECO_PATCH),$(ECO_USED_DIR)/9_metal_eco.odb,$(ECO_USED_DIR)/metal_eco.log,,$(ECO_USED_DIR)/spare_map.txt) || status=$$?; \
	grep -A3 "^Error" $(ECO_USED_DIR)/metal_eco.log | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -q "^line $$line: $$spare was used by the patch earlier_patch$$" $(ECO_USED_DIR)/metal_eco.log \
	    && [ ! -e $(ECO_USED_DIR)/9_metal_eco.odb ]; then \
	    echo "metal-eco-bad: the release of the used spare $$spare on line $$line stops the stage"; \
	else \
	    echo "FAIL metal-eco-bad: the stage did not stop on the used spare ($(ECO_USED_DIR)/metal_eco.log)"; exit 1; \
	fi

# ============================================================================
# Faults in the result
# ============================================================================

# The good patch, with a router marker, a moved cell, an untouched wire
# left off and a touched wire past its guides planted after the router.
# Each must be reported, and the stage must write no database.
ECO_FAULTS_DIR := $(ECO_ROOT)/result_faults
ECO_FAULT_LINES := \
    "the router left 1 markers" \
    "base layers changed: 1 cells differ" \
    "1 untouched nets changed their wires" \
    "a wire of .* leaves the touched nets' guides by more than 3 gcells"

metal-eco-faults:
	@$(call eco_input,metal-eco-faults,$(ECO_BASE_DB)); \
	$(call eco_input,metal-eco-faults,$(ECO_SPARE_MAP)); \
	rm -rf $(ECO_FAULTS_DIR); \
	mkdir -p $(ECO_FAULTS_DIR); \
	status=0; \
	$(call eco_session,$(ECO_PATCH),$(ECO_FAULTS_DIR)/9_metal_eco.odb,$(ECO_FAULTS_DIR)/metal_eco.log,scripts/metal_eco_faults.tcl) \
	    || status=$$?; \
	grep "^plant " $(ECO_FAULTS_DIR)/metal_eco.log | sed 's/^/  /'; \
	result=PASS; \
	[ $$(grep -c "^plant " $(ECO_FAULTS_DIR)/metal_eco.log) -eq 4 ] || { echo "  not every fault was planted"; result=FAIL; }; \
	for line in $(ECO_FAULT_LINES); do \
	    if grep -q "^$$line" $(ECO_FAULTS_DIR)/metal_eco.log; then echo "  reported: $$line"; \
	    else echo "  not reported: $$line"; result=FAIL; fi; \
	done; \
	[ $$status -ne 0 ] || { echo "  the stage did not stop"; result=FAIL; }; \
	[ ! -e $(ECO_FAULTS_DIR)/9_metal_eco.odb ] || { echo "  the stage wrote a database"; result=FAIL; }; \
	if [ $$result = PASS ]; then echo "metal-eco-faults: every planted fault is reported and stops the stage"; \
	else echo "FAIL metal-eco-faults: $(ECO_FAULTS_DIR)/metal_eco.log"; exit 1; fi
