# Flat timing of the top with its routed partitions, included by the root Makefile

FLAT_THREADS ?= 3
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= ss ff
FLAT_SDC_DIR ?= constraints/palatka
FLAT_OUT ?= build/flat

# Sign-off outputs of each level. Before the top is routed, point FLAT_TOP_NETLIST
# at its placed netlist, set both top SPEFs empty and FLAT_TOP_CLOCK_TREE to 0.
FLAT_TOP_NETLIST ?= build/signoff/palatka/layout/final.v
FLAT_TOP_SPEF_ss ?= build/signoff/palatka/parasitics/SS.spef
FLAT_TOP_SPEF_ff ?= build/signoff/palatka/parasitics/FF.spef
FLAT_TOP_CLOCK_TREE ?= 1
FLAT_PARTITION_NETLIST ?= build/signoff/dematch/layout/final.v
FLAT_PARTITION_SPEF_ss ?= build/signoff/dematch/parasitics/SS.spef
FLAT_PARTITION_SPEF_ff ?= build/signoff/dematch/parasitics/FF.spef

# flat_session MODE CORNER SDC REPORTS [VARIABLES]
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_TOP_CLOCK_TREE=$(FLAT_TOP_CLOCK_TREE) \
    FLAT_PARTITION=dematch FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) $(5) \
    sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(4)/$(1)-$(2).log 2>&1

FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# One session a mode and corner. A session that fails still leaves its
# summary, and one that crashes leaves no verdict line, which fails below.
$(FLAT_OUT)/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(FLAT_SDC_DIR)/$(call flat_mode,$*).sdc,$(@D))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session).txt)
	@status=0; for session in $(FLAT_SESSIONS); do \
	    summary=$(FLAT_OUT)/$$session.txt; \
	    grep -v "^FAIL" $$summary; grep -m 10 "^FAIL" $$summary; \
	    grep -qx "flat $${session%-*} $${session#*-} PASS" $$summary || { echo "flat $$session FAIL"; status=1; }; \
	done; exit $$status

# flat_bad CASE TEXT [VARIABLES] [MODE]: the session must fail, with TEXT among its faults
flat_bad = mkdir -p $(FLAT_OUT)/test/$(1); \
    $(call flat_session,$(or $(4),func),ss,$(if $(wildcard tests/cases/flat/$(1).sdc),tests/cases/flat/$(1).sdc,$(FLAT_SDC_DIR)/func.sdc),$(FLAT_OUT)/test/$(1),$(3)); \
    test $$? -eq 1 && grep -qx 'flat $(or $(4),func) ss FAIL' $(FLAT_OUT)/test/$(1)/$(or $(4),func)-ss.txt \
    && grep -q '^FAIL $(2)' $(FLAT_OUT)/test/$(1)/$(or $(4),func)-ss.txt \
    && echo "$(1): fails as it should" || { echo "$(1): not seen to fail with '$(2)'"; false; }

test-flat-timing:
	@$(call flat_bad,short_period,setup slack)
	@$(call flat_bad,unmatched_port,constraints: Warning)
	@$(call flat_bad,clobber,constraints change the variable corner)
	@$(call flat_bad,missing_spef,missing,FLAT_PARTITION_SPEF=tests/cases/flat/missing_spef.spef)
	@$(call flat_bad,stopped_gate,clock gate u_dematch0/u_amp_buf.u_buffer.u_bypass_gate.u_icg is open by a constant but passes no rising edge,,shift)

.PHONY: flat-timing test-flat-timing

# Registers that the sign-off timing reports list as clocked, against each
# level's netlist as the sign-off run exported it

CLOCKED_RUNS ?= build/signoff
CLOCKED_MODES ?= func shift capture
CLOCKED_CORNERS ?= SS FF TT
CLOCKED_KIT_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_TT_nldm_2*.lib*
CLOCKED_SRAM_LIBS ?= build/views/sram/*.lib
CLOCKED_LIBS_palatka ?= build/dematch/views/dematch_tt.lib

# clocked_session LEVEL TIMING MODES CORNERS SUMMARY
clocked_session = python3 scripts/clocked_registers.py --level $(1) --netlist $(CLOCKED_RUNS)/$(1)/layout/final.v \
    --timing $(2) --modes $(3) --corners $(4) --out $(5) \
    --lib '$(CLOCKED_KIT_LIBS)' '$(CLOCKED_SRAM_LIBS)' $(CLOCKED_LIBS_$(1)) > $(5:.txt=.log) 2>&1

$(foreach level,$(LEVELS),$(FLAT_OUT)/clocked/$(level).txt): $(FLAT_OUT)/clocked/%.txt: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-@$(call clocked_session,$*,$(CLOCKED_RUNS)/$*/timing,$(CLOCKED_MODES),$(CLOCKED_CORNERS),$@)

clocked-registers: $(foreach level,$(LEVELS),$(FLAT_OUT)/clocked/$(level).txt)
	@status=0; for level in $(LEVELS); do \
	    summary=$(FLAT_OUT)/clocked/$$level.txt; \
	    cat $$summary 2>/dev/null || tail -5 $${summary%.txt}.log; \
	    grep -qx "clocked registers $$level PASS" $$summary || status=1; \
	done; exit $$status

# clocked_bad CASE TEXT: the partition's shift report at SS, filtered by the
# case, must fail with TEXT among the faults
clocked_bad = mkdir -p $(FLAT_OUT)/test/clocked/$(1)/timing/shift/SS; \
    awk -f tests/cases/flat/$(1).awk $(CLOCKED_RUNS)/dematch/timing/shift/SS/sta.tsv > $(FLAT_OUT)/test/clocked/$(1)/timing/shift/SS/sta.tsv; \
    $(call clocked_session,dematch,$(FLAT_OUT)/test/clocked/$(1)/timing,shift,SS,$(FLAT_OUT)/test/clocked/$(1)/summary.txt); \
    test $$? -eq 1 && grep -qx 'clocked registers dematch FAIL' $(FLAT_OUT)/test/clocked/$(1)/summary.txt \
    && grep -q '^FAIL .*$(2)' $(FLAT_OUT)/test/clocked/$(1)/summary.txt \
    && { grep '^FAIL' $(FLAT_OUT)/test/clocked/$(1)/summary.txt; echo "$(1): fails as it should"; } \
    || { echo "$(1): not seen to fail with '$(2)'"; false; }

test-clocked-registers:
	@$(call clocked_bad,dropped_register,is a register of the netlist but not in the report)
	@$(call clocked_bad,unclocked_register,is unclocked)

.PHONY: clocked-registers test-clocked-registers
