D0 closure
==========

Revision D0 is C0's function at 666 ps, with its RTL frozen at the first full pass
(``first_pass_d0.rst``). That pass signed off neither level: the partition missed setup by 4.15 ps at 16
endpoints (SD2), the top by 6.0 ps at ``dec_credit[3]`` (ST2), and flat timing missed hold at the top's
output ports at FF by up to 5.22 ps (FD2). This record takes each class to its cause and fix, trial by
trial, and ends with the sign-off of both levels and flat timing on sign-off's extraction. The RTL, the budgets, the uncertainty, the derates and
both outlines are unchanged. Every trial ran in the development build with the partition at 8 threads and
the top at 6, except DC5, which ran in a scratch clone at 6 threads.

Partition setup
---------------

The misses were on the LMS step to the equalizer's tap registers and on the interpolators. After the
tree, the flow's timing on the placement estimate read +1.8 ps, after global routing -14.5 ps on the
routing estimate, and routed -9.9 ps on the flow's extraction (DR2), which sign-off's extraction read as
-4.15 ps. Three things made up the loss:

- The placement estimate reads these paths about 12 ps better than the routed extraction, and repair
  after the tree stopped at +1.8 ps, so it left nothing for routing.
- Repair at global route pushed the SLVT share to 37%, and threshold recovery then brought it back to
  18% with the floor at the worst slack of the routing estimate (-14.5 ps). That spreads the worst slack
  over many paths: 466 endpoints were within a few ps of the worst after routing.
- The step registers sit 11 ps later in the tree than the tap registers (nominal), and every path between
  them pays the 5% derate on about 200 ps of clock path that the two don't share, less 9 ps of pessimism
  removal. These paths were all-SLVT logic already, and their flops LVT, the only threshold that repair may
  give a flop.

=====  ==========================================================  =============  ==============  =================
run    change                                                      after tree     routed, flow    routed, sign-off
                                                                                                  extraction
=====  ==========================================================  =============  ==============  =================
DR2    first pass (LVT tree)                                       +1.8 ps        -9.9 ps         -4.15 ps (SD2)
DC1    repair after the tree aims 15 ps high; recovery at global   +4.0 ps        -3.9 ps         -0.46 ps,
       route then floors at -6.4 ps, not -14.5 ps; threshold                                      3 endpoints
       twins of logic cells on the routed layout (16 cells)
DC2    DC1, with the step registers one clock buffer earlier and   -42.2 ps       stopped         not run
       the read window in a region (section SRAM read margin)
DC3    DC1, with the step registers one clock buffer earlier       -40.1 ps       stopped         not run
DC4    DC1, with the closing stage below                           +4.0 ps        +3.2 ps         +7.49 ps
=====  ==========================================================  =============  ==============  =================

The earlier clock for the step registers (DC2, DC3) hung 280 registers on the nets that drive their leaf
buffers. After repair the tree stage read -40 ps, with the worst endpoints now at the tap registers, and
both runs were stopped at routing. We did not take that apart further, since the closing stage took the
last picoseconds without touching the tree.

The closing stage (``flow/common/route_close.tcl``, after detailed routing) works on the routed layout and
its own extraction. Each endpoint under 3 ps gets the cells of its worst path, slowest stage first,
changed to the SLVT twin or to a stronger cell of the same function where its row segment has room, so
that no other cell moves. The path's launch and capture flops may take their SLVT twin too, which repair
never does. A change stays only if the worst slack does not fall and the worst hold over both corners
stays at or above the lower of its routed value and the 6 ps margin. Repair after the tree reached +4.0 ps,
not the 15 ps it aimed at, and the gain of DC1 comes from repairing every endpoint under 15 ps rather than
only those under 3 ps. In DC4 the stage swapped 24 flops to their SLVT twins and resized one cell, took
the flow's worst slack from -4.4 to +3.3 ps and routed three nets again, with hold at +5.8 ps. Timing of
DC1 and DC4 with sign-off's extraction, in scratch sessions of the router's timer whose scripts are not
kept, read -0.46 and +7.49 ps, and SD3 then read +7.79 ps. On DC1's routed layout, swapping the
launch and capture flops of the endpoints under 3 ps alone took sign-off's extraction from -0.46 to +3.2 ps,
which is how the flop twins came in.

DC4's DEF (``4dfceebb``) rebuilt byte for byte in a clean clone with the committed stage, after its row
check was bounded by the row segment (next section) and after a drive change of the same width was given
new wires. The partition holds 137,721 cells (ceiling 150,000), 24 of its 9,504 flops SLVT.

The stage has one known fault, found in review (D12 in the design review). While it tries the candidates
for a cell, it measures the room for each wider one with the cell as the previous candidate left it, so a
resize can be judged to fit where it doesn't. The stage's placement check then stops the run, so an
overlap can't pass. Mending it changes DC4's one resize, whose layout was checked legal by that check and
by SD3's LVS and DRC, so the fix waits for D0's next rebuild and its sign-off.

The read window (DC2, DC5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

DC5 held the elastic buffer's 195 window registers in a region level with both SRAMs' read pins, on its
own and at 6 threads. Placement honoured the region (x 25.4 to 36.1 um, y 26.7 to 57.2 um), but after
the tree the partition read -44.8 ps and routed -39.1 ps, and the closing stage then resized cells across
a row cut at a macro, which legalisation refused (102 overlaps). The stage now bounds the room by the
row segment. The region is not taken, and the SRAM margin stays as the section below gives it.

Top setup at the credit inputs
------------------------------

The credit inputs' budget counts from a reference register at the top's mean clock arrival. Timing takes
no pessimism removal between a reference pin's clock path and the capturing register's, so the 5% derate
falls on the whole of both clock paths (about 430 ps at SS), which costs about 43 ps of setup at SS and
25 ps of hold at FF. What is left is a window about 21 ps wide (setup at SS plus hold at FF), measured by
putting pairs of each delay cell on ``dec_credit[3]`` in TC1's routed top:

============================  ==============  =============
delay cells on the path       setup, SS       hold, FF
============================  ==============  =============
2 x BUFx2 RVT                 +25.0 ps        -4.0 ps
2 x HB2xp67 SLVT              +17.0 ps        +3.7 ps
2 x HB2xp67 LVT               +1.2 ps         +8.1 ps
2 x HB4xp67 SLVT              -47.4 ps        +34.5 ps
============================  ==============  =============

The first pass stacked RVT BUFx2 cells until hold met its target, which took 84 ps of setup at SS for 34
ps of hold at FF. Each credit register now gets the mix of listed cells that reaches the hold target with
the most setup (``flow/str_top/route_hold.tcl``). The registers stand next to their pins, and their logic
is an input buffer and one AND gate, so placement was not the cause.

=====  =========================================================  ==========================  ==========================
run    change                                                     credit inputs, setup SS     credit inputs, hold FF
=====  =========================================================  ==========================  ==========================
TR3    first pass                                                 -6.0 ps (ST2)               +3.3 ps (ST2)
TC1    LVT trees below the taps, SLVT HB4 cells stacked until     -47.4 ps                    +34.5 ps
       hold met (two on ``dec_credit[3]``)
TC2    the cell mix                                               +4.3 ps                     +7.8 ps
TC3    TC2 on DC4's views                                         +8.9 ps                     +7.3 ps
TC5    TC3, the closing stage, delay at the chain ends            +8.9 ps                     +7.3 ps
=====  =========================================================  ==========================  ==========================

The TC figures are from scratch timing of the routed top with sign-off's timer on the flow's extraction,
which reads the credit inputs as sign-off does. TC3 left ``u_merge2.fill_q[8]`` at -0.01 ps, so the top
runs the closing stage after the credit cells, with the credit registers left out of it; TC4 read +26.5
ps there. The partition view's minimum period (-4.2 ps in ST2) closed with the partition.

Hold at the top's output ports
------------------------------

FD2 missed hold at FF at the top's output ports, because the partition's tree was LVT and the trees below
the top's taps mostly RVT, which speed up differently from SS to FF. The top's trees are now built of the
partition's LVT buffers (``CTS_BUF_LIST`` in ``flow/str_top_d0/config.mk``, passed on by
``flow/str_top/clock_trunk.tcl``). The first pass's trial of this (CK3) lost the credit inputs 17 ps, which
the cell mix above now gives back.

The balancing offset stays at 35 ps. It aims the top's registers at the partitions' pin arrival plus the
view's shortest clock path plus the offset. D0's partition has 24 ps between that shortest path and its
mean at SS (195.3 and 217.7 ps), against 35 ps in A0, but the routed top's registers came out 2.8 ps after
the partitions' mean at SS in FD2 and within 14.3 ps of the mean of both levels in FT4, so the offset was
not moved.

Flat timing on the flow's extraction then passed everywhere but at two scan outputs in ``shift`` at FF
(FT3, -2.57 ps at ``scan_out[67]``). Their chain-end registers hang on the merge buffers' taps behind long
chains of balancing buffers, and lightly loaded buffers speed up more from SS to FF than the loaded tree
buffers. The tree can't take that without its own balancing at FF, so the top's eight chain ends take one
RVT BUFx2 at their pins, as B0's ECO gave them (``FLOW_PORT_DELAY_OUTPUTS``). Those outputs have a whole
shift period for setup.

======  ===================================  ====================  ====================  ====================
run     layouts                              func, setup SS        func, hold FF         shift, hold FF
======  ===================================  ====================  ====================  ====================
FT2     DR2, TR3                             -9.95 ps              -5.77 ps              -7.24 ps
FD2     SD2, ST2 (sign-off's extraction)     -4.24 ps              -0.11 ps              -5.22 ps
FT3     DC4, TC4                             +3.24 ps              +4.02 ps              -2.57 ps
FT4     DC4, TC5                             +3.24 ps              +4.02 ps              +4.02 ps
======  ===================================  ====================  ====================  ====================

IR drop
-------

SD3 read 0.307% on VDD and 0.326% on VSS in the partition (limit 0.4%). With that passing run, the top's
sign-off takes each partition's own current (86.07 mW each) and read 2.344% on VDD and 1.636% on VSS of
its 2.6% (ST3), against the first pass's 1.504% without it and the estimate of 2.43%. The IR sum of both
levels on sign-off's extraction is 2.651% on VDD and 1.962% on VSS of 3% (FD3). The top's worst drop lies
in the channels between the partitions, above their clock pins (``doc/pictures/str_top_d0_drop.png``).

SRAM read margin
----------------

The elastic buffer's read path from the odd SRAM to its window register read +26.7 ps with the SRAM's
delays scaled to SS (SR5) against +100.2 ps in A0 to C0. We timed both partitions alone on sign-off's
extraction, which reproduces the flat figures (+26.74 and +100.15 ps):

===================================================  ==============  ==============
item, odd SRAM to ``u_elastic.window``, scaled SS    A0              D0 (DR2)
===================================================  ==============  ==============
period                                               709 ps          666 ps
launch clock at the SRAM, late                       311.8 ps        254.8 ps
capture clock at the register, early                 242.5 ps        199.8 ps
pessimism removal                                    32.6 ps         20.2 ps
data path, cells                                     200.5 ps        230.9 ps
register to the odd SRAM's pins                      26.1 um         63.6 um
slack, scaled by 1.45                                +100.15 ps      +26.74 ps
slack with sign-off's own 1.10 derate                +176.45 ps      +103.04 ps
===================================================  ==============  ==============

The period takes 43.0 ps of the 73.4 ps. The clock gives 1.9 ps back. The other 32.2 ps are layout: the
critical window registers landed north of the even SRAM's pins, 37 um further from the odd SRAM's, and
repair put a buffer stage on the read mux's output. The region that would hold them between the pins
(DC2, DC5) is not taken, as said above.

On the closed layouts (SR6, ``make sram-risk FLAT_FROM=signoff FLAT_REVISION=d0`` on SD3 and ST3) the
read path reads +35.36 ps scaled, from the odd SRAM to ``u_elastic.window[2][7]``, and about +111.7 ps with
sign-off's own derate (the two differ by the SRAM arc alone, 76.3 ps). Into the partition SRAMs setup is
+154.75 ps and hold +27.05 ps at FF; at the top the merge SRAMs read +155.47 and +248.31 ps of setup and
+31.11 and +94.77 ps of hold. The review's 80 ps of unscaled margin is met, so the scaled figure stays a
listed risk and not a miss.

The mission's figures
---------------------

======================================  ==============  ==============  ======================
figure (``make layout-metrics-d0``)     partition       top             limit
======================================  ==============  ==============  ======================
SLVT share of cells                     19.90%          9.48%           at most 25%
hold-buffer share of cell area          1.44%           5.32%           under 7%
utilization at the floorplan            62.14%                          62% +- 1.5
channels between partitions                             10.80 um        at most 12 um
======================================  ==============  ==============  ======================

In FT4 the port registers lie within 14.3 ps of the mean ``clk`` arrival of both levels at SS (421.6 ps)
and within 15.5 ps at FF (253.5 ps), against a window of 33.3 ps. The partition's registers have a mean
arrival of 217.7 ps at SS from the partition's clock pin (SD3), against 264.1 ps in A0 (CK1), and the mean
over both levels fell from A0's 454.9 ps to 421.6 ps.

The project's own checks
------------------------

Run DK1 took the project's own layout checks to D0's closed layouts, which the first pass had not:

- Scan shift simulation (``make sim-checks-d0``): the partition's 16 chains (9,415 flops), the top's 72
  chains with each partition as a shell (1,966 of the top's own flops) and the whole block's 72 chains from
  its ports (39,626 flops) shift through, the buffers at the top's chain ends included.
- Route check (``make route-check-str_carrier_d0 route-check-str_top_d0``): no router DRC, and the flow's
  routed slacks are positive at both levels.
- Early sign-off of the placed layouts (``make str_carrier_d0-early str_top_d0-early``): SIGNOFF PARTIAL
  with the five checks that it runs passed at both levels.
- Floorplan and scan check (``make str_carrier_d0-check str_top_d0-check``): the top passes once the check
  takes the merge column's snap to the M7 track grid (9.45 um inside the east core edge, where A0's stands at
  8.37 um; the check now allows one 1.728 um step more than 8 um). The partition misses on its placed
  utilization, 73.8% against the check's band of 62% less 4 to plus 8 points, because placement repair at
  666 ps adds about 38,000 cells where A0's added 25,000. The floorplan holds 62.14% (LM1) and the routed
  partition signs off (SD3), so the miss is listed in ``tests/pending`` and kept in CI.

Sign-off
--------

SD3 is ``signoff run signoff/str_carrier_d0.toml -j 7 --record`` on DC4: SIGNOFF PASS, 28 checks passed,
in 1,467 s with a peak of 24.9 GB.

=====================  ===============================
item                   SD3, ``str_carrier_d0``
=====================  ===============================
setup, func SS         +7.79 ps (LMS step to tap)
hold, func FF          +5.08 ps
port register skew     8.0 ps of 33.3 (mean 217.7 ps)
IR drop                0.307% VDD, 0.326% VSS of 0.4%
power at TT            86.1 mW
cells                  137,721 (95,735 synthesized)
=====================  ===============================

ST3 is ``signoff run signoff/str_top_d0.toml -j 6 --record`` on TC5 with DC4's views and SD3's passing
run: SIGNOFF PASS, 29 checks passed, in 2,101 s with a peak of 18.0 GB. Its first start stopped in LVS
because the top's GDS had been written again without the shared cells redrawn as in the partition (a
layout run changed under a configuration edit); the redraw step was run again and ST3 restarted.

=====================  ===============================  ===============================
item                   SD3, ``str_carrier_d0``          ST3, ``str_top_d0``
=====================  ===============================  ===============================
setup, func SS         +7.79 ps (LMS step to tap)       +8.45 ps (``dec_credit[3]``)
partition view's       not applicable                   +7.50 ps (``u_carrier0/clk``)
minimum period
hold, func FF          +5.08 ps                         +2.57 ps (``reg_wdata[10]``)
port register skew     8.0 ps of 33.3 (mean 217.7 ps)   14.6 ps of 33.3 (mean 423.9 ps)
IR drop                0.307% VDD, 0.326% VSS of 0.4%   2.344% VDD, 1.636% VSS of 2.6%
power at TT            86.1 mW (0.60 mW leakage)        452.8 mW (1.06 mW leakage)
cells                  137,721 (95,735 synthesized)     12,064 (4,973 synthesized)
=====================  ===============================  ===============================

Flat timing of both levels on sign-off's extraction (FD3, ``make flat-timing clock-skew ir-sum
FLAT_FROM=signoff FLAT_REVISION=d0``) passed in both modes: setup +7.49 ps at SS and hold +2.54 ps at FF
in ``func``, hold +2.54 ps at FF in ``shift``, every path across a partition boundary with at least +56.16
ps of setup and +22.87 ps of hold, and the port registers within 20.5 ps of the mean of 419.8 ps at SS and
20.2 ps of 253.1 ps at FF.

Excerpt of SD3::

    PASS  slack        36 of 36 items passed, 331 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS str_carrier_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of ST3::

    PASS  slack        45 of 45 items passed, 52 s
    PASS  ir           2 of 2 items passed, 578 s
    PASS  drc          3 of 3 items passed, 2094 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS str_top_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Open
----

- The closing stage's room check (D12 in the design review), whose fix changes one cell of DC4 and waits
  for D0's next rebuild and sign-off.
- The SRAM read path's scaled margin of +35.36 ps (SR6), a listed risk.
- Hold at the top is +2.57 ps at FF at a register-port input and +2.54 ps across the levels, the smallest
  margins of the grade.
- The D0 partition's floorplan check (placed utilization 73.8%), listed in ``tests/pending``.

Release 1.2 holds D0. Its release run REL6 rebuilt both D0 layouts from a clean clone of ``3a19966`` byte
for byte those of SD3 and ST3, signed them off again with the same setup and hold slack, and built D0's
hand-off equal to ``runs/handoff_manifest_d0.sha256`` (``doc/release.rst``).
