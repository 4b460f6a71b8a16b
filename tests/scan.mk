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
SCAN_LOADS ?= 8
SCAN_SDF_LOADS ?= 2
SCAN_SPEF_dematch ?= build/dematch/final.spef
SCAN_SPEF_palatka ?= build/palatka/final.spef
SCAN_PARTITION_SPEF ?= build/dematch/final.spef

# Chain tables and cell aliases are made on every run, because the layout
# can change under them. A missing netlist or chain file fails here.
scan_tables_dematch = python3 tests/scan/chains.py --chains $(1) --netlist $(2) --clock-port scan_clk \
    --kit $(CELL_MODELS) --out $(3)
scan_tables_palatka = python3 tests/scan/chains.py --chains $(1) --netlist $(2) --clock-port scan_clk \
    --partition-chains $(SCAN_CHAINS_dematch) --partition-netlist $(SCAN_PARTITION_NETLIST) --partitions 4 \
    --package rtl/palatka_pkg.sv --kit $(CELL_MODELS) --out $(3)

scan_sources_dematch = $(1)
scan_sources_palatka = $(1) $(SCAN_PARTITION_NETLIST)

scan_files = +incdir+$(3) rtl/palatka_pkg.sv $(call scan_sources_$(1),$(2)) $(MACRO_MODELS) \
    tests/scan/scan_harness_$(1).sv tests/scan/scan_tb.sv

# scan_sim LEVEL CHAINS NETLIST FOLDER PLUSARGS [SDF DELAYS]
# The bench must exit 0 and print its closing counts and BENCH PASS within the time-out.
# With an SDF file the netlist takes its min or max delays, and the timing checks count.
scan_sim = mkdir -p $(4) && $(call scan_tables_$(1),$(2),$(3),$(4)) > $(4)/tables.log 2>&1 \
    || { cat $(4)/tables.log; exit 1; }; \
    cat $(4)/tables.log; \
    start=$$(date +%s); \
    timeout $(SCAN_TIMEOUT) $(if $(6),$(call scan_sdf_sim,$(call scan_files,$(1),$(3),$(4)),$(4),$(5),$(6),$(7)),\
        $(call run_sim_args,scan_tb,$(call scan_files,$(1),$(3),$(4)),$(SCAN_CELL_LIBRARIES) $(4)/cell_aliases.v,\
        +seed=$(SCAN_SEED) $(5),$(4)/sim.log)); \
    status=$$?; echo "$(4): exit $$status after $$(( $$(date +%s) - start )) s"; \
    grep -E '^(scan |scan_en|FAIL)' $(4)/sim.log; \
    $(call bench_verdict,$(4)/sim.log) && test $$status -eq 0

# The simulator's make include provides run_sim_sdf. Without it an SDF run fails.
scan_sdf_sim = $(if $(value run_sim_sdf),$(call run_sim_sdf,scan_tb,$(1),$(SCAN_CELL_LIBRARIES) $(2)/cell_aliases.v,\
        +seed=$(SCAN_SEED) $(3),$(2)/sim.log,$(strip $(4)),$(strip $(5)),scan_tb.harness.dut),\
    sh -c 'echo "no SDF simulation: run_sim_sdf is not defined" | tee $(2)/sim.log; exit 1')

SCAN_LEVELS = dematch palatka

$(addprefix scan-,$(SCAN_LEVELS)): scan-%:
	@$(call scan_sim,$*,$(SCAN_CHAINS_$*),$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/shift,+test=shift)

$(addprefix xscan-,$(SCAN_LEVELS)): xscan-%:
	@$(call scan_sim,$*,$(SCAN_CHAINS_$*),$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/unknown,+test=unknown)

# Load, capture and unload with the staggered clocks against one clock for all
capture-palatka:
	@$(call scan_sim,palatka,$(SCAN_CHAINS_palatka),$(SCAN_NETLIST_palatka),$(SCAN_BUILD)/palatka/capture,+test=capture)

capture-palatka-loads:
	@$(call scan_sim,palatka,$(SCAN_CHAINS_palatka),$(SCAN_NETLIST_palatka),$(SCAN_BUILD)/palatka/capture-loads,\
	    +test=capture +loads=$(SCAN_LOADS))

# Routed delays
# SS takes the max delays and FF the min delays of the file. The clock trees
# pass rising and falling edges with slightly different delays, so a pin's
# pulses come up to 19 ps short of half the period. 50 ps is allowed, so a mux
# switched in the last 50 ps of a pulse would pass unseen with delays.
SCAN_PULSE_ALLOWANCE ?= 0.05
scan_delays_ss = max
scan_delays_ff = min

scan_sdf_inputs_dematch = tests/scan/write_sdf.tcl $(SCAN_NETLIST_dematch) $(SCAN_SPEF_dematch)
scan_sdf_inputs_palatka = tests/scan/write_sdf.tcl $(SCAN_NETLIST_palatka) $(SCAN_SPEF_palatka) \
    $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_SPEF)
scan_sdf_settings_dematch = SDF_TOP=dematch SDF_NETLIST=$(SCAN_NETLIST_dematch) SDF_SPEF=$(SCAN_SPEF_dematch)
scan_sdf_settings_palatka = SDF_TOP=palatka SDF_NETLIST=$(SCAN_NETLIST_palatka) SDF_SPEF=$(SCAN_SPEF_palatka) \
    SDF_PARTITION_NETLIST=$(SCAN_PARTITION_NETLIST) SDF_PARTITION_SPEF=$(SCAN_PARTITION_SPEF)

# scan_sdf LEVEL CORNER FILE
# The file is written again when it is older than the netlists, parasitics or script.
# It is read from the layout as it stands, so the layout is never rebuilt from here.
scan_sdf = mkdir -p $(dir $(3)); \
    if test -f $(3) $(foreach input,$(scan_sdf_inputs_$(1)),&& test $(3) -nt $(input)); then \
        echo "$(3): up to date"; \
    else \
        $(scan_sdf_settings_$(1)) SDF_CORNER=$(2) SDF_OUT=$(3).part \
            sta -no_splash -threads $(SCAN_THREADS) -exit tests/scan/write_sdf.tcl > $(3).log 2>&1 \
            || { tail -5 $(3).log; exit 1; }; \
        mv $(3).part $(3); tail -1 $(3).log; \
    fi

SCAN_CORNERS = ss ff

$(foreach corner,$(SCAN_CORNERS),capture-palatka-sdf-$(corner)): capture-palatka-sdf-%:
	@$(call scan_sdf,palatka,$*,$(SCAN_BUILD)/sdf/palatka-$*.sdf)
	@$(call scan_sim,palatka,$(SCAN_CHAINS_palatka),$(SCAN_NETLIST_palatka),$(SCAN_BUILD)/palatka/capture-sdf-$*,\
	    +test=capture +loads=$(SCAN_SDF_LOADS) +pulse_allowance_ns=$(SCAN_PULSE_ALLOWANCE),\
	    $(SCAN_BUILD)/sdf/palatka-$*.sdf,$(scan_delays_$*))

$(foreach corner,$(SCAN_CORNERS),scan-dematch-sdf-$(corner)): scan-dematch-sdf-%:
	@$(call scan_sdf,dematch,$*,$(SCAN_BUILD)/sdf/dematch-$*.sdf)
	@$(call scan_sim,dematch,$(SCAN_CHAINS_dematch),$(SCAN_NETLIST_dematch),$(SCAN_BUILD)/dematch/shift-sdf-$*,\
	    +test=shift +pulse_allowance_ns=$(SCAN_PULSE_ALLOWANCE),$(SCAN_BUILD)/sdf/dematch-$*.sdf,$(scan_delays_$*))

scan: scan-dematch xscan-dematch scan-palatka xscan-palatka capture-palatka capture-palatka-loads

scan-sdf: $(foreach corner,$(SCAN_CORNERS),scan-dematch-sdf-$(corner) capture-palatka-sdf-$(corner))

# scan_bad LEVEL CASE PLUSARGS EXPECTED
# The check must fail on the faulty copy, and for the expected reason.
scan_bad = folder=$(SCAN_BUILD)/bad/$(1)-$(2); mkdir -p $$folder; \
    python3 tests/scan/bad_case.py $(SCAN_CASES)/$(2).txt --chains $(SCAN_CHAINS_$(1)) --netlist $(SCAN_NETLIST_$(1)) \
        --out-chains $$folder/chains.txt --out-netlist $$folder/netlist.v || exit 1; \
    ( $(call scan_sim,$(1),$$folder/chains.txt,$$folder/netlist.v,$$folder,$(3)) ) > $$folder/make.log 2>&1 \
        && { tail $$folder/make.log; echo "$(1) $(2): the check passed on a bad input"; exit 1; }; \
    $(call scan_expected,$(1) $(2),$$folder,$(4))

# scan_expected NAME FOLDER EXPECTED [EXPECTED]
scan_expected = grep -qx 'BENCH FAIL' $(2)/sim.log && grep -qE '$(3)' $(2)/sim.log $(if $(4),&& grep -qE '$(4)' $(2)/sim.log) \
        || { tail $(2)/make.log; echo "$(1): no BENCH FAIL with '$(3)'$(if $(4), and '$(4)')"; exit 1; }; \
    grep -m 4 -E '^(FAIL|scan )' $(2)/sim.log; echo "$(1): failed as expected"

# scan_bad_args LEVEL CASE PLUSARGS EXPECTED [EXPECTED]
# A tester fault, given as plusargs, on the layout's own files
scan_bad_args = folder=$(SCAN_BUILD)/bad/$(1)-$(2); mkdir -p $$folder; \
    ( $(call scan_sim,$(1),$(SCAN_CHAINS_$(1)),$(SCAN_NETLIST_$(1)),$$folder,\
        $(3) $$(grep -v '^\#' $(SCAN_CASES)/$(2).args)) ) > $$folder/make.log 2>&1 \
        && { tail $$folder/make.log; echo "$(1) $(2): the check passed on a bad input"; exit 1; }; \
    $(call scan_expected,$(1) $(2),$$folder,$(4),$(5))

scan-bad-dematch-swapped_flops scan-bad-palatka-swapped_flops: scan-bad-%-swapped_flops:
	@$(call scan_bad,$*,swapped_flops,+test=shift,^FAIL shift .* position 10[01] .*)

scan-bad-dematch-moved_flop:
	@$(call scan_bad,dematch,moved_flop,+test=shift,output bits wrong for length)

scan-bad-dematch-open_scan_input scan-bad-palatka-open_scan_input: scan-bad-%-open_scan_input:
	@$(call scan_bad,$*,open_scan_input,+test=unknown,unknown bits in the unload)

scan-bad-palatka-early_scan_en:
	@$(call scan_bad_args,palatka,early_scan_en,+test=capture,captured bits differ)

# scan_en rises inside the capture pulse. Every partition's mux then ends the
# pulse early, and the partition alone has no such mux.
SCAN_WINDOW_FAULT = ^FAIL scan_en window: scan_en changed to 1 .* scan clocks 00001 high
SCAN_PULSE_FAULT = ^FAIL clock pin u_dematch[0-3]/scan_clk high pulse of 1.000 ns

scan-bad-palatka-scan_en_in_pulse:
	@$(call scan_bad_args,palatka,scan_en_in_pulse,+test=capture,$(SCAN_WINDOW_FAULT),$(SCAN_PULSE_FAULT))

scan-bad-dematch-scan_en_in_pulse:
	@$(call scan_bad_args,dematch,scan_en_in_pulse,+test=unknown,$(SCAN_WINDOW_FAULT))

SCAN_BAD = dematch-swapped_flops dematch-moved_flop dematch-open_scan_input dematch-scan_en_in_pulse \
    palatka-swapped_flops palatka-open_scan_input palatka-early_scan_en palatka-scan_en_in_pulse

test-scan-bad: $(addprefix scan-bad-,$(SCAN_BAD))

scan-%: SIM_THREADS = $(SCAN_THREADS)
xscan-%: SIM_THREADS = $(SCAN_THREADS)
capture-palatka: SIM_THREADS = $(SCAN_THREADS)
capture-palatka-%: SIM_THREADS = $(SCAN_THREADS)

.PHONY: scan scan-sdf capture-palatka capture-palatka-loads test-scan-bad $(addprefix scan-bad-,$(SCAN_BAD)) \
    $(addprefix scan-,$(SCAN_LEVELS)) $(addprefix xscan-,$(SCAN_LEVELS)) \
    $(foreach corner,$(SCAN_CORNERS),capture-palatka-sdf-$(corner) scan-dematch-sdf-$(corner))
