=========================================================================
release_10: release_9's routed database through a slew touch-up
=========================================================================

Run release_10 is the fourth layout of the RTL with the seven repairs of the
design review's F rows (RTL c25ab58, as in release_7 to release_9). It
changes the stages after the electrical repair only:

- a slew touch-up stage (``flow/eco_touchup.tcl``, ``make`` target
  ``5_eco_touchup.odb``) between the electrical repair and the
  threshold-voltage step, commits 2098ed4 and 5c54c9c;
- the threshold-voltage step reads the touch-up's database and extraction,
  loads TT as well, and after its balancing makes the driver of any clock
  sink over 57 ps of slew at TT faster (``flow/clock_pin_slew.tcl``).

Synthesis to the electrical repair are release_9's: the run went on in
release_9's build folder (``/var/cache/tw_rel8``) and clone, moved to the
new commits; ``make final NUM_CORES=8`` checked each stage's input checksums
(synthesis to the electrical repair unchanged) and ran the touch-up, the
threshold-voltage step, finish and the GDS.

Probes before the run
---------------------

On release_9's threshold-voltage database with the electrical stage's
extraction, loaded at SS, FF and TT (``runs/release_10/det.tcl``,
``clk.tcl``; sessions of four threads):

- ``net13116`` (69 AOI21 A2 loads) has 17.0 ps of slew at its driver's
  output and 329.3 ps at ``_115033_/A2`` at FF, 109.4 ps of wire delay: the
  slew builds up on the wire, not at the driver. Four other nets had pins
  over 288 ps (90% of the limit): ``net15028`` (a BUFx5 to 25 loads, 318 ps),
  ``_025194_`` (a NAND2x1 to three loads, 292.5 ps at its own output),
  ``net13289`` (a BUFx2 to one load, 293 ps) and ``net14615`` (a BUFx4f to
  10 loads, 292 ps).
- The far register of ``clknet_leaf_97_core_clk_root_regs`` reads 65.83 ps
  at TT on the flow's extraction, the same figure as sign-off's: the
  extractor, the rules and the via resistances are the same. A clock-path
  transition limit (``set_max_transition 54 -clock_path``) was not checked
  at that pin by ``report_check_types``, hence a pin-by-pin reading.

The slew touch-up
-----------------

A first run counted the clock gates' clock pins as sinks and read 415 pins
over 54 ps at TT, most of them gates (up to 97.7 ps), which sign-off does
not judge (its 18,764 pins are the three clocks' sinks); it was stopped
before any edit. With sinks only and 95% of the limit (57 ps), the stage read
on the electrical stage's extraction:

- 53 data pins over 288 ps on five nets (the worst 338.73 ps), and
- 2 clock sinks over 57 ps at TT, ``u_doorbell.lookup_resp_valid`` (65.84
  ps) and ``u_write_engine.stat_rx_invalid`` (65.57 ps), both on
  ``clknet_leaf_97_core_clk_root_regs``: the two pins that release_9's
  sign-off had failed, so the pin-by-pin reading
  (``flow/clock_pin_slew.tcl``) was seen to find the miss it is for.

Its edits (``runs/release_10/stages.txt``): ``net13116`` in three groups
behind BUFx6f (driver output 94.7 ps at its worst corner), ``net15028`` and
``net14615`` in two each, ``_025194_``'s NAND2x1 to NAND2x2 (292.5 ps at
its own output) and ``net13289``'s BUFx2 to BUFx4 (199.5 ps); five of the
leaf's 24 loads to a twin of its BUFx24. 18 nets changed.

The first form of the stage routed only the changed nets, with every other
wire kept. Its detailed router stopped twice on scan-enable pins of
registers that no change touched (DRT-1231, no access point:
``u_read_align.g_slot[0].offset[2]`` at the start of the first pass, after
which its net was routed again too, and
``u_write_engine.u_table.g_entry[20].line[4]`` 90% into the next attempt's
first pass), at 43 GB on 12 threads; the run was stopped there and the stage
changed to route every net again along the global routes, as the electrical
stage does (commit b15e280). The edits were the same in both forms.

That run took about 97 minutes, 76.5 of them in detailed routing (34,977
violations after the first pass, 0 after the eighth; peak 44.9 GB on 12
threads). On its own extraction after routing: no data pin over 288 ps, no
clock sink over 57 ps at TT, setup +5.95 ps and hold -1.62 ps (before the
stage: -3.18 and +1.14 ps).

The threshold-voltage step
--------------------------

With TT loaded, the step took about 17 minutes on 8 threads. Its balancing
slowed 9 tree cells (core_clk sinks 244.4 to 342.6 ps at SS, 98.2 ps of
skew; 65.0 ps at FF); the macro step kept 24 flavour steps and refused the
rest where a macro's hold would fall under 10 ps, or fall further where it
stood under it already (for example ``macro_clock_buffer_26``, whose macro's
hold would go from 7.76 to 3.44 ps at L). No clock sink was over
57 ps at TT after it. Four setup swaps and 22 hold slowdowns gave +11.43 ps
of setup and +8.93 ps of hold on its own lines, with no pin over 95% of the
slew limit. Finish took 13 minutes (its report) and the GDS merge about two.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12`` in the
clone at b15e280 kept every stage by its checksums and ran the sign-off
command on 12 threads from about 13:22 to 14:13. It gave **SIGNOFF PASS**:
28 checks passed (lock, size, structure, placement, design, bench, coverage,
crossings, equiv, grid, lvs, parasitics, electrical, slack, corners,
gatesim, macros, rtl, drc, mutants, power, ir, exceptions, clocks,
constrained, sdc, routing, goals); frozen, antenna, rebuilt, levels, faults
and record not applicable (``runs/release_10/signoff_lines.txt``; the
figures that ``--record`` wrote are the project's ``runs/signoff.csv``). In
detail:

- ``slack``: setup +11.2 ps (functional mode, SS; +156.4 at TT, +231.7 at
  FF; shift mode +723.1 at SS), hold +8.9 ps (FF, both modes; +23.8 and
  +16.4 ps at SS in the two modes, +16.0 at TT). The paths that touch the
  SRAM and register-file views are estimates (typical-only views, their
  delays and checks derated by 10%).
- ``electrical``: 13 of 13 items, no pin over a slew, capacitance or fanout
  limit.
- ``clocks``: 16 of 16 items; clock-pin slew 52.2 ps at worst at TT (limit
  60), port registers within 47.9 ps of the mean.
- ``drc`` 0 violations, ``routing`` 0 router violations (699,401 um),
  ``ir`` 0.83% (5.80 mV), ``power`` 153.8 mW at TT (an estimate: the macros'
  power is what their Liberty states), ``gatesim`` 24 of 24.

The project's clock-tree report on the sign-off parasitics
(``runs/release_10/clock_tree.txt``) misses core_clk's skew: 81.9 / 67.1 /
65.0 ps over every sink at SS / TT / FF (limit 80, missed at SS by 1.9 ps;
67.6 / 58.3 / 60.9 ps over the registers alone), the earliest sink the write
FIFO register file ``u_host_axi.u_write_fifo.g_slice[2]``'s ``wclk`` at
260.7 ps against ``u_chunk_state.ack_queue_q[14]`` at 342.6 ps. Worst
insertion 342.6 / 279.4 / 250.6 ps (limit 350, met). host_clk: 333.5 ps and
78.5 ps of skew at SS; ring_clk: 312.9 ps and 7.6 ps; both met at every
corner. The report exits with its miss, so ``make signoff`` exits non-zero.

Hand-off views
--------------

``make -j3 views`` in the same clone, started once the sign-off run had
written its parasitics and constraints and while its later checks ran:
the abstract, the six timing models (one session for each mode and corner,
the SDC read without its driving cell) and every read-back passed
(``runs/release_10/views_readback.txt``, ``views_port_arcs.txt``).
``make views-selftest`` then saw each read-back fail on its broken view
(a truncated abstract, an obstructed keep-out, a constraint view naming a
missing instance; ``views_selftest.txt``), and ``make exception-counts``
passed: 17 exceptions in the functional mode, 3 in shift mode and 19 in
the flow's view (``exception_counts.txt``).

The project's own checks
------------------------

``make -k checks`` ran after the sign-off command inside ``make signoff``;
the threshold-voltage share, utilization, four-state reset and scan-shift
checks were also run alone beside it (``runs/release_10/own_checks.txt``):
SLVT 5.88% of cells (6,151 of 104,655; limit 32%), utilization 52.02% at
the floorplan, no unknown output after reset (30 outputs, 1,131 samples),
and 16 scan chains of 1,172 to 1,173 flops (18,756 flops, 2 lockup latches)
shifted with no failing chain. The clock-tree report's miss is above.
The hold-buffer check passed: 17,265 hold buffers, 1,407.8 of 14,915.2 um2
of standard-cell area (9.44%; limit 10%), of which 0.24 / 1.05 / 2.53% are
needed by a hold check at SS / TT / FF and 6.79% by none
(``runs/release_10/hold_buffers.txt``).

The release run
---------------

``signoff run signoff/tailwind_rve.toml --release -j 8 --out
build/signoff/release`` in the same clone, from 14:14 to 15:06, gave
**SIGNOFF PASS**: 29 checks passed, ``record`` among them (17 of 17 items,
the figures of the sign-off run's ``--record``); frozen, antenna, rebuilt,
levels and faults not applicable (``runs/release_10/release_run.txt``). The
clock-tree report's skew miss is the project's own and stands beside it, so
release_10 is not a release by the project's rule that every own check
passes.

What the next layout needs
--------------------------

- core_clk's skew at SS, 1.9 ps over 80: the write FIFO register files'
  core_clk pins are still the earliest sinks. Their buffers hang one stage
  above the clock gates, and slowing them by flavour stops where the
  macro's hold falls under 10 ps; hanging those pins lower at the tree step,
  or giving their buffers more delay with hold buffers at the macro inputs,
  would close it.
- The ECO's leaf split belongs before the ECO's extraction (the trunk
  stage), so that the ECO repairs hold on extracted clock nets.
- The touch-up routes every net again (76.5 minutes at 12 threads, 44.9 GB),
  since an incremental route stopped at pins without access points.
- The touch-up repeats the electrical stage's net signatures, cell locking,
  incremental global route and full detailed route (about 60 lines, shown by
  the ``duplicates`` tool), and the ECO's and trunk stage's shorter forms of
  them; one shared file for these steps is left for a change that a run can
  check, since release_10 ran the two copies as they stand.
