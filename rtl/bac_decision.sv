module bac_decision (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        r_xoff,
  input  logic        r_pg_match_2,
  input  logic        r_pg_match_3,
  input  logic        r_pg_match_1,
  input  logic        r_pg_write,
  input  logic        x_request,
  input  logic        x_admission,
  input  logic        x_release,
  input  logic [7:0]  x_tag,
  input  logic [6:0]  x_cells,
  input  logic [1:0]  x_ingress_charge,
  input  logic        x_egress_charge,
  input  logic        x_pg_min_fit,
  input  logic        x_pg_shared_fit,
  input  logic        x_pg_min_zero,
  input  logic        x_pg_shared_zero,
  input  logic        x_iport_fit,
  input  logic        x_ingress_pool_fit,
  input  logic        x_headroom_min_fit,
  input  logic        x_headroom_shared_fit,
  input  logic        x_headroom_min_zero,
  input  logic        x_headroom_shared_zero,
  input  logic        x_headroom_pool_fit,
  input  logic        x_queue_min_fit,
  input  logic        x_queue_shared_fit,
  input  logic        x_eport_fit,
  input  logic        x_egress_pool_fit,
  output logic        x_pg_min_charge,
  output logic        x_pg_shared_charge,
  output logic        x_headroom_min_charge,
  output logic        x_headroom_shared_charge,
  output logic        x_queue_min_charge,
  output logic        x_queue_shared_charge,
  output logic        w_ingress_add,
  output logic        w_ingress_remove,
  output logic        w_egress_add,
  output logic        w_egress_remove,
  output logic        w_headroom_add,
  output logic        w_headroom_remove,
  output logic        w_xoff,
  output logic        w_xoff_write,
  output logic        adm_dec_valid,
  output logic [15:0] adm_dec_data
);

  logic        oldest_xoff;
  logic        x_xoff_merged;
  logic        x_xoff_forward;
  logic        xoff;
  logic        shared_path;
  logic        headroom_step;
  logic        headroom_ok;
  logic        ingress_ok;
  logic        egress_ok;
  logic        admit;
  logic        all_zero;
  logic        cells_nonzero;
  logic        release_clears;
  logic        xoff_next;
  logic [1:0]  ingress_charge;
  logic [2:0]  reason;
  logic        decision_valid;
  logic [15:0] decision_data;

  // XOFF left by slots n-3, n-2 and n-1
  // The select for slot n-1 is a flop of its own, qualified by the slot's
  // own PG write, because the match flop of the PG engine also drives the
  // wide forwarding multiplexers.
  always_ff @(posedge clk) begin
    oldest_xoff <= w_xoff;
    x_xoff_merged <= ~r_pg_match_1 & (r_pg_match_2 ? w_xoff : (r_pg_match_3 ? oldest_xoff : r_xoff));
    x_xoff_forward <= r_pg_match_1 & r_pg_write;
  end

  assign xoff = x_xoff_merged | (x_xoff_forward & w_xoff);

  // ingress steps
  assign shared_path = x_pg_shared_fit & x_iport_fit & x_ingress_pool_fit;
  assign headroom_step = xoff | ~(x_pg_min_fit | shared_path);
  assign headroom_ok = x_headroom_min_fit | (x_headroom_shared_fit & x_headroom_pool_fit);
  assign ingress_ok = ~headroom_step | headroom_ok;

  // egress
  assign egress_ok = x_queue_min_fit | (x_queue_shared_fit & x_eport_fit & x_egress_pool_fit);

  assign admit = x_admission & ingress_ok & egress_ok;

  // charges and credits
  assign x_pg_min_charge = (admit & ~headroom_step & x_pg_min_fit) | (x_release & (x_ingress_charge == 2'd0));
  assign x_pg_shared_charge = (admit & ~headroom_step & ~x_pg_min_fit) | (x_release & (x_ingress_charge == 2'd1));
  assign x_headroom_min_charge = (admit & headroom_step & x_headroom_min_fit) | (x_release & (x_ingress_charge == 2'd2));
  assign x_headroom_shared_charge = (admit & headroom_step & ~x_headroom_min_fit) | (x_release & (x_ingress_charge == 2'd3));
  assign x_queue_min_charge = (admit & x_queue_min_fit) | (x_release & ~x_egress_charge);
  assign x_queue_shared_charge = (admit & ~x_queue_min_fit) | (x_release & x_egress_charge);

  // next XOFF
  // For a release the fits are those of the uses it leaves: headroom
  // minimum and shared zero, and PG shared within the XON limit.
  assign all_zero = x_pg_min_zero & x_pg_shared_zero & x_headroom_min_zero & x_headroom_shared_zero;
  assign cells_nonzero = |x_cells;
  assign release_clears = x_headroom_min_fit & x_headroom_shared_fit & x_pg_shared_fit;

  always_comb begin
    if (x_admission) begin
      xoff_next = headroom_step & (~all_zero | (admit & cells_nonzero));
    end
    else if (x_release) begin
      xoff_next = xoff & ~release_clears;
    end
    else begin
      xoff_next = xoff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ingress_add <= 1'b0;
      w_ingress_remove <= 1'b0;
      w_egress_add <= 1'b0;
      w_egress_remove <= 1'b0;
      w_headroom_add <= 1'b0;
      w_headroom_remove <= 1'b0;
      w_xoff_write <= 1'b0;
    end
    else begin
      w_ingress_add <= admit & ~headroom_step & ~x_pg_min_fit;
      w_ingress_remove <= x_release & (x_ingress_charge == 2'd1);
      w_egress_add <= admit & ~x_queue_min_fit;
      w_egress_remove <= x_release & x_egress_charge;
      w_headroom_add <= admit & headroom_step & ~x_headroom_min_fit;
      w_headroom_remove <= x_release & (x_ingress_charge == 2'd3);
      w_xoff_write <= x_admission | x_release;
    end
  end

  always_ff @(posedge clk) begin
    w_xoff <= xoff_next;
  end

  // decision fields
  assign ingress_charge = headroom_step ? (x_headroom_min_fit ? 2'd2 : 2'd3) : (x_pg_min_fit ? 2'd0 : 2'd1);

  always_comb begin
    if (!x_admission) begin
      reason = 3'd1;
    end
    else if (!ingress_ok) begin
      reason = 3'd2;
    end
    else if (egress_ok) begin
      reason = 3'd0;
    end
    else if (!x_queue_shared_fit) begin
      reason = 3'd3;
    end
    else if (!x_eport_fit) begin
      reason = 3'd4;
    end
    else begin
      reason = 3'd5;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end
    else begin
      decision_valid <= x_request;
    end
  end

  always_ff @(posedge clk) begin
    if (x_request) begin
      decision_data <= {x_admission & xoff_next, reason, admit & ~x_queue_min_fit, admit ? ingress_charge : 2'd0, admit, x_tag};
    end
    else begin
      decision_data <= 16'd0;
    end
  end

  // west output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adm_dec_valid <= 1'b0;
      adm_dec_data <= 16'd0;
    end
    else begin
      adm_dec_valid <= decision_valid;
      adm_dec_data <= decision_data;
    end
  end

endmodule
