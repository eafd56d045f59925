module pxd_request_mirror
  import pxd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 request,
  input  logic [CORE_BITS-1:0] request_core,
  input  logic                 grant,
  output logic                 head_valid,
  output logic [CORE_BITS-1:0] head_core,
  output logic                 granted
);

  // A token enters one edge after its warp enters the tile queue and leaves
  // at the grant, two edges before the tile frees that entry. The mirror
  // never holds more tokens than the queue holds warps.
  logic [WARP_QUEUE_DEPTH-1:0] valid;
  logic [CORE_BITS-1:0]        core [WARP_QUEUE_DEPTH];

  logic [WARP_QUEUE_DEPTH-1:0] shifted_valid;
  logic [CORE_BITS-1:0]        shifted_core [WARP_QUEUE_DEPTH];
  logic [WARP_QUEUE_DEPTH-1:0] write_slot;

  // pop toward the head
  assign shifted_valid = grant ? {1'b0, valid[WARP_QUEUE_DEPTH-1:1]} : valid;

  always_comb begin
    for (int i = 0; i < WARP_QUEUE_DEPTH - 1; i++) begin
      shifted_core[i] = grant ? core[i+1] : core[i];
    end
    shifted_core[WARP_QUEUE_DEPTH-1] = core[WARP_QUEUE_DEPTH-1];
  end

  // first free entry after the pop
  assign write_slot = {WARP_QUEUE_DEPTH{request}} & ~shifted_valid & {shifted_valid[WARP_QUEUE_DEPTH-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      granted <= 1'b0;
    end else begin
      valid <= shifted_valid | write_slot;
      granted <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WARP_QUEUE_DEPTH; i++) begin
      core[i] <= write_slot[i] ? request_core : shifted_core[i];
    end
  end

  // checks
  // The check is armed once rst_n has been sampled low at two edges in a
  // row. The tiles' registers clear one edge after the spine's, so only then
  // has every request that the mirror can take come from a cleared tile. The
  // arming registers are read only by the assertion, so synthesis removes
  // them with it.
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // no token arrives at a full mirror
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(request && valid[WARP_QUEUE_DEPTH-1] && !grant));
    end
  end

  assign head_valid = valid[0];
  assign head_core = core[0];

endmodule
