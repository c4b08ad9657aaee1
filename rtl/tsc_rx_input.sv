// Receive input stage

module tsc_rx_input #(
  parameter int LANES = 2
) (
  input  logic                           clock,
  input  logic                           reset_n,
  // Bits 23:12 carry no sample with one lane
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]                    adc_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                           adc_sync,
  input  logic [31:0]                    ref_data,
  input  logic                           seq_step,
  input  logic                           seq_frame,
  input  logic [4:0]                     seq_tx,
  input  logic                           seq_run,
  input  logic [3:0]                     cfg_step_log2,
  input  logic [3:0]                     cfg_var_shift,
  input  logic [3:0]                     cfg_base_shift,
  input  logic [15:0]                    cfg_threshold,
  input  logic [15:0]                    cfg_var_start,
  input  logic                           cfg_init,
  output logic [LANES*12-1:0]            samples,
  output logic [31:0]                    references,
  output logic [$clog2(16/LANES)-1:0]    next_pair,
  output logic [$clog2(16/LANES)-1:0]    pair,
  output logic [16/LANES-1:0]            pair_select,
  output logic                           window_start,
  output logic                           frame_start,
  output logic [4:0]                     window_tx,
  output logic [3:0]                     frame_step_log2,
  output logic [3:0]                     frame_var_shift,
  output logic [3:0]                     frame_base_shift,
  output logic [15:0]                    frame_threshold,
  output logic [15:0]                    frame_var_start,
  output logic                           frame_init
);

  localparam int PAIRS     = 16 / LANES;
  localparam int PAIR_BITS = $clog2(PAIRS);

  // Register every input
  logic [LANES*12-1:0] adc_data_q;
  logic [31:0]         ref_data_q;
  logic [4:0]          seq_tx_q;
  logic [3:0]          cfg_step_log2_q;
  logic [3:0]          cfg_var_shift_q;
  logic [3:0]          cfg_base_shift_q;
  logic [15:0]         cfg_threshold_q;
  logic [15:0]         cfg_var_start_q;
  logic                cfg_init_q;
  logic                adc_sync_q;
  logic                seq_step_q;
  logic                seq_frame_q;
  logic                seq_run_q;

  always_ff @(posedge clock) begin
    adc_data_q       <= adc_data[LANES*12-1:0];
    ref_data_q       <= ref_data;
    seq_tx_q         <= seq_tx;
    cfg_step_log2_q  <= cfg_step_log2;
    cfg_var_shift_q  <= cfg_var_shift;
    cfg_base_shift_q <= cfg_base_shift;
    cfg_threshold_q  <= cfg_threshold;
    cfg_var_start_q  <= cfg_var_start;
    cfg_init_q       <= cfg_init;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      adc_sync_q  <= 1'b0;
      seq_step_q  <= 1'b0;
      seq_frame_q <= 1'b0;
      seq_run_q   <= 1'b0;
    end else begin
      adc_sync_q  <= adc_sync;
      seq_step_q  <= seq_step;
      seq_frame_q <= seq_frame;
      seq_run_q   <= seq_run;
    end
  end

  // Count channel pairs, restarting at every sync mark
  logic [PAIR_BITS-1:0] pair_q;
  logic [PAIRS-1:0]     pair_select_q;

  assign next_pair = adc_sync_q ? '0 : pair_q + 1'b1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_q        <= '0;
      pair_select_q <= PAIRS'(1);
    end else begin
      pair_q        <= next_pair;
      pair_select_q <= PAIRS'(1) << next_pair;
    end
  end

  // Pass the lanes and the window marks on
  assign samples     = adc_data_q;
  assign references  = ref_data_q;
  assign pair        = pair_q;
  assign pair_select = pair_select_q;

  assign window_start     = seq_step_q && seq_run_q;
  assign frame_start      = seq_step_q && seq_run_q && seq_frame_q;
  assign window_tx        = seq_tx_q;
  assign frame_step_log2  = cfg_step_log2_q;
  assign frame_var_shift  = cfg_var_shift_q;
  assign frame_base_shift = cfg_base_shift_q;
  assign frame_threshold  = cfg_threshold_q;
  assign frame_var_start  = cfg_var_start_q;
  assign frame_init       = cfg_init_q;

endmodule
