BANK_DUTY_DIR ?= build/power_lp14
BANK_DUTY_SOURCE ?= $(LP_SOURCE)
BANK_DUTY_THREADS ?= 3
BANK_DUTY_MONITOR := lp/bank_duty.sv lp/bank_duty_bind.sv

# The workload run of the bench on the revision's copy, with the bench's own file list and the bank
# duty monitor and its bind file after it. poppy wants real paths, and build/ is a link. The table
# is the monitor's lines of the log, without their prefix.
.PHONY: bank-duty-sim
bank-duty-sim:
	@test -f $(BANK_DUTY_SOURCE)/patched || { echo "no patched sources in $(BANK_DUTY_SOURCE)"; exit 1; }
	@mkdir -p $(BANK_DUTY_DIR)
	@folder=$$(readlink -f $(BANK_DUTY_DIR)); \
	{ printf '%s\n' $(SIM_OPTIONS); \
	  for file in $(addprefix $(BANK_DUTY_SOURCE)/,$(BENCH_RTL) $(BENCH_FILES)) $(BANK_DUTY_MONITOR); do \
	    readlink -e $$file || { echo "no $$file" >&2; exit 1; }; \
	  done; \
	  printf '%s\n' $(SIM_CELLS); } > $$folder/bank_duty.f || exit 1; \
	$(POPPY) sim -f $$folder/bank_duty.f --top pkd_tb --seed $(SIM_SEED) --threads $(BANK_DUTY_THREADS) \
	  --build-threads $(BANK_DUTY_THREADS) --cache $$folder/cache +test=workload +period_ns=$(SIM_PERIOD_NS) \
	  > $$folder/bank_duty.log 2>&1; \
	code=$$?; \
	if [ $$code -ne 0 ] || ! grep -q '^BENCH PASS' $$folder/bank_duty.log || grep -q 'BENCH FAIL' $$folder/bank_duty.log; then \
	  echo "the workload run failed with exit $$code ($(BANK_DUTY_DIR)/bank_duty.log)"; \
	  grep -m 3 'BENCH FAIL' $$folder/bank_duty.log; \
	  exit 1; \
	fi; \
	sed -n 's/^BANK DUTY //p' $$folder/bank_duty.log > $$folder/bank_duty.txt; \
	test -s $$folder/bank_duty.txt || { echo "the monitor printed no table ($(BANK_DUTY_DIR)/bank_duty.log)"; exit 1; }
