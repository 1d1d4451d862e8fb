// Kerguelen-DLA top level with the four channel-pair partitions and the shared units.
module dla_top (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // LINKS AND REFERENCE
  input  logic [95:0] link_sample,
  input  logic [7:0]  link_valid,
  input  logic [7:0]  link_frame,
  input  logic        ref_pulse,

  // AXI4-LITE
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // ALIGNED OUTPUT
  output logic [95:0] out_sample,
  output logic [7:0]  out_valid,

  // TAP AND SCAN
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,             // chains 16 to 19 are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_root_clk;
  logic core_clk;
  logic axi_root_clk;
  // Flops read across the AXI and core domains take these resets on a clock
  // edge, all others asynchronously. The core flops whose values the AXI
  // side takes in an answer take the core reset from answer_rst_n, one
  // register on the core root clock, so all on the same edge.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic answer_rst_n;
  logic axi_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic block_active;
  logic bist_active;
  logic core_busy;
  logic access_pending;

  clock_control u_clock_control (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .tck            (tck),
    .rst_n          (rst_n),
    .axi_aresetn    (axi_aresetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .block_active   (block_active),
    .bist_active    (bist_active),
    .core_busy      (core_busy),
    .access_pending (access_pending),
    .core_root_clk  (core_root_clk),
    .core_clk       (core_clk),
    .axi_root_clk   (axi_root_clk),
    .core_rst_n     (core_rst_n),
    .answer_rst_n   (answer_rst_n),
    .axi_rst_n      (axi_rst_n)
  );

  // AXI SLAVE
  logic        write_request;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_done;
  logic        write_error;
  logic        read_request;
  logic [11:0] read_address;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  axi_lite_slave u_axi_slave (
    .clk           (axi_root_clk),
    .rst_n         (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  // REVISION
  // Each bit is wired to one of a tie-high and a tie-low cell placed side by
  // side, so that a later revision needs new metal only.
  localparam logic [3:0] REVISION = 4'd2;

  logic [3:0] revision;

  revision_cell #(.VALUE(REVISION[0])) u_revision0 (.value(revision[0]));
  revision_cell #(.VALUE(REVISION[1])) u_revision1 (.value(revision[1]));
  revision_cell #(.VALUE(REVISION[2])) u_revision2 (.value(revision[2]));
  revision_cell #(.VALUE(REVISION[3])) u_revision3 (.value(revision[3]));

  // REGISTER FILE
  logic         axi_running;
  logic         block_enable;
  logic [7:0]   channel_enable;
  logic [11:0]  frame_length;
  logic [11:0]  window_start;
  logic [7:0]   window_length;
  logic [11:0]  release_delay;
  logic [7:0]   commit_delay;
  logic [87:0]  delay;
  logic [15:0]  tone_step;
  logic [15:0]  cal_scale;
  logic [2:0]   reference_channel;
  logic [7:0]   bank_address;
  logic [95:0]  bank_staging;
  logic [7:0]   capture_address;
  logic         core_request;
  logic         request_apply;
  logic         request_capture;
  logic         request_correlate;
  logic         request_add;
  logic         request_bank_write;
  logic         request_bank_read;
  logic         request_bank_valid;
  logic         request_capture_read;
  logic         request_capture_data;
  logic [2:0]   request_index;
  logic         core_acknowledge;
  logic         core_error;
  logic         core_apply_refused;
  logic [95:0]  core_response;
  logic [15:1]  core_status;
  logic [31:0]  channel_flag_events;
  logic [4:0]   core_events;

  register_file u_register_file (
    .clk                     (core_root_clk),
    .axi_clk                 (axi_root_clk),
    .rst_n                   (axi_rst_n),
    .test_mode               (test_mode),
    .revision                (revision),
    .slave_write_request     (write_request),
    .slave_write_address     (write_address),
    .slave_write_data        (write_data),
    .slave_write_strobe      (write_strobe),
    .write_done              (write_done),
    .write_error             (write_error),
    .slave_read_request      (read_request),
    .slave_read_address      (read_address),
    .read_done               (read_done),
    .read_error              (read_error),
    .read_data               (read_data),
    .irq                     (irq),
    .axi_running             (axi_running),
    .block_enable            (block_enable),
    .channel_enable          (channel_enable),
    .frame_length            (frame_length),
    .window_start            (window_start),
    .window_length           (window_length),
    .release_delay           (release_delay),
    .commit_delay            (commit_delay),
    .delay                   (delay),
    .tone_step               (tone_step),
    .cal_scale               (cal_scale),
    .reference_channel       (reference_channel),
    .bank_address            (bank_address),
    .bank_staging            (bank_staging),
    .capture_address         (capture_address),
    .core_reset_n            (core_rst_n),
    .core_request            (core_request),
    .request_apply           (request_apply),
    .request_capture         (request_capture),
    .request_correlate       (request_correlate),
    .request_add             (request_add),
    .request_bank_write      (request_bank_write),
    .request_bank_read       (request_bank_read),
    .request_bank_valid      (request_bank_valid),
    .request_capture_read    (request_capture_read),
    .request_capture_data    (request_capture_data),
    .request_index           (request_index),
    .core_acknowledge        (core_acknowledge),
    .core_error              (core_error),
    .core_apply_refused      (core_apply_refused),
    .core_response           (core_response),
    .core_status             (core_status),
    .channel_flag_events     (channel_flag_events),
    .core_events             (core_events)
  );

  // CONFIGURATION AND REFERENCE
  logic        reference_pulse;
  logic [7:0]  cfg_channel_enable;
  logic [11:0] cfg_frame_length;
  logic [11:0] cfg_window_start;
  logic [7:0]  cfg_window_length;
  logic [11:0] cfg_release_delay;
  logic [87:0] cfg_delay;

  core_config u_core_config (
    .clk                (core_root_clk),
    .rst_n              (core_rst_n),
    .block_enable       (block_enable),
    .channel_enable     (channel_enable),
    .frame_length       (frame_length),
    .window_start       (window_start),
    .window_length      (window_length),
    .release_delay      (release_delay),
    .delay              (delay),
    .bist_active        (bist_active),
    .reference_in       (ref_pulse),
    .reference_pulse    (reference_pulse),
    .cfg_channel_enable (cfg_channel_enable),
    .cfg_frame_length   (cfg_frame_length),
    .cfg_window_start   (cfg_window_start),
    .cfg_window_length  (cfg_window_length),
    .cfg_release_delay  (cfg_release_delay),
    .cfg_delay          (cfg_delay),
    .block_active       (block_active)
  );

  // CORE ACCESS
  logic         access_busy;
  logic         apply_pending;
  logic         apply_done;
  logic         apply_start;
  logic         capture_start;
  logic         correlate_start;
  logic         capture_busy;
  logic         capture_done;
  logic         capture_failed;
  logic         correlate_busy;
  logic         correlate_done;
  logic [127:0] correction;
  logic         correction_valid;
  logic         capture_read_request;
  logic         capture_read_done;
  logic [191:0] capture_read_data;
  logic         bank_valid;
  logic         bist_finished;
  logic         bank_access_write;
  logic         bank_access_read;
  logic         bank_access_taken;
  logic         bank_access_done;
  logic [95:0]  bank_rdata;

  core_access u_core_access (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .answer_rst_n            (answer_rst_n),
    .core_request            (core_request),
    .request_apply           (request_apply),
    .request_capture         (request_capture),
    .request_correlate       (request_correlate),
    .request_add             (request_add),
    .request_bank_write      (request_bank_write),
    .request_bank_read       (request_bank_read),
    .request_bank_valid      (request_bank_valid),
    .request_capture_read    (request_capture_read),
    .request_capture_data    (request_capture_data),
    .request_index           (request_index),
    .delay                   (cfg_delay),
    .acknowledge             (core_acknowledge),
    .error                   (core_error),
    .apply_refused           (core_apply_refused),
    .response                (core_response),
    .access_busy             (access_busy),
    .apply_pending           (apply_pending),
    .capture_busy            (capture_busy),
    .correlate_busy          (correlate_busy),
    .capture_failed          (capture_failed),
    .bist_active             (bist_active),
    .bist_finished           (bist_finished),
    .correction              (correction),
    .correction_valid        (correction_valid),
    .bank_valid              (bank_valid),
    .apply_start             (apply_start),
    .capture_start           (capture_start),
    .correlate_start         (correlate_start),
    .read_request            (capture_read_request),
    .read_done               (capture_read_done),
    .read_data               (capture_read_data),
    .bank_write              (bank_access_write),
    .bank_read               (bank_access_read),
    .bank_taken              (bank_access_taken),
    .bank_done               (bank_access_done),
    .bank_rdata              (bank_rdata)
  );

  assign access_pending = core_request || access_busy;

  // COEFFICIENT BANK
  logic       sequencer_read;
  logic [7:0] sequencer_address;
  logic       sequencer_data_valid;
  logic       bist_run;
  logic [1:0] bank_bist_done;
  logic [1:0] bank_bist_fail;

  coefficient_bank u_coefficient_bank (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .sequencer_read       (sequencer_read),
    .sequencer_address    (sequencer_address),
    .sequencer_data_valid (sequencer_data_valid),
    .access_write         (bank_access_write),
    .access_read          (bank_access_read),
    .access_address       (bank_address),
    .access_wdata         (bank_staging),
    .access_taken         (bank_access_taken),
    .access_done          (bank_access_done),
    .rdata                (bank_rdata),
    .bist_run             (bist_run),
    .bist_done            (bank_bist_done),
    .bist_fail            (bank_bist_fail)
  );

  // UPDATE SEQUENCER
  logic [7:0]  sts_shadow_full;
  logic [3:0]  coef_valid;
  logic        coef_select;
  logic [2:0]  coef_offset;
  logic [95:0] coef_taps;
  logic [3:0]  coef_commit;

  update_sequencer u_update_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .apply_start     (apply_start),
    .delay           (delay),
    .axi_running     (axi_running),
    .commit_delay    (commit_delay),
    .reference_pulse (reference_pulse),
    .capture_busy    (capture_busy),
    .apply_pending   (apply_pending),
    .apply_done      (apply_done),
    .bank_read       (sequencer_read),
    .bank_address    (sequencer_address),
    .bank_data_valid (sequencer_data_valid),
    .bank_rdata      (bank_rdata),
    .shadow_full     (sts_shadow_full),
    .coef_valid      (coef_valid),
    .coef_select     (coef_select),
    .coef_offset     (coef_offset),
    .coef_taps       (coef_taps),
    .coef_commit     (coef_commit)
  );

  // PARTITIONS
  logic [95:0] pair_sample;
  logic [7:0]  pair_valid;
  logic [7:0]  sts_streaming;
  logic [7:0]  sts_underflow;
  logic [7:0]  sts_overflow;
  logic [7:0]  sts_marker_error;
  logic [7:0]  sts_window_error;
  logic [3:0]  sts_drained;
  logic [3:0]  pair_bist_done;
  logic [3:0]  pair_bist_fail;

  dla_pair u_pair0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0]),
    .link_sample        (link_sample[23:0]),
    .link_valid         (link_valid[1:0]),
    .link_frame         (link_frame[1:0]),
    .ref_pulse          (reference_pulse),
    .cfg_channel_enable (cfg_channel_enable[1:0]),
    .cfg_frame_length   (cfg_frame_length),
    .cfg_window_start   (cfg_window_start),
    .cfg_window_length  (cfg_window_length),
    .cfg_release_delay  (cfg_release_delay),
    .coef_valid         (coef_valid[0]),
    .coef_select        (coef_select),
    .coef_offset        (coef_offset),
    .coef_taps          (coef_taps),
    .coef_commit        (coef_commit[0]),
    .out_sample         (pair_sample[23:0]),
    .out_valid          (pair_valid[1:0]),
    .sts_streaming      (sts_streaming[1:0]),
    .sts_shadow_full    (sts_shadow_full[1:0]),
    .sts_underflow      (sts_underflow[1:0]),
    .sts_overflow       (sts_overflow[1:0]),
    .sts_marker_error   (sts_marker_error[1:0]),
    .sts_window_error   (sts_window_error[1:0]),
    .sts_drained        (sts_drained[0]),
    .bist_run           (bist_run),
    .bist_done          (pair_bist_done[0]),
    .bist_fail          (pair_bist_fail[0])
  );

  dla_pair u_pair1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4]),
    .link_sample        (link_sample[47:24]),
    .link_valid         (link_valid[3:2]),
    .link_frame         (link_frame[3:2]),
    .ref_pulse          (reference_pulse),
    .cfg_channel_enable (cfg_channel_enable[3:2]),
    .cfg_frame_length   (cfg_frame_length),
    .cfg_window_start   (cfg_window_start),
    .cfg_window_length  (cfg_window_length),
    .cfg_release_delay  (cfg_release_delay),
    .coef_valid         (coef_valid[1]),
    .coef_select        (coef_select),
    .coef_offset        (coef_offset),
    .coef_taps          (coef_taps),
    .coef_commit        (coef_commit[1]),
    .out_sample         (pair_sample[47:24]),
    .out_valid          (pair_valid[3:2]),
    .sts_streaming      (sts_streaming[3:2]),
    .sts_shadow_full    (sts_shadow_full[3:2]),
    .sts_underflow      (sts_underflow[3:2]),
    .sts_overflow       (sts_overflow[3:2]),
    .sts_marker_error   (sts_marker_error[3:2]),
    .sts_window_error   (sts_window_error[3:2]),
    .sts_drained        (sts_drained[1]),
    .bist_run           (bist_run),
    .bist_done          (pair_bist_done[1]),
    .bist_fail          (pair_bist_fail[1])
  );

  dla_pair u_pair2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8]),
    .link_sample        (link_sample[71:48]),
    .link_valid         (link_valid[5:4]),
    .link_frame         (link_frame[5:4]),
    .ref_pulse          (reference_pulse),
    .cfg_channel_enable (cfg_channel_enable[5:4]),
    .cfg_frame_length   (cfg_frame_length),
    .cfg_window_start   (cfg_window_start),
    .cfg_window_length  (cfg_window_length),
    .cfg_release_delay  (cfg_release_delay),
    .coef_valid         (coef_valid[2]),
    .coef_select        (coef_select),
    .coef_offset        (coef_offset),
    .coef_taps          (coef_taps),
    .coef_commit        (coef_commit[2]),
    .out_sample         (pair_sample[71:48]),
    .out_valid          (pair_valid[5:4]),
    .sts_streaming      (sts_streaming[5:4]),
    .sts_shadow_full    (sts_shadow_full[5:4]),
    .sts_underflow      (sts_underflow[5:4]),
    .sts_overflow       (sts_overflow[5:4]),
    .sts_marker_error   (sts_marker_error[5:4]),
    .sts_window_error   (sts_window_error[5:4]),
    .sts_drained        (sts_drained[2]),
    .bist_run           (bist_run),
    .bist_done          (pair_bist_done[2]),
    .bist_fail          (pair_bist_fail[2])
  );

  dla_pair u_pair3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12]),
    .link_sample        (link_sample[95:72]),
    .link_valid         (link_valid[7:6]),
    .link_frame         (link_frame[7:6]),
    .ref_pulse          (reference_pulse),
    .cfg_channel_enable (cfg_channel_enable[7:6]),
    .cfg_frame_length   (cfg_frame_length),
    .cfg_window_start   (cfg_window_start),
    .cfg_window_length  (cfg_window_length),
    .cfg_release_delay  (cfg_release_delay),
    .coef_valid         (coef_valid[3]),
    .coef_select        (coef_select),
    .coef_offset        (coef_offset),
    .coef_taps          (coef_taps),
    .coef_commit        (coef_commit[3]),
    .out_sample         (pair_sample[95:72]),
    .out_valid          (pair_valid[7:6]),
    .sts_streaming      (sts_streaming[7:6]),
    .sts_shadow_full    (sts_shadow_full[7:6]),
    .sts_underflow      (sts_underflow[7:6]),
    .sts_overflow       (sts_overflow[7:6]),
    .sts_marker_error   (sts_marker_error[7:6]),
    .sts_window_error   (sts_window_error[7:6]),
    .sts_drained        (sts_drained[3]),
    .bist_run           (bist_run),
    .bist_done          (pair_bist_done[3]),
    .bist_fail          (pair_bist_fail[3])
  );

  assign scan_out[19:16] = 4'd0;

  // OUTPUT STAGE
  output_stage u_output_stage (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .pair_sample (pair_sample),
    .pair_valid  (pair_valid),
    .out_sample  (out_sample),
    .out_valid   (out_valid)
  );

  // CAPTURE AND CALIBRATION
  logic [1:0] capture_bist_done;
  logic [1:0] capture_bist_fail;

  dla_calibration u_calibration (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .answer_rst_n      (answer_rst_n),
    .capture_start     (capture_start),
    .correlate_start   (correlate_start),
    .tone_step         (tone_step),
    .cal_scale         (cal_scale),
    .reference_channel (reference_channel),
    .channel_enable    (cfg_channel_enable),
    .out_sample        (out_sample),
    .out_valid         (out_valid),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .capture_failed    (capture_failed),
    .correlate_busy    (correlate_busy),
    .correlate_done    (correlate_done),
    .correction        (correction),
    .correction_valid  (correction_valid),
    .read_request      (capture_read_request),
    .read_address      (capture_address),
    .read_done         (capture_read_done),
    .read_data         (capture_read_data),
    .bist_run          (bist_run),
    .bist_done         (capture_bist_done),
    .bist_fail         (capture_bist_fail)
  );

  // STATUS
  logic bist_allowed;

  status_collector u_status_collector (
    .clk                 (core_root_clk),
    .rst_n               (core_rst_n),
    .answer_rst_n        (answer_rst_n),
    .streaming           (sts_streaming),
    .underflow           (sts_underflow),
    .overflow            (sts_overflow),
    .marker_error        (sts_marker_error),
    .window_error        (sts_window_error),
    .pair_drained        (sts_drained),
    .out_valid           (out_valid),
    .channel_enable      (cfg_channel_enable),
    .apply_pending       (apply_pending),
    .apply_done          (apply_done),
    .capture_busy        (capture_busy),
    .capture_done        (capture_done),
    .capture_failed      (capture_failed),
    .correlate_busy      (correlate_busy),
    .correlate_done      (correlate_done),
    .bist_active         (bist_active),
    .bank_valid          (bank_valid),
    .access_pending      (access_pending),
    .reference_pulse     (reference_pulse),
    .core_status         (core_status),
    .channel_flag_events (channel_flag_events),
    .core_events         (core_events),
    .core_busy           (core_busy),
    .bist_allowed        (bist_allowed)
  );

  // MEMORY BIST AND TAP
  logic       run_request;
  logic       bist_complete;
  logic       bist_refused;
  logic [7:0] bist_fail_flags;

  mbist_controller u_mbist_controller (
    .clk         (core_root_clk),
    .rst_n       (core_rst_n),
    .run_request (run_request),
    .allowed     (bist_allowed),
    .bist_run    (bist_run),
    .bist_active (bist_active),
    .pair_done   (pair_bist_done),
    .pair_fail   (pair_bist_fail),
    .macro_done  ({capture_bist_done, bank_bist_done}),
    .macro_fail  ({capture_bist_fail, bank_bist_fail}),
    .done        (bist_complete),
    .refused     (bist_refused),
    .fail_flags  (bist_fail_flags),
    .finished    (bist_finished)
  );

  tap_controller u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .run_request  (run_request),
    .core_done    (bist_complete),
    .core_refused (bist_refused),
    .fail_flags   (bist_fail_flags),
    .revision     (revision)
  );

endmodule
