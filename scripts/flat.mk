FLAT_RUNS ?= build/signoff
FLAT_RUN_rri ?= $(FLAT_RUNS)/rri$(stepping_suffix)
FLAT_RUN_rri_bank ?= $(FLAT_RUNS)/rri_bank$(stepping_suffix)
FLAT_RUN_rri_repack ?= $(FLAT_RUNS)/rri_repack$(stepping_suffix)
FLAT_NAME ?= flat$(stepping_suffix)
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_TIMEOUT ?= 600

.PHONY: flat-timing

# every mode and corner runs in a session of its own, and the target fails after the last one
# if any of them failed or ended without a verdict
flat-timing:
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    dir=build/$(FLAT_NAME)/$$mode/$$corner; \
	    rm -rf $$dir; \
	    mkdir -p $$dir; \
	    LEVEL=$(FLAT_NAME) STAGE=timing MODE=$$mode CORNER=$$corner \
	      RUN_rri=$(FLAT_RUN_rri) RUN_rri_bank=$(FLAT_RUN_rri_bank) RUN_rri_repack=$(FLAT_RUN_rri_repack) \
	      timeout $(FLAT_TIMEOUT) $(PNR) scripts/flat_timing.tcl > $$dir/session.log 2>&1 || status=1; \
	    if [ -s $$dir/result.txt ]; then \
	      cat $$dir/result.txt; \
	    else \
	      printf '%-6s %-3s %-13s %s\n' $$mode $$corner "NOT MEASURED" "no verdict, see $$dir/session.log"; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
