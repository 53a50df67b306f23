module bac_limits (
  input  logic        r_release,
  input  logic [1:0]  r_ingress_charge,
  input  logic [1:0]  r_color,
  input  logic [31:0] r_queue_profile,
  input  logic [31:0] r_pg_profile,
  output logic [2:0]  r_pg_pool,
  output logic [2:0]  r_pg_alpha,
  output logic [2:0]  r_queue_pool,
  output logic [2:0]  r_queue_alpha,
  output logic [10:0] r_pg_min_limit,
  output logic [4:0]  r_pg_xon_offset,
  output logic        r_pg_shared_credited,
  output logic [9:0]  r_headroom_min_limit,
  output logic        r_headroom_min_credited,
  output logic        r_headroom_shared_credited,
  output logic [15:0] r_queue_min_limit
);

  // PG profile
  assign r_pg_min_limit = r_pg_profile[10:0];
  assign r_headroom_min_limit = r_pg_profile[20:11];
  assign r_pg_xon_offset = r_pg_profile[25:21];
  assign r_pg_alpha = r_pg_profile[28:26];
  assign r_pg_pool = r_pg_profile[31:29];

  // queue profile
  assign r_queue_min_limit = r_queue_profile[15:0];
  assign r_queue_pool = r_queue_profile[27:25];
  assign r_queue_alpha = (r_color == 2'd0) ? r_queue_profile[18:16] : ((r_color == 2'd1) ? r_queue_profile[21:19] : r_queue_profile[24:22]);

  // accounts credited by a release
  assign r_pg_shared_credited = r_release & (r_ingress_charge == 2'd1);
  assign r_headroom_min_credited = r_release & (r_ingress_charge == 2'd2);
  assign r_headroom_shared_credited = r_release & (r_ingress_charge == 2'd3);

endmodule
