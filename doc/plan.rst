=================
Tailwind-RVE plan
=================

Tailwind-RVE is the rendezvous staging engine of one port of our dual-port
200 Gb/s NIC. It moves large GPU-memory messages between the host AXI bus and
the network put streams without host copies, and the chip carries two of them,
one per port. The block is one flat module, ``tailwind_rve``, on ASAP7 with 22
SRAM macros and about 50,000 cells as placed. We harden no partition. At this
size one flat run reaches GDS in about two hours on eight cores, and the twelve
FIFO macros, which take two clocks at one pin edge, are easier to balance in
one clock tree than across an abstract.

What the ports and registers do is specified in the interface document. This
plan covers how the block is built and why its sizes are what they are.


Function and data flow
======================

Transmit
--------

Software writes a 128-bit descriptor to the doorbell port. The doorbell unit
stores it in the message table (one 256x128 SRAM, one entry per message) and
sets the message's bit in a 256-bit valid vector held in flops. For a transmit
message it also passes the descriptor straight to the read engine, which loads
it into a free window entry without waiting for the table read.

The read engine holds ``WINDOW`` active transmit messages and picks among them
round robin. For each message it walks the source in 512-byte chunks. Every
chunk gets a chunk slot and a 16-line TX staging chunk, and its AXI read (ARID
= slot) goes into the AR crossing towards the host domain. Read data comes
back through the read FIFO into ``core_clk``. The aligner rotates each burst so
that byte 0 of the chunk lands at byte 0 of its first line, merges the residue
with the next beat, and writes one line per cycle into TX staging. At the end
of each burst it posts a fill event to the chunk-state engine. Once all the
chunk's bytes have landed the slot is ready, and the put builder sends the
chunk as one put with the header on the first beat.

The peer acknowledges each put. The acknowledgment returns the slot's credit,
and when the credit reaches zero the slot is free. Once every chunk of a
message is acknowledged, the engine posts a completion.

Receive
-------

Receive puts enter through a two-line holding buffer into RX staging. The
write engine looks the message up in the table (through the doorbell unit),
allocates an RX staging chunk and writes the chunk to the posted buffer at
``addr + 512 * chunk`` through the AW crossing and the W FIFO. When the write
responses of a chunk return through the B crossing, the chunk is acknowledged
to the peer, and after the write response of the put that carries ``last`` the
receive completion is posted. The completion unit merges transmit and receive
completions onto the one completion port.

Acknowledgments have separate streams in both directions, and receive data
does not wait behind them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 48

   * - Unit
     - Clock
     - Memories
     - Job
   * - ``rve_doorbell``
     - core
     - message table, 1 x 256x128
     - Takes descriptors, keeps the table and its valid vector, queues
       transmit starts, answers receive look-ups
   * - ``rve_read_engine``
     - core
     - window in flops
     - Holds the active transmit messages, splits them into chunks, allocates
       slots and staging chunks, issues reads
   * - ``rve_read_fifo``
     - host to core
     - 6 x 32x46
     - R beats (256 data, 6 ID, 2 response, 1 last, 11 spare), Gray pointers
   * - ``rve_read_align``
     - core
     - TX staging, 4 x 256x128
     - Rotates bursts to the chunk start, writes one line a cycle through a
       two-line holding buffer, posts fill events
   * - ``rve_chunk_state``
     - core
     - 1 x 64x64, both ports on core_clk
     - State, generation and 16-bit credit of the 64 slots, one event a cycle
   * - ``rve_put_builder``
     - core
     - reads TX staging
     - Sends ready chunks as puts, in chunk order per message
   * - ``rve_write_engine``
     - core
     - RX staging, 4 x 256x128
     - Takes receive puts, issues writes, acknowledges chunks, posts receive
       completions
   * - ``rve_write_fifo``
     - core to host
     - 6 x 32x46
     - W beats (256 data, 1 last, 6 valid-byte count, 13 spare)
   * - ``rve_completion``
     - core
     - flops
     - Merges transmit and receive completions
   * - ``rve_ring_node``, ``rve_config``
     - ring, core
     - flops
     - Ring node, toggle-handshake crossing, registers
   * - ``rve_host_axi``
     - host
     - flops
     - AXI port registers, AR, AW and B crossings, reset quiescing

Every kit cell that the RTL names sits behind a wrapper: ``rve_sram_256x128``,
``rve_regfile_32x46``, ``rve_regfile_64x64``, ``rve_clock_gate``,
``rve_sync`` and ``rve_reset_sync``.

Each FIFO word is 276 bits wide, which six 46-bit regfiles hold side by side.
The spare bits are left unconnected.


Chunk slots
===========

A slot follows one 512-byte transmit chunk through its life.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Entered when
   * - free
     - Reset, or the credit returns to zero in state sent, or an abort or
       discard
   * - filling
     - The chunk's read is issued (alloc). The generation bit flips here.
   * - ready
     - All the chunk's bytes have landed in staging
   * - sent
     - The put's last beat has left. The staging chunk is free again.

The credit counts bytes landed minus bytes acknowledged. A busy vector in flops
marks the slots in use and is cleared by core reset, and an acknowledgment for a
slot that is not busy, or of the other generation, is dropped and counted. An
abort (a read error on the slot, or the walk of all 64 slots after a host reset)
frees a filling slot and its staging chunk without a send. A discard frees a
ready slot whose message was aborted earlier.

Events (alloc, fill, sent, discard, ack and abort) enter one arbiter. The
pipeline reads the slot from the 64x64 regfile in one cycle, updates it in the
next (bypass compare against the slot written last, 16-bit credit add, next
state) and writes it back on the following edge. Fill events come once per
burst rather than once per line. All events together stay well under one per
cycle and do not hold up the line stream. A 512-byte chunk gives at most
about five events (alloc, one or two fills, sent, ack) in its 16 cycles.


Staging
=======

Each direction has a 16 KB staging buffer of four 256x128 macros. Two macros
side by side form a 256-bit bank of 256 lines, and the buffer has two banks.
A chunk takes 16 consecutive lines, and line ``L`` lives in bank ``L mod 2``
at address ``L >> 1``. Consecutive lines alternate between banks, and the
buffer holds 32 chunks.

The macros are single-port, and in any cycle a bank is either read or written.
The reader has priority. The writer holds up to two lines, one for each bank,
and writes whichever line's bank the reader leaves free. A stall of the put
stream or an idle write cycle therefore never costs the writer a second cycle,
and each buffer moves one line per cycle in and out. For example, when the
reader takes bank 0 in one cycle and bank 1 in the next, the writer writes its
bank-1 line and then its bank-0 line, one cycle apart, and neither side waits.


Put order
=========

The put builder starts put ``k`` of a message only when chunks ``k`` and
``k + 1`` are both ready, or when ``k`` is the last chunk. The 16-line lead
absorbs the writer's stalls at chunk boundaries, and the put stream stays
continuous at one line per cycle. Without it, a chunk-ready latency of odd
length made the writer meet the reader in one bank at every chunk start and
cost a bubble per chunk, 2,175 cycles for 64 KB.

Puts of one message leave in chunk order, and the put builder learns that
order from the alloc events, which the read engine issues in chunk order per
message. After an abort the put builder discards the rest of the message.


Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 26 16 34 24

   * - Crossing
     - Direction
     - Structure
     - Bound
   * - R data
     - host to core
     - 6-macro FIFO, Gray pointers
     - 0.8 ns on pointers
   * - W data
     - core to host
     - 6-macro FIFO, Gray pointers
     - 0.8 ns on pointers
   * - AR, AW requests
     - core to host
     - 8-entry flop FIFOs
     - 0.8 ns on pointers and held words
   * - B responses
     - host to core
     - 4-entry flop FIFO
     - 0.8 ns
   * - Configuration words
     - ring to core and back
     - Toggle handshake, data held stable
     - 0.8 ns on the bus and the toggles
   * - Resets and reset status
     - each way
     - Synchronizers
     - 0.8 ns

Every one of these paths gets ``set_max_delay 0.8 -ignore_clock_latency`` and
``set_min_delay 0 -ignore_clock_latency`` with its reason written beside it,
and none is a false path. The bound keeps a held word or a pointer within one
destination cycle. The destination then does not sample a bus that is still
changing.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Clock
     - Period
     - Source
     - Setup and hold uncertainty
   * - ``core_clk``
     - 1066.666 ps (937.5 MHz)
     - NIC core PLL
     - 32 ps and 8 ps
   * - ``host_clk``
     - 1000 ps
     - PCIe Gen5 x16 user clock
     - 30 ps and 8 ps
   * - ``ring_clk``
     - 5000 ps
     - Register ring
     - 150 ps and 8 ps
   * - ``shift_clk``
     - 8000 ps
     - Tester, on all three clock inputs
     - 150 ps and 8 ps

The three functional clocks are asynchronous to each other. The requirements
give no setup uncertainty for the shift clock, and we take the ring clock's
150 ps as the tester's jitter.

There are two modes, ``func`` and ``shift``, each with its own constraint file
(``constraints/func.sdc`` and ``constraints/shift.sdc``). In ``shift`` one
clock, ``shift_clk``, is created on the three clock ports at once. Every
path between domains, scan chains and functional crossings alike, is timed
for setup and hold against that one edge. Capture uses the functional clocks.

Each domain has an active-low reset input, asserted asynchronously and
released through ``rve_reset_sync`` in its domain. Only the two flops of each
reset synchronizer keep an asynchronous clear, because no ASAP7 scan flop has
one. Every other flop uses synchronous reset. ``rve_clock_gate`` ORs its
domain's reset into the enable, and a gated group sees the reset like any
other flop.

A reset of one domain does not clear half a crossing. The side entering reset
freezes its half and raises a reset status through a synchronizer, the far
side stops using the crossing and answers, and only then are both halves
cleared. Release is joint in the same way. The toggle handshake works
differently. On leaving reset each side loads its own toggle and its copy of
the far toggle from the far side's synchronized level, so a reset never creates
an edge. The visible effect of each reset is specified in the
interface document, section Reset of one domain.


Floorplan
=========

The macros are the kit's fakeram and fakeregfile views. A 256x128 is
16.72 x 84.0 um, a 32x46 regfile 6.08 x 16.8 um and the 64x64 regfile
8.36 x 28.0 um. All their pins lie on the left edge on M4, read data lowest,
write data above it, and address, enables and clocks at the top.

The outline is a 2:1 rectangle with a square keep-out of one sixth of the
width in the north-east corner, blocked for placement and routing on every
layer, for the die's thermal and process monitor. The sketch is drawn for
300 x 150 um. The real outline follows from the area (see `Utilization and
outline`_) and every position scales with it.

::

  y=150 +-AR pins-+--------R pins---------+---W, AW, B pins----------+ KEEP-OUT |
        | AR regs | R FIFO, 6 macros      | W FIFO, 6 macros         | 50 x 50  |
  y=100 | read    |-----------------------+--------------------------+----------|
        | engine, | TX staging            | RX staging               | RX chunk |
  W pins| window, | [MY|ch|R0] [MY|ch|R0] | [R180|ch|MX] [R180|ch|MX]| table,   |
  db cq | msg     | write pins up         | write pins down          | AW, B    |
  ring  | table,  | read pins down        | read pins up             | queues   |
  clk   | chunk-  |-----------------------+--------------------------+          |
  y=0   | state   | put builder           | RX intake                |          |
        +---------+-----net_tx pins--+--ack pins--+---net_rx pins----+----------+
       x=0       ~62                         ~157                 ~250       300

* Control sits west, beside the doorbell and completion pins. Transmit data
  runs north to south through the centre and receive data south to north
  through the east. The host domain is a band along the north edge, which
  keeps its tree short.
* Staging macros stand in mirrored pairs that share one channel of about
  12 um for their pins and the bus registers (`Staging and slots`_). TX
  macros are R0 and MY, write pins up towards the R FIFO and read pins down
  towards the put builder. RX macros are MX and R180, write pins down towards
  the RX intake and read pins up towards the W FIFO. The rows run from about
  y = 16 to y = 100, clear of the keep-out.
* The regfile FIFOs lie in a row under their AXI pins. The keep-out shortens
  the north edge, so the AXI pins crowd west of it: AR at the west end beside
  the read engine, R over the R FIFO, and W, AW and B together over the W FIFO
  at the east end.
* The chunk-state macro sits between the control region and TX staging, and
  the message table faces the doorbell logic.
* Paths longer than about 150 um (completions from the receive side to the
  west edge, acknowledgments to the chunk-state engine) get a register stage
  in the RTL.

Macro placement, pin placement, the power grid and the clock tree are scripts
that find macros and ports by name pattern and compute positions from the
outline.

Pin counts
----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 48

   * - Group
     - Edge
     - Pins
     - Pitch
   * - AXI (AR 87, R 267, AW 81, W 291, B 4)
     - north
     - 730
     - 255 um west of the keep-out, 0.35 um a pin on average. W, AW and B
       (376 pins) over the W FIFO, about 93 um, 0.25 um a pin.
   * - Put and acknowledgment streams
     - south
     - 716
     - 306 um, 0.43 um a pin
   * - Doorbells, completions, ring, scan, clocks and resets
     - west
     - 301
     - 153 um, 0.51 um a pin


Clocking, scan and power
========================

Clock trees
-----------

Each domain has its own tree, within 350 ps insertion and 80 ps skew in
functional mode at every corner, the slow one included. All three are built to
one insertion target. In shift mode one tester clock drives them all, and equal
insertion keeps the cross-domain hold repair small. The target is set from the
kit's SS to TT delay ratio ``r`` so that ``1.05 r`` times the TT insertion stays
under 350 ps at SS. For ``r = 1.35`` that is 350 / 1.42, about 245 ps at TT.

Macro clock pins are taken off before the tree is built and hung on the
register tree afterwards, so that the two clock pins of each FIFO macro land
within their domains' skew. Clock wires are estimated on M5.

Port budgets count from the mean clock arrival of the domain, so the registers
on port paths must stay within about 30 ps of that mean.

Clock gating uses explicit ``rve_clock_gate`` wrappers on every enable group
of eight flops or more that is held most cycles (window entries, staging
pipelines, aligner, put builder, RX intake, configuration). The gate's test
enable is ``scan_en``.

Scan
----

Every flop except the two flops of each reset synchronizer is a scan flop
(SDFH, which inverts). There are 16 chains of equal length, about 875 flops
each for 14,000 flops. One load takes 875 cycles, 7 us at 125 MHz. The
chains are stitched by location after global placement by the project's odb script.
A chain stays in one domain where it can, and a domain change goes through a
lockup latch (DLLx1). No chain ends on the first stage of a synchronizer.
The scan ports stand in the RTL with outputs tied low and are listed as
inserted ports.

Threshold voltage
-----------------

Synthesis starts from LVT. RVT and SLVT are allowed, SLVT for at most 32% of
cells, about 16,000 of 50,000.

Power
-----

M1 carries the cell rails. M2 to M7 carry signals, a stripe mesh on M5 and M6
feeds the cells and runs over the macros (their pins are on M4), and M8 and
M9 carry power only. The block is fed at its M9 pins.


Sizes and margins
=================

Core period budget
------------------

At SS, 0.63 V, 100 C with 5% OCV, a core cycle of 1,067 ps loses 32 ps to
uncertainty, about 95 ps to a scan flop's clock-to-output (SDFHx1 into 6 fF)
and about 45 ps to its setup. The 5% derate on the launch and capture branches
of a tree of at most 350 ps costs up to 35 ps more. That leaves
1,067 - 32 - 95 - 45 - 35 = 860 ps, and we plan logic and wire to about
850 ps a cycle. The same sum for ``host_clk`` gives about 800 ps.

The SRAM and regfile views have typical timing only (218 ps from clock to read
data and 50 ps setup and hold at every corner). We add 10% at SS, 240 ps and
55 ps, and every figure that rests on them is an estimate until a real view is
available.

Chunk-state loop
----------------

The update loop runs from the regfile's read data through the update logic to
its write data in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - ps
   * - Regfile read
     - 240
   * - Bypass mux
     - 40
   * - 16-bit credit add
     - 150
   * - Next state and write mux
     - 80
   * - Wire
     - 40
   * - Regfile setup
     - 55
   * - Total
     - 605

About 610 ps against 850 ps leaves about 240 ps for wire and repair. A slot
can therefore take one event every cycle.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - External delay
     - Inside the block
   * - Host AXI inputs
     - 400 ps
     - 1,000 - 400 - 30 - 45 (setup) - 25 (derate) = 500 ps
   * - Host AXI outputs
     - 400 ps
     - 1,000 - 400 - 30 = 570 ps
   * - Put and acknowledgment streams
     - 530 ps
     - 1,067 - 530 - 32 = 505 ps, about 500
   * - Doorbells and completions
     - 480 ps
     - 1,067 - 480 - 32 = 555 ps, about 550
   * - Ring
     - 2.0 ns
     - 5,000 - 2,000 - 150 = 2,850 ps

Staging and slots
-----------------

A staging buffer is four macros of 256 x 16 bytes, 16 KB, which is 512 lines
or 32 chunks of 16 lines. Its width on the floor is
4 x 16.72 + 2 x 12 = 91 um, which fits the 95 um TX and 93 um RX columns of
the sketch. With a separate 10 um channel per macro the pair would need
106.9 um, which does not fit.

There are 64 slots against 32 staging chunks. A slot holds its chunk in
staging from alloc to sent and keeps only its credit from sent until the
acknowledgment. The 32 slots beyond the staging chunks cover chunks waiting
for acknowledgment while staging refills. The split between the two is set by
the host latency and the round trip below.

Bytes in flight
---------------

At the port's 25 GB/s, a host read latency of 500 ns needs
25 GB/s x 500 ns = 12,500 bytes in flight, 391 lines. TX staging holds 512
lines. The put order's one-chunk lead takes 16 more, leaving
512 - 391 - 16 = 105 lines, about 100 cycles of slack. At the engine's full
30 GB/s the same latency needs 15,000 bytes (469 lines), which still fits.
The requirement for line rate with host read latency under 500 ns is therefore
met at any window size, as long as messages are long enough to keep reads in
flight. Messages of 16 KB and up give at least 32 chunks each, which is enough.

Acknowledgment round trip
-------------------------

A slot can be reused only after its acknowledgment. At a sustained rate of one
chunk every ``P`` cycles, 64 slots allow a slot life of at most ``64 P``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cycles
     - Engine rate, 400 ns
     - Port rate, 500 ns
   * - Chunk period ``P``
     - 16
     - 19.2
   * - Slot life allowed, ``64 P``
     - 1,024
     - 1,229
   * - Host latency
     - 375
     - 469
   * - Chunk lands
     - 16
     - 17
   * - Wait for the next chunk (put order)
     - 16
     - 19
   * - Send the chunk
     - 16
     - 19
   * - Crossings and aligner
     - 10
     - 10
   * - Acknowledgment intake and slot free
     - 5
     - 5
   * - Left for the round trip
     - 586, about 600
     - 690, about 700

The round trip runs from the chunk's last put beat to the acknowledgment at the
port. The interface states these bounds with some margin, and a late peer
lowers the rate but does not break anything. For example, a peer that answers
730 ns (684 cycles) after the last beat holds back chunk 64 of a message by
about 84 cycles and stretches a 64 KB drain to about 2,130 cycles.

Drain cycles
------------

A 64 KB message is 65,536 / 32 = 2,048 lines, and at one line per cycle it
takes 2,048 cycles from first to last put beat. At 400 ns host latency the
reads must run 375 lines ahead, 12 KB, which TX staging holds with room for
the one-chunk lead. The message has 128 chunks. Each slot is used twice, and
the round trip above applies. The put order adds two chunk times before the
first put beat, and ``drain_start_cycles`` is about 16 + 16 + 6 = 38 cycles.

From a source that is not 32-byte aligned, each chunk reads 17 beats and the
aligner takes one beat a cycle. The rate falls to 16/17 of a line per cycle,
30 x 16 / 17 = 28.2 GB/s, still above the port. A 64 KB message then needs at
least 128 x 17 = 2,176 cycles, which is why ``drain_cycles`` is measured on an
aligned source. Merging the boundary beat across chunks would need a residue
of 256 bits per slot (64 x 256 flops), because bursts of different slots return
in any order and the staging macros have no byte mask.

The receive chunk table needs an entry for every chunk whose writes wait for a
response. At 30 GB/s and 500 ns that is 469 / 16 = 29.3 chunks, so it has 32
entries, and each entry may have two bursts outstanding.

Utilization and outline
-----------------------

Utilization is standard-cell plus macro area over the core area less the
keep-out, 52% at the floorplan of the scan netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 9 x 256x128 at 1,404.5 um2
     - 12,640 um2
   * - 12 x 32x46 at 102.1 um2
     - 1,225 um2
   * - 1 x 64x64 at 234.1 um2
     - 234 um2
   * - Macros
     - 14,100 um2
   * - Standard cells (estimate)
     - 9,000 um2
   * - Instances
     - 23,100 um2

The core area less the keep-out must then be 23,100 / 0.52 = 44,400 um2. For an
outline of height ``H`` and width ``2H``, the keep-out has side ``2H / 6`` and
area ``H^2 / 9``, so the usable area is ``2 H^2 - H^2 / 9 = 1.889 H^2``. That gives
``H^2 = 23,500`` and ``H`` about 153 um, an outline of about 306 x 153 um with a
keep-out of 51 um. The outline is fixed from the synthesized area at RTL
freeze, and the figures in this plan scale with it.

Size estimate and window
------------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Cells at ``WINDOW = 16``
   * - Window, scheduler, slot and staging allocation
     - 10,000
   * - Read FIFO, aligner, holding buffer, TX staging pipeline
     - 6,500
   * - Chunk-state engine and abort walk
     - 2,000
   * - Put builder
     - 3,000
   * - Write engine, RX chunk table, W FIFO, B, acknowledgments
     - 13,000
   * - Doorbell and valid vector, completion, ring, configuration, host AXI
     - 6,000
   * - Scan, clock gates, clock tree, repair and hold buffers
     - 9,000
   * - Total
     - 49,500

That is about 14,000 flops. The estimate is uncertain by a quarter either way.
Each step of ``WINDOW`` moves about 600 cells, and the range 8 to 24 spans
49,500 +- 8 x 600, from 44,700 to 54,300 cells. ``WINDOW`` is a top parameter
set once after the first synthesis, to the value that comes nearest 50,000
placed cells: ``16 + (50,000 - N) / 600`` rounded, for ``N`` cells placed at
16, and held within 8 to 24. If the range cannot reach 50,000, the planned size
is corrected to what the design needs and the design is neither padded nor
cut. The decision and its figures are recorded in the first synthesis record
in ``runs/``.

Hold buffers and SLVT
---------------------

Hold buffers may take at most 10% of standard-cell area, about 900 um2 of
9,000. A BUFx2 is 0.073 um2, and the area limit allows about 12,000 of them,
far more than we expect to need. The cell count is the tighter measure, because
every 1,000 hold buffers adds 2% to the block's 50,000 cells. Most of them are
expected in shift mode between domains, where the three trees run as one clock
with unequal insertion, and on the 50 ps hold of the FIFO macro inputs at FF.
Hold-buffer area is reported by domain and corner.

SLVT may take at most 32% of cells, about 16,000. It is kept for the chunk-state
loop, the aligner rotate and the port paths if they need it.

IR drop
-------

Static drop is limited to 2% of the supply on each rail, 12.6 mV at SS
(0.63 V). The block is one level, and the whole limit applies from its M9 pins
down to the cells, and the chip grid above the pins is not part of it. Full-load
macro power is 9 x 2.5 + 12 x 0.8 + 1 x 1.0 = 33.1 mW, about 53 mA at 0.63 V,
drawn mostly by the staging rows in the middle of the block. Standard-cell power
comes from the workload run's activity and is an estimate until that run
exists.


Verification
============

The specification (this plan and the interface document) and a
transaction-level reference model come before the RTL.

The chunk protocol and the chunk-state pipeline are to be model-checked in
Murphi (rumur) before their RTL is written, with ``make model`` running them
outside CI. The first model covers the messages of the chunk protocol (alloc,
fill, send, acknowledgment, abort, host reset, late and duplicated
acknowledgments) at two slots, two staging chunks and two messages, and treats
any event that a state does not expect as an error. The second follows the
pipeline cycle by cycle with its regfile, bypass and arbiter. Both check
ownership, data, order and deadlock. Their findings, and the choices their
writer had to make, are to be added to this plan, and each counterexample
becomes a directed case.

The top-level testbench is written from the specification by someone other
than the RTL's author. Every run has a watchdog and ends with ``BENCH PASS``
or ``BENCH FAIL`` as its last line, and all twelve take under 40 s together on
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Checks
   * - ``+test=workload``
     - Sustained traffic in both directions, prints ``FIGURE drain_cycles``
       and ``FIGURE drain_start_cycles``, then unaligned 16 KB messages at
       port rate with 500 ns host latency and no put bubble
   * - ``+test=page_cross``
     - Unaligned and 4 KB page-crossing reads and writes, with an AXI
       protocol checker
   * - ``+test=backpressure``
     - Random back-pressure on every port
   * - ``+test=ack_order``
     - Late, duplicated, out-of-order and stale-generation acknowledgments
   * - ``+test=errors``
     - AXI read and write error responses, refused doorbells, puts for
       invalid messages
   * - ``+test=ring``
     - Register reads, writes and W1C over the ring, with status updates
   * - ``+test=host_reset``
     - Host reset alone in mid-traffic, an access in the first cycle after
       it ends, then full-rate traffic
   * - ``+test=core_reset +parity=0``, ``+parity=1``
     - Core reset alone in mid-traffic at both toggle parities
   * - ``+test=ring_reset +parity=0``, ``+parity=1``
     - Ring reset alone in mid-traffic at both toggle parities
   * - ``+test=model_cases``
     - The model checker's counterexamples as directed cases

The doorbell-to-read latency is asserted wherever a run measures it.

Sign-off uses the installed ``signoff`` command with ``signoff/tailwind_rve.toml``
on the one level, modes ``func`` and ``shift``, at the kit's SS, TT and FF
corners (setup at SS, hold at all three). The project's scripts cover what it does
not measure: utilization, skew and insertion per domain at every corner,
hold-buffer area by domain and corner, SLVT share, a scan shift simulation
through every chain, a four-state reset simulation (Icarus) in which no
control output is unknown after reset, and the floorplan checks (utilization,
keep-out, pin sides, macro orientation, chains and routing layers).


Risks
=====

* The twelve FIFO macros take both clocks at one pin edge. Fast-corner hold on
  their 50 ps inputs competes with setup on the 256-bit buses that run from
  the north edge through staging to the south.
* The keep-out crowds the AXI pins west.
* The chunk-state loop has to close in one cycle.
* In shift mode the three trees run as one clock.
* A reset of one domain alone crosses five crossings.
