# TOOLS
SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

TOOL_THREADS ?= 4

# SYNTHESIS
# One run maps the whole design flat at the SS corner and keeps the inner
# stages that guide the equivalence proof.
SYNTH_DIR ?= $(GRADE_BUILD_DIR)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/fbc.v
SYNTH_LOG = $(SYNTH_DIR)/synth.log

# Synthesis runs again only when the content of its inputs changes: the key
# hashes the tool's version, the script, the constraints, the core period, the
# RTL and the engine count, and its file is rewritten only when the hash differs.
SYNTH_KEY = $(SYNTH_DIR)/synth.key

$(SYNTH_KEY): FORCE
	@mkdir -p $(SYNTH_DIR)
	@set -o pipefail; { $(SYNTH) --version 2>&1 | head -n 1; echo "engines $(or $(NUM_ENGINES),default)"; \
	   echo "period $(LAYOUT_PERIOD_PS)"; \
	   sha256sum tools/synth.tcl $(SDC_FILES) $(RTL_FILES) | cut -c1-64; } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_KEY)
	@echo "synthesis: $(SYNTH_NETLIST)"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	@CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(or $(NUM_ENGINES),default) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	  || { tail -n 30 $(SYNTH_LOG); exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_LOG) || true

# CELLS BY UNIT
# Each engine count is built once more with the units' hierarchy kept in
# place, only to count cells by unit. The layout takes the flat netlist.
.PHONY: synth-units
synth-units:
	@for engines in $(UNIT_ENGINES); do \
	  out=$(SYNTH_DIR)/units_$$engines; \
	  mkdir -p $$out; \
	  SYNTH_KEEP="$(UNITS)" CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) $(SYNTH) tools/synth.tcl $$out $$engines $(RTL_FILES) > $$out/synth.log 2>&1 \
	    || { tail -n 30 $$out/synth.log; exit 1; }; \
	  python3 scripts/cell_report.py $$out/fbc.v $$(cat $$out/liberty.txt) > $$out/cells_by_unit.txt || exit 1; \
	  echo "NUM_ENGINES=$$engines"; cat $$out/cells_by_unit.txt; \
	done

# EQUIVALENCE
# The checker refuses inputs in its working folder and any path through a
# link, so it runs in the real folder with its inputs one level below.
# EQUIV_SCAN=1 is for a netlist with stitched chains: scan_out then leaves
# both designs. scan_en is held low in every case.
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 3600
EQUIV_REMOVED = $(if $(filter 1,$(EQUIV_SCAN)),scan_out)

.PHONY: equiv-run
equiv-run: $(SYNTH_NETLIST) $(EQUIV_NETLIST) tools/equiv.yaml
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH) ref --top fbc $(if $(NUM_ENGINES),-G NUM_ENGINES=$(NUM_ENGINES)) --threads $(TOOL_THREADS) \
	  $(addprefix --lib ,$(shell cat $(SYNTH_DIR)/liberty.txt)) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
	@python3 scripts/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/fbc.v $(EQUIV_REMOVED)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed -e "s|@LIBERTY@|[$(shell sed -e 's/.*/\x27&\x27/' $(SYNTH_DIR)/liberty.txt | paste -sd,)]|" \
	  -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	@cd $$(realpath $(EQUIV_DIR)) && timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep -E 'Verdict|error' equiv.log | tail -n 5; \
	  if [ $$status -ne 0 ]; then echo "EQUIVALENCE FAIL: $(EQUIV_NETLIST), exit $$status"; exit $$status; fi; \
	  echo "EQUIVALENCE PASS: $(EQUIV_NETLIST)"
