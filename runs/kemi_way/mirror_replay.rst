The way's mirroring did not repeat in rel8: released orientations replayed
=========================================================================

What rel8 showed
----------------

rel8 was a fresh clone of commit 9d90acd with ``make clean`` and
``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 SIGNOFF_CORES=15 make signoff`` (the
steps side by side), started at 16:04:42 on cores 0-7 beside eco8's
sign-off on cores 8-14. The way flow took 42 min 30 s. Every way stage
file up to ``4_1_cts.odb`` was rel7's byte for byte; ``4_cts.odb``, the
output of the mirroring session (``flow/common/mirror.tcl``, 8 threads),
was not::

  rel7  [INFO DPL-0022] HPWL after  175211.9 u   4_cts.odb f327b4ec (rel3, rel6, rel6b, rel7)
  rel8  [INFO DPL-0022] HPWL after  175211.5 u   4_cts.odb 0cfec683

0cfec683 is one of the outcomes seen in the w7 study
(``runs/kemi_way/w7_rebuild.rst``). rel8's way went on to SIGNOFF PASS (28
passed; setup +18.3 ps, hold +3.3 ps) and ``--release`` PASS, but it is not
the released way (6_final.odb 5fc53858 against 7ed8a5dd), and the top built
on it would not be the released top. rel8 was stopped at 18:08 in the
top's flow: the ECO of release 1.1 must start from the released top, and
its list of swept cells (``signoff/kemi_fre_eco.except.toml``) was
generated from that top.

Probes
------

``flow/common/mirror.tcl`` of 9d90acd, first thing in a session of its
own, on rel7's ``4_1_cts.odb``, beside the ECO runs of this session:

.. list-table::
   :header-rows: 1

   * - Threads, cores
     - HPWL after (um), runs
   * - 8 threads on cores 11-14
     - 175,212.1; then 175,211.9 twice
   * - 8 threads on cores 8-14
     - 175,212.1
   * - 8 threads on core 14 or 13
     - 175,211.9 (three runs)
   * - 1 thread on cores 8-14
     - 175,212.1 in four of four runs, the same database each time (e6df1dba)

So at 8 threads the result depends on the run, in a session of its own as
late in a long one; the w7 study's conclusion that a session of its own
repeats held for the runs made then (rel6, rel6b and rel7 all took
f327b4ec) but not in general. At 1 thread it repeated, here as in the w7
study, though with another result than the released way's.

Fix
---

The two mirroring stages of the way now set the orientations that the
released way's mirroring gave. ``flow/common/mirror_list.py`` compares the
instances of the database before and after a mirroring stage, as written
by ``flow/common/orients.tcl``, and lists each instance whose orientation
changed with its location and both orientations; it stops on any other
difference (a moved instance, another master, an instance on one side
only; seen failing on a list with one instance moved by 54 DBU). The lists
were generated from rel7's ``3_1_place.odb`` and ``3_place.odb`` (6,461 of
19,188 instances) and from its ``4_1_cts.odb`` and ``4_cts.odb`` (7,747 of
21,542) and are committed as ``flow/kemi_way/mirror_3_place.txt`` and
``mirror_4_cts.txt``. With ``MIRROR_LIST`` (set by ``flow/kemi_way/way.mk``),
``flow/common/mirror.tcl`` checks that each listed instance stands where
and as it stood in rel7 and that the database holds as many instances,
sets the listed orientation and the location again, and stops otherwise
(seen failing on an unread line, FLW-0260, and on the place stage's list
read against ``4_1_cts.odb``, FLW-0262). Without a list, the stage runs
``optimize_mirroring`` at 1 thread.

On rel7's databases the replay wrote ``3_place.odb`` (d980d6ae) and
``4_cts.odb`` (f327b4ec) identical to rel7's byte for byte.

The way of 439a99d rebuilt (wm1)
--------------------------------

``make way-final`` in a fresh clone of 439a99d, 18:10 to 18:45 (35 min
16 s) on cores 0-7: every way stage file equal to rel7's byte for byte,
``4_cts.odb`` (f327b4ec), ``6_final.odb`` (7ed8a5dd), ``6_final.gds``
(77e8112d) and the hand-off netlist among them; the parasitics differ in
their ``*DATE`` line alone, and the global and detailed route logs in run
times alone.

Then ``make signoff SIGNOFF_STEPS="way_views top_flow"`` (``SIGNOFF_CORES=8``,
cores 0-7), 18:47 to 20:10: the top's flow took 1 h 22 min 35 s and gave
rel7's top. ``1_synth.v``, ``3_place.odb``, ``6_final.def``,
``6_final.gds`` and the hand-off netlist are rel7's byte for byte. The
databases from ``4_cts.odb`` on hold the absolute path of the way's views
folder (``wm1_build`` against ``rel7_build``, one character longer); with
that string and its length written as rel7's, ``4_cts``, ``5_1_grt``,
``5_2_route``, ``5_3_eco``, ``5_4_eco``, ``6_1_fill`` and ``6_final.odb``
are rel7's byte for byte. The intermediate databases of the global route's
repair sessions (``5_1_grt_repair_1.odb``, ``5_1_grt_repaired.odb``)
differ, as they did between rel6 and rel7; the stage after them repeats.
The logs of the clock, global route, route, ECO and final stages differ
from rel7's in run times and that path alone.
