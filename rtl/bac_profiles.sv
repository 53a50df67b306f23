module bac_profiles (
  input  logic        clk,
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        a_read,
  input  logic [8:0]  a_queue,
  input  logic [8:0]  a_pg,
  input  logic        a_write,
  input  logic        a_write_pg,
  input  logic [8:0]  a_write_index,
  input  logic [31:0] a_write_data,
  output logic [31:0] r_queue_profile,
  output logic [31:0] r_pg_profile
);

  logic [3:0]  read_enable;
  logic [3:0]  write_enable;
  logic [7:0]  queue_address;
  logic [7:0]  pg_address;
  logic [31:0] write_data;
  logic [31:0] queue_profile0_data;
  logic [31:0] queue_profile1_data;
  logic [31:0] pg_profile0_data;
  logic [31:0] pg_profile1_data;
  logic        r_queue_high;
  logic        r_pg_high;

  // A profile write owns an idle slot, so it never meets a read.
  assign read_enable[0] = a_read & ~a_queue[8];
  assign read_enable[1] = a_read & a_queue[8];
  assign read_enable[2] = a_read & ~a_pg[8];
  assign read_enable[3] = a_read & a_pg[8];

  assign write_enable[0] = init_active | (a_write & ~a_write_pg & ~a_write_index[8]);
  assign write_enable[1] = init_active | (a_write & ~a_write_pg & a_write_index[8]);
  assign write_enable[2] = init_active | (a_write & a_write_pg & ~a_write_index[8]);
  assign write_enable[3] = init_active | (a_write & a_write_pg & a_write_index[8]);

  assign queue_address = init_active ? init_address : (a_write ? a_write_index[7:0] : a_queue[7:0]);
  assign pg_address = init_active ? init_address : (a_write ? a_write_index[7:0] : a_pg[7:0]);
  assign write_data = init_active ? 32'd0 : a_write_data;

  bac_ram_256x32 u_queue_profile0 (
    .clk          (clk),
    .enable       (read_enable[0] | write_enable[0]),
    .write_enable (write_enable[0]),
    .address      (queue_address),
    .write_data   (write_data),
    .read_data    (queue_profile0_data)
  );

  bac_ram_256x32 u_queue_profile1 (
    .clk          (clk),
    .enable       (read_enable[1] | write_enable[1]),
    .write_enable (write_enable[1]),
    .address      (queue_address),
    .write_data   (write_data),
    .read_data    (queue_profile1_data)
  );

  bac_ram_256x32 u_pg_profile0 (
    .clk          (clk),
    .enable       (read_enable[2] | write_enable[2]),
    .write_enable (write_enable[2]),
    .address      (pg_address),
    .write_data   (write_data),
    .read_data    (pg_profile0_data)
  );

  bac_ram_256x32 u_pg_profile1 (
    .clk          (clk),
    .enable       (read_enable[3] | write_enable[3]),
    .write_enable (write_enable[3]),
    .address      (pg_address),
    .write_data   (write_data),
    .read_data    (pg_profile1_data)
  );

  // stage R
  always_ff @(posedge clk) begin
    r_queue_high <= a_queue[8];
    r_pg_high <= a_pg[8];
  end

  assign r_queue_profile = r_queue_high ? queue_profile1_data : queue_profile0_data;
  assign r_pg_profile = r_pg_high ? pg_profile1_data : pg_profile0_data;

endmodule
