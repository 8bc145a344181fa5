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

Records: ``first_placement.rst`` (the long paths and their fixes), ``first_full_pass.rst`` (clock trees,
routing and the first full sign-off of both levels).
