Hold repair at its cause in the top's clock tree
================================================

Release 1.4's top carries 2,960 hold-repair cells. Apart from the crossings
between ``clk`` and ``axi_clk``, most of them ended on SRAM inputs, on scan
links and, in the shift round, on the AXI ports. Each group was traced to its
clock arrivals, and the fix changed the tree or the chain order rather than the data
paths. The figures below come from layout runs of a working tree of commit
d91d22e with this change, before the register file moved onto the core
clock, at three threads: the partition rebuilt from its floorplan, then the top's stages up
to ``6_eco``. Cell counts are those of ``scripts/reports/hold_cells.py`` on
``6_eco.v`` and the stage DEFs.

Causes
------

SRAM inputs. The four macros were clocked at the mean of the core flops
(A_CLK at 3.13 ns slow and 1.40 ns fast, mean 3.16 and 1.40 ns, after the
tree and before repair). With A_DIN hold times of 0.37 ns at fast and about
1.0 ns at slow, every short path into them missed: the worst same-clock
path into ``u_calibration.u_buffer.g_macro[0]`` read -0.29 ns at fast
(``u_output_stage.out_sample[47]``, launch clock 1.32 ns, A_CLK 1.47 ns,
library hold 0.35 ns) and -0.65 ns at slow. The macros' setup into their
inputs had 3.1 ns or more to spare.

Scan links. At the routing stage 69 links missed hold at fast, and 55 of them
passed from a flop behind the mux alone (the ungated ``core_root_clk``
branch, chiefly ``u_core_config.cfg_delay``) to one behind the root gate or
the root gate and an enable gate (``u_core_access``,
``u_update_sequencer``). The common point is the core mux, and the
ungated branch came out up to 0.3 ns early at fast. The chains were ordered
by location alone, so such links were frequent.

Shift mode. ``tck`` reached the AXI flops through A1 of their mux 0.28 ns
at fast (0.25 to 0.38 ns at slow) before the mean of all ``tck`` flops,
and 28 AXI outputs missed hold against it. The AXI input registers sit
late on the same tree, so balancing the mean of the AXI flops turned the
misses over to 60 AXI inputs.

Fixes
-----

- The top's clock stage hangs each SRAM clock pin's leaf buffer off an
  earlier net of its branch, until hold into the macro from its own clock
  has 50 ps at both corners (``flow_advance_macro_clocks``). The macros now
  lead by 0.57 to 0.99 ns at slow and 0.24 to 0.43 ns at fast, with at least
  2 ns of setup into them (``4_clock.macro_clocks.rpt``).
- Scan chains take the flops behind the most clock gates first within each
  branch (``flow/scan/stitch.tcl``). This applies to both levels.
- The routing stage balances the ``tck`` leg of the AXI mux in the shift
  mode, by the worst hold slack of the AXI ports (one buffer in this run).
- Scan links and AXI inputs that still miss get one delay cell on the
  endpoint's own pin before each general repair.

Results
-------

=================================== ============= ==============
Class                               Release 1.4   This change
=================================== ============= ==============
crossing                            1,279         1,295
general hold                        909           516
shift round                         372           244
ECO round                           186           64
link nets                           128           82
delay cells of other repair         86            36
scan links and AXI inputs           (none)        83
total                               2,960         2,320
=================================== ============= ==============

=========================== ======================= =======================
Top stage (flow log)        Release 1.4             This change
=========================== ======================= =======================
clock, setup / hold         +0.251 / +0.043 ns      +0.593 / +0.007 ns
routing, setup / hold       -0.075 / +0.021 ns      -1.147 / -0.133 ns
ECO shift round, hold       -0.242 to +0.050 ns     -0.119 to +0.067 ns
ECO, setup / hold           +0.168 / +0.066 ns      +0.286 / +0.067 ns
=========================== ======================= =======================

The final layout, timed in a session of its own on the flow's extraction of
``6_eco``, gives hold of +0.154 ns (slow) and +0.067 ns (fast) in func,
shift and bist, and setup of +0.297 ns at slow in func.

Open
----

- The routing stage ends at -1.147 ns setup, against -0.075 ns in release
  1.4, on crossings: ``scan_in[17]`` into ``u_register_file`` SCD, where a
  crossing delay cell sits behind a long scan input wire, and
  ``u_core_access.response`` into ``u_axi_slave.s_axi_rdata``. The ECO
  closes both. The crossing class itself grew by 16 cells, and the routing
  stage's hold repair left -0.133 ns on
  ``u_calibration.held_scale`` into ``u_extractor.multiplier_bits``, two
  enable-gated branches 0.28 ns apart at fast, which the ECO repairs.
- The partition's two-port macros were tried with the same clock advance and
  left as they were (``doc/floorplan.rst``). With the new chain order alone
  the partition ended at +0.538 ns setup and +0.065 ns hold, with 422 hold
  buffers over its three stages against 420.
- Sign-off was not run on this layout, because its configuration times the
  metal-only stage. The clock-pin slew at the macros read 59 to 73 ps at
  slow in the flow, and the only fanout misses are the four reset-tree
  buffers that release 1.4 also has. The scan flush and the clock checks
  are left to the next sign-off run.
