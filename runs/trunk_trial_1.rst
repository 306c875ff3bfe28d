=======================================================================
trunk_trial_1: wide core_clk trunks on M6 and M7 in the ECO
=======================================================================

Run trunk_trial_1 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8
SIGNOFF_CORES=12`` in release_5's clone (a fresh clone at a12fbcb that ran
``make route``), after pulling commit 3e45aa1, which adds the wide clock
trunks to the ECO (``flow/clock_trunk.tcl``, ``flow/eco.tcl``, the ECO's
checksum list in ``flow/flow.mk``). No stage up to detailed routing was
redone; the ECO and every later stage ran from the files of 3e45aa1 (RTL
145416c). release_5's build folder was copied aside first. It is a trial,
not a release: release 1.0 stays run release_5 (commit 81e3004). After it,
the trunks were put behind ``CLOCK_TRUNK_MIN_PS``, unset by default; with it
unset the ECO takes the same steps as release_5's (read from the script, not
run again here), and ``make eco CLOCK_TRUNK_MIN_PS=8`` repeats this trial.

Why
---

The one open miss of release_5 is the clock-tree report's core_clk worst
insertion at SS, 362.7 ps against 350. A probe of release_5's final database
with its sign-off SS parasitics (``trunk_trial_1/base.tcl``,
``trunk_trial_1/nets.tcl``) traced the latest register,
``u_read_engine.g_entry[2].entry_address_q[12]``, at x = 16 um near the west
pin: the path runs from the root buffer at the pin to the tree's centre at
x = 145 um and back west, seven cells (244 ps) and 111 ps of wire. 27.9 ps of
that wire is the 158 um root net (mostly M6) and 43.0 ps one level-5 net of
eight leaf buffers, routed on M4 (108 um) and M5 (90 um) at the minimum
width. All 2,742 registers above 340 ps lay below the root net; 1,391 below
that one level-5 net. Scaling the resistance of the 31 inner nets with 8 ps
or more of wire delay in the SPEF by 0.6 (capacitance by 1.1) put the latest
register at 339.1 ps (skew 70.0 ps); by 0.4, 328.0 ps (71.8 ps).

What the ECO did
----------------

- Selected on its own extraction 30 of the core tree's 42 inner nets (loads
  all buffers or inverters) with 8 ps or more of wire delay at the slow
  corner, and timed them with half their resistance and 1.1 times their
  capacitance (``5_eco_trunk.spef``). Balancing by threshold voltage then
  gave register arrivals of 259.9 to 325.9 ps at the slow corner (283.3 to
  360.2 ps in release_5).
- Repair as in release_5: setup +36.92 ps, hold +12.75 ps on its estimate,
  1,348 hold buffers (1,529 in release_5); 11,268 tree-step hold buffers given
  smaller cells (1,196.3 to 788.8 um2).
- Made the 30 nets anew with the rule ``CLOCK_TRUNK`` and the global
  router's layer range for inner clock nets set to M6 and M7. A test on
  release_5's routed database had shown that the router keeps the route of a
  net whose pins did not move, hence the new nets; with them, the global
  routes of the 30 nets lay on M6 and M7.

First try (stopped)
-------------------

The first rule had twice the width on every layer. The ECO's detailed
routing stood at 947 violations after 10 iterations, falling by about 50 an
iteration: 819 rect-only on M5, 102 on M4, 21 on M2, 5 of spacing (release_5:
96 after 4 iterations, 0 at the end). M2 to M7 take rectangles only. The run
was stopped, and the rule widens M6 and M7 only (commit 3e45aa1).

Second try
----------

Detailed routing ended with 0 violations (680,702 um of wire; peak 46.1 GB on
12 threads, against 45.3 GB in release_5). On the ECO's extraction setup was
-17.76 ps and hold -21.81 ps. The threshold-voltage step slowed 1 tree cell
(core_clk registers 276.9 to 341.9 ps at the slow corner, 65.0 ps of skew),
swapped 17 cells for setup (+11.57 ps), slowed 1,032 for hold and left hold
at -11.37 ps.

``signoff run --record`` gave **SIGNOFF FAIL**, 26 checks passed, failed drc
and slack (``trunk_trial_1/signoff_summary.txt``):

- **drc**: rule M6.W.3 (77 markers) and M7.W.3 (13): the deck forbids a
  width that is an even multiple of the layer's minimum width on M6 and M7,
  which is what twice the width is. The detailed router reported no
  violation of it.
- **slack**: hold -11.37 ps at FF in both modes, 81 endpoints in functional
  mode, the worst at the FIFO register files' write-data pins
  (``u_write_engine.w_data[67]`` to
  ``u_host_axi.u_write_fifo.g_slice[1].u_regfile.u_macro/wdata_in[21]``).
  Setup passed.
- Every other check passed as in release_5. The run's figures, as
  ``--record`` wrote them (``trunk_trial_1/signoff_figures.txt``; not kept
  in ``runs/signoff.csv``, which holds release 1.0's row): setup +11.57 ps,
  hold -11.37 ps, standard-cell area 14,732.3 um2, wire 680,703 um, power
  153.4 mW.

The clock-tree report passed at every corner
(``trunk_trial_1/clock_tree.txt``): core_clk worst insertion 341.9 / 284.2 /
255.5 ps at SS / TT / FF against 350 (362.7 / 302.9 / 273.5 in release_5),
skew 65.0 / 61.4 / 64.8 ps (77.3 / 76.8 / 79.5).

``make -k checks`` ran after the sign-off run: ``clock_tree_report``,
``hold_buffers`` (16,882 buffers, 1,315.3 um2, 8.93% of standard-cell area;
9.31% in release_5), ``vt_share`` (SLVT 5.43%), ``utilization``,
``reset_xcheck`` and ``scan_shift_sim`` passed (from the run's console log;
only the clock-tree excerpt is kept).

Why hold broke
--------------

The estimate did not hold net by net (``trunk_trial_1/trunk_wire.txt``,
release_5 against trunk_trial_1, each with its sign-off parasitics): the
wire delay of the 31 nets fell to a median of 0.76 of release_5's, the
level-5 net of the latest register from 43.0 to 27.9 ps, but the root net
only from 27.9 to 25.8 ps, and five nets became slower, two by about 30%
(``clknet_3_1__leaf_core_clk_root`` 32.2 to 40.8 ps,
``clknet_4_6_0_core_clk_root_regs`` 34.8 to 45.3 ps). A uniform scale of
the resistance cannot foresee a route that changes layers and length, so
branches moved against each other after the repair had been made, and the
threshold-voltage step, which moves no pin, could not mend the FIFO macro
inputs.

Next
----

- Three times the minimum width on M6 and M7 (an odd multiple), or the
  minimum width with double spacing, to meet M6.W.3 and M7.W.3.
- Route the trunk before the repair: a first incremental route of the trunk
  nets alone, extracted, so that the balancing and the hold repair see the
  routed trunk rather than an estimate.

Until then ``CLOCK_TRUNK_MIN_PS`` stays unset, and the insertion miss stays
in ``signoff/pending`` with this attempt listed.
