// Start, stop and result collection for every memory BIST engine.
module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_request,   // from the TAP data register, tck domain: synchronize with sync_cell inside
  input  logic       allowed,       // core: every channel disabled, no apply/capture/correlation pending, every partition drained
  output logic       bist_run,      // level to every engine (four partitions and four top engines)
  output logic       bist_active,   // high from accepted start until every engine's enables are low again (root clock gate, refusals)
  input  logic [3:0] pair_done,
  input  logic [3:0] pair_fail,
  input  logic [3:0] macro_done,    // coefficient macro 0, 1, capture macro A, B
  input  logic [3:0] macro_fail,
  output logic       done,          // core level: all engines done, fail bits settled
  output logic       refused,       // core level: the last request came while not allowed
  output logic [7:0] fail_flags,    // {macro_fail, pair_fail}, held while done
  output logic       finished       // one-cycle pulse when a run ends (channels re-arm, bank marked invalid)
);

  // An engine hands its macro back three cycles after it sees run fall
  // (enables low, then BIST_EN low, then one idle cycle). The exit window
  // covers that plus up to five registers on the way to the farthest engine,
  // and a new request waits until the window has closed.
  localparam logic [3:0] EXIT_CYCLES = 4'd8;

  // REQUEST SYNCHRONIZER
  logic request;

  sync_cell u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (run_request),
    .data_out (request)
  );

  // START AND STOP
  logic       request_answered;   // accepted or refused, until the request falls
  logic [3:0] exit_count;
  logic       start;

  assign start = request && !request_answered && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_answered <= 1'b0;
      bist_run <= 1'b0;
      bist_active <= 1'b0;
      exit_count <= 4'd0;
      refused <= 1'b0;
      finished <= 1'b0;
    end else begin
      finished <= bist_run && !request;

      if (!request) begin
        request_answered <= 1'b0;
      end else if (start) begin
        request_answered <= 1'b1;
      end

      if (start) begin
        refused <= !allowed;
      end else if (!request) begin
        refused <= 1'b0;
      end

      if (start && allowed) begin
        bist_run <= 1'b1;
      end else if (!request) begin
        bist_run <= 1'b0;
      end

      if (bist_run && !request) begin
        exit_count <= EXIT_CYCLES;
      end else if (exit_count != 4'd0) begin
        exit_count <= exit_count - 4'd1;
      end

      if (start && allowed) begin
        bist_active <= 1'b1;
      end else if (exit_count == 4'd1) begin
        bist_active <= 1'b0;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail_flags <= 8'd0;
    end else begin
      done <= bist_run && request && &{macro_done, pair_done};
      if (!done) begin
        fail_flags <= {macro_fail, pair_fail};
      end
    end
  end

endmodule
