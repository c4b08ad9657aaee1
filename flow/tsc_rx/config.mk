# Receive partition synthesis

export DESIGN_NAME = tsc_rx
export PLATFORM    = ihp-sg13g2

TSC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     := RM_IHPSG13_1P_512x32_c2_bm_bist

# Sources and constraints
TSC_FILES ?= $(addprefix $(TSC_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TSC_ROOT)/designs/tsc_rx.json))
export VERILOG_FILES = $(TSC_FILES)
export SDC_FILE ?= $(TSC_ROOT)/flow/tsc_rx/synth.sdc
export SYNTH_HDL_FRONTEND = slang

# Node SRAMs
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where setup is judged
export LIB_FILES = $(SLOW_LIB_FILES)

# Mapping
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
