# Two-lane testbench in Poppy: RTL and testbench built with SBR_LANES=2, one run a case of tests/cases/l2
BENCH_L2_DIR ?= build/sbr_l2/bench
BENCH_L2_CASES := tests/cases/l2
BENCH_L2_TESTS := workload bloom_edges gaps settings commit random random_resets halves
BENCH_L2_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

.PHONY: bench-l2
bench-l2:
	@mkdir -p $(BENCH_L2_DIR)
	@for file in $(RTL) tb/sbr_tb.sv $(BENCH_L2_CELLS)/sky130_fd_sc_hd.v; do \
	  test -f $$file || { echo "bench-l2: missing $$file"; exit 1; }; \
	done
	@printf '%s\n' -DSBR_LANES=2 -DFUNCTIONAL -DUNIT_DELAY= $(RTL) \
	  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(BENCH_L2_CELLS)/primitives.v \
	  $(BENCH_L2_CELLS)/sky130_fd_sc_hd.v tb/sbr_tb.sv > $(BENCH_L2_DIR)/files.f
	@passed=0; failed=0; \
	for test in $(BENCH_L2_TESTS); do \
	  for part in scr pix axi exp; do \
	    test -f $(BENCH_L2_CASES)/$$test.$$part || echo "bench-l2: missing $(BENCH_L2_CASES)/$$test.$$part"; \
	  done > $(BENCH_L2_DIR)/$$test.log; \
	  if [ -s $(BENCH_L2_DIR)/$$test.log ]; then \
	    status=2; \
	  else \
	    $(SIM) sim -f $(BENCH_L2_DIR)/files.f --top sbr_tb --seed 1 --threads 1 +test=$$test \
	      > $(BENCH_L2_DIR)/$$test.log 2>&1; \
	    status=$$?; \
	  fi; \
	  verdict=$$(grep -x 'BENCH PASS\|BENCH FAIL.*' $(BENCH_L2_DIR)/$$test.log | tail -1); \
	  figure=$$(grep '^FIGURE ' $(BENCH_L2_DIR)/$$test.log); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); \
	    echo "bench-l2: $$test passed $$figure"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-l2: $$test failed (exit $$status, $${verdict:-no verdict}), see $(BENCH_L2_DIR)/$$test.log"; \
	  fi; \
	done; \
	echo "bench-l2: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
