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

# The top-level testbench in Verilator from random starts, as sign-off's
# gate-level runs begin. Each start must pass. With +plain_power_on the
# derived resets keep their random value up to the first clock edge, and
# some starts must then fail.
RANDOM_START_SEEDS ?= $(shell seq 1 16)
RANDOM_START_BUILD = $(UNITS_BUILD)/random_start

$(RANDOM_START_BUILD)/bench: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j $(UNITS_THREADS) --top-module palatka_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	    --Mdir $(@D)/obj -o ../bench $(addprefix -v ,$(CELL_LIBRARIES)) $(BENCH_SOURCES) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; false; }

# random_start EXTRA: one log a seed, and the count of seeds that pass
random_start = for seed in $(RANDOM_START_SEEDS); do \
	    timeout 300 $(RANDOM_START_BUILD)/bench +test=workload +period_ns=1 $(1) \
	        +verilator+seed+$$seed +verilator+rand+reset+2 > $(RANDOM_START_BUILD)/seed$$seed$(2).log 2>&1; \
	    if grep -qx 'BENCH PASS' $(RANDOM_START_BUILD)/seed$$seed$(2).log; then echo "seed $$seed pass"; \
	    else echo "seed $$seed FAIL: $$(grep -m1 -E 'Error|FAIL' $(RANDOM_START_BUILD)/seed$$seed$(2).log)"; fi; \
	done

bench-random-start: $(RANDOM_START_BUILD)/bench
	@$(call random_start,,) | tee $(RANDOM_START_BUILD)/summary.txt
	@! grep -q FAIL $(RANDOM_START_BUILD)/summary.txt

test-bench-random-start: $(RANDOM_START_BUILD)/bench
	@$(call random_start,+plain_power_on,-plain) | tee $(RANDOM_START_BUILD)/summary-plain.txt
	@grep -q 'FAIL.*grant_check' $(RANDOM_START_BUILD)/summary-plain.txt \
	    || { echo "test-bench-random-start: no start failed without the power-on sequence"; false; }

.PHONY: bench-random-start test-bench-random-start

