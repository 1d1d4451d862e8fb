Release 1.4
===========

Release 1.4 adds ``EVENTS[6]``, set for each reference pulse, with
``IRQ_ENABLE[7]`` onto ``irq``, and steps the revision to 2 (``ID``
0x444C4102, ``IDCODE`` 0x2DA10001). It is release 1.3's top with new metal
only: the partition and every base layer of the top are release 1.3's.

The change
----------

The specification (``doc/interface.rst``), the reference model, the RTL
(``rtl/status_collector.sv``, ``rtl/register_file.sv``, the revision in
``rtl/dla_top.sv``) and the bench changed in commit 4bc3b3b (review row
R3-6). The bench checks the event in ``+test=registers``, after the
register tests and a fresh reset: EVENTS[6] after reset, once per pulse,
W1C, ``irq`` with IRQ_ENABLE[7] and without it, and the read-back of bit 7.
On the release 1.3 RTL the run fails (``BENCH FAIL register 0x000 reads
0x444c4101, expected 0x444c4102``, 27 errors, reference event checks among
them); on the new RTL it passes, and in sign-off it passes on the RTL and on
both netlists (sign-off's ``bench`` and ``gatesim``, whose final-netlist
runs log ``reference_event: pulse 3: irq 5 cycles after the pulse`` and
``BENCH PASS`` from three random starts and from all ones).

Base
----

The top's stages up to ``6_eco`` run from ``flow/dla_top/release_1.3.v``,
release 1.3's synthesized netlist, and the partition from its RTL, which
did not change. ``build/pnr/base.ok`` then holds::

    dla_pair/6_eco.def: OK
    dla_pair/dla_pair.gds: OK
    dla_top/6_eco.def: OK
    dla_top/dla_top_base.gds: OK

so the rebuilt layout of both levels is release 1.3's, by the hashes in
``runs/release_1.3.rst``.

Patch
-----

``reports/eco_patch.rpt`` of the run::

    revision bit 0: _03318_ from u_revision0.u_cell_high to u_revision0.u_cell_low
    revision bit 1: _03421_ from u_revision1.u_cell_low to u_revision1.u_cell_high
    registers added: u_register_file.events[6] u_register_file.irq_enable[7] u_status_collector.gathered[36] u_status_collector.window[36]
    registers whose next state changed: u_axi_slave.s_axi_rdata[6] u_axi_slave.s_axi_rdata[7] u_register_file.irq
    register u_axi_slave.s_axi_rdata[6]: old next state or _03348_ and _03301_ and u_register_file.events[6]
    register u_axi_slave.s_axi_rdata[7]: old next state or _03340_ and _03301_ and u_register_file.irq_enable[7]
    register u_register_file.irq: old next state or _05028_ of the new netlist
    register u_register_file.events[6]: delay cell on D, crossing from u_status_collector.window[36] (clk)
    check: 2739 registers and every output equal to the new netlist over 81920 patterns
    spare gates used: a21oi_1 3, buf_2 5, dlygate4sd3_1 1, inv_1 8, nand2_1 6, nor2_1 3, o21ai_1 1
    spare flops used: 4

The new registers sit in clusters 01, 03 and 04, west of the register
file. ``s_axi_rdata[6]`` and ``[7]`` take their term ahead of the last hold
delay cell of their old next state (``hold8249`` and ``hold8478``, now
without a load): in a trial that ORed the term after it, the top's setup
fell to +0.145 ns on ``s_axi_rdata[7]``, whose hold at fast then read
+0.378 ns. Five base nets whose drivers lie far from the patched register
are tapped through spare buffers beside their drivers.

Spare cells used by the patch and left at the top:

==================== ====== ==== ====
Cell                 Spares Used Left
==================== ====== ==== ====
``sdfrbpq_1``        44     4    40
``inv_1``            44     8    36
``nand2_1``          22     6    16
``nor2_1``           22     3    19
``o21ai_1``          22     1    21
``a21oi_1``          22     3    19
``a22oi_1``          22     0    22
``xnor2_1``          22     0    22
``buf_2``            22     5    17
``dlygate4sd3_1``    22     1    21
``tiehi``            22     1    21
``tielo``            88     0    88
total                374    32   342
==================== ====== ==== ====

The tie-high of cluster 04 holds the synchronous-reset flop
``window[36]``'s reset pin high. ``make check-spares`` counts it with the
ties and reports 31 used spares, the flops and gates.

Scan chains, before and after:

=========== ================= ================
Chain       Release 1.3       Release 1.4
=========== ================= ================
16          670 flops         674 flops
17, 18      670               670
19          671               671
0 to 15     615 and 616       unchanged
=========== ================= ================

The four new registers join chain 16, the chain of their clocks nearest
them, so it grows by four and the flush takes 818 shifts instead of 815.
Two of them (``events[6]`` and ``irq_enable[7]``) are on the ``axi_clk``
part of chain 16 and two on its core part, each next to the register it
follows and ahead of that register's hold buffers on the shift path.

Layout
------

The metal ECO stage rerouted 83 nets on Metal1 to Metal4 and
refilled those layers (``reports/7_metal_eco.diff.rpt``)::

    components: 53560 and 53560, 0 added, 0 removed, 0 with another master, 0 moved or turned
    nets: 19383 and 19415, 83 changed, 83 with other pins
      Metal1         81 nets rewired
      Metal2         81 nets rewired
      Metal3         81 nets rewired
      Metal4         36 nets rewired
    fill:
      Metal1       17719 and   17719 shapes, same
      Metal2       43082 and   43029 shapes, 697 removed, 644 added
      Metal3       22691 and   22646 shapes, 404 removed, 359 added
      Metal4       38080 and   38025 shapes, 422 removed, 367 added
      Metal5       27038 and   27038 shapes, same
      TopMetal1     2842 and    2842 shapes, same
    PASS: only the patched nets changed, on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

The router's check of the whole die (``reports/7_metal_eco.drc.rpt``) is
empty, and ``check_antennas`` finds no violation, over the die or on any of
the touched nets.

The masks of the respin are therefore Metal1, Via1, Metal2, Via2, Metal3,
Via3 and Metal4. Sign-off's ``frozen`` check compared the final layout with
the rebuilt base: base layers, ports, pins, pin order and outline unchanged,
and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged.
Its figures: cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0
and nets_rerouted 82, with ``base_layers`` at 0 changes. The DEF comparison
above finds the same 53,560 components with the same masters and places.

The added cell was traced later, on the layout of the release run of tag 1.4,
with ``signoff run signoff/dla_top.toml --only frozen -v``. The check's own
instance lists of the start and final layouts are equal, so the
nets of the two DEFs were compared that it wrote. Exactly one component has no net in the
base and one in the release: ``spare_04_tiehi_0``, the tie-high cell of
spare cluster 4. The base leaves every cluster's tie-high cell unconnected
until a change needs a logic 1, and the patch tied the reset of the spare
flop ``spare_04_sdfrbpq_1_1`` to it (net ``eco_tie_04``). Every other spare
cell that the patch used was already tied low in the base. The command thus
counts a cell that enters the netlist as added, although the layout holds it
unchanged. The figure is not held to a limit.

Run
---

Commit 2999e1c was cloned into a fresh folder beside the working checkout,
with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--record

It took 44 minutes. The partition's run is release 1.3's; the top's
includes ``frozen``::

    PASS  drc          4 of 4 items passed, 879 s
    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 44 s
    PASS  frozen       11 of 11 items passed, 68 s
    PASS  rtl          7 of 7 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  drc          4 of 4 items passed, 1167 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dla_top: 31 passed; not applicable: rebuilt, faults, record

``equiv`` proves the routed top equal to the new RTL's synthesized netlist,
and ``rtl`` to the new RTL. The drc check ran the PDK's main and extra
rules, its density rules and its antenna deck and found nothing. Every own
check passed on the patched layout, and every bad input was turned down::

    PASS: 11962 of 12799 flops behind clock gates (93.5%, least 90%)
    PASS: idle 12.5%, partial 34.9% of full load
    SCAN PASS: 20 chains flushed with 818 shifts
    XPROP PASS: no control output unknown in 520 cycles after reset
    BIST PASS: March C- clean on all twelve macros
    PASS: setup and hold met across the hierarchy in 18 sessions
    PASS: dla_top keeps its setup slack at slow and hold slack at fast with fill
    PASS: dla_top: 22 clusters, 374 spares (1.90% of 19645 cells), 31 used, farthest cell 140.2 um, 0 faults
    PASS: only the patched nets changed, on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    a DEF with a moved net outside the patch fails the comparison, as it must

``make handoff`` then passed in the same checkout, with the top's views
written from the patched layout::

    HANDOFF CHECK PASS: dla_pair, 3 corners, every driver annotated
    HANDOFF CHECK PASS: dla_top, 3 corners, every driver annotated

Figures that moved
------------------

================================= ================== ================== ==========================================
Figure                            1.3 (98ea557)      1.4 (2999e1c)      Cause
================================= ================== ================== ==========================================
``dla_top`` setup / hold          +0.418 / +0.066 ns +0.424 / +0.066 ns ``s_axi_rdata[7]`` takes its old value
                                                                        ahead of one hold delay cell, and its
                                                                        patch gates stand in for it
Flat setup, cells 0.1.3 / 0.1.4   +0.424 / +0.290 ns +0.429 / +0.266 ns the same crossing paths
Flat hold, cells 0.1.3 / 0.1.4    +0.066 / +0.056 ns +0.066 / +0.055 ns
Fill bound, top setup / hold      +0.107 / +0.050 ns +0.114 / +0.050 ns with the top's setup
``dla_top`` wire length           2,142,245 um       2,150,028 um       the patch's 83 nets
Scan chain 16                     670 flops          674 flops          four new registers
Gated flops                       11,961 (93.5%)     11,962 (93.5%)     ``irq_enable[7]`` sits behind the
                                                                        IRQ_ENABLE register's clock gate
Power (sustained, top)            154.4 mW           154.4 mW
Top synthesized cells             11,055             11,035             the new RTL's netlist, which sign-off's
                                                                        ``size`` and ``equiv`` read
================================= ================== ================== ==========================================

The partition is release 1.3's, bit for bit, and every partition figure is
unchanged. The top's cell area (354,924 um2) is unchanged, since the change
adds no cell. Die areas, density (lowest Activ 36.85% at the top), IR drop
(1.12% at the top), idle and partial power (12.5% and 34.9%), mutants (top
28 of 30 and 20 of 20), throughput and latencies are unchanged.

Release run
-----------

Release 1.4 is tag ``1.4`` on commit 3acad9e, which differs from 2999e1c
in records and documents only. The tag was cloned into a fresh folder beside
the working checkout, with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The clone rebuilt release 1.3 from its committed netlist, its hashes
matched, and the patch and the stage gave the same layout. The sign-off
took 38 minutes, every own check passed with every bad input turned down,
and ``make handoff`` passed::

    PASS  drc          4 of 4 items passed, 653 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       11 of 11 items passed, 66 s
    PASS  drc          4 of 4 items passed, 1038 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_top: 32 passed; not applicable: rebuilt, faults

    HANDOFF CHECK PASS: dla_pair, 3 corners, every driver annotated
    HANDOFF CHECK PASS: dla_top, 3 corners, every driver annotated

``record`` found every figure equal to ``runs/signoff.csv``. ``--release``
leaves the PDK's extra rules out above 10,000 cells, so the clean run is the
one that covers them.

CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of commit 6bd0b64
on three CPUs) passed in 8 minutes 38 seconds.

Not run: Magic's DRC rules and the stricter antenna deck, as in 1.2.
