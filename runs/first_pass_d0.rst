D0 first full pass
==================

Revision D0 is the 1.5 GHz grade: C0's function at 666 ps as a layout of its own at both levels. This
record takes it from the first synthesis through placement, the clock trees, routing, GDS and a full
sign-off of both levels, with the failing items, and ends with the RTL freeze. Every run here is of the
development build at the commits named, with the layout flow at 8 threads for the partition and 6 for
the top.

Sources
-------

D0's sources are C0's patched copy (``make d0-source``). No D0 patch was made, because placed timing at
666 ps named no path that the RTL must change (DP1 below), so D0's RTL is C0's. The released testbench ran
on D0's RTL at 666 ps (run DB1, ``signoff run signoff/str_carrier_d0.toml --only
lock,design,bench,mutants,coverage``): lock, design, bench (14 of 14 runs), mutants (100%, control mutants
85%) and coverage (99.86% of lines, 97.37% of branches) passed. The workload read 1,290.2 Msym/s on the
slowest carrier and 5,162.2 Msym/s on the link, against 1,277 and 5,110.

Constraints
-----------

``constraints/str_carrier_func_d0.sdc`` and ``str_top_func_d0.sdc`` set ``clk`` to 666 ps, the hold
uncertainty to 10 ps and the transition limit to 100 ps, and the top's to the grade's 267 ps and 433 ps
port budgets; the ``shift`` files are B0's. D0's top keeps A0's floorplan rules, so the sample pipelines,
the merge registers and the register port stand where they stood against the partitions, and the
partition keeps A0's port budgets (150 ps for samples, reset and symbols, 300 ps for the configuration
bus). Flat timing bears them out: every path that crosses a partition boundary keeps at least +49.7 ps of
setup at SS (FD2, top to ``u_carrier2``), and of hold at least +17.8 ps at FF. The
constraint-target check holds D0's files to the grade (CT1, CT2).

Synthesis and outline
---------------------

=========================  =======================  =======================
figure                     A0 at 709 ps             D0 at 666 ps (DS1)
=========================  =======================  =======================
cells                      92,170                   95,737
registers                  9,415                    9,415
cell area                  12,826.3 um2             13,130.1 um2
estimated miss of the      51 ps                    29 ps
period before layout
SLVT share                 7.2%                     13.5%
=========================  =======================  =======================

Synthesis at 666 ps spent 2.4% more area and took SLVT from 7% to 14% of the cells. Its estimate names the
slicer to LMS error path as the latest. The partition stays well under the roughly 110,000 synthesized cells
that a sign-off run fits on this machine. At 62% utilization the outline is 238.788 x 97.200 um (23,210.2
um2) against A0's 237.708 x 96.660 um (``flow/str_carrier_d0/outline.mk``). The top's own logic
synthesized to 4,979 cells (A0 4,935), and its outline follows from the partition's.

Placement
---------

Placement runs at SS with scan flops, clock gates, the derates and 21 ps of setup uncertainty, with ideal
clocks, A0's floorplan scripts and pins.

===================  ================  ================  ================
figure               A0 partition      D0 partition      D0 top (TP1)
                                       (DP1)
===================  ================  ================  ================
setup WNS            +0.8 ps           -1.3 ps           +39.1 ps
setup TNS            0                 -1.6 ps           0
hold WNS, no tree    +15.2 ps          +14.2 ps          +7.9 ps
placed cells         117,276           133,953           9,986
cell area            14,526.7 um2      16,032.5 um2      1,468.5 um2
SLVT share           5.9%              10.7%             5.2%
===================  ================  ================  ================

Both levels placed within 5% of the period at the first trial, the partition 1.3 ps short on the LMS
accumulator and the equalizer's tap registers, so no RTL change was made. Placement repair added 38,000
cells to the partition (A0 25,000).

Routing
-------

=====================  =======================  =======================
figure                 D0 partition (DR1)       D0 top (TR2)
=====================  =======================  =======================
setup WNS, SS          -18.7 ps                 -4.4 ps
setup TNS, SS          -3,467.5 ps              -11.1 ps
hold WNS, FF           +6.0 ps                  +4.8 ps
cells                  138,354                  11,580
cell area              16,435.8 um2             1,600.7 um2
SLVT share             15.0%                    10.6%
=====================  =======================  =======================

The figures are the layout flow's final reports on its own extraction. The partition loses about 17 ps
from placement to routing, on the equalizer's product registers (``on_rr_q``, ``on_ri_q``) and the LMS
error registers, where A0 kept its margin. The top misses only at the decoder credit registers
(``u_link.credit_q``).

The first top route (TR1) stopped in the extraction of the routed top with 22 faults and 121 router
markers, all on one line at x = 283.3 um, the pin column of the merge buffer macros. D0's partition is
1.08 um wider than A0's, which moved the column 1.3 um east, 2 nm from an M7 track, and the router dropped
the pins' vias along that track. The column now stands at a multiple of 1.728 um plus one macro grid step,
which is A0's place against the M5 and M7 tracks (``flow/str_top/macro_placement.tcl``), and A0's top
rebuilds byte for byte. TR2 routed with no marker.

First sign-off
--------------

SD1 and ST1 are ``signoff run`` of the partition and the top on DR1 and TR2 (``-j 7`` and ``-j 6``), at
every corner in ``func`` and ``shift``. Both ended SIGNOFF FAIL, which a first pass was expected to do.

=====================  ==========================================  ==========================================
item                   SD1, ``str_carrier_d0``                     ST1, ``str_top_d0``
=====================  ==========================================  ==========================================
setup, func SS         -11.9 ps, 216 of 18,963 endpoints,          -13.7 ps at ``dec_credit[3]`` to
                       591.6 ps in all, failed                     ``u_link.credit_q[3]``, 4 endpoints, and
                                                                   the partition view's minimum period
                                                                   -12.4 ps, failed
hold, func FF          +5.9 ps                                     +5.7 ps
port register skew     16.4 ps of 33.3                             12.7 ps of 33.3 (``clk``)
IR drop                0.293% VDD, 0.326% VSS of 0.4%              1.542% VDD, 0.747% VSS of 2.6%, without
                                                                   the partitions' own current (below)
power at TT            85.1 mW                                     108.4 mW (top and merge buffers)
bench, gatesim         14 of 14, 22 of 22                          15 of 15, 22 of 22
router, DRC, LVS       0, passed, passed                           0, passed, passed
levels                 not applicable                              failed: no passing run of the partition
                                                                   has judged its GDS
record                 failed: D0 has no row in ``signoff.csv``    failed: the same
time and memory        1,696 s, 24.7 GB                            2,557 s, 18.1 GB (beside a CI run)
=====================  ==========================================  ==========================================

Every other check passed at both levels: lock, design, size, structure, placement, grid, macros,
crossings, equivalence with the RTL, the RTL check, electrical, parasitics, corners, clocks, constraints,
exceptions, power, routing, mutants, coverage and the die-area goals that the freeze adds. The record check
fails until a level signs off and is recorded, which is closure's step. The top's level check needs a
passing run of the partition, and without one the top's power and drop count the partitions as their
Liberty views give them, so ST1's 1.54% leaves out the partitions' own current. Scaled from A0's top
(2.24% at 415.6 mW, S9) to D0's power (108.4 mW and four partitions at 85.1 mW, 448.7 mW), the top would
read about 2.42%, and the sum with the partition's 0.29% about 2.71% of the 3% per rail. This estimate
stands until a passing partition run lets the top take its current.

Excerpt of SD1::

    FAIL  slack        35 of 36 items passed, 370 s
            fail setup/func/SS: -0.011933 ns (at least 0), u_equalizer.g_tap[0].tap_on_q[13]$_DFF_P_/QN to
            u_equalizer.on_rr_q[25]$_DFF_P_/D; 216 of 18963 endpoints miss, by 0.5916 ns in all
    PASS  ir           2 of 2 items passed, 1465 s
    SIGNOFF FAIL str_carrier_d0 (not signed off): 27 passed; failed: slack, record

Excerpt of ST1::

    FAIL  slack        43 of 45 items passed, 73 s
            fail setup/func/SS: -0.013721 ns (at least 0), dec_credit[3] to u_link.credit_q[3]$_SDFF_PP0_/D;
            4 of 5030 endpoints miss, by 0.04878 ns in all
            fail min_period/func/SS: -0.012429 ns (at least 0), u_carrier0/clk; 4 of 4 endpoints miss
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL str_top_d0 (not signed off): 27 passed; failed: slack, levels, record

Flat timing
-----------

Flat timing of both levels (``make flat-timing clock-skew FLAT_REVISION=d0``), FT1 on the flow's
extraction and FD1 on sign-off's (``FLAT_FROM=signoff``), 566,491 leaf cells:

=================  ================================  ================================
mode and corner    FT1 setup / hold                  FD1 setup / hold
=================  ================================  ================================
func SS            -18.62 ps (3,201 endpoints) /     -19.52 ps (919 endpoints, TNS
                   +3.85 ps                          -2,695.8 ps) / +4.03 ps
func FF            +91.04 ps / +0.08 ps              +90.90 ps / -0.39 ps (1 endpoint)
shift SS           +3,962 ps / +3.85 ps              +3,969 ps / +4.03 ps
shift FF           +4,459 ps / +0.08 ps              +4,452 ps / -0.39 ps (1 endpoint)
=================  ================================  ================================

Inside the partitions the miss is the partition's own. At the top it is the decoder credit inputs (-18.26
ps in FT1, 266 endpoints from ports, TNS -66.45 ps), the case that the D0 review names: the budget counts
from the mean arrival, and the credit registers' clock, early by up to 16 ps against that mean, loses the
derate on the clock path that it does not share with it. FD1's one hold miss is a top register to an
output port at FF, 0.39 ps. The IR sum (``make ir-sum``) read 1.834% VDD and 1.073% VSS on SD1 and ST1, low
for the reason above.

Clock trees
-----------

=================================================  =========================  =========================  =========================
figure, SS                                         A0                         D0, DR1                    D0, CK2
=================================================  =========================  =========================  =========================
partition registers from the partition's clock     264.1 ps (248.8 to         272.2 ps (263.9 to         228.8 ps (218.5 to
pin, mean (min to max), flow extraction (CK1)      285.8)                     299.6)                     248.6)
all registers of both levels from the top's        454.9 ps, REL3             466.8 ps (448.9 to         423.9 ps (409.2 to
``clk`` pin, with the port's driver, mean                                     493.8), skew 44.9 ps, FT1  446.3), skew 37.1 ps, FT2
port registers, furthest from their mean           26.7 ps of 35.5 (REL3)     23.5 ps of 33.3 (FT1)      12.4 ps of 33.3 (FT2)
=================================================  =========================  =========================  =========================

D0 keeps A0's clock structure: the partition's tree from the middle of its south edge and the top's
straight trunk up the column of partition clock pins. In DR1 the partition's own insertion grew by 8 ps
with the larger netlist, and the total by 12 ps.

The tree builder, left to choose its buffers, built the partition's tree of RVT cells (634 of A0's 636
tree buffers and 538 of DR1's 540, all but the two SRAM clock buffers), although the flops, clock gates
and the top's trunk are LVT. Trial CK2 gave it a list of LVT buffers (``CTS_BUF_LIST`` in ``flow/str_carrier_d0/config.mk``) from
DP1's placement at 8 threads:

=======================================  ====================  ====================
figure, flow's reports                   DR1                   CK2
=======================================  ====================  ====================
setup WNS / TNS after the tree, SS       -13.8 / -1,579.3 ps   +1.8 ps / 0
setup WNS / TNS routed, SS               -18.7 / -3,467.5 ps   -9.9 / -299.7 ps
hold WNS routed, FF                      +6.0 ps               +6.5 ps
SLVT share routed                        15.0%                 18.3%
cells routed                             138,354               136,478
router violations                        0                     0
=======================================  ====================  ====================

The insertion fell by 43 ps and the routed miss by half, at 3 points more SLVT, so D0 takes CK2's tree.
The same list for the trees below the top's taps (CK3, which needed ``flow/str_top/clock_trunk.tcl`` to
pass the list on) made the top's registers earlier against the partitions, and the balancing delay cells
then left the credit inputs at -30.3 ps against -13.1 ps with the top's own choice, so the top keeps it.

Second pass
-----------

``doc/pictures/str_carrier_d0.png`` and ``str_top_d0.png`` are the routed layouts of this pass (DR2 and TR3),
drawn by ``make str_carrier_d0-picture`` and ``str_top_d0-picture`` and reduced as ``make doc-pictures``
reduces A0's.

DR2 is CK2 rebuilt in the development build from the committed configuration (the same DEF byte for byte),
with the partition's views written again on sign-off's extraction of it. The top was then synthesized,
placed and routed again on those views (TS2, TP2, TR3): 5,003 synthesized cells, placed WNS +38.7 ps with
9,946 cells, routed -13.1 ps at ``u_link.credit_q[3]`` and hold +5.0 ps at FF, 11,427 cells, no router
violation.

Flat timing on the flow's extraction (FT2) then read:

=================  ==========================================  ==========================================
mode and corner    setup                                       hold
=================  ==========================================  ==========================================
func SS            -9.95 ps, 466 endpoints, TNS -1,221.4 ps    +10.36 ps
func FF            +88.25 ps                                   -5.77 ps, 39 endpoints (top to output
                                                               ports)
shift SS           +3,946 ps                                   +10.36 ps
shift FF           +4,440 ps                                   -7.24 ps, 41 endpoints
=================  ==========================================  ==========================================

The credit inputs improved from -18.26 to -7.51 ps. The mean ``clk`` arrival fell from 466.8 to 423.9 ps at
SS, and the port registers lie within 12.4 ps of it at SS and 17.6 ps at FF (window 33.3 ps). The new hold
misses are at the top's output ports at FF. There the top's registers sit 4 to 14 ps ahead of the
partitions' (246.5 ps against 250.0 to 260.1 ps), while at SS they sit level with them (425.2 against 417.3
to 434.1 ps). The partition's tree is now LVT and the trees below the top's taps are still mostly RVT, and
the two thresholds scale differently from SS to FF. The top's balancing aims at the views' insertion with
A0's offset of 35 ps at one corner, so the mismatch lands at the other. This is open for closure: an LVT
tree at the top with its offset set again for D0's partition, or hold buffers at the output ports.

Second sign-off
---------------

SD2 and ST2 signed off DR2 and TR3 with the outline goals in place.

=====================  ==========================================  ==========================================
item                   SD2, ``str_carrier_d0``                     ST2, ``str_top_d0``
=====================  ==========================================  ==========================================
setup, func SS         -4.15 ps, 16 of 18,963 endpoints, 25.6 ps   -6.0 ps at ``dec_credit[3]`` to
                       in all, failed                              ``u_link.credit_q[3]``, 1 endpoint, and
                                                                   the partition view's minimum period
                                                                   -4.2 ps, failed
hold, func FF          +7.1 ps                                     +3.3 ps
port register skew     7.8 ps of 33.3                              5.5 ps of 33.3 (``clk``)
mean ``clk`` arrival   218.0 ps at SS                              429.7 ps at SS
IR drop                0.260% VDD, 0.339% VSS of 0.4%              1.504% VDD, 0.725% VSS of 2.6%, without
                                                                   the partitions' own current
power at TT            85.7 mW                                     108.3 mW (top and merge buffers)
die-area goals         passed                                      passed
levels, record         record failed                               both failed, as in ST1
time and memory        1,752 s, 24.5 GB                            2,557 s, 15.2 GB
=====================  ==========================================  ==========================================

Every other check passed at both levels, as in SD1 and ST1. The partition's misses are on the LMS step to
the equalizer's tap registers and on the interpolators, a few ps each, which a timing ECO on the routed
partition can take. The top's is the one credit input whose pin lies furthest from its register.

Flat timing on sign-off's extraction of SD2 and ST2 (FD2):

=================  ==========================================  ==========================================
mode and corner    setup                                       hold
=================  ==========================================  ==========================================
func SS            -4.24 ps, 65 endpoints, TNS -109.1 ps        +17.85 ps
func FF            +91.96 ps                                   -0.11 ps, 1 endpoint (top to output port)
shift SS           +4,017 ps                                   +17.85 ps
shift FF           +4,451 ps                                   -5.22 ps, 3 endpoints (top to output ports)
=================  ==========================================  ==========================================

The credit inputs read -0.14 ps here. The mean ``clk`` arrival over both levels is 422.4 ps at SS and
254.3 ps at FF, and every port register lies within 21.7 ps of it (window 33.3 ps). The IR sum read 1.764%
VDD and 1.064% VSS, low for the reason given under the first sign-off, and about 2.7% with the estimated
top.

The SRAM risk figures (SR5, ``make sram-risk FLAT_FROM=signoff FLAT_REVISION=d0``, the SRAMs' delays scaled
by 1.45 at SS and 0.75 at FF) found no negative slack. The closest setup is +26.7 ps, from the elastic
buffer's odd SRAM to its window register in each partition, against +100.2 ps in A0 to C0, and the closest
hold +25.0 ps into the partition SRAMs. The margin on that read path is what the D0 review's finding D9
asks about, and it is open for closure.

RTL freeze
----------

D0's RTL is frozen at C0's, since no placed timing at 666 ps named a path that the RTL must change. The
outlines are held as goals in both D0 sign-off configurations:

==================  ==================  ==============  ==================  ============  =============
level               die (um)            die area (um2)  synthesized cells   placed cells  placed WNS
==================  ==================  ==============  ==================  ============  =============
``str_carrier_d0``  238.788 x 97.200    23,210.2        95,737 (DS1)        133,953       -1.3 ps (DP1)
``str_top_d0``      301.968 x 436.320   131,754.7       5,003 (TS2)         9,946         +38.7 ps (TP2)
==================  ==================  ==============  ==================  ============  =============

Routed, on the flow's extraction, the partition reads -9.9 ps of setup at SS and +6.5 ps of hold at FF
(DR2), and the top -13.1 and +5.0 ps (TR3). Sign-off reads -4.15 and +7.1 ps (SD2), and -6.0 and +3.3 ps
(ST2).

Open for closure
----------------

- Setup at SS: 16 partition endpoints (SD2, -4.15 ps) and the credit input ``dec_credit[3]`` at the top
  (ST2, -6.0 ps); flat timing -4.24 ps over 65 endpoints (FD2).
- Hold at FF at the top's output ports in flat timing: -0.11 ps in ``func`` and -5.22 ps in ``shift`` on
  sign-off's extraction (FD2), -5.77 and -7.24 ps on the flow's (FT2). The top's trees, mostly RVT, and the
  partition's LVT tree scale differently from SS to FF.
- The top's level check and its IR drop need a passing partition run. Until then the top's drop leaves out
  the partitions' own current (about 2.4% estimated against 2.6%).
- ``signoff.csv`` has no D0 rows, so the record check fails at both levels until each signs off.
- The SRAM risk margin on the elastic buffer's read path, +26.7 ps (SR5).
- CI builds the D0 partition at 8 threads, as its first full pass was built, and every other layout at 6.
- A0's partition configuration says that its clock buffers are LVT, which the tree builder did not follow
  (it took RVT). A0 is frozen, so the comment stays, and D0 names its buffers.
