// AXI4-Lite register file and weight window requests
//
// Each channel registers an accepted access and serves it in the next cycle. Plain
// registers answer at once. A weight access is handed to the core as a request
// (toggle, write flag, address and data) and answered when the core's acknowledge
// matches. A write goes first when both wait. A core reset ends a weight access
// with SLVERR and clears the request, because the core clears its acknowledge.

module axi_regs
  import clct_pkg::N_TEMPLATES;
(
  input  logic                   clk_i,
  input  logic                   rst_n_i,
  input  logic                   scan_en_i,

  // Byte address bits 1:0 are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]            s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   core_rst_n_i,
  input  logic                   phase_known_i,
  input  logic                   run_active_i,
  input  logic [3:0]             occupancy_i,
  input  logic [15:0]            bc0_errors_i,
  input  logic [15:0]            l1a_accepted_i,
  input  logic [15:0]            l1a_dropped_i,
  input  logic [11:0]            crossing_i,

  output logic                   request_o,
  output logic                   request_write_o,
  output logic [1:0]             request_sram_o,
  output logic [8:0]             request_word_o,
  output logic [31:0]            request_data_o,
  input  logic                   acknowledge_i,
  input  logic [31:0]            read_data_i,

  output logic                   cfg_run_o,
  output logic [7:0]             cfg_latency_o,
  output logic [2:0]             cfg_stretch_o,
  output logic [2:0]             cfg_min_layers_o,
  output logic [N_TEMPLATES-1:0] cfg_tmpl_en_o,
  output logic [7:0]             cfg_distance_o
);

  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] SlaveError = 2'b10;

  localparam logic [31:0] Identity = 32'h4C43_0100;

  // Word addresses (byte address bits 15:2)
  localparam logic [13:0] AddressId = 14'h0000;
  localparam logic [13:0] AddressCtrl = 14'h0001;
  localparam logic [13:0] AddressLatency = 14'h0002;
  localparam logic [13:0] AddressStretch = 14'h0003;
  localparam logic [13:0] AddressTrigger = 14'h0004;
  localparam logic [13:0] AddressGhost = 14'h0005;
  localparam logic [13:0] AddressStatus = 14'h0006;
  localparam logic [13:0] AddressBc0Errors = 14'h0007;
  localparam logic [13:0] AddressAccepted = 14'h0008;
  localparam logic [13:0] AddressDropped = 14'h0009;
  localparam logic [13:0] AddressCrossing = 14'h000A;
  localparam logic [13:0] AddressConfig = 14'h000B;

  localparam logic [7:0] LatencyMin = 8'd8;
  localparam logic [7:0] LatencyMax = 8'd212;

  // Weight windows sit at byte addresses 0x2000 to 0x3FFC.
  function automatic logic is_weight(input logic [2:0] page);
    is_weight = page == 3'b001;
  endfunction

  function automatic logic is_writable(input logic [13:0] address);
    is_writable = address == AddressCtrl || address == AddressLatency || address == AddressStretch
               || address == AddressTrigger || address == AddressGhost;
  endfunction

  function automatic logic is_readable(input logic [13:0] address);
    is_readable = address <= AddressConfig;
  endfunction

  // Write address and data
  logic        write_ready_q;
  logic        write_accept;
  logic        write_busy_q;
  logic [13:0] write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  assign write_accept = write_ready_q && s_axi_awvalid && s_axi_wvalid;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i)
      write_ready_q <= 1'b0;
    else
      write_ready_q <= !write_ready_q && s_axi_awvalid && s_axi_wvalid && !write_busy_q && !bvalid_q
                    && (core_rst_n_i || !is_weight(s_axi_awaddr[15:13]));
  end

  always_ff @(posedge clk_i) begin
    if (write_accept) begin
      write_address_q <= s_axi_awaddr[15:2];
      write_data_q <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
  end

  // Read address
  logic        read_ready_q;
  logic        read_accept;
  logic        read_busy_q;
  logic [13:0] read_address_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  assign read_accept = read_ready_q && s_axi_arvalid;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i)
      read_ready_q <= 1'b0;
    else
      read_ready_q <= !read_ready_q && s_axi_arvalid && !read_busy_q && !rvalid_q
                   && (core_rst_n_i || !is_weight(s_axi_araddr[15:13]));
  end

  always_ff @(posedge clk_i) begin
    if (read_accept)
      read_address_q <= s_axi_araddr[15:2];
  end

  // Decode of the registered accesses
  logic       write_weight;
  logic       write_plain;
  logic [7:0] latency_new;
  logic       latency_bad;
  logic       read_weight;

  assign write_weight = write_busy_q && is_weight(write_address_q[13:11]);
  assign write_plain = write_busy_q && !is_weight(write_address_q[13:11]);
  assign latency_new = write_strobe_q[0] ? write_data_q[7:0] : cfg_latency_o;
  assign latency_bad = write_address_q == AddressLatency && (latency_new < LatencyMin || latency_new > LatencyMax);
  assign read_weight = read_busy_q && is_weight(read_address_q[13:11]);

  // Weight window request
  // The channel is busy while the core has not answered the request toggle.
  logic request_q;
  logic request_write_q;
  logic [1:0] request_sram_q;
  logic [8:0] request_word_q;
  logic [31:0] request_data_q;
  logic write_issued_q;
  logic read_issued_q;
  logic channel_busy;
  logic channel_done;
  logic issue_write;
  logic issue_read;
  logic strobe_bad;

  assign channel_busy = request_q != acknowledge_i;
  assign channel_done = (write_issued_q || read_issued_q) && !channel_busy;
  assign strobe_bad = write_strobe_q != 4'hF;
  assign issue_write = write_weight && !write_issued_q && !strobe_bad && !read_issued_q && core_rst_n_i;
  assign issue_read = read_weight && !read_issued_q && !write_issued_q && !issue_write && core_rst_n_i;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i || !core_rst_n_i) begin
      request_q <= 1'b0;
      write_issued_q <= 1'b0;
      read_issued_q <= 1'b0;
    end else begin
      if (issue_write || issue_read)
        request_q <= ~request_q;
      if (issue_write)
        write_issued_q <= 1'b1;
      else if (channel_done)
        write_issued_q <= 1'b0;
      if (issue_read)
        read_issued_q <= 1'b1;
      else if (channel_done)
        read_issued_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (issue_write) begin
      request_write_q <= 1'b1;
      request_sram_q <= write_address_q[10:9];
      request_word_q <= write_address_q[8:0];
      request_data_q <= write_data_q;
    end else if (issue_read) begin
      request_write_q <= 1'b0;
      request_sram_q <= read_address_q[10:9];
      request_word_q <= read_address_q[8:0];
    end
  end

  // Write response
  logic write_done;
  logic write_error;

  always_comb begin
    if (write_plain) begin
      write_done = 1'b1;
      write_error = !is_writable(write_address_q) || latency_bad;
    end else if (write_weight && !core_rst_n_i) begin
      write_done = 1'b1;
      write_error = 1'b1;
    end else if (write_weight && strobe_bad) begin
      write_done = 1'b1;
      write_error = 1'b1;
    end else begin
      write_done = write_issued_q && channel_done;
      write_error = 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      write_busy_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= Okay;
    end else begin
      if (write_accept)
        write_busy_q <= 1'b1;
      else if (write_done)
        write_busy_q <= 1'b0;
      if (write_done)
        bvalid_q <= 1'b1;
      else if (s_axi_bready)
        bvalid_q <= 1'b0;
      if (write_done)
        bresp_q <= write_error ? SlaveError : Okay;
    end
  end

  // Register file
  // The gate opens only for a plain register write or in reset.
  logic                   regfile_clk;
  logic                   regfile_write;
  logic                   run_q;
  logic [7:0]             latency_q;
  logic [2:0]             stretch_q;
  logic [2:0]             min_layers_q;
  logic [N_TEMPLATES-1:0] tmpl_en_q;
  logic [7:0]             distance_q;

  assign regfile_write = write_plain && is_writable(write_address_q) && !latency_bad;

  clock_gate u_regfile_gate (
    .clk_i     (clk_i),
    .enable_i  (regfile_write || !rst_n_i),
    .scan_en_i (scan_en_i),
    .clk_o     (regfile_clk)
  );

  always_ff @(posedge regfile_clk) begin
    if (!rst_n_i) begin
      run_q <= 1'b0;
      latency_q <= 8'd100;
      stretch_q <= 3'd2;
      min_layers_q <= 3'd4;
      tmpl_en_q <= '1;
      distance_q <= 8'd16;
    end else begin
      if (regfile_write && write_address_q == AddressCtrl && write_strobe_q[0])
        run_q <= write_data_q[0];
      if (regfile_write && write_address_q == AddressLatency)
        latency_q <= latency_new;
      if (regfile_write && write_address_q == AddressStretch && write_strobe_q[0])
        stretch_q <= write_data_q[2:0];
      if (regfile_write && write_address_q == AddressTrigger && write_strobe_q[0])
        min_layers_q <= write_data_q[2:0];
      if (regfile_write && write_address_q == AddressTrigger && write_strobe_q[1])
        tmpl_en_q <= write_data_q[8 +: N_TEMPLATES];
      if (regfile_write && write_address_q == AddressGhost && write_strobe_q[0])
        distance_q <= write_data_q[7:0];
    end
  end

  // Read data
  logic [31:0] plain_data;

  always_comb begin
    case (read_address_q)
      AddressId:        plain_data = Identity;
      AddressCtrl:      plain_data = {31'b0, run_q};
      AddressLatency:   plain_data = {24'b0, latency_q};
      AddressStretch:   plain_data = {29'b0, stretch_q};
      AddressTrigger:   plain_data = {16'b0, 8'(tmpl_en_q), 5'b0, min_layers_q};
      AddressGhost:     plain_data = {24'b0, distance_q};
      AddressStatus:    plain_data = {24'b0, occupancy_i, 1'b0, !core_rst_n_i, run_active_i, phase_known_i};
      AddressBc0Errors: plain_data = {16'b0, bc0_errors_i};
      AddressAccepted:  plain_data = {16'b0, l1a_accepted_i};
      AddressDropped:   plain_data = {16'b0, l1a_dropped_i};
      AddressCrossing:  plain_data = {20'b0, crossing_i};
      AddressConfig:    plain_data = {28'b0, 4'(N_TEMPLATES)};
      default:          plain_data = '0;
    endcase
  end

  // Read response
  logic read_done;
  logic read_error;
  logic [31:0] read_data;

  always_comb begin
    if (read_busy_q && !is_weight(read_address_q[13:11])) begin
      read_done = 1'b1;
      read_error = !is_readable(read_address_q);
      read_data = plain_data;
    end else if (read_weight && !core_rst_n_i) begin
      read_done = 1'b1;
      read_error = 1'b1;
      read_data = '0;
    end else begin
      read_done = read_issued_q && channel_done;
      read_error = 1'b0;
      read_data = read_data_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      read_busy_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= Okay;
      rdata_q <= '0;
    end else begin
      if (read_accept)
        read_busy_q <= 1'b1;
      else if (read_done)
        read_busy_q <= 1'b0;
      if (read_done)
        rvalid_q <= 1'b1;
      else if (s_axi_rready)
        rvalid_q <= 1'b0;
      if (read_done)
        rresp_q <= read_error ? SlaveError : Okay;
      if (read_done)
        rdata_q <= read_data;
    end
  end

  assign s_axi_awready = write_ready_q;
  assign s_axi_wready = write_ready_q;
  assign s_axi_bresp = bresp_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_arready = read_ready_q;
  assign s_axi_rdata = rdata_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rvalid = rvalid_q;

  assign request_o = request_q;
  assign request_write_o = request_write_q;
  assign request_sram_o = request_sram_q;
  assign request_word_o = request_word_q;
  assign request_data_o = request_data_q;

  assign cfg_run_o = run_q;
  assign cfg_latency_o = latency_q;
  assign cfg_stretch_o = stretch_q;
  assign cfg_min_layers_o = min_layers_q;
  assign cfg_tmpl_en_o = tmpl_en_q;
  assign cfg_distance_o = distance_q;

endmodule
