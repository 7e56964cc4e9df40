# ============================================================================
# handoff.mk : integration views, their read-back, lane stage table
# ============================================================================

# The release's layout, as make signoff judges it
HANDOFF_DIR       ?= build/handoff
HANDOFF_DB        ?= $(RELEASE_DB)
HANDOFF_GDS       ?= $(RELEASE_DIR)/9_metal_eco.gds
HANDOFF_NETLIST   ?= $(RELEASE_DIR)/9_metal_eco.v
HANDOFF_SIGNOFF   ?= build/signoff/v0f/report.json
HANDOFF_FUNC_SDC  ?= constraints/v0f_func.sdc
HANDOFF_SHIFT_SDC ?= constraints/v0f_shift.sdc

HANDOFF_THREADS   := 2
HANDOFF_OPENROAD  := THREADS=$(HANDOFF_THREADS) openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA       := sta -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_CORNERS   := SS TT FF

.PHONY: handoff handoff-readback handoff-readback-bad stage-table

# The database is no prerequisite, so that a stale one never starts the
# flow from here. Every view is written afresh on each call.
#
# $(call handoff_input,TARGET,FILE)
define handoff_input
[ -f $(2) ] || { echo "FAIL $(1): $(2) does not exist"; exit 1; }
endef

# $(call handoff_session,NAME,ENV,COMMAND): one tool session with its log
define handoff_session
echo "handoff $(1)"; \
$(2) $(3) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
    || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; echo "FAIL handoff: $(1) ($(HANDOFF_DIR)/logs/$(1).log)"; exit 1; }
endef

# ============================================================================
# Views
# ============================================================================

HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) STAGE_IN=$(HANDOFF_DB) \
    FUNC_SDC=$(HANDOFF_FUNC_SDC) SHIFT_SDC=$(HANDOFF_SHIFT_SDC)

handoff:
	@$(call handoff_input,handoff,$(HANDOFF_DB)); \
	$(call handoff_input,handoff,$(HANDOFF_GDS)); \
	$(call handoff_input,handoff,$(HANDOFF_NETLIST)); \
	rm -rf $(HANDOFF_DIR); \
	mkdir -p $(HANDOFF_DIR)/logs; \
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/v0f.gds; \
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/v0f.v; \
	$(call handoff_session,abstract,HANDOFF_STEP=abstract $(HANDOFF_ENV),$(HANDOFF_OPENROAD) flow/handoff.tcl); \
	$(call handoff_session,parasitics,HANDOFF_STEP=parasitics $(HANDOFF_ENV),$(HANDOFF_OPENROAD) flow/handoff.tcl); \
	$(foreach corner,$(HANDOFF_CORNERS),\
	$(call handoff_session,constraints_$(corner),HANDOFF_STEP=constraints CORNER=$(corner) $(HANDOFF_ENV),$(HANDOFF_OPENROAD) flow/handoff.tcl); \
	$(call handoff_session,liberty_$(corner),HANDOFF_STEP=liberty CORNER=$(corner) $(HANDOFF_ENV),$(HANDOFF_OPENROAD) flow/handoff.tcl); \
	) \
	$(call handoff_session,notes,HANDOFF_STEP=notes $(HANDOFF_ENV),$(HANDOFF_OPENROAD) flow/handoff.tcl); \
	rm -rf $(HANDOFF_DIR)/work; \
	echo "handoff: views of $(HANDOFF_DB) in $(HANDOFF_DIR)"

# ============================================================================
# Read-back
# ============================================================================

READBACK_DIR     ?= $(HANDOFF_DIR)_readback
READBACK_BAD_DIR ?= $(HANDOFF_DIR)_readback_bad

# Timing is read back in one OpenSTA session for each mode and corner.
READBACK_TIMINGS := func_SS func_TT func_FF shift_SS shift_TT shift_FF

# $(call readback_run,LEF,NETLIST,SPEF_DIR,LIB_DIR,TIMINGS,DIR): every
# part, each with its log; sets result to PASS or FAIL. SPEF_DIR holds
# v0f_CORNER.spef and LIB_DIR v0f_CORNER.lib.
define readback_run
mkdir -p $(6); \
result=PASS; \
READBACK_PART=layout HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$(1) HANDOFF_NETLIST=$(2) \
    THREADS=$(HANDOFF_THREADS) openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_readback.tcl \
    > $(6)/layout.log 2>&1 || result=FAIL; \
parts=layout; \
for timing in $(5); do \
    mode=$${timing%_*}; corner=$${timing#*_}; \
    READBACK_PART=timing MODE=$$mode CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NETLIST=$(2) READBACK_WORK=$(6)/work \
        HANDOFF_SPEF=$(3)/v0f_$$corner.spef SIGNOFF_REPORT=$(HANDOFF_SIGNOFF) \
        $(HANDOFF_STA) scripts/handoff_readback.tcl > $(6)/timing_$$timing.log 2>&1 || result=FAIL; \
    parts="$$parts timing_$$timing"; \
done; \
READBACK_PART=models HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NETLIST=$(2) HANDOFF_LIB_DIR=$(4) \
    $(HANDOFF_STA) scripts/handoff_readback.tcl > $(6)/models.log 2>&1 || result=FAIL; \
parts="$$parts models"; \
for part in $$parts; do \
    grep -hE "^(PASS|FAIL) |^Error" $(6)/$$part.log | sed "s/^/  $$part: /"; \
    grep -q "^handoff_readback $${part%%_*}: PASS" $(6)/$$part.log || result=FAIL; \
done
endef

handoff-readback:
	@$(call handoff_input,handoff-readback,$(HANDOFF_DIR)/v0f.v); \
	$(call handoff_input,handoff-readback,$(HANDOFF_SIGNOFF)); \
	$(call readback_run,$(HANDOFF_DIR)/v0f.lef,$(HANDOFF_DIR)/v0f.v,$(HANDOFF_DIR)/spef,$(HANDOFF_DIR)/lib,$(READBACK_TIMINGS),$(READBACK_DIR)); \
	echo "$$result handoff-readback: views in $(HANDOFF_DIR) ($(READBACK_DIR))"; \
	[ $$result = PASS ]

# Bad inputs, one fault in each view that is read: the netlist without the
# port trk_last; the SS SPEF without the parasitics of its third net; the
# abstract with its M5 obstruction cut 0.5 um short of the top edge; the FF
# model with the SS model's delays. Each must be caught. Timing is read at
# SS in func only.
handoff-readback-bad:
	@$(call handoff_input,handoff-readback-bad,$(HANDOFF_DIR)/v0f.v); \
	$(call handoff_input,handoff-readback-bad,$(HANDOFF_SIGNOFF)); \
	rm -rf $(READBACK_BAD_DIR); \
	mkdir -p $(READBACK_BAD_DIR)/spef $(READBACK_BAD_DIR)/lib; \
	sed -e '/^    trk_last,$$/d' -e '/^ input trk_last;$$/d' $(HANDOFF_DIR)/v0f.v > $(READBACK_BAD_DIR)/v0f.v; \
	awk '/^\*D_NET/ { nets++ } nets == 3 && !done { if (/^\*END/) done = 1; next } { print }' \
	    $(HANDOFF_DIR)/spef/v0f_SS.spef > $(READBACK_BAD_DIR)/spef/v0f_SS.spef; \
	awk '/^    LAYER M5 ;$$/ { m5 = 1; print; next } \
	     m5 && /RECT/ { $$5 = $$5 - 0.5; printf "     RECT  %s %s %s %s ;\n", $$2, $$3, $$4, $$5; m5 = 0; next } \
	     { m5 = 0; print }' $(HANDOFF_DIR)/v0f.lef > $(READBACK_BAD_DIR)/v0f.lef; \
	cp $(HANDOFF_DIR)/lib/v0f_SS.lib $(HANDOFF_DIR)/lib/v0f_TT.lib $(READBACK_BAD_DIR)/lib/; \
	sed 's/^library (v0f_SS)/library (v0f_FF)/' $(HANDOFF_DIR)/lib/v0f_SS.lib > $(READBACK_BAD_DIR)/lib/v0f_FF.lib; \
	if cmp -s $(HANDOFF_DIR)/v0f.v $(READBACK_BAD_DIR)/v0f.v || cmp -s $(HANDOFF_DIR)/spef/v0f_SS.spef $(READBACK_BAD_DIR)/spef/v0f_SS.spef \
	    || cmp -s $(HANDOFF_DIR)/v0f.lef $(READBACK_BAD_DIR)/v0f.lef || cmp -s $(HANDOFF_DIR)/lib/v0f_SS.lib $(READBACK_BAD_DIR)/lib/v0f_FF.lib; then \
	    echo "FAIL handoff-readback-bad: a fault could not be planted"; exit 1; \
	fi; \
	$(call readback_run,$(READBACK_BAD_DIR)/v0f.lef,$(READBACK_BAD_DIR)/v0f.v,$(READBACK_BAD_DIR)/spef,$(READBACK_BAD_DIR)/lib,func_SS,$(READBACK_BAD_DIR)); \
	echo "$$result handoff-readback: the views with one fault each ($(READBACK_BAD_DIR))"; \
	caught=""; \
	grep -q "^FAIL pin_count:.*not in the LEF: trk_last\|^FAIL pin_count:.*not in the netlist: trk_last" $(READBACK_BAD_DIR)/layout.log && caught="$$caught port"; \
	grep -q "^FAIL lef_obstructions:.*short of it:.*M5 (" $(READBACK_BAD_DIR)/layout.log && caught="$$caught obstruction"; \
	grep -q "^FAIL spef:" $(READBACK_BAD_DIR)/timing_func_SS.log && caught="$$caught net"; \
	grep -q "^FAIL liberty_corners:" $(READBACK_BAD_DIR)/models.log && caught="$$caught model"; \
	if [ $$result = FAIL ] && [ "$$caught" = " port obstruction net model" ]; then \
	    echo "handoff-readback-bad: the missing port, the short obstruction, the missing net and the wrong model are caught"; \
	else \
	    echo "handoff-readback-bad: caught only:$$caught"; exit 1; \
	fi

# ============================================================================
# Lane stage table
# ============================================================================

STAGE_TABLE_DB      ?= $(RELEASE_DB)
STAGE_TABLE_SPEF_SS ?= build/signoff/v0f/parasitics/SS.spef
STAGE_TABLE_SPEF_FF ?= build/signoff/v0f/parasitics/FF.spef
STAGE_TABLE_OUT     ?= build/flow/reports/lane_stage_table.rst
STAGE_TABLE_WORK    ?= $(dir $(STAGE_TABLE_OUT))lane_stage_table
RUN                 ?=
COMMIT              ?=

# RUN and COMMIT name the run that made the database and the commit it was
# built from, for the table's header.
stage-table:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] \
	    || { echo "FAIL stage-table: name the run of $(STAGE_TABLE_DB) and its commit with RUN=... COMMIT=..."; exit 1; }; \
	$(call handoff_input,stage-table,$(STAGE_TABLE_DB)); \
	$(call handoff_input,stage-table,$(STAGE_TABLE_SPEF_SS)); \
	$(call handoff_input,stage-table,$(STAGE_TABLE_SPEF_FF)); \
	mkdir -p $(STAGE_TABLE_WORK); \
	for corner in SS FF; do \
	    spef=$(STAGE_TABLE_SPEF_SS); [ $$corner = FF ] && spef=$(STAGE_TABLE_SPEF_FF); \
	    TABLE_STEP=slack CORNER=$$corner STAGE_DB=$(STAGE_TABLE_DB) SPEF=$$spef FUNC_SDC=$(HANDOFF_FUNC_SDC) \
	        TABLE_OUT=$(STAGE_TABLE_WORK)/$$corner.tsv $(HANDOFF_OPENROAD) scripts/stage_table.tcl \
	        > $(STAGE_TABLE_WORK)/$$corner.log 2>&1 \
	        || { tail -20 $(STAGE_TABLE_WORK)/$$corner.log; echo "FAIL stage-table: slack at $$corner"; exit 1; }; \
	    grep "^stage_table:" $(STAGE_TABLE_WORK)/$$corner.log; \
	done; \
	code=0; \
	TABLE_STEP=table SETUP_SLACKS=$(STAGE_TABLE_WORK)/SS.tsv HOLD_SLACKS=$(STAGE_TABLE_WORK)/FF.tsv \
	    STAGE_DB=$(STAGE_TABLE_DB) SPEF_SS=$(STAGE_TABLE_SPEF_SS) SPEF_FF=$(STAGE_TABLE_SPEF_FF) RUN=$(RUN) COMMIT=$(COMMIT) \
	    TABLE_OUT=$(STAGE_TABLE_OUT) THREADS=1 openroad -no_init -threads 1 -exit scripts/stage_table.tcl \
	    > $(STAGE_TABLE_WORK)/table.log 2>&1 || code=$$?; \
	grep -E "^stage_table:|^Error" $(STAGE_TABLE_WORK)/table.log; \
	echo "stage-table: $(STAGE_TABLE_OUT)"; \
	[ $$code -eq 0 ]

# ============================================================================
# Pin table of the integration notes
# ============================================================================

PIN_TABLE_DB  ?= $(RELEASE_DB)
PIN_TABLE_OUT ?= build/flow/reports/pin_table.rst

.PHONY: pin-table

pin-table:
	@$(call handoff_input,pin-table,$(PIN_TABLE_DB)); \
	mkdir -p $(dir $(PIN_TABLE_OUT)); \
	STAGE_DB=$(PIN_TABLE_DB) PIN_TABLE=$(PIN_TABLE_OUT) THREADS=1 openroad -no_init -threads 1 -exit scripts/pin_table.tcl \
	    > $(PIN_TABLE_OUT:.rst=.log) 2>&1 || { tail -20 $(PIN_TABLE_OUT:.rst=.log); echo "FAIL pin-table"; exit 1; }; \
	echo "pin-table: $(PIN_TABLE_OUT) from $(PIN_TABLE_DB)"

# ============================================================================
# Cloned-register list
# ============================================================================

CLONE_LIST_IN  ?= $(REPORT_DIR)/4_register_clones.txt
CLONE_LIST_OUT ?= build/flow/reports/register_clones.txt

.PHONY: clone-list

# The placement stage writes the list; this names its run and commit.
clone-list:
	@[ -n "$(RUN)" ] && [ -n "$(COMMIT)" ] \
	    || { echo "FAIL clone-list: name the run of $(CLONE_LIST_IN) and its commit with RUN=... COMMIT=..."; exit 1; }; \
	$(call handoff_input,clone-list,$(CLONE_LIST_IN)); \
	{ echo "# Registers cloned by the placement stage of run $(RUN), commit $(COMMIT)"; \
	  echo "# Written by flow/register_clone.tcl (make place), headed by make clone-list"; \
	  cat $(CLONE_LIST_IN); } > $(CLONE_LIST_OUT); \
	echo "clone-list: $(CLONE_LIST_OUT)"
