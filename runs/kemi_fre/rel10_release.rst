Release run rel10 (release 1.1)
===============================

rel10 is the release run of Kemi-FRE 1.1: a fresh ``git clone`` of
commit c05d568 with an empty ``build/`` (a link to
``/var/cache/kemi-fre/rel10_build``), then ``make clean``,
``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff`` and ``make views``,
one command line started at 21:49:16, with no restart and no file
changed in the checkout. ``make signoff`` ran its steps side by side on
all fifteen cores (``SIGNOFF_CORES`` left at its default); a CI run of
the same commit ran beside the way's flow from 21:50 to 22:04. With
``SIGNOFF_RELEASE=1`` the run took the release bars, ``signoff run
--release`` on the way, the top and the ECO, as steps of its own. The
step table is in ``runs/kemi_fre/rel10_summary.txt`` and the sign-off
lines in ``runs/kemi_fre/rel10_signoff_excerpt.txt``.

An earlier start of the same commands on the same commit, rel9, was
stopped by the end of its session during the top's flow. Its way's stage
files, sign-off (SIGNOFF PASS, 28 passed) and ``--release`` (SIGNOFF
PASS, 29 passed) were rel10's below, as read from its log while it ran;
its build folder and log under ``/var/cache`` did not survive, and rel10
began again from an empty folder.

Since rel7 (release 1.0.1, commit 5c1fe2e, record
``runs/kemi_fre/rel7_release.rst``) the flow files of both levels are
unchanged but for the way's two mirroring stages, which since 439a99d set
rel7's orientations from committed lists (record
``runs/kemi_way/mirror_replay.rst``). The commits in between add the
ECO's stages and checks and the release steps of ``make signoff``.

Way
---

Every stage file of the way is rel7's, byte for byte:

.. list-table::
   :header-rows: 1

   * - File
     - rel10 and rel7
   * - ``1_synth.v``
     - 46b01005
   * - ``2_2_pdn.odb``
     - 1bec2843
   * - ``3_place.odb``
     - d980d6ae
   * - ``4_cts.odb``
     - f327b4ec
   * - ``5_1_grt.odb``
     - 68a01bc7
   * - ``5_2_route.odb``
     - 3995a549
   * - ``6_final.odb``
     - 7ed8a5dd
   * - ``6_final.gds``
     - 77e8112d

The way's flow took 50 min 52 s (CI ran beside it). Sign-off (6 min 56
s): SIGNOFF PASS, 28 passed, setup +12.3 ps at SS, hold +5.0 ps at FF,
drop 0.183%, 81.9 mW, rel7's figures. ``way_release`` (``signoff run
--release``, 6 min 40 s): SIGNOFF PASS, 29 passed, its ``record`` check
15 of 15 against the committed way rows.

Top
---

The top's flow took 1 h 47 min 29 s (22:40:52 to 00:28:21). Its files
are rel7's:

.. list-table::
   :header-rows: 1

   * - File
     - rel10
     - rel10 with the views path written as rel7's
     - rel7
   * - ``1_synth.v``
     - c99d26c1
     -
     - c99d26c1
   * - ``2_1_floorplan.odb``
     - 9d6c4006
     -
     - 9d6c4006
   * - ``2_2_pdn.odb``
     - bc117f69
     -
     - bc117f69
   * - ``3_place.odb``
     - ea9b6d18
     -
     - ea9b6d18
   * - ``4_cts.odb``
     - b2ed0f68
     - 1d2655ae
     - 1d2655ae
   * - ``5_1_grt.odb``
     - 7728fc67
     - adf2774d
     - adf2774d
   * - ``5_2_route.odb``
     - ef8fa0b5
     - 5e6ec17c
     - 5e6ec17c
   * - ``5_3_eco.odb``
     - 311c82fc
     - f6e83238
     - f6e83238
   * - ``5_4_eco.odb``
     - c280d7f7
     - 1c1e4fe1
     - 1c1e4fe1
   * - ``6_final.odb``
     - cbe85752
     - c978ac1f
     - c978ac1f
   * - ``6_final.def``
     - e8a8f1fb
     -
     - e8a8f1fb
   * - ``6_final.gds``
     - 143579e5
     -
     - 143579e5
   * - ``handoff/kemi_fre.v``
     - 22fc7669
     -
     - 22fc7669

From ``4_cts.odb`` on, each database holds the absolute path of the way's
views folder once, as a library's file name:
``/var/cache/kemi-fre/rel10_build/views``, one character longer than
rel7's. With that string and its length field written as rel7's (a
byte replacement in Python, one match a file), each database's digest is
rel7's. The intermediate databases of the global route's repair sessions
differ, as they did between rel6 and rel7.

The top's sign-off (37 min 45 s, drc last) ended SIGNOFF OPEN with only
the ``ir`` tool row open, with rel7's figures::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  ir           0 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF OPEN kemi_fre (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +8.4 ps at SS, hold +2.6 ps at FF, worst slew 180.7 ps of 200 ps
at SS (``_34213_/B``), port skew 23.3 ps of 47.05 ps around a mean
arrival of 484.2 ps at SS, clock slew 26.4 ps, 669.8 mW at TT, 48,982
cells in 7,620.7 um2, 503,753 um of wire and 548,151 vias. The IR row,
tried again under signoff 1.6d, reads 6.92% on VDD and 6.09% on VSS, as
in rel7.

ECO
---

The ECO steps (``eco_source`` to ``eco_views``) ran on the top that the
same run had just built. ``eco_flow`` (``make eco-final``, every OpenROAD
session at 4 threads) took 1 h 36 min 7 s, 00:28:21 to 02:04:28, beside
the top's sign-off and checks:

* patch (synthesis of the patched RTL and ``2_patch.log``), 3 min 43 s:
  6 endpoints differ in function (``u_parser.config_frame``,
  ``input_config``, ``input_ipv4``, ``input_tags[0]``, ``input_tags[1]``,
  ``u_selector.ready``), 93 cells and 93 nets added, 43 cells of the old
  cones removed, 206 nets changed their pins, as in eco7 and eco10;
* place, 1 min 37 s: 94 new cells (the 93 and one buffer for the five new
  loads of ``_20404_``) between x 316.8 and 349.4 um and y 120.2 and 136.1
  um, in the rows under the packet pins where the spine's top rows stand at
  about 100%; 207 nets changed their pins;
* first route (``4_1_route.log``), 58 min 52 s: 113 of the 207 changed
  nets had wires, which are removed; 52,103 unchanged nets keep their
  wires as FIXED; violations by iteration 670, 103, 83, 31, 27, 27, 18, 18,
  17 (six times), 38, 27, 27, 24, 24, 21, 0, eco8's sequence; afterwards
  all 52,103 unchanged nets have their released wires;
* repair route (``4_route.log``), 26 min 4 s: 51, 51, 51 and 0 markers;
  the same 23 unchanged nets as in eco10 came out with another wire
  (none of them a clock net);
* swap, fill and final, 5 min 51 s: on the extracted route the touched
  endpoints stood at -34.7 ps of setup at SS in the flow's own session; 14
  new cells moved to SLVT gave +15.0 ps there, hold +43.9 ps at SS and
  +16.4 ps at FF.

The region picture ``flow/eco/region_picture.py`` drew from rel10's final
database is the committed ``runs/kemi_fre/eco10_region.png`` byte for
byte, and the routed top's picture is ``runs/kemi_fre_routed.png`` byte
for byte. The ECO's final DEF is d78efe95, its GDS 65d7cb63 and its
netlist 572ae13e (eco7's netlist).

Sign-off of the ECO (``signoff/kemi_fre_eco.toml``, 33 min 35 s):
**SIGNOFF OPEN, 29 passed, open only ``ir``** on its tool row (6.92% on
VDD, 6.09% on VSS, the released top's figures); ``record`` was not
compared since the run recorded (eco10, which compared, passed 30).
``routing``, ``drc`` (0 judged markers), ``lvs``, ``equiv``, ``bench``
(15 items, the ``tags`` run among them), ``frozen`` (ports, pins, pin
order, outline, clock tree, placement, 0 changes; the 43 swept cells
listed) and ``goals`` pass. Against the released top's sign-off in the
same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel10 top (release 1.0.1)
     - rel10 ECO (release 1.1)
   * - Setup, worst path, SS
     - +8.4 ps
     - +10.8 ps
   * - Hold, worst path, FF
     - +2.6 ps
     - +2.6 ps
   * - Worst slew, SS (limit 200 ps)
     - 180.7 ps (``_34213_/B``)
     - 180.7 ps (the same pin)
   * - Port skew, SS (limit 47.05 ps)
     - 23.3 ps around 484.2 ps
     - 23.4 ps around 484.4 ps
   * - Placed cells, cell area
     - 48,982, 7,620.7 um2
     - 49,033, 7,625.7 um2
   * - Cells added, removed, moved (goals at most 100 added, 0 moved)
     -
     - 94, 43, 0
   * - Nets rerouted (goal at most 300)
     -
     - 272
   * - Wire length, vias
     - 503,753 um, 548,151
     - 504,110 um, 549,052
   * - Power at TT
     - 669.8 mW
     - 669.9 mW
   * - Hold buffers (``make check-targets``)
     - 6,086, 8.06% of cell area
     - 6,086, 8.05%
   * - DRC, LVS
     - pass, pass
     - pass, pass

Every figure of the ECO is eco10's (record
``runs/kemi_fre/eco10_route.rst``).

What the 272 rerouted nets are
------------------------------

A comparison of the ``NETS`` sections of the released top's
``6_final.def`` and the ECO's (a Python script run for this record, not
committed) finds 43 nets removed (the swept cells' nets), 94 added, 113
with other connections, and 23 with the same connections and another
wire: the 23 that the repair route lists. That is 273. Taken as sets of
segments and vias, the wires of 22 of the 23 differ from their released
ones; the wire of ``net9765`` holds the same 358 segments and vias as
released, in another order. The sign-off's count, 272, is the other
nets, and eco8's 250 (before the repair route) is 43 + 94 + 113. So the
sign-off appears to compare wires as sets of segments, and our repair
stage, which compares each wire's stream entry for entry, lists one net
more than the sign-off counts; the sign-off's rule itself was not read.

Own checks
----------

Each ran as a step of the run, on its data; the ``eco_`` steps on the
ECO's final layout, into ``build/checks_eco/``:

.. list-table::
   :header-rows: 1

   * - Step
     - Released top (1.0.1)
     - ECO (1.1)
   * - ``scan``
     - PASS, every chain of both levels, 2 min 44 s
     - PASS, 2 min 27 s
   * - ``four_state``
     - PASS
     - PASS on the patched RTL
   * - ``flat_timing``
     - PASS: func setup +8.4 ps at SS, hold +2.6 ps at FF; through the
       ways' pins setup +56.4 ps at SS, hold +27.7 ps at FF; shift hold
       +5.4 ps at FF
     - PASS: +10.8 ps, +2.6 ps; through the ways' pins +57.9 ps, +27.6
       ps; shift hold +5.4 ps
   * - ``clock``
     - PASS: taps within 7.5 ps at SS and 6.2 ps at FF, insertion 556.5
       ps, skew at the flops 62.4 ps at SS and 57.5 ps at FF, worst
       neighbor hold W3-spine 27.8 ps at FF; spine 3.6 ps before the ways
       at SS, 16.4 ps at FF (``runs/kemi_fre/rel10_clock.txt``, rel7's
       lines)
     - PASS: taps 7.5 ps and 6.2 ps, insertion 556.4 ps, skew 62.4 ps and
       57.3 ps, W3-spine 27.6 ps at FF
   * - ``ir``
     - PASS: 1.34% on VDD, 1.19% on VSS, against the top's 2.5%
     - PASS: 1.34%, 1.19%
   * - ``targets``
     - PASS, 12 checks: SLVT 4.20% of cells, hold buffers 5.11% (way),
       8.06% (top), 5.83% (both)
     - PASS, 12 checks: SLVT 4.20%, top hold buffers 8.05%, both 5.83%
   * - ``views``
     - PASS, 11 min 23 s: models against their netlists at SS and FF
       within 0.00 ps on setup and hold and 5.90 ps on clock to output
     - PASS, 9 min 22 s, the top's views from the ECO's final database in
       ``build/eco/views/``, within the same figures

``make signoff`` ended with 21 steps passed, 2 open (``top_signoff``,
``eco_signoff``) and 2 failed (``top_release``, ``eco_release``), and
exited 2; ``make views`` then found its files up to date and exited 0 at
02:46:58, 4 h 57 min 42 s after the start.

Release bars
------------

Each into ``build/signoff_release/``, as steps of the run:

* way (6 min 40 s): SIGNOFF PASS, 29 passed;
* top (34 min 1 s): SIGNOFF FAIL, 29 passed, failed ``ir`` alone;
* ECO (33 min 8 s): SIGNOFF FAIL, 30 passed, failed ``ir`` alone::

    SIGNOFF FAIL kemi_fre (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL kemi_fre_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

Each ``record`` check passed 15 of 15. The top's and the way's compared
the committed rows, which the recording runs wrote again unchanged; the
ECO's ran after ``eco_signoff`` had written its rows again, and so read
rel10's ECO figures. Against the committed ECO rows (eco7's) the run
moved ``setup_slack_ns`` from 0.011976 to 0.01082 and ``wire_length_um``
from 504,115 to 504,110 (eco10's figures); ``runs/signoff.csv`` is
rel10's.

Not run or not checked
----------------------

- The drc check ran on the windows that the command draws (213 of 1,065
  at the top).
- The rel7 files named above were not on this machine; their digests are
  those of the record ``runs/kemi_fre/rel7_release.rst``.
