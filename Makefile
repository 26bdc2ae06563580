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

.PHONY: all synth sdc equivalence clean-synth

all: backend

include tools/tools.mk

# SYNTHESIS
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.rpt

$(SYNTH_DIR)/cells.rpt: $(SYNTH_DIR)/$(TOP).v scripts/count_cells.py
	python3 scripts/count_cells.py $< --top $(TOP) --macros $(MACROS) --registers 20 > $@
	cat $@

sdc: $(SYNTH_DIR)/sdc_func.rpt $(SYNTH_DIR)/sdc_shift.rpt

clean-synth:
	rm -rf $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.rpt $(SYNTH_DIR)/synth.log

# EQUIVALENCE
equivalence: equivalence-run

# FLOORPLAN AND PLACEMENT
FLOW_DIR := build/flow
FLOW_THREADS ?= 6
FLOW_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
FLOW_SDC ?= $(SDC_FUNC)
OPENROAD ?= openroad
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS)
FLOW_LIBRARY := flow/settings.tcl flow/setup.tcl
FLOORPLAN_INPUTS := $(FLOW_LIBRARY) flow/2_floorplan.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                    flow/scan_replace.tcl flow/pdn.tcl doc/pins.rst $(FLOW_NETLIST) $(FLOW_SDC)
PLACE_INPUTS := $(FLOW_LIBRARY) flow/3_place.tcl flow/place.tcl flow/scan_stitch.tcl $(FLOW_SDC) \
                $(FLOW_DIR)/2_floorplan.odb

.PHONY: floorplan place check-floorplan test-check-floorplan flow-picture flow-force

floorplan: $(FLOW_DIR)/2_floorplan.stamp
place: $(FLOW_DIR)/3_place.stamp

# A stage reruns when the content of one of its inputs changes, not its date. The .inputs file is rewritten only
# when the hashes differ, and the stamp is written only after the stage succeeds.
flow-force:

$(FLOW_DIR)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) flow-force
	@mkdir -p $(@D)
	@sha256sum $(FLOORPLAN_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/3_place.inputs: $(PLACE_INPUTS) flow-force
	@mkdir -p $(@D)
	@sha256sum $(PLACE_INPUTS) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_DIR)/%.stamp: $(FLOW_DIR)/%.inputs
	@mkdir -p $(FLOW_DIR)/logs
	rm -f $@
	$(FLOW_ENV) $(FLOW_RUN) flow/$*.tcl > $(FLOW_DIR)/logs/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$*.log; exit 1; }
	cp $< $@

$(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/2_floorplan.stamp ;
$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/3_place.stamp ;

# CHECKS
# The outline and the starting utilization are checked on the floorplan, and everything on the placed design.
CHECK_FLOORPLAN = $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/3_place.stamp
	CHECK_SCOPE=outline CHECK_DEF=$(FLOW_DIR)/2_floorplan.def $(CHECK_FLOORPLAN) \
	    > $(FLOW_DIR)/logs/check_outline.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|NOTE|CHECK_FLOORPLAN)' $(FLOW_DIR)/logs/check_outline.log; test $$status -eq 0
	CHECK_DEF=$(FLOW_DIR)/3_place.def $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|NOTE|CHECK_FLOORPLAN)' $(FLOW_DIR)/logs/check_floorplan.log; exit $$status

# The bad case holds a macro turned R90, a cell in the notch and an outline other than the fixed one (release
# 1.1's, fixed by a copy of the settings) of the wrong aspect, and the check must reject all of them. The outline
# case puts the floorplan of the current netlist into release 1.1's outline, fixed by the same copy of the
# settings, which must then fail on utilization alone. OUTLINE_CASE_KEEP is the share of the standard-cell area
# that the case keeps, all of it now that the 1.2 netlist is final.
OUTLINE_1_1 := 2648.16 2392.74 1059.36 1077.30
OUTLINE_CASE_KEEP ?= 1.00
CASE_LEFS := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)

test-check-floorplan: $(FLOW_DIR)/2_floorplan.stamp
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/cases
	CHECK_DEF=tests/cases/check_floorplan_bad.def CHECK_SETTINGS=tests/cases/check_floorplan_fixed.tcl \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|CHECK_FLOORPLAN)' $(FLOW_DIR)/logs/check_floorplan_bad.log; \
	    test $$status -ne 0 \
	    && grep -q '^FAIL macro u_bufmgr.u_bank0.u_macro is turned R90' $(FLOW_DIR)/logs/check_floorplan_bad.log \
	    && grep -q '^FAIL instance notch_cell lies in the notch' $(FLOW_DIR)/logs/check_floorplan_bad.log \
	    && grep -q '^FAIL die width 2000.00 um differs from the fixed outline' $(FLOW_DIR)/logs/check_floorplan_bad.log \
	    && grep -q '^FAIL notch height 900.00 um differs from the fixed outline' $(FLOW_DIR)/logs/check_floorplan_bad.log \
	    && grep -q '^FAIL die height 2000.00 um is not 0.894 W' $(FLOW_DIR)/logs/check_floorplan_bad.log
	python3 tests/cases/outline_case.py $(FLOW_DIR)/2_floorplan.def $(FLOW_DIR)/cases/outline_1_1.def \
	    --outline $(OUTLINE_1_1) --keep $(OUTLINE_CASE_KEEP) $(addprefix --lef ,$(CASE_LEFS))
	CHECK_SCOPE=outline CHECK_DEF=$(FLOW_DIR)/cases/outline_1_1.def CHECK_SETTINGS=tests/cases/check_floorplan_fixed.tcl \
	    $(CHECK_FLOORPLAN) > $(FLOW_DIR)/logs/check_outline_1_1.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|NOTE utilization|CHECK_FLOORPLAN)' $(FLOW_DIR)/logs/check_outline_1_1.log; \
	    test $$status -ne 0 \
	    && grep -q '^FAIL utilization [0-9.]*% is more than 3 points from 53%' $(FLOW_DIR)/logs/check_outline_1_1.log \
	    && grep -qx 'CHECK_FLOORPLAN: FAIL (1 faults)' $(FLOW_DIR)/logs/check_outline_1_1.log
	@echo "test-check-floorplan: the bad case and release 1.1's outline were rejected as expected"

# FIXED PINS
# The floorplan must stop on a pin table that lacks a port, and on one whose edge table lacks the shape of an edge.
PINS_CASE_DIR := $(FLOW_DIR)/cases/pins

test-fixed-pins: $(FLOW_DIR)/2_floorplan.stamp
	rm -rf $(PINS_CASE_DIR) && mkdir -p $(PINS_CASE_DIR)
	grep -v '^rsp_tdata\[4\] ' doc/pins.rst > $(PINS_CASE_DIR)/missing.rst
	grep -v '^south  ' doc/pins.rst > $(PINS_CASE_DIR)/shape.rst
	! cmp -s doc/pins.rst $(PINS_CASE_DIR)/missing.rst && ! cmp -s doc/pins.rst $(PINS_CASE_DIR)/shape.rst
	for case in missing shape; do \
	    FIXED_PINS=$(PINS_CASE_DIR)/$$case.rst $(FLOW_ENV) FLOW_BUILD=$(PINS_CASE_DIR)/$$case $(FLOW_RUN) \
	        flow/2_floorplan.tcl > $(PINS_CASE_DIR)/$$case.log 2>&1 && exit 1; \
	    grep -m1 '^Error:' $(PINS_CASE_DIR)/$$case.log; \
	done; true
	grep -q 'missing.rst holds 284 signal pins for 285 ports' $(PINS_CASE_DIR)/missing.log
	grep -q 'shape.rst gives no pin shape for the south edge' $(PINS_CASE_DIR)/shape.log
	@echo "test-fixed-pins: the floorplan stopped on both bad pin tables as expected"

.PHONY: test-fixed-pins

# PICTURE
flow-picture: $(FLOW_DIR)/3_place.png

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -gui -no_init flow/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	test -s $@

# CLOCK TREE, ROUTING AND FINISHING
BACKEND_DIR := build/backend
BACKEND_THREADS ?= 6
BACKEND_ENV = FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=$(FLOW_SDC) BACKEND_THREADS=$(BACKEND_THREADS) \
              CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)"
BACKEND_LIBRARY := flow/settings.tcl flow/backend.tcl tools/stage_setup.tcl $(FLOW_SDC)
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
# The SRAM layouts of the kit hold these placeholder cells empty.
GDS_EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$$[0-9]+)?

.PHONY: cts global-route route eco finish gds backend-picture backend clock-report clock-report-cts test-clock-report

cts: $(FLOW_DIR)/4_cts.stamp
global-route: $(FLOW_DIR)/5_1_grt.stamp
route: $(FLOW_DIR)/5_route.stamp
eco: $(FLOW_DIR)/5_3_eco.stamp
finish: $(FLOW_DIR)/6_final.stamp
gds: $(FLOW_DIR)/6_final.gds
backend-picture: $(FLOW_DIR)/6_final.png
backend: gds backend-picture clock-report check-decap

# Each stage hashes its inputs like the placement stages, and logs its run time.
define backend_inputs
$(FLOW_DIR)/$(1).inputs: $(2) flow-force
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define backend_stage
	@mkdir -p $(BACKEND_DIR)/logs
	rm -f $@
	@start=$$(date +%s); $(BACKEND_ENV) $(BACKEND_RUN) flow/$(1).tcl > $(BACKEND_DIR)/logs/$(2).log 2>&1 \
	    || { tail -30 $(BACKEND_DIR)/logs/$(2).log; exit 1; }; \
	    echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(BACKEND_DIR)/times.txt
	grep -E '^(tree|SKEW|SLACK|group|clk_|ofdm_clk|scq_clk|asynchronous|all|GLOBAL|DECAP|DETAILED|FINAL)' $(BACKEND_DIR)/logs/$(2).log || true
	cp $< $@
endef

$(eval $(call backend_inputs,4_1_cts,$(BACKEND_LIBRARY) tools/tools.mk flow/cts.tcl $(FLOW_DIR)/3_place.odb))
$(eval $(call backend_inputs,4_cts,$(BACKEND_LIBRARY) flow/cts_repair.tcl $(FLOW_DIR)/4_1_cts.odb))
$(eval $(call backend_inputs,4_2_shift,$(BACKEND_LIBRARY) $(SDC_SHIFT) flow/shift_hold.tcl $(FLOW_DIR)/4_cts.odb))
$(eval $(call backend_inputs,5_1_grt,$(BACKEND_LIBRARY) flow/global_route.tcl flow/decap.tcl $(FLOW_DIR)/4_2_shift.odb))
$(eval $(call backend_inputs,5_route,$(BACKEND_LIBRARY) tools/route_repair.tcl flow/route.tcl $(FLOW_DIR)/5_1_grt.odb))
$(eval $(call backend_inputs,5_2_eco,$(BACKEND_LIBRARY) $(SDC_SHIFT) tools/route_repair.tcl flow/handoff_budgets.tcl flow/shift_eco.tcl $(FLOW_DIR)/5_route.odb))
$(eval $(call backend_inputs,5_3_eco,$(BACKEND_LIBRARY) tools/route_repair.tcl flow/handoff_budgets.tcl flow/func_eco.tcl $(FLOW_DIR)/5_2_eco.odb))
$(eval $(call backend_inputs,6_final,$(BACKEND_LIBRARY) flow/finish.tcl $(FLOW_DIR)/5_3_eco.odb))

$(FLOW_DIR)/4_1_cts.stamp: $(FLOW_DIR)/4_1_cts.inputs
	$(call backend_stage,cts,4_1_cts)
$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/4_cts.inputs
	$(call backend_stage,cts_repair,4_cts)
$(FLOW_DIR)/4_2_shift.stamp: $(FLOW_DIR)/4_2_shift.inputs
	$(call backend_stage,shift_hold,4_2_shift)
$(FLOW_DIR)/5_1_grt.stamp: $(FLOW_DIR)/5_1_grt.inputs
	$(call backend_stage,global_route,5_1_grt)
$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/5_route.inputs
	$(call backend_stage,route,5_route)
$(FLOW_DIR)/5_2_eco.stamp: $(FLOW_DIR)/5_2_eco.inputs
	$(call backend_stage,shift_eco,5_2_eco)
$(FLOW_DIR)/5_3_eco.stamp: $(FLOW_DIR)/5_3_eco.inputs
	$(call backend_stage,func_eco,5_3_eco)
$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/6_final.inputs
	$(call backend_stage,finish,6_final)

$(FLOW_DIR)/4_1_cts.odb: $(FLOW_DIR)/4_1_cts.stamp ;
$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/4_cts.stamp ;
$(FLOW_DIR)/4_2_shift.odb: $(FLOW_DIR)/4_2_shift.stamp ;
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.stamp ;
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp ;
$(FLOW_DIR)/5_2_eco.odb: $(FLOW_DIR)/5_2_eco.stamp ;
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.stamp ;
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.stamp ;

# GDS AND PICTURE
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.stamp flow/gds.py
	@mkdir -p $(BACKEND_DIR)/logs
	@start=$$(date +%s); $(KLAYOUT_PYTHON) flow/gds.py --def $(FLOW_DIR)/6_final.def --top $(TOP) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --map $(PLATFORM_DIR)/sg13g2.map \
	    --empty '$(GDS_EMPTY_CELLS)' --output $@ > $(BACKEND_DIR)/logs/6_gds.log 2>&1 \
	    || { cat $(BACKEND_DIR)/logs/6_gds.log; rm -f $@; exit 1; }; \
	    echo "6_gds $$(( $$(date +%s) - start )) s" | tee -a $(BACKEND_DIR)/times.txt
	cat $(BACKEND_DIR)/logs/6_gds.log

# Metal1 rails and the TopMetal1 straps are left out of the picture.
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.gds flow/picture.py
	$(KLAYOUT_PYTHON) flow/picture.py --layout $< --layers $(PLATFORM_DIR)/sg13g2.lyp \
	    --hide 8/0 --hide 126/0 --width 800 --output $@

# CLOCK REPORT
# One corner per session, on the extracted final layout, or on the tree stage with placement estimates.
clock-report: $(FLOW_DIR)/6_final.stamp
	@mkdir -p $(BACKEND_DIR)/logs
	status=0; for corner in slow fast; do \
	    CLOCK_REPORT_DEF=$(FLOW_DIR)/6_final.def CLOCK_REPORT_SPEF=$(FLOW_DIR)/6_final.spef \
	    CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_FILE=$(FLOW_DIR)/6_final_clock_$$corner.txt $(BACKEND_ENV) \
	    $(CLOCK_REPORT_RUN) scripts/clock_report.tcl > $(BACKEND_DIR)/logs/6_clock_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|CLOCK REPORT)|Error' $(BACKEND_DIR)/logs/6_clock_$$corner.log; \
	done; exit $$status

clock-report-cts: $(FLOW_DIR)/4_cts.stamp
	@mkdir -p $(BACKEND_DIR)/logs
	status=0; for corner in slow fast; do \
	    CLOCK_REPORT_DEF=$(FLOW_DIR)/4_cts.def CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_FILE=$(FLOW_DIR)/4_cts_clock_$$corner.txt $(BACKEND_ENV) \
	    $(CLOCK_REPORT_RUN) scripts/clock_report.tcl > $(BACKEND_DIR)/logs/4_clock_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|CLOCK REPORT)|Error' $(BACKEND_DIR)/logs/4_clock_$$corner.log; \
	done; exit $$status

# A skew limit of 1 ps lies below any measured tree, so the report must fail on it.
test-clock-report: $(FLOW_DIR)/4_cts.stamp
	@mkdir -p $(BACKEND_DIR)/logs
	CLOCK_REPORT_DEF=$(FLOW_DIR)/4_cts.def CLOCK_SKEW_LIMIT=0.001 CLOCK_REPORT_FILE=$(BACKEND_DIR)/clock_bad.txt \
	    $(BACKEND_ENV) $(CLOCK_REPORT_RUN) scripts/clock_report.tcl > $(BACKEND_DIR)/logs/clock_bad.log 2>&1; \
	    status=$$?; grep -E '^(FAIL|CLOCK REPORT)' $(BACKEND_DIR)/logs/clock_bad.log; \
	    test $$status -ne 0 && grep -q '^FAIL skew within clk_core' $(BACKEND_DIR)/clock_bad.txt \
	    && grep -q '^CLOCK REPORT FAIL' $(BACKEND_DIR)/clock_bad.txt \
	    && echo "test-clock-report: the report failed on the tight limit as expected"

# DECAP CELLS
# The decap cells inserted at global route must all reach the final DEF and the LVS netlist, and no stage log may
# report a failed legalization (DPL-0036), filler cells in the way (DPL-0037) or a gap that no filler fits
# (DPL-0002).
BACKEND_STAGE_LOGS := $(foreach stage,4_1_cts 4_cts 4_2_shift 5_1_grt 5_route 5_2_eco 5_3_eco 6_final,$(BACKEND_DIR)/logs/$(stage).log)
DECAP_CHECK = python3 scripts/check_decap.py --inserted $(BACKEND_DIR)/logs/5_1_grt.log

.PHONY: check-decap test-check-decap decap-capacitance

# Capacitance of each decap cell from the kit's models, at 1.2 V and 27 C, for the settings and the integration
# notes. The simulator reads the kit's start-up file from the working folder, so a copy goes there.
decap-capacitance:
	@mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cp scripts/decap_capacitance.sp build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1 \
	    || { tail -20 decap_capacitance.log; exit 1; }
	grep -E '^decap_[48]_ff = ' build/decap/decap_capacitance.log
	test $$(grep -cE '^decap_[48]_ff = [0-9.]+e[+-][0-9]+$$' build/decap/decap_capacitance.log) -eq 2

check-decap: $(FLOW_DIR)/6_final.stamp
	$(DECAP_CHECK) --def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final_lvs.v --logs $(BACKEND_STAGE_LOGS)

# The check must fail on a final DEF that lost one decap cell and on a routing log that reports DPL-0036.
test-check-decap: $(FLOW_DIR)/6_final.stamp
	@mkdir -p $(BACKEND_DIR)/cases
	sed '0,/^ *- \S* sg13g2_decap_/{/^ *- \S* sg13g2_decap_/d}' $(FLOW_DIR)/6_final.def > $(BACKEND_DIR)/cases/lost_decap.def
	! $(DECAP_CHECK) --def $(BACKEND_DIR)/cases/lost_decap.def --logs $(BACKEND_STAGE_LOGS) \
	    > $(BACKEND_DIR)/cases/lost_decap.txt
	grep -q '^FAIL final DEF holds [0-9]* decap cells, [0-9]* were inserted' $(BACKEND_DIR)/cases/lost_decap.txt
	{ cat $(BACKEND_DIR)/logs/5_route.log; echo '[ERROR DPL-0036] Detailed placement failed.'; } \
	    > $(BACKEND_DIR)/cases/5_route.log
	! $(DECAP_CHECK) --def $(FLOW_DIR)/6_final.def --logs $(BACKEND_DIR)/cases/5_route.log \
	    > $(BACKEND_DIR)/cases/legalization.txt
	grep -q '^FAIL .*5_route.log:[0-9]*: \[ERROR DPL-0036\]' $(BACKEND_DIR)/cases/legalization.txt
	@echo "test-check-decap: the lost decap cell and the failed legalization were rejected as expected"

# HAND-OFF VIEWS
# Views of the final layout for the chip, in build/handoff. Each timing session holds one mode and one corner, with
# the parasitics of that corner's sign-off extraction (maximum RC at slow, minimum RC at fast).
LAYOUT_DIR ?= $(FLOW_DIR)
LAYOUT_ENV = $(BACKEND_ENV) FLOW_BUILD=$(LAYOUT_DIR)
HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
VIEW_THREADS ?= 4
VIEW_ENV = $(LAYOUT_ENV) VIEW_THREADS=$(VIEW_THREADS)
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_SPEF_slow := $(HANDOFF_DIR)/dsrx_slow_rcmax.spef
VIEW_SPEF_fast := $(HANDOFF_DIR)/dsrx_fast_rcmin.spef
VIEW_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_lvs.v \
                 $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc) \
                 $(foreach session,$(VIEW_SESSIONS),$(HANDOFF_DIR)/$(TOP)_$(session).lib)
HANDOFF_SOURCE = commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo " with local changes"), \
                 $(LAYOUT_DIR)/6_final.def sha256 $(shell sha256sum $(LAYOUT_DIR)/6_final.def | cut -c1-12)
# Spacing of Metal2 and Metal3 over a parallel run under 1 um, which the way to a notch pin (0.5 um) is.
NOTCH_PIN_CLEARANCE := 0.21

VIEW_VOLTAGE_slow := 1.08
VIEW_VOLTAGE_fast := 1.32
# Outputs that the functional model leaves without an arc. The scan outputs are held at 0 outside scan mode. The
# model writer gives no arc to a port that a clock drives, so the forwarded clocks' insertion delay is handed over
# in the clock reports (clock_slow.txt, clock_fast.txt) instead.
VIEW_NO_ARC_func := ofdm_clk scq_clk 'scan_out*'
VIEW_NO_ARC_shift :=

# view_part SESSION INDEX: the mode (1) or corner (2) of a session name such as func_slow
view_part = $(word $(2),$(subst _, ,$(1)))

.PHONY: handoff handoff-clocks views pin-table check-pin-table check-handoff-ports test-handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/lef_check.txt check-handoff-ports check-pin-table \
         $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/clock_$(corner).txt)
	@echo "HANDOFF PASS: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_DIR)"

views: $(foreach session,$(VIEW_SESSIONS),$(HANDOFF_DIR)/$(TOP)_$(session).lib)

handoff-clocks: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/clock_$(corner).txt)

# Setup slack at slow of the pacing ring's RATE and UNDERFLOWS entries into the configuration unit's reply register,
# a one-core-cycle path from a clk_d4 edge. The bad case names a register group that does not exist.
RING_READ_RUN = PATH_SLACK_DEF=$(LAYOUT_DIR)/6_final.def PATH_SLACK_SPEF=$(VIEW_SPEF_slow) $(LAYOUT_ENV) \
    $(CLOCK_REPORT_RUN) scripts/path_slack.tcl

ring-read-slack: $(VIEW_SPEF_slow) $(LAYOUT_DIR)/6_final.stamp
	PATH_SLACK_FILE=$(HANDOFF_WORK)/ring_read_slack.txt $(RING_READ_RUN) > $(HANDOFF_WORK)/ring_read_slack.log 2>&1 \
	    || { grep -E '^(SLACK|FAIL)|Error' $(HANDOFF_WORK)/ring_read_slack.log; exit 1; }
	grep -E '^SLACK' $(HANDOFF_WORK)/ring_read_slack.log

test-ring-read-slack: $(VIEW_SPEF_slow) $(LAYOUT_DIR)/6_final.stamp
	status=0; PATH_SLACK_GROUPS=missing_group PATH_SLACK_FILE=$(HANDOFF_WORK)/ring_read_bad.txt $(RING_READ_RUN) \
	    > $(HANDOFF_WORK)/ring_read_bad.log 2>&1 || status=$$?; test $$status -ne 0 \
	    && grep -q '^FAIL no u_scq_release.missing_group register' $(HANDOFF_WORK)/ring_read_bad.log \
	    && echo "test-ring-read-slack: the missing group was rejected as expected"

.PHONY: ring-read-slack test-ring-read-slack

# Worst setup and hold paths into the clock gates' enable pins, at each corner on its sign-off extraction, one corner
# a session. The bad case names a gate cell that the layout does not use, and must fail.
GATE_SLACK_RUN = GATE_SLACK_DEF=$(LAYOUT_DIR)/6_final.def $(LAYOUT_ENV) $(CLOCK_REPORT_RUN) scripts/gate_enable_slack.tcl

gate-enable-slack: $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) $(LAYOUT_DIR)/6_final.stamp
	@mkdir -p $(HANDOFF_WORK)
	status=0; for corner in $(VIEW_CORNERS); do \
	    spef=$(HANDOFF_DIR)/dsrx_$${corner}_rc$$(test $$corner = slow && echo max || echo min).spef; \
	    GATE_SLACK_CORNER=$$corner GATE_SLACK_SPEF=$$spef GATE_SLACK_FILE=$(HANDOFF_WORK)/gate_enable_$$corner.txt \
	        $(GATE_SLACK_RUN) > $(HANDOFF_WORK)/gate_enable_$$corner.log 2>&1 || status=1; \
	    grep -E '^(GATES|SLACK|FAIL)|Error' $(HANDOFF_WORK)/gate_enable_$$corner.log; \
	done; exit $$status

test-gate-enable-slack: $(VIEW_SPEF_slow) $(LAYOUT_DIR)/6_final.stamp
	status=0; GATE_SLACK_MASTER=sg13g2_lgcp_1 GATE_SLACK_SPEF=$(VIEW_SPEF_slow) GATE_SLACK_FILE=$(HANDOFF_WORK)/gate_enable_bad.txt \
	    $(GATE_SLACK_RUN) > $(HANDOFF_WORK)/gate_enable_bad.log 2>&1 || status=$$?; test $$status -ne 0 \
	    && grep -q '^FAIL no sg13g2_lgcp_1 instance' $(HANDOFF_WORK)/gate_enable_bad.log \
	    && echo "test-gate-enable-slack: the unused gate cell was rejected as expected"

.PHONY: gate-enable-slack test-gate-enable-slack

# GDS and netlists. The timing netlist is written without fill and decap cells, the LVS netlist with both and
# with the supply connections.
$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/6_final.stamp
	@mkdir -p $(@D)
	python3 scripts/check_netlist.py $(LAYOUT_DIR)/6_final.v --top $(TOP) --refuse 'sg13g2_fill_*' 'sg13g2_decap_*'
	cp $(LAYOUT_DIR)/6_final.v $@

$(HANDOFF_DIR)/$(TOP)_lvs.v: $(LAYOUT_DIR)/6_final.stamp scripts/check_decap.py
	@mkdir -p $(@D)
	python3 scripts/check_decap.py --def $(LAYOUT_DIR)/6_final.def --netlist $(LAYOUT_DIR)/6_final_lvs.v
	grep -q '^ *sg13g2_fill_[0-9]* ' $(LAYOUT_DIR)/6_final_lvs.v
	cp $(LAYOUT_DIR)/6_final_lvs.v $@

# Parasitics. Sign-off's extraction reads the DEF in OpenROAD, whose extractor counts the kit's via resistance.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/6_final.stamp flow/parasitics.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW_CORNER=$(call view_part,$*,1) VIEW_SPEF=$@ VIEW_RULES=$(HANDOFF_WORK)/$*.rules $(VIEW_ENV) $(OPENROAD) -exit -no_init -threads $(VIEW_THREADS) \
	    flow/parasitics.tcl > $(HANDOFF_WORK)/parasitics_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics_$*.log; exit 1; }
	grep -q '^\*D_NET' $@

$(HANDOFF_WORK)/spef_totals.txt: $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) scripts/spef_totals.py
	python3 scripts/spef_totals.py $(VIEW_SPEF_slow) $(VIEW_SPEF_fast) --ratio $$(python3 -c 'print(0.88 / 1.12)') > $@ \
	    || { cat $@; exit 1; }
	cat $@

# Insertion delay and skew of every clock, and the forwarded clocks at their pins, on the same parasitics.
$(HANDOFF_DIR)/clock_slow.txt: $(VIEW_SPEF_slow)
$(HANDOFF_DIR)/clock_fast.txt: $(VIEW_SPEF_fast)
$(HANDOFF_DIR)/clock_%.txt: scripts/clock_report.tcl $(LAYOUT_DIR)/6_final.stamp
	CLOCK_REPORT_DEF=$(LAYOUT_DIR)/6_final.def CLOCK_REPORT_SPEF=$(VIEW_SPEF_$*) CLOCK_REPORT_CORNER=$* \
	    CLOCK_REPORT_FILE=$@ $(LAYOUT_ENV) $(CLOCK_REPORT_RUN) scripts/clock_report.tcl \
	    > $(HANDOFF_WORK)/clock_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/clock_$*.log; exit 1; }
	cat $@

# Reference latency and port slack under the committed constraints, one session a mode and corner.
define view_session
$(HANDOFF_WORK)/latency_$(1).txt: $(VIEW_SPEF_$(call view_part,$(1),2)) constraints/dsrx_$(call view_part,$(1),1).sdc \
        flow/latency.tcl flow/corner.tcl $(LAYOUT_DIR)/6_final.stamp $(HANDOFF_WORK)/spef_totals.txt
	VIEW_MODE=$(call view_part,$(1),1) VIEW_CORNER=$(call view_part,$(1),2) VIEW_SPEF=$(VIEW_SPEF_$(call view_part,$(1),2)) \
	    VIEW_LATENCY=$$@ VIEW_PORTS=$(HANDOFF_WORK)/ports_$(1)_committed.txt $(VIEW_ENV) $(BACKEND_RUN) flow/latency.tcl \
	    > $(HANDOFF_WORK)/latency_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/latency_$(1).log; rm -f $$@; exit 1; }
	cat $$@

$(HANDOFF_WORK)/view_$(1).sdc: $(HANDOFF_WORK)/latency_$(call view_part,$(1),1)_slow.txt \
        $(HANDOFF_WORK)/latency_$(call view_part,$(1),1)_fast.txt constraints/dsrx_$(call view_part,$(1),1).sdc scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/dsrx_$(call view_part,$(1),1).sdc \
	    $$(addprefix --latency ,$$(filter %.txt,$$^)) --source "$$(HANDOFF_SOURCE)" --view $(call view_part,$(1),2) -o $$@

# The timing model, from constraints without driving cells.
$(HANDOFF_DIR)/$(TOP)_$(1).lib: $(HANDOFF_WORK)/view_$(1).sdc flow/views.tcl flow/corner.tcl $(HANDOFF_DIR)/$(TOP).v \
        scripts/check_liberty.py
	VIEW_MODE=$(call view_part,$(1),1) VIEW_CORNER=$(call view_part,$(1),2) VIEW_SPEF=$(VIEW_SPEF_$(call view_part,$(1),2)) \
	    VIEW_SDC=$$< VIEW_LIB=$$@ $(VIEW_ENV) $(BACKEND_RUN) flow/views.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/model_$(1).log; rm -f $$@; exit 1; }
	python3 scripts/check_liberty.py $$@ $(HANDOFF_DIR)/$(TOP).v --top $(TOP) --library $(TOP)_$(1) \
	    --voltage $(VIEW_VOLTAGE_$(call view_part,$(1),2)) --no-arc $(VIEW_NO_ARC_$(call view_part,$(1),1)) \
	    || { mv $$@ $$@.bad; exit 1; }

# Port slack again under the hand-off SDC, which must time the inputs as the committed SDC does and the outputs
# no looser.
$(HANDOFF_WORK)/ports_$(1)_handoff.txt: $(HANDOFF_DIR)/$(TOP)_$(call view_part,$(1),1).sdc flow/views.tcl flow/corner.tcl
	VIEW_MODE=$(call view_part,$(1),1) VIEW_CORNER=$(call view_part,$(1),2) VIEW_SPEF=$(VIEW_SPEF_$(call view_part,$(1),2)) \
	    VIEW_SDC=$$< VIEW_PORTS=$$@.tmp $(VIEW_ENV) $(BACKEND_RUN) flow/views.tcl > $(HANDOFF_WORK)/ports_$(1).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/ports_$(1).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach session,$(VIEW_SESSIONS),$(eval $(call view_session,$(session))))

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/latency_%_slow.txt $(HANDOFF_WORK)/latency_%_fast.txt constraints/dsrx_%.sdc \
        scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/dsrx_$*.sdc $(addprefix --latency ,$(filter %.txt,$^)) \
	    --source "$(HANDOFF_SOURCE)" -o $@
	! grep -n '/opt/\|^ *source ' $@

check-handoff-ports: $(foreach session,$(VIEW_SESSIONS),$(HANDOFF_WORK)/ports_$(session)_handoff.txt)
	status=0; for session in $(VIEW_SESSIONS); do \
	    python3 scripts/compare_ports.py $(HANDOFF_WORK)/ports_$${session}_committed.txt \
	        $(HANDOFF_WORK)/ports_$${session}_handoff.txt --label $$session || status=1; \
	done; exit $$status

# Abstract. The router's abstract is a box with merged obstructions; the notch is cut out of it, the L outline added,
# and a way opened to each notch pin.
$(HANDOFF_WORK)/abstract.lef: $(LAYOUT_DIR)/6_final.stamp flow/abstract.tcl
	@mkdir -p $(@D)
	VIEW_ABSTRACT=$@ VIEW_EXACT=$(HANDOFF_WORK)/abstract_exact.lef $(VIEW_ENV) $(BACKEND_RUN) flow/abstract.tcl \
	    > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/abstract.lef $(LAYOUT_DIR)/6_final.stamp scripts/handoff_lef.py
	@mkdir -p $(@D)
	python3 scripts/handoff_lef.py $< $(LAYOUT_DIR)/6_final.def --clearance $(NOTCH_PIN_CLEARANCE) -o $@

LEF_CHECK = python3 scripts/check_lef.py --clearance $(NOTCH_PIN_CLEARANCE) --exact $(HANDOFF_WORK)/abstract_exact.lef

$(HANDOFF_WORK)/lef_check.txt: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v scripts/check_lef.py
	$(LEF_CHECK) $< $(LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/$(TOP).v > $@.tmp; status=$$?; cat $@.tmp; \
	    test $$status -eq 0 && mv $@.tmp $@

# The pin table of the integration notes is generated from the final DEF and committed.
PIN_TABLE ?= doc/pins.rst

pin-table: $(LAYOUT_DIR)/6_final.stamp
	python3 scripts/pin_table.py $(LAYOUT_DIR)/6_final.def -o doc/pins.rst

check-pin-table: $(LAYOUT_DIR)/6_final.stamp
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/pin_table.py $(LAYOUT_DIR)/6_final.def -o $(HANDOFF_WORK)/pins.rst
	@cmp -s $(HANDOFF_WORK)/pins.rst $(PIN_TABLE) \
	    || { echo "$(PIN_TABLE) does not match the final layout: run make pin-table"; exit 1; }

# Every check of the hand-off must fail on a bad input: the router's own abstract (a box with obstructions in the
# notch), the hand-off LEF with a Metal2 obstruction moved into the notch, a way to the notch pins wider than the
# exact shapes leave, a netlist with a fill cell, an LVS netlist short of one decap cell, two SPEF files of one
# corner, a constraint that the hand-off SDC cannot carry, latencies 0.1 ns late, a model checked without its
# known outputs, and a changed pin table.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
# The wide way's clearance. At 0.6 um the ways of route-08 crossed other metal, those of route-09 did not (the
# check then failed only on the pins' opening); at 2 um 38 of route-09's 78 ways are crossed.
WIDE_WAY_CLEARANCE := 2.0

test-handoff: handoff
	@mkdir -p $(HANDOFF_CASES)
	! python3 scripts/check_lef.py --clearance $(NOTCH_PIN_CLEARANCE) $(HANDOFF_WORK)/abstract.lef \
	    $(LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_CASES)/abstract.txt
	grep -q '^FAIL outline: 0 OVERLAP' $(HANDOFF_CASES)/abstract.txt
	grep -q '^FAIL obstructions Metal2: [0-9]* rectangles, [1-9][0-9]* reaching into the notch' $(HANDOFF_CASES)/abstract.txt
	python3 tests/cases/lef_into_notch.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CASES)/into_notch.lef
	! python3 scripts/check_lef.py --clearance $(NOTCH_PIN_CLEARANCE) $(HANDOFF_CASES)/into_notch.lef \
	    $(LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_CASES)/into_notch.txt
	grep -q '^FAIL obstructions Metal2: [0-9]* rectangles, 1 reaching into the notch' $(HANDOFF_CASES)/into_notch.txt
	grep -qx 'LEF CHECK FAIL (1 faults)' $(HANDOFF_CASES)/into_notch.txt
	! python3 scripts/check_lef.py --clearance $(WIDE_WAY_CLEARANCE) --exact $(HANDOFF_WORK)/abstract_exact.lef $(HANDOFF_DIR)/$(TOP).lef \
	    $(LAYOUT_DIR)/6_final.def $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_CASES)/wide_way.txt
	grep -q '^FAIL ways to the notch pins free of other metal' $(HANDOFF_CASES)/wide_way.txt
	sed 's/^endmodule/  sg13g2_fill_2 FILLER_CASE ();\nendmodule/' $(HANDOFF_DIR)/$(TOP).v > $(HANDOFF_CASES)/fill.v
	! python3 scripts/check_netlist.py $(HANDOFF_CASES)/fill.v --top $(TOP) --refuse 'sg13g2_fill_*' 'sg13g2_decap_*' \
	    > $(HANDOFF_CASES)/fill.txt
	grep -qx 'FAIL 1 instances of sg13g2_fill_2' $(HANDOFF_CASES)/fill.txt
	sed '0,/^ *sg13g2_decap_[0-9]* /{/^ *sg13g2_decap_[0-9]* /d}' $(HANDOFF_DIR)/$(TOP)_lvs.v > $(HANDOFF_CASES)/lvs.v
	! python3 scripts/check_decap.py --def $(LAYOUT_DIR)/6_final.def --netlist $(HANDOFF_CASES)/lvs.v \
	    > $(HANDOFF_CASES)/lvs.txt
	grep -q '^FAIL netlist .* holds [0-9]* decap cells, [0-9]* were inserted' $(HANDOFF_CASES)/lvs.txt
	! python3 scripts/spef_totals.py $(VIEW_SPEF_slow) $(VIEW_SPEF_slow) --ratio $$(python3 -c 'print(0.88 / 1.12)') \
	    > $(HANDOFF_CASES)/spef.txt
	grep -q '^SPEF RATIO FAIL' $(HANDOFF_CASES)/spef.txt
	{ cat constraints/dsrx_func.sdc; echo 'set_max_delay [mean_clock_arrival clk_core] -to [get_ports rsp_tvalid]'; } \
	    > $(HANDOFF_CASES)/mean.sdc
	! python3 scripts/handoff_sdc.py $(HANDOFF_CASES)/mean.sdc --latency $(HANDOFF_WORK)/latency_func_slow.txt \
	    --latency $(HANDOFF_WORK)/latency_func_fast.txt --source case -o $(HANDOFF_CASES)/mean_out.sdc \
	    2> $(HANDOFF_CASES)/mean.txt
	grep -q 'cannot carry' $(HANDOFF_CASES)/mean.txt
	awk '$$1 == "reference" { $$5 = $$5 + 0.1 } { print }' $(HANDOFF_WORK)/latency_func_slow.txt > $(HANDOFF_CASES)/late_slow.txt
	python3 scripts/handoff_sdc.py constraints/dsrx_func.sdc --latency $(HANDOFF_CASES)/late_slow.txt \
	    --latency $(HANDOFF_WORK)/latency_func_fast.txt --source case -o $(HANDOFF_CASES)/late.sdc
	VIEW_MODE=func VIEW_CORNER=slow VIEW_SPEF=$(VIEW_SPEF_slow) VIEW_SDC=$(HANDOFF_CASES)/late.sdc \
	    VIEW_PORTS=$(HANDOFF_CASES)/late_ports.txt $(VIEW_ENV) $(BACKEND_RUN) flow/views.tcl > $(HANDOFF_CASES)/late.log 2>&1
	! python3 scripts/compare_ports.py $(HANDOFF_WORK)/ports_func_slow_committed.txt $(HANDOFF_CASES)/late_ports.txt \
	    --label late > $(HANDOFF_CASES)/late.txt
	grep -q '^FAIL rsp_tready setup' $(HANDOFF_CASES)/late.txt && grep -q '^PORT SLACK late FAIL' $(HANDOFF_CASES)/late.txt
	! python3 scripts/check_liberty.py $(HANDOFF_DIR)/$(TOP)_func_slow.lib $(HANDOFF_DIR)/$(TOP).v --top $(TOP) \
	    --library $(TOP)_func_slow --voltage $(VIEW_VOLTAGE_slow) > $(HANDOFF_CASES)/no_arc.txt
	grep -q '^FAIL outputs without an arc: 10 (ofdm_clk' $(HANDOFF_CASES)/no_arc.txt
	sed '0,/^clk_core /s/^clk_core \(.*\)\( [0-9.,]*\)$$/clk_core \1 0/' doc/pins.rst > $(HANDOFF_CASES)/pins.rst
	! cmp -s doc/pins.rst $(HANDOFF_CASES)/pins.rst
	! $(MAKE) --no-print-directory check-pin-table PIN_TABLE=$(HANDOFF_CASES)/pins.rst
	@echo "test-handoff: every check failed on its bad case as expected"

# UNIT BENCHES
UNIT_DIR := build/unit
UNIT_BENCHES := $(patsubst tb/unit/%.sv,%,$(wildcard tb/unit/*_tb.sv))
SRAM_MODELS := RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal $(MACROS)

$(UNIT_DIR)/files.f: design.json
	mkdir -p $(UNIT_DIR)
	{ echo +define+FUNCTIONAL; \
	  echo -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for model in $(SRAM_MODELS); do echo $(KIT_DIR)/sg13g2_sram/verilog/$$model.v; done; \
	  for file in $(RTL); do echo $$file; done; } > $@

unit: $(UNIT_DIR)/files.f
	@status=0; for bench in $(UNIT_BENCHES); do \
	    $(UNIT_SIM) $(UNIT_DIR)/files.f tb/unit/$$bench.sv --top $$bench > $(UNIT_DIR)/$$bench.log 2>&1 \
	        && tail -1 $(UNIT_DIR)/$$bench.log | grep -q '^BENCH PASS' \
	        && echo "PASS $$bench" || { echo "FAIL $$bench"; tail -5 $(UNIT_DIR)/$$bench.log; status=1; }; \
	done; exit $$status

# OVERFLOW CASES
# Each tests/cases/overflow_ARRAY.patch makes a copy of the RTL in which that flip-flop array takes a push
# while full in one of the top-level runs: a smaller array, a looser credit or guard, or a slower reader.
# Every case must refuse at least OVERFLOW_MARGIN pushes, so that it still overflows when a depth moves by
# a word or two. The counts of the last run are in build/overflow/*/refused.txt.
OVERFLOW_DIR := build/overflow
OVERFLOW_MARGIN := 5

# overflow_copy FOLDER CASE: the patched copy of the RTL in FOLDER, with its file list
define overflow_copy
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/ \
	    && patch -s -p1 -d $(1) < tests/cases/overflow_$(2).patch \
	    && ! diff -rq rtl $(1)/rtl > /dev/null \
	    && sed "s#^rtl/#$(1)/rtl/#" $(UNIT_DIR)/files.f > $(1)/files.f
endef

# The buffer manager bench must fail on a push into its full payload FIFO and its full decision FIFO, and
# count the refused pushes of the case's own FIFO.
test-unit-overflow: $(UNIT_DIR)/files.f
	rm -f $(OVERFLOW_DIR)/unit/refused.txt
	for case in payload_fifo decision_fifo; do \
	    $(call overflow_copy,$(OVERFLOW_DIR)/unit/$$case,$$case) || exit 1; \
	    $(UNIT_SIM) $(OVERFLOW_DIR)/unit/$$case/files.f tb/unit/dsrx_bufmgr_tb.sv --top dsrx_bufmgr_tb \
	        > $(OVERFLOW_DIR)/unit/$$case/unit.log 2>&1; \
	    grep -m2 -E 'FIFO: push while full|^BENCH' $(OVERFLOW_DIR)/unit/$$case/unit.log; \
	    ! grep -q '^BENCH PASS' $(OVERFLOW_DIR)/unit/$$case/unit.log || exit 1; \
	    refused=$$(sed -n "s/^REFUSED $$case \([0-9][0-9]*\)$$/\1/p" $(OVERFLOW_DIR)/unit/$$case/unit.log); \
	    echo "$$case: $${refused:-no count of} pushes refused while full (margin $(OVERFLOW_MARGIN))" \
	        | tee -a $(OVERFLOW_DIR)/unit/refused.txt; \
	    test -n "$$refused" && test $$refused -ge $(OVERFLOW_MARGIN) || exit 1; \
	done
	grep -q '^ERROR .*: payload FIFO: push while full' $(OVERFLOW_DIR)/unit/payload_fifo/unit.log
	grep -q '^ERROR .*: decision FIFO: push while full' $(OVERFLOW_DIR)/unit/decision_fifo/unit.log
	@echo "test-unit-overflow: the buffer manager bench failed on both overflowing copies as expected"

.PHONY: test-unit-overflow

# RING FAULT
# tests/cases/ring_dr16_fault.patch gives the SC-QAM pacing ring the write path of a ring that holds in its
# idle visits: even entries alone take a write, and a write for an odd entry waits one cycle and is lost
# when that cycle is idle. The ring case of the SC-QAM release bench must fail on the copy with its own
# count of lost writes, and pass on the RTL.
RING_DIR := build/ring_fault

test-ring-fault: $(UNIT_DIR)/files.f
	rm -rf $(RING_DIR) && mkdir -p $(RING_DIR)/copy && cp -r rtl $(RING_DIR)/copy/
	patch -s -p1 -d $(RING_DIR)/copy < tests/cases/ring_dr16_fault.patch
	! cmp -s rtl/dsrx_scq_release.v $(RING_DIR)/copy/rtl/dsrx_scq_release.v
	sed "s#^rtl/#$(RING_DIR)/copy/rtl/#" $(UNIT_DIR)/files.f > $(RING_DIR)/copy/files.f
	$(UNIT_SIM) $(UNIT_DIR)/files.f tb/unit/dsrx_scq_release_tb.sv --top dsrx_scq_release_tb \
	    > $(RING_DIR)/rtl.log 2>&1; grep -E '^(CASE ring-phase|BENCH)' $(RING_DIR)/rtl.log
	$(UNIT_SIM) $(RING_DIR)/copy/files.f tb/unit/dsrx_scq_release_tb.sv --top dsrx_scq_release_tb \
	    > $(RING_DIR)/fault.log 2>&1; grep -E '^(CASE ring-phase|BENCH)|ring:' $(RING_DIR)/fault.log | head -12
	grep -qx 'BENCH PASS' $(RING_DIR)/rtl.log
	grep -Eq '^CASE ring-phase: [0-9]+ writes, 0 lost, 0 changed another channel, 0 UNDERFLOWS reads wrong, 0 reads' \
	    $(RING_DIR)/rtl.log
	! grep -q '^BENCH PASS' $(RING_DIR)/fault.log
	grep -Eq '^CASE ring-phase: [0-9]+ writes, [1-9][0-9]* lost' $(RING_DIR)/fault.log
	@echo "test-ring-fault: the ring case lost writes on the faulty copy and passed on the RTL"

.PHONY: test-ring-fault

# FIX CASES
# Each tests/cases/fault_CASE.patch puts back the release 1.2 code of a mended fault: the parser that
# dropped a frame cut right after its sequence number as malformed (sequence_cut), the queue whose
# channels reached their level while still purging a packet discarded by a domain reset (purge_level),
# and the queue that freed a packet handed over before a domain reset when it left the intake during
# the reset (intake_reset). The case must miss on the copy and pass on the RTL: the sequence-cut case of
# the parser bench and the purge-level case of the queue bench.
FIX_DIR := build/fix_cases
FIX_SCQ_CLEAN := packets discarded, [0-9]+ start requests, 0 null starts with TS queued, 0 level reports while purging, 0 kept packets freed
FIX_OFDM_CLEAN := packets discarded, [0-9]+ start requests, 0 null starts with packets queued, 0 level reports while purging, 0 kept packets freed

test-fix-cases: $(UNIT_DIR)/files.f
	rm -rf $(FIX_DIR)
	for case in sequence_cut purge_level intake_reset; do \
	    mkdir -p $(FIX_DIR)/$$case && cp -r rtl $(FIX_DIR)/$$case/ \
	    && patch -s -p1 -d $(FIX_DIR)/$$case < tests/cases/fault_$$case.patch \
	    && ! diff -rq rtl $(FIX_DIR)/$$case/rtl > /dev/null \
	    && sed "s#^rtl/#$(FIX_DIR)/$$case/rtl/#" $(UNIT_DIR)/files.f > $(FIX_DIR)/$$case/files.f || exit 1; \
	done
	$(UNIT_SIM) $(FIX_DIR)/sequence_cut/files.f tb/unit/dsrx_parser_tb.sv --top dsrx_parser_tb \
	    > $(FIX_DIR)/sequence_cut/fault.log 2>&1; grep -E '^(CASE sequence-cut|BENCH)' $(FIX_DIR)/sequence_cut/fault.log
	$(UNIT_SIM) $(UNIT_DIR)/files.f tb/unit/dsrx_parser_tb.sv --top dsrx_parser_tb \
	    > $(FIX_DIR)/sequence_cut/rtl.log 2>&1; grep -E '^(CASE sequence-cut|BENCH)' $(FIX_DIR)/sequence_cut/rtl.log
	$(UNIT_SIM) $(FIX_DIR)/purge_level/files.f tb/unit/dsrx_queue_tb.sv --top dsrx_queue_tb \
	    > $(FIX_DIR)/purge_level/fault.log 2>&1; grep -E '^(CASE purge-level|BENCH)' $(FIX_DIR)/purge_level/fault.log
	$(UNIT_SIM) $(UNIT_DIR)/files.f tb/unit/dsrx_queue_tb.sv --top dsrx_queue_tb \
	    > $(FIX_DIR)/purge_level/rtl.log 2>&1; grep -E '^(CASE purge-level|BENCH)' $(FIX_DIR)/purge_level/rtl.log
	$(UNIT_SIM) $(FIX_DIR)/intake_reset/files.f tb/unit/dsrx_queue_tb.sv --top dsrx_queue_tb \
	    > $(FIX_DIR)/intake_reset/fault.log 2>&1; grep -E '^(CASE purge-level|BENCH)' $(FIX_DIR)/intake_reset/fault.log
	! grep -q '^BENCH PASS' $(FIX_DIR)/sequence_cut/fault.log
	grep -Eq '^CASE sequence-cut: 8 frames, .*, [1-9][0-9]* missed$$' $(FIX_DIR)/sequence_cut/fault.log
	grep -qx 'BENCH PASS' $(FIX_DIR)/sequence_cut/rtl.log
	grep -qx 'CASE sequence-cut: 8 frames, 4 truncated with an empty payload, 4 malformed, 0 missed' \
	    $(FIX_DIR)/sequence_cut/rtl.log
	! grep -q '^BENCH PASS' $(FIX_DIR)/purge_level/fault.log
	grep -Eq '^CASE purge-level SC-QAM: 64 resets, [0-9]+ packets discarded, [0-9]+ start requests, [1-9][0-9]* null starts' \
	    $(FIX_DIR)/purge_level/fault.log
	grep -Eq '^CASE purge-level OFDM: 64 resets, [0-9]+ packets discarded, [0-9]+ start requests, [1-9][0-9]* null starts' \
	    $(FIX_DIR)/purge_level/fault.log
	grep -qx 'BENCH PASS' $(FIX_DIR)/purge_level/rtl.log
	grep -Eq '^CASE purge-level SC-QAM: 64 resets, [0-9]+ $(FIX_SCQ_CLEAN), [0-9]+ TS served$$' $(FIX_DIR)/purge_level/rtl.log
	grep -Eq '^CASE purge-level OFDM: 64 resets, [0-9]+ $(FIX_OFDM_CLEAN), [0-9]+ packets served$$' $(FIX_DIR)/purge_level/rtl.log
	! grep -q '^BENCH PASS' $(FIX_DIR)/intake_reset/fault.log
	grep -Eq '^CASE purge-level OFDM: .*, [1-9][0-9]* kept packets freed, ' $(FIX_DIR)/intake_reset/fault.log
	@echo "test-fix-cases: every case missed on its release 1.2 copy and passed on the RTL"

.PHONY: test-fix-cases

# PEAK FILL
# The probe reads the fill of the largest flip-flop arrays through the RTL hierarchy. It is compiled
# here beside the top-level bench, never in the sign-off bench, which also runs on the netlists.
FILL_DIR := build/bench_fill
FILL_RUNS := test=workload test=reorder test=overload test=backpressure test=backpressure,seed=10 test=admission test=config
FILL_ARRAYS := payload_fifo decision_fifo request_queue reply_buffer order_queue handover_queue scq_word_fifo \
               ofdm_word_fifo pacing_ring scq_release_fifo ofdm_release_fifo scq_chains cell_accounts
FILL_SOURCES := tb/dsrx_model.sv tb/dsrx_tb.sv tb/dsrx_fill_probe.sv
FILL_EVENTS := shed scan_wait resync_wait timeout_release gap_fill
FILL_QUEUES := $(filter-out pacing_ring scq_chains cell_accounts,$(FILL_ARRAYS))
FILL_TABLE = python3 scripts/fill_table.py --arrays $(FILL_ARRAYS) --events $(FILL_EVENTS) --queues $(FILL_QUEUES)
BENCH_THREADS ?= 2

# fill_run FOLDER RUN EXTRA: one run of the bench with the probe, from a run name such as test=backpressure,seed=10
define fill_run
	mkdir -p $(1); \
	$(BENCH_SIM) $(UNIT_DIR)/files.f $(3) $(FILL_SOURCES) --top dsrx_tb --top dsrx_fill_probe \
	    $$(echo +$(2) | sed 's/,/ +/g') > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

bench-fill: $(UNIT_DIR)/files.f
	rm -rf $(FILL_DIR)/runs
	for run in $(FILL_RUNS); do $(call fill_run,$(FILL_DIR)/runs/$$run,$$run,); done
	$(FILL_TABLE) --dir $(FILL_DIR)/runs --runs $(FILL_RUNS) --output $(FILL_DIR)/fill.txt

# Two bad probes on the admission run: one names an instance that does not exist, the other takes the
# handover queue as 2 entries deep, below the 4 that the run fills. The table must reject both.
test-bench-fill: $(UNIT_DIR)/files.f test-fill-overflow
	rm -rf $(FILL_DIR)/bad
	$(call fill_run,$(FILL_DIR)/bad/missing,test=admission,+define+FILL_PROBE_BAD)
	$(call fill_run,$(FILL_DIR)/bad/depth,test=admission,+define+FILL_DEPTH_BAD)
	$(FILL_TABLE) --dir $(FILL_DIR)/bad --runs missing depth > $(FILL_DIR)/bad/table.txt; \
	    status=$$?; grep -E '^(FAIL|BENCH FILL)' $(FILL_DIR)/bad/table.txt; test $$status -ne 0
	grep -q 'u_reorder_missing' $(FILL_DIR)/bad/missing/sim.log
	grep -q '^FAIL missing: simulator exit [1-9]' $(FILL_DIR)/bad/table.txt
	grep -q '^FAIL missing: no fill line for handover_queue' $(FILL_DIR)/bad/table.txt
	grep -q '^FAIL depth: handover_queue peak [3-9] exceeds its built depth 2' $(FILL_DIR)/bad/table.txt
	@echo "test-bench-fill: both bad probes were rejected as expected"

# Each overflow case runs with the probe in the one run where its array overflows, and the table must fail
# naming that array, with at least OVERFLOW_MARGIN pushes refused. A word FIFO of the queue unit stops at
# its first lost word, which leaves a response unanswered, so its cases run where core resets restart it.
FILL_OVERFLOW_RUNS := payload_fifo:test=admission decision_fifo:test=admission request_queue:test=admission \
                      reply_buffer:test=config order_queue:test=admission handover_queue:test=admission \
                      scq_word_fifo:test=reset_core ofdm_word_fifo:test=reset_core \
                      scq_release_fifo:test=backpressure ofdm_release_fifo:test=backpressure

test-fill-overflow: $(UNIT_DIR)/files.f
	test $(words $(FILL_OVERFLOW_RUNS)) -eq $(words $(FILL_QUEUES))
	rm -f $(OVERFLOW_DIR)/fill/refused.txt
	for entry in $(FILL_OVERFLOW_RUNS); do \
	    case=$${entry%%:*}; run=$${entry#*:}; folder=$(OVERFLOW_DIR)/fill/$$case; \
	    $(call overflow_copy,$$folder,$$case) || exit 1; \
	    mkdir -p $$folder/probe/$$case; \
	    $(BENCH_SIM) $$folder/files.f $(FILL_SOURCES) --top dsrx_tb --top dsrx_fill_probe \
	        $$(echo +$$run | sed 's/,/ +/g') > $$folder/probe/$$case/sim.log 2>&1; \
	    echo $$? > $$folder/probe/$$case/status; \
	    $(FILL_TABLE) --dir $$folder/probe --runs $$case > $$folder/table.txt; \
	    status=$$?; grep -E "^FAIL $$case: $$case refused [1-9]" $$folder/table.txt \
	        && test $$status -ne 0 || { echo "$$case: the table did not fail on $$case"; exit 1; }; \
	    refused=$$(sed -n "s/^FAIL $$case: $$case refused \([0-9][0-9]*\) pushes while full$$/\1/p" $$folder/table.txt); \
	    echo "$$case: $$refused pushes refused in $$run (margin $(OVERFLOW_MARGIN))" | tee -a $(OVERFLOW_DIR)/fill/refused.txt; \
	    test $$refused -ge $(OVERFLOW_MARGIN) || { echo "$$case: below the margin"; exit 1; }; \
	done
	@echo "test-fill-overflow: the probe named the overflowing array of every case, each above the margin"

.PHONY: bench-fill test-bench-fill test-fill-overflow

# QUEUE GUARD CASES
# Each patch in tests/cases makes a copy of the RTL that loses a packet of channel 30 under the descriptor
# queue guard without its count: a guard drop left out of DROPS, a descriptor freed after its release, and
# the same with DROPS raised as for a guard drop. The admission run must fail on each copy with the
# case's own message, and pass on the RTL.
GUARD_DIR := build/queue_guard
GUARD_CASES := queue_guard_uncounted queue_guard_lost queue_guard_lost_counted
GUARD_DROPS_FAIL := queue guard: channel 30, [0-9]+ packets never left, but DROPS rose by
GUARD_LOST_FAIL := queue guard: channel 30 LOST rose by [0-9]+, fewer than the

# guard_run FOLDER FILES: the admission run, its exit code in FOLDER/status
define guard_run
	mkdir -p $(1); \
	$(BENCH_SIM) $(2) tb/dsrx_model.sv tb/dsrx_tb.sv --top dsrx_tb +test=admission > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status; echo "$$(basename $(1)): exit $$(cat $(1)/status)"; \
	grep -E '(queue guard|^CASE queue-guard|^BENCH)' $(1)/sim.log
endef

test-queue-guard: $(UNIT_DIR)/files.f
	rm -rf $(GUARD_DIR)
	$(call guard_run,$(GUARD_DIR)/rtl,$(UNIT_DIR)/files.f)
	for case in $(GUARD_CASES); do \
	    mkdir -p $(GUARD_DIR)/$$case && cp -r rtl $(GUARD_DIR)/$$case/ \
	    && patch -s -p1 -d $(GUARD_DIR)/$$case < tests/cases/$$case.patch || exit 1; \
	    sed "s#^rtl/#$(GUARD_DIR)/$$case/rtl/#" $(UNIT_DIR)/files.f > $(GUARD_DIR)/$$case/files.f; \
	    ! cmp -s rtl/dsrx_reorder.v $(GUARD_DIR)/$$case/rtl/dsrx_reorder.v || exit 1; \
	    $(call guard_run,$(GUARD_DIR)/$$case,$(GUARD_DIR)/$$case/files.f); \
	done
	grep -qx 0 $(GUARD_DIR)/rtl/status && grep -qx 'BENCH PASS' $(GUARD_DIR)/rtl/sim.log
	grep -q 'queue guard tie: channel 30' $(GUARD_DIR)/rtl/sim.log
	for case in $(GUARD_CASES); do grep -qx '[1-9]' $(GUARD_DIR)/$$case/status || exit 1; done
	grep -Eq '$(GUARD_DROPS_FAIL)' $(GUARD_DIR)/queue_guard_uncounted/sim.log
	grep -Eq '$(GUARD_DROPS_FAIL)' $(GUARD_DIR)/queue_guard_lost/sim.log
	grep -Eq '$(GUARD_LOST_FAIL)' $(GUARD_DIR)/queue_guard_lost/sim.log
	grep -Eq '$(GUARD_LOST_FAIL)' $(GUARD_DIR)/queue_guard_lost_counted/sim.log
	! grep -Eq '$(GUARD_DROPS_FAIL)' $(GUARD_DIR)/queue_guard_lost_counted/sim.log
	@echo "test-queue-guard: the three copies failed the queue-guard case as expected, the RTL passed"

.PHONY: test-queue-guard

# CONTINUOUS INTEGRATION
# Function checks of the sign-off command, the unit benches and their cases on faulty copies of the RTL,
# the flow through global placement with its own checks, the early constraint check, the floorplan check,
# and the failing cases of the strict antenna check, the peak-fill probe and the queue-guard case.
SIGNOFF_CONFIG := signoff/dsrx.toml
CI_SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants
CI_JOBS ?= $(shell nproc)

ci: ci-function unit test-unit-overflow test-ring-fault test-fix-cases place check-floorplan test-check-floorplan \
    test-fixed-pins ci-equivalence ci-early test-antenna-strict bench-fill test-bench-fill test-queue-guard
	@echo "CI PASS"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) -j $(CI_JOBS) --out build/signoff/ci_function

ci-equivalence: place
	$(MAKE) equivalence NETLIST=$(FLOW_DIR)/3_place.v

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out build/signoff/ci_early

.PHONY: unit ci ci-function ci-equivalence ci-early

# SIGN-OFF
# The whole sign-off of the release. The project's own checks of the final netlist run first: the IR feed points,
# scan shift, reset X, the clock report on the sign-off extraction, the timed clock phase, the ring read and
# gate-enable slack, and the failing cases of
# the decap check (the check itself runs with the back end). The whole run takes about an hour, mostly in the
# DRC deck. SIGNOFF_FLAGS=--record renews the rows of runs/signoff.csv after a change that moves the main figures.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_OWN_CHECKS := scan-shift test-scan-shift reset-x test-reset-x phase-timed test-phase-timed handoff-clocks \
                      ring-read-slack test-ring-read-slack gate-enable-slack test-gate-enable-slack test-check-decap

.PHONY: signoff

signoff: backend
	$(MAKE) check-power-sources
	$(MAKE) $(SIGNOFF_OWN_CHECKS) SCAN_NETLIST=$(FLOW_DIR)/6_final.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	    SCAN_DIR=build/scan_final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The IR check feeds the grid where an assumed chip mesh crosses the final layout's straps. The points
# are committed with the sign-off configuration, so a layout that moves the straps must rewrite them.
power-sources: $(LAYOUT_DIR)/6_final.stamp
	python3 scripts/power_sources.py $(LAYOUT_DIR)/6_final.def -o signoff/dsrx_power.toml

check-power-sources: $(LAYOUT_DIR)/6_final.stamp
	python3 scripts/power_sources.py $(LAYOUT_DIR)/6_final.def -o build/dsrx_power.toml
	@cmp -s build/dsrx_power.toml signoff/dsrx_power.toml \
	    || { echo "signoff/dsrx_power.toml does not match the final layout: run make power-sources"; exit 1; }

# The kit's extra DRC rules, which the whole sign-off leaves out at this size, run on the same layout
# from a copy of the configuration that turns them on. Two of its parts ran past the
# command's 180-minute time-out on the final layout (runs/drc-01.rst), so the copy multiplies every
# time-out by DRC_PATIENCE. With 2 the whole run took 4.1 hours (runs/drc-02.rst).
DRC_PATIENCE ?= 2

drc-extra: backend
	mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e '1a patience = $(DRC_PATIENCE)' $(SIGNOFF_CONFIG) \
	    > build/drc_extra/dsrx.toml
	grep -q '^extra_rules = true$$' build/drc_extra/dsrx.toml
	grep -q '^patience = $(DRC_PATIENCE)$$' build/drc_extra/dsrx.toml
	signoff run build/drc_extra/dsrx.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/drc_extra

# The kit's density rules, which the whole sign-off leaves out, on the same layout from a copy of the
# configuration that turns them on. The block draws no metal fill.
drc-density: backend
	mkdir -p build/drc_density
	sed 's/^\[decks\]$$/[decks]\ndensity = true/' $(SIGNOFF_CONFIG) > build/drc_density/dsrx.toml
	grep -q '^density = true$$' build/drc_density/dsrx.toml
	signoff run build/drc_density/dsrx.toml --only drc -j $(SIGNOFF_JOBS) --out build/signoff/drc_density

# A stricter copy of the kit's antenna deck, which counts a layer's metal only on nets that no diffusion
# reaches by that layer or below (scripts/antenna_strict.py). It runs on one core for about an hour.
# test-antenna-strict must see it flag a gate whose diffusion joins only through Metal2, and pass the
# same gate joined on Metal1.
ANTENNA_DIR := build/antenna_strict

antenna-strict: backend
	python3 scripts/antenna_strict.py $(FLOW_DIR)/6_final.gds $(TOP) $(ANTENNA_DIR)/final

test-antenna-strict:
	mkdir -p $(ANTENNA_DIR)/cases
	klayout -b -r tests/cases/antenna_case.py -rd out=$(ANTENNA_DIR)/cases/joined_metal2.gds -rd joined=metal2
	klayout -b -r tests/cases/antenna_case.py -rd out=$(ANTENNA_DIR)/cases/joined_metal1.gds -rd joined=metal1
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/cases/joined_metal2.gds antenna_case $(ANTENNA_DIR)/bad --expect-markers
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/cases/joined_metal1.gds antenna_case $(ANTENNA_DIR)/good

# The IR check again with a sparser feed: every second strap of each net at every second mesh line, a quarter
# of the crossings, from a copy of the configuration that includes these points instead.
IR_STRIDE ?= 2

ir-sparse: backend
	mkdir -p build/ir_sparse
	python3 scripts/power_sources.py $(FLOW_DIR)/6_final.def --stride $(IR_STRIDE) -o build/ir_sparse/dsrx_power.toml
	sed 's|"signoff/dsrx_power.toml"|"build/ir_sparse/dsrx_power.toml"|' $(SIGNOFF_CONFIG) > build/ir_sparse/dsrx.toml
	grep -q 'build/ir_sparse/dsrx_power.toml' build/ir_sparse/dsrx.toml
	signoff run build/ir_sparse/dsrx.toml --only ir -j $(SIGNOFF_JOBS) --out build/signoff/ir_sparse

.PHONY: ir-sparse signoff power-sources check-power-sources drc-extra drc-density antenna-strict test-antenna-strict

# MODELS
# The Murphi models of the reorder protocol run outside CI.
model:
	$(MAKE) -C model

.PHONY: model

# SCAN SHIFT AND RESET X
# Both benches run on a copy of the netlist, so a layout run that rewrites it does not disturb them. CI gives
# them the placed netlist, and the sign-off target the final one.
SCAN_DIR := build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_THREADS ?= 2
SCAN_BROKEN_CHAIN ?= 3
RESET_X_PORT ?= rsp_tvalid

.PHONY: scan-copy scan-shift test-scan-shift reset-x test-reset-x

scan-copy:
	@mkdir -p $(SCAN_DIR)
	test -s $(SCAN_NETLIST) && test -s $(SCAN_CHAINS)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt

$(SCAN_DIR)/files.f: design.json
	@mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; \
	  echo -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for model in $(SRAM_MODELS); do echo -v $(KIT_DIR)/sg13g2_sram/verilog/$$model.v; done; } > $@

# scan_shift_run FOLDER NETLIST: chain parameters from the netlist, then the shift bench
define scan_shift_run
	@mkdir -p $(1)
	python3 scripts/scan_shift.py parameters --netlist $(2) --chains $(SCAN_DIR)/scan_chains.txt \
	    --output $(1)/scan_chains.svh
	@start=$$(date +%s); $(GATE_SIM) $(SCAN_DIR)/files.f +incdir+$(1) $(2) tb/scan/scan_shift_tb.sv \
	    --top scan_shift_tb > $(1)/scan_shift.log 2>&1; status=$$?; \
	    echo "scan shift simulation $$(( $$(date +%s) - start )) s, exit $$status" > $(1)/scan_shift.status; \
	    grep -E '^(chain|SCAN SHIFT)' $(1)/scan_shift.log; cat $(1)/scan_shift.status
endef

scan-shift: scan-copy $(SCAN_DIR)/files.f
	$(call scan_shift_run,$(SCAN_DIR)/shift,$(SCAN_DIR)/netlist.v)
	grep -q 'exit 0$$' $(SCAN_DIR)/shift/scan_shift.status && grep -qx 'SCAN SHIFT PASS' $(SCAN_DIR)/shift/scan_shift.log

# One register in the middle of a chain is bypassed, which shortens that chain by one. Only that chain may fail.
test-scan-shift: scan-copy $(SCAN_DIR)/files.f
	@mkdir -p $(SCAN_DIR)/broken
	python3 scripts/scan_shift.py break-chain --netlist $(SCAN_DIR)/netlist.v --chains $(SCAN_DIR)/scan_chains.txt \
	    --chain $(SCAN_BROKEN_CHAIN) --output $(SCAN_DIR)/broken/netlist.v
	$(call scan_shift_run,$(SCAN_DIR)/broken,$(SCAN_DIR)/broken/netlist.v)
	grep -q 'exit [1-9]' $(SCAN_DIR)/broken/scan_shift.status
	grep -qx 'SCAN SHIFT FAIL' $(SCAN_DIR)/broken/scan_shift.log
	grep -q '^chain $(SCAN_BROKEN_CHAIN) .* FAIL' $(SCAN_DIR)/broken/scan_shift.log
	test $$(grep -c '^chain [0-9].* PASS' $(SCAN_DIR)/broken/scan_shift.log) -eq 7
	@echo "test-scan-shift: the broken chain $(SCAN_BROKEN_CHAIN) failed as expected"

# reset_x_run FOLDER NETLIST
define reset_x_run
	@mkdir -p $(1)
	python3 scripts/scan_shift.py gate-enables --netlist $(2) --output $(1)/gate_enables.svh
	@start=$$(date +%s); $(GATE_SIM) $(SCAN_DIR)/files.f +incdir+$(1) $(2) tb/scan/reset_x_tb.sv --top reset_x_tb \
	    > $(1)/reset_x.log 2>&1; status=$$?; \
	    echo "reset x simulation $$(( $$(date +%s) - start )) s, exit $$status" > $(1)/reset_x.status; \
	    grep -E '^(reset asserted|[a-z_]+ +(clean|X first)|RESET X)' $(1)/reset_x.log; cat $(1)/reset_x.status
endef

reset-x: scan-copy $(SCAN_DIR)/files.f
	$(call reset_x_run,$(SCAN_DIR)/reset,$(SCAN_DIR)/netlist.v)
	grep -q 'exit 0$$' $(SCAN_DIR)/reset/reset_x.status && grep -qx 'RESET X PASS' $(SCAN_DIR)/reset/reset_x.log

# The register behind RESET_X_PORT loses its reset, so that port must be reported X, and clean on the netlist as it is.
# A copy with one clock gate enabled from an undriven net must be reported X on the gate enables alone.
test-reset-x: scan-copy $(SCAN_DIR)/files.f
	$(call reset_x_run,$(SCAN_DIR)/reset,$(SCAN_DIR)/netlist.v)
	grep -qx '$(RESET_X_PORT) clean' $(SCAN_DIR)/reset/reset_x.log
	@mkdir -p $(SCAN_DIR)/unreset
	python3 scripts/scan_shift.py untie-reset --netlist $(SCAN_DIR)/netlist.v --port $(RESET_X_PORT) \
	    --output $(SCAN_DIR)/unreset/netlist.v
	$(call reset_x_run,$(SCAN_DIR)/unreset,$(SCAN_DIR)/unreset/netlist.v)
	grep -q 'exit [1-9]' $(SCAN_DIR)/unreset/reset_x.status
	grep -qx 'RESET X FAIL' $(SCAN_DIR)/unreset/reset_x.log
	grep -q '^$(RESET_X_PORT) X first' $(SCAN_DIR)/unreset/reset_x.log
	grep -qx 'gate_enables clean.*' $(SCAN_DIR)/unreset/reset_x.log
	@mkdir -p $(SCAN_DIR)/gate_cut
	python3 scripts/scan_shift.py cut-gate-enable --netlist $(SCAN_DIR)/netlist.v --output $(SCAN_DIR)/gate_cut/netlist.v
	$(call reset_x_run,$(SCAN_DIR)/gate_cut,$(SCAN_DIR)/gate_cut/netlist.v)
	grep -q 'exit [1-9]' $(SCAN_DIR)/gate_cut/reset_x.status
	grep -qx 'RESET X FAIL' $(SCAN_DIR)/gate_cut/reset_x.log
	grep -q '^gate_enables X first .* 1 of [0-9]* gates' $(SCAN_DIR)/gate_cut/reset_x.log
	test $$(grep -c '^[a-z_]* X first' $(SCAN_DIR)/gate_cut/reset_x.log) -eq 1
	@echo "test-reset-x: $(RESET_X_PORT) and the cut gate enable were reported X as expected"

# TIMED PHASE SIMULATION
# The divided clocks are checked against clk_core at the tree leaves of the final netlist, with the delays of
# the extracted layout at each corner, from the hand-off SPEF of that corner.
PHASE_DIR := build/phase_timed
PHASE_DATABASE ?= $(LAYOUT_DIR)/6_final.odb
PHASE_NETLIST ?= $(LAYOUT_DIR)/6_final.v
PHASE_THREADS ?= 4
PHASE_SPEF_slow = $(VIEW_SPEF_slow)
PHASE_SPEF_fast = $(VIEW_SPEF_fast)
PHASE_VALUE_slow := max
PHASE_VALUE_fast := min
PHASE_SCOPE := phase_timed_tb.dut

.PHONY: phase-timed test-phase-timed

# FUNCTIONAL stays undefined, which keeps the specify blocks of the SRAM models.
$(PHASE_DIR)/files.f: design.json
	@mkdir -p $(@D)
	{ echo -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for model in $(SRAM_MODELS); do echo -v $(KIT_DIR)/sg13g2_sram/verilog/$$model.v; done; } > $@

# phase_views CORNER: delays and probed leaves of one corner, each in a session of its own. The final layout
# is only tested for, so that these targets never start the back end.
define phase_views
	@mkdir -p $(PHASE_DIR)/$(1)
	test -s $(PHASE_DATABASE)
	@start=$$(date +%s); FLOW_BUILD=$(LAYOUT_DIR) SDF_CORNER=$(1) SDF_DATABASE=$(PHASE_DATABASE) SDF_SPEF=$(PHASE_SPEF_$(1)) \
	    SDF_FILE=$(PHASE_DIR)/$(1)/delays.sdf $(SDF_RUN) flow/sdf.tcl > $(PHASE_DIR)/$(1)/sdf.log 2>&1 \
	    || { tail -20 $(PHASE_DIR)/$(1)/sdf.log; exit 1; }; \
	    FLOW_BUILD=$(LAYOUT_DIR) LEAVES_CORNER=$(1) LEAVES_DATABASE=$(PHASE_DATABASE) \
	    LEAVES_SPEF=$(PHASE_SPEF_$(1)) LEAVES_FILE=$(PHASE_DIR)/$(1)/phase_leaves.svh \
	    $(SDF_RUN) scripts/phase_leaves.tcl > $(PHASE_DIR)/$(1)/leaves.log 2>&1 \
	    || { tail -20 $(PHASE_DIR)/$(1)/leaves.log; exit 1; }; \
	    echo "$(1) delays and leaves $$(( $$(date +%s) - start )) s" | tee -a $(PHASE_DIR)/times.txt
	@grep -hE '^(EXTRACT|SDF|LEAVES)' $(PHASE_DIR)/$(1)/sdf.log $(PHASE_DIR)/$(1)/leaves.log
endef

# phase_sim CORNER FOLDER SDF [PLUSARGS]: the bench on the final netlist with the corner's probed leaves
define phase_sim
	@mkdir -p $(2)
	@start=$$(date +%s); $(TIMED_SIM) -f $(PHASE_DIR)/files.f +incdir+$(PHASE_DIR)/$(1) $(PHASE_NETLIST) \
	    tb/phase/phase_timed_tb.sv --top phase_timed_tb \
	    $(call timed_sim_delays,$(PHASE_VALUE_$(1)),$(PHASE_SCOPE),$(3),$(2)/timing_checks.txt) $(4) \
	    > $(2)/phase.log 2>&1; status=$$?; \
	    $(TIMED_SIM_CHECK) --log $(2)/phase.log --sdf $(3) --tchk $(2)/timing_checks.txt > $(2)/annotation.txt; \
	    check=$$?; echo "$(1) phase simulation $$(( $$(date +%s) - start )) s, exit $$status, annotation check exit $$check" \
	    > $(2)/phase.status
	@grep -E '^(FAULT|reset asserted|phase check|case|start|release_phase|pulse_phase|traffic_reset|restarts|PHASE)' \
	    $(2)/phase.log | head -60
	@cat $(2)/annotation.txt $(2)/phase.status
endef

phase-timed: $(PHASE_DIR)/files.f $(PHASE_SPEF_slow) $(PHASE_SPEF_fast)
	test -s $(PHASE_NETLIST)
	$(call phase_views,slow)
	$(call phase_views,fast)
	$(call phase_sim,slow,$(PHASE_DIR)/slow,$(PHASE_DIR)/slow/delays.sdf)
	$(call phase_sim,fast,$(PHASE_DIR)/fast,$(PHASE_DIR)/fast/delays.sdf)
	@status=0; for corner in slow fast; do \
	    grep -q 'exit 0, annotation check exit 0$$' $(PHASE_DIR)/$$corner/phase.status \
	    && grep -qx 'PHASE TIMED PASS' $(PHASE_DIR)/$$corner/phase.log \
	    && grep -qx 'TIMED RUN PASS' $(PHASE_DIR)/$$corner/annotation.txt \
	    && echo "phase-timed $$corner: PASS" || { echo "phase-timed $$corner: FAIL"; status=1; }; \
	done; exit $$status

# Four faulty runs at the slow corner, each of which must fail for its own reason: one clk_d4 leaf made
# 0.7 ns late in the SDF (annotation complete, the phase check names that leaf), a skew limit of 1 ps, a
# restart expected one core edge later than the dividers give it, and an SDF cell entry that names no
# instance (the annotation check fails).
PHASE_BAD_DIR := $(PHASE_DIR)/bad

test-phase-timed: $(PHASE_DIR)/files.f $(PHASE_SPEF_slow) $(PHASE_SPEF_fast)
	test -s $(PHASE_NETLIST)
	$(call phase_views,slow)
	@mkdir -p $(PHASE_BAD_DIR)
	python3 tests/cases/phase_bad_sdf.py late-leaf $(PHASE_DIR)/slow/delays.sdf $(PHASE_BAD_DIR)/late_leaf.sdf \
	    --leaves $(PHASE_DIR)/slow/phase_leaves.svh | tee $(PHASE_BAD_DIR)/late_leaf.txt
	python3 tests/cases/phase_bad_sdf.py lost-cell $(PHASE_DIR)/slow/delays.sdf $(PHASE_BAD_DIR)/lost_cell.sdf
	$(call phase_sim,slow,$(PHASE_BAD_DIR)/late_leaf,$(PHASE_BAD_DIR)/late_leaf.sdf)
	$(call phase_sim,slow,$(PHASE_BAD_DIR)/tight_limit,$(PHASE_DIR)/slow/delays.sdf,+limit_ns=0.001)
	$(call phase_sim,slow,$(PHASE_BAD_DIR)/late_restart,$(PHASE_DIR)/slow/delays.sdf,+restart_edges=5)
	$(call phase_sim,slow,$(PHASE_BAD_DIR)/lost_cell,$(PHASE_BAD_DIR)/lost_cell.sdf)
	grep -q 'exit [1-9][0-9]*, annotation check exit 0$$' $(PHASE_BAD_DIR)/late_leaf/phase.status
	grep -qx 'PHASE TIMED FAIL.*' $(PHASE_BAD_DIR)/late_leaf/phase.log
	leaf=$$(sed -n 's/^late-leaf: 1 wire into \(.*\) delayed by .*/\1/p' $(PHASE_BAD_DIR)/late_leaf.txt); \
	    test -n "$$leaf" && grep '^FAULT .* ns from .*(limit 0.600)' $(PHASE_BAD_DIR)/late_leaf/phase.log > $(PHASE_BAD_DIR)/late_leaf/offsets.txt \
	    && test -s $(PHASE_BAD_DIR)/late_leaf/offsets.txt && ! grep -v -F ": $$leaf rose " $(PHASE_BAD_DIR)/late_leaf/offsets.txt
	grep -q 'exit [1-9][0-9]*, annotation check exit 0$$' $(PHASE_BAD_DIR)/tight_limit/phase.status
	grep -q '^FAULT .*(limit 0.001)' $(PHASE_BAD_DIR)/tight_limit/phase.log
	grep -q 'exit [1-9][0-9]*, annotation check exit 0$$' $(PHASE_BAD_DIR)/late_restart/phase.status
	grep -q '^FAULT .*clk_d4 missed edge' $(PHASE_BAD_DIR)/late_restart/phase.log
	grep -q 'annotation check exit [1-9]' $(PHASE_BAD_DIR)/lost_cell/phase.status
	grep -qx 'FAIL not found: 1' $(PHASE_BAD_DIR)/lost_cell/annotation.txt
	grep -qx 'TIMED RUN FAIL' $(PHASE_BAD_DIR)/lost_cell/annotation.txt
	@echo "test-phase-timed: the late leaf, the tight limit, the late restart and the lost cell failed as expected"

# MUTANT PROOFS
# Survivors of the mutant check in the SRAM wrappers, each proved equivalent to the RTL in the unit that reads
# the wrapper (formal/proofs.toml). A proof that fails, times out or ends undecided fails the target.
MUTANT_PROOF_DIR := build/mutant_proofs
MUTANT_PROOFS := mutant_09 mutant_12 mutant_20 mutant_21

.PHONY: mutant-proofs test-mutant-proofs

mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	@rm -f $(MUTANT_PROOF_DIR)/summary.txt
	@status=0; for proof in $(MUTANT_PROOFS); do \
	    python3 formal/mutant_proof.py $$proof --work $(MUTANT_PROOF_DIR) || status=1; \
	    cat $(MUTANT_PROOF_DIR)/$$proof/summary.txt >> $(MUTANT_PROOF_DIR)/summary.txt 2>/dev/null \
	        || echo "$$proof: no result" >> $(MUTANT_PROOF_DIR)/summary.txt; \
	done; exit $$status

# The bank case must end in a counterexample from reset. The session case also changes what the lookup
# reports, but only after the 256-cycle table initialization, far beyond the base case, so it can only end
# undecided. It is run to show that the target does not pass it.
test-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_DIR)
	! python3 formal/mutant_proof.py bad_bank_pending --work $(MUTANT_PROOF_DIR)
	grep -q '^bad_bank_pending: FAIL ' $(MUTANT_PROOF_DIR)/bad_bank_pending/summary.txt
	grep -q 'returned FAIL for basecase' $(MUTANT_PROOF_DIR)/bad_bank_pending/sby.out
	! python3 formal/mutant_proof.py bad_session_capture --work $(MUTANT_PROOF_DIR)
	grep -qE '^bad_session_capture: (FAIL|UNKNOWN) ' $(MUTANT_PROOF_DIR)/bad_session_capture/summary.txt
	@echo "test-mutant-proofs: the bank case failed with a counterexample and the session case did not pass"

# MUTANT EQUIVALENCE
# Mutant 21 is proved by the equivalence checker as well. The other three survivors stay with the miter
# proofs above (tools/README.rst).
MUTANT_EQ_DIR := build/mutant_eqcheck

.PHONY: mutant-equivalence test-mutant-equivalence

mutant-equivalence:
	$(MUTANT_EQ_RUN) mutant_21 --work $(MUTANT_EQ_DIR)

# The bank failing case of the miter proofs must come out as not equivalent (exit 1), not as no answer.
test-mutant-equivalence:
	status=0; $(MUTANT_EQ_RUN) bad_bank_pending --work $(MUTANT_EQ_DIR) || status=$$?; test $$status -eq 1
	@echo "test-mutant-equivalence: the bank failing case was found not equivalent as expected"
