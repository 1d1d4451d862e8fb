Interface
=========

Kerguelen-DLA takes eight converter links, holds each channel's samples in a
lane buffer until a common release point, applies a per-channel fractional
delay with a polyphase FIR and drives eight aligned 12-bit samples every cycle.
This document gives what is seen at the ports and registers of ``dla_top`` and
``dla_pair``, to the level needed to verify the block from it.

Clocks and resets
-----------------

=============== ========= ======================================================
Port            Period    Use
=============== ========= ======================================================
``clk``         7.5 ns    sample clock, all data path and memories
``axi_clk``     15 ns     AXI4-Lite and the register file, rising with every
                          other rising edge of ``clk``
``tck``         40 ns     TAP, and the shift clock in scan mode
``rst_n``       async     core reset, active low
``axi_aresetn`` async     AXI reset, active low
``trst_n``      async     TAP reset, active low
=============== ========= ======================================================

Each reset is asserted asynchronously and released through a synchronizer in
its own clock domain. In scan shift (``test_mode`` = 1) the synchronizers are
clocked by ``tck`` and stay off the scan chains, so ``rst_n`` and
``axi_aresetn`` must be held high there; the synchronizers then keep every
register out of reset from the second ``tck`` edge on. With ``test_mode`` = 1
every core and AXI register is clocked by ``tck``. With ``scan_en`` low they
keep their function at that rate (scan capture), so the TAP and the memory
BIST controller answer as in ``func``. For example, a BIST start is still
refused while a channel is enabled. The minimum assertion
lengths are:

=============== ================ ==================================================
Reset           Minimum length   Reason
=============== ================ ==================================================
``rst_n``       8 ``clk`` cycles the AXI side learns of a core reset through a
                                 two-flop synchronizer on ``axi_clk`` (two AXI
                                 cycles, four ``clk`` cycles), and must see it
                                 before the core leaves reset, so that a core
                                 access in flight is never served after the
                                 release
``axi_aresetn`` 4 ``axi_clk``    two cycles for the synchronizer that turns it
                cycles           into a synchronous reset of the register file,
                                 and two more for the core to see the cleared
                                 block enable
``trst_n``      2 ``tck`` cycles the TAP controller and instruction register
                                 reset asynchronously; the BIST request it
                                 clears reaches the core through a synchronizer
=============== ================ ==================================================

Effect of each reset alone:

- ``rst_n`` low: every core register returns to reset, links are ignored,
  ``out_valid`` is low and every SRAM enable is low. Accesses to core
  resources, which are the writes of COMMAND, BANK_COMMAND and
  CAPTURE_COMMAND and the reads of CORRECTION and CAPTURE_DATA, end with
  SLVERR. Every other access is answered normally, those of BANK_ADDRESS,
  BANK_DATA and CAPTURE_ADDRESS and the reads of the command registers
  included. A core access already waiting when the reset arrives ends with
  SLVERR, or with OKAY and the resource's own data, never with cleared data.
  A pending apply, capture or correlation is abandoned, with no commit and
  no event. Bank valid, CORRECTION and CAPTURE_DATA are core registers,
  which ``rst_n`` clears and ``axi_aresetn`` leaves. A BIST run ends, and if
  the TAP's request is still 1 a new run starts after the release, under the
  usual start conditions. The first AXI access after the release of
  ``rst_n`` is served normally once the AXI side has seen the release (at
  most 4 ``clk`` cycles later); until then it ends with SLVERR.
- ``axi_aresetn`` low: ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
  ``s_axi_bvalid`` and ``s_axi_rvalid`` are low and ``irq`` is low. The register
  file returns to its reset values on an ``axi_clk`` edge (a synchronous reset
  from the synchronized ``axi_aresetn``), so block enable clears and streaming
  channels stop and drain as after a software disable. The reset never reaches
  a core register asynchronously, and a BIST run goes on. A pending apply
  can still commit on the first two ``clk`` edges after ``axi_aresetn``
  falls, before the register file's synchronous reset reaches the update
  sequencer. After them the apply is abandoned and no commit is issued for
  it. A core access cut off by the reset is abandoned too. It may still have
  taken effect, but the next core access is served normally and answered
  with its own data.
- ``trst_n`` low: the TAP returns to Test-Logic-Reset with IDCODE selected. A
  running memory BIST ends through its idle cycles, as when the request is
  cleared.

Top-level ports
---------------

================================ ===== ======= =====================================================
Port                             Dir   Edge    Function
================================ ===== ======= =====================================================
``clk``                          in    south   sample clock
``rst_n``                        in    west    core reset
``link_sample[95:0]``            in    north   channel c at bits 12c+11:12c, 12-bit two's complement
``link_valid[7:0]``              in    north   sample valid per channel
``link_frame[7:0]``              in    north   frame marker, counted only with valid
``ref_pulse``                    in    west    periodic reference, one cycle high
``axi_clk``, ``axi_aresetn``     in    west    AXI clock and reset
``s_axi_awaddr[11:0]``,          in    west    write address channel
``s_axi_awvalid``
``s_axi_awready``                out   west
``s_axi_wdata[31:0]``,           in    west    write data channel
``s_axi_wstrb[3:0]``,
``s_axi_wvalid``
``s_axi_wready``                 out   west
``s_axi_bresp[1:0]``,            out   west    write response
``s_axi_bvalid``
``s_axi_bready``                 in    west
``s_axi_araddr[11:0]``,          in    west    read address channel
``s_axi_arvalid``
``s_axi_arready``                out   west
``s_axi_rdata[31:0]``,           out   west    read data channel
``s_axi_rresp[1:0]``,
``s_axi_rvalid``
``s_axi_rready``                 in    west
``irq``                          out   west    level interrupt, on ``axi_clk``
``out_sample[95:0]``             out   south   aligned samples, channel c at bits 12c+11:12c
``out_valid[7:0]``               out   south   aligned sample valid per channel
``tck``, ``tms``, ``tdi``,       in    east    IEEE 1149.1 TAP
``trst_n``
``tdo``                          out   east    changes on the falling edge of ``tck``
``test_mode``                    in    east    0 in ``func`` and ``bist``, 1 in ``shift``
``scan_en``                      in    east    scan shift enable
``scan_in[19:0]``                in    east    chains 4k to 4k+3 in ``u_pairk``, 16 to 19 in the top
``scan_out[19:0]``               out   east
================================ ===== ======= =====================================================

Partition ports (``dla_pair``)
------------------------------

Every input but ``clk``, ``rst_n``, ``scan_en`` and ``scan_in``
is registered inside the partition before use, and every output leaves from a
register. Channel 0 of a partition is bits 11:0 of its sample buses, channel 1
bits 23:12.

============================ ===== ========================================================
Port                         Dir   Function
============================ ===== ========================================================
``clk``, ``rst_n``           in    core clock after the root gate, core reset
``scan_en``                  in    scan shift enable
``scan_in[3:0]``             in    scan chains
``scan_out[3:0]``            out
``link_sample[23:0]``,       in    the two links (north edge)
``link_valid[1:0]``,
``link_frame[1:0]``
``ref_pulse``                in    reference pulse after the top's input register
``cfg_channel_enable[1:0]``  in    channel enable (CTRL block and channel enables)
``cfg_frame_length[11:0]``   in    valid samples per frame
``cfg_window_start[11:0]``   in    marker window start, cycles after the pulse
``cfg_window_length[7:0]``   in    marker window length in cycles
``cfg_release_delay[11:0]``  in    release delay, cycles after the arming pulse
``coef_valid``               in    one-cycle load of a shadow set
``coef_select``              in    channel of the pair that ``coef_valid`` loads
``coef_offset[2:0]``         in    integer offset D
``coef_taps[95:0]``          in    tap k at bits 12k+11:12k, Q2.10, for the phase in use
``coef_commit``              in    one-cycle switch of both channels to their shadow sets
``out_sample[23:0]``         out   partition output register
``out_valid[1:0]``           out
``sts_streaming[1:0]``       out   level: channel released and reading
``sts_shadow_full[1:0]``     out   level: shadow set loaded since the last commit
``sts_underflow[1:0]``       out   one-cycle event: residency below 1 at release
``sts_overflow[1:0]``        out   one-cycle event: residency above 255
``sts_marker_error[1:0]``    out   one-cycle event: a marker off its expected place
``sts_window_error[1:0]``    out   one-cycle event: no marker in the window
``sts_drained``              out   level: no channel locked or streaming and no valid
                                   sample in the pipeline
``bist_run``                 in    level: memory BIST of both lane buffers
``bist_done``                out   level: run finished, ``bist_fail`` settled
``bist_fail``                out   level: a compare failed in this run
============================ ===== ========================================================

Channel operation
-----------------

Each channel is in one of five states.

============ ===============================================================================
State        Behaviour
============ ===============================================================================
DISABLED     Channel enable low. No macro access, output invalid.
ARMED        Enabled, waiting for a reference pulse.
WINDOW       From the arming pulse, a marker (``frame`` with ``valid``) is accepted only
             from ``WINDOW_START`` to ``WINDOW_START + WINDOW_LENGTH - 1`` cycles after the
             pulse reaches the channel. Markers outside the window are ignored. No marker
             in the window: ``window_error`` and back to ARMED as the window ends.
LOCKED       The first marker in the window is written at the lane buffer's write pointer,
             whose address is recorded. From then on one entry ``{valid, frame, sample}``
             is written every cycle, holes included.
STREAMING    ``RELEASE_DELAY`` cycles after the arming pulse reached the channel, reads
             start at the marker's address, one entry every cycle.
============ ===============================================================================

The residency R (read edge minus write edge of one entry) must be 1 to 255.
At release, a channel still waiting for its marker, or whose marker was written
in the release cycle, flags ``underflow`` alone, also when its window ends in
that cycle, and returns to ARMED. A locked channel whose marker has been held
256 cycles before release flags ``overflow`` and returns to ARMED. A read and
a write of one address in the same cycle therefore never happen.

After lock the channel counts valid samples; a marker must arrive every
``FRAME_LENGTH`` valid samples. The count runs on from the locked marker, so a
misplaced marker does not move the place where the next one is expected. A
marker elsewhere, or a missing one, flags ``marker_error``; the channel keeps
streaming. ``FRAME_LENGTH`` must not be 0.

When the samples taken from a LOCKED or STREAMING channel's link at
256 + TAPS + 7 consecutive edges are all invalid, the channel returns to ARMED
at the next edge, and a pulse that reaches it from the edge after that on arms
it. Its macro enables go low at once and its clock gate closes once its
pipeline holds no valid sample.

Disabling a channel stops writes and reads at once. Samples already past the
read stage drain, and ``out_valid`` falls after the last of them; the channel's
gate then closes. A valid output is never repeated.

STATUS[6] (drained) is set once no channel is locked or streaming, no
pipeline holds a valid sample and ``out_valid`` is low. A streaming channel
whose link has gone quiet therefore holds drained low until its time-out,
although every valid sample has left. When a disabled channel is the last to
drain, drained rises at the latest of these ``clk`` edges, counted from the
edge L that launched the channel's last valid output, with D its offset:

- L + TAPS + 3 - D, when the newest sample of that output has left the delay
  line of TAPS + 7 entries,
- L + TAPS - 3, when it has left the window register,
- L + 2, when the stages behind the window are empty.

Each includes the two edges through the partition's status register and
STATUS. With TAPS = 8 drained rises at L + 11 - D, and at L + 5 for D = 6 and
7. Valid samples that a channel read after the newest sample of its last valid
output, too few after a hole to fill a window, hold drained low in the same
way until they have left. STATUS reaches the AXI side without a synchronizer,
because ``axi_clk`` rises with every other ``clk`` edge. A read returns it as
it stood after the ``clk`` edge before the ``axi_clk`` edge at which
``s_axi_rvalid`` rises.

FIR
---

For phase p and integer offset D the output is

    y[n] = sat12( (sum over k = 0..TAPS-1 of h_p[k] * x[n - D - k] + 512) >>> 10 )

with x the 12-bit samples read from the lane buffer, h_p[k] the 12-bit Q2.10
coefficients, full-precision products and sum, rounding by adding 512 before
an arithmetic shift right by 10, and saturation to -2048..2047.
``out_valid`` for y[n] is the AND of the valid bits of the TAPS samples
x[n - D] to x[n - D - TAPS + 1]. An output built on a hole is therefore
invalid, and its sample bits are then don't care.

The bank is filled with a centred interpolator: the set for phase p delays by
TAPS/2 - 1 + p/256 samples. The project's coefficient set is the Lagrange
interpolator of order TAPS - 1 at that delay, rounded to Q2.10; taps TAPS to 7
of each phase are zero.

Latency. A sample taken from the link pins at a ``clk`` edge t is the centre
of the interpolation in the output that leaves on ``out_sample`` after edge
t + R + 7 + D + TAPS/2 - 1 + p/256, where TAPS/2 is exact (3.5 for TAPS = 7).
With TAPS = 8 that is 10 cycles beyond R and D + p/256, at most 10 for every
TAPS from 4 to 8, and the same on every channel. The first output whose whole
window holds the marker's sample and later ones leaves after edge
t + R + 7 + D + TAPS - 1. A reference pulse sampled at edge t reaches every
channel at edge t + 2; release (the first read) is at edge
t + 2 + ``RELEASE_DELAY``. The marker window is counted the same way: a
marker sampled at edge m is in the window when m - (t + 2) lies from
``WINDOW_START`` to ``WINDOW_START + WINDOW_LENGTH - 1``. A pulse is ignored
while a channel is in WINDOW, LOCKED or STREAMING. A window without a marker
returns the channel to ARMED as it ends, so the next pulse arms it even before
the release point of the pulse that armed it.

Delay updates
-------------

``DELAY[c]`` holds offset and phase for channel c. A write of ``apply`` to
``COMMAND`` copies all eight ``DELAY`` registers in one cycle into the apply
snapshot; later writes to ``DELAY`` do not change that update. The update
sequencer then, for each channel in turn, reads the bank at the snapshot's
phase (both bank macros in one cycle) and sends offset, phase and taps to the
channel's partition, which fills the channel's shadow set. When all eight
shadow sets are full, the commit is issued ``COMMIT_DELAY`` cycles after the
next reference pulse reaches the top, through an equal-depth pipeline, so
every channel switches offset, phase and coefficients on the same clock edge
and the same output sample. The window mux and the coefficients change
together, so a phase wrap with its one-sample offset step skips, repeats or
mixes no output sample. Partitions never refuse a commit.

With t the edge at which that pulse is sampled, the first output computed
with the new settings leaves after edge t + ``COMMIT_DELAY`` + 7
(``COMMIT_DELAY`` 0 counting as 1). ``COMMIT_DELAY`` is read when the pulse
reaches the top. The apply stops being pending at edge t + ``COMMIT_DELAY`` + 4
(STATUS[1] one edge later), so a capture accepted after that starts with the
first output computed with the new settings or a later one.

An apply held by a running capture commits after the first pulse that
reaches the top once the capture has ended, ``COMMIT_DELAY`` cycles after it
as usual, so a capture never spans a delay change.

Capture and calibration
-----------------------

A ``capture`` command records the next 256 aligned output words of all eight
channels into the capture buffer (address = sample index, channels 0 to 3 in
macro A, 4 to 7 in macro B, channel c at bits 12(c mod 4)+11:12(c mod 4)).
A channel's enable (block and channel enable) counts at each of the 256
words, and a word at which an enabled channel's ``out_valid`` is low fails the
capture, which correlation then refuses. A channel, or the block, disabled
during a capture therefore does not fail it, and that channel's correction
from it is not meaningful. STATUS[7] is set at the first failing word.
EVENTS[3] is set at the end of a failed capture, on the ``axi_clk`` edge that
sets EVENTS[2] or on the next one.

A ``correlate`` command processes each channel in turn: for n = 0..255 the
phase accumulator is ``n * TONE_STEP`` (16 bits), the quarter-wave table gives
cos and sin at the top 8 bits of the phase, and
I = sum x[n] cos, Q = -sum x[n] sin accumulate in 32 bits. ``TONE_STEP``,
``CAL_SCALE`` and the reference channel are taken at the command. An
iterative CORDIC in vectoring mode gives the phase of (I, Q) in units of
2^-16 turn. The table entry for phase k/256 turn is
round(2047 sin(2 pi k / 256)). The sums are normalized before the CORDIC, so
the phase lies within 2/65536 turn of the exact phase of (I, Q) for any sums
other than zero, however weak or far from ``TONE_STEP`` the tone is. For each channel the correction is

    CORRECTION[c] = sat16( ((phase[c] - phase[ref]) mod 2^16, signed) * CAL_SCALE >>> 16 )

in units of 1/256 sample, where ``ref`` is the reference channel of
``CAL_SCALE``. With a tone of ``TONE_STEP``/2^16 cycles per sample,
``CAL_SCALE`` = 2^24 / ``TONE_STEP`` makes the correction equal to the
channel's lead in 1/256 sample. Corrections are accurate to 2/256 sample for a
full-scale tone; this figure is checked against the reference model. From the
phase accuracy above, a correction lies within 1 + 4 ``CAL_SCALE`` / 65536 of
the value given by exact phases.

An accepted ``capture`` command clears the valid bit of every ``CORRECTION``,
so ``add_corrections`` is refused until the next correlation has finished.

An ``add_corrections`` command adds each ``CORRECTION[c]`` to ``DELAY[c]``
(offset and phase read as one 11-bit number in 1/256 sample). A result below
0 or above 0x7FF saturates and sets ``correction_saturated``. The valid bits
stay set, so a second ``add_corrections`` adds the corrections again.

Register map
------------

32-bit registers on 12-bit byte addresses, little endian. An address that is
not a multiple of 4 is not in the map. Unlisted fields and the write-only
registers read 0. ``WSTRB`` is honoured on read-write and W1C registers, so a
byte without its strobe is neither written nor cleared. A command register acts
only on a write with ``WSTRB[0]`` set and at least one command bit.
``FRAME_LENGTH``, ``WINDOW_START``, ``WINDOW_LENGTH`` and ``RELEASE_DELAY``
must be written only while every channel is disabled.

========= ================ ====== ======= ===============================================
Address   Name             Access Reset   Fields
========= ================ ====== ======= ===============================================
0x000     ID               RO     ..      block identifier 0x444C4102, [3:0] revision
0x004     CTRL             RW     0       [0] block enable, [15:8] channel enable
0x008     STATUS           RO     ..      [0] core in reset, [1] apply busy, [2] capture
                                          busy, [3] correlate busy, [4] BIST running,
                                          [5] bank valid, [6] drained, [7] last capture
                                          failed, [15:8] channel streaming
0x00C     CHANNEL_FLAGS    W1C    0       [7:0] underflow, [15:8] overflow,
                                          [23:16] marker error, [31:24] window error
0x010     EVENTS           W1C    0       [0] apply done, [1] apply refused, [2] capture
                                          done, [3] capture failed, [4] correlate done,
                                          [5] correction saturated, [6] reference pulse
0x014     IRQ_ENABLE       RW     0       [5:0] EVENTS[5:0], [6] any channel flag,
                                          [7] EVENTS[6]
0x020     FRAME_LENGTH     RW     64      [11:0] valid samples per frame
0x024     WINDOW_START     RW     0       [11:0]
0x028     WINDOW_LENGTH    RW     32      [7:0]
0x02C     RELEASE_DELAY    RW     64      [11:0]
0x030     COMMIT_DELAY     RW     8       [7:0], 0 acts as 1
0x040+4c  DELAY[c]         RW     0x400   [10:8] offset D, [7:0] phase p
0x060+4c  CORRECTION[c]    RO     0       [15:0] signed, 1/256 sample, [31] valid
0x080     COMMAND          WO     ..      [0] apply, [1] capture, [2] correlate,
                                          [3] add_corrections (one per write)
0x084     TONE_STEP        RW     0x1000  [15:0]
0x088     CAL_SCALE        RW     0x1000  [15:0] scale, [18:16] reference channel
0x090     BANK_ADDRESS     RW     0       [7:0] phase
0x094     BANK_DATA0       RW     0       staging bits 31:0 (tap k at 12k+11:12k)
0x098     BANK_DATA1       RW     0       staging bits 63:32
0x09C     BANK_DATA2       RW     0       staging bits 95:64
0x0A0     BANK_COMMAND     WO     ..      [0] write staging to bank, [1] read bank to
                                          staging, [2] mark bank valid, acting in this
                                          order when several are set
0x0B0     CAPTURE_ADDRESS  RW     0       [7:0]
0x0B4     CAPTURE_COMMAND  WO     ..      [0] read both capture macros at the address
0x0C0+4k  CAPTURE_DATA[k]  RO     0       k = 0..3: [11:0] channel 2k, [27:16] channel 2k+1
========= ================ ====== ======= ===============================================

``irq`` is high while any enabled EVENTS bit is set, or bit 6 of IRQ_ENABLE
is set and any CHANNEL_FLAGS bit is set. EVENTS[5:0] are enabled by
IRQ_ENABLE[5:0] and EVENTS[6] by IRQ_ENABLE[7].

EVENTS[6] is set for each reference pulse that the top's input register
takes, whether the block is enabled or not. The core events reach the AXI
side in windows of two ``clk`` cycles, so each pulse sets the bit once. With
IRQ_ENABLE[7] set, ``irq`` rises at most 6 ``clk`` edges after the edge at
which ``ref_pulse`` is sampled. The pulse register is ahead of the root clock
gate and does not hold the gate open.

The revision is 2. It is ID[3:0] and IDCODE[31:28], and it is set by tie
cells placed in pairs, so that a later revision needs new metal only.

Responses. OKAY unless listed here.

============================================= =====================================
Access                                        Response and effect
============================================= =====================================
any address not in the map                    SLVERR, no effect
write to a read-only register                 SLVERR, no effect
core resource while ``rst_n`` is low          SLVERR, no effect
apply while an apply is pending               SLVERR, EVENTS[1] set, update unchanged
apply while the bank is not valid             SLVERR
apply, capture, correlate, BANK_COMMAND or    SLVERR
CAPTURE_COMMAND during memory BIST
capture while a capture, correlation or       SLVERR
apply is pending
correlate while a capture or correlation is   SLVERR
running, after a failed capture, or with no
capture since reset or since memory BIST
add_corrections without valid corrections     SLVERR
COMMAND write with ``WSTRB[0]`` set and more  SLVERR, no effect
than one bit of 3:0
BANK_COMMAND write with bit 0 set while an    SLVERR, no effect (bank reads and
apply is pending                              bit 2 alone are served)
CAPTURE_COMMAND while capture or correlation  SLVERR
runs
============================================= =====================================

EVENTS[1] is set only for an apply refused because one is pending. No other
refusal sets an event.

Requests that meet on one resource:

- Coefficient bank. The sequencer's reads come first; an AXI bank read waits
  for a free cycle and then returns the bank's content. AXI bank writes are
  refused while an apply is pending, so a sequencer read never sees a phase in
  the middle of an update. The 96-bit staging register is written to both bank
  macros in one cycle. A bank write leaves bank valid as it is.
- Capture buffer. Capture and correlation own it while they run; AXI reads of
  it are refused then.
- Apply against apply: the second is refused (above). Apply against capture:
  a capture command is refused while an apply is pending; an apply accepted
  while a capture runs holds its commit until the capture ends.
- BIST against traffic: a BIST start is accepted only with every channel
  disabled (CTRL[0] low, or the channel's bit of CTRL[15:8] low), no apply,
  capture or correlation pending and every partition drained; otherwise it
  is refused and reported in the TAP status. During a run the bank and
  capture buffer refuse AXI access. After a run every channel re-arms and
  the bank is not valid until BANK_COMMAND[2] is written.
- AXI read and write in the same cycle are served independently; when both
  address a core resource the write is served first.

Memory BIST and TAP
-------------------

The TAP has a 4-bit instruction register.

=========== ====== ====================================================
Instruction Code   Data register
=========== ====== ====================================================
IDCODE      0001   32 bits, 0x2DA10001; selected after reset
MBIST_CTRL  1000   1 bit: run request, applied at Update-DR
MBIST_STAT  1001   10 bits: [0] done, [1] refused, [5:2] partition
                   fail, [9:6] fail of coefficient macro 0 and 1 and
                   capture macro A and B
BYPASS      1111   1 bit; also every other code
=========== ====== ====================================================

The run request is a level. A run starts when it changes from 0 to 1, and a
second 1 after done does nothing. A run is March C- {any(w0); up(r0,w1);
up(r1,w0); down(r0,w1); down(r1,w0); any(r0)} on all twelve macros, with both
ports of the two-port macros exercised. ``done`` rises once every fail bit has
settled, and only ``done`` is synchronized to ``tck``; the fail bits are read
when done is 1. A request of 0 ends the run and clears done. Each macro's
``*_BIST_EN`` is held for the whole run, with the macro's enables low for one
cycle on each side of each ``*_BIST_EN`` edge.

Output bus
----------

``out_sample`` and ``out_valid`` come straight from top registers behind the
root clock gate. When the root gate closes (block disabled, no BIST, no core
access, no apply, capture or correlation pending, everything drained),
``out_valid`` is already low. The root gate opens for each AXI access to a
core resource until its response is returned.
