Design review
=============

The plan was reviewed against the requirements before design work, by reading
it and working concrete cases through it. A second review of the plan later
added six cases (R1 to R6), and the revised plan, with its two-stage decision,
export delay line and reads through the pipeline, was reviewed again in the
same way (R7 to R18). The plan for release 1.2, which gates the register
files' clocks, was reviewed against the flow and the release 1.1 ECO
(PR1 to PR3). Each finding below held for the plan as it then stood,
and the plan and the interface were changed as shown. Bench runs are
named by their plusargs.

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - A key hits, and hits again five cycles later. The second read is sampled at the edge of the first write, and the way's copy took only later writes, so one count is lost and an evicted record could be exported twice.
     - The way's copy of a record in flight takes every write to its slot from its own read edge up to the edge before its own write (six writes with the final stages).
     - ``test=repeat``; the pipeline model
   * - DR2
     - high
     - With the host stalled and one credit left, a frame of twelve reads makes twelve status records without credits, so eleven are lost.
     - A read, of a way or of a global register, is an operation of the lookup pipeline. It needs a free credit and a cycle with no lookup, and enters the packer in its own slot.
     - ``test=backpressure``
   * - DR3
     - medium
     - A sweep that keeps a record entered the window and turned the next packet's hit into "occupied", so the key went into a second way. The correction also compared the length, splitting one flow.
     - Only decisions that write the table enter the window. The correction gives hit, empty or occupied, and compares the 64-bit pair alone.
     - ``test=sweep``; the pipeline model
   * - DR4
     - medium
     - The host loads a new hash into one way while the table holds records placed under the old one, which can never be hit again, so a flow gets two records.
     - A hash write is accepted only while the table is disabled and clean after a flush, and is refused and flagged otherwise.
     - ``test=config``
   * - DR5
     - high
     - Two full configuration beats arrive back to back while the chain moves a few words, and most hash words are lost.
     - The decoder holds one beat of slots and keeps ``s_axis_tready`` low until all of them are executed.
     - ``test=config``
   * - DR6
     - high
     - Reset falls inside a packet; its later beats are then parsed as a header. A beat taken at the edge that samples reset is lost.
     - After reset the parser discards beats up to and including the first ``tlast``. ``s_axis_tready`` is gated by ``rst_n``.
     - ``test=reset``
   * - DR7
     - medium
     - A padded one-command frame executes its zero padding, and a truncated frame runs part of a command.
     - Slot 0 gives the command count. Slots beyond it, or not fully covered by ``tkeep``, are never executed.
     - ``test=config``
   * - DR8
     - medium
     - The spine was sized at the ways' cell mix, but its registers alone need more area.
     - The spine is sized from its register count, and the strip is derived again from synthesized areas.
     - first placed top (run record)
   * - DR9
     - medium
     - At about 2.5 W/mm2 the top's drop exceeds a 2% share.
     - The limit is split 0.5% for the way and 2.5% for the top, and the top is fed over its M9 straps as block pins.
     - ``ir`` at each level
   * - DR10
     - medium
     - With six ways the strip is 3.8:1, a three-tap branch has no symmetric branch point, and the scan ports don't fit.
     - The outline and the scan port width follow ``WAYS``, and the three-tap branch is matched by the H-tree script.
     - trial synthesis
   * - R1
     - high
     - With a coarse tick every packet evicts way 0, whose record holds its credit for 18 cycles; 16 credits give 0.89 packets per cycle.
     - The FIFO and the credits hold 24 records, derived from the 18-cycle credit loop plus the spare loop cycle, chain stations and the registered ``tready``.
     - ``test=workload``
   * - R2
     - high
     - A frame ends with a hash write to way 0 and the enable, and the next packet reaches way 0 before the hash word does, so the flow is split.
     - After a hash write that is accepted the decoder waits eight cycles, longer than the chain to the outermost way, before it executes a global write or a read.
     - ``test=config``
   * - R3
     - high
     - A single export record either waits for a partner forever, or a half-filled beat holds a FIFO place of two records and the FIFO overflows.
     - The FIFO holds single records, a beat carries one record when only one is waiting, and credits count record places.
     - ``test=odd``
   * - R4
     - high
     - The export chain has no back-pressure, so six evictions of way 0 followed by six of way 3 overflow way 3's buffer, and reads arrive with another latency.
     - Every way delays its record by its chain position, so all records of one operation reach the spine in the same cycle and never meet. Reads use the same slot.
     - ``test=chain``
   * - R5
     - medium
     - The way returned 16 bits of the last-seen stamp, so after 65,536 ticks a recent record looks older than an old one.
     - The way returns the full 40-bit stamp and the selector compares ages modulo 2^40.
     - ``test=stamps``
   * - R6
     - medium
     - A record written in flight was marked newest, so with equal stamps a packet one cycle behind evicted way 1 where the tie rule gives way 0.
     - Window entries keep their stamp, which replaces the returned one, and the usual oldest and tie rules then run.
     - ``test=repeat``; the pipeline model
   * - R7
     - high
     - A configuration beat is accepted at one edge and a lookup at the next, before the registered ``tready`` falls, so the lookup is judged with the old ``ENABLE``.
     - The beat after a configuration beat waits in the parser's input register until the decoder has executed every command.
     - ``test=config``
   * - R8
     - high
     - A read of ``STATUS`` followed by a write that clears it returned the new value, since the selector captured the register four cycles after the decoder moved on.
     - The decoder captures a global register when it executes the read, a way samples its register when the read reaches it, and the decoder waits eight cycles after a read and 13 cycles between global reads.
     - ``test=config``
   * - R9
     - high
     - The plan had no floorplan or clocking section, so the outline, pin sides, H-tree and per-way budgets could not be checked.
     - Floorplan and clocking sections added, derived from the synthesized areas.
     - first placed way and top (run records)
   * - R10
     - medium
     - The spine holds about 10,700 flops and two 24:1 read ports of 257 bits, 25,000 to 30,000 cells, not 15,000.
     - The spine is budgeted at its synthesized size before the outline is fixed.
     - first synthesis (run record)
   * - R11
     - medium
     - With one credit free, a sweep and a beat can both take it at one edge, and the 25th record of a flush is lost.
     - A sweep or read is issued only while more credits are free than a beat could take at the same edge.
     - ``test=backpressure``
   * - R12
     - medium
     - Stage A in series (select, subtract, compare) is about 790 ps at SS against 913 ps available.
     - The subtractions run in parallel with the index compares, leaving one compare after the select.
     - placed timing of the top
   * - R13
     - medium
     - A station between the read and the write moves the write to edge 10, and a 6-entry window then misses the lookup seven cycles behind.
     - The window and bypass span the write edge minus the read edge, set by ``WINDOW``.
     - the pipeline model
   * - R14
     - medium
     - With registered resets, ``tready`` and ``m_axis_tvalid`` stay high for a cycle after ``rst_n`` falls.
     - Both are gated by the ``rst_n`` pin after their registers.
     - ``test=reset``
   * - R15
     - low
     - The default matrices of the eight ways stack to rank 41, so sixteen pairs share their slots in every way.
     - Rows come from the SplitMix64 output function; the stacked matrix has rank 64.
     - ``test=random``
   * - R16
     - low
     - Stage B only tested equality with the age of the operation one ahead, which is wrong across the wrap of the 40-bit counter.
     - Stage A also gives less-than against that age.
     - the pipeline model
   * - R17
     - low
     - ``STAMP_LO`` and ``STAMP_HI`` can tear.
     - ``STAMP_HI`` returns the high bits latched at the last read of ``STAMP_LO``.
     - ``test=config``
   * - R18
     - low
     - The macro's Liberty is typical only, and the plan's texts disagreed on command timing, the flush length and several reset and frame cases.
     - Macro paths are marked as estimates. The interface now fixes the stamp phase, ``CLEAN`` after reset, the first packet after reset, bad targets, flush completion and partly covered slots.
     - ``test=reset``, ``test=config``
   * - PR1
     - high
     - The way's clock tree script took every macro clock pin off the clock, built the tree and hung both pins of each macro on a BUFx8 of the ungated tree. With the bank gates in the netlist the gates would then drive nothing, all 16 pins would stay clocked (about 82 mW a way against 60.0), and ``equiv`` and ``rtl`` would fail on macros clocked from plain ``clk``.
     - The tree script builds each gated net by hand: the gate at its bank's pins, a BUFx8 beside it and a BUFx4 at each pin, with the gate hung on the tap that lands the macros at the mean flop arrival. A check in the clock tree and final stages fails when a macro clock pin is not behind its own bank's gate; it failed on a copy of the clock tree database with one ``wclk`` moved back to the ungated tree (record ``runs/kemi_way/w9_gated_way.rst``).
     - the way's ``equiv``, ``rtl`` and ``power``; the flow check
   * - PR2
     - medium
     - ICGx1 reaches the 60 ps clock slew limit at about 5 fF at SS and cannot drive a 25 fF macro pin. Behind a buffer level the gate leads the macro by about 115 ps at SS, not by the gate alone, and the hash-to-enable path loses that much.
     - The lead is stated as the gate and two buffer levels. The enables' setup slack at SS is measured at the clock tree stage on placement parasitics and stands in the plan's port budgets. The wrapper keeps ICGx1, which the bench's gate model covers.
     - the way's ``4_cts.gates.rpt``; ``electrical`` and ``slack`` of the way's sign-off
   * - PR3
     - medium
     - The ECO's ``[frozen]`` except list (43 cells) was generated once from eco7's patch report and committed. Nine of its names are repair buffers numbered by that run, so on a top rebuilt on the release 1.2 way the names match nothing and ``frozen`` fails.
     - ``make`` writes the list from the patch stage's report on the database that the patch changed (``build/eco/kemi_fre_eco.except.toml``), before the ECO's sign-off, and the record gives its count.
     - the ECO's ``frozen`` on the rebuilt top
