# Release 2.1 counters: the unit benches and the patched bench's runs on the
# patched copy of eco/eco.mk. Included by the root Makefile after
# tests/units.mk, whose cell libraries, design_sources and BENCH_RUNS it
# reuses.

ECO_BENCH_BUILD ?= build/eco/bench
ECO_SOURCE = $(ECO_TREE)
ECO_STAMP = $(ECO_TREE)/.patched
ECO_BENCH_RUNS ?= +test=saturate
ECO_THREADS ?= 4

# verdicts

# eco_pass LOG: the run exited 0 and its last line, past the simulator's
# own report lines, is BENCH PASS. The exit status is in $$status.
eco_pass = if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ]; then \
	    echo "$(1): BENCH PASS"; else tail -5 $(1); echo "$(1): no BENCH PASS"; false; fi

# eco_fail LOG: a run on bad RTL must end in BENCH FAIL, with no pass
eco_fail = if [ $$status -ne 0 ] && grep -qx 'BENCH FAIL' $(1) && ! grep -qx 'BENCH PASS' $(1); then \
	    echo "$(1): fails as it must"; else tail -5 $(1); echo "$(1): did not fail"; false; fi

# unit benches

eco_unit_sources = $(if $(filter dealer_count,$(1)),$(2)/clock_gate.sv $(2)/dealer.sv,$(2)/palatka_pkg.sv \
    $(2)/dematch_regs.sv) eco/tb/$(1)_tb.sv

ECO_UNITS = dealer_count regs_count

# The patched RTL's runs also check the dealer's full flags from inside,
# which the 2.0 RTL does not have.
ECO_FLAG_DEFINE = +define+DEALER_COUNT_FLAGS

# eco_unit_verilator NAME RTL_FOLDER BUILD_FOLDER [DEFINES]
eco_unit_verilator = mkdir -p $(3) && $(VERILATOR) --binary --timing -j $(ECO_THREADS) --top-module $(1)_tb \
	    --timescale 1ns/1ps -Wno-SPECIFYIGN --Mdir $(3)/obj -o ../$(1)_tb $(addprefix -v ,$(CELL_LIBRARIES)) \
	    $(4) $(call eco_unit_sources,$(1),$(2)) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }; \
	    timeout 120 $(3)/$(1)_tb > $(3)/run.log 2>&1; status=$$?

$(addprefix eco-unit-verilator-,$(ECO_UNITS)): eco-unit-verilator-%: $(ECO_STAMP)
	@$(call eco_unit_verilator,$*,$(ECO_SOURCE)/rtl,$(ECO_BENCH_BUILD)/units/$*,$(ECO_FLAG_DEFINE)); \
	    $(call eco_pass,$(ECO_BENCH_BUILD)/units/$*/run.log)

$(addprefix eco-unit-sim-,$(ECO_UNITS)): eco-unit-sim-%: $(ECO_STAMP)
	@mkdir -p $(ECO_BENCH_BUILD)/units/$*
	@$(call run_sim,$*_tb,$(ECO_FLAG_DEFINE) $(call eco_unit_sources,$*,$(ECO_SOURCE)/rtl),$(CELL_LIBRARIES),$(ECO_BENCH_BUILD)/units/$*/sim.log); \
	    status=$$?; $(call eco_pass,$(ECO_BENCH_BUILD)/units/$*/sim.log)

eco-units-verilator: $(addprefix eco-unit-verilator-,$(ECO_UNITS))
eco-units-sim: $(addprefix eco-unit-sim-,$(ECO_UNITS))
eco-units: eco-units-verilator eco-units-sim

# top-level bench

# eco_top_bench RTL_ROOT BUILD_FOLDER: the RTL under RTL_ROOT with the patched bench
eco_top_bench = mkdir -p $(2) && $(VERILATOR) --binary --timing -j $(ECO_THREADS) --top-module palatka_tb \
	    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(2)/obj -o ../palatka_tb \
	    $(addprefix -v ,$(CELL_LIBRARIES)) $(addprefix $(1)/,$(call design_sources,palatka)) \
	    $(wildcard $(1)/rtl/models/*.sv) $(ECO_SOURCE)/tb/palatka_tb.sv > $(2)/build.log 2>&1 \
	    || { tail -20 $(2)/build.log; exit 1; }

# eco_top_runs BENCH RUNS CHECK: every run from the project's root, as
# sign-off runs them, each judged by CHECK (eco_pass or eco_fail)
eco_top_runs = for run in $(2); do \
	    log=$(dir $(1))$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	    timeout 120 $(1) $$(echo $$run | tr ',' ' ') +period_ns=1 > $$log 2>&1; status=$$?; \
	    $(call $(3),$$log) || exit 1; \
	done

$(ECO_BENCH_BUILD)/bench/palatka_tb: $(ECO_STAMP)
	@$(call eco_top_bench,$(ECO_SOURCE),$(@D))

eco-bench-verilator: $(ECO_BENCH_BUILD)/bench/palatka_tb
	@$(call eco_top_runs,$<,$(ECO_BENCH_RUNS),eco_pass)

# the patched bench on the 2.0 RTL: every old run passes
$(ECO_BENCH_BUILD)/base-bench/palatka_tb: $(ECO_STAMP)
	@$(call eco_top_bench,.,$(@D))

eco-bench-base: $(ECO_BENCH_BUILD)/base-bench/palatka_tb
	@$(call eco_top_runs,$<,$(BENCH_RUNS),eco_pass)

# Bad inputs: on the 2.0 RTL, whose counters wrap, the saturation run and
# both unit benches must fail.
$(addprefix test-eco-unit-,$(ECO_UNITS)): test-eco-unit-%: $(ECO_STAMP)
	@$(call eco_unit_verilator,$*,rtl,$(ECO_BENCH_BUILD)/base-units/$*); $(call eco_fail,$(ECO_BENCH_BUILD)/base-units/$*/run.log)

test-eco-bench: $(ECO_BENCH_BUILD)/base-bench/palatka_tb $(addprefix test-eco-unit-,$(ECO_UNITS))
	@$(call eco_top_runs,$<,+test=saturate,eco_fail)

# Bad flags: each patch goes on its own copy of the patched RTL, where the
# dealer's unit bench must fail.
ECO_MUTANTS = $(basename $(notdir $(wildcard tests/cases/eco_flag/*.patch)))

$(addprefix test-eco-mutant-,$(ECO_MUTANTS)): test-eco-mutant-%: $(ECO_STAMP) tests/cases/eco_flag/%.patch
	@rm -rf $(ECO_BENCH_BUILD)/mutants/$* && mkdir -p $(ECO_BENCH_BUILD)/mutants/$*
	@cp -r $(ECO_SOURCE)/rtl $(ECO_BENCH_BUILD)/mutants/$*/rtl
	@patch -p1 -s --batch --forward --fuzz=0 -d $(ECO_BENCH_BUILD)/mutants/$* < tests/cases/eco_flag/$*.patch
	@$(call eco_unit_verilator,dealer_count,$(ECO_BENCH_BUILD)/mutants/$*/rtl,$(ECO_BENCH_BUILD)/mutants/$*,$(ECO_FLAG_DEFINE)); \
	    $(call eco_fail,$(ECO_BENCH_BUILD)/mutants/$*/run.log)

test-eco-mutants: $(addprefix test-eco-mutant-,$(ECO_MUTANTS))
	@test -n "$(ECO_MUTANTS)" || { echo "no patch in tests/cases/eco_flag"; false; }

.PHONY: eco-units eco-units-verilator eco-units-sim eco-bench-verilator eco-bench-base test-eco-bench \
    $(addprefix eco-unit-verilator-,$(ECO_UNITS)) $(addprefix eco-unit-sim-,$(ECO_UNITS)) \
    $(addprefix test-eco-unit-,$(ECO_UNITS)) test-eco-mutants $(addprefix test-eco-mutant-,$(ECO_MUTANTS))
