module pxd_egress
  import pxd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,
  input  logic [TILES-1:0]                 grant,
  input  logic                             drop,
  input  logic [TILES-1:0]                 beat_valid,
  input  logic [TILES-1:0]                 beat_last,
  input  logic [TILES-1:0][BEAT_BITS-1:0]  beat_data,
  output logic                             warp_valid,
  output logic                             warp_last,
  output logic [BEAT_BITS-1:0]             warp_data
);

  logic [TILES-1:0]     send;
  logic [TILES-1:0]     send_late;
  logic [TILES-1:0]     select;
  logic                 loaded;
  logic [BEAT_BITS-1:0] selected_data;
  logic                 data_enable;
  logic                 data_clk;

  // The select is loaded two and three edges after the grant, one cycle
  // ahead of each beat. A dropped warp never enters it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= '0;
      send_late <= '0;
      select <= '0;
      loaded <= 1'b0;
      warp_valid <= 1'b0;
      warp_last <= 1'b0;
    end else begin
      send <= drop ? '0 : grant;
      send_late <= send;
      select <= send | send_late;
      loaded <= |select;
      warp_valid <= |(select & beat_valid);
      warp_last <= |(select & beat_valid & beat_last);
    end
  end

  // one-hot beat select
  always_comb begin
    selected_data = '0;
    for (int t = 0; t < TILES; t++) begin
      selected_data = selected_data | (beat_data[t] & {BEAT_BITS{select[t]}});
    end
  end

  // The data register is clocked in the cycle after a beat as well, to load
  // the zero that the link shows while warp_valid is low.
  assign data_enable = |select || loaded || !rst_n;

  pxd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      warp_data <= '0;
    end else begin
      warp_data <= selected_data;
    end
  end

endmodule
