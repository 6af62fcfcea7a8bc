# CONTINUOUS INTEGRATION
# make test runs the steps below, CI_JOBS at a time, and no step starts after one has failed. Each
# step keeps its log in build/ci/logs. The two bench runs take CI_BENCH_THREADS cores each and every
# other step CI_THREADS, which fills the 15 cores of a CI machine.

CI_DIR := $(BUILD)/ci
CI_JOBS ?= 4
CI_THREADS ?= 3
CI_BENCH_THREADS ?= 5
CI_TOP_PLACE ?= 0

# The flow builds where the sign-off configurations look for its results, unless told otherwise.
CI_SLICE_BUILD ?= $(SLICE_BUILD)
CI_TOP_BUILD ?= $(TOP_BUILD)
CI_SLICE_PLACED = $(CI_SLICE_BUILD)/results/asap7/fpi_slice/base/3_place.odb
CI_TOP_NETLIST = $(CI_TOP_BUILD)/results/asap7/fpi_top/base/1_2_yosys.v

# The flow runs with -j1, because its make keeps the goals of one stage in order only when serial.
CI_FLOW = $(MAKE) -j1 --no-print-directory SLICE_BUILD=$(CI_SLICE_BUILD) TOP_BUILD=$(CI_TOP_BUILD) \
  THREADS=$(CI_THREADS) TOP_THREADS=$(CI_THREADS)

CI_BENCH_CHECKS := lock,design,bench,coverage,mutants
CI_STEPS := bench-slice bench-top slice-place fourstate top-synth early-slice floorplan-slice \
  floorplan-selftest early-top scripts-selftest scan-protocol mutant-proofs $(if $(filter 1,$(CI_TOP_PLACE)),top-place floorplan-top)

# A signoff run passes with SIGNOFF PARTIAL or SIGNOFF OPEN on its last line and exit 0.
# $(1) level, $(2) options, $(3) output folder, $(4) cores
define ci_signoff
set -o pipefail; signoff run signoff/$(1).toml -j $(4) $(2) --out $(CI_DIR)/$(3) 2>&1 \
  | tee $(CI_DIR)/logs/$(3).out && tail -n 1 $(CI_DIR)/logs/$(3).out | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '
endef

# $(1) step, $(2) command
define ci_step
	@mkdir -p $(CI_DIR)/logs $(CI_DIR)/steps
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-4s  %-20s %5d s\n' $$verdict $(1) $$(( $$(date +%s) - start )) | tee $(CI_DIR)/steps/$(1); \
	if [ $$verdict = FAIL ]; then \
	  echo "Step $(1) failed; the end of $(CI_DIR)/logs/$(1).log follows."; \
	  tail -n 30 $(CI_DIR)/logs/$(1).log | sed 's/^/  | /'; \
	  exit 1; \
	fi
endef

.PHONY: test $(addprefix ci-,$(CI_STEPS) top-place floorplan-top) check-floorplan check-floorplan-top check-floorplan-selftest

test:
	@rm -rf $(CI_DIR)/steps
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-,$(CI_STEPS)) || status=1; \
	passed=$$(cat $(CI_DIR)/steps/* 2>/dev/null | grep -c '^pass'); \
	failed=$$(cat $(CI_DIR)/steps/* 2>/dev/null | grep -c '^FAIL'); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then echo "make test failed outside its steps"; failed=1; fi; \
	echo "make test took $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# STEPS
ci-bench-slice:
	$(call ci_step,bench-slice,$(call ci_signoff,fpi_slice,--only $(CI_BENCH_CHECKS),signoff_fpi_slice,$(CI_BENCH_THREADS)))

ci-bench-top:
	$(call ci_step,bench-top,$(call ci_signoff,fpi_top,--only $(CI_BENCH_CHECKS),signoff_fpi_top,$(CI_BENCH_THREADS)))

ci-fourstate:
	$(call ci_step,fourstate,$(MAKE) --no-print-directory sim-fourstate SIM_DIR=$(CI_DIR)/sim)

ci-scan-protocol:
	$(call ci_step,scan-protocol,$(MAKE) --no-print-directory sim-scan-protocol SIM_DIR=$(CI_DIR)/sim SIM_THREADS=$(CI_THREADS))

ci-scripts-selftest:
	$(call ci_step,scripts-selftest,$(MAKE) --no-print-directory scripts-selftest SCRIPTS_OUT=$(CI_DIR)/scripts)

ci-mutant-proofs:
	$(call ci_step,mutant-proofs,$(MAKE) --no-print-directory -j2 mutant-proofs FORMAL_DIR=$(CI_DIR)/formal)

ci-slice-place:
	$(call ci_step,slice-place,$(CI_FLOW) slice-place)

ci-early-slice: ci-slice-place
	$(call ci_step,early-slice,$(call ci_signoff,fpi_slice,--early $(CI_SLICE_PLACED),early_fpi_slice,$(CI_THREADS)))

ci-floorplan-slice: ci-slice-place
	$(call ci_step,floorplan-slice,$(MAKE) --no-print-directory check-floorplan SLICE_BUILD=$(CI_SLICE_BUILD))

ci-floorplan-selftest: ci-slice-place
	$(call ci_step,floorplan-selftest,$(MAKE) --no-print-directory check-floorplan-selftest SLICE_BUILD=$(CI_SLICE_BUILD))

# The top is synthesized against the placed slice's views.
ci-top-synth: ci-slice-place
	$(call ci_step,top-synth,$(CI_FLOW) top-synth)

ci-early-top: ci-top-synth
	$(call ci_step,early-top,$(call ci_signoff,fpi_top,--early $(CI_TOP_NETLIST),early_fpi_top,$(CI_THREADS)))

ci-top-place: ci-top-synth
	$(call ci_step,top-place,$(CI_FLOW) top-place)

ci-floorplan-top: ci-top-place
	$(call ci_step,floorplan-top,$(MAKE) --no-print-directory check-floorplan-top TOP_BUILD=$(CI_TOP_BUILD))

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_TARGETS := tests/cases/floorplan_targets.tcl
FLOORPLAN_SELFTEST_CONFIG := tests/cases/fpi_slice_layers.mk

# $(1) placed database, $(2) flow configuration, $(3) list of open misses
define check_floorplan
test -f $(1) || { echo "$(1) is missing: place the design first"; exit 1; }; \
FLOORPLAN_ODB=$(1) FLOORPLAN_CONFIG=$(2) FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) FLOORPLAN_PENDING=$(3) \
  openroad -exit -no_splash -no_init -threads 1 scripts/check_floorplan.tcl
endef

check-floorplan:
	@$(call check_floorplan,$(SLICE_RESULTS)/3_place.odb,flow/slice/config.mk,signoff/pending)

check-floorplan-top:
	@$(call check_floorplan,$(TOP_RESULTS)/3_place.odb,flow/top/config.mk,signoff/pending)

# The check must fail on a flow configuration that routes the slice up to M6, and for that reason,
# whatever the pending list holds.
check-floorplan-selftest:
	@mkdir -p $(CI_DIR)
	@if ($(call check_floorplan,$(SLICE_RESULTS)/3_place.odb,$(FLOORPLAN_SELFTEST_CONFIG),/dev/null)) \
	    > $(CI_DIR)/floorplan_selftest.log 2>&1; then \
	  echo "The floorplan check passed $(FLOORPLAN_SELFTEST_CONFIG), which routes up to M6."; exit 1; \
	fi
	@grep -A1 'routing_layers' $(CI_DIR)/floorplan_selftest.log
	@grep -q "MAX_ROUTING_LAYER is 'M6'" $(CI_DIR)/floorplan_selftest.log || \
	  { echo "The floorplan check failed on $(FLOORPLAN_SELFTEST_CONFIG), but not on its routing layer."; exit 1; }
	@echo "The floorplan check fails on $(FLOORPLAN_SELFTEST_CONFIG), as it must."

# SUPPLY CLEARANCE
# The top's grid and its feeds are built at the floorplan, so the check reads that stage's database.
SUPPLY_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
check_supply = SUPPLY_ODB=$(1) openroad -exit -no_splash -no_init -threads 1 scripts/supply_clearance.tcl

.PHONY: check-supply-top check-supply-selftest
check-supply-top:
	@test -f $(SUPPLY_ODB) || { echo "$(SUPPLY_ODB) is missing: build the top's floorplan first"; exit 1; }
	@$(call check_supply,$(SUPPLY_ODB))

# The check must fail on the same grid with one VSS bar moved onto a VDD bar, and with one moved to
# 0.05 um beside it, where M7 asks 0.072 um.
check-supply-selftest:
	@mkdir -p $(CI_DIR)
	@for gap in none 0.05; do \
	  log=$(CI_DIR)/supply_selftest_$$gap.log; \
	  env $$([ $$gap = none ] || echo SUPPLY_SHORT_GAP=$$gap) SUPPLY_ODB=$(SUPPLY_ODB) \
	    SUPPLY_SHORT_ODB=$(CI_DIR)/supply_short_$$gap.odb \
	    openroad -exit -no_splash -no_init -threads 1 tests/cases/supply_short.tcl > $$log 2>&1 || \
	    { echo "The supply short could not be made (gap $$gap), see $$log"; exit 1; }; \
	  if ($(call check_supply,$(CI_DIR)/supply_short_$$gap.odb)) >> $$log 2>&1; then \
	    echo "The supply clearance check passed a VSS bar moved beside VDD (gap $$gap)."; exit 1; \
	  fi; \
	  grep -q "^Supply clearance: FAIL, .*M7" $$log || \
	    { echo "The supply clearance check failed (gap $$gap), but not on M7: see $$log"; exit 1; }; \
	  grep "supply_short:\|^  M7\|^Supply clearance: FAIL" $$log | head -n 3; \
	done
	@echo "The supply clearance check fails on both moved bars, as it must."
