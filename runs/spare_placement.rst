Spare cells after placement
===========================

Release 1.3 fixed the spare clusters after the first global placement of
each level, so the timing-driven placement, port buffering and repair all
placed round 340 fixed cells in the partition and 374 at the top. The
partition's sign-off setup fell from +0.804 ns (release 1.2) to +0.619 ns
with it, and its hold repair took 427 cells (``make hold-report``).

Change
------

- ``flow_place_spares`` (``flow/lib/spares.tcl``) now runs at the end of
  the placement stage, after ``detailed_placement``. It lists the free gaps
  of every row, with each placed cell, macro halo and hard blockage as an
  obstacle, and puts each cell of a cluster, widest first, into the free
  sites nearest the cluster's grid point. No placed cell moves, so the
  placement of both levels is the one they get without spares. The grid,
  the cells and ties of a cluster, their names and ``make check-spares`` are
  as before. The top still takes its grid points from the first placement.
- The partition's repair after the clock tree and on global routes aims
  for 0.8 ns of setup slack (``setup_margin`` in
  ``flow/dla_pair/setup.tcl``) instead of zero.

Worst paths after the spare change
----------------------------------

With the spares placed last and repair unchanged, the partition's func
paths at the slow corner, timed on the flow's extraction without fill
(the ``6_eco`` database, ``constraints/dla_pair.func.sdc``), were::

    product[1] (g_tap[3], channel 1) to u_fir_sum.sum[16]        +0.693 ns
    u_lane_buffer.u_macro/B_DOUT[4] to window_sample[4] (ch. 0)  +0.733 ns

The first is the FIR sum, 31 gates from a ``sg13g2_sdfrbpq_1`` that drives
four loads in 0.481 ns, launched 0.21 ns after its capture flop is clocked.
The second is the lane buffer's 5.4 ns read, followed by two
``sg13g2_buf_1`` in series (0.283 and 0.304 ns). Release 1.4's worst path at
sign-off was of the second kind, with one ``sg13g2_buf_1`` driving 92.5 fF
in 0.505 ns.

Repair aimed at zero slack leaves such cells alone, and sizes cells down
for area on paths that meet. After the tree it resized 282 cells, 242 of
them down::

    [INFO RSZ-0051] Resized 282 instances: 40 up, 0 up match, 242 down, 0 VT

Aimed at 0.8 ns, the sign-off target of 0.75 ns and a little over, the same
step resized 462 cells (372 up), added 353 buffers and took out 166, for
0.2% of cell area::

    final |     166 |     462 |      353 |      0 |     5 |    +0.2% |    0.948 |
    [INFO RSZ-0051] Resized 462 instances: 372 up, 0 up match, 90 down, 0 VT

The repair on global routes then found nothing under 0.8 ns and changed no
cell for setup.

Runs
----

Each level was laid out from its floorplan on with ``make dla_pair-eco``
and ``make dla_top-eco``, on four CPUs at four threads, from commit 798263a
with the change applied. The first column is the same command on 798263a,
which rebuilt release 1.4's partition (its ``6_eco.def`` matched release
1.3's hash). The middle column has the spare change alone, laid out on
d91d22e, whose partition flow is the same. Flow slacks are
the flow's own reports, whose constraints time ``scan_en`` as data and
whose extraction holds the metal fill. Func slacks come from a session that
read the ``6_eco`` database and the func constraints, took the fill out and
extracted again, setup at slow and hold at fast. A second run of the last
column gave the same ``6_eco.def`` and GDS.

=========================================== ============== ============== ==============
Partition                                   Release 1.4    Spares after   Spares after
                                            (rebuilt)      placement      placement, 0.8
                                                                          ns aim
=========================================== ============== ============== ==============
``3_place`` setup / hold (ns)               +0.500/-0.345  +0.540/-0.426  +0.540/-0.426
``4_clock``                                 +0.583/+0.051  +0.655/+0.050  +0.948/+0.050
``5_route``                                 +0.503/+0.040  +0.599/+0.048  +0.834/+0.054
``6_eco``                                   +0.503/+0.072  +0.599/+0.069  +0.834/+0.067
Func, flow extraction without fill          +0.605/+0.062  +0.693/+0.065  +1.065/+0.059
Sign-off ``timing``, all modes and corners  +0.619/+0.059  not run        +1.078/+0.054
Hold cells (``hold*``, report total)        420, 427       341, 358       334, 352
Standard-cell area (um2)                    329,573        330,273        331,964
Clock tree cells (um2)                      811 (9,016)    778 (11,454)   778 (11,454)
Repair cells                                1,887          1,868          2,163
Wire length, ``5_route`` (um)               797,866        791,133        784,149
Router and antenna violations               0, 0           0, 0           0, 0
=========================================== ============== ============== ==============

The sign-off column of release 1.4 is its release run. The new sign-off
figures come from ``signoff run signoff/dla_pair.toml --only timing`` on
the last column's ``6_eco.def`` and GDS, which passed electrical,
parasitics, corners, slack, clocks, constrained, exceptions and sdc::

    figures: period_ns=7.5 setup_slack_ns=1.0781 hold_slack_ns=0.054345 timed_endpoints=22929

Its worst setup path is ``u_lane_buffer.u_macro/B_DOUT[0]`` to
``window_sample[0]`` of channel 0, and its worst hold path
``u_mbist_engine.a_read`` to the lane buffer's ``A_BIST_REN`` in channel 0
at fast (release 1.4: ``scan_in[0]`` to a multiplier flop, +0.059 ns). The
flow's last figure, +0.834 ns, is a ``scan_en`` path that sign-off holds
by case analysis in every mode. The clock tree came out larger in both new
runs (65 ``sg13g2_buf_16`` against 4), from the builder on the new
placement, and its skew at the tree stage reads 196 ps against 127 ps.
Sign-off's clock checks passed (skew 0.122 ns, clock slew 52.7 ps).

``make check-spares check-spares-case check-spares-far-case`` passed both
levels and turned down both bad inputs::

    PASS: dla_pair: 20 clusters, 340 spares (1.70% of 19959 cells), 0 used, farthest cell 139.4 um, 0 faults
    PASS: dla_top: 22 clusters, 374 spares (1.97% of 18973 cells), 0 used, farthest cell 144.7 um, 0 faults
    spares_moved: the check turns its bad input down, as it must
    spares_far: the check turns its bad input down, as it must

The floorplan and scan check passed on both levels. The top was laid out
from its synthesized netlist of 798263a, with the new partition's views in
the last column:

=========================================== ============== ==============
Top                                         798263a        Spares after
                                                           placement
=========================================== ============== ==============
``6_eco`` setup / hold (ns)                 +0.253/+0.075  +0.175/+0.070
Hold cells (report total)                   1,990          1,699
Spares' share, farthest cell                1.97%, 140.0   1.97%, 144.7
                                            um             um
=========================================== ============== ==============

The top's worst setup path moved from ``u_register_file.request_index[1]``
to ``u_core_access.response[8]`` (+0.253 ns) to
``u_calibration.state[0]`` to ``u_mbist_controller.bist_active``
(+0.175 ns), whose long nets are driven by two ``sg13g2_buf_1`` into 0.174
and 0.224 pF (0.901 and 1.355 ns). The top's repair aims at zero slack as
the partition's did, and was left so. With 18,973 cells the top's spares
stand at 1.97%, against the check's 2% at most, in both columns.

Not run
-------

- The own checks other than the spares', and the hold report's bad case.
- Sign-off's ``ir``, ``drc`` (density included), ``lvs`` and ``routing``
  checks, and any sign-off check of the top. The cell and wire changes are
  small against the partition's IR margin (0.052% of 0.4%), but the drop
  was not measured.
- The power ratios and ``make check-fill-timing``. The worst hold path is
  at an SRAM pin, 4 ps above the 0.05 ns aim, and the fill bound takes its
  loss off that figure.
