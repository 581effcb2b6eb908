// Line port to the L1: line-out and line-in registers and their credits.
module lsu_line_port #(
  parameter int LINE_OUT_CREDITS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_rst_n,        // core reset as synchronized, for the port valids
  input  logic          scan_en,

  // LINE-OUT MESSAGE FROM THE MISS TABLE
  input  logic          send_valid,
  input  logic          send_write,
  input  logic [7:0]    send_write_copy,
  input  logic [2:0]    send_id,
  input  logic [32:0]   send_line,
  input  logic [1023:0] ev_held,
  output logic [3:0]    line_credits,
  output logic          credit_returned,

  // LINE-OUT PORT
  output logic          line_out_valid,
  output logic          line_out_write,
  output logic [2:0]    line_out_id,
  output logic [32:0]   line_out_addr,
  output logic [1023:0] line_out_data,
  input  logic          line_out_credit,

  // LINE-IN PORT
  input  logic          line_in_valid,
  input  logic [2:0]    line_in_id,
  input  logic [1023:0] line_in_data,
  output logic          line_in_credit,

  // FILL TO THE SLICE PORTS
  output logic          fill_in_valid,
  output logic [2:0]    fill_in_id,
  input  logic          fill_accept,
  output logic          fill_valid_next,
  output logic [2:0]    fill_entry_next,
  output logic [1023:0] fill_data_next
);

  // LINE-OUT CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      line_credits    <= 4'(LINE_OUT_CREDITS);
    end else begin
      credit_returned <= line_out_credit;
      line_credits    <= line_credits + {3'd0, credit_returned} - {3'd0, send_valid};
    end
  end

  // LINE-OUT REGISTER
  logic          out_valid;
  logic          out_clock;

  // The port's valid bits fall at the first edge of a core reset, one edge before the unit's
  // own reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send_valid;
    end
  end

  // line_out_write is a control output, so it is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n)
      line_out_write <= 1'b0;
    else if (send_valid)
      line_out_write <= send_write;
  end

  always_ff @(posedge clk) begin
    if (send_valid) begin
      line_out_id    <= send_id;
      line_out_addr  <= send_line;
    end
  end

  cell_icg u_out_gate (
    .clk     (clk),
    .enable  (send_valid),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  for (genvar e = 0; e < 8; e++) begin : g_out_data
    always_ff @(posedge out_clock) begin
      line_out_data[128*e +: 128] <= send_write_copy[e] ? ev_held[128*e +: 128] : 128'd0;
    end
  end

  assign line_out_valid = out_valid;

  // LINE-IN REGISTER
  logic in_clock;
  logic credit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_in_valid <= 1'b0;
    end else begin
      fill_in_valid <= line_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      credit_pending <= 1'b0;
    end else begin
      credit_pending <= fill_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill_in_id <= line_in_id;
  end

  cell_icg u_in_gate (
    .clk     (clk),
    .enable  (line_in_valid),
    .scan_en (scan_en),
    .gclk    (in_clock)
  );

  logic [1023:0] in_data;

  always_ff @(posedge in_clock) begin
    in_data <= line_in_data;
  end

  // A dropped fill returns its credit like a taken one.
  assign line_in_credit  = credit_pending;
  assign fill_valid_next = fill_in_valid && fill_accept;
  assign fill_entry_next = fill_in_id;
  assign fill_data_next  = in_data;

endmodule
