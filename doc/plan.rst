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

The read engine holds ``WINDOW`` active transmit messages. It stays on one
message until all of that message's reads are issued, and then moves to the
next active message round robin. Moving on after every chunk looked fairer but
left each part-read message holding one ready chunk that waited for its
successor (put order needs chunks ``k`` and ``k+1``), which tied up half of the
32 staging chunks and halved the port rate in the first bench runs. A long
message therefore delays the reads of the messages behind it. For each message
the engine walks the source in 512-byte chunks. Every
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
     - W beats (256 data, 6 valid-byte count, 14 spare), Gray pointers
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
     - AXI port registers, AR, AW and B crossings, ``WLAST`` from the
       burst lengths, reset handshake and drain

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
     - Reset, or an acknowledgment brings the credit of a sent slot to zero,
       or an abort or discard
   * - filling
     - The read engine takes the slot for a chunk (alloc)
   * - ready
     - All the chunk's bytes have landed in staging
   * - sent
     - The put's last beat has left. The staging chunk is free again.

The credit counts bytes landed minus bytes acknowledged. A busy vector in
flops marks the slots in use. It is set when the read engine takes a slot,
before the alloc event reaches the arbiter, so the allocator never offers one
slot twice, and it is cleared by the write of the event that frees the slot
and by core reset.

A second vector of 64 flops marks the live slots. It is set by the regfile
write of the slot's alloc event and cleared with the busy bit and by core
reset. The regfile keeps its words over a core reset and holds anything at
power-up, and a slot is busy a cycle or more before its alloc event writes
it, so every other event acts on a slot only when it is live.

Each slot has a generation bit, carried in the put header and in the
acknowledgment. It changes only when the slot carries a put: a new chunk gets
the inverse of the generation of the slot's last sent put. We keep that
generation in 64 flops beside the regfile and flip a slot's bit with the put
builder's sent pulse itself, so a put that has left is never missed, even when
a core reset follows at once. These flops have no reset for the same reason,
and a slot's first put after power-up may carry either value. A chunk that is
aborted or discarded leaves the generation as it was. Flipping at every
allocation, as first planned, lets a held duplicate free a live chunk after an
aborted use of the slot (P3 in `Model checking`_).

An acknowledgment is accepted only for a live slot in state sent with the same
generation. Anything else is dropped and counted in ACK_DROPPED. Accepting it
in state ready as well would let a stale duplicate empty the credit of a chunk
that has not been sent yet (P4). The rule costs nothing, because the sent
pulse of a put always reaches the arbiter before the peer's acknowledgment of
it. The acknowledgment passes three registers on its way in, and the sent
queue has priority over acknowledgments.

A read error aborts a chunk only when its last burst has landed. The update of
that last fill frees the slot and its staging chunk and sends the abort pulse
to the put builder. For a chunk split at a page whose first burst fails, the
error waits in the slot's read-error bit until the second burst lands, because
that burst would otherwise land in a staging chunk that may already belong to
another slot (P2). The slot itself waits for the same reason. The ARID names
only the slot, so a new chunk on it would take the old second burst, which AXI
returns ahead of the new chunk's read, for its own data. After a host reset a
walk of all 64 slots aborts every slot that is still filling. A discard frees
a ready slot of a message that lost a chunk.

Events enter one fixed-priority arbiter: fill, then sent or discard, then
alloc, then the walk, then acknowledgments. A fill is served in the cycle
after its pulse from a one-entry register. Sent and discard pulses wait in a
32-entry queue. Every waiting entry still holds one of the 32 staging chunks,
which is freed only when the entry is served, so the queue cannot overflow,
even during a long run of discards after an abort. Allocs and
acknowledgments wait with ready low. The pipeline reads the slot from the
64x64 regfile at the grant, updates it in the next cycle (bypass compare
against the slot written last, 16-bit credit add, next state) and writes it on
the edge that ends the update. The one-deep bypass is enough only because the
write lands on that edge. With the write one cycle later, an event two cycles
behind another on the same slot would read a stale word (Q3).

Fill events come once per burst rather than once per line. All events
together stay well under one per cycle and do not hold up the line stream. A
512-byte chunk gives at most about five events (alloc, one or two fills,
sent, ack) in its 16 cycles.

Host reset
----------

When the host link falls, the read engine stops taking chunks and the AR
request in hand is dropped (its slot stays filling). The walk starts only when
no chunk is being issued and the aligner reports that no beat is left in its
pipeline, so no fill can follow it. Fills and sent pulses already queued are
served ahead of the walk (Q4). No slot is allocated from the host reset until
the walk has passed slot 63, and the transmit side reports quiet, which lets
the host link come back, only after the walk (P5, P6). Acknowledgments wait
during the walk.

The walk aborts only filling slots. Ready chunks of a message that lost a
chunk are discarded by the put builder. A message that lost nothing keeps its
ready chunks, continues when the link is up and completes normally.

Reset notice from the peer
--------------------------

A core reset at the peer loses the puts that it took and had not yet
acknowledged, and only an acknowledgment frees a sent slot. Without more,
those slots would stay sent for good and their messages would never complete,
and two such resets would take all 64 slots. The peer therefore sends a reset
notice (an acknowledgment of 0 bytes) ahead of anything else after its reset,
and this engine does the same on ``net_rx_ack`` after its own.

When the notice reaches the head of the acknowledgment queue, the chunk-state
engine walks the 64 slots at acknowledgment priority and frees every live slot
in state sent, with status 3 for its message. The walk takes the notice off
the queue when it passes slot 63, so later acknowledgments wait behind it.
The put that the peer's reset cut may still be open on our stream, because
the peer holds ``net_tx_ready`` low while it is in reset. The put builder
reports an open put (first beat gone, last beat not yet), and in that case
the walk starts only after its sent pulse. That pulse is queued ahead of the
walk, so the cut put is in state sent when the walk reaches its slot. A put
that leaves whole after the notice can also be freed by the walk if it ends
before the walk reaches its slot. Its message then ends with status 3 and the
peer's late acknowledgment is dropped. This costs a spurious error, never a
slot.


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

On the transmit side a chunk split at a 4 KB page is read in two bursts. When
another slot's burst arrives between them, the aligner writes the partial line
of the first burst to staging and reads it back when the second burst arrives,
which costs a few stall cycles. For example, a chunk from 0x1E10 is read as 16
beats from 0x1E00 and one beat from 0x2000, and its line 15 takes 16 bytes
from each. The aligner keeps one residue for all slots, so the other burst
would otherwise overwrite the first half of that line. Beats of a slot that
has been aborted are dropped, because its staging chunk may already belong to
another slot.

On the receive side a put's staging chunk is the entry that it takes in the
32-entry RX chunk table. Chunks move through the table as a ring in put order:
allocate at the first beat, look up the message, fill, issue the writes,
collect the responses, acknowledge and free. Lines are written to staging
while the look-up is outstanding, so the look-up latency never holds the
stream. Every put starts in bank 0, and so does the read of every chunk for
its writes, so a put with an odd number of beats may cost two cycles of
``net_rx_ready``: one before the first or the second beat of the next put, and
one when its lines are read out, which can fall inside a later put. A flag per
message (256 flops) records a failed chunk, and the receive completion has
status 1 when any chunk of the message failed, not only the last.
Acknowledgments leave at most two in every three cycles, through a stage
beside the table and a port register beside the pins.

An abort put (0 bytes) takes a table entry and a staging chunk like any put,
but is never written or acknowledged. When its message is valid it completes
the message with status 3 (1 if a chunk failed) from its place in the ring,
which is after the write responses of the chunks before it. The acknowledgment
stage comes out of core reset holding the reset notice, so the notice leaves
first after every core reset, power-up included.

A notice put (0 bytes, ``last`` clear) takes the entry of message 0, and the
intake then holds the stream while it allocates one abort entry for each of
messages 1 to 255. Each entry is looked up like a put, and at the done stage
it ends its message only when the message is started. A started bit per
message (256 flops) is set by the done stage for a chunk of a valid message
and cleared when the message's completion is loaded. Reading it at the done
stage, in ring order, matters. Every chunk taken before the notice has passed
by then and no chunk after it has, so a message whose ``last`` put was still
in the ring at the notice is not completed twice, and a message posted again
after such a completion is not ended. The 256-way select of the started bit
feeds only the completion load. The stall of the done stage waits for room in
the completion path for every abort entry, as for an abort put, which keeps
that select off the ring pointers.

When the host link falls, every issued receive chunk that still lacks write
responses is acknowledged with an error. Chunks that were not issued stay in
staging and are written after the link returns. Like every port
handshake, ``net_rx_ready`` and ``net_rx_ack_valid`` are masked by the core
reset after their port flops (see `Clocks, resets and modes`_).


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
message. ``net_tx_ready`` goes straight to the load enable of the output
register without a flop, because a transfer takes place when valid and ready
are high at the pins. The put builder reads staging two cycles ahead and keeps
a three-beat skid for the beats in flight when ready falls.

After an abort the put builder discards every unsent chunk of the message,
ready chunks before the failed one included. Sending an earlier chunk would
put it out after the abort, and a chunk whose successor was aborted can never
meet the rule above (P7). A put whose staging reads have begun when the abort
pulse arrives is finished. A put that was picked but not started is discarded
with the rest.

The receiver must also learn that the message ended, or its receive message
never completes and its table entry stays valid. The first abort of a message
therefore queues an abort put, one beat with ``bytes`` 0 and ``last`` set,
addressed to the message's ``peer_msg``. Abort puts go ahead of every other
pick once the put in hand has started, so one follows the message's last sent
put. They hold no slot and post no sent pulse. Transmit completions wait in
the completion unit while an abort put is queued. After a core reset a flop
set by the reset puts one notice put, with an all-zero header, on the same
path ahead of the queue, and no chunk is picked until it has been loaded. The completion of an aborted
message then follows its abort put into the pipeline, and at most one window
entry can be reused while abort puts wait, so a queue of ``WINDOW + 1``
entries of 8 bits never overflows.

The rule needs the successor of every waiting chunk to find a staging chunk. A
message holds at most one chunk that waits for its successor, so with
``WINDOW`` at most 24 against 32 staging chunks there is always one left.
``WINDOW`` must therefore stay below the staging chunk count. At two staging
chunks the protocol model needs an explicit reservation of the last free chunk
to show the same, and without it two messages deadlock (P1).

The lead also ties up staging. Every message that is part read holds one
landed chunk back, and the rule is cheap only because the read engine stays on
one message until all its reads are issued (see `Transmit`_), so at most one
message waits at a time. With 24 messages of 16 KB queued, host latency 490 ns
and ``net_tx_ready`` always high, the testbench measures 28.2 GB/s of put data
at ``WINDOW`` 8, 16 and 24. With a pick that turns after every chunk it
measured 22.3 GB/s at 8 and 17.1 GB/s at 16. Each part-read message then parks
a chunk, and what is left of the 32 staging chunks cannot hold the 12.5 KB that
must be in flight for 25 GB/s at 500 ns. A pick that interleaves reads would
need the lead applied over the whole put stream instead of within a message.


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

Reset handshake
---------------

Each domain's half of the host crossings runs a phase machine whose phases
follow a Gray sequence: RUN (00), STOP (01), CLEAR (11) and WAIT (10). Each
side sees the other's phase and reset status through synchronizers. A reset
puts its own side into STOP with every pointer frozen. The other side stops
using the crossings and follows into STOP once it is quiet. Both then pass
through CLEAR and WAIT and return to RUN together. Pointers and the valid bits
of held words are cleared only in CLEAR or WAIT, never by a reset alone. A
reset that arrives in WAIT waits two cycles and then steps through RUN to STOP
one bit at a time, so that the far side sees the reset status before it can
see RUN.

The host side is quiet when its AXI ports hold nothing and no read or write is
outstanding. The core side is quiet when both the transmit and the receive
side report quiet. Every quiet flag is a register, so it may still show a
value from before a load from a crossing. A side therefore leaves RUN only
when it is quiet and its crossings have been closed to loads in this cycle and
the one before. A side's crossings are open only while it is in RUN, out of
reset, and sees the far side in RUN, so each side stops loading as soon as it
sees the far side leave RUN.

Host drain
----------

While the core domain is in reset, or has not yet come back, the host side
drains the bus. ``rready`` and ``bready`` stay high and every response is
dropped. The remaining beats of each accepted write burst are sent with zero
strobes. ``WLAST`` comes from a 4-entry queue of burst lengths, filled as each
AW leaves the AW crossing, and W beats are read only after their AW has left
it. The host side therefore knows where each burst ends without a last bit in
the W FIFO. Outstanding reads and writes are counted in 8-bit counters, and AR
and AW issue is held while a count is 128 or more. When both counts are zero
and the ports are empty, the host side reports quiet.

Register ring node
------------------

The ring node forwards words through a two-word queue and sends its own
response only between frames. A second hop-0 request that arrives while one
is pending is dropped, because the ring master keeps one request per node
outstanding. The node's reset status stays high for three ring cycles after
its reset ends. Its toggle follows the core's during the reset and the first
two of those cycles, and the core never takes that reload for a request. A
ring request pending at a core reset, or arriving during one, is answered but
not performed, and the data word of the response is undefined.

The node follows the frame phase on the raw ``ring_in_valid`` with two flops
that have no reset, because a ring reset can end between the two words of a
frame. A word after a header is its data word, and an idle cycle ends any
frame, so a frame cut by the end of a reset is dropped whole and the next one
is parsed normally. The node flips its request toggle two ring cycles after
the data word, so a request taken just before the core reset pin fell can
reach the core about 14 ns after the pin, later than the end of a four-cycle
reset. The core therefore keeps reloading its response toggle for 9 core
cycles after its reset ends. That covers the pending request with 1.8 ns to
spare, and a frame that starts after the pin rises reaches the core at least
2 ns after the window and is performed. Both margins are for the frequencies
in the clock table; the window is a count of core cycles, so it must be
recomputed for other clocks.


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
taken into its domain by ``rve_reset_sync``. The synchronizer has four flops.
The first two keep an asynchronous set and clear, so they catch the pin at
once, even a short pulse or one that comes while the clock is stopped, and
release it on the second edge. Their output still rises at any point of the
cycle. Fed straight to the logic, it would reach thousands of D pins and every
clock gate's enable inside their setup windows, and no timing check covers
that path. In the ring node, for example, part of a configuration word could
freeze at one edge while the toggle flips, and the core would load a mixed
word. The last two flops are an ordinary ``rve_sync``, and only their output
is the domain's reset, so it changes on rising edges alone and every path from
it is timed as a normal path. The reset therefore takes effect at the third
edge after the pin falls and ends at the fifth after it rises (one edge later
when the pin moves within a setup time of an edge). Only the first two flops
keep an asynchronous clear, because no ASAP7 scan flop has one, and every
other flop uses synchronous reset. ``rve_clock_gate`` ORs its domain's reset
into the enable, and a gated group sees the reset like any other flop.

Every valid and ready output is masked by its domain's reset after its port
flop. The flop takes the reset one edge after the reset rises, and without the
mask a transfer could complete at that edge with the logic behind the port
already in reset.

A reset of one domain does not clear half a crossing. The side entering reset
freezes its half and raises a reset status through a synchronizer, the far
side stops using the crossing and answers, and only then are both halves
cleared (see `Reset handshake`_). Release is joint in the same way. The toggle
handshake works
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

The tree builder balances the number of leaves under each branch, so a
leaf or long-wire buffer in a sparse corner can hang from a branch far across
the die. Two steps of our own follow it. First, a leaf or long-wire buffer
whose leaves arrive more than 20 ps after the median leaf at SS moves onto a
branch of either core_clk tree that stands within 60 um of its loads and
brings them nearest the median. Then every branch and long-wire buffer whose
loads' centre lies more than 40 um away is moved there, from the leaves up,
and a buffer with a single load goes halfway between its driver and that
load. On release_7's placement the two steps took the latest core_clk
register at SS from 485.5 to 443.0 ps on placement estimates (run record
release_8).

Port budgets count from the mean clock arrival of the domain, so the registers
on port paths must stay within about 30 ps of that mean.

Clock gating uses explicit ``rve_clock_gate`` wrappers on every enable group
of eight flops or more that is held most cycles (window entries, staging
pipelines, aligner, put builder, RX intake, configuration). The gate's test
enable is ``scan_en``.

A gate can drive up to 290 registers spread over its unit, and a tree below
each gate had to be padded against the free registers (714 ps insertion on
core_clk in the first pass). Before the tree is built, each gate is therefore
cloned once for every group of up to 24 nearby registers within 40 um. The
tree builder then starts from one BUFx24 at each clock pin and takes the gate
clones and the free registers as its sinks, so that a clone stands where a
leaf buffer would.

The builder balances a clone's CLK pin against the free registers' clock
pins, which leaves a gated register one gate delay later than a free one,
and a clone with two registers faster than one with twenty. Resizing each
clone towards the domain's median arrival, judged at one register of each
clone, made the core tree worse in run clock_tree_2 (152 ps of skew and
167 ps of clock-pin slew at SS), so the clones keep ICGx3 up to eight
registers and ICGx5 above, and the gated and free registers still differ by
one gate delay.

The gates' test enables do not share the placement nets of the scan enable.
Each clone's SE pin joins a buffer tree of its own, built by location from
the scan_en port buffer, with at most 16 gates on a leaf buffer.

Each macro clock pin gets its own buffer beside it, of the nearest leaf
buffer's size and fed from that leaf's input net. Taps chosen by arrival were
tried and widened the core spread from 152 to 231 ps, so the nearest leaf
stays. The SRAM inputs need 50 ps of hold. No macro is clocked late on
purpose, and the macro clock pins count in their domain's skew like the
registers. In release_5 the four TX and four RX staging SRAMs were clocked at
205 to 222 ps at FF, at or a little before the registers that write them,
and the earliest core_clk sink at SS was a read FIFO's read clock at
276.8 ps, 8.6 ps before the earliest register.

In shift mode the three roots are delayed towards the latest tree's mean
arrival at the slow corner, up to a mean of 300 ps. Hold repair after the
tree makes one sweep over the failing endpoints in both modes, and the ECO
stage repairs what remains with extracted parasitics.

After routing, the ECO finishes the trees on extracted parasitics. Every
core_clk tree cell is set to SLVT, and then each branch whose registers all
arrive early is slowed by one threshold flavour at a time. A leaf buffer
whose loads lie in two groups more than 40 um apart is split, and a core_clk
port register that arrives more than 45 ps before the mean gets a delay
buffer of its own. The balancing judges SS and FF and takes the macro clock
pins as sinks. Release 1.1 (run release_6), with the wide trunk below, reached
these figures on the sign-off parasitics, with the skew taken over every
sink; release 1.0 (run release_5), whose balancing judged the registers at
SS alone and which had no wide trunk, had 362.7 ps of core_clk insertion and
86.0 ps of skew at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, SS / TT / FF (ps)
     - Skew, SS / TT / FF (ps)
   * - ``core_clk``
     - 344.7 / 285.5 / 256.4
     - 70.3 / 61.4 / 64.4
   * - ``host_clk``
     - 330.7 / 271.0 / 238.2
     - 74.1 / 64.1 / 59.6
   * - ``ring_clk``
     - 315.4 / 235.0 / 188.1
     - 10.1 / 6.3 / 5.6

Every tree meets both limits at every corner. ``core_clk`` has 5.3 ps of
insertion to spare at SS and 9.7 ps of skew at SS. Its latest register at
SS is a read-engine register, and its earliest sink an RX staging SRAM's
clock pin (274.5 ps). The latest registers still sit far from the tree's
centre, and the gain over release 1.0 comes from the wire: the wide trunk on
M6 and M7 below, routed and extracted before the ECO balances on it.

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

M1 and M2 carry the cell rails. A mesh of M5, M6 and M7 straps feeds the
cells, and M8 and M9 carry power only. Every M9 strap is a supply pin, so the
chip grid can land on the block anywhere and no point of the block outside the
keep-out lies more than 5.4 um from a pin of each net. The register files,
the densest loads of the block, get M5, M6 and M7 straps of their own, which
replace the core straps over each file and 0.5 um around it. The SRAMs take
their supply from the core M5 straps that cross their M4 rails. The sizes are
derived in `IR drop`_.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Layer
     - Core (width, VDD to VSS spacing, pitch)
     - Over each register file
     - Connection down
   * - M1, M2
     - 0.018 um rails every 0.54 um
     - none
     - M2 to M5 at every crossing
   * - M5
     - 0.12, 0.072, 2.7 um
     - 0.12, 0.072, 1.44 um (4 VDD straps on a 32x46)
     - 2 cuts on each M4 rail of a macro
   * - M6
     - 0.288, 0.096, 5.4 um
     - 0.288, 0.096, 2.16 um (8 VDD straps)
     - 2 cuts at each M5 crossing
   * - M7
     - 0.544, 0.128, 5.4 um
     - 0.544, 0.128, 2.88 um (2 VDD straps)
     - 28 cuts at 0.078 um cut pitch
   * - M8
     - 1.6, 1.0, 5.4 um
     - core straps
     - 147 cuts
   * - M9 (pins)
     - 1.6, 1.0, 10.8 um
     - core straps
     - 196 cuts at 0.114 um cut pitch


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
data and 50 ps setup and hold at every corner). The constraints of both modes
make the macros' delays 10% longer for setup and 10% shorter for hold, and
their setup and hold checks 10% longer, so a read takes 240 ps for setup and
196 ps for hold, and every check 55 ps. Every figure that rests on these views
is an estimate until a real view is available.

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

Receive chunk table
-------------------

A receive put holds its entry in the RX chunk table, and with it its staging
chunk, from its first beat until its acknowledgment leaves the table. At one
beat per cycle a put of 16 beats arrives every 16 cycles, so 32 entries keep
``net_rx_ready`` high while an entry lives at most 32 x 16 = 512 cycles. Its
life is the host's write latency (last W beat to B response) and about 52
cycles in the engine.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Take the 16 beats and write the last one to staging
     - 18
   * - Fill, select and issue the chunk, 16 beats into the W FIFO
     - 20
   * - W crossing, up to the last W beat at the port
     - 5
   * - B crossing, response and acknowledgment stage
     - 9
   * - Engine total
     - 52
   * - Left for the write latency, 512 - 52
     - 460 (490 ns)

Write responses within 490 ns therefore keep ``net_rx_ready`` high. At 500 ns
(469 cycles) an entry lives about 521 cycles, and the intake waits for a free
entry now and then. At the port's 25 GB/s a put arrives every 19.2 cycles and
32 entries allow 614 cycles, so receive line rate still holds at 500 ns.
Shorter puts arrive more often but hold their entries as long, so they are
taken at no more than 32 per entry life. An entry may have two bursts
outstanding, for a chunk split at a page.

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

RTL freeze
----------

The RTL is frozen at commit 10f342d, with ``WINDOW = 8``. Later RTL changes
need a reason from a report, a review or a failing test. The figures below
come from synthesis and the floorplan of that commit (``make floorplan``, the
outline line of the floorplan log).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - At freeze
   * - Cells after synthesis
     - 83,067
   * - Macros (LEF outlines, 22 macros)
     - 14,100 um2
   * - Standard cells of the scan netlist
     - 12,402 um2
   * - Instances
     - 26,502 um2
   * - Die
     - 336.96 x 168.48 um
   * - Core
     - die less 2.16 um on every side
   * - Keep-out, north-east corner
     - 56.16 x 56.16 um
   * - Utilization at the floorplan
     - 51.3%

The height is rounded up to a step of six rows (1.62 um), which is why the
utilization comes out just under 52%. The standard-cell area is 38% above the
estimate of 9,000 um2, in line with the corrected size in the first synthesis
record.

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

Hold and setup are closed in three places. The repair after the tree works on
placement estimates with both modes loaded (the flow's view adds shift_clk
beside the functional clocks) and sweeps hold to convergence. The ECO stage
then extracts the routed design and, in this order: balances the core_clk
tree by threshold voltage (below), reads the constraints with the extraction
loaded, so that the port budgets count from the register that sign-off
chooses as nearest the mean clock arrival, splits clock leaves whose loads
lie in two groups and delays an early core_clk port register, gives each
hold buffer of the tree step the smallest HB delay cell that keeps 15 ps of
hold and keeps its net's slew under 90% of the limit, and repairs slew, setup
and hold in both modes at the slow and fast corners. It gives new global
routes to the nets it changed, keeps those of every other net (a change of
threshold-voltage flavour moves no pin and counts as no change), and routes
all signal nets again in detail along them. An electrical repair stage then
reads the routed extraction and, only where a pin stands over a slew or
capacitance limit, repairs it there, places the new cells with every other
cell locked, gives the changed nets new global routes and routes every net
again in detail, as the ECO does: in run trunk_trial_3 one net that the
ECO's repair had made and judged at 225 ps of slew on the placement
estimate stood at 337 ps at SS once routed. That stage's own routing can
leave pins over again (run release_9: 36 pins to 338.7 ps, the far loads of
a 69-load net with 17 ps at its driver and 109 ps of wire delay to its far
pins), so a slew touch-up reads its extraction with TT loaded too: a data
net with a pin over 90% of the slew limit gets a larger driver where the
driver itself is slow, or else a buffer for each group of about 24 loads
by place; a clock net with a register or macro clock pin over 95% of
sign-off's 60 ps clock-pin limit at TT is parted in two by place with a
twin of its driver; the changed nets get new global routes and every net is
routed again in detail, since with the other wires kept the router stopped at
scan-enable pins without access points. Last, a threshold-voltage step on the routed extraction slows
early core_clk branches once more and swaps cells on paths still short of
10 ps of setup, hold or slew, with no pin moved; after its balancing, the
driver of any such pin over 57 ps at TT takes a faster flavour. The tree step repairs hold with 10 ps of margin and may use the HB
delay cells for it. The ECO repairs setup with 80 ps of margin, hold with 15
ps and slew with 10% below the limit, since in run release_3 its repair lost
67 ps of setup and 11 ps of hold between its own estimates and the extraction
after its routing, and in run eco_trial_2 a 5% slew margin left 19 pins up to
1.6% over. In run eco_trial_2 the constraints were still read before the
extraction: the ECO's extraction read +8.5 ps of hold on the AXI read-data
inputs where sign-off read -7.2 ps.

The core_clk tree's cells (buffers and gate clones, 1,970 in run
eco_trial_2) take R, L or SL by arrival: every cell first takes SL, which
lowers the latest arrival, and then each cell whose registers all arrive
more than 66 ps before the latest takes the next slower flavour, as long as
its own latest register stays below the latest of the clock. Cells above a
staging memory's clock pin are not slowed. On run eco_trial_2's routed
database this took the registers' arrivals at SS from 279.6 to 400.7 ps
to 283.7 to 360.8 ps; the earliest registers' branches then stood at R,
the slowest flavour, which bounds what the method reaches. The buffers
that clock one macro pin alone are left at SL by the ECO's balancing; the
threshold-voltage step after routing slows each of them one flavour at a
time while its pin lies more than 66 ps before the latest core_clk sink at
SS, keeping a step only where the macro's hold stays at its floor and the
setup of paths from the macro at its target. Where a pin is still that early,
the tree buffer above its buffer takes the slower flavours in turn, and the
hold paths under that buffer that fall under the floor are repaired with
slower path cells and launching registers; the step stands only where every
sink under it stays below the latest and setup and hold under it keep their
margins. In run release_11 this gave the buffer above the six write FIFO clock
buffers, four other macro clock buffers and six leaf buffers two steps (SL to
R), which moved its 130 sinks, the two earliest
write FIFO clock pins among them, from 260.7 ps at the earliest to 281.4 ps
at SS on the step's extraction, and core_clk's skew over every sink from
81.9 to 67.6 ps on the sign-off parasitics.

Before the ECO, a stage of its own (``make trunk``) widens the core_clk
tree's trunk, where ``CLOCK_TRUNK_MIN_PS`` is set (8 ps by default; empty
builds without the stage). The
tree starts at the west pin and is balanced from the middle of the die, so the
latest registers of run release_5, near the west edge, were reached over
about 320 um of trunk with 111 ps of wire delay at SS, 43 ps of it on one
net of eight leaf buffers routed on M4 and M5 at the minimum width. The
tree's inner nets (every load a buffer or an inverter) with 8 ps or more of
wire delay at the slow corner, 30 of 42 in release_5's routed database, are
made anew with ``CLOCK_TRUNK_WIDTH`` times the minimum width on M6 and M7
(three by default) and twice the spacing, and the global router's layer range
for clock nets that clock no register is set to M6 and M7. The design is then
routed again in detail (two passes by default, since the ECO routes every
net again), the ECO extracts it with the wide trunk in place, balances and
repairs on that extraction, and then routes every net again, the trunk nets
along their global routes on M6 and M7 with their wide rule.

The width is an odd multiple because the deck bars even multiples of the
minimum width on M6 and M7 (M6.W.3, M7.W.3), and the wider rule stays on M6
and M7 because M2 to M7 take rectangles only: a trial with twice the width
on every layer left the ECO's detailed routing with hundreds of rect-only
violations on M4 and M5. In run trunk_trial_1 the trunk was widened inside
the ECO at twice the width and timed on a scaled copy of the old extraction
until routed. It met the clock-tree report's insertion target at every
corner (core_clk 341.9 ps at SS), but the routed nets came out between 0.7
and 1.3 times the estimate, hold missed by 11.37 ps at FF at the FIFO
register files' inputs, and the width failed M6.W.3 and M7.W.3. In run
trunk_trial_2 the trunk stage routed the 30 nets at three times the width.
27 of them came out faster, but the root net from the west pin, held to M6
and M7, took a longer route (26.7 to 48.8 ps of wire at SS), and every sink
lies below it, so trunk_trial_3 and release 1.1 (run release_6) left it out
of the rule and the layer range. Left to its own route, it came out at
206 um in run release_8, much of it on M4 and M5, with 55.7 ps of wire and
168 ps of slew at its two loads. Routed again globally on that layout with
the wide rule on M6 and M7, it took a straight path (148 um of M6 and 18 um
of M7), so it is a trunk net again: in run release_9 it was routed on
142.5 um of M6 and 14.6 um of M7 with 25.4 ps of wire and 79 ps of slew at
its loads, and the first tree buffer's output arrived 41.7 ps earlier than
in release_8.

The same stage splits each core_clk leaf whose slowest load has
``LEAF_FAR_PS`` or more of wire delay at SS (30 ps by default), on the
extraction of the routed design and before its trunk is made anew: the
leaf's loads are parted in two groups by place, a clone of the leaf buffer on
the same input net drives the group of the slowest load from its centre, and
the buffer moves to the other group's centre, so every register keeps its
number of stages. The new and moved buffers are placed with every other cell
held where it is. In run release_8 one leaf drove five clock gates 40 to
45 um away over 51 to 54 ps of wire, and their registers were the tree's
latest by 48 ps; the ECO's own leaf split looks for a gap of 40 um between
the loads and runs after the balancing. In release_9 the stage split three
leaves, that one among them.

IR drop
-------

Static drop is limited to 2% of the supply on each rail. Sign-off judges it
at the typical corner, 0.70 V, so the budget is 14 mV a net from the M9 pins
down to the cells. The block is one level, and the chip grid above the pins
is not part of it. Sign-off feeds each net at all of its M9 pin shapes and
adds the specification's full-load macro power to each macro's own Liberty
power at the workload's activity. On the routed design of run full_pass_1
that gave 151.6 mW, 217 mA a net:

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 12 14 14

   * - Load
     - Count
     - Power each (mW, Liberty plus specification)
     - Current each (mA)
     - Area each (um2)
     - Density (W/mm2)
   * - 32x46 register file
     - 12
     - 5.36 + 0.8 = 6.16
     - 8.8
     - 102
     - 60
   * - 64x64 register file
     - 1
     - 5.18 + 1.0 = 6.18
     - 8.8
     - 234
     - 26
   * - 256x128 SRAM
     - 9
     - 2.6 to 2.8 + 2.5 = 5.1 to 5.3
     - 7.5
     - 1,404
     - 3.8
   * - Standard cells
     - 98,340
     - 24.8 together
     - 35 together
     - about 37,000 free core
     - 0.67

Resistances are those sign-off uses: 0.46 ohm a square on M5, 0.38 on M6 and
0.40 on M7 to M9 (the extraction rules' resistance per um at minimum width),
and 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7, 6.3 on V8.

A 32x46 register file draws 8.8 mA through eleven M4 rails of each net on
6.08 x 16.8 um, and it decides the grid. The first grid left it one core M5
strap, which met the rails with 22 V4 cuts and three M6 straps with 6 V5 cuts:
4.7 mV in V4 and 17 mV in V5 alone. We give a file about 7 mV, half the
limit, and leave the rest to the mesh around it and to later changes of the
cell power. Its own straps give:

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Level
     - Path for 8.8 mA
     - Resistance (ohm)
     - Drop (mV)
   * - V4
     - 4 M5 straps x 11 rails x 2 cuts = 88 cuts
     - 0.13
     - 1.2
   * - M5
     - 2.2 mA a strap, fed by M6 every 2.16 um (18 squares)
     - 8.3 a segment
     - 0.3
   * - V5
     - 4 M5 x 8 M6 x 2 cuts = 64 cuts
     - 0.18
     - 1.6
   * - M6
     - 1.1 mA a strap, at most 1.44 um to an M7 strap (5 squares)
     - 1.9
     - 0.5
   * - V6
     - 2 M7 x 8 M6 x 28 cuts = 448 cuts
     - 0.02
     - 0.2
   * - M7
     - 4.4 mA a strap, fed by M8 every 5.4 um (10 squares)
     - 4.0 a segment
     - 0.7
   * - V7
     - 2 M7 x 3 M8 x 147 cuts = 882 cuts
     - 0.01
     - 0.1
   * - M8
     - the row's 0.54 mA a um, 1.9 mA a strap between M9 straps 10.8 um apart
     - 2.7
     - 0.7
   * - Total
     -
     -
     - 5.3

M7 is already 0.544 um, its widest width, so the M7 segment is held short by
M8 straps every 5.4 um. The twelve files draw 106 mA along 196 um of their
row. On the first grid one M8 strap every 21.6 um took all of it to M9 straps
21.6 um apart, 11.7 mA on a 5.4 ohm segment and about 8 mV (I R / 8). M8 and
M9 carry no signals, so their density costs no tracks. Their 1.0 um spacing
is what the deck asks between wide straps.

The cells draw about 1 uA a um2, 14 uA in a 2.7 x 5.4 um cell of the mesh, so
the mesh itself drops well under 1 mV between straps. What limits them is a
strong buffer at the end of a short row between two register files, fed along
M1 and M2 rails of 0.018 um (about 140 ohm over 5 um). With M5 every 5.4 um
such a row end lay up to 5.2 um from a strap, and a macro clock buffer there
read 10.8 mV. M5 every 2.7 um halves that distance. The register-file grid
clears the core straps only 0.5 um around each file, because its rows end 2 um
from the file.

The figures of the grids that were tried are in the power grid run record.
The chosen one reads 5.8 mV on VDD and 5.6 mV on VSS (0.83% and 0.79%) at the
register files on the routed full_pass_1 database (run grid_trial_3).


Model checking
==============

The chunk protocol and the chunk-state pipeline were model-checked in Murphi
before their RTL was written. The two models are ``model/chunk_protocol.m``
(messages) and ``model/chunk_pipeline.m`` (cycle by cycle). ``make model``
runs both outside CI with ``rumur --threads 2 --deadlock-detection stuck``,
compiles each checker with ``cc -O2 -mcx16`` and limits each run to 300 s. It
fails when a checker reports an error, does not print ``No error found``, or
runs out of time. Fields that a state does not use are undefined in both
models, which keeps the state counts down.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 20 22

   * - Model
     - States
     - Rules fired
     - Time, 2 threads
     - Result
   * - ``chunk_protocol``
     - 5,372,862
     - 33,784,745
     - 173 s
     - No error, liveness proved
   * - ``chunk_pipeline``
     - 72,077
     - 945,552
     - 29 s
     - No error, liveness proved

Protocol model
--------------

The protocol model has two slots, two staging chunks and two messages of two
chunks each, and the peer's receive message of each number. A message can be
posted again after its completion, so runs never end. A put reaches the
receive side in the step that sends it, which keeps the stream's order. Its events are the doorbell, alloc (one burst, or two for a chunk that
crosses a page), a fill per burst with or without a read error, ready, send,
discard, the peer's acknowledgment, completion, host reset, the aligner going
quiet, one step of the abort walk, core reset, the abort put, the notice put
after core reset, the peer's receive doorbell, the peer's core reset and one
step of the walk that serves its reset notice. The peer keeps a queue of
acknowledgments per slot. It can deliver the head and drop it, or deliver it
and keep it, which gives a duplicate that may come at any later time.
Acknowledgments of different slots reorder freely and survive a core reset.
A run has at most two host resets, one core reset and one reset of the peer,
which loses the peer's pending acknowledgments and receive messages.

A message that a state does not expect is an assertion: a fill for a slot that
is not filling, an abort of a slot that is not filling, an abort or alloc
while a burst of the slot is in flight, an alloc of a busy slot, a chunk
retired twice and a staging chunk released twice. The model checks the
following.

* Ownership. A staging chunk has at most one filling or ready slot as owner,
  a busy staging chunk has exactly one, and no slot is freed twice. Retired
  plus live chunks equal allocated chunks, and the put builder's queue holds
  exactly the unsent ones.
* Data. Each half of a staging chunk at send was written by a burst of the
  slot's current allocation. An accepted acknowledgment belongs to the
  current allocation. Both use a check-only bit that is cleared when the
  allocation ends.
* Order. A put's chunk index equals the number of puts of its message so
  far, no put leaves for an aborted message, and a good completion has every
  put. A put for a posted receive message carries the chunk that the message
  expects next.
* Deadlock and progress. No state is stuck, and from every state each message
  and each posted receive message can still complete (rumur ``liveness``).

It leaves out the error bit of the acknowledgment (which frees a slot like a
good one), any choice of slot or staging chunk other than the lowest free
one, more than two undelivered acknowledgments per slot (a third send waits),
and more resets than the budgets. Progress in states without reset budget is
checked without resets, which is an approximation. At two chunks a message
with a sent put can no longer abort, because put 0 waits for chunk 1 to be
ready, so the abort put is checked only for messages that sent nothing. A
variant in which the completion does not wait for the abort put also passes
for that reason.

Pipeline model
--------------

The pipeline model has two slots, and each rule firing is one core clock edge
whose parameters are that cycle's inputs: a burst end or a sent or discard
from the put builder side, a new acknowledgment at the port, host reset, the
aligner going quiet, and whether an alloc reads one burst or two. It contains
the regfile (state, generation, credit in two units per chunk, read-error
bit), the busy flops, the read-data register, the update stage, the one-deep
bypass register, a two-entry queue for the put builder's pulses, the
acknowledgment port register and the walk counter. A reference applies each
event whole at its grant. At every write the pipeline's result must equal the
reference's, and every slot without an event in the update stage must match
it at every cycle. A pulse pushed into a full queue is an error, and the
queue, the acknowledgment register and the walk must all drain.

It leaves out core reset, the 16-bit width of the credit, and the fields that
the update does not read. Its arbiter order is queue, walk, acknowledgment,
alloc. The RTL serves allocs ahead of the walk, which is the same thing
because no alloc is requested while the walk runs.

Decisions
---------

The models forced the following choices. They are part of the specification,
and the RTL must follow them.

#. The generation flips only when the slot's previous chunk was put (see
   `Chunk slots`_).
#. An acknowledgment is accepted only in state sent.
#. A read error aborts a slot only after its last burst, through the update
   of that last fill, and a fill for an aborted or free slot cannot happen.
#. The abort walk starts after the aligner is quiet, queued fills and sent
   pulses go ahead of it, and no chunk is allocated until it ends.
#. The walk aborts only filling slots, and a message without a filling chunk
   continues.
#. Every unsent chunk of an aborted message is discarded, earlier ones
   included.
#. ``WINDOW`` stays below the 32 staging chunks.
#. Busy is set at allocation, not at the regfile write. Every other event
   checks the live bit, which is set at that write.
#. The update result is written on the edge that ends the update cycle, which
   the one-deep bypass needs.
#. The put builder's pulses cannot wait, so they are queued. The model needs
   two entries at two slots. The RTL uses 32 entries for the sent and
   discard pulses, sized by the staging chunks they hold, and one entry for
   fills, which are served in the next cycle.
#. A message completes when every allocated chunk is retired (acknowledged,
   aborted or discarded) and the message is fully allocated or aborted. No
   chunk of an aborted message is allocated.

The one-bit generation needs a bound on the peer. With three undelivered
acknowledgments per slot and one core reset, a stale duplicate frees a live
chunk (P8). The interface document states the matching rule in section
Acknowledgments from the peer, and the models assume at most two undelivered
acknowledgments per slot. A wider generation (header bits 63:42 and
acknowledgment bits 31:18 are free) would remove the rule, at the cost of a
format change.

Two points remain outside both models. The pipeline model has no core reset,
so the reset of the bypass register and the loss of an event in flight at a
core reset are covered only by the core-reset runs. The protocol model treats
a send and its effect on the slot as one step, and the RTL keeps the
generation of a sent put in flops flipped by the sent pulse itself to stay
close to that. The pipeline model also grants an alloc in the cycle that the
slot is taken and starts from free words, so the cycles between the take and
the alloc write, and a regfile that keeps sent or ready words over a reset,
are covered only by the runs ``stale_ack`` and ``stale_notice``. A regfile
that starts with arbitrary words is covered by neither, since the bench does
not write inside the design and the simulated regfile starts at zero.

The reset notice, the abort put and the notice put are in the protocol model
but not in the pipeline model. The notice walk shares the pipeline and its
bypass with the other events and frees only sent slots, as an acknowledgment
does, and the run ``peer_loss`` covers its timing.

Two further decisions came from the protocol model with the receive side.

#. The first put after every core reset is a notice put, and it ends every
   receive message that has taken a put. A message that has taken none is
   kept, because the sender's next message of that number can still feed it
   from chunk 0. A variant that ends every posted message also passes the
   model. We keep the narrower rule because at power-up, when both engines of
   a chip send notice puts, a receive message posted before the peer's notice
   arrives would otherwise be ended for nothing.
#. A receive message is posted only while no sender message of its number is
   in progress, as the rendezvous between the two hosts gives. The interface
   document states this as a rule on the hosts (section Reset notice put).

Counterexamples
---------------

Each variant below breaks one decision, and the committed models pass. Every
counterexample from P1 to Q6 is a directed case of the testbench run
``model_cases`` (see `Verification`_). P9 is the first part of the run
``peer_loss`` together with the notice put check of every run. P10 breaks a
rule on the hosts, which the engine cannot see, so no run reproduces it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 40

   * - Id
     - Variant
     - Checker result
     - Meaning for the design
   * - P1
     - No reservation of the last staging chunk
     - Deadlock after 14 steps
     - Each message parks its first chunk and waits for a second. In the RTL
       ``WINDOW`` below 32 prevents it.
   * - P2
     - Abort at the first failed burst
     - Fill for a slot that is not filling
     - A page-split chunk's second burst would land in a freed staging
       chunk. Abort at the last burst.
   * - P3
     - Generation flips at every alloc
     - Stale acknowledgment freed a live chunk
     - After an aborted use, a held duplicate matches the slot's next put.
       Flip only after a put.
   * - P4
     - Acknowledgment accepted in ready as well
     - Stale acknowledgment freed a live chunk
     - A duplicate empties the credit of a chunk not yet sent. Accept only
       in sent.
   * - P5
     - Walk starts at host reset without waiting for the aligner
     - Abort with a read burst still in flight
     - Wait for the aligner to be quiet.
   * - P6
     - Alloc allowed during the walk
     - Abort with a read burst still in flight
     - No alloc until the walk ends.
   * - P7
     - Put builder sends a ready chunk of an aborted message
     - Put out of chunk order
     - Discard every unsent chunk of an aborted message.
   * - P8
     - Peer holds three acknowledgments per slot, one core reset
     - Stale acknowledgment freed a live chunk
     - The one-bit generation needs the peer rule of the interface
       document.
   * - P9
     - No notice put after core reset
     - Receive put out of chunk order (15 steps)
     - Chunk 0 is sent, the core is reset, and the next message of that
       number sends chunk 0 again into the started receive message. Send the
       notice put first.
   * - P10
     - Receive doorbell while a sender message of its number is in progress
     - Receive put out of chunk order (9 steps)
     - The message takes chunk 1 of a message whose chunk 0 it never saw.
       Rule on the hosts.
   * - Q1
     - Busy set at the regfile write
     - Alloc of a busy slot (cycle 2)
     - Set busy at allocation.
   * - Q2
     - No bypass
     - Fill for a slot that is not filling
     - The update of an event right behind another on one slot needs the
       bypass.
   * - Q3
     - Write one edge after the update, bypass only from that register
     - Fill for a slot that is not filling
     - Write on the edge that ends the update.
   * - Q4
     - Walk ahead of the put builder's queue
     - Fill for a slot that is not filling
     - Serve queued pulses before the walk.
   * - Q5
     - Queue of one entry
     - Put builder event lost
     - A fill and a sent pulse can arrive in one cycle.
   * - Q6
     - Stall back-to-back events on one slot instead of bypassing
     - Put builder event lost (queue of two)
     - A stall needs a deeper queue. The bypass is kept.


Verification
============

The specification (this plan and the interface document) and a
transaction-level reference model come before the RTL.

The chunk protocol and the chunk-state pipeline have been model-checked (see
`Model checking`_), and each counterexample is a directed case of the run
``model_cases``.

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
       port rate with 500 ns host latency and no put bubble, then 24
       unaligned 16 KB messages at once with 490 ns host latency and the put
       stream always ready, which must reach 25 GB/s
   * - ``+test=page_cross``
     - Unaligned and 4 KB page-crossing reads and writes, with an AXI
       protocol checker, and page-split chunks whose two bursts have a whole
       burst of another slot between them
   * - ``+test=backpressure``
     - Random back-pressure on every port
   * - ``+test=ack_order``
     - Late, duplicated, out-of-order and stale-generation acknowledgments
   * - ``+test=errors``
     - AXI read and write error responses, refused doorbells, puts for
       invalid messages, and a read error on the first burst of a
       page-split chunk whose slot is wanted again at once
   * - ``+test=ring``
     - Register reads, writes and W1C over the ring, with status updates
   * - ``+test=host_reset``
     - Host reset alone in mid-traffic, an access in the first cycle after
       it ends, then full-rate traffic
   * - ``+test=core_reset +parity=0``, ``+parity=1``
     - Core reset alone in mid-traffic at both toggle parities
   * - ``+test=ring_reset``
     - Ring reset alone in mid-traffic at both toggle parities, then 32 ring
       resets at random phases of ``ring_clk`` while an AXI_ATTR write
       crosses to the core, after each of which AXI_ATTR holds the old word
       or the new one
   * - ``+test=model_cases``
     - The model checker's counterexamples as directed cases
   * - ``+test=peer_loss``
     - Resets and aborts on the other side of the link, with the testbench
       playing the peer engine (see below)

The run ``peer_loss`` has five parts. Every message must end with one
completion, and every slot and table entry must be free at the end.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Stimulus and checks
   * - Receiver whose sender is reset
     - A 4 KB receive message posted with no put, five chunks of a 16-chunk
       message, three of four chunks of a message with a failed write on
       chunk 1, then the peer's notice put. The two started messages end
       with status 3 and 1, the waiting one is not ended and completes with
       status 0 when its puts follow, and a new doorbell for the number of
       the first ended message completes with status 0.
   * - Receiver of an aborted message
     - Six chunks of a 16-chunk receive message and then its abort put, an
       abort put after a failed write, and an abort put alone. Completions
       with status 3, 1 and 3, no acknowledgment of an abort put, and a new
       doorbell for the same ``msg`` accepted. An abort put for no valid
       message is dropped.
   * - Sender whose message aborts
     - A read error on chunk 30 of 48, returned 1.5 us late so that earlier
       chunks are sent first, twelve two-chunk messages that fail at once
       while ``net_tx_ready`` is high one cycle in five, and a host reset
       with four 32 KB messages in flight. Every message that ends with
       status 1 has sent exactly one abort put, after its other puts.
   * - Sender whose peer is reset
     - Acknowledgments held until more than 20 puts wait, a put held open
       by ``net_tx_ready``, then the peer's reset: its pending
       acknowledgments are dropped, and a reset notice and a notice put are
       sent. Messages with
       lost puts end with status 3, and a 64 KB message afterwards completes
       with status 0, which needs every slot twice. A second reset of the
       peer follows with all puts sent and none open.
   * - Receiver whose core is reset
     - More than 12 receive puts waiting for write responses of 2.5 us at
       a core reset. A reset notice is the first acknowledgment after it,
       within 2 us, and traffic continues normally.

Every run also checks that a reset notice is the first receive
acknowledgment after each core reset, power-up included, and that no other
acknowledgment goes ahead of it, and in the same way that the notice put is
the first put.

The doorbell-to-read latency is asserted wherever a run measures it. In
every run the testbench checks that each port handshake changes only at a
rising edge of its own clock and is low from the second edge after its reset
pin falls. An assertion in ``rve_reset_sync`` fails when a domain's reset
changes while its clock is low, which every run exercises at start-up and
each reset run at its own phases. Both failed on the earlier synchronizer,
whose output rose with the pin. Neither can show a setup violation itself,
since RTL simulation has no setup window.

The directed cases of ``model_cases`` drive the ports towards the state of
each counterexample. Cycle-level timing inside the block cannot be forced from
the ports, so a case aims at its state and checks the outcome that the
interface gives. At full size P1 is a regression check rather than a
reproduction.

.. list-table::
   :header-rows: 1
   :widths: 6 52 42

   * - Case
     - Stimulus
     - Expected outcome
   * - P1
     - Two-chunk unaligned messages (1 KB) fill the window, with the reads
       of every second chunk delayed so that staging holds as many waiting
       first chunks as the window allows
     - Every message completes with status 0
   * - P2
     - One chunk split at a page (source 0x0FF0). The first burst returns
       SLVERR, the second OKAY 50 cycles later, and a chunk of another
       message is read in between
     - No put of the failed chunk, the other message's data intact,
       completion status 1, ERRORS bit 0 set
   * - P3
     - Slot ``s``: put A acknowledged with a duplicate held back. The next
       chunk on ``s`` fails with a read error, the one after is sent. Then
       A's duplicate is released
     - Duplicate dropped (ACK_DROPPED + 1), the slot freed only by its own
       acknowledgment, no early completion
   * - P4
     - Slot ``s``: put A acknowledged with a duplicate held, put B sent,
       core reset. The first chunk on ``s`` after the reset is held ready
       by delaying its successor, and A's duplicate is delivered
     - Duplicate dropped and counted, the chunk sent later and freed only by
       its own acknowledgment
   * - P5
     - Host reset while a burst of slot ``s`` is in flight inside the core
       domain
     - The slot aborted once, no fill afterwards, message status 1, every
       sent put correct
   * - P6
     - Transmit doorbell during the walk after a host reset
     - No AR until the host link is up, then completion with status 0
   * - P7
     - Message of two chunks. Chunk 0 returns a read error, chunk 1 lands
       without error
     - No put of either chunk, completion status 1
   * - P8
     - As P4, with A's duplicate delivered while the first chunk on ``s``
       after the reset is filling and B's acknowledgment after that chunk
       is sent, both within the peer rule
     - Both acknowledgments dropped and counted, the chunk freed only by
       its own acknowledgment
   * - Q1
     - Two transmit doorbells on an idle engine
     - Two different ARIDs
   * - Q2
     - Transmit message of 32 bytes (one beat), minimum host latency
     - One correct put, completion status 0
   * - Q3
     - Two one-beat transmit messages back to back, minimum host latency
     - Two correct puts, both completions status 0
   * - Q4
     - Host reset as the last beat of one chunk lands while another put
       ends
     - The landed chunk is not aborted unless its message lost another
       chunk, one completion per message, every sent put correct
   * - Q5
     - The last beat of one chunk lands in the cycle in which another put
       ends
     - Both messages complete with status 0
   * - Q6
     - An alloc followed by a burst end and a put end on slots in flight in
       consecutive cycles
     - Every message completes with status 0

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
