SHELL := /bin/bash
.DEFAULT_GOAL := check

# stepping whose final layouts flat timing, the target checks and the netlist simulations read:
# a0 from build/, a1 from the ECO databases in build/a1, b0 from its own layouts in build/b0, the
# derivative w, which has B0's RTL, from build/w, and its power revision w1 from build/w1, each
# into folders of its own
STEPPING ?= a0
ifeq ($(filter a0 a1 b0 w w1,$(STEPPING)),)
$(error STEPPING is '$(STEPPING)', not a0, a1, b0, w or w1)
endif
stepping_suffix := $(if $(filter-out a0,$(STEPPING)),_$(STEPPING))
stepping_build = $(if $(filter a1,$(STEPPING)),$(A1_BUILD),$(if $(filter b0,$(STEPPING)),$(B0_BUILD),$(if $(filter w,$(STEPPING)),$(W_BUILD),$(if $(filter w1,$(STEPPING)),$(W1_BUILD),build))))
stepping_sources = $(if $(filter a1,$(STEPPING)),$(A1_SOURCE_DIR),$(if $(filter b0 w,$(STEPPING)),$(B0_SOURCE_DIR),$(if $(filter w1,$(STEPPING)),$(W1_SOURCE_DIR))))
stepping_sources_target = $(if $(filter a1,$(STEPPING)),a1-sources,$(if $(filter b0 w,$(STEPPING)),b0-sources,$(if $(filter w1,$(STEPPING)),w1-sources)))

# settings of a stepping, $(1): A1 changes only metal on A0's layouts and keeps A0's settings, and
# every later stepping reads its own folder, whose common files replace those of flow/common
stepping_flow = $(if $(filter a0 a1,$(1)),flow,flow/$(1))
stepping_common = $(firstword $(wildcard $(call stepping_flow,$(1))/common/$(2) $(if $(filter w1,$(1)),flow/w/common/$(2)) $(if $(filter w w1,$(1)),flow/b0/common/$(2))) flow/common/$(2))

include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include scripts/targets.mk
include tools/simulation.mk
include scripts/flat.mk
-include models/model.mk
include eco/eco.mk
include eco/a1.mk
include eco/bench.mk
include eco/credit_sweep.mk
include b0/b0.mk
include w/w.mk
include w1/w1.mk

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: check test-model bench bench-w1 early early-w1 floorplan-check floorplan-check-w1 equivalence

# everything that runs on a landing: A0's RTL and layout settings, and W1's, whose RTL carries every
# patch (A1's, B0's and W1's own) and whose bench carries A1's, so that a change to any patch is
# judged too
check: test-model bench bench-w1 place-rri_bank equivalence floorplan-check floorplan-check-w1 early early-w1 lockstep-sim-short

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

bench:
	$(SIGNOFF) run signoff/rri.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bench

bench-w1: w1-sources
	$(SIGNOFF) run signoff/rri_w1.toml -j $(JOBS) --only design,bench,coverage,mutants --out build/ci/bench_w1

floorplan-check: build/rri_bank/report.done
	$(PYTHON) scripts/check_floorplan.py rri_bank

floorplan-check-w1: $(W1_BUILD)/rri_bank/report.done
	$(PYTHON) scripts/check_floorplan.py rri_bank --build $(W1_BUILD) --flow flow/w1

# the bank is placed in CI; the repack partition and the top are judged on their netlists, since the
# top's placement needs the partitions' routed views
early: synth place-rri_bank
	$(SIGNOFF) run signoff/rri_bank.toml -j $(JOBS) --early build/rri_bank/place.def --out build/ci/early_rri_bank
	$(SIGNOFF) run signoff/rri_repack.toml -j $(JOBS) --early build/rri_repack/synth.v --out build/ci/early_rri_repack
	$(SIGNOFF) run signoff/rri.toml -j $(JOBS) --early build/rri/synth.v --out build/ci/early_rri

# W1's placed bank and its netlists of the repack partition and the top, against W1's settings
early-w1: w1-place-rri_bank $(W1_BUILD)/rri_repack/synth.v $(W1_BUILD)/rri/synth.v
	$(SIGNOFF) run signoff/rri_bank_w1.toml -j $(JOBS) --early $(W1_BUILD)/rri_bank/place.def --out build/ci/early_rri_bank_w1
	$(SIGNOFF) run signoff/rri_repack_w1.toml -j $(JOBS) --early $(W1_BUILD)/rri_repack/synth.v --out build/ci/early_rri_repack_w1
	$(SIGNOFF) run signoff/rri_w1.toml -j $(JOBS) --early $(W1_BUILD)/rri/synth.v --out build/ci/early_rri_w1

.PHONY: picture

# the README's picture of the routed top, drawn from its final DEF with the SRAMs taken from the
# partitions' own DEFs; the display controls need the viewer, which runs offscreen
PICTURE_LEFS := build/rri_bank/rri_bank.lef build/rri_repack/rri_repack.lef
PICTURE_DEFS := build/rri_bank/final.def build/rri_repack/final.def

picture: build/rri/final.def $(PICTURE_LEFS) $(PICTURE_DEFS)
	QT_QPA_PLATFORM=offscreen DEF=build/rri/final.def IMAGE=doc/images/rri_routed.png \
	  PARTITION_LEFS="$(PICTURE_LEFS)" PARTITION_DEFS="$(PICTURE_DEFS)" \
	  openroad -gui -exit scripts/layout_picture.tcl > build/picture.log 2>&1 || (tail -20 build/picture.log; exit 1)

# the picture of W's routed top, drawn in the same way
W_PICTURE_LEFS := $(W_BUILD)/rri_bank/rri_bank.lef $(W_BUILD)/rri_repack/rri_repack.lef
W_PICTURE_DEFS := $(W_BUILD)/rri_bank/final.def $(W_BUILD)/rri_repack/final.def

.PHONY: picture-w
picture-w: $(W_BUILD)/rri/final.def $(W_PICTURE_LEFS) $(W_PICTURE_DEFS)
	QT_QPA_PLATFORM=offscreen DEF=$(W_BUILD)/rri/final.def IMAGE=doc/images/rri_w_routed.png \
	  PARTITION_LEFS="$(W_PICTURE_LEFS)" PARTITION_DEFS="$(W_PICTURE_DEFS)" \
	  openroad -gui -exit scripts/layout_picture.tcl > $(W_BUILD)/picture.log 2>&1 || (tail -20 $(W_BUILD)/picture.log; exit 1)

.PHONY: signoff signoff-a0 signoff-a1 signoff-b0 signoff-w signoff-w1

# RELEASE=--release holds every level of both steppings to the sign-off command's release bars,
# and RECORD=--record writes their figures into runs/signoff.csv
RELEASE ?=
RECORD ?=

# every stepping from its sources, A0 first since A1 starts at its final databases, then the
# derivative W, its power revision W1 and the hand-off views of all five; every step runs, and
# the target fails at the end if any failed
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-a1 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	$(MAKE) --no-print-directory signoff-w || status=1; \
	$(MAKE) --no-print-directory signoff-w1 || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# A0: every level to GDS, the sign-off command on each, partitions first since the top's check
# of its levels reads their runs, then the project's own checks on the final layouts
signoff-a0: gds-rri_bank gds-rri_repack gds-rri
	@status=0; \
	for level in rri_bank rri_repack rri; do \
	  echo "sign-off $$level from $$(date -u +%T)"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) $(RELEASE) $(RECORD) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim SIM_STAGE=final || status=1; \
	$(MAKE) --no-print-directory pin-order-check || status=1; \
	exit $$status

# A1: the metal-only change on A0's final databases, the sign-off command on each level, the
# project's own checks on the A1 layouts, the equivalence of its final netlists, the GDS XOR and
# pin orders against A0, and the spare record
signoff-a1: a1
	@status=0; \
	for level in rri_bank rri_repack rri; do \
	  echo "sign-off $${level}_a1 from $$(date -u +%T)"; \
	  $(SIGNOFF) run signoff/$${level}_a1.toml -j $(JOBS) $(RELEASE) $(RECORD) --out build/signoff/$${level}_a1 || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing STEPPING=a1 || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final STEPPING=a1 || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim SIM_STAGE=final STEPPING=a1 || status=1; \
	$(MAKE) --no-print-directory equivalence-a1 || status=1; \
	$(MAKE) --no-print-directory xor || status=1; \
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LAYOUTS=build/a1 || status=1; \
	$(MAKE) --no-print-directory spares-a1 || status=1; \
	exit $$status

# B0: every level rebuilt from its own synthesis to GDS, the sign-off command on each, the
# project's own checks on its layouts, the equivalence of its final netlists with its RTL, pin
# orders against A0 and its spare record
signoff-b0: b0
	@status=0; \
	for level in rri_bank rri_repack rri; do \
	  echo "sign-off $${level}_b0 from $$(date -u +%T)"; \
	  $(SIGNOFF) run signoff/$${level}_b0.toml -j $(JOBS) $(RELEASE) $(RECORD) --out build/signoff/$${level}_b0 || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing STEPPING=b0 || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final STEPPING=b0 || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim SIM_STAGE=final STEPPING=b0 || status=1; \
	$(MAKE) --no-print-directory equivalence-b0 || status=1; \
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LAYOUTS=$(B0_BUILD) || status=1; \
	$(MAKE) --no-print-directory spares-b0 || status=1; \
	exit $$status

# W: B0's netlists laid out again on the outline 180 um wide, the sign-off command on each level,
# the project's own checks on its layouts, the equivalence of its final netlists with B0's RTL,
# pin orders against W's own and its spare record
signoff-w: w
	@status=0; \
	for level in rri_bank rri_repack rri; do \
	  echo "sign-off $${level}_w from $$(date -u +%T)"; \
	  $(SIGNOFF) run signoff/$${level}_w.toml -j $(JOBS) $(RELEASE) $(RECORD) --out build/signoff/$${level}_w || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing STEPPING=w || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final STEPPING=w || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim SIM_STAGE=final STEPPING=w || status=1; \
	$(MAKE) --no-print-directory equivalence-w || status=1; \
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LAYOUTS=$(W_BUILD) PIN_ORDER_SUFFIX=_w || status=1; \
	$(MAKE) --no-print-directory spares-w || status=1; \
	exit $$status

# W1: the top laid out again from W1's RTL and the partitions as in W, the sign-off command on each
# level, the project's own checks on its layouts, the lock-step simulation against B0's RTL, the
# equivalence of its final netlists with W1's RTL, pin orders against W's and its spare record
signoff-w1: w1
	@status=0; \
	for level in rri_bank rri_repack rri; do \
	  echo "sign-off $${level}_w1 from $$(date -u +%T)"; \
	  $(SIGNOFF) run signoff/$${level}_w1.toml -j $(JOBS) $(RELEASE) $(RECORD) --out build/signoff/$${level}_w1 || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing STEPPING=w1 || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final STEPPING=w1 || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim SIM_STAGE=final STEPPING=w1 || status=1; \
	$(MAKE) --no-print-directory lockstep-sim || status=1; \
	$(MAKE) --no-print-directory equivalence-w1 || status=1; \
	$(MAKE) --no-print-directory pin-order-check PIN_ORDER_LAYOUTS=$(W1_BUILD) PIN_ORDER_SUFFIX=_w || status=1; \
	$(MAKE) --no-print-directory spares-w1 || status=1; \
	exit $$status

