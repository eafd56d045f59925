module pxd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // Neither stage has an asynchronous clear, because the scan flops of the
  // library have none. Assertion is therefore synchronized like release.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign sync_rst_n = second_stage;

endmodule
