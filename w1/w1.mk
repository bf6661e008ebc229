W1_BUILD ?= build/w1
W1_SOURCE_DIR := $(W1_BUILD)/src
W1_RECORD_DIR := $(W1_SOURCE_DIR)/inputs
W1_RTL = $(W1_SOURCE_DIR)/rtl
W1_RUN := $(W1_BUILD)/run
W1_FLOW := $(W1_BUILD)/flow
W1_LEVELS := rri_bank rri_repack rri
W1_RTL_PATCH ?= w1/rtl.patch
W1_INPUTS := $(B0_INPUTS) $(W1_RTL_PATCH) w1/w1.mk
W1_PATCH = patch -d $(W1_SOURCE_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: w1 w1-sources w1-inputs-changed w1-flow spares-w1
.PHONY: $(addprefix w1-floorplan-,$(W1_LEVELS)) $(addprefix w1-place-,$(W1_LEVELS)) $(addprefix w1-groute-,$(W1_LEVELS)) $(addprefix w1-gds-,$(W1_LEVELS))

w1: $(foreach level,$(W1_LEVELS),$(W1_BUILD)/$(level)/final.gds $(W1_BUILD)/$(level)/final.v)

# sources: B0's with W1's patch, remade when an input differs in content from the copy kept with
# the last build
W1_RECORDED := $(patsubst $(W1_RECORD_DIR)/%,%,$(wildcard $(W1_RECORD_DIR)/*/*))
W1_CHANGED := $(strip \
  $(filter-out $(W1_RECORDED),$(W1_INPUTS)) \
  $(filter-out $(W1_INPUTS),$(W1_RECORDED)) \
  $(foreach path,$(filter $(W1_RECORDED),$(W1_INPUTS)),$(if $(call a1_differs,$(path),$(W1_RECORD_DIR)/$(path)),$(path))))

w1-sources: $(W1_SOURCE_DIR)/rtl

$(W1_SOURCE_DIR)/rtl: $(if $(W1_CHANGED),w1-inputs-changed) $(B0_SOURCE_DIR)/rtl
	rm -rf $(W1_SOURCE_DIR)
	mkdir -p $(W1_SOURCE_DIR)
	cp -r $(B0_SOURCE_DIR)/rtl $(B0_SOURCE_DIR)/tb $(W1_SOURCE_DIR)
	$(W1_PATCH) < $(W1_RTL_PATCH)
	mkdir -p $(W1_RECORD_DIR)
	cp --parents $(W1_INPUTS) $(W1_RECORD_DIR)

# the top's netlist from W1's RTL
$(W1_BUILD)/rri/synth.sum: w1-sources constraints/rri_func.sdc tools/synth.tcl FORCE
	$(call w1_hash,$(W1_RTL)/*.sv)

$(W1_BUILD)/rri/synth.v: $(W1_BUILD)/rri/synth.sum
	@mkdir -p $(W1_BUILD)/synth/rri
	RTL_DIR=$(W1_RTL) $(SYNTH) rri $(W1_BUILD)/synth/rri > $(W1_BUILD)/synth/rri/synth.log 2>&1 || (tail -20 $(W1_BUILD)/synth/rri/synth.log; exit 1)
	cp $(W1_BUILD)/synth/rri/synth.v $@

# W1's flow: W1's own stage scripts where flow/w1/common has one, else W's, B0's or the common
# ones, and W1's level settings. Its sessions run from a folder whose build/ is the W1 build.
w1_flow_file = $(firstword $(wildcard flow/w1/common/$(1) flow/w/common/$(1) flow/b0/common/$(1)) flow/common/$(1))
W1_COMMON := $(sort $(notdir $(wildcard flow/common/* flow/b0/common/* flow/w/common/* flow/w1/common/*)))
W1_BASE := $(foreach file,run.tcl setup.tcl libraries.tcl cells.tcl read_constraints.tcl,$(call w1_flow_file,$(file)))

w1-flow: | $(W1_RUN)
	@mkdir -p $(W1_FLOW)/common
	@$(foreach file,$(W1_COMMON),ln -sfn $(CURDIR)/$(call w1_flow_file,$(file)) $(W1_FLOW)/common/$(file);)
	@$(foreach level,$(W1_LEVELS),ln -sfn $(CURDIR)/flow/w1/$(level) $(W1_FLOW)/$(level);)
	@ln -sfn $(CURDIR)/doc $(W1_RUN)/doc

$(W1_RUN):
	mkdir -p $@
	ln -sfn $(CURDIR)/$(W1_FLOW) $@/flow
	ln -sfn $(CURDIR)/constraints $@/constraints
	ln -sfn $(CURDIR)/signoff $@/signoff
	ln -sfn $(CURDIR)/$(W1_BUILD) $@/build

define w1_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE w1-flow w1-sources,$^) $(1) > $@.new
@echo "$(DONT_USE_CELLS) $(THREADS)" >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# one session of a stage in the W folder: $(1) level, $(2) stage, $(3) settings, $(4) log
define w1_session
cd $(W1_RUN) && LEVEL=$(1) STAGE=$(2) $(3) $$(PNR) flow/common/run.tcl > $(CURDIR)/$(W1_BUILD)/$(1)/$(4).log 2>&1 || (tail -20 $(CURDIR)/$(W1_BUILD)/$(1)/$(4).log; exit 1)
endef

# $(1) level, $(2) the partitions' views, which every stage of the top reads for its timing,
# $(3) partitions
# W1 changes the top's RTL alone, so the partitions take B0's netlists as W does
define w1_level_rules
w1-floorplan-$(1): $(W1_BUILD)/$(1)/floorplan.odb
w1-place-$(1): $(W1_BUILD)/$(1)/report.done
w1-groute-$(1): $(W1_BUILD)/$(1)/groute.odb
w1-gds-$(1): $(W1_BUILD)/$(1)/final.gds

$(if $(filter rri,$(1)),,$(W1_BUILD)/$(1)/synth.v: $(B0_BUILD)/$(1)/synth.v
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@)

$(W1_BUILD)/$(1)/floorplan.sum: $(W1_BUILD)/$(1)/synth.v constraints/$(1)_func.sdc $(W1_BASE) $(call w1_flow_file,floorplan.tcl) flow/w1/$(1)/setup.tcl flow/w1/$(1)/floorplan.tcl $(call w1_flow_file,row.tcl) signoff/$(1).limits.toml $(2) w1-flow FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/pdn.sum: $(W1_BUILD)/$(1)/floorplan.odb $(2) $(W1_BASE) $(call w1_flow_file,pdn.tcl) flow/w1/$(1)/pdn.tcl $(wildcard flow/w1/$(1)/pins.tcl) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/place.sum: $(W1_BUILD)/$(1)/pdn.odb $(2) $(W1_BASE) $(call w1_flow_file,place.tcl) flow/w1/$(1)/place.tcl FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/scan.sum: $(W1_BUILD)/$(1)/place.odb $(2) $(W1_BASE) $(call w1_flow_file,scan.tcl) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/repair.sum: $(W1_BUILD)/$(1)/scan.odb $(2) $(W1_BASE) $(call w1_flow_file,repair.tcl) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/report.sum: $(W1_BUILD)/$(1)/repair.odb $(2) $(W1_BASE) $(call w1_flow_file,report.tcl) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/clock.sum: $(W1_BUILD)/$(1)/repair.odb $(2) $(W1_BASE) $(call w1_flow_file,clock.tcl) $(call w1_flow_file,scan_order.tcl) $(call w1_flow_file,port_leaves.tcl) $(call w1_flow_file,spare_reach.tcl) flow/w1/$(1)/clock.tcl FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/groute.sum: $(W1_BUILD)/$(1)/clock.odb $(2) $(W1_BASE) $(call w1_flow_file,groute.tcl) flow/w1/$(1)/clock.tcl $(if $(3),$(call w1_flow_file,balance.tcl) $(call w1_flow_file,levels.tcl)) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/route.sum: $(W1_BUILD)/$(1)/groute.odb $(2) $(W1_BASE) $(call w1_flow_file,route.tcl) $(call w1_flow_file,levels.tcl) $(call w1_flow_file,spare_reach.tcl) $(call w1_flow_file,hold_trim.tcl) $(wildcard flow/w1/$(1)/route.tcl) $(if $(3),$(call w1_flow_file,balance.tcl)) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/fill.sum: $(W1_BUILD)/$(1)/route.odb $(2) $(W1_BASE) $(call w1_flow_file,fill.tcl) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/final.sum: $(W1_BUILD)/$(1)/fill.odb $(2) $(W1_BASE) $(call w1_flow_file,final.tcl) $(call w1_flow_file,levels.tcl) FORCE
	$$(w1_hash)

$(W1_BUILD)/$(1)/route.odb: $(W1_BUILD)/$(1)/route.sum | w1-flow
	$(call w1_session,$(1),route,THREADS=$$(ROUTE_THREADS),route)

$(W1_BUILD)/$(1)/%.odb: $(W1_BUILD)/$(1)/%.sum | w1-flow
	$(call w1_session,$(1),$$*,,$$*)

$(W1_BUILD)/$(1)/final.def $(W1_BUILD)/$(1)/final.odb $(W1_BUILD)/$(1)/final.spef &: $(W1_BUILD)/$(1)/final.sum | w1-flow
	$(call w1_session,$(1),final,,final)

$(W1_BUILD)/$(1)/report.done: $(W1_BUILD)/$(1)/report.sum | w1-flow
	$(call w1_session,$(1),report,,report)
	touch $$@

$(W1_BUILD)/$(1)/final.gds: $(W1_BUILD)/$(1)/final.def $(call w1_flow_file,merge_gds.py) $(foreach p,$(3),$(W1_BUILD)/$(p)/final.gds) | w1-flow
	cd $(W1_RUN) && $$(PYTHON_EXE) flow/common/merge_gds.py $(1) build/$(1)/final.def build/$(1)/final.gds $(3) > $(CURDIR)/$(W1_BUILD)/$(1)/gds.log 2>&1 || (tail -20 $(W1_BUILD)/$(1)/gds.log; exit 1)

$(W1_BUILD)/$(1)/final.v: $(W1_BUILD)/$(1)/final.odb flow/common/write_netlist.tcl
	DATABASE=$$< NETLIST=$$@ $$(PNR) flow/common/write_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; exit 1)
endef

W1_PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(W1_BUILD)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(W1_BUILD)/$(p)/$(p)_$(c).lib $(W1_BUILD)/$(p)/$(p)_$(c).insertion))

$(eval $(call w1_level_rules,rri_bank,,))
$(eval $(call w1_level_rules,rri_repack,,))
$(eval $(call w1_level_rules,rri,$(W1_PARTITION_VIEWS),$(PARTITIONS)))

# the partitions' views, one corner a session
define w1_view_rules
$(W1_BUILD)/$(1)/$(1)_$(2).lib $(W1_BUILD)/$(1)/$(1)_$(2).insertion $(if $(3),$(W1_BUILD)/$(1)/$(1).lef) &: $(W1_BUILD)/$(1)/final.odb $(W1_BUILD)/$(1)/final.spef $(call w1_flow_file,views.tcl) | w1-flow
	$(call w1_session,$(1),views,CORNER=$(2) $(if $(3),WRITE_LEF=1),views_$(2))
endef

$(foreach p,$(PARTITIONS),$(eval $(call w1_view_rules,$(p),SS,lef)))
$(foreach p,$(PARTITIONS),$(eval $(call w1_view_rules,$(p),TT,)))
$(foreach p,$(PARTITIONS),$(eval $(call w1_view_rules,$(p),FF,)))

# record of W1's spare cells, which a fresh base layout holds unused
spares: spares-w1

spares-w1: $(foreach level,$(W1_LEVELS),$(W1_BUILD)/$(level)/final.def) scripts/spare_record.py
	$(PYTHON) scripts/spare_record.py --stepping W1 --build $(W1_BUILD) --record doc/spares_w1.rst $(W1_LEVELS)

# the repack partition's pins for each bank stand over that bank's own pins, read from its abstract
$(W1_BUILD)/rri_repack/pdn.sum: $(W1_BUILD)/rri_bank/rri_bank.lef $(call w1_flow_file,row.tcl)

# the top's pins at W's places
$(W1_BUILD)/rri/floorplan.sum: $(call w1_flow_file,pins.tcl) doc/pin_order/rri_w.csv
