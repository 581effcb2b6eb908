// Tag pipeline: tag SRAM read at T0, hit and miss decision at T1.
module lsu_tag_pipe #(
  parameter int STAGE_DEPTH = 4,
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // LINE OPERATION FROM C
  input  logic                   c_valid,
  input  logic [2:0]             c_kind,
  input  logic [32:0]            c_line,
  input  logic [1:0]             c_plane,
  input  logic [31:0]            c_mask,
  input  logic [1:0]             c_size,
  input  logic [3:0]             c_load,
  input  logic [1:0]             c_store_set,
  input  logic                   c_split,
  input  logic                   c_final,
  input  logic                   c_replay,
  input  logic [3:0]             c_queue_index,
  input  logic [2:0]             c_entry,
  input  logic [1:0]             c_way,

  // OPERATION AT T1, FOR THE TABLE LOOKUPS
  output logic                   t_valid,
  output logic [2:0]             t_kind,
  output logic [32:0]            t_line,
  output logic [1:0]             t_plane,
  output logic [31:0]            t_mask,
  output logic [1:0]             t_size,
  output logic [3:0]             t_load,
  output logic [1:0]             t_store_set,
  output logic                   t_split,
  output logic                   t_replay,
  output logic [3:0]             t_queue_index,
  output logic [2:0]             t_entry,
  output logic                   t_load_may_finish,

  // MISS TABLE AND REPLAY QUEUE STATE
  input  logic [QUEUE_DEPTH-1:0] queue_match,
  input  logic [STAGE_DEPTH-1:0] table_match,
  input  logic [3:0]             alloc_ways,
  input  logic [3:0]             busy_ways,
  input  logic                   entry_free,
  input  logic [2:0]             free_entry,
  input  logic                   evict_free,
  input  logic [3:0]             credits_free,
  input  logic                   stage_dirty,
  input  logic                   replay_allocated,

  // T1 DECISION
  output logic                   d_park,
  output logic                   d_park_line,   // parks behind its line's queue or its miss
  output logic                   d_wait_valid,
  output logic [2:0]             d_wait_entry,
  output logic                   d_blocked,
  output logic                   d_retire,
  output logic                   d_allocate,
  output logic [1:0]             d_victim,
  output logic                   d_fill,
  output logic                   d_evict,
  output logic [32:0]            d_evict_line,
  output logic                   d_merge,
  output logic [2:0]             d_merge_entry,
  output logic                   d_stage,
  output logic                   d_load_done,
  output logic                   d_store_done,
  output logic                   hit_event,
  output logic                   miss_event,

  // LINE OPERATION TO THE SLICE PORTS
  output logic                   op_hit_next,
  output logic                   op_valid_hit_next,
  output logic                   op_valid_miss_next,
  output logic [2:0]             op_kind_next,
  output logic                   op_evict_next,
  output logic [1:0]             op_way_next,
  output logic [5:0]             op_set_next,
  output logic [31:0]            op_mask_next,
  output logic [1:0]             op_plane_next,
  output logic [1:0]             op_size_next,
  output logic [5:0]             op_slot_next,
  output logic [2:0]             op_entry_next,
  output logic [1:0]             op_store_set_next,

  // DIRTY BITS FOR THE FLUSH WALK
  input  logic [5:0]             probe_set,
  output logic [3:0]             probe_dirty
);

  localparam logic [2:0] KIND_LOAD  = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_STAGE = 3'd2;
  localparam logic [2:0] KIND_CLEAR = 3'd3;
  localparam logic [2:0] KIND_FLUSH = 3'd4;

  localparam logic [2:0] OP_NONE        = 3'd0;
  localparam logic [2:0] OP_LOAD        = 3'd1;
  localparam logic [2:0] OP_STORE       = 3'd2;
  localparam logic [2:0] OP_MERGE       = 3'd3;
  localparam logic [2:0] OP_ALLOC       = 3'd4;
  localparam logic [2:0] OP_ALLOC_STORE = 3'd5;
  localparam logic [2:0] OP_STAGE       = 3'd6;

  // T0: TAG SRAMS
  logic [3:0]  tag_enable;
  logic [3:0]  tag_write;
  logic [27:0] tag_write_data;
  logic [27:0] tag_read [4];

  always_comb begin
    tag_enable     = 4'b0000;
    tag_write      = 4'b0000;
    tag_write_data = 28'd0;
    if (c_valid) begin
      case (c_kind)
        KIND_STAGE: begin
          tag_enable[c_way] = 1'b1;
          tag_write[c_way]  = 1'b1;
          tag_write_data    = {1'b1, c_line[32:6]};
        end
        KIND_CLEAR: begin
          tag_enable = 4'b1111;
          tag_write  = 4'b1111;
        end
        default: tag_enable = 4'b1111;
      endcase
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    sram_tag_64x28 u_tag (
      .clk          (clk),
      .enable       (tag_enable[w]),
      .write_enable (tag_write[w]),
      .address      (c_line[5:0]),
      .write_data   (tag_write_data),
      .read_data    (tag_read[w])
    );
  end

  // T0: OPERATION REGISTER
  logic [1:0] t_way;
  logic       t_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    t_kind        <= c_kind;
    t_line        <= c_line;
    t_plane       <= c_plane;
    t_mask        <= c_mask;
    t_size        <= c_size;
    t_load        <= c_load;
    t_store_set   <= c_store_set;
    t_split       <= c_split;
    t_final       <= c_final;
    t_replay      <= c_replay;
    t_queue_index <= c_queue_index;
    t_entry       <= c_entry;
    t_way         <= c_way;
  end

  assign t_load_may_finish = t_valid && (t_kind == KIND_LOAD) && (t_final || t_replay);

  // DIRTY AND PSEUDO-LRU BITS
  // The row that T1 updates is written one edge later from the update register, so that the
  // tag compare drives eight flip-flops instead of the 448 of the rows. A read of the set
  // that the register still holds takes the register.
  logic [3:0] dirty [64];
  logic [2:0] lru   [64];
  logic [5:0] t_set;
  logic [5:0] c_set;
  logic [3:0] dirty_row;
  logic [2:0] lru_row;
  logic       update_valid;
  logic [5:0] update_set;
  logic [3:0] update_dirty;
  logic [2:0] update_lru;
  logic       update_t;
  logic       update_probe;

  assign t_set        = t_line[5:0];
  assign c_set        = c_line[5:0];
  assign update_t     = update_valid && (update_set == t_set);
  assign update_probe = update_valid && (update_set == probe_set);
  assign probe_dirty  = update_probe ? update_dirty : dirty[probe_set];

  // T1: TAG COMPARE
  logic [3:0] tag_match;
  logic [3:0] hit_ways;
  logic       hit;
  logic [1:0] hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_match[w] = tag_read[w][27] && (tag_read[w][26:0] == t_line[32:6]);
    end
  end

  // A way with an allocation in flight still holds the old line in its tag SRAM.
  assign hit_ways = tag_match & ~alloc_ways;
  assign hit      = |hit_ways;

  always_comb begin
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (hit_ways[w]) hit_way = 2'(w);
    end
  end

  // T1: VICTIM CHOICE
  // Tree pseudo-LRU over the ways that have no allocation in flight and are not pinned.
  logic [3:0] candidates;
  logic       victim_found;
  logic [1:0] victim;
  logic       go_right;

  assign candidates   = ~busy_ways;
  assign victim_found = |candidates;

  always_comb begin
    if (!(|candidates[1:0])) begin
      go_right = 1'b1;
    end else if (!(|candidates[3:2])) begin
      go_right = 1'b0;
    end else begin
      go_right = lru_row[0];
    end
    if (go_right) begin
      if (!candidates[2]) begin
        victim = 2'd3;
      end else if (!candidates[3]) begin
        victim = 2'd2;
      end else begin
        victim = lru_row[2] ? 2'd3 : 2'd2;
      end
    end else begin
      if (!candidates[0]) begin
        victim = 2'd1;
      end else if (!candidates[1]) begin
        victim = 2'd0;
      end else begin
        victim = lru_row[1] ? 2'd1 : 2'd0;
      end
    end
  end

  // T1: MISS RESOURCES
  // Dirty implies valid, so the evict decision needs only the dirty flops.
  logic       is_request;
  logic       is_store;
  logic       full_line;
  logic       victim_dirty;
  logic       fill_needed;
  logic [3:0] credits_needed;
  logic       can_allocate;
  logic       in_queue;
  logic       in_table;
  logic [2:0] table_entry;

  assign is_request     = t_valid && ((t_kind == KIND_LOAD) || (t_kind == KIND_STORE));
  assign is_store       = (t_kind == KIND_STORE);
  assign full_line      = &t_mask;
  assign victim_dirty   = dirty_row[victim];
  assign fill_needed    = !(is_store && full_line);
  assign credits_needed = {3'd0, fill_needed} + {3'd0, victim_dirty};
  assign can_allocate   = entry_free && victim_found && (evict_free || !victim_dirty)
                          && (credits_free >= credits_needed);

  // A replay's lookup holds only the entries older than itself.
  assign in_queue = |queue_match;
  assign in_table = |table_match;

  always_comb begin
    table_entry = 3'd0;
    for (int e = STAGE_DEPTH - 1; e >= 0; e--) begin
      if (table_match[e]) table_entry = 3'(e);
    end
  end

  // T1: DECISION
  logic take_hit;
  logic take_merge;
  logic take_wait;
  logic take_allocate;
  logic take_block;

  assign take_hit      = is_request && !in_queue && hit;
  assign take_merge    = is_request && !in_queue && !hit && in_table && is_store;
  assign take_wait     = is_request && !in_queue && !hit && in_table && !is_store;
  assign take_allocate = is_request && !in_queue && !hit && !in_table && can_allocate;
  assign take_block    = is_request && !in_queue && !hit && !in_table && !can_allocate;

  logic flush_evict;

  assign flush_evict = t_valid && (t_kind == KIND_FLUSH) && dirty_row[t_way];
  assign d_stage     = t_valid && (t_kind == KIND_STAGE);

  assign d_park        = (is_request && in_queue) || take_wait || take_block
                         || (take_allocate && !is_store);
  // A line in the miss table never hits, so this is known before the tag compare.
  assign d_park_line   = is_request && (in_queue || (in_table && !is_store));
  assign d_wait_valid  = take_wait || take_allocate;
  assign d_wait_entry  = take_allocate ? free_entry : table_entry;
  assign d_blocked     = take_block;
  assign d_retire      = t_replay && is_request && !d_park;
  assign d_allocate    = take_allocate;
  assign d_victim      = victim;
  assign d_fill        = fill_needed;
  assign d_evict       = (take_allocate && victim_dirty) || flush_evict;
  // A flush step evicts its own way and an allocation its victim, so the kind selects.
  assign d_evict_line  = (t_kind == KIND_FLUSH) ? {tag_read[t_way][26:0], t_set}
                                               : {tag_read[victim][26:0], t_set};
  assign d_merge       = take_merge;
  assign d_merge_entry = table_entry;
  assign d_load_done   = take_hit && !is_store;
  assign d_store_done  = is_store && (take_hit || take_merge || take_allocate);

  // T1: EVENT COUNTERS
  // A load or store line operation counts once, in MISSES when it allocates and in HITS
  // otherwise, so a replay counts only when its earlier passes parked without allocating. The
  // tag compare selects last, so that it reaches the counters through one select.
  logic counted;

  assign counted = is_request && !in_queue && !(t_replay && replay_allocated);

  lsu_late_select #(
    .WIDTH (2)
  ) u_event_select (
    .select    (hit),
    .when_low  ({counted && in_table && is_store, is_request && !in_queue && !in_table && can_allocate}),
    .when_high ({counted, 1'b0}),
    .result    ({hit_event, miss_event})
  );

  // T1: LINE OPERATION FOR THE SLICES
  always_comb begin
    op_kind_next = OP_NONE;
    if (take_hit) begin
      op_kind_next = is_store ? OP_STORE : OP_LOAD;
    end else if (take_merge) begin
      op_kind_next = OP_MERGE;
    end else if (take_allocate) begin
      op_kind_next = is_store ? OP_ALLOC_STORE : OP_ALLOC;
    end else if (d_stage) begin
      op_kind_next = OP_STAGE;
    end
  end

  // The way and the entry are chosen by the operation's kind and the lookups, not by the
  // decision. They differ from the decision's only for an operation that the slice does not
  // execute, or for a way or entry that its kind does not read.
  logic own_way;

  assign own_way       = (t_kind == KIND_STAGE) || (t_kind == KIND_FLUSH);
  assign op_way_next   = own_way ? t_way : (hit ? hit_way : victim);
  assign op_entry_next = (t_kind == KIND_STAGE) ? t_entry : (in_table ? table_entry : free_entry);

  // The slice ports register the hit beside the operation's validity for each outcome, and
  // select after the registers. The tag compare then reaches them without the decision.
  logic reach_slice;

  assign reach_slice        = d_stage || flush_evict;
  assign op_hit_next        = hit;
  assign op_valid_hit_next  = reach_slice || (is_request && !in_queue);
  assign op_valid_miss_next = reach_slice || (is_request && !in_queue && (in_table ? is_store : can_allocate));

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
      assert (((op_kind_next != OP_NONE) || d_evict) == (hit ? op_valid_hit_next : op_valid_miss_next));
      assert (hit_event == ((take_hit || take_merge) && !(t_replay && replay_allocated)));
      assert (miss_event == take_allocate);
      assert (!(t_replay && replay_allocated && take_allocate));
    end
  end
`endif

  assign op_evict_next     = d_evict;
  assign op_set_next       = t_set;
  assign op_mask_next      = t_mask;
  assign op_plane_next     = t_plane;
  assign op_size_next      = t_size;
  assign op_slot_next      = {t_load, t_plane};
  assign op_store_set_next = t_store_set;

  // T1: DIRTY AND PSEUDO-LRU UPDATE
  logic       touch;
  logic [1:0] touch_way;
  logic [3:0] dirty_next;
  logic [2:0] lru_next;
  logic       row_write;

  always_comb begin
    touch      = 1'b0;
    touch_way  = hit_way;
    dirty_next = dirty_row;
    if (take_hit) begin
      touch = 1'b1;
      if (is_store) dirty_next[hit_way] = 1'b1;
    end else if (take_allocate) begin
      touch                   = 1'b1;
      touch_way               = victim;
      dirty_next[victim]      = 1'b0;
    end else if (d_stage) begin
      touch                   = 1'b1;
      touch_way               = t_way;
      dirty_next[t_way]       = stage_dirty;
    end else if (flush_evict) begin
      dirty_next[t_way]       = 1'b0;
    end
  end

  // Each bit of the tree points away from the way last touched.
  always_comb begin
    lru_next = lru_row;
    if (touch) begin
      lru_next[0] = !touch_way[1];
      if (touch_way[1]) begin
        lru_next[2] = !touch_way[0];
      end else begin
        lru_next[1] = !touch_way[0];
      end
    end
  end

  logic row_clear;

  assign row_write = take_hit || take_allocate || d_stage || flush_evict;
  assign row_clear = t_valid && (t_kind == KIND_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= row_write || row_clear;
    end
  end

  always_ff @(posedge clk) begin
    update_set   <= t_set;
    update_dirty <= row_clear ? 4'b0000 : dirty_next;
    update_lru   <= row_clear ? 3'b000 : lru_next;
  end

  // ROW OF THE NEXT OPERATION
  // The row of the operation at C is read as it moves to T1, so that the set decode of the
  // 64 rows lies before T1. A row that T1 or the update register writes at that edge is
  // taken from the value being written, and the T1 outcome only selects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_row <= 4'b0000;
      lru_row   <= 3'b000;
    end else if ((row_write || row_clear) && (t_set == c_set)) begin
      dirty_row <= row_clear ? 4'b0000 : dirty_next;
      lru_row   <= row_clear ? 3'b000 : lru_next;
    end else if (update_valid && (update_set == c_set)) begin
      dirty_row <= update_dirty;
      lru_row   <= update_lru;
    end else begin
      dirty_row <= dirty[c_set];
      lru_row   <= lru[c_set];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && t_valid) begin
      assert (dirty_row == (update_t ? update_dirty : dirty[t_set]));
      assert (lru_row == (update_t ? update_lru : lru[t_set]));
    end
  end
`endif

  // The rows take their reset from a copy registered here, one edge behind, so that their 448
  // flip-flops hang from a short local tree instead of the end of the core reset tree. No row
  // is written in the first cycle after the release, and the tag clear walk rewrites every
  // row after each reset.
  logic rows_rst_n;

  always_ff @(posedge clk) begin
    rows_rst_n <= rst_n;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !rows_rst_n) begin
      assert (!update_valid);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rows_rst_n) begin
      for (int s = 0; s < 64; s++) begin
        dirty[s] <= 4'b0000;
        lru[s]   <= 3'b000;
      end
    end else if (update_valid) begin
      dirty[update_set] <= update_dirty;
      lru[update_set]   <= update_lru;
    end
  end

endmodule
