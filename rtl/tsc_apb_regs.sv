// APB register file and clock-domain transfers

module tsc_apb_regs (
  // APB, pclk domain
  input  logic        pclk,
  input  logic        preset_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_frame,

  // clk_core domain
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  output logic        config_taken,
  output logic        config_run,
  output logic        config_init,
  output logic [3:0]  config_step_log2,
  output logic [7:0]  config_delay,
  output logic [31:0] config_freq1,
  output logic [31:0] config_freq2,
  output logic [8:0]  config_amp1,
  output logic [8:0]  config_amp2,
  output logic [3:0]  config_var_shift,
  output logic [3:0]  config_base_shift,
  output logic [15:0] config_threshold,
  output logic [15:0] config_var_start,
  input  logic [15:0] frames_delivered,
  input  logic [15:0] frames_dropped,
  input  logic [11:0] touch_count,
  input  logic [7:0]  init_frames,
  input  logic        running
);

  localparam logic [9:0]  WORD_CTRL   = 10'h000;
  localparam logic [9:0]  WORD_STEP   = 10'h001;
  localparam logic [9:0]  WORD_FREQ1  = 10'h002;
  localparam logic [9:0]  WORD_FREQ2  = 10'h003;
  localparam logic [9:0]  WORD_AMP    = 10'h004;
  localparam logic [9:0]  WORD_FILTER = 10'h005;
  localparam logic [9:0]  WORD_THRESH = 10'h006;
  localparam logic [9:0]  WORD_VSTART = 10'h007;
  localparam logic [9:0]  WORD_STATUS = 10'h008;
  localparam logic [9:0]  WORD_FRAMES = 10'h009;
  localparam logic [9:0]  WORD_TOUCH  = 10'h00A;
  localparam logic [9:0]  WORD_ID     = 10'h00B;
  localparam logic [27:0] ID_BASE     = 28'h5453_434;
  localparam logic [2:0]  STATUS_WAIT = 3'd4;

  // Metal revision in the low bits of ID
  logic [3:0]   metal_revision;

  tsc_metal_rev u_metal_rev (
    .revision (metal_revision)
  );

  // Registers of the pclk domain
  logic         ctrl_run_q;
  logic         ctrl_irq_en_q;
  logic         ctrl_ovr_irq_en_q;
  logic [3:0]   step_log2_q;
  logic [7:0]   delay_q;
  logic [31:0]  freq1_q;
  logic [31:0]  freq2_q;
  logic [8:0]   amp1_q;
  logic [8:0]   amp2_q;
  logic [3:0]   var_shift_q;
  logic [3:0]   base_shift_q;
  logic [15:0]  threshold_q;
  logic [15:0]  var_start_q;
  logic         init_done_q;
  logic         overrun_q;
  logic         irq_q;

  logic [9:0]   word;
  logic         respond;
  logic         known;
  logic         read_only;
  logic         step_invalid;
  logic         error;
  logic         write_ok;
  logic [31:0]  read_value;
  logic [8:0]   write_select;
  logic [7:0]   register_clocks;

  logic         config_req_q;
  logic         config_ack_sync;
  logic         pending_q;
  logic         pending_init_q;
  logic         in_flight;
  logic         transfer_q;
  logic         confirm_q;
  logic         resend;
  logic         complete;
  logic         ctrl_write;
  logic         launch;
  logic         holding_clock;
  logic [135:0] holding_q;

  logic         status_req_q;
  logic         status_ack_sync;
  logic [2:0]   status_wait_q;
  logic         status_raise;
  logic         status_capture;
  logic         status_clock;
  logic         primed_q;
  logic [15:0]  seen_delivered_q;
  logic [15:0]  seen_dropped_q;
  logic [11:0]  seen_touch_q;
  logic [7:0]   seen_init_q;
  logic         seen_running_q;
  logic         events_enabled;
  logic         irq_set;
  logic         init_done_set;
  logic         overrun_set;

  // Registers of the clk_core domain
  logic         config_req_sync;
  logic         config_ack_q;
  logic         config_capture;
  logic         config_clock;
  logic         status_req_sync;
  logic         status_ack_q;
  logic         status_take;
  logic         status_hold_clock;
  logic         after_reset_q;
  logic         config_cleared_q;
  logic [54:0]  status_hold_q;

  // Decode the access
  assign word = paddr[11:2];
  assign respond = preset_n & psel & ~(penable & pready);
  assign known = word <= WORD_ID;
  assign read_only = (word == WORD_FRAMES) | (word == WORD_TOUCH) | (word == WORD_ID);
  assign step_invalid = (word == WORD_STEP) & ((pwdata[3:0] < 4'd6) | (pwdata[3:0] > 4'd11));
  assign error = (paddr[1:0] != 2'b00) | ~known | (pwrite & (read_only | step_invalid));
  assign write_ok = respond & pwrite & ~error;

  for (genvar index = 0; index < 9; index++) begin : g_select
    assign write_select[index] = write_ok & (word == 10'(index));
  end

  assign ctrl_write = write_select[0];

  always_comb begin
    case (word)
      WORD_CTRL:   read_value = {22'd0, ctrl_ovr_irq_en_q, ctrl_irq_en_q, 7'd0, ctrl_run_q};
      WORD_STEP:   read_value = {16'd0, delay_q, 4'd0, step_log2_q};
      WORD_FREQ1:  read_value = freq1_q;
      WORD_FREQ2:  read_value = freq2_q;
      WORD_AMP:    read_value = {7'd0, amp2_q, 7'd0, amp1_q};
      WORD_FILTER: read_value = {24'd0, base_shift_q, var_shift_q};
      WORD_THRESH: read_value = {16'd0, threshold_q};
      WORD_VSTART: read_value = {16'd0, var_start_q};
      WORD_STATUS: read_value = {27'd0, irq_q, overrun_q, init_done_q, seen_running_q, transfer_q | pending_q};
      WORD_FRAMES: read_value = {seen_dropped_q, seen_delivered_q};
      WORD_TOUCH:  read_value = {20'd0, seen_touch_q};
      WORD_ID:     read_value = {ID_BASE, metal_revision};
      default:     read_value = 32'd0;
    endcase
  end

  // Respond at the end of the setup phase, cleared on the edge after reset
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      irq_frame <= 1'b0;
    end else begin
      pready <= respond;
      pslverr <= respond & error;
      prdata <= (respond & ~pwrite & ~error) ? read_value : 32'd0;
      irq_frame <= (irq_q & ctrl_irq_en_q) | (overrun_q & ctrl_ovr_irq_en_q);
    end
  end

  // Gate each configuration register on its own write
  for (genvar index = 0; index < 8; index++) begin : g_register_gate
    tsc_clock_gate u_gate (
      .clock       (pclk),
      .enable      (write_select[index]),
      .scan_enable (scan_enable),
      .gated_clock (register_clocks[index])
    );
  end

  always_ff @(posedge register_clocks[0] or negedge preset_n) begin
    if (!preset_n) begin
      ctrl_run_q <= 1'b0;
      ctrl_irq_en_q <= 1'b0;
      ctrl_ovr_irq_en_q <= 1'b0;
    end else begin
      ctrl_run_q <= pwdata[0];
      ctrl_irq_en_q <= pwdata[8];
      ctrl_ovr_irq_en_q <= pwdata[9];
    end
  end

  always_ff @(posedge register_clocks[1] or negedge preset_n) begin
    if (!preset_n) begin
      step_log2_q <= 4'd6;
      delay_q <= 8'd0;
    end else begin
      step_log2_q <= pwdata[3:0];
      delay_q <= pwdata[15:8];
    end
  end

  always_ff @(posedge register_clocks[2] or negedge preset_n) begin
    if (!preset_n) begin
      freq1_q <= 32'd0;
    end else begin
      freq1_q <= pwdata;
    end
  end

  always_ff @(posedge register_clocks[3] or negedge preset_n) begin
    if (!preset_n) begin
      freq2_q <= 32'd0;
    end else begin
      freq2_q <= pwdata;
    end
  end

  always_ff @(posedge register_clocks[4] or negedge preset_n) begin
    if (!preset_n) begin
      amp1_q <= 9'd0;
      amp2_q <= 9'd0;
    end else begin
      amp1_q <= pwdata[8:0];
      amp2_q <= pwdata[24:16];
    end
  end

  always_ff @(posedge register_clocks[5] or negedge preset_n) begin
    if (!preset_n) begin
      var_shift_q <= 4'd4;
      base_shift_q <= 4'd4;
    end else begin
      var_shift_q <= pwdata[3:0];
      base_shift_q <= pwdata[7:4];
    end
  end

  always_ff @(posedge register_clocks[6] or negedge preset_n) begin
    if (!preset_n) begin
      threshold_q <= 16'h0320;
    end else begin
      threshold_q <= pwdata[15:0];
    end
  end

  always_ff @(posedge register_clocks[7] or negedge preset_n) begin
    if (!preset_n) begin
      var_start_q <= 16'h0010;
    end else begin
      var_start_q <= pwdata[15:0];
    end
  end

  // Sticky status bits, where a set beats a clear in the same cycle
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      init_done_q <= 1'b0;
      overrun_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      init_done_q <= (init_done_q & ~(write_select[8] & pwdata[2])) | init_done_set;
      overrun_q <= (overrun_q & ~(write_select[8] & pwdata[3])) | overrun_set;
      irq_q <= (irq_q & ~(write_select[8] & pwdata[4])) | irq_set;
    end
  end

  // Send the configuration to clk_core, one transfer in flight and one pending
  tsc_sync u_config_ack_sync (
    .clock    (pclk),
    .reset_n  (preset_n),
    .data_in  (config_ack_q),
    .data_out (config_ack_sync)
  );

  assign in_flight = config_req_q | config_ack_sync;
  assign launch = ~transfer_q & ~in_flight & (pending_q | ctrl_write);

  // A clk_core reset can clear the word just after it was taken, so a transfer completes only when a snapshot
  // requested after the handshake reports no such reset. Otherwise the same word is sent again.
  assign resend = status_capture & confirm_q & status_hold_q[54];
  assign complete = status_capture & confirm_q & ~status_hold_q[54];

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      transfer_q <= 1'b0;
      confirm_q <= 1'b0;
    end else if (launch) begin
      transfer_q <= 1'b1;
    end else if (resend | complete) begin
      transfer_q <= ~complete;
      confirm_q <= 1'b0;
    end else if (status_raise & transfer_q & ~in_flight) begin
      confirm_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      config_req_q <= 1'b0;
      pending_q <= 1'b0;
      pending_init_q <= 1'b0;
    end else begin
      if (launch) begin
        config_req_q <= 1'b1;
        pending_q <= 1'b0;
        pending_init_q <= 1'b0;
      end else begin
        if (resend) begin
          config_req_q <= 1'b1;
        end else if (config_req_q & config_ack_sync) begin
          config_req_q <= 1'b0;
        end
        if (ctrl_write) begin
          pending_q <= 1'b1;
          pending_init_q <= pending_init_q | pwdata[1];
        end
      end
    end
  end

  // The holding register keeps its word through a pclk reset, so that a request already seen still finds it.
  tsc_clock_gate u_holding_gate (
    .clock       (pclk),
    .enable      (launch),
    .scan_enable (scan_enable),
    .gated_clock (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    holding_q <= {var_start_q, threshold_q, base_shift_q, var_shift_q, amp2_q, amp1_q, freq2_q, freq1_q,
                  delay_q, step_log2_q, pending_init_q | (ctrl_write & pwdata[1]),
                  ctrl_write ? pwdata[0] : ctrl_run_q};
  end

  // Take the configuration word in clk_core
  tsc_sync u_config_req_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (config_req_q),
    .data_out (config_req_sync)
  );

  assign config_capture = config_req_sync & ~config_ack_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      config_ack_q <= 1'b0;
      config_taken <= 1'b0;
      config_cleared_q <= 1'b1;
    end else begin
      config_ack_q <= config_req_sync;
      config_taken <= config_capture;
      if (config_capture) begin
        config_cleared_q <= 1'b0;
      end
    end
  end

  tsc_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (config_capture),
    .scan_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      {config_var_start, config_threshold, config_base_shift, config_var_shift, config_amp2, config_amp1,
       config_freq2, config_freq1, config_delay, config_step_log2, config_init, config_run}
        <= {16'h0010, 16'h0320, 4'd4, 4'd4, 9'd0, 9'd0, 32'd0, 32'd0, 8'd0, 4'd6, 1'b0, 1'b0};
    end else begin
      {config_var_start, config_threshold, config_base_shift, config_var_shift, config_amp2, config_amp1,
       config_freq2, config_freq1, config_delay, config_step_log2, config_init, config_run} <= holding_q;
    end
  end

  // Request a status snapshot a few cycles after the previous one completes
  tsc_sync u_status_ack_sync (
    .clock    (pclk),
    .reset_n  (preset_n),
    .data_in  (status_ack_q),
    .data_out (status_ack_sync)
  );

  assign status_capture = status_req_q & status_ack_sync;
  assign status_raise = ~status_req_q & ~status_ack_sync & (status_wait_q == STATUS_WAIT - 3'd1);

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      status_req_q <= 1'b0;
      status_wait_q <= 3'd0;
    end else if (status_capture) begin
      status_req_q <= 1'b0;
    end else if (status_raise) begin
      status_wait_q <= 3'd0;
      status_req_q <= 1'b1;
    end else if (~status_req_q & ~status_ack_sync) begin
      status_wait_q <= status_wait_q + 3'd1;
    end
  end

  // Copy the counters in clk_core, marking the first copy after a reset and any reset since the last word taken
  tsc_sync u_status_req_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (status_req_q),
    .data_out (status_req_sync)
  );

  assign status_take = status_req_sync & ~status_ack_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_ack_q <= 1'b0;
      after_reset_q <= 1'b1;
    end else begin
      status_ack_q <= status_req_sync;
      if (status_take) begin
        after_reset_q <= 1'b0;
      end
    end
  end

  tsc_clock_gate u_status_hold_gate (
    .clock       (clock),
    .enable      (status_take),
    .scan_enable (scan_enable),
    .gated_clock (status_hold_clock)
  );

  always_ff @(posedge status_hold_clock) begin
    status_hold_q <= {config_cleared_q, after_reset_q, running, init_frames, touch_count, frames_dropped,
                      frames_delivered};
  end

  // Take the snapshot in pclk and raise events on a count one more than before
  assign events_enabled = status_capture & primed_q & ~status_hold_q[53];
  assign irq_set = events_enabled & (status_hold_q[15:0] == seen_delivered_q + 16'd1);
  assign overrun_set = events_enabled & (status_hold_q[31:16] == seen_dropped_q + 16'd1);
  assign init_done_set = events_enabled & (status_hold_q[51:44] == seen_init_q + 8'd1);

  tsc_clock_gate u_status_gate (
    .clock       (pclk),
    .enable      (status_capture),
    .scan_enable (scan_enable),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock or negedge preset_n) begin
    if (!preset_n) begin
      primed_q <= 1'b0;
      seen_delivered_q <= 16'd0;
      seen_dropped_q <= 16'd0;
      seen_touch_q <= 12'd0;
      seen_init_q <= 8'd0;
      seen_running_q <= 1'b0;
    end else begin
      primed_q <= 1'b1;
      {seen_running_q, seen_init_q, seen_touch_q, seen_dropped_q, seen_delivered_q} <= status_hold_q[52:0];
    end
  end

endmodule
