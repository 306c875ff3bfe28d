=========================================================================
release_11: release_10's database with the early FIFO clock pins later
=========================================================================

Run release_11 is the fifth layout of the RTL with the seven repairs of the
design review's F rows (RTL c25ab58, as in release_7 to release_10). It
changes the threshold-voltage step alone (``flow/eco_vt.tcl``, commits
d9945c8 and 3af9f78): a new step, ``macro_clock_parent_vt``, gives the tree
buffer above early macro clock buffers a slower flavour, with a local hold
repair under it. Synthesis to the slew touch-up are release_10's: the run
went on in release_10's build folder (``/var/cache/tw_rel8``) and a new clone
of main at 3af9f78. Its electrical stage's script was kept at the text
before the comment-only commit 84e8ae1, so that the stage's checksum, and
every checksum before it, matched release_10's (checked stage by stage with
``make -s build/flow/stamps/<stage>.sha1`` against the stored files); ``make
final NUM_CORES=8`` then ran the threshold-voltage step, finish and the GDS.

Probes before the run
---------------------

On release_10's threshold-voltage database with the touch-up's extraction at
SS, FF and TT (``runs/release_11/probe_macro_hold.tcl``,
``probe_parent.tcl``; sessions of four threads; lines in ``probes.txt``):

- Write FIFO slices 0 and 2, the two earliest core_clk sinks (``wclk`` at
  260.9 and 260.7 ps at SS against 342.6 ps at the latest register), have
  their worst hold at their ``wdata_in`` pins, 15.4 to 17.0 ps at FF, over
  paths from a ``u_write_engine.w_data`` register through a hold buffer and
  an inverter already in the slowest flavour (R) to the macro. The
  threshold-voltage step had refused their buffers' next flavour (L to R):
  15.7 ps more at SS, and hold to 7.9 ps, under its 10 ps floor.
- Both buffers hang on one tree buffer, ``wire15810`` (BUFx16f, SL), with 14
  other loads: eight macro clock buffers of the FIFOs and staging SRAMs and
  six leaf buffers, every sink under it at 303.1 ps or earlier. Its next
  flavour (L) moved both pins 7.8 ps later, the earliest sink to 268.4 ps
  and the skew over every sink to 74.2 ps at SS; the worst macro hold under
  it fell from 10.6 to 8.1 ps (write FIFO slice 1), the design's worst hold
  from 8.9 to 8.1 ps. Its flavour after that (R) gave 67.6 ps of skew and
  3.4 ps of hold at that macro.
- The latest sinks are ``u_chunk_state.ack_queue_q`` registers at 341.1 to
  342.6 ps, whose tree cells are all in the fastest flavour already.

The threshold-voltage step
--------------------------

``macro_clock_parent_vt`` steps such a buffer one flavour at a time while a
macro clock pin under it arrives more than 66 ps before the latest sink, and
after each step repairs the hold paths under the buffer that are under the
10 ps floor with the hold pass's own swaps (path cells and the launching
register one flavour slower, each kept on that pass's terms); the step is
kept only where the sinks under it stay below the latest, the slews at the
buffer's loads and the clock pins under it at TT do not go over, setup at
the outputs under it stays at 10 ps or does not fall, and hold at the data
inputs under it stays at the floor or does not fall. A first form ran before
the setup pass and repaired only the launching registers of inputs under
the hold it found before the step; it refused ``wire15810``'s step, since
inputs under it stood at 7.92 ps before any repair and fell to 5.38 ps
(an 11-minute trial of the stage). The form that ran repairs every input
under the floor and runs after the setup pass, before the hold pass. It was
run twice more before its commit, once with its hold searches filtered to
one pin and once as committed (d9945c8), with the same steps and figures;
finish was started on the second of these and stopped when the step's
comments changed (3af9f78), and the stage ran again at 3af9f78 for this
record, again with the same steps and figures.

In release_11 (``runs/release_11/stage_eco_vt.txt``; 8 threads, about 11
minutes): the balancing and the macro step as in release_10 (24 flavour
steps); ``wire15810`` SL to L with 5 repairs (hold under it 7.92 to 10.03
ps) and L to R with 108 (10.03 to 10.06 ps; setup at the outputs under it
73.2 to 59.2 ps), 130 sinks under it now at 281.4 to 325.2 ps; the other
candidate, ``clkbuf_4_11_0_core_clk_root_regs``, refused on setup (11.51 to
4.99 ps). The 113 repairs are 78 ``w_data`` registers (SDFHx1 L to R), 34
BUFx2 and one BUFx3 (L to R). Arrivals 275.0 to 342.6 ps at SS on the
step's extraction (67.6 ps). The hold pass then slowed 21 cells and the step
ended at setup +11.43 ps and hold +8.93 ps on its own lines, as release_10's.

Right after the new step the step's report read the design's worst setup
slack as -4289.64 ps, between +4.70 ps at the setup pass's path search
before it and +11.43 ps in the report after the hold pass, which only slows
cells and so cannot have raised a setup miss. The reading came in both forms
of the step, with hold searches filtered to one pin and without. A probe
after the record (the step's script cut after the new step, with
``probe_transient_tail.tcl`` appended; ``probe_transient.txt``) read the
same -4289.64 ps from the timer's worst-slack figure before and after a path
search over every path group, whose worst path had +11.43 ps (core_clk;
the other groups +68.04 ps and more), so the figure matches no path that the
search reports. Its cause was not found; the sign-off run below times the
result on its own.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8 SIGNOFF_CORES=12`` in the
clone at 3af9f78 kept every stage by its checksums and ran the sign-off
command on 12 threads from about 18:20 to 18:56. It gave **SIGNOFF PASS**:
28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable (``runs/release_11/signoff_lines.txt``, items in
``signoff_items.txt``; the figures that ``--record`` wrote are the
project's ``runs/signoff.csv``):

- ``slack``: setup +11.5 ps (functional mode, SS; +156.3 at TT, +230.6 at
  FF; shift mode +723.1 at SS), hold +8.9 ps (FF, both modes; +23.8 and
  +16.4 ps at SS in the two modes, +16.0 at TT). The paths that touch the
  SRAM and register-file views are estimates (typical-only views, their
  delays and checks derated by 10%).
- ``electrical``: 13 of 13, worst slew 288.0 ps at FF (limit 320).
- ``clocks``: 16 of 16; clock-pin slew 52.2 ps at worst at TT (limit 60),
  port registers within 40.0 ps of the mean in the functional mode (host_clk
  at SS, limit 50) and 48.0 ps in shift mode (limit 400).
- ``drc`` 0 violations, ``routing`` 0 router violations (699,401 um),
  ``ir`` 0.83% (5.80 mV), ``power`` 153.8 mW at TT (an estimate),
  ``gatesim`` 24 of 24.

The project's own checks
------------------------

``make -k checks`` ran after the sign-off command inside ``make signoff``,
which exited 0:

- Clock-tree report on the sign-off parasitics
  (``runs/release_11/clock_tree.txt``): core_clk skew over every sink 67.6 /
  58.3 / 60.9 ps at SS / TT / FF (limit 80; release_10: 81.9 / 67.1 / 65.0),
  the same over the registers alone, so no macro clock pin is the earliest
  sink at any corner; worst insertion 342.6 / 279.4 / 250.6 ps (limit 350).
  The earliest sink at SS is ``u_chunk_state.next_stage[4]`` at 275.0 ps.
  host_clk 78.5 / 74.7 / 72.3 ps of skew and 333.5 / 280.3 / 249.6 ps,
  ring_clk 7.6 / 5.3 / 6.0 ps and 312.9 / 233.7 / 188.7 ps, as in release_10.
- Hold buffers (``hold_buffers.txt``): 17,265 buffers, 1,407.8 of 14,915.2
  um2 (9.44%; limit 10%); 0.23 / 0.92 / 2.74% needed by a hold check at
  SS / TT / FF, 6.69% by none.
- ``own_checks.txt``: SLVT 5.88% of cells (6,150 of 104,655), utilization
  52.02% at the floorplan, no unknown output after reset (30 outputs, 1,131
  samples), 16 scan chains of 1,172 to 1,173 flops shifted with no failing
  chain.

Hand-off views
--------------

``make -j3 views`` in the same clone, beside the checks and the release
run: the abstract, the six timing models and every read-back passed
(``runs/release_11/views_readback.txt``); the port arcs of the models
against the block (``views_port_arcs.txt``) are the same as release_10's to
the printed digit, since no port path runs through the changed cells.
``make views-selftest`` then saw each read-back fail on its broken view
(``views_selftest.txt``), and ``make exception-counts`` passed with 17
exceptions in the functional mode, 3 in shift mode and 19 in the flow's view,
the same lines as release_10's (``exception_counts.txt``).

The release run
---------------

``signoff run signoff/tailwind_rve.toml --release -j 8 --out
build/signoff/release`` in the same clone, from about 18:57 to 19:32, beside
the checks and the views, gave **SIGNOFF PASS**: 29 checks passed, ``record``
among them (17 of 17 items against ``runs/signoff.csv`` as the sign-off run's
``--record`` wrote it); frozen, antenna, rebuilt, levels and faults not
applicable (``runs/release_11/release_run.txt``). With every own check
passed as well, release_11 is a release by the project's rule: release 1.2.

Before and after
----------------

On the sign-off run's parasitics (clock-tree report and sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - release_10
     - release_11
   * - core_clk skew over every sink, SS / TT / FF (ps)
     - 81.9 / 67.1 / 65.0
     - 67.6 / 58.3 / 60.9
   * - core_clk earliest sink at SS (ps)
     - 260.7 (write FIFO slice 2 ``wclk``)
     - 275.0 (``u_chunk_state.next_stage[4]``)
   * - core_clk worst insertion, SS (ps)
     - 342.6
     - 342.6
   * - setup, functional mode, SS (ps)
     - +11.2
     - +11.5
   * - hold, FF, both modes (ps)
     - +8.9
     - +8.9
   * - hold buffers needed at SS / TT / FF (% of cell area)
     - 0.24 / 1.05 / 2.53
     - 0.23 / 0.92 / 2.74
   * - SLVT cells
     - 6,151
     - 6,150
   * - power at TT (mW, estimate)
     - 153.8
     - 153.8

Shared hold repair
------------------

After the record, the step's hold repair was shared between the hold pass
and the new step, and the new step reads clock-pin slew through the
clock-pin slew step's procedure. The stage ran again with that text in the
same build folder on the same input (11 minutes): the same FLW lines and
slack reports (169 lines), and the same cell for each of the 259,629
instances of its database (``runs/release_11/refactor_check.txt``, script
``masters.tcl``; on release_10's database against release_11's the same
comparison shows 113 instances changed). Finish and sign-off were not run
again on it.

What was not run or is still open
---------------------------------

- Nothing was built again before the threshold-voltage step: synthesis to
  the touch-up are release_10's databases, whose stage files have the
  content of 3af9f78's but for the electrical stage's comment (84e8ae1). A
  fresh clone's ``make signoff`` would run every stage again and was not run
  for this record.
- The -4289.64 ps setup reading above matches no reported path and is not
  explained.
- The sign-off report records ``clock_skew_ns`` 84.5 ps (as in release_10),
  a figure that no check of the command judges and whose reading over the
  registers the project's clock-tree report does not reproduce (67.6 ps over
  the registers at SS); the difference is not explained.
- The items listed in release_10's record for the next layout other than
  the skew stay open: the ECO's leaf split after the ECO's extraction, the
  touch-up's full reroute and its repeated routing code.
