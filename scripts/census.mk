# Cell census of a build, by level, stage and kind

LAYOUT_HOME ?= $(CURDIR)/build/layout
SYNTH_DIR   ?= build/synth
CENSUS_DIR  ?= build/census

# A second build folder such as build/layout-1ghz writes census-1ghz.txt
CENSUS_FILE ?= $(CENSUS_DIR)/census$(patsubst layout%,%,$(notdir $(LAYOUT_HOME))).txt
CENSUS_LEVELS ?= partition slice

.PHONY: cell-census

cell-census:
	python3 scripts/cell_census.py --layout $(LAYOUT_HOME) --synth $(SYNTH_DIR) \
		--levels $(CENSUS_LEVELS) --output $(CENSUS_FILE)
	@cat $(CENSUS_FILE)
