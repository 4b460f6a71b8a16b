# Coupling bound on the routed layouts, included by the root Makefile

CROSSTALK_THREADS ?= 4
CROSSTALK_MODES ?= func shift capture
CROSSTALK_CORNERS ?= ss ff
CROSSTALK_LEVELS ?= dematch palatka flat
CROSSTALK_OUT ?= build/crosstalk
CROSSTALK_PATHS ?= 10

# Sign-off's exported netlists and parasitics of each level. For release
# 2.1, point both folders at the changed layouts' sign-off runs.
CROSSTALK_SIGNOFF_dematch ?= build/signoff/dematch
CROSSTALK_SIGNOFF_palatka ?= build/signoff/palatka
CROSSTALK_PARTITION_VIEWS ?= build/dematch/views
CROSSTALK_NETLIST_dematch ?= $(CROSSTALK_SIGNOFF_dematch)/layout/final.v
CROSSTALK_NETLIST_palatka ?= $(CROSSTALK_SIGNOFF_palatka)/layout/final.v
CROSSTALK_SPEF_dematch_ss ?= $(CROSSTALK_SIGNOFF_dematch)/parasitics/SS.spef
CROSSTALK_SPEF_dematch_ff ?= $(CROSSTALK_SIGNOFF_dematch)/parasitics/FF.spef
CROSSTALK_SPEF_palatka_ss ?= $(CROSSTALK_SIGNOFF_palatka)/parasitics/SS.spef
CROSSTALK_SPEF_palatka_ff ?= $(CROSSTALK_SIGNOFF_palatka)/parasitics/FF.spef
CROSSTALK_PARTITION_LIB_ss ?= $(CROSSTALK_PARTITION_VIEWS)/dematch_ss.lib
CROSSTALK_PARTITION_LIB_ff ?= $(CROSSTALK_PARTITION_VIEWS)/dematch_ff.lib

# Switch factors: a neighbour is faster below this share of the victim's
# edge, and the faster ones count from this share of its load.
CROSSTALK_FASTER ?= 0.8
CROSSTALK_SIGNIFICANT ?= 0.01

crosstalk_level = $(if $(filter flat,$(1)),palatka,$(1))

# crosstalk_session STEP LEVEL MODE CORNER SDC REPORTS [VARIABLES]
crosstalk_session = CROSSTALK_STEP=$(1) CROSSTALK_LEVEL=$(2) CROSSTALK_MODE=$(3) CROSSTALK_CORNER=$(4) CROSSTALK_SDC=$(5) \
    CROSSTALK_REPORTS=$(6) CROSSTALK_PATHS=$(CROSSTALK_PATHS) \
    CROSSTALK_NETLIST=$(CROSSTALK_NETLIST_$(call crosstalk_level,$(2))) \
    CROSSTALK_SPEF=$(CROSSTALK_SPEF_$(call crosstalk_level,$(2))_$(4)) \
    CROSSTALK_BOUND=$(CROSSTALK_OUT)/$(call crosstalk_level,$(2))/$(4) \
    CROSSTALK_PARTITION_LIB=$(CROSSTALK_PARTITION_LIB_$(4)) \
    CROSSTALK_PARTITION_NETLIST=$(CROSSTALK_NETLIST_dematch) \
    CROSSTALK_PARTITION_SPEF=$(CROSSTALK_SPEF_dematch_$(4)) \
    CROSSTALK_PARTITION_BOUND=$(CROSSTALK_OUT)/dematch/$(4) $(7) \
    sta -no_splash -threads $(CROSSTALK_THREADS) -exit scripts/crosstalk.tcl

# edges at SS, every mode's clocks at once
define crosstalk_edges_rule
$(CROSSTALK_OUT)/$(1)/edges.tsv: constraints/$(1)/flow.sdc $(CROSSTALK_NETLIST_$(1)) $(CROSSTALK_SPEF_$(1)_ss) scripts/crosstalk.tcl
	@mkdir -p $$(@D)
	$$(call crosstalk_session,edges,$(1),all,ss,$$<,$$(@D)) > $$(@D)/edges.log 2>&1 || { tail -5 $$(@D)/edges.log; false; }
endef
$(foreach level,dematch palatka,$(eval $(call crosstalk_edges_rule,$(level))))

# grounded parasitics per level and corner
$(foreach level,dematch palatka,$(foreach corner,ss ff,$(CROSSTALK_OUT)/$(level)/$(corner)/factors.txt)): \
$(CROSSTALK_OUT)/%/factors.txt: scripts/crosstalk.py
	python3 scripts/crosstalk.py rewrite --edges $(CROSSTALK_OUT)/$(*D)/edges.tsv \
	    --spef $(CROSSTALK_SPEF_$(*D)_$(*F)) --out $(@D) --faster $(CROSSTALK_FASTER) --significant $(CROSSTALK_SIGNIFICANT) \
	    > $(@D).log 2>&1 || { cat $(@D).log; false; }

$(foreach level,dematch palatka,$(foreach corner,ss ff,\
    $(eval $(CROSSTALK_OUT)/$(level)/$(corner)/factors.txt: $(CROSSTALK_OUT)/$(level)/edges.tsv $(CROSSTALK_SPEF_$(level)_$(corner)))))

CROSSTALK_SESSIONS = $(foreach level,$(CROSSTALK_LEVELS),$(foreach mode,$(CROSSTALK_MODES),\
    $(foreach corner,$(CROSSTALK_CORNERS),$(level)-$(mode)-$(corner))))
crosstalk_word = $(word $(2),$(subst -, ,$(1)))
crosstalk_sdc = constraints/$(call crosstalk_level,$(call crosstalk_word,$(1),1))/$(call crosstalk_word,$(1),2).sdc

# One session a level, mode and corner. A failing session still leaves its
# summary, and one that crashes leaves no verdict line, which fails below.
define crosstalk_session_rule
$(CROSSTALK_OUT)/sessions/$(1).txt: $(CROSSTALK_OUT)/dematch/$(call crosstalk_word,$(1),3)/factors.txt \
    $(if $(filter dematch,$(call crosstalk_word,$(1),1)),,$(CROSSTALK_OUT)/palatka/$(call crosstalk_word,$(1),3)/factors.txt) \
    scripts/crosstalk.tcl FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	-$$(call crosstalk_session,timing,$(word 1,$(subst -, ,$(1))),$(word 2,$(subst -, ,$(1))),$(word 3,$(subst -, ,$(1))),$(call crosstalk_sdc,$(1)),$$(@D)) \
	    > $$(@D)/$(1).log 2>&1
endef
$(foreach session,$(CROSSTALK_SESSIONS),$(eval $(call crosstalk_session_rule,$(session))))

crosstalk: $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK_OUT)/sessions/$(session).txt)
	@for level in dematch palatka; do for corner in $(CROSSTALK_CORNERS); do \
	    echo "$$level $$corner:"; sed 's/^/  /' $(CROSSTALK_OUT)/$$level/$$corner/factors.txt; done; done
	python3 scripts/crosstalk.py summary --out $(CROSSTALK_OUT)/summary.txt \
	    --sessions $(foreach session,$(CROSSTALK_SESSIONS),$(CROSSTALK_OUT)/sessions/$(session).txt) \
	    --victims dematch=$(CROSSTALK_OUT)/dematch/ss/victims.tsv \
	    $(if $(filter-out dematch,$(CROSSTALK_LEVELS)),palatka=$(CROSSTALK_OUT)/palatka/ss/victims.tsv)

# Each bad input must fail with its message.
CROSSTALK_CASES = tests/cases/crosstalk
crosstalk_bad = status=0; $(1) > $(CROSSTALK_OUT)/test/$(2).log 2>&1 || status=$$?; \
    test $$status -eq 1 && grep -q '$(3)' $(CROSSTALK_OUT)/test/$(2).log \
    && echo "$(2): fails as it should" || { cat $(CROSSTALK_OUT)/test/$(2).log; echo "$(2): not seen to fail with '$(3)'"; false; }

test-crosstalk:
	@mkdir -p $(CROSSTALK_OUT)/test
	@python3 scripts/crosstalk.py rewrite --edges $(CROSSTALK_CASES)/edges.tsv --spef $(CROSSTALK_CASES)/coupled.spef \
	    --out $(CROSSTALK_OUT)/test/coupled > $(CROSSTALK_OUT)/test/coupled.log 2>&1 \
	    && grep -q '^late  3 early -1: 1 sides' $(CROSSTALK_OUT)/test/coupled/factors.txt \
	    && grep -q '^2 \*2:1 0.0014$$' $(CROSSTALK_OUT)/test/coupled/late.spef \
	    && grep -q '^2 \*1:1 0.0006$$' $(CROSSTALK_OUT)/test/coupled/early.spef \
	    && echo "coupled: factors as they should be" || { echo "coupled: misread"; false; }
	@$(call crosstalk_bad,python3 scripts/crosstalk.py rewrite --edges $(CROSSTALK_CASES)/edges.tsv \
	    --spef $(CROSSTALK_CASES)/no_coupling.spef --out $(CROSSTALK_OUT)/test/no_coupling,no_coupling,holds no coupling capacitor)
	@$(call crosstalk_bad,python3 scripts/crosstalk.py rewrite --edges $(CROSSTALK_CASES)/unfinished_edges.tsv \
	    --spef $(CROSSTALK_CASES)/coupled.spef --out $(CROSSTALK_OUT)/test/unfinished_edges,unfinished_edges,no closing line)
	@$(call crosstalk_bad,python3 scripts/crosstalk.py rewrite --edges $(CROSSTALK_CASES)/edges.tsv \
	    --spef $(CROSSTALK_CASES)/missing.spef --out $(CROSSTALK_OUT)/test/missing_spef,missing_spef,missing)
	@$(call crosstalk_bad,python3 scripts/crosstalk.py summary \
	    --sessions $(CROSSTALK_CASES)/unfinished-func-ss.txt,unfinished_session,no verdict line)
	@$(call crosstalk_bad,$(call crosstalk_session,timing,dematch,func,ss,constraints/dematch/func.sdc,$(CROSSTALK_OUT)/test/no_bound,\
	    CROSSTALK_BOUND=$(CROSSTALK_CASES)/none),no_bound,FAIL missing $(CROSSTALK_CASES)/none/late.spef)

.PHONY: crosstalk test-crosstalk
