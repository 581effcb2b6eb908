export PLATFORM = asap7

# THRESHOLD VOLTAGES
# The first flavour gives the flops, clock buffers and tie cells.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS CORNER
export CORNER = WC

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Only the slice's typical timing view reads the typical corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM VIEWS
# Every SRAM has a typical view only, which both timing corners read.
DATA_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
DATA_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TPOSE_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TPOSE_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
TAG_SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
TAG_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
