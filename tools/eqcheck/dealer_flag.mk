# The dealer's registered full flags against a combinational compare, both
# dealers from a core reset, in eqcheck's reset mode. Included by tools/tools.mk.

FLAG_PROOF_BUILD = $(BUILD_REAL)/count-flag-proof
FLAG_PROOF_BUDGET_S ?= 300
FLAG_PROOF_THREADS ?= 4
FLAG_PROOF_LIB = $(lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
FLAG_MUTANTS = no_bit0 short_high

# Exit statuses that each mutant may end in (1 not equal, 2 undecided).
# no_bit0 differs only once frames_aborted has counted 65,534 aborted frames
# after a reset, and the search gives up before that, so it ends undecided,
# which still fails the proof.
FLAG_MUTANT_ENDS = no_bit0:1 no_bit0:2 short_high:1

# flag_form FORM PATCHES: a copy of the dealer with PATCHES, written as a reference
define flag_form
$(FLAG_PROOF_BUILD)/in/$(1).v: rtl/dealer.sv rtl/clock_gate.sv $(2)
	rm -rf $(FLAG_PROOF_BUILD)/$(1) && mkdir -p $(FLAG_PROOF_BUILD)/$(1)/rtl $$(@D)
	cp rtl/dealer.sv rtl/clock_gate.sv $(FLAG_PROOF_BUILD)/$(1)/rtl/
	for patch in $(2); do patch -p1 -s --batch --forward --fuzz=0 -d $(FLAG_PROOF_BUILD)/$(1) < $$$$patch || exit 1; done
	$(GATESYN) ref --top dealer --lib $(FLAG_PROOF_LIB) --findings $$(@D)/$(1).findings.txt -o $$@ \
	    $(FLAG_PROOF_BUILD)/$(1)/rtl/dealer.sv $(FLAG_PROOF_BUILD)/$(1)/rtl/clock_gate.sv \
	    > $$(@D)/$(1).ref.log 2>&1 || { tail -20 $$(@D)/$(1).ref.log; false; }
endef

$(eval $(call flag_form,compare,tests/cases/count_flag/compare.patch))
$(eval $(call flag_form,flag,))
$(foreach mutant,$(FLAG_MUTANTS),$(eval $(call flag_form,$(mutant),tests/cases/count_flag/$(mutant).patch)))

# eqcheck refuses a candidate with word cells, so the registered side is split
# into Yosys's gate cells. Its one x, the default arm of beat_index's case,
# which the hold mux never passes, is tied to 0 because the candidate may
# hold no x on a gate's pin.
flag_gates = read_liberty -lib $(FLAG_PROOF_LIB); read_verilog -icells $(1); hierarchy -top dealer; \
    techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(2)

$(FLAG_PROOF_BUILD)/in/%_gates.v: $(FLAG_PROOF_BUILD)/in/%.v
	yosys -q -p '$(call flag_gates,$<,$@)'

# flag_run FORM: the job, then eqcheck in the real build folder with its inputs
# one level down; the exit status is left in $$status and its word in $$word
flag_run = sed -e "s|@FORM@|$(1)|g" -e 's|@LIB@|$(FLAG_PROOF_LIB)|' -e 's|@BUDGET@|$(FLAG_PROOF_BUDGET_S)|' \
	    -e 's|@THREADS@|$(FLAG_PROOF_THREADS)|' tools/eqcheck/dealer_flag.yaml.in > $(FLAG_PROOF_BUILD)/in/$(1).yaml; \
	start=$$(date +%s); (cd $(FLAG_PROOF_BUILD) && exec $(EQCHECK) --config in/$(1).yaml) > $(FLAG_PROOF_BUILD)/in/$(1).out 2>&1; \
	status=$$?; words=(proved 'not equal' undecided); word="$${words[$$status]:-did not run (exit $$status)}"; \
	grep -o 'Verdict: .*' $(FLAG_PROOF_BUILD)/in/$(1).out || tail -5 $(FLAG_PROOF_BUILD)/in/$(1).out; \
	echo "$(1): $$word, exit $$status, $$(( $$(date +%s) - start )) s"

count-flag-proof: $(FLAG_PROOF_BUILD)/in/compare.v $(FLAG_PROOF_BUILD)/in/flag_gates.v
	@$(call flag_run,flag); exit $$status

# The mutants run one after the other, to keep to the thread budget.
test-count-flag-proof: $(FLAG_PROOF_BUILD)/in/compare.v $(foreach mutant,$(FLAG_MUTANTS),$(FLAG_PROOF_BUILD)/in/$(mutant)_gates.v)
	@wrong=0; \
	for mutant in $(FLAG_MUTANTS); do \
	    $(call flag_run,$$mutant); \
	    if [[ " $(FLAG_MUTANT_ENDS) " != *" $$mutant:$$status "* ]]; then echo "$$mutant: must not end so"; wrong=1; fi; \
	done; \
	exit $$wrong

.PHONY: count-flag-proof test-count-flag-proof
