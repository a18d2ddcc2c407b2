# ============================================================================
# Makefile : klamath_mtt build, test, flow and sign-off
# ============================================================================

SHELL   := /bin/bash
TOP     := klamath_mtt
CONFIG  := signoff/$(TOP).toml
BUILD   := build

.PHONY: all lint sim cases test ci signoff-bench signoff-early signoff clean

all: sim

-include tb/bench.mk
-include flow/flow.mk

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

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/full

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
