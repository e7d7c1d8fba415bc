eco13: release 1.1's ECO on rel13's top
=========================================

eco13 is release 1.1's functional ECO (the 0x9100 tag) made on the routed
top of rel13, the first top built on the gated way. It ran as the steps
``eco_source`` to ``eco_release`` of ``scripts/signoff_steps.sh`` in a
fresh clone of 71b2de5 whose ``build`` link named rel13's build folder,
with ``SIGNOFF_CORES=11 SIGNOFF_RECORD=1``. The flow files of 71b2de5 are
b6d635a's, since the commits between them change documents, run records,
``scripts/port_slack.tcl`` and the flat check's extra report. The ECO's
scripts and configuration are those of rel10 but for the except list,
which ``make`` writes from the patch stage of the build at hand.

The layout ECO
--------------

The flow took 1 h 45 min 35 s at 4 threads, beside rel14's way and top.

* patch: 457 nets in the changed cones, 318 of them proven equal to
  released nets; 93 cells and 93 nets added for the same 6 endpoints as in
  rel10 and rel12, 37 cells of the old cones removed, 203 nets with new
  pins.
* first route: every unchanged net kept its released wire (52,515
  nets).
* repair route: it moved 12 unchanged nets, none of them a clock net
  (eco10: 23).
* swap: on the extracted route ``u_selector.ready`` missed setup by
  23.9 ps at SS, and ``u_parser.config_frame`` by 0.7 ps. One round put
  16 cells on SLVT, after which the worst of the touched endpoints had
  52.5 ps (SS setup) and 15.6 ps (FF hold).

The region of the new cells is pictured in
``runs/kemi_fre/eco13_region.png``.

Sign-off
--------

``signoff/kemi_fre_eco.toml`` gave SIGNOFF OPEN, 29 passed, with only
``ir`` open on its tool row, in 34 min 47 s (excerpt
``runs/kemi_fre/eco13_signoff_excerpt.txt``). ``frozen`` and the goals
passed, DRC and LVS among the rest. With ``--release`` it gave SIGNOFF
FAIL on ``ir`` alone, 30 passed, its ``record`` check comparing the
figures that the run had just written.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel13's top
     - eco13
     - rel10's ECO (eco10's figures)
   * - setup, func SS
     - +17.4 ps
     - +17.4 ps
     - +10.8 ps
   * - hold, FF (``s_axis_tdata[511]``)
     - +0.3 ps
     - +0.2 ps
     - +2.6 ps
   * - worst slew, SS
     - 176.5 ps
     - 176.5 ps
     - 180.7 ps
   * - cells added, moved
     - none
     - 93, 0 (goals 100, 0)
     - 94, 0
   * - nets rerouted
     - none
     - 254 (goal 300)
     - 272
   * - power, TT
     - 438.08 mW
     - 438.08 mW
     - 669.9 mW
   * - IR, sign-off (tool row)
     - 4.47%, 3.94%
     - 4.47%, 3.94%
     - 6.92%, 6.09%

Our own checks on the ECO's layout, each a step of the run, passed:
scan (every chain), four-state, flat timing (func +10.8 ps setup at SS and
+0.2 ps hold at FF; through the ways' pins +81.0 and +12.3 ps; shift
+3,646.6 and +0.2 ps), clock (taps within 10.5 and 8.2 ps, insertion
537.1 ps, skew at the flops 99.8 ps at SS against the limit of 100 ps),
IR (1.23% and 1.09%), targets (SLVT 4.13% over both levels, hold buffers
8.43% of the top's cell area) and the hand-off views' model check.

Not checked
-----------

- The clock check's skew at the flops, 99.8 ps at SS, is the top's own
  (rel13 read the same), and leaves 0.2 ps. The spine's earliest
  registers (437.4 ps) and the ways' latest (537.1 ps) set it.
- The ECO ran on rel13's build, whose stages were made at 3686a02 and
  b6d635a, so it is not part of a release run. rel14, a fresh clone of
  71b2de5 started beside it, rebuilt the same way (the same DEF and GDS)
  and the top's stages up to placement byte for byte.
