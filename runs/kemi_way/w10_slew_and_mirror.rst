The gated way in the release run rel12: slew after the hold repair, and a mirroring that followed the session's paths
=====================================================================================================================

rel12 was the release run of 1.2 as planned: a fresh clone of ae91980 at
``/work/rel12`` with an empty build folder
(``/var/cache/kemi-fre/rel12_build``), ``make clean``,
``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` and ``make views``,
started at 16:28:59. Its way did not sign off, so it is not a release.
Its step results and sign-off lines are in
``runs/kemi_fre/rel12_signoff_excerpt.txt``.
The run went on to the top and the ECO; what they gave is in the section
"The rest of rel12" below.

The way in rel12
----------------

The way's flow took 1 h 2 min 23 s (3,743 s). Its stage files equalled
those of wf4 and wf5 (fresh clones of 61679b2, record
``runs/kemi_way/w9_gated_way.rst``) up to ``3_place.odb`` (fc1d59c9) and
``4_1_cts.odb`` (2b38bee9), and differed from ``4_cts.odb`` on (0c22bf74
against 95ea40cc), the database after the tree stage's mirroring session::

  wf4, wf5  [INFO DPL-0020] Mirrored 7399 instances   HPWL after 169274.6 u
  rel12     [INFO DPL-0020] Mirrored 7398 instances   HPWL after 169275.0 u

The route ended clean, and the flow's final report read setup +5.1 ps at
SS and hold +6.0 ps at FF. The way's sign-off (8 min 40 s) and its
``--release`` run (7 min 37 s) each ended SIGNOFF FAIL on ``electrical``
alone (27 and 28 passed; ``power`` 52.959 mW, setup +8.3 ps, hold
+6.0 ps)::

  fail slew/func/SS: 14 pins over; worst _16602_/A 0.3603 ns (at most 0.32), _16406_/A 0.3601 ns (at most 0.32)
  fail slew/func/FF: 13 pins over; worst _16602_/A 0.3638 ns (at most 0.32), _16406_/A 0.3636 ns (at most 0.32)

Every pin over the limit is a load of ``net2779``, driven by
``place2780`` (BUFx10, a buffer of the placement's repair) with 51 loads
over about 31 x 21 um. On the extraction before the hold repair
(``5_3_eco``) its worst load read 272.6 ps, just over 85% of the limit
(272 ps), so the hold repair's slew rule moved the four loads over 85%
behind a BUFx12 at their middle (26.8, 75.7 um). The repair's route then
gave the net another tree, and the loads at the east side, which had been
near ones, read up to 363.8 ps (extracted with the flow's rules, the
sign-off read 360.3 ps at SS).

Two causes, two changes
-----------------------

The mirroring session follows the session's memory layout.
``optimize_mirroring`` ran at one thread since release 1.0.1, and gave one
result in every run from one checkout. On rel12's ``4_1_cts.odb`` in this
session:

.. list-table::
   :header-rows: 1

   * - Where the session ran
     - Mirrored
   * - ``make way-final`` in ``/work/wf6`` (a fresh clone of 360fbcb, stopped after the tree stage)
     - 7,399 (``4_cts.odb`` 95ea40cc, wf4's)
   * - ``make signoff`` in ``/work/rel12``
     - 7,398
   * - ``flow/common/mirror.tcl`` run by hand from ``/work/main`` with an absolute input path, four runs
     - 7,398 each
   * - the same from ``/work/wf4`` (two runs), ``/work/rel12``, and from ``/work/wf4`` with only four variables set (``env -i``)
     - 7,398 each
   * - under a make file that sets the flow's exported variables, from ``/work/wf4``
     - 7,398
   * - from copies in ``/tmp/mt_aaaaaa``, ``/tmp/mt_bbbbbb``, ``/tmp/mt_c`` (relative paths, ``env -i``)
     - 7,399 each
   * - the same from ``/tmp/mt_dddddddddddd``
     - 7,398

The inputs were the same file in every run, so the result follows the
lengths of the session's paths and variables, which move where its data
lands in memory; the command's source was not read. The mirroring now
runs through ``flow/common/mirror.sh``: a new folder
``/tmp/kemi-mirror.XXXXXX`` (a name of fixed length), copies of
``mirror.tcl`` and ``setup.tcl`` under their relative names, the database
as ``in.odb``, and ``env -i`` with ``PATH`` and ``FLOW_HOME`` only. From
``/work/main`` and from ``/work/st``, the second with a 200-character
variable set in the caller, it gave the same files, byte for byte:
``3_place.odb`` fc1d59c9 (6,026 mirrored, as in every build) and
``4_cts.odb`` 0c22bf74 (7,398, rel12's). The script stops unless
``FLOW_HOME`` is ``/opt/orfs/flow``.

The slew rule moved too few loads. ``flow/kemi_way/slew_mend.tcl`` now
holds the hold repair's slew procedures, and ``eco_hold.tcl`` uses them in
two steps:

- Before the route, every net with a load over 75% of the limit (240 ps)
  on the extraction at hand is split in two at the median along the longer
  side of its loads' box, and the half farther from the driver goes behind
  a BUFx12 at that half's middle.
- After the route, the way is extracted again (the database is written
  first, since the extraction drops the router's patches in memory). A net
  with a load over 90% of the limit (288 ps) is split in the same way, and
  every signal net is routed once more. If one is left after that, the
  stage fails (FLW-0158). The database is written under a partial name and
  renamed at the end, so that make never takes a failed stage for a
  finished one.

The check after the route was run on rel12's final database
(``6_final.odb``, extracted with the flow's rules), where it found the net
that the sign-off failed::

  [INFO FLW-0154] 25 pins over 90% of the slew limit, 1 nets to mend
  late nets: net2779

The new stage on rel12's ``5_3_eco.odb``
-----------------------------------------

The stage ran by hand on a copy of rel12's ``5_3_eco.odb`` and its
extraction (in ``/work/st``, 22 min beside the top's flow):

- 67 endpoints short of 10 ps of hold, each given a delay cell;
- 189 pins over 75% of the limit on 14 nets, each split (net2710 42 of
  85 loads, net2580 50 of 100, net2779 25 of 51, net2777 27 of 54,
  net2765 21 of 42, net2447 19 of 38, net2501 15 of 30, and seven nets of
  2 to 10 loads);
- the route's violations by iteration 9,862, 2,365, 2,302, 391, 130, 46,
  46, 1, 1, 1, 1, 0;
- on its new extraction, no pin over 90% of the limit, so no second route.

The swap stage after it (``flow/common/eco.tcl``, run by hand) read setup
+2.4 ps at SS and hold +2.3 ps at FF, swapped four cells to SLVT, and
ended at setup +5.5 ps. With the new mirroring the stages up to
``5_3_eco`` are rel12's, so this is what a build of bc97726 gives, if the
stage repeats; the fresh builds below check that.

Fresh builds of bc97726
-----------------------

wf8 and wf9build were fresh clones of bc97726 at ``/work/wf8`` and
``/work/wf9build`` (checkout paths of 8 and 13 characters), each with an
empty build folder and ``make way-final`` at the pinned thread counts,
side by side and beside rel12's top flow (1 h 12 min each).

.. list-table:: Stage files (SHA-1, first 8 digits)
   :header-rows: 1

   * - File
     - wf8
     - wf9build
     - rel12
   * - ``3_place.odb``
     - fc1d59c9
     - fc1d59c9
     - fc1d59c9
   * - ``4_cts.odb``
     - 0c22bf74
     - 0c22bf74
     - 0c22bf74
   * - ``5_1_grt_repair_1.odb``
     - b63ee70d
     - ed90aa85
     - ed90aa85
   * - ``5_3_eco.odb``
     - 48a83914
     - 945c8d42
     - 945c8d42
   * - DEF written from ``5_3_eco.odb``
     - 0c03a505
     - 0c03a505
     -
   * - ``6_final.odb``
     - 2b9f4636
     - 93c94abd
     -
   * - ``6_final.def``
     - 329d0ed4
     - 329d0ed4
     -
   * - ``6_final.gds``
     - a0f07654
     - a0f07654
     -
   * - ``handoff/kemi_way.v``
     - acef1dbe
     - acef1dbe
     -
   * - ``5_5_eco_swaps.txt``, ``routed.png``
     - 8e16a414, 1f206300
     - 8e16a414, 1f206300
     -

Both mirroring sessions gave the same databases in both builds and
rel12. From the first repair session on global route
(``flow/kemi_way/grt_repair.tcl``: pin access, global route, repairs,
detailed placement) the databases differ in 497 bytes of 22.5 MB, while
the instances, their cells, places and orientations, the nets' pins,
every log line but the times, the DEF, the GDS and the netlist are the
same; what those bytes hold was not found. So the layout repeats across
checkout paths, and the databases' bytes do not.

Both builds made the stage described above: 67 delay cells, 14 nets
split (189 pins over 75%), the route clean, no pin over 90% on the new
extraction, four swaps; the final report read setup +5.5 ps at SS and
hold +2.3 ps at FF. On the extracted way after the swaps
(``reports/5_5_eco_after.*``): flops' insertion 272.8 to 323.0 ps at SS
(mean 294.2, skew 50.3 ps) and 157.2 to 187.1 ps at FF (skew 29.9 ps);
the 16 macro clock pins at 284.3 to 291.3 ps at SS; the bank gates'
enables with 65.2 ps (bank 0 read), 112.3 ps (bank 1 read), 150.8 ps
(bank 1 write) and 170.4 ps (bank 0 write) of setup at SS; 18,778 cells
in 2,915.9 um2, SLVT 3.7% of cells, hold buffers 3.79% of cell area.

Where the gates and their buffers stand in wf8's ``6_final.odb``
(``scripts/clock_gate_places.tcl``, lower left corners in um): the read
and write gates of bank 0 at (33.858, 133.380) and (33.858, 133.650), of
bank 1 at (33.858, 32.940) and (33.858, 32.670), each with its BUFx8 at
x = 34.884 in its row and a BUFx4 at each macro pin (x = 6.588, 27.972,
39.366 and 60.750); the port registers' BUFx12 at (63.342, 71.280) behind
one BUFx2 at (63.450, 74.520). The tree builder's buffers: 692
``clkbuf_*``, 465 ``clkload*``, 12 ``delaybuf_*``. Repair buffers: 743
``place*``, 1,082 ``hold*`` from the flow's hold repair, 67 ``eco_hold*``
and 14 ``eco_slew*`` from the routed stage.

wf8's sign-off
--------------

``signoff run signoff/kemi_way.toml -j 6`` on wf8 (signoff 1.6d, 9 min
27 s) passed 28 checks, ``electrical``, ``slack``, ``clocks``,
``power``, ``goals``, ``drc``, ``lvs``, ``ir``, ``equiv`` and ``rtl``
among them, and failed only ``record`` on the moved figures (power
52.962 mW against 81.94 mW, wire length 200,780 um against 211,870 um),
which the release run's ``--record`` writes. With its GDS written again
by the rule of a6ef694 (the way's via cells renamed, below; ``make``
redid only that file), a second sign-off gave the same: 28 passed,
``drc`` and ``lvs`` among them, only ``record`` failed, with the same
figures. Setup +9.5 ps, hold
+2.3 ps, worst slew 283.5 ps at SS (``eco_slew4203/A``, the input of the
BUFx12 that took the far load of ``_02123_``; the limit is 320 ps), and
52.962 mW against the goal of 60.0 mW. The check lines are in
``runs/kemi_way/wf8_signoff_excerpt.txt`` and the routed way's picture in
``runs/kemi_way/wf8_routed.png``. The power breakdown
(``scripts/power_breakdown.py`` on its power run)::

  Register file clock pins                    16.8867   31.88
  Other register file power                    0.1571    0.30
  Register file allowance (power.macro_mw)    24.0000   45.32
  Registers                                    3.9271    7.41
  Clock tree                                   4.4630    8.43
  Other logic                                  2.4608    4.65
  Leakage                                      1.0678    2.02
  Total                                       52.9625  100.00
  Active edges per cycle: 5.908 at 1.0625 GHz

The rest of rel12
-----------------

rel12 went on past its failed way, so the top was built from its frozen
RTL on rel12's way views and the ECO started on it. The top's flow took
2 h 18 min 41 s (8,321 s) beside the way runs above; its final report
read setup +20.5 ps at SS and hold +3.0 ps at FF. ``make way-power`` read
52.9593 mW a way from the way's report (its power check passed).

The top's sign-off (30 min 54 s) ended SIGNOFF FAIL, 25 passed, failed
``drc``, ``lvs`` and ``levels``, with ``ir`` open on its tool row at
4.47% on VDD and 3.93% on VSS: power 437.49 mW (the goal of at most
495 met), setup +18.9 ps, hold +3.0 ps. ``levels`` failed on the way's
failed report. ``lvs`` and ``drc`` failed on one cause::

  fail shorts: 1 shorts: VDD to VSS to _00016_ to _00100_ (the database has no metal on M4 at 699.060 122.010 um)
  fail rule/M4.S.1: 6639 of 'Min. vertical spacing between M4 : 24nm' at (364.44, 84.98) in kemi_fre, (359.05, 85.10) in kemi_fre, ...
  fail rule/M4.W.3: 18970 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  fail rule/M4.AUX.3: 1946 of 'M4 may not bend' ...  (M4.S.2: 4)

The point that ``lvs`` names is a VSS via between M4 and M5 of the top's
grid at (699.060, 122.040). The top's DEF defines that via,
``VIA45_1_2_58_58``, with an M4 pad of (-52, -12) to (52, 12) nm, but
the cell ``VIA_VIA45_1_2_58_58`` in the top's GDS held a second M4 pad
of (-60, -48) to (60, 48) nm. That pad is the way's: the way's DEF
defines a via of the same name with the larger pad (in the gated way's
builds wf2, wf4 and rel12), rel10's way one with the top's pad. Which
change of the way's grid script gave the larger pad was not traced, nor
whether wg2's way, on which the trial top passed ``lvs`` and ``drc``, had
it. The
top's GDS is written by reading the way's GDS into it, and cells of one
name are merged there, so every grid via of the top gained a pad that
its database does not have, 36 nm past the database's on each side:
spacing and width markers at the grid's vias in the spine (359.05 um is a
column of them), and a short wherever an M4 signal wire ran on the track
next to one. A comparison of the top's and the ways' shapes in that GDS
(M1 to M9, KLayout) found no overlap but the grid's M5 landings, the
same 7,285 as in rel10's top.

``flow/kemi_way/gds_via_names.py`` now renames the way's ``VIA_`` cells
with a ``kemi_way_`` prefix when the way's GDS is written, and stops if it
finds none. On rel12's way it renamed 11 cells; it failed on a missing
file and on its own output, which has none left. The top's GDS merged
again from rel12's top DEF with the renamed way GDS (same commands as
``top.mk``, in a scratch checkout) has both cells, each with its own pad.

Our checks on rel12's top, as steps of the run, all passed: ``scan``
(both levels' chains), ``four_state``, ``flat_timing`` (func setup
+15.9 ps at SS, hold +3.0 ps at FF; through the ways' pins +66.4 ps and
+20.9 ps; shift hold +4.8 ps at FF), ``ir`` (1.17% on VDD, 1.03% on VSS),
``targets`` (SLVT 4.18% of cells over both levels, hold buffers 3.89% of
the way's cell area, 8.31% of the top's, 4.98% of both) and ``views``
(model check). ``clock``: tap arrivals within 10.6 ps at SS and 9.1 ps at
FF (rel10: 7.5 and 6.2), insertion 534.1 ps at SS (rel10: 556.5), skew at
the flops 81.0 ps at SS and 58.0 ps at FF (rel10: 62.4 and 57.5), the
spine 17.3 ps before the ways' mean at SS (rel10: 3.6), worst neighbor
hold W3-spine 20.9 ps at FF.

The ECO's steps ran on rel12's top. ``eco_flow`` took 1 h 29 min 29 s
(5,369 s): the patch stage found the same 6 endpoints that differ in
function as in rel10, added 93 cells and 93 nets, and removed 40 cells of
the old cones; ``make`` wrote the except list from that report
(``build/eco/kemi_fre_eco.except.toml``, 40 cells, PR3). Placement put 94
new cells between x 317.5 and 352.6 um and y 111.2 and 135.5 um, with one
buffer for the five new loads of ``_20404_``; 204 nets changed their
pins, 110 of them had wires, and 52,298 unchanged nets kept theirs. The
repair route moved 17 unchanged nets, one of them a clock leaf net
(``clknet_leaf_52_u_parser.beat_clk``). 11 cells went to SLVT, and the
final report read setup +21.0 ps at SS and hold +3.0 ps at FF. The ECO's
sign-off passed ``frozen`` (7 of 7, with the generated list), ``equiv``,
``bench`` (15 items), ``electrical``, ``slack`` and ``routing``, failed
``lvs`` on the short above, and left ``ir`` open on its tool row (4.47%,
3.93%); it had not ended when this record was written (``drc`` runs
last), and ``eco_release`` had just started. Our checks on the ECO's
layout that had ended passed: ``eco_scan``, ``eco_targets`` and
``eco_views``.

With the renamed via cells, ``signoff run signoff/kemi_fre.toml --only
lvs`` on the merged-again GDS (rel12's top database, DEF and netlist,
signoff 1.6d) passed, 7 of 7 items::

  PASS  lvs          7 of 7 items passed, 371 s

``--only drc`` on the same GDS (55 min 12 s, the command's 213 windows)
no longer found the M4 spacing and bend markers at the top's grid vias,
and failed on one rule::

  fail rule/M4.W.3: 4834 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (495.31, 135.22) in kemi_fre, (495.43, 135.22) in kemi_fre, (495.12, 136.37) in kemi_fre and 4831 more; stock blocks have none

(495.31, 135.22) lies inside W5: these are the way's own 96 nm pads
(four times the 24 nm minimum width), which the way's sign-off, on its
36 windows, did not report. Run by hand on wf8's floorplan, the way's
grid script gave ``VIA45_1_2_58_58`` the 96 nm pad with
``add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3}`` (and a
second via ``VIA45_1_2_58_58_M3`` with a 24 nm pad), and only the 24 nm
pad without ``-ongrid {M3}``, release 1.1's line. The grid script is back
to release 1.1's line, and the stacks' M3 pads leave the tracks; no way
has been built or signed off with it yet.

