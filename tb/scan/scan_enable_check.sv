// Shift clock edges that come less than one shift period after a change of scan_en.
module scan_enable_check (
  input logic clk,
  input logic scan_en
);

  timeunit 1ns;
  timeprecision 1ps;

  // The flow constraints give every path from scan_en ten core cycles, one shift period.
  localparam realtime SETUP = 10ns;

  realtime changed = 0;    // the power-up value counts as set at time zero
  realtime nearest = -1;
  int      changes = 0;
  int      edges = 0;

  always @(scan_en) begin
    if ($realtime > 0) begin
      changes++;
    end
    changed = $realtime;
  end

  always @(posedge clk) begin
    realtime margin;
    margin = $realtime - changed;
    edges++;
    if (margin < SETUP) begin
      $display("SCAN FAIL clock rises at %0.3f ns, %0.3f ns after scan_en changed to %b, less than %0.0f ns",
               $realtime, margin, scan_en, SETUP);
    end
    if (nearest < 0 || margin < nearest) begin
      nearest = margin;
    end
  end

  final begin
    $display("scan_en changes %0d, clock edges %0d, nearest edge %0.3f ns after a change", changes, edges, nearest);
  end

endmodule
