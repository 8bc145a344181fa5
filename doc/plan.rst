Herbertia-STR plan
==================

Herbertia-STR recovers symbol timing and equalizes four DVB-S2X carriers in the feeder-link gateway
demodulator, between the channelizer and the LDPC decoder cluster. Each carrier takes two complex 12-bit
samples per 1.41 GHz clock (2.82 GS/s), interpolates them to T/2 spacing under a Gardner timing loop,
equalizes them with a decision-directed LMS equalizer of ``EQ_TAPS`` complex T/2-spaced taps, and delivers
at most one symbol per clock. The top merges the four symbol streams onto one credit link to the decoders.
The block is built in ASAP7 at 709 ps.

The interface document specifies the ports, registers and protocols, and the carrier datapath document
the arithmetic of a carrier, step by step. This document gives the structure, the floorplan, the clocks,
resets and power, and the derivation of the main sizes and margins.

Structure
---------

We build two levels. The carrier partition ``str_carrier`` is hardened once and placed four times
(``u_carrier0`` to ``u_carrier3``). The top ``str_top`` holds the sample pipelines, the register port,
the symbol merge and the link.

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - ``str_elastic``
     - carrier
     - input elastic buffer, two 64x64 SRAMs (256 samples), and the read window that makes the step enable
   * - ``str_nco``
     - carrier
     - 32-bit timing NCO, two sample intervals a step, and the mu multiply
   * - ``str_farrow`` (two)
     - carrier
     - piecewise-parabolic interpolators, one for each sample interval of a step
   * - ``str_align``
     - carrier
     - groups T/2 samples into symbol pairs, at most one a step
   * - ``str_equalizer``
     - carrier
     - complex T/2-spaced FIR, on-time and midpoint outputs, each array with its own tap copy
   * - ``str_slicer``
     - carrier
     - hard decisions for QPSK, 8PSK, 16APSK and 32APSK
   * - ``str_lms``
     - carrier
     - time-shared decision-directed LMS updater and the regressor store
   * - ``str_ted``
     - carrier
     - Gardner detector on the equalizer outputs
   * - ``str_centroid``
     - carrier
     - energy-weighted tap position, one tap a step
   * - ``str_loop_filter``
     - carrier
     - return register and proportional-integral filter with the centroid term
   * - ``str_carrier_regs``
     - carrier
     - the partition's registers, shadow copies and status
   * - ``str_sample_pipe`` (four)
     - top
     - one register stage for each carrier's samples at the west edge
   * - ``str_merge`` (four)
     - top
     - packs symbols into 64-bit words in two 128x64 SRAMs (512 symbols)
   * - ``str_link``
     - top
     - credit counters, credit-weighted round robin, beat multiplexer and the link registers
   * - ``str_regs``
     - top
     - the register port, its crossing and the configuration bus

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through the wrappers
``str_ram_64x64``, ``str_ram_128x64``, ``str_clock_gate``, ``str_sync`` and ``str_reset_sync``. The
fakeregfile behavioural models shipped with the platform have other ports than the macros, so
``rtl/models/`` holds our own. The fakeregfile Liberty is a typical-only view, so timing through it carries
a 10% derate and every figure that rests on it is an estimate.

Main sizes and margins
----------------------

- Sample rate 2 x 1.41 = 2.82 GS/s. At 1.2 Gbaud the T/2 strobe rate is 2.4 G/s, below the sample rate, so a
  sample interval holds at most one strobe and two interpolators serve a step. ``M / 2^32 = 2 Rs / fs`` is
  at most 0.851.
- A carrier consumes exactly one pair a step, and the channelizer offers at most one pair a cycle, so the
  elastic buffer fills only under ``hold``. At one pair a cycle five accepted pairs are in the write
  register, the memory read and the window, so its 128 pairs cover 123 cycles of hold. A hold set and
  cleared by two back-to-back register writes lasts about 113 cycles at 709 ps (the spacing of two carrier
  writes in the register port's unit test), within that cover. One more ``reg_clk`` cycle between the two
  writes (about 14 cycles) takes it past 123, and at the full input rate the buffer then overflows.
- The merge buffer holds 512 symbols, 422 ns of one carrier at 1.212 Gsym/s, or about 590 cycles without
  credits.
- The link carries 4 symbols a cycle, 5,640 Msym/s, against 4,848 Msym/s for four carriers offered 1%
  above 1.2 Gbaud: 86% of its capacity.
- Timing loop: 15 steps against 20; LMS loop: 9 steps against 10 (carrier datapath document).
- Decoder link: an output delay of 461 ps leaves 709 - 461 - 21 = 227 ps after setup uncertainty, counted
  from the mean clock arrival at the link registers, for clock to output, wire and port buffer. This
  allows no logic between the link registers and the pins.
- Channelizer input: 284 ps of input delay leaves 404 ps to the sample pipeline registers at the west edge.
- Register port: 5 ns each way at 100 MHz leaves 5 ns for the port registers.

Sizes after the first synthesis
-------------------------------

The partition synthesized to about 77,000 cells with ``EQ_TAPS`` of 8, and each tap costs about 7,700
cells (its two complex multipliers, its share of the updater and its registers), so 7 taps would give
about 69,000. Eight taps come nearest the planned 75,000, and ``EQ_TAPS`` stays 8. After the timing fixes
the partition holds 93,552 cells (run L2 in ``runs/``). The top's own logic came to 4,937 cells against
the planned 20,000: the merge buffers keep their symbols in the SRAMs, and the link and the register port
are small. The planned size of the top's own logic is therefore corrected to about 5,000 cells. No logic
was added or removed to reach either figure.

The partition's outline is generated from its synthesized area at 62% utilization
(``flow/str_carrier/outline.mk``): a core of 235.5 x 94.5 um in a die of 237.7 x 96.7 um. The top's outline
follows from it: 300.9 x 435.8 um (1.45:1), with channels of 11.3 um.

RTL freeze
----------

The RTL is frozen from the first full pass through routing and sign-off at both levels (``runs/``). From
here on an RTL change needs a reason from a report, a review finding or a failing test, and the outlines
below are held as goals on die area in each level's sign-off configuration.

===============  =================  ===============  =================  ===============
level            die (um)           die area (um2)   core (um)          core area (um2)
===============  =================  ===============  =================  ===============
``str_carrier``  237.708 x 96.660   22,977           235.548 x 94.500   22,259
``str_top``      300.888 x 435.780  131,121          296.784 x 431.460  128,050
===============  =================  ===============  =================  ===============

The partition's core is its synthesized cell area with scan, taps and macros at 62% utilization, at 2.5:1.
The top's outline follows from four partitions stacked with their channels and the two strips, which gives
1.45:1 against the planned 1.4:1.

One change was made after freeze. The elastic buffer's fetch of two pairs in one cycle was proved
unreachable and removed, with the read address increment and the second arrival path that only it used
(``doc/datapath.rst``). The partition then synthesized to 92,168 cells, from 93,552.

Floorplan
---------

The first outline came from 75,000 cells at about 0.13 um2 each plus two 8.36 x 28 um macros at 62%
utilization. The outline is set again from the first synthesis at full size (``runs/``) and then held as a
goal on die area.

Partition, about 203 x 81 um (2.5:1). Samples enter on the west edge, and symbols and the configuration
bus leave on the east edge. The two input macros stand one above the other about 10 um inside the west
edge, mirrored so that their pins face east towards the window and the interpolators, with room beside
the pins for hold buffers. The NCO, loop filter and interpolators sit behind them, so the timing loop
closes in the west third. The on-time multiplier array fills the north half of the middle and the
midpoint array the south half, with the tap registers, LMS updaters and regressor store in a band along
the centre line. The slicer, Gardner detector and output registers sit at the east end, and the Gardner
error returns west through the return register. ``clk`` enters at the middle of the south edge, and the
scan, reset and test pins sit on the west edge.

Top, about 266 x 372 um (1.4:1). The four partitions stack north to south in carrier order with 12 um
channels between them and a 10 um channel along the south edge: 4 x 81 + 3 x 12 + 10 = 370 um of height.
A 10 um west strip holds the sample pipelines level with their partitions and carries the scan and reset
wiring to the south edge. An east strip of about 49 um holds each carrier's merge logic and its two
macros level with its partition. The macros form one column 8 um inside the east core edge with their pins
facing west, and the band between that column and the edge holds the link output and credit registers.
The ``dec_`` pins are centred on the east edge, the ``chn_`` pins lie on the west edge in carrier order,
and the register port, scan, clocks and resets sit on the south edge. Every partition is placed R0.

Clocks
------

============  ==========================  =======  =======
clock         source                      func     shift
============  ==========================  =======  =======
``clk``       port ``clk``, core, SRAMs   709 ps   10 ns
``reg_clk``   port ``reg_clk``, port      10 ns    10 ns
============  ==========================  =======  =======

The two clocks are asynchronous. Setup uncertainty is 21 ps and hold uncertainty 5 ps in every mode, with
5% OCV, at SS 0.63 V 100 C for setup and at SS and FF for hold. Max transition on data nets is 150 ps.
Revision B0 raises hold uncertainty to 10 ps and cuts max transition to 100 ps, and is built as a timing ECO
on A0's routed layouts (``doc/release.rst``, ``runs/closure_b0.rst``).

The top's ``clk`` enters at the middle of the south edge. The partitions' trunk runs straight north from
the pin up the column of partition clock pins, with one buffer in each channel and its wires over the
partitions on M7. A trunk through the east strip with a branch along each channel, as first planned, gave
565 ps of register latency. Because the port budgets count from the mean register arrival and no common
clock path takes the derates back between a port and its register, about 14% of that latency was lost on
both setup and hold, and hold repair at the top did not converge. The straight trunk gives 419 ps at SS.
The top's own registers have two trunks from the same root, north through the east strip and through the
west strip, with a tap at each channel level, one for each clock gate and one for each band's merge
buffers. The four partition pins are brought to one arrival, and each tap is then delayed until its
registers' mean arrival equals that plus the partition's own insertion delay as its timing views give it,
and 35 ps more, since the partitions' registers sit that much after their views' shortest clock path.

Flat timing counts the port budgets from the mean arrival of both levels' registers, whose nearest register
is a partition register that shares only the clock root with the top's port registers. Against it a port
path earns up to 35 ps less pessimism removal than in the top's own timing, so the layout flow keeps 35 ps
more setup at the decoder link and sample ports. The credit inputs are then left with a narrow window
between setup and hold, and they get their last hold by delay cells placed after routing.

The partition's tree starts at its south-edge pin. Its SRAM clock pins are taken off the tree builder's
macro tree, and each SRAM gets a clock buffer of its own fed from the level above the nearest leaf, so that
it is clocked with its flops. The buffer stands over the nearest M5 supply strap, since at a row end beside
the macros it read the partition's worst static drop. At the top the merge SRAMs have taps of their own, 80 ps ahead of the
registers that write them, because their views ask 50 ps of hold on every input at every corner.

Crossings between the clocks exist only in the register port: a four-phase request and acknowledge with
two-flop synchronizers, with address, write enable and data held in ``reg_clk`` registers and read data
held in ``clk`` registers while the handshake is in the state that reads them. Each such path keeps a
bound of one ``clk`` period (``set_max_delay -ignore_clock_latency``) and no hold check.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``,
asserted asynchronously into a reset synchronizer and released synchronously. ``reg_rst_n`` has a second
synchronizer into ``clk`` for the core side of the register port, and ``rst_n`` a second one into
``reg_clk``, whose output stops the port from taking an answer during a core reset. The core side drops its
acknowledge in reset, so an access that is pending then is carried out again once the reset ends, on the
registers as they are after it. That output is asserted asynchronously, so ``reg_ack`` alone takes it: the
request falls in the cycle after ``reg_ack`` rises, and the read data loads at every edge at which
``reg_ack`` may rise. ``reg_ack`` falls with ``reg_req``, and the next access is accepted once the
acknowledge of the last one has fallen on the core side. Each asynchronously asserted reset reaches the data input of one register of each
clock and no more (the root of the core reset tree, the two port reset registers and ``reg_ack``), so no
two registers can resolve its assertion differently. A check of every level's final netlist holds this. Every other flop uses the synchronized
reset as a synchronous reset, through a pipelined reset tree, because ASAP7 scan flops have no
asynchronous reset. The clock-gate wrapper opens the clock while its leaf reset is active, so gated
registers are cleared too. In ``shift`` the synchronizer output is bypassed by the reset port under
``test_mode``. The minimum lengths and what each reset does alone are in the interface document.

Test
----

``func`` holds ``scan_en`` and ``test_mode`` at 0; ``shift`` holds both at 1 and runs both clocks at
100 MHz. Full scan uses ASAP7 SDFH flops, which have only QN, so chains invert. Chains never mix clocks and
never end on a synchronizer's first stage. Each partition has 16 chains and the top 8, one of them on
``reg_clk``, so the top has 72 scan inputs and outputs. The reset-synchronizer flops are the only flops
outside the chains. Clock gates are ASAP7 ICG cells with SE driven by ``scan_en``.

Power
-----

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top adds M7
straps over the partitions and M8 and M9 straps over the whole die, fed at supply bumps on a 50 um pitch
for each rail. The sign-off run takes as sources the points where the M9 straps cross each 16 um bump pad.
Static IR drop is 3% per rail in total, shared as 0.5% inside a partition and 2.5% at the top, because at
about 2 W/mm2 the top grid carries the whole block's current from the bumps. Each ``fakeregfile_64x64``
counts 3 mW and each ``fakeregfile_128x64`` 4 mW.

Signal routing is M1 to M6 in the partitions and up to M7 at the top. M8 and M9 carry only power.

Power grid budget
~~~~~~~~~~~~~~~~~

At 0.7 V the 3% per rail is 21 mV, of which the partition takes 3.5 mV and the top 17.5 mV. Each partition
draws about 111 mA (78 mW in the workload), 5.0 uA/um2 on average, and the whole block about 590 mA. The
kit's sheet resistances are 1.27 ohm/sq on M1, 0.83 on M2, 0.46 on M5, 0.38 on M6 and 0.40 on M7 to M9.
A V2 or V3 cut has 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3. We split each share over the segments
that the current crosses and sized each segment from its width, pitch and via count. The estimates below
are for the average current density, taken by hand. A local load above the average (a clock buffer, an
SRAM, a dense cluster of flops) multiplies the local terms, so each level keeps about a third of its
share in reserve.

Partition, fed at its M6 pins (VDD, per rail):

=====================  ===========================================  ===========  =========  ========
segment                geometry                                     resistance   estimate   budget
=====================  ===========================================  ===========  =========  ========
M1 and M2 rails        0.018 um each, tapped every 2.7 um           27.9 ohm/um  0.07 mV    0.3 mV
M2 to M5 via stack     3, 2 and 2 cuts at each strap crossing       20.2 ohm     0.15 mV    0.5 mV
M5 straps              0.12 um at 2.7 um, M6 crossings every 2.7    3.86 ohm/um  0.05 mV    0.3 mV
M5 to M6 vias          2 cuts at each crossing, 36 uA each          5.9 ohm      0.21 mV    0.6 mV
SRAM supply pins       M4 pins into 0.312 um M5 straps at 1.08 um   (local)      about 1.5  1.5 mV
reserve                                                                                     0.3 mV
=====================  ===========================================  ===========  =========  ========

The first grid had M5 and M6 at 5.4 um, where the same four segments come to 1.8 mV at the average
density, dominated by the M5 to M6 vias (0.86 mV). With local loads it read 0.571% (4 mV) in run S2. The
SRAMs' current leaves their thin M4 pins at the pins' east end, so the macro grid's straps were widened
from 0.12 to 0.312 um for three cuts on each pin, and the SRAM clock buffers, the largest single loads
beside the macros, now stand over an M5 strap instead of at a row end.

Top, fed at the bump points (VDD, per rail):

=====================  ===========================================  =============  =========  ========
segment                geometry                                     resistance     estimate   budget
=====================  ===========================================  =============  =========  ========
bump feed, M9/M8 mesh  1.6 um at 5.56 um on each layer, three       1.39 ohm/sq    2 mV       6 mV
                       points a pad, 11 mA a bump
M8 to M7 vias          arrays at each crossing                      small          0.2 mV     0.5 mV
M7 over partitions     0.544 um at 2.7 um, M8 crossings every       0.74 ohm/um    0.04 mV    1 mV
                       5.56 um
M7 to M6 vias          arrays at each partition pin crossing        about 0.5 ohm  0.8 mV     1.5 mV
partition M6 pins      0.288 um at 2.7 um, 36 pins a rail           1.32 ohm/um    2 mV       3 mV
strips: M5 to M7       0.12, 0.288 and 0.544 um at 2.7 um           as above       1.5 mV     2.5 mV
reserve                                                                                       3 mV
=====================  ===========================================  =============  =========  ========

Sign-off feeds a partition's current into the middle of each of its supply pins, so the partition pins'
segment carries 3.1 mA a pin over about 1 um of M6 to the nearest M7 straps. With 18 pins a rail and M7 at
5.4 um that segment and the M7 straps above it read 17 mV over the partitions' middles, and the merge
buffers, whose M4 pins met only two M5 straps each, read 18.7 mV. The grid now has 36 partition pins a
rail, M7 at 2.7 um over the partitions, the top's own M5 to M7 at 2.7 um in the strips, and a macro grid
of 0.312 um M5 straps over each merge buffer. The clock trunk keeps its M7 track between two straps above
the partitions' clock pins. The figures that sign-off gives for both levels are in ``runs/``.

Revision D0, the 1.5 GHz grade
------------------------------

D0 is a faster speed grade of the block. It keeps C0's function (the tap centroid about the centre tap),
every unit, ``EQ_TAPS`` of 8 and all 16 SRAMs, and closes at 666 ps (1.5015 GHz). It is a new layout of
both levels, not an ECO, with its own synthesis, floorplan, power grid, clock trees, routing and sign-off.
The levels are ``str_carrier_d0``, placed four times, and ``str_top_d0``. Clock, mode, port and partition
port names are those of the base. A0, B0 and C0 stay as released.

.. list-table::
   :header-rows: 1

   * - target
     - D0
     - reason
   * - ``clk`` in ``func``
     - 666 ps
     - the grade
   * - ``clk`` and ``reg_clk`` in ``shift``, ``reg_clk`` in ``func``
     - 10 ns
     - as A0
   * - setup and hold uncertainty, every mode
     - 21 ps and 10 ps
     - The B0 stepping's reliability values hold for every later stepping.
   * - max transition on data nets
     - 100 ps
     - the B0 stepping's value
   * - channelizer input delay
     - 267 ps
     - the base's 40% of the cycle (284 of 709 ps)
   * - decoder link input and output delay
     - 433 ps each
     - the base's 65% of the cycle (461 of 709 ps)
   * - register port
     - 5 ns each way
     - as A0
   * - sustained throughput
     - at least 1,277 Msym/s on the slowest carrier and 5,110 Msym/s on the link
     - 1,200 and 4,800 Msym/s times 709/666, at the same symbols per clock, with the same bench and cases
   * - SRAM power for IR drop and power
     - 3.2 mW per 64x64, 4.3 mW per 128x64
     - the base's 3 and 4 mW scaled with the clock
   * - static IR drop
     - 3% per rail, 0.4% in a partition and 2.6% at the top
     - A0 read 0.27% in the partition (S7) and 2.24% at the top (S9). About 6% more current at the top
       leaves too little of a 2.5% share.
   * - loop latencies
     - timing loop at most 20 cycles, LMS loop at most 10
     - as A0, counted the same way
   * - SLVT share
     - at most 25% of cells
     - as A0
   * - hold buffers
     - under 7% of cell area
     - as A0
   * - partition utilization, channels
     - 62%, at most 12 um
     - as A0
   * - routing layers
     - M1 to M6 in the partition, M7 at the top, M8 and M9 for power
     - as A0

The decoder link's 433 ps leaves 666 - 433 - 21 = 212 ps after setup uncertainty, against 227 ps in the
base, so our share of the cycle falls from 248 to 233 ps. The channelizer's 267 ps leaves 378 ps to the
sample pipeline registers. Both budgets rest on the grade's assumption that the channelizer and the decoder
cluster run at the same 666 ps clock, which the integration notes state (Revision D0, the 1.5 GHz grade).
At 0.7 V the IR shares are 2.8 mV in a partition and 18.2 mV at the top.

Sources
~~~~~~~

D0's sources are C0's patched copy with an optional D0 patch (``eco/d0.patch``) on top. ``make d0-source``
writes them into a copy under the build folder, generates the model's cases again and writes the design
descriptions of both levels with ``clk`` at the grade's period. The frozen sources stay untouched, so A0, B0
and C0 rebuild byte for byte. There is no D0 patch, so D0's RTL is C0's.

An RTL change in D0 needs a placed-timing report at 666 ps that names the path. The model writes each
result at its stage-table step, so a change that moves a loop's latency changes D0's stage table, model and
cases first, and the lock figures of the model note must still hold. The testbench is the released one with
C0's case-folder change, and it is locked for this grade.

Clock structure
~~~~~~~~~~~~~~~

D0 starts from A0's clock structure, with the top's trunk running straight up the column of partition
clock pins. The trunk through the east strip with a branch along each channel, which A0 rejected at 565 ps
of register latency (First full pass through routing and sign-off, section Top clock tree and routing)
against 419 ps of the straight trunk (T1), is not used.

Of A0's 441 ps of insertion delay at SS (H2, REL4), 266 ps lies inside the partition (S7). The credit
inputs and ``dec_ready`` lose to the derates the part of the clock latency that they don't share with the
mean arrival, about 14% in A0's first tree. The lever for the link is therefore the total insertion delay,
most of it in the partition's own tree, and the place of the link registers against the mean arrival.

The partition's tree is built of LVT buffers, as its flops and clock gates are. Left to choose, the tree
builder took RVT buffers in A0 and in D0's first route, and the LVT list took the partition's own
insertion at SS from 272 to 229 ps (the D0 first-pass record, Clock trees). At closure the trees below the
top's taps were given the same list, so that the top's registers and the partitions' speed up alike from
SS to FF. In the first pass this had cost the credit inputs 17 ps, which closure won back with the choice
of their delay cells (the D0 closure record, Top setup at the credit inputs). The tap delays are still set
at SS with A0's 35 ps offset. D0's partition has 24 ps between its view's shortest clock path and its mean
(195.3 and 217.7 ps at SS), but the routed top's registers sat within 2.8 ps of the mean of both levels at
SS (FD2), so the offset was not set again. The balancing chains, lightly loaded, speed up more from SS to
FF than the tree buffers, so the top's registers on the merge buffers' taps are early at FF. The top's
scan chain ends, which flat timing then missed in ``shift``, take a buffer at their pins.

Every flop is LVT, the only flop threshold that timing repair may use, except the launch and capture
flops of the partition's last few setup paths, which the closing stage on the routed layout may swap to
their SLVT twins (the D0 closure record, Partition setup).

The top is built and signed off against partition views timed on the partition's sign-off extraction, so
that the top's sign-off and flat timing read the same partition.

Floorplan
~~~~~~~~~

The outline of each level is generated from D0's own synthesis at 62% utilization. The partition's first
synthesis, which run DP1 placed, gave 95,737 cells, 9,415 registers and 13,130.1 um2. Its outline is
238.788 x 97.200 um with a core of 236.628 x 95.040 um (``flow/str_carrier_d0/outline.mk``), against A0's
237.708 x 96.660 um. The top's outline follows from the partition's by the same strip and channel rules as
A0's. The macro and pin places are A0's.

Power
~~~~~

The power grid of both levels is A0's. The 3% per rail is shared as 0.4% in a partition and 2.6% at the
top, with the SRAM powers of the targets above. Static drop scales with the current a level draws, so A0's
readings scaled by D0's power give the estimate that the grid was kept on:

=========  ======================  =====================  ==========  =============  =====
level      A0 reading, power       D0 power (TT)          estimate    D0 reading     share
=========  ======================  =====================  ==========  =============  =====
partition  0.27%, 78.6 mW (S7)     85.7 mW (SD2)          0.29%       0.307% (SD3)   0.4%
top        2.24%, 415.6 mW (S9)    451.1 mW with the      2.43%       2.344% (ST3)   2.6%
                                   partitions (ST2, SD2)
=========  ======================  =====================  ==========  =============  =====

The top's reading takes the partitions' own current from the passing partition run SD3, and the sum of
both levels is 2.651% of 3% on VDD (FD3, the D0 closure record).

No spare cells
~~~~~~~~~~~~~~

D0 adds no spare cells. Every cell must serve the function. Spare flops off the chains would break the rule
that only the reset synchronizers are unscanned, and flops with a tied clock are unclocked registers to the
timer.

RTL freeze of D0
~~~~~~~~~~~~~~~~

At D0's RTL freeze the outlines below join each level's D0 sign-off configuration as goals on die area.
Placed WNS is at SS in ``func`` before the clock tree. Routed figures are from the layout flow's final
report, setup at SS and hold at FF.

==================  ==================  ==============  =================  ============  ===============  ======================
level               die (um)            die area (um2)  synthesized cells  placed cells  placed WNS (ps)  routed WNS / hold (ps)
==================  ==================  ==============  =================  ============  ===============  ======================
``str_carrier_d0``  238.788 x 97.200    23,210.2        95,737             133,953       -1.3 (DP1)       -9.9 / +6.5 (DR2)
``str_top_d0``      301.968 x 436.320   131,754.7       5,003              9,946         +38.7 (TP2)      -13.1 / +5.0 (TR3)
==================  ==================  ==============  =================  ============  ===============  ======================

D0's RTL is frozen at C0's RTL with no D0 patch, since neither level's placed timing at 666 ps named a
path that the RTL must change. The outlines above are held as goals on die area, width and height in
``signoff/str_carrier_d0.toml`` and ``signoff/str_top_d0.toml``. A later D0 RTL change needs a reason from a
timing report, a review or a failing test. The full sign-offs of both levels (SD1 and ST1 on the first
route, SD2 and ST2 on the second), which fail on a few ps of setup at SS, are in the D0 first-pass record,
and closure to SIGNOFF PASS at both levels (SD3, ST3) with the RTL and outlines unchanged is in the D0
closure record.
