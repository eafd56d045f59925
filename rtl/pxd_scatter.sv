module pxd_scatter
  import pxd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_enable,
  input  logic [2:0]                      tile_id,

  input  logic                            row_valid,
  input  logic                            row_first,
  input  logic                            row_end,
  input  logic [TAG_BITS-1:0]             row_tag,
  input  logic [CORE_BITS-1:0]            row_core,
  input  logic [LANES*COVERAGE_BITS-1:0]  row_coverage,
  input  logic [LANES-1:0]                row_occupied,
  input  logic [LANES*PRIMITIVE_BITS-1:0] row_primitive,
  input  logic [LANES*POSITION_BITS-1:0]  row_position,
  output logic                            row_taken,

  input  logic                            idle_sample,
  input  logic                            row_sample,
  input  logic [IDLE_COUNT_BITS-1:0]      flush_idle,
  input  logic                            row_merge,

  input  logic                            tag_available,
  input  logic [TAG_INDEX_BITS-1:0]       tag_free_entry,
  output logic                            tag_allocate,
  output logic [TAG_INDEX_BITS-1:0]       a_entry,
  output logic [TAG_INDEX_BITS-1:0]       b_entry,
  input  logic [TAG_BITS-1:0]             a_tag,
  input  logic [CORE_BITS-1:0]            a_core,
  input  logic [TAG_BITS-1:0]             b_tag,

  input  logic                            queue_ready,
  output logic                            warp_write,
  output logic [WARP_BITS-1:0]            warp_data,
  output logic [CORE_BITS-1:0]            warp_core,
  output logic [TAG_INDEX_BITS-1:0]       warp_a_entry,
  output logic                            warp_b_valid,
  output logic [TAG_INDEX_BITS-1:0]       warp_b_entry,
  output logic                            warp_end_a,
  output logic                            warp_end_b
);

  // assembly register
  logic [LANES-2:0][SLOT_BITS-1:0] slot_q;
  logic [2:0]           fill;
  logic                 a_valid;
  logic                 a_ended;
  logic                 b_valid;
  logic                 b_ended;
  logic [2:0]           b_first;
  logic [IDLE_COUNT_BITS-1:0] idle_count;

  // lanes of the row
  logic [SLOT_BITS-1:0] lane_quad [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    assign lane_quad[j] = {row_coverage[j*COVERAGE_BITS +: COVERAGE_BITS],
                           row_primitive[j*PRIMITIVE_BITS +: PRIMITIVE_BITS],
                           row_position[j*POSITION_BITS +: POSITION_BITS]};
  end

  // rank of each lane among the occupied ones
  // the counts are summed as a tree because the carry loop runs through them
  logic [1:0] pair_count [4];
  logic [2:0] low_count;
  logic [2:0] high_count;
  logic [2:0] lane_rank [LANES];
  logic [3:0] count;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_count[k] = {1'b0, row_occupied[2*k]} + {1'b0, row_occupied[2*k+1]};
  end

  assign low_count = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  assign high_count = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};
  assign count = {1'b0, low_count} + {1'b0, high_count};

  assign lane_rank[0] = '0;
  assign lane_rank[1] = {2'b00, row_occupied[0]};
  assign lane_rank[2] = {1'b0, pair_count[0]};
  assign lane_rank[3] = {1'b0, pair_count[0]} + {2'b00, row_occupied[2]};
  assign lane_rank[4] = low_count;
  assign lane_rank[5] = low_count + {2'b00, row_occupied[4]};
  assign lane_rank[6] = low_count + {1'b0, pair_count[2]};
  assign lane_rank[7] = low_count + {1'b0, pair_count[2]} + {2'b00, row_occupied[6]};

  // compact the row by rank
  logic [SLOT_BITS-1:0] packed_quad [LANES];

  always_comb begin
    for (int r = 0; r < LANES; r++) begin
      packed_quad[r] = '0;
      for (int j = r; j < LANES; j++) begin
        packed_quad[r] = packed_quad[r]
                       | (lane_quad[j] & {SLOT_BITS{row_occupied[j] && lane_rank[j] == 3'(r)}});
      end
    end
  end

  // rotate by the fill count
  logic [SLOT_BITS-1:0] rotated [LANES];

  always_comb begin
    for (int s = 0; s < LANES; s++) begin
      rotated[s] = packed_quad[3'(s) - fill];
    end
  end

  // decisions
  logic [3:0] sum;
  logic       complete;
  logic       exact;
  logic       row_empty;
  logic       split;
  logic       flush_due;
  logic       flush_wanted;
  logic       flush;
  logic       combine;
  logic       end_only;
  logic       row_writes;
  logic       row_direct;

  assign sum = {1'b0, fill} + count;
  assign complete = sum[3];
  assign exact = sum == 4'd8;
  assign row_empty = count == 4'd0;

  assign split = row_valid && row_first && a_valid
              && (b_valid || !row_merge || a_core != row_core);
  assign flush_due = idle_count >= flush_idle && fill != 3'd0;
  assign flush_wanted = split || flush_due;
  assign flush = flush_wanted && queue_ready;

  // a row that needs a warp of its own after the flush waits a cycle
  assign combine = flush && row_valid && !count[3] && !(row_end && row_empty)
                && (!row_first || tag_available);

  assign end_only = row_end && row_empty && fill == 3'd0;
  assign row_writes = complete || end_only;
  assign row_direct = row_valid && !flush_wanted
                   && (!row_writes || queue_ready)
                   && (!row_first || tag_available);

  assign row_taken = combine || row_direct;
  assign warp_write = flush || (row_direct && row_writes);
  assign tag_allocate = row_taken && row_first;

  // screen tiles seen by the row
  logic                      new_a;
  logic                      new_b;
  logic [TAG_INDEX_BITS-1:0] row_a_entry;
  logic                      row_b_valid;
  logic [TAG_INDEX_BITS-1:0] row_b_entry;
  logic [2:0]                row_b_first;
  logic [TAG_INDEX_BITS-1:0] row_entry;
  logic                      row_end_mark;
  logic                      open_valid;
  logic [TAG_INDEX_BITS-1:0] open_entry;

  assign new_a = row_first && !a_valid;
  assign new_b = row_first && a_valid;
  assign row_a_entry = new_a ? tag_free_entry : a_entry;
  assign row_b_valid = b_valid || new_b;
  assign row_b_entry = new_b ? tag_free_entry : b_entry;
  assign row_b_first = new_b ? fill : b_first;
  assign row_entry = row_b_valid ? row_b_entry : row_a_entry;
  assign row_end_mark = row_end && (exact || end_only);

  assign open_valid = b_valid ? !b_ended : a_valid && !a_ended;
  assign open_entry = b_valid ? b_entry : a_entry;

  // header
  logic [TAG_BITS-1:0] header_tag_a;
  logic [TAG_BITS-1:0] header_tag_b;
  logic [2:0]          header_b_first;
  logic [HEADER_BITS-1:0] header;

  always_comb begin
    if (flush) begin
      header_tag_a = a_tag;
      header_tag_b = b_valid ? b_tag : '0;
      header_b_first = b_valid ? b_first : '0;
      warp_end_a = a_ended;
      warp_end_b = b_valid && b_ended;
      warp_core = a_core;
      warp_a_entry = a_entry;
      warp_b_valid = b_valid;
      warp_b_entry = b_entry;
    end else begin
      header_tag_a = new_a ? row_tag : a_tag;
      header_tag_b = new_b ? row_tag : b_valid ? b_tag : '0;
      header_b_first = row_b_valid ? row_b_first : '0;
      warp_end_a = row_b_valid ? a_ended : row_end_mark;
      warp_end_b = row_b_valid && row_end_mark;
      warp_core = new_a ? row_core : a_core;
      warp_a_entry = row_a_entry;
      warp_b_valid = row_b_valid;
      warp_b_entry = row_b_entry;
    end
  end

  assign header = {warp_end_b, warp_end_a, header_b_first, header_tag_b, header_tag_a, tile_id};

  // warp slots
  // the assembly register never holds more than seven quads, so slot 7 always comes from the row
  logic [SLOT_BITS-1:0] warp_slot [LANES];
  logic [LANES-2:0]     below_fill;

  assign below_fill = ((LANES-1)'(1) << fill) - (LANES-1)'(1);

  for (genvar s = 0; s < LANES - 1; s++) begin : g_held_slot
    assign warp_slot[s] = below_fill[s] ? slot_q[s] : flush ? '0 : rotated[s];
  end

  assign warp_slot[LANES-1] = flush ? '0 : rotated[LANES-1];

  assign warp_data = {header[23:12], warp_slot[7], warp_slot[6], warp_slot[5], warp_slot[4],
                      header[11:0], warp_slot[3], warp_slot[2], warp_slot[1], warp_slot[0]};

  // slot storage
  for (genvar s = 0; s < LANES - 1; s++) begin : g_slot
    logic slot_write;
    logic slot_clk;

    assign slot_write = combine || (row_direct && (complete || !below_fill[s]));

    pxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q[s] <= flush ? packed_quad[s] : rotated[s];
    end
  end

  // records and fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      a_valid <= 1'b0;
      a_ended <= 1'b0;
      a_entry <= '0;
      b_valid <= 1'b0;
      b_ended <= 1'b0;
      b_entry <= '0;
      b_first <= '0;
    end else if (flush) begin
      b_valid <= 1'b0;
      b_ended <= 1'b0;
      if (combine) begin
        fill <= count[2:0];
        a_valid <= 1'b1;
        a_ended <= row_end;
        a_entry <= row_first ? tag_free_entry : open_entry;
      end else begin
        fill <= '0;
        a_valid <= open_valid;
        a_ended <= 1'b0;
        a_entry <= open_entry;
      end
    end else if (row_direct) begin
      fill <= sum[2:0];
      if (complete) begin
        a_valid <= sum[2:0] != 3'd0 || !row_end;
        a_ended <= row_end;
        a_entry <= row_entry;
        b_valid <= 1'b0;
        b_ended <= 1'b0;
      end else if (end_only) begin
        a_valid <= 1'b0;
        a_ended <= 1'b0;
        b_valid <= 1'b0;
        b_ended <= 1'b0;
      end else begin
        a_valid <= 1'b1;
        a_ended <= row_b_valid ? a_ended : row_end;
        a_entry <= row_a_entry;
        b_valid <= row_b_valid;
        b_ended <= row_b_valid && row_end;
        b_entry <= row_b_entry;
        b_first <= row_b_first;
      end
    end
  end

  // idle count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (warp_write) begin
      idle_count <= '0;
    end else if (row_sample && !flush_due) begin
      idle_count <= '0;
    end else if (idle_sample && idle_count != '1) begin
      idle_count <= idle_count + 1'b1;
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

  // a screen tile in B follows an ended A, and only the open screen tile continues
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && row_direct && complete && row_b_valid) begin
      assert (a_ended);
    end
    if (reset_seen && rst_n && row_taken && !row_first) begin
      assert (open_valid);
    end
  end

endmodule
