// Core side of the register ring: top registers, loop state and tile accesses.
module reg_bus
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_port_n,    // rst_core_n
  input  logic                     rst_n,         // rst_core_n after its rst_sync
  input  logic                     test_mode,

  // RESET HANDSHAKE WITH THE RING SIDE
  output logic                     rst_req,
  output logic                     rst_ack,
  input  logic                     ring_rst_req,
  input  logic                     ring_rst_ack,

  // RING HANDSHAKE
  input  logic                     req,           // from clk_ring
  input  logic                     hs_write,
  input  logic [15:0]              hs_addr,
  input  logic [31:0]              hs_wdata,
  output logic                     ack,           // to clk_ring
  output logic [31:0]              hs_rdata,

  // STATUS
  input  logic [7:0]               epoch,
  input  logic [31:0]              sample_count,
  input  logic [15:0]              meas_drops,
  input  logic [15:0]              smp_overflow,
  input  logic [15:0]              aid_drops,
  output logic [15:0]              gains,

  // LOOP STATE
  output logic                     st_req,
  output logic                     st_we,
  output logic [6:0]               st_addr,
  output logic [63:0]              st_wdata,
  input  logic                     st_ack,
  input  logic [63:0]              st_rdata,

  // TILE COMMANDS
  output logic [TILES-1:0]         cmd_valid,
  output logic [31:0]              cmd_word,
  output logic                     cmd_last,
  input  logic                     cmd_next,

  // TILE READ ANSWERS
  input  logic [TILES-1:0]         rsp_valid,
  input  logic [TILES-1:0][31:0]   rsp_data
);

  localparam logic [15:0] GAINS_RESET = 16'h3442;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STATE,
    COMMAND,
    ANSWER,
    ACKNOWLEDGE
  } state_t;

  // RESETS
  logic run;
  logic ring_reset;

  rst_handshake #(.SETTLE(1'b1)) u_rst (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .req         (rst_req),
    .other_ack   (ring_rst_ack),
    .run         (run),
    .other_req   (ring_rst_req),
    .other_reset (ring_reset),
    .ack         (rst_ack)
  );

  // REQUEST
  logic        req_sync;
  logic        req_live;                  // request level, ignored while the ring side is in reset
  state_t      state;
  logic        dropped;                   // the ring side was reset during this access
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] data_q;
  logic        finish;

  cdc_sync #(.WIDTH(1)) u_req_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (req),
    .q         (req_sync)
  );

  assign req_live = req_sync && !ring_reset;

  always_ff @(posedge clk) begin
    if (state == IDLE && req_live) begin
      write_q <= hs_write;
      addr_q <= hs_addr;
      data_q <= hs_wdata;
    end
  end

  // DECODE
  logic       top;
  logic       loop;
  logic       tile_reg;
  logic       tile_ctx;
  logic       high;
  logic [1:0] tile;
  logic       hold_only;

  assign top = addr_q[15:3] == 13'd0;
  assign loop = addr_q[15:8] == 8'h10 && addr_q[7:0] < 8'(2 * 2 * CHANNELS);
  assign tile_reg = addr_q[15:12] == 4'h2 && addr_q[9:8] == 2'd0;
  assign tile_ctx = addr_q[15:12] == 4'h2 && addr_q[9:8] == 2'd1 && addr_q[7:4] < 4'(TILE_CHANNELS);
  assign high = addr_q[0];
  assign tile = addr_q[11:10];
  assign hold_only = write_q && !high && (loop || tile_ctx);

  logic [31:0] top_value;

  always_comb begin
    case (addr_q[2:0])
      3'd0: top_value = 32'h4C32_0000 | 32'(COLUMNS);
      3'd2: top_value = {16'd0, gains};
      3'd3: top_value = {24'd0, epoch};
      3'd4: top_value = sample_count;
      3'd5: top_value = {16'd0, meas_drops};
      3'd6: top_value = {16'd0, smp_overflow};
      3'd7: top_value = {16'd0, aid_drops};
      default: top_value = '0;
    endcase
  end

  // SEQUENCE
  logic [1:0] index;
  logic       command_reg;                // a REG_ command, else a CTX_ one

  assign finish = (state == DECODE && (hold_only || top || !(loop || tile_reg || tile_ctx)))
               || (state == STATE && st_ack)
               || (state == COMMAND && cmd_next && cmd_last && write_q)
               || (state == ANSWER && rsp_valid[tile]);

  always_ff @(posedge clk) begin
    if (!run) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_live) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= (dropped || !req_live) ? IDLE : ACKNOWLEDGE;
          end else if (loop) begin
            state <= STATE;
          end else begin
            state <= COMMAND;
          end
        end
        COMMAND: begin
          if (finish) begin
            state <= (dropped || !req_live) ? IDLE : ACKNOWLEDGE;
          end else if (cmd_next && cmd_last) begin
            state <= ANSWER;
          end
        end
        STATE, ANSWER: begin
          if (finish) begin
            state <= (dropped || !req_live) ? IDLE : ACKNOWLEDGE;
          end
        end
        default: begin
          if (!req_live) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // After a ring reset the access is still finished here, but it is not acknowledged, so a new
  // request that arrives meanwhile is served next.
  always_ff @(posedge clk) begin
    if (!run || state == IDLE) begin
      dropped <= 1'b0;
    end else if (!req_live) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      command_reg <= tile_reg;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      index <= '0;
    end else if (cmd_next) begin
      index <= index + 2'd1;
    end
  end

  // REGISTERS
  logic [31:0] hold;                      // low half of a 64-bit word
  logic [31:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gains <= GAINS_RESET;
    end else if (state == DECODE && top && write_q && addr_q[2:0] == 3'd2) begin
      gains <= data_q[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && hold_only) begin
      hold <= data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE && !write_q && !(loop || tile_reg || tile_ctx)) begin
      result <= top ? top_value : 32'd0;
    end else if (state == STATE && st_ack) begin
      result <= high ? st_rdata[63:32] : st_rdata[31:0];
    end else if (state == ANSWER && rsp_valid[tile]) begin
      result <= rsp_data[tile];
    end
  end

  assign hs_rdata = result;

  // LOOP STATE ACCESS
  assign st_req = state == STATE;
  assign st_we = write_q;
  assign st_addr = addr_q[7:1];
  assign st_wdata = {data_q, hold};

  // TILE COMMAND WORDS
  always_comb begin
    cmd_word = data_q;
    cmd_last = index == 2'd2 || !write_q || (command_reg && index == 2'd1);
    if (index == 2'd0) begin
      if (command_reg) begin
        cmd_word = {write_q ? CMD_REG_WRITE : CMD_REG_READ, 20'd0, addr_q[7:0]};
      end else begin
        cmd_word = {write_q ? CMD_CTX_WRITE : CMD_CTX_READ, addr_q[7:4], 1'b0, addr_q[3:1],
                    !write_q && high, 19'd0};
      end
    end else if (index == 2'd1 && !command_reg) begin
      cmd_word = hold;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_cmd_valid
    assign cmd_valid[t] = state == COMMAND && tile == 2'(t);
  end

  // ACKNOWLEDGE
  // Held through a core reset until the ring side has acknowledged it, as the ring side may be
  // reading it until then.
  logic ack_stage;

  always_ff @(posedge clk) begin
    ack_stage <= state == ACKNOWLEDGE && run;
  end

  always_ff @(posedge clk) begin
    if (ring_reset) begin
      ack <= 1'b0;
    end else if (run) begin
      ack <= ack_stage;
    end
  end

endmodule
