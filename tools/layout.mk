# Layout stages in laypnr, included by the root Makefile.
#
# The scripts in flow/ hold OpenROAD commands only. The command line and
# the reading of the tool's log live here.

LAYPNR ?= laypnr

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The sink slew aim (ps) stays under the 60 ps that a clock pin may see at
# TT, and the skew bound under the 30 ps allowed at the port registers.
# Without a bound on the way between two tree cells it ran 173 um from the
# top's scan_clk0 root to a BUFx4, which saw 0.49 ns of slew at SS.
CLOCK_TREE_OPTIONS ?= -max_skew 25 -max_sink_slew 50 -distance_between_buffers 100

# laypnr's own settings, sourced by every stage after the wire values
# (flow/setup.tcl), and read into each stage's hash
LAYOUT_SETTINGS ?= tools/layout_settings.tcl

# run_layout LEVEL SCRIPT LOG [VARIABLES]
run_layout = $(4) LEVEL=$(1) CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) \
    NUM_THREADS=$(NUM_THREADS) NETLIST=$(NETLIST_$(1)) SDC=$(FLOW_SDC_$(1)) \
    $(LAYPNR) -exit -no_splash -threads $(NUM_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); false; }

# Messages after which a stage is not to be trusted: a constraint that names
# nothing or is dropped, and endpoints that no constraint reaches.
constraint_faults = \[WARNING STA-0(363|364|365|366|367|440|471)\]|unconstrained endpoint

# check_log LOG
check_log = ! grep -E '$(constraint_faults)' $(1) || { echo "$(1): constraint faults above"; false; }

layout_version = $(shell $(LAYPNR) -version)

# ir_summary LOG: the solver's figures per net
ir_summary = grep -E '^(Net|Total power|Worstcase IR drop|Percentage drop) ' $(1)
