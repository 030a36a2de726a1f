// A register on the proof's own step, for clock assumptions under multiclock
module step_register (
  input  wire d,
  output reg  q
);

  initial q = 1'b0;

  always @($global_clock) begin
    q <= d;
  end

endmodule
