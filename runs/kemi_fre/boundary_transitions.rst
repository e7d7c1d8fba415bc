Boundary transitions (tr8b to rel1)
===================================

Flat timing of tr8b, with both levels' netlists and sign-off's parasitics,
missed setup at SS by 33.6 ps while the top's own sign-off, which reads the
ways through their views, passed with 21.9 ps::

  way                  setup_in  setup_out    hold_in   hold_out
  g_way[0].u_way          -21.3       91.3      193.9      130.1
  g_way[7].u_way          -33.6       90.9      194.4      129.1

The worst paths ran from ``scan_in[14]`` and ``u_selector.east_key_data[58]``
into W7. The key, commit and scan nets cross up to three ways from the
spine, and nothing limited their transition: the way was closed with a BUFx4
at every input, its views gave input setup and hold as single values with no
``max_transition``, and the top's SDC set no limit, so the repairs left the
kit's 320 ps at the drivers and never looked at the far ends. Read against a
limit, tr8b's extracted top had these pins over it at SS:

.. list-table::
   :header-rows: 1

   * - Limit
     - Pins over
     - On way pins
   * - 150 ps
     - 8,951
     - 998 (worst ``g_way[7].u_way/key_data[58]``, 1,087.9 ps)
   * - 200 ps
     - 1,632
     - 838
   * - 320 ps
     - 490
     - 490

Fix
---

Both levels now share a budget for the transition at a way pin, derived in
the plan. The top's SDC holds every net to it with ``set_max_transition``,
the way's views carry it as ``max_transition`` on every input but ``clk`` and
the supplies and are written with ``set_input_transition -max`` at the budget
and ``-min 10``, and the way's SDC puts the budget at the input of each
port's BUFx4 driving cell for setup.

The first budget, 150 ps, failed at the top's global route. The placement's
repair put in 5,042 buffers (tr7: 2,403), 3,808 of them in the spine, and the
first global route overflowed (gB)::

  M2   582932  133002  22.82%   4 / 0 / 609
  M6  1053476  231936  22.02%   4 / 2 / 334
  M7  1630858   31561   1.94%   1 / 4 / 625
  Total                         12 / 21 / 1787

The repair that followed on global-route parasitics made no progress in
20 minutes: a backtrace showed ``RepairDesign::makeRepeater`` rerouting the
dirty nets through FastRoute for every repeater. The repair now runs once on
placement estimates before the global route, which found 120 slew misses
where the global-route pass had stalled. At 200 ps the placement put in
3,969 buffers and the first global route had no overflow (tcC), so the
budget is 200 ps.

Two details of the way's side came from a run of the way closed with
``set_input_transition`` in place of a driving cell (wx1). Sign-off's sdc
check wants a driving cell on every input for both edges at min and max,
and without one the repairs left the way's ``scan_en`` net unbuffered, 3,892
pins over the slew limit. The way keeps its BUFx4 driving cells, with a
200 ps transition at their input for setup. In the same run, the hold repair
had put HB4xp67 delay cells between pins and their port buffers, where a
150 ps edge made one take 122 ps at SS, and the setup repair then turned it
into a fast buffer and broke hold (-16.1 ps at SS). Delay cells now go behind
the port buffers.

Result
------

Flat timing of the release run (rel1), against tr8b:

.. list-table::
   :header-rows: 1

   * - Way
     - setup_in, tr8b
     - setup_in, rel1
     - hold_in, rel1
   * - W0
     - -21.3 ps
     - +50.5 ps
     - +218.8 ps
   * - W7
     - -33.6 ps
     - +21.6 ps
     - +206.4 ps

The worst slew at sign-off is 193.5 ps at SS against the 200 ps limit, way
pins included (``g_way[1].u_way/key_data[76]`` at 168.6 ps at TT). Every
path across a way's pins meets timing in both modes at SS and FF. The flat
check still fails on one port path inside the spine (-1.4 ps), whose port
budget it counts from a different mean arrival than sign-off does (record
rel1).
