# Flow targets for the top Makefile: ORFS from synthesis to GDS

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
NUM_CORES ?= 8

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 is added because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tailwind_rve/base
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tailwind_rve/eco
FLOW_SOURCES = $(wildcard rtl/*.sv) flow/config.mk constraints/func.sdc
FLOORPLAN_SCRIPTS = flow/footprint.tcl scripts/outline.tcl scripts/keepout.tcl \
	scripts/place_pins.tcl scripts/place_macros.tcl scripts/pdn.tcl

.PHONY: synth floorplan place cts route trunk eco final clean-flow FORCE

# A stage is redone when the content of its own inputs changes, not their
# dates. Each stage depends on a checksum file that is rewritten only when
# the checksum differs.
FLOW_STAMPS = $(FLOW_WORK)/stamps
flow_stamp = mkdir -p $(FLOW_STAMPS); { sha1sum $(1); $(if $(2),echo '$(2)';) } > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_STAMPS)/synth.sha1: FORCE
	@$(call flow_stamp,$(sort $(FLOW_SOURCES)) scripts/scan_replace.tcl flow/scan_replace.tcl)

$(FLOW_STAMPS)/floorplan.sha1: FORCE
	@$(call flow_stamp,$(FLOORPLAN_SCRIPTS))

$(FLOW_STAMPS)/place.sha1: FORCE
	@$(call flow_stamp,scripts/scan_stitch.tcl)

$(FLOW_STAMPS)/cts.sha1: FORCE
	@$(call flow_stamp,flow/wire_rc.tcl flow/pre_cts.tcl flow/clone_gates.tcl flow/post_cts.tcl flow/port_retap.tcl flow/leaf_reparent.tcl flow/branch_move.tcl flow/scan_enable.tcl flow/shift_clock_check.tcl constraints/func.sdc constraints/flow.sdc)

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
trunk: $(ECO_RESULTS)/5_trunk.odb
eco: $(ECO_RESULTS)/5_route.odb
final: $(ECO_RESULTS)/6_final.gds

# The scan flops are swapped in right after synthesis. Swapped later, in a
# session that has read the SDC, the exceptions would lose their pins. The
# later stages run by their do- targets, because ORFS's own dependencies
# would synthesize again without the swap.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha1
	$(ORFS) synth
	SCAN_DB=$@ openroad -no_init -exit flow/scan_replace.tcl
	touch -r $@ $(FLOW_RESULTS)/1_synth.sdc

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha1
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha1
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha1
	$(ORFS) do-cts

# Timing is repaired after the tree, where setup closes. Hold repair at
# global routing took about a second an iteration on incremental routes and
# was still 45 ps short after 20 minutes, so the global-route stage routes
# only. What the routes change is repaired by the ECO below, on extracted
# parasitics rather than global-route estimates. Detailed routing takes most
# of the machine, with its own pinned thread count. At 14 threads it grew to
# 41 GB in closure_1 and to 43 GB in the ECO's first passes, near the
# machine's 47 GB, so it runs at 12.
ROUTE_CORES ?= 12

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-route SKIP_INCREMENTAL_REPAIR=1 NUM_CORES=$(ROUTE_CORES)

# ECO on the routed database
# Setup, hold in both modes and electrical repair with extracted parasitics,
# then incremental routing. Its results are a flow variant of their own, from
# which the final report, the GDS and sign-off take the design.

# Wide core_clk trunks (flow/trunk.tcl): where CLOCK_TRUNK_MIN_PS is set, the
# tree's inner nets with that much wire delay or more at the slow corner are
# routed again, CLOCK_TRUNK_WIDTH times the minimum width on M6 and M7,
# before the ECO. The settings go into the stamps, since they change the
# stages' results as a file would. The defaults are those of run
# trunk_trial_3: nets of 8 ps or more, three times the width, and the
# trunk stage's detailed routing cut to two passes, since the ECO routes
# every net again and this route only carries the trunk into the ECO's
# extraction. Set CLOCK_TRUNK_MIN_PS empty to build without the stage.
# The same stage splits each core_clk leaf whose slowest load has
# LEAF_FAR_PS or more of wire delay at the slow corner (flow/leaf_far_split.tcl).
CLOCK_TRUNK_MIN_PS ?= 8
CLOCK_TRUNK_WIDTH ?= 3
CLOCK_TRUNK_ROUTE_ITERATIONS ?= 2
LEAF_FAR_PS ?= 30
TRUNK_SETTINGS = CLOCK_TRUNK_MIN_PS=$(CLOCK_TRUNK_MIN_PS) CLOCK_TRUNK_WIDTH=$(CLOCK_TRUNK_WIDTH) \
	CLOCK_TRUNK_ROUTE_ITERATIONS=$(CLOCK_TRUNK_ROUTE_ITERATIONS) LEAF_FAR_PS=$(LEAF_FAR_PS)
ifneq ($(CLOCK_TRUNK_MIN_PS),)
ECO_INPUT = $(ECO_RESULTS)/5_trunk.odb
else
ECO_INPUT = $(FLOW_RESULTS)/5_route.odb
endif

$(FLOW_STAMPS)/trunk.sha1: FORCE
	@$(call flow_stamp,flow/trunk.tcl flow/clock_trunk.tcl flow/leaf_far_split.tcl constraints/func.sdc constraints/flow.sdc,$(TRUNK_SETTINGS))

$(FLOW_STAMPS)/eco.sha1: FORCE
	@$(call flow_stamp,flow/eco.tcl flow/clock_eco.tcl flow/clock_trunk.tcl flow/clock_vt.tcl flow/hold_trim.tcl constraints/func.sdc constraints/flow.sdc,$(TRUNK_SETTINGS))

$(FLOW_STAMPS)/eco_vt.sha1: FORCE
	@$(call flow_stamp,flow/eco_vt.tcl flow/clock_vt.tcl flow/clock_pin_slew.tcl)

# The trunk stage's detailed routing runs at 12 threads, as in trunk_trial_3
# (42.8 GB at its peak; 39.3 GB at eight threads in trunk_trial_2), so it
# runs alone on the 47 GB machine. Runs repeat exactly only at a fixed count.
TRUNK_CORES ?= 12

$(ECO_RESULTS)/5_trunk.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/trunk.sha1
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=flow/trunk.tcl RUN_LOG_NAME_STEM=5_3_trunk \
		TRUNK_INPUT_DB=$(abspath $(FLOW_RESULTS)/5_route.odb) NUM_CORES=$(TRUNK_CORES) $(TRUNK_SETTINGS)

$(ECO_RESULTS)/5_eco_routed.odb: $(ECO_INPUT) $(FLOW_STAMPS)/eco.sha1
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_INPUT_DB=$(abspath $(ECO_INPUT)) NUM_CORES=$(ROUTE_CORES)

# Electrical and hold repair on the ECO's extraction (flow/eco_slew.tcl):
# where a pin is over a slew or capacitance limit or a hold check is under
# zero once routed, the nets that the repair changes get new global routes
# and every net is routed again; otherwise the database passes unchanged.
$(FLOW_STAMPS)/eco_slew.sha1: FORCE
	@$(call flow_stamp,flow/eco_slew.tcl constraints/func.sdc constraints/flow.sdc)

$(ECO_RESULTS)/5_eco_slew.odb: $(ECO_RESULTS)/5_eco_routed.odb $(FLOW_STAMPS)/eco_slew.sha1
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_4b_eco_slew \
		NUM_CORES=$(ROUTE_CORES)

# Slew touch-up on the electrical stage's routed extraction
# (flow/eco_touchup.tcl): a data net with a pin over 90% of the slew limit
# at any corner gets a larger driver or buffers for its groups of loads, a
# clock net with a register or macro clock pin over 95% of sign-off's
# clock-pin limit at TT a twin of its driver for its far loads; the changed
# nets get new global routes and every net is routed again in detail. With
# nothing over, the database passes unchanged.
$(FLOW_STAMPS)/eco_touchup.sha1: FORCE
	@$(call flow_stamp,flow/eco_touchup.tcl flow/clock_pin_slew.tcl constraints/func.sdc constraints/flow.sdc)

$(ECO_RESULTS)/5_eco_touchup.odb: $(ECO_RESULTS)/5_eco_slew.odb $(FLOW_STAMPS)/eco_touchup.sha1
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=flow/eco_touchup.tcl RUN_LOG_NAME_STEM=5_4c_eco_touchup \
		NUM_CORES=$(ROUTE_CORES)

# The threshold-voltage step moves no pin and reads the touch-up's
# extraction (5_eco_touchup.spef), so it is a stage of its own, which can
# run again without routing.
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_touchup.odb $(FLOW_STAMPS)/eco_vt.sha1
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=flow/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt \
		NUM_CORES=$(NUM_CORES)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS) do-finish FLOW_VARIANT=eco PRE_FINAL_REPORT_TCL=flow/pre_final_report.tcl
	$(ORFS) do-gds FLOW_VARIANT=eco

clean-flow:
	rm -rf $(FLOW_WORK)
