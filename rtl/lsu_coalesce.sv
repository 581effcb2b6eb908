// Coalescing stage C: one line operation a cycle from the head request or a hole.
module lsu_coalesce (
  input  logic         clk,
  input  logic         rst_n,

  // HEAD REQUEST
  input  logic         head_valid,
  input  logic         head_store,
  input  logic [1:0]   head_size,
  input  logic [31:0]  head_mask,
  input  logic [32:0]  head_base,
  input  logic [383:0] head_offset,
  input  logic [3:0]   head_load,
  input  logic [1:0]   head_store_set,
  input  logic         head_store_small,   // the one-plane set of a 32-bit store in set 3
  input  logic         head_uniform,       // every masked lane has the same offset
  input  logic [11:0]  head_uniform_offset,
  input  logic         head_fresh,          // the head took its request at the last edge
  input  logic [11:0]  fresh_uniform_offset,
  input  logic         head_uniform_split, // the mask splits a lane pair
  input  logic         head_complete,      // every beat is in
  input  logic         head_last_arriving, // the last beat is accepted at this edge
  input  logic         queue_has_load,
  output logic         head_pop,

  // HOLES
  input  logic         replay_valid,
  input  logic [32:0]  replay_line,
  input  logic [1:0]   replay_plane,
  input  logic [31:0]  replay_mask,
  input  logic [1:0]   replay_size,
  input  logic         replay_store,
  input  logic [3:0]   replay_load,
  input  logic [1:0]   replay_store_set,
  input  logic         replay_split,
  input  logic [3:0]   replay_index,
  output logic         replay_taken,
  input  logic         stage_valid,
  input  logic [2:0]   stage_entry,
  input  logic [32:0]  stage_line,
  input  logic [1:0]   stage_way,
  output logic         stage_taken,
  input  logic         walk_valid,
  input  logic         walk_flush,
  input  logic [5:0]   walk_set,
  input  logic [1:0]   walk_way,
  output logic         walk_taken,

  // REPLAY QUEUE ROOM
  input  logic [4:0]   queue_free,
  input  logic [4:0]   queue_free_next,
  input  logic         t_valid,
  input  logic [2:0]   t_kind,
  input  logic         t_replay,

  // LINE OPERATION REGISTER
  output logic         c_valid,
  output logic [2:0]   c_kind,
  output logic [32:0]  c_line,
  output logic [1:0]   c_plane,
  output logic [31:0]  c_mask,
  output logic [1:0]   c_size,
  output logic [3:0]   c_load,
  output logic [1:0]   c_store_set,
  output logic         c_split,
  output logic         c_final,
  output logic         c_replay,
  output logic [3:0]   c_queue_index,
  output logic [2:0]   c_entry,
  output logic [1:0]   c_way,

  // ISSUE FLOW CONTROL
  input  logic         accept_possible,    // issue may accept a request in this cycle
  input  logic         head_uniform_ready, // the head's uniform flag with a fresh head taken as uniform
  output logic [2:0]   ahead_ready,
  output logic         head_free_ready,
  output logic         head_pop_ready,
  output logic         head_split_ready,
  output logic         may_park_c,
  output logic         may_park_copy,      // may_park_c from a flip-flop, for the issue readiness
  output logic [2:0]   c_finish_beats       // beats of a load whose operation at C may be its last
);

  localparam logic [2:0] KIND_LOAD  = 3'd0;
  localparam logic [2:0] KIND_STORE = 3'd1;
  localparam logic [2:0] KIND_STAGE = 3'd2;
  localparam logic [2:0] KIND_CLEAR = 3'd3;
  localparam logic [2:0] KIND_FLUSH = 3'd4;

  // HEAD PROGRESS
  logic [1:0]  plane;
  logic [1:0]  last_plane;

  assign last_plane = (head_size == 2'd0) ? 2'd0 : ((head_size == 2'd1) ? 2'd1 : 2'd3);

  // UNIFORM HEAD
  // Issue flags a request whose masked lanes share one offset. Its one group is the mask
  // itself, so it leaves C with no search.
  // DIVERGENT HEAD
  // The groups of a request with several offsets are found over two cycles, the leader's
  // offset in one and the lanes that share it in the next. Each group is registered before
  // its operations leave, so that C and the issue flow control read flip-flops only.
  typedef enum logic [1:0] {
    FIND_OFFSET,
    FIND_GROUP,
    EMIT
  } phase_t;

  phase_t      phase;
  logic        divergent_started;
  logic [31:0] remaining;
  logic [31:0] lanes;
  logic [31:0] leader;
  logic [11:0] leader_offset;
  logic [31:0] group;
  logic        group_split;
  logic [11:0] divergent_offset;
  logic [31:0] divergent_group;
  logic        divergent_last;
  logic        divergent_split;
  logic [31:0] next_lanes;
  logic [31:0] next_leader;
  logic [11:0] next_offset;

  assign lanes      = divergent_started ? remaining : head_mask;
  assign next_lanes = lanes & ~divergent_group;

  always_comb begin
    leader = 32'd0;
    for (int l = 31; l >= 0; l--) begin
      if (lanes[l]) leader = 32'd1 << l;
    end
    next_leader = 32'd0;
    for (int l = 31; l >= 0; l--) begin
      if (next_lanes[l]) next_leader = 32'd1 << l;
    end
  end

  always_comb begin
    leader_offset = 12'd0;
    next_offset   = 12'd0;
    for (int l = 0; l < 32; l++) begin
      leader_offset = leader_offset | (head_offset[12*l +: 12] & {12{leader[l]}});
      next_offset   = next_offset | (head_offset[12*l +: 12] & {12{next_leader[l]}});
    end
  end

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      group[l] = lanes[l] && (head_offset[12*l +: 12] == divergent_offset);
    end
    group_split = 1'b0;
    for (int p = 0; p < 16; p++) begin
      group_split = group_split | (group[2*p] ^ group[2*p+1]);
    end
  end

  // CURRENT GROUP
  logic        fast;
  logic        head_free;       // the head may take an operation if its beats allow
  logic        head_take;
  logic        head_split_op;   // the head's operation is a split store
  logic        group_ready;
  logic [31:0] current_group;
  logic        current_last;
  logic        current_split;
  logic        final_op;
  logic [32:0] line;

  assign fast           = head_uniform;
  assign group_ready    = fast || (phase == EMIT);
  assign current_group  = fast ? head_mask : divergent_group;
  assign current_last   = fast || divergent_last;
  assign current_split  = fast ? head_uniform_split : divergent_split;
  assign final_op       = current_last && (plane == last_plane);
  // The line is summed for both kinds of head, and the uniform flag selects after the adders.
  // The offset of a head that took its request at the last edge is still in the issue test's
  // register, so its line is summed from there. Such a head takes its first plane in this cycle.
  logic [32:0] uniform_line;
  logic [32:0] entry_line;
  logic [32:0] fresh_line;
  logic [32:0] divergent_line;

  assign entry_line   = head_base + {20'd0, {1'b0, head_uniform_offset} + {11'd0, plane}};
  assign fresh_line   = head_base + {21'd0, fresh_uniform_offset};
  assign uniform_line = head_fresh ? fresh_line : entry_line;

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
    if (rst_n && reset_seen && head_valid && head_fresh) begin
      assert (plane == 2'd0);
    end
  end
`endif

  assign line = fast ? uniform_line : divergent_line;

  // GROUP LINE
  // A group's line is summed from its offset while its lanes are found, once as it stands and
  // once with four planes added to the upper bits. The plane then picks the upper bits by the
  // carry out of the low two, so the take, which can follow iss_valid in its cycle, reaches
  // only the plane and not the 33 line bits.
  logic [32:0] group_line;
  logic [30:0] group_upper;
  logic [30:0] group_upper_ahead;
  logic [1:0]  group_low;
  logic [2:0]  low_sum;

  assign group_line = head_base + {21'd0, divergent_offset};

  always_ff @(posedge clk) begin
    if (phase == FIND_GROUP) begin
      group_upper       <= group_line[32:2];
      group_upper_ahead <= group_line[32:2] + 31'd1;
      group_low         <= group_line[1:0];
    end
  end

  assign low_sum        = {1'b0, group_low} + {1'b0, plane};
  assign divergent_line = {low_sum[2] ? group_upper_ahead : group_upper, low_sum[1:0]};

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && head_valid && !fast && (phase == EMIT)) begin
      assert (divergent_line == head_base + {20'd0, {1'b0, divergent_offset} + {11'd0, plane}});
    end
  end
`endif

  // REPLAY QUEUE ROOM
  // Every new operation in C or T0 may still park, so C keeps one entry free for each. The
  // test is made a cycle ahead, for the operation now at C, which will be at T0, and a request
  // operation taken now, which will be at C. C then reads a flip-flop.
  logic [4:0] room_needed;
  logic       room_new;
  logic       may_park_t;

  assign may_park_t  = t_valid && !t_replay && ((t_kind == KIND_LOAD) || (t_kind == KIND_STORE));
  assign may_park_c  = c_valid && !c_replay && ((c_kind == KIND_LOAD) || (c_kind == KIND_STORE));
  assign room_needed = {4'd0, may_park_t} + {4'd0, may_park_c} + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_new <= 1'b1;
    end else begin
      room_new <= (queue_free_next >= {4'd0, may_park_c} + {4'd0, head_take} + 5'd1);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (room_new == (queue_free >= room_needed));
    end
  end
`endif

  // PARK COPY FOR ISSUE
  // Only a request operation can park at C, and it enters C exactly when the head is taken,
  // so the issue readiness reads the flag from a flip-flop of its own, set by head_take. The
  // flip-flop is kept so that it stands with the readiness and not with C.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      may_park_copy <= 1'b0;
    end else begin
      may_park_copy <= head_take;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (may_park_copy == may_park_c);
    end
  end
`endif

  // SELECTION
  // A store hit that splits a lane pair needs the data SRAMs at D+1, so the cycle after
  // it stays empty. Holes go ahead of the head only while no load waits in the queue, or
  // while the head is held by the replay queue room, so that replays can drain it. They
  // also wait while issue may accept a request, whose limits count no hole at C.
  logic rmw_pending;   // the operation at C is a split store
  logic head_blocked;
  logic hole_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_pending <= 1'b0;
    end else begin
      rmw_pending <= (replay_taken && replay_store && replay_split) || (head_take && head_split_op);
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (rmw_pending == (c_valid && (c_kind == KIND_STORE) && c_split));
    end
  end
`endif

  assign head_blocked = head_valid && head_complete && group_ready && !room_new;
  assign hole_allowed = !rmw_pending && !accept_possible && (!queue_has_load || head_blocked);
  assign stage_taken  = hole_allowed && stage_valid;
  assign replay_taken = hole_allowed && !stage_valid && replay_valid;
  assign walk_taken   = hole_allowed && !stage_valid && !replay_valid && walk_valid;

  // The head is free when no hole goes first. With room for the head, head_blocked is low,
  // so a hole goes first only when no load waits and issue may not accept. The head is
  // formed from that, and not from the hole takes, so that the uniform flag reaches the
  // pop in a few gates.
  logic hole_first;
  logic head_ready;
  logic head_final;

  assign hole_first = !accept_possible && !queue_has_load && (stage_valid || replay_valid || walk_valid);
  assign head_ready = !rmw_pending && head_valid && room_new && !hole_first;
  assign head_final = (plane == last_plane) && (fast || ((phase == EMIT) && divergent_last));
  assign head_free  = head_ready && group_ready;
  assign head_take  = head_free && (head_complete || head_last_arriving);
  // The operation taken with a store's last beat is never its final one, because a store of
  // several beats has several planes. The pop is therefore formed without the last beat's
  // handshake, which keeps iss_valid off the request entries.
  assign head_pop   = head_ready && head_complete && head_final;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (head_free == (!rmw_pending && !stage_taken && !replay_taken && !walk_taken
                            && head_valid && group_ready && room_new));
      assert (head_pop == (head_free && head_complete && final_op));
    end
  end
`endif
  assign head_split_op = head_store && current_split;

  // TAKE ON THE LAST BEAT
  // A take in the cycle in which the head's last beat arrives is the first take of a store of
  // two or four beats, so it is never the last plane of a group. The group step and the final
  // flag are therefore formed from the head's completion alone, which keeps iss_valid off the
  // group registers.
  logic take_complete;

  assign take_complete = head_free && head_complete;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && head_take && !head_complete) begin
      assert ((plane == 2'd0) && (last_plane != 2'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && head_take && final_op) begin
      assert (head_complete);
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane <= 2'd0;
    end else if (head_take) begin
      plane <= (plane == last_plane) ? 2'd0 : plane + 2'd1;
    end
  end

  logic group_done;

  assign group_done = (phase == EMIT) && take_complete && (plane == last_plane);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase             <= FIND_OFFSET;
      divergent_started <= 1'b0;
    end else if (head_pop) begin
      phase             <= FIND_OFFSET;
      divergent_started <= 1'b0;
    end else if (head_valid && !fast) begin
      case (phase)
        FIND_OFFSET: phase <= FIND_GROUP;
        FIND_GROUP:  phase <= EMIT;
        default: begin
          if (group_done) begin
            phase             <= FIND_GROUP;
            divergent_started <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == FIND_OFFSET) begin
      divergent_offset <= leader_offset;
    end else if (group_done) begin
      divergent_offset <= next_offset;
    end
    if (phase == FIND_GROUP) begin
      divergent_group <= group;
      divergent_last  <= ((lanes & ~group) == 32'd0);
      divergent_split <= group_split;
    end
    if (group_done) begin
      remaining <= next_lanes;
    end
  end

  // LINE OPERATION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= stage_taken || replay_taken || walk_taken || head_take;
    end
  end

  always_ff @(posedge clk) begin
    c_replay      <= replay_taken;
    c_queue_index <= replay_index;
    c_entry       <= stage_entry;
    c_final       <= take_complete && final_op;
    if (stage_taken) begin
      c_kind  <= KIND_STAGE;
      c_line  <= stage_line;
      c_way   <= stage_way;
      c_split <= 1'b0;
    end else if (replay_taken) begin
      c_kind      <= replay_store ? KIND_STORE : KIND_LOAD;
      c_line      <= replay_line;
      c_plane     <= replay_plane;
      c_mask      <= replay_mask;
      c_size      <= replay_size;
      c_load      <= replay_load;
      c_store_set <= replay_store_set;
      c_split     <= replay_split;
    end else if (walk_taken) begin
      c_kind  <= walk_flush ? KIND_FLUSH : KIND_CLEAR;
      c_line  <= {27'd0, walk_set};
      c_way   <= walk_way;
      c_split <= 1'b0;
    end else begin
      c_kind      <= head_store ? KIND_STORE : KIND_LOAD;
      c_line      <= line;
      c_plane     <= (head_store && (head_store_set == 2'd3)) ? {1'b0, head_store_small} : plane;
      c_mask      <= current_group;
      c_size      <= head_size;
      c_load      <= head_load;
      c_store_set <= head_store_set;
      c_split     <= head_store && current_split;
    end
  end

  // FINISHING BEATS
  // The beats of a load whose operation at C may be its last are registered with the
  // operation, so that the issue readiness counts them from a flip-flop.
  function automatic logic [2:0] planes_of(logic [1:0] size);
    planes_of = (size == 2'd0) ? 3'd1 : ((size == 2'd1) ? 3'd2 : 3'd4);
  endfunction

  logic c_load_may_finish;

  assign c_load_may_finish = c_valid && (c_kind == KIND_LOAD) && (c_final || c_replay);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_finish_beats <= 3'd0;
    end else if (replay_taken) begin
      c_finish_beats <= replay_store ? 3'd0 : planes_of(replay_size);
    end else if (take_complete && final_op && !head_store) begin
      c_finish_beats <= planes_of(head_size);
    end else begin
      c_finish_beats <= 3'd0;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (c_finish_beats == (c_load_may_finish ? planes_of(c_size) : 3'd0));
    end
  end
`endif

  // SLOTS THE HEAD STILL NEEDS
  function automatic logic [2:0] slots_ahead(logic valid, logic uniform_head, logic emitting, logic last_group,
                                             logic split_store, logic [2:0] planes, logic rmw);
    logic [3:0] slots;
    if (!valid) begin
      slots = 4'd0;
    end else if (!(uniform_head || emitting) || !(uniform_head || last_group)) begin
      slots = 4'd7;
    end else if (split_store) begin
      slots = {planes, 1'b0};
    end else begin
      slots = {1'b0, planes};
    end
    slots       = slots + {3'd0, rmw};
    slots_ahead = (slots > 4'd7) ? 3'd7 : slots[2:0];
  endfunction

  logic [2:0] planes_left;
  logic [2:0] ahead_now;

  assign planes_left = {1'b0, last_plane} - {1'b0, plane} + 3'd1;
  assign ahead_now   = slots_ahead(head_valid, fast, phase == EMIT, divergent_last, head_split_op, planes_left,
                                   rmw_pending);

  // READINESS VIEW
  // The issue readiness takes a fresh head as uniform, so that the issue test's register, which
  // stands at the issue pins, stays off its path. Its copies of the take, the pop, the split and
  // the slots are formed here from that flag. They differ from the real ones only for a fresh
  // divergent head, and the offset hold then closes the port in the next cycle.
  logic ready_fast;
  logic ready_split;

  assign ready_fast       = head_uniform_ready;
  assign ready_split      = ready_fast ? head_uniform_split : divergent_split;
  assign head_free_ready  = head_ready && (ready_fast || (phase == EMIT));
  assign head_pop_ready   = head_ready && head_complete && (plane == last_plane)
                            && (ready_fast || ((phase == EMIT) && divergent_last));
  assign head_split_ready = head_store && ready_split;
  assign ahead_ready      = slots_ahead(head_valid, ready_fast, phase == EMIT, divergent_last, head_split_ready,
                                        planes_left, rmw_pending);

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && !(head_valid && head_fresh && !head_uniform)) begin
      assert (head_free_ready == head_free);
      assert (head_pop_ready == head_pop);
      assert (head_split_ready == head_split_op);
      assert (ahead_ready == ahead_now);
    end
  end
`endif

endmodule
