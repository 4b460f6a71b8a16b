# Synthesis and equivalence with gatesyn and eqcheck, included by the root Makefile.
#
#   make synth-dematch       build/dematch/synth/dematch.v
#   make synth-palatka       build/palatka/synth/palatka.v (dematch a black box, or DEMATCH_LIB)
#   make eq-dematch          proves EQ_NETLIST_dematch (default: the synthesized netlist) against the RTL
#   make lanes               dematch at BOTTOM_LANES = 1 to 4, cell counts in build/dematch/lanes/counts.txt

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 8
SYNTH_VT ?= RVT LVT
SYNTH_EFFORT ?= medium
EQ_BUDGET_S ?= 1800
LEVELS = dematch palatka

lib_dir = $(PLATFORM_DIR)/lib/NLDM
BUILD_REAL := $(shell realpath -m build)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# Libraries at SS, as tools/synth.tcl reads them. The checker takes every flavour, since
# repair in the layout may use any of them.
EQ_VT ?= RVT LVT SLVT
cell_libs = $(foreach vt,$(1), \
    $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

dematch_MACROS = fakeregfile_64x64 fakeram7_256x32 fakeram_256x64 fakeram7_128x64
dematch_BLACKBOXES =
dematch_CLOCKS = clk ring_clk scan_clk
# The partition's enable registers (2,216 of its 6,061 flops in release 1.0) were clocked
# every cycle and drew 2.2 mW: synthesis puts them behind clock gates.
dematch_CLOCK_GATE = ICGx1_ASAP7_75t_R
dematch_EQ_CLOCK_GATES = as_enables

# The top takes dematch as a black box until the partition's Liberty view exists.
DEMATCH_LIB ?=
DEMATCH_LEF ?=
palatka_MACROS = fakeregfile_128x64
palatka_BLACKBOXES = $(if $(DEMATCH_LIB),,dematch)
palatka_CLOCKS = clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4
# The top's registers are mostly the demapper's free-running pipeline, with 339 enable
# flops of 5,874, so it takes no inferred gates.
palatka_CLOCK_GATE =
palatka_EQ_CLOCK_GATES = as_cells

macro_libs = $(foreach cell,$($(1)_MACROS),$(SRAM_VIEW_DIR)/$(cell).lib) $(if $(filter palatka,$(1)),$(DEMATCH_LIB))
macro_lefs = $(foreach cell,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(cell).lef) $(if $(filter palatka,$(1)),$(DEMATCH_LEF))

# A stamp holds the hash of everything that synthesis reads, and is rewritten only when that
# changes, so the netlist is rebuilt on content and not on dates.
define synth_rules
build/$(1)/synth/inputs.sha256: FORCE $(filter $(SRAM_VIEW_DIR)/%,$(call macro_libs,$(1)))
	@mkdir -p $$(@D)
	@{ cat $(call design_files,$(1)) designs/$(1).json constraints/$(1)/flow.sdc tools/synth.tcl tools/tools.mk \
	   tools/clock_gate_test_enable.py $(call macro_libs,$(1)); \
	   echo '$(SYNTH_VT) $(SYNTH_EFFORT) $(DEMATCH_LIB) $($(1)_CLOCK_GATE) $(shell $(GATESYN) --version)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	printf '%s\n' $(call design_files,$(1)) > build/$(1)/synth/files.f
	$(call run_synth,$(1),build/$(1)/synth,build/$(1)/synth/files.f)

synth-$(1): build/$(1)/synth/$(1).v

EQ_NETLIST_$(1) ?= build/$(1)/synth/$(1).v

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down. scan_out leaves both sides, since scan
# stitching rewires it.
eq-$(1): $$(EQ_NETLIST_$(1))
	mkdir -p $(BUILD_REAL)/$(1)/eq
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(call cell_libs,$(EQ_VT)) $(call macro_libs,$(1))) \
	    $(addprefix --blackbox ,$($(1)_BLACKBOXES)) --remove-port scan_out --threads $(SYNTH_THREADS) \
	    --findings $(BUILD_REAL)/$(1)/eq/findings.txt -o $(BUILD_REAL)/$(1)/eq/reference.v $(call design_files,$(1)) \
	    > $(BUILD_REAL)/$(1)/eq/reference.log 2>&1
	python3 tools/eqcheck/drop_port.py $(1) scan_out < $$(EQ_NETLIST_$(1)) > $(BUILD_REAL)/$(1)/eq/netlist.v
	sed -e 's|@TOP@|$(1)|' \
	    -e "s|@LIBS@|$(foreach lib,$(call cell_libs,$(EQ_VT)) $(call macro_libs,$(1)),'$(lib)',)|" -e 's|,\]|]|' \
	    -e "s|@CLOCKS@|$(foreach clock,$($(1)_CLOCKS),'$(clock)',)|" -e 's|,\]|]|' \
	    -e 's|@BUDGET@|$(EQ_BUDGET_S)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' -e 's|@CLOCK_GATES@|$($(1)_EQ_CLOCK_GATES)|' \
	    tools/eqcheck/job.yaml.in > $(BUILD_REAL)/$(1)/eq/job.yaml
	cd $(BUILD_REAL)/$(1) && $(EQCHECK) --config eq/job.yaml
endef

# gatesyn ties the test enable of the clock gates that it infers low, so a level
# with inferred gates has them wired to scan_en after synthesis, or its gated
# registers would not shift.
run_synth = { PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_VT='$(SYNTH_VT)' SYNTH_EFFORT=$(SYNTH_EFFORT) \
    SYNTH_MACRO_LIBS='$(call macro_libs,$(1))' SYNTH_MACRO_LEFS='$(call macro_lefs,$(1))' \
    SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' SYNTH_CLOCK_GATE='$($(1)_CLOCK_GATE)' SYNTH_SDC=constraints/$(1)/flow.sdc \
    $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; false; }; } \
    $(if $($(1)_CLOCK_GATE),&& python3 tools/clock_gate_test_enable.py $(2)/$(1).v)

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Cell counts of the partition at each lane setting, on a copy of the package.
LANE_SETTINGS = 1 2 3 4

lanes: $(foreach lanes,$(LANE_SETTINGS),build/dematch/lanes/$(lanes)/dematch.v)
	for lanes in $(LANE_SETTINGS); do \
	    printf '%s ' $$lanes; tools/cell_counts.sh build/dematch/lanes/$$lanes/cells.txt; \
	done > build/dematch/lanes/counts.txt
	cat build/dematch/lanes/counts.txt

build/dematch/lanes/%/dematch.v: build/dematch/synth/inputs.sha256
	mkdir -p $(@D)
	sed -e 's/BOTTOM_LANES = [0-9]*;/BOTTOM_LANES = $*;/' rtl/palatka_pkg.sv > $(@D)/palatka_pkg.sv
	printf '%s\n' $(patsubst rtl/palatka_pkg.sv,$(@D)/palatka_pkg.sv,$(call design_files,dematch)) > $(@D)/files.f
	$(call run_synth,dematch,$(@D),$(@D)/files.f)

# The test-enable step must refuse a gate whose SE is not tied low and a tie-low cell
# that it cannot read, and must remove a tie-low cell left without a load.
SYNTH_TEST_BUILD ?= build/synth-test
synth_test_cases = tests/cases/clock_gate_test_enable

test-clock-gate-test-enable:
	@mkdir -p $(SYNTH_TEST_BUILD)
	cp $(synth_test_cases)/good.v $(SYNTH_TEST_BUILD)/good.v
	python3 tools/clock_gate_test_enable.py $(SYNTH_TEST_BUILD)/good.v
	grep -q 'clockgate$$_1 (.GCLK(g1), .CLK(clk), .ENA(e1), .SE(scan_en));' $(SYNTH_TEST_BUILD)/good.v
	grep -q 'u_icg (.GCLK(g0), .CLK(clk), .ENA(e0), .SE(scan_en));' $(SYNTH_TEST_BUILD)/good.v
	cp $(synth_test_cases)/last_load.v $(SYNTH_TEST_BUILD)/last_load.v
	python3 tools/clock_gate_test_enable.py $(SYNTH_TEST_BUILD)/last_load.v > $(SYNTH_TEST_BUILD)/last_load.log
	grep -Fx 'clock_gate_test_enable: 1 tie-low cells without a load removed' $(SYNTH_TEST_BUILD)/last_load.log
	! sed '/^\/\//d' $(SYNTH_TEST_BUILD)/last_load.v | grep -E 'tie_gate|gate_low'
	grep -Fq 'wire shared_low;' $(SYNTH_TEST_BUILD)/last_load.v
	grep -Fq 'tie_shared (.L(shared_low));' $(SYNTH_TEST_BUILD)/last_load.v
	yosys -q -p 'read_verilog -noautowire $(SYNTH_TEST_BUILD)/last_load.v'
	cp $(synth_test_cases)/bad.v $(SYNTH_TEST_BUILD)/bad.v
	python3 tools/clock_gate_test_enable.py $(SYNTH_TEST_BUILD)/bad.v > $(SYNTH_TEST_BUILD)/bad.log 2>&1; test $$? -eq 1
	grep -F 'SE is on e0, which no tie-low cell drives' $(SYNTH_TEST_BUILD)/bad.log
	cp $(synth_test_cases)/bad_tie.v $(SYNTH_TEST_BUILD)/bad_tie.v
	python3 tools/clock_gate_test_enable.py $(SYNTH_TEST_BUILD)/bad_tie.v > $(SYNTH_TEST_BUILD)/bad_tie.log 2>&1; test $$? -eq 1
	grep -F 'tie: cannot read the output of tie-low cell' $(SYNTH_TEST_BUILD)/bad_tie.log

.PHONY: FORCE lanes test-clock-gate-test-enable $(foreach level,$(LEVELS),synth-$(level) eq-$(level))
FORCE:

# Release 2.1's registered full flags against the combinational compare
include tools/eqcheck/dealer_flag.mk
