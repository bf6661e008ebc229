STAGE ?= final
BENCH_REPORT ?= build/signoff/rri$(stepping_suffix)/report.json
SIGNOFF_RUNS ?= build/signoff
TARGETS_DIR ?= build/targets$(stepping_suffix)
TARGETS_BUILD ?= $(stepping_build)
TARGETS_FLOW ?= $(call stepping_flow,$(STEPPING))
PYTHON ?= python3

TARGET_LEVELS := rri_bank rri_repack rri
ARRIVAL_CORNERS := SS TT FF

# steppings whose credit sample registers take their clock through a gate
GATED_STEPPINGS := b0 w w1

.PHONY: targets

# every check runs to its end, and the recipe then fails if any item failed or was not measured
# the timing sessions only measure, and check_figures.py holds their figures to the bars, with
# B0's targets from its runs, its repack layout and its flat timing
targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in $(TARGET_LEVELS); do \
	  $(PYTHON) scripts/check_outline.py $$level --stage $(STAGE) --build $(TARGETS_BUILD) --flow $(TARGETS_FLOW) --stepping $(STEPPING) || status=1; \
	  $(PYTHON) scripts/check_floorplan.py $$level --def $(TARGETS_BUILD)/$$level/$(STAGE).def --build $(TARGETS_BUILD) --flow $(TARGETS_FLOW) $(if $(filter place,$(STAGE)),,--routed) || status=1; \
	done; \
	$(PYTHON) scripts/check_cells.py --stage $(STAGE) --build $(TARGETS_BUILD) --stepping $(STEPPING) --flow $(TARGETS_FLOW) \
	  --record $(TARGETS_DIR)/spares.rst $(TARGET_LEVELS) || status=1; \
	$(if $(filter $(STEPPING),$(GATED_STEPPINGS)),$(PYTHON) scripts/check_sample_gates.py $(TARGETS_BUILD)/rri_repack/final.v || status=1;) \
	for corner in $(ARRIVAL_CORNERS); do \
	  out=$(TARGETS_DIR)/clock_insertion_$$corner.txt; \
	  rm -f $$out; \
	  LEVEL=targets STAGE=clock CORNER=$$corner INSERTION_OUT=$$out \
	    RUN_rri=$(SIGNOFF_RUNS)/rri$(stepping_suffix) RUN_rri_bank=$(SIGNOFF_RUNS)/rri_bank$(stepping_suffix) \
	    RUN_rri_repack=$(SIGNOFF_RUNS)/rri_repack$(stepping_suffix) \
	    $(PNR) scripts/clock_insertion.tcl > $(TARGETS_DIR)/clock_insertion_$$corner.log 2>&1 \
	    && grep -q "^clock insertion:" $(TARGETS_DIR)/clock_insertion_$$corner.log || rm -f $$out; \
	done; \
	rm -f $(TARGETS_DIR)/credit_loop.txt; \
	LEVEL=targets STAGE=loop RUN=$(SIGNOFF_RUNS)/rri_repack$(stepping_suffix) LOOP_OUT=$(TARGETS_DIR)/credit_loop.txt \
	  $(PNR) scripts/credit_loop.tcl > $(TARGETS_DIR)/credit_loop.log 2>&1 \
	  && grep -q "^credit loop:" $(TARGETS_DIR)/credit_loop.log || rm -f $(TARGETS_DIR)/credit_loop.txt; \
	$(PYTHON) scripts/check_figures.py --bench $(BENCH_REPORT) --signoff $(SIGNOFF_RUNS) --stepping $(STEPPING) --measured $(TARGETS_DIR) \
	  --build $(TARGETS_BUILD) --flow $(TARGETS_FLOW) --stage $(STAGE) --flat build/$(FLAT_NAME) --flat-modes "$(FLAT_MODES)" || status=1; \
	exit $$status
