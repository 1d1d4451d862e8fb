Release 1.9
===========

Release 1.9 mends two defects of the top's RTL and lays the top out again
from the mended RTL, at the 150 MHz grade, signed off at both grades. A
capture accepted while a commit was on its way to the outputs mixed two
delay settings (review row R7-1), and the core reset reached the flops of an
AXI answer on different edges, so an answer could be OKAY with cleared data
(R7-2). The partition's layout is that of release 1.7, bit for bit. The
figures come from the clean ``make signoff SIGNOFF_FLAGS=--record`` of
commit 93633d5 in a fresh checkout with an empty ``build/``, unless a line
names another run.

Capture at a commit
-------------------

A capture command was refused while ``apply_pending`` was high, and
``rtl/update_sequencer.sv`` dropped it on the edge at which the commit left
the sequencer. The commit reaches ``out_sample`` seven edges later (the
partition's input register, window register, two multiply stages, adder
and output register, and the top's output register), and a capture's word 0
is the output two edges after the capture is accepted. A capture accepted
on any of the four edges after the commit therefore started on the old
setting and ended on the new one.

The apply now stays pending on the commit's edge and the three after it
(``LANDING_CYCLES``), so the first capture accepted after it starts with
the first output of the new setting. ``STATUS[1]``, the apply and bank
write refusals and the root gate read the same signal, so each of them sees
the apply pending four edges longer.

The bench's ``delay_update`` run follows its three updates, after a fresh
reset, with 32 captures that meet commits: eight at each ``COMMIT_DELAY`` of
0, 1, 2 and 16, alternating two delay settings that differ on every channel.
Capture commands go back to back from 12 to 18 edges before pulse plus
``COMMIT_DELAY`` and are retried on SLVERR until one is accepted. Commands
reach the core on every other edge, eight edges apart, so four start points
at each parity of the commit edge (a pulse period of 129 cycles gives it
both) put the first command after the commit on each of the eight edges that
follow it. The run fails a capture whose words span the first output of the
new setting, a refused command whose capture would have started on the new
setting, and a ``COMMIT_DELAY`` at which no capture starts exactly on that
output. It adds 33,300 cycles to the run.

============================================ ====== ============================================
Sequencer                                    Result Lines
============================================ ====== ============================================
release 1.8 (pending ends at the commit)     FAIL   16 of 32 captures mix, at every
                                                    ``COMMIT_DELAY``, at 7.5 and 6.666 ns
pending on the commit's edge and four after  FAIL   the strict check at every ``COMMIT_DELAY``
pending on the commit's edge and three after PASS   at 7.5 and 6.666 ns, in the simulator and
                                                    in sign-off's Verilator bench
============================================ ====== ============================================

On release 1.8's sequencer, at 7.5 ns::

    ERROR 40912.5 ns, cycle 5455: capture_commit: COMMIT_DELAY 0, capture mixes two delay settings,
      words 0 to 2 before the first new output at edge 4763 and words 3 to 255 after it
    ERROR 64147.5 ns, cycle 8553: capture_commit: COMMIT_DELAY 0, capture mixes two delay settings,
      word 0 before the first new output at edge 7859 and words 1 to 255 after it
    ERROR 72832.5 ns, cycle 9711: capture_commit: COMMIT_DELAY 0, capture mixes two delay settings,
      words 0 to 3 before the first new output at edge 9020 and words 4 to 255 after it
    BENCH FAIL capture_commit: COMMIT_DELAY 0, capture mixes two delay settings, words 0 to 2
      before the first new output at edge 4763 and words 3 to 255 after it (16 errors)

The first mend held the apply for the commit's edge and four more, as the
arithmetic above gave with the capture writing from the second edge after
its command. The run's strict check failed it at every ``COMMIT_DELAY``::

    ERROR ... cycle 7899: capture_commit: COMMIT_DELAY 0, capture issued at edge 7189 refused,
      though it would have started at 7196, on the new setting from 7196
    ERROR ... cycle 8929: capture_commit: COMMIT_DELAY 0, no capture started with the first
      output of the new setting

The capture buffer's write passes through its port register, so word 0 is
the output two edges after the command is accepted, not one, and four edges
of hold are exactly enough. With them every capture of the run starts on
one setting, and each ``COMMIT_DELAY`` has one that starts on the first new
output, for example::

    NOTE 177367.5 ns, cycle 23649: capture_commit: COMMIT_DELAY 2, commit at edge 22946,
      first new output at 22953, capture from 22954 after 2 refused

In sign-off's first bench run the reset before the captures fell on a
falling edge of ``clk``, where the bench compares outputs, and Verilator
took it before the streaming outputs had cleared (all eight channels failed
at that edge; the simulator had passed). The reset now falls a third of a
cycle after a rising edge. ``make check-bench-capture-case`` puts release
1.8's assignment back into a copy of the sequencer and passes only when the
run fails with a mixed capture. It runs in CI and among the own checks.

The whole change of ``tb/`` against tag 1.8::

    diff --git a/tb/dla_tb.sv b/tb/dla_tb.sv
    index af0385d..eab510e 100644
    --- a/tb/dla_tb.sv
    +++ b/tb/dla_tb.sv
    @@ -3120,6 +3120,154 @@ module dla_tb;
         axi_expect(IRQ_ENABLE_ADDRESS, 32'h0);
       endtask

    +  // RUN: CAPTURE COMMIT
    +  localparam int CAPTURE_TRIES = 16;   // bound on capture commands around one commit
    +
    +  // Commits a delay setting at a pulse whose commit edge has the given parity,
    +  // and sends capture commands back to back from before that edge until one
    +  // is accepted. The accepted capture must start on the new setting, and the
    +  // command refused just before it must have been one whose capture would
    +  // still have started on the old one.
    +  task automatic capture_at_commit(input int delays [CHANNELS], input int parity, input int lead, output bit exact);
    +    int commit_delay;
    +    int previous;
    +    int commit;
    +    int start;
    +    int apply_id;
    +    int refused_issue;
    +    int accepted_issue;
    +    int tries;
    +    int first;
    +    int switched;
    +    int refused_first;
    +
    +    exact = 1'b0;
    +    commit_delay = (commit_delay_image[7:0] == 0) ? 1 : int'(commit_delay_image[7:0]);
    +
    +    // Apply
    +    write_delays(delays);
    +    previous = next_pulse(cycle + 4);
    +    if ((previous + ref_period + commit_delay) % 2 != parity)
    +      previous = next_pulse(previous);
    +    wait_until(previous + 8);
    +    axi_write(COMMAND_ADDRESS, COMMAND_APPLY);
    +    apply_id = pending_id;
    +    commit = previous + ref_period + commit_delay;
    +
    +    // Capture commands
    +    // Every try is issued on an AXI edge, so that each reaches the core the
    +    // same number of edges after its issue.
    +    start = commit - 12 - 2 * lead;
    +    if (cycle >= start)
    +      fail($sformatf("capture_commit: apply written by edge %0d, too late for captures from edge %0d", cycle, start));
    +    wait_until(start - 1);
    +    to_axi_edge();
    +    refused_issue = -1;
    +    accepted_issue = -1;
    +    tries = 0;
    +    while (accepted_issue < 0 && tries < CAPTURE_TRIES) begin
    +      axi_write(COMMAND_ADDRESS, COMMAND_CAPTURE, -1);
    +      tries++;
    +      if (write_status != 0)
    +        break;
    +      if (write_response == OKAY)
    +        accepted_issue = write_issued;
    +      else if (write_response == SLVERR)
    +        refused_issue = write_issued;
    +      else
    +        fail($sformatf("capture_commit: capture command answered %0d", write_response));
    +    end
    +    if (accepted_issue < 0) begin
    +      fail($sformatf("capture_commit: COMMIT_DELAY %0d, no capture accepted in %0d tries from edge %0d, commit at %0d",
    +                     int'(commit_delay_image[7:0]), tries, start, commit));
    +      wait_commit();
    +      return;
    +    end
    +    expect_event(EVENT_CAPTURE_DONE, 600);
    +    wait_commit();
    +    expect_event(EVENT_APPLY_DONE, 200);
    +    if (refused_issue < 0) begin
    +      fail($sformatf("capture_commit: capture issued at edge %0d accepted with the apply pending, commit at %0d",
    +                     accepted_issue, commit));
    +      return;
    +    end
    +    if ((accepted_issue - refused_issue) % 2 != 0)
    +      fail($sformatf("capture_commit: capture tries at edges %0d and %0d on different AXI phases", refused_issue,
    +                     accepted_issue));
    +
    +    // Capture against the first output of the new setting
    +    locate_capture(accepted_issue, first);
    +    if (first < 0)
    +      return;
    +    if (!switch_edge.exists(apply_id) || switch_edge[apply_id] < 0) begin
    +      fail($sformatf("capture_commit: commit at edge %0d not seen on the outputs", commit));
    +      return;
    +    end
    +    switched = switch_edge[apply_id];
    +    refused_first = first - (accepted_issue - refused_issue);
    +    note($sformatf("capture_commit: COMMIT_DELAY %0d, commit at edge %0d, first new output at %0d, capture from %0d after %0d refused",
    +                   int'(commit_delay_image[7:0]), commit, switched, first, tries - 1));
    +    if (first < switched && first + 255 >= switched) begin
    +      int split;
    +      logic [95:0] word;
    +      split = switched - first;
    +      fail($sformatf("capture_commit: COMMIT_DELAY %0d, capture mixes two delay settings, %s before the first new output at edge %0d and words %0d to 255 after it",
    +                     int'(commit_delay_image[7:0]), (split == 1) ? "word 0" : $sformatf("words 0 to %0d", split - 1),
    +                     switched, split));
    +      for (int n = split - 1; n <= split; n++) begin
    +        read_capture_entry(n, word);
    +        if (word != out_log[(first + n) & LOG_MASK])
    +          fail($sformatf("capture: word %0d is 0x%024h, output at edge %0d was 0x%024h", n, word, first + n,
    +                         out_log[(first + n) & LOG_MASK]));
    +      end
    +    end else if (first + 255 < switched) begin
    +      fail($sformatf("capture_commit: COMMIT_DELAY %0d, capture of edges %0d to %0d ends before the first new output at %0d",
    +                     int'(commit_delay_image[7:0]), first, first + 255, switched));
    +    end
    +    if (refused_first >= switched)
    +      fail($sformatf("capture_commit: COMMIT_DELAY %0d, capture issued at edge %0d refused, though it would have started at %0d, on the new setting from %0d",
    +                     int'(commit_delay_image[7:0]), refused_issue, refused_first, switched));
    +    exact = first == switched;
    +  endtask
    +
    +  // Commands reach the core on every other edge and follow each other eight
    +  // edges apart. Four leads at each parity of the commit edge therefore put
    +  // the first command after the commit on each of the eight edges after it,
    +  // and an odd pulse period gives the commit edge both parities.
    +  task automatic run_capture_commit();
    +    int old_set [CHANNELS] = '{32'h3C0, 32'h440, 32'h3A0, 32'h460, 32'h3E0, 32'h420, 32'h390, 32'h470};
    +    int new_set [CHANNELS] = '{32'h2A0, 32'h560, 32'h4C0, 32'h340, 32'h520, 32'h2E0, 32'h5B0, 32'h350};
    +    int commit_delays [4] = '{0, 1, 2, 16};
    +    int trial;
    +    bit exact;
    +    bit exact_seen;
    +
    +    ref_period = 129;
    +    configure(64, 0, 32, 64, 8);
    +    load_delays(new_set);
    +    bring_up(8'hFF, old_set);
    +
    +    trial = 0;
    +    for (int i = 0; i < 4; i++) begin
    +      axi_write(COMMIT_DELAY_ADDRESS, commit_delays[i]);
    +      exact_seen = 1'b0;
    +      for (int parity = 0; parity < 2; parity++)
    +        for (int lead = 0; lead < 4; lead++) begin
    +          if (trial % 2 == 0)
    +            capture_at_commit(new_set, parity, lead, exact);
    +          else
    +            capture_at_commit(old_set, parity, lead, exact);
    +          exact_seen |= exact;
    +          trial++;
    +        end
    +      if (!exact_seen)
    +        fail($sformatf("capture_commit: COMMIT_DELAY %0d, no capture started with the first output of the new setting",
    +                       commit_delays[i]));
    +    end
    +    axi_write(COMMIT_DELAY_ADDRESS, 8);
    +    check_flags("capture_commit");
    +  endtask
    +
       // MAIN
       string test_name;
       bit started = 1'b0;
    @@ -3205,6 +3353,7 @@ module dla_tb;
           "sustained", "idle", "partial", "delay_update", "latency", "link_errors", "resets", "registers",
           "calibration", "bist", "bist_faults", "drain": started = 1'b1;
           "reference_event": started = 1'b1;
    +      "capture_commit": started = 1'b1;
           default: begin
             fail($sformatf("unknown test %s", test_name));
             finish_run();
    @@ -3246,6 +3395,18 @@ module dla_tb;
         wait (started);
         if (test_name == "delay_update") begin
           run_delay_update();
    +
    +      // Captures at a commit follow in the same run from a fresh reset,
    +      // which keeps the bench to twelve runs. The resets fall clear of the
    +      // falling edge at which the outputs are compared, since the channels
    +      // are still streaming.
    +      ref_running = 1'b0;
    +      wait_cycles(8);
    +      to_mid_cycle();
    +      reset_all_minimum();
    +      reset_register_image();
    +      wait_cycles(8);
    +      run_capture_commit();
           end_run();
         end
       end
    @@ -3331,4 +3492,12 @@ module dla_tb;
         end
       end

    +  initial begin
    +    wait (started);
    +    if (test_name == "capture_commit") begin
    +      run_capture_commit();
    +      end_run();
    +    end
    +  end
    +
     endmodule

Core reset of the answer flops
------------------------------

The core access's acknowledge, error, refusal flag and response, and the
status collector's status and event window, took ``core_rst_n`` as a
synchronous reset. ``core_rst_n`` asserts asynchronously and its tree
reaches its pins from 0.78 to 2.21 ns after the synchronizer's output at
slow (``reports/4_clock.resets.rpt``), so each flop took the assertion on
whichever edge its own path delivered it by. With the response cleared one
edge before the acknowledge, the register file took an acknowledge with no
error while ``core_alive`` was still high, and answered OKAY with zeroed
data: ``BANK_DATA`` for a bank read, and for ``add_corrections`` the
``DELAY`` registers, which survive a core reset and feed the next apply.
The registers that an answer carries, the add sums, ``CORRECTION`` and its
valid bit and the capture buffer's host word, cleared asynchronously and
could mix the same way.

One register on the core root clock, ``answer_rst_n`` in
``rtl/clock_control.sv``, loads ``core_rst_n`` with no reset of its own.
Every flop above takes it as its only reset, so all of them clear on the
same edge, one after the register takes the reset, and an answer carries
either the data of before the reset or nothing. ``root_enable`` includes
``!answer_rst_n``, so the edge that clears them reaches the ones behind the
root gate.

A zero-delay simulation cannot show the spread of the tree, and no
gate-level run with one branch delayed was made. ``make check-core-reset``
(``scripts/checks/core_reset.py``) shows the structure on the final
netlists instead: one answer reset register, clocked from ``clk`` ahead of
the root gate and loaded from the core reset synchronizer through buffers
alone, and 465 answer flops, every bit of each RTL range, with no
asynchronous reset and a data cone that holds that register and neither
``rst_n`` nor a reset synchronizer. On release 1.7's netlist (the top of
tag 1.8), which ``check-core-reset-case`` reads::

    FAIL: u_clock_control.answer_rst_n: 0 flops match, exactly one must
    FAIL: u_core_access.acknowledge$_SDFFE_PP0P_: data cone holds u_clock_control.u_core_reset.rst_out_n$_DFF_PN0_/Q
    FAIL: u_core_access.acknowledge$_SDFFE_PP0P_: data cone does not hold u_clock_control.answer_rst_n
    ...
    FAIL: 931 failures (answer flops 930, answer reset register 1); 465 of 465 answer flops fail

On the final netlists of the clean run::

    answer reset register: u_clock_control.answer_rst_n$_DFF_P_ (sg13g2_sdfrbpq_2)
      CLK: clk through u_clock_control.u_core_mux.u_cell A0
      D: u_clock_control.u_core_reset.rst_out_n$_DFF_PN0_ through 6 buffers
    reset sources that no answer flop may see in its data cone:
    ...
      pattern                                            RTL bits flops failing  reason
      u_core_access.acknowledge                                 1     1       0  tells the AXI side that the answer is there
      u_core_access.response[95:0]                             96    96       0  read data of the answer
      u_calibration.u_extractor.correction[127:0]             128   128       0  corrections in a CORRECTION read
    ...
    PASS: 465 answer flops in 12 patterns take the core reset from u_clock_control.answer_rst_n$_DFF_P_ alone, which is clocked from clk without a clock gate and loads u_clock_control.u_core_reset.rst_out_n

The check was also turned down by 16 broken copies of the synthesized
netlist (clock through the root gate, an inverted data input, an
asynchronous reset on an answer flop, ``rst_n`` in a cone, a second
register, a missing bit, a tie at the active level, an unknown cell), which
were not kept. The sources of the acknowledge and error decision, such as
the core access's state flops, still clear asynchronously. Worked through by
hand, not by a run, they can only turn an answer into SLVERR or into OKAY
with intact data, since every register that an answer carries takes the
answer reset.

Documents
---------

``doc/interface.rst`` gives the drained bit and ``sts_drained`` as the RTL
sets them and states 23 behaviours that it left open (R7-4), each checked
against the RTL; two of them, a mark-valid during a pending apply and the
commit after a capture, pass either way in the bench and are listed among
the gaps of ``doc/verification.rst``. The comments over the layout's two
``scan_en`` false paths and ``doc/constraints.rst`` give reasons that hold
with the capture mode, the partition's setup false path from ``scan_en`` is
in the exceptions table, and the partition's ``rst_n`` bound is explained by
what it leaves inside the cycle (R7-3). No constraint line changed, and both
levels laid out with the new comments gave the same DEF and GDS, byte for
byte, as before them.

Pattern generator
-----------------

On release 1.9's top the generator stopped with an index error: a fault's
cone had an input whose variable no clause named, and the solver's model
stops at the highest variable in its clauses. Such an input is free and now
takes 0 (commit 93633d5). In a development run on the flow's views the
planted-fault replay of the block wrote the partition's and the top's
planted copies to one file name, since both netlists are ``6_eco.v`` two
folders under ``build/pnr``; sign-off's views (``layout/final.v`` under
each level's folder) never met this. The copies now carry their position in
the list (commit f67733e).

Layout and figures
------------------

The top is laid out from ``flow/dla_top/release_1.9.v``, the mended RTL
synthesized at the 150 MHz grade: 11,913 cells and 2,809 flops against
2,805 (the answer reset register and three of the sequencer's hold
counter). Its final DEF and GDS hashes are in
``flow/dla_top/release_1.9.sha256``, the start of the next metal-only change;
the clean run's layout gave the same files as the development build, and
``make dla_top-metal-eco-check`` finds an empty patch from the new base. The
partition's DEF and GDS are release 1.7's, byte for byte.

The sign-off figures of the top (clean run), against release 1.8's:

====================================== ============ ============ ===================================================
Figure                                 1.8          1.9          Path or cause
====================================== ============ ============ ===================================================
Setup, 133.33 MHz                      +1.098 ns    +1.176 ns    1.8: ``u_register_file.read_address[10]`` to
                                                                 ``u_axi_slave.s_axi_rdata[12]``; 1.9:
                                                                 ``u_output_stage.out_sample[40]`` to its port
Setup, 150 MHz                         +0.314 ns    +0.579 ns    1.9: ``u_pair3`` to
                                                                 ``u_status_collector.pulse_seen``; the read path to
                                                                 ``s_axi_rdata`` is +0.602 ns
Hold, every mode and corner            +0.103 ns    +0.076 ns    ``u_core_config.cfg_window_start[9]`` to ``u_pair0``
                                                                 at fast, against the partition's input budget
Capture setup at slow (133, 150)       +6.183,      +7.066,      ``rst_n`` to the core reset synchronizer, bounded
                                       +5.349 ns    +6.232 ns    by ``set_max_delay``
Cell area                              346,790 um2  338,821 um2  201 fewer hold-repair cells (below)
Synthesized cells (sign-off's count)   11,617       11,905       the RTL's new logic and the synchronous resets of
                                                                 315 flops that were reset asynchronously
Timed endpoints                        39,296       38,008       the 315 flops leave their recovery and removal
                                                                 checks
Wire length                            2,294 mm     2,270 mm     the new placement
Power, 133.33 / 150 MHz                157.3 /      157.9 /      the top's own logic, with the macros unchanged
                                       176.9 mW     177.6 mW
IR drop, VDD / VSS, 133.33 MHz         0.846 /      0.847 /
                                       0.879%       0.880%
IR drop, VDD / VSS, 150 MHz            0.952 /      0.953 /
                                       0.989%       0.990%
Mutants caught, all and control        28, 20       29, 20       a new draw over the changed RTL
====================================== ============ ============ ===================================================

The crossing read path's setup rose with the hold-repair cells on it. The
top's cells by class, from ``make hold-report``:

================================ ========= =========
Class                            Top 1.8   Top 1.9
================================ ========= =========
crossing                         249       142
general hold                     142       83
shift round                      295       325
ECO round                        146       55
link nets                        70        96
total                            902       701
================================ ========= =========

88 of the 142 crossing cells sit on the slave's read data pins. The ECO
round keeps 0.13 ns of hold on paths from ungated to gated core flops, and
in 1.7 those were led by ``cfg_delay`` to ``u_core_access.sum_register``
(review row R5-3). These paths now pass through the answer reset's gate, and
the round puts no cell on ``sum_register``. The other classes move with the
new placement and clock tree, and were not traced further.

The own checks at both grades, against release 1.8's:

========================================= ==================== ====================
Check                                     1.8                  1.9
========================================= ==================== ====================
Flat setup / hold, 133.33 MHz, cells       +0.751 / +0.068 ns   +0.776 / +0.056 ns
0.1.3 (0.1.4)                              (+0.686 / +0.060)    (+0.743 / +0.059)
Flat setup / hold, 150 MHz                 +0.313 / +0.068 ns   +0.385 / +0.056 ns
                                           (+0.176 / +0.060)    (+0.350 / +0.059)
Fill bound, top, setup / hold, 133.33 MHz  +0.982 / +0.099 ns   +1.035 / +0.072 ns
Fill bound, top, setup / hold, 150 MHz     +0.198 / +0.099 ns   +0.438 / +0.072 ns
Hold-repair cells, top / partition         902 / 191            701 / 191
Flops behind clock gates                   95.3% (12,265 of     95.3% (12,268 of
                                           12,871)              12,875)
Idle / partial standard-cell power         12.3% / 34.8%        12.7% / 35.1%
Spares, top                                1.78%                1.84% (345 of 18,782
                                                                cells), farthest 138.4 um
Scan flush                                 832 shifts           833 shifts
Top chains                                 687 and 688          688 and 689
========================================= ==================== ====================

- Flat hold with the 0.1.3 cells falls to +0.056 ns on
  ``u_output_stage.out_sample[79]`` to its port at fast. The port's budget
  refers to a partition register whose clock arrives 0.22 ns after the
  output flop's (1.563 against 1.346 ns), which the flat session sees and
  sign-off's session, with the partition as a macro, does not.
- Idle standard-cell power rose from 12.497 to 12.945 mW and the full load
  from 101.554 to 101.956 mW (``make check-power``). The rise is in the top's own logic
  alone, 8.417 to 8.865 mW idle, 0.183 mW of it in its clock tree
  (``runs/power.rst``); the partitions' figures are unchanged. It was not
  traced to cells.
- Every other figure of the README's table is where it was, or moved within
  its bar as the table shows.

Stuck-at patterns
-----------------

The patterns were made again from the final netlists of this run (``make
check-atpg``):

=================================== ==================== ====================
Figure                              1.8                  1.9
=================================== ==================== ====================
Block patterns (shift, one pulse,   2,131 (17, 2,044,    2,138 (20, 2,062,
two pulses)                         70)                  56)
Tester cycles, time at 25 MHz       1,469,033, 58.76 ms  1,475,981, 59.04 ms
Block test coverage (collapsed)     98.24% (98.72%)      98.24% (98.74%)
Block fault coverage                93.52%               93.53%
Partition, top alone (inside the    98.32%, 97.82%       98.32%, 97.86%
block)                              (97.84%)             (97.88%)
Aborted, of the collapsed list      25, 0.005%           28, 0.005%
Unload bits X                       951,028              901,290
Replay without delays               2,131 of 2,131       2,138 of 2,138
Planted faults, chain faults        100 of 100, 100 of   100 of 100, 100 of
                                    100                  100
=================================== ==================== ====================

Every X bit traces to SRAM read data, as before. The timed replay ran on the
own checks' share (the first 24 patterns and the first 8 two-pulse ones) at
slow and fast, with no miscompare and no timing-check violation at a capture
edge; the rest of the set was not replayed with delays.

Clean run and release run
-------------------------

- Clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 93633d5 from a
  fresh checkout with an empty ``build/``, 11:08 to 14:10: SIGNOFF PASS for
  ``dla_pair``, ``dla_pair_150``, ``dla_top`` and ``dla_top_150`` (29, 29,
  30 and 30 checks passed), the partition's recorded figures unchanged and
  the top's rewritten (commit 92a8329). Its own checks ran after the
  checkout was moved to commit 3a6374b, which changes only
  ``scripts/atpg/plant_faults.py`` and ``scripts/atpg/replay.mk``, two files
  that no layout stage or sign-off check reads. ``make -k own-checks`` passed
  at both grades with 46 bad cases turned down, ``make check-core-reset``,
  ``check-core-reset-case`` and ``check-bench-capture-case`` among them. The
  top's final DEF and GDS equal the hashes of
  ``flow/dla_top/release_1.9.sha256``, which came from the development
  build.
- The locked pending list's rows ``dla_top:*`` and ``dla_top_150:*``, for
  the time the top was laid out again, were not copied: nothing failed under
  them, ``signoff/pending`` is empty and the project has no ``tb/pending``.
- ``make handoff`` in the clean run's checkout, after its own checks, at
  commit f4290d7: passed, with the stuck-at set of this run, its netlist-hash
  guard satisfied and the hand-off's bad cases turned down.
- Reports (``runs/power.rst``, ``runs/ir.rst``, their ``_150`` twins and
  ``runs/test.rst``) and the layout pictures are regenerated from the clean
  run's build at commit f4290d7, whose power report generator no longer
  writes in the first person.
- Release run from a fresh checkout of tag 1.9 (commit 92a8329) with
  ``--release`` and ``SIGNOFF_JOBS=8``, from 13:16: SIGNOFF PASS for all four
  configurations (30, 30, 31 and 31 checks passed, record 21 of 21 and 22 of
  22, every recorded figure equal). Its own checks, which ``--release`` does
  not include, were stopped during the block's replay without delays, with
  21 checks passed and none failed up to there. ``make handoff`` was not run
  in it.
- CI (``.ci/run`` with ``env -i`` and an empty ``HOME``, fresh clone of
  commit 3a6374b): passed in 22 minutes, with the bench's capture case and
  its bad RTL among the runs.

Not run or not checked
----------------------

- No gate-level simulation with one branch of the core reset delayed. The
  structure check stands in for it.
- The bench passes either answer for a mark-valid during a pending apply and
  for the commit of an apply held by a capture, which the interface now
  gives (``doc/verification.rst``, Gaps).
- The timed replay of the rest of the stuck-at set, the SRAM timing checks
  of the SDF, Magic's DRC and the stricter antenna deck, as in 1.8.
