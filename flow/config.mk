# =============================================================================
# config.mk : ORFS synthesis settings for sas_beamformer
# =============================================================================

export DESIGN_NAME     = sas_beamformer
export DESIGN_NICKNAME = sas_beamformer
export PLATFORM        = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Sources and parameters
# -----------------------------------------------------------------------------
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')

export VERILOG_FILES      ?= $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_ROOT)/flow/constraints/func.sdc

LANES ?= 2
export VERILOG_TOP_PARAMS  = LANES $(LANES)

# -----------------------------------------------------------------------------
# Work folders
# -----------------------------------------------------------------------------
export WORK_HOME    ?= $(PROJECT_ROOT)/build/flow/orfs
export FLOW_VARIANT ?= base

# -----------------------------------------------------------------------------
# SRAM macros
# -----------------------------------------------------------------------------
# The kit's own views. The flow platform's copies of the single-port views
# give A_DOUT a max_capacitance of 6.4e-14 pF, which stops repair_design.
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_TYP_LIBS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

export CORNERS = slow fast

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# The area script maps for delay on this kit; the stock speed script left
# logic about 1.25 ns slower at 7 ns.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export REMOVE_ABC_BUFFERS     = 1
export SYNTH_HIERARCHICAL    ?= 0
