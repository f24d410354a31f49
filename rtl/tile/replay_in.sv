// Replay requests in the tile's slots and the staged word, eight samples a cycle.
module replay_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_port_n,     // reset one cycle ahead of rst_n, for the checks
  input  logic         test_mode,

  // REPLAY PORT
  input  logic         rpl_frame,
  output logic         rpl_req,
  output logic [15:0]  rpl_addr,
  input  logic         rpl_valid,
  input  logic         rpl_stale,
  input  logic [255:0] rpl_data,

  // REQUESTS
  input  logic         pass_go,        // next pass may start its requests in this slot
  input  logic [15:0]  pass_word,
  output logic         slot,
  output logic         follow_slot,    // slot straight after the last request of a pass
  output logic         pass_requested,

  // PASS CYCLE t
  output logic         data_start,
  output logic         data_active,
  output logic [8:0]   data_cycle,
  output logic         pass_stale,
  output logic [31:0]  samples         // samples 8t to 8t+7 in cycle t+1
);

  // PORT FLOPS
  logic         frame_q;
  logic         valid_q;
  logic         stale_q;
  logic [255:0] staging;
  logic         staging_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      frame_q <= rpl_frame;
      valid_q <= rpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    stale_q <= rpl_stale;
  end

  clk_gate u_staging_gate (
    .clk       (clk),
    .enable    (rpl_valid),
    .test_mode (test_mode),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= rpl_data;
  end

  // REQUESTS
  logic       request_active;
  logic [5:0] request_count;
  logic [15:0] request_word;

  assign slot = frame_q;
  assign pass_requested = frame_q && !request_active && pass_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_req <= 1'b0;
      request_active <= 1'b0;
      request_count <= 6'd0;
      follow_slot <= 1'b0;
    end else begin
      rpl_req <= frame_q && (request_active || pass_go);
      if (frame_q) begin
        follow_slot <= request_active && request_count == 6'd63;
        if (request_active) begin
          request_count <= request_count + 6'd1;
          if (request_count == 6'd63) begin
            request_active <= 1'b0;
          end
        end else if (pass_go) begin
          request_active <= 1'b1;
          request_count <= 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpl_addr <= 16'd0;
    end else if (frame_q && (request_active || pass_go)) begin
      rpl_addr <= request_active ? request_word : pass_word;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_q && request_active) begin
      request_word <= request_word + 16'd1;
    end else if (pass_requested) begin
      request_word <= pass_word + 16'd1;
    end
  end

  // PASS TIMING
  // A pass runs 512 cycles from the arrival of its first word, and its words then follow every 8 cycles.
  logic       pass_pending;
  logic       running;
  logic [8:0] running_cycle;
  logic       stale_seen;

  assign data_start = valid_q && pass_pending && !running;
  assign data_active = data_start || running;
  assign data_cycle = data_start ? 9'd0 : running_cycle;
  assign pass_stale = stale_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      running <= 1'b0;
      running_cycle <= 9'd0;
      stale_seen <= 1'b0;
    end else begin
      if (pass_requested) begin
        pass_pending <= 1'b1;
      end else if (data_start) begin
        pass_pending <= 1'b0;
      end

      if (data_start) begin
        running <= 1'b1;
        running_cycle <= 9'd1;
      end else if (running) begin
        running_cycle <= running_cycle + 9'd1;
        if (running_cycle == 9'd511) begin
          running <= 1'b0;
        end
      end

      if (data_start) begin
        stale_seen <= stale_q;
      end else if (running && valid_q) begin
        stale_seen <= stale_seen | stale_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    samples <= staging[32*data_cycle[2:0] +: 32];
  end

  // CHECKS
  // A check judges the state only from the eighth edge after reset, so that nothing before the
  // first reset is judged when a simulation starts from random values. The edges are counted,
  // because a ##8 delay starts a thread in every cycle and costs far more simulation time. The
  // count is kept from synthesis and starts at 0, so a random start opens no check early.
  // The replay source drops the words in flight when it enters reset, while a running pass goes
  // on until rst_n, so the checks stop one cycle earlier, with rst_port_n.
`ifndef SYNTHESIS
  logic [3:0] edges_since_reset = '0;   // saturates at 8

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_port_n) begin
      edges_since_reset <= '0;
    end else if (edges_since_reset != 4'd8) begin
      edges_since_reset <= edges_since_reset + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !rst_port_n)
                   edges_since_reset == 4'd8 |-> ~(running && valid_q && running_cycle[2:0] != 3'd0))
    else $error("replay word out of step with the pass");
  assert property (@(posedge clk) disable iff (!rst_n || !rst_port_n)
                   edges_since_reset == 4'd8 |-> ~(running && running_cycle[2:0] == 3'd0 && ~valid_q))
    else $error("replay word missing during a pass");
`endif

endmodule
