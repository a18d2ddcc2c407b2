# ============================================================================
# eco.mk : repair stage on the routed block, eco variant of the flow
# ============================================================================

ECO_RESULTS := $(FLOW_BUILD)/results/asap7/klamath_mtt/eco
ECO_ORFS     = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco

# The base flow's routed database, parasitics and placement SDC are copied
# into the eco variant, repaired by flow/eco.tcl, then given the flow's
# final report and GDS.
eco: finish
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb  $(ECO_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_base.spef
	cp $(FLOW_RESULTS)/3_place.sdc  $(ECO_RESULTS)/6_0_base.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v  $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_ORFS) do-6_report do-gds
