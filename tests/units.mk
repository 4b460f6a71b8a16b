# Unit and four-state checks outside sign-off, included by the root Makefile

include tools/sim.mk

UNITS_BUILD ?= build/units
UNITS_THREADS ?= 4
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_LIBRARIES = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(CELL_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v
MACRO_MODELS = $(wildcard rtl/models/*.sv)
VERILATOR ?= verilator

design_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# The bench must print its closing line and BENCH PASS, or the target fails.
bench_verdict = grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) && grep -qx 'BENCH PASS' $(1) \
    || { tail -20 $(1); echo "$(1): no BENCH PASS"; false; }

BYPASS_SOURCES = rtl/clock_gate.sv rtl/table_ram_256x32.sv rtl/table_ram_256x64.sv rtl/table_ram_128x64.sv \
    rtl/buffer_rf_64x64.sv rtl/llr_rf_128x64.sv $(MACRO_MODELS) tests/units/bypass_tb.sv

bypass-verilator:
	@mkdir -p $(UNITS_BUILD)/bypass
	$(VERILATOR) --binary --timing -j $(UNITS_THREADS) --top-module bypass_tb --timescale 1ns/1ps -Wno-SPECIFYIGN \
	    --Mdir $(UNITS_BUILD)/bypass/verilator -o bypass_tb $(addprefix -v ,$(CELL_LIBRARIES)) $(BYPASS_SOURCES) \
	    > $(UNITS_BUILD)/bypass/verilator_build.log 2>&1 || { tail -20 $(UNITS_BUILD)/bypass/verilator_build.log; false; }
	$(UNITS_BUILD)/bypass/verilator/bypass_tb > $(UNITS_BUILD)/bypass/verilator.log 2>&1; \
	    status=$$?; $(call bench_verdict,$(UNITS_BUILD)/bypass/verilator.log) && test $$status -eq 0

bypass-sim:
	@mkdir -p $(UNITS_BUILD)/bypass
	$(call run_sim,bypass_tb,$(BYPASS_SOURCES),$(CELL_LIBRARIES),$(UNITS_BUILD)/bypass/sim.log); \
	    status=$$?; $(call bench_verdict,$(UNITS_BUILD)/bypass/sim.log) && test $$status -eq 0

bypass: bypass-verilator bypass-sim

# Each level's RTL from X, with the macro models and the kit's cells
XCHECK_LEVELS = dematch palatka

$(addprefix xcheck-,$(XCHECK_LEVELS)): xcheck-%:
	@mkdir -p $(UNITS_BUILD)/xcheck
	$(call run_sim,xcheck_$*_tb,$(call design_sources,$*) $(MACRO_MODELS) tests/xcheck/xcheck_$*_tb.sv,$(CELL_LIBRARIES),$(UNITS_BUILD)/xcheck/$*.log); \
	    status=$$?; $(call bench_verdict,$(UNITS_BUILD)/xcheck/$*.log) && test $$status -eq 0

xcheck: $(addprefix xcheck-,$(XCHECK_LEVELS))

units: bypass xcheck

.PHONY: units bypass bypass-verilator bypass-sim xcheck $(addprefix xcheck-,$(XCHECK_LEVELS))

# The top-level testbench in the four-state simulator, every run of designs/palatka.json
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("designs/palatka.json"))["bench"]["plusargs"]))')
BENCH_SOURCES = $(call design_sources,palatka) $(MACRO_MODELS) tb/palatka_tb.sv

bench-sim:
	@mkdir -p $(UNITS_BUILD)/bench
	@for run in $(BENCH_RUNS); do \
	    args="$$(echo $$run | tr ',' ' ') +period_ns=1"; \
	    log=$(UNITS_BUILD)/bench/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	    $(call run_sim_args,palatka_tb,$(BENCH_SOURCES),$(CELL_LIBRARIES),$$args,$$log); \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	        echo "$$run passed"; \
	    else \
	        tail -5 $$log; echo "$$run FAILED"; exit 1; \
	    fi; \
	done

.PHONY: bench-sim
