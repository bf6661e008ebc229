PYTHON ?= python3

EQUIVALENCE_LEVEL := rri_bank
EQUIVALENCE_DIR := build/equivalence/$(EQUIVALENCE_LEVEL)
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S := 600
EQUIVALENCE_RTL := rtl/rri_pkg.sv $(filter-out rtl/rri_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# slow corner libraries, as in synthesis
equivalence_nldm = $(PLATFORM_DIR)/lib/NLDM
equivalence_cell_libs = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,R L SL,$(wildcard $(equivalence_nldm)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
equivalence_seq_libs = $(foreach vt,R L SL,$(wildcard $(equivalence_nldm)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib))
equivalence_macro_lib = $(equivalence_nldm)/fakeregfile_64x64.lib

.PHONY: equivalence

# last netlist of the flow, without taps
$(EQUIVALENCE_DIR)/placed.v: build/$(EQUIVALENCE_LEVEL)/repair.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	THREADS=$(EQUIVALENCE_THREADS) DATABASE=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(@D)/placed.log 2>&1 || (tail -20 $(@D)/placed.log; exit 1)

# reference from the RTL, with the SRAM as a box and the scan outputs taken off
# the outputs are tied low in the RTL and driven by the chains in the netlist
$(EQUIVALENCE_DIR)/inputs/reference.v: $(EQUIVALENCE_RTL) tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(EQUIVALENCE_LEVEL) $(addprefix --lib ,$(equivalence_seq_libs) $(equivalence_macro_lib)) \
	  --blackbox fakeregfile_64x64 --remove-port scan_out --threads $(EQUIVALENCE_THREADS) \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $@ $(EQUIVALENCE_RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 \
	  || (cat $(EQUIVALENCE_DIR)/reference.log; exit 1)

# candidate copy, synthesis stages as hints, and the job
$(EQUIVALENCE_DIR)/job.yaml: $(EQUIVALENCE_DIR)/placed.v $(EQUIVALENCE_DIR)/inputs/reference.v build/$(EQUIVALENCE_LEVEL)/synth.v tools/eqcheck_job.py tools/equivalence.mk
	rm -rf $(EQUIVALENCE_DIR)/inputs/stages
	cp -r build/synth/$(EQUIVALENCE_LEVEL)/stages $(EQUIVALENCE_DIR)/inputs/stages
	$(PYTHON) tools/eqcheck_job.py --top $(EQUIVALENCE_LEVEL) \
	  --reference $(EQUIVALENCE_DIR)/inputs/reference.v \
	  --netlist $(EQUIVALENCE_DIR)/placed.v --candidate $(EQUIVALENCE_DIR)/inputs/netlist.v --remove-port scan_out \
	  $(addprefix --lib ,$(equivalence_cell_libs) $(equivalence_macro_lib)) \
	  --clock ctrl_clk --constant scan_en=0 --hints $(EQUIVALENCE_DIR)/inputs/stages \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET_S) \
	  --report $(EQUIVALENCE_DIR)/report.json --log $(EQUIVALENCE_DIR)/eqcheck.log --job $@

# The checker refuses paths through symbolic links and inputs in its working folder, so it
# runs in the resolved folder with every input one level below. Any exit but 0 fails.
equivalence: build/$(EQUIVALENCE_LEVEL)/report.done $(EQUIVALENCE_DIR)/job.yaml
	(cd "$$(readlink -f $(EQUIVALENCE_DIR))" && rm -f report.json eqcheck.log && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	  status=$$?; grep -h "Found difference for\|Verdict:" $(EQUIVALENCE_DIR)/eqcheck.out; exit $$status
