=================================
Migration stream engine interface
=================================

The engine has 1,040 ports, all on the south edge of the die. The tables below
list them from west to east in edge order, read requests first and
acknowledgments last. Every input is captured by a boundary flop in the
always-on strip and every output is driven from one, so each port is timed from
flop to flop. How the engine works inside is described in the *Migration stream
engine specification*.

Ports
=====

.. list-table:: Pins per interface, west to east
   :header-rows: 1
   :widths: 40 20

   * - Interface
     - Pins
   * - Read requests
     - 90
   * - Completions
     - 303
   * - Core clock and reset
     - 2
   * - APB
     - 84
   * - Power manager
     - 4
   * - Test
     - 40
   * - Writes
     - 450
   * - Acknowledgments
     - 67
   * - Total
     - 1,040

Read requests
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rreq_valid``
     - out
     - 1
     - A read request in this cycle
   * - ``rreq_tag``
     - out
     - 5
     - Tag, 0 to 31
   * - ``rreq_addr``
     - out
     - 64
     - Source byte address of the first byte
   * - ``rreq_len``
     - out
     - 10
     - Length in bytes, 1 to 512
   * - ``rreq_func``
     - out
     - 8
     - The stream's function number
   * - ``rreq_credit``
     - in
     - 1
     - One pulse grants one read request credit
   * - ``rreq_up``
     - out
     - 1
     - Link state of this interface

Completions
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cpl_valid``
     - in
     - 1
     - A completion beat in this cycle
   * - ``cpl_tag``
     - in
     - 5
     - Tag of the read
   * - ``cpl_beat``
     - in
     - 4
     - Bits 3:1 are the line index in the 512-byte block (source address bits
       8:6), bit 0 the half (0 for bytes 0 to 31 of the line)
   * - ``cpl_status``
     - in
     - 2
     - 0 for success. 1 and 2 mark an error line, whose data is ignored. 3
       marks an error line that also ends its read. It carries the index of
       a line of the read that the far side has not sent, and the far side
       sends no more lines of that read (Completion timing)
   * - ``cpl_data``
     - in
     - 256
     - Byte i is line byte 32 x half + i, and line byte j is the source byte
       at the line's 64-byte aligned address + j
   * - ``cpl_parity``
     - in
     - 32
     - Even parity per byte, ``cpl_parity[i] = ^cpl_data[8i+7:8i]``
   * - ``cpl_idle``
     - in
     - 1
     - The far side has no completion for this engine in flight
   * - ``cpl_credit``
     - out
     - 1
     - One pulse returns one line credit
   * - ``cpl_up``
     - out
     - 1
     - Link state of this interface

Core clock and reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asserted asynchronously
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - Always 1, no wait states
   * - ``apb_pslverr``
     - out
     - 1
     - Error response
   * - ``irq``
     - out
     - 1
     - Interrupt, level, pclk domain

Power manager
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pwr_off_req``
     - in
     - 1
     - Asynchronous level, requests the migration rail off
   * - ``pwr_good``
     - in
     - 1
     - Asynchronous level, the migration rail is up and within tolerance
   * - ``pwr_off_ack``
     - out
     - 1
     - The engine is quiesced, clamped, its partition in reset and its clock
       stopped, so the rail may go off
   * - ``pwr_idle``
     - out
     - 1
     - No stream is busy (a hint)

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - Test mode, static
   * - ``scan_en``
     - in
     - 1
     - Scan enable
   * - ``scan_in``
     - in
     - 19
     - Chain inputs. Bits 1:0 are the strip's clk chains, bit 2 the strip's
       pclk chain and bits 18:3 the partition's chains
   * - ``scan_out``
     - out
     - 19
     - Chain outputs, in the same order. All 19 bits are low while
       ``test_mode`` is low

Writes
------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wr_valid``
     - out
     - 1
     - A write beat in this cycle
   * - ``wr_beat``
     - out
     - 1
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - ``wr_seq``
     - out
     - 12
     - Link sequence number of the line
   * - ``wr_addr``
     - out
     - 64
     - Destination address of the line's byte 0 (64-byte aligned)
   * - ``wr_func``
     - out
     - 8
     - The stream's function number
   * - ``wr_first``
     - out
     - 1
     - First write of the stream
   * - ``wr_last``
     - out
     - 1
     - Last write of the stream
   * - ``wr_retry``
     - out
     - 1
     - Retransmission
   * - ``wr_data``
     - out
     - 256
     - Data of this beat, disabled bytes 0
   * - ``wr_be``
     - out
     - 32
     - Byte enables of this beat
   * - ``wr_parity``
     - out
     - 32
     - Even parity per byte, ``wr_parity[i] = ^wr_data[8i+7:8i]``
   * - ``wr_crc_valid``
     - out
     - 1
     - The line holds the last byte of a chunk
   * - ``wr_crc_pos``
     - out
     - 6
     - Byte index in the line of that chunk's last byte
   * - ``wr_crc``
     - out
     - 32
     - CRC-32C of that chunk
   * - ``wr_credit``
     - in
     - 1
     - One pulse grants one line credit
   * - ``wr_up``
     - out
     - 1
     - Link state of this interface

Acknowledgments
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ack_valid``
     - in
     - 1
     - An acknowledgment in this cycle
   * - ``ack_data``
     - in
     - 64
     - Bits 11:0 the sequence number, bits 13:12 the kind (1 ACK, 2 NAK),
       bits 63:14 reserved and ignored
   * - ``ack_idle``
     - in
     - 1
     - The far side has no acknowledgment for this engine in flight
   * - ``ack_up``
     - out
     - 1
     - Link state of this interface

Port timing
-----------

Port delays count from the mean clock arrival at the boundary flops. They hold
in the func, off and mbist modes. In the shift mode every port has 2 ns and
every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Ports
     - Input and output delay
     - Driver
     - Load
   * - ``cpl_*``, ``wr_*`` (next to the crossbar)
     - 400 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 5 fF
   * - ``rreq_*``, ``ack_*`` (far side of the switch)
     - 550 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``apb_*``, ``irq``
     - 4 ns of 10 ns (pclk)
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``pwr_*``, ``rst_n``, ``presetn``
     - asynchronous, synchronized by two flops, paths bounded to 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``test_mode``, ``scan_en``, ``scan_*``
     - 400 ps of 1 ns
     - ``BUFx2_ASAP7_75t_L``
     - 10 fF
   * - ``clk``, ``pclk``
     - clock
     - ``BUFx4_ASAP7_75t_L``
     -

The 1.2 GHz speed grade has the same ports, registers and behavior. Only the
``clk`` period changes, to 833 ps. The outside delays above stay as they are,
so the far side keeps its 400 ps and 550 ps, and the asynchronous paths are
bounded to one core cycle, 0.833 ns. Every figure given here in clk cycles
(timeouts, latencies, credit loops) stays the same in cycles and is shorter
in time, the 32 cycles of ``rst_n`` included.

Link states and credits
=======================

The four link states rise and fall together, as set out in the *Migration
stream engine specification*, section Link states. A transfer or credit pulse
presented in a cycle in which its interface's link state is high is accepted.
One presented while it is low is dropped, without a credit and without a flag.
While the link states are low every valid and credit output is 0. The one
exception is the end of a power-down's or reset's last cycles: the core's own
copy of the link state falls with the pins, and completion beats reach the
core two cycles after the port, so beats on ``cpl_valid`` in the two cycles
before the states fall are dropped as well, without a credit and without a
flag. Everything in flight is lost at a power-down in any case.

The far side, while a link state is low, sends nothing on that interface and
sets its credit count for it to zero. It raises ``cpl_idle`` once no completion
for this engine is in flight, and ``ack_idle`` once no acknowledgment is. The
idle inputs are read only while the link states are low. When the states rise
the sequence numbers restart at 0.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Interface
     - Credit
     - Unit
     - Rule
   * - Read requests
     - ``rreq_credit`` in
     - one request
     - Granted by the far side after ``rreq_up`` rises. The engine counts up
       to 63 credits in a 6-bit counter, and a pulse beyond that is lost.
   * - Completions
     - ``cpl_credit`` out
     - one line
     - Eight pulses in consecutive cycles after ``cpl_up`` rises, then one for
       each second beat received, whether its line was kept or dropped. A
       first beat without its second returns none.
   * - Writes
     - ``wr_credit`` in
     - one line
     - Granted by the far side after ``wr_up`` rises. The engine counts them in
       an 8-bit counter without an overflow check, so the far side must never
       have more than 255 credits granted and unused.
   * - Acknowledgments
     - none
     -
     - One acknowledgment can be accepted every cycle

Each cycle with a credit signal high is one credit. The time that each credit
loop leaves to the far side at full rate is given in the *Migration stream
engine specification*, section Credit loops.

Read request timing
===================

A request is one cycle with ``rreq_valid`` high, with all its fields valid in
that cycle. The engine sends a request only with a request credit in hand, and
each request uses one. The read covers bytes ``rreq_addr`` to ``rreq_addr +
rreq_len - 1``, all inside one 512-byte aligned block. It touches n lines, the
64-byte lines that hold its first to its last byte. After a request of n lines
the next request comes no sooner than 2n cycles later. A tag is issued again
only after the last line of its previous read has drained.

The far side returns every line that a read touches, as two beats, even where
the read covers only part of the line, and even after an error line of status
1 or 2. Only a line of status 3 ends a read early (Completion timing). The
bytes outside the read carry no meaning.

Completion timing
=================

A line is two beats in consecutive cycles, half 0 and then half 1, with the
same tag and line index. Lines of different reads, and of one read, may come in
any order. The far side sends a line only while it holds a line credit and
uses one for each line. Parity is checked on all 32 bytes of every beat.

A line with a nonzero ``cpl_status`` or a parity mismatch on either beat fails
its read. A line's status is read on both beats: the line fails if either beat
has a nonzero status, and it ends its read if either beat has status 3. The far
side sets the same status on both beats.

After a line of status 1 or 2, or a parity mismatch, the read still waits for
all its lines, so the far side must send every other line of that read or end
it with a line of status 3.

A line of status 3 is the last line that the far side sends for its read, as a
PCIe completer does when it ends a read with one Unsupported Request or
Completer Abort completion. It is two beats like any other line, carries the
index of any line of the read that the far side has not sent, uses a line
credit and returns one. No line of the read may be on ``cpl_valid`` after beat 1
of its status-3 line, whatever the order of its other lines. The tag can be
issued again 7 or 8 cycles after that beat, before the new request is on
``rreq_valid``, and a later line would then be taken as a line of the new
read. The line
fails its read, and every line of the read that has not arrived is then taken
as filled and failed. The read drains as any failed read does: its lines that
drained before the failure was known are written, the rest drain as poisoned,
the stream ends in error, and the tag is freed once the drain has taken the
read's last line, with no timeout. A status-3 line takes effect in the cycle in
which a data line in its place would have been written into the window, so it
meets the read's timeout exactly as a data line does.

A line of the read that arrives after its status-3 line anyway, while the tag
is still outstanding, is a line already filled: it is dropped, sets the
protocol-error status and returns its credit. This check only lasts until the
drain frees the tag. The *Requests that meet* table
gives the other cases: a status-3 line for a line index that has already
arrived, for a tag that is quarantined or not outstanding, and a status-3 line
that meets the read's timeout.

A read times out when it is the oldest read in flight and is still waiting for
a line READ_TIMEOUT x 16 cycles after its issue. Its issue is 3 cycles before
its request is on ``rreq_valid``. With T = READ_TIMEOUT, the read fails between
16T - 12 and 16T + 4 cycles after issue, and a read that becomes the oldest
after that time fails within about 4 cycles. Its tag is then quarantined until
the partition's next reset. Lines that still arrive for that tag are dropped
and set the protocol-error status, so software can see that the timeout was
shorter than the completer's latency. The exact cycle of a timeout follows from
the phase of the timer's tick, as given in the *Migration stream engine
specification*, section Read failures.

Write timing
============

A line is two beats in consecutive cycles, ``wr_beat`` 0 and then 1, with
``wr_valid`` high in both. The header fields (``wr_seq``, ``wr_addr``,
``wr_func``, ``wr_first``, ``wr_last``, ``wr_retry`` and the three ``wr_crc``
fields) are the same on both beats. While ``wr_valid`` is low, ``wr_data``,
``wr_be`` and ``wr_parity`` are 0, and the header fields hold the last line's
values (0 after reset). In the first four cycles of a power-down the header
fields show the lines that the partition still sends without ``wr_valid``, and
once the clamps close they read 0 until the next line. The engine sends a line only with a write credit in
hand, and each line, retransmissions included, uses one.

``wr_be[i]`` enables byte 32 x ``wr_beat`` + i of the line. The enabled bytes of
a line are one contiguous range, and disabled bytes are 0 in ``wr_data``. Both
beats are sent even when one of them has no enabled byte. For example, a line
with bytes 11 to 63 enabled has ``wr_be`` = 0xFFFFF800 on beat 0 and
0xFFFFFFFF on beat 1.

New lines carry consecutive sequence numbers (mod 4096), starting at 0 after
``wr_up`` rises. At most 256 lines are outstanding. A retransmission has
``wr_retry`` high and the same sequence number, address, function, flags,
enables, data and CRC fields as the line's first send. Retransmissions are sent
ahead of new lines, and a line that has started is always finished first.

``wr_first`` marks a stream's first write and ``wr_last`` its last. A stream of
one write has both. A stream that ends in error may end without a write marked
last. Two writes may have the same address, when the realigner splits a line
that would hold two chunk ends, and their byte ranges are then disjoint.

``wr_crc_valid`` marks the line that holds a chunk's last byte. ``wr_crc_pos``
is that byte's index in the line and ``wr_crc`` the chunk's CRC-32C over its
bytes in address order, as defined in the *Migration stream engine
specification*, section Realignment and CRC. A line holds at most one chunk
end. When ``wr_crc_valid`` is low, ``wr_crc_pos`` and ``wr_crc`` carry no
meaning.

Acknowledgment timing
=====================

An acknowledgment is one cycle with ``ack_valid`` high. The port has no credit,
and the engine takes one acknowledgment every cycle while ``ack_up`` is high.
An ACK retires the one line it names and is not cumulative. A NAK asks for the
line to be sent again. Kinds 0 and 3 are ignored and set the protocol-error
status.

If a NAK for an outstanding, unretired line is on the ack port in cycle c, the
first beat of its retransmission is on the write port in cycle c + 7 or c + 8,
provided no other retransmission is queued and a write credit is in hand. The
bench reports this as ``nak_latency_cycles``.

The ack timer restarts whenever the window base moves and whenever no line is
outstanding. With T = ACK_TIMEOUT, when a line goes out into an empty window
and gets no answer, its first retransmission's beat 0 is on the write port 16T
+ 4 cycles after the first send's beat 0, and the next ones follow 16T or
16T + 2 cycles apart. An ACK on the ack port exactly 16T - 4 cycles after the
first send's beat 0 meets the timer's expiry, and no retransmission follows.
A retransmission can still leave with its beat 0 on the write port up to 6
cycles after the line's ACK was on the ack port. The far side must accept a
line sent more than once and treat the copy as a duplicate.

The far side must not hold a line or an acknowledgment in flight for more than
7,600 cycles, so that an old copy never meets a reused sequence number. The
reason is given in the *Migration stream engine specification*, section
Protocol models.

APB timing
==========

The APB target is APB3 without wait states. A transfer is a setup cycle
(``apb_psel`` high, ``apb_penable`` low) followed by an access cycle (both
high). ``apb_pready`` is always 1, so every transfer takes two pclk cycles.
The read data and the error response are taken at the end of the setup cycle
and held through the access cycle, and a write takes effect at the end of the
access cycle. An access to an unmapped address, one with ``apb_paddr[1:0]``
not 0 included, ends with ``apb_pslverr``, writes nothing and reads 0. A
write to a read-only register is ignored, and a read of a write-only register
returns 0, both without an error.

An event reaches IRQ_STATUS 3 to 4 pclk cycles after it happens in the
engine. Events of one kind that happen while one of them is still crossing
are merged into one event, which crosses after the first. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is
nonzero, one pclk cycle behind the registers.

Power handshake
===============

``pwr_off_req`` and ``pwr_good`` are asynchronous levels, each synchronized by
two clk flops. ``pwr_off_ack`` and ``pwr_idle`` are driven from clk flops.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Power manager
     - Engine
   * - 1
     - Raises ``pwr_off_req``
     - Drops its link states, clamps the partition, resets it, stops its
       clock and raises ``pwr_off_ack``
   * - 2
     - Switches ``VDDM`` off, which drops ``pwr_good``
     - Stays in the off state with APB running
   * - 3
     - Switches ``VDDM`` on, and ``pwr_good`` rises
     -
   * - 4
     - Drops ``pwr_off_req``
     - Drops ``pwr_off_ack``, then powers the partition up once
       ``pwr_good`` is high and ``pwr_off_req`` low, and raises the link
       states after the idle handshake

Steps 3 and 4 may come in either order. If ``pwr_good`` falls without a
request, the engine powers the partition down in the same way but leaves
``pwr_off_ack`` low. The cycles of each step are given in the *Migration
stream engine specification*, section Power sequence. ``pwr_idle`` is high
while no stream is busy. It is a hint only and does not hold off a request.

Registers
=========

The registers are 32 bits wide at byte addresses, on pclk. Bits not listed
read 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 10 16 44

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4D530100
     - Block identifier
   * - 0x004
     - STATUS
     - RO
     - live
     - Engine state
   * - 0x008
     - IRQ_STATUS
     - W1C
     - 0
     - Events
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - Interrupt enables, same bits as IRQ_STATUS
   * - 0x010
     - STREAM_BUSY
     - RO
     - live
     - One busy bit per stream
   * - 0x014
     - READ_TIMEOUT
     - RW
     - 0x0100
     - Read timeout in units of 16 cycles
   * - 0x018
     - ACK_TIMEOUT
     - RW
     - 0x0100
     - Ack timeout in units of 16 cycles
   * - 0x01C
     - MBIST_CTRL
     - W
     - 0
     - MBIST start
   * - 0x020
     - DESC_SRC_LO
     - RW
     - 0
     - Source address bits 31:0
   * - 0x024
     - DESC_SRC_HI
     - RW
     - 0
     - Source address bits 63:32
   * - 0x028
     - DESC_DST_LO
     - RW
     - 0
     - Destination address bits 31:0
   * - 0x02C
     - DESC_DST_HI
     - RW
     - 0
     - Destination address bits 63:32
   * - 0x030
     - DESC_LEN
     - RW
     - 0
     - Length in bytes, bits 31:0
   * - 0x034
     - DESC_FUNC
     - RW
     - 0
     - Function number in bits 7:0
   * - 0x038
     - DESC_GO
     - W
     - 0
     - Stream number in bits 3:0, starts the descriptor transfer

Addresses from 0x03C to 0xFFC are unmapped.

STATUS
------

The bits pass two-flop synchronizers from clk, so they follow the engine two
to three pclk cycles late. The bits from separate synchronizers may change in
any order.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - link_up
     - The link states are high
   * - 1
     - rail_on
     - The partition is powered and unclamped
   * - 2
     - desc_pending
     - A command (DESC_GO or an MBIST start) is still crossing to the core
   * - 3
     - engine_idle
     - No stream is busy and no read or line is outstanding
   * - 4
     - mbist_busy
     - MBIST is running
   * - 5
     - mbist_done
     - The last MBIST run has finished. Held until the next accepted start or
       partition reset
   * - 6
     - mbist_fail
     - The last finished run found an error. Valid in reads after the one
       that first shows mbist_done

IRQ_STATUS and IRQ_ENABLE
-------------------------

An event sets its IRQ_STATUS bit, and writing 1 clears it. An event in the
cycle of a write that clears its bit leaves the bit set. IRQ_ENABLE has the
same bits. With ``STREAMS`` = 5, stream bits 11:5 and 27:21 read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Set when
   * - 11:0
     - stream_done
     - Stream s (bit s) has gone idle after all its lines were retired
   * - 27:16
     - stream_error
     - Stream s (bit 16 + s) has ended in error, after a failed read, or was
       aborted by ``rst_n`` or a power-down
   * - 28
     - mbist_done
     - An MBIST run has finished
   * - 29
     - protocol_error
     - A completion or acknowledgment broke the protocol, as listed under
       Requests that meet
   * - 30
     - rejected
     - A descriptor or an MBIST start was rejected

Every descriptor that DESC_GO accepts ends in exactly one report: rejected,
or its stream's done or error, also when ``rst_n`` or a power-down cuts it
(Resets at the ports). Only ``presetn`` loses reports, those set while it
holds the handshakes in reset. The bits belong to streams, not to
descriptors, so when a stream ends twice before software clears its bit, the
two ends show as one bit.

STREAM_BUSY
-----------

Bit s is high while stream s is busy, from the acceptance of its descriptor
until its last line is retired. It reads the live state through a synchronizer.

READ_TIMEOUT and ACK_TIMEOUT
----------------------------

Bits 15:0 hold the timeout in units of 16 clk cycles. The reset value 0x0100
gives 4,096 cycles. A new value reaches the core within 4 clk cycles of the
write. Software changes the timeouts only while the engine is idle. The
windows are given under Completion timing and Acknowledgment timing.

ACK_TIMEOUT = 0 disables the ack timeout. Lines are then sent again only after
a NAK, and a NAK dropped at a full queue is never recovered.

READ_TIMEOUT = 0 does not disable the read timeout. It fails every oldest read
that waits for a line, in the first write slot 4 or more cycles after its
request is on ``rreq_valid`` (7 or 8 cycles after issue). A status-3 line whose
beat 0 is on the port 1 or 2 cycles after the request (3 at an even slot phase)
is taken without a flag and changes nothing, because the read has already
timed out and its tag is quarantined. From 4 cycles on, the line sets
protocol_error as any line for a quarantined tag. A read timeout must exceed the read round
trip, so values below 33 (528 cycles) can fail reads at full rate.

MBIST_CTRL
----------

Writing 1 to bit 0 starts MBIST. The start crosses to the core like a
descriptor and sets desc_pending. It is accepted only while the link states are
high, the engine is idle and no MBIST run is going, and is otherwise ignored
and sets IRQ_STATUS.rejected. Writing 0 has no effect.

Descriptor registers
--------------------

DESC_SRC, DESC_DST, DESC_LEN and DESC_FUNC stage one descriptor for any
stream. Writing DESC_GO with a stream number copies the staged fields, starts
their transfer to the core and sets STATUS.desc_pending until the core has
taken them, about five pclk cycles. Any byte alignment of source and
destination is allowed. The source and destination ranges must not pass the
top of the 64-bit address space.

The core rejects the descriptor, without any other effect, and sets
IRQ_STATUS.rejected in these cases:

* the link states are low,
* the stream is busy, its end in the same cycle included,
* the stream number is ``STREAMS`` (5) or more,
* DESC_LEN is 0, or
* MBIST is running.

A typical start writes the four address registers, DESC_LEN, DESC_FUNC and
then DESC_GO. The next descriptor can be staged at once, but its DESC_GO waits
until desc_pending reads 0. The outcome shows as the stream's busy, done or
error bit, or as IRQ_STATUS.rejected, in any order relative to desc_pending.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What the ports show
   * - ``rst_n`` alone
     - The link states fall at the first clk edge of the reset, and the
       valid and credit outputs go to 0. Transfers in flight are lost, and
       the far side sees no more writes or requests for them. APB keeps
       working, STATUS.link_up and rail_on read 0, and each stream that was
       busy sets its error bit. After the release the engine powers its
       partition up and raises the link states after the idle handshake.
   * - ``presetn`` alone
     - APB registers return to their reset values, so ``irq`` falls and the
       timeouts return to 0x0100. The data ports carry on. Done and error
       events during the reset are lost.
   * - Both
     - Both of the above.

The register block's reset passes a two-flop synchronizer, so it lasts until
the second rising pclk edge at which ``presetn`` is high. A transfer whose
setup cycle ends at or before that edge writes nothing, reads 0 and ends with
``apb_pslverr``. A transfer that starts in the first or the second pclk cycle
after ``presetn`` rises therefore ends with ``apb_pslverr``, and the first one
to complete normally starts in the third. STATUS.desc_pending reads 1 for two
more cycles, until the command handshake's reset value has cleared, so a
DESC_GO or an MBIST start is first accepted in the fifth cycle. The
other STATUS bits restart from 0 in their synchronizer and read the live
state from the fifth cycle too. On the data
ports, the first transfer accepted after a reset or power-up is one in the
first cycle in which the link state is high.

A command (DESC_GO or an MBIST start) that a reset cuts has one of these
outcomes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cut by
     - Outcome
   * - ``presetn``
     - The command is loaded whole or not at all. Its report is lost if it
       comes while the reset holds the handshakes, which on the core side
       lasts until the second ``clk`` edge after the register block's reset
       ends, at the second rising ``pclk`` edge at which ``presetn`` is high.
   * - ``rst_n``, before the core side takes the command
     - Rejected
   * - ``rst_n``, after the take
     - The stream's error (aborted), unless the core had already rejected
       the descriptor or the stream had ended, in which case that report
       stands alone. A descriptor for a stream still running is rejected
       beside the running stream's error. An MBIST start not yet running is
       rejected.
   * - A power-down
     - As ``rst_n`` after the take
   * - Both together
     - Neither loaded nor reported

An MBIST run that has started and is cut by either reset or a power-down sets
no bit. At power-on ``presetn`` must still be asserted at the first rising
edge of ``clk``, with ``clk`` running from then on, because the core side of
the handshakes takes its reset from ``presetn``.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two completion lines for one tag, different line indices
     - The normal case for a split read. Both are written to their own
       window lines, in either order.
   * - A line that is already filled arrives again
     - The second copy is dropped, sets protocol_error and returns its
       credit. The first copy stands.
   * - A line for a tag that is not outstanding. A tag is outstanding from
       the cycle in which its request is on ``rreq_valid``.
     - Dropped, sets protocol_error and returns its credit.
   * - A line of a read that arrives again after the tag's next request is
       on ``rreq_valid``
     - Taken as a line of the new read if its index lies in that read and has
       not arrived. The far side must never do this.
   * - A line for a quarantined tag
     - Dropped, sets protocol_error and returns its credit.
   * - A line outside the range that its read touches
     - Dropped, sets protocol_error and returns its credit.
   * - A first beat not followed by its second in the next cycle
     - Dropped, sets protocol_error and returns no credit.
   * - A line cut by the link states falling between its beats: beat 0 on
       the port in cycle F - 3 and beat 1 in cycle F - 2, where F is the
       first cycle with the link states low at the pins
     - Beat 0 is taken and beat 1 is dropped, so the first beat is dropped
       without protocol_error and returns no credit. After a power-down this
       holds since release 1.3 (release 1.2 set protocol_error); ``rst_n``
       resets the partition and never reported it. The power-down or reset
       ends every busy stream in error. A line with beat 0 in cycle F - 2 or
       later is dropped whole, without a flag.
   * - A second beat without its first, or with another tag or line index
     - Dropped, sets protocol_error and returns one credit.
   * - A line sent without a credit
     - May be dropped. The far side must never do this.
   * - An error line and data lines of one read
     - The read fails. Its lines that drained before the error line arrived
       are written, the rest drain as poisoned, and the stream ends in
       error.
   * - A status-3 line and the read's lines that have not arrived
     - The read fails and ends. The missing lines are taken as filled and
       failed and drain as poisoned; the tag is freed after the read's last
       line, with no timeout.
   * - A line of a read, data or error, that arrives after the read's
       status-3 line while the tag is still outstanding
     - Already filled: dropped, sets protocol_error and returns its credit.
       This holds for a second status-3 line too.
   * - A status-3 line for a line index of its read that has already
       arrived (a duplicate)
     - Already filled: dropped, sets protocol_error and returns its credit.
       It does not end the read, which waits for its other lines or times
       out.
   * - A status-3 line for a quarantined tag, or for a tag that is not
       outstanding
     - Dropped, sets protocol_error and returns its credit, as any line for
       such a tag. No read is ended.
   * - A status-3 line outside the range that its read touches
     - Dropped, sets protocol_error and returns its credit. It does not end
       the read.
   * - A status-3 line after a line of status 1 or 2 of the same read
     - Ends the read, as on a read without errors.
   * - A line of a read that arrives after its status-3 line, once the tag
       has been issued again
     - Taken as a line of the new read if its index lies in that read and
       has not arrived. The far side must never do this.
   * - A status-3 line of a read that is not the oldest in flight
     - Ends the read whenever it comes. The read can no longer time out,
       and its tag is freed when the drain reaches it.
   * - A status-3 line of the oldest read, with beat 0 on the port by the
       last cycle in which a data line still beats the read's timeout
       (cycle 16 (s + T) - 3 in the *Migration stream engine
       specification*, section Read failures)
     - The read ends as failed, its tag is freed after the drain, and no
       timeout occurs.
   * - A status-3 line of the oldest read, with beat 0 on the port from
       cycle 16 (s + T) - 2 to 16 (s + T) + 1
     - The read times out first and its tag is quarantined until the
       partition's reset, as without the line. The line is taken without a
       flag and changes nothing.
   * - A status-3 line of the oldest read, with beat 0 on the port from
       cycle 16 (s + T) + 2 on
     - The read has timed out. The line is dropped and sets protocol_error,
       as any line for a quarantined tag.
   * - A status-3 line of a read that becomes the oldest after its timeout
       has passed, on the port within a few cycles of the older read's last
       line
     - The order is free: the read either ends or times out.
   * - ACK and NAK for one sequence number
     - Whichever comes first acts. A NAK after the ACK does nothing. An ACK
       after the NAK retires the line, and the queued retransmission is
       dropped if it has not been sent.
   * - Two NAKs for one line, or a NAK and an ack timeout
     - The line may be sent once or twice.
   * - A NAK when the retransmit queue is full
     - The NAK is dropped without a flag, and the ack timeout recovers the
       line.
   * - An ACK or NAK for a number that is not outstanding, or for a retired
       line (stale or duplicate)
     - Ignored, without a flag.
   * - An acknowledgment of kind 0 or 3
     - Ignored, sets protocol_error.
   * - An ACK that meets the ack timer's expiry on the base line
     - No retransmission (Acknowledgment timing).
   * - A retransmission and a new line ready together
     - The retransmission goes first, after any line already started.
   * - DESC_GO for a busy stream
     - Rejected, sets IRQ_STATUS.rejected. The running stream carries on
       unchanged. A running stream's descriptor cannot be written, because
       the DESC registers are staging registers shared by all streams.
   * - DESC_GO while desc_pending is 1
     - Ends with ``apb_pslverr`` and is ignored. The pending transfer
       carries on.
   * - A write to a DESC register while desc_pending is 1
     - Takes effect for the next DESC_GO. The pending transfer carries the
       fields copied at its own DESC_GO.
   * - An MBIST start while desc_pending is 1
     - Ends with ``apb_pslverr`` and is ignored.
   * - DESC_GO while MBIST runs
     - Rejected, sets IRQ_STATUS.rejected.
   * - DESC_GO or an MBIST start while the link states are low (rail off,
       power sequence or ``rst_n``)
     - Rejected, sets IRQ_STATUS.rejected, and desc_pending clears. Software
       starts work only while STATUS.link_up reads 1.
   * - An MBIST start in mid-traffic, or while MBIST runs
     - Rejected, sets IRQ_STATUS.rejected. Traffic and the running test
       carry on.
   * - An event in the cycle of a write that clears its IRQ_STATUS bit
     - The bit stays set.
   * - READ_TIMEOUT or ACK_TIMEOUT written while traffic runs
     - Whether a timer already running uses the old or the new value is
       free.
   * - A power-down request in mid-traffic
     - The link states fall at once and everything in flight is lost. Each
       busy stream sets its error bit. ``pwr_off_ack`` rises at the end of the
       sequence.
   * - ``pwr_off_req`` falls before ``pwr_off_ack`` rises
     - The power-down finishes with ``pwr_off_ack`` low, and the engine
       powers up again once ``pwr_good`` is high. If ``pwr_off_req`` falls at
       E30 or later, ``pwr_off_ack`` is high from E31 until E3 after the fall.
   * - A power-down or ``rst_n`` during MBIST
     - The run stops without a done event, and the MBIST status reads 0 after
       the partition's reset.
   * - ``rst_n`` alone, ``presetn`` alone, or both, in mid-traffic
     - As in Resets at the ports.

Deep-window derivative
======================

The deep-window derivative, ``mse_top_deep``, has the ports, registers and
behaviour given above, with the differences in this section. It carries 64
reads in flight instead of 32, so that full rate holds to about twice the
read round trip of the released block. The *Migration stream engine specification*, section Deep-window
derivative, derives the figures.

.. list-table:: Ports that differ
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rreq_tag``
     - out
     - 6
     - Tag, 0 to 63
   * - ``cpl_tag``
     - in
     - 6
     - Tag of the read
   * - ``scan_in``
     - in
     - 22
     - Chain inputs. Bits 1:0 are the strip's clk chains, bit 2 the strip's
       pclk chain and bits 21:3 the partition's chains
   * - ``scan_out``
     - out
     - 22
     - Chain outputs, in the same order. All 22 bits are low while
       ``test_mode`` is low

The ports keep their order on the south edge, read requests first and
acknowledgments last, so the derivative has 1,048 ports.

.. list-table:: Pins per interface of the derivative, west to east
   :header-rows: 1
   :widths: 40 20

   * - Interface
     - Pins
   * - Read requests
     - 91
   * - Completions
     - 304
   * - Core clock and reset
     - 2
   * - APB
     - 84
   * - Power manager
     - 4
   * - Test
     - 46
   * - Writes
     - 450
   * - Acknowledgments
     - 67
   * - Total
     - 1,048

The port timing, the link states, the credits and every rule of Completion
timing and Requests that meet hold with tags 0 to 63. The far side must
accept up to 64 reads of the engine in flight, one for each tag, and the
engine still counts at most 63 request credits. A tag is issued again only
after the last line of its previous read has drained, and 7 or 8 cycles after
beat 1 of a status-3 line at the earliest, as before. For 99% of full rate
each way with streams that start and end, the far side's port-to-port read
round trip must stay within 920 cycles, with a read's lines in order or in any
order: the longest round trip at which 40 workloads without NAKs, each answered
at a constant round trip, keep 99% with a margin of four standard deviations.
With the NAKs and the lost line of the sustained workload no round trip keeps
that margin, and at 900 cycles the derivative gives at least 98.9% each way
(specification, section *Round trip at 64 tags*). At 980 cycles it gives 98.1%
to 99.1% read.

The register map, the fields and the reset values are those of Registers. ID
reads 0x4D530100 as on the released block, so software cannot tell the two
apart by their registers. Two figures differ.

.. list-table:: Registers whose figures differ
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Released block
     - Derivative
   * - READ_TIMEOUT
     - Values below 33 (528 cycles) can fail reads at full rate
     - Values below 65 (1,040 cycles) can fail reads at full rate, because a
       read may hold its tag for up to 1,024 cycles
   * - MBIST_CTRL
     - A start tests nine macros
     - A start tests thirteen macros in parallel. mbist_done still rises
       2,563 ``clk`` cycles after the start is accepted, and mbist_fail does
       not tell which macro failed
