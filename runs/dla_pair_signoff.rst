Partition to GDS and first whole sign-off
=========================================

The partition was taken from its placed database through the clock tree,
routing, the ECO stage and the GDS merge (``make dla_pair-gds
dla_pair-abstract``, under a minute on four threads), and then through a
whole ``signoff run signoff/dla_pair.toml -j 4``.

Clock tree
----------

The first tree, built without a skew bound, spread the flops' clock over
607 ps (latency 1,253 to 1,861 ps), since the tree builder spends skew on
timing unless it is bounded. A bound of 150 ps, kept as a tool setting,
brought it to::

    Latency 1467.8 - 1664.7 ps, skew 196.8 ps, largest slew at a register 86.6 ps

The 225 port registers then lay from -0.062 to +0.046 ns about the mean of
1.615 ns at slow (-0.037 to +0.018 ns at fast), so none needed padding.

=========================== ============== ==============
Figure                      No skew bound  150 ps bound
=========================== ============== ==============
Tree skew (tree builder)    607 ps         197 ps
Setup after the tree        +0.574 ns      +0.613 ns
Hold after the tree         +0.050 ns      +0.050 ns
=========================== ============== ==============

The ECO stage first timed the routed database on extraction estimates,
because the timer keeps its estimates until a SPEF is read back. It now
writes the extraction, reads it and then repairs, which found 28 hold
misses that the earlier reading had not shown.

Sign-off
--------

The first whole run passed every layout, timing and deck check::

    PASS  slack        63 of 63 items passed, 419 s
    PASS  clocks       15 of 15 items passed, 513 s
    PASS  drc          3 of 3 items passed, 565 s
    PASS  ir           2 of 2 items passed, 587 s
    FAIL  mutants      1 of 2 items passed, 685 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dla_pair: run once with --record, and commit it
    SIGNOFF FAIL dla_pair (not signed off): 27 passed; failed: mutants, record

The record check failed only because no figures had been recorded yet, so
the second run was made with ``--record``. The mutant score belongs to the
testbench: the survivors sit in the lane control's idle count and read
valid, the partition's reset synchronizer, the BIST engine and the FIR
window's busy flag. It stands in ``signoff/pending``.

=============================== ==================== ====================
Figure                          Limit                Run 1
=============================== ==================== ====================
Setup, slow, func and bist      0 ns                 +0.803 ns
Hold, fast                      0 ns                 +0.054 ns
Port register skew              0.5 ns               0.064 ns
Clock slew at typical           150 ps               55 ps
Clock skew                                           139 ps
IR drop                         0.4%                 0.048% (0.58 mV)
Router violations, DRC, LVS     0                    0, 0, 0
Cells placed (without fill)                          19,751
Cell area                                            325,968 um2
Utilization                                          56.9%
Wire length                                          790,042 um
Power at peak                                        31.4 mW
=============================== ==================== ====================

The second whole run, with the mutant row in ``signoff/pending`` and
``--record``, gave the same figures and wrote the partition's rows of
``runs/signoff.csv``::

    OPEN  mutants      1 of 2 items passed, 882 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dla_pair (not signed off): 27 passed; open: mutants

Extraction was then brought into line with sign-off (the technology LEF's
20 ohm vias, 12% more capacitance at slow and 12% less at fast; see the
top's record), and ``make signoff SIGNOFF_FLAGS=--record`` rebuilt both
levels from an empty layout folder. The partition came out with the same
cells, and its run took 8 minutes::

    PASS  slack        63 of 63 items passed, 280 s
    PASS  drc          3 of 3 items passed, 251 s
    OPEN  mutants      1 of 2 items passed, 474 s
    SIGNOFF OPEN dla_pair (not signed off): 27 passed; open: mutants

The flow's own reading of setup at the last stage was +0.796 ns, against
+0.803 ns at sign-off. This run, in ``build/signoff/dla_pair``, is the one
that the top's levels check reads.

=============================== ==================== ====================
Figure                          Run 1                Clean rebuild
=============================== ==================== ====================
Setup, slow                     +0.803 ns            +0.803 ns
Hold, fast                      +0.054 ns            +0.057 ns
Port register skew              0.064 ns             0.064 ns
Cells placed (without fill)     19,751               19,795
Cell area                       325,968 um2          326,289 um2
Wire length                     790,042 um           790,641 um
IR drop                         0.048%               0.048%
Power at peak                   31.43 mW             31.43 mW
=============================== ==================== ====================

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``, allowed
over 10,000 cells) and the density rules, since no metal fill is laid. The
equivalence of the routed netlist rests on 20,000 random cycles for 469 of
its 7,799 compare points.
