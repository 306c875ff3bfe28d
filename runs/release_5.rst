==========================================================================
release_5: port budgets read on the extraction, core tree balanced by Vt
==========================================================================

Run release_5 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` in a fresh clone into an empty build folder. The clone
was made at commit a12fbcb and started with ``make route NUM_CORES=8``;
commit 3622ac1, which changes only the ECO's scripts (``flow/eco.tcl``,
``flow/eco_vt.tcl``, ``flow/hold_trim.tcl``, the new ``flow/clock_vt.tcl``
and their checksum lists in ``flow/flow.mk``) and ``runs/README.rst``, was
pulled into it after the routing stage and before the ECO, and ``make
signoff`` then ran the ECO and every later stage. Every stage therefore ran
from the files of commit 3622ac1, the RTL of commit 145416c. Detailed routing
and the ECO ran on 12 threads with nothing beside them. The routed database
before the ECO has release_4's 675,806 um of wire, as the same files give.

Changes against eco_trial_2
---------------------------

1. **Constraints read on the extraction** (``flow/eco.tcl``,
   ``flow/eco_vt.tcl``). The port budgets count from the register nearest
   the mean clock arrival, which ``at_mean_arrival`` chooses when the
   constraints are read. Up to eco_trial_2 the ECO and its threshold-voltage
   step read them before the extraction, so the choice was made without
   wire delay. An OpenROAD session that read eco_trial_2's final database
   and the ECO's extraction first and the constraints after it read -8.60 ps
   of hold at ``axi_rdata[212]`` into ``u_host_axi.r_port_data[212]`` at the
   fast corner, with ``host_clk``'s reference register at 174.6 ps, where the
   threshold-voltage step had read +10.73 ps; sign-off read -7.2 ps at FF.
   Both scripts now read the extraction, then the constraints, then the
   extraction again.

2. **core_clk tree balanced by threshold voltage** (``flow/clock_vt.tcl``,
   in the ECO before incremental global routing and, slowing only, in the
   threshold-voltage step). In the same session on eco_trial_2's database,
   the whole core tree in SL gave register arrivals of 251.8 to 361.0 ps at
   the slow corner and in R 361.9 to 512.9 ps (279.6 to 400.7 ps as built).
   Every tree cell to SL, then early branches slowed one flavour at a time
   to 66 ps below the latest register, gave 283.7 to 360.8 ps (77.1 ps of
   skew), with setup +8.13 ps (+10.07 before), hold unchanged, and the worst
   register clock-pin slew at SS 67.8 ps (75.6 before). The earliest
   registers then hung on branches already at R. A flavour swap moves no
   pin, so the ECO's net signatures and legalization locks now ignore it,
   and the tree's nets keep their global routes.

3. **Hold buffers sized against slew too** (``flow/hold_trim.tcl``): a
   sized hold buffer must keep its output and load pins under 288 ps (90%
   of 320) as well as 15 ps of hold. The ECO's electrical repair keeps 10%
   below the slew limit (5% before; eco_trial_2 left 19 pins up to 5.2 ps
   over), and the threshold-voltage step's slew pass may now take a hold
   buffer to a faster HB flavour where hold through it stays at 10 ps.

A test of the new threshold-voltage step on eco_trial_2's ECO database
(before commit 3622ac1 added the slew bound to the balancing and moved its
call before the constraints' second reading) slowed 323 tree cells without
the SL step first (skew 121.2 to 94.9 ps), which took setup to -63.47 ps;
its setup pass brought that back to +0.37 ps, and hold stayed at -8.60 ps on
the AXI path, which that step cannot reach (the path's only cells are the
hold buffer and a BUFx2 already at R). Its slew pass swapped 6 drivers and
left 31 pins over 95% of the limit, most on one net of 84 loads driven by a
BUFx10 already at SL.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to detailed route
     - as release_4 (the same files): 0 violations, 675,806 um
     - 2 h 10 min
   * - ECO
     - core tree balanced: 1,967 of 1,969 cells to SL, 227 slowed again;
       register arrivals at SS 288.6 to 412.8 ps before, 283.3 to 360.2 ps
       after (76.9 ps of skew). Port budgets from
       ``u_write_engine.u_table.g_entry[23].tag[13]`` (core_clk) and
       ``u_host_axi.axi_awaddr[24]`` (host_clk). On extraction: setup
       -103.64 ps, hold -7.23 ps. Three host_clk leaves split, no core port
       register more than 45 ps early (earliest -30.7, latest +33.8 ps from
       the mean). Hold buffers: 10,621 of 11,819 given a smaller cell,
       1,185.1 to 834.3 um2. Repair: 32 buffers for slew, setup +36.92 ps
       with 80 ps of margin (1,147 cells resized, 1,014 of them to another
       threshold voltage, 37 buffers, 14 clones), hold +14.89 ps from 5,110
       endpoints with 1,529 hold buffers (RSZ-0064 at the 15 ps margin);
       legalization moved cells by 18.3 um at most; 30,435 nets changed (8
       clock nets) given new global routes
     - FILL
