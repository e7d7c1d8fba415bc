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

![Routed top (run rel13): eight ways, the spine between W3 and W4, pins over the spine](runs/kemi_fre/rel13_routed.png)

**Status: rel13, a fresh build of main at commit b6d635a, signed off the
way (SIGNOFF PASS, 28 passed; `--release` PASS, 29 passed) and left the
top SIGNOFF OPEN with only `ir` open on its tool row (28 passed;
`--release` FAIL on `ir` alone, 29 passed). Release 1.1's ECO, made on
rel13's top (eco13), gave SIGNOFF OPEN with only `ir` open on its tool
row (29 passed; `--release` FAIL on `ir` alone, 30 passed). rel13 is the
first run with `scan_en` timed in shift mode at both levels and the way's
chain inputs at 270 ps (record `runs/kemi_fre/rel13_constraints.rst`),
and it builds release 1.2's design, whose register files' clocks are
gated per bank. rel14, a fresh clone of 71b2de5 in one `make signoff`, rebuilt rel13's way, top and ECO with the same DEF and GDS and the same verdicts (its ECO release bar had not ended when this landed). Release 1.1 (run rel10, commit c05d568) is the released
design, signed off against the constraints before rel13's, in which
`scan_en` was timed in no mode and the chain budgets left 3 ps
uncovered.**

| Release | Builds from | Release run | What it is |
|---|---|---|---|
| 1.0 | commit 4edab05 | rel5 | the first signed-off way and the top open on `ir` |
| 1.0.1 | commit 5c1fe2e | rel7 | 1.0 rebuilt from a clean checkout |
| 1.1 | commit c05d568 | rel10 | 1.0.1 with the 0x9100 tag ECO on the released top |
| 1.2 | main (in progress) | none yet (rel12, of ae91980, failed the way's slew and the top's DRC and LVS; rel13, of b6d635a, built it with the constraints below, and eco13 made the ECO on its top) | the way's register file clocks gated per bank |

Each release builds only from its own commit. Main can no longer rebuild
1.0.1's way or 1.1's top: the way's mirroring lists, which set rel7's
orientations, belonged to the 1.0.1 netlist and are retired, and the
ECO's except list is now made from the patch stage of the build at hand.
The releases, their runs, the sign-off run and the known weaknesses are
described in the release notes (`doc/releases.rst`).

## Targets and results

Figures at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with 5% OCV derates and
28 ps of setup uncertainty, all from rel13 (commit b6d635a, record
`runs/kemi_fre/rel13_constraints.rst`) unless the row names another run.
Run names refer to `runs/runs.csv` and the records under `runs/`; rel10 is
release 1.1. The `scan_en` and chain rows come from
`scripts/port_slack.tcl` on the way's sign-off netlist and from the flat
timing check's report of those paths.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, sustained workload | 1 packet per cycle | 1.0000 (1536 beats in 1536 cycles, every beat evicting) | bench `test=workload` |
| Way sign-off | SIGNOFF PASS | PASS, 28 passed; `--release` PASS, 29 passed | rel13 |
| Way setup, hold | >= 0 at SS and FF | +10.9 ps, +3.7 ps (rel10 +12.3, +5.0) | rel13 |
| Way `scan_en` in shift mode | >= 0 from 4,500 ps (setup) and 0 (hold) at the pin | setup +4,109.6 ps at SS, hold +42.8 ps at FF (not timed before rel13) | rel13 |
| Way chain ports | >= 0 from 270 ps in and 660 ps out | inputs +322.3 ps, outputs +38.4 ps at SS (inputs +342.3 ps at 250 ps); hold +8.1 and +36.3 ps at FF | rel13 |
| Way slew | 320 ps (kit) | 249.3 ps at SS | rel13 |
| Way static IR drop | 0.5% | 0.195% (1.36 mV) | rel13 |
| Way power | at most 60.0 mW | 53.02 mW at TT (rel10, ungated: 81.9 mW) | rel13 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, open: `ir` (tool row); `--release` FAIL on `ir` alone, 29 passed | rel13 |
| Top setup, hold | >= 0 at SS and FF | +17.4 ps (func, SS), +0.3 ps (FF, `s_axis_tdata[511]`) | rel13 |
| Top shift mode, `scan_en` timed | >= 0 from 4,000 ps (setup) and 0 (hold) at the pin | every shift path: setup +3,690.0 ps at SS, hold +0.3 ps at FF (a packet input, not `scan_en`); `scan_en` alone, flat: setup +3,646.6 ps at SS, hold +64.2 ps at FF (flat check's `ports.rpt`, run on rel13's levels at 71b2de5); `scan_en` was not timed before rel13 | rel13 |
| Top clock | taps within 20 ps, insertion at most 595 ps, skew at flops at most 100 ps; port registers near the mean | taps within 10.5 ps, insertion 537.1 ps, skew at flops 99.8 ps at SS (`make check-clock`); mean arrival 450.5 ps, port skew 43.9 ps of 47.05 ps, clock slew 27.6 ps of 60 ps | rel13 |
| Top DRC, LVS | clean | pass | rel13 |
| Top static IR drop | 2.5% | sign-off 4.47% VDD, 3.94% VSS (tool row); own check 1.23% VDD, 1.09% VSS (`make check-ir`) | rel13 |
| Top power | at most 495 mW | 438.08 mW at TT | rel13 |
| Flat timing, both levels' netlists | >= 0 | func setup +10.8 ps (SS), hold +0.3 ps (FF); through the ways' pins +81.5 ps, +12.3 ps; shift setup +3,646.6 ps, hold +0.3 ps | rel13 |
| SLVT share of cells | at most 32% | 4.13% over both levels (top 2,923 of 49,387 cells, each way 683 of 19,212) | rel13 |
| Hold buffers | under 10% of cell area | way 3.72%, top 8.44%, both levels 4.89% | rel13 |
| Utilization per way at floorplan | 54% | 53.96% (67.716 x 136.620 um die) | fixed outline |
| Channels between ways | at most 12 um | 10.812 um | fixed outline |
| Strip outline | 5:1, die 99,137.1 um2 | 702.054 x 141.210 um (4.97:1, 99,137 um2) | fixed outline |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | top: lines 100%, branches 99.6% (281 of 282), mutants 28 of 30 and 18 of 20; way: 100% and 100%, 28 of 30 and 18 of 20 | rel13 |
| Release 1.1 ECO sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 passed, open: `ir` (tool row); `--release` FAIL on `ir` alone, 30 passed; 93 cells added, 0 moved, 254 nets rerouted (goal at most 300); setup +17.4 ps, hold +0.2 ps, slew 176.5 ps (rel10: +10.8 ps, +2.6 ps) | eco13, on rel13's top (record `runs/kemi_fre/eco13_on_rel13.rst`) |

## Using it

The test command, which CI runs, is

    make ci

It runs, in four parallel lanes, the sign-off command's `lock`, `design`,
`bench`, `coverage` and `mutants` checks on both levels and on the patched
copy of release 1.1's functional ECO (`make eco-source`), the way's flow
through global placement with its floorplan check
(`scripts/check_floorplan.py`), the top's flow through global placement with
its floorplan and scan check (`scripts/check_top_floorplan.py`: pins in the
middle thirds, the clock pin at the middle of the north edge, W0 to W3 in R0
and W4 to W7 mirrored, channels of at most 12 um, routing layers, two chains
a way and two in the spine), and `signoff run --early` on both placed
databases. The last line counts passed and failed steps.

Other targets: `make way-place`, `make top-place` (each stage saves its
database under `build/`), `make model` (the Murphi models, outside CI),
`make cases` (regenerates `tests/cases/` from the reference model),
`make eco-source` (a copy of the RTL, model, testbench and cases in
`build/eco/source/` with the patches of `eco/` applied, and the ECO's cases
generated there; `signoff/kemi_fre_eco.toml` checks that copy), `make
eco-final` (the layout ECO on `build/kemi_fre/6_final.odb`, into
`build/eco/`), `make eco-views eco-check-views` (release 1.1's hand-off
views), `make release-check` (`signoff run --release` on both levels and
the ECO).

Tools needed: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, ImageMagick for the pictures, and rumur for
`make model`. Only the ASAP7 kit is used.

## Sign-off

The whole sign-off runs outside CI with

    make clean
    SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 make signoff
    make views

It rebuilds both levels and the release 1.1 ECO on the top, runs the
sign-off command on each (and its release bars with `SIGNOFF_RELEASE=1`),
runs our own checks on the final data and writes the hand-off views. The
steps run side by side within `SIGNOFF_CORES` (default all cores), and
`SIGNOFF_STEPS` runs some of them. Each step leaves a log and a one-line
result in `build/signoff_summary/`, the command's reports are in
`build/signoff/` and `build/signoff_release/`, and our checks' in
`build/checks/` and `build/checks_eco/`. Only SIGNOFF PASS is signed off.
A level whose misses are all listed in `signoff/pending` is open. The
steps and their times are in the release notes (Sign-off).

## Open items

The release notes list every open item and known weakness. The main ones:

- The top's `ir` check is open on a tool row (`signoff/pending`): the
  command feeds each way's current into one row of nodes, and our own
  `make check-ir` stands in for it.
- Release 1.2 has no release run yet (see the status above).
- The way's cell mirroring (`optimize_mirroring`) depends on the
  session's memory layout, so the way's stages run it at one thread in a
  fixed setting (`flow/common/mirror.sh`).
- The top's skew at the flops reads 99.8 ps at SS against the limit of
  100 ps (rel13, `make check-clock`), set by the spine's earliest
  registers and the ways' latest.
- The register file's Liberty view is typical only, so every macro path
  figure is an estimate.
- Eight mutants survive at the two levels, five of which change only when
  a bank's register files are clocked or read.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the register file and clock gate sit behind wrappers |
| `model/` | Python reference model, case generator, our own register file model, Murphi models |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated vectors |
| `flow/` | synthesis settings, constraints by mode, floorplan, power grid, placement and scan scripts per level |
| `signoff/` | sign-off configuration of each level, the locked limits, open items |
| `doc/` | plan, interface specification, integration notes, design review, release notes |
| `runs/` | run table, run records and pictures |
