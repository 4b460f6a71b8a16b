# Stuck-at fault simulation of the layout netlists, included by the root Makefile

FAULT_BUILD ?= build/fault
FAULT_THREADS ?= 4
FAULT_PATTERNS ?= 16384
FAULT_SEED ?= 1
FAULT_NETLIST_dematch ?= build/dematch/final.v
FAULT_NETLIST_palatka ?= build/palatka/final.v
FAULT_CHAINS_dematch ?= build/dematch/chains.txt
FAULT_CHAINS_palatka ?= build/palatka/chains.txt
FAULT_PARTITION_NETLIST ?= build/dematch/final.v
FAULT_PARTITION_CHAINS ?= build/dematch/chains.txt
FAULT_CASES = tests/cases/fault

FAULT_BIN = $(FAULT_BUILD)/bin/fault_sim
FAULT_SOURCES = $(wildcard tests/fault/*.cpp)
FAULT_HEADERS = $(wildcard tests/fault/*.h)
FAULT_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FAULT_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(FAULT_LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_TT_*.lib*))
FAULT_MACROS = $(foreach cell,$(SRAM_CELLS),$(FAULT_LIBERTY_DIR)/$(cell).lib)

$(FAULT_BIN): $(FAULT_SOURCES) $(FAULT_HEADERS)
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -pthread -Wall -Wextra -o $@ $(FAULT_SOURCES) -lz

fault_common = $(FAULT_BIN) $(addprefix --liberty ,$(FAULT_LIBERTY)) --threads $(FAULT_THREADS) \
    --patterns $(FAULT_PATTERNS) --seed $(FAULT_SEED)

# scan_en is low for the capture pulse. The resets are released through the
# load and asserted in one capture of eight.
fault_test_setup = --capture-hold scan_en=0 --reset rst_n --reset ring_rst_n

# The top holds the partition's clk and ring_clk low in test.
fault_options_dematch = --top dematch --netlist $(FAULT_NETLIST_dematch) --chains $(FAULT_CHAINS_dematch) \
    --hold clk=0 --hold ring_clk=0
fault_options_palatka = --top palatka --netlist $(FAULT_NETLIST_palatka) --chains $(FAULT_CHAINS_palatka) \
    --netlist $(FAULT_PARTITION_NETLIST) --block-chains dematch=$(FAULT_PARTITION_CHAINS)

# A chain file newer than its netlist means that a layout run is still going.
fault_fresh = test -f $(1) -a -f $(2) || { echo "$(1) or $(2) missing"; exit 1; }; \
    test ! $(1) -nt $(2) || { echo "$(1) is newer than $(2)"; exit 1; }

fault_inputs_dematch = $(call fault_fresh,$(FAULT_CHAINS_dematch),$(FAULT_NETLIST_dematch))
fault_inputs_palatka = $(call fault_fresh,$(FAULT_CHAINS_palatka),$(FAULT_NETLIST_palatka)); \
    $(call fault_fresh,$(FAULT_PARTITION_CHAINS),$(FAULT_PARTITION_NETLIST))

$(addprefix fault-,$(LEVELS)): fault-%: $(FAULT_BIN)
	@$(fault_inputs_$*)
	@mkdir -p $(FAULT_BUILD)/$*
	@$(fault_common) --level $* $(fault_options_$*) $(addprefix --macro-liberty ,$(FAULT_MACROS)) \
	    --capture-sdc constraints/$*/capture.sdc --shift-sdc constraints/$*/shift.sdc \
	    $(fault_test_setup) --unknown-flops bypass_reg \
	    --out $(FAULT_BUILD)/$* > $(FAULT_BUILD)/$*/run.log 2>&1 || { tail -20 $(FAULT_BUILD)/$*/run.log; exit 1; }
	@sed -n -e '/^level/,/^detected as built/p' -e '/^undetected faults by module/,/^  enable logic in all/p' \
	    $(FAULT_BUILD)/$*/report.txt

fault_case = $(fault_common) --level case --top case_top --netlist $(FAULT_CASES)/case.v \
    --macro-liberty $(FAULT_CASES)/case_ram.lib --chains $(FAULT_CASES)/chains.txt \
    --capture-sdc $(FAULT_CASES)/capture.sdc --shift-sdc $(FAULT_CASES)/shift.sdc \
    --hold clk=0 --capture-hold scan_en=0

fault_modules_case = $(fault_common) --level modules --top modules_top --chains $(FAULT_CASES)/modules_chains.txt \
    --capture-sdc $(FAULT_CASES)/capture.sdc --shift-sdc $(FAULT_CASES)/shift.sdc --capture-hold scan_en=0

fault_spares_case = $(fault_common) --level spare_case --top spares_top --netlist $(FAULT_CASES)/spares.v \
    --chains $(FAULT_CASES)/spares_chains.txt --capture-sdc $(FAULT_CASES)/capture.sdc \
    --shift-sdc $(FAULT_CASES)/shift.sdc --capture-hold scan_en=0

# The case must match its expected list, and a changed list must be reported
# as a mismatch (exit 1), not pass and not crash. The cells of the modules case
# must land in their expected modules, and a name that gives no module must
# fail the run and be listed. The spares case must give the figures of
# spares_report.txt, with the unused spares' faults out of the coverage.
test-fault: $(FAULT_BIN)
	@mkdir -p $(FAULT_BUILD)/case $(FAULT_BUILD)/case-changed
	@$(fault_case) --out $(FAULT_BUILD)/case --expect $(FAULT_CASES)/expected.txt > $(FAULT_BUILD)/case/run.log 2>&1 \
	    || { grep -E '^(mismatch|fault_sim)' $(FAULT_BUILD)/case/run.log; echo "case: expected list not met"; exit 1; }
	@grep -E '^fault_sim: all [0-9]+ faults as expected' $(FAULT_BUILD)/case/run.log
	@$(fault_case) --out $(FAULT_BUILD)/case-changed --expect $(FAULT_CASES)/expected_changed.txt \
	    > $(FAULT_BUILD)/case-changed/run.log 2>&1; status=$$?; \
	    grep -E '^(mismatch|fault_sim: [0-9]+ mismatches)' $(FAULT_BUILD)/case-changed/run.log; \
	    test $$status -eq 1 || { echo "case with a changed expected list: exit $$status, 1 expected"; exit 1; }; \
	    grep -qx 'mismatch: u_merge/A2 sa1 expected capture, simulated redundant' $(FAULT_BUILD)/case-changed/run.log \
	    || { echo "case with a changed expected list: the changed fault is not reported"; exit 1; }; \
	    echo "test-fault: the changed expected list is reported as a mismatch"
	@mkdir -p $(FAULT_BUILD)/modules $(FAULT_BUILD)/modules-unparsed
	@$(fault_modules_case) --netlist $(FAULT_CASES)/modules.v --out $(FAULT_BUILD)/modules \
	    > $(FAULT_BUILD)/modules/run.log 2>&1 || { tail -5 $(FAULT_BUILD)/modules/run.log; exit 1; }
	@grep -v "^#" $(FAULT_CASES)/modules_expected.txt | diff - $(FAULT_BUILD)/modules/modules.txt \
	    || { echo "modules case: cells placed in other modules than expected"; exit 1; }
	@grep -Eq '^  fan-in cells feeding enables only +1 +6 ' $(FAULT_BUILD)/modules/report.txt \
	    || { echo "modules case: the enable logic is not reported"; exit 1; }
	@echo "test-fault: every cell of the modules case is in its expected module"
	@$(fault_modules_case) --netlist $(FAULT_CASES)/modules_unparsed.v --out $(FAULT_BUILD)/modules-unparsed \
	    > $(FAULT_BUILD)/modules-unparsed/run.log 2>&1; status=$$?; \
	    grep -E '^fault_sim: .*give no module' $(FAULT_BUILD)/modules-unparsed/run.log; \
	    test $$status -ne 0 || { echo "modules case with a bad name: exit 0"; exit 1; }; \
	    grep -qx '  u_pack..out' $(FAULT_BUILD)/modules-unparsed/report.txt \
	    || { echo "modules case with a bad name: the name is not listed"; exit 1; }; \
	    echo "test-fault: the name that gives no module fails the run and is listed"
	@mkdir -p $(FAULT_BUILD)/spares
	@$(fault_spares_case) --out $(FAULT_BUILD)/spares > $(FAULT_BUILD)/spares/run.log 2>&1 \
	    || { tail -5 $(FAULT_BUILD)/spares/run.log; exit 1; }
	@while read -r pattern; do \
	    grep -Eq "$$pattern" $(FAULT_BUILD)/spares/report.txt || { echo "spares case: no line '$$pattern'"; exit 1; }; \
	    done < $(FAULT_CASES)/spares_report.txt
	@echo "test-fault: the spares' 24 faults stay out of the coverage and are counted in their own group"

.PHONY: test-fault $(addprefix fault-,$(LEVELS))
