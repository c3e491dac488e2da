# Technology set-up and synthesis of isoe, included from the project root

SYNTH_MAKEFILE := $(lastword $(MAKEFILE_LIST))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_DIR := build/tech
SYNTH_DIR := build/synth
SYNTH_CONFIG := flow/synth/config.mk
FLOW_SDC := constraints/isoe_flow.sdc
THREADS ?= 4

# RTL
# The design's source list, for every tool that reads RTL. The package comes first.
RTL_FILES ?= rtl/isoe_pkg.sv $(filter-out rtl/isoe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Yosys's abc hangs with a long TMPDIR or a dumb terminal.
TOOL_ENV := TMPDIR=/tmp TERM=xterm

.PHONY: tech synth FORCE
FORCE:

# Content stamps
# A stamp is rewritten only when the hashes of its inputs or the tool versions change, so a
# touched file alone doesn't rerun a stage.
define update_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); yosys -V; openroad -version; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

TECH_INPUTS := $(SYNTH_MAKEFILE) flow/tech/make_tech.tcl $(SYNTH_CONFIG) $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/setRC.tcl

$(TECH_DIR)/inputs.sha256: FORCE
	$(call update_stamp,$(TECH_INPUTS))

# Technology set-up
tech: $(TECH_DIR)/views.tcl

$(TECH_DIR)/views.tcl: $(TECH_DIR)/inputs.sha256
	find $(TECH_DIR) -type f ! -name inputs.sha256 -delete
	$(TOOL_ENV) FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(SYNTH_CONFIG) TECH_DIR=$(TECH_DIR) \
	  openroad -no_init -threads 1 -exit flow/tech/make_tech.tcl > $(TECH_DIR)/make_tech.log 2>&1 \
	  || { tail -20 $(TECH_DIR)/make_tech.log; exit 1; }
	grep '^make_tech:' $(TECH_DIR)/make_tech.log

# Synthesis
ORFS_WORK := $(SYNTH_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/isoe/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/isoe/base
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_MAKEFILE) $(SYNTH_CONFIG) flow/synth/canonicalize.tcl $(FLOW_SDC) $(TECH_DIR)/dont_use.txt $(TECH_DIR)/rc.tcl

synth: $(SYNTH_DIR)/isoe.v

$(SYNTH_DIR)/inputs.sha256: $(TECH_DIR)/views.tcl FORCE
	@test -n "$(strip $(RTL_FILES))" || { echo "synth: RTL_FILES is empty"; exit 1; }
	$(call update_stamp,$(SYNTH_INPUTS))

$(SYNTH_DIR)/isoe.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(ORFS_WORK) $@ $(SYNTH_DIR)/1_synth.odb $(SYNTH_DIR)/cells_by_module.txt
	$(TOOL_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(SYNTH_CONFIG)) WORK_HOME=$(abspath $(ORFS_WORK)) \
	  NUM_CORES=$(THREADS) RTL_FILES="$(abspath $(RTL_FILES))" \
	  DONT_USE_CELLS="$$(tr '\n' ' ' < $(TECH_DIR)/dont_use.txt)" synth
	cp $(ORFS_RESULTS)/1_synth.odb $(SYNTH_DIR)/1_synth.odb
	cp $(ORFS_REPORTS)/synth_stat.txt $(SYNTH_DIR)/cells_by_module.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
