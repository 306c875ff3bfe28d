#!/bin/bash
# Tree step of the flow on release_5's placement, without its timing repair
# Run from the project's root: runs/trunk_trial_2/tree_step.sh VARIANT [MAKE_VARIABLE=value ...]
# Gate clone settings go in the environment (GATE_SINK_LIMIT, GATE_SPAN_UM, GATE_SMALL, GATE_LARGE).
variant=$1
shift
results=build/flow/results/asap7/tailwind_rve/$variant
mkdir -p $results
cp /var/cache/tw_r6_release5/flow/results/asap7/tailwind_rve/base/3_place.odb \
  /var/cache/tw_r6_release5/flow/results/asap7/tailwind_rve/base/3_place.sdc $results/

make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=build/flow FLOW_VARIANT=$variant NUM_CORES=4 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
  POST_CTS_TCL=runs/trunk_trial_2/post_cts_tree.tcl "$@" do-cts
