module bac_field_check #(
  parameter int WIDTH = 20,
  parameter int CHECK = 1,
  parameter bit LATE_LIMIT = 0
) (
  input  logic [WIDTH-1:0] use_count,
  input  logic [WIDTH-1:0] base,
  input  logic [7:0]       amount,
  input  logic [6:0]       cells,
  input  logic             admission,
  input  logic             credited,
  input  logic [WIDTH-1:0] limit,
  input  logic [WIDTH-1:0] release_limit,
  input  logic [4:0]       release_offset,
  output logic             fit
);

  // An admission fits when base + amount + cells <= limit, where base + amount
  // is the use (amount is nonzero only for a use that slot n-1 raises).
  logic       admission_fit;
  logic [7:0] added;

  assign added = amount + {1'b0, cells};

  // A dynamic threshold arrives after the use, so the use and cells are
  // summed first and only a comparator follows the threshold. Any other limit
  // is early, and the three terms go through one carry-save layer.
  if (LATE_LIMIT) begin : g_late
    logic [WIDTH:0] admission_sum;

    assign admission_sum = {1'b0, base} + (WIDTH+1)'(added);
    assign admission_fit = admission_sum <= {1'b0, limit};
  end
  else begin : g_early
    bac_fit #(
      .WIDTH        (WIDTH),
      .AMOUNT_WIDTH (8)
    ) u_admission_fit (
      .limit     (limit),
      .use_count (base),
      .amount    (added),
      .fit       (admission_fit)
    );
  end

  if (CHECK == 1) begin : g_admission
    assign fit = admission_fit;
  end
  else begin : g_release
    // A release fits when the use it leaves, sat(use - credit), is within
    // max(limit - offset, 0). That holds exactly when use <= credit or
    // use + offset - credit <= limit, and the left side of the second test
    // is formed with one carry-save layer before the limit arrives.
    logic [6:0]       credit;
    logic             within_credit;
    logic [WIDTH+1:0] use_term;
    logic [WIDTH+1:0] offset_term;
    logic [WIDTH+1:0] credit_term;
    logic [WIDTH+1:0] sum;
    logic [WIDTH+1:0] carry;
    logic [WIDTH+1:0] left;
    logic             release_fit;

    assign credit = credited ? cells : 7'd0;
    assign within_credit = (use_count[WIDTH-1:7] == '0) & (use_count[6:0] <= credit);

    assign use_term = (WIDTH+2)'(use_count);
    assign offset_term = (WIDTH+2)'(release_offset);
    assign credit_term = ~(WIDTH+2)'(credit);
    assign sum = use_term ^ offset_term ^ credit_term;
    assign carry = (use_term & offset_term) | (use_term & credit_term) | (offset_term & credit_term);
    assign left = sum + {carry[WIDTH:0], 1'b0} + (WIDTH+2)'(1);

    assign release_fit = ~left[WIDTH+1] & (left[WIDTH:0] <= {1'b0, release_limit});

    assign fit = admission ? admission_fit : (within_credit | release_fit);
  end

endmodule
