// Dual-tone drive code

module tsc_tx_drive (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic       drive_active,
  input  logic       drive_enable,
  input  logic [4:0] drive_row,
  input  logic       drive_first,
  input  logic [8:0] frame_amp1,
  input  logic [8:0] frame_amp2,
  input  logic [7:0] drive_cos1,
  input  logic [7:0] drive_cos2,
  output logic [9:0] tx_code,
  output logic [4:0] tx_sel,
  output logic       tx_en
);

  logic               amp_clock;
  logic [8:0]         amp1_q;
  logic [8:0]         amp2_q;
  logic               active1_q;
  logic               enable1_q;
  logic [4:0]         row1_q;
  logic               active2_q;
  logic               enable2_q;
  logic [4:0]         row2_q;
  logic signed [16:0] product1_q;
  logic signed [16:0] product2_q;
  logic signed [17:0] sum;
  logic signed [10:0] scaled;
  logic [9:0]         code;

  // Take the frame's amplitudes with its first sample
  tsc_clock_gate u_amp_gate (
    .clock       (clock),
    .enable      (drive_first),
    .scan_enable (scan_enable),
    .gated_clock (amp_clock)
  );

  always_ff @(posedge amp_clock or negedge reset_n) begin
    if (!reset_n) begin
      amp1_q <= 9'd0;
      amp2_q <= 9'd0;
    end else begin
      amp1_q <= frame_amp1;
      amp2_q <= frame_amp2;
    end
  end

  // Align row and enable with the table stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active1_q <= 1'b0;
      enable1_q <= 1'b0;
      row1_q <= 5'd0;
    end else begin
      active1_q <= drive_active;
      enable1_q <= drive_enable;
      row1_q <= drive_row;
    end
  end

  // Scale both tones
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active2_q <= 1'b0;
      enable2_q <= 1'b0;
      row2_q <= 5'd0;
      product1_q <= 17'sd0;
      product2_q <= 17'sd0;
    end else begin
      active2_q <= active1_q;
      enable2_q <= enable1_q;
      row2_q <= row1_q;
      product1_q <= $signed({1'b0, amp1_q}) * $signed(drive_cos1);
      product2_q <= $signed({1'b0, amp2_q}) * $signed(drive_cos2);
    end
  end

  // Add, shift and saturate to 10 bits
  assign sum = 18'(product1_q) + 18'(product2_q);
  assign scaled = 11'(sum >>> 7);

  always_comb begin
    if (scaled > 11'sd511) begin
      code = 10'h1FF;
    end else if (scaled < -11'sd512) begin
      code = 10'h200;
    end else begin
      code = scaled[9:0];
    end
  end

  // Drive the port registers, cleared on the edge after reset
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tx_code <= 10'd0;
      tx_sel <= 5'd0;
      tx_en <= 1'b0;
    end else begin
      tx_code <= active2_q ? code : 10'd0;
      tx_sel <= enable2_q ? row2_q : 5'd0;
      tx_en <= enable2_q;
    end
  end

endmodule
