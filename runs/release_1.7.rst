Release 1.7
===========

Release 1.7 times scan capture as a mode of its own, signs off the 150 MHz
grade with the bench's clock select fixed, and keeps flat hold above
+0.05 ns with the kit's later cells. It is a new base of the top. The
partition's layout is that of release 1.6, bit for bit, and the RTL is
unchanged (revision 2, ``ID`` 0x444C4102, ``IDCODE`` 0x2DA10001). The
figures come from the clean ``make signoff SIGNOFF_FLAGS=--record`` of
commit 300d680 in a fresh checkout with an empty ``build/``, unless a line
names another run.

The bench's clock select
------------------------

``select_test_clock`` changed ``test_mode`` a tenth of a period after a
falling edge of ``tck`` and then one of ``clk``. At 6.666 ns ``axi_clk`` is
still high there, so the AXI test clock mux made an edge that no chip
changing ``test_mode`` with its clocks stopped would see, and the register
file's assertion failed the ``bist`` run. The task now waits for a later
falling edge of ``clk`` until ``clk``, ``axi_clk`` and ``tck`` are all low,
and a check in the bench fails any change of ``test_mode`` while one of the
three is high or in the same time step as one of their edges. The whole
change of ``tb/`` against tag 1.6::

    -  // Switches test_mode while clk and tck are both low, so the clock muxes make no short pulse.
    +  // TEST MODE CHECK
    +  // A change after time zero fails while clk, axi_clk or tck is high, and at an edge of any of them,
    +  // because the simulator may order the two either way.
    +  realtime clock_moved = -1.0;
    +  realtime test_mode_moved = -1.0;
    +
    +  always @(clk or axi_clk or tck) begin
    +    clock_moved = $realtime;
    +    if ($realtime > 0 && $realtime == test_mode_moved) begin
    +      fail($sformatf("test_mode changed to %b at an edge of clk, axi_clk or tck", test_mode));
    +      test_mode_moved = -1.0;
    +    end
    +  end
    +
    +  always @(test_mode)
    +    if ($realtime > 0) begin
    +      if (clk !== 1'b0 || axi_clk !== 1'b0 || tck !== 1'b0)
    +        fail($sformatf("test_mode changed to %b with clk %b, axi_clk %b and tck %b, not all low", test_mode,
    +                       clk, axi_clk, tck));
    +      else if ($realtime == clock_moved)
    +        fail($sformatf("test_mode changed to %b at an edge of clk, axi_clk or tck", test_mode));
    +      else
    +        test_mode_moved = $realtime;
    +    end
    +
    +  // Switches test_mode while clk, axi_clk and tck are all low, so the clock muxes make no short pulse.
       task automatic select_test_clock(input logic value);
         @(negedge tck);
         @(negedge clk);
         #(period_ns * 0.1);
    +    while (clk || axi_clk || tck) begin
    +      if (tck)
    +        @(negedge tck);
    +      @(negedge clk);
    +      #(period_ns * 0.1);
    +    end
         test_mode = value;
       endtask

``+test=bist`` in the simulator, with the task of 1.6 put back into a copy
of the bench (``tests/cases/select_test_clock_1_6.patch``) and with the
fixed bench:

=================== ========= ==== =============================================================
Bench               Period    Exit Result
=================== ========= ==== =============================================================
task of 1.6         6.666 ns  1    ``test_mode changed to 1 with clk 0, axi_clk 1 and tck 0,
                                   not all low`` at 9,619.7 ns and the same for 0 at 12,419.4 ns
task of 1.6         7.5 ns    0    BENCH PASS
fixed               7.5 ns    0    BENCH PASS, ``test_mode`` changes at 9,615.75 and
                                   12,420.75 ns as in 1.6
fixed               6.666 ns  0    BENCH PASS, one ``clk`` period later than in 1.6
=================== ========= ==== =============================================================

``make check-bench-clock-case`` applies the patch to a copy and passes only
when that run fails with the check's message. It runs in CI and among the
own checks. The edge branch of the check was seen to fail on copies that
change ``test_mode`` at a falling edge of ``clk``, which were not kept.
Every row of ``signoff/pending`` came from this run, and the file is now
empty.

Scan capture
------------

``constraints/dla_top.capture.sdc`` and ``constraints/dla_pair.capture.sdc``
set ``test_mode`` to 1 and put ``tck`` on every root, as shift does, and
hold the resets as in shift. Every port has the tester's 10 ns each way,
and ``scan_en`` is timed as data from the tester rather than held at 0
(10 ns at the top, 12.3 ns at the partition's pin, the chains' budget), so
that the turn from shift to capture and back is timed at every scan mux and
clock gate (``doc/constraints.rst``, Scan capture). The mode adds no
exception: its only false paths are the hold checks from the reset ports
that every mode has, and nothing inside ``tck`` is cut or given more
cycles. The four configurations run it with its own port entries and its
own reset ``[[crossing]]`` entries, and sign-off's ``crossings`` finds no
unlisted crossing in it (the reset synchronizers off the chains, as in
shift).

Sign-off found no capture miss. On release 1.6's layouts capture read
+0.068 ns of hold in the partition and +0.074 ns at the top, both on the
paths that also bound func. On the final layout at 133.33 MHz it reads as
below. Setup at 150 MHz is +2.928 ns in the partition and +5.349 ns at the
top, on the same paths.

=============== ===== ======== ============================================== ==========================================
Level           Check Slack    Path                                           Largest delays
=============== ===== ======== ============================================== ==========================================
dla_pair slow   setup +3.369   ``rst_n`` to the reset pin of the partition's  two buffers, 0.41 ns in all, and the
                               reset synchronizer, bounded by                 flop's recovery 0.23
                               ``set_max_delay`` 4.0 ns as in every mode
dla_pair fast   hold  +0.068   ``u_mbist_engine.a_write`` to the lane         clock to output 0.154,
                               buffer's ``A_BIST_WEN``, as in func            ``dlygate4sd2_1`` 0.141
dla_top slow    setup +6.183   ``rst_n`` to the reset pin of the core reset   six buffers from the port, 1.08 ns in
                               synchronizer, bounded by ``set_max_delay``     all, and the flop's recovery 0.24
                               7.5 ns as in every mode
dla_top fast    hold  +0.103   ``u_status_collector.gathered[29]`` to the     clock to output 0.141, capture clock
                               scan input of ``gathered[28]``, as in every    0.18 ns after the launch clock
                               mode
=============== ===== ======== ============================================== ==========================================

From sign-off's hold report of the top in capture at fast
(``timing/capture/fast_1p32V_m40C/hold.rpt``, clock buffers left out)::

    Startpoint: u_status_collector.gathered[29]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by tck)
    Endpoint: u_status_collector.gathered[28]$_DFF_PN0_
         1   23.2871    0.0425    0.0779    0.2907 ^ u_clock_control.u_core_mux.u_cell/X (sg13g2_mux2_2)
                        0.0354    0.0008    1.4645 ^ u_status_collector.gathered[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         2   10.6310    0.0344    0.1408    1.6053 v u_status_collector.gathered[29]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
                        0.0264    0.0008    1.6471 ^ u_status_collector.gathered[28]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.6971   clock uncertainty
                                 -0.0991    1.5980   clock reconvergence pessimism
                                 -0.0947    1.5033   library hold time
                                            0.1026   slack (MET)

The worst register-to-register setup in capture is far from these bounds:
``scan_en`` into the scan enables of the FIR multipliers in the partition
(+17.68 ns at slow), and ``tdi`` into ``u_tap.dr_shift[9]`` at the top
(+11.73 ns, from the tester's falling edge). The paths that cross in func
read, at fast:

=================================================== ========== ==================================================
Paths inside ``tck`` in capture                      Worst hold Endpoint
=================================================== ========== ==================================================
slave to register file (AXI to core in func)        +0.110     ``u_register_file.write_request``
register file to the coefficient macros             +0.122     ``A_DIN[5]`` of coefficient macro 1
core to TAP (done, refused, fail flags)             +0.125     ``u_tap.dr_shift[7]``
register file and core to the slave                 +0.234     ``u_axi_slave.s_axi_rdata[18]`` (scan input)
``scan_en`` to scan enables                         +0.182     ``u_calibration...mismatch[2]``
TAP to core (run request)                           +20.09     ``u_mbist_controller.u_request_sync.stage_1``
=================================================== ========== ==================================================

The TAP's registers that feed the core take the falling edge of ``tck``,
so the run request reaches the synchronizer half a period after launch.
Paths between ``clk`` and ``axi_clk`` carry 0.55 ns of hold uncertainty in
func and 0.05 ns in capture, on the same trees, so the repairs of func
cover them. The flow does not repair capture on its own. Flat timing of
the first clean run (commit e3e7db6) read +0.027 ns of capture hold at
fast with the kit's cells 0.1.4, from ``scan_en`` into the scan enables of
``u_calibration.u_buffer.g_macro[1].u_mbist.mismatch[3]`` and its
neighbours, whose clock arrives 0.28 ns after the mean of both levels'
flops that flat timing counts the budget from (sign-off: +0.139 ns). The
top's ECO now repairs ``scan_en`` with the other core inputs, 0.1 ns past
its budget, which took 5 delay cells, and flat capture hold with 0.1.4
reads +0.060 (fast, bound by the partitions' BIST write as in func) and +0.154 (slow) ns. The hand-off
holds each level's ``capture`` SDC at both grades, and
``doc/integration.rst`` (Test) says what capture times. No capture path
has to be masked on the tester for timing.

Flat hold with the 0.1.4 cells
------------------------------

Release 1.6 read +0.044 ns of flat hold with the kit's cells 0.1.4, at
fast, on ``u_core_config.cfg_delay[77]`` to
``u_core_access.sum_register[77]``, where the flow's cells (0.1.3) read
+0.068 ns. The path is inside ``clk``. It starts on an ungated core flop and
ends behind the core root gate, and the two branches share only 0.31 ns of
tree, with about 1.0 ns below that on the launch side and 1.25 ns on the
capture side. The 0.1.4 cells have the same delay tables as 0.1.3 but give
every input pin a capacitance range about 7% below and 12% above its
nominal value, and the timer loads early arrivals with the low end and late
ones with the high end. A copy of 0.1.4 with the ranges set to the nominal
value gives 0.1.3's slack exactly. On this path the loss is 30 ps: 7.1 ps
on the launch branch, 15.8 ps on the capture branch, 6.8 ps in the data
cells and 0.5 ps of hold time. Paths from ungated to gated core flops lose
29 to 41 ps (median 35 ps), other paths inside one clock about 7 ps.

The ECO's repair had seen the path at +0.10 ns at fast in both rounds, its
margin, and sign-off's extraction took another 27.5 ps. A single-corner
flat session reads the same value, so the several-corner trap of the
partition views is not the cause here.

The ECO stage now keeps 0.13 ns of hold on every path from an ungated to a
gated core flop, 0.1 ns and the class's median loss, with delay cells on
the endpoint's own pin after the last general repair
(``flow/dla_top/eco.tcl``, ``UNGATED TO GATED HOLD``)::

    ungated to gated hold: 78 delay cells, 0 endpoints without setup room

A first trial repaired with the 0.1.4 fast Liberty loaded as a fourth
corner of the ECO. It met the flat target but gave 1,057 hold cells at the
top, over the 1,000 limit, and took setup at 150 MHz to +0.259 ns, so it
was dropped.

Flat timing with sign-off's views, worst of every mode, ns:

========= ========== ========================== ==========================
Grade     Cells      Setup slow, 1.6 / 1.7      Hold fast, 1.6 / 1.7
========= ========== ========================== ==========================
133.33    0.1.3      +0.751 / +0.751         +0.068 / +0.068
133.33    0.1.4      +0.686 / +0.686         +0.044 / +0.060
150       0.1.3      +0.316 / +0.313         +0.068 / +0.068
150       0.1.4      +0.178 / +0.176         +0.044 / +0.060
========= ========== ========================== ==========================

Every session of every mode, capture included, meets setup and holds at
least +0.060 ns. The worst flat hold with 0.1.4 is now the partitions' BIST
write into their lane buffers (+0.060 ns, +0.068 ns with 0.1.3), which
neither fix touches. The path of 1.6 carries one delay cell (41 ps at
fast) and reads +0.114 ns at sign-off (+0.074 ns in 1.6). The flat reports
list only each session's worst paths, so its flat figure with 0.1.4 is not
in them.

Moves of release 1.6
--------------------

Release 1.6 left three moves untraced: the top's shift-round hold cells
(237 to 295), its ECO-round cells (37 to 63) and the partition's wire
length (793 to 868 mm). They were traced on the layouts of releases 1.5 and
1.6, following each hold string of the final netlist to its endpoint, and
laid out the partition once more to confirm the wire length's cause.

================================================= ======= ======= ======= ======= ======= =======
Hold cells by endpoint class                      1.5     1.5     1.5     1.6     1.6     1.6
                                                  general shift   ECO     general shift   ECO
================================================= ======= ======= ======= ======= ======= =======
AXI input ports to slave flops                    64      117     30      47      66      63
register file to core flops                       110     0       0       0       66      0
slave to register file                            0       59      0       0       60      0
slave and register file to AXI outputs            0       44      0       0       60      0
TAP and memory BIST                               8       3       0       10      17      0
other core and scan                               73      14      7       85      26      0
total                                             255     237     37      142     295     63
================================================= ======= ======= ======= ======= ======= =======

- Shift round. The round inserted about as many cells as in 1.5 (365
  against 349 with the link nets). 66 of them now serve paths from the
  register file into core flops, which the routing stage had repaired with
  110 cells in 1.5. The routing stage repairs on global routes, and in 1.6
  these put the register file's clock 0.18 ns later at fast than extraction
  does (``u_calibration.held_scale[9]`` reads +0.258 ns on global routes
  and +0.012 ns at the start of the ECO). The error sits on two trunk nets
  of the 1.6 tree, a 1.54 mm net to the register file's gate that global
  routing puts on Metal3 and Metal4 and detailed routing on Metal5 (0.304
  against 0.214 pF at fast), and a 2.3 mm core trunk (0.225 against
  0.395 pF).
- ECO round. Every one of its 63 cells delays an AXI input into a slave
  flop, and those inputs take fewer cells than in 1.5 (176 against 211).
  The extracted core tree came out 0.40 ns later at slow than its estimate,
  so at the start of the ECO the AXI input flops sat 0.082 ns ahead of the
  mean ``tck`` arrival at fast (1.5: 0.038 ns). The shift round, which
  counts the inputs from that mean, had less to do (4.22 against 6.84 ns of
  summed shortfall), and the functional round did the rest.
- Partition wire length. About two thirds come from b434253, which took
  ``scan_en`` out of the partition's setup timing in the flow SDC so that
  the repair would not stop on it. The timing-driven placement reads the
  same SDC and then weights its nets by the FIR and lane buffer paths
  alone, and the window registers move towards the multipliers. The rest
  (793 to 817 mm) came with the 150 MHz layout itself. Cell count and
  density do not explain it: 19,837 placed cells against 20,251, 57.2%
  against 57.6% utilization. The wire-only placement is 0.8% longer, and
  the timing-driven placement 660,406 against 736,771 um.

No 1.6 setting acts on either round of the top. The same paths get about
the same delay at another step, the total fell from 878 to 819, and the
split between the rounds moves with every tree (the grid change alone on the
1.5 base gave 328 and 2), so the flow has no change for it. For the partition,
timing ``scan_en`` in placement alone gave 823 mm, +0.449 ns of setup at
150 MHz (+0.393) and 34.21 mW (34.13 mW), but 392 more cells and 12 ps less
hold (+0.056 ns), and it would need a new partition layout. That layout was not
taken, and the partition keeps 1.6's layout.

Sign-off
--------

The first clean run, of commit e3e7db6 (10:55 to 12:32 by the machine's
clock), gave SIGNOFF PASS for all four configurations, and its own checks
found the flat capture hold above (they pass on negative slack alone) and
the fill check's bad case failing for another reason, since its report had
no capture figures. Commit 300d680 took both fixes, and its clean run
(12:38 to 14:10, layout and the four sign-off runs one after another,
``SIGNOFF_JOBS=14``) gave::

    SIGNOFF PASS dla_pair: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dla_pair_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dla_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dla_top_150: 30 passed; not applicable: frozen, rebuilt, faults, record

DRC took 645 to 648 in the partition and 1,371 to 1,394 at the top s (main and extra rules, density, antenna deck) and LVS
209 to 337 s, with no marker. Every own check passed at both grades and turned
down its bad input. ``signoff/pending`` is empty.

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
dla_top 133  setup +1.098   ``u_register_file.read_address[10]`` to          crossing hold cells on the slave's read
                            ``u_axi_slave.s_axi_rdata[12]`` (clk to          data pin, as in 1.6
                            axi_clk)
dla_top 150  setup +0.314   the same                                         the same
dla_top      hold  +0.103   ``u_status_collector.gathered[29]`` to the scan  clock to output 0.141, capture clock
                            input of ``gathered[28]`` (fast, both grades,    0.18 ns after the launch clock
                            every mode)
============ ===== ======== ================================================ ===========================================

The partition is release 1.6's, so its paths are too.

Targets
-------

=========================================== =============== ===================== =====================
Target                                      Bar             133.33 MHz            150 MHz
=========================================== =============== ===================== =====================
Setup at sign-off, every mode, partition    1.6's less 0.05 +1.202 (1.6: +1.202)  +0.393 (+0.393)
Setup at sign-off, every mode, top          1.6's less 0.05 +1.098 (1.6: +1.101)  +0.314 (+0.317)
Hold at sign-off, every mode, both levels   +0.05           +0.068, +0.103        +0.068, +0.103
Capture setup at slow, partition and top    no negative     +3.369, +6.183        +2.928, +5.349
Capture hold at slow and fast               +0.05           +0.068, +0.103        +0.068, +0.103
Flat setup / hold, cells 0.1.3              0 / +0.05       +0.751 / +0.068       +0.313 / +0.068
Flat setup / hold, cells 0.1.4              0 / +0.05       +0.686 / +0.060       +0.176 / +0.060
Fill bound setup / hold, partition          +0.25 or +0.10  +1.061 / +0.065            +0.252 / +0.065
                                            / +0.05
Fill bound setup / hold, top                +0.25 or +0.10  +0.982 / +0.099            +0.198 / +0.099
                                            / +0.05
IR at peak, top (worse rail)                1.2%; 1.10% at  0.879%                0.989%
                                            150 MHz
IR at peak, partition                       0.4%            0.058%                0.065%
Idle / partial power                        15% / 40%       12.3% / 34.8%             12.3% / 34.8%
Gated flops                                 90%             95.3%               95.3%
SRAM enables low when idle                  all             60 of 60                60 of 60
Hold-repair cells, top / partition          1,000 / 300     902 / 191           902 / 191
=========================================== =============== ===================== =====================

Every target is met at both grades. Scan flush (832 shifts, 20 chains),
BIST through the TAP, the planted faults, the spares (1.74% and 1.78%,
farthest 140.0 um), the outlines, density and the throughput of 8 samples a
cycle are as in release 1.6. The mutants are caught at both grades, the
partition's now at 150 MHz as well (26 of 30 and 19 of 20; top 28 of 30 and
20 of 20).

Hold-repair cells
-----------------

``make hold-report`` on the final layout:

================================ ========= ========= ========= =========
Class                            Top 1.6   Top 1.7   Pair 1.6  Pair 1.7
================================ ========= ========= ========= =========
crossing                         249       249       0         0
general hold                     142       142       121       121
shift round                      295       295       0         0
ECO round                        63        146       24        24
link nets                        70        70        36        36
delay cells of other repair      0         0         10        10
total                            819       902       191       191
================================ ========= ========= ========= =========

The 83 new cells at the top are the ECO's: 78 on the paths from ungated to
gated core flops and 5 on ``scan_en``. Every other cell of both levels is
as in 1.6.

Power grid and IR
-----------------

The grid is that of release 1.6. Sign-off's ``ir`` at peak, worst point of
each rail:

========== ======== ============ ============ ========================
Grade      Level    VDD          VSS          Where (worse rail)
========== ======== ============ ============ ========================
133.33 MHz dla_top  0.846%       0.879%       ``u_pair1``, 10.5 mV
150 MHz    dla_top  0.952%       0.989%       ``u_pair1``, 11.9 mV
133.33 MHz dla_pair 0.058%       0.037%       0.695 mV
150 MHz    dla_pair 0.065%       0.042%       0.782 mV
========== ======== ============ ============ ========================

Area and power
--------------

============================ ============ ============ ============ ============
Figure (sign-off)            Pair 1.6     Pair 1.7     Top 1.6      Top 1.7
============================ ============ ============ ============ ============
Cells synthesized            17,025       17,025       11,617       11,617
Placed cells                 19,837       19,837       19,648       19,731
Standard-cell area (um2)     328,604      328,604      346,173      346,790
Wire length (mm)             868          868          2,293        2,294
Peak power at 133.33 MHz     34.13 mW     34.13 mW     157.29 mW    157.29 mW
Peak power at 150 MHz        38.40 mW     38.40 mW     176.90 mW    176.90 mW
============================ ============ ============ ============ ============

Figures that moved
------------------

- The top's cell area (+617 um2, 0.2%) and placed cells: 83 delay cells
  in the ECO, 78 for the paths from ungated to gated flops and 5 for
  ``scan_en``.
- The top's setup at 133.33 MHz, +1.101 to +1.098 ns, and at 150 MHz,
  +0.317 to +0.314 ns, on the same crossing read path, which carries none
  of the new cells. The ECO's placement and routing around them moved the
  path's wires. It was not traced further.
- The top's hold, +0.074 to +0.103 ns, and its ECO-round hold cells (above).

Everything else, the partition included, is as in release 1.6.

The metal-only path
-------------------

``flow/dla_top/release_1.7.v`` is release 1.7's top netlist, which
synthesis of the RTL gives (the netlist of 1.6 with its first line), and
``flow/dla_top/release_1.7.sha256`` holds the hashes of both levels' final
DEF and GDS, taken from the working build of 300d680 and checked by the
clean run's ``build/pnr/base.ok``::

    5ceaaa77d70852ef3a32ce3eef3c4218451f24944ec338f3efbe8f821eccec42  dla_pair/6_eco.def
    9a0487b84e479929dbadefef5748a2fc3137b4b077d743c592e5eef3f72a5392  dla_pair/dla_pair.gds
    a3964912771d8d591633b7f35e32f721cd680ae03321d703419bac123de2f1c1  dla_top/6_eco.def
    b7ba67c57667b66c204b83e77834ccc24305a0199e2036641655121378a834ef  dla_top/dla_top_base.gds

``make dla_top-metal-eco-check`` checked the base against them, found an
empty patch of the current RTL onto the base, ran the metal ECO stage with
it and passed the comparison, and failed the copy with the wiring of
``irq`` moved (``FAIL: 1 entries of SPECIALNETS differ``).

Not run
-------

- Magic's DRC, and the stricter copy of the antenna deck.
- The partition's placement with ``scan_en`` timed was laid out once, for
  the trace above, and not signed off in full.
- ATPG. Capture is timed, but no pattern set was generated or simulated.

Release run
-----------

From a fresh clone of tag 1.7 (f55cd07) with an empty ``build/``, ``make
signoff SIGNOFF_FLAGS=--release`` (13:52 to 15:21 by the machine's clock)
rebuilt both levels, checked the base hashes and ran the four
configurations::

    SIGNOFF PASS dla_pair: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dla_pair_150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dla_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dla_top_150: 31 passed; not applicable: frozen, rebuilt, faults

Every recorded figure was equal (``record`` 21 of 21 in the partition and
22 of 22 at the top, at both grades). The base check read ``OK`` for all four
files of ``flow/dla_top/release_1.7.sha256``, the patch of the RTL onto the
base was empty, every own check passed at both grades and turned down its
bad input, and ``make handoff`` passed with the ``capture`` SDCs of both levels
at both grades (15:25, ``HANDOFF CHECK PASS`` for ``dla_pair`` and
``dla_top``).

CI (``.ci/run`` with an empty ``HOME`` in a fresh clone of b400285, beside
the release run) passed in 18 minutes, with the capture mode in each
configuration's early sign-off and the bench's clock select case.
