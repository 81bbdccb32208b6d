// Weight SRAM port 0, serving the register window's requests in the core domain
//
// A request is pending while its toggle differs from our acknowledge. A write drives
// the SRAM for one cycle and is acknowledged at once. A read is acknowledged two
// cycles later, once the SRAM's data is registered. Either reset clears the
// acknowledge, and the register side clears its request on either reset as well.

module weight_port (
  input  logic            clk_i,
  input  logic            rst_n_i,
  input  logic            reg_rst_n_i,

  input  logic            request_i,
  input  logic            request_write_i,
  input  logic [1:0]      request_sram_i,
  input  logic [8:0]      request_word_i,
  input  logic [31:0]     request_data_i,
  output logic            acknowledge_o,
  output logic [31:0]     read_data_o,

  output logic [3:0]      sram_csb_o,
  output logic            sram_web_o,
  output logic [8:0]      sram_addr_o,
  output logic [31:0]     sram_din_o,
  input  logic [3:0][31:0] sram_dout_i,
  output logic [3:0]      port0_write_o
);

  logic        acknowledge_q;
  logic        read_issue_q;
  logic        read_wait_q;
  logic [3:0]  csb_q;
  logic        web_q;
  logic [8:0]  addr_q;
  logic [31:0] din_q;
  logic        pending;

  assign pending = request_i != acknowledge_q && !read_issue_q && !read_wait_q;

  // Handshake and SRAM selects
  always_ff @(posedge clk_i) begin
    if (!rst_n_i || !reg_rst_n_i) begin
      acknowledge_q <= 1'b0;
      read_issue_q <= 1'b0;
      read_wait_q <= 1'b0;
      csb_q <= '1;
    end else begin
      csb_q <= '1;
      read_issue_q <= pending && !request_write_i;
      read_wait_q <= read_issue_q;
      if (pending)
        csb_q[request_sram_i] <= 1'b0;
      if (pending && request_write_i)
        acknowledge_q <= request_i;
      else if (read_wait_q)
        acknowledge_q <= request_i;
    end
  end

  // Address and data follow the request every cycle. Only the selects need a reset.
  always_ff @(posedge clk_i) begin
    web_q <= ~request_write_i;
    addr_q <= request_word_i;
    din_q <= request_data_i;
  end

  // Read data
  logic [3:0][31:0] read_q;

  always_ff @(posedge clk_i) begin
    if (read_wait_q)
      read_q <= sram_dout_i;
  end

  assign acknowledge_o = acknowledge_q;
  assign read_data_o = read_q[request_sram_i];
  assign sram_csb_o = csb_q;
  assign sram_web_o = web_q;
  assign sram_addr_o = addr_q;
  assign sram_din_o = din_q;
  assign port0_write_o = ~csb_q & {4{~web_q}};

endmodule
