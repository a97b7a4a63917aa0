# Tests and checks run in CI

LEVELS := cwl_lane cwl_gather cwl_top
SIGNOFF_CORES ?= 4
PLACED = $(BUILD)/$(1)/results/asap7/$(1)/base/$(2).odb

.PHONY: ci test ci-functional ci-physical lock model-selftest xcheck ci-early

# Run the functional and the physical checks side by side, the three
# levels' benches at once and the two partitions' flows at once. The flows
# take fewer threads, since their placement is the only part that uses many.
CI_FLOW_CORES ?= 4

ci:
	@mkdir -p build
	@echo "ci: functional checks in the background, log in build/ci-functional.log"
	$(MAKE) -j3 --output-sync=target ci-functional > build/ci-functional.log 2>&1 & functional=$$!; \
	$(MAKE) -j2 --output-sync=target ci-physical ABSTRACT_FROM=place NUM_CORES=$(CI_FLOW_CORES); physical=$$?; \
	wait $$functional; functional_status=$$?; \
	echo "ci: functional checks"; cat build/ci-functional.log; \
	echo "ci: physical exit $$physical, functional exit $$functional_status"; \
	test $$physical = 0 && test $$functional_status = 0
	@echo "ci: every step passed"

test: ci

ci-functional: lock model-selftest floorplan-check $(addprefix bench-,$(LEVELS)) xcheck

ci-physical: ci-gather top ci-early

lock:
	signoff lock

model-selftest:
	python3 model/cwl_model.py selftest

xcheck:
	bash tests/xcheck/run_xcheck.sh build/xcheck

# Run the bench, the design rules, the mutants and coverage of one level
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci-$*

# Hold each level's constraints and taps to the limits before routing, each
# level as soon as it is placed
EARLY_ODB_cwl_gather = $(call PLACED,cwl_gather,3_3_place_gp)
EARLY_ODB_cwl_lane = $(call PLACED,cwl_lane,3_place)
EARLY_ODB_cwl_top = $(call PLACED,cwl_top,3_place)

ci-early: $(addprefix early-,$(LEVELS))

early-cwl_gather: ci-gather
early-cwl_lane: place-cwl_lane
early-cwl_top: top

early-%:
	signoff run signoff/$*.toml --early $(EARLY_ODB_$*) -j $(SIGNOFF_CORES) --out build/signoff/early-$*
