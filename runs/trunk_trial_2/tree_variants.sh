#!/bin/bash
# Tree-step variants of trunk_trial_2 on release_5's placement, as run for tree_variants.txt (from the project's root)
report() {
  tclsh scripts/clock_tree_report.tcl --db build/flow/results/asap7/tailwind_rve/$1/4_cts.odb --sdc constraints/func.sdc \
    --log build/checks/tree_$1 > build/checks/tree_$1.txt
  PROBE_DB=build/flow/results/asap7/tailwind_rve/$1/4_cts.odb PROBE_CORNER=TT \
    openroad -exit -no_init -no_splash -threads 4 runs/trunk_trial_2/tree_levels.tcl > build/checks/tree_levels_$1_tt.txt
}

mkdir -p build/checks
runs/trunk_trial_2/tree_step.sh base
report base

GATE_SINK_LIMIT=32 GATE_SPAN_UM=80 runs/trunk_trial_2/tree_step.sh gates32
report gates32

runs/trunk_trial_2/tree_step.sh leaf36 CTS_ARGS='-sink_clustering_enable -repair_clock_nets -distance_between_buffers 50 -sink_clustering_size 24 -sink_clustering_max_diameter 60 -macro_clustering_size 36 -macro_clustering_max_diameter 90 -clk_nets {core_clk_root host_clk_root ring_clk_root}'
report leaf36

GATE_SINK_LIMIT=32 GATE_SPAN_UM=60 GATE_SMALL=ICGx5_ASAP7_75t_L runs/trunk_trial_2/tree_step.sh g32s60x5
report g32s60x5
