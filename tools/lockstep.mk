# LOCKSTEP AGAINST RELEASE 1.1
# The RTL of the commit that folded release 1.1 into the source is exported with
# its modules renamed and runs beside the current RTL in one simulation. Each
# seed drives both with the same random stimulus, and every output port must
# agree in every cycle of either clock. The four-state simulator takes about
# 30 s for a seed of 500,000 clk cycles, which meets the time budget without the
# two-state form, and it shows an unknown that only one design drives.
LOCKSTEP_REFERENCE ?= 887af5bad166141fa465a1fce8e3a04603f6bc8e
LOCKSTEP_DIR = build/lockstep
LOCKSTEP_SEEDS ?= 20
LOCKSTEP_FIRST_SEED ?= 1
LOCKSTEP_CYCLES ?= 500000
LOCKSTEP_JOBS ?= 4
LOCKSTEP_TIMEOUT ?= 600
LOCKSTEP_RTL ?= $(RTL_FILES)
LOCKSTEP_OUT ?= $(LOCKSTEP_DIR)/seeds
LOCKSTEP_BENCH = tests/lockstep/fbc_lockstep_tb.sv
# Releases before 1.4 read CONTROL[2] as 0 and ignore it, so against them every
# CONTROL write goes out with bit 2 cleared.
LOCKSTEP_PLUSARGS ?= +no_stop_on_error
# Every reference here predates the fixes to the input's block slots, the size
# read at a frame start and the core reset as the ring side sees it, where the
# current RTL differs on purpose. The stimulus then keeps clear of those corners
# in every run, whatever LOCKSTEP_PLUSARGS holds. It is emptied only for a
# reference that has the fixes.
LOCKSTEP_CORNERS ?= +avoid_fixed_corners
LOCKSTEP_MODELS = $(wildcard sim/*.sv)

# REFERENCE EXPORT
.PHONY: lockstep-reference
lockstep-reference:
	@python3 tests/lockstep/export_reference.py --commit $(LOCKSTEP_REFERENCE) --out $(LOCKSTEP_DIR)/reference

# KIT CELLS
# The clock gate and the reset bypass are kit cells that both designs share. The
# kit models RVT cells only, so LVT and SLVT copies are made with the names changed.
LOCKSTEP_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LOCKSTEP_LIBRARY = $(LOCKSTEP_DIR)/cells/library.f

$(LOCKSTEP_LIBRARY):
	@test -d $(LOCKSTEP_KIT_MODELS) || { echo "lockstep: no kit cell models in $(LOCKSTEP_KIT_MODELS)"; exit 1; }
	@mkdir -p $(dir $@)
	@for file in $$(ls $(LOCKSTEP_KIT_MODELS)/*.v | grep -v '/dff\.v$$'); do \
	  echo "-v $$file"; \
	  for vt in L SL; do \
	    copy=$(dir $@)$$(basename $$file .v)_$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $$copy; \
	    echo "-v $$copy"; \
	  done; \
	done > $@.new
	@mv $@.new $@

# SEEDS
# Seeds run side by side, one simulator thread each. A seed passes on exit 0
# with its pass line, and the set passes when every seed does.
LOCKSTEP_SIM = $(SIM) sim -f $(LOCKSTEP_DIR)/reference/files.f $(LOCKSTEP_RTL) $(LOCKSTEP_MODELS) -f $(LOCKSTEP_LIBRARY) \
  $(LOCKSTEP_BENCH) --top fbc_lockstep_tb --timescale 1ns/1ps --threads 1 --build-threads 1 +cycles=$(LOCKSTEP_CYCLES) \
  $(LOCKSTEP_PLUSARGS) $(LOCKSTEP_CORNERS)
LOCKSTEP_SEED_LIST = $(shell seq $(LOCKSTEP_FIRST_SEED) $$(( $(LOCKSTEP_FIRST_SEED) + $(LOCKSTEP_SEEDS) - 1 )))

.PHONY: lockstep lockstep-seeds
lockstep: lockstep-reference $(LOCKSTEP_LIBRARY)
	@$(MAKE) --no-print-directory lockstep-seeds

lockstep-seeds:
	@rm -rf $(LOCKSTEP_OUT)
	@mkdir -p $(LOCKSTEP_OUT)
	@echo "lockstep: $(words $(LOCKSTEP_SEED_LIST)) seeds of $(LOCKSTEP_CYCLES) clk cycles, $(LOCKSTEP_JOBS) at a time"
	@start=$$(date +%s); \
	for seed in $(LOCKSTEP_SEED_LIST); do echo $$seed; done | xargs -P $(LOCKSTEP_JOBS) -I SEED sh -c \
	  'timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_SIM) +seed=SEED > $(LOCKSTEP_OUT)/seed_SEED.log 2>&1; echo $$? > $(LOCKSTEP_OUT)/seed_SEED.status'; \
	failed=0; \
	for seed in $(LOCKSTEP_SEED_LIST); do \
	  log=$(LOCKSTEP_OUT)/seed_$$seed.log; \
	  status=$$(cat $(LOCKSTEP_OUT)/seed_$$seed.status 2> /dev/null || echo none); \
	  line=$$(grep -m 1 '^LOCKSTEP PASS' $$log); \
	  if [ "$$status" = 0 ] && [ -n "$$line" ]; then \
	    echo "$$line"; \
	  else \
	    failed=$$(( failed + 1 )); \
	    grep -m 1 -B 1 '^LOCKSTEP FAIL' $$log || tail -n 5 $$log; \
	    echo "lockstep: seed $$seed failed (exit $$status), see $$log"; \
	  fi; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$failed -ne 0 ]; then \
	  echo "LOCKSTEP FAIL: $$failed of $(words $(LOCKSTEP_SEED_LIST)) seeds differ ($$seconds s)"; exit 1; \
	fi; \
	cat $(LOCKSTEP_OUT)/seed_*.log | awk -v seconds=$$seconds '/^LOCKSTEP PASS/ { clk += $$5; ring += $$8; idle += $$12 } \
	  END { printf "lockstep: every seed passed in %d s, %d clk and %d ring_clk cycles compared, %d idle-looking\n", \
	  seconds, clk, ring, idle }'

# PLANTED FAULT
# The patch is applied to a copy of rtl/, and the same seeds must find a
# difference. The patch tool is not among the build's packages, so git applies it.
LOCKSTEP_FAULT ?= tests/faults/wake/capture_term_dropped.patch
LOCKSTEP_FAULT_DIR = $(LOCKSTEP_DIR)/fault
LOCKSTEP_FAULT_RTL = $(patsubst rtl/%,$(LOCKSTEP_FAULT_DIR)/rtl/%,$(RTL_FILES))

.PHONY: lockstep-fault
lockstep-fault: lockstep-reference $(LOCKSTEP_LIBRARY)
	@test -f $(LOCKSTEP_FAULT) || { echo "lockstep-fault: no fault patch at $(LOCKSTEP_FAULT)"; exit 1; }
	@rm -rf $(LOCKSTEP_FAULT_DIR)
	@mkdir -p $(LOCKSTEP_FAULT_DIR)
	@cp -r rtl $(LOCKSTEP_FAULT_DIR)/rtl
	@cd $(LOCKSTEP_FAULT_DIR) && GIT_CEILING_DIRECTORIES=$$(realpath ..) git apply -p1 $(abspath $(LOCKSTEP_FAULT)) \
	  || { echo "lockstep-fault: $(LOCKSTEP_FAULT) does not apply to rtl/"; exit 1; }
	@$(EXPECT_FAILURE) $(LOCKSTEP_FAULT_DIR)/lockstep-fault.log 'LOCKSTEP FAIL' -- \
	  $(MAKE) --no-print-directory lockstep-seeds LOCKSTEP_RTL="$(LOCKSTEP_FAULT_RTL)" LOCKSTEP_OUT=$(LOCKSTEP_FAULT_DIR)/seeds
	@grep -m 1 'release 1.1' $(LOCKSTEP_FAULT_DIR)/lockstep-fault.log
	@grep '^LOCKSTEP FAIL:' $(LOCKSTEP_FAULT_DIR)/lockstep-fault.log

# STOP_ON_ERROR WRITTEN
# The same run with bit 2 of the CONTROL writes left as drawn must find a
# difference: with the bit set, a status bit brought by a count transfer clears
# ENABLE in the current RTL alone.
LOCKSTEP_STOP_FAULT_SEEDS ?= 3
LOCKSTEP_STOP_FAULT_DIR = $(LOCKSTEP_DIR)/stop_bit_written

.PHONY: lockstep-stop-fault
lockstep-stop-fault: lockstep-reference $(LOCKSTEP_LIBRARY)
	@$(EXPECT_FAILURE) $(LOCKSTEP_STOP_FAULT_DIR)/lockstep-stop-fault.log 'LOCKSTEP FAIL' -- \
	  $(MAKE) --no-print-directory lockstep-seeds LOCKSTEP_PLUSARGS= LOCKSTEP_SEEDS=$(LOCKSTEP_STOP_FAULT_SEEDS) \
	  LOCKSTEP_OUT=$(LOCKSTEP_STOP_FAULT_DIR)/seeds
	@grep -m 1 'release 1.1' $(LOCKSTEP_STOP_FAULT_DIR)/lockstep-stop-fault.log
	@grep '^LOCKSTEP FAIL:' $(LOCKSTEP_STOP_FAULT_DIR)/lockstep-stop-fault.log

# PLANTED SURVIVORS
# The enable mutants that the sign-off bench cannot catch are planted in turn,
# and the same seeds must find no difference: each is shown to change no port
# in any cycle of these runs. The target fails if any seed differs.
LOCKSTEP_SURVIVORS ?= tests/faults/survivors/engine0_gate_open.patch tests/faults/survivors/engine2_gate_open.patch \
  tests/faults/survivors/candidate_macro_gate_open.patch tests/faults/sleep/store_term_stuck.patch
LOCKSTEP_SURVIVOR_DIR = $(LOCKSTEP_DIR)/survivors

.PHONY: lockstep-survivors
lockstep-survivors: lockstep-reference $(LOCKSTEP_LIBRARY)
	@rm -rf $(LOCKSTEP_SURVIVOR_DIR)
	@failed=0; \
	for patch in $(LOCKSTEP_SURVIVORS); do \
	  name=$$(basename $$patch .patch); dir=$(LOCKSTEP_SURVIVOR_DIR)/$$name; \
	  mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	  ( cd $$dir && GIT_CEILING_DIRECTORIES=$$(realpath ..) git apply -p1 $(abspath .)/$$patch ) \
	    || { echo "lockstep-survivors: $$patch does not apply to rtl/"; exit 1; }; \
	  rtl=$$(echo "$(RTL_FILES)" | sed "s|rtl/|$$dir/rtl/|g"); \
	  if $(MAKE) --no-print-directory lockstep-seeds LOCKSTEP_RTL="$$rtl" LOCKSTEP_OUT=$$dir/seeds > $$dir/lockstep.log 2>&1; then \
	    echo "lockstep-survivors: $$name planted: $$(tail -n 1 $$dir/lockstep.log)"; \
	  else \
	    grep -m 3 'LOCKSTEP FAIL' $$dir/lockstep.log; \
	    echo "lockstep-survivors: $$name planted: a port differs, see $$dir/lockstep.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# AGAINST RELEASE 1.3
# Release 1.3's RTL runs beside the RTL with STOP_ON_ERROR, release 1.4's ECO
# folded in, with bit 2 of every CONTROL write cleared, since STOP_ON_ERROR is
# the only function added since 1.3. ECO_RTL lists the files in their design
# file's order, read from the tree in LOCKSTEP_ECO_SOURCE.
LOCKSTEP_ECO_REFERENCE ?= c107e486c9fe44ed22bbda4a488a0cf1818bb682
LOCKSTEP_ECO_DIR ?= build/lockstep-eco
LOCKSTEP_ECO_SOURCE ?= .
ECO_RTL ?= $(if $(wildcard $(LOCKSTEP_ECO_SOURCE)/design.json),$(addprefix $(LOCKSTEP_ECO_SOURCE)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOCKSTEP_ECO_SOURCE)/design.json)))
LOCKSTEP_ECO_MAKE = $(MAKE) --no-print-directory LOCKSTEP_REFERENCE=$(LOCKSTEP_ECO_REFERENCE) LOCKSTEP_RTL="$(ECO_RTL)"

.PHONY: lockstep-eco-files lockstep-eco
lockstep-eco-files:
	@test -n "$(strip $(ECO_RTL))" || { echo "lockstep-eco: ECO_RTL is empty and $(LOCKSTEP_ECO_SOURCE)/design.json does not exist"; exit 1; }
	@for file in $(ECO_RTL); do test -f $$file || { echo "lockstep-eco: $$file does not exist"; exit 1; }; done

lockstep-eco: lockstep-eco-files
	@$(LOCKSTEP_ECO_MAKE) lockstep LOCKSTEP_DIR=$(LOCKSTEP_ECO_DIR) LOCKSTEP_PLUSARGS="+no_stop_on_error +reference=1.3"

# Without the cleared bit, the random CONTROL writes set STOP_ON_ERROR and the
# same seeds must find a difference.
LOCKSTEP_ECO_FAULT_SEEDS ?= 3
LOCKSTEP_ECO_FAULT_DIR = $(LOCKSTEP_ECO_DIR)/stop_bit_written

.PHONY: lockstep-eco-fault
lockstep-eco-fault: lockstep-eco-files
	@$(EXPECT_FAILURE) $(LOCKSTEP_ECO_FAULT_DIR)/lockstep-eco-fault.log 'LOCKSTEP FAIL' -- \
	  $(LOCKSTEP_ECO_MAKE) lockstep LOCKSTEP_DIR=$(LOCKSTEP_ECO_DIR) LOCKSTEP_OUT=$(LOCKSTEP_ECO_FAULT_DIR)/seeds \
	  LOCKSTEP_SEEDS=$(LOCKSTEP_ECO_FAULT_SEEDS) LOCKSTEP_PLUSARGS="+reference=1.3"
	@grep -m 1 'release 1.3' $(LOCKSTEP_ECO_FAULT_DIR)/lockstep-eco-fault.log
	@grep '^LOCKSTEP FAIL:' $(LOCKSTEP_ECO_FAULT_DIR)/lockstep-eco-fault.log
