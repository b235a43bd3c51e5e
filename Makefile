SHELL := /bin/bash
.DEFAULT_GOAL := test

# Empty keeps the RTL's engine count. Set it only to compare sizes.
NUM_ENGINES ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/fbc.sdc
UNITS := fbc_input fbc_dpcm fbc_raw_store fbc_engine fbc_candidates fbc_decide fbc_packer fbc_output fbc_ring
UNIT_ENGINES := 5 6 7

# SPEED GRADES
# Each grade signs off under a configuration of its own, at its core period in
# ps, on one layout: synthesis and every layout stage close at the period of
# LAYOUT_GRADE, in build/. Main holds one grade, the compact derivative at
# 1.188 GHz; release 1.4's grades are built from its release commit.
GRADES = fbc-compact
GRADE_PERIOD_PS.fbc-compact = 841.7
LAYOUT_GRADE = fbc-compact
LAYOUT_PERIOD_PS = $(GRADE_PERIOD_PS.$(LAYOUT_GRADE))
GRADE_BUILD_DIR = build

# The steps after layout that time or simulate at the core period (views'
# constraints, views check, wake paths, power, benches, sign-off) run at the
# period of GRADE, by default the layout's grade, with the grade's design file
# and sign-off configuration. Targets that check every grade run them once for
# each grade in CHECK_GRADES, all of GRADES unless narrowed on the command line.
# The outputs of the layout's grade keep their places; another grade's have its
# name as a suffix (GRADE_SUFFIX).
GRADE_DESIGN.fbc-compact = design.json
GRADE ?= $(LAYOUT_GRADE)
GRADE_PERIOD_PS = $(GRADE_PERIOD_PS.$(GRADE))
GRADE_DESIGN = $(GRADE_DESIGN.$(GRADE))
GRADE_CONFIG = signoff/$(GRADE).toml
GRADE_SUFFIX = $(if $(filter $(LAYOUT_GRADE),$(GRADE)),,-$(GRADE))
CHECK_GRADES ?= $(GRADES)
ifeq ($(and $(GRADE_PERIOD_PS),$(GRADE_DESIGN)),)
  $(error GRADE=$(GRADE) is none of the grades: $(GRADES))
endif

SIGNOFF_CONFIG = $(GRADE_CONFIG)
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG)

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeram7_64x256.lef
SLVT_LIMIT = 25
BROKEN_DIR = build/checks/broken

# Tool commands, synthesis and equivalence
include tools/tools.mk

# Floorplan, scan, placement and the placed database
include flow/flow.mk

# Own checks: four-state reset, engine count range, scan shift, idle power and the
# clock report's cases
include tools/checks.mk

# Every output port of the current RTL against release 1.1, cycle by cycle
include tools/lockstep.mk

# Benches beside the sign-off bench: clock gating of release 1.2 at the ports
include tools/benches.mk

# The floorplan reads the netlist by content, so make must build it first.
$(PNR_DIR)/1_floorplan.key: $(SYNTH_NETLIST)

# CHECKS ON EVERY LANDING
# The sign-off bench with its coverage and mutants takes longest and runs
# beside the other checks, in three make jobs in all. The RTL checks run one
# after another, with the lockstep seeds two at a time. Synthesis, placement
# with its timing check and the early sign-off run beside them, and the checks
# of the placed design take whichever job is free. The whole stays within
# about eight cores. Each target's output is printed when it ends.
TEST_JOBS ?= 3
TEST_LOCKSTEP_JOBS ?= 2

.PHONY: test test-steps test-rtl
test:
	@$(MAKE) --no-print-directory --output-sync=target -j $(TEST_JOBS) LOCKSTEP_JOBS=$(TEST_LOCKSTEP_JOBS) test-steps

test-steps: bench test-rtl place early equiv floorplan-check slvt-check test-checks reset-loads-check reset-bounds-check

test-rtl: model-test .WAIT wake-bench .WAIT bench-period-faults .WAIT framing-bench .WAIT lockstep .WAIT lockstep-fault .WAIT lockstep-stop-fault

.PHONY: bench
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench$(GRADE_SUFFIX)

# The last netlist of the flow has stitched chains, so its scan outputs are
# left out of the comparison. The make below takes both netlists as they are,
# so that it never remakes a layout stage that another job of make test reads.
.PHONY: equiv
equiv: $(PLACED_NETLIST)
	$(MAKE) equiv-run EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1 -o $(PLACED_NETLIST) -o $(SYNTH_NETLIST)

.PHONY: early
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early$(GRADE_SUFFIX)

.PHONY: floorplan-check
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

.PHONY: slvt-check
slvt-check: $(PLACED_DEF)
	python3 scripts/slvt_share.py $(PLACED_DEF) --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)

# OWN CHECKS ON BROKEN INPUTS
# Each own check runs on a copy of a real input with one fault in it, and must fail
# with its own message. A check that passes, or that fails without that message, fails
# its case. The clock cases start from the tree stage, a few seconds after placement.
EXPECT_FAILURE = tests/expect_failure.sh
BREAK = python3 tests/break_inputs.py
SCAN_CASE_REGISTER = ^g_engine\[2\]\.u_engine\.beat\[1\]\$$

# The idle power case replays recorded activity, so it needs no simulator.
IDLE_POWER_CASE ?= test-check-idle-power

CHECK_CASES = floorplan-pin-edge floorplan-pin-inside floorplan-macro floorplan-spare-mix floorplan-spare-reach \
  floorplan-utilization floorplan-store-channel floorplan-store-gap floorplan-regfile-slot floorplan-engine-share \
  floorplan-slot-density slvt scan-trace scan-shift scan-gates xcheck xcheck-awake clock-skew clock-unclocked \
  reset-loads reset-bounds

.PHONY: test-checks $(addprefix test-check-,$(CHECK_CASES))
test-checks: $(addprefix test-check-,$(CHECK_CASES)) $(IDLE_POWER_CASE)

$(BROKEN_DIR)/pin_edge.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) pin-edge $< $@ --pin 's_axis_tdata[5]'

$(BROKEN_DIR)/pin_inside.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) pin-inside $< $@ --pin 's_axis_tdata[5]' --inset 10

$(BROKEN_DIR)/flipped_macro.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) flip-macro $< $@ --macro 'g_engine\[0\].u_engine.u_regfile.u_macro'

$(BROKEN_DIR)/spare_mix.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) drop-components $< $@ --components '^spare_c000_xor2x1_1$$'

# Without the first hundred clusters some registers lie far from any.
$(BROKEN_DIR)/spare_reach.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) drop-components $< $@ --components '^spare_c0[0-9][0-9]_'

# Four engines fewer leave the core well below its planned utilization.
$(BROKEN_DIR)/utilization.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) drop-components $< $@ --components '^g_engine\\\[[0-3]\\\]\.'

$(BROKEN_DIR)/store_channel.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) move-components $< $@ --components '^u_raw_store\.u_sram\.u_macro$$' --move 15.12 0

$(BROKEN_DIR)/store_gap.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) move-components $< $@ --components '^u_candidates\.u_sram\.u_macro$$' --move 0 -8.1

$(BROKEN_DIR)/regfile_slot.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) move-components $< $@ --components '^g_engine\\\[0\\\]\.u_engine\.u_regfile\.u_macro$$' --move -5.4 0

# Engine 4's registers moved south into the slots below its own.
$(BROKEN_DIR)/engine_share.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) move-components $< $@ --components '^g_engine\\\[4\\\]\.u_engine\.[a-z].*_(DFF|SDFF)' --move 0 -40

# The packer's registers moved west into the south engine slots.
$(BROKEN_DIR)/slot_density.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) move-components $< $@ --components '^u_packer\.' --move -60 0

$(BROKEN_DIR)/slvt.def: $(PLACED_DEF) tests/break_inputs.py
	$(BREAK) slvt-cells $< $@ --share 30

$(BROKEN_DIR)/cut_chain.v: $(PLACED_NETLIST) tests/break_inputs.py
	$(BREAK) cut-chain $< $@ --register '$(SCAN_CASE_REGISTER)'

$(BROKEN_DIR)/scan_enable.v: $(PLACED_NETLIST) tests/break_inputs.py
	$(BREAK) scan-enable $< $@ --register '$(SCAN_CASE_REGISTER)'

$(BROKEN_DIR)/no_reset.v: $(SYNTH_NETLIST) tests/break_inputs.py
	$(BREAK) drop-reset $< $@ --register '^u_output\.m_axis_tvalid\$$'

$(BROKEN_DIR)/no_awake_reset.v: $(SYNTH_NETLIST) tests/break_inputs.py
	$(BREAK) drop-reset $< $@ --register '^u_wake\.awake\$$'

$(BROKEN_DIR)/no_awake_reset_placed.v: $(PLACED_NETLIST) tests/break_inputs.py
	$(BREAK) drop-reset $< $@ --register '^u_wake\.awake\$$'

# These cases simulate through a make of their own, so the cell models are made
# here first. Two makes that write the list at once would spoil it.
test-check-scan-trace test-check-scan-shift test-check-scan-gates test-check-xcheck test-check-xcheck-awake: $(CELL_MODELS)

test-check-floorplan-pin-edge: $(BROKEN_DIR)/pin_edge.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 's_axis_tdata[5] on the east edge, planned west' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-pin-inside: $(BROKEN_DIR)/pin_inside.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 's_axis_tdata[5] 10.00 um inside the west edge' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-macro: $(BROKEN_DIR)/flipped_macro.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  macros     engine 0 regfile pins face east' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-spare-mix: $(BROKEN_DIR)/spare_mix.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'c000 (10 gates, 1 ties, lacks XOR2x1_ASAP7_75t_L)' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-spare-reach: $(BROKEN_DIR)/spare_reach.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  spares     every register within' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-utilization: $(BROKEN_DIR)/utilization.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  outline    utilization' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-store-channel: $(BROKEN_DIR)/store_channel.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  macros     raw store' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-store-gap: $(BROKEN_DIR)/store_gap.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  pins       east pins centred' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-regfile-slot: $(BROKEN_DIR)/regfile_slot.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  macros     engine 0 regfile: slot 0' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-engine-share: $(BROKEN_DIR)/engine_share.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  columns    share of each engine' -- \
	  python3 scripts/check_floorplan.py $<

test-check-floorplan-slot-density: $(BROKEN_DIR)/slot_density.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'FAIL  columns    placed density' -- \
	  python3 scripts/check_floorplan.py $<

test-check-slvt: $(BROKEN_DIR)/slvt.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'SLVT SHARE FAIL' -- \
	  python3 scripts/slvt_share.py $< --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)

# The trace stops a chain cut at a scan input before any simulation. A flop that
# captures instead of shifting is only seen by the simulation.
test-check-scan-trace: $(BROKEN_DIR)/cut_chain.v
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'which reaches no scan input and no scan_out' -- \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_DIR=$(BROKEN_DIR)/scan_trace

test-check-scan-shift: $(BROKEN_DIR)/scan_enable.v
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'SCAN SHIFT FAIL' $(BROKEN_DIR)/scan_shift/shift.log -- \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_DIR=$(BROKEN_DIR)/scan_shift

# With awake left unknown the core's gates cannot be shown closed before shift.
test-check-scan-gates: $(BROKEN_DIR)/no_awake_reset_placed.v
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log "the core's root gates are not closed before shift" $(BROKEN_DIR)/scan_gates/shift.log -- \
	  $(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_DIR=$(BROKEN_DIR)/scan_gates

test-check-xcheck-awake: $(BROKEN_DIR)/no_awake_reset.v
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'awake is unknown' $(BROKEN_DIR)/xcheck_awake/netlist.log -- \
	  $(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$< XCHECK_DIR=$(BROKEN_DIR)/xcheck_awake

test-check-xcheck: $(BROKEN_DIR)/no_reset.v
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'm_axis_tvalid is unknown' $(BROKEN_DIR)/xcheck/netlist.log -- \
	  $(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$< XCHECK_DIR=$(BROKEN_DIR)/xcheck

# The reset cases patch a copy of rtl/ or of the constraints under build/.
RESET_CASE_DIR = $(RESET_CHECKS_DIR)/cases

# $(call reset_case_copy,CASE,FOLDER,PATCH): FOLDER copied into the case's folder, with the patch applied
reset_case_copy = rm -rf $(RESET_CASE_DIR)/$(1) && mkdir -p $(RESET_CASE_DIR)/$(1) && cp -r $(2) $(RESET_CASE_DIR)/$(1)/ \
  && ( cd $(RESET_CASE_DIR)/$(1) && GIT_CEILING_DIRECTORIES=$$(realpath ..) git apply -p1 $(abspath $(3)) ) \
  || { echo "test-check-$(1): $(3) does not apply to $(2)/"; exit 1; }

test-check-reset-loads:
	@$(call reset_case_copy,reset-loads,rtl,tests/cases/checks/reset_load.patch)
	@$(EXPECT_FAILURE) $(RESET_CASE_DIR)/$@.log 'VIOLATION u_ring.u_count_transfer.update_frames' -- \
	  $(MAKE) --no-print-directory reset-loads-check RESET_LOADS_RTL_DIR=$(RESET_CASE_DIR)/reset-loads/rtl \
	  RESET_LOADS_DIR=$(RESET_CASE_DIR)/reset-loads/out

test-check-reset-bounds: $(SYNTH_NETLIST)
	@$(call reset_case_copy,reset-bounds,constraints,tests/cases/checks/reset_bound.patch)
	@$(EXPECT_FAILURE) $(RESET_CASE_DIR)/$@.log 'FAIL ring_rst_n -> u_ring_reset_in_core' -- \
	  $(MAKE) --no-print-directory reset-bounds-check RESET_BOUNDS_SDC=$(RESET_CASE_DIR)/reset-bounds/constraints/fbc.sdc \
	  RESET_BOUNDS_DIR=$(RESET_CASE_DIR)/reset-bounds/out -o $(SYNTH_NETLIST)

# SYNTHESIS

.PHONY: synth
synth: $(SYNTH_NETLIST)
	@python3 scripts/cell_report.py $(SYNTH_NETLIST) $$(cat $(SYNTH_DIR)/liberty.txt) > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	$(MAKE) equiv-run EQUIV_NETLIST=$(SYNTH_NETLIST) EQUIV_SCAN=0

.PHONY: early-synth
early-synth: $(SYNTH_NETLIST)
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early-synth$(GRADE_SUFFIX)

# SIGN-OFF
# Every check of the sign-off command, from the routed layout, under each
# grade's configuration in CHECK_GRADES, then the checks that the command does
# not make. The views are written first, so that sign-off compares the
# committed ones with this layout's. Every grade runs, and the target fails at
# the end, naming the grades whose sign-off failed.
FINAL_DEF ?= $(PNR_DIR)/final.def

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views
	@failed=; \
	for grade in $(CHECK_GRADES); do \
	  echo "signoff: grade $$grade"; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$grade.toml --out $(SIGNOFF_DIR)/$$grade \
	    || failed="$$failed $$grade"; \
	done; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every grade passed ($(CHECK_GRADES)) and the own checks passed"

# The release bars on the same build, for each grade in a folder of its own.
.PHONY: release
release: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) views
	@failed=; \
	for grade in $(CHECK_GRADES); do \
	  echo "release: grade $$grade"; \
	  signoff run -j $(SIGNOFF_JOBS) signoff/$$grade.toml --release --out $(SIGNOFF_DIR)/release-$$grade \
	    || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAIL:$$failed"; exit 1; fi; \
	echo "release: every grade passed ($(CHECK_GRADES))"

# What the sign-off command does not measure: floorplan rules, SLVT share,
# clock skew and insertion delay, scan shift through every chain on the final
# netlist, the engine-count range, the lockstep against release 1.3, the reset
# loads, and for each grade at its period the reset bounds, the
# four-state reset check, the seven-engine bench, the core sleep checker on
# both netlists, the idle power ratio, the wake paths and the committed views. Each grade's
# checks all run, and the target fails at the end, naming those that failed.
.PHONY: own-checks
own-checks: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF)
	python3 scripts/slvt_share.py $(FINAL_DEF) --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)
	$(MAKE) layout
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) test-elab
	$(MAKE) lockstep-eco LOCKSTEP_JOBS=4
	$(MAKE) lockstep-eco-fault LOCKSTEP_JOBS=4
	$(MAKE) reset-loads-check
	@failed=; \
	for grade in $(CHECK_GRADES); do \
	  echo "own-checks: grade $$grade"; \
	  $(MAKE) reset-bounds-check GRADE=$$grade || failed="$$failed reset-bounds@$$grade"; \
	  $(MAKE) xcheck GRADE=$$grade || failed="$$failed xcheck@$$grade"; \
	  $(MAKE) test-engines7 GRADE=$$grade || failed="$$failed test-engines7@$$grade"; \
	  $(MAKE) sleep-netlists SLEEP_NETLISTS="$(SYNTH_NETLIST) $(FINAL_NETLIST)" GRADE=$$grade \
	    || failed="$$failed sleep-netlists@$$grade"; \
	  $(MAKE) idle-power POWER_SPEF=$(PNR_DIR)/final.spef GRADE=$$grade || failed="$$failed idle-power@$$grade"; \
	  $(MAKE) wake-paths-grade GRADE=$$grade || failed="$$failed wake-paths@$$grade"; \
	  $(MAKE) views-check-grade GRADE=$$grade || failed="$$failed views-check@$$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: every grade passed ($(CHECK_GRADES))"

# RESET CHECKS
# Every flop that an asynchronously asserted reset reaches must be cleared by
# it, on the RTL. On the synthesized netlist, each reset port's assertion must
# reach the clear pins of its synchronizers within one period of their own
# clock, at GRADE's period.
RESET_CHECKS_DIR = build/reset_checks
RESET_LOADS_RTL_DIR ?= rtl
RESET_LOADS_DIR ?= $(RESET_CHECKS_DIR)/loads
RESET_BOUNDS_NETLIST ?= $(SYNTH_NETLIST)
RESET_BOUNDS_LIBERTY ?= $(SYNTH_DIR)/liberty.txt
RESET_BOUNDS_SDC ?= constraints/fbc.sdc
RESET_BOUNDS_DIR ?= $(RESET_CHECKS_DIR)
RESET_BOUNDS_LOG = $(RESET_BOUNDS_DIR)/bounds$(GRADE_SUFFIX).log
STA ?= sta

.PHONY: reset-loads-check reset-bounds-check
reset-loads-check:
	@mkdir -p $(RESET_LOADS_DIR)
	@timeout $(CHECK_TIMEOUT) python3 scripts/check_reset_loads.py --rtl $(wildcard $(RESET_LOADS_RTL_DIR)/*.sv) \
	  --liberty $(CHECK_LIBERTY) --threads $(CHECK_THREADS) --out $(RESET_LOADS_DIR) > $(RESET_LOADS_DIR)/report.txt 2>&1; status=$$?; \
	  cat $(RESET_LOADS_DIR)/report.txt; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET LOADS PASS' $(RESET_LOADS_DIR)/report.txt; then \
	    echo "reset-loads-check: FAIL (exit $$status) on $(RESET_LOADS_RTL_DIR), see $(RESET_LOADS_DIR)/report.txt"; exit 1; \
	  fi

reset-bounds-check: $(RESET_BOUNDS_NETLIST)
	@mkdir -p $(RESET_BOUNDS_DIR)
	@RESET_LIBERTY="$$(cat $(RESET_BOUNDS_LIBERTY))" RESET_NETLIST=$(RESET_BOUNDS_NETLIST) RESET_SDC=$(RESET_BOUNDS_SDC) \
	  RESET_PERIOD_PS=$(GRADE_PERIOD_PS) RESET_REPORT=$(RESET_BOUNDS_DIR)/bounds$(GRADE_SUFFIX).txt \
	  timeout $(CHECK_TIMEOUT) $(STA) -no_init -exit -threads $(CHECK_THREADS) scripts/reset_bounds.tcl > $(RESET_BOUNDS_LOG) 2>&1; status=$$?; \
	  grep '^reset bounds:\|^RESET BOUNDS' $(RESET_BOUNDS_LOG) || grep -v '^Warning' $(RESET_BOUNDS_LOG) | tail -n 5; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET BOUNDS PASS' $(RESET_BOUNDS_LOG); then \
	    echo "reset-bounds-check: FAIL (exit $$status) on $(RESET_BOUNDS_SDC), see $(RESET_BOUNDS_LOG)"; exit 1; \
	  fi

# MODEL

.PHONY: model-test
model-test:
	python3 -B -m pytest -q -p no:cacheprovider tests/test_model.py

# WAKE ENABLE PATHS
# The worst paths into the enables of the core's root gates at both corners,
# from s_axis_tvalid and from any start, on the final layout, at each grade's
# period (wake-paths-grade: at GRADE's alone).
WAKE_PATHS = wake_paths$(GRADE_SUFFIX)

.PHONY: wake-paths wake-paths-grade
wake-paths:
	@for grade in $(CHECK_GRADES); do $(MAKE) --no-print-directory wake-paths-grade GRADE=$$grade || exit 1; done

WAKE_PNR_DIR ?= $(PNR_DIR)

wake-paths-grade: $(WAKE_PNR_DIR)/final.odb
	@FLOW_IN=$(WAKE_PNR_DIR)/final.odb WAKE_SPEF=$(WAKE_PNR_DIR)/final.spef FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) \
	  FLOW_REPORTS=$(WAKE_PNR_DIR)/reports WAKE_REPORT=$(WAKE_PATHS).rpt \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/wake_paths.tcl > $(WAKE_PNR_DIR)/$(WAKE_PATHS).log 2>&1 \
	  || { tail -n 20 $(WAKE_PNR_DIR)/$(WAKE_PATHS).log; exit 1; }
	@echo "wake paths of grade $(GRADE) at $(GRADE_PERIOD_PS) ps: $(WAKE_PNR_DIR)/$(WAKE_PATHS).log"
	@grep '^wake:' $(WAKE_PNR_DIR)/$(WAKE_PATHS).log

# PIN TABLE
# The integration notes include the pin table of the final layout.
.PHONY: pin-table
pin-table: $(FINAL_DEF)
	python3 scripts/pin_table.py $(FINAL_DEF) > doc/pins.rst.new && mv doc/pins.rst.new doc/pins.rst

# HAND-OFF VIEWS
# GDS, abstract, timing models at SS and FF, netlist, parasitics and the
# constraints of both modes, from the final database. The abstract, the timing
# models and the constraints are committed in views/, where sign-off holds them
# to the build: make views-commit copies them there.
VIEW_DIR ?= build/views
# Another release's layout: VIEW_PNR_DIR and VIEW_GDS name its database and GDS.
VIEW_PNR_DIR ?= $(PNR_DIR)
VIEW_GDS ?= $(FINAL_GDS)
# The func constraints name the core period, so each grade has its own,
# GRADE_func.sdc, written at the grade's period. The timing models, the
# abstract and the shift constraints do not depend on it and are written at the
# layout grade's. Each session: name, period in ps, constraints file, log.
view_session = $(1):$(GRADE_PERIOD_PS.$(2)):$(3):$(1)$(if $(filter $(LAYOUT_GRADE),$(2)),,-$(2))
VIEW_SESSIONS = $(call view_session,slow,$(LAYOUT_GRADE),) $(call view_session,fast,$(LAYOUT_GRADE),) \
  $(foreach grade,$(GRADES),$(call view_session,func,$(grade),$(grade)_func.sdc)) \
  $(call view_session,shift,$(LAYOUT_GRADE),fbc_shift.sdc)
COMMITTED_VIEW_DIR ?= views
COMMITTED_VIEWS = fbc.lef fbc_slow.lib fbc_fast.lib $(foreach grade,$(GRADES),$(grade)_func.sdc) fbc_shift.sdc

.PHONY: views
views: $(VIEW_GDS) $(VIEW_PNR_DIR)/final.odb
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	@for run in $(VIEW_SESSIONS); do \
	  IFS=: read session period sdc log <<< "$$run"; \
	  echo "views: $$session at $$period ps$${sdc:+, $$sdc}"; \
	  VIEW_SESSION=$$session VIEW_SDC=$$sdc CLK_PERIOD_PS=$$period \
	  FLOW_IN=$(VIEW_PNR_DIR)/final.odb VIEW_SPEF=$(VIEW_PNR_DIR)/final.spef VIEW_DIR=$(VIEW_DIR) \
	  FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(VIEW_DIR) \
	    $(PNR) -no_init -exit -threads $(PNR_THREADS) flow/views.tcl > $(VIEW_DIR)/$$log.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/$$log.log; exit 1; }; \
	done
	cp $(VIEW_GDS) $(VIEW_DIR)/fbc.gds
	cp $(VIEW_PNR_DIR)/final.spef $(VIEW_DIR)/fbc.spef
	cd $(VIEW_DIR) && sha256sum fbc.gds fbc.v fbc.spef $(COMMITTED_VIEWS) > SHA256SUMS
	cat $(VIEW_DIR)/SHA256SUMS

.PHONY: views-commit
views-commit: views
	mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEW_DIR)/

# VIEWS CHECK
# The committed abstract against the final layout, and the committed timing
# models in an SoC top with two planes against the block's flat timing on its
# final parasitics, one corner a session. Both sides are timed at one grade's
# period, the block reading its constraints and the top its clock table at
# CLK_PERIOD_PS: make views-check checks each grade in CHECK_GRADES in a
# folder of its own, views-check-grade only GRADE.
CHECKED_VIEW_DIR ?= $(COMMITTED_VIEW_DIR)
VIEW_CHECK_DIR ?= build/views_check
VIEW_CHECK_GRADE_DIR = $(VIEW_CHECK_DIR)$(GRADE_SUFFIX)
VIEW_CHECK_TOP = tests/cases/views/soc_top.v
VIEW_TOLERANCE = 2.0

.PHONY: views-check views-check-grade
views-check:
	@for grade in $(CHECK_GRADES); do $(MAKE) --no-print-directory views-check-grade GRADE=$$grade || exit 1; done

views-check-grade: $(VIEW_PNR_DIR)/final.odb
	@echo "views check of grade $(GRADE) at $(GRADE_PERIOD_PS) ps in $(VIEW_CHECK_GRADE_DIR)"
	rm -rf $(VIEW_CHECK_GRADE_DIR)
	mkdir -p $(VIEW_CHECK_GRADE_DIR)
	python3 scripts/check_lef.py $(CHECKED_VIEW_DIR)/fbc.lef $(VIEW_PNR_DIR)/final.def --settings flow/settings.tcl
	python3 scripts/soc_top.py $(CHECKED_VIEW_DIR)/fbc.lef -o $(VIEW_CHECK_GRADE_DIR)/soc_top.v
	@diff -q $(VIEW_CHECK_TOP) $(VIEW_CHECK_GRADE_DIR)/soc_top.v \
	  || { echo "$(VIEW_CHECK_TOP) is stale: make views-soc-top"; exit 1; }
	@status=0; \
	for corner in slow fast; do \
	  PORT_DESIGN=block PORT_CORNER=$$corner FLOW_IN=$(VIEW_PNR_DIR)/final.odb PORT_SPEF=$(VIEW_PNR_DIR)/final.spef \
	  FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_REPORTS=$(VIEW_CHECK_GRADE_DIR) \
	  PORT_OUT=$(VIEW_CHECK_GRADE_DIR)/block_$$corner.txt \
	    $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/port_timing.tcl > $(VIEW_CHECK_GRADE_DIR)/block_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_CHECK_GRADE_DIR)/block_$$corner.log; exit 1; }; \
	  PORT_DESIGN=soc PORT_CORNER=$$corner PORT_VIEWS=$(CHECKED_VIEW_DIR) PORT_TOP=$(VIEW_CHECK_TOP) \
	  CLK_PERIOD_PS=$(GRADE_PERIOD_PS) FLOW_REPORTS=$(VIEW_CHECK_GRADE_DIR) PORT_OUT=$(VIEW_CHECK_GRADE_DIR)/soc_$$corner.txt \
	    $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/port_timing.tcl > $(VIEW_CHECK_GRADE_DIR)/soc_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_CHECK_GRADE_DIR)/soc_$$corner.log; exit 1; }; \
	  python3 scripts/compare_port_timing.py $(VIEW_CHECK_GRADE_DIR)/block_$$corner.txt \
	    $(VIEW_CHECK_GRADE_DIR)/soc_$$corner.txt --corner $$corner --tolerance $(VIEW_TOLERANCE) \
	    --summary $(VIEW_CHECK_GRADE_DIR)/summary_$$corner.txt || status=1; \
	done; \
	exit $$status

.PHONY: views-soc-top
views-soc-top:
	python3 scripts/soc_top.py $(COMMITTED_VIEW_DIR)/fbc.lef -o $(VIEW_CHECK_TOP)

# HAND-OFF POWER FIGURES
# The idle power check on the final layout and its parasitics, then its
# tables for the run record, for each grade in CHECK_GRADES at its period
# (power-figures-grade: GRADE alone). The tables are printed whatever the
# verdict, and the target fails if any grade fails.
.PHONY: power-figures power-figures-grade
power-figures:
	@status=0; \
	for grade in $(CHECK_GRADES); do $(MAKE) --no-print-directory power-figures-grade GRADE=$$grade || status=1; done; \
	exit $$status

power-figures-grade:
	@echo "power figures of grade $(GRADE) at $(GRADE_PERIOD_PS) ps, clk of $(GRADE_DESIGN) at $(CORE_PERIOD_NS) ns"
	$(MAKE) idle-power POWER_SPEF=$(PNR_DIR)/final.spef CHECK_THREADS=4 GRADE=$(GRADE); status=$$?; \
	  cat $(POWER_DIR)/figures.rst && exit $$status

# README PICTURE
# The routed layout drawn by the flow, reduced for the README.
.PHONY: readme-picture
readme-picture: $(FINAL_PICTURE)
	convert $(FINAL_PICTURE) -resize 600x -colors 64 PNG8:doc/images/layout.png

# LAYOUT TIMING
# Sign-off's timing checks on the layout, under GRADE's configuration, while
# working on closure.
.PHONY: layout-timing
layout-timing: $(FINAL_DEF) $(FINAL_GDS)
	signoff run -j $(SIGNOFF_JOBS) $(GRADE_CONFIG) --only slack,clocks,electrical --out $(SIGNOFF_DIR)/timing$(GRADE_SUFFIX)

# ENDPOINT CLASSES
# The worst setup endpoints of a stage at the slow corner and the layout
# grade's period, sorted into the classes of the speed-grade plan. The placed
# database is timed with ideal clocks and estimated wires, the final one with
# its tree and parasitics.
ENDPOINT_STAGE ?= final
ENDPOINT_COUNT ?= 400
ENDPOINT_DIR = $(PNR_DIR)/endpoints
ENDPOINT_SPEF.8_placed =
ENDPOINT_SPEF.final = $(PNR_DIR)/final.spef

.PHONY: endpoint-classes
endpoint-classes: $(PNR_DIR)/$(ENDPOINT_STAGE).odb
	@test "$(ENDPOINT_STAGE)" = 8_placed -o "$(ENDPOINT_STAGE)" = final || { echo "ENDPOINT_STAGE is 8_placed or final"; exit 1; }
	@mkdir -p $(ENDPOINT_DIR)
	@FLOW_IN=$< FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) FLOW_REPORTS=$(ENDPOINT_DIR) \
	  ENDPOINT_SPEF=$(ENDPOINT_SPEF.$(ENDPOINT_STAGE)) ENDPOINT_COUNT=$(ENDPOINT_COUNT) \
	  ENDPOINT_OUT=$(ENDPOINT_DIR)/$(ENDPOINT_STAGE).tsv \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/endpoint_report.tcl > $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).log 2>&1 \
	  || { tail -n 20 $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).log; exit 1; }
	python3 scripts/endpoint_classes.py $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).tsv | tee $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).txt

# STANDARD-CELL LEAKAGE
# At the typical and fast corners, from the final layout. The macros have a
# typical view only and are reported apart.
LEAKAGE_CORNERS = TT FF

.PHONY: leakage
leakage: $(FINAL_DEF)
	@mkdir -p $(PNR_REPORTS)
	@for corner in $(LEAKAGE_CORNERS); do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_DEF=$(FINAL_DEF) \
	    $(OPENROAD) -no_init -exit scripts/leakage.tcl > $(PNR_REPORTS)/leakage_$$corner.log 2>&1 \
	    || { tail -n 20 $(PNR_REPORTS)/leakage_$$corner.log; exit 1; }; \
	  grep '^leakage:' $(PNR_REPORTS)/leakage_$$corner.log || exit 1; \
	done

# EARLIER RELEASES
# Each release is built from its release commit, exported under build/ with
# its own build folder, by that commit's own targets: make signoff and make
# release for 1.0, 1.2 and 1.3 (for 1.3 both grades' sign-off, own checks and
# release bars), make eco-signoff and make eco-release for 1.1 (an ECO on the
# 1.0 database, so 1.0 and 1.1 share one export and run in sequence). An
# export is no git checkout, so its scripts list files by folder.
RELEASE_COMMIT.1.0 = 8cf6fec8ec89408a188e5505937904d065ee4f72
RELEASE_COMMIT.1.1 = 8cf6fec8ec89408a188e5505937904d065ee4f72
RELEASE_COMMIT.1.2 = c695b2dd781a41426909f434a38a9d0ff2e47865
RELEASE_COMMIT.1.3 = c107e486c9fe44ed22bbda4a488a0cf1818bb682
RELEASE_JOBS ?= 4
release_export_dir = build/releases/$(shell echo $(RELEASE_COMMIT.$(1)) | cut -c1-7)

define release_export
@git cat-file -e $(RELEASE_COMMIT.$(1))^{commit} || { echo "release commit $(RELEASE_COMMIT.$(1)) is not in this clone"; exit 1; }
@dir=$(call release_export_dir,$(1)); \
if [ -f $$dir/.commit ] && [ "$$(cat $$dir/.commit)" = $(RELEASE_COMMIT.$(1)) ]; then \
  echo "releases: $$dir holds $(RELEASE_COMMIT.$(1))"; \
else \
  rm -rf $$dir && mkdir -p $$dir && \
  git archive --format=tar $(RELEASE_COMMIT.$(1)) | tar -x -C $$dir && \
  echo $(RELEASE_COMMIT.$(1)) > $$dir/.commit && echo "releases: exported $(RELEASE_COMMIT.$(1)) to $$dir"; \
fi
endef

release_make = GIT_CEILING_DIRECTORIES=$(abspath build/releases) $(MAKE) --no-print-directory \
  -C $(call release_export_dir,$(1)) SIGNOFF_JOBS=$(RELEASE_JOBS)

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 releases
release-1.0:
	$(call release_export,1.0)
	$(call release_make,1.0) signoff
	$(call release_make,1.0) release

release-1.1:
	$(call release_export,1.1)
	$(call release_make,1.1) eco-signoff
	$(call release_make,1.1) eco-release

release-1.2:
	$(call release_export,1.2)
	$(call release_make,1.2) signoff
	$(call release_make,1.2) release

release-1.3:
	$(call release_export,1.3)
	$(call release_make,1.3) signoff
	$(call release_make,1.3) release

# RELEASE 1.4
# The standard part, from a clone of its release commit with the history, since
# its ECO's lockstep check reads release 1.3 from git. One build serves four
# steps side by side, each with its own log and verdict, so that a failing step
# (the base's release bars end on their listed mutants item) stops no other:
# the base's sign-off of both grades with its own checks, the base's release
# bars, the ECO's sign-off with its own checks, and the ECO's release bars. The
# release bars run one grade a make.
RELEASE_COMMIT.1.4 = 88a389563a57daab7d5b29a7364fd8c5e179a789
RELEASE_1.4_JOBS ?= 2
RELEASE_1.4_DIR = build/releases/88a3895
RELEASE_1.4_LOGS = $(abspath build/releases/logs-1.4)
# Each make writes its views again first, so that two makes writing one
# folder start RELEASE_1.4_GAP seconds apart. A sign-off run holds up to 7 GB,
# so at most RELEASE_1.4_PARALLEL makes run at once. RELEASE_1.4_STEPS can name
# a subset to run again; the verdicts read every step's last status.
RELEASE_1.4_ALL_STEPS = signoff eco-signoff release@fbc eco-release@fbc release@fbc-1g25 eco-release@fbc-1g25
RELEASE_1.4_STEPS ?= $(RELEASE_1.4_ALL_STEPS)
RELEASE_1.4_GAP ?= 100
RELEASE_1.4_PARALLEL ?= 4
release_1.4_make = $(MAKE) --no-print-directory -C $(RELEASE_1.4_DIR) SIGNOFF_JOBS=$(RELEASE_1.4_JOBS)

.PHONY: release-1.4
release-1.4:
	@git cat-file -e $(RELEASE_COMMIT.1.4)^{commit} || { echo "release commit $(RELEASE_COMMIT.1.4) is not in this clone"; exit 1; }
	@if [ "$$(git -C $(RELEASE_1.4_DIR) rev-parse HEAD 2> /dev/null)" = $(RELEASE_COMMIT.1.4) ] \
	    && [ -z "$$(git -C $(RELEASE_1.4_DIR) status --porcelain --untracked-files=no)" ]; then \
	  echo "releases: $(RELEASE_1.4_DIR) holds $(RELEASE_COMMIT.1.4)"; \
	else \
	  rm -rf $(RELEASE_1.4_DIR) && git clone -q --no-checkout . $(RELEASE_1.4_DIR) && \
	  git -C $(RELEASE_1.4_DIR) checkout -q --detach $(RELEASE_COMMIT.1.4) && \
	  echo "releases: cloned $(RELEASE_COMMIT.1.4) to $(RELEASE_1.4_DIR)"; \
	fi
	@mkdir -p $(RELEASE_1.4_LOGS)
	@echo "release-1.4: build of base and ECO, log $(RELEASE_1.4_LOGS)/build.log"
	@$(release_1.4_make) layout views eco-synth eco-layout eco-views > $(RELEASE_1.4_LOGS)/build.log 2>&1 \
	  || { tail -n 20 $(RELEASE_1.4_LOGS)/build.log; echo "release-1.4: FAIL: build"; exit 1; }
	@echo "release-1.4: $(words $(RELEASE_1.4_STEPS)) makes, $(RELEASE_1.4_PARALLEL) at a time at -j $(RELEASE_1.4_JOBS): $(RELEASE_1.4_STEPS)"
	@for step in $(RELEASE_1.4_STEPS); do \
	  while [ $$(jobs -rp | wc -l) -ge $(RELEASE_1.4_PARALLEL) ]; do sleep 10; done; \
	  rm -f $(RELEASE_1.4_LOGS)/$$step.log $(RELEASE_1.4_LOGS)/$$step.status; \
	  target=$${step%@*}; grades=; \
	  case $$step in *@*) grades="CHECK_GRADES=$${step#*@}";; esac; \
	  ( start=$$(date +%s); \
	    $(release_1.4_make) $$target $$grades > $(RELEASE_1.4_LOGS)/$$step.log 2>&1; \
	    echo "$$? $$(( $$(date +%s) - start ))" > $(RELEASE_1.4_LOGS)/$$step.status ) & \
	  sleep $(RELEASE_1.4_GAP); \
	done; wait
	@failed=; \
	for verdict in "base sign-off:signoff" "base release bars:release@fbc release@fbc-1g25" \
	    "ECO sign-off:eco-signoff" "ECO release bars:eco-release@fbc eco-release@fbc-1g25"; do \
	  name=$${verdict%%:*}; status=PASS; \
	  for step in $${verdict#*:}; do \
	    code=none; seconds=none; read code seconds < $(RELEASE_1.4_LOGS)/$$step.status 2> /dev/null; \
	    grep -h '^SIGNOFF \(PASS\|FAIL\)\|^[a-z-]*: \(FAIL\|every grade\)' $(RELEASE_1.4_LOGS)/$$step.log | sed "s|^|  $$step: |"; \
	    echo "  $$step: exit $$code after $$seconds s"; \
	    [ "$$code" = 0 ] || status=FAIL; \
	  done; \
	  echo "release-1.4: $$name: $$status"; \
	  [ $$status = PASS ] || failed="$$failed, $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "release-1.4: FAIL:$${failed#,}"; exit 1; fi; \
	echo "release-1.4: every step passed"

releases:
	$(MAKE) --no-print-directory release-1.0
	$(MAKE) --no-print-directory release-1.1
	$(MAKE) --no-print-directory release-1.2
	$(MAKE) --no-print-directory release-1.3
	$(MAKE) --no-print-directory release-1.4

# SPARE INVENTORY
# The integration notes list every spare of the layout by kind and place.
.PHONY: spare-inventory
spare-inventory: $(FINAL_DEF)
	python3 scripts/spare_inventory.py $< --title "Spare cells of the compact derivative" > doc/spares.rst.new
	mv doc/spares.rst.new doc/spares.rst

.PHONY: clean
clean:
	rm -rf build/synth build/pnr build/signoff
