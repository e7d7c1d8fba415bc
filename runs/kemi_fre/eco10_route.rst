Release 1.1 ECO: keeping the unchanged wires (eco8, p2, eco9, eco10)
===================================================================

eco7 (``runs/kemi_fre/eco7_release.rst``) missed the ECO's own goal of at
most 300 rerouted nets: besides the 250 nets that the change adds, sweeps
or reconnects, the detailed router moved 56 nets of unchanged logic, two
clock leaf nets among them. These runs made the route keep the unchanged
wires. All of them ran on release 1.0.1's own top: their ``build/``
linked rel7's ``kemi_fre``, ``kemi_way``, ``views`` and way sign-off
folders, and their ECO folder began as a copy of eco7b's through
``3_place.odb`` (the same patch and placement as eco7). Every OpenROAD
session ran at the ECO's 4 threads.

eco8: the unchanged wires fixed
-------------------------------

Commit 952ab9a's route (``flow/eco/route.tcl`` with
``flow/eco/wire_type.tcl``), in a clone of 0399b2d with those two files,
15:11 to 15:58, cores 0-3. OpenROAD's detailed router takes a net whose
wire starts with a FIXED path as fixed. The stage re-encodes the wire of
every net that the ECO does not change as FIXED (the opcode and data
stream of each wire is kept, and the FIXED encoding may differ from it in
opcodes only), routes, and re-encodes those wires as ROUTED, each compared
entry for entry with its stream from before the route (the comparison was
seen failing, FLW-0254, on a stream with one data entry changed)::

  [INFO FLW-0241] 113 of 207 changed nets had wires, which are removed
  [INFO FLW-0247] 52103 unchanged nets keep their wires in the route
  violations by iteration: 670, 103, 83, 31, 27, 27, 18, 18, 17 (six times), 38, 27, 27, 24, 24, 21, 0
  [INFO FLW-0248] 52103 unchanged nets have their released wires

The route took 43 min 26 s (detailed route 35 min 26 s), the last
iteration (a "guides tiles" iteration) going from 21 markers to 0 in 4 s.
The sign-off of that layout (0399b2d's configuration) gave SIGNOFF FAIL,
26 passed: ``nets_rerouted`` read 250, but ``routing`` (28 shorts; 49
router violations), ``drc`` (M2.S.6, M3.S.6, M4.S.2) and ``lvs`` (15
shorts) failed, every short between a new or changed net and an unchanged
one, at x 325 to 350 um, y 124 to 133 um. ``goals`` failed only on the
pending row for ``nets_rerouted``, under which nothing failed any more.
So the router's count leaves out markers against the fixed wires: its
workers route the changed nets around them in most places, but the
markers that remain against them are not counted at the end.

p2: a second route in a session of its own
------------------------------------------

``detailed_route`` on eco8's ``4_route.odb`` (every wire ROUTED), read in
a new session, 16:34 to 16:57: 51, 51, 51 and 0 violations, and 23 of the
52,103 unchanged nets came out with another wire (none of them a clock
net). A third session, ``detailed_route -droute_end_iter 1`` on that
result, found 0 violations in its first iteration, where the same
iteration on eco8's database had found 51.

eco9: the second route in the first route's session
---------------------------------------------------

Commit ee83304 ran that repair route at the end of the first route's
session, 17:12 to 18:05. Its first iteration found 0 violations, and
afterwards the stream of every one of the 52,103 unchanged nets differed
from the one before (FLW-0249 listed them all): in that session the router
still held the nets as fixed, and its write-back encoded every wire anew.
The run was stopped at the swap stage.

eco10: the repair route in a session of its own
-----------------------------------------------

Commit cd22710: ``flow/eco/route.tcl`` writes ``4_1_route.odb`` after the
first route, and ``flow/eco/repair.tcl`` reads it in a new session,
compares each unchanged net's wire before and after its detailed route,
lists the nets that moved as rerouted and stops on any marker left. eco10
began from eco8's ``4_route.odb`` as ``4_1_route.odb``: the first route of
cd22710 is eco8's but for the file it writes and the antenna check and
marker count, which it leaves to the repair stage. ``SIGNOFF_RELEASE=1
SIGNOFF_CORES=7 make signoff`` with the ECO's steps (``eco_flow`` to
``eco_views`` and ``eco_release``), cores 8-14, from 18:05:56::

  [INFO FLW-0256] 52103 unchanged nets before the repair route
  violations by iteration: 51, 51, 51, 0
  [INFO FLW-0249] the repair route moved 23 unchanged nets: _07814_, _08762_, _08872_, _08910_,
    _20066_, _20294_, _21446_, net7514, _21999_, _22047_, _22067_, _22071_, _22095_, _22185_,
    net7513, _23215_, net7146, net7326, u_parser.ip_header\[103\], u_parser.ip_header\[119\],
    u_parser.ip_header\[140\], u_parser.ip_header\[145\], net9765

The same 23 nets as p2; no clock net among them. The repair stage took 20
min 53 s, the ECO flow 24 min 11 s in all. 14 cells moved to SLVT in the
swap stage, as in eco7. ``flow/eco/region_picture.py`` drew the new cells
on the final layout (``runs/kemi_fre/eco10_region.png``).

Sign-off of the ECO (``signoff/kemi_fre_eco.toml`` at cd22710, 28 min
28 s): **SIGNOFF OPEN, 30 passed, open only ``ir``** on its tool row
(6.92% on VDD, 6.09% on VSS, the released top's figures). ``routing``,
``drc`` (0 judged markers), ``lvs``, ``frozen`` (ports, pins, pin order,
outline, clock tree, placement; 43 cells listed) and ``goals`` pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - eco7
     - eco10
   * - Nets rerouted (goal at most 300)
     - 306
     - 272 (the change's 250 and 22 more)
   * - Cells added, removed, moved
     - 94, 43, 0
     - 94, 43, 0
   * - Setup, SS
     - +12.0 ps
     - +10.8 ps
   * - Hold, FF
     - +2.6 ps
     - +2.6 ps
   * - Worst slew, SS (limit 200 ps)
     - 180.7 ps
     - 180.7 ps (``_34213_/B``)
   * - Port skew, SS (limit 47.05 ps)
     - 23.4 ps
     - 23.4 ps around 484.4 ps
   * - Wire length, vias
     - 504,115 um, 549,098
     - 504,110 um, 549,052
   * - Power at TT
     - 669.9 mW
     - 669.9 mW

The goal counts 272 where the repair moved 23 unchanged nets; which of the
23 the sign-off does not count as rerouted was not looked into.

Our own checks on eco10's layout, as steps of the same run:

* ``eco_scan``: SCAN SHIFT PASS.
* ``eco_four_state``: PASS on the patched RTL.
* ``eco_flat_timing``: FLAT TIMING PASS; func SS setup +10.8 ps, FF hold
  +2.6 ps; through the ways' pins setup +57.9 ps, hold +27.6 ps.
* ``eco_clock``: PASS; tap spread 7.5 ps at SS and 6.2 ps at FF,
  insertion 556.4 ps, skew at the flops 62.4 ps and 57.3 ps.
* ``eco_ir``: PASS, 1.34% on VDD and 1.19% on VSS.
* ``eco_targets``: TARGETS PASS, 12 checks; top hold buffers 8.05%, both
  levels 5.83%, SLVT 4.20%.
* ``eco_views``: MODEL CHECK PASS (5 min 58 s), the top's views from
  eco10's final database.

``eco_release`` (``signoff run --release`` on the ECO, beside
``eco_views``, 29 min 59 s): SIGNOFF FAIL on ``ir`` alone, 30 passed, as
for the top of release 1.0.1, since the release bars leave nothing open.
Its ``record`` check passed against the committed ECO rows of
``runs/signoff.csv`` (eco7's); no recording run was part of eco10.

The ECO steps of eco10 on seven cores, side by side (``make signoff``'s
summary)::

  eco_flow     PASS              0:24:11
  eco_signoff  SIGNOFF OPEN      0:28:28
  eco_scan     PASS              0:01:55
  eco_four_state PASS              0:00:02
  eco_flat_timing PASS              0:03:01
  eco_clock    PASS              0:03:54
  eco_ir       PASS              0:01:36
  eco_targets  PASS              0:00:09
  eco_views    PASS              0:05:58
  eco_release  SIGNOFF FAIL      0:29:59
