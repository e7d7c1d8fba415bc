The gated way: bank clock gates, macro clocks and port registers by construction
===============================================================================

Release 1.2 gates the register files' clocks. ``kemi_way_store`` has a
read and a write clock gate for each bank (``u_store.g_bank[b].u_read_gate``
and ``u_write_gate``, ICGx1 through ``kemi_clock_gate``, test enable on
``scan_en``). The read gate is enabled by the bank's read enable, the write
gate by its write enable, and the macros keep their own enables. The way's
function checks (lock, design, bench, coverage, mutants) passed on the new
RTL with the locked testbench unchanged.

The clock tree stage
--------------------

The old macro section of ``flow/kemi_way/cts.tcl`` took every macro clock
pin off the clock and hung both pins of each macro on a BUFx8 of the
ungated tree, which would have left the four gates driving nothing (PR1).
It now takes the 16 macro pins and the four gates' clock pins off the clock
while the tree is built. Each gate is then placed at the middle of its
bank's four pins with a BUFx8 beside it, since ICGx1 reaches the 60 ps slew
limit at about 5 fF at SS (its SS table gives 70 ps at 5.76 fF), and the
BUFx8 drives a BUFx4 at each macro pin. The gate is hung on the inner net of
the ungated tree that lands its four macros closest to the mean flop
arrival: the nearest tap first, to time the chain below the gate, then the
twelve taps whose arrival best fits that chain, each timed.

The same rule now places the port registers. With other placements the
tree builder had left the key and commit registers up to 46 ps after the
mean arrival at FF (trials gfa, gfc, gfd, record
``runs/kemi_way/w7_rebuild.rst``), and in run wg1 the reset register was
43 ps late at FF after global route (197.1 ps against 154.3 ps), which
left its hold at -10.0 ps with no setup to spend::

  wg1 5_1_grt  fast hold  reset_n$_DFF_P_/D  -10.01 (VIOLATED)
               clock network delay 154.3 (launch, the mean) / 197.1 (capture)

The 48 registers that take the commit, reset and key-valid ports
(``commit_*``, ``reset_n``, ``valid[1]``) are therefore taken off the clock
with the macros and hung on a buffer of their own (``port_clock``, a BUFx12), and the
key gate, whose subtree the builder makes, is moved to the tap that lands
its 82 registers at the mean. The tree's levels are about 40 ps apart, so
in wg2 the best tap left the port registers 11 to 13 ps early. A BUFx2
(``port_clock_delay``) now goes ahead of the buffer when the best tap
leaves them more than 5 ps early, and stays only where it brings them
closer.

.. list-table:: Clock arrivals at SS after the tree (placement parasitics)
   :header-rows: 1

   * - Run
     - Flops, mean
     - Macros (by gate)
     - Port registers
     - Key registers
   * - wg2
     - 270.7 ps
     - 268.5 to 274.3 ps
     - 257.2 to 259.9 ps
     - 267.4 to 268.3 ps
   * - wg3
     - 274.3 ps
     - 267.8 to 280.4 ps
     - 276.0 to 278.4 ps
     - 270.9 to 271.8 ps

Each gate's clock pin leads its macros by about 115 to 120 ps at SS
(wg2: gates at 148.9 to 158.5 ps, macros at 268.5 to 274.3 ps), the gate
and two buffer levels (PR2). The enables' setup slack at SS:

.. list-table:: Bank gate enables, setup slack at SS (wg2)
   :header-rows: 1

   * - Enable
     - Tree stage
     - Global route
     - Extracted, after the swaps
   * - bank 0 read
     - 51.7 ps
     - 31.4 ps
     - 24.1 ps
   * - bank 1 read
     - 187.6 ps
     - 169.3 ps
     - 145.5 ps
   * - bank 0 write
     - 255.5 ps
     - 237.8 ps
     - 224.1 ps
   * - bank 1 write
     - 269.0 ps
     - 255.7 ps
     - 237.6 ps

The bank 0 read enable is the hash path from ``input_key[12]`` through
eight XNOR levels to ``bank_read[0]``. Its gate stands at the north bank's
clock pins, at the far edge from the hash logic.

The check
---------

``flow/kemi_way/macro_clocks.tcl`` traces each macro's ``rclk`` and
``wclk`` back through buffers and fails unless it reaches its own bank's
read or write gate, with at least one buffer between, and each gate's
clock back to the ``clk`` port. The tree stage and the final stage run it.
On wg2's ``4_1_cts.odb`` it passed, and with one pin moved back to the
ungated tree in a scratch session (``u_store.g_bank[1].g_macro[2]`` ``wclk``
onto the net that feeds ``port_clock``) it failed::

  [INFO FLW-0306] all 16 register file clock pins are behind their bank's gates
  [WARNING FLW-0301] u_store.g_bank\[1\].g_macro\[2\].u_sram.u_macro/wclk is clocked from port clk, not from u_store.g_bank\[1\].u_write_gate.u_icg
  [ERROR FLW-0305] 1 register file clock faults

The routed hold repair
----------------------

``flow/kemi_way/eco_hold.tcl`` (stage ``5_4_eco_hold``) reads the routed
way after the threshold swaps, with their extraction, gives every D or SI
endpoint short of its margin a HB1xp67 delay cell, places the new cells
with every other cell held, and routes every signal net again from the
kept guides, as the top's routed ECO does. With no endpoint short it
writes the database unchanged.

In wg2 it mended the four endpoints under 5 ps (3.9 to 4.9 ps, export copy
stages), but its route moved every wire, clock wires too, and the final
stage read 1.4 ps on ``g_stage[7].g_copy.copy_q[176]``, which had 5.2 ps
before. Over the 2,611 endpoints under 20 ps on both sides, the route
moved hold by 0.0 ps on average (standard deviation 0.8 ps), with the
largest losses, 3.2 to 4.6 ps, on the ``g_stage[7]`` copies, whose capture
clock wires had changed. The repair now gives a cell to every endpoint
under 10 ps (53 in wg2's extraction), and the threshold swaps run again on
its result (stage ``5_5_eco``).

The supply stacks' M3 pads
--------------------------

wg3 repeated wg2's flow with the stacks' M3 pads on the tracks
(``add_pdn_connect -ongrid {M3}``, trial gfv1 of w7). Both first routes
ended clean in 10 iterations. The hold repair's route ended clean in 8
iterations (17 min 29 s) on wg3's grid and in 28 (38 min 20 s) on the old
one, whose last markers were M3 spacing to the VSS pads, the kind that
stood from iteration 19 to 28 in rel3. The grid on the tracks is kept.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Tree stage, setup / hold
     - Global route
     - Detailed route, violations by iteration
     - Final
   * - wg1
     - bank gates, commit registers at the mean
     - +1.1 / +8.2 ps
     - -3.6 / -10.0 ps (``reset_n``)
     - stopped
     - not run
   * - wg2
     - and reset and key-valid registers, twelve candidate taps
     - +5.4 / +9.9 ps
     - -0.3 / +7.4 ps
     - 12,358, 3,807, 3,570, 623, 232, 116, 77, 20, 6, 0; hold repair
       route 28 iterations
     - flow +10.2 / +1.4 ps; sign-off below
   * - wg3
     - and the BUFx2 ahead of the port buffer, pads on the tracks
     - +3.6 / +6.9 ps
     - +2.1 / +7.4 ps
     - 9,812, 2,363, 2,203, 248, 88, 25, 5, 4, 4, 0; hold repair route 8
       iterations
     - flow +2.3 / +5.1 ps

Setup and hold are the worst at SS and at FF. wg1 to wg3 ran
``make way-final`` in build folders of their own at 8 threads; wg1 was
stopped at global route.

wg2's sign-off
--------------

``signoff run signoff/kemi_way.toml`` on wg2's layout passed 28 checks,
``equiv``, ``rtl``, ``power``, ``clocks``, ``slack``, ``drc`` and ``lvs``
among them, and failed only ``record``, since the figures moved from
release 1.1's::

  fail power_mw: 52.84, recorded as 81.94 (within 1.64)
  fail wire_length_um: 2.0176e+05, recorded as 2.1187e+05 (within 4.24e+03)
  figures: ... power_mw=52.84 ... setup_slack_ns=0.005349 hold_slack_ns=0.001393

The power goal of at most 60.0 mW passed. The breakdown of wg2's power
run (``scripts/power_breakdown.py``, record
``runs/kemi_way/w8_way_power.rst``) against rel10's:

.. list-table:: Way power at TT on the sustained workload
   :header-rows: 1

   * - Part
     - rel10 (release 1.1)
     - wg2
   * - Register file clock pins
     - 45.69 mW (16.0 edges a cycle)
     - 16.89 mW (5.9 edges a cycle)
   * - Other register file power
     - 0.16 mW
     - 0.16 mW
   * - Register file allowance
     - 24.00 mW
     - 24.00 mW
   * - Registers
     - 3.94 mW
     - 3.92 mW
   * - Clock tree
     - 4.57 mW
     - 4.32 mW
   * - Other logic
     - 2.52 mW
     - 2.48 mW
   * - Leakage
     - 1.07 mW
     - 1.07 mW
   * - Total
     - 81.94 mW
     - 52.84 mW

The register file's Liberty view is typical only, so the macro rows are
estimates.

wf1, the first fresh build
--------------------------

wf1 was a fresh clone of d27dcaa with an empty build folder and
``make way-final`` (57 min 51 s beside other runs). Every stage file up to
``5_3_eco.odb`` equalled wg3's byte for byte, built in another folder from
the same flow files (wg3's synthesis was copied from wg2's folder, and the
extraction differs in its date line alone). Its hold repair took the 124
endpoints under 10 ps, its route ended clean in 8 iterations, and the
swaps after it put 24 cells on SLVT. The flow's final stage read setup
+5.3 ps and hold +6.2 ps.

Its sign-off passed 26 checks and failed three::

  fail slew/func/TT: 60.186 ps (at most 60), commit_action[1]$_DFF_P_/CLK; 5 of 3853 pins over
  fail slew/func/FF: 9 pins over; worst _19080_/A2 0.3224 ns (at most 0.32)
  fail power_mw: 52.963, recorded as 81.94 (within 1.64)

The first is the port registers' clock behind a BUFx8 for 48 pins, now a
BUFx12. The second is the net of ``place2711``, a BUFx24 with 86 loads,
whose wires the hold repair's route lengthened: the extraction before it
had no pin over the limit. The hold repair now repairs every net with a
pin over 85% of the limit (272 ps) before its route, and such a net starts
the route on its own. On wf1's ``5_3_eco.odb`` that found the same 9 pins
and inserted one buffer. The third is ``record``, since the figures moved.
Setup read +7.8 ps, hold +6.2 ps, and power 52.96 mW.

wf2 and wf3, two fresh builds of 8b7ae75
----------------------------------------

wf2 and wf3 were fresh clones of 8b7ae75 (BUFx12 for the port registers,
slew repair before the hold repair's route), each with an empty build
folder and ``make way-final`` at 8 threads, side by side. Every stage file
from ``1_synth.v`` to ``5_3_eco.odb`` was the same in both, byte for byte
(``4_cts.odb`` ca60f642, ``5_2_route.odb`` 2170a499, ``5_3_eco.odb``
8635dd08). wf3 was then stopped to free the machine, so the stages after
``5_3_eco`` were built once.

With the BUFx12 the single BUFx2 rule left the port registers 11 to 14 ps
late (285.8 to 288.4 ps against 274.3 ps), and the extracted way had
-7.2 ps of hold at FF on ``reset_n`` and the commit registers, which the
hold repair mended (126 endpoints; its route clean in 9 iterations). The
flow ended at setup +8.7 ps and hold +7.0 ps. The sign-off passed 27
checks, ``clocks`` among them, and failed two::

  fail slew/func/FF: 4 pins over; worst _19090_/B 0.321 ns (at most 0.32), _19080_/A2 0.3208 ns (at most 0.32)
  fail power_mw: 52.957, recorded as 81.94 (within 1.64)

Setup read +2.8 ps and hold +7.0 ps. ``repair_design`` after the start of
the incremental route had seen one of the 32 pins over 85% of the limit,
since it reads its own wire estimates, and net2710 (``place2711``, BUFx24,
86 loads) ended at 320.8 ps. Two changes followed, neither yet through a
whole flow:

- The hold repair now gives every net with loads over 85% of the limit on
  its extraction a BUFx12 at the middle of those loads. On wf2's
  ``5_3_eco.odb`` it found net2710 and placed the buffer for its 32 far
  loads at 5.4, 64.1 um; that session was stopped in its route.
- None to three BUFx2 go ahead of the port registers' buffer, each chain
  hung for the mean and the closest kept. On wf2's placement the tree
  stage alone gave 271.0 to 273.5 ps behind one BUFx2 with another tap,
  against the flops' 274.3 ps.

wf4 and wf5, two fresh builds of 61679b2
----------------------------------------

wf4 and wf5 were fresh clones of 61679b2 (the slew rule in the hold
repair and the port registers' delay chain of 3850f9a), each with an
empty build folder and ``make way-final`` at the pinned thread counts.
wf4 ran alone, in 59 min 14 s by its files' times; wf5 ran later, beside
wf4's sign-off and a CI run, in 59 min 26 s. Every stage file from
``1_synth.v`` to ``6_final.gds`` was the same in both, byte for byte
(``4_cts.odb`` 95ea40cc, ``5_2_route.odb`` 04df4949, ``5_5_eco.odb``
8dc229d8, ``6_final.odb`` 376e7bda, ``6_final.gds`` 227b29dd, SHA-1), as
were the hand-off netlist and ``5_3_eco_swaps.txt`` and
``5_5_eco_swaps.txt``. The extracted SPEF files and the hand-off SDC
differ only in the date line that their writers put at the top.

The tree stage's check passed (FLW-0306: all 16 register file clock pins
behind their bank's gates). The hold repair found 63 endpoints short of
10 ps of hold and 63 pins over 85% of the slew limit on four nets
(FLW-0154), and gave each a BUFx12 at the middle of its far loads
(net2710 34 loads, net2777 18, net2447 10, net2803 1); its route was
clean in 7 iterations. At SS on the extracted way after the second swap
stage, the bank gates' enables had 56.3 ps (bank 0 read), 121.3 ps
(bank 1 read), 178.4 ps and 180.9 ps (bank 0 and 1 write) of setup
(``reports/5_5_eco_after.gates.rpt``); the flops' insertion was 271.3 to
321.7 ps at SS (mean 292.8, skew 50.5 ps) and 157.4 to 186.3 ps at FF.

wf4's sign-off (``signoff run signoff/kemi_way.toml -j 6``, signoff 1.6d)
passed 27 checks, ``clocks``, ``slack``, ``power``, ``goals``, ``drc``,
``ir``, ``equiv`` and ``rtl`` among them. ``electrical`` failed only on
its pending row, since nothing failed under it any more::

  fail pending/*: nothing fails under the pending row kemi_way:electrical: remove the row

and ``record`` stood open on the moved figures (power 52.978 mW against
81.94 mW, wire length 201,010 um against 211,870 um). Setup read
+7.55 ps, hold +1.74 ps, and power 52.978 mW against the goal of 60.0 mW.
The row ``kemi_way:electrical`` was removed.
The check lines are in ``runs/kemi_way/wf4_signoff_excerpt.txt`` and the
routed way's picture in ``runs/kemi_way/wf4_routed.png``.

The top on wg2's way
--------------------

``make signoff SIGNOFF_STEPS="way_views top_flow"`` built the top from its
frozen RTL on wg2's views in 2 h 51 min beside the way runs (flow: setup
+11.4 ps at SS, hold +3.0 ps at FF). The ECO's patch stage on that top
wrote an except list of 40 cells (``build/eco/kemi_fre_eco.except.toml``,
made by ``make``; release 1.1's committed list had 43 on rel7's top). The
top's sign-off on it (``build/signoff/kemi_fre``, signoff 1.6d) ended in
SIGNOFF FAIL with 27 checks passed: ``power`` 436.53 mW (the goal of at
most 495 met), setup +13.7 ps, hold +1.8 ps. It failed ``levels``, since
the way's report under it was wg2's, which failed ``record``, and
``record``, since the power moved from 669.84 mW. ``ir`` stood open on its
tool row at 4.46% on VDD and 3.93% on VSS (6.92% and 6.09% at 82.0 mW a
way in rel10). Its instance table adds 13.81 mW to the eight ways at
52.84 mW each. The ECO's layout was not run on it.

Not done
--------

- The top and the ECO have not been built or signed off on the candidate
  way (wf4's build); the top rebuilt on wg2's way is the nearest run.
- The ECO's layout and its ``frozen`` check on a rebuilt top were not run.
- The release run of 1.2 was not started: on rel10's steps it takes about
  5 h (way flow, top flow 1 h 47 min, ECO flow 1 h 36 min, sign-offs).
- A mutant of the top's run, ``read_enable`` stuck at 1 in
  ``bank_read[0]`` of ``kemi_way_store``, survives: a bank read in a cycle
  without an operation is never used. It was already a line of release
  1.1; the mutants check passed. The bench is locked, so no test was added.
