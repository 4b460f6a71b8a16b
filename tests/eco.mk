# The metal-only change stage on the partition's routed base, in a session,
# included by the root Makefile

ECO_TRIAL ?= build/eco-open-gate
ECO_TRIAL_CHANGES ?= tests/cases/eco_open_gate/change.tcl

# The stage takes one spare flop and opens its gate, then routes and
# extracts in its session and writes only the netlist and SPEF, beside its
# log in the trial folder. The flop must be timed behind its gate in
# function at SS and FF, and the base's folder must be left as it was.
eco-open-gate: NUM_THREADS = 4
eco-open-gate:
	rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL)
	find build/dematch -type f -printf '%p %s %T@\n' | sort > $(ECO_TRIAL)/base-before.txt
	$(call run_layout,dematch,flow/spare_eco.tcl,$(ECO_TRIAL)/spare_eco.log,BASE=build/dematch BUILD_DIR=$(ECO_TRIAL) \
	    ECO_CHANGES=$(ECO_TRIAL_CHANGES) ECO_SESSION=1)
	grep -E '^spare_eco' $(ECO_TRIAL)/spare_eco.log
	find build/dematch -type f -printf '%p %s %T@\n' | sort > $(ECO_TRIAL)/base-after.txt
	cmp -s $(ECO_TRIAL)/base-before.txt $(ECO_TRIAL)/base-after.txt || { diff $(ECO_TRIAL)/base-before.txt $(ECO_TRIAL)/base-after.txt; false; }
	LEVEL=dematch MODE=func NETLIST=$(ECO_TRIAL)/final.v SPEF=$(ECO_TRIAL)/final.spef SDC=constraints/dematch/func.sdc \
	    REPORTS=$(ECO_TRIAL)/timing $(timing_check) scripts/spare_flop_timing.tcl > $(ECO_TRIAL)/timing.log 2>&1; \
	    status=$$?; grep -E '^(flop|FAIL|spare_flop_timing)' $(ECO_TRIAL)/timing.log || tail -20 $(ECO_TRIAL)/timing.log; \
	    test $$status -eq 0 && grep -qx 'spare_flop_timing: dematch passed' $(ECO_TRIAL)/timing.log

# With the kit's own libraries the timer passes no rising edge through the
# opened gate, so the same session must fail on the trial's netlist.
test-eco-open-gate:
	@mkdir -p $(ECO_TRIAL)/kit
	GATE_ARCS=kit LEVEL=dematch MODE=func NETLIST=$(ECO_TRIAL)/final.v SPEF=$(ECO_TRIAL)/final.spef SDC=constraints/dematch/func.sdc \
	    REPORTS=$(ECO_TRIAL)/kit $(timing_check) scripts/spare_flop_timing.tcl > $(ECO_TRIAL)/kit/timing.log 2>&1; \
	    status=$$?; grep -E '^(flop|FAIL|spare_flop_timing)' $(ECO_TRIAL)/kit/timing.log; \
	    test $$status -eq 1 && grep -q '^FAIL .*no rising clock edge at its CLK' $(ECO_TRIAL)/kit/timing.log

.PHONY: eco-open-gate test-eco-open-gate
