Release 1.1 ECO run eco7
========================

eco7 is the layout ECO of release 1.1 (the 0x9100 tag, ``eco/``) on the
routed top of release 1.0.1. It ran in a fresh clone of commit 5c1fe2e
whose ``build/`` held a copy of the release run rel6's ``kemi_fre``,
``kemi_way`` and ``views`` folders (copied with their dates), then:

* ``make eco-source`` and ``make eco-final`` with make told not to remake
  the released files (``-o``), every OpenROAD session at 4 threads on four
  cores, 09:24 to 10:06;
* the clone moved to commit 427f0d8, whose ECO stages are 5c1fe2e's, and
  ``SIGNOFF_RECORD=1 make signoff SIGNOFF_STEPS="eco_signoff eco_scan
  eco_four_state eco_flat_timing eco_clock eco_ir eco_targets eco_views"``
  with the way's sign-off folder of rel6 copied in, 10:06 to 11:31
  (``SIGNOFF_JOBS=6`` on six cores);
* ``make release-check RELEASE_CONFIGS=kemi_fre_eco`` (``signoff run
  --release``).

The top that the ECO starts from
--------------------------------

rel6 and the release run rel7 (a fresh clone of 5c1fe2e, record
``runs/kemi_fre/rel7_release.rst``) built the same top: every stage file
of the top up to ``3_place.odb`` has the same digest in both, and
``4_cts.odb`` differs in one byte, a character of the build folder's
absolute path (``/var/cache/kemi-fre/rel6_build/views`` against
``rel7_build``), which the database keeps as the name of a library file.
The stages' logs are the same line for line. The cell names of the
released top, and so the ECO's list of swept cells, are the same for
both.

The same stages on rel7's top (eco7b)
-------------------------------------

eco7b ran ``make signoff SIGNOFF_STEPS="eco_source eco_flow"`` in a fresh
clone of commit 7a95a4a whose ``build/kemi_fre``, ``build/kemi_way`` and
``build/views`` were links to rel7's folders, 12:46 to 13:53 (4 threads
on four cores beside rel7's sign-off). Its patch report, placed cells,
rerouted nets and swaps are eco7's, and so are its final DEF
(43828d91), netlist (572ae13e) and GDS (fb0baf90), byte for byte; its
databases differ from eco7's in one byte, the build path. The own checks
below ran on eco7's layout. ``make signoff SIGNOFF_STEPS=eco_signoff`` in
eco7b (13:54 to 14:45) gave eco7's figures (setup +12.0 ps, hold +2.6 ps,
94 cells added, 43 removed, 0 moved, 306 nets rerouted, 669.9 mW), with
``ir`` and ``goals`` open on their pending rows, and SIGNOFF FAIL on two
checks that its partial build could not pass: ``levels`` (no sign-off of
the way in its build folder) and ``record`` (its commit's
``runs/signoff.csv`` had no ECO rows yet; they came in with 803dd06).

What the stages did
-------------------

Patch (``2_patch.log``)::

  [INFO FLW-0210] 1534 of 23463 endpoints differ in structure
  [INFO FLW-0214] 6 endpoints differ in function: u_parser.config_frame$_SDFFE_PN0P_/D,
    u_parser.input_config$_DFF_P_/D, u_parser.input_ipv4$_DFF_P_/D, u_parser.input_tags[0]$_SDFF_PN0_/D,
    u_parser.input_tags[1]$_SDFF_PN0_/D, u_selector.ready$_SDFF_PN0_/D
  [INFO FLW-0227] 318 of 457 nets in the changed cones are proven equal to released nets
  [INFO FLW-0225] 68 nets of unchanged logic taken from the database
  [INFO FLW-0221] 93 cells and 93 nets added for 6 endpoints
  [INFO FLW-0223] 43 cells of the old cones removed
  [INFO FLW-0224] 206 nets changed their pins

The six endpoints and the 93 copied cells are the trial's on rel5
(``runs/kemi_fre/eco_trial.rst``). The swept cells are 43 here against 37
there: the old cones hold other repair buffers and delay cells in rel6's
top than in rel5's. ``flow/eco/except_list.py`` wrote their names from
``reports/2_patch.txt`` into ``signoff/kemi_fre_eco.except.toml``, which the
ECO configuration includes under ``[frozen]``; it stops on a line of the
report that it cannot read (seen on a made-up line with a field missing).

Place (``3_place.log``): the 93 cells, and one buffer that takes the five
new loads of ``_20404_`` (156.0 ps of slew on placement estimates), went
into the freed filler space with every old cell held, between x 316.8 and
349.4 um and y 120.2 and 136.1 um: the rows under the packet pins at the
west side of the spine, where the top's rows stand at about 100%.
Nothing else was added; 207 nets changed their pins.

Route (``4_route.log``): the wires of the 113 changed nets that had
wires were removed, and global and detailed route ran on the changed
nets: 670, 103, 83, 1, 1 and 0 violations, clean in 22 min 11 s, with no
pin left without an access point (the trial on rel5 stopped on two).

Swap (``5_swap.log``): 14 new cells moved to SLVT on the extracted route,
which keeps every wire; then fill, the final database, DEF, netlist,
parasitics and the GDS with the ways merged.

Figures
-------

Sign-off of the ECO (``signoff/kemi_fre_eco.toml``, 56 min 7 s) against
rel6's sign-off of the released top:

.. list-table::
   :header-rows: 1

   * - Figure
     - rel6 (released top)
     - eco7
   * - Setup, worst path, SS
     - +8.4 ps (``s_axis_tdata[139]`` to ``u_parser.config_frame``)
     - +12.0 ps (``s_axis_tdata[101]`` to ``u_selector.ready``)
   * - Hold, worst path, FF
     - +2.6 ps
     - +2.6 ps (the same path)
   * - Worst slew, SS (limit 200 ps)
     - 180.7 ps (``_34213_/B``)
     - 180.7 ps (the same pin)
   * - Port skew, SS (limit 47.05 ps)
     - 23.3 ps around 484.2 ps
     - 23.4 ps around 484.4 ps
   * - Placed cells, cell area
     - 48,982, 7,620.7 um2
     - 49,033, 7,625.7 um2
   * - Wire length, vias
     - 503,753 um, 548,151
     - 504,115 um, 549,098
   * - Power at TT
     - 669.8 mW
     - 669.9 mW
   * - Hold buffers (``make check-targets``)
     - 6,086, 8.06% of cell area
     - 6,086, 8.05%
   * - DRC, LVS
     - pass, pass
     - pass, pass

The six endpoints in the flow's own sessions (``released.tcl`` on rel6's
extraction, ``final.tcl`` on the ECO's), setup at SS / hold at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - released
     - eco7
   * - ``u_parser.config_frame``
     - 14.2 / 52.1
     - 30.1 / 29.4
   * - ``u_parser.input_config``
     - 59.1 / 37.5
     - 57.7 / 16.1
   * - ``u_parser.input_ipv4``
     - 56.4 / 9.8
     - 57.2 / 16.3
   * - ``u_parser.input_tags[0]``
     - 115.7 / 33.6
     - 125.2 / 18.3
   * - ``u_parser.input_tags[1]``
     - 117.4 / 35.0
     - 124.6 / 18.6
   * - ``u_selector.ready``
     - 28.6 / 41.6
     - 16.2 / 25.3

The compares cost ``u_selector.ready`` 12.4 ps of setup and the other
endpoints up to 23 ps of hold at FF, and no endpoint is the worst of the
top for hold; the worst of the six for hold went from 9.8 to 16.1 ps.

Sign-off verdict
----------------

``SIGNOFF FAIL``: 28 passed, ``ir`` open on its tool row
(``kemi_fre_eco:ir``, 6.92% VDD and 6.09% VSS, rel6's figures), and
``goals`` failed on one item::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 43 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed      (29 of 30, 18 of 20)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  goals        4 of 5 items passed
        fail nets_rerouted: 306 (at most 300)

Frozen's figures: cells added 94, removed 43, resized 0, moved 0, nets
rerouted 306. Comparing the nets of the start and final DEFs that the
check wrote: 94 nets are new (the new cells' outputs), 43 are gone (the
swept cells' outputs), and 169 nets of both differ in their wires. Of
those, 113 are the changed nets that the route stage rerouted, and 56 are
nets of unchanged logic that the detailed router moved while it cleared
its first pass's markers, two clock leaf nets of ``u_parser.beat_clk``
among them (``clknet_leaf_9`` and ``clknet_leaf_10``; frozen's
``clock_tree`` item compares cells, places and sinks, which are
unchanged). On rel5 the same stages gave 279. The goal of 300 stays, and
the miss is the row ``kemi_fre_eco:goals:nets_rerouted`` of
``signoff/pending``; the ECO's route does not yet keep unchanged nets'
wires.

``make release-check RELEASE_CONFIGS=kemi_fre_eco`` (``signoff run
--release``, where nothing may be open), 11:31 to 12:24: SIGNOFF FAIL, 29
passed, failed ``ir`` and ``goals``.

Our own checks on the ECO's layout
----------------------------------

All with ``CHECKS=build/checks_eco CHECK_TOP_NAME=kemi_fre_eco
CHECK_TOP_ODB=build/eco/6_final.odb FOUR_STATE_DESIGN=build/eco/kemi_fre_eco.json``
(the step table's eco_* steps):

* scan shift: every chain of both levels, PASS (3 min 6 s);
* four-state on the patched RTL: PASS;
* flat timing, both levels' netlists and sign-off's extraction: func SS
  setup +12.0 ps, hold +7.6 ps; func FF hold +2.6 ps; through the ways'
  pins setup +57.8 ps, hold +27.6 ps; port budgets from 484.4 ps at SS;
  PASS;
* clock: taps within 7.5 ps (SS) and 6.2 ps (FF), insertion 556.4 ps,
  skew at the flops 62.4 / 57.3 ps, worst neighbour hold 27.6 ps (W3 to
  the spine at FF), spine 3.3 ps before the ways at SS; PASS;
* IR with each way's current spread along its pins: 1.34% VDD, 1.19%
  VSS; PASS;
* targets: SLVT 4.20% of both levels' cells, hold buffers way 5.11%, top
  8.05%, both 5.83%; PASS;
* views (``make eco-views eco-check-views``, into ``build/eco/views``):
  MODEL CHECK PASS at both levels and both corners; setup and hold agree
  within 0.00 ps, clock to output within 5.90 ps (``scan_out[7]`` at FF).
