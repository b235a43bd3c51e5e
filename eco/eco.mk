# RELEASE 1.4: STOP_ON_ERROR AS A METAL-ONLY ECO
# The base's sources, scripts and database stay as they are. The RTL and bench
# change is one patch, applied to a copy of rtl/, tb/ and the design files;
# the ECO maps the changed logic onto spare cells of the routed base.
ECO_NAME = eco2
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/stop_on_error.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_DESIGNS = $(ECO_DESIGN) $(ECO_DIR)/design-1g25.json
ECO_SOURCES = $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)
ECO_GRADE_CONFIG = signoff/$(GRADE)-$(ECO_NAME).toml

# PATCHED COPY

$(ECO_DESIGNS) &: $(ECO_PATCH) design.json design-1g25.json $(ECO_SOURCES) eco/source_paths.py
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json design-1g25.json $(ECO_SRC)/
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@for design in design.json design-1g25.json; do \
	  python3 eco/source_paths.py $(ECO_SRC)/$$design $(ECO_SRC) > $(ECO_DIR)/$$design.new \
	    && mv $(ECO_DIR)/$$design.new $(ECO_DIR)/$$design || exit 1; \
	done

.PHONY: eco-source
eco-source: $(ECO_DESIGNS)

# A step runs again only when the content of its inputs changes: its key hashes
# the tools' versions and its inputs, and is rewritten only when the hash differs.
define eco_key
$(1): FORCE $(2)
	@mkdir -p $$(dir $$@)
	@set -o pipefail; { $$(SYNTH) --version 2>&1 | head -n 1; $$(PNR) -version 2>&1 | head -n 1; \
	   sha256sum $(2) | cut -c1-64; } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# Checks that run in an inner make take the patched RTL or the ECO's files as
# their inputs (ECO_CHECKING=1). There the steps below are not defined, so that
# no key is taken again with the copy's files, which would rebuild the base's
# synthesis or layout from them.
ifdef ECO_CHECKING
$(ECO_DIR)/synth/fbc.v $(ECO_DIR)/pnr/final.odb $(ECO_DIR)/pnr/final.def $(ECO_DIR)/pnr/final.v $(ECO_DIR)/pnr/final.gds \
  $(ECO_DIR)/pnr/final.spef:
	@test -f $@ || { echo "$@ is missing: make eco-layout first"; exit 1; }
else

# SYNTHESIS OF THE PATCHED COPY
# The base's script at the layout's period, so registers keep the names that
# the plan and the equivalence proof pair.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/fbc.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

ifndef ECO_INNER
$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory ECO_INNER=1 SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" $(ECO_SYNTH)
endif

# PLAN
# The logic that the base lacks, cut at base nets of the same function: the
# new register's next state, and a term spliced into each changed next state.
# It is mapped onto the spare gates' masters alone, and each mapped cell and
# new register takes a spare of the routed base: a flop of the same clock
# first, then gates, each the nearest free one.
ECO_PLAN_DIR = $(ECO_DIR)/plan
ECO_PLAN = $(ECO_PLAN_DIR)/edits.tcl
ECO_SPARE_GATES = $(shell $(call settings_value,spares(gates)))
ECO_SPARE_FLOP = $(shell $(call settings_value,spares(flop)))
settings_value = tclsh <<< 'source flow/settings.tcl; puts $$$(1)' 2>/dev/null | tr -s ' \n' ' '
ECO_CUT_INPUTS = eco/plan.py eco/netlist.py $(ECO_SYNTH) $(PNR_DIR)/final.v

$(eval $(call eco_key,$(ECO_PLAN_DIR)/cut.key,$(ECO_CUT_INPUTS)))

$(ECO_PLAN_DIR)/plan.json $(ECO_PLAN_DIR)/patch.v &: $(ECO_PLAN_DIR)/cut.key
	@echo "eco: the patch, cut at base nets"
	@python3 eco/plan.py cut --old $(PNR_DIR)/final.v --new $(ECO_SYNTH) --liberty $(SYNTH_DIR)/liberty.txt \
	  --cache $(ECO_PLAN_DIR)/cells.pickle --verilog $(ECO_PLAN_DIR)/patch.v --plan $(ECO_PLAN_DIR)/plan.json \
	  > $(ECO_PLAN_DIR)/cut.log 2>&1 || { tail -n 30 $(ECO_PLAN_DIR)/cut.log; exit 1; }
	@tail -n 1 $(ECO_PLAN_DIR)/cut.log

$(eval $(call eco_key,$(ECO_PLAN_DIR)/map.key,$(ECO_PLAN_DIR)/patch.v tools/spare_map.tcl flow/settings.tcl))

$(ECO_PLAN_DIR)/mapped.v: $(ECO_PLAN_DIR)/map.key
	@echo "eco: the patch on the spare gates' masters"
	@$(SYNTH) tools/spare_map.tcl $(ECO_PLAN_DIR)/patch.v $@.new $(ECO_SPARE_GATES) > $(ECO_PLAN_DIR)/map.log 2>&1 \
	  || { tail -n 30 $(ECO_PLAN_DIR)/map.log; exit 1; }
	@mv $@.new $@

$(eval $(call eco_key,$(ECO_PLAN_DIR)/assign.key,eco/plan.py $(ECO_PLAN_DIR)/mapped.v $(ECO_PLAN_DIR)/plan.json $(PNR_DIR)/final.def))

$(ECO_PLAN): $(ECO_PLAN_DIR)/assign.key
	@echo "eco: spares for the patch"
	@python3 eco/plan.py assign --old $(PNR_DIR)/final.v --new $(ECO_SYNTH) --def $(PNR_DIR)/final.def \
	  --liberty $(SYNTH_DIR)/liberty.txt --cache $(ECO_PLAN_DIR)/cells.pickle --plan $(ECO_PLAN_DIR)/plan.json \
	  --mapped $(ECO_PLAN_DIR)/mapped.v --flop $(ECO_SPARE_FLOP) --tcl $@.new --summary $(ECO_PLAN_DIR)/spares.json \
	  > $(ECO_PLAN_DIR)/assign.log 2>&1 || { tail -n 30 $(ECO_PLAN_DIR)/assign.log; exit 1; }
	@mv $@.new $@

.PHONY: eco-plan
eco-plan: $(ECO_PLAN)

# LAYOUT
# The edits on the routed base: ties lifted from the spares taken and their
# pins connected, the touched nets routed again, then extraction, netlist and
# GDS. No cell is added, removed, moved or resized.
ECO_PNR = $(ECO_DIR)/pnr
ECO_REPORTS = $(ECO_PNR)/reports
ECO_LAYOUT_INPUTS = flow/load.tcl flow/settings.tcl $(PNR_SDC) $(PNR_HOOKS)

# name, script, input database, other inputs
define eco_stage
$(eval $(call eco_key,$(ECO_PNR)/$(1).key,$(2) $(3) $(ECO_LAYOUT_INPUTS) $(4)))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).key
	@mkdir -p $(ECO_REPORTS)
	@echo "eco: $(1)"
	@start=$$$$(date +%s); \
	FLOW_IN=$(3) FLOW_OUT=$(ECO_PNR)/$(1) FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(ECO_REPORTS) ECO_PLAN=$(ECO_PLAN) \
	  CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) $(2) > $(ECO_PNR)/$(1).log 2>&1 \
	  || { rm -f $(ECO_PNR)/$(1).odb; tail -n 20 $(ECO_PNR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_PNR)/runtimes.txt
endef

$(eval $(call eco_stage,edit,eco/edit.tcl,$(PNR_DIR)/final.odb,$(ECO_PLAN)))
$(eval $(call eco_stage,final,eco/finish.tcl,$(ECO_PNR)/edit.odb,flow/outputs.tcl flow/gds.py))

$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.gds $(ECO_PNR)/final.spef: $(ECO_PNR)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run the ECO's final stage again"; exit 1; }

.PHONY: eco-layout
eco-layout: $(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.gds

endif

# LOWER SUPPLY LAYERS
# The grid's wires on M1 to M7 share those layers with signal routes, so
# [frozen] cannot hold them; they are compared here. M8 and M9 are held by
# sign-off.
.PHONY: eco-supply-check
eco-supply-check: $(ECO_PNR)/final.def
	python3 scripts/compare_supply.py $(PNR_DIR)/final.def $(ECO_PNR)/final.def

$(BROKEN_DIR)/no_strap.def: $(PNR_DIR)/final.def tests/break_inputs.py
	$(BREAK) drop-strap $< $@ --layer M5

.PHONY: test-check-supply-strap
test-check-supply-strap: $(BROKEN_DIR)/no_strap.def $(ECO_PNR)/final.def
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'SUPPLY COMPARE FAIL: 1 supply nets differ' -- \
	  python3 scripts/compare_supply.py $< $(ECO_PNR)/final.def

# EQUIVALENCE
# The ECO netlist against the patched RTL, with the patched synthesis' stages
# as hints; scan outputs leave both. The proof reads a copy in which each spare
# flop that the ECO took bears the name of the register that it implements
# (eco/pair_registers.py), since the layout keeps the spare's name. The inner
# make names the base's netlist for the layout, so that the base keeps its keys.
# make test-check-eco-equiv gives the proof a copy in which the flop that the
# ECO took holds its value for ever (the ECO's register undone), and the proof
# must fail on it.
ECO_EQUIV_SOURCE ?= $(ECO_PNR)/final.v
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv
ECO_EQUIV_NETLIST = $(ECO_EQUIV_DIR)_netlist/final.v

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_SOURCE) $(ECO_SYNTH)
	@mkdir -p $(dir $(ECO_EQUIV_NETLIST))
	@python3 eco/pair_registers.py $(ECO_PLAN_DIR)/spares.json $(ECO_SYNTH) $(ECO_EQUIV_SOURCE) $(ECO_EQUIV_NETLIST)
	@$(MAKE) --no-print-directory ECO_INNER=1 ECO_CHECKING=1 equiv-run SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" \
	  PNR_NETLIST=$(SYNTH_NETLIST) EQUIV_NETLIST=$(ECO_EQUIV_NETLIST) EQUIV_SCAN=1 EQUIV_DIR=$(ECO_EQUIV_DIR)

ECO_TAKEN_FLOP = $(shell python3 -c 'import json; print(json.load(open("$(ECO_PLAN_DIR)/spares.json"))["flops"][0]["spare"])' 2>/dev/null)

$(BROKEN_DIR)/eco_flop_held.v: $(ECO_PNR)/final.v tests/break_inputs.py
	@test -n "$(ECO_TAKEN_FLOP)" || { echo "no taken spare flop in $(ECO_PLAN_DIR)/spares.json"; exit 1; }
	$(BREAK) drop-reset $< $@ --register '^$(ECO_TAKEN_FLOP)$$'

.PHONY: test-check-eco-equiv
test-check-eco-equiv: $(BROKEN_DIR)/eco_flop_held.v $(ECO_SYNTH)
	@CASE_TIMEOUT=1800 $(EXPECT_FAILURE) $(BROKEN_DIR)/$@.log 'EQUIVALENCE FAIL: ' -- \
	  $(MAKE) --no-print-directory eco-equiv ECO_EQUIV_SOURCE=$< ECO_EQUIV_DIR=$(BROKEN_DIR)/eco_equiv

# HAND-OFF VIEWS OF 1.4
# Written by the base's recipe from the ECO's database. The committed copies
# are in views/, the hand-off of release 1.4.
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_VIEW_OPTIONS = VIEW_PNR_DIR=$(ECO_PNR) VIEW_GDS=$(ECO_PNR)/final.gds VIEW_DIR=$(ECO_VIEW_DIR) COMMITTED_VIEW_DIR=views

.PHONY: eco-views eco-views-commit
eco-views: eco-layout
	@$(MAKE) --no-print-directory views ECO_CHECKING=1 $(ECO_VIEW_OPTIONS)

eco-views-commit: eco-views
	cp $(addprefix $(ECO_VIEW_DIR)/,$(COMMITTED_VIEWS)) views/

# SIGN-OFF OF 1.4
# Each grade's ECO configuration on the one ECO layout, then the own checks of
# both grades on it. Every grade runs, and the target fails at the end, naming
# what failed.
.PHONY: eco-signoff eco-release eco-bench eco-own-checks
eco-signoff: $(ECO_SYNTH) eco-layout eco-views
	@failed=; \
	for grade in $(CHECK_GRADES); do \
	  echo "eco-signoff: grade $$grade"; \
	  signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$$grade-$(ECO_NAME).toml \
	    --out $(SIGNOFF_DIR)/$$grade-$(ECO_NAME) || failed="$$failed $$grade"; \
	done; \
	$(MAKE) eco-own-checks || failed="$$failed eco-own-checks"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: FAIL:$$failed"; exit 1; fi; \
	echo "eco-signoff: every grade passed ($(CHECK_GRADES)) and the own checks passed"

eco-release: $(ECO_SYNTH) eco-layout eco-views
	@failed=; \
	for grade in $(CHECK_GRADES); do \
	  echo "eco-release: grade $$grade"; \
	  signoff run -j $(SIGNOFF_JOBS) signoff/$$grade-$(ECO_NAME).toml --release \
	    --out $(SIGNOFF_DIR)/release-$$grade-$(ECO_NAME) || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-release: FAIL:$$failed"; exit 1; fi; \
	echo "eco-release: every grade passed ($(CHECK_GRADES))"

eco-bench: $(ECO_DESIGNS)
	signoff run -j $(SIGNOFF_JOBS) $(ECO_GRADE_CONFIG) --only design,bench,coverage --out $(SIGNOFF_DIR)/$(GRADE)-$(ECO_NAME)-bench

# What the sign-off command does not measure, on the ECO layout: floorplan
# rules with the spares taken, SLVT share, the clock tree, scan shift through
# every chain, the lower supply layers, equivalence with the patched RTL, the
# lockstep against release 1.3, and for each grade the four-state reset check,
# the seven-engine bench, the core sleep checker on both netlists, the idle
# power ratio, the wake paths and the committed views.
ECO_CHECK_OPTIONS = ECO_CHECKING=1 CHECKS_DIR=$(ECO_DIR)/checks TB_DIR=$(ECO_SRC)/tb
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

eco-own-checks: eco-layout $(ECO_SYNTH)
	python3 scripts/check_floorplan.py $(ECO_PNR)/final.def
	python3 scripts/slvt_share.py $(ECO_PNR)/final.def --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)
	$(MAKE) --no-print-directory $(ECO_REPORTS)/clock_report_final.txt
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECK_OPTIONS) SCAN_NETLIST=$(ECO_PNR)/final.v
	$(MAKE) --no-print-directory eco-supply-check
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory lockstep-eco ECO_CHECKING=1 LOCKSTEP_JOBS=4
	@failed=; \
	for grade in $(CHECK_GRADES); do \
	  echo "eco-own-checks: grade $$grade"; \
	  $(MAKE) xcheck GRADE=$$grade $(ECO_CHECK_OPTIONS) RTL_FILES="$(ECO_RTL)" XCHECK_NETLIST=$(ECO_PNR)/final.v \
	    || failed="$$failed xcheck@$$grade"; \
	  $(MAKE) test-engines7 GRADE=$$grade $(ECO_CHECK_OPTIONS) RTL_FILES="$(ECO_RTL)" || failed="$$failed test-engines7@$$grade"; \
	  $(MAKE) sleep-netlists GRADE=$$grade $(ECO_CHECK_OPTIONS) SLEEP_NETLISTS="$(ECO_SYNTH) $(ECO_PNR)/final.v" \
	    || failed="$$failed sleep-netlists@$$grade"; \
	  $(MAKE) idle-power GRADE=$$grade $(ECO_CHECK_OPTIONS) POWER_NETLIST=$(ECO_PNR)/final.v POWER_DEF=$(ECO_PNR)/final.def \
	    POWER_SPEF=$(ECO_PNR)/final.spef BENCH_FILES="$(ECO_BENCH_FILES)" || failed="$$failed idle-power@$$grade"; \
	  $(MAKE) wake-paths-grade GRADE=$$grade ECO_CHECKING=1 WAKE_PNR_DIR=$(ECO_PNR) || failed="$$failed wake-paths@$$grade"; \
	  $(MAKE) views-check-grade GRADE=$$grade ECO_CHECKING=1 $(ECO_VIEW_OPTIONS) CHECKED_VIEW_DIR=views \
	    VIEW_CHECK_DIR=$(ECO_DIR)/views_check || failed="$$failed views-check@$$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-own-checks: every grade passed ($(CHECK_GRADES))"
	@cmp views/fbc.lef views/base/fbc.lef && echo "LEF of 1.4 equals the base's" \
	  || { echo "LEF of 1.4 differs from the base's"; exit 1; }

$(ECO_REPORTS)/clock_report_final.txt: $(ECO_PNR)/final.odb scripts/clock_report.tcl
	@echo "eco: clock report"
	@FLOW_IN=$< FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) FLOW_REPORTS=$(ECO_REPORTS) CLOCK_REPORT=clock_report_final.txt \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/clock_report.tcl > $(ECO_PNR)/clock_report.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_PNR)/clock_report.log; exit 1; }
	@sed -n '1,/^$$/d; /^Latency/q; p' $@

# SPARE INVENTORY
# The integration notes list every spare of the released layout by kind and
# place, with those that the ECO took.
.PHONY: spare-inventory
spare-inventory: $(ECO_PNR)/final.def
	python3 scripts/spare_inventory.py $< --title "Spare cells of release 1.4" > doc/spares.rst.new
	mv doc/spares.rst.new doc/spares.rst
