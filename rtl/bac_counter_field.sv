module bac_counter_field #(
  parameter int WIDTH = 20,
  parameter int LIMIT_WIDTH = 20,
  parameter int CHECK = 1,
  parameter bit LATE_LIMIT = 0
) (
  input  logic                   clk,
  input  logic                   r_match_2,
  input  logic                   r_match_3,
  input  logic [WIDTH-1:0]       r_memory,
  input  logic [6:0]             r_cells,
  input  logic                   r_admission,
  input  logic                   r_credited,
  input  logic [LIMIT_WIDTH-1:0] r_limit,
  input  logic [WIDTH-1:0]       r_release_limit,
  input  logic [4:0]             r_release_offset,
  input  logic                   r_match_1,
  input  logic                   x_match_1,
  input  logic [6:0]             x_cells,
  input  logic                   x_release,
  input  logic                   x_charge,
  output logic                   x_fit,
  output logic                   x_zero,
  output logic                   x_saturated,
  output logic [WIDTH-1:0]       w_value
);

  localparam int PAD = WIDTH + 1 - 7;

  logic [WIDTH-1:0] oldest_value;
  logic [WIDTH-1:0] r_use;
  logic [WIDTH:0]   r_raised;
  logic [WIDTH:0]   r_lowered;
  logic [WIDTH-1:0] x_use;
  logic [WIDTH-1:0] x_raised;
  logic [WIDTH-1:0] x_credit;
  logic             x_borrow;
  logic [WIDTH-1:0] previous_raised;
  logic [WIDTH:0]   previous_lowered;
  logic [WIDTH-1:0] x_old;
  logic [WIDTH-1:0] x_up;
  logic [WIDTH-1:0] x_down;
  logic             x_down_borrow;
  logic [WIDTH-1:0] x_candidate;
  logic [WIDTH-1:0] x_new;
  logic             w_charge;
  logic             w_release;
  logic [3:0]       r_zero;
  logic [3:0]       x_zero_by_use;

  // stage R: merge the writes of slots n-2 and n-3
  assign r_use = r_match_2 ? w_value : (r_match_3 ? oldest_value : r_memory);
  assign r_raised = {1'b0, r_use} + {{PAD{1'b0}}, r_cells};
  assign r_lowered = {1'b0, r_use} - {{PAD{1'b0}}, r_cells};

  always_ff @(posedge clk) begin
    x_use <= r_use;
    x_raised <= r_raised[WIDTH-1:0];
    x_credit <= r_lowered[WIDTH] ? '0 : r_lowered[WIDTH-1:0];
    x_borrow <= r_lowered[WIDTH];
  end

  // stage X: new value, from slot n-1's write-back register on a match
  assign previous_raised = w_value + {{(WIDTH-7){1'b0}}, x_cells};
  assign previous_lowered = {1'b0, w_value} - {{PAD{1'b0}}, x_cells};

  assign x_old = x_match_1 ? w_value : x_use;
  assign x_up = x_match_1 ? previous_raised : x_raised;
  assign x_down_borrow = x_match_1 ? previous_lowered[WIDTH] : x_borrow;
  assign x_down = x_match_1 ? (previous_lowered[WIDTH] ? '0 : previous_lowered[WIDTH-1:0]) : x_credit;

  assign x_candidate = x_release ? x_down : x_up;
  assign x_new = x_charge ? x_candidate : x_old;
  assign x_saturated = x_release & x_charge & x_down_borrow;

  always_ff @(posedge clk) begin
    w_value <= x_new;
    w_charge <= x_charge;
    w_release <= x_release;
    oldest_value <= w_value;
  end

  // Slot n is checked in stage R against its merged use and against each of
  // the three values that slot n-1, then in stage X, can write. The match
  // with slot n-1 is folded in before the register, so stage X picks a result
  // by slot n-1's registered charge alone and no comparator or wide select
  // sits in the loop through the write-back register.
  assign r_zero[0] = ~r_match_1 & (r_use == '0);
  assign r_zero[1] = r_match_1 & (x_old == '0);
  assign r_zero[2] = r_match_1 & (x_up == '0);
  assign r_zero[3] = r_match_1 & (x_down == '0);

  always_ff @(posedge clk) begin
    x_zero_by_use <= r_zero;
  end

  assign x_zero = x_zero_by_use[0] | (~w_charge & x_zero_by_use[1]) | (w_charge & ~w_release & x_zero_by_use[2]) | (w_charge & w_release & x_zero_by_use[3]);

  if (CHECK == 0) begin : g_unchecked
    assign x_fit = 1'b0;
  end
  else begin : g_checked
    logic [WIDTH-1:0] uses [4];
    logic [WIDTH-1:0] bases [4];
    logic [7:0]       amounts [4];
    logic [3:0]       r_fit;
    logic [3:0]       x_fit_by_use;

    // the raised use is checked as x_old + x_cells, one carry chain shorter
    assign uses[0] = r_use;
    assign uses[1] = x_old;
    assign uses[2] = x_up;
    assign uses[3] = x_down;
    assign bases[0] = r_use;
    assign bases[1] = x_old;
    assign bases[2] = x_old;
    assign bases[3] = x_down;
    assign amounts[0] = 8'd0;
    assign amounts[1] = 8'd0;
    assign amounts[2] = {1'b0, x_cells};
    assign amounts[3] = 8'd0;

    for (genvar k = 0; k < 4; k++) begin : g_use
      bac_field_check #(
        .WIDTH      (WIDTH),
        .CHECK      (CHECK),
        .LATE_LIMIT (LATE_LIMIT)
      ) u_check (
        .use_count      (uses[k]),
        .base           (bases[k]),
        .amount         (amounts[k]),
        .cells          (r_cells),
        .admission      (r_admission),
        .credited       (r_credited),
        .limit          (WIDTH'(r_limit)),
        .release_limit  (r_release_limit),
        .release_offset (r_release_offset),
        .fit            (r_fit[k])
      );
    end

    always_ff @(posedge clk) begin
      x_fit_by_use[0] <= ~r_match_1 & r_fit[0];
      x_fit_by_use[3:1] <= {3{r_match_1}} & r_fit[3:1];
    end

    assign x_fit = x_fit_by_use[0] | (~w_charge & x_fit_by_use[1]) | (w_charge & ~w_release & x_fit_by_use[2]) | (w_charge & w_release & x_fit_by_use[3]);
  end

endmodule
