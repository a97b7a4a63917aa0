# Top level targets, included by the root Makefile

# Partition views, and the targets that make them. Give CWL_TOP_NEEDS empty
# to run the top on views that already exist.
CWL_TOP_ABSTRACTS ?= $(BUILD)
CWL_TOP_NEEDS ?= abstracts
export CWL_TOP_VIEWS = $(foreach level,cwl_gather cwl_lane,$(addprefix $(CWL_TOP_ABSTRACTS)/$(level)/abstract/$(level),.lef _WC.lib _BC.lib))

top_orfs = $(call orfs,cwl_top) CWL_ABSTRACTS=$(CWL_TOP_ABSTRACTS)
top_stage = bash flow/cwl_top/stage.sh $(1)
top_results = $(BUILD)/cwl_top/results/asap7/cwl_top/base

.PHONY: top synth-cwl_top floorplan-cwl_top place-cwl_top cts-cwl_top route-cwl_top final-cwl_top report-cwl_top check-cwl_top picture-cwl_top floorplan-check ir-cwl_top ir-picture-cwl_top
top: report-cwl_top picture-cwl_top check-cwl_top

synth-cwl_top: $(CWL_TOP_NEEDS)
	$(call top_stage,synth) $(top_orfs) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth

floorplan-cwl_top: synth-cwl_top
	$(call top_stage,floorplan) $(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

place-cwl_top: floorplan-cwl_top
	$(call top_stage,place) $(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place

cts-cwl_top: place-cwl_top
	$(call top_stage,cts) $(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

route-cwl_top: cts-cwl_top
	$(call top_stage,route) $(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-route

final-cwl_top: route-cwl_top
	$(call top_stage,final) $(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish do-gds

# Report the placed top in the flow's mode and in func and scan
report-cwl_top: place-cwl_top
	$(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
		RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_place
	for mode in func scan; do \
		CWL_MODE=$$mode $(top_orfs) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
			RUN_SCRIPT=$(CURDIR)/flow/cwl_top/modes.tcl RUN_LOG_NAME_STEM=report_$$mode || exit 1; \
	done

# Hold the placed levels to the floorplan and scan plan
check-cwl_top: place-cwl_top
	python3 scripts/check_floorplan.py \
		--top $(top_results)/3_place.odb \
		--gather $(BUILD)/cwl_gather/results/asap7/cwl_gather/base/3_place.odb \
		--lane $(BUILD)/cwl_lane/results/asap7/cwl_lane/base/3_place.odb

picture-cwl_top: place-cwl_top
	openroad -python -no_splash -exit flow/cwl_top/picture.py $(top_results)/3_place.odb $(CURDIR)/runs/cwl_top_place.png

# Estimate the static drop of a stage's layout (placement by default) from the
# workload's power in the last sign-off runs, fed over the top's M9 pins as
# sign-off feeds it. The estimate fails above CWL_IR_LIMIT percent.
CWL_IR_SIGNOFF ?= build/signoff
CWL_IR_STAGE ?= 3_place
CWL_IR_LIMIT ?= 1.4
CWL_IR_ODB ?= $(top_results)/$(CWL_IR_STAGE).odb
CWL_IR_OUT ?= $(BUILD)/cwl_top/ir/$(CWL_IR_STAGE)
ir_block_mw = $(foreach level,cwl_gather cwl_lane,$(level)=$(shell python3 -c \
	'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(CWL_IR_SIGNOFF)/$(level)/report.json))
ir-cwl_top:
	CWL_IR_ODB=$(CWL_IR_ODB) CWL_IR_POWER=$(CWL_IR_SIGNOFF)/cwl_top/power/instances.tsv \
		CWL_IR_BLOCK_MW="$(ir_block_mw)" CWL_IR_LIMIT=$(CWL_IR_LIMIT) CWL_IR_OUT=$(CWL_IR_OUT) \
		openroad -no_splash -no_init -threads $(NUM_CORES) -exit flow/cwl_top/ir_map.tcl

# Draw the drop maps of CWL_IR_MAPS (folders with VDD.voltage.csv and
# VSS.voltage.csv, one row each) over the routed top
CWL_IR_MAPS ?= $(CWL_IR_SIGNOFF)/cwl_top/ir
ir-picture-cwl_top:
	openroad -python -no_splash -exit flow/cwl_top/ir_picture.py --odb $(top_results)/6_final.odb \
		--voltages $(CWL_IR_MAPS) -- $(CURDIR)/runs/cwl_top_ir.png

# Show the floorplan check failing on the deliberately bad floorplan, with
# each of the faults that the case holds
floorplan-check:
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --top tests/cases/floorplan_bad.def \
		--lef tests/cases/floorplan_partitions.lef > $(BUILD)/floorplan_bad.txt
	for check in "outline" "u_lane2 place" "channel u_gather to u_lane0" "top pin sides" \
		"cwl_top scan chain 0" "cwl_top scan enable" "cwl_top SLVT share"; do \
		grep -q "^FAIL $$check:" $(BUILD)/floorplan_bad.txt || { echo "not caught: $$check"; exit 1; }; \
	done
	@echo "floorplan check: the bad floorplan fails on each of its faults"
