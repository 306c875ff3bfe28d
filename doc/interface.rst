======================
Tailwind-RVE interface
======================

Tailwind-RVE (``tailwind_rve``) moves large messages between host memory and
the network without host copies. Software posts a 128-bit descriptor on the
doorbell port. For a transmit message the engine reads the source from host
memory over AXI in 512-byte chunks and sends one put per chunk on the transmit
put stream. The peer acknowledges every put, and once every chunk is
acknowledged the engine posts a 64-bit completion. For a receive message the
engine writes the puts that arrive on the receive put stream into the posted
host buffer, acknowledges each chunk to the peer once its writes are complete,
and posts a completion after the last one. Configuration and status registers
are reached over a 32-bit register ring.

This document describes everything that is visible at the ports and
registers. Unit structure, sizes and the floorplan are in the plan.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Use
   * - ``core_clk``
     - 937.5 MHz
     - Doorbells, completions, put and acknowledgment streams, every
       register. The period is 1066.667 ps, 1.2 times the period of the
       port's 256-bit word.
   * - ``host_clk``
     - 1.0 GHz
     - Host AXI. Asynchronous to ``core_clk``.
   * - ``ring_clk``
     - 200 MHz
     - Register ring. Asynchronous to both others.

The crossings are correct with each clock within 15% of the frequency in the
table, except for the one timing rule for ring requests at a core reset (see
`Core reset`_). The rates in `Rates and latency`_ are given at the frequencies in the
table.

In scan shift mode one 125 MHz tester clock drives all three clock inputs and
``scan_en`` is high. In functional mode ``scan_en`` must be low.

Each clock has its own reset (``core_rst_n``, ``host_rst_n``,
``ring_rst_n``). A reset is active low and may be asserted at any time without
regard to its clock. The block catches the pin at once but lets its logic see
the reset only on rising edges of the domain's clock, so the reset takes
effect some edges after the pin moves. A reset must be held low for at least
four cycles of its own clock. The resets may be asserted and released in any
order, and each of them may be asserted alone while the others run. What a
reset of one domain does to traffic is given in `Reset of one domain`_.

The table counts rising edges of the domain's clock, the first being the
first edge after the pin changes. Each figure is one edge later when the pin
changes within a flop's setup time of that first edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - Last edge at which a port of the domain can transfer after the pin
       falls
     - 2nd
   * - Every valid and ready output of the domain is low, and none is
       unknown from then on
     - after the 2nd
   * - The domain's logic is in reset
     - from the 3rd
   * - The domain's logic runs again after the pin rises
     - from the 5th

For example, a core reset pin that falls 0.3 ns after a ``core_clk`` edge
still lets a put beat transfer at the next two edges, and ``net_tx_valid`` is
low once the second has passed. Data outputs are not defined while their valid is
low.


Ports
=====

Every port is registered beside its pin, with two kinds of exception. The
ready inputs of the output streams (``axi_arready``, ``axi_awready``,
``axi_wready``, ``net_tx_ready``, ``net_rx_ack_ready`` and ``cq_ready``) decide
in the cycle they arrive whether the output register loads, because a transfer
takes place when valid and ready are high at the pins. Every valid and ready
output passes through one gate after its flop, which masks it while its
domain's reset is in effect. The put-stream and
acknowledgment ports sit on the south edge, AXI on the north edge and
everything else on the west edge.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock
   * - ``host_clk``
     - in
     - 1
     -
     - Host AXI clock
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset, active low
   * - ``host_rst_n``
     - in
     - 1
     - async
     - Host domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring domain reset, active low
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs (tied low in the RTL, connected when the chains
       are inserted)

Doorbells and completions
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``db_valid``
     - in
     - 1
     - core
     - Descriptor valid
   * - ``db_ready``
     - out
     - 1
     - core
     - Engine takes the descriptor
   * - ``db_desc``
     - in
     - 128
     - core
     - Descriptor (`Descriptor`_)
   * - ``cq_valid``
     - out
     - 1
     - core
     - Completion valid
   * - ``cq_ready``
     - in
     - 1
     - core
     - Software takes the completion
   * - ``cq_data``
     - out
     - 64
     - core
     - Completion (`Completion`_)

Put and acknowledgment streams
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``net_tx_valid``
     - out
     - 1
     - core
     - Transmit put beat valid
   * - ``net_tx_ready``
     - in
     - 1
     - core
     - Transport takes the beat
   * - ``net_tx_data``
     - out
     - 256
     - core
     - Put data, byte ``i`` of the beat at ``[8i+7:8i]``
   * - ``net_tx_hdr``
     - out
     - 64
     - core
     - Put header (`Put header`_), meaningful with ``net_tx_sop`` only
   * - ``net_tx_sop``
     - out
     - 1
     - core
     - First beat of a put
   * - ``net_tx_eop``
     - out
     - 1
     - core
     - Last beat of a put
   * - ``net_rx_valid``
     - in
     - 1
     - core
     - Receive put beat valid
   * - ``net_rx_ready``
     - out
     - 1
     - core
     - Engine takes the beat
   * - ``net_rx_data``
     - in
     - 256
     - core
     - Put data
   * - ``net_rx_hdr``
     - in
     - 64
     - core
     - Put header, meaningful with ``net_rx_sop`` only
   * - ``net_rx_sop``
     - in
     - 1
     - core
     - First beat of a put
   * - ``net_rx_eop``
     - in
     - 1
     - core
     - Last beat of a put
   * - ``net_tx_ack_valid``
     - in
     - 1
     - core
     - Acknowledgment from the peer for a transmitted chunk
   * - ``net_tx_ack_ready``
     - out
     - 1
     - core
     - Engine takes the acknowledgment
   * - ``net_tx_ack_data``
     - in
     - 32
     - core
     - Acknowledgment (`Acknowledgment`_)
   * - ``net_rx_ack_valid``
     - out
     - 1
     - core
     - Acknowledgment to the peer for a received chunk
   * - ``net_rx_ack_ready``
     - in
     - 1
     - core
     - Transport takes the acknowledgment
   * - ``net_rx_ack_data``
     - out
     - 32
     - core
     - Acknowledgment

Ring ports
----------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - Ring word valid from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - Ring word valid to the next node
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - Ring word

AXI ports
---------

All AXI ports are on ``host_clk``. Signals that AXI4 defines but that are
missing here are constant and tied by the integration: ``ARSIZE`` and
``AWSIZE`` are 5 (32 bytes), ``ARBURST`` and ``AWBURST`` are INCR, ``AWID``
is 0, and lock, QoS and region are 0. ``BID`` is not used.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - Read address handshake
   * - ``axi_arid``
     - out
     - 6
     - Transmit chunk slot of the read
   * - ``axi_araddr``
     - out
     - 64
     - Read address, 32-byte aligned
   * - ``axi_arlen``
     - out
     - 8
     - Beats minus one, at most 16
   * - ``axi_arcache``, ``axi_arprot``
     - out
     - 4, 3
     - From register AXI_ATTR
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - Read data handshake
   * - ``axi_rid``
     - in
     - 6
     - Read ID
   * - ``axi_rdata``
     - in
     - 256
     - Read data
   * - ``axi_rresp``
     - in
     - 2
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of a burst
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - Write address handshake
   * - ``axi_awaddr``
     - out
     - 64
     - Write address, 32-byte aligned
   * - ``axi_awlen``
     - out
     - 8
     - Beats minus one, at most 15
   * - ``axi_awcache``, ``axi_awprot``
     - out
     - 4, 3
     - From register AXI_ATTR
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - Write data handshake
   * - ``axi_wdata``
     - out
     - 256
     - Write data
   * - ``axi_wstrb``
     - out
     - 32
     - Byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - Last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - Write response handshake
   * - ``axi_bresp``
     - in
     - 2
     - Write response

The top has one parameter, ``WINDOW`` (8 to 24), the number of transmit
messages that are interleaved. It changes rates for small messages only and
nothing else that is visible here.


Formats
=======

Bit numbers are little-endian. Fields marked reserved are ignored on input and
fields marked zero are driven as zero.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``msg``
     - Message number, the index into the message table (0 to 255)
   * - 8
     - ``dir``
     - 0 transmit (read host memory, send puts), 1 receive (post a host
       buffer for incoming puts)
   * - 15:9
     - reserved
     -
   * - 31:16
     - ``tag``
     - Returned in the completion
   * - 39:32
     - ``peer_msg``
     - Transmit only. The message number on the peer, carried in every put
       header. Ignored for receive.
   * - 63:40
     - ``length``
     - Message length in bytes, 1 to 16,777,215
   * - 127:64
     - ``addr``
     - Host byte address. Transmit source at any alignment, or receive
       buffer (32-byte aligned, bits 4:0 ignored).

Put header
----------

One put carries one chunk. A chunk is the 512 bytes of the message at byte
offset ``512 * chunk``, or the remainder for the last chunk.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``msg``
     - Destination message number (the transmit descriptor's ``peer_msg``)
   * - 23:8
     - ``chunk``
     - Chunk index within the message (byte offset divided by 512)
   * - 29:24
     - ``slot``
     - Transmit chunk slot
   * - 30
     - ``gen``
     - Slot generation
   * - 31
     - ``last``
     - Last chunk of the message
   * - 41:32
     - ``bytes``
     - Bytes in this chunk, 1 to 512, or 0 in an abort put (`Abort puts`_)
       or a notice put (`Reset notice put`_)
   * - 63:42
     - zero
     -

Acknowledgment
--------------

The same format is used on ``net_tx_ack_data`` and ``net_rx_ack_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``slot``
     - Slot from the put header
   * - 6
     - ``gen``
     - Generation from the put header
   * - 7
     - ``error``
     - 1 when the chunk was not delivered
   * - 17:8
     - ``bytes``
     - Bytes acknowledged (the put's ``bytes``), or 0 in a reset notice
       (`Reset notice`_)
   * - 31:18
     - zero
     -

Completion
----------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``msg``
     - Message number from the descriptor
   * - 8
     - ``dir``
     - 0 transmit, 1 receive
   * - 10:9
     - ``status``
     - 0 ok, 1 host bus error (AXI error response or host reset),
       2 doorbell refused, 3 peer or put error
   * - 15:11
     - zero
     -
   * - 31:16
     - ``tag``
     - Tag from the descriptor
   * - 55:32
     - ``bytes``
     - Bytes moved when status is 0, otherwise 0
   * - 63:56
     - zero
     -

For a transmit message with status 0, ``bytes`` is the message length. For a
receive message with status 0 it is ``512 * chunk + bytes`` of the put that
carried ``last``, modulo 2^24, which is the number of bytes written when every
chunk arrived. When a message meets both a host bus error and a peer error,
status 1 is reported.


Transfers
=========

Valid and ready
---------------

Every port except the ring transfers a word on a rising clock edge at which
its valid and ready are both high. The source holds valid and the payload
stable until the transfer and does not wait for ready before asserting valid.
Ready may depend on valid. The engine follows these rules on its outputs and
expects them on its inputs. The only exception is a reset, which may withdraw
an output valid that has not been taken (see `Reset of one domain`_).

Doorbells
---------

A doorbell is accepted or refused. It is refused, with a completion of status
2 and no other effect, when

* its ``msg`` is already valid in the message table,
* its ``length`` is 0, or
* it is a transmit doorbell and CONTROL bit 0 (``tx_enable``) is 0.

Otherwise the table entry is written and the message becomes valid. A transmit
message is then queued for the read engine, and a receive message is ready
for puts. A message stays valid until its completion is posted. The valid bit
is cleared before ``cq_valid`` rises with the completion, so a doorbell for
the same ``msg`` transferred in any later cycle is not refused for that
reason. Two doorbells for one ``msg`` on consecutive cycles are handled in
order, and the second is refused.

``db_ready`` is low while the host link is down (STATUS bit 0 is 0), which
covers a reset of either the core or the host domain and the clearing of the
crossings that follows it. It may also be low while the engine's queue of
transmit starts is full, and from a refused doorbell until its refusal has room
in the completion path. A doorbell is never refused for lack of space.

Every doorbell that is transferred gets exactly one completion, unless a core
reset intervenes. A receive message gets it only after the put that carries
``last``, or the abort put of the message, has arrived, or after a notice put
that finds the message started (`Reset notice put`_).

Transmit puts
-------------

A transmit message of ``length`` bytes at source ``addr`` is sent as
``ceil(length / 512)`` puts. Put ``k`` carries the source bytes
``addr + 512 * k`` onwards, ``min(512, length - 512 * k)`` of them, with
``msg = peer_msg``, ``chunk = k`` and ``last`` set on the final put.

A put has ``ceil(bytes / 32)`` beats. Beat ``j`` carries chunk bytes
``32 * j`` to ``32 * j + 31``. The data is realigned to the start of the
chunk whatever the source alignment. Bytes past ``bytes`` in the last beat are
undefined. ``net_tx_sop`` is high on the first beat and ``net_tx_eop`` on the
last, both on a put of one beat. ``net_tx_valid`` stays high from the first
beat to the last of a put, and the engine does not interrupt a put.

The puts of one message leave in chunk order. Puts of different messages may
interleave only at put boundaries. Each put names its slot and generation, and
the peer returns both in its acknowledgment. Two consecutive puts on one slot
carry opposite generations, also when chunks of that slot were aborted or
discarded between them and across a core reset. A put cut by a core reset does
not count, and the next put on its slot carries its generation. The generation
of a slot's first put after power-up may be either value.

Acknowledgments from the peer
-----------------------------

For each put it receives, the peer returns one acknowledgment on
``net_tx_ack_*`` with the put's ``slot``, ``gen`` and ``bytes``. The engine
checks it as follows.

* When the slot has no sent put (it is free, or its chunk is still being
  read or waits to be sent), or its generation differs from ``gen``, the
  acknowledgment is dropped and ACK_DROPPED counts it. This covers late,
  duplicated and stale acknowledgments.
* Otherwise the slot's credit falls by ``bytes``, and the slot is freed when
  the credit reaches zero. The engine records the end of a put before it
  handles any acknowledgment that arrives after the put's last beat, so an
  acknowledgment may arrive in any cycle after the last beat, including the
  next one.
* An acknowledgment with ``error`` set frees the slot in the same way and
  gives the message's completion status 3. The rest of the message is still
  sent.

The peer must not acknowledge a put before its last beat has been transferred
and must not acknowledge more bytes than the put carried. The engine does not
check either, and the outcome is then undefined for that message only.
Acknowledgments of different puts may arrive in any order.

The generation is one bit, so a put and the second later put on the same
slot carry the same generation, and an acknowledgment of the first would be
applied to the wrong chunk. This is an integration rule on the peer: every
acknowledgment of a put, duplicates included, must be delivered or discarded
before the first beat of the second later put on the same slot. This is the
bound of two undelivered acknowledgments per slot under which the chunk
protocol was model-checked.
A peer that delivers the acknowledgments of a slot in put order meets the rule
without a core reset, because the engine takes a slot again only after the
acknowledgment of its last put. A core reset frees every slot at once, so the
rule matters there. For example, slot 5 sends put A, the peer returns A's
acknowledgment and keeps a duplicate, slot 5 sends put B, and the core is
reset before B is acknowledged. The first put on slot 5 after the reset
carries A's generation, so A's duplicate must be delivered or discarded
before that put's first beat. B's acknowledgment may wait until the second put
on slot 5 after the reset.

A transmit completion is posted once every put of the message has been
acknowledged and every chunk that was not sent has been aborted or discarded.

Abort puts
----------

A transmit message that ends with status 1 (a read error, or chunks lost in a
host reset) has not sent its put with ``last``. The engine then sends one
abort put for it, so that the receiver can end its message too. An abort put
has one beat, with ``net_tx_sop`` and ``net_tx_eop`` both high, and its
header carries the message's ``peer_msg`` in ``msg``, ``last`` set and every
other field 0, ``bytes`` included. Its data is undefined. It leaves after
every put of the message that was sent and holds no slot, so the peer does not
acknowledge it.

The abort put enters the put pipeline before the message's completion is
posted. The completion may still reach the completion port before the abort
put has left the stream (order free), but every put of a message whose
doorbell is transferred after that completion leaves after the abort put. A
peer that reuses a receive message number after its completion therefore never
mistakes the abort put for one of the new message.

Reset notice put
----------------

A core reset forgets every transmit message in progress, and the peer's
receive messages that those messages had started to feed would otherwise wait
for their ``last`` put for good, each holding one of the peer's 256 table
entries. The first put after every core reset, power-up included, is therefore
a notice put. It has one beat with ``net_tx_sop`` and ``net_tx_eop`` both high
and an all-zero header, so ``bytes`` 0 with ``last`` clear tells it apart from
an abort put. Its data is undefined, it holds no slot and the peer does not
acknowledge it. No other put leaves before it.

As a receiver, the engine answers a notice put on ``net_rx`` as follows. A
receive message is started once one of its puts has been taken for it while
it was valid, and stays started until its completion.

* Every started receive message ends as if it had taken an abort put: after
  the write responses of its earlier chunks, with status 3, or status 1 when
  one of its chunks failed, and ``bytes`` 0. Its table entry is then free.
* A valid receive message that is not started is left waiting. The sender's
  next message of that number feeds it from chunk 0.
* The engine then passes all 256 message numbers, one a cycle at best, and
  takes at most one more beat until it has done so. No second beat after the
  notice put is taken in the 256 core cycles that follow it. When the next put
  is offered at once, the engine takes its first beat and then holds
  ``net_rx_ready`` low for at least 256 core cycles, and longer while earlier
  puts wait for their write responses or the completion port or
  ``net_rx_ack`` stalls.

Puts of one sender arrive in order, so a put taken before the notice belongs
to the sender's life before its reset and a put taken after it to the life
after. A message that was only posted is the one case that both lives could
feed, and it is kept because the sender's host, which got no completion, can
post its message again.

The rule leans on the rendezvous order of the two hosts. A receive message
must be posted before the sender's transmit doorbell of its number, and never
while a sender's message of that number is in progress. The chunk protocol
model shows why: a receive message posted while an old message of its number
is still being sent, for example right after the receiver's own core reset,
takes the rest of the old message as chunks of the new one and can complete
with status 0 and missing data. The engine cannot detect this.

Reset notice
------------

A core reset at the peer loses every put that the peer had taken and not yet
acknowledged. The peer then sends a reset notice as its first acknowledgment
after the reset: ``bytes`` 0, ``error`` 1, ``slot`` and ``gen`` 0. The engine
identifies a notice by ``bytes`` 0 alone. On a notice it frees every slot whose
put has been sent and not acknowledged, and the message of each such slot
ends with status 3 once its other chunks are done. A put that is open on the
stream when the notice arrives may have lost its first beats at the peer, so
the engine waits for its last beat and frees its slot too. Acknowledgments
that arrive after the notice are handled once every slot has been checked,
about 70 cycles later when no other event is waiting. The rest of each message
is still sent.

The engine may also free a slot whose put the peer took whole after its
reset, when that put ended before the engine's check reached its slot. Its
message then ends with status 3, and the peer's later acknowledgment of it is
dropped and counted in ACK_DROPPED. A peer avoids this by taking no new put
after its reset until 100 cycles after its notice has been transferred and the
put that was open at its reset has ended, and one cycle more for each chunk
event that the engine serves meanwhile.

Receive puts
------------

A receive put follows the same beat format. The peer may leave cycles with
``net_rx_valid`` low inside a put. The engine looks up the header's ``msg``.

* When the message is valid and is a receive message, chunk ``chunk`` is
  written to host address ``addr + 512 * chunk`` (``addr`` with bits 4:0
  cleared), ``bytes`` bytes. The engine does not check the put against the
  posted ``length``. A put that overruns the buffer is the peer's fault and is
  written in full.
* Otherwise the put is dropped, acknowledged with ``error`` set and counted in
  ERRORS bit 3. This includes a put that arrives after the message's
  completion.
* An abort put (``bytes`` 0, ``last`` set) is never written or
  acknowledged. When its message is valid and is a receive message, it ends
  the message as a put with ``last`` would, and is otherwise dropped without
  a count.
* A notice put (``bytes`` 0, ``last`` clear) ends every started receive
  message (`Reset notice put`_) and is neither written nor acknowledged.
* A put cut by a new ``net_rx_sop`` before its ``eop``, as a sender does at
  its core reset, is dropped, so nothing of it is written, it is not
  acknowledged and it does not start its message.

A chunk is acknowledged to the peer on ``net_rx_ack_*`` with the put's
``slot``, ``gen`` and ``bytes`` once the responses of all of its writes have
returned. ``error`` is set when any of those responses is not OKAY or the
writes were lost in a host reset. Acknowledgments leave in the order in which
the puts arrived, dropped puts included.

The receive completion is posted after the write response of the put that
carries ``last``. Writes use one ID and their responses return in order, so
every earlier chunk of the message has been written by then (or has failed).
Status is 1 when any chunk of the message failed, otherwise 0. The engine
relies on the peer sending a message's chunks in order, as this engine does.
A message that ends with an abort put is completed in the same way, after the
write responses of its earlier chunks, with status 3, or status 1 when one of
its chunks failed, and ``bytes`` 0. Either way its message table entry is free
again once the completion is posted.

``net_rx_ready`` is low while the host link is down and, after CONTROL bit 1
(``rx_enable``) is cleared, from the next put boundary until the bit is set
again. No receive data is dropped for either reason.

Completions
-----------

The completion port carries transmit completions, receive completions and
refusals. The order between completions of different messages is free, and a
testbench matches them by ``dir``, ``msg`` and ``tag``. No kind of completion
waits behind another indefinitely. Refusals of either direction share the
transmit side with transmit completions, and the two take turns when both
wait. The transmit side takes turns with receive completions in the same way.
Up to three completions already loaded toward the port leave before a kind
that begins to wait after them. A refusal for a ``msg`` that is already valid
carries the same ``msg`` as the message in progress, and is told apart by its
status.

Host AXI
--------

Reads
  Transmit chunk ``k`` reads the 32-byte lines that hold its source bytes:
  from ``(addr + 512 * k)`` rounded down to 32 bytes, one beat per line. That
  is 16 beats for a full chunk from a 32-byte-aligned source, and 17 for a
  full chunk from any other source. Consecutive chunks of an unaligned source both read
  the line on their boundary. ``ARID`` is the chunk's slot. A read that would
  cross a 4 KB page is split at the page into two bursts with the same
  ``ARID``, issued one after the other. A slot has the reads of at most one
  chunk outstanding. At most 32 chunks (64 bursts) are outstanding in all,
  one per transmit staging chunk. Reads of one message are issued in chunk
  order. Reads of different messages interleave in any order.

Read data
  Read data of one ID returns in order, as AXI requires. The host must not
  interleave the beats of bursts with different IDs. Once a burst starts, its
  beats run to ``RLAST`` before a beat of another ID. This is a requirement
  on the integration. Whole bursts of other IDs may return between the two
  bursts of a chunk split at a page, and the chunk's data does not change.
  A change of ``RID`` before ``RLAST`` sets ERRORS bit 2,
  and the puts and completions of the messages involved are then undefined.
  A response other than OKAY on any beat makes the chunk fail. The chunk is
  aborted, and ERRORS bit 0 is set, once its last burst has landed, so for a
  chunk split at a page the abort waits for the second burst even when the
  first one failed. The message then ends with status 1 and the rest of it
  is not read. Every chunk of the message that has not been sent is
  discarded without a put, chunks before the failed one included. Puts of
  the message whose staging reads have begun when the abort takes effect, at
  most two, are completed, and the message's abort put follows them. No put
  of the failed chunk or of a later chunk is sent, so which earlier chunks
  appear as puts depends on timing (order free).

Writes
  Receive chunk writes are INCR bursts of at most 16 beats at 32-byte-aligned
  addresses. A chunk that crosses a 4 KB page is split at the page into two
  bursts. Every write uses ID 0. ``WSTRB`` is all ones except on the last
  beat of the put that carries ``last``, where it has the low
  ``bytes - 32 * (beats - 1)`` bits set. The engine presents a burst's first
  W beat no earlier than the cycle in which its AW is presented. At most 64
  write bursts are outstanding.

Write responses
  A response other than OKAY sets ERRORS bit 1, makes the chunk's
  acknowledgment carry ``error`` and gives the message status 1.

``ARCACHE``, ``ARPROT``, ``AWCACHE`` and ``AWPROT`` come from register
AXI_ATTR. A write to AXI_ATTR applies to requests formed after it, and
requests already queued keep the old value. Software changes it while the
engine is idle.


Register ring
=============

Frames
------

A frame is two words on consecutive ``ring_clk`` cycles with the ring valid
high on both, a header and then a data word.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``write``
     - 1 write, 0 read
   * - 30
     - ``response``
     - 0 request, 1 response
   * - 29:24
     - ``hop``
     - Nodes still to pass
   * - 23:16
     - zero
     -
   * - 15:0
     - ``address``
     - Byte address, a multiple of 4 (bits 1:0 are ignored)

A request with ``hop`` not zero is forwarded with ``hop`` reduced by one and
all other bits unchanged. A request with ``hop`` zero is consumed. The node
performs the access in the core domain and later sends a response frame with
``response`` set, ``hop`` zero, ``write`` and ``address`` copied from the
request, and as data the value read, or for a write the request's data word
as sent.
Response frames are forwarded unchanged. The data word of a read request is
ignored.

A forwarded frame leaves with its two words on consecutive cycles and is
delayed by at least one cycle. A forwarded word leaves within four cycles of
its arrival. The node sends its own response only between frames and delays
forwarded words in a small buffer while it does. It answers within 32
``ring_clk`` cycles of the request's data word when the ring carries no other
traffic and the core domain is out of reset. Under other traffic the response
leaves at the first frame boundary at which no forwarded word waits.

The ring master keeps at most one request outstanding to this node and leaves
at least two idle cycles between the frames it sends. A second request that
reaches the node while one is pending is dropped without a response. The ring
has no back-pressure.

Registers
---------

The registers are 32 bits wide and live in the core domain. Unused bits read
0. Other addresses read 0 and ignore writes, and writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 14 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x5256_0100
     - Constant
   * - 0x04
     - CONTROL
     - RW
     - 0x0000_0003
     - [0] ``tx_enable``: transmit doorbells are accepted and the read engine
       issues reads. [1] ``rx_enable``: receive puts are accepted.
   * - 0x08
     - AXI_ATTR
     - RW
     - 0x0000_0303
     - [3:0] ``arcache``, [6:4] ``arprot``, [11:8] ``awcache``,
       [14:12] ``awprot``
   * - 0x0C
     - STATUS
     - RO
     - see fields
     - [0] host link up, [1] transmit idle, [2] receive idle
   * - 0x10
     - ACK_DROPPED
     - RO
     - 0
     - [15:0] acknowledgments dropped for a free slot or a wrong
       generation, saturating at 0xFFFF
   * - 0x14
     - ERRORS
     - W1C
     - 0
     - [0] read error, [1] write error, [2] ``RID`` changed inside a burst,
       [3] put for an invalid message
   * - 0x18
     - TX_DONE
     - RO
     - 0
     - Transmit completions posted, wraps
   * - 0x1C
     - RX_DONE
     - RO
     - 0
     - Receive completions posted, wraps

Host link up is 1 when both the core and host domains are out of reset and
the crossings between them are in use. Transmit idle is 1 when no transmit
message is valid. Receive idle is 1 when no receive put is being taken and no
write or receive acknowledgment is outstanding. A receive message that is
posted and waiting for puts does not count. TX_DONE and RX_DONE count every
completion transferred on the completion port, by its ``dir`` bit, refusals
included.

Clearing ``tx_enable`` stops new reads. Once the response frame of the write
has left ``ring_out`` no chunk is taken, and reads of chunks taken before that
may still appear. Chunks already issued complete and are sent, and the
messages continue once the bit is set again. A doorbell transferred after the
response frame of a CONTROL write has left ``ring_out`` sees the new value.


Rates and latency
=================

The engine moves one 256-bit line per core cycle in each direction, 30 GB/s
against the port's 25 GB/s. The port rate is reached with ``net_tx_ready``
high five cycles in six. The figures below assume a host that returns read
data and takes write data at one beat per ``host_clk`` cycle, a constant host
latency (from the AR handshake to the first R beat, or from the last W beat to
the B response), and ``tx_enable`` and ``rx_enable`` set.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Guarantee
     - Condition
   * - ``drain_cycles`` at most 2,048 for one 64 KB message (one put beat per
       core cycle)
     - Source 32-byte aligned, ``net_tx_ready`` always high, host read latency
       400 ns, acknowledgments within 550 core cycles, no other transmit
       message active
   * - No put bubble at port rate
     - Messages of 16 KB or more at any source alignment, enough doorbells
       queued to fill the window, ``net_tx_ready`` high five cycles in six,
       host read latency up to 500 ns, acknowledgments within 650 core cycles
   * - At least 25 GB/s of put data from the first put beat to the last
     - As for the port-rate row, but with ``net_tx_ready`` always high and
       acknowledgments within 550 core cycles
   * - 16/17 of a line per cycle (28.2 GB/s) from an unaligned source
     - As for ``drain_cycles``, any source alignment
   * - ``net_rx_ready`` high in every cycle
     - Puts of 16 beats, host takes AW and W at full rate, write responses
       within 490 ns, ``net_rx_ack_ready`` high
   * - Doorbell to the first read request at most 8 core cycles
     - No contention (see below)

``drain_cycles`` is the number of core cycles from the transfer of a
message's first put beat to the transfer of its last, counting both, so a
64 KB message without a bubble gives exactly 2,048. It is measured on the
transmit stream while receive puts arrive at one beat per cycle.
``drain_start_cycles`` counts core cycles from the first read data beat of the
message (at ``axi_rvalid`` and ``axi_rready``, taken on the next core edge) to
its first put beat. It has no limit and is reported because chunk 0 must be
stored before it is sent.

A put bubble is a cycle, between the first put beat of a run of messages and
the last, in which ``net_tx_ready`` is high and ``net_tx_valid`` is low.

A few limits matter for short puts and bursts of completions. Every receive put
holds an entry of the 32-entry receive chunk table from its first beat until
its acknowledgment leaves, so shorter puts are taken at no more than 32 per
write round trip. A put with an odd number of beats may also cost two cycles of
``net_rx_ready``: one before the first or the second beat of the next put, and
one when its lines are read out for its writes, which can fall inside a later
put. The engine sends at most two receive
acknowledgments in any three cycles. Transmit and receive completions each
reach the completion port at most once every two cycles, and ``cq_valid`` can
be high in every cycle only while both kinds are waiting.

The doorbell latency runs from the core edge at which a transmit doorbell is
transferred to the core edge at which the message's first read request is
written into the AR crossing (``ar_valid`` and ``ar_ready`` high in the top
level). At the pins, ``axi_arvalid`` rises at most four ``host_clk`` cycles
after that. "No contention" means that the window has a free entry, a chunk
slot and a staging chunk are free, the AR crossing is empty, no other
doorbell or read request was handled in the eight cycles before, the host
link is up and ``axi_arready`` is high.

Acknowledgment round trip
-------------------------

The 64 chunk slots bound how long the peer may take to acknowledge. At the
engine rate a chunk leaves every 16 cycles, so a slot must be free again
64 x 16 = 1,024 cycles after it was taken. From allocation to the chunk's
last put beat takes about 433 cycles at 400 ns host latency (375 of latency,
16 to land the chunk, 16 waiting for the next chunk, 16 to send it, about 10
in the crossings and the aligner). Freeing a slot after its acknowledgment
takes about 5. That leaves 1,024 - 433 - 5 = 586 cycles, about 600. At port
rate a chunk leaves every 19.2 cycles, 64 x 19.2 = 1,229, and allocation to
last beat takes about 534 cycles at 500 ns (469 + 17 + 19 + 19 + 10), which
leaves about 690, or 700. Beyond these figures the engine stays correct and
its rate falls.

To keep margin on the rounded figures, the rates above are stated for
acknowledgments that arrive within 550 core cycles of the put's last beat at
the engine rate and 650 at port rate.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Where
     - Outcome
   * - Doorbell write and receive look-up on the message table
     - The table has one port. A doorbell write and a look-up in the same
       cycle are taken one after the other, the doorbell first. At the
       ports, a receive put whose first beat is transferred eight or more
       core cycles after the doorbell of its message finds the message
       valid. A put that arrives earlier may find it valid or not (order
       free). A put after the message's completion finds it not valid.
   * - Fill, acknowledgment and abort on one slot in one cycle
     - Events on one slot are taken one at a time, each seeing the result of
       the one before. When a host reset meets the last burst of a chunk,
       the burst either reaches the core domain, lands, and the chunk
       becomes ready, or it is lost with the host and the chunk is aborted
       (order free). A ready chunk is sent unless another chunk of its
       message was aborted, in which case it is discarded and the message
       ends with status 1. Any put that was sent is correct. An
       acknowledgment meets neither, because it is accepted only for a
       sent put, and the end of a put is always taken before an
       acknowledgment that arrives after its last beat.
   * - Reader and writer on one staging bank
     - The reader has priority and the writer waits with a line held. No
       effect is visible beyond the stated rates.
   * - Transmit and receive completions and refusals on the completion port
     - Taken in turns when they wait (see `Completions`_). The order between
       messages is free.
   * - Ring write and status update on one register
     - For ERRORS, a hardware set wins over a clear in the same cycle and
       the bit stays set. Counters are read-only and a read in the cycle of
       an update returns the old or the new value (order free). Several
       ERRORS bits set in one cycle are all kept.


Reset of one domain
===================

While the logic behind a port is in reset, or waits for the other side of a
crossing, the port takes no transfer (ready low) and offers none (valid low).
An access presented in the first cycle after a reset pin rises is held by the
handshake until the engine can take it, and is then handled normally. No
crossing is cleared by one side alone. The side that enters reset freezes
its half, the other side stops using the crossing and answers, and then both
halves are cleared together. The host link comes up again after both sides
are out of reset and the crossings are cleared, within 150 core cycles once
both domains run and every read and write issued before the reset has been
answered, or lost in a host reset.

Host reset
----------

* The AXI outputs are reset and no AXI transfer takes place. Outstanding
  reads and writes are lost with the host.
* Read data that the core domain has already taken from the read FIFO still
  lands. Then every transmit chunk that is still filling is aborted,
  including one whose burst was cut by the reset. A transmit message with such a
  chunk ends with status 1 once its sent puts are acknowledged, and its
  remaining chunks are neither read nor sent. It sends an abort put. A
  transmit message without a
  filling chunk pauses and continues normally when the host link is up,
  and its ready chunks are sent.
* Every receive chunk whose writes were issued and whose responses had not
  all returned is acknowledged with ``error`` set, and its message completes
  with status 1 when its ``last`` put has been handled. A response transferred
  less than two host cycles before ``host_rst_n`` falls may still count as not
  returned. Receive chunks whose
  writes had not been issued wait in staging and are written once the host
  link is up.
* ``db_ready`` and ``net_rx_ready`` are low until the host link is up. The
  link falls within eight core cycles after the host logic enters reset, and
  a transmit doorbell transferred in between is a message in progress at the
  reset like any other.
  Acknowledgments from the peer are still taken, although
  ``net_tx_ack_ready`` may be low while the 64 slots are checked, and puts
  of chunks that are already ready may still be sent.
* Registers keep their values.

A testbench checks that every transferred doorbell gets exactly one
completion with status 0 or 1, that status 0 means all data arrived intact,
and that every put sent is correct.

Core reset
----------

* Everything in the core domain is reset: the message table's valid bits,
  the window, the chunk slots, both staging buffers, the completion queue and
  the registers (to their reset values). Messages in progress are forgotten
  without a completion.
* The host side stops issuing. An AR or AW already presented stays valid until
  it is taken. The remaining beats of any write burst whose AW was presented
  are sent, with ``WSTRB`` zero except on at most two beats that were
  already held at the port. The host side presents no new AR or AW, and no W
  beat with a strobe set beyond those two, later than five host cycles after
  the core logic enters reset. Outstanding read data and write responses are
  taken and dropped (``axi_rready`` and ``axi_bready`` high). The host side
  then reports idle and the crossings are cleared.
* A put cut by the reset is not completed. ``net_tx_valid`` falls inside the
  put, and the next put starts with ``net_tx_sop``. The peer must drop a put
  that is followed by a new ``sop`` before its ``eop``. On the receive side,
  beats after the reset up to the next ``net_rx_sop`` are dropped without an
  acknowledgment, because their header was lost.
* The first acknowledgment on ``net_rx_ack_*`` after the reset is a reset
  notice (`Reset notice`_). It is presented within two cycles after the core
  logic runs again, ahead of any other acknowledgment, and tells the peer to
  free the slots of every put that the reset lost, the cut one included. A
  notice also follows the reset at power-up, and a peer with nothing
  outstanding ignores it.
* Abort puts still owed for transmit messages are forgotten with the
  messages. The first put after the reset is a notice put
  (`Reset notice put`_), which ends every receive message at the peer that
  this engine had started to feed.
* Acknowledgments arriving after the reset find every slot free. They are
  dropped and counted in ACK_DROPPED. The peer must still keep the rule on
  acknowledgments owed across a core reset (see `Acknowledgments from the
  peer`_).
* Puts for messages that were valid before the reset find them not valid,
  and are acknowledged with ``error`` and dropped.
* ``db_ready`` and ``net_rx_ready`` stay low until the host link is up.
  ``net_tx_ack_ready`` may rise as soon as the core domain is out of reset.
* A ring request that reaches the core domain while it is in reset, or whose
  access had not completed when the core reset was asserted, is answered but
  not performed. The data word of such a response is undefined, for a read
  and for a write, and such a write has no effect beyond the reset values.
  The engine tells such a request from one sent after the reset by a fixed
  window of 9 core cycles after the core logic runs again, which has about
  2 ns of margin on either side at the frequencies in the table. The window
  does not cover clocks 15% away from those frequencies. A write taken just
  before a four-cycle reset can then be performed, or a request sent at once
  after the reset answered without being performed.

Ring reset
----------

* The ring node resets and forwards nothing. Frames that arrive during the
  reset, and frames cut by it, are lost.
* Frames whose header arrives at the sixth rising ``ring_clk`` edge after
  ``ring_rst_n`` rises, or later, are handled normally.
* The registers keep their values. A write that was consumed before the reset
  may or may not take effect, and gets no response, but no access is ever
  performed twice.
* On leaving reset each side of the configuration handshake loads its
  toggles from the other side's synchronized level, and the core ignores the
  handshake while the ring's reset is in effect. A reset therefore never
  creates a transfer at either toggle parity.
