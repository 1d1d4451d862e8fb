Release 1.8
===========

Release 1.8 gives the signed-off layouts of release 1.7 a stuck-at pattern
set, with its fault coverage by class at each level, its tester time and its
replay on the final netlists. The layouts, the RTL and the constraints are
those of release 1.7. The own checks now fail below each README target's
bar. The figures come from the clean ``make signoff SIGNOFF_FLAGS=--record``
of commit 44bafc0 in a fresh checkout with an empty ``build/``, whose own
checks include ``make check-atpg``, unless a line names another run. Runs
named "on the 1.7 views" read the sign-off netlists and parasitics of the
clean run of release 1.7 (commit 300d680), whose final netlists are the
same files, byte for byte, as those of the 1.8 run (hashes below).

Test model
----------

``flow/atpg/model.py`` reads the final netlists that sign-off writes
(``build/signoff/<level>/layout/final.v``) and the cell functions from the
flow platform's typical Liberty, and writes a test model of one capture.
Three levels are modelled: the partition alone with its ports, the top alone
with each partition's pins as ideal inputs and outputs, and the whole block
with the partition substituted into ``u_pair0`` to ``u_pair3``.

The test conditions are those of ``doc/integration.rst`` (Test):
``test_mode`` 1, ``rst_n`` and ``axi_aresetn`` 1, ``trst_n`` 0, ``clk`` and
``axi_clk`` low and one pulse of ``tck``. Each element is modelled as the
netlist has it:

- Scan flops take their Liberty next state on the pulse. A flop behind
  clock gates keeps its state unless every gate on its clock path is enabled
  (GATE or SCE of ``sg13g2_slgcp_1``, settled before the edge), and its
  asynchronous clear wins. No scan flop has a clear driven by logic in test
  mode.
- The clock paths are traced through buffers, inverters, the clock gates and
  the two test clock muxes, whose selects are constant in test mode. The six
  falling-edge flops are all in the TAP, held by ``trst_n``.
- Flops off the chains: 220 are held clear (the TAP registers under
  ``trst_n``), 12 reset synchronizer stages settle to their constant input,
  and the 36 bits of the TAP's shift registers are unknown. The one lock-up
  latch passes its input while ``tck`` is low.
- The SRAM read data are unknown (448 bits) and the macros' inputs are
  observed by nothing. Tie cells give their constant, and the 206 spare
  flops, which no chain holds, are unknown.

A second, two-frame model of each level adds a second capture pulse. The
one-port macros' read data in the second frame is the data written in the
first where MEN, WEN and REN are all 1 with the bit's mask set (after the
BIST input mux and with a clock edge), which is how the kit's behavioural
model writes through; otherwise it stays unknown. The partition's two-port
macros stay unknown.

========== ========= ====== ======= ====== ===================== ============ ==========
Level      Nodes     Inputs Outputs Chains Faults (collapsed)    Chain class  Run time
========== ========= ====== ======= ====== ===================== ============ ==========
partition  121,586   183    41      4      142,780 (107,295)     18,698       3.6 s
top        110,193   381    902     4      127,726 (85,297)      24,507       3.3 s
block      599,045   201    146     20     698,846 (514,329)     99,651       9.9 s
========== ========= ====== ======= ====== ===================== ============ ==========

Every chain traced through the netlist equals its chain list cell for cell:
615 and 616 cells in the partitions, 687 and 688 at the top, no inversion.
``doc/integration.rst`` still gave the lengths of release 1.4 (674, 670,
670, 671) and a flush of 818 shifts, and now gives these.

The model against the simulator
-------------------------------

Random loads and forced inputs (seed 1, 64 patterns, the chain test first)
were evaluated by the model builder's own three-valued evaluator
(``flow/atpg/simulate.py``) and replayed serially on the final netlists in
the simulator without delays, by ``make replay-random-<level>`` and ``make
replay-two-pulse-<level>``. Every bit that the model knows was compared.

================= ============= ================= ================================
Level and pulses  Bits compared Model X, netlist  Netlist X where the model knows
                                a value
================= ============= ================= ================================
partition, one    157,469       2,787             0
block, one        787,261       28,675            0
partition, two    153,659       6,597             0
block, two        765,073       50,863            0
================= ============= ================= ================================

The top's flops are compared inside the block. The model's unknowns that
the netlist resolves are SRAM read data, which the kit's models start at
known values, and the spare flops. The two-frame model files agree with the
evaluator's own second frame on 63 random two-pulse patterns at each level
(752,324 known strobes in the block), and a two-frame model that holds one
cell fails that comparison (``make atpg-frames2-case``). The random-load
comparison fails on a partition whose ``_12389_`` is a NOR2 in place of its
NAND2 (21 miscompares, ``make replay-swapped-case``).

Faults and classes
------------------

Single stuck-at 0 and 1 on every pin of every standard cell and on every
macro signal pin, collapsed by equivalence inside a cell (from the Liberty
truth tables) and across nets with a single load. The generator
(``flow/atpg/generate.py`` with the C++ engine in ``flow/atpg/engine/``)
runs the chain test, random patterns in blocks of 64, a SAT search for each
remaining fault (Glucose 4 through python-sat, 20,000 conflicts and
20,000,000 propagations a call, ``scan_en`` held at 0 first and then free),
two-pulse patterns for the faults left possibly detected, blocked by a
macro or aborted (random first, then SAT at 2,000 conflicts a call), and
reverse-order compaction. A fault with no pattern is redundant only when
``yices-sat`` also finds its DIMACS file unsatisfiable. Seed 1, four
threads, CPUs 2 to 5.

========================= ========== ========== ========== ========== ==========
Class (uncollapsed)       Partition  Top        Block      in block:  in block:
                          alone      alone                 partitions top's own
========================= ========== ========== ========== ========== ==========
detected                  134,772    114,457    653,552    539,079    114,473
possibly detected         777        537        3,629      3,108      521
tied                      4,798      6,742      25,934     19,192     6,742
unused                    780        3,788      6,908      3,120      3,788
redundant                 133        192        724        532        192
blocked by a macro        1,516      2,010      8,074      6,064      2,010
aborted                   4          0          25         25         0
all                       142,780    127,726    698,846    571,120    127,726
test coverage             98.32%     97.82%     98.24%     98.32%     97.84%
test coverage, collapsed  98.85%     98.06%     98.72%     98.85%     98.06%
fault coverage            94.39%     89.61%     93.52%     94.39%     89.62%
========================= ========== ========== ========== ========== ==========

Aborted faults are 0.0037% of the partition's collapsed list, none of the
top's and 0.0049% of the block's (25 of 514,329). All 674 collapsed
redundant faults of the block were confirmed by the second solver. The
tied class is mostly the test conditions: 12,652 reset pins of scan flops
stuck at 1, 4,725 pins stuck at 1 of buffers on nets that the test
conditions hold at 1 (the reset trees among them), and 1,630 tie-cell
outputs stuck at their own value. The unused class is the 928 antenna
diodes at the top, the spare cells and unread outputs.

The fault simulator agrees with a plain re-simulation of the faulty model on
300 random faults of the block, one-pulse and two-pulse (``make
atpg-crosscheck-block``), and the model builder's evaluator gives the same
expected value for every strobe of the three pattern files.

The top under 95% with one pulse
--------------------------------

The first set, one-pulse capture alone, gave the top 94.24% (94.25% for its
own faults in the block), under the target, while the partition read 98.32%
and the block 97.61%. Every testable top fault outside two classes was
detected: 4,074 faults reached only SRAM inputs and 2,671 showed only an
unknown against a known value, all of them on the four one-port macros'
inputs, outputs and the logic around them. The kit's one-port model writes
through (read data after a write with both enables set is the written
data), so a second capture pulse can write a known value in the first cycle
and observe it, and the macro's input logic through it, in the second. The
two-pulse phase kept 70 patterns in the block's set (60 in the top's) and
moved 2,134 faults out of possibly detected and 2,064 out of blocked by a
macro, which took the top to 97.82%. The two-port macros of the partitions
give nothing to a second pulse.

Patterns and tester time
------------------------

========== ======== ======= ======= ========= ===================== ==========
Level      Patterns Shift   One     Two       Tester time at 25 MHz Run time
                            pulse   pulses
========== ======== ======= ======= ========= ===================== ==========
partition  560      16      544     0         13.85 ms              46 s
top        781      13      708     60        21.55 ms              17 s
block      2,131    17      2,044   70        58.76 ms              293 s
========== ======== ======= ======= ========= ===================== ==========

The block's set before compaction had 3,410 patterns (1 chain test, 1,361
random, 1,978 from SAT, 61 random two-pulse, 9 from SAT with two pulses).
Tester time counts 16 entry shifts, 689 cycles a pattern (longest chain and
capture, each unload overlapping the next load), one more for each two-pulse
pattern and the last unload: 1,469,033 cycles at 40 ns. The block's unloads
have 951,028 bits marked X of 27,168,119 strobes (3.5%), every one traced
to SRAM read data: 925,957 to read data unknown in one pulse, 14,223 to the
two-port macros in a second pulse and 10,848 to a one-port macro not
written through.

Replay
------

``make replay-block`` replays every pattern of the block on both final
netlists in the simulator without delays, serially through the 20 chains at
the tester's timing (``doc/integration.rst``), in six slices side by side,
each starting with its own load:

    REPLAY PASS 2131 patterns, 26217091 bits compared, 951028 bits masked

It took 110 s on six CPUs (628 s of simulation). With sign-off's delays
(SDF from sign-off's SPEF by OpenSTA, the block's file annotated at the top
with every partition below it, the kit's timing checks on), a pattern takes
about 20 s, so the timed replay covers a share of the set:

====================================== ======= ========= ============= ===========
Run                                    Corner  Patterns  Bits          Violations
                                                         compared      at capture
====================================== ======= ========= ============= ===========
own checks: the first 24 and the       slow    32        390,863       0
first 8 two-pulse                      fast    32        390,863       0
a run of its own on the 1.7 views:     slow    326       3,992,187     0
the first 256 and all 70 two-pulse     fast    326       3,992,187     0
====================================== ======= ========= ============= ===========

The run of its own took 1,026 s at slow and 946 s at fast on six CPUs
(6,011 and 5,535 s of simulation), about 18 s a pattern. The other 1,805
patterns were not replayed with delays. The timing checks of
3,588 SDF entries of the SRAM macros were not applied by the simulator
(``tools/README.rst``), so those macros' setup and hold went unchecked in
the timed runs.

Planted faults
--------------

The generator draws 100 detected faults at random (seed 1): 84 in the
partitions and 16 in the top's own cells, shift and clock-path faults
included. Each was planted alone in a copy of the netlists (an input pin
tied to the stuck value, or an output pin cut from its net and the net tied)
and replayed with up to eight of the patterns that the generator names for
it. Every one failed every named pattern:

    PLANT PASS 100 of 100 planted faults detected

A further 100 faults on the shift paths alone (seed 1), which the chain
test detects, failed the chain test's replay on the 1.7 views (``make
replay-planted-chain-block``). A first run of that sampler found SCE stuck
at 0 on ``u_pair1/g_channel[0].u_channel.g_tap[0].u_fir_multiply.product[0]``
passing: the flop's SCD and D share one net, so the fault is redundant. It
is now the planter's bad case (``make replay-planted-case``), and that
sampler draws no SCE pins.

The replay fails on a pattern file with one expected bit flipped (pattern 3,
chain 17, unload bit 100, ``make replay-flipped-case``), and on the small
case's file with one bit flipped (``make atpg-small-flipped-case``). The
coverage check fails on a fault file with a fault in no class (``make
atpg-coverage-case``).

Structure
---------

The whole block reads 98.24%, above the target, so no design change was
made. Its 11,728 undetected faults that count against test coverage are:

============================================== ======= ==============
Structure                                      Faults  Share of the
                                                       testable list
============================================== ======= ==============
the partitions' two-port SRAMs: blocked by a   9,172   1.38%
macro and possibly detected
the top's one-port SRAMs: the same             2,531   0.38%
aborted                                        25      0.004%
============================================== ======= ==============

A test-mode bypass of the two-port macros (read data taken from their
inputs), or observe points on their inputs, would recover most of the
first row. The TAP loses nothing to coverage, since it is held in reset and
its faults are tied, and the clock gates lose nothing, since their enables
are modelled. Tied faults (3.7% of the list) are left out of test coverage
and lower fault coverage: no pattern tests the asynchronous resets.

Review rows
-----------

- R6-1: the README's status now names the run that gave its figures, and
  the first clean run of 1.7 as the one in which two own checks failed.
- R6-2: flat timing, the fill bound at each grade, the hold-repair cells
  (a new check, ``make check-hold-cells``), the power ratios, spares and
  gated flops each fail below the README's bar, set once in
  ``scripts/checks.mk`` (``doc/checks.rst``). Each has a bad case just under
  its bar. IR is sign-off's own figure, which no own check measures.
- R6-3: the run records speak of commits, runs and checks.

Sign-off
--------

Commit 44bafc0 was cloned into a fresh folder beside the working checkout,
with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--record

It ran from 17:44 to 19:46 and gave::

    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dla_pair_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dla_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dla_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record

The 78 recorded figures were written again to ``runs/signoff.csv`` and
left it unchanged, so every 1.7 figure holds. The final netlists and chain
lists of both levels are byte for byte those of the 1.7 clean run, and the
extractions differ only in their date line. ``make -k own-checks`` passed
every check at both grades, with all 44 bad cases turned down, ``make
check-atpg`` among them; its pattern and fault files equal those of the
runs on the 1.7 views above. ``make handoff`` then passed in the same
tree and copied the block's set into ``build/handoff/dla_top/patterns/``.
With a copy of the netlists' hash file that names another netlist it
stopped, as it must::

    FAIL: the patterns were generated from other netlists than the ones signed off: run make check-atpg again

Release 1.8 is tag ``1.8`` on commit cb62fa9, which differs from 44bafc0 in
documents only. The tag was cloned into a fresh folder beside the working
checkout, with ``build/`` pointed at an empty folder, and the run was
``make signoff SIGNOFF_FLAGS=--release`` (19:12 to 20:54). All four
configurations gave SIGNOFF PASS (30, 30, 31 and 31 passed), with every
recorded figure equal (``record`` 21 of 21 at each partition configuration,
22 of 22 at each top). Its own checks passed at both grades with the same
44 bad cases turned down, and ``make check-atpg`` gave the same set,
coverage and replays (``REPLAY PASS 2131 patterns``, ``PLANT PASS 100 of
100``). ``make handoff`` then passed in that tree with the pattern set.

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of 44bafc0, beside
the clean run) passed in 15 minutes, with the small case through the model,
the generator and the replay, and the generator's bad inputs.

Not run
-------

- The timed replay of 1,805 of the block's 2,131 patterns, and the SRAM
  macros' timing checks that the simulator did not annotate.
- Transition, bridging and cell-internal faults, and an ATPG for the
  asynchronous resets.
- Any check of the SRAMs' write-through against anything but the kit's
  behavioural model.
- A top-level figure without the ideal boundary other than the block's
  split.
