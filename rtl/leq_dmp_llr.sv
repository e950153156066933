// Max-log LLRs by ring and sector, one bit per cycle through a seven-stage pipeline.
module leq_dmp_llr (
  input  logic              clk,
  input  logic [15:0]       tick,
  input  logic [1:0][15:0]  theta,
  input  logic [1:0][1:0]   ring,
  input  logic [1:0][1:0]   position,
  input  logic [1:0][12:0]  inner_distance,
  input  logic [1:0][12:0]  outer_distance,
  input  logic              apsk32,
  input  logic [12:0]       radius1,
  input  logic [12:0]       radius2,
  input  logic [12:0]       radius3,
  input  logic [7:0]        llr_scale,
  output logic [49:0]       word
);

  localparam logic [12:0] DistanceMax = 13'd8191;

  // ITEM SELECT
  // X bits 0 to 4 enter at ticks 3 to 7 and Y bits 0 to 4 at ticks 8 to 12. The item is
  // decoded one cycle ahead into flops.
  logic        pol;
  logic [2:0]  bit_index;
  logic [15:0] item_theta;
  logic [1:0]  item_ring;
  logic [1:0]  item_position;
  logic [12:0] item_inner;
  logic [12:0] item_outer;
  logic [13:0] v;
  logic        odd;

  always_ff @(posedge clk) begin
    pol <= |tick[15:7];
    bit_index[0] <= tick[3] || tick[5] || tick[8] || tick[10];
    bit_index[1] <= tick[4] || tick[5] || tick[9] || tick[10];
    bit_index[2] <= tick[6] || tick[11];
  end

  assign item_theta = theta[pol];
  assign item_ring = ring[pol];
  assign item_position = position[pol];
  assign item_inner = inner_distance[pol];
  assign item_outer = outer_distance[pol];
  assign v = item_theta[13:0];
  assign odd = item_theta[14];

  // DECIDED BIT
  logic value;

  always_comb begin
    case (bit_index)
      3'd0: value = item_theta[15];
      3'd1: value = item_theta[15] ^ item_theta[14];
      3'd2: value = (item_ring == 2'd0) || item_position[1];
      3'd3: value = (item_ring == 2'd0) || (item_position == 2'd0)
                 || (item_ring == 2'd2 && item_position == 2'd3);
      default: value = (item_ring == 2'd2);
    endcase
  end

  // ANGLE CANDIDATE
  logic        angle_valid;
  logic [14:0] boundary;

  always_comb begin
    angle_valid = 1'b1;
    boundary = 15'd0;
    case (bit_index)
      3'd0: boundary = odd ? 15'd16384 : 15'd0;
      3'd1: boundary = odd ? 15'd0 : 15'd16384;
      3'd2: begin
        angle_valid = (item_ring != 2'd0);
        if (item_ring == 2'd1) begin
          boundary = odd ? 15'd5462 : 15'd10923;
        end else begin
          boundary = 15'd8192;
        end
      end
      3'd3: begin
        angle_valid = (item_ring != 2'd0);
        if (item_ring == 2'd1) begin
          boundary = odd ? 15'd10923 : 15'd5462;
        end else begin
          boundary = v[13] ? 15'd12288 : 15'd4096;
        end
      end
      default: angle_valid = 1'b0;
    endcase
  end

  logic [12:0] radius;

  assign radius = (item_ring == 2'd0) ? radius1 : (item_ring == 2'd1) ? radius2 : radius3;

  // RING CANDIDATE
  logic        ring_valid;
  logic [12:0] ring_now;

  always_comb begin
    ring_valid = 1'b1;
    ring_now = item_outer;
    if (bit_index < 3'd2) begin
      ring_valid = 1'b0;
    end else if (bit_index == 3'd2 || bit_index == 3'd3) begin
      if (item_ring == 2'd0) begin
        ring_now = item_inner;
      end else if (item_ring == 2'd1) begin
        if (!value) begin
          ring_now = (apsk32 && item_outer < item_inner) ? item_outer : item_inner;
        end else begin
          ring_valid = apsk32;
        end
      end
    end
  end

  // STAGE 0: ITEM FIELDS
  logic [13:0] v0;
  logic [14:0] boundary0;
  logic        angle_valid0;
  logic [12:0] radius0;
  logic [12:0] ring0;
  logic        ring_valid0;
  logic        value0;
  logic        zero0;

  always_ff @(posedge clk) begin
    v0 <= v;
    boundary0 <= boundary;
    angle_valid0 <= angle_valid;
    radius0 <= radius;
    ring0 <= ring_now;
    ring_valid0 <= ring_valid;
    value0 <= value;
    zero0 <= (bit_index == 3'd4) && !apsk32;
  end

  // STAGE 1: ANGLE DISTANCE AND ARC WEIGHT
  // The rounding constant of the 2^-4 step is folded into both differences.
  logic [15:0] above;
  logic [15:0] below;
  logic [20:0] radius_scaled;
  logic [10:0] angle1;
  logic [12:0] weight1;
  logic        angle_valid1;
  logic [12:0] ring1;
  logic        ring_valid1;
  logic        value1;
  logic        zero1;

  assign above = {2'b0, v0} + 16'd8 - {1'b0, boundary0};
  assign below = {1'b0, boundary0} + 16'd8 - {2'b0, v0};
  assign radius_scaled = {1'b0, radius0, 7'b0} + {2'b0, radius0, 6'b0} + {5'b0, radius0, 3'b0}
                       + {8'b0, radius0} + 21'd128;

  always_ff @(posedge clk) begin
    angle1 <= ({1'b0, v0} >= boundary0) ? above[14:4] : below[14:4];
    weight1 <= radius_scaled[20:8];
    angle_valid1 <= angle_valid0;
    ring1 <= ring0;
    ring_valid1 <= ring_valid0;
    value1 <= value0;
    zero1 <= zero0;
  end

  // STAGE 2: ARC PARTIAL PRODUCTS
  logic [18:0] arc_low2;
  logic [17:0] arc_high2;
  logic        angle_valid2;
  logic [12:0] ring2;
  logic        ring_valid2;
  logic        value2;
  logic        zero2;

  always_ff @(posedge clk) begin
    arc_low2 <= angle1[5:0] * weight1;
    arc_high2 <= angle1[10:6] * weight1;
    angle_valid2 <= angle_valid1;
    ring2 <= ring1;
    ring_valid2 <= ring_valid1;
    value2 <= value1;
    zero2 <= zero1;
  end

  // STAGE 3: ARC
  logic [23:0] arc_sum;
  logic [12:0] arc3;
  logic        angle_valid3;
  logic [12:0] ring3;
  logic        ring_valid3;
  logic        value3;
  logic        zero3;

  assign arc_sum = {arc_high2, 6'b0} + 24'(arc_low2) + 24'd128;

  always_ff @(posedge clk) begin
    arc3 <= (arc_sum[23:8] > 16'(DistanceMax)) ? DistanceMax : arc_sum[20:8];
    angle_valid3 <= angle_valid2;
    ring3 <= ring2;
    ring_valid3 <= ring_valid2;
    value3 <= value2;
    zero3 <= zero2;
  end

  // STAGE 4: DISTANCE
  logic [12:0] angle_side;
  logic [12:0] ring_side;
  logic [12:0] distance4;
  logic        value4;
  logic        zero4;

  assign angle_side = angle_valid3 ? arc3 : DistanceMax;
  assign ring_side = ring_valid3 ? ring3 : DistanceMax;

  always_ff @(posedge clk) begin
    distance4 <= (ring_side < angle_side) ? ring_side : angle_side;
    value4 <= value3;
    zero4 <= zero3;
  end

  // STAGE 5: SCALE PARTIAL PRODUCTS
  logic [16:0] scale_low5;
  logic [16:0] scale_high5;
  logic        value5;
  logic        zero5;

  always_ff @(posedge clk) begin
    scale_low5 <= distance4 * llr_scale[3:0];
    scale_high5 <= distance4 * llr_scale[7:4];
    value5 <= value4;
    zero5 <= zero4;
  end

  // STAGE 6: ROUND AND SATURATE
  // A negative LLR rounds half up as the negated magnitude of (product + 2047) / 2^12.
  logic [21:0] scaled;
  logic [9:0]  magnitude;
  logic [4:0]  llr;

  assign scaled = {1'b0, scale_high5, 4'b0} + 22'(scale_low5) + (value5 ? 22'd2047 : 22'd2048);
  assign magnitude = scaled[21:12];

  always_comb begin
    if (zero5) begin
      llr = 5'd0;
    end else if (value5) begin
      llr = (magnitude >= 10'd16) ? 5'b10000 : 5'(-magnitude);
    end else begin
      llr = (magnitude >= 10'd15) ? 5'b01111 : magnitude[4:0];
    end
  end

  // WORD ASSEMBLY
  // The register shifts every frame-time cycle, so it holds the ten LLRs of a symbol one cycle after the last.
  always_ff @(posedge clk) begin
    word <= {llr, word[49:5]};
  end

endmodule
