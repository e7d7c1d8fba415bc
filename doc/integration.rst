Kemi-FRE integration notes
==========================

Kemi-FRE (``kemi_fre``) is the flow-record extractor of the 400GbE telemetry
NIC. It reads a copy of the received packets from the receive MAC on a
512-bit AXI4-Stream input and returns export frames to the host DMA on a
512-bit AXI4-Stream output, one packet per cycle on a single clock of
1.0625 GHz (941 ps). The block is a hard macro in ASAP7, a strip of eight
identical way partitions (``kemi_way``, 64 register file macros in all) with
the spine logic in the middle, and it is meant to sit between the MAC to the
north and the DMA to the south. Behaviour at the ports is specified in the
Kemi-FRE interface document, and the figures below are derived in the
Kemi-FRE plan.

Figures from layout runs are kept in this one table so that they can be
replaced after each release run. rel5 is the release run of 1.0 (commit
4edab05); every figure below is from it.

=========================================================  ==========================================  =====
Figure                                                     Value                                       Run
=========================================================  ==========================================  =====
Spread of the eight tap arrivals                           5.4 ps at SS, 4.3 ps at FF                  rel5
Insertion delay, ``clk`` pin to the latest register        528.6 ps at SS, 342.1 ps at FF              rel5
Mean clock arrival at the ways' registers                  500.6 ps at SS, 317.9 ps at FF              rel5
Mean clock arrival at the spine's registers                479.2 ps at SS, 295.2 ps at FF              rel5
Skew at the registers                                      70.3 ps at SS, 60.3 ps at FF                rel5
Mean arrival that the port budgets count from (sign-off)   445.9 ps at SS, 276.2 ps at FF              rel5
Power, sustained workload at TT                            669.9 mW, 656.0 mW of it in the eight ways  rel5
Static IR drop of the top (``make check-ir``)              1.39% on VDD, 1.12% on VSS                  rel5
Static IR drop of a way (sign-off)                         0.18% on VDD, 0.16% on VSS                  rel5
=========================================================  ==========================================  =====

The ways' power is the figure that the top's sign-off configuration gives
each instance, from the way's own sign-off run: 82.0 mW a way in release
1.0.1 and 1.1 (81.9 mW in rel1, rel2, rel3, rel5 and rel10). From release
1.2, ``make way-power`` writes it from the way's sign-off report on the
way's GDS that the top reads (52.84 mW on the gated way of run wg2).

Outline
-------

The die is 702.054 x 141.210 um (99,137.1 um2), with the core 2.16 um inside
each edge. It was fixed at RTL freeze and does not grow. Ways W0 to W3 stand
west of the spine and W4 to W7 east of it, each 67.716 x 136.620 um with
10.812 um channels between them, and the spine takes the 80.3 um between W3
and W4 (x = 310.9 to 391.2 um). The block is placed unrotated (R0), so that
packets enter on the north edge and frames leave on the south edge.

Pins
----

Every signal pin sits over the spine, on the north or the south edge. The
packet, frame and scan pins stand at least four tracks from their
neighbours on M5 and M7 and spread over the spine's whole width; ``clk``,
``rst_n`` and ``s_axis_tready`` stand eight tracks apart on M7.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Place
   * - ``clk``, ``rst_n``, ``s_axis_tready``
     - north
     - M7
     - x = 351.056, 351.568 and 352.080 um
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``scan_en``, ``scan_in``
     - north
     - M5 and M7
     - x = 310.9 to 391.2 um
   * - ``m_axis_*`` (``m_axis_tready`` included), ``scan_out``
     - south
     - M5 and M7
     - x = 310.9 to 391.2 um

The north edge carries 600 signal pins and the south edge 599. The supply
pins are on M9 (Supplies, below).

Clock
-----

``clk`` enters at the middle of the north edge and drives only the root
buffer of the block's H-tree (a BUFx24), placed next to the pin. The tree
reaches the eight ways' clock pins within the tap spread of the table, each
way builds its own tree from its pin, and the spine's tree hangs from the
tree's west arm. The block's registers therefore see the clock about one
insertion delay after the pin. The chip's tree should reach ``clk`` earlier
than the chip registers that talk to the block by about the block's mean
arrival, so that both sets of registers are balanced. The port budgets below
assume that.

Port budgets
------------

Budgets count from the mean clock arrival at the block's own registers, not
from the ``clk`` pin. The SDC takes it with ``at_mean_arrival clk``, which
makes the spine register whose arrival is nearest that mean, at every corner,
the reference pin of each port delay. At SS, the late corner, the mean is the
sign-off figure of the table. Every minimum delay is 0.

The table gives two means for the spine at SS, and they count different
arrivals at the same 9,654 spine registers. The sign-off figure (445.9 ps)
takes, at each register, the middle of its early and late arrival. The late
arrival carries the 5% late derate and the early one the 5% early derate, so
the middle is close to the arrival without derates. ``make check-clock``
gives the mean of the late arrivals alone (479.2 ps), which is the figure
that setup sees. The early mean is 412.5 ps, and (479.2 + 412.5) / 2 =
445.9 ps. Both were read again in one OpenSTA session of rel5's sign-off
netlist and SS parasitics (record of release 1.0.1), with the same results.
For the chip's clock balance, use the sign-off figure, because the chip's
own derates apply to both sides of a port path. The ways' clock pins are not
counted in either mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Func mode
     - Shift mode
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``m_axis_tready``
     - in
     - 375 ps
     - 375 ps
   * - ``s_axis_tready``, ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid``
     - out
     - 425 ps
     - 425 ps
   * - ``rst_n``
     - in
     - 200 ps
     - 200 ps
   * - ``scan_en``, ``scan_in``
     - in
     - 375 ps
     - 4,000 ps
   * - ``scan_out``
     - out
     - 300 ps
     - 4,000 ps

An input budget is the latest arrival at the pin, and an output budget is the
output delay that the receiving side takes out of the cycle. ``scan_en`` is
static in func mode, held at 0, and its 375 ps there is not timed. In shift
mode its 4,000 ps is timed to every scan flop and clock gate, those of the
ways included.
``s_axis_tready`` gets the export stream's 425 ps because the MAC decides its
next beat from it in the same cycle.

Transitions and loads
---------------------

The block's timing model carries ``max_transition`` of 200 ps on every input
but ``clk``, and the chip must keep its input nets within that. The top's SDC
assumes a BUFx4 (``BUFx4_ASAP7_75t_L``) driving each input, ``clk``
included, and a load of 3 fF on each output. Inside, 200 ps is the boundary
budget at every way input, and ``set_max_transition 200`` holds every net of
the design to it, clock nets included.

Reset
-----

``rst_n`` is synchronous and active low, and the interface (Reset) asks for
at least 2 cycles low. It is timed like a data input, so it must be driven
synchronously to ``clk``, and the block has no reset synchronizer. The spine
registers it once and each way again. ``s_axis_tready`` and
``m_axis_tvalid`` are each gated by the ``rst_n`` pin after their registers,
so both are low in every cycle with ``rst_n`` low, and these two paths are
timed with ``rst_n`` at 200 ps. After the last cycle with ``rst_n`` low,
``s_axis_tready`` stays low for 140 cycles while the ways clear the table,
and it rises in the 141st cycle. The first packet after a reset is always
discarded and counted in ``PKT_DROPPED``, so a configuration frame must not
be the first packet.

Scan
----

The block has full scan with 18 muxed-scan chains, two in each way and two
in the spine. ``scan_en`` high selects shift, which runs at 100 MHz (the SDC's
shift mode, 10,000 ps), and also opens the clock gates. In functional mode
``scan_en`` must be held at 0. Each scan flop feeds the next from its
inverted output, so a chain of odd length returns its input inverted. The
lengths are those that ``make check-scan`` counts on the final netlists.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition
     - Scan flops
     - ``scan_out`` against ``scan_in``
   * - 2w (w = 0 to 7)
     - way w
     - 1,927
     - inverted
   * - 2w + 1
     - way w
     - 1,926
     - true
   * - 16 and 17
     - spine
     - 4,827 each
     - inverted

The longest chain therefore needs 4,827 shift cycles, 48.3 us at 100 MHz.

Supplies
--------

The block is fed from above. VDD and VSS each have 33 M9 straps, 1.6 um wide
on a 21.6 um pitch (VSS at x = 6.16 um, VDD at x = 8.16 um, then every
21.6 um), running from y = 2.151 to 139.059 um, and these straps are the
supply pins. The M8 and M9 mesh feeds M7 and M6 straps, which cross the
ways and join the ways' M5 straps. The sign-off's IR analysis feeds
each net along the whole length of its M9 pins, so the chip must connect
every strap from above and not only at its ends. The timing models of both
levels give VDD and VSS as ``pg_pin`` groups (``primary_power`` and
``primary_ground``) at the corner's voltage, with no direction or arcs.

The specification limits the static drop to 3% of the supply per rail, and
the block's two levels take all of it: 0.5% in the way and 2.5% in the top,
each with every register file counted at 3 mW. Any drop in the chip's grid
above M9 comes on top of the block's.

Routing layers and keep-outs
----------------------------

The ways route signals on M2 to M5 and the top on M2 to M7, with the clock
tree on M6 and M7 and M8 and M9 for the grid. The block's abstract blocks
every layer that the block uses over the whole die, except at its pin shapes
and one spacing around them, so the chip cannot route across it. Inside, each
way has a 1.08 um halo, and M2 and M4 are blocked between the ways' north
edges and the die edge, where the clock taps cross.

Hand-off views
--------------

``make views`` puts the hand-off views in ``build/views``. The netlists,
parasitics and layout are copied as the flow wrote them, and the
abstracts, timing models and SDC files are written from the final databases.

=================================  ================================================================
View                               Files
=================================  ================================================================
Layout                             ``kemi_fre.gds`` with the eight ways merged, ``kemi_way.gds``
Abstracts                          ``kemi_fre.lef``, ``kemi_way.lef``
Timing models                      ``kemi_fre_SS.lib``, ``kemi_way_SS.lib``, likewise TT and FF
Final netlists, with scan          ``kemi_fre.v``, ``kemi_way.v``
Parasitics                         ``kemi_fre_SS.spef``, ``kemi_way_SS.spef``, likewise TT and FF
Constraints of each mode           ``kemi_fre.func.sdc``, ``kemi_fre.shift.sdc``, and the same
                                   two for ``kemi_way``
Caveats                            ``CAVEATS.txt``
=================================  ================================================================

Note the following when using them:

- The register file ``fakeregfile_128x64`` has a typical-only Liberty view
  (0.7 V, 25 C), which the views of every corner use for all 64 macros. Every
  figure on a path through it is an estimate; sign-off times those paths
  with a 10% derate in place of the corners' 5%. No path from a way's input
  or to a way's output passes a register file (timed on the routed way of
  rel1), so no arc of either timing model rests on it. ``write_timing_model``
  reads no derate: with a late derate of 1.5 on every cell the way's SS model
  came out the same byte for byte.
- The kit has no layout for the register file, so both GDS files hold it as
  an empty cell of that name.
- Each Liberty file is written in its own session for one corner. The timing
  models have no driving cell, load, uncertainty, derate or case analysis, so
  they hold the paths of both modes at the functional clock of 941 ps, and
  the chip's SDC supplies the rest. They state only the maximum
  clock-to-output delays.
- The kit has one set of extraction rules, so the three SPEF files of a level
  are the same extraction.
- Each mode's SDC is the flow's SDC read on the routed database and written
  back, so its reference pins and delays belong to this layout.
- The top is not signed off yet. The README lists what is open.
