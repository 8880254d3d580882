# Top tracker_top: release 1.1, an ECO on the routed 1.0 layout

TOP_ECO := $(TOP)/eco
TOP_ECO_VIEWS ?= $(PAIR)/eco/abstract
TOP_ECO_PAIR_GDS ?= $(PAIR)/eco/final.gds
TOP_ECO_PAIR_VIEWS = $(TOP_ECO_VIEWS)/antenna_pair.lef $(TOP_ECO_VIEWS)/antenna_pair_slow.lib $(TOP_ECO_VIEWS)/antenna_pair_fast.lib

.PHONY: tracker_top-eco-synth tracker_top-eco tracker_top-eco-picture

tracker_top-eco-synth: $(TOP_ECO)/1_synth.v
tracker_top-eco: $(TOP_ECO)/final.gds
tracker_top-eco-picture: $(TOP_ECO)/routed.png

# synthesis of the release's sources, the netlist that the patch is taken from
TOP_ECO_TREE := $(call release_tree,1.1)
TOP_ECO_SOURCES = $(TOP_ECO_TREE)/rtl/common/tracker_pkg.sv \
  $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(TOP_ECO_TREE)/rtl/common/*.sv))) \
  $(sort $(wildcard $(TOP_ECO_TREE)/rtl/top/*.sv)) $(sort $(wildcard $(TOP_ECO_TREE)/rtl/antenna_pair/*.sv))

$(TOP_ECO)/synth.stamp: FORCE $(RELEASE_ROOT)/1.1/design.json
	$(call stamp,$(TOP_ECO_SOURCES) $(TOP_SDC) $(CELL_LIBERTY) $(TOP_PAIR_LEF) $(TOP_PAIR_LIBERTY) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP_ECO)/1_synth.v: $(TOP_ECO)/synth.stamp
	$(call synthesize,tracker_top,$(TOP_ECO_SOURCES),$(TOP_SDC),$@,$(TOP_PAIR_LIBERTY),antenna_pair,$(TOP_PAIR_LEF))

# patch of the changed registers' cones, spares, routing of the changed nets, finish
$(TOP_ECO)/eco.stamp: FORCE $(TOP)/routed.odb $(TOP_ECO)/1_synth.v
	$(call stamp,$(TOP)/routed.odb $(TOP)/routed.def $(TOP)/routed.v $(TOP_ECO)/1_synth.v scripts/eco_patch.py \
	  $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ECO_PAIR_VIEWS) $(TOP_ECO_PAIR_GDS) $(TOP_STAGE_LIBRARY) \
	  flow/lib/finish.tcl flow/lib/spares.tcl flow/lib/eco.tcl flow/tracker_top/eco.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP_ECO)/final.gds: export FLOW_MODES := $(TOP_MODES)
$(TOP_ECO)/final.gds: export FLOW_VIEWS := $(TOP_ECO_VIEWS)
$(TOP_ECO)/final.gds: export FLOW_BUILD := $(TOP)
$(TOP_ECO)/final.gds: export FLOW_ECO := $(TOP_ECO)
$(TOP_ECO)/final.gds: export FLOW_PARTITION_GDS := $(TOP_ECO_PAIR_GDS)
$(TOP_ECO)/final.gds: $(TOP_ECO)/eco.stamp
	$(call layout,flow/tracker_top/eco.tcl,$(TOP_ECO)/logs/eco.log)
	grep -h "^eco:\|^spares:\|^finish:\|^worst slack\|^tns" $(TOP_ECO)/logs/eco.log

# picture of the routed top after the ECO
$(TOP_ECO)/routed.png: $(TOP_ECO)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(TOP_ECO)/final.def PICTURE_LEFS="$(TOP_ECO_VIEWS)/antenna_pair.lef" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 \
	PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(TOP_ECO)/logs/routed_picture.log 2>&1
	test -s $@

# the ECO's own cells in the frozen check's except list, from the stage's reports
.PHONY: tracker_top-frozen-list
tracker_top-frozen-list: $(TOP_ECO)/final.gds
	python3 scripts/frozen_except.py --config signoff/eco/1.1/tracker_top.toml \
	  --names $(TOP_ECO)/reports/removed.txt $(TOP_ECO)/reports/moved.txt

# picture of the top's strip after the ECO: the patch, its new registers and the spares in colour
.PHONY: tracker_top-eco-cells-picture
tracker_top-eco-cells-picture: $(TOP_ECO)/eco_cells.png

$(TOP_ECO)/eco_cells.png: $(TOP_ECO)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(TOP_ECO)/final.def PICTURE_LEFS="$(TOP_ECO_VIEWS)/antenna_pair.lef" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1600 \
	PICTURE_GROUPS="eco_* u_register_block.*adapt_hold* u_register_block.u_revision* spare_*" PICTURE_AREA="0 1000 3574.08 1381.4" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(TOP_ECO)/logs/eco_cells_picture.log 2>&1
	test -s $@
-include flow/tracker_top/eco_1.2.mk
