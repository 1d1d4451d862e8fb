module tap_driver (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TMS and TDI change on the falling edge; TDO is taken on the rising edge.
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input bit tms_value);
    bit ignored;
    step(tms_value, 1'b0, ignored);
  endtask

  task automatic reset_state();
    repeat (5)
      move(1'b1);
    move(1'b0);
  endtask

  // Both shifts start and end in Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    bit out_bit;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, instruction[i], out_bit);
      captured[i] = out_bit;
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // The same scans through Exit1, Pause and Exit2: the capture goes straight to Exit1, and the
  // shift stops in Pause once before it starts and once after it ends.
  task automatic shift_ir_paused(input logic [3:0] instruction);
    bit out_bit;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    for (int i = 0; i < 4; i++)
      step(i == 3, instruction[i], out_bit);
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr_paused(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    data_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    move(1'b1);
    move(1'b0);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    move(1'b0);
    move(1'b1);
    move(1'b1);
    move(1'b0);
  endtask

endmodule
