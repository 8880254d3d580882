# Top tracker_top

TOP := build/tracker_top
TOP_SDC ?= constraints/tracker_top/func.sdc
TOP_SHIFT_SDC ?= constraints/tracker_top/shift.sdc
TOP_MODES := func $(TOP_SDC) shift $(TOP_SHIFT_SDC)
TOP_VIEWS ?= $(PAIR)/abstract
TOP_PAIR_GDS ?= $(PAIR)/final.gds
TOP_SOURCES := rtl/common/tracker_pkg.sv $(filter-out rtl/common/tracker_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/antenna_pair/*.sv))

TOP_PAIR_LEF := $(TOP_VIEWS)/antenna_pair.lef
TOP_PAIR_LIBERTY := $(TOP_VIEWS)/antenna_pair_slow.lib
TOP_LIBRARY := flow/lib/design.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/tracker_top/setup.tcl
TOP_STAGE_LIBRARY := $(TOP_LIBRARY) flow/lib/clock.tcl flow/tracker_top/stage.tcl
TOP_PAIR_VIEWS = $(TOP_PAIR_LEF) $(TOP_PAIR_LIBERTY) $(TOP_VIEWS)/antenna_pair_fast.lib
TOP_PICTURE_GROUPS := u_sample_router* u_seed_router* u_decision_* u_midamble_source* u_step_control* \
  u_tap_collector* u_symbol_sequencer* u_register_block*

.PHONY: tracker_top-synth tracker_top-floorplan tracker_top-place tracker_top-clock tracker_top-route \
  tracker_top-final tracker_top-picture tracker_top-routed-picture

tracker_top-synth: $(TOP)/1_synth.v
tracker_top-floorplan: $(TOP)/floorplan.odb
tracker_top-place: $(TOP)/placed.odb
tracker_top-clock: $(TOP)/clocked.odb
tracker_top-route: $(TOP)/routed.odb
tracker_top-final: $(TOP)/final.gds
tracker_top-picture: $(TOP)/placed.png
tracker_top-routed-picture: $(TOP)/routed.png

# The partition's views are inputs by content only: the top never rebuilds the
# partition, whose owner makes its views and GDS.

# synthesis, with the partitions as black boxes timed by their view
$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_SOURCES) $(TOP_SDC) $(CELL_LIBERTY) $(TOP_PAIR_LEF) $(TOP_PAIR_LIBERTY) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,tracker_top,$(TOP_SOURCES),$(TOP_SDC),$@,$(TOP_PAIR_LIBERTY),antenna_pair,$(TOP_PAIR_LEF))

# floorplan, pins, scan replacement and grid
$(TOP)/floorplan.stamp: FORCE $(TOP)/1_synth.v
	$(call stamp,$(TOP)/1_synth.v $(TOP_SDC) $(TOP_PAIR_LEF) $(TOP_PAIR_LIBERTY) $(TOP_LIBRARY) \
	  flow/tracker_top/floorplan.tcl flow/tracker_top/pins.tcl flow/tracker_top/pdn.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP)/floorplan.odb: export FLOW_NETLIST := $(TOP)/1_synth.v
$(TOP)/floorplan.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/floorplan.odb: export FLOW_VIEWS := $(TOP_VIEWS)
$(TOP)/floorplan.odb: export FLOW_BUILD := $(TOP)
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,flow/tracker_top/floorplan.tcl,$(TOP)/logs/floorplan.log)
	grep -h "^floorplan:\|^scan replacement\|^grid:" $(TOP)/logs/floorplan.log

# placement and scan stitching
$(TOP)/placed.stamp: FORCE $(TOP)/floorplan.odb
	$(call stamp,$(TOP)/floorplan.odb $(TOP_SDC) $(TOP_PAIR_LIBERTY) $(TOP_LIBRARY) flow/tracker_top/place.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP)/placed.odb: export FLOW_SDC := $(TOP_SDC)
$(TOP)/placed.odb: export FLOW_VIEWS := $(TOP_VIEWS)
$(TOP)/placed.odb: export FLOW_BUILD := $(TOP)
$(TOP)/placed.odb: $(TOP)/placed.stamp
	$(call layout,flow/tracker_top/place.tcl,$(TOP)/logs/place.log)
	grep -h "^scan chain\|^buffer tree\|^worst slack\|^tns\|^flow checks" $(TOP)/logs/place.log

# picture of the placed top, each unit in its own colour
$(TOP)/placed.png: $(TOP)/placed.odb flow/lib/picture.tcl
	PICTURE_DEF=$(TOP)/placed.def PICTURE_LEFS="$(TOP_PAIR_LEF)" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=2400 \
	PICTURE_GROUPS="$(TOP_PICTURE_GROUPS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(TOP)/logs/picture.log 2>&1
	test -s $@

# clock trunk and trees, balance against the partitions, repair in both modes
$(TOP)/clocked.stamp: FORCE $(TOP)/placed.odb
	$(call stamp,$(TOP)/placed.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PAIR_VIEWS) $(TOP_STAGE_LIBRARY) \
	  flow/tracker_top/clock.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP)/clocked.odb: export FLOW_MODES := $(TOP_MODES)
$(TOP)/clocked.odb: export FLOW_VIEWS := $(TOP_VIEWS)
$(TOP)/clocked.odb: export FLOW_BUILD := $(TOP)
$(TOP)/clocked.odb: $(TOP)/clocked.stamp
	$(call layout,flow/tracker_top/clock.tcl,$(TOP)/logs/clock.log)
	grep -h "^clock trunk\|^clock balance\|^clock tree\|^worst slack\|^tns" $(TOP)/logs/clock.log

# partition pin diodes, global route, repair, detailed route
$(TOP)/routed.stamp: FORCE $(TOP)/clocked.odb
	$(call stamp,$(TOP)/clocked.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PAIR_VIEWS) $(TOP_STAGE_LIBRARY) \
	  flow/lib/route.tcl flow/tracker_top/route.tcl flow/lib/trunk.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP)/routed.odb: export FLOW_MODES := $(TOP_MODES)
$(TOP)/routed.odb: export FLOW_VIEWS := $(TOP_VIEWS)
$(TOP)/routed.odb: export FLOW_BUILD := $(TOP)
$(TOP)/routed.odb: $(TOP)/routed.stamp
	$(call layout,flow/tracker_top/route.tcl,$(TOP)/logs/route.log)
	grep -h "^route:\|^worst slack\|^tns" $(TOP)/logs/route.log

# fill, final views and the GDS with the partitions'
$(TOP)/final.stamp: FORCE $(TOP)/routed.odb
	$(call stamp,$(TOP)/routed.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_PAIR_VIEWS) $(TOP_PAIR_GDS) $(TOP_STAGE_LIBRARY) \
	  flow/lib/finish.tcl flow/tracker_top/finish.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(TOP)/final.gds: export FLOW_MODES := $(TOP_MODES)
$(TOP)/final.gds: export FLOW_VIEWS := $(TOP_VIEWS)
$(TOP)/final.gds: export FLOW_BUILD := $(TOP)
$(TOP)/final.gds: export FLOW_PARTITION_GDS := $(TOP_PAIR_GDS)
$(TOP)/final.gds: $(TOP)/final.stamp
	$(call layout,flow/tracker_top/finish.tcl,$(TOP)/logs/finish.log)
	grep -h "^finish:\|^worst slack\|^tns" $(TOP)/logs/finish.log

# picture of the routed top
$(TOP)/routed.png: $(TOP)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(TOP)/final.def PICTURE_LEFS="$(TOP_PAIR_LEF)" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 \
	PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(TOP)/logs/routed_picture.log 2>&1
	test -s $@
