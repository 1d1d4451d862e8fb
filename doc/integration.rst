Integration notes
=================

Kerguelen-DLA is a hard block that aligns the eight converter links of the
digitizer chip and drives eight aligned 12-bit samples every cycle of the
133.33 MHz sample clock. It is delivered as two hardened levels: the channel
pair ``dla_pair``, placed four times inside, and the top ``dla_top``, which
holds the four partitions, four of the twelve SRAM macros and the AXI4-Lite
registers. The chip places ``dla_top`` alone. The block has no pads. Its ports
and registers are specified in ``doc/interface.rst``, its budgets in
``doc/constraints.rst`` and its layout in ``doc/floorplan.rst``.

Sizes and pin positions are those of the signed-off layout of commit 2999e1c
(release 1.4), which keeps the outline and pins of release 1.1. Model
figures come from the hand-off check on the views written from that layout.

Outline and pins
----------------

============================ ==============================================
Quantity                     Value
============================ ==============================================
Die (``dla_top``)            3,164.16 x 1,436.40 um (4,544,999 um2), origin
                             at the lower left corner
Core                         3,094.08 x 1,360.80 um, 35.04 um in from the
                             east and west edges and 37.80 um from the north
                             and south edges
Supply ring                  two 10 um rings 5 um apart, the VSS ring 5 um
                             outside the core
Partition (``dla_pair``)     758.40 x 1,058.40 um, four in a row at
                             y = 328.44 um, x = 35.04 + k x 778.56 um
============================ ==============================================

.. image:: images/dla_top.png
   :width: 100%
   :alt: dla_top placed, partitions along the north edge

The pins follow the data flow. The 375 signal pins are 0.20 um wide and
reach 0.72 um in from the die edge, on Metal4 on the north and south edges
and on Metal3 on the east and west edges.

====== ====================================================== ==========================================
Edge   Pins                                                   Position (um)
====== ====================================================== ==========================================
north  ``link_sample``, ``link_valid``, ``link_frame``, in    x = 473.28-499.20 + k x 778.56 for
       four groups of 28 above the partition that owns each   ``u_pairk``, 0.96 apart
       channel
west   ``axi_clk``, ``axi_aresetn``, ``s_axi_*``, ``irq``,    y = 165.90-301.98
       ``rst_n``, ``ref_pulse``
south  ``out_sample``, ``out_valid``, ``clk``                 x = 2,262.24-2,412.00
east   ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,        y = 40.74-317.94
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
====== ====================================================== ==========================================

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's own registers
of that clock, not from the clock pin, and every minimum is 0. An input
budget is the latest arrival after the clock edge that the chip may use, and
an output budget the time the chip takes after the block's output. In
``shift`` only ``tck`` runs. The budgets are set in ``constraints/*.sdc`` and
chosen in ``doc/constraints.rst``, and ``signoff/dla_top.toml`` lists those
that the specification leaves open.

=========================== ===== ============ ================================ ===============================
Port                        Dir   Clock        ``func`` and ``bist``            ``shift``
=========================== ===== ============ ================================ ===============================
``clk``                     in    7.5 ns       clock                            stopped
``axi_clk``                 in    ``clk`` / 2  clock                            stopped
``tck``                     in    40 ns        clock                            clock
``rst_n``                   in    async        7.5 ns to its synchronizer       held high
``axi_aresetn``             in    async        15 ns to its synchronizer        held high
``trst_n``                  in    async        20 ns to the TAP                 20 ns to the TAP
``link_sample[95:0]``,      in    ``clk``      input 3.4 ns                     input 10 ns on ``tck``
``link_valid[7:0]``,
``link_frame[7:0]``
``ref_pulse``               in    ``clk``      input 3.75 ns                    input 10 ns on ``tck``
``s_axi_*`` inputs          in    ``axi_clk``  input 6 ns                       input 10 ns on ``tck``
``s_axi_*`` outputs         out   ``axi_clk``  output 6 ns                      output 10 ns on ``tck``
``irq``                     out   ``axi_clk``  output 6 ns                      output 10 ns on ``tck``
``out_sample[95:0]``,       out   ``clk``      output 4.9 ns                    output 10 ns on ``tck``
``out_valid[7:0]``
``tms``, ``tdi``            in    ``tck``      input 5 ns after the falling     the same
                                               edge
``tdo``                     out   ``tck``      output 5 ns, changes on the      the same
                                               falling edge
``test_mode``               in    static       0                                1
``scan_en``                 in    static       0                                1
``scan_in[19:0]``           in    ``clk``      input 2 ns                       input 10 ns on ``tck``
``scan_out[19:0]``          out   ``clk``      output 2 ns                      output 10 ns on ``tck``
=========================== ===== ============ ================================ ===============================

The table gives the 133.33 MHz speed grade. The same layout is also signed
off at 150 MHz (``signoff/dla_top_150.toml``), where every figure that
follows the core clock is scaled by 133.33/150 and rounded to the tighter
10 ps, and the others stay:

=========================== ============ ============ ============
Port                        Dir          133.33 MHz   150 MHz
=========================== ============ ============ ============
``clk``                     in, period   7.5 ns       6.666 ns
``axi_clk``                 in, period   15 ns        13.332 ns
``rst_n``                   in, bound    7.5 ns       6.666 ns
``axi_aresetn``             in, bound    15 ns        13.332 ns
``link_*``                  in           3.4 ns       3.03 ns
``ref_pulse``               in           3.75 ns      3.34 ns
``s_axi_*``                 in and out   6 ns         5.34 ns
``irq``                     out          6 ns         5.34 ns
``out_sample``,             out          4.9 ns       4.36 ns
``out_valid``
``scan_in``, ``scan_out``   in and out   2 ns         1.78 ns
=========================== ============ ============ ============

The hand-off holds each mode's SDC at both grades, ``dla_top.func.sdc`` and
``dla_top.func_150.sdc`` and so on. The partition's budgets follow the same
rule (``doc/constraints.rst``).

The reset figures are the bounds inside the block from the pin, without clock
latency and without a hold check (``constraints/dla_top.resets.sdc``). The
block is timed with ``sg13g2_buf_4`` driving every input, clock pins included,
and 20 fF on every output. The chip's drivers must be at least as strong and
its loads no heavier, or the chip times the ports with its own drivers and
loads on the netlist and SPEF.

Clocks
------

=========== ============== ============================== ======================
Clock       Period         Source                         Uncertainty (setup /
            (133 / 150)                                   hold), 133 / 150
=========== ============== ============================== ======================
``clk``     7.5 / 6.666 ns port ``clk``                   0.225 or 0.2 / 0.05 ns
``axi_clk`` 15 / 13.332 ns port ``axi_clk``, the chip's   0.45 or 0.4 / 0.05 ns
                           divide-by-two of ``clk``
``tck``     40 ns          port ``tck``, asynchronous     1.2 / 0.05 ns
=========== ============== ============================== ======================

``constraints/dla_top.clocks.sdc`` declares ``axi_clk`` as a generated clock
of the ``clk`` port, divided by 2, on the ``axi_clk`` port. Both clocks
therefore start at zero at their own pins, and each register is reached
through its own propagated tree. Either phase of the chip's divider is
acceptable, because nothing inside the block refers to one of the two ``clk``
edges.

The chip must bring each ``axi_clk`` edge to its pin within 0.5 ns of the
matching ``clk`` edge at its pin, either way, at every corner. The SDC
carries that allowance on every path between the two clocks, for setup and
for hold, on top of the capturing clock's own uncertainty (0.725 / 0.55 ns
into ``clk`` flops, 0.95 / 0.55 ns into ``axi_clk`` flops, and 0.7 and
0.9 ns of setup at 150 MHz), and the block is signed off with it at both
grades. Inside the block the two trees are balanced: the mean
arrival at the ``axi_clk`` flops differs from the ``clk`` flops' by +0.071 ns
at slow and +0.049 ns at fast, timed flat on sign-off's extraction
(``runs/release_1.2.rst``). The crossing
paths lie inside the block, where the timing models do not reach, so a chip
that needs more skew than 0.5 ns must time it on the hand-off netlist and
SPEF.

The AXI master must run on the same divider output as our pin, balanced
against the ``clk`` tree. Where the master's clock and our ``axi_clk`` pin
are a whole ``clk`` period apart, the AXI inputs arrive 13.5 ns after our
edge and leave 1.5 ns instead of 9 ns inside the block.

``tck`` is asynchronous to both. The only crossings between ``tck`` and
``clk`` are the BIST request and status bits, each through a two-flop
synchronizer and bounded inside the block.

Link and reference conditions
-----------------------------

The block aligns the channels only if the system places the links' markers
where one window can catch them. For channel c, let o(c) be the edge at which
the link pins present the marker of the chosen frame, minus the edge at which
``ref_pulse`` is sampled, minus 2 (the pulse reaches the channels two edges
after it is sampled). Let P be the marker period in cycles, which equals
``FRAME_LENGTH`` when every cycle carries a valid sample, and let the spread s
be the largest o(c) minus the smallest.

- The reference period is a whole multiple of P, so every arming pulse finds
  the markers at the same offsets.
- The spread is less than the marker period (s < P).
- The window holds the chosen frame's marker of every channel:
  ``WINDOW_START`` is at most the smallest o(c), and ``WINDOW_START`` +
  ``WINDOW_LENGTH`` - 1 is at least the largest. The spread is therefore less
  than the window (s < ``WINDOW_LENGTH``, at most 255).
- The window holds no marker of the frame before: ``WINDOW_START`` is greater
  than the largest o(c) minus P.
- Every marker in the window leaves a residency of 1 to 255 cycles when
  ``RELEASE_DELAY`` lies between ``WINDOW_START`` + ``WINDOW_LENGTH`` + 1 and
  ``WINDOW_START`` + 256.
- While streaming, no link may go without a valid sample for 256 + TAPS + 7
  cycles, or its channel returns to armed and waits for the next pulse.

For example, with markers every 64 cycles at edges 98 + 64k on one link and
102 + 64k on another and the pulse sampled at edge 100, the next frame's
markers give o = 60 and 64. ``WINDOW_START`` = 56 and ``WINDOW_LENGTH`` = 16
meet the window rules, and any ``RELEASE_DELAY`` from 73 to 312 meets the
residency rule.

The output then depends on the reference alone. The marker sample of the
locked frame leaves ``out_sample`` after edge t_ref + ``RELEASE_DELAY`` + 8 + D +
TAPS/2 - 1 + p/256, where t_ref is the edge at which the pulse was sampled and
D + p/256 is the channel's delay setting.

Resets
------

The three resets are active low and asserted asynchronously, and each is
released through a synchronizer in its own domain (``trst_n`` resets the TAP
directly). Each can be asserted alone, in any order, while the others run.
Its clock must run for the whole minimum length.

=============== ================ ==================================================
Reset           Minimum length   Reason
=============== ================ ==================================================
``rst_n``       8 ``clk`` cycles the AXI side sees a core reset through a two-flop
                                 synchronizer on ``axi_clk`` (four ``clk`` cycles)
                                 and must see it before the core leaves reset
``axi_aresetn`` 4 ``axi_clk``    two cycles for its synchronizer, two more for the
                cycles           core to see the cleared block enable
``trst_n``      2 ``tck`` cycles the BIST request that it clears reaches the core
                                 through a synchronizer
=============== ================ ==================================================

At power-up we expect all three asserted with the clocks running and released
in any order. After ``rst_n`` is released, an access to a core resource ends
with SLVERR until the AXI side has seen the release, which takes at most
4 ``clk`` cycles, and software can wait for ``STATUS[0]`` to read 0. After
``axi_aresetn`` the register file is back at its reset values with the block
disabled, so the configuration is written again. ``trst_n`` is released with
``tms`` high, so that the TAP stays in Test-Logic-Reset. In scan shift
(``test_mode`` = 1) ``rst_n`` and ``axi_aresetn`` must be held high. The reset
synchronizers stay off the scan chains and, clocked by ``tck``, keep every
register out of reset from the second ``tck`` edge. A reset pin driven low
during shift resets the chains.

Supplies
--------

The block has two rails, VDD and VSS, and the macros' ``VDDARRAY!`` is joined
to VDD inside. The supply pins in the LEF are the TopMetal2 lines of each
rail across the die: 27 horizontal straps at a 50 um pitch and the north and
south sides of its ring. The block is fed at five TopMetal2 taps of each
rail on its ring, three on the north side at 1/6, 1/2 and 5/6 of the width
and two on the south side at 1/4 and 3/4. They are the sources of the block's
IR analysis (``signoff/dla_top.toml``, ``[power]``), so the chip grid must
feed every one of them.

====== ====== ========================================== ========
Rail   Side   x (um)                                     y (um)
====== ====== ========================================== ========
VDD    north  527.36, 1,582.08, 2,636.80                 1,423.60
VDD    south  791.04, 2,373.12                           12.80
VSS    north  527.36, 1,582.08, 2,636.80                 1,408.60
VSS    south  791.04, 2,373.12                           27.80
====== ====== ========================================== ========

The y values are the centres of the 10 um ring lines. The block's own static
drop is limited to 2% per rail at 1.25 times peak power, which is 1.6% at
peak (1.2% in the top and 0.4% inside each partition), measured from the
taps. The chip's drop up to the taps is not included. The peak workload is
``+test=sustained`` (every channel streaming during a capture, a correlation
and a coefficient update), and its power is measured by the sign-off power
check on the final netlist with routed parasitics.

Layers and keep-outs
--------------------

============= ============================================ ==========================================
Layer         ``dla_top``                                  ``dla_pair``
============= ============================================ ==========================================
Metal1        cell pins and row rails                      cell pins and row rails
Metal2-Metal5 signals, Metal5 straps over the top          signals, Metal5 supply straps
              memories
TopMetal1     signals, vertical supply straps, east and    vertical supply straps, which are its
              west sides of the ring                       supply pins
TopMetal2     power only: straps, north and south sides    fill between the rows of the top's straps
              of the ring, supply pins
============= ============================================ ==========================================

The top routes signals on Metal2 to TopMetal1 and keeps TopMetal2 for power
(``flow/dla_top/setup.tcl``). The partition routes on Metal2 to Metal5 and
brings its supply out on TopMetal1, where the top's TopMetal2 straps land on
it (``flow/dla_pair/setup.tcl``, ``power.tcl``).

The block's LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so no layer is free for chip wiring across the block. The chip
reaches the signal pins at the die edge and the supply at the taps.

- Every TopMetal2 line of the block is 10 um wide. A chip TopMetal2 line
  wider than 5 um that runs for over 50 um beside one of them must keep 5 um
  from it (TM2.bR). The outer ring lines stand 7.8 um inside the north and
  south edges.
- The LEF gives antenna figures on every signal pin. The chip must respect
  them on its wires to the pins.

Fill and density
----------------

The block is delivered filled, and each level passes the PDK's density
rules on its own GDS.

- Metal1 to Metal5 and TopMetal1 carry floating fill over the whole die,
  also under the ring. It is part of the layout database, so the DEF and the
  GDS hold it. It keeps 1.0 um from the die edge, 3.05 um on TopMetal1. It
  also keeps 1 um from the clock nets, the nets at macro and partition pins
  and the nets of the paths that fill would slow, and off their footprint on
  the layers above and below (``doc/floorplan.rst``, Routing and fill).
- Decap cells (``sg13g2_decap_4``) take the place of four-site fillers
  after routing, so the rows carry Activ and GatPoly.
- Each partition fills TopMetal2 between the rows where the top's straps
  cross it, 3.05 um from the straps and from its edges. The rows (10 um wide
  every 25 um, the first centred 14.36 um above the partition's lower edge)
  are fixed in ``flow/flow.mk``, and the top's power stage fails if a strap
  leaves them.
- The top's GDS carries the PDK's Activ and GatPoly fill, placed by its own
  filler script, outside every instance and inside the die edge by at least
  2 um. It lies mostly in the band between the core and the die edge.

Density of each level's own GDS, from the PDK's density deck in the clean
``make signoff`` of release 1.2 (``runs/release_1.2.rst``):

============ ======= ======= ======= ======= ======= ======= ======= ========= =========
Level        Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1 TopMetal2
============ ======= ======= ======= ======= ======= ======= ======= ========= =========
Limits       35-55%  15% min 35-60%  35-60%  35-60%  35-60%  35-60%  25-70%    25-70%
``dla_pair`` 38.93%  22.68%  43.42%  40.44%  42.17%  48.98%  43.72%  55.19%    26.48%
``dla_top``  36.89%  21.28%  46.31%  42.79%  43.12%  49.89%  41.27%  51.75%    58.94%
============ ======= ======= ======= ======= ======= ======= ======= ========= =========

The 800 um windows of the metal layers (25% to 75%) and of Activ (25% to
65%) pass as well.

The chip's fill must stay outside the block's outline on every layer, which
the LEF obstructs in full. No fill of the block lies closer to the edge than
the PDK's fill spacing to other shapes (0.42 um on Metal1 to Metal5, 3.0 um
on TopMetal1, 1.1 um for Activ and GatPoly), so the chip's wires and fill may
run up to the edge. The chip still owns the density of its whole die and of
every 800 um window that reaches across the block's edge, its seal ring, and
the rules that need its pads.

Spare cells and revision
------------------------

Both levels carry clusters of spare cells for a later fix in metal alone.
Each cluster holds two scan flops of the kind the design uses
(``sg13g2_sdfrbpq_1``), the gates that the final netlists use most and the
tie cells that hold their inputs:

======================================== ===== ==========================================
Cell                                     Count Use
======================================== ===== ==========================================
``sg13g2_sdfrbpq_1``                     2     scan flop with reset, as every design flop
``sg13g2_inv_1``                         2
``sg13g2_nand2_1``, ``sg13g2_nor2_1``    1     of each
``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``   1     of each
``sg13g2_a22oi_1``, ``sg13g2_xnor2_1``   1     of each
``sg13g2_buf_2``                         1     buffer for a long net
``sg13g2_dlygate4sd3_1``                 1     hold delay
``sg13g2_tielo``                         4     ties every spare input low, at most 8 each
``sg13g2_tiehi``                         1     spare, for a flop with a synchronous reset
======================================== ===== ==========================================

That is 17 cells in the partition. Since release 1.5 the top's clusters
leave out the xnor2 and one inverter (15 cells): with its hold cells gone
the top holds about 18,600 cells, and 17 cells a cluster would pass the 2%
limit. The patch generator builds an xnor2 from four nand2 and an inverter
where a level has none.

Every spare input is tied low, so a spare flop sits in reset with its clock
pin held low, and every spare output is open. The spares are placed fixed
and kept from repair, and no spare flop is in a clock tree or scan chain
until a change uses it. Spare instances are named ``spare_NN_CELL_K`` for
cluster NN, and their tie nets ``spare_NN_tie_K``.

The clusters stand on an even grid over each level's standard-cell area
(``flow/lib/spares.tcl``), so that every standard cell lies within 150 um of
one: a grid of at most 210 um over the partition's core, and at the top a
grid of 210 um west and east of the memories and in the output gap, one line
of clusters 230 um apart over the memories, and one cluster in the link band
at each partition's link pins. ``make check-spares`` counts them on the
final layout: every unused spare tied low within the fanout limit, none
moved, resized or removed since placement, every cell within 150 um of a
cluster, and 1 to 2% of the level's cells. The gated-flop share counts
spare flops as ungated.

The spares go in at the end of the placement stage, once the placement is
legal. Each cell of a cluster, widest first, takes the free sites nearest
its grid point, with every placed cell, macro halo and hard blockage as an
obstacle, so no placed cell moves and the timing-driven placement never
works round a spare. A cluster's cells therefore stand in the gaps around
its point rather than in two abutting rows. The placement report
(``3_place.spares.rpt``) gives each cluster's centre, its point and the
distance from the point to its farthest cell, which is 9 to 31 um in the
partition, and up to 82 um where a point falls on a lane buffer. At the
top the points are still taken from the first placement, and a cluster
stands up to 10 um off its point, so the line over the memories is 230 um
apart rather than 250 um. Releases 1.3 and 1.4 fixed the clusters before
the timing-driven placement instead, and the partition's setup fell by
0.185 ns with it (``runs/spare_placement.rst``).

The table gives release 1.5's figures (``make check-spares``,
``runs/release_1.5.rst``).

============ ======== ====== ============ ======== =================
Level        Clusters Spares Area (um2)   Share    Farthest cell (um)
============ ======== ====== ============ ======== =================
``dla_pair`` 20       340    5,152.9      1.71%    140.2
``dla_top``  23       345    5,466.8      1.85%    140.8
============ ======== ====== ============ ======== =================

.. image:: images/spares_dla_top.svg
   :width: 100%
   :alt: spare clusters of dla_top, in red, with the 150 um that each covers

.. image:: images/spares_dla_pair.svg
   :width: 40%
   :alt: spare clusters of dla_pair

The block revision is a 4-bit value that reads in ``ID[3:0]`` and in
``IDCODE[31:28]``. Each bit comes from one of a tie-high and a tie-low cell
(``u_revisionN.u_cell_high`` and ``u_revisionN.u_cell_low``) placed side by
side, so that a new revision changes only the metal that joins the bit to
one cell or the other. The eight cells stand in one row at the register
file (x = 440.64 to 456.00 um, y = 219.24 um in release 1.5), shown in
green above. The revision was 1 at release 1.3 and is 2 since release 1.4,
which rewired bits 0 and 1.

Release 1.4 was a change of release 1.3's top in metal alone, made by the
flow's own stage (``doc/metal_eco.rst``). Release 1.5 is a new base of both
levels, and the next metal-only change starts from it:

#. Change the RTL, and keep ``flow/dla_top/release_1.5.v`` and
   ``flow/dla_top/release_1.5.sha256``, the base's netlist and hashes.
#. Set ``TOP_FINAL`` to ``7_metal_eco`` and restore the top's ``[frozen]``
   sign-off section as ``doc/metal_eco.rst`` says.
#. ``make synth pnr-gds``: the flow rebuilds the base, checks its hashes,
   writes the patch from the new netlist onto the spares
   (``build/pnr/dla_top/eco_edits.tcl``, ``reports/eco_patch.rpt``),
   routes it on Metal1 to Metal4 with every other wire held, fills the
   changed layers again and streams the GDS.
#. ``make signoff``: the top's ``[frozen]`` check holds the base layers,
   ports, pins, their order, the outline and Via4 to TopMetal2 against the
   rebuilt base, and ``equiv`` proves the patched netlist equal to the new
   one.

The masks of such a respin are the metal and via layers that the stage
reports as changed (``metal_eco/layers.txt``), at most Metal1 to Metal4 and
Via1 to Via3. The 1.4 change used 4 spare flops and 27 spare gates of the
top's 374 spares (``runs/release_1.4.rst``).

Test
----

``test_mode`` and ``scan_en`` select the mode. Scan shifts at 25 MHz on
``tck``, and memory BIST runs at speed on the functional clocks under control
of the TAP.

=========== ============= =========== ===================================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ===================================================
``func``    0             0           ``clk``, ``axi_clk`` and ``tck`` run
``shift``   1             1           the test clock muxes put ``tck`` on the core and
                                      AXI roots, every scan flop shifts at 25 MHz,
                                      ``rst_n`` and ``axi_aresetn`` held high
``capture`` 1             0           as ``shift``, every scan flop takes its
                                      functional input on the ``tck`` pulse
``bist``    0             0           March C- on all twelve macros at 133.33 MHz, the
                                      TAP on ``tck``
=========== ============= =========== ===================================================

With ``test_mode`` = 1 and ``scan_en`` = 0 every core and AXI register runs on
``tck`` with its function (scan capture), so the TAP and the BIST controller
answer as in ``func``. ``test_mode`` is static in a test and changes only
while ``clk``, ``axi_clk`` and ``tck`` are stopped low.

Sign-off times capture as a mode of its own at both levels
(``dla_top.capture.sdc``, ``dla_pair.capture.sdc``). It covers every path
inside ``tck``: register to register in both levels, into and out of the
SRAM macros, the paths that cross between ``clk``, ``axi_clk`` and ``tck``
in func (core to AXI and back, core to TAP and back), and ``scan_en`` into
every scan mux and clock gate, with the tester's 10 ns on ``scan_en`` and
every other port. The reset ports keep no hold check, as in every mode,
since the tester holds ``rst_n`` and ``axi_aresetn`` high through shift and
capture. No capture path has to be masked on the tester for timing.
Unrelated to timing, the chains do not load the SRAM macros, so a pattern
generator must treat their read data as unknown unless the pattern writes
the macro first.

There are 20 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``: chains
4k to 4k + 3 run in ``u_pairk`` and chains 16 to 19 in the top. The TAP
registers and the reset synchronizers stay off the chains, as do the 206
spare flops. The lengths are those of the release 1.7 layout, traced from
``scan_in`` to ``scan_out`` through each final netlist by the pattern
generator's model and equal to the layout's chain lists. No chain inverts.

===================== ===================== =================================
Chains                Scan flops per chain  Lock-up latches
===================== ===================== =================================
4k in ``u_pairk``     615                   none
4k + 1 to 4k + 3      616                   none
16                    688                   one, where the chain passes from
                                            ``axi_clk`` to the core branch
17, 18 and 19         689                   none
===================== ===================== =================================

The TAP has a 4-bit instruction register and no boundary-scan register.

=========== ====== ====================================================
Instruction Code   Data register
=========== ====== ====================================================
IDCODE      0001   32 bits, 0x2DA10001; selected after reset
MBIST_CTRL  1000   1 bit: run request, applied at Update-DR
MBIST_STAT  1001   10 bits: [0] done, [1] refused, [5:2] partition
                   fail, [9:6] fail of coefficient macro 0 and 1 and
                   capture macro A and B
BYPASS      1111   1 bit; also every other code
=========== ====== ====================================================

A run request of 1 starts March C- on all twelve macros. It is accepted only
with every channel disabled, no apply, capture or correlation pending and
every partition drained, and is otherwise refused. ``done`` rises once every
fail bit has settled, and only ``done`` is synchronized to ``tck``, so the
fail bits are read when done is 1. A request of 0 ends the run and clears
done.

Both procedures below were simulated on the final netlists of both levels,
without delays, by ``make test-reports``. Their log lines and cycle counts
are in ``runs/test.rst``.

Scan shift on the tester:

- ``test_mode`` and ``scan_en`` at 1, ``clk`` and ``axi_clk`` stopped low,
  ``rst_n`` and ``axi_aresetn`` held high, ``trst_n`` held low.
- ``tck`` at 40 ns. ``scan_in`` changes 10 ns after the rising edge, and
  ``scan_out`` is strobed 10 ns before the next rising edge.
- Each ``scan_out`` returns the stream that entered its ``scan_in`` exactly
  the chain's length of shifts earlier. The first 16 shifts after entering
  shift are not compared, since the partitions' reset synchronizers release
  in that time. A flush of 833 shifts covers every chain (33.3 us).

Memory BIST on the tester:

- ``test_mode`` and ``scan_en`` at 0, ``clk`` at 7.5 ns and ``axi_clk`` at
  15 ns, ``tck`` at 40 ns. The three resets are held low for 32 ``clk``
  cycles and released, and the TAP starts 64 ``clk`` cycles later.
- ``tms`` and ``tdi`` change on the falling edge of ``tck``, ``tdo`` is
  strobed on the rising edge, every scan starts and ends in Run-Test/Idle,
  and data shift least significant bit first.
- Five cycles of ``tms`` at 1, then MBIST_CTRL with 1, then MBIST_STAT read
  until done is 1 and once more.
- The expected result is MBIST_STAT = 0x001 on both reads: done, not
  refused, every fail bit 0. Done must come within 60,000 ``clk`` cycles. In
  simulation it came after 5,677 ``clk`` cycles, and the whole procedure took
  1,064 ``tck`` cycles (42.6 us) from the start of reset.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

The hand-off carries one stuck-at pattern set for the whole block, the top
with its four partitions over all 20 chains (``patterns/dla_top.patterns``),
with its fault list by class (``dla_top.faults``), its report
(``dla_top.atpg.json``) and the bench that replays it on the final netlist
(``replay_tb.sv`` with its port wiring ``replay_ports.svh``). ``make atpg``
writes it from the sign-off netlists and ``make check-atpg`` replays it. The
figures below are those of ``make check-atpg`` in the clean sign-off run of
release 1.9 (``runs/release_1.9.rst``).

Each pattern is applied as follows, after the shift entry above:

- Load. Every chain shifts in the pattern's load bits, 689 cycles, while
  the previous pattern's response is strobed on ``scan_out``.
- Capture. 10 ns after the last load edge ``scan_en`` falls and the forced
  inputs take the pattern's values. The outputs are strobed 10 ns before the
  capture edge, and one rising edge of ``tck`` captures (two on consecutive
  cycles for a two-pulse pattern). ``scan_en`` rises 10 ns after the last
  capture edge. The forced inputs hold their values through the capture.
- Unload, overlapped with the next load.

``clk`` and ``axi_clk`` stay low, ``rst_n`` and ``axi_aresetn`` high and
``trst_n`` low throughout, so the TAP stays in reset and ``tdo`` is not
compared. Pattern 0 and the other shift patterns keep ``scan_en`` high in
their capture cycle, which makes it one more shift.

===================================== =========================================
Quantity                              Block
===================================== =========================================
Patterns                              2,138: 20 shift, 2,062 capture with one
                                      pulse, 56 with two pulses
Tester cycles                         1,475,981 at 40 ns, 59.04 ms: 16 entry
                                      shifts, 690 a pattern (691 with two
                                      pulses) and the last unload
Faults                                697,202 (514,911 after collapsing)
Test coverage                         98.24% (98.74% collapsed)
Fault coverage                        93.53% (93.44% collapsed)
===================================== =========================================

Test coverage counts the detected faults against all faults but the tied,
unused and redundant ones, and fault coverage against all faults.

=================== ========== ========= ==================================================
Class               Faults     Collapsed Meaning
=================== ========== ========= ==================================================
detected            652,117    481,113   a known value differs at a strobe, or on a scan
                                         path or clock path that the chain test breaks
possibly detected   3,530      2,743     differs only against an unknown value
tied                25,725     21,162    the pin is held at the stuck value in test mode,
                                         such as every reset pin stuck at 1
unused              6,900      5,794     no strobe and no macro is reached (antenna diodes,
                                         unread outputs, spare cells)
redundant           760        715       no pattern exists: proved by two SAT solvers
blocked by a macro  8,094      3,356     observed only through SRAM contents that no
                                         pattern can set, such as address pins
aborted             76         28        over the solver's limit of 20,000 conflicts
=================== ========== ========= ==================================================

The SRAM read data are unknown in every pattern, since the chains do not
load the macros, except where a two-pulse pattern writes a one-port macro
with both write and read enabled: that macro's output then shows the written
data in the second cycle, which is how the top's macros are tested through.
The bits that such unknowns reach are written X in the unloads and are not
compared (901,290 bits in the whole set, every one traced to SRAM read
data). Faults on the macros' own pins count against both coverages.

The set tests single stuck-at faults at the cells' pins. It does not test
transition or bridging faults, the SRAM arrays, their decoders and sense
amplifiers, which March C- in memory BIST covers (stuck-at, transition,
address decoder and unlinked coupling faults of each cell), nor the TAP,
which stays in reset.

The pattern file is text, one record a line, with ``#`` starting a comment:

========================================= ===========================================
Record                                    Meaning
========================================= ===========================================
``patterns 1``                            format version
``level block``                           the model the set was written for
``period_ns 40``                          ``tck`` period
``chains 20 689``                         chain count and longest chain
``chain K SCAN_IN SCAN_OUT LENGTH``       one line a chain
``pi N NAME ...``                         the forced inputs, in the order of ``force``
``po N NAME ...``                         the strobed outputs, in the order of ``measure``
``pattern N KIND [PULSES]``               KIND is ``shift`` or ``capture``, PULSES 1
                                          (by default) or 2
``load K BITS``                           one line a chain
``force BITS``                            one bit a forced input
``measure BITS``                          one bit a strobed output, X not compared
``unload K BITS``                         one line a chain, X not compared
``end``                                   closes the pattern
========================================= ===========================================

The character j of a ``load`` line is driven on the chain's ``scan_in`` in
load cycle j + (689 - LENGTH): shorter chains take 0 in their first cycles,
and the first character ends in the cell farthest from ``scan_in``. The
character j of an ``unload`` line is strobed on ``scan_out`` in unload cycle
j, so the first is the cell nearest ``scan_out``. Bits are ``0``, ``1`` and
``X``.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/<level>/``.
The GDS, LEF and SDC come from the final layout. The netlist and the SPEF
come from the level's sign-off run (``build/signoff/<level>``), whose timing
they carry, so ``make signoff`` must have run first. The Liberty models are
written from the final layout with sign-off's extraction, the same SPEF that
is handed off. The hand-off stops with a message when a sign-off file is
missing or empty, or when the routed DEF that sign-off read is no longer the
layout's.

The views are then timed as a macro in a session of their own for each
corner, and the netlist is read with each corner's SPEF in another session,
the top's with the partition's LEF and Liberty. The check fails on a missing
view, a mode's SDC that sources another file or defines no clock, SPEF
corners out of order, a pin on which the LEF and the Liberty disagree, a
listed port without arcs, a clock-to-output that does not fall from slow to
fast, or a driver of the netlist that the SPEF leaves without parasitics. It
must also turn down its two bad cases, a partition LEF with a renamed pin and
a partition SPEF with one net left out.

=============== ===================================== =====================================================
View            File                                  Contents and how it is made
=============== ===================================== =====================================================
GDS             ``<level>.gds``                       The routed DEF merged by KLayout with the kit's cell
                                                      and SRAM layouts through the platform's layer map.
                                                      The top also takes in the partition's own GDS.
LEF             ``<level>.lef``                       Abstract of the final database with the outline,
                                                      the signal pins and their antenna figures, the
                                                      supply pins (TopMetal2 at the top, TopMetal1 in the
                                                      partition) and every routing layer obstructed over
                                                      the outline.
Liberty         ``<level>_slow.lib``,                 Timing model of the final layout, one session a
                ``<level>_typ.lib``,                  corner, with propagated clocks and the corner's
                ``<level>_fast.lib``                  sign-off SPEF below, and with the ports' driving
                                                      cells left out.
                                                      The corners are 1.08 V and 125 C, 1.20 V and 25 C,
                                                      and 1.32 V and -40 C, where the SRAM macros take the
                                                      kit's -55 C Liberty. The top's models are timed
                                                      through the partition's model of the same corner.
netlist         ``<level>.v``                         Final gate netlist with scan, written by sign-off
                                                      from the routed DEF that it extracted, so its names
                                                      are those of the SPEF. Filler cells, which have no
                                                      signal pins, are left out. The top holds the
                                                      partitions as instances of ``dla_pair``.
SPEF            ``<level>_slow.spef``,                Sign-off's extraction of the routed DEF with the
                ``<level>_typ.spef``,                 kit's nominal rules and cut resistances of 22 ohms
                ``<level>_fast.spef``                 (Cont), 20 ohms (Via1 to Via4), 4 ohms (TopVia1) and
                                                      2.2 ohms (TopVia2). The three files hold the same
                                                      values and differ in their ``*C_UNIT``: 1.12 pF at
                                                      slow, 1 pF at typical and 0.88 pF at fast, with
                                                      nominal resistance.
SDC             ``<level>.func.sdc``,                 Each mode's constraints as the final layout resolves
                ``<level>.shift.sdc``,                them, written by ``write_sdc`` in a session of the
                ``<level>.bist.sdc``                  slow corner. Nothing is sourced.
Patterns        ``patterns/dla_top.patterns``,        The top only: the whole block's stuck-at set, its
                ``dla_top.faults``,                   fault classes and report, and the bench that replays
                ``dla_top.atpg.json``,                it (Test, above). The hand-off stops unless the set
                ``replay_tb.sv``,                     was made from the signed-off netlists and passed its
                ``replay_ports.svh``                  replay.
=============== ===================================== =====================================================

What the timing models leave out
--------------------------------

The Liberty models are meant for the chip's timing at the block's boundary,
and they leave out the following. The figures are from the hand-off check on
the views of the signed-off layout of commit 2999e1c.

- Internal paths. No register-to-register path inside a level is in the
  models, neither setup nor hold. Those paths are signed off at block level
  only.
- Clock latency. Every arc counts from the block's clock pin and includes the
  block's own clock tree. The insertion delay is in the models' minimum and
  maximum clock-tree-path values (table below). With ideal clocks a timer
  subtracts it, so the chip must be timed with propagated clocks. The input
  hold of up to 3.20 ns at slow (``tms``) is this latency.
- On-chip variation. The flow's 5% early and late derates are inside the
  arcs and must not be applied again. Clock pessimism is not removed across
  the boundary.
- RC corners. The slow and fast SPEF scale capacitance by +12% and -12% with
  nominal resistance, through their capacitance unit, which a reader must
  apply. There is no crosstalk delay or noise data.
- Modes. The models are written from the flow constraints, with the
  functional clocks and ``scan_en`` and ``test_mode`` timed as data.
  ``test_mode`` reaches only the selects of the test clock muxes, which those
  constraints hold, so it has no arc. Shift-mode timing (``tck`` through the
  test clock muxes) is not in the models. For it the chip uses the netlist,
  SPEF and ``<level>.shift.sdc``.
- Exceptions. Paths bounded with ``-through`` or ``-to`` are left out, which
  are the bounds on the ``tck`` and ``clk`` synchronizers.
- Clock relation. ``axi_clk`` is a separate clock pin with no relation to
  ``clk`` in the model, so the chip SDC must declare it as ``clk`` divided by
  2. ``tck`` is asynchronous.
- Power. The models carry no power data. The early clock-to-output values
  stand in timing groups with ``sdf_cond : "1'b1"``.
- SDC budgets. The written SDC counts each port budget from one register
  clock pin (``-reference_pin``), chosen at the slow corner. ``write_sdc``
  drops the comments and reasons, which stand in ``constraints/*.sdc``.
- Parasitics. One tie net of the top is named ``scan_out[16]_tied`` in the
  SPEF and ``\scan_out[16]_tied`` in the netlist, and a timer that matches
  the two names literally skips its parasitics. The net is tied low, so no
  timed path depends on it.

================ =========== ================== ==================
Model            Clock pin   Slow, min-max      Fast, min-max
================ =========== ================== ==================
``dla_pair``     ``clk``     1.38-1.61 ns       0.59-0.68 ns
``dla_top``      ``clk``     2.77-3.39 ns       1.21-1.40 ns
``dla_top``      ``axi_clk`` 3.24-3.33 ns       1.36-1.40 ns
``dla_top``      ``tck``     3.30-3.39 ns       1.32-1.42 ns
================ =========== ================== ==================

The values are the first entries of the clock-tree-path tables, at the
smallest input slew. In the top's models 201 of the 205 inputs other than
the clock pins carry setup and hold arcs. The three resets carry setup
(recovery) arcs alone, and ``test_mode`` carries none.

Sign-off state
--------------

Both levels are signed off at release 1.4: a clean ``make signoff`` of
commit 2999e1c gave SIGNOFF PASS for ``dla_pair`` and ``dla_top``, with the
0.5 ns pin skew between ``clk`` and ``axi_clk`` in the SDC and nothing
pending (``runs/release_1.4.rst``). The top is release 1.3's with new metal
only, and its sign-off's ``frozen`` check holds its base layers, ports, pins
and outline against release 1.3. Its DRC ran the PDK's main and extra rules,
its density rules on the filled GDS and its antenna deck, and found
nothing. The layout was built and signed off with the flow platform's cell
Liberty (revision 0.1.3). Timed flat with the PDK's later revision (0.1.4)
as well, every mode and corner meets setup and hold; the top's worst setup
path at slow, from ``u_core_access.acknowledge`` into the register file,
then has +0.266 ns, and its worst hold +0.055 ns. Sign-off's timing leaves
the fill out. With it, in the flow's extraction, no endpoint loses more
than 0.31 ns of setup at the top or 0.37 ns in the partition, which leaves
at least +0.114 ns on sign-off's worst slack (``doc/checks.rst``, Timing
with fill). The top's VSS drop uses 1.12% of its 1.2% share.
