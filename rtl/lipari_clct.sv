// Lipari-CLCT cathode segment trigger core

module lipari_clct
  import clct_pkg::N_TEMPLATES;
(
  input  logic [479:0] hits_i,
  output logic [31:0]  cand_o,
  output logic [31:0]  ro_data_o,
  output logic         ro_valid_o,
  input  logic         l1a_i,
  input  logic         bc0_i,

  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 8 to 11 hold the top's own flops and are stitched by the flow.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  reset_sync u_core_reset (
    .clk_i       (core_clk),
    .rst_n_i     (core_rst_n),
    .test_mode_i (test_mode),
    .rst_n_o     (core_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk_i       (reg_clk),
    .rst_n_i     (reg_rst_n),
    .test_mode_i (test_mode),
    .rst_n_o     (reg_rst_sync_n)
  );

  // Register file
  logic                   cfg_run;
  logic [7:0]             cfg_latency;
  logic [2:0]             cfg_stretch;
  logic [2:0]             cfg_min_layers;
  logic [N_TEMPLATES-1:0] cfg_tmpl_en;
  logic [7:0]             cfg_distance;
  logic                   weight_request;
  logic                   weight_request_write;
  logic [1:0]             weight_request_sram;
  logic [8:0]             weight_request_word;
  logic [31:0]            weight_request_data;
  logic                   weight_acknowledge;
  logic [31:0]            weight_read_data;
  logic                   phase_known;
  logic                   run_active;
  logic [3:0]             occupancy;
  logic [15:0]            bc0_errors;
  logic [15:0]            l1a_accepted;
  logic [15:0]            l1a_dropped;
  logic [11:0]            crossing;

  axi_regs u_axi_regs (
    .clk_i            (reg_clk),
    .rst_n_i          (reg_rst_sync_n),
    .scan_en_i        (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .core_rst_n_i     (core_rst_sync_n),
    .phase_known_i    (phase_known),
    .run_active_i     (run_active),
    .occupancy_i      (occupancy),
    .bc0_errors_i     (bc0_errors),
    .l1a_accepted_i   (l1a_accepted),
    .l1a_dropped_i    (l1a_dropped),
    .crossing_i       (crossing),
    .request_o        (weight_request),
    .request_write_o  (weight_request_write),
    .request_sram_o   (weight_request_sram),
    .request_word_o   (weight_request_word),
    .request_data_o   (weight_request_data),
    .acknowledge_i    (weight_acknowledge),
    .read_data_i      (weight_read_data),
    .cfg_run_o        (cfg_run),
    .cfg_latency_o    (cfg_latency),
    .cfg_stretch_o    (cfg_stretch),
    .cfg_min_layers_o (cfg_min_layers),
    .cfg_tmpl_en_o    (cfg_tmpl_en),
    .cfg_distance_o   (cfg_distance)
  );

  // Crossing timing
  logic        l1a;
  logic        frame;
  logic [15:10] marker;
  logic [3:0]  column_rst_n;
  logic [3:0]  column_frame;
  logic [3:0]  column_phase_a;

  bx_timing u_bx_timing (
    .clk_i            (core_clk),
    .rst_n_i          (core_rst_sync_n),
    .bc0_i            (bc0_i),
    .l1a_i            (l1a_i),
    .cfg_run_i        (cfg_run),
    .l1a_o            (l1a),
    .crossing_o       (crossing),
    .phase_known_o    (phase_known),
    .run_active_o     (run_active),
    .bc0_errors_o     (bc0_errors),
    .frame_o          (frame),
    .marker_o         (marker),
    .column_rst_n_o   (column_rst_n),
    .column_frame_o   (column_frame),
    .column_phase_a_o (column_phase_a)
  );

  // South band
  logic [959:0] layer_hits;
  logic [959:0] stretched;

  hit_capture u_hit_capture (
    .clk_i        (core_clk),
    .scan_en_i    (scan_en),
    .hits_i       (hits_i),
    .phase_a_i    (column_phase_a),
    .layer_hits_o (layer_hits)
  );

  hit_stretcher u_hit_stretcher (
    .clk_i         (core_clk),
    .scan_en_i     (scan_en),
    .rst_n_i       (column_rst_n),
    .frame_i       (column_frame),
    .cfg_stretch_i (cfg_stretch),
    .hits_i        (layer_hits),
    .stretched_o   (stretched)
  );

  // Partition windows
  // Partition i sees half-strips 40i - 5 to 40i + 44, with zeros beyond the chamber.
  logic [3:0][299:0] slice_hits;

  for (genvar column = 0; column < 4; column++) begin : g_window
    for (genvar layer = 0; layer < 6; layer++) begin : g_layer
      for (genvar position = 0; position < 50; position++) begin : g_position
        localparam int Strip = 40 * column - 5 + position;

        if (Strip >= 0 && Strip < 160) begin : g_inside
          assign slice_hits[column][50 * layer + position] = stretched[160 * layer + Strip];
        end else begin : g_outside
          assign slice_hits[column][50 * layer + position] = 1'b0;
        end
      end
    end
  end

  // Partition configuration copies
  logic [3:0][2:0]             slice_min_layers_q;
  logic [3:0][N_TEMPLATES-1:0] slice_tmpl_en_q;

  always_ff @(posedge core_clk) begin
    slice_min_layers_q <= {4{cfg_min_layers}};
    slice_tmpl_en_q <= {4{cfg_tmpl_en}};
  end

  // Partitions
  logic [3:0][39:0] slice_cand;

  clct_slice u_slice0 (
    .hits_i           (slice_hits[0]),
    .frame_i          (column_frame[0]),
    .cfg_min_layers_i (slice_min_layers_q[0]),
    .cfg_tmpl_en_i    (slice_tmpl_en_q[0]),
    .rst_n            (column_rst_n[0]),
    .cand_o           (slice_cand[0]),
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  clct_slice u_slice1 (
    .hits_i           (slice_hits[1]),
    .frame_i          (column_frame[1]),
    .cfg_min_layers_i (slice_min_layers_q[1]),
    .cfg_tmpl_en_i    (slice_tmpl_en_q[1]),
    .rst_n            (column_rst_n[1]),
    .cand_o           (slice_cand[1]),
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  clct_slice u_slice2 (
    .hits_i           (slice_hits[2]),
    .frame_i          (column_frame[2]),
    .cfg_min_layers_i (slice_min_layers_q[2]),
    .cfg_tmpl_en_i    (slice_tmpl_en_q[2]),
    .rst_n            (column_rst_n[2]),
    .cand_o           (slice_cand[2]),
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  clct_slice u_slice3 (
    .hits_i           (slice_hits[3]),
    .frame_i          (column_frame[3]),
    .cfg_min_layers_i (slice_min_layers_q[3]),
    .cfg_tmpl_en_i    (slice_tmpl_en_q[3]),
    .rst_n            (column_rst_n[3]),
    .cand_o           (slice_cand[3]),
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  assign scan_out[11:8] = '0;

  // Weight SRAM port 0
  logic [3:0]       wram_csb0;
  logic             wram_web0;
  logic [8:0]       wram_addr0;
  logic [31:0]      wram_din0;
  logic [3:0][31:0] wram_dout0;
  logic [3:0][31:0] wram_dout1;
  logic [3:0]       wram_write;

  weight_port u_weight_port (
    .clk_i           (core_clk),
    .rst_n_i         (core_rst_sync_n),
    .reg_rst_n_i     (reg_rst_sync_n),
    .request_i       (weight_request),
    .request_write_i (weight_request_write),
    .request_sram_i  (weight_request_sram),
    .request_word_i  (weight_request_word),
    .request_data_i  (weight_request_data),
    .acknowledge_o   (weight_acknowledge),
    .read_data_o     (weight_read_data),
    .sram_csb_o      (wram_csb0),
    .sram_web_o      (wram_web0),
    .sram_addr_o     (wram_addr0),
    .sram_din_o      (wram_din0),
    .sram_dout_i     (wram_dout0),
    .port0_write_o   (wram_write)
  );

  // Weight SRAMs
  // The lookup address comes straight from the partition's output register.
  sram_512x32 u_wram0 (
    .clk_i    (core_clk),
    .csb0_i   (wram_csb0[0]),
    .web0_i   (wram_web0),
    .wmask0_i (4'hF),
    .addr0_i  (wram_addr0),
    .din0_i   (wram_din0),
    .dout0_o  (wram_dout0[0]),
    .csb1_i   (1'b0),
    .addr1_i  (slice_cand[0][32:24]),
    .dout1_o  (wram_dout1[0])
  );

  sram_512x32 u_wram1 (
    .clk_i    (core_clk),
    .csb0_i   (wram_csb0[1]),
    .web0_i   (wram_web0),
    .wmask0_i (4'hF),
    .addr0_i  (wram_addr0),
    .din0_i   (wram_din0),
    .dout0_o  (wram_dout0[1]),
    .csb1_i   (1'b0),
    .addr1_i  (slice_cand[1][32:24]),
    .dout1_o  (wram_dout1[1])
  );

  sram_512x32 u_wram2 (
    .clk_i    (core_clk),
    .csb0_i   (wram_csb0[2]),
    .web0_i   (wram_web0),
    .wmask0_i (4'hF),
    .addr0_i  (wram_addr0),
    .din0_i   (wram_din0),
    .dout0_o  (wram_dout0[2]),
    .csb1_i   (1'b0),
    .addr1_i  (slice_cand[2][32:24]),
    .dout1_o  (wram_dout1[2])
  );

  sram_512x32 u_wram3 (
    .clk_i    (core_clk),
    .csb0_i   (wram_csb0[3]),
    .web0_i   (wram_web0),
    .wmask0_i (4'hF),
    .addr0_i  (wram_addr0),
    .din0_i   (wram_din0),
    .dout0_o  (wram_dout0[3]),
    .csb1_i   (1'b0),
    .addr1_i  (slice_cand[3][32:24]),
    .dout1_o  (wram_dout1[3])
  );

  // Fit
  logic [3:0][31:0] fit_word;

  fit_unit #(
    .COLUMN (0)
  ) u_fit0 (
    .clk_i           (core_clk),
    .cfg_run_i       (cfg_run),
    .phase_known_i   (phase_known),
    .cand_i          (slice_cand[0]),
    .weight_i        (wram_dout1[0]),
    .port0_write_i   (wram_write[0]),
    .port0_addr_i    (wram_addr0),
    .port0_data_i    (wram_din0),
    .word_o          (fit_word[0])
  );

  fit_unit #(
    .COLUMN (1)
  ) u_fit1 (
    .clk_i           (core_clk),
    .cfg_run_i       (cfg_run),
    .phase_known_i   (phase_known),
    .cand_i          (slice_cand[1]),
    .weight_i        (wram_dout1[1]),
    .port0_write_i   (wram_write[1]),
    .port0_addr_i    (wram_addr0),
    .port0_data_i    (wram_din0),
    .word_o          (fit_word[1])
  );

  fit_unit #(
    .COLUMN (2)
  ) u_fit2 (
    .clk_i           (core_clk),
    .cfg_run_i       (cfg_run),
    .phase_known_i   (phase_known),
    .cand_i          (slice_cand[2]),
    .weight_i        (wram_dout1[2]),
    .port0_write_i   (wram_write[2]),
    .port0_addr_i    (wram_addr0),
    .port0_data_i    (wram_din0),
    .word_o          (fit_word[2])
  );

  fit_unit #(
    .COLUMN (3)
  ) u_fit3 (
    .clk_i           (core_clk),
    .cfg_run_i       (cfg_run),
    .phase_known_i   (phase_known),
    .cand_i          (slice_cand[3]),
    .weight_i        (wram_dout1[3]),
    .port0_write_i   (wram_write[3]),
    .port0_addr_i    (wram_addr0),
    .port0_data_i    (wram_din0),
    .word_o          (fit_word[3])
  );

  // Ghost cancellation
  ghost_sort u_ghost_sort (
    .clk_i          (core_clk),
    .rst_n_i        (core_rst_sync_n),
    .cfg_distance_i (cfg_distance),
    .word_i         (fit_word),
    .cancel_i       (marker[13]),
    .first_out_i    (marker[14]),
    .second_out_i   (marker[15]),
    .cand_o         (cand_o)
  );

  // L1 buffer
  logic             bram_csb0;
  logic [8:0]       bram_addr0;
  logic [3:0]       bram_csb1;
  logic [3:0][8:0]  bram_addr1;
  logic [3:0][31:0] bram_dout1;

  l1_buffer u_l1_buffer (
    .clk_i          (core_clk),
    .rst_n_i        (core_rst_sync_n),
    .frame_i        (frame),
    .best_write_i   (marker[10]),
    .second_write_i (marker[11]),
    .written_i      (marker[12]),
    .l1a_i          (l1a),
    .crossing_i     (crossing),
    .cfg_run_i      (cfg_run),
    .cfg_latency_i  (cfg_latency),
    .write_csb_o    (bram_csb0),
    .write_addr_o   (bram_addr0),
    .read_csb_o     (bram_csb1),
    .read_addr_o    (bram_addr1),
    .read_dout_i    (bram_dout1),
    .ro_data_o      (ro_data_o),
    .ro_valid_o     (ro_valid_o),
    .occupancy_o    (occupancy),
    .accepted_o     (l1a_accepted),
    .dropped_o      (l1a_dropped)
  );

  // Buffer SRAMs
  // Port 0 writes the fit registers directly. Its read data is not used.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][31:0] bram_dout0;
  // verilator lint_on UNUSEDSIGNAL

  sram_512x32 u_bram0 (
    .clk_i    (core_clk),
    .csb0_i   (bram_csb0),
    .web0_i   (1'b0),
    .wmask0_i (4'hF),
    .addr0_i  (bram_addr0),
    .din0_i   (fit_word[0]),
    .dout0_o  (bram_dout0[0]),
    .csb1_i   (bram_csb1[0]),
    .addr1_i  (bram_addr1[0]),
    .dout1_o  (bram_dout1[0])
  );

  sram_512x32 u_bram1 (
    .clk_i    (core_clk),
    .csb0_i   (bram_csb0),
    .web0_i   (1'b0),
    .wmask0_i (4'hF),
    .addr0_i  (bram_addr0),
    .din0_i   (fit_word[1]),
    .dout0_o  (bram_dout0[1]),
    .csb1_i   (bram_csb1[1]),
    .addr1_i  (bram_addr1[1]),
    .dout1_o  (bram_dout1[1])
  );

  sram_512x32 u_bram2 (
    .clk_i    (core_clk),
    .csb0_i   (bram_csb0),
    .web0_i   (1'b0),
    .wmask0_i (4'hF),
    .addr0_i  (bram_addr0),
    .din0_i   (fit_word[2]),
    .dout0_o  (bram_dout0[2]),
    .csb1_i   (bram_csb1[2]),
    .addr1_i  (bram_addr1[2]),
    .dout1_o  (bram_dout1[2])
  );

  sram_512x32 u_bram3 (
    .clk_i    (core_clk),
    .csb0_i   (bram_csb0),
    .web0_i   (1'b0),
    .wmask0_i (4'hF),
    .addr0_i  (bram_addr0),
    .din0_i   (fit_word[3]),
    .dout0_o  (bram_dout0[3]),
    .csb1_i   (bram_csb1[3]),
    .addr1_i  (bram_addr1[3]),
    .dout1_o  (bram_dout1[3])
  );

endmodule
