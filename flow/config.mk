PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fbc_chip
export DESIGN_NICKNAME = fbc_chip
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(shell python3 -c "import json, os, sys; root = sys.argv[2]; print(' '.join(os.path.join(root, name) for name in json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON) $(PROJECT_ROOT))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8680

# LIBRARIES
# The platform loads the pad views only for a design with a footprint script. The pad ring itself
# is built by the flow's own floorplan stage, which sources that script.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/io_ring.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Synthesis maps against the slow corner, where the design is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# Pads are never logic, or ABC takes input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# SYNTHESIS
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1
