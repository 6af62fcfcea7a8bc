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
# TOP_VIEWS_FROM=cts times the top's tree and routing against the slice's views from its own tree
# stage, so that both levels route at once. Sign-off reads the final views in either case.
TOP_VIEWS_FROM ?= final
TOP_TIMING_ABSTRACT = $(if $(filter cts,$(TOP_VIEWS_FROM)),$(SLICE_CTS_ABSTRACT),$(SLICE_ABSTRACT))
TOP_TIMING_STAGE = $(if $(filter cts,$(TOP_VIEWS_FROM)),slice-cts-abstract,slice-abstract)
TOP_FINAL_VIEWS = $(call slice_views_of,$(TOP_TIMING_ABSTRACT)) $(TOP_TIMING_ABSTRACT)/fpi_slice_slow.clock

# The cell bars and tool paths are the slice flow's (mk/flow.mk).
top_orfs = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) SLICE_ABSTRACT=$(abspath $(1)) SLICE_GDS=$(SLICE_ECO_RESULTS)/6_final.gds $(ORFS_TOOLS) \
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
	@hash=$$( { echo '$(TOP_SETTINGS)'; cat $(2); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(TOP_RESULTS)/$(4) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "fpi_top $(1) is up to date"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && $(3) && echo $$hash > $(TOP_STAMPS)/$(1); \
	fi
endef

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-final top-power-sources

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

top-final: top-route slice-eco
	$(call top_stage,final,$(TOP_STAMPS)/route $(TOP_FINAL_INPUTS) $(SLICE_ECO_RESULTS)/6_final.gds,$(TOP_ORFS_FINAL) do-finish do-gds,6_final.gds)

# Bump feed points for the IR-drop analysis, as the [power] table of the top's sign-off configuration.
top-power-sources: top-floorplan
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/top/power_sources.tcl) \
	  POWER_SOURCES=$(TOP_WORK)/power_sources.toml ODB_FILE=$(TOP_RESULTS)/2_floorplan.odb
