# ============================================================================
# Makefile : klamath_mtt build, test, flow and sign-off
# ============================================================================

SHELL   := /bin/bash
TOP     := klamath_mtt
CONFIG  := signoff/$(TOP).toml
BUILD   := build

.PHONY: all lint sim cases test ci signoff-bench signoff-early signoff signoff-own release pictures clean

all: sim

-include tb/bench.mk
-include tb/scan.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/clock.mk
-include flow/handoff.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) $(RTL_FILES) tb/kmtt_upset_pkg.sv tb/models/*.sv

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# The whole build from a clean checkout to the ECO's GDS, the sign-off
# command on that database, then the own checks that it does not make.
FINAL_RESULTS := build/flow/results/asap7/klamath_mtt/eco4
FINAL_ODB     := $(FINAL_RESULTS)/6_final.odb
FULL_OUT      := $(BUILD)/signoff/full

signoff-own:
	$(MAKE) --no-print-directory clock-check CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(basename $(FINAL_ODB)).spef
	$(MAKE) --no-print-directory scan-flush SCAN_ODB=$(FINAL_ODB)
	$(MAKE) --no-print-directory xreset SCAN_ODB=$(FINAL_ODB)
	KMTT_ODB=$(FINAL_ODB) KMTT_NETLIST=$(FINAL_RESULTS)/6_final.v $(OPENROAD_CHECK) scripts/check_macro_views.tcl

signoff: eco4
	status=0; \
	signoff run $(CONFIG) -D results=$(FINAL_RESULTS) --out $(FULL_OUT) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

# The release run on the final database that make signoff left. It does
# not rebuild: run it after make signoff in the same folder.
RELEASE_OUT := $(BUILD)/signoff/release

release:
	test -f $(FINAL_ODB)
	signoff run $(CONFIG) -D results=$(FINAL_RESULTS) --release --out $(RELEASE_OUT)

# Layout and clock tree pictures of the final database (for runs/pictures)
PICTURE_DIR ?= $(BUILD)/pictures
PYTHON_EXE  ?= python3

pictures:
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) scripts/layout_picture.py $(FINAL_RESULTS)/6_final.gds $(PICTURE_DIR)/layout.png
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) KMTT_ODB=$(FINAL_ODB) \
	  KMTT_SPEF=$(basename $(FINAL_ODB)).spef KMTT_PNG=$(PICTURE_DIR)/clock_tree.png \
	  openroad -gui -no_init -no_splash -threads 1 scripts/clock_tree_picture.tcl > $(PICTURE_DIR)/clock_tree.log 2>&1
	test -s $(PICTURE_DIR)/clock_tree.png

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
