// Miss table, replay queue, line-out sequencing and the tag walks.
module lsu_miss #(
  parameter int STAGE_DEPTH      = 4,
  parameter int QUEUE_DEPTH      = 12,
  parameter int LINE_OUT_CREDITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // LOOKUPS FOR THE OPERATION AT T1
  input  logic [32:0]            c_line,
  input  logic                   c_replay,
  input  logic [3:0]             c_queue_index,
  input  logic                   t_valid,
  input  logic [2:0]             t_kind,
  input  logic [32:0]            t_line,
  input  logic [1:0]             t_plane,
  input  logic [31:0]            t_mask,
  input  logic [1:0]             t_size,
  input  logic [3:0]             t_load,
  input  logic [1:0]             t_store_set,
  input  logic                   t_split,
  input  logic                   t_replay,
  input  logic [3:0]             t_queue_index,
  input  logic [2:0]             t_entry,
  output logic [QUEUE_DEPTH-1:0] queue_match,
  output logic [STAGE_DEPTH-1:0] table_match,
  output logic [3:0]             alloc_ways,
  output logic [3:0]             busy_ways,
  output logic                   entry_free,
  output logic [2:0]             free_entry,
  output logic                   evict_free,
  output logic [3:0]             credits_free,
  output logic                   stage_dirty,
  output logic                   replay_allocated,  // the replay at T1 allocated on an earlier pass

  // T1 DECISION
  input  logic                   d_park,
  input  logic                   d_wait_valid,
  input  logic [2:0]             d_wait_entry,
  input  logic                   d_blocked,
  input  logic                   d_retire,
  input  logic                   d_allocate,
  input  logic [1:0]             d_victim,
  input  logic                   d_fill,
  input  logic                   d_evict,
  input  logic [32:0]            d_evict_line,
  input  logic                   d_merge,
  input  logic [2:0]             d_merge_entry,
  input  logic                   d_stage,

  // HOLES OFFERED TO C
  output logic                   replay_valid,
  output logic [32:0]            replay_line,
  output logic [1:0]             replay_plane,
  output logic [31:0]            replay_mask,
  output logic [1:0]             replay_size,
  output logic                   replay_store,
  output logic [3:0]             replay_load,
  output logic [1:0]             replay_store_set,
  output logic                   replay_split,
  output logic [3:0]             replay_index,
  input  logic                   replay_taken,
  output logic                   stage_valid,
  output logic [2:0]             stage_entry,
  output logic [32:0]            stage_line,
  output logic [1:0]             stage_way,
  input  logic                   stage_taken,
  output logic                   walk_valid,
  output logic                   walk_flush,
  output logic [5:0]             walk_set,
  output logic [1:0]             walk_way,
  input  logic                   walk_taken,
  output logic [5:0]             probe_set,
  input  logic [3:0]             probe_dirty,
  output logic [4:0]             queue_free,
  output logic [4:0]             queue_free_next,

  // LINE-OUT MESSAGES
  output logic                   send_valid,
  output logic                   send_write,
  output logic [7:0]             send_write_copy,   // send_write for each eighth of the data
  output logic [2:0]             send_id,
  output logic [32:0]            send_line,
  input  logic [3:0]             line_credits,
  input  logic                   credit_returned,
  output logic                   ev_capture,

  // LINE-IN CHECK
  input  logic                   fill_in_valid,
  input  logic [2:0]             fill_in_id,
  output logic                   fill_accept,
  output logic                   fill_id_error,
  output logic [2:0]             fill_id,

  // WALK CONTROL AND STATUS
  input  logic                   cmd_flush,
  input  logic                   cmd_invalidate,
  input  logic                   c_valid,
  input  logic                   issue_idle,
  input  logic                   return_idle,
  input  logic                   store_idle,
  output logic                   flush_busy,
  output logic                   invalidate_busy,
  output logic                   clear_busy,
  output logic                   walk_block_ahead,  // a walk may hold issue in the next cycle
  output logic [2:0]             entries_used
);

  localparam logic [2:0] KIND_LOAD  = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;

  localparam logic [1:0] ENTRY_FREE   = 2'd0;
  localparam logic [1:0] ENTRY_ALLOC  = 2'd1;
  localparam logic [1:0] ENTRY_PINNED = 2'd2;

  // MISS TABLE
  logic [1:0]  entry_state        [STAGE_DEPTH];
  logic [32:0] entry_line         [STAGE_DEPTH];
  logic [1:0]  entry_way          [STAGE_DEPTH];
  logic        entry_dirty        [STAGE_DEPTH];
  logic        entry_fill_pending [STAGE_DEPTH];
  logic        entry_stage_ready  [STAGE_DEPTH];
  logic        entry_stage_issued [STAGE_DEPTH];

  // REPLAY QUEUE
  logic                   queue_valid   [QUEUE_DEPTH];
  logic                   queue_flight  [QUEUE_DEPTH];
  logic                   queue_waiting [QUEUE_DEPTH];
  logic [2:0]             queue_entry   [QUEUE_DEPTH];
  logic                   queue_blocked [QUEUE_DEPTH];
  logic                   queue_allocated [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_older   [QUEUE_DEPTH];  // bit j: entry j is older
  logic [QUEUE_DEPTH-1:0] queue_same    [QUEUE_DEPTH];  // bit j: entry j has the same line
  logic [32:0]            queue_line    [QUEUE_DEPTH];
  logic [1:0]             queue_plane   [QUEUE_DEPTH];
  logic [31:0]            queue_mask    [QUEUE_DEPTH];
  logic [1:0]             queue_size    [QUEUE_DEPTH];
  logic                   queue_store   [QUEUE_DEPTH];
  logic [3:0]             queue_load    [QUEUE_DEPTH];
  logic [1:0]             queue_set     [QUEUE_DEPTH];
  logic                   queue_split   [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] queue_valid_bits;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_valid_bits[i] = queue_valid[i];
    end
  end

  // LOOKUPS
  // The lookups of the operation at T1 are made one cycle ahead, against the line at C, and
  // registered as it moves on. The tables as they stand compare with the line at C. The
  // entries that the T1 decision writes at the same edge compare with the line at T1, and
  // the decision only selects, so that no 33-bit compare lies on the T1 paths.
  logic [5:0]  t_set;
  logic [5:0]  c_set;
  logic        line_same;   // the operations at T1 and at C have one line
  logic        set_same;

  assign t_set     = t_line[5:0];
  assign c_set     = c_line[5:0];
  assign line_same = (t_line == c_line);
  assign set_same  = (t_set == c_set);

  always_comb begin
    entry_free = 1'b0;
    free_entry = 3'd0;
    for (int e = STAGE_DEPTH - 1; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_FREE) begin
        entry_free = 1'b1;
        free_entry = 3'(e);
      end
    end
  end

  always_comb begin
    stage_dirty = 1'b0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (t_entry == 3'(e)) stage_dirty = entry_dirty[e];
    end
  end

  always_comb begin
    replay_allocated = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (t_queue_index == 4'(i)) replay_allocated = queue_allocated[i];
    end
  end

  // WAITERS PER ENTRY
  // An entry stays pinned while a parked operation waits for its line, so that the way
  // just filled is not chosen as a victim before those operations replay.
  logic [STAGE_DEPTH-1:0] waiters;

  always_comb begin
    waiters = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (queue_valid[i] && queue_waiting[i] && (queue_entry[i] == 3'(e))) waiters[e] = 1'b1;
      end
    end
  end

  // FILL CHECK
  always_comb begin
    fill_accept = 1'b0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (fill_in_valid && (fill_in_id == 3'(e)) && entry_fill_pending[e]
          && (entry_state[e] == ENTRY_ALLOC)) begin
        fill_accept = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_id_error <= 1'b0;
    end else begin
      fill_id_error <= fill_in_valid && !fill_accept;
    end
  end

  always_ff @(posedge clk) begin
    fill_id <= fill_in_id;
  end

  // STAGE CANDIDATE
  always_comb begin
    stage_valid = 1'b0;
    stage_entry = 3'd0;
    for (int e = STAGE_DEPTH - 1; e >= 0; e--) begin
      if ((entry_state[e] == ENTRY_ALLOC) && entry_stage_ready[e] && !entry_stage_issued[e]) begin
        stage_valid = 1'b1;
        stage_entry = 3'(e);
      end
    end
  end

  always_comb begin
    stage_line = entry_line[0];
    stage_way  = entry_way[0];
    for (int e = 1; e < STAGE_DEPTH; e++) begin
      if (stage_entry == 3'(e)) begin
        stage_line = entry_line[e];
        stage_way  = entry_way[e];
      end
    end
  end

  // MISS TABLE UPDATE
  logic [1:0] state_kept [STAGE_DEPTH];  // the next state of an entry that does not allocate

  always_comb begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      state_kept[e] = entry_state[e];
      if (d_stage && (t_entry == 3'(e))) begin
        state_kept[e] = waiters[e] ? ENTRY_PINNED : ENTRY_FREE;
      end else if ((entry_state[e] == ENTRY_PINNED) && !waiters[e]) begin
        state_kept[e] = ENTRY_FREE;
      end
    end
  end

  logic entry_released;

  always_comb begin
    entry_released = d_stage;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if ((entry_state[e] == ENTRY_PINNED) && !waiters[e]) entry_released = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        entry_state[e] <= ENTRY_FREE;
      end
    end else begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        entry_state[e] <= (d_allocate && (free_entry == 3'(e))) ? ENTRY_ALLOC : state_kept[e];
      end
    end
  end

  // The first free entry takes the operation at T in every cycle, and only its state follows
  // the T1 decision. No lookup reads an entry while it is free.
  always_ff @(posedge clk) begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (entry_free && (free_entry == 3'(e))) begin
        entry_line[e]         <= t_line;
        entry_way[e]          <= d_victim;
        entry_dirty[e]        <= (t_kind == KIND_STORE);
        entry_fill_pending[e] <= d_fill;
        entry_stage_ready[e]  <= !d_fill;
        entry_stage_issued[e] <= 1'b0;
      end else begin
        if (d_merge && (d_merge_entry == 3'(e))) entry_dirty[e] <= 1'b1;
        if (fill_accept && (fill_in_id == 3'(e))) begin
          entry_fill_pending[e] <= 1'b0;
          entry_stage_ready[e]  <= 1'b1;
        end
        if (stage_taken && (stage_entry == 3'(e))) entry_stage_issued[e] <= 1'b1;
      end
    end
  end

  always_comb begin
    entries_used = 3'd0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (entry_state[e] != ENTRY_FREE) entries_used = entries_used + 3'd1;
    end
  end

  // REPLAY SELECTION
  // An entry replays once nothing it waits for is left and every older entry of its line is on
  // its way down the pipeline, so that the operations of one line leave in consecutive cycles. A
  // waiting entry is released when the STAGE of its entry is taken into C, because the STAGE then
  // passes T1 ahead of it. The eligible bits are registered (see below), and eligible_now is the
  // same test on the entries as they stand.
  logic [QUEUE_DEPTH-1:0] eligible;
  logic [QUEUE_DEPTH-1:0] eligible_now;
  logic [QUEUE_DEPTH-1:0] oldest;
  logic [QUEUE_DEPTH-1:0] queue_flight_bits;
  logic [STAGE_DEPTH-1:0] pending;

  always_comb begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      pending[e] = (entry_state[e] == ENTRY_ALLOC) && !entry_stage_issued[e];
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_flight_bits[i] = queue_flight[i];
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic entry_pending;
      entry_pending = 1'b0;
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (queue_entry[i] == 3'(e)) entry_pending = pending[e];
      end
      eligible_now[i] = queue_valid[i] && !queue_flight[i] && !queue_blocked[i]
                        && !(|(queue_same[i] & queue_older[i] & queue_valid_bits & ~queue_flight_bits))
                        && !(queue_waiting[i] && entry_pending);
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      oldest[i] = eligible[i] && !(|(queue_older[i] & eligible));
    end
  end

  // The older bits order the valid entries strictly, so some entry is the oldest whenever one
  // is eligible. replay_valid is formed from the eligible bits, which keeps the oldest search
  // off the paths through C.
  always_comb begin
    replay_valid = |eligible;
    replay_index = 4'd0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (oldest[i]) replay_index = 4'(i);
    end
  end

  // The fields of the oldest entry are gathered by its one-hot bit rather than through the
  // index, which keeps the encoder and the index decode off the paths into C.
  always_comb begin
    replay_line      = '0;
    replay_plane     = '0;
    replay_mask      = '0;
    replay_size      = '0;
    replay_store     = 1'b0;
    replay_load      = '0;
    replay_store_set = '0;
    replay_split     = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      replay_line      = replay_line | (queue_line[i] & {33{oldest[i]}});
      replay_plane     = replay_plane | (queue_plane[i] & {2{oldest[i]}});
      replay_mask      = replay_mask | (queue_mask[i] & {32{oldest[i]}});
      replay_size      = replay_size | (queue_size[i] & {2{oldest[i]}});
      replay_store     = replay_store | (queue_store[i] && oldest[i]);
      replay_load      = replay_load | (queue_load[i] & {4{oldest[i]}});
      replay_store_set = replay_store_set | (queue_set[i] & {2{oldest[i]}});
      replay_split     = replay_split | (queue_split[i] && oldest[i]);
    end
  end

  // REPLAY QUEUE UPDATE
  logic                   park_new;
  logic [3:0]             park_index;
  logic                   resource_event;
  logic                   evict_busy;

  assign park_new = d_park && !t_replay;

  always_comb begin
    park_index = 4'd0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!queue_valid[i]) park_index = 4'(i);
    end
  end

  // FREE QUEUE ENTRIES
  // The count is registered and so one cycle old. At most one operation parks in a cycle, so
  // the count less one never exceeds the entries that are free now. This keeps the count off
  // the paths through C and into iss_ready. The entries free now are counted by a register
  // that follows the park and the replay at T, because a sum of the valid bits put the whole
  // queue in front of the issue readiness.
  logic [4:0] free_now;
  logic [4:0] free_count;

  always_comb begin
    free_now = 5'd0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (!queue_valid[i]) free_now = free_now + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 5'(QUEUE_DEPTH);
    end else if (t_valid && t_replay && !d_park) begin
      free_count <= free_count + 5'd1;
    end else if (!(t_valid && t_replay) && (free_count != 5'd0) && d_park) begin
      free_count <= free_count - 5'd1;
    end
  end

`ifndef SYNTHESIS
  // ASSERTION START
  // The unit's reset is a flip-flop copy that powers up at random, so the assertions are
  // checked only after that reset has been asserted once. Synthesis never sees the flag.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (free_count == free_now);
    end
  end
`endif

  assign queue_free_next = (free_count == 5'd0) ? 5'd0 : free_count - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_free <= 5'(QUEUE_DEPTH - 1);
    end else begin
      queue_free <= queue_free_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (queue_free <= free_now);
      assert (!replay_valid || (|oldest));
      assert ($onehot0(oldest));
    end
  end
`endif

  // A resource that frees in the same cycle as a park clears its blocked bit at once.
  assign resource_event = entry_released || credit_returned || (send_valid && send_write);

  // The entry that the operation at T parks in is known before the T1 decision: its own entry
  // for a replay, which parks again or retires, and else the first free one. That entry takes
  // the decision in every cycle, so that the decision drives data inputs only. A free entry
  // that stays free, and a retiring replay, keep fields that are never read.
  logic       park_replay;
  logic       park_slot_free;
  logic [3:0] park_target;
  logic       park_target_open;

  assign park_replay      = t_valid && t_replay;
  assign park_slot_free   = !queue_valid_bits[park_index];
  assign park_target      = park_replay ? t_queue_index : park_index;
  assign park_target_open = park_replay || park_slot_free;

  // REGISTERED ELIGIBILITY
  // The eligible bits are formed a cycle ahead from the next state of every entry, so that
  // the replay offer, C and the head's pop start from flip-flops. An older entry of the line
  // holds an entry back only while it waits in the queue, so the entry taken into C in this
  // cycle no longer does, and the replay at T1 does again only if it parks.
  logic [QUEUE_DEPTH-1:0] eligible_next;
  logic [QUEUE_DEPTH-1:0] replay_onehot;
  logic [QUEUE_DEPTH-1:0] taken_onehot;
  logic [STAGE_DEPTH-1:0] pending_next;

  assign replay_onehot = park_replay ? (QUEUE_DEPTH'(1) << t_queue_index) : '0;
  assign taken_onehot  = replay_taken ? oldest : '0;

  always_comb begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      pending_next[e] = (state_kept[e] == ENTRY_ALLOC) && !entry_stage_issued[e]
                        && !(stage_taken && (stage_entry == 3'(e)));
    end
  end

  // The operation that parks at T1 is held by the older entries of its line that its lookup
  // found, and a waiting one by its entry, which is pending from its allocation on.
  logic [QUEUE_DEPTH-1:0] target_blockers;
  logic                   wait_pending;

  assign target_blockers = queue_match & ~queue_flight_bits & ~taken_onehot;

  always_comb begin
    wait_pending = 1'b0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (d_wait_entry == 3'(e)) wait_pending = pending_next[e];
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      logic [QUEUE_DEPTH-1:0] blockers;
      logic                   replay_blocks;
      logic                   entry_pending;
      blockers      = queue_same[i] & queue_older[i] & queue_valid_bits & ~queue_flight_bits & ~taken_onehot;
      replay_blocks = |(queue_same[i] & queue_older[i] & replay_onehot);
      entry_pending = 1'b0;
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (queue_entry[i] == 3'(e)) entry_pending = pending_next[e];
      end
      if (park_target_open && (park_target == 4'(i))) begin
        eligible_next[i] = d_park && !(d_blocked && !resource_event) && !(|target_blockers)
                           && !(d_wait_valid && (d_allocate || wait_pending));
      end else begin
        eligible_next[i] = queue_valid[i] && !queue_flight[i] && !taken_onehot[i]
                           && !(queue_blocked[i] && !resource_event) && !(|blockers)
                           && !(replay_blocks && d_park) && !(queue_waiting[i] && entry_pending);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // A waiting entry keeps its miss-table entry pinned, so the entry it waits for is never
  // free and cannot be allocated again under it.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (eligible == eligible_now);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (queue_valid[i] && queue_waiting[i]) begin
          for (int e = 0; e < STAGE_DEPTH; e++) begin
            if (queue_entry[i] == 3'(e)) assert (entry_state[e] != ENTRY_FREE);
          end
        end
      end
    end
  end
`endif

  // REGISTERED LOOKUPS
  // A replay matches only the entries older than itself. A new operation that parks at T1 is
  // younger than every entry.
  logic [QUEUE_DEPTH-1:0] queue_match_next;
  logic [QUEUE_DEPTH-1:0] c_older;
  logic [STAGE_DEPTH-1:0] table_match_next;
  logic [3:0]             alloc_ways_next;
  logic [3:0]             busy_ways_next;

  always_comb begin
    c_older = '1;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (c_replay && (c_queue_index == 4'(i))) c_older = queue_older[i];
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (park_target_open && (park_target == 4'(i))) begin
        queue_match_next[i] = d_park && line_same && (park_replay ? c_older[i] : !c_replay);
      end else begin
        queue_match_next[i] = queue_valid[i] && (queue_line[i] == c_line) && c_older[i];
      end
    end
    alloc_ways_next = 4'b0000;
    busy_ways_next  = 4'b0000;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (d_allocate && (free_entry == 3'(e))) begin
        table_match_next[e] = line_same;
        if (set_same) begin
          busy_ways_next[d_victim]  = 1'b1;
          alloc_ways_next[d_victim] = 1'b1;
        end
      end else begin
        table_match_next[e] = (state_kept[e] == ENTRY_ALLOC) && (entry_line[e] == c_line);
        if ((state_kept[e] != ENTRY_FREE) && (entry_line[e][5:0] == c_set)) begin
          busy_ways_next[entry_way[e]] = 1'b1;
          if (state_kept[e] == ENTRY_ALLOC) alloc_ways_next[entry_way[e]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_match <= '0;
      table_match <= '0;
      alloc_ways  <= 4'b0000;
      busy_ways   <= 4'b0000;
    end else begin
      queue_match <= queue_match_next;
      table_match <= table_match_next;
      alloc_ways  <= alloc_ways_next;
      busy_ways   <= busy_ways_next;
    end
  end

  // Each registered lookup must equal the lookup of the tables as they now stand.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        assert (queue_match[i] == (queue_valid[i] && (queue_line[i] == t_line)
                                   && (!t_replay || queue_older[t_queue_index][i])));
      end
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        assert (table_match[e] == ((entry_state[e] == ENTRY_ALLOC) && (entry_line[e] == t_line)));
      end
      for (int w = 0; w < 4; w++) begin
        logic busy_now;
        logic alloc_now;
        busy_now  = 1'b0;
        alloc_now = 1'b0;
        for (int e = 0; e < STAGE_DEPTH; e++) begin
          if ((entry_state[e] != ENTRY_FREE) && (entry_line[e][5:0] == t_set) && (entry_way[e] == 2'(w))) begin
            busy_now = 1'b1;
            if (entry_state[e] == ENTRY_ALLOC) alloc_now = 1'b1;
          end
        end
        assert (busy_ways[w] == busy_now);
        assert (alloc_ways[w] == alloc_now);
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i]  <= 1'b0;
        queue_flight[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (park_target_open && (park_target == 4'(i))) begin
          queue_valid[i]  <= d_park;
          queue_flight[i] <= 1'b0;
        end else if (replay_taken && (replay_index == 4'(i))) begin
          queue_flight[i] <= 1'b1;
        end
      end
    end
  end

  // The first free entry takes the operation at T in every cycle and becomes valid only when
  // it parks, so that the T1 decision drives the valid and wait bits alone. Every entry
  // drops its older bit for that free entry, which no valid entry is younger than.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && park_new) begin
      assert (park_slot_free);
    end
    if (rst_n && reset_seen && park_replay) begin
      assert ((t_kind == KIND_LOAD) || (t_kind == KIND_STORE));
    end
  end
`endif

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (park_target_open && (park_target == 4'(i))) begin
        queue_waiting[i] <= d_wait_valid;
        queue_entry[i]   <= d_wait_entry;
        queue_blocked[i] <= d_blocked && !resource_event;
        queue_allocated[i] <= d_allocate || (park_replay && queue_allocated[i]);
      end else if (resource_event) begin
        queue_blocked[i] <= 1'b0;
      end
      if (park_slot_free && (park_index == 4'(i))) begin
        queue_older[i] <= queue_valid_bits;
        queue_same[i]  <= queue_match;
        queue_line[i]  <= t_line;
        queue_plane[i] <= t_plane;
        queue_mask[i]  <= t_mask;
        queue_size[i]  <= t_size;
        queue_store[i] <= (t_kind == KIND_STORE);
        queue_load[i]  <= t_load;
        queue_set[i]   <= t_store_set;
        queue_split[i] <= t_split;
      end else if (park_slot_free) begin
        queue_older[i][park_index] <= 1'b0;
      end
    end
  end

  // LINE-OUT MESSAGE QUEUE
  // Credits are taken when a miss allocates, so a queued message never waits for one.
  localparam int MESSAGE_DEPTH = LINE_OUT_CREDITS;
  localparam int POINTER_WIDTH = $clog2(MESSAGE_DEPTH);

  logic                     message_write [MESSAGE_DEPTH];
  logic [2:0]               message_id    [MESSAGE_DEPTH];
  logic [32:0]              message_line  [MESSAGE_DEPTH];
  logic [POINTER_WIDTH-1:0] message_head;
  logic [POINTER_WIDTH-1:0] message_tail;
  logic [3:0]               message_count;
  logic [POINTER_WIDTH-1:0] fill_slot;
  logic [1:0]               push_count;
  logic                     evict_ready;
  logic [2:0]               evict_stage;

  // PUSH REGISTER
  // The messages of a T1 decision enter the queue one edge later, so that the decision drives
  // two valid bits instead of the write enables of the queue. Their credits count from T1 on.
  logic        push_evict;
  logic        push_fill;
  logic [32:0] push_evict_line;
  logic [32:0] push_fill_line;
  logic [2:0]  push_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_evict <= 1'b0;
      push_fill  <= 1'b0;
    end else begin
      push_evict <= d_evict;
      push_fill  <= d_allocate && d_fill;
    end
  end

  always_ff @(posedge clk) begin
    push_evict_line <= d_evict_line;
    push_fill_line  <= t_line;
    push_id         <= free_entry;
  end

  assign push_count = {1'b0, push_evict} + {1'b0, push_fill};
  assign fill_slot  = push_evict ? message_tail + POINTER_WIDTH'(1) : message_tail;

  // HEAD OF THE QUEUE
  // The kind and line of the message at the head are registered from the queue as it will
  // stand after this edge, so that the select of the 1,024 line_out_data bits and the
  // line_out_addr register start from flip-flops. A message pushed at the new head is taken
  // directly.
  logic                     head_write;
  logic [32:0]              head_line;
  logic [POINTER_WIDTH-1:0] head_next;

  logic                     head_write_next;

  assign head_next = message_head + POINTER_WIDTH'(send_valid);

  always_comb begin
    if (push_fill && (fill_slot == head_next)) begin
      head_write_next = 1'b0;
    end else if (push_evict && (message_tail == head_next)) begin
      head_write_next = 1'b1;
    end else begin
      head_write_next = message_write[head_next];
    end
  end

  always_ff @(posedge clk) begin
    head_write <= head_write_next;
    if (push_fill && (fill_slot == head_next)) begin
      head_line <= push_fill_line;
    end else if (push_evict && (message_tail == head_next)) begin
      head_line <= push_evict_line;
    end else begin
      head_line <= message_line[head_next];
    end
  end

  // LINE-OUT DATA COPIES
  // Each eighth of the line-out data selects with a copy of head_write of its own, kept so
  // that it can stand beside its 128 data flip-flops. The one head_write drove the select of
  // all 1,024 bits through a buffer chain of 700 ps.
  for (genvar e = 0; e < 8; e++) begin : g_write_copy
    (* keep *)
    always_ff @(posedge clk) begin
      send_write_copy[e] <= head_write_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && (message_count != 4'd0)) begin
      assert (head_write == message_write[message_head]);
      assert (head_line == message_line[message_head]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (send_write_copy === {8{head_write}});
    end
  end
`endif

  assign send_valid   = (message_count != 4'd0) && (!head_write || evict_ready);
  assign send_write   = head_write;
  assign send_id      = head_write ? 3'd0 : message_id[message_head];
  assign send_line    = head_line;
  assign credits_free = line_credits - message_count - {2'd0, push_count};
  assign evict_free   = !evict_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_head  <= '0;
      message_tail  <= '0;
      message_count <= 4'd0;
    end else begin
      message_tail  <= message_tail + POINTER_WIDTH'(push_count);
      message_head  <= message_head + POINTER_WIDTH'(send_valid);
      message_count <= message_count + 4'(push_count) - 4'(send_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (push_evict) begin
      message_write[message_tail] <= 1'b1;
      message_id[message_tail]    <= 3'd0;
      message_line[message_tail]  <= push_evict_line;
    end
    if (push_fill) begin
      message_write[fill_slot] <= 1'b0;
      message_id[fill_slot]    <= push_id;
      message_line[fill_slot]  <= push_fill_line;
    end
  end

  // EVICT SLOT
  // The victim is read at D, two edges after T1, and held in the slice ports from the
  // third edge until its message is sent.
  assign ev_capture = evict_stage[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_busy  <= 1'b0;
      evict_ready <= 1'b0;
      evict_stage <= 3'b000;
    end else begin
      evict_stage <= {evict_stage[1:0], d_evict};
      if (d_evict) begin
        evict_busy <= 1'b1;
      end else if (send_valid && send_write) begin
        evict_busy <= 1'b0;
      end
      if (evict_stage[2]) begin
        evict_ready <= 1'b1;
      end else if (send_valid && send_write) begin
        evict_ready <= 1'b0;
      end
    end
  end

  // WALKS
  localparam logic [1:0] WALK_NONE  = 2'd0;
  localparam logic [1:0] WALK_FLUSH = 2'd1;
  localparam logic [1:0] WALK_DRAIN = 2'd2;
  localparam logic [1:0] WALK_CLEAR = 2'd3;

  logic [1:0] walk_mode;
  logic [7:0] walk_pointer;
  logic       clear_active;
  logic       flush_pending;
  logic       invalidate_pending;
  logic       invalidate_running;
  logic       idle;
  logic       flush_step_due;
  logic       flush_resources;
  logic       last_position;
  logic       walk_block;

  assign idle = issue_idle && return_idle && store_idle && !c_valid && !t_valid
                && (queue_valid_bits == '0) && (entries_used == 3'd0)
                && (message_count == 4'd0) && (push_count == 2'd0) && !evict_busy && !send_valid;

  // The walk states read the idle test of the last cycle, so that the wide test stays off the
  // pointer and mode registers. It counts only from a cycle in which a walk held issue and
  // offered no step, because then nothing can have entered the pipeline at the edge since.
  logic idle_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_settled <= 1'b0;
    end else begin
      idle_settled <= idle && walk_block && !walk_valid;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && idle_settled) begin
      assert (idle);
    end
  end
`endif

  assign walk_set  = (walk_mode == WALK_FLUSH) ? walk_pointer[7:2] : walk_pointer[5:0];
  assign walk_way  = walk_pointer[1:0];

  // DIRTY ROW OF THE FLUSH WALK
  // The flush step reads its row from flip-flops. Before the walk, probe_row follows set 0.
  // During the walk the row of the next set is read into probe_next and moves to probe_row
  // when the walk reaches that set. Only the walk's own steps change dirty bits then, and only
  // those of ways that it has passed.
  logic [3:0] probe_next;
  logic [3:0] probe_row;
  logic       set_advance;

  assign probe_set = (walk_mode == WALK_FLUSH) ? walk_pointer[7:2] + 6'd1 : 6'd0;

  always_ff @(posedge clk) begin
    probe_next <= probe_dirty;
    if (walk_mode != WALK_FLUSH) begin
      probe_row <= probe_dirty;
    end else if (set_advance) begin
      probe_row <= probe_next;
    end
  end

  // One flush step at a time, so that the evict slot and credit checks here stay exact.
  // The checks are registered, so that the push register and the credit sum stay off the
  // paths into C. A step then waits one cycle longer. With no operation at C or T and no
  // message queued at the last edge, nothing can have taken the evict slot or a credit since,
  // as long as C is still empty now.
  logic flush_clear;
  logic flush_clear_now;

  assign flush_clear_now = !evict_busy && !c_valid && !t_valid
                           && (credits_free != 4'd0) && (message_count == 4'd0) && (push_count == 2'd0);
  assign flush_resources = flush_clear && !c_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_clear <= 1'b0;
    end else begin
      flush_clear <= flush_clear_now;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && flush_resources) begin
      assert (flush_clear_now);
    end
  end
`endif
  assign flush_step_due  = (walk_mode == WALK_FLUSH) && probe_row[walk_pointer[1:0]];
  assign set_advance     = (walk_pointer[1:0] == 2'd3) && (walk_taken || !flush_step_due);
  assign walk_flush      = (walk_mode == WALK_FLUSH);
  assign walk_valid      = (clear_active || (walk_mode == WALK_CLEAR))
                           || (flush_step_due && flush_resources);
  assign last_position   = (walk_mode == WALK_FLUSH) ? (walk_pointer == 8'd255)
                                                     : (walk_pointer == 8'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_mode          <= WALK_NONE;
      walk_pointer       <= 8'd0;
      clear_active       <= 1'b1;
      flush_pending      <= 1'b0;
      invalidate_pending <= 1'b0;
      invalidate_running <= 1'b0;
    end else begin
      if (cmd_flush) flush_pending <= 1'b1;
      if (cmd_invalidate) invalidate_pending <= 1'b1;

      if (clear_active) begin
        if (walk_taken) begin
          walk_pointer <= walk_pointer + 8'd1;
          if (walk_pointer == 8'd63) begin
            clear_active <= 1'b0;
            walk_pointer <= 8'd0;
          end
        end
      end else begin
        case (walk_mode)
          WALK_NONE: begin
            if (idle_settled && flush_pending) begin
              walk_mode     <= WALK_FLUSH;
              walk_pointer  <= 8'd0;
              flush_pending <= cmd_flush;
            end else if (idle_settled && invalidate_pending) begin
              walk_mode          <= WALK_CLEAR;
              walk_pointer       <= 8'd0;
              invalidate_pending <= cmd_invalidate;
              invalidate_running <= 1'b1;
            end
          end
          WALK_FLUSH: begin
            if (walk_taken || !flush_step_due) begin
              walk_pointer <= walk_pointer + 8'd1;
              if (last_position) walk_mode <= WALK_DRAIN;
            end
          end
          WALK_DRAIN: begin
            if (idle_settled) walk_mode <= WALK_NONE;
          end
          default: begin
            if (walk_taken) begin
              walk_pointer <= walk_pointer + 8'd1;
              if (last_position) begin
                walk_mode          <= WALK_NONE;
                invalidate_running <= 1'b0;
              end
            end
          end
        endcase
      end
    end
  end

  assign clear_busy      = clear_active;
  assign flush_busy      = flush_pending || (walk_mode == WALK_FLUSH) || (walk_mode == WALK_DRAIN);
  assign invalidate_busy = invalidate_pending || invalidate_running;
  assign walk_block      = clear_active || flush_pending || invalidate_pending || (walk_mode != WALK_NONE);
  assign walk_block_ahead = walk_block || cmd_flush || cmd_invalidate;

endmodule
