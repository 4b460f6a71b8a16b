# Gate-level scan checks on the layout netlists, included after tests/units.mk

SCAN_BUILD ?= build/scan
SCAN_THREADS ?= 3
SCAN_TIMEOUT ?= 1800
SCAN_SEED ?= 1
SCAN_STAGE ?= final
SCAN_NETLIST_dematch ?= build/dematch/$(SCAN_STAGE).v
SCAN_NETLIST_palatka ?= build/palatka/$(SCAN_STAGE).v
SCAN_PARTITION_NETLIST ?= build/dematch/final.v
SCAN_CHAINS_dematch ?= build/dematch/chains.txt
SCAN_CHAINS_palatka ?= build/palatka/chains.txt
SCAN_CELL_LIBRARIES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
SCAN_CASES = tests/cases/scan

# Chain tables and cell aliases are made on every run, because the layout
# can change under them. A missing netlist or chain file fails here.
scan_tables_dematch = python3 tests/scan/chains.py --chains $(1) --netlist $(2) \
    --kit $(CELL_MODELS) --out $(3)
scan_tables_palatka = python3 tests/scan/chains.py --chains $(1) --netlist $(2) \
    --partition-chains $(SCAN_CHAINS_dematch) --partition-netlist $(SCAN_PARTITION_NETLIST) --partitions 4 \
    --package rtl/palatka_pkg.sv --kit $(CELL_MODELS) --out $(3)

scan_sources_dematch = $(1)
scan_sources_palatka = $(1) $(SCAN_PARTITION_NETLIST)

# scan_sim LEVEL CHAINS NETLIST FOLDER PLUSARGS
# The bench must exit 0 and print its closing counts and BENCH PASS within the time-out.
scan_sim = mkdir -p $(4) && $(call scan_tables_$(1),$(2),$(3),$(4)) > $(4)/tables.log 2>&1 \
    || { cat $(4)/tables.log; exit 1; }; \
    cat $(4)/tables.log; \
    start=$$(date +%s); \
    timeout $(SCAN_TIMEOUT) $(call run_sim_args,scan_tb,+incdir+$(4) rtl/palatka_pkg.sv $(call scan_sources_$(1),$(3)) \
        $(MACRO_MODELS) tests/scan/scan_harness_$(1).sv tests/scan/scan_tb.sv,$(SCAN_CELL_LIBRARIES) $(4)/cell_aliases.v,\
        +seed=$(SCAN_SEED) $(5),$(4)/sim.log); \
    status=$$?; echo "$(4): exit $$status after $$(( $$(date +%s) - start )) s"; \
    grep -E '^(scan |FAIL)' $(4)/sim.log; \
    $(call bench_verdict,$(4)/sim.log) && test $$status -eq 0

SCAN_LEVELS = dematch palatka

$(addprefix scan-,$(SCAN_LEVELS)): scan-%:
	@$(call scan_sim,$*,$(SCAN_CHAINS_$*),$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/shift,+test=shift)

$(addprefix xscan-,$(SCAN_LEVELS)): xscan-%:
	@$(call scan_sim,$*,$(SCAN_CHAINS_$*),$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/unknown,+test=unknown)

# Load, capture and unload with the staggered clocks against one clock for all
capture-palatka:
	@$(call scan_sim,palatka,$(SCAN_CHAINS_palatka),$(SCAN_NETLIST_palatka),$(SCAN_BUILD)/palatka/capture,+test=capture)

scan: scan-dematch xscan-dematch scan-palatka xscan-palatka capture-palatka

# scan_bad LEVEL CASE PLUSARGS EXPECTED
# The check must fail on the faulty copy, and for the expected reason.
scan_bad = folder=$(SCAN_BUILD)/bad/$(1)-$(2); mkdir -p $$folder; \
    python3 tests/scan/bad_case.py $(SCAN_CASES)/$(2).txt --chains $(SCAN_CHAINS_$(1)) --netlist $(SCAN_NETLIST_$(1)) \
        --out-chains $$folder/chains.txt --out-netlist $$folder/netlist.v || exit 1; \
    ( $(call scan_sim,$(1),$$folder/chains.txt,$$folder/netlist.v,$$folder,$(3)) ) > $$folder/make.log 2>&1 \
        && { tail $$folder/make.log; echo "$(1) $(2): the check passed on a bad input"; exit 1; }; \
    $(call scan_expected,$(1) $(2),$$folder,$(4))

# scan_expected NAME FOLDER EXPECTED
scan_expected = grep -qx 'BENCH FAIL' $(2)/sim.log && grep -qE '$(3)' $(2)/sim.log \
        || { tail $(2)/make.log; echo "$(1): no BENCH FAIL with '$(3)'"; exit 1; }; \
    grep -m 4 -E '^(FAIL|scan )' $(2)/sim.log; echo "$(1): failed as expected"

scan-bad-dematch-swapped_flops scan-bad-palatka-swapped_flops: scan-bad-%-swapped_flops:
	@$(call scan_bad,$*,swapped_flops,+test=shift,^FAIL shift .* position 10[01] .*)

scan-bad-dematch-moved_flop:
	@$(call scan_bad,dematch,moved_flop,+test=shift,output bits wrong for length)

scan-bad-dematch-open_scan_input scan-bad-palatka-open_scan_input: scan-bad-%-open_scan_input:
	@$(call scan_bad,$*,open_scan_input,+test=unknown,unknown bits in the unload)

scan-bad-palatka-early_scan_en:
	@folder=$(SCAN_BUILD)/bad/palatka-early_scan_en; mkdir -p $$folder; \
	    ( $(call scan_sim,palatka,$(SCAN_CHAINS_palatka),$(SCAN_NETLIST_palatka),$$folder,\
	        +test=capture $$(grep -v '^#' $(SCAN_CASES)/early_scan_en.args)) ) > $$folder/make.log 2>&1 \
	        && { tail $$folder/make.log; echo "palatka early_scan_en: the check passed on a bad input"; exit 1; }; \
	    $(call scan_expected,palatka early_scan_en,$$folder,captured bits differ)

SCAN_BAD = dematch-swapped_flops dematch-moved_flop dematch-open_scan_input \
    palatka-swapped_flops palatka-open_scan_input palatka-early_scan_en

test-scan-bad: $(addprefix scan-bad-,$(SCAN_BAD))

scan-%: SIM_THREADS = $(SCAN_THREADS)
xscan-%: SIM_THREADS = $(SCAN_THREADS)
capture-palatka: SIM_THREADS = $(SCAN_THREADS)

.PHONY: scan capture-palatka test-scan-bad $(addprefix scan-bad-,$(SCAN_BAD)) $(addprefix scan-,$(SCAN_LEVELS)) $(addprefix xscan-,$(SCAN_LEVELS))
