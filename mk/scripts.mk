# OWN SIGN-OFF SCRIPTS
# Flat timing, clock figures, slice port budgets, cell mix and scan shift on the final layouts that
# signoff writes for each level. Every session of a target runs even after a failure, and the target
# then fails.

SLICE_SIGNOFF ?= $(BUILD)/signoff/fpi_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/fpi_top
SLICE_FINAL_ODB ?= $(SLICE_SIGNOFF)/layout/final.odb
TOP_FINAL_ODB ?= $(TOP_SIGNOFF)/layout/final.odb
SCRIPTS_OUT ?= $(BUILD)/scripts
SCRIPTS_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
SCAN_SHIFT_CHAINS := 36
SCAN_SHIFT_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

# $(1) script, $(2) mode, $(3) corner, $(4) log and summary name, $(5) sign-off folders and extra settings
define flat_sta
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_SUMMARY=$(SCRIPTS_OUT)/$(4).json CLOCK_SUMMARY=$(SCRIPTS_OUT)/$(4).json \
  BUDGET_SUMMARY=$(SCRIPTS_OUT)/$(4).json $(5) \
  sta -threads $(SCRIPTS_THREADS) -no_init -exit scripts/$(1).tcl > $(SCRIPTS_OUT)/$(4).log 2>&1; \
  result=$$?; grep -q '^Parasitics:' $(SCRIPTS_OUT)/$(4).log && sed -n '/^Parasitics:/,$$p' $(SCRIPTS_OUT)/$(4).log \
  || grep '^FAIL' $(SCRIPTS_OUT)/$(4).log; [ $$result -eq 0 ] || { echo "See $(SCRIPTS_OUT)/$(4).log"; false; }
endef

FLAT_LEVELS = SLICE_SIGNOFF=$(SLICE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF)

.PHONY: flat-timing clock-figures budget-check cell-mix scan-shift signoff-scripts scripts-selftest clock-leaves

flat-timing:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_sta,flat_timing,$$mode,$$corner,flat_timing_$${mode}_$$corner,$(FLAT_LEVELS)) || status=1; \
	  done; \
	done; \
	exit $$status

# Tap spread is judged at the slow corner only.
clock-figures:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call flat_sta,clock_figures,func,$$corner,clock_figures_$$corner,$(FLAT_LEVELS)) || status=1; \
	done; \
	exit $$status

# Setup budgets are judged at the slow corner and hold budgets at the fast one.
BUDGET_MODES := func
budget-check:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for mode in $(BUDGET_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_sta,budget_check,$$mode,$$corner,budget_check_$${mode}_$$corner,$(FLAT_LEVELS)) || status=1; \
	  done; \
	done; \
	exit $$status

cell-mix:
	@mkdir -p $(SCRIPTS_OUT)
	CELL_MIX_ODB=$(TOP_FINAL_ODB) CELL_MIX_BLOCKS=$(SLICE_FINAL_ODB) CELL_MIX_SUMMARY=$(SCRIPTS_OUT)/cell_mix.json \
	  openroad -no_splash -no_init -threads $(SCRIPTS_THREADS) -exit scripts/cell_mix.tcl

scan-shift:
	python3 scripts/scan_shift.py --top-netlist $(TOP_SIGNOFF)/layout/final.v \
	  --block-netlist $(SLICE_SIGNOFF)/layout/final.v --models $(SCAN_SHIFT_MODELS) \
	  --chains $(SCAN_SHIFT_CHAINS) --work $(SCRIPTS_OUT)/scan_shift

# Register arrivals of the top by leaf driver, for the diagnosis of register skew (a report).
clock-leaves:
	@mkdir -p $(SCRIPTS_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  CLOCK_LEAVES_REPORT=$(SCRIPTS_OUT)/clock_leaves_$$corner.txt \
	    $(call flat_sta,clock_leaves,func,$$corner,clock_leaves_$$corner,$(FLAT_LEVELS)) || status=1; \
	done; \
	exit $$status

# The README's picture of the top, from the layout that sign-off reads. ImageMagick draws the pin bars.
TOP_PICTURE ?= $(BUILD)/pictures/fpi_top.png
TOP_PICTURE_WIDTH ?= 920

.PHONY: top-picture
top-picture:
	@mkdir -p $(dir $(TOP_PICTURE)) && rm -f $(TOP_PICTURE)
	@test -s $(TOP_FINAL_ODB) || { echo "top-picture: $(TOP_FINAL_ODB) is missing or empty"; exit 1; }
	PICTURE_ODB=$(TOP_FINAL_ODB) PICTURE_PNG=$(TOP_PICTURE) PICTURE_WIDTH=$(TOP_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -exit scripts/top_picture.tcl
	@test -s $(TOP_PICTURE) || { echo "top-picture: no picture written"; exit 1; }

signoff-scripts:
	@status=0; \
	for target in $(SIGNOFF_SCRIPT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "$$target failed"; }; \
	done; \
	exit $$status

# SELF-TEST
# Each script must fail on its case under tests/cases, for the reason given. The unlinked case reads the
# top's netlist in place of the slice's, which leaves both slice copies without a module.
SELFTEST_OUT := $(SCRIPTS_OUT)/selftest
SKEWED_TAP := tests/cases/flat_skewed_tap
# Chain 1 of the scan case is crossed into chain 0, and chain 2 has a flop whose scan enable is tied low.
SCAN_SHIFT_FAULTS := python3 scripts/scan_shift.py --top-netlist tests/cases/scan_shift_faults.v --chains 3 \
  --work $(SELFTEST_OUT)/scan_shift_faults
SKEWED_TAP_LEVELS := SLICE_SIGNOFF=$(SKEWED_TAP)/fpi_slice TOP_SIGNOFF=$(SKEWED_TAP)/fpi_top \
  FLAT_SDC=$(SKEWED_TAP)/constraints.sdc
# The budget case gives the skewed-tap copies a token output budget of 50 ps, less than the wire into
# the next copy, its capture and the clock terms need. The sender case times the same copies at FF,
# with the kit's one extraction read again as the fast corner's, against a token output that
# promises to change no sooner than 500 ps after its copy's mean. The third case sets no clock terms.
TIGHT_BUDGET_LEVELS := $(SKEWED_TAP_LEVELS) BUDGET_SDC=tests/cases/budget_token_tight.sdc \
  TOP_DEF=tests/cases/budget_token_tight.def
EARLY_SENDER_LEVELS := SLICE_SIGNOFF=tests/cases/budget_fast_corner/fpi_slice \
  TOP_SIGNOFF=tests/cases/budget_fast_corner/fpi_top FLAT_SDC=$(SKEWED_TAP)/constraints.sdc \
  BUDGET_SDC=tests/cases/budget_early_sender.sdc TOP_DEF=tests/cases/budget_token_tight.def
NO_TERMS_LEVELS := $(SKEWED_TAP_LEVELS) BUDGET_SDC=tests/cases/budget_no_terms.sdc \
  TOP_DEF=tests/cases/budget_token_tight.def
# $(1) case, $(2) command, $(3) message that the failure must print
define expect_failure
	@if ($(2)) > $(SELFTEST_OUT)/$(1).log 2>&1; then \
	  echo "$(1): the script passed a bad input"; exit 1; \
	fi; \
	grep -q '$(3)' $(SELFTEST_OUT)/$(1).log || { echo "$(1): the script failed, but not with '$(3)'"; exit 1; }; \
	echo "$(1): fails as it must ($$(grep -m1 '$(3)' $(SELFTEST_OUT)/$(1).log))"
endef

scripts-selftest:
	@mkdir -p $(SELFTEST_OUT)
	$(call expect_failure,flat_timing,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  SCRIPTS_OUT=$(SELFTEST_OUT) FLAT_LEVELS='$(SKEWED_TAP_LEVELS)',FAIL: hold u_slice_w0 -> u_slice_w1)
	$(call expect_failure,flat_timing_unlinked,$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  SCRIPTS_OUT=$(SELFTEST_OUT) FLAT_LEVELS='$(SKEWED_TAP_LEVELS) SLICE_SIGNOFF=$(SKEWED_TAP)/fpi_top',neither a Liberty cell nor a module)
	$(call expect_failure,clock_figures,$(MAKE) --no-print-directory clock-figures FLAT_CORNERS=slow \
	  SCRIPTS_OUT=$(SELFTEST_OUT) FLAT_LEVELS='$(SKEWED_TAP_LEVELS)',FAIL: insertion delay)
	$(call expect_failure,cell_mix,CELL_MIX_ODB=$(SELFTEST_OUT)/cell_mix_slvt.odb openroad -no_splash -no_init \
	  -exit tests/cases/cell_mix_slvt.tcl && $(MAKE) --no-print-directory cell-mix \
	  TOP_FINAL_ODB=$(SELFTEST_OUT)/cell_mix_slvt.odb SLICE_FINAL_ODB= SCRIPTS_OUT=$(SELFTEST_OUT),FAIL: SLVT is)
	$(call expect_failure,scan_shift_crossed,$(SCAN_SHIFT_FAULTS),chain 1 starts at scan_in\[0\])
	$(call expect_failure,scan_shift_stuck,$(SCAN_SHIFT_FAULTS),FAIL: chain 2: .* bits differ)
	$(call expect_failure,budget_check,$(MAKE) --no-print-directory budget-check FLAT_CORNERS=slow \
	  SCRIPTS_OUT=$(SELFTEST_OUT) FLAT_LEVELS='$(TIGHT_BUDGET_LEVELS)',FAIL: u_slice_w0 output max tok_out)
	$(call expect_failure,budget_sender,$(MAKE) --no-print-directory budget-check FLAT_CORNERS=fast \
	  SCRIPTS_OUT=$(SELFTEST_OUT)/sender FLAT_LEVELS='$(EARLY_SENDER_LEVELS)',FAIL: u_slice_w0 sender min tok_out)
	$(call expect_failure,budget_no_terms,$(MAKE) --no-print-directory budget-check FLAT_CORNERS=slow \
	  SCRIPTS_OUT=$(SELFTEST_OUT)/no_terms FLAT_LEVELS='$(NO_TERMS_LEVELS)',sets no clock terms)
