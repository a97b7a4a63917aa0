# Tests and checks run in CI

LEVELS := cwl_lane cwl_gather cwl_top
SIGNOFF_CORES ?= 4
CI_GATHER_ODB = build/ci/cwl_gather/results/asap7/cwl_gather/base/3_3_place_gp.odb
PLACED = $(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb

.PHONY: ci test lock model-selftest xcheck ci-flow ci-early

ci: lock model-selftest floorplan-check $(addprefix bench-,$(LEVELS)) xcheck ci-flow ci-early
	@echo "ci: every step passed"

test: ci

lock:
	signoff lock

model-selftest:
	python3 model/cwl_model.py selftest

xcheck:
	bash tests/xcheck/run_xcheck.sh build/xcheck

# Run the bench, the design rules and the mutants of one level
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-$*

# Take the gather partition to global placement with its checks, then every
# level through placement with the floorplan check
ci-flow: ci-gather top

# Hold each level's constraints and taps to the limits before routing
ci-early: ci-flow
	signoff run signoff/cwl_gather.toml --early $(CI_GATHER_ODB) -j $(SIGNOFF_CORES)
	signoff run signoff/cwl_lane.toml --early $(call PLACED,cwl_lane) -j $(SIGNOFF_CORES)
	signoff run signoff/cwl_top.toml --early $(call PLACED,cwl_top) -j $(SIGNOFF_CORES)
