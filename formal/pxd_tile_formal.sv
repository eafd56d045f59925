module pxd_tile_formal
  import pxd_pkg::*;
#(
  parameter int LIVE_BOUND = 2 * (WARP_QUEUE_DEPTH + 1),
  parameter bit ENTRY_14_UNUSED = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      tile_id,
  input  logic                            depth_valid,
  input  logic                            depth_end,
  input  logic                            depth_config,
  input  logic [TAG_BITS-1:0]             depth_tag,
  input  logic [LANES*COVERAGE_BITS-1:0]  depth_coverage,
  input  logic [LANES*PRIMITIVE_BITS-1:0] depth_primitive,
  input  logic [LANES*POSITION_BITS-1:0]  depth_position,
  input  logic                            xbar_grant,
  input  logic                            ring_in_valid,
  input  logic [RING_ADDRESS_BITS-1:0]    ring_in_address,
  input  logic [RING_DATA_BITS-1:0]       ring_in_data,
  input  logic                            scan_enable,
  input  logic [3:0]                      scan_in
);

  pxd_tile u_tile (
    .clk               (clk),
    .rst_n             (rst_n),
    .tile_id           (tile_id),
    .depth_valid       (depth_valid),
    .depth_ready       (),
    .depth_end         (depth_end),
    .depth_config      (depth_config),
    .depth_tag         (depth_tag),
    .depth_coverage    (depth_coverage),
    .depth_primitive   (depth_primitive),
    .depth_position    (depth_position),
    .xbar_request      (),
    .xbar_request_core (),
    .xbar_grant        (xbar_grant),
    .xbar_valid        (),
    .xbar_last         (),
    .xbar_data         (),
    .ring_in_valid     (ring_in_valid),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (),
    .ring_out_address  (),
    .ring_out_data     (),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          ()
  );

  // Every other input is left free: rows, configuration rows, grants and
  // ring packets may arrive in any cycle, and rst_n may fall in any cycle.
  // scan_enable is held low, as in functional operation.
  always_comb assume (!scan_enable);

  // the checks start at the first edge with the tile in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_tile.tile_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // tag buffer
  logic [TAG_BUFFER_ENTRIES-1:0]      entry_valid;
  logic [TAG_BUFFER_ENTRIES-1:0]      entry_ended;
  logic [TAG_BUFFER_ENTRIES-1:0][2:0] outstanding;

  assign entry_valid = u_tile.u_tag_buffer.entry_valid;
  assign entry_ended = u_tile.u_tag_buffer.entry_ended;
  assign outstanding = u_tile.u_tag_buffer.entry_outstanding;

  // issue and allocation
  logic                      issue;
  logic [TAG_INDEX_BITS-1:0] issue_a_entry;
  logic                      issue_b_valid;
  logic [TAG_INDEX_BITS-1:0] issue_b_entry;
  logic                      allocate;
  logic [TAG_INDEX_BITS-1:0] free_entry;

  assign issue = u_tile.warp_write;
  assign issue_a_entry = u_tile.warp_a_entry;
  assign issue_b_valid = u_tile.warp_b_valid;
  assign issue_b_entry = u_tile.warp_b_entry;
  assign allocate = u_tile.tag_allocate;
  assign free_entry = u_tile.tag_free_entry;

  // assembly register
  logic                      a_valid;
  logic                      a_ended;
  logic [TAG_INDEX_BITS-1:0] a_entry;
  logic                      b_valid;
  logic                      b_ended;
  logic [TAG_INDEX_BITS-1:0] b_entry;
  logic                      open_valid;

  assign a_valid = u_tile.u_scatter.a_valid;
  assign a_ended = u_tile.u_scatter.a_ended;
  assign a_entry = u_tile.u_scatter.a_entry;
  assign b_valid = u_tile.u_scatter.b_valid;
  assign b_ended = u_tile.u_scatter.b_ended;
  assign b_entry = u_tile.u_scatter.b_entry;
  assign open_valid = b_valid ? !b_ended : a_valid && !a_ended;

  // warp queue
  localparam int POINTER_BITS = $clog2(WARP_QUEUE_DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(WARP_QUEUE_DEPTH + 1);
  localparam int END_A_BIT = WARP_BITS - 2;
  localparam int END_B_BIT = WARP_BITS - 1;

  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic [WARP_QUEUE_DEPTH-1:0][POINTER_BITS:0]     slot_age;
  logic [WARP_QUEUE_DEPTH-1:0]                     slot_live;
  logic [WARP_QUEUE_DEPTH-1:0][TAG_INDEX_BITS-1:0] slot_a_entry;
  logic [WARP_QUEUE_DEPTH-1:0]                     slot_b_valid;
  logic [WARP_QUEUE_DEPTH-1:0][TAG_INDEX_BITS-1:0] slot_b_entry;
  logic [WARP_QUEUE_DEPTH-1:0]                     slot_end_a;
  logic [WARP_QUEUE_DEPTH-1:0]                     slot_end_b;

  assign read_pointer = u_tile.u_warp_queue.read_pointer;
  assign write_pointer = u_tile.u_warp_queue.write_pointer;
  assign occupancy = u_tile.u_warp_queue.occupancy;

  for (genvar i = 0; i < WARP_QUEUE_DEPTH; i++) begin : g_slot_fields
    assign slot_age[i] = i >= read_pointer ? (POINTER_BITS+1)'(i - read_pointer)
                                           : (POINTER_BITS+1)'(i + WARP_QUEUE_DEPTH - read_pointer);
    assign slot_live[i] = slot_age[i] < occupancy;
    assign slot_a_entry[i] = u_tile.u_warp_queue.entry[i][WARP_BITS +: TAG_INDEX_BITS];
    assign slot_b_valid[i] = u_tile.u_warp_queue.entry[i][WARP_BITS + TAG_INDEX_BITS];
    assign slot_b_entry[i] = u_tile.u_warp_queue.entry[i][WARP_BITS + TAG_INDEX_BITS + 1 +: TAG_INDEX_BITS];
    assign slot_end_a[i] = u_tile.u_warp_queue.entry[i][END_A_BIT];
    assign slot_end_b[i] = slot_b_valid[i] && u_tile.u_warp_queue.entry[i][END_B_BIT];
  end

  // queue pointers
  always_comb begin
    if (reset_seen) begin
      occupancy_range: assert (occupancy <= OCCUPANCY_BITS'(WARP_QUEUE_DEPTH));
      read_pointer_range: assert (read_pointer < POINTER_BITS'(WARP_QUEUE_DEPTH));
      pointers_agree: assert (write_pointer == (read_pointer + occupancy >= WARP_QUEUE_DEPTH
                                                ? read_pointer + occupancy - WARP_QUEUE_DEPTH
                                                : read_pointer + occupancy));
    end
  end

  // queued warps name live entries, and a warp's end mark is the last warp of its entry
  for (genvar i = 0; i < WARP_QUEUE_DEPTH; i++) begin : g_slot
    always_comb begin
      if (reset_seen && slot_live[i]) begin
        slot_a_live: assert (entry_valid[slot_a_entry[i]]);
        if (slot_b_valid[i]) begin
          slot_b_live: assert (entry_valid[slot_b_entry[i]]);
          slot_a_b_differ: assert (slot_a_entry[i] != slot_b_entry[i]);
        end
        if (slot_end_a[i]) begin
          end_a_ended: assert (entry_ended[slot_a_entry[i]]);
        end
        if (slot_end_b[i]) begin
          end_b_ended: assert (entry_ended[slot_b_entry[i]]);
        end
      end
    end

    for (genvar j = 0; j < WARP_QUEUE_DEPTH; j++) begin : g_younger
      logic younger;

      assign younger = slot_live[i] && slot_live[j] && slot_age[j] > slot_age[i];

      always_comb begin
        if (reset_seen && younger) begin
          if (slot_end_a[i]) begin
            end_a_last: assert (slot_a_entry[j] != slot_a_entry[i]
                                && !(slot_b_valid[j] && slot_b_entry[j] == slot_a_entry[i]));
          end
          if (slot_end_b[i]) begin
            end_b_last: assert (slot_a_entry[j] != slot_b_entry[i]
                                && !(slot_b_valid[j] && slot_b_entry[j] == slot_b_entry[i]));
          end
        end
      end
    end
  end

  // assembly register against the tag buffer
  always_comb begin
    if (reset_seen) begin
      fill_has_a: assert (u_tile.u_scatter.fill == '0 || a_valid);
      first_row_opens: assert (u_tile.u_row_input.row_first == !open_valid);
      if (a_valid) begin
        a_live: assert (entry_valid[a_entry] && !entry_ended[a_entry]);
      end
      if (b_valid) begin
        b_after_ended_a: assert (a_valid && a_ended && a_entry != b_entry);
        b_live: assert (entry_valid[b_entry] && !entry_ended[b_entry]);
      end
    end
  end

  // warp count and state of each entry
  logic [TAG_BUFFER_ENTRIES-1:0][2:0] queued;
  logic [TAG_BUFFER_ENTRIES-1:0]      end_queued;

  always_comb begin
    queued = '0;
    end_queued = '0;
    for (int e = 0; e < TAG_BUFFER_ENTRIES; e++) begin
      for (int i = 0; i < WARP_QUEUE_DEPTH; i++) begin
        if (slot_live[i] && (slot_a_entry[i] == TAG_INDEX_BITS'(e)
                             || (slot_b_valid[i] && slot_b_entry[i] == TAG_INDEX_BITS'(e)))) begin
          queued[e] = queued[e] + 1'b1;
        end
        if (slot_live[i] && ((slot_end_a[i] && slot_a_entry[i] == TAG_INDEX_BITS'(e))
                             || (slot_end_b[i] && slot_b_entry[i] == TAG_INDEX_BITS'(e)))) begin
          end_queued[e] = 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < TAG_BUFFER_ENTRIES; e++) begin : g_entry
    always_comb begin
      if (reset_seen) begin
        count_matches_queue: assert (outstanding[e] == queued[e]);
        if (entry_valid[e] && entry_ended[e]) begin
          ended_end_queued: assert (end_queued[e]);
        end
        if (entry_valid[e] && !entry_ended[e]) begin
          open_is_recorded: assert ((a_valid && a_entry == TAG_INDEX_BITS'(e))
                                    || (b_valid && b_entry == TAG_INDEX_BITS'(e)));
        end
      end
    end
  end

  // counts
  logic [4:0] open_count;
  logic [4:0] ended_count;
  logic [4:0] live_count;
  logic [4:0] end_marks;

  always_comb begin
    open_count = '0;
    ended_count = '0;
    live_count = '0;
    for (int e = 0; e < TAG_BUFFER_ENTRIES; e++) begin
      open_count = open_count + 5'(entry_valid[e] && !entry_ended[e]);
      ended_count = ended_count + 5'(entry_valid[e] && entry_ended[e]);
      live_count = live_count + 5'(entry_valid[e]);
    end
  end

  always_comb begin
    end_marks = '0;
    for (int i = 0; i < WARP_QUEUE_DEPTH; i++) begin
      if (slot_live[i]) begin
        end_marks = end_marks + 5'(slot_end_a[i]) + 5'(slot_end_b[i]);
      end
    end
  end

  // end marks issued less those retired
  logic [4:0]              ends_tracked;
  logic [1:0]              ends_issued;
  logic [1:0]              ends_retired;
  logic [POINTER_BITS-1:0] head;

  assign head = read_pointer;
  assign ends_issued = issue ? 2'(u_tile.warp_end_a) + 2'(issue_b_valid && u_tile.warp_end_b) : '0;
  assign ends_retired = u_tile.retire ? 2'(slot_end_a[head]) + 2'(slot_end_b[head]) : '0;

  always_ff @(posedge clk) begin
    if (!u_tile.tile_rst_n) begin
      ends_tracked <= '0;
    end else begin
      ends_tracked <= ends_tracked + 5'(ends_issued) - 5'(ends_retired);
    end
  end

  // ended entries counted below each entry
  // The count is kept as a chain of prefix counts, each changed only by the
  // end marks issued and the entries released below it, so that every step of
  // the proof compares neighbours instead of counting all 16 entries at once.
  logic [TAG_BUFFER_ENTRIES-1:0] entry_ended_live;
  logic [TAG_BUFFER_ENTRIES-1:0] entry_released;
  logic                          end_a_issued;
  logic                          end_b_issued;
  logic                          a_released;
  logic                          b_released;
  logic [TAG_BUFFER_ENTRIES:0][4:0] ended_below;

  assign entry_ended_live = entry_valid & entry_ended;
  assign entry_released = entry_valid & ~u_tile.u_tag_buffer.entry_valid_next;
  assign end_a_issued = issue && u_tile.warp_end_a;
  assign end_b_issued = issue && issue_b_valid && u_tile.warp_end_b;
  assign a_released = u_tile.retire && entry_released[u_tile.retire_a_entry];
  assign b_released = u_tile.retire && u_tile.retire_b_valid && entry_released[u_tile.retire_b_entry];
  assign ended_below[0] = '0;

  for (genvar e = 1; e <= TAG_BUFFER_ENTRIES; e++) begin : g_below
    always_ff @(posedge clk) begin
      if (!u_tile.tile_rst_n) begin
        ended_below[e] <= '0;
      end else begin
        ended_below[e] <= ended_below[e]
                        + 5'(end_a_issued && issue_a_entry < e)
                        + 5'(end_b_issued && issue_b_entry < e)
                        - 5'(a_released && u_tile.retire_a_entry < e)
                        - 5'(b_released && u_tile.retire_b_entry < e);
      end
    end

    always_comb begin
      if (reset_seen) begin
        ended_step: assert (ended_below[e] == ended_below[e-1] + 5'(entry_ended_live[e-1]));
      end
    end
  end

  always_comb begin
    if (reset_seen) begin
      ends_in_queue: assert (ends_tracked == end_marks);
      ends_in_buffer: assert (ends_tracked == ended_below[TAG_BUFFER_ENTRIES]);
    end
  end

  // totals
  always_comb begin
    if (reset_seen) begin
      open_fits: assert (open_count <= 5'(a_valid) + 5'(b_valid));
      ended_fits: assert (ended_count == ended_below[TAG_BUFFER_ENTRIES]);
      marks_fit: assert (end_marks <= 5'(2 * WARP_QUEUE_DEPTH));
      live_split: assert (live_count == open_count + ended_count);
    end
  end

  // properties
  always_comb begin
    if (reset_seen) begin
      live_bound: assert (live_count <= 5'(LIVE_BOUND));
      tag_available: assert (u_tile.tag_available);
    end
  end

  // entry 14 can be allocated as the oldest warp frees two entries, so this
  // check is only run to show that with a counterexample
  always_comb begin
    if (ENTRY_14_UNUSED && reset_seen) begin
      entry_14_unused: assert (!entry_valid[14]);
    end
  end

  always_comb begin
    if (reset_seen && issue) begin
      issue_a_open: assert (!entry_ended[issue_a_entry] || (allocate && issue_a_entry == free_entry));
      issue_b_open: assert (!issue_b_valid || !entry_ended[issue_b_entry] || (allocate && issue_b_entry == free_entry));
    end
  end

endmodule
