# Supply drop and current reports

POWER := build/power
POWER_PAIR_RUN ?= $(CHECK_PAIR_RUN)
POWER_TOP_RUN ?= $(CHECK_TOP_RUN)
POWER_PARTITION_LEF ?= $(CHECK_PARTITION_LEF)
POWER_SUPPLIES := VDD VSS
POWER_MEMORIES := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
POWER_LEF = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(POWER_MEMORIES),$(call kit_view,lef,$(macro).lef))

.PHONY: power-reports power-reports-test

# Reports and drop maps from the runs as they stand, without a new sign-off run
power-reports:
	@rm -rf $(POWER)
	@mkdir -p $(POWER)
	python3 -B scripts/power_reports.py --partition antenna_pair=$(POWER_PAIR_RUN) --top tracker_top=$(POWER_TOP_RUN) \
	  $(foreach lef,$(POWER_LEF),--lef $(lef)) --partition-lef $(POWER_PARTITION_LEF) \
	  $(foreach net,$(POWER_SUPPLIES),--net $(net)) --out $(POWER)

power-reports-test:
	python3 -B -m pytest -q -p no:cacheprovider tests/test_power_reports.py
