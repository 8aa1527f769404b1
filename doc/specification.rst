=====================================
Migration stream engine specification
=====================================

The migration stream engine copies a device's state from one PCIe endpoint to
another while the device is migrated live. It reads the source in tagged reads
of up to 512 bytes, puts the completions back in order, shifts the bytes to the
destination offset, adds a CRC-32C to each chunk and sends the result as
sequenced 64-byte writes. Every write stays in a retry window until the far
side acknowledges it, and is sent again after a NAK or a timeout. The DPU has
four engines, one per Gen5 x8 port group, and each is powered only while a
migration runs.

We build the engine in ASAP7 for a 1.0 GHz core clock. It holds about 50,000
standard cells (estimate, [to fill: count from synthesis]) and nine SRAM
macros. Ports, registers and the timing of each interface are given in the
*Migration stream engine interface*.

Levels and power domains
========================

The engine has two levels.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Level
     - Contents
     - Supply
   * - ``mse_top``
     - Ports and their boundary flops, clamps, APB registers, synchronizers,
       power controller, test control and the instance ``u_core``
     - ``VDD`` (always on), ``VSS``
   * - ``mse_core``
     - Everything else, the nine SRAM macros included, hardened as a partition
     - ``VDDM`` (migration rail), ``VSS``

The always-on logic of ``mse_top`` is placed in a strip along the south edge
with its own grid, and ``mse_core`` sits north of it. ``VSS`` is shared and
joined in metal at the top. The chip's power manager turns ``VDDM`` off at its
regulator between migrations.

Every ``mse_core`` output enters the strip through a clamp (an AND2 of ordinary
cells behind ``mse_clamp``) that the power controller enables, so a partition
output reads 0 while the rail is off. The strip's clock and reset are buffered
only by strip cells, and no top-level net is routed through the partition with
buffers. Every input and output of ``mse_core`` is registered at the partition
edge, and every port bit has a boundary flop in the strip, so all top-level
paths run from flop to flop.

Data flow
=========

::

   APB --> mse_apb_regs --> mse_cdc --> mse_stream_table
                                              |
   rreq_* <---------------------------- mse_chunker
                                              | issue order
   cpl_* --> mse_cpl_rx --> mse_reorder --> mse_realign --> mse_sender --> wr_*
                            reorder window                  retry window
   ack_* --> mse_ack_tracker --------------------------------> ^

A stream is loaded over APB and passed to the core through a clock-crossing
handshake. The chunker picks a busy stream round-robin and issues that
stream's next read once a tag, the tag's eight window lines and a read-request
credit are free. Completions come back out of order, two beats to a line, and
are written into the reorder window at the slot given by their tag and line
index. The reorder window drains in the order in which the reads were issued.
The realigner shifts each line to the destination offset, merges it with the
stream's residue and computes the chunk's CRC. The sender gives each
destination line a sequence number, stores it with its metadata in the retry
window and sends it. The ack tracker retires lines as ACKs arrive, moves the
window base and schedules retransmits.

.. list-table:: Units of ``mse_core``
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``mse_stream_table``
     - Holds each stream's source and destination address, remaining length,
       function number and state in flops. Accepts or rejects descriptors.
   * - ``mse_chunker``
     - Picks streams round-robin and issues tagged reads under request credits.
       Keeps the drain order of issued reads and end markers.
   * - ``mse_cpl_rx``
     - Takes completion beats, checks tag, line, status and parity, and joins
       the two beats of a line. Returns completion credits.
   * - ``mse_reorder``
     - Reorder window of four 256x128 macros. Drains lines in issue order and
       times out the oldest read.
   * - ``mse_realign``
     - Two-stage 512-bit byte shifter, per-stream residue and CRC-32C per
       chunk.
   * - ``mse_sender``
     - Assigns sequence numbers, writes lines and metadata into the retry
       window and sends two beats per line under write credits. Retransmits
       go first.
   * - ``mse_ack_tracker``
     - Ack scoreboard, base advance, NAK decode, ack timeout, retransmit
       queue and the stream done events.
   * - ``mse_mbist``
     - March test of all nine macros, started over APB.

The strip holds ``mse_port_regs`` (one boundary flop per port bit),
``mse_apb_regs`` (pclk), ``mse_cdc`` (the handshakes between pclk and clk),
``mse_pwr_ctrl`` (power handshake, clamp enable, partition reset and partition
clock gate) and the clamps. The SRAMs, clock gates and synchronizers are used
only through their wrappers ``mse_sram_256x128``, ``mse_sram_256x64``,
``mse_icg`` and ``mse_sync``.

.. list-table:: Sizes (``mse_pkg``)
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``STREAMS``
     - 8
     - Streams, set by trial synthesis between 4 and 12 with the rate unchanged
   * - ``TAGS``
     - 32
     - Read tags
   * - ``LINES_PER_TAG``
     - 8
     - Window lines reserved for each tag
   * - ``WINDOW_LINES``
     - 256
     - Lines of 64 bytes in each window
   * - ``SEQ_W``
     - 12
     - Bits of the link sequence number
   * - ``CPL_CREDITS``
     - 8
     - Completion line credits
   * - ``RETRY_QUEUE``
     - 8
     - Entries of the retransmit queue

Rate and the two windows
========================

A 64-byte line is two 256-bit beats, so one line every two cycles fills a data
port. At 1 GHz that is 32 bytes a cycle, or 32 GB/s each way, which matches
eight lanes at 32 GT/s. Full rate is measured by the bench as
``read_rate_pct`` (completion bytes) and ``write_rate_pct`` (written bytes
counted by byte enable, retransmissions included), and each must be at least
99 on the sustained workload.

Both windows are built of single-port macros. Each window alternates a write
slot and a read slot on every cycle, with a fixed phase set by reset. A line of
512 bits lies across four 256x128 macros at one address (bytes 16k to 16k+15
in macro k), so it is written and read whole. A line every two cycles needs one
write and one read per two cycles in each window, which is exactly what the
slots give. Read data appears on the macros' outputs in the cycle after the
read slot.

.. list-table::
   :header-rows: 1
   :widths: 16 24 26 17 17

   * - Window
     - Macros
     - Line address
     - Write slot
     - Read slot
   * - Reorder
     - 4 x 256x128
     - tag x 8 + source address bits 8:6
     - completion line
     - drain to the realigner
   * - Retry
     - 4 x 256x128 data, 1 x 256x64 metadata
     - sequence number mod 256
     - new line and its metadata
     - retransmit

The reorder window holds 32 tags of eight lines, 256 lines in all, which is
512 cycles of traffic at one line every two cycles. The retry window also holds
256 lines. New lines go to the write port straight from the sender's
pipeline while they are written into the retry window, so the read slot is
used only by retransmits. MBIST owns all nine macros through the BIST side of
their wrappers, and only while it runs.

Chunking
========

A stream's first read runs from its source address to the next 512-byte source
boundary, or to the stream's end if that comes first. Every later read starts
on a 512-byte boundary and is 512 bytes long, except the last, which may be
shorter. A read therefore touches at most eight lines, all inside one 512-byte
aligned block, and never crosses a 4 KB boundary. The bytes of one read form
one chunk.

The line index of a completion is source address bits 8:6, and the line's slot
in the reorder window is tag x 8 + line index. The chunker takes the lowest
free tag that is not quarantined. A read of n lines holds the issue slot for
2n cycles, so full chunks leave one every 16 cycles, which is the port's rate.
Streams are served round-robin, one read at a time, so the chunks of different
streams interleave on both ports.

For example, a stream with source address 0x1_0070 and length 1,500 bytes is
read in four chunks.

.. list-table::
   :header-rows: 1

   * - Read
     - Address
     - Length
     - Lines
   * - 1
     - 0x1_0070
     - 400
     - 7 (line index 1 to 7)
   * - 2
     - 0x1_0200
     - 512
     - 8
   * - 3
     - 0x1_0400
     - 512
     - 8
   * - 4
     - 0x1_0600
     - 76
     - 2

Realignment and CRC
===================

The realigner moves every byte up by (dst - src) mod 64 within the line. A
chunk's bytes rarely fill whole destination lines, so the realigner keeps a
residue of up to 63 bytes for each stream, with its byte count, and merges it
into that stream's next chunk. A destination line is sent once its byte 63 is
filled, or at the stream's end. Partial lines therefore occur only at a
stream's two ends, and a full chunk gives eight destination lines at any pair
of offsets. The residue costs about 510 flops a stream (63 bytes and a 6-bit
count).

Take a stream whose source starts at line offset 0 and whose destination
starts at line offset 32. Its first chunk fills bytes 32 to 63 of the first
destination line and seven full lines, and leaves 32 bytes in the residue. The
stream's next chunk completes the residue's line, and so on. Without the
residue each chunk would give nine lines, 18 write cycles for 16 cycles of read
data, and both ports would fall to 89%.

Every chunk but a stream's last ends on a 512-byte source boundary, where the
last byte's offset in its source line is 63. Its offset in the destination
line is therefore

    K = (dst - src - 1) mod 64,

the same for every such chunk of a stream. The final chunk ends at the
stream's last byte.

A destination line carries at most one chunk end. Two chunk ends can meet in
one line only at a stream's end, when the final chunk has at most 63 - K bytes
and so lands in the line that already holds the previous chunk's end. The
realigner then sends the residue as a partial write first, and the final
chunk's bytes as a second partial write of the same destination line. The two
writes have their own sequence numbers and disjoint byte ranges.

For example, a stream with src = 0x1_0000, dst = 0x2_000B and a length of 532
bytes has K = 10 and two chunks (512 and 20 bytes). It is written as ten
lines.

.. list-table::
   :header-rows: 1

   * - Write
     - Line address
     - Bytes
     - Flags
     - Chunk end
   * - 1
     - 0x2_0000
     - 11 to 63
     - first
     -
   * - 2 to 8
     - 0x2_0040 to 0x2_01C0
     - 0 to 63
     -
     -
   * - 9
     - 0x2_0200
     - 0 to 10
     -
     - chunk 1 at byte 10
   * - 10
     - 0x2_0200
     - 11 to 30
     - last
     - chunk 2 at byte 30

The CRC of each chunk is CRC-32C, taken over the chunk's bytes in source
address order. It travels with the line that holds the chunk's last byte.

.. list-table:: CRC-32C
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - Width
     - 32
   * - Polynomial
     - 0x1EDC6F41 (0x82F63B78 reflected)
   * - Initial value
     - 0xFFFFFFFF
   * - Input and output reflected
     - yes (bit 0 of each byte first)
   * - Final XOR
     - 0xFFFFFFFF
   * - Check, ASCII "123456789"
     - 0xE3069283
   * - 32 bytes of 0x00
     - 0x8A9136AA
   * - 512 bytes of 0x00
     - 0x30FCEDC0

``wr_crc`` carries the result as a number, bit 31 most significant, so the
check string gives ``wr_crc`` = 0xE3069283.

Retry metadata
==============

Each retry slot holds the line's 64 bytes in the data macros (disabled bytes
zero) and one 64-bit metadata word in the 256x64 macro.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Bits
     - Field
     - Width
     - Meaning
   * - 31:0
     - crc
     - 32
     - CRC-32C of the chunk that ends in this line
   * - 32
     - chunk_end
     - 1
     - The line holds a chunk's last byte
   * - 38:33
     - byte_start
     - 6
     - First enabled byte
   * - 44:39
     - byte_end
     - 6
     - Last enabled byte
   * - 45
     - first
     - 1
     - First write of the stream
   * - 46
     - last
     - 1
     - Last write of the stream
   * - 54:47
     - line_low
     - 8
     - Destination line address bits 7:0 (address bits 13:6)
   * - 58:55
     - stream
     - 4
     - Stream number, up to 16 streams
   * - 63:59
     -
     - 5
     - Zero
   * -
     - Total
     - 64
     - 59 bits used

Three things are not stored. The sequence number's low eight bits are the slot,
and the retransmit request carries all twelve. The function number comes from
the stream table, which keeps the stream until its last line is retired. The
chunk end position need not be stored because it follows from the line. Every
chunk end but the stream's last lies at byte K of its line, and the last one is
byte_end of the stream's last line. The sender thus rebuilds ``wr_crc_pos`` as
byte_end on a line marked last and as K on any other line with chunk_end set.

The full destination address is rebuilt from the sender's newest line address
for the stream and line_low. The window holds 256 lines, so a stream's
outstanding lines lie within 255 line addresses of its newest, and eight bits
tell them apart. For example, with a newest line address of 0x1_2305 and
line_low = 0xF0, the line is 0x1_2305 - ((0x05 - 0xF0) mod 256) = 0x1_2305 -
0x15 = 0x1_22F0.

Sequence numbers and acknowledgments
====================================

Each line sent gets the next 12-bit sequence number, starting at 0 whenever
the link states rise. Its retry slot is the sequence number mod 256. A
retransmission keeps the line's number. The window base is the oldest
unretired number, and a number is outstanding from its send until the base
passes it. A new line waits while 256 lines are outstanding (next - base = 256
mod 4096).

The ack tracker keeps one retired bit per slot. An ACK for an outstanding line
sets that line's bit, and an acknowledgment retires one line only. Each cycle
the base moves over up to four consecutive retired lines, and the slots that it
passes are free for new lines. Four lines a cycle let the base catch up after a
hole. When a retransmission fills the hole in front of 255 retired lines, the
base passes them in 64 cycles, while new lines arrive only every second cycle.

A NAK for an outstanding line that is not yet retired puts its sequence number
in the retransmit queue of eight entries. A NAK that finds the queue full is
dropped, and the ack timeout recovers the line later. The sender takes
retransmits ahead of new lines, at the next line boundary. It reads the line
from the retry window, rebuilds its header and sends it with ``wr_retry`` set.
A queue entry whose line was retired before it is sent is dropped.

While lines are outstanding and the base has not moved for ACK_TIMEOUT x 16
cycles, the base line is queued for retransmit and the timer restarts. The
outcome of every collision on one sequence number (ACK and NAK, duplicates,
stale numbers) is given in the *Migration stream engine interface*, section
Requests that meet.

Stream lifecycle
================

A stream is idle until a descriptor is accepted for it, and then busy. It
issues its reads as described under Chunking. When it has issued all its bytes,
or has failed, the chunker puts an end marker into the drain order behind its
last read. The marker uses no tag and no read. When it leaves the reorder
window the realigner flushes the stream's residue, and the sender records the
stream's done point as the newest sequence number sent so far. The stream goes
idle when the base passes the done point (at once if nothing is outstanding),
and its done or error bit is set in IRQ_STATUS.

A stream is therefore busy until its last line is retired. A descriptor for a
busy stream is rejected and never merged. The rule keeps a retransmission of
an old line from rebuilding its address and function from a new descriptor.

Read failures
=============

A read fails on a completion with a nonzero status, on a byte parity mismatch
or on its timeout. Only its own stream is affected.

* The failed read's lines drain as poisoned lines without data, and the
  realigner writes none of their bytes.
* The stream issues no more reads, and its reads already in flight are
  discarded when they drain.
* The residue, which holds only bytes of chunks read without error, is flushed
  at the stream's end marker, so every byte of the good chunks is written
  with its CRC.
* The stream goes idle with its error bit set once its last written line is
  retired. Other streams go on.

A read is complete when all its lines have arrived, or when a line with a
nonzero status has arrived. A line with a parity error marks the read failed,
but the read still waits for its other lines, so that no late line can land in
a tag that has been issued again. A read is drained, and its tag freed, only
when it is complete or has timed out.

If the oldest read in the drain order is not complete READ_TIMEOUT x 16 cycles
after its issue, it fails and its tag is quarantined until the next rise of
the link states. Late beats for a quarantined tag are dropped. Each
quarantined tag lowers the number of reads in flight by one until then.

Latency budgets
===============

Read round trip
---------------

The reorder window holds 512 ns of traffic. The engine's own stages also hold
window lines, so no 256-line window can keep full rate with a port-to-port
round trip just under 512 ns. We therefore read the requirement's round trip
as the time a read holds its window lines, from the chunker's request to the
release of its last line. Thirty-two tags at one read every 16 cycles give
each tag 32 x 16 = 512 cycles, so full rate holds while that time is at most
512 cycles.

The time splits into the engine's share E and the port-to-port round trip P,
from the cycle the request is on ``rreq_valid`` to the cycle of the last beat
of the read's last line on ``cpl_valid``. The engine's stages are counted one
by one below.

.. list-table:: Engine share of the read round trip (to be counted on the RTL)
   :header-rows: 1
   :widths: 50 25 25

   * - Stage
     - Unit
     - Cycles
   * - Tag allocation and request register
     - ``mse_chunker``
     - [to fill: count on the RTL]
   * - Partition output flop
     - ``mse_core`` edge
     - 1
   * - Request boundary flop
     - ``mse_port_regs``
     - 1
   * - Completion boundary flop
     - ``mse_port_regs``
     - 1
   * - Partition input flop
     - ``mse_core`` edge
     - 1
   * - Line assembly (second beat joins the first)
     - ``mse_cpl_rx``
     - [to fill: count on the RTL]
   * - Wait for the write slot
     - ``mse_reorder``
     - [to fill: 0 or 1, count on the RTL]
   * - Window write
     - ``mse_reorder``
     - 1
   * - Wait for the read slot
     - ``mse_reorder``
     - [to fill: count on the RTL]
   * - Window read
     - ``mse_reorder``
     - 1
   * - Tag release to the chunker
     - ``mse_reorder``, ``mse_chunker``
     - [to fill: count on the RTL]
   * - Total E
     -
     - [to fill: sum, about 10]

Full rate holds while E + P <= 512 cycles, which leaves the switch a
port-to-port round trip of 512 - E cycles, about 500 ns. Beyond that the read
rate is 512 / (E + P). For example, with E = 10 a round trip of 511 ns gives
512 / 521, about 98%. The bench runs the workload at P = 512 - E with
completions out of order, and reports the rate at 511 ns as well.

Completion credits
------------------

Eight line credits carry one line every two cycles while a credit goes round
in at most 16 cycles. The loop runs from a credit pulse on ``cpl_credit``
through the far side to the line's first beat, one more cycle for the second
beat, and through the engine until the line's credit is on ``cpl_credit``
again. The engine's share C, from the second beat at the port to the credit at
the port, is [to fill: C, count on the RTL] cycles, so the far side must answer
a credit with a line's first beat within 15 - C cycles.

Write acknowledgments
---------------------

The retry window holds 256 lines, which is 512 cycles of writes at full rate.
The write rate holds while each slot is free again within 512 cycles of its
write. The engine's share A (from the window write to the line's first beat at
the port, and from the ACK at the port to the slot's release) is [to fill: A,
count on the RTL] cycles. The far side must therefore return each ACK within
512 - A cycles of the line's first beat.

NAK to first retransmitted beat
-------------------------------

From a NAK on the ack port to the first beat of the retransmitted line on the
write port we allow 8 cycles without contention (no other retransmit queued
and a write credit in hand). Four of them are the registers at the edges. The
units get at most four, which must include the wait for the retry window's
read slot and for the end of a line already started. The base advance takes one
cycle by construction and has no spare stage, and a bench assertion checks it.

.. list-table:: NAK to beat (unit cycles to be counted on the RTL)
   :header-rows: 1
   :widths: 55 25 20

   * - Stage
     - Unit
     - Cycles
   * - Ack boundary flop
     - ``mse_port_regs``
     - 1
   * - Partition input flop
     - ``mse_core`` edge
     - 1
   * - NAK decode, queue, read slot, window read, sender line boundary
     - ``mse_ack_tracker``, ``mse_sender``
     - [to fill: count on the RTL, at most 4]
   * - Partition output flop
     - ``mse_core`` edge
     - 1
   * - Write boundary flop
     - ``mse_port_regs``
     - 1
   * - Total
     -
     - at most 8

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 1.0 ns (10 ns in shift)
     - 30 ps, 10 ps
     - Datapath, port flops, power controller
   * - ``pclk``
     - 10 ns
     - 300 ps, 10 ps
     - APB registers

The two clocks are asynchronous to each other. ``mse_core`` has ``clk`` alone,
and every crossing lies in the strip. Descriptors and the MBIST start cross
from pclk to clk by a four-phase handshake, and their fields are copied into
pclk flops at the start and held there until the clk side has taken them. The
timeouts cross as quasi-static values, and software changes them only while
the engine is idle. Status and events cross from clk to pclk through two-flop
synchronizers, and so do the power manager's asynchronous inputs into clk.

``rst_n`` (clk) and ``presetn`` (pclk) are each asserted asynchronously and
released through a two-flop synchronizer in the strip. These are the only flops
with an asynchronous reset pin. All other logic uses synchronous resets taken
from the synchronizer outputs, because ASAP7's scan flops have no reset pin.
The partition gets its reset ``core_rst_n`` from the power controller,
registered at the partition edge and spread by reset tree flops inside.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 32 clk cycles, clk running
     - Every clk flop of the strip is reset and the power controller goes to
       its off state, which clamps the partition, gates its clock and holds
       its reset. The link states fall, and all streams, reads and unretired
       lines are lost. Each stream that was busy sets its error bit. The APB
       registers keep their values. After the release the power controller
       powers the partition up as in Power sequence, if ``pwr_good`` is high
       and ``pwr_off_req`` low, and the partition gets its 32-cycle reset
       there.
   * - ``presetn`` alone
     - 4 pclk cycles, pclk running
     - The APB registers and the pclk halves of the handshakes go to their
       reset values, so the timeouts return to 0x0100 and the core uses
       those from then on. The datapath keeps running and streams in flight
       complete. Done and error events during the reset are lost, and
       STREAM_BUSY reads the live state afterwards.
   * - Both
     - Both lengths
     - Both of the above. The engine comes up with all registers at their
       reset values.

The synchronizer releases a reset two edges after its input rises. For
``presetn``, four cycles give every pclk flop, the handshakes' pclk halves and
the clk-to-pclk synchronizers included, an edge in reset with a cycle of
margin. For ``rst_n``, the strip's deepest reset path (synchronizer, power
controller and boundary flops, [to fill: count on the RTL] cycles) is well
inside 32 cycles. The partition's own reset tree ([to fill: count on the RTL]
cycles) takes no share of it, because the power-up sequence that follows holds
``core_rst_n`` for 32 cycles with the clock running. A descriptor transfer
caught by either reset is loaded whole or not at all.

Link states
===========

Each data interface has a link-state output from a strip flop (``rreq_up``,
``cpl_up``, ``wr_up``, ``ack_up``). In this design the four move together. The
far side sends nothing and drops its credits while a state is low, and the
engine drops every transfer and credit that arrives then. No port therefore
accepts a transfer while the logic behind it is in reset.

The states fall in the first clk cycle of ``rst_n``, and as the first step of a
power-down. They rise when both of these hold:

* the partition is out of reset and its clamps are off, and
* ``cpl_idle`` and ``ack_idle`` have both been high for 2 consecutive cycles
  since the states fell.

The idle inputs tell that the far side has no completion or acknowledgment for
this engine in flight. Waiting for them keeps a completion or ACK sent before a
short reset from reaching the restarted engine. When the states rise, the core
sees ``link_up`` (registered), advertises its eight completion credits, the far
side grants request and write credits again, and the sequence numbers restart
at 0. Request and write credit counters are held at 0 while ``link_up`` is
low.

Power sequence
==============

``mse_pwr_ctrl`` runs on clk in the strip. Its off state has the clamps on
(partition outputs 0), the partition clock gated, ``core_rst_n`` asserted and
the link states low. Reset puts it there. It powers the partition up once
``pwr_good`` is high and ``pwr_off_req`` low, both seen through their
synchronizers, and takes the steps below one after the other with fixed
waits.

.. list-table:: Power-up
   :header-rows: 1
   :widths: 8 72 20

   * - Step
     - Action
     - Cycles
   * - 1
     - Wait for the rail to settle, clock gated
     - 16
   * - 2
     - Partition clock enabled, ``core_rst_n`` held, clamps on
     - 32
   * - 3
     - Clamps off, ``core_rst_n`` still held
     - 4
   * - 4
     - ``core_rst_n`` released, link states low
     - 8
   * - 5
     - Wait for the idle handshake (Link states), then the link states rise
     - 2 or more

A request, or a fall of ``pwr_good``, takes it down by the reverse steps, from
whatever step it has reached.

.. list-table:: Power-down
   :header-rows: 1
   :widths: 8 72 20

   * - Step
     - Action
     - Cycles
   * - 1
     - Link states fall, partition still running
     - 4
   * - 2
     - Clamps on
     - 4
   * - 3
     - ``core_rst_n`` asserted with the clock running
     - 16
   * - 4
     - Partition clock gated
     - 4
   * - 5
     - Off state. ``pwr_off_ack`` rises if ``pwr_off_req`` is still high, and
       ``VDDM`` may then be switched off
     -

Streams busy at the start of a power-down are aborted and set their error bits.
``pwr_off_ack`` falls when ``pwr_off_req`` falls. The partition's reset is
held with the clock running for 16 cycles on the way down and 32 on the way up,
so its reset tree must take fewer than 16 cycles.

While the rail is off, the clamps keep every port and strip flop known. On the
final netlist, a four-state simulation with every partition net unknown must
keep all outputs and strip flops known, and traffic must resume after
power-up.

Test
====

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 20 16 12 42

   * - Mode
     - Clocks
     - ``test_mode``, ``scan_en``
     - ``VDDM``
     - Meaning
   * - func
     - clk 1 GHz, pclk 100 MHz
     - 0, 0
     - on
     - Normal operation
   * - off
     - clk 1 GHz, pclk 100 MHz
     - 0, 0
     - off
     - Clamps on, partition clock gated, strip and APB running (top level
       only)
   * - shift
     - both 100 MHz
     - 1, 1
     - on
     - Scan shift
   * - mbist
     - clk 1 GHz, pclk 100 MHz
     - 0, 0
     - on
     - MBIST running, SRAM wrappers on the BIST side

We use full scan with clock gating. ``test_mode`` opens the partition clock
gate (the gate's test enable) and turns the clamps off. In test mode both reset
synchronizers pass their pins straight through, so the tester controls the
resets. Each chain stays in one
power domain and on one clock, so no chain needs a lockup latch.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 20 18 40

   * - Chains
     - ``scan_in``, ``scan_out``
     - Clock
     - Flops per chain
   * - 16 in the partition
     - bits 18:3
     - clk
     - [to fill: partition flops / 16, from synthesis]
   * - 2 in the strip
     - bits 1:0
     - clk
     - [to fill: from synthesis]
   * - 1 in the strip
     - bit 2
     - pclk
     - [to fill: from synthesis]

A shift at 100 MHz takes 10 ns per flop of the longest chain.

MBIST tests all nine macros in parallel at 1 GHz with March C- (up w0, up r0
w1, up r1 w0, down r0 w1, down r1 w0, up r0). The 0 word is 0x5555... and the 1
word its inverse, so neighbouring bit lines always differ. One operation a
cycle over 256 words gives 10 x 256 = 2,560 cycles of operations, and a run
takes [to fill: cycles from start to done, counted on the RTL]. Software
starts it by writing 1 to MBIST_CTRL.start, and the start is accepted only
while the engine is idle. While it runs, ``mse_mbist`` owns every macro
through the wrappers' BIST side. Its result stays in
STATUS until the next start or partition reset, and the contents of both
windows are undefined afterwards. Every stream writes each line before it reads
it, so no window needs clearing.

The kit's fakeram simulation models OR a write into the old word and keep
their contents through a power-off, which breaks both the four-state and the
MBIST simulations. We use our own models of both macros, in which a write
replaces the word and the array goes unknown while the rail is off, as the
macro models in every simulation.

Floorplan
=========

The die is a 3:2 rectangle with its long edge south, sized for 48% utilization,
where utilization counts the standard cells of both levels and the macros over
the core area. The first estimate gives about 9,700 um² of cells (the residues
included) and 11,938 um² of macros (eight 256x128 macros of 16.72 x 84 um and
one 256x64 of 16.72 x 42 um). The core area is then

    (9,700 + 11,938) / 0.48 = 45,080 um²,

and a 3:2 rectangle of that area is sqrt(45,080 / 1.5) = 173 um tall and about
260 um wide. The size is redone from the synthesized cell area ([to fill: from
synthesis]).

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Size
     - Derivation
   * - Die
     - 260 x 173 um
     - 45,080 um² at 3:2
   * - Strip (``mse_top``)
     - 260 x 15 um
     - south edge, about 55 rows of 0.27 um
   * - Channel
     - 260 x 5 um
     - between strip and partition
   * - Partition (``mse_core``)
     - 256 x 151 um
     - 2 um left at the west, east and north edges, 173 - 15 - 5 - 2 = 151
   * - Macro row
     - 256 x 84 um
     - north edge of the partition, the macros' height
   * - Logic band
     - 256 x 55 um
     - south edge of the partition
   * - Between row and band
     - 12 um
     - 151 - 84 - 55, macro halos and the buses leaving the macro pins

The strip's 3,900 um² carries about 5,000 cells, or 1,000 um², so it is about
a quarter full. That leaves room for the port nets to reach their flops and for
the strip's own grid. The partition's cells (about nine tenths of the
estimate, 8,700 um²) and the macros fill about 53% of its 38,656 um².

The nine macros take 9 x 16.72 = 150 um of the row. The four reorder macros
stand at the west and the five retry macros at the east, above the units that
use them. The macro pins are all on one side (on M4), so the macros stand in
facing pairs and each channel between a pair serves two pin edges. The logic
band holds the read side at the west, the realigner in the middle and the
sender and ack tracker at the east, each next to its ports.

All 1,040 ports lie on the south edge in the order of the *Migration stream
engine interface*, about one every 0.25 um, which is every fifth M5 track at
the 48 nm pitch. The read side is in the west half, the write side in the east
half, and APB, clocks, power and test in the middle. The partition's pins lie
on its own south edge in the same order, so most port nets run straight north
across the strip and the channel.

Signals use M1 to M7. One third of the M7 tracks is reserved for the DPU's
fabric buses that cross the block. They are vertical bands of 8 um in every
24 um, at the same die positions at both levels, kept free by routing
blockages. Each band holds 125 tracks at the 64 nm M7 pitch, and the die has
about eleven bands. Power uses M8 and M9 at the top.

Power grid and static drop
==========================

The partition's grid is its own and ends in M8 pins, which the top's straps
reach from M9. The strip has its own ``VDD`` grid. Bumps lie on a 50 um array.
The row nearest the south edge lies over the strip and alternates ``VDD`` and
``VSS``. The other rows alternate ``VDDM`` and ``VSS``. On the 260 x 173 um die
this gives five bumps a row and four rows (at about 8, 58, 108 and 158 um from
the south edge), so the strip is fed by one row of five bumps and the partition
by fifteen. Sign-off feeds each rail at its bumps, as points on the straps
under each pad.

The requirement allows 3% static drop per rail at 1.25 times the full-rate
workload with retransmits. Static drop is linear in current, so that is 3 /
1.25 = 2.4% at the workload's own power, which sign-off computes at the SS
corner (0.63 V). ``VDDM`` drops at both levels, so the 2.4% is shared out
between them.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Limit
     - Drop
     - At 0.63 V
   * - Requirement, 1.25 x workload
     - 3.0%
     - 18.9 mV
   * - At the workload's power
     - 2.4%
     - 15.1 mV
   * - ``mse_core``
     - 0.6%
     - 3.8 mV
   * - ``mse_top``
     - 1.8%
     - 11.3 mV

The top's 1.8% binds ``VDD`` as well, because sign-off applies a level's limit
to every net of it. That is tighter than the 2.4% that ``VDD`` needs, but the
strip's estimated drop from one bump row is below it.

The requirement counts 5 mW per 256x128 macro and 3 mW per 256x64 macro, 43 mW
in all. The fakeram Liberty already gives about 2.8 mW for each at 1 GHz, so
sign-off adds 2.2 mW to each 256x128 macro and 0.2 mW to the 256x64 macro.
These figures rest on the kit's abstract SRAM model and are estimates.
