module axi_lite_master (
  input  logic        clk,
  input  logic        drive_clk,   // inputs change on its falling edge, clear of every sampling edge
  input  logic        aresetn,

  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int TIMEOUT = 400;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Valids drop while the slave is in reset; a transfer then ends as aborted.
  always @(negedge aresetn) begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // WRITE
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output int status);
    bit address_done;
    bit data_done;
    int waited;
    status = 0;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    if (drive_clk)
      @(negedge drive_clk);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    forever begin
      @(posedge clk);
      if (!aresetn) begin
        status = 2;
        return;
      end
      if (awvalid && awready)
        address_done = 1'b1;
      if (wvalid && wready)
        data_done = 1'b1;
      if (bvalid && bready && address_done && data_done) begin
        response = bresp;
        @(negedge drive_clk);
        bready = 1'b0;
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        status = 1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (address_done || data_done) begin
        @(negedge drive_clk);
        if (address_done)
          awvalid = 1'b0;
        if (data_done)
          wvalid = 1'b0;
      end
    end
  endtask

  // READ
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output int status);
    bit address_done;
    int waited;
    status = 0;
    response = 2'b11;
    data = '0;
    address_done = 1'b0;
    waited = 0;
    if (drive_clk)
      @(negedge drive_clk);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    forever begin
      @(posedge clk);
      if (!aresetn) begin
        status = 2;
        return;
      end
      if (arvalid && arready)
        address_done = 1'b1;
      if (rvalid && rready && address_done) begin
        response = rresp;
        data = rdata;
        @(negedge drive_clk);
        rready = 1'b0;
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        status = 1;
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (address_done) begin
        @(negedge drive_clk);
        arvalid = 1'b0;
      end
    end
  endtask

endmodule
