Release 1.6
===========

Release 1.6 adds a 150 MHz speed grade. One layout of each level is signed
off at 133.33 MHz against the limits it had, and at 150 MHz against the
grade's own (``signoff/dla_pair_150.limits.toml``,
``signoff/dla_top_150.limits.toml``). It is a new base of both levels with
the function of release 1.5 (revision 2, ``ID`` 0x444C4102, ``IDCODE``
0x2DA10001). The RTL and the bench are unchanged. The figures come from the
clean ``make signoff SIGNOFF_FLAGS=--record`` of commit @@CLEAN in a fresh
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

@@FINAL
