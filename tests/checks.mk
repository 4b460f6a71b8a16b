# Cell mix and routed layout of each level against the targets, included by the root Makefile

CHECKS_BUILD ?= build/checks
CHECK_STAGE ?= final

# A check passes only on exit 0 with its closing line, so a crash or a
# script cut short fails like a FAIL does.
run_check = @mkdir -p $(CHECKS_BUILD); status=0; \
    $(3) $(or $(4),openroad -exit -no_splash) $(1) > $(2) 2>&1 || status=$$?; \
    grep -E '^(ok|FAIL|note|gate|check_)' $(2) || tail -20 $(2); \
    test $$status -eq 0 && grep -qE '^check_[a-z_]+: [a-z]+ passed$$' $(2)

# Timing checks run in the static timer, on the layout's netlist and SPEF:
# sign-off's exported pair where a sign-off run exists, the flow's otherwise.
CHECK_THREADS ?= 4
timing_check = sta -no_splash -threads $(CHECK_THREADS) -exit
signoff_pair = $(and $(wildcard build/signoff/$(1)/layout/final.v),$(wildcard build/signoff/$(1)/parasitics/SS.spef))
check_netlist = $(if $(call signoff_pair,$(1)),build/signoff/$(1)/layout/final.v,build/$(1)/final.v)
check_spef = $(if $(call signoff_pair,$(1)),build/signoff/$(1)/parasitics/$(2).spef,build/$(1)/final.spef)

define check_rules
cells-$(1): build/$(1)/$(CHECK_STAGE).def
	$$(call run_check,scripts/check_cells.tcl,$(CHECKS_BUILD)/cells-$(1).log,LEVEL=$(1) DEF=$$<)

# The floorplan check again on the routed layout: utilization, keep-outs,
# channels between partitions, pins and chains
check-routed-$(1): build/$(1)/$(CHECK_STAGE).def $(if $(filter palatka,$(1)),build/dematch/$(CHECK_STAGE).def)
	$$(call run_check,scripts/check_floorplan.tcl,$(CHECKS_BUILD)/routed-$(1).log,LEVEL=$(1) DEF=$$< LEGAL=1 \
	    PARTITION_DEF=build/dematch/$(CHECK_STAGE).def)

# Spare clusters: mix, ties and spread, then the spare flops' clock gates
# in shift (edges on the gated nets, launch lag, scan links). The layout is
# read as it stands and not rebuilt, so that the check can run beside a
# layout run.
SPARES_DEF_$(1) ?= build/$(1)/$(CHECK_STAGE).def
SPARE_GATES_NETLIST_$(1) ?= $(call check_netlist,$(1))
SPARE_GATES_SPEF_SS_$(1) ?= $(call check_spef,$(1),SS)
SPARE_GATES_SPEF_FF_$(1) ?= $(call check_spef,$(1),FF)
spare_gates_$(1) = LEVEL=$(1) MODE=shift SDC=constraints/$(1)/shift.sdc REPORTS=$(CHECKS_BUILD) \
    NETLIST=$$(SPARE_GATES_NETLIST_$(1)) SPEF_SS=$$(SPARE_GATES_SPEF_SS_$(1)) SPEF_FF=$$(SPARE_GATES_SPEF_FF_$(1))
spares-$(1):
	$$(call run_check,scripts/check_spares.tcl,$(CHECKS_BUILD)/spares-$(1).log,LEVEL=$(1) DEF=$$(SPARES_DEF_$(1)))
	$$(call run_check,scripts/check_spare_gates.tcl,$(CHECKS_BUILD)/spare-gates-$(1).log,$$(spare_gates_$(1)),$(timing_check))

checks-$(1): cells-$(1) check-routed-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Each check must fail on its bad input and name every fault
expect_failure = @mkdir -p $(CHECKS_BUILD); \
    $(3) $(or $(4),openroad -exit -no_splash) $(1) > $(CHECKS_BUILD)/$(subst /,-,$(2))-bad.log 2>&1; status=$$?; \
    grep -E '^(ok|FAIL|note|gate|check_)' $(CHECKS_BUILD)/$(subst /,-,$(2))-bad.log; \
    test $$status -eq 1 || { echo "exit $$status, 1 expected"; exit 1; }; \
    while read -r line; do \
        grep -qF "FAIL $$line" $(CHECKS_BUILD)/$(subst /,-,$(2))-bad.log || { echo "missing: $$line"; exit 1; }; \
    done < tests/cases/$(2)/expected.txt

test-check-cells:
	$(call expect_failure,scripts/check_cells.tcl,check_cells,LEVEL=dematch DEF=tests/cases/check_cells/bad.def)

test-check-channels:
	$(call expect_failure,scripts/check_floorplan.tcl,check_floorplan/channels,LEVEL=palatka \
	    DEF=tests/cases/check_floorplan/channels/bad.def MACRO_LEFS=tests/cases/check_floorplan/channels/partition.lef)

test-spares:
	$(call expect_failure,scripts/check_spares.tcl,spares,LEVEL=dematch DEF=tests/cases/spares/bad.def)

# The gates' bad input is the routed partition's netlist with one flop moved
# to the ungated tree and one gate cut from its clock, and a load on one
# gated net that takes its edge over the limit.
test-spare-gates:
	@mkdir -p $(CHECKS_BUILD)
	sed -f tests/cases/spare_gates/bad.sed $(SPARE_GATES_NETLIST_dematch) > $(CHECKS_BUILD)/spare-gates-bad.v
	$(call expect_failure,scripts/check_spare_gates.tcl,spare_gates,$(spare_gates_dematch) \
	    NETLIST=$(CHECKS_BUILD)/spare-gates-bad.v EXTRA_SDC=tests/cases/spare_gates/bad.sdc,$(timing_check))

test-checks: test-check-cells test-check-channels test-spares

.PHONY: test-checks test-check-cells test-check-channels test-spares test-spare-gates \
    $(foreach level,$(LEVELS),cells-$(level) check-routed-$(level) checks-$(level) spares-$(level))
