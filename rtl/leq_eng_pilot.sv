// Engine pilot removal: one bin's pilot pair in registers, QPSK signs from the pilot sequence.
module leq_eng_pilot (
  input  logic        clk,

  input  logic        restart,        // seed the pilot sequence for bin 0
  input  logic [63:0] read_data,      // pilot RAM read data
  input  logic        capture_a,      // read_data holds window a of the next bin
  input  logic        capture_pair,   // read_data holds window b of the next bin
  input  logic [1:0]  select,         // two cycles ahead: 0 H11, 1 H12, 2 H21, 3 H22

  output logic [35:0] estimate        // 2048 H, {im, re}
);

  // PAIR REGISTERS
  logic [55:0] staged;
  logic [55:0] window_a;
  logic [55:0] window_b;

  always_ff @(posedge clk) begin
    if (capture_a) begin
      staged <= read_data[55:0];
    end
    if (capture_pair) begin
      window_a <= staged;
      window_b <= read_data[55:0];
    end
  end

  // PILOT SEQUENCE
  // Four steps of x^9 + x^5 + 1 per bin: X I, X Q, Y I and Y Q signs, a one meaning negative.
  logic [8:0] sequence_state;
  logic [3:0] step_bits;
  logic [3:0] signs;

  assign step_bits = {sequence_state[8] ^ sequence_state[4], sequence_state[7] ^ sequence_state[3],
                      sequence_state[6] ^ sequence_state[2], sequence_state[5] ^ sequence_state[1]};

  always_ff @(posedge clk) begin
    if (restart) begin
      sequence_state <= 9'h1FF;
    end else if (capture_pair) begin
      sequence_state <= {sequence_state[4:0], step_bits};
      signs <= {step_bits[1], step_bits[2], step_bits[3], sequence_state[0]};
    end
  end

  // SUM OR DIFFERENCE OF THE WINDOWS
  logic        [27:0] word_a;
  logic        [27:0] word_b;
  logic signed [14:0] combined_re;
  logic signed [14:0] combined_im;
  logic               negate_re;
  logic               negate_im;

  assign word_a = select[1] ? window_a[55:28] : window_a[27:0];
  assign word_b = select[1] ? window_b[55:28] : window_b[27:0];

  always_ff @(posedge clk) begin
    if (select[0]) begin
      combined_re <= 15'($signed(word_a[13:0])) - 15'($signed(word_b[13:0]));
      combined_im <= 15'($signed(word_a[27:14])) - 15'($signed(word_b[27:14]));
    end else begin
      combined_re <= 15'($signed(word_a[13:0])) + 15'($signed(word_b[13:0]));
      combined_im <= 15'($signed(word_a[27:14])) + 15'($signed(word_b[27:14]));
    end
    negate_re <= select[0] ? signs[2] : signs[0];
    negate_im <= select[0] ? signs[3] : signs[1];
  end

  // MULTIPLY BY THE CONJUGATE SIGN
  // (re + j im)(s_i - j s_q) = (s_i re + s_q im) + j (s_i im - s_q re), each negation as a
  // complement with its one added in the same sum
  logic signed [16:0] estimate_re;
  logic signed [16:0] estimate_im;

  assign estimate_re = (17'(combined_re) ^ {17{negate_re}}) + (17'(combined_im) ^ {17{negate_im}})
                     + 17'(negate_re) + 17'(negate_im);
  assign estimate_im = (17'(combined_im) ^ {17{negate_re}}) + (17'(combined_re) ^ {17{!negate_im}})
                     + 17'(negate_re) + 17'(!negate_im);

  always_ff @(posedge clk) begin
    estimate <= {18'(estimate_im), 18'(estimate_re)};
  end

endmodule
