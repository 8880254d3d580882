# Simulation of the top-level testbench

PDK_ROOT ?= /opt/pdk
SIM_MEMORIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TEST ?= workload
SEED ?= 1

# SIM_RELEASE=x.y runs a later release's patched copy of the sources
SIM_RELEASE ?=
SIM_TREE := $(if $(SIM_RELEASE),$(call release_tree,$(SIM_RELEASE))/)
SIM_DESIGN := $(if $(SIM_RELEASE),$(RELEASE_ROOT)/$(SIM_RELEASE)/design.json)
SIM_PLUSARGS := $(if $(SIM_RELEASE),+release=$(SIM_RELEASE))
SIM := build/bench$(if $(SIM_RELEASE),/$(SIM_RELEASE))
SIM_TESTS = $(shell sed -n 's/^ *"+test=\([a-z0-9_]*\)[" ].*/\1/p' $(SIM_TREE)design.json)

# the core period of the release's bench runs, 8.68 ns where they name none
SIM_RUN_PERIOD = $(firstword $(shell sed -n 's/.*+period_ns=\([0-9.]*\).*/\1/p' $(SIM_TREE)design.json) 8.68)
CORE_PERIOD_NS ?= $(SIM_RUN_PERIOD)

SIM_RTL = $(SIM_TREE)rtl/common/tracker_pkg.sv $(filter-out %/tracker_pkg.sv,$(sort $(wildcard $(SIM_TREE)rtl/common/*.sv))) \
  $(sort $(wildcard $(SIM_TREE)rtl/antenna_pair/*.sv)) $(sort $(wildcard $(SIM_TREE)rtl/top/*.sv))
SIM_MODELS = $(SIM_MEMORIES)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SIM_MEMORIES)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_MEMORIES)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SIM_MEMORIES)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(sort $(wildcard $(SIM_TREE)tb/cells/*.v))
SIM_BENCH = $(addprefix $(SIM_TREE),tb/stream_checker.sv tb/register_port_checker.sv tb/tracker_tb.sv)
SIM_SOURCES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)

# the same switches as the sign-off bench build, four threads at most
SIM_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module tracker_tb -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -O1 --build-jobs 4 -CFLAGS -O1

.PHONY: sim sim-all sim-build sim-poppy sim-poppy-all sim-clean

$(SIM)/sources.f: FORCE $(SIM_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(SIM_SOURCES) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(SIM)/verilator/tracker_tb: $(SIM)/sources.f $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(@D)
	verilator $(SIM_VERILATOR_FLAGS) --Mdir $(SIM)/verilator/obj -o ../tracker_tb $(SIM_SOURCES) \
	  > $(SIM)/verilator/build.log 2>&1 || { tail -30 $(SIM)/verilator/build.log; exit 1; }
	@grep -c "%Warning" $(SIM)/verilator/build.log | xargs printf 'build: %s warnings, see $(SIM)/verilator/build.log\n'

sim-build: $(SIM)/verilator/tracker_tb

sim: $(SIM)/verilator/tracker_tb
	@mkdir -p $(SIM)/logs
	/usr/bin/time -f "run time %e s" $< +test=$(TEST) +seed=$(SEED) $(SIM_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) \
	  2>&1 | tee $(SIM)/logs/$(TEST).log
	@grep -q "^BENCH PASS" $(SIM)/logs/$(TEST).log && ! grep -q "BENCH FAIL\|%Error" $(SIM)/logs/$(TEST).log

sim-all: $(SIM)/verilator/tracker_tb
	@mkdir -p $(SIM)/logs
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$(SEED) $(SIM_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) > $(SIM)/logs/$$test.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if grep -q "^BENCH PASS" $(SIM)/logs/$$test.log && ! grep -q "BENCH FAIL\|%Error" $(SIM)/logs/$$test.log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %s %6.2f s  %s\n' $$test $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h '^FIGURE\|^BENCH FAIL' $(SIM)/logs/$$test.log | tr '\n' ' ')"; \
	done; \
	test $$failed -eq 0

sim-poppy: $(SIM)/sources.f
	@mkdir -p $(SIM)/poppy
	poppy sim -f $(SIM)/sources.f --top tracker_tb --timescale 1ns/1ps --seed $(SEED) --threads 4 \
	  +test=$(TEST) +seed=$(SEED) $(SIM_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) 2>&1 | tee $(SIM)/poppy/$(TEST).log
	@grep -q "^BENCH PASS" $(SIM)/poppy/$(TEST).log && ! grep -q "BENCH FAIL" $(SIM)/poppy/$(TEST).log

sim-poppy-all: $(SIM)/sources.f
	@mkdir -p $(SIM)/poppy
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  poppy sim -f $(SIM)/sources.f --top tracker_tb --timescale 1ns/1ps --seed $(SEED) --threads 4 \
	    +test=$$test +seed=$(SEED) $(SIM_PLUSARGS) +period_ns=$(CORE_PERIOD_NS) > $(SIM)/poppy/$$test.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIM)/poppy/$$test.log && ! grep -q "BENCH FAIL" $(SIM)/poppy/$$test.log; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-14s %s  %s\n' $$test $$verdict "$$(grep -h '^FIGURE\|^BENCH FAIL' $(SIM)/poppy/$$test.log | tr '\n' ' ')"; \
	done; \
	test $$failed -eq 0

sim-clean:
	rm -rf $(SIM)/verilator $(SIM)/poppy $(SIM)/logs $(SIM)/sources.f

# Partition testbench

PAIR_BENCH_TESTS := reset stream gaps workload users8 saturate restart resets
PAIR_BENCH_SOURCES = $(filter-out $(sort $(wildcard rtl/top/*.sv)),$(SIM_RTL)) $(SIM_MODELS) tb/pair_tb.sv

$(SIM)/verilator/pair_tb: $(PAIR_BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator $(subst tracker_tb,pair_tb,$(SIM_VERILATOR_FLAGS)) --Mdir $(SIM)/verilator/pair_obj -o ../pair_tb $(PAIR_BENCH_SOURCES) \
	  > $(SIM)/verilator/pair_build.log 2>&1 || { tail -30 $(SIM)/verilator/pair_build.log; exit 1; }

.PHONY: sim-pair
sim-pair: $(SIM)/verilator/pair_tb
	@mkdir -p $(SIM)/logs
	@failed=0; \
	for test in $(PAIR_BENCH_TESTS); do \
	  $< +test=$$test +seed=$(SEED) +period_ns=$(CORE_PERIOD_NS) > $(SIM)/logs/pair_$$test.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIM)/logs/pair_$$test.log && ! grep -q "BENCH FAIL\|%Error" $(SIM)/logs/pair_$$test.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'pair %-10s %s\n' $$test $$verdict; \
	done; \
	test $$failed -eq 0

$(SIM)/pair_sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+FUNCTIONAL $(PAIR_BENCH_SOURCES) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

.PHONY: sim-pair-poppy
sim-pair-poppy: $(SIM)/pair_sources.f
	@mkdir -p $(SIM)/poppy
	@failed=0; \
	for test in $(PAIR_BENCH_TESTS); do \
	  poppy sim -f $< --top pair_tb --timescale 1ns/1ps --seed $(SEED) --threads 4 \
	    +test=$$test +seed=$(SEED) +period_ns=$(CORE_PERIOD_NS) > $(SIM)/poppy/pair_$$test.log 2>&1; \
	  if grep -q "^BENCH PASS" $(SIM)/poppy/pair_$$test.log && ! grep -q "BENCH FAIL" $(SIM)/poppy/pair_$$test.log; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'pair %-10s %s\n' $$test $$verdict; \
	done; \
	test $$failed -eq 0
