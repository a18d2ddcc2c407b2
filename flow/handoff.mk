# ============================================================================
# handoff.mk : hand-off views for chip integration
# ============================================================================

FLOW_HOME       ?= /opt/orfs/flow
HANDOFF_ODB     ?= build/flow/results/asap7/klamath_mtt/eco4/6_final.odb
HANDOFF_GDS     ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_CORES   ?= 4
HANDOFF_BUILD   := $(CURDIR)/build/handoff
HANDOFF_VIEWS   := $(HANDOFF_BUILD)/views
HANDOFF_LOGS    := $(HANDOFF_BUILD)/logs
HANDOFF_CASES   := $(HANDOFF_BUILD)/cases
HANDOFF_DB      := $(HANDOFF_BUILD)/db/klamath_mtt.odb
HANDOFF_ENV     := $(HANDOFF_BUILD)/platform.sh
HANDOFF_CORNERS := ss tt ff
HANDOFF_RC      := nominal
HANDOFF_MODES   := func shift

# Only the routed database comes with a GDS, and must.
HANDOFF_ROUTED  := $(filter 6_final.odb,$(notdir $(HANDOFF_ODB)))

HANDOFF_FILES := \
  $(if $(HANDOFF_ROUTED),klamath_mtt.gds) \
  klamath_mtt.lef \
  klamath_mtt.v \
  klamath_mtt_$(HANDOFF_RC).spef \
  $(foreach mode,$(HANDOFF_MODES),klamath_mtt_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),klamath_mtt_$(corner).lib) \
  klamath_mtt_pins.csv

HANDOFF_SPEF := $(HANDOFF_VIEWS)/klamath_mtt_$(HANDOFF_RC).spef
HANDOFF_SDCS := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# One timed OpenROAD session with the platform's settings
handoff_run = @echo "handoff: $(1)"; \
  mkdir -p $(HANDOFF_VIEWS) $(HANDOFF_LOGS) $(HANDOFF_BUILD)/scratch; \
  . $(HANDOFF_ENV) && \
  KMTT_ROOT=$(CURDIR) KMTT_ODB=$(HANDOFF_DB) KMTT_VIEWS=$(HANDOFF_VIEWS) \
  KMTT_SCRATCH=$(HANDOFF_BUILD)/scratch KMTT_SPEF=$(HANDOFF_SPEF) \
  KMTT_RC_CORNER=$(HANDOFF_RC) KMTT_ROUTED=$(if $(HANDOFF_ROUTED),1,0) $(3) \
  /usr/bin/time -f "$(1): %e s, %M kB" -o $(HANDOFF_LOGS)/$(1).time \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_CORES) $(2) \
    > $(HANDOFF_LOGS)/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

.PHONY: handoff handoff-check handoff-check-fail handoff-model-check handoff-model-check-fail handoff-clean FORCE

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff: $(addprefix $(HANDOFF_VIEWS)/,$(HANDOFF_FILES))
	@cat $(HANDOFF_LOGS)/*.time
	@ls -l $(HANDOFF_VIEWS)

# Library lists and extraction rules, as the flow's settings give them
$(HANDOFF_ENV): flow/config.mk
	@echo "handoff: platform settings"
	@mkdir -p $(@D)
	@set -o pipefail; \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(HANDOFF_BUILD)/orfs \
	  print-PLATFORM_DIR print-RCX_RULES print-ADDITIONAL_LIBS \
	  print-WC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES \
	| sed -n -E 's/^([A-Z_]+): (.*)$$/export \1="\2"/p' > $@.new
	@test $$(grep -c '^export' $@.new) -eq 6
	@mv $@.new $@

# The database is copied only when it differs, so that the views follow it.
# A new database clears the views, so that none of the old set remains.
$(HANDOFF_DB): FORCE
	@test -f $(HANDOFF_ODB) || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_ODB) $@ || { echo "handoff: database $(HANDOFF_ODB)"; rm -rf $(HANDOFF_VIEWS); cp $(HANDOFF_ODB) $@; }

$(HANDOFF_VIEWS)/klamath_mtt.gds: $(HANDOFF_DB) FORCE
	@test -f $(HANDOFF_GDS) || { echo "handoff: the routed database has no GDS $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_GDS) $@ || { echo "handoff: gds"; cp $(HANDOFF_GDS) $@; }

$(HANDOFF_VIEWS)/klamath_mtt.lef: $(HANDOFF_DB) $(HANDOFF_ENV) flow/handoff_lef.tcl
	$(call handoff_run,lef,flow/handoff_lef.tcl)

$(HANDOFF_VIEWS)/klamath_mtt.v: $(HANDOFF_DB) $(HANDOFF_ENV) flow/handoff_netlist.tcl
	$(call handoff_run,netlist,flow/handoff_netlist.tcl)

$(HANDOFF_VIEWS)/klamath_mtt_pins.csv: $(HANDOFF_DB) $(HANDOFF_ENV) flow/handoff_pins.tcl
	$(call handoff_run,pins,flow/handoff_pins.tcl)

$(HANDOFF_SPEF): $(HANDOFF_DB) $(HANDOFF_ENV) flow/handoff_spef.tcl
	$(call handoff_run,spef,flow/handoff_spef.tcl)

$(HANDOFF_VIEWS)/klamath_mtt_%.sdc: $(HANDOFF_SPEF) flow/handoff_sdc.tcl flow/handoff_load.tcl $(HANDOFF_SDCS)
	$(call handoff_run,sdc_$*,flow/handoff_sdc.tcl,KMTT_MODE=$* KMTT_CORNERS='$(HANDOFF_CORNERS)')

# One session a corner: with several corners loaded, every model gets the
# slow corner's clock-to-output.
$(HANDOFF_VIEWS)/klamath_mtt_%.lib: $(HANDOFF_SPEF) flow/handoff_liberty.tcl flow/handoff_load.tcl $(HANDOFF_SDCS)
	$(call handoff_run,lib_$*,flow/handoff_liberty.tcl,KMTT_CORNERS=$*)

# ----------------------------------------------------------------------------
# Own check of the views
# ----------------------------------------------------------------------------
handoff-check:
	KMTT_VIEWS=$(HANDOFF_VIEWS) KMTT_FILES='$(HANDOFF_FILES)' tclsh scripts/check_handoff.tcl

# Each bad case links the good views and damages one of them.
handoff_case = rm -rf $(HANDOFF_CASES)/$(1) && mkdir -p $(HANDOFF_CASES)/$(1) && \
  for file in $(HANDOFF_FILES); do ln -s $(HANDOFF_VIEWS)/$$file $(HANDOFF_CASES)/$(1)/$$file; done && \
  KMTT_VIEWS=$(HANDOFF_CASES)/$(1) tclsh tests/cases/flow/handoff_$(1).tcl && \
  if KMTT_VIEWS=$(HANDOFF_CASES)/$(1) KMTT_FILES='$(HANDOFF_FILES)' tclsh scripts/check_handoff.tcl \
      > $(HANDOFF_CASES)/$(1).log 2>&1; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  else \
    echo "$(1): failed as it should:"; grep -h -m 3 -E "fail|FAIL" $(HANDOFF_CASES)/$(1).log; \
  fi

handoff-check-fail:
	@$(call handoff_case,spef_empty)
	@$(call handoff_case,lef_pin_removed)
	@$(call handoff_case,lef_pin_wrong_edge)
	@$(call handoff_case,lib_ring_clk_data)

# Each corner's timing model against the block's own timing of the same
# paths (scripts/check_liberty_model.tcl), in a session that loads that
# corner alone. Outputs are checked at the table's first load and at its
# fourth (11.52 fF), above the 8 fF that the constraints give.
HANDOFF_MODEL_LOADS := 0 3

handoff_model_run = . $(HANDOFF_ENV) && KMTT_ROOT=$(CURDIR) KMTT_ODB=$(HANDOFF_DB) \
  KMTT_SPEF=$(HANDOFF_SPEF) KMTT_LIB=$(1)/klamath_mtt_$(3).lib KMTT_MODEL_CORNER=$(3) \
  KMTT_LOAD_INDEX=$(2) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_CORES) scripts/check_liberty_model.tcl

handoff-model-check:
	status=0; for corner in $(HANDOFF_CORNERS); do for index in $(HANDOFF_MODEL_LOADS); do \
	  set -o pipefail; ( $(call handoff_model_run,$(HANDOFF_VIEWS),$$index,$$corner) ) 2>&1 | grep -v -E '^\[WARNING|^read_' \
	    > $(HANDOFF_LOGS)/model_check_$${corner}_$$index.log || status=1; \
	  tail -n 1 $(HANDOFF_LOGS)/model_check_$${corner}_$$index.log | sed "s/^/$$corner, load index $$index: /"; \
	done; done; exit $$status

# The bad cases must be flagged on the damaged arcs themselves, since the
# good views may fail on other arcs.
# model_setup_shifted: one SS setup arc made 50 ps too small.
# model_ff_two_corners: the FF model written in a session that also loads
# SS, which gives it the slow corner's clock-to-output.
handoff-model-check-fail:
	rm -rf $(HANDOFF_CASES)/model_setup_shifted && mkdir -p $(HANDOFF_CASES)/model_setup_shifted
	for file in $(HANDOFF_FILES); do ln -s $(HANDOFF_VIEWS)/$$file $(HANDOFF_CASES)/model_setup_shifted/$$file; done
	KMTT_VIEWS=$(HANDOFF_CASES)/model_setup_shifted tclsh tests/cases/flow/handoff_model_setup_shifted.tcl
	if $(call handoff_model_run,$(HANDOFF_CASES)/model_setup_shifted,0,ss) > $(HANDOFF_CASES)/model_setup_shifted.log 2>&1; then \
	  echo "model_setup_shifted: the check passed a bad input"; exit 1; \
	fi
	grep -E '^tx_rsp_ready +setup to clk .*FAIL' $(HANDOFF_CASES)/model_setup_shifted.log || \
	  { echo "model_setup_shifted: the damaged arc was not flagged"; exit 1; }
	@echo "model_setup_shifted: failed as it should, on the damaged arc"
	rm -rf $(HANDOFF_CASES)/model_ff_two_corners && mkdir -p $(HANDOFF_CASES)/model_ff_two_corners
	$(call handoff_run,model_ff_two_corners,tests/cases/flow/handoff_model_ff_two_corners.tcl,KMTT_CORNERS='ss ff' KMTT_CASE_LIB=$(HANDOFF_CASES)/model_ff_two_corners/klamath_mtt_ff.lib)
	if $(call handoff_model_run,$(HANDOFF_CASES)/model_ff_two_corners,0,ff) > $(HANDOFF_CASES)/model_ff_two_corners.log 2>&1; then \
	  echo "model_ff_two_corners: the check passed a bad input"; exit 1; \
	fi
	grep -E '^tx_rsp_valid +clk to tx_rsp_valid, rise .*FAIL' $(HANDOFF_CASES)/model_ff_two_corners.log || \
	  { echo "model_ff_two_corners: the slow clock-to-output was not flagged"; exit 1; }
	@echo "model_ff_two_corners: failed as it should, on its clock-to-output arcs"

handoff-clean:
	rm -rf $(HANDOFF_VIEWS) $(HANDOFF_BUILD)/db $(HANDOFF_LOGS) $(HANDOFF_CASES) \
	  $(HANDOFF_BUILD)/orfs $(HANDOFF_BUILD)/scratch $(HANDOFF_ENV)
