// Issue stage: issue register, request queue, store beat path and issue flow control.
module lsu_issue (
  input  logic          clk,
  input  logic          rst_n,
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
  output logic          head_uniform,
  output logic [11:0]   head_uniform_offset,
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
  input  logic [1:0]    c_size,
  input  logic          c_load_may_finish,
  input  logic          d_store_done,
  input  logic [1:0]    t_store_set,
  input  logic [1:0]    t_size,
  input  logic          t_load_may_finish,

  // FLOW CONTROL INPUTS
  input  logic [2:0]    ahead_now,
  input  logic [2:0]    ahead_after,
  input  logic [4:0]    queue_free,
  input  logic          t_may_park,
  input  logic          c_may_park,
  input  logic [6:0]    beats_waiting,
  input  logic [2:0]    beats_finishing,
  input  logic          hole_wanted,
  input  logic          walk_block,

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
  // The head is coalesced at C. A load is taken only into the entry behind the head,
  // a store first beat also into the last one, so that stores can queue up while
  // earlier operations drain.
  localparam int ENTRIES = 3;

  logic         entry_valid  [ENTRIES];
  logic         entry_store  [ENTRIES];
  logic [1:0]   entry_size   [ENTRIES];
  logic [31:0]  entry_mask   [ENTRIES];
  logic [32:0]  entry_base   [ENTRIES];
  logic [383:0] entry_offset [ENTRIES];
  logic [3:0]   entry_load   [ENTRIES];
  logic [1:0]   entry_set    [ENTRIES];
  logic         entry_uniform [ENTRIES];
  logic [11:0]  entry_uniform_offset [ENTRIES];
  logic         entry_split  [ENTRIES];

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

  // STORE IN PROGRESS
  logic         receiving;     // a store has beats still to come
  logic [1:0]   next_beat;
  logic [1:0]   store_size;
  logic [1:0]   store_set;

  // HANDSHAKE
  logic accept;
  logic first_beat;
  logic last_beat;
  logic new_ready;

  assign accept     = iss_valid && iss_ready;
  assign first_beat = accept && !receiving;
  assign last_beat  = receiving && (next_beat == ((store_size == 2'd1) ? 2'd1 : 2'd3));

  assign iss_ready = rst_n && (receiving || new_ready);

  // STORE SETS
  logic [2:0] set_busy;
  logic [2:0] set_generated;
  logic [7:0] set_count [3];
  logic       set_free;
  logic [1:0] free_set;

  always_comb begin
    set_free = 1'b0;
    free_set = 2'd0;
    for (int s = 2; s >= 0; s--) begin
      if (!set_busy[s]) begin
        set_free = 1'b1;
        free_set = 2'(s);
      end
    end
  end

  logic store_op_issued;

  assign store_op_issued = c_valid && !c_replay && (c_kind == KIND_STORE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_busy      <= 3'b000;
      set_generated <= 3'b000;
      for (int s = 0; s < 3; s++) begin
        set_count[s] <= 8'd0;
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        logic [7:0] count_next;
        logic       generated_next;
        count_next     = set_count[s]
                         + {7'd0, store_op_issued && (c_store_set == 2'(s))}
                         - {7'd0, d_store_done && (t_store_set == 2'(s))};
        generated_next = set_generated[s] || (store_op_issued && c_final && (c_store_set == 2'(s)));
        set_count[s]   <= count_next;
        if (first_beat && iss_store && (free_set == 2'(s))) begin
          set_busy[s]      <= 1'b1;
          set_generated[s] <= 1'b0;
        end else if (set_busy[s] && generated_next && (count_next == 8'd0)) begin
          set_busy[s]      <= 1'b0;
          set_generated[s] <= 1'b0;
        end else begin
          set_generated[s] <= generated_next;
        end
      end
    end
  end

  assign store_idle = (set_busy == 3'b000);

  // QUEUE UPDATE
  logic [ENTRIES-1:0] append_at;
  logic               last_valid;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_pop) begin
        append_at[e] = !((e + 1 < ENTRIES) ? entry_valid[e + 1] : 1'b0) && ((e == 0) || entry_valid[e]);
      end else begin
        append_at[e] = !entry_valid[e] && ((e == 0) || entry_valid[e - 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_valid[e] <= 1'b0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (first_beat && append_at[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (head_pop) begin
          entry_valid[e] <= (e + 1 < ENTRIES) ? entry_valid[e + 1] : 1'b0;
        end
      end
    end
  end

  // The free entry takes the issue inputs in every cycle and becomes valid only with a first
  // beat, so that iss_valid drives the valid bits alone and not the wide entry registers.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (append_at[e]) begin
        entry_store[e]  <= iss_store;
        entry_size[e]   <= iss_size;
        entry_mask[e]   <= iss_mask;
        entry_base[e]   <= iss_base;
        entry_offset[e] <= iss_offset;
        entry_load[e]   <= load_free_id;
        entry_set[e]    <= free_set;
        entry_uniform[e] <= uniform;
        entry_uniform_offset[e] <= bit_all_ones;
        entry_split[e]  <= mask_split;
      end else if (head_pop && (e + 1 < ENTRIES)) begin
        entry_store[e]  <= entry_store[e + 1];
        entry_size[e]   <= entry_size[e + 1];
        entry_mask[e]   <= entry_mask[e + 1];
        entry_base[e]   <= entry_base[e + 1];
        entry_offset[e] <= entry_offset[e + 1];
        entry_load[e]   <= entry_load[e + 1];
        entry_set[e]    <= entry_set[e + 1];
        entry_uniform[e] <= entry_uniform[e + 1];
        entry_uniform_offset[e] <= entry_uniform_offset[e + 1];
        entry_split[e]  <= entry_split[e + 1];
      end
    end
  end

  assign head_valid     = entry_valid[0];
  assign head_store     = entry_store[0];
  assign head_size      = entry_size[0];
  assign head_mask      = entry_mask[0];
  assign head_base      = entry_base[0];
  assign head_offset    = entry_offset[0];
  assign head_load      = entry_load[0];
  assign head_store_set = entry_set[0];
  assign head_uniform   = entry_uniform[0];
  assign head_uniform_offset = entry_uniform_offset[0];
  assign head_uniform_split  = entry_split[0];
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

  // The store being received is the last request in the queue, so it is the head only
  // when the head is the one request there.
  assign head_complete      = !(receiving && last_valid);
  assign head_last_arriving = receiving && last_valid && iss_valid && last_beat;

  // STORE BEAT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      next_beat <= 2'd0;
    end else if (first_beat) begin
      receiving <= iss_store && (iss_size != 2'd0);
      next_beat <= 2'd1;
    end else if (accept) begin
      receiving <= !last_beat;
      next_beat <= next_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      store_size <= iss_size;
      store_set  <= free_set;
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
  logic [1:0]    data_set;
  logic [1023:0] data;
  logic          data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= accept && (receiving || iss_store);
    end
  end

  always_ff @(posedge clk) begin
    data_beat <= receiving ? next_beat : 2'd0;
    data_size <= receiving ? store_size : iss_size;
    data_set  <= receiving ? store_set : free_set;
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
  assign st_set_next   = data_set;
  assign st_beat_next  = data_beat;
  assign st_size_next  = data_size;

  // READINESS FOR A NEW REQUEST
  // A load accepted now must see its first return beat launched within ten edges. The
  // beats that may launch ahead of it are counted from the stage each one waits in.
  logic [7:0] beats_c;
  logic [7:0] beats_t;
  logic [7:0] beats_head;
  logic [7:0] tail_from_c;
  logic [7:0] tail_from_t;
  logic [7:0] tail_from_finishing;
  logic [7:0] tail_from_waiting;
  logic       return_ok;
  logic       new_common;
  logic       new_store;
  logic       new_load;
  logic [5:0] queue_room_needed;
  logic       queue_ok;

  assign beats_c    = c_load_may_finish ? (8'd1 << c_size) : 8'd0;
  assign beats_t    = t_load_may_finish ? (8'd1 << t_size) : 8'd0;
  assign beats_head = (entry_valid[0] && !entry_store[0]) ? (8'd1 << entry_size[0]) : 8'd0;

  assign tail_from_c         = beats_c + beats_head;
  assign tail_from_t         = beats_t + tail_from_c;
  assign tail_from_finishing = {5'd0, beats_finishing} + tail_from_t;
  assign tail_from_waiting   = {1'b0, beats_waiting} + tail_from_finishing;

  assign return_ok = (tail_from_waiting <= 8'd10)
                     && (tail_from_finishing <= 8'd9)
                     && (tail_from_t <= 8'd8)
                     && (tail_from_c <= 8'd7)
                     && (beats_head + {5'd0, ahead_after} <= 8'd6);

  assign queue_room_needed = {5'd0, t_may_park} + {5'd0, c_may_park} + {3'd0, ahead_now} + 6'd4;
  assign queue_ok          = ({1'b0, queue_free} >= queue_room_needed);

  // A store carries no latency bound, so its first beat skips the load's limits and
  // can arrive while earlier operations drain. This makes iss_ready depend on
  // iss_store within the cycle, a path that the issue budgets leave 200 ps for.
  assign new_common = !walk_block && !hole_wanted && queue_ok;
  assign new_store  = new_common && set_free && !entry_valid[ENTRIES-1];
  assign new_load   = new_common && load_free && return_ok && !entry_valid[1] && (ahead_after <= 3'd2);
  assign new_ready  = iss_store ? new_store : new_load;

endmodule
