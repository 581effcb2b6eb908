// Issue stage: issue register, request queue, store beat path and issue flow control.
module lsu_issue #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,        // core reset as synchronized, for the port alone
  input  logic          scan_en,

  // ISSUE PORT
  input  logic          iss_valid,
  output logic          iss_ready,
  input  logic          iss_store,
  input  logic [1:0]    iss_size,
  input  logic [5:0]    iss_tag,
  input  logic [31:0]   iss_mask,
  input  logic [32:0]   iss_base,
  input  logic [383:0]  iss_offset,
  input  logic [1023:0] iss_data,

  // HEAD REQUEST TO C
  output logic          head_valid,
  output logic          head_store,
  output logic [1:0]    head_size,
  output logic [31:0]   head_mask,
  output logic [32:0]   head_base,
  output logic [383:0]  head_offset,
  output logic [3:0]    head_load,
  output logic [1:0]    head_store_set,
  output logic          head_store_small,     // set 3 names the one-plane set that this bit picks
  output logic          head_uniform,
  output logic [11:0]   head_uniform_offset,  // as the head's entry holds it
  output logic          head_fresh,           // the head took its request at the last edge
  output logic [11:0]   fresh_uniform_offset, // the offset of a request taken at the last edge
  output logic          head_uniform_split,
  output logic          head_complete,
  output logic          head_last_arriving,
  output logic          queue_has_load,
  input  logic          head_pop,

  // LOAD TABLE
  input  logic          load_free,
  input  logic [3:0]    load_free_id,
  output logic          load_allocate,
  output logic [5:0]    load_tag,
  output logic [1:0]    load_size,
  output logic [31:0]   load_mask,

  // STORE SET ACCOUNTING
  input  logic          c_valid,
  input  logic [2:0]    c_kind,
  input  logic          c_replay,
  input  logic          c_final,
  input  logic [1:0]    c_store_set,
  input  logic          c_store_small,
  input  logic [2:0]    c_finish_beats,
  input  logic          d_store_done,
  input  logic [1:0]    t_store_set,
  input  logic          t_store_small,
  input  logic [1:0]    t_size,
  input  logic          t_load_may_finish,

  // MISS STATE FOR A CLAIM BEHIND C
  input  logic [2:0]    entries_used,
  input  logic          evict_free,
  input  logic [3:0]    credits_free,
  input  logic          d_park,
  input  logic          d_evict,
  input  logic          d_allocate,

  // FLOW CONTROL INPUTS
  // The head as the readiness sees it, with a fresh head taken as uniform
  input  logic [2:0]    ahead_ready,
  input  logic          head_free_ready,   // the take without the arriving last beat
  input  logic          head_pop_ready,
  input  logic          head_split_ready,  // the head's operation at C is a split store
  output logic          head_uniform_ready,
  output logic          accept_possible,   // C must not take a hole in this cycle
  input  logic [4:0]    queue_free_next,
  input  logic          c_may_park,
  input  logic          load_free_two,
  input  logic [6:0]    waiting_kept,
  input  logic [6:0]    waiting_dropped,
  input  logic          drop_possible,
  input  logic          hold_possible,
  input  logic          ret_ready,
  input  logic          hole_wanted,
  input  logic          walk_block_ahead,

  // STORE BEAT QUARTERS TO THE SLICE PORTS
  output logic          st_valid_next,
  output logic [1:0]    st_set_next,
  output logic [1:0]    st_beat_next,
  output logic [1:0]    st_size_next,
  output logic [1023:0] st_data_next,

  output logic          issue_idle,
  output logic          store_idle
);

  localparam logic [2:0] KIND_STORE = 3'd1;

  // REQUEST QUEUE
  // The head is coalesced at C. A load is taken into one of the two entries behind the head,
  // and a store first beat also into the last one, so that requests can queue up while the
  // operations of a 128-bit store drain.
  localparam int ENTRIES = 4;

  logic         entry_valid  [ENTRIES];
  logic         entry_store  [ENTRIES];
  logic [1:0]   entry_size   [ENTRIES];
  logic [31:0]  entry_mask   [ENTRIES];
  logic [32:0]  entry_base   [ENTRIES];
  logic [3:0]   entry_load   [ENTRIES];
  logic [2:0]   entry_set    [ENTRIES];   // set number, one-plane sets above the full ones
  logic         entry_uniform [ENTRIES];
  logic [11:0]  entry_uniform_offset [ENTRIES];
  logic         entry_split  [ENTRIES];

  // LANE OFFSETS
  // Only a request whose lanes have several offsets needs them after acceptance. It is
  // always the last request in the queue, because issue takes no new request while it
  // waits, so one register holds its offsets. The register takes the issue inputs in every
  // cycle until such a request is accepted, and is held until that request pops.
  logic [383:0] offset;
  logic         offset_held;
  logic         offset_keep;

  always_ff @(posedge clk) begin
    if (!offset_keep) begin
      offset <= iss_offset;
    end
  end

  // OFFSET UNIFORMITY
  // A bit of the offset is uniform when it is 1 in every masked lane or 0 in every masked
  // lane. A flat AND per bit keeps this short enough for the input path.
  logic [11:0] bit_all_ones;
  logic [11:0] bit_all_zeros;
  logic        uniform;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      bit_all_ones[b]  = 1'b1;
      bit_all_zeros[b] = 1'b1;
      for (int l = 0; l < 32; l++) begin
        bit_all_ones[b]  = bit_all_ones[b] & (iss_offset[12*l + b] | !iss_mask[l]);
        bit_all_zeros[b] = bit_all_zeros[b] & (!iss_offset[12*l + b] | !iss_mask[l]);
      end
    end
  end

  assign uniform = &(bit_all_ones | bit_all_zeros);

  // LANE PAIRS SPLIT BY THE MASK
  logic mask_split;

  always_comb begin
    mask_split = 1'b0;
    for (int p = 0; p < 16; p++) begin
      mask_split = mask_split | (iss_mask[2*p] ^ iss_mask[2*p+1]);
    end
  end

  // TEST RESULT REGISTER
  // The test of the port is registered beside it in every cycle, and the entry that took the
  // request at that edge reads the register until it copies it at the next edge. The issue
  // pins then reach one flip-flop through the test, and not the three entries.
  logic        accepted_uniform;
  logic [11:0] accepted_offset;
  logic        accepted_split;

  always_ff @(posedge clk) begin
    accepted_uniform <= uniform;
    accepted_offset  <= bit_all_ones;
    accepted_split   <= mask_split;
  end

  // STORE IN PROGRESS
  logic         receiving;     // a store has beats still to come
  logic [1:0]   next_beat;
  logic [1:0]   store_size;
  logic [2:0]   store_set;

  // HANDSHAKE
  // Each flow-control register is formed for a store and for a load at the port, and
  // iss_store selects last (accept_kind). A load has one register for each size, because a
  // smaller load may wait longer at C within the hit bound, and a store one for 32-bit first
  // beats, which may take a one-plane set, and one for the others. A smaller request is never
  // refused where a larger one would be taken, so iss_size selects by one gate level: a
  // register for a larger size is enough on its own.
  logic [2:0] ready_load;      // iss_ready for a load of 32, 64 or 128 bits in this cycle
  logic [1:0] ready_store;     // iss_ready for a 32-bit store beat, and for a wider one
  logic       ready_load_now;  // as iss_size selects
  logic       ready_store_now;
  logic       port_open;
  logic       port_free;
  logic       port_ready;
  logic       accept;
  logic       first_beat;
  logic       last_beat;
  logic [1:0] accept_kind;     // bit 1: the request is a store

  // The unit's own logic sees the port without the core reset gate. It is in reset itself
  // whenever that gate is closed, but for the cycle in which the core reset is asserted, so a
  // request that only the unit sees then is dropped at the next edge.
  logic small_request;  // a 32-bit request

  assign small_request   = (iss_size == 2'd0);
  assign ready_load_now  = ready_load[2] || (ready_load[1] && !iss_size[1]) || (ready_load[0] && small_request);
  assign ready_store_now = ready_store[1] || (ready_store[0] && small_request);
  assign accept         = iss_valid && port_ready;
  assign first_beat     = accept && !receiving;
  assign accept_kind[0] = iss_valid && port_free && ready_load_now;
  assign accept_kind[1] = iss_valid && port_free && ready_store_now;
  assign last_beat  = receiving && (next_beat == ((store_size == 2'd1) ? 2'd1 : 2'd3));

  // STORE SETS
  // Sets 0 to 2 hold four planes and take stores of every size. Sets 3 and 4 hold one plane and
  // take only 32-bit stores, which prefer them. The slices name sets 3 and 4 as set 3 with the
  // beat or plane field picking one.
  localparam int FULL_SETS = 3;
  localparam int SETS      = 5;

  logic [SETS-1:0] set_busy;
  logic [SETS-1:0] set_generated;
  logic [3:0]      set_count [SETS];  // at most 14: one at C, one at T, twelve parked
  logic            set_free;
  logic [1:0]      free_set;
  logic            small_free;        // a one-plane set is free
  logic            small_choice;      // the one-plane set that a 32-bit first beat takes
  logic            small_take;        // the request at the port would take it
  logic [2:0]      claim_id;
  logic [2:0]      c_set;
  logic [2:0]      t_set;

  always_comb begin
    set_free = 1'b0;
    free_set = 2'd0;
    for (int s = FULL_SETS - 1; s >= 0; s--) begin
      if (!set_busy[s]) begin
        set_free = 1'b1;
        free_set = 2'(s);
      end
    end
  end

  assign small_free   = !set_busy[3] || !set_busy[4];
  assign small_choice = set_busy[3];
  assign c_set        = (c_store_set == 2'd3) ? 3'd3 + {2'd0, c_store_small} : {1'b0, c_store_set};
  assign t_set        = (t_store_set == 2'd3) ? 3'd3 + {2'd0, t_store_small} : {1'b0, t_store_set};

  logic store_op_issued;

  assign store_op_issued = c_valid && !c_replay && (c_kind == KIND_STORE);

  // CLAIM OF A BUSY SET
  // With no set free, a first beat takes a set that is freed at this edge: the set of the store
  // operation at T if that operation completes and is the last one of its set, or else the set
  // whose last operation is at C. The operation at C reads its set at D, at the edge at which
  // the beat is written, so it must not park at T1. It completes for certain while the replay
  // queue and the miss table are empty, the evict slot is free, two line-out credits are left
  // for its fill request and evict, and the operation now at T1 neither parks, evicts nor
  // allocates. The set is taken in either case, but a beat whose claim fails waits in the issue
  // data register (beat_waiting), with the port closed, until every operation of the set's
  // previous store has passed T1. Every flag below comes from a flip-flop, so that C's outputs
  // stay off these paths.
  logic       miss_quiet;      // no parked operation, miss or evict, two credits left
  logic       t_quiet;         // the operation at T1 neither parks, evicts nor allocates
  logic [SETS-1:0] last_at_c;       // the operation at C is the last one of the set's store
  logic [SETS-1:0] last_only_kept;  // and the set waits for no other one after this edge
  logic [SETS-1:0] last_only_done;  // the same after a completion at T
  logic [SETS-1:0] release_at_t;    // the operation at T is the last one the set waits for
  logic       release_busy;    // a four-plane set is released at T
  logic       release_small;   // a one-plane set is released at T
  logic       release_small_choice;
  logic [1:0] release_set;
  logic [1:0] behind_set;
  logic       behind_kept;
  logic       behind_done;
  logic       small_behind_kept;
  logic       small_behind_done;
  logic [1:0] claim_set;
  logic       claim_busy;      // a first beat now takes a busy set
  logic       claim_behind;    // that set is the one behind C
  logic       claim_holds;     // the claim of a busy set holds, late
  logic       claim_fail;
  logic       beat_waiting;
  logic       wait_claim;

  // The state is registered from the state of this cycle and the T1 decision, which alone can
  // take a queue entry, a miss-table entry, the evict slot or credits at this edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_quiet <= 1'b0;
    end else begin
      miss_quiet <= (queue_free_next == 5'(QUEUE_DEPTH - 1)) && (entries_used == 3'd0) && evict_free
                    && (credits_free >= 4'd2) && !d_park && !d_evict && !d_allocate;
    end
  end

  assign t_quiet = !d_park && !d_evict && !d_allocate;

  // A set that a first beat takes behind C now is no longer freed at T.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SETS; s++) begin
      last_at_c[s]    <= rst_n && head_pop && entry_store[0] && (entry_set[0] == 3'(s));
      release_at_t[s] <= rst_n && (d_store_done ? last_only_done[s] : last_only_kept[s])
                         && !(first_beat && iss_store && claim_behind && (claim_id == 3'(s)));
    end
  end

  always_comb begin
    release_set = 2'd0;
    behind_set  = 2'd0;
    for (int s = 0; s < SETS; s++) begin
      last_only_kept[s] = last_at_c[s] && (set_count[s] == 4'd0);
      last_only_done[s] = last_at_c[s] && (set_count[s] == {3'd0, t_set == 3'(s)});
    end
    for (int s = 0; s < FULL_SETS; s++) begin
      if (release_at_t[s]) release_set = 2'(s);
      if (last_at_c[s]) behind_set = 2'(s);
    end
  end

  assign release_busy         = release_at_t[2:0] != 3'b000;
  assign release_small        = release_at_t[4:3] != 2'b00;
  assign release_small_choice = release_at_t[4];
  assign behind_kept  = miss_quiet && (last_only_kept[2:0] != 3'b000);
  assign behind_done  = miss_quiet && (last_only_done[2:0] != 3'b000);
  assign small_behind_kept = miss_quiet && (last_only_kept[4:3] != 2'b00);
  assign small_behind_done = miss_quiet && (last_only_done[4:3] != 2'b00);

  // CHOICE OF A SET
  // A 32-bit store takes a free one-plane set, then a free four-plane set, then a busy set,
  // one-plane first. Two exceptions apply while a claim behind C can hold (miss_quiet). A free
  // four-plane set goes first when two four-plane sets are free or freed at T in this cycle or
  // the next, and a one-plane set freed at T goes ahead of the last free four-plane set. A claim
  // at T always holds then, but one behind C fails if the operation at T1 is not quiet, and
  // its beat would wait while a set is free. In a run of 32-bit stores the first ones then hold
  // four-plane sets, the run turns over on the sets that it holds, and a four-plane set is left
  // for a wider store behind it. Wider stores take a free set, then the set released at T, then
  // the set behind C.
  logic small_request_now;
  logic full_avail_two;      // two four-plane sets are free or freed at T now or in the next cycle
  logic small_pick;          // a 32-bit store now takes a one-plane set
  logic full_last_free;      // one four-plane set alone is free
  logic small_claimable;     // a one-plane set is freed at T, or its last operation is at C
  logic small_choose;
  logic small_reuse;         // and that set is busy, freed at T or behind C

  assign small_request_now = (iss_size == 2'd0);
  assign full_avail_two = two_of(~set_busy[2:0] | release_at_t[2:0] | last_only_kept[2:0] | last_only_done[2:0]);
  assign full_last_free  = set_free && !two_of(~set_busy[2:0]);
  assign small_claimable = release_small || (miss_quiet && (last_at_c[4:3] != 2'b00));
  assign small_pick      = (small_free && !(miss_quiet && set_free && full_avail_two))
                           || (!small_free && ((!set_free && small_claimable) || (miss_quiet && full_last_free && release_small)));
  assign small_choose   = small_request_now && small_pick;
  assign small_take     = small_choose && small_free;
  assign small_reuse    = small_choose && !small_free;
  assign claim_busy     = small_reuse || (!small_choose && !set_free);
  assign claim_behind   = small_reuse ? !release_small : (claim_busy && !release_busy);
  assign claim_set      = set_free ? free_set : (release_busy ? release_set : behind_set);
  assign claim_id       = small_reuse ? 3'd3 + {2'd0, release_small ? release_small_choice : last_at_c[4]}
                                      : (small_take ? 3'd3 + {2'd0, small_choice} : {1'b0, claim_set});
  assign claim_holds  = !claim_behind ? d_store_done
                        : (t_quiet && (small_reuse ? (d_store_done ? small_behind_done : small_behind_kept)
                                                   : (d_store_done ? behind_done : behind_kept)));
  assign claim_fail   = first_beat && iss_store && claim_busy && !claim_holds;
  assign wait_claim   = beat_waiting && (set_count[store_set] == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_waiting <= 1'b0;
    end else if (claim_fail) begin
      beat_waiting <= 1'b1;
    end else if (wait_claim) begin
      beat_waiting <= 1'b0;
    end
  end

  // Every register of a set is formed for both outcomes at T before the T1 decision, and for a
  // claim by a store beat at the port and for none. The port's store valid selects first, and
  // d_store_done, which follows the tag compare, selects last, right at the flip-flops. Both
  // selects are modules of their own, since synthesis otherwise folds them into the decrement
  // and the claim, six gates from the flip-flops.
  localparam int SET_BITS = 6;

  logic                  claim_ready;     // a store beat at the port would be a first beat
  logic                  store_arriving;
  logic [SETS*SET_BITS-1:0] sets_kept     [2];   // index: a store beat arrives
  logic [SETS*SET_BITS-1:0] sets_done     [2];
  logic [SETS*SET_BITS-1:0] sets_port_kept;
  logic [SETS*SET_BITS-1:0] sets_port_done;
  logic [SETS*SET_BITS-1:0] sets_next;

  assign claim_ready    = port_free && ready_store_now && !receiving;
  assign store_arriving = iss_valid && iss_store;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int s = 0; s < SETS; s++) begin
        logic [3:0] count_kept;
        logic [3:0] count_done;
        logic       claim;
        logic       generated_next;
        logic       release_kept;
        logic       release_done;
        count_kept     = set_count[s] + {3'd0, store_op_issued && (c_set == 3'(s))};
        count_done     = (t_set == 3'(s)) ? count_kept - 4'd1 : count_kept;
        claim          = (c == 1) && claim_ready && (claim_id == 3'(s));
        generated_next = set_generated[s] || (store_op_issued && c_final && (c_set == 3'(s)));
        release_kept   = !claim && set_busy[s] && generated_next && (count_kept == 4'd0);
        release_done   = !claim && set_busy[s] && generated_next && (count_done == 4'd0);
        sets_kept[c][SET_BITS*s +: SET_BITS] = {count_kept,
                                                claim || (set_busy[s] && !release_kept),
                                                !claim && generated_next && !release_kept};
        sets_done[c][SET_BITS*s +: SET_BITS] = {count_done,
                                                claim || (set_busy[s] && !release_done),
                                                !claim && generated_next && !release_done};
      end
    end
  end

  lsu_late_select #(
    .WIDTH (SETS * SET_BITS)
  ) u_set_port_kept (
    .select    (store_arriving),
    .when_low  (sets_kept[0]),
    .when_high (sets_kept[1]),
    .result    (sets_port_kept)
  );

  lsu_late_select #(
    .WIDTH (SETS * SET_BITS)
  ) u_set_port_done (
    .select    (store_arriving),
    .when_low  (sets_done[0]),
    .when_high (sets_done[1]),
    .result    (sets_port_done)
  );

  lsu_late_select #(
    .WIDTH (SETS * SET_BITS)
  ) u_set_select (
    .select    (d_store_done),
    .when_low  (sets_port_kept),
    .when_high (sets_port_done),
    .result    (sets_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_busy      <= '0;
      set_generated <= '0;
      for (int s = 0; s < SETS; s++) begin
        set_count[s] <= 4'd0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        {set_count[s], set_busy[s], set_generated[s]} <= sets_next[SET_BITS*s +: SET_BITS];
      end
    end
  end

  assign store_idle = (set_busy == '0);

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
      for (int s = 0; s < SETS; s++) begin
        assert (set_count[s] <= 4'd14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int s = 0; s < SETS; s++) begin
        logic       claim;
        logic       generated;
        logic       release_now;
        logic [3:0] count_next;
        claim       = first_beat && iss_store && (claim_id == 3'(s));
        generated   = set_generated[s] || (store_op_issued && c_final && (c_set == 3'(s)));
        count_next  = set_count[s] + {3'd0, store_op_issued && (c_set == 3'(s))}
                      - {3'd0, d_store_done && (t_set == 3'(s))};
        release_now = !claim && set_busy[s] && generated && (count_next == 4'd0);
        assert (sets_next[SET_BITS*s +: SET_BITS] == {count_next,
                                                     claim || (set_busy[s] && !release_now),
                                                     !claim && generated && !release_now});
      end
    end
  end
`endif

  // The set of the store operation at T frees in this cycle if that operation completes
  // there and is the last one of its store.
  logic set_release_done;

  always_comb begin
    set_release_done = 1'b0;
    for (int s = 0; s < FULL_SETS; s++) begin
      logic issued;
      logic count_one;
      issued    = store_op_issued && (c_set == 3'(s));
      count_one = issued ? (set_count[s] == 4'd0) : (set_count[s] == 4'd1);
      if (t_set == 3'(s)) begin
        set_release_done = set_busy[s] && (set_generated[s] || (issued && c_final)) && count_one;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (set_release_done == ((t_set < 3'(FULL_SETS)) && set_busy[t_set]
                                   && (set_generated[t_set] || (store_op_issued && c_final && (c_set == t_set)))
                                   && ((set_count[t_set] + {3'd0, store_op_issued && (c_set == t_set)}) == 4'd1)));
    end
  end

  // A set taken behind C is given up by its last operation at T1 in the next cycle, and a set
  // taken at T by the operation there. The readiness counts a busy set only when one of the two
  // is there to take.
  logic       taken_behind;
  logic [2:0] taken_set;

  always_ff @(posedge clk) begin
    taken_behind <= rst_n && first_beat && iss_store && claim_behind && !claim_fail;
    taken_set    <= claim_id;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (taken_behind) begin
        assert (d_store_done && (t_set == taken_set));
      end
      if (first_beat && iss_store && claim_busy && !claim_behind && !claim_fail) begin
        assert (d_store_done && (t_set == claim_id) && release_at_t[claim_id]);
      end
      if (first_beat && iss_store && claim_behind) begin
        assert (last_at_c[claim_id]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && beat_waiting) begin
      assert (ready_load == 3'b000 && ready_store == 2'b00);
    end
  end
`endif

  // QUEUE UPDATE
  // Every entry is formed for a pop and for no pop, and head_pop, which comes late from C,
  // selects last in front of each flip-flop.
  logic [ENTRIES-1:0] append_pop;    // takes the issue inputs if the head pops
  logic [ENTRIES-1:0] append_hold;   // takes the issue inputs if it does not
  logic               last_valid;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      append_pop[e]  = !((e + 1 < ENTRIES) ? entry_valid[e + 1] : 1'b0) && ((e == 0) || entry_valid[e]);
      append_hold[e] = !entry_valid[e] && ((e == 0) || entry_valid[e - 1]);
    end
  end

  // The valid bits are formed for each state of the port (no request, a load, a store) with a
  // pop and without, and the port and head_pop select by a one-hot code at the flip-flops.
  logic [1:0]           first_ready;      // a load or a store at the port would be a first beat
  logic [2:0]           port_kind;        // store, load, no request
  logic [5:0]           queue_code;
  logic [ENTRIES-1:0]   valid_pop  [3];   // index: no request, a load, a store
  logic [ENTRIES-1:0]   valid_hold [3];
  logic [ENTRIES-1:0]   valid_next;

  assign first_ready[0] = port_free && ready_load_now && !receiving;
  assign first_ready[1] = port_free && ready_store_now && !receiving;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic taken;
        taken            = (k != 0) && first_ready[k - 1];
        valid_pop[k][e]  = (taken && append_pop[e]) || ((e + 1 < ENTRIES) ? entry_valid[(e + 1) % ENTRIES] : 1'b0);
        valid_hold[k][e] = (taken && append_hold[e]) || entry_valid[e];
      end
    end
  end

  assign port_kind  = {iss_valid && iss_store, iss_valid && !iss_store, !iss_valid};
  assign queue_code = {port_kind & {3{head_pop}}, port_kind & {3{!head_pop}}};

  lsu_one_hot_select #(
    .WAYS  (6),
    .WIDTH (ENTRIES)
  ) u_queue_select (
    .select  (queue_code),
    .choices ({valid_pop[2], valid_pop[1], valid_pop[0], valid_hold[2], valid_hold[1], valid_hold[0]}),
    .result  (valid_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= valid_next[e];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int e = 0; e < ENTRIES; e++) begin
        assert (valid_next[e] == (head_pop ? ((first_beat && append_pop[e]) || ((e + 1 < ENTRIES) ? entry_valid[(e + 1) % ENTRIES] : 1'b0))
                                           : ((first_beat && append_hold[e]) || entry_valid[e])));
      end
    end
  end
`endif

  // The free entry takes the issue inputs in every cycle and becomes valid only with a first
  // beat, so that iss_valid drives the valid bits alone and not the wide entry registers.
  localparam int REQUEST_BITS = 75;

  logic [REQUEST_BITS-1:0] arriving;
  logic [REQUEST_BITS-1:0] held         [ENTRIES];
  logic [REQUEST_BITS-1:0] next_request [ENTRIES];

  assign arriving = {iss_store, iss_size, iss_mask, iss_base, load_free_id, claim_id};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      held[e] = {entry_store[e], entry_size[e], entry_mask[e], entry_base[e], entry_load[e], entry_set[e]};
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_pop) begin
        next_request[e] = append_pop[e] ? arriving : ((e + 1 < ENTRIES) ? held[(e + 1) % ENTRIES] : held[e]);
      end else begin
        next_request[e] = append_hold[e] ? arriving : held[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      {entry_store[e], entry_size[e], entry_mask[e], entry_base[e], entry_load[e], entry_set[e]} <= next_request[e];
    end
  end

  // FRESH ENTRIES
  logic [ENTRIES-1:0] fresh;   // took the request at the last edge
  logic               fresh_divergent;
  logic               checked_uniform        [ENTRIES];
  logic [11:0]        checked_uniform_offset [ENTRIES];
  logic               checked_split          [ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        fresh[e] <= first_beat && (head_pop ? append_pop[e] : append_hold[e]);
      end
    end
  end

  assign fresh_divergent = (fresh != '0) && !accepted_uniform;

  // FRESH COPY
  // C and the readiness read the flags of the first two entries from a copy of their own. The
  // flags themselves stand near the issue pins, because they also hold the port through the
  // offset hold, and the copy stands with the logic that reads it. Its next state is formed
  // for a load and for a store at the port, and iss_store selects at the flip-flops.
  logic [1:0] fresh_copy;
  logic [1:0] fresh_load;
  logic [1:0] fresh_store;
  logic [1:0] fresh_copy_next;
  logic       uniform_seen [2];
  logic       split_seen   [2];
  logic       uniform_ready [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      fresh_load[e]  = iss_valid && !receiving && port_free && ready_load_now
                       && (head_pop ? append_pop[e] : append_hold[e]);
      fresh_store[e] = iss_valid && !receiving && port_free && ready_store_now
                       && (head_pop ? append_pop[e] : append_hold[e]);
    end
  end

  lsu_late_select #(
    .WIDTH (2)
  ) u_fresh_select (
    .select    (iss_store),
    .when_low  (fresh_load & {2{rst_n}}),
    .when_high (fresh_store & {2{rst_n}}),
    .result    (fresh_copy_next)
  );

  (* keep *)
  always_ff @(posedge clk) begin
    fresh_copy <= fresh_copy_next;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int e = 0; e < 2; e++) begin
        assert (fresh_copy_next[e] == (first_beat && (head_pop ? append_pop[e] : append_hold[e])));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (fresh_copy == fresh[1:0]);
    end
  end
`endif

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      uniform_seen[e] = fresh_copy[e] ? accepted_uniform : entry_uniform[e];
      split_seen[e]   = fresh_copy[e] ? accepted_split : entry_split[e];
    end
  end

  // The readiness takes a fresh entry as uniform, so that accepted_uniform, which stands at the
  // issue pins, stays off its path. A divergent entry closes the port in the next cycle through
  // offset_held unless a store beat is due, which sets the readiness anyway. The readiness
  // formed then only keeps holes out of C for that one cycle.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      uniform_ready[e] = fresh_copy[e] || entry_uniform[e];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      checked_uniform[e]        = fresh[e] ? accepted_uniform : entry_uniform[e];
      checked_uniform_offset[e] = fresh[e] ? accepted_offset : entry_uniform_offset[e];
      checked_split[e]          = fresh[e] ? accepted_split : entry_split[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_pop && (e + 1 < ENTRIES)) begin
        entry_uniform[e]        <= checked_uniform[e + 1];
        entry_uniform_offset[e] <= checked_uniform_offset[e + 1];
        entry_split[e]          <= checked_split[e + 1];
      end else begin
        entry_uniform[e]        <= checked_uniform[e];
        entry_uniform_offset[e] <= checked_uniform_offset[e];
        entry_split[e]          <= checked_split[e];
      end
    end
  end

  assign head_valid     = entry_valid[0];
  assign head_store     = entry_store[0];
  assign head_size      = entry_size[0];
  assign head_mask      = entry_mask[0];
  assign head_base      = entry_base[0];
  assign head_offset    = offset;
  assign head_load      = entry_load[0];
  assign head_store_set   = (entry_set[0] >= 3'd3) ? 2'd3 : entry_set[0][1:0];
  assign head_store_small = (entry_set[0] == 3'd4);
  assign head_uniform   = uniform_seen[0];
  assign head_uniform_ready = uniform_ready[0];
  assign head_uniform_offset  = entry_uniform_offset[0];
  assign head_fresh           = fresh_copy[0];
  assign fresh_uniform_offset = accepted_offset;
  assign head_uniform_split   = split_seen[0];
  always_comb begin
    queue_has_load = 1'b0;
    last_valid     = entry_valid[0];
    for (int e = 0; e < ENTRIES; e++) begin
      queue_has_load = queue_has_load || (entry_valid[e] && !entry_store[e]);
    end
    for (int e = 1; e < ENTRIES; e++) begin
      last_valid = last_valid && !entry_valid[e];
    end
  end

  assign issue_idle     = !entry_valid[0] && !receiving;

  // The store being received, or whose first beat waits, is the last request in the queue, so
  // it is the head only when the head is the one request there.
  assign head_complete      = !((receiving || beat_waiting) && last_valid);
  assign head_last_arriving = receiving && !beat_waiting && last_valid && iss_valid && last_beat;

  // STORE BEAT COUNT
  logic receiving_next;

  logic [1:0] receiving_kind;

  always_comb begin
    receiving_kind[0] = receiving && !(accept_kind[0] && last_beat);
    receiving_kind[1] = receiving ? !(accept_kind[1] && last_beat) : (accept_kind[1] && (iss_size != 2'd0));
  end

  assign receiving_next = iss_store ? receiving_kind[1] : receiving_kind[0];

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      if (first_beat) begin
        assert (receiving_next == (iss_store && (iss_size != 2'd0)));
      end else if (accept) begin
        assert (receiving_next == !last_beat);
      end else begin
        assert (receiving_next == receiving);
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      next_beat <= 2'd0;
    end else begin
      receiving <= receiving_next;
      if (first_beat) begin
        next_beat <= 2'd1;
      end else if (accept) begin
        next_beat <= next_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      store_size <= iss_size;
      store_set  <= claim_id;
    end
  end

  // LOAD TABLE ALLOCATION
  assign load_allocate = first_beat && !iss_store;
  assign load_tag      = iss_tag;
  assign load_size     = iss_size;
  assign load_mask     = iss_mask;

  // ISSUE DATA REGISTER
  logic          data_valid;
  logic [1:0]    data_beat;
  logic [1:0]    data_size;
  logic [2:0]    data_set;
  logic [1023:0] data;
  logic          data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= (accept && (receiving || iss_store) && !claim_fail) || wait_claim;
    end
  end

  always_ff @(posedge clk) begin
    data_beat <= (receiving && !beat_waiting) ? next_beat : 2'd0;
    data_size <= (receiving || beat_waiting) ? store_size : iss_size;
    data_set  <= (receiving || beat_waiting) ? store_set : claim_id;
  end

  cell_icg u_data_gate (
    .clk     (clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= iss_data;
  end

  // STORE CROSSBAR
  // Dword k of slot i moves from beat position i*E+k to plane position k*(8/E)+i.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int d = 0; d < 8; d++) begin
        case (data_size)
          2'd1:    st_data_next[256*q + 32*d +: 32] = data[256*q + 32*(2*(d%4) + d/4) +: 32];
          2'd2:    st_data_next[256*q + 32*d +: 32] = data[256*q + 32*(4*(d%2) + d/2) +: 32];
          default: st_data_next[256*q + 32*d +: 32] = data[256*q + 32*d +: 32];
        endcase
      end
    end
  end

  assign st_valid_next = data_valid;
  assign st_set_next   = (data_set >= 3'd3) ? 2'd3 : data_set[1:0];
  assign st_beat_next  = (data_set >= 3'd3) ? {1'b0, data_set == 3'd4} : data_beat;
  assign st_size_next  = data_size;

  // READINESS FOR A NEW REQUEST
  // iss_ready is a select by iss_store between two flip-flops, so that no logic of the
  // block lies between the pins. Each flip-flop is set when a store beat is still due, or
  // when every limit that a new request must meet is certain to hold in the next cycle,
  // whatever C, the port and the return register do now. The candidates are formed from
  // flip-flops for each outcome, and the late signals (the head's take and pop, the first
  // beat, ret_ready, the store outcome at T) only select.

  // A new head from the port is taken as uniform below. A divergent one holds the port
  // from the cycle after its acceptance, through offset_keep.
  assign offset_keep     = offset_held || fresh_divergent;
  // iss_ready has a select of its own, with the port gate ahead of it, so that iss_store meets
  // only that select on its way to iss_ready. The unit's own select shares no gate with it.
  logic ready_kind;

  assign ready_kind      = iss_store ? ready_store_now : ready_load_now;
  assign port_free       = !(offset_keep && !receiving);
  assign port_open       = port_rst_n && port_free;
  assign port_ready      = port_free && ready_kind;

  logic [2:0] load_open;
  logic [1:0] store_open;

  assign load_open  = {3{port_open}} & ready_load;
  assign store_open = {2{port_open}} & ready_store;

  lsu_late_select #(
    .WIDTH (1)
  ) u_ready_select (
    .select    (iss_store),
    .when_low  (load_open[2] || (load_open[1] && !iss_size[1]) || (load_open[0] && small_request)),
    .when_high (store_open[1] || (store_open[0] && small_request)),
    .result    (iss_ready)
  );
  // C reads the readiness from kept copies of its three flip-flops, which stand beside the
  // hole logic. The flip-flops themselves stand at the issue pins, and the path from there
  // through the hole choice at C back into the readiness was the longest of the spine.
  logic ready_load_copy;
  logic ready_store_copy;
  logic receiving_copy;

  assign accept_possible = !receiving_copy && (ready_load_copy || ready_store_copy);

  // While the offset hold closes the port, a store beat that is still due sets both readiness
  // flip-flops, so the readiness formed with a divergent fresh entry as uniform is never used.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && offset_held) begin
      assert (!port_free || beat_waiting || (ready_load == 3'b111 && ready_store == 2'b11));
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_held <= 1'b0;
    end else if (fresh_divergent) begin
      offset_held <= 1'b1;
    end else if (head_pop && !checked_uniform[0]) begin
      offset_held <= 1'b0;
    end
  end

  function automatic logic [2:0] planes_of(logic [1:0] size);
    planes_of = (size == 2'd0) ? 3'd1 : ((size == 2'd1) ? 3'd2 : 3'd4);
  endfunction

  // C slots of a request at its first plane, as the coalescing stage counts them
  function automatic logic [2:0] slots_of(logic uniform_request, logic split_store, logic [1:0] size);
    logic [3:0] slots;
    slots    = split_store ? {planes_of(size), 1'b0} : {1'b0, planes_of(size)};
    slots_of = !uniform_request ? 3'd7 : ((slots > 4'd7) ? 3'd7 : slots[2:0]);
  endfunction

  // LIMITS COMMON TO EVERY OUTCOME
  // Every limit is checked against its value in the next cycle. The T stage then holds the
  // operation now at C, and the finishing stage at most the load now at T.
  logic [2:0] head_beats;
  logic [2:0] second_beats;
  logic [2:0] second_slots;
  logic [2:0] beats_c;
  logic [2:0] beats_t;
  logic [2:0] t_finish_beats;
  logic [3:0] tail_limit_kept;
  logic [3:0] tail_limit_held;
  logic [3:0] tail_limit_dropped;
  logic       tail_open_kept;
  logic       tail_open_held;
  logic       tail_open_dropped;
  logic [4:0] room_limit;
  logic       room_open;
  logic       base_ok;

  assign head_beats   = (entry_valid[0] && !entry_store[0]) ? planes_of(entry_size[0]) : 3'd0;
  assign second_beats = !entry_store[1] ? planes_of(entry_size[1]) : 3'd0;
  assign second_slots = slots_of(uniform_ready[1], entry_store[1] && split_seen[1], entry_size[1]);
  assign beats_c      = c_finish_beats;
  assign beats_t      = t_finish_beats;

  // The beats of a load that may finish at T follow those at C by one edge, because every
  // operation at C moves to T.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_finish_beats <= 3'd0;
    end else begin
      t_finish_beats <= c_finish_beats;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (t_finish_beats == (t_load_may_finish ? planes_of(t_size) : 3'd0));
    end
  end
`endif

  // The beats at C and at the head together may be at most the tail limit. A low ret_ready
  // while ret_valid is high holds the launch of a first beat for one cycle, and a beat that
  // arrives then is dropped and launched again, so the beats waiting then have one cycle less.
  // The readiness for that cycle counts them against 9, kept or dropped, and the drop and the
  // held register choose at the readiness selects.
  always_comb begin
    logic [7:0] ahead_t;
    logic [7:0] ahead_finishing;
    logic [7:0] ahead_kept;
    logic [7:0] ahead_dropped;
    logic [7:0] limit_common;
    ahead_t         = {5'd0, beats_c};
    ahead_finishing = ahead_t + {5'd0, beats_t};
    ahead_kept      = ahead_finishing + {1'b0, waiting_kept};
    ahead_dropped   = ahead_finishing + {1'b0, waiting_dropped};
    limit_common    = 8'd7;
    if (8'd8 - ahead_t < limit_common) limit_common = 8'd8 - ahead_t;
    if (8'd9 - ahead_finishing < limit_common) limit_common = 8'd9 - ahead_finishing;
    tail_open_kept     = (ahead_kept <= 8'd10);
    tail_open_held     = (ahead_kept <= 8'd9);
    tail_open_dropped  = (ahead_dropped <= 8'd9);
    tail_limit_kept    = 4'(limit_common);
    tail_limit_held    = 4'(limit_common);
    tail_limit_dropped = 4'(limit_common);
    if (tail_open_kept && (8'd10 - ahead_kept < limit_common)) tail_limit_kept = 4'(8'd10 - ahead_kept);
    if (tail_open_held && (8'd9 - ahead_kept < limit_common)) tail_limit_held = 4'(8'd9 - ahead_kept);
    if (tail_open_dropped && (8'd9 - ahead_dropped < limit_common)) tail_limit_dropped = 4'(8'd9 - ahead_dropped);
  end

  // Room in the replay queue for the operations at C and at the head, beside the four of
  // the new request and the one now at C, which is at T in the next cycle.
  assign room_open  = (queue_free_next >= 5'(c_may_park) + 5'd4);
  assign room_limit = queue_free_next - 5'(c_may_park) - 5'd4;

  // C is certain to release one operation of the head in the next cycle when the head is
  // then uniform and finds room for one more parked operation. The readiness matters only
  // when no store is being received then, so every head is complete by that time.
  logic release_room_taken;
  logic release_room_idle;

  assign release_room_taken = (queue_free_next >= 5'(c_may_park) + 5'd2);
  assign release_room_idle  = (queue_free_next >= 5'(c_may_park) + 5'd1);

  // Sets for a first beat in the next cycle, without and with a release at T. A set whose last
  // operation is at C counts, because it is released at T in the next cycle if that operation
  // completes, and a first beat that then finds it not released waits for it (claim_fail). A
  // store head's set counts when the head pops and no miss can stop its last operation, because
  // that operation is then at C and its set is taken behind it. These are distinct sets, so
  // each set is marked open on its own and the marks are counted flat. A store taken now takes
  // one of the sets counted, unless it is a 32-bit store that takes a one-plane set. The two
  // one-plane sets are marked in the same way, without the store head's pop.
  logic [1:0] set_one;
  logic [1:0] set_two;
  logic [1:0] set_one_pop;
  logic [1:0] set_two_pop;
  logic [1:0] small_one;     // a one-plane set is open in the next cycle, without and with a release at T
  logic [1:0] small_two;     // both are
  logic       small_taken;   // a 32-bit store taken now takes a one-plane set
  logic       full_taken_small;  // or a four-plane one

  function automatic logic two_of(logic [2:0] marks);
    two_of = (marks[0] && marks[1]) || (marks[0] && marks[2]) || (marks[1] && marks[2]);
  endfunction

  always_comb begin
    logic [2:0] open_kept;
    logic [2:0] open_done;
    logic [2:0] open_kept_pop;
    logic [2:0] open_done_pop;
    for (int s = 0; s < FULL_SETS; s++) begin
      logic free_now;
      logic head_here;
      free_now         = !set_busy[s];
      head_here        = miss_quiet && entry_valid[0] && entry_store[0] && (entry_set[0] == 3'(s)) && set_busy[s];
      open_kept[s]     = free_now || last_only_kept[s];
      open_done[s]     = free_now || (set_release_done && (t_set == 3'(s))) || last_only_done[s];
      open_kept_pop[s] = open_kept[s] || (head_here && (set_count[s] == 4'd0));
      open_done_pop[s] = open_done[s] || (head_here && (set_count[s] == {3'd0, t_set == 3'(s)}));
    end
    set_one     = {|open_done, |open_kept};
    set_two     = {two_of(open_done), two_of(open_kept)};
    set_one_pop = {|open_done_pop, |open_kept_pop};
    set_two_pop = {two_of(open_done_pop), two_of(open_kept_pop)};
  end

  always_comb begin
    logic [1:0] small_kept;
    logic [1:0] small_done;
    for (int s = 0; s < 2; s++) begin
      small_kept[s] = !set_busy[3 + s] || last_only_kept[3 + s];
      small_done[s] = !set_busy[3 + s] || release_at_t[3 + s] || last_only_done[3 + s];
    end
    small_one = {|small_done, |small_kept};
    small_two = {&small_done, &small_kept};
  end

  assign small_taken      = small_pick;
  assign full_taken_small = !small_taken;

  // Holes are kept out of C while a request may be accepted, and a hole wanted now holds
  // the port in the next cycle, so that holes wait at most one cycle.
  assign base_ok = !walk_block_ahead && !hole_wanted;

  // ONE OUTCOME
  // Bits 2:0: a load of 32, 64 or 128 bits; 5:3: the same after a dropped beat; 8:6: the same
  // with the return register held and no beat dropped; 9 and 10: a wide store, and after a
  // release at T; 11 and 12: the same for a 32-bit store. A load may
  // queue behind the head and up to two more requests, whose slots it waits for and whose beats
  // go ahead of its own. Its first operation may then wait at C for 5, 4 or 2 cycles by size.
  // Beat 0 of each load ahead of it follows that load's last operation into C, and the beats of
  // the loads after it follow in turn, so the limit is checked once for the head and once for
  // each request between, the inner one behind the head and the outer one ahead of the new load.
  // A store may take the last entry.
  localparam int OUTCOME_BITS = 13;
  localparam int LOAD_DROPPED = 3;
  localparam int LOAD_HELD    = 6;
  localparam int STORE_WIDE   = 9;
  localparam int STORE_SMALL  = 11;

  function automatic logic [OUTCOME_BITS-1:0] outcome_ok(logic [3:0] ahead, logic [3:0] at_c,
                                                          logic [2:0] beats_c_next, logic [2:0] beats_head_next,
                                                          logic releasing, logic last_next,
                                                          logic [2:0] inner_slots, logic [2:0] inner_beats,
                                                          logic [2:0] outer_slots, logic [2:0] outer_beats,
                                                          logic load_slot, logic [1:0] set_slot, logic [1:0] small_slot);
    logic [3:0] after;
    logic [4:0] between_slots;
    logic [3:0] between_beats;
    logic [4:0] load_after;
    logic [5:0] tail;
    logic [5:0] head_return;
    logic [5:0] inner_return;
    logic [5:0] outer_return;
    logic       room_ok;
    logic       load_base;
    logic [2:0] load_ok;
    logic       store_ok;
    after         = (releasing && (ahead != 4'd0)) ? ahead - 4'd1 : ahead;
    between_slots = {2'b0, inner_slots} + {2'b0, outer_slots};
    between_beats = {1'b0, inner_beats} + {1'b0, outer_beats};
    load_after    = {1'b0, after} + between_slots;
    tail          = {3'b0, beats_c_next} + {3'b0, beats_head_next} + {2'b0, between_beats};
    head_return   = {2'b0, after} + {3'b0, beats_head_next} + {2'b0, between_beats};
    inner_return  = {2'b0, after} + {3'b0, inner_slots} + {2'b0, between_beats};
    outer_return  = {1'b0, load_after} + {3'b0, outer_beats};
    room_ok       = base_ok && room_open && ({1'b0, at_c} <= room_limit);
    load_base     = room_ok && load_slot && !last_next
                    && (({1'b0, at_c} + between_slots) <= room_limit)
                    && (head_return <= 6'd6) && (inner_return <= 6'd6) && (outer_return <= 6'd6);
    load_ok       = {load_base && (load_after <= 5'd2), load_base && (load_after <= 5'd4), load_base && (load_after <= 5'd5)};
    store_ok      = room_ok && !last_next;
    outcome_ok    = {store_ok && (set_slot[1] || small_slot[1]),
                     store_ok && (set_slot[0] || small_slot[0]),
                     store_ok && set_slot[1],
                     store_ok && set_slot[0],
                     load_ok & {3{tail_open_held && (tail <= {2'b0, tail_limit_held})}},
                     load_ok & {3{tail_open_dropped && (tail <= {2'b0, tail_limit_dropped})}},
                     load_ok & {3{tail_open_kept && (tail <= {2'b0, tail_limit_kept})}}};
  endfunction

  // REQUESTS BETWEEN THE HEAD AND A NEW ONE
  // The third entry's request is counted as uniform when fresh, like the first two, and a store
  // there as splitting lane pairs.
  logic       uniform_third;
  logic [2:0] third_slots;
  logic [2:0] third_beats;
  logic [2:0] second_slots_held;   // zero when the entry is empty
  logic [2:0] second_beats_held;
  logic [2:0] third_slots_held;
  logic [2:0] third_beats_held;

  assign uniform_third     = fresh[2] || entry_uniform[2];
  assign third_slots       = slots_of(uniform_third, entry_store[2], entry_size[2]);
  assign third_beats       = !entry_store[2] ? planes_of(entry_size[2]) : 3'd0;
  logic       uniform_fourth;
  logic [2:0] fourth_slots_held;
  logic [2:0] fourth_beats_held;

  assign uniform_fourth    = fresh[3] || entry_uniform[3];
  assign fourth_slots_held = entry_valid[3] ? slots_of(uniform_fourth, entry_store[3], entry_size[3]) : 3'd0;
  assign fourth_beats_held = (entry_valid[3] && !entry_store[3]) ? planes_of(entry_size[3]) : 3'd0;
  assign second_slots_held = entry_valid[1] ? second_slots : 3'd0;
  assign second_beats_held = entry_valid[1] ? second_beats : 3'd0;
  assign third_slots_held  = entry_valid[2] ? third_slots : 3'd0;
  assign third_beats_held  = entry_valid[2] ? third_beats : 3'd0;

  // OUTCOMES WITHOUT A NEW REQUEST
  logic [OUTCOME_BITS-1:0] pop_alone;
  logic [OUTCOME_BITS-1:0] take_alone;
  logic [OUTCOME_BITS-1:0] idle_alone;
  logic [3:0]              head_after_take;
  logic [3:0]              head_after_pop;

  assign head_after_take = (ahead_ready == 3'd7) ? 4'd7 : {1'b0, ahead_ready} - 4'd1;
  assign head_after_pop  = entry_valid[1] ? {1'b0, second_slots} + {3'd0, head_split_ready} : {3'd0, head_split_ready};

  assign pop_alone  = outcome_ok(head_after_pop, head_after_pop + 4'd1, head_beats,
                                 entry_valid[1] ? second_beats : 3'd0,
                                 head_split_ready || (release_room_taken && entry_valid[1] && uniform_ready[1]),
                                 1'b0, third_slots_held, third_beats_held, fourth_slots_held, fourth_beats_held,
                                 load_free, set_one_pop, small_one);
  assign take_alone = outcome_ok(head_after_take, head_after_take + 4'd1, 3'd0, head_beats,
                                 head_split_ready || (release_room_taken && uniform_ready[0]),
                                 entry_valid[3], second_slots_held, second_beats_held, third_slots_held,
                                 third_beats_held, load_free, set_one, small_one);
  assign idle_alone = outcome_ok({1'b0, ahead_ready}, {1'b0, ahead_ready}, 3'd0, head_beats,
                                 entry_valid[0] && release_room_idle && uniform_ready[0],
                                 entry_valid[3], second_slots_held, second_beats_held, third_slots_held,
                                 third_beats_held, load_free, set_one, small_one);

  // OUTCOMES WITH A NEW REQUEST BEHIND THE HEAD
  // Index: 3 * store + class, as for the size classes below. A store of 64 or 128 bits takes a
  // four-plane set, and a 32-bit store a one-plane set if one is free.
  logic [OUTCOME_BITS-1:0] pop_behind  [6];
  logic [OUTCOME_BITS-1:0] take_behind [6];
  logic [OUTCOME_BITS-1:0] idle_behind [6];

  for (genvar class_index = 0; class_index < 6; class_index++) begin : g_behind
    localparam logic       STORE = class_index >= 3;
    localparam logic [1:0] SIZE  = 2'(class_index % 3);

    logic       load_slot;
    logic [1:0] set_slot;
    logic [1:0] set_slot_pop;
    logic [1:0] small_slot;
    logic       full_taken;
    logic [2:0] new_slots;
    logic [2:0] new_beats;

    assign full_taken   = STORE && ((SIZE != 2'd0) || full_taken_small);
    assign load_slot    = STORE ? load_free : load_free_two;
    assign set_slot     = full_taken ? set_two : set_one;
    assign set_slot_pop = full_taken ? set_two_pop : set_one_pop;
    assign small_slot   = (STORE && (SIZE == 2'd0) && small_taken) ? small_two : small_one;
    assign new_slots    = slots_of(1'b1, STORE, SIZE);
    assign new_beats    = STORE ? 3'd0 : planes_of(SIZE);
    assign pop_behind[class_index]  = outcome_ok(head_after_pop, head_after_pop + 4'd1, head_beats, second_beats,
                                                 head_split_ready || (release_room_taken && uniform_ready[1]),
                                                 entry_valid[3], third_slots_held, third_beats_held, new_slots, new_beats,
                                                 load_slot, set_slot_pop, small_slot);
    assign take_behind[class_index] = outcome_ok(head_after_take, head_after_take + 4'd1, 3'd0, head_beats,
                                                 head_split_ready || (release_room_taken && uniform_ready[0]),
                                                 entry_valid[2], second_slots_held, second_beats_held, new_slots, new_beats,
                                                 load_slot, set_slot, small_slot);
    assign idle_behind[class_index] = outcome_ok({1'b0, ahead_ready}, {1'b0, ahead_ready}, 3'd0, head_beats,
                                                 release_room_idle && uniform_ready[0],
                                                 entry_valid[2], second_slots_held, second_beats_held, new_slots, new_beats,
                                                 load_slot, set_slot, small_slot);
  end

  // OUTCOMES WITH A NEW REQUEST AS THE HEAD
  // The request at the port becomes the head when the queue empties. Its limits are formed
  // for each kind and size, and iss_store and iss_size only select. A store is counted as
  // splitting lane pairs, because the split test of the mask is too slow for this path.
  // Index: {store, size}.
  logic [OUTCOME_BITS-1:0] pop_new  [8];
  logic [OUTCOME_BITS-1:0] idle_new [8];

  for (genvar class_index = 0; class_index < 8; class_index++) begin : g_new
    localparam logic       STORE = class_index[2];
    localparam logic [1:0] SIZE  = 2'(class_index);

    logic [3:0] slots;
    logic [3:0] slots_popped;
    logic [2:0] beats;
    logic       load_slot;
    logic [1:0] set_slot;
    logic [1:0] set_slot_pop;
    logic [1:0] small_slot;
    logic       full_taken;

    assign full_taken   = STORE && ((SIZE != 2'd0) || full_taken_small);
    assign slots        = {1'b0, slots_of(1'b1, STORE, SIZE)};
    assign slots_popped = (slots + {3'd0, head_split_ready} > 4'd7) ? 4'd7 : slots + {3'd0, head_split_ready};
    assign beats        = STORE ? 3'd0 : planes_of(SIZE);
    assign load_slot    = STORE ? load_free : load_free_two;
    assign set_slot     = full_taken ? set_two : set_one;
    assign set_slot_pop = full_taken ? set_two_pop : set_one_pop;
    assign small_slot   = (STORE && (SIZE == 2'd0) && small_taken) ? small_two : small_one;

    assign pop_new[class_index]  = outcome_ok(slots_popped, slots_popped + 4'd1, head_beats, beats,
                                              head_split_ready || release_room_taken, 1'b0, 3'd0, 3'd0, 3'd0, 3'd0,
                                              load_slot, set_slot_pop, small_slot);
    assign idle_new[class_index] = outcome_ok(slots, slots, 3'd0, beats, release_room_idle,
                                              1'b0, 3'd0, 3'd0, 3'd0, 3'd0, load_slot, set_slot, small_slot);
  end

  // LATE SELECT
  // The outcome is formed for each state of the port (no request, a load or a store of each
  // size), and the port, the store outcome at T and, for the load readiness, ret_ready then
  // choose by a one-hot code in a module of its own. Synthesis otherwise moves these signals
  // deep into the outcome logic, because it does not see that they arrive late, and a chain of
  // two-way selects puts a gate for each of them behind the outcomes.
  logic                    last_due;          // the head's last beat arrives if iss_valid is high
  logic                    take_idle;         // the take with iss_valid low
  logic                    take_valid;        // the take with iss_valid high
  logic [OUTCOME_BITS-1:0] without_idle;
  logic [OUTCOME_BITS-1:0] without_valid;
  logic [OUTCOME_BITS-1:0] outcome_class   [6];
  logic                    receiving_class [6];
  logic                    busy_class      [6];   // a store of the class now takes a busy set

  assign last_due   = receiving && !beat_waiting && last_valid && last_beat;
  assign take_idle  = head_free_ready && head_complete;
  assign take_valid = head_free_ready && (head_complete || last_due);

  always_comb begin
    if (head_pop_ready) begin
      without_idle  = pop_alone;
      without_valid = pop_alone;
    end else begin
      without_idle  = take_idle ? take_alone : idle_alone;
      without_valid = take_valid ? take_alone : idle_alone;
    end
  end

  // SIZE CLASSES
  // Index: 3 * store + class, with the classes 32, 64 and 128 bits. A size of 3 falls in the
  // last class, whose outcomes and beats it shares.
  for (genvar class_index = 0; class_index < 6; class_index++) begin : g_class
    localparam int         KIND   = class_index / 3;
    localparam logic [1:0] SIZE   = 2'(class_index % 3);

    logic [OUTCOME_BITS-1:0] with_new;
    logic                    ready_here;
    logic                    first_open;      // a request of the class would be a first beat through a free port

    assign ready_here = (KIND == 1) ? ready_store[(SIZE == 2'd0) ? 0 : 1] : ready_load[SIZE];
    assign first_open = ready_here && !receiving;

    always_comb begin
      if (head_pop_ready) begin
        with_new = entry_valid[1] ? pop_behind[class_index] : pop_new[{1'(KIND), SIZE}];
      end else if (take_valid) begin
        with_new = take_behind[class_index];
      end else begin
        with_new = entry_valid[0] ? idle_behind[class_index] : idle_new[{1'(KIND), SIZE}];
      end
    end

    assign outcome_class[class_index] = first_open ? with_new : without_valid;

    if (KIND == 1) begin : g_store
      assign receiving_class[class_index] = receiving ? !(ready_here && last_beat) : (first_open && (SIZE != 2'd0));
      if (SIZE == 2'd0) begin : g_small
        assign busy_class[class_index] = first_open && (small_taken ? !small_free : !set_free);
      end else begin : g_wide
        assign busy_class[class_index] = first_open && !set_free;
      end
    end else begin : g_load
      assign receiving_class[class_index] = receiving && !(ready_here && last_beat);
      assign busy_class[class_index]      = 1'b0;
    end
  end

  // CHOICES
  // Ways, lowest first: no request, then a load and a store of each size class. The load code
  // repeats them for each value of ret_ready. The store readiness selects by the seven ways once
  // for each value of d_store_done and of a quiet T1, which choose last. A request that the
  // offset hold turns away takes the first way, because the port is free whenever a store beat
  // is due. The core reset clears the code. A store that takes a busy set keeps the store way
  // open only if its claim holds, and the load way shut, because a failed claim closes the port
  // in the next cycle. A waiting beat shuts both until the cycle after its claim, so that a due
  // beat is always taken, which the take on the last beat relies on.
  logic [6:0]  port_code;
  logic [13:0] load_code;
  logic [2:0]  size_class;
  logic        port_hold;
  logic [6:0]  store_choices [2][4];  // index: 32-bit or wider store, {d_store_done, quiet T1}
  logic [6:0]  load_waiting  [3];     // index: load size
  logic [6:0]  load_taken    [3];
  logic [3:0]  ready_store_ways  [2];
  logic [1:0]  ready_store_quiet [2];  // index: d_store_done
  logic [1:0]  ready_store_next;
  logic [2:0]  ready_load_next;

  assign size_class = {iss_size[1], iss_size == 2'd1, iss_size == 2'd0};
  assign port_code  = {7{rst_n}} & {{3{iss_valid && port_free && iss_store}} & size_class,
                                    {3{iss_valid && port_free && !iss_store}} & size_class,
                                    !(iss_valid && port_free)};
  assign load_code  = {port_code & {7{ret_ready}}, port_code & {7{!ret_ready}}};
  assign port_hold  = beat_waiting && !wait_claim;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      int kept;
      kept = (w == 0) ? STORE_SMALL : STORE_WIDE;
      for (int v = 0; v < 4; v++) begin
        store_choices[w][v][0] = !port_hold && (receiving || without_idle[kept + ((v >= 2) ? 1 : 0)]);
      end
    end
    for (int z = 0; z < 3; z++) begin
      load_waiting[z][0] = !port_hold && (receiving || (drop_possible ? without_idle[LOAD_DROPPED + z]
                                                      : (hold_possible ? without_idle[LOAD_HELD + z] : without_idle[z])));
      load_taken[z][0]   = !port_hold && (receiving || without_idle[z]);
    end
    for (int c = 0; c < 6; c++) begin
      logic busy;
      logic holds [4];
      logic released;
      busy     = busy_class[c];
      released = ((c == 3) && small_taken) ? release_small : release_busy;
      holds[0] = 1'b0;
      holds[1] = !released && (((c == 3) && small_taken) ? small_behind_kept : behind_kept);
      holds[2] = released;
      holds[3] = released || (((c == 3) && small_taken) ? small_behind_done : behind_done);
      for (int w = 0; w < 2; w++) begin
        int kept;
        kept = (w == 0) ? STORE_SMALL : STORE_WIDE;
        for (int v = 0; v < 4; v++) begin
          store_choices[w][v][c + 1] = !port_hold && (receiving_class[c] || outcome_class[c][kept + ((v >= 2) ? 1 : 0)])
                                       && !(busy && !holds[v]);
        end
      end
      for (int z = 0; z < 3; z++) begin
        load_waiting[z][c + 1] = !port_hold && !busy
                                 && (receiving_class[c] || (drop_possible ? outcome_class[c][LOAD_DROPPED + z]
                                                            : (hold_possible ? outcome_class[c][LOAD_HELD + z]
                                                                             : outcome_class[c][z])));
        load_taken[z][c + 1]   = !port_hold && !busy && (receiving_class[c] || outcome_class[c][z]);
      end
    end
  end

  // The late signals of T1 select last, behind the port's code.
  for (genvar w = 0; w < 2; w++) begin : g_store_width
    for (genvar v = 0; v < 4; v++) begin : g_store_ways
      lsu_one_hot_select #(
        .WAYS (7)
      ) u_store_way_select (
        .select  (port_code),
        .choices (store_choices[w][v]),
        .result  (ready_store_ways[w][v])
      );
    end

    for (genvar v = 0; v < 2; v++) begin : g_store_quiet
      lsu_late_select u_store_quiet_select (
        .select    (t_quiet),
        .when_low  (ready_store_ways[w][2 * v]),
        .when_high (ready_store_ways[w][2 * v + 1]),
        .result    (ready_store_quiet[w][v])
      );
    end

    lsu_late_select u_store_select (
      .select    (d_store_done),
      .when_low  (ready_store_quiet[w][0]),
      .when_high (ready_store_quiet[w][1]),
      .result    (ready_store_next[w])
    );
  end

  for (genvar z = 0; z < 3; z++) begin : g_load_size
    lsu_one_hot_select #(
      .WAYS (14)
    ) u_load_select (
      .select  (load_code),
      .choices ({load_taken[z], load_waiting[z]}),
      .result  (ready_load_next[z])
    );
  end

  // The outcome as the port, C and the return register resolve it in this cycle
  logic                    drop_now;
  logic                    hold_now;
  logic [OUTCOME_BITS-1:0] outcome_now;

  assign drop_now = drop_possible && !ret_ready;
  assign hold_now = hold_possible && !ret_ready;

  always_comb begin
    logic [OUTCOME_BITS-1:0] without_now;
    logic [OUTCOME_BITS-1:0] with_now;
    logic [2:0]              class_now;
    int                      behind_now;
    class_now  = {iss_store, iss_size};
    behind_now = 3 * int'(iss_store) + ((iss_size == 2'd3) ? 2 : int'(iss_size));
    if (head_pop_ready) begin
      without_now = pop_alone;
      with_now    = entry_valid[1] ? pop_behind[behind_now] : pop_new[class_now];
    end else if (head_free_ready && (head_complete || head_last_arriving)) begin
      without_now = take_alone;
      with_now    = take_behind[behind_now];
    end else begin
      without_now = idle_alone;
      with_now    = entry_valid[0] ? idle_behind[behind_now] : idle_new[class_now];
    end
    outcome_now = first_beat ? with_now : without_now;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      logic busy_now;
      busy_now = first_beat && iss_store && claim_busy;
      for (int w = 0; w < 2; w++) begin
        int kept;
        kept = (w == 0) ? STORE_SMALL : STORE_WIDE;
        assert (ready_store_next[w] == (!port_hold && !claim_fail
                                        && (receiving_next || (d_store_done ? outcome_now[kept + 1] : outcome_now[kept]))));
      end
      for (int z = 0; z < 3; z++) begin
        assert (ready_load_next[z] == (!port_hold && !busy_now
                                       && (receiving_next || (drop_now ? outcome_now[LOAD_DROPPED + z] : (hold_now ? outcome_now[LOAD_HELD + z] : outcome_now[z])))));
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    ready_load  <= ready_load_next;
    ready_store <= ready_store_next;
  end

  // READINESS COPIES FOR C
  (* keep *)
  always_ff @(posedge clk) begin
    ready_load_copy  <= |ready_load_next;
    ready_store_copy <= |ready_store_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving_copy <= 1'b0;
    end else begin
      receiving_copy <= receiving_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (ready_load_copy === |ready_load);
      assert ((!ready_load[2] || ready_load[1]) && (!ready_load[1] || ready_load[0]));
      assert (!ready_store[1] || ready_store[0]);
      assert (ready_store_copy === |ready_store);
      assert (receiving_copy === receiving);
    end
  end
`endif

endmodule
