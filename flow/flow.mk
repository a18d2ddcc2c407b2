# ============================================================================
# flow.mk : implementation targets, synthesis to GDS
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
FLOW_BUILD    := $(CURDIR)/build/flow
FLOW_RESULTS  := $(FLOW_BUILD)/results/asap7/klamath_mtt/base
FLOW_REPORTS  := $(FLOW_BUILD)/reports/asap7/klamath_mtt/base
FLOOR_ODB     := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
EARLY_OUT     := $(FLOW_BUILD)/early
FLOW_CASES    := $(FLOW_BUILD)/cases
CASES         := tests/cases/flow

# The platform sets DONT_USE_CELLS after the design's settings, so the list
# goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(KMTT_RTL_FILES),KMTT_RTL_FILES='$(KMTT_RTL_FILES)')

OPENROAD_CHECK  = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
CONSTRAINT_RUN  = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints
MODE_SDCS       = constraints/klamath_mtt_func.sdc constraints/klamath_mtt_shift.sdc flow/klamath_mtt_flow.sdc

.PHONY: synth floorplan place cts route finish timing timing-final ci-flow early flow-checks flow-checks-fail flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# Placed timing of both modes, slow and fast corners
timing:
	for mode in func shift; do \
	  KMTT_STAGE=3_place KMTT_MODE=$$mode $(ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_$$mode || exit 1; \
	done

# Routed timing of both modes with the flow's own extraction, to set
# against sign-off's, one session a corner as sign-off times them: with
# both corners loaded, the port delays' reference pins take mixed
# latencies (run 24: hold 0.15 ps below the FF session's).
# TIMING_VARIANT = eco4 reads the ECO's final database instead.
TIMING_VARIANT ?= base

timing-final:
	for mode in func shift; do \
	  for corner in slow fast; do \
	    KMTT_STAGE=6_final KMTT_MODE=$$mode \
	    KMTT_SPEF=$(FLOW_BUILD)/results/asap7/klamath_mtt/$(TIMING_VARIANT)/6_final.spef \
	    $(ORFS) FLOW_VARIANT=$(TIMING_VARIANT) CORNERS=$$corner run \
	      RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner || exit 1; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Own checks on the floorplan and the placed database
# ----------------------------------------------------------------------------
flow-checks:
	for sdc in $(MODE_SDCS); do \
	  release=""; case $$sdc in *shift*) release=scan_en;; esac; \
	  KMTT_ODB=$(PLACED_ODB) KMTT_SDC=$(CURDIR)/$$sdc KMTT_RELEASE=$$release $(CONSTRAINT_RUN) || exit 1; \
	done
	KMTT_ODB=$(FLOOR_ODB) KMTT_STAGE=floorplan KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	KMTT_ODB=$(PLACED_ODB) KMTT_STAGE=place KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl
	KMTT_ODB=$(PLACED_ODB) $(OPENROAD_CHECK) scripts/check_scan.tcl
	KMTT_ODB=$(PLACED_ODB) $(OPENROAD_CHECK) scripts/check_supplies.tcl
	KMTT_ODB=$(PLACED_ODB) KMTT_NETLIST=$(SYNTH_NETLIST) $(OPENROAD_CHECK) scripts/check_macro_views.tcl
	set -o pipefail; KMTT_ODB=$(PLACED_ODB) $(OPENROAD_CHECK) scripts/count_cells.tcl | tee $(FLOW_REPORTS)/3_place_cells.txt

ci-flow: place
	$(MAKE) --no-print-directory flow-checks

# Each check is shown failing on its bad case, a damaged copy of the
# placed database or a bad file under tests/cases/flow.
expect_fail = if $(2) > $(FLOW_CASES)/$(1).log 2>&1; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  else \
    echo "$(1): failed as it should:"; grep -h -m 3 -E "fail|FAIL" $(FLOW_CASES)/$(1).log; \
  fi

damage = KMTT_ODB=$(PLACED_ODB) KMTT_BAD_ODB=$(FLOW_CASES)/$(1).odb $(OPENROAD_CHECK) $(CASES)/$(1).tcl > $(FLOW_CASES)/$(1).damage.log 2>&1

flow-checks-fail:
	mkdir -p $(FLOW_CASES)
	for name in macro_rotated pin_wrong_side port_buffer_far keepout_intruder utilization_off chains_joined supply_unconnected slvt_over macro_256x256; do \
	  $(call damage,$$name) || exit 1; \
	done
	@$(call expect_fail,macro_rotated,KMTT_ODB=$(FLOW_CASES)/macro_rotated.odb KMTT_STAGE=place KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl)
	@$(call expect_fail,pin_wrong_side,KMTT_ODB=$(FLOW_CASES)/pin_wrong_side.odb KMTT_STAGE=place KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl)
	@$(call expect_fail,port_buffer_far,KMTT_ODB=$(FLOW_CASES)/port_buffer_far.odb KMTT_STAGE=place KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl)
	@$(call expect_fail,keepout_intruder,KMTT_ODB=$(FLOW_CASES)/keepout_intruder.odb KMTT_STAGE=place KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl)
	@$(call expect_fail,utilization_off,KMTT_ODB=$(FLOW_CASES)/utilization_off.odb KMTT_STAGE=floorplan KMTT_CONFIG=flow/config.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl)
	@$(call expect_fail,signal_layers,KMTT_ODB=$(PLACED_ODB) KMTT_STAGE=place KMTT_CONFIG=$(CASES)/config_m9.mk $(OPENROAD_CHECK) scripts/check_floorplan.tcl)
	@$(call expect_fail,chains_joined,KMTT_ODB=$(FLOW_CASES)/chains_joined.odb $(OPENROAD_CHECK) scripts/check_scan.tcl)
	@$(call expect_fail,supply_unconnected,KMTT_ODB=$(FLOW_CASES)/supply_unconnected.odb $(OPENROAD_CHECK) scripts/check_supplies.tcl)
	@$(call expect_fail,slvt_over,KMTT_ODB=$(FLOW_CASES)/slvt_over.odb $(OPENROAD_CHECK) scripts/count_cells.tcl)
	@$(call expect_fail,macro_256x256_layout,KMTT_ODB=$(FLOW_CASES)/macro_256x256.odb KMTT_NETLIST=$(SYNTH_NETLIST) $(OPENROAD_CHECK) scripts/check_macro_views.tcl)
	@$(call expect_fail,macro_256x256_netlist,KMTT_ODB=$(PLACED_ODB) KMTT_NETLIST=$(CASES)/netlist_256x256.v $(OPENROAD_CHECK) scripts/check_macro_views.tcl)
	@$(call expect_fail,macro_256x256_final_netlist,KMTT_ODB=$(PLACED_ODB) KMTT_NETLIST=$(CASES)/netlist_final_256x256.v $(OPENROAD_CHECK) scripts/check_macro_views.tcl)
	@$(call expect_fail,unmatched_port,KMTT_ODB=$(PLACED_ODB) KMTT_SDC=$(CURDIR)/$(CASES)/unmatched_port.sdc $(CONSTRAINT_RUN))
	@$(call expect_fail,unconstrained_outputs,KMTT_ODB=$(PLACED_ODB) KMTT_SDC=$(CURDIR)/$(CASES)/unconstrained_outputs.sdc $(CONSTRAINT_RUN))

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------
early:
	test -f $(PLACED_ODB)
	signoff run signoff/klamath_mtt.toml --early $(PLACED_ODB) --out $(EARLY_OUT)

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
