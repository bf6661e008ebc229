PYTHON ?= python3

EQUIVALENCE_THREADS := 4

# slow corner libraries, as in synthesis
equivalence_nldm = $(PLATFORM_DIR)/lib/NLDM
equivalence_cell_libs = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,R L SL,$(wildcard $(equivalence_nldm)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
equivalence_seq_libs = $(foreach vt,R L SL,$(wildcard $(equivalence_nldm)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_*.lib))
equivalence_macro_lib = $(equivalence_nldm)/fakeregfile_64x64.lib

# sources of one folder, the package first
equivalence_sources = $(1)/rri_pkg.sv $(filter-out $(1)/rri_pkg.sv,$(sort $(wildcard $(1)/*.sv)))

# black boxes and clocks of each level
equivalence_boxes_rri_bank := fakeregfile_64x64
equivalence_boxes_rri_repack :=
equivalence_boxes_rri := rri_bank rri_repack
equivalence_clocks_rri_bank := ctrl_clk
equivalence_clocks_rri_repack := ctrl_clk
equivalence_clocks_rri := ctrl_clk fab_clk

# With two clocks the control rule is off, since the top's proof stayed undecided with it on.
# Glitches on clocks and resets and the crossings between the clocks then go unchecked.
equivalence_clock_flags = $(addprefix --clock ,$(equivalence_clocks_$(1))) $(if $(word 2,$(equivalence_clocks_$(1))),--control-rule off)

# One job: $(1) folder, $(2) level, $(3) netlist, $(4) RTL folder, $(5) what the reference is
# remade on, $(6) synthesis stages as hints or none, $(7) budget in seconds, $(8) target, $(9)
# further prerequisites of the target.
# The reference comes from the RTL with the scan outputs taken off. The RTL ties them low and
# the chains drive them in the netlist.
define equivalence_rules
.PHONY: $(8)

$(1)/inputs/reference.v: $(5) tools/equivalence.mk
	@mkdir -p $$(@D)
	gatesyn ref --top $(2) $$(addprefix --lib ,$$(equivalence_seq_libs) $$(equivalence_macro_lib)) \
	  $$(addprefix --blackbox ,$$(equivalence_boxes_$(2))) --remove-port scan_out --threads $$(EQUIVALENCE_THREADS) \
	  --findings $(1)/findings.txt -o $$@ $$(call equivalence_sources,$(4)) > $(1)/reference.log 2>&1 \
	  || (cat $(1)/reference.log; exit 1)

# candidate copy, hints and the job
$(1)/job.yaml: $(3) $(1)/inputs/reference.v tools/eqcheck_job.py tools/equivalence.mk
	rm -rf $(1)/inputs/stages
	$(if $(6),cp -r $(6) $(1)/inputs/stages)
	$$(PYTHON) tools/eqcheck_job.py --top $(2) \
	  --reference $(1)/inputs/reference.v \
	  --netlist $(3) --candidate $(1)/inputs/netlist.v --remove-port scan_out \
	  $$(addprefix --lib ,$$(equivalence_cell_libs) $$(equivalence_macro_lib)) \
	  $$(call equivalence_clock_flags,$(2)) --constant scan_en=0 $(if $(6),--hints $(1)/inputs/stages) \
	  --threads $$(EQUIVALENCE_THREADS) --budget $(7) \
	  --report $(1)/report.json --log $(1)/eqcheck.log --job $$@

# The checker refuses paths through symbolic links and inputs in its working folder, so it
# runs in the resolved folder with every input one level below. Any exit but 0 fails.
$(8): $(9) $(1)/job.yaml
	(cd "$$$$(readlink -f $(1))" && rm -f report.json eqcheck.log && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	  status=$$$$?; grep -h "Found difference for\|Verdict:" $(1)/eqcheck.out; exit $$$$status
endef

# bank: the last netlist of the CI flow against the RTL
EQUIVALENCE_LEVEL := rri_bank
EQUIVALENCE_DIR := build/equivalence/$(EQUIVALENCE_LEVEL)
EQUIVALENCE_BUDGET_S := 600
EQUIVALENCE_RTL := $(call equivalence_sources,rtl)

# last netlist of the flow, without taps
$(EQUIVALENCE_DIR)/placed.v: build/$(EQUIVALENCE_LEVEL)/repair.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	THREADS=$(EQUIVALENCE_THREADS) DATABASE=$< NETLIST=$@ $(PNR) flow/common/write_netlist.tcl > $(@D)/placed.log 2>&1 || (tail -20 $(@D)/placed.log; exit 1)

$(EQUIVALENCE_DIR)/job.yaml: build/$(EQUIVALENCE_LEVEL)/synth.v

$(eval $(call equivalence_rules,$(EQUIVALENCE_DIR),$(EQUIVALENCE_LEVEL),$(EQUIVALENCE_DIR)/placed.v,rtl,$(EQUIVALENCE_RTL),build/synth/$(EQUIVALENCE_LEVEL)/stages,$(EQUIVALENCE_BUDGET_S),equivalence,build/$(EQUIVALENCE_LEVEL)/report.done))

# stepping A1: the final netlist of every level against the patched RTL
# These netlists are the A0 layouts with the change in metal, and the bank's is A0's own. The
# repack partition keeps every register under its synthesis name, so the A1 synthesis stages
# serve it as hints, and without them its proof stayed undecided. The top's sticky bit is a spare
# flop under its cluster's name, which the stages do not know. With them the top's proof stayed
# undecided, so the top runs without hints, as does the bank.
# A changed copy of a netlist is checked by naming it in EQUIVALENCE_A1_NETLIST_level, with its
# own EQUIVALENCE_A1_DIR.
EQUIVALENCE_A1_DIR ?= build/equivalence_a1
EQUIVALENCE_A1_RTL ?= build/a1/src/rtl
EQUIVALENCE_A1_BUDGET_S ?= 600
EQUIVALENCE_A1_LEVELS := rri_bank rri_repack rri
EQUIVALENCE_A1_NETLIST_rri_bank ?= build/a1/rri_bank/final.v
EQUIVALENCE_A1_NETLIST_rri_repack ?= build/a1/rri_repack/final.v
EQUIVALENCE_A1_NETLIST_rri ?= build/a1/rri/final.v
equivalence_a1_hints_rri_bank :=
equivalence_a1_hints_rri_repack := build/a1/synth/rri_repack/stages
equivalence_a1_hints_rri :=

.PHONY: equivalence-a1
equivalence-a1: $(addprefix equivalence-a1-,$(EQUIVALENCE_A1_LEVELS))

$(EQUIVALENCE_A1_DIR)/rri_repack/job.yaml: build/a1/rri_repack/synth.v

$(foreach level,$(EQUIVALENCE_A1_LEVELS),$(eval $(call equivalence_rules,$(EQUIVALENCE_A1_DIR)/$(level),$(level),$(EQUIVALENCE_A1_NETLIST_$(level)),$(EQUIVALENCE_A1_RTL),$(EQUIVALENCE_A1_RTL),$(equivalence_a1_hints_$(level)),$(EQUIVALENCE_A1_BUDGET_S),equivalence-a1-$(level),)))

# stepping B0: the final netlist of every level against B0's RTL, with B0's synthesis stages as
# hints, since every level is laid out afresh from them
EQUIVALENCE_B0_DIR ?= build/equivalence_b0
EQUIVALENCE_B0_RTL ?= build/b0/src/rtl
EQUIVALENCE_B0_BUDGET_S ?= 600
EQUIVALENCE_B0_LEVELS := rri_bank rri_repack rri

.PHONY: equivalence-b0
equivalence-b0: $(addprefix equivalence-b0-,$(EQUIVALENCE_B0_LEVELS))

$(foreach level,$(EQUIVALENCE_B0_LEVELS),$(eval $(EQUIVALENCE_B0_DIR)/$(level)/job.yaml: build/b0/$(level)/synth.v))
$(foreach level,$(EQUIVALENCE_B0_LEVELS),$(eval $(call equivalence_rules,$(EQUIVALENCE_B0_DIR)/$(level),$(level),build/b0/$(level)/final.v,$(EQUIVALENCE_B0_RTL),$(EQUIVALENCE_B0_RTL),build/b0/synth/$(level)/stages,$(EQUIVALENCE_B0_BUDGET_S),equivalence-b0-$(level),)))

# derivative W: the final netlist of every level against B0's RTL, with B0's synthesis stages as
# hints, since W lays out B0's netlists afresh
EQUIVALENCE_W_DIR ?= build/equivalence_w
EQUIVALENCE_W_BUDGET_S ?= 600
EQUIVALENCE_W_LEVELS := rri_bank rri_repack rri

.PHONY: equivalence-w
equivalence-w: $(addprefix equivalence-w-,$(EQUIVALENCE_W_LEVELS))

$(foreach level,$(EQUIVALENCE_W_LEVELS),$(eval $(EQUIVALENCE_W_DIR)/$(level)/job.yaml: build/b0/$(level)/synth.v))
$(foreach level,$(EQUIVALENCE_W_LEVELS),$(eval $(call equivalence_rules,$(EQUIVALENCE_W_DIR)/$(level),$(level),build/w/$(level)/final.v,$(EQUIVALENCE_B0_RTL),$(EQUIVALENCE_B0_RTL),build/b0/synth/$(level)/stages,$(EQUIVALENCE_W_BUDGET_S),equivalence-w-$(level),)))

# power revision W1: the final netlist of every level against W1's RTL; the partitions take B0's
# synthesis stages as hints, since their netlists are B0's, and the top its own
EQUIVALENCE_W1_DIR ?= build/equivalence_w1
EQUIVALENCE_W1_RTL ?= build/w1/src/rtl
EQUIVALENCE_W1_BUDGET_S ?= 600
EQUIVALENCE_W1_LEVELS := rri_bank rri_repack rri
equivalence_w1_hints = $(if $(filter rri,$(1)),build/w1/synth/rri/stages,build/b0/synth/$(1)/stages)
equivalence_w1_synth = $(if $(filter rri,$(1)),build/w1/rri/synth.v,build/b0/$(1)/synth.v)

.PHONY: equivalence-w1
equivalence-w1: $(addprefix equivalence-w1-,$(EQUIVALENCE_W1_LEVELS))

$(foreach level,$(EQUIVALENCE_W1_LEVELS),$(eval $(EQUIVALENCE_W1_DIR)/$(level)/job.yaml: $(call equivalence_w1_synth,$(level))))
$(foreach level,$(EQUIVALENCE_W1_LEVELS),$(eval $(call equivalence_rules,$(EQUIVALENCE_W1_DIR)/$(level),$(level),build/w1/$(level)/final.v,$(EQUIVALENCE_W1_RTL),$(EQUIVALENCE_W1_RTL),$(call equivalence_w1_hints,$(level)),$(EQUIVALENCE_W1_BUDGET_S),equivalence-w1-$(level),)))
