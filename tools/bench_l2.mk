# Two-lane testbench in Poppy: RTL and testbench built with SBR_LANES=2, one run a case of tests/cases/l2
BENCH_L2_DIR ?= build/sbr_l2/bench
BENCH_L2_CASES := tests/cases/l2
BENCH_L2_TESTS := workload bloom_edges gaps settings commit random random_resets halves
BENCH_L2_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: bench-l2
bench-l2:
	@SIM="$(SIM)" tools/bench_l2.sh $(BENCH_L2_DIR) $(BENCH_L2_CASES) $(BENCH_L2_CELLS) "$(BENCH_L2_TESTS)" $(RTL)
