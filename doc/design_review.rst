Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults that they could show. A second review of the plan
added cases S1 to S4. Each finding is listed with its failing case, its severity, the fix now in the
specification, and the test or run that covers it. The status column says whether that test exists and
passes on the current design; the runs table in ``runs/`` names the run.

Finding S4 does not hold for the specification's budgets, which count from the mean clock arrival at
the port registers. Findings S1 to S3 were fixed in the specification before the RTL was written.

Revision C0 changes the tap centroid's reference from the middle of the span to the centre tap (the
carrier datapath document, Tap centroid). The change, with the ranges of the weight and of ``C`` that the
datapath document states, was read against the requirements by a reviewer who had no part in it, before
the RTL was patched. The review worked the weight and ``C`` through ``EQ_TAPS`` from 4 to 8, every
``kc_shift``, ``centroid_en`` clear, reset and retune, and found the ranges sound. Its findings are C1 to
C6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With an incrementing accumulator the residue times R is 1 - mu. At 1.2 Gbaud and a_m = 2^31 the
       strobe lies 0.588 into the interval, not 0.412, so strobes land up to a sample off.
     - high
     - mu = (2^32 - a_m) R / 2^32 from the value before the wrap.
     - model check of mu against exact strobe times; locked-loop bench runs
     - passes (model check_mu, mu 0.5875 at 1.2 Gbaud and a_m = 2^31; bench ``workload``)
   * - R2
     - The error for y(k) rests on taps read six cycles before y(k), so tap write to tap write was 13
       cycles against the limit of 10.
     - high
     - Count from the tap register; carry-save sum with one final add (3), slicer 2, error 1, slot 1,
       update 2: 9 steps.
     - latency test on the RTL, tap write to tap write
     - passes (latency test, 9 steps)
   * - R3
     - Offered exactly 1,200 Msym/s a carrier, a short run measures about 1,195 after fill and partial
       beats.
     - medium
     - The workload offers 1% above 1.2 Gbaud and measures between two marks after lock, at least 16,000
       cycles apart.
     - bench run ``workload`` and its FIGURE lines
     - passes (4,849.1 and 1,211.9 Msym/s)
   * - R4
     - A 64APSK carrier gets decisions on at most 32 points, so most errors are decision errors and the
       taps walk.
     - medium
     - Adaptation only for QPSK, 8PSK, 16APSK and 32APSK; other modulations hold the loaded taps, a stated
       limit.
     - bench run ``fixed`` (64APSK, adaptation off)
     - passes (bench run ``fixed``)
   * - R5
     - (75,000 x 0.13 + 468) / (210 x 84) is 58%, below the 62% target.
     - medium
     - Partition about 203 x 81 um, top about 266 x 372 um, set again from the first synthesis.
     - floorplan check in CI
     - passes (61.99% at the floorplan, floorplan check passes on the placement)
   * - R6
     - A register behind a clock gate whose enable is low in reset keeps X under a synchronous reset.
     - high
     - The clock-gate wrapper opens while its leaf reset is active.
     - four-state simulation after reset; reset in mid-traffic
     - passes (four-state check and three random two-state starts give one signature; the bad clock gate
       fails them)
   * - R7
     - An acknowledge cleared 1.4 ns after it rises is caught by ``reg_clk`` only sometimes, and after a
       short core reset an access can repeat and raise a stale acknowledge.
     - high
     - Core-side handshake flops on ``reg_rst_n`` synchronized into ``clk``. No access starts in a core
       reset, and the core side drops its acknowledge in reset. The port takes no answer while a
       ``reg_clk`` copy of the core reset is asserted, so a pending request is carried out again after the
       reset, on the registers as they are after it. That copy is asserted asynchronously and reaches
       ``reg_ack`` alone; the request and the read data follow ``reg_ack``.
     - core reset in each cycle of a register transfer, with reads of registers that the reset changes;
       first access after each reset
     - passes (bench runs ``core_sweep`` and ``core_reset`` on the RTL and on every level's netlists;
       the reset-crossing check of every final netlist, which fails on a top whose copy reaches three
       registers)
   * - R8
     - After a core reset alone the credit counters are zero and the decoders return nothing, so the
       carriers stop and the merge buffers overflow.
     - high
     - Registered ``dec_ready``, low in reset; decoders resend their allowance after it rises.
     - core reset alone in mid-traffic with the decoder model
     - passes (bench runs ``core_reset`` and ``credits``)
   * - R9
     - M_nom and R are written one transfer apart, so about 90 symbols pass with a wrong mu; a stopped
       carrier leaves up to 3 symbols in its merge buffer.
     - medium
     - Per-carrier enable that holds the carrier and its merge buffer in reset; settings shadowed and
       taken when the enable rises.
     - bench run ``retune``
     - passes (bench run ``retune``)
   * - R10
     - R is about 2^32 / M_nom and M can exceed M_nom, so mu reaches 1 + offset and wraps to 0.
     - medium
     - R rounded down, mu saturated just below 1.
     - runs at +200 and -200 ppm
     - passes (cases at +200 and -200 ppm in ``workload``)
   * - R11
     - At about 2 W/mm2 with one source point a bump, the top reads about 3.4% of drop.
     - high
     - Sources where the M9 straps cross each 16 um pad; 0.5% in a partition, 2.5% at the top.
     - sign-off IR drop at both levels, and ``make ir-sum`` over both
     - passes (S7: 0.27% VDD, 0.31% VSS at the partition; S9: 2.24% VDD, 1.34% VSS at the top;
       sum 2.51% and 1.65% against 3%)
   * - R12
     - The mu multiply needs two stages and register-set loop gains two more, which takes the timing loop
       past 20 cycles.
     - medium
     - mu as 2 stages with the window select in parallel; power-of-two loop gains; 15 steps.
     - latency test on the RTL, NCO step to NCO step
     - passes (latency test, 15 steps)
   * - R13
     - With 7 taps, 3 updaters on alternate cycles serve 6 taps.
     - medium
     - ceil(``EQ_TAPS`` / 2) updaters, the last idle on alternate cycles when the count is odd.
     - model and bench at the chosen ``EQ_TAPS``
     - passes at 8 taps (bench ``workload``); 7 taps pass in the updater's unit test ``str_lms_odd``
   * - S1
     - The NCO kept advancing while underflow stalled the interpolators: a one-cycle gap in
       ``chn_valid`` at 1.2 Gbaud moved the timing by 0.85 symbol.
     - high
     - The whole carrier datapath advances only on steps, one step for each pair consumed, so a gap only
       delays symbols.
     - bench run ``gaps`` (random valid gaps, exact symbols)
     - passes (bench run ``gaps``)
   * - S2
     - After a core reset the decoders granted a full allowance while old beats still filled their slots,
       so beats could be lost and excess credits stay for ever.
     - high
     - The decoders' rule in the interface: after ``dec_ready`` rises, one credit per free slot, then one
       per slot as it is freed.
     - bench run ``credits`` (core reset with partly full decoder slots)
     - passes (bench run ``credits``, with credit conservation checked in every cycle, 400 seeds in
       Verilator and 300 in the simulator); a failure seen once in an earlier trial, whose seed was not
       recorded, is not reproduced and stays open in the test plan
   * - S3
     - A register-port reset between the core's capture of a request and its write could change address
       and data under a live core, writing a mixed word.
     - high
     - Address, write enable and data captured in ``reg_clk`` registers without reset when a request is
       accepted; the request is launched to the core after that capture.
     - sign-off crossings (qualified scheme); reset sweep over a register transfer
     - passes (bench run ``port_sweep``; sign-off crossings on the routed netlists, S7 and S9)
   * - S4
     - The 227 ps decoder output budget was taken to include the clock insertion delay from the ``clk``
       pin.
     - medium
     - None needed: the specification's port budgets count from the mean clock arrival at the port
       registers, so insertion delay is not part of them. The link registers stay at the east edge
       and are held within the skew window of that mean.
     - sign-off slack on the ``dec_`` ports and port-register skew
     - holds as stated (S9: every port budget met at SS and FF in both modes, port registers within
       the skew window; flat timing F6 met across both levels)
   * - C1
     - A0 and B0 with an even ``EQ_TAPS`` weight the centre tap by +1, so the reset taps give ``C`` = 2^20
       and ``eps`` an offset of ``-(2^20 >>> kc_shift)``. The offset grows as ``kc_shift`` falls, and
       ``qpsk_1212`` at ``kc_shift`` 8 loses lock in the model (timing error 0.29 symbol rms, slips),
       where C0 locks.
     - high (A0, B0)
     - C0 weights tap ``q`` by ``2*(q - floor(N/2))``. For A0 and B0 the register description states
       that ``kc_shift`` must be 12 or more, or ``centroid_en`` clear.
     - model check of the settled strobe offset (fails on the B0 model, passes on C0's); model runs at
       ``kc_shift`` 8, 10 and 12 in the model note
     - passes (OC1: -0.0009 symbol for C0, -0.0344 for B0, bound 0.012)
   * - C2
     - At C0 the cases ``qpsk_1212_centroid`` (``kc_shift`` 8) and ``qpsk_1212_rails`` (``kc_shift`` 6)
       no longer drive a large centroid term, because ``C`` stays near 0 with the main tap at the
       reference (terms of -1 to +1 and -15 to +8, against about 4,000 and 16,000 at B0).
     - medium
     - At C0 these two cases load 1.0 on a tap beside the centre, so that ``C`` is about 2^21 in
       magnitude and the loop filter's centroid path is driven again.
     - bench cases ``qpsk_1212_centroid`` and ``qpsk_1212_rails`` at C0, and their end values
     - passes (terms of -8,192 to -7,464 and +30,501 to +32,768; C0 bench in S17)
   * - C3
     - The register description said that nothing but ``CENTROID`` differs between the revisions. With
       ``centroid_en`` set, ``LOOP_I``, ``LOOP_V`` and the symbols differ too (``qpsk_1212_centroid``:
       ``LOOP_I`` -867,850 at B0 against 180,616 at C0). It also held only for 8 taps and dropped the
       sign of the distance.
     - medium
     - The register description gives every difference, for any even ``EQ_TAPS``, with the sign.
     - the C0 bench's end values of every case
     - fixed in the register description
   * - C4
     - The ``ID`` register reads the same in every revision, so software can't tell whether
       ``CENTROID`` reads 0 or 2^20 for the reset taps.
     - low
     - None: C0 changes only the carrier partition, and the top's RTL stays as B0's. The register
       description says so.
     - none
     - stands, stated
   * - C5
     - The first draft of these rows had cases without a failing case, and cited documents by file name.
     - low
     - The ranges moved into the datapath document and the centroid's unit test, and citations name the
       document and section.
     - the centroid's unit test at 4 to 8 taps (C0)
     - passes (OC1; it fails at 4, 6 and 8 taps on B0's weight)
   * - C6
     - The early settling of A0 and B0 was given with five different figures across the documents.
     - low
     - The model note gives the figures once, with ``kc_shift`` and the run, and the other documents
       refer to it.
     - the model note, Lock results
     - done

Revision D0, the 1.5 GHz grade
------------------------------

The D0 grade and its limits (the plan, Revision D0, the 1.5 GHz grade) were reviewed by a reviewer who had
no part in them, from the requirements, the plan and the released design's records, across ordinary
operation, limits and mode changes, and budgets. Its findings are D1 to D5, each with the fix now in the
plan. One review by a reviewer with no part in the plan, from the requirements and the D0 plan
alone, gave six more findings, listed as D6 to D11 with the project's response.

.. list-table::
   :header-rows: 1
   :widths: 5 18 7 28 24 18

   * - id
     - finding
     - severity
     - failing case
     - fix or response
     - covered by
   * - D1
     - The decoder link can't close with the base's absolute budgets.
     - high
     - With 461 ps outside at 666 ps the link keeps 184 ps after uncertainty, against 227 ps at 709 ps.
       A0's credit inputs read +27.4 ps in the top's own timing at 709 ps (E3), so about -16 ps at 666 ps.
       The loss is the derate on clock latency that the link registers don't share with the mean arrival,
       and no change inside the block removes it.
     - Each side keeps its base share of the cycle, 433 ps on the link (65%) and 267 ps from the
       channelizer (40%). The integration notes state this as the grade's assumption.
     - top sign-off and flat timing of D0 at the link and credit ports (ST1, ST2, FT1, FT2); the credit
       inputs read -6.0 ps in ST2 and +8.45 ps of setup with +8.79 ps of hold in ST3 (the D0 closure
       record, Top setup at the credit inputs)
   * - D2
     - A clock entry through the east strip repeats a rejected tree.
     - high
     - A0's first top tree, a trunk in the east strip with a branch along each channel, gave 565 ps of
       register latency (First full pass through routing and sign-off, Top clock tree and routing)
       against 419 ps of the straight trunk (T1), and hold repair added 1,400 to 2,100 buffers without
       converging. Of A0's 441 ps of insertion delay at SS (H2), 266 ps lies inside the partition (S7).
     - D0 starts from A0's straight trunk up the column of partition clock pins and works on the total
       insertion delay, most of it in the partition's own tree.
     - clock-tree run of each level, with insertion delay and skew recorded against A0's (CK1, CK2, FT1,
       FT2, in the D0 first-pass record, Clock trees)
   * - D3
     - A loop retiming breaks the locked testbench.
     - high
     - The model writes each result at its stage-table step. One more cycle in either loop changes the
       expected symbols and the final register values, and the unchanged bench with C0's cases fails.
     - A retiming that moves a loop latency changes D0's stage table, model and cases first. The bench
       stays the locked one with C0's case-folder change, and the lock figures of the model note must
       still hold.
     - model checks, the locked bench and the latency test on D0's RTL (``make d0-model-check``,
       ``d0-bench``, ``d0-latency``; DB1, DL1, and the bench in SD1, ST1, SD2 and ST2)
   * - D4
     - Spare cells conflict with the requirements and the checks.
     - medium
     - Every cell must serve the function. Spare flops off the chains break the rule that only the reset
       synchronizers are unscanned, and flops with a tied clock are unclocked registers to the timer.
     - D0 has no spare cells.
     - scan check and sign-off's timing-constraint checks on D0 (the constrained check passed in SD1,
       ST1, SD2 and ST2)
   * - D5
     - The top's IR share is too tight for the grade.
     - medium
     - A0's top read 2.24% of its 2.5% share (S9). The clock ratio alone takes it to about 2.39%, which
       leaves under 5% of the share for D0's extra buffering and upsizing.
     - The 3% is split as 0.4% in the partition (A0 read 0.27%, S7) and 2.6% at the top.
     - sign-off IR drop at both levels and the IR sum. The partition read 0.339% (SD2) and 0.307% (SD3).
       With the passing partition run the top takes the partitions' own current and reads 2.344% of its
       2.6% (ST3), so the two sum to 2.65% of 3% on VDD.
   * - D6
     - The port budgets are scaled with the clock instead of held at 461 and 284 ps.
     - high
     - The decoder side's 461 ps is mostly its own launch and the die crossing, which don't get faster at
       666 ps. At 461 ps the credit inputs miss by 15.6 ps, and at 433 ps they keep about +12.4 ps. The
       channelizer path would still have 361 ps at 284 ps.
     - The locked limits hold 433 and 267 ps, which is the grade's stated assumption (the integration
       notes, Revision D0). The 461 ps case is not a D0 target.
     - top sign-off and flat timing of D0 at the link and credit ports
   * - D7
     - The bench's clock at 666 ps is not stated, and the link limit is rounded up.
     - medium
     - With the bench clock left at 709 ps the workload reads about 1,212 and 4,848 Msym/s and fails both
       limits on a correct design. 4,800 x 709/666 = 5,109.9 is rounded up to 5,110, while the carrier's
       1,277.5 is rounded down to 1,277, so four carriers exactly at 1,277 Msym/s (5,108) would miss the
       link limit.
     - D0's design description gives the core clock at 0.666 ns, and the testbench takes it as its period
       (``+period_ns``), so both figures come from simulated time at 666 ps. The first D0 bench run read
       1,290.5 Msym/s per carrier (DB1). The link limit of 5,110 is the locked limit and is kept. It lies
       0.1 Msym/s above 4,800 x 709/666 and 2 Msym/s above four times the carrier limit.
     - the sustained workload of the locked bench on D0's RTL, ``FIGURE carrier_msym`` and
       ``FIGURE link_msym`` (DB1)
   * - D8
     - A retiming can move a loop latency after the cases are locked, and the LMS loop has one spare
       cycle.
     - medium
     - If the equalizer needs a fourth cycle at 666 ps, the timing loop goes from 15 to 16 cycles and the
       LMS loop from 9 to 10, its limit. Every bit-exact expected symbol changes, so the first such
       retiming either breaks the lock or fails the locked bench.
     - D0's placed timing at 666 ps read -1.3 ps (DP1), so no retiming was made and D0's RTL is C0's.
       The loop counts are checked by the latency test on D0's RTL.
     - latency test on D0's RTL (``make d0-latency``, DL1: 15 and 9 cycles)
   * - D9
     - SRAM read paths at 666 ps rest on a typical-only view, whose 10% derate is smaller than the kit's
       corner spread.
     - medium
     - A macro that slows from TT to SS as the kit's flops do (1.47) reads in about 320 ps, not the
       240 ps that sign-off uses. A path launched from an SRAM that signs off with under 80 ps of slack is
       then not shown to be closed.
     - The project's SRAM risk figures, which scale the macro timing to SS (1.45) and FF (0.75) as the
       kit's cells spread, are run on D0 as on A0 to C0. On D0's second pass (SR5) the closest setup is
       +26.7 ps on a path out of a partition SRAM, against +100.2 ps in A0 to C0, and the closest hold
       +25.0 ps. On the closed layouts (SR6) the read path reads +35.36 ps scaled and about +111.7 ps with
       sign-off's derate, so the 80 ps is met. The scaled figure stays a listed risk, and its layout part
       (32 ps, window registers placed away from the odd SRAM's pins) is in the D0 closure record.
     - ``make sram-risk FLAT_FROM=signoff FLAT_REVISION=d0`` (SR5, SR6)
   * - D10
     - The IR split gives the spare margin to the partition, which needs it least.
     - low
     - Scaled by 709/666, A0's readings become 0.29% and 2.39%. If D0's extra SLVT cells and upsizing add
       10% current, the top reads 2.62% and fails its 2.6% share while the total of 2.94% meets 3%.
     - The split is the locked limit. Sign-off IR drop at both levels shows each reading against its
       share.
     - sign-off IR drop at both levels and the IR sum (as D5)
   * - D11
     - The retiming rule bounds only the two loops, so the reset tree could be retimed.
     - low
     - A stage added to the reset branch of ``u_carrier0`` but not to its sample pipeline releases the
       carrier one cycle after ``str_sample_pipe``. A pair accepted in the first cycle after ``rst_n``
       ends then reaches ``str_elastic`` in reset and is lost.
     - No retiming in D0 touches a synchronizer or the reset tree, since D0's RTL is C0's. The locked
       bench's reset tests run on D0's RTL.
     - the locked bench's reset tests on D0's RTL (DB1)
   * - D12
     - The closing stage measures the room for a wider cell with the cell as the last candidate left it.
     - high
     - In ``flow/common/route_close.tcl`` each candidate is swapped in and only its place is restored, so
       the next wider candidate's room is read from a wider outline and a neighbour inside it is missed.
     - Confirmed. Such a resize can overlap a neighbour, and the stage's placement check then stops the
       run, so no overlap can pass. Restoring the cell before each room check changes DC4's one resize
       (DEF ``6990a6e5`` against ``4dfceebb`` in a clean clone). DC4 was checked legal by that check and by
       SD3's LVS and DRC, so the fix waits for D0's next rebuild and its sign-off. Open.
     - the stage's placement check; SD3's LVS and DRC
   * - D13
     - A drive change of the same width kept its wires.
     - medium
     - The stage counted any change of equal width as a threshold swap and gave its nets no new wires,
       while BUFx4f and BUFx5 are equally wide with other pin shapes.
     - Only a threshold twin (the same name but for its threshold) keeps its wires now (c836f62). DC4 had
       no such change, and its DEF is unchanged.
     - DC4 rebuilt byte for byte with the fix; the stage's final extraction fails on an open net
   * - D14
     - The closure changed the clock plan and the flop rule without saying so in the plan.
     - medium
     - The top's trees are LVT now, the 35 ps offset rests on A0's gap of 35 ps where D0's is 24 ps, the
       taps are balanced at SS only, and 24 partition flops are SLVT.
     - The plan's D0 clock section says all four (3a243d3). The offset is kept on the measured routed
       result (top registers within 2.8 ps of the mean of both levels in FD2, port registers within 14.3 ps
       in FT4). Balancing at SS only leaves the top's chain-end registers early at FF, which their output
       buffers take.
     - FD2, FT4, FD3
   * - D15
     - The closure record claimed more than its runs showed.
     - medium
     - It said that it ended with both sign-offs while only SD3 was in it, the TC1 row and table disagreed
       on the HB4 cells, the cell counts of DC1 differed between record, configuration and commit, and the
       SRAM margin was timed on DR2.
     - The record now keeps the scratch timings apart from the named runs, gives the stage's counts as
       its report does, the SLVT flops (24 of 9,504), and the SRAM figures of the closed layouts (SR6).
     - ``runs/closure_d0.rst``
   * - D16
     - SLVT flops bypass the LVT flop rule, and hold is checked only as one worst figure.
     - medium
     - Partition hold fell from +7.1 ps (SD2) to +5.08 ps (SD3), under the 6 ps that the flow keeps for
       flat timing.
     - The exception is in the plan and limited to the stage. Its floor is the worst hold over both
       corners after every change. The changed cells are listed in the stage's report. Flat timing on
       sign-off's extraction is the check across the levels.
     - SD3 hold +5.08 ps; FD3 at FF in ``func`` and ``shift``
   * - D17
     - The credit inputs' delay mix aims at the flow's 3 ps hold target, with no allowance for sign-off's
       reading.
     - medium
     - The flow and sign-off have read hold at these pins up to 10 ps apart, and about 16 of the 21 ps
       window is used.
     - ST3's layout and extraction read +8.45 ps of setup and +8.79 ps of hold there with sign-off's
       timer, and flat timing on sign-off's extraction is checked in FD3.
     - ST3, FD3
   * - D18
     - The D0 integration notes were out of date.
     - medium
     - They called D0 unsigned, quoted the first pass's clock figures and estimated the 461 ps case from
       A0.
     - The notes now give the sign-off state, the port groups' slacks at 433 and 267 ps and at 461 and
       284 ps, the window at the credit inputs, the mean arrivals of the closed layouts, the rate registers
       at 3.003 GS/s and that ``ID`` doesn't tell the grade.
     - the integration notes, Revision D0
   * - D19
     - The buffers at the top's chain ends have no check of their own.
     - low
     - The ``func`` constraints make ``scan_out`` hold a false path, so only flat timing in ``shift`` sees
       what they fix.
     - Flat timing in ``shift`` at FF is that check, on the flow's extraction (FT4) and on sign-off's (FD3),
       and CI runs the hand-off view check.
     - FT4, FD3
   * - D20
     - The stage's candidates are narrower than they could be, and it checks no transition after a change.
     - low
     - An RVT cell can go only to SLVT, never to LVT, and only register endpoints are taken.
     - Sign-off's electrical check passed on both levels (SD3, ST3). RVT to LVT would spend less SLVT
       share, and is left for a later revision, since the share is 19.90% of 25%.
     - SD3, ST3 electrical
   * - D21
     - The repair margin after the tree is explained by a 15 ps aim that repair didn't reach.
     - low
     - Repair after the tree reached +4.0 ps. The gain comes from repairing every endpoint under 15 ps.
     - The record says so. The step registers' 11 ps of skew against the tap registers is left in place,
       since moving them a buffer earlier (DC2, DC3) broke the tree's timing.
     - the D0 closure record, Partition setup

Also checked and found sound in the first D0 review: the throughput goals at 666 ps (A0's 1,211.9 and
4,849.1 Msym/s scale to 1,290.1 and 5,162 against 1,277 and 5,110), every value and mode in both D0 limit
files against the plan, 378 ps behind the channelizer budget after uncertainty, the SRAM read of about
240 ps with its derate, about 94,000 synthesized partition cells against the roughly 110,000 that sign-off
fits on this machine, and the 33.3 ps port-register window against A0's measured 26.7 ps (REL3).
