=======================================================================
trunk_trial_3: wide core_clk trunk without the root net
=======================================================================

Run trunk_trial_3 follows trunk_trial_2 in the same clone and build folder
(release_5's stages up to detailed routing), from the files of commit
5017204. It changes one thing against trunk_trial_2: the root net
``core_clk_root``, from the root buffer at the west pin to the tree's first
cell, keeps the tree's own rule and its global route, and only the other 29
inner nets of 8 ps or more of wire delay get three times the width on M6
and M7. trunk_trial_2 had shown that the root net, held to M6 and M7, took a
longer route (26.7 to 48.8 ps of wire at SS), and a probe with its old
parasitics had put the balanced latest sink at 344.4 ps.

To reach the ECO's balancing in the time left in the session, the trunk
stage ran at 12 threads with its detailed routing stopped after two passes
(``make trunk CLOCK_TRUNK_MIN_PS=8 CLOCK_TRUNK_ROUTE_ITERATIONS=2
TRUNK_CORES=12``). The ECO routes every net again, so that route only has to
carry the trunk into the ECO's extraction, but its leftover violations
touch that extraction too. The ECO was stopped after its balancing, like
trunk_trial_2's.

Result
------

The trunk stage chose the same 30 nets and widened 29 of them, and the
global router again dropped the rule on the same five nets (GRT-0273). Its
two passes left 33,171 and then 4,350 violations, 39 min 44 s at 12
threads with a peak of 42.8 GB (``trunk_trial_3/trunk_stage.txt``). The
ECO's balancing on that extraction (``trunk_trial_3/eco_balance.txt``):

.. list-table::
   :header-rows: 1

   * - core_clk at the ECO's balancing, SS
     - release_5
     - trunk_trial_2
     - trunk_trial_3
   * - Before, worst sink (ps)
     - 412.8
     - 426.5
     - 394.6
   * - Whole tree at SLVT, worst sink (ps)
     - 360.4
     - 372.7
     - 344.2
   * - Balanced sinks (ps)
     - 283.3 to 360.2 (registers)
     - 303.0 to 372.6
     - 277.3 to 344.1
   * - Balanced skew at FF, every sink (ps)
     - not judged
     - 56.0
     - 56.8

The latest sink came out at 344.1 ps at SS, 5.9 ps under the limit and as
the root-net probe of trunk_trial_2 had estimated (344.4 ps), with 66.9 ps
of skew over every sink at SS and 56.8 ps at FF. In release_5 the latest
register moved from 360.2 ps at the ECO's balancing to 362.7 ps at sign-off,
through the ECO's repair, routing and threshold-voltage step, so this
margin is thin but real. Hold, the DRC of the odd width and the hold-buffer
share are not judged yet.

Not run
-------

The ECO's repair and routing, the threshold-voltage step, the GDS, the
sign-off ``drc`` check on its own and the whole sign-off run. The trial is
judged at the ECO's balancing only.
