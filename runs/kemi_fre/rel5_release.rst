Release run rel5
================

rel5 is the release run of Kemi-FRE 1.0: ``make clean`` and then
``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 4edab05,
started at 21:07 and run in one invocation, with no restart and no file
changed in the checkout. The step table is in
``runs/kemi_fre/rel5_summary.txt``, the sign-off lines in
``runs/kemi_fre/rel5_signoff_excerpt.txt`` and the clock report in
``runs/kemi_fre/rel5_clock.txt``. ``signoff run --release`` then ran on
both levels from the same checkout, each with its own ``--out``.

What changed since rel3
-----------------------

One file that a stage reads: ``flow/kemi_fre/pins.tcl`` places the pins at
least four tracks apart, so that the packet pins, and with them the
parser's input registers, their port buffers and their input-hold delay
cells, reach across the spine's 80 um instead of its west 40 um (record
``runs/kemi_fre/grt_overflow.rst``, sections "Cause" and "Fix of the
cause"). The way's files did not change.

Way
---

SIGNOFF PASS, 28 passed, in 6 min 3 s after a flow of 32 min 44 s::

  SIGNOFF PASS kemi_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +20.6 ps at SS, hold +1.0 ps at FF, worst slew 308.1 ps of the
kit's 320 ps, drop 0.182% on VDD and 0.162% on VSS, 81.9 mW at TT,
2,954.9 um2 of cells: the same figures as rel3's, from a clean build
(rel2 gave +12.3 ps and +5.0 ps with the same way files). ``signoff run
--release`` on the way: SIGNOFF PASS, 29 passed (record compared with the
figures that the run had just written, and equal).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - rel5
   * - ``4_cts``
     - one late port register (``u_selector.ready``, one stage); hold
       buffers 6.70%; setup -2.5 ps, hold +2.0 ps on placement estimates
   * - ``5_1_grt_repair_1``, ``_2``
     - 530 and 141 repeaters, 820 and 76 delay cells; 15 and 7 min
   * - ``5_1_grt``
     - final route 0 gcells over capacity; repair on it 165 nets, 285
       repeaters, 27 delay cells; setup +3.4 ps, hold +4.0 ps; hold
       buffers 7.97%; 7 min 30 s
   * - ``5_2_route``
     - 0 violations
   * - ``5_3_eco``
     - 28 threshold swaps
   * - ``5_4_eco``
     - 367 endpoints under 4 ps of hold, 4 repeaters, 4 drivers to
       BUFx6f; 51,698 nets routed again from their guides, 0 violations
   * - ``6_final``
     - setup +12.8 ps (SS), hold +3.2 ps (FF) in the flow's session;
       48,631 cells, 7,612.7 um2; hold buffers 8.23% of cell area

The top's flow took 1 h 37 min 47 s. Its sign-off took 31 min (drc ended
last, at 30 min 52 s) and ended SIGNOFF OPEN with only the ``ir`` tool row open::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  ir           0 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN kemi_fre (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.5 ps at SS (``m_axis_tready`` to the packer's FIFO count), hold
+3.2 ps at FF (a shift path of the packer's FIFO), worst slew 177.4 ps of
200 ps, port skew 19.2 ps of 47.05 ps, clock slew 24.6 ps of 60 ps, 669.9
mW at TT, 7,636.3 um2 of cells, 507,172 um of wire. The IR row reads 6.92%
on VDD and 6.09% on VSS, the same as in tr7 and rel1 under signoff 1.6d
(tool row kemi_fre:ir in ``signoff/pending``).

The trial exp6 ran the same scripts on rel3's floorplan database and way
views ahead of rel5, at 7 threads: its stages gave the same figures at
every stage up to ``6_final`` (setup +12.8 ps, hold +3.2 ps, hold buffers
8.23%), and its sign-off gave setup +7.5 ps and hold +3.2 ps. It failed
``macros`` (rel3's way LEF against rel5's way GDS, which the trial
borrowed), ``levels`` (no way run in its folder) and ``record`` (wire
length against rel1's row).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result in rel5
   * - ``scan``
     - PASS, 2 min 26 s
   * - ``four_state``
     - PASS
   * - ``flat_timing``
     - PASS: func setup +7.5 ps at SS, hold +1.0 ps at FF; through the
       ways' pins setup +56.4 ps at SS, hold +26.4 ps at FF; shift hold
       +5.3 ps at FF
   * - ``clock``
     - PASS: taps within 5.4 ps at SS and 4.3 ps at FF, insertion 528.6
       ps at SS, skew at the flops 70.3 ps at SS and 60.3 ps at FF;
       worst neighbor hold W4-spine 26.4 ps at FF
       (``runs/kemi_fre/rel5_clock.txt``)
   * - ``ir``
     - PASS: 1.39% on VDD, 1.12% on VSS (each way's 81.9 mW over 3,500
       pieces of its supply pins), against the top's 2.5%
   * - ``targets``
     - PASS, 12 checks: way utilization 53.96%, channels 10.812 um, SLVT
       4.20% of cells, hold buffers 4.89% (way), 8.21% (top), 5.70% (both)
   * - ``views``
     - PASS, 9 min 18 s: the views of both levels written; models against
       their netlists at SS and FF within 0.00 ps on setup and hold, clock
       to output within 4.79 ps (``scan_out[8]`` at FF), input to output
       within 0.59 ps, against 5 ps or 2%

Spine against the ways: mean arrival 479.2 ps at the spine's registers and
500.6 ps at the ways' at SS (21.4 ps early), 295.2 and 317.9 ps at FF (22.7
ps early); rel1 read 29.1 and 27.0 ps.

Release bars
------------

Both ran from rel5's checkout on its data, after ``make signoff`` had
written ``runs/signoff.csv`` (committed afterwards as written)::

  SIGNOFF PASS kemi_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  FAIL  ir           0 of 2 items passed, 524 s
  SIGNOFF FAIL kemi_fre (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under ``--release`` the pending tool row counts as a failure, so the top's
release verdict is FAIL on ``ir`` alone; every other check, ``record``
included, passed.

Not run or not checked
----------------------

- Why rel2's way came out with other figures than rel3's and rel5's, from
  the same files, was not traced.
- The drc check ran on 213 of the die's 1,065 windows, as the command
  draws them.
