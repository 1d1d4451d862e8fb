Own checks
==========

Kerguelen-DLA is signed off level by level by the sign-off command, which
times each level on its own, runs the testbench on the netlists and checks
the layout. A few targets of the specification lie outside what it measures:
the share of gated flops, the power of the idle and partial workloads against
full load, the scan chains, the outputs after reset in four-state simulation,
memory BIST with a planted fault, timing across the hierarchy, TopMetal2
spacing (TM2.bR), the SRAM enables in the idle workload, the AXI reset
structure, the core reset of the flops read in an AXI answer, the hold-repair
cells of each level and, where the constraints ask for it, clock-path slew.
We check these ourselves on the final layout of both levels.

``scripts/checks.mk`` has one target for each check and one for its bad
input. ``make own-checks`` runs all of them, and ``make -k own-checks`` goes on
past a failing check so that every figure is printed.

Each limit that a check holds a README target to is set once, in the
``LIMITS`` section of ``scripts/checks.mk``, and passed to the check's script.
A figure fails when it lies beyond its limit by any amount, so a hold slack of
+0.049 ns fails against +0.05 ns.

The layout is signed off at two speed grades (``doc/constraints.rst``), so
the checks that depend on the clock run at both: flat timing and the power
ratios once a grade, each session with its ``DLA_GRADE`` and the power
workloads at the grade's period (``CHECK_GRADES``, ``CHECK_PERIOD_NS_*``),
the SRAM enables on each grade's idle run, and timing with fill through each
of the four sign-off configurations, whose modes give the grade. Their files
lie in a folder a grade (``build/checks/timing/150/`` and so on).

Inputs
------

Every check reads the final views that the layout flow leaves for each level.
Their names are set once per level in ``scripts/checks.mk``.

============================ ======================================= ==============================
Variable                     Default                                 Content
============================ ======================================= ==============================
``FINAL_dla_pair``           ``build/pnr/dla_pair/6_eco``            netlist (``.v``) and
                                                                     parasitics (``.spef``)
``FINAL_dla_top``            ``build/pnr/dla_top/6_eco``             the same for the top
``FINAL_CHAINS_<level>``     ``build/pnr/<level>/scan_chains.txt``   chains as stitched
``FINAL_GDS_dla_top``        ``build/pnr/dla_top/dla_top.gds``       merged GDS of the top
============================ ======================================= ==============================

The flow writes one extraction per level, and it stands for every corner.
Once a whole sign-off run has extracted each corner, ``CHECK_VIEWS=signoff``
reads the netlist and the per-corner parasitics from its out folders instead.

The checks never name a layout file as a make prerequisite, because make
would then rebuild the layout from a check. Each check runs afresh, and
``check-final-views`` stops it first when a file is missing. Simulations and
router sessions are pinned to ``CHECK_CPUS`` (8 to 11 by default), with four
threads each.

Every check that reads Liberty takes the standard cells from the flow
platform's copy, which the flow and sign-off read, and the SRAMs from the
kit. The kit's own copy of the standard cells is a later revision (0.1.4
against 0.1.3), which flat timing reads as well. On release 1.1 the worst
setup slack is 0.08 ns lower with it, at +0.405 ns
(``runs/release_1.1.rst``).

A check that cannot run fails: a missing file, an unread report line, a
simulation that ends without its pass line, a session without its result
line, or parasitics missing on any driver.

Gated flops
-----------

``make check-gated-flops`` holds the whole block to the specification's 90%.
``scripts/checks/gated_flops.py`` reads both final netlists and the
typical Liberty. A flop is a cell with an ``ff`` group. It counts as gated when its
clock pin is reached from the output of a clock-gating cell through buffers
and inverters alone, which are the cells whose Liberty function passes or
inverts their one input. A trace that ends on a partition's ``clk`` pin goes
on in the top from the net on that instance's pin, so the root gate counts
for the partitions' flops that sit ahead of the partition gate.

- Scan lock-up latches are latches and count neither way.
- TAP flops run on ``tck`` with no gate and count as ungated.
- The AXI domain, the reset synchronizers and the reference input run ahead
  of the root gate and count as ungated.
- Spare flops hold their clock pin at a tie cell until a change uses them,
  and count as ungated (204 in the block at release 1.3).

The check also prints each level counted alone, with the partition's ``clk``
pin as an ungated root, which is how synthesis counts it. That figure leaves
the root gate out and is given for comparison only.

The check does not show whether the gates close in operation. The idle
power ratio measures that.

Power ratios
------------

``make check-power`` runs the testbench's ``test=idle``, ``test=partial`` and
``test=sustained`` on the final netlists of both levels, in the simulator
with the kit's cell and SRAM models and a full value dump. Each run prints
its window, ``window_start_ns`` to ``window_end_ns`` for idle and partial and
``peak_start_ns`` to ``peak_end_ns`` for the sustained run, whose window is
full load. ``scripts/checks/activity.py`` turns the dump inside that window
into SAIF under ``dla_tb/dut``.

``scripts/checks/power.tcl`` then reads the typical corner's Liberty, links
the top with each partition's netlist below its instance, reads the func
SDC for drivers and loads, the top's SPEF and the partition's SPEF under each
``u_pairK``, and the SAIF, and reports power. Standard-cell power is the
total less the macro and pad groups. The limits are the specification's:

============== ====================== =======
Ratio          Workload               Limit
============== ====================== =======
idle / full    ``test=idle``          15%
partial / full ``test=partial``       40%
============== ====================== =======

The check fails when a run does not end in ``BENCH PASS``, when any driver
whose net has a load lacks parasitics, or when fewer than 95% of the pins get their activity from
the dump. It still prints the figures in those cases.

The check leaves out macro power, glitches (the simulation has no delays),
and the slow and fast corners. The activity comes from one run of each workload from
an unknown start. Pins that stay unknown through the window count as quiet.
These are about 3% of the pins, mostly flops that no reset clears and that
the run never loads.

Scan shift
----------

``make check-scan`` flushes all twenty chains at once through the top on the
final netlists (``scripts/checks/scan_flush_tb.sv``). ``test_mode`` and
``scan_en`` are 1, ``clk`` and ``axi_clk`` stand still, ``rst_n`` and
``axi_aresetn`` are held high and the TAP is held in reset. ``tck`` runs at
40 ns, ``scan_in`` changes 10 ns after its rising edge and ``scan_out`` is
sampled 10 ns before the next one.

Each chain gets its own pseudo-random bit stream. Chain lengths come from
each level's ``scan_chains.txt``, with partition chain j standing for chain
4k + j of ``u_pairk``, and each length must equal the number of flops listed
under it. A chain passes when every bit that leaves ``scan_out``
is the one that entered ``scan_in`` exactly its length of shifts earlier,
and neither one shift less nor one more gives the same stream. The first 16
shifts are not compared, because the partitions' reset synchronizers release
in that time and the bits shifted in meanwhile can be lost.

Capture is not checked, nor any chain that the chain files leave out. A
lock-up latch adds no shift, so it does not count in a chain's length.

Four-state simulation after reset
---------------------------------

``make check-xprop`` runs the final netlists in the four-state simulator from
an unknown start (``scripts/checks/xprop_tb.sv``). All three resets are held
for 32 ``clk`` cycles, longer than every minimum in ``doc/interface.rst``,
with every clock running and every other input low. From the last cycle of
reset on, these outputs are sampled on each falling edge of ``clk`` for 520
cycles and must be neither X nor Z:

- ``out_valid``
- ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
  ``s_axi_rvalid``, ``s_axi_bresp`` and ``s_axi_rresp``
- ``irq`` and ``tdo``

Halfway through, one AXI read of ``ID`` must return 0x444C4102 with OKAY.

``out_sample`` and ``s_axi_rdata`` are not checked outside that read, since
they may be unknown while their valids are low.

Memory BIST
-----------

``make check-bist`` starts memory BIST through the TAP on the final netlists
(``scripts/checks/bist_tb.sv``, with the testbench's TAP driver). After reset
it writes 1 to ``MBIST_CTRL`` and polls ``MBIST_STAT`` until ``done``. The run
passes when done rises within 60,000 ``clk`` cycles, the request is not
refused, every fail bit is 0 and the status reads the same twice.

``make check-bist-case`` copies the kit's behavioural SRAM cores under
``build/checks/bist/planted`` with planted faults
(``tests/cases/checks/plant_sram_fault.py``):

=============================== ================================================
Macro                           Fault
=============================== ================================================
``u_pair2`` channel 1 buffer    cell 17 bit 5 stuck at 1
capture macro B                 cell 200 bit 40 stuck at 1
``u_pair0`` channel 0 buffer    a port B write of 0 over 1 in bit 7 of word 254
                                sets bit 7 of word 255
coefficient macro 0             the same for bit 47, through its one port
=============================== ================================================

The stuck cells are found early in the march. The two coupling faults are
read only by the last element, and the port B one by the last read of the
whole run (``doc/verification.rst``, Last March element). The same run must
then fail and name exactly those four macros, and the copies print a
``fault trace`` line at every coupling write and every BIST read of a victim
word. The copies are made at run time and are never committed.

Faults that March C- does not detect are out of reach, and so is the
macros' real timing, since the kit's models run without delays.

Flat timing
-----------

``make check-flat-timing`` times the whole block in one router session for
each of func, shift, capture and bist at slow, typical and fast
(``scripts/checks/flat_timing.tcl``), once with each revision of the
standard-cell Liberty:

========= ======================================================== ========
Cells     Liberty files                                            Revision
========= ======================================================== ========
platform  ``$FLOW_HOME/platforms/ihp-sg13g2/lib/``                 0.1.3
kit       ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/``    0.1.4
========= ======================================================== ========

The layout and sign-off read the platform's revision. The kit's later
revision is timed beside it, so that a change of library shows before the
layout moves to it. Both take the kit's SRAM Liberty. The cell files of both
carry the same corner names, with the fast corner at -40 C, while the SRAMs'
fast corner is at -55 C. A session stops when a file it reads is missing.

The top's final netlist is linked with the partition's netlist below each
instance, the top's SPEF is read, and the partition's SPEF is read under
each of ``u_pair0`` to ``u_pair3``. The mode's own SDC is read with the tree
marked as built, so that port budgets count from the mean arrival, and every
clock is propagated. Each session writes its own log,
``<mode>.<corner>.<cells>.log``, with one ``TIMING`` line that gives the
worst setup and hold slack, the drivers without parasitics and the revision
that the Liberty header names. ``scripts/checks/timing_summary.py`` prints
them as a table and as figures, ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` with the platform's cells and the same
names ending in ``_kit_ns`` with the kit's.

The check fails on negative setup slack or on hold slack under +0.05 ns
(``LIMIT_SETUP_NS``, ``LIMIT_HOLD_NS``) at either revision, on any
driver without parasitics, and when a session of the eighteen is missing,
has no ``TIMING`` line or one that cannot be read, or times no path. The
sessions run one after another on ``CHECK_CPUS``, in about a minute in all.
``make check-flat-timing-revision-case`` gives the summary one func session
at slow with the platform's cells (``flat_timing_no_kit/``), where both
revisions are expected, and must see it fail with ``FAIL: func at slow has
no session with the kit cells``.

With ``CHECK_VIEWS=signoff`` each corner reads sign-off's extraction of that
corner, and with the layout's own views the flow's extraction of that corner
(``6_eco_<corner>.spef``).

Each session also prints the mean clock arrival of every clock over the
top's own flops, macros and clock gates aside (``CLOCK MEAN`` lines), and
writes the worst paths between ``clk`` and ``axi_clk`` beside its report
(``<mode>.<corner>.<cells>.rpt.crossings``). The verdict does not read them.

TopMetal2 spacing
-----------------

``make check-tm2`` reads the top's GDS with KLayout
(``scripts/checks/tm2_spacing.py``). It takes TopMetal2 (134/0), merged, and
finds the parts wider than 5 um by an opening of half that width, so a line
of exactly 5 um does not count as wide. Any two facing edges closer than
5 um that overlap for more than 50 um, one of them on a wide part, are a
fault of rule TM2.bR. Straps and rings are both drawn on 134/0 and are both
checked.

The partition draws no TopMetal2 lines and is not read. Fill (134/22) is
left to the PDK's deck, which checks its spacing to every line.

Timing with fill
----------------

Sign-off extracts the routed DEF without its fill, so its slack leaves out
the metal fill of the database and the fill that only the GDS holds. ``make
check-fill-timing`` bounds the difference. Each level's final database is
opened in the layout tool with its libraries at slow and fast (the top with
the partition's layout models), once for each mode that the ``[[mode]]``
entries of ``signoff/<level>.toml`` name (``func``, ``shift`` and ``bist``),
with that mode's SDC. Each session times the mode twice with the flow's own
extraction, which reads the database's fill: with every fill, then with all
fill removed. A mode takes a session of its own, because the layout tool
ties the corners to the first mode that a session reads.

The fill that only the GDS holds is read with KLayout
(``scripts/checks/fill_shapes.py``) and added to the session as fill of the
database, and every rectangle must lie inside the die:

- the partition's TopMetal2 fill (134/22) as TopMetal2 fill;
- the footprints of the top's Activ and GatPoly fill (1/22, 5/22) as Metal1
  fill. This is an upper bound, because a grounded plate at Metal1's height
  lies closer to every wire above than the real fill does.

Fill can move the worst path to another endpoint, so we take the largest
loss of slack at any one endpoint off sign-off's worst slack of the same
mode, corner and check (``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` of ``report.json``). That gives sixteen
bounds a level: setup and hold in four modes at slow and fast. The check
fails when a setup bound is under +0.25 ns at 133.33 MHz or +0.10 ns at
150 MHz, or a hold bound under +0.05 ns at either grade
(``LIMIT_FILL_SETUP_NS_<grade>``, ``LIMIT_FILL_HOLD_NS_<grade>``), when a mode or corner is not timed in
both variants, when the extraction with fill gives no more net capacitance
than without it, when a fill layer of the GDS is empty, when a figure is
missing or unread, or when the sign-off report was made from another final
DEF. The bound assumes that each endpoint's loss
in the flow's extraction carries over to sign-off's, whose extractor was not
run with fill. Fill inside the partition is covered by the partition's own
run, since the top's session sees the partition through its layout models.

Spare cells
-----------

``make check-spares`` runs ``scripts/checks/spares.py`` on each level's
final netlist and DEF, with the DEF of the placement stage, where the
spares are placed, as reference. A spare is an instance named
``spare_NN_...``, NN being its cluster. The check counts a spare as used
when its output has a load, and then asks nothing more of it. It fails when:

- an input of an unused spare is not driven by a ``sg13g2_tielo``, or a tie
  cell of the spares drives more than 8 loads;
- a spare of the placement stage is missing, has another cell, has moved or
  is not ``FIXED``, or a spare was added after placement;
- a standard cell (fill and decap cells aside) lies more than 150 um from
  the centre of the nearest cluster;
- the spares are fewer than 1% or more than 2% of the level's standard
  cells.

It prints the spares by cell and the used ones, the number of clusters,
their area, their share and the farthest cell. Of its bad inputs, one
moves a spare flop of the partition in a copy of its DEF, and another asks
for a radius of 50 um, which the clusters do not meet. The last three hold
the limits themselves on a level of one cluster of three spares
(``spares_limits/``): with 303 other cells the spares are 0.99% of the
level, with 149 they are 2.01%, and in the third one cell lies 150.1 um from
the cluster.

Hold-repair cells
-----------------

``make check-hold-cells`` counts each level's hold-repair cells by the flow
step that made them, as ``make hold-report`` does
(``scripts/reports/hold_cells.py``), from the flow's final netlist, the
databases of the clock, route and ECO stages and the ECO stage's log. It
fails when the top holds more than 1,000 cells or the partition more than
300 (``LIMIT_HOLD_CELLS_<level>``), or when an instance of the netlist has no
naming rule. Each level's report lies in ``build/checks/hold/``.

SRAM enables when idle
----------------------

``make check-sram-idle`` reads the activity that ``make check-power`` makes
from the idle run on the final netlists, over the same window as the idle
power ratio (``scripts/checks/sram_idle.py``). It finds the macros by walking
the netlists from ``dla_top`` through the four partitions, and needs exactly
twelve. MEN, BIST_EN and BIST_MEN of every port (60 pins) must stay low for
the whole window, with no time high or unknown and no toggle. The check fails
when a macro or pin is missing from the activity, when the window is not
printed exactly once or does not match the activity's duration, when the run
does not end in ``BENCH PASS``, or on a line of the activity it cannot read.

Write and read enables are left out, since they act only with MEN high. The
check reads one run without delays, inside the idle window only.

AXI reset structure
-------------------

``make check-axi-reset`` reads the final top netlist, the partition's netlist
for its port directions, and the typical Liberty
(``scripts/checks/axi_reset.py``). It traces the clock of every flop, latch,
clock gate and macro back to a port, through buffers, inverters, clock gates
and the test clock muxes with ``test_mode`` at 0, and each asynchronous reset
back through logic and through the reset synchronizers. From every flop on
``axi_clk`` whose reset comes from ``axi_aresetn`` it follows the
combinational fan-out, and fails, printing the path, when that reaches any
pin of a flop, latch, macro or clock gate on ``clk``, or a partition input.
Only the synchronizers listed in the script, each with its reason, may end
such a path. It also fails when it finds no flop on ``axi_clk``, none on
``clk`` or none reset from ``axi_aresetn``, or a clock pin that it cannot
trace to a port.

Scan data pins, and lock-up latches that feed only them, are skipped, since
they are inert with ``scan_en`` at 0. Clock gates on ``axi_clk`` count as
AXI-side endpoints, because their latch holds the enable while the clock is
high. The check does not look inside the partitions, does not analyse
``test_mode`` at 1, and does not show that the synchronous resets are there.

Core reset of the answer flops
------------------------------

The core reset ``core_rst_n`` asserts asynchronously and reaches the core
flops through a buffer tree whose arrivals spread over about a nanosecond.
The core flops whose values the AXI side takes in an answer therefore take
it from one register, ``u_clock_control.answer_rst_n``, as a synchronous
reset. The register runs on the core root clock ahead of the root gate and
loads ``core_rst_n``, so every answer flop takes the reset on the same edge,
and an answer never pairs an acknowledge from before the reset with data
from after it.

``make check-core-reset`` shows this structure on the final netlists
(``scripts/checks/core_reset.py``). It reads the top netlist, the
partition's netlist and the typical Liberty, as ``make check-axi-reset``
does. The answer reset register must be exactly one flop, with its clear and
preset tied to their inactive level. Its clock must come from ``clk``
through buffers, inverters (an even number of them) and the test clock mux
``u_clock_control.u_core_mux`` with ``test_mode`` at 0, and no clock gate may
lie on the way. Its data input must come from the output flop of
``u_clock_control.u_core_reset`` through buffers alone, which includes the
hold-repair delay cells.

The answer flops are kept in the script as instance names, each with the
reason it is read in an answer. Every bit of the RTL range must have its
flop. A name may carry the suffix that synthesis appends after a ``$``.

================================================ ===== =====================================
Instances                                        Flops Read by the AXI side as
================================================ ===== =====================================
``u_core_access.acknowledge``                    1     arrival of the answer
``u_core_access.error``                          1     SLVERR or OKAY
``u_core_access.apply_refused``                  1     refusal of an apply
``u_core_access.response[95:0]``                 96    read data of the answer
``u_core_access.sum_register[87:0]``             88    ADD result, through the response
``u_core_access.saturated_register``             1     ADD saturation, through the response
``u_status_collector.core_status[15:1]``         15    STATUS
``u_status_collector.window[36:0]``              37    event window
``u_calibration.correction_valid``               1     validity of a CORRECTION read
``u_calibration.u_extractor.correction[127:0]``  128   corrections
``u_calibration.u_buffer.g_macro[0].host_word``  48    capture word of macro A
``u_calibration.u_buffer.g_macro[1].host_word``  48    capture word of macro B
================================================ ===== =====================================

Each answer flop must have its clear and preset tied inactive. The cone of
its functional data input (``D``, not the scan data or scan enable of a scan
flop) is followed back through every logic cell and across the partition
boundary, and ends at the outputs of flops, latches, clock gates and macros
and at the top's ports. It must hold the output of the answer reset
register. It must not hold ``rst_n``, a flop of
``u_clock_control.u_core_reset`` or a flop of a partition's
``u_reset_sync``.

The check fails on any text of a netlist that it cannot read (a statement of
another kind, a positional connection, a vector used whole or a constant
wider than one bit), on a cell without Liberty, a pin that the cell does not
have, a net with two drivers or none, and on a cell in a cone that is
neither logic nor a storage element. We ran it on the synthesized top of the
mended RTL and on the placed top with its scan flops and reset tree, where
all 465 answer flops pass, and on release 1.7's top, where all 465 fail.

The check does not cover:

- Timing. It shows that one register feeds the reset of every answer flop,
  not that its output reaches them all within the cycle, which is an
  ordinary path for sign-off timing.
- The root gate. ``root_enable`` holds ``!answer_rst_n`` in the RTL so that
  the gate is open on the edge that the answer flops take the reset, and the
  check does not trace it.
- The sources of the acknowledge and error decision, such as the state flops
  of ``u_core_access``, which still clear asynchronously from ``core_rst_n``.
  Worked through by hand, not by a run, such a flop can only turn an answer
  into SLVERR, or into OKAY whose data are intact, since every register that
  an answer carries is on the list.
- Flops missing from the list. A new flop that the AXI side reads in an
  answer must be added to the script.
- ``test_mode`` at 1 and the answer flops' own clocks.

Clock-path slew
---------------

The specification asks us to measure clock-path slew only where our SDC
limits it with ``set_max_transition -clock_path``. ``make check-clock-slew``
searches ``constraints/`` for such a line. There is none, so the target
prints that the check is not required and why.

Should a limit be added, the same target reads every flat timing session.
Each session notes the smallest clock-path limit as the SDC sets it and reads
the slew at every pin of the clock network (buffers, gates, muxes and
register clock pins) in its mode and corner, and the check fails on any pin
over the limit.

Stuck-at patterns
-----------------

``make check-atpg`` (``flow/atpg/atpg.mk``) builds the block's pattern set
and shows it true on the final netlists of both levels. The generator and
its model are described in ``doc/integration.rst`` (Test) and
``runs/release_1.8.rst``. The check runs, in order:

- ``make atpg``: the test models of the partition, the top and the whole
  block, one-pulse and two-pulse, and the patterns of each level. Each
  level fails under 95% test coverage or over 0.5% of its collapsed faults
  aborted, and on any fault in no class or in two.
- The two-frame models against the model builder's own evaluator on random
  two-pulse patterns, and the fault simulator against a plain re-simulation
  of 300 faulty models of the block, one-pulse and two-pulse.
- Random loads of the partition and the block, one-pulse and two-pulse,
  with the model's expected unloads replayed on the netlists: every bit that
  the model knows must match, and a bit that the simulator leaves unknown
  where the model has a value fails.
- Every pattern of the block replayed on the netlists without delays,
  serially through the 20 chains at the tester's timing.
- The first 24 patterns and the first 8 two-pulse patterns replayed with
  sign-off's delays at slow and at fast, with the timing checks of the cell
  and SRAM models. A violation within 20 ns after a capture edge fails.
- The generator's sample of 100 detected faults (seed 1), each planted alone
  in a copy of the netlists and replayed with the patterns that the
  generator names for it. Every one of them must fail.

Bad inputs
----------

Each check has a ``-case`` target that runs it on a bad input and passes
only when the check fails with the expected line.

====================================== =============================================== ===========================================
Target                                 Bad input                                       Expected failure
====================================== =============================================== ===========================================
``check-gated-flops-case``             ``gated_flops_low/``: a top and partition of    ``FAIL: 6 of 11 flops``
                                       eleven flops, five of them ungated
``check-power-case``                   the sustained run's activity offered as idle,   ``FAIL: idle power is``
                                       against the idle run as full load
``check-scan-case``                    ``scan_short_chain/``: twenty three-flop        ``chain 7`` out after 2 shifts
                                       chains, of which chain 7 skips a flop
``check-xprop-case``                   ``xprop_unreset_irq/``: a top whose ``irq``     ``unknown after reset: irq``
                                       comes from a flop that no reset reaches
``check-bist-case``                    two stuck cells and two coupling faults         ``compare failed in u_pair0 lane buffers,
                                       planted in copies of the kit's SRAM models      u_pair2 lane buffers, coefficient macro 0,
                                                                                       capture macro B``
``check-flat-timing-case``             ``flat_timing_hold.sdc``: func with 5 ns of     ``FAIL: negative hold slack in func at
                                       hold uncertainty on ``clk``                     slow``
``check-tm2-case``                     ``tm2_close_lines.py``: three pairs of lines,   ``4.00 um apart over 60.0 um``
                                       of which only the wide pair 4 um apart over
                                       60 um breaks the rule
``check-clock-slew-case``              ``clock_slew_limit.sdc``: func with a 20 ps     ``clock pins over 0.020 ns``
                                       clock-path limit
``check-sram-idle-case``               ``sram_idle_toggle/``: netlists and activity    ``B_MEN: high``
                                       in which one lane buffer enable of ``u_pair2``
                                       toggles four times
``check-axi-reset-case``               ``axi_reset_async_core/``: a top whose AXI      ``FAIL: clk-domain pin
                                       write request flop drives the core's block      u_core_config.block_enable_core``
                                       enable flop through a NAND gate
``check-core-reset-case``              ``flow/dla_top/release_1.7.v``: release 1.7's   ``FAIL: u_core_access.acknowledge$_SDFFE_PP0P_:
                                       top, whose answer flops take ``core_rst_n``     data cone holds
                                       itself, with the partition as synthesized       u_clock_control.u_core_reset.rst_out_n$_DFF_PN0_/Q``
                                       today
``check-fill-timing-case``             ``fill_timing_thin_slack/``: the partition's    ``FAIL: dla_pair func setup at slow:
                                       sign-off figures with 10 ps of setup slack at   sign-off slack 0.010 ns less the fill
                                       slow                                            loss of``
``check-fill-timing-gds-case``         the partition's GDS without its TopMetal2 fill, ``has no fill on 134/22 in dla_pair``
                                       written by ``strip_layer.py``
``check-fill-timing-mode-case``        the partition's session log without the         ``fill is not timed in mode shift at
                                       ``shift`` mode at fast                          fast``
``check-flat-timing-thin-hold-case``   ``flat_timing_thin_hold/``: a func session at   ``FAIL: hold slack 0.049 ns in func at
                                       fast with the kit's cells and +0.049 ns of      fast with the kit cells (0.1.4), under
                                       hold slack                                      0.050 ns``
``check-fill-timing-thin-bound-case``  ``fill_timing_thin_bound/``: a session of two   ``leaves 0.249 ns, under 0.250 ns`` for
                                       endpoints that lose 10 ps of setup with fill,   ``dla_pair`` and ``leaves 0.099 ns,
                                       and sign-off figures that leave +0.249 ns at    under 0.100 ns`` for ``dla_pair_150``
                                       133.33 MHz and +0.099 ns at 150 MHz
``check-hold-cells-case``              ``hold_cells_over.py``: a top with a string of  ``FAIL: dla_top: 1001 hold-repair
                                       1,001 hold cells                                cells, more than 1000``
``check-power-idle-over-case``         ``power_idle_over/``: reports whose idle power  ``FAIL: idle power is 15.1% of full
                                       is 15.1% of full load                           load, over 15%``
``check-spares-limits-case``           ``spares_limits/``: spares 0.99% and 2.01% of   ``(0.99%), outside 1 to 2%``,
                                       the level, and a cell 150.1 um from the         ``(2.01%), outside 1 to 2%``,
                                       cluster                                         ``150.1 um from the nearest cluster``
``check-gated-flops-thin-case``        ``gated_flops_thin/``: a top with 62 of its 69  ``FAIL: 62 of 69 flops behind clock
                                       flops gated (89.9%)                             gates (89.9%, least 90%)``
``check-atpg-case``                    the model builder's bad inputs (a chain list    one line for each: the builder, the
                                       out of order, a cell without its Liberty        generator, the coverage check or the
                                       function, a two-frame model that holds a        replay turns it down (``make
                                       cell), a fault in no class, a model out of      check-atpg-case`` lists them)
                                       order, a two-frame model with a renamed fault,
                                       a pattern file with one bit flipped, cut
                                       short, all masked or with three pulses, a
                                       partition with one cell swapped, a fault
                                       that its pattern misses, and 15 ns of hold
                                       asked on every scan enable in the SDF
====================================== =============================================== ===========================================

All bad inputs live in ``tests/cases/checks/`` and ``tests/cases/atpg/``, or
are made from them in the build folder.
The core reset case reads release 1.7's top netlist instead, which stays in
``flow/dla_top/`` outside the build. The partition's RTL is
the same as in release 1.7.
