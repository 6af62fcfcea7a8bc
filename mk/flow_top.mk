# FPI_TOP THROUGH THE FLOW

TOP_BUILD ?= $(BUILD)/fpi_top
TOP_WORK := $(abspath $(TOP_BUILD))
TOP_RESULTS := $(TOP_WORK)/results/asap7/fpi_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := $(abspath flow/top/config.mk)
TOP_THREADS ?= 12

# The top is placed against the placed slice's views, and timed from its tree on against the final ones.
slice_views_of = $(addprefix $(1)/,fpi_slice.lef fpi_slice_slow.lib fpi_slice_fast.lib)
TOP_PLACE_VIEWS = $(call slice_views_of,$(SLICE_PLACE_ABSTRACT))
# The top's tree and routing are timed against the routed slice's views from before its ECO, which
# leaves the slice's tree as it is (route). TOP_VIEWS_FROM=final waits for the ECO's views, and cts
# takes the slice's tree-stage views, so that both levels route at once. Sign-off reads the final
# views in every case.
TOP_VIEWS_FROM ?= route
TOP_TIMING_ABSTRACT = $(or $(abstract_of.$(TOP_VIEWS_FROM)),$(error TOP_VIEWS_FROM is cts, route or final))
TOP_TIMING_STAGE = slice-$(if $(filter final,$(TOP_VIEWS_FROM)),,$(TOP_VIEWS_FROM)-)abstract
abstract_of.cts = $(SLICE_CTS_ABSTRACT)
abstract_of.route = $(SLICE_ROUTE_ABSTRACT)
abstract_of.final = $(SLICE_ABSTRACT)
TOP_FINAL_VIEWS = $(call slice_views_of,$(TOP_TIMING_ABSTRACT)) $(TOP_TIMING_ABSTRACT)/fpi_slice_slow.clock

# The cell bars and tool paths are the slice flow's (mk/flow.mk).
top_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) SLICE_ABSTRACT=$(abspath $(1)) SLICE_GDS=$(SLICE_FINAL_RESULTS)/6_final.gds $(ORFS_TOOLS) \
  DONT_USE_CELLS="$(or $(DONT_USE),$(error DONT_USE is not set))" \
  $(if $(TOP_VERILOG),VERILOG_FILES="$(abspath $(TOP_VERILOG))")
TOP_ORFS = $(call top_orfs,$(SLICE_PLACE_ABSTRACT))
TOP_ORFS_FINAL = $(call top_orfs,$(TOP_TIMING_ABSTRACT))

# STAGE INPUTS
TOP_RTL := $(if $(TOP_VERILOG),$(TOP_VERILOG),$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/slice/*.sv)))
TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/fpi_top.sdc /opt/signoff/sdc.tcl flow/top/config.mk $(TOP_PLACE_VIEWS)
TOP_FLOORPLAN_INPUTS = flow/top/config.mk flow/top/outline.tcl flow/top/floorplan.tcl flow/top/pdn.tcl \
  flow/top/pdn_release.tcl flow/common/scan_replace.tcl $(TOP_PLACE_VIEWS)
TOP_PLACE_INPUTS := flow/top/config.mk flow/top/place_buffers.tcl flow/common/scan_stitch.tcl flow/common/repair_setup.tcl \
  flow/common/connect_supplies.tcl
TOP_CTS_INPUTS = flow/top/layout.mk flow/top/htree.tcl flow/top/spine_balance.tcl flow/common/post_cts.tcl constraints/fpi_top.sdc $(TOP_FINAL_VIEWS)
TOP_GRT_INPUTS := flow/top/layout.mk
TOP_ROUTE_INPUTS := flow/top/layout.mk
TOP_FINAL_INPUTS := flow/top/layout.mk flow/top/top_layer_rc.tcl flow/common/unique_names.tcl
TOP_SETTINGS = $(DONT_USE) $(TOP_THREADS) $(shell openroad -version) $(shell yosys -V)

# A stage reruns when the content of its inputs, or the stamp of the stage before it, changes.
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { echo '$(TOP_SETTINGS)$(if $(5), $(5))'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(TOP_RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "fpi_top $(1) is up to date"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && $(3) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco-parasitics top-eco \
  top-eco-flat top-eco-clear top-pdn-count \
  top-power-sources top-ir-trial

top: top-final

top-synth: slice-place-abstract
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_STAMPS)/synth $(TOP_FLOORPLAN_INPUTS),$(TOP_ORFS) do-floorplan,2_floorplan.odb)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_STAMPS)/floorplan $(TOP_PLACE_INPUTS),$(TOP_ORFS) do-place,3_place.odb)

top-cts: top-place $(TOP_TIMING_STAGE)
	$(call top_stage,cts,$(TOP_STAMPS)/place $(TOP_CTS_INPUTS),$(TOP_ORFS_FINAL) do-cts,4_cts.odb)

top-grt: top-cts
	$(call top_stage,grt,$(TOP_STAMPS)/cts $(TOP_GRT_INPUTS),$(TOP_ORFS_FINAL) do-grt,5_1_grt.odb)

top-route: top-grt
	$(call top_stage,route,$(TOP_STAMPS)/grt $(TOP_ROUTE_INPUTS),\
	  $(TOP_ORFS_FINAL) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

top-final: top-route slice-eco5
	$(call top_stage,final,$(TOP_STAMPS)/route $(TOP_FINAL_INPUTS) $(SLICE_FINAL_RESULTS)/6_final.gds,$(TOP_ORFS_FINAL) do-finish do-gds,6_final.gds)

# The slice's ECO script serves the top too, on the routed top with sign-off's own extraction of it at
# SS, TT and FF (signoff run --only parasitics on the base layout) and the slice's final views: sizing,
# a BUFx12f per long net, clock delay buffers on the leaves of the early response registers, a buffer
# at each scan output behind its test_mode gate, and delay cells for hold within 8 ps, 30 ps at the
# slices' pins, routed in place. Sizing stays: it moves the worst slack by 0.1 ps only, but without it
# the clock delay step met new misses of up to -45.7 ps on other endpoints and ended at -52.0 ps (its
# first run with these settings). Endpoints under 4 ps of hold slack are lifted to the margin in two
# passes; a miss from an input port takes its delay cell before the port's buffer, and one whose
# endpoint lacks setup slack takes it further up its path; clock nets and neighbour nets of more than
# 8 pins keep their wires (record ECO, third round: the leaner top ECO). The pins where its route
# stopped without an access point route again from the start (flow/top/eco_free_pins.txt), and a
# stop frees every pin that it names with its own net (record Top ECO and supply patch). Before the
# route, the supply feeds of flow/top/pdn_feeds.tcl join the grid, and the nets beside them route
# again with the ECO's (record Top IR trials). Its result is in the variant eco, on which
# top-eco-clear builds. The settings are part of the stage's stamp.
TOP_ECO_PARASITICS := $(TOP_WORK)/eco_parasitics
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/fpi_top/eco
TOP_ECO_INPUTS = flow/top/layout.mk flow/slice/eco.tcl flow/top/eco_free_pins.txt flow/top/pdn_feeds.tcl \
  constraints/fpi_top.sdc $(call slice_views_of,$(SLICE_ABSTRACT))
TOP_ECO_SETTINGS = ECO_HOLD_MARGIN=8 ECO_HOLD_MARGIN_BLOCK=30 ECO_HOLD_FILTER=4 ECO_HOLD_PASSES=2 \
  ECO_BUFFER_OUTPUTS='scan_out*' ECO_PIN_LOCATION=1 ECO_CLOCK_SKEW=1 ECO_SKEW_MARGIN=25 \
  ECO_SLEW_DRIVERS=1 ECO_WIRE_BUFFER=BUFx12f_ASAP7_75t_SL ECO_HOLD_CHAIN=1 ECO_HOLD_SETUP_CHECK=1 \
  ECO_HOLD_PATH=1 ECO_HOLD_PORT_FIRST=1 ECO_KEEP_CLOCKS=1 ECO_NEIGHBOUR_MAX_PINS=8 ECO_PAD_NEW=1 \
  ECO_ACCESS_RETRY=1 ECO_ACCESS_OWN_NETS=1 ECO_PDN_FEEDS=1
TOP_ORFS_ECO = $(call top_orfs,$(SLICE_ABSTRACT))

top-eco-parasitics: top-final slice-abstract
	$(call top_stage,eco_parasitics,$(TOP_STAMPS)/final $(call slice_views_of,$(SLICE_ABSTRACT)),\
	  signoff run signoff/fpi_top.toml --only parasitics -D top_layout=base -j $(TOP_THREADS) \
	    --out $(TOP_ECO_PARASITICS),../../../../eco_parasitics/parasitics/FF.spef)

top-eco: top-eco-parasitics
	$(call top_stage,eco,$(TOP_STAMPS)/eco_parasitics $(TOP_ECO_INPUTS),\
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/slice/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS='slow typical fast' \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/fpi_slice_typical.lib' \
	    ECO_SPEF_DIR=$(TOP_ECO_PARASITICS)/parasitics $(TOP_ECO_SETTINGS) \
	    ECO_FREE_PINS_FILE=$(abspath flow/top/eco_free_pins.txt) \
	    ECO_BASE=$(TOP_RESULTS) ECO_BASE_DRC=$(TOP_WORK)/reports/asap7/fpi_top/base/5_route_drc.rpt && \
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds,../eco/6_final.gds,$(TOP_ECO_SETTINGS))

# Flat timing found hold misses on the ECO's result that sign-off, which times the slices by their
# views, passed. flow/top/flat_hold.tcl applies the edits of flow/top/flat_hold_edits.txt (threshold
# swaps, and delay cells with their route) to the ECO's result as the variant eco_flat.
TOP_FLAT_RESULTS := $(TOP_WORK)/results/asap7/fpi_top/eco_flat
top-eco-flat: top-eco
	$(call top_stage,eco_flat,$(TOP_STAMPS)/eco flow/top/flat_hold.tcl flow/top/flat_hold_edits.txt \
	  flow/common/route_retry.tcl,\
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco_flat run RUN_SCRIPT=$(abspath flow/top/flat_hold.tcl) \
	    RUN_LOG_NAME_STEM=6_0_flat_hold ECO_BASE=$(TOP_ECO_RESULTS) FLAT_HOLD_EDITS=$(abspath flow/top/flat_hold_edits.txt) && \
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco_flat do-6_final.sdc do-6_report,../eco_flat/6_final.odb)

# The ECO's VSS bars that came within 0.05 um of VDD on M7 are taken out, with their feed vias, and
# the supply nets are checked for clearance on M3 to M7 (flow/top/feeds_clear.tcl). The wire edits of
# flow/top/eco_wire_edits.txt (flow/common/wire_edit.tcl) then mend the route where sign-off's routing
# check marked the ECO's result. The variant is eco_clear, which sign-off reads.
TOP_CLEAR_RESULTS := $(TOP_WORK)/results/asap7/fpi_top/eco_clear
top-eco-clear: top-eco-flat
	$(call top_stage,eco_clear,$(TOP_STAMPS)/eco_flat flow/top/feeds_clear.tcl flow/common/wire_edit.tcl \
	  flow/top/eco_wire_edits.txt,\
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco_clear run RUN_SCRIPT=$(abspath flow/top/feeds_clear.tcl) \
	    RUN_LOG_NAME_STEM=6_0_clear ECO_BASE=$(TOP_FLAT_RESULTS) CLEAR_WIRE_EDITS=$(abspath flow/top/eco_wire_edits.txt) && \
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco_clear do-6_final.sdc do-6_report do-gds,../eco_clear/6_final.gds)

# make top-pdn-count counts, on the base layout, the signal nets that the supply feeds
# (flow/top/pdn_feeds.tcl) come within clearance of, and stops; flow/top/pdn_patch.tcl applies the
# feeds to any routed top (ECO_BASE) and routes those nets again.
top-pdn-count: top-final
	$(TOP_ORFS_FINAL) FLOW_VARIANT=pdn_count run RUN_SCRIPT=$(abspath flow/top/pdn_patch.tcl) \
	  RUN_LOG_NAME_STEM=pdn_count ECO_BASE=$(TOP_RESULTS) PDN_PATCH_COUNT=1

# Bump feed points for the IR-drop analysis, as the [power] table of the top's sign-off configuration.
top-power-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/power_sources.tcl) \
	  POWER_SOURCES=$(TOP_WORK)/power_sources.toml ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb

# IR TRIALS
# make top-ir-trial IR_TRIAL=name [IR_STRAP_WIDTH=um] [IR_BAND_WIDTH=um] [IR_FEEDS=1] [IR_SOURCES=strap] builds the
# power grid of the routed top again with other widths and runs sign-off's drop analysis on it;
# IR_SOURCES=strap feeds every M9 strap every 10 um in place of the bumps (record Top IR trials).
IR_TRIAL ?= trial
IR_TRIAL_DIR = $(BUILD)/ir_trials
top-ir-trial: top-final
	@mkdir -p $(IR_TRIAL_DIR)
	$(TOP_ORFS_FINAL) run RUN_SCRIPT=$(abspath scripts/ir_trial.tcl) RUN_LOG_NAME_STEM=ir_$(IR_TRIAL) \
	  TOP_RESULTS_DIR=$(TOP_WORK)/results/asap7/fpi_top IR_TRIAL=$(IR_TRIAL) \
	  $(if $(IR_STRAP_WIDTH),IR_STRAP_WIDTH=$(IR_STRAP_WIDTH)) $(if $(IR_BAND_WIDTH),IR_BAND_WIDTH=$(IR_BAND_WIDTH)) \
	  $(if $(IR_FEEDS),IR_FEEDS=1)
	$(if $(filter strap,$(IR_SOURCES)),python3 scripts/ir_trial_sources.py signoff/fpi_top.toml $(IR_TRIAL_DIR)/$(IR_TRIAL).toml,\
	  cp signoff/fpi_top.toml $(IR_TRIAL_DIR)/$(IR_TRIAL).toml && \
	  sed -i 's|include = "signoff/|include = "$(abspath signoff)/|' $(IR_TRIAL_DIR)/$(IR_TRIAL).toml)
	signoff run $(IR_TRIAL_DIR)/$(IR_TRIAL).toml --only ir -D top_layout=$(IR_TRIAL) -j 2 \
	  --out $(IR_TRIAL_DIR)/$(IR_TRIAL)
