module pxd_tag_buffer
  import pxd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_enable,

  input  logic                      allocate,
  input  logic [TAG_BITS-1:0]       allocate_tag,
  input  logic [CORE_BITS-1:0]      allocate_core,
  output logic                      available,
  output logic [TAG_INDEX_BITS-1:0] free_entry,
  output logic                      full,

  input  logic                      issue,
  input  logic [TAG_INDEX_BITS-1:0] issue_a_entry,
  input  logic                      issue_b_valid,
  input  logic [TAG_INDEX_BITS-1:0] issue_b_entry,
  input  logic                      issue_end_a,
  input  logic                      issue_end_b,

  input  logic                      retire,
  input  logic [TAG_INDEX_BITS-1:0] retire_a_entry,
  input  logic                      retire_b_valid,
  input  logic [TAG_INDEX_BITS-1:0] retire_b_entry,

  input  logic [TAG_INDEX_BITS-1:0] read_a_entry,
  input  logic [TAG_INDEX_BITS-1:0] read_b_entry,
  output logic [TAG_BITS-1:0]       read_a_tag,
  output logic [CORE_BITS-1:0]      read_a_core,
  output logic [TAG_BITS-1:0]       read_b_tag
);

  localparam int OUTSTANDING_BITS = $clog2(WARP_QUEUE_DEPTH + 1);

  logic [TAG_BUFFER_ENTRIES-1:0] entry_valid;
  logic [TAG_BUFFER_ENTRIES-1:0] entry_valid_next;
  logic [TAG_BUFFER_ENTRIES-1:0] entry_ended;
  logic [TAG_BUFFER_ENTRIES-1:0][OUTSTANDING_BITS-1:0] entry_outstanding;
  logic [TAG_BUFFER_ENTRIES-1:0][TAG_BITS-1:0]         entry_tag;
  logic [TAG_BUFFER_ENTRIES-1:0][CORE_BITS-1:0]        entry_core;

  // lowest free entry
  always_comb begin
    free_entry = '0;
    for (int e = TAG_BUFFER_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_entry = TAG_INDEX_BITS'(e);
      end
    end
  end

  assign available = !(&entry_valid);
  assign full = &entry_valid;

  for (genvar e = 0; e < TAG_BUFFER_ENTRIES; e++) begin : g_entry
    logic                        allocate_hit;
    logic                        issue_hit;
    logic                        end_hit;
    logic                        retire_hit;
    logic [OUTSTANDING_BITS-1:0] outstanding_next;
    logic                        ended_next;
    logic                        release_entry;
    logic                        entry_clk;

    assign allocate_hit = allocate && free_entry == TAG_INDEX_BITS'(e);
    assign issue_hit = issue && (issue_a_entry == TAG_INDEX_BITS'(e)
                             || (issue_b_valid && issue_b_entry == TAG_INDEX_BITS'(e)));
    assign end_hit = issue && ((issue_end_a && issue_a_entry == TAG_INDEX_BITS'(e))
                           || (issue_end_b && issue_b_valid && issue_b_entry == TAG_INDEX_BITS'(e)));
    assign retire_hit = retire && (retire_a_entry == TAG_INDEX_BITS'(e)
                               || (retire_b_valid && retire_b_entry == TAG_INDEX_BITS'(e)));

    // the issue hit arrives late, so it only selects between prepared counts
    assign outstanding_next = allocate_hit ? OUTSTANDING_BITS'(issue_hit)
                            : issue_hit && !retire_hit ? entry_outstanding[e] + 1'b1
                            : retire_hit && !issue_hit ? entry_outstanding[e] - 1'b1
                            : entry_outstanding[e];
    assign ended_next = (!allocate_hit && entry_ended[e]) || end_hit;

    // the entry is released with the last warp of an ended screen tile
    assign release_entry = entry_ended[e] && retire_hit && !issue_hit
                        && entry_outstanding[e] == OUTSTANDING_BITS'(1);
    assign entry_valid_next[e] = (entry_valid[e] || allocate_hit) && !release_entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_ended[e] <= 1'b0;
        entry_outstanding[e] <= '0;
      end else begin
        entry_valid[e] <= entry_valid_next[e];
        entry_ended[e] <= ended_next;
        entry_outstanding[e] <= outstanding_next;
      end
    end

    pxd_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_hit),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag[e] <= allocate_tag;
      entry_core[e] <= allocate_core;
    end
  end

  // read ports for the assembly records
  assign read_a_tag = entry_tag[read_a_entry];
  assign read_a_core = entry_core[read_a_entry];
  assign read_b_tag = entry_tag[read_b_entry];

endmodule
