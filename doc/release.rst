Since release 1.2
=================

Main after release 1.2 (``3a19966``) repairs the register port twice over, so the top of every revision is
laid out and signed off again. The four partitions are those of release 1.2, byte for byte. No release run
has been made on main yet. Its figures come from the runs of the development build in
``runs/register_port.rst`` and ``runs/reset_crossing.rst``.

Register port
-------------

- An access that is pending when ``rst_n`` falls is carried out again after the reset, on the registers as
  they are after it, as the interface document (Resets) requires: the port takes no answer while a
  ``reg_clk`` copy of the core reset is asserted, and the core side drops its acknowledge in reset.
- That copy is asserted asynchronously, so ``reg_ack`` alone takes it. The request falls in the cycle after
  ``reg_ack`` rises, the read data loads at every edge at which ``reg_ack`` may rise, ``reg_ack`` falls
  with ``reg_req``, and the next access is accepted once the core side's acknowledge has fallen.
- ``reg_ack`` rises about five ``reg_clk`` cycles after ``reg_req``, and back-to-back accesses are about
  eight cycles (80 ns) apart, one cycle closer than in release 1.2. A hold set and cleared by two
  back-to-back register writes now lasts about 113 core cycles, within the elastic buffer's 123 cycles of
  cover (the plan, Main sizes and margins).
- The testbench passes on the RTL at 709 ps and 666 ps and on every level's netlists in sign-off, with
  ``core_sweep`` and ``port_sweep`` at 16 more seeds (BP4). A check of every level's final netlist
  (``make reset-crossing``) holds each asynchronously asserted reset to one register of each clock, and
  fails on a top with the fault put back (``make reset-crossing-bad``).

Layouts and sign-off
--------------------

Each top is built again by its own flow: A0's from synthesis, B0's by the timing ECO on it, C0's as B0's
top timed with the C0 partition, and D0's from synthesis. The B0 ECO reads the constraints after the
extraction, so that the port budgets count from the same reference register as at sign-off, chooses the
delay cells at the credit inputs for a hold target of 5 ps, and gives the port buffers of the decoder link
outputs slower masters where flat timing needs more hold.

====================  ========================================  ===============
level                 layout                                    DEF (SHA-256)
====================  ========================================  ===============
``str_carrier``       release 1.2's                             ``f04fd4d5``
``str_top``           new, from synthesis (TL4)                 ``06be5a5c``
``str_carrier_b0``    release 1.2's                             ``977e2d71``
``str_top_b0``        the timing ECO on the new A0 top (TL4)    ``b5ab6470``
``str_carrier_c0``    release 1.2's                             ``68c9db11``
``str_top_c0``        B0's top, timed with the C0 partition     ``b5ab6470``
``str_carrier_d0``    release 1.2's                             ``4dfceebb``
``str_top_d0``        new, from synthesis (TL4)                 ``48c63035``
====================  ========================================  ===============

Each level was signed off again, partitions ahead of their tops:

===================  =====  ===============  ==========================  ===========================
level                run    verdict          setup SS / hold FF          release 1.2 (REL6)
===================  =====  ===============  ==========================  ===========================
``str_carrier``      S27    SIGNOFF PASS     +14.741 / +5.312 ps         the same
``str_top``          S28    SIGNOFF PASS     +17.619 / +5.661 ps         +19.141 / +2.279 ps
``str_carrier_b0``   S29    SIGNOFF PASS     +12.885 / +4.227 ps         the same
``str_top_b0``       S31    SIGNOFF PASS     +10.905 / +2.337 ps         +17.193 / +2.146 ps
``str_carrier_c0``   S30    SIGNOFF PASS     +9.637 / +4.227 ps          the same
``str_top_c0``       S32    SIGNOFF PASS     +10.905 / +2.337 ps         +17.193 / +2.146 ps
``str_carrier_d0``   SD6    SIGNOFF PASS     +7.788 / +5.077 ps          the same
``str_top_d0``       ST5    SIGNOFF PASS     +18.381 / +1.738 ps         +8.448 / +2.573 ps
===================  =====  ===============  ==========================  ===========================

SC2 (``make signoff-checks`` after the last sign-off run, on the layouts of commit 25ab1d3's checksums) ran
every own sign-off script in 20 minutes, beside ``make handoff``, and each passed:

- latency tests of A0 and B0, of C0's copy and of D0's copy
- constraint targets of B0, C0 and D0, 8 sessions each
- flat timing on sign-off's extraction, setup SS / hold FF in ``func`` and ``shift``: A0 +9.40 / +5.28
  ps, B0 +3.25 / +2.31 ps, C0 +6.68 / +2.31 ps, D0 +7.49 / +1.64 ps
- port registers within 26.8 ps (A0), 26.7 ps (B0, C0) and 27.9 ps (D0, window 33.3 ps) of the mean of
  both levels
- IR sums 2.561% / 1.678% (A0), 2.569% / 1.682% (B0), 2.567% / 1.681% (C0), 2.712% / 2.006% (D0)
- SRAM risk: closest setup +100.15 ps (A0 to C0) and +35.36 ps (D0), closest hold +24.15, +22.17, +22.17
  and +27.05 ps, as before
- scan shift of every revision's partition, top and whole block, and the four-state and random-start
  simulations
- layout metrics: SLVT 10.09% (A0), 10.14% (B0, C0) and 6.62% (D0) of the top's cells, hold buffers 5.11%,
  5.16%, 5.16% and 5.11% of its cell area, the partitions as in release 1.2, channels 11.34 and 10.80 um
- frozen checks of B0 against A0 and C0 against B0, and the floorplan and scan checks of the placed and
  routed levels, the D0 partition's utilization listed (73.8% placed, 76.0% routed)
- the reset-crossing check on all eight final netlists, and its failure on the patched top

The smallest margins are D0's: +1.74 ps of hold at the top (ST5, at ``u_regs.captured_wdata[17]``) and
+1.64 ps of flat hold (``dec_data[5]``). At the B0 top the credit registers keep +3.25 to +11.07 ps of flat
setup at SS and +5.15 to +9.44 ps of flat hold at FF (FX1, on the same extraction).

``make handoff`` and ``make handoff-d0`` (H5, HD3) write 112 and 32 files on sign-off's extraction; the
48 standalone constraint files read back with no miss, and the top's views agree with flat timing within
0.62 ps.

Other changes since 1.2
-----------------------

- ``make signoff`` runs the project's own sign-off scripts of every revision after the eight sign-offs
  (``make signoff-checks``) and fails when one of them fails: the latency tests, the constraint targets,
  flat timing, clock skew, the IR sum and the SRAM risk figures, the scan shift simulations of all four
  revisions and the four-state simulations, the layout metrics, the frozen checks, the floorplan and scan
  checks of the placed and routed levels, and the reset-crossing check with its bad case.
- The floorplan and scan check takes its listed misses from ``tests/pending`` itself, one miss of one level
  per row, so that the D0 partition's utilization no longer waives the rest of that check. CI fails a
  listed level with a turned macro (``make floorplan-listed-bad``), and ``make`` runs the D0 partition's
  check.
- The specification states the elastic buffer's cover (123 cycles of hold), ``TAP_i``'s reset value and
  its value while the carrier is disabled, and ten rules that it had left open (the interface document,
  the plan and the carrier datapath document).

Open and listed items
---------------------

- The items of release 1.2 stand, with main's smallest margins: hold +1.74 ps at the D0 top (ST5), flat hold
  +1.64 ps in D0 and flat setup +3.25 ps in B0 at a credit register (SC2).
- The layout flows of the A0 and D0 tops and the partitions' ECOs read the constraints before the
  extraction, so their own timing of the port budgets can count from another reference register than
  sign-off's: at the credit inputs of TL4's A0 top the two read hold 13 to 15 ps apart. Only the B0 ECO
  and the C0 top check read them after it.
- The credit inputs' window and the decoder link outputs' hold depend on where each new top layout puts the
  link registers' clock against that reference; TL3's and TL4's B0 tops needed ECO changes for it.
- ``make layout-metrics`` reads the A0 partition's floorplan utilization as 61.36%, where S7 recorded
  61.99% on the same floorplan. The difference has not been traced.
- Main has had no release run: the sign-off runs and SC2 ran in the development build, not ``make
  signoff`` from a clean clone.

Release 1.2
===========

Release 1.2 of Herbertia-STR is commit ``3a19966``. It adds revision D0, the 1.5 GHz grade at 666 ps,
beside A0, B0 and C0. A0, B0 and C0 are those of release 1.1: the release run REL6 built their six DEFs
byte for byte again, and all eight levels give SIGNOFF PASS in ``func`` and ``shift`` at SS, TT and FF.

Revision D0
-----------

D0 keeps C0's function, every unit, ``EQ_TAPS`` of 8 and all 16 SRAMs, and closes at 666 ps (1.5015 GHz)
as a new layout of both levels, with its own synthesis, floorplan, power grid, clock trees, routing and
sign-off (the plan, Revision D0). Its RTL is C0's, its pins and register map are C0's, and ``ID`` reads the
same. Its constraints take the B0 stepping's uncertainty (21 ps setup, 10 ps hold) and transition limit
(100 ps), and the port budgets keep the base's shares of the cycle.

=================================  ==========================================  ==========================================
item                               C0                                          D0
=================================  ==========================================  ==========================================
``clk`` in ``func``                709 ps                                      666 ps
sources                            ``eco/c0.patch`` applied to a copy          C0's copy with the design descriptions at
                                                                               666 ps (``make d0-source``)
constraints                        ``constraints/str_*_c0.sdc``                ``constraints/str_*_d0.sdc``
layout                             functional ECO on B0's routed partition,    a layout of its own, ``flow/str_carrier_d0``
                                   B0's top                                    and ``flow/str_top_d0``
outline, partition and top         237.7 x 96.7 um, 300.9 x 435.8 um           238.788 x 97.200 um, 301.968 x 436.320 um
sign-off configuration             ``signoff/str_*_c0.toml``                   ``signoff/str_*_d0.toml``
=================================  ==========================================  ==========================================

- **Closure.** The first full pass missed setup by 4.15 ps in the partition and 6.0 ps at the top's
  credit inputs, and flat hold by 5.22 ps at the top's output ports in ``shift``. Closure kept the RTL, the
  budgets, the uncertainty, the derates and both outlines (``runs/closure_d0.rst``). Repair after the clock
  tree aims 15 ps above the period, a closing stage on the routed partition swaps threshold twins on the
  last setup paths (24 flops to SLVT) and resizes in place where the row has room, the top's trees below
  the taps are LVT like the partition's, the credit inputs' delay cells are the mix that reaches the hold
  target with the most setup, and a buffer stands at each of the top's eight scan chain ends.
- **Sign-off.** ``str_carrier_d0`` in SD3: setup +7.79 ps at SS, hold +5.08 ps at FF, IR 0.307% VDD and
  0.326% VSS of 0.4%. ``str_top_d0`` in ST3 with SD3's partition: setup +8.45 ps at ``dec_credit[3]``, hold
  +2.57 ps, IR 2.344% and 1.636% of 2.6% with the partitions' own current. Flat timing on sign-off's
  extraction (FD3): setup +7.49 ps at SS, hold +2.54 ps at FF in ``func`` and ``shift``, IR sum 2.651% VDD
  and 1.962% VSS of 3%.
- **Layout figures** (LM1): SLVT 19.90% of the partition's cells and 9.48% of the top's, hold buffers
  1.44% and 5.32% of cell area, partition utilization 62.14% at the floorplan, channels 10.80 um, port
  registers within 20.5 ps of the mean clock arrival (window 33.3 ps).
- **Integration.** The chip must give D0 433 ps on the decoder link each way and 267 ps from the
  channelizer. Held to the base's 461 and 284 ps, the credit inputs read -19.55 ps (the integration notes,
  Revision D0).
- **Hand-off.** ``make handoff-d0`` writes D0's views of both levels, with the closing stages' scripts;
  ``runs/handoff_manifest_d0.sha256`` lists 32 files.

Other changes since 1.1
-----------------------

- ``make signoff`` signs off all eight levels one after another, then the constraint targets, flat timing,
  clock skew, the IR sum and the SRAM risk figures of each revision. ``make signoff-d0`` does the same for
  D0 alone and stops on a failing level, since the top's run needs a passing partition.
- The CI check runs 69 checks in two chains side by side: the released revisions' as in 1.1, and D0's,
  with its model and source checks, both layouts, their equivalence, floorplan, scan and route checks,
  early sign-off, scan shift of the partition, top and block, constraint targets, layout metrics, pictures,
  the D0 DEFs against ``runs/layout_checksums_d0.sha256`` and D0's hand-off against its manifest.
- The top's floorplan check allows the merge column one M7 track step (1.728 um) beyond 8 um, where D0's
  column is snapped.
- The design review holds rows D12 to D21 from a fresh review of D0's closure.

Release run
-----------

Run REL6 cloned ``3a19966`` afresh and ran, in that clone, the CI check (``.ci/run`` with an empty home),
``make signoff``, ``make handoff``, ``make handoff-d0``, both manifest checks and both checksum checks. The
CI check (CI11) passed all 69 of its checks in 69 minutes, with the D0 partition's floorplan check as its
one listed miss. The eight layouts came out byte for byte the DEFs of the development build: A0, B0 and C0
those of release 1.1 (SHA-256 ``f04fd4d5``, ``cca8289a``, ``977e2d71``, ``e425eac8`` and ``68c9db11``, the
C0 top B0's), and D0's the signed-off layouts of SD3 and ST3 (``4dfceebb``, ``6dd8a10b``).

``make signoff`` ran the eight sign-offs one after another:

===================  ===============  ==========================  ===========  ========
level                verdict          setup SS / hold FF          time         memory
===================  ===============  ==========================  ===========  ========
``str_carrier``      SIGNOFF PASS     +14.741 / +5.312 ps         1,349 s      27.2 GB
``str_top``          SIGNOFF PASS     +19.141 / +2.279 ps         1,634 s      20.8 GB
``str_carrier_b0``   SIGNOFF PASS     +12.885 / +4.227 ps         1,383 s      25.9 GB
``str_top_b0``       SIGNOFF PASS     +17.193 / +2.146 ps         1,634 s      18.8 GB
``str_carrier_c0``   SIGNOFF PASS     +9.637 / +4.227 ps          1,409 s      27.2 GB
``str_top_c0``       SIGNOFF PASS     +17.193 / +2.146 ps         1,639 s      18.2 GB
``str_carrier_d0``   SIGNOFF PASS     +7.788 / +5.077 ps          1,461 s      23.7 GB
``str_top_d0``       SIGNOFF PASS     +8.448 / +2.573 ps          1,703 s      19.5 GB
===================  ===============  ==========================  ===========  ========

Every run gave the setup and hold slack that ``runs/signoff.csv`` records to the last digit, and its
record check passed on every other recorded figure. The constraint targets held on B0's, C0's and D0's
files, in 8 sessions each. Flat timing on sign-off's extraction passed with the figures of REL5 and FD3: A0
setup +14.16 ps at SS and hold +2.29 ps at FF, B0 +11.77 and +2.16 ps, C0 +7.91 and +2.16 ps, D0 +7.49
and +2.54 ps, in ``func`` and ``shift``. Every ``clk`` port register lay within 26.7 ps (A0), 26.6 ps (B0,
C0) and 20.5 ps (D0) of the mean of both levels. The IR sums were 2.509% VDD and 1.647% VSS (A0), 2.516% and
1.651% (B0), 2.514% and 1.650% (C0), and 2.651% and 1.962% (D0). With the SRAMs' timing scaled to the kit's
spread, the closest SRAM paths had +100.15 ps of setup in A0 to C0 and +35.36 ps in D0, and +24.15 ps
(A0), +22.17 ps (B0, C0) and +27.05 ps (D0) of hold. The largest peak of memory was 27.2 GB, in the A0 and
C0 partitions' runs, the first of them beside the new-user trial NU1's build. ``make signoff`` took 3 hours
40 minutes, 3 hours 24 minutes of it in the eight sign-offs.

``make handoff`` built the 112 files of the six released levels again (22 minutes) and ``make handoff-d0``
D0's 32 (12 minutes). Every extraction equalled that of the level's sign-off run at each corner, all 48
standalone constraint files read back with no miss (400 port-path endpoints at each partition, 980 in
``func`` and 1,129 in ``shift`` at each top), the read-back failed on a budget moved by 1 ps, and the top's
views agreed with flat timing within 0.54 ps in A0 to C0 and 0.57 ps in D0 at SS and FF, where a view with
one setup table raised by 10 ps failed. ``make handoff-manifest`` and ``make handoff-manifest-d0`` found
all 112 and all 32 files equal to the committed manifests, and ``make layout-checksums`` and ``make
layout-checksums-d0`` all eight DEFs equal to theirs. ``runs/release_1.2.txt`` is the excerpt of the run's
logs.

Open and listed items
---------------------

- D12 of the design review: the closing stage can judge a wider cell's room from the previous candidate's
  outline. Its placement check stops on any overlap, and the signed-off partition passed it, sign-off's LVS
  and DRC. The fix changes one cell of the signed-off partition, so it waits for D0's next sign-off.
- D20: the closing stage offers RVT cells only their SLVT twins, and takes register endpoints only.
- The D0 partition's own floorplan check misses on placed utilization, 73.8% against its band of 54% to
  70% (``tests/pending``), because placement repair at 666 ps adds area.
- D0's hold margins are the grade's smallest, +2.57 ps at a register-port input of the top and +2.54 ps
  across the levels. The credit inputs' window is about 21 ps wide.
- The SRAM read path keeps +35.36 ps with the SRAM's delays scaled to SS (SR6), below the review's 80 ps,
  a listed risk.
- Sign-off's extraction writes its date into the SPEF, so ``make flow-d0`` writes the partition's views
  again after each extraction, with the same content.
- The items of release 1.1 below stand.

Release 1.1
===========

Release 1.1 of Herbertia-STR is commit ``446dd58``. It adds revision C0, a functional ECO of the tap
centroid on B0's routed partition, beside A0 and B0. A0 and B0 are those of release 1.0.1: the release run
REL5 built their four DEFs byte for byte again, and all six levels give SIGNOFF PASS in ``func`` and
``shift`` at SS, TT and FF.

Revision C0
-----------

A0 and B0 measure the tap centroid about the middle of the span, tap ``(EQ_TAPS - 1) / 2`` = 3.5, while
``TAP_INIT`` loads the main tap at ``EQ_TAPS / 2`` = 4, which settles the strobes about 0.03 symbol early
(the model note, Lock results). C0 measures it about tap ``EQ_TAPS / 2``: the weight of tap ``q`` is
``2 * (q - floor(EQ_TAPS / 2))`` where A0 and B0 take ``2 * q - (EQ_TAPS - 1)`` (the carrier datapath
document, Tap centroid, with the ranges at 4 to 8 taps). The change was specified and reviewed before the
RTL changed; the review's findings are rows C1 to C6 of the design review table.

=================================  ==========================================  ==========================================
item                               B0                                          C0
=================================  ==========================================  ==========================================
centroid weight of tap ``q``       ``2 * q - (EQ_TAPS - 1)``                   ``2 * (q - floor(EQ_TAPS / 2))``
sources                            the frozen RTL, model, cases and bench      ``eco/c0.patch`` applied to a copy
                                                                               (``make c0-source``)
constraints                        ``constraints/str_*_b0.sdc``                ``constraints/str_*_c0.sdc``, which read
                                                                               B0's
layout                             ECO on A0's routed databases                functional ECO on B0's routed partition,
                                                                               ``flow/str_carrier_c0``,
                                                                               ``flow/common/eco_function.tcl``; the top
                                                                               is B0's
sign-off configuration             ``signoff/str_*_b0.toml``                   ``signoff/str_*_c0.toml``
=================================  ==========================================  ==========================================

- **What software sees.** ``CENTROID`` reads lower by the total tap energy, 0 for the reset taps where B0
  reads 0x00100000; with ``centroid_en`` set ``LOOP_V``, ``LOOP_I`` and the symbols differ from B0's as the
  strobes no longer settle early. ``ID`` reads the same in both revisions. A0 and B0 need ``kc_shift`` of 12
  or more while ``centroid_en`` is set (the interface document, Carrier registers).
- **Model check.** ``make c0-model-check`` runs ``qpsk_1212`` for 240,000 sample pairs and holds the mean
  strobe offset over symbols 40,000 to 199,999 within the model note's 0.012 symbol: C0's model gives
  -0.0009 symbol and passes, B0's gives -0.0344 and must fail (OC1). The centroid's unit test at 4 to 8
  taps passes on C0's RTL and fails at 4, 6 and 8 taps on B0's. The bench, its 14 cases (two of them,
  ``qpsk_1212_centroid`` and ``qpsk_1212_rails``, load a tap off the centre so that the weight counts),
  the mutants and the coverage run on the copy.
- **ECO stage.** The corrected RTL is synthesized and compared with B0's routed netlist by simulation of
  4,096 patterns: 64 of 9,858 compare points changed, the data inputs of ``u_centroid.sum`` and
  ``u_centroid.centroid``. The stage removes 469 of B0's cells, adds the revised logic (342 cells after
  mapping) and places it by timing-driven incremental placement with every other instance fixed, repairs the
  new logic alone (380 cells), routes incrementally and adds fill: 722 cells added, 469 removed, none
  resized, none of B0's 118,900 instances moved, 936 nets routed again (sign-off counts 1,372 nets changed).
  The change could not be made in metal alone: synthesis folded the weight's constant low bit into the
  partial products, tying inputs of the old logic leaves 62 of the 64 points wrong, and B0 has no spare
  cells. Of the 37 layers of the GDS, 20 differ from B0's, the base layers and M1 to M6 with their vias
  (``runs/closure_c0.rst``).
- **Top.** The top's RTL is unchanged. Timed with the C0 partition's views, B0's routed top meets setup and
  hold, so it takes no ECO; its DEF is B0's byte for byte and only its GDS, which holds the partitions,
  differs.
- **Frozen.** Sign-off's ``[frozen]`` table holds the C0 partition's ports, clock tree, pins and outline
  against B0. The C0 top's configuration has none, because sign-off refuses a start that equals the final
  layout; ``make frozen-check-c0`` holds the top's DEF to B0's byte for byte and the SRAMs, partitions and
  port registers in place.
- **Hand-off.** ``make handoff`` writes the views of all six levels; the C0 partition's ``eco/`` folder holds
  the patch, the plan, the scripts and the ECO report. ``runs/handoff_manifest.sha256`` lists 112 files.

Other changes since 1.0.1
-------------------------

- ``make signoff`` signs off six levels one after another, then B0's constraint targets on B0's and C0's
  files, flat timing, clock skew, the IR sum and the SRAM risk figures of each revision.
- The CI check runs 44 checks: C0's sources, model, unit tests, bench and coverage, both ECO levels, the
  equivalence of both final netlists with the corrected RTL, the frozen check, C0's metrics, flat timing
  and constraint targets, and the hand-off of six levels against the manifest.

Release run
-----------

Run REL5 cloned ``446dd58`` afresh and ran, in that clone, the CI check (``.ci/run`` with an empty home),
``make signoff``, ``make handoff`` and ``make handoff-manifest``. The CI check (CI5) passed all 44 of its
checks in 85 minutes. The six layouts came out byte for byte the DEFs of the development build and of CI4:
A0 and B0 those of releases 1.0 and 1.0.1 (SHA-256 ``f04fd4d5``, ``cca8289a``, ``977e2d71`` and
``e425eac8``), the C0 partition ``68c9db11`` with the ECO report of EC6 line for line, and the C0 top
B0's top.

``make signoff`` ran the six sign-offs one after another:

===================  ===============  ==========================  ===========  ========
level                verdict          setup SS / hold FF          time         memory
===================  ===============  ==========================  ===========  ========
``str_carrier``      SIGNOFF PASS     +14.741 / +5.312 ps         1,638 s      21.7 GB
``str_top``          SIGNOFF PASS     +19.141 / +2.279 ps         1,775 s      16.2 GB
``str_carrier_b0``   SIGNOFF PASS     +12.885 / +4.227 ps         1,565 s      24.3 GB
``str_top_b0``       SIGNOFF PASS     +17.193 / +2.146 ps         1,874 s      16.8 GB
``str_carrier_c0``   SIGNOFF PASS     +9.637 / +4.227 ps          1,371 s      25.4 GB
``str_top_c0``       SIGNOFF PASS     +17.193 / +2.146 ps         1,641 s      18.1 GB
===================  ===============  ==========================  ===========  ========

Every run gave the setup and hold slack that ``runs/signoff.csv`` records to the last digit, and every
other recorded figure to its printed digits but one: the B0 partition's moved share, which S11 recorded as
0.0143% (17 of 118,900) before release 1.0.1 counted it over A0's 117,541 instances, reads 0.0145%, inside
the record check's 2%. C0's partition kept B0's ports, clock tree, pins and outline (``[frozen]``) and moved
none of B0's instances. B0's constraint targets held on B0's and on C0's constraint files, in 8 sessions
each. Flat timing on sign-off's extraction passed with the figures of REL4 and F8: A0 setup +14.16 ps at SS
and hold +2.29 ps at FF, B0 +11.77 and +2.16 ps, C0 +7.91 and +2.16 ps, with every ``clk`` port register
within 26.7 ps (A0) and 26.6 ps (B0, C0) of the mean of both levels. The IR sums were 2.509% VDD and 1.647%
VSS (A0), 2.516% and 1.651% (B0), 2.514% and 1.650% (C0). With the SRAMs' timing scaled to the kit's spread,
the closest SRAM paths had +100.15 ps of setup in all three revisions and +24.15 ps of hold in A0,
+22.17 ps in B0 and C0. The peak memory of any run was 25.4 GB, and ``make signoff`` took 2 hours
54 minutes.

``make handoff`` built the 112 files of the six levels again (24 minutes). Every extraction equalled that of
the level's sign-off run at each corner, all 36 standalone constraint files read back with no miss (400
port-path endpoints at each partition, 980 in ``func`` and 1,129 in ``shift`` at each top), the read-back
failed on a budget moved by 1 ps, and the top's views of all three revisions agreed with flat timing within
0.54 ps at SS and FF, where a view with one setup table raised by 10 ps failed. ``make handoff-manifest``
found all 112 files equal to the committed manifest, as the CI check had. ``runs/release_1.1.txt`` is the
excerpt of the run's logs.

Open and listed items
---------------------

- The C0 top's sign-off has no ``[frozen]`` table (above); the project's own check stands in.
- Sign-off's ``rtl`` check of the C0 partition rests 3,559 of 28,599 compare points on random cycles, as
  its note says; ``make str_carrier_c0-equivalence`` proves the whole final netlist equal to the corrected
  RTL.
- C0's means over 20,000-symbol blocks of ``qpsk_1212`` reach +0.0113 symbol against the 0.012 bound; the
  model check holds the mean over the stated window. At ``kc_shift`` 12 a short run can't tell the two
  weights apart, which is why the check runs 240,000 pairs.
- C0's partition setup, +9.6 ps, is 3.3 ps below B0's; the worst path now runs through the new centroid
  logic.
- The CI check takes about 90 minutes, against an aim of 30.
- The items of release 1.0.1 below stand, but for the centroid, which C0 corrects in C0 only.

Release 1.0.1
=============

Release 1.0.1 of Herbertia-STR is commit ``10065b0``. It corrects the hand-off views, the checks and the
release run of release 1.0. The RTL, the netlists and the layouts of A0 and B0 are those of release 1.0:
the release run REL4 built the same four DEFs, byte for byte, and all four levels give SIGNOFF PASS with
the same setup and hold slacks.

Changes since 1.0
-----------------

- ``make signoff`` runs the four sign-offs one after another and records each run's time and the peak
  resident memory of its whole process tree. Run side by side, A0 and B0 overran a 48 GB machine while both
  compiled their gate-level simulations. The figures are in ``runs/resources.rst``.
- The hand-off extraction is sign-off's own. ``make handoff`` runs sign-off's parasitics check alone on each
  routed level, checks that its SPEF equals that of the level's sign-off run where one is there, and writes
  the Liberty views and standalone constraints on it. In 1.0 they came from the layout flow's extraction, on
  which flat setup reads +8.2 ps against +14.2 ps on sign-off's, and the top's views missed flat timing on
  sign-off's extraction by up to 10.4 ps at a port (run V1).
- The top's Liberty views are checked against flat timing of the handed-off netlists and extraction on the
  decoder link, the samples and the register port, at SS and FF for both revisions, within 2 ps
  (``make view-check``). A copy of a view with one setup table raised by 10 ps must fail it.
- The top's constraints leave out the input driving cell when views are written, as the partition's do. The
  router's view writer had not counted it, so the views did not change (V1). ``doc/integration.rst`` now
  gives the block's insertion delay from the ``clk`` and ``reg_clk`` pins with no driver, where 1.0 gave
  the mean arrival with a ``BUFx2`` on the port.
- The Liberty views are written with the test controls held as the functional mode holds them.
- CI proves the final netlist of every level of both revisions against the RTL, in place of the placed
  netlists, and holds B0's own constraint targets: hold uncertainty at least 10 ps on ``clk`` and
  ``reg_clk`` and max transition at most 100 ps, as the timer reads each B0 constraint file in each mode at
  SS and FF (``make b0-targets``, with a bad case of each kind).
- The moved share of the ECO has one definition: A0's instances that lie elsewhere or are turned in B0, over
  A0's instances, with fill, decap and tap cells and the macros left out. The ECO's report, the frozen check
  and sign-off's goal now count the same: 17 of 117,541 in the partition (0.014%), none of 11,553 in the
  top. Release 1.0 gave 17 of 118,900 and 0 of 11,565.
- GDS and SPEF files are handed over with a fixed write time, 2000-01-01 00:00:00 in the GDS library and
  structure headers and an empty ``*DATE`` in the SPEF, so that a clean rebuild matches
  ``runs/handoff_manifest.sha256`` in every file.
- Figures through the SRAMs are marked as estimates, and ``make sram-risk`` times the block with the SRAMs'
  delays and checks scaled as the kit's cells spread to SS and FF (1.45 late, 0.75 early,
  ``runs/sram_risk.rst``). No path into or out of an SRAM fails there.

Release run
-----------

Run REL4 cloned ``10065b0`` afresh and ran, in that clone, the CI check (``.ci/run``), ``make signoff``,
``make handoff`` and ``make handoff-manifest``. The CI check passed all 35 of its checks in 66 minutes,
among them the equivalence of the final netlists of all four levels, B0's constraint targets and the
hand-off checked against the committed manifest. The four layouts came out byte for byte the DEFs of REL3
(SHA-256 ``f04fd4d5``, ``cca8289a``, ``977e2d71`` and ``e425eac8``).

``make signoff`` ran the four sign-offs one after another:

===================  ===============  ==========================  ===========  ========
level                verdict          setup SS / hold FF          time         memory
===================  ===============  ==========================  ===========  ========
``str_carrier``      SIGNOFF PASS     +14.741 / +5.312 ps         1,682 s      24.0 GB
``str_top``          SIGNOFF PASS     +19.141 / +2.279 ps         1,926 s      18.2 GB
``str_carrier_b0``   SIGNOFF PASS     +12.885 / +4.227 ps         1,682 s      23.3 GB
``str_top_b0``       SIGNOFF PASS     +17.193 / +2.146 ps         1,949 s      17.3 GB
===================  ===============  ==========================  ===========  ========

Every run gave the setup and hold slack that ``runs/signoff.csv`` records to the last digit. B0's constraint
targets held at both levels, in both modes, at SS and FF. Flat timing on sign-off's extraction passed
with REL3's figures: A0 setup +14.16 ps at SS and hold +2.29 ps at FF, B0 +11.77 and +2.16 ps, with every
``clk`` port register within 26.7 ps (A0) and 26.6 ps (B0) of the mean of both levels, and the IR sums were
2.509% VDD and 1.647% VSS (A0), 2.516% and 1.651% (B0). With the SRAMs' timing scaled to the kit's spread,
the closest SRAM paths had +100.2 ps of setup and +24.2 ps of hold in A0 and +100.2 ps and +22.2 ps in B0.
The peak memory of any run was 24.0 GB, and ``make signoff`` took 2 hours 9 minutes.

``make handoff`` built the 70 files again. Every extraction equalled that of the level's sign-off run, every
standalone constraint file read back with no miss, the read-back failed on a budget moved by 1 ps, and the
top's views of both revisions agreed with flat timing within 0.54 ps at SS and FF, where a view with one
setup table raised by 10 ps failed. ``make handoff-manifest`` found all 70 files equal to the committed
manifest, as the CI check had. ``runs/release_1.0.1.txt`` is the excerpt of the run's logs.

Release 1.0
===========

Release 1.0 of Herbertia-STR is commit ``d78965d``. It holds two revisions of the hard block
``str_top``, each with its carrier partition ``str_carrier`` placed four times: A0, closed at the base
specification, and B0, a timing ECO on A0's routed layouts for the B0 stepping. Both build from that one
checkout, and both give SIGNOFF PASS at both levels in ``func`` and ``shift`` at SS, TT and FF.

Revisions
---------

=================================  ==========================================  ==========================================
item                               A0                                          B0
=================================  ==========================================  ==========================================
hold uncertainty                   5 ps                                        10 ps
setup uncertainty                  21 ps                                       21 ps
max transition, data and clock     150 ps                                      100 ps
constraints                        ``constraints/str_*_func.sdc``,             ``constraints/str_*_b0.sdc``
                                   ``str_*_shift.sdc``
layout                             full flow, ``flow/str_carrier``,            ECO on A0's routed databases,
                                   ``flow/str_top``                            ``flow/str_*_b0``, ``flow/common/eco.tcl``
sign-off configuration             ``signoff/str_carrier.toml``,               ``signoff/str_carrier_b0.toml``,
                                   ``signoff/str_top.toml``                    ``signoff/str_top_b0.toml``
=================================  ==========================================  ==========================================

B0 keeps A0's RTL, netlist logic, ports, pins, outlines, clock trees, SRAM and partition placement and port
registers. Sign-off's ``[frozen]`` table holds logic, ports, pins, outlines and clock trees against A0, and
the project's own check (``make frozen-check``) holds the SRAMs, partitions and port registers in place,
orientation and cell. The register map and every port budget are the same in both.

Sign-off
--------

==========================  ===============  ===============  ===============  ===============
figure                      A0 partition     A0 top           B0 partition     B0 top
==========================  ===============  ===============  ===============  ===============
run                         S7               S9               S11              S13
verdict                     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS     SIGNOFF PASS
setup, SS                   +14.7 ps         +19.1 ps         +12.9 ps         +17.2 ps
hold, FF                    +5.3 ps          +2.3 ps          +4.2 ps          +2.1 ps
IR drop VDD / VSS           0.27 / 0.31%     2.24 / 1.34%     0.27 / 0.31%     2.25 / 1.35%
moved instances             (base)           (base)           17 of 118,900    0 of 11,565 (0%)
                                                              (0.014%)
==========================  ===============  ===============  ===============  ===============

Flat timing across the levels and the IR sum pass for both revisions on sign-off's extractions, in REL3:
A0 setup +14.2 ps at SS, hold +2.3 ps at FF, 2.509% VDD and 1.647% VSS; B0 setup +11.8 ps, hold +2.2 ps,
2.516% VDD and 1.651% VSS, the figures of F7. F6 timed A0 on the layout flow's extraction (setup +8.2 ps,
hold +3.1 ps). The runs are listed in ``runs/README.rst``, and the README's table gives the other figures.
Slack on a path through an SRAM, and the SRAMs' share of power and drop, rest on the SRAMs' typical-only
views with a 10% derate and are estimates (``runs/sram_risk.rst``).

Reproduction
------------

``make signoff`` builds both revisions from a clean checkout and runs the four sign-offs, then flat timing
and the IR sum of each revision. Run REL2 cloned 663bbf3 afresh and built all four layouts, the same DEFs,
byte for byte, as those of S7, S9, S11 and S13. Its first sign-offs failed ``sdc`` and ``record`` at both
partitions, because the make include exports the layout flow's ``FLOW_TEST_PORTS=free`` and sign-off then
timed the test controls free. That was taken out of sign-off's environment in d78965d, a Makefile change
only. REL2's second sign-off was lost with its build folder when the machine was shut down.

Run REL3 cloned d78965d afresh, ran the CI check (``.ci/run``) there, which built every layout of both
revisions, and then ran ``make signoff`` and ``make handoff`` in the same clone. The CI check passed all 31 of
its checks. The A0 layouts came out byte for byte the DEFs of S7 and S9 (SHA-256 ``f04fd4d5`` and
``cca8289a``). The four sign-offs gave SIGNOFF PASS, each with the setup and hold slack that
``runs/signoff.csv`` records for S7, S9, S11 and S13 to the last digit. Flat timing, clock skew and the IR sum
passed for both revisions, and ``make handoff`` built 70 files, each standalone constraint file read back with
no miss and the read-back failing on a budget moved by 1 ps. ``runs/release_1.0.txt`` is the excerpt of its
logs, written by ``runs/release_excerpt.sh``.

Two later commits, ef66dc5 and 6665a6d, rename the equivalence step's make target and settings and change
no layout input. Run CI2, the CI check on a clean clone of 6665a6d, passed all 31 checks and built the same
four DEFs, byte for byte, as REL3.

Hand-off views
--------------

``make handoff`` writes the views of each level and revision to ``build/handoff/LEVEL/``, where LEVEL is
``str_carrier``, ``str_top``, ``str_carrier_b0`` or ``str_top_b0``:

=====================================  ============================================================
file                                   content
=====================================  ============================================================
``DESIGN.gds``                         layout; the top's holds the partitions
``DESIGN.lef``                         abstract
``DESIGN.v``                           netlist
``DESIGN.odb``                         routed database
``DESIGN_SS.lib``, ``_TT``, ``_FF``    timing model of each corner, one session a corner
``DESIGN_SS.spef``, ``_TT``, ``_FF``   extraction; the kit has one set of extraction rules, so the three
                                       files hold the same parasitics
``sdc/DESIGN_MODE_CORNER.sdc``         standalone constraints of ``func`` and ``shift`` at each corner
``eco/``                               B0 only: the ECO script, the revision's configuration and its
                                       ECO report
=====================================  ============================================================

The constraints name no file of a tool's installation. Their port budgets count from the clock arrival at
a reference register near the mean arrival of the port registers, and each file writes that arrival out as
figures in its header and adds it into every port delay. Each is read back against its source
constraints, and every port path must keep its slack within 0.05 ps (pessimism removal left out, which the
written figures cannot carry). The top's timing models count the driving cell that the specification puts
on every input, the partition's do not. The manifest ``runs/handoff_manifest.sha256`` lists the checksum
of every file that REL3 built. A GDS file carries the time at which it was written in its library and
structure headers, so the four GDS checksums hold for REL3's files only: CI2's hand-off matched the other 66
entries of the manifest and differed in the four GDS files.

Open and listed items
---------------------

- The window between setup and hold at the decoder credit inputs is narrow across the levels. Both
  revisions need a delay cell sized by a rule of the flow's own at each credit register, because the
  layout flow's timing reads hold there 10 ps apart from sign-off's (``runs/closure_b0.rst``).
- The ``reg_clk`` tree has 106 ps of skew across its two clock gates (F6), inside its 500 ps window.
- The centroid is measured about the span's centre (tap 3.5) while the main tap resets at tap 4, which
  holds the strobes about 0.03 symbol early in the model.
- A failure of the testbench's credits run was seen once in an early trial and has not been reproduced.
  Its cause is not known (``tb/README.rst``).
- Timing, power and drop through all 16 SRAMs rest on typical-only views with a 10% derate and are
  estimates.
- The hand-off constraints pick their reference register with the router's timer, which at FF took a
  register 9.7 ps later than sign-off's at the top. Integrators should time the block with the figures
  written in each file.
- The GDS files carry their write time, so a rebuild matches the manifest in every file but the GDS.
