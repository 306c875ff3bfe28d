=====================================================================
release_8: the repaired RTL with late core_clk leaves moved at the tree
=====================================================================

Run release_8 is the second layout of the RTL with the seven repairs of the
design review's F rows (RTL c25ab58, as in release_7), with the macros' setup
and hold checks derated by 10% in both modes. It adds one step to the
clock-tree stage, ``flow/leaf_reparent.tcl``, and the extended branch move of
commit a10b2e8. It is meant as release 1.2.

Synthesis to placement ran as ``make place NUM_CORES=8`` in a fresh clone of
commit c977747 into an empty build folder. Its placed database is
byte-identical (md5 a500257c) to release_7's. The clone was then moved to
commit 9bc85cc, which changes only the clock-tree stage's inputs
(``flow/leaf_reparent.tcl``, ``flow/post_cts.tcl``, ``flow/flow.mk``) and
documents, and ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` went on in the same build folder. The stage stamps hold the
checksums of each stage's inputs, so synthesis, floorplan and placement were
kept and the run started again at the clock tree.

The run routed with 0 overflow and 0 violations and was stopped in the ECO
after its clock balancing, once the balanced core_clk tree was seen to miss
both of the project's clock-tree targets by far (433.5 ps latest sink and
148.8 ps of skew at SS, against 350 and 80). The repair, the routing after
it, the electrical repair, finish and sign-off did not run, so there is no
sign-off figure of this RTL yet.

The clock-tree step
-------------------

On release_7's placement the tree builder hung five long-wire buffers far
from their drivers: one fed from a branch at x 107 um drove three leaves at
x 253 to 276 um, one fed from x 142 um drove fifteen leaves at x 160 to
276 um, and three in the south-west had their loads' centres 116 to 151 um
from their drivers. The
branch move of release_7 did not touch them, and their registers were the
latest of the tree on placement estimates.

``flow/leaf_reparent.tcl`` runs after the tree is built and before the branch
move. A leaf fed by a branch, or a long-wire buffer, whose leaves' clock
inputs arrive more than 20 ps after the median leaf input at SS may move onto
another branch of either core_clk tree within 60 um of its loads and at least
20 um nearer than its driver. It takes the branch that brings the leaves
nearest the median, with the wire counted at 0.5 ps/um. In this run it moved
the five long-wire buffers and removed one branch left without loads, as in
the trial on release_7's placement (``runs/release_8/cts_reparent_trial.txt``).

.. code-block:: text

   leaf_reparent: wire15810 from clkbuf_4_7_0_core_clk_root_regs to clkbuf_2_3_0_core_clk_root, leaves 409.1 ps, shift -98.6 ps (median 310.3 ps)
   leaf_reparent: wire15809 from clkbuf_4_2_0_core_clk_root_regs to clkbuf_3_7__f_core_clk_root, leaves 369.1 ps, shift -99.1 ps (median 310.3 ps)
   leaf_reparent: wire15813 from clkbuf_4_15_0_core_clk_root_regs to clkbuf_3_0__f_core_clk_root, leaves 361.1 ps, shift -72.3 ps (median 310.3 ps)
   leaf_reparent: wire15812 from clkbuf_4_14_0_core_clk_root_regs to clkbuf_3_0__f_core_clk_root, leaves 353.5 ps, shift -69.7 ps (median 310.3 ps)
   leaf_reparent: wire15811 from clkbuf_4_13_0_core_clk_root_regs to clkbuf_2_0_0_core_clk_root_regs, leaves 343.4 ps, shift -52.7 ps (median 310.3 ps)
   leaf_reparent: 5 core_clk cells moved onto another branch, 1 empty branches removed
   branch_move: 10 core_clk tree buffers moved to their loads' centre

``scripts/clock_tree_report.tcl`` on the tree step's database (placement
estimates, ``runs/release_8/clock_tree_cts.txt``), against the same report on
release_7's tree step:

.. list-table::
   :header-rows: 1

   * - core_clk at SS, tree step, estimates
     - release_7
     - release_8
   * - mean arrival (ps)
     - 389.4
     - 386.7
   * - latest sink (ps)
     - 485.5
     - 443.0
   * - skew over every sink (ps)
     - 157.6
     - 120.8
   * - hold WNS before the tree step's hold repair (ps)
     - -142.6
     - -96.7

The longest wire between two cells of the tree fell from 156.6 to 99.9 um
(``runs/release_8/tree_branch_move.txt`` and ``tree_reparent.txt``, from
``probe_tree.tcl`` on the trial databases). The late tail is now the gated
registers. On the tree step's database at SS the 14,070 registers behind a
gate clone arrive at 350.8 to 443.0 ps (median 390.2 ps) and the 3,333 free
ones at 328.0 to 390.5 ps (median 358.9 ps), because the tree builder
balances a gate clone's clock pin against the free registers' clock pins
(``runs/release_8/gated_free.txt``). The latest register sits behind a root
tree leaf at x 14 um, 75 um from its branch, that drives 25 gate clones over
65 fF (107.8 ps from the branch's output to its own, 64.8 ps of it in the
leaf), and a gate clone with 22 registers (66.7 ps). ``runs/release_8/
leaves_cts.txt`` lists every leaf.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to placement
     - 85,589 cells at synthesis; placed database byte-identical to
       release_7's
     - 22 min
   * - clock tree and repair
     - five long-wire buffers moved (above); hold repair from -96.7 ps at
       10,387 endpoints, 197 hold buffers, -28.3 ps left for the ECO
     - 39 min
   * - global routing
     - 0 overflow, 871,828 um
     - 14 min
   * - detailed routing
     - 0 violations, 693,164 um, 40.7 GB peak on 12 threads
     - 62 min
   * - trunk stage
     - 28 inner nets of 8 ps or more, 27 given the wide rule; two passes
       left 4,183 violations for the ECO's routing
     - 54 min
   * - ECO (stopped)
     - balancing on the trunk stage's extraction, below
     - 12 min
   * - repair, electrical repair, finish, sign-off
     - not run
     - \-

Lines are in ``runs/release_8/stages.txt``.

The routed tree
---------------

The ECO's balancing started from core_clk sinks at 319.3 to 489.2 ps at SS.
Every tree cell at the fastest flavour brought them to 285.2 to 434.1 ps,
and slowing early branches did not narrow the spread, because the latest
sink stood 48 ps after the registers of every other leaf. ``clock_tree_report`` on the trunk stage's
database with the ECO's extraction (``runs/release_8/
clock_probe_trunk.txt``) gave the same picture before the balancing:

.. list-table::
   :header-rows: 1

   * - core_clk, trunk-stage extraction
     - release_7
     - release_8
   * - latest sink at SS / TT / FF (ps)
     - 484.0 / 406.3 / 362.7
     - 489.2 / 406.1 / 359.1
   * - skew at SS / TT / FF (ps)
     - 148.6 / 135.9 / 130.2
     - 169.9 / 148.1 / 135.5
   * - mean at SS (ps)
     - 394.3
     - 388.8
   * - after the ECO's balancing at SS (ps)
     - 312.6 to 437.9
     - 284.7 to 433.5

Two causes stand out (``runs/release_8/clock_path_latest.txt``,
``leaves_trunk.txt`` and ``root_net.txt``):

- The latest sink, ``u_read_align.fill_slot[0]`` at 489.2 ps, sits behind
  the gate ``u_read_align.u_fill_out_gate`` fed by a root-tree leaf at
  (141.9, 34.0) um that drives 22 loads over 78 fF. About 51 ps lie on the
  wire from that leaf to the gate, and the gate adds 57 ps. The next latest
  leaves reach their registers at 431 to 441 ps. Whether the ECO's leaf
  split would have taken that gate onto a clone of its own was not seen,
  because the split runs after the balancing and the ECO was stopped first.
- The root net, from the root buffer at the west pin to the tree's first
  two buffers in the middle of the die, is routed over 206 um, 74 um of it
  on M4 and 63 um on M5 for a distance of about 159 um. Its wire takes
  55.7 ps and leaves a slew of 168 ps at both loads, so those two buffers
  take 53 to 57 ps. In release_5 the same net was 158 um, mostly on M6,
  with 27.9 ps of wire. Every core_clk sink carries this delay. At the same point of the flow the
  earliest sink of release_8 and release_7 stood at 319.3 and 335.4 ps,
  against 292.2 ps in trunk_trial_3 (release_6's tree). release_7's root
  net was the same: 199 um, 121 um of it on M4, 60.5 ps of wire and 183 ps
  of slew. The trunk stage leaves this net on its own route on purpose,
  because in trunk_trial_2 the wide rule on M6 and M7 gave it a longer
  route.

The change of this run fixed what it aimed at: the three groups of leaves
that hung from far branches are no longer among the late ones. It was
judged on placement estimates, which model every clock wire on M5 and show
neither cause above.

Next
----

The root net needs a route of its own on M6 and M7, so that its two loads
see a sharp edge. A repeater half way does not do it: on the tree step's
database with placement estimates, which take the clock wire as M5, a
BUFx24 at the middle of the root net cut the slew at the first buffers from
135 to 49 ps but moved every register 2 ps later, since the buffer costs
what the shorter wire saves (``runs/release_8/root_repeater.txt``). The leaf split has to be judged on
the late gate above, and before the balancing. Both can be tried on this
run's trunk-stage database (kept in the build folder of the run) before a
new run starts.

Not run
-------

The ECO's repair and routing, the electrical repair, the threshold-voltage
step, the final report, GDS, the sign-off run, the project's own scripts,
the views, the release run and the layout picture.

