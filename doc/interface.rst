Kemi-FRE interface
==================

Kemi-FRE counts the IPv4 traffic of a 400GbE receive path for each source and
destination address pair. It reads a copy of the received packets on one
AXI4-Stream port, keeps a flow table of ``WAYS`` x 256 records, and returns
evicted records and register reads on a second AXI4-Stream port. This document
gives everything that can be seen at the ports and registers of ``kemi_fre``
and of its partition ``kemi_way``. The pipeline that implements it is in the
plan.

Ports of ``kemi_fre``
---------------------

All ports are synchronous to the rising edge of ``clk``. ``WAYS`` is 8.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps (functional), 10 ns (scan shift)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 512
     - packet data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 64
     - byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     -  
   * - ``s_axis_tready``
     - out
     - 1
     -  
   * - ``m_axis_tdata``
     - out
     - 512
     - record 0 in bits 255:0, record 1 in bits 511:256
   * - ``m_axis_tkeep``
     - out
     - 64
     - all ones for two records, low 32 bits for one
   * - ``m_axis_tlast``
     - out
     - 1
     - always 1: every beat is one export frame
   * - ``m_axis_tuser``
     - out
     - 2
     - bit n set: record n is a status record
   * - ``m_axis_tvalid``
     - out
     - 1
     -  
   * - ``m_axis_tready``
     - in
     - 1
     -  
   * - ``scan_en``
     - in
     - 1
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - chains 2w and 2w+1 run in way w, chains 16 and 17 in the spine
   * - ``scan_out``
     - out
     - 18
     -  

Both streams follow AXI4-Stream. A transfer happens at a rising edge where
``tvalid`` and ``tready`` are both high. Once ``m_axis_tvalid`` is high, the
beat stays unchanged until it is taken.

Port timing
-----------

Every input but ``clk`` may reach its pin with a transition of up to 200 ps,
and the block's timing model carries that figure as ``max_transition`` on
those pins. The same 200 ps holds at every input of ``kemi_way``. Inputs and
outputs are timed from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The budgets of each port and the clock's insertion
delay are in the integration notes (Port budgets, Clock).

Flow records
------------

A record has 256 bits. A slot whose packet count is zero is empty, whatever
its other fields hold.

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 63:32
     - 32
     - source IPv4 address
   * - 31:0
     - 32
     - destination IPv4 address
   * - 111:64
     - 48
     - packet count
   * - 175:112
     - 64
     - byte count, the sum of the IPv4 total length fields
   * - 215:176
     - 40
     - first-seen stamp
   * - 255:216
     - 40
     - last-seen stamp

Bits 63:0 are called the pair. An address is taken as a 32-bit number in
network byte order, so the first byte of the address on the wire is bit 31.

Stamps count ticks of a 40-bit counter. A prescaler counts clock edges, and
at the edge at which it would reach ``TICK_DIV`` it returns to 0 and the
counter advances by one. Both are 0 after reset, and the prescaler counts
from the second edge at which ``rst_n`` is high. A write of ``TICK_DIV``
clears the prescaler, and a ``TICK_DIV`` write at the edge at which the
prescaler wraps still advances the counter. The stamp of a lookup is the
counter's value in the cycle that ends with the edge at which the packet's
first beat is accepted. A sweep or read takes the stamp of a beat accepted in
its place, the counter's value two cycles before it enters the pipeline.
Counts wrap at their width.

A status record answers a read command. A global register is sampled when
the decoder executes the read, and a way register when the way builds the
status record. The decoder sends no further command before that.

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 31:0
     - 32
     - register value
   * - 47:32
     - 16
     - register address
   * - 55:48
     - 8
     - target (way number, or 0xFF for the global registers)
   * - 255:56
     - 200
     - zero

Packet input
------------

Only the first beat of a packet is read. Byte offsets below count from the
first byte of the frame, and two-byte fields are big-endian.

1. The EtherType is at bytes 12 and 13. While it is a tag type and fewer
   than two tags have been skipped, the tag is skipped and the next
   EtherType is read four bytes later. The header length is ``L = 14 + 4v``
   for ``v`` tags. EtherTypes and tags are read whatever ``tkeep`` holds.
2. EtherType 0x0800 with ``tkeep`` covering bytes 0 to ``L + 19``, IPv4
   version 4 and a header length of at least 5 words makes a lookup. The
   pair is taken from bytes ``L + 12`` to ``L + 19`` and the length from
   bytes ``L + 2`` and ``L + 3``.
3. EtherType 0x88B5 makes a configuration frame.
4. Anything else, including a third tag, a short first beat or an IPv4 header
   that fails its checks, is ignored and counted in ``PKT_IGNORED``.

The tag types are 0x8100 and 0x88A8 in release 1.0. From release 1.1 the
legacy QinQ type 0x9100 is a tag type as well, at either position. An IPv4
packet behind an outer 0x9100 tag and an inner 0x8100 tag is then looked up
with ``L = 22``, where release 1.0 ignores it and counts it in
``PKT_IGNORED``.

A beat that follows a configuration beat is accepted only after the decoder
has executed every command of that beat. While ``CTRL.ENABLE``
is 0, packets that would make a lookup are ignored and
counted in ``PKT_IGNORED``. A lookup is counted in ``PKT_LOOKUP``.

Table operations
----------------

The block behaves as if it applied its operations one at a time, each to the
table that the operations before it left. The operations are lookups, sweeps
and reads, taken in the order in which they are admitted. The pipeline that
overlaps them is not visible at the ports.

Way ``w`` keeps its records in 256 slots. A pair ``P`` maps to slot
``h_w(P)`` of way ``w``, where bit ``b`` of ``h_w(P)`` is the exclusive OR of
``P[i] & M_w[i][b]`` over all 64 bits ``i``, and ``M_w`` is the way's hash
matrix of 64 rows of 8 bits.

A lookup of pair ``P`` with length ``n`` and stamp ``T`` does exactly one of
the following, checked in this order:

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Export
   * - hit
     - some way holds ``P`` in slot ``h_w(P)``: add 1 to its packet count, ``n`` to its byte count, set last-seen to ``T``
     - none
   * - insert
     - some way has slot ``h_w(P)`` empty: the lowest such way takes a new record (``P``, 1, ``n``, ``T``, ``T``)
     - none
   * - replace
     - every slot is occupied by another pair: the oldest record is exported and replaced by the new record
     - old record

A record's age is ``(T - last_seen) mod 2**40``. The oldest record has the
largest age, and of equal ages the lowest way wins. A pair never stands in two
ways, since an insert happens only after every way has missed.

A sweep names one slot (way and index) and carries its own stamp ``T``. An
ageing sweep exports the record and empties the slot when the slot is occupied
and the record's age exceeds ``TIMEOUT``. A flush sweep does the same for any
occupied slot. A sweep of an empty slot, or one that keeps its record, changes
nothing.

A read returns one status record with the value of one register at that point
of the order.

Sweeps and reads enter the pipeline only in cycles in which no lookup enters.
No sweep enters from the second edge after the one that accepts a configuration
beat to the edge that ends the cycle in which the decoder executes the beat's
last command.
Ageing sweeps run while ``CTRL.ENABLE`` is 1 and ``TIMEOUT`` is not zero. They
walk the slots in the order index 0 of ways 0 to ``WAYS - 1``, then index 1,
and so on, wrapping after index 255. The ageing walk starts at index 0 of
way 0 after reset and goes on from where it stopped after a flush. A flush
walks all slots once in the same order, starting at index 0 of way 0, and has
priority over ageing sweeps. Under traffic that fills every cycle with a
lookup, no sweep runs. On an idle link with the host ready, a flush issues one
sweep a cycle and takes about ``WAYS x 256`` cycles. Configuration frames sent
back to back slow a flush but do not stop it.

Export stream
-------------

Every export record is sent exactly once, and records leave in the order of
the operations that produced them. The block puts two records in a beat when
two are waiting and one otherwise. So which records share a beat depends on
timing, while the sequence of records does not. A beat with one record has
``m_axis_tkeep`` equal to 0x0000_0000_FFFF_FFFF, its record in bits 255:0,
and zero in bits 511:256 and in ``m_axis_tuser[1]``. ``m_axis_tvalid`` is
low in every cycle in which ``rst_n`` is low. Outside those cycles,
``m_axis_tkeep``, ``m_axis_tuser`` and ``m_axis_tlast`` are 0 while
``m_axis_tvalid`` is low. No record is lost, whatever ``m_axis_tready`` does: when the output
buffer cannot take the records that the operations in flight may produce, the
block stops admitting operations and lowers ``s_axis_tready``.

Admission and ``s_axis_tready``
-------------------------------

``s_axis_tready`` is low

* in every cycle in which ``rst_n`` is low, so that no beat is accepted at an
  edge that samples reset,
* in the 140 cycles that follow the last cycle with ``rst_n`` low, while the
  table is initialised,
* while fewer than one export credit is free,
* from the edge that accepts a configuration beat until the decoder has
  executed its commands.

With ``m_axis_tready`` high, the block accepts one beat in every cycle,
whatever the packets do to the table. The sustained rate is one packet per
cycle, 1.0625 Gpps.

Configuration frames
--------------------

A configuration frame carries 64-bit command slots. Slot 0 starts at the first
frame byte offset that is a multiple of 8 after the EtherType, so at byte 16
with no tag and at byte 24 with one or two tags. Slot ``s`` occupies the next
8 bytes after slot ``s - 1`` and may lie in any beat of the frame. A slot is a
32-bit header word followed by a 32-bit data word, both big-endian.

Slot 0 holds the command count ``N`` in bits 15:0 of its header; its data word
is ignored. Slots 1 to ``N`` are commands. A command is executed only when all
eight of its bytes are covered by ``tkeep``. Slots after slot ``N``, and slots that
the frame does not contain in full, are never executed. If slot 0 itself is not fully
covered, no command of the frame is executed. A slot up to ``N`` that
``tkeep`` does not fully cover sets ``STATUS.CFG_ERROR``, and a frame that
ends before slot ``N`` sets it after the commands of its last beat.
``CFG_FRAMES`` counts a frame at its first beat.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Meaning
   * - 31:24
     - opcode: 0x01 write, 0x02 read; any other value sets ``STATUS.CFG_ERROR`` and is skipped
   * - 23:16
     - target: 0x00 to ``WAYS - 1`` for a way, 0xFF for the global registers; any other value sets ``STATUS.CFG_ERROR`` and the command is skipped without a status record
   * - 15:0
     - register address

Commands are executed in slot order, and each sees the effect of the commands
before it. A packet that follows a configuration frame sees the effect of
every command in the frame. A read returns its status record in the export
stream after every record of the operations admitted before it.

The decoder executes the first command of a beat in the third cycle after the
edge that accepts it, later while it waits after an earlier command, for a
read until an export credit is free, or, for a global write, for sweeps
admitted before it. A global write takes effect at
the edge that ends that cycle. A hash write that is accepted is carried to the
way on the configuration chain. A refused hash write and a write to ``WAY_ID``
or an undefined way address are not sent on the chain and are followed by no
wait. After a hash write that is accepted, or a read, the decoder waits eight
cycles before it executes its next command, so that every way has applied the
write or sampled the read, and it executes a global read no sooner than 13
cycles after the previous global read.

A write to an undefined address or to a read-only register is ignored. A
read of an undefined address returns zero.

Global registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``; bit 1 ``FLUSH``: writing 1 starts a flush, reads 1 until it has completed; writing 0 or 1 during a flush leaves it running, and does not restart the walk
   * - 0x0001
     - ``STATUS``
     - RO/W1C
     - 0x2
     - bit 0 ``INIT_DONE``; bit 1 ``CLEAN``; bit 2 ``HASH_REFUSED`` (W1C); bit 3 ``CFG_ERROR`` (W1C)
   * - 0x0002
     - ``TICK_DIV``
     - RW
     - 1024
     - cycles per tick, 0 counts as 1; a write also restarts the cycle count of the current tick
   * - 0x0003
     - ``TIMEOUT``
     - RW
     - 0
     - idle timeout in ticks, 0 turns ageing off
   * - 0x0004
     - ``STAMP_LO``
     - RO
     - 0
     - tick counter, bits 31:0
   * - 0x0005
     - ``STAMP_HI``
     - RO
     - 0
     - bits 39:32 of the tick counter as it was at the last read of ``STAMP_LO``
   * - 0x0006
     - ``PKT_LOOKUP``
     - RO
     - 0
     - lookups admitted
   * - 0x0007
     - ``PKT_IGNORED``
     - RO
     - 0
     - packets ignored
   * - 0x0008
     - ``PKT_DROPPED``
     - RO
     - 0
     - packets discarded after reset
   * - 0x0009
     - ``CFG_FRAMES``
     - RO
     - 0
     - configuration frames received
   * - 0x000A
     - ``ID``
     - RO
     - 0x4B46_0008
     - 0x4B46_0000 plus ``WAYS``

Registers are 32 bits. RW registers read back as written (``CTRL.FLUSH``
aside, as its row says), and unused bits read 0. Counters wrap.

``CLEAN`` is 1 after reset, since initialisation empties the table. It is
set when a flush completes while ``ENABLE`` was 0 for the whole flush, and
cleared when ``ENABLE`` is set. A flush completes when its last sweep has been
admitted, and ``CTRL.FLUSH`` then reads 0. Any later operation comes after
that sweep in the order. ``INIT_DONE`` is set at the end of
the table initialisation.

Way registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000 +
     - ``HASH[k]``
     - RW
     - rows ``4k`` to ``4k + 3`` of ``M_w``, row ``4k + j`` in
   * - k, 0..15
     -  
     -  
     - bits ``8j + 7`` to ``8j``
   * - 0x0010
     - ``WAY_ID``
     - RO
     - the way number

After reset, row ``i`` of ``M_w`` is bits 63:56 of ``mix(64w + i + 1)``, where
``mix`` is the SplitMix64 output function on 64-bit words::

    z = z ^ (z >> 30);  z = z * 0xBF58476D1CE4E5B9
    z = z ^ (z >> 27);  z = z * 0x94D049BB133111EB
    z = z ^ (z >> 31)

Each matrix has rank 8, and the eight stacked into a 64 x 64 matrix have rank
64, so no two pairs share their slots in every way.

A hash write is accepted only while ``ENABLE`` is 0 and ``CLEAN`` is 1, since
records placed under the old hash could never be hit again. Otherwise it is
refused, the matrix keeps its value and ``STATUS.HASH_REFUSED`` is set.

Reset
-----

``rst_n`` is synchronous and must stay low for at least 2 cycles. Reset stops
everything at once: records in the table, in flight and in the output buffer
are lost, ``m_axis_tvalid`` falls, and every register returns to its reset
value. After reset the ways write empty records to every slot, which ends
within the 140 cycles of initialisation, and ``STATUS.INIT_DONE`` then rises.

Reset can fall in the middle of a packet, so after reset the block discards
beats up to and including the first beat with ``tlast``. That packet is counted
once in ``PKT_DROPPED``. The first packet after reset is therefore always lost,
whether or not reset cut it, and a configuration frame must not be the first
packet.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two lookups of one pair, any distance
     - the second sees the first's update (sequential order)
   * - lookups of two pairs in one slot
     - the second sees the first's insert or replace
   * - sweep and lookup of one slot
     - in admission order; a sweep that keeps its record changes nothing
   * - flush and traffic
     - in admission order; a flush does not stop lookups, and records inserted behind the flush's walk stay
   * - hash write while enabled or not clean
     - refused and flagged
   * - configuration and traffic
     - packets after a frame see all of its commands
   * - register write and sweeps in flight
     - sweeps admitted before the write are judged with the old ``TIMEOUT`` and ``ENABLE``
   * - read and eviction records
     - in admission order in the export stream
   * - two records in one beat
     - the older in bits 255:0
   * - reset and any request
     - reset wins; nothing in flight survives

Scan
----

``scan_en`` must be 0 in functional mode. While it is 1, every scan flop
takes the inverted output of the flop before it at each rising edge of
``clk``, and the clock gates stay open, the register files' bank gates
too. Chain ``n`` runs from ``scan_in[n]``
to ``scan_out[n]``, and a chain with an odd number of flops returns its data
inverted. Shift runs at up to 100 MHz (10 ns). The
chain lengths are in the integration notes (Scan).

Ports of ``kemi_way``
---------------------

``kemi_way`` is one way of the table. Its ports are timed from the cycle
``k`` in which an operation is presented on ``key_*``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     -  
   * - ``rst_n``
     - in
     - 1
     - synchronous, active low, registered inside
   * - ``way_id``
     - in
     - 3
     - way number strap
   * - ``scan_en``
     - in
     - 1
     -  
   * - ``scan_in``
     - in
     - 2
     -  
   * - ``scan_out``
     - out
     - 2
     -  
   * - ``key_valid``
     - in
     - 1
     - an operation in cycle ``k``
   * - ``key_op``
     - in
     - 2
     - 0 lookup, 1 sweep, 2 read
   * - ``key_data``
     - in
     - 80
     - lookup: pair in 63:0, length in 79:64; sweep: index in 7:0, way in 23:16; read: address in 15:0, target in 23:16
   * - ``rsp_valid``
     - out
     - 1
     - cycle ``k + 3``
   * - ``rsp_hit``
     - out
     - 1
     - the slot holds the pair
   * - ``rsp_empty``
     - out
     - 1
     - the slot is empty
   * - ``rsp_index``
     - out
     - 8
     - the slot read
   * - ``rsp_stamp``
     - out
     - 40
     - last-seen stamp of the slot
   * - ``cmt_valid``
     - in
     - 1
     - cycle ``k + 6``
   * - ``cmt_way``
     - in
     - 3
     - the way that writes
   * - ``cmt_action``
     - in
     - 2
     - 0 update, 1 insert, 2 replace, 3 evict
   * - ``cmt_stamp``
     - in
     - 40
     - the operation's stamp
   * - ``cfg_in_valid``
     - in
     - 1
     - configuration chain from the spine side
   * - ``cfg_in_data``
     - in
     - 32
     -  
   * - ``cfg_out_valid``
     - out
     - 1
     - to the next way outward
   * - ``cfg_out_data``
     - out
     - 32
     -  
   * - ``exp_in_valid``
     - in
     - 1
     - export chain from the next way outward
   * - ``exp_in_status``
     - in
     - 1
     - the record is a status record
   * - ``exp_in_data``
     - in
     - 256
     -  
   * - ``exp_out_valid``
     - out
     - 1
     - towards the spine
   * - ``exp_out_status``
     - out
     - 1
     -  
   * - ``exp_out_data``
     - out
     - 256
     -  

A bank's register files are clocked only in the cycles in which the bank
reads or writes, through one read and one write clock gate a bank. A gated
edge is one on which the macro would not read or write, so the ports see
no difference.

The response describes the slot as the macro read it in cycle ``k + 1``. It is
undefined when a write to the same slot is sampled at the read edge, and the
selector corrects it for every operation still in flight. The record that a
way writes or exports includes every earlier commit to its slot. A read
samples the way register when the status record is built, in cycle ``k + 7``.
Ways 0 to ``WAYS/2 - 1`` stand west
of the spine and the rest east of it. A way writes its slot
at the end of cycle ``k + 7``. The way at chain position ``p`` (0 for the
outermost way of a side, ``WAYS/2 - 1`` next to the spine) sends its export
record in cycle ``k + 8 + p``, so every record of operation ``k`` leaves the
innermost way in cycle ``k + 8 + WAYS/2 - 1`` and records never meet on the
chain. A way passes ``exp_in_*`` to ``exp_out_*`` one cycle later.

Configuration chain words come in pairs, a header word with the target in
bits 23:16 and the address in bits 15:0, followed in the next cycle by the
data word. A way applies a pair addressed to it at the end of the cycle in
which the data word is on ``cfg_in_*``, and passes every word on one cycle
later.
