module pxd_top
  import pxd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [TILES-1:0]                      depth_valid,
  output logic [TILES-1:0]                      depth_ready,
  input  logic [TILES-1:0]                      depth_end,
  input  logic                                  depth_config,
  input  logic [TILES*TAG_BITS-1:0]             depth_tag,
  input  logic [TILES*LANES*COVERAGE_BITS-1:0]  depth_coverage,
  input  logic [TILES*LANES*PRIMITIVE_BITS-1:0] depth_primitive,
  input  logic [TILES*LANES*POSITION_BITS-1:0]  depth_position,
  output logic [CORES-1:0]                      warp_valid,
  output logic [CORES-1:0]                      warp_last,
  output logic [CORES*BEAT_BITS-1:0]            warp_data,
  input  logic [CORES-1:0]                      credit_return,
  input  logic                                  scan_enable,
  // the spine chains are stitched by the flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]                scan_out
);

  localparam int LINK_COVERAGE_BITS = LANES * COVERAGE_BITS;
  localparam int LINK_PRIMITIVE_BITS = LANES * PRIMITIVE_BITS;
  localparam int LINK_POSITION_BITS = LANES * POSITION_BITS;

  logic sync_rst_n;
  logic spine_rst_n;

  logic [TILES-1:0]                 request;
  logic [TILES-1:0][CORE_BITS-1:0]  request_core;
  logic [TILES-1:0]                 tile_grant;
  logic [TILES-1:0]                 beat_valid;
  logic [TILES-1:0]                 beat_last;
  logic [TILES-1:0][BEAT_BITS-1:0]  beat_data;

  logic [TILES-1:0]                         ring_valid;
  logic [TILES-1:0][RING_ADDRESS_BITS-1:0]  ring_address;
  logic [TILES-1:0][RING_DATA_BITS-1:0]     ring_data;
  logic                                     east_valid;
  logic [RING_ADDRESS_BITS-1:0]             east_address;
  logic [RING_DATA_BITS-1:0]                east_data;
  logic                                     node_valid;
  logic [RING_ADDRESS_BITS-1:0]             node_address;
  logic [RING_DATA_BITS-1:0]                node_data;
  logic                                     west_valid;
  logic [RING_ADDRESS_BITS-1:0]             west_address;
  logic [RING_DATA_BITS-1:0]                west_data;
  logic [CORES-1:0]                         link_enable;

  logic [TILES-1:0]                 head_valid;
  logic [TILES-1:0][CORE_BITS-1:0]  head_core;
  logic [TILES-1:0]                 tile_pop;
  logic [CORES-1:0][TILES-1:0]      core_grant;
  logic [CORES-1:0][TILES-1:0]      egress_grant;
  logic [CORES-1:0]                 egress_drop;

  // reset pipeline
  pxd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (sync_rst_n)
  );

  // Every tile registers this once more, so the tiles leave reset one edge
  // after the spine.
  always_ff @(posedge clk) begin
    spine_rst_n <= sync_rst_n;
  end

  // tiles, west to east
  pxd_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd0),
    .depth_valid       (depth_valid[0]),
    .depth_ready       (depth_ready[0]),
    .depth_end         (depth_end[0]),
    .depth_config      (depth_config),
    .depth_tag         (depth_tag[0*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[0*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[0*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[0*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[0]),
    .xbar_request_core (request_core[0]),
    .xbar_grant        (tile_grant[0]),
    .xbar_valid        (beat_valid[0]),
    .xbar_last         (beat_last[0]),
    .xbar_data         (beat_data[0]),
    .ring_in_valid     (west_valid),
    .ring_in_address   (west_address),
    .ring_in_data      (west_data),
    .ring_out_valid    (ring_valid[0]),
    .ring_out_address  (ring_address[0]),
    .ring_out_data     (ring_data[0]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd1),
    .depth_valid       (depth_valid[1]),
    .depth_ready       (depth_ready[1]),
    .depth_end         (depth_end[1]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[1*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[1*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[1*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[1*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[1]),
    .xbar_request_core (request_core[1]),
    .xbar_grant        (tile_grant[1]),
    .xbar_valid        (beat_valid[1]),
    .xbar_last         (beat_last[1]),
    .xbar_data         (beat_data[1]),
    .ring_in_valid     (ring_valid[0]),
    .ring_in_address   (ring_address[0]),
    .ring_in_data      (ring_data[0]),
    .ring_out_valid    (ring_valid[1]),
    .ring_out_address  (ring_address[1]),
    .ring_out_data     (ring_data[1]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd2),
    .depth_valid       (depth_valid[2]),
    .depth_ready       (depth_ready[2]),
    .depth_end         (depth_end[2]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[2*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[2*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[2*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[2*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[2]),
    .xbar_request_core (request_core[2]),
    .xbar_grant        (tile_grant[2]),
    .xbar_valid        (beat_valid[2]),
    .xbar_last         (beat_last[2]),
    .xbar_data         (beat_data[2]),
    .ring_in_valid     (ring_valid[1]),
    .ring_in_address   (ring_address[1]),
    .ring_in_data      (ring_data[1]),
    .ring_out_valid    (ring_valid[2]),
    .ring_out_address  (ring_address[2]),
    .ring_out_data     (ring_data[2]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd3),
    .depth_valid       (depth_valid[3]),
    .depth_ready       (depth_ready[3]),
    .depth_end         (depth_end[3]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[3*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[3*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[3*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[3*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[3]),
    .xbar_request_core (request_core[3]),
    .xbar_grant        (tile_grant[3]),
    .xbar_valid        (beat_valid[3]),
    .xbar_last         (beat_last[3]),
    .xbar_data         (beat_data[3]),
    .ring_in_valid     (ring_valid[2]),
    .ring_in_address   (ring_address[2]),
    .ring_in_data      (ring_data[2]),
    .ring_out_valid    (ring_valid[3]),
    .ring_out_address  (ring_address[3]),
    .ring_out_data     (ring_data[3]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd4),
    .depth_valid       (depth_valid[4]),
    .depth_ready       (depth_ready[4]),
    .depth_end         (depth_end[4]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[4*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[4*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[4*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[4*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[4]),
    .xbar_request_core (request_core[4]),
    .xbar_grant        (tile_grant[4]),
    .xbar_valid        (beat_valid[4]),
    .xbar_last         (beat_last[4]),
    .xbar_data         (beat_data[4]),
    .ring_in_valid     (ring_valid[3]),
    .ring_in_address   (ring_address[3]),
    .ring_in_data      (ring_data[3]),
    .ring_out_valid    (ring_valid[4]),
    .ring_out_address  (ring_address[4]),
    .ring_out_data     (ring_data[4]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[4*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd5),
    .depth_valid       (depth_valid[5]),
    .depth_ready       (depth_ready[5]),
    .depth_end         (depth_end[5]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[5*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[5*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[5*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[5*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[5]),
    .xbar_request_core (request_core[5]),
    .xbar_grant        (tile_grant[5]),
    .xbar_valid        (beat_valid[5]),
    .xbar_last         (beat_last[5]),
    .xbar_data         (beat_data[5]),
    .ring_in_valid     (ring_valid[4]),
    .ring_in_address   (ring_address[4]),
    .ring_in_data      (ring_data[4]),
    .ring_out_valid    (ring_valid[5]),
    .ring_out_address  (ring_address[5]),
    .ring_out_data     (ring_data[5]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[5*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd6),
    .depth_valid       (depth_valid[6]),
    .depth_ready       (depth_ready[6]),
    .depth_end         (depth_end[6]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[6*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[6*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[6*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[6*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[6]),
    .xbar_request_core (request_core[6]),
    .xbar_grant        (tile_grant[6]),
    .xbar_valid        (beat_valid[6]),
    .xbar_last         (beat_last[6]),
    .xbar_data         (beat_data[6]),
    .ring_in_valid     (ring_valid[5]),
    .ring_in_address   (ring_address[5]),
    .ring_in_data      (ring_data[5]),
    .ring_out_valid    (ring_valid[6]),
    .ring_out_address  (ring_address[6]),
    .ring_out_data     (ring_data[6]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[6*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  pxd_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .tile_id           (3'd7),
    .depth_valid       (depth_valid[7]),
    .depth_ready       (depth_ready[7]),
    .depth_end         (depth_end[7]),
    .depth_config      (1'b0),
    .depth_tag         (depth_tag[7*TAG_BITS +: TAG_BITS]),
    .depth_coverage    (depth_coverage[7*LINK_COVERAGE_BITS +: LINK_COVERAGE_BITS]),
    .depth_primitive   (depth_primitive[7*LINK_PRIMITIVE_BITS +: LINK_PRIMITIVE_BITS]),
    .depth_position    (depth_position[7*LINK_POSITION_BITS +: LINK_POSITION_BITS]),
    .xbar_request      (request[7]),
    .xbar_request_core (request_core[7]),
    .xbar_grant        (tile_grant[7]),
    .xbar_valid        (beat_valid[7]),
    .xbar_last         (beat_last[7]),
    .xbar_data         (beat_data[7]),
    .ring_in_valid     (ring_valid[6]),
    .ring_in_address   (ring_address[6]),
    .ring_in_data      (ring_data[6]),
    .ring_out_valid    (ring_valid[7]),
    .ring_out_address  (ring_address[7]),
    .ring_out_data     (ring_data[7]),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out          (scan_out[7*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // ring along the spine
  pxd_ring_stage u_ring_east (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_enable (scan_enable),
    .in_valid    (ring_valid[TILES-1]),
    .in_address  (ring_address[TILES-1]),
    .in_data     (ring_data[TILES-1]),
    .out_valid   (east_valid),
    .out_address (east_address),
    .out_data    (east_data)
  );

  // verilator lint_off PINCONNECTEMPTY
  pxd_ring_node #(
    .SPINE (1'b1)
  ) u_spine_node (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_enable  (scan_enable),
    .node_id      (pxd_pkg::NODE_SPINE),
    .in_valid     (east_valid),
    .in_address   (east_address),
    .in_data      (east_data),
    .out_valid    (node_valid),
    .out_address  (node_address),
    .out_data     (node_data),
    .hash_mask0   (),
    .hash_mask1   (),
    .hash_mask2   (),
    .core_map     (),
    .flush_idle   (),
    .merge_enable (),
    .link_enable  (link_enable)
  );
  // verilator lint_on PINCONNECTEMPTY

  pxd_ring_stage u_ring_west (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_enable (scan_enable),
    .in_valid    (node_valid),
    .in_address  (node_address),
    .in_data     (node_data),
    .out_valid   (west_valid),
    .out_address (west_address),
    .out_data    (west_data)
  );

  // request mirrors
  always_comb begin
    tile_pop = '0;
    for (int k = 0; k < CORES; k++) begin
      tile_pop = tile_pop | core_grant[k];
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_mirror
    pxd_request_mirror u_mirror (
      .clk          (clk),
      .rst_n        (spine_rst_n),
      .request      (request[t]),
      .request_core (request_core[t]),
      .grant        (tile_pop[t]),
      .head_valid   (head_valid[t]),
      .head_core    (head_core[t]),
      .granted      (tile_grant[t])
    );
  end

  // arbiters and egress
  for (genvar k = 0; k < CORES; k++) begin : g_core
    pxd_core_arbiter #(
      .CORE (CORE_BITS'(k))
    ) u_arbiter (
      .clk           (clk),
      .rst_n         (spine_rst_n),
      .head_valid    (head_valid),
      .head_core     (head_core),
      .tile_granted  (tile_grant),
      .credit_return (credit_return[k]),
      .link_enable   (link_enable[k]),
      .grant         (core_grant[k]),
      .egress_grant  (egress_grant[k]),
      .egress_drop   (egress_drop[k])
    );

    pxd_egress u_egress (
      .clk         (clk),
      .rst_n       (spine_rst_n),
      .scan_enable (scan_enable),
      .grant       (egress_grant[k]),
      .drop        (egress_drop[k]),
      .beat_valid  (beat_valid),
      .beat_last   (beat_last),
      .beat_data   (beat_data),
      .warp_valid  (warp_valid[k]),
      .warp_last   (warp_last[k]),
      .warp_data   (warp_data[k*BEAT_BITS +: BEAT_BITS])
    );
  end

  assign scan_out[SCAN_CHAINS-1 -: SPINE_SCAN_CHAINS] = '0;

endmodule
