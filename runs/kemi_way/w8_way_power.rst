Way power on the sustained workload (rel10)
===========================================

rel10 (release 1.1) signed the way off at 81.94 mW. That figure comes from
the sign-off command's power run of the way: the final layout with its TT
parasitics, mode ``func`` at TT, and the activity of the testbench's
sustained workload (``test=workload``). ``scripts/power_breakdown.py``
splits it by part. It reads the run's instance table, the register file's
Liberty view that the run used and the run's activity file, and adds the
allowance that the sign-off configuration gives each register file. The
parts must add up to the sign-off's ``power_mw`` within 0.01 mW. On rel10's
power folder::

  python3 scripts/power_breakdown.py /var/cache/kemi-fre/rel10_build/signoff/kemi_way/power --tsv /tmp/w8_way_power.tsv

  Part                                             mW       %
  Register file clock pins                    45.6900   55.76
  Other register file power                    0.1578    0.19
  Register file allowance (power.macro_mw)    24.0000   29.29
  Registers                                    3.9351    4.80
  Clock tree                                   4.5737    5.58
  Other logic                                  2.5155    3.07
  Leakage                                      1.0677    1.30
  -----------------------------------------------------------
  Total                                       81.9398  100.00
  Sign-off power_mw                           81.9398
  Difference                                  -0.0000

  Register file clock pins: 16, rclk 1.345 pJ, wclk 1.345 pJ per edge
  Active edges per cycle: 15.986 at 1.0625 GHz, 16.000 per cycle of clk in the workload
  Clock tree: 1178 instances, as clocks.log lists the clock network
  Allowance per macro from signoff/kemi_way.toml: fakeregfile_128x64 3 mW

Each part is counted as follows. The parts taken from ``instances.tsv``
count internal and switching power, and the leakage of every instance is a
part of its own.

.. list-table::
   :header-rows: 1

   * - Part
     - What it counts
   * - Register file clock pins
     - the energy per edge of ``rclk`` and ``wclk`` of each
       ``fakeregfile_128x64`` (the ``rise_power`` and ``fall_power`` tables
       of the pin's ``internal_power`` in ``macro0.lib``) times the pin's
       transitions per second in the activity file
   * - Other register file power
     - the register files' rows of ``instances.tsv``, less the clock pins
   * - Register file allowance
     - ``power.macro_mw`` for each register file, from the sign-off
       configuration and the files it includes
   * - Registers
     - cells ``DFF*``, ``SDF*``, ``DHL*`` and ``DLL*``
   * - Clock tree
     - ``ICG*`` cells, and instances named ``clkbuf_*``, ``clkload*`` or
       ``delaybuf_*`` (the tree builder's), or after a register file or a
       clock gate with a ``_clock`` suffix (the way's clock stage's). The
       script stops unless this set is the clock network that the
       sign-off's ``clocks.log`` lists.
   * - Other logic
     - every other cell of the kit, fillers and tap cells included
   * - Leakage
     - the leakage column of every instance

The register file clocks
------------------------

The 16 clock pins, ``rclk`` and ``wclk`` of the eight register files, hang
on the ungated tree through one BUFx8 beside each macro, so they are clocked
in every cycle whatever the macro does. In rel10's activity every one of
them has 2.12314e9 transitions per second, the rate of ``clk`` in the
workload (0.942 ns). That is 16 active edges in every cycle of the
workload, or 15.986 when counted at 1.0625 GHz. The Liberty view charges
1.345 pJ for each rising and each falling edge, with no condition on the
enables, so each pin takes 2.856 mW and the 16 take 45.69 mW, 55.8% of the
way. Over the same workload the read enables are high 46.0% and 48.0% of
the time in banks 0 and 1, and the write enables 26.8% and 27.1%. The rest
of the register files' own power, 0.16 mW, is on their data, address and
enable pins.

The sign-off also counts each register file at 3.0 mW above its Liberty
power (``power.macro_mw`` in ``signoff/kemi_way.limits.toml``). This is the
allowance at which the IR drop budget counts every macro (the plan, section
Floorplan). For the eight it is 24.00 mW, 29.3% of the way, and it does not
depend on activity. Without it the parts add up to 57.94 mW.

Gating the register file clocks per bank adds one read gate and one write
gate to each bank, four in the way, and each gate clocks four pins (11.42
mW when it runs in every cycle). A lookup reads one bank of four macros,
and a way writes a bank only when the commit names it or during table
initialization, which writes both banks for 128 cycles after reset. In a
cycle with one lookup and at most one bank written, at most 8 of the 16
pins are clocked, which is at most 22.84 mW at rel10's rate. The gates
can only take from the clock pin part. The other parts add up to 36.25 mW,
the allowance included, and the gates, their buffers and their enables
will add to the clock tree and other logic. All figures of this paragraph
are arithmetic on rel10's table, not results of a run.

After the change
----------------

The gated way's figures follow from its own sign-off run, with the same
command on that run's power folder.

Checks of the script
--------------------

The script stops with exit 1 and a one-line reason on a missing file, a
missing column, a register file clock pin whose activity line is missing
or can't be read, a clock pin table that is not flat or has a ``when``, an
instance of no class, a clock tree that differs from ``clocks.log``, or a
total more than 0.01 mW from ``power_mw``. With a copy of rel10's activity
file in ``/tmp`` that lacks the line of
``u_store.g_bank[1].g_macro[2].u_sram.u_macro.wclk``, it printed this and
exited 1::

  ERROR: /tmp/pw_bad/activity_no_wclk.tcl has no activity line for u_store.g_bank[1].g_macro[2].u_sram.u_macro.wclk

Copies with a garbled clock pin line, a ``wclk`` table of 1.345 and 1.400
pJ, a ``when`` on the ``rclk`` power, a renamed ``leakage_w`` column, an
unknown cell, a ``clocks.log`` without one of the delay buffers, and a
configuration without ``power.macro_mw`` each stopped with their reason.
The last printed::

  ERROR: the parts add up to 57.9398 mW, the sign-off figure is 81.9398 mW (/var/cache/kemi-fre/rel10_build/signoff/kemi_way/report.json)

Not run or not checked
----------------------

- The register file's Liberty view is typical only (0.7 V, 25 C), so every
  figure that counts a register file is an estimate, the clock pins and
  the allowance among them.
- The activity comes from a simulation without cell delays, so glitch
  power is left out, as the sign-off notes.
- Power was read at TT only.
- No flow stage and no sign-off was run. The allowance was read from the
  checkout's sign-off configuration, which gives the same 3.0 mW as rel10's
  commit c05d568.
