// One end of the reset handshake between the two halves of a clock-domain crossing.
module rst_handshake #(
  parameter bit SETTLE = 1'b0       // run one cycle after the acknowledge is seen
) (
  input  logic clk,
  input  logic rst_port_n,          // reset port of the domain of clk
  input  logic rst_n,               // the same reset after its rst_sync
  input  logic test_mode,

  // RESET OF THIS DOMAIN
  output logic req,                 // to the other half
  input  logic other_ack,
  output logic run,                 // this half may leave reset

  // RESET OF THE OTHER DOMAIN
  input  logic other_req,
  output logic other_reset,         // clear this half and ignore the other half's outputs
  output logic ack                  // to the other half
);

  logic port_n;
  logic ack_seen;
  logic ready;
  logic ran;
  logic req_stage;

  assign port_n = test_mode | rst_port_n;

  cdc_sync #(.WIDTH(1)) u_ack_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (other_ack),
    .q         (ack_seen)
  );

  // The request synchronizer has no clear, so a half in reset still sees the other half's reset
  // and clears what it publishes before it acknowledges.
  cdc_sync #(.WIDTH(1)) u_req_sync (
    .clk       (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .d         (other_req),
    .q         (other_reset)
  );

  // RUN
  // Once this half has run it runs until its own reset, and no longer reads the acknowledge, which
  // the other half's port may clear.
  assign ready = rst_n && (ack_seen || !req || ran);

  always_ff @(posedge clk) begin
    ran <= run;
  end

  // The other half clears its published pointer in the cycle in which it acknowledges, so a half
  // that reads that pointer as soon as it runs waits one more cycle for its synchronizer.
  if (SETTLE) begin : g_settle
    logic settled;

    always_ff @(posedge clk) begin
      settled <= ready;
    end

    assign run = ready && settled;
  end else begin : g_now
    assign run = ready;
  end

  // REQUEST
  // The port raises the request at once, so the other half learns of the reset even while this
  // clock is stopped. It falls two edges after this half starts to run, one edge after the half
  // has put its published pointer back to its reset value, and only the port raises it again,
  // since the half runs until its own reset. The stage feeds the request flop alone, so the two
  // form a reset bridge into the other domain.
  always_ff @(posedge clk or negedge port_n) begin
    if (!port_n) begin
      req_stage <= 1'b1;
      req <= 1'b1;
    end else begin
      req_stage <= !run;
      req <= req_stage;
    end
  end

  // ACKNOWLEDGE
  // Follows the request seen, also while this half is itself in reset. The port holds it at 0, so
  // a half whose clock has not run since power-up never acknowledges, and the other half waits
  // for that clock. A stage comes first, as in the request, so that the flop cleared by the port
  // that feeds the other domain is the second of two.
  logic ack_stage;

  always_ff @(posedge clk or negedge port_n) begin
    if (!port_n) begin
      ack_stage <= 1'b0;
      ack <= 1'b0;
    end else begin
      ack_stage <= other_reset;
      ack <= ack_stage;
    end
  end

endmodule
