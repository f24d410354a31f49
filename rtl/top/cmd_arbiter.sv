// Command port of one tile: LOOP, register bus and SEARCH commands, whole commands at a time.
module cmd_arbiter
  import l2c_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LOOP COMMAND
  input  logic        loop_valid,
  input  logic [3:0]  loop_channel,
  input  logic [3:0]  loop_number,
  input  logic [31:0] loop_carrier,
  input  logic [31:0] loop_code,
  output logic        loop_done,          // last word taken in

  // REGISTER BUS COMMAND, ONE WORD AT A TIME
  input  logic        reg_valid,
  input  logic [31:0] reg_word,
  input  logic        reg_last,
  output logic        reg_next,

  // SEARCH COMMAND, ONE WORD AT A TIME
  input  logic        search_valid,
  input  logic [31:0] search_word,
  input  logic        search_last,
  output logic        search_next,

  // TILE PORT
  output logic        cmd_valid,
  output logic [31:0] cmd_data,
  input  logic        cmd_ready
);

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_LOOP = 2'd1;
  localparam logic [1:0] OWNER_REG = 2'd2;
  localparam logic [1:0] OWNER_SEARCH = 2'd3;

  // HANDSHAKE
  // A word stays on cmd_ until the tile takes it, judged from cmd_ready as it comes from the tile
  // flop. With a registered copy both sides would show their signal on alternate cycles, which
  // can fall out of step for good.
  logic valid_q;
  logic taken;
  logic load;

  assign taken = valid_q && cmd_ready;

  // OWNER
  logic [1:0] owner;
  logic [1:0] source;
  logic [1:0] loop_index;
  logic [31:0] loop_word;
  logic [31:0] word;
  logic        word_last;

  always_comb begin
    source = owner;
    if (owner == OWNER_NONE) begin
      if (loop_valid) begin
        source = OWNER_LOOP;
      end else if (reg_valid) begin
        source = OWNER_REG;
      end else if (search_valid) begin
        source = OWNER_SEARCH;
      end
    end
  end

  always_comb begin
    case (loop_index)
      2'd0: loop_word = {CMD_LOOP, loop_channel, 4'd0, loop_number, 16'd0};
      2'd1: loop_word = loop_carrier;
      default: loop_word = loop_code;
    endcase
  end

  always_comb begin
    case (source)
      OWNER_LOOP: begin
        word = loop_word;
        word_last = loop_index == 2'd2;
      end
      OWNER_REG: begin
        word = reg_word;
        word_last = reg_last;
      end
      default: begin
        word = search_word;
        word_last = search_last;
      end
    endcase
  end

  assign load = (!valid_q || taken) && source != OWNER_NONE;

  assign loop_done = load && source == OWNER_LOOP && word_last;
  assign reg_next = load && source == OWNER_REG;
  assign search_next = load && source == OWNER_SEARCH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
      loop_index <= '0;
    end else if (load) begin
      owner <= word_last ? OWNER_NONE : source;
      loop_index <= (source == OWNER_LOOP && !word_last) ? loop_index + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load || (valid_q && !taken);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cmd_data <= word;
    end
  end

  assign cmd_valid = valid_q;

endmodule
