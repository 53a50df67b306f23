module bac_pool #(
  parameter int SERVICE_POOLS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SERVICE_POOLS*20-1:0] pool_size,
  input  logic [19:0]                 headroom_size,
  input  logic [2:0]                  r_pg_pool,
  input  logic [2:0]                  r_pg_alpha,
  input  logic [2:0]                  r_queue_pool,
  input  logic [2:0]                  r_queue_alpha,
  input  logic [6:0]                  r_cells,
  output logic [19:0]                 r_pg_threshold,
  output logic [19:0]                 r_queue_threshold,
  input  logic [6:0]                  x_cells,
  output logic                        x_ingress_fit,
  output logic                        x_egress_fit,
  output logic                        x_headroom_fit,
  input  logic [6:0]                  w_cells,
  input  logic                        w_ingress_add,
  input  logic                        w_ingress_remove,
  input  logic                        w_egress_add,
  input  logic                        w_egress_remove,
  input  logic                        w_headroom_add,
  input  logic                        w_headroom_remove,
  output logic [SERVICE_POOLS*20-1:0] ingress_use,
  output logic [SERVICE_POOLS*20-1:0] egress_use,
  output logic [19:0]                 headroom_use,
  output logic                        use_saturated,
  output logic                        size_below_use
);

  logic        ingress_saturated;
  logic        egress_saturated;
  logic        ingress_below;
  logic        egress_below;
  logic [20:0] headroom_room;
  logic [7:0]  headroom_need;
  logic [8:0]  headroom_need_with_previous;
  logic        headroom_fit;
  logic        headroom_fit_with_previous;
  logic        x_headroom_plain_fit;
  logic        x_headroom_previous_fit;
  logic [20:0] headroom_raised;
  logic [20:0] headroom_lowered;

  // a pool count outside 2 to 8 names a module that does not exist
  if (SERVICE_POOLS < 2 || SERVICE_POOLS > 8) begin : g_service_pools_out_of_range
    bac_service_pools_out_of_range u_stop ();
  end

  bac_pool_account #(
    .SERVICE_POOLS (SERVICE_POOLS)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .pool_size      (pool_size),
    .r_pool         (r_pg_pool),
    .r_alpha        (r_pg_alpha),
    .r_cells        (r_cells),
    .r_threshold    (r_pg_threshold),
    .x_cells        (x_cells),
    .x_fit          (x_ingress_fit),
    .w_cells        (w_cells),
    .w_add          (w_ingress_add),
    .w_remove       (w_ingress_remove),
    .pool_use       (ingress_use),
    .use_saturated  (ingress_saturated),
    .size_below_use (ingress_below)
  );

  bac_pool_account #(
    .SERVICE_POOLS (SERVICE_POOLS)
  ) u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .pool_size      (pool_size),
    .r_pool         (r_queue_pool),
    .r_alpha        (r_queue_alpha),
    .r_cells        (r_cells),
    .r_threshold    (r_queue_threshold),
    .x_cells        (x_cells),
    .x_fit          (x_egress_fit),
    .w_cells        (w_cells),
    .w_add          (w_egress_add),
    .w_remove       (w_egress_remove),
    .pool_use       (egress_use),
    .use_saturated  (egress_saturated),
    .size_below_use (egress_below)
  );

  // headroom pool
  assign headroom_room = {1'b0, headroom_size} - {1'b0, headroom_use};
  assign headroom_need = {1'b0, r_cells} + {1'b0, w_headroom_add ? w_cells : 7'd0};
  assign headroom_need_with_previous = {1'b0, headroom_need} + {2'd0, x_cells};
  assign headroom_fit = ~headroom_room[20] & (headroom_room[19:0] >= {12'd0, headroom_need});
  assign headroom_fit_with_previous = ~headroom_room[20] & (headroom_room[19:0] >= {11'd0, headroom_need_with_previous});

  always_ff @(posedge clk) begin
    x_headroom_plain_fit <= headroom_fit;
    x_headroom_previous_fit <= headroom_fit_with_previous;
  end

  assign x_headroom_fit = w_headroom_add ? x_headroom_previous_fit : x_headroom_plain_fit;

  assign headroom_raised = {1'b0, headroom_use} + {14'd0, w_cells};
  assign headroom_lowered = {1'b0, headroom_use} - {14'd0, w_cells};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom_use <= 20'd0;
    end
    else if (w_headroom_add) begin
      headroom_use <= headroom_raised[19:0];
    end
    else if (w_headroom_remove) begin
      headroom_use <= headroom_lowered[20] ? 20'd0 : headroom_lowered[19:0];
    end
  end

  always @(posedge clk) begin
    if (rst_n & w_headroom_add) begin
      assert (!headroom_raised[20]);
    end
  end

  assign use_saturated = ingress_saturated | egress_saturated | (w_headroom_remove & headroom_lowered[20]);
  assign size_below_use = ingress_below | egress_below | headroom_room[20];

endmodule
