// Return path: load table, ready loads, beat reads and the return register.
module lsu_return (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,        // core reset as synchronized, for ret_valid
  input  logic          scan_en,

  // LOAD TABLE ALLOCATION
  output logic          load_free,
  output logic          load_free_two,
  output logic [3:0]    load_free_id,
  input  logic          load_allocate,
  input  logic [5:0]    load_tag,
  input  logic [1:0]    load_size,
  input  logic [31:0]   load_mask,

  // OPERATIONS AT C AND T1
  input  logic          c_valid,
  input  logic [2:0]    c_kind,
  input  logic          c_replay,
  input  logic          c_final,
  input  logic [3:0]    c_load,
  input  logic          d_load_done,
  input  logic [3:0]    t_load,

  // BEAT READS TO THE SLICE PORTS
  output logic          rd_valid_next,
  output logic [5:0]    rd_slot_next,
  output logic [1:0]    rd_beat_next,
  output logic [1:0]    rd_size_next,
  output logic [31:0]   rd_mask_next,
  output logic          ld_capture,
  input  logic [1023:0] ld_held,

  // RETURN PORT
  output logic          ret_valid,
  input  logic          ret_ready,
  output logic [5:0]    ret_tag,
  output logic [1:0]    ret_beat,
  output logic          ret_last,
  output logic [1023:0] ret_data,

  // ISSUE FLOW CONTROL
  output logic [6:0]    waiting_kept,      // beats waiting in the next cycle, for each outcome
  output logic [6:0]    waiting_dropped,   // of the port handshake
  output logic          drop_possible,
  output logic          hold_possible,     // a low ret_ready holds the launch of a first beat
  output logic          return_idle
);

  localparam logic [2:0] KIND_LOAD = 3'd0;

  // LOAD TABLE
  logic [15:0] load_valid;
  logic [15:0] load_generated;
  logic [5:0]  load_tags        [16];
  logic [1:0]  load_sizes       [16];
  logic [31:0] load_masks       [16];
  logic [3:0]  load_outstanding [16];  // at most 14: one at C, one at T, twelve parked
  logic [3:0]  outstanding_now  [16];  // less a done operation not yet taken off

  // A slot becomes valid one edge after its load is accepted, from the registered inputs
  // below, so that the issue pins drive no decode of the table. The slot taken at the last
  // edge counts as used meanwhile.
  logic        accepted_valid;
  logic [3:0]  accepted_id;
  logic [15:0] slot_used;

  always_comb begin
    slot_used    = load_valid | (accepted_valid ? (16'd1 << accepted_id) : 16'd0);
    load_free_id = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (!slot_used[i]) begin
        load_free_id = 4'(i);
      end
    end
  end

  // FREE SLOT COUNT
  // The issue readiness counts free slots from the valid bits alone, in a tree that saturates
  // at three, and takes one off for the slot taken at the last edge, which is never valid yet.
  // The decode of accepted_id then stays off the readiness path.
  function automatic logic [1:0] sum_saturated(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;
    sum           = {1'b0, a} + {1'b0, b};
    sum_saturated = sum[2] ? 2'd3 : sum[1:0];
  endfunction

  logic [1:0] free_valid;   // slots that are not valid, up to three

  always_comb begin
    logic [1:0] level [16];
    for (int i = 0; i < 16; i++) begin
      level[i] = {1'b0, !load_valid[i]};
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = sum_saturated(level[2*i], level[2*i + 1]);
      end
    end
    free_valid = level[0];
  end

  assign load_free     = accepted_valid ? (free_valid >= 2'd2) : (free_valid != 2'd0);
  assign load_free_two = accepted_valid ? (free_valid == 2'd3) : (free_valid >= 2'd2);

  assign return_idle = (load_valid == 16'd0) && !accepted_valid;

  logic load_op_issued;
  logic load_finished;
  logic release_load;
  logic [3:0] release_id;

  assign load_op_issued = c_valid && !c_replay && (c_kind == KIND_LOAD);
  assign load_finished  = d_load_done && load_generated[t_load] && (outstanding_now[t_load] == 4'd1);

  // The valid bits are formed with and without the release of the load whose last beat waits
  // at the port, and ret_ready selects between them in the launch select below.
  logic [15:0] valid_kept;
  logic [15:0] valid_released;
  logic [15:0] valid_next;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      valid_kept[i]     = (accepted_valid && (accepted_id == 4'(i))) || load_valid[i];
      valid_released[i] = (accepted_valid && (accepted_id == 4'(i)))
                          || (load_valid[i] && !(ret_valid && ret_last && (release_id == 4'(i))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid     <= 16'd0;
      load_generated <= 16'd0;
    end else begin
      load_valid <= valid_next;
      for (int i = 0; i < 16; i++) begin
        if (accepted_valid && (accepted_id == 4'(i))) begin
          load_generated[i] <= 1'b0;
        end else if (load_op_issued && c_final && (c_load == 4'(i))) begin
          load_generated[i] <= 1'b1;
        end
      end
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
      assert (!accepted_valid || !load_valid[accepted_id]);
      assert (load_free == ($countones(~slot_used) >= 1));
      assert (load_free_two == ($countones(~slot_used) >= 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int i = 0; i < 16; i++) begin
        if (accepted_valid && (accepted_id == 4'(i))) begin
          assert (valid_next[i]);
        end else if (release_load && (release_id == 4'(i))) begin
          assert (!valid_next[i]);
        end else begin
          assert (valid_next[i] == load_valid[i]);
        end
      end
    end
  end
`endif

  // ACCEPTED LOAD
  // The issue inputs are registered here and written into the slot one edge after the load
  // was accepted. The issue pins then drive one flip-flop each in this unit, and the mask
  // pins stay short for the uniform-offset test. Nothing reads a slot before its load has
  // passed T1, and C gives a load its first operation at the earliest one edge after its
  // acceptance, so that load_generated is set only after the slot is.
  logic [5:0]  accepted_tag;
  logic [1:0]  accepted_size;
  logic [31:0] accepted_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= load_allocate;
    end
  end

  always_ff @(posedge clk) begin
    accepted_id   <= load_free_id;
    accepted_tag  <= load_tag;
    accepted_size <= load_size;
    accepted_mask <= load_mask;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (accepted_valid && (accepted_id == 4'(i))) begin
        load_tags[i]  <= accepted_tag;
        load_sizes[i] <= accepted_size;
        load_masks[i] <= accepted_mask;
      end
    end
  end

  // OUTSTANDING OPERATIONS
  // An operation done at T1 comes off its load's count one edge later, from a register, so
  // that d_load_done, which follows the tag compare, drives one flip-flop instead of the 64
  // count bits. Every read of a count subtracts the operation still pending.
  logic       done_valid;
  logic [3:0] done_load;
  logic [3:0] outstanding_kept [16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= d_load_done;
    end
  end

  always_ff @(posedge clk) begin
    done_load <= t_load;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      outstanding_now[i]  = load_outstanding[i] - {3'd0, done_valid && (done_load == 4'(i))};
      outstanding_kept[i] = outstanding_now[i] + {3'd0, load_op_issued && (c_load == 4'(i))};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (!load_valid[i] && (load_free_id == 4'(i))) begin
        load_outstanding[i] <= 4'd0;
      end else begin
        load_outstanding[i] <= outstanding_kept[i];
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int i = 0; i < 16; i++) begin
        assert (!load_valid[i] || (load_outstanding[i] <= 4'd14));
      end
      assert (!done_valid || (load_valid[done_load] && (load_outstanding[done_load] != 4'd0)));
      assert (!(accepted_valid && load_op_issued && (c_load == accepted_id)));
    end
  end
`endif

  // FINISHED LOADS
  // A load joins the ready queue one edge after its last plane passed T1, so that its
  // first read is captured by the slice after that plane's transpose write.
  logic       finishing_valid;
  logic [3:0] finishing_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing_valid <= 1'b0;
    end else begin
      finishing_valid <= load_finished;
    end
  end

  // Synthesis would merge these flip-flops with the slice ports' copies of t_load, which stand
  // in front of the slices, so they are kept apart to stay beside the return logic.
  (* keep *)
  always_ff @(posedge clk) begin
    finishing_id <= t_load;
  end

  // The beat count is looked up at T, so that the issue readiness, which counts the waiting
  // beats, starts from a register and not from the load table's read.
  logic [2:0] finishing_beats;
  logic [2:0] beats_finishing;
  logic [6:0] beats_waiting;

  always_ff @(posedge clk) begin
    finishing_beats <= 3'd1 << load_sizes[t_load];
  end

  assign beats_finishing = finishing_valid ? finishing_beats : 3'd0;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && finishing_valid) begin
      assert (finishing_beats == (3'd1 << load_sizes[finishing_id]));
    end
  end
`endif

  // READY QUEUE
  logic [3:0] ready_id [16];
  logic [4:0] launch_pointer;
  logic [4:0] tail_pointer;
  logic [1:0] launch_beat;

  always_ff @(posedge clk) begin
    if (finishing_valid) ready_id[tail_pointer[3:0]] <= finishing_id;
  end

  // BEAT LAUNCH
  logic       hold;
  logic       launch;
  logic [3:0] launch_id;
  logic [1:0] launch_size;
  logic [1:0] launch_last_beat;
  logic       epoch;

  assign launch_size      = load_sizes[launch_id];
  assign launch_last_beat = (launch_size == 2'd0) ? 2'd0 : ((launch_size == 2'd1) ? 2'd1 : 2'd3);
  // A stall at the port holds back only the first beat of a load. The later beats of a load that
  // has started keep launching, so that they reach the port on consecutive cycles.
  assign launch           = (launch_pointer != tail_pointer) && !(hold && (launch_beat == 2'd0));

  assign rd_valid_next = launch;
  assign rd_slot_next  = {launch_id, 2'b00};
  assign rd_beat_next  = launch_beat;
  assign rd_size_next  = launch_size;

  // BEATS IN FLIGHT
  // Stage 1 is the read launch, stage 3 the bank read, and the last stage matches the
  // data held in the slice ports.
  logic       flight_valid [4];
  logic       flight_epoch [4];
  logic [4:0] flight_pointer [4];
  logic [1:0] flight_beat  [4];
  logic       flight_last  [4];
  logic [3:0] flight_id    [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        flight_valid[s] <= 1'b0;
      end
    end else begin
      flight_valid[0] <= launch;
      for (int s = 1; s < 4; s++) begin
        flight_valid[s] <= flight_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_epoch[0]   <= epoch;
    flight_pointer[0] <= launch_pointer;
    flight_beat[0]    <= launch_beat;
    flight_last[0]    <= (launch_beat == launch_last_beat);
    flight_id[0]      <= launch_id;
    for (int s = 1; s < 4; s++) begin
      flight_epoch[s]   <= flight_epoch[s-1];
      flight_pointer[s] <= flight_pointer[s-1];
      flight_beat[s]    <= flight_beat[s-1];
      flight_last[s]    <= flight_last[s-1];
      flight_id[s]      <= flight_id[s-1];
    end
  end

  assign ld_capture = flight_valid[2];

  // RETURN REGISTER
  // A beat that arrives while the register waits for ret_ready is dropped, and the reads
  // restart from it under a new epoch. Older beats still in flight are then ignored.
  logic       arrived;
  logic       register_free;
  logic       take;
  logic       drop;
  logic [3:0] ret_id;
  logic       data_clock;

  assign arrived       = flight_valid[3] && (flight_epoch[3] == epoch);
  assign register_free = !ret_valid || ret_ready;
  assign drop          = arrived && !register_free;
  assign release_load  = ret_valid && ret_ready && ret_last;
  assign release_id    = ret_id;

  // PORT SELECT
  // Every register that follows the return handshake is formed for ret_ready high and for
  // ret_ready low, and ret_ready selects right at the registers, in one select for each group
  // of them, so that the pin drives no gate of the unit but those selects.
  localparam int OUTPUT_BITS = 16;

  logic                   waiting_beat;
  logic [12:0]            beat_fields;
  logic [12:0]            held_fields;
  logic [OUTPUT_BITS-1:0] output_ready;
  logic [OUTPUT_BITS-1:0] output_waiting;
  logic [OUTPUT_BITS-1:0] output_next;
  logic                   ret_valid_next;
  logic                   hold_next;
  logic [12:0]            fields_next;

  assign waiting_beat = arrived && !ret_valid;
  assign beat_fields  = {load_tags[flight_id[3]], flight_beat[3], flight_id[3], flight_last[3]};
  assign held_fields  = {ret_tag, ret_beat, ret_id, ret_last};

  assign output_ready   = {arrived, arrived, 1'b0,
                           arrived ? beat_fields : held_fields};
  assign output_waiting = {waiting_beat, arrived || ret_valid, ret_valid,
                           waiting_beat ? beat_fields : held_fields};

  lsu_late_select #(
    .WIDTH (OUTPUT_BITS)
  ) u_output_select (
    .select    (ret_ready),
    .when_low  (output_waiting),
    .when_high (output_ready),
    .result    (output_next)
  );

  assign {take, ret_valid_next, hold_next, fields_next} = output_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (take == (arrived && register_free));
      assert (hold_next == (ret_valid && !ret_ready));
      assert (ret_valid_next == (take || (ret_valid && !ret_ready)));
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // ret_valid falls at the first edge of a core reset, one edge before the unit's own reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= ret_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    {ret_tag, ret_beat, ret_id} <= fields_next[12:1];
  end

  // ret_last is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_last <= 1'b0;
    else
      ret_last <= fields_next[0];
  end

  cell_icg u_data_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    ret_data <= ld_held;
  end

  // POINTERS AND WAITING BEATS
  logic [6:0] pushed_beats;
  logic [6:0] waiting_in_flight;

  assign pushed_beats = finishing_valid ? {4'd0, beats_finishing} : 7'd0;

  // Both outcomes of the port handshake are formed from flip-flops, and ret_ready, which
  // arrives late in the cycle, only selects between them.
  logic [4:0] pointer_if_kept;
  logic [1:0] beat_if_kept;

  assign waiting_dropped = waiting_in_flight + pushed_beats;
  assign waiting_kept    = beats_waiting + pushed_beats - {6'd0, launch};
  assign drop_possible   = arrived && ret_valid;
  assign hold_possible   = ret_valid;

  always_comb begin
    pointer_if_kept = launch_pointer;
    beat_if_kept    = launch_beat;
    if (launch) begin
      if (launch_beat == launch_last_beat) begin
        pointer_if_kept = launch_pointer + 5'd1;
        beat_if_kept    = 2'd0;
      end else begin
        beat_if_kept = launch_beat + 2'd1;
      end
    end
  end

  // HEAD OF THE READY QUEUE
  // The id at the launch pointer is registered, so that the slice reads start from a flip-flop
  // rather than from the queue's 16-way select. It is formed for both outcomes of the port
  // handshake, and an id written into the queue at the same edge is taken directly.
  logic [3:0] id_if_kept;
  logic [3:0] id_if_dropped;

  assign id_if_kept    = (finishing_valid && (tail_pointer[3:0] == pointer_if_kept[3:0]))
                         ? finishing_id : ready_id[pointer_if_kept[3:0]];
  assign id_if_dropped = (finishing_valid && (tail_pointer[3:0] == flight_pointer[3][3:0]))
                         ? finishing_id : ready_id[flight_pointer[3][3:0]];

  // LAUNCH SELECT
  // The launch state and the load table's valid bits are formed for both outcomes of the
  // handshake as well. A beat is dropped only when one arrives while ret_valid waits.
  localparam int LAUNCH_BITS = 19;

  logic [LAUNCH_BITS-1:0] launch_kept;
  logic [LAUNCH_BITS-1:0] launch_dropped;
  logic [LAUNCH_BITS-1:0] launch_waiting;
  logic [LAUNCH_BITS-1:0] launch_next;
  logic                   epoch_next;
  logic [4:0]             launch_pointer_next;
  logic [1:0]             launch_beat_next;
  logic [6:0]             beats_waiting_next;
  logic [3:0]             launch_id_next;

  assign launch_kept    = {epoch, pointer_if_kept, beat_if_kept, waiting_kept, id_if_kept};
  assign launch_dropped = {!epoch, flight_pointer[3], flight_beat[3], waiting_dropped, id_if_dropped};
  assign launch_waiting = drop_possible ? launch_dropped : launch_kept;

  lsu_late_select #(
    .WIDTH (LAUNCH_BITS)
  ) u_launch_select (
    .select    (ret_ready),
    .when_low  (launch_waiting),
    .when_high (launch_kept),
    .result    (launch_next)
  );

  lsu_late_select #(
    .WIDTH (16)
  ) u_release_select (
    .select    (ret_ready),
    .when_low  (valid_kept),
    .when_high (valid_released),
    .result    (valid_next)
  );

  assign {epoch_next, launch_pointer_next, launch_beat_next, beats_waiting_next, launch_id_next} = launch_next;

  // BEATS WAITING OR IN FLIGHT
  // The waiting beats and the beats of the current epoch in flight are counted together in a
  // register, so that the issue readiness reads no epoch compare. A drop leaves the sum as it
  // is, since every beat in flight is then launched again, and a taken beat leaves it.
  logic [6:0] in_flight_taken;
  logic [6:0] in_flight_waiting;
  logic [6:0] in_flight_next;

  assign in_flight_taken   = waiting_dropped - {6'd0, arrived};
  assign in_flight_waiting = waiting_dropped - {6'd0, waiting_beat};

  lsu_late_select #(
    .WIDTH (7)
  ) u_in_flight_select (
    .select    (ret_ready),
    .when_low  (in_flight_waiting),
    .when_high (in_flight_taken),
    .result    (in_flight_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_in_flight <= 7'd0;
    end else begin
      waiting_in_flight <= in_flight_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      logic [6:0] current_in_flight;
      current_in_flight = 7'd0;
      for (int s = 0; s < 4; s++) begin
        if (flight_valid[s] && (flight_epoch[s] == epoch)) current_in_flight = current_in_flight + 7'd1;
      end
      assert (waiting_in_flight == beats_waiting + current_in_flight);
      assert (in_flight_next == waiting_dropped - {6'd0, take});
    end
  end
`endif

  // The ready queue's ids are unknown until written, so the launch state is compared with its
  // unknown bits in the four-state simulation.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (launch_next === (drop ? launch_dropped : launch_kept));
    end
  end
`endif

  always_ff @(posedge clk) begin
    launch_id <= launch_id_next;
  end

  // PORT COPIES OF THE LAUNCH ID
  // Each slice port reads its quarter of the mask table with a copy of launch_id of its own,
  // formed by a select of its own, so that the copy can stand with that quarter's table select.
  // The one launch_id drove about 250 select inputs through a buffer chain of 700 ps.
  logic [3:0] port_id [4];

  for (genvar q = 0; q < 4; q++) begin : g_port_id
    logic [3:0] id_next;

    lsu_late_select #(
      .WIDTH (4)
    ) u_id_select (
      .select    (ret_ready),
      .when_low  (launch_waiting[3:0]),
      .when_high (id_if_kept),
      .result    (id_next)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      port_id[q] <= id_next;
    end

    assign rd_mask_next[8*q +: 8] = load_masks[port_id[q]][8*q +: 8];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && (launch_pointer != tail_pointer)) begin
      assert (launch_id == ready_id[launch_pointer[3:0]]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int q = 0; q < 4; q++) begin
        assert (port_id[q] === launch_id);
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_pointer <= 5'd0;
      tail_pointer   <= 5'd0;
      launch_beat    <= 2'd0;
      epoch          <= 1'b0;
      beats_waiting  <= 7'd0;
    end else begin
      tail_pointer   <= tail_pointer + {4'd0, finishing_valid};
      epoch          <= epoch_next;
      launch_pointer <= launch_pointer_next;
      launch_beat    <= launch_beat_next;
      beats_waiting  <= beats_waiting_next;
    end
  end

endmodule
