Top to GDS and first whole sign-off
===================================

The top was built on the partition's final views (``make dla_top-gds``,
about a minute on four threads) and run through a whole ``signoff run
signoff/dla_top.toml -j 4``, which took 26 minutes. The failing groups were
then run again with ``--only timing``, each into a folder of its own.

First whole run
---------------

::

    FAIL  electrical   27 of 28 items passed, 688 s
            fail port_buffers: 32 ports meet logic with no buffer or pad between: link_frame[2], ...
    FAIL  slack        69 of 72 items passed, 690 s
            fail setup/func/slow_1p08V_125C: -0.15939 ns (at least 0), u_register_file.delay_register[7][6]$_SDFFE_PP0P_/Q
                 to u_core_access.response[85]$_SDFFE_PP0P_/D; 10 of 6555 endpoints miss, by 0.8326 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.005334 ns (at least 0), s_axi_bready to u_axi_slave.s_axi_bvalid$_DFFE_PN0P_/D
    FAIL  levels       0 of 1 items passed, 0 s
            fail dla_pair: build/signoff/dla_pair/report.json says OPEN, but changed since: rtl/core_access.sv
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dla_top (not signed off): 26 passed; failed: slack, electrical, levels, record; open: mutants

Every layout and deck check passed (routing, antenna, grid, IR drop, DRC
and LVS), as did clocks, power and the benches.

Diagnosis and fixes
-------------------

Setup. The failing paths ran from ``axi_clk`` registers into the core
clock. ``axi_clk`` had a tree of its own, 1.4 ns shorter at slow than the
core clock's behind the root gate and the enable gates, so hold repair had
put two delay cells (1.15 and 1.80 ns, the second driving 272 fF) on the
register file's outputs, and setup then missed. Clock buffers now go ahead
of the functional leg of the AXI test clock mux until the mean of the AXI
flops is within 50 ps of the core clock's (12 buffers, 1.62 to 3.05 ns). A
first try put them behind the mux, which also delayed ``tck`` in scan shift
and made shift hold miss by 1.0 ns on the AXI inputs; the tree already
balances the two domains on the ``tck`` leg.

The flow also read its own slack far better than sign-off: +0.36 ns against
-0.02 ns on the core reset's path into ``u_core_access``, then +0.30 against
-0.12 ns. The platform's wire settings give each via 2 ohms, which
extraction took as well, where the technology LEF and sign-off take
20 ohms, and the flow timed the slow corner on nominal capacitance where
sign-off adds 12%. Extraction now restores the LEF's cut resistances and
each corner reads its own scaled SPEF.

Levels. The RTL of ``u_core_access`` changed after the partition's run, so
the partition must be run again on the same sources. ``make signoff`` does
both in order.

Port buffers. The link ports feed the partitions' north pins directly, and
the top has no row near those pins. This stands in ``signoff/pending``.

Results
-------

============================== ============ ============ ============ ============
Figure                         Run 1        timing2      timing3      timing4
============================== ============ ============ ============ ============
AXI tree balanced              no           at the mux   before mux   before mux
                                            output       A0           A0
Extraction                     2 ohm vias,  as run 1     as run 1     20 ohm vias,
                               nominal C                              C x 1.12
Flow setup (6_eco)             +0.077 ns    +0.361 ns    +0.303 ns    +0.319 ns
Sign-off setup, slow           -0.159 ns    -0.022 ns    -0.118 ns    +0.328 ns
Sign-off hold                  -0.005 ns    -1.007 ns    +0.038 ns    +0.053 ns
Link ports without a buffer    32           41           2            67
============================== ============ ============ ============ ============

Clean rebuild
-------------

``make signoff SIGNOFF_FLAGS=--record`` then rebuilt both levels from an
empty layout folder, with the RTL of commit 9c9dbc0, and ran the partition
and the top in order (the top in 12 minutes)::

    OPEN  electrical   27 of 28 items passed, 221 s
            fail port_buffers: 67 ports meet logic with no buffer or pad between: link_frame[1], ...
    PASS  slack        72 of 72 items passed, 222 s
    PASS  clocks       27 of 27 items passed, 396 s
    PASS  drc          3 of 3 items passed, 392 s
    PASS  ir           2 of 2 items passed, 444 s
    PASS  mutants      2 of 2 items passed, 737 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail dla_pair: build/signoff/dla_pair/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN dla_top (not signed off): 28 passed; open: electrical, levels

The levels check stays open while the partition is open on its mutant
score. ``make signoff`` then ran the project's own checks on the views that
sign-off extracted and stopped at the second one::

    PASS: 11961 of 12507 flops behind clock gates (95.6%, least 90%)
    FAIL: partial power is 40.1% of full load, over 40%

The two power readings differ because the bench changed between them
(commit f6853ed): the sustained run had started from whole-sample delays,
whose filters have a single non-zero tap, so most of its peak window
multiplied by zero. With fractional phases on every channel, full load rose
from 86.6 to 99.8 mW of standard-cell power.

The target now runs the own checks with ``-k``, so that every one of them
reports. Run so on the same views, the power check read 34.8% for partial
load and passed, as did the scan flush (20 chains), the four-state reset
check, memory BIST and the TopMetal2 spacing. Flat timing across both
levels failed hold in scan shift::

    shift  slow       6.243    -0.014
    shift  fast       7.000    -0.041
    FAIL: negative hold slack in shift at fast

The worst path ends at ``irq``: tck reaches the AXI flops 0.24 ns before the
mean of all flops, which flat timing takes over the partitions' flops too,
and the top's hold repair sees only the functional mode. This stands in
``signoff/pending``.

=============================== ==================== ====================
Figure                          Limit                Clean rebuild
=============================== ==================== ====================
Setup, slow, func and bist      0 ns                 +0.328 ns
Hold, all modes and corners     0 ns                 +0.053 ns
Port register skew, func        0.5 ns               0.132 ns (clk)
Clock slew at typical           150 ps               58 ps
IR drop                         1.2%                 0.046% (0.55 mV)
Router violations, DRC, LVS     0                    0, 0, 0
Top cells placed (without fill)                      17,507
Top cell area                                        314,388 um2
Cells at all levels                                  76,345
Wire length                                          2,353,747 um
Power at peak                                        145.8 mW
=============================== ==================== ====================

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``) and the
density rules, since no metal fill is laid. The top is timed with the
partition's Liberty views, not flat.

Link buffer band and scan shift hold
------------------------------------

Two misses of the clean rebuild were taken up on the same layout: the link
ports without a buffer at the top, and hold in scan shift over both levels.

Port buffers. The partitions stood on the north edge of the core, so the top
had no row near the link pins and the 112 link ports ran straight into the
partitions' pins. The floorplan now has a band of two rows between the
partitions and the north edge of the core, and every link port drives one
``sg13g2_buf_1`` there, fixed and centred over the partition pin that it
feeds (``doc/floorplan.rst``, Link buffer band). The partitions stand 4.2 um
below the band, so that the band's lowest rail gets its vias from the
TopMetal1 straps, and the die grows by three rows to 3,164.16 x 1,447.74 um
(2.186:1). The first sign-off run on the band still failed the check on one
port::

    FAIL  electrical   27 of 28 items passed, 251 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair at the clock stage had taken the buffer off ``rst_n`` to gain
on the reset path. The buffers next to the ports are now kept from repair
from the clock tree on. The same run read the IR sources at the old die
height (``power.sources ... lies on no wire of VDD``), and the
configuration's sources have since moved with the flow's feed points.

Scan shift hold. The top's ECO now repairs hold in the shift mode first, on
the extracted parasitics and with a margin of 50 ps, and then runs its
functional round. The short link nets of the band lost the delay that the
far hold buffers had given them, and flat timing then missed hold on the
link inputs at fast by 19 ps. The partition's model reads the hold at its
link pins about 60 ps better than the flat netlist, and the flat mean of all
flops at fast comes about 80 ps before the top's own, so the functional round
repairs the link paths to 0.2 ns. Flat setup then missed at slow::

    setup_slack_func_slow_ns -0.044
    FAIL: negative setup slack in func at slow

on ``u_calibration.u_extractor.step[3]`` to ``vector_x[19]``, which the
top's sign-off read at +0.228 ns. Flat timing runs in the router's timer
and gives each cell of that path 2 to 5% more delay than sign-off does. The
ECO's setup margin went from 0.15 to 0.35 ns, after which the flat check
passed on sign-off's parasitics (+0.161 ns setup, +0.049 ns hold).

The top was then run whole on the final layout (``make signoff-top
SIGNOFF_FLAGS=--record``), and flat timing on its views::

    PASS  electrical   28 of 28 items passed, 400 s
    PASS  slack        72 of 72 items passed, 401 s
    FAIL  ir           1 of 2 items passed, 567 s
            fail drop/VDD: 1.3312 % (at most 1.2), 16 mV at u_pair0 (438.72, 868.98)
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL dla_top (not signed off): 28 passed; failed: ir; open: levels

    PASS: setup and hold met across the hierarchy in 6 mode and corner sessions

The IR check now feeds each rail at the five TopMetal2 taps, where the
clean rebuild fed it over all the rail's pin shapes, so its figures are not
comparable. The worst drop lies inside ``u_pair0`` (VSS reads 1.17%), away
from the band, and it is not yet diagnosed.

=============================== ============ ============ ============ ============
Figure                          Clean        Band, first  Band,        Band, setup
                                rebuild      run          port buffers margin 0.35
=============================== ============ ============ ============ ============
Link ports without a buffer     67           0            0            0
Other ports without a buffer    0            1 (rst_n)    0            0
Sign-off setup, slow            +0.328 ns    +0.224 ns    +0.228 ns    +0.400 ns
Sign-off hold                   +0.053 ns    +0.075 ns    +0.075 ns    +0.075 ns
Flat setup, slow                +0.265 ns    n/a          -0.044 ns    +0.161 ns
Flat hold, shift, fast          -0.041 ns    n/a          +0.051 ns    +0.051 ns
Flat hold, shift, slow          -0.014 ns    n/a          +0.048 ns    +0.049 ns
Flat hold, func, fast           +0.024 ns    n/a          +0.051 ns    +0.051 ns
IR drop (VDD)                   0.046%       not read     1.33%        1.33%
                                (all pins)                (five taps)  (five taps)
Router violations, DRC, LVS     0, 0, 0      0, 0, 0      0, 0, 0      0, 0, 0
Die                             3,164.16 x   3,164.16 x   same         same
                                1,436.40 um  1,447.74 um
Top cells placed                17,507       18,561       18,777       18,777
Top cell area                   314,388 um2  322,377 um2  324,246 um2  324,290 um2
Wire length                     2,353,747 um 2,206,982 um 2,210,760 um 2,210,777 um
Power at peak                   145.8 mW     154.5 mW     154.5 mW     154.5 mW
=============================== ============ ============ ============ ============

The power figures differ mostly because the bench's peak window moved
(6,338 to 26,753 ns before, 8,888 to 29,303 ns now). The project's own
checks ran on the views of the third column (margin 0.15 ns) and passed
except flat timing: gated flops 95.6%, idle 12.3% and partial 34.7% of full
load, 20 scan chains flushed, no unknown control output after reset, March
C- clean on all twelve macros, TopMetal2 spacing clean. On the final layout
only flat timing was run again. The partition was run again with the same
layout (``SIGNOFF OPEN dla_pair``, open on its mutants only).

TopMetal2 pitch
---------------

Fed at the five TopMetal2 taps of each rail alone, the top's VDD dropped
1.33% against its 1.2% share, at the centre of ``u_pair0`` where the
partition's current enters the top grid. Every other check of that run
passed. The TopMetal2 straps were halved in pitch, from 100 um to 50 um, so
that twice as many straps cross each partition's TopMetal1 pins; they keep
15 um between VDD and VSS, and the TopMetal2 spacing check stays clean. The
top was rebuilt from its power stage and run whole again with
``make signoff-top SIGNOFF_FLAGS=--record``::

    PASS  slack        72 of 72 items passed, 190 s
    PASS  electrical   28 of 28 items passed, 189 s
    PASS  ir           2 of 2 items passed, 365 s
    PASS  drc          3 of 3 items passed, 406 s
    PASS  lvs          11 of 11 items passed, 300 s
    PASS  mutants      2 of 2 items passed, 756 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN dla_top (not signed off): 29 passed; open: levels

=============================== ================ ================
Figure                          Straps at 100 um Straps at 50 um
=============================== ================ ================
IR drop, VDD                    1.33%            1.16% (13.9 mV)
Sign-off setup, slow            +0.400 ns        +0.427 ns
Sign-off hold                   +0.075 ns        +0.072 ns
Top cell area                   324,290 um2      326,026 um2
Wire length                     2,210,777 um     2,195,586 um
Power at peak                   154.5 mW         154.4 mW
=============================== ================ ================

The only item left open is ``levels``, which follows the partition's open
mutant score. The margin on VDD's drop is small (0.04 points); the
partition's own drop (0.048% of its 0.4%) leaves room in the sum of the
two levels. The project's own checks then ran on this run's views
(``make -k own-checks CHECK_VIEWS=signoff``) and all passed: gated flops
95.6%, idle 12.2% and partial 34.6% of full load, 20 chains flushed, no
unknown control output after reset, March C- clean through the TAP, and
flat timing at +0.279 ns setup and +0.036 ns hold over every mode and
corner, with TopMetal2 spacing clean.
