# ============================================================================
# eco.mk : repair rounds on the routed block, one flow variant a round
# ============================================================================

# Four rounds. Round eco starts from the base flow's routed database and
# splits clock nets with slow routed wires. Round eco2 starts from round
# eco's database and balances the clock tree. Round eco3 starts from round
# eco2's database and repairs slew, setup and hold. Round eco4 starts from
# round eco3's database and splits clock leaves whose flops still see a
# clock-pin slew over the limit. The clock rounds change
# no data path and the repair round no clock net, so the repair times every
# clock net on its routed wires (run 20: a clock leaf that round eco2 split
# in the same session as its hold repair reached its flops 29.5 ps later
# than the repair saw, and sign-off found a hold miss).
ECO_ROOT        := $(FLOW_BUILD)/results/asap7/klamath_mtt
ECO_FROM_eco    := base
ECO_FROM_eco2   := eco
ECO_FROM_eco3   := eco2
ECO_FROM_eco4   := eco3
ECO_STEPS_eco   := split
ECO_STEPS_eco2  := balance
ECO_STEPS_eco3  := repair
ECO_STEPS_eco4  := slew
# Repair margins in ps, for the wire of the nets that the repair creates or
# reconnects, which it times without wire: run 13's round read +5.2 ps of
# setup and +5 ps of hold where sign-off then read -7.2 ps and -4.4 ps.
ECO_MARGINS_eco  :=
ECO_MARGINS_eco2 :=
ECO_MARGINS_eco3 := KMTT_ECO_SETUP_MARGIN=15 KMTT_ECO_HOLD_MARGIN=12
ECO_MARGINS_eco4 :=
ECO_SCRIPTS     := flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl
ECO_ATTEMPTS    := 3
ECO_LOGS        := $(FLOW_BUILD)/logs/asap7/klamath_mtt

# Sign-off's extraction of a round's starting database. By default a
# slack run of its own makes it; the whole sign-off run's folder of that
# database serves as well (ECO_PARASITICS).
ECO_PARASITICS ?=

.PHONY: eco eco2 eco3 eco4

eco: finish
	$(MAKE) --no-print-directory $(ECO_ROOT)/eco/6_final.gds

eco2: eco
	$(MAKE) --no-print-directory $(ECO_ROOT)/eco2/6_final.gds

eco3: eco2
	$(MAKE) --no-print-directory $(ECO_ROOT)/eco3/6_final.gds

eco4: eco3
	$(MAKE) --no-print-directory $(ECO_ROOT)/eco4/6_final.gds

# A round follows its starting database, not that database's GDS, which
# the flow's finish step may stream again without a change.
# The starting database and placement SDC are copied into the round's
# variant with sign-off's parasitics of that database (its slack run
# fails on the misses that the round is for, so only its SPEF is judged),
# repaired by flow/eco.tcl, then given the flow's final report and GDS.
define eco_round
$(ECO_ROOT)/$(1)/6_final.gds: $(ECO_ROOT)/$(ECO_FROM_$(1))/6_final.odb $(ECO_SCRIPTS)
	mkdir -p $(ECO_ROOT)/$(1)
	if [ -z "$(ECO_PARASITICS)" ]; then \
	  signoff run $(CONFIG) -D results=$(ECO_ROOT)/$(ECO_FROM_$(1)) --only slack --out $(BUILD)/signoff/$(1)_base || true; \
	fi
	test $(or $(ECO_PARASITICS),$(BUILD)/signoff/$(1)_base/parasitics)/SS.spef -nt $(ECO_ROOT)/$(ECO_FROM_$(1))/6_final.odb
	test $(or $(ECO_PARASITICS),$(BUILD)/signoff/$(1)_base/parasitics)/FF.spef -nt $(ECO_ROOT)/$(ECO_FROM_$(1))/6_final.odb
	cp $(or $(ECO_PARASITICS),$(BUILD)/signoff/$(1)_base/parasitics)/SS.spef $(ECO_ROOT)/$(1)/6_0_base_slow.spef
	cp $(or $(ECO_PARASITICS),$(BUILD)/signoff/$(1)_base/parasitics)/FF.spef $(ECO_ROOT)/$(1)/6_0_base_fast.spef
	cp $(ECO_ROOT)/$(ECO_FROM_$(1))/6_final.odb $(ECO_ROOT)/$(1)/6_0_base.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(ECO_ROOT)/$(1)/6_0_base.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_ROOT)/$(1)/1_2_yosys.v
	rm -f $(ECO_ROOT)/$(1)/6_1_fill.odb
	KMTT_ECO_STEPS=$(ECO_STEPS_$(1)) $(ECO_MARGINS_$(1)) $(ORFS) FLOW_VARIANT=$(1) run \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(MAKE) --no-print-directory ECO_ROUND=$(1) eco-route
	$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

# Detailed route of a round, from its legalized database. An attempt that
# stops on a pin without an access point (DRT-1231) adds that pin to the
# round's list, and the next attempt routes its net again as well. The
# list stays in the round's folder, so a later run of the same round
# routes those nets again from its first attempt.
.PHONY: eco-route
eco-route:
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  log=$(ECO_LOGS)/$(ECO_ROUND)/6_0_eco_route_$$attempt.log; \
	  $(ORFS) FLOW_VARIANT=$(ECO_ROUND) run \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt && exit 0; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log | head -1); \
	  if [ -z "$$pin" ]; then echo "eco-route: attempt $$attempt failed without DRT-1231"; exit 1; fi; \
	  echo "eco-route: attempt $$attempt stopped at $$pin"; \
	  printf '%s\n' "$$pin" >> $(ECO_ROOT)/$(ECO_ROUND)/6_0_eco_pins.txt; \
	done; \
	echo "eco-route: no route after $(ECO_ATTEMPTS) attempts"; exit 1

$(eval $(call eco_round,eco))
$(eval $(call eco_round,eco2))
$(eval $(call eco_round,eco3))
$(eval $(call eco_round,eco4))
