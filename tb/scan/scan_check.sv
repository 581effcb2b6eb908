// Random stream into every scan chain, with the delay and inversion at which it comes out.
module scan_check #(
  parameter int CHAINS = 4
) (
  input  logic [CHAINS-1:0] scan_out,
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // A delay is accepted only when at least this many bits after it agree.
  localparam int COMPARED = 1024;
  localparam realtime PERIOD = 10ns;  // shift clock

  int                cycles;
  int                stop_cycle;
  int                setup = 10;      // scan_en rise to the restarting edge, ns
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [31:0]       stream [CHAINS];

  function automatic logic [31:0] next_word(logic [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge, half a period from the
  // shifting edge. The first edge comes a whole period after scan_en is set.
  initial begin
    clk = 0;
    scan_en = 1;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= COMPARED) begin
      $display("SCAN FAIL no usable +cycles");
      $finish;
    end
    void'($value$plusargs("scan_en_setup=%d", setup));
    stop_cycle = cycles / 2;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    #PERIOD;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle == stop_cycle) begin
        toggle_scan_enable();
      end
      clk = 1;
      #(PERIOD / 2) clk = 0;
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain] = next_word(stream[chain]);
        scan_in[chain] = stream[chain][0];
      end
      sent[cycle] = scan_in;
      #(PERIOD / 2);
    end
    report_chains();
    $display("SCAN DONE after %0d cycles", cycles);
    $finish;
  end

  // SCAN ENABLE TOGGLE
  // The clock stops low in mid-shift while scan_en falls and rises again. No edge comes while it
  // is low, so every chain must come out of the stop with its contents.
  task automatic toggle_scan_enable();
    scan_en = 0;
    #PERIOD scan_en = 1;
    #(setup);
  endtask

  // DELAY SEARCH
  task automatic report_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit found = 0;
      for (int delay = 1; delay <= cycles - COMPARED && !found; delay++) begin
        logic inverted = seen[delay][chain] ^ sent[0][chain];
        bit   agree    = 1;
        for (int cycle = delay; cycle < cycles && agree; cycle++) begin
          agree = seen[cycle][chain] == (sent[cycle - delay][chain] ^ inverted);
        end
        if (agree) begin
          $display("chain %0d delay %0d inverted %0d", chain, delay, inverted);
          found = 1;
        end
      end
      if (!found) begin
        $display("chain %0d no delay", chain);
      end
    end
  endtask

endmodule
