// Reference and sequencer broadcast

module tsc_ref_bcast (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic [31:0]      ref_data,
  input  logic             seq_step,
  input  logic             seq_frame,
  input  logic [4:0]       seq_tx,
  input  logic             seq_run,
  input  logic [3:0]       cfg_step_log2,
  input  logic [3:0]       cfg_var_shift,
  input  logic [3:0]       cfg_base_shift,
  input  logic [15:0]      cfg_threshold,
  input  logic [15:0]      cfg_var_start,
  input  logic             cfg_init,
  output logic [3:0][31:0] rx_ref_data,
  output logic [3:0]       rx_seq_step,
  output logic [3:0]       rx_seq_frame,
  output logic [3:0][4:0]  rx_seq_tx,
  output logic [3:0]       rx_seq_run,
  output logic [3:0][3:0]  rx_cfg_step_log2,
  output logic [3:0][3:0]  rx_cfg_var_shift,
  output logic [3:0][3:0]  rx_cfg_base_shift,
  output logic [3:0][15:0] rx_cfg_threshold,
  output logic [3:0][15:0] rx_cfg_var_start,
  output logic [3:0]       rx_cfg_init
);

  logic [31:0] centre_ref_data_q;
  logic        centre_seq_step_q;
  logic        centre_seq_frame_q;
  logic [4:0]  centre_seq_tx_q;
  logic        centre_seq_run_q;
  logic        centre_cfg_clock;
  logic [3:0]  centre_cfg_step_log2_q;
  logic [3:0]  centre_cfg_var_shift_q;
  logic [3:0]  centre_cfg_base_shift_q;
  logic [15:0] centre_cfg_threshold_q;
  logic [15:0] centre_cfg_var_start_q;
  logic        centre_cfg_init_q;

  // First stage at the centre
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      centre_ref_data_q <= 32'd0;
      centre_seq_step_q <= 1'b0;
      centre_seq_frame_q <= 1'b0;
      centre_seq_tx_q <= 5'd0;
      centre_seq_run_q <= 1'b0;
    end else begin
      centre_ref_data_q <= ref_data;
      centre_seq_step_q <= seq_step;
      centre_seq_frame_q <= seq_frame;
      centre_seq_tx_q <= seq_tx;
      centre_seq_run_q <= seq_run;
    end
  end

  // Move the configuration only with the frame mark of its own stage
  tsc_clock_gate u_centre_cfg_gate (
    .clock       (clock),
    .enable      (seq_frame),
    .scan_enable (scan_enable),
    .gated_clock (centre_cfg_clock)
  );

  always_ff @(posedge centre_cfg_clock or negedge reset_n) begin
    if (!reset_n) begin
      centre_cfg_step_log2_q <= 4'd6;
      centre_cfg_var_shift_q <= 4'd4;
      centre_cfg_base_shift_q <= 4'd4;
      centre_cfg_threshold_q <= 16'h0320;
      centre_cfg_var_start_q <= 16'h0010;
      centre_cfg_init_q <= 1'b0;
    end else begin
      centre_cfg_step_log2_q <= cfg_step_log2;
      centre_cfg_var_shift_q <= cfg_var_shift;
      centre_cfg_base_shift_q <= cfg_base_shift;
      centre_cfg_threshold_q <= cfg_threshold;
      centre_cfg_var_start_q <= cfg_var_start;
      centre_cfg_init_q <= cfg_init;
    end
  end

  // Second stage, one copy by each partition's north edge
  // Every copy has its own clock gates, so the copies also stay apart where a synthesis pass ignores keep.
  for (genvar partition = 0; partition < 4; partition++) begin : g_edge
    logic edge_clock;
    logic edge_cfg_clock;
    (* keep *) logic [31:0] ref_data_q;
    (* keep *) logic        seq_step_q;
    (* keep *) logic        seq_frame_q;
    (* keep *) logic [4:0]  seq_tx_q;
    (* keep *) logic        seq_run_q;
    (* keep *) logic [3:0]  cfg_step_log2_q;
    (* keep *) logic [3:0]  cfg_var_shift_q;
    (* keep *) logic [3:0]  cfg_base_shift_q;
    (* keep *) logic [15:0] cfg_threshold_q;
    (* keep *) logic [15:0] cfg_var_start_q;
    (* keep *) logic        cfg_init_q;

    tsc_clock_gate u_gate (
      .clock       (clock),
      .enable      (centre_seq_run_q | seq_run_q),
      .scan_enable (scan_enable),
      .gated_clock (edge_clock)
    );

    tsc_clock_gate u_cfg_gate (
      .clock       (clock),
      .enable      (centre_seq_frame_q),
      .scan_enable (scan_enable),
      .gated_clock (edge_cfg_clock)
    );

    always_ff @(posedge edge_clock or negedge reset_n) begin
      if (!reset_n) begin
        ref_data_q <= 32'd0;
        seq_step_q <= 1'b0;
        seq_frame_q <= 1'b0;
        seq_tx_q <= 5'd0;
        seq_run_q <= 1'b0;
      end else begin
        ref_data_q <= centre_ref_data_q;
        seq_step_q <= centre_seq_step_q;
        seq_frame_q <= centre_seq_frame_q;
        seq_tx_q <= centre_seq_tx_q;
        seq_run_q <= centre_seq_run_q;
      end
    end

    always_ff @(posedge edge_cfg_clock or negedge reset_n) begin
      if (!reset_n) begin
        cfg_step_log2_q <= 4'd6;
        cfg_var_shift_q <= 4'd4;
        cfg_base_shift_q <= 4'd4;
        cfg_threshold_q <= 16'h0320;
        cfg_var_start_q <= 16'h0010;
        cfg_init_q <= 1'b0;
      end else begin
        cfg_step_log2_q <= centre_cfg_step_log2_q;
        cfg_var_shift_q <= centre_cfg_var_shift_q;
        cfg_base_shift_q <= centre_cfg_base_shift_q;
        cfg_threshold_q <= centre_cfg_threshold_q;
        cfg_var_start_q <= centre_cfg_var_start_q;
        cfg_init_q <= centre_cfg_init_q;
      end
    end

    assign rx_ref_data[partition] = ref_data_q;
    assign rx_seq_step[partition] = seq_step_q;
    assign rx_seq_frame[partition] = seq_frame_q;
    assign rx_seq_tx[partition] = seq_tx_q;
    assign rx_seq_run[partition] = seq_run_q;
    assign rx_cfg_step_log2[partition] = cfg_step_log2_q;
    assign rx_cfg_var_shift[partition] = cfg_var_shift_q;
    assign rx_cfg_base_shift[partition] = cfg_base_shift_q;
    assign rx_cfg_threshold[partition] = cfg_threshold_q;
    assign rx_cfg_var_start[partition] = cfg_var_start_q;
    assign rx_cfg_init[partition] = cfg_init_q;
  end

endmodule
