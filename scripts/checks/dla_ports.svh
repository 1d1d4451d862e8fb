  // CORE CLOCK AND RESET
  logic        clk;
  logic        rst_n;

  // LINKS AND REFERENCE
  logic [95:0] link_sample;
  logic [7:0]  link_valid;
  logic [7:0]  link_frame;
  logic        ref_pulse;

  // AXI4-LITE
  logic        axi_clk;
  logic        axi_aresetn;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  // ALIGNED OUTPUT
  logic [95:0] out_sample;
  logic [7:0]  out_valid;

  // TAP AND SCAN
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        trst_n;
  logic        tdo;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  dla_top dut (.*);

  // Inputs that a harness does not drive stay low. The TAP inputs are left
  // to the harness, which may hand them to a TAP driver.
  task automatic quiet_inputs();
    link_sample = '0;
    link_valid = '0;
    link_frame = '0;
    ref_pulse = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask
