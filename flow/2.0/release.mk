# Release 2.0: both levels implemented again at 128 MHz
#
# The stages of release 1.0 run again in a make of their own, on the sources of
# the release's copy, with its own constraints, build folders and settings. The
# settings folder adds the steps that 1.0 lacks, and every file of it is an
# input of each stage's stamp.

GRADE_TREE = $(call release_tree,2.0)
GRADE_LIBRARY := flow/2.0/antenna_pair.tcl flow/2.0/tracker_top.tcl flow/2.0/spares.tcl flow/lib/spares.tcl
GRADE_PAIR_SOURCES = $(GRADE_TREE)/rtl/common/tracker_pkg.sv \
  $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(GRADE_TREE)/rtl/common/*.sv))) \
  $(sort $(wildcard $(GRADE_TREE)/rtl/antenna_pair/*.sv))
GRADE_TOP_SOURCES = $(GRADE_TREE)/rtl/common/tracker_pkg.sv \
  $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(GRADE_TREE)/rtl/common/*.sv))) \
  $(sort $(wildcard $(GRADE_TREE)/rtl/top/*.sv)) $(sort $(wildcard $(GRADE_TREE)/rtl/antenna_pair/*.sv))
GRADE_FLAGS = PAIR=$(RELEASE_PAIR_2.0) TOP=$(RELEASE_TOP_2.0) \
  PAIR_SDC=constraints/2.0/antenna_pair/func.sdc PAIR_SHIFT_SDC=constraints/2.0/antenna_pair/shift.sdc \
  TOP_SDC=constraints/2.0/tracker_top/func.sdc TOP_SHIFT_SDC=constraints/2.0/tracker_top/shift.sdc \
  PAIR_SOURCES="$(GRADE_PAIR_SOURCES)" TOP_SOURCES="$(GRADE_TOP_SOURCES)" \
  PAIR_LIBRARY="$(PAIR_LIBRARY) $(GRADE_LIBRARY)" TOP_LIBRARY="$(TOP_LIBRARY) $(GRADE_LIBRARY)" \
  FLOW_RELEASE_SETTINGS=flow/2.0

.PHONY: antenna_pair-2.0 tracker_top-2.0

# partition to its views, then the top
antenna_pair-2.0: $(RELEASE_ROOT)/2.0/design.json
	$(MAKE) --no-print-directory $(GRADE_FLAGS) antenna_pair-final antenna_pair-abstract

tracker_top-2.0: $(RELEASE_ROOT)/2.0/design.json
	$(MAKE) --no-print-directory $(GRADE_FLAGS) tracker_top-final

# any other target of a level in release 2.0's build, such as 2.0-tracker_top-place
2.0-%: $(RELEASE_ROOT)/2.0/design.json
	$(MAKE) --no-print-directory $(GRADE_FLAGS) $*

# Pictures of release 2.0: each level's merged GDS, memories and partitions drawn
# with their contents, the top metals of the grid left out
GRADE_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
GRADE_PICTURE_HIDDEN := 50/0 67/0 125/0 126/0 133/0 134/0

.PHONY: release-2.0-pictures
release-2.0-pictures: $(RELEASE_PAIR_2.0)/gds.png $(RELEASE_TOP_2.0)/gds.png

$(RELEASE_PAIR_2.0)/gds.png $(RELEASE_TOP_2.0)/gds.png: %/gds.png: %/final.gds scripts/gds_picture.py
	$(GRADE_PICTURE_PYTHON) -B scripts/gds_picture.py --gds $< \
	  --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --output $@ --width 1600 \
	  $(foreach layer,$(GRADE_PICTURE_HIDDEN),--hide $(layer))
