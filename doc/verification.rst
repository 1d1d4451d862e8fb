Verification
============

The top-level testbench ``dla_tb`` (``tb/dla_tb.sv``) places ``dla_top`` once as
``dut`` and checks it through its ports alone, against a reference model that is
written from ``doc/interface.rst``. Every run compares every output sample of
every channel with the model in every cycle, and ends with ``BENCH PASS`` only
when nothing failed. Otherwise it prints ``BENCH FAIL`` with the first reason.

``make bench`` runs every run that ``design.json`` lists in the simulator and
fails when a run's last line is not ``BENCH PASS``. Our behavioural models in
``tb/models/`` stand in for the two SRAM macros and the two hand-placed kit
cells. Sign-off builds the same bench in Verilator and takes the SRAM models
from the ``[[macro]]`` entries of ``signoff/dla_top.toml`` and
``signoff/dla_pair.toml``, so the RTL runs, the netlist runs and the mutants
all use them. The twelve runs, before the reference event joined
``registers``, took 2.0 s of simulation together in the partition's bench check of the clean sign-off run
(``rtl_simulation_s`` in its report), about half of it in ``bist_faults``.

Bench structure
---------------

- Clocks. ``clk`` has the period given by ``+period_ns``, ``axi_clk`` toggles
  on every rising edge of ``clk`` so that it rises with every other one (in
  phase, as DR-1 requires), and ``tck`` runs at 40 ns with its own phase.
- Links and reference. Each link delivers the samples of a common source time
  after its own latency, with a marker every ``FRAME_LENGTH`` valid samples.
  Gaps, extra or missing markers and link stops are programmed per channel.
  When ``valid`` is low the sample and marker pins carry noise, except in the
  idle and partial runs, which hold them at zero. Sample values are a
  full-scale hash of channel and source time, or a cosine with a per-channel
  lead for calibration and for the sustained and partial power runs.
- AXI4-Lite master and TAP driver (``tb/axi_lite_master.sv``,
  ``tb/tap_driver.sv``). Inputs change half a cycle away from every sampling
  edge, and outputs are read on the falling edge of ``clk``. A read whose
  ``s_axi_rvalid`` rises at edge X returns ``STATUS`` as it stood after edge
  X - 1, and the bench takes X from the cycle at which it saw the response.
- SRAM models (``tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv``,
  ``tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv``). They have the kit's module
  names and ports and behave as the kit's models: ``*_BIST_EN`` hands a port,
  its clock included, to the BIST inputs, and a write with ``REN`` returns the
  written word. Without ``+sram_fault`` nothing else differs.
  ``tb/models/sram_fault.sv`` counts the rises of ``*_BIST_EN`` at the macro's
  clock and plants the n-th fault of ``+sram_fault=F1-F2-...`` in the n-th
  BIST run only. A fault reads ``PLACE.KIND.BIT``, or ``PLACE.KIND.BIT.ADDRESS``
  for a cell. The words of PLACE must appear in that order in the macro's
  instance path read without brackets, backslashes and spaces, so that
  ``pair0.channel1`` names the same macro in the RTL and in both netlists
  (``u_pair0.g_channel[1]...``, ``u_pair0.\u_g_channel[1]...`` and
  ``\u_u_pair0.g_channel[1]...``). The kinds are in the table below. A
  coupling fault reads ``PLACE.KIND.BIT.AGGRESSOR.VICTIM``, and the model
  prints a note at every write that couples and at every BIST read of the
  victim word, with the number of the read and the BIST cycle (rising edges
  of the macro's clock since ``*_BIST_EN`` rose).
- Reference model. The bank is filled with the Lagrange interpolator of order
  TAPS - 1 at TAPS/2 - 1 + p/256, rounded half away from zero to Q2.10, with
  ``TAPS`` read from ``dla_pkg``. The model runs the channel states, the marker
  window, residency, marker count and idle timeout, a delay line of TAPS + 7
  entries with the window at D, and the FIR with the contract's rounding and
  saturation. An output leaves 6 cycles after the read of its newest sample.
  This is the contract's t + R + 7 + D + TAPS/2 - 1 once R is counted from the
  write, one cycle after the pins.
- Register image. Every accepted AXI write updates the model's copy of the
  registers, staging register and bank. An accepted apply snapshots all eight
  ``DELAY`` registers at once.
- Commit detection. While an apply is pending, the model forms each output on
  both the old and the new sets. The first launch edge at which every channel
  matches the new set is the commit. Any cycle that mixes the sets, or matches
  neither, fails. The commit must fall between the first pulse after the apply
  plus ``COMMIT_DELAY`` and the first pulse after both the shadow load and any
  running capture, plus ``COMMIT_DELAY`` and 24 cycles.
- Correlation model. From the 256 captured words the model forms I and Q
  exactly with the contract's 12-bit table at the top 8 bits of the phase,
  takes atan2, and scales the difference to the reference channel by
  ``CAL_SCALE``. Every ``CORRECTION`` must lie within 2 of it, or within
  1 + 4 ``CAL_SCALE`` / 65536 where that is larger (about 5 at a scale of
  0xFF01).
- A watchdog ends a run after 60,000 cycles (80,000 in ``bist_faults``, whose
  twelve BIST runs take 70,370), and every AXI transfer fails after 400
  ``axi_clk`` cycles without a response.

=========================== =====================================================
Fault kind                  Effect during its BIST run
=========================== =====================================================
``cell0``, ``cell1``        bit BIT of the word at ADDRESS reads 0 (1) on both
                            ports
``reada0``, ``reada1``      bit BIT of ``A_DOUT`` reads 0 (1) on every port A read
``readb0``, ``readb1``      bit BIT of ``B_DOUT`` reads 0 (1) on every port B read
                            (two-port macro only)
``couple``                  a write through either port that takes bit BIT of
                            the word at AGGRESSOR from 1 to 0 sets bit BIT of
                            the word at VICTIM to 1
``coupleb``                 as ``couple``, for writes through port B alone
                            (two-port macro only)
=========================== =====================================================

The contract leaves some timing free, and the bench allows for it with these
bounds:

======================================= ================================================
Case                                    Bound used by the bench
======================================= ================================================
register write to channel enable,       32 ``clk`` cycles after the write response; a
window or release settings              reference pulse never falls inside that span
apply to all eight shadow sets full     100 cycles
disable of a streaming channel          outputs may end at any cycle from the write on,
                                        but a valid output after an invalid one fails
flags reaching ``CHANNEL_FLAGS``        read 300 cycles after the model's last flag
======================================= ================================================

Runs
----

Each run is selected with ``+test=NAME``. The review findings (DR-n from the
first review, R2-n from the second) are those of ``doc/design_review.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Run
     - What it checks
     - Covers
   * - ``sustained``
     - All eight channels stream a full-scale tone. A capture, an apply
       accepted during the capture (its commit held until the capture has
       ended), a correlation and a second update during the correlation.
       Corrections against the model. Prints ``samples_per_cycle`` (must be
       8.0), and ``peak_start_ns`` and ``peak_end_ns`` around the capture and
       correlation.
     - throughput, power, DR-11
   * - ``idle``
     - Channels stream, then every link stops. After the idle timeout no
       output is valid, every channel reports a window error on each pulse,
       and ``STATUS`` shows nothing streaming and drained. Prints
       ``window_start_ns`` and ``window_end_ns`` for the idle power.
     - DR-3
   * - ``partial``
     - Only channels 0 and 1 (``u_pair0``) stream, with different delays and
       the sustained run's tone, so that the two runs' power compares like
       data. Prints the same window figures for the partial power.
     - DR-3
   * - ``delay_update``
     - Two updates with phase wraps from 3.255 to 4.000 and from 4.000 to
       3.255 in every pair, and full-range steps, each landing on one sample
       in every channel. A second apply while pending gets SLVERR and sets
       apply refused. A ``DELAY`` write just after an apply joins only the
       next update. While the apply is pending, a bank write of a phase in use
       is refused, and bank reads, one issued right behind the apply, are
       served. A third
       update at ``COMMIT_DELAY`` 1 checks that 0, 1 and 8 give the same
       latency after pulse plus ``COMMIT_DELAY`` (0 counting as 1). After a
       fresh reset, in the same run, captures meet commits at
       ``COMMIT_DELAY`` 0, 1, 2 and 16, eight each, alternating two delay
       settings. Capture commands go back to back from 12 to 18 edges before
       pulse plus ``COMMIT_DELAY``, retried on SLVERR until one is accepted.
       The pulse period of 129 cycles and four start points at each parity of
       the commit edge put the first command after the commit on each of the
       eight edges that follow it. A captured word set that spans the first
       output of the new setting fails, and so does a refused command whose
       capture would have started on the new setting. Each ``COMMIT_DELAY``
       must give at least one capture whose word 0 is that first output.
     - DR-8, DR-12, R7-1
   * - ``latency``
     - Link latencies of 20 to 60 cycles with the enable 40 cycles into a
       frame: every channel locks the same frame and the outputs are equal.
       Latency measured as R + D + 7 + TAPS/2 - 1 on every channel (at most
       12), with the first output 2 + ``RELEASE_DELAY`` cycles after the pulse
       plus the pipeline. Markers spread from 11 cycles before to 9 after the pulse,
       caught by a shifted window. Markers one cycle before, at the first,
       at the last and one cycle after a two-cycle window. A reference
       period of 1000 cycles with link latencies of 2 to 5 keeps streaming
       through the next pulse.
     - DR-2, DR-4, R2-1, R2-3
   * - ``link_errors``
     - One- and two-cycle gaps (exactly TAPS and TAPS + 1 invalid outputs),
       an extra and a missing marker, gaps of exactly the idle timeout
       (re-lock) and one cycle less (lock kept), a link stopped and
       restarted, a channel disabled and re-enabled mid-stream, an empty
       marker window, residency R = 0 and 256 (flagged) beside R = 1 and 255
       (streaming), and ``RELEASE_DELAY`` 0.
     - DR-5, DR-7, R2-1
   * - ``resets``
     - ``trst_n``, ``axi_aresetn`` (with an apply pending and its pulse far
       off, which must not commit) and ``rst_n`` alone in mid-traffic, an access in the first
       cycle after each, each reset at its minimum length alone and all three
       together, and ``rst_n`` or ``axi_aresetn`` in every cycle of a core
       read and a core write. ``axi_aresetn`` in every cycle of a bank read
       with the block disabled, each followed by a ``CORRECTION`` read and a
       bank read that must return their own data. Bank writes of garbage
       issued 0 to 3 cycles after ``rst_n`` falls, which must leave the
       phase unchanged. A single pulse at each cycle after the release of
       ``rst_n``, which must arm every channel or none.
     - R2-2
   * - ``registers``
     - Reset values, read-write fields, read-only, unmapped and unaligned
       addresses, ``WSTRB``, W1C, ``irq``, every SLVERR case that needs no
       traffic, a
       read and a write in the same cycle, a bank read during an apply,
       capture-buffer reads during a capture, the capture and commit
       interlock, block enable cleared mid-stream with core accesses still
       answered, and an apply and a correlation started with the block
       disabled that still complete.
     - DR-5, DR-11
   * - ``calibration``
     - A tone with a known lead per channel at ``TONE_STEP`` 0x1100 (17
       periods in 256 samples, reaching every sine table entry), capture,
       correlation,
       corrections within 2/256 sample of the model, ``add_corrections``
       saturating at both ends, the corrections landed and the remaining skew
       measured (under 3/256), and a capture over a link gap that fails and
       is refused by correlate, and after which every ``CORRECTION`` is
       invalid and ``add_corrections`` is refused. Then a weak tone (amplitude
       10, ``TONE_STEP`` 0x0101, ``CAL_SCALE`` 0xFF01, leads an eighth of a
       period apart), correlated on the tone and again eight table steps off
       it. Its sums need the normalization, and samples 252 to 255 sit just
       below a table step, so a phase accumulator that does not start at 0
       moves the phases.
     - DR-13
   * - ``bist``
     - IDCODE after reset and by instruction, BYPASS and an unused code,
       scans through Pause-IR and Pause-DR, a BIST start with channels
       enabled refused in ``test_mode`` (core on ``tck``), a
       BIST start while streaming refused, a full March C- run that passes
       with its fail bits settled and stable, AXI refusals during the run,
       apply and correlate refused after it, a run ended by ``trst_n``, and
       streaming again after the bank is reloaded and marked valid.
     - DR-6, DR-10
   * - ``bist_faults``
     - Eleven BIST runs through the TAP right after reset, each with one fault
       planted by ``+sram_fault``: stuck cells in the lane buffers of
       ``u_pair0`` channel 1 (bit 11) and ``u_pair2`` channel 0 (bit 0 of the
       last word) and in coefficient macro 1 (bit 40), port A read faults in
       both lane buffers of ``u_pair0`` (bits 3 and 13) and in capture macro A
       (bit 23), port B read faults in ``u_pair3`` channel 0 (bit 4) and
       ``u_pair1`` channel 1 (bit 9), and three coupling faults that only the
       last March element reads (below). Every run must end with ``done`` and
       the fail bit of that macro alone, read twice the same, and ``done`` must
       clear after the request. All eight channels then stream for 300 cycles
       after the bank is reloaded, so that every lane buffer and its read port
       hold traffic, and a last run with no fault must pass.
     - memory BIST faults, DR-10
   * - ``drain``
     - Each channel streams alone and is disabled, twice with different
       offsets. The first time the link runs until the disable. The second
       time it ends two or three reads before the disable lands, at a cycle
       worked out from the first time's disable latency. ``STATUS`` is read so
       that its data are taken either at the edge before drained must rise, as
       ``doc/interface.rst`` gives it from the last valid output, or at that
       edge, and each channel gets both cases. A second read follows at once.
     - DR-5
   * - ``registers``, second part
     - After ``registers``, the same run resets the block and checks the
       reference pulse event, since the sign-off command allows twelve runs.
       With the block disabled for most of the part, EVENTS[6] is 0 after
       reset and while no pulse arrives, and is set by each pulse, on either
       phase of ``axi_clk``. Each pulse sets it again after a write of 1 has
       cleared it. W1C of 0x40 clears it and leaves apply done, and writes of
       0 and 0x3F leave it. ``irq`` stays low on every cycle before a pulse,
       rises at most 6 cycles after it with IRQ_ENABLE[7] set and falls after
       the clear. It stays low with IRQ_ENABLE 0x7F. IRQ_ENABLE reads back
       bit 7.
     - EVENTS[6]

Every run also checks that ``tdo`` changes only on a falling edge of ``tck``,
and prints ``FIGURE cycles``.

Last March element
------------------

The engine (``rtl/mbist_engine.sv``) runs March C- once through port A and,
on a two-port macro, once more through port B. The fault model counts BIST
cycles as rising edges of the macro clock since ``*_BIST_EN`` rose, and the
elements fall in these cycles of the port A pass:

======= ============ =============== ===============
Element Operations   Addresses       BIST cycles
======= ============ =============== ===============
0       w0           0 up to 255     1 to 256
1       r0, w1       0 up to 255     257 to 768
2       r1, w0       0 up to 255     769 to 1280
3       r0, w1       255 down to 0   1281 to 1792
4       r1, w0       255 down to 0   1793 to 2304
5       r0           0 up to 255     2305 to 2560
======= ============ =============== ===============

The port B pass adds 2560. Every element reads each word once, so read k of a
word within a pass belongs to element k.

A coupling fault whose aggressor lies below its victim is found by element 5
alone. In element 2 the aggressor falls from 1 to 0 before the victim is
reached, while the victim still holds 1. In element 4 the victim has already
been read and written 0 when the aggressor falls, and its next read is the
r0 of element 5. Writes of 1 never trigger the fault, and element 0 writes
the victim after the aggressor.

``bist_faults`` plants three of them. The failing read of the port B fault
is the last read of the whole BIST run.

==================================== ======================= ============ ==========
Fault                                Macro                   Failing read MBIST_STAT
==================================== ======================= ============ ==========
``buffer.macro1.couple.47.254.255``  capture macro B         cycle 2560   0x201
``pair3.channel1.couple.15.0.128``   ``u_pair3`` channel 1   cycles 2433  0x021
                                                             and 4993
``pair1.channel0.coupleb.7.254.255`` ``u_pair1`` channel 0   cycle 5120   0x009
==================================== ======================= ============ ==========

The notes of the port B fault in ``make bench``
(``build/sim/test=bist_faults.log``, path shortened)::

    u_pair1.g_channel[0]... BIST cycle 2560, port A read 5 of word 255, bit 7 reads 0
    u_pair1.g_channel[0]... BIST cycle 3327, port B read 1 of word 255, bit 7 reads 0
    u_pair1.g_channel[0]... BIST cycle 3838, port B write of 0 to word 254 sets word 255 bit 7, which held 1
    u_pair1.g_channel[0]... BIST cycle 3839, port B read 2 of word 255, bit 7 reads 1
    u_pair1.g_channel[0]... BIST cycle 3841, port B read 3 of word 255, bit 7 reads 0
    u_pair1.g_channel[0]... BIST cycle 4353, port B read 4 of word 255, bit 7 reads 1
    u_pair1.g_channel[0]... BIST cycle 4356, port B write of 0 to word 254 sets word 255 bit 7, which held 0
    u_pair1.g_channel[0]... BIST cycle 5120, port B read 5 of word 255, bit 7 reads 1

Reads 1 to 4 return what the march expects, and the victim bit changes only
at the element 4 write of word 254. The other two faults show the same
pattern in their own cycles (element 4 writes at 1796 in capture macro B, and
at 2304 and 4864 in ``u_pair3`` channel 1).

A copy of the engine whose element 5 reads never reach the compare fails
``bist_faults`` on exactly these three runs, each with status 0x001, while
the eight other faults are still reported (``runs/bist_last_element.rst``).
``make check-bist-case`` plants the port B fault and the one-port fault in
copies of the kit's models and finds them on the final netlists, with the same
cycles in its notes (``doc/checks.rst``).

Contract readings
-----------------

Where ``doc/interface.rst`` leaves a choice open, the bench takes the reading
below.

- A marker taken from the pins at edge m is m - (t + 2) cycles after the
  pulse reaches the channel, with t the edge at which the pulse is taken from
  its pin. The window therefore accepts it when m - t - 2 lies from
  ``WINDOW_START`` to ``WINDOW_START + WINDOW_LENGTH - 1``. The latency run
  places markers one cycle before, at the first, at the last and one cycle
  after the window.
- "No valid sample for 256 + TAPS + 7 cycles" counts cycles at the link pins,
  so a gap of exactly that length re-arms the channel and a gap one cycle
  shorter keeps its lock.
- A disabled channel may end its valid outputs at any point between the
  pipeline drain and the delay line drain, but never repeats an output.
- A core reset clears bank valid, so software marks the bank valid again after
  ``rst_n``. The bench does this when ``STATUS[5]`` reads 0.

Gaps
----

- Two rules of ``doc/interface.rst`` pass with either answer in the bench:
  ``BANK_COMMAND[2]`` (mark valid) during a pending apply, which the RTL
  serves, and the commit of an apply held by a capture, which the RTL issues
  after the first pulse that follows the capture's end. The bench only
  requires that no captured word uses the new set.
- The core flops whose values an answer carries take the core reset from one
  register (``doc/plan.rst``, Clocks, resets and modes). A zero-delay
  simulation cannot show the skew of the reset tree that this guards
  against, so ``make check-core-reset`` checks the structure of the final
  netlist instead (``doc/checks.rst``), and no gate-level run delays one
  branch of the tree.

- Every SRAM enable being low when idle (DR-3) is not checked by the bench,
  which sees only the ports. ``make check-sram-idle`` reads the idle run's
  activity on the final netlists instead. It needs MEN, BIST_EN and BIST_MEN
  of every port of all twelve macros (60 pins) low for the whole window of
  the idle power figure, and fails on a missing macro, pin or window. It
  reads one zero-delay run, and leaves out WEN and REN, which act only with
  MEN high.
- Only the port B coupling fault (``u_pair1`` channel 0 in ``bist_faults``,
  ``u_pair0`` channel 0 in ``make check-bist-case``) tests the margin of
  DR-10, where fail must be set one cycle before the engine's done. The
  one-port engines end their march at BIST cycle 2560, long before the run's
  ``done``, and every run is without delays. The engine copy that drops the
  last element's compare ran on the RTL only.
- Scan, timing budgets and clock arrivals (DR-1, DR-9, DR-14, DR-16) belong to
  sign-off.
- An AXI reset alone never reaching a core register asynchronously (R2-2) is
  a property of the netlist's structure, which the bench sees only at the
  ports. ``make check-axi-reset`` traces the final top netlist from every
  flop on ``axi_clk`` whose asynchronous reset comes from ``axi_aresetn``
  through combinational logic, and fails if it reaches a flop, latch, macro
  or clock gate on ``clk`` or a partition input other than through a listed
  synchronizer. Clock gates on ``axi_clk`` count as AXI-side endpoints,
  because their latch holds the enable while the clock is high. The check
  does not look inside the partitions, does not analyse ``test_mode`` at 1,
  and does not show that the synchronous resets themselves are in place.
- The cycle at which the partitions leave core reset is not fixed by the
  contract, so the bench only checks that they agree. A single reference
  pulse at each of the eight cycles after the release of ``rst_n`` must arm
  every channel or none.
- ``test_mode`` must change only while ``clk``, ``axi_clk`` and ``tck`` are
  all low, because the test clock muxes would otherwise pass an edge that a
  chip, which changes ``test_mode`` with its clocks stopped, never sees. The
  bench's ``select_test_clock`` waits for that, and a check in the bench
  fails any change of ``test_mode`` while one of the three is high or in the
  same time step as one of their edges. The task of release 1.6, which
  waited only for ``clk`` and ``tck``, fails the check at 6.666 ns, where
  ``axi_clk`` was still high (``make check-bench-clock-case``). The bench
  does not test a change of ``test_mode`` with the clocks running, which the
  design does not support.
- ``make check-bench-capture-case`` puts back into a copy of the RTL an
  apply that stops being pending on its commit's edge, and passes only when
  ``delay_update`` then fails with a capture that mixes two settings. It runs
  in CI and among the own checks.
- Scan capture is exercised by the stuck-at patterns on the final netlists
  without delays, and on a share of them with sign-off's delays
  (``doc/checks.rst``, Stuck-at patterns). The pattern generator's model
  is shown true against the simulator on random loads, one-pulse and
  two-pulse, on the partition and the whole block; the top's flops are
  compared inside the block, not alone. The non-scan flops (the TAP and the
  reset synchronizers) are not compared, since nothing observes them. The
  SRAMs' write-through, which the two-pulse patterns rest on, is that of the
  kit's behavioural model and was checked against nothing else. The
  14.3% of the faults that lie on shift and clock paths are credited to the
  chain test by the model's structure, not by simulation. 100 of them,
  planted one at a time, failed the chain test's replay
  (``make replay-planted-chain-block``, a run of its own, not among the own
  checks).

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level. The partition's draw is run on this bench with ``dla_pair``
mutated.

========== ================= ===================
Level      All modules       Control logic
========== ================= ===================
dla_top    28 of 30 (26)     20 of 20 (14)
dla_pair   26 of 30 (26)     19 of 20 (14)
========== ================= ===================

The figure in brackets is the number needed. The figures come from the
whole sign-off runs of the clean ``make signoff`` of commit b43ab84
(``runs/release_1.1.rst``), with the twelve runs above, and are the same as
in release 1.0.

``bist_faults`` catches the BIST engine mutants that survived the draw before
it: one bit of the compare, the port A read enable, port B selected for the
whole run, port B reads dropped, issue outside SETTLE and MARCH, and the port
B read enable without its reset. Issue outside SETTLE and MARCH lets the
sequencer run on after the march, so that the next run starts with a read
that compares whatever the last run and the traffic after it left in the
lane buffer and on its read port. A port B read enable without its reset
keeps a power-up 1 until the first BIST run, since nothing opens the channel
gate before it, and that run then compares a word that was never written.
``drain`` catches the FIR window's busy flag stuck at 0 and its delay line
term stuck at 0, which raise drained 9 - D and 6 - D cycles early for
offsets D up to 6.

The survivors below change no port with clean macros and resets of at least
their stated length, so no test at the ports can catch them:

- A register whose asynchronous reset is lost but which loads its reset
  value at the first clock edge of a core reset. The partition reset
  synchronizer's output and ``sts_underflow`` (both in the partition's draw)
  run on the partition clock, which the root gate keeps running while core
  reset is asserted. ``read_valid`` (partition) and ``sum_valid`` in
  ``fir_sum`` (top) sit behind the channel gate but open it themselves,
  because a 1 in either makes the channel's pipeline busy. Their inputs are
  in reset at that edge, and the top's output, status and event registers
  are still in reset, so nothing reaches a port. A lane buffer word written
  in that edge is written again before it is read.
- The idle counter with bit 4 inverted in its increment (partition). From
  zero, the count after k increments is k with bit 4 inverted when k is odd.
  The timeout compares with 270, which is even, and the only k that gives 270
  with bit 4 inverted is 286, which is even too. The timeout therefore comes
  after exactly the same number of cycles, and the counter restarts from zero
  at every valid sample. The mutant is equivalent, but the proof does not
  finish in time.
- The done flag of channel 1's BIST engine stuck at 1 (partition). The
  partition's ``bist_done`` is the AND of both engines' done flags. Both
  engines leave reset together, take the same run level from the partition's
  input register and step through the same states whatever their macros
  return, so channel 0's done flag equals channel 1's at every edge.
- The root gate held open in every state (top). Power aside, only the
  partitions' release from reset after ``rst_n`` with the block disabled
  moves by one cycle, which the contract leaves open.
