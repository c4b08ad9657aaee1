// Drive and reference oscillators

module tsc_nco (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        drive_clear,
  input  logic        drive_advance,
  input  logic [31:0] drive_freq1,
  input  logic [31:0] drive_freq2,
  input  logic        ref_clear,
  input  logic        ref_advance,
  input  logic [31:0] ref_freq1,
  input  logic [31:0] ref_freq2,
  output logic [7:0]  drive_cos1,
  output logic [7:0]  drive_cos2,
  output logic [31:0] ref_data
);

  logic        drive_enable;
  logic        ref_enable;
  logic        drive_table_enable_q;
  logic        ref_table_enable_q;
  logic        drive_clock;
  logic        ref_clock;
  logic        drive_table_clock;
  logic        ref_table_clock;
  logic [31:0] drive_phase1_q;
  logic [31:0] drive_phase2_q;
  logic [31:0] ref_phase1_q;
  logic [31:0] ref_phase2_q;
  logic [7:0]  drive_cos1_value;
  logic [7:0]  drive_cos2_value;
  logic [7:0]  ref_cos1_value;
  logic [7:0]  ref_sin1_value;
  logic [7:0]  ref_cos2_value;
  logic [7:0]  ref_sin2_value;

  // Add the phase increments in two halves with a carry select, to keep the 32-bit carry chain short
  function automatic logic [31:0] phase_sum(input logic [31:0] phase, input logic [31:0] increment);
    logic [16:0] low;
    logic [15:0] high;
    logic [15:0] high_carry;
    low = {1'b0, phase[15:0]} + {1'b0, increment[15:0]};
    high = phase[31:16] + increment[31:16];
    high_carry = phase[31:16] + increment[31:16] + 16'd1;
    return {low[16] ? high_carry : high, low[15:0]};
  endfunction

  assign drive_enable = drive_clear | drive_advance;
  assign ref_enable = ref_clear | ref_advance;

  // Stop the accumulators while no frame is driven or integrated
  tsc_clock_gate u_drive_gate (
    .clock       (clock),
    .enable      (drive_enable),
    .scan_enable (scan_enable),
    .gated_clock (drive_clock)
  );

  tsc_clock_gate u_ref_gate (
    .clock       (clock),
    .enable      (ref_enable),
    .scan_enable (scan_enable),
    .gated_clock (ref_clock)
  );

  // Drive phase accumulators
  always_ff @(posedge drive_clock or negedge reset_n) begin
    if (!reset_n) begin
      drive_phase1_q <= 32'd0;
      drive_phase2_q <= 32'd0;
    end else if (drive_clear) begin
      drive_phase1_q <= 32'd0;
      drive_phase2_q <= 32'd0;
    end else begin
      drive_phase1_q <= phase_sum(drive_phase1_q, drive_freq1);
      drive_phase2_q <= phase_sum(drive_phase2_q, drive_freq2);
    end
  end

  // Reference phase accumulators
  always_ff @(posedge ref_clock or negedge reset_n) begin
    if (!reset_n) begin
      ref_phase1_q <= 32'd0;
      ref_phase2_q <= 32'd0;
    end else if (ref_clear) begin
      ref_phase1_q <= 32'd0;
      ref_phase2_q <= 32'd0;
    end else begin
      ref_phase1_q <= phase_sum(ref_phase1_q, ref_freq1);
      ref_phase2_q <= phase_sum(ref_phase2_q, ref_freq2);
    end
  end

  // Look up cos(p) as sin(p + 64)
  tsc_sine_table u_drive_cos1 (
    .phase (drive_phase1_q[31:24] + 8'd64),
    .value (drive_cos1_value)
  );

  tsc_sine_table u_drive_cos2 (
    .phase (drive_phase2_q[31:24] + 8'd64),
    .value (drive_cos2_value)
  );

  tsc_sine_table u_ref_cos1 (
    .phase (ref_phase1_q[31:24] + 8'd64),
    .value (ref_cos1_value)
  );

  tsc_sine_table u_ref_sin1 (
    .phase (ref_phase1_q[31:24]),
    .value (ref_sin1_value)
  );

  tsc_sine_table u_ref_cos2 (
    .phase (ref_phase2_q[31:24] + 8'd64),
    .value (ref_cos2_value)
  );

  tsc_sine_table u_ref_sin2 (
    .phase (ref_phase2_q[31:24]),
    .value (ref_sin2_value)
  );

  // Follow the accumulators one cycle later
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drive_table_enable_q <= 1'b0;
      ref_table_enable_q <= 1'b0;
    end else begin
      drive_table_enable_q <= drive_enable;
      ref_table_enable_q <= ref_enable;
    end
  end

  tsc_clock_gate u_drive_table_gate (
    .clock       (clock),
    .enable      (drive_table_enable_q),
    .scan_enable (scan_enable),
    .gated_clock (drive_table_clock)
  );

  tsc_clock_gate u_ref_table_gate (
    .clock       (clock),
    .enable      (ref_table_enable_q),
    .scan_enable (scan_enable),
    .gated_clock (ref_table_clock)
  );

  // Register the table outputs
  always_ff @(posedge drive_table_clock or negedge reset_n) begin
    if (!reset_n) begin
      drive_cos1 <= 8'd0;
      drive_cos2 <= 8'd0;
    end else begin
      drive_cos1 <= drive_cos1_value;
      drive_cos2 <= drive_cos2_value;
    end
  end

  always_ff @(posedge ref_table_clock or negedge reset_n) begin
    if (!reset_n) begin
      ref_data <= 32'd0;
    end else begin
      ref_data <= {ref_cos1_value, ref_sin1_value, ref_cos2_value, ref_sin2_value};
    end
  end

endmodule
