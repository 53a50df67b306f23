module bac_port_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [5:0]  init_address,
  input  logic        a_read,
  input  logic        a_write,
  input  logic [5:0]  a_index,
  input  logic [6:0]  r_cells,
  input  logic [19:0] r_shared_limit,
  input  logic [6:0]  x_cells,
  input  logic        x_release,
  input  logic        x_min_charge,
  input  logic        x_shared_charge,
  output logic        x_shared_fit,
  output logic        x_saturated,
  input  logic        w_clear,
  output logic [19:0] w_shared,
  output logic [19:0] w_min,
  output logic [19:0] w_mark_old
);

  logic [63:0] r_word;
  logic        w_write;
  logic [5:0]  w_index;
  logic [19:0] w_mark;

  bac_regfile_64x64 u_bank0 (
    .clk           (clk),
    .read_enable   (a_read),
    .read_address  (a_index),
    .read_data     (r_word),
    .write_enable  (init_active | w_write),
    .write_address (init_active ? init_address : w_index),
    .write_data    (init_active ? 64'd0 : {4'd0, w_mark, w_min, w_shared}),
    .write_mask    ({64{1'b1}})
  );

  // the minimum use of a port is counted but never limited
  bac_counter_entry #(
    .INDEX_WIDTH        (6),
    .SHARED_WIDTH       (20),
    .MIN_WIDTH          (20),
    .MARK_WIDTH         (20),
    .MIN_LIMIT_WIDTH    (20),
    .SHARED_LIMIT_WIDTH (20),
    .MIN_CHECK          (0),
    .SHARED_CHECK       (1)
  ) u_entry (
    .clk               (clk),
    .rst_n             (rst_n),
    .a_index           (a_index),
    .a_write           (a_write),
    .r_match_2         (),
    .r_match_3         (),
    .r_match_1         (),
    .r_write           (),
    .r_shared_memory   (r_word[19:0]),
    .r_min_memory      (r_word[39:20]),
    .r_mark_memory     (r_word[59:40]),
    .r_cells           (r_cells),
    .r_admission       (1'b1),
    .r_min_credited    (1'b0),
    .r_shared_credited (1'b0),
    .r_min_limit       (20'd0),
    .r_shared_limit    (r_shared_limit),
    .r_release_limit   (20'd0),
    .r_release_offset  (5'd0),
    .x_cells           (x_cells),
    .x_release         (x_release),
    .x_min_charge      (x_min_charge),
    .x_shared_charge   (x_shared_charge),
    .x_min_fit         (),
    .x_shared_fit      (x_shared_fit),
    .x_min_zero        (),
    .x_shared_zero     (),
    .x_saturated       (x_saturated),
    .w_clear           (w_clear),
    .w_write           (w_write),
    .w_index           (w_index),
    .w_shared          (w_shared),
    .w_min             (w_min),
    .w_mark            (w_mark),
    .w_mark_old        (w_mark_old)
  );

endmodule
