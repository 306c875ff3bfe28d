=====================================
First synthesis and the WINDOW choice
=====================================

The whole RTL of commit 9ec509f was synthesized with the project's flow
settings (``flow/config.mk``: LVT first, no adder map, ABC mapping for delay,
DFFHQx4 left out so that every flop has a scan twin) at two window sizes. The
figures are Yosys's own statistics (``synth_stat.txt``), before placement,
repair and the clock tree.

.. list-table::
   :header-rows: 1

   * - WINDOW
     - Cells
     - Flops (DFFHQNx1)
     - Standard-cell area (um2)
   * - 8
     - 80,947
     - 17,844
     - 10,750
   * - 16
     - 89,703
     - 19,558
     - 11,940

Macro area is 13,618 um2 in both (9 x fakeram_256x128, 12 x
fakeregfile_32x46, 1 x fakeregfile_64x64), as the Yosys report gives it.

A step of one in WINDOW moves about 1,100 cells, not the 600 of the plan's
estimate, and even the smallest window the specification accepts leaves the
design about 62% above the planned 50,000 cells before placement. Most of the
difference is in the flops: about 17,800 against the plan's 14,000, and every
ASAP7 flop with a scan twin has only an inverted output, so roughly one
inverter comes with every two flops (10,157 INVx1 at WINDOW 16). The receive
chunk table (32 entries with a 59-bit address each) and the transmit slot
tables are the largest flop groups.

We set WINDOW to 8, the value that comes nearest the planned size. The planned
size is corrected to about 81,000 cells at synthesis rather than padding or
cutting the design. A run at WINDOW 24 was started and was still in FSM
extraction, holding 19 GB, three and a half hours later, when it was stopped,
so that point was not measured.

Open: the standard-cell area is 20% above the plan's 9,000 um2, which moves
the outline at RTL freeze.
