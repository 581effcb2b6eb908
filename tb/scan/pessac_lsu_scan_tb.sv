// Scan shift of the top netlist and its four slices, with clk and pclk as one shift clock.
module pessac_lsu_scan_tb;

  logic        clock;
  logic        scan_enable;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  pessac_lsu dut (
    .clk             (clock),
    .rst_n           (1'b1),
    .pclk            (clock),
    .presetn         (1'b1),
    .iss_valid       (1'b0),
    .iss_ready       (),
    .iss_store       (1'b0),
    .iss_size        ('0),
    .iss_tag         ('0),
    .iss_mask        ('0),
    .iss_base        ('0),
    .iss_offset      ('0),
    .iss_data        ('0),
    .ret_valid       (),
    .ret_ready       (1'b0),
    .ret_tag         (),
    .ret_beat        (),
    .ret_last        (),
    .ret_data        (),
    .line_out_valid  (),
    .line_out_write  (),
    .line_out_id     (),
    .line_out_addr   (),
    .line_out_data   (),
    .line_out_credit (1'b0),
    .line_in_valid   (1'b0),
    .line_in_id      ('0),
    .line_in_data    ('0),
    .line_in_credit  (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .test_mode       (1'b1),
    .scan_en         (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_check #(.CHAINS(21)) u_check (
    .scan_out (scan_out),
    .clk      (clock),
    .scan_en  (scan_enable),
    .scan_in  (scan_in)
  );

  scan_enable_check u_enable_check (
    .clk     (clock),
    .scan_en (scan_enable)
  );

endmodule
