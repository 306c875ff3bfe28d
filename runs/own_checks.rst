=====================================
The project's own checks on bad input
=====================================

Each script that measures what the sign-off command does not was run once on a
small bad input of its own, to see that it fails. ``make checks-selftest``
repeats all of them and passes only when each one fails with the miss it was
built to find. The lines below are the scripts' own output.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Output
   * - ``scripts/clock_tree_report.tcl``
     - ``tests/cases/checks_small.v`` with long clock branches
     - ``MISS insertion_max_core_clk_ss_ps 403.6 over 350``,
       ``MISS skew_core_clk_ss_ps 403.6 over 80``, ``FAIL``
   * - ``scripts/hold_buffers.tcl``
     - the same netlist with 16 ``holdN`` buffers
     - ``MISS hold_buffer_share_pct 16.24 over 10``, ``FAIL``
   * - ``scripts/vt_share.tcl``
     - the same netlist, mostly SLVT cells
     - ``MISS vt_slvt_share_pct 65.62 over 32``, ``FAIL``
   * - ``scripts/utilization.tcl``
     - a floorplan far larger than its cells
     - ``MISS utilization_pct 2.62 outside 52 +- 1``, ``FAIL``
   * - ``scripts/reset_xcheck``
     - ``tests/cases/reset_xcheck_bad_top.sv`` (``db_ready`` without reset,
       ``net_tx_sop`` floating)
     - ``UNKNOWN db_ready is x at 8528 ps, cycle 8 of its clock``,
       ``UNKNOWN net_tx_sop is z at 8528 ps, cycle 8 of its clock``, ``FAIL``
   * - ``scripts/scan_shift_sim``
     - ``tests/cases/scan_small.v`` with the clock gate's test enable tied low
     - ``MISMATCH chain 0 at shift 4: scan_out[0] is x``, ``FAIL``
   * - ``scripts/check_floorplan.tcl``
     - a copy of the placed database with one TX staging macro turned from R0
       to MX
     - ``MISS macro_orientation 2 wrong, first
       u_read_align.u_staging.g_bank[0].g_half[1].u_sram.u_macro MX``, exit 1

A missing database or file also fails each of them (for example
``FAIL database cannot be read: ORD-0007``). The reset check found one real
fault on the RTL the first time it ran: ``net_tx_eop`` was unknown after reset
because a beat counter behind an open clock gate had no reset. That was fixed
in the put builder, and the check has passed on the RTL since.

On the design itself only the reset check, the utilization figure of the
floorplan check and the floorplan check have run so far; the clock, hold-buffer
and SLVT scripts wait for a database after the clock tree, and the scan shift
simulation waits for stitched chains.
