# ============================================================================
# bench.mk  Top testbench at another number of rows per pass
# ============================================================================

BENCH_ROWS    ?= 16
BENCH_THREADS ?= 4

.PHONY: bench-rows
bench-rows:
	BENCH_ROWS=$(BENCH_ROWS) SIM_BUILD=$(BUILD)/bench_rows SIM_THREADS=$(BENCH_THREADS) \
	    tests/bench/run_rows.sh
