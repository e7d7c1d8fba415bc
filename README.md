# Kemi-FRE

Kemi-FRE is the flow-record extractor of a 400GbE telemetry NIC. It reads a
512-bit AXI4-Stream copy of the received packets, looks up the IPv4 source
and destination pair of every packet in a d-left flow table of eight ways,
counts packets and bytes for each pair, and returns evicted records and
register reads to the host on a second 512-bit AXI4-Stream, two records a
beat. It accepts one packet per cycle at 1.0625 GHz in ASAP7. The top level
`kemi_fre` holds the spine (parser, configuration decoder, way selector,
export packer) and eight copies of the hardened way partition `kemi_way`,
each with 256 records in eight `fakeregfile_128x64` macros, 64 macros in all.

![Routed top (trial t9): eight ways, the spine between W3 and W4, pins over the spine](runs/kemi_fre_routed.png)

**Status at release 1.0 (run rel3): the way is signed off, the top is
not.** `kemi_way` gave SIGNOFF PASS in rel3, which began as `make clean`
and `make signoff` of commit b480653 and ended as `make signoff` at 187da9c
in the same build folder (record `runs/kemi_fre/rel3_release.rst`). The
top of rel3 has no layout: its detailed route stood at 2 M3 spacing
markers (against VDD and VSS in the spine's north-west corner, where its
final global route had overflowed) from the 20th iteration on. The same
top scripts, run on rel2's database as trial t9, gave a clean route and a
sign-off with setup +19.2 ps, hold +3.1 ps, worst slew 177.8 ps of 200 ps,
DRC and LVS passing; that run failed only on a stale pending row, on the
way's missing run in its folder and on recorded figures, and the `ir` tool
row stays open (`runs/kemi_fre/t9_signoff_excerpt.txt`).

## Targets and results

Figures at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV derates and
28 ps of setup uncertainty. Way figures come from the release run rel3.
Top figures come from trial t9 (rel2's top redone from its repaired
database with rel3's scripts, record `runs/kemi_fre/rel3_release.rst`)
where the row says t9, and from rel1 (commit 6589645, top ECO at e433163)
where the row names it. Run names refer to `runs/runs.csv` and the records
under `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1 packet per cycle | 1.0000 (1536 beats in 1536 cycles, every beat evicting) | bench `test=workload` |
| Way sign-off | SIGNOFF PASS | PASS, 28 passed (rel3); `--release` PASS, 29 passed (rel2) | rel3, rel2 |
| Way setup, hold | >= 0 at SS and FF | +20.6 ps, +1.0 ps (rel2: +12.3, +5.0 from the same scripts) | rel3 |
| Way slew | 320 ps (kit) | 308.1 ps at SS (rel1: 377.5 ps) | rel3 |
| Way static IR drop | 0.5% | 0.182% VDD, 0.162% VSS (1.27 mV) | rel3 |
| Way power | (reported) | 81.9 mW at TT | rel3 |
| Top sign-off | SIGNOFF PASS | not reached: rel3's route left 2 markers; t9: 26 passed, no layout miss (see status) | rel3, t9 |
| Top setup, hold | >= 0 at SS and FF | +19.2 ps (SS), +3.1 ps (FF) | t9 |
| Top slew | 200 ps (SDC) | 177.8 ps at SS (rel2, third pass: 283.3 ps) | t9 |
| Top clock | tree built, port registers near the mean | passes; mean arrival 503.2 ps at SS, port skew 37.6 ps of 47.05 ps | t9 |
| Top DRC, LVS | clean | pass | t9 |
| Top static IR drop | 2.5% | sign-off 6.92% VDD, 6.09% VSS (tool row); own check 1.36% VDD, 1.16% VSS (`make check-ir`) | rel1 |
| Static IR drop, both levels | 3% a rail | VDD 0.18% + 1.36% = 1.54%, VSS 0.16% + 1.16% = 1.32% (way sign-off plus our check of the top) | rel3 (way), rel1 (top) |
| Top power | (reported) | 670.2 mW at TT | t9 |
| Flat timing, both levels' netlists | >= 0 | setup +20.0 ps (func, SS), hold +3.4 ps (FF); into the ways setup >= 42.9 ps, hold >= 24.2 ps (check of 2d4e0f0 on rel1's data) | rel1 |
| Utilization per way at floorplan | 54% | 53.96% (67.716 x 136.620 um die) | rel1 |
| Channels between ways | at most 12 um | 10.812 um | rel1 |
| Strip outline | 5:1, die 99,137.1 um2 | 702.054 x 141.210 um (4.97:1, 99,137 um2) | rel1 |
| SLVT share of cells | at most 32% | 4.24% over both levels (top 2,918 of 48,751 cells, each way 719 of 19,467) | rel1 |
| Hold buffers | under 10% of cell area | way 4.90%, top 8.04%, both levels 5.66% (rel1); top 8.69% in the flow's final report of t9 | rel1, t9 |
| H-tree tap arrivals | within 20 ps | 5.9 ps at SS, 4.9 ps at FF (both levels flat, extracted) | rel1 |
| Clock insertion, skew at flops | 595 ps, 100 ps | 522.5 ps at SS; 93.5 ps at SS, 62.0 ps at FF | rel1 |
| Spine against the ways' mean arrival | (tracked) | spine 29.1 ps early at SS and 27.0 ps at FF (tr7: 16.4 and 35.1 ps) | rel1 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass at both levels (way: 100% lines and branches, mutants 96.7%, control 90%) | rel2 |

## Release 1.0

Release 1.0 is the run rel3: `make clean` at commit b480653, ended by
`make signoff` at 187da9c in the same build folder after three restarts,
each before the stages that read the changed files (record
`runs/kemi_fre/rel3_release.rst`, step table
`runs/kemi_fre/rel3_summary.txt`). It is not signed off: the way is, the
top is not (see the status above). rel1 (commit 6589645, record
`runs/kemi_fre/rel1_release.rst`) is the last run whose hand-off views were
built and checked.
The hand-off items are built by `make signoff` (step `views`) or on their
own by `make views`, into `build/views/`:

| Item | Files |
|---|---|
| Top layout with the eight placed ways merged in | `kemi_fre.gds` |
| Way layout | `kemi_way.gds` |
| Abstracts (pins, supply pins, obstructions by layer; the top's M8 and M9 straps as supply pins) | `kemi_fre.lef`, `kemi_way.lef` |
| Liberty timing models at SS, TT and FF, one corner a session, inputs limited to 200 ps | `kemi_fre_{SS,TT,FF}.lib`, `kemi_way_{SS,TT,FF}.lib` |
| Final netlists with scan | `kemi_fre.v`, `kemi_way.v` |
| Parasitics at each corner | `kemi_fre_{SS,TT,FF}.spef`, `kemi_way_{SS,TT,FF}.spef` |
| Constraints of each mode | `kemi_fre.{func,shift}.sdc`, `kemi_way.{func,shift}.sdc` |
| Caveats | `CAVEATS.txt` |

`make check-views` compares each level's Liberty model with timing of the
same netlist and parasitics at SS and FF (setup and hold at every input,
clock to output, input to output), within 5 ps or 2%. The views rest on the
register file's typical-only Liberty, so every figure through a register
file is an estimate. The H-tree script is `flow/kemi_fre/htree.tcl`, with
the spine's balance in `flow/kemi_fre/cts.tcl` (plan, H-tree script), and
the release run's tap arrivals and neighbor hold are in
`runs/kemi_fre/rel1_clock.txt`. Chip integration is described in
`doc/integration.rst`.

## RTL freeze

The RTL is frozen at commit 1365d59. The last change before it made the
three simulation assertions wait for the first reset, since gate-level runs
that start from random or all-ones registers fired them at time 0 (the way's
`gatesim` went from 0 to 22 of 22 items). From this commit on, coverage runs
in CI with the other function checks, and an RTL change needs a reason from
a report, a review or a failing test.

The outline that 54% utilization per way gives, derived in the plan
(Floorplan), is fixed with the RTL, and both limits files carry it as a goal
on `die_area_um2`:

| Item | Outline |
|---|---|
| Way die (`kemi_way`) | 67.716 x 136.620 um (9,251.4 um2), core 65.556 x 134.460 um (53.96%) |
| Top die (`kemi_fre`) | 702.054 x 141.210 um (99,137.1 um2), 4.97:1 |
| Channels between ways | 10.812 um |
| Spine column | 78.138 um |

## Sign-off

The whole sign-off runs outside CI with

    make clean
    make signoff

It rebuilds both levels wherever make finds them out of date, runs the
sign-off command on each level, and then runs our own checks on the final
data and writes the hand-off views. Every step runs even when an earlier one
has failed. Later steps never remake the way's final database, so a failed
way flow is not run a second time.

| Step | Runs | Time in rel1 |
|---|---|---|
| `way_flow` | `make way-final`, synthesis to `build/kemi_way/6_final.gds` | 30 min 46 s |
| `way_signoff` | `signoff run signoff/kemi_way.toml --out build/signoff/kemi_way` | 6 min 5 s |
| `way_views` | `make build/views/kemi_way_views.done`, the routed way's LEF and SS, TT and FF Liberty in `build/views`, written only when older than the way's final data | 40 s |
| `top_flow` | `make top-final`, synthesis to `build/kemi_fre/6_final.gds` with the ways merged | 1 h 4 min to the routed ECO, 18 min 30 s from it after the mend |
| `top_signoff` | `signoff run signoff/kemi_fre.toml --out build/signoff/kemi_fre` | 28 min 20 s (drc 28 min of it) |
| `scan` | `make check-scan`, scan shift through every chain of both final netlists | 2 min 1 s |
| `four_state` | `make check-four-state`, the Icarus run in which no control output may be unknown after reset | 3 s |
| `flat_timing` | `make check-flat-timing`, both levels flat in OpenSTA with sign-off's netlists and parasitics | 3 min 4 s |
| `clock` | `make check-clock`, tap arrivals, insertion, skew and neighbor hold of the final top at SS and FF | 4 min 2 s |
| `ir` | `make check-ir`, the top's static drop with each way's current spread along its supply pins | 1 min 43 s |
| `targets` | `make check-targets`, utilization, channels, SLVT share and hold buffers | 9 s |
| `views` | `make views check-views`, the hand-off views and the comparison of each model with its netlist | 7 min 18 s |

rel1 ran for about 2 h 50 min of steps in all, in two passes (record
`runs/kemi_fre/rel1_release.rst`, summary `runs/kemi_fre/rel1_summary.txt`).
In rel3 the way's flow took 34 min 16 s and its sign-off about 6 min; the
top's second repair pass took 76 min on a route with overflow, its final
global route 16 min and its detailed route over 50 min
(`runs/kemi_fre/rel3_summary.txt`).

Each step leaves its log and a one-line result in `build/signoff_summary/`,
and the run ends with a table of step, verdict and time, which is also kept
there as `summary.txt`. The verdict of a sign-off step is read from the
`report.json` of its run, and a missing report counts as a failure. The
command's own reports are in `build/signoff/kemi_way/` and
`build/signoff/kemi_fre/`, and those of our checks in `build/checks/`.

Only SIGNOFF PASS is signed off. A level that ends SIGNOFF OPEN, with its
misses listed in `signoff/pending`, shows as open in the table. So does a
failed check of our own whose step name heads a row there. `make signoff`
exits non-zero unless every step passes.

The sign-off command compares its main figures with `runs/signoff.csv`. The
first run, and any run after a change that moves them, is therefore made with
`SIGNOFF_RECORD=1`, and the file is committed. While working, `SIGNOFF_STEPS`
runs some of the steps, for example `make signoff SIGNOFF_STEPS="scan targets"`.

## Open items and known weaknesses

- The top is not signed off. rel3's detailed route kept 2 M3 spacing
  markers against the supply rails in the spine's north-west corner, under
  the packet pins, where the port buffers and their delay cells crowd (587
  cells in about 12 x 10 um, 335 of them delay cells) and the final global
  route had 71 gcells over capacity (record `runs/kemi_fre/grt_overflow.rst`).
  The cause is not mended: spreading that corner (port buffers into the die
  margin, or delay cells kept out of it) is the next step.
- The way's flow gives other figures from one clean run to the next with
  unchanged files (rel2: setup +12.3, hold +5.0 ps; rel3: +20.6, +1.0 ps),
  and the top follows its views; the cause was not traced. The top's stages
  repeated byte for byte within rel3.
- The final global route lets up to 100 gcells over capacity by at most 2
  tracks stand for the detailed router, and its check reads a missing
  congestion report as no overflow. That holds for the full route, whose
  report is missing exactly when it ends clear; whether the incremental
  route writes one at all was not checked.
- The routed ECO now routes every signal net again from its guides (25
  minutes in t9), since routing only the changed nets stopped on DRT-1231
  (record `runs/kemi_fre/eco_pin_access.rst`).
- The second repair pass (`grt_repair.tcl`) still runs 50 FastRoute rounds
  for each repeater's reroute; on a route with overflow that took 76 min in
  rel3.
- The hand-off views, the flat check, the clock report, scan, IR and
  targets checks were last run on rel1's layout.
- The sign-off's IR run feeds each way's current into one row of nodes at the
  middle of its supply pins and reads 6.92%. That row is open as a tool row
  in `signoff/pending` (tried again under signoff 1.6d on rel1's layout: the
  same figures), and `make check-ir` stands in for it (record
  `runs/kemi_fre/ir_top_grid.rst`, with the resistances of both, which are
  the same). Our check spreads the current evenly along the pins, which is
  closer to the way's cells but still not their placement.
- The spine tracks the ways across corners, but in rel1 it sat about 28 ps
  early at both (record `runs/kemi_fre/spine_balance.rst`): the tree aims at
  the middle of the way's latency span in its views, not at the ways'
  registers' mean arrival. Skew at the flops read 93.5 ps at SS against the
  limit of 100 ps in rel1.
- A register that met setup at placement can miss it after routing; the
  routed ECO now delays its clock by the tree's rule (record
  `runs/kemi_fre/late_port_registers.rst`). In rel2 `u_parser.input_ipv4`
  had room for one stage only, by the port skew limit.
- The way's Liberty views list VDD and VSS as signal input pins, not as
  `pg_pin` groups.

- The register file's Liberty view is typical only (0.7 V, 25 C), so every
  macro path figure is an estimate; sign-off times those paths with a 10%
  derate. No path from a way's pin passes a register file, so no arc of the
  timing models rests on it (`write_timing_model` reads no derate).
- Three mutants of the default draw survive the bench, each unreachable from
  the ports in a short run: `TIMEOUT` bit 27 stuck at 0 in the threshold
  (visible only once the tick counter passes 2^27 ticks, about 26 minutes of
  simulation at one tick a cycle), a bank-0 macro read enable stuck at 1
  (extra reads whose data is never captured), and the stamp wrap select of
  the victim choice (needs the 40-bit tick counter to wrap). The way's draw
  leaves the same read enable and a hash address load that only a chain
  protocol outside the specification could expose. A second draw (seed 2)
  left four. The `hazards` run kills one of them, and the `sweeps` run kills
  the one on `entry_evict` of way 7 by sending a new pair 2 to 6 cycles
  after an ageing eviction. The two left are an inverted clock at a hash
  clock gate of way 3 and `wrapped[op_way]` stuck at 0 in the sweep's age
  test, which needs the stamp to wrap.
- The way's east pin column is its densest spot (85 to 100% in 5 um bins
  behind the pins). It routed clean, but a pin pitch of three tracks would
  leave more room.
- The locked planned sizes are 40,000 cells for a way and 30,000 for the top,
  where the requirements estimate 20,000 and 15,000. The way synthesizes to
  15,959 cells and the spine, with ABC's area script, to 36,274, so neither
  size check fails.

## Using it

The test command, which CI runs, is

    make ci

It runs, in three parallel lanes, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on both levels, the way's flow
through global placement with its floorplan check
(`scripts/check_floorplan.py`), the top's flow through global placement with
its floorplan and scan check (`scripts/check_top_floorplan.py`: pins in the
middle thirds, the clock pin at the middle of the north edge, W0 to W3 in R0
and W4 to W7 mirrored, channels of at most 12 um, routing layers, two chains
a way and two in the spine), and `signoff run --early` on both placed
databases. The last line counts passed and failed steps.

Other targets: `make way-place`, `make top-place` (each stage saves its
database under `build/`), `make model` (the Murphi models, outside CI),
`make cases` (regenerates `tests/cases/` from the reference model).

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, ImageMagick for the pictures, and rumur for
`make model`. Only the ASAP7 kit is used.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the register file and clock gate sit behind wrappers |
| `model/` | Python reference model, case generator, our own register file model, Murphi models |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated vectors |
| `flow/` | synthesis settings, constraints by mode, floorplan, power grid, placement and scan scripts per level |
| `signoff/` | sign-off configuration of each level, the locked limits, open items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table, run records and pictures |
