module pxd_row_input
  import pxd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_enable,
  input  logic                            first_tile,

  input  logic                            depth_valid,
  output logic                            depth_ready,
  input  logic                            depth_end,
  input  logic                            depth_config,
  input  logic [TAG_BITS-1:0]             depth_tag,
  input  logic [LANES*COVERAGE_BITS-1:0]  depth_coverage,
  input  logic [LANES*PRIMITIVE_BITS-1:0] depth_primitive,
  input  logic [LANES*POSITION_BITS-1:0]  depth_position,

  input  logic [7:0]                      hash_mask0,
  input  logic [7:0]                      hash_mask1,
  input  logic [7:0]                      hash_mask2,
  input  logic [CORES*CORE_BITS-1:0]      core_map,
  input  logic                            merge_enable,

  output logic                            launch_valid,
  output logic [RING_ADDRESS_BITS-1:0]    launch_address,
  output logic [RING_DATA_BITS-1:0]       launch_data,
  input  logic                            ring_returned,

  input  logic                            tag_full,

  output logic                            row_valid,
  output logic                            row_first,
  output logic                            row_end,
  output logic [TAG_BITS-1:0]             row_tag,
  output logic [CORE_BITS-1:0]            row_core,
  output logic                            row_merge,
  output logic [LANES*COVERAGE_BITS-1:0]  row_coverage,
  output logic [LANES-1:0]                row_occupied,
  output logic [LANES*PRIMITIVE_BITS-1:0] row_primitive,
  output logic [LANES*POSITION_BITS-1:0]  row_position,
  input  logic                            row_taken,

  output logic                            idle_sample,
  output logic                            row_sample
);

  typedef struct packed {
    logic                            last;
    logic                            config_row;
    logic [TAG_BITS-1:0]             tag;
    logic [LANES*COVERAGE_BITS-1:0]  coverage;
    logic [LANES*PRIMITIVE_BITS-1:0] primitive_id;
    logic [LANES*POSITION_BITS-1:0]  position;
  } row_t;

  logic input_valid;
  logic input_ready;
  row_t input_row;
  logic input_present;
  logic skid_valid;
  row_t skid_row;
  row_t source;
  logic source_valid;
  logic source_config;
  logic consumed;
  logic skid_load;
  logic skid_valid_next;
  logic input_kept;
  logic input_enable;
  logic input_clk;
  logic skid_clk;
  logic config_busy;
  logic config_busy_next;
  logic held_by_ring;
  logic config_wait;
  logic [CORE_BITS-1:0] offered_core;
  logic row_held;
  logic [CORE_BITS-1:0] held_core;
  logic held_merge;

  assign input_present = input_valid && input_ready;
  assign input_kept = skid_valid && input_present;

  // input register
  // the ports feed these flops directly, so a row is held here by stopping their clock
  // while the skid register is also full
  assign input_enable = !rst_n || !input_kept;

  pxd_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_valid <= depth_valid;
    input_row <= {depth_end, depth_config, depth_tag, depth_coverage, depth_primitive, depth_position};
  end

  always_ff @(posedge input_clk) begin
    if (!rst_n) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= depth_ready;
    end
  end

  // source row, oldest first
  assign source_valid = skid_valid || input_present;
  assign source = skid_valid ? skid_row : input_row;
  assign source_config = source.config_row && first_tile;

  assign held_by_ring = config_busy && !ring_returned;
  assign launch_valid = source_valid && source_config && !held_by_ring;
  assign row_valid = source_valid && !source_config && !held_by_ring;
  assign consumed = launch_valid || row_taken;

  assign launch_address = source.position[RING_ADDRESS_BITS-1:0];
  assign launch_data = source.position[RING_ADDRESS_BITS +: RING_DATA_BITS];

  // skid register
  assign skid_load = !skid_valid && input_present && !consumed;
  assign skid_valid_next = skid_valid ? !consumed : skid_load;

  pxd_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_row <= input_row;
  end

  // configuration round trip
  assign config_busy_next = launch_valid || held_by_ring;
  assign config_wait = first_tile && (config_busy_next || (input_kept && input_row.config_row));

  // control
  // port_rst_n is the tile's rst_n before its edge register, so depth_ready
  // falls at the edge that captures the reset and no row is accepted at the
  // edge at which the tile's registers clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      config_busy <= 1'b0;
      row_first <= 1'b1;
      depth_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      config_busy <= config_busy_next;
      if (row_taken) begin
        row_first <= source.last;
      end
      depth_ready <= port_rst_n && !skid_valid_next && !config_wait && !tag_full;
    end
  end

  // core of a new screen tile
  // both registers are hashed and the result selected, which keeps the wide source select
  // off the path into the flush decision, and the occupancy is selected the same way
  function automatic logic [CORE_BITS-1:0] hash_core(input logic [TAG_BITS-1:0] tag);
    logic [2:0] index;
    index = {^(tag & hash_mask2), ^(tag & hash_mask1), ^(tag & hash_mask0)};
    return core_map[CORE_BITS*index +: CORE_BITS];
  endfunction

  assign offered_core = skid_valid ? hash_core(skid_row.tag) : hash_core(input_row.tag);

  // configuration of a waiting row
  // a row that is offered and not taken keeps the core and merge rule of the
  // first cycle in which it was offered, so that a configuration write while
  // it waits cannot split it under one value and record it under another
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_held <= 1'b0;
    end else begin
      row_held <= row_valid && !row_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!row_held) begin
      held_core <= offered_core;
      held_merge <= merge_enable;
    end
  end

  assign row_core = row_held ? held_core : offered_core;
  assign row_merge = row_held ? held_merge : merge_enable;

  function automatic logic [LANES-1:0] occupancy(input logic [LANES*COVERAGE_BITS-1:0] coverage);
    for (int j = 0; j < LANES; j++) begin
      occupancy[j] = |coverage[j*COVERAGE_BITS +: COVERAGE_BITS];
    end
  endfunction

  assign row_occupied = skid_valid ? occupancy(skid_row.coverage) : occupancy(input_row.coverage);

  assign row_end = source.last;
  assign row_tag = source.tag;
  assign row_coverage = source.coverage;
  assign row_primitive = source.primitive_id;
  assign row_position = source.position;

  // idle cycles seen at the input register
  assign idle_sample = input_ready && !input_valid;
  assign row_sample = input_present;

endmodule
