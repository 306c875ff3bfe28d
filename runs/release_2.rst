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
   the resizer's own estimate gives it none (OpenROAD issue 6064, "RSZ:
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
