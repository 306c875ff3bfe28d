===============================================
Placement at WINDOW 8 with the RTL timing fixes
===============================================

The RTL of commit 6c18c4b (WINDOW 8, the receive address add in two cycles, the
put builder's read issue kept off ``net_tx_ready``) was taken through
synthesis, the scan flop swap, the floorplan and global and detailed
placement with ``make place`` (six threads). Timing below is OpenSTA at SS
(0.63 V, 100 C) with ``constraints/func.sdc`` (scan enable held at 0), ideal
clocks, placement parasitics, 5% OCV and the setup uncertainty.

Before, from the first placement of the RTL of commit 9ec509f at WINDOW 16::

    u_write_engine.reply_line[31] -> u_write_engine.u_table.g_entry[25].line[54]/D
    ... OR5x1 OR5x1 OR4x1 OR5x1 OR4x1 OR2x2 OR5x1 OR3x1 XOR2x2 ...   -273 slack (VIOLATED)
    net_tx_ready (input, 530 ps) -> u_put_builder.issue_header[*]/D   -109 slack (VIOLATED)

The first was the carry chain of a 59-bit add, split over two cycles; the
second was the put builder's read issue, which depended on the live
``net_tx_ready`` through about twelve gate levels and now looks only at
registered occupancy.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement (W16, 9ec509f)
     - This run (W8, 6c18c4b)
   * - core_clk setup WNS (ps)
     - -273.0
     - +12.8
   * - core_clk setup TNS (ns)
     - -100.1
     - 0
   * - host_clk setup WNS (ps)
     - +60.9
     - +36.4
   * - ring_clk setup WNS (ps)
     - +2710
     - +2713
   * - hold WNS, clocks (ps)
     - +11.0
     - +11.0
   * - hold WNS, reset bounds (ps)
     - -5.6
     - -5.7
   * - cells after synthesis
     - 89,703
     - 81,858
   * - placed cells (taps aside)
     - not counted
     - 81,341 (and 9,694 taps)
   * - standard-cell area (um2)
     - 12,401
     - 12,301
   * - outline (um)
     - 333.72 x 166.86
     - 336.96 x 168.48
   * - utilization at placement
     - 52.3%
     - 51.6%

The floorplan check passes on every item but the scan chains, which are not
stitched yet. The three hold misses are the reset inputs' removal checks at
the reset synchronizers (``ring_rst_n`` to ``u_ring_reset_sync.u_stage1/SETN``,
23.1 ps against 28.7 ps); hold repair after the clock tree is to close them.
Not checked in this run: anything after placement, the shift mode's timing,
and the fast corner's setup.
