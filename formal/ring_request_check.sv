// The ring node never raises reg_req while it reports ring_in_reset
module ring_request_check (
  input logic clk_ring,
  input logic rst_ring_n,
  input logic reg_req,
  input logic ring_in_reset
);

  // environment: a ring reset first
  logic started = 1'b0;

  always_ff @(posedge clk_ring) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_ring_n);
    end
    if (started) begin
      request_in_reset: assert (!(reg_req && ring_in_reset));
    end
  end

endmodule

bind smmu_ring ring_request_check u_ring_request_check (.*);
