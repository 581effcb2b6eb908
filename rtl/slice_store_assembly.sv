// Store assembly sets, which turn store beats into the four planes of a store.
module slice_store_assembly #(
  parameter int STORE_SETS = 3,
  parameter int SMALL_SETS = 2
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [1:0]   write_set,
  input  logic [1:0]   write_beat,
  input  logic [1:0]   write_size,
  input  logic [255:0] write_data,   // plane order

  input  logic [3:0][4*STORE_SETS+SMALL_SETS-1:0] read_select,  // one-hot set and plane, per pair
  output logic [255:0] read_data     // local lane d in dword d
);

  // PLANE ORDER TO LANE ORDER
  // Planes at or above E are written with a copy of a lower plane. No operation of that
  // store reads them, so one clock gate for each pair is enough.
  logic [1023:0] plane_in;  // plane k at bits 256k+255:256k

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 8; d++) begin
        case (write_size)
          2'd1:    plane_in[256*k + 32*d +: 32] = write_data[32*(4*(k%2) + d%4) +: 32];
          2'd2:    plane_in[256*k + 32*d +: 32] = write_data[32*(2*k + d%2) +: 32];
          default: plane_in[256*k + 32*d +: 32] = write_data[32*d +: 32];
        endcase
      end
    end
  end

  // PAIRS WRITTEN BY THE BEAT
  logic [3:0] pair_write;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      case (write_size)
        2'd1:    pair_write[p] = (p / 2) == int'(write_beat[0]);
        2'd2:    pair_write[p] = p == int'(write_beat);
        default: pair_write[p] = 1'b1;
      endcase
    end
  end

  // SETS
  logic [1024*STORE_SETS-1:0] stored;  // set t, pair p, plane k at bits 1024t + 256p + 64k

  for (genvar set_index = 0; set_index < STORE_SETS; set_index++) begin : g_set
    for (genvar pair_index = 0; pair_index < 4; pair_index++) begin : g_pair
      logic        pair_clock;
      logic [255:0] pair_word;

      cell_icg u_gate (
        .clk     (clk),
        .enable  (write_valid && write_set == 2'(set_index) && pair_write[pair_index]),
        .scan_en (scan_en),
        .gclk    (pair_clock)
      );

      always_ff @(posedge pair_clock) begin
        for (int k = 0; k < 4; k++) begin
          pair_word[64*k +: 64] <= plane_in[256*k + 64*pair_index +: 64];
        end
      end

      assign stored[1024*set_index + 256*pair_index +: 256] = pair_word;
    end
  end

  // ONE-PLANE SETS
  // Set number STORE_SETS names the one-plane sets, which only 32-bit stores take, and the beat
  // field picks one of them. A 32-bit store reads plane 0 alone, so these sets keep no copies.
  logic [256*SMALL_SETS-1:0] stored_small;  // set j, pair p at bits 256j + 64p

  for (genvar small_index = 0; small_index < SMALL_SETS; small_index++) begin : g_small
    for (genvar pair_index = 0; pair_index < 4; pair_index++) begin : g_pair
      logic        pair_clock;
      logic [63:0] pair_word;

      cell_icg u_gate (
        .clk     (clk),
        .enable  (write_valid && write_set == 2'(STORE_SETS) && write_beat == 2'(small_index)),
        .scan_en (scan_en),
        .gclk    (pair_clock)
      );

      always_ff @(posedge pair_clock) begin
        pair_word <= write_data[64*pair_index +: 64];
      end

      assign stored_small[256*small_index + 64*pair_index +: 64] = pair_word;
    end
  end

  // PLANE READ
  // The select is read through a flat copy, because Icarus does not elaborate a variable index
  // into a packed array of two dimensions.
  localparam int SELECTS = 4 * STORE_SETS + SMALL_SETS;

  logic [4*SELECTS-1:0] select_flat;

  assign select_flat = read_select;

  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < STORE_SETS; t++) begin
        for (int k = 0; k < 4; k++) begin
          read_data[64*p +: 64] |= {64{select_flat[SELECTS*p + 4*t + k]}} & stored[1024*t + 256*p + 64*k +: 64];
        end
      end
      for (int j = 0; j < SMALL_SETS; j++) begin
        read_data[64*p +: 64] |= {64{select_flat[SELECTS*p + 4*STORE_SETS + j]}} & stored_small[256*j + 64*p +: 64];
      end
    end
  end

endmodule
