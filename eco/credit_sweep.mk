SWEEP_DIR := build/credit_sweep
SWEEP_TABLE ?= runs/credit_sweep.rst
SWEEP_CREDITS ?= 4 5 6 8 16

# the simulator keeps a second thread busy beside the one that simulates, so two runs side by side
# take four
SWEEP_JOBS ?= 2

# Round trips from a beat at the requester pins to its credit at the credit pin. One cycle is the
# shortest that the port budgets allow, and four cycles stand for a router that holds the credit
# until the beat has left its input buffer.
SWEEP_LATENCIES ?= 1 4

sweep_runs := $(foreach stepping,a0 a1,$(foreach credits,$(SWEEP_CREDITS),$(foreach latency,$(SWEEP_LATENCIES),$(SWEEP_DIR)/$(stepping)_c$(credits)_l$(latency).log)))
sweep_bench = $(sim_memory) $(SIM_RTL) tb/rri_tb_pkg.sv tb/rri_tb.sv

.PHONY: credit-sweep credit-sweep-runs

# workload runs of both steppings' RTL, then the table, which is written only when every run passed
credit-sweep: a1-sources $(SIM_DIR)/cells.v
	rm -rf $(SWEEP_DIR)
	mkdir -p $(SWEEP_DIR)
	printf '%s\n' $(SIM_DIR)/cells.v $(sweep_bench) > $(SWEEP_DIR)/a0.f
	printf '%s\n' $(SIM_DIR)/cells.v $(addprefix $(A1_SOURCE_DIR)/,$(sweep_bench)) > $(SWEEP_DIR)/a1.f
	$(MAKE) --no-print-directory -j $(SWEEP_JOBS) credit-sweep-runs
	$(PYTHON) scripts/credit_sweep.py --out $(SWEEP_TABLE) $(sweep_runs)

credit-sweep-runs: SIM_TIMEOUT_S = 300
credit-sweep-runs: $(sweep_runs)

# a run's name gives its stepping, credits and round trip (a1_c4_l1); +min_gbps=0 leaves the
# channel's rate to the table, so that a slow run still passes when its checks pass
sweep_field = $(patsubst $(2)%,%,$(word $(3),$(subst _, ,$(1))))

$(SWEEP_DIR)/%.log:
	$(call bench_run,$(SWEEP_DIR)/$(word 1,$(subst _, ,$*)).f,+test=workload +credits=$(call sweep_field,$*,c,2) +credit_latency=$(call sweep_field,$*,l,3) +min_gbps=0,$@)
