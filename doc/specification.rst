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
standard cells with five streams (see Stream count) and nine SRAM macros.
Ports, registers and the timing of each interface are given in the *Migration
stream engine interface*. A derivative with twice the reorder window, for
sources that answer reads slowly, is described under Deep-window derivative.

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
output reads 0 while the rail is off. The clamp on the partition's scan outputs
opens with ``test_mode`` alone, because the chains end on flops without a reset
and would otherwise put unknown values on ``scan_out`` in functional mode. The strip's clock and reset are buffered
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
handshake. The chunker picks a stream round-robin and issues that stream's
next read once the issue slot, the lowest free tag and a read-request credit
are there. Completions come back out of order, two beats to a line, and are
written into the reorder window at the slot given by their tag and line index.
The reorder window drains in the order in which the reads were issued. The
realigner shifts each line to the destination offset, merges it with the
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
     - Holds each stream's source cursor, remaining length, function number
       and state in flops. Accepts or rejects descriptors and sends each
       accepted one to the realigner and the sender as a load event.
   * - ``mse_chunker``
     - Picks streams round-robin and issues tagged reads under request credits.
       Pushes reads and end markers into the drain order.
   * - ``mse_cpl_rx``
     - Takes completion beats, checks tag, line, status and parity, and joins
       the two beats of a line. Returns completion credits.
   * - ``mse_reorder``
     - Reorder window of four 256x128 macros. Drains lines in issue order and
       times out the oldest read.
   * - ``mse_realign``
     - Four-register pipeline with a 512-bit byte rotator, per-stream residue
       and CRC-32C per chunk.
   * - ``mse_sender``
     - Writes lines and metadata into the retry window and sends two beats per
       line under write credits. Retransmits go first.
   * - ``mse_ack_tracker``
     - Sequence numbers, ack scoreboard, base advance, NAK decode, ack
       timeout, retransmit queue and the stream done events.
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
     - 5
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

Stream count
------------

The requirement plans eight streams and lets trial synthesis set the count
between 4 and 12. We took the count whose total over both levels lies nearest
50,000 cells. The trials below ran at SS with a 1.0 ns clock.

.. list-table:: Trial synthesis at SS, 1.0 ns
   :header-rows: 1
   :widths: 16 28 28 28

   * - Streams
     - ``mse_core``
     - ``mse_top``
     - Both levels
   * - 4
     -
     -
     - about 48,000
   * - 5
     - 44,089
     - 6,097
     - 50,186
   * - 6
     -
     -
     - about 51,800
   * - 8
     - 48,897
     - 6,301
     - 55,198

Between the 5- and 8-stream trials a stream costs about 1,670 cells.

Rate and the two windows
========================

A 64-byte line is two 256-bit beats, so one line every two cycles fills a data
port. At 1 GHz that is 32 bytes a cycle, or 32 GB/s each way, which matches
eight lanes at 32 GT/s. Full rate is measured by the bench as
``read_rate_pct`` (completion bytes) and ``write_rate_pct`` (written bytes
counted by byte enable, retransmissions included). The target is 99 for each
on the sustained workload, which the release misses (Known deviations).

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
256 lines. MBIST owns all nine macros through the BIST side of their wrappers,
and only while it runs.

The sender makes its choice in the read slot (phase 0 after reset) with this
priority:

#. A queued retransmit, if a write credit is in hand. Its slot is read in the
   same cycle.
#. A new line from the realigner, if a write credit is in hand and fewer than
   256 lines are outstanding.
#. An end-of-stream token from the realigner, which needs neither.

A new line is taken and written into the retry window in the following write
slot. Either kind of line is loaded into the sender's line register at the end
of the write slot, so beat 0 of every line leaves the sender in phase 0 and
beat 1 in the next cycle, and lines can follow each other without a gap.

The rate falls for short streams, because each stream ends with a partial line
and a token. Simulated on the RTL, streams of 512 to 1,024 bytes give 0.481
lines a cycle, 2 to 4 KB give 0.495 and 8 to 16 KB give 0.4998. The sustained
workload, five streams of 32 to 34 KB at unaligned offsets that start and end
while it counts, with NAKs and a lost line, at a constant round trip, is
measured under Read round trip (``+test=workload`` in the whole sign-off
runs).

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
free tag that is not quarantined. The window opens the tag to the completion
receiver three cycles after the issue: the request reaches ``rreq_valid`` one
cycle after the tag is marked busy, and a beat reaches the receiver's lookup
two cycles after the port. The first line that the read can take therefore has
its beat 0 on the port in the request's cycle, and an earlier line finds the
tag not outstanding. A read of n lines holds the issue slot for
2n cycles, so full chunks leave one every 16 cycles, which is the port's rate.
Streams are served round-robin, so the chunks of different streams interleave
on both ports. The pick takes three stages and skips the streams already in
them, so when a stream becomes ready it can take its turn ahead of one that
was waiting. Between two reads of a waiting stream, every other stream issues
at most twice.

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

When a stream has issued its last read, or as soon as one of its reads fails,
the chunker pushes an end marker into the drain order. The marker uses no tag
and no read, and no read of the stream follows it.

Realignment and CRC
===================

The realigner moves every byte up by (dst - src) mod 64 within the line. This
shift is fixed per stream and stored at its load. A chunk's bytes rarely fill
whole destination lines, so the realigner keeps a residue of up to 63 bytes
for each stream and merges it into that stream's next chunk. Partial writes
therefore occur only at a stream's first line (starting at dst mod 64), at its
last write, and in the split case below. A full chunk gives eight destination
lines at any pair of offsets.

Take a stream whose source starts at line offset 0 and whose destination
starts at line offset 32. Its first chunk fills bytes 32 to 63 of the first
destination line and seven full lines, and leaves 32 bytes in the residue. The
stream's next chunk completes the residue's line, and so on. Without the
residue each chunk would give nine lines, 18 write cycles for 16 cycles of read
data, and both ports would fall to 89%.

The pipeline has four registers. The input register builds a 64-bit byte mask
from the line's first and last valid byte. Two rotate stages follow, by shift
bits 5:3 and then 2:0, and the last register is the merge step, which reads
and writes the stream's state and loads the output register. A line can leave
4 cycles after it is accepted at the earliest. Each merge step writes at most
one line and does one of these:

* merge: write the line if it is full, and keep the rest as residue.
* split: write the held bytes first (see below).
* flush, at an end marker: write what is held, marked last, then pass a token.
* drop: discard a poisoned line.

The state of a stream is 615 flops: the 504-bit residue, its start and fill,
the shift, the 58-bit line address, a pending chunk end with its CRC, and the
first and error flags. The residue data is not reset, and one cycle of reset
clears the rest.

Every write carries the contiguous bytes sd_start to sd_end of one destination
line, with the other bytes 0, and each stream's writes are in address order
without a gap. The last partial write goes out when the stream's end marker
arrives, unless the last line fills its destination line exactly.

Every chunk but a stream's last ends on a 512-byte source boundary, where the
last byte's offset in its source line is 63. Its offset in the destination
line is therefore

    K = (dst - src - 1) mod 64,

the same for every such chunk of a stream. The final chunk ends at the last
enabled byte of the stream's last write.

A destination line carries at most one chunk end. Two chunk ends can meet in
one line only at a stream's end, when the final chunk has at most 63 - K bytes
and so lands in the line that already holds the previous chunk's end. The
realigner then writes the held bytes first, ending at that chunk end, and the
final chunk's bytes as a second partial write of the same destination line.
The two writes have their own sequence numbers and disjoint byte ranges.

For example, a stream with src = 0x1_0000, dst = 0x2_000B and a length of 532
bytes has K = 10 and two chunks (512 and 20 bytes). It is written as ten
lines, followed by the token.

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

A descriptor must be loaded before its stream's first line reaches the
realigner, and only into an idle stream, which the stream table ensures.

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

The CRC is computed on whole source lines. In the input stage two XOR trees
give the data term of each 32-byte half line, with constant matrices that the
RTL computes at elaboration. The merge stage folds them into the chunk's state
once per line:

    state = (chunk's first line ? LEAD[head] : A^512 state) xor A^256 low xor high,

where A^n advances a CRC over n zero bits and LEAD[h] = A^(8(64 - h))
0xFFFFFFFF is a table of 64 constants that starts a chunk at byte h. Bytes
outside the chunk are 0 in the terms. A chunk that ends before byte 63 of its
source line, which only a stream's final chunk can do, has its trailing zero
bytes taken back out in three registered stages of two inverse steps each
(A^-8 and A^-16, A^-32 and A^-64, A^-128 and A^-256). Its CRC is ready three
cycles after the merge, and the end marker waits for it.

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
and the retransmit request carries all twelve. The sender keeps each stream's
function number and K from its load, and a stream stays busy until its last
line is retired, so both hold for every retransmission. The chunk end
position follows from the line. Every chunk end but the stream's last lies at
byte K of its line, and the last one is byte_end of the stream's last line.
The sender therefore sends ``wr_crc_pos`` as byte_end on a line marked last and
as K on any other line.

The full destination address is rebuilt from the sender's newest line address
for the stream and line_low. The window holds 256 lines, so a stream's
outstanding lines lie within 255 line addresses of its newest, and eight bits
tell them apart. For example, with a newest line address of 0x1_2305 and
line_low = 0xF0, the line is 0x1_2305 - ((0x05 - 0xF0) mod 256) = 0x1_2305 -
0x15 = 0x1_22F0.

Sequence numbers and acknowledgments
====================================

Each new line gets the next 12-bit sequence number, starting at 0 whenever the
partition leaves reset, which comes before every rise of the link states. Its
retry slot is the sequence number mod 256. A retransmission keeps the line's
number. The window base is the oldest unretired number. The ack tracker counts
the lines sent and not yet passed by the base, from 0 to 256, and a number is
outstanding when (seq - base) mod 4096 is below that count. A new line waits
while 256 lines are outstanding.

The ack tracker keeps one retired bit per slot, all set at reset. An
acknowledgment acts in the cycle in which it leaves the partition's input flop.
An ACK of an outstanding, unretired line sets its bit and cancels a queued
retransmit of it, and an acknowledgment retires one line only. Each cycle the
base moves over up to four consecutive retired lines, never past the last line
sent, and the slots that it passes are free for new lines. After an ACK in
cycle c the base has moved by cycle c + 2. Four lines a cycle let the base
catch up after a hole. When a retransmission fills the hole in front of 255
retired lines, the base passes them in 64 cycles, while new lines arrive only
every second cycle.

A NAK queues a retransmit only if its line is outstanding, unretired and not
already queued, and the queue of eight has room. A NAK that finds the queue
full is dropped, and the ack timeout recovers the line later. Retransmits leave
in queue order. An entry whose line is retired before it is sent keeps its
place and is dropped when it reaches the head.

The ack timer counts while lines are outstanding and restarts when the base
moves, when the window is empty and at every expiry. At ACK_TIMEOUT x 16
cycles it queues the base line, unless that line is retired, already queued,
retired by an ACK in that same cycle, or the queue is full. While a NAK is
being queued the expiry waits one cycle, because both use the queue's one
write port. The timeout windows and the outcome of every collision on one
sequence number are given in the *Migration stream engine interface*, sections
Acknowledgment timing and Requests that meet.

Stream lifecycle
================

A stream is idle until a descriptor is accepted for it, and then busy. It
issues its reads as described under Chunking, and its end marker follows them
through the drain order. When the marker leaves the reorder window the
realigner flushes the stream's residue and passes a token. The sender takes the
token in a read slot, and the ack tracker records the stream's done point as
the newest sequence number sent by then. The stream is done once (done point -
base) mod 4096 is at least the count of outstanding lines, that is once the
base has passed the done point, or at once if nothing is outstanding. At most
one stream is reported done per cycle, the lowest number first, with the error
flag that its token carried. The stream then goes idle and its done or error
event is sent to IRQ_STATUS.

A stream is therefore busy until its last line is retired. A descriptor for a
busy stream is rejected and never merged. The rule keeps a retransmission of an old line from
rebuilding its address and function from a new descriptor. The other reject
cases are listed in the *Migration stream engine interface*, section
Descriptor registers.

Read failures
=============

A read fails on a completion line with a nonzero status or a byte parity
mismatch on either beat, or on its timeout. Only its own stream is affected.

A read is complete only when every line that it touches has arrived, whatever
their status, or when a line of status 3 has ended it. A failed line is still
written into the window, and a read that failed on a line of status 1 or 2, or
on parity, waits for its other lines, so that no late line can land in a tag
that has been issued again. Lines drain as soon as they are filled, in issue
order, and the tag is freed when the drain takes the read's last line.

A line of status 3 ends its read: the far side sends no more lines of it. The
window marks the read's tag as ended in the cycle in which it writes that
line, and from then on takes every line of the read as filled and failed, so
the drain passes the missing lines as poisoned without reading the window. The
completion receiver drops every later line of an ended tag as a line already
filled (protocol error, credit returned), also in the cycle or two in which
the status-3 line is accepted but not yet written. The drop is a check only:
once the drain has freed the tag, nothing in the engine tells a late line of
the ended read from a line of the tag's next read, so the far side puts no line
of a read on the port after its status-3 line (*Migration stream engine
interface*, section Completion timing). The mark clears when the tag is issued
again and at the partition's reset. A status-3 line that the receiver drops (a
duplicate index, a line outside the read, a quarantined or idle tag) ends
nothing. The *Migration stream engine interface*, section Requests that meet,
gives each case.

* The failed read's lines that drain after the failure is known leave as
  poisoned lines without data. Lines that drained before leave as data.
* The stream issues no more reads. Its reads already issued are discarded when
  they drain, but each still waits for its lines, its status-3 line or its
  timeout before its tag is freed.
* The realigner puts the stream in error at the first poisoned line and drops
  the stream's later lines. At the end marker it writes the held bytes, without
  the last flag, if they end a chunk, so that chunk's end and CRC go out, and discards
  them otherwise. The writes already made stand, and the token that follows
  carries the error flag.
* The stream goes idle with its error bit set once its last written line is
  retired. Other streams go on.

The destination of a failed stream thus holds a prefix of its bytes, of
undefined length, and the stream must be run again.

The read timer runs from the read's issue in 16-cycle ticks, and is checked
only while the read is the oldest in the drain order and waits for a line, so a
stalled realigner never times a read out. A timed-out tag stays quarantined,
as the *Migration stream engine interface* gives in section Completion timing.
Each quarantined tag lowers the number of reads in flight by one, and if all 32
are quarantined the busy streams stay busy until reset.

The timer's ticks come from a divider in ``mse_reorder`` that starts with the
partition's reset. Number the clk cycles from cycle 0, the first in which the
partition is out of reset, which ends at edge E58 of the power-up sequence
(Power sequence). The tick count then steps at the end of every cycle 16k + 15.
A read whose request is on ``rreq_valid`` in cycle r takes the count of cycle
r - 2, s = floor((r - 2) / 16), as its stamp. If it is the oldest read and
still waits for a line, it fails in cycle 16 (s + T) + 3, the first write slot
after its age has reached T = READ_TIMEOUT ticks and passed the two registers
of the age compare. A line of the read whose beat 0 is on the completion port
by cycle 16 (s + T) - 3 still counts, and the read completes. A line one cycle
later is written into the window too late, and the read fails. A status-3 line
of the oldest read meets the timeout by the same rule: by cycle 16 (s + T) - 3
it ends the read with no timeout, and one cycle later the read times out and
its tag is quarantined. A read that is not the oldest is not timed, so its
status-3 line ends it whenever it comes.

For example, with T = 4, a read whose request is in cycle 242 has s = 15 and
fails in cycle 307 (65 cycles after the request) unless its line started by
cycle 301. A request in cycle 253 has s = 15 as well and fails in the same
cycle, 54 cycles after it. With the far side idle at power-up, the link states
rise at the pins at E65, and the bench sees them high first in cycle 8. The
bench derives cycle 0 from that and holds every read timeout of
``+test=timeout`` to its exact cycle, at each of the 16 phases of the tick,
with the line on the port in the last cycle that beats the timeout and in the
cycle after.

Protocol models
===============

The write link's replay rules, the ack tracker's pipeline, the life of a
read tag and the crossings of ``mse_cdc`` are model-checked in Murphi. ``make
model`` runs the four with the Rumur model checker, outside CI. All four run
without error at the sizes below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Model
     - Size
     - States
     - Run time
   * - ``mse_link``
     - 4 sequence numbers, window of 2, 6 lines, 2 messages each way on the
       link, retransmit queue of 1
     - 32,746
     - about 1 s
   * - ``mse_ack_pipeline``
     - window of 3, 12 sequence numbers, base advance up to 2, queue of 2,
       2 streams, line addresses mod 6
     - 749,910 (22.9 million rules fired)
     - about 190 s on 4 threads
   * - ``mse_read_tag``
     - 2 tags, reads of 2 lines, 4 reads, 1 stray line from the far side
     - 2,744,304 (8.7 million rules fired)
     - about 120 s on 4 threads sharing 2 cores
   * - ``mse_cdc``
     - 2 streams, 2 descriptors, one ``rst_n``, one ``presetn`` and one
       power-down per run
     - 2,399,659 (5.4 million rules fired)
     - 144 s on 2 threads

``mse_link`` models the messages. The sender sends new lines and
retransmits, takes acknowledgments and runs the timeout, and the far side
writes a line and returns an ACK or a NAK. The link may lose, duplicate or
reorder every message. An acknowledgment that names an outstanding line but
was sent for an older line with the same number is an error. The model checks
that the window holds at most its size, that each slot holds its own
outstanding line, that every retired line was delivered, that a queued
retransmit is live, and that every line is retired in the end. Without the
timeout the last check fails, because a lost line is never recovered.

``mse_ack_pipeline`` models the ack tracker and the sender's retransmit path
cycle by cycle, one rule firing per clock, with the retired bits, the queue,
the line register and the done points, and with the RTL's register names. It
checks the window count, that free slots read as retired, slot ownership, that
every live queue entry is outstanding and unretired, the queue pointers, the
done points, and that window and queue drain. Five of six mutants of the
pipeline were caught, and the sixth is equivalent to the design. The model
leaves out the timer's exact count (an expiry may come in any cycle), the
credits (a free choice in each read slot), acknowledgments outside the window
other than one of the line just below it, a second partial write of one line
address, the link state and reset, acknowledgments of a bad kind, and the line
register once its load has been checked.

``mse_read_tag`` models the completion receiver and the reorder window in the
same way: the lookup on beat 0, the line register and its write slot, the
filled bits, each tag's busy, failed, ended and quarantine marks, the drain's
probe, and the release and issue of tags. Its issue of a tag stands for the
cycle in which the window opens the tag to the receiver (section Chunking). Every read touches both lines, so a
line of one read always falls inside the tag's next read. The far side sends
each line of a read once, in any order and after any delay, with status 0, a
failing status or status 3, and nothing after the status-3 line. Beyond these
rules it may send one stray line, a duplicate or a line after the status-3
line, until the tag is issued again. The timer may expire at any write slot in
which the head read waits, and a freed tag may be issued again in the next
cycle, two cycles sooner than the chunker can. The model checks that no line
is written into the window after its tag has been issued again, that a stray
line is never taken, and that a line within the rules is always taken unless
its tag is quarantined. It also checks that lines drain in issue order and
leave as data only if they arrived with status 0, that a read whose status-3
line was written two cycles before the drain looks at it is not timed out, and
that from every state all reads can still drain or every tag end quarantined.
It leaves out streams, end markers and discards, the settle count before a
timeout, credits, broken beat pairs and lines outside a read. Of twelve mutants
of the receiver, the window and the drain, eleven were caught. The twelfth pops
the drain order while the head waits, which changes nothing with two tags and
no end markers.

The model finds no error in the patched RTL. Two switches each take out one
of the receiver's drops for an ended read. Without the check of a status-3
line that waits for its write slot (``PENDING_END_RULE``), a line of the same
tag whose beat 0 follows the status-3 line's beat 1 at once is taken. Without
the drop of lines for an ended tag (``ENDED_DROP_RULE``), a line 2 cycles
after that beat is taken, and a line that comes in the cycle in which the
drain frees the tag is written into the tag's next read if the tag is issued
again in the next cycle. The chunker issues a freed tag 3 cycles after the
release at the earliest, and such a line is written 2 cycles after it, so in
the RTL the drop only adds the protocol error, as Read failures says. The
model still passes with the issue 2 cycles after the release, because an issue
and a write in the same cycle leave the slot empty. Both counterexamples are
cases of ``+test=end_late``, which sends a data line in the cycle after the
status-3 line and one 8 cycles after it. The bench does not choose the
write-slot phase of the status-3 line, and sends no line in the cycles between
those two.

``mse_cdc`` models the command and event handshakes of functional ECO 3
register by register, with the RTL's names, and release 1.4's logic beside it
under a constant. Each rule is one edge of one clock, every synchronizer is
two flops, and the clocks interleave freely, except that at least two clk
edges fall between two pclk edges. With one, ``presetn`` can clear the held
stream number while a take is due, and both logics load a torn command. The
specified ratios (10 and 12) leave far more. ``rst_n`` and ``presetn`` are
taken at their synchronizers' outputs and assert between any two edges,
alone or together, for at least 2 clk edges and 4 pclk edges (plus 3 clk
edges). A power-down drops the link with the abort pulse and closes the
clamps 3 edges later, and the link rises at least 2 clk edges after the
controller leaves reset (ECO 3 needs one, and the RTL takes more than 60).
The partition answers a load 1 or 2 edges after it samples it, accepts only
an idle stream, may reject any load and ends a busy stream at any edge with
done or error. Software issues DESC_GO for stream 0 or 1 whenever
desc_pending is low.

Each accepted descriptor gets exactly one outcome, fixed by the first of: a
take with the link down (rejected), the partition's reject (rejected), the
stream's end (done or error), and the first edge of ``rst_n`` or of a
power-down, which gives a running descriptor its stream's error, a load behind
a running descriptor of the same stream rejected, and any other load its
stream's error. A report pulse may stand for several outcomes of its bit, but
must be owed by at least one. Outcomes decided while ``presetn`` holds the
handshakes, or at the first clk edge after it rises, may be lost. The model's
``presetn`` is the register block's synchronized reset, which ends at the
second rising pclk edge at which the ``presetn`` port is high. The model
checks, when the crossings are at rest, that every outcome was reported and
every command taken once, that no report is owed by nothing, that no command
is loaded torn, and that the crossings can always return to rest. It leaves
out MBIST, ``mbist_done``, ``protocol_error``, the status and timeout paths,
stream numbers of ``STREAMS`` or more, test mode, and a reset taken by flops
one edge apart, which ``make check-eco3-reset-split`` covers instead.

``make check-model-cdc-fails`` runs three copies that must each fail their
check. Release 1.4's logic loses a done event queued behind the previous end's
handshake when ``rst_n`` falls before pclk has seen the stream's end (the
stream sets neither bit), and reports rejected alone for a load the partition
had taken when ``rst_n`` falls before pclk sampled it. ECO 3's logic without
the reject behind a running stream leaves the second descriptor without a
report. The first two are the cases that ``+test=reset_clk``,
``+test=reset_done`` and ``+test=reset_sweep`` fail on release 1.4 (``make
check-eco3-bench-fails``).

The models found two hazards, which became rules.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Hazard
     - Counterexample
     - Rule
   * - Sequence lifetime
     - Lines 0 and 1 are sent and ACKed, and the link duplicates ACK(0). One
       ACK(0) is taken and the base reaches 2. Lines 2 and 3 are sent, 2 is
       ACKed and the base reaches 3. Line 4 goes out with sequence number 0,
       and the old copy of ACK(0) retires it before it is delivered.
     - After a line's last copy the sender sends at least 3,840 new lines
       (4,096 - 256, or 7,680 cycles) before it uses the number again. The
       far side must therefore bound the time a message stays on the link
       below that, as the *Migration stream engine interface* states in
       section Acknowledgment timing.
   * - Timeout and ACK race
     - The ack timer expires on the base line in the cycle in which an ACK of
       that line is decoded. The retired bit is not yet set, so the timeout
       queues a retired line, and once the slot is reused it would send new
       data under the old number.
     - The timeout does not queue a line that an ACK retires in the same
       cycle.

Each counterexample, and the ACK and NAK orders that the models settle, is a
case for the bench run ``+test=protocol``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case at the ports
     - In ``+test=protocol``
   * - An ACK repeated after the base has passed its line is ignored
     - not yet
   * - One line outstanding and no answer, and its ACK timed to meet the
       timer's expiry (*Migration stream engine interface*, section
       Acknowledgment timing), gives no retransmission
     - not yet
   * - A NAK after the ACK gives no retransmission
     - yes
   * - Credits withheld, a NAK, then the ACK, then a credit gives no
       retransmission
     - not yet (the bench sends the ACK one cycle after the NAK with credits
       in hand, and allows one retransmission)
   * - A new line waits while 256 lines are outstanding
     - yes
   * - The base never passes the last line sent
     - by an assertion in the ack tracker

Latency budgets
===============

Read round trip
---------------

The reorder window holds 512 ns of traffic. The engine's own stages also hold
window lines, so no 256-line window can keep full rate with a port-to-port
round trip just under 512 ns. We therefore read the requirement's round trip
as the time a read holds its window lines, from the chunker's issue to the
reissue of its tag. Thirty-two tags at one read every 16 cycles give each tag
32 x 16 = 512 cycles, so full rate holds while that time is at most 512
cycles.

The time splits into the engine's share E and the port-to-port round trip P,
from the cycle the request is on ``rreq_valid`` to the cycle of the last beat
of the read's last line on ``cpl_valid``. The engine's stages, counted on the
RTL, are below.

.. list-table:: Engine share of the read round trip
   :header-rows: 1
   :widths: 50 30 20

   * - Stage
     - Unit
     - Cycles
   * - Issue into the request register
     - ``mse_chunker``
     - 1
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
   * - Line register and window write
     - ``mse_cpl_rx``, ``mse_reorder``
     - 1
   * - Wait for the write slot
     - ``mse_reorder``
     - 0 or 1
   * - Filled bit seen by the drain
     - ``mse_reorder``
     - 1
   * - Drain decision on the last line, which frees the tag
     - ``mse_reorder``
     - 1
   * - Free tag seen by the chunker
     - ``mse_chunker``
     - 1
   * - Reissue of the tag
     - ``mse_chunker``
     - 1
   * - Total E
     -
     - 10 or 11

Full rate holds while E + P <= 512 cycles, which leaves the switch a
port-to-port round trip of 502 cycles. Beyond that the read rate is about
512 / (E + P). Where a read's lines come in any order, the drain takes them in
index order, so the tag is freed only when the drain has passed the read's last
line by index, and full rate holds to 485 cycles. The rates below were
simulated on the RTL (``make midstream-rate-table``): at a constant round trip,
every read's last beat exactly P cycles after its request, with the streams
loaded once and long enough that every read counted is a whole block, over
20,000 cycles without NAKs. The shuffled rows come from the far side of the
directed tests, which sends each line by a deadline drawn up to 64 cycles
before its read's bound, so that reads also end out of order; its round trip
is at most P.

.. list-table:: Read rate against the port-to-port round trip
   :header-rows: 1
   :widths: 34 33 33

   * - Completions
     - Round trip (cycles)
     - Read rate
   * - In order
     - 502
     - 100%
   * - In order
     - 503
     - 99.6%
   * - In order
     - 516
     - 97.3%
   * - A read's lines in any order
     - 485
     - 100%
   * - A read's lines in any order
     - 492
     - 99.4%
   * - A read's lines in any order
     - 502
     - 97.6%
   * - Shuffled
     - 490
     - 99.8%
   * - Shuffled
     - 497
     - 98.9%
   * - Shuffled
     - 502
     - 98.2%

These rates count reads of 512 bytes, in the middle of long streams. A stream
at an unaligned source offset starts with a read up to the next 512-byte
boundary and ends with a short read, and each holds a tag and its eight window
lines for the whole round trip, as a full read does. The write side also loses
a little at each stream's end, to its partial last line and its token. The
sustained workload (``+test=workload``) keeps five streams of 32 to 34 KB going,
each loaded again as soon as it ends, so that streams start and end inside its
20,000-cycle count. Its far side answers at a constant round trip P: the last
beat of every read is on the port exactly P cycles after its request, the
read's lines back to back before it, and a later read's lines that would
collide with an earlier read's go earlier, so that no read ends after P.
Request and write credits come back 1 to 6 cycles after use, ACKs 50 to 150
cycles after their line and NAKs 5 to 30.

``make sustained-rate-table`` runs 40 such workloads (seeds 1 to 40) at each
round trip of a grid, 340 to 490 cycles here, and gives for each rate the
lowest, the mean and the standard deviation. A round trip keeps 99% with a
margin where the lowest of the 40 and the mean less four standard deviations
both reach 99% each way, so that a workload not measured keeps it too. The
bounds below are the longest round trips of the grid up to which that holds.
``make check-sustained-figures`` runs 20 further workloads (seeds 2001 to 2020)
at each figure of this table, of the next and of the derivative's bounds, and
every one must meet it. Four standard deviations rather than three, because
the rates fall further below their mean than above it.

.. list-table:: Longest round trip with 99% sustained, each way
   :header-rows: 1
   :widths: 40 30 30

   * - A read's lines
     - Without NAKs or losses
     - With the workload's NAKs and lost line
   * - In order
     - 470
     - none
   * - In any order
     - 470
     - none

Without NAKs some workloads fall below 99% between 470 and 480 cycles. With
the workload's NAKs, one line in 300 and a lost acknowledgment, the write rate
is about 99.2% at every round trip up to 470 cycles (the lowest of the 40
workloads 99.05%), less than four standard deviations above 99%, so no round
trip keeps 99% each way with the margin. The read rate alone keeps it at 340
cycles, the grid's shortest, and not at 380. The lowest rates that the margin gives (the mean less four standard
deviations, rounded down) are these:

.. list-table:: Lowest sustained rate at a round trip
   :header-rows: 1
   :widths: 16 14 18 16 18 18

   * - Block
     - Round trip (cycles)
     - A read's lines
     - NAKs and lost line
     - Read rate
     - Write rate
   * - Released
     - 340
     - In any order
     - With
     - 99.1%
     - 98.8%
   * - Released
     - 470
     - In order
     - With
     - 98.5%
     - 98.8%
   * - Released
     - 470
     - In any order
     - With
     - 98.4%
     - 98.8%
   * - Released
     - 490
     - In any order
     - With
     - 97.4%
     - 97.7%
   * - Derivative
     - 900
     - In order
     - With
     - 99.0%
     - 98.9%
   * - Derivative
     - 900
     - In any order
     - With
     - 98.9%
     - 98.9%
   * - Derivative
     - 980
     - In any order
     - With
     - 97.9%
     - 98.2%

At the workload's 490 cycles, with a read's lines in any order, the 40
workloads give 97.76% to 98.23% read (mean 97.98%) and 98.09% to 98.58% write
(mean 98.30%), below the 99% target (Known deviations). Sign-off's workload,
seed 1, gives 97.94% and 98.27%. The bench reports the mid-stream rate at 511
cycles as well (``+test=rate511``).

Credit loops
------------

Each credited interface keeps full rate while a credit goes round in the time
that its credits carry. The engine's share of each loop was counted on the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - Loop
     - Engine share
     - Credits
     - Full rate while
   * - Read requests
     - 6 cycles from ``rreq_credit`` to ``rreq_valid``
     - n, granted by the far side
     - 6 + the far side's time from a request to its credit <= 16n
   * - Completions
     - 5 cycles from a line's second beat to ``cpl_credit``
     - 8
     - the far side sends a line's first beat within 10 cycles of a credit
   * - Writes
     - 7 or 8 cycles from ``wr_credit`` to the first beat on ``wr_valid``
     - n, granted by the far side
     - 8 + the far side's time from a first beat to its credit <= 2n
   * - Retry window
     - 3 cycles from the window write to the first beat, and up to 6 from the
       ACK on the ack port to the window write that reuses the slot
     - 256 lines
     - the far side returns each ACK within 503 cycles of the line's first
       beat

NAK to first retransmitted beat
-------------------------------

From a NAK on the ack port to the first beat of the retransmitted line on the
write port we allow 8 cycles without contention (no other retransmit queued
and a write credit in hand). A line already being sent does not delay it,
because the line register is loaded as the previous line's second beat
leaves. The base advance takes one cycle by construction and has no spare
stage, and an assertion in the ack tracker checks it. The stages below were counted on the
RTL.

.. list-table:: NAK to beat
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
   * - NAK decode, scoreboard and queue push
     - ``mse_ack_tracker``
     - 1
   * - Wait for the read slot
     - ``mse_sender``
     - 0 or 1
   * - Retry window read
     - ``mse_sender``
     - 1
   * - Line register loaded from the macro outputs
     - ``mse_sender``
     - 1
   * - Partition output flop
     - ``mse_core`` edge
     - 1
   * - Write boundary flop
     - ``mse_port_regs``
     - 1
   * - Total
     -
     - 7 or 8

The worst case, 8 cycles, is a NAK that reaches the ack tracker in a
read-slot cycle.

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
pclk flops at the start and held there until the clk side has taken them.
Each event crosses back to pclk by a four-phase handshake of its own. The clk
halves of both handshakes are reset by ``presetn`` through a clk synchronizer
and not by ``rst_n``, so that what they hold outlives a core reset (Reports
across a reset). The
timeouts cross through a synchronizer, and the clk side takes a value only
after two equal samples, so a change never reaches the partition torn. Status
levels and the power manager's asynchronous inputs cross through two-flop
synchronizers.

``rst_n`` (clk) and ``presetn`` (pclk) are each asserted asynchronously and
released through a two-flop synchronizer in the strip. These are the only flops
with an asynchronous reset pin. All other logic uses synchronous resets taken
from the synchronizer outputs, because ASAP7's scan flops have no reset pin.
The partition gets its reset ``core_rst_n`` from the power controller,
registered at the partition edge and once more inside. At power-on both resets
must be asserted together, with ``test_mode`` already at its level, and
``presetn`` must still be asserted at the first rising edge of clk, after
which clk keeps running. The clk halves of the handshakes take their reset
only from ``presetn``, through a two-flop clk synchronizer without a reset.
The first clk edge loads the asserted reset into it, and the synchronizer
holds its output low for the two edges after, which reset the handshake flops
whatever ``presetn`` does then. A ``presetn`` released before clk starts would
leave the event handshakes, and through them IRQ_STATUS and ``irq``, unknown.
An earlier issue of this section asked for 3 clk cycles, which is more than
the logic needs. The power-on check on the routed netlists (``make
check-power-on``) releases ``presetn`` just after the first clk edge and
passes, and its planted run, with ``presetn`` released 30 ns before clk
starts, fails on those flops.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 32 clk cycles, clk running
     - Every clk flop of the strip is reset, except the clk halves of the
       handshakes and the report flops, and the power controller goes to
       its off state, which clamps the partition, gates its clock and holds
       its reset. The link states fall, and all streams, reads and unretired
       lines are lost. Each stream that was busy or had a load on its way
       reports an error, and events set before the reset are still
       reported. The APB registers keep their values. After the release the power controller
       powers the partition up as in Power sequence, if ``pwr_good`` is high
       and ``pwr_off_req`` low, and the partition gets its 32-cycle reset
       there.
   * - ``presetn`` alone
     - 4 pclk cycles, pclk running
     - The APB registers and both halves of the handshakes go to their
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
margin, and give the clk halves, through their own synchronizer, many clk
edges. For ``rst_n``, every clk flop of the strip takes the synchronizer's
output directly and is reset at the first clk edge. The report flops see it
through a two-flop clk synchronizer and set their events at the next edge, so
the strip needs three clk edges of the reset. The minimum stays at 32 cycles,
at both clock grades. With ``pwr_good`` high and the far side idle, the link
states rise at the pins at the 67th clk edge after ``rst_n`` rises: the
synchronizer releases at the second edge, the third is E1 of the power-up
(Power sequence), and the states rise at E65. The partition's reset tree is 2 cycles (counted on the
RTL) and takes no share of it, because the power-up sequence that follows
holds ``core_rst_n`` for 32 cycles with the clock running. A descriptor
transfer caught by either reset is loaded whole or not at all, as listed in
the *Migration stream engine interface*, section Resets at the ports.

Reports across a reset
----------------------

Every descriptor that DESC_GO accepts must end in exactly one report:
rejected, or its stream's done or error. The reports are made on the clk
side, in flops that ``rst_n`` does not clear, and cross to pclk on the event
handshakes, which ``rst_n`` does not clear either.

For each stream the clk side keeps two flags. A load is in flight from the
cycle the clk side takes the descriptor until the partition shows the stream
busy or rejects the descriptor, and the stream is then owed a report until it
ends with done or error. An MBIST start has one flag of its own, in flight
until the run starts or is rejected. The partition's outputs count only while
``rail_on``, the flop behind the clamps, is high. The flops that ``rst_n``
clears may take an asynchronous assertion one edge apart, and without this
rule a stream whose busy fell at the clamp before ``busy_q`` was cleared would
report done.

``rst_n`` reaches these flags through a two-flop clk synchronizer. When it
arrives, or when a power-down lowers the link states, every stream with a
flag set reports an error and an MBIST start in flight reports rejected, and
the flags clear. A load in flight to a stream that is still running
would have been rejected, so it reports rejected beside the stream's error. A
reject that the partition returns for a command already
reported this way, before the clamps close, is not reported again. A command
that is still requested when ``rst_n`` comes is taken once, during the reset
or after it, and refused because the link states are low. A descriptor for a
stream number of ``STREAMS`` or more is refused at the take as well, so every
load that reaches the partition has a stream to report on.

.. list-table:: Reports of a command cut by a reset or a power-down
   :header-rows: 1
   :widths: 44 56

   * - Cut
     - Report
   * - ``rst_n`` before the clk side takes the command
     - Rejected
   * - ``rst_n`` after the take, before the partition rejects it
     - The stream's error. If the stream was still running, the load would
       have been rejected, so rejected is set as well
   * - ``rst_n`` after the partition rejected it, or after the stream ended
     - That report alone (rejected, done or error)
   * - Power-down with the load in flight or the stream running
     - As for ``rst_n`` after the take
   * - ``rst_n`` or a power-down with an MBIST start in flight
     - Rejected
   * - An MBIST run that has started
     - None. STATUS.mbist_busy falls and no MBIST bit is set
   * - ``presetn``
     - Loaded whole or not at all. Reports set while the handshakes are in
       reset are lost
   * - Both resets
     - Neither loaded nor reported, if ``presetn`` reaches the clk halves
       no later than ``rst_n`` reaches the flags. Otherwise the streams cut
       by ``rst_n`` may report their errors

The bits belong to streams, so two ends of one stream before software clears
its bit show as one bit. This design is functional ECO 3. Releases up to 1.4
made the abort reports on the pclk side, from a view of ``rst_n`` and of the
streams' busy bits, and could lose a report at the edges of that view.

Link states
===========

Each data interface has a link-state output from a strip flop (``rreq_up``,
``cpl_up``, ``wr_up``, ``ack_up``). In this design the four move together. The
far side sends nothing and drops its credits while a state is low, and the
boundary flops mask every valid and credit bit with the link state in both
directions. No port therefore accepts a transfer while the logic behind it is
in reset.

The states fall at the first clk edge of ``rst_n``, and as the first step of a
power-down. They rise when both of these hold:

* the partition is out of reset and its clamps are off, and
* the boundary flops have seen ``cpl_idle`` and ``ack_idle`` both high in 2
  consecutive cycles since the states fell.

A fall of the link states can cut a completion line between its beats. The
completion receiver sees each beat two cycles after the port, through the
boundary flop and its own input register, and it judges a first beat in the
cycle after it: a first beat without its second sets ``protocol_error`` only if
the core's registered ``link_up`` (``link_up_q``) is still high in that cycle.
A power-down lowers ``link_up_q`` in the cycle in which the pins show the
states low, so the line whose beat 0 is on the port three cycles before the
fall loses its beat 1 without a flag (since release 1.3; release 1.2 set
``protocol_error`` there). ``rst_n`` stops the partition's clock and lowers
``rail_on`` at its first edge, after which the strip takes no event from the
partition, so no protocol error that it cuts is reported.

The idle inputs tell that the far side has no completion or acknowledgment for
this engine in flight. Waiting for them keeps a completion or ACK sent before a
short reset from reaching the restarted engine. When the idles come last, the
link states rise 5 cycles after both are high. When the states rise, the core
sees ``link_up`` (registered), advertises its eight completion credits, and
the far side grants request and write credits again. Request and write credit
counters are held at 0 while ``link_up`` is low.

Power sequence
==============

``mse_pwr_ctrl`` runs on clk in the strip. Its off state has the clamps on
(partition outputs 0), the partition clock gated, ``core_rst_n`` asserted and
the link states low. Reset puts it there. It powers the partition up once
``pwr_good`` is high and ``pwr_off_req`` low, both seen through their
synchronizers, and takes the steps below one after the other with fixed
waits. A request takes it down by the same steps in reverse, from whatever
step it has reached. A fall of ``pwr_good`` without a request does the same,
but ends without ``pwr_off_ack``.

The table counts clk edges from E1, the first edge that samples the new level
of ``pwr_off_req`` or ``pwr_good``. The whole sequence can come one edge later
because of the synchronizer. Edges marked at the pins are those at which the
boundary flops change, one after the controller.

.. list-table:: Power sequence, counted on the RTL
   :header-rows: 1
   :widths: 14 14 72

   * - Sequence
     - Edge
     - Action
   * - Down
     - E4
     - Link states fall at the pins, partition still running
   * -
     - E7
     - Clamps on
   * -
     - E11
     - ``core_rst_n`` asserted, clock running
   * -
     - E27
     - Partition clock gated
   * -
     - E31
     - Off state. ``pwr_off_ack`` rises if ``pwr_off_req`` is still high, and
       ``VDDM`` may then be switched off
   * - Up
     - E19
     - Partition clock enabled, ``core_rst_n`` held, clamps on
   * -
     - E51
     - Clamps off, ``core_rst_n`` still held
   * -
     - E55
     - ``core_rst_n`` released, link states low
   * -
     - E65 at the earliest
     - Link states rise at the pins, after the idle handshake (Link states)

``pwr_off_ack`` falls at E3 after ``pwr_off_req`` falls. Streams busy when the
link states fall are aborted and report errors. The partition's reset is held
with the clock running for 16 cycles on the way down and 32 on the way up, so
its reset tree must take fewer than 16 cycles.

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
resets. Each chain stays in one power domain and on one clock, so no chain
needs a lockup latch. The chains are stitched in the layout, by position from
west to east in ``scan_in`` order, with the flops of one clock gate kept
together.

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
     - 831 (15 chains) and 829 (``scan_in[18]``), 13,294 in all
   * - 2 in the strip
     - bits 1:0
     - clk
     - 658 and 657
   * - 1 in the strip
     - bit 2
     - pclk
     - 497

A shift at 100 MHz takes 10 ns per flop of the longest chain, so a full load
takes 8.31 us. During the whole test ``test_mode`` stays high and both clocks
run at 100 MHz in phase. A capture pulses both, so hold is met between them in
shift: ``pclk``'s tree takes a delay at its root that brings it within about
12 ps of ``clk``'s at FF, and the crossings that still miss take delay cells
right after their launching ``pclk`` flop. ``scan_en`` must stay low whenever ``test_mode`` is
low, which the timing of ``scan_en`` outside shift relies on. The ASAP7 scan
flop has only an inverted output, so a chain may invert from ``scan_in`` to
``scan_out``. The polarity follows the layout and is traced from the routed
netlist by the scan check. The four flops of the two reset synchronizers have an
asynchronous reset and are not scanned. The macros are not scanned either, so a
pattern that captures their outputs needs them written first or their outputs
masked.

MBIST tests all nine macros in parallel at 1 GHz with March C- (up w0, up r0
w1, up r1 w0, down r0 w1, down r1 w0, up r0). The 0 word is 0x5555... and the 1
word 0xAAAA..., so neighbouring bit lines always differ. One operation a cycle
over 256 words gives 10 x 256 = 2,560 operations, and done rises 2,563 cycles
after the edge that accepts the start (counted on the RTL). Software starts it
by writing 1 to MBIST_CTRL.start, and the start is accepted only while the
engine is idle and no run is going. While it runs, ``mse_mbist`` owns every
macro through the wrappers' BIST side. Its done and fail bits stay set until
the next accepted start or partition reset, and the contents of both windows
are undefined afterwards. Every stream writes each line before it reads it, so
no window needs clearing.

The kit's fakeram simulation models OR a write into the old word and keep
their contents through a power-off, which breaks both the four-state and the
MBIST simulations. We use our own models of both macros as the macro models in
every simulation. They behave as follows.

* A write replaces the word.
* ``rd_out`` loads one edge after a read (``ce_in`` high, ``we_in`` low) and
  holds through writes and while ``ce_in`` is low.
* An unknown level on ``clk`` or ``ce_in`` at either edge, or on ``we_in`` or
  the address at an enabled rising edge, makes the whole array and ``rd_out``
  unknown. A rail that is off shows in this way.

Floorplan
=========

The die is a 3:2 rectangle with its long edge south, sized for 48% utilization,
where utilization counts the standard cells of both levels and the macros over
the core area. Synthesis of the frozen RTL at five streams gives 7,259 um² of
cells in ``mse_core``, 815 um² in ``mse_top`` and 11,938 um² of macros (eight
256x128 macros of 16.72 x 84 um and one 256x64 of 16.72 x 42 um). The core area
is then

    (7,259 + 815 + 11,938) / 0.48 = 41,692 um²,

and a 3:2 rectangle of that area is sqrt(1.5 x 41,692) = 250.1 um wide and
166.7 um tall. The partition's outline is taken from that die on its row and
site grid, and the die is then laid around the partition, so both levels agree.
The die outline of the frozen netlist is 250.0 x 166.45 um (48.1%).

.. list-table:: Floorplan at five streams
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Size
     - Position and derivation
   * - Die
     - 250.0 x 166.45 um
     - the partition plus 2 um at the west, east and north edges and 20 um at the south
   * - Strip and channel
     - 250.0 x 20 um
     - south edge, a 15 um strip with rows from 1.08 um above the edge, under the M5 pins, and a 5 um channel
   * - Partition (``mse_core``)
     - 246.0 x 144.45 um
     - at (2, 20)
   * - Macro row
     - 84 um tall
     - north edge of the partition, the macros' height
   * - Below the macro row
     - 60.45 um tall
     - 144.45 - 84, logic and the buses from the macro pins

After routing, the partition's cells and macros fill 60.5% of its core area,
and the strip holds 1,197 um² of cells, which leaves room for the port nets to
reach their flops and for the strip's own grid (whole sign-off runs of both
levels).

The macro pins are all on one side (on M4), so the macros stand in facing
pairs. Each pair is a mirrored macro, an 18.70 um channel and an upright macro,
and neighbouring pairs stand back to back, 0.128 um apart. The nine macros, four
channels of 18.70 um and the east channel of 20.22 um take the partition's
246.02 um (9 x 16.72 + 4 x 18.70 + 20.22 + 4 x 0.128), on a 0.432 um grid with
the macros' bottom edges on the M4 track pitch (final DEF of release 1.3). From west to east come the four reorder macros, the four retry data
macros and the metadata macro, which faces a channel at the east edge. The
logic band holds the read side at the west, the realigner in the middle and the
sender and ack tracker at the east, each next to its ports.

All 1,040 ports lie on the south edge on M5 in the order of the *Migration
stream engine interface*, least significant bit to the west, each on an M5
track. They span the partition's width less 2 um at each end, so they lie
(246.0 - 2 x 2) / 1,039 = 0.233 um apart on average. The read side is in the
west half, the write side in the east half, and APB, clocks, power and test in
the middle. The partition's pins lie on its own south edge in the same order,
so most port nets run straight north across the strip and the channel.

Signals use M1 to M7. One third of the M7 tracks is reserved for the DPU's
fabric buses that cross the block. They are vertical bands from x = 8 + 24k to
16 + 24k um, eleven on the die, at the same positions at both levels and kept
free by routing blockages. Each band holds 125 tracks at the 64 nm M7 pitch.
Power uses M8 and M9 at the top.

Spare cells
===========

Release 1.3 adds spare cells to both levels' base layers, so that a fix found
after the base layers are released can be made in metal alone. The plan below
is what the spare step places and what the floorplan check holds the layout to;
both read one plan file in the flow. Figures named "run" come from the run
record of the spare step.

**Mix.** Functional ECO 1 copied 700 cells into the partition. By function:
151 inverters, 113 OA332, 61 AND4, 60 OR2, 52 AND3, 44 OA211, 44 AO32, 33 AND2,
34 scan flops and 108 others; the wide gates are synthesis's choice for whole
cones, which a fix by hand rebuilds from two-input gates. A small fix needs an
inverter or a buffer to restore a polarity or a drive, one two-input gate to
qualify or merge a condition, an AND-OR or OR-AND to add a term to a next
state, an XOR to flip one, and a flop for a new state bit. One group holds:

.. list-table:: One spare group (both levels)
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Why
   * - INVx1
     - 2
     - the most used cell of ECO 1's cones (22%), and a polarity fix next to any other spare
   * - BUFx2, BUFx4
     - 1 each
     - drive and a split of a load, at two strengths
   * - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 1 each
     - qualify or merge one condition; AND2 and OR2 were 13% of ECO 1's cones
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - add a term to a next state in one stage, as ECO 1's AO and OA gates did
   * - XOR2x2, XNOR2x2
     - 1 each
     - flip a bit or compare one
   * - SDFHx1
     - 1
     - the scan flop that both levels use for every register
   * - TIELOx1
     - 1
     - holds every spare input of the group (34 pins)
   * - TIEHIx1
     - 1
     - left free, a one for a fix that needs it

That is 15 logic cells and 2 tie cells, 7.07 um of row and 1.91 um² a group.
All are of the LVT flavour that the levels use, and none is on the levels'
list of cells that repair may not use.

**Flops.** The spare flop's clock, data, scan input and scan enable are tied
low, its output is open, and it is in no scan chain. A flop hung on a clock
leaf would change the clock tree's sinks and loads and burn clock power for
nothing, and a flop in a chain would change the chains' lengths and the test
patterns of both releases. A fix that needs a flop connects its clock pin to
the nearest leaf net of its clock tree and its scan pins into a chain; both
are metal changes, and that fix then lists the flop under the frozen check's
exceptions for the clock tree. Sign-off's ``equiv`` and ``rtl`` compare the
final netlist's registers with the reference's by next state from matching
start states. A spare flop has no counterpart in either reference and drives
no compared point; the run record of the spare step says how both checks took
the 36 and 6 spare flops.

**Count.** About 1% of each level's placed cells. The partition holds 52,002
placed cells in release 1.2 and gets 36 groups, 612 cells (540 logic and 72 tie
cells, 1.18%); the strip holds 8,858 and gets 6 groups, 102 cells (90 and 12,
1.15%). The area is 68.8 um² in the partition (0.3% of its cell area) and
11.5 um² in the strip. Their leakage and the power figures are in the run
record. Of release 1.2's partition leakage (1.865 mW) the macros draw 1.16 mW,
so the standard cells draw about 0.71 mW and 1% more of them about 0.007 mW.

**Reach.** A fix through a spare adds wire twice: from the tapped net to the
spare, and from the spare to the load. With every standard cell within a reach
R of a group's centre, each leg is at most R. On the routing layers' mean
values (0.032 kOhm and 0.173 fF a micron), R = 32 um is 5.5 fF and 1.0 kOhm a
leg. At the slow corner, with a 20 ps input slew, the spare AND2x2 takes
28.6 ps into 2.9 fF and 43.4 ps into 8.4 fF, so a leg costs an x1 driver about
15 ps and 3 ps of wire (Elmore, 0.5 R C). One spare in a path then costs the
tapped driver's 15 ps, the spare's own delay into its leg (43 ps for AND2x2,
about 60 ps for XOR2x2 or NAND2x1) and 6 ps of wire, 65 to 80 ps at the slow
corner. That fits in the partition's worst setup margin of release 1.2
(+119.7 ps) with the path above zero, and paths with more margin keep the
100 ps target. Two spares in series, or a tap farther than R from the group,
cost more, so every fix is timed on its own extraction before it is taken.
The reach is 32 um at both levels, measured as the Manhattan distance from a
cell's centre to the nearest spare of each kind, and a group's cells lie
within 8 um of its centre.

**Spacing.** Group centres lie on a regular grid over each level's standard-
cell area:

- ``mse_core``: columns 26.135 um apart (half the 52.27 um pitch of the macro
  pairs), so that every other column runs up a channel's centre, at x = 26.07 +
  26.135 k; rows 30 um apart from y = 15 um. The rule is applied in this order.
  A point within the group radius of the rows' edge first moves inward to that
  distance (the point at x = 0 moves to x = 8 um). A point inside a macro's
  halo then moves along x to the halo's nearer side plus half the group radius,
  if that spot lies outside every halo and within half a column of the grid
  point, and is dropped otherwise. The cell band below the macros (0 to
  58.4 um, the macros' halo included) keeps two rows of ten. Above it the five
  channel columns keep three rows each, and the point at x = 209.0, y = 75 um,
  in the halo of the last retry macro, moves east into the free area below the
  metadata macro. That gives 36 groups. The farthest cell lies 13.1 + 15 =
  28.1 um from a group's centre in the band and at most 9.4 + 15 um in an
  18.70 um channel. The worst case is in the pocket below the metadata macro,
  between two groups, where the floorplan check measures 29.9 um to the
  nearest spare flop (run record *Spare cells*).
- ``mse_top``: the strip (the ``VDD`` region, 250.0 x 13.77 um) holds one row of
  six groups 41.67 um apart at its middle height; the farthest cell lies
  20.8 + 6.9 = 27.7 um from a centre.

Partition groups sit in the partition, whose every row is on ``VDDM``; strip
groups sit in the strip's rows on ``VDD``, and no group spans the boundary
between them. No group lies in a macro's halo or in a keep-out. The legalizer
places each group's cells on free sites near its grid point with every cell of
release 1.2 locked, so no cell of release 1.2 moves.

**Tie-off and names.** Every spare input is tied to its group's tie-low cell;
outputs are open. Every spare and tie cell is named ``spare_g<group>_<cell>`` and
every tie net ``spare_g<group>_lo``, so that a query on the prefix ``spare_``
finds them all. Spares and tie nets are ``dont_touch`` in the database, so no
timing repair uses, resizes or removes them. DEF does not carry the mark, so
every later step starts from the database. A metal fix lifts the mark on
exactly the spares and tie net it rewires, reconnects them and sets it again.

**Use in a metal fix.** A fix takes the spares of the group nearest the
changed register: it disconnects their inputs from the tie net, connects
them to the nets of the fix, and reroutes the changed nets on the signal
layers (M2 to M7, and M1 only inside the cells' pins). Cells, fill and the M8
and M9 grid stay as they are. Every flop has only a QN output, so a register's
value in true polarity is taken from an existing inverter on its QN net or
through a spare inverter. A partition spare takes only partition nets, and a
strip spare only strip nets after the clamps, so that no fix leaves a ``VDD``
gate on a net that floats while ``VDDM`` is off.

Power grid and static drop
==========================

The partition's grid is its own and ends in M8 pins, which the top's straps
reach from M9. The strip has its own ``VDD`` grid. Bumps with 16 um pads lie on
a 50 um array, and the frozen die holds four rows of five, counted from the
bump map of the top. The row nearest the south edge lies over the strip and
alternates ``VDD`` and ``VSS``, starting with ``VDD`` at the west. The other
rows alternate ``VDDM`` and ``VSS``, shifted by one column from row to row so
that no column carries a single net.

.. list-table:: Bumps, west to east (columns at x = 25.2, 75.2, 125.2, 175.2 and 225.2 um)
   :header-rows: 1
   :widths: 10 14 76

   * - Row
     - y (um)
     - Nets
   * - 0
     - 8
     - ``VDD``, ``VSS``, ``VDD``, ``VSS``, ``VDD``
   * - 1
     - 58
     - ``VDDM``, ``VSS``, ``VDDM``, ``VSS``, ``VDDM``
   * - 2
     - 108
     - ``VSS``, ``VDDM``, ``VSS``, ``VDDM``, ``VSS``
   * - 3
     - 158
     - ``VDDM``, ``VSS``, ``VDDM``, ``VSS``, ``VDDM``

By rail, the strip is fed by three ``VDD`` bumps, the partition by eight
``VDDM`` bumps, and ``VSS`` has nine (two in the strip's row and seven above).
Sign-off feeds each rail at its bumps, as points every 2 um along the M9 straps
of its net under each pad: 42 points for ``VDD``, 144 for ``VDDM`` and 170 for
``VSS``. The map was written while the die was 250.4 um wide, so its columns
lie 0.19 um east of the centre line of the frozen die (250.0 um). Every source
point still lies on a strap of its net in the frozen layout, which the top's
floorplan check holds.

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

1.2 GHz speed grade
===================

The DPU's faster part runs ``clk`` at 1.2 GHz (833 ps). Its engine is the
released function, the RTL of release 1.1 with the patches of both functional
ECOs as configuration ``mse_core_eco2`` signs it off, and no RTL changes for
it. The grade is laid out again from that RTL at the shorter period, as
configurations ``mse_core_fast`` and ``mse_top_fast``.

Everything that the chip sees apart from the core clock stays as it is: the
outline, the pin sides and order, the bump map, the grid plan, the M7 fabric
bands, the four modes, ``pclk`` and the 100 MHz shift clock, the corners, the
uncertainty and OCV, the IR shares of 0.6% and 1.8%, the outside delay of
every port and the spare-cell plan. What follows the clock is the share of each
port budget left inside the block, the bound on paths between the clocks, the
partition's port split and the macro power estimates.

Timing
------

The far side keeps its delays, so the block loses the whole 167 ps on every
clk port.

.. list-table:: Port budgets inside the block
   :header-rows: 1
   :widths: 36 20 22 22

   * - Ports
     - Outside
     - Inside at 1 ns
     - Inside at 833 ps
   * - ``cpl_*``, ``wr_*``
     - 400 ps
     - 600 ps
     - 433 ps
   * - ``rreq_*``, ``ack_*``
     - 550 ps
     - 450 ps
     - 283 ps
   * - ``test_mode``, ``scan_*`` (outside shift)
     - 400 ps
     - 600 ps
     - 433 ps
   * - ``apb_*``, ``irq`` (pclk)
     - 4 ns
     - 6 ns
     - 6 ns

The asynchronous inputs and the crossings between ``clk`` and ``pclk`` are
bounded to one core cycle, so their paths inside get 0.833 ns instead of 1 ns.
The partition's ports keep the split of the cycle between strip and partition.
The strip side takes 60% of it, 0.6 x 833 = 499.8 ps, and the partition the
other 40%, 333.2 ps (600 ps and 400 ps at 1 GHz).

The grade keeps the margins of the 1 GHz levels:

* Setup at SS is at least 0 with the limits' uncertainty and OCV, and we keep
  +25 ps at both levels and in the flat run.
* Hold at FF is at least 0, and we keep +10 ps.
* The port registers of each clock lie within 30 ps of their level's mean
  arrival.
* SLVT cells are at most 28% of each level's cells.

Rate
----

One line every two cycles is now 32 bytes at 1.2 GHz, or 38.4 GB/s, while
the link carries 32 GB/s. The link's rate is therefore 100 x 0.833 = 83.3% of
the line rate, and that is the most the grade is asked to carry. The windows
are sized for 1 GHz. Full rate holds while the engine's share and the
port-to-port round trip add up to at most 512 cycles (Latency budgets), and
beyond that the read rate is about 512 / (E + P). At 833 ps the bench's round
trips are longer in cycles than the 502 cycles at which the reorder window
still keeps full rate.

.. list-table:: Read rate at 833 ps
   :header-rows: 1
   :widths: 22 22 28 28

   * - Round trip
     - Cycles (P)
     - 512 / (E + P), E = 10
     - Of the link's 32 GB/s
   * - 490 ns
     - 588
     - 85.6%
     - 103%
   * - 511 ns
     - 613
     - 82.2%
     - 98.7%

By that estimate the window still carries the link's 32 GB/s at the bench's
490 ns; the sustained workload comes only close to it (below). The grade's
goals are 82.5% read and write rate (99% of 32 GB/s) and at most 8 cycles from
a NAK to the first retransmitted beat, which is counted in cycles and does not
change. The bench's floor for the sustained workload is 99% of the lesser of
the line rate and 32 GB/s, 0.99 x min(100, 100 x period in ns) percent, which is
82.47% at 833 ps and stays 99% at 1 ns. The sustained workload at its
constant round trip of 588 cycles, with a read's lines in any order, gives
82.42% to 83.05% read (mean 82.76%) and 82.66% to 83.44% write (mean 83.06%)
over 40 workloads (seeds 1 to 40), so some workloads fall just below the 82.5%
goals and the floor. Sign-off's workload, seed 1, gives 82.88% and 83.16% and
8 cycles. The 511 ns run, with the streams loaded once, gives 80.00% and
80.32%, below the floor as predicted. Short reads at the streams' starts and
ends and a read's lines in any order cost about three points against the
in-order estimate.

Power and drop
--------------

The macro estimates scale with the clock, to 6 mW for each 256x128 macro and
3.6 mW for the 256x64 macro, 51.6 mW in all against 43 mW. The fakeram
Liberty gives each macro about 3.36 mW at 833 ps, so sign-off adds 2.64 mW to
each 256x128 macro and 0.24 mW to the 256x64 macro. The logic's switching
power also scales with frequency, so the workload draws about 1.2 times the
1 GHz figure (leakage does not scale), and the static drop, which is linear in
current, grows by about the same factor. The shares of 0.6% and 1.8% stay.
These are estimates, and the grade's sign-off run gives the figures.

Resets
------

The reset table holds in clk cycles at the grade as at 1.0 GHz, ``rst_n``'s
32 cycles included. Up to release 1.4 that minimum gave the pclk half three
edges of the reset, which 32 cycles of 833 ps (26.7 ns) could not, so the
grade needed 37. Since functional ECO 3 the pclk half has no view of
``rst_n`` (Reports across a reset), and the strip needs three clk edges of
it at either grade.

Release 1.4 also left two reset corners of ``mse_cdc`` that reported wrongly
at 833 ps: a done event lost when ``rst_n`` fell in the cycle it was due to
cross, and a load reported as rejected alone after it had issued a read.
Both came from the pclk half's reset view and its windows, which ECO 3
removes, so they are closed at both clock grades.

Deep-window derivative
======================

Some port groups have source devices that answer reads slowly, for example
devices that serve their state from their own DRAM or sit behind the DPU's
die-to-die link. Their read round trip runs up to about 1 us, twice what the
256-line reorder window covers. For them we build a derivative that doubles
the reorder window and the read tags. It keeps the released function (the RTL
with the three functional ECOs' patches, as the 1.2 GHz grade is built), the
clocks, modes, strip, power domains, write side, APB map, port budgets and
limits. One more RTL patch makes the changes below on a copy of the sources,
and the derivative signs off as ``mse_core_deep`` and ``mse_top_deep``.

.. list-table:: What the derivative changes
   :header-rows: 1
   :widths: 24 36 40

   * - Item
     - Released block
     - Derivative
   * - Full rate each way
     - while the read round trip stays under 512 ns
     - while it stays under 1,024 ns
   * - Reorder window
     - 256 lines in four 256x128 macros
     - 512 lines in eight 256x128 macros, two banks of four
   * - Read tags
     - 32, ``TAG_W`` 5
     - 64, ``TAG_W`` 6
   * - Window sizes (``mse_pkg``)
     - ``WINDOW_LINES`` 256 and ``SLOT_W`` 8 for both windows
     - ``REORDER_LINES`` 512 and ``REORDER_SLOT_W`` 9, ``RETRY_LINES`` 256
       and ``RETRY_SLOT_W`` 8
   * - Macros
     - 9
     - 13
   * - Partition scan chains (``CORE_CHAINS``)
     - 16
     - 19
   * - Ports
     - 1,040
     - 1,048, with 6-bit ``rreq_tag`` and ``cpl_tag`` and 22-bit
       ``scan_in`` and ``scan_out``
   * - Sustained workload
     - 490 ns port to port, ``read_rate_pct`` and ``write_rate_pct``
     - 980 ns port to port, ``read_rate_980_pct`` and
       ``write_rate_980_pct``

The retry window keeps its four 256x128 data macros, its 256x64 metadata macro
and its 256 lines, because the acknowledgments still come from the far side of
the switch. The sequence numbers, the ack tracker, the sender and its
retransmit path, the realigner and the five streams are the released ones.
The one-cycle base advance and the 8-cycle bound from a NAK to the first
retransmitted beat therefore hold as counted under Latency budgets, and so do
the credit loops.

Round trip at 64 tags
---------------------

We read the round trip as under Latency budgets, as the time a read holds its
window lines, from the chunker's issue to the reissue of its tag. Sixty-four
tags at one read every 16 cycles give each tag 64 x 16 = 1,024 cycles, so full
rate holds while that time is at most 1,024 cycles, the requirement's
1,024 ns at 1 GHz.

The engine's share E, counted again on the derivative's RTL, keeps every
stage of the released count.

.. list-table:: Engine share in the derivative
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Unit
     - Cycles
   * - Issue, partition output flop, request boundary flop
     - ``mse_chunker``, ``mse_core`` edge, ``mse_port_regs``
     - 3
   * - Completion boundary flop, partition input flop
     - ``mse_port_regs``, ``mse_core`` edge
     - 2
   * - Line register and window write
     - ``mse_cpl_rx``, ``mse_reorder``
     - 1
   * - Wait for the write slot
     - ``mse_reorder``
     - 0 or 1
   * - Filled bit seen by the drain
     - ``mse_reorder``
     - 1
   * - Drain decision on the last line, which frees the tag
     - ``mse_reorder``
     - 1
   * - Free tag seen by the chunker, and its reissue
     - ``mse_chunker``
     - 2
   * - Total E
     -
     - 10 or 11

The wider tags add no register on this path. The completion receiver looks up
64 tags and 512 filled bits in the cycle in which it looked up 32 and 256, the
drain probes one of 512 filled bits in its probe register, and the chunker
registers the lowest free tag of 64 as it did of 32. The bank select (Reorder
window banks) acts on the read data, which leaves the window after the
decision that frees the tag, so it is no part of E. A register behind the
banks would delay each line to the realigner by a cycle and leave E as it is.
The RTL has none.

Full rate holds while E + P <= 1,024 cycles, where P is the port-to-port round
trip as defined under Latency budgets. That leaves the switch 1,013 cycles,
or 1,014 where the write slot costs nothing, as in the released block's
in-order runs, which kept full rate up to 512 - 10 = 502 cycles. Beyond that
the read rate is about 1,024 / (E + P). A read's lines in any order cost the
released block 17 cycles (full rate to 485 cycles against 502 in order, Read
round trip, table Read rate against the port-to-port round trip), which would
leave about 997 cycles here. With completions shuffled across reads, a read's
lines also wait for older reads in the drain order. The released block fell
below full rate at the shortest such round trip measured (99.8% at 490
cycles), a cost of more than 12 cycles, which would leave fewer than 1,002
cycles here.

The count above assumes that the line to arrive last is also the last by index.
The drain takes a read's lines in index order, so when line 0 arrives last the
tag is freed only when the drain has passed all eight, 16 cycles after it, and
E is then about 24 cycles. The bench's rate table (``make deep-rate-table
DEEP_RATE_NAKS=0``, the workload over a 20,000-cycle window without NAKs, its
streams loaded once) measured these bounds, at a constant round trip and with
the shuffled far side of Read round trip:

.. list-table:: Measured full-rate bounds of the derivative
   :header-rows: 1
   :widths: 46 18 18 18

   * - Completions
     - Derived P
     - Measured P
     - Rate at P = 1,016
   * - Reads and lines in order
     - 1,013 or 1,014
     - 1,014
     - 99.81%
   * - Reads in order, a read's lines in any order
     - about 997
     - 1,000
     - 98.54%
   * - Shuffled
     - fewer than 1,002
     - 99.98% to 1,000
     - 98.83%

These bounds hold in the middle of long streams. With streams that start and
end inside the count, as in the sustained workload at a constant round trip,
99% each way holds with the margin of Read round trip (the lowest of 40
workloads and the mean less four standard deviations) up to the round trips
below (``make sustained-rate-table``, a grid of 840 to 1,000 cycles).

.. list-table:: Longest round trip of the derivative with 99% sustained, each way
   :header-rows: 1
   :widths: 40 30 30

   * - A read's lines
     - Without NAKs or losses
     - With the workload's NAKs and lost line
   * - In order
     - 920
     - none
   * - In any order
     - 920
     - none

The switch therefore gets 920 cycles without NAKs, whatever the order of a
read's lines. With the workload's NAKs and lost line, as on the released block,
the write rate stays about 99.3% from 840 to 920 cycles, less than four standard
deviations above 99%, and at 900 cycles the derivative gives at least 98.9%
each way (Read round trip, table Lowest sustained rate at a round trip). The
interface states both. Past its bound the derivative's
rate spreads more between workloads than the released block's (a standard
deviation of about 0.2 point at 980 cycles, against 0.13 at the release's 490).

The bench runs the sustained workload at a constant port-to-port round trip
of 980 cycles with a read's lines in any order, and sign-off's goals hold
``read_rate_980_pct`` and ``write_rate_980_pct`` to 99. The derivative misses
them (Known deviations): 980 cycles lies 80 cycles past its bound, and the 40
workloads of the rate table give 98.08% to 99.10% read (mean 98.86%) and
98.36% to 99.37% write (mean 99.12%). Sign-off's workload, seed 1, gives 98.83%
and 99.04%. The bench also reports the rate at 1,023 ns, past every bound,
with no goal (``+test=rate1023``, ``read_rate_1023_pct`` and
``write_rate_1023_pct``, the streams loaded once). In order, 1,024 / (10 +
1,023) gives 99.1%, and the run, with a read's lines in any order and the
workload's NAKs, measured 98.08% and 98.24%.

Reorder window banks
--------------------

The slot rule is the released one, tag x 8 + line index, now 9 bits. Its top
bit, which is the tag's top bit, picks the bank, and the other eight bits are
the macro address, exactly the released slot.

.. list-table:: Reorder window slot
   :header-rows: 1
   :widths: 14 40 46

   * - Slot bits
     - Field
     - Use
   * - 8
     - tag bit 5
     - bank (tags 0 to 31 in bank 0, 32 to 63 in bank 1)
   * - 7:3
     - tag bits 4:0
     - macro address bits 7:3
   * - 2:0
     - line index, source address bits 8:6
     - macro address bits 2:0

A bank is four 256x128 macros with a line across them at one
address (bytes 16k to 16k+15 in macro k), so a line is written and read whole
in one bank. Both banks keep the released phase, a write slot and a read slot
alternating every cycle from reset. In a write slot a completion line goes to
its tag's bank, and in a read slot the drain reads the head line from its
tag's bank, while the other bank is idle. Each bank therefore sees at most one
write and one read per two cycles, which is what one line every two cycles
needs. The banks share address, write enable and write data and have a chip
enable each, and an assertion in ``mse_reorder`` checks that no write and read
of the window fall in one cycle.

The drain's read data passes a 2:1 select of 512 bits. The select is a flop
loaded at the edge that launches the read data. It drives 1,024 select inputs
through a buffer tree and reaches them after the macro outputs, so the drain's
read path is judged from both starts, the macros and the select flop.
Synthesis merges the select into the existing multiplexer levels, and with
the reorder pairs formed by column (Floorplan of the derivative) the farther
bank is only across one 18.7 um channel. Whether that path meets 1 ns is
judged at placement, on its worst paths. If
timing asks for a register, it goes on the drain side, behind the select, and
E stays as counted above.

Tags, reuse and timeouts
------------------------

The tag table holds each tag's busy, failed, ended and quarantine marks, its
stream, first and last byte, last-read flag and 16-bit timeout stamp, now for
64 tags, beside 512 filled bits and a drain order of TAGS + STREAMS = 69
entries. Tag reuse, status 3 and the read timeout follow Read failures with
tags 0 to 63 and change in nothing else. A tag is freed when the drain takes
its read's last line and can be issued again 3 cycles later at the earliest,
a status-3 line ends its read and its tag can be issued again 7 or 8 cycles
after its beat 1, and a timed-out tag stays quarantined until the partition's
reset.

Each quarantined tag lowers the reads in flight by one. With q tags
quarantined, full rate holds while E + P <= (64 - q) x 16 cycles, and if all
64 are quarantined the busy streams stay busy until reset. A read timeout must
exceed the round trip. A read fails 16T - 12 cycles after its issue at the
earliest (T = READ_TIMEOUT), so values below 65 (1,040 cycles) can fail reads
at full rate. The reset value, 4,096 cycles, leaves four times the round trip.

MBIST, resets and power-down
----------------------------

MBIST tests all thirteen macros in parallel with the released March C-. Both
banks take the same address and data from ``mse_mbist``, so 10 x 256 = 2,560
operations still cover every word, and done rises 2,563 cycles (2.56 us) after
the edge that accepts the start. Each macro has a compare of its own, in this
order: bank 0's four reorder macros, bank 1's four, the four retry data
macros and the metadata macro. The compares feed the one sticky fail, so
MBIST_CTRL.start and the STATUS bits mbist_busy, mbist_done and mbist_fail
are the released ones, and as before they do not tell which macro failed.

The resets, their minimum lengths and the power sequence are those of Clocks
and resets and Power sequence. The partition's synchronous reset clears the
64-entry tag table, the 512 filled bits and the drain order in one cycle, and
the window contents are not reset. The reset takes its released 2 cycles to
the partition's flops (counted on the RTL), well within the 16 cycles that a
power-down holds ``core_rst_n`` with the clock running. A power-down loses
everything in flight as before and leaves both banks unknown, which needs no
clearing, because every stream writes a line before the drain reads it.

Scan
----

Scan follows Test, with chains in one domain and on one clock, stitched by
position from west to east. The larger tag table, the filled bits and the
drain order raise the partition's flops from 13,194 to 15,124 in the trial
synthesis (15,023 were estimated). Sixteen chains would hold 946 flops each and
take 9.46 us to load, so the partition gets 19.

.. list-table:: Scan chains of the derivative (trial synthesis)
   :header-rows: 1
   :widths: 24 20 14 42

   * - Chains
     - ``scan_in``, ``scan_out``
     - Clock
     - Flops
   * - 19 in the partition
     - bits 21:3
     - clk
     - 15,124, about 796 a chain
   * - 3 in the strip
     - bits 2:0
     - clk (bits 1:0), pclk (bit 2)
     - 1,814 in all

A load of the longest chain takes 796 x 10 ns = 7.96 us at 100 MHz, against the
released 8.32 us. The strip's count is the trial synthesis's 1,818 registers
less the four of the reset synchronizers. The lengths at sign-off are traced
from the routed netlists by the scan check.

Floorplan of the derivative
---------------------------

The die follows Floorplan, a 3:2 rectangle with its long edge south at 48%
utilization of the cells of both levels and the macros. The macros now take
12 x 1,404.5 + 702.2 = 17,556 um² (twelve 256x128 macros of 16.72 x 84 um and
the 256x64 macro of 16.72 x 42 um). The derivative's trial synthesis gives
8,348.9 um² of cells in ``mse_core`` and 810.1 um² in ``mse_top``, so the core
area is

    (8,348.9 + 810.1 + 17,556.0) / 0.48 = 55,656 um²,

and a 3:2 rectangle of that area is sqrt(1.5 x 55,656) = 288.9 um wide and
192.6 um tall. On its row and site grid the partition is then 284.904 x
170.370 um, and the die around it 288.904 x 192.370 um = 55,576 um² (48.1%).
The derivative's RTL was frozen at commit ``7865288`` (``deep/rtl.patch``)
after its first full pass called for no change, so these trial figures are
the frozen netlist's: 8,348.9 um² of cells in ``mse_core`` and 810.1 um² in
``mse_top``, and the outline above.

Thirteen macros in the released single row would need 13 x 16.72 + 6 x 18.70
+ 20 = 350 um, and the partition is 285 um wide. We therefore place eleven
macros in the north row and one pair below it.

.. list-table:: Partition floorplan at the trial outline
   :header-rows: 1
   :widths: 24 26 50

   * - Region
     - Size
     - Position and derivation
   * - North row
     - 278.1 x 84 um
     - at the north edge, west to east the four reorder pairs, each holding
       one column of both banks (bank 0 facing east, bank 1 facing west), the
       first retry data pair and the metadata macro, 5 x 52.14 + 5 x 0.128 +
       16.72 = 278.1 um with 18.70 um pair channels
   * - East channel
     - 6.8 um wide
     - east of the metadata macro, which faces it
   * - Pocket
     - 23.5 x 42 um
     - below the metadata macro, which is half as tall as the others
   * - South-east pair
     - 52.1 x 84 um
     - the second retry data pair, both facing west, x = 232.4 to 284.6 um,
       from y = 1.1 um (above the partition's pins) to 85.1 um, 1.25 um below
       the north row
   * - Logic band
     - 232.4 x 85 um
     - below the north row and west of the south-east pair

The logic band holds the read side at the west, the realigner in the middle,
and the sender and ack tracker at its east end, under the west half of the
first retry pair (x = 209.1 to 232.4 um) and beside the second.

The plan stood bank 0's four macros west of bank 1's and turned the
south-east pair to face each other. At global route that layout missed setup
by 80.2 ps on the write pins under the pair. About 630 nets crossed the pair's
west macro on M6, the only free horizontal layer over it, and the router
detoured them. Turning both corner macros to face west puts the west one's
pins on the logic band and met timing (+36.2 ps). The reorder macros were then
paired by column, so that the write data that both banks of a column share and
bank 0's read data to the drain's select stay in one channel. That cut the
edges over capacity at global route from 581 to 123 and raised the worst slack
there to +73.7 ps. The runs are in the run record *Deep-window derivative*.
The macros block M1 to M4 only, so the partition pins under the south-east
pair are reached over it on M5 to M7, with M6 the only horizontal layer
there. The retransmit loop (ack pins, scoreboard, retry macros, write pins)
lies in the east fifth of the die. The floorplan is judged at placement and
global route on the congestion over that pair and on the worst paths of the
drain and the retransmit loop, and is changed only for a cause seen there.

The two macro heights and the 1.104 um that the partition's pins keep free
below the pair need 2 x 84 + 1.104 = 169.1 um of partition height, 169.29 um
on the row grid. The die must then be at least 169.29 + 22 = 191.3 um tall and
1.5 x 191.3 = 286.95 um wide, and the cells of both levels at least 0.48 x
286.95 x 191.3 - 17,556 = 8,793 um², the released block's frozen 8,074 um²
plus 8.9%. The trial synthesis's 9,159 um² clears that by 366 um². Below it the
floorplan is designed again, not the outline, and the floorplan script stops
on a pair that would reach into the row.

All 1,048 ports lie on the south edge on M5 in the order of the *Migration
stream engine interface*, least significant bit to the west. They span the
partition's width less 2 um at each end, (284.9 - 2 x 2) / 1,047 = 0.268 um
apart on average, so five or six M5 tracks. The two wider tags and the six
more scan bits move every pin east of them.

The M7 fabric bands stay at x = 8 + 24k to 16 + 24k um. On the wider die that
gives twelve whole bands (k = 0 to 11, the last from 272 to 280 um), each with
125 tracks.

Bumps keep the released rule: as many 50 um columns as fit a whole pad,
centred, and rows from y = 8 um. The trial die takes six columns from
x = 19.45 um and four rows, 24 bumps. The south row alternates ``VDD`` and
``VSS`` from the west, and the rows above alternate ``VDDM`` and ``VSS``,
shifted by one column from row to row. That gives ``VDD`` 3 bumps (x = 19.45,
119.45 and 219.45 um), ``VDDM`` 9 and ``VSS`` 12.

The derivative's first layout carries no spare cells. The released groups
(Spare cells) were placed for the released floorplan, and their grid is
derived again for this one before the derivative's base layers are released.
Until then a fault found after release needs new base layers.

Power and drop of the derivative
--------------------------------

The static-drop target and its shares are those of Power grid and static drop,
0.6% for ``mse_core`` and 1.8% for ``mse_top`` at the workload's power at SS.
The requirement counts 5 mW for a 256x128 macro and 3 mW for a 256x64 macro
at full access, as the released reorder macros are accessed, with one write
slot and one read slot per line. A reorder macro of the derivative takes the
lines of its bank's tags. With more than 32 reads in flight, as at the 980 ns
workload (about 62), each bank takes about every other line, so a reorder macro
is accessed in about half the cycles. Below about 500 cycles of round trip the
chunker's lowest free tag keeps all reads in bank 0, which is then accessed at
the full rate and bank 1 not at all. The sign-off count of 5 mW for every
macro covers both cases.

.. list-table:: Macro power
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Macros
     - Count
     - At full access
     - At the derivative's access
     - Sign-off's count
   * - Reorder, 256x128
     - 8
     - 40 mW
     - 20 mW
     - 40 mW
   * - Retry data, 256x128
     - 4
     - 20 mW
     - 20 mW
     - 20 mW
   * - Retry metadata, 256x64
     - 1
     - 3 mW
     - 3 mW
     - 3 mW
   * - Total
     - 13
     - 63 mW
     - 43 mW
     - 63 mW

Sign-off adds the released 2.2 mW to each 256x128 macro and 0.2 mW to the
256x64 macro on top of the Liberty's 2.8 mW. The kit's model draws that on
every clock edge whether the macro is accessed or not, and the macro clocks
are not gated, so sign-off counts every reorder macro at 5 mW. Compared with
the 2.5 mW that a half-accessed macro needs, that is 20 mW too much over the
eight, so the derivative's power and drop figures err on the safe side.

The partition's logic drew 18.7 mW at the workload in release 1.3's sign-off,
and scaled by cell area (8,349 against 7,259 um²) it draws about 21.5 mW here.
With the macros at sign-off's count the partition then draws about 85 mW and
the block about 88 mW. We scale the drops of release 1.3 from these
estimates.

.. list-table:: Estimated static drop at SS (trial outline)
   :header-rows: 1
   :widths: 22 14 40 12 12

   * - Rail, level
     - Release 1.3
     - Scaled by
     - Derivative
     - Share
   * - ``VDDM``, ``mse_core``
     - 0.33%
     - current density, 1.74 mW per 1,000 um² in both
     - 0.33%
     - 0.6%
   * - ``VDDM``, ``mse_top``
     - 0.63%
     - current per ``VDDM`` bump, 7.7 and 9.4 mW
     - 0.77%
     - 1.8%
   * - ``VSS``, ``mse_top``
     - 0.51%
     - current per ``VSS`` bump, 7.2 and 7.3 mW
     - 0.52%
     - 1.8%
   * - ``VDD``, ``mse_top``
     - 0.35%
     - square of the strip's longest reach from a ``VDD`` bump, 50 um
       (half-way between two bumps) in release 1.3 and 69.5 um (beyond the
       east bump) here
     - 0.7%
     - 1.8%

``VDDM`` then drops about 1.1% over both levels, against the 2.4% that the
requirement leaves at the workload's power. The strip's east end lies 69.5 um
beyond its last ``VDD`` bump, against 24.8 um in the released die, which makes
``VDD`` the rail whose figure grows most. All of these rest on the kit's
abstract SRAM model and on scaling, and are estimates until the derivative's
sign-off runs give the figures.

The first pass's sign-off runs (run record *Deep-window derivative*) gave
85.56 mW in ``mse_core_deep`` (63.24 mW of it in the macros) and 88.72 mW in
all, with drops of 0.33% on ``VDDM`` in the partition, and 1.63% on ``VDDM``,
1.45% on ``VSS`` and 0.32% on ``VDD`` at the top. The top's ``VDDM`` and ``VSS``
figures are about twice the scaled estimates and stay within the 1.8% share.
``VDD`` came out below its estimate. These too rest on the abstract SRAM model.

Protocol models and the derivative
----------------------------------

The four protocol models cover the derivative unchanged, and were not run
again for it. ``mse_link``, ``mse_ack_pipeline`` and ``mse_cdc`` model the
write link, the ack tracker with the sender's retransmit path, and the
crossings of ``mse_cdc``, none of which the derivative changes. ``mse_read_tag``
already cuts 32 tags down to 2, and the tag count enters none of its rules.
The derivative's RTL keeps the cycles that it models: the receiver's lookup
on beat 0, the line register and its write slot (one phase for both banks),
the drain's probe and decision, the release of the tag at the decision, and
the issue. The bank select acts on the read data after the decision, outside
the model, and the realigner's room, which a register behind the banks would
change, is a free choice there. A stage added to the receiver's lookup, the
drain's probe, decision or release, or the chunker's choice of tag would
change the cycles of the read tag's pipeline, and the model would have to take
it before sign-off.

The derivative's bench adds ``+test=ack_expiry``, which sends one line into an
empty window and times its ACK to meet the ack timer's expiry, at two
ACK_TIMEOUT values, and requires that nothing is retransmitted. It is the
second case of the table under Protocol models, which the released bench does
not run, and it catches the timeout queuing a line that an ACK retires in the
same cycle.

Known deviations
================

* Short streams run below one line every two cycles, because each stream ends
  with a partial line and a token (see Rate and the two windows). The
  requirement's rate holds for streams of 8 KB and more.
* The sustained workload, with streams that start and end while it is counted,
  runs at 97.8% to 98.2% read and 98.1% to 98.6% write at a constant 490-cycle
  port-to-port round trip (40 workloads), below the 99% target. The 32 tags of
  eight lines keep 99% each way, with the margin of Read round trip, only up to
  470 cycles without NAKs; with the workload's NAKs and lost line the write rate
  stays about 99.2% at any round trip, too close to 99% for the margin (Read
  round trip).
* The derivative's sustained workload at its 980 cycles runs at 98.1% to 99.1%
  read and 98.4% to 99.4% write (40 workloads), below the 99% target. Its 64
  tags keep 99% each way with the margin up to 920 cycles without NAKs, and with
  the workload's NAKs at no round trip (Round trip at 64 tags).
