Register port repair and new top layouts
========================================

Fault
-----

The testbench's ``core_sweep`` run asserts ``rst_n`` for 32 cycles at each ``clk`` cycle of a register
transfer. Once it also read back ``WEIGHT`` and ``HOLDOFF`` written just before the access, it failed on
the RTL of every revision, with 26 of 116 offsets wrong (run BP1):

::

    NOTE core reset at cycle 5518, 22 cycles into a transfer, access kind 4: done 1,      read 0000d4c0, reg_ack rose at cycle 5559
    NOTE core reset at cycle 6241, 26 cycles into a transfer, access kind 2: done 1, then read 00001111, reg_ack rose at cycle 6278
    CHECK FAIL core reset at each of 116 cycles of a register transfer: 26 wrong or lost accesses

The core side carried out a top access in its start cycle and raised its acknowledge, which then crossed
to ``reg_clk`` through two synchronizer flops. A core reset in that window cleared the registers, but the
port still answered, so a write was acknowledged and then undone, and a read returned the value from
before the reset. A carrier access that the partition had already answered had the same fault. The
interface requires that an access pending during a core reset completes after it, on the registers as
they are after the reset.

Fix
---

- A fourth reset synchronizer (``u_core_register_reset_sync``) takes ``rst_n`` into ``reg_clk``. While its
  output is low the port takes no answer, and its request falls only with an answer.
- The core side drops its acknowledge in reset, so a request that is still up is carried out again once
  the reset ends.

Both changes are in ``rtl/top/``, so the top of every revision changed. The partitions did not, and their
layouts are byte for byte those of release 1.2.

Simulation
----------

- BP2: the testbench's eleven runs on the repaired RTL all pass, and ``core_sweep`` and ``port_sweep``
  pass at 16 further seeds (1 to 8 and 11 to 18), which move the ``reg_clk`` phase.
- The register port's unit test now sweeps the core reset over the whole transfer (130 offsets), and holds
  an access answered after ``rst_n`` fell to the registers after the reset. On the repaired RTL 52 reads
  end before the reset and 78 after it. Two mutants fail it: the answer not held back by the reset, and
  the acknowledge kept through the reset.

Layout
------

Each top was laid out again from the repaired RTL (run TL1, commit 5a76edc), by the flow that built it
before: A0's top from synthesis, B0's by the timing ECO on it, C0's as B0's top timed with the C0
partition, and D0's top from synthesis on D0's partition. The partitions were rebuilt too and came out
byte for byte.

On the new A0 top each decoder credit register has three or four delay cells between its port and its
data pin: an A0 hold buffer ahead of the AND gate, one or two BUFx2 from A0's route hold step, and B0's
hold buffer. B0's ECO sized only the cell nearest the register, which left B0's top at -2.5 ps setup in
the flow's final report, and the C0 top check stopped on the same paths (FLW-0082, -2.5 ps). A first
change let every delay cell after the AND gate take its best master in turn (TL1, commit 5a76edc): the
final report read +1.0 ps, and B0's top signed off (S20) at +0.55 ps setup, with flat timing on
sign-off's extraction missing by 2.49 ps at ``credit_q[2]`` (F9):

::

    dec_credit[2] (in)                 962.21
    input740/Y (HB1xp67_ASAP7_75t_SL)  987.82
    hold8313/Y (BUFx2_ASAP7_75t_R)    1016.57    A0's hold buffer, ahead of the AND gate
    _08174_/Y (AND2x2_ASAP7_75t_SL)   1037.02
    port_hold8350/Y (BUFx2_ASAP7_75t_R)  1066.50
    hold8352/Y (HB1xp67_ASAP7_75t_R)  1096.75
    data required time                1094.29
    slack (VIOLATED)                    -2.49

The same flat timing read hold at FF of +6.85 to +9.54 ps on the four credit registers, so the window was
there, but one swap at a time could not use it: each faster cell alone took hold below the target. The
step now follows the path back to the port through the AND gate, and tries every mix of the three cells
nearest the register before the single swaps (commit f12e8a6). With the hold target still at 13 ps in the
ECO's own timing, CI's flat timing on the flow's extraction then failed B0 and C0 at -1.98 and -1.36 ps
setup (CI12). The flow's extraction reads these paths 5 to 11 ps slower and 3 to 5 ps shorter in hold than
sign-off's (TL1's B0 top on both), so the target came down to 10 ps (TL2, commit fdb615b), where the mixes
are SLVT HB2 and BUFx2 cells. Flat timing on the flow's extraction:

===================  =========================  =========================  =========================
credit register      TL1, setup SS / hold FF     f12e8a6, target 13 ps      TL2, target 10 ps
===================  =========================  =========================  =========================
``credit_q[0]``      -1.42 / +13.07 ps           -1.63 / +13.46 ps          +9.77 / +9.76 ps
``credit_q[1]``      -3.46 / +12.59 ps           -1.98 / +12.35 ps          +7.86 / +9.61 ps
``credit_q[2]``      -9.38 / +12.30 ps           -0.11 / +12.38 ps          +10.09 / +9.67 ps
``credit_q[3]``      -6.19 / +12.02 ps           +4.22 / +12.01 ps          +8.03 / +10.79 ps
===================  =========================  =========================  =========================

On sign-off's extraction (S24) TL2's credit registers read +13.49 to +18.52 ps of flat setup at SS and
+5.66 to +6.60 ps of flat hold at FF.

================  ===============================  =====================================
level             flow's final report, SS / FF     TL1
================  ===============================  =====================================
``str_top``       +27.0 / +4.9 ps                  the same
``str_top_b0``    +18.2 / +5.9 ps                  +1.0 / +5.9 ps
``str_top_c0``    +18.2 / +5.9 ps (check passed)   +1.0 / +5.9 ps
``str_top_d0``    +7.4 / +3.8 ps                   the same
================  ===============================  =====================================

B0's and C0's tops are one DEF again (044d95b2). The final netlists of all four tops are proved equal to
the repaired RTL (``make LEVEL-equivalence``, TL1 and TL2).

Sign-off
--------

Each level was signed off again with ``signoff run --record``, one at a time, partitions ahead of their
tops. The partitions' runs repeat every figure that ``runs/signoff.csv`` held for them. S20, on TL1's B0
top, passed at +0.553 ps setup and is superseded by S24 on TL2's.

===================  =====  ===============  ===========================  =================================
level                run    verdict          setup SS / hold FF           release 1.2 (REL6)
===================  =====  ===============  ===========================  =================================
``str_carrier``      S22    SIGNOFF PASS     +14.741 / +5.312 ps          the same
``str_top``          S23    SIGNOFF PASS     +27.021 / +4.605 ps          +19.141 / +2.279 ps
``str_carrier_b0``   S19    SIGNOFF PASS     +12.885 / +4.227 ps          the same
``str_top_b0``       S24    SIGNOFF PASS     +16.523 / +3.816 ps           +17.193 / +2.146 ps
``str_carrier_c0``   S21    SIGNOFF PASS     +9.637 / +4.227 ps           the same
``str_top_c0``       S25    SIGNOFF PASS     +16.523 / +3.816 ps           +17.193 / +2.146 ps
``str_carrier_d0``   SD4    SIGNOFF PASS     +7.788 / +5.077 ps           the same
``str_top_d0``       ST4    SIGNOFF PASS     +6.287 / +2.373 ps           +8.448 / +2.573 ps
===================  =====  ===============  ===========================  =================================

The last line of each run::

    SIGNOFF PASS str_carrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS str_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS str_carrier_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS str_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS str_carrier_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS str_top_c0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS str_carrier_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS str_top_d0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The testbench, ``core_sweep`` among its runs, passed on the RTL and on the netlists of every level
(``bench`` and ``gatesim``), so the pending rows that the repair might have needed were never written.

SC1 (``make signoff-checks`` after the last sign-off run, commit 440d4de's layouts) ran every own sign-off
script and each passed:

- latency tests of A0 and B0, of C0's copy and of D0's copy
- constraint targets of B0, C0 and D0, 8 sessions each
- flat timing on sign-off's extraction, setup SS / hold FF in ``func`` and ``shift``: A0 +11.71 / +1.65
  ps, B0 +11.78 / +3.79 ps, C0 +7.91 / +3.79 ps, D0 +7.49 / +2.16 ps (release 1.2: +14.16 / +2.29,
  +11.77 / +2.16, +7.91 / +2.16, +7.49 / +2.54 ps)
- port registers within 26.5 ps (A0 to C0) and 18.4 ps (D0) of the mean of both levels
- IR sums 2.509% / 1.647% (A0), 2.516% / 1.651% (B0), 2.514% / 1.650% (C0), 2.651% / 1.962% (D0)
- SRAM risk: closest setup +100.15 ps (A0 to C0) and +35.36 ps (D0), closest hold +24.15, +22.17, +22.17
  and +27.05 ps
- scan shift of every revision's partition, top and whole block, and the four-state and random-start
  simulations
- layout metrics: SLVT 12.93% (A0), 13.00% (B0, C0) and 5.89% (D0) of the top's cells, hold buffers 5.34%,
  5.39%, 5.39% and 4.67% of its cell area, the partitions as in release 1.2, channels 11.34 and 10.80 um
- frozen checks of B0 against A0 and C0 against B0, and the floorplan and scan checks of the placed and
  routed levels, the D0 partition's utilization listed (73.8% placed, 76.0% routed)

A0's flat hold of +1.65 ps lies at ``credit_q[1]``, behind A0's route hold step; at the B0 top the credit
registers keep +5.66 to +6.60 ps of flat hold and +13.49 to +18.52 ps of flat setup.

