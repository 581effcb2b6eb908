// One slice of the private-memory path, which keeps eight lanes of every line.
module lsu_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,   // no slice register has an asynchronous clear to hold
  input  logic [3:0]   scan_in,     // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         op_valid,
  input  logic [2:0]   op_kind,
  input  logic         op_evict,
  input  logic [1:0]   op_way,
  input  logic [5:0]   op_set,
  input  logic [7:0]   op_mask,
  input  logic [1:0]   op_plane,
  input  logic [1:0]   op_size,
  input  logic [5:0]   op_slot,
  input  logic [2:0]   op_entry,
  input  logic [1:0]   op_store_set,

  input  logic         st_valid,
  input  logic [1:0]   st_set,
  input  logic [1:0]   st_beat,
  input  logic [1:0]   st_size,
  input  logic [255:0] st_data,

  input  logic         fill_valid,
  input  logic [2:0]   fill_entry,
  input  logic [255:0] fill_data,

  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic [1:0]   rd_beat,
  input  logic [1:0]   rd_size,
  input  logic [7:0]   rd_mask,

  output logic [255:0] ld_data,
  output logic [255:0] ev_data
);

  localparam int STAGE_DEPTH = lsu_pkg::STAGE_DEPTH;
  localparam int STORE_SETS  = 3;
  localparam int SMALL_SETS  = 2;   // one-plane sets of 32-bit stores, named by set STORE_SETS

  // SCAN
  // Chains are stitched after synthesis, so the RTL ties the outputs low.
  assign scan_out = 4'b0;

  // RESET REGISTER
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // OPERATION INPUT REGISTERS (X)
  logic       op_valid_q;
  logic [2:0] op_kind_q;
  logic       op_evict_q;
  logic [1:0] op_way_q;
  logic [5:0] op_set_q;
  logic [7:0] op_mask_q;
  logic [1:0] op_plane_q;
  logic [1:0] op_size_q;
  logic [5:0] op_slot_q;
  logic [2:0] op_entry_q;
  logic [1:0] op_store_set_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_kind_q      <= op_kind;
    op_evict_q     <= op_evict;
    op_way_q       <= op_way;
    op_set_q       <= op_set;
    op_mask_q      <= op_mask;
    op_plane_q     <= op_plane;
    op_size_q      <= op_size;
    op_slot_q      <= op_slot;
    op_entry_q     <= op_entry;
    op_store_set_q <= op_store_set;
  end

  // STORE PLANE SELECT
  // The plane read of the store assembly drives 256 write-data bits in the D cycle, and a
  // decoded select from one register pair needed two buffer levels to reach them. Each data
  // SRAM therefore takes a one-hot select register of its own, decoded ahead of the input edge.
  // The copies are kept, so that synthesis does not merge them.
  // A 32-bit store in a one-plane set names it by its plane field.
  localparam int STORE_SELECTS = 4 * STORE_SETS + SMALL_SETS;

  logic [STORE_SELECTS-1:0]        store_select;
  logic [3:0][STORE_SELECTS-1:0]   store_select_q;

  always_comb begin
    for (int t = 0; t < STORE_SETS; t++) begin
      for (int k = 0; k < 4; k++) begin
        store_select[4*t + k] = int'(op_store_set) == t && int'(op_plane) == k;
      end
    end
    for (int j = 0; j < SMALL_SETS; j++) begin
      store_select[4*STORE_SETS + j] = int'(op_store_set) == STORE_SETS && int'(op_plane) == j;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      store_select_q[p] <= store_select;
    end
  end

`ifndef SYNTHESIS
  // The assertions wait for the first reset, because the registers power up at random.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Icarus does not elaborate a variable index into a packed array of two dimensions.
  logic [4*STORE_SELECTS-1:0] store_select_flat;

  assign store_select_flat = store_select_q;

  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < STORE_SETS; t++) begin
          for (int k = 0; k < 4; k++) begin
            assert (store_select_flat[STORE_SELECTS*p + 4*t + k] == (int'(op_store_set_q) == t && int'(op_plane_q) == k));
          end
        end
        for (int j = 0; j < SMALL_SETS; j++) begin
          assert (store_select_flat[STORE_SELECTS*p + 4*STORE_SETS + j]
                  == (int'(op_store_set_q) == STORE_SETS && int'(op_plane_q) == j));
        end
      end
    end
  end
`endif

  // STORE BEAT INPUT REGISTERS
  logic         st_valid_q;
  logic [1:0]   st_set_q;
  logic [1:0]   st_beat_q;
  logic [1:0]   st_size_q;
  logic [255:0] st_data_q;
  logic         st_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= st_valid;
    end
  end

  always_ff @(posedge clk) begin
    st_set_q  <= st_set;
    st_beat_q <= st_beat;
    st_size_q <= st_size;
  end

  cell_icg u_st_gate (
    .clk     (clk),
    .enable  (st_valid),
    .scan_en (scan_en),
    .gclk    (st_clock)
  );

  always_ff @(posedge st_clock) begin
    st_data_q <= st_data;
  end

  // FILL INPUT REGISTERS
  logic         fill_valid_q;
  logic [2:0]   fill_entry_q;
  logic [255:0] fill_data_q;
  logic         fill_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_q <= fill_entry;
  end

  cell_icg u_fill_gate (
    .clk     (clk),
    .enable  (fill_valid),
    .scan_en (scan_en),
    .gclk    (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_data_q <= fill_data;
  end

  // RETURN READ INPUT REGISTERS (R-1)
  logic       rd_valid_q;
  logic [5:0] rd_slot_q;
  logic [1:0] rd_beat_q;
  logic [1:0] rd_size_q;
  logic [7:0] rd_mask_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_slot_q <= rd_slot;
    rd_beat_q <= rd_beat;
    rd_size_q <= rd_size;
    rd_mask_q <= rd_mask;
  end

  // OPERATION DECODE
  localparam logic [2:0] KIND_LOAD        = 3'd1;
  localparam logic [2:0] KIND_STORE       = 3'd2;
  localparam logic [2:0] KIND_MERGE       = 3'd3;
  localparam logic [2:0] KIND_ALLOC       = 3'd4;
  localparam logic [2:0] KIND_ALLOC_STORE = 3'd5;
  localparam logic [2:0] KIND_STAGE       = 3'd6;

  logic load_op;
  logic store_op;
  logic merge_op;
  logic alloc_op;
  logic stage_op;
  logic evict_op;

  assign load_op  = op_valid_q && op_kind_q == KIND_LOAD;
  assign store_op = op_valid_q && op_kind_q == KIND_STORE;
  assign merge_op = op_valid_q && (op_kind_q == KIND_MERGE || op_kind_q == KIND_ALLOC_STORE);
  assign alloc_op = op_valid_q && (op_kind_q == KIND_ALLOC || op_kind_q == KIND_ALLOC_STORE);
  assign stage_op = op_valid_q && op_kind_q == KIND_STAGE;
  assign evict_op = op_valid_q && op_evict_q;

  // STAGING ENTRY SELECT
  // The write enables of the staging clock gates were decoded from op_entry_q, which also
  // selects the entry read across 256 bits, and missed setup at a staging clock gate. Each
  // entry's merge and allocation are therefore decoded ahead of the input edge into registers
  // of their own.
  logic [STAGE_DEPTH-1:0] merge_entry;
  logic [STAGE_DEPTH-1:0] alloc_entry;
  logic [STAGE_DEPTH-1:0] merge_entry_q;
  logic [STAGE_DEPTH-1:0] alloc_entry_q;

  always_comb begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      merge_entry[e] = op_valid && (op_kind == KIND_MERGE || op_kind == KIND_ALLOC_STORE) && int'(op_entry) == e;
      alloc_entry[e] = op_valid && (op_kind == KIND_ALLOC || op_kind == KIND_ALLOC_STORE) && int'(op_entry) == e;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_entry_q <= '0;
      alloc_entry_q <= '0;
    end else begin
      merge_entry_q <= merge_entry;
      alloc_entry_q <= alloc_entry;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && reset_seen) begin
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        assert (merge_entry_q[e] == (merge_op && int'(op_entry_q) == e));
        assert (alloc_entry_q[e] == (alloc_op && int'(op_entry_q) == e));
      end
    end
  end
`endif

  // STORE ASSEMBLY
  logic [255:0] store_plane;

  slice_store_assembly #(
    .STORE_SETS (STORE_SETS),
    .SMALL_SETS (SMALL_SETS)
  ) u_store_assembly (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (st_valid_q),
    .write_set   (st_set_q),
    .write_beat  (st_beat_q),
    .write_size  (st_size_q),
    .write_data  (st_data_q),
    .read_select (store_select_q),
    .read_data   (store_plane)
  );

  // FILL STAGING
  logic [255:0] stage_line;

  slice_staging #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_staging (
    .clk        (clk),
    .scan_en    (scan_en),
    .merge_entry (merge_entry_q),
    .alloc_entry (alloc_entry_q),
    .op_entry   (op_entry_q),
    .op_mask    (op_mask_q),
    .store_data (store_plane),
    .fill_valid (fill_valid_q),
    .fill_entry (fill_entry_q),
    .fill_data  (fill_data_q),
    .read_data  (stage_line)
  );

  // DATA ARRAY
  logic [255:0] array_data;

  slice_data_array u_data_array (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .load_op    (load_op),
    .store_op   (store_op),
    .stage_op   (stage_op),
    .evict_op   (evict_op),
    .op_way     (op_way_q),
    .op_set     (op_set_q),
    .op_mask    (op_mask_q),
    .store_data (store_plane),
    .stage_data (stage_line),
    .read_data  (array_data)
  );

  assign ev_data = array_data;

  // TRANSPOSE BUFFER
  slice_transpose u_transpose (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .load_op    (load_op),
    .op_mask    (op_mask_q),
    .op_plane   (op_plane_q),
    .op_size    (op_size_q),
    .op_slot    (op_slot_q),
    .array_data (array_data),
    .rd_valid   (rd_valid_q),
    .rd_slot    (rd_slot_q),
    .rd_beat    (rd_beat_q),
    .rd_size    (rd_size_q),
    .rd_mask    (rd_mask_q),
    .ld_data    (ld_data)
  );

endmodule
