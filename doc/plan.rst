Kemi-FRE plan
=============

Kemi-FRE is the flow-record extractor of a 400GbE telemetry NIC. It looks up
every IPv4 packet of the receive path in a d-left flow table, counts packets
and bytes for each source and destination pair, and exports the records that
it evicts to the host. It is built in ASAP7 at 1.0625 GHz (941 ps) as one top
level, ``kemi_fre``, holding the spine logic and eight copies of the hardened
way partition ``kemi_way``. Each way holds 256 records in eight
``fakeregfile_128x64`` macros, so the block has 64 macros. The ports, records,
registers and the behaviour that can be seen at them are in the interface
document; this plan says how the block is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Job
   * - parser
     - spine north
     - reads the first beat of each packet, skips up to two VLAN tags, extracts pair and length, hands configuration frames to the decoder, discards the packet cut by a reset
   * - decoder
     - spine north
     - unpacks configuration slots, serves the global registers, drives the configuration chain
   * - selector
     - spine
     - key broadcast, in-flight window, hit / insert / replace / evict decision, sweeps, credits
   * - packer
     - spine south
     - merges the two export chains and the global status records, output FIFO, two records a beat
   * - way (x8)
     - partitions
     - hash, two banks of four macros, compare, update with bypass, export delay line, chain stages

Record store
------------

A record of 256 bits spans four macros of 64 bits at one row. The way has two
banks of four macros. Bit 7 of the slot index selects the bank and bits 6:0
the row. Each bank reads one row and writes one row per cycle through the
macros' separate read and write ports, so a way serves one lookup and one
write in every cycle. The macro model returns the old word when a read and a
write meet on one row in one cycle, but the design never uses that result.

Each bank has a read clock gate and a write clock gate, so a macro is
clocked only in the cycles in which its bank reads or writes. The read gate
opens for a valid operation whose slot index has the bank's bit 7, and the
write gate for a commit to the bank or during the table's initialization.
The macros keep their own read and write enables, so a closed gate only
removes edges on which the macro would have done nothing. The register
file's Liberty view charges 1.345 pJ for every edge on ``rclk`` and
``wclk`` whatever the macro does, which is 2.86 mW a pin at 1.0625 GHz.
Clocking all 16 pins of a way in every cycle took 45.7 of the way's
81.9 mW in release 1.1 (record ``runs/kemi_way/w8_way_power.rst``).

Lookup pipeline
---------------

Cycle ``k`` is the cycle in which an operation is on the ``key_*`` ports of
the ways. Edges are counted from the parser's output register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Register
   * - 0
     - spine
     - parser output (operation, pair, length, stamp)
   * - 1
     - spine
     - broadcast register, one copy for each half of the strip
   * - 2
     - way
     - key input register; the hash runs from here to the read address
   * - 3
     - way
     - macros sample the read address (end of cycle ``k + 1``)
   * - 4
     - way
     - response register: hit, empty, index, 40-bit stamp
   * - 5
     - spine
     - selector input register
   * - 6
     - spine
     - decision stage A: window correction by entries 2 to 6, ages, pairwise age compares
   * - 7
     - spine
     - decision stage B: correction by entry 1, choice, commit register
   * - 8
     - way
     - commit register; the new record is computed in the next cycle
   * - 9
     - way
     - macros sample the write (end of cycle ``k + 7``)

The loop from the parser's output register to the write is 9 cycles, within
the limit of 10. The decision takes two stages because the victim choice
compares eight 40-bit ages. That uses one of the two spare cycles in the
loop; the other is left for a repeater station. The window and the bypass
span the write edge minus the read edge, six cycles. A station before edge 2
leaves that span alone, while one between the read and the write adds a cycle
to both (``WINDOW`` in the package). The requirements' ten cycles bound the
loop, and the window needs only the part of it after the read.

In-flight window
----------------

A lookup ``M`` reads at edge 3 of its own and an earlier operation ``L``,
``d`` cycles ahead, writes at its edge 9. ``M`` sees that write in the macro
only if ``9 - d < 3``, so for ``d`` from 1 to 6 it does not. The selector
keeps the decisions of the last six cycles that write the table (update,
insert, replace, evict) with their way, index, pair, stamp and action. A sweep
that keeps its record and a read write nothing and leave an empty entry.

For each way the youngest window entry that targets the lookup's slot replaces
the returned flags. Its outcome is hit if its pair equals the lookup's pair,
empty if it was an eviction, and otherwise occupied with the entry's stamp as
last-seen. The ordinary rules (hit, lowest empty way, largest age, lowest way
on a tie) then run on the corrected flags, so a record written in flight is
judged on its true stamp, and ties fall as they would in sequential order.

Entry 1 is decided in the same cycle in which stage A of the next operation
runs. Stage A therefore applies entries 2 to 6 and also prepares, for each
way, whether the lookup's slot equals the slot of the operation one ahead and
how each age compares with the age that entry 1 would leave. Stage B
substitutes entry 1 with these precomputed bits, so it needs no subtraction or
wide compare.

Stage A is the longest path of the spine, so it never subtracts before a
compare. The tick advances at most once a cycle, so every window entry is
recent: its age is below 8 and is held exactly in three bits. Every other age
is ordered by its raw stamp and a wrap bit (stamp above ``T``), so the
pairwise compares start from the registered stamps. The ageing test of a sweep
compares the stamp against a registered ``T - TIMEOUT``. Stage B substitutes
entry 1 from registered "age is 0" and "age is 1" bits, then picks the hit,
else the lowest empty way, else the victim. Pair equality between an
operation and the six ahead of it is computed a cycle before the broadcast and
carried along as bits.

Way bypass
----------

The way keeps, for each operation in flight, the record that it read. Every
write that the macros sample from the operation's read edge up to the edge
before its own write replaces that copy when it targets the same slot, six
writes with these stages. The new record is computed from the copy, and an
eviction exports the copy. The response itself is the raw macro word, since
the selector corrects it.

Export path
-----------

Each operation produces at most one export record, and at most one operation
enters per cycle. The way at chain position ``p`` delays its record by ``p``
cycles in a delay line of ``WAYS/2 - 1`` stages, so that every record of the
operation in cycle ``k`` reaches the spine end of its chain in cycle
``k + 8 + WAYS/2 - 1``. Each chain hop is one cycle, through the way's output
register. The delay line costs ``WAYS/2 - 1`` records of flops in every way,
which is less than a buffer that absorbs collisions would need, and it leaves
no case in which a record must wait. The records of both chains and the global status records of that
operation arrive together at the packer, and at most one of them is valid.
The packer therefore writes at most one record a cycle into its FIFO of single
records, and pairs records only at the FIFO's output.

Export credits
--------------

A credit stands for one place in the output FIFO. Every accepted beat takes a
credit at once, and the parser returns it at edge 0 unless the beat starts a
lookup. A sweep or read is issued only while more credits are free than a
beat could take at the same edge: two while ``s_axis_tready`` is high, one
while it is low. A lookup, sweep or read keeps its credit until its decision shows that
no record follows (edge 7), or until its record leaves the FIFO for the output
register. ``s_axis_tready`` needs at least one free credit.

The longest hold is a record of the outermost way of a side. Counting from the
accept edge ``A``: parser output ``A + 1``, commit ``A + 8``, way write and
export stage ``A + 10``, spine end of the chain ``A + 14``, packer input
register ``A + 15``, FIFO write ``A + 16``, FIFO read ``A + 17``. The credit
can be used again by the beat accepted at ``A + 18``, so one packet per cycle
needs 18 credits. With the spare loop cycle, a station in each chain and the
registered ``tready`` this grows to 21. The FIFO holds 24 records, which leaves
three cycles of margin. A beat with one record holds only one FIFO place, and
credits count places, so a half-filled beat cannot overflow the FIFO.

Configuration path
------------------

The decoder holds one beat of configuration slots and keeps ``s_axis_tready``
low while any of them is still to be executed. A global write takes one
cycle, once any wait after an earlier command has ended and every sweep
admitted before it has reached stage A, where sweeps read ``TIMEOUT``. A hash
write that is accepted goes out on both chain branches as a header word and a
data word. Each hop is one cycle, so the outermost way applies a write four
cycles after the decoder sends it. After such a write or a read the decoder
waits eight cycles before its next command, so that an enable never overtakes
a hash word, a read never overtakes a write and a write never overtakes a
read. It executes a global read no sooner than 13 cycles after the previous
global read, because the selector holds one captured value until the status
record is built, 8 + ``WAYS/2`` cycles after the read. The registered
``s_axis_tready`` cannot fall in time for the beat after a configuration
beat, so the ready register is cleared at the edge that accepts a
configuration beat, from an EtherType decode of the beat at the port. No beat
follows until the decoder has finished.

A read of any register, way or global, travels the lookup pipeline as a read
operation. The decoder captures a global register's value when it executes
the read and the value travels with the operation. It needs a free credit and a cycle with no lookup, which the
decoder's hold on ``s_axis_tready`` provides. The addressed way emits the
status record in its export slot. A global read is captured by the selector
and enters the packer through its third input in the same slot.

Sweeps
------

The selector issues a sweep in a cycle with no lookup or read when the
credits allow it (Export credits) and the decoder holds no command. A flush walks the
``WAYS x 256`` slots once; the ageing walk continues from where it stopped.
The sweep's response comes from the named way. The decision is stage A and B
as for a lookup, with the window, and produces an eviction when the rule of
the interface holds.

Reset and initialisation
------------------------

Reset is synchronous. The top registers ``rst_n`` once and every way
registers it again, so the ways leave reset two cycles after the port.
``s_axis_tready`` and ``m_axis_tvalid`` are both gated by the ``rst_n`` pin
after their registers, so no transfer happens at an edge that samples reset
(a short path from the ``rst_n`` pin that the constraints budget). Every
control register and every valid bit has a reset, and data registers do not.
A reset of two cycles clears every pipeline, chain and handshake. After reset
each way writes zero records to its 128 rows in both banks, 128 cycles, while
the spine holds ``s_axis_tready`` low for 140 cycles.

Clocking and test
-----------------

There is one clock. Wide registers are gated by clock gates behind the
``kemi_clock_gate`` wrapper, whose test enable is ``scan_en``. Full scan uses
muxed scan flops, two chains in each way and two in the spine, 18 in all.
Modes are ``func`` (941 ps, ``scan_en`` held low) and ``shift`` (10 ns),
in which ``scan_en`` is timed to every scan flop and clock gate. A chain of
BUFx2 cells ahead of the enable's tree, six in a way and ten at the top,
keeps its hold with a minimum delay of 0 at the pin.

Size and way count
------------------

``WAYS`` may be 8 or 6 at the same rate, and it is chosen to come nearest to
the planned 175,000 cells. The first synthesis (ORFS, LVT first with SLVT
allowed, before scan) gives 15,967 cells and 4,430 um2 for a way, including
its eight macros, and 30,979 cells and 5,119 um2 for the spine. Eight ways
come to about 159,000 cells and six to about 127,000, so ``WAYS`` is 8. The
tree, scan and repair buffers added after synthesis bring the placed count
towards the plan's figure. No function was padded or cut to reach it.

The spine is twice its first estimate of 15,000 cells. Its 24-record FIFO
alone holds 6,168 flops and two read ports, and the spine has about 9,650
flops in all. Its column is sized from that area, below.

Floorplan
---------

The block is a strip between the receive MAC to the north and the host DMA to
the south. Ways stand in one row, W0 to W3 west of the spine and W4 to W7 east
of it. West ways are placed R0 and east ways MY, so every way's east edge,
with its key, response, commit, configuration input and export output pins,
faces the spine. A way's configuration output and export input pins sit on
its west edge at the heights of its neighbour's matching pins, so the chain
crosses each channel straight.

Way outline. After the scan swap the way holds 2,509.4 um2 of cells, and its
macros 8 x 280.9 = 2,247.2 um2. At 54% utilization the core needs
(2,509.4 + 2,247.2) / 0.54 = 8,808.5 um2. The core height is fixed at
134.46 um (498 rows), which gives a core width of 65.510 um, rounded up to
65.556 um (1,214 sites), and a die of 67.716 x 136.620 um at 53.96%. Inside
the way, bank 0 (slot index bit 7 clear) sits along the north edge and bank
1 along the south edge. Each bank is two back-to-back pairs of macros, R0 and
MY, whose pin edges face a shared channel or the logic, with 2 um halos. No
macro is rotated. The compare and update logic fills the middle between the
banks, next to the east-edge pins.

Strip. The spine holds 5,763.0 um2 of cells after the scan swap. At 54% over
a height of 136.62 um its column is 78.138 um wide, and with a 1.08 um halo
on each side the gap between W3 and W4 is 80.3 um. Each way's left edge is
moved up to the 48 nm M4 grid, so that its edge pins sit on the top's
tracks, which makes the channels 10.812 um. The core is
2 x 5.4 (end columns) + 8 x 67.716 + 6 x 10.812 + 80.304 = 697.7 um wide
(rounded to whole sites) and 136.89 um (507 rows) tall, and the die is
702.054 x 141.210 um, a ratio of 4.97 to 1. The plain channels between ways
are within the limit of 12 um and carry only repeaters, clock-tree buffers
and hold buffers. This outline is fixed at RTL freeze. The spine's later
synthesis with ABC's area script has 6,027.4 um2 of cells after the scan
swap, so the same column is 56.5% full.

Outline. The top's die is 702.054 x 141.210 um (99,137.1 um2) and the way's
67.716 x 136.620 um (9,251.4 um2). Both limits files carry these areas as a
goal on ``die_area_um2`` (at most 99,137.1 and 9,251.4 um2), so a level whose
die grows fails its sign-off.

Pins. The packet pins (``s_axis_*``) sit on the north edge and the export
pins (``m_axis_*``) on the south edge, both over the spine and so inside the
middle third, on M5 and M7 at least four tracks apart. The spine's 80.3 um
gives 418 M5 and 313 M7 slots at that pitch, and each edge's about 600 pins
fill 82% of them, so they spread over the whole spine. Each packet input
needs about 50 ps of delay at FF for hold (its minimum budget of 0 counts
from the mean arrival, and the derates move the first register's clock
later), which hold repair gives as about two HB4xp67 cells placed at the
pin side; at two tracks the pins, their registers and those cells packed
the spine's west 40 um and rel3's final global route overflowed there
(record ``runs/kemi_fre/grt_overflow.rst``).
``clk`` sits at the middle of the north edge, with ``rst_n`` and
``s_axis_tready`` beside it.

Layers and power. Ways route signals on M1 to M5 and carry their supply on M1
and M2 rails and M5 straps, which also reach the macros' M4 supply pins. The
top routes signals up to M7, crossing the ways on M6 and M7, and its grid uses
M6 and M7 to reach the ways' M5 straps and M8 and M9 for the main straps. The
top is fed over its M9 straps as block pins. The static drop is shared 0.5%
to the way and 2.5% to the top, with each macro at 3 mW.

Clocking
--------

The clock enters at the middle of the north edge. The top's clock is a
scripted H-tree on M6 and M7 with one tap per way, at the middle of each way's
north edge, where the way's own clock pin sits. With the taps at the middle of
each way's width, the branch points fall in the spine and the channels: the
root in the spine, the first level in the channels between W1 and W2 and
between W5 and W6, and the second level in the channels between W0 and W1, W2
and W3, W4 and W5, and W6 and W7. The spine's own tree is fed from the
trunk's west arm and is balanced to the mean arrival at the ways' registers.
Each way builds its own tree from its clock pin. Hold repair may use the
kit's hold delay cells, because most hold endpoints are scan inputs fed
straight from the previous flop of a chain.

Inside the way, the tree is built with the register files' clock pins and
the four bank gates off the clock. Each gate is then placed at the middle
of its bank's four pins with a BUFx8 beside it, which drives a BUFx4 at
each macro pin, because ICGx1 reaches the 60 ps clock slew limit at about
5 fF at SS. The gate is hung on the inner net of the ungated tree whose
arrival lands the four macros at the mean flop arrival, so the gate's clock
pin leads the macros by the gate and two buffer levels (114 to 121 ps at SS
in run wg2). The 48 registers that take the commit, reset and key-valid
ports are taken off the clock in the same way and hung on a BUFx12 of
their own, behind none to three BUFx2 as the chosen tap needs, and the key
gate, whose subtree the tree builder makes, is moved to the tap that lands
its registers at the mean. A check in the way's clock tree stage and final stage fails
when any macro clock pin is not driven from its own bank's gate through
buffers alone. In shift mode the gates' test enable keeps every macro
clocked.

Neighbouring ways share only part of the tree, and W3 and W4 share only the
root, so hold is closed on every path between neighbours and between the ways
and the spine, with flat timing across both levels. The targets are tap
arrivals within 20 ps of each other, insertion delay of at most 595 ps and
skew at the flops of at most 100 ps.

H-tree script
~~~~~~~~~~~~~

``flow/kemi_fre/htree.tcl`` builds the tree on the placed top, and the
balance part of ``flow/kemi_fre/cts.tcl`` then fits the spine to it.

Taps. The script finds the eight ``kemi_way`` instances by query, takes each
one's ``clk`` pin as a tap and orders the taps west to east. Each branch point
is the midpoint of the two taps or branch points below it, so both arms of a
branch have the same length. That gives four second-level points between the
taps of W0 and W1, W2 and W3, W4 and W5, and W6 and W7, two first-level points
between those, and the root between the two first-level points. The script
stops with an error if a point falls on a way or within 1 um of its halo.

Buffers. Each branch buffer is placed in the top row of its channel or of the
spine, centred on its branch point next to the ways' clock pins, and is
marked FIRM, so the legalizer moves other cells around it. The root is a
BUFx24, the first level BUFx16f and the second level BUFx12f, sized for arms
of 191, 78 and 39 um that end at way clock pins of 2 to 3 fF. Each arm of the
root is repeated once, by a BUFx16f in the row below the second-level buffer
of the inner channel (W2 and W3 on the west, W4 and W5 on the east). Without
it the root drove 2 x 191 um of M6 and the spine's feed, the arms ended at
256 and 405 ps of slew at SS, and the two halves of the tree arrived 55 ps
apart on the extracted layout. M2 and M4 are blocked between the ways'
north edges and the die edge, so the tap wires cross the ways on M6 and drop
onto the ways' M5 clock pins.

Spine feed. The spine is fed by ``clk_spine_feed_buf``, a BUFx12f hung on the
west arm next to the arm's buffer at the W2 and W3 branch point. It drives
``clk_spine_buf`` in the spine below the root, which drives the spine's
registers and clock gates. A BUFx12f with no load, ``clk_east_load``, sits at
the same place on the east arm, so both arms carry the same load. Part of the
spine's clock now runs through the same wires and buffers as the ways'. In
every run up to tr8b the spine was fed from the root. Its clock was then
mostly cell delay, which scales between corners more than the ways' partly
wire clock, so a spine balanced at SS came early at FF. In tr8b's clock report the mean
arrival at the spine's registers was 488.9 ps against the ways' 505.3 ps at
SS, and 284.3 ps against 319.4 ps at FF. A feed at the ways' pair level would
make the spine late even without balance buffers, because its tree is deeper
than a way's. At the tree, with placement estimates, the west-arm feed and
the balance below took the spine from 8.0 ps late at SS and 35.3 ps early at
FF against the ways (root feed, 150 ps budget) to 15.4 ps late and 11.8 ps
early (runs tcA and tcB in the run list).

Spine tree. The spine's ungated registers move behind a buffer of their
own, ``clk_ungated_buf``, in the row below ``clk_spine_buf``, so that their
branch can be delayed like the branch of a clock gate. The tree builder then builds only
the spine's nets (``clk_spine``, ``clk_ungated`` and each clock gate's
output) from BUFx4 to BUFx12f cells, and leaves the H-tree as built.

Balance. The target at each corner is the mean arrival at the ways'
registers: the mean tap arrival plus the middle of the way's latency span,
which the way's Liberty views give as minimum and maximum clock tree path
arcs. A common chain of BUFx2 cells goes ahead of the spine's feed, at the
input of ``clk_spine_buf``, one stage at a time while the latest branch still
gains from another stage, and its stages are placed in the rows below
``clk_spine_buf``. Then each gated branch, and the ungated one, gets a chain
of its own at its root, in up to three rounds. A BUFx2 stage adds about 17 ps at SS and
10 ps at FF, so no chain matches both corners. A branch gets the stage count,
from 0 to 30, that leaves the smaller of its two mismatches at SS and FF
against the ways' registers' mean arrival. After the balance every cell of
the tree is fixed and kept from the repairs, so that hold buffers cannot push
it aside.

Late port registers. A port budget counts from the mean arrival at the late
corner, and the capturing register's clock is read early, so a path from a
port loses the derates on the whole insertion delay. A spine register that
misses setup, and whose outputs have 20 ps to spare, gets up to three BUFx2
on its clock pin. The sign-off holds the registers on port paths within 5% of
the period (47 ps) of the spine's mean arrival, so the added delay stops
12 ps inside that window. The rule is ``flow/kemi_fre/late_registers.tcl``.
The tree applies it on placement estimates;
the routed ECO (``flow/kemi_fre/eco_route.tcl``) applies it again on the
extracted layout, before its hold cells, since routing can leave a register
short that met setup at placement (rel2: ``u_selector.ready``, 41 ps short
behind ``s_axis_tdata[102]``, got three stages).

Port budgets
------------

Budgets count from the mean clock arrival at the registers. After 28 ps of
setup uncertainty, 913 ps remain for a path that crosses a way's boundary.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the way
     - Inside the way
     - Reason
   * - ``key_*``, ``cmt_*``, ``rst_n`` (in)
     - 700 ps
     - 213 ps
     - the spine's broadcast and commit registers sit up to half the strip
       (about 340 um) away, and the way registers each input first
   * - ``scan_en`` (in, shift mode)
     - 4,500 ps
     - 5,472 ps
     - the top's 4,000 ps at its pin and up to 500 ps of the spine's tree;
       in func mode ``scan_en`` is held at 0 and not timed
   * - ``rsp_*`` (out)
     - 700 ps
     - 213 ps
     - outputs come from registers; the spine's input register is far away
   * - ``exp_in_*``, ``cfg_in_*``, ``scan_in`` (in)
     - 270 ps
     - 643 ps
     - the sender's output register and a channel of at most 12 um; the way
       crosses its own width to its output register
   * - ``exp_out_*``, ``cfg_out_*``, ``scan_out`` (out)
     - 660 ps
     - 253 ps
     - the receiver's input path; 270 + 660 = 930 covers the 913 ps and 17
       ps of channel wire, so two ways that meet their own budgets meet the
       path between them
   * - ``way_id`` (in)
     - 50 ps
     - rest
     - tie cells beside the way

Bank clock gate enables. A bank gate's clock pin leads the macros by the
gate and its two buffer levels, so its enable has that much less time than
the macro's own inputs. The read gate's enable ends the hash path, bit 7 of
the read index. On run wf8, a fresh build of the way's flow as it stands
(record ``runs/kemi_way/w10_slew_and_mirror.rst``), the enables had these
setup slacks at SS, from the flow's reports ``4_cts.gates.rpt``,
``5_1_grt.gates.rpt`` and ``5_5_eco_after.gates.rpt``:

.. list-table::
   :header-rows: 1

   * - Enable
     - Tree stage (placement parasitics)
     - Global route
     - Extracted, after the swaps
   * - bank 0 read
     - 96.6 ps
     - 65.7 ps
     - 65.2 ps
   * - bank 1 read
     - 138.1 ps
     - 114.2 ps
     - 112.3 ps
   * - bank 1 write
     - 214.7 ps
     - 194.0 ps
     - 150.8 ps
   * - bank 0 write
     - 225.2 ps
     - 198.9 ps
     - 170.4 ps

On the first gated way, run wg2, the bank 0 read enable had 51.7 ps at the
tree stage and 24.1 ps extracted (record
``runs/kemi_way/w9_gated_way.rst``).

At the top, packet inputs arrive 375 ps and export outputs leave 425 ps after
the mean clock arrival, as the specification sets. ``m_axis_tready`` is given
375 ps and ``s_axis_tready`` 425 ps. ``rst_n`` reaches ``s_axis_tready`` and
``m_axis_tvalid`` through one gate each, the second across the strip's
height, so ``rst_n`` is asked to arrive within 200 ps. Scan ports have 4 ns in
shift mode.

The register file's Liberty view is typical only (0.7 V, 25 C, clock to read
data 218 ps, setup 50 ps), so it carries a 10% derate, and every figure on a
macro path is an estimate.

Boundary transition budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The way's views give its input setup and hold as single values, so the top
sees the transition at a way pin only where the views limit it. Both levels
therefore share a budget of 200 ps of transition at every way input, and
the whole top is held to the same figure.

The way can take it. A spine input arrives 700 ps after the mean clock
arrival, and at SS the capturing flop is clocked about 40 ps earlier than
that mean and loses 28 ps of uncertainty and 18 ps of setup, so about 155 ps
remain inside the way for the port buffer, any delay cells and the wire. The
port buffer is a BUFx2. In the kit's LVT table at SS and 2.9 fF, it takes
23 ps (rising) and 26 ps (falling) behind a 20 ps edge and 43 and 52 ps
behind a 200 ps edge, so the budget costs about 20 to 27 ps of the 155 ps.
Hold wants the opposite corner, a sharp edge at FF, and delay cells do that
work. They go behind the port buffer, since in front of it they see the slow
edge: with a 150 ps input, an HB4xp67 between the pin and the buffer took
122 ps at SS, and the path lost all of its setup.

The top can deliver it. A way is 67.716 um wide and a channel 10.812 um, so
channels are 78.5 um apart and a net from the spine into W7 crosses about
300 um. With a repeater in each channel, a BUFx4 drives about 78.5 um of M6
at about 0.2 fF/um plus a way pin of 1 to 2 fF, about 20 fF in all. The same
table gives a rising output transition of 75 ps at 23 fF, so each stage ends
well inside the budget, and a stage may even skip a channel.

The budget was first set at 150 ps. Read against 150 ps, the extracted top of
tr8b, built without any limit, had 8,951 pins over it, 998 of them on way
pins with up to 1,088 ps; against 200 ps it had 1,632, of which 838 on way
pins. With 150 ps the top's placement put in 5,042 repair buffers, 3,808 of
them in the spine, against 2,403 in tr7, and global route then overflowed
1,787 times (M2 609, M6 334, M7 625). At 200 ps placement put in 3,969 and
global route had no overflow, so 200 ps is the budget.

Each level holds its side. The way's SDC gives every input a BUFx4 driving
cell, as sign-off asks, with a 200 ps transition at that cell's input for
setup and a sharp one for hold. The way's views are written with
``set_input_transition -max 200 -min 10`` and carry ``max_transition`` of
200 ps on every input but ``clk`` and the supplies. The top's SDC holds every
net to 200 ps with ``set_max_transition``, so its repairs place repeaters in
the channels and the spine, and sign-off's slew check reads the way pins
against the views.

The repairs aim below the limit, since the routed layout reads more than
the estimate they judge. The repairs on global-route parasitics aim 20%
below it (160 ps). The last repair, on the top's final global route, aims
30% below it (140 ps): on rel2's long nets the extracted layout read up to
1.26 times the final route's slew (337.8 ps against 268.0 ps on W0's
``key_data[14]``), which takes 140 ps to 176 ps and 160 ps to 202 ps. With
it, trial t9's sign-off read 177.8 ps at worst (record
``runs/kemi_fre/eco_slew.rst``).

Protocol models
---------------

Two Murphi models (``make model``, outside CI) check the protocol before the
RTL is trusted. ``messages.m`` is clocked at the level of cycles, with each
message a register and a valid bit that its receiver checks. It holds the
parser registers, the decoder with a global read and a way read, the selector
with its credits, two ways on one export chain (the inner one with a delay
line of one stage), the global status input, the packer input register, a
FIFO of three places and the output register. It checks credits against the
places held, collisions on the chain and at the packer, the output order
against a reference queue, packets that would overtake configuration
commands, and deadlock (a liveness property that everything drains once the
host is ready). Lookup outcomes are chosen freely there, since the second
model checks them.

``pipeline.m`` runs the lookup pipeline cycle by cycle with two ways of two
slots and three pairs, against a reference table that applies the same
operations one at a time. It is cut to a read at edge 1, stage A at edge 2, the
commit at edge 3 and the write at edge 4, with a window of three. Its distance
1 stands for stage B, 2 for distances 2 to 5, 3 for 6 (the write on the read
edge) and 4 for 7 and more, so every distance at which requests meet is
reachable. Reading a macro word at an edge that also writes it is an error. It
checks every decision and exported record against the sequential order, the
table after every write, and that no pair stands in two ways.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Verdict
   * - ``messages.m``
     - 260,672
     - 4,884,353
     - 42 s
     - no error, liveness holds
   * - ``pipeline.m``
     - 1,390,095
     - 13,700,204
     - 65 s
     - no error

The figures are from one run of ``make model`` with four threads. The models
leave out byte counts, first-seen stamps, the wrap of the stamp counter, reads
in the pipeline model, configuration writes, reset and initialisation, and the
decoder's waits after a read and between global reads. The pipeline model
has ageing sweeps with a timeout of zero ticks only.

The messages model found two faults in an earlier version of these rules,
and both became directed tests of the bench run ``test=protocol``, together
with the traces of the pipeline model:

* A sweep and a beat took the last credit at the same edge, so one record too
  many reached the FIFO with the host stalled. Sweeps and reads now need
  more free credits than a beat could take at the same edge.
* A lookup beat accepted the cycle after a configuration beat entered the
  pipeline ahead of the frame's read. The ready register is now cleared at the
  edge that accepts a configuration beat.

The models also settle points that the plan left open: a read gets no way
response and only the addressed way emits its status record, a window entry
gives a sweep only occupied or empty, the ways that a sweep does not name
return nothing useful, and with at most one tick a cycle and a timeout of at
least one, a record written by the operation one ahead is never aged out.

Verification
------------

The self-checking testbench ``tb/kemi_fre_tb.sv`` drives vectors that
``model/gen_cases.py`` writes from the reference model into ``tests/cases``,
and checks every export record and both handshakes against them. Its runs
are listed in ``tb/bench.json`` and named by their plusargs (``test=reset``).
The sign-off runs them on the RTL, and in its gatesim check on the
synthesized and final netlists from three random starts and from all ones.
``make check-four-state`` runs a second, short testbench
(``tb/four_state_tb.sv``) in Icarus from an all-X start.

Reset tests
~~~~~~~~~~~

The block has one clock and one reset, ``rst_n``, which is synchronous and
must be low for at least 2 cycles (interface, Reset). Every reset in the
generated runs comes from ``Case.reset`` in the generator, which writes a
reset of 2 cycles unless it is given another length, and closes the expected
records of the operations before it. The testbench holds ``rst_n`` low for
that many rising edges and already offers the next beat during the reset
(``present_next_beat``). ``rst_n`` is also low at the first rising edge, half
a period after time 0, so the first reset of a run has one edge more than the
generator writes. At the release the testbench drops the expected records
that have not arrived (``release_reset``), since the reset may cut them. Its
checks in ``sample`` then hold at every reset: ``s_axis_tready`` and
``m_axis_tvalid`` are low while ``rst_n`` is low, ``s_axis_tready`` is low in
cycles 1 to 140 after the release and high in cycle 141, ``m_axis_tvalid``
stays low during the initialisation, and no record arrives that the model
does not expect.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run
     - How it is covered
   * - A reset alone, with its outcome
     - ``test=reset``
     - Six resets. After four of them ``after_reset_checks`` reads back the
       global registers, ``PKT_DROPPED`` among them, and after the first also
       the hash words written before it. The status records must hold the
       model's values after reset.
   * - A reset in mid-traffic
     - ``test=reset``, ``test=protocol``
     - ``test=reset`` resets after 160 mixed operations with the host ready
       60% of the time, inside a packet whose later beats look like headers
       (``reset_packet``), while the decoder holds 13 commands, and with the
       output buffer full and the host stalled. ``test=protocol`` resets
       while replaces of every way are in flight.
   * - An access in the first cycle after the reset ends
     - ``test=reset``, ``test=protocol``
     - A beat with no gap follows every reset but one (the reset with the
       full buffer, which is followed by a second reset during the
       initialisation). It is offered from the release on, must be refused in
       cycles 1 to 140 and accepted in cycle 141, the first cycle that the
       interface allows. ``m_axis_tready`` is high from the first or second
       cycle after each reset, while ``m_axis_tvalid`` must stay low.
   * - Resets at the minimum length, alone
     - every run
     - Every reset after the first is 2 cycles. The first ``boot`` of
       ``test=reset`` writes a reset of 1 cycle, which the edge after time 0
       makes exactly 2 edges long (a trace shows ``rst_n`` low at the edges
       at 0.471 ns and 1.413 ns and high from the third). The first reset of
       every other run has 3 edges.
   * - Resets at the minimum length, together
     - none
     - Not applicable. ``rst_n`` is the only reset input, and the spine's and
       the ways' reset registers follow it.
   * - From a random start state
     - gatesim of ``test=reset``, ``make check-four-state``
     - gatesim runs every run from three random starts and from all ones, so
       in ``test=reset`` every record and handshake check follows a reset of
       exactly 2 edges from a random start. The four-state run holds
       ``rst_n`` low for exactly 2 edges from an all-X start, and fails if a
       control output or ``scan_out`` is unknown in any cycle after the
       release, or if no flow and status records come out. The mid-traffic
       resets start from states reached by seeded random traffic.
   * - In each cycle of a transfer between clocks
     - ``test=protocol`` (nearest case)
     - Not applicable, since there is one clock domain. The nearest case is a
       way read through the pipeline and the export chain, whose status
       record is on ``m_axis`` 18 cycles after the frame's beat is accepted.
       For each of the eight ways a reset starts in each of the cycles 1 to
       18 after the accept, the last one in the cycle in which the record is
       on the port and ``m_axis_tvalid`` must be low.

The gatesim check ran the shortened first reset of ``test=reset`` (2 edges)
and the resets of every way's read flight in the way's sign-off of rel2
(22 of 22 passed). On the RTL, ``test=reset`` passed in a trial build with
Verilator's random initial values (``--x-initial unique``, four seeds) and
with all ones.
