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
     - Core-side handshake flops on ``reg_rst_n`` synchronized into ``clk``; no access starts in a core
       reset, and a pending request completes after it.
     - core reset in each cycle of a register transfer; first access after each reset
     - passes (bench runs ``core_sweep`` and ``core_reset``)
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
