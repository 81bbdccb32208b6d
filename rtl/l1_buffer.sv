// Candidate buffer writes, L1A queue and readout sequencer
//
// Every frame's eight fitted words go to the buffer SRAMs at their slot. An accepted L1A queues the
// slot and crossing L frames back, and the sequencer reads each request out as a header and eight words,
// the header at most 6 cycles after its frame, or in the cycle after the last word of the request ahead
// of it where that is later. The SRAM reads run three cycles ahead of the readout register.

module l1_buffer (
  input  logic             clk_i,
  input  logic             rst_n_i,

  input  logic             frame_i,
  input  logic             best_write_i,
  input  logic             second_write_i,
  input  logic             written_i,
  input  logic             l1a_i,
  input  logic [11:0]      crossing_i,
  input  logic             cfg_run_i,
  input  logic [7:0]       cfg_latency_i,

  output logic             write_csb_o,
  output logic [8:0]       write_addr_o,
  output logic [3:0]       read_csb_o,
  output logic [3:0][8:0]  read_addr_o,
  input  logic [3:0][31:0] read_dout_i,

  output logic [31:0]      ro_data_o,
  output logic             ro_valid_o,

  output logic [3:0]       occupancy_o,
  output logic [15:0]      accepted_o,
  output logic [15:0]      dropped_o
);

  localparam logic [12:0] OrbitLength = 13'd3564;

  // Configuration copies
  logic       run_q;
  logic [7:0] latency_q;

  always_ff @(posedge clk_i) begin
    run_q <= cfg_run_i;
    latency_q <= cfg_latency_i;
  end

  // Buffer writes
  // The write slot advances after each frame's second word, so it equals the
  // frame number of the words being written.
  logic       write_csb_q;
  logic       write_index_q;
  logic [7:0] write_slot_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      write_csb_q <= 1'b1;
      write_index_q <= 1'b0;
      write_slot_q <= '0;
    end else begin
      write_csb_q <= ~(best_write_i | second_write_i);
      write_index_q <= second_write_i;
      if (written_i)
        write_slot_q <= write_slot_q + 8'd1;
    end
  end

  assign write_csb_o = write_csb_q;
  assign write_addr_o = {write_slot_q, write_index_q};

  // Frame count
  // The count saturates at 256, which is beyond the largest latency, to tell
  // whether a requested frame was written since the core reset.
  logic [7:0] frame_slot_q;
  logic [8:0] frame_count_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      frame_slot_q <= '0;
      frame_count_q <= '0;
    end else if (frame_i) begin
      frame_slot_q <= frame_slot_q + 8'd1;
      if (!frame_count_q[8])
        frame_count_q <= frame_count_q + 9'd1;
    end
  end

  // Request
  logic        accept;
  logic        full;
  logic        push;
  logic        pop;
  logic [12:0] crossing_back;
  logic [11:0] request_crossing;
  logic [7:0]  request_slot;
  logic        request_zero;

  assign accept = frame_i & l1a_i & run_q;
  assign crossing_back = {1'b0, crossing_i} - {5'b0, latency_q};
  assign request_crossing = crossing_back[12] ? 12'(crossing_back + OrbitLength) : crossing_back[11:0];
  assign request_slot = frame_slot_q - latency_q;
  assign request_zero = frame_count_q < {1'b0, latency_q};

  // Counters
  // A dropped L1A gets no number and is not counted as accepted.
  logic [7:0]  number_q;
  logic [15:0] accepted_q;
  logic [15:0] dropped_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      number_q <= '0;
      accepted_q <= '0;
      dropped_q <= '0;
    end else begin
      if (push)
        number_q <= number_q + 8'd1;
      if (push && accepted_q != 16'hFFFF)
        accepted_q <= accepted_q + 16'd1;
      if (accept && full && dropped_q != 16'hFFFF)
        dropped_q <= dropped_q + 16'd1;
    end
  end

  // Queue
  // A request leaves the queue when its last read is issued, but counts against
  // the eight places up to the cycle in which its last word is on the pins.
  logic [7:0][28:0] entry_q;
  logic [2:0]       write_pointer_q;
  logic [2:0]       read_pointer_q;
  logic [3:0]       count_q;
  logic [28:0]      head;
  logic             draining;
  logic [3:0]       occupancy;

  assign occupancy = count_q + {3'b0, draining};
  assign full = occupancy[3];
  assign push = accept & ~full;

  always_ff @(posedge clk_i) begin
    if (push)
      entry_q[write_pointer_q] <= {request_zero, number_q, request_slot, request_crossing};
  end

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 3'd1;
      if (pop)
        read_pointer_q <= read_pointer_q + 3'd1;
      if (push && !pop)
        count_q <= count_q + 4'd1;
      else if (pop && !push)
        count_q <= count_q - 4'd1;
    end
  end

  assign head = entry_q[read_pointer_q];

  // Sequencer
  // Step 0 is the header, steps 1 to 8 read SRAM (step - 1) / 2 at index (step - 1) mod 2.
  logic       busy;
  logic [3:0] step_q;
  logic [2:0] word_index;

  assign busy = count_q != '0;
  assign pop = busy && step_q == 4'd8;
  assign word_index = 3'(step_q - 4'd1);

  always_ff @(posedge clk_i) begin
    if (!rst_n_i)
      step_q <= '0;
    else if (!busy || pop)
      step_q <= '0;
    else
      step_q <= step_q + 4'd1;
  end

  // SRAM read port
  logic [3:0]      read_csb_q;
  logic [3:0][8:0] read_addr_q;

  for (genvar sram = 0; sram < 4; sram++) begin : g_read
    always_ff @(posedge clk_i) begin
      if (!rst_n_i)
        read_csb_q[sram] <= 1'b1;
      else
        read_csb_q[sram] <= ~(busy && step_q != 4'd0 && word_index[2:1] == 2'(sram));
    end

    always_ff @(posedge clk_i) begin
      read_addr_q[sram] <= {head[19:12], word_index[0]};
    end
  end

  assign read_csb_o = read_csb_q;
  assign read_addr_o = read_addr_q;

  // Read pipeline
  // The address is at the SRAM in stage 2, its data arrives in stage 3 and sits in
  // the capture register in stage 4.
  logic             valid2_q;
  logic             valid3_q;
  logic             valid4_q;
  logic [3:0]       step2_q;
  logic [3:0]       step3_q;
  logic [3:0]       step4_q;
  logic             zero2_q;
  logic             zero3_q;
  logic             zero4_q;
  logic [3:0][31:0] capture_q;
  logic             last_q;

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
      valid4_q <= 1'b0;
    end else begin
      valid2_q <= busy;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
    end
  end

  assign draining = (valid2_q && step2_q == 4'd8) || (valid3_q && step3_q == 4'd8) || (valid4_q && step4_q == 4'd8)
                 || last_q;

  always_ff @(posedge clk_i) begin
    step2_q <= step_q;
    step3_q <= step2_q;
    step4_q <= step3_q;
    zero2_q <= head[28];
    zero3_q <= zero2_q;
    zero4_q <= zero3_q;
    capture_q <= read_dout_i;
  end

  // Readout register
  // The header comes from the queue head, which stays in place until the request's
  // last read is issued, five cycles after the header's read step.
  logic [1:0]  capture_sram;
  logic [31:0] ro_data_q;
  logic        ro_valid_q;

  assign capture_sram = 2'((step4_q - 4'd1) >> 1);

  always_ff @(posedge clk_i) begin
    if (!rst_n_i) begin
      ro_data_q <= '0;
      ro_valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      ro_valid_q <= valid4_q;
      last_q <= valid4_q && step4_q == 4'd8;
      if (!valid4_q)
        ro_data_q <= '0;
      else if (step4_q == 4'd0)
        ro_data_q <= {4'hA, head[27:0]};
      else if (zero4_q)
        ro_data_q <= '0;
      else
        ro_data_q <= capture_q[capture_sram];
    end
  end

  assign ro_data_o = ro_data_q;
  assign ro_valid_o = ro_valid_q;
  assign occupancy_o = occupancy;
  assign accepted_o = accepted_q;
  assign dropped_o = dropped_q;

endmodule
