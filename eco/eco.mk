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
