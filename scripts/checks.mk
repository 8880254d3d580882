# Project checks and the whole sign-off

# runs of the sign-off command on a release, partition first, with a folder
# of results for each release, so that the parts are judged side by side
CHECK_RELEASE ?= $(RELEASE)
CHECKS := build/checks/$(CHECK_RELEASE)
CHECK_RESULTS := $(CHECKS)/results
CHECK_PAIR_CONFIG := $(SIGNOFF_PAIR_CONFIG_$(CHECK_RELEASE))
CHECK_TOP_CONFIG := $(SIGNOFF_TOP_CONFIG_$(CHECK_RELEASE))
CHECK_CONSTRAINTS ?= $(RELEASE_CONSTRAINTS_$(CHECK_RELEASE))
CHECK_SETUP_FLOOR ?= $(or $(RELEASE_SETUP_FLOOR_$(CHECK_RELEASE)),0)
config_folder = $(patsubst %/,%,$(dir $(1)))
check_run = build/signoff/$(basename $(notdir $(1)))$(if $(filter-out signoff,$(call config_folder,$(1))),-$(notdir $(call config_folder,$(1))))
CHECK_PAIR_RUN ?= $(call check_run,$(CHECK_PAIR_CONFIG))
CHECK_TOP_RUN ?= $(call check_run,$(CHECK_TOP_CONFIG))

# final views of each level
CHECK_PAIR_NETLIST ?= $(CHECK_PAIR_RUN)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
CHECK_PAIR_DEF ?= $(RELEASE_PAIR_$(CHECK_RELEASE))/final.def
CHECK_TOP_DEF ?= $(RELEASE_TOP_$(CHECK_RELEASE))/final.def
CHECK_PARTITION_LEF ?= $(RELEASE_PAIR_$(CHECK_RELEASE))/abstract/antenna_pair.lef
CHECK_SLOW_SPEF := slow_1p08V_125C
CHECK_FAST_SPEF := fast_1p32V_m40C
CHECK_SUPPLIES := VDD VSS

# kit views, as the layout was made with them
CHECK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_TECH_LEF = $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CHECK_CELL_LEF = $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHECK_MEMORY_LEF = $(foreach macro,$(CHECK_MEMORIES),$(call kit_view,lef,$(macro).lef))
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_MEMORY_MODELS = $(addprefix $(CHECK_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHECK_TREE := $(if $(filter-out 1.0,$(CHECK_RELEASE)),$(call release_tree,$(CHECK_RELEASE))/)
CHECK_RTL = $(CHECK_TREE)rtl/common/tracker_pkg.sv $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(CHECK_TREE)rtl/common/*.sv))) \
  $(sort $(wildcard $(CHECK_TREE)rtl/antenna_pair/*.sv)) $(sort $(wildcard $(CHECK_TREE)rtl/top/*.sv))

CHECK_TARGETS := check-flat-timing check-ir-levels check-electromigration check-clock-trunk check-scan-shift \
  check-reset-unknown

.PHONY: checks checks-test check-ir-levels check-electromigration check-clock-trunk signoff signoff-summary

# Drop of both levels together
check-ir-levels:
	@mkdir -p $(CHECK_RESULTS)
	@rm -f $(CHECK_RESULTS)/*.ir_levels
	python3 -B scripts/ir_levels.py --report $(CHECK_PAIR_RUN)/report.json --report $(CHECK_TOP_RUN)/report.json \
	  --result $(CHECK_RESULTS)/all.ir_levels

# Current density, level by level
check-electromigration:
	@mkdir -p $(CHECK_RESULTS)
	@rm -f $(CHECK_RESULTS)/*.electromigration
	@status=0; \
	python3 -B scripts/electromigration.py --level antenna_pair --def $(CHECK_PAIR_DEF) \
	  $(foreach lef,$(CHECK_TECH_LEF) $(CHECK_CELL_LEF) $(CHECK_MEMORY_LEF),--lef $(lef)) \
	  --currents $(CHECK_PAIR_RUN)/ir $(foreach net,$(CHECK_SUPPLIES),--net $(net)) \
	  --result $(CHECK_RESULTS)/antenna_pair.electromigration || status=1; \
	python3 -B scripts/electromigration.py --level tracker_top --def $(CHECK_TOP_DEF) \
	  $(foreach lef,$(CHECK_TECH_LEF) $(CHECK_CELL_LEF) $(CHECK_MEMORY_LEF) $(CHECK_PARTITION_LEF),--lef $(lef)) \
	  --currents $(CHECK_TOP_RUN)/ir $(foreach net,$(CHECK_SUPPLIES),--net $(net)) \
	  --result $(CHECK_RESULTS)/tracker_top.electromigration || status=1; \
	exit $$status

# Clock trunk width and vias
check-clock-trunk:
	@mkdir -p $(CHECK_RESULTS)
	@rm -f $(CHECK_RESULTS)/*.clock_trunk
	python3 -B scripts/clock_trunk.py --def $(CHECK_TOP_DEF) --partition-def $(CHECK_PAIR_DEF) \
	  $(foreach lef,$(CHECK_TECH_LEF) $(CHECK_CELL_LEF) $(CHECK_MEMORY_LEF) $(CHECK_PARTITION_LEF),--lef $(lef)) \
	  --port core_clk --partition antenna_pair --top-layer Metal5 --result $(CHECK_RESULTS)/tracker_top.clock_trunk

# Stricter antenna deck on each level's final GDS
#
# The deck is derived from the kit's own antenna deck at run time, and the top
# takes long, so this runs apart from the other checks, both levels at once.
STRICT_ANTENNA_THREADS ?= 4
STRICT_ANTENNA_GDS ?= antenna_pair=$(RELEASE_PAIR_$(CHECK_RELEASE))/final.gds tracker_top=$(RELEASE_TOP_$(CHECK_RELEASE))/final.gds

.PHONY: check-strict-antenna
check-strict-antenna:
	@mkdir -p $(CHECK_RESULTS) $(CHECKS)/strict_antenna
	@rm -f $(CHECK_RESULTS)/*.strict_antenna
	@status=0; pids=""; \
	for entry in $(STRICT_ANTENNA_GDS); do \
	  level=$${entry%%=*}; gds=$${entry#*=}; \
	  echo "strict antenna: $$level on $$gds, log in $(CHECKS)/strict_antenna/$$level.log"; \
	  python3 -B scripts/strict_antenna.py --gds $$gds --topcell $$level --work $(CHECKS)/strict_antenna/$$level \
	    --threads $(STRICT_ANTENNA_THREADS) --result $(CHECK_RESULTS)/$$level.strict_antenna \
	    > $(CHECKS)/strict_antenna/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -m1 -H "" $(CHECK_RESULTS)/*.strict_antenna; exit $$status

# All checks and the table
checks:
	-@$(MAKE) --no-print-directory -k $(CHECK_TARGETS)
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@python3 -B scripts/signoff_summary.py --level antenna_pair=$(CHECK_PAIR_RUN)/report.json \
	  --level tracker_top=$(CHECK_TOP_RUN)/report.json --results $(CHECK_RESULTS) \
	  $(foreach target,$(CHECK_TARGETS),--check $(target:check-%=%)) $(SUMMARY_FLAGS)

# Tests of the checks
checks-test:
	python3 -B -m pytest -q -p no:cacheprovider tests/test_ir_levels.py tests/test_electromigration.py \
	  tests/test_clock_trunk.py tests/test_flat_timing.py tests/test_scan_shift.py tests/test_reset_unknown.py \
	  tests/test_signoff_summary.py tests/test_strict_antenna.py \
	  tests/test_power_reports.py tests/test_views.py tests/test_liberty_compare.py

# Whole sign-off of the newest release, partition first
#
# The layouts of every delivered part are built, so that one build serves the
# sign-off of each. Every level is signed off before the checks run, and a
# level that fails to build is still run, so that the table shows every miss at
# once.
SIGNOFF_PAIR_TARGETS ?= $(sort $(foreach release,$(RELEASES_DELIVERED),$(filter antenna_pair-%,$(RELEASE_TARGETS_$(release)))))
SIGNOFF_TOP_TARGETS ?= $(foreach release,$(RELEASES_DELIVERED),$(filter tracker_top-%,$(RELEASE_TARGETS_$(release))))
SIGNOFF_FLAGS ?=

signoff:
	@pgrep -f "[s]ignoff run" > /dev/null && echo "signoff: another sign-off run is active, see ps" || true
	@rm -rf $(CHECK_RESULTS)
	+@mkdir -p $(CHECK_RESULTS)
	@for level in antenna_pair tracker_top; do \
	  case $$level in antenna_pair) targets="$(SIGNOFF_PAIR_TARGETS)";; tracker_top) targets="$(SIGNOFF_TOP_TARGETS)";; esac; \
	  echo "signoff: building $$level: $$targets"; \
	  if $(MAKE) --no-print-directory $$targets > $(CHECKS)/build_$$level.log 2>&1; then \
	    printf 'pass\t%s\n' "$$targets" > $(CHECK_RESULTS)/$$level.build; \
	  else \
	    tail -5 $(CHECKS)/build_$$level.log; \
	    printf 'fail\t%s\n' "make $$targets failed, see $(CHECKS)/build_$$level.log" > $(CHECK_RESULTS)/$$level.build; \
	  fi; \
	done
	@for level in antenna_pair tracker_top; do \
	  case $$level in antenna_pair) config=$(CHECK_PAIR_CONFIG) out=$(CHECK_PAIR_RUN);; \
	    tracker_top) config=$(CHECK_TOP_CONFIG) out=$(CHECK_TOP_RUN);; esac; \
	  echo "signoff: signoff run $$config --out $$out $(SIGNOFF_FLAGS)"; \
	  signoff run $$config --out $$out $(SIGNOFF_FLAGS) > $(CHECKS)/signoff_$$level.log 2>&1; \
	  tail -1 $(CHECKS)/signoff_$$level.log; \
	done
	-@$(MAKE) --no-print-directory -k $(CHECK_TARGETS)
	@$(MAKE) --no-print-directory signoff-summary SUMMARY_FLAGS=--build
