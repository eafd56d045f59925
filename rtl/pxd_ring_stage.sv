module pxd_ring_stage
  import pxd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,
  input  logic                         in_valid,
  input  logic [RING_ADDRESS_BITS-1:0] in_address,
  input  logic [RING_DATA_BITS-1:0]    in_data,
  output logic                         out_valid,
  output logic [RING_ADDRESS_BITS-1:0] out_address,
  output logic [RING_DATA_BITS-1:0]    out_data
);

  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // packet payload
  pxd_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_address <= in_address;
    out_data <= in_data;
  end

endmodule
