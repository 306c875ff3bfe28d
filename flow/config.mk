# ORFS settings for tailwind_rve on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = tailwind_rve
export DESIGN_NICKNAME = tailwind_rve

# Design sources and constraints
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc

# The flow reads func.sdc with scan_en free, so that shift paths get hold
# repair too. Sign-off holds scan_en in each mode by case analysis.
export SCAN_EN_FREE = 1

# SRAM and register file views from the platform
MACRO_NAMES = fakeram_256x128 fakeregfile_32x46 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries and corners
# LVT gives the flops and clock buffers. RVT and SLVT stay available to the
# resizer, and the SLVT share is checked against the specification's 32%.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and the generic ABC pass give slow arithmetic on
# ASAP7 at this size, so both are left out and ABC maps for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export PRE_FLOORPLAN_TCL = scripts/outline.tcl
export FOOTPRINT_TCL = flow/footprint.tcl
export MACRO_PLACEMENT_TCL = scripts/place_macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
