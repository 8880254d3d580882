# Hand-off views of both levels

VIEWS := build/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := slow typ fast
VIEW_RC_CORNERS := max typ min
VIEW_MODES := func shift
VIEW_TOOL_VERSION = $(shell $(LAYOUT_TOOL) -version)
VIEW_RULES := $(PLATFORM)/rcx_patterns.rules
VIEW_LIBRARY := flow/lib/design.tcl flow/lib/finish.tcl flow/lib/views.tcl tools/flow.mk tools/views.mk

# The Makefile names the levels after it includes this file, so their folders
# and constraints are taken here from the command line or given alike.
VIEW_PAIR := $(or $(RELEASE_PAIR),build/antenna_pair)
VIEW_TOP := $(or $(RELEASE_TOP),build/tracker_top)
VIEW_CONSTRAINTS := $(or $(RELEASE_CONSTRAINTS_$(RELEASE)),constraints)
VIEW_PAIR_MODES := $(or $(PAIR_SDC),$(VIEW_CONSTRAINTS)/antenna_pair/func.sdc) $(or $(PAIR_SHIFT_SDC),$(VIEW_CONSTRAINTS)/antenna_pair/shift.sdc)
VIEW_TOP_MODES := $(or $(TOP_SDC),$(VIEW_CONSTRAINTS)/tracker_top/func.sdc) $(or $(TOP_SHIFT_SDC),$(VIEW_CONSTRAINTS)/tracker_top/shift.sdc)
VIEW_PARTITION_VIEWS := $(VIEW_PAIR)/abstract

.PHONY: views views-test antenna_pair-views tracker_top-views

views: antenna_pair-views tracker_top-views

# Views of one level, from its final layout
#   $(1) level, $(2) its build folder, $(3) functional SDC, $(4) shift SDC,
#   $(5) its scripts, $(6) Liberty of the partitions it holds, $(7) settings for its scripts,
#   $(8) options of the abstract check, $(9) further files of its views
#
# The final layout is an input by content only: the views never rebuild a level.
define level_views
$(1)_VIEW_SDC_func := $(3)
$(1)_VIEW_SDC_shift := $(4)
$(1)_VIEW_SETTINGS := FLOW_BUILD=$(2) VIEW_FOLDER=$(VIEWS)/$(1) VIEW_WORK=$(VIEW_WORK)/$(1) $(7)
$(1)_VIEW_FILES := $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_lvs.v \
  $(foreach corner,$(VIEW_RC_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc) $(VIEWS)/$(1)/lef_check.txt $(VIEWS)/$(1)/sdc_check.txt $(9)

# GDS as signed off
$(VIEW_WORK)/$(1)/gds.stamp: FORCE
	$$(call stamp,$(2)/final.gds,)

$(VIEWS)/$(1)/$(1).gds: $(VIEW_WORK)/$(1)/gds.stamp
	mkdir -p $$(@D)
	cp $(2)/final.gds $$@.next
	mv $$@.next $$@

# abstract
$(VIEW_WORK)/$(1)/lef.stamp: FORCE
	$$(call stamp,$(2)/final.odb $(2)/final.def $(5) $(VIEW_LIBRARY),$$(VIEW_TOOL_VERSION))

$(VIEWS)/$(1)/$(1).lef: $(VIEW_WORK)/$(1)/lef.stamp
	mkdir -p $$(@D)
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/lef.log,VIEW_KIND=lef $$($(1)_VIEW_SETTINGS))

$(VIEW_WORK)/$(1)/lef_check.stamp: FORCE $(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v
	$$(call stamp,$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1).v $(2)/final.def scripts/check_views.py,$(8))

$(VIEWS)/$(1)/lef_check.txt: $(VIEW_WORK)/$(1)/lef_check.stamp
	python3 -B scripts/check_views.py lef --cell $(1) --lef $(VIEWS)/$(1)/$(1).lef --netlist $(VIEWS)/$(1)/$(1).v \
	  --layout $(2)/final.def $(8) --report $$@

# timing views, a session a corner
$(VIEW_WORK)/$(1)/liberty.stamp: FORCE
	$$(call stamp,$(2)/final.odb $(3) $(5) $(6) $(VIEW_LIBRARY),$$(VIEW_TOOL_VERSION))

$(VIEWS)/$(1)/$(1)_%.lib: $(VIEW_WORK)/$(1)/liberty.stamp
	mkdir -p $$(@D)
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/liberty_$$*.log,VIEW_KIND=liberty FLOW_CORNER=$$* FLOW_SDC=$(3) $$($(1)_VIEW_SETTINGS))

# netlists for LVS and for simulation and timing
$(VIEW_WORK)/$(1)/netlist.stamp: FORCE
	$$(call stamp,$(2)/final.odb $(5) $(VIEW_LIBRARY),$$(VIEW_TOOL_VERSION))

$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_lvs.v &: $(VIEW_WORK)/$(1)/netlist.stamp
	mkdir -p $$(@D)
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/netlist.log,VIEW_KIND=netlist $$($(1)_VIEW_SETTINGS))

# parasitics of the three RC corners
$(VIEW_WORK)/$(1)/spef.stamp: FORCE
	$$(call stamp,$(2)/final.odb $(5) $(VIEW_LIBRARY) $(VIEW_RULES),$$(VIEW_TOOL_VERSION))

$(foreach corner,$(VIEW_RC_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).spef) &: $(VIEW_WORK)/$(1)/spef.stamp
	mkdir -p $$(@D)
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/spef.log,VIEW_KIND=spef $$($(1)_VIEW_SETTINGS))

# constraints of each mode, written back after the tree and read back
$(VIEW_WORK)/$(1)/sdc.stamp: FORCE
	$$(call stamp,$(2)/final.odb $(3) $(4) /opt/signoff/sdc.tcl $(5) $(6) $(VIEW_LIBRARY),$$(VIEW_TOOL_VERSION) $(VIEW_CORNERS))

$(VIEWS)/$(1)/$(1)_%.sdc $(VIEW_WORK)/$(1)/%_source.slack: $(VIEW_WORK)/$(1)/sdc.stamp
	mkdir -p $$(@D)
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/sdc_$$*.log,VIEW_KIND=sdc FLOW_MODE=$$* FLOW_SDC=$$($(1)_VIEW_SDC_$$*) $$($(1)_VIEW_SETTINGS))

$(VIEW_WORK)/$(1)/%_written.slack: $(VIEWS)/$(1)/$(1)_%.sdc
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/sdc_check_$$*.log,VIEW_KIND=sdc_check FLOW_MODE=$$* $$($(1)_VIEW_SETTINGS))

$(VIEW_WORK)/$(1)/sdc_check.stamp: FORCE $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(1)/$(mode)_written.slack)
	$$(call stamp,$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc $(VIEW_WORK)/$(1)/$(mode)_source.slack \
	  $(VIEW_WORK)/$(1)/$(mode)_written.slack) scripts/check_views.py,)

$(VIEWS)/$(1)/sdc_check.txt: $(VIEW_WORK)/$(1)/sdc_check.stamp
	python3 -B scripts/check_views.py sdc $(foreach mode,$(VIEW_MODES),--mode $(mode) $(VIEWS)/$(1)/$(1)_$(mode).sdc \
	  $(VIEW_WORK)/$(1)/$(mode)_source.slack $(VIEW_WORK)/$(1)/$(mode)_written.slack) --report $$@

# every file, none empty, with its size, sum and source
#
# The final layout can be rebuilt by its owner while the views are made, so
# every stamp must hold the layout's present sum.
$(VIEWS)/$(1)/manifest.tsv: $$($(1)_VIEW_FILES)
	@for file in $$^; do test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
	@for layout in $(2)/final.odb $(2)/final.gds; do \
	  sums=$$$$(grep -h " $$$$layout" $(VIEW_WORK)/$(1)/*.stamp | sort -u); \
	  test "$$$$sums" = "$$$$(sha256sum $$$$layout)" || { echo "$$$$layout changed while its views were made: run again"; exit 1; }; \
	done
	@commit=$$$$(git rev-parse HEAD); tree=$$$$(test -z "$$$$(git status --porcelain)" && echo clean || echo dirty); \
	{ printf 'file\tbytes\tsha256\tcommit\ttree\n'; \
	  for file in $$(sort $$(notdir $$^)); do \
	    printf '%s\t%s\t%s\t%s\t%s\n' $$$$file $$$$(stat -c %s $$(@D)/$$$$file) \
	      $$$$(sha256sum < $$(@D)/$$$$file | cut -d' ' -f1) $$$$commit $$$$tree; \
	  done; } > $$@.next
	@mv $$@.next $$@
	@echo "views of $(1): $$(words $$^) files in $$(@D), from $$$$(git rev-parse --short HEAD)"

$(1)-views: $(VIEWS)/$(1)/manifest.tsv
endef

# The partition's TopMetal1 holds only its supply straps, which stay open for the top's own.
$(eval $(call level_views,antenna_pair,$(VIEW_PAIR),$(word 1,$(VIEW_PAIR_MODES)),$(word 2,$(VIEW_PAIR_MODES)),\
  flow/antenna_pair/setup.tcl flow/antenna_pair/views.tcl,,,\
  --supply VDD:POWER:TopMetal1 --supply VSS:GROUND:TopMetal1 --open-layer TopMetal1,$(VIEWS)/antenna_pair/liberty_check.txt))

$(eval $(call level_views,tracker_top,$(VIEW_TOP),$(word 1,$(VIEW_TOP_MODES)),$(word 2,$(VIEW_TOP_MODES)),\
  flow/tracker_top/setup.tcl flow/tracker_top/views.tcl,$(foreach corner,$(VIEW_CORNERS),$(VIEW_PARTITION_VIEWS)/antenna_pair_$(corner).lib),\
  FLOW_VIEWS=$(VIEW_PARTITION_VIEWS),--supply VDD:POWER:TopMetal2:5 --supply VSS:GROUND:TopMetal2:5,\
  $(VIEWS)/tracker_top/liberty_check.txt))

# Timing views against the routed level's own port timing
#   $(1) level, $(2) its build folder, $(3) its scripts, $(4) Liberty of the partitions it holds
define level_port_check
$(VIEW_WORK)/$(1)/ports.stamp: FORCE
	$$(call stamp,$(2)/final.odb $($(1)_VIEW_SDC_func) $(3) $(4) $(VIEW_LIBRARY),$$(VIEW_TOOL_VERSION))

$(VIEW_WORK)/$(1)/ports_%.txt: $(VIEW_WORK)/$(1)/ports.stamp
	$$(call layout,flow/$(1)/views.tcl,$(VIEW_WORK)/$(1)/logs/ports_$$*.log,VIEW_KIND=ports FLOW_CORNER=$$* FLOW_SDC=$($(1)_VIEW_SDC_func) $($(1)_VIEW_SETTINGS))

$(VIEW_WORK)/$(1)/liberty_check.stamp: FORCE $(foreach corner,$(VIEW_CORNERS),\
  $(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEW_WORK)/$(1)/ports_$(corner).txt)
	$$(call stamp,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib \
	  $(VIEW_WORK)/$(1)/ports_$(corner).txt) scripts/liberty_compare.py,)

$(VIEWS)/$(1)/liberty_check.txt: $(VIEW_WORK)/$(1)/liberty_check.stamp
	python3 -B scripts/liberty_compare.py --cell $(1) $(foreach corner,$(VIEW_CORNERS),--corner $(corner) \
	  $(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEW_WORK)/$(1)/ports_$(corner).txt) --report $$@
endef

$(eval $(call level_port_check,antenna_pair,$(VIEW_PAIR),flow/antenna_pair/setup.tcl flow/antenna_pair/views.tcl,))

$(eval $(call level_port_check,tracker_top,$(VIEW_TOP),flow/tracker_top/setup.tcl flow/tracker_top/views.tcl,\
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARTITION_VIEWS)/antenna_pair_$(corner).lib)))

# Tests of the view checks
views-test:
	python3 -B -m pytest -q -p no:cacheprovider tests/test_views.py tests/test_liberty_compare.py
