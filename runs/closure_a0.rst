Closure of revision A0
======================

The first full pass (``first_full_pass.rst``) left static IR drop over its share at both levels, hold at
FF on the decoder credit inputs at the top, and flat timing short at the same inputs. This record follows
those classes to the closed layouts of revision A0. Runs are named as in ``README.rst``.

Partition power grid
--------------------

Run S2 read 0.571% on VDD. The drop model of sign-off feeds the partition at its M6 pins and puts each
cell's workload current on its rails. We split the partition's 3.5 mV over the segments of the path
(``doc/plan.rst``, Power grid budget). At 5.4 um between M5 straps and between M6 straps the vias from M5
to M6 alone took about 0.9 mV at the average current density, and the SRAMs fed their current out of the
east end of their thin M4 pins into two 0.12 um straps.

* M5 at 2.7 um with M6 left at 5.4 um (run S5, layout of f98cfde with that change) read 0.546%: the
  logic fell to about 1.6 mV, but the odd input SRAM still read 3.82 mV.
* M6 at 2.7 um as well, the macro grid's straps at 0.312 um, and the SRAM clock buffers placed over an M5
  strap instead of at the end of a row (6f6709b) read 0.27% on VDD and 0.31% on VSS (run S6).

The M6 pins at 2.7 um take 28% of the M6 tracks, against 14%. Global routing then used 49.8% of M6, and
the route was clean. The partition's threshold recovery now goes on until setup slack reaches its floor
(a384d86). SLVT came to 18.7% of the cells, against 22.0%, for the same setup slack.

==============================  ==============  ==============  ==============
partition                       S2              S6              S7
==============================  ==============  ==============  ==============
M5 / M6 strap pitch             5.4 / 5.4 um    2.7 / 2.7 um    2.7 / 2.7 um
IR drop VDD / VSS               0.571 / 0.570%  0.27 / 0.31%    0.27 / 0.31%
setup at SS, hold at FF         +17.9, +7.7 ps  passed          +14.7, +5.3 ps
SLVT share, hold buffers        22.0%, 1.84%    22.0%           18.6%, 2.06%
power, leakage at TT            78.0 mW         not recorded    78.6, 0.53 mW
verdict                         FAIL (ir)       stopped         PASS
==============================  ==============  ==============  ==============

Excerpt of S7::

    PASS  lvs          7 of 7 items passed, 374 s
    PASS  slack        36 of 36 items passed, 610 s
    PASS  routing      6 of 6 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 2051 s
    PASS  ir           2 of 2 items passed, 2318 s
    PASS  mutants      2 of 2 items passed, 2423 s
    SIGNOFF PASS str_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top power grid
--------------

An IR-only run of the top (I1, the S4 grid on the partition of S5) had no partition power to read, since
the partition's own run had not ended, and still read 2.67% at the merge buffers (18.7 mV at
``u_merge2.u_ram_high.u_mem``). Their M4 supply pins met only the core's M5 straps, two a macro, so all of a
macro's 5.7 mA went up one strap. With the partitions at their 78 mW, the worst drop was over the middle of
each partition, where sign-off feeds a partition's current into the middle of each of its M6 pins. The top
now has a macro grid of 0.312 um M5 straps at 1.08 um over each merge buffer, the strips' M5 to M7 at 2.7
um, M7 at 2.7 um over the partitions, and with the partition's 36 pins a rail each pin carries half the
current. Run S9 reads 2.24% on VDD (15.7 mV, over the middle of the partitions, where sign-off feeds their
pins) and 1.34% on VSS, with each partition at its own run's 78.6 mW. With the partition's 0.27% and
0.31% the rails come to 2.51% and 1.65% of the 3%. ``doc/pictures/str_top_drop.png`` shows the VDD map.

Reset removal in shift
----------------------

The first top slack run on the new grid (T2, layout of 67fa1ed before its constraint change) failed removal
in the shift mode on ``rst_n`` into ``u_core_reset_sync`` by 67.8 ps at SS. Shift times the resets as data
of their clocks, since the synchronizer bypass takes them to every flop, but the layout flow read the
functional constraints, in which both resets carry no hold check, and so never repaired it. The flow now
times their removal as shift does (67fa1ed). T3 on that layout passed every slack item (setup +19.2 ps,
hold +4.5 ps).

Flat timing and the credit inputs
---------------------------------

Flat timing takes the port budgets from the mean clock arrival of both levels' registers, and the register
nearest that mean is a partition register. It shares only the clock root with the top's link registers,
so a port path earns up to 35 ps less pessimism removal than against a top register, which is what the
top's own sign-off uses.

* F2 (layouts of S6 and 67fa1ed) missed setup by 13.1 ps at ``dec_ready``, whose launch register shares
  most of its clock path with the top's reference register. The flow now keeps 35 ps more setup at the
  decoder link and sample ports (4228efd). F3 on the layouts of S7 and that commit met setup (+8.2 ps at
  SS) and missed hold at FF by 6.7 ps on the four credit inputs.
* F4: 15 ps more hold at the credit inputs in the flow's constraints. Repair declined the buffers because
  they took setup slack under the margin at the estimates of the tree stage, and flat hold stayed at
  -7.7 ps.
* F5: the same hold target, with a repair after global route that may give setup back. Flat hold passed
  (+5.7 ps) but setup missed by 14.7 ps at the same inputs, and the top's own setup by 10.4 ps. At these
  inputs each delay cell that adds 8 to 11 ps of hold at FF takes about 25 ps of setup at SS, and the
  flat reference loses pessimism removal on both sides.

The top's own sign-off of the layout of 4228efd (S8) failed hold at FF on the same inputs by 4.9 ps. The
flow's own report read +4.6 ps there, and the session of the route step, with both corners loaded,
read -7.5 ps. A step after detailed routing (``flow/str_top/route_hold.tcl``) now puts delay cells at the
credit registers' data pins until their hold slack in that session reaches the flow's 3 ps margin, and
repairs the route incrementally. The results on the closed layouts are in runs S9 and F6.

S8 also failed LVS: the top's GDS held every library cell twice inside the partition, since the merge reads
the cell library for the top and again inside the partition's GDS and adds the second copy of each cell's
shapes to the first. The finish now draws each cell that the partition's GDS holds exactly as there
(``flow/common/gds_unique.py``). The first run on the closed top, stopped once LVS had failed, then found
10,560 M4 shapes of the merge buffers' M4 to M5 vias missing from the GDS. Both levels generate a via of the
same name whose M4 enclosures differ (0.072 um at the partition's SRAM pins, 0.096 um at the merge
buffers'), and the redraw had given the top's instances the partition's via. The top's instances now take
a copy of their own under a new name (db48d49), and S9's LVS passed.

Result
------

==============================  ====================  ====================
figure                          partition (S7)        top (S9)
==============================  ====================  ====================
verdict                         SIGNOFF PASS          SIGNOFF PASS
setup at SS, hold at FF         +14.7, +5.3 ps        +19.1, +2.3 ps
IR drop VDD / VSS               0.27 / 0.31%          2.24 / 1.34%
clock latency (sign-off)        266.2 ps              452.0 ps
SLVT share, hold buffers        18.6%, 2.06%          12.5%, 5.40%
power, leakage at TT            78.6, 0.53 mW         415.6, 1.06 mW
==============================  ====================  ====================

Across the levels (F6, ``make flat-timing clock-skew ir-sum``): setup +8.2 ps at SS and hold +3.1 ps at FF in
both modes, every ``clk`` port register within 26.5 ps of the mean of both levels' registers, and the drop
adds to 2.509% on VDD and 1.647% on VSS against 3%. F6 read the layout flow's extraction; on sign-off's
extraction the release run REL3 gives setup +14.2 ps and hold +2.3 ps, with the port registers within 26.7 ps.
Excerpt of S9::

    PASS  slack        45 of 45 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 776 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS str_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
