Way rebuilds: a mirroring step that did not repeat (w7)
=======================================================

A clean checkout of 030a657 (the flow files of release 1.0), built with
``make clean`` and ``make signoff`` on a second machine of the same kind,
did not repeat rel5. Its way stages matched rel5 byte for byte up to
``3_place.odb`` and differed from ``4_cts.odb`` on, although the clock
stage printed the same figures (setup +22.4 ps, hold -1.8 ps). Its
detailed route then kept three markers from iteration 34 until it was
stopped in iteration 53: two M4 shorts of one net at the east pin edge of
``u_store.g_bank[1].g_macro[3]`` (about 58.1, 14.2 um) and one M3 spacing
to a VSS stack at (31.16, 84.76) um. rel2 and rel3 had also given other
way figures than rel4 and rel5 from the same files (setup +12.3 and hold
+5.0 ps against +20.6 and +1.0 ps).

Cause
-----

We built the clock stage again from rel5's ``3_place.odb`` on this
machine, three times in full and once with a database written after each
step. Every step up to the last legalization gave the same database in
every run, at 1 and at 8 threads. The last step, ``optimize_mirroring``,
did not::

  [INFO DPL-0021] HPWL before          177191.8 u
  [INFO DPL-0022] HPWL after           175212.1 u     (3 runs, 4_cts e6df1dba = rel4, rel5)
  [INFO DPL-0022] HPWL after           175211.7 u     (1 run,  4_cts f6e7d33b = the second machine)
  [INFO DPL-0022] HPWL after           175211.5 u     (1 run,  4_cts 0cfec683)

The run that wrote a database after each step gave the second machine's
``4_cts.odb`` exactly, so that machine took one of the outcomes that this
one gives too. rel2 and rel3 took a fourth (f327b4ec). The mirroring
itself repeats when it is the first thing in a session: from the
database written just before it, eight runs at 1 thread all gave 175,211.5
um and four at 8 threads all gave 175,212.1 um. What it depends on late in
a long session was not traced further. Switching off AVX, AVX2 and FMA in
the C library (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``) did
not change the result, and global placement at 4 threads gave the same
placement as at 8.

Two further files did not repeat without changing the design:

* The GDS of both levels carries KLayout's date in every library and cell
  header, so rel4's and rel5's way GDS differed. Rewritten without the
  dates (``flow/common/gds_times.py``), they are equal byte for byte.
* In the trial gfa and its repeat gfb (same commit, separate checkouts),
  the second repair session on global route wrote different
  ``5_1_grt_repaired.odb`` files, and the next stage's ``5_1_grt.odb`` was
  the same in both. It was not traced.

Fix
---

``optimize_mirroring`` now runs first in a session of its own after the
placement stage and after the clock stage (``flow/common/mirror.tcl``), at
the flow's 8 threads. From rel5's placement, the clock stage then gives
f327b4ec, which is rel3's, and the next stages repeat rel3's files byte
for byte (trial gfv2, through ``5_1_grt.odb``). The rebuilt way is
therefore rel3's: signed off there with setup +12.3 ps and hold +5.0 ps.

Detailed route
--------------

The late markers of the way's detailed routes sit at the M2-to-M5 stacks
of the grid. rel3's one marker from iteration 19 to 28 was an M3 spacing
of ``exp_out_data[154]`` to a VDD stack::

  violation type: Metal Spacing
    srcs: net:VDD net:exp_out_data[154]
    bbox = (60.8250, 53.1730) - (60.8400, 53.2070) on Layer M3

A stack's M3 pad is 90 nm wide and centered on its strap, 3 nm off the M3
tracks, so a wire two tracks away is 15 nm from it, under the 18 nm
spacing. rel5's last markers were of the same kind. With the pads on the
tracks (``add_pdn_connect -ongrid {M3}``), a pad takes exactly three
tracks and leaves no such gap.

We also moved the strap pairs at the register files' pin edges one
micron away from the pins (trial gfa), since the pins sit 24 nm from the
ends of the macros' supply bars and the pair at 0.1 um took the M5 tracks
over them. That route kept an M4 short at the same pin edge
(``u_store.g_bank[1].g_macro[3]``, 58.58, 22.25 um) after six iterations,
and the new placement's tree was worse, so the pin clearance was dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid, placement
     - Clock stage, setup / hold at FF
     - Global route, setup / hold at FF
     - Detailed route, violations by iteration
     - Final
   * - rel3 (= rebuild)
     - rel5's, rel5's
     - +22.4 / -1.8 ps
     - -10.3 / +6.5 ps
     - 14,172, 5,486, ... 2, 2, 2, 1 (iterations 19 to 28), 0 at 29
     - sign-off +12.3 / +5.0 ps
   * - gfa
     - pads on tracks and pin clearance
     - +0.4 / -7.7 ps, skew 82 ps
     - -2.3 / -12.2 ps
     - 9,319, 2,207, 1,954, 178, 21, 19, 19 (stopped)
     - not run
   * - gfv1
     - pads on tracks
     - +8.5 / -7.4 ps
     - +10.6 / +3.1 ps
     - 10,105, 2,600, 2,210, 325, 112, 22, 4, 4, 0
     - flow +11.4 / -2.1 ps (one scan path)
   * - gfc
     - pads on tracks, probe placement
     - +17.5 / -0.5 ps, skew 59 ps
     - -4.4 / -9.3 ps (``input_key``)
     - 11,837, 3,595 (stopped)
     - not run
   * - gfd
     - rel5's, probe placement
     - +2.2 / -2.3 ps, skew 67 ps
     - -6.5 / -5.1 ps (``commit_stamp``)
     - 14,647, 5,290 (stopped)
     - not run
   * - rel6, rel6b
     - rel5's, rel5's (release 1.0.1)
     - rel3's files
     - rel3's files
     - rel3's: clean at 30
     - sign-off +12.3 / +5.0 ps

The grid with the pads on the tracks routes in half the iterations, but its
rebuilt way ends with one hold miss of 2.1 ps at FF on a scan link
(``u_export.g_stage[1].data_q[233]`` to ``g_stage[4].g_copy.copy_q[161]/SI``),
which the way's routed ECO does not mend: it only swaps cells for setup.
Release 1.0.1 therefore keeps rel5's grid.

The probe placements came from global placement with its initial
placement cut to three iterations (``-initial_place_max_iter 3``, used once
and not committed), since 4 threads instead of 8 and a limit of 10
iterations gave the same placement as the flow. Both probes were stopped in
their detailed route to give the release run the machine, so the route's
end on a second placement was not seen.

gfe repeated gfd's probe (rel5's grid, ``-initial_place_max_iter 3``) in a
fresh clone of 7a95a4a with ``make way-final`` at 8 threads on nine cores,
to the end. Its placement and global route were gfd's (grt -6.5 / -5.1 ps;
detailed route 14,647 and 5,290 violations in its first two iterations, as
gfd). The detailed route ended clean on this second placement, in 23
iterations and 35 min 50 s::

  14647 5290 4985 1397 844 557 398 349 227 206 184 121 115 40 33 21 20 20 12 9 7 7 0

The flow's final session then read setup +6.1 ps at SS and hold -2.5 ps at
FF, on ``u_export.g_stage[4].g_copy.copy_q[200]`` to
``g_stage[5].g_copy.copy_q[200]`` and its neighbour bits: the hold miss
that global route left (-5.1 ps at FF) and that the way's routed ECO,
which only swaps cells for setup, cannot mend. So the release grid routes
clean on both placements, and the way's timing closure on a second
placement still needs a routed hold repair.

What was not done
-----------------

The second machine's run was not repeated there. The mirroring's
dependence on the session was not traced into the tool. The way's flow
has no routed hold repair, so its outcome still rests on the hold margin
that global route leaves; with another placement, the input registers of
the key and commit ports came out up to 46 ps after the mean clock arrival
at FF (gfa, gfc and gfd), where the port budgets leave no room for
delay cells.
