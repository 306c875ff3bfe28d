=================================================
clock_tree_3: the late branch of the core_clk tree
=================================================

These trials took the placed database of closure_1 (``3_place.odb``,
commit 5d6abae) through the first part of the tree step only: the flow's
``flow/pre_cts.tcl``, ``repair_clock_inverters``, ``clock_tree_synthesis``
with the arguments below, detailed placement and the part of
``flow/post_cts.tcl`` that hangs the macro clock pins on the register trees
and puts the root buffers back at their pins. Timing repair and the root
padding to one insertion target were not run. One OpenROAD session a trial,
four threads, the slow corner's Liberty loaded for the tree. The arrival
split is from a session at SS with ``constraints/func.sdc`` and placement
estimates. The skew and insertion figures are from
``scripts/clock_tree_report.tcl`` on the trial database, one corner a
session, with placement estimates. No trial was routed or signed off.

Base arguments, as in ``flow/config.mk`` at commit 84b88bc::

  -sink_clustering_enable -repair_clock_nets
  -sink_clustering_size 24 -sink_clustering_max_diameter 60
  -macro_clustering_size 24 -macro_clustering_max_diameter 60
  -clk_nets {core_clk_root host_clk_root ring_clk_root}

Cause
-----

The tree builder makes two trees for each clock: one for the 1,693 gate
clones and macro-like sinks (``core_clk_root``) and one for the 3,229 free
registers (``core_clk_root_regs``), and balances them. The register clock
pins of core_clk split into 14,053 behind a gate clone and 3,252 on a free
leaf. At SS with the base arguments:

.. list-table::
   :header-rows: 1

   * - core_clk registers
     - Count
     - Min (ps)
     - 5% (ps)
     - Median (ps)
     - 95% (ps)
     - Max (ps)
   * - Behind a gate clone
     - 14,053
     - 338.0
     - 352.9
     - 388.0
     - 450.8
     - 463.0
   * - On a free leaf
     - 3,252
     - 295.0
     - 360.5
     - 371.6
     - 481.9
     - 503.4

The two medians lie within 17 ps, so the gated and the free registers are
balanced against each other. The spread is inside each group. The latest
free registers hang on eight leaves in a row, ``clkbuf_leaf_89`` to
``clkbuf_leaf_96_core_clk_root_regs``, at x = 247 um above the write
engine's SRAMs. Their parent ``clkbuf_4_6__f_core_clk_root_regs`` stands at
(151.6, 126.9) um, about 120 um away, and its output net reaches them
unbuffered::

  clkbuf_leaf_96_core_clk_root_regs  (247.3, 102.9)  in 425.5  out 495.7  fanout 11
  clkbuf_4_6__f_core_clk_root_regs   (151.6, 126.9)  in 283.1  out 313.7  fanout 13

That wire costs 112 ps. Every level-4 buffer of this tree stands between
x = 49 and 177 um, so the east half of the die is reached only by such
wires. Behind the gate clones, the 95% figure lies 98 ps above the 5%: the
clones drive from 1 to 24 registers each, and their delay follows their
load.

Trials
------

The trial session is ``runs/clock_tree_3/tree_trial.tcl``. Its ``POST_PART``
is the first 101 lines of ``flow/post_cts.tcl`` at commit 9a6e768, which
end with the detailed placement after the root buffers are put back.

.. list-table::
   :header-rows: 1

   * - Trial
     - Arguments beside the base
     - Free max (ps)
     - Gated max (ps)
     - core skew SS / TT / FF (ps)
     - core insertion SS (ps)
     - Taken
   * - v0
     - none
     - 503.4
     - 463.0
     - 165.4 / 156.2 / 153.5
     - 503.4
     - base
   * - v1
     - ``-dont_use_dummy_load``
     - 501.3
     - 459.4
     - not run
     - not run
     - no
   * - v2
     - ``-distance_between_buffers 50``
     - 485.8
     - 467.4
     - 152.3 / 142.7 / 139.4
     - 485.8
     - yes
   * - v3
     - ``-no_obstruction_aware``
     - 488.4
     - 461.3
     - not run
     - not run
     - no
   * - v4
     - ``-balance_levels``
     - 503.4
     - 463.0
     - not run
     - not run
     - no

host_clk is the same in every trial (skew 85.0 / 73.7 / 68.8 ps, insertion
375.6 ps at SS) and ring_clk too (skew 7.4 ps at SS before padding).

Dummy loads, which the tree builder adds to balance the two trees (61 on
``core_clk_root`` in closure_1), are not the cause: without them the latest
register moves by 2 ps. Placing the tree's buffers over the macros or
balancing its levels moves it by at most 15 ps. Buffers every 50 um along
the tree's wires shorten the long branches and take 13 to 14 ps off the
skew at each corner, and ``flow/config.mk`` now passes
``-distance_between_buffers 50`` (commit 9a6e768).

Leaf padding
------------

Since the spread lies inside each tree, the third trial pads the early
leaves instead of reshaping the tree. ``runs/clock_tree_3/leaf_padding.tcl``
takes the v2 database, finds for every register of core_clk and host_clk
the buffer that drives its leaf or its gate clone (the padding point),
and puts a chain of BUFx4 buffers ahead of each padding point, so that the
latest register behind it comes near the latest register of its clock. The
macros are left out of the target and keep their own taps. One buffer
ahead of the earliest point measured the stage delay at SS: 29.4 ps on
core_clk and 29.8 ps on host_clk.

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffers (core / host)
     - core skew SS / TT / FF (ps)
     - core insertion SS / TT / FF (ps)
     - host skew SS / TT / FF (ps)
     - host insertion SS (ps)
   * - v2, no padding
     - 0 / 0
     - 152.3 / 142.7 / 139.4
     - 485.8 / 411.7 / 371.1
     - 85.0 / 73.7 / 68.8
     - 375.6
   * - v5, count rounded down, macros in the target
     - 720 / 124
     - 77.3 / 87.3 / 96.3
     - 483.4 / 409.3 / 368.6
     - 60.2 / 55.8 / 55.0
     - 457.2
   * - v6, count rounded, registers only in the target
     - 751 / 37
     - 84.4 / 83.2 / 86.7
     - 494.1 / 411.8 / 365.4
     - 64.4 / 59.0 / 55.2
     - 385.8

Padding halves the core_clk skew at each corner and leaves its latest
register where it was, since that register sets the target. The counts come
from SS alone, and a buffer's delay shrinks faster towards FF than the wire
delay it makes up for, so the FF skew is the highest in v5. Rounding to the
nearest count evens the corners out in v6, which misses 80 ps by 3 to 7 ps.

The trial stopped short of the flow. The core mean arrival rises from
about 390 to 460 ps at SS, away from host_clk and ring_clk, and in shift
mode the one tester clock then sees that offset between the trees, which
hold repair would have to make up. Timing repair, routing and sign-off were
not run on a padded tree, so its effect on hold buffers and setup is not
known. The insertion limit of 350 ps stays missed either way.

What is still open
------------------

Without padding, the core_clk skew stays near 140 to 150 ps against 80,
and its insertion near 490 ps against 350. Padding brings the skew to
within 7 ps of the target at the tree step, and needs a whole run with
repair in both modes before it goes into the flow. The insertion needs a
tree of another shape, not a setting of this one:

- a trunk from the west pin to the centre of the core sinks on M6 and M7,
  with the level-4 taps spread over the whole die, including the east half
  above the write engine's SRAMs;
- gate clones sized by their load, so that a clone with 24 registers and one
  with 3 reach their registers at the same time;
- the gate clones balanced as registers, with their own delay counted,
  rather than as macro sinks of a tree of their own.

None of these was built in this session.
