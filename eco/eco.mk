# RELEASE 1.1: RAW-ONLY MODE AS A FUNCTIONAL ECO
# The 1.0 sources, scripts and database stay as they are. The RTL and bench
# change is one patch, applied here to a copy of rtl/, tb/ and design.json.
ECO_NAME = eco1
ECO_DIR = build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/force_raw.patch
ECO_DESIGN = $(ECO_DIR)/design.json
ECO_CONFIG = signoff/fbc-$(ECO_NAME).toml
ECO_SOURCES = $(shell git ls-files rtl tb 2>/dev/null || find rtl tb -type f)

# PATCHED COPY

$(ECO_DESIGN): $(ECO_PATCH) design.json $(ECO_SOURCES) eco/source_paths.py
	@echo "eco: patched copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@python3 eco/source_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new && mv $@.new $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

# A step runs again only when the content of its inputs changes: its key hashes
# the tools' versions and its inputs, and is rewritten only when the hash differs.
# $(call eco_key,KEY FILE,INPUTS)
define eco_key
$(1): FORCE $(2)
	@mkdir -p $$(dir $$@)
	@set -o pipefail; { $$(SYNTH) --version 2>&1 | head -n 1; $$(PNR) -version 2>&1 | head -n 1; \
	   sha256sum $(2) | cut -c1-64; } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# SYNTHESIS OF THE PATCHED COPY
# The same script as for 1.0, so registers keep the names that the plan and
# the equivalence proof pair.
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH = $(ECO_SYNTH_DIR)/fbc.v

# The synthesis rule is the 1.0 one, run by a second make with the copy's files.
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

ifndef ECO_INNER
$(ECO_SYNTH): $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory ECO_INNER=1 SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL)" $(ECO_SYNTH)
endif

# PLAN
# The cells and connections that give the routed 1.0 netlist the patched
# function: new registers with their cones, and splices where an existing
# register's next state changes.
ECO_PLAN_DIR = $(ECO_DIR)/plan
ECO_PLAN = $(ECO_PLAN_DIR)/edits.tcl
ECO_PLAN_INPUTS = eco/plan.py eco/netlist.py $(ECO_SYNTH) $(SYNTH_NETLIST) $(PNR_DIR)/final.v $(PNR_DIR)/final.def

$(eval $(call eco_key,$(ECO_PLAN_DIR)/plan.key,$(ECO_PLAN_INPUTS)))

$(ECO_PLAN): $(ECO_PLAN_DIR)/plan.key
	@echo "eco: plan"
	@python3 eco/plan.py --old $(PNR_DIR)/final.v --old-synth $(SYNTH_NETLIST) --new $(ECO_SYNTH) \
	  --def $(PNR_DIR)/final.def --liberty $(SYNTH_DIR)/liberty.txt --cache $(ECO_PLAN_DIR)/cells.pickle \
	  --tcl $@.new --summary $(ECO_PLAN_DIR)/summary.json > $(ECO_PLAN_DIR)/plan.log 2>&1 \
	  || { tail -n 20 $(ECO_PLAN_DIR)/plan.log; exit 1; }
	@mv $@.new $@
	@grep -E '"cells_added"|"loads_moved"' $(ECO_PLAN_DIR)/plan.log

# LAYOUT
# The edits on the routed 1.0 database with every start cell locked, routing
# of the changed nets and repair by new buffers, then the 1.0 finish stage:
# fill, netlist, GDS and parasitics.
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
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) $(2) > $(ECO_PNR)/$(1).log 2>&1 \
	  || { rm -f $(ECO_PNR)/$(1).odb; tail -n 20 $(ECO_PNR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_PNR)/runtimes.txt
endef

$(eval $(call eco_stage,edit,eco/edit.tcl,$(PNR_DIR)/final.odb,$(ECO_PLAN)))
$(eval $(call eco_stage,route,eco/route.tcl,$(ECO_PNR)/edit.odb,))
$(eval $(call eco_stage,final,flow/finish.tcl,$(ECO_PNR)/route.odb,flow/gds.py))

$(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.gds $(ECO_PNR)/final.spef: $(ECO_PNR)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run the ECO's final stage again"; exit 1; }

.PHONY: eco-plan eco-layout
eco-plan: $(ECO_PLAN)
eco-layout: $(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.gds

# HAND-OFF VIEWS OF 1.1
# Written by the 1.0 recipe from the ECO's database. The committed copies are in
# views/eco1/, which sign-off of 1.1 holds to the build.
ECO_VIEW_DIR = $(ECO_DIR)/views
ECO_COMMITTED_VIEW_DIR = views/$(ECO_NAME)
ECO_VIEW_OPTIONS = VIEW_PNR_DIR=$(ECO_PNR) VIEW_GDS=$(ECO_PNR)/final.gds VIEW_DIR=$(ECO_VIEW_DIR) \
  COMMITTED_VIEW_DIR=$(ECO_COMMITTED_VIEW_DIR)

.PHONY: eco-views eco-views-commit eco-views-check
eco-views: eco-layout
	@$(MAKE) --no-print-directory views $(ECO_VIEW_OPTIONS)

eco-views-commit: eco-views
	mkdir -p $(ECO_COMMITTED_VIEW_DIR)
	cp $(addprefix $(ECO_VIEW_DIR)/,$(COMMITTED_VIEWS)) $(ECO_COMMITTED_VIEW_DIR)/

# The SoC floorplan holds for 1.1 only if the abstract is the same file.
eco-views-check: eco-layout
	@$(MAKE) --no-print-directory views-check $(ECO_VIEW_OPTIONS) CHECKED_VIEW_DIR=$(ECO_COMMITTED_VIEW_DIR) \
	  VIEW_CHECK_DIR=$(ECO_DIR)/views_check
	@sha256sum $(COMMITTED_VIEW_DIR)/fbc.lef $(ECO_COMMITTED_VIEW_DIR)/fbc.lef
	@cmp $(COMMITTED_VIEW_DIR)/fbc.lef $(ECO_COMMITTED_VIEW_DIR)/fbc.lef \
	  && echo "LEF of 1.1 equals LEF of 1.0" || { echo "LEF of 1.1 differs from LEF of 1.0"; exit 1; }

# SIGN-OFF OF 1.1
ECO_SIGNOFF = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(ECO_CONFIG)

.PHONY: eco-signoff eco-release eco-bench eco-own-checks
eco-signoff: $(ECO_SYNTH) eco-layout eco-views
	$(ECO_SIGNOFF) --out $(SIGNOFF_DIR)/fbc-$(ECO_NAME)
	$(MAKE) eco-own-checks

eco-release: $(ECO_SYNTH) eco-layout eco-views
	signoff run -j $(SIGNOFF_JOBS) $(ECO_CONFIG) --release --out $(SIGNOFF_DIR)/release-$(ECO_NAME)

eco-bench: $(ECO_DESIGN)
	$(ECO_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/$(ECO_NAME)-bench

# The copy's RTL is passed only to the RTL check, whose recipe builds nothing:
# with it, a netlist check would rebuild the 1.0 synthesis from the copy.
#
# What the sign-off command does not measure, on the ECO layout: floorplan
# rules, SLVT share, the clock report, scan shift through every chain with the
# new flops, the four-state reset check on the patched RTL and the ECO netlist,
# the idle power ratio with the patched bench, and the committed views.
ECO_CHECK_OPTIONS = CHECKS_DIR=$(ECO_DIR)/checks
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

eco-own-checks: eco-layout
	python3 scripts/check_floorplan.py $(ECO_PNR)/final.def
	python3 scripts/slvt_share.py $(ECO_PNR)/final.def --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)
	$(MAKE) --no-print-directory $(ECO_REPORTS)/clock_report_final.txt
	$(MAKE) --no-print-directory scan-shift $(ECO_CHECK_OPTIONS) SCAN_NETLIST=$(ECO_PNR)/final.v
	$(MAKE) --no-print-directory xcheck-rtl $(ECO_CHECK_OPTIONS) RTL_FILES="$(ECO_RTL)"
	$(MAKE) --no-print-directory xcheck-netlist $(ECO_CHECK_OPTIONS) XCHECK_NETLIST=$(ECO_PNR)/final.v
	$(MAKE) --no-print-directory idle-power $(ECO_CHECK_OPTIONS) POWER_NETLIST=$(ECO_PNR)/final.v \
	  POWER_DEF=$(ECO_PNR)/final.def POWER_SPEF=$(ECO_PNR)/final.spef BENCH_FILES="$(ECO_BENCH_FILES)"
	$(MAKE) --no-print-directory eco-views-check
	$(MAKE) --no-print-directory eco-new-paths

$(ECO_REPORTS)/clock_report_final.txt: $(ECO_PNR)/final.odb scripts/clock_report.tcl
	@echo "eco: clock report"
	@FLOW_IN=$< FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(ECO_REPORTS) CLOCK_REPORT=clock_report_final.txt \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/clock_report.tcl > $(ECO_PNR)/clock_report.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(ECO_PNR)/clock_report.log; exit 1; }
	@sed -n '1,/^$$/d; /^Latency/q; p' $@

# The worst setup and hold paths through cells that the ECO added, for the record.
.PHONY: eco-new-paths
eco-new-paths: eco-layout
	@FLOW_IN=$(ECO_PNR)/final.odb ECO_SPEF=$(ECO_PNR)/final.spef FLOW_SDC=$(PNR_SDC) FLOW_REPORTS=$(ECO_REPORTS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) eco/new_paths.tcl > $(ECO_PNR)/new_paths.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/new_paths.log; exit 1; }
	@grep '^eco:' $(ECO_PNR)/new_paths.log
