module pxd_warp_queue
  import pxd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  input  logic                      write,
  input  logic [WARP_BITS-1:0]      write_data,
  input  logic [CORE_BITS-1:0]      write_core,
  input  logic [TAG_INDEX_BITS-1:0] write_a_entry,
  input  logic                      write_b_valid,
  input  logic [TAG_INDEX_BITS-1:0] write_b_entry,
  output logic                      write_ready,

  output logic                      retire,
  output logic [TAG_INDEX_BITS-1:0] retire_a_entry,
  output logic                      retire_b_valid,
  output logic [TAG_INDEX_BITS-1:0] retire_b_entry,

  output logic                      xbar_request,
  output logic [CORE_BITS-1:0]      xbar_request_core,
  input  logic                      xbar_grant,
  output logic                      xbar_valid,
  output logic                      xbar_last,
  output logic [BEAT_BITS-1:0]      xbar_data
);

  localparam int POINTER_BITS = $clog2(WARP_QUEUE_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(WARP_QUEUE_DEPTH + 1);
  localparam int ENTRY_BITS = WARP_BITS + 2 * TAG_INDEX_BITS + 1;

  logic [WARP_QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic                      grant;
  logic                      pop;
  logic [ENTRY_BITS-1:0]     head;
  logic                      hold_valid;
  logic [BEAT_BITS-1:0]      hold_beat;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(WARP_QUEUE_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // grant from the spine
  always_ff @(posedge clk) begin
    grant <= xbar_grant;
  end

  assign pop = grant && occupancy != '0;
  assign write_ready = occupancy != OCCUPANCY_BITS'(WARP_QUEUE_DEPTH) || pop;

  // entries
  for (genvar i = 0; i < WARP_QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    pxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= {write_b_entry, write_b_valid, write_a_entry, write_data};
    end
  end

  assign head = entry[read_pointer];
  assign retire = pop;
  assign retire_a_entry = head[WARP_BITS +: TAG_INDEX_BITS];
  assign retire_b_valid = head[WARP_BITS + TAG_INDEX_BITS];
  assign retire_b_entry = head[WARP_BITS + TAG_INDEX_BITS + 1 +: TAG_INDEX_BITS];

  // pointers and request token
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      xbar_request <= 1'b0;
      xbar_request_core <= '0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
        xbar_request_core <= write_core;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      occupancy <= occupancy + OCCUPANCY_BITS'(write) - OCCUPANCY_BITS'(pop);
      xbar_request <= write;
    end
  end

  // beat 1 waits in the hold register while beat 0 is sent
  logic hold_clk;
  logic output_clk;

  pxd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= head[BEAT_BITS +: BEAT_BITS];
  end

  pxd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || hold_valid),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    xbar_data <= hold_valid ? hold_beat : head[BEAT_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      xbar_valid <= 1'b0;
      xbar_last <= 1'b0;
    end else begin
      hold_valid <= pop;
      xbar_valid <= pop || hold_valid;
      xbar_last <= hold_valid;
    end
  end

  // checks
  // They are armed once rst_n has been sampled low at two edges in a row.
  // From a random start the reset registers themselves can hold a one-edge
  // reset, after which the spine can grant on a request that the tile had
  // not yet cleared.
  logic reset_low = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (!rst_n && reset_low) begin
      reset_seen <= 1'b1;
    end
  end

  // the spine never grants an empty queue nor a tile on two consecutive edges
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && grant) begin
      assert (occupancy != '0);
      assert (!hold_valid);
    end
    if (reset_seen && rst_n && write) begin
      assert (write_ready);
    end
  end

endmodule
