Release run rel3
================

rel3 is the third release run of Kemi-FRE 1.0. It began as ``make clean``
and ``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit b480653
at 15:53, and ended as ``SIGNOFF_RECORD=1 make signoff`` at commit 187da9c
at 19:14 in the same checkout and build folder. In between, the checkout
moved to later commits while the run stood before the stages that read the
changed files, and ``make signoff`` was started again three times. Every
stage of the final databases ran on the files of 187da9c; the table says
which invocation made each. The step table of the last invocation is in
``runs/kemi_fre/rel3_summary.txt`` and the sign-off lines in
``runs/kemi_fre/rel3_signoff_excerpt.txt``.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - What ran
     - How it ended
   * - 15:53
     - b480653, ``make clean`` first
     - way: flow PASS (34 min 16 s), sign-off PASS, views; top: synthesis
       to ``5_1_grt_repaired.odb``. The checkout moved to b1cc3db (17:00),
       9675b5f (17:17) and 45c9e08 (17:57) while the top was in its repair
       stages; those commits change ``eco_route.tcl``, ``signoff/pending``
       and records, which no stage before ``5_4_eco`` reads
     - stopped at 18:30 in ``5_1_grt``, round 20 of 50 on a route with
       overflow that allowed none (record ``grt_overflow.rst``); the second
       repair pass had taken 76 min
   * - 18:30
     - 50d6100 (``grt.tcl``)
     - way sign-off again (PASS); the step ``way_views`` called
       ``way-views``, which always writes the views, so the top started
       again from its floorplan. ``3_place.odb`` and ``4_cts.odb`` came out
       byte-identical (md5) to the first invocation's
     - stopped at 18:48 in the first repair pass
   * - 18:48
     - 5b5e7de (``way_views`` writes only stale views)
     - the first invocation's ``5_1_grt_repair_1.odb`` and
       ``5_1_grt_repaired.odb`` were put back with new dates (made by
       ``grt_repair.tcl`` as it stands at 187da9c, and from the same
       ``4_cts.odb``); way sign-off again (PASS); top from ``5_1_grt``
     - stopped at 19:14: the final repair in ``5_1_grt`` made no progress
       line in 8 minutes (record ``grt_overflow.rst``)
   * - 19:14
     - 187da9c (``grt.tcl``)
     - every step; way flow and views up to date, way sign-off again; top
       from ``5_1_grt``
     - see below

Way
---

The way signed off in each invocation, on the one layout that the first
made (the way's files did not change after b480653)::

  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS kemi_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +20.6 ps at SS, hold +1.0 ps at FF, worst slew 308.1 ps of the kit's
320 ps, drop 0.182% on VDD and 0.162% on VSS, 81.9 mW at TT, 2,954.9 um2 of
cells. Its threshold ECO swapped 10 cells and refused none. The figures are
recorded in ``runs/signoff.csv``. They differ from rel2's (+12.3 ps, +5.0
ps, 12 swaps) although no file that the way's flow reads changed between
3a3e6c8 and b480653: the way's flow does not repeat exactly from one clean
run to the next (not traced; the top's stages did repeat byte for byte
between the first and second invocations). ``signoff run --release`` was
not run on rel3's way.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - rel3 (last invocation unless named)
   * - ``5_1_grt_repair_2`` (first invocation)
     - the route it judged had overflow (GRT-0115); 277 nets over 160 ps,
       511 buffers, 155 delay cells; 76 min
   * - ``5_1_grt``
     - 71 gcells over capacity by at most 2 tracks after 20 rounds; 146
       nets over 140 ps, 228 buffers, 24 sized, 26 delay cells; setup
       -12.1 ps, hold +4.0 ps at FF in the flow's session; 6 pins over
       200 ps; hold buffers 8.28%; 16 min
   * - ``5_2_route``
     - 19,304 violations after the first iteration, 2 from the 20th on:
       two M3 spacing markers against VDD and VSS at x = 321.1 to 321.3
       um, y = 133.6 to 133.9 um, in the spine's north-west corner where
       the final route had its overflow

The route was still at 2 violations after 42 iterations at 20:31, when
these records were written; the stage fails on any violation left
(FLW-0113), so the top of rel3 has no layout and no sign-off. Its routed
ECO, fill, final stage, sign-off, the own checks and the hand-off views did
not run on rel3's top.

Trial t9: the fixes on rel2's top
---------------------------------

The same fixes ran first on a copy of rel2's build folder, from
``5_1_grt_repaired.odb`` on (rel2's way and the same top scripts before
that stage): b480653's ``grt.tcl`` (its final route cleared in 15 rounds,
so the overflow rule was not needed there) and 9675b5f's routed ECO. Its
route and ECO route were clean and its sign-off ran in full
(``runs/kemi_fre/t9_signoff_excerpt.txt``)::

  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row kemi_fre:electrical:slew/*: remove the row
  PASS  slack        30 of 30 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  ir           0 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  levels       0 of 1 items passed
  FAIL  record       13 of 15 items passed
  SIGNOFF FAIL kemi_fre (not signed off): 26 passed; failed: electrical, levels, record; open: ir; ...

Of the three failures, none is a miss of the layout: ``electrical`` failed
only because the slew row was still in that checkout's
``signoff/pending`` (the row is gone since 45c9e08; worst slew 177.8 ps of
200), ``levels`` because the trial's folder held no sign-off run of its way,
and ``record`` because cell area (7,727.5 um2) and wire length (524,130 um)
moved more than 2% from rel1's recorded top figures, which a run with
``SIGNOFF_RECORD=1`` rewrites. Setup +19.2 ps at SS, hold +3.1 ps at FF,
port skew 37.6 ps of 47.05 ps, 670.2 mW at TT; the IR tool row read 6.92%
and 6.09% again.

.. list-table::
   :header-rows: 1

   * - Figure
     - rel2, third pass
     - trial t9
   * - Pins over 200 ps on the final global route
     - 28, worst 268.0 ps
     - 0
   * - Routed ECO: repeaters, sized drivers, delay cells, clock stages
     - 0, 32, 263, 4
     - 4, 7, 242, 4
   * - Routed ECO's route
     - 6,862 nets, clean (the fourth and fifth passes did not finish)
     - all 52,589 nets from their guides, clean after 12 iterations in
       24 min 55 s
   * - Sign-off worst slew at SS (limit 200 ps)
     - 283.3 ps, 9 pins over
     - 177.8 ps
   * - Sign-off setup at SS, hold at FF
     - +15.5 ps, +2.5 ps
     - +19.2 ps, +3.1 ps
   * - DRC, LVS at sign-off
     - not run
     - pass, pass
   * - Hold buffers (flow's final report)
     - 8.73%
     - 8.69%

Not run or not checked
----------------------

- rel3's top has no layout (above). ``signoff run --release`` did not run
  on either level of rel3.
- The own checks (scan, four-state, flat timing, clock, IR, targets) and
  the hand-off views did not run on t9 or rel3; their latest figures are
  rel1's.
- Why the way's flow gives other figures from one clean run to the next
  was not traced.
