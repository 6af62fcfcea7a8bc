# MUTANT PROOFS
# Each surviving mutant of fpi_slice is a hand-written patch in tests/cases/mutants, applied to a copy
# of the RTL. A miter of the design and the patched copy either proves that every port agrees in
# every cycle after reset or finds a trace in which one differs. Run at most two checks at a time
# (make -j2): an equivalence check runs its base case and its induction step side by side.

FORMAL_DIR := $(BUILD)/formal
FORMAL_RTL := $(wildcard rtl/common/*.sv rtl/slice/*.sv)
FORMAL_COPY := formal/prepare_copy.tcl formal/ungate_clocks.tcl formal/blackboxes.v
FORMAL_MITER := formal/fpi_slice_mutant_proof.sv formal/pair_registers.tcl
FORMAL_MUTANTS := 95 98
FORMAL_PROVE_ONLY := 16 103
FORMAL_PROBES := reset_n read_valid read_set:8 u_compare.older_busy u_compare.tag_pending
FORMAL_CHECKS := $(FORMAL_MUTANTS) 105 same search-105

# CHECKS
FORMAL_SEARCH := FORMAL_TRACKED_SETS FORMAL_TRACKED_ONLY FORMAL_SPINE FORMAL_TRANSFERS FORMAL_DISPROOF

# FORMAL_SBY is the configuration in formal/, FORMAL_DEFINES the harness options and FORMAL_PAIRING
# either a relation file for the twin registers or "zero" for a search from registers at 0. Mutants
# 16 and 103 go through the flow that proves 95, with every twin merged. That flow starts from a free
# power-up state and cuts the macros, so a failure there shows no port difference after reset, and
# for these two only a proof counts (FORMAL_PROVE_ONLY). Mutant 105 is caught by the bench and must
# be disproved by that flow. The check "same" proves, with signal correspondence and PDR, that the
# miter of a search from zeros over two tracked sets finds no difference when the copy is unchanged,
# and "search-105" must disprove 105 in that miter.
FORMAL_SBY_95 := equivalence
FORMAL_DEFINES_95 :=
FORMAL_PAIRING_95 := formal/relations/mutant_95.txt

FORMAL_SBY_105 := equivalence
FORMAL_DEFINES_105 :=
FORMAL_PAIRING_105 := formal/relations/mutant_95.txt

FORMAL_SBY_98 := counterexample
FORMAL_DEFINES_98 := $(FORMAL_SEARCH) FORMAL_FLUSH_WHEN_IDLE
FORMAL_PAIRING_98 := zero

FORMAL_SBY_103 := equivalence
FORMAL_DEFINES_103 :=
FORMAL_PAIRING_103 := formal/relations/merged.txt

FORMAL_SBY_16 := equivalence
FORMAL_DEFINES_16 :=
FORMAL_PAIRING_16 := formal/relations/merged.txt

FORMAL_SBY_same := correspondence
FORMAL_DEFINES_same := $(FORMAL_SEARCH) FORMAL_FILLERS=0
FORMAL_PAIRING_same := zero

FORMAL_SBY_search-105 := correspondence
FORMAL_DEFINES_search-105 := $(FORMAL_SEARCH) FORMAL_FILLERS=0
FORMAL_PAIRING_search-105 := zero

.PHONY: mutant-proofs mutant-proofs-open
.PRECIOUS: $(FORMAL_DIR)/%/gate.il $(FORMAL_DIR)/%/miter.il

# COPIES
$(FORMAL_DIR)/gold/gold.il: $(FORMAL_RTL) $(FORMAL_COPY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/copy.log -c formal/prepare_copy.tcl -- $(abspath rtl) fpi_slice_gold $(abspath $@) \
	  $(FORMAL_PROBES)

$(FORMAL_DIR)/same/gate.il: $(FORMAL_RTL) $(FORMAL_COPY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/copy.log -c formal/prepare_copy.tcl -- $(abspath rtl) fpi_slice_gate $(abspath $@)

$(FORMAL_DIR)/search-105/gate.il: $(FORMAL_DIR)/105/gate.il
	@mkdir -p $(@D)
	cp $< $@

$(FORMAL_DIR)/%/gate.il: tests/cases/mutants/mutant_%.patch $(FORMAL_RTL) $(FORMAL_COPY)
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $<
	yosys -q -l $(@D)/copy.log -c formal/prepare_copy.tcl -- $(abspath $(@D)/rtl) fpi_slice_gate $(abspath $@)

# MITERS
$(FORMAL_DIR)/%/miter.il: $(FORMAL_DIR)/%/gate.il $(FORMAL_DIR)/gold/gold.il $(FORMAL_MITER) $(wildcard formal/relations/*.txt)
	yosys -q -l $(@D)/miter.log -p "read_rtlil $(FORMAL_DIR)/gold/gold.il; read_rtlil $<; \
	  read_slang -j 1 $(addprefix -D ,$(FORMAL_DEFINES_$*)) formal/fpi_slice_mutant_proof.sv; \
	  hierarchy -top fpi_slice_mutant_proof; proc; flatten; opt_clean; \
	  $(if $(filter zero,$(FORMAL_PAIRING_$*)),setundef -zero -init;) write_rtlil $(@D)/miter_raw.il"
	$(if $(filter zero,$(FORMAL_PAIRING_$*)),mv $(@D)/miter_raw.il $@,\
	  tclsh formal/pair_registers.tcl $(@D)/miter_raw.il $(FORMAL_PAIRING_$*) $@ > $(@D)/pairing.log)

# RUNS
# The verdict line holds the check, its verdict, the configuration, the run time and the trace.
$(FORMAL_DIR)/%/verdict: $(FORMAL_DIR)/%/miter.il $(wildcard formal/*.sby)
	@sed 's#@MITER@#$(abspath $<)#' formal/$(FORMAL_SBY_$*).sby > $(@D)/check.sby
	@start=$$(date +%s); \
	sby -f -j 2 -d $(@D)/sby $(@D)/check.sby > $(@D)/sby.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	status=$$(cut -d' ' -f1 $(@D)/sby/status 2>/dev/null || echo ERROR); \
	trace=$$(ls $(@D)/sby/engine_0/trace.vcd 2>/dev/null || echo -); \
	case $(if $(filter $*,$(FORMAL_PROVE_ONLY)),prove-only,$(FORMAL_SBY_$*))-$$status in \
	  prove-only-PASS) verdict=proved ;; \
	  prove-only-FAIL) verdict=not-proved ;; \
	  *-FAIL) verdict=disproved ;; \
	  equivalence-PASS|correspondence-PASS) verdict=proved ;; \
	  counterexample-PASS) verdict=no-counterexample ;; \
	  *-UNKNOWN|*-TIMEOUT) verdict=undecided ;; \
	  *) verdict=error ;; \
	esac; \
	printf '%-5s %-17s %-15s %6d s  %s\n' $* $$verdict $(FORMAL_SBY_$*) $$seconds $$trace > $@; \
	cat $@

# SUMMARY
# A mutant must be proved or disproved, the caught mutant disproved in both miters and the
# unchanged copy proved clean.
mutant-proofs: $(FORMAL_CHECKS:%=$(FORMAL_DIR)/%/verdict)
	@cat $^ > $(FORMAL_DIR)/summary.txt
	@status=0; \
	for check in $(FORMAL_MUTANTS); do \
	  grep -Eq "^$$check +(proved|disproved) " $(FORMAL_DIR)/summary.txt || \
	    { echo "Mutant $$check is neither proved nor disproved."; status=1; }; \
	done; \
	grep -Eq '^105 +disproved ' $(FORMAL_DIR)/summary.txt || \
	  { echo "The equivalence check did not disprove mutant 105, which the bench catches."; status=1; }; \
	grep -Eq '^same +proved ' $(FORMAL_DIR)/summary.txt || \
	  { echo "The search miter is not proved clean on an unchanged copy."; status=1; }; \
	grep -Eq '^search-105 +disproved ' $(FORMAL_DIR)/summary.txt || \
	  { echo "The search miter did not disprove mutant 105."; status=1; }; \
	echo "Mutants $(FORMAL_PROVE_ONLY) are open: neither proved nor disproved since the walk starts only while idle (make mutant-proofs-open)."; \
	echo "Summary in $(FORMAL_DIR)/summary.txt"; \
	exit $$status

# Mutants 16 and 103 have neither a proof nor a test that kills them (record Mutant proofs of the
# slice). This target runs their proofs and fails until both are proved.
mutant-proofs-open: $(FORMAL_PROVE_ONLY:%=$(FORMAL_DIR)/%/verdict)
	@status=0; \
	for check in $(FORMAL_PROVE_ONLY); do \
	  grep -Eq "^$$check +proved " $(FORMAL_DIR)/$$check/verdict || \
	    { echo "Mutant $$check is not proved."; status=1; }; \
	done; \
	exit $$status
