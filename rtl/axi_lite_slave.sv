// AXI4-Lite slave that hands one write and one read at a time to the register file.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,

  // WRITE ADDRESS AND DATA
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,

  // WRITE RESPONSE
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,

  // READ
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REGISTER FILE SIDE
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic address_held;
  logic data_held;
  logic read_held;

  // WRITE ADDRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      address_held <= 1'b0;
      write_address <= 12'd0;
    end else if (s_axi_awvalid && s_axi_awready) begin
      s_axi_awready <= 1'b0;
      address_held <= 1'b1;
      write_address <= s_axi_awaddr;
    end else if (s_axi_bvalid && s_axi_bready) begin
      s_axi_awready <= 1'b1;
      address_held <= 1'b0;
    end else if (!address_held) begin
      s_axi_awready <= 1'b1;
    end
  end

  // WRITE DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_wready <= 1'b0;
      data_held <= 1'b0;
      write_data <= 32'd0;
      write_strobe <= 4'd0;
    end else if (s_axi_wvalid && s_axi_wready) begin
      s_axi_wready <= 1'b0;
      data_held <= 1'b1;
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end else if (s_axi_bvalid && s_axi_bready) begin
      s_axi_wready <= 1'b1;
      data_held <= 1'b0;
    end else if (!data_held) begin
      s_axi_wready <= 1'b1;
    end
  end

  assign write_request = address_held && data_held && !s_axi_bvalid;

  // WRITE RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (write_request && write_done) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_error ? SLVERR : OKAY;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // READ ADDRESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      read_held <= 1'b0;
      read_address <= 12'd0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      s_axi_arready <= 1'b0;
      read_held <= 1'b1;
      read_address <= s_axi_araddr;
    end else if (s_axi_rvalid && s_axi_rready) begin
      s_axi_arready <= 1'b1;
      read_held <= 1'b0;
    end else if (!read_held) begin
      s_axi_arready <= 1'b1;
    end
  end

  assign read_request = read_held && !s_axi_rvalid;

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (read_request && read_done) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= read_error ? SLVERR : OKAY;
      s_axi_rdata <= read_error ? 32'd0 : read_data;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

endmodule
