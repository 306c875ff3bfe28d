====
Runs
====

One row per run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the setup uncertainty in, from the flow's own report of the
stage named. Area is standard-cell area without the macros. A dash means the
stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `first_synthesis <first_synthesis.rst>`_ W16
     - 9ec509f
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 89,703
     - 11,930
   * - `first_synthesis <first_synthesis.rst>`_ W8
     - 9ec509f
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 80,947
     - 10,750
   * - `place_w8 <place_w8.rst>`_
     - 6c18c4b
     - detailed placement
     - +12.8
     - 0
     - -5.7 (reset bounds)
     - \-
     - \-
     - 81,341
     - 12,301
   * - `backend_trial <backend_trial.rst>`_
     - 6c18c4b
     - global route (detailed route stopped)
     - +0.035
     - 0
     - -137.6 (not repaired)
     - 0
     - \-
     - 84,707
     - 13,402
   * - `clock_tree <clock_tree.rst>`_ (six trials)
     - 6c18c4b
     - clock tree only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `full_pass_1 <full_pass_1.rst>`_
     - 10f342d
     - GDS and whole sign-off run
     - -74.6 (flow); -423 (sign-off, lockup latch)
     - -13.5
     - -74.4 (FF, sign-off)
     - 0
     - 0 (router); ``drc`` pass
     - 98,340
     - 14,121
   * - `power_grid <power_grid.rst>`_ (grid_trial_1 to 3, place_grid_3)
     - 96c0552
     - grid on the routed full_pass_1 database; placement with the chosen grid
     - \-
     - \-
     - \-
     - 0 (global route of place_grid_3)
     - \-
     - 82,671
     - 12,733
   * - `clock_tree_2 <clock_tree_2.rst>`_ (trials on full_pass_1's placement)
     - 10f342d
     - clock tree only; hold repair of trial 3 stopped (RSZ-0060)
     - +0.05 (trial 3, after setup repair)
     - \-
     - -22.6 (trial 3, both modes, stopped)
     - \-
     - \-
     - \-
     - \-
   * - `eco_trial_1 <eco_trial_1.rst>`_ (ECO on full_pass_1's routed database)
     - 10f342d
     - ECO repair (its detailed route stopped by memory)
     - +0.1 (repair, extracted)
     - \-
     - +10.0 (repair, both modes)
     - \-
     - \-
     - \-
     - \-
   * - `closure_1 <closure_1.rst>`_
     - 145416c
     - ECO repair; the rerouted ECO and sign-off not finished
     - +0.19 (ECO repair, extracted)
     - \-
     - +8.3 (ECO repair, both modes)
     - 0
     - 0 (before the ECO)
     - 84,962 (synthesis)
     - \-
   * - `clock_tree_3 <clock_tree_3.rst>`_ (trials on closure_1's placement)
     - 145416c
     - clock tree only, before timing repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `release_1 <release_1.rst>`_ (make signoff --record from a fresh clone of 9a6e768)
     - 145416c
     - sign-off (SIGNOFF FAIL, 21 checks passed)
     - -106.6 (sign-off)
     - -4.2 (ECO, extracted)
     - -82.4 (sign-off, shift at FF)
     - 0
     - routing and drc fail (patches dropped by the ECO's extraction)
     - 84,962 (synthesis)
     - 15,030 (sign-off)
   * - `release_2 <release_2.rst>`_ (make signoff --record, fresh clone; ECO of f0ceaec)
     - 145416c
     - sign-off (SIGNOFF FAIL, 22 checks passed)
     - -189.4 (sign-off)
     - -10.5 (ECO, extracted)
     - -68.5 (sign-off, FF)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,962 (synthesis)
     - 15,498 (sign-off)
   * - `release_2 <release_2.rst>`_ tree step with branch move and converged hold repair (on release_2's placement)
     - 145416c
     - global route
     - -104.1 (global route)
     - -29.3
     - +6.5 (tree step, flow view)
     - 0
     - \-
     - \-
     - \-
   * - `release_3 <release_3.rst>`_ (make signoff --record, fresh clone of 936616c; ECO of d84ecba)
     - 145416c
     - sign-off (SIGNOFF FAIL, 25 checks passed)
     - -46.8 (sign-off)
     - -3.9 (ECO, extracted)
     - -2.1 (sign-off, shift at FF; func met)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,962 (synthesis)
     - 15,420 (sign-off)
   * - `release_4 <release_4.rst>`_ (make signoff --record, fresh clone; all stages from the files of 81e84e7)
     - 145416c
     - sign-off (SIGNOFF FAIL, 25 checks passed)
     - -19.4 (sign-off)
     - -0.07 (sign-off)
     - +4.5 (sign-off, both modes)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,962 (synthesis)
     - 15,124 (sign-off)
   * - `eco_trial_2 <eco_trial_2.rst>`_ (make signoff --record on release_4's stages up to routing; ECO from fc6f64f, threshold-voltage step and sign-off from 0deb33e)
     - 145416c
     - sign-off (SIGNOFF FAIL, 25 checks passed)
     - +10.07 (sign-off)
     - 0 (sign-off)
     - -7.2 (sign-off, FF, functional mode)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,940 (synthesis)
     - 14,870 (sign-off)
   * - `release_5 <release_5.rst>`_ (make route, then make signoff --record, fresh clone; all stages from the files of 3622ac1)
     - 145416c
     - sign-off (every sign-off limit met; see the record for the verdicts)
     - +10.42 (sign-off)
     - 0 (sign-off)
     - +9.07 (sign-off, both modes)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,940 (synthesis)
     - 14,795 (sign-off)
   * - `trunk_trial_1 <trunk_trial_1.rst>`_ (make signoff --record in release_5's clone; ECO and later stages from 3e45aa1, wide core_clk trunks)
     - 145416c
     - sign-off (SIGNOFF FAIL, 26 checks passed; drc and slack failed)
     - +11.57 (sign-off)
     - 0 (sign-off)
     - -11.37 (sign-off, FF, both modes)
     - 0
     - 90 DRC markers (M6.W.3, M7.W.3); routing and lvs pass
     - 84,940 (synthesis)
     - 14,732 (sign-off)
   * - `trunk_trial_2 <trunk_trial_2.rst>`_ (release_5's build; trunk stage from d04cea6, three times the width on M6 and M7; tree-step variants on release_5's placement)
     - 145416c
     - ECO balancing (stopped there: core_clk latest sink 372.6 ps at SS after balancing)
     - \-
     - \-
     - \-
     - \-
     - 0 violations (trunk stage, detailed router)
     - 84,940 (synthesis)
     - \-
   * - `trunk_trial_3 <trunk_trial_3.rst>`_ (trunk_trial_2's clone and build; trunk stage from 5017204, root net left out, trunk routing capped at two passes; ECO to sign-off from 62af96c)
     - 145416c
     - sign-off (SIGNOFF FAIL, 28 checks passed; electrical failed on slew, 20 to 26 pins of one net; every own script passed, core_clk 341.6 ps and 69.1 ps at SS)
     - +11.01 (sign-off)
     - 0 (sign-off)
     - +8.23 (sign-off, both modes)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,940 (synthesis)
     - 14,769 (sign-off)
   * - `release_6 <release_6.rst>`_ (release 1.1: make signoff --record, fresh clone of c1e43d4 into an empty build, nothing pulled; spanned two sessions, the ECO run again in the second)
     - 145416c
     - sign-off (SIGNOFF PASS, 28 checks passed; every own script passed, core_clk 344.7 ps and 70.3 ps at SS); release run SIGNOFF PASS, 29 checks
     - +10.61 (sign-off)
     - 0 (sign-off)
     - +6.07 (sign-off, FF, both modes)
     - 0
     - 0 (routing, drc and lvs pass)
     - 84,940 (synthesis)
     - 14,771 (sign-off)
   * - `release_7 <release_7.rst>`_ (make signoff --record, fresh clone of 46ac51e into an empty build; stopped in the ECO's hold repair)
     - c25ab58
     - ECO, stopped (core_clk 312.6 to 437.9 ps at SS after the ECO's balancing, targets 350 and 80 ps missed)
     - \-
     - \-
     - -13.4 (ECO's hold repair when stopped)
     - 0
     - 0 (detailed routing)
     - 85,589 (synthesis)
     - \-
   * - `release_8 <release_8.rst>`_ (make place in a fresh clone of c977747 into an empty build, then make signoff --record at 9bc85cc in the same build from the clock tree; stopped in the ECO after its balancing)
     - c25ab58
     - ECO, stopped (core_clk 284.7 to 433.5 ps at SS after the ECO's balancing, targets 350 and 80 ps missed)
     - \-
     - \-
     - -28.3 (clock-tree step, before the ECO)
     - 0
     - 0 (detailed routing)
     - 85,589 (synthesis)
     - \-
   * - `release_9 <release_9.rst>`_ (make signoff --record in a fresh clone of 714b2d6 in release_8's build folder, from the trunk stage; clone moved to dc5eb86 during the ECO; electrical repair stopped and started again at 5fbd4b8 with hold repair; sign-off FAIL: electrical, clocks)
     - c25ab58
     - GDS and whole sign-off run (SIGNOFF FAIL: slew 336.2 ps at 26 pins, clock-pin slew 65.8 ps at 2 pins)
     - +10.8 (sign-off)
     - 0
     - +9.7 (FF, sign-off)
     - 0
     - 0 (every routing); ``drc`` pass
     - 85,567 (sign-off's count of the synthesized netlist)
     - 14,913.6 (sign-off's record)
   * - `release_10 <release_10.rst>`_ (release_9's build folder and clone moved to 2098ed4, 5c54c9c and b15e280: make final NUM_CORES=8 from the new slew touch-up, two touch-up runs stopped; make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12; SIGNOFF PASS)
     - c25ab58
     - GDS and whole sign-off run (SIGNOFF PASS; core_clk skew 81.9 ps at SS against 80 by the clock-tree report)
     - +11.2 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 0
     - 0 (every routing); ``drc`` pass
     - 85,567 (sign-off's count of the synthesized netlist)
     - 14,915.2 (sign-off's record)
   * - `release_11 <release_11.rst>`_ (release_10's build folder, new clone at d9945c8 and 3af9f78 with the electrical stage's script at its text before 84e8ae1: make final NUM_CORES=8 from the threshold-voltage step after three trials of the step, finish stopped once for a comment change; make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12; SIGNOFF PASS; release run SIGNOFF PASS; release 1.2)
     - c25ab58
     - GDS, whole sign-off run and release run (SIGNOFF PASS; core_clk skew 67.6 ps at SS by the clock-tree report; every own check passes)
     - +11.5 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 0
     - 0 (release_10's routing); ``drc`` pass
     - 85,567 (sign-off's count of the synthesized netlist)
     - 14,915.2 (sign-off's record)
