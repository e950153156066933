// Engine sequencer: start handshake, pass 1 at five cycles a bin, pass 2 in groups of bins.
module leq_eng_seq #(
  parameter int NumRegs = leq_pkg::NumRegs,
  parameter int AddrBits = $clog2(NumRegs)
) (
  input  logic                clk,
  input  logic                core_rst,

  // START
  input  logic                eng_start,
  input  logic                phase_valid,
  input  logic [15:0]         cfg_noise_load,
  input  logic [2:0]          cfg_smooth_shift,
  input  logic                phasor_ready,
  input  logic                last_write,
  output logic                running,
  output logic                phasor_start,
  output logic                pass1_busy,
  output logic [15:0]         noise_load,
  output logic [2:0]          smooth_shift,
  output logic                first_update,

  // PILOT RAM AND PILOT REMOVAL
  output logic                pilot_read_en,
  output logic [6:0]          pilot_read_addr,
  output logic                pilot_capture_a,
  output logic                pilot_capture_pair,
  output logic [1:0]          pilot_select,

  // ESTIMATE RAM
  output logic                estimate_enable,
  output logic                estimate_write,
  output logic [5:0]          estimate_addr,
  output logic [1:0]          estimate_field_a,
  output logic [1:0]          estimate_field_b,

  // REGISTER FILE READS OF THE NEXT CYCLE
  output logic [AddrBits-1:0] read_addr_next [4],

  // MULTIPLIER ISSUE
  output logic                mul_valid,
  output logic [3:0]          mul_form,
  output logic [1:0]          mul_source_a,   // 0 register, 1 pilot removal, 2 estimate RAM
  output logic                mul_source_b,   // 0 register, 1 estimate RAM
  output logic                mul_accumulate,
  output logic                mul_load,
  output logic [1:0]          mul_shift,
  output logic                mul_half,
  output logic                mul_det,
  output logic [1:0]          mul_write_en,
  output logic [AddrBits-1:0] mul_write_addr,
  output logic                mul_coef,
  output logic [1:0]          mul_field,
  output logic [5:0]          mul_bin,

  // ADDER ISSUE
  output logic                add_valid,
  output logic [AddrBits-1:0] add_addr
);

  localparam int Bins = 64;
  localparam int Slots = NumRegs / 3;
  localparam int Pass1Last = 5 * (Bins - 1) + 21;

  // PASS 2 STEPS
  // G11, G22, G12, determinant, U11 and U22, U12, coefficients
  localparam int Steps = 7;

  // result latencies from issue
  localparam int MulLatency = 6;
  localparam int ReciprocalLatency = 11;

  function automatic int step_length(input int step);
    case (step)
      2: return (2 * Slots > Slots + MulLatency) ? 2 * Slots : Slots + MulLatency;
      3: return (Slots > ReciprocalLatency) ? Slots : ReciprocalLatency;
      5: return (Slots > MulLatency - 1) ? Slots : MulLatency - 1;
      6: return 8 * Slots;
      default: return Slots;
    endcase
  endfunction

  // FORMS AND SHIFTS OF THE MULTIPLIER
  localparam logic [3:0] FormMul = 4'd0;
  localparam logic [3:0] FormMulConj = 4'd1;
  localparam logic [3:0] FormNegMulConj = 4'd2;
  localparam logic [3:0] FormNegConjConj = 4'd3;
  localparam logic [3:0] FormScale = 4'd4;
  localparam logic [3:0] FormImagConj = 4'd5;
  localparam logic [3:0] FormRealConj = 4'd6;
  localparam logic [3:0] FormNorm = 4'd7;
  localparam logic [3:0] FormDet = 4'd8;

  localparam logic [1:0] ShiftRotate = 2'd0;
  localparam logic [1:0] ShiftScale = 2'd1;
  localparam logic [1:0] ShiftGram = 2'd2;
  localparam logic [1:0] ShiftCoef = 2'd3;

  localparam logic [1:0] SourceRegister = 2'd0;
  localparam logic [1:0] SourcePilot = 2'd1;
  localparam logic [1:0] SourceEstimate = 2'd2;

  typedef enum logic [2:0] {
    ModeIdle,
    ModePhasor,
    ModePass1,
    ModePass2,
    ModeFinish
  } mode_t;

  mode_t mode;
  logic  start_pending;
  logic  accept;

  // START HANDSHAKE
  assign accept = start_pending && phase_valid && (mode == ModeIdle);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_pending <= 1'b0;
      first_update <= 1'b1;
    end else begin
      if (eng_start) begin
        start_pending <= 1'b1;
      end else if (accept) begin
        start_pending <= 1'b0;
      end
      if (mode == ModePass2) begin
        first_update <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      noise_load <= cfg_noise_load;
      smooth_shift <= cfg_smooth_shift;
    end
  end

  assign phasor_start = accept;
  assign running = (mode != ModeIdle);

  // COUNTERS
  logic [2:0]     phase;          // pass 1: cycle within the bin's five
  logic [6:0]     bin_count;      // pass 1: bins started
  logic [6:0]     group_base;     // pass 2: first bin of the group
  logic [2:0]     step;           // pass 2
  logic [6:0]     step_cycle;     // pass 2
  logic [8:0]     pass1_time;
  logic           step_end;
  logic           group_end;

  assign pass1_time = 9'(5 * bin_count) + 9'(phase);
  assign step_end = (step_cycle == 7'(step_length(int'(step)) - 1));
  assign group_end = step_end && (step == 3'(Steps - 1));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      mode <= ModeIdle;
      phase <= '0;
      bin_count <= '0;
      group_base <= '0;
      step <= '0;
      step_cycle <= '0;
    end else if (last_write) begin
      mode <= ModeIdle;
    end else begin
      case (mode)
        ModeIdle: begin
          if (accept) begin
            mode <= ModePhasor;
          end
        end
        ModePhasor: begin
          phase <= '0;
          bin_count <= '0;
          if (phasor_ready) begin
            mode <= ModePass1;
          end
        end
        ModePass1: begin
          group_base <= '0;
          step <= '0;
          step_cycle <= '0;
          if (pass1_time == 9'(Pass1Last)) begin
            mode <= ModePass2;
          end else if (phase == 3'd4) begin
            phase <= '0;
            bin_count <= bin_count + 7'd1;
          end else begin
            phase <= phase + 3'd1;
          end
        end
        ModePass2: begin
          if (!step_end) begin
            step_cycle <= step_cycle + 7'd1;
          end else begin
            step_cycle <= '0;
            if (group_end) begin
              step <= '0;
              group_base <= group_base + 7'(Slots);
              if (group_base + 7'(Slots) >= 7'(Bins)) begin
                mode <= ModeFinish;
              end
            end else begin
              step <= step + 3'd1;
            end
          end
        end
        default: begin
          // finishing: wait for the write of bin 63
        end
      endcase
    end
  end

  // PASS 1 DECODE
  // Events of bin b are decoded at fixed offsets from the cycle in which bin_count is b and
  // phase is 0, so offset 5q + r fires at phase r for bin bin_count - q. Issue events act two
  // cycles after their decode, RAM accesses and pilot selects one cycle after.
  logic       pass1;
  logic [6:0] bin0;
  logic [6:0] bin1;
  logic [6:0] bin2;
  logic [6:0] bin3;
  logic [6:0] bin4;

  assign pass1 = (mode == ModePass1);
  assign bin0 = bin_count;
  assign bin1 = bin_count - 7'd1;
  assign bin2 = bin_count - 7'd2;
  assign bin3 = bin_count - 7'd3;
  assign bin4 = bin_count - 7'd4;

  function automatic logic [AddrBits-1:0] set_reg(input logic odd, input logic [1:0] index);
    return AddrBits'(2 + 4 * int'(odd) + int'(index));
  endfunction

  // PASS 2 DECODE
  logic       pass2;
  logic [6:0] slot_wide;
  logic [2:0] op_in_bin;
  logic       op_valid;
  logic [6:0] bin_wide;
  logic [AddrBits-1:0] gram_reg;
  logic [AddrBits-1:0] cross_reg;
  logic [AddrBits-1:0] inverse_reg;

  assign pass2 = (mode == ModePass2);
  assign op_in_bin = (step == 3'd6) ? step_cycle[2:0] : (step == 3'd2) ? {2'b00, step_cycle[0]} : 3'd0;
  assign slot_wide = (step == 3'd6) ? (step_cycle >> 3) : (step == 3'd2) ? (step_cycle >> 1) : step_cycle;
  assign bin_wide = group_base + slot_wide;
  assign op_valid = pass2 && (slot_wide < 7'(Slots)) && (bin_wide < 7'(Bins));
  assign gram_reg = AddrBits'(3 * int'(slot_wide));
  assign cross_reg = AddrBits'(3 * int'(slot_wide) + 1);
  assign inverse_reg = AddrBits'(3 * int'(slot_wide) + 2);

  // DECODED CYCLE
  typedef struct packed {
    logic                mul_valid;
    logic [3:0]          mul_form;
    logic [1:0]          mul_source_a;
    logic                mul_source_b;
    logic                mul_accumulate;
    logic                mul_load;
    logic [1:0]          mul_shift;
    logic                mul_det;
    logic [1:0]          mul_write_en;
    logic [AddrBits-1:0] mul_write_addr;
    logic                mul_coef;
    logic [1:0]          mul_field;
    logic [5:0]          bin;
    logic [1:0]          field_a;
    logic [1:0]          field_b;
    logic                add_valid;
    logic [AddrBits-1:0] add_addr;
    logic                capture_a;
    logic                capture_pair;
  } issue_t;

  issue_t              decoded;
  issue_t              issue1;
  issue_t              issue2;
  logic [AddrBits-1:0] read_decoded [4];
  logic                read_pilot;
  logic [6:0]          read_pilot_addr;
  logic                read_estimate;
  logic [5:0]          read_estimate_addr;
  logic                write_estimate;
  logic [5:0]          write_estimate_addr;
  logic [1:0]          pilot_choice;

  always_comb begin
    decoded = '0;
    read_decoded = '{default: '0};
    read_pilot = 1'b0;
    read_pilot_addr = '0;
    read_estimate = 1'b0;
    read_estimate_addr = '0;
    write_estimate = 1'b0;
    write_estimate_addr = '0;
    pilot_choice = '0;

    if (pass1) begin
      // pilot reads and pair captures at offsets 1 and 2
      if (phase == 3'd1 && bin0 < 7'd64) begin
        read_pilot = 1'b1;
        read_pilot_addr = {1'b0, bin0[5:0]};
      end
      if (phase == 3'd2 && bin0 < 7'd64) begin
        read_pilot = 1'b1;
        read_pilot_addr = {1'b1, bin0[5:0]};
      end
      decoded.capture_a = (phase == 3'd1) && (bin0 < 7'd64);
      decoded.capture_pair = (phase == 3'd2) && (bin0 < 7'd64);

      // pilot removal selects at offsets 4 to 7
      if (phase == 3'd4) begin
        pilot_choice = 2'd0;
      end else begin
        pilot_choice = 2'(phase + 3'd1);
      end

      // rotations at offsets 5 to 8, not written back
      if (phase <= 3'd3 && bin1 < 7'd64) begin
        decoded.mul_valid = 1'b1;
      end
      decoded.mul_form = FormMul;
      decoded.mul_source_a = SourcePilot;
      decoded.mul_shift = ShiftRotate;
      read_decoded[1] = AddrBits'(phase[0]);

      // estimate read at offset 10
      if (phase == 3'd0 && bin2 < 7'd64) begin
        read_estimate = 1'b1;
        read_estimate_addr = bin2[5:0];
      end

      // smoothing at offsets 11 to 14, taking each rotation straight from the multiplier
      if (phase >= 3'd1 && bin2 < 7'd64) begin
        decoded.add_valid = 1'b1;
        decoded.field_b = 2'(phase - 3'd1);
        decoded.add_addr = set_reg(bin2[0], decoded.field_b);
      end

      // estimate word read at offset 19, written to the RAM at offset 21
      if (phase == 3'd4 && bin3 < 7'd64) begin
        for (int p = 0; p < 4; p++) begin
          read_decoded[p] = set_reg(bin3[0], 2'(p));
        end
      end
      if (phase == 3'd1 && bin4 < 7'd64) begin
        write_estimate = 1'b1;
        write_estimate_addr = bin4[5:0];
      end
    end

    if (op_valid) begin
      decoded.mul_valid = 1'b1;
      decoded.bin = bin_wide[5:0];
      decoded.mul_source_a = SourceEstimate;
      decoded.mul_source_b = 1'b1;
      decoded.mul_shift = ShiftGram;
      read_decoded[0] = gram_reg;
      read_decoded[1] = inverse_reg;
      case (step)
        3'd0: begin
          decoded.mul_form = FormNorm;
          decoded.mul_load = 1'b1;
          decoded.field_a = 2'd0;
          decoded.field_b = 2'd2;
          decoded.mul_write_en = 2'b01;
          decoded.mul_write_addr = gram_reg;
        end
        3'd1: begin
          decoded.mul_form = FormNorm;
          decoded.mul_load = 1'b1;
          decoded.field_a = 2'd1;
          decoded.field_b = 2'd3;
          decoded.mul_write_en = 2'b10;
          decoded.mul_write_addr = gram_reg;
        end
        3'd2: begin
          decoded.mul_form = FormMulConj;
          decoded.field_a = {op_in_bin[0], 1'b1};
          decoded.field_b = {op_in_bin[0], 1'b0};
          decoded.mul_accumulate = op_in_bin[0];
          decoded.mul_write_en = {2{op_in_bin[0]}};
          decoded.mul_write_addr = cross_reg;
        end
        3'd3: begin
          decoded.mul_form = FormDet;
          decoded.mul_source_a = SourceRegister;
          decoded.mul_source_b = 1'b0;
          decoded.mul_det = 1'b1;
          decoded.mul_write_addr = inverse_reg;
          read_decoded[1] = cross_reg;
        end
        3'd4, 3'd5: begin
          decoded.mul_form = FormScale;
          decoded.mul_source_a = SourceRegister;
          decoded.mul_source_b = 1'b0;
          decoded.mul_shift = ShiftScale;
          decoded.mul_write_en = 2'b11;
          decoded.mul_write_addr = (step == 3'd4) ? gram_reg : cross_reg;
          read_decoded[0] = (step == 3'd4) ? gram_reg : cross_reg;
        end
        default: begin
          // W11, W12, W21, W22, each the sum of two products
          decoded.mul_source_a = SourceRegister;
          decoded.mul_shift = ShiftCoef;
          decoded.field_b = {op_in_bin[1], op_in_bin[0]};
          decoded.mul_accumulate = op_in_bin[0];
          decoded.mul_coef = op_in_bin[0];
          decoded.mul_field = op_in_bin[2:1];
          case (op_in_bin)
            3'd0, 3'd2: decoded.mul_form = FormImagConj;
            3'd1, 3'd3: decoded.mul_form = FormNegMulConj;
            3'd4, 3'd6: decoded.mul_form = FormNegConjConj;
            default: decoded.mul_form = FormRealConj;
          endcase
          read_decoded[0] = (op_in_bin == 3'd1 || op_in_bin == 3'd3 || op_in_bin == 3'd4 || op_in_bin == 3'd6)
                          ? cross_reg : gram_reg;
        end
      endcase
      read_estimate = (step <= 3'd2) || (step == 3'd6);
      read_estimate_addr = bin_wide[5:0];
    end
  end

  // DECODE REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      issue1 <= '0;
      issue2 <= '0;
    end else begin
      issue1 <= decoded;
      issue2 <= issue1;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_next <= read_decoded;
    pilot_read_addr <= read_pilot_addr;
    pilot_select <= pilot_choice;
    estimate_addr <= write_estimate ? write_estimate_addr : read_estimate_addr;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pilot_read_en <= 1'b0;
      estimate_enable <= 1'b0;
      estimate_write <= 1'b0;
      pass1_busy <= 1'b0;
    end else begin
      pilot_read_en <= read_pilot;
      estimate_enable <= read_estimate || write_estimate;
      estimate_write <= write_estimate;
      if (accept) begin
        pass1_busy <= 1'b1;
      end else if (pilot_read_en && pilot_read_addr == 7'd127) begin
        pass1_busy <= 1'b0;
      end
    end
  end

  // ISSUE OUTPUTS
  assign mul_valid = issue2.mul_valid;
  assign mul_form = issue2.mul_form;
  assign mul_source_a = issue2.mul_source_a;
  assign mul_source_b = issue2.mul_source_b;
  assign mul_accumulate = issue2.mul_accumulate;
  assign mul_load = issue2.mul_load;
  assign mul_shift = issue2.mul_shift;
  assign mul_half = (issue2.bin == 6'd16) || (issue2.bin == 6'd48);
  assign mul_det = issue2.mul_det;
  assign mul_write_en = issue2.mul_write_en;
  assign mul_write_addr = issue2.mul_write_addr;
  assign mul_coef = issue2.mul_coef;
  assign mul_field = issue2.mul_field;
  assign mul_bin = issue2.bin;
  assign estimate_field_a = issue2.field_a;
  assign estimate_field_b = issue2.field_b;
  assign add_valid = issue2.add_valid;
  assign add_addr = issue2.add_addr;
  assign pilot_capture_a = issue2.capture_a;
  assign pilot_capture_pair = issue2.capture_pair;

endmodule
