# FPI_SLICE THROUGH THE FLOW

export FLOW_HOME ?= /opt/orfs/flow
SLICE_BUILD ?= $(BUILD)/fpi_slice
SLICE_WORK := $(abspath $(SLICE_BUILD))
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/fpi_slice/base
SLICE_STAMPS := $(SLICE_WORK)/stamps
SLICE_CONFIG := $(abspath flow/slice/config.mk)

# The platform overwrites DONT_USE_CELLS, so its bars are repeated on the command line with DFFHQx4,
# which has no scan twin. The HB1xp67 to HB4xp67 delay cells stay barred with the other *xp* cells
# except during hold repair, which frees them itself: ABC, buffer_ports and repair_design would
# otherwise take them for ordinary buffers.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_TOOLS := OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys)
SLICE_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) NUM_CORES=$(THREADS) $(ORFS_TOOLS) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(SLICE_VERILOG),VERILOG_FILES="$(abspath $(SLICE_VERILOG))")

# STAGE INPUTS
SLICE_RTL := $(if $(SLICE_VERILOG),$(SLICE_VERILOG),$(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv)))
SLICE_SYNTH_INPUTS := $(SLICE_RTL) constraints/fpi_slice.sdc /opt/signoff/sdc.tcl flow/slice/config.mk
SLICE_FLOORPLAN_INPUTS := flow/slice/config.mk flow/slice/macros.tcl flow/slice/pins.tcl flow/slice/pdn.tcl \
  flow/common/scan_replace.tcl
SLICE_PLACE_INPUTS := flow/slice/config.mk flow/common/scan_stitch.tcl flow/common/repair_setup.tcl \
  flow/common/connect_supplies.tcl
SLICE_CTS_INPUTS := flow/slice/layout.mk flow/slice/pre_cts.tcl flow/slice/macro_clock.tcl flow/common/post_cts.tcl \
  flow/common/clock_balance.tcl \
  constraints/fpi_slice.sdc
SLICE_GRT_INPUTS := flow/slice/layout.mk flow/slice/global_route.tcl flow/common/grt_balance.tcl \
  flow/common/clock_balance.tcl
SLICE_ROUTE_INPUTS := flow/slice/layout.mk
SLICE_FINAL_INPUTS := flow/slice/layout.mk
SLICE_SETTINGS = $(DONT_USE) $(THREADS) $(shell openroad -version) $(shell yosys -V)

# A stage reruns when the content of its inputs, or of the stage before it, changes. Dates are not
# used, because the build folder outlives the checkout. $(5), where given, is the stage's own
# settings, which are part of its stamp.
define slice_stage
	@mkdir -p $(SLICE_STAMPS)
	@hash=$$( { echo '$(SLICE_SETTINGS)'$(if $(5), "$(5)"); cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(SLICE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "fpi_slice $(1) is up to date"; \
	else \
	  rm -f $(SLICE_STAMPS)/$(1) && $(3) && echo $$hash > $(SLICE_STAMPS)/$(1); \
	fi
endef

.PHONY: slice slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-abstract \
  slice-place-abstract slice-cts-abstract slice-route-abstract slice-eco slice-eco-parasitics slice-eco2 \
  slice-eco2-parasitics slice-eco3 slice-eco3-parasitics slice-eco4 \
  slice-eco4-parasitics slice-eco5 slice-eco5-parasitics slice-eco6 slice-eco6-parasitics slice-eco7

slice: slice-abstract

slice-synth:
	$(call slice_stage,synth,$(SLICE_SYNTH_INPUTS),$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth,\
	  $(SLICE_RESULTS)/1_synth.odb)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_STAMPS)/synth $(SLICE_FLOORPLAN_INPUTS),$(SLICE_ORFS) do-floorplan,\
	  $(SLICE_RESULTS)/2_floorplan.odb)

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_STAMPS)/floorplan $(SLICE_PLACE_INPUTS),$(SLICE_ORFS) do-place,\
	  $(SLICE_RESULTS)/3_place.odb)
	$(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/check_placed.tcl) RUN_LOG_NAME_STEM=3_check

slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_STAMPS)/place $(SLICE_CTS_INPUTS),$(SLICE_ORFS) do-cts,$(SLICE_RESULTS)/4_cts.odb)

slice-grt: slice-cts
	$(call slice_stage,grt,$(SLICE_STAMPS)/cts $(SLICE_GRT_INPUTS),$(SLICE_ORFS) do-grt,$(SLICE_RESULTS)/5_1_grt.odb)

slice-route: slice-grt
	$(call slice_stage,route,$(SLICE_STAMPS)/grt $(SLICE_ROUTE_INPUTS),\
	  $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(SLICE_RESULTS)/5_route.odb)

slice-final: slice-route
	$(call slice_stage,final,$(SLICE_STAMPS)/route $(SLICE_FINAL_INPUTS),$(SLICE_ORFS) do-finish do-gds,\
	  $(SLICE_RESULTS)/6_final.gds)

# The ECO repairs the routed database against its extracted wires (flow/slice/eco.tcl) and routes the
# slice again from a new global route. Its result, in the variant eco, is the slice that is signed off
# and placed at the top, and its final report extracts the wires that sign-off then times.
SLICE_ECO_RESULTS := $(SLICE_WORK)/results/asap7/fpi_slice/eco
# Each round's settings are part of its stamp, in place of this file, so that a new round leaves the
# earlier rounds' stamps as they are.
SLICE_ECO_INPUTS := flow/slice/layout.mk flow/slice/eco.tcl flow/slice/global_route.tcl constraints/fpi_slice.sdc

slice-eco: slice-final
	$(call slice_stage,eco,$(SLICE_STAMPS)/final $(SLICE_ECO_INPUTS),\
	  $(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ECO_REROUTE=all \
	    ECO_BASE=$(SLICE_RESULTS) ECO_BASE_DRC=$(SLICE_WORK)/reports/asap7/fpi_slice/base/5_route_drc.rpt && \
	  $(SLICE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds,$(SLICE_ECO_RESULTS)/6_final.gds,ECO_REROUTE=all)

# Every later round starts from the round before with sign-off's own extraction of it at each corner
# (signoff run --only parasitics in the folder VARIANT_parasitics), repairs with the steps of
# flow/slice/eco.tcl that its settings name, and routes the changed nets in place.
# $(1) the round's variant, $(2) the variant that it starts from, $(3) its settings
define slice_eco_round
	$(call slice_stage,$(1),$(SLICE_STAMPS)/$(2)_parasitics $(SLICE_ECO_INPUTS),\
	  $(SLICE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    ECO_SPEF_DIR=$(SLICE_WORK)/$(2)_parasitics/parasitics $(3) \
	    ECO_BASE=$(SLICE_WORK)/results/asap7/fpi_slice/$(2) \
	    ECO_BASE_DRC=$(SLICE_WORK)/reports/asap7/fpi_slice/$(2)/5_route_drc.rpt && \
	  $(SLICE_ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report do-gds,$(SLICE_WORK)/results/asap7/fpi_slice/$(1)/6_final.gds,$(3))
endef

# $(1) the variant whose layout sign-off extracts
define slice_eco_parasitics
	$(call slice_stage,$(1)_parasitics,$(SLICE_STAMPS)/$(1),\
	  signoff run signoff/fpi_slice.toml --only parasitics -D slice_layout=$(1) -j $(THREADS) \
	    --out $(SLICE_WORK)/$(1)_parasitics,$(SLICE_WORK)/$(1)_parasitics/parasitics/FF.spef)
endef

slice-eco-parasitics: slice-eco
	$(call slice_eco_parasitics,eco)

# The second round (make slice-eco2) repairs setup by sizing, long wires, hold with up to three delay
# cells a pin, each placed at its pin and checked against setup, except at the token stage, whose
# misses come from its late leaf, and scan_en's hold in shift. Its result signs off better than the
# first round's on hold and slew but worse on setup (record ECO, second round).
slice-eco2: slice-eco-parasitics
	$(call slice_eco_round,eco2,eco,ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_CHECK=1 ECO_SHIFT_HOLD=1 \
	  ECO_PIN_LOCATION=1 ECO_HOLD_CHAIN=1 ECO_PAD_NEW=1 ECO_ACCESS_RETRY=1 ECO_HOLD_SKIP='u_token_stage.*')

slice-eco2-parasitics: slice-eco2
	$(call slice_eco_parasitics,eco2)

# The third round (make slice-eco3) repairs against the token budgets that count on the sender's
# guarantee: the token inputs get delay cells only where they still miss, a delay cell of the earlier
# rounds whose load misses setup steps down or goes, a hold miss whose endpoint has no setup slack for
# its delay cell gets it further up its path, the slew step splits the nets of drivers over the
# limit, and the neighbours' clock nets and nets of more than eight pins keep their wires (record
# ECO, third round).
slice-eco3: slice-eco2-parasitics
	$(call slice_eco_round,eco3,eco2,ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_CHECK=1 ECO_SHIFT_HOLD=1 \
	  ECO_PIN_LOCATION=1 ECO_HOLD_CHAIN=1 ECO_PAD_NEW=1 ECO_ACCESS_RETRY=1 ECO_DELAY_FIT=1 ECO_SLEW_DRIVERS=1 \
	  ECO_HOLD_PATH=1 ECO_KEEP_CLOCKS=1 ECO_NEIGHBOUR_MAX_PINS=8)

slice-eco3-parasitics: slice-eco3
	$(call slice_eco_parasitics,eco3)

# The fourth round (make slice-eco4) lifts every endpoint within 3 ps of a hold miss to 8 ps, with a
# port's misses served by cells before its port buffer, in two passes, and buffers delay cells over
# the slew limit.
slice-eco4: slice-eco3-parasitics
	$(call slice_eco_round,eco4,eco3,ECO_HOLD_MARGIN=8 ECO_HOLD_FILTER=3 ECO_HOLD_PASSES=2 \
	  ECO_HOLD_PATH=1 ECO_HOLD_PORT_FIRST=1 ECO_HOLD_SETUP_CHECK=1 ECO_SHIFT_HOLD=1 ECO_PIN_LOCATION=1 \
	  ECO_HOLD_CHAIN=1 ECO_PAD_NEW=1 ECO_ACCESS_RETRY=1 ECO_SLEW_DRIVERS=1 ECO_KEEP_CLOCKS=1 \
	  ECO_NEIGHBOUR_MAX_PINS=8)

slice-eco4-parasitics: slice-eco4
	$(call slice_eco_parasitics,eco4)

# The fifth round (make slice-eco5) only splits the net whose load lies over the slew limit and
# repairs hold misses, without the sizing step, so that as few nets as possible route again.

slice-eco5: slice-eco4-parasitics
	$(call slice_eco_round,eco5,eco4,ECO_HOLD_MARGIN=8 ECO_SKIP_SIZING=1 ECO_HOLD_PATH=1 \
	  ECO_HOLD_SETUP_CHECK=1 ECO_PIN_LOCATION=1 ECO_PAD_NEW=1 ECO_ACCESS_RETRY=1 ECO_SLEW_DRIVERS=1 \
	  ECO_KEEP_CLOCKS=1 ECO_NEIGHBOUR_MAX_PINS=8)

slice-eco5-parasitics: slice-eco5
	$(call slice_eco_parasitics,eco5)

# The sixth round (make slice-eco6) sizes for setup, splits the wire of a setup miss whose own wire
# takes 20 ps or more, with an SLVT BUFx6f halfway, and lifts hold within 3 ps of a miss to 8 ps, an
# output port's by a delay cell up its path. The split gained nothing on the one gate enable that it
# served (record Rebuild of release 1.2).
slice-eco6: slice-eco5-parasitics
	$(call slice_eco_round,eco6,eco5,ECO_HOLD_MARGIN=8 ECO_HOLD_FILTER=3 ECO_HOLD_PASSES=2 ECO_HOLD_PATH=1 \
	  ECO_HOLD_SETUP_CHECK=1 ECO_PIN_LOCATION=1 ECO_PAD_NEW=1 ECO_ACCESS_RETRY=1 ECO_SLEW_DRIVERS=1 \
	  ECO_KEEP_CLOCKS=1 ECO_NEIGHBOUR_MAX_PINS=8 ECO_SETUP_WIRE=20 ECO_WIRE_BUFFER=BUFx6f_ASAP7_75t_SL)

slice-eco6-parasitics: slice-eco6
	$(call slice_eco_parasitics,eco6)

# The seventh round (make slice-eco7) delays the clock of a gate whose enable misses setup at SS by
# clock buffers in front of the gate, stopping at the first buffer that meets it (ECO_SKEW_MARGIN=0),
# so that the registers below the gate move as little as they can off the balanced tree and keep
# their launch slack, and lifts the hold of the registers below it and every endpoint within 3 ps of a miss to 8 ps, without
# the sizing step. Its result, in the variant eco7, is the slice that the views, the top and sign-off
# read.
SLICE_FINAL_RESULTS := $(SLICE_WORK)/results/asap7/fpi_slice/eco7

slice-eco7: slice-eco6-parasitics
	$(call slice_eco_round,eco7,eco6,ECO_HOLD_MARGIN=8 ECO_HOLD_FILTER=3 ECO_HOLD_PASSES=2 ECO_HOLD_PATH=1 \
	  ECO_HOLD_SETUP_CHECK=1 ECO_PIN_LOCATION=1 ECO_PAD_NEW=1 ECO_ACCESS_RETRY=1 ECO_SLEW_DRIVERS=1 \
	  ECO_KEEP_CLOCKS=1 ECO_NEIGHBOUR_MAX_PINS=8 ECO_SKIP_SIZING=1 ECO_CLOCK_SKEW=1 ECO_SKEW_GATES=1 \
	  ECO_SKEW_MARGIN=0)

# Each corner's view is written in a session of its own: with both corners loaded, the fast view
# would get the slow clock-to-output and hide hold misses at the top. The placed slice's views let
# the top be placed early; the top is timed from its tree on against the final ones.
SLICE_PLACE_ABSTRACT := $(SLICE_WORK)/abstract_place
SLICE_ABSTRACT := $(SLICE_WORK)/abstract
slice_views = $(foreach corner,slow typical fast,$(SLICE_ORFS) $(3) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) \
  RUN_LOG_NAME_STEM=$(1)_views_$(corner) CORNERS=$(corner) VIEW_SOURCE=$(1) VIEW_DIR=$(2) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' &&) true

slice-place-abstract: slice-place
	@mkdir -p $(SLICE_PLACE_ABSTRACT)
	$(call slice_stage,abstract_place,$(SLICE_STAMPS)/place constraints/fpi_slice.sdc flow/common/write_views.tcl,\
	  $(call slice_views,3_place,$(SLICE_PLACE_ABSTRACT)),$(SLICE_PLACE_ABSTRACT)/fpi_slice_typical.lib)

# Views of the slice with its tree but before routing, from which the top may start its own tree
# while the slice routes (TOP_VIEWS_FROM=cts). Their insertion is an estimate from placement.
SLICE_CTS_ABSTRACT := $(SLICE_WORK)/abstract_cts
slice-cts-abstract: slice-cts
	@mkdir -p $(SLICE_CTS_ABSTRACT)
	$(call slice_stage,abstract_cts,$(SLICE_STAMPS)/cts constraints/fpi_slice.sdc flow/common/write_views.tcl,\
	  $(call slice_views,4_cts,$(SLICE_CTS_ABSTRACT)),$(SLICE_CTS_ABSTRACT)/fpi_slice_typical.lib)

# Views of the routed slice before its ECO, which leaves the clock tree as it is. The top builds its
# tree and repairs against them, so that it needs not wait for the ECO (TOP_VIEWS_FROM=route).
SLICE_ROUTE_ABSTRACT := $(SLICE_WORK)/abstract_route
slice-route-abstract: slice-final
	@mkdir -p $(SLICE_ROUTE_ABSTRACT)
	$(call slice_stage,abstract_route,$(SLICE_STAMPS)/final constraints/fpi_slice.sdc flow/common/write_views.tcl,\
	  $(call slice_views,6_final,$(SLICE_ROUTE_ABSTRACT)),$(SLICE_ROUTE_ABSTRACT)/fpi_slice_typical.lib)

slice-abstract: slice-eco7
	@mkdir -p $(SLICE_ABSTRACT)
	$(call slice_stage,abstract,$(SLICE_STAMPS)/eco7 constraints/fpi_slice.sdc flow/common/write_views.tcl,\
	  $(call slice_views,6_final,$(SLICE_ABSTRACT),FLOW_VARIANT=eco7),$(SLICE_ABSTRACT)/fpi_slice_typical.lib)
