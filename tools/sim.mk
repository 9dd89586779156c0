# SIMULATOR

# The signed-off top keeps the design's own LANES; another LANES needs the sweep top
BENCH_TOP ?= $(if $(filter 6,$(LANES)),zephyr_sgm_tb,zephyr_sgm_lanes_tb)
BENCH_RUNS := groups errors skew resize contention core_reset axi_reset registers latency workload backlog recovery
BENCH_PERIOD_NS := 0.909
SIM_DIR ?= $(BUILD)/sim/lanes$(LANES)
SIM_THREADS ?= 4
SIM_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  tb/zephyr_sgm_lanes_tb.sv

$(SIM_DIR)/files.f: design.json tools/sim.mk
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(sort $(SIM_FILES) tb/zephyr_sgm_checker.sv) > $@

# Every bench run in four states, one log each; BENCH PASS must be the last line
bench-sim: $(SIM_DIR)/files.f $(SIM_FILES) $(wildcard tests/cases/*.hex)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) -G LANES=$(LANES) --threads 1 \
	    --build-threads $(SIM_THREADS) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# One run, named by RUN
bench-sim-run: $(SIM_DIR)/files.f
	poppy sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) -G LANES=$(LANES) --threads 1 \
	  --build-threads $(SIM_THREADS) +test=$(RUN) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench-sim bench-sim-run
