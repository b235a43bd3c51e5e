SHELL := /bin/bash
.DEFAULT_GOAL := test

# Empty keeps the RTL's engine count. Set it only to compare sizes.
NUM_ENGINES ?=
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/fbc.sdc
UNITS := fbc_input fbc_dpcm fbc_raw_store fbc_engine fbc_candidates fbc_decide fbc_packer fbc_output fbc_ring
UNIT_ENGINES := 5 6 7

SIGNOFF_CONFIG := signoff/fbc.toml
SIGNOFF_DIR := build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_CONFIG)

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef $(PLATFORM_LEF)/fakeram7_64x256.lef
SLVT_LIMIT = 25

# Tool commands, synthesis and equivalence
include tools/tools.mk

# Floorplan, scan, placement and the placed database
include flow/flow.mk

# Own checks: four-state reset, engine count range, scan shift and idle power
include tools/checks.mk

# The floorplan reads the netlist by content, so make must build it first.
$(PNR_DIR)/1_floorplan.key: $(SYNTH_NETLIST)

# CHECKS ON EVERY LANDING

.PHONY: test
test: model-test bench place equiv early floorplan-check slvt-check

.PHONY: bench
bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/bench

# The last netlist of the flow has stitched chains, so its scan outputs are
# left out of the comparison.
.PHONY: equiv
equiv: $(PLACED_NETLIST)
	$(MAKE) equiv-run EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_SCAN=1

.PHONY: early
early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)/early

.PHONY: floorplan-check
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)

.PHONY: slvt-check
slvt-check: $(PLACED_DEF)
	python3 scripts/slvt_share.py $(PLACED_DEF) --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)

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
	$(SIGNOFF) --early $(SYNTH_NETLIST) --out $(SIGNOFF_DIR)/early-synth

# SIGN-OFF
# Every check of the sign-off command, from the routed layout, then the
# checks that the command does not make.
FINAL_DEF ?= build/pnr/final.def
FINAL_GDS ?= build/pnr/final.gds

.PHONY: signoff
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	$(SIGNOFF) --out $(SIGNOFF_DIR)/fbc
	$(MAKE) own-checks

# What the sign-off command does not measure: floorplan rules, SLVT share,
# clock skew and insertion delay, scan shift through every chain on the final
# netlist, the four-state reset check, the engine-count range, the
# seven-engine bench and the idle power ratio.
.PHONY: own-checks
own-checks: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF)
	python3 scripts/slvt_share.py $(FINAL_DEF) --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)
	$(MAKE) layout
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck test-elab test-engines7
	$(MAKE) idle-power POWER_SPEF=$(PNR_DIR)/final.spef

# MODEL

.PHONY: model-test
model-test:
	python3 -B -m pytest -q -p no:cacheprovider tests/test_model.py

# HAND-OFF VIEWS
# GDS, abstract, timing models at SS and FF, netlist, parasitics and the
# functional constraints, from the final database, one corner a session.
VIEW_DIR = build/views
VIEW_RUN = FLOW_IN=$(PNR_DIR)/final.odb VIEW_SPEF=$(PNR_DIR)/final.spef VIEW_DIR=$(VIEW_DIR) \
  FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(VIEW_DIR) $(PNR) -no_init -exit -threads 4 flow/views.tcl

.PHONY: views
views: $(FINAL_GDS) $(PNR_DIR)/final.odb
	mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow $(VIEW_RUN) > $(VIEW_DIR)/slow.log 2>&1 || { tail $(VIEW_DIR)/slow.log; exit 1; }
	VIEW_CORNER=fast $(VIEW_RUN) > $(VIEW_DIR)/fast.log 2>&1 || { tail $(VIEW_DIR)/fast.log; exit 1; }
	cp $(FINAL_GDS) $(VIEW_DIR)/fbc.gds
	cp $(PNR_DIR)/final.spef $(VIEW_DIR)/fbc.spef
	ls -l $(VIEW_DIR)

# HAND-OFF POWER FIGURES
# The idle power check on the final layout and its parasitics, then its
# tables for the run record. The tables are printed whatever the verdict.
.PHONY: power-figures
power-figures:
	$(MAKE) idle-power POWER_SPEF=$(PNR_DIR)/final.spef CHECK_THREADS=4; status=$$?; \
	  cat $(POWER_DIR)/figures.rst && exit $$status

# README PICTURE
# The routed layout drawn by the flow, reduced for the README.
.PHONY: readme-picture
readme-picture: $(FINAL_PICTURE)
	convert $(FINAL_PICTURE) -resize 600x -colors 64 PNG8:doc/images/layout.png

.PHONY: clean
clean:
	rm -rf build/synth build/pnr build/signoff
