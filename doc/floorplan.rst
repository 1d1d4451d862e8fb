Floorplan and power grid
========================

Kerguelen-DLA is laid out in two levels. The channel-pair partition
``dla_pair`` is hardened once and placed four times (``u_pair0`` to
``u_pair3``, west to east) along the north edge of ``dla_top``, whose own logic
and four memories fill a strip along the south edge. Every size below is
computed by the flow from the netlist that enters placement, so the numbers
move with each synthesis. The figures quoted are from the first full netlists
(14,320 partition cells and 14,680 top cells).

Partition outline
-----------------

The partition core is sized for 53% utilization, counted as standard-cell and
macro area over core area after the scan flops have replaced the plain flops
and the buffers of synthesis have been removed. Its width to height is 1:1.4.

================================== ========================
Quantity                           Value
================================== ========================
Standard cells (scan flops)        239,194 um2
Lane buffers (2 x 419.95 x 136.97) 115,041 um2
Core at 53%                        668,368 um2
Core width, rounded up to sites    691.20 um (1,440 sites)
Core height, 1.4 x width, in rows  967.68 um (256 rows)
Margin to the die edge             7.68 um (x), 7.56 um (y)
Die                                706.56 x 982.80 um
Utilization entering placement     53.0%
================================== ========================

The margin keeps pins clear of the first row of cells. The width is rounded to
whole sites and the height to whole rows, so that every track of Metal1 to
Metal5 (0.48 um across, 0.42 um along the rows) falls on the cells' grid at
both levels.

Lane buffers
------------

The two ``RM_IHPSG13_2P_256x16_c2_bm_bist`` macros are stacked in the
north-west corner, flush with the west and north edges of the core. All their
signal pins are on one long edge, so the upper macro stands in R0 and the
lower in MX, and both pin edges face a channel of 100 um between them.

- The channel is meant for the logic that talks to the macro pins. With a
  10 um keep-out on every side of each macro, 80 um of rows remain over the
  macros' 420 um length, or about 33,600 um2. The placer fills it with the two
  BIST engines (124 of their 160 flops) and a fifth of the lane control, while
  the rest of the lane control leans toward the configuration pins on the
  south edge.
- Keep-outs are cut out of the rows (10 um around each macro), so no cell can
  be placed against a macro pin.
- The FIR (delay lines, six tap multipliers and the adder per channel) fills
  the east side and the south, between the lane buffers and the output pins.

Partition pins
--------------

No pin sits on the east or west edge, so the partitions can stand 20 um apart.

========================================= ====== =========================================
Pins                                      Edge   Placement
========================================= ====== =========================================
``link_sample``, ``link_valid``,          north  one ordered group east of the lane
``link_frame`` (28)                              buffers, channel 0 first
every other port (213)                    south  spread by the pin placer along the edge
========================================= ====== =========================================

Pins are on Metal4, which runs north to south, so the top reaches them from
the margin above and from the south strip without crossing the partition.

Partition power grid
--------------------

The partition routes signals on Metal2 to Metal5 and uses TopMetal1 for its
supply pins only.

============= ============ ========= ==========================================
Layer         Width        Pitch     Use
============= ============ ========= ==========================================
Metal1        0.44 um      rows      rails along every cell row
Metal5        1.6 um       37.8 um   horizontal straps over the core
Metal5        2.0 um       20.0 um   straps over each lane buffer, crossing its
                                     Metal4 pins ``VDD!``, ``VDDARRAY!`` and
                                     ``VSS!``
TopMetal1     6.0 um       75.6 um   vertical straps over the full height,
                                     which are the partition's supply pins
============= ============ ========= ==========================================

Each pitch holds one VDD and one VSS strap. The rails reach TopMetal1 through
via stacks at every crossing, and the Metal5 straps join TopMetal1 where they
cross. ``VDDARRAY!`` is tied to VDD. The partition's share of the IR budget is
0.4% (4.8 mV), measured from its TopMetal1 pins.

Block outline
-------------

The four partitions and three channels of 20.16 um (42 sites) set the core
width. The ring and its clearances set the margin: 5 um from the core, two
rings of 10 um with 5 um between them, and 5 um to the die edge, which is 35 um
and rounds to 35.04 um in x and 37.80 um in y. The height is first taken at
2.2:1 in whole rows, and the link buffer band below then adds three rows.

================================== =========================================
Quantity                           Value
================================== =========================================
Core width                         4 x 706.56 + 3 x 20.16 = 2,886.72 um
Die width                          2,956.80 um
Die height at 2.2:1, in rows       1,345.68 um (2.197:1)
Link band and clearance            11.76 um, rounded to 3 rows (11.34 um)
Die height                         1,357.02 um (2.179:1)
Core height                        1,281.42 um
Partitions                         y = 324.66 um, x = 35.04 + k x 726.72 um
South strip                        286.86 um high
Top cells (scan flops)             268,978 um2
Top memories (4 x 596.48 x 118.78) 283,400 um2
Utilization outside partitions     62.2% (channels and margins included)
================================== =========================================

Link buffer band
----------------

Every link port drives one ``sg13g2_buf_1`` in a band of rows between the
partitions and the north edge of the core, and that buffer drives the
partition pin straight below it. The wire from the buffer to the pin is a few
microns of Metal4, and the hold buffers that repair adds on the link nets
stay in the band instead of landing in the south strip.

- The link pins of a partition stand 0.96 um apart and the buffer is
  1.92 um wide. Each buffer is centred on its pin, so neighbours take turns
  between two rows, and the band is 2 x 3.78 = 7.56 um high.
- The band's rows span the whole core. The partitions' keep-out would cut
  them, so the floorplan lays them again after the cut, and the partitions
  keep no keep-out on their north edge.
- The band's lowest rail gets its vias from the TopMetal1 straps, which must
  reach 0.63 um past it. The grid stops those straps 3.57 um short of a
  partition, so the partitions stand 4.2 um (ten track pitches) below the
  band. The 4.2 um hold no row.
- Band and clearance (11.76 um) round to three rows, by which the core
  grows. The south strip gives up the remaining 0.42 um.
- The 112 buffers are fixed and kept from repair, so that they stay over
  their pins. Filler takes the rest of the band, since the kit needs no tap
  cells.

The floorplan check holds each partition's north edge under the band and
within 15 um of the core's north edge, each band row to the full core width,
and each link port to one buffer in the band within 1 um of its partition
pin.

South strip
-----------

The four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros stand on the south edge of
the core in MX, so that their pins face north to the logic. From the west:

================================ ================ ===========================
Region                           x (um)           Contents
================================ ================ ===========================
west logic                       35.04-225.12     AXI slave, register file,
                                                  reference input, clocks
coefficient macro 0 and 1        225.12-1438.24   20.16 um apart
capture macro A                  1458.40-2054.88  channels 0 to 3
output gap                       2054.88-2205.12  output flops, ``out_*``,
                                                  ``clk``
capture macro B                  2205.12-2801.60  channels 4 to 7
east logic                       2801.60-2921.76  TAP, BIST, scan pins
================================ ================ ===========================

The capture macros are found by their connections: their data pins share nets
with ``out_sample``, and macro A carries the lower bits. The 104 flops that
drive ``out_*`` are held in a placement region over the output gap, since
they have 2.6 ns after the output delay. The correlator settles above the
capture macros and the update sequencer above the coefficient macros without
a region. The output gap (150 um) holds 104 pins at two tracks each with room
for the output buffers, and the east logic (120 um) takes the 47 TAP and scan
pins on the east edge.

Top pins
--------

========================================== ====== ===================================
Pins                                       Edge   Placement
========================================== ====== ===================================
``link_*``                                 north  straight above the partition pin
                                                  that each one feeds
``s_axi_*``, ``axi_clk``, ``axi_aresetn``, west   within the south strip
``irq``, ``rst_n``, ``ref_pulse``
``out_sample``, ``out_valid``, ``clk``     south  within the output gap
``tck``, ``tms``, ``tdi``, ``tdo``,        east   within the south strip
``trst_n``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``
========================================== ====== ===================================

Each ``link_*`` pin stands on the same Metal4 track as its buffer and the
partition pin below.

Top power grid
--------------

The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for power.

============= ========= ========== ===============================================
Layer         Width     Pitch      Use
============= ========= ========== ===============================================
TopMetal1/2   10 um     ring       one VDD and one VSS ring, 5 um apart and
                                   5 um from the core, with TopMetal2 on the
                                   north and south sides
TopMetal2     10 um     50 um      horizontal straps across the die, dropping
                                   onto the partitions' TopMetal1 pins and the
                                   top's own TopMetal1 straps
TopMetal1     6 um      75.6 um    vertical straps in the south strip, and
                                   short ones from the band to the north ring
TopMetal1     5 um      726.72 um  a VDD and a VSS strap in each channel, 4.08 um
                                   from either partition
Metal5        2 um      60 um      straps over each top memory, crossing its
                                   Metal4 pins
Metal1        0.44 um   rows       rails of the top's rows
============= ========= ========== ===============================================

The TopMetal2 straps stood at a 100 um pitch until the IR analysis was fed
at the five taps of each rail alone: VDD then dropped 1.33% at the centre of
``u_pair0``, where the partition's current meets the top grid, against the
top's 1.2%. At a 50 um pitch twice as many straps cross each partition's
TopMetal1 pins, and the drop fell to 1.16% (``runs/dla_top_signoff.rst``). The
straps still keep 15 um between VDD and VSS, so TM2.bR holds.

The Metal5 straps over the top memories are kept sparse, because over the
macros Metal5 is the only layer left for signals running east to west. Every
rail of the link band has a via stack at each of the short TopMetal1 straps
(42 or 43 a rail), which join the north side of the ring next to the three
north taps.

Every TopMetal2 line is wider than 5 um, so each keeps 5 um from a parallel
neighbour that runs beside it for over 50 um (TM2.bR). The two ring lines are
exactly 5 um apart, the straps 40 um, and the outermost straps stay at least
30 um from the ring. The floorplan check measures this on the placed layout.

Each rail is fed at five TopMetal2 taps on its ring, which are the sources of
the top's IR analysis (1.2% of the budget):

====== ====== ======================== ========
Rail   Side   x (um)                   y (um)
====== ====== ======================== ========
VDD    north  492.80, 1478.40, 2464.00 1344.22
VDD    south  739.20, 2217.60          12.80
VSS    north  492.80, 1478.40, 2464.00 1329.22
VSS    south  739.20, 2217.60          27.80
====== ====== ======================== ========

The flow writes them to ``build/pnr/dla_top/reports/feed_points.rpt`` in the
form that the IR analysis takes.

Scan chains
-----------

Plain flops are replaced by their scan twins right after the floorplan, before
the power grid is built. After a first global placement the scan flops are cut
into balanced chains by location: sorted west to east into one slice a chain,
each chain runs up the west half of its slice and back down the east half, so
that both ends are near the scan pins. Falling-edge flops come first in a
chain, then each clock branch in turn. A lock-up latch (``sg13g2_dllrq_1``,
reset tied high) is inserted where a chain passes from the ``axi_clk`` branch
to the core branch. TAP registers stay off the chains and keep their plain
flops, and no chain ends on the first stage of a synchronizer. The chains are
listed in ``build/pnr/<level>/scan_chains.txt``.

======= ========= ============================= ================
Level   Chains    Scan flops per chain          Lock-up latches
======= ========= ============================= ================
pair    0 to 3    500, 500, 500, 501            0
top     16 to 19  653, 653, 653, 653            2
======= ========= ============================= ================

Placement
---------

Both levels are placed twice, once to place the chains and once timing
driven, then ports are buffered (the top's link ports already have theirs in
the band), the design rules repaired (the scan enable
gets its buffer tree within the fanout of 8) and the cells legalized. The top
places the partition from its abstract and its slow timing model, both
written from the partition's final database. Timing is read at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty, on ideal clocks and
estimated wires.

======= ================ ============ ============ ================================
Level   Utilization      Worst setup  Worst hold   Worst path
======= ================ ============ ============ ================================
pair    55.0%            +0.744 ns    -0.338 ns    lane buffer read to the window
                                                   register
top     66.5% outside    -0.008 ns    -0.610 ns    ``test_mode`` from the east edge
        the partitions                             to ``u_pair0``
======= ================ ============ ============ ================================

Hold is repaired behind the clock tree. The top's worst path crosses the die
from the east pins to the westmost partition and is left to timing repair.

Clock trees
-----------

Both trees are built from the placed database with the slow and fast corners
loaded. Leaf clusters take at most eight sinks, which is the kit's fanout
limit, within 50 um. The root gate, the partition gate, the channel gates and
the gates that synthesis added on register enables stay in the tree, and
their branches are balanced against the free ones. The tree builder's skew
bound is a tool setting and is kept with the other tool settings.

The tree changes the mean clock arrival that every port budget counts from,
so the constraints are read again behind it. The port registers are then
measured at slow and fast against the mean of their clock's flops, and every
one that is more than 0.25 ns early (half of the sign-off window of 0.5 ns)
gets a clock buffer ahead of it. The report
``build/pnr/<level>/reports/4_clock.port_registers.rpt`` lists each round.

======= ========= ============== ================= ========================
Level   Clock     Mean (slow)    Port registers    Spread about the mean
======= ========= ============== ================= ========================
pair    clk       1.615 ns       225               -0.062 to +0.046 ns
top     clk       3.129 ns       112               -0.034 to +0.064 ns
top     axi_clk   3.106 ns       109               -0.015 to +0.001 ns
top     tck       3.307 ns       12                -0.012 to +0.021 ns
======= ========= ============== ================= ========================

No port register was early enough to need a buffer. Setup and hold are then
repaired at both corners with a hold margin of 50 ps. From here on the
buffers next to the ports are kept from repair, because setup repair once
took the one off ``rst_n`` to gain on the reset path, and sign-off wants a
buffer at every port that switches.

The partition's timing model carries its own insertion delay (1.51 ns on
average from its ``clk`` pin at slow). The tree builder balances the
partitions' pins against the top's flops only roughly, so the flow then puts
clock buffers ahead of each partition's ``clk`` pin until its flops, by the
mean of that insertion delay, come within 50 ps of the mean of the top's
flops. One buffer each was needed (pins from about 1.50 to 1.62 ns, against
3.13 ns at the top's flops).

``axi_clk`` has a tree of its own from its port, which came out about
1.4 ns shorter than the core clock's behind the root gate and the enable
gates. Every path between the two clocks then paid that skew in hold
buffers, up to two delay cells of 1.2 and 1.8 ns on register file paths
into the core, which made those paths miss setup at sign-off. Clock buffers
now go ahead of the functional leg of the AXI test clock mux until the
mean of its flops comes within 50 ps of the core clock's (11 buffers, from
1.76 to 3.11 ns). The ``tck`` leg is left alone. In scan shift the AXI
flops then come about 0.2 ns early, which the ECO's hold repair in that mode
covers (see below). Both steps are listed in
``build/pnr/dla_top/reports/4_clock.partitions.rpt``.

Routing and fill
----------------

The partition routes signals on Metal2 to Metal5 and the top on Metal2 to
TopMetal1. Global routing holds back 65% of Metal2 and 50% of Metal3 in the
partition (50% and 30% at the top, whose strip is crowded east to west) and
15% of the layers above. Design rules, setup and hold are repaired on the
global routes, antennas are repaired with ``sg13g2_antennanp`` at a ratio
margin of 30%, and the rows are filled with plain fill cells only, since the
kit's decap cells break Metal1 spacing (M1.b). At the top an antenna diode
also stands beside every partition input and every gate that a partition
output drives, because the partition's abstract carries no antenna figures.

The ECO stage starts from the routed database on extracted parasitics, takes
the fillers out, repairs the last hold and setup misses, routes the changed
nets again and fills again. Extraction takes the technology LEF's cut
resistance of 20 ohms for Via1 to Via4 (the platform's wire settings give
2 ohms for estimates), and the slow and fast corners are timed on 12% more
and 12% less capacitance than the kit's nominal rules, as sign-off times
them. Before that, the flow read the top's worst path 0.47 ns better than
sign-off did. Now the two agree to about 10 ps. The top's ECO repairs setup
to a margin of 0.35 ns, because flat timing reads the longest paths of the
phase extractor about 0.27 ns worse than sign-off does. Every stage saves its
database as .odb and DEF.

The earlier stages of the top time the functional mode alone, where the test
clock muxes pass ``clk`` and ``axi_clk``. In scan shift ``tck`` reaches the
AXI flops through the other leg of their mux, about 0.24 ns before the mean
of all flops at fast, and the outputs that those flops launch missed hold
against that mean in flat timing. The top's ECO therefore first repairs hold
in the shift mode, with the shift constraints and a margin of 50 ps, and then
runs its functional round. Both modes are timed in turn in one session, on
the same extracted parasitics.

Flat timing also reads the link inputs' hold worse than the top does. The
partition's model puts the hold at its link pins about 60 ps better than the
flat netlist, and at fast the mean of all flops, from which the link budget
counts, comes about 80 ps before the mean of the top's own flops. The
functional round therefore repairs the link paths to 0.2 ns of hold, by
lowering their minimum input delay for that repair alone.

GDS and views
-------------

KLayout merges the routed DEF with the kit's cell and SRAM layouts, through
the platform's layer map, and at the top with the partition's own GDS. The
partition's views for the top are written from its final database, each
corner in a session of its own and with the ports' driving cells left out,
so that no corner takes another's clock-to-output and no arc carries a
driver. ``make handoff`` collects the GDS, LEF, Liberty at three corners,
netlist, SPEF and the SDC of each mode, as the final layout resolves them,
under ``build/handoff/<level>/``.

Open points
-----------

- The south strip is crowded. Its rows are 66.5% full, and at placement the
  busiest 5% of the strip is estimated at 1.35 times the horizontal routing
  target, above the coefficient macros.
- The clearance of 4.2 um between the partitions and the band follows from
  where the power grid stops its TopMetal1 straps, which was measured on the
  grid rather than derived from a rule.
