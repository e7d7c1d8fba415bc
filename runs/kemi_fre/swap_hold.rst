Hold after a threshold swap (tr8b to rel1)
==========================================

tr8b's sign-off missed hold at FF by 0.21 ps in both modes::

  s_axis_tdata[129] -> u_parser.config_data[129]   -0.21 ps (FF)

The threshold ECO on the routed top swaps LVT cells on paths short of setup
for their SLVT twins. It had swapped the port's hold cell ``hold7722`` and
the input buffer ``input577`` for the setup path from the same port to
``u_selector.ready``, which sped up the other branch of the net into
``u_parser.config_data[129]``. The ECO was first changed to leave cells named
``hold*`` and ``eco_hold*`` alone, but the class is wider: any swap that
speeds one branch of a net can break hold on another.

Fix
---

``flow/common/eco.tcl`` now keeps a swap only when the worst hold slack
through the swapped cell's outputs, which covers every endpoint in its
fanout at both corners, is still at least 4 ps (``eco_swap_hold_margin`` at
both levels). Otherwise the cell goes back to its old flavour and is not
tried again. The cells of all paths short of the setup margin are collected
before the first swap of a round, since a timing query after a swap frees the
paths already found: the first version crashed on them (signal 11 in the
way's ECO).

In the way's run wx1, 6 paths were short of the margin, 16 cells were
swapped and none was refused::

  [INFO FLW-0096] round 1: 6 paths short of the margin, 16 cells swapped, 0 refused for hold
  [INFO FLW-0090] slow setup worst slack 5.3 ps
  [INFO FLW-0090] fast hold worst slack 0.5 ps

Result
------

In the release run (rel1) the way's ECO swapped 17 cells in two rounds and
refused none, and the top's swapped 24 and refused one::

  [INFO FLW-0096] round 1: 3 paths short of the margin, 24 cells swapped, 1 refused for hold

The top's sign-off read hold at +3.4 ps at FF (func and shift) and the way's
at +4.7 ps, with no miss at either level.
