==================================================================
release_2: shift-mode hold in the flow's view, and the ECO's wires
==================================================================

Run release_2 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` from a fresh clone into an empty build folder. Synthesis,
floorplan and placement ran from commit 685dac6; at the tree step the run was
stopped and started again from commit 7bfe353, whose constraints change only
the tree step and what follows (the stamps of synthesis, floorplan and
placement did not change); the ECO ran from commit 045a62e, committed before
the run reached it. The RTL is that of commit 145416c. Detailed routing and
the ECO ran on 12 threads, with nothing else beside them but read-only
sessions of about 2 GB.

Changes against release_1
-------------------------

Three causes found in release_1's misses were fixed before this run:

1. **The ECO's database lost the router's patches** (commit 685dac6).
   ``flow/eco.tcl`` wrote ``5_route.odb`` after the closing extraction,
   which drops the patches that detailed routing adds for minimum area and
   spacing. release_1 then failed routing (31,966 Min_Area on M2), drc and
   lvs. The database and its SDC are now written before the extraction.

2. **No repair saw shift-mode hold between the trees** (commit 7bfe353).
   The functional constraints bound each synchronizer input with
   ``set_min_delay 0 -ignore_clock_latency -to`` the input. With no launch
   clock named, that exception also covered the paths of ``shift_clk``, which
   the flow's constraints add on the same pins, so in the flow's view a
   shift-mode path into a synchronizer had a zero min delay without clock
   latency and met. Sign-off's shift mode has no such exception and times
   those paths as ordinary hold paths on one clock: -78 to -82 ps in
   release_1. The flow's constraints now add ``set_min_delay 0 -from
   [get_clocks shift_clk]`` with clock latency to the same inputs. Being the
   more specific exception, it replaces the functional one for the tester
   clock's paths, and gives the required time of an ordinary hold check.
   ``runs/release_2/shift_view_probe.tcl`` showed it on one gray-pointer bit
   on this run's placed database, with 50 ps of clock latency set at the
   launch flop and 120 ps at the capture flop: -39.41 ps of slack in the
   shift constraints and -39.41 ps in the flow's constraints with the added
   min delay (38.59 ps met without it). The flow's constraints also give the
   functional pins shift mode's port budgets, which they lacked (output hold
   at ``ring_out_data[0]``, -2.9 ps at FF in release_1).

3. **The ECO's repair timed the nets it changed without wire** (commit
   045a62e). After extraction the ECO read the SPEF and repaired; a net that
   the repair changes loses its extracted parasitics, and on a routed design
   the resizer's own estimate gives it none (OpenROAD report 6064, "RSZ:
   extract parasitics for repair timing and repair design inside rsz
   code"). In release_1 the repair reached +0.07 ps of setup slack and the
   rerouted design -106.6 ps. The ECO now makes the placement estimate,
   then reads the extracted parasitics again over it for every corner, so
   that unchanged nets keep their extracted values and changed nets get the
   estimate. On a small routed test design the slack after the second read
   equalled that of the extraction alone (-242.136 ps both, against
   -246.895 ps on the estimate). The ECO also repairs with 20 ps of setup
   margin and 15 ps of hold margin, for the drift of the full reroute (21 ps
   of hold at FF in release_1).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 84,962 cells, 24,905 um2 with the macros
     - 2 min
   * - floorplan
     - as release_1
     - 2 min
   * - placement
     - 50% utilization; 18,633 flops on 16 chains of 1,164 to 1,165, lockup
       latches ``scan_lockup_14_974`` and ``scan_lockup_15_964``, as in
       release_1
     - 10 min
   * - tree
     - 1,485 gate clones, 182 SE buffers; setup +0.018 ps after repair (496
       cells resized, 74 buffers); hold: 10,796 endpoints in both modes before
       repair (the shift-mode crossings now among them), -131.1 ps and TNS
       -85.0 ns after one sweep of 5,853 hold buffers (RSZ-0064), at
       ``u_host_axi.u_core_link.active``'s scan input; 51% utilization
     - 24 min
   * - global route
     - 0 overflow, 865,484 um; setup -107.3 ps, TNS -29.8 ns on global-route
       estimates, not repaired in the stage
     - 9 min
   * - detailed route
     - 0 violations, 688,307 um of wire; 40.0 GB peak on 12 threads
     - 41 min
   * - ECO
     - on extracted parasitics: setup -155.1 ps, hold -122.3 ps, setup TNS
       -31.5 ns (the same after the second read over the estimate); repair:
       setup +20.3 ps (20 ps margin, 387 cells resized, 19 buffers), hold
       -4.1 ps after sweeping to convergence, 197 drivers unannotated;
       legalization moved cells 0.1 um on average and 26 um at most, 22,057
       nets changed; full reroute: 925,578 um of global route, 0 violations
       after eight passes, 41.3 GB peak; extracted again: setup -189.45 ps,
       hold -68.52 ps, TNS -10.5 ns
     - 55 min
   * - finish and sign-off
     - GDS; ``signoff run --record`` on 12 threads
     - 45 min

The hold repair reported 2,233 buffers, but the final database holds 24,357
instances named ``holdN`` (``scripts/hold_buffers.tcl``), 10,654 of them
``HB4xp67``. The resizer resets its count when it backs out a buffer, so its
own totals are low. The ECO reads the database without the flow's
``DONT_USE_CELLS``, so its repair could use the delay cells (``HB*xp67``)
and a few ``x1p5`` cells that the flow bars. Routing, drc and lvs pass with
them.

Sign-off
--------

``signoff run signoff/tailwind_rve.toml --record -j 12`` gave **SIGNOFF
FAIL**, 22 checks passed. Routing, drc and lvs failed only because their
pending rows from release_1 had nothing left under them, and the pending
row of output hold in shift mode likewise. The real misses:

.. list-table::
   :header-rows: 1

   * - Check
     - release_1
     - release_2
   * - setup, func, SS
     - -106.6 ps, 292 endpoints
     - -189.4 ps, 297 endpoints
   * - hold, func, TT / FF
     - -5.4 / -14.4 ps
     - -31.8 / -68.5 ps (478 endpoints at FF); SS met
   * - hold, shift, SS / TT / FF
     - -78.3 / -79.7 / -82.4 ps, at the crossings between trees
     - met / -31.8 / -68.5 ps, the functional paths; the crossings pass
   * - output hold, shift, FF
     - -2.9 ps
     - met
   * - electrical
     - slew at 60 / 11 / 8 pins, 29.6 fF at one pin
     - slew at 162 / 71 / 61 pins (0.80 ns), 23.17 fF at one pin
   * - port skew, core_clk, SS
     - 95.9 ps against 53.3
     - 144.3 ps
   * - clock-pin slew, TT
     - 62.8 ps at 9 pins
     - 116.0 ps at 11 pins
   * - routing, drc, lvs
     - fail (patches dropped)
     - pass

The figures of ``runs/signoff.csv`` are now this run's: 84,940 cells at
synthesis, 15,498 um2 of standard cells, 734,600 um of wire, 153.1 mW.
``runs/release_2/signoff_summary.txt`` has the verdict lines.

The project's own scripts
-------------------------

``make signoff`` ran the clock tree report after the sign-off run and
stopped at its misses, so the other scripts ran afterwards on the same
build folder with ``make -k hold-buffers vt-share utilization reset-xcheck
scan-shift``.

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``clock_tree_report``
     - misses core_clk insertion (560.5 / 479.7 / 436.6 ps at SS / TT / FF)
       and skew (261.2 / 240.6 / 232.3 ps); host_clk and ring_clk met
   * - ``hold_buffers``
     - miss: 13.46% of standard-cell area (24,357 buffers, 2,086 um2),
       core_clk 11.68%, host_clk 1.14%, ring_clk 0.08%; needed by the hold
       checks 0.98 / 2.10 / 4.07% at SS / TT / FF (shift mode alone 0.08%),
       by none 9.39%
   * - ``vt_share``
     - pass: 2.87% SLVT (3,191 of 111,124 cells)
   * - ``utilization``
     - pass: 51.84% at the floorplan
   * - ``reset_xcheck``
     - pass: no unknown among 30 control outputs after reset
   * - ``scan_shift_sim``
     - pass: 16 chains of 1,164 to 1,165 flops, 2 lockup latches, no
       failing chain

Most hold buffers are needed by no check on the final database. They were
inserted on the clock arrivals of the tree step and of the ECO's view, which
the full reroute then moved.

Hand-off views
--------------

``make -j4 views`` built every view from the final database and the sign-off
run's parasitics, and each read-back passed (``runs/excerpts/views_readback.txt``).
The Liberty models' port arcs against the block's own timing at the same
corner (``runs/excerpts/views_port_arcs.txt``), at SS:

.. list-table::
   :header-rows: 1

   * - Port, arc
     - model (ps)
     - block (ps)
     - block without derates (ps)
   * - ``axi_rdata[0]``, setup
     - -147.3
     - -131.9
     - -147.3
   * - ``db_desc[0]``, hold
     - 135.6
     - 164.5
     - 135.6
   * - ``cq_data[0]``, latest clock to output
     - 472.4
     - 478.7
     - 455.9
   * - ``net_rx_ready``, earliest clock to output
     - 707.5
     - 494.9
     - 520.9

The models carry no OCV, and each output has only its latest clock-to-output
table, which a top would use for hold too. The integration notes, section
Timing models, give the margin that the chip must keep for both.
``make views-selftest`` was not run on this run's database.

What the reroute did
--------------------

The ECO's repair ends with setup at +20.3 ps and hold at -4.1 ps on its own
view. It then takes every signal wire off, clock nets included, and routes
the design again. The clock tree report on the same design before and after
shows what that costs (``runs/release_2/clock_tree_before_eco.txt`` and
``clock_tree_final.txt``):

.. list-table::
   :header-rows: 1

   * - core_clk
     - before the ECO
     - final
   * - insertion SS / TT / FF (ps)
     - 471.5 / 393.8 / 351.9
     - 560.5 / 479.7 / 436.6
   * - skew SS / TT / FF (ps)
     - 175.7 / 158.0 / 150.7
     - 261.2 / 240.6 / 232.3

host_clk went from 83.6 to 74.5 ps of skew at SS, and ring_clk stayed at
10 ps. The worst setup path after the reroute starts at ``done_ptr[3]``,
whose inverter drives 15 loads; the net's far end sees 544 ps of slew and
178 ps of wire. The worst slew pins (0.80 ns) sit on nets of the same kind.
Each ECO so far has repaired one set of routes and signed off another.
The next ECO keeps the wires and guides of every net whose pins did not
change, clock nets first, and routes only the nets that its repair changed,
as the sign-off command's notes on closing advise for ASAP7 (there, an ECO
that took every wire off but kept the guides stayed within 7 ps). That stage has not been written or run.

The core tree
-------------

``runs/release_2/tree_wires.tcl`` lists every tree buffer with the distance
to its driver, on this run's tree-step database
(``runs/release_2/tree_wires.txt``). The register tree's last-level buffers
stand near the die's centre line (x = 142 to 153 um) and drive their leaves
over 80 to 146 um of unbuffered wire: ``clkbuf_4_14_0`` at (142.7, 79.0) has
nine leaves at x = 56 to 97 um, reached 77 ps after its output, and
``clkbuf_4_6_0`` at (152.8, 129.2) has 14 loads up to x = 265 um, reached
111 ps after its output. The buffer distance of 50 um does not reach these
nets. This is the core_clk skew at the tree step, before any reroute.

``runs/release_2/branch_move.tcl`` tried the simplest fix on the tree-step
database: each core_clk tree buffer whose loads' centre lies more than
40 um away is moved there and legalized, and the register arrivals are read
before and after at the slow corner on placement estimates
(``runs/release_2/branch_move.txt``). Eight buffers moved, among them
``clkbuf_4_14_0`` by 128 um and ``clkbuf_4_6_0`` by 88 um. The spread of
core_clk's register arrivals fell from 182.7 to 144.5 ps and its latest
arrival from 485.2 to 447.0 ps, the earliest staying at 302.5 ps. With a
20 um threshold 22 buffers moved, for 146.1 ps. The trial has no timing
repair, routing or sign-off behind it, and the moves are not in the flow.

The tree step's hold repair
---------------------------

The tree step's hold repair stopped after one sweep at -131 ps (RSZ-0064)
with the buffer budget far from used, in this run as in full_pass_1 and
release_1. ``repair_timing`` counts its passes by the endpoints that it
works on and stops once the count passes ``-max_passes`` (10,000 by default)
at the end of a sweep. With 10,796 hold endpoints the first sweep ends the
repair, one buffer an endpoint. The ECO's hold repair with ``-max_passes
1000000`` (commit f0ceaec) swept until no buffer helped and took hold from
-122.3 to -4.1 ps. Commit 90564f7 gives the tree step the same setting; no
run has used it yet.

Tree step and global route with both fixes
-------------------------------------------

After release_2, the tree step and the global route ran again on release_2's
placed database (copied), with the hold repair sweeping to convergence
(commit 90564f7) and the branch move of ``flow/branch_move.tcl`` after the
tree, through ORFS ``do-cts`` and ``do-grt`` at 8 threads. Eight core_clk
tree buffers moved (FLW-0082), as in the trial above.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_2
     - with both fixes
   * - core_clk register arrivals at SS, placement estimates (ps)
     - 302.5 to 485.2, spread 182.7
     - 302.5 to 447.0, spread 144.5
   * - hold after the tree step's repair (ps)
     - -131.1, one sweep (RSZ-0064)
     - +6.5 after legalization (+10.0, the margin, at the end of repair)
   * - hold buffers the repair reported, area growth
     - 5,853, +3.6%
     - 17,184, +6.3%
   * - setup after the tree step (ps)
     - +0.018
     - -7.78 after legalization, TNS -0.13 ns
   * - global route: overflow, wire, setup (ps), TNS (ns)
     - 0, 865,484 um, -107.3, -29.8
     - 0, 914,228 um, -104.1, -29.3

Hold now closes at the tree step, at the price of three times the buffers
that one sweep placed, which puts the hold-buffer share at risk before the
ECO adds its own. The branch move takes 38 ps off the core_clk spread. Setup
at global route is about the same. Neither detailed routing, the ECO nor
sign-off has run on this database, and the hold-buffer share was not
measured on it.

What was not run
----------------

``signoff run --release`` was not run, since the run fails. The ECO that keeps unchanged routes has not been written, and the tree step
of commit 90564f7 with the branch move has run only to global route.
