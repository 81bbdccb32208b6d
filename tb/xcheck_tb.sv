// Four-state reset check: no control output of lipari_clct is unknown once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 12.475;
  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM = 8;
  localparam int RUN_CYCLES = 400;

  // clocks, reg_clk rising with every second core_clk edge
  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // design
  reg [479:0] hits_i = 480'd0;
  reg l1a_i = 1'b0;
  reg bc0_i = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg [15:0] s_axi_awaddr = 16'd0;
  reg s_axi_awvalid = 1'b0;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  reg [15:0] s_axi_araddr = 16'd0;
  reg s_axi_arvalid = 1'b0;

  wire [31:0] cand_o;
  wire [31:0] ro_data_o;
  wire ro_valid_o;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [11:0] scan_out;

  lipari_clct dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .core_rst_n    (core_rst_n),
    .reg_rst_n     (reg_rst_n),
    .hits_i        (hits_i),
    .l1a_i         (l1a_i),
    .bc0_i         (bc0_i),
    .cand_o        (cand_o),
    .ro_data_o     (ro_data_o),
    .ro_valid_o    (ro_valid_o),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  integer cycle = 0;
  integer unknown = 0;
  integer responses = 0;

  // AXI accesses, one at a time
  task axi_write(input [15:0] addr, input [31:0] data);
    begin
      @(posedge reg_clk);
      #1;
      s_axi_awaddr = addr;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      while (s_axi_awvalid || s_axi_wvalid) begin
        @(posedge reg_clk);
        if (s_axi_awready === 1'b1)
          s_axi_awvalid <= 1'b0;
        if (s_axi_wready === 1'b1)
          s_axi_wvalid <= 1'b0;
      end
      while (s_axi_bvalid !== 1'b1)
        @(posedge reg_clk);
      responses = responses + 1;
    end
  endtask

  task axi_read(input [15:0] addr);
    begin
      @(posedge reg_clk);
      #1;
      s_axi_araddr = addr;
      s_axi_arvalid = 1'b1;
      while (s_axi_arvalid) begin
        @(posedge reg_clk);
        if (s_axi_arready === 1'b1)
          s_axi_arvalid <= 1'b0;
      end
      while (s_axi_rvalid !== 1'b1)
        @(posedge reg_clk);
      responses = responses + 1;
    end
  endtask

  // core inputs per cycle: bc0 at crossing 0, an L1A in the first orbit
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    core_rst_n <= #1 (cycle >= RESET_CYCLES);
    reg_rst_n <= #1 (cycle >= RESET_CYCLES);
    bc0_i <= #1 (cycle == 30 || cycle == 31);
    l1a_i <= #1 (cycle == 80 || cycle == 81 || cycle == 120 || cycle == 121);
  end

  // configuration: run set, shortest latency, then status reads
  initial begin
    wait (cycle == RESET_CYCLES + 2);
    axi_read(16'h0000);
    axi_write(16'h0008, 32'd8);
    axi_write(16'h0004, 32'd1);
    axi_read(16'h0018);
    axi_read(16'h0028);
    wait (cycle == 200);
    axi_read(16'h0020);
    axi_read(16'h001C);
    axi_read(16'h0040);
    axi_write(16'h0000, 32'd0);
  end

  // outputs, every cycle once the resets have acted
  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      if (^{cand_o, ro_valid_o, ro_data_o} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("cycle %0d: unknown core output, cand_o %h ro_valid_o %b ro_data_o %h", cycle, cand_o, ro_valid_o, ro_data_o);
      end
      if (^{s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata, s_axi_rresp, s_axi_rvalid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("cycle %0d: unknown AXI output, awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                   cycle, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata);
      end
    end
    if (cycle == RUN_CYCLES) begin
      if (responses != 9)
        $display("only %0d of 9 AXI responses arrived", responses);
      if (unknown == 0 && responses == 9)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
      $finish;
    end
  end

endmodule
