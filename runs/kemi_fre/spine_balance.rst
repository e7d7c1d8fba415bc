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

On the extracted layout of the release run, read flat with both levels'
netlists (``make check-clock``)::

                      SS       FF
  mean, ways       495.1    313.5
  mean, spine      466.0    286.5
  skew at flops     93.5     62.0

.. list-table::
   :header-rows: 1

   * - Run
     - Spine minus ways, SS
     - Spine minus ways, FF
     - Change from SS to FF
     - Top hold buffers
   * - tr7 (tr8b for the hold buffers)
     - -16.4 ps
     - -35.1 ps
     - 18.7 ps
     - 9.23%
   * - rel1
     - -29.1 ps
     - -27.0 ps
     - 2.1 ps
     - 8.04%

The spine now tracks the ways across corners, but it sits about 28 ps early
at both. The tree aims at the taps plus the middle of the latency span that
the way's views give (475.9 ps at SS in rel1, on placement estimates). The
ways' registers arrived at 495.1 ps, 19 ps later than that aim, and the
spine's at 466.0 ps, 10 ps short of it. The aim should come from the mean
latency of the way's registers rather than the middle of its span, which the
views do not carry; that is not done. The neighbor hold between the spine
and W3 and W4 is 24.3 and 24.2 ps at FF (tr7: 14.3 and 22.4 ps). Skew at the
flops rose to 93.5 ps at SS, under the limit of 100 ps.
