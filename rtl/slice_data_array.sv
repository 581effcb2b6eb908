// Data array of the slice, one 256x64 SRAM for each local lane pair.
module slice_data_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_op,
  input  logic         store_op,
  input  logic         stage_op,
  input  logic         evict_op,
  input  logic [1:0]   op_way,
  input  logic [5:0]   op_set,
  input  logic [7:0]   op_mask,
  input  logic [255:0] store_data,
  input  logic [255:0] stage_data,

  output logic [255:0] read_data     // local lane d in dword d, valid after D
);

  // PAIR COMMANDS AT D
  logic [3:0] store_whole;
  logic [3:0] store_split;
  logic [3:0] load_pair;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      store_whole[j] = store_op && op_mask[2*j] && op_mask[2*j+1];
      store_split[j] = store_op && op_mask[2*j] != op_mask[2*j+1];
      load_pair[j]   = load_op && (op_mask[2*j] || op_mask[2*j+1]);
    end
  end

  // READ-MODIFY-WRITE REGISTERS
  // A split pair is read at D and written at D+1. Its store dword is kept here because
  // the store set may be rewritten from D on.
  logic [3:0]   rmw_write;
  logic [7:0]   rmw_keep;       // dwords taken from the word read at D
  logic [7:0]   rmw_address;
  logic [127:0] rmw_dword;
  logic         rmw_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_write <= 4'b0;
      rmw_keep  <= 8'b0;
    end else begin
      rmw_write <= store_split;
      for (int d = 0; d < 8; d++) begin
        rmw_keep[d] <= store_split[d/2] && !op_mask[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    rmw_address <= {op_way, op_set};
  end

  cell_icg u_rmw_gate (
    .clk     (clk),
    .enable  (store_split != 4'b0),
    .scan_en (scan_en),
    .gclk    (rmw_clock)
  );

  always_ff @(posedge rmw_clock) begin
    for (int j = 0; j < 4; j++) begin
      rmw_dword[32*j +: 32] <= op_mask[2*j] ? store_data[64*j +: 32] : store_data[64*j+32 +: 32];
    end
  end

  // MACRO INPUTS
  // The macros are held idle while scan_en is high, so shifting never writes them.
  logic [3:0]   enable;
  logic [3:0]   write_enable;
  logic [7:0]   address;
  logic [255:0] new_data;
  logic [255:0] write_data;

  assign address = rmw_write != 4'b0 ? rmw_address : {op_way, op_set};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      enable[j]       = !scan_en && (rmw_write[j] || load_pair[j] || store_whole[j] || store_split[j] || stage_op || evict_op);
      write_enable[j] = rmw_write[j] || store_whole[j] || stage_op;
    end
  end

  // The word read at D joins the new dwords in the last mux only, to keep that path short.
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      if (rmw_write[d/2]) begin
        new_data[32*d +: 32] = rmw_dword[32*(d/2) +: 32];
      end else if (stage_op) begin
        new_data[32*d +: 32] = stage_data[32*d +: 32];
      end else begin
        new_data[32*d +: 32] = store_data[32*d +: 32];
      end
      write_data[32*d +: 32] = rmw_keep[d] ? read_data[32*d +: 32] : new_data[32*d +: 32];
    end
  end

  // MACROS
  for (genvar pair = 0; pair < 4; pair++) begin : g_sram
    sram_data_256x64 u_sram (
      .clk          (clk),
      .enable       (enable[pair]),
      .write_enable (write_enable[pair]),
      .address      (address),
      .write_data   (write_data[64*pair +: 64]),
      .read_data    (read_data[64*pair +: 64])
    );
  end

endmodule
