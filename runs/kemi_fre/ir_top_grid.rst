Static drop of the top with the ways' current
=============================================

The first sign-off run of the top with working netlist checks (tr5, names
repaired in a copy of its database) read 13.0 mW and 1.05% of drop. The way
is a macro there, and its power counted as zero::

  power_mw 13.0   macro_power_mw 0.0
  drop/VDD 1.0544 % (at most 2.5), 7.38 mV at clkbuf_0_u_selector.g_pair[2].pair_clk

The ways draw about 50 times the spine's current through the top's grid, so
``signoff/kemi_fre.toml`` now gives each way the 82.0 mW of its own sign-off
run (w6, TT). The same layout then reads::

  power_mw 669
  drop/VDD 6.9176 % (at most 2.5), 48.4 mV at g_way[0].u_way (41.516, 70.47)
  drop/VSS 6.0924 % (at most 2.5), 42.6 mV at g_way[0].u_way (41.708, 70.47)

The segment currents of that run show where the way's 117 mA enters. All of
it leaves the way's M5 supply pins in one row of nodes at y = 70.47 um, the
middle of the way, and 455 M5-to-M6 via arrays share it very unevenly:

.. list-table:: W0, VDD
   :header-rows: 1

   * - Way current fed
     - Largest M5-to-M6 via current
     - Median
     - Drop
   * - at the middle of each pin (sign-off)
     - 5.44 mA (y = 70.04 um)
     - 2.5 uA at the edges
     - 6.92%
   * - along each pin in 5.4 um pieces
     - 0.96 mA (y = 134.84 um)
     - 0.19 mA
     - 1.29%

Inside the way the current is drawn by cells spread over the whole core and
reaches the M5 straps over the way's own rails, so the way's pins carry it
along their length. The sign-off's reading is therefore a property of how
the command feeds a hardened block's current, not of the top's grid. It
stands in ``signoff/pending`` as a ``tool:`` row.

Our own check, ``make check-ir`` (``scripts/ir_check.py``), reads the
sign-off's layout and per-instance power, gives each way its own sign-off
power, cuts every VDD and VSS rectangle of the way's abstract into pieces of
at most 5.4 um so that OpenROAD's solver gets a node on each piece, and
holds the drop of each net to the top's 2.5%. Resistances come from the
platform's per-micron values at each layer's minimum width, with M8 and M9
at M7's sheet resistance. On the tr5 layout it reads 1.29% on VDD and 1.14%
on VSS, and it fails with each way at 400 mW (6.31% and 5.04%).

The way's own drop (0.22%, w6) adds to the top's. Together they stay under
the top's 2.5%. The check does not model the way's internal grid, and its
current split along the pins is uniform, where the real one follows the
placement of the way's cells.

Resistances
-----------

Our check and the sign-off's IR run use the same resistances, so the two
readings differ only in where the ways' current enters. The sign-off's run
sets each layer's resistance in ohms a square and each cut's in ohms
(``ir/VDD.tcl`` of its run). Our check takes the platform's ohms a micron at
each layer's minimum width, which gives the same figures:

.. list-table::
   :header-rows: 1

   * - Layer
     - Sign-off (ohm/sq or ohm)
     - ``make check-ir``
   * - M1 to M5
     - 1.268, 0.832, 0.654, 0.487, 0.463
     - the same (platform per-micron value times minimum width)
   * - M6, M7
     - 0.38, 0.401
     - the same
   * - M8, M9
     - 0.401, 0.401
     - 0.401 (M7's sheet resistance; the platform gives none)
   * - V1 to V3, V4 and V5, V6 and V7, V8
     - 17.2, 11.8, 8.2, 6.3
     - the same
   * - V9
     - 6.3
     - 6.3 (V8's; the platform gives none)

The drops add by rail across the two levels. The way's own sign-off and our
check of the top each give one figure a rail, and the README's table holds
their sum against the 3% of the specification.
