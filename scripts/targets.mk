STAGE ?= final
BENCH_REPORT ?= build/signoff/rri/report.json
SIGNOFF_RUNS ?= build/signoff
PYTHON ?= python3

TARGET_LEVELS := rri_bank rri_repack rri
INSERTION := build/targets/clock_insertion.txt

.PHONY: targets

# every check runs to its end, and the recipe then fails if any item failed or was not measured
targets:
	@mkdir -p build/targets
	@status=0; \
	for level in $(TARGET_LEVELS); do \
	  $(PYTHON) scripts/check_outline.py $$level --stage $(STAGE) || status=1; \
	  $(PYTHON) scripts/check_floorplan.py $$level --def build/$$level/$(STAGE).def $(if $(filter place,$(STAGE)),,--routed) || status=1; \
	done; \
	$(PYTHON) scripts/check_cells.py --stage $(STAGE) --record build/targets/spares.rst $(TARGET_LEVELS) || status=1; \
	rm -f $(INSERTION); \
	LEVEL=rri STAGE=$(STAGE) INSERTION_OUT=$(INSERTION) $(PNR) scripts/clock_insertion.tcl \
	  > build/targets/clock_insertion.log 2>&1 || rm -f $(INSERTION); \
	$(PYTHON) scripts/check_figures.py --bench $(BENCH_REPORT) --signoff $(SIGNOFF_RUNS) --insertion $(INSERTION) || status=1; \
	LEVEL=targets STAGE=loop RUN=$(SIGNOFF_RUNS)/rri_repack $(PNR) scripts/credit_loop.tcl > build/targets/credit_loop.log 2>&1 || status=1; \
	grep -h "^credit loop:" build/targets/credit_loop.log || { echo "credit loop: NOT MEASURED, see build/targets/credit_loop.log"; status=1; }; \
	exit $$status
