module pxd_ring_node
  import pxd_pkg::*;
#(
  parameter bit SPINE = 1'b0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_enable,
  input  logic [3:0]                   node_id,

  input  logic                         in_valid,
  input  logic [RING_ADDRESS_BITS-1:0] in_address,
  input  logic [RING_DATA_BITS-1:0]    in_data,
  output logic                         out_valid,
  output logic [RING_ADDRESS_BITS-1:0] out_address,
  output logic [RING_DATA_BITS-1:0]    out_data,

  output logic [7:0]                   hash_mask0,
  output logic [7:0]                   hash_mask1,
  output logic [7:0]                   hash_mask2,
  output logic [CORES*CORE_BITS-1:0]   core_map,
  output logic [7:0]                   flush_idle,
  output logic                         merge_enable,
  output logic [CORES-1:0]             link_enable
);

  logic        hit;
  logic [11:0] register_address;

  assign hit = in_valid && (in_address[15:12] == node_id || in_address[15:12] == NODE_ALL);
  assign register_address = in_address[11:0];

  // ring stage
  logic payload_clk;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // registers
  if (SPINE) begin : g_spine
    logic link_clk;

    pxd_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (!rst_n || (hit && register_address == REG_LINK_ENABLE)),
      .test_enable (scan_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_enable <= rst_n ? in_data[CORES-1:0] : LINK_ENABLE_RESET;
    end

    assign hash_mask0 = HASH_MASK0_RESET;
    assign hash_mask1 = HASH_MASK1_RESET;
    assign hash_mask2 = HASH_MASK2_RESET;
    assign core_map = CORE_MAP_RESET;
    assign flush_idle = FLUSH_IDLE_RESET;
    assign merge_enable = MERGE_ENABLE_RESET;
  end else begin : g_tile
    logic [5:0] write;
    logic [5:0] register_clk;

    assign write[0] = hit && register_address == REG_HASH_MASK0;
    assign write[1] = hit && register_address == REG_HASH_MASK1;
    assign write[2] = hit && register_address == REG_HASH_MASK2;
    assign write[3] = hit && register_address == REG_CORE_MAP;
    assign write[4] = hit && register_address == REG_FLUSH_IDLE;
    assign write[5] = hit && register_address == REG_MERGE_ENABLE;

    for (genvar r = 0; r < 6; r++) begin : g_gate
      pxd_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || write[r]),
        .test_enable (scan_enable),
        .gated_clk   (register_clk[r])
      );
    end

    always_ff @(posedge register_clk[0]) begin
      hash_mask0 <= rst_n ? in_data[7:0] : HASH_MASK0_RESET;
    end

    always_ff @(posedge register_clk[1]) begin
      hash_mask1 <= rst_n ? in_data[7:0] : HASH_MASK1_RESET;
    end

    always_ff @(posedge register_clk[2]) begin
      hash_mask2 <= rst_n ? in_data[7:0] : HASH_MASK2_RESET;
    end

    always_ff @(posedge register_clk[3]) begin
      core_map <= rst_n ? in_data[CORES*CORE_BITS-1:0] : CORE_MAP_RESET;
    end

    // a write of 0 stores 1
    always_ff @(posedge register_clk[4]) begin
      if (!rst_n) begin
        flush_idle <= FLUSH_IDLE_RESET;
      end else if (in_data[7:0] == 8'd0) begin
        flush_idle <= 8'd1;
      end else begin
        flush_idle <= in_data[7:0];
      end
    end

    always_ff @(posedge register_clk[5]) begin
      merge_enable <= rst_n ? in_data[0] : MERGE_ENABLE_RESET;
    end

    assign link_enable = LINK_ENABLE_RESET;
  end

endmodule
