package pxd_bench_pkg;
  import pxd_model_pkg::*;

  localparam int MAX_EDGES = 9000;
  localparam int TAG_BUFFER_ENTRIES = 16;

  typedef struct packed {
    row_t row;
    int   gap;
  } stim_t;

  typedef struct packed {
    int core;
    int tile;
    int at_edge;
    int cause_edge;
    int order;
    int kind;
    int quads;
    int ends;
  } arrival_t;

  typedef enum int {
    STREAM_OFF,
    STREAM_WORKLOAD,
    STREAM_VIRUS,
    STREAM_RANDOM,
    STREAM_TINY,
    STREAM_FULL_ROWS
  } stream_e;

  class pxd_bench extends pxd_stimulus;
    // ports as seen before each rising edge, and as driven for it
    logic [7:0]    depth_ready;
    logic [7:0]    warp_valid;
    logic [7:0]    warp_last;
    logic [1119:0] warp_data;
    logic          rst_n = 0;
    logic [7:0]    depth_valid = 0;
    logic [7:0]    depth_end = 0;
    logic          depth_config = 0;
    logic [63:0]   depth_tag = 0;
    logic [255:0]  depth_coverage = 0;
    logic [1279:0] depth_primitive = 0;
    logic [511:0]  depth_position = 0;
    logic [7:0]    credit_return = 0;
    event          stepped;

    // run control
    string     test_name = "";
    int        seed = 1;
    int        edge_count = 0;
    int        errors = 0;
    pxd_model  model;

    // reset
    bit        rst_request = 0;
    int        fall_edge = 1;
    int        rise_edge = 0;
    bit        live = 0;
    int        live_from = 0;

    // stimulus
    stim_t     stim[TILES][$];
    bit        head_started[TILES];
    int        gap_left[TILES];
    bit        hold[TILES];
    bit        junk_idle = 0;
    stream_e   stream[TILES];
    int        stream_count[TILES];
    int        stream_core[TILES];
    bit        config_in_stream = 0;
    bit        force_config = 0;
    bit        tiny_with_long = 0;
    bit        trace = 0;

    // power virus
    logic [7:0] virus_tag[TILES];
    row_t       virus_last[TILES];
    row_t       virus_before[TILES];
    int         virus_rows[TILES];
    int         virus_idle[TILES];
    int         virus_not_ready[TILES];
    logic [15:0] virus_tags[TILES][$];
    logic [WARP_BITS-1:0] virus_warps[TILES][$];

    // values for the coming edge
    logic [7:0] ready_now;
    logic [7:0] valid_next;
    row_t       row_next[TILES];
    logic [7:0] accepted;
    logic [7:0] credit_next;
    int         accept_edge[TILES];
    int         rows_accepted[TILES];
    int         first_rows[TILES];
    int         ready_low_run[TILES];
    int         ready_low_longest[TILES];

    // configuration round trips
    int        last_config_edge = 0;
    int        config_close_edge = 0;
    int        window_rows = 0;
    int        single_trip = 0;
    int        link_close_edge[CORES];

    // warp links
    bit           beat0_pending[CORES];
    logic [139:0] beat0_data[CORES];
    int           beat0_edge[CORES];
    warp_t        expected[CORES][TILES][$];
    int           join_epoch_sent[CORES][TILES];
    int           warps_received[CORES];
    int           end_marks_seen[TILES];
    bit           set_aside[TILES];
    logic [WARP_BITS-1:0] aside_warps[CORES][$];
    int           drops_retired[CORES];
    int           matched[4];
    bit           log_arrivals = 0;
    arrival_t     arrivals[$];
    int           window_start = 0;
    int           window_end = 0;
    longint       window_quads = 0;

    // credits
    int  init_credits[CORES];
    int  return_delay_min = 1;
    int  return_delay_max = 1;
    int  return_chance = 100;
    bit  credit_hold[CORES];
    int  credit_due[CORES][$];
    int  credit_forced[CORES][$];
    int  credit_counted[CORES][$];
    int  credits_matured[CORES];
    int  credits_used[CORES];
    int  credits_returned[CORES];

    function new();
      super.new(32'h1234_5678);
      model = new();

      rst_n = 0;
      depth_valid = '0;
      depth_end = '0;
      depth_config = 0;
      depth_tag = '0;
      depth_coverage = '0;
      depth_primitive = '0;
      depth_position = '0;
      credit_return = '0;
      ready_now = '0;
      valid_next = '0;
      accepted = '0;
      credit_next = '0;
      for (int tile = 0; tile < TILES; tile++) begin
        stim[tile].delete();
        head_started[tile] = 0;
        gap_left[tile] = 0;
        hold[tile] = 0;
        stream[tile] = STREAM_OFF;
        stream_count[tile] = 0;
        stream_core[tile] = tile;
        row_next[tile] = '0;
        accept_edge[tile] = 0;
        rows_accepted[tile] = 0;
        first_rows[tile] = 0;
        ready_low_run[tile] = 0;
        ready_low_longest[tile] = 0;
        end_marks_seen[tile] = 0;
        set_aside[tile] = 0;
      end
      for (int core = 0; core < CORES; core++) begin
        link_close_edge[core] = 0;
        beat0_pending[core] = 0;
        beat0_data[core] = '0;
        beat0_edge[core] = 0;
        warps_received[core] = 0;
        drops_retired[core] = 0;
        matched[core % 4] = 0;
        init_credits[core] = 8;
        credit_hold[core] = 0;
        credits_matured[core] = 0;
        credits_used[core] = 0;
        credits_returned[core] = 0;
        for (int tile = 0; tile < TILES; tile++)
          join_epoch_sent[core][tile] = -1;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR edge %0d: %s", edge_count, message);
    endfunction

    // row building

    function bit reaches(int tile, int core);
      for (int tag = 0; tag < 256; tag++)
        if (model.tiles[tile].core_of(8'(tag)) == core)
          return 1;
      return 0;
    endfunction

    function logic [7:0] tag_for(int tile, int core);
      logic [7:0] tag;
      if (find_tag(model.tiles[tile], core, tag))
        return tag;
      fail($sformatf("no tag of tile %0d reaches core %0d", tile, core));
      return 8'h00;
    endfunction

    function void push_row(int tile, row_t row, int gap);
      stim_t item;
      item.row = row;
      item.gap = gap;
      stim[tile].push_back(item);
    endfunction

    function void push_tile_rows(int tile, logic [7:0] tag, int rows, int quads, int gap);
      for (int index = 0; index < rows; index++)
        push_row(tile, make_row(tag, index == rows - 1, pick_lanes(quads)), index == 0 ? gap : 0);
    endfunction

    // rows from a file, {tile, gap, end, tag, lanes} in 1, 2, 1, 2 and 2 hex digits
    function void load_rows(string path, int tile);
      logic [31:0] words[256];
      for (int index = 0; index < 256; index++)
        words[index] = '1;
      $readmemh(path, words);
      for (int index = 0; index < 256 && words[index] != '1; index++)
        if (int'(words[index][31:28]) == tile)
          push_row(tile, make_row(words[index][15:8], words[index][16], words[index][7:0]), int'(words[index][27:20]));
    endfunction

    function int random_quads();
      return banded('{8, 55, 100}, '{0, 1, 5}, '{0, 4, 8});
    endfunction

    function int random_gap();
      return banded('{70, 88, 96, 100}, '{0, 1, 4, 18}, '{0, 3, 12, 45});
    endfunction

    function row_t random_tile_config();
      logic [11:0] register;
      logic [31:0] data;
      case (between(0, 6))
        0: register = REG_HASH_MASK0;
        1: register = REG_HASH_MASK1;
        2: register = REG_HASH_MASK2;
        3: register = REG_CORE_MAP;
        4: register = REG_FLUSH_IDLE;
        5: register = REG_MERGE_ENABLE;
        default: register = 12'h7F0;
      endcase
      data = rnd();
      if (register == REG_FLUSH_IDLE)
        data = 32'(between(0, 40));
      return make_config({4'd0, register}, data);
    endfunction

    // streams refill a tile's queue as it empties

    function void refill(int tile);
      int rows;
      int quads;
      logic [7:0] tag;
      row_t row;
      logic [19:0] low_flip;
      logic [19:0] high_flip;
      logic [19:0] flip;

      if (stim[tile].size() > 0)
        return;
      case (stream[tile])
        STREAM_WORKLOAD: begin
          push_tile_rows(tile, {5'(rnd()), 3'(stream_core[tile])}, 32, 4, 0);
          stream_count[tile]++;
        end
        STREAM_VIRUS: begin
          row.config_row = 0;
          row.end_mark = 1;
          row.tag = virus_tag[tile] ^ {8{virus_tag_phase(stream_count[tile])}};
          low_flip = virus_flip(stream_count[tile] + 1);
          high_flip = virus_flip(stream_count[tile]);
          for (int lane = 0; lane < LANES; lane++) begin
            flip = lane < 4 ? low_flip : high_flip;
            row.coverage[4*lane +: 4] = 4'hF;
            row.primitive_id[20*lane +: 20] = (20'h5A3C6 + 20'(tile * 4099 + (lane % 4) * 257)) ^ flip;
            row.position[8*lane +: 8] = (8'(8'h93 + tile * 37 + (lane % 4) * 19)) ^ flip[7:0];
          end
          push_row(tile, row, 1);
          stream_count[tile]++;
        end
        STREAM_RANDOM: begin
          if (tile == 0 && config_in_stream && chance(6))
            push_row(0, random_tile_config(), random_gap());
          tag = 8'(rnd());
          rows = chance(10) ? between(7, 18) : between(1, 6);
          for (int index = 0; index < rows; index++) begin
            quads = random_quads();
            push_row(tile, make_row(tag, index == rows - 1, pick_lanes(quads)), random_gap());
            if (tile == 0 && config_in_stream && index < rows - 1 && chance(3))
              push_row(0, random_tile_config(), random_gap());
          end
          stream_count[tile]++;
        end
        STREAM_TINY: begin
          tag = {5'(rnd()), 3'(stream_core[tile])};
          if (tiny_with_long && stream_count[tile] % 6 == 5)
            push_tile_rows(tile, tag, between(2, 7), 8, 0);
          else
            push_row(tile, make_row(tag, 1, pick_lanes(stream_count[tile] % 2 == 0 ? 1 : 0)), 0);
          stream_count[tile]++;
        end
        STREAM_FULL_ROWS: begin
          tag = tag_for(tile, stream_core[tile]);
          push_row(tile, make_row(tag, 1, 8'hFF), 0);
          stream_count[tile]++;
        end
        default: ;
      endcase
    endfunction

    // Hold a row while the idle flush could still go either way, and a first
    // row while a ring write may not have reached its tile. Tile 0 takes a
    // tile write only while its queue cannot be full, so no earlier row waits.

    function bit may_offer(int tile, row_t row);
      if (row.config_row) begin
        if (tile != 0)
          return 0;
        if (force_config || row.position[15:12] == NODE_SPINE)
          return 1;
        return model.tiles[0].undelivered <= 2 && model.tiles[0].flush_state() != FLUSH_UNKNOWN;
      end
      if (model.tiles[tile].flush_state() == FLUSH_UNKNOWN)
        return 0;
      if (!model.tiles[tile].open && model.tiles[tile].settling)
        return 0;
      return 1;
    endfunction

    // link monitor

    function void retire(int core, int tile, int count);
      for (int index = 0; index < count; index++)
        void'(expected[core][tile].pop_front());
    endfunction

    function int find_match(int core, int source, logic [WARP_BITS-1:0] bits);
      for (int index = 0; index < expected[core][source].size(); index++) begin
        if (expected[core][source][index].bits == bits)
          return index;
        if (expected[core][source][index].fate == FATE_SEND)
          return -1;
      end
      return -1;
    endfunction

    function void collect(int tile);
      warp_t warp;
      while (model.tiles[tile].issued.size() > 0) begin
        warp = model.tiles[tile].issued.pop_front();
        expected[warp.core][tile].push_back(warp);
      end
    endfunction

    function void warp_arrived(int core, logic [WARP_BITS-1:0] bits, int at_edge, bit reset_window);
      int source;
      int found;
      warp_t entry;
      arrival_t arrival;
      logic [23:0] header;

      header = warp_header(bits);
      source = int'(header[2:0]);
      if (set_aside[source]) begin
        aside_warps[core].push_back(bits);
        return;
      end
      found = find_match(core, source, bits);

      // A partial warp that arrives before the bench is sure of the idle
      // count shows that the tile has flushed.
      if (found < 0 && live && !reset_window && model.tiles[source].flush_state() == FLUSH_UNKNOWN &&
          model.tiles[source].a_core == core) begin
        model.tiles[source].flush_idle_partial(at_edge - 8);
        collect(source);
        found = find_match(core, source, bits);
      end

      if (found < 0) begin
        if (expected[core][source].size() > 0) begin
          fail($sformatf("core %0d tile %0d warp differs\n  seen     %s\n  expected %s", core, source,
                         warp_text(bits), warp_text(expected[core][source][0].bits)));
          if (expected[core][source][0].fate == FATE_SEND && live && !reset_window)
            model.tiles[source].delivered(at_edge);
          void'(expected[core][source].pop_front());
        end else
          fail($sformatf("core %0d tile %0d unexpected warp %s", core, source, warp_text(bits)));
        return;
      end

      entry = expected[core][source][found];
      for (int index = 0; index < found; index++) begin
        if (entry.fate == FATE_CUT && expected[core][source][index].fate == FATE_CUT &&
            expected[core][source][index].epoch == entry.epoch)
          fail($sformatf("core %0d tile %0d warp sent after a warp of the same link change was dropped", core, source));
        if (expected[core][source][index].fate == FATE_JOIN &&
            join_epoch_sent[core][source] == expected[core][source][index].epoch)
          fail($sformatf("core %0d tile %0d warp dropped after the link was seen enabled", core, source));
      end
      drops_retired[core] += found;
      retire(core, source, found + 1);
      if (entry.fate == FATE_JOIN)
        join_epoch_sent[core][source] = entry.epoch;
      if (entry.fate == FATE_SEND && live && !reset_window)
        model.tiles[source].delivered(at_edge);

      matched[int'(entry.kind)]++;
      if (stream[source] == STREAM_VIRUS && at_edge >= window_start && at_edge < window_end) begin
        for (int slot = 0; slot < 4; slot++)
          if (warp_slot(bits, slot)[27:0] != ~warp_slot(bits, slot + 4)[27:0])
            fail($sformatf("virus warp of tile %0d: slots %0d and %0d are not complements", source, slot, slot + 4));
        virus_warps[source].push_back(bits);
        if (virus_warps[source].size() > 2) begin
          for (int slot = 0; slot < 8; slot++)
            if (warp_slot(bits, slot)[27:0] != ~warp_slot(virus_warps[source][0], slot)[27:0])
              fail($sformatf("virus warp of tile %0d: slot %0d is not the complement of two warps before", source, slot));
          void'(virus_warps[source].pop_front());
        end
        virus_tags[source].push_back(header[18:3]);
        if (virus_tags[source].size() > 6) begin
          if (virus_tags[source][0] != ~header[18:3])
            fail($sformatf("virus warp of tile %0d: tags are not the complement of six warps before", source));
          void'(virus_tags[source].pop_front());
        end
      end
      end_marks_seen[source] += entry.ends;
      if (at_edge >= window_start && at_edge < window_end)
        window_quads += entry.quads;
      if (log_arrivals) begin
        arrival.core = core;
        arrival.tile = source;
        arrival.at_edge = at_edge;
        arrival.cause_edge = entry.cause_edge;
        arrival.order = entry.order;
        arrival.kind = int'(entry.kind);
        arrival.quads = entry.quads;
        arrival.ends = entry.ends;
        arrivals.push_back(arrival);
      end
    endfunction

    function void take_credit(int core, int at_edge);
      // A credit returned at edge r is in the count from r + 1, so it can
      // serve a grant at r + 2 and a beat 0 sampled at r + 6.
      while (credit_counted[core].size() > 0 && credit_counted[core][0] <= at_edge - 6) begin
        void'(credit_counted[core].pop_front());
        credits_matured[core]++;
      end
      if (credits_matured[core] - credits_used[core] < 1)
        fail($sformatf("core %0d beat 0 without a credit (returned by edge %0d: %0d, used %0d)", core, at_edge - 6,
                       credits_matured[core], credits_used[core]));
      credits_used[core]++;
    endfunction

    function void schedule_return(int core, int at_edge);
      credit_due[core].push_back(at_edge + between(return_delay_min, return_delay_max));
      credit_due[core].sort();
    endfunction

    function void monitor();
      bit reset_window;
      bit valid;
      bit last;
      logic [139:0] data;

      // a gate-level run starts from a random state that the first reset clears by edge 6
      if (edge_count < 7)
        return;
      reset_window = edge_count >= fall_edge + 1 && edge_count <= fall_edge + 5;
      for (int core = 0; core < CORES; core++) begin
        valid = warp_valid[core];
        last = warp_last[core];
        data = warp_data[140*core +: 140];
        if (!valid && data != '0)
          fail($sformatf("core %0d warp_data not zero while warp_valid is low", core));
        if (!valid) begin
          if (beat0_pending[core] && !reset_window)
            fail($sformatf("core %0d beat 1 missing after beat 0 at edge %0d", core, beat0_edge[core]));
          beat0_pending[core] = 0;
          continue;
        end
        if (!last) begin
          if (beat0_pending[core] && !reset_window)
            fail($sformatf("core %0d beat 0 follows beat 0", core));
          if (model.link_off(core) && edge_count > link_close_edge[core] + 8)
            fail($sformatf("core %0d beat on a disabled link", core));
          if (!reset_window)
            take_credit(core, edge_count);
          beat0_pending[core] = 1;
          beat0_data[core] = data;
          beat0_edge[core] = edge_count;
          warps_received[core]++;
        end else begin
          if (!beat0_pending[core])
            fail($sformatf("core %0d beat 1 without beat 0", core));
          else begin
            warp_arrived(core, {data, beat0_data[core]}, beat0_edge[core], reset_window);
            if (!reset_window && live)
              schedule_return(core, edge_count);
          end
          beat0_pending[core] = 0;
        end
      end
    endfunction

    // reset rules at the ports

    // The tiles register the reset at edge 4 after rst_n falls, so depth_ready
    // must be low from edge 5 or a row is taken into a tile that is clearing.
    // The egress registers clear at edge 4 as well, so no beat is sampled from
    // edge 5. Edge 6 would apply to a late first synchronizer stage, which this
    // bench cannot produce: rst_n changes at the falling edge.
    function void check_ports();
      bit resetting;
      if (edge_count < fall_edge + 4 || edge_count < 7)
        return;
      resetting = rise_edge <= fall_edge || edge_count <= rise_edge + 4;
      if (resetting) begin
        if (depth_ready != '0)
          fail($sformatf("depth_ready %02h during reset, edge %0d after rst_n fell", depth_ready,
                         edge_count - fall_edge + 1));
        if (warp_valid != '0)
          fail($sformatf("warp_valid %02h during reset, edge %0d after rst_n fell", warp_valid,
                         edge_count - fall_edge + 1));
      end else if (edge_count == rise_edge + 5) begin
        if (depth_ready != 8'hFF)
          fail($sformatf("depth_ready %02h at edge 6 after reset, expected ff", depth_ready));
        if (warp_valid != '0)
          fail($sformatf("warp_valid %02h at edge 6 after reset", warp_valid));
      end
    endfunction

    function void apply_reset();
      if (rst_request == rst_n)
        return;
      if (!rst_request) begin
        fall_edge = edge_count;
        live = 0;
        model.reset();
        for (int core = 0; core < CORES; core++) begin
          credit_due[core].delete();
          credit_hold[core] = 0;
        end
      end else begin
        rise_edge = edge_count;
        live = 1;
        live_from = fall_edge + 6 > rise_edge ? fall_edge + 6 : rise_edge;
        model.reset();
        last_config_edge = 0;
        for (int core = 0; core < CORES; core++) begin
          link_close_edge[core] = 0;
          for (int index = 0; index < init_credits[core]; index++)
            credit_due[core].push_back(rise_edge + 4);
        end
      end
    endfunction

    function void clear_after_reset();
      if (edge_count != fall_edge + 6)
        return;
      for (int core = 0; core < CORES; core++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          expected[core][tile].delete();
          join_epoch_sent[core][tile] = -1;
        end
        beat0_pending[core] = 0;
        credit_counted[core].delete();
        credits_matured[core] = 0;
        credits_used[core] = 0;
        credits_returned[core] = 0;
      end
    endfunction

    function void credits();
      bit counts;
      counts = rst_request && rise_edge > fall_edge && edge_count >= rise_edge + 4;
      for (int core = 0; core < CORES; core++) begin
        credit_next[core] = 0;
        if (credit_forced[core].size() > 0 && credit_forced[core][0] <= edge_count) begin
          void'(credit_forced[core].pop_front());
          credit_next[core] = 1;
        end else if (live && !credit_hold[core] && credit_due[core].size() > 0 && credit_due[core][0] <= edge_count &&
                     counts && chance(return_chance)) begin
          void'(credit_due[core].pop_front());
          credit_next[core] = 1;
        end
        if (credit_next[core] && counts) begin
          credits_returned[core]++;
          credit_counted[core].push_back(edge_count);
          if (credits_returned[core] - credits_used[core] > 63)
            fail($sformatf("bench returned more than 63 credits to core %0d", core));
        end
      end
    endfunction

    function void generate_rows();
      row_t junk;
      for (int tile = 0; tile < TILES; tile++) begin
        refill(tile);
        valid_next[tile] = 0;
        if (junk_idle) begin
          junk = make_row(8'(rnd()), 1'(rnd()), 8'(rnd()));
          junk.config_row = 1'(rnd());
          row_next[tile] = junk;
        end else
          row_next[tile] = '0;
        if (stim[tile].size() > 0 && !hold[tile]) begin
          if (!head_started[tile]) begin
            head_started[tile] = 1;
            gap_left[tile] = stim[tile][0].gap;
          end
          if (gap_left[tile] > 0)
            gap_left[tile]--;
          else if (may_offer(tile, stim[tile][0].row)) begin
            valid_next[tile] = 1;
            row_next[tile] = stim[tile][0].row;
          end
        end
        accepted[tile] = valid_next[tile] && ready_now[tile];
        if (stream[tile] == STREAM_VIRUS && !accepted[tile] && rst_n) begin
          row_next[tile] = virus_inverse_row(tile);
          if (!valid_next[tile])
            virus_idle[tile]++;
        end
        if (accepted[tile]) begin
          void'(stim[tile].pop_front());
          head_started[tile] = 0;
        end
        if (ready_now[tile] || !rst_n)
          ready_low_run[tile] = 0;
        else begin
          ready_low_run[tile]++;
          if (ready_low_run[tile] > ready_low_longest[tile])
            ready_low_longest[tile] = ready_low_run[tile];
        end
      end
    endfunction

    function void convert_link(int core, bit value);
      for (int tile = 0; tile < TILES; tile++)
        for (int index = 0; index < expected[core][tile].size(); index++)
          if (expected[core][tile][index].fate == FATE_SEND) begin
            expected[core][tile][index].fate = value ? FATE_JOIN : FATE_CUT;
            expected[core][tile][index].epoch = model.link_epoch[core];
            model.tiles[tile].undelivered--;
          end
    endfunction

    function void update_model();
      row_t row;
      // A short reset reaches the tiles after rst_n rises, and rows taken
      // before then are cleared with them.
      if (!live || edge_count < live_from)
        return;

      for (int tile = 0; tile < TILES; tile++) begin
        row = row_next[tile];
        if (accepted[tile]) begin
          accept_edge[tile] = edge_count;
          rows_accepted[tile]++;
          if (set_aside[tile])
            continue;
          if (tile == 0 && row.config_row) begin
            if (!model.window_open)
              window_rows = 0;
            window_rows++;
            model.config_row(row, edge_count);
            last_config_edge = edge_count;
          end else begin
            if (!model.tiles[tile].open)
              first_rows[tile]++;
            model.tiles[tile].accept_row(row, edge_count);
          end
        end else if (ready_now[tile] && !valid_next[tile] && !set_aside[tile])
          model.tiles[tile].idle_edge(edge_count);
        if (model.tiles[tile].fault != "") begin
          fail(model.tiles[tile].fault);
          model.tiles[tile].fault = "";
        end
      end

      // round trip on tile 0
      if (model.window_open && edge_count >= last_config_edge + 2) begin
        if (edge_count == last_config_edge + 2 && ready_now[0])
          fail("tile 0 depth_ready high at the second edge after a configuration row");
        if (ready_now[0] || edge_count > last_config_edge + 80) begin
          if (!ready_now[0])
            fail("configuration round trip did not end within 80 edges");
          // one packet on the ring at a time: a second row waits for the first to return
          if (window_rows == 1)
            single_trip = edge_count - model.window_start;
          else if (single_trip > 0 && edge_count - model.window_start < window_rows * single_trip - 3)
            fail($sformatf("%0d configuration rows came back after %0d edges, one alone takes %0d", window_rows,
                           edge_count - model.window_start, single_trip));
          model.close_window(edge_count);
          config_close_edge = edge_count;
          for (int core = 0; core < CORES; core++)
            link_close_edge[core] = edge_count;
        end
      end

      for (int tile = 0; tile < TILES; tile++) begin
        if (model.tiles[tile].flush_state() == FLUSH_DUE)
          model.tiles[tile].flush_idle_partial(edge_count);
        collect(tile);
      end

      while (model.link_change_core.size() > 0) begin
        convert_link(model.link_change_core[0], model.link_change_value[0]);
        void'(model.link_change_core.pop_front());
        void'(model.link_change_value.pop_front());
      end
    endfunction

    function void drive();
      rst_n = rst_request;
      depth_valid = valid_next;
      depth_config = row_next[0].config_row;
      for (int tile = 0; tile < TILES; tile++) begin
        depth_end[tile] = row_next[tile].end_mark;
        depth_tag[8*tile +: 8] = row_next[tile].tag;
        depth_coverage[32*tile +: 32] = row_next[tile].coverage;
        depth_primitive[160*tile +: 160] = row_next[tile].primitive_id;
        depth_position[64*tile +: 64] = row_next[tile].position;
      end
      credit_return = credit_next;
    endfunction

    // Every edge is prepared before it rises, and tests run once the bench is done with it.
    function void tick();
      edge_count++;
      ready_now = depth_ready;
      apply_reset();
      check_ports();
      clear_after_reset();
      monitor();
      credits();
      generate_rows();
      update_model();
      drive();
      if (trace)
        $display("edge %0d rst %0d ready %02h valid %02h accepted %02h credit %02h warp_valid %02h warp_last %02h",
                 edge_count, rst_n, ready_now, valid_next, accepted, credit_next, warp_valid, warp_last);
      if (errors > 25 || edge_count > MAX_EDGES) begin
        if (edge_count > MAX_EDGES)
          fail("watchdog: edge limit reached");
        $display("BENCH FAIL");
        $finish;
      end
      ->stepped;
    endfunction

    task step();
      @(stepped);
    endtask

    task cycles(int count);
      repeat (count) step();
    endtask

    // run helpers

    function bit tile_quiet(int tile);
      if (stim[tile].size() > 0 || stream[tile] != STREAM_OFF)
        return 0;
      if (model.tiles[tile].fill != 0 || model.tiles[tile].undelivered != 0)
        return 0;
      return 1;
    endfunction

    function bit all_quiet();
      for (int tile = 0; tile < TILES; tile++)
        if (!tile_quiet(tile))
          return 0;
      for (int core = 0; core < CORES; core++)
        if (beat0_pending[core])
          return 0;
      return !model.window_open;
    endfunction

    task start_streams(stream_e kind);
      for (int tile = 0; tile < TILES; tile++)
        stream[tile] = kind;
    endtask

    task stop_streams();
      start_streams(STREAM_OFF);
    endtask

    task clear_stim();
      for (int tile = 0; tile < TILES; tile++) begin
        stim[tile].delete();
        head_started[tile] = 0;
      end
    endtask

    task release_credits(int count);
      for (int core = 0; core < CORES; core++) begin
        credit_hold[core] = 0;
        for (int index = 0; index < count; index++)
          credit_due[core].push_back(edge_count);
      end
    endtask

    task drain(int limit);
      int start;
      start = edge_count;
      stop_streams();
      while (!all_quiet()) begin
        if (edge_count - start > limit) begin
          for (int tile = 0; tile < TILES; tile++)
            if (!tile_quiet(tile))
              fail($sformatf("drain timeout: tile %0d rows %0d fill %0d undelivered %0d ready %0d", tile,
                             stim[tile].size(), model.tiles[tile].fill, model.tiles[tile].undelivered,
                             ready_now[tile]));
          for (int core = 0; core < CORES; core++)
            for (int tile = 0; tile < TILES; tile++)
              if (expected[core][tile].size() > 0)
                fail($sformatf("drain timeout: core %0d tile %0d still expects %0d warps, first %s", core, tile,
                               expected[core][tile].size(), warp_text(expected[core][tile][0].bits)));
          return;
        end
        step();
      end
      cycles(12);
    endtask

    // hold some tiles and wait until their queues are empty
    task quiesce(logic [7:0] tiles, int limit);
      int start;
      bit busy;
      start = edge_count;
      for (int tile = 0; tile < TILES; tile++)
        if (tiles[tile])
          hold[tile] = 1;
      do begin
        step();
        busy = 0;
        for (int tile = 0; tile < TILES; tile++)
          if (tiles[tile] && (model.tiles[tile].undelivered != 0 || edge_count < accept_edge[tile] + 3))
            busy = 1;
        if (edge_count - start > limit) begin
          fail($sformatf("quiesce of tiles %02h timed out", tiles));
          busy = 0;
        end
      end while (busy);
    endtask

    task release_all();
      for (int tile = 0; tile < TILES; tile++)
        hold[tile] = 0;
    endtask

    task wait_window(int limit);
      int start;
      start = edge_count;
      while (model.window_open && edge_count - start < limit)
        step();
      if (model.window_open)
        fail("configuration window did not close");
    endtask

    task wait_stim(int tile, int limit);
      int start;
      start = edge_count;
      while (stim[tile].size() > 0 && edge_count - start < limit)
        step();
      if (stim[tile].size() > 0)
        fail($sformatf("tile %0d rows not taken within %0d edges", tile, limit));
    endtask

    // a configuration write that waits for its round trip
    task write_config(logic [3:0] node, logic [11:0] register, logic [31:0] data);
      bit held;
      held = hold[0];
      hold[0] = 0;
      push_row(0, make_config({node, register}, data), 0);
      wait_stim(0, 400);
      cycles(1);
      wait_window(200);
      hold[0] = held;
    endtask

    task start_run(int credits_each);
      for (int core = 0; core < CORES; core++)
        init_credits[core] = credits_each;
      reset_now(8);
      cycles(6);
    endtask

    // random rows on every tile with junk between them
    task start_traffic(int credits_each, int delay_max);
      start_run(credits_each);
      return_delay_min = 1;
      return_delay_max = delay_max;
      junk_idle = 1;
      start_streams(STREAM_RANDOM);
    endtask

    // Spend every credit that a core holds, so that a lost credit leaves a warp behind.
    task audit_credits();
      int owed[CORES];
      int taken_before[CORES];
      int tile;
      int start;
      bit waiting;

      for (int core = 0; core < CORES; core++)
        credit_hold[core] = 1;
      cycles(4);
      for (int core = 0; core < CORES; core++) begin
        owed[core] = credits_returned[core] - credits_used[core];
        taken_before[core] = warps_received[core];
        if (!model.link_enable[core])
          continue;
        for (int index = 0; index < owed[core]; index++) begin
          tile = -1;
          for (int offset = 0; offset < TILES && tile < 0; offset++)
            if (!model.tiles[(core + index + offset) % TILES].open && reaches((core + index + offset) % TILES, core))
              tile = (core + index + offset) % TILES;
          if (tile < 0) begin
            $display("credit audit: no tile reaches core %0d", core);
            owed[core] = 0;
            break;
          end
          push_row(tile, make_row(tag_for(tile, core), 1, 8'hFF), 0);
        end
      end
      start = edge_count;
      do begin
        step();
        waiting = 0;
        for (int core = 0; core < CORES; core++)
          if (model.link_enable[core] && warps_received[core] - taken_before[core] < owed[core])
            waiting = 1;
      end while (waiting && edge_count - start < 300);
      for (int core = 0; core < CORES; core++)
        if (model.link_enable[core] && warps_received[core] - taken_before[core] != owed[core])
          fail($sformatf("credit audit: core %0d took %0d warps for %0d credits", core,
                         warps_received[core] - taken_before[core], owed[core]));
      for (int core = 0; core < CORES; core++)
        credit_hold[core] = 0;
      drain(300);
    endtask

    task finish_run(int limit);
      int rows;
      int drops;
      drain(limit);
      audit_credits();
      cycles(10);
      rows = 0;
      drops = 0;
      for (int tile = 0; tile < TILES; tile++)
        rows += rows_accepted[tile];
      for (int core = 0; core < CORES; core++)
        drops += drops_retired[core];
      $display("checked %0d rows, warps: %0d full, %0d flushed by a row, %0d flushed when idle, %0d end-only, %0d dropped",
               rows, matched[0], matched[1], matched[2], matched[3], drops);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // runs

    task run_workload();
      bit ready_dropped;
      start_run(8);
      for (int tile = 0; tile < TILES; tile++) begin
        stream_core[tile] = tile;
        stream[tile] = STREAM_WORKLOAD;
      end
      cycles(120);
      window_start = edge_count;
      window_end = edge_count + 2000;
      ready_dropped = 0;
      $display("FIGURE workload_start_ns %0.3f", $realtime);
      while (edge_count < window_end) begin
        step();
        if (ready_now != 8'hFF)
          ready_dropped = 1;
      end
      $display("FIGURE workload_end_ns %0.3f", $realtime);
      stop_streams();
      cycles(30);
      $display("FIGURE quads_per_cycle %0.4f", real'(window_quads) / real'(window_end - window_start));
      if (ready_dropped)
        fail("depth_ready fell during the workload window");
      if (window_quads < 32 * (window_end - window_start))
        fail($sformatf("workload delivered %0d quads in %0d edges, below 32 a cycle", window_quads,
                       window_end - window_start));
      finish_run(400);
    endtask

    task wait_arrivals(int count, int limit);
      int start;
      start = edge_count;
      while (arrivals.size() < count && edge_count - start < limit)
        step();
      if (arrivals.size() < count)
        fail($sformatf("expected %0d warps, saw %0d", count, arrivals.size()));
    endtask

    task run_latency();
      int largest;
      int latency;
      int core;
      start_run(8);
      log_arrivals = 1;
      largest = 0;

      // isolated warps, one tile at a time and all together
      for (int tile = 0; tile < TILES; tile++) begin
        arrivals.delete();
        push_row(tile, make_row(tag_for(tile, tile), 1, 8'hFF), 0);
        push_tile_rows(tile, tag_for(tile, (tile + 3) % CORES), 2, 4, 6);
        wait_arrivals(2, 60);
        cycles(8);
        foreach (arrivals[index]) begin
          latency = arrivals[index].at_edge - arrivals[index].cause_edge;
          if (latency != 7)
            fail($sformatf("isolated warp of tile %0d: latency %0d edges, expected 7", tile, latency));
          if (latency > largest)
            largest = latency;
        end
      end
      arrivals.delete();
      for (int tile = 0; tile < TILES; tile++)
        push_row(tile, make_row(tag_for(tile, (tile + 5) % CORES), 1, 8'hFF), 0);
      wait_arrivals(8, 60);
      foreach (arrivals[index]) begin
        latency = arrivals[index].at_edge - arrivals[index].cause_edge;
        if (latency != 7)
          fail($sformatf("isolated warp of tile %0d with all tiles busy: latency %0d, expected 7",
                         arrivals[index].tile, latency));
      end
      cycles(10);

      // a row that flushes a partial warp for one core and completes its own for another
      for (int tile = 0; tile < TILES; tile++) begin
        arrivals.delete();
        core = (tile + 2) % CORES;
        push_row(tile, make_row(tag_for(tile, core), 1, pick_lanes(3)), 0);
        push_row(tile, make_row(tag_for(tile, (core + 1) % CORES), 1, 8'hFF), 0);
        wait_arrivals(2, 60);
        cycles(8);
        foreach (arrivals[index]) begin
          latency = arrivals[index].at_edge - arrivals[index].cause_edge;
          if (arrivals[index].order == 0 && latency != 7)
            fail($sformatf("flushed warp of tile %0d: latency %0d, expected 7", tile, latency));
          if (arrivals[index].order == 1 && latency != 9)
            fail($sformatf("flush-and-complete warp of tile %0d: latency %0d, expected 9", tile, latency));
          if (latency > largest)
            largest = latency;
        end
      end
      $display("FIGURE warp_latency_cycles %0d", largest);
      if (largest > 10)
        fail($sformatf("warp latency %0d over the bound of 10", largest));
      log_arrivals = 0;
      finish_run(300);
    endtask

    // Tags follow a 12-row pattern rather than alternating, because a queue entry is
    // rewritten every 6 warps and a tag-buffer entry every 8 rows, and an alternating
    // tag would write each of them with the value it already holds.
    function bit virus_tag_phase(int count);
      return count % 12 < 6 ? count[0] : !count[0];
    endfunction

    // Each half of a row inverts the even bits of its quads on one row and the odd bits on
    // the next, lanes 0 to 3 one row ahead of lanes 4 to 7. Every quad changes on every row,
    // and a beat-bus wire, which carries lanes l + 4 and l of consecutive rows in turn,
    // changes on three beats of four instead of every second beat.
    function logic [19:0] virus_flip(int count);
      int next;
      next = count + 1;
      return (count[1] ? 20'h55555 : 20'h00000) | (next[1] ? 20'hAAAAA : 20'h00000);
    endfunction

    // A cycle without a virus row carries the inverse of the link's last cycle. Rows come
    // every second cycle, the rate at which a tile issues full warps, so depth_ready stays
    // high and the input register loads this row between two rows, which switches it and
    // the scatter on every edge.
    function row_t virus_inverse_row(int tile);
      row_t row;
      row.config_row = 0;
      row.end_mark = 0;
      row.tag = ~depth_tag[8*tile +: 8];
      row.coverage = '1;
      row.primitive_id = ~depth_primitive[160*tile +: 160];
      row.position = ~depth_position[64*tile +: 64];
      return row;
    endfunction

    function void virus_row_check(int tile, row_t row);
      bit full;
      bit alternate;
      logic [19:0] mask;
      logic [19:0] expected;
      row_t last;
      full = row.coverage == '1 && row.end_mark && !row.config_row;
      last = virus_last[tile];
      if (stream[tile] == STREAM_VIRUS) begin
        if (!full)
          fail($sformatf("virus row of tile %0d is not a fully covered end row", tile));
        if (model.tiles[tile].core_of(row.tag) != stream_core[tile])
          fail($sformatf("virus row of tile %0d: tag %02h leaves core %0d", tile, row.tag, stream_core[tile]));
        mask = row.primitive_id[19:0] ^ last.primitive_id[19:0];
        alternate = mask == 20'h55555 || mask == 20'hAAAAA;
        for (int lane = 0; lane < LANES; lane++) begin
          expected = lane < 4 ? mask : ~mask;
          if ((row.primitive_id[20*lane +: 20] ^ last.primitive_id[20*lane +: 20]) != expected ||
              (row.position[8*lane +: 8] ^ last.position[8*lane +: 8]) != expected[7:0])
            alternate = 0;
        end
        if (virus_rows[tile] >= 1 && !alternate)
          fail($sformatf("virus row of tile %0d does not invert alternate bits against the row before", tile));
        if (virus_rows[tile] >= 2 && (row.primitive_id != ~virus_before[tile].primitive_id ||
                                      row.position != ~virus_before[tile].position))
          fail($sformatf("virus row of tile %0d is not the complement of the row two before", tile));
      end
      virus_before[tile] = last;
      virus_last[tile] = row;
      virus_rows[tile] = full ? virus_rows[tile] + 1 : 0;
    endfunction

    task virus_cycles(int count);
      repeat (count) begin
        step();
        for (int tile = 0; tile < TILES; tile++) begin
          if (accepted[tile] && live)
            virus_row_check(tile, row_next[tile]);
          if (!ready_now[tile])
            virus_not_ready[tile]++;
        end
      end
    endtask

    task run_virus();
      int received;
      int idle[TILES];
      int not_ready[TILES];
      start_run(8);

      // masks of even weight keep a tag and its complement on one core
      write_config(NODE_ALL, REG_HASH_MASK0, 32'hFF);
      write_config(NODE_ALL, REG_HASH_MASK1, 32'h3C);
      write_config(NODE_ALL, REG_HASH_MASK2, 32'h66);

      // a half-full row per tile, so that every later row spans two warps
      for (int tile = 0; tile < TILES; tile++) begin
        stream_core[tile] = tile;
        virus_tag[tile] = tag_for(tile, tile);
        virus_rows[tile] = 0;
        push_row(tile, make_row(virus_tag[tile], 1, 8'h0F), 0);
      end
      for (int tile = 0; tile < TILES; tile++)
        wait_stim(tile, 100);
      start_streams(STREAM_VIRUS);
      virus_cycles(60);

      window_start = edge_count;
      window_end = edge_count + 1000;
      received = 0;
      for (int core = 0; core < CORES; core++)
        received -= warps_received[core];
      for (int tile = 0; tile < TILES; tile++) begin
        idle[tile] = -virus_idle[tile];
        not_ready[tile] = -virus_not_ready[tile];
      end
      $display("FIGURE virus_start_ns %0.3f", $realtime);
      virus_cycles(window_end - edge_count);
      $display("FIGURE virus_end_ns %0.3f", $realtime);
      for (int core = 0; core < CORES; core++)
        received += warps_received[core];
      for (int tile = 0; tile < TILES; tile++) begin
        idle[tile] += virus_idle[tile];
        not_ready[tile] += virus_not_ready[tile];
      end
      $display("virus: %0d warps in %0d edges, %0d inverse idle cycles on tile 0", received,
               window_end - window_start, idle[0]);
      if (received < 8 * 450)
        fail("virus run fell below one warp every two cycles per tile");
      for (int tile = 0; tile < TILES; tile++) begin
        if (idle[tile] < 450)
          fail($sformatf("virus run gave tile %0d only %0d inverse idle cycles", tile, idle[tile]));
        if (not_ready[tile] > 0)
          fail($sformatf("tile %0d held depth_ready low for %0d edges of the virus window", tile, not_ready[tile]));
      end
      stop_streams();
      finish_run(400);
    endtask

    task run_random();
      start_run(0);
      junk_idle = 1;
      for (int core = 0; core < CORES; core++)
        init_credits[core] = between(2, 12);
      // reset again with the drawn credits
      reset_now(4);
      cycles(6);
      return_delay_min = 1;
      return_delay_max = 14;
      return_chance = 80;
      config_in_stream = 1;
      start_streams(STREAM_RANDOM);

      for (int phase = 0; phase < 3; phase++) begin
        for (int burst = 0; burst < 4; burst++) begin
          cycles(between(120, 220));
          credit_hold[between(0, CORES - 1)] = 1;
          if (chance(50))
            stream[between(0, TILES - 1)] = STREAM_OFF;
          cycles(between(20, 70));
          for (int core = 0; core < CORES; core++)
            credit_hold[core] = 0;
          start_streams(STREAM_RANDOM);
        end
        // a write for every tile at a quiet time
        if (phase < 2) begin
          stop_streams();
          quiesce(8'hFF, 600);
          case (between(0, 3))
            0: write_config(NODE_ALL, REG_CORE_MAP, 32'(rnd()));
            1: write_config(NODE_ALL, REG_HASH_MASK1, 32'(rnd()));
            2: write_config(NODE_ALL, REG_MERGE_ENABLE, 32'(rnd()));
            default: write_config(4'(between(1, 7)), REG_FLUSH_IDLE, 32'(between(1, 30)));
          endcase
          release_all();
          start_streams(STREAM_RANDOM);
        end
      end
      config_in_stream = 0;
      finish_run(1500);
    endtask

    task run_starved();
      bit starved_tiles_blocked;
      start_traffic(4, 6);
      cycles(100);
      credit_hold[1] = 1;
      credit_hold[4] = 1;
      credit_hold[6] = 1;
      for (int tile = 0; tile < TILES; tile++)
        ready_low_longest[tile] = 0;
      cycles(500);
      starved_tiles_blocked = 0;
      for (int tile = 0; tile < TILES; tile++)
        if (ready_low_longest[tile] >= 50)
          starved_tiles_blocked = 1;
      if (!starved_tiles_blocked)
        fail("no tile held depth_ready low for 50 edges while credits were withheld");
      credit_hold[1] = 0;
      credit_hold[4] = 0;
      cycles(150);
      credit_hold[6] = 0;
      cycles(200);
      finish_run(1500);
    endtask

    task run_config();
      logic [7:0] tag;
      int close_edge;
      int flush_edge;
      start_run(8);
      log_arrivals = 1;
      for (int tile = 1; tile < TILES; tile++)
        stream[tile] = STREAM_RANDOM;

      // hash change on tile 0 inside a screen tile and right before a first row
      tag = 8'h5B;
      push_row(0, make_row(tag, 0, pick_lanes(3)), 0);
      push_row(0, make_config(16'h0000, 32'h0000_0080), 0);
      push_row(0, make_row(tag, 0, pick_lanes(4)), 0);
      push_row(0, make_row(tag, 1, pick_lanes(5)), 0);
      wait_stim(0, 200);
      push_row(0, make_config(16'h0003, 32'h0005_3977), 0);
      push_row(0, make_row(8'h81, 1, pick_lanes(6)), 0);
      wait_stim(0, 200);
      cycles(1);
      wait_window(100);
      cycles(30);

      // two configuration rows back to back, then a first row
      push_row(0, make_config(16'h0001, 32'h0000_0011), 0);
      push_row(0, make_config(16'h0002, 32'h0000_0046), 0);
      push_row(0, make_row(8'h3C, 1, pick_lanes(8)), 0);
      push_tile_rows(0, 8'hC3, 3, 5, 0);
      wait_stim(0, 300);
      cycles(1);
      wait_window(100);
      cycles(20);

      // merging off and on again on tile 0
      write_config(4'd0, REG_MERGE_ENABLE, 32'h0);
      tag = tag_for(0, 2);
      push_row(0, make_row(tag, 1, pick_lanes(3)), 0);
      push_row(0, make_row(tag_for(0, 2), 1, pick_lanes(2)), 0);
      push_row(0, make_row(tag_for(0, 2), 1, pick_lanes(7)), 0);
      wait_stim(0, 100);
      write_config(4'd0, REG_MERGE_ENABLE, 32'hFFFF_FFFE);
      write_config(4'd0, REG_MERGE_ENABLE, 32'h1);
      push_row(0, make_row(tag_for(0, 4), 1, pick_lanes(3)), 0);
      push_row(0, make_row(tag_for(0, 4), 1, pick_lanes(2)), 0);
      push_row(0, make_row(tag_for(0, 4), 1, pick_lanes(7)), 0);
      wait_stim(0, 100);
      cycles(30);

      // flush_idle on tile 0
      write_config(4'd0, REG_FLUSH_IDLE, 32'd4);
      push_row(0, make_row(tag_for(0, 6), 1, pick_lanes(3)), 0);
      push_row(0, make_row(tag_for(0, 6), 1, pick_lanes(2)), 9);
      wait_stim(0, 100);
      cycles(30);
      write_config(4'd0, REG_FLUSH_IDLE, 32'd30);
      push_row(0, make_row(tag_for(0, 6), 1, pick_lanes(3)), 0);
      push_row(0, make_row(tag_for(0, 6), 1, pick_lanes(2)), 12);
      wait_stim(0, 100);
      cycles(60);
      write_config(4'd0, REG_FLUSH_IDLE, 32'd0);
      write_config(4'd0, REG_FLUSH_IDLE, 32'h0000_0110);

      // writes that change nothing: another node, a missing register, the same link mask
      write_config(4'd9, REG_HASH_MASK0, 32'h0000_00FF);
      write_config(4'd0, 12'h7FF, 32'hFFFF_FFFF);
      write_config(NODE_SPINE, REG_LINK_ENABLE, 32'h0000_00FF);
      write_config(NODE_SPINE, REG_HASH_MASK0, 32'h0000_00FF);

      // a write to tile 3 alone while tile 3 is held
      stream[3] = STREAM_OFF;
      quiesce(8'h08, 400);
      write_config(4'd3, REG_HASH_MASK1, 32'h0000_0021);
      write_config(4'd3, REG_CORE_MAP, 32'h0087_31D5);
      release_all();
      stream[3] = STREAM_RANDOM;
      cycles(150);

      // broadcast writes with every tile held
      stop_streams();
      quiesce(8'hFF, 600);
      write_config(NODE_ALL, REG_CORE_MAP, 32'h00D6_7443);
      write_config(NODE_ALL, REG_HASH_MASK2, 32'h0000_0090);
      write_config(NODE_ALL, REG_FLUSH_IDLE, 32'd10);
      release_all();
      for (int tile = 1; tile < TILES; tile++)
        stream[tile] = STREAM_RANDOM;
      cycles(200);

      // partial warp held over a round trip
      drain(600);
      arrivals.delete();
      push_row(0, make_row(tag_for(0, 5), 1, pick_lanes(3)), 0);
      push_row(0, make_config(16'h0000, {24'h0, model.tiles[0].hash_mask[0]}), 0);
      wait_stim(0, 50);
      cycles(1);
      wait_window(100);
      close_edge = config_close_edge;
      wait_arrivals(1, 100);
      if (arrivals.size() > 0) begin
        flush_edge = arrivals[0].at_edge;
        if (flush_edge < close_edge + 10 + 6 || flush_edge > close_edge + 10 + 7)
          fail($sformatf("partial warp held over a round trip sampled at edge %0d, expected %0d or %0d", flush_edge,
                         close_edge + 16, close_edge + 17));
      end
      log_arrivals = 0;
      drain(800);
      audit_credits();
      waiting_row_trials();
      finish_run(800);
    endtask

    // The bench item takes at most twelve runs, so run_config ends with these trials.
    task run_config_wait();
      waiting_row_trials();
      finish_run(800);
    endtask

    // The core_map write is taken as A's partial warp gets the first free
    // queue entry, and the hash_mask0 write after that warp has left.
    task waiting_row_trials();
      waiting_row_trial(REG_CORE_MAP, 32'h00FA_C6C8, 38);
      waiting_row_trial(REG_HASH_MASK0, 32'h0000_0011, 20);
    endtask

    function bit aside_matches(pxd_tile_model outcome);
      int next[CORES];
      int core;
      for (core = 0; core < CORES; core++)
        next[core] = 0;
      foreach (outcome.issued[index]) begin
        core = outcome.issued[index].core;
        if (next[core] >= aside_warps[core].size() || aside_warps[core][next[core]] != outcome.issued[index].bits)
          return 0;
        next[core]++;
      end
      for (core = 0; core < CORES; core++)
        if (next[core] != aside_warps[core].size())
          return 0;
      return 1;
    endfunction

    // Tile 3 holds six warps for core 3, which has no credit. A ends with two
    // quads held, and T, a first row for another core, waits behind them while
    // a broadcast write moves T onto core 3. The split from A and the core of
    // T must both follow the value before the write, or both the value after.
    // The tile's warps are judged here against both outcomes, not by the
    // scoreboard.
    task waiting_row_trial(logic [11:0] register, logic [31:0] data, int first_credit);
      row_t rows[$];
      pxd_tile_model old_outcome;
      pxd_tile_model new_outcome;
      int t_accepted;
      int start;
      int expected_warps;
      int seen;

      stop_streams();
      clear_stim();
      for (int core = 0; core < CORES; core++)
        init_credits[core] = 8;
      init_credits[3] = 0;
      reset_now(8);
      cycles(6);
      credit_hold[3] = 1;
      write_config(4'd3, REG_FLUSH_IDLE, 32'd255);

      // six full warps for core 3, then A with two quads and T with eight
      for (int index = 0; index < 6; index++)
        rows.push_back(make_row(8'h03, index == 5, 8'hFF));
      rows.push_back(make_row(8'h0B, 1, pick_lanes(2)));
      rows.push_back(make_row(8'h12, 1, 8'hFF));

      old_outcome = new(3);
      new_outcome = new(3);
      old_outcome.write(REG_FLUSH_IDLE, 32'd255);
      new_outcome.write(REG_FLUSH_IDLE, 32'd255);
      new_outcome.write(register, data);
      foreach (rows[index]) begin
        old_outcome.accept_row(rows[index], 0);
        new_outcome.accept_row(rows[index], 0);
      end
      if (old_outcome.fill != 0)
        old_outcome.flush_idle_partial(0);
      if (new_outcome.fill != 0)
        new_outcome.flush_idle_partial(0);
      expected_warps = old_outcome.issued.size();
      if (new_outcome.issued.size() > expected_warps)
        expected_warps = new_outcome.issued.size();

      for (int core = 0; core < CORES; core++)
        aside_warps[core].delete();
      set_aside[3] = 1;
      foreach (rows[index])
        push_row(3, rows[index], 0);
      wait_stim(3, 100);
      t_accepted = accept_edge[3];

      // one queue entry frees for A's partial warp, the next about 100 edges later for T
      credit_forced[3].push_back(t_accepted + first_credit);
      credit_forced[3].push_back(t_accepted + 138);
      while (edge_count < t_accepted + 37)
        step();
      push_row(0, make_config({NODE_ALL, register}, data), 0);
      while (edge_count < t_accepted + 160)
        step();
      credit_hold[3] = 0;

      start = edge_count;
      do begin
        step();
        seen = 0;
        for (int core = 0; core < CORES; core++)
          seen += aside_warps[core].size();
      end while (seen < expected_warps && edge_count - start < 600);
      cycles(20);
      set_aside[3] = 0;

      if (aside_matches(old_outcome))
        $display("waiting first row, register %03h: T took the value before the write", register);
      else if (aside_matches(new_outcome))
        $display("waiting first row, register %03h: T took the value after the write", register);
      else begin
        fail($sformatf("waiting first row, register %03h: tile 3 warps match neither the old nor the new value",
                       register));
        for (int core = 0; core < CORES; core++)
          foreach (aside_warps[core][index])
            $display("  seen on core %0d    %s", core, warp_text(aside_warps[core][index]));
        foreach (old_outcome.issued[index])
          $display("  before, core %0d     %s", old_outcome.issued[index].core,
                   warp_text(old_outcome.issued[index].bits));
        foreach (new_outcome.issued[index])
          $display("  after, core %0d      %s", new_outcome.issued[index].core,
                   warp_text(new_outcome.issued[index].bits));
      end
    endtask

    task push_held_rows(int rows);
      for (int tile = 0; tile < TILES; tile++)
        for (int index = 0; index < rows; index++)
          push_row(tile, make_row(tag_for(tile, tile), 1, 8'hFF), 0);
    endtask

    task reset_now(int low_edges);
      rst_request = 0;
      cycles(low_edges);
      rst_request = 1;
    endtask

    function void expect_one_warp(int got[CORES], string after);
      for (int core = 0; core < CORES; core++)
        if (warps_received[core] - got[core] != 1)
          fail($sformatf("core %0d took %0d warps %s, expected 1", core, warps_received[core] - got[core], after));
    endfunction

    task run_reset();
      int start;
      int got[CORES];
      start_traffic(6, 8);

      // minimum reset in traffic, with a broadcast write on the ring
      cycles(300);
      force_config = 1;
      stream[0] = STREAM_OFF;
      stim[0].delete();
      head_started[0] = 0;
      push_row(0, make_config({NODE_ALL, REG_HASH_MASK0}, 32'h0000_0003), 0);
      cycles(6);
      force_config = 0;
      stop_streams();
      rst_request = 0;
      clear_stim();
      cycles(4);

      // rows offered from the release: each tile takes its first one at edge 6,
      // and a core has only the credit returned at edge 5
      for (int core = 0; core < CORES; core++)
        init_credits[core] = 0;
      push_held_rows(3);
      for (int core = 0; core < CORES; core++)
        credit_hold[core] = 1;
      rst_request = 1;
      start = edge_count + 1;
      for (int core = 0; core < CORES; core++) begin
        credit_forced[core].push_back(start + 2);
        credit_forced[core].push_back(start + 4);
      end
      for (int offset = 0; offset < 6; offset++) begin
        step();
        for (int tile = 0; tile < TILES; tile++)
          if (accepted[tile] && edge_count >= fall_edge + 6 && edge_count != start + 5)
            fail($sformatf("tile %0d took a row at edge %0d after reset, expected edge 6", tile, edge_count - start + 1));
      end
      for (int tile = 0; tile < TILES; tile++)
        if (accept_edge[tile] != start + 5)
          fail($sformatf("tile %0d did not take its first row at edge 6 after reset", tile));
      for (int core = 0; core < CORES; core++)
        got[core] = warps_received[core];
      cycles(60);
      expect_one_warp(got, "on the credit returned at edge 5");
      release_credits(6);
      drain(200);
      for (int core = 0; core < CORES; core++)
        got[core] = warps_received[core];

      // credits returned while in reset are ignored
      rst_request = 0;
      for (int core = 0; core < CORES; core++)
        for (int offset = 1; offset <= 8; offset++)
          credit_forced[core].push_back(edge_count + offset);
      cycles(8);
      for (int core = 0; core < CORES; core++) begin
        init_credits[core] = 0;
        credit_hold[core] = 1;
        credit_forced[core].push_back(edge_count + 5);
      end
      rst_request = 1;
      push_held_rows(2);
      for (int tile = 0; tile < TILES; tile++)
        head_started[tile] = 0;
      cycles(70);
      expect_one_warp(got, "after a reset with credits returned in reset");
      release_credits(5);
      drain(200);

      // resets at each phase of a warp on the links
      for (int core = 0; core < CORES; core++)
        init_credits[core] = 8;
      for (int phase = 0; phase < 4; phase++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          stream_core[tile] = (tile + phase) % CORES;
          stream[tile] = STREAM_FULL_ROWS;
        end
        cycles(40);
        while (!(warp_valid[0] && !warp_last[0]))
          step();
        cycles(phase);
        reset_now(phase == 3 ? 20 : 4);
        stop_streams();
        clear_stim();
        cycles(12);
      end

      // random traffic, then a reset from the state it leaves
      start_streams(STREAM_RANDOM);
      cycles(200);
      stop_streams();
      reset_now(5);
      clear_stim();
      cycles(10);
      start_streams(STREAM_RANDOM);
      cycles(200);
      drain(1000);
      audit_credits();
      offer_across_reset();
      finish_run(1000);
    endtask

    // also the last step of run_reset
    task run_reset_offer();
      offer_across_reset();
      finish_run(400);
    endtask

    function void offered_in_reset();
      if (edge_count == fall_edge && ready_now != 8'hFF)
        fail($sformatf("depth_ready %02h at edge 1 after rst_n fell, expected ff", ready_now));
      if (valid_next != 8'hFF)
        fail($sformatf("rows offered on links %02h only at edge %0d after rst_n fell", valid_next,
                       edge_count - fall_edge + 1));
      for (int tile = 0; tile < TILES; tile++)
        if (accepted[tile] && edge_count >= fall_edge + 4)
          fail($sformatf("tile %0d took a row at edge %0d after rst_n fell, in reset", tile,
                         edge_count - fall_edge + 1));
    endfunction

    // Four-quad rows on every link in every cycle across resets of 4, 6 and 12
    // edges. Rows taken at edges 1 to 4 are discarded with the reset.
    task offer_across_reset();
      int lengths[3] = '{4, 6, 12};
      start_run(8);
      return_delay_min = 1;
      return_delay_max = 1;
      for (int tile = 0; tile < TILES; tile++)
        stream_core[tile] = tile;
      start_streams(STREAM_WORKLOAD);
      foreach (lengths[trial]) begin
        cycles(40 + 3 * trial);
        rst_request = 0;
        repeat (lengths[trial]) begin
          step();
          offered_in_reset();
        end
        rst_request = 1;
        repeat (5) begin
          step();
          offered_in_reset();
        end
        step();
        if (accepted != 8'hFF)
          fail($sformatf("rows taken on links %02h only at edge 6 after rst_n rose", accepted));
      end
      stop_streams();
    endtask

    task run_flush();
      int values[3] = '{1, 16, 40};
      int value;
      int close_edge;
      int tile;
      start_run(8);
      log_arrivals = 1;

      // every tile at once, each to its own core
      foreach (values[index]) begin
        value = values[index];
        write_config(NODE_ALL, REG_FLUSH_IDLE, 32'(value));

        // one idle cycle short
        arrivals.delete();
        for (int tile = 0; tile < TILES; tile++) begin
          push_row(tile, make_row(tag_for(tile, tile), 0, pick_lanes(3)), 0);
          push_row(tile, make_row(8'h00, 1, pick_lanes(2)), value - 1);
        end
        for (int tile = 0; tile < TILES; tile++)
          wait_stim(tile, 200);
        wait_arrivals(TILES, 100);
        foreach (arrivals[index]) begin
          tile = arrivals[index].tile;
          if (arrivals[index].quads != 5)
            fail($sformatf("flush_idle %0d: %0d idle cycles flushed the partial warp of tile %0d", value, value - 1,
                           tile));
          else if (arrivals[index].at_edge != accept_edge[tile] + value + 8)
            fail($sformatf("flush_idle %0d: partial warp of tile %0d sampled at edge %0d, expected %0d", value, tile,
                           arrivals[index].at_edge, accept_edge[tile] + value + 8));
        end
        cycles(10);

        // exactly flush_idle idle cycles
        arrivals.delete();
        for (int tile = 0; tile < TILES; tile++) begin
          push_row(tile, make_row(tag_for(tile, tile), 1, pick_lanes(3)), 0);
          push_row(tile, make_row(tag_for(tile, tile), 1, pick_lanes(2)), value);
        end
        for (int tile = 0; tile < TILES; tile++)
          wait_stim(tile, 200);
        wait_arrivals(2 * TILES, 100);
        for (int tile = 0; tile < TILES; tile++)
          foreach (arrivals[index])
            if (arrivals[index].tile == tile) begin
              if (arrivals[index].quads != 3)
                fail($sformatf("flush_idle %0d: tile %0d kept its partial warp after %0d idle cycles", value, tile,
                               value));
              else if (arrivals[index].at_edge != accept_edge[tile] + 7)
                fail($sformatf("flush_idle %0d: partial warp of tile %0d sampled at edge %0d, expected %0d", value,
                               tile, arrivals[index].at_edge, accept_edge[tile] + 7));
              break;
            end
        cycles(10);
      end

      // depth_ready low over a round trip
      foreach (values[index]) begin
        if (values[index] == 1)
          continue;
        value = values[index];
        write_config(4'd0, REG_FLUSH_IDLE, 32'(value));
        arrivals.delete();
        push_row(0, make_row(tag_for(0, 3), 1, pick_lanes(2)), 0);
        push_row(0, make_config({NODE_SPINE, REG_LINK_ENABLE}, 32'hFF), 0);
        wait_stim(0, 50);
        cycles(1);
        wait_window(100);
        close_edge = config_close_edge;
        wait_arrivals(1, 120);
        if (arrivals.size() > 0 && (arrivals[0].at_edge < close_edge + value + 6 || arrivals[0].at_edge > close_edge + value + 7))
          fail($sformatf("flush_idle %0d over a round trip: partial sampled at edge %0d, expected %0d or %0d", value,
                         arrivals[0].at_edge, close_edge + value + 6, close_edge + value + 7));
        cycles(10);
      end

      log_arrivals = 0;
      write_config(NODE_ALL, REG_FLUSH_IDLE, 32'd16);
      finish_run(300);
    endtask

    task run_tagbuffer();
      int peak[TILES];
      int in_flight;
      int largest;
      start_run(0);
      for (int tile = 0; tile < TILES; tile++) begin
        stream_core[tile] = tile;
        stream[tile] = STREAM_TINY;
        peak[tile] = 0;
      end
      repeat (260) begin
        step();
        for (int tile = 0; tile < TILES; tile++) begin
          in_flight = first_rows[tile] - end_marks_seen[tile];
          if (in_flight > peak[tile])
            peak[tile] = in_flight;
          if (in_flight > TAG_BUFFER_ENTRIES + 2)
            fail($sformatf("tile %0d took %0d screen tiles with its tag buffer full", tile, in_flight));
        end
      end
      for (int tile = 0; tile < TILES; tile++)
        if (ready_now[tile])
          fail($sformatf("tile %0d still ready with no credit on its core", tile));

      // keep the tag buffers nearly full on a trickle of credits, with screen
      // tiles of several warps among the small ones
      tiny_with_long = 1;
      return_chance = 12;
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < 3; index++)
          credit_due[core].push_back(edge_count);
      repeat (500) begin
        step();
        for (int tile = 0; tile < TILES; tile++) begin
          in_flight = first_rows[tile] - end_marks_seen[tile];
          if (in_flight > TAG_BUFFER_ENTRIES + 2)
            fail($sformatf("tile %0d took %0d screen tiles with its tag buffer full", tile, in_flight));
        end
      end
      stop_streams();
      tiny_with_long = 0;
      return_chance = 100;
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < 10; index++)
          credit_due[core].push_back(edge_count);
      cycles(100);
      largest = 0;
      for (int tile = 0; tile < TILES; tile++)
        if (peak[tile] > largest)
          largest = peak[tile];
      $display("FIGURE screen_tiles_in_flight %0d", largest);
      drain(400);

      for (int level = 1; level <= 12; level++)
        reuse_trial(level);
      finish_run(400);
    endtask

    // Screen tiles on one core that fill exactly five warps and leave one
    // ended screen tile (two from 12 on) in the assembly register.
    function void push_five_warps(int tile, int core, int count);
      int tail;
      int whole;
      int pairs;
      logic [7:0] tag;

      tail = count >= 12 ? 2 : 1;
      whole = count - tail;
      if (whole == 0) begin
        tag = tag_for(tile, core);
        for (int index = 0; index < 5; index++)
          push_row(tile, make_row(tag, 0, 8'hFF), 0);
        push_row(tile, make_row(tag, 1, pick_lanes(1)), 0);
        return;
      end

      pairs = whole > 5 ? whole - 5 : 0;
      for (int index = 0; index < pairs; index++) begin
        push_row(tile, make_row(tag_for(tile, core), 1, pick_lanes(1)), 0);
        push_row(tile, make_row(tag_for(tile, core), 1, pick_lanes(7)), 0);
      end
      if (whole < 5) begin
        push_tile_rows(tile, tag_for(tile, core), 6 - whole, 8, 0);
        for (int index = 1; index < whole; index++)
          push_tile_rows(tile, tag_for(tile, core), 1, 8, 0);
      end else
        for (int index = 0; index < 5 - pairs; index++)
          push_tile_rows(tile, tag_for(tile, core), 1, 8, 0);

      for (int index = 0; index < tail; index++)
        push_row(tile, make_row(tag_for(tile, core), 1, pick_lanes(1)), 0);
    endfunction

    task wait_received(int base[CORES], int count, int limit);
      int start;
      bit waiting;
      start = edge_count;
      do begin
        step();
        waiting = 0;
        for (int core = 0; core < CORES; core++)
          if (warps_received[core] - base[core] < count)
            waiting = 1;
      end while (waiting && edge_count - start < limit);
      if (waiting)
        fail($sformatf("tag buffer reuse: fewer than %0d warps on some core after %0d edges", count, limit));
    endtask

    task wait_rows_left(int count, int limit);
      int start;
      bit waiting;
      start = edge_count;
      do begin
        step();
        waiting = 0;
        for (int tile = 0; tile < TILES; tile++)
          if (stim[tile].size() > count)
            waiting = 1;
      end while (waiting && edge_count - start < limit);
      if (waiting)
        fail($sformatf("tag buffer reuse: rows still waiting after %0d edges", limit));
    endtask

    // P takes the entry above `level` older screen tiles and its last warp is
    // held at the queue head behind a full queue, so that X is allocated at the
    // edge that warp leaves. An entry freed early goes to X and then to T, and
    // the warp of X and T then carries T's tag as A.
    task reuse_trial(int level);
      int base[CORES];
      int old_warps;
      logic [7:0] p_tag[TILES];
      logic [7:0] x_tag[TILES];
      logic [7:0] t_tag[TILES];

      start_run(0);
      for (int core = 0; core < CORES; core++) begin
        credit_hold[core] = 1;
        base[core] = warps_received[core];
      end

      // older screen tiles, then P with its first warp
      for (int tile = 0; tile < TILES; tile++) begin
        p_tag[tile] = tag_for(tile, tile);
        push_five_warps(tile, tile, level);
        if (level >= 12) begin
          push_row(tile, make_row(p_tag[tile], 0, pick_lanes(4)), 0);
          push_row(tile, make_row(p_tag[tile], 0, pick_lanes(4)), 0);
        end else
          push_row(tile, make_row(p_tag[tile], 0, pick_lanes(7)), 0);
      end
      wait_rows_left(0, 100);
      cycles(4);

      // the older warps leave, P ends with quads held, then its first warp leaves
      old_warps = level >= 12 ? 6 : 5;
      for (int core = 0; core < CORES; core++)
        for (int index = 0; index < old_warps; index++)
          credit_forced[core].push_back(edge_count + 1 + index);
      wait_received(base, old_warps, 100);
      for (int tile = 0; tile < TILES; tile++)
        push_row(tile, make_row(p_tag[tile], 1, pick_lanes(3)), 0);
      cycles(3);
      for (int core = 0; core < CORES; core++)
        credit_forced[core].push_back(edge_count + 1);
      wait_received(base, old_warps + 1, 40);

      // newer screen tiles on the next core, then X and T on the tile's own
      for (int tile = 0; tile < TILES; tile++) begin
        x_tag[tile] = tag_for(tile, tile);
        do
          t_tag[tile] = tag_for(tile, tile);
        while (t_tag[tile] == x_tag[tile]);
        push_five_warps(tile, (tile + 1) % CORES, level);
        push_row(tile, make_row(x_tag[tile], 0, pick_lanes(1)), 0);
        push_row(tile, make_row(x_tag[tile], 1, pick_lanes(1)), 0);
        push_row(tile, make_row(t_tag[tile], 1, pick_lanes(1)), 0);
      end
      wait_rows_left(2, 100);
      cycles(4);
      for (int tile = 0; tile < TILES; tile++)
        if (ready_now[tile] || stim[tile].size() != 1)
          fail($sformatf("tag buffer reuse at level %0d: tile %0d took T before P's last warp left", level, tile));

      // P's last warp leaves as X is allocated
      for (int core = 0; core < CORES; core++)
        credit_forced[core].push_back(edge_count + 1);
      wait_rows_left(0, 60);
      cycles(6);
      release_credits(8);
      drain(300);
    endtask

    task run_cases();
      int start;
      int order[$];
      int expect_order[$];
      int last_tile;
      int descents;
      start_run(8);
      last_tile = 0;
      log_arrivals = 1;

      load_rows("tests/cases/merge_rows.hex", 1);
      wait_stim(1, 100);
      cycles(40);

      // 32 rows of 4 quads from carry 0 on every tile at once
      for (int tile = 0; tile < TILES; tile++)
        push_tile_rows(tile, tag_for(tile, tile), 32, 4, 0);
      start = edge_count;
      wait_stim(0, 100);
      for (int tile = 0; tile < TILES; tile++)
        if (accept_edge[tile] > start + 32)
          fail($sformatf("tile %0d took 32 rows of 4 quads in %0d edges", tile, accept_edge[tile] - start + 1));
      cycles(40);

      // back-to-back rows behind a flush-and-complete row, one tile at a time
      for (int tile = 0; tile < TILES; tile++) begin
        push_row(tile, make_row(tag_for(tile, (tile + 1) % CORES), 1, pick_lanes(3)), 0);
        push_row(tile, make_row(tag_for(tile, (tile + 2) % CORES), 0, 8'hFF), 0);
        for (int index = 0; index < 6; index++)
          push_row(tile, make_row(8'h00, index == 5, pick_lanes(4)), 0);
        start = edge_count;
        wait_stim(tile, 40);
        if (accept_edge[tile] > start + 9)
          fail($sformatf("tile %0d needed %0d edges for 8 rows around a flush-and-complete row", tile,
                         accept_edge[tile] - start));
        cycles(12);
      end
      cycles(20);

      load_rows("tests/cases/merge_rows.hex", 4);
      wait_stim(4, 100);
      cycles(60);

      // Round robin on every core. Four tiles ask for the core at one edge, three
      // times, and the order is known from the second round on.
      for (int core = 0; core < CORES; core++)
        for (int round = 0; round < 3; round++) begin
          arrivals.delete();
          order.delete();
          for (int offset = 0; offset < TILES; offset++)
            if (round == 0 ? (offset < 4) : round == 1 ? (offset == 1 || offset == 2 || offset == 5 || offset == 6) :
                (offset == 0 || offset == 3 || offset == 4 || offset == 7))
              push_row((core + offset) % TILES, make_row(tag_for((core + offset) % TILES, core), 1, 8'hFF), 0);
          wait_arrivals(4, 60);
          cycles(4);
          for (int index = 0; index < arrivals.size(); index++) begin
            order.push_back(arrivals[index].tile);
            if (index > 0 && arrivals[index].at_edge != arrivals[index - 1].at_edge + 2)
              fail($sformatf("round robin: core %0d sampled beats 0 at edges %0d and %0d", core,
                             arrivals[index - 1].at_edge, arrivals[index].at_edge));
          end
          if (order.size() == 4) begin
            expect_order.delete();
            for (int offset = 1; offset <= TILES; offset++)
              for (int index = 0; index < 4; index++)
                if (order[index] == (last_tile + offset) % TILES)
                  expect_order.push_back(order[index]);
            if (round == 0) begin
              descents = 0;
              for (int index = 1; index < 4; index++)
                if (order[index] < order[index - 1])
                  descents++;
              if (descents > 1 || (descents == 1 && order[3] > order[0]))
                fail($sformatf("round robin: core %0d order %0d %0d %0d %0d is not a rotation", core, order[0],
                               order[1], order[2], order[3]));
            end else if (order != expect_order)
              fail($sformatf("round robin on core %0d after tile %0d: order %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                             core, last_tile, order[0], order[1], order[2], order[3], expect_order[0],
                             expect_order[1], expect_order[2], expect_order[3]));
            last_tile = order[3];
          end
          cycles(4);
        end
      log_arrivals = 0;
      finish_run(400);
    endtask

    task run_links();
      int drops;
      int taken_before;
      start_run(8);
      for (int core = 0; core < CORES; core++)
        init_credits[core] = 8;
      init_credits[6] = 0;
      reset_now(4);
      cycles(6);

      // warps for core 6 queue behind a link with no credit
      stream_core[0] = 0;
      stream[0] = STREAM_FULL_ROWS;
      for (int tile = 2; tile <= 3; tile++)
        for (int index = 0; index < 12; index++)
          push_row(tile, make_row(tag_for(tile, index % 3 == 2 ? tile : 6), 1, 8'hFF), 0);
      cycles(50);
      if (ready_now[2] || ready_now[3])
        fail("tiles 2 and 3 still ready with core 6 blocked");
      taken_before = warps_received[6];
      write_config(NODE_SPINE, REG_LINK_ENABLE, 32'h0000_00BF);
      cycles(60);
      if (stim[2].size() > 0 || stim[3].size() > 0)
        fail("tiles 2 and 3 did not drain behind the disabled link");
      drops = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        drops += expected[6][tile].size();
        for (int index = 0; index < expected[6][tile].size(); index++)
          if (expected[6][tile][index].fate == FATE_SEND)
            fail("a warp for the disabled core is still expected");
        retire(6, tile, expected[6][tile].size());
      end
      if (drops != 16 || warps_received[6] != taken_before)
        fail($sformatf("core 6 disabled: %0d warps dropped, expected 16, %0d received", drops,
                       warps_received[6] - taken_before));
      drops_retired[6] += drops;
      stream[0] = STREAM_OFF;
      drain(200);
      write_config(NODE_ALL, REG_LINK_ENABLE, 32'h0000_00FF);
      for (int index = 0; index < 8; index++)
        credit_due[6].push_back(edge_count);
      for (int tile = 2; tile <= 3; tile++)
        for (int index = 0; index < 4; index++)
          push_row(tile, make_row(tag_for(tile, 6), 1, 8'hFF), 0);
      cycles(40);

      // Switch a busy link off and on. Some warp is always between grant and egress.
      for (int tile = 4; tile <= 6; tile++) begin
        stream_core[tile] = 1;
        stream[tile] = STREAM_FULL_ROWS;
      end
      stream_core[0] = 0;
      stream[0] = STREAM_FULL_ROWS;
      cycles(40);
      write_config(NODE_SPINE, REG_LINK_ENABLE, 32'h0000_00FD);
      cycles(50);
      write_config(NODE_SPINE, REG_LINK_ENABLE, 32'h0000_00FF);
      cycles(50);
      write_config(NODE_ALL, REG_LINK_ENABLE, 32'h0000_00FD);
      cycles(30);
      write_config(NODE_SPINE, REG_LINK_ENABLE, 32'h0000_00FF);
      cycles(40);
      stop_streams();
      finish_run(400);
    endtask

    task run();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (random_state == 0)
        random_state = 1;
      case (test_name)
        "workload": run_workload();
        "latency": run_latency();
        "virus": run_virus();
        "random": run_random();
        "starved": run_starved();
        "config": run_config();
        "config_wait": run_config_wait();
        "reset": run_reset();
        "reset_offer": run_reset_offer();
        "flush": run_flush();
        "tagbuffer": run_tagbuffer();
        "cases": run_cases();
        "links": run_links();
        default: begin
          $display("ERROR unknown test '%s'", test_name);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    endtask
  endclass

endpackage
