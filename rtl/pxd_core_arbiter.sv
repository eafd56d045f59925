module pxd_core_arbiter
  import pxd_pkg::*;
#(
  parameter logic [CORE_BITS-1:0] CORE = '0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [TILES-1:0]                    head_valid,
  input  logic [TILES-1:0][CORE_BITS-1:0]     head_core,
  input  logic [TILES-1:0]                    tile_granted,
  input  logic                                credit_return,
  input  logic                                link_enable,
  output logic [TILES-1:0]                    grant,
  output logic [TILES-1:0]                    egress_grant,
  output logic                                egress_drop
);

  logic                   credit_return_q;
  logic [CREDIT_BITS-1:0] credit_count;
  logic [TILES-1:0]       after_last;

  logic [TILES-1:0] eligible;
  logic [TILES-1:0] candidates;
  logic [TILES-1:0] pick;
  logic [TILES-1:0] after_pick;
  logic             core_ready;
  logic             credit_taken;

  // tiles whose oldest token names this core
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      eligible[t] = head_valid[t] && head_core[t] == CORE && !tile_granted[t];
    end
  end

  // round robin from the tile after the last grant
  always_comb begin
    logic seen;
    candidates = |(eligible & after_last) ? eligible & after_last : eligible;
    seen = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      pick[t] = candidates[t] && !seen;
      after_pick[t] = seen;
      seen = seen || candidates[t];
    end
  end

  // A disabled link needs no credit, so requests for it still drain.
  assign core_ready = !(|egress_grant) && (credit_count != '0 || !link_enable);
  assign grant = core_ready ? pick : '0;
  assign credit_taken = |grant && link_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credit_count <= '0;
      after_last <= '0;
      egress_grant <= '0;
      egress_drop <= 1'b0;
    end else begin
      credit_return_q <= credit_return;
      egress_grant <= grant;
      egress_drop <= |grant && !link_enable;

      if (|grant) begin
        after_last <= after_pick;
      end

      if (credit_return_q && !credit_taken) begin
        credit_count <= credit_count + 1'b1;
      end else if (!credit_return_q && credit_taken) begin
        credit_count <= credit_count - 1'b1;
      end
    end
  end

endmodule
