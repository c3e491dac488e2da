# Guanaco-ISOE build: RTL checks, synthesis, the project's own Tcl stages and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 8
export TMPDIR := /tmp

.PHONY: all ci signoff lint unit unit-broken bench-builders reset-check reset-check-broken scan-flush scan-flush-broken model signoff-function clean

all: place

# the landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# the whole design to GDS, the signoff command and the project's own checks, outside CI
signoff:
	bash scripts/signoff.sh

# unit testbenches
unit:
	bash tests/unit/run_all.sh

unit-broken:
	bash tests/unit/run_all.sh --broken

# top-level testbench's Data-Out header rate at one, two and three builders
bench-builders:
	THREADS=$(THREADS) bash scripts/bench_builders.sh

# four-state reset simulation of the RTL in Icarus
reset-check:
	bash scripts/reset_check.sh

reset-check-broken:
	bash scripts/reset_check.sh --broken

# scan shift through every chain of the placed netlist
SCAN_NETLIST ?= $(FLOW_DIR)/place.v

scan-flush:
	bash scripts/scan_flush.sh --netlist $(SCAN_NETLIST) --report $(FLOW_DIR)/scan_chains.txt

scan-flush-broken:
	bash scripts/scan_flush.sh --netlist $(SCAN_NETLIST) --report $(FLOW_DIR)/scan_chains.txt --broken cut
	bash scripts/scan_flush.sh --netlist $(SCAN_NETLIST) --report $(FLOW_DIR)/scan_chains.txt --broken swap

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module isoe \
	  $(RTL_FILES) macros/*.v tests/unit/icg_model.v

# protocol models, outside CI
model:
	bash model/run.sh

# sign-off groups that need only the sources
signoff-function:
	signoff run signoff/isoe.toml --only lock,design,bench --out build/signoff-function

clean:
	rm -rf build/*

include flow/synth.mk
include flow/stages.mk
include flow/back.mk

# Hand-off abstract against the M7 bands and metal of the database it was written from
.PHONY: check-lef check-lef-damaged
LEF_DATABASE ?= $(FLOW_DIR)/final.odb

check-lef: $(LEF_DATABASE)
	$(STAGE_ENV) DATABASE=$(LEF_DATABASE) LEF=$(VIEWS_DIR)/isoe.lef openroad -no_init -exit scripts/check_lef.tcl \
	  > $(FLOW_DIR)/check_lef.log 2>&1 || { grep '^check_lef:' $(FLOW_DIR)/check_lef.log | grep -v '^check_lef: pass' | tail -20; exit 1; }
	grep '^check_lef:' $(FLOW_DIR)/check_lef.log

# The check must fail on an abstract written with -bloat_occupied_layers alone.
check-lef-damaged: $(LEF_DATABASE)
	if $(STAGE_ENV) DATABASE=$(LEF_DATABASE) LEF=$(VIEWS_DIR)/isoe.lef DAMAGE=1 openroad -no_init -exit scripts/check_lef.tcl \
	  > $(FLOW_DIR)/check_lef_damaged.log 2>&1; then \
	  echo "check-lef-damaged: the check passed a damaged abstract"; exit 1; fi
	grep '^check_lef: FAIL\|violations$$' $(FLOW_DIR)/check_lef_damaged.log
	grep -q '^check_lef: FAIL M7 OBS .* of band 0 at' $(FLOW_DIR)/check_lef_damaged.log
