==========================================================================
release_9: the repaired RTL with the core_clk root net on the wide trunk
==========================================================================

Run release_9 is the third layout of the RTL with the seven repairs of the
design review's F rows (RTL c25ab58, as in release_7 and release_8), with the
macros' setup and hold checks derated by 10% in both modes. It changes the
stages after detailed routing only:

- the trunk stage (``flow/trunk.tcl``) routes the core_clk root net with the
  other trunk nets, wide on M6 and M7, and splits every core_clk leaf whose
  slowest load has 30 ps or more of wire delay at SS
  (``flow/leaf_far_split.tcl``), commit 714b2d6;
- the threshold-voltage step (``flow/eco_vt.tcl``) slows the buffers that
  clock one macro pin alone, commit dc5eb86.

Synthesis to detailed routing are release_8's: the run went on in release_8's
build folder, in a fresh clone of commit 714b2d6 (the first clone of
release_8 did not survive the machine's replacement; the build folder did).
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12`` checked
each stage's input checksums: synthesis, floorplan, placement and the clock
tree stage were content-equal to release_8's (commit 9bc85cc) and were kept,
and global and detailed routing depend on the clock tree's database alone,
so the run started at the trunk stage. The clone was moved to commit dc5eb86
while the ECO ran; that commit changes ``flow/eco_vt.tcl`` and documents
only, and the threshold-voltage step had not started.

Probes before the run
---------------------

On release_8's trunk-stage database (``runs/release_9/root_route.txt``,
``root_route.tcl`` and ``guide_len.py``; four sessions of four threads), the
root net ``core_clk_root`` was made anew and routed again globally in four
ways, and timed at SS on ``estimate_parasitics -global_routing``:

.. list-table::
   :header-rows: 1

   * - Root net
     - Global route (um)
     - Arrival at the first buffers (ps)
     - Slew there (ps)
   * - kept route (release_8)
     - \-
     - 110.7
     - 214.4
   * - again, the tree's own rule, M4 to M7
     - M5 21.1, M6 144.2
     - 73.9
     - 104.1
   * - again, minimum width, M6 to M7
     - M6 145.3, M7 16.5
     - 72.1
     - 97.3
   * - again, three times the width on M6 and M7 (trunk rule)
     - M6 148.2, M7 17.7
     - 56.7
     - 54.1

The same with single spacing gave the same estimate. trunk_trial_2 had seen
a longer route with the wide rule on release_5's layout; on this layout the
global route is straight, so the root net joined the trunk.

On the same database with the trunk stage's extraction
(``runs/release_9/far_loads.txt``, ``far_loads.tcl``), the loads with the
most wire delay behind a leaf were five clock gates of the leaf
``clknet_leaf_65_core_clk_root`` (51.2 to 53.6 ps, 162 to 168 ps of slew),
then gates of ``clknet_leaf_26_core_clk_root`` (up to 41.7 ps). The first
form of the split step skipped that leaf, because one of its loads is a
dummy load that the tree step adds (an inverter whose output drives nothing),
and a load that is a buffer or an inverter marked the net as no leaf; the
landed form keeps dummy loads with the buffer.

The ECO's balancing run again in a probe session on release_8's trunk-stage
database and extraction (``runs/release_9/eco_balance_release_8.txt``,
``eco_bal.tcl``) gave the ECO's figures (284.7 to 433.5 ps) and showed which
sinks bound it: the earliest were the macro clock pins (284.7 to 316.6 ps),
whose buffers the balancing leaves at SL, then free registers at R, the
slowest flavour; the latest the five gates' registers.

The trunk stage
---------------

The stage found 28 inner core_clk nets of 8 ps or more of wire delay, the
root net among them, and gave all 28 the wide rule (27 in release_8). The
leaf split, planned on the stage's extraction of release_8's routed
database, split three leaves (``runs/release_9/stages.txt``):

.. code-block:: text

   leaf_far_split: leaf clknet_leaf_5_core_clk_root of 20 loads, slowest load 44.6 ps of wire, 2 loads to leaf_far_0
   leaf_far_split: leaf clknet_leaf_26_core_clk_root of 24 loads, slowest load 41.7 ps of wire, 14 loads to leaf_far_1
   leaf_far_split: leaf clknet_leaf_65_core_clk_root of 21 loads, slowest load 53.6 ps of wire, 5 loads to leaf_far_2
   leaf_far_split: core_clk has 211 leaves, 3 with a load of 30 ps or more of wire delay, split

The six new and moved buffers were placed with every other cell held (8.7 um
of total displacement). The two detailed-routing passes left 4,357
violations for the ECO's routing (51.5 min, 41.8 GB peak on 12 threads).

The routed root net (``runs/release_9/root_net.txt``, with the ECO's first
extraction at SS): 142.5 um of M6 and 14.6 um of M7, 25.4 ps of wire
(55.7 ps in release_8) and 79 ps of slew at its two loads (168 ps), which
then take 45 ps (53 to 57 ps). The first tree buffer's output arrives at
107.8 ps against 149.5 ps in release_8.

The ECO's balancing
-------------------

.. list-table::
   :header-rows: 1

   * - core_clk at SS, ECO's first extraction (ps)
     - release_8
     - release_9
   * - sinks before the balancing
     - 319.3 to 489.2
     - 276.3 to 393.0
   * - every tree cell at SL
     - 285.2 to 434.1
     - 246.3 to 342.0
   * - after the balancing
     - 284.7 to 433.5 (148.8 skew)
     - 245.9 to 342.0 (96.1 skew)
   * - fast corner after the balancing
     - 203.6 to 318.8 (115.3 skew)
     - 169.0 to 236.8 (67.8 skew)

The latest sink stands 8 ps under the 350 ps limit. The skew over every
sink misses 80 ps at SS, and the macros bound it: in a probe session that
ran the balancing again on the same extraction
(``runs/release_9/eco_balance.txt``), the earliest sinks were 20 of the 23 macro
clock pins at 245.9 to 274.7 ps (the write FIFO register files' core_clk
pins first), every one behind a buffer of its own that the balancing had
set to SL and may not slow, and the earliest register stood at 275.6 ps,
66.4 ps under the latest. The leaf of the five far gates now reaches its
registers at 304.8 to 330.0 ps (369.8 to 433.5 ps in release_8). The
threshold-voltage step after the ECO was given a step of its own for the
buffers that clock one macro pin alone (commit dc5eb86, before that step
ran in this run).

The ECO's repair and routing
----------------------------

On its first extraction the ECO read setup -99.92 ps and hold -30.63 ps
before its repair; the leaf split of ``flow/clock_eco.tcl`` split five
leaves (three of host_clk, two of core_clk) and gave no port register a
delay buffer. The repair inserted 943 hold buffers and reached +54.09 ps of
setup and +15.00 ps of hold on its own estimates, 29,892 nets changed. The
routing ended with 0 violations (696,974 um; 86 min, 45.6 GB peak on 12
threads). On the extraction after it the ECO read setup -9.06 ps and hold
-48.35 ps.

The hold misses (``runs/release_9/hold_after_eco.txt``, a probe session on
the routed database with that extraction): 254 endpoints under zero at any
corner and mode. The worst are AXI read-data port registers of host_clk at
FF, -32 to -51 ps: ``u_host_axi.r_port_data[50]`` is the one load of
``leaf_split_0``, the clone that the ECO's leaf split made of a host_clk
leaf, and the next ones are loads of ``clkbuf_leaf_10_host_clk_root_regs``,
a leaf that the same split parted and moved. Their clock arrives up to
76 ps after the register that the port budgets count from (251.3 against
175.6 ps at FF), while the ECO had repaired their hold with the clones' new
nets on a placement estimate. The other misses are scan inputs of core_clk
registers, 5 to 7 ps under.

The electrical repair stage had started on that database (7 pins over the
slew limit, 5 left after ``repair_design``) and was stopped in its detailed
routing, because the threshold-voltage step that follows it moves no pin and
cannot repair 50 ps of hold. The stage now repairs hold too, with the ECO's
margins (commit 5fbd4b8), and ``make signoff`` was started again in the same
clone; the stamps kept every stage up to the ECO.

The electrical and hold repair
------------------------------

On the ECO's extraction after its routing the stage found 8 pins over the
slew limit and -51.26 ps of hold (both corners and modes). ``repair_design``
left 5 pins over the limit on its estimate; the hold repair (1,483 endpoints
within its 15 ps margin) took the estimate's worst hold to -1.04 ps
(RSZ-0064: not every check reached the margin). 2,939 nets changed and
every net was routed again in detail: 0 violations, 699,505 um, 76 min,
44.1 GB peak on 12 threads. On its extraction after that routing: setup
-3.18 ps, hold +1.14 ps, and 36 pins over the slew limit, none of which the
stage had seen before its routing. The pins are loads of one net,
``net13116``, which ``place13117``, a BUFx10 at SL inserted by the
placement stage's repair, drives to 69 loads (``runs/release_9/stages.txt``, ``slew_net.tcl``): the
net's new route put its far loads at 336 ps.

The threshold-voltage step
--------------------------

Its balancing on the routed extraction started from core_clk sinks at
244.9 to 341.7 ps at SS and slowed six cells (96.9 ps of skew; 64.2 ps at
FF). The new macro step kept 22 flavour steps on 17 of the 23 macro clock
buffers and refused the rest where the macro's worst hold would have fallen
under the 10 ps floor (for example ``macro_clock_buffer_18``, the earliest,
at R: hold 13.30 to 6.94 ps). The earliest macro pin moved from 244.6 to
252.9 ps, so the skew over every sink at SS is about 88.8 ps on this
extraction, still over 80. Setup swaps (11 cells) and one hold swap then
gave +11.14 ps of setup and +10.10 ps of hold on the step's own lines; the
slew pass swapped the two drivers it found and left 40 pins over 95% of the
limit, the slowest at 336 ps, because the driver of ``net13116`` is at SL
already.

Finish and sign-off
-------------------

Finish and the GDS took about 5 minutes. ``signoff run --record`` on 12
threads ran from about 07:48 to 08:51 and gave **SIGNOFF FAIL**: 26 checks
passed, ``clocks`` and ``electrical`` failed; not applicable: frozen,
antenna, rebuilt, levels, faults, record (``runs/release_9/
signoff_lines.txt``, with the figures that ``--record`` wrote in the run's
clone; the project's ``runs/signoff.csv`` keeps release 1.1's). In detail:

- ``slack`` passed (48 of 48 items): the worst slacks in the sign-off
  reports were setup +10.8 ps (functional mode, SS) and hold +9.7 ps
  (functional mode, FF), shift mode's worst hold +10.9 ps at FF. The notes
  mark every path that touches the SRAM and register-file views as an
  estimate (typical-only views, derated 10% in delay and in their checks).
- ``electrical`` failed (11 of 13): 26 pins over the 320 ps slew limit at
  FF in both modes, the worst 336.2 ps at ``_114967_/A2``, the loads of
  ``net13116`` above.
- ``clocks`` failed (14 of 16): clock-pin slew 65.8 ps at TT (limit 60) at
  ``u_doorbell.lookup_resp_valid``, 2 of 18,764 pins, in both modes; that
  register is the far load of ``clknet_leaf_97_core_clk_root_regs`` (22.4 ps
  of wire at SS on the trunk stage's extraction, under the split step's
  30 ps).
- ``lock``, ``size``, ``placement``, ``structure``, ``design``, ``grid``,
  ``bench``, ``coverage``, ``equiv``, ``lvs``, ``crossings``, ``rtl``,
  ``gatesim`` (24 of 24), ``parasitics``, ``corners``, ``power`` (153.8 mW,
  an estimate), ``macros``, ``drc``, ``mutants``, ``ir``, ``exceptions``,
  ``constrained``, ``sdc``, ``routing`` and ``goals`` passed.

So release_9 is not signed off. The project's own checks (``make -k
checks``) ran after the sign-off command. The clock-tree report on the
sign-off parasitics (``runs/release_9/clock_tree.txt``) gave core_clk's
worst insertion at 341.7 / 278.6 / 249.6 ps at SS / TT / FF (limit 350,
met) and its skew over every sink at 88.9 / 73.9 / 69.9 ps (limit 80,
missed at SS; 66.0 ps over the registers alone at SS); host_clk 334.5 ps
and 79.2 ps at SS, ring_clk 313.1 ps and 7.7 ps at SS. The report exits
with its miss, so ``make signoff`` fails on it as well. The other own
checks (hold buffers, threshold-voltage share, utilization, the four-state
reset check, scan shift) had not finished at this record's commit and are
not in this record.

What the next layout needs
--------------------------

- The electrical repair must hold its result through its own routing: the
  net of 69 loads came out 17% slower once routed again. Either the stage
  repairs once more on its routed extraction where a pin is over, or the
  repair keeps a larger margin on nets of many loads.
- The leaf split's threshold, or a slew rule of its own: the clock pin at
  65.8 ps of slew at TT sits 22.4 ps of wire from its leaf.
- The macro clock pins: their buffers hang one stage above the clock gates,
  and slowing them by flavour stops where the macro's hold falls under
  10 ps; the skew over every sink stays near 89 ps.
- The ECO's leaf split belongs before the ECO's extraction (the trunk stage),
  so that the ECO repairs hold on extracted clock nets.
