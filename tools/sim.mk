POPPY ?= poppy
SIM_BUILD ?= build/tb/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 13.333
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_OPTIONS := -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps
SIM_CELLS := $(SIM_KIT)/primitives.v $(SIM_KIT)/sky130_fd_sc_hd.v

# the simulator wants real paths, and build/ is a link
SIM_DIR := $(realpath .)/$(SIM_BUILD)
SIM_CACHE := $(SIM_DIR)/cache

UNIT_FILES := rtl/pkd_clock_gate.sv rtl/pkd_bank_queue.sv rtl/pkd_bank_router.sv tb/unit/pkd_bank_router_tb.sv

.PHONY: bench-sim unit-sim xcheck-sim deposit-sim state-crossing-sim

# the status crossing alone, each bit on a wire of its own delay; the RTL folder may be another
# release's, which the bad case uses
STATE_CROSSING_RTL ?= rtl
STATE_CROSSING_FILES = $(addprefix $(STATE_CROSSING_RTL)/,pkd_sync.sv pkd_clock_gate.sv pkd_count_publish.sv pkd_count_receive.sv) \
	tb/unit/pkd_state_crossing_tb.sv

# BENCH_RTL, BENCH_FILES and the run list with its checks come from tb/bench.mk
$(SIM_BUILD)/bench.f: $(BENCH_RTL) $(BENCH_FILES) tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_OPTIONS) $(abspath $(BENCH_RTL) $(BENCH_FILES)) $(SIM_CELLS) > $@

$(SIM_BUILD)/deposit.f: $(BENCH_RTL) $(DEPOSIT_FILES) tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_OPTIONS) $(abspath $(BENCH_RTL) $(DEPOSIT_FILES)) $(SIM_CELLS) > $@

$(SIM_BUILD)/unit.f: $(UNIT_FILES) tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_OPTIONS) $(abspath $(UNIT_FILES)) $(SIM_CELLS) > $@

# every run of the list in four states, judged as the Verilator runs are
bench-sim: $(SIM_BUILD)/bench.f
	@$(bench_runs_listed)
	@status=0; number=0; \
	while read -r arguments; do \
	  [ -z "$$arguments" ] && continue; \
	  number=$$((number + 1)); \
	  log=$(SIM_BUILD)/run$$number.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(SIM_DIR)/bench.f --top pkd_tb --seed $(SIM_SEED) --cache $(SIM_CACHE) \
	    $$arguments +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v -E '^- |^FIGURE |^poppy: |: warning: |^$$' $$log | tail -n 1); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf 'pass  %7.2f s  %s\n' $$seconds "$$arguments"; \
	  else \
	    printf 'FAIL  %7.2f s  %s  (%s)\n' $$seconds "$$arguments" "$$log"; \
	    grep -m 3 "BENCH FAIL" $$log; \
	    status=1; \
	  fi; \
	done < $(BENCH_RUNS); \
	$(bench_runs_counted); \
	exit $$status

# the router bench with one bank flooded until its queue overflows
unit-sim: $(SIM_BUILD)/unit.f
	$(POPPY) sim -f $(SIM_DIR)/unit.f --top pkd_bank_router_tb --seed $(SIM_SEED) --cache $(SIM_CACHE) > $(SIM_BUILD)/unit.log 2>&1
	@grep -v -E ': warning: |^poppy: ' $(SIM_BUILD)/unit.log | tail -n 2
	@tail -n 20 $(SIM_BUILD)/unit.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/unit.log

# no control output unknown once reset has acted, and the bad cases that must fail: the same check
# before reset, and after reset on a copy of the RTL whose rd_rsp_valid has no reset
XCHECK_BAD_DIR := $(SIM_DIR)/xcheck_bad

xcheck-sim: $(SIM_BUILD)/bench.f
	$(POPPY) sim -f $(SIM_DIR)/bench.f --top pkd_tb --seed $(SIM_SEED) --cache $(SIM_CACHE) \
	  +test=xcheck +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/xcheck.log 2>&1
	@grep -q '^BENCH PASS' $(SIM_BUILD)/xcheck.log && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/xcheck.log
	@echo "after reset: no control output unknown"
	-$(POPPY) sim -f $(SIM_DIR)/bench.f --top pkd_tb --seed $(SIM_SEED) --cache $(SIM_CACHE) \
	  +test=xcheck +early +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/xcheck_early.log 2>&1
	@grep -q 'BENCH FAIL.*control output unknown before reset' $(SIM_BUILD)/xcheck_early.log
	@echo "before reset: unknown control outputs seen, as they must be"
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/
	patch -p1 -s -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_bad.patch
	printf '%s\n' $(SIM_OPTIONS) $(addprefix $(XCHECK_BAD_DIR)/,$(BENCH_RTL)) $(abspath $(BENCH_FILES)) $(SIM_CELLS) \
	  > $(XCHECK_BAD_DIR)/bench.f
	-$(POPPY) sim -f $(XCHECK_BAD_DIR)/bench.f --top pkd_tb --seed $(SIM_SEED) --cache $(XCHECK_BAD_DIR)/cache \
	  +test=xcheck +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/xcheck_bad.log 2>&1
	@grep -q 'BENCH FAIL.*read port control output unknown' $(SIM_BUILD)/xcheck_bad.log
	@echo "after reset, with rd_rsp_valid left without reset: unknown control output seen, as it must be"

# The white-box run, then the same run on copies of the RTL with a fault that only a deposited count
# reaches, each of which must fail with the failure named beside it: level 3's Gray bit 26 stuck
# at 0, and the wrap flags of levels 2 and 5 set while the count is all ones and no word retires.
DEPOSIT_BAD_DIR := $(SIM_DIR)/deposit_bad
DEPOSIT_BAD := deposit_bad_gray:level.3.count.reads deposit_bad_wrap2:level.2.wrap.flag.set deposit_bad_wrap5:level.5.wrap.flag.set

deposit-sim: $(SIM_BUILD)/deposit.f
	@log=$(SIM_BUILD)/deposit.log; \
	start=$$(date +%s.%N); \
	$(POPPY) sim -f $(SIM_DIR)/deposit.f --top pkd_deposit_tb --seed $(SIM_SEED) --cache $(SIM_CACHE)/deposit \
	  $(DEPOSIT_RUN) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	last=$$(grep -v -E '^- |^FIGURE |^poppy: |: warning: |^$$' $$log | tail -n 1); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	  printf 'pass  %7.2f s  %s\n' $$seconds "$(DEPOSIT_RUN)"; \
	else \
	  printf 'FAIL  %7.2f s  %s  (%s)\n' $$seconds "$(DEPOSIT_RUN)" "$$log"; \
	  grep -m 3 "BENCH FAIL" $$log; \
	  exit 1; \
	fi
	@for entry in $(DEPOSIT_BAD); do \
	  name=$${entry%%:*}; failure=$${entry#*:}; \
	  folder=$(DEPOSIT_BAD_DIR)/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/ || exit 1; \
	  patch -p1 -s -d $$folder < tests/cases/$$name.patch || exit 1; \
	  printf '%s\n' $(SIM_OPTIONS) $(addprefix $$folder/,$(BENCH_RTL)) $(abspath $(DEPOSIT_FILES)) $(SIM_CELLS) > $$folder/bench.f; \
	  $(POPPY) sim -f $$folder/bench.f --top pkd_deposit_tb --seed $(SIM_SEED) --cache $$folder/cache \
	    $(DEPOSIT_RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$$name.log 2>&1; \
	  if grep -q "BENCH FAIL.*$$failure" $(SIM_BUILD)/$$name.log; then \
	    echo "$$name: $$(grep -m 1 "BENCH FAIL.*$$failure" $(SIM_BUILD)/$$name.log | sed 's/^BENCH FAIL t=[^ ]* ns //'), as it must"; \
	  else \
	    echo "$$name: the run did not fail with $$failure ($(SIM_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	done

$(SIM_BUILD)/state_crossing.f: $(STATE_CROSSING_FILES) tools/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_OPTIONS) $(abspath $(STATE_CROSSING_FILES)) $(SIM_CELLS) > $@

state-crossing-sim: $(SIM_BUILD)/state_crossing.f
	$(POPPY) sim -f $(SIM_DIR)/state_crossing.f --top pkd_state_crossing_tb --seed $(SIM_SEED) --cache $(SIM_CACHE)/state_crossing \
	  > $(SIM_BUILD)/state_crossing.log 2>&1; \
	code=$$?; \
	grep -v -E ': warning: |^poppy: ' $(SIM_BUILD)/state_crossing.log | tail -n 2; \
	[ $$code -eq 0 ] && tail -n 20 $(SIM_BUILD)/state_crossing.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_BUILD)/state_crossing.log
