module bac_pool_account #(
  parameter int SERVICE_POOLS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SERVICE_POOLS*20-1:0] pool_size,
  input  logic [2:0]                  r_pool,
  input  logic [2:0]                  r_alpha,
  input  logic [6:0]                  r_cells,
  output logic [19:0]                 r_threshold,
  input  logic [6:0]                  x_cells,
  output logic                        x_fit,
  input  logic [6:0]                  w_cells,
  input  logic                        w_add,
  input  logic                        w_remove,
  output logic [SERVICE_POOLS*20-1:0] pool_use,
  output logic                        use_saturated,
  output logic                        size_below_use
);

  logic [2:0]               x_pool;
  logic [2:0]               w_pool;
  logic [SERVICE_POOLS-1:0] fit;
  logic [SERVICE_POOLS-1:0] fit_with_previous;
  logic [SERVICE_POOLS-1:0] below;
  logic [SERVICE_POOLS-1:0] saturated;
  logic [19:0]              scaled_free [SERVICE_POOLS][8];
  logic                     r_fit;
  logic                     r_fit_with_previous;
  logic                     x_plain_fit;
  logic                     x_previous_fit;
  logic                     x_same_pool;

  function automatic logic [19:0] scaled(input logic [19:0] value, input logic [2:0] alpha);
    case (alpha)
      3'd0: scaled = {4'd0, value[19:4]};
      3'd1: scaled = {3'd0, value[19:3]};
      3'd2: scaled = {2'd0, value[19:2]};
      3'd3: scaled = {1'd0, value[19:1]};
      3'd4: scaled = value;
      3'd5: scaled = value[19] ? '1 : {value[18:0], 1'b0};
      3'd6: scaled = (|value[19:18]) ? '1 : {value[17:0], 2'b0};
      default: scaled = (|value[19:17]) ? '1 : {value[16:0], 3'b0};
    endcase
  endfunction

  always_ff @(posedge clk) begin
    x_pool <= r_pool;
    w_pool <= x_pool;
  end

  for (genvar p = 0; p < SERVICE_POOLS; p++) begin : g_pool
    logic [19:0] size;
    logic [19:0] use_count;
    logic [20:0] room;
    logic [19:0] free;
    logic [6:0]  older;
    logic [7:0]  need;
    logic [8:0]  need_with_previous;
    logic        add;
    logic        remove;
    logic [20:0] raised;
    logic [20:0] lowered;

    assign size = pool_size[p*20 +: 20];
    assign room = {1'b0, size} - {1'b0, use_count};
    assign below[p] = room[20];
    assign free = room[20] ? 20'd0 : room[19:0];

    // every alpha of the free space, ready before the profile arrives
    for (genvar a = 0; a < 8; a++) begin : g_alpha
      assign scaled_free[p][a] = scaled(free, 3'(a));
    end

    // stage R: slot n-2 has not reached the use count yet
    assign older = (w_add & (w_pool == 3'(p))) ? w_cells : 7'd0;
    assign need = {1'b0, r_cells} + {1'b0, older};
    assign need_with_previous = {1'b0, need} + {2'd0, x_cells};
    assign fit[p] = ~room[20] & (room[19:0] >= {12'd0, need});
    assign fit_with_previous[p] = ~room[20] & (room[19:0] >= {11'd0, need_with_previous});

    // stage W
    assign add = w_add & (w_pool == 3'(p));
    assign remove = w_remove & (w_pool == 3'(p));
    assign raised = {1'b0, use_count} + {14'd0, w_cells};
    assign lowered = {1'b0, use_count} - {14'd0, w_cells};
    assign saturated[p] = remove & lowered[20];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        use_count <= 20'd0;
      end
      else if (add) begin
        use_count <= raised[19:0];
      end
      else if (remove) begin
        use_count <= lowered[20] ? 20'd0 : lowered[19:0];
      end
    end

    always @(posedge clk) begin
      if (rst_n & add) begin
        assert (!raised[20]);
      end
    end

    assign pool_use[p*20 +: 20] = use_count;
  end

  // selection by the profile's pool field
  always_comb begin
    r_fit = 1'b0;
    r_fit_with_previous = 1'b0;
    r_threshold = 20'd0;
    for (int p = 0; p < SERVICE_POOLS; p++) begin
      if (r_pool == 3'(p)) begin
        r_fit = fit[p];
        r_fit_with_previous = fit_with_previous[p];
        r_threshold = scaled_free[p][r_alpha];
      end
    end
  end

  // stage X: add the charge of slot n-1 when it went to the same pool
  always_ff @(posedge clk) begin
    x_plain_fit <= r_fit;
    x_previous_fit <= r_fit_with_previous;
    x_same_pool <= (x_pool == r_pool);
  end

  assign x_fit = (w_add & x_same_pool) ? x_previous_fit : x_plain_fit;

  assign use_saturated = |saturated;
  assign size_below_use = |below;

endmodule
