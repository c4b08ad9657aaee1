// Scan shift bench

`timescale 1ns/1ps

module scan_tb;

`ifdef TSC_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 50.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode: test mode and scan enable set, resets inactive, functional inputs at 0
`ifdef TSC_TOP
  tsc_top dut (
    .clk_core(clock),
    .core_rst_n(1'b1),
    .pclk(clock),
    .presetn(1'b1),
    .adc0_data(24'd0),
    .adc1_data(24'd0),
    .adc2_data(24'd0),
    .adc3_data(24'd0),
    .adc0_sync(1'b0),
    .adc1_sync(1'b0),
    .adc2_sync(1'b0),
    .adc3_sync(1'b0),
    .tx_code(),
    .tx_sel(),
    .tx_en(),
    .paddr(12'd0),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr(),
    .irq_frame(),
    .dma_data(),
    .dma_valid(),
    .dma_last(),
    .dma_ready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  tsc_rx dut (
    .clk_core(clock),
    .core_rst_n(1'b1),
    .adc_data(24'd0),
    .adc_sync(1'b0),
    .ref_data(32'd0),
    .seq_frame(1'b0),
    .seq_run(1'b0),
    .seq_step(1'b0),
    .seq_tx(5'd0),
    .cfg_init(1'b0),
    .cfg_base_shift(4'd0),
    .cfg_step_log2(4'd0),
    .cfg_threshold(16'd0),
    .cfg_var_shift(4'd0),
    .cfg_var_start(16'd0),
    .res_valid(),
    .res_node(),
    .res_delta(),
    .res_touch(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  int length [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int failures;

  // Find the delay at which a chain's output repeats its input over every checked cycle
  function automatic int measured_delay(int chain, int limit);
    for (int delay = 1; delay <= limit; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle < cycles && match; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - delay][chain]) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    // Build the pattern of every chain: zeros, ones, random bits, then zeros to drain
    for (int cycle = 0; cycle < longest; cycle++) sent.push_back('0);
    for (int cycle = 0; cycle < longest; cycle++) sent.push_back('1);
    for (int cycle = 0; cycle < longest + 64; cycle++) sent.push_back(CHAINS'({$urandom, $urandom}));
    for (int cycle = 0; cycle < longest; cycle++) sent.push_back('0);
    cycles = sent.size();
    $display("scan: %0d chains, %0d shift cycles at %0.0f ns, seed %0d", CHAINS, cycles, PERIOD_NS, seed);

    // Shift: drive scan_in with the clock low and sample scan_out just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = sent[cycle];
      #(PERIOD_NS * 0.4);
      seen.push_back(scan_out);
      #(PERIOD_NS * 0.1);
      clock = 1'b1;
      #(PERIOD_NS * 0.5);
      clock = 1'b0;
      if (cycle % 2000 == 1999) $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end

    // Compare every chain's output with its input delayed by its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int ones;
      int delay;
      errors = 0;
      first_error = -1;
      ones = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== sent[cycle - length[chain]][chain]) begin
          errors++;
          if (first_error < 0) first_error = cycle;
        end
        ones += int'(seen[cycle][chain] === 1'b1);
      end
      delay = measured_delay(chain, 2 * longest);
      if (errors == 0 && delay == length[chain]) begin
        $display("scan: chain %0d length %0d, measured %0d, %0d bits checked (%0d ones) PASS",
                 chain, length[chain], delay, cycles - length[chain], ones);
      end else begin
        $display("scan: chain %0d length %0d, measured %0s, %0d of %0d bits wrong, first at cycle %0d FAIL",
                 chain, length[chain], delay < 0 ? "none" : $sformatf("%0d", delay), errors,
                 cycles - length[chain], first_error);
        failures++;
      end
    end

    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
