Integration notes
=================

Kerguelen-DLA is a hard block that aligns the eight converter links of the
digitizer chip and drives eight aligned 12-bit samples every cycle of the
133.33 MHz sample clock. It is delivered as two hardened levels: the channel
pair ``dla_pair``, placed four times, and the top ``dla_top``, which holds the
four partitions, twelve SRAM macros and the AXI4-Lite registers. The block
has no pads. Its ports and registers are specified in ``doc/interface.rst``,
and its structure, port budgets and floorplan in ``doc/plan.rst``.

Hand-off views
--------------

=============================== ============================== ============================
View                            ``dla_pair``                   ``dla_top``
=============================== ============================== ============================
GDS                             merged layout                  merged layout, partitions
                                                               included
LEF                             abstract with TopMetal1        abstract with TopMetal2
                                supply pins                    supply taps
Liberty                         slow (1.08 V, 125 C), typical  same three corners
                                (1.20 V, 25 C), fast
                                (1.32 V, -40 C)
gate netlist                    final, with scan               final, with scan,
                                                               partitions as instances
SPEF                            per corner                     per corner
SDC                             ``func``, ``shift``, ``bist``  ``func``, ``shift``, ``bist``
=============================== ============================== ============================

With them come the simulations and reports of the final netlists:

- the scan shift simulation through all 20 chains;
- the memory BIST simulation, passing on all twelve macros and failing on a
  planted macro fault;
- power reports for the three bench workloads, ``+test=idle``,
  ``+test=partial`` and ``+test=sustained``;
- the static IR drop report at the peak workload (every channel streaming
  during a capture, a correlation and a coefficient update).

Clock pins
----------

=========== ===== ====================================================
Pin         Edge  Clock
=========== ===== ====================================================
``clk``     south 133.33 MHz sample clock, in the output gap
``axi_clk`` west  66.67 MHz, the chip's divide-by-two of ``clk``
``tck``     east  25 MHz TAP and scan clock, asynchronous
=========== ===== ====================================================

The block is timed with ``axi_clk`` rising together with a rising edge of
``clk`` at the pins. Either phase of the chip's divider is acceptable, because
nothing inside the block refers to one of the two ``clk`` edges. ``tdo``
changes on the falling edge of ``tck``.

We allow ``axi_clk`` to reach its pin up to 0.5 ns before or after the
matching ``clk`` edge reaches its own. The skew shows in two places.

- AXI ports. The 6 ns input and output budgets are referenced to ``axi_clk``
  at our pin. Where the chip times its AXI master against ``clk``, or against
  a copy of the divided clock other than the one at our pin, the skew comes
  out of the chip's 6 ns share in each direction. The master's paths must
  then fit in 6 - 0.5 = 5.5 ns. We set the allowance at 0.5 ns so that the
  chip keeps more than nine tenths of its share.
- Register file and core. Inside the block, paths between ``axi_clk`` and
  ``clk`` flops are single-cycle paths of 7.5 ns, launched on one clock and
  captured on the other, and checked for hold at their common edge. Carried as
  0.5 ns of extra setup and hold uncertainty between the two clocks, the
  allowance leaves 7.5 - 0.225 - 0.5 = 6.775 ns for setup and asks for
  0.55 ns of minimum delay on each crossing.

Where the AXI master's clock and our ``axi_clk`` pin are a whole ``clk``
period apart, the AXI inputs arrive 13.5 ns after our edge and leave 1.5 ns
instead of 9 ns inside the block. The master must therefore run on the same
divider output as our pin, balanced against the ``clk`` tree.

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
released through a synchronizer in its own domain. Each can be asserted alone,
in any order, while the others run. Its clock must run for the whole minimum
length, which ``doc/interface.rst`` gives with its reason: 8 ``clk`` cycles
for ``rst_n``, 4 ``axi_clk`` cycles for ``axi_aresetn`` and 2 ``tck`` cycles
for ``trst_n``.

At power-up we expect all three asserted with the clocks running and released
in any order. After ``rst_n`` is released, an access to a core resource ends
with SLVERR until the AXI side has seen the release, which takes at most
4 ``clk`` cycles, and software can wait for ``STATUS[0]`` to read 0. After
``axi_aresetn`` the register file is back at its reset values with the block
disabled, so the configuration is written again. In scan shift
(``test_mode`` = 1) ``rst_n`` and ``axi_aresetn`` must be held high. The reset
synchronizers stay off the scan chains and, clocked by ``tck``, keep every
register out of reset from the second ``tck`` edge; a reset pin driven low
during shift resets the chains.

Supplies
--------

The block has two rails, VDD and VSS, and the macros' ``VDDARRAY!`` is joined
to VDD inside. Each rail enters at five TopMetal2 taps, three on the north
edge and two on the south. TopMetal2 carries supply only.

===== ============== ========================================
Edge  Position       At the planned width of 3,240 um
===== ============== ========================================
north 1/6, 1/2, 5/6  540, 1,620 and 2,700 um from the west edge
south 1/4, 3/4       810 and 2,430 um from the west edge
===== ============== ========================================

The positions follow the final width, which is fixed at RTL freeze. The taps
are the sources of the block's IR analysis, so the chip grid must feed every
one of them. The block keeps its own static drop within 2% per rail at 1.25
times peak power, measured from the taps. The chip's drop up to the taps is
not included.

Power
-----

============================= ========================= ===================
Workload                      Standard-cell power       Share of full load
============================= ========================= ===================
``+test=sustained`` (peak)    pending                   100%
``+test=partial``             pending                   pending (limit 40%)
``+test=idle``                pending                   pending (limit 15%)
peak static IR drop           pending                   limit 2% at 1.25
                                                        times peak
============================= ========================= ===================

Figures will come from the final netlists with routed parasitics. Any that
rest on an abstract or typical-only SRAM model will be marked as estimates.

Not yet available
-----------------

- Every view, simulation and report listed above. None has been built from a
  signed-off layout yet.
- The power and IR figures.
- The final outline and tap positions, which follow the measured area at RTL
  freeze.
- The 0.5 ns skew allowance between ``clk`` and ``axi_clk`` in the SDC. Until
  it is added, sign-off assumes no skew between the two pins.
