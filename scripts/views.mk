# Hand-off views of the routed block, for the top Makefile to include

VIEW_RESULTS ?= build/flow/results/asap7/tailwind_rve/eco
VIEW_SIGNOFF ?= build/signoff/tailwind_rve
VIEW_PARASITICS ?= $(VIEW_SIGNOFF)/parasitics
VIEW_DB ?= $(VIEW_RESULTS)/6_final.odb
VIEW_GDS ?= $(VIEW_RESULTS)/6_final.gds
VIEW_DIR ?= build/views
VIEW_RUN ?= $(VIEW_RESULTS)
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
VIEW_CASES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)

# Ports whose arcs are compared between each model and the block, one per
# interface; an output carries the load of its interface in fF
VIEW_PORTS_func = axi_rdata[0] net_tx_ready db_desc[0] ring_in_data[0] axi_wdata[0]:4 net_rx_ready:10 cq_data[0]:6 ring_out_data[0]:6
VIEW_PORTS_shift = scan_in[0] axi_rdata[0] scan_out[0]:10 axi_wdata[0]:4

VIEW_OPENROAD = openroad -no_init -no_splash -exit -threads 2
VIEW_CHECK = $(VIEW_DIR)/check

.PHONY: views views-selftest

views: $(VIEW_DIR)/tailwind_rve.gds \
	$(VIEW_DIR)/abstract.done \
	$(foreach case,$(VIEW_CASES),$(VIEW_DIR)/lib/tailwind_rve_$(case).lib $(VIEW_DIR)/sdc/tailwind_rve_$(case).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/spef/tailwind_rve_$(corner).spef) \
	$(VIEW_CHECK)/port_arcs.txt \
	$(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/netlist_$(case).done) \
	$(VIEW_CHECK)/physical.done

# Layout with fill, as signed off
$(VIEW_DIR)/tailwind_rve.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
$(VIEW_DIR)/abstract.done: $(VIEW_DB) scripts/views/abstract.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) $(VIEW_OPENROAD) scripts/views/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1; \
	  status=$$?; tail -2 $(VIEW_DIR)/abstract.log; grep -q '^ABSTRACT PASS' $(VIEW_DIR)/abstract.log && exit $$status
	touch $@

# Timing models, one session for each mode and corner, from the mode's SDC
# without its driving cells and the corner's extracted parasitics
$(VIEW_DIR)/lib/tailwind_rve_%.lib: $(VIEW_DB) $(FUNC_SDC) $(SHIFT_SDC) scripts/views/timing_model.tcl scripts/views/port_arcs.tcl scripts/views/libraries.tcl
	@mkdir -p $(@D) $(VIEW_CHECK)
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_DB=$(VIEW_DB) \
	  VIEW_SPEF=$(VIEW_PARASITICS)/$(call view_corner,$*).spef VIEW_SDC=$(VIEW_SDC_$(call view_mode,$*)) \
	  VIEW_LIB=$@.new VIEW_ARCS=$(VIEW_CHECK)/block_$*.arcs VIEW_PORTS='$(VIEW_PORTS_$(call view_mode,$*))' \
	  $(VIEW_OPENROAD) scripts/views/timing_model.tcl > $(VIEW_CHECK)/model_$*.log 2>&1; \
	  status=$$?; grep -E '^(note|error)|PASS|FAIL' $(VIEW_CHECK)/model_$*.log; grep -q '^MODEL PASS' $(VIEW_CHECK)/model_$*.log && exit $$status
	mv $@.new $@

# Parasitics as extracted for sign-off
$(VIEW_DIR)/spef/tailwind_rve_%.spef: $(VIEW_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints as sign-off read them: its write_sdc of each mode and corner, in ns
define view_sdc_rule
$(VIEW_DIR)/sdc/tailwind_rve_$(1)_$(2).sdc: $(VIEW_SIGNOFF)/timing/$(1)/$(2)/effective.sdc
	@mkdir -p $$(@D)
	{ echo "# tailwind_rve, $(1) mode at $(2): the constraints as sign-off read them, from $$<"; \
	  echo "set_units -time ns -capacitance fF"; cat $$<; } > $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))

# Read-back of the abstract and each model in a small top, with the model's port arcs
$(VIEW_CHECK)/model_%.arcs: $(VIEW_DIR)/lib/tailwind_rve_%.lib $(VIEW_DIR)/abstract.done scripts/views/check_abstract.tcl
	@mkdir -p $(VIEW_CHECK)/top_$*
	VIEW_LEF=$(VIEW_DIR)/tailwind_rve.lef VIEW_LIB=$< VIEW_NETLIST=$(VIEW_DIR)/tailwind_rve.v \
	  VIEW_SDC=$(VIEW_SDC_$(call view_mode,$*)) VIEW_WORK=$(VIEW_CHECK)/top_$* VIEW_ARCS=$@.new \
	  VIEW_PORTS='$(VIEW_PORTS_$(call view_mode,$*))' \
	  $(VIEW_OPENROAD) scripts/views/check_abstract.tcl > $(VIEW_CHECK)/check_model_$*.log 2>&1; \
	  status=$$?; grep -E '^(error|CHECK)' $(VIEW_CHECK)/check_model_$*.log; grep -q '^CHECK PASS' $(VIEW_CHECK)/check_model_$*.log && exit $$status
	mv $@.new $@

# Comparison of the models' arcs with the block's own
$(VIEW_CHECK)/port_arcs.txt: $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/model_$(case).arcs $(VIEW_DIR)/lib/tailwind_rve_$(case).lib) scripts/views/compare_arcs.tcl
	tclsh scripts/views/compare_arcs.tcl --run '$(VIEW_RUN)' $(foreach case,$(VIEW_CASES),$(VIEW_CHECK)/block_$(case).arcs $(VIEW_CHECK)/model_$(case).arcs) > $@.new
	mv $@.new $@
	cat $@

# Read-back of the netlist with each constraint view and the corner's parasitics
$(VIEW_CHECK)/netlist_%.done: $(VIEW_DIR)/abstract.done $(VIEW_DIR)/sdc/tailwind_rve_%.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/spef/tailwind_rve_$(corner).spef) scripts/views/check_netlist.tcl
	@mkdir -p $(VIEW_CHECK)
	VIEW_CORNER=$(call view_corner,$*) VIEW_NETLIST=$(VIEW_DIR)/tailwind_rve.v VIEW_SDC=$(VIEW_DIR)/sdc/tailwind_rve_$*.sdc \
	  VIEW_SPEF=$(VIEW_DIR)/spef/tailwind_rve_$(call view_corner,$*).spef VIEW_WORK=$(VIEW_CHECK) \
	  sta -no_splash -exit -threads 2 scripts/views/check_netlist.tcl > $(VIEW_CHECK)/check_netlist_$*.log 2>&1; \
	  status=$$?; grep -E '^(error|CHECK|netlist|build|/)' $(VIEW_CHECK)/check_netlist_$*.log; grep -q '^CHECK PASS' $(VIEW_CHECK)/check_netlist_$*.log && exit $$status
	touch $@

$(VIEW_CHECK)/physical.done: $(VIEW_DIR)/abstract.done scripts/views/check_physical.tcl
	@mkdir -p $(VIEW_CHECK)
	VIEW_NETLIST=$(VIEW_DIR)/tailwind_rve_physical.v $(VIEW_OPENROAD) scripts/views/check_physical.tcl > $(VIEW_CHECK)/check_physical.log 2>&1; \
	  status=$$?; grep -E '^(error|CHECK|build|/)' $(VIEW_CHECK)/check_physical.log; grep -q '^CHECK PASS' $(VIEW_CHECK)/check_physical.log && exit $$status
	touch $@

# Each read-back must fail on a broken view: the abstract cut in half, the
# abstract with an obstruction over the whole die, keep-out included, and a
# constraint view that names an instance the netlist does not have
VIEW_SELFTEST = $(VIEW_DIR)/selftest
views-selftest: $(VIEW_DIR)/abstract.done $(VIEW_DIR)/lib/tailwind_rve_func_TT.lib $(VIEW_DIR)/sdc/tailwind_rve_func_TT.sdc
	@mkdir -p $(VIEW_SELFTEST)
	head -n $$(( $$(wc -l < $(VIEW_DIR)/tailwind_rve.lef) / 2 )) $(VIEW_DIR)/tailwind_rve.lef > $(VIEW_SELFTEST)/truncated.lef
	VIEW_LEF=$(VIEW_SELFTEST)/truncated.lef VIEW_LIB=$(VIEW_DIR)/lib/tailwind_rve_func_TT.lib VIEW_NETLIST=$(VIEW_DIR)/tailwind_rve.v \
	  VIEW_SDC=$(FUNC_SDC) VIEW_WORK=$(VIEW_SELFTEST) VIEW_ARCS=$(VIEW_SELFTEST)/model.arcs VIEW_PORTS='$(VIEW_PORTS_func)' \
	  $(VIEW_OPENROAD) scripts/views/check_abstract.tcl > $(VIEW_SELFTEST)/truncated_lef.log 2>&1; \
	  grep -E '^(error|CHECK)' $(VIEW_SELFTEST)/truncated_lef.log; grep -q '^CHECK FAIL' $(VIEW_SELFTEST)/truncated_lef.log
	awk '/^  SIZE /{width = $$2; height = $$4} /^    LAYER OVERLAP ;/{print "    LAYER M5 ;"; printf "     RECT  0 0 %s %s ;\n", width, height} {print}' \
	  $(VIEW_DIR)/tailwind_rve.lef > $(VIEW_SELFTEST)/keepout_obstructed.lef
	VIEW_LEF=$(VIEW_SELFTEST)/keepout_obstructed.lef VIEW_LIB=$(VIEW_DIR)/lib/tailwind_rve_func_TT.lib VIEW_NETLIST=$(VIEW_DIR)/tailwind_rve.v \
	  VIEW_SDC=$(FUNC_SDC) VIEW_WORK=$(VIEW_SELFTEST) VIEW_ARCS=$(VIEW_SELFTEST)/model.arcs VIEW_PORTS='$(VIEW_PORTS_func)' \
	  $(VIEW_OPENROAD) scripts/views/check_abstract.tcl > $(VIEW_SELFTEST)/keepout_obstructed.log 2>&1; \
	  grep -E '^(error|CHECK)' $(VIEW_SELFTEST)/keepout_obstructed.log; grep -q '^error: a M5 obstruction .* reaches into the keep-out' $(VIEW_SELFTEST)/keepout_obstructed.log
	{ cat $(VIEW_DIR)/sdc/tailwind_rve_func_TT.sdc; echo "set_false_path -from [get_cells {u_no_such_instance}]"; } > $(VIEW_SELFTEST)/unmatched.sdc
	VIEW_CORNER=TT VIEW_NETLIST=$(VIEW_DIR)/tailwind_rve.v VIEW_SDC=$(VIEW_SELFTEST)/unmatched.sdc \
	  VIEW_SPEF=$(VIEW_DIR)/spef/tailwind_rve_TT.spef VIEW_WORK=$(VIEW_SELFTEST) \
	  sta -no_splash -exit -threads 2 scripts/views/check_netlist.tcl > $(VIEW_SELFTEST)/unmatched_sdc.log 2>&1; \
	  grep -E '^(error|CHECK)' $(VIEW_SELFTEST)/unmatched_sdc.log; grep -q '^CHECK FAIL' $(VIEW_SELFTEST)/unmatched_sdc.log
	@echo "views-selftest: the read-backs failed on all three broken views"
