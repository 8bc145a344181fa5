Register port reset crossing and new top layouts
================================================

Fault
-----

The register port's answer was gated by ``u_core_register_reset_sync``, the ``reg_clk`` copy of the core
reset, which ``rst_n`` clears asynchronously. In one ``reg_clk`` cycle that gated answer fed three
registers: the data input of ``reg_ack``, the data input of the request ``port_request_q`` and the enable
of the read-data clock gate. A fall of ``rst_n`` inside their setup or hold window let each of them
resolve on its own. Where ``reg_ack`` rose and the read gate had shut, the requester took the data of the
access before; where the request stayed up, the access was carried out again after the reset and its
answer was taken by the requester's next access, which the port never accepted, so a write was lost. A
zero-delay simulation takes all three registers at one instant and can't show it, and sign-off's
crossing check does not judge reset-domain crossings.

Fix
---

- ``reg_ack`` alone takes the gated answer (commit abb790c). The request falls in the cycle after
  ``reg_ack`` rises, from ``reg_ack``, and the read data loads at every edge at which ``reg_ack`` may rise
  (``port_request_q & ack_sync & ~reg_ack``), with no reset in that enable, so it holds the answered data
  whichever way the edge resolves. An access pending at a core reset is still carried out after it.
- That alone put back-to-back accesses one ``reg_clk`` cycle further apart (140 core cycles between two
  carrier writes, 127 before), and the testbench's ``fixed`` run at D0's 666 ps then ran into its
  100,000-cycle watchdog in the D0 partition's sign-off (SD5 below). So ``reg_ack`` now falls once
  ``reg_req`` is low, and the port accepts the next request once the synchronized acknowledge has fallen,
  which is what the acknowledge's fall waited for before (commit b3a33e9). The crossing is unchanged:
  ``reg_ack`` alone takes the gated answer.

Both changes are in ``rtl/top/``, so the top of every revision changed and the partitions did not. Two
carrier writes back to back now reach the carrier 113 core cycles apart, within the 123 cycles of hold that
the elastic buffer covers, and ``reg_ack`` rises 45 ns after ``reg_req``; the register port's unit test
prints and checks both.

Check
-----

``tests/resets/check.py`` reads a gate-level netlist with its cells' Liberty files and follows every
asynchronously asserted reset (the output of each register with an asynchronous clear, and what drives
that clear) through logic to register data pins, clock-gate enables, clock pins and macro inputs. It
fails where one reset reaches more than one register of one clock that it does not itself clear, or any
clock pin or macro input. ``make reset-crossing`` runs it on all eight final netlists (the tops hold
eight asynchronously cleared flops, the partitions none), and ``make reset-crossing-bad`` synthesizes
the top from a copy of the sources with ``tests/resets/answer_gate.patch``, which puts the fault back,
and needs the check to fail there on the three ``reg_clk`` registers.

RX1 (commits 5e6d1aa and b3a33e9): on the repaired top each of the ten resets reaches one register of
each clock or none: ``rst_n`` reaches ``core_reset_root_n`` on ``clk`` and ``reg_ack`` on ``reg_clk``,
``reg_rst_n`` reaches ``port_reset_n`` and ``register_reset_n``. On the patched top it fails::

    FAIL: reset QN of u_core_register_reset_sync.stage2$_DFF_PN0_ reaches 3 registers of clock reg_clk:
    u_regs.port_request_q$_SDFF_PP0_, u_regs.reg_ack$_SDFF_PP0_, u_regs.u_read_gate.u_icg

Simulation
----------

- BP3 (commit abb790c): the testbench's eleven runs pass on the RTL at 709 ps, ``core_sweep`` and
  ``port_sweep`` at 16 more seeds (1 to 8 and 11 to 18) in Verilator.
- BP4 (commit b3a33e9): the eleven runs pass on the RTL at 709 ps and at 666 ps (``fixed`` in 78,767 and
  83,507 cycles of its 100,000), and ``core_sweep`` and ``port_sweep`` at the same 16 seeds. The register
  port's unit test passes, with 52 reads answered before the core reset and 78 after it.

Layout
------

TL3 (commit abb790c's RTL) laid each top out again by its own flow and came out with all four partitions
byte for byte. Its B0 top missed by 1.7 ps of flat setup at ``credit_q[3]`` and 0.34 ps of flat hold at
``dec_data[36]`` on the flow's extraction, and C0's top check stopped at -1.4 ps. The decoder link
outputs count their output delay from the register nearest the mean clock arrival: in flat timing a
partition register, which shares only the clock root with the link registers, in the ECO's own timing a
top register on their clock branch, where ``dec_data[36]`` read +20.4 ps of hold. A BUFx2 added at each
pin cost up to 69 ps of setup at SS. The ECO now gives the port buffer of each listed output under a hold
target of 25 ps in its own timing the BUFx2, BUFx3 or BUFx4 of any threshold that reaches it with the most
setup, in place (commit 0613c94). TL3's tops were superseded with the RTL of BP4.

TL4 (commit b3a33e9's RTL) laid the tops out again: A0 ``06be5a5c``, D0 ``48c63035``, the partitions byte
for byte. B0's ECO on the new A0 top first gave -13 ps of setup at the credit registers in the flow's final
report, and sign-off's slack check (SL1, ``signoff run --only slack``) read -19.9 ps there. The
constraints choose the reference register of the port budgets when they are read, and the ECO read them
before the extraction, so it chose another register than sign-off: the credit inputs read 13 to 15 ps less
hold in the ECO than at sign-off, and the ECO bought hold that sign-off did not need with setup that it
did. The B0 ECO and the C0 top check now read the constraints after the extraction, the targeted hold
repair leaves the credit registers to the step at their ports, and the credit hold target is 5 ps (commit
a813428). The partitions' ECOs keep the earlier order, since with the new one B0's partition came out as
another layout. B0's and C0's top is ``b5ab6470``; sign-off's slack check read +10.9 ps setup and +2.34 ps
hold on it (SL2), +17.6 / +5.66 ps on A0's top and +18.4 / +1.74 ps on D0's.

Flat timing of TL4, setup SS / hold FF:

=========  ==============================  ====================================  ===========================
revision   flow's extraction               sign-off's extraction (FX1)           flow's final report of the top
=========  ==============================  ====================================  ===========================
A0         +8.18 / +5.68 ps               +9.40 / +5.28 ps                      +24.7 / +8.3 ps
B0         +3.25 / +3.26 ps                +3.25 / +2.31 ps (``credit_q[2]``)    +18.4 / +3.3 ps
C0         +1.44 / +3.26 ps               +6.68 / +2.31 ps                      +18.4 / +3.3 ps
D0         +3.24 / +0.45 ps                +7.49 / +1.64 ps (``dec_data[5]``)    +12.8 / +4.7 ps
=========  ==============================  ====================================  ===========================

FX1 timed the flow's final netlists with the extraction that ``make LEVEL-handoff-extraction`` writes by
sign-off's parasitics check, before the sign-off runs. All four top netlists are proved equal to the RTL
(``make LEVEL-equivalence``), and the reset-crossing check passes on all eight.

Sign-off
--------

Each level was signed off again with ``signoff run --record``: the partitions one at a time, each ahead of
its top, and the tops two at a time (``resources.rst``). S26 (A0's partition on BP3's RTL) passed and is
superseded by S27; SD5 (D0's partition on BP3's RTL) failed on the testbench's ``fixed`` run, which its
100,000-cycle watchdog stopped at 666 ps in the bench, mutant and gate-level stages.

===================  =====  ===============  ===========================  =================================
level                run    verdict          setup SS / hold FF           release 1.2 (REL6)
===================  =====  ===============  ===========================  =================================
``str_carrier``      S27    SIGNOFF PASS     +14.741 / +5.312 ps          the same
``str_top``          S28    SIGNOFF PASS     +17.619 / +5.661 ps          +19.141 / +2.279 ps
``str_carrier_b0``   S29    SIGNOFF PASS     +12.885 / +4.227 ps          the same
``str_top_b0``       S31    SIGNOFF PASS     +10.905 / +2.337 ps          +17.193 / +2.146 ps
``str_carrier_c0``   S30    SIGNOFF PASS     +9.637 / +4.227 ps           the same
``str_top_c0``       S32    SIGNOFF PASS     +10.905 / +2.337 ps          +17.193 / +2.146 ps
``str_carrier_d0``   SD6    SIGNOFF PASS     +7.788 / +5.077 ps           the same
``str_top_d0``       ST5    SIGNOFF PASS     +18.381 / +1.738 ps          +8.448 / +2.573 ps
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

The partitions repeat their setup and hold slacks, cells and IR drop. Their bench window starts 660 ns
earlier (10,886 ns at 709 ps) and their power is 1.8 to 2.1 mW higher, since the testbench's register
accesses before it take less time. ``signoff/pending`` is empty.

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

Hand-off
--------

H5 and HD3 (``make handoff`` beside SC2, then ``make handoff-d0``) wrote 112 and 32 files on sign-off's
extraction, and the 48 standalone constraint files read back with no miss. The top's views agree with
flat timing within 0.61 ps (A0 to C0) and 0.62 ps (D0), and the doctored view fails the view check. The
manifests in ``runs/`` are theirs, and ``make handoff-manifest``, ``make handoff-manifest-d0``, ``make
layout-checksums`` and ``make layout-checksums-d0`` pass on the build that made them.

No ECO or metal-change script became unneeded: the flows are query-based and were rerun as they are.
