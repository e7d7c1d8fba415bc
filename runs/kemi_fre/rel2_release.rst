Release run rel2
================

rel2 is the second release run of Kemi-FRE 1.0: ``make clean`` and
``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 3a3e6c8,
started at 10:38, with the way's slew margin (5417ec7), the flat check's
port reference and the reset runs for every way in. The way's flow,
sign-off and views ran in it as committed. The top's routed ECO stage
(``5_4_eco``) stopped, and the top was redone from that stage in further
passes after each mend of ``flow/kemi_fre/eco_route.tcl``; between 3a3e6c8
and each later commit only that script changed, so make rebuilt nothing
before ``5_4_eco``. The pass tables are in ``runs/kemi_fre/rel2_summary.txt``
and the sign-off lines in ``runs/kemi_fre/rel2_signoff_excerpt.txt``.

Passes
------

.. list-table::
   :header-rows: 1

   * - Pass
     - Commit
     - What ran
     - Result
   * - 1
     - 3a3e6c8
     - every step, from ``make clean``
     - way: flow PASS (42 min 42 s), SIGNOFF PASS, views PASS; top: flow
       stopped in ``5_4_eco`` on DRT-1231 (record
       ``runs/kemi_fre/eco_pin_access.rst``), after 1 h 30 min
   * - 2
     - 649b147
     - the top from ``5_4_eco``, same build folder
     - stopped again on DRT-1231 at the same pin
   * - 3
     - 3501615
     - the top from ``5_4_eco``, same build folder
     - top flow PASS (23 min 44 s); sign-off slack PASS, electrical FAIL
       (9 pins up to 283.3 ps over 200 ps, record
       ``runs/kemi_fre/eco_slew.rst``); the run was stopped before drc
   * - 4
     - ec68880
     - the top from ``5_4_eco``, in a copy of the build folder
     - stopped in the ECO's legaliser (DPL-0036, two repeaters without a
       site)
   * - 5
     - f33818f
     - the top from ``5_4_eco``, same copy
     - 41 repeaters and 17 sized drivers; the ECO's route met DRT-1231 on
       another pin, retried, and stood at 1,103 violations after 65 iterations,
       when it was stopped; no layout

Pass 4 and 5 ran in a second checkout whose build folder was copied from
the first with its dates, and whose source files were dated before it, so
that make again redid only ``5_4_eco`` and what follows.

Way
---

The way signed off::

  PASS  electrical   13 of 13 items passed
        pass slew/func/SS: 0 pins over; worst _24513_/B 0.3009 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS kemi_way: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +12.3 ps at SS, hold +5.0 ps at FF, worst slew 300.9 ps of the kit's
320 ps (rel1: 377.5 ps), drop 0.183% on VDD and 0.162% on VSS, 81.9 mW at
TT. Its threshold ECO swapped 12 cells and refused 1 for hold. ``signoff run
--release`` on the same data: SIGNOFF PASS, 29 passed. Its figures are
recorded in ``runs/signoff.csv``. The gatesim check (22 of 22) ran the first
reset of 2 edges and the resets over every way's read flight.

Top
---

The top's tree followed the way: the way's views came with about 21 ps more
latency than rel1's (latency 245.4 to 306.1 ps at SS, against 224.8 to
284.0), and the spine was balanced to the ways' registers at 507.8 ps
(rel1: 475.9). Placement, tree and global route ran as in rel1 (global
route: setup -7.2 ps, hold +0.8 ps at FF in the flow's session; hold
buffers 8.55%). Three classes came up in the routed ECO, each with its
record:

- ``runs/kemi_fre/eco_pin_access.rst``: DRT-1231 on pins beside the ECO's
  new cells (passes 1 and 2);
- ``runs/kemi_fre/late_port_registers.rst``: a spine register 41 ps short of
  setup behind a port after routing (from pass 1 on);
- ``runs/kemi_fre/eco_slew.rst``: long nets over the slew limit that the
  ECO could not mend by sizing (pass 3).

Third pass at sign-off
----------------------

The third pass is the latest complete layout of the top. Its sign-off run
was stopped before ``drc`` to start the fourth pass; ``slack``,
``electrical``, ``clocks`` and ``power`` were then run on it alone
(``signoff run --only``)::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 9 pins over; worst g_way[0].u_way/key_data[14] 0.2833 ns (at most 0.2), ...
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  figures: power_mw=670 period_ns=0.941 setup_slack_ns=0.01552 hold_slack_ns=0.002534

.. list-table::
   :header-rows: 1

   * - Figure
     - rel1
     - rel2, third pass
   * - Setup at SS, hold at FF (sign-off)
     - +17.4 ps, +3.4 ps
     - +15.5 ps, +2.5 ps
   * - Worst slew (sign-off, SS, limit 200 ps)
     - 193.5 ps
     - 283.3 ps, 9 pins over
   * - Mean clock arrival at SS, skew, port skew (sign-off)
     - 433.1 ps, 54.0 ps, 24.3 ps
     - 501.8 ps, 68.0 ps, 36.9 ps
   * - Threshold swaps, refused for hold
     - 24, 1
     - 22, 2
   * - Routed ECO: clock stages, delay cells, sized drivers, nets routed again
     - 0, 381, 11, 995
     - 4, 263, 32, 6,862
   * - Hold buffers, share of cell area (flow's final report)
     - 8.06%
     - 8.73%
   * - Power at TT
     - 669.7 mW
     - 670.0 mW

The spine's whole clock moved about 69 ps later with the way's longer
latency; the port budgets count from that mean, so the ports do not see it.

Not run or not checked
----------------------

- No pass of the top reached ``drc``, ``lvs``, ``ir`` or ``levels``, and
  none ran the own checks (scan, flat timing, clock report, IR, targets) or
  the hand-off views; ``four_state`` ran and passed in every pass. The
  views, the flat check and the clock report of record are rel1's.
- ``signoff run --release`` ran on the way only (PASS, 29 passed).
- rel2 is not one clean run at one commit; see Passes.

