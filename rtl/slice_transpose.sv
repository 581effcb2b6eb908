// Transpose buffer, four rotated 64x64 banks that turn dword planes back into lane elements.
module slice_transpose (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_op,
  input  logic [7:0]   op_mask,
  input  logic [1:0]   op_plane,
  input  logic [1:0]   op_size,
  input  logic [5:0]   op_slot,
  input  logic [255:0] array_data,   // data SRAM words, valid after D

  input  logic         rd_valid,
  input  logic [5:0]   rd_slot,
  input  logic [1:0]   rd_beat,
  input  logic [1:0]   rd_size,
  input  logic [7:0]   rd_mask,

  output logic [255:0] ld_data       // beat order, valid after R
);

  // WRITE ROTATION
  // Plane k of pair p goes to bank (p + k*4/E) mod 4, so bank c takes pair (c - rotation) mod 4.
  logic [1:0] rotation;
  logic [7:0] bank_pair;  // pair written into bank c at bits 2c+1:2c

  always_comb begin
    case (op_size)
      2'd1:    rotation = {op_plane[0], 1'b0};
      2'd2:    rotation = op_plane;
      default: rotation = 2'd0;
    endcase
    for (int c = 0; c < 4; c++) begin
      bank_pair[2*c +: 2] = 2'(c) - rotation;
    end
  end

  // WRITE REGISTERS (D)
  // The bank selects are decoded one edge early, so only a one-hot mux follows the SRAM read.
  logic [3:0]  write_enable;
  logic [15:0] write_source;  // one-hot pair of bank c at bits 4c+3:4c
  logic [7:0]  write_lanes;   // lanes of that pair at bits 2c+1:2c
  logic [5:0]  write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        write_enable[c] <= load_op && op_mask[2*bank_pair[2*c +: 2] +: 2] != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      write_source[4*c +: 4] <= 4'b0001 << bank_pair[2*c +: 2];
      write_lanes[2*c +: 2]  <= op_mask[2*bank_pair[2*c +: 2] +: 2];
    end
    write_slot <= op_slot;
  end

  // READ ADDRESS (R-1 TO R)
  // Beat b reads plane k of its lanes from slot g+k, in the bank that plane was rotated to.
  logic [7:0] read_plane;  // plane read from bank c at bits 2c+1:2c

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      case (rd_size)
        2'd1:    read_plane[2*c +: 2] = {1'b0, c[1] ^ rd_beat[0]};
        2'd2:    read_plane[2*c +: 2] = 2'(c) - rd_beat;
        default: read_plane[2*c +: 2] = 2'd0;
      endcase
    end
  end

  // RETURN SELECT REGISTERS (R)
  // Beat dword n = E*i + k carries dword k of lane (8/E)*b + i, found in half (lane mod 2) of
  // bank (lane/2 + k*4/E) mod 4. A lane outside the mask gets no select and returns zero.
  function automatic logic [7:0] beat_source(logic [1:0] size, logic [1:0] beat, logic [7:0] mask, int n);
    int lane;
    int plane_rotation;
    int bank;
    case (size)
      2'd1: begin
        lane           = 4*int'(beat[0]) + n/2;
        plane_rotation = 2*(n%2);
      end
      2'd2: begin
        lane           = 2*int'(beat) + n/4;
        plane_rotation = n%4;
      end
      default: begin
        lane           = n;
        plane_rotation = 0;
      end
    endcase
    bank = (lane/2 + plane_rotation) % 4;
    return mask[lane] ? 8'b1 << (2*bank + lane%2) : 8'b0;
  endfunction

  logic [63:0] source;  // one-hot bank half (2*bank + half) of beat dword n at bits 8n+7:8n

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      source[8*n +: 8] <= beat_source(rd_size, rd_beat, rd_mask, n);
    end
  end

  // BANKS
  logic [255:0] bank_data;  // bank c at bits 64c+63:64c

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] write_data;

    always_comb begin
      write_data = '0;
      for (int p = 0; p < 4; p++) begin
        write_data |= {64{write_source[4*bank + p]}} & array_data[64*p +: 64];
      end
    end

    sram_tpose_64x64 u_bank (
      .clk           (clk),
      .write_enable  (write_enable[bank] && !scan_en),
      .write_address (write_slot),
      .write_data    (write_data),
      .write_mask    ({{32{write_lanes[2*bank+1]}}, {32{write_lanes[2*bank]}}}),
      .read_enable   (rd_valid && !scan_en),
      .read_address  (rd_slot + 6'(read_plane[2*bank +: 2])),
      .read_data     (bank_data[64*bank +: 64])
    );
  end

  // RETURN DATA
  always_comb begin
    ld_data = '0;
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 8; s++) begin
        ld_data[32*n +: 32] |= {32{source[8*n + s]}} & bank_data[32*s +: 32];
      end
    end
  end

endmodule
