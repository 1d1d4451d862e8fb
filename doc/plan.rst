Plan
====

Kerguelen-DLA aligns the eight 12-bit, 133.33 MSPS converter streams of the
phased-array digitizer chip. Each channel's samples wait in a lane buffer until
a release point set by a periodic reference pulse, and then pass a polyphase
fractional-delay FIR that removes the residual skew in steps of 1/256 sample.
A calibration tone is captured on all channels at once, correlated, and turned
into delay corrections that land on the same output sample in every channel.
Arrays synchronize many of these chips to one reference, so the latency from
the reference pulse to the aligned output is fixed by configuration and does
not depend on the links.

The block is built in IHP SG13G2 at 133.33 MHz, with about 79,000 standard
cells after synthesis and twelve SRAM macros. What is seen at the ports and
registers, with the exact rules for arming, release, errors, delay updates and
calibration, is specified in ``doc/interface.rst``. This document gives the structure, the
sizes and the budgets behind it.

Hierarchy
---------

========= ============ ===================== ============ ============ ==================================================
Level     Module       Instances             Estimate     Synthesized  Contents
========= ============ ===================== ============ ============ ==================================================
partition ``dla_pair`` ``u_pair0`` to        17,000 cells 16,997 cells two channels, two lane buffers, BIST engines
                       ``u_pair3``, west to
                       east
top       ``dla_top``  one                   12,000 cells 11,034 cells output stage, capture buffer, correlator, phase
                                                                       extractor, coefficient bank, update sequencer,
                                                                       registers, BIST controller, TAP, clocks
========= ============ ===================== ============ ============ ==================================================

The synthesized counts are standard cells, from the synthesis of commit
b43ab84 (``counts.rpt``, which also counts the two lane buffers of the
partition and the four memories and four partitions of the top: 16,999 and
11,042 cells).

The partition is hardened once and placed four times. Its sign-off runs on the
top's testbench with the partition instance ``dut.u_pair0``.

Clocks, resets and modes
------------------------

=========== ======== ===========================================================
Clock       Period   Source
=========== ======== ===========================================================
``clk``     7.5 ns   port, the converters' sample clock
``axi_clk`` 15 ns    port, divided by two from ``clk`` by the chip's divider
``tck``     40 ns    port, TAP clock and scan shift clock, asynchronous
=========== ======== ===========================================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The AXI
clock is received rather than divided inside, so that the AXI master and the
block see the same clock and phase at the boundary. The SDC defines it as a
generated clock of ``clk`` at its own port, rising with every other rising
edge of ``clk``. It allows no skew between the two pins beyond the clocks'
uncertainties, so the chip must balance them (``doc/integration.rst``). The
only crossings to ``tck`` are the BIST request and status bits, each through a
two-flop synchronizer.

Every reset is active low, asserted asynchronously and released through a
synchronizer in its own domain. Each can be asserted alone, and no port
accepts a transfer while the logic behind it is in reset.

=============== ================= =========================================================
Reset           Minimum length    Reason
=============== ================= =========================================================
``rst_n``       8 ``clk`` cycles  The AXI side sees a core reset through a two-flop
                                  synchronizer on ``axi_clk`` (four ``clk`` cycles) and must
                                  see it before the core leaves reset, so that a core
                                  access in flight is never served after the release.
``axi_aresetn`` 4 ``axi_clk``     Two cycles for the synchronizer that turns it into a
                cycles            synchronous reset of the register file, two more for the
                                  core to see the cleared block enable.
``trst_n``      2 ``tck`` cycles  The TAP resets asynchronously. The BIST request that it
                                  clears reaches the core through a synchronizer.
=============== ================= =========================================================

Register file flops that feed core logic are reset synchronously from the
synchronized ``axi_aresetn``. An AXI reset therefore never changes a core
control asynchronously and cannot glitch the root clock gate. It stops
streaming as a software disable does.

The core flops whose values an answer to the AXI side carries take the
synchronized ``rst_n`` from one register on the core root clock, as a
synchronous reset. These are the core access's acknowledge, error, refusal
flag, response and add sums, the status collector's status and event window,
the ``CORRECTION`` registers with their valid bit and the capture buffer's
host word. All of them are reset on the same edge, one cycle after
the reset reaches that register, so that an acknowledge and the data it
answers with are cleared together. Every other core flop is reset
asynchronously.

=========== ============= =========== ===================================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ===================================================
``func``    0             0           all three run
``shift``   1             1           test clock muxes at the core and AXI roots select
                                      ``tck``, every scan flop shifts at 25 MHz, reset
                                      pins held high and the synchronizers, off
                                      the chains, hold every reset inactive
``capture`` 1             0           as ``shift``, and every scan flop takes its
                                      functional input on the ``tck`` pulse
``bist``    0             0           March C- engines drive every macro through its BIST
                                      port at 133.33 MHz, the TAP runs on ``tck``
=========== ============= =========== ===================================================

``test_mode`` is static within a test and changes only while ``clk``,
``axi_clk`` and ``tck`` are stopped low, so the test clock muxes never make
a short pulse. The bench fails any change of ``test_mode`` while one of the
three is high.

Speed grades
------------

One layout of each level serves two converter families, and is signed off at
both clock rates. The 133.33 MHz grade is the one that the rest of this
document describes. At the 150 MHz grade every period, setup uncertainty and
port budget is that of 133.33 MHz scaled by 133.33/150 and rounded to the
tighter 10 ps.

======================================== ============== ==============
Figure                                   133.33 MHz     150 MHz
======================================== ============== ==============
``clk`` period, setup uncertainty        7.5, 0.225 ns  6.666, 0.2 ns
``axi_clk`` period, setup uncertainty    15, 0.45 ns    13.332, 0.4 ns
Link inputs, external delay              3.4 ns         3.03 ns
``ref_pulse``, external delay            3.75 ns        3.34 ns
AXI4-Lite inputs and outputs             6.0 ns         5.34 ns
Aligned outputs, external delay          4.9 ns         4.36 ns
======================================== ============== ==============

Both grades keep the 25 MHz ``tck`` with its budgets, 50 ps of hold
uncertainty, 5% OCV, the IR drop shares (1.2% at the top, 0.4% in each
partition), the routing layers and both outlines. The 0.5 ns of pin skew
allowed between ``clk`` and ``axi_clk`` holds at both grades. The function,
the latencies in cycles, the register map and the revision are the same, so
a latency in nanoseconds shrinks with the period. Peak power rises with the
clock rate, by about an eighth at 150 MHz.

Channel data path
-----------------

Each link delivers a 12-bit sample, a valid and a frame marker per cycle, and
the marker counts only with valid. The reference pulse passes the top's input
register at the west edge and one register in each partition, and arms every
enabled channel on the same edge. From the arming pulse the channel accepts a
marker only inside a programmable window (``WINDOW_START``,
``WINDOW_LENGTH``). The first marker in the window locks the channel, and a
window without a marker flags ``window_error`` and re-arms as it ends, so the
next pulse can arm the channel even before the release point of the pulse
that armed it. Because the window is common to all channels and placed by
configuration, a pulse that falls inside the spread of marker arrivals cannot
lock two channels to different frames.

From the marker on, the lane buffer (one two-port 256x16 macro) stores a
sample and its valid bit every cycle, holes included, so that a link gap
leaves a hole and never shifts later samples. Reads start ``RELEASE_DELAY``
cycles after the arming pulse at the marker's address, one per cycle. A pulse
is ignored while the channel waits in its window, is locked or streams, so a
long reference period costs nothing in buffer depth. The residency R (read
edge minus write edge of one entry) must lie between 1 and 255. Below it the
channel flags underflow, above it overflow, and in both cases it returns to
armed, so a read and a write of one address never meet in one cycle (the
macro has no conflict handling). After lock a marker must arrive every
``FRAME_LENGTH`` valid samples, and a marker elsewhere is flagged while
streaming goes on.

A channel that has received no valid sample for 256 + TAPS + 7 cycles returns
to armed with its macro enables low. The count covers the longest residency
(255 cycles) and the delay line (TAPS + 7 entries), so every valid sample has
left the window before the reads stop. Its clock gate then closes once no
valid bit remains in its pipeline, and it locks again from the next pulse and
marker.

The FIR keeps a delay line of TAPS + 7 samples whose tap 0 is the lane buffer's
read port. A window mux picks the TAPS samples starting at the integer offset
D, so the offset never moves the lane buffer's read pointer. Products are full
precision (24 bits), the sum takes 26 bits for TAPS = 4 and 27 bits up to
TAPS = 8, and the result is rounded and saturated to 12 bits as
``doc/interface.rst`` gives it. ``out_valid`` is the AND of the valid bits in
the window, so a one-cycle hole makes exactly TAPS outputs invalid and leaves
the others exact.

TAPS is 8. It was set from the first synthesis of the partition, which gave
13,185 cells at TAPS = 6, 15,111 at 7 and 16,980 at 8, against the planned
17,000 (``runs/first_synthesis.rst``).

The coefficient set for phase p is the Lagrange interpolator of order TAPS - 1
at a delay of TAPS/2 - 1 + p/256 samples, rounded to the nearest Q2.10 value
(halves away from zero). For odd TAPS the centre falls on a half sample, 1.5
for TAPS = 5. Centring the
interpolator costs TAPS/2 - 1 samples of latency but keeps the fractional
delay in the middle of the tap span, where the error is smallest. The nominal
delay is D = 4, p = 0, so corrections of about four samples either way fit
in the range 0 to 7 + 255/256, and a correction beyond it saturates and is
flagged.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Edges are counted from the edge t at which the link pins are sampled.

=============== ===============================================================
Edge            Register
=============== ===============================================================
t               link input register in the partition
t + 1           lane buffer write
t + 1 + R       lane buffer read, the macro output is tap 0 of the delay line
t + 2 + R       window register
t + 3 + R       first multiply stage
t + 4 + R       second multiply stage
t + 5 + R       adder
t + 6 + R       rounding and saturation into the partition output register
t + 7 + R       top output register, driving ``out_sample`` and ``out_valid``
=============== ===============================================================

A sample therefore leaves as the centre of the interpolation after edge
t + R + 7 + D + TAPS/2 - 1 + p/256. The programmed delay is R + D + p/256, and
the specification allows at most 12 cycles beyond it.

==================================== ===== ===== ===== ===== =====
TAPS                                 4     5     6     7     8
==================================== ===== ===== ===== ===== =====
cycles beyond the programmed delay   8     8.5   9     9.5   10
==================================== ===== ===== ===== ===== =====

Every accepted TAPS meets the limit with at least two cycles to spare, and
the figure is the same on every channel by construction. The macro's
clock-to-output is about 5.3 ns at the slow corner, which leaves about 1.9 ns
for the window mux behind it. If that does not close, a register after the
macro adds one cycle and the latency stays within 12 (9 to 11).

Referred to the reference pulse, the locked marker sample leaves after edge
t_ref + ``RELEASE_DELAY`` + 8 + D + TAPS/2 - 1 + p/256, where t_ref is the edge
at which ``ref_pulse`` is sampled. The link latency cancels out of this sum,
which is what makes the output deterministic. The pulse reaches every channel
two edges after it is sampled (top input register, partition register), and
the first read is ``RELEASE_DELAY`` edges later. The fixed part of the
reference-to-release time is therefore two cycles against the specification's
four, on the same edge in every partition.

Delay updates
-------------

New delays come from AXI (``DELAY[c]``) or from ``add_corrections``. An apply
command copies all eight ``DELAY`` registers into a snapshot in one cycle, so a
later write cannot join the update in progress. The update sequencer reads the
coefficient bank at each channel's new phase (both bank macros in one cycle,
taps 0 to 3 and 4 to 7) and sends channel, offset, phase and taps over the
registered ``coef_*`` bus to the partition, which fills that channel's shadow
set. When all eight shadow sets are full, the commit leaves the top
``COMMIT_DELAY`` cycles after the next reference pulse and reaches every
partition through a pipeline of equal depth. All channels switch offset, phase
and coefficients on one edge, and the set select travels with the window data,
so every product of one output uses the same set. When the phase wraps, the
one-sample step of the offset is only a change of window taken in the same
cycle as the new coefficients, so no output is skipped, repeated or mixed.

Partitions never refuse a commit. A second apply while one is pending is
refused with SLVERR. AXI writes a bank phase through a 96-bit staging
register, so a sequencer read never sees half a phase. A commit waits for a
running capture to end, so a capture never spans a delay change.

Top units
---------

- Output stage: the 96 sample bits and 8 valids from the four partitions are
  registered in the output gap at the south edge. These flops drive
  ``out_*`` and the capture buffer.
- Capture buffer: two single-port 256x48 macros (channels 0 to 3 and 4 to 7)
  record 256 consecutive aligned words. A capture fails when an enabled
  channel's ``out_valid`` is low in any of them, and correlation refuses a
  failed capture.
- Tone correlator: a 16-bit phase accumulator and a quarter-wave sine table of
  amplitude 2047 feed two 12x12 multipliers and two 32-bit accumulators, one
  channel per pass of 256 reads. The accumulators cannot overflow, because
  256 x 2048 x 2047 is below 2^30.
- Phase extractor: an iterative CORDIC in vectoring mode, sixteen rotations,
  gives each channel's phase in 2^-16 turn. The difference to the reference
  channel, scaled by ``CAL_SCALE``, is the correction in 1/256 sample.
- Coefficient bank: two single-port 256x48 macros hold 256 phases of eight
  12-bit taps, loaded by AXI and read by the sequencer.
- Update sequencer, AXI4-Lite slave and register file (``axi_clk``, 32-bit
  data, 12-bit address).
- Memory BIST controller and the IEEE 1149.1 TAP (BYPASS, IDCODE, MBIST control
  and status). The block has no pads and so no boundary-scan register.
- Clock and reset control: test clock muxes, the root clock gate and the reset
  synchronizers.

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through their wrappers (``sram_*``, ``clock_gate``, ``clock_mux``,
``sync_cell``). The SRAM wrappers tie ``A_DLY`` and ``B_DLY`` to 1.

Memories
--------

================== =================================== ============== ===============
Use                Macro                               Count          Size (um)
================== =================================== ============== ===============
lane buffer        ``RM_IHPSG13_2P_256x16_c2_bm_bist`` 8, two per     419.95 x 136.97
                                                       partition
capture buffer     ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 2              596.48 x 118.78
coefficient bank   ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 2              596.48 x 118.78
================== =================================== ============== ===============

Every signal pin is on the macro's bottom edge in Metal2, and the supply pins
stand on Metal4. Every enable (``*_MEN``, ``*_BIST_EN``) is low whenever its
macro is not accessed. ``*_BIST_EN`` is held for a whole BIST run, with the
macro's enables low for one cycle on each side of each of its edges, as the
macro datasheet asks.

Ports
-----

The functions and widths of the ports are listed in ``doc/interface.rst``.
Their placement follows the data flow.

====== ================================================================ ======================
Edge   Ports                                                            Budget
====== ================================================================ ======================
north  ``link_sample``, ``link_valid``, ``link_frame``, above the       input 3.4 ns
       partition that owns each channel
west   ``ref_pulse``                                                    input 3.75 ns
west   ``axi_clk``, ``axi_aresetn``, ``s_axi_*``, ``irq``, ``rst_n``    6 ns each way against
                                                                        ``axi_clk``
south  ``out_sample``, ``out_valid``, and ``clk`` in the output gap     output 4.9 ns
east   ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
====== ================================================================ ======================

``dla_pair`` has its link pins on its north edge, in line with the top's, and
every other pin on its south edge. No pin sits on its east or west edge.

Clock gating and power
----------------------

The core clock passes the root clock gate and then one tree that feeds the
four partitions' ``clk`` pins and the top's data path. In each partition the
``clk`` pin feeds the partition gate and then one gate per channel.

=============== =================================================================
Gate            Open while
=============== =================================================================
root            block enabled, BIST, an apply, capture or correlation pending, an
                AXI access to a core resource until its response, or any
                partition not drained or ``out_valid`` high
partition       any channel active, a coefficient load, a commit, BIST
channel         channel locked or streaming, a valid sample in its pipeline, BIST
=============== =================================================================

A gate closes only after the pipeline behind it has drained with valid low, so
no register is frozen holding a valid sample. The partition output registers
sit behind all three gates and the top output flops behind the root gate, so
the top's tree is balanced against the partition's insertion delay. Synthesis
adds fine-grained gates on register enables. Every gate is a test-enabled cell
(``sg13g2_slgcp_1``) with ``scan_en`` on its test pin. The ungated logic
(reference input, reset synchronizers, partition reference register, arming
and configuration decode) is kept under 10% of the flops, so the 90% target
holds with margin.

Power is computed on the final netlist with routed parasitics from the
switching activity of three bench runs. The ratios compare standard-cell
power, with the macros left out of both sides.

- Full load: ``+test=sustained`` with every channel streaming through a
  capture, a correlation and a coefficient update, between its figures
  ``peak_start_ns`` and ``peak_end_ns``.
- Idle: ``+test=idle`` with the block and every channel enabled, clocks and
  reference running, no valid samples and calibration off. Each pulse then
  arms a window that ends with a window error, which the run ignores. Idle
  must be at most 15% of full load.
- Partial: ``+test=partial`` with only ``u_pair0`` streaming and the other
  channels as in the idle run. It must be at most 40% of full load.

The same idle run carries the bench monitor that every SRAM enable is low.

Floorplan
---------

The block is a 2.2:1 rectangle. The four partitions stand in a row along the
north edge, 20.16 um apart (the specification allows 25 um), and the top's
logic and macros fill a strip along the south edge. The physical design and
its scripts are described in ``doc/floorplan.rst``. The main sizes follow,
from the signed-off layout of commit 29d9b37.

- Partition core: 294,290 um2 of cells (after scan replacement) and
  2 x 419.95 x 136.97 = 115,041 um2 of lane buffers, at 53% utilization,
  give 772,323 um2. At 1:1.4 (width to height) that is 742.74 um wide, taken
  up to whole sites and rows as 743.04 x 1,043.28 um.
- Partition die: a margin of 16 sites (7.68 um) and 2 rows (7.56 um) for the
  pins gives 758.40 x 1,058.40 um.
- Block width: four partitions, three channels of 42 sites (20.16 um) and a
  ring margin of 35 um, taken up to 73 sites (35.04 um), on each side give
  4 x 758.40 + 3 x 20.16 + 2 x 35.04 = 3,164.16 um.
- Block height: 3,164.16 / 2.2 = 1,438.25 um. Less the ring margins of
  10 rows (37.80 um) each, the core is 1,362.65 um, rounded to 360 whole rows
  (1,360.80 um), so the die is 1,436.40 um high (2.203:1).
- Link band: the partitions stand under two rows of link port buffers
  (7.56 um) and a clearance of 4.20 um at the north edge of the core. The
  band comes out of the south strip, which is
  1,360.80 - 7.56 - 4.20 - 1,058.40 = 290.64 um high.
- South strip: the four 256x48 macros (118.78 um high) stand along the south
  edge in MX with their pins facing north, and take 4 x 596.48 = 2,385.92 um
  of the 3,094.08 um core width, which leaves 708.16 um for logic. From the
  west the row holds the west logic (AXI, registers, reference input, clocks,
  397.44 um), the two coefficient macros 20.16 um apart, capture macro A, the
  output gap of 150.24 um with the output flops, ``out_*`` and ``clk``,
  capture macro B and the east logic (TAP, BIST, scan pins, 120.16 um). The
  correlator sits above the capture macros and the sequencer above the
  coefficient macros.

In each partition the two lane buffers are stacked in the north-west corner,
the upper in R0 and the lower in MX, so that their pin edges face a common
channel of 100 um for the lane control. The links enter the north edge
east of the macros, the FIR fills the east side and the south, and outputs and
controls leave the south edge.

The outline was recomputed at RTL freeze from the measured area at 53%, and
each level's die area (802,691 um2 for the partition, 4,544,999 um2 for the
top) is a goal on ``die_area_um2`` in its limits, with the supply taps below
in the top's sign-off configuration.

Power grid and IR drop
----------------------

- Partition: Metal1 rails, Metal5 horizontal straps, which also cross the
  SRAMs' Metal4 supply pins, and TopMetal1 vertical straps, which are the
  partition's supply pins.
- Top: a TopMetal1 and TopMetal2 ring, TopMetal2 horizontal straps across the
  die (supply only) that drop onto the partitions' TopMetal1 straps and onto
  the top's own TopMetal1 straps, and a Metal5 grid over the top SRAMs.
  TopMetal1 also carries the top's signals between its straps.
- Each of the two rails (VDD, with the macros' ``VDDARRAY!`` joined to it, and
  VSS) is fed at five TopMetal2 taps on its ring: on the north side at 1/6,
  1/2 and 5/6 of the width (527.36, 1,582.08 and 2,636.80 um of the
  3,164.16 um die) and on the south side at 1/4 and 3/4 (791.04 and
  2,373.12 um). The taps lie on the centre lines of the ring sides, at
  y = 1,423.60 and 12.80 um for VDD and 1,408.60 and 27.80 um for VSS. These
  are the sources of the top's IR analysis.
- TopMetal2 lines wider than 5 um keep 5 um from a parallel neighbour that runs
  beside them for over 50 um (rule TM2.bR), rings and straps included. A
  project script measures this on the GDS.

Static IR drop may be at most 2% per rail at 1.25 times peak power. The drop
scales with current, so that is 2% / 1.25 = 1.6% at the peak workload's own
power. The drops of the two levels add, and we split the 1.6% as 0.4% inside
the partition (from its TopMetal1 pins) and 1.2% at the top (from the taps to
the partition pins and the top cells). The top's share is larger because its
straps carry the current of all four partitions from taps on the die edges.

Test
----

Scan is full, with four balanced chains per partition and four at the top
(``scan_in[19:0]``, chains 4k to 4k + 3 in ``u_pairk``, 16 to 19 in the top).
On the signed-off layout of release 1.9 a partition chain holds 615 or 616
flops and a top chain 688 or 689. Flops are swapped for scan flops after the floorplan
and stitched by location after global placement. TAP registers and the reset
synchronizers stay off the chains, no chain ends on the first stage of a
synchronizer, and a lock-up latch sits wherever a chain passes between the
``axi_clk`` and core branches. A scan shift simulation
flushes every chain on the final netlists.

Scan capture is timed as a mode of its own. With every register on ``tck``,
the paths that cross between ``clk``, ``axi_clk`` and ``tck`` in func (core
to AXI and back, core and TAP) are paths inside one clock there, with the
full hold check. ``scan_en`` is timed as data from the tester, so that the
turn between shift and capture is timed at every scan mux and clock gate.
No capture path needs masking on the tester for timing.

A stuck-at pattern set for the whole block is generated from the final
netlists by the project's own generator (``flow/atpg/``) and replayed on
them serially through the 20 chains. Its target is 95% test coverage at
each level with at most 0.5% of the collapsed faults aborted. The chains do
not load the SRAM macros, so their read data are unknown to it, except that
a pattern with two capture pulses can write a one-port macro through in the
first.

Memory BIST runs March C- {any(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); any(r0)} on all twelve macros, with both ports of the two-port
macros exercised. A March test is used because it reaches stuck-at,
transition, coupling and address decoder faults in a number of operations
linear in the memory size, as compared in *Research and Application of Dynamic
Burn in Test Technology for EEPROM Memory*, section 1.3 (Table 1). March C-
takes 10 operations per word, so 2,560 cycles or 19.2 us per port of a
256-word macro at 133.33 MHz, and about twice that where the two ports of a
lane buffer are tested in turn. Read data are registered and compared beside
each macro, and only fail flags travel to the controller. The run is launched
through the TAP, accepted only with every channel disabled and every pipeline
drained, and ends through the idle cycles of the ``*_BIST_EN`` rule when the
TAP is reset. It must pass in final-netlist simulation, and a fault planted in
a macro model must make it fail.

Timing across the hierarchy
---------------------------

All figures are at the slow corner with 3% setup uncertainty (0.225 ns on
``clk``, 0.45 ns on ``axi_clk``).

=================================== ====================================================================
Path                                Budget
=================================== ====================================================================
links, block pin to partition       7.5 - 3.4 - 0.225 = 3.875 ns from the north pin to the partition's
input register                      link input register, through the port's buffer in the link band
reference, block pin to top input   7.5 - 3.75 - 0.225 = 3.525 ns into the top's input register at the
register                            west edge
reference, top to partitions        one full cycle (7.275 ns) across at most 3 mm to every partition's
                                    reference register
``cfg_*``, ``coef_*``               registered at the top, one cycle to the partitions
partition outputs to top output     one full cycle over up to 2.2 mm, between clocks behind three gates
flops                               and behind one
top output flops to ``out_*``       7.5 - 4.9 = 2.6 ns, 2.375 ns after uncertainty, for clock-to-output
                                    (about 0.55 ns), the output buffer, the wire to the pin, the late
                                    derate on the launch clock and the port registers' offset from the
                                    mean
AXI ports                           15 - 6 - 0.45 = 8.55 ns inside the block for each port path
BIST reads                          macro clock-to-output about 5.3 ns, so read data are registered
                                    beside the macro and never cross the strip in the same cycle
=================================== ====================================================================

The partition is closed against pin budgets that give the top its share of
each cycle between the levels. Delays are counted from the mean clock arrival
at the partition's port registers, and ``doc/constraints.rst`` derives each
one from the wire delay of the top.

======================================== ====== ============================================
Partition pins                           Delay  Outside share
======================================== ====== ============================================
``link_*`` (input)                       3.6 ns the block's 3.4 ns, its buffer in the link
                                                band and the short wire to the partition pin
``ref_pulse``, ``cfg_*``, ``coef_*``,    3.1 ns top clock-to-output and up to 3 mm with
``bist_run`` (input)                            repeaters
``out_*`` (output)                       2.2 ns up to 2.2 mm to the output flops
``sts_*``, ``bist_done``, ``bist_fail``  2.8 ns up to 3 mm to the top's registers
(output)
======================================== ====== ============================================

Port registers at different gate depths are measured after the clock tree at
slow and fast, and the early ones are padded to stay within the sign-off
window around the mean. Flat timing across both levels is checked by a project
script on the final netlists and parasitics.

Reference model
---------------

``model/dla_model.py`` is the reference model in Python. It holds the
coefficient tables, the bit-exact FIR, a cycle model of a channel from its link
register to the top output register (window, lock, release, residency,
marker check, idle timeout and commit), the delay registers with the apply
snapshot and ``add_corrections``, the capture rule, the correlator, the
phase extractor's CORDIC and the correction formula. The CORDIC is bit-exact:
both sums are shifted left together until one reaches 2^29, their top 20 bits
are rotated sixteen times with angles in 2^-20 turn, and the angle is rounded
to 2^-16 turn. Against the exact phase of its input it errs by at most about
1 LSB for any vector length. ``python3 -m pytest model`` runs the model's
tests, and the figures below were printed by ``python3 model/dla_model.py``.

Coefficients in Q2.10 use at most half of the range. The largest tap is 1024
(a whole-sample delay) and the most negative is -176 (TAPS = 7), against
-2048 to 2047. The rounded taps of one phase sum to 1022 to 1026, a gain
error of at most 0.2%.

Interpolation error, worst of the 256 phases, for a tone of 1900 LSB against
the ideal delayed tone, with 12-bit input and output:

====== ================== ==================
TAPS   tone at 1/16       tone at 1/4
====== ================== ==================
4      3.4 LSB, -56.3 dB  223 LSB, -18.6 dB
5      2.7 LSB, -58.6 dB  157 LSB, -21.6 dB
6      3.0 LSB, -56.6 dB  95 LSB, -26.0 dB
7      3.9 LSB, -55.0 dB  68 LSB, -28.9 dB
8      3.0 LSB, -56.3 dB  43 LSB, -32.8 dB
====== ================== ==================

At 1/16 of the sample rate the error is set by the Q2.10 coefficients and the
12-bit samples, not by the filter length. At 1/4 it is the interpolator's own
error and falls with every added tap.

Corrections recover known skews within 1.2/256 sample for an ideal full-scale
tone at 1/16 and at 1/4. With the skews set by the FIR itself (64 random sets
of eight delays), the worst correction error is:

====== ============= =============
TAPS   tone at 1/16  tone at 1/4
====== ============= =============
4      1/256         10/256
5      2/256         24/256
6      1/256         4/256
7      2/256         10/256
8      2/256         3/256
====== ============= =============

Calibration therefore uses the tone at 1/16 (``TONE_STEP`` = 0x1000, the reset
value, with ``CAL_SCALE`` = 0x1000), which meets 2/256 sample for every TAPS and
measures skews of less than 8 samples either way. The tone must complete a whole
number of cycles in 256 samples (``TONE_STEP`` a multiple of 256).

``tests/cases`` holds the coefficient bank tables that the testbench loads,
``coefficients_taps4.hex`` to ``coefficients_taps8.hex``. Each has one comment
line and then 256 lines of 24 hex digits, the bank word of phase p on line
p + 2 with tap k at bits 12k + 11 to 12k. The command
``python3 tests/cases/gen_coefficients.py`` writes them from the model, and a
model test fails when a committed table differs from a fresh run.

Targets
-------

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is also checked at the fast corner.

================================== ================================================ ==============================
Target                             Limit                                            Checked by
================================== ================================================ ==============================
setup and hold                     clean in ``func``, ``shift``, ``capture`` and    sign-off timing
                                   ``bist``
throughput                         one sample per channel every cycle               ``+test=sustained``
latency beyond programmed delay    at most 12 cycles, equal on every channel        ``+test=latency``
                                   (8 to 10 planned)
reference pulse to release         at most 4 cycles, same edge in every partition   ``+test=latency``
                                   (2 planned)
idle standard-cell power           at most 15% of full load                         ``+test=idle``
one partition streaming            at most 40% of full load                         ``+test=partial``
flops behind clock gates           at least 90%                                     project script on the final
                                                                                    netlist
SRAM enables when idle             every one low                                    bench monitor in ``+test=idle``
static IR drop                     2% per rail at 1.25 times peak (0.4% partition,  sign-off IR analysis
                                   1.2% top, at peak)
partition start utilization        53%                                              floorplan check in CI
channels between partitions        under 25 um (20.16 um on the layout)             floorplan check in CI
scan                               four balanced chains per partition, four at the  scan shift simulation
                                   top
stuck-at patterns                  95% test coverage at each level, every pattern   ``make check-atpg``
                                   passing on the final netlists
memory BIST                        March C- passes on the final netlist, a planted  ``+test=bist``
                                   fault fails
size                               about 17,000 cells per partition, 12,000 at the  synthesis, run table
                                   top
================================== ================================================ ==============================
