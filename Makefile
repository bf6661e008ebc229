SHELL := /bin/bash
.DEFAULT_GOAL := check

include flow/flow.mk
include flow/handoff.mk
include tools/equivalence.mk
include scripts/targets.mk
include tools/simulation.mk
include scripts/flat.mk
-include models/model.mk
include eco/eco.mk
include eco/a1.mk

PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: check test-model bench early floorplan-check equivalence

# everything that runs on a landing
check: test-model bench place-rri_bank equivalence floorplan-check early

test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

bench:
	$(SIGNOFF) run signoff/rri.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/ci/bench

floorplan-check: build/rri_bank/report.done
	$(PYTHON) scripts/check_floorplan.py rri_bank

# the bank is placed in CI; the repack partition and the top are judged on their netlists, since the
# top's placement needs the partitions' routed views
early: synth place-rri_bank
	$(SIGNOFF) run signoff/rri_bank.toml -j $(JOBS) --early build/rri_bank/place.def --out build/ci/early_rri_bank
	$(SIGNOFF) run signoff/rri_repack.toml -j $(JOBS) --early build/rri_repack/synth.v --out build/ci/early_rri_repack
	$(SIGNOFF) run signoff/rri.toml -j $(JOBS) --early build/rri/synth.v --out build/ci/early_rri

.PHONY: signoff

# every level from its sources to GDS, the sign-off command on each, partitions first since the
# top's check of its levels reads their runs, then the project's own checks on the final layouts;
# every step runs, and the target fails at the end if any failed
signoff: gds-rri_bank gds-rri_repack gds-rri
	@status=0; \
	for level in rri_bank rri_repack rri; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory targets STAGE=final || status=1; \
	$(MAKE) --no-print-directory scan-sim reset-sim SIM_STAGE=final || status=1; \
	exit $$status
