# Reset release in both simulators, RTL and layout netlists, included after tests/units.mk

RESET_BUILD ?= build/reset
RESET_THREADS ?= 2
RESET_TIMEOUT ?= 1800
RESET_SEED ?= 1
RESET_NETLIST_dematch ?= build/dematch/final.v
RESET_NETLIST_palatka ?= build/palatka/final.v
RESET_PARTITION_NETLIST ?= build/dematch/final.v
RESET_CASES = tests/cases/reset
RESET_KIT_LIBRARIES = $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v) $(CELL_MODELS)/empty.v
RESET_BENCH = tests/reset/release_probe.sv tests/reset/reset_release_tb.sv
IVERILOG ?= iverilog
VVP ?= vvp

# sources and cell libraries: VIEW LEVEL NETLIST FOLDER
reset_sources_rtl = $(call design_sources,$(2)) $(MACRO_MODELS) tests/reset/reset_harness_$(2).sv $(RESET_BENCH)
reset_sources_netlist = rtl/palatka_pkg.sv $(3) $(if $(filter palatka,$(2)),$(RESET_PARTITION_NETLIST)) \
    $(MACRO_MODELS) tests/reset/reset_harness_$(2).sv $(RESET_BENCH)
reset_libraries_rtl = $(CELL_LIBRARIES)
reset_libraries_netlist = $(RESET_KIT_LIBRARIES) $(4)/cell_aliases.v

# reset_tables VIEW LEVEL NETLIST FOLDER [CASE]
reset_tables = python3 tests/reset/probes.py --view $(1) --level $(2) --netlist $(3) \
    --partition-netlist $(RESET_PARTITION_NETLIST) --kit $(CELL_MODELS) --out $(4) $(if $(5),--case $(5))

# reset_simulator VIEW LEVEL NETLIST FOLDER
reset_simulator = timeout $(RESET_TIMEOUT) $(call run_sim_args,reset_release_tb,+incdir+$(4) $(call reset_sources_$(1),$(1),$(2),$(3),$(4)),\
        $(call reset_libraries_$(1),$(1),$(2),$(3),$(4)),+seed=$(RESET_SEED),$(4)/sim.log); \
    status=$$?; echo "$(4): simulator exit $$status"; \
    grep -E '^(release |FAIL)' $(4)/sim.log; \
    $(call bench_verdict,$(4)/sim.log) && test $$status -eq 0

# The model list from probes.py comes first, because Verilator keeps the first
# of two modules with one name. MAKEFLAGS is cleared so that Verilator's own
# build does not take this make's goals and settings.
reset_verilator = MAKEFLAGS= timeout $(RESET_TIMEOUT) $(VERILATOR) --binary --timing -j $(RESET_THREADS) --top-module reset_release_tb \
        --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --Mdir $(4)/verilator -o reset_release_tb +incdir+$(4) -f $(4)/verilator.f \
        $(addprefix -v ,$(call reset_libraries_$(1),$(1),$(2),$(3),$(4))) $(call reset_sources_$(1),$(1),$(2),$(3),$(4)) \
        > $(4)/verilator_build.log 2>&1 || { tail -20 $(4)/verilator_build.log; exit 1; }; \
    timeout $(RESET_TIMEOUT) $(4)/verilator/reset_release_tb +verilator+rand+reset+2 +verilator+seed+$(RESET_SEED) \
        > $(4)/verilator.log 2>&1; \
    status=$$?; echo "$(4): Verilator exit $$status"; \
    grep -E '^(release |FAIL)' $(4)/verilator.log; \
    $(call bench_verdict,$(4)/verilator.log) && test $$status -eq 0

# reset_release VIEW LEVEL NETLIST FOLDER
reset_release = mkdir -p $(4) && $(call reset_tables,$(1),$(2),$(3),$(4)) || exit 1; \
    ( $(call reset_simulator,$(1),$(2),$(3),$(4)) ); simulator=$$?; \
    ( $(call reset_verilator,$(1),$(2),$(3),$(4)) ); verilator=$$?; \
    test $$simulator -eq 0 && test $$verilator -eq 0

RESET_LEVELS = dematch palatka

reset-% test-reset-bad: SIM_THREADS = $(RESET_THREADS)

$(addprefix reset-release-rtl-,$(RESET_LEVELS)): reset-release-rtl-%:
	@$(call reset_release,rtl,$*,$(RESET_NETLIST_$*),$(RESET_BUILD)/rtl-$*)

$(addprefix reset-release-,$(RESET_LEVELS)): reset-release-%:
	@$(call reset_release,netlist,$*,$(RESET_NETLIST_$*),$(RESET_BUILD)/netlist-$*)

reset-release: $(addprefix reset-release-rtl-,$(RESET_LEVELS)) $(addprefix reset-release-,$(RESET_LEVELS))

# The smallest cases: a flop table with an asynchronous clear, and the
# synchronizer's kit cells beside the RTL, each in every simulator at hand.
RESET_RACE_CELLS = $(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
RESET_RACE_SOURCES = rtl/clock_mux.sv rtl/reset_sync.sv tests/reset/sync_cells.v tests/reset/sync_race_tb.sv

reset-race:
	@folder=$(RESET_BUILD)/race; mkdir -p $$folder; \
	$(call run_sim_args,udp_race_tb,tests/reset/udp_race.sv,,,$$folder/udp_sim.log) || { cat $$folder/udp_sim.log; exit 1; }; \
	$(call run_sim_args,sync_race_tb,$(RESET_RACE_SOURCES),$(RESET_RACE_CELLS),,$$folder/sync_sim.log) \
	    || { cat $$folder/sync_sim.log; exit 1; }; \
	$(VERILATOR) --binary --timing -j $(RESET_THREADS) -Wno-fatal -Wno-SPECIFYIGN --top-module udp_race_tb \
	    --Mdir $$folder/udp_verilator tests/reset/udp_race.sv > $$folder/udp_verilator_build.log 2>&1 \
	    || { tail $$folder/udp_verilator_build.log; exit 1; }; \
	$(VERILATOR) --binary --timing -j $(RESET_THREADS) -Wno-fatal -Wno-SPECIFYIGN --top-module sync_race_tb \
	    --Mdir $$folder/sync_verilator $(addprefix -v ,$(RESET_RACE_CELLS)) $(RESET_RACE_SOURCES) \
	    > $$folder/sync_verilator_build.log 2>&1 || { tail $$folder/sync_verilator_build.log; exit 1; }; \
	$$folder/udp_verilator/Vudp_race_tb > $$folder/udp_verilator.log 2>&1 || { cat $$folder/udp_verilator.log; exit 1; }; \
	$$folder/sync_verilator/Vsync_race_tb > $$folder/sync_verilator.log 2>&1 || { cat $$folder/sync_verilator.log; exit 1; }; \
	$(IVERILOG) -g2012 -o $$folder/udp.vvp tests/reset/udp_race.sv > $$folder/udp_icarus.log 2>&1 \
	    && $(VVP) -n $$folder/udp.vvp >> $$folder/udp_icarus.log 2>&1 || { cat $$folder/udp_icarus.log; exit 1; }; \
	for run in udp_sim:simulator udp_icarus:Icarus udp_verilator:Verilator sync_sim:simulator sync_verilator:Verilator; do \
	    log=$$folder/$${run%%:*}.log; \
	    lines=$$(grep -E '^(udp chain|reset synchronizer)' $$log) || { echo "$$log: no result"; exit 1; }; \
	    echo "$$lines" | sed "s/^/$${run#*:}: /"; \
	done

# reset_bad LEVEL CASE EXPECTED SIMULATORS
# Each named run must fail, and print the expected line.
reset_bad = folder=$(RESET_BUILD)/bad/$(1)-$(2); mkdir -p $$folder; \
    $(call reset_tables,netlist,$(1),$(RESET_NETLIST_$(1)),$$folder,$(RESET_CASES)/$(2).txt) || exit 1; \
    for run in $(4); do \
        if [ $$run = simulator ]; then log=$$folder/sim.log; ( $(call reset_simulator,netlist,$(1),$$folder/netlist.v,$$folder) ); \
        else log=$$folder/verilator.log; ( $(call reset_verilator,netlist,$(1),$$folder/netlist.v,$$folder) ); fi \
            > $$folder/$$run.make.log 2>&1 && { tail $$folder/$$run.make.log; echo "$(1) $(2): $$run passed a bad input"; exit 1; }; \
        grep -qx 'BENCH FAIL' $$log && grep -qE '$(3)' $$log \
            || { tail $$folder/$$run.make.log; echo "$(1) $(2): $$run has no BENCH FAIL with '$(3)'"; exit 1; }; \
        grep -m 3 '^FAIL' $$log | sed "s/^/$$run: /"; echo "$(1) $(2): $$run failed as expected"; \
    done

reset-bad-one_stage:
	@$(call reset_bad,dematch,one_stage,^FAIL release u_core_reset_sync round 1: edge 1 of clk,simulator verilator)

reset-bad-kit_model:
	@$(call reset_bad,dematch,kit_model,^FAIL release u_core_reset_sync round 1: edge 1 of clk,verilator)

test-reset-bad: reset-bad-one_stage reset-bad-kit_model

.PHONY: reset-race reset-release test-reset-bad reset-bad-one_stage reset-bad-kit_model \
    $(addprefix reset-release-rtl-,$(RESET_LEVELS)) $(addprefix reset-release-,$(RESET_LEVELS))
