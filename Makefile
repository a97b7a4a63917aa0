# Correlation window lookup engine

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PICTURE_RESOLUTION ?= 0.16
BUILD ?= $(CURDIR)/build/flow
export CWL_BUILD = $(BUILD)
PARTITIONS := cwl_lane cwl_gather
CORNERS := WC TC BC

# Cells kept out of synthesis. DFFHQx4 has no scan twin, and the flow swaps
# the remaining flops for scan flops itself.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Cells kept out of repair once the scan flops are in
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*

# Each level's flow runs its own steps one at a time: under make -j the
# stock flow would start the GDS merge before the final DEF is written.
orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES)
stage = flow/common/stage.sh $(1) $(2)

.PHONY: all partitions abstracts ci-gather
all: partitions
partitions: $(addprefix place-,$(PARTITIONS))
abstracts: $(addprefix abstract-,$(PARTITIONS))

synth-%:
	$(call stage,$*,synth) $(call orfs,$*) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth synth

floorplan-%: synth-%
	$(call stage,$*,floorplan) $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

place-%: floorplan-%
	$(call stage,$*,place) $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place

cts-%: place-%
	$(call stage,$*,cts) $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

route-%: cts-%
	$(call stage,$*,route) $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-route

# Threshold-voltage swaps on the routed database, where extraction reads
# setup under the target (flow/common/route_eco.tcl), after splitting nets
# whose routed slew nears the limit where a level asks for it
# (flow/common/route_slew.tcl, which writes 5_3_slew.odb only when it splits)
eco_run = $(call orfs,$(1)) DONT_USE_CELLS="$(FLOW_DONT_USE)" run CWL_ECO_STEP=$(2) CWL_ECO_INPUT=$(3) \
	RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)$(4)
slew_run = $(call orfs,$(1)) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
	RUN_SCRIPT=$(CURDIR)/flow/common/route_slew.tcl RUN_LOG_NAME_STEM=5_4_eco_slew
eco-%: route-%
	$(call stage,$*,eco) sh -c 'rm -f $(BUILD)/$*/results/asap7/$*/base/5_3_slew.odb && \
		$(call eco_run,$*,extract,5_3_fillcell.odb) && $(call slew_run,$*) && \
		if [ -f $(BUILD)/$*/results/asap7/$*/base/5_3_slew.odb ]; then \
			$(call eco_run,$*,extract,5_3_slew.odb,_slew) && $(call eco_run,$*,swap,5_3_slew.odb); \
		else $(call eco_run,$*,swap,5_3_fillcell.odb); fi'

# Fill, final report with extracted parasitics, and GDS
final-%: eco-%
	$(call stage,$*,final) $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish do-gds

# Write the abstract, one corner a session, from the routed level with its
# extracted parasitics. CI takes it from the placed level instead
# (ABSTRACT_FROM=place), with estimated parasitics and ideal clocks.
export ABSTRACT_FROM ?= final
abstract_source_final = 6_final
abstract_source_place = 3_place
abstract-%: $(ABSTRACT_FROM)-%
	$(call stage,$*,abstract) flow/common/abstract.sh "$(call orfs,$*) DONT_USE_CELLS=\"$(FLOW_DONT_USE)\" ABSTRACT_SOURCE=$(abstract_source_$(ABSTRACT_FROM))" $(BUILD)/$*/abstract $(CORNERS)

# Report timing, area and Vt share of a placed level
report-%:
	$(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
		RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=report_place

# Picture of a placed level for runs/
picture-%:
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
		PICTURE=$(CURDIR)/runs/$*_place.png \
		OPENROAD_CMD="openroad -gui -exit -no_init -threads $(NUM_CORES)"

# Picture of a routed level for runs/
route-picture-%:
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) DONT_USE_CELLS="$(FLOW_DONT_USE)" run \
		RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_route \
		PICTURE=$(CURDIR)/runs/$*_route.png PICTURE_STAGE=6_final PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		OPENROAD_CMD="openroad -gui -exit -no_init -threads $(NUM_CORES)"

# Gather partition through placement, with the checks that CI holds its
# globally placed database to in every mode
ci-gather: place-cwl_gather
	for mode in func scan flow; do \
		$(call orfs,cwl_gather) DONT_USE_CELLS="$(FLOW_DONT_USE)" run CWL_MODE=$$mode \
			RUN_SCRIPT=$(CURDIR)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode || exit 1; \
	done

include flow/cwl_top/top.mk
include tests.mk
include signoff.mk
