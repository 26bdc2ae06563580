# DESIGN
TOP := dsrx
RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
          RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SDC_FUNC := constraints/dsrx_func.sdc
SDC_SHIFT := constraints/dsrx_shift.sdc
THREADS ?= 4

# BUILD FOLDERS
SYNTH_DIR := build/synth
EQ_DIR := build/eq

# Netlist that the equivalence check compares with the RTL
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

.PHONY: all synth sdc eqcheck clean-synth

all: synth

include tools/tools.mk

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.rpt

$(SYNTH_DIR)/cells.rpt: $(SYNTH_DIR)/$(TOP).v scripts/count_cells.py
	python3 scripts/count_cells.py $< --top $(TOP) --macros $(MACROS) > $@
	cat $@

sdc: $(SYNTH_DIR)/sdc_func.rpt $(SYNTH_DIR)/sdc_shift.rpt

clean-synth:
	rm -rf $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.rpt $(SYNTH_DIR)/synth.log

# EQUIVALENCE
eqcheck: eqcheck-run
