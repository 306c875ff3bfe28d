=========================================================
release_4: HB delay cells at the tree step, ECO margins
=========================================================

Run release_4 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` in a fresh clone into an empty build folder on a new
machine (no earlier build was left). The clone was made at commit 31cfd93
and started with ``make place``, then ``make route``; commit 81e84e7, which
changes only ``flow/eco.tcl``, was pulled into it while the tree step ran,
before any stage that reads that file, and ``make signoff`` then ran the ECO
and every later stage. Every stage therefore ran from the files of commit
81e84e7, the RTL of commit 145416c. Detailed routing and the ECO ran on 12
threads with nothing beside them but read-only sessions of under 2 GB.

Changes against release_3
-------------------------

1. **HB delay cells for the tree step's hold repair** (commit 0dd7151). At
   FF an ``HB4xp67`` gives about 35 ps for 0.102 um2 and a ``BUFx2`` 14 ps
   for 0.073 um2, so the same hold takes about 40% less area. The trial on
   release_3's placement had taken the tree step's hold buffers from 11.56%
   to 8.26% of the standard-cell area.

2. **ECO margins from release_3's losses** (commit 81e84e7). release_3's ECO
   repaired setup to +20.25 ps and hold to +10.00 ps on its own estimates,
   and read -46.79 and -1.40 ps after its routing on extraction, with two
   register inputs 1.2 ps over the slew limit. The ECO now repairs setup
   with 80 ps of margin, hold with 15 ps (the hold repair keeping 20 ps of
   setup margin, so that it can still buffer paths with less setup slack than
   80 ps), and slew with 5% below the limit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis, floorplan and placement
     - as release_3 (the same RTL and scripts)
     - 2 and 14 min
   * - tree
     - 1,485 gate clones, 182 SE buffers; 8 core_clk tree buffers moved to
       their loads' centre; root delay buffers: 7 on ring_clk, none on
       core_clk (mean 357 ps at the slow corner) or host_clk (303 ps);
       repair: 265 buffers for slew, setup -5.71 ps (424 cells resized, 65
       buffers), hold +3.97 ps from 10,582 endpoints, as in the trial on
       release_3's placement
     - 27 min
   * - global route
     - 0 overflow, 849,624 um (914,228 in release_3); setup -83.94 ps, TNS
       -23.2 ns on global-route estimates, not repaired in the stage
     - 10 min
   * - detailed route
     - 0 violations, 675,806 um of wire (726,695 in release_3); 39.0 GB
       peak on 12 threads
     - 60 min (55 in the router)
   * - ECO
     - on extracted parasitics: setup -104.52 ps, hold -14.98 ps, setup TNS
       -27.1 ns (-147.6, -45.2 and -45.2 in release_3); repair: 18 buffers
       in 14 nets for slew; setup +11.56 ps with 80 ps of margin, 932
       endpoints left under the margin (1,210 cells resized, 1,024 of them
       to another threshold voltage, 60 buffers, 22 clones), hold +15.00 ps
       from 4,966 endpoints (the resizer reported 1,595 buffers);
       legalization moved cells by 19.2 um at most; 11,987 nets changed,
       none of them a clock net, given new global routes (twice release_3's
       5,878: a cell moved to another threshold voltage changes its nets'
       signature, though not their pins); every signal net routed in detail
       in its global route: 0 violations after six passes (33,531, 4,207,
       2,992, 106, 4, 0), 681,453 um, 42.9 GB peak; extracted again: setup
       -19.36 ps, TNS -70.9 ps, hold +11.20 ps, slew 0.04 ps over at one
       clock-gate enable (the flow's view of both modes and all corners)
     - 84 min (55 in detailed routing)
   * - finish and sign-off
     - GDS; ``signoff run --record`` on 12 threads
     - 15 min finish and GDS, 56 min sign-off

Sign-off
--------

``signoff run signoff/tailwind_rve.toml --record -j 12`` gave **SIGNOFF
FAIL**, 25 checks passed; slack and clocks failed and electrical is open
(``runs/release_4/signoff_summary.txt``).

- **slack**: setup in functional mode at SS -19.4 ps, 11 of 40,969
  endpoints, 70.9 ps in all (-46.8 ps at 225 endpoints in release_3). The
  worst path runs from ``u_put_builder.apply_entry[0]`` to
  ``u_put_builder.next_put_beats[4]``: 951 ps of logic through buffered nets
  of 25 and 64 loads and 171 ps at the OA211x2 behind the second, launched
  at 381.6 ps of the core tree and captured at 294.5 ps behind a gate clone,
  so the tree's spread costs this path 87 ps. Hold passes in both modes at
  SS, TT and FF (worst +4.5 ps over all): the shift-mode miss of release_3
  (-2.1 ps at ``net_tx_ready``) is gone, so its pending row failed as having
  nothing under it and is removed.
- **clocks**: core_clk port skew 53.7 ps at SS against 53.3, one of 873 port
  registers (``u_completion.rxc_ready``, early: 270.1 ps against a mean of
  323.7); met at TT and FF (65.1 / 56.8 ps at SS / TT in release_3).
  Clock-pin slew at TT 65.1 ps against 60 at 13 of 18,641 clock pins, the
  worst at ``u_host_axi.u_write_fifo.u_sync_write_pointer.g_bit[0].u_stage2``,
  in both modes; it passed in release_3. A pending row is added for it.
- **electrical** (open): slew 0.32004 ns against 0.32 at SS at one clock-gate
  enable, ``u_read_align.g_slot[47].u_gate.u_icg/ENA``, in both modes (two
  register inputs 1.2 ps over in release_3); capacitance passes.
- Passed: lock, size, placement, structure, grid, bench, design, coverage
  (99.1% lines, 97.5% branches), equiv, lvs, gatesim (24 of 24), macros,
  crossings, rtl, parasitics, corners, drc, mutants (90%, control 95%),
  power (151.9 mW at TT in the workload), ir (0.83% on VDD, 0.79% on VSS),
  exceptions, constrained, sdc, routing, goals.

The figures of ``runs/signoff.csv`` are now this run's: cell area 15,123.9
um2, wire 681,453 um, setup -19.4 ps, hold +4.5 ps, power 151.9 mW.

Clock trees
-----------

``clock_tree_report`` on the final database with the sign-off parasitics
(``runs/release_4/clock_tree.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - insertion mean / worst SS (ps)
     - TT (ps)
     - FF (ps)
     - skew SS / TT / FF (ps)
   * - core_clk
     - 350.3 / 413.4
     - 279.0 / 334.4
     - 238.3 / 289.7
     - 124.4 / 106.8 / 97.5
   * - host_clk
     - 289.9 / 329.6
     - 235.8 / 269.8
     - 205.2 / 236.9
     - 73.5 / 63.4 / 58.9
   * - ring_clk
     - 309.2 / 315.2
     - 231.0 / 234.8
     - 185.2 / 187.9
     - 9.6 / 6.3 / 5.8

Against release_3 (473.0 / 389.0 / 341.1 ps worst insertion and 150.3 /
130.8 / 120.0 ps skew on core_clk) the core tree is 60 ps shorter at SS and
26 ps tighter; its insertion is now met at TT and FF, and host_clk's skew at
every corner (82.9 ps at SS in release_3). The tree step is the same as
release_3's but for the hold repair's cells, and the tree was built on the
same placement with the same settings, so the difference comes after the
tree is built: fewer hold buffers in the rows and less wire (681,453
against 731,479 um) around the clock nets. Which of the two moved the
clock arrivals was not measured. The skew of 124.4 ps at SS is still
the largest open miss; it is what the setup path above and the port skew
come from.

The port registers at the tree step
-----------------------------------

On release_4's tree-step database (placement estimates, SS), the 947
registers at the ends of core_clk port paths reach their clock up to 75.0 ps
after the mean that the port budgets use (356.7 ps), 65 of them more than
53.3 ps after it (``runs/release_4/port_registers.txt``, made by
``runs/release_4/port_registers.tcl``). They are late as a group: the
doorbell's 134 port registers on average 54.1 ps after the mean, the
completion's 38.3 and the write engine's 34.8, against 13.3 for the put
builder's. They stand at the west and south edges, and the late ones sit
behind gate clones (ICGx3 and ICGx5), one stage more than a free register.
After routing, sign-off found the spread at SS on the other side: one port
register 53.7 ps early against a mean of 323.7 ps.

Commit bce31f6 adds ``flow/port_retap.tcl``, which the tree step runs only
when ``PORT_RETAP_PS`` is set: each core_clk port register more than that
many ps after the mean at the slow corner has its gate clone's clock pin, or
its own, moved from its leaf buffer to that buffer's input net. Run on the
tree-step database above (after its repair, as a test of the script), a
25 ps threshold moved 51 clock pins and brought the latest port register from
75.0 to 45.7 ps after the mean (which rose from 356.7 to 362.7 ps). A whole tree step with the move, from
release_4's placement on 3 threads beside the sign-off run, was started after
the ECO; its first attempt stopped on a name clash with the tree step's own
variables (fixed in the next commit), and the second ran to the end
(``runs/release_4/port_retap_trial.txt``). It moved the same 51 clock pins
before the repair. Setup repair then met setup at +0.07 ps on 1,995
endpoints with 634 cells resized (424 in release_4), and the hold repair
swept 11,255 endpoints (10,582 in release_4) to convergence and stopped at
-32.2 ps (RSZ-0064), worst at ``u_chunk_state.last_word_q[4]`` SI, with the
area grown 4.4% over the step (4.3% in release_4). The step ended at setup
-5.16 ps and hold -32.30 ps, against -5.71 and +3.97 ps without the move.
The move gives port registers an earlier clock and with it the scan paths
that start at them, which the hold repair could not make up everywhere. It
stays off; the hold repair's stop at that SI pin was not looked into, and no
clock or hold-buffer report was run on the trial's database.

Clock-pin slew
--------------

The 13 clock pins over 60 ps at TT hang on one host_clk leaf net,
``clknet_leaf_15_host_clk_root_regs``, whose BUFx24 stands at x 212.9 um and
drives 25 registers in two groups about 85 um apart: the read FIFO's pointer
registers at x 160 to 164 um and the write FIFO's pointer synchronizers at x
246 to 251 um (``runs/release_4/clock_slew_leaf.txt``, made by
``runs/release_4/clock_slew_leaf.tcl`` on the sign-off parasitics at TT). The
tree builder's sink clustering is set to a 60 um diameter; why it left this
leaf wider was not looked into. The same tree step passed this check in
release_3.

The project's own scripts
-------------------------

``make -k checks`` ran after sign-off in the same ``make signoff``:

- ``clock_tree_report`` failed: core_clk skew 124.4 / 106.8 / 97.5 ps at SS
  / TT / FF and worst insertion 413.4 ps at SS (see Clock trees above).
- ``hold_buffers`` failed: 16,703 buffers, 1,704.6 um2, 11.27% of 15,123.9
  um2 (13.05% in release_3); core 1,487.6, host 135.5, ring 8.7 um2, 72.8 um2
  ending at ports or unclocked pins; needed by the hold checks at SS / TT /
  FF 0.33 / 0.78 / 2.85%, by shift mode alone 0.02%, by none 8.43%
  (``runs/release_4/hold_buffers.txt``).
- ``vt_share`` passed: SLVT 3.71% (3,844 of 103,522 cells; 2.72% in
  release_3, the ECO's setup repair moved 1,024 cells to another threshold
  voltage).
- ``utilization`` passed: 51.84%.
- ``reset_xcheck`` passed: 30 outputs, 1,131 samples, none unknown.
- ``scan_shift_sim`` passed: 16 chains of 1,164 to 1,165, 18,633 flops,
  2 lockup latches, no failing chain (``runs/release_4/own_checks.txt``).

Views and exception counts
--------------------------

``make -j4 views`` ran on release_4's final database and sign-off folder
after the sign-off run, in 17 minutes: every view was built and every
read-back passed (``runs/release_4/views_readback.txt``), and the port arcs
of the six models against the block are in
``runs/release_4/views_port_arcs.txt``. ``make exception-counts`` passed
with 17 exceptions in functional mode, 3 in shift mode and 19 in the flow's
constraints, the same matches as in release_2
(``runs/release_4/exception_counts.txt``). The integration notes now give
these figures.

What was not run
----------------

``make views-selftest`` and ``make checks-selftest`` were not run on this
run's database. No second repair round was run on the ECO's own extraction.
The port register move was run only to the tree step, not routed or signed
off, and no clock or hold-buffer report was run on its database. CI was not run locally for these commits; they change the tree step and
the ECO, which CI does not run, and documents.

