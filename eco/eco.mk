# Release 2.1: the metal-only change on the base's routed databases, included
# by the root Makefile. The RTL and the bench change by patches applied to a
# copy of the repository, so rtl/, tb/ and the base's scripts stay those that
# the base signed off.

ECO_BUILD ?= build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/designs.patch
ECO_UNIT_BENCHES = $(wildcard eco/tb/*.sv)
BUILD_ROOT := $(shell realpath -m build)

# The copy: the repository without its build, then the patches and the
# unit benches. The patches must apply exactly, because a drifted hunk could
# land in the wrong counter. Its design files point at the copy, for the
# sign-off configurations of the change.
$(ECO_TREE)/.patched: $(ECO_PATCHES) $(ECO_UNIT_BENCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv designs/*.json)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE) $(ECO_BUILD)/designs
	tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C $(ECO_TREE)
	for patch in $(ECO_PATCHES); do patch -p1 -s --batch --forward --fuzz=0 -d $(ECO_TREE) < $$patch || exit 1; done
	cp $(ECO_UNIT_BENCHES) $(ECO_TREE)/tb/
	for level in $(LEVELS); do \
	    python3 scripts/eco_design.py $(ECO_TREE)/designs/$$level.json $(ECO_TREE) > $(ECO_BUILD)/designs/$$level.json || exit 1; \
	done
	touch $@

eco-tree: $(ECO_TREE)/.patched

# Layout files of each level that the change writes, and those of the base
# that it keeps
ECO_LAYOUT_FILES = final.odb final.def final.v final.spef final.gds chains.txt
ECO_BASE_STAGES = $(BREAKDOWN_STAGES)
ECO_PARTITION_VIEWS = $(foreach view,dematch.lef dematch_ss.lib dematch_tt.lib dematch_ff.lib,$(ECO_BUILD)/dematch/views/$(view))

define eco_rules
# synthesis of the patched RTL, the reference of the change's equivalence
$(ECO_BUILD)/$(1)/synth/$(1).v: $(ECO_TREE)/.patched
	@mkdir -p $$(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(ECO_BUILD)/designs/$(1).json > $$(@D)/files.f
	$$(call run_synth,$(1),$$(@D),$$(@D)/files.f)

# the change, redone when the base or the scripts change in content
$(ECO_BUILD)/$(1)/eco.sha256: FORCE $(filter-out $(PARTITION_VIEWS),$(call flow_common,$(1))) \
    flow/spare_eco.tcl eco/$(1).tcl build/$(1)/final.odb build/$(1)/final.spef \
    $(if $(filter palatka,$(1)),$(ECO_PARTITION_VIEWS))
	$$(stamp)

$(ECO_BUILD)/$(1)/final.odb: $(ECO_BUILD)/$(1)/eco.sha256
	$$(call run_layout,$(1),flow/spare_eco.tcl,$(ECO_BUILD)/$(1)/spare_eco.log,BASE=build/$(1) \
	    BUILD_DIR=$(ECO_BUILD)/$(1) ECO_CHANGES=eco/$(1).tcl $(if $(filter palatka,$(1)),PARTITION_VIEWS=$(ECO_BUILD)/dematch/views))
	grep -E '^spare_eco' $(ECO_BUILD)/$(1)/spare_eco.log
	# the base's chains, which the change keeps, with their date: the scan
	# check takes chains newer than the netlist as stitched after it
	cp -p build/$(1)/chains.txt $(ECO_BUILD)/$(1)/chains.txt

$(ECO_BUILD)/$(1)/final.def $(ECO_BUILD)/$(1)/final.v $(ECO_BUILD)/$(1)/final.spef $(ECO_BUILD)/$(1)/chains.txt: \
    $(ECO_BUILD)/$(1)/final.odb ;

$(ECO_BUILD)/$(1)/final.gds: $(ECO_BUILD)/$(1)/final.def flow/gds.py $(if $(filter palatka,$(1)),$(ECO_BUILD)/dematch/final.gds)
	LEVEL=$(1) DEF=$$< GDS=$$@ PARTITION_BUILD=$(ECO_BUILD)/dematch klayout -zz -r flow/gds.py > $$@.log 2>&1 \
	    || { tail -20 $$@.log; false; }

$(ECO_BUILD)/$(1)/$(1)-final.png: $(ECO_BUILD)/$(1)/final.def flow/picture.tcl
	LEVEL=$(1) DEF=$$< IMAGE=$$@ PARTITION_VIEWS=$(ECO_BUILD)/dematch/views QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $$@.log 2>&1

# The base's stage databases, which the cell breakdown reads, stand beside
# the change's own.
$(ECO_BUILD)/$(1)/stages: $(foreach stage,$(ECO_BASE_STAGES),build/$(1)/$(stage).def)
	@mkdir -p $(ECO_BUILD)/$(1)
	for stage in $(ECO_BASE_STAGES); do ln -sfn $(BUILD_ROOT)/$(1)/$$$$stage.def $(ECO_BUILD)/$(1)/$$$$stage.def; done
	touch $$@

# the metal and via layers whose shapes the change alters, each a new mask
$(ECO_BUILD)/$(1)/layers.txt: build/$(1)/final.def $(ECO_BUILD)/$(1)/final.def scripts/changed_layers.py
	python3 scripts/changed_layers.py --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    build/$(1)/final.def $(ECO_BUILD)/$(1)/final.def > $$@.tmp && mv $$@.tmp $$@
	cat $$@

eco-$(1): $(ECO_BUILD)/$(1)/final.gds $(ECO_BUILD)/$(1)/$(1)-final.png $(ECO_BUILD)/$(1)/synth/$(1).v \
    $(ECO_BUILD)/$(1)/stages
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# Views of the changed partition for the top, one corner a session
$(ECO_BUILD)/dematch/views/dematch.lef: $(ECO_BUILD)/dematch/final.odb flow/abstract.tcl | $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(call run_layout,dematch,flow/abstract.tcl,$(@D)/lef.log,VIEW=lef PORT_DRIVERS=0 ABSTRACT_STAGE=final BUILD_DIR=$(ECO_BUILD)/dematch)
$(ECO_BUILD)/dematch/views/dematch_%.lib: $(ECO_BUILD)/dematch/final.odb flow/abstract.tcl | $(SRAM_VIEWS)
	@mkdir -p $(@D)
	$(call run_layout,dematch,flow/abstract.tcl,$(@D)/$*.log,VIEW=$* PORT_DRIVERS=0 ABSTRACT_STAGE=final BUILD_DIR=$(ECO_BUILD)/dematch)

eco: eco-dematch eco-palatka

# The project's own checks on the changed layouts, run in the copy. Its
# build holds links to the change's layouts and to their sign-off runs, and
# make takes those files as they are (-o, which a sub-make does not inherit,
# so the checks are named here and not through own-checks).
ECO_KEEP = $(foreach level,$(LEVELS),$(foreach file,$(ECO_LAYOUT_FILES) $(foreach stage,$(ECO_BASE_STAGES),$(stage).def) \
    synth/$(level).v synth/inputs.sha256,-o build/$(level)/$(file))) $(foreach view,$(PARTITION_VIEWS),-o $(view))

eco-links: eco-tree
	mkdir -p $(ECO_TREE)/build/signoff
	for level in $(LEVELS); do \
	    ln -sfn $(BUILD_ROOT)/eco/$$level $(ECO_TREE)/build/$$level; \
	    ln -sfn $(BUILD_ROOT)/signoff/$$level-eco $(ECO_TREE)/build/signoff/$$level; \
	done
	ln -sfn $(BUILD_ROOT)/views $(ECO_TREE)/build/views

eco-layers: $(foreach level,$(LEVELS),$(ECO_BUILD)/$(level)/layers.txt)

eco-checks: eco-links
	$(MAKE) -k eco-units test-eco-bench test-eco-mutants eco-flag-proof test-eco-flag-proof eco-layers
	$(MAKE) -C $(ECO_TREE) -k $(ECO_KEEP) $(OWN_CHECKS)
	$(MAKE) -C $(ECO_TREE) $(ECO_KEEP) long-nets LONG_NET_SLEWS=1

.PHONY: eco eco-tree eco-links eco-layers eco-checks $(foreach level,$(LEVELS),eco-$(level))
