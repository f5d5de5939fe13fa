SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

LANES ?= 4
DESIGN_JSON ?= design.json
BUILD ?= build/flow$(if $(filter-out 4,$(LANES)),-lanes$(LANES))
SDC_FUNC := constraints/jtx_link.func.sdc
SDC_SHIFT := constraints/jtx_link.shift.sdc
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

YOSYS := yosys
OPENROAD := openroad -no_init -exit
FLOW_ENV = BUILD_DIR=$(abspath $(BUILD)) LANES=$(LANES) DESIGN_JSON=$(abspath $(DESIGN_JSON)) SDC_FILE=$(abspath $(SDC_FUNC))

.PHONY: synth floorplan scan pdn gpl stitch place cells ci-flow check-floorplan check-floorplan-fault FORCE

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

# TARGETS
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
gpl: $(BUILD)/5_gpl.odb
stitch: $(BUILD)/6_stitch.odb
place: $(BUILD)/reports/timing_summary.txt

cells:
	$(MAKE) synth LANES=4
	$(MAKE) synth LANES=6
	paste build/flow/cell_count.txt build/flow-lanes6/cell_count.txt > build/cell_count.txt
	cat build/cell_count.txt

# CHECKS
check-floorplan: $(BUILD)/6_stitch.odb
	CHECK_DB=$(BUILD)/6_stitch.odb $(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with one obs pin moved off its partner's height and one macro turned.
check-floorplan-fault: $(BUILD)/6_stitch.odb
	CHECK_DB=$(BUILD)/6_stitch.odb FAULT_DB=$(BUILD)/fault.odb $(OPENROAD) tests/cases/floorplan_fault.tcl > $(BUILD)/logs/fault.log 2>&1
	! CHECK_DB=$(BUILD)/fault.odb $(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/logs/check_fault.log 2>&1
	grep -F 'FAIL obs_in[5] and obs_out[5] are at different heights' $(BUILD)/logs/check_fault.log
	grep -F 'is turned R180' $(BUILD)/logs/check_fault.log

ci-flow: $(BUILD)/6_stitch.odb check-floorplan check-floorplan-fault
