// Unknown-state check after reset

`timescale 1ns / 1ps

module tsc_xsim_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real APB_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam logic [31:0] ID_VALUE = 32'h5453_4340;

  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [23:0] adc_data [4];
  logic [3:0]  adc_sync = 4'b0000;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic        dma_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [9:0]  scan_in = '0;

  logic [9:0]  tx_code;
  logic [4:0]  tx_sel;
  logic        tx_en;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq_frame;
  logic [31:0] dma_data;
  logic        dma_valid;
  logic        dma_last;
  logic [9:0]  scan_out;

  tsc_top dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .adc0_data  (adc_data[0]),
    .adc1_data  (adc_data[1]),
    .adc2_data  (adc_data[2]),
    .adc3_data  (adc_data[3]),
    .adc0_sync  (adc_sync[0]),
    .adc1_sync  (adc_sync[1]),
    .adc2_sync  (adc_sync[2]),
    .adc3_sync  (adc_sync[3]),
    .tx_code    (tx_code),
    .tx_sel     (tx_sel),
    .tx_en      (tx_en),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq_frame  (irq_frame),
    .dma_data   (dma_data),
    .dma_valid  (dma_valid),
    .dma_last   (dma_last),
    .dma_ready  (dma_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Drive both clocks, pclk offset so that no edges of the two coincide
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Send random ADC words with a sync mark every eight
  int word_count = 0;

  initial begin
    for (int k = 0; k < 4; k++) adc_data[k] = '0;
  end

  always @(negedge clk_core) begin
    for (int k = 0; k < 4; k++) adc_data[k] <= $urandom;
    adc_sync <= (word_count % 8 == 0) ? 4'b1111 : 4'b0000;
    word_count <= word_count + 1;
  end

  // Check the control outputs between edges
  int  errors = 0;
  int  core_checks = 0;
  int  apb_checks = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking = 1'b0;
  bit  drive_seen = 1'b0;

  task automatic report_unknown(input string name, input string value);
    errors++;
    if (errors <= 20)
      $display("xsim: FAIL %s = %s unknown at %0.2f ns", name, value, $realtime);
  endtask

  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(tx_en)) report_unknown("tx_en", $sformatf("%b", tx_en));
      if ($isunknown(tx_sel)) report_unknown("tx_sel", $sformatf("%b", tx_sel));
      if ($isunknown(tx_code)) report_unknown("tx_code", $sformatf("%b", tx_code));
      if ($isunknown(dma_valid)) report_unknown("dma_valid", $sformatf("%b", dma_valid));
      if ($isunknown(dma_last)) report_unknown("dma_last", $sformatf("%b", dma_last));
      if (tx_en === 1'b1) drive_seen = 1'b1;
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      apb_checks++;
      if ($isunknown(pready)) report_unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) report_unknown("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(irq_frame)) report_unknown("irq_frame", $sformatf("%b", irq_frame));
    end
  end

  // Run one APB access, waiting while pready is low
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int waits;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits < 50) begin
      @(negedge pclk);
      waits++;
    end
    if (pready !== 1'b1) begin
      errors++;
      $display("xsim: FAIL access to %03h not completed after %0d pclk cycles", address, waits);
    end
    read_data = prdata;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Reset each domain for its minimum length, from the unknown start state
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
        $display("xsim: core_rst_n released at %0.2f ns after %0d clk_core edges", $realtime, RESET_CYCLES);
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_checking = 1'b1;
        $display("xsim: presetn released at %0.2f ns after %0d pclk edges", $realtime, RESET_CYCLES);
      end
    join
  end

  // Start a scan over APB, then keep checking
  logic [31:0] read_data;

  initial begin
    wait (presetn === 1'b1 && core_rst_n === 1'b1);
    apb(1'b0, 12'h02C, 32'd0, read_data);
    $display("xsim: ID reads %08h", read_data);
    if (read_data !== ID_VALUE) begin
      errors++;
      $display("xsim: FAIL ID reads %08h, expected %08h", read_data, ID_VALUE);
    end
    apb(1'b1, 12'h004, 32'h0000_0406, read_data);
    apb(1'b1, 12'h008, 32'h0400_0000, read_data);
    apb(1'b1, 12'h00C, 32'h0800_0000, read_data);
    apb(1'b1, 12'h010, 32'h0080_0080, read_data);
    apb(1'b1, 12'h000, 32'h0000_0101, read_data);
    $display("xsim: scan started at %0.2f ns", $realtime);
  end

  initial begin
    wait (core_checking);
    repeat (CHECK_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    $display("xsim: %0d clk_core and %0d pclk samples checked", core_checks, apb_checks);
    if (!drive_seen) begin
      errors++;
      $display("xsim: FAIL tx_en never rose, so the scan did not start");
    end
    $display("xsim: %0d unknown or missing values", errors);
    if (errors == 0) $display("XSIM PASS");
    else $display("XSIM FAIL");
    $finish;
  end

endmodule
