module bac_counter_entry #(
  parameter int INDEX_WIDTH = 9,
  parameter int SHARED_WIDTH = 20,
  parameter int MIN_WIDTH = 20,
  parameter int MARK_WIDTH = 20,
  parameter int MIN_LIMIT_WIDTH = 20,
  parameter int SHARED_LIMIT_WIDTH = 20,
  parameter int MIN_CHECK = 1,
  parameter int SHARED_CHECK = 1,
  parameter bit SHARED_LATE_LIMIT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [INDEX_WIDTH-1:0]        a_index,
  input  logic                          a_write,
  output logic                          r_match_2,
  output logic                          r_match_3,
  output logic                          r_match_1,
  output logic                          r_write,
  input  logic [SHARED_WIDTH-1:0]       r_shared_memory,
  input  logic [MIN_WIDTH-1:0]          r_min_memory,
  input  logic [MARK_WIDTH-1:0]         r_mark_memory,
  input  logic [6:0]                    r_cells,
  input  logic                          r_admission,
  input  logic                          r_min_credited,
  input  logic                          r_shared_credited,
  input  logic [MIN_LIMIT_WIDTH-1:0]    r_min_limit,
  input  logic [SHARED_LIMIT_WIDTH-1:0] r_shared_limit,
  input  logic [SHARED_WIDTH-1:0]       r_release_limit,
  input  logic [4:0]                    r_release_offset,
  input  logic [6:0]                    x_cells,
  input  logic                          x_release,
  input  logic                          x_min_charge,
  input  logic                          x_shared_charge,
  output logic                          x_min_fit,
  output logic                          x_shared_fit,
  output logic                          x_min_zero,
  output logic                          x_shared_zero,
  output logic                          x_saturated,
  input  logic                          w_clear,
  output logic                          w_write,
  output logic [INDEX_WIDTH-1:0]        w_index,
  output logic [SHARED_WIDTH-1:0]       w_shared,
  output logic [MIN_WIDTH-1:0]          w_min,
  output logic [MARK_WIDTH-1:0]         w_mark,
  output logic [MARK_WIDTH-1:0]         w_mark_old
);

  localparam int SUM_WIDTH = (SHARED_WIDTH > MIN_WIDTH ? SHARED_WIDTH : MIN_WIDTH) + 1;

  logic [INDEX_WIDTH-1:0] r_index;
  logic                   x_match_1;
  logic                   x_write;
  logic [INDEX_WIDTH-1:0] x_index;
  logic                   x_match_2;
  logic                   x_match_3;
  logic                   w_match_1;
  logic                   min_saturated;
  logic                   shared_saturated;
  logic [MARK_WIDTH-1:0]  x_mark_memory;
  logic [MARK_WIDTH-1:0]  x_mark;
  logic [MARK_WIDTH-1:0]  w_mark_base;
  logic [MARK_WIDTH-1:0]  mark_1;
  logic [MARK_WIDTH-1:0]  mark_2;
  logic [SUM_WIDTH-1:0]   w_sum;
  logic [MARK_WIDTH-1:0]  w_total;

  // slots in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_write <= 1'b0;
      x_write <= 1'b0;
      w_write <= 1'b0;
    end
    else begin
      r_write <= a_write;
      x_write <= r_write;
      w_write <= x_write;
    end
  end

  always_ff @(posedge clk) begin
    r_index <= a_index;
    x_index <= r_index;
    w_index <= x_index;
  end

  // matches against slots n-1, n-2 and n-3
  always_ff @(posedge clk) begin
    r_match_1 <= r_write & (r_index == a_index);
    r_match_2 <= x_write & (x_index == a_index);
    r_match_3 <= w_write & (w_index == a_index);
    x_match_1 <= r_match_1;
    x_match_2 <= r_match_2;
    x_match_3 <= r_match_3;
    w_match_1 <= x_match_1;
  end

  bac_counter_field #(
    .WIDTH       (SHARED_WIDTH),
    .LIMIT_WIDTH (SHARED_LIMIT_WIDTH),
    .CHECK       (SHARED_CHECK),
    .LATE_LIMIT  (SHARED_LATE_LIMIT)
  ) u_shared (
    .clk              (clk),
    .r_match_2        (r_match_2),
    .r_match_3        (r_match_3),
    .r_memory         (r_shared_memory),
    .r_cells          (r_cells),
    .r_admission      (r_admission),
    .r_credited       (r_shared_credited),
    .r_limit          (r_shared_limit),
    .r_release_limit  (r_release_limit),
    .r_release_offset (r_release_offset),
    .r_match_1        (r_match_1),
    .x_match_1        (x_match_1),
    .x_cells          (x_cells),
    .x_release        (x_release),
    .x_charge         (x_shared_charge),
    .x_fit            (x_shared_fit),
    .x_zero           (x_shared_zero),
    .x_saturated      (shared_saturated),
    .w_value          (w_shared)
  );

  bac_counter_field #(
    .WIDTH       (MIN_WIDTH),
    .LIMIT_WIDTH (MIN_LIMIT_WIDTH),
    .CHECK       (MIN_CHECK)
  ) u_min (
    .clk              (clk),
    .r_match_2        (r_match_2),
    .r_match_3        (r_match_3),
    .r_memory         (r_min_memory),
    .r_cells          (r_cells),
    .r_admission      (r_admission),
    .r_credited       (r_min_credited),
    .r_limit          (r_min_limit),
    .r_release_limit  (MIN_WIDTH'(r_release_limit)),
    .r_release_offset (r_release_offset),
    .r_match_1        (r_match_1),
    .x_match_1        (x_match_1),
    .x_cells          (x_cells),
    .x_release        (x_release),
    .x_charge         (x_min_charge),
    .x_fit            (x_min_fit),
    .x_zero           (x_min_zero),
    .x_saturated      (min_saturated),
    .w_value          (w_min)
  );

  assign x_saturated = min_saturated | shared_saturated;

  // watermark, merged one stage later than the uses
  always_ff @(posedge clk) begin
    x_mark_memory <= r_mark_memory;
    w_mark_base <= x_mark;
    mark_1 <= w_mark;
    mark_2 <= mark_1;
  end

  assign x_mark = x_match_2 ? mark_1 : (x_match_3 ? mark_2 : x_mark_memory);
  assign w_mark_old = w_match_1 ? mark_1 : w_mark_base;

  assign w_sum = SUM_WIDTH'(w_shared) + SUM_WIDTH'(w_min);

  if (SUM_WIDTH > MARK_WIDTH) begin : g_saturate
    assign w_total = (|w_sum[SUM_WIDTH-1:MARK_WIDTH]) ? '1 : w_sum[MARK_WIDTH-1:0];
  end
  else begin : g_exact
    assign w_total = MARK_WIDTH'(w_sum);
  end

  assign w_mark = (w_clear | (w_total > w_mark_old)) ? w_total : w_mark_old;

endmodule
