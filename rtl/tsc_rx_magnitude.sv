// Receive magnitude and step buffer

module tsc_rx_magnitude #(
  parameter int LANES = 2
) (
  input  logic                           clock,
  input  logic                           reset_n,
  input  logic                           scan_enable,
  input  logic                           hand_valid,
  input  logic                           hand_end,
  input  logic [$clog2(16/LANES)-1:0]    hand_pair,
  input  logic [2:0]                     hand_step_code,
  input  logic [LANES*96-1:0]            hand_sums,
  output logic                           step_ready,
  input  logic [3:0]                     read_channel,
  output logic [15:0]                    magnitude1,
  output logic [15:0]                    magnitude2
);

  localparam int PAIRS     = 16 / LANES;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam int UNITS     = LANES * 2;

  // Scale each sum to 16 bits and take its absolute value
  logic                 scale_clock;
  logic                 scale_valid_q;
  logic                 scale_end_q;
  logic [PAIR_BITS-1:0] scale_pair_q;
  logic [UNITS*32-1:0]  absolute_q;

  tsc_clock_gate scale_gate (
    .clock       (clock),
    .enable      (hand_valid),
    .scan_enable (scan_enable),
    .gated_clock (scale_clock)
  );

  for (genvar term = 0; term < UNITS*2; term++) begin : term_scale
    logic signed [23:0] shifted;
    logic signed [15:0] saturated;
    logic [15:0]        absolute;

    assign shifted = $signed(hand_sums[term*24 +: 24]) >>> hand_step_code;

    always_comb begin
      if (shifted > 24'sd32767) begin
        saturated = 16'sh7fff;
      end else if (shifted < -24'sd32768) begin
        saturated = -16'sh8000;
      end else begin
        saturated = shifted[15:0];
      end
    end

    assign absolute = saturated[15] ? 16'(-saturated) : saturated;

    always_ff @(posedge scale_clock) begin
      absolute_q[term*16 +: 16] <= absolute;
    end
  end

  always_ff @(posedge scale_clock) begin
    scale_pair_q <= hand_pair;
  end

  // Order each I and Q pair into larger and smaller
  logic                 order_clock;
  logic                 order_valid_q;
  logic                 order_end_q;
  logic [PAIR_BITS-1:0] order_pair_q;
  logic [UNITS*32-1:0]  ordered_q;

  tsc_clock_gate order_gate (
    .clock       (clock),
    .enable      (scale_valid_q),
    .scan_enable (scan_enable),
    .gated_clock (order_clock)
  );

  for (genvar unit = 0; unit < UNITS; unit++) begin : unit_order
    logic [15:0] in_phase;
    logic [15:0] quadrature;

    assign in_phase   = absolute_q[unit*32 +: 16];
    assign quadrature = absolute_q[unit*32 + 16 +: 16];

    always_ff @(posedge order_clock) begin
      if (in_phase >= quadrature) begin
        ordered_q[unit*32 +: 32] <= {quadrature, in_phase};
      end else begin
        ordered_q[unit*32 +: 32] <= {in_phase, quadrature};
      end
    end
  end

  always_ff @(posedge order_clock) begin
    order_pair_q <= scale_pair_q;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scale_valid_q <= 1'b0;
      scale_end_q   <= 1'b0;
      order_valid_q <= 1'b0;
      order_end_q   <= 1'b0;
    end else begin
      scale_valid_q <= hand_valid;
      scale_end_q   <= hand_end;
      order_valid_q <= scale_valid_q;
      order_end_q   <= scale_end_q;
    end
  end

  // Approximate sqrt(a^2 + b^2) from the larger m and smaller n
  // With m and n at most 32768 the estimate stays below 45057, so the clamp at 65535 needs no logic.
  logic [UNITS*16-1:0] magnitudes;

  for (genvar unit = 0; unit < UNITS; unit++) begin : unit_magnitude
    logic [15:0] larger;
    logic [15:0] smaller;
    logic [15:0] estimate;

    assign larger   = ordered_q[unit*32 +: 16];
    assign smaller  = ordered_q[unit*32 + 16 +: 16];
    assign estimate = larger - (larger >> 3) + (smaller >> 1);

    assign magnitudes[unit*16 +: 16] = (estimate > larger) ? estimate : larger;
  end

  // Store the magnitudes of a step, one entry per channel and frequency
  logic [PAIRS-1:0][UNITS*16-1:0] buffer;

  for (genvar index = 0; index < PAIRS; index++) begin : pair_buffer
    logic                buffer_clock;
    logic [UNITS*16-1:0] magnitude_q;

    tsc_clock_gate buffer_gate (
      .clock       (clock),
      .enable      (order_valid_q && (order_pair_q == PAIR_BITS'(index))),
      .scan_enable (scan_enable),
      .gated_clock (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      magnitude_q <= magnitudes;
    end

    assign buffer[index] = magnitude_q;
  end

  assign step_ready = order_end_q;

  // Read one channel for the node update
  logic [UNITS*16-1:0] read_entry;

  if (LANES == 2) begin : read_two_lanes
    logic read_lane;

    assign read_entry = buffer[read_channel[3:1]];
    assign read_lane  = read_channel[0];
    assign magnitude1 = read_lane ? read_entry[47:32] : read_entry[15:0];
    assign magnitude2 = read_lane ? read_entry[63:48] : read_entry[31:16];
  end else begin : read_one_lane
    assign read_entry = buffer[read_channel];
    assign magnitude1 = read_entry[15:0];
    assign magnitude2 = read_entry[31:16];
  end

endmodule
