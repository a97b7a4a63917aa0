# Sign-off of every level, from a clean checkout to GDS

SIGNOFF_JOBS ?= 8
FINAL = $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.$(2)
HANDOFF = $(CURDIR)/build/handoff

.PHONY: signoff signoff-levels handoff level-checks scan-shift flat-timing

# Build every level to GDS, then judge each level and run the project's own
# checks. Every step runs even when one before it fails, and the target fails
# at the end if any did.
signoff: final-cwl_lane final-cwl_gather final-cwl_top handoff
	status=0; \
	for level in cwl_lane cwl_gather cwl_top; do \
		echo "signoff: $$level"; \
		signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	$(MAKE) level-checks || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) flat-timing || status=1; \
	echo "signoff: exit $$status"; \
	exit $$status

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
# and hold at FF in both modes, and the flat timing script on bad inputs
flat-timing:
	python3 scripts/flat_timing.py --bad-input
	python3 scripts/flat_timing.py

# Hand-off views of each level: LEF and one Liberty a corner for the
# partitions, and the netlist, SPEF, SDC and GDS of every level
handoff: final-cwl_top
	for level in cwl_lane cwl_gather cwl_top; do \
		mkdir -p $(HANDOFF)/$$level; \
		for kind in v spef gds; do \
			cp $(BUILD)/$$level/results/asap7/$$level/base/6_final.$$kind $(HANDOFF)/$$level/$$level.$$kind || exit 1; \
		done; \
		cp constraints/$$level.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	for level in cwl_lane cwl_gather; do \
		cp $(BUILD)/$$level/abstract/$$level.lef $(BUILD)/$$level/abstract/$${level}_*.lib $(HANDOFF)/$$level/ || exit 1; \
	done
