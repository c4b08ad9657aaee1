// Receive integrator and window control

module tsc_rx_integrator #(
  parameter int LANES = 2
) (
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           scan_enable,
  input  logic                           window_start,
  input  logic                           frame_start,
  input  logic [4:0]                     window_tx,
  input  logic [3:0]                     frame_step_log2,
  input  logic [3:0]                     frame_var_shift,
  input  logic [3:0]                     frame_base_shift,
  input  logic [15:0]                    frame_threshold,
  input  logic [15:0]                    frame_var_start,
  input  logic                           frame_init,
  input  logic [$clog2(16/LANES)-1:0]    next_pair,
  input  logic [$clog2(16/LANES)-1:0]    pair,
  input  logic [16/LANES-1:0]            pair_select,
  input  logic [LANES*80-1:0]            products,
  output logic                           mixer_enable,
  output logic                           hand_valid,
  output logic                           hand_end,
  output logic [$clog2(16/LANES)-1:0]    hand_pair,
  output logic [2:0]                     hand_step_code,
  output logic [LANES*96-1:0]            hand_sums,
  output logic [4:0]                     step_tx,
  output logic [3:0]                     step_var_shift,
  output logic [3:0]                     step_base_shift,
  output logic [15:0]                    step_threshold,
  output logic [15:0]                    step_var_start,
  output logic                           step_init
);

  localparam int PAIRS      = 16 / LANES;
  localparam int PAIR_BITS  = $clog2(PAIRS);
  localparam int INDEX_BITS = PAIR_BITS + 11;

  // Hold the frame configuration and the TX index of the window
  logic        tag_clock;
  logic [2:0]  tag_step_code_q;
  logic [3:0]  tag_var_shift_q;
  logic [3:0]  tag_base_shift_q;
  logic [15:0] tag_threshold_q;
  logic [15:0] tag_var_start_q;
  logic        tag_init_q;
  logic [4:0]  tag_tx_q;

  // Code N as s - 6, so that the scaling shift has six settings
  // The register file accepts s = 6 to 11 only, so other values are not decoded.
  logic [2:0] frame_step_code;

  assign frame_step_code = 3'(frame_step_log2 - 4'd6);

  tsc_clock_gate tag_gate (
    .clock       (clock),
    .enable      (frame_start),
    .scan_enable (scan_enable),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_step_code_q  <= 3'd0;
      tag_var_shift_q  <= 4'd0;
      tag_base_shift_q <= 4'd0;
      tag_threshold_q  <= 16'd0;
      tag_var_start_q  <= 16'd0;
      tag_init_q       <= 1'b0;
    end else begin
      tag_step_code_q  <= frame_step_code;
      tag_var_shift_q  <= frame_var_shift;
      tag_base_shift_q <= frame_base_shift;
      tag_threshold_q  <= frame_threshold;
      tag_var_start_q  <= frame_var_start;
      tag_init_q       <= frame_init;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_tx_q <= 5'd0;
    end else if (window_start) begin
      tag_tx_q <= window_tx;
    end
  end

  // Count the words of the window
  logic                  word_valid_q;
  logic                  word_last_q;
  logic                  word_end_q;
  logic [INDEX_BITS-1:0] word_index_q;
  logic                  next_valid;
  logic                  next_first;
  logic                  next_last;
  logic [INDEX_BITS-1:0] next_index;
  logic [2:0]            next_step_code;
  logic [10:0]           next_step_mask;

  assign next_valid     = window_start || (word_valid_q && !word_end_q);
  assign next_step_code = frame_start ? frame_step_code : tag_step_code_q;
  assign next_step_mask = (11'd64 << next_step_code) - 11'd1;
  assign next_first     = window_start ||
                          (word_valid_q && (word_index_q[INDEX_BITS-1:PAIR_BITS] == '0) && !(&word_index_q[PAIR_BITS-1:0]));
  assign next_last      = next_valid && (next_index[INDEX_BITS-1:PAIR_BITS] == next_step_mask);

  always_comb begin
    next_index = word_index_q;
    if (window_start) begin
      next_index = '0;
    end else if (word_valid_q) begin
      next_index = word_index_q + 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid_q <= 1'b0;
      word_last_q  <= 1'b0;
      word_end_q   <= 1'b0;
      word_index_q <= '0;
    end else begin
      word_valid_q <= next_valid;
      word_last_q  <= next_last;
      word_end_q   <= next_last && (&next_index[PAIR_BITS-1:0]);
      word_index_q <= next_index;
    end
  end

  assign mixer_enable = next_valid;

  // Read each channel's sums one word ahead, as zero for a first sample
  // A pair that repeats in the next word (a sync mark realigning at pair 0) takes the new sums through the bypass.
  logic [PAIRS-1:0][LANES*128-1:0] bank;
  logic [PAIRS-1:0]                read_select;
  logic [LANES*128-1:0]            selected;
  logic [LANES*128-1:0]            sums;
  logic                            bypass;
  logic                            previous_clock;
  logic [LANES*128-1:0]            previous_q;

  assign read_select = next_first ? '0 : PAIRS'(1) << next_pair;
  assign bypass      = word_valid_q && !next_first && (next_pair == pair);

  always_comb begin
    selected = '0;
    for (int index = 0; index < PAIRS; index++) begin
      selected = selected | (bank[index] & {(LANES*128){read_select[index]}});
    end
  end

  tsc_clock_gate previous_gate (
    .clock       (clock),
    .enable      (next_valid),
    .scan_enable (scan_enable),
    .gated_clock (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_q <= bypass ? sums : selected;
  end

  // Accumulate I and Q per channel
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_sum
    for (genvar term = 0; term < 4; term++) begin : term_sum
      localparam int SUM = lane*128 + term*32;

      logic signed [31:0] previous;
      logic signed [19:0] product;

      assign previous = $signed(previous_q[SUM +: 32]);
      assign product  = products[lane*80 + term*20 +: 20];
      assign sums[SUM +: 32] = previous + 32'(product);
    end
  end

  for (genvar index = 0; index < PAIRS; index++) begin : pair_bank
    logic                 bank_clock;
    logic [LANES*128-1:0] accumulator_q;

    tsc_clock_gate bank_gate (
      .clock       (clock),
      .enable      (word_valid_q && pair_select[index]),
      .scan_enable (scan_enable),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      accumulator_q <= sums;
    end

    assign bank[index] = accumulator_q;
  end

  // Hand the sums over at each channel's last sample
  // Bits 7:0 are dropped here because the scaling shift is at least 8.
  logic [LANES*96-1:0] hand_high;

  for (genvar term = 0; term < LANES*4; term++) begin : term_hand
    assign hand_high[term*24 +: 24] = sums[term*32 + 8 +: 24];
  end

  logic                 hand_clock;
  logic                 hand_valid_q;
  logic                 hand_end_q;
  logic [PAIR_BITS-1:0] hand_pair_q;
  logic [2:0]           hand_step_code_q;
  logic [LANES*96-1:0]  hand_sums_q;

  tsc_clock_gate hand_gate (
    .clock       (clock),
    .enable      (word_last_q),
    .scan_enable (scan_enable),
    .gated_clock (hand_clock)
  );

  always_ff @(posedge hand_clock) begin
    hand_pair_q      <= pair;
    hand_step_code_q <= tag_step_code_q;
    hand_sums_q      <= hand_high;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hand_valid_q <= 1'b0;
      hand_end_q   <= 1'b0;
    end else begin
      hand_valid_q <= word_last_q;
      hand_end_q   <= word_end_q;
    end
  end

  assign hand_valid     = hand_valid_q;
  assign hand_end       = hand_end_q;
  assign hand_pair      = hand_pair_q;
  assign hand_step_code = hand_step_code_q;
  assign hand_sums      = hand_sums_q;

  // Keep the window's TX index and configuration for the node update
  logic        step_clock;
  logic [4:0]  step_tx_q;
  logic [3:0]  step_var_shift_q;
  logic [3:0]  step_base_shift_q;
  logic [15:0] step_threshold_q;
  logic [15:0] step_var_start_q;
  logic        step_init_q;

  tsc_clock_gate step_gate (
    .clock       (clock),
    .enable      (word_end_q),
    .scan_enable (scan_enable),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock or negedge reset_n) begin
    if (!reset_n) begin
      step_tx_q         <= 5'd0;
      step_var_shift_q  <= 4'd0;
      step_base_shift_q <= 4'd0;
      step_threshold_q  <= 16'd0;
      step_var_start_q  <= 16'd0;
      step_init_q       <= 1'b0;
    end else begin
      step_tx_q         <= tag_tx_q;
      step_var_shift_q  <= tag_var_shift_q;
      step_base_shift_q <= tag_base_shift_q;
      step_threshold_q  <= tag_threshold_q;
      step_var_start_q  <= tag_var_start_q;
      step_init_q       <= tag_init_q;
    end
  end

  assign step_tx         = step_tx_q;
  assign step_var_shift  = step_var_shift_q;
  assign step_base_shift = step_base_shift_q;
  assign step_threshold  = step_threshold_q;
  assign step_var_start  = step_var_start_q;
  assign step_init       = step_init_q;

endmodule
