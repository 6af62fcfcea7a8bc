# HAND-OFF VIEWS
# make views gathers both levels' layouts, netlists, parasitics and constraints into one folder and
# writes the slice's timing views from its signed-off database. Every view must be there and
# non-empty, or the target fails.

HANDOFF ?= $(BUILD)/handoff
VIEWS_WORK ?= $(HANDOFF)_work
VIEWS_THREADS ?= 4

# Layouts are taken from the [files] of each sign-off configuration, with its [vars] filled in and
# under $(BUILD) in place of build, so that the hand-off is the layout that was signed off.
signoff_file = $(patsubst build/%,$(BUILD)/%,$(shell python3 -c 'import sys, string, tomllib; \
  d = tomllib.load(open(sys.argv[1], "rb")); \
  print(string.Template(d.get("files", {}).get(sys.argv[2], "")).substitute(d.get("vars", {})))' $(1) $(2)))
VIEWS_SLICE_ODB = $(call signoff_file,signoff/fpi_slice.toml,odb)
VIEWS_SLICE_GDS = $(call signoff_file,signoff/fpi_slice.toml,gds)
VIEWS_TOP_GDS = $(call signoff_file,signoff/fpi_top.toml,gds)

VIEW_LEVELS := fpi_slice fpi_top
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
flow_corner.SS := slow
flow_corner.TT := typical
flow_corner.FF := fast
view_sdc.func := constraints/fpi_slice.sdc
view_sdc.shift := constraints/fpi_slice_shift.sdc

VIEW_FILES := fpi_slice.gds fpi_top.gds fpi_slice.lef \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),fpi_slice_$(mode)_$(corner).lib fpi_slice_$(mode)_$(corner).clock)) \
  $(foreach level,$(VIEW_LEVELS),$(level).v $(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).spef)) \
  $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(level)_$(mode).sdc))

VIEW_INPUTS = $(VIEWS_SLICE_ODB) $(VIEWS_SLICE_GDS) $(VIEWS_TOP_GDS) \
  $(foreach level,$(VIEW_LEVELS),$(SIGNOFF_DIR)/$(level)/layout/final.v \
    $(foreach corner,$(VIEW_CORNERS),$(SIGNOFF_DIR)/$(level)/parasitics/$(corner).spef)) \
  constraints/fpi_slice.sdc constraints/fpi_slice_shift.sdc constraints/fpi_top.sdc constraints/fpi_top_shift.sdc

# The slice's views run through the flow's own environment, on the sign-off database, with logs and
# scratch files kept out of the build folder that is read.
VIEWS_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(abspath $(VIEWS_WORK)) FLOW_VARIANT=views NUM_CORES=$(VIEWS_THREADS) $(ORFS_TOOLS) \
  DONT_USE_CELLS="$(DONT_USE)" RESULTS_DIR=$(abspath $(dir $(VIEWS_SLICE_ODB))) \
  VIEW_SOURCE=$(basename $(notdir $(VIEWS_SLICE_ODB))) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

# Each view is written in a session of its own with one corner loaded, so that the fast view keeps
# its own clock to output. $(1) mode, $(2) corner
slice_view = mkdir -p $(VIEWS_WORK)/$(1)_$(2) && \
  $(VIEWS_ORFS) run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$(1)_$(2) \
    CORNERS=$(flow_corner.$(2)) VIEW_MODE=$(1) VIEW_SDC=$(abspath $(view_sdc.$(1))) \
    VIEW_SPEF=$(abspath $(SIGNOFF_DIR))/fpi_slice/parasitics/$(2).spef VIEW_DIR=$(abspath $(VIEWS_WORK))/$(1)_$(2) && \
  cp $(VIEWS_WORK)/$(1)_$(2)/fpi_slice_$(flow_corner.$(2)).lib $(HANDOFF)/fpi_slice_$(1)_$(2).lib && \
  cp $(VIEWS_WORK)/$(1)_$(2)/fpi_slice_$(flow_corner.$(2)).clock $(HANDOFF)/fpi_slice_$(1)_$(2).clock

.PHONY: views views-inputs

views-inputs:
	@status=0; \
	for file in $(VIEW_INPUTS); do \
	  if [ ! -s "$$file" ]; then echo "views: $$file is missing or empty" >&2; status=1; fi; \
	done; \
	for key in "fpi_slice odb $(VIEWS_SLICE_ODB)" "fpi_slice gds $(VIEWS_SLICE_GDS)" "fpi_top gds $(VIEWS_TOP_GDS)"; do \
	  set -- $$key; \
	  if [ -z "$$3" ]; then echo "views: signoff/$$1.toml names no $$2 under [files]" >&2; status=1; fi; \
	done; \
	exit $$status

views: views-inputs
	rm -rf $(HANDOFF) $(VIEWS_WORK)
	mkdir -p $(HANDOFF)

# LAYOUTS AND NETLISTS
	cp $(VIEWS_SLICE_GDS) $(HANDOFF)/fpi_slice.gds
	cp $(VIEWS_TOP_GDS) $(HANDOFF)/fpi_top.gds
	$(foreach level,$(VIEW_LEVELS),cp $(SIGNOFF_DIR)/$(level)/layout/final.v $(HANDOFF)/$(level).v &&) true

# PARASITICS
	$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	  cp $(SIGNOFF_DIR)/$(level)/parasitics/$(corner).spef $(HANDOFF)/$(level)_$(corner).spef &&)) true

# CONSTRAINTS
# Sign-off picks the functional mode of both levels' files by ::sdc_mode, and the slice's shift file
# only sets it and reads the functional one. Each copy therefore starts by setting its mode and needs
# no other file of the project.
	$(foreach mode,$(VIEW_MODES),{ echo 'set ::sdc_mode $(mode)'; cat constraints/fpi_slice.sdc; } \
	  > $(HANDOFF)/fpi_slice_$(mode).sdc &&) true
	{ echo 'set ::sdc_mode func'; cat constraints/fpi_top.sdc; } > $(HANDOFF)/fpi_top_func.sdc
	cp constraints/fpi_top_shift.sdc $(HANDOFF)/fpi_top_shift.sdc

# SLICE TIMING VIEWS AND ABSTRACT
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call slice_view,$(mode),$(corner)) &&)) true
	cp $(VIEWS_WORK)/func_SS/fpi_slice.lef $(HANDOFF)/fpi_slice.lef

# CHECK AND MANIFEST
	@status=0; \
	for file in $(VIEW_FILES); do \
	  if [ ! -s $(HANDOFF)/$$file ]; then echo "views: $(HANDOFF)/$$file is missing or empty" >&2; status=1; fi; \
	done; \
	[ $$status = 0 ] || exit 1; \
	commit=$$(git rev-parse HEAD) || exit 1; \
	git diff --quiet HEAD -- || commit=$$commit-dirty; \
	cd $(HANDOFF) && { \
	  echo "commit $$commit"; \
	  for file in $(VIEW_FILES); do echo "$$(sha256sum $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $$file"; done; \
	} > MANIFEST.txt
	@echo "views: $(words $(VIEW_FILES)) files in $(HANDOFF)"
