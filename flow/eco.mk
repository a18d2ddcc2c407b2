# ============================================================================
# eco.mk : repair stage on the routed block, eco variant of the flow
# ============================================================================

ECO_RESULTS     := $(FLOW_BUILD)/results/asap7/klamath_mtt/eco
ECO_SIGNOFF     := $(BUILD)/signoff/eco_base

# Sign-off's extraction of the base database. By default a slack run of
# its own makes it; the whole sign-off run's folder serves as well.
ECO_PARASITICS ?= $(ECO_SIGNOFF)/parasitics
ECO_ORFS        = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco

# The base flow's routed database and placement SDC are copied into the
# eco variant with sign-off's parasitics of that database (its slack run
# fails on the misses that the ECO is for, so only its SPEF is judged),
# repaired by flow/eco.tcl, then given the flow's final report and GDS.
eco: finish
	mkdir -p $(ECO_RESULTS)
	if [ "$(ECO_PARASITICS)" = "$(ECO_SIGNOFF)/parasitics" ]; then \
	  signoff run $(CONFIG) --only slack --out $(ECO_SIGNOFF) || true; \
	fi
	test $(ECO_PARASITICS)/SS.spef -nt $(FLOW_RESULTS)/6_final.odb
	test $(ECO_PARASITICS)/FF.spef -nt $(FLOW_RESULTS)/6_final.odb
	cp $(ECO_PARASITICS)/SS.spef $(ECO_RESULTS)/6_0_base_slow.spef
	cp $(ECO_PARASITICS)/FF.spef $(ECO_RESULTS)/6_0_base_fast.spef
	cp $(FLOW_RESULTS)/6_final.odb  $(ECO_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/3_place.sdc  $(ECO_RESULTS)/6_0_base.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v  $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_ORFS) do-6_report do-gds
