# Partition antenna_pair: engineering changes on the routed release 1.0

PAIR_ECO := $(PAIR)/eco
PAIR_ECO_START ?= $(PAIR)/routed.odb

.PHONY: antenna_pair-eco antenna_pair-eco-abstract

antenna_pair-eco: $(PAIR_ECO)/final.gds
antenna_pair-eco-abstract: $(PAIR_ECO)/abstract/antenna_pair.lef

# The routed 1.0 layout is the start. Its stages rerun only when their own
# inputs change in content, which they never do once 1.0 is released, so the
# ECO builds them only in an empty build folder.

# changes, their routes, fill, final views and GDS
$(PAIR_ECO)/final.stamp: FORCE $(PAIR_ECO_START)
	$(call stamp,$(PAIR_ECO_START) $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_LIBRARY) flow/lib/clock.tcl flow/lib/route.tcl \
	  flow/lib/finish.tcl flow/lib/spares.tcl $(PAIR_MEMORY_GDS) flow/antenna_pair/eco.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR_ECO)/final.gds: export FLOW_START := $(PAIR_ECO_START)
$(PAIR_ECO)/final.gds: export FLOW_MODES := $(PAIR_MODES)
$(PAIR_ECO)/final.gds: export FLOW_BUILD := $(PAIR_ECO)
$(PAIR_ECO)/final.gds: export FLOW_MEMORY_GDS := $(PAIR_MEMORY_GDS)
$(PAIR_ECO)/final.gds: $(PAIR_ECO)/final.stamp
	$(call layout,flow/antenna_pair/eco.tcl,$(PAIR_ECO)/logs/eco.log)
	grep -h "^spares:\|^eco:\|^finish:\|^worst slack\|^tns" $(PAIR_ECO)/logs/eco.log

# abstract for the top from the changed layout, one session a corner
$(PAIR_ECO)/abstract.stamp: FORCE $(PAIR_ECO)/final.gds
	$(call stamp,$(PAIR_ECO)/final.odb $(PAIR_SDC) $(PAIR_LIBRARY) flow/lib/finish.tcl flow/antenna_pair/abstract.tcl tools/flow.mk,$(TOOL_VERSIONS) $(PAIR_CORNERS))

$(PAIR_ECO)/abstract/antenna_pair.lef: export FLOW_SDC := $(PAIR_SDC)
$(PAIR_ECO)/abstract/antenna_pair.lef: export FLOW_BUILD := $(PAIR_ECO)
$(PAIR_ECO)/abstract/antenna_pair.lef: $(PAIR_ECO)/abstract.stamp
	for corner in $(PAIR_CORNERS); do \
	  $(call layout,flow/antenna_pair/abstract.tcl,$(PAIR_ECO)/logs/abstract_$$corner.log,FLOW_CORNER=$$corner); \
	done

# picture of the routed partition after the ECO
.PHONY: antenna_pair-eco-picture
antenna_pair-eco-picture: $(PAIR_ECO)/routed.png

$(PAIR_ECO)/routed.png: $(PAIR_ECO)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(PAIR_ECO)/final.def PICTURE_LEFS="$(PAIR_MEMORY_LEF)" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 \
	PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(PAIR_ECO)/logs/routed_picture.log 2>&1
	test -s $@
