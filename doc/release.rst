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
