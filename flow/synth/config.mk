# ORFS synthesis of isoe

export DESIGN_NAME = isoe
export DESIGN_NICKNAME = isoe
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# RTL
# RTL_FILES comes from flow/synth.mk, which holds the project's only list of sources.
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/isoe_flow.sdc

# Libraries
# Slow corner, LVT first and SLVT second. The first flavour gives the flops and tie cells.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# Macros
# The regfiles and the SRAM have typical Liberty only, and the regfiles have no GDS.
MACROS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Mapping
# Adders are left to the final ABC pass, which maps for delay. The platform's adder map (FAx1,
# HAxp5) is slow at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Hierarchy is kept down to the smallest module, so that cells are counted by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# State machines keep the RTL's encoding
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth/canonicalize.tcl

# Estimation RC for the database step
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/build/tech/rc.tcl
