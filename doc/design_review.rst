Design review
=============

Each row below is a case that fails the plan as it was first written,
worked through step by step from the specification and the plan. It gives
the failing case, its severity, the fix now in ``doc/plan.rst`` and
``doc/interface.rst`` (or the reason for none) and the run that covers it.
Bench runs are named by their ``+test`` argument, and sign-off checks by
check, mode and corner. A later change of the architecture adds its own rows.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 14 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With ``axi_clk`` divided inside the block, a master dividing the same
       clock can run on the other ``clk`` edge. Its inputs then arrive 13.5 ns
       after the block's edge and leave 1.5 ns where the SDC allows 9 ns. The
       divider also had no usable reset.
     - serious
     - ``axi_clk`` is a port fed by the chip's divider and a generated clock
       of ``clk`` in the SDC. The SDC carries 0.5 ns of skew between the two
       pins, either way, on every path between the two clocks (R3-3), and
       ``doc/integration.rst`` states it as the chip's requirement.
     - setup and hold, func and bist, slow and fast (AXI ports and the
       paths between ``clk`` and ``axi_clk``), flat timing,
       ``+test=registers``
     - closed: bench run passes; top setup and hold met with the AXI port
       budgets and the 0.5 ns allowance (clean ``make signoff`` of commit
       b43ab84, ``runs/release_1.1.rst``)
   * - DR-2
     - Marker search started at channel enable. Link latencies of 20 and 60
       cycles with an enable 40 cycles into a frame lock the two channels one
       frame apart, without a flag.
     - serious
     - A reference pulse arms every channel on the same edge, and each locks
       to a marker after it (now inside a window, R2-1).
     - ``+test=latency``
     - bench run passes (commit 6828ba6)
   * - DR-3
     - Holes were written and read every cycle, so without traffic every lane
       buffer enable stayed high and the channel gates open (about 30% idle
       and 50% partial against 15% and 40%).
     - serious
     - After 256 + TAPS + 7 cycles without a valid sample a channel returns to
       armed with its enables low and its gate closed.
     - power ratios from ``+test=idle`` and ``+test=partial``, and
       ``make check-sram-idle`` on the idle run of the final netlists
     - closed: idle 12.2% and partial 34.6% of full load, and all 60 enable
       pins of the twelve macros low over the idle window (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)
   * - DR-4
     - A one-sided delay gives a poor interpolator, and centring it adds
       TAPS/2 - 1 cycles, which made 13 to 14 cycles against 12.
     - serious
     - Centred filter on a 9-register path, 8 to 10 cycles beyond the
       programmed delay for TAPS 4 to 8.
     - ``+test=latency``, model latency and interpolation tests
     - bench run passes (commit 6828ba6)
   * - DR-5
     - Disabling a streaming channel closed its gate with the output register
       holding valid, and the top flop recaptured that sample every cycle.
     - serious
     - A gate closes only after its pipeline has drained with valid low.
     - ``+test=link_errors`` (disable and re-enable mid-stream), ``+test=registers``
     - bench run passes (commit 6828ba6)
   * - DR-6
     - A BIST start during streaming fed March words to the FIR as valid
       samples, ``*_BIST_EN`` changed next to accesses, a TAP reset cut a run
       short, and the bank held zeros afterwards.
     - serious
     - A start is accepted only with everything stopped and drained.
       ``*_BIST_EN`` is held for the run with idle cycles around its edges, a
       TAP reset ends the run through them, and the bank stays invalid until
       reloaded.
     - ``+test=bist``
     - bench run passes (commit 6828ba6)
   * - DR-7
     - A release delay that puts the first read on the marker's write edge
       makes every read collide with the write of the same address, and the
       macro model silently returns the old word.
     - serious
     - Residency from 1 to 255, with underflow and overflow flagged.
     - ``+test=link_errors`` (R = 0, 1, 255, 256), model residency test
     - bench run passes (commit 6828ba6)
   * - DR-8
     - Partitions could refuse a commit on their own. A second apply during a
       pending commit left them on three delay generations within one output
       sample.
     - serious
     - The commit leaves the top only with all eight shadow sets full, and a
       second apply is refused with SLVERR and sets a busy flag.
     - ``+test=delay_update``
     - bench run passes (commit 6828ba6)
   * - DR-9
     - With the compare in the east logic, a coefficient macro read (about
       5.6 ns with derate) and 2.4 mm of wire missed 7.5 ns by about 0.46 ns
       in ``bist`` mode.
     - serious
     - Read data are registered and compared beside each macro, and only fail
       flags travel.
     - setup/bist/slow
     - closed: setup/bist/slow +0.223 ns at the top and +0.803 ns in the
       partition (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)
   * - DR-10
     - Separate synchronizers could show done with fail low when the last read
       fails.
     - minor
     - Fail settles before done, and done alone is synchronized to ``tck``.
     - ``+test=bist`` and ``+test=bist_faults`` (done and fail through the
       TAP, each fault reported by its own macro alone, three of them read
       only by the last March element), ``make check-bist`` and ``make
       check-bist-case`` on the final netlists with planted faults
     - closed: all pass (clean ``make signoff`` of commit 29d9b37,
       ``runs/clean_signoff.rst``, before the last-element faults). With
       them, ``make bench`` and ``make check-bist-case`` on the layout's
       final netlists pass, and a port B coupling fault whose failing read
       is the last of the run sets its macro's fail bit with done. An engine
       copy whose last element never sets fail misses all three faults in
       ``bist_faults`` (``runs/bist_last_element.rst``). The clean ``make
       signoff`` of commit 98ea557 (release 1.3) ran them in its bench,
       gate-level simulation and ``make check-bist-case``, and all passed
   * - DR-11
     - A capture spanning a delay change records a blend of two phases.
     - minor
     - A commit waits for a running capture to end.
     - ``+test=sustained``, ``+test=registers``
     - bench run passes (commit 6828ba6)
   * - DR-12
     - An apply between the writes to the two bank macros reads mixed taps.
     - minor
     - A 96-bit staging register writes both macros in one cycle, and bank
       writes are refused while an apply is pending.
     - ``+test=delay_update``
     - bench run passes (commit 6828ba6)
   * - DR-13
     - A correction past 7 + 255/256 wrapped to 0.
     - minor
     - The sum saturates and sets ``correction_saturated``.
     - ``+test=calibration``, model test
     - bench run passes (commit 6828ba6)
   * - DR-14
     - The plan gave 2.6 ns for the output path, which is 2.375 ns after the
       3% setup uncertainty.
     - minor
     - Restated in the plan's timing budgets.
     - setup/func/slow (``out_*`` budget)
     - closed: output setup/func/slow +0.566 ns at the top (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)
   * - DR-15
     - The limits' cell count is twice the estimate, and the size check allows
       1.5 times that value.
     - minor
     - No change. Synthesis settings alone move the count by half, so the
       limit keeps that margin, and the planned size is tracked in the run
       table and met through TAPS.
     - run table, sign-off ``size``
     - closed at RTL freeze (9c9dbc0): 16,997 partition and 11,001 top cells
       after synthesis, within the size check (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)
   * - DR-16
     - Ungated, once-gated and twice-gated port registers can spread beyond
       the sign-off window around the mean.
     - minor
     - Clock arrivals are measured after the tree at slow and fast, and the
       early ones are padded.
     - sign-off clocks check
     - closed: port skew at most 0.162 ns at the top and 0.064 ns in the
       partition against 0.5 ns, every item passes (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)

Second review
-------------

The plan with the fixes above was worked through again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 14 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R2-1
     - With a marker period of 64 and a reference period of 128, markers at
       cycles 98 and 102 and a pulse at 100 lock one channel to the marker at
       102 and the other to the one at 162. The outputs are 64 samples apart
       and nothing is flagged.
     - serious
     - Markers are accepted only inside a common window after the arming pulse
       (``WINDOW_START``, ``WINDOW_LENGTH``). A window without a marker flags
       ``window_error`` and the channel re-arms.
     - ``+test=latency``, ``+test=link_errors``, model window test
     - bench run passes (commit 6828ba6)
   * - R2-2
     - Asserting ``axi_aresetn`` alone changed core controls asynchronously and
       could glitch the root clock gate.
     - serious
     - AXI flops that feed core logic are reset synchronously from the
       synchronized ``axi_aresetn``, and core flops read by AXI likewise from
       the synchronized ``rst_n``. An AXI reset stops streaming as a software
       disable does.
     - ``+test=resets``, ``make check-axi-reset`` on the final top netlist
     - closed: bench run passes, and none of the 154 flops on ``axi_clk``
       reset by ``axi_aresetn`` reaches a core flop, a partition input or a
       core clock gate (clean ``make signoff`` of commit 29d9b37,
       ``runs/clean_signoff.rst``)
   * - R2-3
     - Release waited for the next reference pulse, so a reference period of
       1000 cycles always overflowed the lane buffer.
     - serious
     - Release is counted from the arming pulse with a 12-bit
       ``RELEASE_DELAY``, and further pulses are ignored until release.
     - ``+test=latency``, model residency test
     - bench run passes (commit 6828ba6)
   * - R2-4
     - Clearing block enable closed the root gate at once, which froze
       ``out_valid`` high, and an AXI access to a core resource then had no
       clock.
     - serious
     - The root gate stays open until every partition has drained and
       ``out_valid`` is low, and opens for each AXI access to a core resource.
     - ``+test=registers``
     - bench run passes (commit 6828ba6)
   * - R2-5
     - A one-cycle link gap corrupted several outputs and could give a wrong
       calibration without a flag.
     - serious
     - ``out_valid`` is the AND of the valid bits in the window. A capture in
       which an enabled channel has an invalid sample fails, and correlation
       refuses it.
     - ``+test=link_errors``, ``+test=calibration``, model hole and capture
       tests
     - bench run passes (commit 6828ba6)
   * - R2-6
     - A ``DELAY`` write just after an apply could join the update in
       progress.
     - minor
     - Apply copies all eight ``DELAY`` registers in one cycle into a snapshot
       that the sequencer reads.
     - ``+test=delay_update``, model snapshot test
     - bench run passes (commit 6828ba6)

Changes after the plan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 14 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R3-1
     - The plan bypasses the reset synchronizers in test mode with an OR of
       ``test_mode`` in each reset net. Synthesis then takes no register
       enable as a clock gate, so the top gates 73.6% of its flops and grows
       by 3,000 cells, and the block misses the 90% target
       (``runs/first_synthesis.rst``). Without the bypass, a reset pin driven
       low during shift would reset the chains mid-shift.
     - serious
     - The synchronizers drive the resets from their last register and stay
       off the scan chains. ``rst_n`` and ``axi_aresetn`` must be held high
       in scan shift, which ``doc/interface.rst`` and the integration notes
       state; the synchronizers then release every register from the second
       ``tck`` edge.
     - scan shift simulation of every chain, gated-flop share
     - closed: ``make check-scan`` flushes all 20 chains on the final
       netlists and ``make check-gated-flops`` gives 95.6% (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)
   * - R3-2
     - With the partitions on the north edge of the core, the top has no row
       near the 112 link pins, so the link ports run straight into the
       partitions' pins. Sign-off finds up to 67 ports with no buffer at the
       top, and the buffers that hold repair adds on other link nets land in
       the south strip, about 2 mm away.
     - minor
     - A band of rows along the north edge, above the partitions, holds one
       input buffer per link port right above its partition pin. The
       partitions move south by the band, which the south strip gives up,
       so the outline stays 2.2:1. A soft blockage keeps other cells out of
       the band.
     - sign-off ``electrical``, floorplan check
     - closed: ``electrical`` 28 of 28 with no port missing a buffer, and the
       floorplan check passes at the 2.2:1 outline (clean ``make signoff`` of commit 29d9b37, ``runs/clean_signoff.rst``)
   * - R3-3
     - Release 1.0 timed the paths between ``clk`` and ``axi_clk`` with no
       skew between the two pins, which no chip can deliver. With 0.5 ns
       either way added, its layout misses setup by 0.265 ns from the
       ``DELAY`` registers (``axi_clk``) through the ADD_CORRECTIONS adders
       into ``u_core_access.sum_register`` (``clk``), and hold by 0.249 ns
       at fast on 413 crossing endpoints. A hold delay cell of 0.79 ns sat
       on the ``DELAY`` register's own net, ahead of the carry chain, to
       serve a short branch of the same register.
     - serious
     - The SDC carries the allowance as inter-clock uncertainty. The RTL
       takes ``DELAY`` into a ``clk`` register in ``u_core_config`` before
       the adders, after the freeze (commit ad66326), so that no crossing
       runs through the carry chains. The flow fixes crossing hold on each
       failing endpoint's own pin and balances the two trees at slow and
       fast.
     - setup and hold, func and bist, slow and fast, at both cell library
       revisions (flat timing); ``+test=calibration``, whose add follows a
       ``DELAY`` write at once, on the RTL and both netlists; mutants at
       both levels
     - closed: top setup +0.547 ns and hold +0.069 ns at sign-off, flat
       setup +0.484 / +0.405 ns and hold +0.057 / +0.051 ns with the cells
       0.1.3 / 0.1.4; calibration passes on the RTL and both netlists;
       mutants 28 of 30 and 20 of 20 at the top (clean ``make signoff`` of
       commit b43ab84, ``runs/release_1.1.rst``)
   * - R3-4
     - The top's synchronized core reset reached its 1,776 loads through a
       serial string of about 30 buffers that timing repair had left, 4.05
       to 9.95 ns at slow, for +0.458 ns of recovery slack.
     - minor
     - The flow builds each synchronized reset of the top as a buffer tree
       from its placed sinks and keeps repair off it (``doc/floorplan.rst``,
       Reset trees).
     - sign-off recovery and removal, ``6_eco.resets.rpt``
     - closed: recovery +5.044 ns at slow and removal +0.247 ns at fast at
       sign-off (clean ``make signoff`` of commit b43ab84,
       ``runs/release_1.1.rst``)
   * - R3-5
     - The block revision (``ID`` 0x444C4101, ``IDCODE`` 0x1DA10001) was a
       constant of the RTL that synthesis folds into the read logic, so even
       a revision step after tapeout needed new base layers.
     - minor
     - After the freeze, ``rtl/revision_cell.sv`` gives each of the four
       revision bits a tie-high and a tie-low cell side by side, kept through
       synthesis and layout, and the bit feeds ``ID[3:0]`` and
       ``IDCODE[31:28]``. A new revision rewires the bits in metal.
     - ``+test=registers`` (``ID`` through AXI) and ``+test=bist``
       (``IDCODE`` through the TAP) on the RTL and both netlists, sign-off
       ``equiv`` and ``rtl``
     - closed: ``ID`` reads 0x444C4101 and ``IDCODE`` 0x1DA10001 in the
       bench, gate-level simulation, ``equiv`` and ``rtl`` pass at both
       levels (clean ``make signoff`` of commit 98ea557,
       ``runs/release_1.3.rst``)
   * - R3-6
     - Release 1.3 gives the AXI side no sign of the reference pulse, so
       software can neither count the pulses nor take an interrupt on them.
     - minor
     - ``EVENTS[6]`` is set for each reference pulse that the top's input
       register takes, gathered over two ``clk`` cycles like the other core
       events and cleared by writing 1, and ``IRQ_ENABLE[7]`` puts it on
       ``irq``. The revision becomes 2. The change is made in metal alone
       on release 1.3's spare cells (``doc/metal_eco.rst``).
     - ``+test=registers`` (its reference event part) on the RTL and both
       netlists, sign-off
       ``equiv``, ``rtl`` and ``frozen``
     - closed: the bench passes on the RTL and both netlists and fails on
       the release 1.3 RTL; ``equiv``, ``rtl`` and ``frozen`` pass (clean
       ``make signoff`` of commit 2999e1c, ``runs/release_1.4.rst``)
   * - R3-7
     - The register file ran on ``axi_clk``, so about 650 endpoints crossed
       between ``clk`` and ``axi_clk``, each paying the 0.55 ns hold
       allowance with no common clock path: release 1.4's top carried 1,279
       crossing delay cells, and the response paths into the slave were its
       worst setup paths (``make hold-report``, ``runs/release_1.5.rst``).
     - serious
     - After the freeze, ``rtl/register_file.sv`` runs on the core root
       clock, and its registers take a clock that a gate passes when
       ``axi_edge`` is high, in each core cycle that ends on an AXI clock
       edge. ``axi_edge`` comes from a level that changes on every AXI edge
       and at the AXI reset's release, taken on every core edge, and is held
       high with ``test_mode``. The slave, the AXI reset synchronizer and the
       ``irq`` flop stay on ``axi_clk``. The register file takes the slave's
       requests through a second gate, only on the core edge between two AXI
       edges, and reads them half an AXI cycle later, so the constraints give
       those 62 flops a multicycle hold of one core cycle from ``axi_clk``
       (``doc/constraints.rst``). The registers take the AXI reset
       synchronously from its copy on the core clock.
     - the whole bench on the RTL and both netlists; an assertion in the
       register file that ``axi_edge`` is high on every AXI clock edge,
       which fails the bench (seen with ``axi_edge`` inverted); sign-off
       ``equiv``, ``rtl``, ``exceptions`` and ``constrained``; ``make
       check-axi-reset`` with the register file counted as the AXI side
     - closed: the bench passes on the RTL and both netlists, ``equiv``,
       ``rtl``, ``exceptions``, ``constrained`` and ``check-axi-reset``
       pass, and the top's crossing delay cells fell from 1,279 to 207
       (clean ``make signoff`` of commit f90b735, ``runs/release_1.5.rst``)
   * - R3-8
     - The layout constraints time ``scan_en`` as an input on ``clk``, so its
       paths into the AXI slave's scan enables took crossing delay cells
       for the 0.55 ns allowance, although ``scan_en`` changes only in shift.
     - minor
     - ``dla_top.flow.sdc`` keeps no hold check from ``scan_en`` into
       ``axi_clk``. In shift ``tck`` clocks both roots, and every sign-off
       mode holds ``scan_en`` by case analysis, so no sign-off path starts
       there.
     - sign-off ``slack`` in every mode, which holds ``scan_en`` by case
       analysis; ``make check-scan`` (every chain flushed)
     - closed: sign-off ``slack`` and ``check-scan`` pass (clean ``make
       signoff`` of commit f90b735, ``runs/release_1.5.rst``)
   * - R4-1
     - Release 1.5's layouts, timed at 150 MHz, miss setup by 0.23 ns at the
       top on the register file's read data into the AXI slave (a crossing
       with 0.9 ns of uncertainty), and the partition keeps +0.20 ns on its
       lane buffer reads and FIR sums. Both levels were synthesized and
       repaired for 7.5 ns, so the drivers on these paths were sized for
       that period (``runs/release_1.6.rst``).
     - serious
     - Both levels are synthesized and laid out at the 150 MHz grade, with
       every period, uncertainty and budget taken from the grade's row of
       ``constraints/grade.sdc``; sign-off runs at both grades over the same
       layouts (``signoff/*_150.toml``). No RTL change.
     - sign-off ``slack`` of the four configurations, ``make
       check-fill-timing`` and ``make check-flat-timing`` at both grades
     - closed: sign-off ``slack`` +1.202 / +1.101 ns at 133.33 MHz and
       +0.393 / +0.317 ns at 150 MHz, fill bound and flat timing pass at
       both grades (clean ``make signoff`` of commit 6ffb65d,
       ``runs/release_1.6.rst``)
   * - R4-2
     - With a hold budget of 0 on the partition's inputs from top
       registers, the 150 MHz layout put a hold buffer behind 134 of those
       pins in each partition, while flat timing read at least 0.31 ns of
       hold slack at those registers with the buffers in place.
     - minor
     - Those inputs have a minimum input delay of 0.15 ns, below the
       launching top flops' clock to output at fast (about 0.2 ns), in the
       partition's SDC and its configuration (``doc/constraints.rst``).
     - sign-off ``slack`` (hold) at the top, which reads the partition's
       hold constraints at its pins, and ``make check-flat-timing`` at both
       grades, which times the real paths
     - closed: sign-off hold +0.074 ns at the top and flat hold +0.068 ns
       (0.1.3) at both grades, partition hold cells 330 to 191 (clean
       ``make signoff`` of commit 6ffb65d)
   * - R4-3
     - The partition's outline followed the synthesized cell count. The
       netlist synthesized for 150 MHz was a few cells larger, and the rule
       gave a die one site wider (758.88 um), over the die area limit and
       off the top's floorplan.
     - serious
     - The outline stays at its RTL-freeze size of 743.04 x 1,043.28 um of
       core, and the floorplan reports the utilization instead.
     - sign-off ``goals`` (die area) and the floorplan check (``make
       pnr-check``)
     - closed: sign-off ``goals`` and the floorplan check pass at 758.40 x
       1,058.40 um (commit 6ffb65d)
   * - R4-4
     - At 150 MHz the core reset reached its nearest flops 0.08 ns after its
       synchronizer at fast, removal kept 0.06 ns at the clock stage, and
       the routing stage's repair stopped on a kept reset net (RSZ-3017).
     - minor
     - A delay cell stands at the root of the core reset tree, out of its
       recovery slack, which is near 3 ns at slow.
     - the flow's reset report (``4_clock.resets.rpt``: removal +0.244 ns at
       fast, recovery +3.672 ns at slow, at 150 MHz) and sign-off ``slack``
       (asynchronous checks) in every mode
     - closed: sign-off ``slack`` passes the asynchronous checks in every
       mode at both grades (clean ``make signoff`` of commit 6ffb65d)
   * - R4-5
     - The layout flow timed ``scan_en`` as data into the partition's clock
       gates at 150 MHz, where those paths stayed the repair's worst at
       +0.07 ns and kept it from 950 endpoints under its margin, the FIR
       sums among them.
     - minor
     - ``dla_pair.flow.sdc`` keeps no setup check from ``scan_en``, which
       every sign-off mode holds constant. Its hold check stays.
     - sign-off ``slack`` in every mode, which holds ``scan_en`` by case
       analysis; ``make check-scan``
     - closed: sign-off ``slack`` and ``check-scan`` pass (clean ``make
       signoff`` of commit 6ffb65d)
   * - R4-6
     - A working build that kept the partition's typical extraction from an
       earlier layout wrote another typical timing view, and the top then
       came out different from a fresh checkout's (``runs/release_1.5.rst``).
     - minor
     - Each stage depends on the content of every file that it reads and on
       the settings that change it, by a content stamp, and the views read
       only the extraction that make names (``runs/reproducibility.rst``).
     - a working build changed, rebuilt, reverted and rebuilt against a
       fresh clone, by the hashes of both levels' final DEF and GDS
     - closed: the working build and a fresh clone gave the same hashes of
       both levels' final DEF and GDS at commit 6ffb65d
       (``runs/reproducibility.rst``)
   * - R4-7
     - The top's VSS dropped 1.124% of its 1.2% share at 133.33 MHz, a
       quarter more than VDD, and would pass the share at 150 MHz (1.26%).
       The 50 um TopMetal2 pattern gave the band above the partitions to
       VDD alone, so VSS fed the outer partitions along a single ring line,
       and a regular TopMetal1 strap cut one channel strap of each rail.
     - serious
     - The channels' VDD and VSS TopMetal1 pairs go in ahead of the regular
       straps, and the band is shared by a 5 um VDD strap and a 5.8 um VSS
       strap on the north VSS ring line (``doc/floorplan.rst``). The five
       taps of each rail stay where they were.
     - sign-off ``ir`` and ``grid`` at both grades, ``make check-tm2``, the
       floorplan check
     - closed: the worse rail reads 0.879% at 133.33 MHz and 0.989% at
       150 MHz, ``grid`` and ``check-tm2`` pass (clean ``make signoff`` of
       commit 6ffb65d)
   * - R5-1
     - The bench's ``select_test_clock`` changed ``test_mode`` a tenth of a
       period after the first falling edge of ``clk`` that follows one of
       ``tck``. At 150 MHz ``axi_clk`` is still high there, so the AXI test
       clock mux made an edge that a chip, whose ``test_mode`` changes only
       with its clocks stopped, never sees, and the register file's
       assertion found ``axi_edge`` low in ``+test=bist``.
     - minor
     - The task waits for a later falling edge of ``clk`` until ``clk``,
       ``axi_clk`` and ``tck`` are all low, which keeps the change where it
       was at 133.33 MHz. The bench fails any change of ``test_mode`` while
       one of the three is high or at one of their edges.
     - ``+test=bist`` at both grades in the bench, gate-level runs,
       coverage and mutants; the bad case
       ``tests/cases/select_test_clock_1_6.patch`` (``make
       check-bench-clock-case``)
     - closed: ``bench``, ``coverage``, ``mutants`` and ``gatesim`` pass at
       both grades and ``signoff/pending`` is empty, and the 1.6 task fails
       the check at 6.666 ns (clean ``make signoff`` of commit 300d680)
   * - R5-2
     - Scan capture was timed in no mode. With ``test_mode`` 1 and
       ``scan_en`` 0 the core, AXI and TAP registers all run on ``tck``, so
       the crossings of func (core to AXI, core and TAP) become paths inside
       one clock whose hold nothing checked, and a stuck-at pattern through
       one of them could fail on the tester with every sign-off mode
       passing.
     - serious
     - A ``capture`` mode at both levels and grades, with ``scan_en``
       timed as data from the tester so that the turn between shift and
       capture is timed too (``doc/constraints.rst``), in the hand-off SDCs,
       flat timing and the fill bound. Flat timing with the kit's cells
       0.1.4 then read +0.027 ns of capture hold from ``scan_en`` into the
       capture macros' BIST flops, so the top's ECO repairs ``scan_en``
       0.1 ns past its budget, as it does the other core inputs.
     - sign-off ``slack`` in ``capture`` at both levels and grades, ``make
       check-flat-timing`` and ``make check-fill-timing``
     - closed: capture reads +0.068 ns (partition) and +0.103 ns (top) of
       hold at fast and +2.928 ns of setup at slow at worst, flat capture
       hold with cells 0.1.4 +0.060 ns, and the fill bound passes in
       capture (clean ``make signoff`` of commit 300d680)
   * - R5-3
     - Flat hold with the kit's cells 0.1.4 read +0.044 ns at fast, under
       the +0.05 ns bar, on ``u_core_config.cfg_delay[77]`` to
       ``u_core_access.sum_register[77]``. The path runs from an ungated
       core flop to one behind the root gate, whose branches share only
       0.31 ns of tree, and the 0.1.4 cells give every input pin a
       capacitance range that loads early arrivals light and late ones
       heavy, which takes 29 to 41 ps off such paths (30 ps here). The
       repair had left the path at +0.10 ns, its margin.
     - minor
     - The top's ECO stage keeps 0.13 ns of hold on every path from an
       ungated to a gated core flop, with delay cells on the endpoint's own
       pin (``flow/dla_top/eco.tcl``).
     - ``make check-flat-timing`` with both cell revisions at both grades
     - closed: flat hold +0.060 ns with cells 0.1.4 and +0.068 ns with
       0.1.3 at both grades, in every mode (clean ``make signoff`` of
       commit 300d680)
   * - R6-1
     - The README's status named the first clean run of release 1.7
       (commit e3e7db6) as the one that gave SIGNOFF PASS with every own
       check passing, while two own checks failed in that run and the
       figures, the Releases row and the record come from the run of
       commit 300d680.
     - minor
     - The status names the run that gave its figures, and says what the
       first run left open.
     - reading the README against ``runs/release_1.7.rst``
     - closed: the status names commit 300d680 for 1.7 and 44bafc0 for 1.8,
       the runs whose figures it gives
   * - R6-2
     - ``make check-flat-timing`` failed only on negative slack, while its
       target is hold of at least +0.05 ns, so release 1.7's first clean
       run read +0.027 ns of flat hold and the check passed.
     - serious
     - Each own check that measures a README target fails below that
       target's bar, which it takes from one place.
     - one bad case for each such check, just under its bar
     - closed: flat timing, the fill bound, hold-repair cells (a new check),
       power ratios, spares and gated flops fail their cases at +0.049 ns,
       +0.249 and +0.099 ns, 1,001 cells, 15.1%, 0.99%, 2.01% and 150.1 um,
       and 89.9%, and pass on the layout (clean ``make signoff`` of commit
       44bafc0). IR is sign-off's own figure, which no own check measures.
   * - R6-3
     - ``runs/release_1.7.rst`` said "We did not take it". Records speak of
       the project and its runs, not of people.
     - minor
     - The run records speak of commits, runs and checks.
     - reading ``runs/``
     - closed: no record in ``runs/`` speaks of people (commit 05c5719)
   * - R7-1
     - A capture command accepted while a commit was still on its way to
       the outputs mixed two delay settings. The apply stopped being pending
       on the commit's edge, the commit reaches ``out_sample`` seven edges
       later and a capture's word 0 is the output two edges after it is
       accepted, so a capture accepted on any of the four edges after the
       commit held up to four words of the old setting.
     - serious
     - The apply stays pending on the commit's edge and the three after it
       (``rtl/update_sequencer.sv``), so a capture accepted once it ends
       starts with the first output of the new setting
       (``doc/interface.rst``, Delay updates).
     - ``+test=delay_update`` (captures at commits, ``COMMIT_DELAY`` 0, 1,
       2 and 16), ``make check-bench-capture-case``
     - closed: 16 of 32 captures mixed on release 1.8's sequencer, none
       with the hold, and a hold of five edges fails the run's first-word
       check (``runs/release_1.9.rst``)
   * - R7-2
     - The core flops whose values an AXI answer carries took the core
       reset's asynchronous assertion on whichever edge their own paths
       delivered it by. With the acknowledge an edge later than the
       response, a bank read or ``add_corrections`` was answered OKAY with
       zeroed data, and ``add_corrections`` left zeroed delays.
     - serious
     - One register on the core root clock, ``answer_rst_n``, gives the core
       reset to the answer flops and to the registers an answer carries, so
       all of them take it on the same edge (``doc/plan.rst``, Clocks,
       resets and modes).
     - ``make check-core-reset`` on the final netlists, and its case on
       release 1.7's netlist
     - closed: 465 of 465 answer flops fail on release 1.7's netlist and
       pass on release 1.9's (``runs/release_1.9.rst``)
   * - R7-3
     - The written reasons of the layout's ``scan_en`` false paths said
       that every sign-off mode holds ``scan_en`` constant, which the
       capture mode does not, and the partition's setup false path from
       ``scan_en`` was missing from the exceptions table.
     - minor
     - The comments and ``doc/constraints.rst`` give the reasons that hold:
       layout times ``scan_en`` only for the scan paths' repair, and
       sign-off's shift and capture modes time it on ``tck``.
     - reading ``constraints/`` against ``doc/constraints.rst``
     - closed: no constraint line changed, and the layout of both levels is
       the same with the new comments
   * - R7-4
     - ``doc/interface.rst`` said that drained needs only no valid sample,
       while a locked or streaming channel keeps it low, and left open 23
       behaviours that a verifier needs, among them unaligned addresses,
       refusals during BIST and a pending apply, what each reset clears and
       answers, pulses ignored in the window and the first output after a
       commit.
     - minor
     - Each is stated once where a reader looks for it, as the RTL settles
       it (``doc/interface.rst``, ``doc/plan.rst``).
     - reading the RTL against ``doc/interface.rst``
     - closed: two rules that the bench passes either way are listed among
       the gaps of ``doc/verification.rst``
