===========================================
Power grid: register files and dense M8, M9
===========================================

The whole sign-off run of full_pass_1 failed the static IR-drop check, 4.56%
on VDD and 4.76% on VSS against 2%, both at the FIFO register files under the
AXI pins. These trials rebuilt only the power grid and judged each grid with
sign-off's own ``ir`` check.

Cause
-----

Sign-off adds the specification's full-load macro power to each macro's
Liberty power, so a 32x46 register file counts 6.16 mW, 8.8 mA on 6.08 x
16.8 um. The old grid had no straps of its own over the macros. One core M5
strap (5.4 um pitch) crossed each file, with 22 V4 cuts onto its eleven M4
rails and 6 V5 cuts to three M6 straps. V5 alone then costs about 17 mV. One
M8 strap every 21.6 um also carried the whole row's 106 mA to M9 straps
21.6 um apart, about 8 mV more. The worst points of full_pass_1::

    drop/VDD  4.5591 % (at most 2), 31.9 mV at u_host_axi.u_read_fifo.g_slice[1].u_regfile.u_macro (101.536, 140.064)
    drop/VSS  4.7609 % (at most 2), 33.3 mV at u_host_axi.u_read_fifo.g_slice[2].u_regfile.u_macro (118.924, 139.296)

Method
------

Sign-off's ``ir`` check cannot run on a placed database. Its power step
extracts the signal nets, and on ``3_place.odb`` it stopped with "extraction
found no routed net". Each trial was therefore judged on the routed
full_pass_1 database with its grid replaced. ``scripts/grid_trial.tcl``
builds the trial's ``pdn.tcl`` on the floorplan's tapcell database, as the
floorplan stage does, and copies the special wires and supply pins into
``6_final.odb`` in place of the old grid. Signal wires stay as routed, and
some now cross the new straps, so such a database is for the drop alone. The
stock grid copied this way equals full_pass_1's grid shape for shape. The
grid of the final ``make place`` (run place_grid_3) equals that of
grid_trial_3 in the same way. Each trial ran
``signoff run signoff/tailwind_rve.toml --only ir -D results=... -D stage=6_final``
with its own output folder, on the power of the full_pass_1 workload
(151.6 mW). Track shares are from ``scripts/grid_tracks.tcl``: the share of
each layer's track length that lies within minimum spacing of a supply wire,
over the die and over the 16.8 um band of the FIFO register files.

Fix
---

Each register file now has a grid of its own: M5 every 1.44 um (88 V4 cuts on
a 32x46), M6 every 2.16 um (64 V5 cuts) and two M7 straps, joined to M8. M8
runs every 5.4 um and M9 every 10.8 um, and every M9 strap is a pin. After
grid_trial_1 the worst point moved to a macro clock buffer at the end of the
short row left of ``u_write_fifo.g_slice[0]``, 5.2 um along the 0.018 um
rails from the nearest M5 strap. A smaller halo around the files
(grid_trial_2) mended VSS there but not VDD, because the VDD strap fell
0.16 um past the row's end. M5 every 2.7 um (grid_trial_3) ended it. The
derivation is in the plan, section IR drop.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD (mV, %)
     - VSS (mV, %)
     - Worst point
     - Tracks M5 / M6 / M7, die (%)
     - Tracks M5 / M6 / M7, FIFO band (%)
   * - full_pass_1
     - M5, M6 at 5.4 um, M7 10.8, M8 and M9 21.6, nothing over the macros
     - 31.9, 4.56
     - 33.3, 4.76
     - read FIFO register files
     - 8.6 / 14.5 / 11.7
     - 7.9 / 12.8 / 10.7
   * - grid_trial_1
     - register-file grid (halo 2 um), M7 and M8 at 5.4 um, M9 at 10.8 um
     - 10.8, 1.54
     - 12.9, 1.85
     - row end at x 185 um, y 147 um
     - 8.9 / 14.3 / 22.8
     - 11.2 / 12.4 / 20.9
   * - grid_trial_2
     - 1 with a 0.5 um halo around the register files
     - 10.8, 1.54
     - 6.8, 0.97
     - VDD at the same row end
     - 9.1 / 14.5 / 23.3
     - 12.5 / 13.7 / 22.4
   * - grid_trial_3 (chosen)
     - 2 with core M5 at 2.7 um
     - 5.8, 0.83
     - 5.6, 0.79
     - register files (read 4, write 1)
     - 16.8 / 14.6 / 23.3
     - 17.1 / 13.9 / 22.4

The report lines of grid_trial_3::

    drop/VDD  0.82929 % (at most 2), 5.8 mV at u_host_axi.u_read_fifo.g_slice[4].u_regfile.u_macro (153.754, 140.064)
    drop/VSS  0.79314 % (at most 2), 5.55 mV at u_host_axi.u_write_fifo.g_slice[1].u_regfile.u_macro (207.7, 139.296)
    note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 31 pin shapes on M9

M2 (8.3%) and M3 (0.4%) are almost unchanged, and M4 holds only via landings.
Signals used 6% of M5's track length and 1% of M7's in full_pass_1
(69,457 and 8,889 um), so the larger M5 and M7 shares leave wide room. The
global route of the new placed database is in the table below.

Checks on the placed database
-----------------------------

``make place`` with the chosen grid (run place_grid_3, four threads, RTL of
commit 96c0552) built the grid that grid_trial_3 judged: 82,671 cells,
12,733 um2, 51.9% utilization. On its ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - all items met, supply wires clear of the keep-out
   * - ``signoff --early``
     - placement, sdc, constrained and exceptions pass. lock fails, because
       this run's limits file predates the locked copy, which has since
       gained the die-area goal
   * - ``signoff --only grid``
     - nets, ports and fed pass. pins and connected/VSS fail exactly as they
       do on the placed database of the old grid (run again alone): 11,352
       repair buffers that get their supply only at the flow's later
       global_connect, and two taps and an edge cell of row 407, whose VSS
       rail lies on the keep-out's south edge and is joined only by the
       fillers of the routing stage (the routed full_pass_1 passed grid)
   * - global route, M2 to M7, adjustment 0.25 (``global_route`` on copies
       of the placed databases)
     - 0 overflow with either grid. Resource 6,067,898 against 6,336,660
       with the old grid (M5 1,074,538 against 1,157,553, M7 781,245
       against 883,267), usage 17.0% against 16.1%, M5 10.0%, M6 13.3%,
       M7 1.7%, wire length 751,634 um against 744,849

What was not checked
--------------------

No trial was routed in detail or taken through DRC. The grid keeps the via
arrays of the old grid (V4 and V5 defaults, V6 at 0.078 um cut pitch, V8 at
0.114 um), whose classes the full_pass_1 DRC run passed. The old 0.4 um spacing
on M8 and M9 made the M8.S.8 and M9.S.8 markers of that run (stock classes),
and the 1.0 um spacing should remove them, which no deck run has shown yet. The drop was judged on the full_pass_1 placement and power, not on a
routed database of the new grid. Current density is not judged by sign-off
and was not checked.
