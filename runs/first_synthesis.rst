First synthesis and the filter length
=====================================

The partition was synthesized alone at the slow corner with the flow's
synthesis script (clock gating on register enables, registers kept, the
technology LEF for wire estimates), at TAPS = 6 and then at 7 and 8.

The first counts (commit 705336a) were taken while the reset synchronizers
drove their outputs through an OR with ``test_mode``. Synthesis then put no
clock gate on any register enable: the log showed

.. code-block:: text

   module dla_top: no clock gates: no enable can be taken

and only the three hand-placed gates of each partition and the root gate
remained. The top came to 14,089 cells with 73.6% of its flops gated.

Synthesis gates an enable only behind a reset that it can time, and a reset
net that is a logic function of a test input is not one. Commit de209dd takes the
bypass out of the synchronizers: their last register drives
the resets, and in scan shift the reset pins are held high while the
synchronizers stay off the chains. A kit OR cell in place of the RTL OR, and
moving the OR to the synchronizer's clear, were tried first and gave no
gates either.

====================== ============= ============= ============= ===========
Partition              TAPS 6        TAPS 7        TAPS 8        Top
====================== ============= ============= ============= ===========
Cells, with bypass     14,320        16,334        18,363        14,089
Cells, without bypass  13,185        15,111        16,980        11,021
Flops gated            93.3%         93.4%         93.5%         78.7%
====================== ============= ============= ============= ===========

The plan asks for the TAPS from 4 to 8 whose partition comes nearest
17,000 cells. With the synthesis that will be used from now on that is
TAPS = 8 (16,980 cells, 20 below), which also keeps the filter's centre on a
whole sample and the latency at 10 cycles. TAPS was briefly set to 7 from the
counts with the bypass (commit 87d8884) and moved to 8 with the fix.

Over the whole block the synthesized netlists gate
(4 x 2,306 + 2,011) / (4 x 2,465 + 2,557) = 90.5% of the flops, which meets
the 90% target with little margin. The top's own share is 78.7%: its
register file and status registers load on every AXI or core cycle.

Not checked here: timing with a clock tree, the share of gated flops after
scan and repair, and the top's cell count after layout.
