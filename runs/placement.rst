Placement of both levels
========================

Commit 94a5ce2, ``make pnr-place pnr-check``: synthesis, floorplan, scan swap,
power grid, first global placement, scan stitch by location, timing-driven
global placement, repair and detailed placement of ``dla_pair`` and then of
``dla_top`` with the partition as a block from the abstract of its placed
layout. Both levels, with the floorplan check, take about 20 s on four threads.

======================== ================================ ================================
Figure                   ``dla_pair``                     ``dla_top``
======================== ================================ ================================
Die                      758.40 x 1058.40 um (1:1.40)     3164.16 x 1436.40 um (2.20:1)
Utilization              52.8% entering placement,        55.9% outside the partitions
                         55.0% placed
Cell area                310,297 um2 (placed)             275,587 um2 (placed, own logic)
Macro area               115,041 um2                      283,400 um2 and four partitions
Scan chains              615, 616, 616, 616               625, 626, 626, 626, 2 lock-up
                                                          latches
Worst setup              +0.540 ns                        +0.444 ns
Worst hold (ideal clock) -0.426 ns                        -0.624 ns
Floorplan check          5,415 passed, 0 failed           5,804 passed, 0 failed
======================== ================================ ================================

Both levels are inside the 5% of the period (-0.375 ns) that the trial
netlist aims at, with clock gates, scan flops, 5% OCV and 3% uncertainty in.

The partition's worst path runs from the lane buffer's read data into the
window register (the macro's access time is most of the period). The top's
worst path is the recovery check of the core reset, which reaches the far
end of the south strip through a string of 24 buffers of fanout 8. That
string is what repair builds on a high-fanout net after placement; the reset
needs a tree of its own before routing, like the scan enable.

The top's south strip is crowded: the partitions came out smaller than the
plan's estimate and the top's own logic about as large, so the strip's rows
are filled to 63% at the detailed placer (``DPL-0009``) and routing estimates
peak above the coefficient macros.

Not run here: clock tree, routing, extraction, hold repair and any sign-off
check beyond ``--early``. An earlier trial of the clock, route and ECO stages
(TAPS 6 netlists) routed both levels with no router violations, which is not
recorded as a result.
