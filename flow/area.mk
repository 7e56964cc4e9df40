# ============================================================================
# area.mk : area by unit and kind, release 1.0 and working tree
# ============================================================================

AREA_DIR     := build/area
AREA_RELEASE := 757fd86
AREA_SOURCES := release_1_0 working_tree

# Slang reads on four threads and everything else runs on one.
AREA_YOSYS   := THREADS=4 YOSYS_MAX_THREADS=1 yosys
AREA_SCRIPTS := scripts/area_breakdown.tcl $(FLOW_TCL)

# $(call area_key,DESIGN_JSON,KEY,DIR): a key of a design file, with its
# paths taken from DIR
area_key = $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(value if isinstance(value, str) else " ".join(sys.argv[3] + "/" + item for item in value))' $(1) $(2) $(3)

AREA_REPORTS := $(foreach source,$(AREA_SOURCES),$(addprefix $(AREA_DIR)/$(source)/, \
    flat/synth_stat.txt units/area_stat.json kinds/area_stat.json))

.PHONY: area-breakdown

# make -j2 area-breakdown runs two syntheses at a time.
area-breakdown: $(AREA_REPORTS) scripts/area_table.py
	$(PYTHON) scripts/area_table.py --release $(AREA_DIR)/release_1_0 \
	    --working $(AREA_DIR)/working_tree --output doc/area_breakdown.rst

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

$(AREA_DIR)/release_1_0/src/origin.txt:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(AREA_RELEASE) rtl design.json | tar -x -C $(@D)
	echo "commit $(AREA_RELEASE)" > $@

# The working tree is copied at the start of a run, so that a file edited
# meanwhile cannot mix two versions. The copy replaces the last one only
# when rtl/ or design.json changed, which leaves its syntheses up to date
# otherwise, and its origin names the commit that it was taken on.
$(AREA_DIR)/working_tree/src/origin.txt: FORCE
	@rm -rf $(AREA_DIR)/working_tree/copy
	@mkdir -p $(AREA_DIR)/working_tree/copy
	@cp -r rtl design.json $(AREA_DIR)/working_tree/copy/
	@if diff -r -q -x origin.txt $(AREA_DIR)/working_tree/copy $(AREA_DIR)/working_tree/src > /dev/null 2>&1 \
	    && [ -s $@ ]; then \
	    rm -rf $(AREA_DIR)/working_tree/copy; \
	else \
	    commit=$$(git rev-parse --short HEAD); \
	    sources=$$(cd $(AREA_DIR)/working_tree/copy && find rtl design.json -type f | sort | xargs sha256sum | sha256sum | cut -c1-12); \
	    if [ -n "$$(git status --porcelain -- rtl design.json)" ]; then \
	        state="with uncommitted changes to rtl/ or design.json"; \
	    else \
	        state="rtl/ and design.json as committed"; \
	    fi; \
	    echo "commit $$commit, $$state, source hash $$sources" > $(AREA_DIR)/working_tree/copy/origin.txt; \
	    rm -rf $(AREA_DIR)/working_tree/src; \
	    mv $(AREA_DIR)/working_tree/copy $(AREA_DIR)/working_tree/src; \
	fi
	@cat $@

# ----------------------------------------------------------------------------
# Syntheses
# ----------------------------------------------------------------------------

# $(call area_run,SOURCE,RUN,COMMAND): one synthesis of a source with its
# log and run time
define area_run
	@mkdir -p $(AREA_DIR)/$(1)/$(2)
	@echo "area $(1) $(2)"
	@src=$(AREA_DIR)/$(1)/src; \
	top=$$($(call area_key,$$src/design.json,top,$$src)); \
	files=$$($(call area_key,$$src/design.json,files,$$src)); \
	includes=$$($(call area_key,$$src/design.json,inc,$$src)); \
	start=$$(date +%s); \
	DESIGN_TOP=$$top DESIGN_FILES="$$files" DESIGN_INCLUDES="$$includes" REPORT_DIR=$(AREA_DIR)/$(1)/$(2) \
	    $(3) > $(AREA_DIR)/$(1)/$(2)/yosys.log 2>&1 \
	    || { tail -20 $(AREA_DIR)/$(1)/$(2)/yosys.log; echo "FAIL area $(1) $(2) ($(AREA_DIR)/$(1)/$(2)/yosys.log)"; exit 1; }; \
	echo "$(1) $(2) $$(( $$(date +%s) - start )) s" | tee -a $(AREA_DIR)/run_times.txt
endef

# The flat synthesis of the flow, for the count that the split is held to
$(AREA_DIR)/%/flat/synth_stat.txt: $(AREA_DIR)/%/src/origin.txt flow/synth.tcl $(FLOW_TCL)
	$(call area_run,$*,flat,STAGE_OUT=$(AREA_DIR)/$*/flat/1_synth.v $(AREA_YOSYS) -c flow/synth.tcl)

$(AREA_DIR)/%/units/area_stat.json: $(AREA_DIR)/%/src/origin.txt $(AREA_SCRIPTS)
	$(call area_run,$*,units,AREA_SPLIT=units $(AREA_YOSYS) -c scripts/area_breakdown.tcl)

$(AREA_DIR)/%/kinds/area_stat.json: $(AREA_DIR)/%/src/origin.txt $(AREA_SCRIPTS)
	$(call area_run,$*,kinds,AREA_SPLIT=kinds $(AREA_YOSYS) -c scripts/area_breakdown.tcl)
