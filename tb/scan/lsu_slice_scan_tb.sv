// Scan shift of the slice netlist in shift mode, with every functional input held low.
module lsu_slice_scan_tb;

  logic       clock;
  logic       scan_enable;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  lsu_slice dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .scan_en      (scan_enable),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .op_valid     (1'b0),
    .op_kind      ('0),
    .op_evict     (1'b0),
    .op_way       ('0),
    .op_set       ('0),
    .op_mask      ('0),
    .op_plane     ('0),
    .op_size      ('0),
    .op_slot      ('0),
    .op_entry     ('0),
    .op_store_set ('0),
    .st_valid     (1'b0),
    .st_set       ('0),
    .st_beat      ('0),
    .st_size      ('0),
    .st_data      ('0),
    .fill_valid   (1'b0),
    .fill_entry   ('0),
    .fill_data    ('0),
    .rd_valid     (1'b0),
    .rd_slot      ('0),
    .rd_beat      ('0),
    .rd_size      ('0),
    .rd_mask      ('0),
    .ld_data      (),
    .ev_data      ()
  );

  scan_check #(.CHAINS(4)) u_check (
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
