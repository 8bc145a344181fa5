Runs
====

One row for each run that decided something. Placement figures are at the slow corner (SS 0.63 V 100 C)
in the ``func`` mode, with scan flops, clock gates, 5% derates and 21 ps uncertainty, before the clock tree
(ideal clocks), so hold, overflow and DRC are not measured yet. Area is the standard-cell area after
placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - cells (synthesized / placed)
     - WNS (ps)
     - TNS (ns)
     - hold (ps, no tree)
     - overflow
     - DRC
     - area (um2)
   * - P1
     - c0026e7
     - str_carrier
     - placement
     - 77,027 / 98,481
     - -420.5
     - -1,084.0
     - 12.0
     - not run
     - not run
     - 13,040
   * - P5
     - fc3b179
     - str_carrier
     - placement
     - 88,532 / 106,039
     - -39.4
     - -43.7
     - 11.3
     - not run
     - not run
     - 13,293
   * - L1
     - 1e57022
     - str_carrier
     - placement
     - 93,554 / 110,969
     - +7.2
     - 0
     - 12.5
     - not run
     - not run
     - see L2
   * - L1
     - 1e57022
     - str_top
     - placement
     - 4,937 / 8,156
     - +71.4
     - 0
     - 13.7
     - not run
     - not run
     - not recorded
   * - L2
     - c77d941
     - str_carrier
     - placement
     - 93,552 / 111,209
     - +11.7
     - 0
     - not recorded
     - not run
     - not run
     - not recorded
   * - L2
     - c77d941
     - str_top
     - placement
     - 4,937 / 8,100 (about)
     - +76.3
     - 0
     - 13.8
     - not run
     - not run
     - not recorded

Other runs:

- B1 (commit 966ba12, the landing checks' bench of both levels): all bench runs pass; ``FIGURE link_msym``
  4849.1 and ``FIGURE carrier_msym`` 1211.9; mutants 2 of 2 items at both levels.
- LT1 (commit 1e57022, ``make latency``): timing loop 15 steps, LMS loop 9 steps.
- M2 (commit c77d941, ``make layout-metrics``): SLVT 8.79% of the partition's cells and 5.07% of the top's,
  partition utilization 62.00% at the floorplan, widest channel between partitions 11.34 um.

- C3 (commit 89f88bf, ``make ci`` on a clean clone, 8 threads, about 40 minutes): 14 of 15 checks passed.
  The partition's early sign-off failed its budget check on ``scan_en`` and ``test_mode`` (an input delay of
  0 ps, where it needs one above zero, and the flow's free test controls leaking into the sign-off modes).
  Both were fixed in the commits after it; the partition's early sign-off then passed on the placement of
  run L3 (commit after 89f88bf: WNS +16.0 ps, TNS 0), and the top's on L2's placement.

- R1 (commit 9faeedf, partition through routing at 8 threads): clock tree WNS -19.2 ps without threshold
  swaps, +16 ps with them at 30% SLVT; routed with the SLVT recovery, +6.1 ps setup at SS, +6.8 ps hold at
  FF, SLVT 24.4%, no router violation.
- S1 (layout of 9faeedf, full ``signoff run`` of the partition): setup +14.2 ps, hold +5.4 ps; failed on
  clock slew at the SRAM's leaf (104.2 ps at TT, 161 ps at SS) and IR drop (1.71%).
- S2 (layout of ecf23a9, full ``signoff run --record`` of the partition): only IR drop fails (0.571%
  against 0.5%); setup +17.9 ps at SS, hold +7.7 ps at FF, 0 router, DRC and LVS faults.
- T1 (commit d403948, top through routing): setup +34.1 ps, hold +1.9 ps at FF in ``--only
  slack,electrical,clocks``; 4.87% hold buffers, 12.6% SLVT, no router violation.
- F1 (layouts of ecf23a9 and 69c1be0, ``make level-checks``): flat setup met in both modes at SS and FF,
  flat hold -2.39 ps at FF on the decoder credit inputs, clock skew and routed floorplans passed.
- S4 (layout of 69c1be0, full ``signoff run --record`` of the top): setup +33.6 ps; hold -2.9 ps at FF on
  four credit inputs; IR drop 3.32% against 2.5%; equivalence failed for the unlisted scan ports and
  passed once listed (E1).

Closure of A0 (``closure_a0.rst``):

- S5 (layout of f98cfde with the M5 straps at 2.7 um, full ``signoff run`` of the partition): IR drop
  0.546% VDD, 0.570% VSS, worst at the odd input SRAM; rtl and equiv failed, since the elastic buffer's RTL
  had changed after that layout was built.
- I1 (top of the S4 grid on S5's partition, ``signoff run --only ir``): 2.67% VDD at the merge buffers,
  with no partition power, since the partition's run had not ended.
- S6 (layout of 6f6709b, partition): every check passed up to gatesim but the pending row of the old IR
  miss; IR 0.27% VDD, 0.31% VSS; stopped before mutants.
- T2, T3 (top layouts of 6f6709b's partition, ``--only slack``): T2 failed removal in shift by 67.8 ps at
  ``u_core_reset_sync``; T3, after 67fa1ed, passed every slack item (setup +19.2 ps, hold +4.5 ps).
- F2 to F5 (``make flat-timing clock-skew`` on trial tops): F2 setup -13.1 ps at ``dec_ready``; F3 (4228efd)
  setup +8.2 ps, hold -6.7 ps at FF on ``dec_credit``; F4 hold -7.7 ps; F5 hold +5.7 ps and setup -14.7 ps.
- S8 (layout of 4228efd, full ``signoff run --record`` of the top, stopped after gatesim): hold -4.9 ps at
  FF on the credit inputs, LVS failed on library cells drawn twice inside the partition; its IR figures had
  no partition power and are not used.
- S7 (layout of a384d86, full ``signoff run --record`` of the partition): SIGNOFF PASS, 28 checks passed;
  setup +14.7 ps at SS, hold +5.3 ps at FF, IR drop 0.27% VDD and 0.31% VSS, clock latency 266.2 ps and
  skew 28.7 ps, port skew 15.6 ps, power 78.6 mW with 0.53 mW of leakage at TT, 117,541 placed cells, SLVT
  18.6% and hold buffers 2.06% (``make layout-metrics``).
- S9 (layout of db48d49, full ``signoff run --record`` of the top): SIGNOFF PASS, 29 checks passed; setup
  +19.1 ps at SS, hold +2.3 ps at FF, IR drop 2.24% VDD and 1.34% VSS with each partition at 78.6 mW,
  clock latency 452.0 ps, LVS clean, DRC 0 judged markers, level check passed on S7; SLVT 12.5% and hold
  buffers 5.40% (``make layout-metrics``), 415.6 mW in all with 1.06 mW of leakage at TT in its report.
- F6 (layouts of S7 and S9, ``make flat-timing clock-skew ir-sum``, on the layout flow's extraction; REL3
  repeats it on sign-off's): flat setup +8.2 ps at SS and hold +3.1 ps at FF in both modes, every port
  register inside the window; IR sum 2.509% VDD, 1.647% VSS (``make ir-sum`` on S7 and S9).
- E2 (the B0 ECO stage on S7's layout, ``make str_carrier_b0-finish``): 17 of 120,182 instances moved
  (0.014%), 1,359 cells added and 44 resized, no threshold swapped, setup +4.7 ps and hold +4.5 ps in the
  flow's timing with B0's constraints, a clean route; signed off in S10.
- E3 (the B0 ECO stage on the top of S9 with E2's partition views, ``make str_top_b0-finish``, general
  repair): 121 of 21,343 instances moved (0.57%), 1,517 cells added and 298 resized, hold +6.3 ps in the
  flow's timing; setup reads -11.4 ps there against the flow's 35 ps port margin. Superseded by E4.
- S10 (E2's layout, full ``signoff run signoff/str_carrier_b0.toml``): every check passed, the frozen
  table against A0 and the moved-cell goal included, except record, since the run was made without
  ``--record`` and ``runs/signoff.csv`` has no row for ``str_carrier_b0``: SIGNOFF FAIL on that alone. The
  B0 top has not been signed off.
- S11 (E2's layout, ``signoff run signoff/str_carrier_b0.toml --record``): SIGNOFF PASS,
  29 checks passed; setup +12.9 ps at SS, hold +4.2 ps at FF, IR drop 0.27% VDD and 0.31% VSS, 78.8 mW,
  17 of 118,900 placed cells moved (0.0143%), 1,359 added, 44 resized, none removed.
- T4 (E3's top, ``signoff run signoff/str_top_b0.toml --only`` every check but drc, levels and the source
  checks): hold -1.28 ps at FF on ``dec_credit[0]``, two pins over 100 ps at SS (215.7 ps after a hold
  buffer); ``make str_top_b0-hold`` then read 10.37% hold buffers (``closure_b0.rst``).
- T5 (a scratch build of the targeted hold repair, commit 1e821f0, ``--only
  slack,electrical,clocks,frozen,goals``): setup +17.2 ps, hold +2.1 ps, no transition miss, frozen
  table passed, no cell moved.
- E4 (the B0 ECO on S9's top with targeted hold repair, ``make flow-b0`` at 1e821f0, the same DEF as T5's):
  4 hold buffers added, 9 cells resized (the four credit delay cells to HB2xp67 SLVT and five hold-buffer
  steps), no instance moved, 26 nets routed again. Superseded by E5.
- S12 (E4's layout, ``signoff run signoff/str_top_b0.toml --record``): SIGNOFF PASS, 30 checks passed;
  setup +17.2 ps at SS, hold +2.1 ps at FF. Superseded by S13.
- F7a (layouts of S11 and S12, ``make flat-timing FLAT_FROM=signoff FLAT_REVISION=b0``): FAILED in shift
  at FF, hold -0.68 ps at ``scan_out[67]``; every other session passed (``closure_b0.rst``).
- E5 (E4 with a BUFx2 at the pin of each of the top's eight chain ends, ``make flow-b0`` at da46384): 12
  cells added, 9 resized, no instance moved, no transition miss in the ECO's timing.
- S13 (E5's layout, ``signoff run signoff/str_top_b0.toml --record``): SIGNOFF PASS, 30 checks passed; setup
  +17.2 ps at SS, hold +2.1 ps at FF, IR drop 2.25% VDD and 1.35% VSS with each partition at S11's 78.8 mW,
  DRC 0 judged markers, LVS clean, level check passed on S11; 0 of 11,565 placed cells moved, 12 added, 9
  resized; 416.6 mW with 1.06 mW of leakage at TT.
- F7 (layouts of S11 and S13, ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=b0``):
  flat setup +11.8 ps at SS and hold +2.2 ps at FF in both modes, every ``clk`` port register within
  26.6 ps of the mean of both levels; IR sum 2.516% VDD, 1.651% VSS.
- M6 (A0 layouts of S7 and S9, B0 layouts of E2 and E5, ``make layout-metrics layout-metrics-b0`` with the
  hold buffers counted with the credit delay cells from commit 22955d3): SLVT 18.64% and 12.52% in A0,
  18.43% and 12.54% in B0; hold buffers 2.06% and 5.42% in A0, 2.67% and 5.48% in B0 (partition, top).
- H1 (``make handoff`` in the working tree at 59e1562 on the layouts of S7, S9, S11 and an intermediate
  B0 top): 70 files, every standalone SDC read back with 0 misses (400 port-path endpoints at the
  partition, 980 in ``func`` and 1,129 in ``shift`` at the top), and the read-back failed on a budget
  moved by 1 ps.
- REL1 (a clean clone of c883a64, ``make signoff``): stopped during its first sign-off runs, when F7a's
  miss called for E5.
- REL2 (a clean clone of 663bbf3, ``make signoff``): built all four layouts, byte for byte the DEFs of
  S7, S9, S11 and S13 (the flow and both ECOs took 18 min). The two partition sign-offs then failed
  ``sdc`` (test controls timed free) and ``record`` (38,090 endpoints recorded, 47,594 timed), because the
  make include exports the layout flow's ``FLOW_TEST_PORTS=free``. After the Makefile fix (d78965d),
  ``make signoff`` then ``make handoff`` in the same clone, no layout stage redone: the partitions were
  passing every check when the machine was shut down, and the run was lost with its build folder.
- REL3 (a clean clone of the release commit d78965d): ``.ci/run``, then ``make signoff`` and ``make handoff``
  in the same clone, on the layouts that the CI check built there. CI: 31 passed, 0 failed (38 min). A0 DEFs
  byte for byte those of S7 and S9; SIGNOFF PASS at all four levels with S7's, S9's, S11's and S13's recorded
  slacks; flat timing on sign-off's extraction A0 setup +14.16 ps at SS and hold +2.29 ps at FF, B0 +11.77 and
  +2.16 ps; ``clk`` port registers within 26.7 ps (A0) and 26.6 ps (B0) of the mean of both levels; IR sum
  2.509% and 1.647% (A0), 2.516% and 1.651% (B0); hand-off 70 files, 0 read-back misses. Excerpt in
  ``release_1.0.txt``, manifest in ``handoff_manifest.sha256``.
- CI2 (a clean clone of 6665a6d, after the equivalence step's renaming): ``.ci/run`` 31 passed, 0 failed
  (43 min); the four DEFs byte for byte REL3's; its hand-off matched 66 of the manifest's 70 checksums, and
  the four GDS files differed by the write time in their headers.
- K1 (the kit's cells at SS, TT and FF in openroad, for the macro factors): BUFx2 1.44, 1.50, 1.40 and
  1.57 times its TT delay at SS and 0.75, 0.72, 0.78 and 0.69 at FF (LVT, RVT, SLVT, SRAM threshold);
  SDFHx1 clock to QN 1.43 and 0.75 (``sram_risk.rst``).
- SR1 to SR3 (``make sram-risk``, macro delays and checks times 1.45 at SS and 0.75 at FF): no negative
  slack; closest setup +98.6 ps out of the partition macros, closest hold +23.5 ps into them in B0 (SR2),
  +25.5 ps in A0 (SR1, flow's extraction) and +24.2 ps on sign-off's extraction (SR3).
- V1 (the build's layouts of both revisions, ``make view-check``, also with ``FLAT_REVISION=b0``, and
  ``make view-check-bad``): the top's views written again with the clock ports undriven (65e568c) equal the
  earlier ones byte for byte at every corner of both revisions, so the view writer had not counted the
  driving cell. The model agrees with flat timing within 0.53 ps on every port bit, A0 and B0, SS and FF.
  Insertion delay of ``clk`` at SS, mean early and late arrival: 407.4 and 470.3 ps at the top's registers,
  408.8 and 477.7 ps at both levels' (419.4 and 485.8, 420.8 and 493.2 ps with a BUFx2 on the port); at FF
  239.1 and 273.9, 238.0 and 275.7 ps (245.2 and 281.4, 244.1 and 283.2 ps). ``reg_clk``: 112.3 and
  132.5 ps at SS, 62.9 and 73.6 ps at FF (139.2 and 164.8, 74.4 and 87.2 ps driven). On sign-off's
  extraction (A0) the hand-off views, written from the flow's, miss by up to 10.4 ps of setup at
  ``reg_rdata[15]`` and 7.1 ps of hold at ``chn_data[1]`` (SS), 5.8 ps at FF; views written from sign-off's
  extraction agree within 0.54 ps there. The doctored view failed with a miss at ``dec_credit[0]`` alone.

- H2 (``make handoff`` at 534f9a5 on a copy of CI2's build, the same four DEFs): every level's extraction by
  sign-off's parasitics check, its Liberty views and standalone constraints on it (0 read-back misses), the
  top's views of both revisions against flat timing of the handed-off netlists and extraction within 0.48 ps
  at SS, and the doctored view failing; 70 files. Its ``MANIFEST.sha256`` is the committed
  ``handoff_manifest.sha256``, which REL4 and CI rebuild against.

- S14, S15, S16 (the layouts of REL3; ``signoff run`` of ``str_carrier``, ``str_top`` and ``str_carrier_b0``
  under ``tests/resources/peak_memory.py``, working tree between 65e568c and 259036f): SIGNOFF PASS each,
  1,666 s and 23.8 GB, 1,959 s and 18.7 GB, 1,714 s and 30.8 GB (peak resident memory of the run's process
  tree); S16 with the moved share over A0's instances, 17 of 117,541 (0.0145%) (``resources.rst``).
- CI3 (the CI check of REL4, a clean clone of 10065b0): 35 passed, 0 failed (66 min, the first 25 beside
  S16); the final netlists of all four levels proved against the RTL; its hand-off equal to H2's manifest in
  all 70 files.
- REL4 (a clean clone of the release 1.0.1 commit 10065b0): CI3, then ``make signoff``, ``make handoff`` and
  ``make handoff-manifest`` in the same clone. CI: 35 passed (CI3). DEFs byte for byte REL3's. ``make signoff``
  (2 h 9 min): the four levels one after another, each SIGNOFF PASS with the setup and hold slacks of
  ``signoff.csv`` to the last digit, 1,682 s and 24.0 GB, 1,926 s and 18.2 GB, 1,682 s and 23.3 GB, 1,949 s
  and 17.3 GB (``resources.rst``); B0's constraint targets held in 8 sessions; flat timing A0 +14.16 ps at SS
  and +2.29 ps at FF, B0 +11.77 and +2.16 ps; port registers within 26.7 and 26.6 ps of the mean; IR sums
  2.509% and 1.647% (A0), 2.516% and 1.651% (B0); SRAM risk with no negative slack (``sram_risk.rst``).
  ``make handoff``: every extraction equal to its sign-off run's, 0 read-back misses, the top's views within
  0.54 ps of flat timing at SS and FF in both revisions, the doctored view failing; all 70 files equal to the
  committed manifest. Excerpt in ``release_1.0.1.txt``.

- EC1 to EC6 (revision C0, the functional ECO of the tap centroid on B0's routed partition, working tree
  from 117e7bc): the plan compares 9,858 points and changes the 64 data inputs of ``u_centroid.sum`` and
  ``u_centroid.centroid``, removing 469 of B0's cells and adding 468. EC1 to EC4 placed the new cells by the
  pull of their neighbours or in the removed cells' places and missed setup by 62 to 121 ps once routed; EC5
  placed them by timing-driven placement with everything else fixed (+2.0 ps, and +4.7 ps with the B0
  gates that drive new loads resizable, 4 threads). EC6 (``make flow-c0`` at 6 threads, e1420aa's flow):
  setup +1.6 ps and hold +4.5 ps on the flow's extraction, 722 cells added (342 of the revised logic), 469
  removed, none of B0's 118,900 instances moved or resized, 936 nets routed again, no router violation
  (``closure_c0.rst``).
- MO1 (simulation of B0's netlist with inputs of the old logic tied, ``eco_diff.py``'s classes): tying the
  127 pins that the power registers drive, or the 51 pins that carry bits of the power sum, leaves 62 of the
  64 changed points wrong, so the change can't be made with B0's cells alone.
- LD1 (``tests/layout/layer_diff.py`` on B0's and EC6's partition GDS, 10 minutes): 20 of 37 layers differ,
  the base layers and M1 to M6 with their vias.
- Q1 (``make str_carrier_c0-equivalence`` and ``str_top_c0-equivalence`` on EC6): the C0 partition's final
  netlist equal to the corrected RTL (244 s), the C0 top's to the top's RTL (2 s).
- S17 (EC6's layout, ``signoff run signoff/str_carrier_c0.toml --record`` at 5ef389a's patch): SIGNOFF PASS,
  29 checks passed; setup +9.6 ps at SS, hold +4.2 ps at FF, IR drop 0.31%, 78.8 mW; frozen table against
  B0 (ports, clock tree, pins, outline) held; 722 cells added, 469 removed, none resized or moved, 1,372
  nets routed again by sign-off's count; bench 14 of 14 on the C0 cases, lines 99.9% and branches 97.4%,
  mutants 30 of 30 and 17 of 20 in control logic; 1,984 s and 26.5 GB. A first run (S17a) ran the C0 RTL
  against B0's cases and failed bench, mutants and coverage on symbol 19 of ``qpsk_1212``; the testbench now
  takes its case folder from the C0 design description.
- M7 (EC6 and the C0 top, ``make layout-metrics-c0 frozen-check-c0``): SLVT 18.38% and 12.54%, hold
  buffers 2.67% and 5.48% of cell area (partition, top); no macro, partition or port register moved, 0 of
  118,900 and 0 of 11,565 instances moved.
- OC1 (``make c0-model-check c0-unit``, 73b0840): the settled offset of ``qpsk_1212`` over symbols 40,000 to
  199,999, -0.0009 symbol for C0's model and -0.0344 for the frozen one, against 0.012; the centroid's
  unit test at 4 to 8 taps passes on C0's RTL and fails at 4, 6 and 8 taps on B0's; latency 15 and 9 steps
  in the copy.
- S18a (the C0 top, B0's DEF byte for byte with the C0 partition's views and GDS, ``signoff run
  signoff/str_top_c0.toml --record``): every check passed but frozen (``frozen.start is the final layout
  itself``) and the moved-cell goal, which needs frozen's figures: SIGNOFF FAIL on those alone. The C0
  top's configuration then dropped its [frozen] table and that goal, and the own frozen check compares the
  DEF with B0's instead.
- S18 (the same layout, ``signoff run signoff/str_top_c0.toml --record`` at 4ca21e3): SIGNOFF PASS, 29
  checks passed, frozen not applicable; setup +17.2 ps at SS, hold +2.1 ps at FF, as S13; IR drop 2.25% VDD
  and 1.35% VSS with each partition at S17's 78.8 mW; DRC 0 judged markers, LVS clean, level check passed
  on S17; 416.3 mW with 1.06 mW of leakage at TT; lines 99.9% and branches 97.8% on the C0 cases; 1,928 s and
  19.1 GB.
- F8 (layouts of S17 and S18a, ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=c0``):
  flat setup +7.9 ps at SS and hold +2.2 ps at FF in both modes, every ``clk`` port register within
  26.6 ps of the mean of both levels; IR sum 2.514% VDD, 1.650% VSS (partition 0.27% and 0.31%, top 2.25%
  and 1.35%). S18a's extraction is the same layout's as S18's.
- SR4 (``make sram-risk FLAT_FROM=signoff FLAT_REVISION=c0`` on S17 and S18a): no negative slack; closest
  setup +100.15 ps out of the partition SRAMs, closest hold +22.17 ps into them, as in B0.
- H3 (``make str_carrier_c0-handoff`` and ``str_top_c0-handoff`` on EC6's layouts, with S17's and S18a's
  extraction to compare, then ``make view-check FLAT_FROM=handoff FLAT_REVISION=c0``): every extraction
  equal to the sign-off run's, 0 read-back misses (400 port-path endpoints at the partition, 980 in ``func``
  and 1,129 in ``shift`` at the top), the top's views within 0.54 ps of flat timing; 42 files, which with
  H2's 70 make the committed manifest.
- CI4 (a clean clone of 4ca21e3, ``.ci/run`` with an empty home): 44 passed, 0 failed (90 min). The six DEFs
  came out byte for byte: A0 and B0 as REL4's (``f04fd4d5``, ``cca8289a``, ``977e2d71``, ``e425eac8``), the C0
  partition as EC6's (``68c9db11``) and the C0 top as B0's top; the C0 ECO report equal to EC6's; both C0
  final netlists proved; the hand-off of all six levels equal to the committed manifest in all 112 files.

- CI5 (the CI check of REL5, a clean clone of 446dd58, ``.ci/run`` with an empty home): 44 passed, 0 failed
  (85 min); the six DEFs byte for byte CI4's, the C0 ECO report equal to EC6's, both C0 final netlists
  proved, the hand-off of all six levels equal to the committed manifest in all 112 files.
- REL5 (a clean clone of the release 1.1 commit 446dd58): CI5, then ``make signoff``, ``make handoff`` and
  ``make handoff-manifest`` in the same clone. ``make signoff`` (2 h 54 min): the six levels one after
  another, each SIGNOFF PASS with the setup and hold slacks of ``signoff.csv`` to the last digit, and every
  other recorded figure to its printed digits but the B0 partition's moved share (0.0143% recorded by S11
  over 118,900 instances, 0.0145% read over A0's 117,541 since release 1.0.1, inside the record check's
  2%); 1,638 s and 21.7 GB, 1,775 s and 16.2 GB, 1,565 s and 24.3 GB, 1,874 s and 16.8 GB, 1,371 s and
  25.4 GB, 1,641 s and 18.1 GB (``resources.rst``); B0's constraint targets held on B0's and C0's files in
  8 sessions each; flat timing A0 +14.16 ps at SS and +2.29 ps at FF, B0 +11.77 and +2.16 ps, C0 +7.91 and
  +2.16 ps; port registers within 26.7, 26.6 and 26.6 ps of the mean; IR sums 2.509% and 1.647% (A0), 2.516%
  and 1.651% (B0), 2.514% and 1.650% (C0); SRAM risk closest setup +100.15 ps in all three, closest hold
  +24.15, +22.17 and +22.17 ps. ``make handoff`` (24 min): every extraction equal to its sign-off run's, 36
  standalone constraint files with 0 read-back misses, the top's views within 0.54 ps of flat timing at SS
  and FF in all three revisions, the doctored view and the moved budget failing; all 112 files equal to the
  committed manifest. Excerpt in ``release_1.1.txt``.

- RC1 (REL5's B0 partition layout in the development build, ``signoff run signoff/str_carrier_b0.toml
  --only frozen,placement,goals --record``): the record of the B0 partition's moved share under release
  1.0.1's count, 17 of A0's 117,541 instances (0.014463%), in place of S11's 0.0142977; frozen and placement
  passed, and the goals check failed only on the bench figure, which a run of those checks does not make.
- DS1, DP1 (revision D0 at 666 ps, ``make str_carrier_d0-synth``, ``-outline`` and ``-place`` at 46def7a,
  8 threads): 95,737 synthesized cells, 9,415 registers, 13,130.1 um2, estimated 29 ps short of the period;
  outline 238.788 x 97.200 um at 62%; placed WNS -1.3 ps, TNS -1.6 ps, hold +14.2 ps, 133,953 cells,
  16,032.5 um2, SLVT 10.7% (``first_pass_d0.rst``).
- DB1 (``signoff run signoff/str_carrier_d0.toml --only lock,design,bench,mutants,coverage`` on D0's RTL at
  666 ps): all five passed; 1,290.2 Msym/s on the slowest carrier, 5,162.2 on the link, lines 99.86% and
  branches 97.37%.
- DR1 (DP1's placement through the clock tree, routing and GDS, 8 min 19 s at 8 threads): setup -18.7 ps
  at SS (TNS -3,467.5 ps), hold +6.0 ps at FF on the flow's extraction, 138,354 cells, SLVT 15.0%, no
  router violation.
- TS1, TP1, TR1, TR2 (``str_top_d0`` on DR1's views, written on sign-off's extraction of DR1): 4,979
  synthesized cells; placed WNS +39.1 ps, 9,986 cells. TR1 stopped in the routed top's extraction with 22
  faults and 121 router markers at the merge buffers' pin column; TR2, with the column kept off the M7
  tracks (d226e30), routed with none: setup -4.4 ps at the decoder credit registers and hold +4.8 ps at FF on
  the flow's extraction, 11,580 cells.
- CK1 (the flow's final databases and extraction of the A0 and D0 partitions at SS, no driver on the clock
  pin): partition register clock arrival 264.1 ps mean (248.8 to 285.8) in A0, 272.2 ps (263.9 to 299.6) in
  D0.
- FT1 (DR1 and TR2, ``make flat-timing clock-skew FLAT_REVISION=d0`` on the flow's extraction): setup
  -18.62 ps at SS in ``func`` (3,201 endpoints, the partitions' own and the credit inputs at -18.26 ps),
  +91.04 ps at FF; hold +3.85 ps at SS and +0.08 ps at FF; ``shift`` passes; mean ``clk`` arrival 466.8 ps at
  SS, port registers within 23.5 ps of it (window 33.3 ps).
- DL1 (``make d0-model-check d0-latency``): the model checks pass on D0's copy; timing loop 15 steps and LMS
  loop 9 steps, against 20 and 10.
- DQ1 (``make str_carrier_d0-equivalence`` and ``str_top_d0-equivalence`` on DR1 and TR2): both final
  netlists equal to D0's RTL (168 s and 2 s).
- CT1, CT2 (``make b0-targets TARGET_REVISION=d0`` on DR1 and TR2): 8 sessions passed, ``clk`` at 666 ps in
  ``func`` at both levels; CT2, asked for 709 ps, failed in the 4 ``func`` sessions on the period alone
  (``make d0-targets-bad``).
- SD1, ST1 (``signoff run signoff/str_carrier_d0.toml`` and ``str_top_d0.toml`` on DR1 and TR2, before the
  outline goals): SIGNOFF FAIL at both levels, 27 checks passed each. The partition failed slack (-11.9 ps
  at SS in ``func``, 216 endpoints, 591.6 ps in all) and record (no D0 row); IR 0.293% VDD and 0.326% VSS,
  85.1 mW; 1,696 s and 24.7 GB. The top failed slack (-13.7 ps at ``dec_credit[3]``, and the partition
  view's minimum period -12.4 ps), levels (no passing run of the partition) and record; IR 1.542% VDD
  without the partitions' own current; 2,557 s and 18.1 GB beside CI6.
- FD1 (SD1 and ST1, ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=d0``): setup
  -19.52 ps at SS (919 endpoints), hold -0.39 ps at FF at one output port; IR sum 1.834% VDD, low because
  ST1 left out the partitions' current.
- CK2, CK3 (trials from DP1's placement in a scratch clone): CK2 builds the partition's tree of LVT
  buffers (insertion 228.8 ps against 272.2 ps at SS, routed -9.9 ps and TNS -299.7 ps against DR1's -18.7
  ps and -3,467.5 ps, hold +6.5 ps at FF, no router violation) and was taken (c42e1a1); CK3 gave the
  top's trees below the taps the same list and read -30.3 ps at the credit inputs against -13.1 ps, and was
  not taken.
- DR2, TS2, TP2, TR3 (``make str_carrier_d0-finish``, ``d0-carrier-views``, ``str_top_d0-finish`` at
  c42e1a1): the partition CK2's DEF byte for byte; the top 5,003 synthesized cells, placed +38.7 ps,
  routed -13.1 ps at ``u_link.credit_q[3]`` and hold +5.0 ps at FF, 11,427 cells, no router violation.
- FT2 (DR2 and TR3, ``make flat-timing clock-skew FLAT_REVISION=d0``): setup -9.95 ps at SS (466
  endpoints), the credit inputs -7.51 ps; hold -5.77 ps at FF at 39 output-port endpoints in ``func`` and
  -7.24 ps at 41 in ``shift``; mean ``clk`` arrival 423.9 ps at SS, port registers within 12.4 ps at SS and
  17.6 ps at FF.
- SD2 (``signoff run signoff/str_carrier_d0.toml`` on DR2, with the outline goals): SIGNOFF FAIL on slack
  (-4.15 ps at SS, 16 endpoints, 25.6 ps in all) and record; the goals passed; IR 0.260% VDD and 0.339%
  VSS, 85.7 mW, port registers within 7.8 ps of their mean; 1,752 s and 24.5 GB.
- ST2 (``signoff run signoff/str_top_d0.toml`` on TR3 with DR2's views, with the outline goals): SIGNOFF
  FAIL on slack (-6.0 ps at ``dec_credit[3]``, and the partition view's minimum period -4.2 ps), levels and
  record; the goals passed; hold +3.3 ps at FF; IR 1.504% VDD without the partitions' own current; 2,557 s
  and 15.2 GB.
- FD2 (SD2 and ST2, ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=d0``): setup
  -4.24 ps at SS (65 endpoints, TNS -109.1 ps), the credit inputs -0.14 ps; hold -0.11 ps at FF in ``func``
  and -5.22 ps in ``shift`` at the top's output ports; port registers within 21.7 ps of the mean of 422.4 ps;
  IR sum 1.764% VDD and 1.064% VSS, low while the top leaves out the partitions' current.
- SR5 (``make sram-risk FLAT_FROM=signoff FLAT_REVISION=d0`` on SD2 and ST2): no negative slack; closest
  setup +26.7 ps from the elastic buffer's SRAM to its window register, closest hold +25.0 ps.
- CI6 (a clean clone of 6d7fcb1, ``.ci/run`` with an empty home, beside ST1, CK2 and SD2): 57 passed, 0
  failed, 94.5 min; the six released DEFs equal to ``layout_checksums.sha256``; both D0 DEFs byte for byte
  DR1's and TR2's (``6858f326``, ``7164149b``).
- CI7 (a clean clone of d09c89f, ``.ci/run`` with an empty home, beside ST2, FD2 and SR5): 57 passed, 0
  failed, 88.3 min; the six released DEFs equal to their checksums, both D0 DEFs byte for byte DR2's and
  TR3's (``084415cc``, ``cab95bb1``), both D0 final netlists proved, the hand-off of A0 to C0 equal to the
  manifest in all 112 files.

- DC1 to DC5 (D0 partition closure trials from DP1's placement, ``runs/closure_d0.rst``): DC1 repairs
  after the tree with 15 ps in hand (after the tree +4.0 ps, routed -3.9 ps on the flow's extraction and
  -0.46 ps on sign-off's, 3 endpoints); DC2 and DC3, with the LMS step registers one clock buffer earlier
  (DC2 also with the read window in a region), read -42.2 and -40.1 ps after the tree and were stopped;
  DC4 is DC1 with the closing stage on the routed layout (24 threshold swaps, one resize; routed +3.2 ps
  setup and +5.8 ps hold on the flow's extraction, +7.49 ps setup on sign-off's; 137,721 cells, DEF
  ``4dfceebb``, rebuilt byte for byte in a clean clone at c0d80b9); DC5, the region alone in a scratch
  clone at 6 threads, read -44.8 ps after the tree and stopped in the closing stage on 102 overlaps.
- TC1 to TC5 (D0 top closure trials, timed with sign-off's timer on the flow's extraction): TC1, LVT trees
  below the taps and one SLVT HB4 per credit register, -47.4 ps setup at ``dec_credit[3]``; TC2 with the
  delay-cell mix, +4.3 / +7.8 ps (setup SS / hold FF) on DR2's views; TC3 on DC4's views +8.9 / +7.3 ps,
  with ``u_merge2.fill_q[8]`` at -0.01 ps; TC4 with the closing stage (5 threshold swaps), +26.5 ps there;
  TC5 with a buffer at
  each of the top's chain ends, DEF ``6dd8a10b``.
- FT3, FT4 (``make flat-timing clock-skew FLAT_REVISION=d0`` on DC4 with TC4 and TC5, the flow's
  extraction): setup +3.24 ps at SS in ``func``; hold +4.02 ps at FF in ``func``; in ``shift`` at FF -2.57 ps
  at two of the top's scan outputs in FT3 and +4.02 ps in FT4; port registers within 14.3 ps of the mean
  of 421.6 ps at SS and 15.5 ps of 253.5 ps at FF.
- LM1 (``make layout-metrics-d0`` on DC4 and TC5): SLVT 19.90% of the partition's cells and 9.48% of the
  top's, hold buffers 1.44% and 5.32% of cell area, partition utilization 62.14% at the floorplan, channels
  10.80 um.
- SD3 (``signoff run signoff/str_carrier_d0.toml -j 7 --record`` on DC4): SIGNOFF PASS, 28 checks passed;
  setup +7.79 ps at SS, hold +5.08 ps at FF, IR 0.307% VDD and 0.326% VSS, 86.1 mW (0.60 mW leakage), port
  registers within 8.0 ps of their mean of 217.7 ps at SS, 95,735 synthesized cells, cell area 16,535.8
  um2 (75.6% of the core with the macros), lines 99.86% and branches 97.37%; 1,467 s and 24.9 GB.

- ST3 (``signoff run signoff/str_top_d0.toml -j 6 --record`` on TC5 with DC4's views, after SD3): SIGNOFF
  PASS, 29 checks passed; setup +8.45 ps at ``dec_credit[3]``, the partition view's minimum period +7.50 ps,
  hold +2.57 ps at FF, IR 2.344% VDD and 1.636% VSS with the partitions' own current, 452.8 mW (1.06 mW
  leakage), 4,973 synthesized cells, lines 99.90% and branches 97.78% (top bench); 2,101 s and 18.0 GB. A first start stopped in LVS on a top GDS written without the shared-cell redraw, and was
  restarted after it.
- FD3 (SD3 and ST3, ``make flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=d0``): setup
  +7.49 ps at SS, hold +2.54 ps at FF in ``func`` and in ``shift``, boundary paths at least +56.16 ps of setup
  and +22.87 ps of hold, port registers within 20.5 ps of the mean of 419.8 ps; IR sum 2.651% VDD and
  1.962% VSS.
- SR6 (``make sram-risk FLAT_FROM=signoff FLAT_REVISION=d0`` on SD3 and ST3): no negative slack; closest
  setup +35.36 ps from the elastic buffer's odd SRAM to ``u_elastic.window[2][7]``, closest hold +27.05 ps
  into the partition SRAMs.

- HD1 (``make handoff-d0`` on DC4 and TC5 after SD3 and ST3): both D0 levels' hand-off views on sign-off's
  extraction, equal to the sign-off runs' at SS, TT and FF; the standalone constraints read back with no
  miss (400 and 980 to 1,129 port path endpoints a file); the top's views against flat timing within 0.57
  ps; 32 files in ``runs/handoff_manifest_d0.sha256`` (``make handoff-manifest-d0`` seen failing on a
  changed checksum).

- DK1 (the own checks on DC4 and TC5): scan shift of the D0 partition, top and block passed (16, 72 and 72
  chains); route check passed at both levels; early sign-off of both placed levels passed its five checks;
  the floorplan check passed at the top with the merge column's track step allowed, and missed at the
  partition on placed utilization (73.8% against 54% to 70%), listed in ``tests/pending``.

- CI9 (a clean clone of ea45008, ``.ci/run`` with an empty home): 68 passed, 0 failed, with the D0
  partition's floorplan check as the listed miss, in 71.7 min; both D0 DEFs byte for byte DC4's and TC5's
  (``4dfceebb``, ``6dd8a10b``), the six released DEFs equal to their checksums, D0's hand-off 32 of 32 and
  the released hand-off 112 of 112 files equal to their manifests.
- CI10 (a clean clone of 5fa9051, ``.ci/run`` with an empty home): 68 passed, 0 failed, the same listed
  miss, 69.4 min. A second CI check of 5fa9051 failed on its pictures step (67 passed, 1 failed): that
  step named every level, the D0 levels too, and routed the D0 top while the D0 chain beside it was
  routing the same level. Since 3a19966 each chain draws only its own levels' pictures (69 checks).
- CI11 (REL6's CI check, a clean clone of 3a19966, ``.ci/run`` with an empty home): 69 passed, 0 failed,
  the same listed miss, 69.4 min (4,163 s), peak memory 19.2 GB over the whole run (its largest process
  4.0 GB, synthesis); the six released DEFs and both D0 DEFs equal to their checksums, the hand-off 112 of
  112 and D0's 32 of 32 files equal to their manifests.
- REL6 (a clean clone of the release 1.2 commit 3a19966): CI11, then ``make signoff``, ``make handoff``,
  ``make handoff-manifest``, ``make handoff-d0``, ``make handoff-manifest-d0``, ``make layout-checksums``
  and ``make layout-checksums-d0`` in the same clone. ``make signoff`` (3 h 40 min): the eight levels one
  after another, each SIGNOFF PASS with the setup and hold slacks of ``signoff.csv`` to the last digit and
  its record check passed; 1,349 s and 27.2 GB, 1,634 s and 20.8 GB, 1,383 s and 25.9 GB, 1,634 s and
  18.8 GB, 1,409 s and 27.2 GB, 1,639 s and 18.2 GB, 1,461 s and 23.7 GB, 1,703 s and 19.5 GB
  (``resources.rst``); the constraint targets held on B0's, C0's and D0's files in 8 sessions each; flat
  timing A0 +14.16 ps at SS and +2.29 ps at FF, B0 +11.77 and +2.16 ps, C0 +7.91 and +2.16 ps, D0 +7.49 and
  +2.54 ps; port registers within 26.7, 26.6, 26.6 and 20.5 ps of the mean; IR sums 2.509% and 1.647% (A0),
  2.516% and 1.651% (B0), 2.514% and 1.650% (C0), 2.651% and 1.962% (D0); SRAM risk closest setup +100.15 ps
  (A0 to C0) and +35.36 ps (D0), closest hold +24.15, +22.17, +22.17 and +27.05 ps. ``make handoff`` (22
  min) and ``make handoff-d0`` (12 min): every extraction equal to its sign-off run's, 48 standalone
  constraint files with 0 read-back misses, the top's views within 0.54 ps (A0 to C0) and 0.57 ps (D0) of
  flat timing, the doctored view and the moved budget failing; 112 and 32 files equal to the committed
  manifests, all eight DEFs equal to their checksums. Excerpt in ``release_1.2.txt``.
- NU1 (a new user's trial of the README in a clean clone of 3a19966, beside REL6's first sign-off): ``make
  d0-source`` (12 s) and ``make flow-d0`` (15 min 30 s, largest process 3.0 GB) as the README gives them,
  then ``make layout-checksums-d0``: both D0 DEFs OK. The flow's own report read setup +3.2 ps at SS and
  hold +5.8 ps at FF in the partition (137,481 cells, SLVT 19.93%) and +7.1 ps and +4.0 ps at the top
  (11,545 cells). A second ``make flow-d0`` redid only the partition's extraction (273 s), with the DEFs
  unchanged. ``make signoff-d0`` was read in a dry run only, since its memory does not fit beside REL6's
  sign-off; REL6 signs off the same D0 layouts. The trial's eight findings on the README (``.ci/run``, the
  checksum targets, the whole sequence of ``make signoff-d0``, thread counts, what a finished build
  prints, the dry run) are answered in the README's Using it section.

Register port repair (``register_port.rst``):

- BP1 (commit 650ba0c's RTL with the testbench's new ``core_sweep``, seed 9): 26 of 116 offsets wrong; an
  access answered after ``rst_n`` fell acted on the registers from before the reset.
- BP2 (commit 60e43b0, the testbench in Verilator): all eleven runs pass on the repaired RTL, and
  ``core_sweep`` and ``port_sweep`` at seeds 1 to 8 and 11 to 18; the register port's unit test passes
  (52 reads answered before the reset, 78 after) and fails on two mutants of the repair.
- TL1 (commit 5a76edc, every level rebuilt at 6 threads, the D0 partition at 8): the four partitions byte
  for byte those of release 1.2; new tops, flow's final report setup SS / hold FF: A0 +27.0 / +4.9 ps, B0
  and C0 +1.0 / +5.9 ps, D0 +7.4 / +3.8 ps; the four final netlists equal to the repaired RTL.
- S19 (TL1's B0 partition, ``signoff run --record``): SIGNOFF PASS, setup +12.885 ps, hold +4.227 ps,
  every recorded figure as in release 1.2; 1,454 s, 27.8 GB.
- S20 (TL1's B0 top): SIGNOFF PASS at setup +0.553 ps and hold +3.816 ps; superseded by S24.
- F9 (S19 and S20, ``make flat-timing FLAT_FROM=signoff FLAT_REVISION=b0``): setup -2.49 ps at SS on
  ``credit_q[2]``, hold at FF +6.85 to +9.54 ps on the four credit registers.
- TL2 (commit fdb615b, the B0 ECO's credit-input step with every mix of the nearest three delay cells,
  f12e8a6, and a hold target of 10 ps): B0's and C0's tops again, final report +18.2 / +5.9 ps, one DEF
  (044d95b2); flat on the flow's extraction at the credit registers +7.86 ps setup and +9.61 ps hold at
  worst (TL1: -9.38 ps setup); both netlists equal to the repaired RTL.
- S21, S22, SD4 (``signoff run --record`` of the C0, A0 and D0 partitions on TL1): SIGNOFF PASS, each
  recorded figure as in release 1.2; 1,632 s and 26.4 GB, 1,664 s and 23.3 GB, 1,937 s and 24.6 GB.
- S23, ST4, S24, S25 (``signoff run --record`` of the A0 and D0 tops on TL1 and the B0 and C0 tops on TL2,
  after their partitions' runs): SIGNOFF PASS, setup SS / hold FF +27.021 / +4.605 ps, +6.287 / +2.373 ps,
  +16.523 / +3.816 ps and +16.523 / +3.816 ps; IR 2.240%, 2.344%, 2.247% and 2.245% VDD; 2,095 s, 1,903 s,
  2,034 s and 1,986 s, at most 20.0 GB.
- SC1 (``make signoff-checks`` after S25): every own sign-off script passed (``register_port.rst``); flat
  timing A0 +11.71 / +1.65 ps, B0 +11.78 / +3.79 ps, C0 +7.91 / +3.79 ps, D0 +7.49 / +2.16 ps.
- CI12 (``.ci/run`` on a clean clone of 9d2e5d2, beside S23 and ST4, stopped in its hand-off step): every
  check up to there passed but B0's and C0's flat timing on the flow's extraction, -1.98 and -1.36 ps
  setup at the credit registers; fixed by the hold target of 10 ps (TL2 as committed at fdb615b).
- CI13 (``.ci/run`` on a clean clone of 440d4de, beside S24, S25 and SC1): 69 of 70 checks passed in 99 minutes (5,959 s, peak
  20.3 GB beside the sign-off runs); all eight DEFs equal to the committed checksums, D0's hand-off equal
  to its manifest, B0's and C0's flat timing on the flow's extraction passed. The hand-off manifest failed on
  one file, the copy of B0's top configuration, whose comment changed after H4; the committed manifest is
  now CI13's own, and ``make handoff-manifest`` passes on CI13's build with it (112 files).
- H4 and HD2 (``make handoff`` on TL1, the B0 and C0 tops again on TL2, and ``make handoff-d0``): 112 and
  32 files, 48 standalone constraint files with no read-back miss, the top's views within 0.83 ps (A0 to
  C0) and 0.61 ps (D0) of flat timing; the manifests in ``runs/`` are theirs. ``make handoff-d0`` peaked at
  17.3 GB of memory.

Register port reset crossing (``reset_crossing.rst``):

- RX1 (commits 5e6d1aa and b3a33e9, ``make reset-crossing``): every asynchronously asserted reset of the
  repaired top reaches one register of each clock or none, and the partitions have none; on the top
  synthesized with ``tests/resets/answer_gate.patch`` the check fails on the three ``reg_clk`` registers.
- BP3 (commit abb790c, ``reg_ack`` alone taking the core reset's ``reg_clk`` copy): the testbench's eleven
  runs pass at 709 ps, ``core_sweep`` and ``port_sweep`` at seeds 1 to 8 and 11 to 18; back-to-back
  carrier writes 140 core cycles apart.
- S26 and SD5 (``signoff run --record`` of the A0 and D0 partitions on BP3's RTL): S26 SIGNOFF PASS
  (superseded by S27); SD5 SIGNOFF FAIL, the testbench's ``fixed`` run at 666 ps stopped by its
  100,000-cycle watchdog in bench, mutants and gatesim.
- TL3 (BP3's RTL, commit 0613c94's B0 ECO): new tops, the partitions byte for byte; B0's first ECO missed
  flat timing on the flow's extraction by 1.68 ps setup and 0.34 ps hold, the port buffer step mended the
  hold. Superseded.
- BP4 (commit b3a33e9, ``reg_ack`` falling with ``reg_req``): the eleven runs pass at 709 ps and 666 ps
  (``fixed`` in 78,767 and 83,507 cycles), ``core_sweep`` and ``port_sweep`` at the 16 seeds; back-to-back
  carrier writes 113 core cycles apart.
- TL4 (BP4's RTL, commit a813428's flow): tops A0 ``06be5a5c``, B0 and C0 ``b5ab6470``, D0 ``48c63035``,
  the partitions byte for byte; all four top netlists equal to the RTL.
- SL1 and SL2 (``signoff run --only slack`` on TL4's B0 top before and after commit a813428): setup
  -19.9 ps at ``credit_q[2]``, then +10.9 ps setup and +2.34 ps hold; on A0's and D0's tops +17.6 / +5.66
  ps and +18.4 / +1.74 ps.
- FX1 (flat timing of TL4 on the extraction of ``make LEVEL-handoff-extraction``): A0 +9.40 / +5.28 ps,
  B0 +3.25 / +2.31 ps, C0 +6.68 / +2.31 ps, D0 +7.49 / +1.64 ps.
- S27, SD6, S29 and S30 (``signoff run --record`` of the four partitions on BP4's RTL, one at a time):
  SIGNOFF PASS, setup SS / hold FF +14.741 / +5.312, +7.788 / +5.077, +12.885 / +4.227 and +9.637 /
  +4.227 ps as in release 1.2; the bench's window and the power follow the faster register port (80.4,
  88.2, 80.7 and 80.6 mW).
- S28, ST5, S31 and S32 (``signoff run --record`` of TL4's A0, D0, B0 and C0 tops after their partitions,
  two at a time): SIGNOFF PASS, +17.619 / +5.661, +18.381 / +1.738, +10.905 / +2.337 and +10.905 / +2.337
  ps; IR 2.292%, 2.403%, 2.299% and 2.297% VDD.
- SC2 (``make signoff-checks`` after S32): every own sign-off script passed (``reset_crossing.rst``); flat
  timing A0 +9.40 / +5.28 ps, B0 +3.25 / +2.31 ps, C0 +6.68 / +2.31 ps, D0 +7.49 / +1.64 ps; the
  reset-crossing check on all eight final netlists and on the patched top.
- H5 and HD3 (``make handoff`` and ``make handoff-d0`` after SC2 started, on TL4): 112 and 32 files, 48
  standalone constraint files with no read-back miss, the top's views within 0.61 ps (A0 to C0) and 0.62
  ps (D0) of flat timing, the doctored view failing; the manifests in ``runs/`` are theirs, and all eight
  DEFs equal their checksums.

Records: ``first_placement.rst`` (the long paths and their fixes), ``first_full_pass.rst`` (clock trees,
routing and the first full sign-off of both levels), ``closure_a0.rst`` (power grids, reset removal, the
credit inputs and flat timing up to A0), ``b0_preview.rst`` (B0's constraints on A0's layouts),
``closure_b0.rst`` (the B0 ECO to sign-off), ``closure_c0.rst`` (the C0 functional ECO to sign-off),
``first_pass_d0.rst`` (revision D0 at 666 ps from its first synthesis to its RTL freeze),
``closure_d0.rst`` (D0's closure to sign-off at both levels), ``register_port.rst`` (the register
port repair, the new tops and their sign-off), ``reset_crossing.rst`` (the register port's reset crossing,
the tops laid out again and every level signed off again),
``sram_risk.rst`` (macro paths with the macros' timing
scaled to SS and FF), ``resources.rst`` (time and memory of the sign-off runs).

Generated files: ``release_1.0.txt``, ``release_1.0.1.txt``, ``release_1.1.txt`` and ``release_1.2.txt``
are written by ``release_excerpt.sh`` from the logs of REL3, REL4, REL5 and REL6 (the first by its version
of 1.0, the second by that of 1.0.1, before the C0 levels and the ECO report were added, the third by that
of 1.1, before the D0 levels, D0's hand-off and the checksum logs were added), and
``handoff_manifest.sha256`` holds the checksums that the Makefile's ``handoff`` target wrote in run H5, in the
order of its ``MANIFEST.sha256`` (``make handoff-manifest`` checks a rebuild against it), and
``handoff_manifest_d0.sha256`` is the ``MANIFEST_d0.sha256`` that ``make handoff-d0`` wrote in run HD3
(``make handoff-manifest-d0`` checks a rebuild against it). ``layout_checksums.sha256`` and
``layout_checksums_d0.sha256`` are ``sha256sum`` of the DEFs of TL4, which are signed off, and
``signoff.csv`` is written by ``signoff run --record``.
