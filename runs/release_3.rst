================================================================
release_3: the converged tree step, the branch move, kept routes
================================================================

Run release_3 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` from a fresh clone of commit 936616c into an empty build
folder. Synthesis, floorplan, placement, the tree step, global and detailed
routing ran from that commit; the RTL is that of commit 145416c. The ECO ran
twice in the same build: first from commit 064ecf7 (pulled into the clone
before the run reached the ECO, which changes only ``flow/eco.tcl``), whose
detailed routing grew past the machine's memory and was stopped by the
kernel, then from commit d84ecba by the same ``make signoff`` command, which
redid the ECO and every later stage and left the earlier ones as built (their
stamps did not change). Detailed routing and the ECO ran on 12 threads with
nothing beside them but read-only sessions of about 2 GB.

Changes against release_2
-------------------------

1. **The tree step's hold repair sweeps to convergence** (commit 90564f7).
   ``repair_timing`` counts its passes by the endpoints it works on and
   stops once the count passes ``-max_passes`` (10,000 by default) at the
   end of a sweep. With about 10,800 hold endpoints it had stopped after one
   sweep in every earlier run (RSZ-0064 at -131.1 ps in release_2).

2. **Branch buffers move to their loads** (commit 29abc22,
   ``flow/branch_move.tcl``). core_clk's tree buffers whose loads' centre
   lies more than 40 um away are moved there and legalized, before the
   root's delay buffers and the timing repair.

3. **The ECO keeps the global routes of the nets it does not change**
   (commits 064ecf7 and d84ecba). release_2's ECO took every wire off and
   ran a new global route of the whole design after its repair; the new
   routes moved core_clk's latest register from 471.5 to 560.5 ps at SS and
   lost the repaired slack (+20.3 to -189.4 ps). The ECO now records its
   repair for incremental global routing, gives new global routes only to
   the nets whose pins changed or moved, and keeps the flow's global routes
   of every other net, clock nets included. It also reads the flow's dont-use
   list (release_2's ECO had none), with the HB delay cells freed for hold,
   and repairs hold with 10 ps of margin (15 in release_2).

The ECO's first form (commit 064ecf7) also kept the wires of the unchanged
nets and let the detailed router route the rest. It did not hold: the router
routed every net again on top of the kept wires, reached 1,256,344 violations
at 30% of its first pass and 47,057 MB, and the kernel stopped it
(``runs/release_3/eco_first_attempt.txt``, an excerpt of the run's make
output). Its repair, which the second form repeats, is in the table below.
The second form takes every signal wire off after the incremental global
route and routes all signal nets in detail, each in its kept or new global
route.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 84,962 cells, 24,905 um2 with the macros, as release_2
     - 2 min
   * - floorplan and placement
     - as release_2; 18,633 flops on 16 chains of 1,164 to 1,165, 2 lockup
       latches
     - 14 min
   * - tree
     - 1,485 gate clones, 182 SE buffers; 8 core_clk tree buffers moved to
       their loads' centre; setup -7.78 ps and TNS -126 ps after repair (424
       cells resized, 65 buffers); hold: 10,582 endpoints in both modes
       before repair, +6.50 ps after sweeping to convergence (the resizer
       reported 17,184 buffers)
     - 36 min
   * - global route
     - 0 overflow, 914,228 um; setup -104.1 ps, TNS -29.3 ns, hold -41.9 ps
       on global-route estimates, not repaired in the stage
     - 12 min
   * - detailed route
     - 0 violations, 726,695 um of wire; 41.4 GB peak on 12 threads
     - 56 min
   * - ECO (second form)
     - on extracted parasitics: setup -147.6 ps, hold -45.2 ps, setup TNS
       -45.2 ns (the same after the second read over the estimate); repair:
       setup +20.25 ps (20 ps margin, 311 cells resized, 19 buffers), hold
       +10.00 ps (10 ps margin) from 2,610 endpoints (the resizer reported
       1,014 buffers); legalization moved 2,870 cells, 23.0 um at most; 5,878
       nets changed, none of them a clock net, given new global routes; every
       signal net routed in detail in its global route: 0 violations after
       eight passes, 731,479 um, 44.5 GB peak; extracted again: setup -46.79
       ps, hold -1.40 ps, TNS -3.9 ns, slew over at 2 pins (the flow's view of
       both modes and all corners)
     - 75 min (49 in detailed routing)
   * - finish and sign-off
     - GDS; ``signoff run --record`` on 12 threads
     - 43 min

The ECO's repair was the same in both forms (the same figures, buffers and
5,878 changed nets), as the thread count was the same.

Sign-off
--------

``signoff run signoff/tailwind_rve.toml --record -j 12`` gave **SIGNOFF
FAIL**, 25 checks passed; slack and clocks failed and electrical is open
(``runs/release_3/signoff_summary.txt``).

- **slack**: setup in functional mode at SS -46.8 ps, 225 of 40,969
  endpoints, 3.9 ns in all, worst ``u_read_align.s1_id[1]`` into
  ``u_read_align.g_slot[17].progress[4]``: the register drives the slot
  decode through buffered nets of 75 and 56 loads, and the OA211x2 behind the
  second takes 221 ps with its wire. Hold in shift mode at FF -2.1 ps at one
  endpoint: ``net_tx_ready`` into ``u_put_builder.out_valid``, whose clock
  arrives 44 ps after the register that the port budget refers to.
  Functional hold passes at SS, TT and FF, so its pending row failed as
  having nothing under it and is removed.
- **clocks**: core_clk port skew 65.1 ps at SS (150 of 873 port registers)
  and 56.8 ps at TT (56), against 53.3; met at FF. Clock-pin slew passes at
  every corner, so its pending row is removed.
- **electrical** (open): slew 0.3212 and 0.3207 ns against 0.32 at SS at
  ``u_read_align.g_hold[0].data[238]`` and ``u_write_engine.g_hold[0].data[183]``
  in both modes; capacitance passes.
- Passed: lock, size, placement, structure, grid, bench, design, coverage
  (99.1% lines, 97.5% branches), equiv, lvs, gatesim (24 of 24), macros,
  crossings, rtl, parasitics, corners, drc, mutants (90%, control 95%),
  power (153.1 mW), ir (0.83% on VDD, 0.79% on VSS), exceptions,
  constrained, sdc, routing, goals.

The figures of ``runs/signoff.csv`` are now this run's: cell area 15,420
um2, wire 731,479 um, setup -46.8 ps, hold -2.1 ps, power 153.1 mW.

The tree step
-------------

On the tree step's database with placement estimates
(``runs/release_3/tree_step_clock.txt``), core_clk's worst insertion is
447.0 / 363.5 / 315.5 ps and its skew 120.9 / 104.4 / 95.0 ps at SS / TT /
FF; release_2's tree step read 471.5 ps and 175.7 ps at SS after routing.
host_clk's skew is 85.0 ps at SS. After routing and the ECO, on the sign-off
parasitics, core_clk reads 473.0 / 389.0 / 341.1 ps and 150.3 / 130.8 / 120.0
ps: the ECO no longer moves the clock nets, and the rise from the tree step
is that of extracted against estimated wire.

The converged hold repair took 24,019 hold buffers, 1,751.0 um2 or 11.56% of
the standard-cell area, at the tree step alone
(``runs/release_3/tree_step_hold_buffers.txt``): 9.05% are needed by FF's
hold checks on placement estimates, almost all of them in functional mode,
where the core tree's spread sets the hold that the paths need.

Hold with delay cells at the tree step
--------------------------------------

At FF an ``HB4xp67`` gives about 35 ps for 0.102 um2 and a ``BUFx2`` 14 ps
for 0.073 um2 (the RVT Liberty's first table entries), so the same hold needs
about 40% less area in delay cells. A trial ran release_3's placement through
the tree step with the HB cells freed for the hold repair only, at 3 threads
(``runs/release_3/hb_tree_trial.txt``): 11,819 hold buffers, 11,817 of them
HB cells, 1,206.2 um2 or 8.26% of the standard-cell area (11.56% in
release_3), of which 5.01% are needed by FF's hold checks; hold +3.97 ps and
setup -5.71 ps after the step (+6.50 and -7.78 in release_3). The change is
in ``flow/post_cts.tcl`` since the commit that lands this record; no run has
routed it yet.

What was not run
----------------

``make views`` was started on release_3's database after this record and
stopped unfinished for the end of the session, so the hand-off views of the
integration notes are still release_2's. ``make exception-counts`` ran on
release_3's database and passed (17 exceptions in functional mode, 3 in
shift mode, 19 in the flow's constraints, where the case analysis on
``scan_en`` is unused by design); the counts per row in the integration notes
were not renewed from it. The tree step with HB delay cells was run only
to the tree step, not routed or signed off. No second repair round was run
on the ECO's own extraction.

The project's own scripts
-------------------------

``make -k checks`` ran after sign-off in the same ``make signoff``:

- ``clock_tree_report`` failed: core_clk worst insertion 473.0 / 389.0 /
  341.1 ps and skew 150.3 / 130.8 / 120.0 ps at SS / TT / FF (insertion met
  at FF); host_clk skew 82.9 ps at SS, met at TT and FF (71.9, 67.2 ps);
  ring_clk 9.9 ps at SS.
- ``hold_buffers`` failed: 26,573 buffers, 2,011.7 um2, 13.05% of 15,420 um2
  (13.46% in release_2); core 1,659.5, host 242.8 and ring 9.4 um2; needed
  by the hold checks at SS / TT / FF 0.53 / 1.46 / 4.52%, by shift mode
  alone 0.08%, by none 8.52%. The tree step's own 11.56% on placement
  estimates is most of it; on the extracted tree most of those buffers are
  no longer needed.
- ``vt_share`` passed: SLVT 2.72% (3,079 of 113,327 cells).
- ``utilization`` passed: 51.84%.
- ``reset_xcheck`` passed: 30 outputs, 1,131 samples, none unknown.
- ``scan_shift_sim`` passed: 16 chains of 1,164 to 1,165, 18,633 flops,
  2 lockup latches, no failing chain.
