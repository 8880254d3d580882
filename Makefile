# Lijiang-CTR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := antenna_pair-place

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# Kit views, taken as the sign-off command takes them: the flow platform's copy, else the kit's
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
kit_view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT_MEMORIES)/$(1)/$(2))
CELL_LEF := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdfbbp_1 sg13g2_dfrbp_2
export DONT_USE_CELLS
VIEWER ?= openroad
comma := ,

# Releases
#
# Release 1.0 is the frozen design: rtl/, the flow and signoff/*.toml rebuild
# and judge it. Every later release names its base release in eco/<release>/base,
# and its RTL, model, case and bench changes are patches in eco/, which are
# applied along its chain of base releases to a copy of the sources under
# build/release. The delivered parts are 1.3 at 115.2 MHz, 2.1 at 128 MHz and
# 3.1, the compact die at 128 MHz. Releases 2.0 and 3.0 implement both levels
# with their own constraints and settings, and 1.3, 2.1 and 3.1 take the
# partition of 2.0 or 3.0 and implement the top again from their own sources.
# Releases 1.1 and 1.2 remain only as steps of the sources, since no delivered
# layout is built from their ECOs. RELEASES lists the releases whose layouts
# make builds, each grade's newest last. RELEASE picks the release that `make
# release` rebuilds and compares with its record in runs/releases, that `make
# views` writes and that the sign-off and the checks judge: the newest by
# default, or the newest of another grade.
RELEASES := 1.0 2.0 3.0 1.3 2.1 3.1
RELEASES_DELIVERED := 1.3 2.1 3.1
SOURCE_RELEASES := $(patsubst eco/%/base,%,$(wildcard eco/*/base))
RELEASE_NEWEST := $(lastword $(RELEASES))
RELEASE ?= $(RELEASE_NEWEST)
release_grade = $(firstword $(subst ., ,$(1)))
RELEASE_GRADES_NEWEST := $(foreach grade,$(sort $(foreach release,$(RELEASES),$(call release_grade,$(release)))),\
  $(lastword $(filter $(grade).%,$(RELEASES))))
release_base = $(strip $(file <eco/$(1)/base))
release_chain = $(if $(filter 1.0,$(1)),1.0,$(call release_chain,$(call release_base,$(1))) $(1))
RELEASE_PAIR_1.0 := build/antenna_pair
RELEASE_TOP_1.0 := build/tracker_top
RELEASE_TARGETS_1.0 := antenna_pair-final antenna_pair-abstract tracker_top-final
RELEASE_PAIR_2.0 := build/2.0/antenna_pair
RELEASE_TOP_2.0 := build/2.0/tracker_top
RELEASE_TARGETS_2.0 := antenna_pair-2.0 tracker_top-2.0
RELEASE_PAIR_3.0 := build/3.0/antenna_pair
RELEASE_TOP_3.0 := build/3.0/tracker_top
RELEASE_TARGETS_3.0 := antenna_pair-3.0 tracker_top-3.0
RELEASE_PAIR_1.3 := $(RELEASE_PAIR_2.0)
RELEASE_TOP_1.3 := build/1.3/tracker_top
RELEASE_TARGETS_1.3 := antenna_pair-2.0 tracker_top-1.3
RELEASE_PAIR_2.1 := $(RELEASE_PAIR_2.0)
RELEASE_TOP_2.1 := build/2.1/tracker_top
RELEASE_TARGETS_2.1 := antenna_pair-2.0 tracker_top-2.1
RELEASE_PAIR_3.1 := $(RELEASE_PAIR_3.0)
RELEASE_TOP_3.1 := build/3.1/tracker_top
RELEASE_TARGETS_3.1 := antenna_pair-3.0 tracker_top-3.1
RELEASE_CONSTRAINTS_1.0 := constraints
RELEASE_CONSTRAINTS_2.0 := constraints/2.0
RELEASE_CONSTRAINTS_3.0 := constraints/2.0
RELEASE_CONSTRAINTS_1.3 := constraints
RELEASE_CONSTRAINTS_2.1 := constraints/2.0
RELEASE_CONSTRAINTS_3.1 := constraints/2.0
RELEASE_SETUP_FLOOR_3.0 := 0.10
RELEASE_SETUP_FLOOR_3.1 := 0.10
SIGNOFF_PAIR_CONFIG_1.0 := signoff/antenna_pair.toml
SIGNOFF_TOP_CONFIG_1.0 := signoff/tracker_top.toml
SIGNOFF_PAIR_CONFIG_2.0 := signoff/2.0/antenna_pair.toml
SIGNOFF_TOP_CONFIG_2.0 := signoff/2.0/tracker_top.toml
SIGNOFF_PAIR_CONFIG_3.0 := signoff/3.0/antenna_pair.toml
SIGNOFF_TOP_CONFIG_3.0 := signoff/3.0/tracker_top.toml
SIGNOFF_PAIR_CONFIG_1.3 := signoff/1.3/antenna_pair.toml
SIGNOFF_TOP_CONFIG_1.3 := signoff/1.3/tracker_top.toml
SIGNOFF_PAIR_CONFIG_2.1 := $(SIGNOFF_PAIR_CONFIG_2.0)
SIGNOFF_TOP_CONFIG_2.1 := signoff/2.1/tracker_top.toml
SIGNOFF_PAIR_CONFIG_3.1 := $(SIGNOFF_PAIR_CONFIG_3.0)
SIGNOFF_TOP_CONFIG_3.1 := signoff/3.1/tracker_top.toml
RELEASE_PAIR := $(RELEASE_PAIR_$(RELEASE))
RELEASE_TOP := $(RELEASE_TOP_$(RELEASE))
ifeq ($(RELEASE_PAIR),)
$(error RELEASE=$(RELEASE) is not a release of this block: $(RELEASES))
endif

# Sources of a later release
#
# The copy holds the sources that a patch may change, with the patches of
# every release of its chain applied in order. Its design files name the
# copy's files, and its bench runs read the copy's cases.
RELEASE_ROOT := build/release
RELEASE_SOURCES = rtl tb model tests designs design.json
release_tree = $(RELEASE_ROOT)/$(1)/tree
release_patches = $(foreach release,$(filter-out 1.0,$(call release_chain,$(1))),$(sort $(wildcard eco/$(release)/*.patch)))
release_source_files = $(shell find $(RELEASE_SOURCES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

-include tools/flow.mk
-include tools/sim.mk
-include tools/checks.mk
-include model/model.mk
-include scripts/checks.mk
-include tools/views.mk
-include scripts/power.mk

# Content stamps
#
# A stage's stamp holds the sums of its inputs and its settings. The stamp is
# rewritten only when these change, so a stage reruns when an input changes in
# content, not when a file is merely touched or rebuilt alike.
#   $(1) input files, $(2) settings
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(strip $(2))"; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Copy the sources of a later release and apply its patches
define release_tree_rules
$(call release_tree,$(1)).stamp: FORCE
	$$(call stamp,$$(release_source_files) $(call release_patches,$(1)) scripts/release_design.py,$(1))

$(RELEASE_ROOT)/$(1)/design.json: $(call release_tree,$(1)).stamp
	rm -rf $(call release_tree,$(1))
	mkdir -p $(call release_tree,$(1))
	cp -r $(RELEASE_SOURCES) $(call release_tree,$(1))/
	find $(call release_tree,$(1)) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(call release_patches,$(1)); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(call release_tree,$(1)) < $$$$patch || exit 1; \
	done
	python3 -B scripts/release_design.py --tree $(call release_tree,$(1)) --release $(1) \
	  --output $$@ --pair-output $(RELEASE_ROOT)/$(1)/antenna_pair.json

.PHONY: release-tree-$(1)
release-tree-$(1): $(RELEASE_ROOT)/$(1)/design.json
endef
$(foreach release,$(SOURCE_RELEASES),$(eval $(call release_tree_rules,$(release))))

# Partition antenna_pair

PAIR := build/antenna_pair
PAIR_SDC ?= constraints/antenna_pair/func.sdc
PAIR_SHIFT_SDC ?= constraints/antenna_pair/shift.sdc
PAIR_FLOORPLAN ?= flow/antenna_pair/floorplan.tcl
PAIR_MODES := func $(PAIR_SDC) shift $(PAIR_SHIFT_SDC)
PAIR_SOURCES := rtl/common/tracker_pkg.sv $(filter-out rtl/common/tracker_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/antenna_pair/*.sv))
PAIR_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PAIR_MEMORY_LEF := $(foreach macro,$(PAIR_MEMORIES),$(call kit_view,lef,$(macro).lef))
PAIR_MEMORY_LIBERTY := $(foreach macro,$(PAIR_MEMORIES),$(call kit_view,lib,$(macro)_slow_1p08V_125C.lib))
PAIR_LIBRARY := flow/lib/design.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/antenna_pair/setup.tcl
PAIR_MEMORY_GDS := $(foreach macro,$(PAIR_MEMORIES),$(call kit_view,gds,$(macro).gds))
PAIR_CORNERS := slow typ fast
PAIR_PICTURE_GROUPS := g_lane* u_code_window* u_error_unit* u_tap_update* u_pass_control* u_sample_buffer* \
  u_snapshot_buffer* u_tap_store*

.PHONY: antenna_pair-synth antenna_pair-floorplan antenna_pair-place antenna_pair-clock antenna_pair-route \
  antenna_pair-final antenna_pair-abstract antenna_pair-picture antenna_pair-routed-picture \
  antenna_pair-check antenna_pair-synth16 ci-flow equivalence

antenna_pair-synth: $(PAIR)/1_synth.v
antenna_pair-floorplan: $(PAIR)/floorplan.odb
antenna_pair-place: $(PAIR)/placed.odb
antenna_pair-clock: $(PAIR)/clock.odb
antenna_pair-route: $(PAIR)/routed.odb
antenna_pair-final: $(PAIR)/final.gds
antenna_pair-abstract: $(PAIR)/abstract/antenna_pair.lef
antenna_pair-picture: $(PAIR)/placed.png
antenna_pair-routed-picture: $(PAIR)/routed.png
antenna_pair-check: $(PAIR)/reports/checks.rpt $(PAIR)/reports/floorplan_check.rpt

# synthesis
$(PAIR)/synth.stamp: FORCE
	$(call stamp,$(PAIR_SOURCES) $(PAIR_SDC) $(CELL_LIBERTY) $(PAIR_MEMORY_LIBERTY) tools/synth.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR)/1_synth.v: $(PAIR)/synth.stamp
	$(call synthesize,antenna_pair,$(PAIR_SOURCES),$(PAIR_SDC),$@,$(PAIR_MEMORY_LIBERTY),,$(PAIR_MEMORY_LEF))

# the same at 16 chips a pass, from a scratch copy of the package
$(PAIR)/p16/rtl/tracker_pkg.sv: rtl/common/tracker_pkg.sv
	mkdir -p $(@D)
	sed 's/CHIPS_PER_PASS = [0-9]*;/CHIPS_PER_PASS = 16;/' $< > $@
	grep -q "CHIPS_PER_PASS = 16;" $@

antenna_pair-synth16: $(PAIR)/p16/rtl/tracker_pkg.sv
	$(call synthesize,antenna_pair,$< $(filter-out rtl/common/tracker_pkg.sv,$(PAIR_SOURCES)),$(PAIR_SDC),$(PAIR)/p16/1_synth.v,$(PAIR_MEMORY_LIBERTY),,$(PAIR_MEMORY_LEF))

# floorplan, scan replacement and grid
$(PAIR)/floorplan.stamp: FORCE $(PAIR)/1_synth.v
	$(call stamp,$(PAIR)/1_synth.v $(PAIR_SDC) $(PAIR_LIBRARY) $(PAIR_FLOORPLAN) flow/antenna_pair/pdn.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR)/floorplan.odb: export FLOW_NETLIST := $(PAIR)/1_synth.v
$(PAIR)/floorplan.odb: export FLOW_SDC := $(PAIR_SDC)
$(PAIR)/floorplan.odb: export FLOW_BUILD := $(PAIR)
$(PAIR)/floorplan.odb: $(PAIR)/floorplan.stamp
	$(call layout,$(PAIR_FLOORPLAN),$(PAIR)/logs/floorplan.log)
	grep -h "^floorplan:\|^scan replacement" $(PAIR)/logs/floorplan.log

# placement and scan stitching
$(PAIR)/placed.stamp: FORCE $(PAIR)/floorplan.odb
	$(call stamp,$(PAIR)/floorplan.odb $(PAIR_SDC) $(PAIR_LIBRARY) flow/antenna_pair/place.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR)/placed.odb: export FLOW_SDC := $(PAIR_SDC)
$(PAIR)/placed.odb: export FLOW_BUILD := $(PAIR)
$(PAIR)/placed.odb: $(PAIR)/placed.stamp
	$(call layout,flow/antenna_pair/place.tcl,$(PAIR)/logs/place.log)
	grep -h "^scan chain\|^buffer tree\|^worst slack\|^tns" $(PAIR)/logs/place.log

# clock tree, timing repair in both modes, legalization
$(PAIR)/clock.stamp: FORCE $(PAIR)/placed.odb
	$(call stamp,$(PAIR)/placed.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_LIBRARY) flow/lib/clock.tcl flow/antenna_pair/clock.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR)/clock.odb: export FLOW_MODES := $(PAIR_MODES)
$(PAIR)/clock.odb: export FLOW_BUILD := $(PAIR)
$(PAIR)/clock.odb: $(PAIR)/clock.stamp
	$(call layout,flow/antenna_pair/clock.tcl,$(PAIR)/logs/clock.log)
	grep -h "^clock tree:\|^worst slack\|^tns" $(PAIR)/logs/clock.log

# port diodes, global route, antenna and timing repair, decap, detailed route
$(PAIR)/routed.stamp: FORCE $(PAIR)/clock.odb
	$(call stamp,$(PAIR)/clock.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_LIBRARY) flow/lib/clock.tcl flow/lib/route.tcl flow/lib/trunk.tcl flow/antenna_pair/route.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR)/routed.odb: export FLOW_MODES := $(PAIR_MODES)
$(PAIR)/routed.odb: export FLOW_BUILD := $(PAIR)
$(PAIR)/routed.odb: $(PAIR)/routed.stamp
	$(call layout,flow/antenna_pair/route.tcl,$(PAIR)/logs/route.log)
	grep -h "^route:\|^worst slack\|^tns" $(PAIR)/logs/route.log

# fill, final views and GDS
$(PAIR)/final.stamp: FORCE $(PAIR)/routed.odb
	$(call stamp,$(PAIR)/routed.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_LIBRARY) flow/lib/clock.tcl flow/lib/finish.tcl $(PAIR_MEMORY_GDS) flow/antenna_pair/finish.tcl tools/flow.mk,$(TOOL_VERSIONS) $(DONT_USE_CELLS))

$(PAIR)/final.gds: export FLOW_MODES := $(PAIR_MODES)
$(PAIR)/final.gds: export FLOW_BUILD := $(PAIR)
$(PAIR)/final.gds: export FLOW_MEMORY_GDS := $(PAIR_MEMORY_GDS)
$(PAIR)/final.gds: $(PAIR)/final.stamp
	$(call layout,flow/antenna_pair/finish.tcl,$(PAIR)/logs/finish.log)
	grep -h "^finish:\|^worst slack\|^tns" $(PAIR)/logs/finish.log

# checks on the placed partition
$(PAIR)/reports/checks.rpt: export FLOW_SDC := $(PAIR_SDC)
$(PAIR)/reports/checks.rpt: export FLOW_BUILD := $(PAIR)
$(PAIR)/reports/checks.rpt: $(PAIR)/placed.odb flow/antenna_pair/check.tcl
	$(call layout,flow/antenna_pair/check.tcl,$(PAIR)/logs/check.log)

$(PAIR)/reports/floorplan_check.rpt: $(PAIR)/placed.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --settings flow/antenna_pair/setup.tcl \
	  $(if $(FLOW_RELEASE_SETTINGS),--release-settings $(FLOW_RELEASE_SETTINGS)/antenna_pair.tcl) \
	  --floorplan $(PAIR)/floorplan.def --placed $(PAIR)/placed.def \
	  --lef $(CELL_LEF) $(PAIR_MEMORY_LEF) | tee $@.next
	mv $@.next $@

# partition abstract for the top from the final layout, one session a corner
$(PAIR)/abstract.stamp: FORCE $(PAIR)/final.gds
	$(call stamp,$(PAIR)/final.odb $(PAIR_SDC) $(PAIR_LIBRARY) flow/lib/finish.tcl flow/antenna_pair/abstract.tcl tools/flow.mk,$(TOOL_VERSIONS) $(PAIR_CORNERS))

$(PAIR)/abstract/antenna_pair.lef: export FLOW_SDC := $(PAIR_SDC)
$(PAIR)/abstract/antenna_pair.lef: export FLOW_BUILD := $(PAIR)
$(PAIR)/abstract/antenna_pair.lef: $(PAIR)/abstract.stamp
	for corner in $(PAIR_CORNERS); do \
	  $(call layout,flow/antenna_pair/abstract.tcl,$(PAIR)/logs/abstract_$$corner.log,FLOW_CORNER=$$corner); \
	done

# picture of the placed partition
$(PAIR)/placed.png: $(PAIR)/placed.odb flow/lib/picture.tcl
	PICTURE_DEF=$(PAIR)/placed.def PICTURE_LEFS="$(PAIR_MEMORY_LEF)" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=2400 \
	PICTURE_GROUPS="$(PAIR_PICTURE_GROUPS)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(PAIR)/logs/picture.log 2>&1
	test -s $@

# picture of the routed partition
$(PAIR)/routed.png: $(PAIR)/final.gds flow/lib/picture.tcl
	PICTURE_DEF=$(PAIR)/final.def PICTURE_LEFS="$(PAIR_MEMORY_LEF)" PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=640 \
	PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -gui -exit flow/lib/picture.tcl > $(PAIR)/logs/routed_picture.log 2>&1
	test -s $@

# Runs for continuous integration

ci-flow: antenna_pair-check

equivalence: $(PAIR)/placed.odb
	$(call prove_equal,antenna_pair,$(PAIR_SOURCES),$(CELL_LIBERTY) $(PAIR_MEMORY_LIBERTY),$(PAIR)/placed.v,$(PAIR)/1_synth/stages,$(PAIR)/equivalence,core_clk)

-include flow/tracker_top/top.mk
-include flow/2.0/release.mk
-include flow/3.0/release.mk
-include flow/top_release.mk

# Rebuild a release and compare its layouts with the record of the release
RELEASE_RECORD = runs/releases/$(RELEASE)/layouts.sha256
RELEASE_FILES = $(foreach level,$(RELEASE_PAIR) $(RELEASE_TOP),$(foreach kind,gds def v,$(level)/final.$(kind)))

.PHONY: release release-record release-newest release-grades release-configs release-pair release-pair-owner
release-newest:
	@echo $(RELEASE_NEWEST)

release-grades:
	@echo $(RELEASE_GRADES_NEWEST)

release-configs:
	@echo $(SIGNOFF_PAIR_CONFIG_$(RELEASE)) $(SIGNOFF_TOP_CONFIG_$(RELEASE))

release-pair:
	@echo $(RELEASE_PAIR_$(RELEASE))

# the release whose build makes the partition that RELEASE takes
release-pair-owner:
	@echo $(or $(RELEASE_PAIR_OWNER_$(RELEASE)),$(RELEASE))

release:
	$(MAKE) --no-print-directory $(RELEASE_TARGETS_$(RELEASE))
	sha256sum $(RELEASE_FILES) | diff $(RELEASE_RECORD) - && echo "release $(RELEASE): layouts equal its record"

release-record:
	mkdir -p $(dir $(RELEASE_RECORD))
	sha256sum $(RELEASE_FILES) > $(RELEASE_RECORD)
