Integration notes
=================

Herbertia-STR is handed over as one hard block, ``str_top``, built in ASAP7 for a 709 ps core clock. It
holds the carrier partition ``str_carrier`` placed four times (``u_carrier0`` to ``u_carrier3``), the sample
pipelines, the register port, the merge buffers with their eight 128x64 SRAMs, and the decoder link. The
chip connects to the top alone. Its signal pins lie on the west, east and south edges, its supply enters
through bumps onto its M9 mesh, and it uses every metal layer over its outline. The partition's figures are
given as well, for flat timing and for checks that look inside the block.

Release 1.2 holds four revisions. A0 is signed off (runs S7, S9 and F6); B0, a timing ECO on A0's routed
layouts for the B0 stepping's hold uncertainty and transition limit, is signed off in runs S11, S13 and F7;
C0, a functional ECO of the tap centroid on B0's routed partition, in runs S17, S18 and F8; and D0, C0's
function as a layout of its own at 666 ps, in runs SD3, ST3 and FD3. The release run REL6 rebuilt and
signed off all four from a clean clone of the release commit, as REL5 did the first three for release
1.1. Runs are named as in
``runs/README.rst``, and the last section gives the layout and command behind each one that these notes
quote. The views for integration are built by ``make handoff`` (Hand-off views below).

Main since release 1.2 holds the repaired register port, and its top of each revision is a new layout,
signed off in S28 (A0), S31 (B0), S32 (C0) and ST5 (D0) with the partitions of release 1.2 (S27, S29, S30
and SD6). Pins, widths, budgets, constraints, outlines and the partitions are unchanged; the register
port's acknowledge falls with ``reg_req``, and back-to-back accesses are about eight ``reg_clk`` cycles
apart (the interface document, Register port). The tables below that quote S9, S13, S18 or ST3 describe
release 1.2's tops, and their top-level figures (clock arrivals, slacks at the port groups, power, drop)
differ on main's tops, whose sign-off and flat timing figures are in ``runs/reset_crossing.rst``. Main's
hand-off (H5, HD3) reads back all 48 standalone constraint files with no miss, and its top views agree
with flat timing within 0.61 ps (A0 to C0) and 0.62 ps (D0).

Outline
-------

Both outlines are those of RTL freeze in the plan, and each level's sign-off configuration holds them as
goals on die area, width and height.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - core lower left (um)
   * - ``str_top``
     - 300.888 x 435.780
     - 296.784 x 431.460
     - (2.052, 2.160)
   * - ``str_carrier``
     - 237.708 x 96.660
     - 235.548 x 94.500
     - (1.080, 1.080)

The partitions stack north to south in carrier order, every one R0, with the west strip to their west and
the east strip to their east. Each carrier's two merge SRAMs stand level with its partition in one column
about 8 um inside the east core edge, R0, with the link registers between that column and the edge.
Positions below are read from the routed top of commit db48d49 (DEF SHA-256 ``cca8289a``).

.. list-table::
   :header-rows: 1

   * - carrier
     - partition origin (um)
     - merge SRAM origins, low and high (um)
   * - 0
     - (12.096, 336.960)
     - (282.110, 349.920), (282.110, 386.640)
   * - 1
     - (12.096, 228.960)
     - (282.110, 241.920), (282.110, 278.640)
   * - 2
     - (12.096, 120.960)
     - (282.110, 133.920), (282.110, 170.640)
   * - 3
     - (12.096, 12.960)
     - (282.110, 25.920), (282.110, 62.640)

This leaves 11.34 um between partitions (run M2), a west strip of 10.04 um, an east strip of 49.03 um and a
south channel of 10.80 um. Inside each partition the two 64x64 input SRAMs stand MY at (11.070, 19.152) and
(11.070, 49.152), in the S7 layout (DEF SHA-256 ``f04fd4d5``).

Signal pins
-----------

Every signal pin is a 0.084 x 0.024 um shape on the die edge, at a pitch of 0.096 um within its group. West
and east pins are on M4, south pins on M5, and the north edge has none. Within a group the pins keep the
order given, from south to north or from west to east, and every bus starts at its low bit. Centres are read
from the routed top of commit db48d49 and from the partition abstract of the S7 layout (LEF SHA-256
``bd815fa6``).

Top (``str_top``):

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - centres along the edge (um)
   * - west
     - M4
     - carrier 0: ``chn_valid[0]``, ``chn_data[0]`` to ``chn_data[47]``
     - y 392.268 to 396.876
   * - west
     - M4
     - carrier 1: ``chn_valid[1]``, ``chn_data[48]`` to ``chn_data[95]``
     - y 281.964 to 286.572
   * - west
     - M4
     - carrier 2: ``chn_valid[2]``, ``chn_data[96]`` to ``chn_data[143]``
     - y 180.012 to 184.620
   * - west
     - M4
     - carrier 3: ``chn_valid[3]``, ``chn_data[144]`` to ``chn_data[191]``
     - y 70.188 to 74.796
   * - east
     - M4
     - ``dec_ready``, ``dec_credit[3:0]``, ``dec_valid``, ``dec_carrier[1:0]``, ``dec_data[127:0]``
     - y 202.284 to 215.244
   * - south
     - M5
     - ``scan_in[c]`` and ``scan_out[c]`` alternately for chains 0 to 63, then ``scan_en``,
       ``test_mode``, ``rst_n``
     - x 6.156 to 18.636
   * - south
     - M5
     - ``clk``
     - x 150.444
   * - south
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, then ``scan_in[c]`` and ``scan_out[c]`` for chains 64 to 71
     - x 270.924 to 280.140

Each carrier's sample group is centred on its partition's sample pins, and the decoder group lies in a
region centred on the die's half height. The scan ports of the partition chains take the west half of the
south edge, because those chains come down the west strip.

Partition (``str_carrier``), in its own coordinates:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - centres along the edge (um)
   * - west
     - M4
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - y 6.732 to 91.020
   * - west
     - M4
     - ``test_mode``, ``rst_n``, ``scan_en``
     - y 32.844, 33.516, 42.924
   * - west
     - M4
     - ``smp_data[47:0]``, ``smp_valid``
     - y 55.980 to 64.044
   * - east
     - M4
     - ``sym_valid``, ``sym_data[31:0]``, ``enable``, ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``,
       ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - y 13.644 to 78.156
   * - south
     - M5
     - ``clk``
     - x 117.900

The B0 partition abstract that the flow wrote after the ECO (``build/str_carrier_b0/views``) is the same
file byte for byte (``bd815fa6``), so B0 keeps every pin and the outline.

Supply
------

The top has no supply pins on its edges. VDD and VSS enter through bumps directly above the block, on two
square lattices of 50 um pitch with 16 um pads, the VSS lattice offset by 25 um both ways from the VDD
lattice and the whole centred on the core (``flow/str_top/bumps.tcl``). On the RTL-freeze core this gives:

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - first pad centre (um)
     - last pad centre (um)
     - feed points
   * - VDD
     - 54 (6 columns x 9 rows)
     - (12.944, 17.890)
     - (262.944, 417.890)
     - 162
   * - VSS
     - 48 (6 columns x 8 rows)
     - (37.944, 42.890)
     - (287.944, 392.890)
     - 144

Under every pad three M9 straps of its rail pass, and the points where they cross the pad's centre line are
the feed points that sign-off's drop model takes as ideal sources. ``flow/str_top/power_sources.toml`` lists
them, and the floorplan stage warns when that copy no longer matches the outline. The M8 and M9 mesh is 1.6
um wide at 5.556 um (a ninth of the bump pitch) over the whole die, and M7 straps of 0.544 um at 2.7 um
carry the current down to the partitions and the strips.

Each partition has 36 supply pins a rail on M6, 0.288 um wide, running the core width (x 1.080 to 236.628)
at 2.7 um. The top's M7 straps cross them and are joined at every crossing.

Static IR drop
--------------

The 3% per rail is split between the levels, because their drops add. The partition takes 0.5% from its M6
pins, and the top 2.5% from the bump feed points. Sign-off takes the feed points as ideal sources, so the
drop in the bumps, the package and the board is not part of these figures. Both models take 3 mW for each
64x64 and 4 mW for each 128x64 SRAM, and the top takes each partition at the 78.6 mW that run S7 gives for
it at TT in the workload (78.8 mW for B0, from S11).

.. list-table::
   :header-rows: 1

   * - rail
     - partition (S7), share 0.5%
     - top (S9), share 2.5%
     - both levels (F6), limit 3%
   * - VDD
     - 0.27%
     - 2.24% (15.7 mV)
     - 2.51%
   * - VSS
     - 0.31%
     - 1.34%
     - 1.65%
   * - VDD, B0
     - 0.27% (S11)
     - 2.25% (S13)
     - 2.52% (F7)
   * - VSS, B0
     - 0.31% (S11)
     - 1.35% (S13)
     - 1.65% (F7)

The top's worst VDD drop lies over the middle of the partitions, where the model feeds each partition's
current into its pins. The SRAM figures rest on a typical-only view and are estimates.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
     - blocked to the level above
   * - ``str_carrier``
     - M2 to M6 (M1 holds cell pins and rails)
     - M1 and M2 rails, M5 and M6 straps at 2.7 um, M5 macro straps at 1.08 um, pins on M6
     - M1 to M6 over the whole outline
   * - ``str_top``
     - M2 to M7, and only M7 over the partitions
     - M1 and M2 rails, M5 to M7 straps at 2.7 um in the strips, M7 over the partitions, M8 and M9
       mesh, M5 macro straps over the merge SRAMs
     - M1 to M9 over the whole outline

M8 and M9 carry no signal. The clock trunk to the partitions runs on M7 over them, in a track kept free
between two supply straps above the partitions' clock pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge, layer, centre (um)
     - ``func``
     - ``shift``
     - reaches
   * - ``clk``
     - south, M5, x 150.444
     - 709 ps
     - 10 ns
     - partitions, sample pipelines, merge, link, core side of the register port, all 16 SRAMs
   * - ``reg_clk``
     - south, M5, x 270.924
     - 10 ns
     - 10 ns
     - the port side of the register port

The two clocks are asynchronous. Setup uncertainty is 21 ps and hold uncertainty 5 ps in A0, and every path
carries 5% OCV, with 10% on the SRAM cells. The only crossings are in the register port, each bounded to one
``clk`` period with no hold check.

From ``clk`` a trunk runs straight north up the column of partition clock pins (x 129.996 in the top), with
a buffer in every channel. The top's own registers hang on two trunks from the same root, through the east
and the west strip, with taps in each partition's band for the free-running registers, for each clock gate
and for the merge SRAMs. Their taps are delayed until the top's registers arrive, on average, 35 ps after
the partitions' view insertion delay, since the partitions' registers sit that much later than their views'
shortest clock path. The merge SRAMs are clocked 80 ps ahead of the registers that write them, because their
views ask 50 ps of hold on every input.

Recorded clock figures:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - corner
     - run
   * - partition mean register arrival (insertion delay)
     - 266.2 ps at SS, 190.0 ps at TT, 146.9 ps at FF
     - SS, TT and FF
     - S7
   * - partition register skew
     - 28.7 ps
     - not stated in the record
     - S7
   * - top mean ``clk`` arrival at its own registers
     - 452.0 ps at SS, 332.7 ps at TT, 264.0 ps at FF
     - SS, TT and FF
     - S9
   * - top mean ``reg_clk`` arrival at its own registers
     - 149.2 ps at SS, 104.8 ps at TT, 79.7 ps at FF
     - SS, TT and FF
     - S9
   * - partition register latency and skew on the previous grid
     - 262.6 ps, 19.1 ps
     - SS
     - S2
   * - top register latency, before the 35 ps offset
     - 419 ps
     - SS
     - T1
   * - mean ``clk`` arrival at the top's registers, min to max
     - 452.6 ps (439.0 to 465.6) at SS, 263.3 ps (244.9 to 283.6) at FF
     - SS and FF
     - F6
   * - mean ``clk`` arrival at all registers of both levels, with a ``BUFx2_ASAP7_75t_L`` on the port
     - 454.9 ps at SS, 263.0 ps at FF (457.0 and 263.6 ps on the flow's extraction, F6)
     - SS and FF
     - REL3
   * - insertion delay of ``clk`` from its pin, all registers of both levels, mean of early and late
     - 441.3 ps at SS (406.9 to 475.7), 256.3 ps at FF (237.4 to 275.1)
     - SS and FF
     - H2, REL4
   * - insertion delay of ``clk`` from its pin, the top's own registers
     - 438.5 ps at SS (407.0 to 469.9), 257.4 ps at FF (239.9 to 274.8)
     - SS and FF
     - H2, REL4
   * - insertion delay of ``reg_clk`` from its pin, its registers
     - 121.1 ps at SS (111.0 to 131.2), 67.8 ps at FF (62.5 to 73.1)
     - SS and FF
     - H2, REL4
   * - partition port registers, furthest from their mean
     - 15.6 ps
     - not stated in the record
     - S7
   * - port registers of both levels, furthest from their mean
     - 26.7 ps, window 35.5 ps (26.5 ps on the flow's extraction, F6)
     - SS and FF, both modes checked
     - REL3
   * - ``reg_clk`` skew across its two clock gates
     - 106 ps, window 500 ps
     - not stated in the record
     - F6

The F6 and REL3 figures are from the layouts of S7 and S9, F6 on the layout flow's extraction and REL3 on
sign-off's. The insertion delays from the pins are those of the hand-off's view check, on sign-off's
extraction with no driving cell on the clock ports, and B0's are within 0.1 ps of A0's. The driving cell
that the constraints put on ``clk`` adds 13.6 ps at SS and 6.7 ps at FF. B0 keeps the clock trees of A0: the B0 partition's arrivals (S11) are within 0.1 ps of S7's, and
the B0 top's are given under Revisions.

Where the budgets count from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port delay of either level is counted from the mean clock arrival of that clock's registers. The
constraints place it against the register whose clock pin lies nearest that mean at every corner. Sign-off of
the top takes the mean over the top's own registers, and flat timing (F6, REL3) over the registers of both
levels. Each port register must lie within 5% of the period or 30 ps of the mean, whichever is larger, which
is 35.5 ps for ``clk`` and 500 ps for ``reg_clk``.

The chip must therefore clock the registers at the far end of each port at the block's mean register
arrival, that is, its clock arrival at the ``clk`` pin plus the block's insertion delay from that pin at the
same corner: 441.3 ps at SS and 256.3 ps at FF over the registers of both levels, on sign-off's extraction
(H2, REL4). For ``reg_clk`` it is 121.1 ps at SS and 67.8 ps at FF. These figures count no driver on the
clock pins. The 454.9 and 263.0 ps that release 1.0 gave held the ``BUFx2_ASAP7_75t_L`` of the constraints
on ``clk``, which a chip that drives the pin from its own tree does not have.

Port budgets
------------

The figures are the delays left to the chip outside the block, against the mean arrival above. Every input
is assumed driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min and max
     - output delay, min and max
     - modes
   * - ``chn_valid``, ``chn_data``
     - ``clk``
     - 0, 284 ps
     -
     - ``func``
   * - ``dec_credit``
     - ``clk``
     - 0, 461 ps
     -
     - ``func``
   * - ``dec_valid``, ``dec_carrier``, ``dec_data``, ``dec_ready``
     - ``clk``
     -
     - 0, 461 ps
     - ``func``
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0, 5 ns
     -
     - both
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 0, 5 ns
     - both
   * - every port, scan ports and resets included
     - ``clk``, but ``reg_clk`` for the register port, ``reg_rst_n`` and chain 71
     - 0, 5 ns
     - 0, 5 ns
     - ``shift``

The decoder link's 461 ps leaves 227 ps after setup uncertainty for clock to output, wire and port buffer,
so there is no logic between the link registers and the pins. In ``func`` the scan ports keep only a bound
of one shift period and no hold check, and ``scan_en`` and ``test_mode`` are held at 0.

The layout flow keeps 35 ps more setup than these budgets at the sample and decoder ports, because flat
timing gets up to 35 ps less pessimism removal there than the top's own timing. This margin is internal and
asks nothing of the chip.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - clock
     - minimum length
     - assertion
     - release
   * - ``rst_n``
     - ``clk``
     - 32 ``clk`` cycles
     - asynchronous, bounded to 709 ps from the pin to every synchronizer
     - through the block's own reset synchronizer
   * - ``reg_rst_n``
     - ``reg_clk``
     - 8 ``reg_clk`` cycles (80 ns)
     - asynchronous, same bound
     - through its synchronizer, and a second one into ``clk`` for the core side of the port

Both resets are active low, and both clocks must run during either reset. What each reset does alone, and
what the ports do during and right after it, is specified in ``doc/interface.rst`` (Resets). In
``shift`` with ``test_mode`` at 1 each reset pin drives its flops directly past the synchronizer, so it is
then timed as data of its clock with the 5 ns budget.

Test
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 709 ps, ``reg_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Both controls are static within a mode. Full scan uses flops that shift from their inverted output, so a
chain inverts its data at every flop, and a chain of odd length returns its input inverted. The flops of the
reset synchronizers are the only ones outside the chains, and every clock gate takes ``scan_en`` on its scan
enable.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - where
   * - 16c to 16c + 14, carrier c
     - ``clk``
     - 589
     - through the partition of carrier c
   * - 16c + 15, carrier c
     - ``clk``
     - 580
     - through the partition of carrier c
   * - 64 to 70
     - ``clk``
     - 269
     - the top's own registers
   * - 71
     - ``reg_clk``
     - 83
     - the top's ``reg_clk`` registers

Lengths are taken from the chain listings (``results/scan_chains.tsv``) of the S7 partition layout and of
the routed top of commit db48d49. Loading every chain takes 589 shift cycles. The scan shift simulation of
both levels and of the whole block checks these lengths against the layouts (``tests/scan/README.rst``).

Registers
---------

The register map, its access rules and the configuration bus to the partitions are specified in
``doc/interface.rst`` (Register port, Top registers, Carrier registers). The map is the same in A0, B0
and C0.

Revisions
---------

B0 follows the reliability review of the B0 stepping. It is built as a timing ECO on A0's routed partition
and top (``flow/common/eco.tcl``), with the clock trees, SRAMs, partitions and port registers held in place
and cell, and the touched nets routed again. Ports, pins, outlines, logic and the register map are
unchanged, so the block drops into the same floorplan in either revision.

.. list-table::
   :header-rows: 1

   * - item
     - A0
     - B0
   * - hold uncertainty, ``clk`` and ``reg_clk``
     - 5 ps
     - 10 ps
   * - setup uncertainty
     - 21 ps
     - 21 ps
   * - max transition, set on the design so that it binds the clock trees too
     - 150 ps
     - 100 ps
   * - constraints
     - ``constraints/str_*_func.sdc``, ``*_shift.sdc``
     - ``constraints/str_*_b0.sdc``, which read A0's and change the two limits
   * - sign-off configuration
     - ``signoff/str_carrier.toml``, ``signoff/str_top.toml``
     - ``signoff/str_carrier_b0.toml``, ``signoff/str_top_b0.toml``
   * - layout
     - full flow (S7, S9)
     - ECO on the A0 databases (``flow/str_carrier_b0``, ``flow/str_top_b0``)
   * - partition ECO (E2)
     -
     - 1,359 cells added, 44 resized, none removed, 17 of A0's 117,541 instances moved (0.014%)
   * - top ECO (E5)
     -
     - 12 cells added (4 hold buffers, a BUFx2 at each of the top's 8 scan chain ends), 9 resized, none
       removed, none of A0's 11,553 instances moved
   * - hold buffers, share of cell area
     - 2.06% partition, 5.42% top
     - 2.67% partition, 5.48% top
   * - sign-off
     - S7, S9, F6
     - S11, S13, F7

The moved share counts A0's instances that lie elsewhere or are turned in B0, over all of A0's instances,
with fill, decap and tap cells and the macros left out, as sign-off counts placed cells. The macros and
partitions are held in place by a check of their own. The ECO's report, the frozen check and sign-off's
goal count the same way.

The B0 top's mean ``clk`` arrival at its own registers is 452.0 ps at SS, 332.7 ps at TT and 264.0 ps at FF,
and its ``reg_clk`` arrival 149.2, 104.8 and 79.7 ps (S13), so B0 needs the same clock arrival at the block as
A0. The four delay cells at the credit registers are hold buffers in B0 (HB2xp67, SLVT) where A0 has BUFx2,
which moves the credit inputs' hold and setup window by a few ps inside the same budgets.

From B0 to C0
~~~~~~~~~~~~~

C0 measures the tap centroid about the centre tap that ``TAP_INIT`` loads (tap ``EQ_TAPS / 2``), where A0
and B0 measure it about the middle of the span. It is a functional ECO on B0's routed partition
(``runs/closure_c0.rst``), and B0's routed top takes the C0 partition unchanged. For the integrator:

- Nothing changes at the pins. The block's ports, pin shapes, outline, supply pins, clock arrival and port
  budgets are B0's, the partition's abstract is the same file, and the top's DEF is B0's byte for byte.
  The constraints are B0's (``constraints/str_*_c0.sdc`` read B0's files).
- ``CENTROID`` of each carrier reads lower by the total tap energy, so it reads 0 where B0 reads
  0x00100000 for the reset taps (Carrier registers in ``doc/interface.rst``). With ``centroid_en`` set,
  ``LOOP_V``, ``LOOP_I`` and the symbols differ from B0's too, because the timing loop no longer settles
  the strobes early. The ``ID`` register reads the same in both revisions.
- A0 and B0 need ``kc_shift`` of 12 or more while ``centroid_en`` is set. C0 stays locked at smaller
  shifts, with figures in the model note (Lock results).
- The GDS of the block differs inside the partitions alone. The hand-off holds the ECO's patch, plan and
  scripts under ``eco/`` of the C0 partition's folder.

Revision D0, the 1.5 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D0 is C0's function closed at 666 ps (1.5015 GHz) as a new layout of both levels, ``str_carrier_d0`` and
``str_top_d0``. Both levels are signed off (SD3 and ST3 in the D0 closure record), and release 1.2 holds
D0 (REL6). Seen from the ports only the clock differs. Pins, names, widths, protocols, resets, test
modes and the register map are C0's, and so are the ``ID`` register's contents, so software can't tell the
grade from the block and must know it. The rate registers are written for the grade's clock: ``M_NOM`` and
``R`` take the 3.003 GS/s sample rate of 666 ps. The budgets and throughput of the grade are specified in
the interface document (Revision D0, the 1.5 GHz grade). The outline comes from D0's own synthesis, with the
pin groups on A0's edges and in A0's order, and is given in the plan (RTL freeze of D0).

The grade assumes that the channelizer and the decoder cluster close at the same 666 ps clock as the block,
and that the chip's budget keeps each side's share of the cycle as in the base. The chip then takes 267 ps
from the channelizer (40%, as 284 of 709 ps) and 433 ps on the decoder link each way (65%, as 461 of
709 ps), counted from the block's mean register arrival as before, with the port drivers and loads of the
base (a BUFx2 driving each input, 5 fF on each output).

============================================  ==============  ==============  =====================
port group, on ST3's layout and extraction    setup at SS     hold at FF      setup at SS if held
                                                                              to 461 / 284 ps
============================================  ==============  ==============  =====================
``dec_credit`` inputs (433 ps)                +8.45 ps        +8.79 ps        -19.55 ps
``dec_*`` outputs (433 ps)                    +81.77 ps       +38.02 ps       +53.77 ps
``chn_*`` inputs (267 ps)                     +50.10 ps       +23.02 ps       +33.10 ps
============================================  ==============  ==============  =====================

The base's absolute budgets therefore can't be held at 666 ps on the credit inputs alone. Their window
between setup at SS and hold at FF is about 21 ps wide, because timing takes no pessimism removal between
the reference register's clock path and the capturing register's, so the 5% derate falls on the whole of
both (about 430 ps at SS). D0 places that window with the delay cells after each credit register's input
(the D0 closure record, Top setup at the credit inputs), and no change inside the block widens it.

The chip clocks the registers at the far end of each port at the block's mean register arrival, as for
A0. In D0 that mean is 421.6 ps at SS and 253.5 ps at FF from the top's ``clk`` pin, over the registers of
both levels, and every port register lies within 14.3 ps of it at SS and 15.5 ps at FF (FT4, window 33.3
ps). The partition's own registers have a mean of 217.7 ps from its clock pin at SS (SD3). The constraints
are ``constraints/str_*_d0.sdc``, the sign-off configurations ``signoff/str_carrier_d0.toml`` and
``signoff/str_top_d0.toml``, and the layouts ``flow/str_carrier_d0`` and ``flow/str_top_d0``. ``make
handoff-d0`` writes D0's views (next section), and ``runs/handoff_manifest_d0.sha256`` holds their
checksums.

Hand-off views
--------------

``make handoff`` writes the views of each level and revision to ``build/handoff/LEVEL/`` (``str_top``,
``str_top_b0``, ``str_top_c0``, ``str_carrier``, ``str_carrier_b0``, ``str_carrier_c0``). The file list is
in ``doc/release.rst``, and ``runs/handoff_manifest.sha256`` holds the checksums of runs H2 (A0, B0) and H3
(C0), which the release run and every CI run rebuild against (``make handoff-manifest``).

The standalone constraints, ``sdc/DESIGN_MODE_CORNER.sdc``, are the sign-off constraints of the mode as the
router's timer resolves them on the routed layout at one corner. Each header states the clock's mean
arrival at its registers and the reference register that the port budgets count from, with its early and
late arrival. That arrival is added to every input delay (late for ``-max``, early for ``-min``) and taken
from every output delay (early for ``-max``, late for ``-min``). A chip-level timer then needs no clock
tree inside the block to honour the budgets. Pessimism removal between the block's clock pin and its
outputs cannot be carried by the figures, so the output budgets read tighter by the shared clock path's
credit. The reference register at FF can differ from the one that sign-off's timer takes: for the B0 top
the files count from an early arrival of 255.6 ps where sign-off took 245.9 ps.

The Liberty views of both levels are written on sign-off's extraction, the SPEF that is handed over with
them, from constraints without a driving cell, so their arcs start at the pins. They are views of the
``func`` mode, with ``scan_en`` and ``test_mode`` held low. The views of 1.0 were written from the layout
flow's extraction, and on sign-off's the top's missed flat timing by up to 10.4 ps at a port (V1). The hand-off
checks the top's views of both revisions against flat timing of the handed-off netlists and extraction on
the decoder link, the samples and the register port, bit by bit at SS and FF, within 2 ps
(``make view-check``). In H2 the largest difference was 0.54 ps.

The top's sign-off times the partitions with the views that the layout flow wrote from its own extraction,
which the top was built against. The partition's hand-off views, on sign-off's extraction, give up to
20.2 ps less clock to output (``scan_out[13]``) and ask up to 9.0 ps more hold (``scan_in[14]``, 7.6 ps at
``cfg_wdata[13]``) at SS, and up to 4.6 ps more hold at FF. Flat timing on sign-off's extraction of both
levels covers the paths across the partition boundary and passes (REL4).

GDS files carry 2000-01-01 00:00:00 as the write time of the library and of every structure, and SPEF
files an empty ``*DATE``, so that a rebuild of the same layouts matches the manifest byte for byte. The
layouts that sign-off read carry the time they were written, and differ from the hand-off's in those
fields alone.

Open items
----------

- The window between setup and hold at the decoder credit inputs is narrow across the levels (A0 flat hold
  +2.3 ps at FF and flat setup +14.2 ps at SS in REL3, B0 +2.2 and +11.8 ps in F7). In both revisions the
  delay cell at each credit register is set by a rule of the flow's own, because the layout flow's timing
  reads hold there up to 10 ps apart from sign-off's (``runs/closure_b0.rst``).
- The ``reg_clk`` tree has 106 ps of skew across its two clock gates (F6), inside its 500 ps window.
- In A0 and B0 the centroid is measured about the span's centre (tap 3.5) while the main tap resets at
  tap 4, which settles the strobes early in the model (the model note, Lock results); C0 corrects it.
- A failure of the testbench's credits run was seen once in an earlier trial. It has not been reproduced
  and its cause is not known (``tb/README.rst``).
- The elastic buffer's two-pair fetch was proved unreachable and removed after RTL freeze
  (``doc/datapath.rst``).
- Timing and drop through all 16 SRAMs rest on typical-only views with a 10% derate and are estimates.
  With their delays and checks scaled as the kit's cells spread (1.45 at SS, 0.75 at FF), no path into or
  out of an SRAM fails: on sign-off's extraction the closest are +100.2 ps of setup out of the partition
  SRAMs and +22.2 ps of hold into them in B0 (REL4, ``runs/sram_risk.rst``). A real FF view that kept the
  typical 50 ps of hold would leave +9.7 ps into the partition SRAMs and +12.0 ps into the top's.
- The hand-off constraints' reference register is the router's choice, as described under Hand-off views.
- The top's sign-off times the partitions with the layout flow's views, as described under Hand-off views.

Runs quoted
-----------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - command
   * - S2
     - partition, commit ecf23a9
     - ``signoff run signoff/str_carrier.toml --record``
   * - S7
     - partition, commit a384d86
     - ``signoff run signoff/str_carrier.toml --record``
   * - S9
     - top, commit db48d49
     - ``signoff run signoff/str_top.toml --record``
   * - F6
     - S7 and S9, on the layout flow's extraction
     - ``make flat-timing clock-skew ir-sum``
   * - T1
     - top, commit d403948
     - ``signoff run signoff/str_top.toml --only slack,electrical,clocks``
   * - M2
     - both levels, commit c77d941
     - ``make layout-metrics``
   * - BP10, BP11
     - S7 and S9 with B0's constraints
     - ``signoff run PREVIEW.toml --only slack,electrical -j 1`` (``runs/b0_preview.rst``)
   * - E2
     - ECO on S7's partition
     - ``make str_carrier_b0-finish``
   * - E3
     - ECO on S9's top with E2's views, general repair (superseded)
     - ``make str_top_b0-finish``
   * - E5
     - ECO on S9's top with E2's views, targeted hold repair and chain-end buffers, commit da46384
     - ``make flow-b0``
   * - S11
     - B0 partition (E2)
     - ``signoff run signoff/str_carrier_b0.toml --record``
   * - S13
     - B0 top (E5)
     - ``signoff run signoff/str_top_b0.toml --record``
   * - F7
     - S11 and S13
     - ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=b0``
   * - M6
     - A0 and B0 layouts of both levels
     - ``make layout-metrics layout-metrics-b0``
   * - REL3
     - both revisions rebuilt from a clean clone of the release 1.0 commit
     - ``.ci/run``, then ``make signoff`` and ``make handoff``
   * - V1
     - the layouts of REL3, views of the flow and written again without a driving cell
     - ``make view-check``, also with ``FLAT_REVISION=b0``
   * - H2
     - the layouts of REL3, commit 534f9a5
     - ``make handoff``
   * - SR2, SR3
     - B0 on the flow's extraction, A0 on sign-off's
     - ``make sram-risk`` (``runs/sram_risk.rst``)
   * - REL4
     - both revisions rebuilt from a clean clone of the release 1.0.1 commit
     - ``.ci/run``, then ``make signoff``, ``make handoff`` and ``make handoff-manifest``
   * - S17
     - C0 partition (EC6, the functional ECO on B0's routed partition)
     - ``signoff run signoff/str_carrier_c0.toml --record``
   * - S18
     - C0 top (B0's routed top with the C0 partition's views)
     - ``signoff run signoff/str_top_c0.toml --record``
   * - F8
     - S17 and the C0 top
     - ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=c0``
   * - H3
     - the C0 layouts of EC6, with S17's and the C0 top's extraction to compare
     - ``make str_carrier_c0-handoff str_top_c0-handoff``
   * - REL5
     - all three revisions rebuilt from a clean clone of the release 1.1 commit
     - ``.ci/run``, then ``make signoff``, ``make handoff`` and ``make handoff-manifest``
   * - FT4
     - D0 layouts DC4 and TC5, on the flow's extraction
     - ``make flat-timing clock-skew FLAT_REVISION=d0``
   * - SD3
     - D0 partition DC4
     - ``signoff run signoff/str_carrier_d0.toml --record``
   * - ST3
     - D0 top TC5 with DC4's views
     - ``signoff run signoff/str_top_d0.toml --record``
   * - FD3
     - SD3 and ST3
     - ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=d0``
   * - HD1
     - D0 layouts DC4 and TC5, with SD3's and ST3's extraction to compare
     - ``make handoff-d0``
   * - REL6
     - all four revisions rebuilt from a clean clone of the release 1.2 commit
     - ``.ci/run``, then ``make signoff``, ``make handoff``, ``make handoff-d0`` and both manifest checks
   * - layout reads
     - routed top of commit db48d49 (DEF ``cca8289a``), S7 partition (DEF ``f04fd4d5``, LEF ``bd815fa6``)
     - pin, instance and chain positions read from the DEF, LEF and chain listings in ``build/``
