# WAKE BENCH
# The clock gating bench of release 1.2 checks the ports, and the core sleep
# checker bound into it holds the core's gates to the Power section's rules, so
# sign-off runs both as a second bench. Here every run goes through the
# simulator with the macros' models and the kit's cells, the checker must find
# the wake unit and the count transfer (FBC_TB_SLEEP_UNITS), and the target
# fails unless each run exits 0 and ends with BENCH PASS and the checker's
# summary, which only this target asks for (FBC_TB_SLEEP_SUMMARY). Like every
# bench of the own checks, it runs clk at the period of GRADE's design file
# (CORE_PERIOD_NS), in a folder of the grade's own.
WAKE_BENCH_DIR = build/wake_bench$(GRADE_SUFFIX)
WAKE_BENCH_RUNS ?= test=holdoff test=holdoff,seed=2 test=silence test=stall test=stall,seed=2 test=enable \
  test=ring test=resets test=settings
WAKE_BENCH_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/fbc_tb_wake.sv $(TB_DIR)/fbc_tb_gates.sv $(TB_DIR)/fbc_tb_sleep.sv \
  -DFBC_TB_SLEEP_UNITS -DFBC_TB_SLEEP_SUMMARY --top fbc_tb_wake --seed 1 $(SIM_OPTIONS)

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
	  summary=$$(grep -m 1 '^core sleep: summary: ' $$log); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ -z "$$summary" ] \
	     || [ "$$(grep -v '^ *Time:' $$log | grep -v '^core sleep: summary: ' | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 'BENCH FAIL' $$log; \
	    printf 'wake-bench: %-22s FAIL (exit %s, %s ms), see %s\n' "$$args" $$status $$ms $$log; \
	    failed=1; \
	  else \
	    printf 'wake-bench: %-22s pass (%s ms): %s\n' "$$args" $$ms "$${summary#core sleep: summary: }"; \
	  fi; \
	done; \
	exit $$failed

# CORE SLEEP CHECKER ON THE NETLISTS
# Sign-off repeats only its own bench on the netlists. This runs the clock
# gating bench's tests and the sign-off bench's tests, each with the core sleep
# checker (and the latter with the clock gate checker), on the synthesized and
# the final netlist. A flat netlist has no wake unit, so the checker judges its
# tvalid and quiet rules there and says so in each log. By default the
# netlists are the layout grade's, and the runs take GRADE's period.
SLEEP_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_NETLIST)
SLEEP_NETLIST_DIR = build/sleep_netlists$(GRADE_SUFFIX)
SLEEP_NETLIST_JOBS ?= 4
SLEEP_SIGNOFF_RUNS ?= test=workload test=stalls test=frame test=corner test=resets test=release test=ring \
  test=stalls,seed=2 test=ring,seed=2 test=raw_frames test=raw_mode test=raw_mode,seed=2
SLEEP_WAKE_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) NETLIST $(TB_DIR)/fbc_tb_wake.sv $(TB_DIR)/fbc_tb_gates.sv $(TB_DIR)/fbc_tb_sleep.sv \
  -DFBC_TB_SLEEP_SUMMARY --top fbc_tb_wake -nospecify --seed 1 --threads 1 --build-threads 1 --timescale 1ns/1ps
SLEEP_SIGNOFF_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) NETLIST $(TB_DIR)/fbc_tb_body.sv $(TB_DIR)/fbc_tb_gates.sv \
  $(TB_DIR)/fbc_tb_gate_check.sv $(TB_DIR)/fbc_tb_sleep.sv $(TB_DIR)/fbc_tb_sleep_bind.sv -DFBC_TB_SLEEP_SUMMARY --top fbc_tb_gate_check -nospecify --seed 1 --threads 1 --build-threads 1 \
  --timescale 1ns/1ps

.PHONY: sleep-netlists
sleep-netlists: $(CELL_MODELS) $(SLEEP_NETLISTS)
	@rm -rf $(SLEEP_NETLIST_DIR)
	@mkdir -p $(SLEEP_NETLIST_DIR)
	@for netlist in $(SLEEP_NETLISTS); do \
	  tag=$$(basename $$netlist .v); \
	  for run in $(WAKE_BENCH_RUNS); do echo "wake $$tag $$netlist $$run"; done; \
	  for run in $(SLEEP_SIGNOFF_RUNS); do echo "signoff $$tag $$netlist $$run"; done; \
	done > $(SLEEP_NETLIST_DIR)/runs.txt
	@xargs -P $(SLEEP_NETLIST_JOBS) -L 1 sh -c \
	  'log=$(SLEEP_NETLIST_DIR)/$$1-$$0-$$(echo $$3 | tr "=," "-_").log; \
	   case $$0 in wake) command="$(SLEEP_WAKE_RUN)";; *) command="$(SLEEP_SIGNOFF_RUN)";; esac; \
	   timeout $(CHECK_TIMEOUT) $$(echo $$command | sed "s|NETLIST|$$2|") +$$(echo $$3 | sed "s/,/ +/g") \
	     +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; echo $$? > $$log.status' < $(SLEEP_NETLIST_DIR)/runs.txt
	@failed=0; \
	while read bench tag netlist run; do \
	  log=$(SLEEP_NETLIST_DIR)/$$tag-$$bench-$$(echo $$run | tr '=,' '-_').log; \
	  status=$$(cat $$log.status 2> /dev/null || echo none); \
	  summary=$$(grep -m 1 '^core sleep: summary: ' $$log); \
	  if [ "$$status" != 0 ] || grep -q 'BENCH FAIL' $$log || [ -z "$$summary" ] \
	     || [ "$$(grep -v '^ *Time:' $$log | grep -v '^core sleep: summary: ' | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 'BENCH FAIL' $$log; \
	    printf 'sleep-netlists: %-8s %-8s %-20s FAIL (exit %s), see %s\n' $$tag $$bench $$run $$status $$log; \
	    failed=1; \
	  else \
	    printf 'sleep-netlists: %-8s %-8s %-20s pass: %s\n' $$tag $$bench $$run "$${summary#core sleep: summary: }"; \
	  fi; \
	done < $(SLEEP_NETLIST_DIR)/runs.txt; \
	exit $$failed

# BENCH CHECKS ON OLD PERIOD VALUES
# The design bench's ring reset length check and both benches' clock edge checks must each fail
# a short run at 0.8 ns with its own message, on a copy of tb/ under build/ into which one old
# value is put back (tests/faults/bench_period/): the 24 clk cycles of a ring reset timed in clk
# cycles, or ring_clk's fixed 1.7 ns offset. A run is judged as sign-off judges the bench: it
# passes with exit 0, no BENCH FAIL and BENCH PASS as its last line, and a case fails if its run
# passes or fails without the check's message.
BENCH_PERIOD_FAULT_DIR = build/bench_period_faults
BENCH_PERIOD_FAULT_NS ?= 0.8
BENCH_PERIOD_PATCHES = tests/faults/bench_period
BENCH_PERIOD_CASES = ring-reset-clk-cycles design-ring-phase wake-ring-phase

# $(call bench_period_copy,CASE,PATCH): tb/ copied into the case's folder, with the patch applied
bench_period_copy = rm -rf $(BENCH_PERIOD_FAULT_DIR)/$(1) && mkdir -p $(BENCH_PERIOD_FAULT_DIR)/$(1) \
  && cp -r tb $(BENCH_PERIOD_FAULT_DIR)/$(1)/tb \
  && ( cd $(BENCH_PERIOD_FAULT_DIR)/$(1) && GIT_CEILING_DIRECTORIES=$$(realpath ..) git apply -p1 $(abspath $(BENCH_PERIOD_PATCHES)/$(2)) ) \
  || { echo "bench-period-fault-$(1): $(BENCH_PERIOD_PATCHES)/$(2) does not apply to tb/"; exit 1; }

# $(call bench_period_run,CASE,TOP,FILES,ARGUMENTS): one run of the copy's FILES with the
# defines and plusargs in ARGUMENTS, its log in the case's folder and on the output, exiting 1
# unless it passes
bench_period_run = sh -c '"$$@" > "$$0" 2>&1; status=$$?; cat "$$0"; [ $$status -eq 0 ] && ! grep -q "BENCH FAIL" "$$0" \
  && [ "$$(grep -v -e "^ *Time:" -e "^core sleep: summary: " "$$0" | grep "[^[:space:]]" | tail -n 1)" = "BENCH PASS" ]' \
  $(BENCH_PERIOD_FAULT_DIR)/$(1)/run.log $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) \
  $(addprefix $(BENCH_PERIOD_FAULT_DIR)/$(1)/,$(3)) --top $(2) --seed 1 $(SIM_OPTIONS) $(4) +period_ns=$(BENCH_PERIOD_FAULT_NS)

BENCH_PERIOD_DESIGN_FILES = tb/fbc_tb_body.sv tb/fbc_tb.sv
BENCH_PERIOD_WAKE_FILES = tb/fbc_tb_wake.sv tb/fbc_tb_gates.sv tb/fbc_tb_sleep.sv

.PHONY: bench-period-faults $(addprefix bench-period-fault-,$(BENCH_PERIOD_CASES))
bench-period-faults: $(addprefix bench-period-fault-,$(BENCH_PERIOD_CASES))

bench-period-fault-ring-reset-clk-cycles: $(CELL_MODELS)
	@$(call bench_period_copy,ring-reset-clk-cycles,ring_reset_clk_cycles.patch)
	@$(EXPECT_FAILURE) $(BENCH_PERIOD_FAULT_DIR)/$@.log 'timed in clk cycles, shorter than 4 ring_clk periods' \
	  $(BENCH_PERIOD_FAULT_DIR)/ring-reset-clk-cycles/run.log -- \
	  $(call bench_period_run,ring-reset-clk-cycles,fbc_tb,$(BENCH_PERIOD_DESIGN_FILES),+test=release)

bench-period-fault-design-ring-phase: $(CELL_MODELS)
	@$(call bench_period_copy,design-ring-phase,design_ring_phase.patch)
	@$(EXPECT_FAILURE) $(BENCH_PERIOD_FAULT_DIR)/$@.log 'clock edges: clk and ring_clk edges meet' \
	  $(BENCH_PERIOD_FAULT_DIR)/design-ring-phase/run.log -- \
	  $(call bench_period_run,design-ring-phase,fbc_tb,$(BENCH_PERIOD_DESIGN_FILES),+test=corner)

bench-period-fault-wake-ring-phase: $(CELL_MODELS)
	@$(call bench_period_copy,wake-ring-phase,wake_ring_phase.patch)
	@$(EXPECT_FAILURE) $(BENCH_PERIOD_FAULT_DIR)/$@.log 'clock edges: clk and ring_clk edges meet' \
	  $(BENCH_PERIOD_FAULT_DIR)/wake-ring-phase/run.log -- \
	  $(call bench_period_run,wake-ring-phase,fbc_tb_wake,$(BENCH_PERIOD_WAKE_FILES),-DFBC_TB_SLEEP_UNITS -DFBC_TB_SLEEP_SUMMARY +test=enable)

# FRAMING BENCH
# Directed runs of the input stage at its ports: a frame start in mid-block
# with every block slot in use, and SIZE_ERROR at a frame start that meets a
# new FRAME_SIZE. FRAMING_RTL_DIR points the runs at another copy of the RTL,
# such as an older release, with the same file names, and each copy has a
# folder of its own. A run passes on exit 0 with BENCH PASS as its last line.
FRAMING_RTL_DIR ?= rtl
FRAMING_RTL_FILES = $(patsubst rtl/%,$(FRAMING_RTL_DIR)/%,$(RTL_FILES))
FRAMING_BENCH_DIR = build/framing_bench/$(subst /,_,$(patsubst /%,%,$(FRAMING_RTL_DIR)))$(GRADE_SUFFIX)
FRAMING_BENCH_RUNS ?= test=held_start test=size_error
FRAMING_BENCH_TIMEOUT ?= 600
FRAMING_BENCH_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(FRAMING_RTL_FILES) tests/framing_tb.sv \
  --top fbc_framing_tb --seed 1 $(SIM_OPTIONS)

.PHONY: framing-bench
framing-bench: $(CELL_MODELS)
	@mkdir -p $(FRAMING_BENCH_DIR)
	@failed=0; \
	for run in $(FRAMING_BENCH_RUNS); do \
	  log=$(FRAMING_BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  args="+$$(echo $$run | sed 's/,/ +/g')"; \
	  start=$$(date +%s%N); \
	  timeout $(FRAMING_BENCH_TIMEOUT) $(FRAMING_BENCH_RUN) $$args +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log \
	     || [ "$$(grep -v '^ *Time:' $$log | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
	    grep -m 3 'BENCH FAIL' $$log; \
	    printf 'framing-bench: %-18s FAIL (exit %s, %s ms), see %s\n' "$$args" $$status $$ms $$log; \
	    failed=1; \
	  else \
	    printf 'framing-bench: %-18s pass (%s ms)\n' "$$args" $$ms; \
	  fi; \
	done; \
	exit $$failed
