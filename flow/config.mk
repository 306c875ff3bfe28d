# ORFS settings for tailwind_rve on ASAP7

export PLATFORM = asap7
export DESIGN_NAME = tailwind_rve
export DESIGN_NICKNAME = tailwind_rve

# Design sources and constraints
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc

# Up to placement the flow reads func.sdc with scan_en free. Sign-off holds
# scan_en in each mode by case analysis.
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

# Placement
# Chains are stitched by location once the cells have their global places,
# so that resizing buffers the long scan nets and legalization takes in the
# lockup latches.
export POST_GLOBAL_PLACE_TCL = scripts/scan_stitch.tcl

# Clock tree
export LAYER_PARASITICS_FILE = flow/wire_rc.tcl
export PRE_CTS_TCL = flow/pre_cts.tcl
# The trees start at the root nets that flow/pre_cts.tcl puts behind one
# buffer at each clock pin. Gated nets get no tree of their own, because each
# gate clone drives its registers directly, and the gates are clustered like
# registers so that both reach their sinks at the same level. Buffers every
# 50 um along the tree's wires shorten its long branches, such as one of
# 120 um over the write engine's SRAMs that clocked eight leaves 112 ps late.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-distance_between_buffers 50 \
	-sink_clustering_size 24 -sink_clustering_max_diameter 60 \
	-macro_clustering_size 24 -macro_clustering_max_diameter 60 \
	-clk_nets {core_clk_root host_clk_root ring_clk_root}
export POST_CTS_TCL = flow/post_cts.tcl

# Port budgets count from the built tree, so timing is repaired only after
# flow/post_cts.tcl has read the constraints again, from then on with the
# shift clock beside the functional ones. ORFS unsets SDC_FILE after
# synthesis, hence a name of our own for it.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = constraints/flow.sdc

# Timing repair, after the tree and at global routing
export HOLD_SLACK_MARGIN = 10

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
