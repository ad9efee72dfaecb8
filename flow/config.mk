# ------------------------------------------------------------------
# config.mk - ORFS synthesis settings for albion_ota
# ------------------------------------------------------------------

# ==================================================================
# Design
# ==================================================================
export PROJECT_ROOT     ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export PLATFORM          = asap7
export DESIGN_NAME       = albion_ota
export DESIGN_NICKNAME   = albion_ota

export VERILOG_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/albion_ota_func.sdc

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ==================================================================
# Synthesis
# ==================================================================
# Synthesis maps against the slow corner, at which setup is signed off.
export CORNER                   = WC
export ASAP7_USE_VT             = LVT RVT SLVT
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_HIERARCHICAL       = 1
export SYNTH_MINIMUM_KEEP_SIZE  = 0

# The stock adder map (FAx1, HAxp5) gives slow multipliers on this kit, so adders are left to the logic mapper.
export ADDER_MAP_FILE          :=
export SYNTH_ARGS               = -noabc

export NUM_CORES                = 8
