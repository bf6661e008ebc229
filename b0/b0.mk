B0_BUILD ?= build/b0
B0_SOURCE_DIR := $(B0_BUILD)/src
B0_RECORD_DIR := $(B0_SOURCE_DIR)/inputs
B0_RTL = $(B0_SOURCE_DIR)/rtl
B0_RUN := $(B0_BUILD)/run
B0_FLOW := $(B0_BUILD)/flow
B0_LEVELS := rri_bank rri_repack rri
B0_RTL_PATCH ?= b0/rtl.patch
B0_INPUTS := $(sort $(wildcard rtl/* tb/*)) $(A1_RTL_PATCH) $(A1_TB_PATCH) $(B0_RTL_PATCH) b0/b0.mk
B0_PATCH = patch -d $(B0_SOURCE_DIR) -p1 --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: b0 b0-sources b0-inputs-changed b0-flow spares-b0
.PHONY: $(addprefix b0-synth-,$(B0_LEVELS)) $(addprefix b0-place-,$(B0_LEVELS)) $(addprefix b0-groute-,$(B0_LEVELS)) $(addprefix b0-gds-,$(B0_LEVELS))

b0: $(foreach level,$(B0_LEVELS),$(B0_BUILD)/$(level)/final.gds $(B0_BUILD)/$(level)/final.v)

# sources: A0's RTL and testbench with the A1 patches, then B0's own, remade as A1's are when an
# input differs in content from the copy kept with the last build
B0_RECORDED := $(patsubst $(B0_RECORD_DIR)/%,%,$(wildcard $(B0_RECORD_DIR)/*/*))
B0_CHANGED := $(strip \
  $(filter-out $(B0_RECORDED),$(B0_INPUTS)) \
  $(filter-out $(B0_INPUTS),$(B0_RECORDED)) \
  $(foreach path,$(filter $(B0_RECORDED),$(B0_INPUTS)),$(if $(call a1_differs,$(path),$(B0_RECORD_DIR)/$(path)),$(path))))

b0-sources: $(B0_SOURCE_DIR)/rtl

$(B0_SOURCE_DIR)/rtl: $(if $(B0_CHANGED),b0-inputs-changed)
	rm -rf $(B0_SOURCE_DIR)
	mkdir -p $(B0_SOURCE_DIR)
	cp -r rtl tb $(B0_SOURCE_DIR)
	$(B0_PATCH) < $(A1_RTL_PATCH)
	$(if $(A1_TB_PATCH),$(B0_PATCH) < $(A1_TB_PATCH))
	$(B0_PATCH) < $(B0_RTL_PATCH)
	mkdir -p $(B0_RECORD_DIR)
	cp --parents $(B0_INPUTS) $(B0_RECORD_DIR)

# B0's flow: the common stage scripts, each replaced by B0's own where flow/b0/common has one,
# and B0's level settings. Its sessions run from a folder whose build/ is the B0 build, and whose
# doc/ gives the floorplans A0's pin orders.
b0_flow_file = $(if $(wildcard flow/b0/common/$(1)),flow/b0/common/$(1),flow/common/$(1))
B0_COMMON := $(notdir $(wildcard flow/common/* flow/b0/common/*))
B0_BASE := $(foreach file,run.tcl setup.tcl libraries.tcl cells.tcl read_constraints.tcl,$(call b0_flow_file,$(file)))

b0-flow: | $(B0_RUN)
	@mkdir -p $(B0_FLOW)/common
	@$(foreach file,$(sort $(B0_COMMON)),ln -sfn $(CURDIR)/$(call b0_flow_file,$(file)) $(B0_FLOW)/common/$(file);)
	@$(foreach level,$(B0_LEVELS),ln -sfn $(CURDIR)/flow/b0/$(level) $(B0_FLOW)/$(level);)
	@ln -sfn $(CURDIR)/doc $(B0_RUN)/doc

$(B0_RUN):
	mkdir -p $@
	ln -sfn $(CURDIR)/$(B0_FLOW) $@/flow
	ln -sfn $(CURDIR)/constraints $@/constraints
	ln -sfn $(CURDIR)/$(B0_BUILD) $@/build

define b0_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE b0-sources b0-flow,$^) $(1) > $@.new
@echo "$(DONT_USE_CELLS) $(THREADS)" >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# one session of a stage in the B0 folder: $(1) level, $(2) stage, $(3) settings, $(4) log
define b0_session
cd $(B0_RUN) && LEVEL=$(1) STAGE=$(2) $(3) $$(PNR) flow/common/run.tcl > $(CURDIR)/$(B0_BUILD)/$(1)/$(4).log 2>&1 || (tail -20 $(CURDIR)/$(B0_BUILD)/$(1)/$(4).log; exit 1)
endef

# $(1) level, $(2) the partitions' views, which every stage of the top reads for its timing,
# $(3) partitions
define b0_level_rules
b0-synth-$(1): $(B0_BUILD)/$(1)/synth.v
b0-place-$(1): $(B0_BUILD)/$(1)/report.done
b0-groute-$(1): $(B0_BUILD)/$(1)/groute.odb
b0-gds-$(1): $(B0_BUILD)/$(1)/final.gds

$(B0_BUILD)/$(1)/synth.sum: b0-sources constraints/$(1)_func.sdc tools/synth.tcl FORCE
	$$(call b0_hash,$(B0_RTL)/*.sv)

$(B0_BUILD)/$(1)/synth.v: $(B0_BUILD)/$(1)/synth.sum
	@mkdir -p $(B0_BUILD)/synth/$(1)
	RTL_DIR=$(B0_RTL) $$(SYNTH) $(1) $(B0_BUILD)/synth/$(1) > $(B0_BUILD)/synth/$(1)/synth.log 2>&1 || (tail -20 $(B0_BUILD)/synth/$(1)/synth.log; exit 1)
	cp $(B0_BUILD)/synth/$(1)/synth.v $$@

$(B0_BUILD)/$(1)/floorplan.sum: $(B0_BUILD)/$(1)/synth.v constraints/$(1)_func.sdc $(B0_BASE) $(call b0_flow_file,floorplan.tcl) $(call b0_flow_file,pins.tcl) flow/b0/$(1)/setup.tcl flow/b0/$(1)/floorplan.tcl doc/pin_order/$(1).csv $(2) b0-flow FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/pdn.sum: $(B0_BUILD)/$(1)/floorplan.odb $(2) $(B0_BASE) $(call b0_flow_file,pdn.tcl) flow/b0/$(1)/pdn.tcl FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/place.sum: $(B0_BUILD)/$(1)/pdn.odb $(2) $(B0_BASE) $(call b0_flow_file,place.tcl) flow/b0/$(1)/place.tcl FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/scan.sum: $(B0_BUILD)/$(1)/place.odb $(2) $(B0_BASE) $(call b0_flow_file,scan.tcl) FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/repair.sum: $(B0_BUILD)/$(1)/scan.odb $(2) $(B0_BASE) $(call b0_flow_file,repair.tcl) FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/report.sum: $(B0_BUILD)/$(1)/repair.odb $(2) $(B0_BASE) $(call b0_flow_file,report.tcl) FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/clock.sum: $(B0_BUILD)/$(1)/repair.odb $(2) $(B0_BASE) $(call b0_flow_file,clock.tcl) $(call b0_flow_file,scan_order.tcl) $(call b0_flow_file,port_leaves.tcl) $(call b0_flow_file,spare_reach.tcl) flow/b0/$(1)/clock.tcl FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/groute.sum: $(B0_BUILD)/$(1)/clock.odb $(2) $(B0_BASE) $(call b0_flow_file,groute.tcl) flow/b0/$(1)/clock.tcl FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/route.sum: $(B0_BUILD)/$(1)/groute.odb $(2) $(B0_BASE) $(call b0_flow_file,route.tcl) $(call b0_flow_file,spare_reach.tcl) $(call b0_flow_file,hold_trim.tcl) $(wildcard flow/b0/$(1)/route.tcl) $(if $(3),$(call b0_flow_file,balance.tcl)) FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/fill.sum: $(B0_BUILD)/$(1)/route.odb $(2) $(B0_BASE) $(call b0_flow_file,fill.tcl) FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/final.sum: $(B0_BUILD)/$(1)/fill.odb $(2) $(B0_BASE) $(call b0_flow_file,final.tcl) FORCE
	$$(b0_hash)

$(B0_BUILD)/$(1)/route.odb: $(B0_BUILD)/$(1)/route.sum | b0-flow
	$(call b0_session,$(1),route,THREADS=$$(ROUTE_THREADS),route)

$(B0_BUILD)/$(1)/%.odb: $(B0_BUILD)/$(1)/%.sum | b0-flow
	$(call b0_session,$(1),$$*,,$$*)

$(B0_BUILD)/$(1)/final.def $(B0_BUILD)/$(1)/final.odb $(B0_BUILD)/$(1)/final.spef &: $(B0_BUILD)/$(1)/final.sum | b0-flow
	$(call b0_session,$(1),final,,final)

$(B0_BUILD)/$(1)/report.done: $(B0_BUILD)/$(1)/report.sum | b0-flow
	$(call b0_session,$(1),report,,report)
	touch $$@

$(B0_BUILD)/$(1)/final.gds: $(B0_BUILD)/$(1)/final.def $(call b0_flow_file,merge_gds.py) $(foreach p,$(3),$(B0_BUILD)/$(p)/final.gds) | b0-flow
	cd $(B0_RUN) && $$(PYTHON_EXE) flow/common/merge_gds.py $(1) build/$(1)/final.def build/$(1)/final.gds $(3) > $(CURDIR)/$(B0_BUILD)/$(1)/gds.log 2>&1 || (tail -20 $(B0_BUILD)/$(1)/gds.log; exit 1)

$(B0_BUILD)/$(1)/final.v: $(B0_BUILD)/$(1)/final.odb flow/common/write_netlist.tcl
	DATABASE=$$< NETLIST=$$@ $$(PNR) flow/common/write_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; exit 1)
endef

B0_PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(B0_BUILD)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(B0_BUILD)/$(p)/$(p)_$(c).lib $(B0_BUILD)/$(p)/$(p)_$(c).insertion))

$(eval $(call b0_level_rules,rri_bank,,))
$(eval $(call b0_level_rules,rri_repack,,))
$(eval $(call b0_level_rules,rri,$(B0_PARTITION_VIEWS),$(PARTITIONS)))

# the partitions' views, one corner a session
define b0_view_rules
$(B0_BUILD)/$(1)/$(1)_$(2).lib $(B0_BUILD)/$(1)/$(1)_$(2).insertion $(if $(3),$(B0_BUILD)/$(1)/$(1).lef) &: $(B0_BUILD)/$(1)/final.odb $(B0_BUILD)/$(1)/final.spef $(call b0_flow_file,views.tcl) | b0-flow
	$(call b0_session,$(1),views,CORNER=$(2) $(if $(3),WRITE_LEF=1),views_$(2))
endef

$(foreach p,$(PARTITIONS),$(eval $(call b0_view_rules,$(p),SS,lef)))
$(foreach p,$(PARTITIONS),$(eval $(call b0_view_rules,$(p),TT,)))
$(foreach p,$(PARTITIONS),$(eval $(call b0_view_rules,$(p),FF,)))

# record of B0's spare cells, which a fresh base layout holds unused
spares-b0: $(foreach level,$(B0_LEVELS),$(B0_BUILD)/$(level)/final.def) scripts/spare_record.py
	$(PYTHON) scripts/spare_record.py --stepping B0 --build $(B0_BUILD) --flow $(call stepping_flow,b0) --record doc/spares_b0.rst $(B0_LEVELS)
