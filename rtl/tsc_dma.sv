// Frame DMA stream

module tsc_dma (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic [1:0]       bank_full,
  output logic             dma_start,
  output logic             dma_done,
  output logic             dma_bank,
  output logic             dma_read,
  output logic [9:0]       dma_read_address,
  input  logic [3:0][31:0] sram_read_data,
  output logic [31:0]      dma_data,
  output logic             dma_valid,
  output logic             dma_last,
  input  logic             dma_ready
);

  localparam int DEPTH = 8;

  logic        stream_bank_q;
  logic        streaming_q;
  logic [10:0] read_count_q;
  logic [3:0]  outstanding_q;
  logic        accept_q;
  logic        last_accept_q;
  logic        accept;

  logic        read1_q;
  logic [1:0]  read1_sram_q;
  logic        read1_last_q;
  logic        read2_q;
  logic [1:0]  read2_sram_q;
  logic        read2_last_q;
  logic        captured_q;
  logic [1:0]  captured_sram_q;
  logic        captured_last_q;
  logic [3:0][31:0] captured_data;

  logic [3:0]  write_pointer_q;
  logic [3:0]  read_pointer_q;
  logic [DEPTH-1:0][32:0] buffer;
  logic [32:0] head;
  logic        buffer_empty;
  logic        output_load;
  logic        pop;

  // Stream the full banks in the order they filled
  assign dma_start = ~streaming_q & bank_full[stream_bank_q];
  assign dma_done = last_accept_q;
  assign dma_bank = stream_bank_q;

  // Issue reads while the buffer has room for every word in flight
  assign dma_read = streaming_q & ~read_count_q[10] & (outstanding_q < 4'(DEPTH));
  assign dma_read_address = read_count_q[9:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_bank_q <= 1'b0;
      streaming_q <= 1'b0;
      read_count_q <= 11'd0;
      outstanding_q <= 4'd0;
      accept_q <= 1'b0;
      last_accept_q <= 1'b0;
    end else begin
      if (dma_start) begin
        streaming_q <= 1'b1;
        read_count_q <= 11'd0;
      end else if (last_accept_q) begin
        streaming_q <= 1'b0;
        stream_bank_q <= ~stream_bank_q;
      end else if (dma_read) begin
        read_count_q <= read_count_q + 11'd1;
      end
      outstanding_q <= outstanding_q + {3'd0, dma_read} - {3'd0, accept_q};
      accept_q <= accept;
      last_accept_q <= accept & dma_last;
    end
  end

  // Follow each read through the SRAM
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read1_q <= 1'b0;
      read1_sram_q <= 2'd0;
      read1_last_q <= 1'b0;
      read2_q <= 1'b0;
      read2_sram_q <= 2'd0;
      read2_last_q <= 1'b0;
      captured_q <= 1'b0;
      captured_sram_q <= 2'd0;
      captured_last_q <= 1'b0;
    end else begin
      read1_q <= dma_read;
      read1_sram_q <= {stream_bank_q, read_count_q[9]};
      read1_last_q <= read_count_q[9:0] == 10'd1023;
      read2_q <= read1_q;
      read2_sram_q <= read1_sram_q;
      read2_last_q <= read1_last_q;
      captured_q <= read2_q;
      captured_sram_q <= read2_sram_q;
      captured_last_q <= read2_last_q;
    end
  end

  // Capture each SRAM's read data at its pins, with no logic in between
  for (genvar sram = 0; sram < 4; sram++) begin : g_capture
    logic        capture_clock;
    logic [31:0] data_q;

    tsc_clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (read2_q & (read2_sram_q == 2'(sram))),
      .scan_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      data_q <= sram_read_data[sram];
    end

    assign captured_data[sram] = data_q;
  end

  // Buffer the words ahead of the output register
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_buffer
    logic        slot_clock;
    logic [32:0] word_q;

    tsc_clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (captured_q & (write_pointer_q[2:0] == 3'(slot))),
      .scan_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word_q <= {captured_last_q, captured_data[captured_sram_q]};
    end

    assign buffer[slot] = word_q;
  end

  // Compare the pointers with their wrap bit, so that dma_ready reaches only the read pointer
  assign head = buffer[read_pointer_q[2:0]];
  assign buffer_empty = write_pointer_q == read_pointer_q;

  // Use dma_ready only for the output load and the pop, because it arrives late
  assign accept = dma_valid & dma_ready;
  assign output_load = ~dma_valid | dma_ready;
  assign pop = output_load & ~buffer_empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
    end else begin
      if (captured_q) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
    end
  end

  // Output registers, cleared on the edge after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dma_valid <= 1'b0;
      dma_data <= 32'd0;
      dma_last <= 1'b0;
    end else if (output_load) begin
      dma_valid <= ~buffer_empty;
      dma_data <= buffer_empty ? 32'd0 : head[31:0];
      dma_last <= ~buffer_empty & head[32];
    end
  end

endmodule
