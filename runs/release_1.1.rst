Release 1.1
===========

Release 1.0 timed the paths between ``clk`` and ``axi_clk`` with no skew
between the two pins. The chip's divider drives ``axi_clk`` and its clock
tree drives ``clk``, so the two pins can see a matching pair of edges up to
0.5 ns apart, differently at each corner. The SDC takes that allowance
(0.5 ns either way, for setup and hold, on top of the capturing clock's own
uncertainty) and timed the released layout of tag 1.0 flat with it, on
sign-off's extraction:

============================== ====================== ======================
Release 1.0 layout, func       Cells 0.1.3 (flow)     Cells 0.1.4 (kit)
============================== ====================== ======================
setup, slow                    -0.265 ns              -0.509 ns
hold, fast                     -0.249 ns              -0.287 ns
============================== ====================== ======================

The worst setup path ran from ``u_register_file.delay_register[3][0]``
(``axi_clk``) through the ADD_CORRECTIONS carry chain into
``u_core_access.sum_register[43]`` (``clk``). A hold delay cell of 0.79 ns
sat on the ``DELAY`` register's own net, ahead of the chain, where the
general hold repair had put it for a short branch of the same register.
At fast, 289 endpoints from ``axi_clk`` into ``clk`` and 124 the other way
missed hold, the worst from ``u_status_collector.core_status[9]`` into
``u_axi_slave.s_axi_rdata[9]``. The top's core reset reached its flops
through about 30 buffers in series, 4.05 to 9.95 ns at slow, for +0.458 ns
of recovery slack.

Fix
---

- SDC: inter-clock uncertainty of 0.725 / 0.55 ns (setup / hold) into
  ``clk`` and 0.95 / 0.55 ns into ``axi_clk`` in ``dla_top.clocks.sdc``,
  which func and bist read (commit 3187c7b).
- RTL, after the freeze: ``u_core_config`` keeps a ``clk`` copy of the eight
  ``DELAY`` registers, and the adders read the copy (commit ad66326). Review
  row R3-3.
- Flow: each failing crossing endpoint gets its hold delay on its own pin
  before the general repair, the AXI clock is balanced against the core
  clock at slow and fast at three stages, and both synchronized resets of the
  top are buffer trees built from their sinks (commits e1e2c2b and b43ab84,
  ``doc/floorplan.rst``).
- Checks and hand-off: flat timing at both cell library revisions, and the
  hand-off takes the sign-off run's netlist and extraction (commit 496d55a).

Runs
----

Each commit was cloned into a fresh folder beside the working checkout,
with ``build/`` pointed at an empty folder, and the run was::

    make signoff SIGNOFF_FLAGS=--record

The run of commit 496d55a passed at both levels with every own check, but
its worst setup path, from ``u_core_access.acknowledge`` into the register
file's bank registers (+0.498 ns), still carried a 0.69 ns delay cell on the
write-back enable. The crossing repair had left that one endpoint to the
general repair, for want of 1.0 ns of setup slack. Commit b43ab84 gives such
endpoints a shorter delay cell on their own pin, and its run is the one that
signs off release 1.1. It took 32 minutes of wall time on four threads a
tool::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 483 s
    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 711 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS dla_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` wrote ``runs/signoff.csv`` instead of comparing it. Every own
check passed and each of the eleven bad inputs was turned down::

    PASS: 11961 of 12595 flops behind clock gates (95.0%, least 90%)
    PASS: idle 12.6%, partial 35.0% of full load
    SCAN PASS: 20 chains flushed with 815 shifts
    XPROP PASS: no control output unknown in 520 cycles after reset
    BIST PASS: March C- clean on all twelve macros
    PASS: setup and hold met across the hierarchy in 18 sessions
    PASS: every TopMetal2 line wider than 5 um keeps 5 um from neighbours that run beside it for over 50 um
    PASS: 60 of 60 enable pins of 12 macros low from 8745 to 16995 ns
    PASS: none of 154 AXI-reset flops reaches a clk flop, a partition input or a clk clock-gate pin, other than through a listed synchronizer

``make handoff`` then passed in the same checkout::

    HANDOFF CHECK PASS: dla_pair, 3 corners, every driver annotated
    HANDOFF CHECK PASS: dla_top, 3 corners, every driver annotated
    handoff_pin_renamed: the check turns its bad input down, as it must
    handoff_net_dropped: the check turns its bad input down, as it must

Worst paths of the top
----------------------

Sign-off's worst path of each kind, func mode, before (release 1.0 as
signed off, without the allowance) and after:

- Setup, slow: +0.223 ns from ``u_register_file.delay_register[3][0]`` to
  ``u_core_access.sum_register[43]`` before, +0.547 ns from
  ``u_core_access.acknowledge`` to ``u_axi_slave.s_axi_rdata[29]`` after.
- Hold, fast: +0.079 ns inside the AXI reset synchronizer before, +0.069 ns
  inside the core reset synchronizer after.
- Recovery, slow: +0.458 ns from the core reset to a capture macro's BIST
  register, through 30 buffers in series, before; +5.044 ns to a capture
  buffer host register, through the built tree, after.
- Removal, fast: +0.264 ns from the AXI reset to
  ``u_axi_slave.write_data[23]`` before, +0.247 ns from the core reset to a
  coefficient macro's BIST address register after.

The worst setup path of 1.1 crosses from ``clk`` to ``axi_clk`` with 0.95 ns
of uncertainty. Its two delay cells, 1.3 ns at slow, stand on the endpoint's
own pin. The only other repair cell on its way is a 0.14 ns buffer that the
general hold repair put after the launching register. Its slowest stage is
an ``sg13g2_a22oi_1`` (1.07 ns) behind a ``sg13g2_nor2_2`` that drives 0.11 pF
of the write-back select at a 0.71 ns slew, within the limits that repair
works to.

Flat timing of the final views, with the partitions linked in and sign-off's
extraction of each level (``make check-flat-timing``), every mode at three
corners:

====== ======== ======================= =======================
Mode   Corner   Cells 0.1.3 (flow),     Cells 0.1.4 (kit),
                setup / hold            setup / hold
====== ======== ======================= =======================
func   slow     +0.484 / +0.205 ns      +0.405 / +0.181 ns
func   typ      +1.360 / +0.123 ns      +1.310 / +0.113 ns
func   fast     +1.761 / +0.057 ns      +1.742 / +0.051 ns
shift  slow     +7.018 / +0.205 ns      +7.008 / +0.181 ns
shift  typ      +7.216 / +0.123 ns      +7.208 / +0.113 ns
shift  fast     +7.319 / +0.058 ns      +7.314 / +0.051 ns
bist   slow     +0.484 / +0.205 ns      +0.405 / +0.181 ns
bist   typ      +1.360 / +0.123 ns      +1.310 / +0.113 ns
bist   fast     +1.761 / +0.057 ns      +1.742 / +0.051 ns
====== ======== ======================= =======================

Flat, the worst setup path at slow is a partition's scan output into
``scan_out[7]`` (+0.484 ns) with the flow's cells, and the crossing from
``u_core_access.acknowledge`` into ``u_register_file.bank_data[2][30]``
(+0.405 ns) with the kit's. The crossings alone read, at the flow's cells:

============================ ================= =================
Direction                    Setup, slow       Hold, fast
============================ ================= =================
``axi_clk`` to ``clk``       +0.696 ns         +0.218 ns
``clk`` to ``axi_clk``       +0.557 ns         +0.209 ns
============================ ================= =================

Clock balance and resets
------------------------

The mean clock arrival at the top's own flops, macros and clock gates
aside, from the flat sessions (run at commit 4d0a991 on this build, and
again in the release run below, with the same figures):

======== ============ ============== ============
Corner   ``clk``      ``axi_clk``    Difference
======== ============ ============== ============
slow     3.375 ns     3.344 ns       -0.031 ns
fast     1.364 ns     1.403 ns       +0.039 ns
======== ============ ============== ============

The flow's own extraction reads -0.070 and +0.025 ns (``6_eco.clocks.rpt``).
The reset trees, from ``6_eco.resets.rpt`` on the flow's extraction:

======== ======== ======= ============================= ============ ============
Reset    Loads    Stages  Reset pins after the output,  Recovery     Removal
                          slow / fast                   (slow)       (fast)
======== ======== ======= ============================= ============ ============
core     1,776    6       0.28-1.43 / 0.12-0.72 ns      +4.952 ns    +0.256 ns
AXI      188      4       0.09-0.76 / 0.03-0.32 ns      +13.137 ns   +0.310 ns
======== ======== ======= ============================= ============ ============

Four levels of the core tree and three of the AXI tree are built. Repair
buffered nets that also reach logic, which adds two stages to the core tree
and one to the AXI tree.

Figures that moved
------------------

================================= ================== ================== =====================================
Figure                            1.0 (29d9b37)      1.1 (b43ab84)      Cause
================================= ================== ================== =====================================
``dla_top`` setup / hold          +0.223 / +0.079 ns +0.547 / +0.069 ns allowance, ``DELAY`` copy, endpoint
                                                                        hold
``dla_top`` cell area             320,603 um2        351,270 um2        1,347 crossing delay cells (16.3 um2
                                                                        each), 88 copy flops, reset trees
``dla_top`` wire length           2,191,000 um       2,128,000 um
``dla_top`` synthesized cells     11,001             11,034             ``DELAY`` copy
Flops behind clock gates          95.6% of 12,507    95.0% of 12,595    the copy runs on the ungated root
                                                                        clock, as the other core copies
Idle / partial power              12.4% / 35.0%      12.6% / 35.0%      the copy is clocked when idle
Power (sustained)                 154.4 mW           154.9 mW
Scan shifts for a flush           793                815                the 88 copy flops on the top chains
================================= ================== ================== =====================================

Die areas, IR drop (0.91% VDD and 1.13% VSS at the top, 0.049% in the
partition), mutants (top 28 of 30 and 20 of 20, partition 26 and 19),
throughput and latencies are unchanged. The partition's layout is the same
as in release 1.0, figure for figure.

Hand-off parasitics
-------------------

The hand-off SPEF files are now sign-off's extraction, with the netlist it
exported, and the hand-off check times that netlist with each of them. On
the layout of release 1.0 the flow's own extraction, which 1.0 handed off,
read the top's five worst setup paths 0.05 to 0.08 ns worse than
sign-off's, and hold within 0.01 ns.

Release run
-----------

Release 1.1 is tag ``1.1`` on commit 7e3a038, which differs from b43ab84
only in the flat timing's clock means and in documents. The tag was cloned
into a fresh folder beside the working checkout, with ``build/`` pointed at an
empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release
    make handoff

The first took 30 minutes, the second under a minute::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dla_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` found every figure of ``runs/signoff.csv`` again (top setup
+0.547 ns, hold +0.069 ns, cell area 351,270 um2, power 154.93 mW). The own
checks gave the same lines and flat timing table as the clean run, each of
the eleven bad inputs was turned down, and the hand-off check passed with its
two cases. The clock means in the table above are those of this run's flat
timing sessions. The hand-off SDC of both modes with both clocks holds the
eight inter-clock uncertainty lines of each direction, as ``write_sdc``
expands them by edge.

Not run
-------

The kit's extra DRC rules and density rules, metal fill and the stricter
antenna deck were not run. Glitch power is left out, since activity comes
from simulations without cell delays.
