# SIGN-OFF
# make signoff builds both levels to GDS, runs the sign-off command on each, then the project's own
# scripts, and writes the hand-off views. The slice's sign-off runs beside the top's layout (to its
# ECO with the supply feeds and their clean-up, make top-eco-clear), which needs only the slice's
# routed views and its ECO, and the scripts run beside the views. Every step runs even after a
# failure (make -k), and the target fails if any of them did.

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

signoff-top: top-eco-clear slice-abstract
	$(call signoff_level,fpi_top)

SIGNOFF_SCRIPT_TARGETS := flat-timing clock-figures budget-check cell-mix scan-shift

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-slice top-eco-clear || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j3 --output-sync=target $(SIGNOFF_SCRIPT_TARGETS) views || status=1; \
	for level in fpi_slice fpi_top; do tail -n 1 $(SIGNOFF_LOGS)/$$level.out 2>/dev/null | sed "s/^/$$level: /"; done; \
	exit $$status
