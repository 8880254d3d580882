# Top tracker_top: release 1.2, a metal-only change on the final 1.1 layout

TOP_ECO12 := $(TOP)/eco_1.2
TOP_ECO12_TREE := $(call release_tree,1.2)
TOP_ECO12_SOURCES = $(TOP_ECO12_TREE)/rtl/common/tracker_pkg.sv \
  $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(TOP_ECO12_TREE)/rtl/common/*.sv))) \
  $(sort $(wildcard $(TOP_ECO12_TREE)/rtl/top/*.sv)) $(sort $(wildcard $(TOP_ECO12_TREE)/rtl/antenna_pair/*.sv))

.PHONY: tracker_top-eco-1.2-synth tracker_top-eco-1.2 tracker_top-eco-1.2-picture

tracker_top-eco-1.2-synth: $(TOP_ECO12)/1_synth.v
tracker_top-eco-1.2: $(TOP_ECO12)/final.gds
tracker_top-eco-1.2-picture: $(TOP_ECO12)/routed.png

# synthesis of the release's sources, for the mapping and the equivalence
$(TOP_ECO12)/synth.stamp: FORCE $(RELEASE_ROOT)/1.2/design.json
	$(call stamp,$(TOP_ECO12_SOURCES) $(TOP_SDC) $(CELL_LIBERTY) $(TOP_PAIR_LEF) $(TOP_PAIR_LIBERTY) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP_ECO12)/1_synth.v: $(TOP_ECO12)/synth.stamp
	$(call synthesize,tracker_top,$(TOP_ECO12_SOURCES),$(TOP_SDC),$@,$(TOP_PAIR_LIBERTY),antenna_pair,$(TOP_PAIR_LEF))
