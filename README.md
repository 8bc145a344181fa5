# Herbertia-STR

Herbertia-STR is the symbol timing recovery and fractionally spaced equalizer of a four-carrier DVB-S2X
feeder-link gateway demodulator, between the channelizer and the LDPC decoder cluster. Each carrier takes
two complex 12-bit samples per 1.41 GHz clock (2.82 GS/s), steers two piecewise-parabolic Farrow
interpolators from a timing NCO under a Gardner loop with a tap-centroid term, equalizes the T/2 samples
with an 8-tap complex decision-directed LMS equalizer, and delivers up to one symbol per clock (100 Mbaud to
1.2 Gbaud). The top merges the four symbol streams onto a four-symbol-per-clock credit link to the
decoders. It is built in ASAP7 at 709 ps as one carrier partition (`str_carrier`) placed four times under
the top (`str_top`), with 16 SRAM macros.

![str_top placed](doc/pictures/str_top.png)

The picture is the top after placement, drawn by `make doc-pictures` (run L2 in `runs/`); the partitions are
shown as their abstracts. `doc/pictures/str_carrier.png` shows the placed partition.

## Status

The design is **not signed off**. Both levels are synthesized and placed at full size and meet 709 ps at
placement with ideal clocks. The clock trees, routing, GDS and the full sign-off runs are the next step,
and none of their checks has run. The RTL is not frozen yet. Known weaknesses: the top has no floorplan
and scan check of its own yet (its channels and threshold share are checked), and the centroid is measured
about the span's centre (tap 3.5) while the reset main tap is tap 4, which holds the strobes about 0.03
symbol early in the model.

| target | specification | measured | run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, placed (ideal clock) | 709 ps | partition WNS +11.7 ps, top +76.3 ps | L2 |
| Link throughput (sustained workload) | at least 4,800 Msym/s | 4,849.1 Msym/s | B1 |
| Slowest carrier | at least 1,200 Msym/s | 1,211.9 Msym/s | B1 |
| Timing loop, NCO to NCO | at most 20 cycles | 15 | LT1 |
| LMS loop, tap write to tap write | at most 10 cycles | 9 | LT1 |
| Partition cells, synthesized (`EQ_TAPS` 8) | about 75,000, at most 150,000 | 93,552 | L2 |
| Top's own cells, synthesized | about 20,000, at most 40,000 | 4,937 | L2 |
| SLVT share | at most 25% of cells | 8.79% partition, 5.07% top | M2 |
| Partition utilization | 62% | 62.00% at the floorplan | M2 |
| Channels between partitions | at most 12 um | 11.34 um | M2 |
| Hold, IR drop, DRC, LVS, hold buffers | see the specification | not run yet (no clock tree or routing) | |

The runs are listed in `runs/README.rst`. The partition measures 237.7 x 96.7 um and the top
300.9 x 435.8 um (1.45:1).

## Using it

The test command, which CI runs on every landing, is

    make ci

It runs the model checks, the unit and latency tests, the sign-off command's source checks of both levels
(`signoff run ... --only lock,design,bench,mutants`), the flow at full size through placement at both
levels, the early sign-off of each placed layout, the equivalence check of each placed netlist against the
RTL, and the floorplan and scan check. `make` rebuilds every result from the committed files, and
`make signoff` runs the whole sign-off of both levels.

The project needs the machine's tools: synthesis, the router, the simulator, the equivalence checker and
the `signoff` command, with OpenROAD-flow-scripts and the ASAP7 platform. `tools/README.rst` names them,
their versions and which one runs each step. Results go to `build/`, which is best made a link to a
scratch folder.

## Contents

| folder | what it holds |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface (`interface.rst`), the carrier datapath (`datapath.rst`), the model note and the design review table |
| `rtl/` | the SystemVerilog RTL: `common/` wrappers, `carrier/` the partition, `top/` the top level, `models/` our SRAM models |
| `model/` | the bit-exact reference model and the case generator |
| `tb/` | the self-checking top-level testbench and its test plan |
| `tests/` | the case files, unit tests, the latency test and the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout configuration and scripts by level |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table and the record of each run that decided something |
