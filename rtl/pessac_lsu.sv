// Pessac-LSU top level: the spine and four slices.
module pessac_lsu (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // ISSUE
  input  logic          iss_valid,
  output logic          iss_ready,
  input  logic          iss_store,
  input  logic [1:0]    iss_size,
  input  logic [5:0]    iss_tag,
  input  logic [31:0]   iss_mask,
  input  logic [32:0]   iss_base,
  input  logic [383:0]  iss_offset,
  input  logic [1023:0] iss_data,

  // RETURN
  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [5:0]    ret_tag,
  output logic [1:0]    ret_beat,
  output logic          ret_last,
  output logic [1023:0] ret_data,

  // LINE PORT
  output logic          line_out_valid,
  output logic          line_out_write,
  output logic [2:0]    line_out_id,
  output logic [32:0]   line_out_addr,
  output logic [1023:0] line_out_data,
  input  logic          line_out_credit,
  input  logic          line_in_valid,
  input  logic [2:0]    line_in_id,
  input  logic [1023:0] line_in_data,
  output logic          line_in_credit,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Spine chains 17 to 19 are stitched after synthesis.
  input  logic [20:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]   scan_out
);

  localparam int STAGE_DEPTH      = lsu_pkg::STAGE_DEPTH;
  localparam int LINE_OUT_CREDITS = lsu_pkg::LINE_OUT_CREDITS;

  localparam int QUEUE_DEPTH = 12;

  // RESET SYNCHRONIZERS
  logic core_rst_n;
  logic apb_rst_n;

  cell_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[16]),
    .rst_n_out (core_rst_n)
  );

  cell_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[20]),
    .rst_n_out (apb_rst_n)
  );

  // UNIT RESETS
  // Every spine unit takes its synchronous reset from its own copy of the core reset, one edge
  // behind, so that each unit hangs from a short local tree. Synthesis would merge the copies,
  // so they are kept apart. The issue port's gate and the port valid bits of the return and
  // line ports also take the synchronized reset itself, so that they close at once.
  logic       issue_rst_n;
  logic       coalesce_rst_n;
  logic       tag_rst_n;
  logic       miss_rst_n;
  logic       return_rst_n;
  logic       line_rst_n;
  logic [3:0] slice_port_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    issue_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    coalesce_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tag_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    miss_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    return_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    line_rst_n <= core_rst_n;
  end

  for (genvar q = 0; q < 4; q++) begin : g_port_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_port_rst_n[q] <= core_rst_n;
    end
  end

  // Slice chains come out of the slices, and the spine chains are stitched after synthesis.
  assign scan_out[20:16] = 5'd0;

  // ISSUE TO C
  logic          head_valid;
  logic          head_store;
  logic [1:0]    head_size;
  logic [31:0]   head_mask;
  logic [32:0]   head_base;
  logic [383:0]  head_offset;
  logic [3:0]    head_load;
  logic [1:0]    head_store_set;
  logic          head_store_small;
  logic          head_uniform;
  logic [11:0]   head_uniform_offset;
  logic          head_uniform_split;
  logic          head_complete;
  logic          head_last_arriving;
  logic          queue_has_load;
  logic          head_pop;

  // LOAD TABLE
  logic          load_free;
  logic          load_free_two;
  logic [3:0]    load_free_id;
  logic          load_allocate;
  logic [5:0]    load_tag;
  logic [1:0]    load_size;
  logic [31:0]   load_mask;

  // C REGISTER
  logic          c_valid;
  logic [2:0]    c_kind;
  logic [32:0]   c_line;
  logic [1:0]    c_plane;
  logic [31:0]   c_mask;
  logic [1:0]    c_size;
  logic [3:0]    c_load;
  logic [1:0]    c_store_set;
  logic          c_split;
  logic          c_final;
  logic          c_replay;
  logic [3:0]    c_queue_index;
  logic [2:0]    c_entry;
  logic [1:0]    c_way;
  logic [2:0]    ahead_ready;
  logic          head_free_ready;
  logic          head_pop_ready;
  logic          head_split_ready;
  logic          head_uniform_ready;
  logic          accept_possible;
  logic          may_park_c;
  logic          may_park_copy;
  logic [2:0]    c_finish_beats;
  logic          head_fresh;
  logic [11:0]   fresh_uniform_offset;

  // T0 REGISTER
  logic          t_valid;
  logic [2:0]    t_kind;
  logic [32:0]   t_line;
  logic [1:0]    t_plane;
  logic [31:0]   t_mask;
  logic [1:0]    t_size;
  logic [3:0]    t_load;
  logic [1:0]    t_store_set;
  logic          t_split;
  logic          t_replay;
  logic [3:0]    t_queue_index;
  logic [2:0]    t_entry;
  logic          t_load_may_finish;

  // T1 LOOKUPS AND DECISION
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [STAGE_DEPTH-1:0] table_match;
  logic [3:0]    alloc_ways;
  logic [3:0]    busy_ways;
  logic          entry_free;
  logic [2:0]    free_entry;
  logic          evict_free;
  logic [3:0]    credits_free;
  logic          stage_dirty;
  logic          replay_allocated;
  logic          d_park;
  logic          d_park_line;
  logic          d_wait_valid;
  logic [2:0]    d_wait_entry;
  logic          d_blocked;
  logic          d_retire;
  logic          d_allocate;
  logic [1:0]    d_victim;
  logic          d_fill;
  logic          d_evict;
  logic [32:0]   d_evict_line;
  logic          d_merge;
  logic [2:0]    d_merge_entry;
  logic          d_stage;
  logic          d_load_done;
  logic          d_store_done;
  logic          hit_event;
  logic          miss_event;

  // LINE OPERATION TO THE SLICE PORTS
  logic          op_hit_next;
  logic          op_valid_hit_next;
  logic          op_valid_miss_next;
  logic [2:0]    op_kind_next;
  logic          op_evict_next;
  logic [1:0]    op_way_next;
  logic [5:0]    op_set_next;
  logic [31:0]   op_mask_next;
  logic [1:0]    op_plane_next;
  logic [1:0]    op_size_next;
  logic [5:0]    op_slot_next;
  logic [2:0]    op_entry_next;
  logic [1:0]    op_store_set_next;

  // HOLES
  logic          replay_valid;
  logic [32:0]   replay_line;
  logic [1:0]    replay_plane;
  logic [31:0]   replay_mask;
  logic [1:0]    replay_size;
  logic          replay_store;
  logic [3:0]    replay_load;
  logic [1:0]    replay_store_set;
  logic          replay_split;
  logic [3:0]    replay_index;
  logic          replay_taken;
  logic          stage_valid;
  logic [2:0]    stage_entry;
  logic [32:0]   stage_line;
  logic [1:0]    stage_way;
  logic          stage_taken;
  logic          walk_valid;
  logic          walk_flush;
  logic [5:0]    walk_set;
  logic [1:0]    walk_way;
  logic          walk_taken;
  logic [5:0]    probe_set;
  logic [3:0]    probe_dirty;
  logic [4:0]    queue_free;
  logic [4:0]    queue_free_next;

  // LINE PORT
  logic          send_valid;
  logic          send_write;
  logic [7:0]    send_write_copy;
  logic [2:0]    send_id;
  logic [32:0]   send_line;
  logic [3:0]    line_credits;
  logic          credit_returned;
  logic          ev_capture;
  logic          fill_in_valid;
  logic [2:0]    fill_in_id;
  logic          fill_accept;
  logic          fill_id_error;
  logic [2:0]    fill_id;

  // SLICE DATA BUSES
  logic          st_valid_next;
  logic [1:0]    st_set_next;
  logic [1:0]    st_beat_next;
  logic [1:0]    st_size_next;
  logic [1023:0] st_data_next;
  logic          fill_valid_next;
  logic [2:0]    fill_entry_next;
  logic [1023:0] fill_data_next;
  logic          rd_valid_next;
  logic [5:0]    rd_slot_next;
  logic [1:0]    rd_beat_next;
  logic [1:0]    rd_size_next;
  logic [31:0]   rd_mask_next;
  logic          ld_capture;
  logic [1023:0] ld_held;
  logic [1023:0] ev_held;

  // STATUS
  logic          cmd_flush;
  logic          cmd_invalidate;
  logic          flush_busy;
  logic          invalidate_busy;
  logic          clear_busy;
  logic          walk_block_ahead;
  logic [2:0]    entries_used;
  logic          issue_idle;
  logic          store_idle;
  logic          return_idle;
  logic [6:0]    waiting_kept;
  logic [6:0]    waiting_dropped;
  logic          drop_possible;
  logic          hold_possible;

  // ISSUE
  lsu_issue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk                (clk),
    .rst_n              (issue_rst_n),
    .port_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .iss_valid          (iss_valid),
    .iss_ready          (iss_ready),
    .iss_store          (iss_store),
    .iss_size           (iss_size),
    .iss_tag            (iss_tag),
    .iss_mask           (iss_mask),
    .iss_base           (iss_base),
    .iss_offset         (iss_offset),
    .iss_data           (iss_data),
    .head_valid         (head_valid),
    .head_store         (head_store),
    .head_size          (head_size),
    .head_mask          (head_mask),
    .head_base          (head_base),
    .head_offset        (head_offset),
    .head_load          (head_load),
    .head_store_set     (head_store_set),
    .head_store_small   (head_store_small),
    .head_uniform       (head_uniform),
    .head_uniform_offset (head_uniform_offset),
    .head_fresh         (head_fresh),
    .fresh_uniform_offset (fresh_uniform_offset),
    .head_uniform_split (head_uniform_split),
    .head_complete      (head_complete),
    .head_last_arriving (head_last_arriving),
    .queue_has_load     (queue_has_load),
    .head_pop           (head_pop),
    .load_free          (load_free),
    .load_free_id       (load_free_id),
    .load_allocate      (load_allocate),
    .load_tag           (load_tag),
    .load_size          (load_size),
    .load_mask          (load_mask),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_replay           (c_replay),
    .c_final            (c_final),
    .c_store_set        (c_store_set),
    .c_store_small      (c_plane[0]),
    .c_finish_beats     (c_finish_beats),
    .d_store_done       (d_store_done),
    .t_store_set        (t_store_set),
    .t_store_small      (t_plane[0]),
    .t_size             (t_size),
    .t_load_may_finish  (t_load_may_finish),
    .entries_used       (entries_used),
    .evict_free         (evict_free),
    .credits_free       (credits_free),
    .d_park             (d_park),
    .d_evict            (d_evict),
    .d_allocate         (d_allocate),
    .ahead_ready        (ahead_ready),
    .head_free_ready    (head_free_ready),
    .head_pop_ready     (head_pop_ready),
    .head_split_ready   (head_split_ready),
    .head_uniform_ready (head_uniform_ready),
    .accept_possible    (accept_possible),
    .queue_free_next    (queue_free_next),
    .c_may_park         (may_park_copy),
    .load_free_two      (load_free_two),
    .waiting_kept       (waiting_kept),
    .waiting_dropped    (waiting_dropped),
    .drop_possible      (drop_possible),
    .hold_possible      (hold_possible),
    .ret_ready          (ret_ready),
    .hole_wanted        (stage_valid || replay_valid || d_park_line),
    .walk_block_ahead   (walk_block_ahead),
    .st_valid_next      (st_valid_next),
    .st_set_next        (st_set_next),
    .st_beat_next       (st_beat_next),
    .st_size_next       (st_size_next),
    .st_data_next       (st_data_next),
    .issue_idle         (issue_idle),
    .store_idle         (store_idle)
  );

  // C STAGE
  lsu_coalesce u_coalesce (
    .clk                (clk),
    .rst_n              (coalesce_rst_n),
    .head_valid         (head_valid),
    .head_store         (head_store),
    .head_size          (head_size),
    .head_mask          (head_mask),
    .head_base          (head_base),
    .head_offset        (head_offset),
    .head_load          (head_load),
    .head_store_set     (head_store_set),
    .head_store_small   (head_store_small),
    .head_uniform       (head_uniform),
    .head_uniform_offset (head_uniform_offset),
    .head_fresh         (head_fresh),
    .fresh_uniform_offset (fresh_uniform_offset),
    .head_uniform_split (head_uniform_split),
    .head_complete      (head_complete),
    .head_last_arriving (head_last_arriving),
    .queue_has_load     (queue_has_load),
    .head_pop           (head_pop),
    .replay_valid       (replay_valid),
    .replay_line        (replay_line),
    .replay_plane       (replay_plane),
    .replay_mask        (replay_mask),
    .replay_size        (replay_size),
    .replay_store       (replay_store),
    .replay_load        (replay_load),
    .replay_store_set   (replay_store_set),
    .replay_split       (replay_split),
    .replay_index       (replay_index),
    .replay_taken       (replay_taken),
    .stage_valid        (stage_valid),
    .stage_entry        (stage_entry),
    .stage_line         (stage_line),
    .stage_way          (stage_way),
    .stage_taken        (stage_taken),
    .walk_valid         (walk_valid),
    .walk_flush         (walk_flush),
    .walk_set           (walk_set),
    .walk_way           (walk_way),
    .walk_taken         (walk_taken),
    .queue_free         (queue_free),
    .queue_free_next    (queue_free_next),
    .t_valid            (t_valid),
    .t_kind             (t_kind),
    .t_replay           (t_replay),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_line             (c_line),
    .c_plane            (c_plane),
    .c_mask             (c_mask),
    .c_size             (c_size),
    .c_load             (c_load),
    .c_store_set        (c_store_set),
    .c_split            (c_split),
    .c_final            (c_final),
    .c_replay           (c_replay),
    .c_queue_index      (c_queue_index),
    .c_entry            (c_entry),
    .c_way              (c_way),
    .accept_possible    (accept_possible),
    .head_uniform_ready (head_uniform_ready),
    .ahead_ready        (ahead_ready),
    .head_free_ready    (head_free_ready),
    .head_pop_ready     (head_pop_ready),
    .head_split_ready   (head_split_ready),
    .may_park_c         (may_park_c),
    .may_park_copy      (may_park_copy),
    .c_finish_beats     (c_finish_beats)
  );

  // TAG PIPELINE
  lsu_tag_pipe #(
    .STAGE_DEPTH (STAGE_DEPTH),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_tag_pipe (
    .clk                (clk),
    .rst_n              (tag_rst_n),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_line             (c_line),
    .c_plane            (c_plane),
    .c_mask             (c_mask),
    .c_size             (c_size),
    .c_load             (c_load),
    .c_store_set        (c_store_set),
    .c_split            (c_split),
    .c_final            (c_final),
    .c_replay           (c_replay),
    .c_queue_index      (c_queue_index),
    .c_entry            (c_entry),
    .c_way              (c_way),
    .t_valid            (t_valid),
    .t_kind             (t_kind),
    .t_line             (t_line),
    .t_plane            (t_plane),
    .t_mask             (t_mask),
    .t_size             (t_size),
    .t_load             (t_load),
    .t_store_set        (t_store_set),
    .t_split            (t_split),
    .t_replay           (t_replay),
    .t_queue_index      (t_queue_index),
    .t_entry            (t_entry),
    .t_load_may_finish  (t_load_may_finish),
    .queue_match        (queue_match),
    .table_match        (table_match),
    .alloc_ways         (alloc_ways),
    .busy_ways          (busy_ways),
    .entry_free         (entry_free),
    .free_entry         (free_entry),
    .evict_free         (evict_free),
    .credits_free       (credits_free),
    .stage_dirty        (stage_dirty),
    .replay_allocated   (replay_allocated),
    .d_park             (d_park),
    .d_park_line        (d_park_line),
    .d_wait_valid       (d_wait_valid),
    .d_wait_entry       (d_wait_entry),
    .d_blocked          (d_blocked),
    .d_retire           (d_retire),
    .d_allocate         (d_allocate),
    .d_victim           (d_victim),
    .d_fill             (d_fill),
    .d_evict            (d_evict),
    .d_evict_line       (d_evict_line),
    .d_merge            (d_merge),
    .d_merge_entry      (d_merge_entry),
    .d_stage            (d_stage),
    .d_load_done        (d_load_done),
    .d_store_done       (d_store_done),
    .hit_event          (hit_event),
    .miss_event         (miss_event),
    .op_hit_next        (op_hit_next),
    .op_valid_hit_next  (op_valid_hit_next),
    .op_valid_miss_next (op_valid_miss_next),
    .op_kind_next       (op_kind_next),
    .op_evict_next      (op_evict_next),
    .op_way_next        (op_way_next),
    .op_set_next        (op_set_next),
    .op_mask_next       (op_mask_next),
    .op_plane_next      (op_plane_next),
    .op_size_next       (op_size_next),
    .op_slot_next       (op_slot_next),
    .op_entry_next      (op_entry_next),
    .op_store_set_next  (op_store_set_next),
    .probe_set          (probe_set),
    .probe_dirty        (probe_dirty)
  );

  // MISS TABLE AND REPLAY QUEUE
  lsu_miss #(
    .STAGE_DEPTH      (STAGE_DEPTH),
    .QUEUE_DEPTH      (QUEUE_DEPTH),
    .LINE_OUT_CREDITS (LINE_OUT_CREDITS)
  ) u_miss (
    .clk                (clk),
    .rst_n              (miss_rst_n),
    .c_line             (c_line),
    .c_replay           (c_replay),
    .c_queue_index      (c_queue_index),
    .t_valid            (t_valid),
    .t_kind             (t_kind),
    .t_line             (t_line),
    .t_plane            (t_plane),
    .t_mask             (t_mask),
    .t_size             (t_size),
    .t_load             (t_load),
    .t_store_set        (t_store_set),
    .t_split            (t_split),
    .t_replay           (t_replay),
    .t_queue_index      (t_queue_index),
    .t_entry            (t_entry),
    .queue_match        (queue_match),
    .table_match        (table_match),
    .alloc_ways         (alloc_ways),
    .busy_ways          (busy_ways),
    .entry_free         (entry_free),
    .free_entry         (free_entry),
    .evict_free         (evict_free),
    .credits_free       (credits_free),
    .stage_dirty        (stage_dirty),
    .replay_allocated   (replay_allocated),
    .d_park             (d_park),
    .d_wait_valid       (d_wait_valid),
    .d_wait_entry       (d_wait_entry),
    .d_blocked          (d_blocked),
    .d_retire           (d_retire),
    .d_allocate         (d_allocate),
    .d_victim           (d_victim),
    .d_fill             (d_fill),
    .d_evict            (d_evict),
    .d_evict_line       (d_evict_line),
    .d_merge            (d_merge),
    .d_merge_entry      (d_merge_entry),
    .d_stage            (d_stage),
    .replay_valid       (replay_valid),
    .replay_line        (replay_line),
    .replay_plane       (replay_plane),
    .replay_mask        (replay_mask),
    .replay_size        (replay_size),
    .replay_store       (replay_store),
    .replay_load        (replay_load),
    .replay_store_set   (replay_store_set),
    .replay_split       (replay_split),
    .replay_index       (replay_index),
    .replay_taken       (replay_taken),
    .stage_valid        (stage_valid),
    .stage_entry        (stage_entry),
    .stage_line         (stage_line),
    .stage_way          (stage_way),
    .stage_taken        (stage_taken),
    .walk_valid         (walk_valid),
    .walk_flush         (walk_flush),
    .walk_set           (walk_set),
    .walk_way           (walk_way),
    .walk_taken         (walk_taken),
    .probe_set          (probe_set),
    .probe_dirty        (probe_dirty),
    .queue_free         (queue_free),
    .queue_free_next    (queue_free_next),
    .send_valid         (send_valid),
    .send_write         (send_write),
    .send_write_copy    (send_write_copy),
    .send_id            (send_id),
    .send_line          (send_line),
    .line_credits       (line_credits),
    .credit_returned    (credit_returned),
    .ev_capture         (ev_capture),
    .fill_in_valid      (fill_in_valid),
    .fill_in_id         (fill_in_id),
    .fill_accept        (fill_accept),
    .fill_id_error      (fill_id_error),
    .fill_id            (fill_id),
    .cmd_flush          (cmd_flush),
    .cmd_invalidate     (cmd_invalidate),
    .c_valid            (c_valid),
    .issue_idle         (issue_idle),
    .return_idle        (return_idle),
    .store_idle         (store_idle),
    .flush_busy         (flush_busy),
    .invalidate_busy    (invalidate_busy),
    .clear_busy         (clear_busy),
    .walk_block_ahead   (walk_block_ahead),
    .entries_used       (entries_used)
  );

  // RETURN
  lsu_return u_return (
    .clk                (clk),
    .rst_n              (return_rst_n),
    .port_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .load_free          (load_free),
    .load_free_two      (load_free_two),
    .load_free_id       (load_free_id),
    .load_allocate      (load_allocate),
    .load_tag           (load_tag),
    .load_size          (load_size),
    .load_mask          (load_mask),
    .c_valid            (c_valid),
    .c_kind             (c_kind),
    .c_replay           (c_replay),
    .c_final            (c_final),
    .c_load             (c_load),
    .d_load_done        (d_load_done),
    .t_load             (t_load),
    .rd_valid_next      (rd_valid_next),
    .rd_slot_next       (rd_slot_next),
    .rd_beat_next       (rd_beat_next),
    .rd_size_next       (rd_size_next),
    .rd_mask_next       (rd_mask_next),
    .ld_capture         (ld_capture),
    .ld_held            (ld_held),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_tag            (ret_tag),
    .ret_beat           (ret_beat),
    .ret_last           (ret_last),
    .ret_data           (ret_data),
    .waiting_kept       (waiting_kept),
    .waiting_dropped    (waiting_dropped),
    .drop_possible      (drop_possible),
    .hold_possible      (hold_possible),
    .return_idle        (return_idle)
  );

  // LINE PORT
  lsu_line_port #(
    .LINE_OUT_CREDITS (LINE_OUT_CREDITS)
  ) u_line_port (
    .clk                (clk),
    .rst_n              (line_rst_n),
    .port_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .send_valid         (send_valid),
    .send_write         (send_write),
    .send_write_copy    (send_write_copy),
    .send_id            (send_id),
    .send_line          (send_line),
    .ev_held            (ev_held),
    .line_credits       (line_credits),
    .credit_returned    (credit_returned),
    .line_out_valid     (line_out_valid),
    .line_out_write     (line_out_write),
    .line_out_id        (line_out_id),
    .line_out_addr      (line_out_addr),
    .line_out_data      (line_out_data),
    .line_out_credit    (line_out_credit),
    .line_in_valid      (line_in_valid),
    .line_in_id         (line_in_id),
    .line_in_data       (line_in_data),
    .line_in_credit     (line_in_credit),
    .fill_in_valid      (fill_in_valid),
    .fill_in_id         (fill_in_id),
    .fill_accept        (fill_accept),
    .fill_valid_next    (fill_valid_next),
    .fill_entry_next    (fill_entry_next),
    .fill_data_next     (fill_data_next)
  );

  // APB REGISTERS
  lsu_apb u_apb (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .cmd_flush          (cmd_flush),
    .cmd_invalidate     (cmd_invalidate),
    .flush_busy         (flush_busy),
    .invalidate_busy    (invalidate_busy),
    .clear_busy         (clear_busy),
    .entries_used       (entries_used),
    .hit_event          (hit_event),
    .miss_event         (miss_event),
    .evict_event        (send_valid && send_write),
    .fill_id_error      (fill_id_error),
    .fill_id            (fill_id)
  );

  // SLICE 0 (NW)
  logic [7:0]   op_mask_0;
  logic [2:0]   op_kind_0;
  logic         op_valid_0;
  logic         op_evict_0;
  logic [1:0]   op_way_0;
  logic [5:0]   op_set_0;
  logic [1:0]   op_plane_0;
  logic [1:0]   op_size_0;
  logic [5:0]   op_slot_0;
  logic [2:0]   op_entry_0;
  logic [1:0]   op_store_set_0;
  logic         st_valid_0;
  logic [1:0]   st_set_0;
  logic [1:0]   st_beat_0;
  logic [1:0]   st_size_0;
  logic [255:0] st_data_0;
  logic         fill_valid_0;
  logic [2:0]   fill_entry_0;
  logic [255:0] fill_data_0;
  logic         rd_valid_0;
  logic [5:0]   rd_slot_0;
  logic [1:0]   rd_beat_0;
  logic [1:0]   rd_size_0;
  logic [7:0]   rd_mask_0;
  logic [255:0] ld_data_0;
  logic [255:0] ev_data_0;

  lsu_slice_port u_port0 (
    .clk                (clk),
    .rst_n              (slice_port_rst_n[0]),
    .scan_en            (scan_en),
    .op_hit_next        (op_hit_next),
    .op_valid_hit_next  (op_valid_hit_next),
    .op_valid_miss_next (op_valid_miss_next),
    .op_kind_next       (op_kind_next),
    .op_evict_next      (op_evict_next),
    .op_way_next        (op_way_next),
    .op_set_next        (op_set_next),
    .op_mask_next       (op_mask_next[8*0 +: 8]),
    .op_plane_next      (op_plane_next),
    .op_size_next       (op_size_next),
    .op_slot_next       (op_slot_next),
    .op_entry_next      (op_entry_next),
    .op_store_set_next  (op_store_set_next),
    .st_valid_next      (st_valid_next),
    .st_set_next        (st_set_next),
    .st_beat_next       (st_beat_next),
    .st_size_next       (st_size_next),
    .st_data_next       (st_data_next[256*0 +: 256]),
    .fill_valid_next    (fill_valid_next),
    .fill_entry_next    (fill_entry_next),
    .fill_data_next     (fill_data_next[256*0 +: 256]),
    .rd_valid_next      (rd_valid_next),
    .rd_slot_next       (rd_slot_next),
    .rd_beat_next       (rd_beat_next),
    .rd_size_next       (rd_size_next),
    .rd_mask_next       (rd_mask_next[8*0 +: 8]),
    .ld_capture         (ld_capture),
    .ev_capture         (ev_capture),
    .op_valid           (op_valid_0),
    .op_kind            (op_kind_0),
    .op_evict           (op_evict_0),
    .op_way             (op_way_0),
    .op_set             (op_set_0),
    .op_mask            (op_mask_0),
    .op_plane           (op_plane_0),
    .op_size            (op_size_0),
    .op_slot            (op_slot_0),
    .op_entry           (op_entry_0),
    .op_store_set       (op_store_set_0),
    .st_valid           (st_valid_0),
    .st_set             (st_set_0),
    .st_beat            (st_beat_0),
    .st_size            (st_size_0),
    .st_data            (st_data_0),
    .fill_valid         (fill_valid_0),
    .fill_entry         (fill_entry_0),
    .fill_data          (fill_data_0),
    .rd_valid           (rd_valid_0),
    .rd_slot            (rd_slot_0),
    .rd_beat            (rd_beat_0),
    .rd_size            (rd_size_0),
    .rd_mask            (rd_mask_0),
    .ld_data            (ld_data_0),
    .ev_data            (ev_data_0),
    .ld_held            (ld_held[256*0 +: 256]),
    .ev_held            (ev_held[256*0 +: 256])
  );

  lsu_slice u_slice0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*0 +: 4]),
    .scan_out     (scan_out[4*0 +: 4]),
    .op_valid     (op_valid_0),
    .op_kind      (op_kind_0),
    .op_evict     (op_evict_0),
    .op_way       (op_way_0),
    .op_set       (op_set_0),
    .op_mask      (op_mask_0),
    .op_plane     (op_plane_0),
    .op_size      (op_size_0),
    .op_slot      (op_slot_0),
    .op_entry     (op_entry_0),
    .op_store_set (op_store_set_0),
    .st_valid     (st_valid_0),
    .st_set       (st_set_0),
    .st_beat      (st_beat_0),
    .st_size      (st_size_0),
    .st_data      (st_data_0),
    .fill_valid   (fill_valid_0),
    .fill_entry   (fill_entry_0),
    .fill_data    (fill_data_0),
    .rd_valid     (rd_valid_0),
    .rd_slot      (rd_slot_0),
    .rd_beat      (rd_beat_0),
    .rd_size      (rd_size_0),
    .rd_mask      (rd_mask_0),
    .ld_data      (ld_data_0),
    .ev_data      (ev_data_0)
  );

  // SLICE 1 (NE)
  logic [7:0]   op_mask_1;
  logic [2:0]   op_kind_1;
  logic         op_valid_1;
  logic         op_evict_1;
  logic [1:0]   op_way_1;
  logic [5:0]   op_set_1;
  logic [1:0]   op_plane_1;
  logic [1:0]   op_size_1;
  logic [5:0]   op_slot_1;
  logic [2:0]   op_entry_1;
  logic [1:0]   op_store_set_1;
  logic         st_valid_1;
  logic [1:0]   st_set_1;
  logic [1:0]   st_beat_1;
  logic [1:0]   st_size_1;
  logic [255:0] st_data_1;
  logic         fill_valid_1;
  logic [2:0]   fill_entry_1;
  logic [255:0] fill_data_1;
  logic         rd_valid_1;
  logic [5:0]   rd_slot_1;
  logic [1:0]   rd_beat_1;
  logic [1:0]   rd_size_1;
  logic [7:0]   rd_mask_1;
  logic [255:0] ld_data_1;
  logic [255:0] ev_data_1;

  lsu_slice_port u_port1 (
    .clk                (clk),
    .rst_n              (slice_port_rst_n[1]),
    .scan_en            (scan_en),
    .op_hit_next        (op_hit_next),
    .op_valid_hit_next  (op_valid_hit_next),
    .op_valid_miss_next (op_valid_miss_next),
    .op_kind_next       (op_kind_next),
    .op_evict_next      (op_evict_next),
    .op_way_next        (op_way_next),
    .op_set_next        (op_set_next),
    .op_mask_next       (op_mask_next[8*1 +: 8]),
    .op_plane_next      (op_plane_next),
    .op_size_next       (op_size_next),
    .op_slot_next       (op_slot_next),
    .op_entry_next      (op_entry_next),
    .op_store_set_next  (op_store_set_next),
    .st_valid_next      (st_valid_next),
    .st_set_next        (st_set_next),
    .st_beat_next       (st_beat_next),
    .st_size_next       (st_size_next),
    .st_data_next       (st_data_next[256*1 +: 256]),
    .fill_valid_next    (fill_valid_next),
    .fill_entry_next    (fill_entry_next),
    .fill_data_next     (fill_data_next[256*1 +: 256]),
    .rd_valid_next      (rd_valid_next),
    .rd_slot_next       (rd_slot_next),
    .rd_beat_next       (rd_beat_next),
    .rd_size_next       (rd_size_next),
    .rd_mask_next       (rd_mask_next[8*1 +: 8]),
    .ld_capture         (ld_capture),
    .ev_capture         (ev_capture),
    .op_valid           (op_valid_1),
    .op_kind            (op_kind_1),
    .op_evict           (op_evict_1),
    .op_way             (op_way_1),
    .op_set             (op_set_1),
    .op_mask            (op_mask_1),
    .op_plane           (op_plane_1),
    .op_size            (op_size_1),
    .op_slot            (op_slot_1),
    .op_entry           (op_entry_1),
    .op_store_set       (op_store_set_1),
    .st_valid           (st_valid_1),
    .st_set             (st_set_1),
    .st_beat            (st_beat_1),
    .st_size            (st_size_1),
    .st_data            (st_data_1),
    .fill_valid         (fill_valid_1),
    .fill_entry         (fill_entry_1),
    .fill_data          (fill_data_1),
    .rd_valid           (rd_valid_1),
    .rd_slot            (rd_slot_1),
    .rd_beat            (rd_beat_1),
    .rd_size            (rd_size_1),
    .rd_mask            (rd_mask_1),
    .ld_data            (ld_data_1),
    .ev_data            (ev_data_1),
    .ld_held            (ld_held[256*1 +: 256]),
    .ev_held            (ev_held[256*1 +: 256])
  );

  lsu_slice u_slice1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*1 +: 4]),
    .scan_out     (scan_out[4*1 +: 4]),
    .op_valid     (op_valid_1),
    .op_kind      (op_kind_1),
    .op_evict     (op_evict_1),
    .op_way       (op_way_1),
    .op_set       (op_set_1),
    .op_mask      (op_mask_1),
    .op_plane     (op_plane_1),
    .op_size      (op_size_1),
    .op_slot      (op_slot_1),
    .op_entry     (op_entry_1),
    .op_store_set (op_store_set_1),
    .st_valid     (st_valid_1),
    .st_set       (st_set_1),
    .st_beat      (st_beat_1),
    .st_size      (st_size_1),
    .st_data      (st_data_1),
    .fill_valid   (fill_valid_1),
    .fill_entry   (fill_entry_1),
    .fill_data    (fill_data_1),
    .rd_valid     (rd_valid_1),
    .rd_slot      (rd_slot_1),
    .rd_beat      (rd_beat_1),
    .rd_size      (rd_size_1),
    .rd_mask      (rd_mask_1),
    .ld_data      (ld_data_1),
    .ev_data      (ev_data_1)
  );

  // SLICE 2 (SW)
  logic [7:0]   op_mask_2;
  logic [2:0]   op_kind_2;
  logic         op_valid_2;
  logic         op_evict_2;
  logic [1:0]   op_way_2;
  logic [5:0]   op_set_2;
  logic [1:0]   op_plane_2;
  logic [1:0]   op_size_2;
  logic [5:0]   op_slot_2;
  logic [2:0]   op_entry_2;
  logic [1:0]   op_store_set_2;
  logic         st_valid_2;
  logic [1:0]   st_set_2;
  logic [1:0]   st_beat_2;
  logic [1:0]   st_size_2;
  logic [255:0] st_data_2;
  logic         fill_valid_2;
  logic [2:0]   fill_entry_2;
  logic [255:0] fill_data_2;
  logic         rd_valid_2;
  logic [5:0]   rd_slot_2;
  logic [1:0]   rd_beat_2;
  logic [1:0]   rd_size_2;
  logic [7:0]   rd_mask_2;
  logic [255:0] ld_data_2;
  logic [255:0] ev_data_2;

  lsu_slice_port u_port2 (
    .clk                (clk),
    .rst_n              (slice_port_rst_n[2]),
    .scan_en            (scan_en),
    .op_hit_next        (op_hit_next),
    .op_valid_hit_next  (op_valid_hit_next),
    .op_valid_miss_next (op_valid_miss_next),
    .op_kind_next       (op_kind_next),
    .op_evict_next      (op_evict_next),
    .op_way_next        (op_way_next),
    .op_set_next        (op_set_next),
    .op_mask_next       (op_mask_next[8*2 +: 8]),
    .op_plane_next      (op_plane_next),
    .op_size_next       (op_size_next),
    .op_slot_next       (op_slot_next),
    .op_entry_next      (op_entry_next),
    .op_store_set_next  (op_store_set_next),
    .st_valid_next      (st_valid_next),
    .st_set_next        (st_set_next),
    .st_beat_next       (st_beat_next),
    .st_size_next       (st_size_next),
    .st_data_next       (st_data_next[256*2 +: 256]),
    .fill_valid_next    (fill_valid_next),
    .fill_entry_next    (fill_entry_next),
    .fill_data_next     (fill_data_next[256*2 +: 256]),
    .rd_valid_next      (rd_valid_next),
    .rd_slot_next       (rd_slot_next),
    .rd_beat_next       (rd_beat_next),
    .rd_size_next       (rd_size_next),
    .rd_mask_next       (rd_mask_next[8*2 +: 8]),
    .ld_capture         (ld_capture),
    .ev_capture         (ev_capture),
    .op_valid           (op_valid_2),
    .op_kind            (op_kind_2),
    .op_evict           (op_evict_2),
    .op_way             (op_way_2),
    .op_set             (op_set_2),
    .op_mask            (op_mask_2),
    .op_plane           (op_plane_2),
    .op_size            (op_size_2),
    .op_slot            (op_slot_2),
    .op_entry           (op_entry_2),
    .op_store_set       (op_store_set_2),
    .st_valid           (st_valid_2),
    .st_set             (st_set_2),
    .st_beat            (st_beat_2),
    .st_size            (st_size_2),
    .st_data            (st_data_2),
    .fill_valid         (fill_valid_2),
    .fill_entry         (fill_entry_2),
    .fill_data          (fill_data_2),
    .rd_valid           (rd_valid_2),
    .rd_slot            (rd_slot_2),
    .rd_beat            (rd_beat_2),
    .rd_size            (rd_size_2),
    .rd_mask            (rd_mask_2),
    .ld_data            (ld_data_2),
    .ev_data            (ev_data_2),
    .ld_held            (ld_held[256*2 +: 256]),
    .ev_held            (ev_held[256*2 +: 256])
  );

  lsu_slice u_slice2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*2 +: 4]),
    .scan_out     (scan_out[4*2 +: 4]),
    .op_valid     (op_valid_2),
    .op_kind      (op_kind_2),
    .op_evict     (op_evict_2),
    .op_way       (op_way_2),
    .op_set       (op_set_2),
    .op_mask      (op_mask_2),
    .op_plane     (op_plane_2),
    .op_size      (op_size_2),
    .op_slot      (op_slot_2),
    .op_entry     (op_entry_2),
    .op_store_set (op_store_set_2),
    .st_valid     (st_valid_2),
    .st_set       (st_set_2),
    .st_beat      (st_beat_2),
    .st_size      (st_size_2),
    .st_data      (st_data_2),
    .fill_valid   (fill_valid_2),
    .fill_entry   (fill_entry_2),
    .fill_data    (fill_data_2),
    .rd_valid     (rd_valid_2),
    .rd_slot      (rd_slot_2),
    .rd_beat      (rd_beat_2),
    .rd_size      (rd_size_2),
    .rd_mask      (rd_mask_2),
    .ld_data      (ld_data_2),
    .ev_data      (ev_data_2)
  );

  // SLICE 3 (SE)
  logic [7:0]   op_mask_3;
  logic [2:0]   op_kind_3;
  logic         op_valid_3;
  logic         op_evict_3;
  logic [1:0]   op_way_3;
  logic [5:0]   op_set_3;
  logic [1:0]   op_plane_3;
  logic [1:0]   op_size_3;
  logic [5:0]   op_slot_3;
  logic [2:0]   op_entry_3;
  logic [1:0]   op_store_set_3;
  logic         st_valid_3;
  logic [1:0]   st_set_3;
  logic [1:0]   st_beat_3;
  logic [1:0]   st_size_3;
  logic [255:0] st_data_3;
  logic         fill_valid_3;
  logic [2:0]   fill_entry_3;
  logic [255:0] fill_data_3;
  logic         rd_valid_3;
  logic [5:0]   rd_slot_3;
  logic [1:0]   rd_beat_3;
  logic [1:0]   rd_size_3;
  logic [7:0]   rd_mask_3;
  logic [255:0] ld_data_3;
  logic [255:0] ev_data_3;

  lsu_slice_port u_port3 (
    .clk                (clk),
    .rst_n              (slice_port_rst_n[3]),
    .scan_en            (scan_en),
    .op_hit_next        (op_hit_next),
    .op_valid_hit_next  (op_valid_hit_next),
    .op_valid_miss_next (op_valid_miss_next),
    .op_kind_next       (op_kind_next),
    .op_evict_next      (op_evict_next),
    .op_way_next        (op_way_next),
    .op_set_next        (op_set_next),
    .op_mask_next       (op_mask_next[8*3 +: 8]),
    .op_plane_next      (op_plane_next),
    .op_size_next       (op_size_next),
    .op_slot_next       (op_slot_next),
    .op_entry_next      (op_entry_next),
    .op_store_set_next  (op_store_set_next),
    .st_valid_next      (st_valid_next),
    .st_set_next        (st_set_next),
    .st_beat_next       (st_beat_next),
    .st_size_next       (st_size_next),
    .st_data_next       (st_data_next[256*3 +: 256]),
    .fill_valid_next    (fill_valid_next),
    .fill_entry_next    (fill_entry_next),
    .fill_data_next     (fill_data_next[256*3 +: 256]),
    .rd_valid_next      (rd_valid_next),
    .rd_slot_next       (rd_slot_next),
    .rd_beat_next       (rd_beat_next),
    .rd_size_next       (rd_size_next),
    .rd_mask_next       (rd_mask_next[8*3 +: 8]),
    .ld_capture         (ld_capture),
    .ev_capture         (ev_capture),
    .op_valid           (op_valid_3),
    .op_kind            (op_kind_3),
    .op_evict           (op_evict_3),
    .op_way             (op_way_3),
    .op_set             (op_set_3),
    .op_mask            (op_mask_3),
    .op_plane           (op_plane_3),
    .op_size            (op_size_3),
    .op_slot            (op_slot_3),
    .op_entry           (op_entry_3),
    .op_store_set       (op_store_set_3),
    .st_valid           (st_valid_3),
    .st_set             (st_set_3),
    .st_beat            (st_beat_3),
    .st_size            (st_size_3),
    .st_data            (st_data_3),
    .fill_valid         (fill_valid_3),
    .fill_entry         (fill_entry_3),
    .fill_data          (fill_data_3),
    .rd_valid           (rd_valid_3),
    .rd_slot            (rd_slot_3),
    .rd_beat            (rd_beat_3),
    .rd_size            (rd_size_3),
    .rd_mask            (rd_mask_3),
    .ld_data            (ld_data_3),
    .ev_data            (ev_data_3),
    .ld_held            (ld_held[256*3 +: 256]),
    .ev_held            (ev_held[256*3 +: 256])
  );

  lsu_slice u_slice3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*3 +: 4]),
    .scan_out     (scan_out[4*3 +: 4]),
    .op_valid     (op_valid_3),
    .op_kind      (op_kind_3),
    .op_evict     (op_evict_3),
    .op_way       (op_way_3),
    .op_set       (op_set_3),
    .op_mask      (op_mask_3),
    .op_plane     (op_plane_3),
    .op_size      (op_size_3),
    .op_slot      (op_slot_3),
    .op_entry     (op_entry_3),
    .op_store_set (op_store_set_3),
    .st_valid     (st_valid_3),
    .st_set       (st_set_3),
    .st_beat      (st_beat_3),
    .st_size      (st_size_3),
    .st_data      (st_data_3),
    .fill_valid   (fill_valid_3),
    .fill_entry   (fill_entry_3),
    .fill_data    (fill_data_3),
    .rd_valid     (rd_valid_3),
    .rd_slot      (rd_slot_3),
    .rd_beat      (rd_beat_3),
    .rd_size      (rd_size_3),
    .rd_mask      (rd_mask_3),
    .ld_data      (ld_data_3),
    .ev_data      (ev_data_3)
  );

`ifndef SYNTHESIS
  // ASSERTION START
  // The unit resets are flip-flop copies that power up at random, so the assertions are
  // checked only after the issue unit's reset has been asserted once. Synthesis never sees
  // the flag.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!issue_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // STORE SET READS
  // Seen at slice 0, a set is written two edges after its beat leaves the slice port, and read
  // at D, one edge after the operation leaves it. When a store's first beat enters the issue
  // data register, the operations that the set still owes to earlier stores are counted, and
  // every one of them must be read by the edge at which the beat is written.
  localparam logic [2:0] KIND_STORE     = 3'd1;   // at C
  localparam logic [2:0] OP_STORE       = 3'd2;   // at the slice
  localparam logic [2:0] OP_MERGE       = 3'd3;
  localparam logic [2:0] OP_ALLOC_STORE = 3'd5;

  logic [2:0] set_written;          // written at the next edge
  logic [2:0] set_read;             // read at D at the next edge
  logic [4:0] set_unread [3];       // issued at C and not yet read
  logic [4:0] set_owed   [3];       // the same, for the stores before the set's present one

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      set_written[s] <= st_valid_0 && (st_set_0 == 2'(s));
      set_read[s]    <= op_valid_0 && (op_store_set_0 == 2'(s))
                        && ((op_kind_0 == OP_STORE) || (op_kind_0 == OP_MERGE) || (op_kind_0 == OP_ALLOC_STORE));
    end
  end

  always_ff @(posedge clk) begin
    if (!issue_rst_n || !slice_port_rst_n[0]) begin
      for (int s = 0; s < 3; s++) begin
        set_unread[s] <= 5'd0;
        set_owed[s]   <= 5'd0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        logic [4:0] unread;
        logic [4:0] owed;
        unread = set_unread[s] + 5'(c_valid && !c_replay && (c_kind == KIND_STORE) && (c_store_set == 2'(s)))
                 - 5'(set_read[s]);
        owed   = (set_owed[s] == 5'd0) ? 5'd0 : set_owed[s] - 5'(set_read[s]);
        set_unread[s] <= unread;
        set_owed[s]   <= (st_valid_next && (st_beat_next == 2'd0) && (st_set_next == 2'(s))) ? unread : owed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_rst_n && slice_port_rst_n[0] && reset_seen) begin
      for (int s = 0; s < 3; s++) begin
        if (set_written[s]) begin
          assert (set_owed[s] == 5'(set_read[s]));
        end
      end
    end
  end
`endif
endmodule
