# Flow targets for the top Makefile: ORFS through global placement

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
FLOW_SOURCES = $(wildcard rtl/*.sv) flow/config.mk constraints/func.sdc
FLOORPLAN_SCRIPTS = flow/footprint.tcl scripts/outline.tcl scripts/keepout.tcl \
	scripts/place_pins.tcl scripts/place_macros.tcl scripts/pdn.tcl

.PHONY: synth floorplan place clean-flow

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb

# The scan flops are swapped in right after synthesis. Swapped later, in a
# session that has read the SDC, the exceptions would lose their pins. The
# later stages run by their do- targets, because ORFS's own dependencies
# would synthesize again without the swap.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_SOURCES) scripts/scan_replace.tcl flow/scan_replace.tcl
	$(ORFS) synth
	SCAN_DB=$@ openroad -no_init -exit flow/scan_replace.tcl
	touch -r $@ $(FLOW_RESULTS)/1_synth.sdc

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

clean-flow:
	rm -rf $(FLOW_WORK)
