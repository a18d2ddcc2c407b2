# ============================================================================
# clock.mk : clock insertion and skew check, and its bad case
# ============================================================================

CLOCK_ODB       ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF      ?=
CLOCK_REPORT    ?= $(FLOW_REPORTS)/$(basename $(notdir $(CLOCK_ODB)))_clock_tree.txt
CLOCK_SETTINGS  ?= $(FLOW_BUILD)/clock_settings.txt
CLOCK_THREADS   ?= 4
CLOCK_LIB_LISTS := WC_NLDM_LIB_FILES TC_NLDM_LIB_FILES BC_NLDM_LIB_FILES ADDITIONAL_LIBS

# One session per mode and corner, as many at a time as there are threads
CLOCK_OPENROAD = openroad -no_init -no_splash -exit -threads $(CLOCK_THREADS)
CLOCK_RUN      = $(shell cat $(CLOCK_SETTINGS)) FLOW_HOME=$(FLOW_HOME) KMTT_SPEF=$(CLOCK_SPEF) \
  $(CLOCK_OPENROAD) scripts/check_clock_tree.tcl

.PHONY: clock-check clock-check-fail

# ----------------------------------------------------------------------------
# Liberty lists of the three corners as the platform builds them
# ----------------------------------------------------------------------------
$(CLOCK_SETTINGS): flow/config.mk
	mkdir -p $(dir $@)
	set -o pipefail; $(ORFS) $(addprefix print-,$(CLOCK_LIB_LISTS)) \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)$$/\1='\2'/p" | tr '\n' ' ' > $@.tmp
	for list in $(CLOCK_LIB_LISTS); do grep -q "$$list='/" $@.tmp || { echo "clock-check: no $$list"; exit 1; }; done
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Insertion delay and skew on the clock tree database
# ----------------------------------------------------------------------------
clock-check: $(CLOCK_SETTINGS)
	mkdir -p $(dir $(CLOCK_REPORT))
	@echo "check_clock_tree.tcl on $(CLOCK_ODB), Liberty lists from $(CLOCK_SETTINGS), clock wire RC from flow/cts_wire_rc.tcl"
	@KMTT_ODB=$(CLOCK_ODB) KMTT_REPORT=$(CLOCK_REPORT) $(CLOCK_RUN)

# A tag macro behind four delay cells must fail the check
clock_damage = KMTT_ODB=$(CLOCK_ODB) KMTT_BAD_ODB=$(FLOW_CASES)/$(1).odb $(CLOCK_OPENROAD) $(CASES)/$(1).tcl > $(FLOW_CASES)/$(1).damage.log 2>&1

clock-check-fail: $(CLOCK_SETTINGS)
	mkdir -p $(FLOW_CASES)
	$(call clock_damage,clock_skewed)
	@$(call expect_fail,clock_skewed,KMTT_ODB=$(FLOW_CASES)/clock_skewed.odb KMTT_REPORT=$(FLOW_CASES)/clock_skewed.txt $(CLOCK_RUN))
