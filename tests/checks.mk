# Cell mix and routed layout of each level against the targets, included by the root Makefile

CHECKS_BUILD ?= build/checks
CHECK_STAGE ?= final

# A check passes only on exit 0 with its closing line, so a crash or a
# script cut short fails like a FAIL does.
run_check = @mkdir -p $(CHECKS_BUILD); status=0; \
    $(3) openroad -exit -no_splash $(1) > $(2) 2>&1 || status=$$?; \
    grep -E '^(ok|FAIL|note|check_)' $(2) || tail -20 $(2); \
    test $$status -eq 0 && grep -qE '^check_[a-z]+: [a-z]+ passed$$' $(2)

define check_rules
cells-$(1): build/$(1)/$(CHECK_STAGE).def
	$$(call run_check,scripts/check_cells.tcl,$(CHECKS_BUILD)/cells-$(1).log,LEVEL=$(1) DEF=$$<)

# The floorplan check again on the routed layout: utilization, keep-outs,
# channels between partitions, pins and chains
check-routed-$(1): build/$(1)/$(CHECK_STAGE).def $(if $(filter palatka,$(1)),build/dematch/$(CHECK_STAGE).def)
	$$(call run_check,scripts/check_floorplan.tcl,$(CHECKS_BUILD)/routed-$(1).log,LEVEL=$(1) DEF=$$< LEGAL=1 \
	    PARTITION_DEF=build/dematch/$(CHECK_STAGE).def)

# Spare clusters: mix, ties and spread. The DEF is read as it stands and
# not rebuilt, so that the check can run beside a layout run.
SPARES_DEF_$(1) ?= build/$(1)/$(CHECK_STAGE).def
spares-$(1):
	$$(call run_check,scripts/check_spares.tcl,$(CHECKS_BUILD)/spares-$(1).log,LEVEL=$(1) DEF=$$(SPARES_DEF_$(1)))

checks-$(1): cells-$(1) check-routed-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Each check must fail on its bad input and name every fault
expect_failure = @mkdir -p $(CHECKS_BUILD); \
    $(3) openroad -exit -no_splash $(1) > $(CHECKS_BUILD)/$(subst /,-,$(2))-bad.log 2>&1; status=$$?; \
    grep -E '^(ok|FAIL|note|check_)' $(CHECKS_BUILD)/$(subst /,-,$(2))-bad.log; \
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

test-checks: test-check-cells test-check-channels test-spares

.PHONY: test-checks test-check-cells test-check-channels test-spares \
    $(foreach level,$(LEVELS),cells-$(level) check-routed-$(level) checks-$(level) spares-$(level))
