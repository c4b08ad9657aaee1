// Frame assembly

module tsc_frame_asm (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  // Results of the four partitions
  input  logic [3:0]       res_valid,
  input  logic [3:0][8:0]  res_node,
  input  logic [3:0][15:0] res_delta,
  input  logic [3:0]       res_touch,
  input  logic             frame_init,

  // DMA side
  input  logic             dma_start,
  input  logic             dma_done,
  input  logic             dma_bank,
  input  logic             dma_read,
  input  logic [9:0]       dma_read_address,
  output logic [1:0]       bank_full,

  // Frame SRAM ports, bank 0 in SRAMs 0 and 1
  output logic [3:0]       sram_enable,
  output logic [3:0]       sram_write,
  output logic [3:0][8:0]  sram_address,
  output logic [3:0][31:0] sram_write_data,
  output logic [3:0][31:0] sram_write_mask,

  // Counters for the status snapshot
  output logic [15:0]      frames_delivered,
  output logic [15:0]      frames_dropped,
  output logic [11:0]      touch_count,
  output logic [7:0]       init_frames
);

  typedef enum logic [1:0] {
    BANK_FREE      = 2'd0,
    BANK_FILLING   = 2'd1,
    BANK_FULL      = 2'd2,
    BANK_STREAMING = 2'd3
  } bank_state_t;

  logic [3:0]       result_valid_q;
  logic [3:0][8:0]  result_node;
  logic [3:0][15:0] result_delta;
  logic [3:0]       result_touch;

  logic [3:0][1:0]  queue_count_q;
  logic [3:0][25:0] queue_head;
  logic [3:0]       queue_pop;

  logic [1:0]       issue;
  logic [1:0]       issue_upper;
  logic [1:0][25:0] issue_entry;

  bank_state_t [1:0] bank_state_q;
  logic             fill_bank_q;
  logic             frame_open_q;
  logic             frame_drop_q;
  logic             frame_init_q;
  logic [11:0]      result_count_q;
  logic [11:0]      touch_sum_q;
  logic             frame_first;
  logic             drop_now;
  logic [1:0]       write_pair;
  logic [1:0]       issue_count;
  logic [1:0]       touch_increment;
  logic [11:0]      result_count_next;
  logic             frame_close;

  // Register the results by each partition's north edge
  for (genvar partition = 0; partition < 4; partition++) begin : g_result
    logic        result_clock;
    logic [8:0]  node_q;
    logic [15:0] delta_q;
    logic        touch_q;

    tsc_clock_gate u_result_gate (
      .clock       (clock),
      .enable      (res_valid[partition]),
      .scan_enable (scan_enable),
      .gated_clock (result_clock)
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        result_valid_q[partition] <= 1'b0;
      end else begin
        result_valid_q[partition] <= res_valid[partition];
      end
    end

    always_ff @(posedge result_clock) begin
      node_q <= res_node[partition];
      delta_q <= res_delta[partition];
      touch_q <= res_touch[partition];
    end

    assign result_node[partition] = node_q;
    assign result_delta[partition] = delta_q;
    assign result_touch[partition] = touch_q;
  end

  // Queue two results per partition, head first
  for (genvar partition = 0; partition < 4; partition++) begin : g_queue
    logic [25:0] entry;
    logic        push;
    logic        pop;
    logic        head_load;
    logic        tail_load;
    logic        head_clock;
    logic        tail_clock;
    logic [25:0] head_q;
    logic [25:0] tail_q;

    assign entry = {result_touch[partition], result_delta[partition], result_node[partition]};
    assign push = result_valid_q[partition];
    assign pop = queue_pop[partition];
    assign head_load = (push & ((queue_count_q[partition] == 2'd0) | ((queue_count_q[partition] == 2'd1) & pop)))
                     | (pop & (queue_count_q[partition] == 2'd2));
    assign tail_load = push & (((queue_count_q[partition] == 2'd1) & ~pop) | ((queue_count_q[partition] == 2'd2) & pop));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        queue_count_q[partition] <= 2'd0;
      end else if (push & ~pop & (queue_count_q[partition] != 2'd2)) begin
        queue_count_q[partition] <= queue_count_q[partition] + 2'd1;
      end else if (pop & ~push) begin
        queue_count_q[partition] <= queue_count_q[partition] - 2'd1;
      end
    end

    tsc_clock_gate u_head_gate (
      .clock       (clock),
      .enable      (head_load),
      .scan_enable (scan_enable),
      .gated_clock (head_clock)
    );

    tsc_clock_gate u_tail_gate (
      .clock       (clock),
      .enable      (tail_load),
      .scan_enable (scan_enable),
      .gated_clock (tail_clock)
    );

    always_ff @(posedge head_clock) begin
      head_q <= (queue_count_q[partition] == 2'd2) ? tail_q : entry;
    end

    always_ff @(posedge tail_clock) begin
      tail_q <= entry;
    end

    assign queue_head[partition] = head_q;
  end

  // Give each frame SRAM the lower partition's result first
  for (genvar half = 0; half < 2; half++) begin : g_issue
    assign issue_upper[half] = queue_count_q[2 * half] == 2'd0;
    assign issue[half] = (queue_count_q[2 * half] != 2'd0) | (queue_count_q[2 * half + 1] != 2'd0);
    assign issue_entry[half] = issue_upper[half] ? queue_head[2 * half + 1] : queue_head[2 * half];
    assign queue_pop[2 * half] = ~issue_upper[half];
    assign queue_pop[2 * half + 1] = issue_upper[half] & (queue_count_q[2 * half + 1] != 2'd0);
  end

  // Open a frame at its first result, or drop it whole when its bank is not free
  assign frame_first = ~frame_open_q & (issue != 2'b00);
  assign drop_now = frame_open_q ? frame_drop_q : (bank_state_q[fill_bank_q] != BANK_FREE);
  assign write_pair = issue & {2{~drop_now}};
  assign issue_count = {1'b0, issue[0]} + {1'b0, issue[1]};
  assign touch_increment = {1'b0, issue[0] & issue_entry[0][25]} + {1'b0, issue[1] & issue_entry[1][25]};
  assign result_count_next = result_count_q + {10'd0, issue_count};
  assign frame_close = frame_open_q & (((result_count_q == 12'd2047) & (issue != 2'b00))
                                     | ((result_count_q == 12'd2046) & (issue == 2'b11)));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_open_q <= 1'b0;
      frame_drop_q <= 1'b0;
      frame_init_q <= 1'b0;
      result_count_q <= 12'd0;
      touch_sum_q <= 12'd0;
    end else begin
      if (frame_first) begin
        frame_drop_q <= drop_now;
        frame_init_q <= frame_init;
      end
      if (frame_close) begin
        frame_open_q <= 1'b0;
        result_count_q <= 12'd0;
      end else if (frame_open_q | frame_first) begin
        frame_open_q <= 1'b1;
        result_count_q <= result_count_next;
      end
      if (frame_first) begin
        touch_sum_q <= {10'd0, touch_increment};
      end else if (frame_open_q) begin
        touch_sum_q <= touch_sum_q + {10'd0, touch_increment};
      end
    end
  end

  // Bank states and counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_state_q <= {BANK_FREE, BANK_FREE};
      fill_bank_q <= 1'b0;
      frames_delivered <= 16'd0;
      frames_dropped <= 16'd0;
      touch_count <= 12'd0;
      init_frames <= 8'd0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (frame_first & ~drop_now & (fill_bank_q == 1'(bank))) begin
          bank_state_q[bank] <= BANK_FILLING;
        end else if (frame_close & ~drop_now & (fill_bank_q == 1'(bank))) begin
          bank_state_q[bank] <= BANK_FULL;
        end else if (dma_start & (dma_bank == 1'(bank))) begin
          bank_state_q[bank] <= BANK_STREAMING;
        end else if (dma_done & (dma_bank == 1'(bank))) begin
          bank_state_q[bank] <= BANK_FREE;
        end
      end
      if (frame_first & drop_now) begin
        frames_dropped <= frames_dropped + 16'd1;
      end
      if (frame_close & ~drop_now) begin
        fill_bank_q <= ~fill_bank_q;
        frames_delivered <= frames_delivered + 16'd1;
        touch_count <= touch_sum_q + {10'd0, touch_increment};
      end
      if (frame_close & frame_init_q) begin
        init_frames <= init_frames + 8'd1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_full
    assign bank_full[bank] = bank_state_q[bank] == BANK_FULL;
  end

  // Drive the SRAM pins from registers cleared on the edge after reset
  for (genvar sram = 0; sram < 4; sram++) begin : g_port
    localparam int BANK = sram / 2;
    localparam int HALF = sram % 2;

    logic        write_select;
    logic        read_select;
    logic        port_load;
    logic        port_clock;
    logic [8:0]  address_q;
    logic [15:0] data_q;
    logic [1:0]  mask_q;
    logic [24:0] entry;

    assign entry = issue_entry[HALF][24:0];
    assign write_select = write_pair[HALF] & (fill_bank_q == 1'(BANK));
    assign read_select = dma_read & (dma_bank == 1'(BANK)) & (dma_read_address[9] == 1'(HALF));
    assign port_load = write_select | read_select | ~reset_n;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        sram_enable[sram] <= 1'b0;
        sram_write[sram] <= 1'b0;
      end else begin
        sram_enable[sram] <= write_select | read_select;
        sram_write[sram] <= write_select;
      end
    end

    tsc_clock_gate u_port_gate (
      .clock       (clock),
      .enable      (port_load),
      .scan_enable (scan_enable),
      .gated_clock (port_clock)
    );

    // Word n >> 1 of node n = 512 P + 16 T + c, low half for even n
    always_ff @(posedge port_clock) begin
      if (!reset_n) begin
        address_q <= 9'd0;
        data_q <= 16'd0;
        mask_q <= 2'b00;
      end else if (write_select) begin
        address_q <= {(issue_upper[HALF]), entry[8:1]};
        data_q <= entry[24:9];
        mask_q <= entry[0] ? 2'b10 : 2'b01;
      end else begin
        address_q <= dma_read_address[8:0];
        mask_q <= 2'b00;
      end
    end

    assign sram_address[sram] = address_q;
    assign sram_write_data[sram] = {data_q, data_q};
    assign sram_write_mask[sram] = {{16{mask_q[1]}}, {16{mask_q[0]}}};
  end

endmodule
