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
margin is thin but real.

ECO, threshold-voltage step and sign-off
----------------------------------------

The ECO was then run again in full in the same clone and build folder
(``make final CLOCK_TRUNK_MIN_PS=8 CLOCK_TRUNK_ROUTE_ITERATIONS=2
TRUNK_CORES=12 NUM_CORES=8``, flow files of commit 62af96c, which changes
no stage file against 5017204; 1 h 40 min for the ECO, the threshold-voltage
step, the final report and the GDS). Then ``signoff run
signoff/tailwind_rve.toml --only drc -j 12 --out build/signoff/drc_trial``
on the trial's GDS, and then ``make signoff`` with the same variables and
``SIGNOFF_CORES=10`` (no ``--record``; 58 min 34 s for the command and the
own scripts). Excerpts: ``trunk_trial_3/eco.txt``, ``drc_only.txt``,
``drc_windows.txt``, ``signoff_summary.txt``, ``clock_tree.txt``,
``hold_buffers.txt``, ``own_checks.txt``.

- ECO: setup -101.03 ps and hold -14.51 ps on the extraction of the trunk
  stage's database before repair (release_5: -103.64 / -7.23 ps); 1,925
  setup endpoints repaired (19 clones, 50 buffers, 1,123 resizes) and
  1,880 hold buffers inserted (release_5: 1,529). Detailed routing of every
  net converged to 0 violations, 680,963 um of wire (release_5's ECO
  680,676 um). After routing, on its own extraction: setup -28.48 ps, hold
  +2.19 ps (release_5: -19.00 / +2.06 ps).
- Threshold-voltage step: the core_clk balancing on the routed extraction
  gave sinks at 272.5 to 341.6 ps at SS (69.1 ps) and 182.8 to 240.8 ps at
  FF (58.0 ps); setup went to +9.78 ps in five rounds with 34 swaps and 98
  cells were slowed for hold. The step's own line after its hold rounds
  reads setup -3,077.63 ps; a fresh session on the database that it wrote,
  with the same extraction, reads +11.01 ps setup and +10.00 ps hold
  (``probe_setup.txt``), so that line is the session's incremental timing
  after the swaps, not the design (release_5's step printed -409.21 ps at
  the same place and passed sign-off).
- The sign-off ``drc`` check alone on the trial's GDS: PASS, 3 of 3 items,
  on 116 of the die's 578 windows. ``drc_windows.py`` counted the M6 and M7
  shapes of the trunk's width (0.096 um, three times the minimum) in those
  windows: 311 shapes in 73 of the 116 (none in release_5's windows). So
  the odd width was judged in those windows and passed M6.W.3 and M7.W.3;
  the other 462 windows were not run.
- Sign-off (``signoff run``): **SIGNOFF FAIL**, 28 checks passed, failed:
  ``electrical``. Setup +11.013 ps and hold +8.226 ps over both modes and
  every corner, drc, lvs, routing, clocks (port skew and clock-pin slew),
  IR drop and the rest pass. The failure is slew: 20 / 24 / 26 pins over
  the 320 ps limit at SS / TT / FF in both modes, worst
  ``clone27648/A`` at 337.2 / 351.5 / 377.2 ps.
- The project's scripts all pass, the clock-tree report among them:

.. list-table::
   :header-rows: 1

   * - core_clk, sign-off parasitics
     - SS
     - TT
     - FF
     - release_5 (SS / TT / FF)
   * - Worst insertion (ps), limit 350
     - 341.6
     - 283.2
     - 255.0
     - 362.7 / 302.9 / 273.5
   * - Skew over every sink (ps), limit 80
     - 69.1
     - 61.2
     - 64.1
     - 86.0 / 76.8 / 79.5

  host_clk 329.3 ps and 73.6 ps, ring_clk 315.3 ps and 9.9 ps at SS. Hold
  buffers 9.14% of the standard-cell area (16,823 buffers, 1,349.8 of
  14,769.4 um2; release_5 9.31%), SLVT 5.49% of cells, utilization at the
  floorplan 51.84%, the reset's four-state simulation and the scan shift
  through all 16 chains pass.

Hold buffers that no check needs
--------------------------------

The hold-buffer script counts the buffers that no corner's hold check in
either mode needs. In release_5 they were 6.00% of the standard-cell area
(about 11,000 of 16,934). Here they are 6.26% (11,510 buffers, 925.0 um2):
the routed trunk moved that figure up by 0.26 points, while the share
needed at FF fell (3.30 to 2.86%). The trunk changes the arrivals that the
ECO's hold repair starts from, and the ECO inserted 1,880 hold buffers
here against 1,529 in release_5; the buffers of the tree step that the
faster trunk made unneeded stay in place, since nothing removes a hold
buffer yet (a later job).

Cause of the slew miss
----------------------

Every failing pin is on one net, ``net27619`` (``probe_slew_net.txt``),
which the ECO's own electrical repair made: a BUFx24 at SL
(``load_slew27620``) driving 60 loads over about 33 x 25 um, four of them
buffers that the ECO's setup repair then cloned 25 to 30 um west of the
others (``clone27645`` to ``clone27648``). The ECO judges the nets that it
changes on the placement estimate: with the platform's wire RC the estimate
puts the far pins at 225 ps (``probe_slew_estimate.txt``, on the ECO's
repaired database before routing), under the repair's 288 ps target, so no
repair saw the net; routed and extracted, the far pins stand at 337 ps at
SS and 377 ps at FF. The electrical repair before the setup repair could not
have caught it either, since the estimate was under target after the clones
too.

Fix for the next run: a stage after the ECO (``flow/eco_slew.tcl``, commit
732e899) reads the routed database with its extraction and, where a pin is
over a limit, repairs on the extracted parasitics, places the new cells with
every other cell locked and routes only the changed nets again. On this
trial's routed database it found the 26 pins (7 drivers), inserted 5
buffers and resized 3 cells in 4 nets, changed 15 nets, and left no pin
over the limit on its own estimate before routing.

That stage was tested twice on this trial's routed ECO database, outside
make, with ORFS's ``run`` target (``trunk_trial_3/eco_slew_test.txt``):

- Commit 732e899 kept the other nets' wires and routed only the changed
  nets again (8 threads). The detailed router stopped at 70% of its first
  pass with DRT-1231: a scan-enable pin of a register that no change had
  touched had no access point left.
- Commit 74d9c83 routes every net again along its global route, as the ECO
  does (6 threads): 34,254 violations after the first pass and 0 after the
  eighth, 681,024 um of wire, 1 h 35 min and 40.8 GB at its peak. On its
  extraction no pin is over a slew or capacitance limit (26 before). Its own
  timing lines read setup -56.62 ps and hold -3.34 ps after the route
  (-28.48 and -1.99 ps before it, in the same session); this session reads
  the constraints before the extraction, so its port budgets may count from
  another register than sign-off's (see the ECO).
- The threshold-voltage step of commit 74d9c83 on that output, writing to a
  file of its own (``trunk_trial_3/eco_vt_test.txt``): core_clk sinks at
  274.5 to 344.7 ps at SS (70.3 ps) and 184.0 to 242.6 ps at FF (58.6 ps)
  after its balancing; setup from -56.56 to +9.69 ps in 17 of its 20 rounds
  (50 swaps), 98 cells slowed for hold, and at the end setup +10.61 ps, hold
  +6.36 ps and no pin over 95% of the slew limit, on the stage's
  extraction in that session.

Not run on that test: the final report, the GDS and sign-off, so these
figures are the flow's own, not sign-off's.

Verdict
-------

Missed: SIGNOFF FAIL on ``electrical`` (slew), with every clock-tree target
of the project met at every corner for the first time together with setup
and hold. This is the second trial of this job that misses, after
trunk_trial_2.
