==========================================================================
release_6: release 1.1, the routed wide trunk and the electrical repair
==========================================================================

Run release_6 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` in a fresh clone of commit c1e43d4 into an empty build
folder, with nothing pulled into the clone at any time. Every stage ran from
the files of commit c1e43d4 (RTL 145416c), with the trunk stage on by
default (``CLOCK_TRUNK_MIN_PS=8``, ``CLOCK_TRUNK_WIDTH=3``,
``CLOCK_TRUNK_ROUTE_ITERATIONS=2``, 12 threads) and the electrical repair
stage after the ECO (``flow/eco_slew.tcl``). Detailed routing, the trunk
stage, the ECO and the electrical repair ran on 12 threads; the trunk stage
was held for 16 minutes by SIGSTOP while a test of the electrical repair
stage ran beside it on another build, which changes nothing in its result.

The run spanned two sessions of the machine. The first ran synthesis to the
trunk stage and started the ECO, which was stopped at the session's end in
its hold repair, before it wrote any database. The second ran the same
command in the same clone and build folder: make redid the ECO, whose
output was missing, and every later stage, and none before it (their stamps
and outputs were unchanged). No stage output of the first session had been
cut mid-write: the trunk stage's database was complete (its log ends and its
md5 equals trunk_trial_3's), and the stopped ECO had written only its first
extraction, which the second session's ECO wrote again before using it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to detailed route (first session)
     - 84,940 cells at synthesis; 0 violations, 675,806 um, 39.0 GB peak on
       12 threads, as release_5's routed database from the same files
     - 1 h 34 min (40 min in detailed routing)
   * - trunk stage (first session)
     - the core_clk tree's inner nets of 8 ps or more of wire delay but the
       root net routed again at three times the width on M6 and M7, two
       passes, 42.6 GB peak; ``5_trunk.odb`` byte for byte equal (md5) to
       trunk_trial_3's
     - 54 min, 16 of them held
   * - ECO (second session)
     - balancing, repair and routing as trunk_trial_3's ECO, whose inputs it
       shares; 0 violations, 680,963 um, 45.1 GB peak on 12 threads;
       ``5_eco_routed.odb`` byte for byte equal (md5) to trunk_trial_3's
     - 74 min (51 in detailed routing)
   * - electrical repair
     - on the ECO's extraction 26 pins over the slew limit at 7 drivers, no
       capacitance miss; ``repair_design`` with a 10% slew margin resized 3
       cells and inserted 5 buffers in 4 nets, 15 nets changed; every net
       routed again in detail along its global route: 0 violations, 681,024
       um, 42.9 GB peak on 12 threads; on its extraction no pin over a slew or
       capacitance limit, setup -56.62 ps, hold -3.34 ps (the stage's own
       lines, both modes at the slow and fast corners)
     - 63 min (49 in detailed routing)
   * - threshold-voltage step
     - core_clk sinks at 274.5 to 344.8 ps at SS and 181.4 to 242.6 ps at FF
       before it; 17 rounds of setup swaps (50 cells) and 3 hold rounds (98
       cells slowed) took setup from -56.56 to +10.61 ps and hold to +6.36 ps
       on its own lines; no pin over 95% of the slew limit
     - 7 min
   * - finish and sign-off
     - GDS; the finish report's setup +10.61 ps; ``signoff run --record``
       on 12 threads, then ``make -k checks``
     - 8 min finish and GDS, 33 min sign-off, 16 min own checks

The electrical repair and the threshold-voltage step gave the same figures
as their tests on trunk_trial_3's routed database (run record
trunk_trial_3), where the repair's detailed routing ran on 6 threads.

Sign-off
--------

``signoff run signoff/tailwind_rve.toml --record -j 12`` gave **SIGNOFF
PASS**, 28 checks passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record (``runs/release_6/signoff_summary.txt``). Figures from its
``report.json``:

- slack: setup +10.61 ps (functional mode, SS), hold +6.07 ps (functional
  mode, FF); hold at TT +12.66 ps, shift mode's worst hold +9.75 ps at FF
  (release_5: +10.42 and +9.07 ps).
- clocks: port skew within 47.7 ps of the mean (53.3 ps allowed), worst
  clock-pin slew 54.7 ps.
- electrical: no pin over a slew or capacitance limit (trunk_trial_3: 20 to
  26 pins over 320 ps on one net).
- drc: 0 judged markers on 116 of the die's 578 windows (the command's draw),
  with the wide trunk's shapes on M6 and M7 in the layout.
- cell area 14,770.6 um2, 103,648 placed cells, wire 681,024 um, power 153.75
  mW at TT in the workload, static IR drop 0.83% (5.80 mV), die 336.96 x
  168.48 um.
- coverage 99.1% of lines and 97.5% of branches; mutants 90% caught, 95% in
  control logic (survivors listed by the command's notes, as in release_5).

``runs/signoff.csv`` now holds this run's figures (the ``--record`` run
rewrote it in the clone; its changes against release_5's are cell area,
hold and setup slack, power and wire length).

Clock trees
-----------

``clock_tree_report`` on the final database with the sign-off parasitics,
skew over every sink of a domain, the macro clock pins included
(``runs/release_6/clock_tree.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - insertion mean / worst SS (ps)
     - TT (ps)
     - FF (ps)
     - skew SS / TT / FF (ps)
   * - core_clk
     - 309.5 / 344.7
     - 251.5 / 285.5
     - 221.5 / 256.4
     - 70.3 / 61.4 / 64.4
   * - host_clk
     - 290.4 / 330.7
     - 236.1 / 271.0
     - 205.4 / 238.2
     - 74.1 / 64.1 / 59.6
   * - ring_clk
     - 309.3 / 315.4
     - 231.1 / 235.0
     - 185.3 / 188.1
     - 10.1 / 6.3 / 5.6

Every insertion is within 350 ps and every skew within 80 ps at SS, TT and
FF. core_clk's earliest sink at SS is an RX staging SRAM's clock pin
(``u_write_engine.u_staging.g_bank[0].g_half[1].u_sram.u_macro/clk``, 274.5
ps) and its latest a register of the read engine (344.7 ps); over its
registers alone the skew at SS is 65.9 ps. In release_5 core_clk had 362.7
ps of worst insertion and 86.0 ps of skew over every sink at SS; in
trunk_trial_3, 341.6 ps and 69.1 ps.

The project's own scripts
-------------------------

``make -k checks`` after the sign-off run, every script passed:

- ``clock_tree_report`` passed (above).
- ``hold_buffers`` passed: 16,823 buffers, 1,349.8 um2, 9.14% of 14,770.6
  um2 (release_5 9.31%); core 1,178.4, host 120.6, ring 9.1 um2, 41.7 um2
  ending at ports or unclocked pins; needed by the hold checks at SS / TT /
  FF 0.35 / 0.89 / 2.45% (release_5 0.37 / 1.14 / 3.30%), by no check 6.40%
  (11,743 buffers, 945.6 um2; release_5 6.00%, trunk_trial_3 6.26%)
  (``runs/release_6/hold_buffers.txt``).
- ``vt_share`` passed: SLVT 5.48% (5,679 of 103,648 cells).
- ``utilization`` passed: 51.84%.
- ``reset_xcheck`` passed: 30 outputs, 1,131 samples, none unknown.
- ``scan_shift_sim`` passed: 16 chains, 18,633 flops, 2 lockup latches, no
  failing chain (``runs/release_6/own_checks.txt``).

``make signoff`` therefore ended without an error, the first run of the
project in which both the command and every own script passed.

How the routed trunk moved the hold buffers: the ECO, balancing and
repairing on the extraction of the routed wide trunk, inserted 1,880 hold
buffers (1,529 in release_5); the needed share fell at every corner (at FF
from 3.30 to 2.45%), and the share that no check needs rose from 6.00 to
6.40%. Recovering those buffers stays a later job.

Views
-----

``make -j4 views`` on this build's final database and sign-off folder,
beside the release run below: every view was built and every read-back
passed, with the same lines as release_5's but for the cell counts (103,670
cells in the netlist, 258,663 instances with the physical cells;
``runs/release_6/views_readback.txt``). The port arcs of the six models
against the block are in ``runs/release_6/views_port_arcs.txt``: the 36
setup and hold arcs equal the block's without derate to 0.1 ps; against
release_5's models the core_clk arcs moved by up to 48 ps with the new tree
and the others by under 10 ps. ``make views-selftest`` on the same build
then showed both read-backs failing on their broken views (a LEF cut in half
stopped at ODB-0292, a constraint file naming a missing instance at its
warning; ``runs/release_6/views_selftest.txt``). ``make exception-counts``
passed with the same counts and matches as release_5
(``runs/release_6/exception_counts.txt``).

Release
-------

``signoff run signoff/tailwind_rve.toml --release -j 8 --out
build/signoff/release`` on the same build, after ``make signoff``, gave
**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna,
rebuilt, levels, faults (``runs/release_6/release_summary.txt``). Its
``record`` check passed its 17 items against the ``runs/signoff.csv`` that
this run's ``--record`` had written. It ran 00:41 to 01:17 of the second
session, beside ``make -j4 views``.

Release 1.1 is this run, built from commit c1e43d4; the commit that lands
this record carries the tag ``v1.1``.
