Constraints
===========

Kerguelen-DLA is timed in four modes at both levels, ``dla_top`` and the
partition ``dla_pair``. Each mode has its own SDC, which sets the mode's
clocks and test controls and then reads the parts that are shared, one per
clock and interface. The same files serve synthesis, the layout flow and
sign-off, so that every tool sees one set of budgets.

Speed grades
------------

One layout of each level is signed off at two speed grades, 133.33 MHz and
150 MHz (``doc/plan.rst``). ``grade.sdc`` holds one row of figures for each
grade, and the environment variable ``DLA_GRADE`` (133 or 150) picks the row.
Each sign-off configuration sets it for its modes (``signoff/dla_top.toml``
and ``signoff/dla_top_150.toml``, and the same for the partition), the flow
sets it from ``FLOW_GRADE``, and the checks set it for each session. A
session without it is timed at 133.33 MHz, and an unknown grade stops the
SDC. Synthesis and layout run at 150 MHz, the faster grade, so that one
layout meets both.

========================================= =========== ===========
Figure in ``grade.sdc``                   133         150
========================================= =========== ===========
``clk`` period, setup uncertainty         7.5, 0.225  6.666, 0.2
``axi_clk`` period, setup uncertainty     15, 0.45    13.332, 0.4
``link_*`` input                          3.4         3.03
``ref_pulse`` input                       3.75        3.34
``s_axi_*`` and ``irq``                   6.0         5.34
``out_*`` output                          4.9         4.36
scan ports outside shift                  2.0         1.78
partition ``link_*`` input                3.6         3.23
partition ``rst_n`` bound                 4.0         3.56
========================================= =========== ===========

The 150 MHz figures are the 133.33 MHz ones times 133.33/150, rounded to
the tighter 10 ps. The partition's budgets for paths to and from top
registers (3.1, 2.2 and 2.8 ns below) stand for the top's wires and
repeaters, whose delay does not follow the clock, so they are the same at
both grades and leave the partition less time at 150 MHz. Every exception
below holds at both grades for the same reason as at 133.33 MHz: each bound
that is one period of a domain takes the grade's period, and the
inter-clock allowance between ``clk`` and ``axi_clk`` stays 0.5 ns on top
of the grade's own uncertainty.

Clocks and modes
----------------

=========== ================ ======== ================= ==================================
Clock       Source           Period   Setup / hold      Modes
=========== ================ ======== ================= ==================================
``clk``     port ``clk``     7.5 ns   0.225 / 0.05 ns   func, bist (133.33 MHz grade)
``axi_clk`` port ``axi_clk`` 15 ns    0.45 / 0.05 ns    func, bist, generated from ``clk``
``tck``     port ``tck``     40 ns    1.2 / 0.05 ns     every mode at the top; shift and
                                                        capture in the partition, on its
                                                        ``clk`` port
=========== ================ ======== ================= ==================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. ``axi_clk``
is a generated clock of ``clk`` (divide by 2) defined on its own port,
because the chip's divider drives the block and the AXI master with the same
clock and phase. The divider lies outside the block, so the timer warns that
no path leads from ``clk`` to that port and counts the AXI clock's latency
from its own pin, which is what the boundary needs. Cells and nets are
derated by 5% early and late.

The two pins are fed by different chip nets, the divider's output and the
``clk`` tree, so a matching pair of edges can reach them up to 0.5 ns apart,
either way and differently at each corner. The paths between ``clk`` and
``axi_clk`` therefore carry 0.5 ns on top of the capturing clock's own
uncertainty, for setup and for hold, in both directions. We set it as an
inter-clock uncertainty, which replaces the per-clock value on those paths
alone:

=========== =========== ================ ========
From        To          Setup 133 / 150  Hold
=========== =========== ================ ========
``axi_clk`` ``clk``     0.725 / 0.7 ns   0.55 ns
``clk``     ``axi_clk`` 0.95 / 0.9 ns    0.55 ns
=========== =========== ================ ========

Paths inside each clock keep the uncertainty of the first table. The value is
in ``dla_top.clocks.sdc``, so every mode that defines both clocks (func and
bist), the layout flow, sign-off, the flat timing check and the hand-off SDC
carry it.

Since release 1.5 the register file runs on the core root clock
(``core_root_clk``, ahead of the root gate) and moves only on the core
clock edges that are also AXI clock edges, which it finds from a level that
changes on every AXI edge (``axi_edge`` in ``rtl/register_file.sv``). Only
the AXI slave, the reset synchronizer and the ``irq`` flop stay on
``axi_clk``, so the crossings are the slave's requests into the register
file and the register file's answers and read data into the slave:

- The register file takes the slave's request, address, data and strobe
  on the core edge between two AXI edges, through a clock gate of their own,
  and reads them at the next AXI edge, half an AXI cycle later. On a core
  edge that is also an AXI edge these 62 flops hold, so they keep their
  setup check from ``axi_clk`` but no hold check (a multicycle hold of one
  core cycle). The level behind ``axi_edge`` and the AXI reset's copy on the
  core clock are taken with their full hold check, because the phase of
  ``axi_edge`` rests on them.
- The slave's response flops (``s_axi_rdata``, ``rresp``, ``rvalid``,
  ``bresp``, ``bvalid``) and ``irq`` take their data from the core clock,
  with the full allowance. Their hold delay goes on each failing
  endpoint's own pin (see ``doc/floorplan.rst``).

In release 1.4 about 650 endpoints crossed, most of them the core's copies
of the configuration registers and the register file's inputs from the
core.

======= ============= =========== ==================================================
Mode    ``test_mode`` ``scan_en`` Clocks
======= ============= =========== ==================================================
func    0             0           ``clk``, ``axi_clk``, ``tck``
bist    0             0           as func; the March engines run at speed
shift   1             1           ``tck`` only; the test clock muxes select it
capture 1             timed       ``tck`` only; the test clock muxes select it
======= ============= =========== ==================================================

The bist SDC reads the func SDC. Memory BIST runs on the functional clocks
with both test controls low, and the macros' Liberty has no arcs that depend
on ``*_BIST_EN``, so there is nothing to set apart.

Scan capture
------------

In capture the tester pulses ``tck`` with ``scan_en`` low, and every scan
flop, the TAP and both memory BIST synchronizers take their functional
input on the one 25 MHz clock. The paths that cross between ``clk``,
``axi_clk`` and ``tck`` in func are then paths inside ``tck``, so the mode
times them with the full hold check: core to AXI and back through the two
test clock muxes, and core to TAP and back. The resets are held inactive as
in shift, and every port has the tester's 10 ns each way.

We time ``scan_en`` as data from the tester (10 ns at the top, 12.3 ns at the
partition's pin, as its scan chains) rather than hold it at 0. A stuck-at
pattern lowers ``scan_en`` after the last shift and raises it again after
the capture pulse, so the enable must reach every scan mux and clock gate
within one ``tck`` period and must not change the capturing flop's input
inside its hold window. Held at 0, the mode would leave both turns untimed.
The mode then times both legs of each scan mux, so it also repeats the shift
paths at the shift budgets. It adds no exception of its own: its false paths
are those of ``dla_top.resets.sdc`` and ``dla_pair.reset.sdc`` on the reset
ports, as in shift, and nothing inside ``tck`` is cut or given more cycles.

The TAP updates its data registers on the falling edge of ``tck``, so the
run request reaches the core's synchronizer half a period after it is
launched, and the core's done, refused and fail flags reach the TAP a full
period after theirs. The flow repairs hold in func and shift only. The
capture paths run on the trees that those repairs see, and between
``clk`` and ``axi_clk`` they carry 0.05 ns of hold uncertainty instead of
func's 0.55 ns, so they come out at least as well as func. ``scan_en``,
which the layout SDC times as data against ``clk``, is repaired at the top
with the other core inputs, 0.1 ns past its budget, because flat timing
counts its budget from the mean of both levels' flops.

============================= =====================================================
File                          Contents
============================= =====================================================
``grade.sdc``                 the figures of each speed grade
``dla_top.clocks.sdc``        ``clk``, ``axi_clk`` and ``tck``
``dla_top.func.sdc``          clocks and test controls of func, then the parts
``dla_top.bist.sdc``          func
``dla_top.shift.sdc``         ``tck``, test controls of shift, shift port budgets
``dla_top.capture.sdc``       ``tck``, test controls of capture, tester budgets
                              with ``scan_en`` as data
``dla_top.core.sdc``          links, reference, AXI4-Lite, aligned output, scan
                              ports outside shift, memory BIST crossings
``dla_top.tap.sdc``           TAP ports
``dla_top.resets.sdc``        the three asynchronous resets
``dla_top.flow.sdc``          layout: func clocks with the test controls free
``dla_pair.func.sdc``         clock and test controls of func, then the parts
``dla_pair.bist.sdc``         func
``dla_pair.shift.sdc``        ``tck`` on ``clk``, shift port budgets
``dla_pair.capture.sdc``      ``tck`` on ``clk``, shift budgets and ``scan_en``
``dla_pair.core.sdc``         port budgets against ``clk``
``dla_pair.reset.sdc``        the partition's reset input
``dla_pair.flow.sdc``         layout: func clock with the test controls free
``electrical.sdc``            drivers, loads and derates of both levels
============================= =====================================================

Drivers and loads
-----------------

The limits give no driver or load for any port, so we chose one pair for
both levels. Every input, clock ports included, is driven by
``sg13g2_buf_4``. At the top it stands for the last repeater of the chip's
wiring, and in the partition for the last repeater that the top puts on a
long net. Every output drives 20 fF: about 100 um of wire to the next
repeater at the flow's 0.173 fF/um (17 fF) plus that repeater's input
(``sg13g2_buf_4``, 3.5 fF). The flow writes the partition's timing views
with the drivers left out, because a timing model counts the driving cell
into every arc.

Port budgets of the top
-----------------------

All budgets count from the mean clock arrival at the registers
(``at_mean_arrival``), and every minimum is 0.

================================ ========= ======= ======= ==============================
Ports                            Clock     Input   Output  Source
================================ ========= ======= ======= ==============================
``link_*``                       clk       3.4 ns          specification
``ref_pulse``                    clk       3.75 ns         specification
``s_axi_*``                      axi_clk   6 ns    6 ns    specification
``irq``                          axi_clk           6 ns    chosen, as the AXI outputs
``out_*``                        clk               4.9 ns  specification
``scan_in*``, ``scan_out*``      clk       2 ns    2 ns    chosen, func and bist
``tms``, ``tdi``                 tck fall  5 ns            chosen
``tdo``                          tck               5 ns    chosen
non-TAP ports, shift and capture tck       10 ns   10 ns   chosen
================================ ========= ======= ======= ==============================

We chose the remaining budgets as follows.

* ``irq`` is a level on ``axi_clk`` that goes to the same interrupt
  controller as the AXI responses, so it takes their 6 ns.
* The tester changes ``tms`` and ``tdi`` on the falling edge of ``tck`` and
  reads ``tdo`` on the rising edge, as IEEE 1149.1 intends. 5 ns on each side
  covers the board and the tester, and leaves the TAP at least 13 ns.
* In shift the tester drives every input up to 10 ns after the rising edge of
  ``tck`` and samples every output 10 ns before the next one. That is a
  quarter of the period each way, which any production tester meets. In
  capture the same holds, and ``scan_en`` is one of the inputs.
* Outside shift the scan chains carry functional data and end on the scan
  ports, which nothing reads then. We time them against ``clk`` with a quarter
  of the period rather than cut them, so that no endpoint is left untimed and
  no exception is needed.

Port budgets of the partition
-----------------------------

The partition's budgets follow from the top's and from the floorplan. We
measured the slow-corner delay of a repeated wire with ``sg13g2_buf_4``
every 500 um: 0.30 ns a stage for the load and about 0.05 ns for the wire's
resistance (2.07 ohm/um, 0.173 fF/um), so 0.70 ns/mm, or 0.74 ns/mm with the
5% late derate. The other figures are:

* clock to output of a top flop, 0.55 ns at slow, 0.58 ns derated;
* setup of ``sg13g2_dfrbpq_1`` at the slow corner, about 0.25 ns;
* 0.3 ns for the spread of port registers around the mean arrival, which the
  clock check allows and the top's tree must hold;
* the top's port buffer and the 50 um from the top's north pins to the
  partition's, 0.2 ns.

========================================= ====================================== =========
Ports                                     Derivation                             Budget
========================================= ====================================== =========
``link_*``, func and bist                 3.4 + 0.2 (150 MHz: 3.03 + 0.2)        3.6 ns
                                                                                 (3.23 ns)
``link_*``, shift                         10 + 0.2                               10.2 ns
``ref_pulse``, ``cfg_*``, ``coef_*``,     0.58 + 3 mm x 0.74 + 0.3 = 3.09        3.1 ns
``bist_run``
``out_*``                                 2.2 mm x 0.74 + 0.25 + 0.3 = 2.18      2.2 ns
``sts_*``, ``bist_done``, ``bist_fail``   3 mm x 0.74 + 0.25 + 0.3 = 2.77        2.8 ns
``scan_in*``, ``scan_out*``, func, bist   2 + 3 mm x 0.74 = 4.22                 4.3 ns
``scan_in*``, ``scan_out*``, shift        10 + 3 mm x 0.74 = 12.22               12.3 ns
``test_mode``, ``scan_en``, layout only   2 + 3 mm x 0.74 = 4.22                 4.3 ns
========================================= ====================================== =========

The inputs from top registers have a minimum of 0.15 ns, where every
other minimum is 0. Each is launched by a top flop, whose clock to output
alone is about 0.2 ns at fast, so no value can arrive sooner. With a
minimum of 0 the partition put a hold buffer on the register behind each of
these pins at the 150 MHz layout (134 cells), while flat timing of the same
layout read 0.31 ns or more of hold slack at those registers with the
buffers in place (``runs/release_1.6.rst``). Flat timing checks the real
paths, and the top's timing reads the partition's hold constraints at the
pins from its models.

Inputs from top registers leave the partition 4.2 ns for its input buffer
and the register at the pin (3.4 ns at 150 MHz), and ``out_*`` leave it 5.1 ns for clock to
output and the output buffer. In shift the top's own flops shift on ``tck``,
so the register-to-register budgets stay as in func; only the links and the
scan ports come straight from top ports that the tester drives. The farthest
source of the scan ports is the east edge of the top, about 3 mm from the
south edge of ``u_pair0``.

Exceptions
----------

Every exception has its reason beside it in the SDC. They are:

========================================= ===================================================
Exception                                 Reason
========================================= ===================================================
case analysis on ``test_mode`` and        sets the mode; each value is taken in some mode,
``scan_en`` (every mode SDC; capture      and capture times ``scan_en`` as data
sets ``test_mode`` alone)
``set_max_delay -ignore_clock_latency``   asynchronous inputs: one period of their domain
and ``set_false_path -hold`` from         (7.5 ns and 15 ns, 6.666 and 13.332 ns at
``rst_n``, ``axi_aresetn``, ``trst_n``    150 MHz), half a ``tck`` period for
                                          ``trst_n`` because part of the TAP takes the
                                          falling edge. The partition's ``rst_n``
                                          gets 4.0 ns (3.56 ns), which with the 3.1 ns
                                          that the top may take to bring it from its
                                          core reset synchronizer stays within the
                                          cycle at both grades (7.1 of 7.5 ns, 6.66 of
                                          6.666 ns)
the same pair from ``tck`` to             BIST run request into the core synchronizer
``u_mbist_controller.u_request_sync``
the same pair from ``clk`` to             BIST done and refused into the TAP synchronizers
``u_tap.u_done_sync``,
``u_tap.u_refused_sync``
the same pair from ``clk`` to             fail flags, held while done is high and read
``u_tap.dr_shift``                        only behind the synchronized done
``set_multicycle_path -hold -end 1``      the value taken on a core edge that is also an
from ``axi_clk`` to the register file's   AXI edge is never read, because the register
request flops (func, bist, layout)        file reads them only on AXI edges. An assertion
                                          in ``rtl/register_file.sv`` checks, on every AXI
                                          edge of the testbench, that ``axi_edge`` is high
                                          there, and the bench fails if it is not (seen
                                          failing with ``axi_edge`` inverted)
``set_false_path -hold`` from ``scan_en`` layout only: layout times ``scan_en`` against
to ``axi_clk`` (``dla_top.flow.sdc``)     ``clk`` only so that the scan paths are
                                          repaired, and the crossing allowance would
                                          put hold delay on the AXI flops' scan
                                          enables. ``scan_en`` changes only while
                                          ``tck`` clocks both roots, where sign-off
                                          checks it: shift holds it at 1, and capture
                                          times it as data from the tester, setup and
                                          hold
``set_false_path -setup`` from            layout only: layout times ``scan_en`` only so
``scan_en`` (``dla_pair.flow.sdc``)       that the scan paths are repaired. At 150 MHz
                                          its own paths into the clock gates stayed the
                                          repair's worst (+0.07 ns) and stopped it with
                                          950 endpoints under its margin. Sign-off's
                                          capture mode times them on ``tck`` with the
                                          tester's budget, and their hold check stays
``set_disable_timing`` of the ``tck``     the timer keeps a mux leg open whatever its
legs (A1 to X) of the two test clock      select holds, so ``tck`` would reach every core
muxes (func, bist, layout)                and AXI flop beside the functional clocks
case analysis on the test clock mux       layout only: the trees are built and repaired
selects (``dla_top.flow.sdc``)            from ``clk`` and ``axi_clk`` while ``test_mode``
                                          stays free
========================================= ===================================================

``tck`` is asynchronous to ``clk`` and ``axi_clk``, and the memory BIST bits
above are its only crossings. Each is bounded to one core cycle, so a new
crossing shows as an unbounded path rather than passing silently. There is no
clock group, and no multicycle or false path inside one clock.

Layout
------

The flow reads ``dla_pair.flow.sdc`` and ``dla_top.flow.sdc``. They hold the
functional constraints but leave ``test_mode`` and ``scan_en`` free, timed as
inputs against ``clk``, so that the scan paths get setup and hold repair. At
the top the two test clock muxes are held on their
functional inputs by case analysis on their select pins, because with both
clocks passing the muxes every flop behind them would take paths between
``clk`` and ``tck``. In shift ``tck`` takes the same branches, so the hold
repaired on them holds in shift too.

Port budgets count from the mean clock arrival, which exists only once the
tree is built. The flow therefore sets ``::clock_tree_built`` and reads the
SDC again between clock tree synthesis and timing repair. Before that,
``at_mean_arrival`` gives the plain ``-clock`` form.

Checks
------

``make early`` runs sign-off's early checks (SDC limits, constrained paths,
exceptions) on the synthesized netlists of both levels, and CI runs them on
the placed partition. The top is judged with the partition's timing views
when all three corners of them exist; before that the partition's arcs are
left out, and the run says so in a note.
