# Error counters at their bound: the unit benches of the dealer and the
# partition's register block, and the bad RTL that each must fail on.
# Included by the root Makefile after tests/units.mk, whose cell libraries
# and sim macros it reuses.

COUNT_BUILD ?= $(UNITS_BUILD)/counts
COUNT_THREADS ?= 4
COUNT_UNITS = dealer_count regs_count

# The dealer's bench also checks the full flags from inside.
COUNT_DEFINE = +define+DEALER_COUNT_FLAGS

# verdicts

# count_pass LOG: the run exited 0 ($$status) and its last line, past the
# simulator's own report lines, is BENCH PASS
count_pass = if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ]; then \
	    echo "$(1): BENCH PASS"; else tail -5 $(1); echo "$(1): no BENCH PASS"; false; fi

# count_fail LOG: a run on bad RTL must end in BENCH FAIL, with no pass
count_fail = if [ $$status -ne 0 ] && grep -qx 'BENCH FAIL' $(1) && ! grep -qx 'BENCH PASS' $(1); then \
	    echo "$(1): fails as it must"; else tail -5 $(1); echo "$(1): did not fail"; false; fi

# unit benches

count_sources = $(if $(filter dealer_count,$(1)),$(2)/clock_gate.sv $(2)/dealer.sv,$(2)/palatka_pkg.sv \
    $(2)/dematch_regs.sv) tb/$(1)_tb.sv

# count_verilator NAME RTL_FOLDER BUILD_FOLDER DEFINES: the run's status is left in $$status
count_verilator = mkdir -p $(3) && $(VERILATOR) --binary --timing -j $(COUNT_THREADS) --top-module $(1)_tb \
	    --timescale 1ns/1ps -Wno-SPECIFYIGN --Mdir $(3)/obj -o ../$(1)_tb $(addprefix -v ,$(CELL_LIBRARIES)) \
	    $(4) $(call count_sources,$(1),$(2)) > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }; \
	    timeout 120 $(3)/$(1)_tb > $(3)/run.log 2>&1; status=$$?

$(addprefix count-verilator-,$(COUNT_UNITS)): count-verilator-%:
	@$(call count_verilator,$*,rtl,$(COUNT_BUILD)/$*,$(COUNT_DEFINE)); $(call count_pass,$(COUNT_BUILD)/$*/run.log)

$(addprefix count-sim-,$(COUNT_UNITS)): count-sim-%:
	@mkdir -p $(COUNT_BUILD)/$*
	@$(call run_sim,$*_tb,$(COUNT_DEFINE) $(call count_sources,$*,rtl),$(CELL_LIBRARIES),$(COUNT_BUILD)/$*/sim.log); \
	    status=$$?; $(call count_pass,$(COUNT_BUILD)/$*/sim.log)

count-units: $(addprefix count-verilator-,$(COUNT_UNITS)) $(addprefix count-sim-,$(COUNT_UNITS))

# Bad RTL: each patch goes on its own copy of rtl/. The wrapping counters of
# release 2.0, and each counter that wraps alone, must fail their unit bench,
# release 2.0's dealer the top bench's saturate run too,
# and every bad full flag must fail the dealer's unit bench. The wrapping
# dealer has no flags to look at from inside.
COUNT_FLAG_MUTANTS = $(basename $(notdir $(filter-out %/compare.patch,$(wildcard tests/cases/count_flag/*.patch))))
COUNT_BOUND_MUTANTS = dealer_wraps frames_dropped_wraps beats_dropped_wraps frames_aborted_wraps dematch_regs_wraps
count_mutant_bench = $(if $(filter dematch_regs_wraps,$(1)),regs_count,dealer_count)
count_mutant_patch = $(if $(filter $(COUNT_BOUND_MUTANTS),$(1)),tests/cases/count_bound,tests/cases/count_flag)/$(1).patch

# count_copy NAME: rtl/ with the mutant's patch, in $(COUNT_BUILD)/mutants/NAME
count_copy = rm -rf $(COUNT_BUILD)/mutants/$(1) && mkdir -p $(COUNT_BUILD)/mutants/$(1) \
	    && cp -r rtl $(COUNT_BUILD)/mutants/$(1)/rtl \
	    && patch -p1 -s --batch --forward --fuzz=0 -d $(COUNT_BUILD)/mutants/$(1) < $(call count_mutant_patch,$(1))

$(addprefix test-count-mutant-,$(COUNT_FLAG_MUTANTS) $(COUNT_BOUND_MUTANTS)): test-count-mutant-%:
	@$(call count_copy,$*)
	@$(call count_verilator,$(call count_mutant_bench,$*),$(COUNT_BUILD)/mutants/$*/rtl,$(COUNT_BUILD)/mutants/$*/unit,$(if $(filter dealer_wraps dematch_regs_wraps,$*),,$(COUNT_DEFINE))); \
	    $(call count_fail,$(COUNT_BUILD)/mutants/$*/unit/run.log)

# top-level bench on the dealer that wraps

count_top_bench = mkdir -p $(2) && $(VERILATOR) --binary --timing -j $(COUNT_THREADS) --top-module palatka_tb \
	    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(2)/obj -o ../palatka_tb \
	    $(addprefix -v ,$(CELL_LIBRARIES)) $(patsubst rtl/%,$(1)/%,$(call design_sources,palatka)) \
	    $(MACRO_MODELS) tb/palatka_tb.sv > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }

test-count-top-bench: test-count-mutant-dealer_wraps
	@$(call count_top_bench,$(COUNT_BUILD)/mutants/dealer_wraps/rtl,$(COUNT_BUILD)/mutants/dealer_wraps/top)
	@log=$(COUNT_BUILD)/mutants/dealer_wraps/top/saturate.log; \
	    timeout 120 $(COUNT_BUILD)/mutants/dealer_wraps/top/palatka_tb +test=saturate +period_ns=1 > $$log 2>&1; \
	    status=$$?; $(call count_fail,$$log)

test-count-mutants: $(addprefix test-count-mutant-,$(COUNT_FLAG_MUTANTS) $(COUNT_BOUND_MUTANTS)) test-count-top-bench
	@test -n "$(COUNT_FLAG_MUTANTS)" || { echo "no patch in tests/cases/count_flag"; false; }

.PHONY: count-units test-count-mutants test-count-top-bench \
    $(addprefix count-verilator-,$(COUNT_UNITS)) $(addprefix count-sim-,$(COUNT_UNITS)) \
    $(addprefix test-count-mutant-,$(COUNT_FLAG_MUTANTS) $(COUNT_BOUND_MUTANTS))
