// Touch scan processor top level

module tsc_top #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [23:0] adc0_data,
  input  logic [23:0] adc1_data,
  input  logic [23:0] adc2_data,
  input  logic [23:0] adc3_data,
  input  logic        adc0_sync,
  input  logic        adc1_sync,
  input  logic        adc2_sync,
  input  logic        adc3_sync,
  output logic [9:0]  tx_code,
  output logic [4:0]  tx_sel,
  output logic        tx_en,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_frame,
  output logic [31:0] dma_data,
  output logic        dma_valid,
  output logic        dma_last,
  input  logic        dma_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic             core_reset_n;
  logic             apb_reset_n;

  logic             config_taken;
  logic             config_run;
  logic             config_init;
  logic [3:0]       config_step_log2;
  logic [7:0]       config_delay;
  logic [31:0]      config_freq1;
  logic [31:0]      config_freq2;
  logic [8:0]       config_amp1;
  logic [8:0]       config_amp2;
  logic [3:0]       config_var_shift;
  logic [3:0]       config_base_shift;
  logic [15:0]      config_threshold;
  logic [15:0]      config_var_start;

  logic             drive_clear;
  logic             drive_active;
  logic             drive_enable;
  logic [4:0]       drive_row;
  logic             drive_first;
  logic [31:0]      drive_freq1;
  logic [31:0]      drive_freq2;
  logic [8:0]       drive_amp1;
  logic [8:0]       drive_amp2;
  logic [7:0]       drive_cos1;
  logic [7:0]       drive_cos2;
  logic             ref_clear;
  logic             ref_advance;
  logic [31:0]      ref_freq1;
  logic [31:0]      ref_freq2;
  logic [31:0]      ref_data;

  logic             seq_step;
  logic             seq_frame;
  logic [4:0]       seq_tx;
  logic             seq_run;
  logic [3:0]       cfg_step_log2;
  logic [3:0]       cfg_var_shift;
  logic [3:0]       cfg_base_shift;
  logic [15:0]      cfg_threshold;
  logic [15:0]      cfg_var_start;
  logic             cfg_init;
  logic             running;

  logic [3:0][31:0] rx_ref_data;
  logic [3:0]       rx_seq_step;
  logic [3:0]       rx_seq_frame;
  logic [3:0][4:0]  rx_seq_tx;
  logic [3:0]       rx_seq_run;
  logic [3:0][3:0]  rx_cfg_step_log2;
  logic [3:0][3:0]  rx_cfg_var_shift;
  logic [3:0][3:0]  rx_cfg_base_shift;
  logic [3:0][15:0] rx_cfg_threshold;
  logic [3:0][15:0] rx_cfg_var_start;
  logic [3:0]       rx_cfg_init;
  logic [3:0]       rx_res_valid;
  logic [3:0][8:0]  rx_res_node;
  logic [3:0][15:0] rx_res_delta;
  logic [3:0]       rx_res_touch;

  logic [1:0]       bank_full;
  logic             dma_start;
  logic             dma_done;
  logic             dma_bank;
  logic             dma_read;
  logic [9:0]       dma_read_address;
  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][8:0]  sram_address;
  logic [3:0][31:0] sram_write_data;
  logic [3:0][31:0] sram_write_mask;
  logic [3:0][31:0] sram_read_data;
  logic [15:0]      frames_delivered;
  logic [15:0]      frames_dropped;
  logic [11:0]      touch_count;
  logic [7:0]       init_frames;

  // Reset synchronizers
  tsc_reset_sync u_core_reset_sync (
    .clock       (clk_core),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  tsc_reset_sync u_apb_reset_sync (
    .clock       (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // Register file and transfers
  tsc_apb_regs u_apb_regs (
    .pclk              (pclk),
    .preset_n          (apb_reset_n),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq_frame         (irq_frame),
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .config_taken      (config_taken),
    .config_run        (config_run),
    .config_init       (config_init),
    .config_step_log2  (config_step_log2),
    .config_delay      (config_delay),
    .config_freq1      (config_freq1),
    .config_freq2      (config_freq2),
    .config_amp1       (config_amp1),
    .config_amp2       (config_amp2),
    .config_var_shift  (config_var_shift),
    .config_base_shift (config_base_shift),
    .config_threshold  (config_threshold),
    .config_var_start  (config_var_start),
    .frames_delivered  (frames_delivered),
    .frames_dropped    (frames_dropped),
    .touch_count       (touch_count),
    .init_frames       (init_frames),
    .running           (running)
  );

  // Sequencer
  tsc_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .config_taken      (config_taken),
    .config_run        (config_run),
    .config_init       (config_init),
    .config_step_log2  (config_step_log2),
    .config_delay      (config_delay),
    .config_freq1      (config_freq1),
    .config_freq2      (config_freq2),
    .config_amp1       (config_amp1),
    .config_amp2       (config_amp2),
    .config_var_shift  (config_var_shift),
    .config_base_shift (config_base_shift),
    .config_threshold  (config_threshold),
    .config_var_start  (config_var_start),
    .drive_clear       (drive_clear),
    .drive_active      (drive_active),
    .drive_enable      (drive_enable),
    .drive_row         (drive_row),
    .drive_first       (drive_first),
    .drive_freq1       (drive_freq1),
    .drive_freq2       (drive_freq2),
    .drive_amp1        (drive_amp1),
    .drive_amp2        (drive_amp2),
    .ref_clear         (ref_clear),
    .ref_advance       (ref_advance),
    .ref_freq1         (ref_freq1),
    .ref_freq2         (ref_freq2),
    .seq_step          (seq_step),
    .seq_frame         (seq_frame),
    .seq_tx            (seq_tx),
    .seq_run           (seq_run),
    .cfg_step_log2     (cfg_step_log2),
    .cfg_var_shift     (cfg_var_shift),
    .cfg_base_shift    (cfg_base_shift),
    .cfg_threshold     (cfg_threshold),
    .cfg_var_start     (cfg_var_start),
    .cfg_init          (cfg_init),
    .running           (running)
  );

  // Oscillators and drive
  tsc_nco u_nco (
    .clock         (clk_core),
    .reset_n       (core_reset_n),
    .scan_enable   (scan_en),
    .drive_clear   (drive_clear),
    .drive_advance (drive_active),
    .drive_freq1   (drive_freq1),
    .drive_freq2   (drive_freq2),
    .ref_clear     (ref_clear),
    .ref_advance   (ref_advance),
    .ref_freq1     (ref_freq1),
    .ref_freq2     (ref_freq2),
    .drive_cos1    (drive_cos1),
    .drive_cos2    (drive_cos2),
    .ref_data      (ref_data)
  );

  tsc_tx_drive u_tx_drive (
    .clock        (clk_core),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_en),
    .drive_active (drive_active),
    .drive_enable (drive_enable),
    .drive_row    (drive_row),
    .drive_first  (drive_first),
    .frame_amp1   (drive_amp1),
    .frame_amp2   (drive_amp2),
    .drive_cos1   (drive_cos1),
    .drive_cos2   (drive_cos2),
    .tx_code      (tx_code),
    .tx_sel       (tx_sel),
    .tx_en        (tx_en)
  );

  // Broadcast to the partitions
  tsc_ref_bcast u_ref_bcast (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .ref_data          (ref_data),
    .seq_step          (seq_step),
    .seq_frame         (seq_frame),
    .seq_tx            (seq_tx),
    .seq_run           (seq_run),
    .cfg_step_log2     (cfg_step_log2),
    .cfg_var_shift     (cfg_var_shift),
    .cfg_base_shift    (cfg_base_shift),
    .cfg_threshold     (cfg_threshold),
    .cfg_var_start     (cfg_var_start),
    .cfg_init          (cfg_init),
    .rx_ref_data       (rx_ref_data),
    .rx_seq_step       (rx_seq_step),
    .rx_seq_frame      (rx_seq_frame),
    .rx_seq_tx         (rx_seq_tx),
    .rx_seq_run        (rx_seq_run),
    .rx_cfg_step_log2  (rx_cfg_step_log2),
    .rx_cfg_var_shift  (rx_cfg_var_shift),
    .rx_cfg_base_shift (rx_cfg_base_shift),
    .rx_cfg_threshold  (rx_cfg_threshold),
    .rx_cfg_var_start  (rx_cfg_var_start),
    .rx_cfg_init       (rx_cfg_init)
  );

  // Receive partitions, each on the ADC bus below it
  tsc_rx u_rx0 (
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_n),
    .adc_data       (adc0_data),
    .adc_sync       (adc0_sync),
    .ref_data       (rx_ref_data[0]),
    .seq_step       (rx_seq_step[0]),
    .seq_frame      (rx_seq_frame[0]),
    .seq_tx         (rx_seq_tx[0]),
    .seq_run        (rx_seq_run[0]),
    .cfg_step_log2  (rx_cfg_step_log2[0]),
    .cfg_var_shift  (rx_cfg_var_shift[0]),
    .cfg_base_shift (rx_cfg_base_shift[0]),
    .cfg_threshold  (rx_cfg_threshold[0]),
    .cfg_var_start  (rx_cfg_var_start[0]),
    .cfg_init       (rx_cfg_init[0]),
    .res_valid      (rx_res_valid[0]),
    .res_node       (rx_res_node[0]),
    .res_delta      (rx_res_delta[0]),
    .res_touch      (rx_res_touch[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  tsc_rx u_rx1 (
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_n),
    .adc_data       (adc1_data),
    .adc_sync       (adc1_sync),
    .ref_data       (rx_ref_data[1]),
    .seq_step       (rx_seq_step[1]),
    .seq_frame      (rx_seq_frame[1]),
    .seq_tx         (rx_seq_tx[1]),
    .seq_run        (rx_seq_run[1]),
    .cfg_step_log2  (rx_cfg_step_log2[1]),
    .cfg_var_shift  (rx_cfg_var_shift[1]),
    .cfg_base_shift (rx_cfg_base_shift[1]),
    .cfg_threshold  (rx_cfg_threshold[1]),
    .cfg_var_start  (rx_cfg_var_start[1]),
    .cfg_init       (rx_cfg_init[1]),
    .res_valid      (rx_res_valid[1]),
    .res_node       (rx_res_node[1]),
    .res_delta      (rx_res_delta[1]),
    .res_touch      (rx_res_touch[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  tsc_rx u_rx2 (
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_n),
    .adc_data       (adc2_data),
    .adc_sync       (adc2_sync),
    .ref_data       (rx_ref_data[2]),
    .seq_step       (rx_seq_step[2]),
    .seq_frame      (rx_seq_frame[2]),
    .seq_tx         (rx_seq_tx[2]),
    .seq_run        (rx_seq_run[2]),
    .cfg_step_log2  (rx_cfg_step_log2[2]),
    .cfg_var_shift  (rx_cfg_var_shift[2]),
    .cfg_base_shift (rx_cfg_base_shift[2]),
    .cfg_threshold  (rx_cfg_threshold[2]),
    .cfg_var_start  (rx_cfg_var_start[2]),
    .cfg_init       (rx_cfg_init[2]),
    .res_valid      (rx_res_valid[2]),
    .res_node       (rx_res_node[2]),
    .res_delta      (rx_res_delta[2]),
    .res_touch      (rx_res_touch[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  tsc_rx u_rx3 (
    .clk_core       (clk_core),
    .core_rst_n     (core_reset_n),
    .adc_data       (adc3_data),
    .adc_sync       (adc3_sync),
    .ref_data       (rx_ref_data[3]),
    .seq_step       (rx_seq_step[3]),
    .seq_frame      (rx_seq_frame[3]),
    .seq_tx         (rx_seq_tx[3]),
    .seq_run        (rx_seq_run[3]),
    .cfg_step_log2  (rx_cfg_step_log2[3]),
    .cfg_var_shift  (rx_cfg_var_shift[3]),
    .cfg_base_shift (rx_cfg_base_shift[3]),
    .cfg_threshold  (rx_cfg_threshold[3]),
    .cfg_var_start  (rx_cfg_var_start[3]),
    .cfg_init       (rx_cfg_init[3]),
    .res_valid      (rx_res_valid[3]),
    .res_node       (rx_res_node[3]),
    .res_delta      (rx_res_delta[3]),
    .res_touch      (rx_res_touch[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  // Frame assembly, frame SRAMs and DMA
  tsc_frame_asm u_frame_asm (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .res_valid        (rx_res_valid),
    .res_node         (rx_res_node),
    .res_delta        (rx_res_delta),
    .res_touch        (rx_res_touch),
    .frame_init       (cfg_init),
    .dma_start        (dma_start),
    .dma_done         (dma_done),
    .dma_bank         (dma_bank),
    .dma_read         (dma_read),
    .dma_read_address (dma_read_address),
    .bank_full        (bank_full),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .sram_write_mask  (sram_write_mask),
    .frames_delivered (frames_delivered),
    .frames_dropped   (frames_dropped),
    .touch_count      (touch_count),
    .init_frames      (init_frames)
  );

  for (genvar sram = 0; sram < 4; sram++) begin : g_frame_sram
    tsc_sram_512x32 u_sram (
      .clk        (clk_core),
      .enable     (sram_enable[sram]),
      .write      (sram_write[sram]),
      .address    (sram_address[sram]),
      .write_data (sram_write_data[sram]),
      .write_mask (sram_write_mask[sram]),
      .read_data  (sram_read_data[sram])
    );
  end

  tsc_dma u_dma (
    .clock            (clk_core),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .bank_full        (bank_full),
    .dma_start        (dma_start),
    .dma_done         (dma_done),
    .dma_bank         (dma_bank),
    .dma_read         (dma_read),
    .dma_read_address (dma_read_address),
    .sram_read_data   (sram_read_data),
    .dma_data         (dma_data),
    .dma_valid        (dma_valid),
    .dma_last         (dma_last),
    .dma_ready        (dma_ready)
  );

  // The flow stitches the top's own chains 8 and 9 after synthesis
  assign scan_out[9:8] = 2'b00;

endmodule
