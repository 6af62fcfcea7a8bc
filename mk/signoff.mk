# SIGN-OFF
# make signoff builds both levels to GDS, runs the sign-off command on each, then the project's own
# scripts, and writes the hand-off views. The slice's sign-off runs beside the top's layout (to its
# ECO, make top-eco), which needs only the slice's routed views and its ECO. The scripts run beside
# the top's sign-off: they read sign-off's own export and extraction of the same layout, taken first
# by signoff run --only parasitics into a folder of its own (fpi_top_extract), which takes about
# three minutes where the whole run takes 45. The views follow the top's sign-off, whose folder they
# read. Every step runs even after a failure (make -k), and the target fails if any of them did.

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_THREADS ?= 8
SIGNOFF_LOGS := $(SIGNOFF_DIR)/logs

.PHONY: signoff signoff-slice signoff-top

# $(1) level
define signoff_level
	@mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DIR)/$(1) 2>&1 \
	  | tee $(SIGNOFF_LOGS)/$(1).out
endef

signoff-slice: slice-abstract
	$(call signoff_level,fpi_slice)

signoff-top: top-eco slice-abstract
	$(call signoff_level,fpi_top)

SIGNOFF_SCRIPT_TARGETS := flat-timing clock-figures budget-check cell-mix scan-shift
SIGNOFF_TOP_EXTRACT := $(SIGNOFF_DIR)/fpi_top_extract
# Three script sessions of three threads each beside the top's sign-off at eight.
SIGNOFF_SCRIPT_JOBS := 3
SIGNOFF_SCRIPT_THREADS := 3

.PHONY: signoff-top-extract signoff-scripts-beside

signoff-top-extract: top-eco
	@mkdir -p $(SIGNOFF_LOGS)
	set -o pipefail; signoff run signoff/fpi_top.toml --only parasitics -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_TOP_EXTRACT) 2>&1 | tee $(SIGNOFF_LOGS)/fpi_top_extract.out
	@for file in layout/final.v layout/final.def layout/final.odb parasitics/SS.spef parasitics/TT.spef \
	  parasitics/FF.spef; do \
	  [ -s $(SIGNOFF_TOP_EXTRACT)/$$file ] || { echo "signoff-top-extract: $$file is missing or empty"; exit 1; }; \
	done

signoff-scripts-beside: signoff-top-extract
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_SCRIPT_JOBS) --output-sync=target $(SIGNOFF_SCRIPT_TARGETS) \
	  TOP_SIGNOFF=$(SIGNOFF_TOP_EXTRACT) SCRIPTS_THREADS=$(SIGNOFF_SCRIPT_THREADS)

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-slice top-eco || status=1; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-top signoff-scripts-beside || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	for level in fpi_slice fpi_top; do tail -n 1 $(SIGNOFF_LOGS)/$$level.out 2>/dev/null | sed "s/^/$$level: /"; done; \
	exit $$status
