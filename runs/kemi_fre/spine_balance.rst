Spine balance across corners (tr7 to rel1)
==========================================

The spine was balanced against the ways' registers at SS only. On tr7's
extracted layout the clock report read::

                      SS       FF
  mean, ways       505.3    319.4
  mean, spine      488.9    284.3

so the spine came 16.4 ps early at SS and 35.1 ps early at FF. Broadcast and
commit nets from the spine into the ways near it paid for the FF gap in hold
buffers (9.23% of cell area in tr8b, against a limit of 10%).

Cause
-----

The spine's clock was fed from the root and was almost all cell delay: the
BUFx12f feed, a common chain of seven BUFx2, the tree builder's buffers and
up to several BUFx2 for each gated branch. A way's clock is the H-tree's arms
and taps, much of it wire on M6, plus the way's own tree. Cell delay scales
about 1.7 times from FF to SS in this kit and the ways' clock about 1.55
times, so a spine that matched at SS had to be early at FF.

Fix
---

Two changes, both in the tree stage:

* The spine is fed from the west arm of the root, by a BUFx12f beside the
  arm's buffer at the W2/W3 branch point, with an unloaded BUFx12f at the
  same place on the east arm for equal load. Part of the spine's clock now
  runs through the same arm and wire as the ways', in place of five BUFx2
  of the common chain (8 stages in tcA, 3 in tcB, about 85 ps at SS). A feed at the ways' own pair level was
  ruled out: the spine's tree below its feed takes about 330 ps at SS against
  a way's 270 ps, so that feed would make the spine about 90 ps late before
  any balance.
* Each balance chain (the common one and one for each gated branch) gets the
  number of BUFx2 stages, 17 ps at SS and 10 ps at FF each, that leaves the
  smaller of the two mismatches at SS and FF.

At the tree, on placement estimates, with the same placement (150 ps limit):

.. list-table::
   :header-rows: 1

   * - Run
     - Spine minus ways, SS
     - Spine minus ways, FF
     - Skew at flops, SS / FF
     - Hold buffers
   * - tcA (root feed, SS balance)
     - +8.0 ps
     - -35.3 ps
     - 79.1 / 74.9 ps
     - 7.27%
   * - tcB (west-arm feed, both corners)
     - +15.4 ps
     - -11.8 ps
     - 76.7 / 52.1 ps
     - 6.87%

Result
------

See the release run's record (rel1) for the figures on the extracted layout.
