// Fill staging entries, where store dwords and fill data of a missing line meet.
module slice_staging #(
  parameter int STAGE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [STAGE_DEPTH-1:0] merge_entry,   // MERGE or ALLOC_STORE, one-hot by entry
  input  logic [STAGE_DEPTH-1:0] alloc_entry,   // ALLOC or ALLOC_STORE, one-hot by entry
  input  logic [2:0]   op_entry,
  input  logic [7:0]   op_mask,
  input  logic [255:0] store_data,

  input  logic         fill_valid,
  input  logic [2:0]   fill_entry,
  input  logic [255:0] fill_data,

  output logic [255:0] read_data     // entry op_entry, for STAGE
);

  logic [256*STAGE_DEPTH-1:0] line;  // entry e at bits 256e+255:256e

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_entry
    logic       merge_here;
    logic       alloc_here;
    logic       fill_here;
    logic [7:0] valid;
    logic [7:0] kept_valid;
    logic [7:0] merge_write;
    logic [7:0] fill_write;

    assign merge_here = merge_entry[entry];
    assign alloc_here = alloc_entry[entry];
    assign fill_here  = fill_valid && int'(fill_entry) == entry;

    // VALID MARKS
    // A fill in the same edge as an ALLOC is applied after the clear. The miss table
    // never sends a fill to an entry before allocating it, so this order is not seen in use.
    assign kept_valid  = alloc_here ? 8'h00 : valid;
    assign merge_write = {8{merge_here}} & op_mask;
    assign fill_write  = {8{fill_here}} & ~kept_valid & ~merge_write;

    always_ff @(posedge clk) begin
      if (alloc_here || merge_here || fill_here) begin
        valid <= kept_valid | merge_write | {8{fill_here}};
      end
    end

    // DWORDS
    for (genvar lane = 0; lane < 8; lane++) begin : g_dword
      logic        dword_clock;
      logic [31:0] dword;

      cell_icg u_gate (
        .clk     (clk),
        .enable  (merge_write[lane] || fill_write[lane]),
        .scan_en (scan_en),
        .gclk    (dword_clock)
      );

      always_ff @(posedge dword_clock) begin
        dword <= merge_write[lane] ? store_data[32*lane +: 32] : fill_data[32*lane +: 32];
      end

      assign line[256*entry + 32*lane +: 32] = dword;
    end
  end

  // ENTRY READ
  always_comb begin
    read_data = '0;
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      read_data |= {256{int'(op_entry) == e}} & line[256*e +: 256];
    end
  end

endmodule
