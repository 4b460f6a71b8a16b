# Palatka-PSD: synthesis, layout to GDS, and the layout checks

SHELL := /bin/bash
NUM_THREADS ?= 8
LEVELS = dematch palatka

NETLIST_dematch ?= build/dematch/synth/dematch.v
NETLIST_palatka ?= build/palatka/synth/palatka.v
FLOW_SDC_dematch ?= constraints/dematch/flow.sdc
FLOW_SDC_palatka ?= constraints/palatka/flow.sdc

# The top's layout reads the placed partition as a block.
ABSTRACT = build/dematch/views
PARTITION_VIEWS = $(foreach view,dematch.lef dematch_ss.lib dematch_tt.lib dematch_ff.lib,$(ABSTRACT)/$(view))

# SRAM views for synthesis, layout and sign-off: copies of the kit's without
# the placeholder energy on their clock pins. The path is the real one,
# because the equivalence checker refuses a path through the build link.
SRAM_CELLS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
SRAM_VIEW_DIR := $(shell realpath -m build)/views/sram
SRAM_VIEWS = $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEW_DIR)/$(cell).lib)

include tools/tools.mk
include tools/layout.mk
include tests/units.mk
include tests/counts.mk
include tests/reset.mk
include tests/scan.mk
include tests/checks.mk
include tests/flat.mk
include tests/fault.mk
include tests/handoff.mk
include tests/long_nets.mk
include tests/eco.mk
include tests/crosstalk.mk

.DEFAULT_GOAL := layout

flow_common = flow/setup.tcl flow/procs.tcl flow/$(1)/settings.tcl $(FLOW_SDC_$(1)) $(SRAM_VIEWS) $(LAYOUT_SETTINGS) \
    $(if $(filter palatka,$(1)),$(PARTITION_VIEWS))
stage_inputs = flow/$(2).tcl $(if $(filter floorplan,$(2)),flow/$(1)/floorplan.tcl $(NETLIST_$(1)))

# Each stage keeps a hash of what it reads (scripts, settings, constraints and
# the previous database), rewritten only when the content changes, so a stage
# is redone on content and not on dates.
stamp = @mkdir -p $(@D); { cat $(filter-out FORCE,$^); echo '$(NUM_THREADS) $(layout_version)'; } \
    | sha256sum > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define stage_rules
build/$(1)/$(2).sha256: FORCE $(call flow_common,$(1)) $(call stage_inputs,$(1),$(2)) $(3)
	$$(stamp)

build/$(1)/$(2).odb: build/$(1)/$(2).sha256
	$$(call run_layout,$(1),flow/$(2).tcl,build/$(1)/$(2).log)
endef

define level_rules
$(eval $(call stage_rules,$(1),floorplan,))
$(eval $(call stage_rules,$(1),scan_swap,build/$(1)/floorplan.odb))
$(eval $(call stage_rules,$(1),tap,build/$(1)/scan_swap.odb))
$(eval $(call stage_rules,$(1),pdn,build/$(1)/tap.odb))
$(eval $(call stage_rules,$(1),place,build/$(1)/pdn.odb))
$(eval $(call stage_rules,$(1),scan_stitch,build/$(1)/place.odb))
$(eval $(call stage_rules,$(1),repair,build/$(1)/scan_stitch.odb))
$(eval $(call stage_rules,$(1),cts,build/$(1)/repair.odb tools/layout.mk))
$(eval $(call stage_rules,$(1),spares,build/$(1)/cts.odb))
$(eval $(call stage_rules,$(1),global_route,build/$(1)/spares.odb))
$(eval $(call stage_rules,$(1),route,build/$(1)/global_route.odb))
$(eval $(call stage_rules,$(1),eco,build/$(1)/route.odb))
$(eval $(call stage_rules,$(1),fill,build/$(1)/eco.odb))
$(eval $(call stage_rules,$(1),final,build/$(1)/fill.odb))

# The final stage writes its DEF and netlist beside the database.
build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef: build/$(1)/final.odb ;

# GDS: the routed DEF with the kit's cell layouts merged in
build/$(1)/final.gds: build/$(1)/final.def flow/gds.py $(if $(filter palatka,$(1)),build/dematch/final.gds $(ABSTRACT)/dematch.lef)
	LEVEL=$(1) DEF=$$< GDS=$$@ klayout -zz -r flow/gds.py > $$@.log 2>&1 || { tail -20 $$@.log; false; }

build/$(1)/$(1)-final.png: build/$(1)/final.def flow/picture.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $$@.log 2>&1

final-$(1): build/$(1)/final.gds build/$(1)/final.v build/$(1)/$(1)-final.png

build/$(1)/report.sha256: FORCE $(call flow_common,$(1)) flow/report.tcl build/$(1)/repair.odb
	$$(stamp)

build/$(1)/reports/summary.txt: build/$(1)/report.sha256
	$$(call run_layout,$(1),flow/report.tcl,build/$(1)/report.log)
	$$(call check_log,build/$(1)/report.log)
	cat $$@

build/$(1)/%.def: build/$(1)/%.odb flow/def.tcl
	$$(call run_layout,$(1),flow/def.tcl,build/$(1)/$$*.def.log,STAGE=$$*)

build/$(1)/%.v: build/$(1)/%.odb flow/netlist.tcl
	$$(call run_layout,$(1),flow/netlist.tcl,build/$(1)/$$*.v.log,STAGE=$$*)

build/$(1)/$(1).png: build/$(1)/repair.def flow/picture.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $$@.log 2>&1

# The placed design and the flow's settings against the floorplan and scan targets
check-$(1): build/$(1)/repair.def $(if $(filter palatka,$(1)),build/dematch/final.def)
	LEVEL=$(1) DEF=$$< PARTITION_DEF=build/dematch/final.def LEGAL=1 openroad -exit -no_splash scripts/check_floorplan.tcl | grep -E '^(ok|FAIL|note|check_floorplan)'; \
	    test $$$${PIPESTATUS[0]} -eq 0

layout-$(1): build/$(1)/reports/summary.txt build/$(1)/$(1).png check-$(1)

# The DEF for signoff run --early: placed, legal and with the chains
# stitched (CI, which stops at global placement, gives place.def)
early-def-$(1): build/$(1)/repair.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top, one corner a session, from the routed
# partition (CI takes them from the placed one, ABSTRACT_STAGE=repair). The
# port drivers stay out, or each arc would carry the driving cell's delay.
ABSTRACT_STAGE ?= final
ABSTRACT_SOURCE = build/dematch/$(ABSTRACT_STAGE).odb $(if $(filter final,$(ABSTRACT_STAGE)),build/dematch/final.spef)
$(ABSTRACT)/dematch.lef: $(ABSTRACT_SOURCE) flow/abstract.tcl | $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(call run_layout,dematch,flow/abstract.tcl,$(ABSTRACT)/lef.log,VIEW=lef PORT_DRIVERS=0 ABSTRACT_STAGE=$(ABSTRACT_STAGE))
$(ABSTRACT)/dematch_%.lib: $(ABSTRACT_SOURCE) flow/abstract.tcl | $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(call run_layout,dematch,flow/abstract.tcl,$(ABSTRACT)/$*.log,VIEW=$* PORT_DRIVERS=0 ABSTRACT_STAGE=$(ABSTRACT_STAGE))

abstract: $(PARTITION_VIEWS)

$(SRAM_VIEW_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py $< $@

sram-views: $(SRAM_VIEWS)

# The copy must refuse a view whose clock pin carries no energy
test-sram-views:
	@mkdir -p build/views
	python3 scripts/sram_views.py tests/cases/sram_views/clock_without_power.lib build/views/bad.lib \
	    > build/views/bad.log 2>&1; test $$? -eq 1
	grep -F 'clock pin clk has no internal power' build/views/bad.log

layout: layout-dematch layout-palatka

# CI: the partition through global placement, then its constraints and
# macros. The grid stage itself fails on an unconnected supply.
ci-layout: build/dematch/place.odb build/dematch/place.def
	$(call run_layout,dematch,flow/check_place.tcl,build/dematch/check_place.log)
	$(call check_log,build/dematch/check_place.log)
	LEVEL=dematch DEF=build/dematch/place.def openroad -exit -no_splash scripts/check_floorplan.tcl | grep -E '^(ok|FAIL|note|check_floorplan)'; \
	    test $${PIPESTATUS[0]} -eq 0

# The floorplan check must fail on a small bad floorplan, naming each fault
# The top's count of the block's SRAMs, on a partition DEF that lacks a lane table
test-check-block-srams: build/palatka/repair.def
	LEGAL=1 LEVEL=palatka DEF=$< PARTITION_DEF=tests/cases/check_floorplan/partition_five_srams.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > build/check_block_srams_bad.log 2>&1; test $$? -eq 1
	grep -qF 'FAIL 24 SRAMs in the block, 4 at the top and 4 x 5 in the partitions, 28 expected' build/check_block_srams_bad.log

test-check-floorplan:
	LEGAL=1 LEVEL=dematch DEF=tests/cases/check_floorplan/bad.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > build/check_floorplan_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qF "$$line" build/check_floorplan_bad.log || { echo "missing: $$line"; exit 1; }; done \
	    < tests/cases/check_floorplan/expected.txt
	grep -c '^FAIL' build/check_floorplan_bad.log

# Power at the typical corner, and the top's static IR drop fed at the bumps
build/%/reports/power.txt: build/%/repair.odb flow/power.tcl
	$(call run_layout,$*,flow/power.tcl,build/$*/power.log,CORNERS=tt)
	cat $@

ir-palatka: build/palatka/repair.odb build/dematch/reports/power.txt flow/ir.tcl
	$(call run_layout,palatka,flow/ir.tcl,build/palatka/ir.log,CORNERS=tt)
	$(call ir_summary,build/palatka/ir.log)

# Static IR in scan shift at each level, one line a rail, failing above the
# level's limit. The top's partitions draw the partition's measured shift
# power, so the top runs after it. IR_SHIFT_STAGE_<level>=repair takes the
# placed database with estimated wires.
IR_SHIFT_STAGE_dematch ?= final
IR_SHIFT_STAGE_palatka ?= final
ir_shift_inputs = build/$(1)/$(IR_SHIFT_STAGE_$(1)).odb $(if $(filter final,$(IR_SHIFT_STAGE_$(1))),build/$(1)/final.spef) \
    constraints/$(1)/shift.sdc signoff/$(1)-setup.toml signoff/$(1).limits.toml flow/ir_shift.tcl $(SRAM_VIEWS)

# ir_shift LEVEL OUT [VARIABLES]
ir_shift = mkdir -p $(2); \
    $(call run_layout,$(1),flow/ir_shift.tcl,$(2)/ir_shift.log,CORNERS=tt STAGE=$(IR_SHIFT_STAGE_$(1)) IR_OUT=$(2) $(3)); \
    status=$$?; grep -E '^ir_shift (pass|FAIL) ' $(2)/ir_shift.log; \
    test $$status -eq 0 && test $$(grep -cE '^ir_shift pass ' $(2)/ir_shift.log) -eq 2

ir-shift-dematch: $(call ir_shift_inputs,dematch)
	$(call ir_shift,dematch,build/ir/dematch)

ir-shift-palatka: $(call ir_shift_inputs,palatka) ir-shift-dematch
	$(call ir_shift,palatka,build/ir/palatka)

# The shift IR check must fail on the partition fed at one point a rail
test-ir-shift: $(call ir_shift_inputs,dematch)
	$(call ir_shift,dematch,build/ir/test-dematch,SOURCES=tests/cases/ir_shift/corner_feed.toml); test $$? -ne 0
	test $$(grep -cE '^ir_shift FAIL V(DD|SS):' build/ir/test-dematch/ir_shift.log) -eq 2

# Cells, cell area and power of each routed level by class (where each cell
# came from), from every stage's database and the level's sign-off run
BREAKDOWN_STAGES = floorplan scan_swap tap pdn place scan_stitch repair cts spares global_route route eco fill
BREAKDOWN_SIGNOFF ?= build/signoff
KIT_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
breakdown_lefs = $(KIT_LEFS) $(foreach cell,$(SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef) \
    $(if $(filter palatka,$(1)),$(ABSTRACT)/dematch.lef)

build/breakdown/%.json: $(foreach stage,$(BREAKDOWN_STAGES),build/%/$(stage).def) build/%/final.def scripts/cell_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/cell_breakdown.py --level $* --stages build/$* $(addprefix --lef ,$(call breakdown_lefs,$*)) \
	    --power $(BREAKDOWN_SIGNOFF)/$*/power/instances.tsv --report $(BREAKDOWN_SIGNOFF)/$*/report.json \
	    --json $@ > build/breakdown/$*.txt || { cat build/breakdown/$*.txt; false; }
	cat build/breakdown/$*.txt

breakdown: build/breakdown/dematch.json build/breakdown/palatka.json
	python3 scripts/cell_breakdown.py --block $^ | tee build/breakdown/block.txt

# The spare and its tie cell of the small case must be counted apart, and
# the breakdown must refuse a power table that names a cell of no stage.
BREAKDOWN_TEST ?= build/breakdown/test
test-breakdown:
	rm -rf $(BREAKDOWN_TEST) && mkdir -p $(BREAKDOWN_TEST)
	for stage in $(BREAKDOWN_STAGES); do cp tests/cases/cell_breakdown/stage.def $(BREAKDOWN_TEST)/$$stage.def; done
	cp tests/cases/cell_breakdown/spares.def $(BREAKDOWN_TEST)/spares.def
	cp tests/cases/cell_breakdown/final.def $(BREAKDOWN_TEST)/final.def
	python3 scripts/cell_breakdown.py --level tiny --stages $(BREAKDOWN_TEST) --lef tests/cases/cell_breakdown/cells.lef \
	    --power tests/cases/cell_breakdown/power.tsv --report tests/cases/cell_breakdown/report.json \
	    --json $(BREAKDOWN_TEST)/good.json > $(BREAKDOWN_TEST)/good.txt
	grep -F 'placed logic cells (taps, end caps, fill and macros apart): 5' $(BREAKDOWN_TEST)/good.txt
	grep -F 'placed logic cells without spares and their tie cells: 3' $(BREAKDOWN_TEST)/good.txt
	grep -E '^hold cells +1 ' $(BREAKDOWN_TEST)/good.txt
	grep -E '^spares +2 +0\.1 ' $(BREAKDOWN_TEST)/good.txt
	grep -E '^ties and taps +1 ' $(BREAKDOWN_TEST)/good.txt
	python3 scripts/cell_breakdown.py --level tiny --stages $(BREAKDOWN_TEST) --lef tests/cases/cell_breakdown/cells.lef \
	    --power tests/cases/cell_breakdown/power_unknown.tsv --report tests/cases/cell_breakdown/report.json \
	    --json $(BREAKDOWN_TEST)/bad.json > $(BREAKDOWN_TEST)/bad.log 2>&1; test $$? -eq 1
	grep -F 'hold9 is in no stage' $(BREAKDOWN_TEST)/bad.log

# Cell power of each level by kind of cell, the spare flops with their share
# of the clock tree, from the level's sign-off run and the DEF it read. The
# targets depend on sign-off's outputs only, so that they never start a
# layout. POWER_CLASSES_BUILD may name another release's build folder, and
# POWER_CLASSES_BEFORE a folder with that release's dematch.json and
# palatka.json, to print the two side by side.
POWER_CLASSES_BUILD ?= build
POWER_CLASSES_OUT ?= build/power-classes
POWER_CLASSES_BEFORE ?=
power_classes_run = $(POWER_CLASSES_BUILD)/signoff/$(1)
power_classes_lefs = $(KIT_LEFS) $(foreach cell,$(SRAM_CELLS),$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef) \
    $(if $(filter palatka,$(1)),$(POWER_CLASSES_BUILD)/dematch/views/dematch.lef)
power_classes_liberty = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_TT_*.lib*) \
    $(foreach cell,$(SRAM_CELLS),$(POWER_CLASSES_BUILD)/views/sram/$(cell).lib) \
    $(if $(filter palatka,$(1)),$(POWER_CLASSES_BUILD)/dematch/views/dematch_tt.lib)

$(POWER_CLASSES_OUT)/%.json: $(POWER_CLASSES_BUILD)/signoff/%/power/instances.tsv $(POWER_CLASSES_BUILD)/signoff/%/report.json \
    scripts/power_classes.py scripts/cell_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/power_classes.py --level $* --def $(call power_classes_run,$*)/layout/final.def \
	    $(addprefix --lef ,$(call power_classes_lefs,$*)) \
	    $(addprefix --liberty ,$(call power_classes_liberty,$*)) --spef $(call power_classes_run,$*)/parasitics/TT.spef \
	    --power $(call power_classes_run,$*)/power/instances.tsv --report $(call power_classes_run,$*)/report.json \
	    $(if $(filter palatka,$*),--partition $(POWER_CLASSES_OUT)/dematch.json) \
	    --json $@ > $(@:.json=.txt) || { cat $(@:.json=.txt); false; }
	cat $(@:.json=.txt)

$(POWER_CLASSES_OUT)/palatka.json: $(POWER_CLASSES_OUT)/dematch.json

power-classes: $(POWER_CLASSES_OUT)/dematch.json $(POWER_CLASSES_OUT)/palatka.json
	python3 scripts/power_classes.py --block $^ \
	    $(if $(POWER_CLASSES_BEFORE),--before $(POWER_CLASSES_BEFORE)/dematch.json $(POWER_CLASSES_BEFORE)/palatka.json) \
	    | tee $(POWER_CLASSES_OUT)/block.txt

# The small case's spare flop must take its share of the tree, and a
# report whose power the classes do not add up to must fail.
POWER_CLASSES_TEST ?= build/power-classes/test
power_classes_case = python3 scripts/power_classes.py --level tiny --def tests/cases/power_classes/tiny.def \
    --lef tests/cases/power_classes/cells.lef --liberty tests/cases/power_classes/cells.lib \
    --spef tests/cases/power_classes/tiny.spef --power tests/cases/power_classes/power.tsv
test-power-classes:
	rm -rf $(POWER_CLASSES_TEST) && mkdir -p $(POWER_CLASSES_TEST)
	$(power_classes_case) --report tests/cases/power_classes/report.json --json $(POWER_CLASSES_TEST)/good.json \
	    > $(POWER_CLASSES_TEST)/good.txt
	grep -E '^clock tree buffers and inverters +2 .* 2\.700 ' $(POWER_CLASSES_TEST)/good.txt
	grep -E '^spare flops and their clock share +1 .* 0\.700 ' $(POWER_CLASSES_TEST)/good.txt
	grep -F 'their share of the tree 0.600 mW by load capacitance (0.767 mW by load count)' $(POWER_CLASSES_TEST)/good.txt
	$(power_classes_case) --report tests/cases/power_classes/report_total.json --json $(POWER_CLASSES_TEST)/bad.json \
	    > $(POWER_CLASSES_TEST)/bad.log 2>&1; test $$? -eq 1
	grep -F "classes add up to 4.582000 mW against sign-off's cell power 4.682000 mW" $(POWER_CLASSES_TEST)/bad.log

.PHONY: power-classes test-power-classes

# The project's own checks, each with its bad input, and the hand-off. They
# run on past a failure, so that one miss hides no other, and the target
# still fails.
OWN_CHECKS = units count-units test-count-mutants test-count-flag-proof bench-random-start checks-dematch checks-palatka spares-dematch spares-palatka \
    scan scan-sdf ir-shift-palatka flat-timing clocked-registers fault-dematch fault-palatka reset-release \
    test-checks test-scan-bad test-ir-shift test-flat-timing test-clocked-registers test-fault \
    test-bench-random-start test-reset-bad test-breakdown test-clock-gate-test-enable test-check-block-srams test-long-nets test-crosstalk \
    test-spare-gates eco-open-gate test-eco-open-gate \
    handoff test-handoff-check breakdown power-classes test-power-classes crosstalk

own-checks:
	$(MAKE) -k $(OWN_CHECKS)
	$(MAKE) long-nets LONG_NET_SLEWS=1

# Sign-off from the committed files: both levels to GDS, the sign-off
# command on the partition and then on the top, whose levels check and power
# read the partition's run, then the own checks. One whole sign-off runs at
# a time.
SIGNOFF_JOBS ?= 8
signoff: final-dematch final-palatka
	signoff run signoff/dematch.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/dematch
	signoff run signoff/palatka.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/palatka
	$(MAKE) own-checks

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# The project's test command
ci:
	bash scripts/ci.sh

.PHONY: ci cases signoff own-checks layout abstract breakdown test-breakdown test-check-block-srams sram-views ci-layout test-check-floorplan ir-palatka \
    ir-shift-dematch ir-shift-palatka test-ir-shift test-sram-views \
    $(foreach level,$(LEVELS),layout-$(level) check-$(level) early-def-$(level) final-$(level))

