export DESIGN_NAME = quagga_tdc
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
ifneq ($(EDGE_FIFO_DEPTH),)
export VERILOG_TOP_PARAMS = EDGE_FIFO_DEPTH $(EDGE_FIFO_DEPTH)
endif

# two-port sram from the kit
SRAM_NAME = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# synthesis
# map at the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8316.7
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
