# The top's long routed nets, by layer, with their drivers and their load slews at SS

LONG_NETS_BUILD ?= build/long_nets
LONG_NETS_THRESHOLD ?= 100
LONG_NETS_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(ABSTRACT)/dematch.lef
LONG_NETS_CASES = tests/cases/long_nets

# With LONG_NET_SLEWS=1 the slews come from a timing session on sign-off's
# own inputs at SS (database, libraries, SPEF and effective SDC), as its
# session script names them. The lengths then come from sign-off's copy of
# the routed DEF, so that both figures rest on one layout.
LONG_NET_SLEWS ?=
LONG_NETS_SIGNOFF ?= build/signoff/palatka
LONG_NETS_DEF ?= $(if $(LONG_NET_SLEWS),$(LONG_NETS_SIGNOFF)/layout/final.def,build/palatka/final.def)

long_nets_command = python3 scripts/long_nets.py $(addprefix --lef ,$(LONG_NETS_LEFS)) --threshold $(LONG_NETS_THRESHOLD)

# The cases use kit cells only, so the test runs before the partition's views exist.
long_nets_test_command = python3 scripts/long_nets.py \
    $(addprefix --lef ,$(filter-out $(ABSTRACT)/%,$(LONG_NETS_LEFS))) --threshold $(LONG_NETS_THRESHOLD)

long-nets: $(LONG_NETS_DEF) scripts/long_nets.py
	@mkdir -p $(LONG_NETS_BUILD)
	$(long_nets_command) --def $(LONG_NETS_DEF) --out $(LONG_NETS_BUILD)/palatka.txt
ifneq ($(LONG_NET_SLEWS),)
	SIGNOFF_STA=$(LONG_NETS_SIGNOFF)/timing/func/SS/sta.tcl NETS=$(LONG_NETS_BUILD)/palatka.txt.nets OUT=$(LONG_NETS_BUILD)/slews.tsv \
	    openroad -no_splash -no_init -threads 4 -exit scripts/long_net_slews.tcl > $(LONG_NETS_BUILD)/slews.log 2>&1 \
	    || { tail -5 $(LONG_NETS_BUILD)/slews.log; exit 1; }
	$(long_nets_command) --def $(LONG_NETS_DEF) --slews $(LONG_NETS_BUILD)/slews.tsv \
	    --spef $(LONG_NETS_SIGNOFF)/parasitics/SS.spef --out $(LONG_NETS_BUILD)/palatka.txt
endif

# The good case must pass with one long net, and each bad input must fail with its message.
long_nets_expect_failure = status=0; $(long_nets_test_command) $(1) --out $(LONG_NETS_BUILD)/test.txt \
    2> $(LONG_NETS_BUILD)/test.err || status=$$?; cat $(LONG_NETS_BUILD)/test.err; \
    test $$status -eq 1 || { echo "exit $$status, 1 expected"; exit 1; }; \
    grep -q "$(2)" $(LONG_NETS_BUILD)/test.err || { echo "missing: $(2)"; exit 1; }

test-long-nets:
	@mkdir -p $(LONG_NETS_BUILD)
	@$(long_nets_test_command) --def $(LONG_NETS_CASES)/good.def --out $(LONG_NETS_BUILD)/test.txt \
	    | grep -qx 'signal nets longer than 100 um: 1, 140.1 um of wire' || { echo "good case misread"; exit 1; }
	@$(call long_nets_expect_failure,--def $(LONG_NETS_CASES)/no_nets.def,no NETS section)
	@$(call long_nets_expect_failure,--def $(LONG_NETS_CASES)/bad_wire.def,unparsable wire statement)
	@$(call long_nets_expect_failure,--def $(LONG_NETS_CASES)/good.def --slews $(LONG_NETS_CASES)/cut_short.tsv,no closing line)
	@status=0; SIGNOFF_STA=$(LONG_NETS_CASES)/unfinished/sta.tcl NETS=/dev/null OUT=$(LONG_NETS_BUILD)/test.tsv \
	    openroad -no_splash -no_init -exit scripts/long_net_slews.tcl > $(LONG_NETS_BUILD)/test.log 2>&1 || status=$$?; \
	    grep long_net_slews $(LONG_NETS_BUILD)/test.log; test $$status -eq 1 || { echo "exit $$status, 1 expected"; exit 1; }; \
	    grep -q "has not finished" $(LONG_NETS_BUILD)/test.log || { echo "missing: has not finished"; exit 1; }

.PHONY: long-nets test-long-nets
