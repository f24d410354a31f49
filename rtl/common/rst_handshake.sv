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

  logic set_n;
  logic ack_seen;
  logic ready;
  logic req_stage;
  logic cleared;

  assign set_n = test_mode | rst_port_n;

  cdc_sync #(.WIDTH(1)) u_ack_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (other_ack),
    .q         (ack_seen)
  );

  cdc_sync #(.WIDTH(1)) u_req_sync (
    .clk       (clk),
    .rst_n     (rst_port_n),
    .test_mode (test_mode),
    .d         (other_req),
    .q         (other_reset)
  );

  // RUN
  assign ready = rst_n && (ack_seen || !req);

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
  // has put its published pointer back to its reset value.
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      req_stage <= 1'b1;
      req <= 1'b1;
    end else begin
      req_stage <= !run;
      req <= req_stage;
    end
  end

  // ACKNOWLEDGE
  // Also given while this domain is in reset, since a half in reset reads nothing from the other.
  assign cleared = !run || other_reset;

  always_ff @(posedge clk) begin
    ack <= cleared;
  end

endmodule
