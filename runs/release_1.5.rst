Release 1.5
===========

Release 1.5 is a new base of both levels with the function of release 1.4
(revision 2, ``ID`` 0x444C4102, ``IDCODE`` 0x2DA10001). It recovers the
top's hold-repair cells and the setup margin that decap, fill and spares
took. The bench is unchanged from release 1.4 and passes on the RTL and on
both final netlists. Its figures come from the clean ``make signoff
SIGNOFF_FLAGS=--record`` of commit f90b735 in a fresh checkout with an empty
``build/``, unless a line names another run.

Hold-repair cells
-----------------

``make hold-report`` names each hold-repair cell of a level's final netlist
by the flow step that made it (``scripts/reports/hold_cells.py``; the case
``hold-report-case`` shows it failing on an instance that no rule names).
Release 1.4 was counted on the final netlists of its clean run (2999e1c):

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

The top's count is 29.7% of release 1.4's, and no class grew. The
partition's total fell from 427 to 272; within it the delay cells that the
combined setup and hold repair inserted grew from 7 to 15, on the lane
buffers' data and BIST address pins.

Causes and fixes
----------------

``doc/floorplan.rst`` (Hold repair) gives each class's paths. In short:

- Crossings: about 650 endpoints between ``clk`` and ``axi_clk`` paid the
  0.55 ns allowance. The register file now runs on the core root clock and
  moves only on AXI clock edges (review row R3-7), so only the slave's 62
  requests, which keep no hold check, its 37 response flops and ``irq``
  cross. The assertion that makes the requests' multicycle hold safe fails
  the bench when ``axi_edge`` is inverted (every run, ``axi_edge low on an
  AXI clock edge``).
- Macro inputs: each macro is clocked ahead of its flops by its own hold
  need (``4_clock.macro_clocks.rpt``).
- Scan links: the chains take the flops behind the most clock gates first
  within each branch.
- Shift: the routing stage balances the ``tck`` leg of the AXI clock mux.
- All classes: each repair round first puts the shortest delay cell that
  covers the missing hold on the endpoint's own pin (the port buffer's
  input for an output), and the general repair mends the rest to an
  explicit margin without padding endpoints that already meet it. Without
  that, one call had taken 422 buffers where the worst hold was already
  51 ps.

The experiments behind these are recorded in ``runs/hold_at_cause.rst``,
``runs/spare_placement.rst`` and ``runs/fill_and_decap.rst``.

Margins
-------

======================================== ============ ====================== ====================
Target                                   Bound        Release 1.5            Release 1.4
======================================== ============ ====================== ====================
Top setup at sign-off                    +0.50 ns     +0.554 ns              +0.424 ns
Partition setup at sign-off              +0.75 ns     +1.010 ns              +0.619 ns
Top setup at the routing stage, before   +0.30 ns     +0.643 ns              +0.012 ns
its ECO
Fill bound, setup, every mode, slow      +0.25 ns     +0.403 ns top,         +0.114 ns top,
and fast                                              +0.864 ns partition    +0.249 ns partition
                                                                             (func only)
Fill bound, hold, every mode             +0.05 ns     +0.101 ns top,         +0.050 ns top,
                                                      +0.061 ns partition    +0.053 ns partition
Hold at sign-off                         +0.05 ns     +0.105 ns top,         +0.066 ns top,
                                                      +0.064 ns partition    +0.059 ns partition
Flat hold, cells 0.1.3 / 0.1.4           +0.05 ns     +0.064 / +0.054 ns     +0.066 / +0.055 ns
======================================== ============ ====================== ====================

The routing stage's figure is the flow's timing of the routed and extracted
top at the start of its ECO (``6_eco_before`` in ``6_eco.log``); the flow
reads +0.683 ns with the fill at the end of the routing stage.

Decap, fill and spares
----------------------

- Decap cells replace four-site fillers after detailed routing, and the
  router's check then finds no marker at any level (``5_route.log``,
  ``6_eco.log``). The router laid the same wires with the decap before
  routing (``runs/fill_and_decap.rst``), so the move itself gained no slack.
- The metal fill keeps 1 um from clock nets, nets at macro and partition
  pins, nets under 0.6 ns of setup and the nets of any path that it slows
  by more than 0.15 ns. ``make check-fill-timing`` now bounds every mode at
  slow and fast.
- The spare clusters go into free sites once each level's placement is
  legal. The partition keeps its 20 clusters of 17 cells. With the hold
  cells gone the top holds about 17,800 cells, and its 22 clusters of 17
  would have been 2.10% of them, so the top's clusters hold 15 cells,
  without the xnor2 and with one inverter; the patch generator builds an
  xnor2 from four nand2 and an inverter where a level has none (not yet
  exercised by a patch).

============ ======== ====== ============ ======== =================
Level        Clusters Spares Area (um2)   Share    Farthest cell (um)
============ ======== ====== ============ ======== =================
``dla_pair`` 20       340    5,152.9      1.71%    140.2
``dla_top``  23       345    5,466.8      1.85%    140.8
============ ======== ====== ============ ======== =================

The top's clusters over the macros stand 230 um apart (250 um in release
1.4), because a cluster now stands up to 10 um off its point: with 250 um a
repair buffer lay 150.9 um from the nearest cluster in a working run.

Cell area and power
-------------------

==================================== ============== ==============
Figure (sign-off)                    Release 1.4    Release 1.5
==================================== ============== ==============
top standard-cell area               354,924 um2    335,564 um2
top hold-repair cells (area)         2,960          878
                                     (39,383 um2)   (11,023 um2)
top power, sustained workload        154.43 mW      154.91 mW
top power without macros             17.46 mW       17.57 mW
partition standard-cell area         329,573 um2    331,422 um2
partition power                      33.48 mW       33.58 mW
idle / partial power (check-power)   12.5% / 34.9%  12.8% / 35.2%
flops behind clock gates             93.5%          95.3%
==================================== ============== ==============

The hold cells that went saved about 28,360 um2 of the top's area. The
register file added 66 flops (the 62 request flops, the phase and reset
copies) and two clock gates, and its registers now take the 133 MHz core
root clock through a gate that opens on every other edge. The top's power
without the macros rose by 0.11 mW while its clock power fell from 6.39 to
6.10 mW, and the macros drew 0.38 mW more in the same workload. Neither
rise was traced further.

Base and the metal-only path
----------------------------

The top is laid out from ``flow/dla_top/release_1.5.v``, the synthesized
netlist of the 1.5 RTL, and ``flow/dla_top/release_1.5.sha256`` holds the
hashes of both levels' final DEF and GDS, which a fresh clone rebuilt
equal::

    d7318c93c5fe0752dc8e52facf1879e2955e00e23c5438469bf69fc921394fd3  dla_pair/6_eco.def
    ee34b670d5e9d2ec131d49d1754399d207258a301f75fdca61afb2bb451d61ae  dla_pair/dla_pair.gds
    d9691aa7eb4dd9f30df5dfbe47362bbd93f1fe030102cbb9a4bb498ddd94b245  dla_top/6_eco.def
    8af386bd80f8c9dc576d993d5ebe6006e278e1747e21c8fe4abfe732f3e5921f  dla_top/dla_top_base.gds

A working build that kept a typical-corner extraction of the partition from
an earlier layout wrote the partition's typical timing view from it, and the
top's ECO, which reads that view since this release, then gave another DEF;
a fresh checkout has no such file, and two clean runs wrote the same view.
The hashes are those of the clean run.

``make dla_top-metal-eco-check`` of the run checked the base against them,
generated the patch of the current RTL onto the base, which is empty, ran
the metal ECO stage with it and passed the comparison, and failed the copy
with the wiring of ``irq`` moved by one track (``reports/eco_patch.rpt``)::

    registers added: none
    registers whose next state changed: none
    check: 2805 registers and every output equal to the new netlist over 81920 patterns
    spare gates used:
    spare flops used: 0

and the stage's comparison printed ``PASS: only the patched nets changed``
for the routed result and ``FAIL: 1 entries of SPECIALNETS differ`` for the
copy with ``irq`` moved. These ran in the own checks of the clean run's
build, again after the hashes were taken from it (commit a9a0dc8), where
every own check passed.

Figures that moved
------------------

- Top setup +0.424 to +0.554 ns and hold +0.066 to +0.105 ns; partition
  setup +0.619 to +1.010 ns and hold +0.059 to +0.064 ns: the causes above.
- The partition's IR drop rose from 0.052% to 0.074% (0.626 to 0.888 mV)
  at the same power, with its worst point at the west edge of the core; its
  placement changed with the spares placed after placement and the repair
  aimed at 0.8 ns. Not traced further; the partition's share is 0.4%.
- The top's IR drop reads 1.124% against 1.12%, at 0.48 mW more power.
- Idle and partial power rose from 12.5% and 34.9% to 12.8% and 35.2% of the
  sustained run. The register file's registers now take the core root
  clock through a gate where they took the AXI clock; the rise was not
  traced further.
- The scan flush takes 832 shifts (818): the top's chains hold the 66 new
  flops of the register file.
- The top synthesizes to 11,443 cells (11,035): the new flops, their gates
  and the request and phase logic. The size check passes.
- Gated flops rose from 93.5% to 95.3%, because the register file's 427
  flops now stand behind explicit gates (119 of 361 in release 1.4).
- The partition's delay cells of other repair rose from 7 to 15, on the lane
  buffers' data and BIST address pins, while its total fell.
- Density, die areas, throughput, latencies, BIST with its planted faults,
  SRAM enables and mutants are as in release 1.4.

Not run
-------

- Magic's DRC rules beside the PDK's KLayout deck, and the stricter
  antenna deck, as in earlier releases.
- The xnor2 fallback of the patch generator has not been exercised by a
  patch.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a
fresh checkout of tag 1.5 (commit f8592ac) with an empty ``build/`` on four
threads a tool. ``make signoff`` took 45 minutes by the machine's clock
(03:18 to 04:03 UTC); the kit's DRC deck was its longest check (752 s in
the partition, 1,162 s at the top).

- ``dla_pair``: SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt,
  levels, faults. ``record`` 21 of 21: every recorded figure equals the
  clean run's (setup +1.010 ns, hold +0.064 ns, cell area 331,422 um2,
  33.58 mW).
- ``dla_top``: SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt,
  faults. ``record`` 22 of 22 (setup +0.554 ns, hold +0.105 ns, cell area
  335,564 um2, 154.91 mW, 11,443 synthesized cells).
- The base check found both levels' DEF and GDS equal to
  ``flow/dla_top/release_1.5.sha256`` (four lines OK), the patch generator
  found an empty patch against the 1.5 netlist, the metal ECO stage's
  comparison passed and its bad case failed as it must.
- Every own check passed, and each check's bad case failed as it must.
- ``make handoff`` passed: HANDOFF CHECK PASS for ``dla_pair`` and
  ``dla_top`` at slow, typical and fast, every driver annotated (0 of
  20,500 and 0 of 18,635 unannotated), and both of the check's bad cases
  failed as they must.

The partition's final DEF and GDS of this run are byte for byte those of
the clean run of f90b735 (the synthesized netlists too), since the tag
changes only records.
