Release 1.3
===========

Release 1.2 could take no fix after tapeout in metal alone. Neither level
carried spare cells, and the block revision (``ID`` 0x444C4101 and the
TAP's IDCODE 0x1DA10001) was an RTL constant that synthesis folded into the
read logic. Release 1.3 is the same block with both designed in, as the base
for metal-only changes. No target or limit changed.

Changes
-------

- Spare cells (commits 2ae5e00 and 2a3fce1): clusters of 17 cells, two
  ``sg13g2_sdfrbpq_1`` scan flops, ten gates of the kinds the final netlists
  use most and five tie cells, placed fixed after the first global
  placement on an even grid over each level's standard-cell area. Inputs
  are tied low, at most eight to a tie cell, and outputs are open. The
  gates and ties are kept from repair; the flops are left free, since the
  tree builder stops on a kept flop, and their tied clock pins keep repair
  away from them. ``make check-spares`` checks them on the final layout
  against the placement stage's DEF (``doc/checks.rst``).
- Revision cells (commits 1040fb1 and ca4ddd8, review row R3-5): each of
  the four revision bits is driven by a tie-high and a tie-low cell side
  by side (``rtl/revision_cell.sv``), kept through synthesis and layout and
  placed in one row at the register file. The bits feed ``ID[3:0]`` and
  ``IDCODE[31:28]``; the revision is 1.
- GDS without timestamps (commit d83ef10), so that a rebuilt layout can be
  compared with this release by its hash.
- Own checks count the spares' open outputs apart from drivers without
  parasitics, count spare flops as ungated, and take a spare flop's tied
  clock pin as a constant (commits d46f4e1, cbb0cc8 and 369c2ce).
- Sign-off's benches take the bench's own models of the two tie cells,
  which the command's Liberty models of kit cells in the RTL leave out
  (commits 947356c and 98ea557).

The bench also gained three planted SRAM faults that only the last March
element reads (commit 93d229b, ``runs/bist_last_element.rst``), which this
run is the first sign-off of.

Run
---

Commit 98ea557 was cloned into a fresh folder beside the working checkout,
with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--record

It took 44 minutes on four threads a tool::

    PASS  drc          4 of 4 items passed, 888 s
    PASS  mutants      2 of 2 items passed, 816 s
    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 1171 s
    PASS  drc          4 of 4 items passed, 1200 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dla_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The drc check ran the PDK's main and extra rules, its density rules and its
antenna deck, as in 1.2, and found nothing. Every own check passed and each
bad input was turned down::

    PASS: 11961 of 12799 flops behind clock gates (93.5%, least 90%)
    PASS: idle 12.5%, partial 34.9% of full load
    SCAN PASS: 20 chains flushed with 815 shifts
    XPROP PASS: no control output unknown in 520 cycles after reset
    BIST PASS: March C- clean on all twelve macros
    PASS: setup and hold met across the hierarchy in 18 sessions
    PASS: dla_pair keeps its setup and hold slack with fill
    PASS: dla_top keeps its setup and hold slack with fill
    PASS: dla_pair: 20 clusters, 340 spares (1.71% of 19874 cells), 0 used, farthest cell 139.2 um, 0 faults
    PASS: dla_top: 22 clusters, 374 spares (1.90% of 19645 cells), 0 used, farthest cell 140.2 um, 0 faults

``make handoff`` first failed on the same build: its parasitics check
counted the 260 open spare outputs of the partition as drivers without
parasitics. Commit 369c2ce counts only drivers whose net has a load or an
output port, and the check's bad case (a net dropped from the SPEF) is
still turned down. With it ``make handoff`` passed, and the power and flat
timing checks gave the same figures as before the fix.

Spare inventory
---------------

============ ======== ===== ===== ==== ====== ========== ======== ================
Level        Clusters Flops Gates Ties Spares Area (um2) Share    Farthest cell
============ ======== ===== ===== ==== ====== ========== ======== ================
``dla_pair`` 20       40    200   100  340    5,153      1.71%    139.2 um
``dla_top``  22       44    220   110  374    5,668      1.90%    140.2 um
============ ======== ===== ===== ==== ====== ========== ======== ================

The gates of each cluster are two ``inv_1`` and one each of ``nand2_1``,
``nor2_1``, ``o21ai_1``, ``a21oi_1``, ``a22oi_1``, ``xnor2_1``, ``buf_2`` and
``dlygate4sd3_1``; the ties are four ``tielo`` and a spare ``tiehi``. The map
is in ``doc/integration.rst`` (Spare cells and revision). The partition's
spares appear four times in the block, so the block carries 1,734.

Figures that moved
------------------

================================= ================== ================== ==========================================
Figure                            1.2 (295de26)      1.3 (98ea557)      Cause
================================= ================== ================== ==========================================
``dla_pair`` setup / hold         +0.804 / +0.057 ns +0.619 / +0.059 ns the spare clusters are fixed obstacles in
                                                                        the timing-driven placement, which placed
                                                                        the lane control differently
``dla_top`` setup / hold          +0.436 / +0.074 ns +0.418 / +0.066 ns the same crossing path from
                                                                        ``u_core_access.acknowledge``
Flat setup, cells 0.1.3 / 0.1.4   +0.444 / +0.289 ns +0.424 / +0.290 ns
Flat hold, cells 0.1.3 / 0.1.4    +0.057 / +0.013 ns +0.066 / +0.056 ns the shift-mode path from ``s_axi_araddr[6]``
                                                                        that read +0.013 ns is no longer the worst
Fill bound, partition setup       +0.410 ns          +0.249 ns          with the partition's setup
Fill bound, top setup / hold      +0.159 / +0.055 ns +0.107 / +0.050 ns largest loss 0.311 ns, at a capture macro
                                                                        address pin
``dla_pair`` cell area            326,178 um2        329,573 um2        340 spares, 5,153 um2
``dla_top`` cell area             349,321 um2        354,924 um2        374 spares, 5,668 um2, and 8 revision
                                                                        cells
Gated flops                       95.0%              93.5%              204 spare flops counted as ungated
Idle / partial power              12.7% / 35.1%      12.5% / 34.9%
Power (sustained, top)            155.0 mW           154.4 mW
IR drop, top (worst rail)         1.13%              1.12%
IR drop, partition                0.050%             0.052%
================================= ================== ================== ==========================================

Die areas, density (every layer within its limits, lowest Activ 36.84% at
the top and TopMetal2 26.48% in the partition), mutants (partition 26 of 30
and 19 of 20, top 28 of 30 and 20 of 20), scan (815 shifts), throughput and
latencies are unchanged.

Base of the metal-only change
-----------------------------

These hashes of the clean run's layout are the start of every metal-only
change of release 1.3::

    96f1f1146cfe302357bc4d6fdd8b3b6c8979b6424465d239fbb786645d069e4e  dla_pair/6_eco.def
    8ee770b0eafe299608e75e1ce8d29ffac108a8dfdd8fc06858a38fd32163a3cc  dla_pair/dla_pair.gds
    0c65e5d76529cebdad628b4184d8c299b0bb04250f4e001f8654c13e3230ef7b  dla_top/6_eco.def
    8eccc6a877ab61a9e626d3bb0241d6be0ab3105ccd06898d3441535a97c48aa5  dla_top/dla_top.gds

A second layout run of the same netlists on other CPUs, before the GDS
change, gave the same DEF at every stage of both levels.

Release run
-----------

Release 1.3 is tag ``1.3`` on commit 00ca384, which differs from 98ea557 in
records, documents, pictures and the hand-off and own checks' count of open
outputs (commit 369c2ce). The tag was cloned into a fresh folder beside the
working checkout, with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The sign-off took 37 minutes and ``make handoff`` passed::

    PASS  drc          4 of 4 items passed, 562 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          4 of 4 items passed, 1057 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_top: 31 passed; not applicable: frozen, rebuilt, faults

    HANDOFF CHECK PASS: dla_pair, 3 corners, every driver annotated
    HANDOFF CHECK PASS: dla_top, 3 corners, every driver annotated

``record`` found every figure equal to ``runs/signoff.csv``, and every own
check passed with the figures above. ``--release`` leaves the PDK's extra
rules out above 10,000 cells (the command notes it), so the clean run is
the one that covers them.

The floorplan check of CI (``make pnr-check``) fails on the tag: it counts
the 40 spare flops of the partition as scan flops on no chain. Commit
1197a7a, after the tag, leaves spare flops out of that count, and CI passes
from there on. Sign-off and the release run do not run this check.

Not run: Magic's DRC rules and the stricter antenna deck, as in 1.2.
