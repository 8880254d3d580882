# Releases 1.3, 2.1 and 3.1: the top implemented again on an earlier partition
#
# Each release takes the signed-off partition of release 2.0 or 3.0, whose RTL
# it shares, and runs the top's stages of release 1.0 in a make of their own,
# from the release's copy of the sources, with the constraints of its grade and
# the settings folder of the release whose partition it takes.
#   $(1) release, $(2) release of the partition, $(3) constraints folder,
#   $(4) settings folder, $(5) the settings' own files
define top_release_rules
RELEASE_PAIR_OWNER_$(1) := $(2)
$(1)_TOP_TREE = $$(call release_tree,$(1))
$(1)_TOP_SOURCES = $$($(1)_TOP_TREE)/rtl/common/tracker_pkg.sv \
  $$(filter-out %/tracker_pkg.sv,$$(sort $$(wildcard $$($(1)_TOP_TREE)/rtl/common/*.sv))) \
  $$(sort $$(wildcard $$($(1)_TOP_TREE)/rtl/top/*.sv)) $$(sort $$(wildcard $$($(1)_TOP_TREE)/rtl/antenna_pair/*.sv))
$(1)_TOP_FLAGS = PAIR=$(RELEASE_PAIR_$(2)) TOP=$(RELEASE_TOP_$(1)) \
  TOP_SDC=$(3)/tracker_top/func.sdc TOP_SHIFT_SDC=$(3)/tracker_top/shift.sdc \
  TOP_SOURCES="$$($(1)_TOP_SOURCES)" TOP_LIBRARY="$$(TOP_LIBRARY) $(5)" FLOW_RELEASE_SETTINGS=$(4)

.PHONY: tracker_top-$(1) release-$(1)-pictures

tracker_top-$(1): $(RELEASE_ROOT)/$(1)/design.json
	$$(MAKE) --no-print-directory $$($(1)_TOP_FLAGS) tracker_top-final

# any other target of the top in the release's build, such as 2.1-tracker_top-place
$(1)-tracker_top-%: $(RELEASE_ROOT)/$(1)/design.json
	$$(MAKE) --no-print-directory $$($(1)_TOP_FLAGS) tracker_top-$$*

# picture of the top's merged GDS, drawn as those of release 2.0
release-$(1)-pictures: $(RELEASE_TOP_$(1))/gds.png

$(RELEASE_TOP_$(1))/gds.png: $(RELEASE_TOP_$(1))/final.gds scripts/gds_picture.py
	$$(GRADE_PICTURE_PYTHON) -B scripts/gds_picture.py --gds $$< \
	  --layers $$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --output $$@ --width 1600 \
	  $$(foreach layer,$$(GRADE_PICTURE_HIDDEN),--hide $$(layer))
endef

$(eval $(call top_release_rules,1.3,2.0,constraints,flow/1.3,flow/1.3/tracker_top.tcl flow/3.0/trunk_cuts.tcl flow/lib/trunk_layers.tcl $(GRADE_LIBRARY)))
$(eval $(call top_release_rules,2.1,2.0,constraints/2.0,flow/2.1,flow/2.1/tracker_top.tcl flow/3.0/trunk_cuts.tcl flow/lib/trunk_layers.tcl $(GRADE_LIBRARY)))
$(eval $(call top_release_rules,3.1,3.0,constraints/2.0,flow/3.0,$(COMPACT_TOP_LIBRARY)))
