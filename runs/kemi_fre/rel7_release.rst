Release run rel7 (release 1.0.1)
================================

rel7 is the release run of Kemi-FRE 1.0.1: a fresh ``git clone`` of
commit 5c1fe2e with an empty ``build/``, then ``make clean``,
``SIGNOFF_RECORD=1 make signoff`` and ``make views``, one command line
started at 09:22, with no restart and no file changed in the checkout.
The run was confined to eleven of the fifteen cores (``taskset -c
0-10``); the ECO run eco7 (record ``runs/kemi_fre/eco7_release.rst``), a
CI run and ``signoff run --release`` on the way ran beside it on the other
four to six. The step table is in ``runs/kemi_fre/rel7_summary.txt`` and
the sign-off lines in ``runs/kemi_fre/rel7_signoff_excerpt.txt``.

Since rel6 (commit add5ce8), no file that the way's or the top's flow
reads has changed: the commits between add the ECO's stages, records and
the pending rows.

What changed since 1.0
----------------------

As listed in ``runs/kemi_fre/rel6_release.rst``: the way's cell mirroring
in a session of its own, GDS without dates, guards that stop on missing
or unread input, the way's views with ``pg_pin`` supplies, and the
integration notes on the two clock means.

Way
---

Every stage file of the way is rel6's (and so rel3's and rel6b's), byte for
byte:

.. list-table::
   :header-rows: 1

   * - File
     - rel7, rel6 and rel6b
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

The way's flow took 53 min 41 s. Sign-off (9 min 13 s): SIGNOFF PASS, 28
passed, setup +12.3 ps at SS, hold +5.0 ps at FF, drop 0.183%, 81.9 mW.
``signoff run --release`` on the way: see below.

Top
---

The top's flow took 2 h 19 min 34 s. Its stage files are rel6's, the
first time that the top was built twice from one commit's flow files:

.. list-table::
   :header-rows: 1

   * - File
     - rel7
     - rel6
     - bytes that differ
   * - ``1_synth.v``
     - c99d26c1
     - c99d26c1
     - 0
   * - ``2_1_floorplan.odb``
     - 9d6c4006
     - 9d6c4006
     - 0
   * - ``2_2_pdn.odb``
     - bc117f69
     - bc117f69
     - 0
   * - ``3_place.odb``
     - ea9b6d18
     - ea9b6d18
     - 0
   * - ``4_cts.odb``
     - 1d2655ae
     - 9e53fbc1
     - 1
   * - ``5_1_grt.odb``
     - adf2774d
     - 94dec003
     - 1
   * - ``5_2_route.odb``
     - 5e6ec17c
     - 0db300dc
     - 1
   * - ``5_3_eco.odb``
     - f6e83238
     - 66ac441e
     - 1
   * - ``5_4_eco.odb``
     - 1c1e4fe1
     - 77b9fb0d
     - 1
   * - ``6_final.odb``
     - c978ac1f
     - 5c3f55e4
     - 1
   * - ``6_final.def``
     - e8a8f1fb
     - e8a8f1fb
     - 0
   * - ``6_final.gds``
     - 143579e5
     - 143579e5
     - 0
   * - ``handoff/kemi_fre.v``
     - 22fc7669
     - 22fc7669
     - 0

From ``4_cts.odb`` on, each database holds one string that differs: the
absolute path of the way's views folder, ``/var/cache/kemi-fre/rel7_build/views``
against ``rel6_build``, which the top's sessions read through the
``build`` link. The stages' logs are the same line for line, and the
DEF, GDS and netlist are equal. The parasitics differ only in their
``*DATE`` line. A checkout whose ``build`` link resolves to another
folder therefore gets databases with another path string in them, and
the same layout.

The top's sign-off (37 min 41 s, drc last) ended SIGNOFF OPEN with only
the ``ir`` tool row open, with rel6's figures::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  ir           0 of 2 items passed
  PASS  drc          3 of 3 items passed, 2252 s
  SIGNOFF OPEN kemi_fre (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +8.4 ps at SS, hold +2.6 ps at FF, worst slew 180.7 ps of 200 ps,
port skew 23.3 ps of 47.05 ps around a mean arrival of 484.2 ps at SS,
669.8 mW at TT, 7,620.7 um2 of cells, 503,753 um of wire. The IR row,
tried again under signoff 1.6d, reads 6.92% on VDD and 6.09% on VSS, as
before. ``runs/signoff.csv`` holds the recorded figures, which the run
wrote again unchanged.

Own checks
----------

Each ran as a step of the run, on its data:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``scan``
     - PASS, every chain of both levels, 2 min 51 s
   * - ``four_state``
     - PASS
   * - ``flat_timing``
     - PASS: func setup +8.4 ps at SS, hold +2.6 ps at FF; through the
       ways' pins setup +56.4 ps at SS, hold +27.7 ps at FF; shift hold
       +5.4 ps at FF; port budgets from 484.2 ps at SS
   * - ``clock``
     - PASS: taps within 7.5 ps at SS and 6.2 ps at FF, insertion 556.5
       ps at SS, skew at the flops 62.4 ps at SS and 57.5 ps at FF, worst
       neighbor hold W3-spine 27.8 ps at FF; spine 3.6 ps before the ways
       at SS, 16.4 ps at FF (``runs/kemi_fre/rel7_clock.txt``, the same
       lines as rel6's)
   * - ``ir``
     - PASS: 1.34% on VDD, 1.19% on VSS, against the top's 2.5%
   * - ``targets``
     - PASS, 12 checks: way utilization 53.96%, channels 10.812 um, SLVT
       4.20% of cells, hold buffers 5.11% (way), 8.06% (top), 5.83% (both)
   * - ``views``
     - PASS, 10 min 33 s: the views of both levels in ``build/views``;
       models against their netlists at SS and FF within 0.00 ps on setup
       and hold and 5.90 ps on clock to output (``scan_out[7]`` at FF,
       within 2%)

``make signoff`` ended with 11 steps passed, 1 open (``top_signoff``) and
none failed, and exited 2 since a step is open; ``make views`` then
exited 0 at 13:50, 4 h 28 min after the start.

Release bars
------------

``signoff run --release`` on rel7's data, each into
``build/signoff_release/``: the way gave SIGNOFF PASS, 29 passed.
The top (12:51 to 14:14, five jobs on six cores shared with eco7b) gave
SIGNOFF FAIL, 29 passed, failed ``ir`` alone, as rel5 did::

  SIGNOFF FAIL kemi_fre (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Not run or not checked
----------------------

- The drc check ran on the windows that the command draws (213 of 1,065
  at the top).
- The top was built twice (rel6, rel7) on this machine only.
