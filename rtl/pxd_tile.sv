module pxd_tile
  import pxd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      tile_id,

  input  logic                            depth_valid,
  output logic                            depth_ready,
  input  logic                            depth_end,
  input  logic                            depth_config,
  input  logic [TAG_BITS-1:0]             depth_tag,
  input  logic [LANES*COVERAGE_BITS-1:0]  depth_coverage,
  input  logic [LANES*PRIMITIVE_BITS-1:0] depth_primitive,
  input  logic [LANES*POSITION_BITS-1:0]  depth_position,

  output logic                            xbar_request,
  output logic [CORE_BITS-1:0]            xbar_request_core,
  input  logic                            xbar_grant,
  output logic                            xbar_valid,
  output logic                            xbar_last,
  output logic [BEAT_BITS-1:0]            xbar_data,

  input  logic                            ring_in_valid,
  input  logic [RING_ADDRESS_BITS-1:0]    ring_in_address,
  input  logic [RING_DATA_BITS-1:0]       ring_in_data,
  output logic                            ring_out_valid,
  output logic [RING_ADDRESS_BITS-1:0]    ring_out_address,
  output logic [RING_DATA_BITS-1:0]       ring_out_data,

  input  logic                            scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]                      scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // edge registers
  logic                         tile_rst_n;
  logic [2:0]                   tile_number;
  logic                         ring_valid;
  logic [RING_ADDRESS_BITS-1:0] ring_address;
  logic [RING_DATA_BITS-1:0]    ring_data;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_number <= tile_id;
    ring_valid <= ring_in_valid;
    ring_address <= ring_in_address;
    ring_data <= ring_in_data;
  end

  logic first_tile;

  assign first_tile = tile_number == 3'd0;

  // configuration
  logic [7:0]                   hash_mask0;
  logic [7:0]                   hash_mask1;
  logic [7:0]                   hash_mask2;
  logic [CORES*CORE_BITS-1:0]   core_map;
  logic [7:0]                   flush_idle;
  logic                         merge_enable;
  logic                         launch_valid;
  logic [RING_ADDRESS_BITS-1:0] launch_address;
  logic [RING_DATA_BITS-1:0]    launch_data;
  logic                         ring_returned;
  logic                         node_valid;
  logic [RING_ADDRESS_BITS-1:0] node_address;
  logic [RING_DATA_BITS-1:0]    node_data;

  // tile 0 launches packets and removes them when they come back
  assign ring_returned = first_tile && ring_valid;
  assign node_valid = launch_valid || (ring_valid && !first_tile);
  assign node_address = launch_valid ? launch_address : ring_address;
  assign node_data = launch_valid ? launch_data : ring_data;

  pxd_ring_node #(
    .SPINE (1'b0)
  ) u_ring_node (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .scan_enable  (scan_enable),
    .node_id      ({1'b0, tile_number}),
    .in_valid     (node_valid),
    .in_address   (node_address),
    .in_data      (node_data),
    .out_valid    (ring_out_valid),
    .out_address  (ring_out_address),
    .out_data     (ring_out_data),
    .hash_mask0   (hash_mask0),
    .hash_mask1   (hash_mask1),
    .hash_mask2   (hash_mask2),
    .core_map     (core_map),
    .flush_idle   (flush_idle),
    .merge_enable (merge_enable),
    // verilator lint_off PINCONNECTEMPTY
    .link_enable  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // row input
  logic                            row_valid;
  logic                            row_first;
  logic                            row_end;
  logic [TAG_BITS-1:0]             row_tag;
  logic [CORE_BITS-1:0]            row_core;
  logic                            row_merge;
  logic [LANES*COVERAGE_BITS-1:0]  row_coverage;
  logic [LANES-1:0]                row_occupied;
  logic [LANES*PRIMITIVE_BITS-1:0] row_primitive;
  logic [LANES*POSITION_BITS-1:0]  row_position;
  logic                            row_taken;
  logic                            idle_sample;
  logic                            row_sample;
  logic                            tag_full;

  pxd_row_input u_row_input (
    .clk             (clk),
    .rst_n           (tile_rst_n),
    .port_rst_n      (rst_n),
    .scan_enable     (scan_enable),
    .first_tile      (first_tile),
    .depth_valid     (depth_valid),
    .depth_ready     (depth_ready),
    .depth_end       (depth_end),
    .depth_config    (depth_config),
    .depth_tag       (depth_tag),
    .depth_coverage  (depth_coverage),
    .depth_primitive (depth_primitive),
    .depth_position  (depth_position),
    .hash_mask0      (hash_mask0),
    .hash_mask1      (hash_mask1),
    .hash_mask2      (hash_mask2),
    .core_map        (core_map),
    .merge_enable    (merge_enable),
    .launch_valid    (launch_valid),
    .launch_address  (launch_address),
    .launch_data     (launch_data),
    .ring_returned   (ring_returned),
    .tag_full        (tag_full),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_end         (row_end),
    .row_tag         (row_tag),
    .row_core        (row_core),
    .row_merge       (row_merge),
    .row_coverage    (row_coverage),
    .row_occupied    (row_occupied),
    .row_primitive   (row_primitive),
    .row_position    (row_position),
    .row_taken       (row_taken),
    .idle_sample     (idle_sample),
    .row_sample      (row_sample)
  );

  // scatter
  logic                      tag_available;
  logic [TAG_INDEX_BITS-1:0] tag_free_entry;
  logic                      tag_allocate;
  logic [TAG_INDEX_BITS-1:0] a_entry;
  logic [TAG_INDEX_BITS-1:0] b_entry;
  logic [TAG_BITS-1:0]       a_tag;
  logic [CORE_BITS-1:0]      a_core;
  logic [TAG_BITS-1:0]       b_tag;
  logic                      queue_ready;
  logic                      warp_write;
  logic [WARP_BITS-1:0]      warp_data;
  logic [CORE_BITS-1:0]      warp_core;
  logic [TAG_INDEX_BITS-1:0] warp_a_entry;
  logic                      warp_b_valid;
  logic [TAG_INDEX_BITS-1:0] warp_b_entry;
  logic                      warp_end_a;
  logic                      warp_end_b;

  pxd_scatter u_scatter (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_enable    (scan_enable),
    .tile_id        (tile_number),
    .row_valid      (row_valid),
    .row_first      (row_first),
    .row_end        (row_end),
    .row_tag        (row_tag),
    .row_core       (row_core),
    .row_coverage   (row_coverage),
    .row_occupied   (row_occupied),
    .row_primitive  (row_primitive),
    .row_position   (row_position),
    .row_taken      (row_taken),
    .idle_sample    (idle_sample),
    .row_sample     (row_sample),
    .flush_idle     (flush_idle),
    .row_merge      (row_merge),
    .tag_available  (tag_available),
    .tag_free_entry (tag_free_entry),
    .tag_allocate   (tag_allocate),
    .a_entry        (a_entry),
    .b_entry        (b_entry),
    .a_tag          (a_tag),
    .a_core         (a_core),
    .b_tag          (b_tag),
    .queue_ready    (queue_ready),
    .warp_write     (warp_write),
    .warp_data      (warp_data),
    .warp_core      (warp_core),
    .warp_a_entry   (warp_a_entry),
    .warp_b_valid   (warp_b_valid),
    .warp_b_entry   (warp_b_entry),
    .warp_end_a     (warp_end_a),
    .warp_end_b     (warp_end_b)
  );

  // tag buffer
  logic                      retire;
  logic [TAG_INDEX_BITS-1:0] retire_a_entry;
  logic                      retire_b_valid;
  logic [TAG_INDEX_BITS-1:0] retire_b_entry;

  pxd_tag_buffer u_tag_buffer (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .scan_enable    (scan_enable),
    .allocate       (tag_allocate),
    .allocate_tag   (row_tag),
    .allocate_core  (row_core),
    .available      (tag_available),
    .free_entry     (tag_free_entry),
    .full           (tag_full),
    .issue          (warp_write),
    .issue_a_entry  (warp_a_entry),
    .issue_b_valid  (warp_b_valid),
    .issue_b_entry  (warp_b_entry),
    .issue_end_a    (warp_end_a),
    .issue_end_b    (warp_end_b),
    .retire         (retire),
    .retire_a_entry (retire_a_entry),
    .retire_b_valid (retire_b_valid),
    .retire_b_entry (retire_b_entry),
    .read_a_entry   (a_entry),
    .read_b_entry   (b_entry),
    .read_a_tag     (a_tag),
    .read_a_core    (a_core),
    .read_b_tag     (b_tag)
  );

  // warp queue
  pxd_warp_queue u_warp_queue (
    .clk               (clk),
    .rst_n             (tile_rst_n),
    .scan_enable       (scan_enable),
    .write             (warp_write),
    .write_data        (warp_data),
    .write_core        (warp_core),
    .write_a_entry     (warp_a_entry),
    .write_b_valid     (warp_b_valid),
    .write_b_entry     (warp_b_entry),
    .write_ready       (queue_ready),
    .retire            (retire),
    .retire_a_entry    (retire_a_entry),
    .retire_b_valid    (retire_b_valid),
    .retire_b_entry    (retire_b_entry),
    .xbar_request      (xbar_request),
    .xbar_request_core (xbar_request_core),
    .xbar_grant        (xbar_grant),
    .xbar_valid        (xbar_valid),
    .xbar_last         (xbar_last),
    .xbar_data         (xbar_data)
  );

endmodule
