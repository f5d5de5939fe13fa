SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

LANES ?= 6
DESIGN_JSON ?= design.json
BUILD ?= build/flow$(if $(filter-out 6,$(LANES)),-lanes$(LANES))
SDC_FUNC := constraints/jtx_link.func.sdc
SDC_SHIFT := constraints/jtx_link.shift.sdc
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

YOSYS := yosys
OPENROAD := openroad -no_init -exit
FLOW_ENV = BUILD_DIR=$(abspath $(BUILD)) LANES=$(LANES) DESIGN_JSON=$(abspath $(DESIGN_JSON)) SDC_FILE=$(abspath $(SDC_FUNC)) \
  SDC_SHIFT_FILE=$(abspath $(SDC_SHIFT))

.PHONY: synth floorplan scan pdn gpl stitch place cells ci-flow check-floorplan check-floorplan-fault FORCE \
  cts repair groute route fill eco gds final views check-clocks check-clocks-fault check-layout \
  check-layout-fault checks checks-fault picture timing-report

# STAGE INPUTS
# Each stage runs again when the content of its inputs changes, not their dates: the hash of the
# inputs is rewritten only when it differs.
COMMON := flow/config.tcl flow/setup.tcl
INPUTS_synth := flow/synth.tcl flow/config.tcl $(DESIGN_JSON) $(RTL)
INPUTS_floorplan := flow/floorplan.tcl $(COMMON) $(BUILD)/1_synth.v
INPUTS_scan := flow/scan.tcl $(COMMON) $(BUILD)/2_floorplan.odb
INPUTS_pdn := flow/pdn.tcl $(COMMON) $(BUILD)/3_scan.odb
INPUTS_gpl := flow/place.tcl $(COMMON) $(SDC_FUNC) $(BUILD)/4_pdn.odb
INPUTS_stitch := flow/stitch.tcl $(COMMON) $(SDC_FUNC) $(BUILD)/5_gpl.odb
INPUTS_dpl := flow/detail_place.tcl $(COMMON) $(SDC_FUNC) $(BUILD)/6_stitch.odb
INPUTS_report := flow/report.tcl $(COMMON) $(SDC_FUNC) $(BUILD)/7_dpl.odb
LAYOUT := $(COMMON) flow/layout_config.tcl flow/layout_setup.tcl
INPUTS_cts := flow/cts.tcl $(LAYOUT) $(SDC_FUNC) $(BUILD)/7_dpl.odb
INPUTS_repair := flow/repair.tcl $(LAYOUT) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/8_cts.odb
INPUTS_groute := flow/global_route.tcl $(LAYOUT) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/9_repair.odb
INPUTS_fill := flow/fill.tcl $(LAYOUT) $(BUILD)/10_groute.odb
INPUTS_route := flow/detail_route.tcl $(LAYOUT) $(BUILD)/11_fill.odb
INPUTS_eco := flow/eco.tcl flow/route_retry.tcl $(LAYOUT) $(SDC_FUNC) $(SDC_SHIFT) $(BUILD)/12_route.odb
INPUTS_gds := flow/gds.py $(BUILD)/final.def

$(BUILD)/stamps/%.hash: FORCE
	@mkdir -p $(@D)
	@(echo LANES=$(LANES); sha256sum $(INPUTS_$*)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each hash is taken after the stage before it has run.
$(BUILD)/stamps/floorplan.hash: $(BUILD)/1_synth.v
$(BUILD)/stamps/scan.hash: $(BUILD)/2_floorplan.odb
$(BUILD)/stamps/pdn.hash: $(BUILD)/3_scan.odb
$(BUILD)/stamps/gpl.hash: $(BUILD)/4_pdn.odb
$(BUILD)/stamps/stitch.hash: $(BUILD)/5_gpl.odb
$(BUILD)/stamps/dpl.hash: $(BUILD)/6_stitch.odb
$(BUILD)/stamps/report.hash: $(BUILD)/7_dpl.odb
$(BUILD)/stamps/cts.hash: $(BUILD)/7_dpl.odb
$(BUILD)/stamps/repair.hash: $(BUILD)/8_cts.odb
$(BUILD)/stamps/groute.hash: $(BUILD)/9_repair.odb
$(BUILD)/stamps/fill.hash: $(BUILD)/10_groute.odb
$(BUILD)/stamps/route.hash: $(BUILD)/11_fill.odb
$(BUILD)/stamps/eco.hash: $(BUILD)/12_route.odb
$(BUILD)/stamps/gds.hash: $(BUILD)/final.def

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.hash
	@mkdir -p $(BUILD)/logs
	$(FLOW_ENV) $(YOSYS) -q -c flow/synth.tcl -l $(BUILD)/logs/1_synth.log > /dev/null

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.hash
	$(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -5 $(BUILD)/logs/2_floorplan.log; false)

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan.hash
	$(FLOW_ENV) $(OPENROAD) flow/scan.tcl > $(BUILD)/logs/3_scan.log 2>&1 || (tail -5 $(BUILD)/logs/3_scan.log; false)

$(BUILD)/4_pdn.odb: $(BUILD)/stamps/pdn.hash
	$(FLOW_ENV) $(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/4_pdn.log 2>&1 || (tail -5 $(BUILD)/logs/4_pdn.log; false)

$(BUILD)/5_gpl.odb: $(BUILD)/stamps/gpl.hash
	@mkdir -p $(BUILD)/reports
	$(FLOW_ENV) $(OPENROAD) flow/place.tcl > $(BUILD)/logs/5_gpl.log 2>&1 || (tail -5 $(BUILD)/logs/5_gpl.log; false)

$(BUILD)/6_stitch.odb: $(BUILD)/stamps/stitch.hash
	$(FLOW_ENV) $(OPENROAD) flow/stitch.tcl > $(BUILD)/logs/6_stitch.log 2>&1 || (tail -5 $(BUILD)/logs/6_stitch.log; false)

$(BUILD)/7_dpl.odb: $(BUILD)/stamps/dpl.hash
	$(FLOW_ENV) $(OPENROAD) flow/detail_place.tcl > $(BUILD)/logs/7_dpl.log 2>&1 || (tail -5 $(BUILD)/logs/7_dpl.log; false)

$(BUILD)/reports/timing_summary.txt: $(BUILD)/stamps/report.hash
	QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) flow/report.tcl > $(BUILD)/logs/8_report.log 2>&1 || (tail -5 $(BUILD)/logs/8_report.log; false)
	cat $@

# The stages after placement run alike: one OpenROAD session from the previous checkpoint.
define layout_stage
$(BUILD)/$(1): $(BUILD)/stamps/$(2).hash
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	$(FLOW_ENV) $(OPENROAD) flow/$(3) > $(BUILD)/logs/$(basename $(1)).log 2>&1 || (tail -5 $(BUILD)/logs/$(basename $(1)).log; false)
endef
$(eval $(call layout_stage,8_cts.odb,cts,cts.tcl))

$(BUILD)/9_repair.odb: $(BUILD)/stamps/repair.hash
	MODE=func $(FLOW_ENV) $(OPENROAD) flow/repair.tcl > $(BUILD)/logs/9_repair_func.log 2>&1 || (tail -5 $(BUILD)/logs/9_repair_func.log; false)
	MODE=shift $(FLOW_ENV) $(OPENROAD) flow/repair.tcl > $(BUILD)/logs/9_repair_shift.log 2>&1 || (tail -5 $(BUILD)/logs/9_repair_shift.log; false)
$(BUILD)/10_groute.odb: $(BUILD)/stamps/groute.hash
	MODE=func $(FLOW_ENV) $(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/10_groute_func.log 2>&1 || (tail -5 $(BUILD)/logs/10_groute_func.log; false)
	MODE=shift $(FLOW_ENV) $(OPENROAD) flow/global_route.tcl > $(BUILD)/logs/10_groute_shift.log 2>&1 || (tail -5 $(BUILD)/logs/10_groute_shift.log; false)
$(eval $(call layout_stage,11_fill.odb,fill,fill.tcl))
$(eval $(call layout_stage,12_route.odb,route,detail_route.tcl))

# The ECO stage aims the trees, judges both modes on the extracted routes, makes its edits and routes
# only the nets that they change, then cleans what that route left in a session of its own. It writes
# the final database, its DEF and netlist.
$(BUILD)/final.def: $(BUILD)/stamps/eco.hash
	PHASE=aim $(FLOW_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/13_eco_aim.log 2>&1 || (tail -5 $(BUILD)/logs/13_eco_aim.log; false)
	PHASE=judge MODE=func $(FLOW_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/13_eco_func.log 2>&1 || (tail -5 $(BUILD)/logs/13_eco_func.log; false)
	PHASE=judge MODE=shift $(FLOW_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/13_eco_shift.log 2>&1 || (tail -5 $(BUILD)/logs/13_eco_shift.log; false)
	PHASE=apply $(FLOW_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/13_eco_apply.log 2>&1 || (tail -5 $(BUILD)/logs/13_eco_apply.log; false)
	PHASE=clean $(FLOW_ENV) $(OPENROAD) flow/eco.tcl > $(BUILD)/logs/13_eco_clean.log 2>&1 || (tail -5 $(BUILD)/logs/13_eco_clean.log; false)

$(BUILD)/final.gds: $(BUILD)/stamps/gds.hash
	BUILD_DIR=$(abspath $(BUILD)) $(PYTHON_EXE) flow/gds.py > $(BUILD)/logs/14_gds.log 2>&1 || (tail -5 $(BUILD)/logs/14_gds.log; false)

# HAND-OFF VIEWS
# One session a corner writes its SPEF and Liberty (SS also the LEF, netlist and pin order), then one a
# mode its SDC. The LEF is removed when a session fails, so that make runs them all again.
VIEW_SESSIONS := SS TT FF func shift
$(BUILD)/views/jtx_link.lef: $(BUILD)/final.gds flow/views.tcl $(LAYOUT) $(SDC_FUNC) $(SDC_SHIFT)
	rm -rf $(BUILD)/views
	mkdir -p $(BUILD)/views
	for view in $(VIEW_SESSIONS); do \
	  VIEW=$$view $(FLOW_ENV) $(OPENROAD) flow/views.tcl > $(BUILD)/logs/15_views_$$view.log 2>&1 \
	    || { tail -5 $(BUILD)/logs/15_views_$$view.log; rm -f $@; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/jtx_link.gds

# LAYOUT PICTURE
# The routed block as a small PNG for the run records.
PICTURE_DB ?= $(BUILD)/final.odb
runs/layout.png: $(PICTURE_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE=$(abspath $(BUILD))/layout_full.png $(OPENROAD) flow/picture.tcl \
	  > $(BUILD)/logs/picture.log 2>&1 || (tail -5 $(BUILD)/logs/picture.log; false)
	convert $(BUILD)/layout_full.png -resize 1000x -colors 64 $@

# TARGETS
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
gpl: $(BUILD)/5_gpl.odb
stitch: $(BUILD)/6_stitch.odb
place: $(BUILD)/reports/timing_summary.txt
cts: $(BUILD)/8_cts.odb
repair: $(BUILD)/9_repair.odb
groute: $(BUILD)/10_groute.odb
fill: $(BUILD)/11_fill.odb
route: $(BUILD)/12_route.odb
eco: $(BUILD)/final.def
final: $(BUILD)/final.def
gds: $(BUILD)/final.gds
views: $(BUILD)/views/jtx_link.lef
picture: runs/layout.png

cells:
	$(MAKE) synth LANES=4
	$(MAKE) synth LANES=6
	paste build/flow-lanes4/cell_count.txt build/flow/cell_count.txt > build/cell_count.txt
	cat build/cell_count.txt

# CHECKS
check-floorplan: $(BUILD)/6_stitch.odb
	CHECK_DB=$(BUILD)/6_stitch.odb $(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one obs pin moved off its partner's height and one macro turned.
check-floorplan-fault: $(BUILD)/6_stitch.odb
	CHECK_DB=$(BUILD)/6_stitch.odb FAULT_DB=$(BUILD)/fault.odb $(OPENROAD) tests/cases/floorplan_fault.tcl > $(BUILD)/logs/fault.log 2>&1
	! CHECK_DB=$(BUILD)/fault.odb $(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_fault.log 2>&1
	grep -F 'FAIL obs_in[5] and obs_out[5] are at different heights' $(BUILD)/logs/check_fault.log
	grep -E 'FAIL the pins of macro .* face macro' $(BUILD)/logs/check_fault.log

# Clock insertion and skew of the final database, one session for each corner.
check-clocks: $(BUILD)/final.def
	@status=0; for corner in SS TT FF; do \
	  CORNER=$$corner CHECK_DB=$(BUILD)/final.odb $(FLOW_ENV) $(OPENROAD) scripts/check_clocks.tcl \
	    > $(BUILD)/logs/check_clocks_$$corner.log 2>&1 || status=1; \
	  grep -E '^(SS|TT|FF) |^FAIL|^PASS|^Error' $(BUILD)/logs/check_clocks_$$corner.log; \
	done; exit $$status

# The check must fail on a database with aclk padded past the window and one wclk leaf delayed.
check-clocks-fault: $(BUILD)/final.def
	CHECK_DB=$(BUILD)/final.odb FAULT_DB=$(BUILD)/clock_fault.odb $(FLOW_ENV) $(OPENROAD) tests/cases/clock_fault.tcl > $(BUILD)/logs/clock_fault.log 2>&1
	! CORNER=SS CHECK_DB=$(BUILD)/clock_fault.odb $(FLOW_ENV) $(OPENROAD) scripts/check_clocks.tcl > $(BUILD)/logs/check_clock_fault.log 2>&1
	grep -E 'FAIL aclk mean insertion .* is outside 330 to 350 ps' $(BUILD)/logs/check_clock_fault.log
	grep -E 'FAIL wclk skew .* is above 80 ps' $(BUILD)/logs/check_clock_fault.log
	grep -E 'FAIL lclk, dclk and aclk mean insertions at SS lie .* apart' $(BUILD)/logs/check_clock_fault.log

# Hold-fix area, SLVT share, outline, utilization and instance count of the final database.
check-layout: $(BUILD)/final.def
	CHECK_DB=$(BUILD)/final.odb $(FLOW_ENV) $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/logs/check_layout.log 2>&1 \
	  || (grep -v '^\[' $(BUILD)/logs/check_layout.log; false)
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(BUILD)/logs/check_layout.log

# The check must fail on a database stretched to 3:1, with extra hold-fix buffers and low-Vt cells made SLVT.
check-layout-fault: $(BUILD)/final.def
	CHECK_DB=$(BUILD)/final.odb FAULT_DB=$(BUILD)/layout_fault.odb $(OPENROAD) tests/cases/layout_fault.tcl > $(BUILD)/logs/layout_fault.log 2>&1
	! CHECK_DB=$(BUILD)/layout_fault.odb $(FLOW_ENV) $(OPENROAD) scripts/check_layout.tcl > $(BUILD)/logs/check_layout_fault.log 2>&1
	grep -E 'FAIL hold-fix cells take .* above 8%' $(BUILD)/logs/check_layout_fault.log
	grep -E 'FAIL SLVT cells are .* above 28%' $(BUILD)/logs/check_layout_fault.log
	grep -E 'FAIL die is 3.000 times as wide as tall' $(BUILD)/logs/check_layout_fault.log
	grep -E 'FAIL utilization .* is not within 5 points' $(BUILD)/logs/check_layout_fault.log

# Extracted timing of a routed database (the final one unless REPORT_DB names another), one session a
# mode, every corner a scene: a summary in reports/final_timing_MODE.txt and the worst paths beside it.
REPORT_DB ?= $(BUILD)/final.odb
timing-report: $(REPORT_DB)
	for mode in func shift; do \
	  MODE=$$mode REPORT_DB=$(abspath $(REPORT_DB)) $(FLOW_ENV) $(OPENROAD) flow/timing_report.tcl \
	    > $(BUILD)/logs/timing_report_$$mode.log 2>&1 || (tail -5 $(BUILD)/logs/timing_report_$$mode.log; false) || exit 1; \
	done
	cat $(BUILD)/reports/final_timing_func.txt $(BUILD)/reports/final_timing_shift.txt

checks: check-clocks check-layout
checks-fault: check-clocks-fault check-layout-fault

ci-flow: $(BUILD)/6_stitch.odb check-floorplan check-floorplan-fault

# PROJECT CHECKS
CHECK_DIR := build/checks
SCAN_DB ?= $(BUILD)/7_dpl.odb
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt

.PHONY: check-scan check-scan-fault check-x check-x-fault check-regs-reset check-regs-reset-fault check-views check-views-fault check-lane-edge check-lane-edge-fault

check-scan: $(SCAN_DB)
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_REPORT) $(CHECK_DIR)/scan

# The check must fail on a netlist with chain 3 cut open and one flop of chain 12 bypassed.
check-scan-fault: $(SCAN_DB)
	@mkdir -p $(CHECK_DIR)/scan_fault
	CHECK_DB=$(SCAN_DB) FAULT_DB=$(CHECK_DIR)/scan_fault/fault.odb $(OPENROAD) tests/cases/scan_chain_cut.tcl > $(CHECK_DIR)/scan_fault/fault.log 2>&1
	! scripts/scan_shift.sh $(CHECK_DIR)/scan_fault/fault.odb $(SCAN_REPORT) $(CHECK_DIR)/scan_fault > $(CHECK_DIR)/scan_fault/check.log 2>&1
	grep -F 'FAIL chain 3: scan_out is unknown' $(CHECK_DIR)/scan_fault/check.log
	grep -F 'FAIL chain 12: scan_out follows scan_in[12] after' $(CHECK_DIR)/scan_fault/check.log

check-x:
	LANES=$(LANES) scripts/xprop.sh . $(CHECK_DIR)/xprop

# The check must fail on the RTL with the reset of axi_bvalid removed.
check-x-fault:
	rm -rf $(CHECK_DIR)/xprop_fault_source
	mkdir -p $(CHECK_DIR)/xprop_fault_source
	cp -r rtl $(CHECK_DIR)/xprop_fault_source/
	cp $(DESIGN_JSON) $(CHECK_DIR)/xprop_fault_source/design.json
	patch -s -p1 -d $(CHECK_DIR)/xprop_fault_source < tests/cases/xprop_no_reset.patch
	! LANES=$(LANES) scripts/xprop.sh $(CHECK_DIR)/xprop_fault_source $(CHECK_DIR)/xprop_fault > $(CHECK_DIR)/xprop_fault.log 2>&1
	grep -F -m 1 'axi_bvalid is unknown' $(CHECK_DIR)/xprop_fault.log

check-regs-reset:
	LANES=$(LANES) scripts/regs_reset.sh . $(CHECK_DIR)/regs_reset

# The check must fail on the RTL with the request and the pending copy cleared by the aclk reset at
# once, before the lclk side has seen the reset. With one lclk flop in place of the synchronizer the
# same RTL holds while the clocks are aligned and the reset reaches both sides together, so there the
# check must pass at skew 0 and delay 0 and fail where only the lclk side sees the reset late. With
# the pending copy cleared two aclk cycles late, every reset alone passes and the overlapping resets
# must leave the last commit in force where lclk_rst_n is released eight lclk cycles after aclk_rst_n.
check-regs-reset-fault:
	rm -rf $(CHECK_DIR)/regs_reset_fault_source
	mkdir -p $(CHECK_DIR)/regs_reset_fault_source
	cp -r rtl $(CHECK_DIR)/regs_reset_fault_source/
	cp $(DESIGN_JSON) $(CHECK_DIR)/regs_reset_fault_source/design.json
	patch -s -p1 -d $(CHECK_DIR)/regs_reset_fault_source < tests/cases/regs_reset_race.patch
	! LANES=$(LANES) scripts/regs_reset.sh $(CHECK_DIR)/regs_reset_fault_source $(CHECK_DIR)/regs_reset_fault > $(CHECK_DIR)/regs_reset_fault.log 2>&1
	grep -F -m 1 'settings in force are not one committed set: link_enable reset' $(CHECK_DIR)/regs_reset_fault.log
	rm -rf $(CHECK_DIR)/regs_reset_one_flop_source
	mkdir -p $(CHECK_DIR)/regs_reset_one_flop_source
	cp -r rtl $(CHECK_DIR)/regs_reset_one_flop_source/
	cp $(DESIGN_JSON) $(CHECK_DIR)/regs_reset_one_flop_source/design.json
	patch -s -p1 -d $(CHECK_DIR)/regs_reset_one_flop_source < tests/cases/regs_reset_one_flop.patch
	! LANES=$(LANES) scripts/regs_reset.sh $(CHECK_DIR)/regs_reset_one_flop_source $(CHECK_DIR)/regs_reset_one_flop > $(CHECK_DIR)/regs_reset_one_flop.log 2>&1
	grep -E '^aclk reset, skew 0 ps, delay 0 ps: [0-9]+ trials, 0 failed$$' $(CHECK_DIR)/regs_reset_one_flop.log
	grep -E -m 1 '^FAIL aclk reset, skew \+0 ps, delay \+[1-9][0-9]* ps, .*settings in force are not one committed set: link_enable reset' \
	  $(CHECK_DIR)/regs_reset_one_flop.log
	rm -rf $(CHECK_DIR)/regs_reset_late_clear_source
	mkdir -p $(CHECK_DIR)/regs_reset_late_clear_source
	cp -r rtl $(CHECK_DIR)/regs_reset_late_clear_source/
	cp $(DESIGN_JSON) $(CHECK_DIR)/regs_reset_late_clear_source/design.json
	patch -s -p1 -d $(CHECK_DIR)/regs_reset_late_clear_source < tests/cases/regs_reset_late_clear.patch
	! LANES=$(LANES) scripts/regs_reset.sh $(CHECK_DIR)/regs_reset_late_clear_source $(CHECK_DIR)/regs_reset_late_clear > $(CHECK_DIR)/regs_reset_late_clear.log 2>&1
	! grep -E '^(lclk|aclk) reset, .*: [0-9]+ trials, [1-9][0-9]* failed$$' $(CHECK_DIR)/regs_reset_late_clear.log
	grep -E -m 1 '^FAIL overlap, .*: lclk_rst_n released at least eight lclk cycles after aclk_rst_n asserted, and the reset values are not in force' \
	  $(CHECK_DIR)/regs_reset_late_clear.log

# The views against the RTL ports, the plan's pin sides and layers, and the block's own timing of its ports
# at every corner.
VIEWS_DB ?= $(BUILD)/final.odb
# Margin of the lane start edge at SS, TT and FF, one session a corner, on the views' SPEF.
LANE_EDGE_RUN = CORNER=$$corner CHECK_DB=$(VIEWS_DB) VIEWS_DIR=$(BUILD)/views $(FLOW_ENV) $(OPENROAD) scripts/check_lane_edge.tcl
check-lane-edge: $(BUILD)/views/jtx_link.lef
	rm -rf $(CHECK_DIR)/lane_edge
	mkdir -p $(CHECK_DIR)/lane_edge
	for corner in SS TT FF; do \
	  $(LANE_EDGE_RUN) > $(CHECK_DIR)/lane_edge/$$corner.log 2>&1; \
	  grep '^LANE EDGE' $(CHECK_DIR)/lane_edge/$$corner.log; \
	done; true
	for corner in SS TT FF; do \
	  grep -qx "LANE EDGE PASS $$corner" $(CHECK_DIR)/lane_edge/$$corner.log || { echo "FAIL lane edge at $$corner"; exit 1; }; \
	done

# The check must fail at SS with dclk delivered 250 ps after lclk.
check-lane-edge-fault: $(BUILD)/views/jtx_link.lef
	rm -rf $(CHECK_DIR)/lane_edge_fault
	mkdir -p $(CHECK_DIR)/lane_edge_fault
	corner=SS; EXTRA_SDC=$(abspath tests/cases/lane_edge_fault.sdc) $(LANE_EDGE_RUN) > $(CHECK_DIR)/lane_edge_fault/SS.log 2>&1; true
	grep '^LANE EDGE' $(CHECK_DIR)/lane_edge_fault/SS.log
	grep -qx 'LANE EDGE FAIL SS' $(CHECK_DIR)/lane_edge_fault/SS.log

check-views: $(BUILD)/views/jtx_link.lef
	$(FLOW_ENV) python3 scripts/check_views.py $(BUILD)/views $(VIEWS_DB) $(CHECK_DIR)/views

# The check must fail on views with the setup arc of sysref moved by 50 ps in the SS Liberty and the pin
# lane_data[17] dropped from the LEF.
check-views-fault: $(BUILD)/views/jtx_link.lef
	rm -rf $(CHECK_DIR)/views_fault
	python3 tests/cases/views_fault.py $(BUILD)/views $(CHECK_DIR)/views_fault/views
	! $(FLOW_ENV) python3 scripts/check_views.py $(CHECK_DIR)/views_fault/views $(VIEWS_DB) $(CHECK_DIR)/views_fault \
	  > $(CHECK_DIR)/views_fault/check.log 2>&1
	grep -E 'FAIL SS SYSREF setup lclk: .* worst difference \+(49\.9|50\.0)' $(CHECK_DIR)/views_fault/check.log
	grep -F 'FAIL LEF signal pins equal the RTL ports: 1670 pins against 1671 RTL ports, missing lane_data[17]' \
	  $(CHECK_DIR)/views_fault/check.log

# CONTINUOUS INTEGRATION AND SIGN-OFF
.PHONY: ci signoff
ci:
	scripts/ci.sh

# Hours: every stage to GDS and the views, the sign-off command whole, and the project's checks.
signoff:
	scripts/signoff.sh
