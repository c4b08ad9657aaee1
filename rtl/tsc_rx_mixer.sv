// Receive mixer

module tsc_rx_mixer #(
  parameter int LANES = 2
) (
  input  logic                   clock,
  input  logic                   scan_enable,
  input  logic                   enable,
  input  logic [LANES*12-1:0]    samples,
  input  logic [31:0]            references,
  output logic [LANES*80-1:0]    products
);

  logic mixer_clock;

  tsc_clock_gate mixer_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clock (mixer_clock)
  );

  // Multiply each lane by cos f1, sin f1, cos f2 and sin f2
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_mixer
    logic signed [11:0] sample;

    assign sample = samples[lane*12 +: 12];

    for (genvar term = 0; term < 4; term++) begin : term_mixer
      logic [7:0]         reference;
      logic [8:0]         extended;
      logic signed [19:0] rows [4];
      logic [6:0]         negate_bits;
      logic signed [19:0] product;
      logic signed [19:0] product_q;

      assign reference = references[31 - term*8 -: 8];
      assign extended  = {reference, 1'b0};

      // Recode the reference in radix 4, one row per digit
      for (genvar digit = 0; digit < 4; digit++) begin : booth_row
        logic [2:0]         bits;
        logic               one;
        logic               two;
        logic               negate;
        logic signed [12:0] selected;
        logic signed [12:0] inverted;

        assign bits     = extended[2*digit +: 3];
        assign one      = bits[1] ^ bits[0];
        assign two      = (bits == 3'b100) || (bits == 3'b011);
        assign negate   = bits[2];
        assign selected = one ? 13'(sample) : (two ? 13'(sample) <<< 1 : 13'sd0);

        assign inverted = selected ^ {13{negate}};

        assign rows[digit]          = 20'(inverted) <<< (2*digit);
        assign negate_bits[2*digit] = negate;
        if (digit < 3) begin : gap
          assign negate_bits[2*digit + 1] = 1'b0;
        end
      end

      // Add the rows, completing each negation with its carry bit
      assign product = rows[0] + rows[1] + rows[2] + rows[3] + $signed({13'd0, negate_bits});

      always_ff @(posedge mixer_clock) begin
        product_q <= product;
      end

      assign products[lane*80 + term*20 +: 20] = product_q;
    end
  end

endmodule
