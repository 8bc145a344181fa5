# Herbertia-STR

Herbertia-STR is the symbol timing recovery and fractionally spaced equalizer of a four-carrier DVB-S2X
feeder-link gateway demodulator, between the channelizer and the LDPC decoder cluster. Each carrier takes
two complex 12-bit samples per 1.41 GHz clock (2.82 GS/s), steers two piecewise-parabolic Farrow
interpolators from a timing NCO under a Gardner loop with a tap-centroid term, equalizes the T/2 samples
with an 8-tap complex decision-directed LMS equalizer, and delivers up to one symbol per clock (100 Mbaud to
1.2 Gbaud). The top merges the four symbol streams onto a four-symbol-per-clock credit link to the
decoders. It is built in ASAP7 at 709 ps as one carrier partition (`str_carrier`) placed four times under
the top (`str_top`), with 16 SRAM macros.

![str_top routed](doc/pictures/str_top.png)

The picture is the routed top, drawn by `make doc-pictures` from the layout of run S28 in `runs/`; the
partitions are shown as their abstracts. `doc/pictures/str_carrier.png` shows the routed partition, and
`doc/pictures/str_carrier_drop.png` and `str_top_drop.png` the static drop of each level's VDD rail in
runs S27 and S28 (`make doc-drop-maps`).

## Status

Main holds four revisions, and all four are **signed off** on main's layouts: `signoff run` gives
SIGNOFF PASS at both levels in `func` and `shift` at SS, TT and FF, and the project's own sign-off scripts
pass (`make signoff-checks`, run SC2), flat timing across the levels, the IR sum of both levels and the
reset-crossing check among them. Since release 1.2 (`3a19966`, `doc/release.rst`) the register port
carries out again, after the reset, an access that is pending when `rst_n` falls, and only `reg_ack` takes
the `reg_clk` copy of the core reset, which is asserted asynchronously (`runs/register_port.rst`,
`runs/reset_crossing.rst`). Both changed the top's RTL of every revision, so each top was laid out again by
its own flow (TL4) and every level was signed off again: the partitions in S27, S29, S30 and SD6, the tops
in S28 (A0), S31 (B0), S32 (C0) and ST5 (D0). The four partitions are those of release 1.2, byte for byte.
No release run has been made on main yet, so release 1.2 still holds the tops from before both changes.

- **A0** closes the base specification: `str_carrier` in run S7, `str_top` in run S9 (S28 on main), flat timing and IR sum in F6, flat timing on sign-off's extraction in REL3 to REL5 (`runs/closure_a0.rst`).
- **B0** is the B0 stepping's timing ECO on A0's routed layouts (hold uncertainty 10 ps, max transition
  100 ps): `str_carrier_b0` in S11, `str_top_b0` in S13 (S31 on main), flat timing and IR sum in F7
  (`runs/closure_b0.rst`). The clock trees, SRAMs, partitions and port registers are A0's.
- **C0** measures the tap centroid about the centre tap that `TAP_INIT` loads, where A0 and B0 measure it
  about the middle of the span. It is a functional ECO on B0's routed partition, built from the patch
  `eco/c0.patch` applied to a copy of the frozen sources, with B0's constraints; B0's routed top takes the
  C0 partition unchanged. `str_carrier_c0` in S17, `str_top_c0` in S18 (S32 on main), flat timing and IR sum in F8; the
  partition's final netlist is proved equal to the corrected RTL, the top's to the top's RTL (Q1). None of
  B0's instances moved; the ECO removed 469 cells and added 722 (`runs/closure_c0.rst`).

- **D0**, the 1.5 GHz grade (666 ps), is C0's function as a layout of its own at both levels
  (`str_carrier_d0`, `str_top_d0`), built from C0's patched copy of the sources (`eco/d0.mk`) with D0's
  constraints and limits (`doc/plan.rst`, Revision D0). Its RTL is C0's, frozen, with the outlines held as
  goals: partition 238.788 x 97.200 um, top 301.968 x 436.320 um. `signoff run` gives SIGNOFF PASS at both
  levels in `func` and `shift` at SS, TT and FF, `str_carrier_d0` in run SD3 and `str_top_d0` in ST3 (SD6 and ST5
  on main), both recorded in `runs/signoff.csv`, and flat timing across the levels and the IR sum pass on sign-off's
  extraction (FD3). Closure kept the RTL, the budgets and both outlines. It repaired after the clock tree
  with more setup in hand, took the partition's last setup paths on the routed layout with threshold twins
  (24 flops SLVT), built the top's trees of LVT buffers like the partition's, chose the delay cells at the
  decoder credit inputs for the most setup at their hold target, and put a buffer at each of the top's scan
  chain ends (`runs/closure_d0.rst`). `doc/pictures/str_top_d0.png` and `str_carrier_d0.png` show the closed
  D0 levels, and `str_top_d0_drop.png` the top's VDD drop in ST5. CI rebuilds both D0 layouts byte for byte
  against `runs/layout_checksums_d0.sha256` and checks D0's hand-off against
  `runs/handoff_manifest_d0.sha256`. Open for D0: the closing stage's room check (design review D12) and the
  SRAM read path's scaled margin of +35.36 ps (SR6, a risk figure). The D0 figures below come from SD6 and ST5.

Release 1.2's release run REL6 cloned the release commit afresh and ran the CI check, `make signoff`, `make
handoff`, `make handoff-d0` and the manifest and checksum checks in it. The CI check passed all 69 checks in
69 minutes (CI11), with the D0 partition's floorplan check as its listed miss. The eight layouts came out
byte for byte the DEFs of the development build: A0's, B0's and C0's those of release 1.1, D0's those of SD3
and ST3. `make signoff` ran the eight sign-offs one after another, each SIGNOFF PASS with the setup and
hold slacks recorded in `runs/signoff.csv` to the last digit and at most 27.2 GB of memory (3 hours 40
minutes, `runs/resources.rst`); flat timing, clock skew and the IR sum passed for all four revisions. The
hand-off views, on sign-off's own extraction, read back with no miss, the top's Liberty views agreed with
flat timing within 0.57 ps, and all 112 and 32 files equalled the manifests committed with the release
(`runs/release_1.2.txt`). `make
handoff` and `make handoff-d0` build the views for chip integration (`doc/integration.rst`). `signoff/pending` is empty, and `tests/pending` lists one line of the D0 partition's floorplan check, its utilization (below).

| target | specification | A0 | B0 | C0 | D0 (666 ps) | runs |
|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, routed (SRAM paths estimated\*) | 709 ps, 666 ps in D0 | setup +14.7 ps partition, +17.6 ps top | +12.9 ps partition, +10.9 ps top | +9.6 ps partition, +10.9 ps top | setup +7.8 ps partition, +18.4 ps top at 666 ps | S27, S28; S29, S31; S30, S32; SD6, ST5 |
| Hold, FF and SS, routed (SRAM paths estimated\*) | at least 0 (5 ps uncertainty, 10 ps in B0, C0 and D0) | +5.3 ps partition, +5.7 ps top | +4.2 ps partition, +2.3 ps top | +4.2 ps partition, +2.3 ps top | +5.1 ps partition, +1.7 ps top (10 ps uncertainty) | S27, S28; S29, S31; S30, S32; SD6, ST5 |
| Max transition | 150 ps, 100 ps in B0, C0 and D0 | met | met | met | met (100 ps) | S27, S28; S29, S31; S30, S32; SD6, ST5 |
| Flat timing across the levels, SS and FF | met | setup +9.4 ps, hold +5.3 ps on sign-off's extraction | setup +3.3 ps, hold +2.3 ps | setup +6.7 ps, hold +2.3 ps | setup +7.5 ps, hold +1.6 ps | SC2 (sign-off's extraction of S27 to S32, SD6, ST5) |
| Static IR drop, both levels (SRAM current estimated\*) | at most 3% per rail | 0.27% + 2.29% = 2.56% VDD, 0.31% + 1.37% = 1.68% VSS | 0.27% + 2.30% = 2.57% VDD, 0.31% + 1.38% = 1.68% VSS | 0.27% + 2.30% = 2.57% VDD, 0.31% + 1.38% = 1.68% VSS | 0.31% + 2.40% = 2.71% VDD, 0.33% + 1.68% = 2.01% VSS (0.4% and 2.6% shares) | S27, S28, SC2; S29, S31, SC2; S30, S32, SC2; SD6, ST5, SC2 |
| Link throughput (sustained workload) | at least 4,800 Msym/s, 5,110 in D0 | 4,849.1 Msym/s | 4,849.1 Msym/s | 4,849.1 Msym/s | 5,162.2 Msym/s | S27; S29; S30; SD6 |
| Slowest carrier | at least 1,200 Msym/s, 1,277 in D0 | 1,211.9 Msym/s | 1,211.9 Msym/s | 1,211.9 Msym/s | 1,290.2 Msym/s | S27; S29; S30; SD6 |
| Timing loop, NCO to NCO | at most 20 cycles | 15 | 15 (same RTL) | 15 | 15 (same RTL as C0) | LT1; OC1; DL1 |
| LMS loop, tap write to tap write | at most 10 cycles | 9 | 9 (same RTL) | 9 | 9 (same RTL as C0) | LT1; OC1; DL1 |
| Partition cells, synthesized (`EQ_TAPS` 8) | about 75,000, at most 150,000 | 92,168 synthesized, 117,541 placed | 118,900 placed | 93,977 synthesized, 119,153 placed | 95,735 synthesized, 137,721 routed | S7; S11; S17; SD3, LM1 |
| Top's own cells, synthesized | about 20,000, at most 40,000 | 4,937 | 4,937 | 4,937 (same RTL) | 4,987 | S28; S31; S32; ST5 |
| Instances moved by the ECO, over the start's instances (fill, decap, tap cells and macros aside) | at most 2% | (base) | 17 of 117,541 (0.014%) partition, 16 of 11,660 (0.14%) top | none of B0's 118,900 partition instances; the top takes no ECO | a new layout, no ECO | S11, S31, REL4; S17, M7 |
| Cells added / resized / thresholds swapped by the ECO | not specified | (base) | 1,359 / 44 / 0 partition, 9 / 44 / 2 top | 722 / 0 / 0 partition, 469 removed; none at the top | closing stage: 24 flops to SLVT twins and 1 resize in the partition, none at the top (no endpoint under its margin) | E2, TL4; EC6, S17; DC4, TL4 |
| SLVT share | at most 25% of cells | 18.64% partition, 10.09% top | 18.43% partition, 10.14% top | 18.38% partition, 10.14% top | 19.90% partition, 6.62% top | SC2 |
| Hold buffers | under 7% of cell area | 2.06% partition, 5.11% top | 2.67% partition, 5.16% top | 2.67% partition, 5.16% top | 1.44% partition, 5.11% top | SC2 |
| Leakage at TT | not specified | 0.53 mW partition, 1.05 mW top | 0.53 mW partition, 1.05 mW top | 0.53 mW partition, 1.05 mW top | 0.60 mW partition, 1.05 mW top | S27, S28; S29, S31; S30, S32; SD6, ST5 |
| Power, workload at TT (SRAM power estimated\*) | not specified | 80.4 mW partition, 423.1 mW top | 80.7 mW partition, 424.1 mW top | 80.6 mW partition, 423.8 mW top | 88.2 mW partition, 461.4 mW top | S27, S28; S29, S31; S30, S32; SD6, ST5 |
| Partition utilization | 62% | 61.99% at the floorplan (S7; `make layout-metrics` reads 61.36% on the same floorplan in SC2, a difference not yet explained), 69.1% routed (cells and macros) | 69.5% routed | 69.6% routed | 62.14% at the floorplan, 75.6% routed (cells and macros) | S7; S11; S17; LM1 |
| Channels between partitions | at most 12 um | 11.34 um | 11.34 um (same floorplan) | 11.34 um (same floorplan) | 10.80 um | M2; M2; LM1 |
| Clock skew at port registers, to the mean | 5% of the period (35.5 ps) | partition 15.6 ps; 26.8 ps at most from the mean of both levels | partition 15.6 ps; 26.7 ps at most from the mean of both levels | partition 15.5 ps; 26.7 ps at most from the mean of both levels | partition 9.1 ps; 27.9 ps at most from the mean of both levels (window 33.3 ps) | S27, SC2; S29, SC2; S30, SC2; SD6, SC2 |
| Router violations, DRC, LVS | none | 0, 0, clean at both levels | 0, 0, clean at both levels | 0, 0, clean at both levels | 0, 0, clean at both levels | S27, S28; S29, S31; S30, S32; SD6, ST5 |
| Line and branch coverage | at least 90% | 99.9% and 97.8% (top bench) | 99.9% and 97.8% | 99.9% and 97.8% (top bench on the C0 cases) | 99.9% and 97.8% (top bench on D0's RTL) | S28; S31; S32; ST5 |
| SRAM paths with the SRAMs' timing scaled to the kit's SS and FF spread (risk figure, not a target) | not specified | setup +100.2 ps, hold +24.2 ps | setup +100.2 ps, hold +22.2 ps | setup +100.2 ps, hold +22.2 ps | setup +35.4 ps, hold +27.1 ps | SC2 (sign-off's extraction) |

\* The SRAMs have typical-only timing, power and current views. Sign-off takes them with a 10% derate on their delays, so every figure on a path through an SRAM, and their share of power and drop, is an estimate. `runs/sram_risk.rst` times the SRAM paths with their delays and checks scaled as the kit's cells spread to SS (1.45) and FF (0.75).

Commits of the runs' layouts: S7 a384d86, S9 db48d49, S11 on E2 (the same DEF rebuilt at 1e821f0), S13 on E5
(da46384); F7, REL3 and REL4 read the sign-off extractions of those runs and F6 the flow's, and M6 ran at
22955d3; S17 on EC6 (built at e1420aa's flow, the same DEF rebuilt by CI4 and REL5) and S18 at 4ca21e3.
REL3 rebuilt the four layouts of A0 and B0 from a clean clone of release 1.0's commit d78965d, REL4 from one
of release 1.0.1's commit 10065b0, REL5, with C0's two, from one of release 1.1's commit 446dd58 and REL6,
with D0's two (SD3 and ST3 on DC4 and TC5), from one of release 1.2's commit 3a19966, and each signed them
off there, with the same DEFs byte for byte. The runs are listed in `runs/README.rst`. Main's tops are those of TL4 (commit a813428's
flow on commit b3a33e9's RTL), whose DEFs `runs/layout_checksums.sha256` and `runs/layout_checksums_d0.sha256`
hold.
The partition measures
237.7 x 96.7 um and the top 300.9 x 435.8 um (1.45:1) in A0 to C0, and 238.8 x 97.2 um and 302.0 x 436.3 um
in D0.

Known weaknesses: in A0 and B0 the centroid is measured about the span's centre (tap 3.5) while the reset
main tap is tap 4, which settles the strobes early in the model and needs `kc_shift` of 12 or more (the
model note, Lock results); C0 corrects it. A credits-run failure seen once in an
early trial is not reproduced and its cause is not known (`tb/README.rst`), although the bench now checks
credit conservation in every cycle and repeats a run from its printed seed; the register port's `reg_clk`
tree has 106 ps of skew across its two clock gates (F6), inside its 500 ps window. The window between setup
and hold at the decoder credit inputs is narrow across the levels. The delay cells in front of each credit
register are chosen by a rule of the flow's own, in A0 and D0 as the top is routed and in B0 by the timing
ECO, because the layout flow's timing can read hold there apart from sign-off's. The constraints choose
the reference register of the port budgets when they are read; the B0 ECO and the C0 top check read them
after the extraction, as sign-off does, but the A0 and D0 top flows and the partitions' ECOs read them
before it, and on TL4's A0 top the two orders read the credit inputs' hold 13 to 15 ps apart
(`runs/reset_crossing.rst`). On main's B0 top the window is 12.6 to 18.8 ps wide in flat timing on
sign-off's extraction (setup +3.25 to +11.07 ps at SS, hold +5.15 to +9.44 ps at FF, FX1), and each new top
layout moves it: TL3's and TL4's B0 tops needed ECO changes for it, and the decoder link outputs for their
hold. The register port's reset-crossing check is structural: it says which registers take each
asynchronously asserted reset, not that the one it allows, `reg_ack`, resolves in time, for which it has
a whole `reg_clk` cycle. The elastic buffer's two-pair fetch was proved unreachable and
removed after RTL freeze (`doc/datapath.rst`). The hand-off constraints choose their reference register with
the router's timer, which can differ from sign-off's by several ps (`doc/release.rst`). The top's sign-off
times the partitions with the views that the layout flow wrote from its own extraction, which the top was
built against; the partition's hand-off views, on sign-off's extraction, give up to 20.2 ps less clock to
output and up to 9.0 ps more hold at SS, and flat timing on sign-off's extraction of both levels passes
(`doc/integration.rst`). In D0, the closing stage on the routed layout can judge a wider cell's room from
the previous candidate's outline (design review D12), which its placement check stops on rather than let
pass; the fix changes one cell of the signed-off partition and waits for D0's next sign-off. D0's hold
margins are the grade's smallest, +1.74 ps at the top (ST5) and +1.64 ps across the levels (SC2), and the elastic buffer's read path keeps +35.36 ps with the SRAM's delays scaled to SS
(SR6). The D0 partition is built at 8 threads and every other layout at 6, and each layout repeats only
at its own thread count.

## Using it

The test command, which CI runs on every landing, is

    make ci

CI runs it through `.ci/run`, which installs `make` and `python3-numpy` where they are missing, links
`build` to a scratch folder of its own and starts `make ci` with an empty home. Before a first build by
hand, make `build` such a link (`ln -s /path/to/scratch build`). A CI run fills about 30 GB there and peaks
at 19.2 GB of memory (CI11).

It runs the model checks, the unit and latency tests, the sign-off command's source checks of both levels
(`signoff run ... --only lock,design,bench,mutants,coverage`), the flow at full size through detailed
routing and GDS at both levels, the early sign-off of each placed layout, the floorplan and scan checks, the
equivalence check of each level's final routed netlist against the RTL, the route check (router DRC and
routed slack against the pending lists), the reset-crossing check of each final netlist and its failure on
a top synthesized with the fault put back, flat timing and clock skew across the levels, the scan shift and
four-state simulations and the layout metrics, and then revision B0: the ECO of both levels and the
equivalence check of their final netlists, B0's own constraint targets (hold uncertainty at least 10 ps,
max transition at most 100 ps, as the timer reads the B0 constraints), the frozen-placement check against
A0, B0's layout metrics, flat timing and clock skew, and then revision C0: the patched copy's model checks
(the settled strobe offset among them), unit and latency tests and sign-off source checks, the functional
ECO of the partition and the C0 top, the equivalence of both final netlists with the corrected RTL, the
frozen check against B0, C0's layout metrics, flat timing, clock skew and constraint targets, and at the
end the hand-off views of all three revisions on sign-off's extraction against the committed manifest, and
the six released DEFs against their checksums (`runs/layout_checksums.sha256`). Beside that chain runs
revision D0's: its copy's model checks and latency test, the sign-off source checks of both D0 levels at
666 ps, the layout of both levels through detailed routing and GDS, the equivalence of both final netlists
with D0's RTL, D0's constraint targets with the grade's period, D0's layout metrics, both D0 layouts
against `runs/layout_checksums_d0.sha256`, and D0's hand-off views against `runs/handoff_manifest_d0.sha256`.
D0's chain also runs the floorplan and scan check, the early sign-off and the
route check of both D0 levels, and the scan shift simulation of D0's partition, top and whole block. The
floorplan and scan check lists a miss only where `tests/pending` names that miss of that level: the D0
partition's placed utilization, which reads 73.8% against its band of 62% less 4 to plus 8 points. Any
other miss of the check fails it, as CI shows each time on the D0 partition's placement with an input
macro turned (`make floorplan-listed-bad`).

| command | what it does |
|---|---|
| `make` | builds every layout, hand-off view and own check from the committed files, D0's layout included; it runs no sign-off and compares no checksum |
| `make flow`, `make flow-b0`, `make flow-c0` | the layout of revision A0, B0's ECO on it, and C0's functional ECO on B0 |
| `make c0-source`, `make c0-checks` | the patched copy of the sources for C0, and its model, unit, latency and sign-off source checks |
| `make signoff` | builds the four revisions and signs off the eight levels one after another, each with its time and peak memory, then runs the project's own sign-off scripts (`make signoff-checks`, each log in `build/signoff_checks/`): the latency tests, the constraint targets of B0, C0 and D0, flat timing, clock skew, the IR sum and the SRAM risk figures of each revision on sign-off's extraction, the scan shift simulations of every revision and the four-state simulations, the layout metrics of every revision, the frozen checks, the floorplan and scan checks of the placed and routed levels, and the reset-crossing check with its bad case; it fails when a level or one of these fails |
| `make handoff` | the hand-off views of each level and revision in `build/handoff/`, on sign-off's extraction, with `MANIFEST.sha256` |
| `make frozen-check`, `make frozen-check-c0` | B0's SRAMs, partitions and port registers unchanged against A0, and at most 2% of A0's instances moved; the same for C0 against B0, whose top DEF it must equal |
| `make flow-d0` | the layout of both D0 levels from D0's copy of the sources, which it makes first (`make d0-source` makes the copy alone); the partition at 8 threads and the top at 6; the partition's views for the top are written on sign-off's extraction, so each call runs sign-off's parasitics check on the partition (4 minutes in NU1); a first build took 16 minutes beside a sign-off run (NU1) and writes `build/str_carrier_d0/results/` and `build/str_top_d0/results/` |
| `make d0-model-check d0-latency d0-bench` | D0's model checks, latency test and sign-off source checks of both levels at 666 ps |
| `make signoff-d0` | brings D0's layouts up to date, signs off the partition and then the top, and stops if the partition fails, since the top's run needs a passing partition run; then D0's constraint targets, flat timing, clock skew and the IR sum on sign-off's extraction, and the SRAM risk figures; logs in `build/signoff_LEVEL.log`, time and peak memory in `build/signoff_LEVEL.memory`; about an hour and up to 25 GB (SD3, ST3), so no other sign-off should run beside it on a 48 GB machine; D0 is signed off when both levels end in SIGNOFF PASS and the checks after them pass |
| `make handoff-d0`, `make layout-metrics-d0` | D0's hand-off views in `build/handoff/` with `MANIFEST_d0.sha256`, run after `make signoff-d0` so that its extraction is compared with sign-off's, and D0's layout metrics |
| `make layout-checksums`, `make layout-checksums-d0` | the six released DEFs against `runs/layout_checksums.sha256`, and both D0 DEFs against `runs/layout_checksums_d0.sha256`; each equal file prints OK |
| `make handoff-manifest`, `make handoff-manifest-d0` | the hand-off after `make handoff` or `make handoff-d0` against `runs/handoff_manifest.sha256` or `runs/handoff_manifest_d0.sha256` |
| `make reset-crossing`, `make reset-crossing-bad` | each level's final netlist: every asynchronously asserted reset may reach the data input or clock-gate enable of one register of each clock at most (`tests/resets/check.py`); and the same check on a top synthesized from a copy of the sources with `tests/resets/answer_gate.patch`, which must fail on three `reg_clk` registers |
| `make sram-risk` | flat timing with the SRAMs' delays and checks scaled to the kit's spread at SS and FF, a risk figure (`runs/sram_risk.rst`) |

Build D0 only through `make flow-d0`, or a D0 DEF will not match its checksum: the layouts repeat only at
their own thread counts (8 for the D0 partition, 6 for every other layout), and a stage's stamp does not
hold the thread count, so a level built at another count is not built again until `make LEVEL-clean`
removes it. `make flow-d0` ends with the top's timing summary at SS and FF, whose figures read lower than
sign-off's in the table (in NU1, setup +3.2 ps in the partition and +7.1 ps at the top on the flow's extraction,
and the flow counts 137,481 partition cells where sign-off counts 137,721);
the lines `No elapsed time found in ...` from its summary are expected. A build is complete when `make
layout-checksums-d0` prints OK for both DEFs. A dry run (`make -n`) lists every layout stage even on an
up-to-date build, since each stage checks its stamp by running; a real run redoes only the stages whose
inputs changed.

The project needs the machine's tools: synthesis, the router, the simulator, the equivalence checker and
the `signoff` command, with OpenROAD-flow-scripts and the ASAP7 platform. `tools/README.rst` names them,
their versions and which one runs each step. Results go to `build/`, which is best made a link to a
scratch folder.

## Contents

| folder | what it holds |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the carrier datapath (`datapath.rst`), the integration notes (`integration.rst`), the release note (`release.rst`), the model note and the design review table |
| `rtl/` | the SystemVerilog RTL: `common/` wrappers, `carrier/` the partition, `top/` the top level, `models/` our SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench and its test plan |
| `tests/` | the case files, unit tests, the latency test and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout configuration and scripts by level |
| `eco/` | the patch of revision C0, the make steps that apply it to a copy of the sources and check it, and D0's copy of the sources |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the record of each run that decided something |
