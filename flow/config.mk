# ORFS synthesis settings for gauge_drt; the Makefile passes the file list, the SDC and the cells to avoid
export DESIGN_NAME = gauge_drt
export DESIGN_NICKNAME = gauge_drt
export PLATFORM = asap7

# Slow corner, LVT first
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Keep every module, so that each cell carries its unit's instance name
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Delay mapping: no stock adder map, ABC's delay script only once at the end.
# On this kit at 20,000 cells and more, the stock full and half adders with
# RVT first left paths about 160 ps long (signoff help closing, asap7).
# scripts/slvt_share.tcl holds SLVT to its 35% limit.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Way macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
