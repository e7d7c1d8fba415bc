rel13: scan_en timed in shift mode, and chain budgets that add up
=================================================================

Two constraint faults of both levels are mended in main, and rel13 is the
run that re-times and signs off both levels with them. It is a new build
of main, the gated way of release 1.2 included, since the machine held no
earlier layout.

The faults
----------

``scan_en`` was timed in no mode. Both SDCs held it by case analysis, at
0 in func mode and at 1 in shift mode, so OpenSTA timed no arc from it to
a scan flop's SE pin or a clock gate's test enable, at any corner. Now
func mode alone holds it at 0 (static there), and shift mode times it
from its port budget: 4,000 ps at the top's pin, and 4,500 ps at a way's
pin, which is the top's 4,000 ps plus 500 ps for the spine's tree.

With the enable free in shift mode, its hold is timed too, from a minimum
of 0 at the mean clock arrival. The flows work in func mode, where the
enable is held, so their hold repairs never see these paths. We put the
delay in by construction: a chain of BUFx2 cells between the port and the
enable's tree (``flow/common/scan_enable_delay.tcl``), six in a way and
ten at the top, each about 11 ps at FF. On the way's tree stage of rel13c
(placement parasitics) the shift hold from ``scan_en`` read +48.8 ps at
FF with the chain, which takes about 60 ps, so without it the way would
have missed by about 11 ps.

The way's chain budgets overlapped: 250 ps in and 660 ps out give 253 ps
and 663 ps inside, 916 ps for two ways that just meet their own budgets,
against 913 ps for the flat path. The chain inputs now have 270 ps, so
that 270 + 660 = 930 ps covers the 913 ps and 17 ps of channel wire.

The runs
--------

Each run is a fresh clone of main with an empty build folder,
``make clean`` and ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - rel13a
     - ce1f0ee
     - stopped at the way's placement: the chain asked for
       ``BUFx2_ASAP7_75t_R``, and the flows load LVT and SLVT only
   * - rel13b
     - 19d9320
     - stopped at the way's tree stage: the chain stood ahead of the
       ``repair_design`` that builds the enable's tree, which then saw no
       violation, and one BUFx2 drove all 3,885 loads (shift setup
       -10,492.9 ps at SS on placement parasitics)
   * - rel13c
     - ff78fd3
     - way flow 1 h 7 min, way sign-off FAIL. The written netlist held a
       wire and a cell both named ``scan_en_delay_0``, which Yosys refused
       (gatesim, equiv, rtl, structure, crossings, power, ir, goals), the
       six chain nets had partial parasitics, and setup missed by 19.8 ps
       at SS on ``key_data[63]`` to ``input_key[63]``, where the hold
       repair had put an HB1xp67
   * - rel13d
     - 3686a02
     - way flow 1 h 4 min, way sign-off FAIL on ``slack`` alone (27
       passed): the hold repair now gave that endpoint a BUFx2, and it
       missed by 13.7 ps (2 endpoints, 15.7 ps in all)
   * - rel13
     - b6d635a
     - rel13d's clone from the way's hold repair on, with the repair's
       rule changed (below); the stages before it are the same scripts in
       both commits

In rel13d the hold repair's log read, for the endpoint that failed::

  [INFO FLW-0152] input_key[63]$_DFF_P_/D hold slack 9.4 ps, setup 45.9 ps: BUFx2_ASAP7_75t_L

and sign-off then gave it 59.6 ps less setup, 41 ps of it in the BUFx2
behind the HB4xp67 of the earlier repair. The repair
(``flow/kemi_way/eco_hold.tcl``) now leaves every endpoint with less than
70 ps of setup to spare to the report, as it left those under 40 ps
before. In rel13 it put 47 HB1xp67 cells in and left 14 endpoints (the
input key, commit stamp and reset registers, with 5.5 to 10.0 ps of hold
in the flow's extraction).

The way in rel13
----------------

The way's flow from the hold repair on took 20 min 36 s; with rel13d's
stages before it, about 1 h 5 min. The way's sign-off gave SIGNOFF PASS,
28 passed, and ``--release`` SIGNOFF PASS, 29 passed (excerpt
``runs/kemi_way/rel13_signoff_excerpt.txt``, picture
``runs/kemi_way/rel13_routed.png``). ``6_final.gds`` begins 7a1ea2ce
(SHA-256).

.. list-table::
   :header-rows: 1

   * - Figure (way sign-off)
     - rel10 (release 1.1)
     - rel13
   * - setup, func, SS
     - +12.3 ps
     - +10.9 ps
   * - hold, FF
     - +5.0 ps
     - +3.7 ps
   * - setup, shift, SS
     - (``scan_en`` untimed)
     - +4,109.6 ps
   * - worst slew, SS
     - 300.9 ps
     - 249.3 ps
   * - clock latency, skew
     - not in rel10's record
     - 289.4 ps, 53.8 ps
   * - static IR drop
     - 0.183%
     - 0.195%
   * - power at TT
     - 81.9 mW
     - 53.02 mW (goal 60.0)

Port slack at the way
---------------------

``scripts/port_slack.tcl`` times the way's sign-off netlist and
extraction with a given SDC. Before is main's SDC of 92baf6a, on the same
layout, so the columns differ by the constraints alone.

.. list-table::
   :header-rows: 1

   * - Paths
     - Mode, corner
     - Before
     - After
   * - ``scan_en`` setup
     - shift, SS
     - not timed
     - +4,109.6 ps
   * - ``scan_en`` hold
     - shift, FF
     - not timed
     - +42.8 ps
   * - chain inputs, setup
     - func, SS
     - +342.3 ps
     - +322.3 ps
   * - chain inputs, hold
     - func, FF
     - +8.1 ps
     - +8.1 ps
   * - chain outputs, setup
     - func, SS
     - +38.4 ps
     - +38.4 ps
   * - chain outputs, hold
     - func, FF
     - +36.3 ps
     - +36.3 ps

The top in rel13
----------------

The top's flow took 2 h 26 min 55 s on rel13's way. Its sign-off gave
SIGNOFF OPEN, 28 passed, with only ``ir`` open on its tool row (4.47% on
VDD and 3.94% on VSS), and ``--release`` SIGNOFF FAIL on ``ir`` alone, 29
passed (excerpt ``runs/kemi_fre/rel13_signoff_excerpt.txt``, picture
``runs/kemi_fre/rel13_routed.png``). Setup +17.4 ps (func, SS), hold
+0.3 ps (FF, ``s_axis_tdata[511]`` to ``u_parser.config_data[511]``, the
same in both modes), 438.08 mW. In shift mode, with ``scan_en`` timed,
the worst setup was +3,690.0 ps at SS. Every own check passed as a step of
rel13: scan, four-state, flat timing (func +10.8 / +0.3 ps, through the
ways' pins +81.5 / +12.3 ps, shift +3,646.6 / +0.3 ps), clock, IR (1.23%
and 1.09%), targets (SLVT 4.13%, hold buffers 3.72% in a way and 8.44% at
the top) and the views' model check.

The run's flat timing check was the one of b6d635a, which has no report
of the ``scan_en`` and chain paths alone (its ``ports.rpt`` came later,
in 515173b). That check (``make check-flat-timing``, step ``flat_timing``
of ``scripts/signoff_steps.sh``) ran again at 71b2de5 on rel13's routed
levels, in the same clone, and passed in 5 min 20 s with the figures
above. Its ``ports.rpt`` tables, both netlists flat with their extraction
(worst slack in ps; ``scan_en`` is held at 0 in func mode):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``scan_en`` setup
     - ``scan_en`` hold
     - chain inputs setup
     - chain inputs hold
   * - func, SS
     - not timed
     - not timed
     - +81.5
     - +68.1
   * - func, FF
     - not timed
     - not timed
     - +271.5
     - +12.3
   * - shift, SS
     - +3,646.6
     - +128.0
     - +5,515.5
     - +68.1
   * - shift, FF
     - +4,460.7
     - +64.2
     - +5,705.5
     - +12.3

The worst ``scan_en`` setup ends at an export stage of ``g_way[0]`` and
its worst hold at ``u_selector.u_decision.decide_slot[6][5]``; the worst
chain input setup is ``scan_in[2]`` to a chain register of ``g_way[1]``.
On the top's tree stage (placement parasitics) ``scan_en`` hold in shift
mode read +60.8 ps at FF.

Not run, and not checked
------------------------

- The release 1.1 ECO (``kemi_fre_eco``) was not rebuilt or signed off in
  rel13: its steps were left out of ``SIGNOFF_STEPS``, because the three
  failed ways took the time that its 1 h 30 min of flow and 35 min of
  sign-off needed. Its configuration is unchanged and its pending row
  stands.
- rel13's stages up to the way's hold repair ran at 3686a02, and the rest
  at b6d635a, in one clone. The two commits differ in the hold repair
  alone, so a fresh clone of b6d635a runs the same scripts, but no fresh
  clone of it was built.
