Release run rel1
================

rel1 is the release run of Kemi-FRE 1.0: ``make clean`` and
``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 6589645,
started at 06:51. The way's flow, sign-off and views ran in it as committed.
The top's flow stopped in its routed ECO stage (``5_4_eco``): the slew
report listed the output port ``scan_out[8]`` over 90% of the limit, and the
script took every name in it for a cell pin (``STA-0363``, ``STA-2204``).
The script was mended (commits 65bb0d4 and e433163: the driver of each such
net is sized, and a port is never taken for a cell), the checkout was moved
to e433163, and ``make signoff`` ran again from ``top_flow`` on the same
build folder at 08:57. make then redid the top from ``5_4_eco`` on; every
earlier database of both levels is the one built from 6589645. Between the
two commits only the routed top ECO and the way's repair margins changed, and
the way was not rebuilt.

Summary
-------

The two passes' tables are in ``runs/kemi_fre/rel1_summary.txt``. Of the
second pass::

  step         verdict              time
  top_flow     PASS              0:18:30
  top_signoff  SIGNOFF FAIL      0:28:20
  scan         PASS              0:02:01
  four_state   PASS              0:00:03
  flat_timing  FAIL              0:03:04
  clock        PASS              0:04:02
  ir           PASS              0:01:43
  targets      PASS              0:00:09
  views        PASS              0:07:18

The first pass gave ``way_flow`` PASS (30 min 46 s), ``way_signoff`` SIGNOFF
FAIL (6 min 5 s) and ``way_views`` PASS (40 s), and the top's flow took
1 h 4 min up to its stop.

Way
---

The way's sign-off failed on ``electrical`` alone::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 57 pins over; worst _15580_/A 0.3775 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  figures: ... power_mw=81.921 ... setup_slack_ns=0.022126 hold_slack_ns=0.004692

The pins are loads of high-fanout nets of placement buffers (``place2755``, a
BUFx6f with 46 loads, and ``place2558``, a BUFx10 with 64). Their slew is
almost the same at SS, TT and FF (377, 366 and 371 ps), so it is the wire's.
The way's repairs on global-route parasitics had no slew margin, and the
extracted wires came out longer: tr7's way had its worst pin at 305.8 ps,
14 ps inside the limit. The repairs now aim 20% below the slew and
capacitance limits, as the top's do (5417ec7). A clean way run with that
change (wx2) passed ``electrical`` and ``slack`` (+12.3 ps, +5.0 ps) and
failed only ``record``, since its wire length moved from the recorded one.

The way's threshold ECO swapped 17 cells in two rounds and refused none for
hold. Its drop was 0.182% on VDD and 0.162% on VSS.

Top
---

The top's sign-off passed 27 checks, ``slack``, ``electrical``, ``drc`` and
``lvs`` among them. ``ir`` is open as the tool row, and ``levels`` fails
because the way's run failed::

  PASS  electrical   13 of 13 items passed
  PASS  slack        30 of 30 items passed
  OPEN  ir           0 of 2 items passed
        fail drop/VDD: 6.9177 % (at most 2.5), 48.4 mV at g_way[0].u_way (41.516, 70.47) [open: tool: ...]
  PASS  drc          3 of 3 items passed, 1693 s
  FAIL  levels       0 of 1 items passed
        fail kemi_way: build/signoff/kemi_way/report.json says FAIL
  figures: ... cell_area_um2=7573.3 ... power_mw=669.7 ... setup_slack_ns=0.017373 hold_slack_ns=0.003392

.. list-table::
   :header-rows: 1

   * - Figure
     - tr8b
     - rel1
   * - Setup at SS, hold at FF (sign-off)
     - +21.9 ps, -0.21 ps
     - +17.4 ps, +3.4 ps
   * - Worst slew (sign-off, SS)
     - within 320 ps, way pins unlimited
     - 193.5 ps against 200 ps, way pins included
   * - Repair buffers after placement
     - 2,403 (tr7)
     - 4,003
   * - Threshold swaps, refused for hold
     - 9 (tr7), none checked
     - 24, 1 refused
   * - Routed ECO delay cells, buffers sized
     - 121, 6
     - 381, 11
   * - Hold buffers, share of cell area
     - 9.23%
     - 8.04%
   * - Power at TT
     - 669.2 mW
     - 669.7 mW

Flat timing
-----------

The boundary class is closed: every path across a way's pins meets setup
and hold, where tr8b missed setup into W7 by 33.6 ps::

  way                  setup_in  setup_out    hold_in   hold_out
  g_way[0].u_way           50.5      131.3      218.8      145.6
  g_way[7].u_way           21.6       72.5      206.4      145.7

  mode   corner    setup     hold  cross setup  cross hold  verdict
  func   SS         -1.4      8.0         21.6        46.2  FAIL
  func   FF        179.4      3.4        227.8        24.2  PASS
  shift  SS       5734.3     22.9       9279.9       100.7  PASS
  shift  FF       5829.7      5.6       9559.6        35.6  PASS

The one miss is a port path inside the spine, ``s_axis_tdata[142]`` to
``u_parser.config_frame``, 1.4 ps short at SS. Its input delay counts from
the mean clock arrival over every register of the flat design, 487.4 ps with
the ways' registers, where the top's sign-off counts from 433.1 ps, the mean
of the registers that it sees; the same path passes at sign-off. The flat
check should take its port reference from the top's registers alone. That
change has not been made.

Clock
-----

``make check-clock`` on the extracted layout, both levels flat (full table
in ``runs/kemi_fre/rel1_clock.txt``)::

                      SS       FF
  spread of taps     5.9      4.9   (at most 20)
  mean, ways       495.1    313.5
  mean, spine      466.0    286.5
  insertion        522.5    331.9   (at most 595)
  skew at flops     93.5     62.0   (at most 100)

Every neighbor pair holds at both corners; the least is W3 and W4 against
the spine at FF (24.3 and 24.2 ps). The spine's balance is in
``runs/kemi_fre/spine_balance.rst``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan``
     - pass, 18 chains (way chains of 1,927 and 1,926 flops, spine chains of 4,827)
   * - ``four_state``
     - pass
   * - ``flat_timing``
     - fail, setup -1.4 ps at SS in func on one port path of the spine (above)
   * - ``clock``
     - pass
   * - ``ir``
     - pass, 1.36% on VDD and 1.16% on VSS with each way at 81.9 mW
   * - ``targets``
     - pass, 12 checks (hold buffers 4.90% way, 8.04% top; SLVT 4.24%)
   * - ``views``
     - pass; ``make check-views`` within 5 ps or 2% at both levels and corners
       (worst clock to output -4.96 ps on ``scan_out[6]`` at FF, setup and
       hold within 0.01 ps)

Not run or not checked
----------------------

- The way was not rebuilt with the slew margin of 5417ec7 in this run, so
  the release still carries the way that failed ``electrical``.
- The top's flow from ``5_4_eco`` on ran at e433163, not at 6589645.
- ``signoff run --release`` ran beside the sign-off steps, on the same data:
  SIGNOFF FAIL for the way (``electrical``, 28 passed) and for the top
  (``levels`` and ``ir``, 28 passed), as in ``rel1_signoff_excerpt.txt``.
