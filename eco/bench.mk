.PHONY: bench-a1

# bench, coverage and mutants of the patched RTL and testbench
bench-a1: a1-sources
	$(SIGNOFF) run signoff/rri_a1.toml -j $(JOBS) --only design,bench,coverage,mutants --out build/a1_bench/signoff
