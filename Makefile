SHELL := /bin/bash
THREADS ?= 8
export THREADS

RTL_FILES := $(shell python3 scripts/design_files.py rtl)

.PHONY: all lint model bench mutants early ci signoff clean

all: tile-place top-place

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module vwr_top $(RTL_FILES)

model:
	$(MAKE) -C model model

bench:
	signoff run signoff/vwr_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/vwr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants

include flow/flow.mk
include scripts/xsim/rules.mk
include scripts/scan_sim/rules.mk
include scripts/ir/rules.mk
include scripts/clamp_check/rules.mk

ci:
	bash scripts/ci.sh

# flat timing of the routed top, every tile copy with its own wires, one
# session a corner
FLAT_OUT ?= build/flat
.PHONY: flat-timing
flat-timing: $(TILE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	mkdir -p $(FLAT_OUT)
	for corner in ss tt ff; do \
		for mode in func func_iso; do \
			FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT) \
			TILE_NETLIST=$(TILE_BUILD)/final.v TILE_SPEF=$(TILE_BUILD)/final.spef \
			TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
			sta -no_init -exit -threads 4 scripts/flat/flat_timing.tcl > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 \
				|| { tail -n 20 $(FLAT_OUT)/flat_$${mode}_$$corner.log; exit 1; }; \
			cat $(FLAT_OUT)/summary_$${mode}_$$corner.txt; \
		done; \
	done

# both levels to GDS, sign-off of each, and the project's own checks on the
# final netlists; a failed check is reported and the rest still run
# setup misses between spine registers, split between the clock tree and
# the data paths, from a finished sign-off run of the top
SPLIT_RUN ?= build/signoff/vwr_top
.PHONY: timing-split
timing-split:
	SPLIT_RUN=$(SPLIT_RUN) bash -o pipefail -c 'openroad -exit -no_init -threads 2 scripts/timing_split.tcl \
		| grep -v "^  [A-Za-z0-9_]*$$"'

.PHONY: signoff
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*
