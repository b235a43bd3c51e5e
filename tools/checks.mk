# SETTINGS

CHECKS_DIR ?= build/checks
# The testbench folder.
TB_DIR ?= tb
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
SIM_OPTIONS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps

KIT_DIR = $(FLOW_HOME)/platforms/asap7
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
MACRO_MODELS ?= $(wildcard sim/*.sv)

# The checks read pin directions, functions and names only, so one corner
# serves. LVT comes first because the first file sets the units for synthesis.
CHECK_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(lastword $(sort $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
  $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# CELL MODELS
# The kit models RVT cells only. LVT and SLVT copies are made with the names
# changed, since the three differ in nothing that a zero-delay run sees.
# dff.v is left out: it redefines the flops for Verilator.
CELL_MODEL_DIR ?= $(KIT_DIR)/verilog/stdcell
CELL_MODELS = $(CHECKS_DIR)/cells/cells.f
CELL_LIBRARY = $(CHECKS_DIR)/cells/library.f

$(CELL_MODELS):
	mkdir -p $(CHECKS_DIR)/cells
	ls $(CELL_MODEL_DIR)/*.v | grep -v '/dff\.v$$' > $@.new
	for file in $$(cat $@.new); do \
	  for vt in L SL; do \
	    copy=$(CHECKS_DIR)/cells/$$(basename $$file .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	sed 's/^/-v /' $@.new > $(CELL_LIBRARY)
	mv $@.new $@

# $(call checked_run,LOG,PASS_LINE,COMMAND): a run passes on exit 0 with the pass line in its log
define checked_run
	timeout $(CHECK_TIMEOUT) $(3) > $(1) 2>&1; status=$$?; \
	grep -v '^ *Time:' $(1) | tail -n 25; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then \
	  echo "$(2) not reached (exit $$status), see $(1)"; exit 1; \
	fi
endef

# FOUR-STATE RESET CHECK
# The RTL run replaces the clock gate cell with a model in which an unknown
# enable stops the clock. The netlist run uses the kit's models, whose flops
# already go unknown on an unknown clock edge.
XCHECK_SEED ?= 1
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_DIR = $(CHECKS_DIR)/xcheck$(GRADE_SUFFIX)

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

# Kit cells that the RTL names, such as the reset bypass, come from the cell
# library, which yields to the testbench's own clock gate model.
xcheck-rtl: $(CELL_MODELS)
	mkdir -p $(XCHECK_DIR)
	$(call checked_run,$(XCHECK_DIR)/rtl.log,XCHECK PASS, \
	  $(SIM) sim $(RTL_FILES) $(MACRO_MODELS) tests/xcheck_tb.sv -f $(CELL_LIBRARY) -DXCHECK_RTL \
	  $(if $(NUM_ENGINES),-DXCHECK_ENGINES=$(NUM_ENGINES)) --top xcheck_tb --seed $(XCHECK_SEED) $(SIM_OPTIONS) \
	  +period_ns=$(CORE_PERIOD_NS))

xcheck-netlist: $(CELL_MODELS) $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_DIR)
	python3 scripts/wake_probes.py $(XCHECK_NETLIST) -o $(XCHECK_DIR)/wake_probes.svh
	$(call checked_run,$(XCHECK_DIR)/netlist.log,XCHECK PASS, \
	  $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_NETLIST) tests/xcheck_tb.sv +incdir+$(XCHECK_DIR) \
	  --top xcheck_tb -nospecify --seed $(XCHECK_SEED) $(SIM_OPTIONS) +period_ns=$(CORE_PERIOD_NS))

# ENGINE COUNT RANGE
# Lint and the synthesis front end must both take 5 to 7 engines and refuse 4
# and 8 through the range check in the top.
ELAB_GUARD ?= fbc_num_engines_must_be_5_to_7

.PHONY: test-elab
test-elab: $(CELL_MODELS)
	@python3 scripts/elab_check.py --folder $(CHECKS_DIR)/elab --accept 5 6 7 --reject 4 8 \
	  --guard $(ELAB_GUARD) --timeout $(CHECK_TIMEOUT) \
	  --front "lint=verilator --lint-only -Wno-fatal --top-module fbc -GNUM_ENGINES={engines} \
	    -f $(CELL_LIBRARY) $(MACRO_MODELS) $(RTL_FILES)" \
	  --front "synthesis=$(SYNTH) elab --top fbc -G NUM_ENGINES={engines} --threads $(CHECK_THREADS) \
	    $(addprefix --lib ,$(CHECK_LIBERTY)) -o {folder}/synthesis_{engines}.sv $(RTL_FILES)"

# SCAN SHIFT
# The chains are read from the netlist written after stitching, and a pattern
# is shifted through all of them at once with scan_en and scan_mode high.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_SEED ?= 1
SCAN_DIR = $(CHECKS_DIR)/scan

.PHONY: scan-shift
scan-shift: $(CELL_MODELS)
	@test -n "$(SCAN_NETLIST)" && test -f "$(SCAN_NETLIST)" || \
	  { echo "scan-shift: no stitched netlist at '$(SCAN_NETLIST)'"; exit 1; }
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	@python3 scripts/scan_shift.py $(SCAN_DIR)/netlist.v --liberty $(CHECK_LIBERTY) --table $(SCAN_DIR)/scan_chains.svh
	@python3 scripts/wake_probes.py $(SCAN_DIR)/netlist.v -o $(SCAN_DIR)/wake_probes.svh
	$(call checked_run,$(SCAN_DIR)/shift.log,SCAN SHIFT PASS, \
	  $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/netlist.v tests/scan_shift_tb.sv +incdir+$(SCAN_DIR) \
	  --top scan_shift_tb -nospecify --seed $(SCAN_SEED) $(SIM_OPTIONS))

# IDLE POWER
# The netlist runs in two states from random start states, so that no net of
# the activity is unknown. Registers without reset and unwritten SRAM words
# otherwise stay unknown through the windows. For each start state the whole
# workload runs once, then once more for each window's activity. A four-state
# run of each window is the reference: every net that it knows throughout must
# have the same record from every start state. The router reads the activity
# with the routed layout and reports power, and the worst start state decides.
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_DEF ?= $(PNR_DIR)/final.def
POWER_SPEF ?=
# Each grade's power is measured at its period: the bench runs clk at the
# period of the grade's design file, and the power analysis reads the
# constraints at the same period. Release 1.2 holds idle power to 5% of the
# sustained figure at every grade, and the sustained figure at 1.188 GHz to 1%
# above release 1.1's 21.779 mW (run 16). Other grades have no sustained bound.
POWER_LIMIT_PCT ?= 5
POWER_SUSTAINED_MAX_MW.fbc-compact = 21.997
POWER_SUSTAINED_MAX_MW ?= $(POWER_SUSTAINED_MAX_MW.$(GRADE))
POWER_SEEDS ?= 1 2 3
POWER_DIR = $(CHECKS_DIR)/power$(GRADE_SUFFIX)
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
# Every bench of the own checks runs clk at the period of GRADE's design file,
# which equals design.json in all else (make grade-designs).
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(*(clock["period_ns"] for clock in \
  json.load(open("$(GRADE_DESIGN)"))["clocks"] if clock["port"] == "clk"))')
ifneq ($(words $(CORE_PERIOD_NS)),1)
  $(error $(GRADE_DESIGN) gives no single clk period: '$(CORE_PERIOD_NS)')
endif
DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
POWER_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(POWER_NETLIST) $(BENCH_FILES) \
  $(addprefix +incdir+,$(BENCH_INCLUDE)) --top $(BENCH_TOP) -nospecify --seed 1 $(SIM_OPTIONS) \
  +test=workload +period_ns=$(CORE_PERIOD_NS)
# The untimed fast form runs the workload in about 8 s against 52 s for the plain
# two-state form. Both are trials of the simulator, which the reference
# comparison guards.
POWER_START ?= --two-state=random:{seed} --two-state-module $(DESIGN_TOP) --two-state-untimed --two-state-fast
POWER_RECORD = --activity {activity} --activity-scope $(BENCH_TOP).dut --activity-from {start} -timeout {end}

.PHONY: idle-power
idle-power: $(CELL_MODELS)
	@test -n "$(POWER_NETLIST)" && test -f "$(POWER_NETLIST)" || \
	  { echo "idle-power: no final netlist at '$(POWER_NETLIST)'"; exit 1; }
	@test -f "$(POWER_DEF)" || { echo "idle-power: no routed DEF at $(POWER_DEF)"; exit 1; }
	mkdir -p $(POWER_DIR)
	python3 scripts/idle_power.py --folder $(POWER_DIR) --limit $(POWER_LIMIT_PCT) --timeout $(CHECK_TIMEOUT) \
	  $(if $(POWER_SUSTAINED_MAX_MW),--sustained-max $(POWER_SUSTAINED_MAX_MW)) \
	  --scope $(BENCH_TOP)/dut --seeds $(POWER_SEEDS) \
	  --run "$(POWER_RUN) $(POWER_START)" \
	  --window "$(POWER_RUN) $(POWER_START) $(POWER_RECORD)" \
	  --reference "$(POWER_RUN) $(POWER_RECORD)" \
	  --power "env POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY={activity} \
	    POWER_SCOPE=$(BENCH_TOP)/dut CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	    $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/idle_power.tcl"

# The check must refuse a window with unknown nets. Recorded files stand in
# for the simulator here: a passing workload log, a clean sustained window and
# an idle window with unknown nets, so the test needs no netlist.
POWER_CASE = tests/cases/checks/idle_power
POWER_CASE_MESSAGE = nets are unknown for part of the idle window
POWER_CASE_DIR = $(CHECKS_DIR)/power_case

.PHONY: test-check-idle-power
test-check-idle-power:
	@rm -rf $(POWER_CASE_DIR)
	@mkdir -p $(POWER_CASE_DIR)
	@python3 scripts/idle_power.py --folder $(POWER_CASE_DIR) --limit $(POWER_LIMIT_PCT) \
	  --scope $(BENCH_TOP)/dut --seeds 1 2 --run "cat $(POWER_CASE)/workload.log" \
	  --window "cp $(POWER_CASE)/{window}.saif {activity}" --power false \
	  > $(POWER_CASE_DIR)/check.log 2>&1; status=$$?; cat $(POWER_CASE_DIR)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^idle_power: .*$(POWER_CASE_MESSAGE)' $(POWER_CASE_DIR)/check.log; then \
	  echo "test-check-idle-power: the check did not refuse the unknown idle window (exit $$status)"; exit 1; \
	fi
	@echo "test-check-idle-power: refused as expected"

# The check must also refuse power by group that leaves cells out. The clean
# sustained window stands in for both windows, and a recorded power report, from
# which one group's row was taken out, stands in for the router.
POWER_GROUPS_CASE = tests/cases/checks/idle_power_groups
POWER_GROUPS_CASE_MESSAGE = the groups add up to .* mW of standard cells
POWER_GROUPS_CASE_DIR = $(CHECKS_DIR)/power_groups_case

.PHONY: test-check-idle-power-groups
test-check-idle-power: test-check-idle-power-groups
test-check-idle-power-groups:
	@rm -rf $(POWER_GROUPS_CASE_DIR)
	@mkdir -p $(POWER_GROUPS_CASE_DIR)
	@python3 scripts/idle_power.py --folder $(POWER_GROUPS_CASE_DIR) --limit $(POWER_LIMIT_PCT) \
	  --scope $(BENCH_TOP)/dut --seeds 1 2 --run "cat $(POWER_CASE)/workload.log" \
	  --window "cp $(POWER_CASE)/busy.saif {activity}" --power "cat $(POWER_GROUPS_CASE)/power.log" \
	  > $(POWER_GROUPS_CASE_DIR)/check.log 2>&1; status=$$?; cat $(POWER_GROUPS_CASE_DIR)/check.log; \
	if [ $$status -eq 0 ] || ! grep -q '^idle_power: $(POWER_GROUPS_CASE_MESSAGE)' $(POWER_GROUPS_CASE_DIR)/check.log; then \
	  echo "test-check-idle-power-groups: the check did not refuse the groups that leave cells out (exit $$status)"; exit 1; \
	fi
	@echo "test-check-idle-power-groups: refused as expected"

# SEVEN-ENGINE BENCH
# The design's own count is five, which the sign-off bench runs. The same
# bench body runs here against the largest accepted count, since a sign-off
# bench may not override a parameter.
VARIANT_DIR = $(CHECKS_DIR)/engines7$(GRADE_SUFFIX)
VARIANT_TESTS ?= workload stalls frame corner resets release ring
VARIANT_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/fbc_tb_body.sv $(TB_DIR)/fbc_tb_gates.sv $(TB_DIR)/fbc_tb_engines7.sv \
  --top fbc_tb_engines7 --seed 1 $(SIM_OPTIONS) +period_ns=$(CORE_PERIOD_NS)

.PHONY: test-engines7
test-engines7: $(CELL_MODELS)
	mkdir -p $(VARIANT_DIR)
	@for test in $(VARIANT_TESTS); do \
	  log=$(VARIANT_DIR)/$$test.log; \
	  timeout $(CHECK_TIMEOUT) $(VARIANT_RUN) +test=$$test > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^ *Time:' $$log | grep -v '^\s*$$' | tail -n 1)" != "BENCH PASS" ]; then \
	    tail -n 5 $$log; echo "test-engines7: run $$test failed (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "test-engines7: run $$test passed"; \
	done

# CLOCK REPORT ON BROKEN TREES
# One register of the tree stage is moved onto the clock port's own net, or off every
# net, and the report must refuse the copy.
CLOCK_CASE_STAGE = $(PNR_DIR)/9_cts.odb
CLOCK_CASE_RUN = FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_REPORTS=$(BROKEN_DIR) \
  $(PNR) -no_init -exit -threads $(CHECK_THREADS)

$(BROKEN_DIR)/clock_skew.odb: CLOCK_BREAK = BREAK_REGISTER='u_output.m_axis_tvalid$$*' BREAK_CLOCK=clk
$(BROKEN_DIR)/clock_unclocked.odb: CLOCK_BREAK = BREAK_REGISTER='u_ring.control_enable$$*' BREAK_CLOCK=

$(BROKEN_DIR)/clock_skew.odb $(BROKEN_DIR)/clock_unclocked.odb: $(CLOCK_CASE_STAGE) tests/break_clock_tree.tcl
	mkdir -p $(BROKEN_DIR)
	$(CLOCK_BREAK) FLOW_IN=$< FLOW_OUT=$@ $(CLOCK_CASE_RUN) tests/break_clock_tree.tcl > $(@:.odb=_break.log) 2>&1 \
	  || { rm -f $@; tail -n 5 $(@:.odb=_break.log); exit 1; }

.PHONY: test-check-clock-skew test-check-clock-unclocked
test-check-clock-skew: $(BROKEN_DIR)/clock_skew.odb
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'CLOCK TREE FAIL: clk at slow spreads' -- \
	  env FLOW_IN=$< CLOCK_REPORT=clock_skew.txt $(CLOCK_CASE_RUN) scripts/clock_report.tcl

test-check-clock-unclocked: $(BROKEN_DIR)/clock_unclocked.odb
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'CLOCK TREE FAIL: register clock pins without a clock: 1' -- \
	  env FLOW_IN=$< CLOCK_REPORT=clock_unclocked.txt $(CLOCK_CASE_RUN) scripts/clock_report.tcl

# GATE CHECKER ON BAD INPUTS
# The workload runs once for each root gate with its enable forced high, and
# the bench's clock gate checker must fail every one of these runs. The row
# buffer and assembly gates are left out: their enable port is the design's
# own pixel_valid or result_valid net, which a force on the port also holds.
GATE_FAULT_DIR = $(CHECKS_DIR)/gate_fault$(GRADE_SUFFIX)
GATE_FAULTS ?= g_engine[1].u_gate u_dpcm_gate u_packer_gate u_raw_store.u_sram.u_gate u_candidates.u_sram.u_gate
GATE_FAULT_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) $(TB_DIR)/fbc_tb_body.sv $(TB_DIR)/fbc_tb_gates.sv $(TB_DIR)/fbc_tb_gate_check.sv \
  --top fbc_tb_gate_check --seed 1 $(SIM_OPTIONS) +test=workload +period_ns=$(CORE_PERIOD_NS)

.PHONY: gate-fault
gate-fault: $(CELL_MODELS)
	mkdir -p $(GATE_FAULT_DIR)
	@for gate in $(GATE_FAULTS); do \
	  log=$(GATE_FAULT_DIR)/$$gate.log; \
	  timeout $(CHECK_TIMEOUT) $(GATE_FAULT_RUN) "-DFBC_TB_GATE_FAULT=fbc_tb_gate_check.dut.$$gate.enable" > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL .*clock gates:' $$log; then \
	    tail -n 5 $$log; echo "gate-fault: $$gate forced open was not caught (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "gate-fault: $$gate forced open: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
	done
