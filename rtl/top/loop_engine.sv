// Loop filter engine: one tracking record at a time, PLL with FLL assist and DLL.
module loop_engine
  import l2c_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // TRACKING RECORD IN
  input  logic         trk_valid,
  output logic         trk_ready,
  input  logic [1:0]   trk_tile,
  input  logic [31:0]  trk_header,
  input  logic [223:0] trk_words,

  // LOOP GAINS
  input  logic [15:0]  gains,

  // LOOP STATE ACCESS
  input  logic         st_req,
  input  logic         st_we,
  input  logic [6:0]   st_addr,
  input  logic [63:0]  st_wdata,
  output logic         st_ack,
  output logic [63:0]  st_rdata,        // straight from the SRAM, valid with st_ack

  // LOOP COMMAND
  output logic         lcmd_valid,
  input  logic         lcmd_ready,
  output logic [1:0]   lcmd_tile,
  output logic [3:0]   lcmd_channel,
  output logic [3:0]   lcmd_number,
  output logic [31:0]  lcmd_carrier,
  output logic [31:0]  lcmd_code,

  // TRACKING MEASUREMENT
  output logic         mrec_valid,
  input  logic         mrec_ready,
  output logic [319:0] mrec_words
);

  // round(2^32 / 1200), split at bit 16 for the multiplier
  localparam logic [16:0] AID_LOW = 17'd40195;
  localparam logic [16:0] AID_HIGH = 17'd54;

  typedef enum logic [3:0] {
    S_IDLE,
    S_READ0,
    S_READ1,
    S_CHECK,
    S_CORDIC,
    S_DIVIDE,
    S_FLL,
    S_NORMALISE,
    S_UPDATE,
    S_WRITE0,
    S_WRITE1
  } state_t;

  typedef enum logic [1:0] {
    JOB_PROMPT,
    JOB_EARLY,
    JOB_LATE,
    JOB_FLL
  } job_t;

  state_t state;
  job_t   job;
  logic [3:0] step;
  logic       take;

  // RECORD
  logic        record_clk;
  logic [1:0]  rec_tile;
  logic [3:0]  rec_channel;
  logic [5:0]  rec_global;
  logic        rec_stale;
  logic [3:0]  rec_number;
  logic [15:0] rec_word;
  logic [31:0] rec_early;
  logic [31:0] rec_prompt;
  logic [31:0] rec_late;
  logic [31:0] rec_cm;
  logic [31:0] rec_carrier_phase;
  logic [31:0] rec_code_phase;
  logic [14:0] rec_count;
  logic [15:0] rec_gains;

  // STATE READ BACK
  logic [31:0] f_int;
  logic [15:0] prev_i;
  logic [15:0] prev_q;
  logic [15:0] prev_word;
  logic        fll_on;
  logic        discard;

  // RESULTS
  logic [15:0] tp;
  logic [15:0] tf;
  logic [15:0] e;
  logic [16:0] r_early;
  logic [31:0] carr;
  logic [33:0] acc;                     // low 32 bits hold code at the end
  logic [32:0] fll_dot;                 // shifts with the cross sum in acc
  logic        e_negative;
  logic        e_zero;
  logic        normalise_start;
  logic        normalise_more;

  // STATE SRAM
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        engine_access;
  logic        engine_write;
  logic        host_write;
  logic        bus_issue;
  logic        bus_pending;

  // CORDIC, DIVIDER AND MULTIPLIER
  logic               cordic_start;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic               cordic_done;
  logic signed [15:0] cordic_angle;
  logic        [18:0] cordic_magnitude;
  logic               divider_start;
  logic        [17:0] r_sum;
  logic        [17:0] r_difference;
  logic        [16:0] r_reverse;
  logic        [16:0] r_distance;
  logic               divider_done;
  logic        [15:0] quotient;
  logic        [14:0] e_magnitude;
  logic        [1:0]  mul_a_select;
  logic        [1:0]  mul_b_select;
  logic signed [16:0] mul_a;
  logic signed [16:0] mul_b;
  logic signed [33:0] product;

  // ALU
  typedef enum logic [1:0] {
    A_ZERO,
    A_ACC,
    A_ACC_SHIFTED,
    A_F_INT
  } alu_a_t;

  typedef enum logic [1:0] {
    B_GAIN,
    B_PRODUCT,
    B_QUARTER
  } alu_b_t;

  typedef enum logic [1:0] {
    G_TP,
    G_TF,
    G_E
  } gain_value_t;

  logic        alu_enable;
  alu_a_t      alu_a_select;
  alu_b_t      alu_b_select;
  logic        alu_subtract;
  gain_value_t gain_value_select;
  logic [1:0]  gain_shift_select;
  logic [15:0] gain_value;
  logic [3:0]  gain_shift;
  logic signed [19:0] gain_term;
  logic [33:0] alu_a;
  logic [33:0] alu_b;
  logic [33:0] alu_sum;

  // TAKE A RECORD
  // A record is taken only when both outputs of the last update are gone,
  // because the measurement words are read from the record registers.
  assign take = state == S_IDLE && trk_valid && !lcmd_valid && !mrec_valid;
  assign trk_ready = take;

  clk_gate u_record_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_tile <= trk_tile;
    rec_channel <= trk_header[27:24];
    rec_global <= 6'({trk_tile, 3'b000}) + 6'({trk_tile, 2'b00}) + 6'(trk_header[27:24]);
    rec_stale <= trk_header[23];
    rec_number <= trk_header[19:16];
    rec_word <= trk_header[15:0];
    rec_early <= trk_words[31:0];
    rec_prompt <= trk_words[63:32];
    rec_late <= trk_words[95:64];
    rec_cm <= trk_words[127:96];
    rec_carrier_phase <= trk_words[159:128];
    rec_code_phase <= trk_words[191:160];
    rec_count <= trk_words[206:192];
    rec_gains <= gains;
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      job <= JOB_PROMPT;
      step <= '0;
      lcmd_valid <= 1'b0;
      mrec_valid <= 1'b0;
    end else begin
      if (lcmd_ready) begin
        lcmd_valid <= 1'b0;
      end
      if (mrec_ready) begin
        mrec_valid <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (take) begin
            state <= trk_header[23] ? S_READ1 : S_READ0;
          end
        end

        S_READ0: begin
          state <= S_READ1;
        end

        S_READ1: begin
          state <= S_CHECK;
        end

        S_CHECK: begin
          state <= rec_stale ? S_WRITE1 : S_CORDIC;
        end

        S_CORDIC: begin
          if (cordic_done) begin
            case (job)
              JOB_PROMPT: job <= JOB_EARLY;
              JOB_EARLY:  job <= JOB_LATE;
              default:    job <= JOB_PROMPT;
            endcase
            if (job == JOB_LATE) begin
              state <= S_DIVIDE;
            end else if (job == JOB_FLL) begin
              step <= '0;
              state <= S_UPDATE;
            end
          end
        end

        S_DIVIDE: begin
          if (divider_done || e_zero) begin
            step <= '0;
            state <= fll_on ? S_FLL : S_UPDATE;
          end
        end

        S_FLL: begin
          step <= step + 4'd1;
          if (step == 4'd7 && normalise_start) begin
            state <= S_NORMALISE;
          end
          if (step == 4'd8) begin
            job <= JOB_FLL;
            state <= S_CORDIC;
          end
        end

        // Step stays at 8, which starts the CORDIC on the way back.
        S_NORMALISE: begin
          if (!normalise_more) begin
            state <= S_FLL;
          end
        end

        S_UPDATE: begin
          step <= step + 4'd1;
          if (step == 4'd12) begin
            state <= S_WRITE0;
          end
        end

        S_WRITE0: begin
          state <= S_WRITE1;
        end

        S_WRITE1: begin
          lcmd_valid <= !rec_stale && !discard;
          mrec_valid <= !discard;
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // STATE WORDS
  always_ff @(posedge clk) begin
    if (state == S_READ1) begin
      f_int <= sram_rdata[31:0];
      prev_i <= sram_rdata[47:32];
      prev_q <= sram_rdata[63:48];
    end

    if (state == S_CHECK) begin
      prev_word <= sram_rdata[15:0];
      fll_on <= sram_rdata[16] && sram_rdata[15:0] == rec_word - 16'd64;
    end

    if (state == S_UPDATE && step == 4'd2) begin
      f_int <= acc[31:0];
    end
  end

  // DISCARD
  // A record whose assignment number is not the one in loop state word 1 belongs to an earlier
  // assignment of the channel, and a host write to the channel's state during the update means
  // the channel is being set up again. Either way the update runs on, but writes no state and
  // sends no LOOP command and no measurement. A host write in the cycle a record is taken lands
  // before the engine reads the state, so it does not count.
  assign host_write = bus_issue && st_we && st_addr[6:1] == rec_global;

  always_ff @(posedge clk) begin
    if (take) begin
      discard <= 1'b0;
    end else if (state != S_IDLE) begin
      discard <= discard || host_write || (state == S_CHECK && sram_rdata[23:20] != rec_number);
    end
  end

  // STATE SRAM PORT
  // The engine has the port in its four access states and the register bus
  // takes any other cycle, so a bus access waits two cycles at most.
  assign engine_access = state == S_READ0 || state == S_READ1 || state == S_WRITE0 || state == S_WRITE1;
  assign engine_write = state == S_WRITE0 || state == S_WRITE1;
  assign bus_issue = st_req && !bus_pending && !engine_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_pending <= 1'b0;
    end else begin
      bus_pending <= bus_issue;
    end
  end

  always_comb begin
    sram_ce = (engine_access && !(engine_write && discard)) || bus_issue;
    sram_we = st_we;
    sram_addr = st_addr;
    sram_wdata = st_wdata;
    if (engine_access) begin
      sram_we = engine_write;
      sram_addr = {rec_global, state == S_READ1 || state == S_WRITE1};
      if (state == S_WRITE0) begin
        sram_wdata = {rec_prompt[15:0], rec_prompt[31:16], f_int};
      end else if (rec_stale) begin
        sram_wdata = {40'd0, rec_number, 3'd0, 1'b0, prev_word};
      end else begin
        sram_wdata = {40'd0, rec_number, 3'd0, 1'b1, rec_word};
      end
    end
  end

  sram_128x64 u_state_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata)
  );

  assign st_ack = bus_pending;
  assign st_rdata = sram_rdata;

  // DISCRIMINATOR INPUTS
  always_comb begin
    cordic_start = 1'b0;
    cordic_x = 18'(signed'(rec_prompt[31:16]));
    cordic_y = 18'(signed'(rec_prompt[15:0]));
    if (state == S_CHECK) begin
      cordic_start = !rec_stale;
    end else if (state == S_CORDIC && cordic_done) begin
      cordic_start = job == JOB_PROMPT || job == JOB_EARLY;
      if (job == JOB_PROMPT) begin
        cordic_x = 18'(signed'(rec_early[31:16]));
        cordic_y = 18'(signed'(rec_early[15:0]));
      end else begin
        cordic_x = 18'(signed'(rec_late[31:16]));
        cordic_y = 18'(signed'(rec_late[15:0]));
      end
    end else if (state == S_FLL && step == 4'd8) begin
      cordic_start = 1'b1;
      cordic_x = fll_dot[32:15];
      cordic_y = acc[32:15];
    end
  end

  loop_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude)
  );

  // DLL DIVISION
  // The divider starts as the late magnitude comes out of the CORDIC.
  assign r_sum = {1'b0, r_early} + cordic_magnitude[17:0];
  assign r_difference = {1'b0, r_early} - cordic_magnitude[17:0];
  assign r_reverse = cordic_magnitude[16:0] - r_early;
  assign r_distance = r_difference[17] ? r_reverse : r_difference[16:0];
  assign divider_start = state == S_CORDIC && cordic_done && job == JOB_LATE && r_sum != '0;

  loop_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   (r_distance),
    .denominator (r_sum),
    .done        (divider_done),
    .quotient    (quotient)
  );

  assign e_magnitude = quotient[15] ? 15'h7FFF : quotient[14:0];

  // DISCRIMINATOR RESULTS
  always_ff @(posedge clk) begin
    if (state == S_CORDIC && cordic_done) begin
      case (job)
        JOB_PROMPT: tp <= cordic_angle;
        JOB_EARLY:  r_early <= cordic_magnitude[16:0];
        JOB_LATE: begin
          e_negative <= r_difference[17];
          e_zero <= r_sum == '0;
        end
        default:    tf <= cordic_angle;
      endcase
    end

    if (state == S_DIVIDE && (divider_done || e_zero)) begin
      if (e_zero) begin
        e <= '0;
      end else if (e_negative) begin
        e <= -{1'b0, e_magnitude};
      end else begin
        e <= {1'b0, e_magnitude};
      end
      if (!fll_on) begin
        tf <= '0;
      end
    end

    if (state == S_FLL && step == 4'd5) begin
      fll_dot <= acc[32:0];
    end else if (state == S_NORMALISE) begin
      fll_dot <= {fll_dot[31:0], 1'b0};
    end
  end

  // FLL NORMALISATION
  // Every cycle in S_NORMALISE shifts dot and cross left by one place, so the
  // decision to go on is made on the values after that shift. A negative sum
  // is below 2^30 in magnitude only if some bit under bit 30 is set, which
  // stops -2^30 where 2^30 stops. A pair of zeros is never shifted.
  function automatic logic below_limit(input logic [32:0] value);
    return value[32:30] == 3'b000 || (value[32:30] == 3'b111 && value[29:0] != '0);
  endfunction

  assign normalise_start = below_limit(fll_dot) && below_limit(acc[32:0]) && (fll_dot != '0 || acc[32:0] != '0);
  assign normalise_more = below_limit({fll_dot[31:0], 1'b0}) && below_limit({acc[31:0], 1'b0});

  // MULTIPLIER OPERANDS
  always_comb begin
    mul_a_select = 2'd0;
    mul_b_select = 2'd0;
    if (state == S_FLL) begin
      mul_a_select = {1'b0, step[0]};
      mul_b_select = {1'b0, step[0] ^ step[1]};
    end else if (state == S_UPDATE) begin
      mul_a_select = {1'b1, step[1]};
      mul_b_select = {1'b1, step[0]};
    end
  end

  always_comb begin
    case (mul_a_select)
      2'd0:    mul_a = 17'(signed'(prev_i));
      2'd1:    mul_a = 17'(signed'(prev_q));
      2'd2:    mul_a = {1'b0, carr[15:0]};
      default: mul_a = 17'(signed'(carr[31:16]));
    endcase
    case (mul_b_select)
      2'd0:    mul_b = 17'(signed'(rec_prompt[31:16]));
      2'd1:    mul_b = 17'(signed'(rec_prompt[15:0]));
      2'd2:    mul_b = AID_LOW;
      default: mul_b = AID_HIGH;
    endcase
  end

  loop_multiplier u_multiplier (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // ALU STEPS
  // FLL: products issued in steps 0 to 3 arrive in steps 3 to 6.
  // Update: f_int in steps 0 and 1, carr in 2, carrier aiding from the
  // partial products of carr issued in 4 to 7, then the DLL term and 2^30.
  always_comb begin
    alu_enable = 1'b0;
    alu_a_select = A_ACC;
    alu_b_select = B_PRODUCT;
    alu_subtract = 1'b0;
    gain_value_select = G_TP;
    gain_shift_select = 2'd0;
    if (state == S_FLL) begin
      alu_enable = step >= 4'd3 && step <= 4'd6;
      alu_a_select = step[0] ? A_ZERO : A_ACC;
      alu_subtract = step == 4'd6;
    end else if (state == S_UPDATE) begin
      case (step)
        4'd0: begin
          alu_enable = 1'b1;
          alu_a_select = A_F_INT;
          alu_b_select = B_GAIN;
          gain_shift_select = 2'd1;
        end
        4'd1: begin
          alu_enable = 1'b1;
          alu_b_select = B_GAIN;
          gain_value_select = G_TF;
          gain_shift_select = 2'd2;
        end
        4'd2: begin
          alu_enable = 1'b1;
          alu_b_select = B_GAIN;
        end
        4'd7: begin
          alu_enable = 1'b1;
          alu_a_select = A_ZERO;
        end
        4'd8, 4'd10: begin
          alu_enable = 1'b1;
          alu_a_select = A_ACC_SHIFTED;
        end
        4'd9: begin
          alu_enable = 1'b1;
        end
        4'd11: begin
          alu_enable = 1'b1;
          alu_b_select = B_GAIN;
          gain_value_select = G_E;
          gain_shift_select = 2'd3;
        end
        4'd12: begin
          alu_enable = 1'b1;
          alu_b_select = B_QUARTER;
        end
        default: begin
          alu_enable = 1'b0;
        end
      endcase
    end
  end

  // GAIN SHIFT
  always_comb begin
    case (gain_value_select)
      G_TP:    gain_value = tp;
      G_TF:    gain_value = tf;
      default: gain_value = e;
    endcase
    case (gain_shift_select)
      2'd0:    gain_shift = rec_gains[3:0];
      2'd1:    gain_shift = rec_gains[7:4];
      2'd2:    gain_shift = rec_gains[11:8];
      default: gain_shift = rec_gains[15:12];
    endcase
  end

  assign gain_term = $signed({gain_value, 4'b0000}) >>> gain_shift;

  // ADD
  always_comb begin
    case (alu_a_select)
      A_ZERO:        alu_a = '0;
      A_ACC:         alu_a = acc;
      A_ACC_SHIFTED: alu_a = 34'($signed(acc) >>> 16);
      default:       alu_a = {2'b00, f_int};
    endcase
    case (alu_b_select)
      B_GAIN:    alu_b = 34'(gain_term);
      B_PRODUCT: alu_b = product;
      default:   alu_b = 34'h0_4000_0000;
    endcase
  end

  assign alu_sum = alu_a + (alu_subtract ? ~alu_b : alu_b) + 34'(alu_subtract);

  always_ff @(posedge clk) begin
    if (alu_enable) begin
      acc <= alu_sum;
    end else if (state == S_NORMALISE) begin
      acc <= {acc[32:0], 1'b0};
    end
    if (state == S_UPDATE && step == 4'd3) begin
      carr <= acc[31:0];
    end
  end

  // OUTPUTS
  assign lcmd_tile = rec_tile;
  assign lcmd_channel = rec_channel;
  assign lcmd_number = rec_number;
  assign lcmd_carrier = carr;
  assign lcmd_code = acc[31:0];

  // A stale record reports words 1 and 4 as zero.
  assign mrec_words[63:0] = {MEAS_TRACK, rec_global, 24'd0, rec_stale, 9'd0, rec_number, rec_word};
  assign mrec_words[127:64] = rec_stale ? 64'd0 : {acc[31:0], carr};
  assign mrec_words[191:128] = {rec_code_phase, rec_carrier_phase};
  assign mrec_words[255:192] = {rec_cm, rec_prompt};
  assign mrec_words[319:256] = rec_stale ? 64'd0 : {1'b0, rec_count, e, tf, tp};

endmodule
