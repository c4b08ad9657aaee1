// Node update

module tsc_rx_node_update (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        step_ready,
  input  logic [4:0]  step_tx,
  input  logic [3:0]  step_var_shift,
  input  logic [3:0]  step_base_shift,
  input  logic [15:0] step_threshold,
  input  logic [15:0] step_var_start,
  input  logic        step_init,
  output logic [3:0]  read_channel,
  input  logic [15:0] magnitude1,
  input  logic [15:0] magnitude2,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [8:0]  sram_address,
  output logic [31:0] sram_write_data1,
  output logic [31:0] sram_write_data2,
  input  logic [31:0] sram_read_data1,
  input  logic [31:0] sram_read_data2,
  output logic        res_valid,
  output logic [8:0]  res_node,
  output logic [15:0] res_delta,
  output logic        res_touch
);

  // Number the phases of one node
  localparam logic [4:0] PHASE_READ       = 5'd0;
  localparam logic [4:0] PHASE_CAPTURE    = 5'd2;
  localparam logic [4:0] PHASE_RESIDUAL   = 5'd3;
  localparam logic [4:0] PHASE_SQUARE1    = 5'd4;
  localparam logic [4:0] PHASE_SQUARE2    = 5'd5;
  localparam logic [4:0] PHASE_THRESHOLD  = 5'd6;
  localparam logic [4:0] PHASE_VARIANCE1  = 5'd7;
  localparam logic [4:0] PHASE_VARIANCE2  = 5'd8;
  localparam logic [4:0] PHASE_DIVIDE     = 5'd11;
  localparam logic [4:0] PHASE_DIVIDE_END = 5'd20;
  localparam logic [4:0] PHASE_WEIGHT     = 5'd21;
  localparam logic [4:0] PHASE_FUSE1      = 5'd22;
  localparam logic [4:0] PHASE_FUSE2      = 5'd24;
  localparam logic [4:0] PHASE_DELTA      = 5'd25;
  localparam logic [4:0] PHASE_WRITE      = 5'd26;

  // Name the four rounded averages
  localparam logic [1:0] AVERAGE_BASELINE1 = 2'd0;
  localparam logic [1:0] AVERAGE_BASELINE2 = 2'd1;
  localparam logic [1:0] AVERAGE_VARIANCE1 = 2'd2;
  localparam logic [1:0] AVERAGE_VARIANCE2 = 2'd3;

  logic        busy_q;
  logic [4:0]  phase_q;
  logic [3:0]  channel_q;

  // Sequence nodes 0 to 15 of the step
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy_q    <= 1'b0;
      phase_q   <= PHASE_READ;
      channel_q <= 4'd0;
    end else if (step_ready) begin
      busy_q    <= 1'b1;
      phase_q   <= PHASE_READ;
      channel_q <= 4'd0;
    end else if (busy_q) begin
      if (phase_q == PHASE_WRITE) begin
        phase_q   <= PHASE_READ;
        channel_q <= channel_q + 4'd1;
        if (channel_q == 4'd15) begin
          busy_q <= 1'b0;
        end
      end else begin
        phase_q <= phase_q + 5'd1;
      end
    end
  end

  assign read_channel = channel_q;

  logic at_read;
  logic at_capture;
  logic at_residual;
  logic at_square1;
  logic at_square2;
  logic at_threshold;
  logic at_variance1;
  logic at_variance2;
  logic at_divide;
  logic in_divide;
  logic at_weight;
  logic at_fuse1;
  logic at_fuse2;
  logic at_delta;
  logic at_write;

  assign at_read      = busy_q && (phase_q == PHASE_READ);
  assign at_capture   = busy_q && (phase_q == PHASE_CAPTURE);
  assign at_residual  = busy_q && (phase_q == PHASE_RESIDUAL);
  assign at_square1   = busy_q && (phase_q == PHASE_SQUARE1);
  assign at_square2   = busy_q && (phase_q == PHASE_SQUARE2);
  assign at_threshold = busy_q && (phase_q == PHASE_THRESHOLD);
  assign at_variance1 = busy_q && (phase_q == PHASE_VARIANCE1);
  assign at_variance2 = busy_q && (phase_q == PHASE_VARIANCE2);
  assign at_divide    = busy_q && (phase_q == PHASE_DIVIDE);
  assign in_divide    = busy_q && (phase_q >= PHASE_DIVIDE) && (phase_q <= PHASE_DIVIDE_END);
  assign at_weight    = busy_q && (phase_q == PHASE_WEIGHT);
  assign at_fuse1     = busy_q && (phase_q == PHASE_FUSE1);
  assign at_fuse2     = busy_q && (phase_q == PHASE_FUSE2);
  assign at_delta     = busy_q && (phase_q == PHASE_DELTA);
  assign at_write     = busy_q && (phase_q == PHASE_WRITE);

  // Capture both node words straight from the SRAMs
  // The magnitudes are read from the step's buffer, which holds them until every node of the step is written.
  logic        capture_clock;
  logic [31:0] node_word1_q;
  logic [31:0] node_word2_q;

  tsc_clock_gate capture_gate (
    .clock       (clock),
    .enable      (at_capture),
    .scan_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    node_word1_q <= sram_read_data1;
    node_word2_q <= sram_read_data2;
  end

  logic [15:0] baseline1;
  logic [15:0] baseline2;
  logic [15:0] variance1;
  logic [15:0] variance2;

  assign baseline1 = node_word1_q[31:16];
  assign variance1 = node_word1_q[15:0];
  assign baseline2 = node_word2_q[31:16];
  assign variance2 = node_word2_q[15:0];

  // Form the residuals
  logic               residual_clock;
  logic signed [16:0] residual1_q;
  logic signed [16:0] residual2_q;

  tsc_clock_gate residual_gate (
    .clock       (clock),
    .enable      (at_residual),
    .scan_enable (scan_enable),
    .gated_clock (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual1_q <= $signed({1'b0, magnitude1}) - $signed({1'b0, baseline1});
    residual2_q <= $signed({1'b0, magnitude2}) - $signed({1'b0, baseline2});
  end

  // Find the frequencies whose residual sees a touch, registered to keep the compare off the divider's load
  logic signed [17:0] threshold_wide;
  logic signed [17:0] residual1_margin;
  logic signed [17:0] residual2_margin;
  logic               dip1;
  logic               dip2;

  assign threshold_wide   = $signed({2'b00, step_threshold});
  assign residual1_margin = 18'(residual1_q) + threshold_wide;
  assign residual2_margin = 18'(residual2_q) + threshold_wide;

  always_ff @(posedge clock) begin
    if (at_square1) begin
      dip1 <= residual1_margin <= 18'sd0;
      dip2 <= residual2_margin <= 18'sd0;
    end
  end

  // Load the multiplier operands
  logic               operand_clock;
  logic               operand_load;
  logic signed [16:0] multiplier_a_q;
  logic signed [16:0] multiplier_b_q;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic [7:0]         weight;
  logic [7:0]         weight_q;
  logic [8:0]         weight_complement;

  assign operand_load      = at_square1 || at_square2 || at_threshold || at_weight || at_fuse1;
  assign weight_complement = 9'd256 - {1'b0, weight_q};

  always_comb begin
    operand_a = residual2_q;
    operand_b = residual2_q;
    if (at_square1) begin
      operand_a = residual1_q;
      operand_b = residual1_q;
    end else if (at_threshold) begin
      operand_a = $signed({1'b0, step_threshold});
      operand_b = $signed({1'b0, step_threshold});
    end else if (at_weight) begin
      operand_a = residual1_q;
      operand_b = $signed({9'd0, weight});
    end else if (at_fuse1) begin
      operand_b = $signed({8'd0, weight_complement});
    end
  end

  tsc_clock_gate operand_gate (
    .clock       (clock),
    .enable      (operand_load),
    .scan_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    multiplier_a_q <= operand_a;
    multiplier_b_q <= operand_b;
  end

  // Multiply in two partial products, then add them
  logic               multiplier_clock;
  logic signed [26:0] low_product_q;
  logic signed [24:0] high_product_q;
  logic [31:0]        product_q;
  logic signed [9:0]  multiplier_b_low;
  logic signed [7:0]  multiplier_b_high;

  assign multiplier_b_low  = $signed({1'b0, multiplier_b_q[8:0]});
  assign multiplier_b_high = multiplier_b_q[16:9];

  tsc_clock_gate multiplier_gate (
    .clock       (clock),
    .enable      (busy_q),
    .scan_enable (scan_enable),
    .gated_clock (multiplier_clock)
  );

  always_ff @(posedge multiplier_clock) begin
    low_product_q  <= 27'(multiplier_a_q) * 27'(multiplier_b_low);
    high_product_q <= 25'(multiplier_a_q) * 25'(multiplier_b_high);
    product_q      <= 32'(low_product_q) + (32'(high_product_q) << 9);
  end

  // Select the operands of the next rounded average
  logic               average_clock;
  logic               average_load;
  logic [1:0]         average_kind;
  logic signed [29:0] average_target;
  logic [3:0]         average_shift;
  logic [15:0]        average_base;
  logic [27:0]        square;

  assign average_load = at_square1 || at_square2 || at_variance1 || at_variance2;
  assign square       = product_q[31:4];

  always_comb begin
    average_kind   = AVERAGE_BASELINE2;
    average_shift  = step_base_shift;
    average_target = 30'(residual2_q);
    average_base   = baseline2;
    if (at_square1) begin
      average_kind   = AVERAGE_BASELINE1;
      average_target = 30'(residual1_q);
      average_base   = baseline1;
    end else if (at_variance1) begin
      average_kind   = AVERAGE_VARIANCE1;
      average_shift  = step_var_shift;
      average_target = $signed({2'b00, square}) - $signed({14'd0, variance1});
      average_base   = variance1;
    end else if (at_variance2) begin
      average_kind   = AVERAGE_VARIANCE2;
      average_shift  = step_var_shift;
      average_target = $signed({2'b00, square}) - $signed({14'd0, variance2});
      average_base   = variance2;
    end
  end

  tsc_clock_gate average_gate (
    .clock       (clock),
    .enable      (average_load),
    .scan_enable (scan_enable),
    .gated_clock (average_clock)
  );

  logic signed [29:0] average_target_q;
  logic [3:0]         average_shift_q;
  logic [15:0]        average_base_q;

  always_ff @(posedge average_clock) begin
    average_target_q <= average_target;
    average_shift_q  <= average_shift;
    average_base_q   <= average_base;
  end

  // Round and shift the step: (target + h(k)) >>> k
  logic               average_step_clock;
  logic signed [29:0] average_round;
  logic signed [29:0] average_step_q;
  logic [15:0]        average_addend_q;

  assign average_round = (average_shift_q == 4'd0) ? 30'sd0 : 30'sd1 <<< (average_shift_q - 4'd1);

  logic       average_valid_q;
  logic       average_done_q;
  logic [1:0] average_kind_q;
  logic [1:0] average_done_kind_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      average_valid_q     <= 1'b0;
      average_done_q      <= 1'b0;
      average_kind_q      <= AVERAGE_BASELINE1;
      average_done_kind_q <= AVERAGE_BASELINE1;
    end else begin
      average_valid_q     <= average_load;
      average_done_q      <= average_valid_q;
      average_kind_q      <= average_kind;
      average_done_kind_q <= average_kind_q;
    end
  end

  tsc_clock_gate average_step_gate (
    .clock       (clock),
    .enable      (average_valid_q),
    .scan_enable (scan_enable),
    .gated_clock (average_step_clock)
  );

  always_ff @(posedge average_step_clock) begin
    average_step_q   <= (average_target_q + average_round) >>> average_shift_q;
    average_addend_q <= average_base_q;
  end

  // Add the step and clamp to 16 bits
  // The step is never below minus the addend, so the sum cannot fall below 0 and only the upper clamp needs logic.
  logic signed [30:0] average_sum;
  logic [15:0]        average_result;

  assign average_sum    = $signed({15'd0, average_addend_q}) + 31'(average_step_q);
  assign average_result = (average_sum > 31'sd65535) ? 16'hffff : average_sum[15:0];

  // Keep the new baselines and variances
  logic        baseline1_clock;
  logic        baseline2_clock;
  logic        variance1_clock;
  logic        variance2_clock;
  logic [15:0] baseline1_q;
  logic [15:0] baseline2_q;
  logic [15:0] variance1_q;
  logic [15:0] variance2_q;

  tsc_clock_gate baseline1_gate (
    .clock       (clock),
    .enable      (average_done_q && (average_done_kind_q == AVERAGE_BASELINE1)),
    .scan_enable (scan_enable),
    .gated_clock (baseline1_clock)
  );

  tsc_clock_gate baseline2_gate (
    .clock       (clock),
    .enable      (average_done_q && (average_done_kind_q == AVERAGE_BASELINE2)),
    .scan_enable (scan_enable),
    .gated_clock (baseline2_clock)
  );

  tsc_clock_gate variance1_gate (
    .clock       (clock),
    .enable      (average_done_q && (average_done_kind_q == AVERAGE_VARIANCE1)),
    .scan_enable (scan_enable),
    .gated_clock (variance1_clock)
  );

  tsc_clock_gate variance2_gate (
    .clock       (clock),
    .enable      (average_done_q && (average_done_kind_q == AVERAGE_VARIANCE2)),
    .scan_enable (scan_enable),
    .gated_clock (variance2_clock)
  );

  always_ff @(posedge baseline1_clock) begin
    baseline1_q <= average_result;
  end

  always_ff @(posedge baseline2_clock) begin
    baseline2_q <= average_result;
  end

  always_ff @(posedge variance1_clock) begin
    variance1_q <= average_result;
  end

  always_ff @(posedge variance2_clock) begin
    variance2_q <= average_result;
  end

  // Note whether each variance rose, from the sign of its step
  logic rising1_q;
  logic rising2_q;

  always_ff @(posedge clock) begin
    if (average_done_q && (average_done_kind_q == AVERAGE_VARIANCE1)) begin
      rising1_q <= (average_step_q > 30'sd0) && (average_addend_q != 16'hffff);
    end
    if (average_done_q && (average_done_kind_q == AVERAGE_VARIANCE2)) begin
      rising2_q <= (average_step_q > 30'sd0) && (average_addend_q != 16'hffff);
    end
  end

  // Judge each frequency disturbed from its updated variance
  // A variance of 1,024 or more and about four times the other's is disturbed while it rises or stays at (thr / 2)^2 or
  // more, both compared on the upper bits. Below that a decaying variance is a steady offset left in a frozen baseline,
  // not noise. The multiplier holds thr^2 from phase 9 until the weight is loaded.
  logic        disturbed1;
  logic        disturbed2;
  logic        large1;
  logic        large2;
  logic        noisy1;
  logic        noisy2;
  logic        hold1;
  logic        hold2;
  logic        hold1_q;
  logic        hold2_q;
  logic [15:0] variance1_next;
  logic [15:0] variance2_next;

  assign large1     = (product_q[31:22] == 10'd0) && (variance1_q[15:10] >= product_q[21:16]);
  assign large2     = (product_q[31:22] == 10'd0) && (variance2_q[15:10] >= product_q[21:16]);
  assign disturbed1 = ({2'b00, variance1_q[15:10]} > variance2[15:8]) && (rising1_q || large1);
  assign disturbed2 = ({2'b00, variance2_q[15:10]} > variance1[15:8]) && (rising2_q || large2);

  // Find the frequencies that were disturbed before this frame, above the 1,024 that a lone dip can reach
  assign noisy1 = (variance1 > 16'd1024) && ({2'b00, variance1[15:10]} > variance2[15:8]);
  assign noisy2 = (variance2 > 16'd1024) && ({2'b00, variance2[15:10]} > variance1[15:8]);

  // Hold a dip's variance in the weight where the other frequency dips too or is disturbed
  assign hold1          = dip1 && (dip2 || disturbed2);
  assign hold2          = dip2 && (dip1 || disturbed1);
  assign variance1_next = hold1 ? variance1 : variance1_q;
  assign variance2_next = hold2 ? variance2 : variance2_q;

  always_ff @(posedge clock) begin
    if (at_divide) begin
      hold1_q <= hold1;
      hold2_q <= hold2;
    end
  end

  // Divide for the weight, one quotient bit a cycle
  logic        divider_clock;
  logic [16:0] divisor_q;
  logic [17:0] remainder_q;
  logic [8:0]  quotient_q;
  logic [16:0] remainder_less;
  logic        quotient_bit;

  assign remainder_less = remainder_q[16:0] - divisor_q;
  assign quotient_bit   = remainder_q >= {1'b0, divisor_q};

  tsc_clock_gate divider_gate (
    .clock       (clock),
    .enable      (in_divide),
    .scan_enable (scan_enable),
    .gated_clock (divider_clock)
  );

  always_ff @(posedge divider_clock) begin
    if (at_divide) begin
      divisor_q   <= {1'b0, variance1_next} + {1'b0, variance2_next};
      remainder_q <= {2'b00, variance2_next};
      quotient_q  <= 9'd0;
    end else begin
      remainder_q <= {quotient_bit ? remainder_less : remainder_q[16:0], 1'b0};
      quotient_q  <= {quotient_q[7:0], quotient_bit};
    end
  end

  // Saturate the weight, 128 when both variances are 0
  always_comb begin
    if (divisor_q == 17'd0) begin
      weight = 8'd128;
    end else if (quotient_q[8]) begin
      weight = 8'd255;
    end else begin
      weight = quotient_q[7:0];
    end
  end

  logic weight_clock;

  tsc_clock_gate weight_gate (
    .clock       (clock),
    .enable      (at_weight),
    .scan_enable (scan_enable),
    .gated_clock (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_q <= weight;
  end

  // Fuse the two frequencies
  logic               fused_clock;
  logic               delta_clock;
  logic signed [26:0] fused_partial_q;
  logic signed [26:0] fused_sum;
  logic signed [18:0] fused;
  logic signed [15:0] delta;
  logic signed [15:0] delta_q;

  tsc_clock_gate fused_gate (
    .clock       (clock),
    .enable      (at_fuse2),
    .scan_enable (scan_enable),
    .gated_clock (fused_clock)
  );

  always_ff @(posedge fused_clock) begin
    fused_partial_q <= $signed(product_q[26:0]) + 27'sd128;
  end

  assign fused_sum = fused_partial_q + $signed(product_q[26:0]);
  assign fused     = 19'(fused_sum >>> 8);

  always_comb begin
    if (fused > 19'sd32767) begin
      delta = 16'sh7fff;
    end else if (fused < -19'sd32768) begin
      delta = -16'sh8000;
    end else begin
      delta = fused[15:0];
    end
  end

  tsc_clock_gate delta_gate (
    .clock       (clock),
    .enable      (at_delta),
    .scan_enable (scan_enable),
    .gated_clock (delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    delta_q <= delta;
  end

  // Flag a touch and form the words to write back
  logic signed [17:0] delta_margin;
  logic               touch;
  logic [15:0]        baseline1_new;
  logic [15:0]        baseline2_new;
  logic [15:0]        variance1_new;
  logic [15:0]        variance2_new;

  assign delta_margin = 18'(delta_q) + threshold_wide;
  assign touch        = delta_margin <= 18'sd0;

  always_comb begin
    if (step_init) begin
      baseline1_new = magnitude1;
      baseline2_new = magnitude2;
      variance1_new = step_var_start;
      variance2_new = step_var_start;
    end else begin
      baseline1_new = (touch || (dip1 && !noisy1)) ? baseline1 : baseline1_q;
      baseline2_new = (touch || (dip2 && !noisy2)) ? baseline2 : baseline2_q;
      variance1_new = variance1_q;
      variance2_new = variance2_q;
      if (!noisy1 && (hold1_q || (dip1 && (variance1 >= 16'd1024)))) begin
        variance1_new = variance1;
      end else if (!noisy1 && dip1 && (variance1_q > 16'd1024)) begin
        variance1_new = 16'd1024;
      end
      if (!noisy2 && (hold2_q || (dip2 && (variance2 >= 16'd1024)))) begin
        variance2_new = variance2;
      end else if (!noisy2 && dip2 && (variance2_q > 16'd1024)) begin
        variance2_new = 16'd1024;
      end
    end
  end

  // Drive the SRAMs, cleared on the first edge in reset
  logic        write_data_clock;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic [8:0]  sram_address_q;
  logic [31:0] sram_write_data1_q;
  logic [31:0] sram_write_data2_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sram_enable_q  <= 1'b0;
      sram_write_q   <= 1'b0;
      sram_address_q <= 9'd0;
    end else begin
      sram_enable_q <= at_read || at_write;
      sram_write_q  <= at_write;
      if (at_read) begin
        sram_address_q <= {step_tx, channel_q};
      end
    end
  end

  tsc_clock_gate write_data_gate (
    .clock       (clock),
    .enable      (at_write || !reset_n),
    .scan_enable (scan_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    if (!reset_n) begin
      sram_write_data1_q <= 32'd0;
      sram_write_data2_q <= 32'd0;
    end else begin
      sram_write_data1_q <= {baseline1_new, variance1_new};
      sram_write_data2_q <= {baseline2_new, variance2_new};
    end
  end

  assign sram_enable      = sram_enable_q;
  assign sram_write       = sram_write_q;
  assign sram_address     = sram_address_q;
  assign sram_write_data1 = sram_write_data1_q;
  assign sram_write_data2 = sram_write_data2_q;

  // Drive the results, cleared on the first edge in reset
  logic        res_valid_q;
  logic [8:0]  res_node_q;
  logic [15:0] res_delta_q;
  logic        res_touch_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      res_valid_q <= 1'b0;
      res_node_q  <= 9'd0;
      res_delta_q <= 16'd0;
      res_touch_q <= 1'b0;
    end else begin
      res_valid_q <= at_write;
      if (at_write) begin
        res_node_q  <= {step_tx, channel_q};
        res_delta_q <= step_init ? 16'd0 : delta_q;
        res_touch_q <= !step_init && touch;
      end
    end
  end

  assign res_valid = res_valid_q;
  assign res_node  = res_node_q;
  assign res_delta = res_delta_q;
  assign res_touch = res_touch_q;

endmodule
