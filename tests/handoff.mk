# Hand-off views of both levels and their manifest, included by the root Makefile

HANDOFF_BUILD ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = ss tt ff

# The routed layouts and reports that ship. By default the layouts are
# remade first where they are out of date. Pointed at a saved copy of a
# routed layout and its reports, the hand-off ships that copy as it is.
HANDOFF_LAYOUT ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_IR ?= build/ir

handoff_views = $(HANDOFF_BUILD)/views
handoff_work = $(HANDOFF_BUILD)/work

# Rows of view|make target|script|stage|source. Copied views come straight
# from their source, the rest are written below.
handoff_level_rows = \
    $(1)/$(1).gds|final-$(1)|flow/gds.py|final|$(HANDOFF_LAYOUT)/$(1)/final.gds \
    $(1)/$(1).v|final-$(1)|flow/final.tcl|final|$(HANDOFF_LAYOUT)/$(1)/final.v \
    $(1)/$(1).spef|final-$(1)|flow/final.tcl|final|$(HANDOFF_LAYOUT)/$(1)/final.spef \
    $(1)/$(1)_chains.txt|final-$(1)|flow/spares.tcl|spares|$(HANDOFF_LAYOUT)/$(1)/chains.txt \
    $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc|-|-|committed|constraints/$(1)/$(mode).sdc) \
    $(1)/reports/func_power_instances.tsv|signoff|-|power|$(HANDOFF_SIGNOFF)/$(1)/power/instances.tsv \
    $(foreach rail,VDD VSS, \
        $(1)/reports/func_ir_$(rail).log|signoff|-|ir|$(HANDOFF_SIGNOFF)/$(1)/ir/$(rail).log \
        $(1)/reports/func_ir_$(rail).voltage.csv|signoff|-|ir|$(HANDOFF_SIGNOFF)/$(1)/ir/$(rail).voltage.csv \
        $(1)/reports/shift_ir_$(rail).voltage.csv|ir-shift-$(1)|flow/ir_shift.tcl|final|$(HANDOFF_IR)/$(1)/$(rail).voltage.csv) \
    $(1)/reports/shift_ir.txt|ir-shift-$(1)|flow/ir_shift.tcl|final|$(HANDOFF_IR)/$(1)/ir_shift.txt \
    $(1)/reports/shift_power.txt|ir-shift-$(1)|flow/ir_shift.tcl|final|$(HANDOFF_IR)/$(1)/shift_power.txt \
    $(1)/reports/shift_power.rpt|ir-shift-$(1)|flow/ir_shift.tcl|final|$(HANDOFF_IR)/$(1)/power.rpt \
    $(1)/reports/shift_power_srams.rpt|ir-shift-$(1)|flow/ir_shift.tcl|final|$(HANDOFF_IR)/$(1)/power_srams.rpt

handoff_partition_rows = \
    dematch/dematch.lef|abstract|flow/abstract.tcl|final|$(HANDOFF_LAYOUT)/dematch/views/dematch.lef \
    $(foreach corner,$(HANDOFF_CORNERS), \
        dematch/dematch_$(corner).lib|abstract|flow/abstract.tcl|final|$(HANDOFF_LAYOUT)/dematch/views/dematch_$(corner).lib)

HANDOFF_COPIES = $(foreach level,$(LEVELS),$(call handoff_level_rows,$(level))) $(handoff_partition_rows)

HANDOFF_WRITTEN = \
    palatka/palatka.lef|handoff|scripts/handoff_views.tcl|final|$(HANDOFF_LAYOUT)/palatka/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS), \
        palatka/palatka_$(corner).lib|handoff|scripts/handoff_views.tcl|final|$(HANDOFF_LAYOUT)/palatka/final.odb) \
    $(foreach level,$(LEVELS), \
        $(level)/reports/power_ir.txt|handoff|scripts/handoff_manifest.py|reports|$(HANDOFF_SIGNOFF)/$(level)/report.json)

HANDOFF_ROWS = $(HANDOFF_COPIES) $(HANDOFF_WRITTEN)
row_field = $(word $(2),$(subst |, ,$(1)))
HANDOFF_FILES = $(foreach row,$(HANDOFF_ROWS),$(handoff_views)/$(call row_field,$(row),1))

# copies
define handoff_copy
$(handoff_views)/$(call row_field,$(1),1): $(call row_field,$(1),5)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach row,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(row))))

# The scan stitching writes the chains beside the layout.
$(HANDOFF_LAYOUT)/%/chains.txt: $(HANDOFF_LAYOUT)/%/final.odb ;

# Reports come only from runs of their own. A missing one stops the
# hand-off here instead of leaving a hole in it.
HANDOFF_REPORTS = $(sort $(filter $(HANDOFF_SIGNOFF)/% $(HANDOFF_IR)/%, \
    $(foreach row,$(HANDOFF_ROWS),$(call row_field,$(row),5)) \
    $(foreach level,$(LEVELS),$(HANDOFF_IR)/$(level)/ir_shift.txt $(HANDOFF_IR)/$(level)/shift_power.txt)))

$(HANDOFF_REPORTS):
	@echo "missing report $@, written by make $(if $(filter $(HANDOFF_IR)/%,$@),ir-shift-$(firstword $(subst /, ,$(patsubst $(HANDOFF_IR)/%,%,$@))),signoff)"; false

# The top's own LEF and Liberty, one corner a session, without the port
# drivers, as for the partition
$(handoff_views)/palatka/palatka.lef: private NUM_THREADS = $(HANDOFF_THREADS)
$(handoff_views)/palatka/palatka.lef: $(HANDOFF_LAYOUT)/palatka/final.odb scripts/handoff_views.tcl
	@mkdir -p $(@D) $(handoff_work)
	$(call run_layout,palatka,scripts/handoff_views.tcl,$(handoff_work)/palatka_lef.log,VIEW=lef VIEW_OUT=$@ LAYOUT_DB=$<)
	test -s $@

$(handoff_views)/palatka/palatka_%.lib: private NUM_THREADS = $(HANDOFF_THREADS)
$(handoff_views)/palatka/palatka_%.lib: $(HANDOFF_LAYOUT)/palatka/final.odb $(HANDOFF_LAYOUT)/palatka/final.spef \
        $(HANDOFF_LAYOUT)/dematch/views/dematch_%.lib scripts/handoff_views.tcl $(FLOW_SDC_palatka) | $(SRAM_VIEWS)
	@mkdir -p $(@D) $(handoff_work)
	$(call run_layout,palatka,scripts/handoff_views.tcl,$(handoff_work)/palatka_$*.log,VIEW=$* VIEW_OUT=$@ \
	    LAYOUT_DB=$< LAYOUT_SPEF=$(word 2,$^) PARTITION_VIEWS=$(HANDOFF_LAYOUT)/dematch/views PORT_DRIVERS=0)
	$(call check_log,$(handoff_work)/palatka_$*.log)
	test -s $@

# Power and IR of both workloads, refused where a report is missing or
# belongs to another layout
$(handoff_views)/%/reports/power_ir.txt: $(HANDOFF_SIGNOFF)/%/report.json $(HANDOFF_LAYOUT)/%/final.def \
        $(HANDOFF_LAYOUT)/%/final.odb $(HANDOFF_IR)/%/ir_shift.txt $(HANDOFF_IR)/%/shift_power.txt scripts/handoff_manifest.py
	@mkdir -p $(@D)
	python3 scripts/handoff_manifest.py reports --level $* --signoff-report $< --layout-def $(word 2,$^) \
	    --layout-db $(word 3,$^) --shift-folder $(HANDOFF_IR)/$* --out $@

$(handoff_views)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py write --folder $(handoff_views) \
	    --signoff $(foreach level,$(LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json) \
	    --rows $(foreach row,$(HANDOFF_ROWS),'$(row)')

handoff: $(handoff_views)/manifest.tsv
	python3 scripts/handoff_manifest.py check --folder $(handoff_views)

handoff-check:
	python3 scripts/handoff_manifest.py check --folder $(handoff_views)

# The ship list from the layouts as they stand, without remaking them
HANDOFF_LAYOUT_FILES = $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_LAYOUT)/$(level)/,final.odb final.def final.v final.spef final.gds)) \
    $(addprefix $(HANDOFF_LAYOUT)/dematch/views/,dematch.lef $(foreach corner,$(HANDOFF_CORNERS),dematch_$(corner).lib))

handoff-as-built:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff $(addprefix -o ,$(HANDOFF_LAYOUT_FILES))

# handoff_expect_failure FOLDER LOG EXPECTED: the check must fail and name every fault
handoff_expect_failure = python3 scripts/handoff_manifest.py check --folder $(1) > $(2) 2>&1; status=$$?; cat $(2); \
    test $$status -eq 1 || { echo "exit $$status, 1 expected"; exit 1; }; \
    while read -r line; do grep -qxF "FAIL $$line" $(2) || { echo "missing: FAIL $$line"; exit 1; }; done < $(3)

HANDOFF_CASES = tests/cases/handoff

# A small hand-off with one view changed, one gone, one added and one
# manifest line cut short; a sign-off report without its IR check, run on
# another layout; shift IR with a line that does not parse. Then a copy of
# the real hand-off, hard-linked, with one view replaced.
test-handoff-check: $(handoff_views)/manifest.tsv
	@mkdir -p $(handoff_work)/test
	@$(call handoff_expect_failure,$(HANDOFF_CASES)/tampered,$(handoff_work)/test/tampered.log,$(HANDOFF_CASES)/tampered.expected)
	@python3 scripts/handoff_manifest.py reports --level dematch --signoff-report $(HANDOFF_CASES)/reports/report.json \
	    --layout-def $(HANDOFF_CASES)/reports/final.def --layout-db $(HANDOFF_CASES)/reports/final.def \
	    --shift-folder $(HANDOFF_CASES)/reports --out $(handoff_work)/test/power_ir.txt > $(handoff_work)/test/reports.log 2>&1; \
	    status=$$?; cat $(handoff_work)/test/reports.log; \
	    test $$status -eq 1 || { echo "exit $$status, 1 expected"; exit 1; }; \
	    while read -r line; do grep -qF "FAIL $$line" $(handoff_work)/test/reports.log || { echo "missing: FAIL $$line"; exit 1; }; \
	    done < $(HANDOFF_CASES)/reports.expected
	@rm -rf $(handoff_work)/test/copy
	cp -al $(handoff_views) $(handoff_work)/test/copy
	sed 's/-max 400 /-max 399 /' constraints/palatka/func.sdc > $(handoff_work)/test/func.sdc
	mv $(handoff_work)/test/func.sdc $(handoff_work)/test/copy/palatka/palatka_func.sdc
	@$(call handoff_expect_failure,$(handoff_work)/test/copy,$(handoff_work)/test/copy.log,$(HANDOFF_CASES)/copy.expected)
	rm -rf $(handoff_work)/test/copy
	@echo "test-handoff-check: every tampered input fails as it should"

.PHONY: handoff handoff-check handoff-as-built test-handoff-check
