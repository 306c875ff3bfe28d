# Tailwind-RVE build and checks

SHELL := /bin/bash
CONFIG := signoff/tailwind_rve.toml
SIGNOFF_CORES ?= 8
export TMPDIR ?= /tmp

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

.PHONY: all lint bench mutants coverage ci signoff lock

all: lint bench

lock:
	signoff lock

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDPARAM --top-module tailwind_rve $(RTL) macros/*.sv tb/kit_cells.sv

# testbench on the RTL, through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage
