// Register ring node 1: byte pass-through, packet decode and the handshake to clk_core.
module ring_if (
  input  logic        clk,                // clk_ring
  input  logic        rst_port_n,         // rst_ring_n
  input  logic        rst_n,              // rst_ring_n after its rst_sync
  input  logic        test_mode,

  // RESET HANDSHAKE WITH THE REGISTER BUS
  output logic        rst_req,
  output logic        rst_ack,
  input  logic        core_rst_req,
  input  logic        core_rst_ack,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // HANDSHAKE TO THE REGISTER BUS
  output logic        req,
  output logic        hs_write,
  output logic [15:0] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        ack,
  input  logic [31:0] hs_rdata
);

  localparam logic [3:0] NODE = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_TAKEN = 4'd9;
  localparam logic [3:0] OP_REFUSED = 4'd10;
  localparam logic [3:0] OP_DATA = 4'd11;
  localparam logic [3:0] OP_BUSY = 4'd12;

  // RESETS
  logic run;
  logic core_reset;
  logic core_alive;

  rst_handshake u_rst (
    .clk         (clk),
    .rst_port_n  (rst_port_n),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .req         (rst_req),
    .other_ack   (core_rst_ack),
    .run         (run),
    .other_req   (core_rst_req),
    .other_reset (core_reset),
    .ack         (rst_ack)
  );

  assign core_alive = run && !core_reset;

  // INPUT FLOPS
  // in_valid drops the bytes that enter in reset; in_seen is the ring's valid in reset too.
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_seen;

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_seen <= ring_in_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // PACKET POSITION
  // Counted from the ring's valid, also in reset, so that only a byte after an idle cycle starts a
  // packet: the rest of a packet whose byte 0 was dropped in reset is never taken for one.
  logic [2:0] position;                   // byte number, 7 for any byte past the packet or of a
                                          // packet that entered in reset
  logic       first;

  always_ff @(posedge clk) begin
    if (!in_seen) begin
      position <= '0;
    end else if (!rst_n) begin
      position <= 3'd7;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  assign first = in_valid && position == 3'd0;

  // DECISION ON BYTE 0
  logic        pend_valid;                // taken, not yet handed to the core
  logic        pend_write;
  logic        hs_req;
  logic        read_busy;                 // a read taken and not finished
  logic [31:0] result;
  logic        write_packet;
  logic        read_packet;
  logic        take_write;
  logic        take_read;

  assign write_packet = first && in_data[3:0] == NODE && in_data[7:4] == OP_WRITE;
  assign read_packet = first && in_data[3:0] == NODE && in_data[7:4] == OP_READ;
  assign take_write = write_packet && core_alive && !pend_valid && !hs_req;
  assign take_read = read_packet && !read_busy && !pend_valid;

  logic packet_write;
  logic packet_read;
  logic packet_answer;

  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      packet_write <= 1'b0;
      packet_read <= 1'b0;
      packet_answer <= 1'b0;
    end else if (first) begin
      packet_write <= take_write;
      packet_read <= take_read;
      packet_answer <= take_read;
    end
  end

  // OUTPUT BYTE
  logic [7:0] out_byte;
  logic       out_valid;
  logic       data_byte;
  logic [1:0] data_index;

  assign data_byte = position >= 3'd3 && position <= 3'd6;
  assign data_index = 2'(position - 3'd3);

  // The answer's value is taken with its code on byte 0, so a core reset seen while the data
  // bytes pass cannot tear it.
  logic [31:0] answer;

  always_ff @(posedge clk) begin
    if (read_packet) begin
      answer <= core_alive ? result : '0;
    end
  end

  // Byte lanes are selected by case, not by a computed part-select, which one
  // of our RTL readers folded to the lowest byte.
  logic [7:0] answer_byte;

  always_comb begin
    case (data_index)
      2'd0: answer_byte = answer[7:0];
      2'd1: answer_byte = answer[15:8];
      2'd2: answer_byte = answer[23:16];
      default: answer_byte = answer[31:24];
    endcase
  end

  always_comb begin
    out_byte = in_data;
    if (write_packet) begin
      out_byte[7:4] = take_write ? OP_TAKEN : OP_REFUSED;
    end
    if (read_packet) begin
      out_byte[7:4] = take_read ? OP_DATA : OP_BUSY;
    end
    if (packet_answer && data_byte) begin
      out_byte = answer_byte;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= out_byte;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  assign ring_out_valid = out_valid;

  // CAPTURE
  logic [15:0] packet_addr;
  logic [31:0] packet_data;
  logic        packet_end;

  always_ff @(posedge clk) begin
    if ((packet_write || packet_read) && position == 3'd1) begin
      packet_addr[7:0] <= in_data;
    end
    if ((packet_write || packet_read) && position == 3'd2) begin
      packet_addr[15:8] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_write && data_byte) begin
      case (data_index)
        2'd0: packet_data[7:0] <= in_data;
        2'd1: packet_data[15:8] <= in_data;
        2'd2: packet_data[23:16] <= in_data;
        default: packet_data[31:24] <= in_data;
      endcase
    end
  end

  assign packet_end = in_valid && position == 3'd6 && (packet_write || packet_read);

  // HANDSHAKE
  logic ack_sync;

  cdc_sync #(.WIDTH(1)) u_ack_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (ack),
    .q         (ack_sync)
  );

  // While the core is in reset, or this half waits for the core to acknowledge a ring reset,
  // nothing is handed over, the previous result is 0, and a read that is taken, waiting or running
  // finishes at once with data 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      hs_req <= 1'b0;
      read_busy <= 1'b0;
      result <= '0;
    end else if (!core_alive) begin
      result <= '0;
      if ((hs_req && !hs_write) || (pend_valid && !pend_write) || (packet_end && packet_read)) begin
        read_busy <= 1'b0;
      end else if (take_read) begin
        read_busy <= 1'b1;
      end
      hs_req <= 1'b0;
      pend_valid <= 1'b0;
    end else begin
      if (take_read) begin
        read_busy <= 1'b1;
      end
      if (hs_req && ack_sync) begin
        hs_req <= 1'b0;
        if (!hs_write) begin
          result <= hs_rdata;
          read_busy <= 1'b0;
        end
      end else if (!hs_req && !ack_sync && pend_valid) begin
        hs_req <= 1'b1;
        pend_valid <= 1'b0;
      end
      if (packet_end) begin
        pend_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_end) begin
      pend_write <= packet_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!hs_req && pend_valid) begin
      hs_write <= pend_write;
      hs_addr <= packet_addr;
      hs_wdata <= packet_data;
    end
  end

  // Held through a ring reset until the core side has acknowledged it, as the core side may be
  // reading it until then.
  logic req_stage;

  always_ff @(posedge clk) begin
    req_stage <= hs_req && core_alive;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req <= 1'b0;
    end else if (run) begin
      req <= req_stage;
    end
  end

endmodule
