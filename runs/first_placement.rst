First placements of the partition
=================================

Run P1 placed the partition at full size with the RTL as first written. Synthesis gave 77,027 cells and
9,000 registers and missed 709 ps by 393 ps by its own estimate. Placement ended at WNS -420.5 ps and
TNS -1,084 ns. The worst path ran from the loop filter's gain shift registers to ``loop_v``::

    u_loop_filter.shift_c[4] -> ... -> u_loop_filter.loop_v[14]

The loop filter formed the centroid shift, a subtraction, a saturation, two gain shifts, two adds and two
saturations in its one stage. The stage count is fixed by the timing loop, so the shift could not get a
stage of its own. We changed the specification so that the filter takes the centroid as it stood one step
earlier (``C_d``). ``C`` changes only every eight steps and the timing loop keeps its 15 steps, and the
model shows the same lock figures. The shifted centroid terms, the scaled errors and the saturation flags
are now registered in the return stage, and the filter stage adds three registered words.

The next worst paths were the equalizer's product stage (the aligner's samples loaded both multiplier
arrays and were recoded in front of the partial products) and the LMS tap update. The aligner now
registers the samples as radix-4 digits, one copy for each multiplier array, the updater recodes its
sample where the slot's sample is loaded, and the tap read-back uses the updater's accumulators instead of
a third tap copy. The flow repairs setup once before legalization.

======  ===========  ================  ============  ==========
run     commit       synthesis (ps)    WNS (ps)      TNS (ns)
======  ===========  ================  ============  ==========
P1      c0026e7      -393              -420.5        -1,084.0
P5      fc3b179      -35               -39.4         -43.7
L1      1e57022      +2                +7.2          0
L2      c77d941      not recorded      +11.7         0
======  ===========  ================  ============  ==========

L2 also regenerated the outline from the current synthesis (93,552 cells, 235.5 x 94.5 um core at 62%),
because P5's outline came from an older netlist and gave 64.3% at the floorplan. Not yet measured: the
clock tree, hold at the fast corner, routing and parasitics, so these slacks are placement estimates.
