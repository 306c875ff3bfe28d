=============================================================
clock_tree_2: gate test enables, macro clocks and hold repair
=============================================================

These trials took the placed database of run full_pass_1 (``3_place.odb``,
RTL 10f342d) through the tree step only (``make do-cts`` of ORFS, four
threads), each from its own copy of the scripts, with the flow of the
commits listed below and ``constraints/flow.sdc`` for the repair after the
tree. Tree figures are from ``scripts/clock_tree_report.tcl`` on the tree
database with placement estimates, one corner a session. Slack figures are
from one OpenROAD session for each mode and corner with placement
estimates. None of the trials was routed or signed off.

Causes
------

**Hold repair stopped after one sweep.** The resizer counts its passes per
endpoint, and ``repair_timing`` ends once that count passes ``-max_passes``
(10,000 by default). full_pass_1 had 10,599 failing endpoints, so repair
stopped at the end of its first sweep, with one or two buffers on each path
and 7% of the budget used::

     final |       0 |    9336 |            0 |    +3.6% | -79.904 | -66626.672 | u_write_engine.u_staging.g_bank[0].g_half[1].u_sram.u_macro/wd_in[0]
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path at that endpoint had 837 ps of setup slack, so setup did not hold
repair back. ``flow/post_cts.tcl`` now passes ``-max_passes 200000``.

**Staging SRAM clock late.** The macro's clock buffer took the master of the
nearest leaf buffer and hung on that leaf's input, but the nearest leaf was
far from the channel between the macros. The buffer spent 83 ps at FF on its
input wire, and the SRAM saw its clock 90 ps after the register that writes
``wd_in[0]``::

     8   48.73   11.63   18.41  202.92 ^ clkbuf_4_10__f_core_clk_root_regs/Y (BUFx24_ASAP7_75t_L)
     1   25.49   20.71   82.95  285.87 ^ macro_clock_buffer_32/Y (BUFx24_ASAP7_75t_L)

Each macro clock pin now gets a BUFx12 beside it, fed from the tree net
whose arrival plus the new wire comes nearest the earliest register of the
same clock in the fan-in of the macro's inputs. The wire model is corrected
once by the measured arrival.

**Gate test enables.** Every clone shared its gate's SE net, and one
placement buffer (``wire14814``) drove 127 clones across the RX chunk table,
which is the 0.57 ns of slew at sign-off. ``flow/scan_enable.tcl`` takes
every gate's SE pin off those nets after cloning and builds a tree of its
own from the scan_en port buffer: 180 buffers in three levels, at most 16
gates a leaf.

**Roots in shift mode.** The roots were padded by the slow mean alone. A root
buffer scales with the corner and the long trees' wire does not, so the ring
tree, padded to the slow target, came out early at FF. Each root buffer is
now kept only while it brings the worse of the two corners closer.

**Clock report.** With no SPEF the report script took the platform's clock
wire value (51 ohm/um) and read full_pass_1's tree database at 616 ps and
216 ps for core_clk at SS. With the flow's own M5 value it reads 453 ps and
130 ps, against 421 ps and 130 ps extracted after routing, so the estimate
is about 8% over on insertion and equal on skew. The script now sources
``flow/wire_rc.tcl``.

**Gated against free registers.** The tree builder takes the gate clones as
macro sinks and balances their CLK pins against the free registers, so a
gated register comes one gate delay late, and a clone with one register
runs 40 ps faster than one with twenty. ``flow/leaf_drivers.tcl`` resizes
every leaf driver (clone or leaf buffer of the register tree) within its
family until its registers' clock comes nearest the domain's median at the
slow corner (1,610 size steps in trial 3).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Scripts
     - Result
   * - 1, 2
     - SE tree, macro taps by arrival, two-corner roots
     - stopped in ``post_cts.tcl`` (``all_fanin`` is no OpenROAD command,
       then a list appended to a dictionary), no database
   * - B
     - gated registers lifted onto the root nets before the tree, one clone
       for each gate in each leaf cluster after it (5,963 clones on 686 leaf
       nets)
     - tree of 6 H-tree levels below the trunk (709 clusters of 17,016
       registers), median core arrival 468 ps at SS against 375 with the
       clones as sinks; dropped
   * - 3
     - commit 76a2cb6 (all fixes above)
     - tree and setup repair done; hold repair stopped with RSZ-0060 (max
       buffer count, 20% of the instances) at 18,950 buffers and -22.6 ps,
       so no database was written
   * - 4
     - 3 with gate clusters of 40 within 80 um
     - stopped by hand at 5,381 hold buffers and -130 ps, for time
   * - 5
     - 3 without timing repair, for the tree figures
     - see below
   * - 6
     - commit 0761644 (no leaf-driver sizing) without timing repair
     - core_clk 477.0 / 391.2 / 341.5 ps insertion and 145.6 / 123.8 / 114.4 ps
       skew at SS / TT / FF, host_clk 406.2 / 337.2 / 298.1 and
       106.1 / 94.3 / 87.7, ring_clk 345.6 / 257.0 / 206.2 and
       7.8 / 6.0 / 6.1; mean arrival 367 / 255 ps (core) at slow / fast

Figures
-------

Tree figures from the report script with placement estimates (ps). The
first column is full_pass_1's tree database, the second trial 5, whose only
difference from the committed flow is the leaf-driver sizing, which was
taken out again after this measurement.

.. list-table::
   :header-rows: 1

   * - Figure (SS / TT / FF)
     - full_pass_1 tree
     - trial 5
     - Limit
   * - core_clk insertion, latest register
     - 453.0 / 367.6 / 320.5
     - 492.6 / 404.9 / 354.5
     - 350
   * - core_clk skew
     - 130.0 / 110.2 / 100.7
     - 152.0 / 132.9 / 122.2
     - 80
   * - core_clk spread with macro clock pins
     - 130.0 / 110.2 / 100.7
     - 231.2 / 189.7 / 167.1
     - \-
   * - host_clk insertion
     - 378.0 / 313.8 / 278.1
     - 404.6 / 336.1 / 297.9
     - 350
   * - host_clk skew
     - 88.7 / 78.9 / 74.6
     - 109.5 / 96.4 / 90.0
     - 80
   * - ring_clk insertion
     - 319.3 / 237.6 / 191.0
     - 345.6 / 257.0 / 206.2
     - 350
   * - ring_clk skew
     - 7.8 / 6.0 / 6.1
     - 7.8 / 6.0 / 6.1
     - 80
   * - mean arrival slow / fast, core, host, ring (flow)
     - 357, 303, 292 at slow only
     - 387 / 270, 314 / 225, 316 / 189
     - \-
   * - clock-pin slew, worst register (SS)
     - 72.8
     - 167.5
     - 60 at TT

Slack at the end of the tree step, one session per mode and corner,
placement estimates (ps, TNS in ps). full_pass_1's database is after its
repair, trial 5's before any timing repair. Trial 3 repaired setup to
+0.05 ps at the slow corner in the flow's own two-corner session before its
hold repair stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - full_pass_1 tree
     - trial 5
   * - func setup WNS / TNS at SS
     - -35.3 / -184
     - -149.4 / -78,536
   * - func hold WNS at SS / FF
     - -66.4 / -79.3
     - -136.8 / -103.5
   * - shift setup WNS at SS
     - +694.0
     - +772.4
   * - shift hold WNS at SS / FF
     - -89.3 / -80.6
     - -112.1 / -93.0

The run time of the tree step was 17 minutes without timing repair (trial 5,
3.2 GB peak) and 32 minutes with it (trial 3, 3.3 GB, stopped by RSZ-0060).

Hold repair of trial 3 began from -144 ps (12,066 endpoints, worst at the
doorbell port register ``u_doorbell.desc_addr_q[0]``, whose input has a
minimum delay of 0 from the mean arrival) and reached -22.6 ps with 18,950
BUFx2 (+5.7% of the design area, about 1,380 um2 or 9.8% of the standard-cell
area)::

     final |       1 |   18950 |            0 |    +5.7% | -22.628 | -361.451 | u_host_axi.u_ar_fifo.g_entry_gates.g_entry[7].entry_held[0]$_DFFE_PP_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 18950 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The check that every register sees shift_clk passed in each trial (18,397
register clock pins). On full_pass_1's tree database with a copy of
``constraints/flow.sdc`` that holds scan_en at 1 by case analysis, it stops
as it should::

  [ERROR FLW-0067] shift_clock_check: 14912 of 18397 register clock pins see no shift_clk edge, first {u_chunk_state.ack_port_q[0]$_DFF_P_/CLK} ...

What is open
------------

None of the clock-tree limits is met by these trials. The core tree
starts from one BUFx24 at the west-edge pin and needs a trunk of about 95 ps
at SS and five H-tree levels before the gate clones. The trunk on M6 or M7
with a wide non-default rule was not tried: the placement estimate puts every
clock wire on M5, so it would show no gain before routing, and the routed
trial that would show it did not fit in the time. Building the tree over all
registers with clones at its leaves (trial B) was one level deeper.

Trial 6, the committed flow without timing repair, is still worse than
full_pass_1's tree (145.6 against 130.0 ps of core skew at SS). The likely
cause is the macro taps: 35 long wires added to nets inside the register
tree slow the branches behind them. This was not checked path by path.

Macro clock pins are still off. Hung by arrival, the latest lands 104 ps
after its earliest writer at SS, and the macros widen core_clk's spread from
152 to 231 ps, because the wire model misjudges long taps and the one
correction moves each pin by the error of its first tap only. The SRAM read
paths' setup was not checked on these trees.

Hold repair in both modes needed more buffers than the resizer allows
(RSZ-0060 at 18,950, 9.8% of the standard-cell area) and still ended at
-22.6 ps, so the hold-buffer budget is not met. The part that shift mode
needs was not measured apart: full_pass_1 repaired functional hold alone
with 9,336 buffers after one sweep, and trial 3 with both modes started
from 12,066 failing endpoints against 10,599. A functional-only repair on
the same tree is the run that would give it. Note that RSZ-0060 is an error,
so the tree step of the committed flow stops there and writes no database
until hold needs fewer buffers. No trial reached a database
after hold repair, so the hold-buffer script was not run on one.

The ``slew_violations`` count of the slack sessions read 0 on every
database, also where sign-off found 489 pins, so it is not quoted. The SE
nets of the new tree were not measured apart.

What the flow takes
-------------------

The closure run needed a tree step that writes a database, so the flow took
only the parts of these trials that stood on their own: the SE tree of the
gates (``flow/scan_enable.tcl``), the shift-clock check
(``flow/shift_clock_check.tcl``) and the report script's wire values. The
macro taps by arrival, the two-corner root padding and the raised pass limit
of hold repair stayed out, since trial 6 read worse than full_pass_1's tree
and the pass limit led to RSZ-0060. Macro pins are hung as in full_pass_1,
roots are padded at the slow corner, and hold repair after the tree keeps
the resizer's default pass limit. The hold that remains, in both modes, is
repaired by the ECO stage with extracted parasitics.
