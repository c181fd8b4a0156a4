# ---------------------------------------------------------------------------
# config.mk : OpenROAD-flow-scripts synthesis settings for dbf
# ---------------------------------------------------------------------------

# DBF_ROOT, DBF_TOP and DBF_RTL_FILES come from flow/flow.mk

export PLATFORM                = asap7
export DESIGN_NAME             = $(DBF_TOP)
export DESIGN_NICKNAME         = dbf

# Sources
export VERILOG_FILES           = $(DBF_RTL_FILES)
export SDC_FILE                = $(DBF_ROOT)/flow/constraints/dbf.sdc
export SYNTH_HDL_FRONTEND      = slang

# Macros
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corner and threshold voltages
# The first flavour gives the flip-flops and clock buffers.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT

# Mapping
# The stock adder map (FAx1, HAxp5) and the first, generic ABC pass give
# slow arithmetic at this clock, so both are left out.
export ABC_CLOCK_PERIOD_IN_PS  = 952
export ABC_AREA                = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# Hierarchy
# Every module is kept so that cells can be counted per unit.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
