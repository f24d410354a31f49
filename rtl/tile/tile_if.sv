// Command decode, tile registers and the event port.
module tile_if
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // COMMAND PORT
  input  logic                     cmd_valid,
  input  logic [31:0]              cmd_data,
  output logic                     cmd_ready,

  // EVENT PORT
  output logic                     evt_valid,
  output logic [31:0]              evt_data,
  input  logic                     evt_ready,

  // CONTEXT PORT
  output logic                     ctx_req,
  output logic                     ctx_lock,
  output logic                     ctx_we,
  output logic [6:0]               ctx_addr,
  output logic [63:0]              ctx_wdata,
  input  logic                     ctx_gnt,
  input  logic [63:0]              ctx_rdata,
  input  logic [TILE_CHANNELS-1:0] search_running,
  input  logic                     command_track,    // of the channel at ctx_addr, a cycle late
  input  logic [3:0]               command_number,

  // RECORDS OF THE DUMP UNIT
  input  logic                     record_valid,
  input  logic                     record_track,
  output logic [2:0]               record_index,
  input  logic [31:0]              record_word,
  output logic                     record_done,

  // REGISTERS
  input  logic                     pass_done,
  input  logic                     pass_stale,
  output logic                     run,
  output logic [31:0]              cycle_count,
  output logic [31:0]              pass_count
);

  // COMMAND PORT FLOPS
  // The port takes at most one word every other cycle. cmd_ready is raised for one cycle and the
  // word it admits is decoded in the next, so cmd_ready never depends on the incoming word.
  logic        cmd_valid_q;
  logic [31:0] cmd_data_q;
  logic        ready_shown;
  logic        word_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      ready_shown <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      ready_shown <= cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q <= cmd_data;
  end

  assign word_in = cmd_valid_q && ready_shown;

  // COMMAND ASSEMBLY
  typedef enum logic [1:0] {
    CMD_RECEIVE,
    CMD_APPLY,
    CMD_READ_WAIT
  } cmd_state_t;

  cmd_state_t  cmd_state;
  logic [31:0] header;
  logic [31:0] data [8];
  logic [3:0]  remaining;
  logic [2:0]  data_index;
  logic [3:0]  header_words;
  logic        last_word;
  logic        data_clk;

  always_comb begin
    case (cmd_data_q[31:28])
      CMD_CTX_WRITE: header_words = 4'd2;
      CMD_REG_WRITE: header_words = 4'd1;
      CMD_LOOP:      header_words = 4'd2;
      CMD_SEARCH:    header_words = 4'd8;
      default:       header_words = 4'd0;
    endcase
  end

  assign last_word = (remaining == 4'd0) ? header_words == 4'd0 : remaining == 4'd1;

  clk_gate u_data_gate (
    .clk       (clk),
    .enable    (word_in && remaining != 4'd0),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  // Data word 5 is the high half of aid word 2, in which only bits 14:0 (the top of the CL count)
  // are read.
  for (genvar d = 0; d < 8; d++) begin : g_data
    localparam int WIDTH = (d == 5) ? 15 : 32;

    logic [WIDTH-1:0] value;

    always_ff @(posedge data_clk) begin
      if (data_index == 3'(d)) begin
        value <= cmd_data_q[WIDTH-1:0];
      end
    end

    assign data[d] = 32'(value);
  end

  // APPLY
  logic [3:0]  opcode;
  logic [3:0]  channel;
  logic        channel_ok;
  logic [15:0] running;
  logic [2:0]  search_step;
  logic        search_drop;
  logic        loop_match;
  logic        apply_done;
  logic        read_post;
  logic [31:0] read_post_value;
  logic [31:0] register_value;
  logic [63:0] aid [4];
  logic [31:0] search_drops;
  logic [31:0] stale_passes;

  assign opcode = header[31:28];
  assign channel = header[27:24];
  assign channel_ok = channel <= 4'(TILE_CHANNELS - 1);
  assign running = {{(16 - TILE_CHANNELS){1'b0}}, search_running};

  // A LOOP command counts only for the assignment it was computed for. The test is registered,
  // since the header and the channel's copies are settled for several cycles before the apply.
  always_ff @(posedge clk) begin
    loop_match <= command_track && command_number == header[19:16];
  end

  for (genvar a = 0; a < 4; a++) begin : g_aid
    assign aid[a] = {data[2*a+1], data[2*a]};
  end

  always_comb begin
    case (header[7:0])
      8'd0:    register_value = {16'd0, 8'(TILE_CHANNELS), 8'(COLUMNS)};
      8'd1:    register_value = {31'd0, run};
      8'd2:    register_value = pass_count;
      8'd3:    register_value = cycle_count;
      8'd4:    register_value = search_drops;
      8'd5:    register_value = stale_passes;
      default: register_value = 32'd0;
    endcase
  end

  always_comb begin
    ctx_req = 1'b0;
    ctx_lock = 1'b0;
    ctx_we = 1'b1;
    ctx_addr = {channel, header[22:20]};
    ctx_wdata = {data[1], data[0]};
    search_drop = 1'b0;
    apply_done = 1'b0;
    read_post = 1'b0;
    read_post_value = 32'd0;
    if (cmd_state == CMD_APPLY) begin
      case (opcode)
        CMD_CTX_WRITE: begin
          ctx_req = channel_ok;
          apply_done = ctx_gnt || !channel_ok;
        end
        CMD_CTX_READ: begin
          ctx_req = channel_ok;
          ctx_we = 1'b0;
          read_post = !channel_ok;
          apply_done = !channel_ok;
        end
        CMD_REG_WRITE: begin
          apply_done = 1'b1;
        end
        CMD_REG_READ: begin
          read_post = 1'b1;
          read_post_value = register_value;
          apply_done = 1'b1;
        end
        CMD_LOOP: begin
          ctx_req = channel_ok && loop_match;
          ctx_addr = {channel, 3'd1};
          apply_done = ctx_gnt || !channel_ok || !loop_match;
        end
        CMD_SEARCH: begin
          // The drop test is made with the first write, which a choice of pass cannot overtake.
          search_drop = channel_ok && search_step == 3'd0 && running[channel];
          ctx_req = channel_ok && !search_drop;
          ctx_lock = search_step != 3'd6;
          case (search_step)
            3'd0: begin
              ctx_addr = {channel, 3'd0};
              ctx_wdata = {aid[0][63:32], 32'd0};
            end
            3'd1: begin
              ctx_addr = {channel, 3'd1};
              ctx_wdata = aid[3];
            end
            3'd2: begin
              ctx_addr = {channel, 3'd2};
              ctx_wdata = {22'd0, aid[1][41:0]};
            end
            3'd3: begin
              ctx_addr = {channel, 3'd3};
              ctx_wdata = {17'd0, aid[2][46:0]};
            end
            3'd4: begin
              ctx_addr = {channel, 3'd7};
              ctx_wdata = {10'd0, aid[1][63:42], aid[3][31:0]};
            end
            3'd5: begin
              ctx_addr = {channel, 3'd6};
              ctx_wdata = 64'd0;
            end
            default: begin
              ctx_addr = {channel, 3'd5};
              ctx_wdata = {32'd0, aid[0][31:16], header[15:8], command_number, header[17:16], MODE_SEARCH};
            end
          endcase
          apply_done = !channel_ok || search_drop || (ctx_gnt && search_step == 3'd6);
        end
        default: begin
          apply_done = 1'b1;
        end
      endcase
    end else if (cmd_state == CMD_READ_WAIT) begin
      read_post = 1'b1;
      read_post_value = header[19] ? ctx_rdata[63:32] : ctx_rdata[31:0];
      apply_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_RECEIVE;
      cmd_ready <= 1'b0;
      remaining <= 4'd0;
      data_index <= 3'd0;
      search_step <= 3'd0;
      run <= 1'b0;
      search_drops <= 32'd0;
    end else begin
      cmd_ready <= !cmd_ready && cmd_state == CMD_RECEIVE && !(word_in && last_word);

      case (cmd_state)
        CMD_RECEIVE: begin
          if (word_in) begin
            if (remaining == 4'd0) begin
              header <= cmd_data_q;
              remaining <= header_words;
              data_index <= 3'd0;
            end else begin
              remaining <= remaining - 4'd1;
              data_index <= data_index + 3'd1;
            end
            if (last_word) begin
              cmd_state <= CMD_APPLY;
              search_step <= 3'd0;
            end
          end
        end
        CMD_APPLY: begin
          if (opcode == CMD_CTX_READ && ctx_gnt) begin
            cmd_state <= CMD_READ_WAIT;
          end else if (apply_done) begin
            cmd_state <= CMD_RECEIVE;
          end
          if (opcode == CMD_SEARCH && ctx_gnt) begin
            search_step <= search_step + 3'd1;
          end
          if (opcode == CMD_REG_WRITE && header[7:0] == 8'd1) begin
            run <= data[0][0];
          end
        end
        default: begin
          cmd_state <= CMD_RECEIVE;
        end
      endcase

      if (search_drop && search_drops != 32'hFFFF_FFFF) begin
        search_drops <= search_drops + 32'd1;
      end
    end
  end

  // READ RESPONSE
  // One response waits at a time. A read that finds the slot full is not answered, because
  // the command port must never wait on the event port.
  logic        read_pending;
  logic [27:0] read_fields;
  logic [31:0] read_value;

  // EVENT PORT
  // A word is shown for one cycle and evt_ready is looked at in the next, since the port
  // flop delays it. An unaccepted word is shown again.
  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_DUMP,
    SOURCE_READ
  } source_t;

  source_t     source;
  source_t     fetch_source;
  logic [2:0]  word_index;
  logic [2:0]  fetch_index;
  logic [2:0]  last_index;
  logic        evt_ready_q;
  logic        evt_shown;
  logic        accepted;
  logic        starting;
  logic        finishing;
  logic        present;
  logic [31:0] fetch_word;

  assign accepted = evt_shown && evt_ready_q;
  assign starting = !evt_valid && source == SOURCE_NONE && (record_valid || read_pending);
  assign fetch_source = starting ? (record_valid ? SOURCE_DUMP : SOURCE_READ) : source;
  assign last_index = (source == SOURCE_READ) ? 3'd1 : (record_track ? 3'd7 : 3'd5);
  assign finishing = !evt_valid && source != SOURCE_NONE && accepted && word_index == last_index;
  assign fetch_index = starting ? 3'd0 : (accepted ? word_index + 3'd1 : word_index);
  assign present = !evt_valid && !finishing && (source != SOURCE_NONE || starting);
  assign record_index = fetch_index;
  assign record_done = finishing && source == SOURCE_DUMP;

  always_comb begin
    if (fetch_source == SOURCE_DUMP) begin
      fetch_word = record_word;
    end else if (fetch_index == 3'd0) begin
      fetch_word = {EVT_READ, read_fields};
    end else begin
      fetch_word = read_value;
    end
  end

  always_ff @(posedge clk) begin
    evt_ready_q <= evt_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= 32'd0;
      evt_shown <= 1'b0;
      source <= SOURCE_NONE;
      word_index <= 3'd0;
      read_pending <= 1'b0;
    end else begin
      evt_shown <= evt_valid;
      evt_valid <= present;
      if (present) begin
        evt_data <= fetch_word;
        source <= fetch_source;
        word_index <= fetch_index;
      end
      if (finishing) begin
        source <= SOURCE_NONE;
      end

      if (finishing && source == SOURCE_READ) begin
        read_pending <= 1'b0;
      end else if (read_post && !read_pending) begin
        read_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_post && !read_pending) begin
      read_fields <= header[27:0];
      read_value <= read_post_value;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
      pass_count <= 32'd0;
      stale_passes <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (pass_done) begin
        pass_count <= pass_count + 32'd1;
      end
      if (pass_done && pass_stale) begin
        stale_passes <= stale_passes + 32'd1;
      end
    end
  end

endmodule
