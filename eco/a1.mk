A1_BUILD ?= build/a1
A1_RTL = $(A1_SOURCE_DIR)/rtl
A1_RUN := $(A1_BUILD)/run
A1_CHANGED_LEVELS := rri_repack rri
A1_BANK_FILES = final.odb final.def final.spef final.gds synth.v rri_bank.lef $(foreach c,$(CORNERS),rri_bank_$(c).lib)
A1_PARTITION_VIEWS = $(foreach p,$(PARTITIONS),$(A1_BUILD)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(A1_BUILD)/$(p)/$(p)_$(c).lib))

.PHONY: a1 a1-synth spares spares-a1
.PHONY: $(addprefix a1-synth-,$(A1_CHANGED_LEVELS)) $(addprefix a1-eco-,$(A1_CHANGED_LEVELS)) $(addprefix a1-gds-,$(LEVELS))

a1: $(foreach level,$(LEVELS),a1-gds-$(level) $(A1_BUILD)/$(level)/final.v) a1-synth $(addprefix $(A1_BUILD)/rri_bank/,$(A1_BANK_FILES))
a1-synth: $(addprefix a1-synth-,$(A1_CHANGED_LEVELS))

# the flow's hash_inputs, with files that appear only once a phony prerequisite has run
define a1_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE a1-sources,$^) $(1) > $@.new
@echo "$(DONT_USE_CELLS) $(THREADS)" >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# A1 sessions run from a folder whose build/ is the A1 build, so that the flow's own stage
# scripts write there and the top reads the partitions' A1 views and GDS
$(A1_RUN):
	mkdir -p $@
	ln -sfn $(CURDIR)/flow $@/flow
	ln -sfn $(CURDIR)/constraints $@/constraints
	ln -sfn $(CURDIR)/$(A1_BUILD) $@/build

# synthesis of the patched RTL
define a1_synth_rules
a1-synth-$(1): $(A1_BUILD)/$(1)/synth.v

$(A1_BUILD)/$(1)/synth.sum: a1-sources constraints/$(1)_func.sdc tools/synth.tcl FORCE
	$$(call a1_hash,$(A1_RTL)/*.sv)

$(A1_BUILD)/$(1)/synth.v: $(A1_BUILD)/$(1)/synth.sum
	@mkdir -p $(A1_BUILD)/synth/$(1)
	RTL_DIR=$(A1_RTL) $$(SYNTH) $(1) $(A1_BUILD)/synth/$(1) > $(A1_BUILD)/synth/$(1)/synth.log 2>&1 || (tail -20 $(A1_BUILD)/synth/$(1)/synth.log; exit 1)
	cp $(A1_BUILD)/synth/$(1)/synth.v $$@
endef

# the change in metal on the A0 database, from the start DEF to the extracted final layout
define a1_eco_rules
a1-eco-$(1): $(A1_BUILD)/$(1)/final.def

$(A1_BUILD)/$(1)/eco.sum: build/$(1)/final.odb $(BASE) flow/common/eco.tcl flow/$(1)/eco.tcl flow/common/final.tcl $(2) FORCE
	$$(hash_inputs)

$(A1_BUILD)/$(1)/final.odb $(A1_BUILD)/$(1)/final.def $(A1_BUILD)/$(1)/final.spef $(A1_BUILD)/$(1)/start.def &: $(A1_BUILD)/$(1)/eco.sum | $(A1_RUN)
	cd $(A1_RUN) && LEVEL=$(1) STAGE=eco A0_DATABASE=$(CURDIR)/build/$(1)/final.odb $$(PNR) flow/common/eco.tcl > $(CURDIR)/$(A1_BUILD)/$(1)/eco.log 2>&1 || (tail -20 $(A1_BUILD)/$(1)/eco.log; exit 1)
endef

$(foreach level,$(A1_CHANGED_LEVELS),$(eval $(call a1_synth_rules,$(level))))
$(eval $(call a1_eco_rules,rri_repack,))
$(eval $(call a1_eco_rules,rri,$(A1_PARTITION_VIEWS)))

# the repack partition's A1 views, one corner a session
define a1_view_rules
$(A1_BUILD)/rri_repack/rri_repack_$(1).lib $(if $(2),$(A1_BUILD)/rri_repack/rri_repack.lef) &: $(A1_BUILD)/rri_repack/final.odb $(A1_BUILD)/rri_repack/final.spef | $(A1_RUN)
	cd $(A1_RUN) && LEVEL=rri_repack STAGE=views CORNER=$(1) $(if $(2),WRITE_LEF=1) $$(PNR) flow/common/run.tcl > $(CURDIR)/$(A1_BUILD)/rri_repack/views_$(1).log 2>&1 || (tail -20 $(A1_BUILD)/rri_repack/views_$(1).log; exit 1)
endef

$(eval $(call a1_view_rules,SS,lef))
$(eval $(call a1_view_rules,TT,))
$(eval $(call a1_view_rules,FF,))

# the bank is A0's, unchanged
$(addprefix $(A1_BUILD)/rri_bank/,$(A1_BANK_FILES)): $(A1_BUILD)/rri_bank/%: build/rri_bank/%
	@mkdir -p $(@D)
	cp $< $@

# the frozen check takes the bank's A0 netlist as its start, since it refuses a start DEF that
# equals the final one
$(A1_BUILD)/rri_bank/start.v: build/rri_bank/final.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(@D)/start.log 2>&1 || (tail -20 $(@D)/start.log; exit 1)

# final netlists and GDS
$(A1_BUILD)/%/final.v: $(A1_BUILD)/%/final.odb flow/common/write_netlist.tcl
	DATABASE=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(@D)/netlist.log 2>&1 || (tail -20 $(@D)/netlist.log; exit 1)

a1-gds-rri_bank: $(A1_BUILD)/rri_bank/final.gds $(A1_BUILD)/rri_bank/final.def $(A1_BUILD)/rri_bank/start.v
a1-gds-rri_repack: $(A1_BUILD)/rri_repack/final.gds
a1-gds-rri: $(A1_BUILD)/rri/final.gds

$(A1_BUILD)/rri_repack/final.gds: $(A1_BUILD)/rri_repack/final.def flow/common/merge_gds.py | $(A1_RUN)
	cd $(A1_RUN) && $(PYTHON_EXE) flow/common/merge_gds.py rri_repack build/rri_repack/final.def build/rri_repack/final.gds > $(CURDIR)/$(A1_BUILD)/rri_repack/gds.log 2>&1 || (tail -20 $(A1_BUILD)/rri_repack/gds.log; exit 1)

$(A1_BUILD)/rri/final.gds: $(A1_BUILD)/rri/final.def flow/common/merge_gds.py $(foreach p,$(PARTITIONS),$(A1_BUILD)/$(p)/final.gds $(A1_BUILD)/$(p)/$(p).lef) | $(A1_RUN)
	cd $(A1_RUN) && $(PYTHON_EXE) flow/common/merge_gds.py rri build/rri/final.def build/rri/final.gds $(PARTITIONS) > $(CURDIR)/$(A1_BUILD)/rri/gds.log 2>&1 || (tail -20 $(A1_BUILD)/rri/gds.log; exit 1)

# records of the spare cells used and left, A0 against A1 and B0's own, from the final layouts
spares: spares-a1 spares-b0

spares-a1: $(foreach level,$(LEVELS),build/$(level)/final.def $(A1_BUILD)/$(level)/final.def) scripts/spare_record.py
	$(PYTHON) scripts/spare_record.py --a0 build --a1 $(A1_BUILD) --record doc/spares.rst $(LEVELS)
