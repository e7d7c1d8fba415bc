Kemi-FRE releases and sign-off
==============================

Each release of Kemi-FRE builds from its own commit, and its release run
is one invocation of the whole sign-off on a fresh clone of that commit.
The releases are described in order, followed by the sign-off run and the
open items. Run names refer to ``runs/runs.csv`` and the records under
``runs/``.

Release 1.0
-----------

Release 1.0 is the run rel5: ``make clean`` and ``SIGNOFF_RECORD=1 make
signoff`` on a clean checkout of commit 4edab05, in one invocation (record
``runs/kemi_fre/rel5_release.rst``, step table
``runs/kemi_fre/rel5_summary.txt``, sign-off lines
``runs/kemi_fre/rel5_signoff_excerpt.txt``), then ``signoff run --release`` on
both levels. The way is signed off; the top is open on the ``ir`` tool row
only (see Open items and known weaknesses).
The hand-off items are built by ``make signoff`` (step ``views``) or on their
own by ``make views``, into ``build/views/``:

.. list-table::
   :header-rows: 1

   * - Item
     - Files
   * - Top layout with the eight placed ways merged in
     - ``kemi_fre.gds``
   * - Way layout
     - ``kemi_way.gds``
   * - Abstracts (pins, supply pins, obstructions by layer; the top's M8 and M9 straps as supply pins)
     - ``kemi_fre.lef``, ``kemi_way.lef``
   * - Liberty timing models at SS, TT and FF, one corner a session, inputs limited to 200 ps, VDD and VSS as ``pg_pin`` supplies
     - ``kemi_fre_{SS,TT,FF}.lib``, ``kemi_way_{SS,TT,FF}.lib``
   * - Final netlists with scan
     - ``kemi_fre.v``, ``kemi_way.v``
   * - Parasitics at each corner
     - ``kemi_fre_{SS,TT,FF}.spef``, ``kemi_way_{SS,TT,FF}.spef``
   * - Constraints of each mode
     - ``kemi_fre.{func,shift}.sdc``, ``kemi_way.{func,shift}.sdc``
   * - Caveats
     - ``CAVEATS.txt``

``make check-views`` compares each level's Liberty model with timing of the
same netlist and parasitics at SS and FF (setup and hold at every input,
clock to output, input to output), within 5 ps or 2%. The views rest on the
register file's typical-only Liberty, so every figure through a register
file is an estimate. The H-tree script is ``flow/kemi_fre/htree.tcl``, with
the spine's balance in ``flow/kemi_fre/cts.tcl`` (plan, H-tree script), and
the release run's tap arrivals and neighbor hold are in
``runs/kemi_fre/rel5_clock.txt``. Chip integration is described in
``doc/integration.rst``.

Release 1.0.1
-------------

Release 1.0.1 is the run rel7: a fresh clone of commit 5c1fe2e, ``make
clean``, ``SIGNOFF_RECORD=1 make signoff`` and ``make views`` in one command
line with no restart (record ``runs/kemi_fre/rel7_release.rst``, step table
``runs/kemi_fre/rel7_summary.txt``, sign-off lines
``runs/kemi_fre/rel7_signoff_excerpt.txt``), then ``signoff run --release``
on both levels. Its hand-off views are in ``build/views/`` as for 1.0. It
rebuilds from a clean checkout: the way's stage files were the same byte
for byte in rel6, rel6b and rel7, three fresh clones, and the top's in rel6
and rel7 apart from one path string in its databases (the build folder of
the way's views). A clean rebuild of 1.0's files on a second machine had
given another way, whose detailed route did not end. What changed from
1.0:

- The way's cell mirroring runs first in a session of its own after
  placement and after the clock tree. Late in the clock tree stage's long
  session it gave three results in seven runs of the same stage on this
  machine, one of them the second machine's (record
  ``runs/kemi_way/w7_rebuild.rst``). The rebuilt way is rel3's, byte for
  byte, signed off there and in rel6 with setup +12.3 ps and hold +5.0 ps.
- The GDS of both levels is written without KLayout's dates, so that one
  layout gives one file.
- The flows' guards that read a file stop on a missing, empty or unread
  file, and the top's overflow guard counts the router's own markers
  (record ``runs/guards.rst``). Our IR check holds its inputs to the same
  rule.
- The way's Liberty views give VDD and VSS as ``pg_pin`` supplies with a
  voltage map, as the top's do, and ``make check-views`` fails on a supply
  written as a signal pin (record ``runs/kemi_way/view_supply_pins.rst``).
- The integration notes say what the two mean clock arrivals of the spine
  count (445.9 ps, the middle of the early and late arrivals, from which
  the port budgets count; 479.2 ps, the late arrival alone).

A later fresh clone (rel8, commit 9d90acd) did not rebuild this way: its
mirroring session gave another result on the same database (record
``runs/kemi_way/mirror_replay.rst``). Since commit 439a99d the way's
mirroring stages set the orientations of rel7's way from committed lists,
and ``make way-final`` in a fresh clone of 439a99d (wm1, 35 min 16 s) gave
every way file of rel7 byte for byte, ``6_final.odb`` (7ed8a5dd) and
``6_final.gds`` (77e8112d) among them; the parasitics differ in their date
line alone. The top built on it in the same clone (1 h 22 min 35 s) was
rel7's: the same DEF, GDS and netlist, and the same databases but for the
views folder's path.

The way's grid is 1.0's. Putting the stacks' M3 pads on the tracks ended
the way's detailed route in 8 iterations instead of 30, but that way
ended with a hold miss of 2.1 ps, which the way's routed ECO cannot mend
yet (see the open items).

Release 1.1 (functional ECO)
----------------------------

From release 1.1 the parser skips a tag with EtherType 0x9100 as it skips
0x8100 and 0x88A8, at either tag position (interface, Packet input). The
released design's RTL, testbench, model and flow scripts stay as they are,
but for the way's two mirroring stages, which now set the released
orientations so that make rebuilds the released way (Release 1.0.1 above).
The change is a patch set in ``eco/`` (``rtl.patch``, ``model.patch``,
``bench.patch``), which ``make eco-source`` applies to a copy in
``build/eco/source/``, where the patched generator writes the ECO's cases.
The bench gains the run ``tags``, and ``signoff/kemi_fre_eco.toml`` (the
top's limits and common settings, a ``[frozen]`` table against the released
top, and goals on cells added, moved and nets rerouted) checks the patched
copy in CI: lock, design, bench, coverage and mutants pass (29 of 30 and
18 of 20 caught), and the released RTL fails the ``tags`` run.

``make eco-final`` is the layout ECO on the released top's routed database
(``flow/eco/layout.mk``): the patched RTL is synthesized as the top is, the
registers whose logic changed are found by comparing the two netlists and
proving the differences in Yosys, their new cones are copied into the
database and the dead gates swept, the new cells go into free space near
their fan-in with every old cell held, the changed nets are routed again,
and setup misses are mended by threshold swaps. ``make signoff`` runs it
after the released levels (steps ``eco_source``, ``eco_flow``), signs it off
(``eco_signoff``, ``build/signoff/kemi_fre_eco/``), runs our own checks on its
layout (``eco_scan`` to ``eco_targets``, into ``build/checks_eco/``) and writes
the top's hand-off views from its final database (``eco_views``, ``make
eco-views eco-check-views``, into ``build/eco/views/``, with the way's views
as released). The cells that the ECO sweeps are listed under ``[frozen]``
``except`` in ``signoff/kemi_fre_eco.except.toml`` at c05d568, generated by
``flow/eco/except_list.py`` from the patch stage on the released top (in
main, ``make`` writes the list in each build, Release 1.2 below).

The route keeps the unchanged wires (record ``runs/kemi_fre/eco10_route.rst``).
The first route (``flow/eco/route.tcl``) gives every unchanged net's wire
the FIXED type, which the detailed router neither rips up nor rewrites,
and the ROUTED type again afterwards, each wire compared entry for entry
with its released one. The router's own count leaves out the markers that
remain against fixed wires, so a repair route (``flow/eco/repair.tcl``), in a
session of its own where every wire is routable, finds and clears them;
the unchanged nets that it moves are listed as rerouted. In eco10 it found
51 markers and moved 23 nets, none of them a clock net. eco7's route,
which let the router move any wire, had moved 56 (record
``runs/kemi_fre/eco7_release.rst``).

**Release 1.1 is the run rel10 (commit c05d568); its ECO is open on the
``ir`` tool row alone.** rel10 is one ``make clean``, ``SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1 make signoff`` and ``make views`` on a fresh clone of
c05d568 with an empty ``build/``, with no restart and no file changed
(record ``runs/kemi_fre/rel10_release.rst``, step table
``runs/kemi_fre/rel10_summary.txt``, sign-off lines
``runs/kemi_fre/rel10_signoff_excerpt.txt``). It rebuilt release 1.0.1's
way and top (their files are rel7's) and made the ECO on that top's
routed database. The ECO's sign-off gave SIGNOFF OPEN, 29 passed, with
``ir`` open on its row (6.92% and 6.09%, the released top's figures) and
``record`` not compared since the run recorded. It changed 6 registers,
added 94 cells between x 316.8 and 349.4 um and y 120.2 and 136.1 um
(under the packet pins, where the spine's top rows stand at about 100%;
picture ``runs/kemi_fre/eco10_region.png``, which rel10 drew again byte for
byte), swept 43, moved none, rerouted 272 nets and put 14 cells on SLVT.
Against the released top's sign-off in the same run: setup +10.8 ps
against +8.4 ps, hold +2.6 ps and worst slew 180.7 ps as released, port
skew 23.4 ps against 23.3 ps, 669.9 mW, top hold buffers 8.05% against
8.06%. Every own check passed on its layout: scan, four-state, flat
timing (+10.8 / +2.6 ps; through the ways' pins +57.9 / +27.6 ps), clock
(taps 7.5 / 6.2 ps, skew 62.4 / 57.3 ps), IR (1.34% / 1.19%), targets and
the views' model check. With ``--release`` the ECO gave SIGNOFF FAIL on ``ir`` alone (30 passed). These
are eco10's figures, the ECO run before it on release 1.0.1's top.

Release 1.1's hand-off views are in ``build/eco/views/``: the top's written
from the ECO's final database by step ``eco_views``, beside the way's as
released in 1.0.1 (in rel10 the same files as ``build/views/``, the
constraints but for their date line), with the items listed under Release
1.0.

Release 1.2 (way power, in progress)
------------------------------------

In release 1.1 every register file is clocked in every cycle, and the kit's
Liberty view charges 1.345 pJ for every edge on ``rclk`` and ``wclk`` whatever
the macro does, so the 16 clock pins took 45.7 of the way's 81.9 mW (rel10,
record ``runs/kemi_way/w8_way_power.rst``). Release 1.2 gives each bank of
``kemi_way_store`` a read and a write clock gate (plan, Record store and
Clocking). The testbench, its cases and ``eco/bench.patch`` are locked for
this work and unchanged. What is in main:

- RTL: four gates a way through ``kemi_clock_gate`` (ICGx1, test enable on
  ``scan_en``); the macro wrapper has separate read and write clocks.
- The way's clock tree stage builds the gated nets by hand: each gate at
  its bank's pins, a BUFx8 beside it and a BUFx4 at each macro pin, with
  the gate hung on the tap that lands the macros at the mean flop
  arrival. The port registers (commit, reset, key valid) hang on a buffer
  of their own at the mean, and the key gate is moved to the tap that
  lands its registers there. A check in the tree and final stages
  (``flow/kemi_way/macro_clocks.tcl``) fails when a macro clock pin is not
  behind its own bank's gate, and was seen to fail on a database with one
  pin moved back to the ungated tree.
- A routed hold repair for the way (``flow/kemi_way/eco_hold.tcl``) and
  the threshold swaps again after its route. Before its route, each net with a load over 75% of the slew
  limit has the far half of its loads put behind a BUFx12; after it, the
  way is extracted again, a net still over 90% is split and routed once
  more, and the stage fails if one is left (``flow/kemi_way/slew_mend.tcl``).
- The way's mirroring runs at one thread in a fixed setting
  (``flow/common/mirror.sh``: a new folder of fixed name length, copies of
  its scripts and database, ``env -i``), since ``optimize_mirroring`` gave
  another result when the session's paths had other lengths.
- Goals: the way's ``power_mw`` at most 60.0 mW (``signoff/kemi_way.toml``),
  the top's and the ECO's at most 495 mW.
- The ECO's ``[frozen]`` except list is written by ``make`` from the patch
  stage's report (``build/eco/kemi_fre_eco.except.toml``) and included
  through the variable ``except_list``. The ECO's function checks in CI,
  which judge no layout, pass ``-D except_list=signoff/kemi_fre_eco.no_layout.toml``.
- Each way's power in the top's and the ECO's sign-off is the way's own
  sign-off figure: ``make way-power`` (``scripts/way_power.py``) writes
  ``power.macro_mw.kemi_way`` from the way's sign-off report into
  ``build/kemi_way_power.toml``, which both configurations include through
  the variable ``way_power``, and fails, leaving no file, unless that report
  was made on the way's GDS that the top reads (seen failing on wf2's
  report against another build's GDS). ``make signoff`` calls it ahead of
  the top's and the ECO's sign-off and release runs. The function checks
  in CI and ``make top-early``, which run no power check, pass
  ``-D way_power=signoff/kemi_way_power.no_layout.toml``.

On the first gated way that ran to sign-off (run wg2, record
``runs/kemi_way/w9_gated_way.rst``), the way's sign-off passed 28 checks
and failed only ``record``, since its figures moved from release 1.1's.
Later fresh builds (wf1, wf2) failed clock slew at the port registers
and one data net's slew after the hold repair's route; both are mended in
61679b2 (a BUFx12 and a delay chain for the port registers, a BUFx12 for
each net whose loads pass 85% of the slew limit). wf4, a fresh clone of
61679b2 with an empty build folder, is the candidate: its sign-off passed
27 checks with setup +7.55 ps, hold +1.74 ps and 52.978 mW against the
goal of 60.0 mW, and failed only ``electrical`` on its now empty pending
row (removed) and ``record`` on the moved figures. wf5, a second fresh
clone of 61679b2, gave the same stage files as wf4 byte for byte from
synthesis to ``6_final.gds`` (the SPEF files and the hand-off SDC differ
only in their date lines).
The top was rebuilt from its frozen RTL on wg2's way (flow setup +11.4 ps,
hold +3.0 ps), and the ECO's patch stage on it wrote an except list of 40
cells. That top's sign-off passed 27 checks with 436.53 mW against the
goal of 495 mW, setup +13.7 ps and hold +1.8 ps; it failed ``levels`` on
wg2's way report and ``record`` on the moved power, and ``ir`` stood open on
its tool row at 4.46% and 3.93% (``make check-ir``: 1.22% and 1.08%).

The release run rel12 (a fresh clone of ae91980, the steps of rel10,
record ``runs/kemi_way/w10_slew_and_mirror.rst``) did not give a release:

- Its way's sign-off and ``--release`` failed ``electrical`` alone: 14 loads
  of one net (``net2779``, a BUFx10 with 51 loads) at up to 360.3 ps
  against 320 ps at SS. The hold repair's slew rule had moved only the
  four loads over 85% of the limit, and its route gave the net another
  tree. The way's tree stage had mirrored 7,398 cells where wf4 and wf5
  mirrored 7,399 from the same database, since ``optimize_mirroring``
  follows the lengths of the session's paths.
- Its top (flow 2 h 18 min, setup +18.9 ps, hold +3.0 ps, 437.49 mW at
  sign-off) failed ``drc`` and ``lvs``: the top's GDS merged the way's via
  cell ``VIA_VIA45_1_2_58_58``, whose M4 pad is 96 nm tall in the gated
  way, into the top's cell of the same name (24 nm in the top's
  database), which put M4 spacing and width markers at the top's grid
  vias and shorted VDD, VSS and two spine nets where a signal wire ran on
  the next track. Our checks on it passed: scan, four-state, flat timing
  (setup +15.9 ps at SS, hold +3.0 ps at FF; through the ways' pins
  +66.4 and +20.9 ps), IR (1.17% and 1.03%), targets (SLVT 4.18%, top
  hold buffers 8.31%) and the views' model check.
- The ECO on that top (1 h 29 min) changed the same 6 endpoints as in
  rel10, added 94 cells and swept 40, and its sign-off passed ``frozen``
  with the except list that ``make`` wrote from the patch stage (40 cells),
  and failed ``lvs`` on the same short as the top.

Mended in main since: the far half of each net over 75% of the slew
limit goes behind a BUFx12 before the route, and the routed way is
extracted and checked again (``flow/kemi_way/slew_mend.tcl``); the
mirroring runs in a fixed setting (``flow/common/mirror.sh``); the way's
via cells are renamed ``kemi_way_VIA_*`` when its GDS is written
(``flow/kemi_way/gds_via_names.py``); on rel12's top, merged again, ``lvs``
passed and ``drc`` kept one rule, M4.W.3, on 4,834 of the ways' own M4
pads, 96 nm tall, which the way's grid got with its stacks' M3 pads on
the tracks (``-ongrid {M3}``). The grid script is back to release 1.1's
line since; no way has been built with it yet. wf8 and wf9build, fresh builds of
the way at checkout paths of two lengths, gave the same GDS, DEF, netlist
and swap list, and wf8's sign-off passed 28 checks with only ``record``
open on the moved figures: setup +9.5 ps, hold +2.3 ps, worst slew
283.5 ps, 52.962 mW against the goal of 60.0 mW.

rel13 (commit b6d635a, record ``runs/kemi_fre/rel13_constraints.rst``)
built the way on release 1.1's grid line with these changes and with the
constraints of rel13. The way signed off: SIGNOFF PASS, 28 passed, and
``--release`` PASS, 29 passed, with setup +10.9 ps, hold +3.7 ps, worst
slew 249.3 ps and 53.018 mW against the goal of 60.0 mW. Its hold repair
now leaves an endpoint with less than 70 ps of setup to spare, since a
delay cell and the route took about 60 ps from ``input_key[63]`` in two
earlier ways of that run. The top built on it gave SIGNOFF OPEN, 28 passed, with only ``ir`` open on its tool row (4.47% and 3.94%; ``make check-ir`` 1.23% and 1.09%), setup +17.4 ps, hold +0.3 ps and 438.08 mW against the goal of 495 mW. Release 1.1's ECO,
made on rel13's top in a clone of 71b2de5 (eco13, record
``runs/kemi_fre/eco13_on_rel13.rst``), gave SIGNOFF OPEN, 29 passed, with
only ``ir`` open on its tool row, and ``--release`` SIGNOFF FAIL on ``ir``
alone, 30 passed: 93 cells added, none moved, 254 nets rerouted, setup
+17.4 ps and hold +0.2 ps. Release 1.2 still has no release run, since
rel13's stages ran at two commits and eco13 in a third clone. ``signoff/pending``
lists the top's and the ECO's ``ir`` tool rows; the way's ``record`` row is
left out, since a recording run writes the moved figures and an empty
pending row would fail.

RTL freeze
----------

The RTL is frozen at commit 1365d59. The last change before it made the
three simulation assertions wait for the first reset, since gate-level runs
that start from random or all-ones registers fired them at time 0 (the way's
``gatesim`` went from 0 to 22 of 22 items). From this commit on, coverage runs
in CI with the other function checks, and an RTL change needs a reason from
a report, a review or a failing test.

The outline that 54% utilization per way gives, derived in the plan
(Floorplan), is fixed with the RTL, and both limits files carry it as a goal
on ``die_area_um2``:

.. list-table::
   :header-rows: 1

   * - Item
     - Outline
   * - Way die (``kemi_way``)
     - 67.716 x 136.620 um (9,251.4 um2), core 65.556 x 134.460 um (53.96%)
   * - Top die (``kemi_fre``)
     - 702.054 x 141.210 um (99,137.1 um2), 4.97:1
   * - Channels between ways
     - 10.812 um
   * - Spine column
     - 78.138 um

Sign-off
--------

The whole sign-off runs outside CI with::

    make clean
    make signoff

It rebuilds both levels wherever make finds them out of date, runs the
sign-off command on each level, and then runs our own checks on the final
data and writes the hand-off views. Every step runs even when an earlier one
has failed. Later steps never remake the way's final database, so a failed
way flow is not run a second time.

The steps run side by side (scripts/signoff_steps.sh): a step starts when
the steps that it reads from have ended and its nominal cores fit in the
budget (``SIGNOFF_CORES``, default all cores). The nominal count is the
thread count of the step's tool, 8 for the flows and 4 for the ECO, views
and checks, and 6 for a sign-off run, the mean number of busy jobs of
rel7's top sign-off (13,355 s of check time in 37 min 41 s). Among the
ready steps, those on the way to the ECO's checks start first. The flows
keep their pinned thread counts, so their results do not depend on what
runs beside them. One after the other, the steps of rel7 and eco7 add up
to 6 h 40 min, longer than a working session. With ``SIGNOFF_RELEASE=1``
the run also takes the release bars, ``signoff run --release`` on each level
and on the ECO (steps ``way_release``, ``top_release``, ``eco_release``, into
``build/signoff_release/``, as ``make release-check`` does); a release run
is not ordered against a recording sign-off run (``SIGNOFF_RECORD=1``) of
another configuration, so its ``record`` check may read ``runs/signoff.csv``
while that run rewrites it. The record items of a release run are therefore
read after the run, and a run record says which figures they compared.

.. list-table::
   :header-rows: 1

   * - Step
     - Runs
     - Time in rel10
   * - ``way_flow``
     - ``make way-final``, synthesis to ``build/kemi_way/6_final.gds``
     - 50 min 52 s
   * - ``way_signoff``
     - ``signoff run signoff/kemi_way.toml --out build/signoff/kemi_way``
     - 6 min 56 s
   * - ``way_views``
     - ``make build/views/kemi_way_views.done``, the routed way's LEF and SS, TT and FF Liberty in ``build/views``, written only when older than the way's final data
     - 44 s
   * - ``top_flow``
     - ``make top-final``, synthesis to ``build/kemi_fre/6_final.gds`` with the ways merged
     - 1 h 47 min 29 s
   * - ``top_signoff``
     - ``signoff run signoff/kemi_fre.toml --out build/signoff/kemi_fre``
     - 37 min 45 s (drc ended last)
   * - ``scan``
     - ``make check-scan``, scan shift through every chain of both final netlists
     - 2 min 44 s
   * - ``four_state``
     - ``make check-four-state``, the Icarus run in which no control output may be unknown after reset
     - 3 s
   * - ``flat_timing``
     - ``make check-flat-timing``, both levels flat in OpenSTA with sign-off's netlists and parasitics
     - 4 min 27 s
   * - ``clock``
     - ``make check-clock``, tap arrivals, insertion, skew and neighbor hold of the final top at SS and FF
     - 5 min 55 s
   * - ``ir``
     - ``make check-ir``, the top's static drop with each way's current spread along its supply pins
     - 2 min 43 s
   * - ``targets``
     - ``make check-targets``, utilization, channels, SLVT share and hold buffers
     - 13 s
   * - ``views``
     - ``make views check-views``, the hand-off views and the comparison of each model with its netlist
     - 11 min 23 s
   * - ``eco_source``
     - ``make eco-source``, release 1.1's patched copy
     - 7 s
   * - ``eco_flow``
     - ``make eco-final``, the layout ECO on the released top's routed database, at 4 threads
     - 1 h 36 min 7 s
   * - ``eco_signoff``
     - ``signoff run signoff/kemi_fre_eco.toml --out build/signoff/kemi_fre_eco``
     - 33 min 35 s (drc ended last)
   * - ``eco_scan`` to ``eco_targets``
     - the six checks above on the ECO's layout, into ``build/checks_eco/``
     - eco_scan 2 min 27 s, eco_four_state 3 s, eco_flat_timing 3 min 50 s, eco_clock 4 min 57 s, eco_ir 2 min 9 s, eco_targets 11 s
   * - ``eco_views``
     - ``make eco-views eco-check-views``, the top's views from the ECO, into ``build/eco/views/``
     - 9 min 22 s
   * - ``way_release``
     - ``signoff run --release`` on the way, into ``build/signoff_release/``, with ``SIGNOFF_RELEASE=1``
     - 6 min 40 s
   * - ``top_release``
     - ``signoff run --release`` on the top, into ``build/signoff_release/``, with ``SIGNOFF_RELEASE=1``
     - 34 min 1 s
   * - ``eco_release``
     - ``signoff run --release`` on the ECO, into ``build/signoff_release/``, with ``SIGNOFF_RELEASE=1``
     - 33 min 8 s

rel10 ran for 4 h 57 min 42 s of steps in one invocation on all fifteen
cores, the release bars among them (record ``runs/kemi_fre/rel10_release.rst``,
summary ``runs/kemi_fre/rel10_summary.txt``); rel7, without the ECO's steps,
had taken 4 h 28 min on eleven. ``make signoff`` exits non-zero, since the top's step is open. The flows run
their OpenROAD stages at 8 threads, the ECO's at 4. ``make release-check``
then runs ``signoff run --release`` on both levels and on the ECO, each into
``build/signoff_release/``.

Each step leaves its log and a one-line result in ``build/signoff_summary/``,
and the run ends with a table of step, verdict and time, which is also kept
there as ``summary.txt``. The verdict of a sign-off step is read from the
``report.json`` of its run, and a missing report counts as a failure. The
command's own reports are in ``build/signoff/kemi_way/`` and
``build/signoff/kemi_fre/``, and those of our checks in ``build/checks/``.

Only SIGNOFF PASS is signed off. A level that ends SIGNOFF OPEN, with its
misses listed in ``signoff/pending``, shows as open in the table. So does a
failed check of our own whose step name heads a row there. ``make signoff``
exits non-zero unless every step passes.

The sign-off command compares its main figures with ``runs/signoff.csv``. The
first run, and any run after a change that moves them, is therefore made with
``SIGNOFF_RECORD=1``, and the file is committed. While working, ``SIGNOFF_STEPS``
runs some of the steps, for example ``make signoff SIGNOFF_STEPS="scan targets"``.

Open items and known weaknesses
-------------------------------

- The top is not signed off. The sign-off's IR run feeds each way's
  current into one row of nodes at the middle of its supply pins and reads
  4.47% on VDD and 3.94% on VSS with the gated ways of rel13 (6.92% and
  6.09% with release 1.1's ungated ways, in rel10, rel7, rel5, tr7 and
  rel1, under signoff 1.6d, and the same on the ECO). That row is open as
  a tool row in ``signoff/pending``, and ``make check-ir`` stands in for
  it: 1.23% and 1.09% in rel13, 1.34% and 1.19% in rel10 (record
  ``runs/kemi_fre/ir_top_grid.rst``, with the resistances of both, which
  are the same). Our check spreads the current evenly along the pins,
  which is closer to the way's cells but still not their placement.
- The way's cell mirroring (``optimize_mirroring``) does not repeat from
  one setting to another. At 8 threads it gave different results in
  repeated runs on the same database: rel2 and rel3 (setup +12.3, hold
  +5.0 ps), rel4 and rel5 (+20.6, +1.0 ps), a rebuild on a second machine
  and rel8 (+18.3, +3.3 ps) differed from the same files for that reason
  (records ``runs/kemi_way/w7_rebuild.rst``,
  ``runs/kemi_way/mirror_replay.rst``). At one thread it repeated in one
  checkout, but gave 7,399 or 7,398 mirrored cells on one database as the
  lengths of the session's paths and variables changed (rel12 against
  wf4, wf5 and wf6; record ``runs/kemi_way/w10_slew_and_mirror.rst``).
  Releases 1.0.1 and 1.1 set rel7's orientations from lists; in main
  those lists are retired with the 1.0.1 netlist, and the stages run the
  command at one thread in a fixed setting (``flow/common/mirror.sh``),
  which gave one result from two checkouts. Why the tool depends on its
  memory layout was not traced into it.
- The way's databases from the global route stage on differ in bytes
  between builds at checkout paths of different lengths (wf8 and
  wf9build), while their logs, their DEF (written from ``5_3_eco.odb`` and
  in ``6_final.def``), the GDS, the netlist and the swap lists are the same.
  What the differing bytes hold was not found; they are not in the DEF.
- From the clock tree stage on, the top's databases hold the absolute
  path of the way's views folder as a library's file name, so two
  checkouts whose ``build`` links resolve to different folders get
  databases that differ in that string (one byte between rel6 and rel7),
  with the same DEF, GDS, netlist and logs. The parasitics carry their
  date. Digests of the top's databases are therefore compared byte for
  byte with that string in mind (record ``runs/kemi_fre/rel7_release.rst``).
- The way's routed hold repair routes every signal net again from its
  guides, and that route moves hold elsewhere by up to 4.6 ps (wg2), so
  the repair takes every endpoint under 10 ps. A repair that keeps the
  unchanged wires, as the ECO's route does, was not tried for the way.
- The bank 0 read gate's enable, the hash path into a gate that leads its
  macros by about 120 ps at SS, had 24.1 ps of setup on wg2's extracted
  layout (51.7 ps at the tree stage); its gate stands at the north bank's
  clock pins, at the far edge from the hash logic.
- The spine's top row under the packet pins still stands at about 100% of
  its area over x = 312 to 360 um, since hold repair places each input's
  delay cells at their driver (record ``runs/kemi_fre/grt_overflow.rst``);
  rel5's final global route had no overflow and its detailed route was
  clean.
- The final global route lets up to 100 gcells over capacity by at most 2
  tracks stand for the detailed router. Its check counts the router's own
  congestion markers and stops when the router's congestion table
  disagrees with them (record ``runs/guards.rst``); inside the stage it
  read 0 gcells over in rel6 and rel7.
- The routed ECO routes every signal net again from its guides (25 min 21 s
  in rel5), since routing only the changed nets stopped on DRT-1231
  (record ``runs/kemi_fre/eco_pin_access.rst``).
- The repair passes on global route (``grt_repair.tcl``) run 50 FastRoute
  rounds for each repeater's reroute; on rel5's routes, without overflow,
  they took 15 and 7 min, and 76 min on rel3's route with overflow.
- The top's skew at the flops, the spread of every register's clock
  arrival over both levels, reads 99.8 ps at SS against the limit of
  100 ps in rel13 and eco13 (``make check-clock``). The spine's earliest
  registers arrive at 437.4 ps and the ways' latest at 537.1 ps, and the
  ways' mean (511.9 ps) stands 27.8 ps after the spine's (484.1 ps).
- The spine sits early against the ways: 3.6 ps at SS and 16.4 ps at FF
  in rel7 (rel5: 21.4 and 22.7 ps; record
  ``runs/kemi_fre/spine_balance.rst``): the tree aims at the middle of the
  way's latency span in its views, not at the ways' registers' mean
  arrival, so the balance follows the way's views. Skew at the flops read
  62.4 ps at SS against the limit of 100 ps.
- The ECO's route relies on the detailed router's handling of FIXED
  wires: it does not count the markers left against them, so the repair
  route in a session of its own is what clears them (rel10 as eco10: 51
  markers, 23 unchanged nets moved). The sign-off counts 272 rerouted
  nets where the released and final DEF differ in 273 (43 removed, 94
  added, 113 reconnected, 23 moved); one moved net, ``net9765``, has its
  released segments and vias in another order, and the counts agree with
  a sign-off that compares wires as sets, which was not read in the
  command (record ``runs/kemi_fre/rel10_release.rst``).
- The release run of 1.1 takes 4 h 58 min (rel10) on fifteen cores, most of a
  working session; the ECO's first route took 58 min 52 s in rel10 beside
  the top's sign-off and checks, against 43 min 26 s in eco8.
- A register that met setup at placement can miss it after routing; the
  routed ECO then delays its clock by the tree's rule (record
  ``runs/kemi_fre/late_port_registers.rst``).
- The way's Liberty views of release 1.0 list VDD and VSS as signal input
  pins, which views written since give as ``pg_pin`` groups (record
  ``runs/kemi_way/view_supply_pins.rst``).

- The register file's Liberty view is typical only (0.7 V, 25 C), so every
  macro path figure is an estimate; sign-off times those paths with a 10%
  derate. No path from a way's pin passes a register file, so no arc of the
  timing models rests on it (``write_timing_model`` reads no derate).
- rel13's draw (the default seed, on release 1.2's RTL) leaves four
  survivors at each level. Five of them change only when a bank 0
  register file is clocked or read, never what it stores or what reaches an
  output (``rtl/kemi_way_store.sv``): at the top, way 7's bank 0 write gate
  enable stuck at 1 (the write clock then pulses while the macros' write
  enable is 0) and way 6's bank 0 read enable term stuck at 1 (reads that
  no output uses); in the way, the two terms of bank 0's read enable stuck
  at 1 and a macro's write enable stuck at 1, which matters only in
  cycles in which its gated write clock does not pulse. The command sets
  such RAM-pin survivors aside where its analysis finishes; in rel13 it set
  none of these aside. The other three need a
  long run or a protocol outside the specification: at the top, ``TIMEOUT``
  bit 27 stuck at 0 in the ageing threshold (visible only once the tick
  counter passes 2^27 ticks, about 26 minutes of simulation at one tick a
  cycle) and ``op_way`` bit 0 stuck at 1 in the sweep's ``wrapped`` select
  (needs the 40-bit stamp to wrap); in the way, a hash address load that
  only a chain protocol outside the specification could expose. Earlier
  draws' survivors were answered by the ``hazards`` run and by the ``sweeps``
  run, which sends a new pair 2 to 6 cycles after an ageing eviction.
- The way's east pin column is its densest spot (85 to 100% in 5 um bins
  behind the pins). It routed clean, but a pin pitch of three tracks would
  leave more room.
- The locked planned sizes are 40,000 cells for a way and 30,000 for the top,
  where the requirements estimate 20,000 and 15,000. The way synthesizes to
  15,959 cells and the spine, with ABC's area script, to 36,274, so neither
  size check fails.
