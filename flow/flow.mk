# LAYOUT FLOW

PNR_DIR ?= $(GRADE_BUILD_DIR)/pnr
PNR_REPORTS = $(PNR_DIR)/reports
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC ?= $(firstword $(SDC_FILES))
PNR_THREADS = 4
OPENROAD ?= openroad

PLACED_DEF = $(PNR_DIR)/8_placed.def
PLACED_NETLIST = $(PNR_DIR)/8_placed.v
PLACED_TIMING = $(PNR_REPORTS)/placed_timing.txt
LAYOUT_PICTURE ?= $(PNR_DIR)/placed.png
LAYOUT_PICTURE_WIDTH ?= 800

# A stage runs again only when the content of its inputs changes. Its key hashes the
# previous stage's key, the tool's version, the core period, its script, the sections of the
# settings that it reads and its other inputs; a key file is rewritten only when the hash differs.
define settings_sections
awk -v want='$(1)' 'BEGIN { split(want, names, " "); for (i in names) keep[names[i]] = 1 } \
  /^# [A-Z ]+$$$$/ { section = substr($$$$0, 3) } section in keep' flow/settings.tcl
endef

# stage, previous stage, script, settings sections, other inputs
define layout_key
$(PNR_DIR)/$(1).key: FORCE $(if $(2),$(PNR_DIR)/$(2).key) $(5)
	@mkdir -p $(PNR_DIR)
	@set -o pipefail; { $(if $(2),cat $(PNR_DIR)/$(2).key;) \
	   $(PNR) -version 2>&1 | head -n 1; \
	   echo "period $(LAYOUT_PERIOD_PS)"; \
	   $(call settings_sections,PLATFORM $(4)); \
	   sha256sum flow/load.tcl flow/$(3).tcl $(5) | cut -c1-64; } | sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

define layout_stage
$(call layout_key,$(1),$(2),$(3),$(4),$(5))

$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def &: $(PNR_DIR)/$(1).key $(if $(2),| $(PNR_DIR)/$(2).odb)
	@mkdir -p $(PNR_REPORTS)
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	FLOW_IN=$(if $(2),$(PNR_DIR)/$(2).odb) FLOW_OUT=$(PNR_DIR)/$(1) FLOW_NETLIST=$(PNR_NETLIST) \
	FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) FLOW_REPORTS=$(PNR_REPORTS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) flow/$(3).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { rm -f $(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def; tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_DIR)/runtimes.txt
endef

$(eval $(call layout_stage,1_floorplan,,floorplan,FLOORPLAN,$(PNR_NETLIST)))
$(eval $(call layout_stage,2_macros,1_floorplan,macros,MACROS))
$(eval $(call layout_stage,3_pins,2_macros,pins,MACROS PINS SCAN GRID))
$(eval $(call layout_stage,4_grid,3_pins,grid,MACROS GRID))
$(eval $(call layout_stage,5_scan,4_grid,scan,SCAN))
$(eval $(call layout_stage,6_place,5_scan,place,MACROS SCAN PLACEMENT,$(PNR_SDC)))
$(eval $(call layout_stage,6_spares,6_place,spares,MACROS SCAN SPARES))
$(eval $(call layout_stage,7_stitch,6_spares,stitch,SCAN))
$(eval $(call layout_stage,8_placed,7_stitch,placed,GRID PLACEMENT,$(PNR_SDC)))

$(PLACED_NETLIST): $(PNR_DIR)/8_placed.odb
	@test -f $@ || { echo "$@ is missing: remove $< and place again"; exit 1; }

# PLACED TIMING

$(eval $(call layout_key,timing,8_placed,timing,TIMING,$(PNR_SDC)))

$(PLACED_TIMING): $(PNR_DIR)/timing.key | $(PNR_DIR)/8_placed.odb
	@echo "layout: placed timing"
	@start=$$(date +%s); \
	FLOW_IN=$(PNR_DIR)/8_placed.odb FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) FLOW_REPORTS=$(PNR_REPORTS) \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) flow/timing.tcl > $(PNR_DIR)/timing.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PNR_DIR)/timing.log; exit 1; }; \
	echo "timing $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/runtimes.txt
	@cat $@

# PICTURE

$(eval $(call layout_key,picture,8_placed,picture,))

$(LAYOUT_PICTURE): $(PNR_DIR)/picture.key | $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# TARGETS

.PHONY: FORCE layout-floorplan layout-macros layout-pins layout-grid layout-scan layout-global-place layout-spares \
  layout-stitch layout-placed place place-timing layout-picture
FORCE:

layout-floorplan: $(PNR_DIR)/1_floorplan.odb
layout-macros: $(PNR_DIR)/2_macros.odb
layout-pins: $(PNR_DIR)/3_pins.odb
layout-grid: $(PNR_DIR)/4_grid.odb
layout-scan: $(PNR_DIR)/5_scan.odb
layout-global-place: $(PNR_DIR)/6_place.odb
layout-spares: $(PNR_DIR)/6_spares.odb
layout-stitch: $(PNR_DIR)/7_stitch.odb
layout-placed: $(PNR_DIR)/8_placed.odb
place-timing: $(PLACED_TIMING)
place: $(PNR_DIR)/8_placed.odb $(PLACED_TIMING)
layout-picture: $(LAYOUT_PICTURE)

# CLOCK TREE TO GDS

include tools/pnr.mk

$(eval $(call layout_stage,9_cts,8_placed,cts,CORNERS PLACEMENT CTS,$(PNR_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,10_repair,9_cts,repair,CORNERS PLACEMENT CTS REPAIR SCAN,$(PNR_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,11_route,10_repair,route,CORNERS CTS REPAIR ROUTING,$(PNR_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,12_eco,11_route,eco,CORNERS CTS ROUTING ECO,$(PNR_SDC) $(PNR_HOOKS)))
$(eval $(call layout_stage,final,12_eco,finish,CORNERS ECO FINISH,$(PNR_SDC) $(PNR_HOOKS) flow/outputs.tcl flow/gds.py))

FINAL_NETLIST = $(PNR_DIR)/final.v
FINAL_GDS = $(PNR_DIR)/final.gds
FINAL_PICTURE ?= $(PNR_DIR)/final.png

$(FINAL_NETLIST) $(FINAL_GDS): $(PNR_DIR)/final.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run the final stage again"; exit 1; }

$(FINAL_PICTURE): $(PNR_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(PNR_DIR)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=$(LAYOUT_PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PNR_DIR)/final_picture.log; exit 1; }

# CLOCK REPORT

# Insertion delay and skew of the tree, from the tree stage or the final database.
CLOCK_STAGE ?= final

$(PNR_REPORTS)/clock_report_%.txt: $(PNR_DIR)/%.odb scripts/clock_report.tcl
	@echo "layout: clock report of $*"
	@FLOW_IN=$< FLOW_SDC=$(PNR_SDC) CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) FLOW_REPORTS=$(PNR_REPORTS) CLOCK_REPORT=clock_report_$*.txt \
	  $(PNR) -no_init -exit -threads $(PNR_THREADS) scripts/clock_report.tcl > $(PNR_DIR)/clock_report_$*.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(PNR_DIR)/clock_report_$*.log; exit 1; }
	@sed -n '1,/^$$/d; /^Latency/q; p' $@

# TARGETS

.PHONY: cts repair route eco final layout clock-report
cts: $(PNR_DIR)/9_cts.odb
repair: $(PNR_DIR)/10_repair.odb
route: $(PNR_DIR)/11_route.odb
eco: $(PNR_DIR)/12_eco.odb
final: $(PNR_DIR)/final.odb $(FINAL_NETLIST) $(FINAL_GDS)
clock-report: $(PNR_REPORTS)/clock_report_$(CLOCK_STAGE).txt
layout: final $(FINAL_PICTURE) $(PNR_REPORTS)/clock_report_9_cts.txt $(PNR_REPORTS)/clock_report_final.txt
