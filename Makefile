# Tailwind-RVE build and checks

SHELL := /bin/bash
CONFIG := signoff/tailwind_rve.toml
SIGNOFF_CORES ?= 8
NUM_CORES ?= 8
export TMPDIR := /tmp

DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench mutants coverage early check-floorplan ci ci-flow signoff lock layout-picture

all: lint bench

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/views.mk

lock:
	signoff lock

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL --top-module tailwind_rve $(DESIGN_FILES) macros/*.sv tb/kit_cells.sv

# testbench on the RTL, through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

# constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

# CI: function checks, then the flow through global placement
ci: bench mutants coverage reset-xcheck ci-flow

ci-flow: early check-floorplan

# whole sign-off from a clean checkout: the flow to GDS, the command, then the project's own scripts
# (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
SIGNOFF_FLAGS ?=

signoff: final
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/tailwind_rve; verdict=$$?; \
	$(MAKE) -k checks; checks=$$?; \
	exit $$((verdict | checks))

# the README's floorplan picture, from the final database without fill
layout-picture: final
	openroad -python -exit scripts/layout_floorplan.py $(ECO_RESULTS)/6_final.odb doc/layout_release_11.png

# the placed design and the flow's settings against the floorplan plan
check-floorplan: place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
