// Brill-TSC top-level testbench

`timescale 1ns/1ps

module tsc_tb;

  // Operations of the case program
  localparam int OP_WR       = 1;
  localparam int OP_RD       = 2;
  localparam int OP_WAITF    = 3;
  localparam int OP_WAITC    = 4;
  localparam int OP_WAITP    = 5;
  localparam int OP_CRST     = 6;
  localparam int OP_PRST     = 7;
  localparam int OP_BRST     = 8;
  localparam int OP_DMAR     = 9;
  localparam int OP_NEXTF    = 10;
  localparam int OP_IDLE     = 11;
  localparam int OP_AFE      = 12;
  localparam int OP_PIN      = 13;
  localparam int OP_MARK     = 14;
  localparam int OP_SWEEP    = 16;
  localparam int OP_END      = 17;
  localparam int OP_WAITIRQ  = 19;
  localparam int OP_POLLBUSY = 20;
  localparam int OP_STARTED  = 21;
  localparam int OP_SYNCOFF  = 22;
  localparam int OP_W1CLOOP  = 23;
  localparam int OP_RDLOOP   = 24;
  localparam int OP_POWERUP  = 25;
  localparam int OP_EDGE     = 26;
  localparam int OP_IRQWR    = 27;
  localparam int OP_HELDWR   = 28;
  localparam int OP_ALIGN    = 29;
  localparam int OP_PENDING  = 30;

  localparam int KIND_REPEATED = 4;
  localparam int DMA_AIM       = 4;

  localparam int PROGRAM_WORDS = 16384;
  localparam int TABLE_ENTRIES = 1024;
  localparam int EVENT_ENTRIES = 256;
  localparam int EXPECT_FRAMES = 64;
  localparam int EXPECT_WORDS  = EXPECT_FRAMES * 1024;
  localparam int HISTORY       = 1024;
  localparam int MAX_ERRORS    = 40;
  localparam int DMA_LATENCY   = 8;

  // Clocks and resets
  real    period_ns = 8.68;
  real    pclk_period_ns = 20.0;
  real    pclk_phase_ns = 3.3;
  logic   clk_core = 1'b0;
  logic   pclk = 1'b0;
  logic   core_rst_n = 1'b1;
  logic   presetn = 1'b1;
  logic   test_mode = 1'b0;
  bit     bench_started = 1'b0;
  string  test_name;
  string  case_dir = "tests/cases";
  longint watchdog_cycles = 3000000;

  // DUT pins
  logic [23:0] adc_data [4];
  logic [3:0]  adc_sync;
  logic [9:0]  tx_code;
  logic [4:0]  tx_sel;
  logic        tx_en;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq_frame;
  logic [31:0] dma_data;
  logic        dma_valid;
  logic        dma_last;
  logic        dma_ready = 1'b0;
  logic [9:0]  scan_out;

  tsc_top dut (
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .adc0_data  (adc_data[0]),
    .adc0_sync  (adc_sync[0]),
    .adc1_data  (adc_data[1]),
    .adc1_sync  (adc_sync[1]),
    .adc2_data  (adc_data[2]),
    .adc2_sync  (adc_sync[2]),
    .adc3_data  (adc_data[3]),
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
    .scan_en    (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // Case data
  logic [31:0] program_mem [PROGRAM_WORDS];
  logic [31:0] table_mem [TABLE_ENTRIES * 16];
  logic [31:0] event_mem [EVENT_ENTRIES * 3];
  logic [31:0] expect_raw [EXPECT_WORDS + EXPECT_FRAMES * 64];
  logic [31:0] expect_data [EXPECT_WORDS];
  logic [31:0] expect_mask [EXPECT_WORDS];
  int          expect_kind [EXPECT_FRAMES];
  int          expect_entry [EXPECT_FRAMES];
  int          expect_count = 0;
  logic signed [7:0] sine [256];

  int errors = 0;
  int dump_frame = -1;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) $display("ERROR further errors not printed");
  endtask

  function automatic logic signed [7:0] cos8(input int p);
    return sine[(p + 64) & 255];
  endfunction

  function automatic int phase_of(input longint index, input logic [31:0] freq);
    longint product;
    product = (index * longint'(freq)) & 64'hFFFF_FFFF;
    return int'(product >> 24);
  endfunction

  function automatic int drive_code(input longint index, input logic [31:0] f1, input logic [31:0] f2,
                                    input int a1, input int a2);
    int sum;
    sum = (a1 * int'(cos8(phase_of(index, f1))) + a2 * int'(cos8(phase_of(index, f2)))) >>> 7;
    if (sum > 511) sum = 511;
    if (sum < -512) sum = -512;
    return sum;
  endfunction

  function automatic logic [31:0] fmix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int uniform(input logic [31:0] u, input int half_range);
    longint scaled;
    if (half_range == 0) return 0;
    scaled = (longint'(u & 32'hFFFF) * longint'(2 * half_range + 1)) >>> 16;
    return int'(scaled) - half_range;
  endfunction

  // Load the case
  initial begin
    int position;
    int frames;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("dump=%d", dump_frame));
    foreach (program_mem[i]) program_mem[i] = 32'h1100_0000;
    foreach (table_mem[i]) table_mem[i] = '0;
    foreach (event_mem[i]) event_mem[i] = 32'hFFFF_FFFF;
    foreach (expect_raw[i]) expect_raw[i] = '0;
    $readmemh({case_dir, "/sine.hex"}, sine);
    $readmemh({case_dir, "/", test_name, ".prog.hex"}, program_mem);
    $readmemh({case_dir, "/", test_name, ".table.hex"}, table_mem);
    $readmemh({case_dir, "/", test_name, ".events.hex"}, event_mem);
    $readmemh({case_dir, "/", test_name, ".expect.hex"}, expect_raw);

    // Unpack expected frames and their masks
    position = 0;
    frames = 0;
    while (expect_raw[position][31:28] == 4'hF && frames < EXPECT_FRAMES) begin
      int masks;
      masks = int'(expect_raw[position][15:0]);
      expect_kind[frames] = int'(expect_raw[position][23:16]);
      expect_entry[frames] = int'(expect_raw[position + 1]);
      for (int w = 0; w < 1024; w++) expect_mask[frames * 1024 + w] = 32'hFFFF_FFFF;
      for (int m = 0; m < masks; m++)
        expect_mask[frames * 1024 + int'(expect_raw[position + 2 + 2 * m])] = expect_raw[position + 3 + 2 * m];
      position += 2 + 2 * masks;
      for (int w = 0; w < 1024; w++) expect_data[frames * 1024 + w] = expect_raw[position + w];
      position += 1024;
      frames++;
    end
    expect_count = frames;
    if (expect_raw[position][31:28] == 4'hF) fail($sformatf("case holds more than %0d expected frames", EXPECT_FRAMES));
    $display("case %s from %s: %0d expected frames, clk_core %0.3f ns, pclk phase %0.1f ns", test_name, case_dir,
             expect_count, period_ns, pclk_phase_ns);
  end

  // Generate the clocks
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      open_slot(!clk_core, 1'b0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      open_slot(1'b0, !pclk);
      pclk = ~pclk;
    end
  end

  // Stop a hung run
  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Reset edges for the pin checks
  int      core_reset_edges = 0;
  int      pclk_reset_edges = 0;
  int      pclk_since_release = 1000;
  longint  pclk_edges = 0;

  always @(posedge clk_core) begin
    if (!core_rst_n) core_reset_edges++;
    else core_reset_edges = 0;
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn) begin
      pclk_reset_edges++;
      pclk_since_release = 0;
    end else begin
      pclk_reset_edges = 0;
      if (pclk_since_release < 1000) pclk_since_release++;
    end
  end

  // Check that outputs change only at their clock edges
  // Every time slot starts where one of the bench's own delays ends, since the RTL and the cell and SRAM models have
  // none. The process whose delay ends calls open_slot before it changes anything, so a change seen there came in
  // the previous slot, which must hold that output's clock edge. Watching the outputs for changes instead costs an
  // extra scheduler pass at nearly every clk_core edge.
  logic [49:0] core_outputs_seen = '0;
  logic [34:0] pclk_outputs_seen = '0;
  realtime     slot_time = -1.0;
  bit          slot_core_edge = 1'b0;
  bit          slot_pclk_edge = 1'b0;

  task automatic check_slot();
    if (!bench_started) return;
    if (!slot_core_edge && {dma_valid, dma_last, dma_data, tx_en, tx_code, tx_sel} != core_outputs_seen)
      fail($sformatf("clk_core output changed between edges at %0.3f ns", slot_time));
    if (!slot_pclk_edge && {prdata, pready, pslverr, irq_frame} != pclk_outputs_seen)
      fail($sformatf("pclk output changed between edges at %0.3f ns", slot_time));
  endtask

  task automatic open_slot(input bit core_edge, input bit pclk_edge);
    if ($realtime != slot_time) begin
      check_slot();
      core_outputs_seen = {dma_valid, dma_last, dma_data, tx_en, tx_code, tx_sel};
      pclk_outputs_seen = {prdata, pready, pslverr, irq_frame};
      slot_time = $realtime;
      slot_core_edge = 1'b0;
      slot_pclk_edge = 1'b0;
    end
    slot_core_edge |= core_edge;
    slot_pclk_edge |= pclk_edge;
  endtask

  task automatic delay_slot(input realtime duration);
    #(duration);
    open_slot(1'b0, 1'b0);
  endtask

  // Frame table and pin timing
  int          next_entry = 0;
  int          frames_started = 0;
  int          current_entry = -1;
  bit          frame_active = 1'b0;
  bit          in_gap = 1'b0;
  longint      frame_start [TABLE_ENTRIES];
  bit          entry_started [TABLE_ENTRIES];
  int          entry_log2 [TABLE_ENTRIES];
  int          entry_delay [TABLE_ENTRIES];
  longint      last_frame_start = -1;
  int          last_frame_entry = -1;
  longint      frame_period_seen = 0;
  longint      drive_index = 0;
  realtime     tx_en_rise_time = -1.0;
  logic        previous_en = 1'b0;
  logic [4:0]  previous_sel = '0;
  bit          reset_cut = 1'b0;
  bit          reset_since_frame = 1'b1;
  longint      idle_cycles = 0;
  int          gain [2][2][2048];
  int          drive_errors = 0;

  // AFE state
  int          latency = 0;
  int          settle = 0;
  bit          history_en [HISTORY];
  int          history_entry [HISTORY];
  longint      history_index [HISTORY];
  int          afe_pair [4];
  longint      align_at = -1;
  longint      suppress_until [4];
  int          event_next = 0;

  // Stream sink
  int          dma_mode = 1;
  longint      aim_cycle = -1;
  logic [31:0] dma_random = 32'h1234_5678;
  int          expect_frame = 0;
  int          expect_word = 0;
  int          frame_mismatches = 0;
  int          frames_received = 0;
  longint      stream_free_at = 0;
  bit          offer_seen [EXPECT_FRAMES];
  logic [31:0] symmetric_words [1024];
  logic        core_rst_seen = 1'b1;

  function automatic int entry_word(input int entry, input int index);
    return int'(table_mem[entry * 16 + index]);
  endfunction

  task automatic load_gains(input int entry);
    int bank;
    logic [31:0] seed;
    int depth [2][2048];
    int touches;
    bit symmetric;
    bank = entry & 1;
    seed = table_mem[entry * 16 + 7];
    symmetric = table_mem[entry * 16][17];
    foreach (depth[f, n]) depth[f][n] = 0;
    touches = int'(table_mem[entry * 16 + 6][31:16]);
    for (int t = 0; t < touches && t < 8; t++) begin
      logic [31:0] touch;
      touch = table_mem[entry * 16 + 8 + t];
      for (int f = 0; f < 2; f++)
        if (touch[11 + f]) depth[f][touch[10:0]] += int'($signed(touch[31:16]));
    end
    for (int f = 0; f < 2; f++) begin
      int amp;
      int scale;
      int jitter;
      amp = f == 0 ? int'(table_mem[entry * 16 + 3][8:0]) : int'(table_mem[entry * 16 + 3][24:16]);
      scale = f == 0 ? int'(table_mem[entry * 16 + 4][15:0]) : int'(table_mem[entry * 16 + 4][31:16]);
      jitter = f == 0 ? int'(table_mem[entry * 16 + 5][15:0]) : int'(table_mem[entry * 16 + 5][31:16]);
      for (int n = 0; n < 2048; n++) begin
        int base;
        int coupling;
        int value;
        logic [31:0] key;
        key = ((32'(symmetric ? n % 512 : n)) << 1) | 32'(f);
        coupling = 160 + int'(fmix32(32'h5EED_0000 ^ key) & 32'd63);
        base = (((amp * coupling) >>> 8) * scale) >>> 8;
        value = base + uniform(fmix32(fmix32(seed ^ 32'hA5A5_0000) ^ key), jitter) - depth[f][n];
        if (value < 0) value = 0;
        if (value > 2047) value = 2047;
        gain[bank][f][n] = value;
      end
    end
  endtask

  function automatic int afe_sample(input int bank, input int node, input bit settling, input int cos1,
                                    input int cos2, input logic [31:0] index_hash, input logic [31:0] key,
                                    input int white);
    int g1;
    int g2;
    int value;
    g1 = gain[bank][0][node];
    g2 = gain[bank][1][node];
    if (settling) begin
      g1 = (gain[bank][0][node - 16] + g1) >>> 1;
      g2 = (gain[bank][1][node - 16] + g2) >>> 1;
    end
    value = (g1 * cos1 + g2 * cos2) >>> 7;
    if (white != 0) value += uniform(fmix32(index_hash ^ key), white);
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value;
  endfunction

  // Per-cycle checks, AFE and stream sink
  always @(negedge clk_core) begin
    int log2;
    longint frame_cycles;
    cycle++;

    // Check outputs held clear in reset
    if (bench_started && !core_rst_n && core_reset_edges >= 1) begin
      if (dma_valid || dma_last || dma_data != 0 || tx_en || tx_code != 0 || tx_sel != 0)
        fail("clk_core outputs not clear after the first edge of core_rst_n");
    end

    // Abandon the streamed frame on core reset
    if (!core_rst_n && core_rst_seen) begin
      core_rst_seen = 1'b0;
      reset_since_frame = 1'b1;
      if (frame_active) reset_cut = 1'b1;
      frame_active = 1'b0;
      while (expect_frame < expect_count && expect_kind[expect_frame] == 2) begin
        if (expect_word > 0) $display("stream: frame %0d abandoned at word %0d by core_rst_n", expect_frame,
                                      expect_word);
        expect_frame++;
        expect_word = 0;
      end
      if (expect_word > 0) begin
        fail($sformatf("core_rst_n cut frame %0d at word %0d, which the model delivers whole", expect_frame,
                       expect_word));
        expect_frame++;
        expect_word = 0;
      end
    end
    if (core_rst_n) core_rst_seen = 1'b1;

    // Detect frame starts
    if (bench_started && tx_en && tx_sel == 0 && (!previous_en || previous_sel != 0)) begin
      int entry;
      bit contiguous;
      entry = next_entry;
      next_entry++;
      if (entry >= TABLE_ENTRIES || !table_mem[entry * 16][31]) begin
        fail($sformatf("frame start with no table entry (entry %0d)", entry));
        entry = TABLE_ENTRIES - 2;
      end
      contiguous = table_mem[entry * 16][16];
      in_gap = 1'b0;
      if (contiguous) begin
        frame_cycles = (longint'(256) << entry_log2[last_frame_entry < 0 ? 0 : last_frame_entry])
                     + longint'(table_mem[entry * 16][30:23]);
        if (last_frame_entry != entry - 1 || !previous_en)
          fail($sformatf("frame of entry %0d should follow entry %0d without a gap", entry, entry - 1));
        else if (cycle - last_frame_start != frame_cycles)
          fail($sformatf("frame period %0d cycles, expected %0d", cycle - last_frame_start, frame_cycles));
        else frame_period_seen = cycle - last_frame_start;
      end else if (previous_en) begin
        fail($sformatf("frame of entry %0d should start a new scan", entry));
      end else if (last_frame_entry >= 0 && !reset_since_frame) begin
        // Check that the first window of a new scan follows the last window of the previous one
        longint earliest;
        int lowered;
        lowered = entry_delay[last_frame_entry] - int'(table_mem[entry * 16][15:8]);
        earliest = last_frame_start + (longint'(256) << entry_log2[last_frame_entry]) + (lowered > 0 ? lowered : 0);
        if (cycle < earliest)
          fail($sformatf("scan of entry %0d starts at cycle %0d, before %0d, so its first window overlaps the last",
                         entry, cycle, earliest));
        else if (cycle - earliest < 100)
          $display("scan: entry %0d starts %0d cycles after the earliest start %0d (D lowered by %0d)", entry,
                   cycle - earliest, earliest, lowered);
      end
      reset_since_frame = !core_rst_n;
      entry_started[entry] = 1'b1;
      frame_start[entry] = cycle;
      entry_log2[entry] = int'(table_mem[entry * 16][3:0]);
      entry_delay[entry] = int'(table_mem[entry * 16][15:8]);
      last_frame_start = cycle;
      last_frame_entry = entry;
      current_entry = entry;
      frame_active = 1'b1;
      reset_cut = 1'b0;
      frames_started++;
      align_at = cycle + longint'(entry_delay[entry]);
      load_gains(entry);
      $display("frame %0d: start at cycle %0d, N = %0d, D = %0d", entry, cycle, 1 << entry_log2[entry],
               entry_delay[entry]);
    end

    // Check the drive pins
    if (!core_rst_n || !bench_started) begin
      idle_cycles = 0;
    end else if (tx_en) begin
      if (in_gap) begin
        drive_index++;
      end else if (!frame_active) begin
        fail("tx_en without a frame start");
      end else begin
        int expected_code;
        int expected_sel;
        log2 = entry_log2[current_entry];
        drive_index = cycle - frame_start[current_entry];
        if (drive_index >= (longint'(256) << log2)) begin
          // Let the drive wait when the next frame's lower D delays its start
          frame_active = 1'b0;
          if (table_mem[next_entry * 16][16] && table_mem[next_entry * 16][30:23] != 0) begin
            in_gap = 1'b1;
            $display("frame %0d: drive waits for the next window from cycle %0d, tx_sel %0d, tx_code %0d", current_entry,
                     cycle, tx_sel, $signed(tx_code));
          end else begin
            fail($sformatf("frame of entry %0d longer than 256 N cycles", current_entry));
          end
        end else begin
          expected_sel = int'(drive_index >> (log2 + 3));
          expected_code = drive_code(drive_index, table_mem[current_entry * 16 + 1],
                                     table_mem[current_entry * 16 + 2],
                                     int'(table_mem[current_entry * 16 + 3][8:0]),
                                     int'(table_mem[current_entry * 16 + 3][24:16]));
          if (int'(tx_sel) != expected_sel || int'($signed(tx_code)) != expected_code) begin
            drive_errors++;
            if (drive_errors <= 8)
              fail($sformatf("entry %0d drive index %0d: tx_sel %0d tx_code %0d, expected %0d and %0d",
                             current_entry, drive_index, tx_sel, $signed(tx_code), expected_sel, expected_code));
          end
        end
      end
      idle_cycles = 0;
    end else begin
      if (tx_code != 0 || tx_sel != 0) fail("tx_code or tx_sel not 0 while tx_en is 0");
      if (previous_en && in_gap) fail("tx_en fell while the next frame of the scan waited");
      in_gap = 1'b0;
      if (previous_en && frame_active) begin
        log2 = entry_log2[current_entry];
        if (drive_index != (longint'(256) << log2) - 1 && !reset_cut)
          fail($sformatf("tx_en fell at drive index %0d of entry %0d", drive_index, current_entry));
        frame_active = 1'b0;
      end
      idle_cycles++;
    end
    history_en[cycle % HISTORY] = tx_en && frame_active;
    history_entry[cycle % HISTORY] = current_entry;
    history_index[cycle % HISTORY] = drive_index;
    if (tx_en && !previous_en) tx_en_rise_time = $realtime - period_ns / 2.0;
    previous_en = tx_en;
    previous_sel = tx_sel;

    // Step the AFE channel multiplexers
    for (int p = 0; p < 4; p++) begin
      if (cycle == align_at) afe_pair[p] = 0;
      else afe_pair[p] = (afe_pair[p] + 1) & 7;
    end
    while (event_mem[event_next * 3] != 32'hFFFF_FFFF && event_next < EVENT_ENTRIES) begin
      int entry;
      longint at;
      logic [31:0] detail;
      entry = int'(event_mem[event_next * 3]);
      if (!entry_started[entry]) break;
      at = frame_start[entry] + longint'(entry_delay[entry]) + longint'(event_mem[event_next * 3 + 1]);
      if (at > cycle) break;
      detail = event_mem[event_next * 3 + 2];
      if (at < cycle) fail($sformatf("AFE event %0d missed", event_next));
      for (int p = 0; p < 4; p++) begin
        if (detail[16 + p]) begin
          if (detail[31:24] == 1) suppress_until[p] = cycle + longint'(detail[15:0]);
          if (detail[31:24] == 2) afe_pair[p] = (afe_pair[p] + int'(detail[15:0])) & 7;
          if (detail[31:24] == 3) suppress_until[p] = cycle;
        end
      end
      $display("afe: event %0d (kind %0d, partitions %b, value %0d) at cycle %0d", event_next, detail[31:24],
               detail[19:16], detail[15:0], cycle);
      event_next++;
    end

    // Drive the ADC words
    begin
      longint source;
      bit driven;
      int entry;
      longint index;
      int cos1;
      int cos2;
      source = cycle - longint'(latency);
      driven = source >= 1 && history_en[source % HISTORY];
      entry = history_entry[source % HISTORY];
      index = history_index[source % HISTORY];
      cos1 = driven ? int'(cos8(phase_of(index, table_mem[entry * 16 + 1]))) : 0;
      cos2 = driven ? int'(cos8(phase_of(index, table_mem[entry * 16 + 2]))) : 0;
      if (driven) begin
        int log2;
        int row;
        int white;
        bit settling;
        logic [31:0] index_hash;
        log2 = int'(table_mem[entry * 16][3:0]);
        row = int'(index >> (log2 + 3));
        settling = settle > 0 && row >= 1 && int'(index & ((longint'(8) << log2) - 1)) < settle;
        white = int'(table_mem[entry * 16 + 6][15:0]);
        index_hash = white != 0 ? fmix32(table_mem[entry * 16 + 7] ^ 32'(index)) : 32'd0;
        for (int p = 0; p < 4; p++) begin
          int x0;
          int x1;
          int channel;
          channel = 2 * afe_pair[p];
          x0 = afe_sample(entry & 1, 512 * p + 16 * row + channel, settling, cos1, cos2, index_hash,
                          32'h100 | (32'(p) << 4) | 32'(channel), white);
          x1 = afe_sample(entry & 1, 512 * p + 16 * row + channel + 1, settling, cos1, cos2, index_hash,
                          32'h100 | (32'(p) << 4) | 32'(channel + 1), white);
          adc_data[p] = {x1[11:0], x0[11:0]};
        end
      end else begin
        for (int p = 0; p < 4; p++) adc_data[p] = '0;
      end
      for (int p = 0; p < 4; p++) adc_sync[p] = afe_pair[p] == 0 && cycle >= suppress_until[p];
    end

    // Drive dma_ready
    dma_random = dma_random ^ (dma_random << 13);
    dma_random = dma_random ^ (dma_random >> 17);
    dma_random = dma_random ^ (dma_random << 5);
    case (dma_mode)
      0: dma_ready = dma_random[7];
      1: dma_ready = 1'b1;
      2: dma_ready = 1'b0;
      DMA_AIM: dma_ready = !(dma_valid && dma_last) || cycle == aim_cycle;
      default: dma_ready = dma_random[9:7] == 0;
    endcase

    // Check that a frame is offered in time when the stream was free
    if (bench_started && dma_valid && expect_word == 0 && expect_frame < expect_count && !offer_seen[expect_frame]) begin
      int entry;
      longint deadline;
      entry = expect_entry[expect_frame];
      offer_seen[expect_frame] = 1'b1;
      if (entry_started[entry] && expect_kind[expect_frame] != KIND_REPEATED) begin
        deadline = frame_start[entry] + (longint'(264) << entry_log2[entry]) + longint'(entry_delay[entry]) + 64
                   + DMA_LATENCY;
        $display("stream: frame %0d offered at cycle %0d, %0d cycles before the limit", expect_frame, cycle,
                 deadline - cycle);
        if (cycle > deadline && stream_free_at < deadline - DMA_LATENCY)
          fail($sformatf("frame %0d (entry %0d) offered at cycle %0d, after %0d", expect_frame, entry, cycle,
                         deadline));
      end
    end

    // Check the stream
    if (bench_started && !dma_valid) begin
      if (dma_data != 0 || dma_last) fail("dma_data or dma_last not 0 while dma_valid is 0");
    end else if (bench_started && dma_ready) begin
      if (expect_frame >= expect_count) begin
        fail($sformatf("stream word %0d with no expected frame left", expect_word));
      end else begin
        logic [31:0] expected;
        logic [31:0] mask;
        int base;
        base = expect_frame * 1024 + expect_word;
        expected = expect_data[base];
        mask = expect_mask[base];
        if (expect_kind[expect_frame] == 3) symmetric_words[expect_word] = dma_data;
        if (expect_kind[expect_frame] != 3 && ((dma_data ^ expected) & mask) != 0) begin
          frame_mismatches++;
          if (frame_mismatches <= 6)
            fail($sformatf("frame %0d word %0d (nodes %0d, %0d): seen %08h, expected %08h, mask %08h",
                           expect_frame, expect_word, 2 * expect_word, 2 * expect_word + 1, dma_data, expected,
                           mask));
        end
        if (dump_frame == expect_frame) $display("dump: %0d %08h %08h", expect_word, dma_data, expected);
        if (dma_last != (expect_word == 1023))
          fail($sformatf("dma_last %0d on word %0d of frame %0d", dma_last, expect_word, expect_frame));
        expect_word++;
        if (expect_word == 1024 && expect_kind[expect_frame] == 3) begin
          // Compare the four partitions of a frame from partition-symmetric inputs
          int differ;
          int nonzero;
          differ = 0;
          nonzero = 0;
          for (int w = 0; w < 256; w++) begin
            if (symmetric_words[w] != 0) nonzero++;
            for (int p = 1; p < 4; p++) begin
              if (symmetric_words[256 * p + w] != symmetric_words[w]) begin
                differ++;
                if (differ <= 4)
                  fail($sformatf("frame %0d word %0d: partition %0d has %08h, partition 0 %08h", expect_frame,
                                 256 * p + w, p, symmetric_words[256 * p + w], symmetric_words[w]));
              end
            end
          end
          $display("stream: frame %0d from symmetric inputs, %0d words differ between partitions, %0d nonzero",
                   expect_frame, differ, nonzero);
        end
        if (expect_word == 1024) begin
          $display("stream: frame %0d received at cycle %0d, %0d words differ", expect_frame, cycle,
                   frame_mismatches);
          if (frame_mismatches > 0) fail($sformatf("frame %0d: %0d words differ", expect_frame, frame_mismatches));
          frame_mismatches = 0;
          frames_received++;
          stream_free_at = cycle;
          if (expect_kind[expect_frame] != KIND_REPEATED) expect_frame++;
          expect_word = 0;
        end
      end
    end
  end

  // APB master
  realtime apb_done_time = 0.0;
  realtime apb_ready_time = 0.0;
  int      apb_ready_edges = 0;
  longint  apb_edges [2] = '{0, 0};
  realtime apb_edge_times [2] = '{0.0, 0.0};
  bit      apb_after_reset = 1'b0;
  logic    access_irq = 1'b0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output bit error);
    int waits;
    @(negedge pclk);
    if (prdata != 0 || pslverr) fail("prdata or pslverr not 0 outside the access phase");
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'd0;
    @(negedge pclk);
    penable = 1'b1;
    access_irq = irq_frame;
    apb_edges = '{apb_edges[1], pclk_edges};
    apb_edge_times = '{apb_edge_times[1], $realtime - pclk_period_ns / 2.0};
    waits = 0;
    while (!pready) begin
      if (pclk_since_release >= 3 && presetn)
        fail($sformatf("pready 0 in the access phase of %03h outside reset", address));
      @(negedge pclk);
      waits++;
      if (waits > 200) begin
        fail("APB access never completed");
        break;
      end
    end
    if (pready && pclk_since_release < 2)
      fail($sformatf("pready 1 only %0d pclk edges after presetn release", pclk_since_release));
    if (waits > 0) $display("apb: access to %03h waited %0d cycles, %0d edges after presetn release", address,
                            waits, pclk_since_release);
    apb_ready_time = $realtime - pclk_period_ns / 2.0;
    apb_ready_edges = pclk_since_release;
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    apb_done_time = $realtime;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // Read STATUS back to back, recording busy at each sampling edge
  localparam int POLL_SAMPLES = 256;
  realtime poll_time [POLL_SAMPLES];
  bit      poll_busy [POLL_SAMPLES];
  int      poll_count = 0;
  bit      poll_stop = 1'b0;
  bit      poll_done = 1'b1;

  task automatic poll_status();
    poll_done = 1'b0;
    poll_count = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h020;
    forever begin
      @(negedge pclk);
      penable = 1'b1;
      if (!pready) fail("pready 0 while polling STATUS");
      if (poll_count < POLL_SAMPLES) begin
        poll_time[poll_count] = $realtime - pclk_period_ns / 2.0;
        poll_busy[poll_count] = prdata[0];
        poll_count++;
      end
      @(negedge pclk);
      penable = 1'b0;
      if (poll_stop) break;
    end
    psel = 1'b0;
    paddr = '0;
    poll_done = 1'b1;
  endtask

  task automatic wait_core(input longint count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk_core);
  endtask

  task automatic pulse_reset(input int kind, input int length_ps, input int delay_ps);
    delay_slot(delay_ps * 1ps);
    if (kind != 1) core_rst_n = 1'b0;
    if (kind != 0) presetn = 1'b0;
    delay_slot(length_ps * 1ps);
    core_rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Hold the last word of the streaming bank and accept it at an offset from the end of row 0's window of a frame,
  // then tell from FRAMES whether that frame was dropped. Frames fill the banks in turn, so the bank that the frame
  // needed is the parity of the frames written before it.
  int edge_dropped = 0;

  task automatic edge_trial(input int entry, input int offset, output bit dropped, output int bank);
    longint limit;
    logic [31:0] counts;
    bit error;
    string outcome;
    limit = cycle + 100000;
    while (!entry_started[entry] && cycle < limit) @(posedge clk_core);
    if (!entry_started[entry]) begin
      fail($sformatf("frame of entry %0d never started", entry));
      dropped = 1'b0;
      bank = -1;
      return;
    end
    aim_cycle = frame_start[entry] + longint'(entry_delay[entry]) + (longint'(8) << entry_log2[entry])
              + longint'(offset);
    wait_cycle(aim_cycle + 400);
    apb(1'b0, 12'h024, 32'd0, counts, error);
    dropped = int'(counts[31:16]) != edge_dropped;
    edge_dropped = int'(counts[31:16]);
    bank = int'(counts[0]);
    outcome = dropped ? "dropped, needing" : "written into";
    $display("bank edge: entry %0d %s bank %0d with the last word accepted at offset %0d", entry, outcome, bank,
             offset);
  endtask

  // Run the case program
  initial begin
    int pc;
    int op;
    int argc;
    logic [31:0] argument [8];
    logic [31:0] read_data;
    bit error;

    foreach (adc_data[p]) adc_data[p] = '0;
    adc_sync = '0;
    foreach (suppress_until[p]) suppress_until[p] = 0;
    foreach (afe_pair[p]) afe_pair[p] = 0;
    foreach (entry_started[e]) entry_started[e] = 1'b0;
    foreach (offer_seen[f]) offer_seen[f] = 1'b0;
    foreach (history_en[h]) history_en[h] = 1'b0;

    // Reset before the program starts
    pc = 0;
    delay_slot(0.5);
    if (int'(program_mem[0][31:24]) == OP_POWERUP) begin
      // Power up with both resets at their minimum length in test mode, where they bypass the synchronizers
      test_mode = 1'b1;
      delay_slot(0.5);
      core_rst_n = 1'b0;
      presetn = 1'b0;
      fork
        begin
          repeat (4) @(posedge clk_core);
          @(negedge clk_core);
          core_rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
      $display("reset: both for four edges in test mode at power-up");
      wait_core(8);
      test_mode = 1'b0;
      pc = 1 + int'(program_mem[0][7:0]);
    end else begin
      // Assert both resets after the clocks run, so that every asynchronous reset sees an edge
      delay_slot(69.5);
      core_rst_n = 1'b0;
      presetn = 1'b0;
      delay_slot(100.0);
      core_rst_n = 1'b1;
      delay_slot(7.0);
      presetn = 1'b1;
    end
    bench_started = 1'b1;
    wait_core(8);

    forever begin
      op = int'(program_mem[pc][31:24]);
      argc = int'(program_mem[pc][7:0]);
      for (int a = 0; a < 8; a++) argument[a] = a < argc ? program_mem[pc + 1 + a] : 32'd0;
      pc += 1 + argc;
      case (op)
        OP_WR: begin
          apb(1'b1, argument[0][11:0], argument[1], read_data, error);
          if (error != argument[2][0])
            fail($sformatf("write %03h = %08h: pslverr %0d, expected %0d", argument[0][11:0], argument[1], error,
                           argument[2][0]));
        end
        OP_RD: begin
          apb(1'b0, argument[0][11:0], 32'd0, read_data, error);
          if (error != argument[3][0] || ((read_data ^ argument[1]) & argument[2]) != 0)
            fail($sformatf("read %03h: %08h pslverr %0d, expected %08h (mask %08h) pslverr %0d", argument[0][11:0],
                           read_data, error, argument[1], argument[2], argument[3][0]));
          else $display("apb: read %03h = %08h", argument[0][11:0], read_data);
        end
        OP_WAITF: begin
          int entry;
          longint limit;
          entry = int'(argument[0]);
          limit = cycle + 4000000;
          while (!entry_started[entry] && cycle < limit) @(posedge clk_core);
          if (!entry_started[entry]) fail($sformatf("frame of entry %0d never started", entry));
          else wait_cycle(frame_start[entry] + (longint'(argument[1]) << (entry_log2[entry] + 3))
                          + longint'($signed(argument[2])) - 1);
        end
        OP_WAITC: wait_core(longint'(argument[0]));
        OP_WAITP: repeat (argument[0]) @(posedge pclk);
        OP_CRST, OP_PRST, OP_BRST: begin
          $display("reset: %s for %0d ps at cycle %0d", op == OP_CRST ? "core_rst_n" : op == OP_PRST ? "presetn" :
                   "both", argument[0], cycle);
          pulse_reset(op - OP_CRST, int'(argument[0]), int'(argument[1]));
        end
        OP_DMAR: dma_mode = int'(argument[0]);
        OP_NEXTF: next_entry = int'(argument[0]);
        OP_IDLE: begin
          longint limit;
          limit = cycle + longint'(argument[0]);
          while ((tx_en || idle_cycles < 64 || expect_frame < int'(argument[1]) || dma_valid) && cycle < limit)
            @(posedge clk_core);
          if (cycle >= limit) fail($sformatf("scan or stream not idle: %0d of %0d frames received", expect_frame,
                                             argument[1]));
          else $display("idle at cycle %0d, %0d frames received", cycle, expect_frame);
        end
        OP_AFE: begin
          latency = int'(argument[0]);
          settle = int'(argument[1]);
          $display("afe: latency %0d, settling %0d", latency, settle);
        end
        OP_PIN: begin
          logic value;
          value = argument[0] == 0 ? irq_frame : tx_en;
          if (value != argument[1][0]) fail($sformatf("pin %0d is %0d, expected %0d", argument[0], value,
                                                      argument[1][0]));
        end
        OP_HELDWR: begin
          // Put a CTRL write on the bus just after the edge argument[0] cycles after the setup edge of the write two
          // accesses back, and assert presetn argument[1] ps after that edge, so that the write is held through the
          // reset. No scan may start before the write takes effect after the release.
          realtime start;
          realtime asserted;
          int length_ps;
          longint remaining;
          @(negedge pclk);
          remaining = apb_edges[0] + longint'(argument[0]) - pclk_edges;
          if (remaining < 1) fail("held write: its start edge has passed");
          repeat (remaining) @(posedge pclk);
          start = $realtime;
          asserted = start + real'(argument[1]) / 1000.0;
          length_ps = int'(argument[2]) * int'(pclk_period_ns * 1000.0);
          if (tx_en) fail("held write: tx_en is 1 before the write starts");
          tx_en_rise_time = -1.0;
          fork
            apb(1'b1, 12'h000, argument[3], read_data, error);
            pulse_reset(1, length_ps, int'(argument[1]));
          join
          if (error) fail("held write: pslverr");
          if (apb_ready_edges != 3)
            fail($sformatf("held write took effect at edge %0d after the release, not 3", apb_ready_edges));
          if (tx_en_rise_time >= start && tx_en_rise_time < apb_ready_time)
            fail($sformatf("held write at %0d cycles, presetn at %0d ps: tx_en rose %0.1f ns before the write took effect",
                           argument[0], argument[1], apb_ready_time - tx_en_rise_time));
          else
            $display("held write at %0d cycles, presetn at %0d ps: the write took effect %0.1f ns after the release",
                     argument[0], argument[1], apb_ready_time - asserted - real'(length_ps) / 1000.0);
        end
        OP_ALIGN: begin
          // Wait for a pclk edge at one place in the pattern of clock phases, which repeats every argument[0] pclk
          // cycles, so that a sequence started there meets clk_core at the same phases every time
          longint remaining;
          @(negedge pclk);
          remaining = (longint'(argument[1]) - pclk_edges) % longint'(argument[0]);
          if (remaining <= 0) remaining += longint'(argument[0]);
          repeat (remaining) @(posedge pclk);
        end
        OP_IRQWR: begin
          // Write, then compare irq_frame in the access phase (old level) and one edge later (new level)
          apb(1'b1, argument[0][11:0], argument[1], read_data, error);
          if (error) fail($sformatf("write %03h = %08h: pslverr", argument[0][11:0], argument[1]));
          else if (access_irq !== argument[2][0] || irq_frame !== argument[3][0])
            fail($sformatf("write %03h = %08h: irq_frame %0d in the access phase and %0d after, expected %0d and %0d",
                           argument[0][11:0], argument[1], access_irq, irq_frame, argument[2][0], argument[3][0]));
          else $display("apb: write %03h = %08h, irq_frame %0d then %0d", argument[0][11:0], argument[1], access_irq,
                        irq_frame);
        end
        OP_MARK: begin
          $display("phase %0d at cycle %0d", argument[0], cycle);
        end
        OP_WAITIRQ: begin
          int count;
          count = 0;
          while (!irq_frame && count < int'(argument[0])) begin
            @(posedge pclk);
            count++;
          end
          if (!irq_frame) fail("irq_frame not raised");
        end
        OP_POLLBUSY: begin
          int count;
          count = 0;
          do begin
            apb(1'b0, 12'h020, 32'd0, read_data, error);
            count++;
          end while (read_data[0] && count < int'(argument[0]));
          if (read_data[0]) fail("STATUS.busy stays 1");
        end
        OP_STARTED: begin
          int entry;
          longint limit;
          longint written;
          entry = int'(argument[0]);
          written = cycle;
          limit = cycle + longint'(argument[1]);
          while (!entry_started[entry] && cycle < limit) @(posedge clk_core);
          if (!entry_started[entry]) fail($sformatf("scan of entry %0d did not start", entry));
          else begin
            $display("scan: entry %0d started %0d cycles after the CTRL write", entry, frame_start[entry] - written);
            if (frame_start[entry] - written > 60)
              fail($sformatf("frame start %0d cycles after the CTRL write", frame_start[entry] - written));
          end
        end
        OP_PENDING: begin
          // Time the scan that a pending transfer starts from the setup edge of the write two accesses back, to show
          // that the held writes of a group meet the edge at which that transfer starts
          int entry;
          longint limit;
          realtime delay;
          entry = int'(argument[0]);
          limit = cycle + 2000;
          while (!entry_started[entry] && cycle < limit) @(posedge clk_core);
          if (!entry_started[entry]) begin
            fail($sformatf("pending: the scan of entry %0d did not start", entry));
          end else begin
            delay = tx_en_rise_time - apb_edge_times[0];
            $display("pending: the scan of entry %0d starts %0.2f ns after the first write", entry, delay);
            if (delay < real'(argument[1]) / 1000.0 || delay > real'(argument[2]) / 1000.0)
              fail($sformatf("pending: scan %0.2f ns after the first write, outside %0.2f to %0.2f ns", delay,
                             real'(argument[1]) / 1000.0, real'(argument[2]) / 1000.0));
          end
        end
        OP_SWEEP: begin
          int kind;
          int first;
          bit started_before;
          bit started_after;
          realtime reset_time;
          kind = int'(argument[0]);
          first = int'(argument[2]);
          poll_stop = 1'b0;
          if (kind == 0) fork poll_status(); join_none
          delay_slot(argument[1] * 1ps);
          started_before = next_entry != first;
          reset_time = $realtime;
          pulse_reset(kind, kind == 0 ? int'(4.0 * period_ns * 1000.0) : int'(4.0 * pclk_period_ns * 1000.0), 0);
          // A word lost to the reset is sent again after the next snapshot, which takes about 52 pclk cycles with
          // the confirming snapshot, and the scan starts within 20 cycles of it. 240 cycles (104 pclk) are twice that.
          wait_core(240);
          started_after = next_entry > (started_before ? first + 1 : first);
          if (kind == 1) begin
            $display("sweep: presetn at %0d ps after the CTRL write: scan started before %0d, after %0d",
                     argument[1], started_before, started_after);
          end else begin
            // Classify by busy at the reset. A word may be lost when busy falls within three pclk cycles after
            // the reset, which is five after it at the two-cycle read interval.
            int last_before;
            bit busy_at_reset;
            bit rose_again;
            realtime fall;
            string outcome;
            poll_stop = 1'b1;
            wait (poll_done);
            last_before = -1;
            for (int i = 0; i < poll_count; i++) if (poll_time[i] < reset_time) last_before = i;
            busy_at_reset = last_before < 0 ? 1'b1 : poll_busy[last_before];
            fall = -1.0;
            rose_again = 1'b0;
            for (int i = last_before + 1; i < poll_count; i++) begin
              if (!poll_busy[i] && fall < 0.0) fall = poll_time[i];
              if (poll_busy[i] && !busy_at_reset) rose_again = 1'b1;
            end
            if (!busy_at_reset) outcome = "complete";
            else if (fall >= 0.0 && fall <= reset_time + 5.0 * pclk_period_ns) outcome = "busy fell at the reset";
            else outcome = "busy";
            $display("sweep: core_rst_n at %0d ps after the CTRL write, %s: scan started before %0d, after %0d%s",
                     argument[1], outcome, started_before, started_after,
                     busy_at_reset ? $sformatf(", busy fell %0.1f ns after the reset", fall - reset_time) : "");
            if (outcome == "complete" && started_after)
              fail("scan restarted after a core_rst_n that followed the completed transfer");
            if (outcome == "complete" && rose_again) fail("STATUS.busy rose again after core_rst_n");
            if (outcome == "busy" && !started_after)
              fail($sformatf("transfer lost by core_rst_n at %0d ps with STATUS.busy at 1", argument[1]));
            if (outcome == "busy" && fall < 0.0) fail("STATUS.busy stays 1 after core_rst_n");
          end
        end
        OP_SYNCOFF: begin
          for (int p = 0; p < 4; p++) if (argument[0][p]) suppress_until[p] = cycle + longint'(argument[1]);
          $display("afe: sync marks off for partitions %b from cycle %0d", argument[0][3:0], cycle);
        end
        OP_W1CLOOP: begin
          // Write STATUS back to back, so that one write meets the cycle that sets a sticky bit
          int rises;
          logic last_irq;
          rises = 0;
          last_irq = irq_frame;
          @(negedge pclk);
          psel = 1'b1;
          penable = 1'b0;
          pwrite = 1'b1;
          paddr = 12'h020;
          pwdata = argument[0];
          for (int c = 0; c < int'(argument[1]); c += 2) begin
            @(negedge pclk);
            penable = 1'b1;
            if (!pready || pslverr) fail("STATUS write not accepted");
            if (irq_frame && !last_irq) rises++;
            last_irq = irq_frame;
            @(negedge pclk);
            penable = 1'b0;
            if (irq_frame && !last_irq) rises++;
            last_irq = irq_frame;
          end
          psel = 1'b0;
          pwrite = 1'b0;
          paddr = '0;
          pwdata = '0;
          $display("apb: %0d STATUS writes of %02h, irq_frame rose %0d times", int'(argument[1]) / 2, argument[0],
                   rises);
          if (rises != int'(argument[2]))
            fail($sformatf("irq_frame rose %0d times under back-to-back clears, expected %0d", rises, argument[2]));
        end
        OP_RDLOOP: begin
          // Read FRAMES, TOUCH and STATUS back to back while snapshots arrive
          int slot;
          int frames_seen;
          bit after_seen;
          int reads;
          logic [11:0] addresses [3];
          addresses = '{12'h024, 12'h028, 12'h020};
          slot = 0;
          frames_seen = int'(argument[1]);
          after_seen = 1'b0;
          reads = 0;
          @(negedge pclk);
          psel = 1'b1;
          penable = 1'b0;
          pwrite = 1'b0;
          paddr = addresses[0];
          for (int c = 0; c < int'(argument[0]); c += 2) begin
            logic [31:0] value;
            @(negedge pclk);
            penable = 1'b1;
            value = prdata;
            reads++;
            case (slot)
              0: begin
                if (value[31:16] != 0 || (int'(value[15:0]) != int'(argument[1]) &&
                                          int'(value[15:0]) != int'(argument[1]) + 1))
                  fail($sformatf("FRAMES read %08h, expected %0d or %0d", value, argument[1], argument[1] + 1));
                else if (int'(value[15:0]) < frames_seen) fail("FRAMES went back");
                else if (after_seen && int'(value[15:0]) != int'(argument[1]) + 1)
                  fail("FRAMES older than a TOUCH read before it");
                frames_seen = int'(value[15:0]);
              end
              1: begin
                if (int'(value) == int'(argument[3])) after_seen = 1'b1;
                else if (int'(value) != int'(argument[2]))
                  fail($sformatf("TOUCH read %0d, expected %0d or %0d", value, argument[2], argument[3]));
                if (frames_seen == int'(argument[1]) + 1 && int'(value) != int'(argument[3]))
                  fail($sformatf("TOUCH read %0d after FRAMES showed the new frame", value));
              end
              default: if (!value[1]) fail("STATUS.running 0 while the scan runs");
            endcase
            @(negedge pclk);
            penable = 1'b0;
            slot = (slot + 1) % 3;
            paddr = addresses[slot];
          end
          psel = 1'b0;
          paddr = '0;
          $display("apb: %0d back-to-back status reads, FRAMES from %0d to %0d", reads, argument[1], frames_seen);
          if (frames_seen != int'(argument[1]) + 1) fail("the frame completed during the reads was not seen");
        end
        OP_EDGE: begin
          // Search the offset at which the frame that needs the streaming bank is first dropped. There the last
          // word is accepted in the cycle before the frame's first result, so repeat it until both banks met it.
          int entry;
          int offset;
          int lower;
          int upper;
          bit have_lower;
          bit have_upper;
          int step;
          int trials;
          int last_trial;
          int first_drop [2];
          bit dropped;
          int bank;
          longint limit;
          logic [31:0] counts;
          entry = int'(argument[0]);
          offset = int'($signed(argument[1]));
          lower = 0;
          upper = 0;
          have_lower = 1'b0;
          have_upper = 1'b0;
          step = 1;
          trials = 0;
          last_trial = entry;
          first_drop = '{1 << 30, 1 << 30};
          apb(1'b0, 12'h024, 32'd0, counts, error);
          edge_dropped = int'(counts[31:16]);
          while (!(have_lower && have_upper && upper == lower + 1 && first_drop[0] == upper
                   && first_drop[1] == upper)) begin
            if (entry + 1 > int'(argument[2])) begin
              fail($sformatf("bank edge not found in %0d trials: written up to offset %0d, dropped from %0d", trials,
                             have_lower ? lower : -9999, have_upper ? upper : 9999));
              break;
            end
            edge_trial(entry, offset, dropped, bank);
            if (bank < 0) break;
            trials++;
            last_trial = entry;
            if (dropped) begin
              if (have_lower && offset <= lower)
                fail($sformatf("frame dropped at offset %0d but written at %0d", offset, lower));
              if (!have_upper || offset < upper) upper = offset;
              have_upper = 1'b1;
              if (offset < first_drop[bank]) first_drop[bank] = offset;
              entry += 2;
            end else begin
              if (have_upper && offset >= upper)
                fail($sformatf("frame written at offset %0d but dropped at %0d", offset, upper));
              have_lower = 1'b1;
              lower = offset;
              entry += 1;
            end
            if (!have_upper) offset = lower + step;
            else if (!have_lower) offset = upper - step;
            else if (upper > lower + 1) offset = lower + (upper - lower) / 2;
            else offset = upper;
            step *= 2;
          end
          if (have_lower && have_upper && upper == lower + 1 && first_drop[0] == upper && first_drop[1] == upper)
            $display("bank edge: both banks drop the frame at offset %0d and let it in at %0d, %0d trials", upper,
                     lower, trials);

          // Let the stream run and end the scan with the frame after the last trial, which must be written
          dma_mode = 1;
          limit = cycle + 100000;
          while (!entry_started[last_trial + 1] && cycle < limit) @(posedge clk_core);
          wait_cycle(frame_start[last_trial + 1] + (longint'(64) << entry_log2[last_trial + 1]));
          apb(1'b1, 12'h000, 32'h100, read_data, error);
          limit = cycle + 200000;
          while ((tx_en || idle_cycles < (longint'(8) << entry_log2[last_trial]) + 2048 || dma_valid) && cycle < limit)
            @(posedge clk_core);
          repeat (64) @(posedge pclk);
          apb(1'b0, 12'h024, 32'd0, counts, error);
          $display("bank edge: %0d frames started, FRAMES %0d written and %0d dropped, %0d received", frames_started,
                   counts[15:0], counts[31:16], frames_received);
          if (int'(counts[31:16]) != edge_dropped)
            fail($sformatf("%0d frames dropped after the last trial, so a bank stayed busy",
                           int'(counts[31:16]) - edge_dropped));
          if (int'(counts[15:0]) != frames_received || int'(counts[15:0]) + int'(counts[31:16]) != frames_started)
            fail("FRAMES does not match the frames started and streamed");
          apb(1'b0, 12'h028, 32'd0, counts, error);
          if (int'(counts) != int'(argument[3])) fail($sformatf("TOUCH %0d, expected %0d", counts, argument[3]));
        end
        OP_END: begin
          // Count a repeated last frame as received once it has come whole
          if (expect_count > 0 && expect_frame == expect_count - 1 && expect_kind[expect_frame] == KIND_REPEATED
              && expect_word == 0 && offer_seen[expect_frame])
            expect_frame = expect_count;
          if (expect_frame != expect_count)
            fail($sformatf("%0d of %0d expected frames received", expect_frame, expect_count));
          check_slot();
          $display("FIGURE cycles %0d", cycle);
          if (frame_period_seen > 0 && test_name == "workload") begin
            $display("FIGURE frame_cycles %0d", frame_period_seen);
            $display("FIGURE step_samples %0d", 1 << entry_log2[last_frame_entry]);
          end
          $display("run %s: %0d frames started, %0d frames received, %0d errors", test_name, frames_started,
                   frames_received, errors);
          if (errors == 0) $display("BENCH PASS");
          else $display("BENCH FAIL");
          $finish;
        end
        default: begin
          fail($sformatf("unknown program operation %0d at %0d", op, pc));
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end
  end

endmodule
