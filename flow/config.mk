# ============================================================================
# config.mk : synthesis settings for OpenROAD-flow-scripts
# ============================================================================
export DESIGN_NAME        = caliper_img
export DESIGN_NICKNAME    = caliper_img
export PLATFORM           = asap7

export VERILOG_FILES     ?= $(sort $(wildcard $(dir $(DESIGN_CONFIG))../rtl/*.sv))
export SDC_FILE           = $(dir $(DESIGN_CONFIG))../constraints/caliper_img.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Map at the slow corner. The first Vt also gives the flip-flops, ties and
# clock buffers. SLVT is in the list so that its LEF, Liberty and GDS reach
# the database and the stream step, but mapping may not use it (DONT_USE in
# the Makefile), so that SLVT cells come only from timing repair and stay
# well under the 35% share.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) gives slow carry chains here, so adders
# go through ABC with the rest of the logic.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform's area script maps for delay here. With the default script the
# 16 x 8 partial products and the 33-bit image add came out as ripple chains
# and missed by 121 and 202 ps after placement.
export ABC_AREA           = 1

export SKIP_REPORT_METRICS = 1
