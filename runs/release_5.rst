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
       clock nets) given new global routes; every signal net routed in
       detail in its global route: 0 violations, 680,676 um, 45.3 GB peak on
       12 threads (43.5 GB in eco_trial_2); extracted again: setup -19.00
       ps, hold +2.06 ps, no pin over the slew limit
     - 80 min (46 in detailed routing)
   * - threshold-voltage step
     - constraints read again on the routed extraction: core_clk registers at
       285.5 to 362.8 ps at SS, 3 tree cells slowed (77.3 ps of skew); setup
       -28.45 ps, hold +4.38 ps (the port budgets now count from the register
       that is nearest the mean after routing); 29 cells swapped for setup
       (+9.58 ps on its own report), 50 slowed for hold (+7.09 ps), 3 drivers
       swapped for slew, 2 pins left over 95% of the limit (0.42 ps at most)
     - 8 min
   * - finish and sign-off
     - GDS; the finish report's setup +10.42 ps; ``signoff run --record`` on
       12 threads, then ``make -k checks``
     - 8 min finish and GDS, 41 min sign-off, 11 min own checks

First sign-off
--------------

``signoff run signoff/tailwind_rve.toml --record -j 12`` gave **SIGNOFF
FAIL**, 25 checks passed (``runs/release_5/signoff_summary_first.txt``).
Every check met its limits; slack, clocks and electrical failed only because
their pending rows had nothing under them, which the command counts as a
failure ("remove the row"):

- **slack**: setup +10.42 ps and hold +9.07 ps over both modes and every
  corner (eco_trial_2: +10.07 and -7.2 ps at FF on the AXI read-data
  inputs, release_4: -19.4 and +4.5 ps).
- **clocks**: core_clk port skew within 53.3 ps at every corner (54.2 ps at
  SS in eco_trial_2), and clock-pin slew met.
- **electrical**: slew and capacitance met (19 pins up to 0.3252 ns in
  eco_trial_2).
- Passed as before: lock, size, placement, structure, grid, bench, design,
  coverage, equiv, lvs, gatesim (24 of 24), macros, crossings, rtl,
  parasitics, corners, drc, mutants, power (153.5 mW at TT in the
  workload), ir, exceptions, constrained, sdc, routing, goals.

The three rows (``tailwind_rve:slack:hold/func/*``,
``tailwind_rve:electrical:*``, ``tailwind_rve:clocks:port_skew/*``) were
removed at commit 81e3004, with the core_clk skew rows, which the clock-tree
report no longer misses.

Second sign-off
---------------

With the three rows removed (commit 81e3004, pulled into the same clone),
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12`` ran
again. No flow stage was redone, since no stage's inputs had changed, and
the sign-off run read the same database: **SIGNOFF PASS**, 28 checks passed,
not applicable: frozen, antenna, rebuilt, levels, faults, record
(``runs/release_5/signoff_summary.txt``). Its figures are those of the first
run (setup +10.42 ps, hold +9.07 ps, cell area 14,795 um2, wire 680,676 um,
power 153.5 mW), and ``runs/signoff.csv`` now holds them. Static IR drop
(from the command's IR logs) was 0.83% on VDD and 0.79% on VSS, 5.84 and
5.55 mV at 0.70 V. Coverage was 99.1% of lines and 97.5% of branches, and
27 of 30 mutants were caught (19 of 20 in control logic).

Clock trees
-----------

``clock_tree_report`` on the final database with the sign-off parasitics
(``runs/release_5/clock_tree.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - insertion mean / worst SS (ps)
     - TT (ps)
     - FF (ps)
     - skew SS / TT / FF (ps)
   * - core_clk
     - 324.4 / 362.7
     - 263.3 / 302.9
     - 231.1 / 273.5
     - 77.3 / 76.8 / 79.5
   * - host_clk
     - 291.1 / 330.4
     - 236.9 / 270.6
     - 206.2 / 237.8
     - 74.6 / 64.5 / 60.0
   * - ring_clk
     - 309.2 / 315.3
     - 231.0 / 234.9
     - 185.2 / 188.0
     - 9.9 / 6.3 / 5.8

core_clk's skew is met at every corner for the first time (121.2 / 100.9 /
94.3 ps in eco_trial_2), with 0.5 ps to spare at FF, and its worst insertion
at SS fell from 400.7 to 362.7 ps, still over 350. The balancing judges
arrivals at the slow corner only; that FF keeps its skew under 80 ps was
seen here, not aimed at.

The project's own scripts
-------------------------

``make -k checks`` after each sign-off run (the two gave the same figures and
verdicts):

- ``clock_tree_report`` failed: core_clk worst insertion 362.7 ps at SS
  against 350; every skew and every other insertion met.
- ``hold_buffers`` passed: 16,934 buffers, 1,377.3 um2, 9.31% of 14,794.8
  um2 (9.81% in eco_trial_2); core 1,193.4, host 125.2, ring 9.1 um2, 49.6
  um2 ending at ports or unclocked pins; needed by the hold checks at SS /
  TT / FF 0.37 / 1.14 / 3.30%, by shift mode alone 0.06% at SS, by none
  6.00% (``runs/release_5/hold_buffers.txt``).
- ``vt_share`` passed: SLVT 5.44% (5,646 of 103,739 cells; 3.77% in
  eco_trial_2, the core tree's cells now mostly SL).
- ``utilization`` passed: 51.84%.
- ``reset_xcheck`` passed: 30 outputs, 1,131 samples, none unknown.
- ``scan_shift_sim`` passed: 16 chains, 18,633 flops, 2 lockup latches, no
  failing chain (``runs/release_5/own_checks.txt``).

Views and exception counts
--------------------------

``make -j4 views`` ran on release_5's final database and the second sign-off
run's folder, beside the release run below, in about 15 minutes: every view
was built and every read-back passed, with the same lines as in release_4 but
for the cell counts (103,761 cells in the netlist, 258,345 instances with the
physical cells; ``runs/release_5/views_readback.txt``). The port arcs of the
six models against the block are in ``runs/release_5/views_port_arcs.txt``;
the 36 setup and hold arcs equal the block's without derate within 0.1 ps,
as in release_4. ``make exception-counts`` passed with the same counts and
matches as release_4 (``runs/release_5/exception_counts.txt``).

Release
-------

``signoff run signoff/tailwind_rve.toml --release -j 8 --out
build/signoff/release`` on the same build, after the second sign-off run,
gave **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna,
rebuilt, levels, faults (``runs/release_5/release_summary.txt``). Its
``record`` check found the run's figures within 2% of ``runs/signoff.csv``.
Commit 81e3004 is tagged ``v1.0``.
