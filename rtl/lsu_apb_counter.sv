// Wrapping 32-bit event counter on its own clock gate.
module lsu_apb_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic gclk;
  logic gate_enable;

  // The gate also opens in reset, so that the synchronous clear reaches the flops.
  assign gate_enable = event_pulse | ~rst_n;

  cell_icg u_icg (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
