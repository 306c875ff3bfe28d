==========================================================================
release_7: the repaired RTL, stopped in the ECO on a late clock branch
==========================================================================

Run release_7 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` in a fresh clone of commit 46ac51e into an empty build
folder: the first layout of the RTL with the seven repairs of the design
review's F rows, the macros' setup and hold checks derated by 10% in both
modes, and the trunk and electrical repair stages on as in release_6. It was
meant as release 1.2. It was stopped in the ECO's hold repair, 3 h 35 min
after its start, once the clock tree was seen to miss the project's targets
by far more than the ECO can recover, and because the stages left (the ECO's
routing, the electrical repair, finish, sign-off) could not end inside the
session. Nothing after the ECO ran, so there is no sign-off figure of this
RTL yet.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - 85,589 cells at synthesis (release_6: 84,940); ``signoff run --early``
       on the placed database passed (lock, placement, constrained,
       exceptions)
     - 21 min
   * - clock tree and repair
     - core_clk mean arrival 361 ps at SS before the insertion target
     - 36 min
   * - global routing
     - 0 overflow, 873,760 um
     - 13 min
   * - detailed routing
     - 0 violations, 694,119 um, 40.6 GB peak on 12 threads
     - 51 min
   * - trunk stage
     - 33 inner nets of 8 ps or more, 32 given the wide rule; two passes
       left 4,419 violations for the ECO's routing (trunk_trial_3: 4,350)
     - 49 min
   * - ECO (stopped)
     - balancing left core_clk at 312.6 to 437.9 ps at SS (125.3 ps of skew)
       with 1,927 of 1,933 tree cells at the fastest flavour; setup repair
       to an 80 ps margin ended with RSZ-0062; hold repair started from
       -102.1 ps at 6,243 endpoints and stood at -13.4 ps on one scan input
       after 4,410 iterations when the run was stopped
     - 45 min
   * - electrical repair, finish, sign-off
     - not run
     - \-

Lines are in ``runs/release_7/stages.txt``, ``eco_balance.txt`` and
``eco_repair.txt``.

Clock tree
----------

``clock_tree_report`` on the trunk stage's database with the ECO's first
extraction, read at every corner (``runs/release_7/clock_probe_trunk.txt``),
gave core_clk a worst insertion of 484.0 / 406.3 / 362.7 ps and a skew of
148.6 / 135.9 / 130.2 ps at SS / TT / FF. At the same point trunk_trial_3's
balancing started from 292.2 to 394.6 ps at SS. The ECO's balancing can only
speed the tree up to its fastest flavour and slow early branches, and it
ended at 437.9 ps, so the targets of 350 ps and 80 ps would have been missed
whatever followed.

The latest sinks are the chunk-state registers (``busy_q``, ``live_q``) near
the die's south-west, at x 43 to 69 um and y 20 to 38 um. Their clock goes
from the tree's root in the middle to the level-2 branch at (141.9, 58.0),
north-east to the level-4 branch ``clkbuf_4_15_0`` at (144.4, 87.2), whose
only load is a long-wire buffer that the tree builder added at (102.9, 56.4),
and from there to ten leaves in the south-west. That detour is about 100 um
longer than the straight way, and the long-wire buffer and the leaf take 100
and 87 ps (``runs/release_7/clock_path_latest.txt``). The branch-move step
after the tree builder moved no buffer of that path, because it skipped
buffers with a single load and the long-wire buffers, whose names do not
start with ``clkbuf``.

.. list-table::
   :header-rows: 1

   * - Stage of the latest path at SS
     - Delay (ps)
     - Arrival (ps)
   * - clkbuf_2_3_0_core_clk_root_regs
     - 34.1
     - 256.7
   * - clkbuf_4_15_0_core_clk_root_regs (one load)
     - 38.1
     - 294.9
   * - wire15813 (long-wire buffer, 10 leaves)
     - 100.1
     - 395.0
   * - clkbuf_leaf_0_core_clk_root_regs (24 registers)
     - 86.6
     - 481.5

Fix for the next run
--------------------

``flow/branch_move.tcl`` now takes the long-wire buffers of the core_clk
trees too, moves the buffers from the leaves up so that each level sees the
new places of the one below, and puts a buffer with a single load halfway
between its driver and that load. A trial of the clock-tree step alone on
release_7's placed database (``runs/release_7/cts_branch_trial.txt``, with
``cts_trial_post_cts.tcl``) compared the two on placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - core_clk registers at SS (estimate)
     - before
     - after
   * - buffers moved
     - 4
     - 14
   * - mean arrival (ps)
     - 361
     - 358
   * - earliest / latest (ps)
     - 328.0 / 485.5
     - 330.8 / 458.4
   * - 99th / 99.9th percentile (ps)
     - 447.0 / 481.9
     - 441.8 / 454.9

Two more variants of the same step did worse: a 20 um move limit in place of
40 um (24 buffers moved, latest 465.3 ps, mean 378 ps), and every moved
buffer halfway between its driver and its loads' centre (3 moved, latest
470.4 ps, mean 357 ps), so the landed change is the first variant. On
estimates the latest register is ``u_write_engine.fetch_valid`` in all,
not the chunk-state registers of the extraction, and 458 ps is still far
over 350 ps. The change shortens the worst paths by about 27 ps and is
carried into the next run, but it is not shown to be enough. The next run
must be judged at the clock-tree step and at the trunk stage on these
figures before routing is let to go on. Not tried: other sink clustering
settings, and moving the level-2 branch that serves the south-west.

Not run
-------

The ECO's routing, the electrical repair, the threshold-voltage step, the
final report, GDS, the sign-off run, the project's own scripts, the views,
the release run and the layout picture. ``make ci`` ran in a fresh clone of
commit 936680e (it has this run's RTL and constraints) and passed.
