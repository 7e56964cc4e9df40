# ============================================================================
# own_checks.mk : clock tree, Vt, utilization, scan and spare checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

LAYOUT_CHECK_DIR := build/own
LAYOUT_OPENROAD  := THREADS=2 openroad -no_init -threads 2 -exit

FUNC_SDC        ?= constraints/v0f_func.sdc
CLOCK_TREE_DB   ?= build/v0f/8_final.odb
SLVT_SHARE_DB   ?= build/v0f/8_final.odb
UTILIZATION_DB  ?= build/v0f/8_final.odb
SCAN_CHAINS_DB  ?= build/v0f/4_place.odb
SCAN_CHECK_LIST ?= build/v0f/4_scan_chains.txt
SPARES_DB       ?= build/v0f/8_final.odb
SPARE_MAP       ?= build/v0f/4_spare_map.txt

# Extracted parasitics of each corner. Left empty, the clock tree is timed
# on parasitics estimated from placement, and its log says so.
CLOCK_CORNERS := SS TT FF
SPEF_SS       ?=
SPEF_TT       ?=
SPEF_FF       ?=

.PHONY: clock-tree clock-tree-bad clock-transition-bad slvt-share slvt-share-bad utilization utilization-bad scan-chains scan-chains-bad

# The databases are not prerequisites, so that a missing or stale one never
# starts the flow from here. A missing one fails the check.
#
# $(call layout_input,CHECK,FILE)
define layout_input
[ -f $(2) ] || { echo "FAIL $(1): $(2) does not exist"; exit 1; }
endef

# $(call layout_fault,FAULT,IN,OUT,LOG): a scratch copy with one fault
define layout_fault
FAULT=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) SCAN_CHAINS=$(SCAN_CHECK_LIST) \
    $(LAYOUT_OPENROAD) scripts/layout_faults.tcl > $(4) 2>&1 \
    || { tail -5 $(4); echo "FAIL: the fault $(1) could not be planted ($(4))"; exit 1; }; \
grep "^fault" $(4) || { echo "FAIL: the fault $(1) left no record ($(4))"; exit 1; }
endef

# $(call layout_run,SCRIPT,LOG,ENV): one session; sets result to PASS or
# FAIL and shows the figures and the faults found
define layout_run
code=0; \
$(3) $(LAYOUT_OPENROAD) scripts/$(1) > $(2) 2>&1 || code=$$?; \
grep -vE "^(OpenROAD |Features |This program|Components |\[INFO|\[WARNING|check_|FAIL|Error|\[ERROR)" $(2) | sed 's/^/  /' || true; \
grep -E "^(FAIL|Error)|\[ERROR" $(2) | head -20 | sed 's/^/  /' || true; \
if [ $$code -eq 0 ] && [[ "$$(tail -n 1 $(2))" == *PASS* ]]; then result=PASS; else result=FAIL; fi
endef

# $(call clock_tree_run,DB,DIR): one session for each corner
define clock_tree_run
mkdir -p $(2); \
failed=""; \
$(foreach corner,$(CLOCK_CORNERS),\
code=0; \
STAGE_DB=$(1) CORNER=$(corner) SPEF="$(SPEF_$(corner))" FUNC_SDC=$(FUNC_SDC) \
    $(LAYOUT_OPENROAD) scripts/check_clock_tree.tcl > $(2)/$(corner).log 2>&1 || code=$$?; \
grep -E "^parasitics|^(clk|pclk) |^slew: clk .* (centre|half|quarter|branch|tap) " $(2)/$(corner).log | sed 's/^/  /' || true; \
grep -E "^(FAIL|Error)|\[ERROR" $(2)/$(corner).log | head -20 | sed 's/^/  /' || true; \
if [ $$code -ne 0 ] || ! grep -q "^check_clock_tree: PASS" $(2)/$(corner).log; then failed="$$failed $(corner)"; fi; \
) \
if [ -z "$$failed" ]; then result=PASS; else result=FAIL; fi
endef

# ============================================================================
# Clock tree
# ============================================================================

CLOCK_TREE_DIR     := $(LAYOUT_CHECK_DIR)/clock_tree
CLOCK_TREE_BAD_DIR := $(LAYOUT_CHECK_DIR)/clock_tree_bad
CLOCK_TRANSITION_BAD_DIR := $(LAYOUT_CHECK_DIR)/clock_transition_bad

clock-tree:
	@$(call layout_input,clock-tree,$(CLOCK_TREE_DB)); \
	$(call clock_tree_run,$(CLOCK_TREE_DB),$(CLOCK_TREE_DIR)); \
	echo "$$result clock-tree: clk insertion, skew and transition at $(CLOCK_CORNERS)$${failed:+, failed at$$failed}, on $(CLOCK_TREE_DB) ($(CLOCK_TREE_DIR))"; \
	[ $$result = PASS ]

# Bad input: one clk register behind 24 extra buffers. The check must fail
# with that register as the latest sink.
clock-tree-bad:
	@$(call layout_input,clock-tree-bad,$(CLOCK_TREE_DB)); \
	mkdir -p $(CLOCK_TREE_BAD_DIR); \
	$(call layout_fault,clock_detour,$(CLOCK_TREE_DB),$(CLOCK_TREE_BAD_DIR)/detour.odb,$(CLOCK_TREE_BAD_DIR)/plant.log); \
	victim=$$(sed -n 's/^fault clock_detour: \(.*\)\/CLK behind.*/\1/p' $(CLOCK_TREE_BAD_DIR)/plant.log | tr -d '\\'); \
	$(call clock_tree_run,$(CLOCK_TREE_BAD_DIR)/detour.odb,$(CLOCK_TREE_BAD_DIR)); \
	echo "$$result clock-tree: clk insertion and skew at $(CLOCK_CORNERS)$${failed:+, failed at$$failed}, on the detoured copy $(CLOCK_TREE_BAD_DIR)/detour.odb"; \
	if [ $$result = FAIL ] && grep -qF "insertion delay" <(grep -F "at $$victim/CLK" $(CLOCK_TREE_BAD_DIR)/SS.log); then \
	    echo "clock-tree-bad: the detour is caught at $$victim"; \
	else \
	    echo "clock-tree-bad: the detour at $$victim was not caught"; exit 1; \
	fi

# Bad input: the first clk tap buffer shrunk to a BUFx2. The check must fail
# on the clock transition.
clock-transition-bad:
	@$(call layout_input,clock-transition-bad,$(CLOCK_TREE_DB)); \
	mkdir -p $(CLOCK_TRANSITION_BAD_DIR); \
	$(call layout_fault,slow_tap,$(CLOCK_TREE_DB),$(CLOCK_TRANSITION_BAD_DIR)/slow_tap.odb,$(CLOCK_TRANSITION_BAD_DIR)/plant.log); \
	$(call clock_tree_run,$(CLOCK_TRANSITION_BAD_DIR)/slow_tap.odb,$(CLOCK_TRANSITION_BAD_DIR)); \
	echo "$$result clock-tree: clk insertion, skew and transition at $(CLOCK_CORNERS)$${failed:+, failed at$$failed}, on the copy $(CLOCK_TRANSITION_BAD_DIR)/slow_tap.odb"; \
	if [ $$result = FAIL ] && grep -q "^FAIL clock_tree SS: clk clock transition .* over the 80 ps limit" $(CLOCK_TRANSITION_BAD_DIR)/SS.log; then \
	    echo "clock-transition-bad: the slow tap is caught"; \
	else \
	    echo "clock-transition-bad: the slow tap was not caught"; exit 1; \
	fi

# ============================================================================
# SLVT share
# ============================================================================

SLVT_SHARE_DIR     := $(LAYOUT_CHECK_DIR)/slvt_share
SLVT_SHARE_BAD_DIR := $(LAYOUT_CHECK_DIR)/slvt_share_bad

slvt-share:
	@$(call layout_input,slvt-share,$(SLVT_SHARE_DB)); \
	mkdir -p $(SLVT_SHARE_DIR); \
	$(call layout_run,check_slvt_share.tcl,$(SLVT_SHARE_DIR)/check.log,STAGE_DB=$(SLVT_SHARE_DB)); \
	echo "$$result slvt-share: $$(tail -n 1 $(SLVT_SHARE_DIR)/check.log | sed 's/^check_slvt_share: [A-Z]*,* *//')"; \
	[ $$result = PASS ]

# Bad input: every second LVT logic cell swapped to its SLVT twin.
slvt-share-bad:
	@$(call layout_input,slvt-share-bad,$(SLVT_SHARE_DB)); \
	mkdir -p $(SLVT_SHARE_BAD_DIR); \
	$(call layout_fault,slvt_swap,$(SLVT_SHARE_DB),$(SLVT_SHARE_BAD_DIR)/swapped.odb,$(SLVT_SHARE_BAD_DIR)/plant.log); \
	$(call layout_run,check_slvt_share.tcl,$(SLVT_SHARE_BAD_DIR)/check.log,STAGE_DB=$(SLVT_SHARE_BAD_DIR)/swapped.odb); \
	echo "$$result slvt-share: $$(tail -n 1 $(SLVT_SHARE_BAD_DIR)/check.log | sed 's/^check_slvt_share: [A-Z]*,* *//')"; \
	if [ $$result = FAIL ] && grep -q "^FAIL slvt_share: .* over the 25% limit" $(SLVT_SHARE_BAD_DIR)/check.log; then \
	    echo "slvt-share-bad: the swapped cells are caught"; \
	else \
	    echo "slvt-share-bad: the swapped cells were not caught"; exit 1; \
	fi

# ============================================================================
# Utilization
# ============================================================================

UTILIZATION_DIR     := $(LAYOUT_CHECK_DIR)/utilization
UTILIZATION_BAD_DIR := $(LAYOUT_CHECK_DIR)/utilization_bad

utilization:
	@$(call layout_input,utilization,$(UTILIZATION_DB)); \
	mkdir -p $(UTILIZATION_DIR); \
	$(call layout_run,check_utilization.tcl,$(UTILIZATION_DIR)/check.log,STAGE_DB=$(UTILIZATION_DB)); \
	echo "$$result utilization: $$(tail -n 1 $(UTILIZATION_DIR)/check.log | sed 's/^check_utilization: [A-Z]*,* *//')"; \
	[ $$result = PASS ]

# Bad input: the core cut to the lower 70% of its height.
utilization-bad:
	@$(call layout_input,utilization-bad,$(UTILIZATION_DB)); \
	mkdir -p $(UTILIZATION_BAD_DIR); \
	$(call layout_fault,shrunk_core,$(UTILIZATION_DB),$(UTILIZATION_BAD_DIR)/shrunk.odb,$(UTILIZATION_BAD_DIR)/plant.log); \
	$(call layout_run,check_utilization.tcl,$(UTILIZATION_BAD_DIR)/check.log,STAGE_DB=$(UTILIZATION_BAD_DIR)/shrunk.odb); \
	echo "$$result utilization: $$(tail -n 1 $(UTILIZATION_BAD_DIR)/check.log | sed 's/^check_utilization: [A-Z]*,* *//')"; \
	if [ $$result = FAIL ] && grep -q "^FAIL utilization: utilization .* is outside" $(UTILIZATION_BAD_DIR)/check.log; then \
	    echo "utilization-bad: the shrunk core is caught"; \
	else \
	    echo "utilization-bad: the shrunk core was not caught"; exit 1; \
	fi

# ============================================================================
# Scan chains
# ============================================================================

SCAN_CHAINS_DIR     := $(LAYOUT_CHECK_DIR)/scan_chains
SCAN_CHAINS_BAD_DIR := $(LAYOUT_CHECK_DIR)/scan_chains_bad

scan-chains:
	@$(call layout_input,scan-chains,$(SCAN_CHAINS_DB)); \
	$(call layout_input,scan-chains,$(SCAN_CHECK_LIST)); \
	mkdir -p $(SCAN_CHAINS_DIR); \
	$(call layout_run,check_scan_chains.tcl,$(SCAN_CHAINS_DIR)/check.log,STAGE_DB=$(SCAN_CHAINS_DB) SCAN_CHAINS=$(SCAN_CHECK_LIST)); \
	echo "$$result scan-chains: $$(tail -n 1 $(SCAN_CHAINS_DIR)/check.log | sed 's/^check_scan_chains: [A-Z]*,* *//')"; \
	[ $$result = PASS ]

# Bad input: the SI pins of flops 100 and 200 of chain 0 exchanged.
scan-chains-bad:
	@$(call layout_input,scan-chains-bad,$(SCAN_CHAINS_DB)); \
	$(call layout_input,scan-chains-bad,$(SCAN_CHECK_LIST)); \
	mkdir -p $(SCAN_CHAINS_BAD_DIR); \
	$(call layout_fault,si_swap,$(SCAN_CHAINS_DB),$(SCAN_CHAINS_BAD_DIR)/swapped.odb,$(SCAN_CHAINS_BAD_DIR)/plant.log); \
	$(call layout_run,check_scan_chains.tcl,$(SCAN_CHAINS_BAD_DIR)/check.log,STAGE_DB=$(SCAN_CHAINS_BAD_DIR)/swapped.odb SCAN_CHAINS=$(SCAN_CHECK_LIST)); \
	echo "$$result scan-chains: $$(tail -n 1 $(SCAN_CHAINS_BAD_DIR)/check.log | sed 's/^check_scan_chains: [A-Z]*,* *//')"; \
	if [ $$result = FAIL ] && grep -q "^FAIL scan_chains: chain 0: .*SI comes from" $(SCAN_CHAINS_BAD_DIR)/check.log; then \
	    echo "scan-chains-bad: the exchanged links are caught"; \
	else \
	    echo "scan-chains-bad: the exchanged links were not caught"; exit 1; \
	fi

# ============================================================================
# Spare cells
# ============================================================================

SPARES_DIR     := $(LAYOUT_CHECK_DIR)/spares
SPARES_BAD_DIR := $(LAYOUT_CHECK_DIR)/spares_bad

.PHONY: spares spares-bad

spares:
	@$(call layout_input,spares,$(SPARES_DB)); \
	$(call layout_input,spares,$(SPARE_MAP)); \
	mkdir -p $(SPARES_DIR); \
	$(call layout_run,check_spares.tcl,$(SPARES_DIR)/check.log,STAGE_DB=$(SPARES_DB) SPARE_MAP=$(SPARE_MAP)); \
	echo "$$result spares: $$(tail -n 1 $(SPARES_DIR)/check.log | sed 's/^check_spares: [A-Z]*,* *//')"; \
	[ $$result = PASS ]

# Bad input: one logic spare removed, and the output of another put on an
# input of a third. The map copy marks a fourth one used, which is still on
# its tie nets with its output unloaded. The check must fail on all three.
spares-bad:
	@$(call layout_input,spares-bad,$(SPARES_DB)); \
	$(call layout_input,spares-bad,$(SPARE_MAP)); \
	mkdir -p $(SPARES_BAD_DIR); \
	$(call layout_fault,spare_faults,$(SPARES_DB),$(SPARES_BAD_DIR)/faulted.odb,$(SPARES_BAD_DIR)/plant.log); \
	removed=$$(sed -n 's/^fault spare_faults: removed \([^ ]*\)$$/\1/p' $(SPARES_BAD_DIR)/plant.log); \
	driver=$$(sed -n 's/^fault spare_faults: \([^ ]*\) drives .*/\1/p' $(SPARES_BAD_DIR)/plant.log); \
	load=$$(sed -n 's/^fault spare_faults: [^ ]* drives \([^ ]*\)$$/\1/p' $(SPARES_BAD_DIR)/plant.log); \
	unused=$$(awk -v skip=" $$removed $${driver%/*} $${load%/*} " \
	    '$$1 == "spare" && $$8 == "logic" && index(skip, " " $$2 " ") == 0 {print $$2; exit}' $(SPARE_MAP)); \
	awk -v name="$$unused" '{print} $$1 == "spare" && $$2 == name {print "used " name " spares_bad"}' \
	    $(SPARE_MAP) > $(SPARES_BAD_DIR)/spare_map.txt; \
	grep "^used " $(SPARES_BAD_DIR)/spare_map.txt || { echo "FAIL: no free logic spare could be marked used"; exit 1; }; \
	$(call layout_run,check_spares.tcl,$(SPARES_BAD_DIR)/check.log,STAGE_DB=$(SPARES_BAD_DIR)/faulted.odb SPARE_MAP=$(SPARES_BAD_DIR)/spare_map.txt); \
	echo "$$result spares: $$(tail -n 1 $(SPARES_BAD_DIR)/check.log | sed 's/^check_spares: [A-Z]*,* *//')"; \
	if [ $$result = FAIL ] && [ -n "$$removed" ] && [ -n "$$driver" ] && [ -n "$$unused" ] \
	    && grep -qF "FAIL spares: spare $$removed (" $(SPARES_BAD_DIR)/check.log \
	    && grep -qF "FAIL spares: logic spare output $$driver drives" $(SPARES_BAD_DIR)/check.log \
	    && grep -q "^FAIL spares: used spare input $$unused/[^ ]* (spares_bad) is still on spare_i[0-9]*_tie_" $(SPARES_BAD_DIR)/check.log \
	    && grep -q "^FAIL spares: used spare output $$unused/.* drives no load" $(SPARES_BAD_DIR)/check.log; then \
	    echo "spares-bad: the removed spare $$removed, the loaded output $$driver and the unwired used spare $$unused are caught"; \
	else \
	    echo "spares-bad: the removed spare '$$removed', the loaded output '$$driver' or the unwired used spare '$$unused' was not caught"; exit 1; \
	fi
