Release 1.2
===========

Release 1.1 was signed off with the kit's main DRC rules and the technology
LEF's antenna rules only. Both sign-off configurations left out the kit's
extra DRC rules, which the sign-off command allows above 10,000 cells, no
density rule ran, and the layout carried no fill. Release 1.2 fills both
levels and signs them off with the kit's main and extra rules, its density
rules and its antenna deck.

Release 1.1 as built
--------------------

Tag 1.1 was cloned and the drc check ran alone on its own build
(``signoff run --only drc``, four threads, ``extra_rules`` on and ``density``
on in an uncommitted copy of each configuration), and the kit's antenna deck
(``antenna.drc``) on each level's GDS with KLayout, two threads:

============ ============ ============================================== ===============
Level        DRC wall     Markers                                        Antenna deck
============ ============ ============================================== ===============
``dla_pair`` 410 s        extra rules none; density 8 (AFil.g, M1.j to   none (239 s)
                          M5.j, TM1.c, TM2.c)
``dla_top``  750 s        extra rules none; density 94 (AFil.g, M1.j to  none (521 s)
                          M5.j, TM1.c, M1Fil.h 3, M2Fil.h to M5Fil.h 21
                          each)
============ ============ ============================================== ===============

The density markers are the global minimum of each layer (one marker each)
and, at the top, the 800 um windows of Metal1 to Metal5 under 25%:

============ ======= ======= ======= ======= ======= ======= ========= =========
Level        Activ   Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1 TopMetal2
============ ======= ======= ======= ======= ======= ======= ========= =========
``dla_pair`` 34.49%  26.92%  12.14%  13.85%  12.27%  12.00%  15.82%    0.00%
``dla_top``  31.27%  25.26%  12.06%  15.55%  12.92%  12.93%  18.40%    40.24%
============ ======= ======= ======= ======= ======= ======= ========= =========

Fix
---

- Rows: every four-site filler becomes ``sg13g2_decap_4``, placed before
  detailed routing (commit 882e8df). A first trial also put the kit's
  ``sg13g2_decap_8`` in eight-site gaps. That cell is seven sites wide, and
  the gap it left broke pSD.b (1,914 markers) and pSD.k (5) in the
  partition's drc, so it is not used.
- Metal fill: Metal1 to Metal5 and TopMetal1 over the whole die, in the
  database, from ``flow/lib/fill.json``. On release 1.1's partition the kit's
  KLayout filler and the platform's fill configuration reached only 18.5% and
  18.6% on Metal2, and the fill left the band outside the core empty until
  it was given the die as its area.
- TopMetal2: the partition has none of its own, and the top's straps, 10 um
  wide every 25 um, leave 15 um gaps, where the kit's 10 um fill shapes do
  not fit. The partition's GDS is filled between the rows of the top's
  straps with shapes as tall as each gap allows, and the top's power stage
  checks that its straps keep to those rows.
- Activ and GatPoly: the kit's filler runs on a scratch layout of a seal
  ring frame and the top's instances as no-fill, and its shapes go into the
  top's GDS. On the whole top it had taken 16 GB within four minutes and was
  stopped.
- Sign-off: both configurations run the extra rules and the density rules,
  and load the kit's ``antenna.drc`` as delivered through ``[decks] own``
  (commit 6d17fdc).
- Timing: sign-off's extraction leaves the DEF's fill out (the partition's
  total net capacitance was the same with and without it), while the flow's
  extraction reads it. ``make check-fill-timing`` bounds the difference
  (commit 767a688, ``doc/checks.rst``).
- Hand-off: the Liberty models are written from sign-off's SPEF of each
  corner (commit 9d06dcb).

The first clean ``make signoff`` of commit 767a688 passed at both levels,
but two own checks failed. The top's crossing hold from
``u_core_access.acknowledge`` into ``axi_clk`` read +0.005 ns at sign-off,
flat timing with the kit's cells 0.1.4 read -0.056 ns on the same five
endpoints, and the fill bound took the top's hold to -0.015 ns. The flow had
repaired those paths to 0.03 ns on its own extraction, which reads the fill
and so times every data path slower than sign-off does. Commit 295de26 makes
the top's ECO repair on an extraction without fill and keeps 0.1 ns of hold
on the crossing endpoints, which gave 30 of them a delay cell.

Runs
----

Each commit was cloned into a fresh folder beside the working checkout,
with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--record

The run of commit 295de26 signs off release 1.2. It took 49 minutes of wall
time on four threads a tool::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          4 of 4 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 839 s
    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          4 of 4 items passed, 1337 s
    PASS  mutants      2 of 2 items passed, 1292 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dla_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote ``runs/signoff.csv`` instead of comparing it. Every own
check passed and each of the thirteen bad inputs was turned down::

    PASS: 11961 of 12595 flops behind clock gates (95.0%, least 90%)
    PASS: idle 12.7%, partial 35.1% of full load
    SCAN PASS: 20 chains flushed with 815 shifts
    XPROP PASS: no control output unknown in 520 cycles after reset
    BIST PASS: March C- clean on all twelve macros
    PASS: setup and hold met across the hierarchy in 18 sessions
    PASS: every TopMetal2 line wider than 5 um keeps 5 um from neighbours that run beside it for over 50 um
    PASS: 60 of 60 enable pins of 12 macros low from 8745 to 16995 ns
    PASS: none of 154 AXI-reset flops reaches a clk flop, a partition input or a clk clock-gate pin, other than through a listed synchronizer
    PASS: dla_pair keeps its setup slack at slow and hold slack at fast with fill
    PASS: dla_top keeps its setup slack at slow and hold slack at fast with fill

``make handoff`` then passed in the same checkout, with the Liberty models
written from sign-off's SPEF and the filled GDS::

    HANDOFF CHECK PASS: dla_pair, 3 corners, every driver annotated
    HANDOFF CHECK PASS: dla_top, 3 corners, every driver annotated
    handoff_pin_renamed: the check turns its bad input down, as it must
    handoff_net_dropped: the check turns its bad input down, as it must

DRC
---

Each level's drc check, four threads, with the time of each deck from its
log (the extra rules run in six parts, one thread each, beside the rest):

============ ========= ========== ============ ========== ============= =======
Level        drc wall  Main deck  Extra rules  Density    Antenna deck  Markers
============ ========= ========== ============ ========== ============= =======
``dla_pair`` 1,045 s   315 s      100-256 s    86 s       242 s         0
``dla_top``  1,337 s   123 s      96-627 s     493 s      649 s         0
============ ========= ========== ============ ========== ============= =======

Markers per rule, release 1.1 as built against release 1.2:

============================== ======================= =======================
Rule set                       ``dla_pair``            ``dla_top``
============================== ======================= =======================
main rules                     0 / 0                   0 / 0
extra rules                    0 / 0                   0 / 0
density, global (AFil.g,       8 / 0                   7 / 0
Mn.j, TM1.c, TM2.c)
density, 800 um windows        0 / 0                   87 / 0
(MnFil.h)
antenna deck                   0 / 0                   0 / 0
============================== ======================= =======================

The top's drc shows three M2.d markers (Metal2 area under 0.144 um2) in its
extra rules' report, 1.5 to 2.7 um inside the lower edge of ``u_pair0`` and
``u_pair2``. Sign-off reads each partition as a black box there, passed in
its own run, and does not count them. The partition's own run of the same
GDS, which reads every shape, has none, and neither had a trial run of the
top in which the partition's run did not yet match its GDS and the partition
was read in full.

Density of each level's own GDS, from the density deck's log:

============ ======= ======= ======= ======= ======= ======= ======= ========= =========
Level        Activ   GatPoly Metal1  Metal2  Metal3  Metal4  Metal5  TopMetal1 TopMetal2
============ ======= ======= ======= ======= ======= ======= ======= ========= =========
``dla_pair`` 38.93%  22.68%  43.42%  40.44%  42.17%  48.98%  43.72%  55.19%    26.48%
``dla_top``  36.89%  21.28%  46.31%  42.78%  43.12%  49.89%  41.24%  51.74%    58.94%
============ ======= ======= ======= ======= ======= ======= ======= ========= =========

Fill and timing
---------------

``make check-fill-timing`` in the same run. Net capacitance is the sum of
the SPEF's net totals, slack is the flow's worst in the func mode, and the
bound is sign-off's worst slack less the largest loss at any one endpoint:

============ ====== ================ ================ ================ =============== =========
Level        Corner Net cap, pF      Setup, ns        Hold, ns         Largest loss    Bound
                    (none / fill)    (none / fill)    (none / fill)
============ ====== ================ ================ ================ =============== =========
``dla_pair`` slow   131.26 / 144.15  0.797 / 0.496    0.209 / 0.218    setup 0.394 ns  +0.410 ns
``dla_pair`` fast   103.13 / 113.26  2.526 / 2.496    0.061 / 0.067    hold 0.012 ns   +0.046 ns
``dla_top``  slow   440.18 / 456.08  0.354 / 0.224    0.245 / 0.246    setup 0.277 ns  +0.159 ns
``dla_top``  fast   345.85 / 358.35  1.815 / 1.803    0.074 / 0.075    hold 0.019 ns   +0.055 ns
============ ====== ================ ================ ================ =============== =========

The partition's fill takes 0.394 ns from the path into
``u_partition_gate.u_cell/GATE`` and the top's 0.277 ns from a register file
bank's scan data pin. The GDS-only fill (the partition's TopMetal2 fill,
and the top's Activ and GatPoly fill taken as Metal1 fill) is in the
sessions with fill.

Timing
------

Sign-off's worst paths of the top, func mode: setup at slow +0.436 ns from
``u_core_access.acknowledge`` to ``u_register_file.bank_data[2][28]``
(``clk`` into ``axi_clk``), hold at fast +0.074 ns inside the AXI reset
synchronizer. The partition reads +0.804 ns and +0.057 ns, as in 1.1.

Flat timing of the final views (``make check-flat-timing``):

====== ======== ======================= =======================
Mode   Corner   Cells 0.1.3 (flow),     Cells 0.1.4 (kit),
                setup / hold            setup / hold
====== ======== ======================= =======================
func   slow     +0.444 / +0.200 ns      +0.289 / +0.181 ns
func   typ      +1.307 / +0.115 ns      +1.279 / +0.104 ns
func   fast     +1.760 / +0.057 ns      +1.726 / +0.051 ns
shift  slow     +6.926 / +0.160 ns      +6.916 / +0.067 ns
shift  typ      +7.158 / +0.115 ns      +7.151 / +0.053 ns
shift  fast     +7.282 / +0.058 ns      +7.278 / +0.013 ns
bist   slow     +0.444 / +0.200 ns      +0.289 / +0.181 ns
bist   typ      +1.307 / +0.115 ns      +1.279 / +0.104 ns
bist   fast     +1.760 / +0.057 ns      +1.726 / +0.051 ns
====== ======== ======================= =======================

The mean clock arrival at the top's own flops, from the flat sessions with
the flow's cells: ``clk`` 3.272 ns and ``axi_clk`` 3.343 ns at slow
(+0.071 ns), 1.350 ns and 1.399 ns at fast (+0.049 ns).

Figures that moved
------------------

================================= ================== ================== =====================================
Figure                            1.1 (b43ab84)      1.2 (295de26)      Cause
================================= ================== ================== =====================================
``dla_top`` setup / hold          +0.547 / +0.069 ns +0.436 / +0.074 ns see below
Flat setup, cells 0.1.3 / 0.1.4   +0.484 / +0.405 ns +0.444 / +0.289 ns the same crossing paths
Flat hold, cells 0.1.4            +0.051 ns          +0.013 ns          ``s_axi_araddr[6]`` into its
                                                                        register, shift mode at fast
``dla_top`` cell area             351,270 um2        349,321 um2
``dla_top`` wire length           2,128,000 um       2,141,000 um
``dla_pair`` cell area            326,289 um2        326,178 um2
Idle / partial power              12.6% / 35.0%      12.7% / 35.1%
Power (sustained)                 154.9 mW           155.0 mW
IR drop, top VSS                  1.13%              1.13% (1.125)
IR drop, partition                0.049%             0.050%
================================= ================== ================== =====================================

The top's setup moved at every stage, not at one. The partition's views,
now written from its filled layout on the flow's extraction with fill, gave
the top's timing-driven placement other paths (-0.310 ns after placement in
1.1, +0.374 ns now), and the top left the clock tree at +0.776 ns (+0.854 ns
in 1.1) and detailed routing at +0.012 ns without fill (+0.467 ns). The
worst path at sign-off is the same crossing as in 1.1, from
``u_core_access.acknowledge`` into the register file. The cell and wire
figures moved with the ECO's repairs.

Die areas, mutants (top 28 of 30 and 20 of 20, partition 26 and 19),
gated flops (95.0%), scan (815 shifts), throughput and latencies are
unchanged.

Release run
-----------

Release 1.2 is tag ``1.2`` on commit a0a3863, which differs from 295de26
only in records, documents and pictures. The tag was cloned into a fresh
folder beside the working checkout, with ``build/`` pointed at an empty folder
and ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The first took 41 minutes, the second under a minute. ``--release`` leaves
the extra rules out above 10,000 cells, and the drc check says so; the
density rules and the antenna deck ran::

    PASS  drc          4 of 4 items passed, 622 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          4 of 4 items passed, 1196 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` found every figure of ``runs/signoff.csv`` again (top setup
+0.436 ns, hold +0.074 ns, cell area 349,321 um2, power 154.98 mW). The own
checks gave the same lines as the clean run, each of the thirteen bad inputs
was turned down, and the hand-off check passed with its two cases.

Not run
-------

Magic's DRC rules beside the PDK's KLayout deck, and a stricter copy of the
antenna deck that counts only diodes as protection at a gate. Sign-off's
extractor was not run with the fill, whose effect the own check bounds with
the flow's extraction. Glitch power is left out, since activity comes from
simulations without cell delays.
