// Dump processing into power bins for search passes and into records for the event port.
module dump_unit
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PASS HAND-OVER
  input  logic        pass_end,
  input  logic        acc_last,
  input  logic        pass_track,
  input  logic [3:0]  pass_channel,
  input  logic [3:0]  pass_number,
  input  logic [15:0] pass_word,
  input  logic [4:0]  pass_bin,
  input  logic        pass_first_ms,
  input  logic        pass_last_ms,
  input  logic        pass_last,
  input  logic        pass_stale,
  input  logic [31:0] pass_phase,
  input  logic [31:0] pass_code_phase,
  input  logic [14:0] pass_code_count,
  input  logic [31:0] pass_stamp,
  input  logic [31:0] pass_count,
  output logic        idle,
  output logic        handover,

  // ARRAY
  output logic        dump,
  output logic [5:0]  read_column,
  input  logic [15:0] read_si,        // sums shifted right by 1
  input  logic [15:0] read_sq,

  // RECORD
  output logic        record_valid,
  output logic        record_track,
  input  logic [2:0]  record_index,
  output logic [31:0] record_word,
  input  logic        record_done
);

  localparam int LAST_STEP = 2 * COLUMNS + 5;
  // The bin base of a pass is a multiple of COLUMNS, so its low BASE_ZEROS bits are always 0 and
  // only the bits above them are held.
  localparam int BASE_ZEROS = $clog2(COLUMNS & -COLUMNS);
  localparam int BASE_BITS = 9 - BASE_ZEROS;
  localparam int BASE_STEP = COLUMNS >> BASE_ZEROS;

  typedef enum logic [1:0] {
    UNIT_FREE,
    UNIT_SUMS,
    UNIT_BINS,
    UNIT_RECORD
  } unit_state_t;

  unit_state_t state;
  logic        take;
  logic        handover_wait;
  logic        sums_pending;
  logic [6:0]  step;

  assign take = (pass_end || handover_wait) && state == UNIT_FREE;
  assign idle = state == UNIT_FREE && !handover_wait;
  assign handover = take;
  assign dump = sums_pending && state == UNIT_SUMS;

  // DESCRIPTOR
  logic        held_track;
  logic [3:0]  held_channel;
  logic [3:0]  held_number;
  logic [15:0] held_word;
  logic [4:0]  held_bin;
  logic [8:BASE_ZEROS] held_bin_base;    // bin times COLUMNS, above its zero bits
  logic        held_first_ms;
  logic        held_last_ms;
  logic        held_last;
  logic        held_stale;
  logic [31:0] held_phase;
  logic [31:0] held_code_phase;
  logic [14:0] held_code_count;
  logic [31:0] held_stamp;
  logic [31:0] held_count;
  logic        held_clk;

  clk_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_track <= pass_track;
    held_channel <= pass_channel;
    held_number <= pass_number;
    held_word <= pass_word;
    held_bin <= pass_bin;
    held_bin_base <= BASE_BITS'(pass_bin * BASE_STEP);
    held_first_ms <= pass_first_ms;
    held_last_ms <= pass_last_ms;
    held_last <= pass_last;
    held_stale <= pass_stale;
    held_phase <= pass_phase;
    held_code_phase <= pass_code_phase;
    held_code_count <= pass_code_count;
    held_stamp <= pass_stamp;
    held_count <= pass_count;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UNIT_FREE;
      handover_wait <= 1'b0;
      sums_pending <= 1'b0;
      step <= 7'd0;
    end else begin
      if (take) begin
        handover_wait <= 1'b0;
      end else if (pass_end) begin
        handover_wait <= 1'b1;
      end

      if (acc_last) begin
        sums_pending <= 1'b1;
      end else if (dump) begin
        sums_pending <= 1'b0;
      end

      case (state)
        UNIT_FREE: begin
          if (take) begin
            state <= UNIT_SUMS;
          end
        end
        UNIT_SUMS: begin
          if (dump) begin
            state <= held_track ? UNIT_RECORD : UNIT_BINS;
            step <= 7'd0;
          end
        end
        UNIT_BINS: begin
          step <= step + 7'd1;
          if (step == 7'(LAST_STEP)) begin
            state <= held_last ? UNIT_RECORD : UNIT_FREE;
          end
        end
        default: begin
          if (record_done) begin
            state <= UNIT_FREE;
          end
        end
      endcase
    end
  end

  // POWER OF EACH COLUMN
  // Each column takes two steps, SI in the even one and SQ in the odd one, through one squarer.
  // The array gives sums already shifted right by 1, so a shift by 4 makes the shift by 5.
  // Magnitudes stay at or below 1152, so squares fit 21 bits. Bit 1 of a square is always 0, so
  // the square registers leave it out and it is put back as a constant.
  logic [15:0]        operand;
  logic signed [11:0] scaled;
  logic [10:0]        magnitude;
  logic [10:0]        square_in;
  logic [8:0]         high_product;
  logic [11:0]        low_product;
  logic [20:0]        square_sum;
  logic [7:0]         square_high;
  logic [10:0]        square_cross;
  logic [10:0]        square_low;
  logic [19:0]        square_out;
  logic [19:0]        square_a;
  logic [21:0]        power;

  assign operand = step[0] ? read_sq : read_si;
  assign scaled = 12'(signed'(operand) >>> 4);
  assign magnitude = scaled[11] ? 11'(-scaled) : 11'(scaled);
  assign high_product = square_in[10:6] * square_in[10:6];
  assign low_product = square_in[5:0] * square_in[5:0];
  assign square_sum = {square_high[7:1], 1'b0, square_high[0], 12'd0}
                    + {3'd0, square_cross, 7'd0}
                    + {9'd0, square_low[10:1], 1'b0, square_low[0]};

  always_ff @(posedge clk) begin
    square_in <= magnitude;
    square_high <= {high_product[8:2], high_product[0]};
    square_cross <= square_in[10:6] * square_in[5:0];
    square_low <= {low_product[11:2], low_product[0]};
    square_out <= {square_sum[20:2], square_sum[0]};
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      square_a <= square_out;
    end else begin
      power <= {1'b0, square_a[19:1], 1'b0, square_a[0]} + {1'b0, square_out[19:1], 1'b0, square_out[0]};
    end
  end

  // BIN READ-MODIFY-WRITE
  // Column j is read in step 2j+4, summed in step 2j+6 and written in step 2j+7. The sum is held
  // split at bit 16, as the lower half with its carry and both upper sums, and the carry selects
  // the upper half in the write step. No carry then ripples through all 32 bits in one cycle, and
  // bin_new has the value of one 32-bit add in every cycle.
  logic        in_bins;
  logic        read_now;
  logic        write_now;
  logic [5:0]  read_index;
  logic [5:0]  write_index;
  logic [8:0]  bin_base;
  logic [8:0]  read_bin;
  logic [8:0]  write_bin;
  logic        read_bank;
  logic [31:0] bin_old;
  logic [16:0] low_sum;
  logic [15:0] bin_low;
  logic        bin_carry;
  logic [15:0] bin_high;
  logic [15:0] bin_high_carried;         // upper sum with a carry in
  logic [31:0] bin_new;
  logic [63:0] bank_rdata [2];

  assign in_bins = state == UNIT_BINS;
  assign read_index = 6'((step - 7'd4) >> 1);
  assign write_index = 6'((step - 7'd7) >> 1);
  assign bin_base = {held_bin_base, BASE_ZEROS'(0)};
  assign read_bin = bin_base + 9'(read_index);
  assign write_bin = bin_base + 9'(write_index);
  assign read_now = in_bins && !held_first_ms && !step[0] && step >= 7'd4 && step <= 7'(2 * COLUMNS + 2);
  assign write_now = in_bins && step[0] && step >= 7'd7 && step <= 7'(LAST_STEP);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_bins (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        ((read_now && read_bin[8] == 1'(b)) || (write_now && write_bin[8] == 1'(b))),
      .we        (write_now),
      .addr      (write_now ? write_bin[7:0] : read_bin[7:0]),
      .wdata     ({32'd0, bin_new}),
      .rdata     (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_bank <= read_bin[8];
    end
    if (in_bins && step[0] && !held_first_ms) begin
      bin_old <= bank_rdata[read_bank][31:0];
    end
  end

  // BIN ADD
  // The first millisecond takes the power as it is, which keeps held_first_ms off the carry.
  assign low_sum = {1'b0, bin_old[15:0]} + {1'b0, power[15:0]};

  always_ff @(posedge clk) begin
    if (in_bins && !step[0]) begin
      bin_low <= held_first_ms ? power[15:0] : low_sum[15:0];
      bin_carry <= !held_first_ms && low_sum[16];
      bin_high <= held_first_ms ? 16'(power[21:16]) : bin_old[31:16] + 16'(power[21:16]);
      bin_high_carried <= bin_old[31:16] + 16'(power[21:16]) + 16'd1;
    end
  end

  assign bin_new = {bin_carry ? bin_high_carried : bin_high, bin_low};

  // PEAK AND TOTAL OF THE LAST MILLISECOND
  logic [31:0] peak;
  logic [4:0]  peak_bin;
  logic [5:0]  peak_column;
  logic [40:0] total;
  logic        first_bin;

  assign first_bin = held_bin == 5'd0 && write_index == 6'd0;

  always_ff @(posedge clk) begin
    if (write_now && held_last_ms) begin
      if (first_bin || bin_new > peak) begin
        peak <= bin_new;
        peak_bin <= held_bin;
        peak_column <= write_index;
      end
      total <= (first_bin ? 41'd0 : total) + 41'(bin_new);
    end
  end

  // RECORDS
  logic [31:0] header;
  logic [31:0] column_word;

  assign record_valid = state == UNIT_RECORD;
  assign record_track = held_track;
  assign header = {held_track ? EVT_TRACK : EVT_SEARCH, held_channel, held_stale, 3'd0, held_number, held_word};
  assign column_word = {read_si, read_sq};

  always_comb begin
    if (in_bins) begin
      read_column = step[6:1];
    end else begin
      case (record_index)
        3'd2:    read_column = 6'd1;
        3'd3:    read_column = 6'd2;
        3'd4:    read_column = 6'd5;
        default: read_column = 6'd0;
      endcase
    end
  end

  always_comb begin
    record_word = 32'd0;
    if (held_track) begin
      case (record_index)
        3'd0:    record_word = header;
        3'd5:    record_word = held_phase;
        3'd6:    record_word = held_code_phase;
        3'd7:    record_word = {17'd0, held_code_count};
        default: record_word = column_word;
      endcase
    end else begin
      case (record_index)
        3'd0:    record_word = header;
        3'd1:    record_word = peak;
        3'd2:    record_word = {19'd0, peak_bin, 2'd0, peak_column};
        3'd3:    record_word = total[40:9];
        3'd4:    record_word = held_stamp;
        3'd5:    record_word = held_count;
        default: record_word = 32'd0;
      endcase
    end
  end

  // CHECKS
  // A check judges the state only from the eighth edge after reset, so that nothing before the
  // first reset is judged when a simulation starts from random values. The edges are counted,
  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
  // count is kept from synthesis and starts at 0, so a random start opens no check early.
`ifndef SYNTHESIS
  logic [3:0] edges_since_reset = '0;   // saturates at 8

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset <= '0;
    end else if (edges_since_reset != 4'd8) begin
      edges_since_reset <= edges_since_reset + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) edges_since_reset == 4'd8 |-> ~(acc_last && sums_pending))
    else $error("pass sums complete while the previous sums wait for the dump");
`endif

endmodule
