# isoe stages from floorplan to global placement, included from the project root

STAGES_MAKEFILE := $(lastword $(MAKEFILE_LIST))
ifndef SYNTH_MAKEFILE
include $(dir $(STAGES_MAKEFILE))synth.mk
endif

FLOW_DIR ?= build/flow
THREADS ?= 8
NETLIST := $(SYNTH_DIR)/isoe.v

# Settings
# Signals route on M2 to M7, and M8 and M9 carry only the supply.
MIN_SIGNAL_LAYER := M2
MAX_SIGNAL_LAYER := M7
# Keep-out around each macro in um, eight rows
MACRO_HALO := 2.16
# Setup margin in ps for repair at placement, which times with ideal clocks and the clock-gate
# latency model of flow/gate_latency.tcl. It covers the clock derate that ideal clocks leave out,
# the skew aim and the estimation error of a long high-fanout net (Guanaco-ISOE specification,
# section Stage setup margins).
PLACE_SETUP_MARGIN := 140

STAGE_SETTINGS := FLOW_DIR=$(FLOW_DIR) NETLIST=$(NETLIST) THREADS=$(THREADS) \
  MIN_SIGNAL_LAYER=$(MIN_SIGNAL_LAYER) MAX_SIGNAL_LAYER=$(MAX_SIGNAL_LAYER) MACRO_HALO=$(MACRO_HALO) \
  PLACE_SETUP_MARGIN=$(PLACE_SETUP_MARGIN)
STAGE_ENV := TMPDIR=/tmp $(STAGE_SETTINGS)
GATE_LATENCY_INPUTS := flow/gate_latency.tcl flow/gate_latency_fit.tcl
STAGE_INPUTS := $(STAGES_MAKEFILE) flow/common.tcl $(FLOW_SDC) $(TECH_DIR)/views.tcl $(TECH_DIR)/rc.tcl \
  $(addprefix $(TECH_DIR)/,dont_use.txt clock_buffers.txt clock_inverters.txt hold_cells.txt \
  tie_cells.txt filler_cells.txt tap_cell.txt)

.PHONY: floorplan scan_swap pdn place place-global check-floorplan check-floorplan-damaged check-constraints check-constraints-damaged check-scan-enable check-scan-enable-damaged early

# Content stamps
# As in synthesis, a stage reruns only when the content of its inputs, its settings or the
# tool changes. The settings count because a different thread count gives another placement.
define stage_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo $(STAGE_SETTINGS); openroad -version; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

define run_stage
rm -f $@
$(STAGE_ENV) openroad -no_init -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
  || { tail -30 $(FLOW_DIR)/$(1).log; exit 1; }
grep '^$(1):' $(FLOW_DIR)/$(1).log
endef

# Floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call stage_stamp,$(NETLIST) flow/floorplan.tcl $(STAGE_INPUTS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call run_stage,floorplan)

# Scan flops
scan_swap: $(FLOW_DIR)/scan_swap.odb

$(FLOW_DIR)/scan_swap.sha256: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stage_stamp,$(FLOW_DIR)/floorplan.odb $(NETLIST) flow/scan_swap.tcl $(STAGE_INPUTS))

$(FLOW_DIR)/scan_swap.odb: $(FLOW_DIR)/scan_swap.sha256
	$(call run_stage,scan_swap)

# Power grid
pdn: $(FLOW_DIR)/pdn.odb

$(FLOW_DIR)/pdn.sha256: $(FLOW_DIR)/scan_swap.odb FORCE
	$(call stage_stamp,$(FLOW_DIR)/scan_swap.odb flow/pdn.tcl $(STAGE_INPUTS))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.sha256
	$(call run_stage,pdn)

# Placement
place: $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/pdn.odb FORCE
	$(call stage_stamp,$(FLOW_DIR)/pdn.odb flow/place.tcl $(GATE_LATENCY_INPUTS) $(STAGE_INPUTS))

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha256
	$(call run_stage,place)

# Global placement alone, for the landing checks
place-global: $(FLOW_DIR)/place_global.odb

$(FLOW_DIR)/place_global.sha256: $(FLOW_DIR)/pdn.odb FORCE
	$(call stage_stamp,$(FLOW_DIR)/pdn.odb flow/place.tcl $(GATE_LATENCY_INPUTS) $(STAGE_INPUTS))

$(FLOW_DIR)/place_global.odb: $(FLOW_DIR)/place_global.sha256
	rm -f $@
	$(STAGE_ENV) PLACE_UNTIL=global openroad -no_init -exit flow/place.tcl > $(FLOW_DIR)/place_global.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/place_global.log; exit 1; }
	grep '^place:' $(FLOW_DIR)/place_global.log

# The GUI draws offscreen, since the machine has no display. A script error would leave the
# GUI waiting, hence the time limit.
$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb
	rm -f $@
	$(STAGE_ENV) PLACE_PICTURE=$@ QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui -exit \
	  flow/place.tcl > $(FLOW_DIR)/place_picture.log 2>&1 || { tail -20 $(FLOW_DIR)/place_picture.log; exit 1; }
	test -s $@

# Checks
# They read the placed database, or CHECK_DB, which CI points at the global placement.
CHECK_DB ?= $(FLOW_DIR)/place.odb

check-floorplan: $(CHECK_DB)
	$(STAGE_ENV) DATABASE=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 \
	  || { grep -v '^check_floorplan: pass' $(FLOW_DIR)/check_floorplan.log | tail -40; exit 1; }
	grep '^check_floorplan:' $(FLOW_DIR)/check_floorplan.log

# The check must fail on a copy with one pin on the wrong edge and one macro turned.
check-floorplan-damaged: $(CHECK_DB)
	if $(STAGE_ENV) DATABASE=$(CHECK_DB) DAMAGE=1 openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan_damaged.log 2>&1; then \
	  echo "check-floorplan-damaged: the check passed a damaged copy"; exit 1; fi
	grep '^check_floorplan: FAIL\|violations$$' $(FLOW_DIR)/check_floorplan_damaged.log
	grep -q '^check_floorplan: FAIL pin cmd_data\[0\] is on the east edge' $(FLOW_DIR)/check_floorplan_damaged.log
	grep -q '^check_floorplan: FAIL macro .* is in R180' $(FLOW_DIR)/check_floorplan_damaged.log
	grep -q '^check_floorplan: FAIL integration notes give a die of 168.912 x 267.840 um' $(FLOW_DIR)/check_floorplan_damaged.log

early: $(CHECK_DB)
	signoff run signoff/isoe.toml --early $(CHECK_DB) --out $(FLOW_DIR)/early

# Shift-mode constraints on the placed database: every SE pin must be timed from scan_en
check-scan-enable: $(CHECK_DB)
	$(STAGE_ENV) DATABASE=$(CHECK_DB) openroad -no_init -exit scripts/check_scan_enable.tcl > $(FLOW_DIR)/check_scan_enable.log 2>&1 \
	  || { grep '^check_scan_enable:' $(FLOW_DIR)/check_scan_enable.log | tail -20; exit 1; }
	grep '^check_scan_enable:' $(FLOW_DIR)/check_scan_enable.log

# The check must fail with scan_en held at 1, and with the hold exception between the clocks
# starting at clk.
check-scan-enable-damaged: $(CHECK_DB)
	if $(STAGE_ENV) DATABASE=$(CHECK_DB) DAMAGE=1 openroad -no_init -exit scripts/check_scan_enable.tcl \
	  > $(FLOW_DIR)/check_scan_enable_damaged.log 2>&1; then \
	  echo "check-scan-enable-damaged: the check passed a damaged copy"; exit 1; fi
	grep '^check_scan_enable: FAIL .* not timed and .* in shift mode$$' $(FLOW_DIR)/check_scan_enable_damaged.log
	if $(STAGE_ENV) DATABASE=$(CHECK_DB) DAMAGE=hold openroad -no_init -exit scripts/check_scan_enable.tcl \
	  > $(FLOW_DIR)/check_scan_enable_hold.log 2>&1; then \
	  echo "check-scan-enable-damaged: the check passed a copy without the pclk hold checks"; exit 1; fi
	grep '^check_scan_enable: FAIL .* has no hold check in shift mode' $(FLOW_DIR)/check_scan_enable_hold.log

# Flow constraints on the placed database: names that match nothing and untimed endpoints fail
check-constraints: $(CHECK_DB)
	$(STAGE_ENV) DATABASE=$(CHECK_DB) openroad -no_init -exit scripts/check_constraints.tcl > $(FLOW_DIR)/check_constraints.log 2>&1 \
	  || { grep '^check_constraints:' $(FLOW_DIR)/check_constraints.log | tail -40; exit 1; }
	grep '^check_constraints:' $(FLOW_DIR)/check_constraints.log

check-constraints-damaged: $(CHECK_DB)
	if $(STAGE_ENV) DATABASE=$(CHECK_DB) DAMAGE=1 openroad -no_init -exit scripts/check_constraints.tcl \
	  > $(FLOW_DIR)/check_constraints_damaged.log 2>&1; then \
	  echo "check-constraints-damaged: the check passed a damaged copy"; exit 1; fi
	grep -q "^check_constraints: FAIL constraint message: .*cmd_no_such_port' not found" $(FLOW_DIR)/check_constraints_damaged.log
	grep '^check_constraints: .*violations' $(FLOW_DIR)/check_constraints_damaged.log
