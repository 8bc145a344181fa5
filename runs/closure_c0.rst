Revision C0 closure
===================

C0 measures the tap centroid about the centre tap that ``TAP_INIT`` loads, where A0 and B0 measure it
about the middle of the span (the carrier datapath document, Tap centroid). It is a functional ECO on B0's
routed partition. The RTL, model, case and bench changes are ``eco/c0.patch``, which ``make c0-source``
applies to a copy of the frozen sources in ``build/c0/src``. ``make flow-c0`` then synthesizes the corrected
RTL, compares it with B0's routed netlist (``flow/common/eco_diff.py``), and runs the ECO stage
(``flow/common/eco_function.tcl``) on B0's routed database, followed by the usual fill, finish and GDS.
The top takes the C0 partition's views and is B0's routed top unchanged (``flow/common/eco_check.tcl``).

The change
----------

In the RTL the weight's constant goes from ``EQ_TAPS - 1`` to ``2 * (EQ_TAPS / 2)``. At 8 taps this only
clears the weight's low bit, which was 1 at every tap. The comparison found 64 of 9,858 compare points
changed, exactly the data inputs of ``u_centroid.sum[31:0]`` and ``u_centroid.centroid[31:0]``:

.. code-block:: text

   compare points            9858
   compare points changed    64
   base cells removed        469
   revised cells added       468
   pins reconnected          64
   patterns                  4096

Each revised net whose function (over 4,096 random register states and inputs, test controls low) some net
of B0 already carries is taken from B0; the rest of the revised logic is added, and the B0 gates left with
no load are removed. A buffer chain in front of a changed register input (hold buffers) is kept, and its
first input is moved to the new logic.

Metal-only change. We tried to make the change with B0's cells alone, by tying inputs of the old logic to
constants. Synthesis had folded the weight's constant low bit into the partial products of
``(power_re + power_im) * weight``, so no set of pins carries that bit's product alone. Tying every input
of the old logic that the power registers drive (127 pins), or every input that carries a bit of the
power sum (51 pins), still left 62 of the 64 points wrong in simulation. B0 also has no spare cells. The
ECO therefore changes the base layers.

Placement and repair
--------------------

The new logic lies on the path that B0 had closed with +24.4 ps at ``u_centroid.centroid[27]`` (from
``u_centroid.power_im[2]``). The trials, all on the same plan:

==========================================================  ==========  =========  ==========  ========
placement and repair of the new logic                       placed      repaired   routed      run
==========================================================  ==========  =========  ==========  ========
pulled to neighbours, whole design open to repair            -165.7     -69.0      -120.6      EC1
pulled, base held, repair on global routes                   -230.5     -120.4     (stopped)   EC2
placed in the removed cells' places, base held               -230.6     -59.5      -62.4       EC3
the same, repair at high effort                              -230.6     -69.8      -100.6      EC4
timing-driven placement of the new cells alone               -21.3      +4.3       +2.0        EC5a
the same, B0 gates that drive new loads resizable            -24.6      +4.3       +4.7        EC5b
EC5b built by ``make flow-c0`` at 6 threads                  -25.3      +3.1       +1.6        EC6
==========================================================  ==========  =========  ==========  ========

Setup in ps at SS, on placement estimates in EC1 and on global routes from EC2 on, and on the flow's
extraction once routed. EC5a and EC5b ran at 4 threads in a scratch folder.

- EC1: with the whole design open, repair buffered equalizer and LMS paths that the placement estimate
  read as late, and they came out up to 45.1 ps late once routed (``u_equalizer.on_ir_q[18]``). Every B0
  instance and every net that the edit leaves alone is now held, so repair works on the new logic alone.
- EC2 to EC4: the pull of the fixed neighbours heaps the new cells, and legalization then scatters them into
  the free sites. The worst paths carried 4 to 7 fF on single-fanout nets, against 1 to 2 fF in B0, and a
  B0 inverter (INVx1) that now drove 18 new loads (216 ps of slew). Neither placing the cells in the
  removed cells' places nor a harder repair closed it, and repair rounds after routing gained nothing.
- EC5: ``global_placement -incremental -timing_driven`` with every other instance fixed placed the new logic
  as the full flow would, and took the miss from -230 ps to -21 ps before repair. Letting the B0 gates that
  drive the new logic be resized gained the last 3 ps.

ECO report (EC6, ``build/str_carrier_c0/reports/eco.txt``):

.. code-block:: text

   instances before             118900
   instances moved              0
   moved share (%)              0.000
   cells removed                469
   cells added                  722
     of the revised logic       342
     by repair                  380
   cells resized                0
   thresholds swapped           0
   pins moved                   64
   nets routed again            936
   setup wns (ps)               1.6
   hold wns (ps)                4.5

The repair rebuilt some of the 468 planned cells, so 342 of them remain, and it added 380 buffers and
gates. No B0 instance moved or changed its cell. The router's report has no violation.

Layers
------

``tests/layout/layer_diff.py`` compares B0's and C0's partition GDS layer by layer (LD1, 10 minutes): 20
of the 37 layers differ, the base layers (gate cut, active, local interconnect, threshold implants) where
cells were removed and added and fill was placed again, and every routing layer from M1 to M6 with its
vias. M7 and above, which the partition does not use, are unchanged.

.. code-block:: text

   layer                     area before (um2)  area after (um2)  XOR area (um2)
   11/0 Active drawing                7018.695          7024.407          24.940
   19/0 M1 drawing                    5577.111          5581.377          22.146
   20/0 M2 drawing                    4530.013          4535.705          16.697
   30/0 M3 drawing                    3546.263          3552.798          18.071
   40/0 M4 drawing                    3897.044          3902.006          15.844
   50/0 M5 drawing                    5332.449          5334.698           8.677
   60/0 M6 drawing                    7580.846          7583.831           5.005
   98/0 LVT drawing                  13329.896         13344.651          41.640
   20 of 37 layers differ

Equivalence
-----------

The final netlist of the C0 partition was proved equal to the corrected RTL (``make
str_carrier_c0-equivalence``, 244 s), and the C0 top's to the top's RTL with the C0 partition as a box
(2 s).

Top
---

With the C0 partition's views, B0's routed top reads setup +12.1 ps and hold +3.0 ps in the functional
mode, as with B0's views, and no transition over the limit: the partition's pins and outline are B0's,
and its abstract is the same file byte for byte. The top therefore takes no ECO, and its DEF is B0's byte
for byte. Only its GDS differs, by the partition it streams in.

Sign-off
--------

Both levels give SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF (S17, S18), with B0's figures
for comparison:

==========================================  ======================  ======================
figure                                      B0 (S11, S13, F7)       C0 (S17, S18, F8)
==========================================  ======================  ======================
partition setup at SS                       +12.9 ps                +9.6 ps
partition hold at FF                        +4.2 ps                 +4.2 ps
top setup at SS                             +17.2 ps                +17.2 ps
top hold at FF                              +2.1 ps                 +2.1 ps
flat setup at SS / hold at FF               +11.8 / +2.2 ps         +7.9 / +2.2 ps
IR sum VDD / VSS                            2.516% / 1.651%         2.514% / 1.650%
partition cells placed                      118,900                 119,153
partition power at TT                       78.8 mW                 78.8 mW
SLVT share, partition                       18.43%                  18.38%
hold buffers, partition                     2.67%                   2.67%
==========================================  ======================  ======================

The partition's worst setup path is now the new centroid logic. Sign-off counts 722 cells added, 469
removed, none resized or moved, and 1,372 nets routed again (it also counts nets whose wires the router
moved). The partition's frozen table against B0 held its ports, clock tree, pins and outline. The top's
configuration has no frozen table, because its DEF is B0's and the command refuses a start equal to the
final layout (S18a); ``make frozen-check-c0`` holds it to B0's DEF byte for byte and holds the SRAMs,
partitions and port registers of both levels in place.

Sign-off's RTL check of the partition proves most points and rests 3,559 of 28,599 compare points, the
centroid's among them, on 20,000 random cycles, as its note says. The equivalence check Q1 proves the
whole final netlist against the corrected RTL.

Not done yet: the release run of release 1.1 from a clean clone, which builds all three revisions again
and signs off all six levels.
