# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr

KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# SYNTHESIS
# synthesize FOLDER FILES: the netlist of FILES as FOLDER/$(TOP).v, with the stages that the equivalence check reads
define synthesize
	mkdir -p $(1)
	rm -rf $(1)/stages
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=$(SDC_FUNC) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	    $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(1)/synth.log
	@# A constraint that synthesis cannot apply leaves paths untimed, so the netlist is not accepted.
	@if grep -E 'SDC-00[23]' $(1)/synth.log; then rm -f $(1)/$(TOP).v; exit 1; fi
	test -s $(1)/$(TOP).v
endef

$(SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(SDC_FUNC) $(RTL)
	$(call synthesize,$(SYNTH_DIR),$(RTL))

# CONSTRAINT REPORTS
$(SYNTH_DIR)/sdc_%.rpt: constraints/report_sdc.tcl constraints/dsrx_%.sdc $(NETLIST)
	MACROS="$(MACROS)" NETLIST=$(NETLIST) TOP=$(TOP) SDC=constraints/dsrx_$*.sdc \
	    $(LAYPNR) -exit -no_init constraints/report_sdc.tcl > $@.tmp 2>&1
	mv $@.tmp $@

# EQUIVALENCE
# The synthesized netlist is proved against the RTL. A later netlist is proved against the synthesized one,
# register by register, and the two proofs together make its proof against the RTL.
EQ_CLOCKS := clk_core scan_clk
EQ_BUDGET_S ?= 900
EQ_RUN = TOP=$(TOP) LIBS="$(STDCELL_SLOW_LIB) $(MACRO_SLOW_LIBS)" CLOCKS="$(EQ_CLOCKS)" THREADS=$(THREADS) \
    BUDGET_S=$(EQ_BUDGET_S) tools/eqcheck.sh

equivalence-run: $(NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(EQ_RUN) rtl $(EQ_DIR)/rtl $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/stages $(RTL)
	if ! [ $(NETLIST) -ef $(SYNTH_DIR)/$(TOP).v ]; then \
	    $(EQ_RUN) netlist $(EQ_DIR)/netlist $(NETLIST) $(SYNTH_DIR)/$(TOP).v; \
	fi

# Each job must find a difference (exit 1) in a copy of its netlist with one gate changed: a NOR2 of the
# divider logic in the synthesized netlist, and the first NAND2 of NETLIST.
test-equivalence: $(NETLIST) $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(EQ_DIR)/broken
	sed '0,/^  sg13g2_nor2_1 \\u_clkrst\./s//  sg13g2_nand2_1 \\u_clkrst./' $(SYNTH_DIR)/$(TOP).v > $(EQ_DIR)/broken/synth.v
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(NETLIST) > $(EQ_DIR)/broken/netlist.v
	! cmp -s $(SYNTH_DIR)/$(TOP).v $(EQ_DIR)/broken/synth.v
	! cmp -s $(NETLIST) $(EQ_DIR)/broken/netlist.v
	status=0; $(EQ_RUN) rtl $(EQ_DIR)/broken/rtl $(EQ_DIR)/broken/synth.v $(SYNTH_DIR)/stages $(RTL) || status=$$?; \
	    test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_DIR)/broken/rtl/run.log
	status=0; $(EQ_RUN) netlist $(EQ_DIR)/broken/netlist $(EQ_DIR)/broken/netlist.v $(SYNTH_DIR)/$(TOP).v || status=$$?; \
	    test $$status -eq 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_DIR)/broken/netlist/run.log

.PHONY: equivalence-run test-equivalence

# FLOORPLAN AND PLACEMENT
# The layout stages run as batch scripts of OpenROAD commands in the place-and-route tool.
FLOW_RUN = $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS)

# CLOCK TREE, ROUTING AND FINISHING
# The tree builder otherwise spends skew on data paths, which took the core tree of a stub netlist far past the
# insertion limit. It builds for skew alone here, bounded to half the specification's 0.6 ns.
CTS_TOOL_ARGS := -no_timing -max_skew 0.3
BACKEND_HOOKS = STAGE_SETUP_HOOK=tools/stage_setup.tcl ROUTE_REPAIR_HOOK=tools/route_repair.tcl
BACKEND_RUN = $(BACKEND_HOOKS) $(LAYPNR) -exit -no_init -threads $(BACKEND_THREADS)
CLOCK_REPORT_RUN = $(BACKEND_HOOKS) $(LAYPNR) -exit -no_init

# SIMULATION
# Unit benches run in the four-state simulator, one seed, from a file list of the RTL and the kit's models.
SIM ?= poppy
UNIT_SIM = $(SIM) sim --seed 1 -f

# The top-level bench with bench-side probes, and its runs on copies of the RTL, one seed and a fixed
# thread count.
BENCH_SIM = $(SIM) sim --seed 1 --threads $(BENCH_THREADS) -f

# SCAN SHIFT AND RESET X SIMULATION
# The placed netlist runs from X on the kit's cell models, without timing.
GATE_SIM = $(SIM) sim --seed 1 --threads $(SCAN_THREADS) -nospecify --timescale 1ns/10ps -f

# TIMED SIMULATION
# The place-and-route tool writes the delays of the final database, and the simulator annotates them onto the
# netlist with the kit's timed models. The models declare 10 ps precision, which would round every annotated
# delay, so 1 ps is set everywhere.
SDF_RUN = $(LAYPNR) -exit -no_init -threads $(PHASE_THREADS)
TIMED_SIM = $(SIM) sim --seed 1 --threads $(PHASE_THREADS) --timescale-override 1ns/1ps
# timed_sim_delays VALUE SCOPE SDF REPORT: the min or max values of SDF at SCOPE, every timing-check violation
# written to REPORT
timed_sim_delays = -sdf $(1):$(2)=$(3) -tchk_report $(4)
TIMED_SIM_CHECK = python3 tools/timed_sim_check.py

# MUTANT EQUIVALENCE
# One survivor of the mutant check against the RTL in its consumer context of formal/proofs.toml.
MUTANT_EQ_RUN = python3 tools/mutant_eqcheck.py --threads $(THREADS) --budget 600
