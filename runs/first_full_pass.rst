First full pass through routing and sign-off
============================================

Both levels were taken from placement through the clock tree, global and detailed routing, GDS and the
whole sign-off, so that every open item is known. The layout flow of a level now runs from synthesis to a
merged GDS in about 12 minutes for the partition and 2 for the top at 8 threads, of which detailed routing
takes under a minute.

Partition clock tree and repair
-------------------------------

The first tree (run R1) cost about 40 ps against placement with ideal clocks: WNS went from +16.0 ps to
-19.2 ps over 2,179 endpoints, mostly the LMS-to-equalizer and equalizer-to-detector paths. The tree's
insertion delay is 280 to 300 ps at SS, and 5% derates on launch and capture branches that part early cost
about 30 ps of that, of which common-path pessimism removal gave back 10 to 17. Repair that keeps every
cell's threshold could not close it (-23.8 ps, SLVT 7.7%). Repair that may swap thresholds closed it
(+16 ps) but took SLVT to 30 to 40% of the cells, over the 25% cap. The flow now lets repair swap freely
and then moves the SLVT cells with the most slack back to LVT in rounds, undoing a round that takes the
worst slack under the 3 ps floor, until SLVT is at 22% (``flow/common/vt_recover.tcl``).

Some rounds failed with no swapped cell on the failing path. The failing path's launch clock had moved, so
the clock network's cells are left out of the rounds, and the cells of a small round that still fails are
set aside. The first version stopped at 27%; the current one reaches its aim.

The router found no access to the SRAM pins until each macro's origin was put on the M4 track pitch, and
one M4 spacing marker between the stacked macros until they stood one halo apart.

Partition sign-off
------------------

=======================  ==============================  ==============================
item                     S1 (layout of 9faeedf)          S2 (layout of ecf23a9)
=======================  ==============================  ==============================
setup, func SS           +14.2 ps                        +17.9 ps
hold, func FF            +5.4 ps                         +7.7 ps
clock slew at TT         104.2 ps at the SRAM's leaf     27.4 ps
                         (limit 60), failed
electrical               21 pins over 150 ps, failed     passed
static IR drop           1.71% VDD, 1.62% VSS, failed    0.571% VDD, 0.570% VSS, failed
router, DRC, LVS         0, passed                       0, passed
verdict                  FAIL (ir, clocks, electrical,   FAIL (ir only)
                         record)
=======================  ==============================  ==============================

S1 found the SRAM clock pins, 25 fF each, hung on a leaf of 13 flops, whose slew rose to 161 ps at SS.
Each SRAM now gets a clock buffer of its own beside its pins, fed from the net above the nearest leaf.
S1's drop stood at the odd SRAM, whose M4 supply pins met the core's M5 straps only once or twice. The
macro grid now adds M5 straps at 1.08 um over the macros. The drop fell to 0.571% and now peaks beside the
SRAM clock buffer and the odd SRAM, still over the partition's 0.5% share of the 3% per rail
(``signoff/pending``).

Other S2 figures: 117,028 placed cells, 68.9% utilization, clock latency 262.6 ps and skew 19.1 ps at SS,
port register skew 9.4 ps, power 78.0 mW at TT in the workload, SLVT 22.0% of the cells, hold buffers 1.84%
of the cell area.

Excerpt of S2::

    PASS  electrical   13 of 13 items passed, 685 s
    PASS  slack        36 of 36 items passed, 691 s
    PASS  clocks       10 of 10 items passed, 1564 s
    FAIL  ir           0 of 2 items passed, 2185 s
            fail drop/VDD: 0.571 % (at most 0.5), 4 mV at sram_clkbuf_0 (22.032, 74.79)
            fail drop/VSS: 0.56971 % (at most 0.5), 3.99 mV at u_elastic.u_ram_odd.u_mem (15.25, 33.072)
    PASS  drc          3 of 3 items passed, 2314 s
    SIGNOFF FAIL str_carrier (not signed off): 27 passed; failed: ir

Top clock tree and routing
--------------------------

The planned trunk through the east strip, with a branch along each channel, gave 565 ps of register
latency. The port budgets count from the mean register arrival and no common clock path takes the derates
back between a port and its register, so about 14% of that latency was lost on both setup and hold at the
decoder credit inputs, and hold repair added 1,400 to 2,100 buffers without converging. The trunk now runs
straight north from the clock pin up the column of partition clock pins, and the latency is 419 ps at SS.
The top's registers have trunks of their own in both strips, with taps delayed to the partitions'
insertion delay. The merge SRAMs are clocked 80 ps ahead of the registers that write them, which took the
2,000 hold buffers on their inputs to none. The merge SRAMs' pin column sat on an M5 track, where the router
left 2,800 markers. Moved 14 nm off the track, and with the core's M6 straps cut for 1 um over the pin
column, the route is clean.

Flat timing across the levels (F1, ``make flat-timing clock-skew``) first showed the top's port registers
up to 51 ps early against the mean over both levels' registers, and setup missed by 13.8 ps at the decoder
credit inputs. The view's insertion delay is the partition's shortest clock path, while its registers sit
about 35 ps later on average, so the top's registers are now aimed 35 ps later. Flat setup is then met and
every port register lies within 20.2 ps of the mean, but hold at the same credit inputs misses by 2.4 ps in
flat timing and by 2.9 ps in the top's own sign-off (S4), where the flow's own estimate reads +0.1 ps.

Top sign-off
------------

======================  =====================================================
item                    S4 (layout of 69c1be0)
======================  =====================================================
setup, func SS          +33.6 ps; shift +4.01 ns
hold                    +5.5 ps at SS; -2.9 ps at FF on four credit inputs
electrical, clocks      passed
static IR drop          3.32% VDD, 3.02% VSS (at most 2.5), failed
router, DRC, LVS        0 violations, 0 judged markers, clean
equivalence, RTL        failed in S4 on the inserted scan ports, which the
                        configuration did not list; passed once it did (E1)
======================  =====================================================

Excerpt of S4::

    FAIL  slack        43 of 45 items passed, 498 s
            fail hold/func/FF: -0.002888 ns (at least 0), dec_credit[1] to u_link.credit_q[1]$_SDFF_PP0_/D
    FAIL  ir           0 of 2 items passed, 839 s
            fail drop/VDD: 3.3189 % (at most 2.5), 23.2 mV at u_carrier3 (130.95, 60.837)
            fail drop/VSS: 3.016 % (at most 2.5), 21.1 mV at u_carrier0 (130.95, 384.453)

The verdict of S4 was ``SIGNOFF FAIL str_top (not signed off): 24 passed; failed: equiv, rtl, ir, slack,
levels``. The level check reads the partition's S2, which fails on its IR drop. ``make ir-sum`` on S2 and
S4 gives 3.890% on VDD and 3.586% on VSS over both levels, against 3%.

Excerpt of E1 (``--only equiv,rtl`` after the configuration fix)::

    PASS  equiv        6 of 6 items passed, 19 s
    PASS  rtl          6 of 6 items passed, 20 s

Open
----

- Static IR drop at both levels, 3.9% in all against 3% per rail. The top's drop is worst over the
  partitions' middles, where the M7 straps carry their current from the M9 bump points.
- Hold at FF on four decoder credit inputs at the top (-2.9 ps), and the flow's FF hold estimate, which
  reads about 3 ps better than sign-off's there.
- The top's ``reg_clk`` tree is not balanced across its two clock gates (96 ps of skew, inside its 500 ps
  window).
