STEPPINGS ?= a0 a1 b0 w w1
HANDOFF_LAYOUTS_a0 ?= build
HANDOFF_LAYOUTS_a1 ?= build/a1
HANDOFF_LAYOUTS_b0 ?= build/b0
HANDOFF_LAYOUTS_w ?= build/w
HANDOFF_LAYOUTS_w1 ?= build/w1
HANDOFF_LEVELS := rri_bank rri_repack rri
HANDOFF_PARTITIONS := rri_bank rri_repack
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPT := flow/common/handoff.tcl
PYTHON ?= python3

.PHONY: handoff pin-order pin-order-check xor
.PHONY: $(addprefix handoff-,$(STEPPINGS)) $(addprefix handoff-layouts-,$(STEPPINGS))

$(foreach stepping,$(STEPPINGS),$(if $(HANDOFF_LAYOUTS_$(stepping)),,$(error stepping $(stepping) has no HANDOFF_LAYOUTS_$(stepping))))

handoff: $(addprefix handoff-,$(STEPPINGS))

# The layouts are read where they lie and never remade from here. A stepping whose layouts are
# missing stops the hand-off with the list of missing files.
define handoff_layout_rules
handoff-layouts-$(1):
	@missing="$$(strip $$(foreach level,$(HANDOFF_LEVELS),$$(foreach file,final.odb final.spef final.gds,$$(if $$(wildcard $(2)/$$(level)/$$(file)),,$(2)/$$(level)/$$(file)))))"; \
	if [ -n "$$$$missing" ]; then echo "handoff: stepping $(1) has no layouts to hand off, missing: $$$$missing"; exit 1; fi
endef

$(foreach stepping,$(STEPPINGS),$(eval $(call handoff_layout_rules,$(stepping),$(HANDOFF_LAYOUTS_$(stepping)))))

# as the flow's hash_inputs: a sum file is rewritten only when the hashes of its inputs change
define handoff_sum
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# the script and the settings that a stepping's views read: $(1) stepping, $(2) level
handoff_settings = $(HANDOFF_SCRIPT) $(call stepping_common,$(1),setup.tcl) $(call stepping_common,$(1),libraries.tcl) \
  $(call stepping_flow,$(1))/$(2)/setup.tcl

# one session of the place-and-route tool on one stepping's layout: $(1) stepping, $(2) level,
# $(3) layout folder, $(4) step settings, $(5) log name
define handoff_session
@mkdir -p build/handoff/$(1)/$(2)
LEVEL=$(2) $(4) LAYOUT_DIR=$(3) FLOW_DIR=$(call stepping_flow,$(1)) HANDOFF_WORK=build/handoff_work/$(1)/$(2) PARTITION_VIEWS=build/handoff/$(1) \
  $(PNR) $(HANDOFF_SCRIPT) > build/handoff_work/$(1)/$(2)/$(5).log 2>&1 || (tail -20 build/handoff_work/$(1)/$(2)/$(5).log; exit 1)
endef

# $(1) stepping, $(2) level, $(3) layout folder, $(4) the level's partitions
define handoff_rules
handoff-$(1): $(addprefix build/handoff/$(1)/$(2)/$(2),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

build/handoff_work/$(1)/$(2)/layout.sum: FORCE | handoff-layouts-$(1)
	$$(call handoff_sum,$(3)/final.odb $(3)/final.spef $(3)/final.gds)

build/handoff/$(1)/$(2)/$(2).gds: build/handoff_work/$(1)/$(2)/layout.sum
	@mkdir -p $$(@D)
	cp $(3)/final.gds $$@.part && mv $$@.part $$@

# extraction has one set of rules for every corner, so each corner's file is the layout's own
$(foreach corner,$(HANDOFF_CORNERS),build/handoff/$(1)/$(2)/$(2)_$(corner).spef) &: build/handoff_work/$(1)/$(2)/layout.sum
	@mkdir -p build/handoff/$(1)/$(2)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/final.spef build/handoff/$(1)/$(2)/$(2)_$(corner).spef.part && mv build/handoff/$(1)/$(2)/$(2)_$(corner).spef.part build/handoff/$(1)/$(2)/$(2)_$(corner).spef;)

build/handoff_work/$(1)/$(2)/netlist.sum: build/handoff_work/$(1)/$(2)/layout.sum flow/common/write_netlist.tcl FORCE
	$$(call handoff_sum,)

build/handoff/$(1)/$(2)/$(2).v: build/handoff_work/$(1)/$(2)/netlist.sum
	@mkdir -p $$(@D)
	DATABASE=$(3)/final.odb NETLIST=build/handoff_work/$(1)/$(2)/$(2).v $$(PNR) flow/common/write_netlist.tcl \
	  > build/handoff_work/$(1)/$(2)/netlist.log 2>&1 || (tail -20 build/handoff_work/$(1)/$(2)/netlist.log; exit 1)
	mv build/handoff_work/$(1)/$(2)/$(2).v $$@

# the top is timed with the partitions' views of its own stepping
build/handoff_work/$(1)/$(2)/views.sum: build/handoff_work/$(1)/$(2)/layout.sum $(call handoff_settings,$(1),$(2)) constraints/$(2)_func.sdc \
  $(foreach partition,$(4),$(foreach corner,$(HANDOFF_CORNERS),build/handoff/$(1)/$(partition)/$(partition)_$(corner).lib)) FORCE
	$$(call handoff_sum,)

build/handoff/$(1)/$(2)/$(2).lef build/handoff/$(1)/$(2)/$(2)_SS.lib &: build/handoff_work/$(1)/$(2)/views.sum
	$$(call handoff_session,$(1),$(2),$(3),STAGE=views CORNER=SS WRITE_LEF=1,views_SS)
	mv build/handoff_work/$(1)/$(2)/$(2).lef build/handoff_work/$(1)/$(2)/$(2)_SS.lib build/handoff/$(1)/$(2)/

build/handoff/$(1)/$(2)/$(2)_TT.lib: build/handoff_work/$(1)/$(2)/views.sum
	$$(call handoff_session,$(1),$(2),$(3),STAGE=views CORNER=TT,views_TT)
	mv build/handoff_work/$(1)/$(2)/$(2)_TT.lib $$@

build/handoff/$(1)/$(2)/$(2)_FF.lib: build/handoff_work/$(1)/$(2)/views.sum
	$$(call handoff_session,$(1),$(2),$(3),STAGE=views CORNER=FF,views_FF)
	mv build/handoff_work/$(1)/$(2)/$(2)_FF.lib $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_rules,$(1),$(2),$(3),$(4),$(mode)))
endef

# the constraints of one mode as read on the routed tree
define handoff_mode_rules
build/handoff_work/$(1)/$(2)/sdc_$(5).sum: build/handoff_work/$(1)/$(2)/layout.sum $(call handoff_settings,$(1),$(2)) constraints/$(2)_$(5).sdc \
  $(foreach partition,$(4),$(foreach corner,$(HANDOFF_CORNERS),build/handoff/$(1)/$(partition)/$(partition)_$(corner).lib)) FORCE
	$$(call handoff_sum,)

build/handoff/$(1)/$(2)/$(2)_$(5).sdc: build/handoff_work/$(1)/$(2)/sdc_$(5).sum
	$$(call handoff_session,$(1),$(2),$(3),STAGE=sdc MODE=$(5),sdc_$(5))
	mv build/handoff_work/$(1)/$(2)/$(2)_$(5).sdc $$@

endef

$(foreach stepping,$(STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(stepping),$(level),$(HANDOFF_LAYOUTS_$(stepping))/$(level),$(if $(filter rri,$(level)),$(HANDOFF_PARTITIONS))))))

# pin order of the A0 layouts, and a check of any stepping's layouts against it; the derivative W
# has orders of its own, written from its layouts with PIN_ORDER_SUFFIX=_w
PIN_ORDER_LAYOUTS ?= build
PIN_ORDER_SUFFIX ?=
PIN_ORDER_SOURCE := $(if $(filter _w,$(PIN_ORDER_SUFFIX)),$(HANDOFF_LAYOUTS_w),build)

pin-order:
	$(PYTHON) scripts/pin_order.py --layouts $(PIN_ORDER_SOURCE) $(if $(PIN_ORDER_SUFFIX),--suffix $(PIN_ORDER_SUFFIX)) $(HANDOFF_LEVELS)

pin-order-check:
	$(PYTHON) scripts/pin_order.py --check --layouts $(PIN_ORDER_LAYOUTS) $(if $(PIN_ORDER_SUFFIX),--suffix $(PIN_ORDER_SUFFIX)) $(HANDOFF_LEVELS)

# every level is compared, and the target fails after the last one if any failed
XOR_A ?= $(HANDOFF_LAYOUTS_a0)
XOR_B ?= $(HANDOFF_LAYOUTS_a1)

xor:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON_EXE) scripts/gds_xor.py $(XOR_A)/$$level/final.gds $(XOR_B)/$$level/final.gds --name $$level \
	    --threads $(THREADS) --report build/handoff_work/xor/$$level.csv || status=1; \
	done; \
	exit $$status
