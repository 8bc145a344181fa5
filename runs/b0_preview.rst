B0 constraints on the A0 layouts
================================

The B0 stepping raises hold uncertainty from 5 to 10 ps and cuts max transition on data nets from 150 to
100 ps, and B0 is built as a timing ECO on A0's routed partition and top. Before the ECO we timed A0's
routed layouts with the B0 constraints, to see how much the ECO has to repair and where.

On the closed A0 layouts
------------------------

The preview was repeated on the layouts of runs S7 and S9 (BP10 for the partition, BP11 for the top, the
same preview configurations with ``--only slack,electrical -j 1``):

=============================  ==============================  ==============================
item                           partition (BP10)                top (BP11)
=============================  ==============================  ==============================
setup, SS                      +14.7 ps                        +19.1 ps
hold misses at FF              0, worst +0.31 ps               1, -2.72 ps
hold, SS                       +7.49 ps func, +8.41 ps shift   +2.42 ps
data nets over 100 ps at SS    7 nets, 16 pins, worst 120.2    none, worst 76.7 ps
=============================  ==============================  ==============================

The partition's nets over the limit are in ``u_elastic`` (two hold buffers driving SRAM write data, 120.2
and 119.2 ps), ``u_equalizer`` (two, 115.2 and 102.7 ps), ``u_lms``, ``u_regs`` and ``u_farrow1`` (one each,
106.2, 100.1 and 100.1 ps). None is over at TT or FF. The top's one hold miss is ``reg_addr[0]`` into
``u_regs.captured_address[0]``. The ECO stage has run on both levels (E2 and E3 in ``README.rst``), but B0's
sign-off has not.

The sections below are from the earlier layouts, before A0 was closed.

Runs
----

Each preview configuration is a copy of ``signoff/str_carrier.toml`` or ``signoff/str_top.toml`` in which
each ``[[mode]]`` names the B0 SDC of that mode (``constraints/*_b0.sdc``). The A0 column is the same run
with the level's own configuration. Only timing checks were run, with ``--only sdc -j 2`` for the
constraint check::

    signoff run PREVIEW.toml --only slack,electrical -j 1

Two pairs of layouts were timed, each top with the views of the partition beside it. A layout is named by
the commit whose tree built it and by the SHA-256 of its DEF:

====  ==========  ==================================  ==========================================
pair  level       layout                              runs (A0, B0)
====  ==========  ==================================  ==========================================
1     partition   f98cfde with the M5 strap pitch     full sign-off with ``str_carrier.toml``,
                  of 6f6709b, ``fe00a130``            BP1 (also sdc, at ``-j 2``)
1     top         f98cfde, ``9e7e013f``               BP4, BP2 (sdc in BP3, failed)
2     partition   6f6709b, ``7145a603``               BP6, BP5
2     top         67fa1ed, ``4c69d107``               BP8, BP7 (sdc in BP9)
====  ==========  ==================================  ==========================================

The figures below are those of pair 2, the latest A0 layouts.

How the limits are held
-----------------------

Sign-off takes both B0 limits from the SDC alone. The locked ``max_slew_ns = 0.150`` can't be set again in
a B0 configuration, since included files never override each other, and a ``[[timing.clock]]`` entry with
10 ps of hold uncertainty would come after the locked ``clk`` entries and never bind. The sdc check passed
on the B0 SDCs in both modes at all three corners, at the partition (BP1, 22 of 22 items) and at the top
(BP9, 23 of 23), and the constraints as read hold ``set_clock_uncertainty -hold 0.010`` and
``set_max_transition 0.100``.

The 100 ps limit is set on the design, so it binds the clock tree as well. We first meant to set it with
``set_max_transition -data_path`` on each clock, but with propagated clocks the timer applies that limit to
the clock network too. A four-cell netlist in OpenSTA 3.1.0 and OpenROAD 26Q2 showed a clock buffer output
checked against the ``-data_path`` value, and the resizer reads no per-clock limit at all. On these layouts
it costs nothing: the partition's clock pins reach at most 49.2 ps at SS (the odd input SRAM's ``rclk``),
and no clock net is among the violators at either level.

Partition
---------

=============================  ==============================  ==============================
item                           A0 constraints (BP6)            B0 constraints (BP5)
=============================  ==============================  ==============================
setup, func SS                 +14.4 ps                        +14.4 ps
hold, func and shift FF        +6.36 ps, 0 misses              +1.36 ps, 0 misses
hold, func SS                  +11.75 ps, 0 misses             +6.75 ps, 0 misses
hold, shift SS                 +13.31 ps, 0 misses             +8.31 ps, 0 misses
pins over the limit at SS      0 (limit 150 ps)                15 on 5 nets (limit 100 ps)
worst slew at SS, TT, FF       115.9, 85.2, 82.3 ps            115.9, 85.2, 82.3 ps
=============================  ==============================  ==============================

The worst hold slack drops by exactly the added 5 ps at each corner, and no endpoint of the partition goes
negative. The worst at FF is ``u_equalizer.snap[60]`` to the scan input of ``u_lms.ii[32]``. At the
partition the ECO therefore has only slew to repair, on five nets that are over at SS in both modes and
at no other corner:

================================  =========  ====  ===========  =========================================
driver                            slew (ps)  pins  unit         net
================================  =========  ====  ===========  =========================================
``_115954_`` (XOR2xp5)            115.9      4     u_equalizer  XOR output into a NAND, NOR and XOR
``_153176_`` (FAx1, SN)           115.6      5     u_equalizer  adder sum into four gates
``hold80210`` (BUFx2)             111.1      1     u_elastic    write data bit 21 of both input SRAMs
``_110961_`` (INVxp33)            105.8      3     u_lms        inverted ``u_slicer.d[31]`` into the four
                                                                LMS update units
``_148511_`` (FAx1, SN)           100.2      2     u_farrow1    adder sum in ``g_part[0]``
================================  =========  ====  ===========  =========================================

The unit is that of the registers that the net reaches. Every driver is a small cell (xp33 to x2), so
resizing it is the first fix to try. The SRAM write-data net is driven by the
last hold buffer of its input, so a resize there must keep the hold margin into the SRAM pins.

Top
---

The top is timed with the partition's Liberty views as given, so its figures cover its own logic and the
paths into and out of the partitions, not the paths inside them.

=============================  ==============================  ==============================
item                           A0 constraints (BP8)            B0 constraints (BP7)
=============================  ==============================  ==============================
setup, func SS                 +19.2 ps                        +19.2 ps
hold, func FF                  +4.53 ps, 0 misses              -0.47 ps, 4 of 4,955 (1.6 ps)
hold, shift FF                 +4.53 ps, 0 misses              -0.47 ps, 4 of 5,026 (1.6 ps)
hold, func and shift SS        +15.70 ps, 0 misses             +10.70 ps, 0 misses
removal, shift SS and FF       +68.4 ps, +33.7 ps              +63.4 ps, +28.7 ps
pins over the limit            0 (limit 150 ps)                0 (limit 100 ps)
=============================  ==============================  ==============================

The hold misses are the same four endpoints of ``u_link`` at FF in both modes (BP7)::

    -0.47 ps  u_link.south_q[85] -> u_link.dec_data[85]
    -0.44 ps  u_merge2.beat_data[106] -> u_link.south_q[106]
    -0.36 ps  u_link.south_q[60] -> u_link.dec_data[60]
    -0.30 ps  dec_credit[1] -> u_link.credit_q[1]

Each needs under 1 ps more delay, which a resize or one small hold buffer per endpoint gives.

Earlier layouts
---------------

Pair 1 showed the same pattern with larger figures. At the partition, hold stayed met (+1.40 ps at FF,
+7.06 ps at SS) and 35 pins on 13 nets exceeded 100 ps at SS (127.7 ps at worst, the reset branch of
``datapath_rst_n[8]`` into ``u_lms``). At the top, hold at FF missed on five endpoints (-4.38 ps at
``dec_credit[0]`` into ``u_link.credit_q[0]``, 13.1 ps in all). Removal on ``rst_n`` into
``u_core_reset_sync`` missed in shift with A0's constraints as well (-24.83 ps at SS in BP4, -29.83 ps in
BP2), and 67fa1ed, which times that removal in the layout flow, closed it in pair 2.

Not checked
-----------

- The first sdc check of the top (BP3, on pair 1) failed to run, because a newer partition layout rewrote
  the partition's views during the run and the SPEF extracted against them was unreadable (STA-1670). BP9
  repeated it on pair 2.
- Clocks, constrained, exceptions and the rest of sign-off were not run with the B0 constraints.
- Flat timing across the levels was not run, so hold inside the partition near its ports is known only
  from the partition's own run.
- Paths through the SRAMs rest on their typical-only views with 10% derates and are estimates.
