# The project's own checks, for the top Makefile to include

FLOW_RESULTS ?= build/flow/results/asap7/tailwind_rve/base
FLOORPLAN_DB ?= $(FLOW_RESULTS)/2_floorplan.odb
CTS_DB ?= $(FLOW_RESULTS)/4_cts.odb
FINAL_RESULTS ?= build/flow/results/asap7/tailwind_rve/eco
FINAL_DB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_SDC ?= constraints/flow.sdc
# The clock report reads the parasitics that the whole sign-off run extracted
SIGNOFF_SPEF ?= build/signoff/tailwind_rve/parasitics/{corner}.spef

.PHONY: checks clock-report hold-buffers vt-share utilization reset-xcheck scan-shift checks-selftest exception-counts exception-counts-selftest

checks: clock-report hold-buffers vt-share utilization reset-xcheck scan-shift

clock-report:
	tclsh scripts/clock_tree_report.tcl --db $(FINAL_DB) --sdc $(FUNC_SDC) --spef '$(SIGNOFF_SPEF)'

hold-buffers:
	tclsh scripts/hold_buffers.tcl --db $(FINAL_DB) --sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --spef '$(SIGNOFF_SPEF)'

# The exceptions of each mode, read from the constraint files as they stand
exception-counts:
	@mkdir -p build/checks
	tclsh scripts/exception_counts.tcl --db $(FINAL_DB) --mode func=$(FUNC_SDC) --mode shift=$(SHIFT_SDC) \
	  $(if $(wildcard $(FLOW_SDC)),--mode flow=$(FLOW_SDC)) | tee build/checks/exception_counts.txt; test $${PIPESTATUS[0]} -eq 0

# The counter must stop at an exception option it has no rule for
exception-counts-selftest:
	@mkdir -p build/checks
	printf 'source tests/cases/checks_small.sdc\n# Reset bound\nset_max_delay 500 -reset_path -from [get_ports core_in]\n' > build/checks/exception_unknown.sdc
	tclsh scripts/exception_counts.tcl --selftest --mode unknown=build/checks/exception_unknown.sdc --log build/checks/selftest_exceptions | tee build/checks/selftest_exceptions.out; \
	  grep -q 'option -reset_path has no rule' build/checks/selftest_exceptions.out

vt-share:
	tclsh scripts/vt_share.tcl --db $(FINAL_DB)

utilization:
	tclsh scripts/utilization.tcl --db $(FLOORPLAN_DB)

reset-xcheck:
	python3 scripts/reset_xcheck

scan-shift:
	python3 scripts/scan_shift_sim --netlist $(FINAL_NETLIST)

# Each check must fail on its own bad input, with the miss it was built to find.
checks-selftest:
	@mkdir -p build/checks
	tclsh scripts/clock_tree_report.tcl --selftest --log build/checks/selftest_clock | tee build/checks/selftest_clock.out; grep -q '^MISS skew_core_clk_ss_ps' build/checks/selftest_clock.out
	tclsh scripts/clock_tree_report.tcl --selftest macro --log build/checks/selftest_clock_macro | tee build/checks/selftest_clock_macro.out; grep -q '^MISS skew_core_clk_ss_ps' build/checks/selftest_clock_macro.out && awk '$$1 == "FIGURE" && $$2 == "skew_registers_core_clk_ss_ps" { found = 1; within = $$3 <= 80 } END { exit !(found && within) }' build/checks/selftest_clock_macro.out
	tclsh scripts/hold_buffers.tcl --selftest --log build/checks/selftest_hold | tee build/checks/selftest_hold.out; grep -q '^MISS hold_buffer_share_pct' build/checks/selftest_hold.out
	tclsh scripts/vt_share.tcl --selftest --log build/checks/selftest_vt.log | tee build/checks/selftest_vt.out; grep -q '^MISS vt_slvt_share_pct' build/checks/selftest_vt.out
	tclsh scripts/utilization.tcl --selftest --log build/checks/selftest_utilization.log | tee build/checks/selftest_utilization.out; grep -q '^MISS utilization_pct' build/checks/selftest_utilization.out
	python3 scripts/reset_xcheck --selftest | tee build/checks/selftest_reset.out; grep -q '^UNKNOWN db_ready' build/checks/selftest_reset.out
	python3 scripts/scan_shift_sim --selftest --work build/checks/scan_selftest | tee build/checks/selftest_scan.out; grep -q '^MISMATCH chain 0' build/checks/selftest_scan.out
