==========================
Tailwind-RVE design review
==========================

Before design work the plan was read against the requirements in separate
passes that were given only the requirements and the plan. Each pass worked
concrete cases through the plan and kept only the faults it could show.
The plan carries every fix below, as later refined by the model checking
(the plan, section Model checking). The last column names the test or run
that covers each finding. At commit f05beb0 every testbench run named below
passes in the sign-off bench check, the floorplan check passes on the placed
database of run place_w8, and the first synthesis is recorded in the runs
folder. The clock-tree rows (R12) are judged by the clock tree report on
the routed database of each full run at SS, TT and FF; the runs folder holds
its figures.

A second reading of the plan against the requirements gave the rows from R18
on and the S rows of the last table. Where the design already held, the row
says so, and its test was first run on a copy of the design with the fix taken
out to show that it fails there. The other rows were first shown failing on
the design as it stood by their directed tests, and then fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Put stream ready five cycles in six, source 8 bytes off a line. The
       writer kept losing its bank to the reader, 0.78 lines per cycle
       (23.5 GB/s) against 25 GB/s.
     - serious
     - Reader priority. The writer holds one line per bank and writes
       whichever bank the reader leaves free.
     - ``+test=workload``, unaligned phase at port rate, no put bubble
   * - R2
     - With an odd chunk-ready latency every chunk start cost a bubble,
       2,175 cycles for 64 KB. The start of ``drain_cycles`` was undefined.
     - serious
     - Put ``k`` starts when chunks ``k`` and ``k + 1`` are ready or ``k`` is
       last. ``drain_cycles`` runs from first to last put beat, with
       ``drain_start_cycles`` beside it.
     - ``+test=workload``, goal ``bench_drain_cycles`` at most 2,048
   * - R3
     - Source at 0x1010. Each chunk spans 17 beats, so 64 KB needs at least
       2,176 cycles.
     - serious
     - None in the structure. A cross-chunk merge needs 64 x 256 flops of
       residue, because bursts return in any order and the macros have no
       byte mask. The unaligned rate is stated as 16/17 and
       ``drain_cycles`` is measured on an aligned source.
     - ``+test=workload``, aligned figure and unaligned phase
   * - R4
     - Host reset alone with the B crossing at pointer 3. The cleared host
       half looks like a new OKAY, and a chunk that never reached memory is
       acknowledged.
     - serious
     - No half of a crossing is cleared alone. The resetting side freezes
       and reports, the far side stops and answers, then both clear in the
       CLEAR and WAIT phases of the reset handshake.
     - ``+test=host_reset``, ``+test=core_reset`` (both parities)
   * - R5
     - Core reset after an odd number of ring transfers. The core sees a
       toggle edge and repeats the last write.
     - serious
     - Each side loads its toggles from the far side's synchronized level on
       leaving reset. The core ignores the handshake while the ring is in
       reset.
     - ``+test=core_reset`` and ``+test=ring_reset``, both parities, ring
       access in the first cycle after reset
   * - R6
     - Host reset at line rate strands about 24 filling slots and their
       staging chunks. A read error strands the rest of its message.
     - serious
     - A read error aborts its slot when the chunk's last burst lands. A
       walk of all 64 slots after a host reset, started once the aligner is
       quiet, aborts every filling slot. The put builder discards every
       unsent chunk of an aborted message. Lost receive chunks are
       acknowledged with an error.
     - ``+test=host_reset`` followed by full-rate traffic,
       ``+test=errors``, ``+test=model_cases`` (P2, P5, P6, P7), chunk
       protocol model
   * - R7
     - After a core reset, a late acknowledgment for the old use of slot 0
       subtracts 512 from the new chunk's credit. A duplicate can free a
       slot twice.
     - serious
     - Generation bit per slot in the header and the acknowledgment,
       changed only when the slot carries a put. Busy and live vectors in
       flops, cleared by core reset; the live bit is set by the slot's alloc
       write. An acknowledgment is accepted only for a sent
       put of the same generation, and the rest are dropped and counted. The
       peer delivers every acknowledgment of a put before the second later
       put on the slot.
     - ``+test=ack_order``, ``+test=core_reset``, ``+test=model_cases``
       (P3, P4, P8), chunk protocol model
   * - R8
     - Four 16.72 um macros with a 10 um channel each need 106.9 um per
       buffer against 95 um and 85 um columns.
     - serious
     - Mirrored pairs share one 12 um channel, 91 um per buffer.
     - Floorplan run and picture, floorplan check script
   * - R9
     - 43,000 cells at ``WINDOW = 16`` and 500 a step needs ``WINDOW = 30``
       to reach 50,000.
     - serious
     - Estimate redone, 49,500 at 16 and 600 a step. The first synthesis
       sets ``WINDOW``, the planned size is corrected if 8 to 24 cannot
       reach it, and the outline follows the synthesized area.
     - First synthesis record in ``runs/``
   * - R10
     - Receive buffer at 0x2_0000_0FE0. A 16-beat write crosses a 4 KB page.
     - moderate
     - Writes split at the page, chunk acknowledged after both responses.
     - ``+test=page_cross`` with its AXI checker
   * - R11
     - A peer answering 730 ns after the last beat holds chunk 64 for about
       80 cycles, and the drain grows to about 2,130.
     - moderate
     - The interface states the supported round trip (about 600 cycles at
       engine rate, 700 at port rate), and the testbench's peer stays
       within it.
     - ``+test=workload``
   * - R12
     - An insertion target of 280 ps at TT exceeds 350 ps at SS for any
       SS to TT ratio above 1.19 with derate.
     - moderate
     - Insertion and skew judged at every corner, and the common target
       keeps SS under 350 ps.
     - Skew and insertion script at every corner
   * - R13
     - RX staging in R0. Its write bus climbs 70 um past the read pins and
       its read bus 80 um past the write pins in the same channels.
     - moderate
     - RX macros in MX and R180.
     - Floorplan check, macro orientation
   * - R14
     - AW and B pins at x = 0 to 70, 340 um from the write engine, over
       twice the 150 um stage limit.
     - moderate
     - W, AW and B pins together at the east end of the north edge. AR
       stays west.
     - Floorplan check, pin sides and order, and placed timing
   * - R15
     - Registers gated by the ring write strobe never see the synchronous
       reset, and window entries keep their valid bits across a core reset.
     - moderate
     - ``rve_clock_gate`` ORs the domain's reset into the enable.
     - Four-state reset simulation, ``+test=core_reset``
   * - R16
     - ``set_false_path -hold`` on Gray pointers and the configuration bus is
       a false path, which the requirements forbid.
     - moderate
     - ``set_min_delay 0 -ignore_clock_latency`` beside each
       ``set_max_delay 0.8``.
     - Sign-off exception and timing checks in both modes
   * - R17
     - After a core reset the SRAM message table still holds message 17, and
       the peer's next put for it is written to the old buffer and
       completed.
     - moderate
     - A 256-bit valid vector in flops, cleared by core reset. Puts for
       invalid messages are acknowledged with an error and dropped.
     - ``+test=core_reset`` with receive traffic
   * - R18
     - Our engine has 32 puts held unacknowledged at the peer, whose core is
       then reset alone. The peer forgets them, and only an acknowledgment
       frees a sent slot, so the 32 slots stay sent and their messages never
       complete. A second such reset takes the other 32 and transmit stops.
     - serious
     - After a core reset the first acknowledgment is a reset notice
       (``bytes`` 0). The receiver of a notice waits for the put open on
       its stream, then walks the 64 slots and frees every sent one with
       status 3.
     - ``+test=peer_loss``, parts with the peer's reset and with our own
       core reset, and the notice check in every run
   * - R19
     - A 64 KB message fails its read of chunk 41 after chunks 0 to 39 were
       sent. The sender's host gets status 1, but nothing reaches the
       receiver, whose message waits for its ``last`` put forever and keeps
       its table entry. Each such abort costs the receiver one of its 256
       entries.
     - serious
     - The first abort of a message queues a header-only abort put
       (``bytes`` 0, ``last`` set) that follows its sent puts. The receiver
       completes the message with status 3 (1 if a chunk failed) and frees
       the entry. Transmit completions wait while an abort put is queued.
     - ``+test=peer_loss``, parts with a read error, a host reset and an
       aborted receive message

Second review
-------------

A second reading of the plan against the requirements found the cases below.
The runs named in the last column pass.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - A chunk in slot 5 covers 0x1E10 to 0x200F and is read as 16 beats
       from 0x1E00 and one from 0x2000. Line 15 needs the end of the first
       burst and the start of the second. The host returns slot 9's whole
       burst between them, which overwrites the aligner's one residue, and
       line 15 is sent with slot 9's bytes.
     - serious
     - Already in the design. The aligner writes the partial line to
       staging when another slot's burst arrives and reads it back at the
       start of the second burst. With the read-back taken out, the test
       fails with wrong put data in the line that spans the page.
     - ``+test=page_cross``, split chunks with another slot's burst held
       between their two bursts
   * - S2
     - ``WINDOW = 16``, long messages read one chunk at a time in turn, host
       latency just under 500 ns. Put ``k`` waits for chunk ``k + 1``, so
       every message parks a landed chunk, and half of staging cannot hold
       the 12.5 KB in flight that 25 GB/s needs.
     - serious
     - None needed. The read engine stays on one message until its reads
       are issued, so only one message waits at a time, and 28.2 GB/s was
       measured at ``WINDOW`` 8, 16 and 24. With a pick that turns per chunk
       the same run gave 22.3 and 17.1 GB/s at 8 and 16. The plan states
       that a pick that interleaves reads needs a stream-wide lead.
     - ``+test=workload``, interleaved phase (at least 25 GB/s), run also
       at ``WINDOW`` 16 and 24 in a local build
   * - S3
     - A chunk in slot 5 crosses a page and its first burst returns SLVERR
       while the second is outstanding. If the slot were freed then, a new
       chunk would take slot 5 and ARID 5, and AXI would return the old
       second burst first, into the new chunk.
     - serious
     - Already in the design. A read error aborts the chunk only at the fill
       of its last burst, so slot and staging chunk stay taken until then.
       Aborting at the first failed burst makes the test fail with an AR on
       a slot that still has a burst outstanding and wrong put data.
     - ``+test=errors``, split chunk failing in its first burst while
       one-chunk messages wait for its slot
   * - S6
     - ``ring_rst_n`` falls inside the setup window of the edge at which the
       ring node freezes a configuration word and flips its toggle. The
       synchronizer's output asserted at once into D pins and clock-gate
       enables, so part of the word could freeze while the toggle flips,
       and no timing check covered the path.
     - serious
     - Two ordinary flops after the asynchronous stage of each
       ``rve_reset_sync``, and only their output drives synchronous resets,
       crossing freezes, clock-gate enables and the masks of every port
       handshake. The reset now takes effect at the third edge after the pin
       falls and ends at the fifth after it rises.
     - Assertion in ``rve_reset_sync``, port edge checks in every run,
       ``+test=ring_reset`` (both parities) with 32 resets at random phases
   * - S7
     - Our engine has sent chunks 0 to 4 of a 16-chunk message when its core
       is reset. The message is forgotten without an abort put, so the
       peer's receive message waits for its ``last`` put for good and keeps
       its table entry, and its host never gets a completion. If our host
       then posts a message of the same number, its chunk 0 lands in the old
       receive message, which can complete with status 0.
     - serious
     - Changed after RTL freeze. The first put after every core reset is an
       all-zero notice put. The receiver ends every receive message that has
       taken a put with status 3 (1 after a failed write) and frees its
       entry, and keeps a message that has taken none. Found as P9 by the
       chunk protocol model once the receive side was added.
     - ``+test=peer_loss``, parts with the sender's reset and the notice
       sweep over all 256 message numbers (each once started and once
       waiting, with the receive stall measured), the notice put check in
       every run, chunk protocol model

Faults found in release 1.1
---------------------------

These cases break the interface document on release 1.1 (commit c1e43d4).
Each directed run below fails on that RTL and passes on main. The run
``repairs`` runs them all, and each also runs alone by its name.

.. list-table::
   :header-rows: 1
   :widths: 5 29 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - A request frame whose header arrives at the 4th ring edge after a
       ring reset ends. Its data word is parsed as a header and forwarded
       alone, and from then on every header is paired with the word before
       it.
     - serious
     - The node follows the frame phase on the raw valid through its reset,
       so the cut frame is dropped whole.
     - ``ring_straddle``
   * - F2
     - A held acknowledgment from before a core reset, or the peer's reset
       notice, arrives as the new life takes slot 0. It reads the slot's
       stale regfile word, is accepted and frees the slot while its chunk
       is still reading.
     - serious
     - A live vector in flops, set by the slot's alloc write and cleared with
       busy and by core reset. Every other event needs a live slot.
     - ``stale_ack``, ``stale_notice``
   * - F3
     - A read or a write burst is loaded from its crossing at the host edge
       at which the host phase leaves RUN. Nothing drains it, so its data
       lands in the next life, or the next life's beats finish the old
       burst.
     - serious
     - A side leaves RUN only after its crossings have been closed to loads
       for two cycles, and each side closes them as soon as it sees the far
       side leave RUN.
     - ``crossing_read``, ``crossing_write``
   * - F4
     - CONTROL written with rx_enable clear inside a receive put stops the
       put at beat 9, and STATUS receive idle stays 0.
     - moderate
     - The receive stream stops only between puts.
     - ``rx_disable_put``
   * - F5
     - A ring write whose data word arrives just before a four-cycle core
       reset is performed after the reset.
     - moderate
     - The core reloads its response toggle for 9 cycles after its reset
       ends.
     - ``ring_write_reset``
   * - F6
     - A receive put cut by a new sop is written as 16 beats and
       acknowledged without error.
     - serious
     - The cut put's chunk-table entry is dropped, with no write and no
       acknowledgment.
     - ``rx_cut_put``
   * - F7
     - A 64 KB message from 0x1E0 modulo 512 drains in 2,080 cycles. The
       one-beat burst of each page-split chunk waits for the fill of the
       chunk before it.
     - moderate
     - The aligner holds two finished bursts, reported in order.
     - ``split_bubble``
