// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module cell_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_in,
  output logic rst_n_out
);

  logic clear_n;
  logic first_next;
  logic first_stage;

  // CLEAR
  // The clear is held off in test mode so that both flops shift and capture like any other.
  assign clear_n = rst_n_in | test_mode;

  // SCAN MUX
  // Only the first flop needs a mux, because the chain predecessor of the second flop is
  // also its functional input. rst_n_out is the scan output of this chain segment.
  assign first_next = scan_en ? scan_in : 1'b1;

  // SYNCHRONIZER FLOPS
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      rst_n_out   <= 1'b0;
    end else begin
      first_stage <= first_next;
      rst_n_out   <= first_stage;
    end
  end

endmodule
