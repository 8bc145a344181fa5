SRAM timing against the kit's corner spread
===========================================

The register file macros, ``fakeregfile_64x64`` in each partition and ``fakeregfile_128x64`` at the top,
have one timing view, at 0.7 V and 25 C. The constraints derate their delays by 10%, and sign-off times
their setup and hold checks at the typical values at SS and at FF, so every figure on a macro path is an
estimate. We timed the flat block once more with the macros' delays and checks scaled as the kit's own
cells spread from TT to SS and FF, to see how far a real slow or fast view could differ before a macro path
fails. These are risk figures, not sign-off targets.

Each macro's view has flat tables: 218 ps from the clock to ``rdata_out``, and 50 ps of setup and 50 ps of
hold on every input, the same in both sizes.

Factors
-------

The recorded clock insertion delays give a first estimate, and a few of the kit's cells at the three
corners check it (run K1). K1 timed, in openroad with each corner's NLDM Liberty from the platform, a
BUFx2 of each threshold driven by an LVT BUFx2 from a 20 ps input transition into 2 fF, and an SDFHx1
(the design's most common flop) with 20 ps on its clock. Buffer delays are the mean of rise and fall.

===================================================  ==========================  =======  =======  =====
item                                                 SS / TT / FF                SS/TT    FF/TT    run
===================================================  ==========================  =======  =======  =====
partition mean register arrival                      266.2 / 190.0 / 146.9 ps    1.40     0.77     S7
top mean ``clk`` arrival                             452.0 / 332.7 / 264.0 ps    1.36     0.79     S9
top mean ``reg_clk`` arrival                         149.2 / 104.8 / 79.7 ps     1.42     0.76     S9
BUFx2, LVT                                           25.5 / 17.7 / 13.2 ps       1.44     0.75     K1
BUFx2, RVT                                           32.8 / 21.9 / 15.7 ps       1.50     0.72     K1
BUFx2, SLVT                                          21.2 / 15.1 / 11.7 ps       1.40     0.78     K1
BUFx2, SRAM threshold                                42.8 / 27.3 / 18.8 ps       1.57     0.69     K1
SDFHx1 LVT, clock to QN                              61.2 / 42.9 / 32.1 ps       1.43     0.75     K1
SDFHx1 LVT, setup                                    26.5 / 17.8 / 14.6 ps       1.49     0.82     K1
===================================================  ==========================  =======  =======  =====

The SDFHx1's hold time (1.8, 0.4 and 2.7 ps) is too small to scale from.

We chose 1.45 on the late side at SS and 0.75 on the early side at FF. The insertion delays understate the
spread of the transistors, because part of them is wire, and both extractions use one RC set for every
corner (the flow's ``6_final.spef`` serves both corners, and sign-off's ``SS.spef`` and ``FF.spef`` are the
same file). A macro's read and write paths are mostly periphery logic, so the LVT cells, which hold every
flop and clock buffer, set the factors, rounded outward: 1.43 to 1.49 at SS and 0.75 at FF. The RVT and
SRAM-threshold cells spread further, and the margins below are large enough to cover them.

================================  ==========  =========================  ==========================
macro arc                         typical     constraints (sign-off)     this estimate
================================  ==========  =========================  ==========================
clock to ``rdata_out``            218 ps      239.8 ps SS, 196.2 ps FF   316.1 ps SS, 163.5 ps FF
setup                             50 ps       50 ps                      72.5 ps at SS
hold                              50 ps       50 ps                      37.5 ps at FF
================================  ==========  =========================  ==========================

The hold check scales down with the delays at FF, which makes the estimate lighter than the typical
50 ps that sign-off keeps. A real FF view need not shrink its hold requirement, so the hold margins into
the macros are given both ways below.

Runs
----

``make sram-risk`` as committed with this record, in ``func`` and ``shift``, one session of the timer at a
time with 4 threads, each on the whole flat block (481,733 leaf cells in A0, 487,181 in B0):

- SR1: A0 layouts of S7 and S9 (DEFs byte for byte REL3's), the flow's extraction.
- SR2: B0 layouts of S11 and S13 (``FLAT_REVISION=b0``), the flow's extraction.
- SR3: A0 layouts as SR1, sign-off's extraction (``FLAT_FROM=signoff``, from a sign-off run of the same
  DEFs).

Each session took 11 to 17 s of wall time and at most 2.2 GB, measured with ``/usr/bin/time``. B0 was not
timed on sign-off's extraction, which had not been written for the B0 levels.

Results
-------

Worst slack in ``func`` (ps). Setup is at SS with the late factor, hold at FF with the early factor.

================================  ========  ========  ========
group                             SR1 A0    SR2 B0    SR3 A0
================================  ========  ========  ========
setup into partition macros       +155.53   +154.96   +160.96
setup out of partition macros     +98.58    +98.59    +100.15
setup into top macros             +167.71   +167.71   +174.70
setup out of top macros           +260.68   +260.68   +265.36
hold into partition macros        +25.49    +23.46    +24.15
hold out of partition macros      +176.95   +171.96   +176.92
hold into top macros              +30.35    +25.35    +29.45
hold out of top macros            +87.15    +82.15    +86.15
================================  ========  ========  ========

In ``shift`` every setup slack is above 9,389 ps, and the hold figures equal those of ``func`` in each run.
No slack is negative. The worst paths of SR2:

- setup into the partition macros: ``u_elastic.window_count[0]`` to ``u_elastic.u_ram_even.u_mem/ren_in``
- setup out of them: ``u_elastic.u_ram_odd.u_mem/rdata_out[20]`` to ``u_elastic.window[0][20]``
- setup into the top macros: ``u_merge3.fill_q[9]`` to ``u_merge3.u_ram_high.u_mem/wen_in``
- setup out of them: ``u_merge3.u_ram_low.u_mem/rdata_out[57]`` to ``u_merge3.beat_data[57]``
- hold into the partition macros: ``u_elastic.fetch_slot[3]`` to ``u_elastic.u_ram_even.u_mem/raddr_in[2]``
- hold out of them: ``u_elastic.u_ram_even.u_mem/rdata_out[12]`` to ``u_elastic.window[0][12]``
- hold into the top macros: ``u_merge0.hold_q[10]`` to ``u_merge0.u_ram_low.u_mem/wdata_in[10]``
- hold out of them: ``u_merge3.u_ram_high.u_mem/rdata_out[38]`` to ``u_merge3.beat_data[102]``

How far a real view may differ
------------------------------

Each slack moves one for one with the macro arc on its path, so the arc at which it reaches zero follows
from SR2's figures:

================================  ==================================  ====================
group                             arc at zero slack                   over typical
================================  ==================================  ====================
setup out of partition macros     clock to output up to 414.7 ps      1.90
setup out of top macros           clock to output up to 576.8 ps      2.65
setup into partition macros       setup up to 227.5 ps                4.55
setup into top macros             setup up to 240.2 ps                4.80
hold into partition macros        hold up to 61.0 ps                  1.22
hold into top macros              hold up to 62.9 ps                  1.26
hold out of top macros            clock to output down to 81.35 ps    0.37
hold out of partition macros      any clock to output                 
================================  ==================================  ====================

The read of the input buffer into its window registers is the closest setup path: a real SS view keeps
positive slack up to 1.90 times the typical clock-to-output, against 1.45 for the LVT cells and 1.57 for
the SRAM-threshold cells. At FF the closest are the writes into the macros. If the hold requirement stays
at its typical 50 ps, hold into the partition macros keeps +10.96 ps and into the top macros +12.85 ps
in B0. A real FF view with more than about 61 ps of hold would need hold repair on those inputs.

Release run
-----------

REL4 ran ``make sram-risk`` on sign-off's extraction of both revisions as part of ``make signoff``. A0 gave
SR3's figures to the last digit. B0 gave setup +160.40 ps into the partition macros, +100.15 ps out of them,
+174.70 ps into the top macros and +265.36 ps out of them, and hold +22.17, +171.94, +24.45 and +81.15 ps
in the same order. With the typical 50 ps of hold kept, B0 holds +9.67 ps into the partition macros and
+11.95 ps into the top macros on sign-off's extraction.
