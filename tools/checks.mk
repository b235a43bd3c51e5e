# SETTINGS

CHECKS_DIR ?= build/checks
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
XCHECK_DIR = $(CHECKS_DIR)/xcheck

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl
	@if [ -f $(XCHECK_NETLIST) ]; then \
	  $(MAKE) --no-print-directory xcheck-netlist; \
	else \
	  echo "xcheck: no netlist at $(XCHECK_NETLIST), so only the RTL was checked"; \
	fi

# Kit cells that the RTL names, such as the reset bypass, come from the cell
# library, which yields to the testbench's own clock gate model.
xcheck-rtl: $(CELL_MODELS)
	mkdir -p $(XCHECK_DIR)
	$(call checked_run,$(XCHECK_DIR)/rtl.log,XCHECK PASS, \
	  $(SIM) sim $(RTL_FILES) $(MACRO_MODELS) tests/xcheck_tb.sv -f $(CELL_LIBRARY) -DXCHECK_RTL \
	  $(if $(NUM_ENGINES),-DXCHECK_ENGINES=$(NUM_ENGINES)) --top xcheck_tb --seed $(XCHECK_SEED) $(SIM_OPTIONS))

xcheck-netlist: $(CELL_MODELS)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	$(call checked_run,$(XCHECK_DIR)/netlist.log,XCHECK PASS, \
	  $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(XCHECK_NETLIST) tests/xcheck_tb.sv \
	  --top xcheck_tb -nospecify --seed $(XCHECK_SEED) $(SIM_OPTIONS))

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
	$(call checked_run,$(SCAN_DIR)/shift.log,SCAN SHIFT PASS, \
	  $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(SCAN_DIR)/netlist.v tests/scan_shift_tb.sv +incdir+$(SCAN_DIR) \
	  --top scan_shift_tb -nospecify --seed $(SCAN_SEED) $(SIM_OPTIONS))

# IDLE POWER
# The workload runs on the final netlist three times: once whole for its
# windows, then once for the activity of each window. The router reads the
# activity with the routed layout and reports power.
POWER_NETLIST ?= $(or $(FINAL_NETLIST),build/pnr/final.v)
POWER_DEF ?= build/pnr/final.def
POWER_SPEF ?=
POWER_LIMIT_PCT ?= 15
POWER_DIR = $(CHECKS_DIR)/power
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INCLUDE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
POWER_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(POWER_NETLIST) $(BENCH_FILES) \
  $(addprefix +incdir+,$(BENCH_INCLUDE)) --top $(BENCH_TOP) -nospecify --seed 1 $(SIM_OPTIONS) \
  +test=workload +period_ns=$(CORE_PERIOD_NS)

.PHONY: idle-power
idle-power: $(CELL_MODELS)
	@test -n "$(POWER_NETLIST)" && test -f "$(POWER_NETLIST)" || \
	  { echo "idle-power: no final netlist at '$(POWER_NETLIST)'"; exit 1; }
	@test -f "$(POWER_DEF)" || { echo "idle-power: no routed DEF at $(POWER_DEF)"; exit 1; }
	mkdir -p $(POWER_DIR)
	python3 scripts/idle_power.py --folder $(POWER_DIR) --limit $(POWER_LIMIT_PCT) --timeout $(CHECK_TIMEOUT) \
	  --scope $(BENCH_TOP)/dut \
	  --run "$(POWER_RUN)" \
	  --window "$(POWER_RUN) --activity {activity} --activity-scope $(BENCH_TOP).dut --activity-from {start} -timeout {end}" \
	  --power "env POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY={activity} \
	    POWER_SCOPE=$(BENCH_TOP)/dut $(PNR) -exit -no_init -threads $(CHECK_THREADS) scripts/idle_power.tcl"

# SEVEN-ENGINE BENCH
# The design's own count is five, which the sign-off bench runs. The same
# bench body runs here against the largest accepted count, since a sign-off
# bench may not override a parameter.
VARIANT_DIR = $(CHECKS_DIR)/engines7
VARIANT_TESTS ?= workload stalls frame corner resets release ring
VARIANT_RUN = $(SIM) sim -f $(CELL_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/fbc_tb_body.sv tb/fbc_tb_engines7.sv \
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
