module pxd_tile_tb;
  import pxd_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // A tile's rst_n can be low for as few as three edges, when the top's
  // four-edge reset meets a synchronizer that resolves the fall late and the
  // rise early.
  localparam int QUEUE_ENTRIES = 6;
  localparam int RING_NODE_EDGES = 2;
  localparam int RESET_EDGES = 3;
  localparam int RETURN_MIN = 16;
  localparam int RETURN_MAX = 60;
  localparam int RING_SPACING = 24;
  localparam int MAX_ERRORS = 25;
  localparam int MAX_EDGES = 12000;
  localparam int DRAIN_EDGES = 2500;
  localparam int HISTORY = 4096;
  localparam int NEVER = 1 << 30;

  typedef enum int {
    STREAM_OFF,
    STREAM_RANDOM,
    STREAM_HEAVY,
    STREAM_FOUR,
    STREAM_FULL,
    STREAM_SPLIT
  } stream_e;

  typedef struct {
    row_t row;
    int   gap;
  } step_t;

  typedef struct {
    warp_t warp;
    int    id;
    int    row_id;
    int    earliest;
    int    latest;
    int    seen;
  } token_t;

  typedef struct {
    int id;
    int accept;
    bit config_row;
    int tokens;
    int last_token;
    int flush_id;
    int flush_edge;
    int launch;
    int returned;
    bit launch_late;
  } row_record_t;

  typedef struct {
    int           tick;
    bit           last;
    logic [139:0] data;
  } beat_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    int          row_id;
    int          launch;
    int          back;
  } packet_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    int          tick;
  } ring_beat_t;

  // tile ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic [2:0]   tile_id = '0;
  logic         depth_valid = 0;
  logic         depth_ready;
  logic         depth_end = 0;
  logic         depth_config = 0;
  logic [7:0]   depth_tag = '0;
  logic [31:0]  depth_coverage = '0;
  logic [159:0] depth_primitive = '0;
  logic [63:0]  depth_position = '0;
  logic         xbar_request;
  logic [2:0]   xbar_request_core;
  logic         xbar_grant = 0;
  logic         xbar_valid;
  logic         xbar_last;
  logic [139:0] xbar_data;
  logic         ring_in_valid = 0;
  logic [15:0]  ring_in_address = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_address;
  logic [31:0]  ring_out_data;
  logic         scan_enable = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  pxd_tile dut (.*);

  // run control
  string       test_name = "random";
  int          seed = 1;
  int          tile = 0;
  bit          trace = 0;
  bit          offer_waiting = 0;
  real         period_ns = 1.0;
  int          edge_count = 0;
  int          errors = 0;
  bit          running = 0;
  bit          configured = 0;
  pxd_stimulus stimulus;
  pxd_tile_model model;

  // reset
  bit          rst_sampled[HISTORY];
  int          reset_left = 0;
  int          reset_start_tick = -1;
  int          reset_start_length = 0;
  int          reset_after_grant = -1;
  int          reset_after_grant_length = 0;
  int          reset_after_launch = -1;
  int          release_edge = -1;
  int          resets_done = 0;
  bit          check_first_row = 0;
  int          first_row_edge = -1;

  // row stream
  step_t       stream[$];
  stream_e     stream_mode = STREAM_OFF;
  bit          draining = 0;
  int          config_percent = 0;
  int          junk_percent = 40;
  logic [7:0]  last_tag = '0;
  int          rows_accepted = 0;
  int          ready_low_ticks = 0;
  bit          watch_ready = 0;
  bit          fresh = 0;
  int          first_block_until = -1;

  // idle count bounds
  bit          idle_at[HISTORY];
  int          last_sample = 0;
  int          since_low = 0;
  int          since_high = 0;
  int          count_low = 0;
  int          count_high = 0;
  int          reach_high = -1;
  int          reach_low = -1;
  int          flush_low = 16;
  int          flush_high = 16;
  int          flush_final = 16;
  int          settle_until = -1;
  int          settle_floor = 0;
  int          open_flush_id = -1;
  int          open_flush_edge = -1;

  // requests, grants and beats
  token_t      pending[$];
  token_t      queued[$];
  beat_t       beats[$];
  int          next_token_id = 0;
  int          tokens_seen = 0;
  int          grant_ticks[$];
  bit          granted_last = 0;
  int          grant_percent = 50;
  int          hold_percent = 2;
  int          hold_min = 10;
  int          hold_max = 60;
  int          hold_left = 0;
  int          warps_sent = 0;
  int          kinds_sent[4];
  int          flush_uncertain = 0;
  int          exact_tokens = 0;
  int          ready_high_checks = 0;
  int          ready_low_checks = 0;
  int          ready_low_free = 0;
  int          occupancy_peak = 0;

  // rows in the tile
  row_record_t rows[$];
  int          leave_low[$];
  int          leave_high[$];
  int          chain_low[$];
  int          chain_high[$];
  int          order_low[$];
  int          order_high[$];
  int          next_row_id = 0;
  int          base_low = -NEVER;
  int          base_high = -NEVER;

  // configuration ring
  packet_t     launches[$];
  ring_beat_t  ring_expect[$];
  int          next_ring_tick = 0;
  int          ring_percent = 0;
  int          ring_own_percent = 50;
  bit          ring_planned = 0;
  int          ring_plan_tick = 0;
  logic [15:0] ring_plan_address = '0;
  logic [31:0] ring_plan_data = '0;
  int          ring_force_tick = -1;
  int          ring_packets = 0;
  int          config_rows = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit rst_at(int at_edge);
    if (at_edge < 1)
      return 0;
    return rst_sampled[at_edge % HISTORY];
  endfunction

  // rows

  function automatic row_t junk_row();
    row_t row;
    row = stimulus.make_row(8'(stimulus.rnd()), 1'(stimulus.rnd()), 8'(stimulus.rnd()));
    row.config_row = tile == 0 ? 1'(stimulus.rnd()) : 1'b0;
    return row;
  endfunction

  function automatic logic [7:0] tag_for(int core);
    logic [7:0] tag;
    void'(stimulus.find_tag(model, core, tag));
    return tag;
  endfunction

  function automatic void push_step(row_t row, int gap);
    step_t step;
    step.row = row;
    step.gap = gap;
    stream.push_back(step);
  endfunction

  function automatic void push_tile(logic [7:0] tag, int count, int quads, int gap);
    for (int index = 0; index < count; index++)
      push_step(stimulus.make_row(tag, index == count - 1, stimulus.pick_lanes(quads)), index == 0 ? gap : 0);
  endfunction

  function automatic int random_quads(bit heavy);
    if (heavy)
      return stimulus.banded('{5, 100}, '{0, 4}, '{0, 8});
    return stimulus.banded('{10, 55, 100}, '{0, 1, 5}, '{0, 4, 8});
  endfunction

  function automatic int random_gap();
    return stimulus.banded('{62, 78, 90, 97, 100}, '{0, 1, flush_final - 1, 4, 20},
                           '{0, 3, flush_final + 1, 12, 60});
  endfunction

  function automatic logic [31:0] register_data(logic [11:0] register);
    case (register)
      REG_FLUSH_IDLE: return stimulus.chance(10) ? 32'(stimulus.between(0, 1)) :
                             32'(stimulus.between(2, 30)) | (stimulus.rnd() & 32'hFFFF_FF00);
      REG_MERGE_ENABLE: return stimulus.rnd();
      default: return stimulus.rnd();
    endcase
  endfunction

  function automatic logic [11:0] random_register();
    case (stimulus.between(0, 8))
      0: return REG_HASH_MASK0;
      1: return REG_HASH_MASK1;
      2: return REG_HASH_MASK2;
      3: return REG_CORE_MAP;
      4, 5: return REG_FLUSH_IDLE;
      6: return REG_MERGE_ENABLE;
      7: return REG_LINK_ENABLE;
      default: return 12'(stimulus.between(6, 4095));
    endcase
  endfunction

  function automatic logic [3:0] random_node(bit own);
    int pick;
    pick = stimulus.between(0, 99);
    if (own)
      return pick < 65 ? 4'(tile) : NODE_ALL;
    if (pick < 30)
      return NODE_SPINE;
    if (pick < 85)
      return 4'(stimulus.between(0, 7)) == 4'(tile) ? 4'(9 + stimulus.between(0, 5)) : 4'(stimulus.between(0, 7));
    return 4'(stimulus.between(9, 14));
  endfunction

  function automatic void refill();
    logic [7:0] tag;
    int count;
    bit heavy;
    logic [11:0] register;

    if (stream.size() > 0 || draining || stream_mode == STREAM_OFF)
      return;
    case (stream_mode)
      STREAM_RANDOM, STREAM_HEAVY: begin
        heavy = stream_mode == STREAM_HEAVY;
        if (tile == 0 && stimulus.chance(config_percent)) begin
          register = random_register();
          push_step(stimulus.make_config({stimulus.chance(70) ? (stimulus.chance(60) ? 4'd0 : NODE_ALL) : random_node(0),
                                          register}, register_data(register)), random_gap());
        end
        tag = stimulus.chance(40) ? tag_for(model.core_of(last_tag)) : 8'(stimulus.rnd());
        last_tag = tag;
        count = stimulus.chance(12) ? stimulus.between(7, 18) : stimulus.between(1, 6);
        for (int index = 0; index < count; index++) begin
          push_step(stimulus.make_row(tag, index == count - 1, stimulus.pick_lanes(random_quads(heavy))), random_gap());
          if (tile == 0 && index < count - 1 && stimulus.chance(config_percent / 3)) begin
            register = random_register();
            push_step(stimulus.make_config({stimulus.chance(60) ? 4'd0 : NODE_ALL, register}, register_data(register)),
                      random_gap());
          end
        end
      end
      STREAM_FOUR: begin
        tag = 8'(stimulus.rnd());
        push_tile(tag, 32, 4, 0);
      end
      STREAM_FULL: begin
        tag = 8'(stimulus.rnd());
        push_tile(tag, stimulus.between(1, 4), 8, 0);
      end
      STREAM_SPLIT: begin
        // a full first row on another core behind quads held, so it flushes and completes
        tag = tag_for((model.core_of(last_tag) + 1) % CORES);
        push_step(stimulus.make_row(tag, 1, stimulus.pick_lanes(stimulus.between(1, 7))), 0);
        tag = tag_for((model.core_of(tag) + 1) % CORES);
        last_tag = tag;
        push_step(stimulus.make_row(tag, 1, 8'hFF), 0);
      end
      default: ;
    endcase
    if (fresh && stream.size() > 0)
      stream[0].gap = 0;
    fresh = 0;
  endfunction

  // idle count
  // Both bounds count idle samples after their own restart edge. A row restarts
  // both, a warp written at edge w drops idle samples before w, and a
  // configuration row restarts only the low bound.

  function automatic void count_idle(int sample);
    if (sample > since_high) begin
      count_high++;
      if (reach_high < 0 && count_high >= flush_low)
        reach_high = sample;
    end
    if (sample > since_low) begin
      count_low++;
      if (reach_low < 0 && count_low >= flush_high)
        reach_low = sample > settle_floor ? sample : settle_floor;
    end
  endfunction

  function automatic void recount();
    int first;
    count_low = 0;
    count_high = 0;
    reach_low = -1;
    reach_high = -1;
    first = (since_high < since_low ? since_high : since_low) + 1;
    if (first < last_sample - HISTORY + 1)
      first = last_sample - HISTORY + 1;
    for (int sample = first; sample <= last_sample; sample++)
      if (idle_at[sample % HISTORY])
        count_idle(sample);
  endfunction

  function automatic void restart(int low_edge, int high_edge);
    if (low_edge > since_low)
      since_low = low_edge;
    if (high_edge > since_high)
      since_high = high_edge;
    if (since_low < since_high)
      since_low = since_high;
    recount();
  endfunction

  function automatic void set_flush_bounds(int low, int high, int final_value);
    flush_low = low;
    flush_high = high;
    flush_final = final_value;
    recount();
  endfunction

  function automatic void flush_write(logic [31:0] data, int settle_edge);
    int value;
    value = data[7:0] == 0 ? 1 : int'(data[7:0]);
    set_flush_bounds(value < flush_low ? value : flush_low, value > flush_high ? value : flush_high, value);
    settle_until = settle_edge;
  endfunction

  function automatic void settle_check(int k);
    if (settle_until >= 0 && k >= settle_until) begin
      settle_until = -1;
      settle_floor = k;
      set_flush_bounds(flush_final, flush_final, flush_final);
    end
  endfunction

  function automatic void idle_sample(int at_edge, bit idle);
    idle_at[at_edge % HISTORY] = idle;
    last_sample = at_edge;
    if (idle)
      count_idle(at_edge);
  endfunction

  function automatic bit flush_undecided();
    return pending.size() == 0 && model.fill > 0 && reach_high >= 0 && reach_low < 0;
  endfunction

  // queue occupancy as far as the ports show it: an entry is freed two edges
  // after its grant, and a write at the freeing edge is not counted on
  function automatic int occupancy(int k);
    int freed;
    freed = 0;
    foreach (grant_ticks[index])
      if (grant_ticks[index] <= k - 2)
        freed++;
    return tokens_seen - freed;
  endfunction

  function automatic void take_issued(int row_id, int at_edge);
    token_t token;
    int order;
    order = 0;
    while (model.issued.size() > 0) begin
      token.warp = model.issued.pop_front();
      token.id = next_token_id++;
      token.row_id = row_id;
      token.seen = -1;
      if (row_id >= 0) begin
        token.earliest = at_edge + 1 + order;
        token.latest = NEVER;
      end else begin
        token.earliest = reach_high + 2;
        token.latest = occupancy(at_edge) < QUEUE_ENTRIES ? reach_low + 2 : NEVER;
        open_flush_id = token.id;
        open_flush_edge = -1;
        // one restart, one flush_idle and no settling write fix the edge
        if (since_low == since_high && flush_low == flush_high && reach_high > settle_floor
            && token.latest < NEVER && token.latest != token.earliest)
          fail($sformatf("idle flush due from edge %0d to %0d, where both idle bounds give one edge",
                         token.earliest, token.latest));
      end
      if (trace)
        $display("TRACE edge %0d: model issues %s for row %0d: %s", at_edge, token.warp.kind.name(), row_id,
                 warp_text(token.warp.bits));
      pending.push_back(token);
      order++;
    end
  endfunction

  function automatic void flush_if_due(int k);
    if (pending.size() == 0 && model.fill > 0 && reach_low >= 0) begin
      model.flush_idle_partial(k);
      take_issued(-1, k);
    end
  endfunction

  // rows held in the tile
  // A row leaves the row and skid registers at the edge that writes its last
  // warp, a configuration row at its launch, and a row without a warp one edge
  // after the row before it (or after the idle flush ahead of it). The row
  // behind a configuration row leaves no earlier than one edge after the
  // packet has come back.

  function automatic void row_exits();
    int prev_low;
    int prev_high;
    int low;
    int high;
    leave_low.delete();
    leave_high.delete();
    chain_low.delete();
    chain_high.delete();
    order_low.delete();
    order_high.delete();
    prev_low = base_low;
    prev_high = base_high;
    foreach (rows[index]) begin
      low = rows[index].accept + 1;
      high = low;
      if (prev_low + 1 > low)
        low = prev_low + 1;
      if (prev_high + 1 > high)
        high = prev_high + 1;
      order_low.push_back(low);
      order_high.push_back(high);
      if (rows[index].config_row) begin
        low = rows[index].launch >= 0 ? rows[index].launch : NEVER;
        leave_low.push_back(low);
        leave_high.push_back(low);
        prev_low = rows[index].returned >= 0 ? rows[index].returned : NEVER;
        prev_high = prev_low;
      end else begin
        if (rows[index].tokens > 0) begin
          low = NEVER;
          high = NEVER;
        end else if (rows[index].last_token >= 0) begin
          low = rows[index].last_token;
          high = low;
        end else if (rows[index].flush_id >= 0) begin
          if (rows[index].flush_edge < 0) begin
            low = NEVER;
            high = NEVER;
          end else begin
            if (rows[index].flush_edge > low)
              low = rows[index].flush_edge;
            if (rows[index].flush_edge + 1 > high)
              high = rows[index].flush_edge + 1;
          end
        end
        leave_low.push_back(low);
        leave_high.push_back(high);
        prev_low = low;
        prev_high = high;
      end
      chain_low.push_back(prev_low);
      chain_high.push_back(prev_high);
    end
  endfunction

  function automatic void rows_held(int k, output int held_low, output int held_high);
    row_exits();
    held_low = 0;
    held_high = 0;
    foreach (rows[index])
      if (rows[index].accept <= k - 1) begin
        if (leave_high[index] > k)
          held_high++;
        if (leave_low[index] > k)
          held_low++;
      end
  endfunction

  function automatic int row_index(int row_id);
    foreach (rows[index])
      if (rows[index].id == row_id)
        return index;
    return -1;
  endfunction

  // drop rows that have left the tile, keeping the last one's edges
  function automatic void trim_rows(int k);
    row_exits();
    while (rows.size() > 1 && chain_high[0] <= k - 4 && leave_high[0] <= k - 4) begin
      base_low = chain_low[0];
      base_high = chain_high[0];
      void'(rows.pop_front());
      void'(leave_low.pop_front());
      void'(leave_high.pop_front());
      void'(chain_low.pop_front());
      void'(chain_high.pop_front());
    end
  endfunction

  function automatic void check_launch_order(int k);
    row_exits();
    foreach (rows[index])
      if (rows[index].config_row && rows[index].launch < 0 && order_high[index] < NEVER &&
          k > order_high[index] && !rows[index].launch_late) begin
        rows[index].launch_late = 1;
        fail($sformatf("configuration row accepted at edge %0d not launched by edge %0d", rows[index].accept,
                       order_high[index]));
      end
  endfunction

  function automatic bit ring_busy(int k);
    foreach (rows[index])
      if (rows[index].config_row && (rows[index].returned < 0 || rows[index].returned >= k))
        return 1;
    return 0;
  endfunction

  function automatic bit all_rows_left(int k);
    int held_low;
    int held_high;
    rows_held(k + 1, held_low, held_high);
    return held_high == 0 && pending.size() == 0 && !ring_busy(k);
  endfunction

  function automatic bit in_config_window(int k);
    foreach (rows[index])
      if (rows[index].config_row && k >= rows[index].accept + 1 &&
          (rows[index].returned < 0 || k <= rows[index].returned))
        return 1;
    return 0;
  endfunction

  // bench state after the tile's logic is reset

  function automatic void bench_reset(int k);
    model.reset();
    stream.delete();
    pending.delete();
    queued.delete();
    beats.delete();
    grant_ticks.delete();
    rows.delete();
    launches.delete();
    ring_expect.delete();
    tokens_seen = 0;
    base_low = -NEVER;
    base_high = -NEVER;
    since_low = k;
    since_high = k;
    last_sample = k;
    settle_until = -1;
    settle_floor = 0;
    flush_low = 16;
    flush_high = 16;
    flush_final = 16;
    recount();
    open_flush_id = -1;
    open_flush_edge = -1;
    ring_planned = 0;
    first_block_until = -1;
    hold_left = 0;
    fresh = 1;
  endfunction

  // checks at each falling edge, on the outputs written at the edge before

  function automatic void check_token(int k);
    token_t token;
    int index;

    if (pending.size() == 0) begin
      if (model.fill > 0 && reach_high >= 0 && k >= reach_high + 2) begin
        flush_uncertain++;
        model.flush_idle_partial(k - 2);
        take_issued(-1, k - 2);
        pending[0].latest = NEVER;
      end else begin
        fail($sformatf("request token for core %0d with no warp due (fill %0d, idle %0d..%0d of %0d..%0d)",
                       xbar_request_core, model.fill, count_low, count_high, flush_low, flush_high));
        return;
      end
    end

    token = pending.pop_front();
    if (trace)
      $display("TRACE edge %0d: token for %s of row %0d, due %0d to %0d, idle %0d..%0d", k, token.warp.kind.name(),
               token.row_id, token.earliest, token.latest, count_low, count_high);
    if (k < token.earliest)
      fail($sformatf("request token at edge %0d before edge %0d (%s)", k, token.earliest, token.warp.kind.name()));
    if (k > token.latest)
      fail($sformatf("request token at edge %0d after edge %0d (%s)", k, token.latest, token.warp.kind.name()));
    if (int'(xbar_request_core) != token.warp.core)
      fail($sformatf("request token names core %0d, expected %0d for %s", xbar_request_core, token.warp.core,
                     warp_text(token.warp.bits)));
    if (token.latest < NEVER)
      exact_tokens++;
    token.seen = k;
    tokens_seen++;
    if (occupancy(k) > occupancy_peak)
      occupancy_peak = occupancy(k);
    queued.push_back(token);

    if (token.row_id >= 0) begin
      index = row_index(token.row_id);
      if (index >= 0) begin
        rows[index].tokens--;
        rows[index].last_token = k;
      end
    end else begin
      if (token.id == open_flush_id)
        open_flush_edge = k;
      foreach (rows[row])
        if (rows[row].flush_id == token.id)
          rows[row].flush_edge = k;
    end
    restart(k - 1, k - 1);
  endfunction

  function automatic void check_deadlines(int k);
    if (pending.size() > 0 && pending[0].latest < k) begin
      fail($sformatf("no request token by edge %0d for %s", pending[0].latest, warp_text(pending[0].warp.bits)));
      pending[0].latest = NEVER;
    end
  endfunction

  function automatic void check_beats(int k);
    beat_t beat;
    if (beats.size() > 0 && beats[0].tick == k) begin
      beat = beats.pop_front();
      if (xbar_valid !== 1'b1)
        fail($sformatf("xbar_valid low where beat %0d of a granted warp is due", beat.last));
      else if (xbar_last !== beat.last)
        fail($sformatf("xbar_last is %0d on beat %0d", xbar_last, beat.last));
      else if (xbar_data !== beat.data)
        fail($sformatf("beat %0d differs\n  seen     %035h\n  expected %035h", beat.last, xbar_data, beat.data));
      else if (beat.last)
        warps_sent++;
    end else if (xbar_valid !== 1'b0)
      fail($sformatf("xbar_valid high with no beat due (xbar_last %0d)", xbar_last));
  endfunction

  function automatic void apply_ring_write(logic [15:0] address, logic [31:0] data, int k);
    if (address[15:12] != 4'(tile) && address[15:12] != NODE_ALL)
      return;
    model.write(address[11:0], data);
    if (address[11:0] == REG_FLUSH_IDLE)
      flush_write(data, k + 1);
  endfunction

  function automatic void check_ring(int k);
    int index;
    int low;
    int high;
    ring_beat_t passing;

    if (tile != 0) begin
      if (ring_expect.size() > 0 && ring_expect[0].tick == k) begin
        passing = ring_expect.pop_front();
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring packet %04h %08h not passed on", passing.address, passing.data));
        else if (ring_out_address !== passing.address || ring_out_data !== passing.data)
          fail($sformatf("ring packet passed on as %04h %08h, expected %04h %08h", ring_out_address, ring_out_data,
                         passing.address, passing.data));
        apply_ring_write(passing.address, passing.data, k);
      end else if (ring_out_valid !== 1'b0)
        fail("ring_out_valid high with no packet to pass on");
      return;
    end

    if (ring_out_valid !== 1'b1)
      return;
    index = -1;
    foreach (launches[item])
      if (launches[item].launch < 0) begin
        index = item;
        break;
      end
    if (index < 0) begin
      fail($sformatf("tile 0 launched %04h %08h with no configuration row waiting", ring_out_address, ring_out_data));
      return;
    end
    if (index > 0 && launches[index - 1].back >= k - 1)
      fail("tile 0 launched a packet before the one ahead returned");
    if (ring_out_address !== launches[index].address || ring_out_data !== launches[index].data)
      fail($sformatf("tile 0 launched %04h %08h, expected %04h %08h", ring_out_address, ring_out_data,
                     launches[index].address, launches[index].data));
    row_exits();
    low = NEVER;
    high = NEVER;
    foreach (rows[row])
      if (rows[row].id == launches[index].row_id) begin
        low = order_low[row];
        high = order_high[row];
      end
    if (k < low || (high < NEVER && k > high))
      fail($sformatf("tile 0 launched at edge %0d, expected edge %0d to %0d", k, low, high));
    launches[index].launch = k;
    launches[index].back = k + stimulus.between(RETURN_MIN, RETURN_MAX);
    ring_packets++;
    foreach (rows[row])
      if (rows[row].id == launches[index].row_id) begin
        rows[row].launch = k;
        rows[row].returned = launches[index].back + 1;
      end
    if (launches[index].address[15:12] == 4'd0 || launches[index].address[15:12] == NODE_ALL)
      if (launches[index].address[11:0] == REG_FLUSH_IDLE)
        settle_until = k + 1;
    if (reset_after_launch >= 0) begin
      reset_start_tick = k + reset_after_launch;
      reset_start_length = RESET_EDGES;
      reset_after_launch = -1;
    end
  endfunction

  function automatic void check_ready(int k);
    int held_low;
    int held_high;
    bit window;

    if (watch_ready && depth_ready !== 1'b1)
      ready_low_ticks++;

    // the edge that captures rst_n low also clears depth_ready
    if (!rst_at(k)) begin
      ready_low_checks++;
      if (depth_ready !== 1'b0)
        fail("depth_ready high after the edge that captured rst_n low");
      return;
    end

    rows_held(k, held_low, held_high);
    window = tile == 0 && in_config_window(k);
    if (window || held_low >= 2)
      ready_low_checks++;
    else if (held_high == 0)
      ready_high_checks++;
    else if (depth_ready !== 1'b1)
      ready_low_free++;
    if ((window || held_low >= 2) && depth_ready !== 1'b0)
      fail($sformatf("depth_ready high while %s", window ? "a configuration packet is on the ring" :
                     "the row and skid registers both hold rows"));
    if (!window && held_high == 0 && depth_ready !== 1'b1)
      fail("depth_ready low with no row held and no packet on the ring");
  endfunction

  function automatic void set_exact(int k);
    int index;
    int held_low;
    int held_high;
    bit contended;
    int order;

    index = row_index(next_row_id - 1);
    if (index < 0 || rows[index].accept != k || rows[index].config_row)
      return;
    contended = 0;
    foreach (pending[item])
      if (pending[item].row_id != rows[index].id)
        contended = 1;
    if (index > 0) begin
      rows_held(k, held_low, held_high);
      if (held_high > 0)
        contended = 1;
    end
    if (tile == 0 && ring_busy(k))
      contended = 1;
    if (occupancy(k) + rows[index].tokens > QUEUE_ENTRIES)
      contended = 1;
    if (contended)
      return;
    order = 0;
    foreach (pending[item])
      if (pending[item].row_id == rows[index].id) begin
        pending[item].latest = order == 0 ? k + 1 : k + 3;
        order++;
      end
  endfunction

  // driving the inputs for the next edge

  function automatic void drive_grant(int k);
    bit grant;
    beat_t beat;
    token_t token;

    grant = 0;
    if (rst_at(k) && !granted_last && queued.size() > 0 && queued[0].seen <= k - 2) begin
      if (draining)
        grant = stimulus.chance(70);
      else if (hold_left > 0)
        hold_left--;
      else if (stimulus.chance(hold_percent))
        hold_left = stimulus.between(hold_min, hold_max);
      else
        grant = stimulus.chance(grant_percent);
    end
    xbar_grant = grant;
    granted_last = grant;
    if (!grant)
      return;

    token = queued.pop_front();
    beat.tick = k + 2;
    beat.last = 0;
    beat.data = token.warp.bits[139:0];
    beats.push_back(beat);
    beat.tick = k + 3;
    beat.last = 1;
    beat.data = token.warp.bits[279:140];
    beats.push_back(beat);
    grant_ticks.push_back(k);
    kinds_sent[int'(token.warp.kind)]++;
    if (reset_after_grant >= 0) begin
      reset_start_tick = k + reset_after_grant - 1;
      reset_start_length = reset_after_grant_length;
      reset_after_grant = -1;
    end
  endfunction

  function automatic void drive_reset(int k);
    if (reset_start_tick == k) begin
      reset_left = reset_start_length;
      reset_start_tick = -1;
      resets_done++;
    end
    if (reset_left > 0) begin
      rst_n = 0;
      reset_left--;
      if (reset_left == 0)
        release_edge = k + 2;
    end else
      rst_n = 1;
    rst_sampled[(k + 1) % HISTORY] = rst_n;
  endfunction

  function automatic void drive_ring(int k);
    ring_beat_t passing;
    bit send;
    logic [15:0] address;
    logic [31:0] data;
    logic [11:0] register;

    ring_in_valid = 0;
    ring_in_address = 16'(stimulus.rnd());
    ring_in_data = stimulus.rnd();

    if (tile == 0) begin
      foreach (launches[index])
        if (launches[index].launch >= 0 && launches[index].back == k && rst_at(k) && rst_n) begin
          ring_in_valid = 1;
          ring_in_address = launches[index].address;
          ring_in_data = launches[index].data;
        end
      while (launches.size() > 0 && launches[0].launch >= 0 && launches[0].back < k - 2)
        void'(launches.pop_front());
      return;
    end

    send = 0;
    if (ring_force_tick == k && k >= next_ring_tick) begin
      ring_force_tick = -1;
      send = 1;
      address = {random_node(0), 12'(stimulus.rnd())};
      data = stimulus.rnd();
    end else if (!rst_at(k) || !rst_n || k < next_ring_tick || k < release_edge + 12) begin
      return;
    end else if (ring_planned) begin
      if (k >= ring_plan_tick && all_rows_left(k)) begin
        send = 1;
        address = ring_plan_address;
        data = ring_plan_data;
        ring_planned = 0;
        first_block_until = k + RING_NODE_EDGES;
        if (address[11:0] == REG_FLUSH_IDLE)
          flush_write(data, NEVER);
      end
    end else if (stimulus.chance(ring_percent)) begin
      if (stimulus.chance(ring_own_percent) && !draining) begin
        register = random_register();
        ring_planned = 1;
        ring_plan_tick = k + 4;
        ring_plan_address = {random_node(1), register};
        ring_plan_data = register_data(register);
        first_block_until = NEVER;
      end else begin
        send = 1;
        address = {random_node(0), 12'(stimulus.rnd())};
        data = stimulus.rnd();
      end
    end
    if (!send)
      return;
    ring_in_valid = 1;
    ring_in_address = address;
    ring_in_data = data;
    next_ring_tick = k + RING_SPACING + stimulus.between(0, 20);
    passing.address = address;
    passing.data = data;
    passing.tick = k + RING_NODE_EDGES;
    ring_expect.push_back(passing);
    ring_packets++;
  endfunction

  function automatic void drive_depth(bit valid, row_t row);
    depth_valid = valid;
    depth_end = row.end_mark;
    depth_config = row.config_row;
    depth_tag = row.tag;
    depth_coverage = row.coverage;
    depth_primitive = row.primitive_id;
    depth_position = row.position;
  endfunction

  function automatic void drive_row(int k);
    bit allowed;
    bit ready;
    bit offer;
    step_t step;
    row_record_t record;
    packet_t packet;
    row_t row;

    ready = depth_ready === 1'b1;
    allowed = rst_at(k) && rst_n && rst_at(k - 1);
    refill();
    if (rst_at(k))
      flush_if_due(k);

    offer = 0;
    if (allowed && ready && stream.size() > 0 && stream[0].gap == 0) begin
      offer = 1;
      if (!stream[0].row.config_row) begin
        if (flush_undecided())
          offer = 0;
        // Under flush_idle 1 the tile issues the partial warp ahead of a row
        // that waits for a queue entry, where the model takes the row first.
        // Rows are offered only when no warp can keep them waiting.
        if (flush_low <= 1 && !offer_waiting && (pending.size() > 0 || occupancy(k) + 2 > QUEUE_ENTRIES))
          offer = 0;
        if (!model.open && k <= first_block_until)
          offer = 0;
      end
    end

    if (offer) begin
      step = stream.pop_front();
      row = step.row;
      drive_depth(1, row);
      idle_sample(k + 1, 0);

      record.id = next_row_id++;
      record.accept = k + 1;
      record.config_row = row.config_row;
      record.tokens = 0;
      record.last_token = -1;
      record.flush_id = -1;
      record.flush_edge = -1;
      record.launch = -1;
      record.returned = -1;
      record.launch_late = 0;
      rows_accepted++;
      if (check_first_row) begin
        check_first_row = 0;
        first_row_edge = k + 1;
      end

      if (row.config_row) begin
        config_rows++;
        packet.address = row.position[15:0];
        packet.data = row.position[47:16];
        packet.row_id = record.id;
        packet.launch = -1;
        packet.back = -1;
        launches.push_back(packet);
        if (packet.address[15:12] == 4'd0 || packet.address[15:12] == NODE_ALL) begin
          model.write(packet.address[11:0], packet.data);
          if (packet.address[11:0] == REG_FLUSH_IDLE)
            flush_write(packet.data, NEVER);
        end
        rows.push_back(record);
        restart(k + 1, 0);
      end else begin
        if (open_flush_id >= 0) begin
          record.flush_id = open_flush_id;
          record.flush_edge = open_flush_edge;
          open_flush_id = -1;
        end
        model.accept_row(row, k + 1);
        record.tokens = model.issued.size();
        rows.push_back(record);
        take_issued(record.id, k + 1);
        restart(k + 1, k + 1);
      end
      if (trace)
        $display("TRACE edge %0d: row %s tag %02h end %0d cov %08h", k + 1, row.config_row ? "config" : "screen",
                 row.tag, row.end_mark, row.coverage);
      return;
    end

    // not offered: valid low, or a row that cannot be taken
    row = junk_row();
    drive_depth(!ready && stimulus.chance(junk_percent), row);
    if (allowed && ready && stream.size() > 0 && stream[0].gap > 0)
      stream[0].gap--;
    if (rst_at(k)) begin
      idle_sample(k + 1, ready && !depth_valid);
      flush_if_due(k + 1);
    end
  endfunction

  function automatic void tick();
    int k;
    bit logic_reset;

    k = edge_count;
    if (k > MAX_EDGES) begin
      fail("edge limit reached");
      $display("BENCH FAIL");
      $finish;
    end

    logic_reset = !rst_at(k - 1);
    if (k >= 2) begin
      if (logic_reset) begin
        if (depth_ready !== 1'b0 || xbar_request !== 1'b0 || xbar_valid !== 1'b0 || ring_out_valid !== 1'b0)
          fail($sformatf("output high in reset (depth_ready %0d xbar_request %0d xbar_valid %0d ring_out_valid %0d)",
                         depth_ready, xbar_request, xbar_valid, ring_out_valid));
        bench_reset(k);
      end else begin
        settle_check(k);
        if (xbar_request === 1'b1)
          check_token(k);
        else if (xbar_request !== 1'b0)
          fail("xbar_request unknown");
        check_deadlines(k);
        check_beats(k);
        check_ring(k);
        check_launch_order(k);
        check_ready(k);
        set_exact(k);
        trim_rows(k);
      end
    end

    if (trace)
      $display("TRACE edge %0d: rst %0d ready %0d req %0d/%0d valid %0d last %0d ring_out %0d grant %0d",
               k, rst_at(k), depth_ready, xbar_request, xbar_request_core, xbar_valid, xbar_last, ring_out_valid,
               xbar_grant);

    drive_grant(k);
    drive_reset(k);
    drive_ring(k);
    drive_row(k);
  endfunction

  always @(posedge clk)
    edge_count++;

  always @(negedge clk)
    if (running)
      tick();

  // scenarios

  // scenario steps act a quarter period after the edge, clear of both clock phases
  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic start_reset(int length);
    reset_start_tick = edge_count + 1;
    reset_start_length = length;
    wait_edges(length + 3);
  endtask

  task automatic drain();
    int waited;
    draining = 1;
    waited = 0;
    while (waited < DRAIN_EDGES) begin
      if (stream.size() == 0 && pending.size() == 0 && queued.size() == 0 && beats.size() == 0 &&
          model.idle_state() && !ring_busy(edge_count) && ring_expect.size() == 0 && !ring_planned && reset_left == 0)
        break;
      wait_edges(1);
      waited++;
    end
    if (waited >= DRAIN_EDGES)
      fail($sformatf("not drained: %0d rows to offer, %0d tokens due, %0d warps queued, fill %0d, open %0d",
                     stream.size(), pending.size(), queued.size(), model.fill, model.open));
    wait_edges(8);
  endtask

  task automatic run_random(bit heavy);
    stream_mode = heavy ? STREAM_HEAVY : STREAM_RANDOM;
    config_percent = 25;
    ring_percent = 20;
    if (heavy) begin
      grant_percent = 15;
      hold_percent = 1;
      hold_min = 30;
      hold_max = 200;
      junk_percent = 70;
    end
    wait_edges(heavy ? 3500 : 3000);
    if (heavy && (occupancy_peak < QUEUE_ENTRIES || ready_low_free == 0))
      fail($sformatf("backpressure never filled the queue (peak %0d) or held a row in the skid register", occupancy_peak));
  endtask

  task automatic run_stream();
    int rows_before;
    int edges;

    grant_percent = 100;
    hold_percent = 0;
    stream_mode = STREAM_FOUR;
    wait_edges(40);
    rows_before = rows_accepted;
    ready_low_ticks = 0;
    watch_ready = 1;
    edges = 0;
    while (edges < 1200) begin
      wait_edges(1);
      edges++;
    end
    watch_ready = 0;
    $display("stream: %0d rows of four quads in %0d edges, depth_ready low %0d times", rows_accepted - rows_before,
             edges, ready_low_ticks);
    if (ready_low_ticks != 0 || rows_accepted - rows_before != edges)
      fail($sformatf("four-quad rows with prompt grants not taken at one a cycle (%0d rows in %0d edges)",
                     rows_accepted - rows_before, edges));

    stream_mode = STREAM_FULL;
    wait_edges(400);
    stream_mode = STREAM_SPLIT;
    wait_edges(400);
    grant_percent = 45;
    hold_percent = 4;
    hold_min = 5;
    hold_max = 30;
    stream_mode = STREAM_FULL;
    wait_edges(400);
  endtask

  task automatic flush_trial(int value, bit use_ring);
    logic [7:0] tag;
    int flushes_before;

    // flush_idle of tile 0 by configuration row, of other tiles by ring packet
    if (tile == 0) begin
      push_step(stimulus.make_config({4'd0, REG_FLUSH_IDLE}, 32'(value)), 0);
    end else begin
      ring_plan_address = {4'(tile), REG_FLUSH_IDLE};
      ring_plan_data = 32'(value);
      ring_plan_tick = edge_count + 2;
      ring_planned = 1;
      first_block_until = NEVER;
    end
    wait_edges(120);
    value = value == 0 ? 1 : value;

    // one idle cycle short keeps the rows in one warp, the full count flushes
    tag = tag_for(stimulus.between(0, 7));
    push_step(stimulus.make_row(tag, 0, stimulus.pick_lanes(3)), 0);
    push_step(stimulus.make_row(tag, 0, stimulus.pick_lanes(2)), value - 1);
    push_step(stimulus.make_row(tag, 0, stimulus.pick_lanes(2)), value);
    push_step(stimulus.make_row(tag, 1, stimulus.pick_lanes(1)), value - 1 > 0 ? value - 1 : 0);
    push_step(stimulus.make_row(tag_for(model.core_of(tag)), 0, stimulus.pick_lanes(2)), value);
    push_step(stimulus.make_row(tag, 1, stimulus.pick_lanes(3)), 0);
    flushes_before = kinds_sent[WARP_FLUSH_IDLE];
    wait_edges(5 * value + 120);
    if (kinds_sent[WARP_FLUSH_IDLE] == flushes_before)
      fail($sformatf("flush_idle %0d gave no idle flush", value));

    // a partial warp held over a round trip
    if (tile == 0 && use_ring) begin
      push_step(stimulus.make_row(tag_for(stimulus.between(0, 7)), 0, stimulus.pick_lanes(5)), 0);
      push_step(stimulus.make_config({NODE_SPINE, REG_LINK_ENABLE}, 32'hFF),
                stimulus.between(0, value - 1 > 0 ? value - 1 : 0));
      push_step(stimulus.make_row(tag, 1, stimulus.pick_lanes(2)), value + 2);
      wait_edges(value + 200);
    end
  endtask

  task automatic run_flush();
    grant_percent = 70;
    hold_percent = 0;
    config_percent = 0;
    ring_percent = 0;
    flush_trial(1, 0);
    flush_trial(2, 0);
    flush_trial(16, 1);
    flush_trial(0, 0);
    flush_trial(40, 1);
    flush_trial(7, 1);
    stream_mode = STREAM_RANDOM;
    config_percent = 15;
    ring_percent = 10;
    wait_edges(1500);
  endtask

  task automatic run_reset();
    int length;
    int trial;

    stream_mode = STREAM_RANDOM;
    config_percent = 30;
    ring_percent = 25;
    ring_own_percent = 30;
    grant_percent = 55;
    for (trial = 0; trial < 16; trial++) begin
      wait_edges(stimulus.between(60, 160));
      length = trial % 5 == 4 ? 20 : RESET_EDGES + (trial % 3 == 2 ? stimulus.between(1, 2) : 0);
      case (trial % 4)
        0: begin
          if (tile != 0)
            ring_force_tick = edge_count + 2 + stimulus.between(-1, 1);
          reset_start_tick = edge_count + 2;
          reset_start_length = length;
        end
        1, 2: begin
          reset_after_grant = 1 + (trial / 4) % 4;
          reset_after_grant_length = length;
        end
        default: begin
          if (tile == 0) begin
            reset_after_launch = stimulus.between(1, 30);
            push_step(stimulus.make_config({4'd0, REG_FLUSH_IDLE}, 32'(stimulus.between(1, 30))), 0);
          end else begin
            reset_after_grant = 4 - (trial / 4) % 4;
            reset_after_grant_length = length;
          end
        end
      endcase
      while (reset_start_tick >= 0 || reset_after_grant >= 0 || reset_after_launch >= 0 || reset_left > 0)
        wait_edges(1);
      check_first_row = 1;
      first_row_edge = -1;
      wait_edges(12);
      if (first_row_edge != release_edge + 2)
        fail($sformatf("first row after the reset released at edge %0d taken at edge %0d, expected %0d",
                       release_edge, first_row_edge, release_edge + 2));
    end
    wait_edges(200);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    offer_waiting = $test$plusargs("offer_waiting");
    case (test_name)
      "random": tile = seed % 2 == 1 ? 0 : 5;
      "backpressure": tile = 3;
      "reset": tile = seed % 2 == 0 ? 0 : 6;
      default: tile = 0;
    endcase
    void'($value$plusargs("tile=%d", tile));
    stimulus = new(32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9));
    void'(stimulus.rnd());
    tile_id = 3'(tile);
    model = new(tile);
    for (int index = 0; index < HISTORY; index++) begin
      rst_sampled[index] = 0;
      idle_at[index] = 0;
    end
    for (int kind = 0; kind < 4; kind++)
      kinds_sent[kind] = 0;
    configured = 1;

    $display("test %s seed %0d tile %0d period %0.3f ns", test_name, seed, tile, period_ns);
    running = 1;
    start_reset(stimulus.between(RESET_EDGES, 8));
    case (test_name)
      "random": run_random(0);
      "backpressure": run_random(1);
      "stream": run_stream();
      "flush": run_flush();
      "reset": run_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    if (model.fault != "")
      fail(model.fault);
    $display("rows %0d (configuration %0d), warps %0d: full %0d, row flush %0d, idle flush %0d (%0d seen first), end-only %0d",
             rows_accepted, config_rows, warps_sent, kinds_sent[WARP_FULL], kinds_sent[WARP_FLUSH_ROW],
             kinds_sent[WARP_FLUSH_IDLE], flush_uncertain, kinds_sent[WARP_END_ONLY]);
    $display("ring packets %0d, resets %0d, edges %0d", ring_packets, resets_done, edge_count);
    $display("tokens due at one edge %0d, depth_ready held to 1 on %0d edges and to 0 on %0d, low by skid %0d, queue peak %0d",
             exact_tokens, ready_high_checks, ready_low_checks, ready_low_free, occupancy_peak);
    if (warps_sent == 0)
      fail("no warp was sent");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    wait (configured);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (configured);
    #(period_ns * (MAX_EDGES + 500));
    $display("ERROR watchdog: simulation time exceeded");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
