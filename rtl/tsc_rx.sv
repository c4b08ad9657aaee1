// Receive partition

module tsc_rx #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic [23:0] adc_data,
  input  logic        adc_sync,
  input  logic [31:0] ref_data,
  input  logic        seq_step,
  input  logic        seq_frame,
  input  logic [4:0]  seq_tx,
  input  logic        seq_run,
  input  logic [3:0]  cfg_step_log2,
  input  logic [3:0]  cfg_var_shift,
  input  logic [3:0]  cfg_base_shift,
  input  logic [15:0] cfg_threshold,
  input  logic [15:0] cfg_var_start,
  input  logic        cfg_init,
  output logic        res_valid,
  output logic [8:0]  res_node,
  output logic [15:0] res_delta,
  output logic        res_touch,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  localparam int PAIR_BITS = $clog2(16 / LANES);

  // Synchronize the reset release
  // The SRAM and output drivers take this reset synchronously, so that they change only at clock edges.
  // verilator lint_off SYNCASYNCNET
  logic reset_n;
  // verilator lint_on SYNCASYNCNET

  tsc_reset_sync u_reset_sync (
    .clock       (clk_core),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // Register the inputs
  logic [LANES*12-1:0]  samples;
  logic [31:0]          references;
  logic [PAIR_BITS-1:0] next_pair;
  logic [PAIR_BITS-1:0] pair;
  logic [16/LANES-1:0]  pair_select;
  logic                 window_start;
  logic                 frame_start;
  logic [4:0]           window_tx;
  logic [3:0]           frame_step_log2;
  logic [3:0]           frame_var_shift;
  logic [3:0]           frame_base_shift;
  logic [15:0]          frame_threshold;
  logic [15:0]          frame_var_start;
  logic                 frame_init;

  tsc_rx_input #(
    .LANES (LANES)
  ) u_input (
    .clock            (clk_core),
    .reset_n          (reset_n),
    .adc_data         (adc_data),
    .adc_sync         (adc_sync),
    .ref_data         (ref_data),
    .seq_step         (seq_step),
    .seq_frame        (seq_frame),
    .seq_tx           (seq_tx),
    .seq_run          (seq_run),
    .cfg_step_log2    (cfg_step_log2),
    .cfg_var_shift    (cfg_var_shift),
    .cfg_base_shift   (cfg_base_shift),
    .cfg_threshold    (cfg_threshold),
    .cfg_var_start    (cfg_var_start),
    .cfg_init         (cfg_init),
    .samples          (samples),
    .references       (references),
    .next_pair        (next_pair),
    .pair             (pair),
    .pair_select      (pair_select),
    .window_start     (window_start),
    .frame_start      (frame_start),
    .window_tx        (window_tx),
    .frame_step_log2  (frame_step_log2),
    .frame_var_shift  (frame_var_shift),
    .frame_base_shift (frame_base_shift),
    .frame_threshold  (frame_threshold),
    .frame_var_start  (frame_var_start),
    .frame_init       (frame_init)
  );

  // Mix with the references
  logic                 mixer_enable;
  logic [LANES*80-1:0]  products;

  tsc_rx_mixer #(
    .LANES (LANES)
  ) u_mixer (
    .clock       (clk_core),
    .scan_enable (scan_en),
    .enable      (mixer_enable),
    .samples     (samples),
    .references  (references),
    .products    (products)
  );

  // Integrate over the window
  logic                 hand_valid;
  logic                 hand_end;
  logic [PAIR_BITS-1:0] hand_pair;
  logic [2:0]           hand_step_code;
  logic [LANES*96-1:0]  hand_sums;
  logic [4:0]           step_tx;
  logic [3:0]           step_var_shift;
  logic [3:0]           step_base_shift;
  logic [15:0]          step_threshold;
  logic [15:0]          step_var_start;
  logic                 step_init;

  tsc_rx_integrator #(
    .LANES (LANES)
  ) u_integrator (
    .clock            (clk_core),
    .reset_n          (reset_n),
    .scan_enable      (scan_en),
    .window_start     (window_start),
    .frame_start      (frame_start),
    .window_tx        (window_tx),
    .frame_step_log2  (frame_step_log2),
    .frame_var_shift  (frame_var_shift),
    .frame_base_shift (frame_base_shift),
    .frame_threshold  (frame_threshold),
    .frame_var_start  (frame_var_start),
    .frame_init       (frame_init),
    .next_pair        (next_pair),
    .pair             (pair),
    .pair_select      (pair_select),
    .products         (products),
    .mixer_enable     (mixer_enable),
    .hand_valid       (hand_valid),
    .hand_end         (hand_end),
    .hand_pair        (hand_pair),
    .hand_step_code   (hand_step_code),
    .hand_sums        (hand_sums),
    .step_tx          (step_tx),
    .step_var_shift   (step_var_shift),
    .step_base_shift  (step_base_shift),
    .step_threshold   (step_threshold),
    .step_var_start   (step_var_start),
    .step_init        (step_init)
  );

  // Form and buffer the magnitudes
  logic        step_ready;
  logic [3:0]  read_channel;
  logic [15:0] magnitude1;
  logic [15:0] magnitude2;

  tsc_rx_magnitude #(
    .LANES (LANES)
  ) u_magnitude (
    .clock          (clk_core),
    .reset_n        (reset_n),
    .scan_enable    (scan_en),
    .hand_valid     (hand_valid),
    .hand_end       (hand_end),
    .hand_pair      (hand_pair),
    .hand_step_code (hand_step_code),
    .hand_sums      (hand_sums),
    .step_ready     (step_ready),
    .read_channel   (read_channel),
    .magnitude1     (magnitude1),
    .magnitude2     (magnitude2)
  );

  // Update the nodes
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data1;
  logic [31:0] sram_write_data2;
  logic [31:0] sram_read_data1;
  logic [31:0] sram_read_data2;

  tsc_rx_node_update u_node_update (
    .clock            (clk_core),
    .reset_n          (reset_n),
    .scan_enable      (scan_en),
    .step_ready       (step_ready),
    .step_tx          (step_tx),
    .step_var_shift   (step_var_shift),
    .step_base_shift  (step_base_shift),
    .step_threshold   (step_threshold),
    .step_var_start   (step_var_start),
    .step_init        (step_init),
    .read_channel     (read_channel),
    .magnitude1       (magnitude1),
    .magnitude2       (magnitude2),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data1 (sram_write_data1),
    .sram_write_data2 (sram_write_data2),
    .sram_read_data1  (sram_read_data1),
    .sram_read_data2  (sram_read_data2),
    .res_valid        (res_valid),
    .res_node         (res_node),
    .res_delta        (res_delta),
    .res_touch        (res_touch)
  );

  // Keep the node state, one SRAM per frequency
  tsc_sram_512x32 u_node_sram1 (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data1),
    .write_mask (32'hffff_ffff),
    .read_data  (sram_read_data1)
  );

  tsc_sram_512x32 u_node_sram2 (
    .clk        (clk_core),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data2),
    .write_mask (32'hffff_ffff),
    .read_data  (sram_read_data2)
  );

  // Tie the chain outputs, the flow stitches the chains
  assign scan_out = 2'b00;

endmodule
