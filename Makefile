SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?= --record

upper = $(shell echo $(1) | tr a-z A-Z)

include $(sort $(wildcard mk/*.mk))

.PHONY: help lint ci ci-function ci-flow ci-early ci-floorplan-bad signoff release power-corners test-flow-scripts

help:
	@echo "make model      regenerate the reference model's test cases"
	@echo "make lint       lint the RTL of both levels"
	@echo "make ci         what CI runs: benches, mutants and their proofs, the tile through placement, early checks"
	@echo "make mutant-proofs  proofs that the top's surviving mutants cannot change an output under legal inputs"
	@echo "make signoff    every level from a clean checkout through the sign-off command"
	@echo "make release    the sign-off command's release run on the layouts that make signoff built"
	@echo "make power-corners  the sign-off command's power and drop checks at SS and FF on those layouts"

# the kit's SRAM model and the bench's clock-gate model stand in for the two library cells
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --top-module srf_engine tb/models/lint.vlt $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.sv $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/srf_engine.json"))["files"]))')

# continuous integration
ci:
	$(MAKE) --no-print-directory -j 3 ci-function ci-flow mutant-proofs
	$(MAKE) --no-print-directory ci-early ci-floorplan-bad

ci-function: lint checks-ci test-flow-scripts
	$(SIGNOFF) run signoff/force_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/force_tile.ci
	$(SIGNOFF) run signoff/srf_engine.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/srf_engine.ci

# the DEF wire-end rewrite of the GDS stages against a hand-written case
test-flow-scripts:
	@mkdir -p build/test
	cp tests/cases/flow/def_wire_ends.def build/test/def_wire_ends.def
	python3 flow/common/def_wire_ends.py tests/cases/flow/def_wire_ends.lef build/test/def_wire_ends.def
	diff build/test/def_wire_ends.def tests/cases/flow/def_wire_ends.expected.def

ci-flow: force_tile-ci force_tile-placed

ci-early: force_tile-placed srf_engine-synth
	$(SIGNOFF) run signoff/force_tile.toml --early build/force_tile/3_place.odb -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/srf_engine.toml --early build/srf_engine/1_synth.v -j $(SIGNOFF_JOBS)

# the floorplan check must fail on a database with a moved pin and a cut chain
ci-floorplan-bad: force_tile-placed
	mkdir -p build/force_tile/bad
	if $(MAKE) --no-print-directory force_tile-check FORCE_TILE_BAD=1 > build/force_tile/bad/check.log 2>&1; then \
	  cat build/force_tile/bad/check.log; echo "ci: the floorplan check passed a bad database" >&2; exit 1; fi
	grep '^FAIL ' build/force_tile/bad/check.log
	grep -E 'check_floorplan: [1-9][0-9]* of [0-9]+ checks failed' build/force_tile/bad/check.log

# every level to GDS, then the sign-off command on each, and the project's own scripts on good and bad inputs.
# The tile is built first in a make of its own, so that the top reads the views that it wrote; the tile's sign-off
# then runs beside the top's flow, and the project's checks beside the top's sign-off once the top is built. A
# failing verdict does not stop the steps after it, and fails the whole at the end. The sign-off runs write their
# figures to runs/signoff.csv, against which a release compares them.
signoff:
	status=0; \
	$(MAKE) --no-print-directory force_tile-final || status=1; \
	$(MAKE) --no-print-directory -k -j 2 force_tile-signoff srf_engine-closing || status=1; \
	exit $$status

# The top's sign-off and the checks run as two makes side by side: as two jobs of one make -j 2, the checks' own
# make took both job slots in turn, and the make signoff of 0494b84 started the top's sign-off only once the
# checks had ended, 30 minutes after the top was built.
.PHONY: srf_engine-closing checks-all
srf_engine-closing:
	$(MAKE) --no-print-directory srf_engine-final
	status=0; \
	$(MAKE) --no-print-directory srf_engine-signoff & signoff=$$!; \
	$(MAKE) --no-print-directory checks-all || status=1; \
	wait $$signoff || status=1; \
	exit $$status

checks-all:
	status=0; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory -k checks-bad || status=1; \
	exit $$status

# The top's release run counts the tile's release run, at the same bars, as the tile's own run.
release:
	$(SIGNOFF) run signoff/force_tile.toml --release -j 6 --out build/signoff/force_tile.release
	$(SIGNOFF) run signoff/srf_engine.toml --release -D tile_report=build/signoff/force_tile.release/report.json \
		-j $(SIGNOFF_JOBS) --out build/signoff/srf_engine.release

# The sign-off command's power and static-drop checks on the layouts that make signoff built, at SS and at FF, each
# level in a folder of its own (build/signoff/LEVEL.power_ss, .power_ff). Sign-off judges both at TT. At another
# corner the top adds to each tile instance the power of a tile run at that corner, and takes it only from a run of
# every check, so the tile's run leaves out only record, whose power figure is the TT one. The two corners run side
# by side.
tile_checks_but_record := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen
tile_checks_but_record := $(tile_checks_but_record),placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners
tile_checks_but_record := $(tile_checks_but_record),parasitics,slack,clocks,electrical,sdc,constrained,exceptions
tile_checks_but_record := $(tile_checks_but_record),rebuilt,levels,goals,faults

.PHONY: power-corners power-corner-ss power-corner-ff
power-corners:
	$(MAKE) --no-print-directory -j 2 power-corner-ss power-corner-ff

power-corner-ss power-corner-ff: power-corner-%:
	$(SIGNOFF) run signoff/force_tile.toml -D power_corner=$(call upper,$*) --only $(tile_checks_but_record) -j 4 \
		--out build/signoff/force_tile.power_$*
	$(SIGNOFF) run signoff/srf_engine.toml -D power_corner=$(call upper,$*) \
		-D tile_report=build/signoff/force_tile.power_$*/report.json --only power,ir -j 4 \
		--out build/signoff/srf_engine.power_$*
