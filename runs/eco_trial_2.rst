===================================================================================
eco_trial_2: clock fixes, hold-buffer sizing and threshold-voltage swaps in the ECO
===================================================================================

Run eco_trial_2 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` in a clone whose build folder began as a copy of
release_4's flow folder up to detailed routing (synthesis to the routed
database, with their logs, reports and checksum files; not the ECO's
results, sign-off, checks or views). It is not a release run: the stages up
to routing are release_4's, built from the files of commit 81e84e7 (RTL
145416c). Against 81e84e7 the tree step's inputs differ only by the optional
port-register move (``flow/port_retap.tcl``, commits bce31f6 and 57f454a),
which runs only when ``PORT_RETAP_PS`` is set and was not set; because the
file joined the tree step's checksum list, that checksum changed, and its
date was set back by hand to release_4's so that ``make`` kept release_4's
databases.

The run was started three times in the same clone:

1. At commit 7908375 the ECO stopped at its first repair (EST-0104,
   "inconsistent parasitics state"): the clock fixes had changed nets after
   the placement estimate was made the parasitics source.
2. At commit fc6f64f (the clock fixes and the hold-buffer sizing moved
   before that step, hold buffers no longer removed) the ECO ran to the end
   in 97 minutes, detailed routing on 12 threads alone, and its extraction
   read setup -19.02 ps and hold +2.89 ps. The threshold-voltage step then
   took setup to +10.07 ps (the finish stage's own report) with 51 swaps but
   left hold at +2.89 ps, a scan path with no cell to swap. Since
   sign-off's hold at FF read 6.7 ps below the ECO's in release_4, the run
   was stopped during the finish stage.
3. Commit 0deb33e adds a hold pass to the threshold-voltage step and makes
   the step a make stage of its own. The ECO stage's checksum changed only
   by losing ``flow/eco_vt.tcl`` from its list; its date was set back by
   hand so that ``make`` kept the ECO's routed database of the second
   start, and the threshold-voltage step, the finish stage, sign-off and the
   project's scripts ran new from the files of 0deb33e.

So the ECO's figures below are from the files of fc6f64f, whose ECO scripts
(``flow/eco.tcl``, ``flow/clock_eco.tcl``, ``flow/hold_trim.tcl``) are
those of 0deb33e, and everything after the ECO is from 0deb33e.

Changes against release_4
-------------------------

All three are in the ECO (``flow/eco.tcl``) and its new scripts, judged on
the routed design's extraction before any net is changed.

1. **Clock fixes on the extracted tree** (``flow/clock_eco.tcl``). A leaf
   buffer whose registers lie in two groups more than 40 um apart is cloned:
   the clone drives the far group from its centre and the buffer moves to the
   centre of its own group, both on the same input net, so that every
   register keeps its number of stages. A core_clk port register whose clock
   arrives more than 45 ps before core_clk's mean at the slow corner (taken,
   as sign-off's figure matched it on release_4, halfway between the early
   and late arrival) gets a BUFx2 of its own in front of its clock pin.

2. **Hold buffers sized down** (``flow/hold_trim.tcl``). Each hold buffer of
   the tree step that meets the ECO's 15 ps hold margin at every corner is
   given the smallest of the HB1 to HB4 delay cells that keeps that margin
   through it: all start at HB1, and those under the margin take the next
   size up, pass by pass, with timing updated between passes. A first
   version also removed buffers that the margin did not need; on release_4's
   ECO database (an analysis session, not a run) removing 867 such buffers,
   one for each chain, left a macro data pin at -64 ps, where two removed
   buffers of different chains lay on one path and the removed buffers left
   no pin at which to see it. Removal was dropped. The resizer's
   ``remove_buffers``, given instances, removed every buffer of the design
   in that session (23,220), so no script of the project calls it.

3. **Threshold-voltage swaps after the ECO's routing**
   (``flow/eco_vt.tcl``, its own make stage since 0deb33e). The R, L and SL
   flavours of a cell differ in the LEF only by their implant shapes, so a
   swap moves no pin and needs no route. On the ECO's own extraction the
   step swaps the slowest cells of every path under +10 ps of setup slack
   one flavour down, keeping a swap only if hold through the cell stays at
   10 ps or more; swaps cells of every path under +10 ps of hold slack one
   flavour up, and the path's launching register from L to R, keeping a swap
   only where setup stays at +10 ps; and swaps the drivers of pins over 95%
   of the 320 ps slew limit. Clock-gate cells, hold buffers and cells on
   clock nets are not swapped, nor registers for setup. In analysis sessions
   (not runs): on release_4's ECO database the setup pass took setup from
   -19.36 to +10.12 ps with 42 swaps and cleared the slew miss at the
   clock-gate enable, hold unchanged at +11.20 ps; on this run's ECO
   database the hold pass took hold from +2.89 to +10.08 ps with four
   launching registers, setup unchanged at +10.07 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis to detailed route
     - release_4's databases (see run record release_4)
     - not run
   * - ECO (second start, files of fc6f64f)
     - on extracted parasitics: setup -104.52 ps, hold -14.98 ps, as in
       release_4. Clock fixes: three host_clk leaves split (gaps of 114.3,
       82.0 and 58.4 um; ``clknet_leaf_15``, the clock-pin slew miss of
       release_4, among them) and one delay buffer, at
       ``u_completion.rxc_ready`` (53.3 ps before a mean of 322.8 ps); hold
       then -35.70 ps. Hold-buffer sizing: of 11,819 hold buffers, 11,570
       met the 15 ps margin and 10,461 took a smaller cell, 1,180.8 to 845.6
       um2 in four passes. Repair: 20 buffers for slew; setup +21.67 ps with
       80 ps of margin (1,179 cells resized, 1,088 of them to another
       threshold voltage, 29 buffers, 5 clones); hold +15.00 ps with 102
       buffers (1,595 in release_4). Legalization moved cells by 18.3 um at
       most; 33,384 nets changed (17 clock nets), given new global routes;
       every signal net routed in detail: 0 violations after eight passes,
       681,812 um, 43.5 GB peak. Extracted again: setup -19.02 ps, TNS
       -352.8 ps, hold +2.89 ps, slew over the limit at 30 pins (worst 339
       ps at three clock-gate enables of ``u_read_align.g_slot[61]``)
     - 97 min (55 in detailed routing)
   * - threshold-voltage step (files of 0deb33e)
     - 51 cells swapped for setup (setup -19.02 to +10.07 ps), 10 slowed for
       hold (+2.89 to +10.06 ps, four of them launching registers), 4
       drivers swapped for slew; on the ECO's extraction 34 pins stayed
       above 95% of the slew limit, the worst 325 ps
     - 8 min
   * - finish and sign-off
     - finish report setup +10.07 ps; GDS; ``signoff run --record`` on 12
       threads
     - 12 min finish and GDS, 48 min sign-off

In the second start the threshold-voltage step's last report (before its
hold pass existed) read -552.06 ps of setup after its slew swaps, while the
finish stage's report on its own extraction and a second session on the
same inputs read +10.07 ps; in the third start the same report read +10.07
ps. The -552 ps reading was not explained; the step now prints its worst
path after the swaps.

Sign-off
--------

``signoff run signoff/tailwind_rve.toml --record -j 12`` gave **SIGNOFF
FAIL**, 25 checks passed; slack and clocks failed and electrical is open
(``runs/eco_trial_2/signoff_summary.txt``).

- **slack**: setup passes in both modes at every corner (+10.07 ps at SS;
  -19.4 ps in release_4), so the pending row for setup had nothing under it
  and is removed. Hold fails in functional mode at FF, -7.2 ps at 131 of
  40,969 endpoints (378 ps in all), and at TT, -2.1 ps at 13, all of them
  AXI read-data inputs into their port registers
  (``axi_rdata[212]`` into ``u_host_axi.r_port_data[212]``); it passes at
  SS and in shift mode. In release_4 hold passed everywhere (+4.5 ps). The
  worst path is timed from the port's input delay at host_clk's mean
  arrival (176.0 ps at FF) through one HB2 hold buffer and an input buffer
  to a register whose clock arrives at 207.3 ps; the ECO's own extraction
  had read +8.5 ps at this endpoint. The hold buffer is one the ECO sized
  down from a larger cell. A pending row is added.
- **clocks**: the clock-pin slew passes (65.1 ps at 13 pins in release_4),
  so its pending row is removed. core_clk port skew fails at SS, 54.2 ps
  against 53.3 at two of 873 port registers, now late
  (``u_completion.rx_stage_valid`` at 364.5 ps against a mean of 310.3);
  the early register of release_4 is no longer over. core_clk's mean at
  sign-off fell from 323.7 to 310.3 ps.
- **electrical** (open): slew over 0.32 ns at 17 pins at FF and 2 at SS,
  worst 0.3252 ns at ``_081605_/B``; the clock-gate enable of release_4
  passes. Several of these nets are driven by hold buffers that the ECO
  sized down, or by pins that they drive.
- Passed: lock, size, structure, placement, design, bench, coverage, equiv,
  crossings, mutants, lvs, grid, gatesim (24 of 24), power (151.9 mW), rtl,
  parasitics, corners, drc, macros, ir, exceptions, constrained, sdc,
  routing, goals.

The figures of ``runs/signoff.csv`` are now this run's: cell area 14,870.4
um2, wire 681,813 um, setup +10.07 ps, hold -7.2 ps, power 151.9 mW.

Clock trees
-----------

``clock_tree_report`` on the final database with the sign-off parasitics
(``runs/eco_trial_2/clock_tree.txt``): core_clk worst insertion 400.7 /
326.1 / 285.5 ps and skew 121.2 / 100.9 / 94.3 ps at SS / TT / FF (413.4 /
334.4 / 289.7 and 124.4 / 106.8 / 97.5 in release_4); host_clk 331.1 ps and
74.2 ps at SS, ring_clk 315.4 and 9.9 ps. core_clk's insertion at SS and its
skew at every corner still miss.

The project's own scripts
-------------------------

``make -k checks`` ran after sign-off in the same ``make signoff``:

- ``clock_tree_report`` failed (above).
- ``hold_buffers`` passed: 17,578 buffers, 1,458.8 um2, **9.81%** of
  14,870.4 um2 (11.27% in release_4); core 1,249.3, host 117.6, ring 9.7
  um2, 82.3 um2 ending at ports or unclocked pins; needed by the hold checks
  at SS / TT / FF 0.47 / 1.86 / 3.73%, by shift mode alone 0.07%, by none
  6.08% (``runs/eco_trial_2/hold_buffers.txt``).
- ``vt_share`` passed: SLVT 3.77% (3,930 of 104,355 cells).
- ``utilization`` passed: 51.84%.
- ``reset_xcheck`` passed: 30 outputs, 1,131 samples, none unknown.
- ``scan_shift_sim`` passed: 16 chains of 1,164 to 1,165, 18,633 flops,
  2 lockup latches (``runs/eco_trial_2/own_checks.txt``).

What the run shows
------------------

Sizing hold buffers on the extraction cut their area below 10% and, with
the threshold-voltage step, closed setup; the leaf split closed the
clock-pin slew. The sizing took away the margin that had covered the
difference between the ECO's fast corner and sign-off's FF and TT corners on
the AXI read-data input paths, and smaller hold buffers drive some nets
past the slew limit. The next step is to size hold buffers against
sign-off's corners (the ECO has only its slow and fast corners, with one
extraction for both) and against slew as well as hold, and to check late
port registers in the ECO against the mean after its changes.

What was not run
----------------

This is not a release run (see above), and no stage before the ECO ran.
``make views`` and ``make exception-counts`` were not run on this run's
database, so the views and the integration notes remain release_4's. The
cause of the 16 ps difference in hold between the ECO's extraction and
sign-off's FF corner on the AXI read-data paths was not established. CI
was not run locally for these commits; they change the ECO, which CI does
not run, and documents.
