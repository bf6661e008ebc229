SIM_DIR := build/sim$(stepping_suffix)
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_TIMEOUT_S ?= 3600

# database that each level's netlist is written from: repair until the levels are routed, then final
SIM_STAGE ?= repair
SIM_DATABASE_rri_bank ?= $(stepping_build)/rri_bank/$(SIM_STAGE).odb
SIM_DATABASE_rri_repack ?= $(stepping_build)/rri_repack/$(SIM_STAGE).odb
SIM_DATABASE_rri ?= $(stepping_build)/rri/$(SIM_STAGE).odb

SIM_NETLIST_rri_bank ?= $(SIM_DIR)/netlist/rri_bank.v
SIM_NETLIST_rri_repack ?= $(SIM_DIR)/netlist/rri_repack.v
SIM_NETLIST_rri ?= $(SIM_DIR)/netlist/rri.v
sim_netlists = $(SIM_NETLIST_rri_bank) $(SIM_NETLIST_rri_repack) $(SIM_NETLIST_rri)

# A1 and B0 take their sources from their patched copies, whose files have the names of rtl/ and tb/
sim_sources = $(if $(stepping_sources),$(stepping_sources)/)
SIM_RTL ?= $(addprefix $(sim_sources),rtl/rri_pkg.sv $(filter-out rtl/rri_pkg.sv,$(sort $(wildcard rtl/*.sv))))
sim_memory = $(addprefix $(sim_sources),tb/rri_sram_fault_pkg.sv tb/fakeregfile_64x64.sv)
sim_cell_sources = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# paths and checks off: the run is zero delay, from X
POPPY = timeout $(SIM_TIMEOUT_S) poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED)

# A run passes only when the simulator exits 0 and the bench printed its closing line with no
# failure, so a crash or a run cut short fails as well.
define sim_verdict
status=$$?; grep -E "$(2)" $(1); \
  if [ $$status -ne 0 ] || ! grep -qE "^[0-9]+ passed, 0 failed$$" $(1); then \
    echo "$(1): FAIL (exit $$status)"; exit 1; fi
endef

.PHONY: scan-sim reset-sim reset-sim-netlist reset-sim-rtl

# The kit models its RVT cells alone. The LVT and SLVT cells have the same function, so the
# models are copied under their names.
$(SIM_DIR)/cells.v: $(sim_cell_sources) tools/simulation.mk
	@mkdir -p $(@D)
	@test -n "$(sim_cell_sources)" || (echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1)
	cat $(sim_cell_sources) > $@
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(sim_cell_sources) >> $@; done

# The databases are read where they lie and are never remade from here, so a simulation cannot
# start a layout stage. A missing database fails, and an older netlist is written again.
define sim_level_rules
.PHONY: sim-netlist-$(1) sim-chains-$(1)
sim-netlist-$(1):
	@test -f $$(SIM_DATABASE_$(1)) || (echo "$$(SIM_DATABASE_$(1)) is missing"; exit 1)
	@mkdir -p $(SIM_DIR)/netlist
	@if [ ! $(SIM_DIR)/netlist/$(1).v -nt $$(SIM_DATABASE_$(1)) ] || [ flow/common/write_netlist.tcl -nt $(SIM_DIR)/netlist/$(1).v ] \
	  || [ "$$$$(cat $(SIM_DIR)/netlist/$(1).source 2>/dev/null)" != "$$(SIM_DATABASE_$(1))" ]; then \
	  echo "netlist of $(1) from $$(SIM_DATABASE_$(1))"; \
	  rm -f $(SIM_DIR)/netlist/$(1).source; \
	  THREADS=$$(SIM_THREADS) DATABASE=$$(SIM_DATABASE_$(1)) NETLIST=$(SIM_DIR)/netlist/$(1).v $$(PNR) flow/common/write_netlist.tcl \
	    > $(SIM_DIR)/netlist/$(1).log 2>&1 || (tail -20 $(SIM_DIR)/netlist/$(1).log; rm -f $(SIM_DIR)/netlist/$(1).v; exit 1); \
	  echo $$(SIM_DATABASE_$(1)) > $(SIM_DIR)/netlist/$(1).source; \
	fi

sim-chains-$(1): $(2)
	@test -f $$(SIM_DATABASE_$(1)) || (echo "$$(SIM_DATABASE_$(1)) is missing"; exit 1)
	@mkdir -p $(SIM_DIR)/chains
	DATABASE=$$(SIM_DATABASE_$(1)) OUTPUT=$(SIM_DIR)/chains/$(1).txt PARTITION_CHAINS="$(3)" $$(PNR) tests/scan/scan_chains.tcl \
	  > $(SIM_DIR)/chains/$(1).log 2>&1 || (cat $(SIM_DIR)/chains/$(1).log; rm -f $(SIM_DIR)/chains/$(1).txt; exit 1)
endef

sim_levels = rri_bank rri_repack rri
$(eval $(call sim_level_rules,rri_bank,,))
$(eval $(call sim_level_rules,rri_repack,,))
$(eval $(call sim_level_rules,rri,sim-chains-rri_bank sim-chains-rri_repack,rri_bank=$(SIM_DIR)/chains/rri_bank.txt rri_repack=$(SIM_DIR)/chains/rri_repack.txt))

# scan shift through every chain of the flat top
scan-sim: $(SIM_DIR)/cells.v $(addprefix sim-netlist-,$(sim_levels)) sim-chains-rri
	printf '%s\n' $(SIM_DIR)/cells.v $(sim_memory) $(sim_sources)rtl/rri_pkg.sv $(sim_netlists) tests/scan/scan_shift_tb.sv > $(SIM_DIR)/scan_shift.f
	$(POPPY) -f $(SIM_DIR)/scan_shift.f --top scan_shift_tb +chains=$(SIM_DIR)/chains/rri.txt > $(SIM_DIR)/scan_shift.log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/scan_shift.log,^chain|passed)

# control outputs known after both resets, on the flat netlist and on the RTL
reset-sim: reset-sim-netlist reset-sim-rtl

reset-sim-netlist: $(SIM_DIR)/cells.v $(addprefix sim-netlist-,$(sim_levels))
	printf '%s\n' $(SIM_DIR)/cells.v $(sim_memory) $(sim_sources)rtl/rri_pkg.sv $(sim_netlists) tests/reset/reset_x_tb.sv > $(SIM_DIR)/reset_netlist.f
	$(POPPY) -f $(SIM_DIR)/reset_netlist.f --top reset_x_tb > $(SIM_DIR)/reset_netlist.log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/reset_netlist.log,^(known|UNKNOWN)|passed)

reset-sim-rtl: $(SIM_DIR)/cells.v $(stepping_sources_target)
	printf '%s\n' $(SIM_DIR)/cells.v $(sim_memory) $(SIM_RTL) tests/reset/reset_x_tb.sv > $(SIM_DIR)/reset_rtl.f
	$(POPPY) -f $(SIM_DIR)/reset_rtl.f --top reset_x_tb > $(SIM_DIR)/reset_rtl.log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/reset_rtl.log,^(known|UNKNOWN)|passed)

# one testbench run of the RTL with a single simulating thread. The exit status is appended to the
# log, which the caller judges.
BENCH_SIM = timeout $(SIM_TIMEOUT_S) poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1 --seed $(SIM_SEED)

# $(call bench_run,FILE_LIST,PLUSARGS,LOG)
define bench_run
$(BENCH_SIM) -f $(1) --top rri_tb $(2) > $(3) 2>&1; echo "exit $$?" >> $(3)
endef

# The flow's estimate of the top's own power on a stage's placement of W or W1: the top's netlist
# from that stage runs the workload with the partitions' RTL, and a window of its nets' toggles
# feeds the power report at TT.
POWER_STAGE ?= place
POWER_DIR = build/power_estimate$(stepping_suffix)/$(POWER_STAGE)
POWER_START_NS ?= 3000
POWER_LENGTH_NS ?= 4000
power_run = $(if $(filter w1,$(STEPPING)),$(W1_RUN),$(if $(filter w,$(STEPPING)),$(W_RUN)))
power_sources = $(SIM_DIR)/cells.v $(sim_memory) $(filter-out %/rri.sv,$(SIM_RTL)) $(POWER_DIR)/rri.v \
  $(addprefix $(sim_sources),tb/rri_tb_pkg.sv tb/rri_tb.sv) tests/power/power_dump.sv

.PHONY: power-estimate
power-estimate: $(SIM_DIR)/cells.v $(stepping_sources_target)
	@test -n "$(power_run)" || (echo "power-estimate: STEPPING is $(STEPPING), not w or w1"; exit 1)
	@test -f $(stepping_build)/rri/$(POWER_STAGE).odb || (echo "$(stepping_build)/rri/$(POWER_STAGE).odb is missing"; exit 1)
	@mkdir -p $(POWER_DIR)
	THREADS=$(SIM_THREADS) DATABASE=$(stepping_build)/rri/$(POWER_STAGE).odb NETLIST=$(POWER_DIR)/rri.v $(PNR) flow/common/write_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || (tail -20 $(POWER_DIR)/netlist.log; exit 1)
	printf '%s\n' $(power_sources) > $(POWER_DIR)/files.f
	rm -f $(POWER_DIR)/top.vcd
	$(BENCH_SIM) -f $(POWER_DIR)/files.f --top rri_tb --top power_dump +test=workload +power_vcd=$(POWER_DIR)/top.vcd \
	  +power_start_ns=$(POWER_START_NS) +power_length_ns=$(POWER_LENGTH_NS) > $(POWER_DIR)/workload.log 2>&1; \
	  status=$$?; grep -E "BENCH|passed|failed" $(POWER_DIR)/workload.log | tail -3; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(POWER_DIR)/workload.log || [ ! -s $(POWER_DIR)/top.vcd ]; then \
	    echo "$(POWER_DIR)/workload.log: FAIL (exit $$status)"; exit 1; fi
	$(PYTHON) scripts/vcd_activity.py $(POWER_DIR)/top.vcd --scope rri_tb.dut --out $(POWER_DIR)/activity.tcl
	cd $(power_run) && LEVEL=rri STAGE=estimate DATABASE=build/rri/$(POWER_STAGE).odb ACTIVITY=$(CURDIR)/$(POWER_DIR)/activity.tcl \
	  POWER_OUT=$(CURDIR)/$(POWER_DIR)/power.txt $(PNR) $(CURDIR)/scripts/power_estimate.tcl > $(CURDIR)/$(POWER_DIR)/power.log 2>&1 \
	  || (tail -20 $(CURDIR)/$(POWER_DIR)/power.log; exit 1)
	@grep -q "^power estimate:" $(POWER_DIR)/power.log || (echo "$(POWER_DIR)/power.log has no estimate"; exit 1)
	cat $(POWER_DIR)/power.txt

# Lock-step run of B0's RTL against W1's. Only B0's copy is renamed, so LOCKSTEP_W1_RTL can point
# at any other W1 folder, such as a mutant, in place of the one that w1-sources builds.
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_CYCLES ?= 2000000
LOCKSTEP_SHORT_CYCLES ?= 100000
LOCKSTEP_SEED ?= $(SIM_SEED)
LOCKSTEP_TIMEOUT_S ?= 900
LOCKSTEP_W1_RTL ?=
lockstep_w1_rtl = $(or $(LOCKSTEP_W1_RTL),$(W1_RTL))
lockstep_cells = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: lockstep-sim lockstep-sim-short

lockstep-sim: SIM_TIMEOUT_S = $(LOCKSTEP_TIMEOUT_S)
lockstep-sim: b0-sources $(if $(LOCKSTEP_W1_RTL),,w1-sources)
	@test -f $(lockstep_w1_rtl)/rri_pkg.sv || (echo "$(lockstep_w1_rtl) holds no RTL"; exit 1)
	@mkdir -p $(LOCKSTEP_DIR)
	$(PYTHON) scripts/prefix_modules.py $(B0_RTL) $(LOCKSTEP_DIR)/b0_rtl --prefix b0_ --list $(LOCKSTEP_DIR)/b0_rtl.f
	{ printf '%s\n' $(lockstep_cells) $(B0_SOURCE_DIR)/tb/rri_sram_fault_pkg.sv $(B0_SOURCE_DIR)/tb/fakeregfile_64x64.sv $(lockstep_w1_rtl)/rri_pkg.sv; \
	  ls $(lockstep_w1_rtl)/*.sv | grep -v '/rri_pkg\.sv$$'; cat $(LOCKSTEP_DIR)/b0_rtl.f; echo tests/lockstep/lockstep_tb.sv; } > $(LOCKSTEP_DIR)/lockstep.f
	start=$$(date +%s); \
	$(POPPY) -f $(LOCKSTEP_DIR)/lockstep.f --top lockstep_tb +seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_CYCLES) > $(LOCKSTEP_DIR)/lockstep.log 2>&1; \
	status=$$?; echo "W1 from $(lockstep_w1_rtl), exit $$status after $$(( $$(date +%s) - start )) s"; (exit $$status); \
	  $(call sim_verdict,$(LOCKSTEP_DIR)/lockstep.log,^(lockstep|traffic|checked)|differs|passed|[Ff]atal)

# the run that CI makes
lockstep-sim-short:
	$(MAKE) --no-print-directory lockstep-sim LOCKSTEP_CYCLES=$(LOCKSTEP_SHORT_CYCLES) LOCKSTEP_DIR=$(LOCKSTEP_DIR)_short
