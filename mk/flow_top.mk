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
  flow/top/pdn_release.tcl flow/top/pdn_feeds.tcl flow/top/bands.tcl flow/common/scan_replace.tcl $(TOP_PLACE_VIEWS)
TOP_PLACE_INPUTS := flow/top/config.mk flow/top/layout.mk flow/top/port_registers.tcl flow/top/place_buffers.tcl flow/common/scan_stitch.tcl flow/common/repair_setup.tcl \
  flow/common/connect_supplies.tcl
TOP_CTS_INPUTS = flow/top/layout.mk flow/top/htree.tcl flow/common/clock_balance.tcl flow/top/port_hold.tcl flow/common/post_cts.tcl constraints/fpi_top.sdc $(TOP_FINAL_VIEWS)
TOP_GRT_INPUTS := flow/top/layout.mk flow/top/global_route.tcl flow/common/grt_balance.tcl flow/common/clock_balance.tcl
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

top-final: top-route slice-eco7
	$(call top_stage,final,$(TOP_STAMPS)/route $(TOP_FINAL_INPUTS) $(SLICE_FINAL_RESULTS)/6_final.gds,$(TOP_ORFS_FINAL) do-finish do-gds,6_final.gds)

# The top's ECO works on the routed top with sign-off's own extraction of it at SS, TT and FF (signoff
# run --only parasitics on the base layout) and the slice's final views. Setup misses take SLVT twins
# of their cells, which keep every wire. A register far from its clock leaf moves to it, with a buffer
# after each weak cell or delay cell that drives it, hold misses get a delay cell at their pin, and each
# scan output gets a buffer beside its gate and repeaters to its pin. Only the nets of those cells
# route again, on M2 to M5, below the H-tree, with the nets around the pins that stopped an earlier
# route of this layout on DRT-1231 (ECO_ACCESS_PINS; record Top threshold ECO). Its result is in the
# variant eco, which sign-off reads. The settings are part of the stage's stamp.
TOP_ECO_PARASITICS := $(TOP_WORK)/eco_parasitics
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/fpi_top/eco
TOP_ECO_INPUTS = flow/top/layout.mk flow/top/eco.tcl constraints/fpi_top.sdc $(call slice_views_of,$(SLICE_ABSTRACT))
TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_HOLD_CELL=HB1xp67_ASAP7_75t_R ECO_SLEW_LIMIT=320 \
  ECO_LEAF_REGISTERS='u_memory_unit.g_column[1].g_row[0].u_row.word[268]' \
  ECO_MOVE_BUFFER=BUFx4_ASAP7_75t_L ECO_BUFFER_OUTPUTS='scan_out*' ECO_PORT_BUFFER=BUFx4_ASAP7_75t_L ECO_PORT_SEGMENT=100 \
  ECO_MAX_ROUTING_LAYER=M5 \
  ECO_ACCESS_PINS='u_response_merge.g_lane[0].g_slice[0].u_queue.g_entry[2].stored_q[18]/SI u_distribution.g_queue[5].u_queue.req_word[11]/D'
TOP_ORFS_ECO = $(call top_orfs,$(SLICE_ABSTRACT))

top-eco-parasitics: top-final slice-abstract
	$(call top_stage,eco_parasitics,$(TOP_STAMPS)/final $(call slice_views_of,$(SLICE_ABSTRACT)),\
	  signoff run signoff/fpi_top.toml --only parasitics -D top_layout=base -j $(TOP_THREADS) \
	    --out $(TOP_ECO_PARASITICS),../../../../eco_parasitics/parasitics/FF.spef)

top-eco: top-eco-parasitics
	$(call top_stage,eco,$(TOP_STAMPS)/eco_parasitics $(TOP_ECO_INPUTS),\
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/top/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS='slow typical fast' \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/fpi_slice_typical.lib' \
	    ECO_SPEF_DIR=$(TOP_ECO_PARASITICS)/parasitics $(TOP_ECO_SETTINGS) ECO_BASE=$(TOP_RESULTS) && \
	  $(TOP_ORFS_ECO) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds,../eco/6_final.gds,$(TOP_ECO_SETTINGS))

# Bump feed points for the IR-drop analysis, as the [power] table of the top's sign-off configuration.
top-power-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/power_sources.tcl) \
	  POWER_SOURCES=$(TOP_WORK)/power_sources.toml ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb

# IR TRIALS
# make top-ir-trial IR_TRIAL=name [IR_STRAP_WIDTH=um] [IR_BAND_WIDTH=um] [IR_SOURCES=strap] builds the
# floorplan's power grid, feeds included, again on the routed top with other widths and runs sign-off's
# drop analysis on it; IR_SOURCES=strap feeds every M9 strap every 10 um in place of the bumps (record
# Top IR trials).
IR_TRIAL ?= trial
IR_TRIAL_DIR = $(BUILD)/ir_trials
top-ir-trial: top-final
	@mkdir -p $(IR_TRIAL_DIR)
	$(TOP_ORFS_FINAL) run RUN_SCRIPT=$(abspath scripts/ir_trial.tcl) RUN_LOG_NAME_STEM=ir_$(IR_TRIAL) \
	  TOP_RESULTS_DIR=$(TOP_WORK)/results/asap7/fpi_top IR_TRIAL=$(IR_TRIAL) \
	  $(if $(IR_STRAP_WIDTH),IR_STRAP_WIDTH=$(IR_STRAP_WIDTH)) $(if $(IR_BAND_WIDTH),IR_BAND_WIDTH=$(IR_BAND_WIDTH))
	$(if $(filter strap,$(IR_SOURCES)),python3 scripts/ir_trial_sources.py signoff/fpi_top.toml $(IR_TRIAL_DIR)/$(IR_TRIAL).toml,\
	  cp signoff/fpi_top.toml $(IR_TRIAL_DIR)/$(IR_TRIAL).toml && \
	  sed -i 's|include = "signoff/|include = "$(abspath signoff)/|' $(IR_TRIAL_DIR)/$(IR_TRIAL).toml)
	signoff run $(IR_TRIAL_DIR)/$(IR_TRIAL).toml --only ir -D top_layout=$(IR_TRIAL) -j 2 \
	  --out $(IR_TRIAL_DIR)/$(IR_TRIAL)

# TREE JUDGEMENT BEFORE ROUTING
# make tree-judge writes each level's netlist and parasitics at SS and FF from a stage before the top
# routes (TREE_JUDGE_TOP: 4_cts or 5_1_grt, estimated, or 5_route, extracted in the session;
# TREE_JUDGE_SLICE: those, or 6_final with the flow's extraction) and runs make clock-figures, clock-leaves and budget-check on them, so that the
# tree and the port budgets are judged at both corners before the top routes. The top's placement
# estimate came within 7 ps of its routed spine on release 1.1, the slice's 51 ps short of it
# (record Clock tree trials).
TREE_JUDGE_TOP ?= 4_cts
TREE_JUDGE_SLICE ?= 6_final
TREE_JUDGE_DIR ?= $(BUILD)/tree_judge
.PHONY: tree-judge
tree-judge:
	@mkdir -p $(TREE_JUDGE_DIR)
	for corner in slow fast; do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_estimate.tcl) RUN_LOG_NAME_STEM=estimate_$$corner \
	    CORNERS=$$corner ESTIMATE_STAGE=$(TREE_JUDGE_SLICE) ESTIMATE_DIR=$(abspath $(TREE_JUDGE_DIR))/fpi_slice && \
	  $(TOP_ORFS_FINAL) run RUN_SCRIPT=$(abspath flow/common/write_estimate.tcl) RUN_LOG_NAME_STEM=estimate_$$corner \
	    CORNERS=$$corner ESTIMATE_STAGE=$(TREE_JUDGE_TOP) ESTIMATE_DIR=$(abspath $(TREE_JUDGE_DIR))/fpi_top || exit 1; \
	done
	$(MAKE) --no-print-directory -k clock-figures clock-leaves budget-check SLICE_SIGNOFF=$(TREE_JUDGE_DIR)/fpi_slice \
	  TOP_SIGNOFF=$(TREE_JUDGE_DIR)/fpi_top SCRIPTS_OUT=$(TREE_JUDGE_DIR)/scripts
