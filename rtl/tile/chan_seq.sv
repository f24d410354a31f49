// Channel sequencer that chooses, loads and writes back the passes of twelve channels.
module chan_seq
  import l2c_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_words_n,      // copy of rst_n for the channel word table
  input  logic                     test_mode,

  input  logic [15:0]              rpl_wptr,
  input  logic                     run,
  input  logic [31:0]              cycle_count,

  // CONTEXT PORT OF THE COMMAND SIDE
  input  logic                     ctx_req,
  input  logic                     ctx_lock,         // keep the memory for the next access
  input  logic                     ctx_we,
  input  logic [6:0]               ctx_addr,
  input  logic [63:0]              ctx_wdata,
  output logic                     ctx_gnt,
  output logic [63:0]              ctx_rdata,        // the cycle after a granted read
  output logic [TILE_CHANNELS-1:0] search_running,
  output logic                     command_track,    // track mode and number of the channel at ctx_addr, a cycle late
  output logic [3:0]               command_number,

  // REQUESTS
  input  logic                     slot,
  input  logic                     follow_slot,
  input  logic                     pass_requested,
  output logic                     pass_go,
  output logic [15:0]              pass_word,

  // PASS CYCLE t
  input  logic                     data_start,
  input  logic                     data_active,
  input  logic [8:0]               data_cycle,
  input  logic                     pass_stale,
  output logic                     pass_generator,
  output logic                     pass_continue,
  output logic                     pass_track,
  output logic [1:0]               pass_replica_mode,
  output logic [31:0]              start_phase,
  output logic [31:0]              start_freq,
  input  logic [31:0]              carrier_freq,

  // REPLICA
  output logic                     replica_load,
  output logic                     replica_load_generator,
  output logic [2:0]               replica_load_word,
  output logic [63:0]              replica_load_data,
  output logic                     replica_preroll,
  output logic                     replica_preroll_generator,
  input  logic [1:0]               generator_ready,
  output logic                     snapshot,
  output logic                     snapshot_generator,
  input  logic [31:0]              snap_phase,
  input  logic                     snap_parity,
  input  logic [26:0]              snap_cm_state,
  input  logic [13:0]              snap_cm_count,
  input  logic [26:0]              snap_cl_state,
  input  logic [19:0]              snap_cl_count,

  // DUMP UNIT
  input  logic                     dump_idle,
  input  logic                     handover,
  output logic                     done_track,
  output logic [3:0]               done_channel,
  output logic [3:0]               done_number,
  output logic [15:0]              done_word,
  output logic [4:0]               done_bin,
  output logic                     done_first_ms,
  output logic                     done_last_ms,
  output logic                     done_last,
  output logic                     done_stale,
  output logic [31:0]              done_phase,
  output logic [31:0]              done_code_phase,
  output logic [14:0]              done_code_count,
  output logic [31:0]              done_stamp
);

  // PASS CYCLES
  // Choices are made in cycles 384 to 469 of a running pass, which leaves time for the context
  // load and the pre-roll before the next pass's first request. Command accesses start before
  // cycle 496, so the write-back in cycles 508 to 511 finds the memory free while the pass is
  // still the current one. A generator holds the state at r(4096 - 8 PREROLL) in cycle
  // 514 - PREROLL.
  localparam logic [8:0] DECIDE_FIRST = 9'd384;
  localparam logic [8:0] DECIDE_LAST = 9'd469;
  localparam logic [8:0] COMMAND_CLOSE = 9'd496;
  localparam logic [8:0] SNAPSHOT_CYCLE = 9'(514 - PREROLL);
  localparam logic [4:0] LAST_BIN = 5'(DOPPLER_BINS - 1);
  localparam logic [4:0] HALF_BINS = 5'(DOPPLER_BINS / 2);
  localparam int LAST_CHANNEL = TILE_CHANNELS - 1;

  // INPUT FLOP
  logic [15:0] wptr;

  always_ff @(posedge clk) begin
    wptr <= rpl_wptr;
  end

  // CONTEXT MEMORY
  logic        mem_ce;
  logic        mem_we;
  logic [6:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;

  sram_128x64 u_contexts (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (mem_ce),
    .we        (mem_we),
    .addr      (mem_addr),
    .wdata     (mem_wdata),
    .rdata     (mem_rdata)
  );

  assign ctx_rdata = mem_rdata;

  // CHANNEL STATE
  // Copies of the mode, the assignment number, the word number and the done bit of every
  // channel, kept by watching the writes to context words 5 and 6. The done bit is set when the
  // last pass of a window is chosen, so the window's own write-backs of word 6 are not watched.
  // The command side reads its own copy of the track mode, so that chan_mode, where the choice
  // of the next pass starts, carries no extra load.
  logic [1:0]  chan_mode [TILE_CHANNELS];
  logic        chan_track [TILE_CHANNELS];
  logic [3:0]  chan_number [TILE_CHANNELS];
  logic [15:0] chan_word [TILE_CHANNELS];
  logic        chan_done [TILE_CHANNELS];

  // SEQUENCER STATE
  typedef enum logic [1:0] {
    SCAN_IDLE,
    SCAN_TRACK,
    SCAN_SEARCH
  } scan_state_t;

  scan_state_t scan_state;
  logic [3:0]  scan_step;
  logic [3:0]  last_tracked;
  logic [2:0]  recent_track;
  logic        continue_ok;
  logic        command_locked;
  logic [8:0]  idle_count;

  logic        window_active;
  logic [3:0]  window_channel;
  logic [15:0] window_w0;
  logic [7:0]  window_m;
  logic [4:0]  window_bin;
  logic [7:0]  window_last_ms;
  logic        window_stale;

  logic        next_valid;
  logic        next_loaded;
  logic        next_requested;
  logic [3:0]  next_channel;
  logic        next_track;
  logic [15:0] next_request_word;
  logic [15:0] next_event_word;
  logic [7:0]  next_m;
  logic [4:0]  next_bin;
  logic        next_last;
  logic        next_final_ms;
  logic        next_first;
  logic        next_continue;
  logic [7:0]  next_last_ms;
  logic [1:0]  next_replica_mode;
  logic [3:0]  next_number;
  logic [31:0] next_phase;
  logic [31:0] next_freq;
  logic [31:0] next_code_phase;
  logic [14:0] next_code_count;

  logic        load_active;
  logic [2:0]  load_step;
  logic        load_issue;
  logic        read_valid;
  logic [2:0]  read_word;
  logic        freq_active;
  logic [2:0]  freq_bit;
  logic [31:0] freq_step;
  logic [7:0]  bin_offset;

  logic        current_generator;
  logic        current_active;
  logic        current_held;
  logic [3:0]  current_channel;
  logic        current_track;
  logic [15:0] current_event_word;
  logic [7:0]  current_m;
  logic [4:0]  current_bin;
  logic        current_last;
  logic        current_final_ms;
  logic        current_continue;
  logic [7:0]  current_last_ms;
  logic [1:0]  current_replica_mode;
  logic [3:0]  current_number;
  logic        current_owned;
  logic [31:0] current_phase;
  logic [31:0] current_code_phase;
  logic [14:0] current_code_count;
  logic [31:0] current_stamp;

  logic        writeback_window;
  logic        writeback_enable;
  logic        writeback_ok;
  logic        writeback_access;
  logic [2:0]  writeback_word;
  logic [63:0] writeback_data;

  // CHOICE OF THE NEXT PASS
  logic        scan_allowed;
  logic        scan_busy;
  logic [3:0]  scan_channel;
  logic [1:0]  scan_mode;
  logic [15:0] scan_word;
  logic        search_found;
  logic [3:0]  search_channel;
  logic [15:0] search_word;
  logic [1:0]  window_mode;
  logic [1:0]  current_channel_mode;
  logic [3:0]  current_channel_number;
  logic [15:0] check_word;
  logic [15:0] check_age;
  logic        check_ready;
  logic [15:0] window_pass_word;
  logic        window_last_pass;

  assign scan_allowed = run && !next_valid && scan_state == SCAN_IDLE
                     && (data_active ? (data_cycle >= DECIDE_FIRST && data_cycle <= DECIDE_LAST && dump_idle)
                                     : slot);
  assign scan_busy = scan_state != SCAN_IDLE;

  always_comb begin
    search_found = 1'b0;
    search_channel = 4'd0;
    search_word = 16'd0;
    for (int c = LAST_CHANNEL; c >= 0; c--) begin
      if (chan_mode[c] == MODE_SEARCH && !chan_done[c]) begin
        search_found = 1'b1;
        search_channel = 4'(c);
        search_word = chan_word[c];
      end
    end
  end

  always_comb begin
    scan_mode = MODE_IDLE;
    scan_word = 16'd0;
    window_mode = MODE_IDLE;
    current_channel_mode = MODE_IDLE;
    current_channel_number = 4'd0;
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      if (scan_channel == 4'(c)) begin
        scan_mode = chan_mode[c];
        scan_word = chan_word[c];
      end
      if (window_channel == 4'(c)) begin
        window_mode = chan_mode[c];
      end
      if (current_channel == 4'(c)) begin
        current_channel_mode = chan_mode[c];
        current_channel_number = chan_number[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    command_track <= 1'b0;
    command_number <= 4'd0;
    for (int c = 0; c < TILE_CHANNELS; c++) begin
      if (ctx_addr[6:3] == 4'(c)) begin
        command_track <= chan_track[c];
        command_number <= chan_number[c];
      end
    end
  end

  assign window_pass_word = window_w0 + {2'd0, window_m, 6'd0};
  assign window_last_pass = window_m == window_last_ms && window_bin == LAST_BIN;

  always_comb begin
    if (scan_state == SCAN_TRACK) begin
      check_word = scan_word;
    end else if (window_active) begin
      check_word = window_pass_word;
    end else begin
      check_word = search_word;
    end
  end

  // Words W to W+63 are written once the word count is 64 to 32,767 ahead of W.
  assign check_age = wptr - check_word;
  assign check_ready = check_age >= 16'd64 && !check_age[15];

  // CONTEXT LOAD AND SEARCH FREQUENCY
  logic [7:0] last_ms_loaded;

  assign load_issue = load_active && !command_locked;
  assign bin_offset = 8'(next_bin) - 8'(HALF_BINS);
  assign last_ms_loaded = next_first ? mem_rdata[15:8] : window_last_ms;

  assign replica_load = read_valid && read_word <= 3'd4 && !next_continue;
  assign replica_load_generator = !current_generator;
  assign replica_load_word = read_word;
  assign replica_load_data = mem_rdata;
  assign replica_preroll = read_valid && read_word == 3'd7 && !next_continue;
  assign replica_preroll_generator = !current_generator;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_state <= SCAN_IDLE;
      scan_step <= 4'd0;
      last_tracked <= 4'(LAST_CHANNEL);
      recent_track <= 3'd0;
      continue_ok <= 1'b0;
      window_active <= 1'b0;
      next_valid <= 1'b0;
      next_loaded <= 1'b0;
      next_requested <= 1'b0;
      load_active <= 1'b0;
      load_step <= 3'd0;
      read_valid <= 1'b0;
      freq_active <= 1'b0;
      freq_bit <= 3'd0;
      idle_count <= 9'd0;
      for (int c = 0; c < TILE_CHANNELS; c++) begin
        chan_mode[c] <= MODE_IDLE;
        chan_track[c] <= 1'b0;
        chan_number[c] <= 4'd0;
        chan_done[c] <= 1'b0;
      end
    end else begin
      // A pass length without any pass counts as a pass that is not a tracking pass, so that
      // a tile with nothing but tracking to do keeps tracking at one pass in four.
      if (data_active || next_valid) begin
        idle_count <= 9'd0;
      end else begin
        idle_count <= idle_count + 9'd1;
        if (idle_count == 9'd511 && scan_state == SCAN_IDLE) begin
          recent_track <= {recent_track[1:0], 1'b0};
        end
      end

      // scan
      case (scan_state)
        SCAN_IDLE: begin
          if (scan_allowed) begin
            scan_step <= 4'd0;
            scan_channel <= (last_tracked == 4'(LAST_CHANNEL)) ? 4'd0 : last_tracked + 4'd1;
            scan_state <= (recent_track == 3'd0) ? SCAN_TRACK : SCAN_SEARCH;
          end
        end
        SCAN_TRACK: begin
          if (!command_locked) begin
            if (scan_mode == MODE_TRACK && check_ready) begin
              scan_state <= SCAN_IDLE;
              next_valid <= 1'b1;
              next_channel <= scan_channel;
              next_track <= 1'b1;
              next_request_word <= scan_word;
              next_event_word <= scan_word;
              next_m <= 8'd0;
              next_bin <= 5'd0;
              next_last <= 1'b0;
              next_first <= 1'b0;
              next_continue <= 1'b0;
              recent_track <= {recent_track[1:0], 1'b1};
              last_tracked <= scan_channel;
              continue_ok <= 1'b0;
              load_active <= 1'b1;
              load_step <= 3'd0;
            end else if (scan_step == 4'(LAST_CHANNEL)) begin
              scan_state <= SCAN_SEARCH;
            end else begin
              scan_step <= scan_step + 4'd1;
              scan_channel <= (scan_channel == 4'(LAST_CHANNEL)) ? 4'd0 : scan_channel + 4'd1;
            end
          end
        end
        default: begin
          if (!command_locked) begin
            scan_state <= SCAN_IDLE;
            if (window_active && window_mode != MODE_SEARCH) begin
              window_active <= 1'b0;
              continue_ok <= 1'b0;
            end else if (window_active && check_ready) begin
              next_valid <= 1'b1;
              next_channel <= window_channel;
              next_track <= 1'b0;
              next_request_word <= window_pass_word;
              next_event_word <= window_w0;
              next_m <= window_m;
              next_bin <= window_bin;
              next_last <= window_last_pass;
              next_first <= 1'b0;
              next_continue <= continue_ok && window_bin == 5'd0;
              recent_track <= {recent_track[1:0], 1'b0};
              continue_ok <= window_bin == LAST_BIN && !window_last_pass;
              load_active <= 1'b1;
              load_step <= 3'd0;
              if (window_bin == LAST_BIN) begin
                window_m <= window_m + 8'd1;
                window_bin <= 5'd0;
              end else begin
                window_bin <= window_bin + 5'd1;
              end
              if (window_last_pass) begin
                window_active <= 1'b0;
                chan_done[window_channel] <= 1'b1;
              end
            end else if (!window_active && search_found && check_ready) begin
              window_active <= 1'b1;
              window_channel <= search_channel;
              window_w0 <= search_word;
              window_m <= 8'd0;
              window_bin <= 5'd1;
              next_valid <= 1'b1;
              next_channel <= search_channel;
              next_track <= 1'b0;
              next_request_word <= search_word;
              next_event_word <= search_word;
              next_m <= 8'd0;
              next_bin <= 5'd0;
              next_last <= 1'b0;
              next_first <= 1'b1;
              next_continue <= 1'b0;
              recent_track <= {recent_track[1:0], 1'b0};
              continue_ok <= 1'b0;
              load_active <= 1'b1;
              load_step <= 3'd0;
            end
          end
        end
      endcase

      // context load
      read_valid <= load_issue;
      if (load_issue) begin
        read_word <= load_step;
        load_step <= load_step + 3'd1;
        if (load_step == 3'd7) begin
          load_active <= 1'b0;
        end
      end

      if (read_valid) begin
        case (read_word)
          3'd0: begin
            next_phase <= next_track ? mem_rdata[31:0] : 32'd0;
            next_code_phase <= mem_rdata[63:32];
          end
          3'd1: begin
            next_freq <= mem_rdata[31:0];
          end
          3'd2: begin
            next_code_count <= mem_rdata[41:27];
          end
          3'd5: begin
            next_replica_mode <= mem_rdata[3:2];
            next_number <= mem_rdata[7:4];
            next_last_ms <= mem_rdata[15:8];
            next_final_ms <= next_m == last_ms_loaded;
            if (next_first) begin
              window_last_ms <= mem_rdata[15:8];
            end
          end
          3'd7: begin
            if (next_track) begin
              next_loaded <= 1'b1;
            end else begin
              next_freq <= mem_rdata[31:0];
              freq_step <= {10'd0, mem_rdata[53:32]};
              freq_active <= 1'b1;
              freq_bit <= 3'd0;
            end
          end
          default: begin
          end
        endcase
      end

      // carrier frequency of a search bin, fc + (d - D/2) * step, one offset bit a cycle
      if (freq_active) begin
        if (bin_offset[freq_bit]) begin
          next_freq <= (freq_bit == 3'd5) ? next_freq - freq_step : next_freq + freq_step;
        end
        freq_step <= {freq_step[30:0], 1'b0};
        freq_bit <= freq_bit + 3'd1;
        if (freq_bit == 3'd5) begin
          freq_active <= 1'b0;
          next_loaded <= 1'b1;
        end
      end

      if (pass_requested) begin
        next_requested <= 1'b1;
      end

      if (data_start) begin
        next_valid <= 1'b0;
        next_loaded <= 1'b0;
        next_requested <= 1'b0;
      end

      // channel state from every context write
      if (mem_ce && mem_we && mem_addr[6:3] <= 4'(LAST_CHANNEL)) begin
        if (mem_addr[2:0] == 3'd5) begin
          chan_mode[mem_addr[6:3]] <= mem_wdata[1:0];
          chan_track[mem_addr[6:3]] <= mem_wdata[1:0] == MODE_TRACK;
          chan_number[mem_addr[6:3]] <= mem_wdata[7:4];
        end
        if (mem_addr[2:0] == 3'd6 && !writeback_access) begin
          chan_done[mem_addr[6:3]] <= mem_wdata[16];
        end
      end
    end
  end

  // The word numbers take a reset copy of their own, to keep the load on rst_n down.
  always_ff @(posedge clk) begin
    if (rst_words_n && mem_ce && mem_we && mem_addr[6:3] <= 4'(LAST_CHANNEL) && mem_addr[2:0] == 3'd5) begin
      chan_word[mem_addr[6:3]] <= mem_wdata[31:16];
    end
  end

  // START OF THE NEXT PASS
  // A pass that does not follow straight on waits until the dump unit holds the previous one.
  assign pass_go = next_valid && next_loaded && !next_requested
                && (next_continue || generator_ready[!current_generator])
                && (follow_slot || !current_held);
  assign pass_word = next_request_word;

  assign pass_generator = data_start ? (next_continue ? current_generator : !current_generator) : current_generator;
  assign pass_continue = data_start ? next_continue : current_continue;
  assign pass_track = data_start ? next_track : current_track;
  assign pass_replica_mode = data_start ? next_replica_mode : current_replica_mode;
  assign start_phase = next_phase;
  assign start_freq = next_freq;

  // CURRENT PASS
  logic current_clk;

  clk_gate u_current_gate (
    .clk       (clk),
    .enable    (data_start),
    .test_mode (test_mode),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_channel <= next_channel;
    current_track <= next_track;
    current_event_word <= next_event_word;
    current_m <= next_m;
    current_bin <= next_bin;
    current_last <= next_last;
    current_final_ms <= next_final_ms;
    current_continue <= next_continue;
    current_last_ms <= next_last_ms;
    current_replica_mode <= next_replica_mode;
    current_number <= next_number;
    current_phase <= next_phase;
    current_code_phase <= next_code_phase;
    current_code_count <= next_code_count;
  end

  always_ff @(posedge clk) begin
    if (data_active && data_cycle == 9'd511) begin
      current_stamp <= cycle_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_generator <= 1'b0;
      current_active <= 1'b0;
      current_held <= 1'b0;
      window_stale <= 1'b0;
    end else begin
      if (data_start) begin
        current_generator <= pass_generator;
      end

      if (data_start) begin
        current_active <= 1'b1;
      end else if (data_active && data_cycle == 9'd511) begin
        current_active <= 1'b0;
      end

      if (data_active && data_cycle == 9'd511) begin
        current_held <= 1'b1;
      end else if (handover) begin
        current_held <= 1'b0;
      end

      if (data_start && next_first) begin
        window_stale <= 1'b0;
      end else if (writeback_window && data_cycle[1:0] == 2'd0 && !current_track) begin
        window_stale <= window_stale | pass_stale;
      end
    end
  end

  assign snapshot = data_active && data_cycle == SNAPSHOT_CYCLE;
  assign snapshot_generator = current_generator;

  for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_running
    assign search_running[c] = (window_active && window_channel == 4'(c))
                            || (next_valid && !next_track && next_channel == 4'(c))
                            || (current_active && !current_track && current_channel == 4'(c));
  end

  // WRITE-BACK
  // Made only while the channel still has the mode and assignment number the pass ran with, so
  // that a host that set the mode to idle, a new search window or a reassigned channel is not
  // overwritten. The test is registered, which is safe because the last command write of a pass
  // comes by cycle 501 (a SEARCH granted in cycle 495), well before the write-back in cycle 508.
  logic [7:0]  following_m;
  logic [4:0]  following_bin;
  logic [31:0] carrier_end;
  logic        writeback_code;

  assign writeback_window = data_active && data_cycle[8:2] == 7'd127;
  assign writeback_ok = (data_cycle[1:0] == 2'd0) ? current_owned : writeback_enable;
  assign writeback_code = current_track || current_bin == LAST_BIN;
  assign writeback_access = writeback_window && writeback_ok && (data_cycle[1:0] == 2'd0 || writeback_code);
  assign following_m = (current_bin == LAST_BIN) ? current_m + 8'd1 : current_m;
  assign following_bin = (current_bin == LAST_BIN) ? 5'd0 : current_bin + 5'd1;
  assign carrier_end = current_phase + {carrier_freq[19:0], 12'd0};

  always_ff @(posedge clk) begin
    current_owned <= current_channel_mode == (current_track ? MODE_TRACK : MODE_SEARCH)
                  && current_channel_number == current_number;
    if (writeback_window && data_cycle[1:0] == 2'd0) begin
      writeback_enable <= writeback_ok;
    end
  end

  always_comb begin
    case (data_cycle[1:0])
      2'd0: begin
        writeback_word = current_track ? 3'd5 : 3'd6;
        if (current_track) begin
          writeback_data = {32'd0, current_event_word + 16'd64, current_last_ms, current_number, current_replica_mode,
                            MODE_TRACK};
        end else begin
          writeback_data = {46'd0, window_stale | pass_stale, current_last, 3'd0, following_bin, following_m};
        end
      end
      2'd1: begin
        writeback_word = 3'd2;
        writeback_data = {22'd0, snap_parity, snap_cm_count, snap_cm_state};
      end
      2'd2: begin
        writeback_word = 3'd3;
        writeback_data = {17'd0, snap_cl_count, snap_cl_state};
      end
      default: begin
        writeback_word = 3'd0;
        writeback_data = {snap_phase, carrier_end};
      end
    endcase
  end

  // MEMORY ARBITRATION
  // Passes go first. A command sequence keeps the memory once granted, and none starts late
  // in a pass, so the write-back always finds the memory free.
  logic command_open;

  assign command_open = !(data_active && data_cycle >= COMMAND_CLOSE);
  assign ctx_gnt = ctx_req && !writeback_access && (command_locked || (!scan_busy && !load_active && command_open));

  always_comb begin
    mem_ce = 1'b0;
    mem_we = 1'b0;
    mem_addr = ctx_addr;
    mem_wdata = ctx_wdata;
    if (writeback_access) begin
      mem_ce = 1'b1;
      mem_we = 1'b1;
      mem_addr = {current_channel, writeback_word};
      mem_wdata = writeback_data;
    end else if (load_issue) begin
      mem_ce = 1'b1;
      mem_addr = {next_channel, load_step};
    end else if (ctx_gnt) begin
      mem_ce = 1'b1;
      mem_we = ctx_we;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_locked <= 1'b0;
    end else if (ctx_gnt) begin
      command_locked <= ctx_lock;
    end
  end

  // DESCRIPTOR FOR THE DUMP UNIT
  assign done_track = current_track;
  assign done_channel = current_channel;
  assign done_number = current_number;
  assign done_word = current_event_word;
  assign done_bin = current_bin;
  assign done_first_ms = current_m == 8'd0;
  assign done_last_ms = current_final_ms;
  assign done_last = current_last;
  assign done_stale = current_track ? pass_stale : window_stale;
  assign done_phase = current_phase;
  assign done_code_phase = current_code_phase;
  assign done_code_count = current_code_count;
  assign done_stamp = current_stamp;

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

  assert property (@(posedge clk) disable iff (!rst_n)
                   edges_since_reset == 4'd8 |-> ~(writeback_access && (load_issue || command_locked)))
    else $error("context write-back meets another access");
  assert property (@(posedge clk) disable iff (!rst_n)
                   edges_since_reset == 4'd8 |-> ~(data_start && current_held && ~handover))
    else $error("pass starts before the previous one is handed to the dump unit");
  assert property (@(posedge clk) disable iff (!rst_n) edges_since_reset == 4'd8 |-> ~(data_start && ~next_requested))
    else $error("pass starts without its requests");
`endif

endmodule
