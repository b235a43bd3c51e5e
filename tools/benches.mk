# WAKE BENCH
# The clock gating bench of release 1.2 checks only the ports, so sign-off runs
# it as a second bench. Here every run goes through the simulator with the
# macros' models and the kit's cells, and the target fails unless each run
# exits 0 and ends with BENCH PASS.
WAKE_BENCH_DIR = build/wake_bench
WAKE_BENCH_RUNS ?= test=holdoff test=holdoff,seed=2 test=silence test=stall test=stall,seed=2 test=enable \
  test=ring test=resets test=settings
WAKE_BENCH_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/fbc_tb_wake.sv \
  --top fbc_tb_wake --seed 1 $(SIM_OPTIONS)

.PHONY: wake-bench
wake-bench: $(CELL_MODELS)
	@mkdir -p $(WAKE_BENCH_DIR)
	@failed=0; \
	for run in $(WAKE_BENCH_RUNS); do \
	  log=$(WAKE_BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  timeout $(CHECK_TIMEOUT) $(WAKE_BENCH_RUN) $$args +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log \
	     || [ "$$(grep -v '^ *Time:' $$log | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 'BENCH FAIL' $$log; \
	    printf 'wake-bench: %-22s FAIL (exit %s, %s ms), see %s\n' "$$args" $$status $$ms $$log; \
	    failed=1; \
	  else \
	    printf 'wake-bench: %-22s pass (%s ms)\n' "$$args" $$ms; \
	  fi; \
	done; \
	exit $$failed
