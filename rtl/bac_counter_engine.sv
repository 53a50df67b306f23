module bac_counter_engine #(
  parameter int MIN_LIMIT_WIDTH = 20,
  parameter int MIN_CHECK = 1,
  parameter int SHARED_CHECK = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_active,
  input  logic [6:0]                 init_address,
  input  logic                       a_read,
  input  logic                       a_write,
  input  logic [8:0]                 a_index,
  output logic                       r_match_2,
  output logic                       r_match_3,
  output logic                       r_match_1,
  output logic                       r_write,
  input  logic [6:0]                 r_cells,
  input  logic                       r_admission,
  input  logic                       r_min_credited,
  input  logic                       r_shared_credited,
  input  logic [MIN_LIMIT_WIDTH-1:0] r_min_limit,
  input  logic [19:0]                r_shared_limit,
  input  logic [19:0]                r_release_limit,
  input  logic [4:0]                 r_release_offset,
  input  logic [6:0]                 x_cells,
  input  logic                       x_release,
  input  logic                       x_min_charge,
  input  logic                       x_shared_charge,
  output logic                       x_min_fit,
  output logic                       x_shared_fit,
  output logic                       x_min_zero,
  output logic                       x_shared_zero,
  output logic                       x_saturated,
  input  logic                       w_clear,
  output logic [8:0]                 w_index,
  output logic [19:0]                w_shared,
  output logic [19:0]                w_min,
  output logic [19:0]                w_mark_old
);

  logic [63:0] bank0_data;
  logic [63:0] bank1_data;
  logic [63:0] bank2_data;
  logic [63:0] bank3_data;
  logic [63:0] r_word;
  logic [3:0]  r_bank;
  logic        w_write;
  logic [19:0] w_mark;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [3:0]  read_enable;
  logic [3:0]  write_enable;

  // bank choice
  assign read_enable[0] = a_read & (a_index[8:7] == 2'd0);
  assign read_enable[1] = a_read & (a_index[8:7] == 2'd1);
  assign read_enable[2] = a_read & (a_index[8:7] == 2'd2);
  assign read_enable[3] = a_read & (a_index[8:7] == 2'd3);

  assign write_enable[0] = init_active | (w_write & (w_index[8:7] == 2'd0));
  assign write_enable[1] = init_active | (w_write & (w_index[8:7] == 2'd1));
  assign write_enable[2] = init_active | (w_write & (w_index[8:7] == 2'd2));
  assign write_enable[3] = init_active | (w_write & (w_index[8:7] == 2'd3));

  assign write_address = init_active ? init_address : w_index[6:0];
  assign write_data = init_active ? 64'd0 : {4'd0, w_mark, w_min, w_shared};

  bac_regfile_128x64 u_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (a_index[6:0]),
    .read_data     (bank0_data),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  bac_regfile_128x64 u_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (a_index[6:0]),
    .read_data     (bank1_data),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  bac_regfile_128x64 u_bank2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (a_index[6:0]),
    .read_data     (bank2_data),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  bac_regfile_128x64 u_bank3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (a_index[6:0]),
    .read_data     (bank3_data),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  // bank multiplexer
  always_ff @(posedge clk) begin
    r_bank <= read_enable;
  end

  assign r_word = ({64{r_bank[0]}} & bank0_data) | ({64{r_bank[1]}} & bank1_data) | ({64{r_bank[2]}} & bank2_data) | ({64{r_bank[3]}} & bank3_data);

  bac_counter_entry #(
    .INDEX_WIDTH        (9),
    .SHARED_WIDTH       (20),
    .MIN_WIDTH          (20),
    .MARK_WIDTH         (20),
    .MIN_LIMIT_WIDTH    (MIN_LIMIT_WIDTH),
    .SHARED_LIMIT_WIDTH (20),
    .MIN_CHECK          (MIN_CHECK),
    .SHARED_CHECK       (SHARED_CHECK),
    .SHARED_LATE_LIMIT  (1'b1)
  ) u_entry (
    .clk               (clk),
    .rst_n             (rst_n),
    .a_index           (a_index),
    .a_write           (a_write),
    .r_match_2         (r_match_2),
    .r_match_3         (r_match_3),
    .r_match_1         (r_match_1),
    .r_write           (r_write),
    .r_shared_memory   (r_word[19:0]),
    .r_min_memory      (r_word[39:20]),
    .r_mark_memory     (r_word[59:40]),
    .r_cells           (r_cells),
    .r_admission       (r_admission),
    .r_min_credited    (r_min_credited),
    .r_shared_credited (r_shared_credited),
    .r_min_limit       (r_min_limit),
    .r_shared_limit    (r_shared_limit),
    .r_release_limit   (r_release_limit),
    .r_release_offset  (r_release_offset),
    .x_cells           (x_cells),
    .x_release         (x_release),
    .x_min_charge      (x_min_charge),
    .x_shared_charge   (x_shared_charge),
    .x_min_fit         (x_min_fit),
    .x_shared_fit      (x_shared_fit),
    .x_min_zero        (x_min_zero),
    .x_shared_zero     (x_shared_zero),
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
