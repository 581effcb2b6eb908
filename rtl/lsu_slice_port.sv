// Spine registers that launch into one slice and capture its read data.
module lsu_slice_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LINE OPERATION FROM T1
  input  logic         op_hit_next,
  input  logic         op_valid_hit_next,
  input  logic         op_valid_miss_next,
  input  logic [2:0]   op_kind_next,
  input  logic         op_evict_next,
  input  logic [1:0]   op_way_next,
  input  logic [5:0]   op_set_next,
  input  logic [7:0]   op_mask_next,
  input  logic [1:0]   op_plane_next,
  input  logic [1:0]   op_size_next,
  input  logic [5:0]   op_slot_next,
  input  logic [2:0]   op_entry_next,
  input  logic [1:0]   op_store_set_next,

  // STORE BEAT QUARTER
  input  logic         st_valid_next,
  input  logic [1:0]   st_set_next,
  input  logic [1:0]   st_beat_next,
  input  logic [1:0]   st_size_next,
  input  logic [255:0] st_data_next,

  // FILL QUARTER
  input  logic         fill_valid_next,
  input  logic [2:0]   fill_entry_next,
  input  logic [255:0] fill_data_next,

  // RETURN BEAT READ
  input  logic         rd_valid_next,
  input  logic [5:0]   rd_slot_next,
  input  logic [1:0]   rd_beat_next,
  input  logic [1:0]   rd_size_next,
  input  logic [7:0]   rd_mask_next,

  // CAPTURE ENABLES
  input  logic         ld_capture,
  input  logic         ev_capture,

  // TO THE SLICE
  output logic         op_valid,
  output logic [2:0]   op_kind,
  output logic         op_evict,
  output logic [1:0]   op_way,
  output logic [5:0]   op_set,
  output logic [7:0]   op_mask,
  output logic [1:0]   op_plane,
  output logic [1:0]   op_size,
  output logic [5:0]   op_slot,
  output logic [2:0]   op_entry,
  output logic [1:0]   op_store_set,
  output logic         st_valid,
  output logic [1:0]   st_set,
  output logic [1:0]   st_beat,
  output logic [1:0]   st_size,
  output logic [255:0] st_data,
  output logic         fill_valid,
  output logic [2:0]   fill_entry,
  output logic [255:0] fill_data,
  output logic         rd_valid,
  output logic [5:0]   rd_slot,
  output logic [1:0]   rd_beat,
  output logic [1:0]   rd_size,
  output logic [7:0]   rd_mask,

  // FROM THE SLICE
  input  logic [255:0] ld_data,
  input  logic [255:0] ev_data,
  output logic [255:0] ld_held,
  output logic [255:0] ev_held
);

  // VALID BITS
  // op_valid is registered for a hit and for a miss, and the registered hit selects on the
  // way into the slice, whose input budget has room for the one gate.
  logic op_hit;
  logic op_valid_hit;
  logic op_valid_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_hit  <= 1'b0;
      op_valid_miss <= 1'b0;
      st_valid      <= 1'b0;
      fill_valid    <= 1'b0;
      rd_valid      <= 1'b0;
    end else begin
      op_valid_hit  <= op_valid_hit_next;
      op_valid_miss <= op_valid_miss_next;
      st_valid      <= st_valid_next;
      fill_valid    <= fill_valid_next;
      rd_valid      <= rd_valid_next;
    end
  end

  // Each port keeps its own copy of the hit, which synthesis would otherwise merge into one.
  (* keep *)
  always_ff @(posedge clk) begin
    op_hit <= op_hit_next;
  end

  assign op_valid = op_hit ? op_valid_hit : op_valid_miss;

  // CONTROL FIELDS
  always_ff @(posedge clk) begin
    op_kind      <= op_kind_next;
    op_evict     <= op_evict_next;
    op_way       <= op_way_next;
    op_set       <= op_set_next;
    op_mask      <= op_mask_next;
    op_plane     <= op_plane_next;
    op_size      <= op_size_next;
    op_slot      <= op_slot_next;
    op_entry     <= op_entry_next;
    op_store_set <= op_store_set_next;
    st_set       <= st_set_next;
    st_beat      <= st_beat_next;
    st_size      <= st_size_next;
    fill_entry   <= fill_entry_next;
    rd_slot      <= rd_slot_next;
    rd_beat      <= rd_beat_next;
    rd_size      <= rd_size_next;
    rd_mask      <= rd_mask_next;
  end

  // GATED DATA REGISTERS
  logic st_clock;
  logic fill_clock;
  logic ld_clock;
  logic ev_clock;

  cell_icg u_st_gate (
    .clk     (clk),
    .enable  (st_valid_next),
    .scan_en (scan_en),
    .gclk    (st_clock)
  );

  cell_icg u_fill_gate (
    .clk     (clk),
    .enable  (fill_valid_next),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  cell_icg u_ld_gate (
    .clk     (clk),
    .enable  (ld_capture),
    .scan_en (scan_en),
    .gclk    (ld_clock)
  );

  cell_icg u_ev_gate (
    .clk     (clk),
    .enable  (ev_capture),
    .scan_en (scan_en),
    .gclk    (ev_clock)
  );

  always_ff @(posedge st_clock) begin
    st_data <= st_data_next;
  end

  always_ff @(posedge fill_clock) begin
    fill_data <= fill_data_next;
  end

  always_ff @(posedge ld_clock) begin
    ld_held <= ld_data;
  end

  always_ff @(posedge ev_clock) begin
    ev_held <= ev_data;
  end

endmodule
