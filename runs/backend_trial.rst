=====================================================
First pass past placement: scan chains, trees, routes
=====================================================

The placed database of run place_w8 (RTL of commit 6c18c4b) was taken through
scan stitching, the clock trees, timing repair and global routing with the
back-end scripts of this commit, on eight threads. Hold repair was held back
on purpose (``HOLD_SLACK_MARGIN=-200`` on the command line) after the first
attempt showed it would not converge, so that routing could be judged while
the trees are reworked. Detailed routing was started and had not finished when
the work was stopped.

Scan
----

``scripts/scan_stitch.tcl`` stitched 16 chains of 1,139 to 1,140 flops over
all 18,226 scan flops (core_clk 16,876, host_clk 1,152, ring_clk 198), with
two DLLx1 lockup latches (``scan_lockup_14_928`` from core_clk to host_clk,
``scan_lockup_15_941`` from host_clk to ring_clk). The floorplan check's
chain item passes on the stitched database and misses on the unstitched one.
On the database after the tree, sign-off's structure and crossings checks
pass (``signoff run --only crossings,structure -D stage=4_cts``); the scan
shift simulation has not run on it yet.

Clock trees
-----------

The trees miss the specification's skew and insertion limits by a wide
margin. ``scripts/clock_tree_report.tcl`` on the database after the tree
(arrivals with the late derate, registers only for skew):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion max SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
   * - core_clk
     - 714.3 / 592.7 / 529.0
     - 230.0 / 210.2 / 203.1
   * - host_clk
     - 438.6 / 365.9 / 328.2
     - 103.7 / 101.9 / 103.1
   * - ring_clk
     - 325.2 / - / 196.3
     - 5.1 / - / 8.5

The limits are 350 ps and 80 ps. The cause is the structure of the core tree:
83% of the core_clk flops (14,016) sit behind about 250 ICGx1 clock gates.
The tree builder balances the gated branches against each other and against
the free registers with 62 delay buffers (five in a row, 150 ps, on the free
register subtree), and the clock port alone costs 70 ps. Buffer choice,
cluster size, level balancing and buffer distance moved the core mean by at
most 20 ps (465 ps stock, 445 ps at best). At the fast corner a gated flop
sees its clock at 244 ps and a free neighbour at 362 ps, so its scan-in path
misses hold by 104.5 ps.

Hold repair on that tree found 13,153 failing endpoints (worst -119 ps at a
RX staging macro's data pin) and, after 11,800 iterations and 7,450 buffers
(4% of the area), had moved TNS from -131 ns to -107 ns with the worst
unchanged. It was stopped.

Global route
------------

With hold held back, setup after the tree was -0.01 ps and after global
routing +0.035 ps (worst corner, global-route parasitics). Global routing
ended with no overflow; its fifth iteration had 79 one-track overflows in the
TX staging band at y = 53 um, where staging read data crosses a put-builder
clock net, which later iterations cleared. Wire use was M2 29%, M3 31%, M4 16%,
M5 11%, M6 14%, M7 2% (818 mm of wire, 86,128 nets).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Hold worst at FF
     - Overflow
     - Standard-cell area (um2)
     - Cells
   * - placed, stitched
     - not measured
     - not measured
     - \-
     - 12,319
     - 81,449
   * - after the tree
     - -0.01 ps / -0.01 ps
     - -137.6 ps (not repaired)
     - \-
     - 13,397
     - 84,689
   * - global route
     - +0.035 ps / 0
     - not repaired
     - 0
     - 13,402
     - 84,707

Detailed routing took 27 minutes for its first pass, which ended with
31,447 violations, mostly on M2 and M3. Its first optimization pass was down
to 23,331 at 30% when the kernel stopped it for memory at 34 GB. At that time a
synthesis at WINDOW 24, started hours earlier for the size study and stuck in
FSM extraction, held another 19 GB; it has been stopped too. So no routed
database, fill, GDS, DRC count or whole sign-off run came out of this pass,
and the next detailed route needs the memory to itself.

The next step is the tree structure: the gated branches must reach their
flops with the free ones, which needs fewer and larger gate groups or a root
placed at the clock pin with the gates one level below it, and the trees'
common insertion target must come down before hold repair can converge.
