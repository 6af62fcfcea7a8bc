# RTL SIMULATION
# File lists and runs come from the design description, so that make sim builds what sign-off builds.

SIM_DIR := $(BUILD)/sim
SIM_THREADS ?= 4
SIM_DESIGN := designs/fpi_top.json
SIM_PERIOD_NS := 1.111
SIM_JSON = python3 -c 'import json,sys; d=json.load(open("$(SIM_DESIGN)")); print("\n".join($(1)))'

SIM_RTL = $(shell $(call SIM_JSON,d["files"]))
SIM_TB = $(shell $(call SIM_JSON,d["bench"]["files"]))
SIM_TB_TOP = $(shell $(call SIM_JSON,[d["bench"]["top"]]))
SIM_MODELS := $(wildcard tb/models/*.sv)

.PHONY: sim sim-build sim-fourstate sim-scan-protocol sim-scan-protocol-selftest

sim-build: $(SIM_DIR)/fpi_top_tb

$(SIM_DIR)/fpi_top_tb: $(SIM_DESIGN) $(SIM_RTL) $(SIM_TB) $(wildcard tb/*.svh) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(SIM_TB_TOP) -Itb --Mdir $(SIM_DIR)/obj -o ../fpi_top_tb \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_TB) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

# Runs beyond the sign-off list, which holds twelve: more seeds of the workload, scan_enable (the
# tester's protocol behind the top's multicycle path from scan_en), and workload_recent, which fails
# below 1.9 requests per cycle. A failing run in the sign-off list would stop coverage and mutants.
SIM_MORE_RUNS := "+test=workload +seed=13" "+test=workload +seed=14" "+test=workload +seed=15" \
  "+test=workload_recent +seed=10" "+test=workload_recent +seed=13" "+test=workload_recent +seed=14" \
  "+test=workload_recent +seed=15" "+test=scan_enable +seed=16"

# Every run must end with BENCH PASS and print no BENCH FAIL.
sim: $(SIM_DIR)/fpi_top_tb
	@status=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/fpi_top_tb $$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log || ! grep -qx "BENCH PASS" $(SIM_DIR)/$$name.log; then \
	    status=1; printf "FAIL  %-28s %6.2f s  %s\n" "$$name" "$$seconds" "$$(grep -m1 'BENCH FAIL' $(SIM_DIR)/$$name.log)"; \
	  else \
	    printf "pass  %-28s %6.2f s  %s\n" "$$name" "$$seconds" "$$(grep -E 'FIGURE|per cycle' $(SIM_DIR)/$$name.log)"; \
	  fi; \
	done < <($(call SIM_JSON,d["bench"]["plusargs"]); printf '%s\n' $(SIM_MORE_RUNS)); \
	exit $$status

# The scan enable check must pass the tester's protocol and reject a run that moves scan_en while clk
# is running.
sim-scan-protocol: $(SIM_DIR)/fpi_top_tb
	@log=$(SIM_DIR)/scan_protocol.log; \
	timeout 30 $(SIM_DIR)/fpi_top_tb +test=scan_enable +seed=16 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	if grep -q "BENCH FAIL" $$log || ! grep -qx "BENCH PASS" $$log; then \
	  echo "FAIL  scan protocol run: $$(grep -m1 'BENCH FAIL' $$log)"; tail -5 $$log; exit 1; \
	fi; \
	echo "pass  scan protocol run: $$(grep 'scan_en changes checked' $$log)"
	@$(MAKE) --no-print-directory sim-scan-protocol-selftest

sim-scan-protocol-selftest: $(SIM_DIR)/fpi_top_tb
	@log=$(SIM_DIR)/scan_protocol_selftest.log; \
	timeout 30 $(SIM_DIR)/fpi_top_tb +test=scan_enable +seed=16 +scan_enable_violation +period_ns=$(SIM_PERIOD_NS) \
	  > $$log 2>&1; \
	if grep -q "^BENCH FAIL \(clk\|apb_pclk\) rose .* after scan_en changed" $$log; then \
	  echo "pass  scan protocol self-test: $$(grep -m1 'BENCH FAIL' $$log)"; \
	else \
	  echo "FAIL  scan protocol self-test: no scan_en protocol failure in $$log"; \
	  tail -5 $$log; \
	  exit 1; \
	fi

# Four-state check of the control outputs after reset (Icarus).
sim-fourstate:
	mkdir -p $(SIM_DIR)/fourstate
	tb/fourstate.sh $(SIM_DIR)/fourstate $(SIM_RTL)
