// Scan sequencer

module tsc_sequencer #(
  parameter int LANES = 2
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Last configuration word taken from pclk
  input  logic        config_taken,
  input  logic        config_run,
  input  logic        config_init,
  input  logic [3:0]  config_step_log2,
  input  logic [7:0]  config_delay,
  input  logic [31:0] config_freq1,
  input  logic [31:0] config_freq2,
  input  logic [8:0]  config_amp1,
  input  logic [8:0]  config_amp2,
  input  logic [3:0]  config_var_shift,
  input  logic [3:0]  config_base_shift,
  input  logic [15:0] config_threshold,
  input  logic [15:0] config_var_start,

  // Drive timeline, three cycles ahead of the TX pins
  output logic        drive_clear,
  output logic        drive_active,
  output logic        drive_enable,
  output logic [4:0]  drive_row,
  output logic        drive_first,
  output logic [31:0] drive_freq1,
  output logic [31:0] drive_freq2,
  output logic [8:0]  drive_amp1,
  output logic [8:0]  drive_amp2,

  // Window timeline, three cycles ahead of the partition pins
  output logic        ref_clear,
  output logic        ref_advance,
  output logic [31:0] ref_freq1,
  output logic [31:0] ref_freq2,

  // Sequencer and configuration outputs, two cycles ahead of the partition pins
  output logic        seq_step,
  output logic        seq_frame,
  output logic [4:0]  seq_tx,
  output logic        seq_run,
  output logic [3:0]  cfg_step_log2,
  output logic [3:0]  cfg_var_shift,
  output logic [3:0]  cfg_base_shift,
  output logic [15:0] cfg_threshold,
  output logic [15:0] cfg_var_start,
  output logic        cfg_init,

  output logic        running
);

  localparam int STEP_BITS = (LANES == 1) ? 15 : 14;

  logic        scan_on_q;
  logic        init_pending_q;
  logic        init_request;
  logic        frame_differs;
  logic        at_tail;
  logic        decide_continue;
  logic        decide_start;
  logic        decide;
  logic        stop;
  logic [8:0]  tail_delay;
  logic [7:0]  start_wait;
  logic [7:0]  tail_count_q;

  logic        frame_clock;
  logic [3:0]  frame_step_log2_q;
  logic [7:0]  frame_delay_q;
  logic [31:0] frame_freq1_q;
  logic [31:0] frame_freq2_q;
  logic [8:0]  frame_amp1_q;
  logic [8:0]  frame_amp2_q;
  logic [3:0]  frame_var_shift_q;
  logic [3:0]  frame_base_shift_q;
  logic [15:0] frame_threshold_q;
  logic [15:0] frame_var_start_q;
  logic        frame_init_q;

  logic        drive_pending_q;
  logic        drive_go;
  logic        drive_active_q;
  logic        drive_hold_q;
  logic        drive_first_q;
  logic [4:0]  drive_row_q;
  logic [STEP_BITS-1:0] drive_left_q;
  logic [3:0]  drive_step_log2_q;
  logic [STEP_BITS-1:0] drive_reload;

  logic        window_pending_q;
  logic        window_bridge_q;
  logic [7:0]  window_wait_q;
  logic        window_go;
  logic        window_clock;
  logic        window_active_q;
  logic        window_first_q;
  logic [4:0]  window_row_q;
  logic [STEP_BITS-1:0] window_left_q;
  logic [3:0]  window_step_log2_q;
  logic [31:0] window_freq1_q;
  logic [31:0] window_freq2_q;
  logic [STEP_BITS-1:0] window_reload;
  logic        window_frame_start;
  logic        output_clock;

  // Step length minus one, 16 N / LANES - 1 cycles
  function automatic logic [STEP_BITS-1:0] step_last(input logic [3:0] step_log2);
    logic [STEP_BITS:0] length;
    case (step_log2)
      4'd7:    length = (STEP_BITS + 1)'(2048 / LANES);
      4'd8:    length = (STEP_BITS + 1)'(4096 / LANES);
      4'd9:    length = (STEP_BITS + 1)'(8192 / LANES);
      4'd10:   length = (STEP_BITS + 1)'(16384 / LANES);
      4'd11:   length = (STEP_BITS + 1)'(32768 / LANES);
      default: length = (STEP_BITS + 1)'(1024 / LANES);
    endcase
    return STEP_BITS'(length - 1'b1);
  endfunction

  // Frame decisions
  assign at_tail = drive_active_q & (drive_row_q == 5'd31) & (drive_left_q == STEP_BITS'(1));
  assign decide_continue = scan_on_q & at_tail & config_run;
  assign stop = scan_on_q & at_tail & ~config_run;
  assign decide_start = ~scan_on_q & config_run;
  assign decide = decide_continue | decide_start;

  // Start the new first window no earlier than the cycle after the previous last window
  assign tail_delay = {1'b0, frame_delay_q} - {1'b0, tail_count_q};
  assign start_wait = (~tail_delay[8] & (tail_delay[7:0] > config_delay)) ? tail_delay[7:0] : config_delay;

  // Initialise the baselines on a request, a new scan or a changed tone or step
  assign init_request = init_pending_q | (config_taken & config_init);
  assign frame_differs = (config_step_log2 != frame_step_log2_q)
                       | (config_freq1 != frame_freq1_q)
                       | (config_freq2 != frame_freq2_q)
                       | (config_amp1 != frame_amp1_q)
                       | (config_amp2 != frame_amp2_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      scan_on_q <= 1'b0;
      init_pending_q <= 1'b0;
      tail_count_q <= 8'd255;
    end else begin
      if (decide) begin
        scan_on_q <= 1'b1;
      end else if (stop) begin
        scan_on_q <= 1'b0;
      end
      init_pending_q <= init_request & ~decide;
      if (drive_active_q & (drive_row_q == 5'd31) & (drive_left_q == STEP_BITS'(2))) begin
        tail_count_q <= 8'd0;
      end else if (tail_count_q != 8'd255) begin
        tail_count_q <= tail_count_q + 8'd1;
      end
    end
  end

  // Hold the frame's configuration from its decision on
  tsc_clock_gate u_frame_gate (
    .clock       (clock),
    .enable      (decide),
    .scan_enable (scan_enable),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_step_log2_q <= 4'd6;
      frame_delay_q <= 8'd0;
      frame_freq1_q <= 32'd0;
      frame_freq2_q <= 32'd0;
      frame_amp1_q <= 9'd0;
      frame_amp2_q <= 9'd0;
      frame_var_shift_q <= 4'd4;
      frame_base_shift_q <= 4'd4;
      frame_threshold_q <= 16'h0320;
      frame_var_start_q <= 16'h0010;
      frame_init_q <= 1'b0;
    end else begin
      frame_step_log2_q <= config_step_log2;
      frame_delay_q <= config_delay;
      frame_freq1_q <= config_freq1;
      frame_freq2_q <= config_freq2;
      frame_amp1_q <= config_amp1;
      frame_amp2_q <= config_amp2;
      frame_var_shift_q <= config_var_shift;
      frame_base_shift_q <= config_base_shift;
      frame_threshold_q <= config_threshold;
      frame_var_start_q <= config_var_start;
      frame_init_q <= init_request | decide_start | frame_differs;
    end
  end

  // Count down to the window start, with the drive start D cycles before it
  assign drive_go = drive_pending_q & (window_wait_q == frame_delay_q);
  assign window_go = window_pending_q & (window_wait_q == 8'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drive_pending_q <= 1'b0;
      window_pending_q <= 1'b0;
      window_bridge_q <= 1'b0;
      window_wait_q <= 8'd0;
    end else begin
      if (decide) begin
        drive_pending_q <= 1'b1;
      end else if (drive_go) begin
        drive_pending_q <= 1'b0;
      end
      if (decide) begin
        window_pending_q <= 1'b1;
        window_bridge_q <= decide_continue;
        window_wait_q <= start_wait;
      end else if (window_go) begin
        window_pending_q <= 1'b0;
        window_bridge_q <= 1'b0;
      end else if (window_pending_q) begin
        window_wait_q <= window_wait_q - 8'd1;
      end
    end
  end

  // Drive timeline of 32 rows
  assign drive_reload = step_last(drive_step_log2_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drive_active_q <= 1'b0;
      drive_hold_q <= 1'b0;
      drive_first_q <= 1'b0;
      drive_row_q <= 5'd0;
      drive_left_q <= '0;
      drive_step_log2_q <= 4'd6;
    end else if (drive_go) begin
      drive_active_q <= 1'b1;
      drive_hold_q <= 1'b0;
      drive_first_q <= 1'b1;
      drive_row_q <= 5'd0;
      drive_left_q <= step_last(frame_step_log2_q);
      drive_step_log2_q <= frame_step_log2_q;
    end else if (drive_active_q) begin
      drive_first_q <= 1'b0;
      if (drive_left_q != '0) begin
        drive_left_q <= drive_left_q - 1'b1;
      end else if (drive_row_q != 5'd31) begin
        drive_row_q <= drive_row_q + 5'd1;
        drive_left_q <= drive_reload;
      end else begin
        // Keep row 31 with the drive off while the next frame waits for its window
        drive_active_q <= 1'b0;
        drive_hold_q <= scan_on_q;
      end
    end
  end

  assign drive_clear = drive_go;
  assign drive_active = drive_active_q;
  assign drive_enable = drive_active_q | drive_hold_q;
  assign drive_row = drive_row_q;
  assign drive_first = drive_first_q;
  assign drive_freq1 = frame_freq1_q;
  assign drive_freq2 = frame_freq2_q;
  assign drive_amp1 = frame_amp1_q;
  assign drive_amp2 = frame_amp2_q;

  // Window timeline of 32 rows
  tsc_clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_go),
    .scan_enable (scan_enable),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock or negedge reset_n) begin
    if (!reset_n) begin
      window_step_log2_q <= 4'd6;
      window_freq1_q <= 32'd0;
      window_freq2_q <= 32'd0;
    end else begin
      window_step_log2_q <= frame_step_log2_q;
      window_freq1_q <= frame_freq1_q;
      window_freq2_q <= frame_freq2_q;
    end
  end

  assign window_reload = step_last(window_step_log2_q);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_active_q <= 1'b0;
      window_first_q <= 1'b0;
      window_row_q <= 5'd0;
      window_left_q <= '0;
    end else if (window_go) begin
      window_active_q <= 1'b1;
      window_first_q <= 1'b1;
      window_row_q <= 5'd0;
      window_left_q <= step_last(frame_step_log2_q);
    end else if (window_active_q) begin
      if (window_left_q != '0) begin
        window_first_q <= 1'b0;
        window_left_q <= window_left_q - 1'b1;
      end else if (window_row_q != 5'd31) begin
        window_first_q <= 1'b1;
        window_row_q <= window_row_q + 5'd1;
        window_left_q <= window_reload;
      end else begin
        window_first_q <= 1'b0;
        window_active_q <= 1'b0;
      end
    end
  end

  assign ref_clear = window_go;
  assign ref_advance = window_active_q;
  assign ref_freq1 = window_freq1_q;
  assign ref_freq2 = window_freq2_q;

  // Register the step marks for the broadcast
  assign window_frame_start = window_active_q & window_first_q & (window_row_q == 5'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seq_step <= 1'b0;
      seq_frame <= 1'b0;
      seq_tx <= 5'd0;
      seq_run <= 1'b0;
    end else begin
      seq_step <= window_active_q & window_first_q;
      seq_frame <= window_frame_start;
      seq_tx <= window_row_q;
      // Hold seq_run across the gap that a raised D leaves between two windows of a scan
      seq_run <= window_active_q | window_bridge_q;
    end
  end

  // Change the partition configuration only with the frame mark
  tsc_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (window_frame_start),
    .scan_enable (scan_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_step_log2 <= 4'd6;
      cfg_var_shift <= 4'd4;
      cfg_base_shift <= 4'd4;
      cfg_threshold <= 16'h0320;
      cfg_var_start <= 16'h0010;
      cfg_init <= 1'b0;
    end else begin
      cfg_step_log2 <= frame_step_log2_q;
      cfg_var_shift <= frame_var_shift_q;
      cfg_base_shift <= frame_base_shift_q;
      cfg_threshold <= frame_threshold_q;
      cfg_var_start <= frame_var_start_q;
      cfg_init <= frame_init_q;
    end
  end

  assign running = scan_on_q | drive_active_q | window_active_q;

endmodule
