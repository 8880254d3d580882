# Top tracker_top: release 1.2, a metal-only change on the final 1.1 layout

TOP_ECO12 := $(TOP)/eco_1.2
TOP_ECO12_TREE := $(call release_tree,1.2)
TOP_ECO12_SOURCES = $(TOP_ECO12_TREE)/rtl/common/tracker_pkg.sv \
  $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(TOP_ECO12_TREE)/rtl/common/*.sv))) \
  $(sort $(wildcard $(TOP_ECO12_TREE)/rtl/top/*.sv)) $(sort $(wildcard $(TOP_ECO12_TREE)/rtl/antenna_pair/*.sv))

.PHONY: tracker_top-eco-1.2-synth tracker_top-eco-1.2 tracker_top-eco-1.2-picture tracker_top-eco-1.2-cells-picture

tracker_top-eco-1.2-synth: $(TOP_ECO12)/1_synth.v
tracker_top-eco-1.2: $(TOP_ECO12)/final.gds
tracker_top-eco-1.2-picture: $(TOP_ECO12)/routed.png
tracker_top-eco-1.2-cells-picture: $(TOP_ECO12)/eco_cells.png

# synthesis of the release's sources, for the mapping and the equivalence
$(TOP_ECO12)/synth.stamp: FORCE $(RELEASE_ROOT)/1.2/design.json
	$(call stamp,$(TOP_ECO12_SOURCES) $(TOP_SDC) $(CELL_LIBERTY) $(TOP_PAIR_LEF) $(TOP_PAIR_LIBERTY) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP_ECO12)/1_synth.v: $(TOP_ECO12)/synth.stamp
	$(call synthesize,tracker_top,$(TOP_ECO12_SOURCES),$(TOP_SDC),$@,$(TOP_PAIR_LIBERTY),antenna_pair,$(TOP_PAIR_LEF))

# Metal-only patch of the final 1.1 layout from the spares
#
# Three sessions: the spares' connections in the 1.1 database, the patch's nets
# routed in a scratch session that holds every other net, and the splice of
# that wiring into the patched DEF, checked, saved, streamed and timed. The
# 1.1 layout and the partition's views are inputs by content only: this stage
# rebuilds neither.
TOP_ECO12_SCRIPTS := scripts/eco_spare_map.py scripts/eco_patch.py scripts/def_splice.py \
  flow/lib/finish.tcl flow/lib/eco.tcl flow/lib/eco_metal.tcl flow/tracker_top/eco_1.2.tcl tools/eco_route.tcl
TOP_ECO12_PICTURE_GROUPS := u_register_block.copy_adapt_hold* spare_9_* spare_31_* spare_32_* spare_54_* \
  u_register_block.u_revision* eco_145

$(TOP_ECO12)/eco.stamp: FORCE $(TOP_ECO12)/1_synth.v $(TOP_ECO)/final.gds $(PAIR_ECO)/abstract/antenna_pair.lef
	$(call stamp,$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO12)/1_synth.v \
	  $(TOP_ECO_PAIR_VIEWS) $(TOP_ECO_PAIR_GDS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_STAGE_LIBRARY) \
	  $(TOP_ECO12_SCRIPTS) tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP_ECO12)/final.gds: export FLOW_MODES := $(TOP_MODES)
$(TOP_ECO12)/final.gds: export FLOW_VIEWS := $(TOP_ECO_VIEWS)
$(TOP_ECO12)/final.gds: export FLOW_BUILD := $(TOP)
$(TOP_ECO12)/final.gds: export FLOW_ECO := $(TOP_ECO12)
$(TOP_ECO12)/final.gds: export FLOW_START := $(TOP_ECO)
$(TOP_ECO12)/final.gds: export FLOW_PARTITION_GDS := $(TOP_ECO_PAIR_GDS)
$(TOP_ECO12)/final.gds: $(TOP_ECO12)/eco.stamp
	$(call layout,flow/tracker_top/eco_1.2.tcl,$(TOP_ECO12)/logs/patch.log,FLOW_ECO_STEP=patch)
	$(call layout,flow/tracker_top/eco_1.2.tcl,$(TOP_ECO12)/logs/route.log,FLOW_ECO_STEP=route)
	$(call layout,flow/tracker_top/eco_1.2.tcl,$(TOP_ECO12)/logs/final.log,FLOW_ECO_STEP=final)
	grep -h "^eco:\|^eco_spare_map: [0-9]\|^def_splice:\|^worst slack\|^tns" $(TOP_ECO12)/logs/patch.log \
	  $(TOP_ECO12)/logs/route.log $(TOP_ECO12)/logs/final.log | grep -v "^eco: net "

# picture of the routed top after the patch
$(TOP_ECO12)/routed.png: $(TOP_ECO12)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(TOP_ECO12)/final.def PICTURE_LEFS="$(TOP_ECO_VIEWS)/antenna_pair.lef" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 \
	PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(TOP_ECO12)/logs/routed_picture.log 2>&1
	test -s $@

# picture of the strip by the register block: the patch's wiring alone, with the islands that it takes,
# the hold registers, the REVISION ties and the gate where the term joins in colour
$(TOP_ECO12)/eco_cells.png: $(TOP_ECO12)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(TOP_ECO12)/patch_only.def PICTURE_LEFS="$(TOP_ECO_VIEWS)/antenna_pair.lef" PICTURE_FILE=$(abspath $@) \
	PICTURE_WIDTH=1600 PICTURE_WIRES=1 PICTURE_GROUPS="$(TOP_ECO12_PICTURE_GROUPS)" PICTURE_AREA="1250 990 1750 1380" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(TOP_ECO12)/logs/eco_cells_picture.log 2>&1
	test -s $@
