// Channel state machine with its link input register and lane buffer pointers.
module lane_control
  import dla_pkg::*;
(
  input  logic                          clk,              // ungated
  input  logic                          channel_clk,
  input  logic                          rst_n,

  // CONFIGURATION
  input  logic                          channel_enable,
  input  logic [FRAME_BITS-1:0]         frame_length,
  input  logic [WINDOW_START_BITS-1:0]  window_start,
  input  logic [ARMING_BITS-1:0]        window_end,       // first cycle after the window
  input  logic [RELEASE_BITS-1:0]       release_delay,
  input  logic                          reference_pulse,
  input  logic                          bist_active,

  // LINK
  input  logic [SAMPLE_BITS-1:0]        link_sample,
  input  logic                          link_valid,
  input  logic                          link_frame,

  // LANE BUFFER
  output logic                          write_enable,
  output logic [POINTER_BITS-1:0]       write_address,
  output logic [LANE_WORD_BITS-1:0]     write_data,
  output logic                          read_enable,
  output logic [POINTER_BITS-1:0]       read_address,
  output logic                          read_valid,       // a read took place at the last edge

  // STATUS
  output logic                          active,           // channel clock needed at the next edge
  output logic                          holding,          // locked or streaming
  output logic                          sts_streaming,
  output logic                          sts_underflow,
  output logic                          sts_overflow,
  output logic                          sts_marker_error,
  output logic                          sts_window_error
);

  typedef enum logic [2:0] {
    DISABLED,
    ARMED,
    WINDOW,
    LOCKED,
    STREAMING
  } channel_state_t;

  channel_state_t state;
  channel_state_t next_state;

  logic                    link_valid_q;
  logic                    link_frame_q;
  logic [SAMPLE_BITS-1:0]  link_sample_q;

  logic [ARMING_BITS-1:0]  arming_count;
  logic                    window_open;
  logic                    window_closing;
  logic                    release_due;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [IDLE_BITS-1:0]    idle_count;
  logic [FRAME_BITS-1:0]   frame_position;

  // ARMING COUNTER
  // Counts cycles from the arming pulse until release. Window and release
  // flags are registered one cycle ahead so that the lane buffer enables
  // depend on flops and the link register only.
  logic                    arming;
  logic                    counting;
  logic [ARMING_BITS-1:0]  count_next;
  logic [ARMING_BITS-1:0]  count_after;

  assign arming = state == ARMED && reference_pulse;
  assign counting = arming || state == WINDOW || state == LOCKED;
  assign count_next = arming ? '0 : arming_count + 1'b1;
  assign count_after = count_next + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arming_count <= '0;
      window_open <= 1'b0;
      window_closing <= 1'b0;
      release_due <= 1'b0;
    end else if (counting) begin
      arming_count <= count_next;
      window_open <= count_next >= {1'b0, window_start} && count_next < window_end;
      window_closing <= count_after >= window_end;
      release_due <= count_after == {1'b0, release_delay};
    end
  end

  // STATE TRANSITIONS
  logic marker_taken;
  logic lane_wrapped;
  logic idle_expired;
  logic frame_due;
  logic writing;
  logic reading;
  logic underflow_event;
  logic overflow_event;
  logic window_event;
  logic marker_event;

  assign marker_taken = window_open && link_valid_q && link_frame_q;
  assign idle_expired = idle_count == IDLE_BITS'(IDLE_TIMEOUT - 1) && !link_valid_q;
  assign frame_due = frame_position == frame_length - 1'b1;

  // The marker sits at address 0, so a write pointer back at 0 in LOCKED
  // means the next write would overwrite the unread marker.
  assign lane_wrapped = write_pointer == '0;

  always_comb begin
    next_state = state;
    underflow_event = 1'b0;
    overflow_event = 1'b0;
    window_event = 1'b0;
    if (!channel_enable) begin
      next_state = DISABLED;
    end else if (bist_active) begin
      next_state = ARMED;
    end else begin
      case (state)
        DISABLED: begin
          next_state = ARMED;
        end
        ARMED: begin
          if (reference_pulse) begin
            if (release_delay == '0) begin
              underflow_event = 1'b1;
            end else begin
              next_state = WINDOW;
            end
          end
        end
        WINDOW: begin
          if (release_due) begin
            underflow_event = 1'b1;
            next_state = ARMED;
          end else if (marker_taken) begin
            next_state = LOCKED;
          end else if (window_closing) begin
            window_event = 1'b1;
            next_state = ARMED;
          end
        end
        LOCKED: begin
          if (lane_wrapped) begin
            overflow_event = 1'b1;
            next_state = ARMED;
          end else if (idle_expired) begin
            next_state = ARMED;
          end else if (release_due) begin
            next_state = STREAMING;
          end
        end
        STREAMING: begin
          if (idle_expired) begin
            next_state = ARMED;
          end
        end
        default: begin
          next_state = ARMED;
        end
      endcase
    end
  end

  assign holding = state == LOCKED || state == STREAMING;
  assign writing = next_state == LOCKED || next_state == STREAMING;
  assign reading = next_state == STREAMING;
  assign marker_event = holding && writing && link_valid_q && link_frame_q != frame_due;
  assign active = holding || writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISABLED;
      sts_streaming <= 1'b0;
      sts_underflow <= 1'b0;
      sts_overflow <= 1'b0;
      sts_marker_error <= 1'b0;
      sts_window_error <= 1'b0;
    end else begin
      state <= next_state;
      sts_streaming <= reading;
      sts_underflow <= underflow_event;
      sts_overflow <= overflow_event;
      sts_marker_error <= marker_event;
      sts_window_error <= window_event;
    end
  end

  // LINK INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      link_frame_q <= 1'b0;
      link_sample_q <= '0;
    end else if (next_state == WINDOW || writing) begin
      link_valid_q <= link_valid;
      link_frame_q <= link_frame;
      link_sample_q <= link_sample;
    end
  end

  // LANE POINTERS AND COUNTERS
  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_valid <= 1'b0;
      idle_count <= '0;
      frame_position <= '0;
    end else begin
      write_pointer <= writing ? write_pointer + 1'b1 : '0;
      read_pointer <= reading ? read_pointer + 1'b1 : '0;
      read_valid <= reading;
      idle_count <= link_valid_q ? '0 : idle_count + 1'b1;
      if (state == WINDOW) begin
        frame_position <= '0;
      end else if (link_valid_q) begin
        frame_position <= frame_due ? '0 : frame_position + 1'b1;
      end
    end
  end

  // LANE BUFFER PORTS
  // Word layout: bits 15:13 zero, bit 12 valid, bits 11:0 sample.
  assign write_enable = writing;
  assign write_address = write_pointer;
  assign write_data = {3'b000, link_valid_q, link_sample_q};
  assign read_enable = reading;
  assign read_address = read_pointer;

endmodule
