// Bench monitor of the reset handshake, bound into every end of it for the project's own resets
// runs (make resets-periods, resets-powerup, resets-trace); the sign-off bench does not read it.
// A half's request rises once for each reset of its own domain and falls once: it may rise only
// while that domain's reset port is asserted.
module rst_request_monitor (
  input logic port_n,      // the end's reset port, or test_mode
  input logic req
);

  timeunit 1ns;
  timeprecision 1ps;

  bit   port_seen = 1'b0;  // the port has been asserted since the run began
  logic last = 1'bx;

  always @(port_n) begin
    if (port_n === 1'b0) port_seen = 1'b1;
  end

  always @(req) begin
    if (port_n === 1'b0) port_seen = 1'b1;
    if (port_seen && last === 1'b0 && req === 1'b1 && port_n !== 1'b0) begin
      $error("%m: reset request rose at %0.3f ns with its reset port released", $realtime);
    end
    last = req;
  end

endmodule

bind rst_handshake rst_request_monitor u_request_monitor (.port_n(port_n), .req(req));
