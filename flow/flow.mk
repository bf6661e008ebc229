include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
ROUTE_THREADS ?= 8
PYTHON_EXE ?= python3
export PLATFORM_DIR THREADS

# flops without a scan twin of the same footprint, and the scan flops, which the flow puts in
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* DHL* DLL*
export DONT_USE_CELLS

LEVELS := rri_bank rri_repack rri
PARTITIONS := rri_bank rri_repack
CORNERS := SS TT FF
RTL := $(sort $(wildcard rtl/*.sv))
BASE := flow/common/run.tcl flow/common/setup.tcl flow/common/libraries.tcl flow/common/cells.tcl flow/common/read_constraints.tcl

.PHONY: synth place views FORCE
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix clock-,$(LEVELS)) $(addprefix views-,$(PARTITIONS))
.PHONY: $(addprefix groute-,$(LEVELS)) $(addprefix route-,$(LEVELS)) $(addprefix final-,$(LEVELS)) $(addprefix gds-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))

# A stage's sum file holds the hashes of its inputs and is rewritten only when they change, so
# make restarts a level from the first stage whose inputs changed by content, not by date.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@echo "$(DONT_USE_CELLS) $(THREADS)" >> $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

define level_rules
synth-$(1): build/$(1)/synth.v
place-$(1): build/$(1)/report.done
clock-$(1): build/$(1)/clock.odb
groute-$(1): build/$(1)/groute.odb
route-$(1): build/$(1)/route.odb
final-$(1): build/$(1)/final.def
gds-$(1): build/$(1)/final.gds

build/$(1)/synth.sum: $(RTL) constraints/$(1)_func.sdc tools/synth.tcl FORCE
	$$(hash_inputs)

build/$(1)/synth.v: build/$(1)/synth.sum
	@mkdir -p build/synth/$(1)
	$$(SYNTH) $(1) build/synth/$(1) > build/synth/$(1)/synth.log 2>&1
	cp build/synth/$(1)/synth.v $$@

build/$(1)/floorplan.sum: build/$(1)/synth.v constraints/$(1)_func.sdc $(BASE) flow/common/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $(2) FORCE
	$$(hash_inputs)

build/$(1)/pdn.sum: build/$(1)/floorplan.odb $(BASE) flow/common/pdn.tcl flow/$(1)/pdn.tcl FORCE
	$$(hash_inputs)

build/$(1)/place.sum: build/$(1)/pdn.odb $(BASE) flow/common/place.tcl flow/$(1)/place.tcl FORCE
	$$(hash_inputs)

build/$(1)/scan.sum: build/$(1)/place.odb $(BASE) flow/common/scan.tcl FORCE
	$$(hash_inputs)

build/$(1)/repair.sum: build/$(1)/scan.odb $(BASE) flow/common/repair.tcl FORCE
	$$(hash_inputs)

build/$(1)/report.sum: build/$(1)/repair.odb $(BASE) flow/common/report.tcl FORCE
	$$(hash_inputs)

build/$(1)/clock.sum: build/$(1)/repair.odb $(BASE) flow/common/clock.tcl flow/$(1)/clock.tcl FORCE
	$$(hash_inputs)

build/$(1)/groute.sum: build/$(1)/clock.odb $(BASE) flow/common/groute.tcl flow/$(1)/clock.tcl FORCE
	$$(hash_inputs)

build/$(1)/route.sum: build/$(1)/groute.odb $(BASE) flow/common/route.tcl $(if $(3),flow/common/balance.tcl) FORCE
	$$(hash_inputs)

build/$(1)/fill.sum: build/$(1)/route.odb $(BASE) flow/common/fill.tcl FORCE
	$$(hash_inputs)

build/$(1)/final.sum: build/$(1)/fill.odb $(BASE) flow/common/final.tcl FORCE
	$$(hash_inputs)

# the router alone may take more threads than the other stages
build/$(1)/route.odb: build/$(1)/route.sum
	LEVEL=$(1) STAGE=route THREADS=$$(ROUTE_THREADS) $$(PNR) flow/common/run.tcl > build/$(1)/route.log 2>&1 || (tail -20 build/$(1)/route.log; exit 1)

build/$(1)/%.odb: build/$(1)/%.sum
	LEVEL=$(1) STAGE=$$* $$(PNR) flow/common/run.tcl > build/$(1)/$$*.log 2>&1 || (tail -20 build/$(1)/$$*.log; exit 1)

build/$(1)/final.def build/$(1)/final.odb &: build/$(1)/final.sum
	LEVEL=$(1) STAGE=final $$(PNR) flow/common/run.tcl > build/$(1)/final.log 2>&1 || (tail -20 build/$(1)/final.log; exit 1)

build/$(1)/final.gds: build/$(1)/final.def flow/common/merge_gds.py $(foreach p,$(3),build/$(p)/final.gds)
	$$(PYTHON_EXE) flow/common/merge_gds.py $(1) build/$(1)/final.def $$@ $(3) > build/$(1)/gds.log 2>&1 || (tail -20 build/$(1)/gds.log; exit 1)

build/$(1)/report.done: build/$(1)/report.sum
	LEVEL=$(1) STAGE=report $$(PNR) flow/common/run.tcl > build/$(1)/report.log 2>&1 || (tail -20 build/$(1)/report.log; exit 1)
	touch $$@
endef

# the top places its partitions from their abstracts and timing views, and its GDS takes in theirs
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),build/$(p)/$(p).lef $(foreach c,$(CORNERS),build/$(p)/$(p)_$(c).lib build/$(p)/$(p)_$(c).insertion))

$(eval $(call level_rules,rri_bank,,))
$(eval $(call level_rules,rri_repack,,))
$(eval $(call level_rules,rri,$(PARTITION_VIEWS),$(PARTITIONS)))

# views, one corner a session, from the routed database
define view_rules
views-$(1): build/$(1)/$(1).lef $(foreach c,$(CORNERS),build/$(1)/$(1)_$(c).lib)

build/$(1)/$(1).lef build/$(1)/$(1)_SS.lib build/$(1)/$(1)_SS.insertion &: build/$(1)/final.odb flow/common/views.tcl
	LEVEL=$(1) STAGE=views CORNER=SS WRITE_LEF=1 $$(PNR) flow/common/run.tcl > build/$(1)/views_SS.log 2>&1 || (tail -20 build/$(1)/views_SS.log; exit 1)

build/$(1)/$(1)_TT.lib build/$(1)/$(1)_TT.insertion &: build/$(1)/final.odb flow/common/views.tcl
	LEVEL=$(1) STAGE=views CORNER=TT $$(PNR) flow/common/run.tcl > build/$(1)/views_TT.log 2>&1 || (tail -20 build/$(1)/views_TT.log; exit 1)

build/$(1)/$(1)_FF.lib build/$(1)/$(1)_FF.insertion &: build/$(1)/final.odb flow/common/views.tcl
	LEVEL=$(1) STAGE=views CORNER=FF $$(PNR) flow/common/run.tcl > build/$(1)/views_FF.log 2>&1 || (tail -20 build/$(1)/views_FF.log; exit 1)
endef

$(foreach p,$(PARTITIONS),$(eval $(call view_rules,$(p))))

FORCE:
