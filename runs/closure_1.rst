=======================================================
closure_1: the first make signoff from a clean checkout
=======================================================

Run closure_1 is ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit 5d6abae into an empty build folder, with the RTL of commit 145416c
(the notice put after a core reset, the one change after the freeze). The
flow ran on eight threads, detailed routing and the ECO on 14. The misses of
full_pass_1 were taken one class at a time; this record gives each class's
cause, the fix that went into the run and the result.

The ECO stage of that clone did not finish. Its incremental global route ran
single-threaded for 54 minutes, and its detailed route then grew past 44 GB
and was stopped by the kernel (exit 137). Commit 341732a makes the ECO route
the whole design again after repair. A second clone of that commit took the
base stages of the first over unchanged (their checksum stamps matched, so
``make`` redid nothing before the ECO) and ran ``make signoff`` from the ECO
on. Every figure below comes from one of those two builds.

The second clone's ECO detailed route was stopped in its second pass, when
the session that ran it ended, and was not resumed: run release_1 (record
``release_1``) starts again from a fresh clone of a later commit. So
closure_1 gave no sign-off verdict.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 84,962 cells (83,067 at the freeze); 2 minutes
   * - floorplan
     - 336.96 x 168.48 um, 49% utilization with the new grid
   * - placement
     - 16 chains of 1,164 to 1,165 flops, lockup latches
       ``scan_lockup_14_974`` (core_clk) and ``scan_lockup_15_964``
       (host_clk); 50% utilization
   * - tree
     - 1,485 gate clones, 182 SE buffers, 61 dummy loads on core_clk; setup
       -3.1 ps (TNS -6 ps) and hold -139.3 ps in both modes after one sweep
       of 6,601 hold buffers; 37 minutes
   * - global route
     - 0 overflow, 867,433 um of wire; 10 minutes
   * - detailed route
     - 34,737 violations after the first pass, 0 after the sixth; 42
       minutes on 14 threads, 40.9 GB peak
   * - ECO, before repair (extracted)
     - setup -147.3 ps (TNS -20.0 ns), hold -158.4 ps in both modes, 17 slew
       misses
   * - ECO repair
     - setup to +0.19 ps (538 endpoints, 286 cells resized, 9 cloned); hold
       of 5,596 endpoints to +8.3 ps (area +2.7%); 15,775 nets changed
   * - ECO global route (second clone, whole design)
     - 0 overflow after 11 or more extra iterations, 951,786 um of wire
   * - ECO detailed route
     - 36,714 violations after the first pass, 41 GB; the later passes, the
       final report, GDS, sign-off and the own scripts had not run when this
       record was written

Constraints
-----------

The flow declared the lockup latches' paths false in ``flow/post_cts.tcl``
and sign-off did not, so the two timed different designs: full_pass_1 missed
functional setup by 423 ps at SS from ``scan_lockup_14_941`` into a host
flop's scan input. The exception now stands in ``constraints/func.sdc`` with
its reason. It is limited to the functional clocks, through the latches' Q
pins, so that shift mode still times them. The flow reads the same files:
``constraints/flow.sdc`` sources ``func.sdc`` with scan_en free and adds
shift_clk on the three clock pins, physically exclusive with the functional
clocks. Every exception, its query, the count it matched and its reason are
listed in the exception list (``doc/exceptions.rst``).

scan_en stays free in the flow because OpenSTA passes no edge through a clock
gate whose SE is held at 1, and the gated registers would drop out of shift
mode's hold repair. ``flow/shift_clock_check.tcl`` stops the tree step if any
register clock pin sees no shift_clk edge. In closure_1 it reported all
18,663 register clock pins reached; on full_pass_1's tree database with
scan_en held at 1 it stopped with 14,912 pins unclocked (run clock_tree_2).

Shift-mode and functional hold
------------------------------

The flow loaded only func.sdc, so nothing repaired hold between the three
trees under the one tester clock (-78 / -73 / -84 ps in full_pass_1). With
flow.sdc the repair after the tree and the ECO see both modes. Hold repair
after the tree had stopped at -79 ps in full_pass_1 with 7% of the buffer
budget used because the resizer counts its passes per endpoint and stops at
10,000; full_pass_1 had 10,599 failing endpoints, so repair made one sweep.
Raising the limit (run clock_tree_2, trial 3) reached -22.6 ps with 18,950
buffers and then stopped with RSZ-0060 (buffer count at 20% of the
instances), so the flow keeps one sweep after the tree and the ECO finishes
hold on extracted parasitics. Macro clock taps chosen by arrival and roots
padded at both corners were tried in clock_tree_2 and made the trees worse,
so they were not taken (that record gives the figures).

In closure_1 the tree step started hold repair from 10,933 failing endpoints
and ended at -139.3 ps with 6,601 buffers. The worst paths are scan inputs
inside core_clk whose capturing register sits behind a leaf that the tree
builder delayed on purpose (below).

The ECO then repaired hold at 5,596 endpoints in both modes, at the slow and
fast flow corners, to +8.3 ps with extracted parasitics for the nets that
existed and wire-load models for new ones (EST-0027).

Setup after routing
-------------------

full_pass_1 met setup after the tree and missed by 74.6 ps after routing. The
wire values of ``flow/wire_rc.tcl`` were checked against the extraction of
full_pass_1's routed database on the twelve signal nets with the largest
extent (150 to 190 um): the placement estimate of each net's wire
capacitance lay within about 20% of the extracted one, in both directions,
and the estimated worst setup slack at SS (-337 ps with func.sdc and scan_en
held) was worse than the extracted one (-295 ps). The estimate is not
optimistic, so the wire values stay. The miss after routing comes from nets
that routing made longer than their estimate, and it is repaired where the
extraction is known, in the ECO (from -74.6 to +0.1 ps in eco_trial_1).
Global-route repair stays out: hold repair there took about a second an
iteration and had not converged after 20 minutes.

In closure_1 the routed design missed setup by 147.3 ps before the ECO (the
worst paths again on long nets of high fanout), and the ECO's repair took it
to +0.19 ps.

Clock trees
-----------

The same tree step, run on the same placement with the same scripts in a
scratch build (commit 5d6abae, four threads, the same log to the last
figure: 6,601 hold buffers, -140.0 ps), gives these tree figures with
placement estimates (``scripts/clock_tree_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, latest register SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
   * - core_clk
     - 503.4 / 426.2 / 383.8
     - 166.0 / 156.7 / 153.9
   * - host_clk
     - 375.6 / 310.2 / 274.4
     - 85.0 / 73.7 / 68.8
   * - ring_clk
     - 318.8 / 237.3 / 190.9
     - 7.4 / 4.8 / 5.2

The limits are 350 ps and 80 ps, so core_clk misses both at every corner and
host_clk misses both at SS. The core tree is worse than full_pass_1's (453
and 130 ps at SS with placement estimates).

The tree builder treats each gate clone as a macro sink. It builds the
1,693 clone and macro sinks of core_clk as one tree and the registers as
another, then balances the two by latency and inserts dummy loads
(CKINVDCx10) on the faster leaves: 61 on core_clk in closure_1. One such
leaf (``clkbuf_leaf_96_core_clk_root_regs``, 12 registers in the write engine
and the host interface) clocks its registers at 383 ps at FF against a mean
of 274 ps, which is most of the core skew and the worst hold paths of the
tree step. A trial with ``-dont_use_dummy_load`` on closure_1's placement
built the tree without dummy loads; it was stopped before its repair to keep
memory for the closure run's detailed routing, so its figures are not
available. The three attempts on this class so far are the gate clones
(full_pass_1), the SE tree, macro taps by arrival, two-corner roots and
leaf sizing (clock_tree_2), and the trial without dummy loads.

Slew and capacitance
--------------------

One placement buffer drove the SE pins of 127 gate clones (0.57 ns at
sign-off), because the clones were made after placement repair.
``flow/scan_enable.tcl`` now takes every gate's SE pin off those nets after
cloning and builds a tree of its own from the scan_en port buffer (182
buffers in three levels in closure_1, at most 16 gates a leaf).

Before the ECO's repair the extracted routed design had 17 slew misses,
against 489 pins at sign-off in full_pass_1.

Static IR drop
--------------

The grid was redesigned from the macros' powers, the workload's cell power
and the layers' sheet resistance (the plan, section Power grid; run record
power_grid). Register files get their own M5 to M7 straps, M5 runs at
2.7 um, M7 and M8 at 5.4 um and the M9 pins at 10.8 um.

On full_pass_1's routed database with only the grid replaced, sign-off's
``ir`` check read 0.83% on VDD and 0.79% on VSS (run record power_grid).

Record
------

The recorded sign-off run is the last step of the second clone's
``make signoff``.
