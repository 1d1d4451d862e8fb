Release 1.6
===========

Release 1.6 adds a 150 MHz speed grade. One layout of each level is signed
off at 133.33 MHz against the limits it had, and at 150 MHz against the
grade's own (``signoff/dla_pair_150.limits.toml``,
``signoff/dla_top_150.limits.toml``). It is a new base of both levels with
the function of release 1.5 (revision 2, ``ID`` 0x444C4102, ``IDCODE``
0x2DA10001). The RTL and the bench are unchanged. The figures come from the
clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 6ffb65d in a fresh
checkout with an empty ``build/``, unless a line names another run.

Grades and configurations
-------------------------

``constraints/grade.sdc`` holds each grade's periods, uncertainties and
budgets, and ``DLA_GRADE`` picks one. The four configurations are
``signoff/dla_pair.toml``, ``signoff/dla_top.toml`` (133.33 MHz) and
``signoff/dla_pair_150.toml``, ``signoff/dla_top_150.toml`` (150 MHz), each
including its locked limits and the level's own settings
(``signoff/dla_pair.level.toml``, ``signoff/dla_top.level.toml``). Each mode
sets ``DLA_GRADE``. The top's ``levels`` check reads the partition's run of
the same grade (``report`` of its ``dla_pair`` macro). Sign-off takes the
bench's period from the design file's first clock, so the 150 MHz
configurations read ``design_150.json`` and ``designs/dla_pair_150.json``,
which ``scripts/grade_design.py`` writes from each level's own with the
grade's periods. Synthesis and layout run at 150 MHz (``FLOW_GRADE``).

Baseline at 150 MHz
-------------------

Before any change, release 1.5's layouts (its release run's build of
f8592ac) were timed with the 150 MHz configurations of c6c2925, ``signoff
run --only timing`` with an output folder of their own, in every mode at
slow, typical and fast:

======== ====== ========== ========== =========== ==========
Level    Grade  Setup slow Hold fast  Setup typ   Setup fast
======== ====== ========== ========== =========== ==========
dla_pair 133    +1.010     +0.064     +2.289      +2.548
dla_pair 150    +0.201     +0.064     +1.480      +1.739
dla_top  133    +0.554     +0.105
dla_top  150    -0.230     +0.105     +1.382      +1.633
======== ====== ========== ========== =========== ==========

func and bist gave the same figures, and shift kept +2.9 ns or more. At
150 MHz the top failed setup on two endpoints::

    FAIL  slack        70 of 72 items passed
      fail setup/func/slow_1p08V_125C: -0.22972 ns (at least 0),
        u_register_file.read_address[7]$_DFF_P_/Q to
        u_axi_slave.s_axi_rdata[10]$_DFFE_PN0P_/D; 2 of 7024 endpoints miss

``make setup-classes`` on the same views (flat, both netlists, slow, func)
gave the worst path of each class:

===================== ========== ========== ==================================================
Class                 133.33 MHz 150 MHz    Worst path
===================== ========== ========== ==================================================
crossings             +0.554     -0.230     ``u_register_file.read_address[7]`` to
                                            ``u_axi_slave.s_axi_rdata[10]`` (clk to axi_clk)
top internal          +0.872     +0.063     core reset synchronizer to
                                            ``u_core_access.response[8]``
lane buffer           +1.008     +0.199     ``u_lane_buffer.u_macro/B_DOUT[12]`` to
                                            ``u_fir_window.window_valid[0]``
FIR                   +1.010     +0.201     ``g_tap[2].u_fir_multiply.product[0]`` to
                                            ``u_fir_sum.sum[16]``
partition ports       +1.224     +0.415     ``u_core_config.cfg_frame_length[0]`` to a
                                            partition's ``frame_length[0]``
top macros            +1.241     +0.432     ``u_update_sequencer.state[2]`` to a coefficient
                                            macro's ``A_ADDR[7]``
ports                 +0.802     +0.451     ``u_output_stage.out_sample[34]`` (133.33 MHz),
                                            a partition's scan chain end to ``scan_out[3]``
                                            (150 MHz)
partition internal    +1.646     +0.837     ``u_lane_control.state[0]`` to ``release_due``
===================== ========== ========== ==================================================

The causes are in ``doc/floorplan.rst`` (Timing at 150 MHz). In short, the
crossing read path and the reset path into ``u_core_access`` had been sized
for 7.5 ns, the lane buffer reads keep 0.6 ns after the macro's 5.40 ns
clock to output, and the FIR sum was synthesized for 7.5 ns.

Runs of the fixes
-----------------

Each run below is a whole layout of both levels (about 3.5 minutes) and
``signoff run --only slack`` of the configurations named, in the working
build.

======== ==================================================== ============ ============ =========== ===========
Commit   Change                                               Pair 150     Top 150      Hold cells  Hold cells
                                                                                        top         pair
======== ==================================================== ============ ============ =========== ===========
9bcda11  synthesis and layout at 150 MHz, repair margin 0.5   +0.390       +0.366       790         330
8f491b3  partition hold budget 0.15 ns from top registers     +0.211       +0.267       1,157       190
ebaa6d0  delay cell at the core reset tree's root (the run
         before it stopped on RSZ-3017 in the routing stage)
b434253  no setup check from ``scan_en`` in the partition's   +0.393       +0.420       954         191
         layout
db0bf50  design repair 10% clear of capacitance limits at     (unchanged)  +0.252       891         191
         the top's routing stage
11f4c62  crossing hold cells leave 0.45 ns of setup slack     (unchanged)  +0.507       937         191
43efacd  the top's grid (VSS drop)                            (unchanged)  +0.317       819         191
======== ==================================================== ============ ============ =========== ===========

The run of 8f491b3 and ebaa6d0 was one layout. Its partition repair had
stopped on the ``scan_en`` paths into the clock gates (+0.07 ns) with 950
endpoints under its margin, which b434253 removed. A trial of the tree
builder's skew bound at 0.10 ns at the top (instead of 0.15 ns) gave 792
hold cells but +0.230 ns of setup at 150 MHz on the layout of 8f491b3, and
770 cells and +0.268 ns on that of b434253 (+0.420 ns with 0.15 ns), so the
bound stays. The fill bound at 150 MHz of db0bf50 was +0.106 ns, on the
slave's read data, which 11f4c62 raised to +0.369 ns.

Sign-off
--------

The clean run took 06:17 to 08:03 by the machine's clock, layout and the
four sign-off runs one after another (``SIGNOFF_JOBS=14``)::

    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN dla_pair_150 (not signed off): 25 passed; open: bench, coverage, mutants,
      gatesim; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dla_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN dla_top_150 (not signed off): 27 passed; open: bench, coverage, levels;
      not applicable: frozen, rebuilt, faults, record

The 150 MHz runs are open on the ``bist`` run of the bench alone (below);
their DRC, LVS, density, antenna, timing, power and IR checks pass. The
top's ``levels`` at 150 MHz is open because the partition's 150 MHz run is.
``make signoff`` then stopped in the own checks, on the missing
``flow/dla_top/release_1.6.sha256``, which 5d35b93 took from this run. The
own checks ran again on the same build at 5d35b93 and passed (``make -k -j4
own-checks CHECK_VIEWS=signoff``).

Worst paths
-----------

Sign-off's worst path of each level and grade, func (bist is the same):

============ ===== ======== ================================================ ===========================================
Level        Check Slack    Path                                             Largest delays
============ ===== ======== ================================================ ===========================================
dla_pair 133 setup +1.202   lane buffer ``B_DOUT[4]`` of channel 1 to        macro clock to output 5.429, channel gate
                            ``u_fir_window.window_sample[4]``                0.222, ``a21o_1`` 0.217
dla_pair 150 setup +0.393   the same                                         the same
dla_pair     hold  +0.068   ``u_mbist_engine.a_write`` to the lane buffer    clock to output 0.154, ``dlygate4sd2_1``
                            (fast, both grades)                              0.141
dla_top 133  setup +1.101   ``u_register_file.read_address[10]`` to          crossing hold cells 0.666 and 0.650,
                            ``u_axi_slave.s_axi_rdata[12]`` (clk to          ``dlygate4sd2_1`` 0.415
                            axi_clk)
dla_top 150  setup +0.317   the same                                         the same
dla_top      hold  +0.074   ``u_core_config.cfg_delay[77]`` to               clock buffer 0.174, clock to output 0.148
                            ``u_core_access.sum_register[77]`` (fast, both
                            grades)
============ ===== ======== ================================================ ===========================================

At 150 MHz the top's worst path still carries 1.3 ns of crossing hold delay
on the slave's read data pin, for the 0.55 ns hold allowance of the paths
into it that start on register-file flops. The worst path of each class,
flat across both levels (``make setup-classes`` on sign-off's views):

===================== ========== ========== =========== ==========
Class                 1.5 at 133 1.6 at 133 1.5 at 150  1.6 at 150
===================== ========== ========== =========== ==========
crossings             +0.554     +1.100     -0.230      +0.316
top internal          +0.872     +1.248     +0.063      +0.439
lane buffer           +1.008     +1.194     +0.199      +0.385
ports                 +0.802     +0.751     +0.451      +0.482
FIR                   +1.010     +1.445     +0.201      +0.636
partition ports       +1.224     +1.750     +0.415      +0.941
top macros            +1.241     +1.766     +0.432      +0.957
partition internal    +1.646     +2.137     +0.837      +1.328
===================== ========== ========== =========== ==========

Targets
-------

=========================================== =============== ===================== =====================
Target                                      Bar             133.33 MHz            150 MHz
=========================================== =============== ===================== =====================
Setup at sign-off, every mode, partition    1.5's / +0.20   +1.202 (1.5: +1.010)  +0.393
Setup at sign-off, every mode, top          1.5's / +0.20   +1.101 (1.5: +0.554)  +0.317
Hold at sign-off, partition and top         +0.05           +0.068, +0.074        +0.068, +0.074
Flat setup / hold, cells 0.1.3              0 / +0.05       +0.751 / +0.068       +0.316 / +0.068
Flat setup / hold, cells 0.1.4              0 / +0.05       +0.686 / **+0.044**   +0.178 / **+0.044**
Fill bound setup / hold, partition          +0.25 or +0.10  +1.061 / +0.065       +0.252 / +0.065
                                            / +0.05
Fill bound setup / hold, top                +0.25 or +0.10  +0.984 / +0.071       +0.200 / +0.071
                                            / +0.05
IR at peak, top (worse rail)                1.2%; 1.10% at  0.879%                0.989%
                                            150 MHz
IR at peak, partition                       0.4%            0.058%                0.065%
Idle / partial power                        15% / 40%       12.3% / 34.8%         12.3% / 34.8%
Gated flops                                 90%             95.3%                 95.3%
SRAM enables low when idle                  all             60 of 60              60 of 60
Hold-repair cells, top / partition          1,000 / 300     819 / 191             819 / 191
=========================================== =============== ===================== =====================

Every target but flat hold with the kit's later cells (0.1.4) is met. That
one misses by 6 ps at fast on the path of the top's worst hold above, where
the flow's cells (0.1.3), which build and sign off the layout, read
+0.068 ns flat and +0.074 ns at sign-off. No fix was tried in this release.
Scan flush (832 shifts, 20 chains), BIST through the TAP, the planted
faults, the spares (1.74% and 1.79%, farthest 140.0 um), the outlines,
density and the throughput of 8 samples a cycle are as in release 1.5. The
mutants of 1.5 are caught again at 133.33 MHz (partition 26 of 30 and 19 of
20, top 28 of 30 and 20 of 20), and the top's at 150 MHz as well.

Hold-repair cells
-----------------

``make hold-report`` on the final layout:

================================ ========= ========= ========= =========
Class                            Top 1.5   Top 1.6   Pair 1.5  Pair 1.6
================================ ========= ========= ========= =========
crossing                         207       249       0         0
general hold                     255       142       207       121
shift round                      237       295       0         0
ECO round                        37        63        11        24
link nets                        142       70        39        36
delay cells of other repair      0         0         15        10
total                            878       819       272       191
================================ ========= ========= ========= =========

The partition's general hold fell with its hold budget from top registers
(R4-2). At the top the crossing cells now leave 0.45 ns of setup slack
each, so an endpoint takes two shorter cells where one long one did at
133.33 MHz. The growth of the shift and ECO rounds was not traced.

Power grid and IR
-----------------

The cause of the VSS excess and the fix are in ``doc/floorplan.rst``
(Power grid). Sign-off's ``ir`` at peak, worst point of each rail:

========== ======== ============ ============ ========================
Grade      Level    VDD          VSS          Where (worse rail)
========== ======== ============ ============ ========================
133.33 MHz dla_top  0.846%       0.879%       ``u_pair1``, 10.5 mV
150 MHz    dla_top  0.952%       0.989%       ``u_pair1``, 11.9 mV
133.33 MHz dla_pair 0.058%       0.037%       0.695 mV
150 MHz    dla_pair 0.065%       0.042%       0.782 mV
========== ======== ============ ============ ========================

Release 1.5 read 0.906% and 1.124% at the top at 133.33 MHz, and 1.013% and
1.259% with the partitions at their 150 MHz power (``doc/floorplan.rst``).

Area and power
--------------

============================ ============ ============ ============ ============
Figure (sign-off)            Pair 1.5     Pair 1.6     Top 1.5      Top 1.6
============================ ============ ============ ============ ============
Cells synthesized            16,997       17,025       11,443       11,617
Standard-cell area (um2)     331,422      328,604      335,564      346,173
Wire length (mm)             793          868          2,179        2,293
Peak power at 133.33 MHz     33.58 mW     34.13 mW     154.91 mW    157.29 mW
Peak power at 150 MHz                     38.40 mW                  176.90 mW
============================ ============ ============ ============ ============

Figures that moved
------------------

Each within its limit:

- The top's cell area (+3.2%) and synthesized cells (+1.5%), and its peak
  power at 133.33 MHz (+1.5%): synthesis at 150 MHz and repair aimed at
  0.5 ns of slack there size up cells along the paths that were near the
  clock, and the top's routing stage keeps every net 10% clear of its
  capacitance limit.
- The wire length of both levels (+9% and +5%) and the partition's power
  (+1.6%): not traced beyond the same repair; the partition's cell area fell
  by 0.9% with its hold cells.
- The top's crossing, shift and ECO hold cells (above).
- Flat hold with the kit's 0.1.4 cells, +0.044 ns (+0.054 ns in 1.5), the
  missed target above.

Idle and partial power (12.3% and 34.8%) and both IR figures moved the
right way.


The bench at 150 MHz
--------------------

With ``+period_ns=6.666`` the ``bist`` run stops on the register file's
assertion (``rtl/register_file.sv``) in the bench's simulator, sign-off's
``bench`` and ``coverage``, the partition's ``mutants``, and the
partition's gate-level runs, where the top's register file is RTL::

    %Error: register_file.sv:133: Assertion failed in dla_tb.dut.u_register_file:
      register_file: axi_edge low on an AXI clock edge

The bench's ``select_test_clock`` drops ``test_mode`` after a falling edge
of ``tck`` and one of ``clk``. At 6.666 ns ``axi_clk`` is high at that
point (12,419.4 ns in the run), so the AXI test clock mux goes from ``tck``,
low, to ``axi_clk``, high, and the AXI side takes a rising edge that no
chip changing ``test_mode`` with its clocks stopped would give it. The
toggle behind ``axi_edge`` moves with it, and ``axi_edge`` is low on the
next AXI edge (12,428.8 ns). At 7.5 ns ``axi_clk`` is low at that point.
With one more wait in a copy of the bench outside the project (``if
(axi_clk) @(negedge clk);``), the run passed at 6.666 ns and at 7.5 ns. The
bench is locked, so the runs stand in ``signoff/pending`` and the 150 MHz
configurations end SIGNOFF OPEN. Every other run of the bench, and the
top's gate-level runs, pass at 150 MHz.

The metal-only path
-------------------

``flow/dla_top/release_1.6.v`` is release 1.6's top netlist, synthesized at
the 150 MHz grade, from which the top is laid out, and
``flow/dla_top/release_1.6.sha256`` holds the hashes of both levels' final
DEF and GDS from the clean run::

    5ceaaa77d70852ef3a32ce3eef3c4218451f24944ec338f3efbe8f821eccec42  dla_pair/6_eco.def
    9a0487b84e479929dbadefef5748a2fc3137b4b077d743c592e5eef3f72a5392  dla_pair/dla_pair.gds
    b048d6d6a2cd41cad772873665300836295522d9d3f432a806e33fb70512c172  dla_top/6_eco.def
    fc05d906588fc1a4e0e558e6b79065bc9161bd5ded0ea2ee74fce418956eece8  dla_top/dla_top_base.gds

``make dla_top-metal-eco-check`` checked the base against them, found an
empty patch of the current RTL onto the base (``registers added: none``,
2805 registers and every output equal over 81,920 patterns), ran the metal
ECO stage with it and passed the comparison (``PASS: only the patched nets
changed``), and failed the copy with the wiring of ``irq`` moved (``FAIL: 1
entries of SPECIALNETS differ``). The working build that carried the 150 MHz
work gave the same four files as the clean run (``runs/reproducibility.rst``).

Not run
-------

- Magic's DRC, and the stricter copy of the antenna deck.
- The bench's ``bist`` run at 150 MHz with the bench as it stands passes
  nowhere; it passed only in a copy outside the project.
- The hand-off's Liberty models were written with the 150 MHz SDC, the
  flow's grade. They were not compared with models written at 133.33 MHz.
  The hand-off holds the SDC of each mode at both grades.

Release run
-----------

From a fresh clone of tag 1.6 (65525bc) with an empty ``build/``, ``make
signoff SIGNOFF_FLAGS=--release`` (08:05 to 08:29 by the machine's clock)
rebuilt both levels and ran the partition at both grades::

    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dla_pair_150 (not signed off): 26 passed; failed: bench, coverage,
      mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

With ``--release`` nothing may be open, so the pending ``bist`` run and the
checks that stop on it fail the 150 MHz configurations, and ``make
signoff`` stopped there. In the same tree ``make signoff-top``
and ``make signoff-top-150`` then ran with ``--release`` (08:35 to 09:15), ``make -k
-j4 own-checks CHECK_VIEWS=signoff`` and ``make handoff`` (09:15 to 09:23)::

    SIGNOFF PASS dla_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL dla_top_150 (not signed off): 28 passed; failed: bench, coverage,
      levels; not applicable: frozen, rebuilt, faults

Every recorded figure was equal (``record`` 21 of 21 at the partition and
22 of 22 at the top, at both grades), the base check read ``OK`` for all
four files of ``flow/dla_top/release_1.6.sha256``, and the own checks and
the hand-off check passed. The 150 MHz runs failed on the bench's pending
items and the top's ``levels``, which needs the partition's 150 MHz run to
pass, and on nothing else: their DRC, LVS, timing, power, IR and record
checks passed.
