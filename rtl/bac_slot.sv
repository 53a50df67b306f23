module bac_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        adm_req_valid,
  input  logic [39:0] adm_req_data,
  input  logic        access_request,
  input  logic [8:0]  access_queue,
  input  logic [8:0]  access_pg,
  input  logic        access_clear_queue,
  input  logic        access_clear_pg,
  input  logic        access_clear_headroom,
  input  logic        access_clear_iport,
  input  logic        access_clear_eport,
  input  logic        profile_pending,
  input  logic        entry_valid,
  input  logic [29:0] entry_data,
  output logic        release_pop,
  output logic        a_read,
  output logic        a_register,
  output logic        a_profile_write,
  output logic [8:0]  a_queue,
  output logic [8:0]  a_pg,
  output logic        a_write_queue,
  output logic        a_write_pg,
  output logic        a_write_headroom,
  output logic        a_write_iport,
  output logic        a_write_eport,
  output logic        r_admission,
  output logic        r_release,
  output logic [6:0]  r_cells,
  output logic [1:0]  r_color,
  output logic [1:0]  r_ingress_charge,
  output logic        x_request,
  output logic        x_admission,
  output logic        x_release,
  output logic [7:0]  x_tag,
  output logic [6:0]  x_cells,
  output logic [1:0]  x_ingress_charge,
  output logic        x_egress_charge,
  output logic [6:0]  w_cells
);

  logic       request_valid;
  logic [7:0] request_tag;
  logic [8:0] request_pg;
  logic [8:0] request_queue;
  logic [6:0] request_cells;
  logic [1:0] request_color;
  logic [8:0] entry_pg;
  logic [8:0] entry_queue;
  logic       a_admission;
  logic       a_release;
  logic       a_levels;
  logic [6:0] a_cells;
  logic       r_request;
  logic [7:0] r_tag;
  logic       r_egress_charge;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end
    else begin
      request_valid <= adm_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= adm_req_data[7:0];
    request_pg <= {adm_req_data[13:8], adm_req_data[16:14]};
    request_queue <= adm_req_data[25:17];
    request_cells <= adm_req_data[32:26];
    request_color <= adm_req_data[34:33];
  end

  assign entry_pg = {entry_data[5:0], entry_data[8:6]};
  assign entry_queue = entry_data[17:9];

  // slot choice
  // A pending profile write takes the first slot without an admission and
  // leaves it idle, because the profile macros have a single port.
  assign a_admission = request_valid & ready;
  assign a_profile_write = profile_pending & ~request_valid;
  assign a_register = ready & ~request_valid & ~profile_pending & access_request;
  assign a_release = ready & ~request_valid & ~profile_pending & ~access_request & entry_valid;
  assign a_read = a_admission | a_register | a_release;
  assign a_levels = a_admission | a_release;
  assign release_pop = a_release;

  // stage A addresses
  assign a_queue = ({9{a_admission}} & request_queue) | ({9{a_register}} & access_queue) | ({9{a_release}} & entry_queue);
  assign a_pg = ({9{a_admission}} & request_pg) | ({9{a_register}} & access_pg) | ({9{a_release}} & entry_pg);
  assign a_cells = a_admission ? request_cells : entry_data[24:18];

  assign a_write_queue = a_levels | (a_register & access_clear_queue);
  assign a_write_pg = a_levels | (a_register & access_clear_pg);
  assign a_write_headroom = a_levels | (a_register & access_clear_headroom);
  assign a_write_iport = a_levels | (a_register & access_clear_iport);
  assign a_write_eport = a_levels | (a_register & access_clear_eport);

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_request <= 1'b0;
      r_admission <= 1'b0;
      r_release <= 1'b0;
      x_request <= 1'b0;
      x_admission <= 1'b0;
      x_release <= 1'b0;
    end
    else begin
      r_request <= request_valid;
      r_admission <= a_admission;
      r_release <= a_release;
      x_request <= r_request;
      x_admission <= r_admission;
      x_release <= r_release;
    end
  end

  always_ff @(posedge clk) begin
    r_tag <= request_tag;
    r_cells <= a_cells;
    r_color <= request_color;
    r_ingress_charge <= entry_data[26:25];
    r_egress_charge <= entry_data[27];
    x_tag <= r_tag;
    x_cells <= r_cells;
    x_ingress_charge <= r_ingress_charge;
    x_egress_charge <= r_egress_charge;
    w_cells <= x_cells;
  end

endmodule
