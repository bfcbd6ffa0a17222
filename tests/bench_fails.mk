# Testbench runs on planted faults

.PHONY: bench-fails

# Each case under tests/cases/bench_*.sed must make its own run fail
bench-fails:
	@echo "[bench fails] building the bench on each planted fault, which its run must fail"
	$(BENCH_FAILS)
