Floorplan and power grid
========================

Kerguelen-DLA is laid out in two levels. The channel-pair partition
``dla_pair`` is hardened once and placed four times (``u_pair0`` to
``u_pair3``, west to east) along the north edge of ``dla_top``, whose own logic
and four memories fill a strip along the south edge. The flow computes every
size below from the netlist that enters placement, so the numbers move with
each synthesis.

The figures are those of the signed-off layout of commit b43ab84 (release
1.1), built from netlists of 16,999 partition cells and 11,042 top cells
(macros and partition instances included, ``counts.rpt`` of synthesis),
unless they name release 1.2. Each table names the flow report or log of
that layout that holds its figures. Sign-off figures of 1.1 come from the
clean sign-off run of commit b43ab84 (``runs/release_1.1.rst``). Release 1.2
keeps the floorplan, placement and clock trees and changes the filler, the
fill and the top's ECO (`Routing and fill`_); its figures are in
``runs/release_1.2.rst``. Release 1.3 places spare-cell clusters, fixed,
before the timing-driven placement of both levels, and the revision cells
at the register file (``doc/integration.rst``, Spare cells and revision).
Release 1.4 changes the top's metal alone (``doc/metal_eco.rst``). Their
figures are in ``runs/release_1.3.rst`` and ``runs/release_1.4.rst``. The
flow now places the clusters in free sites once each level's placement is
legal (``runs/release_1.5.rst``).

.. image:: images/dla_top.png
   :width: 100%
   :alt: dla_top placed, partitions along the north edge, memories and output gap in the south strip

``dla_top`` as routed, with the supply straps, signal wires and fill cells
left out (``make layout-picture``). The four partitions stand along the north
edge. The south strip holds, from the west, the west logic, coefficient macros
0 and 1, capture macro A, the output gap (the grey placement region) and
capture macro B, with the east logic beyond it. The link band is the thin
line of rows above the partitions, shown closer in `Link buffer band`_.

Partition outline
-----------------

The partition core is sized for 53% utilization, counted as standard-cell and
macro area over core area after the scan flops have replaced the plain flops
and the 556 buffers of synthesis have been removed. Its width to height is
1:1.4. The width is rounded up to whole sites and the height to whole rows.
Since release 1.6 the core stays at the size that this gave at RTL freeze,
743.04 x 1,043.28 um, since the netlist synthesized for 150 MHz would round
to one site more, and the top and the die area limit are built on it.

================================== ===========================================
Quantity (``1_floorplan.rpt``)     Value
================================== ===========================================
Standard cells (scan flops)        294,290 um2
Lane buffers                       2 x 419.95 x 136.97 = 115,041 um2
Core at 53%                        (294,290 + 115,041) / 0.53 = 772,323 um2
Core width                         sqrt(772,323 / 1.4) = 742.74 um, rounded up
                                   to 1,548 sites of 0.48 um = 743.04 um
Core height                        1.4 x 743.04 = 1,040.26 um, rounded up to
                                   276 rows of 3.78 um = 1,043.28 um
Margin to the die edge             16 sites = 7.68 um (x), 2 rows = 7.56 um (y)
Die                                758.40 x 1,058.40 um
Utilization entering placement     409,331 / 775,199 um2 = 52.8%
================================== ===========================================

The margin keeps pins clear of the first row of cells. Rounding to whole sites
and rows keeps every track of Metal1 to Metal5 (0.48 um across, 0.42 um along
the rows) on the cells' grid at both levels.

.. image:: images/dla_pair.png
   :width: 50%
   :alt: dla_pair placed, lane buffers in the north-west corner

``dla_pair`` as routed, drawn the same way. The lane buffers stand in the
north-west corner with the channel between them, the link pins enter the north
edge east of them and the other pins leave the south edge.

Lane buffers
------------

The two ``RM_IHPSG13_2P_256x16_c2_bm_bist`` macros are stacked in the
north-west corner, flush with the west and north edges of the core (x = 7.68
um, the upper at y = 913.87 um and the lower at y = 676.90 um). All their
signal pins are on one long edge, so the upper macro stands in R0 and the
lower in MX, and both pin edges face a channel of 100 um between them.

- The channel is meant for the logic that talks to the macro pins. With a
  10 um keep-out on every side of each macro, 80 um of rows remain over the
  macros' 420 um length, or about 33,600 um2. On the final layout the placer
  put 124 of the 160 flops of the two BIST engines there and 35 of the 152
  lane control flops. The rest of the lane control leans toward the
  configuration pins on the south edge.
- Keep-outs are cut out of the rows (10 um around each macro), so no cell can
  be placed against a macro pin.
- The FIR (delay lines, tap multipliers and the adder of each channel) fills
  the east side and the south, between the lane buffers and the output pins.

Partition pins
--------------

No pin sits on the east or west edge, so the partitions can stand 20.16 um
apart.

========================================= ====== ==================================================
Pins                                      Edge   Placement
========================================= ====== ==================================================
``link_sample``, ``link_valid``,          north  one ordered group from 10 um east of the lane
``link_frame`` (28)                              buffers, channel 0 first (x = 438.24-464.16 um,
                                                 0.96 um apart)
every other port (202)                    south  spread by the pin placer along the edge
                                                 (x = 20.64-737.76 um)
========================================= ====== ==================================================

Pins are on Metal4, which runs north to south, so the top reaches them from
the band above and from the south strip without crossing the partition.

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
0.4% (4.8 mV), measured from its TopMetal1 pins. The partition's sign-off run
on the signed-off layout of commit 295de26 (release 1.2) reads 0.050%.

Block outline
-------------

The four partitions and three channels of 20.16 um (42 sites, the first site
count above 20 um) set the core width. The ring and its clearances set the
margin: 5 um from the core, two rings of 10 um with 5 um between them, and
5 um to the die edge, which is 35 um and rounds up to 73 sites (35.04 um) in x
and 10 rows (37.80 um) in y. The die height is taken at 2.2:1 in whole rows.
The link band and its clearance come out of the south strip, so the outline
stays at 2.2:1.

============================== ==========================================================
Quantity (``1_floorplan.rpt``) Value
============================== ==========================================================
Core width                     4 x 758.40 + 3 x 20.16 = 3,094.08 um
Die width                      3,094.08 + 2 x 35.04 = 3,164.16 um
Core height                    3,164.16 / 2.2 - 2 x 37.80 = 1,362.65 um, rounded to
                               360 rows = 1,360.80 um
Die height                     1,360.80 + 2 x 37.80 = 1,436.40 um (2.203:1)
Link band and clearance        2 rows (7.56 um) and 4.20 um below them, 11.76 um
Partitions                     y = 1,398.60 - 11.76 - 1,058.40 = 328.44 um,
                               x = 35.04 + k x 778.56 um
South strip                    328.44 - 37.80 = 290.64 um high
Top cells (scan flops)         253,845 um2
Top memories                   4 x 596.48 x 118.78 = 283,400 um2
Utilization outside the        537,245 / 999,700 um2 = 53.7% (core less the partitions,
partitions                     channels, band and clearance included)
============================== ==========================================================

Both outlines are locked as sign-off goals on ``die_area_um2``: the
partition's die of 802,691 um2 against at most 803,000 um2, and the top's of
4,544,999 um2 against at most 4,545,100 um2.

Link buffer band
----------------

Every link port drives one ``sg13g2_buf_1`` in a band of rows between the
partitions and the north edge of the core, and that buffer drives the
partition pin straight below it. The wire from the buffer to the pin is a few
microns of Metal4, and the hold buffers that repair adds on the link nets
stay in the band instead of landing in the south strip.

- The link pins of a partition stand 0.96 um apart and the buffer is
  1.92 um wide. Each buffer is centred on its pin, so neighbours take turns
  between two rows, and the band is 2 x 3.78 = 7.56 um high
  (y = 1,391.04-1,398.60 um).
- The band's rows span the whole core. The partitions' keep-out would cut
  them, so the floorplan lays them again after the cut, and the partitions
  keep no keep-out on their north edge.
- The band's lowest rail gets its vias from the TopMetal1 straps, which must
  reach 0.63 um past it. The grid stops those straps 3.57 um short of a
  partition, so the partitions stand 4.2 um (ten track pitches) below the
  band. The 4.2 um hold no row.
- Band and clearance (11.76 um) come out of the south strip. A soft placement
  blockage over the band keeps global placement out, since the strip is full
  enough that it would spill logic into the band, over a millimetre from its
  neighbours. Repair can still legalize cells there.
- The 112 link buffers are fixed and kept from repair, so that they stay over
  their pins.

On the final layout the band holds the 112 link buffers, 208 hold cells of
the link nets (130 ``sg13g2_buf_1`` and 78 delay cells) and the 112 antenna
diodes beside the partitions' link pins. Filler takes the
rest, since the kit needs no tap cells.

.. image:: images/dla_top_band.png
   :width: 100%
   :alt: crop of the link band over u_pair0

The band over the link pins of ``u_pair0`` (x = 440-560 um, y = 1,366.4 um to
the north edge, ``make layout-picture``). The link ports are the ticks on the
north edge. Below the empty ring margin lie the two band rows, with the link
buffers of ``u_pair0`` under their ports and the hold cells and antenna diodes
of its link nets around them, then the 4.2 um clearance and the top of the
partition with its TopMetal1 straps.

The floorplan check holds each partition's north edge under the band and
within 15 um of the core's north edge, each band row to the full core width,
and each link port to one buffer in the band within 1 um of its partition
pin.

South strip
-----------

The four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros stand on the south edge of
the core in MX, so that their pins face north to the logic. The gap between
the coefficient macros and between them and capture macro A is 20.16 um
(42 sites), the output gap 150.24 um (313 sites) and the east logic 120 um
(250 sites). The west logic takes what remains of the core width,
3,094.08 - 4 x 596.48 - 2 x 20.16 - 150.24 - 120.00 = 397.60 um, and the
first macro stands at the last whole site before that (x = 432.48 um). From
the west:

================================ ================ ===========================
Region (``1_floorplan.rpt``)     x (um)           Contents
================================ ================ ===========================
west logic                       35.04-432.48     AXI slave, register file,
                                                  reference input, clocks
coefficient macro 0              432.48-1028.96
coefficient macro 1              1049.12-1645.60
capture macro A                  1665.76-2262.24  channels 0 to 3
output gap                       2262.24-2412.48  output flops, ``out_*``,
                                                  ``clk``
capture macro B                  2412.48-3008.96  channels 4 to 7
east logic                       3008.96-3129.12  TAP, BIST, scan pins
================================ ================ ===========================

The capture macros are found by their connections: their data pins share nets
with ``out_sample``, and macro A carries the lower bits. The 104 flops that
drive ``out_*`` are held in a placement region over the output gap, up to
10 um below the partitions (y = 318.44 um), since they have 2.6 ns after the
output delay. The correlator settles above the capture macros and the update
sequencer above the coefficient macros without a region. The output gap holds
105 pins at two tracks each with room for the output buffers, and the east
logic takes the 47 TAP and scan pins on the east edge.

.. image:: images/dla_top_output_gap.png
   :width: 60%
   :alt: crop of the output gap between capture macros A and B

The output gap (x = 2,160-2,520 um, y = 0-360 um, ``make layout-picture``).
The grey region holds the output flops between capture macro A (west) and
capture macro B (east). The partitions ``u_pair2`` and ``u_pair3`` and the
channel between them close the picture at the top.

Top pins
--------

========================================== ====== ===================================================
Pins (``6_eco.def``)                       Edge   Placement
========================================== ====== ===================================================
``link_*``                                 north  straight above the partition pin that each one
                                                  feeds, x = 473.28-499.20 um + k x 778.56 um
``s_axi_*``, ``axi_clk``, ``axi_aresetn``, west   within the south strip, y = 165.90-301.98 um
``irq``, ``rst_n``, ``ref_pulse``
``out_sample``, ``out_valid``, ``clk``     south  within the output gap, x = 2,262.24-2,412.00 um
``tck``, ``tms``, ``tdi``, ``tdo``,        east   within the south strip, y = 40.74-317.94 um
``trst_n``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``
========================================== ====== ===================================================

Pins on the north and south edges are on Metal4, those on the east and west
edges on Metal3. Each ``link_*`` pin stands on the same Metal4 track as its
buffer and the partition pin below.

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
TopMetal2     5, 5.8 um band       a VDD strap above the partitions and a VSS
                                   strap on the north VSS ring line, which
                                   share the band below the inner ring
TopMetal1     6 um      75.6 um    vertical straps in the south strip, and
                                   short ones from the band to the north ring
TopMetal1     5 um      778.56 um  a VDD and a VSS strap 2 um apart in each
                                   channel from ring to ring, (20.16 - 12) / 2
                                   = 4.08 um from either partition
Metal5        2 um      60 um      straps over each top memory, crossing its
                                   Metal4 pins
Metal1        0.44 um   rows       rails of the top's rows
============= ========= ========== ===============================================

The TopMetal2 straps stood at a 100 um pitch until the IR analysis was fed
at the five taps of each rail alone: VDD then dropped 1.33% at the centre of
``u_pair0``, where the partition's current meets the top grid, against the
top's 1.2%. At a 50 um pitch twice as many straps cross each partition's
TopMetal1 pins, and the drop fell to 1.16% on the layout of commit 4ed050b
(``runs/dla_top_signoff.rst``). The clean sign-off run of commit 295de26
(release 1.2) reads 0.91% on VDD (in ``u_pair1``) and 1.13% on VSS (in
``u_pair2``).

In release 1.5 the top's VSS dropped about a quarter more than its VDD,
1.124% against 0.906% at 133.33 MHz. Both rails draw the same 129 mA from
their five taps, 112 mA of it for the partitions, so the difference lay in
the grid. We found it in the current file of the IR analysis, rebuilding the
voltage of each node from the currents and the resistance of each segment.

- The 50 um TopMetal2 pattern put its last VDD strap (y = 1,392.80 um) in the
  band between the partitions and the inner ring, and the 42 short TopMetal1
  straps of the band tie it to the VDD ring. VDD had two 10 um TopMetal2
  lines along the three north taps, and VSS had one.
- The north VSS ring line carried the current of the taps at x = 527 and
  2,637 um to the ring's corners, where the TopMetal1 sides feed the outer
  partitions. The corners sat at 8.9 and 9.2 mV on VSS against 5.9 mV on
  VDD, and the worst VSS paths into ``u_pair0`` and ``u_pair3`` lost 8.6 to
  9.0 mV along that line alone.
- The channel pairs were also short on both rails, as mirror images. A
  regular TopMetal1 strap cut the first channel's VDD strap off both rings
  and took the place of the third channel's VSS strap.

We changed the grid in two steps. The channel pair now goes in ahead of the
regular TopMetal1 straps, so that every channel has a VDD and a VSS strap
from ring to ring. The two rails then share the band above the partitions.
VDD keeps a 5 um strap at the old lower edge, and a 5.8 um VSS strap, 5 um
above it, joins the north VSS ring line, which becomes 15.8 um tall. The taps
stay where they were.

=========== ==== =========== ======== ===========
Grade       Rail Release 1.5 Channels Band shared
=========== ==== =========== ======== ===========
133.33 MHz  VDD  0.906%      0.775%   0.846%
133.33 MHz  VSS  1.124%      0.958%   0.879%
150 MHz     VDD  1.013%               0.952%
150 MHz     VSS  1.259%               0.989%
=========== ==== =========== ======== ===========

The columns before the last come from sign-off's ``power`` and ``ir`` checks
on the layouts of release 1.5 and of commit cc9b3d6, with each partition's
power given as ``power.macro_mw`` (33.58 mW from the partition's own run at
133.33 MHz, 37.78 mW from its power check with the bench at 6.666 ns) and,
at 150 MHz, the top's own cells at their 133.33 MHz power. The last column
comes from the whole sign-off runs of ``dla_top`` and ``dla_top_150`` in the
clean run of commit 6ffb65d (``runs/release_1.6.rst``), which read 0.846%
and 0.879% at 133.33 MHz and 0.952% and 0.989% at 150 MHz on the final
layout. The partition drops 0.065% at 150 MHz, against its share of 0.4%.

What limits the drop now is the centre channel straps' join to the north
ring, 10 TopVia2 cuts for a 5 um strap, which takes 4.4 mV of the worst VSS
path, and VDD's ring line from the west tap to the corner (5.8 mV).

The Metal5 straps over the top memories are kept sparse, because over the
macros Metal5 is the only layer left for signals running east to west. Every
rail of the link band has a via stack at each of the short TopMetal1 straps
(42 or 43 a rail), which join the north side of the ring next to the three
north taps.

Every TopMetal2 line but the VDD band strap is wider than 5 um, so each
keeps 5 um from a parallel neighbour that runs beside it for over 50 um
(TM2.bR). The strap offset of 30 um from the south edge of the core and the
50 um pitch place 27 VSS and 26 VDD straps of 10 um, alternating 25 um apart
(15 um between them). The two ring lines are exactly 5 um apart. The
southmost strap (VSS, y = 67.80 um) stands 30 um from the ring. Above the
partitions, the VDD band strap (y = 1,387.80 to 1,392.80 um) keeps 5 um from
the VSS band strap, which runs from y = 1,397.80 um up to the VSS ring line
and joins it. The floorplan check and ``make check-tm2`` measure this on the
layout.

Each rail is fed at five TopMetal2 taps on its ring, at 1/6, 1/2 and 5/6 of
the die width on the north side and at 1/4 and 3/4 on the south side. They
are the sources of the top's IR analysis (1.2% of the budget). The y values
are the centres of the ring lines: the VSS ring lies 5 um outside the core
and the VDD ring 5 um beyond it.

====== ====== ========================================== ========
Rail   Side   x (um)                                     y (um)
====== ====== ========================================== ========
VDD    north  527.36, 1,582.08, 2,636.80                 1,423.60
VDD    south  791.04, 2,373.12                           12.80
VSS    north  527.36, 1,582.08, 2,636.80                 1,408.60
VSS    south  791.04, 2,373.12                           27.80
====== ====== ========================================== ========

The flow writes them to ``build/pnr/dla_top/reports/feed_points.rpt`` in the
form that the IR analysis takes, and ``signoff/dla_top.toml`` lists the same
points.

Scan chains
-----------

Plain flops are replaced by their scan twins right after the floorplan, before
the power grid is built. After a first global placement the scan flops are cut
into balanced chains by location: sorted west to east into one slice a chain,
each chain runs up the west half of its slice and back down the east half, so
that both ends are near the scan pins. Falling-edge flops come first in a
chain, then each clock branch in turn. A lock-up latch (``sg13g2_dllrq_1``,
reset tied high) is inserted where a chain passes from the ``axi_clk`` branch
to the core branch. Within a branch the flops behind the most clock gates
come first, so that a link never passes to a flop behind more gates than its
own. Each gate adds a cell and usually a buffer level, which the tree
builder balances only roughly, and at the top the ungated registers of
``u_core_config`` reached their clock 0.1 to 0.3 ns before the enable-gated
registers of ``u_core_access`` and ``u_update_sequencer`` that followed them
on the chains. TAP registers and the reset synchronizers stay off the
chains and keep their plain flops, and no chain ends on the first stage of a
synchronizer. The chains are listed in ``build/pnr/<level>/scan_chains.txt``.

======= ========= ============================= ================ =====================
Level   Chains    Scan flops per chain          Lock-up latches  Flops off the chains
======= ========= ============================= ================ =====================
pair    0 to 3    615, 616, 616, 616            0                2 (reset synchronizer)
top     16 to 19  670, 670, 670, 671            2 (chains 16,    54 (50 in the TAP, 4
                                                17)              in reset
                                                                 synchronizers)
======= ========= ============================= ================ =====================

Placement
---------

Both levels are placed twice, once to place the chains and once timing
driven, then ports are buffered (the top's link ports already have theirs in
the band), the design rules repaired (the scan enable gets its buffer tree
within the fanout of 8) and the cells legalized. The top places the partition
from its abstract and its slow timing model, both written from the
partition's final database. Timing is read at the slow corner (1.08 V, 125 C)
with 5% OCV and 3% setup uncertainty, on ideal clocks and estimated wires.

======= ================ ============ ============
Level   Utilization      Worst setup  Worst hold
======= ================ ============ ============
pair    55.2%            +0.540 ns    -0.426 ns
top     65.3% outside    -0.310 ns    -1.016 ns
        the partitions
======= ================ ============ ============

Utilization is the legalizer's figure (``3_place.log``), with the macros
counted and the partitions and their keep-outs left out. The worst paths
(``3_place.timing.rpt``) are these:

- Partition setup: from a lane buffer read to the window register.
- Partition hold: from a lane control pointer to the lane buffer address.
- Top setup: from the correlator's tone phase to its cosine register.
- Top hold: from a coefficient staging register on ``axi_clk`` to a
  coefficient macro's data pin, a crossing that carries 0.55 ns of hold
  uncertainty.

Hold on ideal clocks is repaired behind the clock tree, and so are the top's
setup misses. Right after the first placement, before the timing-driven one,
the top builds its reset trees (see `Reset trees`_). The top's clock stage
ends at +0.854 ns setup and +0.034 ns hold (``4_clock.log``).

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
gets a clock buffer ahead of it.

======= ========= ============== ================= ========================
Level   Clock     Mean (slow)    Port registers    Spread about the mean
======= ========= ============== ================= ========================
pair    clk       1.615 ns       225               -0.062 to +0.046 ns
top     clk       3.010 ns       112               -0.041 to +0.050 ns
top     axi_clk   2.987 ns       109               -0.035 to +0.046 ns
top     tck       3.396 ns       12                -0.116 to +0.050 ns
======= ========= ============== ================= ========================

The figures are those of ``4_clock.port_registers.rpt``. No port register was
early enough to need a buffer. Setup and hold are then repaired at both
corners with a hold margin of 50 ps. From here on the buffers next to the
ports are kept from repair (372 at the top), because setup repair once took
the one off ``rst_n`` to gain on the reset path, and sign-off wants a buffer
at every port that switches.

The partition's timing model carries its own insertion delay (1.506 ns on
average from its ``clk`` pin at slow). The tree builder balances the
partitions' pins against the top's flops only roughly, so the flow then puts
clock buffers ahead of each partition's ``clk`` pin until its flops, by the
mean of that insertion delay, come within 50 ps of the mean of the top's
flops. The aim is 3.010 - 1.506 = 1.504 ns at the pin, and one buffer each
was needed (pins from 1.397-1.400 ns to 1.522-1.528 ns).

The flops behind the AXI test clock mux came out about 2.0 ns earlier at slow
than the core clock's flops behind the root gate and the enable gates. Every
path between the two clocks would pay that skew in hold buffers, which on an
earlier layout reached two delay cells of 1.2 and 1.8 ns on register file
paths into the core and made those paths miss setup at sign-off. Clock
buffers therefore go ahead of the functional leg of the AXI test clock mux
while the mean of its flops is more than 50 ps before the core clock's at
either corner, and one is taken back where it leaves the worse corner
further out. The core clock's tree is mostly wire, whose delay grows more
from estimate to extraction and from fast to slow than a buffer's, so the
routing and ECO stages balance the two again on their own parasitics.

In scan shift ``tck`` reaches the AXI flops through the other leg (A1) of
the same mux, and the AXI ports are timed against the mean of all ``tck``
flops. The AXI output registers sit early on their tree and the input
registers late, so centring the mean of the AXI flops only moves the misses
from the outputs to the inputs. The routing stage therefore reads the shift
constraints and puts clock buffers ahead of A1 while each one raises the
worst hold slack of the AXI ports at the worse corner. The buffers are
routed and extracted before the ECO times shift.

SRAM clocks
-----------

An SRAM's hold times are long and its input setup times small or negative
(``RM_IHPSG13_1P_256x48_c2_bm_bist``, A_DIN: hold 0.37 ns at fast and about
1.0 ns at slow, setup -0.2 to -0.9 ns), while its clock-to-output (1.92 ns
at fast, 5.26 ns at slow) binds the read path. Clocked at the mean of its
flops, a macro misses hold on every short path into it: clock-to-output of
the launching flop is about 0.16 ns at fast and 0.35 ns at slow, which
leaves about -0.3 and -0.7 ns against the hold time and 50 ps of
uncertainty. The top's clock stage therefore clocks each macro early by as
much as its own hold needs. The leaf buffer of each clock pin (A_CLK,
A_BIST_CLK) is hung off the net one buffer further up its branch at a
time, until every path into the macro from its own clock has 50 ps of hold
at slow and fast. The climb stays below the root gate, skips nets that
would pass the fanout of 8, and stops before setup into the macro falls
under 1 ns or hold out of it under 50 ps. The reads start earlier by the
same amount, which adds to setup out of the macro.

The partition's two-port macros show the same misses, but their branch
below the channel gate is short: the climb reached the gate's output with
0.18 to 0.27 ns of the 0.24 to 0.29 ns that hold needs at fast, and the
partition's hold cells did not fall, so the partition keeps its tree as it
was.

=============================== ========= ============== ==============
Stage (report)                  Buffers   Slow           Fast
=============================== ========= ============== ==============
clock (``4_clock.partitions``)  16        -1.967 to      -0.861 to
                                          -0.022 ns      -0.039 ns
routing (``5_route.clocks``)    2 more    -0.243 to      -0.137 to
                                          +0.010 ns      -0.031 ns
ECO (``6_eco.clocks``)          none      -0.070 ns      +0.025 ns
=============================== ========= ============== ==============

The table gives the mean arrival at the ``axi_clk`` flops less that at the
``clk`` flops, before and after each stage's buffers. At the ECO one more
buffer was tried and taken back, because it left the worse corner further
out. Timed flat
on sign-off's extraction, the difference is -0.031 ns at slow and +0.039 ns
at fast (``make check-flat-timing``, ``runs/release_1.1.rst``).

Hold repair
-----------

``make hold-report`` (``scripts/reports/hold_cells.py``) counts each
level's hold-repair cells by the flow step that made them: the crossing
repair, the general repair at the clock and routing stages, the top's shift
and functional ECO rounds, and the cells on the link inputs' paths, which
get a margin of their own. Every instance of the final netlist must be
named by one of the flow's rules, or the report fails. Release 1.4 carried
2,960 such cells at the top and 427 in the partition (clean run of
2999e1c). We read the unrepaired paths of each class, with the hold cells
removed from the final database, and found these causes:

- **Crossings (1,279).** About 650 endpoints between ``clk`` and
  ``axi_clk``, mostly the core's copies of the configuration registers and
  the register file's inputs from the core. Each pays the 0.55 ns
  allowance, and the two clocks share no tree, so OCV applies to both
  insertion delays in full. For example ``u_status_collector.core_status[14]``
  (clock pin at 1.644 ns at fast) into ``u_axi_slave.s_axi_rdata[14]``
  (2.230 ns) missed by 0.78 ns, and ``u_register_file.window_start[9]``
  (2.020 ns) into ``u_core_config.cfg_window_start[9]`` (1.852 ns) by
  0.12 ns. Each repair round also took the longest delay cell that the
  endpoint's setup allowed, so an endpoint repaired at three stages could
  gather five cells (2.35 ns at slow on ``s_axi_rdata[29]``).
- **General hold (909).** 228 cells ended on the macros' data and address
  pins. A macro's hold time on A_DIN is 0.37 ns at fast and 1.08 ns at
  slow, and the tree clocked it at the mean of its flops:
  ``u_output_stage.out_sample[47]`` (1.747 ns) into a capture macro (A_CLK
  at 2.007 ns) missed by 0.39 ns. 189 ended on scan links (Q to SCD), where
  a flop behind fewer clock gates launched into one behind more: the
  ungated ``u_core_config`` flops came 0.1 to 0.3 ns ahead of the gated
  ``u_core_access`` and ``u_update_sequencer`` flops that followed them on
  the chains. 273 padded the crossing endpoints of the AXI side further.
  The repair itself adds to all of these: it also pads endpoints that
  already meet hold narrowly, up to 0.6% of the area in each call, and
  strings buffers on a launching net that other loads share.
- **Shift round (372).** In shift ``tck`` reaches the AXI flops through the
  A1 leg of their clock mux, which was not balanced, 0.28 ns at fast before
  the mean of all flops, and the AXI outputs missed hold against that mean.
  The repair put its buffers on the slave's shared nets: a trial took 436
  buffers for 13 failing endpoints.
- **ECO round (186).** The functional round on extracted wires, with the
  same padding.
- **Link nets (128).** The link paths are repaired to 0.2 ns, because the
  partition's model reads hold at its link pins about 60 ps better than
  flat timing, and at fast the mean of all flops comes about 80 ps before
  the top's own.
- **Delay cells of other repair (86).** Delay cells that the combined setup
  and hold repair inserted under its setup names, most of them on macro
  data pins.

The fixes, all in release 1.5:

- The register file runs on the core root clock and moves only on AXI
  clock edges (review row R3-7, ``doc/constraints.rst``). Only the slave's
  62 requests, which keep no hold check, its 37 response flops and ``irq``
  cross, and the core's copies are now paths inside ``clk``.
- Each macro is clocked ahead of its flops by its own hold need (`SRAM
  clocks`_).
- The chains take the flops behind the most clock gates first within each
  branch (`Scan chains`_), and the routing stage balances the A1 leg of the
  AXI clock mux in shift (`Clock trees`_).
- Every repair round first puts delay cells on the own pin of each endpoint
  under its margin (for an output, on the input of its port buffer), one a
  round, each the shortest of ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1`` and,
  at crossings, ``sg13g2_dlygate4sd3_1`` that covers the missing hold and
  that the endpoint's setup slack allows. The general repair then mends
  only what is left, to an explicit margin and without padding (a setting
  of the router, ``tools/hooks/repair.tcl``). The margins are 0.05 ns at the
  clock and routing stages and 0.1 ns in the shift round and in the
  functional round, which repairs once more after its setup repair. Inputs
  are repaired 0.1 ns further, because flat timing counts their budgets from
  the mean of every flop of both levels, up to 80 ps earlier than the top's
  own, and the last round also times the typical corner, where the
  partitions' outputs into the output stage read least hold.
- Paths between the clocks keep their own repair. A crossing endpoint whose
  long paths leave no setup slack for a delay cell, such as a response flop
  of the slave behind the read mux, takes it on the first pin after the
  register that launches its worst hold path. The functional round repairs
  the crossings against 0.6 ns of hold uncertainty, 0.05 ns over the SDC's,
  because the kit's cell library 0.1.4, which flat timing also reads, times
  the register file's paths into the slave up to 0.06 ns faster than the
  flow's.
- Paths from an ungated core flop to one behind the core root gate keep
  0.13 ns, on delay cells at the endpoint's own pin after the last general
  repair. The two branches share only the top 0.31 ns of the tree, and the
  kit's cells 0.1.4 give every input pin a capacitance range that loads the
  early branch light and the late one heavy, which takes 29 to 41 ps of
  hold off such a path at fast where other paths lose about 7 ps
  (``runs/release_1.7.rst``).

================================ ============= ============= =========== ===========
Class                            Top 1.4       Top 1.5       Pair 1.4    Pair 1.5
================================ ============= ============= =========== ===========
crossing                         1,279         207           0           0
general hold                     909           255           360         207
shift round                      372           237           0           0
ECO round                        186           37            18          11
link nets                        128           142           42          39
delay cells of other repair      86            0             7           15
total                            2,960         878           427         272
================================ ============= ============= =========== ===========

The 1.5 figures are those of ``make hold-report`` on the layout of the clean
run of release 1.5 (``runs/release_1.5.rst``). The partition keeps the
general repair, with its margin of 50 ps at the clock and routing stages and
30 ps in the ECO; its classes fell with the spares and the repair aim of
0.8 ns (`Placement`_). Its delay cells of other repair grew from 7 to 15,
on the lane buffers' data and BIST address pins.

Reset trees
-----------

The core and AXI resets leave their synchronizers in ``u_clock_control``
for 1,776 and 188 loads, nearly all of them reset pins. Left to timing
repair, the core reset became a serial string of about 30 buffers. The top
now builds each as a buffer tree right after the first placement: the loads
are cut in halves across the longer side of their bounding box until every
group holds eight or fewer, a buffer is placed at the member nearest the
group's centre, and the buffers are grouped the same way until one is left
next to the synchronizer (``flow_reset_tree`` in ``flow/lib/flow.tcl``). The
levels use ``sg13g2_buf_4``, ``sg13g2_buf_8`` and then ``sg13g2_buf_16``. The
tree's buffers and every net of it that reaches only buffers and reset pins
are then marked so that repair leaves them alone, and timing-driven
placement moves them with their loads. The 19 nets that also reach logic or
a data pin stay open to repair, which may delay such a load for hold.

Both trees are reported at the clock and ECO stages (``4_clock.resets.rpt``,
``6_eco.resets.rpt``):

======= ======= ======== ============================== ========== ==========
Reset   Loads   Levels   Reset pins after the output,   Recovery   Removal
                built    slow / fast                    (slow)     (fast)
======= ======= ======== ============================== ========== ==========
core    1,776   4        0.28-1.43 / 0.12-0.72 ns       +4.95 ns   +0.26 ns
AXI     188     3        0.09-0.76 / 0.03-0.32 ns       +13.14 ns  +0.31 ns
======= ======= ======== ============================== ========== ==========

Since release 1.6 a ``sg13g2_dlygate4sd1_1`` stands between the core
synchronizer and its tree, because at 150 MHz removal at fast kept only
0.06 ns at the clock stage. The clean run of 6ffb65d reads the core reset's
pins 0.208 to 1.249 ns after the output at fast, removal +0.244 ns and
recovery +3.672 ns at 150 MHz. The table gives release 1.5.

The report counts six buffer stages below the core synchronizer and four
below the AXI one, because repair buffered some of the open nets. In release 1.0 the core reset reached
its latest pin 5.9 ns after the synchronizer at slow, with +0.458 ns of
recovery slack.

The synchronizers' own clock pins sit on the ungated branch of the core
clock (``core_root_clk``), whose few sinks the tree builder delays with a
string of single-fanout buffers to match the gated branches behind the root
gate. That string is the tree builder's balance and is left as it is.

Routing and fill
----------------

The partition routes signals on Metal2 to Metal5 and the top on Metal2 to
TopMetal1. Global routing holds back 65% of Metal2 and 50% of Metal3 in the
partition (50% and 30% at the top, whose strip is crowded east to west) and
15% of the layers above. Design rules, setup and hold are repaired on the
global routes, and antennas are repaired with ``sg13g2_antennanp`` at a ratio
margin of 30%. At the top an antenna diode also stands beside every partition
input and every gate that a partition output drives (928 diodes), because the
partition's abstract carries no antenna figures.

Plain filler goes in before detailed routing. The rows are filled with fill
cells of at most four sites, and after detailed routing every four-site
filler becomes ``sg13g2_decap_4``, which carries Activ and GatPoly. The
router's own check then runs on the whole die, and a decap cell within
0.5 um of a marker goes back to filler, because its Metal1 can break M1.b
against a wire that the router laid over the filler. The check runs again
until it is clean (``flow_place_decaps``, ``5_route.decap_drc.rpt``). On the
layouts of ``runs/fill_and_decap.rst`` no decap cell had to go back. The
kit's ``sg13g2_decap_8`` is seven sites wide, and the gap that it left beside
its neighbour broke pSD.b and pSD.k (1,919 markers in a trial partition), so
it is not used.

Metal fill (``flow/lib/fill.json``) then covers Metal1 to Metal5 and
TopMetal1 over the whole die, in shapes from 5 um down to 1 um, and is part
of the database. The partition's GDS also gets TopMetal2 fill between the
rows of the top's straps, and the top's GDS the kit's Activ and GatPoly fill
outside every instance (``doc/integration.rst``, Fill and density).

The fill keeps clear of the wires whose timing it would cost
(``flow_metal_fill``). It stays 1 um from them on their own layer and off
their footprint on the layers above and below. These nets are:

- every clock net, so that fill moves no clock arrival and costs no hold;
- every net at a macro or partition pin;
- every net whose driver has less than 0.6 ns of setup slack;
- the nets of every path whose setup slack the fill cuts by more than
  0.15 ns. The stage times each endpoint on an extraction without fill and
  again after filling, adds the nets of the paths that lost more, and fills
  again, for up to four rounds.

In the flow's extraction no endpoint then loses more than 0.15 ns to the
database's fill. Wider keep-outs cost density: at 2 um on the own layer and
1 um across, with a budget of 0.08 ns, the partition's Metal2 fill fell to
19.8% of the die, about 32% with its wires.

With plain filler and no fill, release 1.1 read these densities against the
kit's lower limits (35% for Activ and Metal1 to Metal5, 25% for TopMetal1
and TopMetal2):

============ ========= ========= ========= ========= ========= ========= =========
Level        Activ     Metal1    Metal2    Metal3    Metal4    Metal5    TopMetal1
============ ========= ========= ========= ========= ========= ========= =========
``dla_pair`` 34.5%     26.9%     12.1%     13.9%     12.3%     12.0%     15.8%
``dla_top``  31.3%     25.3%     12.1%     15.6%     12.9%     12.9%     18.4%
============ ========= ========= ========= ========= ========= ========= =========

The kit's own metal filler and the platform's fill configuration (2 x 5 um
shapes only) each brought the partition's Metal2 to 18.5% and 18.6%, because
their shapes do not fit between routes. The fill also loads every wire
beside it. The flow's extraction reads it and sign-off's does not. The
partition's ECO repairs on timing with the fill and the top's without it
(below), and ``make check-fill-timing`` bounds the difference
(``doc/checks.rst``).

The ECO stage starts from the routed database on extracted parasitics, takes
the fillers and the metal fill out, repairs the last hold and setup misses,
routes the changed nets again and fills again. Extraction takes the
technology LEF's cut
resistance of 20 ohms for Via1 to Via4 (the platform's wire settings give
2 ohms for estimates), and the slow and fast corners are timed on 12% more
and 12% less capacitance than the kit's nominal rules, as sign-off times
them. Before that change the flow read the top's worst path 0.47 ns better
than sign-off did. On the signed-off layout of commit b43ab84 the flow and the
sign-off run find the same worst path (``u_core_access.acknowledge`` to
``u_axi_slave.s_axi_rdata[29]``), at +0.462 ns and +0.547 ns. The top's
ECO asks setup repair for a margin of 0.35 ns, because flat timing reads the
longest paths of the phase extractor about 0.27 ns worse than sign-off does.
Every stage saves its database as .odb and DEF.

The earlier stages of the top time the functional mode alone, where the test
clock muxes pass ``clk`` and ``axi_clk``. In scan shift ``tck`` reaches the
AXI flops through the other leg of their mux, which the routing stage
balances against the AXI ports' hold (see `Clock trees`_). The top's ECO
first repairs what hold is left in the shift mode, with the shift
constraints and a margin of 50 ps, and then runs its functional round. Both
modes are timed in turn in one session, on the same extracted parasitics.

Scan links (Q to SCD) and the AXI input registers have setup slack to spare
in every mode. Repair would string buffers on the launching flop's net,
which its functional loads share, or on the input's net, at about four
cells an endpoint. Before each general repair (clock, routing and both ECO
rounds) every such endpoint under the round's margin therefore gets one
``sg13g2_dlygate4sd1_1`` on its own pin. Paths between clocks are left to
the crossing repair.

Flat timing also reads the link inputs' hold worse than the top does. The
partition's model puts the hold at its link pins about 60 ps better than the
flat netlist, and at fast the mean of all flops, from which the link budget
counts, comes about 80 ps before the mean of the top's own flops. The
functional round first balances the AXI clock again and repairs crossing
hold on the endpoints (see `Clock trees`_ and `Hold repair`_), and then
repairs the link paths to 0.2 ns of hold, by
lowering their minimum input delay for that repair alone.

========================= ============= ============= ===================================
Top ECO (``6_eco.log``)   Setup before  Hold before   Repair
========================= ============= ============= ===================================
shift round               +6.926 ns     -0.071 ns     305 hold buffers, hold to +0.074 ns
functional round,         +0.012 ns     +0.074 ns     30 delay cells on crossing
crossings and links                                   endpoints, 177 hold buffers, the
                                                      link paths among them
functional round, setup   +0.012 ns                   20 cells resized, +0.365 ns
========================= ============= ============= ===================================

These figures are the flow's, from the clean ``make signoff`` of release
1.2. The ECO repairs on an extraction without the metal fill, as sign-off
times, because with the fill every data path reads slower: repaired with
it, crossing hold that the flow read at 0.03 ns came out at +0.005 ns at
sign-off. Crossing endpoints are repaired to 0.1 ns of hold, since the
kit's cells 0.1.4, which flat timing also reads, time the paths from
``u_core_access.acknowledge`` into ``axi_clk`` about 0.06 ns faster than the
flow's. The top enters the ECO at +0.012 ns (+0.467 ns in release 1.1).
With the fill back in, the flow reads +0.232 ns setup and +0.075 ns hold at
the end. The partition's ECO, which repairs on its extraction with the fill,
ends at +0.500 ns setup and +0.066 ns hold.

The drop from release 1.1 was put down to routes that go round the decap
cells' Metal1. The router shows no such detour: routed from the same
clock-stage database with the decap cells in the rows or with plain filler,
the top's ``5_route.def`` holds the same wires, and so does the partition's
(``runs/fill_and_decap.rst``).

Timing at 150 MHz
-----------------

Both levels are synthesized and laid out at the 150 MHz grade and signed off
at both grades. Before any change we timed release 1.5's layouts at 150 MHz
(sign-off's timing checks with the 150 MHz configurations, and ``make
setup-classes`` for the worst path of each class across the hierarchy). At
slow, in func and bist:

===================== ========== ========== =====================================================
Class                 1.5 at 133 1.5 at 150 Worst path at 150 MHz
===================== ========== ========== =====================================================
crossings             +0.554     -0.230     ``u_register_file.read_address`` to the slave's
                                            ``s_axi_rdata`` (``clk`` to ``axi_clk``)
top internal          +0.872     +0.063     the core reset synchronizer to
                                            ``u_core_access.response`` (synchronous reset)
lane buffer           +1.008     +0.199     lane buffer ``B_DOUT`` to the FIR window
FIR                   +1.010     +0.201     a tap product to ``u_fir_sum.sum``
partition ports       +1.224     +0.415     ``u_core_config`` to the partition's port registers
top macros            +1.241     +0.432     ``u_update_sequencer`` to a coefficient macro's
                                            address
ports                 +0.802     +0.451     a partition's scan chain end to ``scan_out``
partition internal    +1.646     +0.837     lane control state to ``release_due``
===================== ========== ========== =====================================================

Every class loses 0.8 ns of period and about 0.03 ns of uncertainty, but
the classes differ in what is left. The causes, read from the paths:

- Crossings. The read address fans out through the register file's read
  multiplexer into the slave, one core period less 0.9 ns of setup
  allowance. Repaired for 7.5 ns, the path had been left with weak drivers
  on its long nets (an ``a22oi_1`` driving 44 fF in 0.55 ns and a
  ``nand3_1`` driving 47 fF in 0.65 ns), and the slave's ``s_axi_rdata``
  pins carry crossing hold delay cells of 1.3 ns for the 0.55 ns hold
  allowance.
- Top internal. The core reset reaches the response flops of
  ``u_core_access`` as a synchronous clear, through its buffer tree, and
  the tree's open nets had been sized for 7.5 ns.
- Lane buffer. The macro's clock to output is 5.40 ns at slow, so 0.6 ns of
  logic into the window register is all the path holds. It lost the
  period alone.
- FIR. The sum of the eight products was synthesized for 7.5 ns as a
  carry chain of about a dozen ``a21o`` and ``a21oi`` stages after the
  compressor, which fits 7.5 ns and not 6.666 ns.
- The other classes kept 0.4 ns or more.

None of the paths is long by design at 150 MHz. The fixes, in one run:

- Synthesis and every layout stage use the 150 MHz constraints
  (``FLOW_GRADE``), and repair aims for 0.5 ns of setup slack at that grade
  at both levels (``setup.tcl``), so that sign-off keeps about 0.3 ns and
  the fill's loss leaves 0.1 ns. Synthesized at 150 MHz the partition has
  17,027 cells (16,999 at 133.33 MHz) and the top 11,625 (11,451).
- The partition's layout keeps no setup check from ``scan_en``, whose paths
  into the clock gates held the repair at +0.07 ns with 950 endpoints under
  its margin (review row R4-5).
- The partition's inputs from top registers get a hold budget of 0.15 ns
  (R4-2), and the core reset tree a delay cell at its root (R4-4), both for
  hold.
- The fill's keep-outs, spare clusters and decap after routing are as in
  release 1.5. The fill's slack floor of 0.6 ns now counts at 150 MHz, so it
  keeps more nets clear than before.

The RTL is unchanged, so latencies and function are those of release 1.5.
The final figures of each class and level are in ``runs/release_1.6.rst``.

GDS and views
-------------

KLayout merges the routed DEF with the kit's cell and SRAM layouts, through
the platform's layer map, and at the top with the partition's own GDS. The
partition's views for the top are written from its final database, each
corner in a session of its own and with the ports' driving cells left out,
so that no corner takes another's clock-to-output and no arc carries a
driver. ``make handoff`` collects the GDS, LEF and the SDC of each mode, as
the final layout resolves them, and the netlist and SPEF of each corner that
the sign-off run extracted and timed, under ``build/handoff/<level>/``. It
writes the Liberty of each corner again from the final database with that
corner's sign-off SPEF, in the same way. ``doc/integration.rst`` describes
the views.

Open points
-----------

- The south strip is crowded. Its rows are 65.3% full after placement and
  69.8% after the clock tree, and at placement the busiest 5% of the strip is
  estimated at 1.23 times the horizontal routing target (``3_place.log``).
  Global routing reports most of its crowded cells above the coefficient
  macros and beside the output gap (``5_route.congestion.rpt``).
- The northmost TopMetal2 strap keeps 5.8 um from the VSS ring, close to the
  5 um of TM2.bR. The floorplan check guards it, but a change of core height
  or strap offset can bring the two closer.
- The clearance of 4.2 um between the partitions and the band follows from
  where the power grid stops its TopMetal1 straps, which was measured on the
  grid rather than derived from a rule.
