Revision B0 closure
===================

B0 raises hold uncertainty from 5 to 10 ps and cuts max transition on data nets from 150 to 100 ps. It is a
timing ECO on the closed A0 layouts (S7, S9), scripted in ``flow/common/eco.tcl`` and run by
``make flow-b0``: the partition first, then the top with the B0 partition's views. The clock tree, the SRAMs,
the partitions and the port registers are held, only new and resized cells may move, and the touched nets
are routed again incrementally before fill and GDS.

Partition
---------

The ECO on S7's partition (E2) added 1,359 cells, resized 44 and moved 17 of A0's instances, and routed
clean. Sign-off passed on it at the first full run with ``--record`` (S11): setup +12.9 ps at SS, hold
+4.2 ps at FF, no transition over 100 ps, and the frozen table against A0 held ports, logic, clock tree,
pins and outline. Of 118,900 placed cells 17 moved (0.0143%). The rerun of the stage after the script
gained its top-only steps gave the same database byte for byte. Counted over A0's instances, as release
1.0.1 counts the moved share everywhere (fill, decap, tap cells and macros aside), that is 17 of 117,541
(0.0145%), and none of the top's 11,553.

Top
---

The ECO on S9's top with E2's views (E3), with the same general repair as the partition, read hold +6.3 ps
and no transition miss in its own timing. Sign-off timing on that layout (T4, every check but drc, levels
and the source checks) found two misses:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst u_merge3.beat_data[103]$_DFF_P_/D 0.2157 ns (at most 0.1),
        hold8973/Y 0.215 ns (at most 0.1)
   fail hold/func/FF: -0.001281 ns (at least 0), dec_credit[0] to u_link.credit_q[0]$_SDFF_PP0_/D;
        2 of 4955 endpoints miss, by 0.001523 ns in all

and the own metric then read the top's hold buffers at 10.37% of its cell area, over the 7% cap:

.. code-block:: text

   MISS: 2556 hold buffers, 166.1 of 1601.4 um2 of cell area (10.37%), limit under 7%

Hold buffers. The general hold repair added about 1,400 hold buffers to the top, although A0's extracted
layout timed with B0's constraints has only 9 endpoints under the 3 ps margin (-1.5 ps at worst). The
repair buffers far more pins than fail, in the global-route estimate and on the extraction alike (1,035
buffers on the extraction in a trial). A first answer, stepping A0's hold buffers to slower ones before the
repair, found only 3 steps to make, since the endpoints under the margin have no hold buffer of their own.
The top's ECO now mends hold endpoint by endpoint on the extracted layout: a hold buffer on the path steps
to the next slower one (HB1xp67 to HB4xp67, 0.015 um2 for about 9 ps at FF), and where none is left an
HB1xp67 goes in at the endpoint and steps up the same way, while setup through it keeps its margin. The top
had no transition over 100 ps on A0 (BP11) and meets setup as A0 does, so it takes no other repair. The
partition keeps the general repair, on which it signed off with 2.67% hold buffers.

Transition. The HB1xp67 at a merge SRAM's read data that broke the limit came from the general repair,
which had placed it 60 um from the register it delays after the transition repair had run. The general
repair now repeats the transition repair when the hold repair leaves a pin over the limit. The top no
longer takes that repair.

Credit inputs. At FF sign-off counts the input budget from ``u_regs.beats_q[111]`` (245.9 ps early), while
the ECO's session, with both corners loaded, picks a register whose early arrival is 254.9 ps. So the ECO
read +8.4 ps where sign-off read -1.3 ps, and its 3 ps hold margin could not cover it. The credit inputs also
carry the narrowest setup window of the block. We measured, in the ECO's timing of ``u_link.credit_q[0]``
on E3, what each way of adding delay costs (setup counted against the specification's budget, without the
flow's 35 ps port margin):

=====================================================  ===========  ============
change on the credit path                              hold FF      setup SS
=====================================================  ===========  ============
as E3 left it (``port_hold8053`` HB2xp67, RVT)         +8.4 ps      +27.4 ps
BUFx2 RVT added before the register                    +20 ps       -5.3 ps
three or four threshold steps before it                +13 to 15    about +3
``port_hold8053`` as HB3xp67 LVT                       +12.7 ps     +22.9 ps
``port_hold8053`` as HB4xp67 SLVT                      +17.3 ps     +18.7 ps
=====================================================  ===========  ============

The ECO now sizes the delay cell nearest each credit register (A0's BUFx2 from the step after routing) to
the hold buffer that reaches 13 ps of hold in its own timing with the most setup slack, and holds it there.
All four took the HB2xp67 SLVT (+15.3 to +16.3 ps there).

Result (E4, ``make flow-b0`` at 1e821f0): 4 hold buffers added, 9 cells resized, no instance moved, hold
buffers 5.44% and SLVT 12.55% of the top's cells. Sign-off timing on it read setup +17.2 ps at SS and hold
+2.1 ps at FF (T5), and the full sign-off passed (S12).

Scan chain ends. Flat timing on S11 and S12 (F7a) then failed in shift mode at FF:

.. code-block:: text

   FIGURE hold_wns_shift_fast_ps -0.68
   MISS: hold: worst slack -0.68 ps, 1 failing endpoints, TNS -0.68 ps
     hold  top          to port             173 endpoints, worst     -0.68 ps, TNS       -0.68 ps

The path runs from ``u_merge3.hold_q[18]`` to ``scan_out[67]``, the end of one of the top's own chains.
The functional constraints put no hold check on scan outputs, so no repair sees it, and flat timing counts
the output's budget from a partition register (the mean of both levels), a few ps later than the top's own
reference that sign-off takes. The scan outputs have the whole shift period for setup. The ECO now puts a
BUFx2 at the pin of each of the top's eight chain ends (an HB1xp67 there broke the 100 ps limit on the 5 fF
load, at 122 ps).

Final (E5, ``make flow-b0`` at da46384): 12 cells added (the eight chain-end buffers and four hold
buffers), 9 resized, no instance moved. Flat timing on a scratch sign-off extraction of it read hold
+2.16 ps at FF in shift. The full sign-off is S13 and flat timing F7 (``README.rst``).

Not covered
-----------

The credit inputs' hold target of 13 ps rests on the gap between the ECO's reference register and
sign-off's, measured on this layout. A later ECO that moves the top's clock arrivals needs the gap measured
again. The top's targeted repair reads hold at a 3 ps margin on the router's extraction, and sign-off's
worst hold after it is +2.1 ps, so the two extractions and reference registers differ by about 1 ps there.
Why the general hold repair buffers so many more pins than fail was not followed further.
