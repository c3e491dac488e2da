# Guanaco-ISOE build: RTL checks, synthesis, the project's own Tcl stages and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all ci lint unit model signoff-function early check-floorplan clean

all: place

# the landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# unit testbenches
unit:
	bash tests/unit/run_all.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module isoe $(shell python3 scripts/rtl_files.py)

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
