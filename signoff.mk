# Sign-off of every level, from a clean checkout to GDS

SIGNOFF_JOBS ?= 8
FINAL = $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.$(2)
HANDOFF = $(CURDIR)/build/handoff

SIGNOFF_STATUS = $(CURDIR)/build/signoff-status

.PHONY: signoff judge-cwl_lane judge-cwl_gather judge-cwl_top handoff handoff-cases level-checks scan-shift flat-timing

# Build every level to GDS, then judge each level, run the project's own
# checks and write the hand-off views. Every step runs even when one before
# it fails, and the target fails at the end if any did. Under make -j2 the
# partitions build side by side and are judged while the top builds.
signoff: judge-cwl_top
	status=0; \
	for level in cwl_lane cwl_gather cwl_top; do \
		echo "signoff: $$level exit $$(cat $(SIGNOFF_STATUS)/$$level)"; \
		test "$$(cat $(SIGNOFF_STATUS)/$$level)" = 0 || status=1; \
	done; \
	$(MAKE) level-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) handoff || status=1; \
	echo "signoff: exit $$status"; \
	exit $$status

# Judge one level and keep its exit status. The runs go one after another,
# since each records its figures in runs/signoff.csv and the top's levels
# check reads the partitions' verdicts.
judge = mkdir -p $(SIGNOFF_STATUS); rm -f $(SIGNOFF_STATUS)/$(1); \
	signoff run signoff/$(1).toml --record -j $(SIGNOFF_JOBS); echo $$? > $(SIGNOFF_STATUS)/$(1)

judge-cwl_lane: final-cwl_lane
	$(call judge,cwl_lane)

judge-cwl_gather: final-cwl_gather judge-cwl_lane
	$(call judge,cwl_gather)

judge-cwl_top: final-cwl_top judge-cwl_gather
	$(call judge,cwl_top)

# Hold the placed levels to the floorplan targets, and the routed levels to
# the floorplan, scan and Vt targets
level-checks:
	python3 scripts/check_floorplan.py \
		--top $(BUILD)/cwl_top/results/asap7/cwl_top/base/3_place.odb \
		--gather $(BUILD)/cwl_gather/results/asap7/cwl_gather/base/3_place.odb \
		--lane $(BUILD)/cwl_lane/results/asap7/cwl_lane/base/3_place.odb
	python3 scripts/check_floorplan.py --routed \
		--top $(call FINAL,cwl_top,odb) \
		--gather $(call FINAL,cwl_gather,odb) \
		--lane $(call FINAL,cwl_lane,odb)

# Shift a pattern through every chain of the final netlists, and check that
# broken copies fail
scan-shift:
	bash tests/scan/run_scan.sh build/scan

# Flat timing of the final netlists with extracted parasitics, setup at SS
# and hold at SS and FF in both modes, and the flat timing script on bad inputs
flat-timing:
	python3 scripts/flat_timing.py --bad-input
	python3 scripts/flat_timing.py

# Hand-off views of each level: LEF and one Liberty a corner for the
# partitions, and the netlist, SPEF, GDS and plain SDC of each mode for every
# level, then the checks on them and on their bad cases
HANDOFF_MODES := func scan
handoff_sdc = CWL_MODE=$(2) HANDOFF_DIR=$(HANDOFF)/$(1) $(3) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
	RUN_SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2)

handoff: final-cwl_top
	rm -rf $(HANDOFF)
	for level in cwl_lane cwl_gather cwl_top; do \
		mkdir -p $(HANDOFF)/$$level; \
		for kind in v spef gds; do \
			cp $(BUILD)/$$level/results/asap7/$$level/base/6_final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; \
		done; \
	done
	for level in cwl_lane cwl_gather; do \
		cp $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		for level in cwl_lane cwl_gather; do \
			$(call handoff_sdc,$$level,$$mode,$(call orfs,$$level)) || exit 1; \
		done; \
		$(call handoff_sdc,cwl_top,$$mode,$(top_orfs)) || exit 1; \
	done
	python3 scripts/handoff_list.py $(HANDOFF)
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF)
	python3 scripts/check_handoff_lef.py --handoff $(HANDOFF) --top $(call FINAL,cwl_top,odb)
	$(MAKE) --no-print-directory handoff-cases

# Show each hand-off check failing on its bad cases
handoff-cases:
	@mkdir -p $(HANDOFF)/cases
	! python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --levels cwl_lane --modes func \
		--sdc tests/cases/handoff_bad.sdc --logs $(HANDOFF)/cases > $(HANDOFF)/cases/sdc_bad.txt
	for fault in "constraint matches nothing: get_ports ret_vaild" "read_sdc says: Warning 366: .* 'ret_vaild' not found" \
		"check_setup reports .*[0-9]+ unconstrained endpoint" "[0-9]+ of [0-9]+ figures differ"; do \
		grep -qE "FAIL $$fault" $(HANDOFF)/cases/sdc_bad.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	! python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --levels cwl_lane --modes func \
		--sdc tests/cases/handoff_missing.sdc --logs $(HANDOFF)/cases > $(HANDOFF)/cases/sdc_missing.txt
	grep -q "FAIL constraints .*handoff_missing.sdc is missing" $(HANDOFF)/cases/sdc_missing.txt
	! python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --levels cwl_lane --modes func \
		--sdc constraints/cwl_lane.sdc --logs $(HANDOFF)/cases > $(HANDOFF)/cases/sdc_project.txt
	grep -q "FAIL line [0-9]* is not plain SDC: source /opt/signoff/sdc.tcl" $(HANDOFF)/cases/sdc_project.txt
	! python3 scripts/check_handoff_lef.py --handoff $(HANDOFF) --top $(call FINAL,cwl_top,odb) \
		--lef cwl_lane tests/cases/handoff_lane_bad.lef > $(HANDOFF)/cases/lef_bad.txt
	for fault in "cwl_lane: LEF SIZE" "cwl_lane: u_lane0 (MX) covers" "cwl_lane: u_lane1 connects 1 pins that the LEF lacks: row_credit" \
		"cwl_lane: the LEF lacks 1 pins of the top's cwl_lane: row_credit"; do \
		grep -qF "FAIL $$fault" $(HANDOFF)/cases/lef_bad.txt || { echo "not caught: $$fault"; exit 1; }; \
	done
	@echo "handoff checks: each bad case fails on each of its faults"
