W_BUILD ?= build/w
W_RUN := $(W_BUILD)/run
W_FLOW := $(W_BUILD)/flow
W_LEVELS := rri_bank rri_repack rri

.PHONY: w w-flow spares-w
.PHONY: $(addprefix w-floorplan-,$(W_LEVELS)) $(addprefix w-place-,$(W_LEVELS)) $(addprefix w-groute-,$(W_LEVELS)) $(addprefix w-gds-,$(W_LEVELS))

w: $(foreach level,$(W_LEVELS),$(W_BUILD)/$(level)/final.gds $(W_BUILD)/$(level)/final.v)

# W's flow: the stage scripts of W where flow/w/common has one, else B0's, else the common ones,
# and W's level settings. Its sessions run from a folder whose build/ is the W build.
w_flow_file = $(firstword $(wildcard flow/w/common/$(1) flow/b0/common/$(1)) flow/common/$(1))
W_COMMON := $(sort $(notdir $(wildcard flow/common/* flow/b0/common/* flow/w/common/*)))
W_BASE := $(foreach file,run.tcl setup.tcl libraries.tcl cells.tcl read_constraints.tcl,$(call w_flow_file,$(file)))

w-flow: | $(W_RUN)
	@mkdir -p $(W_FLOW)/common
	@$(foreach file,$(W_COMMON),ln -sfn $(CURDIR)/$(call w_flow_file,$(file)) $(W_FLOW)/common/$(file);)
	@$(foreach level,$(W_LEVELS),ln -sfn $(CURDIR)/flow/w/$(level) $(W_FLOW)/$(level);)
	@ln -sfn $(CURDIR)/doc $(W_RUN)/doc

$(W_RUN):
	mkdir -p $@
	ln -sfn $(CURDIR)/$(W_FLOW) $@/flow
	ln -sfn $(CURDIR)/constraints $@/constraints
	ln -sfn $(CURDIR)/signoff $@/signoff
	ln -sfn $(CURDIR)/$(W_BUILD) $@/build

define w_hash
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE w-flow,$^) > $@.new
@echo "$(DONT_USE_CELLS) $(THREADS)" >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# one session of a stage in the W folder: $(1) level, $(2) stage, $(3) settings, $(4) log
define w_session
cd $(W_RUN) && LEVEL=$(1) STAGE=$(2) $(3) $$(PNR) flow/common/run.tcl > $(CURDIR)/$(W_BUILD)/$(1)/$(4).log 2>&1 || (tail -20 $(CURDIR)/$(W_BUILD)/$(1)/$(4).log; exit 1)
endef

# $(1) level, $(2) the partitions' views, which every stage of the top reads for its timing,
# $(3) partitions
# W's netlists are B0's: the same RTL, constraints and synthesis
define w_level_rules
w-floorplan-$(1): $(W_BUILD)/$(1)/floorplan.odb
w-place-$(1): $(W_BUILD)/$(1)/report.done
w-groute-$(1): $(W_BUILD)/$(1)/groute.odb
w-gds-$(1): $(W_BUILD)/$(1)/final.gds

$(W_BUILD)/$(1)/synth.v: $(B0_BUILD)/$(1)/synth.v
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@

$(W_BUILD)/$(1)/floorplan.sum: $(W_BUILD)/$(1)/synth.v constraints/$(1)_func.sdc $(W_BASE) $(call w_flow_file,floorplan.tcl) flow/w/$(1)/setup.tcl flow/w/$(1)/floorplan.tcl $(call w_flow_file,row.tcl) signoff/$(1).limits.toml $(2) w-flow FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/pdn.sum: $(W_BUILD)/$(1)/floorplan.odb $(2) $(W_BASE) $(call w_flow_file,pdn.tcl) flow/w/$(1)/pdn.tcl $(wildcard flow/w/$(1)/pins.tcl) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/place.sum: $(W_BUILD)/$(1)/pdn.odb $(2) $(W_BASE) $(call w_flow_file,place.tcl) flow/w/$(1)/place.tcl FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/scan.sum: $(W_BUILD)/$(1)/place.odb $(2) $(W_BASE) $(call w_flow_file,scan.tcl) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/repair.sum: $(W_BUILD)/$(1)/scan.odb $(2) $(W_BASE) $(call w_flow_file,repair.tcl) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/report.sum: $(W_BUILD)/$(1)/repair.odb $(2) $(W_BASE) $(call w_flow_file,report.tcl) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/clock.sum: $(W_BUILD)/$(1)/repair.odb $(2) $(W_BASE) $(call w_flow_file,clock.tcl) $(call w_flow_file,scan_order.tcl) $(call w_flow_file,port_leaves.tcl) $(call w_flow_file,spare_reach.tcl) flow/w/$(1)/clock.tcl FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/groute.sum: $(W_BUILD)/$(1)/clock.odb $(2) $(W_BASE) $(call w_flow_file,groute.tcl) flow/w/$(1)/clock.tcl $(if $(3),$(call w_flow_file,balance.tcl) $(call w_flow_file,levels.tcl)) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/route.sum: $(W_BUILD)/$(1)/groute.odb $(2) $(W_BASE) $(call w_flow_file,route.tcl) $(call w_flow_file,levels.tcl) $(call w_flow_file,spare_reach.tcl) $(call w_flow_file,hold_trim.tcl) $(wildcard flow/w/$(1)/route.tcl) $(if $(3),$(call w_flow_file,balance.tcl)) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/fill.sum: $(W_BUILD)/$(1)/route.odb $(2) $(W_BASE) $(call w_flow_file,fill.tcl) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/final.sum: $(W_BUILD)/$(1)/fill.odb $(2) $(W_BASE) $(call w_flow_file,final.tcl) $(call w_flow_file,levels.tcl) FORCE
	$$(w_hash)

$(W_BUILD)/$(1)/route.odb: $(W_BUILD)/$(1)/route.sum | w-flow
	$(call w_session,$(1),route,THREADS=$$(ROUTE_THREADS),route)

$(W_BUILD)/$(1)/%.odb: $(W_BUILD)/$(1)/%.sum | w-flow
	$(call w_session,$(1),$$*,,$$*)

$(W_BUILD)/$(1)/final.def $(W_BUILD)/$(1)/final.odb $(W_BUILD)/$(1)/final.spef &: $(W_BUILD)/$(1)/final.sum | w-flow
	$(call w_session,$(1),final,,final)

$(W_BUILD)/$(1)/report.done: $(W_BUILD)/$(1)/report.sum | w-flow
	$(call w_session,$(1),report,,report)
	touch $$@

$(W_BUILD)/$(1)/final.gds: $(W_BUILD)/$(1)/final.def $(call w_flow_file,merge_gds.py) $(foreach p,$(3),$(W_BUILD)/$(p)/final.gds) | w-flow
	cd $(W_RUN) && $$(PYTHON_EXE) flow/common/merge_gds.py $(1) build/$(1)/final.def build/$(1)/final.gds $(3) > $(CURDIR)/$(W_BUILD)/$(1)/gds.log 2>&1 || (tail -20 $(W_BUILD)/$(1)/gds.log; exit 1)

$(W_BUILD)/$(1)/final.v: $(W_BUILD)/$(1)/final.odb flow/common/write_netlist.tcl
	DATABASE=$$< NETLIST=$$@ $$(PNR) flow/common/write_netlist.tcl > $$(@D)/netlist.log 2>&1 || (tail -20 $$(@D)/netlist.log; exit 1)
endef

W_PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(W_BUILD)/$(p)/$(p).lef $(foreach c,$(CORNERS),$(W_BUILD)/$(p)/$(p)_$(c).lib $(W_BUILD)/$(p)/$(p)_$(c).insertion))

$(eval $(call w_level_rules,rri_bank,,))
$(eval $(call w_level_rules,rri_repack,,))
$(eval $(call w_level_rules,rri,$(W_PARTITION_VIEWS),$(PARTITIONS)))

# the partitions' views, one corner a session
define w_view_rules
$(W_BUILD)/$(1)/$(1)_$(2).lib $(W_BUILD)/$(1)/$(1)_$(2).insertion $(if $(3),$(W_BUILD)/$(1)/$(1).lef) &: $(W_BUILD)/$(1)/final.odb $(W_BUILD)/$(1)/final.spef $(call w_flow_file,views.tcl) | w-flow
	$(call w_session,$(1),views,CORNER=$(2) $(if $(3),WRITE_LEF=1),views_$(2))
endef

$(foreach p,$(PARTITIONS),$(eval $(call w_view_rules,$(p),SS,lef)))
$(foreach p,$(PARTITIONS),$(eval $(call w_view_rules,$(p),TT,)))
$(foreach p,$(PARTITIONS),$(eval $(call w_view_rules,$(p),FF,)))

# record of W's spare cells, which a fresh base layout holds unused; make spares writes it with the
# steppings' records
spares: spares-w

spares-w: $(foreach level,$(W_LEVELS),$(W_BUILD)/$(level)/final.def) scripts/spare_record.py
	$(PYTHON) scripts/spare_record.py --stepping W --build $(W_BUILD) --record doc/spares_w.rst $(W_LEVELS)

# the repack partition's pins for each bank stand over that bank's own pins, read from its abstract
$(W_BUILD)/rri_repack/pdn.sum: $(W_BUILD)/rri_bank/rri_bank.lef $(call w_flow_file,row.tcl)
