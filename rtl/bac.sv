module bac #(
  parameter int SERVICE_POOLS = 4
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic         adm_req_valid,
  input  logic [39:0]  adm_req_data,
  output logic         adm_dec_valid,
  output logic [15:0]  adm_dec_data,
  input  logic         rel_valid,
  input  logic [29:0]  rel_data,
  output logic         rel_credit,
  output logic [511:0] pfc_xoff,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // initialisation
  // one copy of the initialiser's ready flop for each memory engine (bac_init)
  localparam int INIT_PROFILES = 0;
  localparam int INIT_QUEUE    = 1;
  localparam int INIT_PG       = 2;
  localparam int INIT_HEADROOM = 3;
  localparam int INIT_IPORT    = 4;
  localparam int INIT_EPORT    = 5;
  logic [5:0] init_active;
  logic [7:0] init_address;
  logic       release_ready;
  logic       ready;

  // register interface
  logic                        reg_valid;
  logic                        reg_write;
  logic [15:0]                 reg_addr;
  logic [31:0]                 reg_wdata;
  logic                        reg_done;
  logic [31:0]                 reg_rdata;
  logic                        reg_error;
  logic                        access_request;
  logic [8:0]                  access_queue;
  logic [8:0]                  access_pg;
  logic                        access_clear_queue;
  logic                        access_clear_pg;
  logic                        access_clear_headroom;
  logic                        access_clear_iport;
  logic                        access_clear_eport;
  logic                        profile_pending;
  logic                        profile_write_pg;
  logic [8:0]                  profile_write_index;
  logic [31:0]                 profile_write_data;
  logic                        w_clear_queue;
  logic                        w_clear_pg;
  logic                        w_clear_headroom;
  logic                        w_clear_iport;
  logic                        w_clear_eport;
  logic [3:0]                  pfc_word;
  logic [31:0]                 pfc_data;
  logic [SERVICE_POOLS*20-1:0] pool_size;
  logic [19:0]                 headroom_size;

  // release FIFO
  logic        release_pop;
  logic        entry_valid;
  logic [29:0] entry_data;
  logic        release_overflow;

  // stage A
  logic       a_read;
  logic       a_register;
  logic       a_profile_write;
  logic [8:0] a_queue;
  logic [8:0] a_pg;
  logic       a_write_queue;
  logic       a_write_pg;
  logic       a_write_headroom;
  logic       a_write_iport;
  logic       a_write_eport;

  // stage R
  logic        r_admission;
  logic        r_release;
  logic [6:0]  r_cells;
  logic [1:0]  r_color;
  logic [1:0]  r_ingress_charge;
  logic [31:0] r_queue_profile;
  logic [31:0] r_pg_profile;
  logic [2:0]  r_pg_pool;
  logic [2:0]  r_pg_alpha;
  logic [2:0]  r_queue_pool;
  logic [2:0]  r_queue_alpha;
  logic [19:0] r_pg_threshold;
  logic [19:0] r_queue_threshold;
  logic [10:0] r_pg_min_limit;
  logic [4:0]  r_pg_xon_offset;
  logic        r_pg_shared_credited;
  logic [9:0]  r_headroom_min_limit;
  logic        r_headroom_min_credited;
  logic        r_headroom_shared_credited;
  logic [15:0] r_queue_min_limit;
  logic [19:0] r_iport_limit;
  logic [19:0] r_eport_limit;
  logic        r_pg_match_2;
  logic        r_pg_match_3;
  logic        r_pg_match_1;
  logic        r_pg_write;
  logic        r_xoff;

  // stage X
  logic       x_request;
  logic       x_admission;
  logic       x_release;
  logic [7:0] x_tag;
  logic [6:0] x_cells;
  logic [1:0] x_ingress_charge;
  logic       x_egress_charge;
  logic       x_pg_min_fit;
  logic       x_pg_shared_fit;
  logic       x_pg_min_zero;
  logic       x_pg_shared_zero;
  logic       x_headroom_min_fit;
  logic       x_headroom_shared_fit;
  logic       x_headroom_min_zero;
  logic       x_headroom_shared_zero;
  logic       x_queue_min_fit;
  logic       x_queue_shared_fit;
  logic       x_queue_shared_zero;
  logic       x_iport_fit;
  logic       x_eport_fit;
  logic       x_ingress_pool_fit;
  logic       x_egress_pool_fit;
  logic       x_headroom_pool_fit;
  logic       x_pg_min_charge;
  logic       x_pg_shared_charge;
  logic       x_headroom_min_charge;
  logic       x_headroom_shared_charge;
  logic       x_queue_min_charge;
  logic       x_queue_shared_charge;
  logic       x_queue_saturated;
  logic       x_pg_saturated;
  logic       x_headroom_saturated;
  logic       x_iport_saturated;
  logic       x_eport_saturated;

  // stage W
  logic [6:0]  w_cells;
  logic        w_ingress_add;
  logic        w_ingress_remove;
  logic        w_egress_add;
  logic        w_egress_remove;
  logic        w_headroom_add;
  logic        w_headroom_remove;
  logic        w_xoff;
  logic        w_xoff_write;
  logic [8:0]  w_pg;
  logic [19:0] w_queue_shared;
  logic [19:0] w_queue_min;
  logic [19:0] w_queue_mark;
  logic [19:0] w_pg_shared;
  logic [19:0] w_pg_min;
  logic [19:0] w_pg_mark;
  logic [9:0]  w_headroom_shared;
  logic [9:0]  w_headroom_min;
  logic [10:0] w_headroom_mark;
  logic [19:0] w_iport_shared;
  logic [19:0] w_iport_min;
  logic [19:0] w_iport_mark;
  logic [19:0] w_eport_shared;
  logic [19:0] w_eport_min;
  logic [19:0] w_eport_mark;

  // pools and status
  logic [SERVICE_POOLS*20-1:0] ingress_use;
  logic [SERVICE_POOLS*20-1:0] egress_use;
  logic [19:0]                 headroom_use;
  logic                        pool_use_saturated;
  logic                        pool_size_below_use;
  logic                        count_saturated;

  // scan chains are stitched by the flow
  assign scan_out = 9'd0;

  bac_init u_init (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_active   (init_active),
    .init_address  (init_address),
    .release_ready (release_ready),
    .ready         (ready)
  );

  bac_bridge u_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .core_ready    (ready),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  // The FIFO sees readiness one cycle early, so that its first credit
  // leaves in the first ready cycle.
  bac_release_fifo u_release_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready       (release_ready),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_credit  (rel_credit),
    .pop         (release_pop),
    .entry_valid (entry_valid),
    .entry_data  (entry_data),
    .overflow    (release_overflow)
  );

  bac_slot u_slot (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ready                 (ready),
    .adm_req_valid         (adm_req_valid),
    .adm_req_data          (adm_req_data),
    .access_request        (access_request),
    .access_queue          (access_queue),
    .access_pg             (access_pg),
    .access_clear_queue    (access_clear_queue),
    .access_clear_pg       (access_clear_pg),
    .access_clear_headroom (access_clear_headroom),
    .access_clear_iport    (access_clear_iport),
    .access_clear_eport    (access_clear_eport),
    .profile_pending       (profile_pending),
    .entry_valid           (entry_valid),
    .entry_data            (entry_data),
    .release_pop           (release_pop),
    .a_read                (a_read),
    .a_register            (a_register),
    .a_profile_write       (a_profile_write),
    .a_queue               (a_queue),
    .a_pg                  (a_pg),
    .a_write_queue         (a_write_queue),
    .a_write_pg            (a_write_pg),
    .a_write_headroom      (a_write_headroom),
    .a_write_iport         (a_write_iport),
    .a_write_eport         (a_write_eport),
    .r_admission           (r_admission),
    .r_release             (r_release),
    .r_cells               (r_cells),
    .r_color               (r_color),
    .r_ingress_charge      (r_ingress_charge),
    .x_request             (x_request),
    .x_admission           (x_admission),
    .x_release             (x_release),
    .x_tag                 (x_tag),
    .x_cells               (x_cells),
    .x_ingress_charge      (x_ingress_charge),
    .x_egress_charge       (x_egress_charge),
    .w_cells               (w_cells)
  );

  bac_profiles u_profiles (
    .clk             (clk),
    .init_active     (init_active[INIT_PROFILES]),
    .init_address    (init_address),
    .a_read          (a_read),
    .a_queue         (a_queue),
    .a_pg            (a_pg),
    .a_write         (a_profile_write),
    .a_write_pg      (profile_write_pg),
    .a_write_index   (profile_write_index),
    .a_write_data    (profile_write_data),
    .r_queue_profile (r_queue_profile),
    .r_pg_profile    (r_pg_profile)
  );

  bac_limits u_limits (
    .r_release                  (r_release),
    .r_ingress_charge           (r_ingress_charge),
    .r_color                    (r_color),
    .r_queue_profile            (r_queue_profile),
    .r_pg_profile               (r_pg_profile),
    .r_pg_pool                  (r_pg_pool),
    .r_pg_alpha                 (r_pg_alpha),
    .r_queue_pool               (r_queue_pool),
    .r_queue_alpha              (r_queue_alpha),
    .r_pg_min_limit             (r_pg_min_limit),
    .r_pg_xon_offset            (r_pg_xon_offset),
    .r_pg_shared_credited       (r_pg_shared_credited),
    .r_headroom_min_limit       (r_headroom_min_limit),
    .r_headroom_min_credited    (r_headroom_min_credited),
    .r_headroom_shared_credited (r_headroom_shared_credited),
    .r_queue_min_limit          (r_queue_min_limit)
  );

  bac_pool #(
    .SERVICE_POOLS (SERVICE_POOLS)
  ) u_pool (
    .clk               (clk),
    .rst_n             (rst_n),
    .pool_size         (pool_size),
    .headroom_size     (headroom_size),
    .r_pg_pool         (r_pg_pool),
    .r_pg_alpha        (r_pg_alpha),
    .r_queue_pool      (r_queue_pool),
    .r_queue_alpha     (r_queue_alpha),
    .r_cells           (r_cells),
    .r_pg_threshold    (r_pg_threshold),
    .r_queue_threshold (r_queue_threshold),
    .x_cells           (x_cells),
    .x_ingress_fit     (x_ingress_pool_fit),
    .x_egress_fit      (x_egress_pool_fit),
    .x_headroom_fit    (x_headroom_pool_fit),
    .w_cells           (w_cells),
    .w_ingress_add     (w_ingress_add),
    .w_ingress_remove  (w_ingress_remove),
    .w_egress_add      (w_egress_add),
    .w_egress_remove   (w_egress_remove),
    .w_headroom_add    (w_headroom_add),
    .w_headroom_remove (w_headroom_remove),
    .ingress_use       (ingress_use),
    .egress_use        (egress_use),
    .headroom_use      (headroom_use),
    .use_saturated     (pool_use_saturated),
    .size_below_use    (pool_size_below_use)
  );

  bac_counter_engine #(
    .MIN_LIMIT_WIDTH (16),
    .MIN_CHECK       (1),
    .SHARED_CHECK    (1)
  ) u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_active       (init_active[INIT_QUEUE]),
    .init_address      (init_address[6:0]),
    .a_read            (a_read),
    .a_write           (a_write_queue),
    .a_index           (a_queue),
    .r_match_2         (),
    .r_match_3         (),
    .r_match_1         (),
    .r_write           (),
    .r_cells           (r_cells),
    .r_admission       (r_admission),
    .r_min_credited    (1'b0),
    .r_shared_credited (1'b0),
    .r_min_limit       (r_queue_min_limit),
    .r_shared_limit    (r_queue_threshold),
    .r_release_limit   (20'd0),
    .r_release_offset  (5'd0),
    .x_cells           (x_cells),
    .x_release         (x_release),
    .x_min_charge      (x_queue_min_charge),
    .x_shared_charge   (x_queue_shared_charge),
    .x_min_fit         (x_queue_min_fit),
    .x_shared_fit      (x_queue_shared_fit),
    .x_min_zero        (),
    .x_shared_zero     (x_queue_shared_zero),
    .x_saturated       (x_queue_saturated),
    .w_clear           (w_clear_queue),
    .w_index           (),
    .w_shared          (w_queue_shared),
    .w_min             (w_queue_min),
    .w_mark_old        (w_queue_mark)
  );

  bac_counter_engine #(
    .MIN_LIMIT_WIDTH (11),
    .MIN_CHECK       (1),
    .SHARED_CHECK    (2)
  ) u_pg (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_active       (init_active[INIT_PG]),
    .init_address      (init_address[6:0]),
    .a_read            (a_read),
    .a_write           (a_write_pg),
    .a_index           (a_pg),
    .r_match_2         (r_pg_match_2),
    .r_match_3         (r_pg_match_3),
    .r_match_1         (r_pg_match_1),
    .r_write           (r_pg_write),
    .r_cells           (r_cells),
    .r_admission       (r_admission),
    .r_min_credited    (1'b0),
    .r_shared_credited (r_pg_shared_credited),
    .r_min_limit       (r_pg_min_limit),
    .r_shared_limit    (r_pg_threshold),
    .r_release_limit   (r_pg_threshold),
    .r_release_offset  (r_pg_xon_offset),
    .x_cells           (x_cells),
    .x_release         (x_release),
    .x_min_charge      (x_pg_min_charge),
    .x_shared_charge   (x_pg_shared_charge),
    .x_min_fit         (x_pg_min_fit),
    .x_shared_fit      (x_pg_shared_fit),
    .x_min_zero        (x_pg_min_zero),
    .x_shared_zero     (x_pg_shared_zero),
    .x_saturated       (x_pg_saturated),
    .w_clear           (w_clear_pg),
    .w_index           (w_pg),
    .w_shared          (w_pg_shared),
    .w_min             (w_pg_min),
    .w_mark_old        (w_pg_mark)
  );

  bac_headroom_engine u_headroom (
    .clk               (clk),
    .rst_n             (rst_n),
    .init_active       (init_active[INIT_HEADROOM]),
    .init_address      (init_address[5:0]),
    .a_read            (a_read),
    .a_write           (a_write_headroom),
    .a_index           (a_pg),
    .r_cells           (r_cells),
    .r_admission       (r_admission),
    .r_min_credited    (r_headroom_min_credited),
    .r_shared_credited (r_headroom_shared_credited),
    .r_min_limit       (r_headroom_min_limit),
    .x_cells           (x_cells),
    .x_release         (x_release),
    .x_min_charge      (x_headroom_min_charge),
    .x_shared_charge   (x_headroom_shared_charge),
    .x_min_fit         (x_headroom_min_fit),
    .x_shared_fit      (x_headroom_shared_fit),
    .x_min_zero        (x_headroom_min_zero),
    .x_shared_zero     (x_headroom_shared_zero),
    .x_saturated       (x_headroom_saturated),
    .w_clear           (w_clear_headroom),
    .w_shared          (w_headroom_shared),
    .w_min             (w_headroom_min),
    .w_mark_old        (w_headroom_mark)
  );

  bac_port_engine u_iport (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_active     (init_active[INIT_IPORT]),
    .init_address    (init_address[5:0]),
    .a_read          (a_read),
    .a_write         (a_write_iport),
    .a_index         (a_pg[8:3]),
    .r_cells         (r_cells),
    .r_shared_limit  (r_iport_limit),
    .x_cells         (x_cells),
    .x_release       (x_release),
    .x_min_charge    (x_pg_min_charge),
    .x_shared_charge (x_pg_shared_charge),
    .x_shared_fit    (x_iport_fit),
    .x_saturated     (x_iport_saturated),
    .w_clear         (w_clear_iport),
    .w_shared        (w_iport_shared),
    .w_min           (w_iport_min),
    .w_mark_old      (w_iport_mark)
  );

  bac_port_engine u_eport (
    .clk             (clk),
    .rst_n           (rst_n),
    .init_active     (init_active[INIT_EPORT]),
    .init_address    (init_address[5:0]),
    .a_read          (a_read),
    .a_write         (a_write_eport),
    .a_index         (a_queue[8:3]),
    .r_cells         (r_cells),
    .r_shared_limit  (r_eport_limit),
    .x_cells         (x_cells),
    .x_release       (x_release),
    .x_min_charge    (x_queue_min_charge),
    .x_shared_charge (x_queue_shared_charge),
    .x_shared_fit    (x_eport_fit),
    .x_saturated     (x_eport_saturated),
    .w_clear         (w_clear_eport),
    .w_shared        (w_eport_shared),
    .w_min           (w_eport_min),
    .w_mark_old      (w_eport_mark)
  );

  assign count_saturated = x_queue_saturated | x_pg_saturated | x_headroom_saturated | x_iport_saturated | x_eport_saturated;

  bac_decision u_decision (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .r_xoff                   (r_xoff),
    .r_pg_match_2             (r_pg_match_2),
    .r_pg_match_3             (r_pg_match_3),
    .r_pg_match_1             (r_pg_match_1),
    .r_pg_write               (r_pg_write),
    .x_request                (x_request),
    .x_admission              (x_admission),
    .x_release                (x_release),
    .x_tag                    (x_tag),
    .x_cells                  (x_cells),
    .x_ingress_charge         (x_ingress_charge),
    .x_egress_charge          (x_egress_charge),
    .x_pg_min_fit             (x_pg_min_fit),
    .x_pg_shared_fit          (x_pg_shared_fit),
    .x_pg_min_zero            (x_pg_min_zero),
    .x_pg_shared_zero         (x_pg_shared_zero),
    .x_iport_fit              (x_iport_fit),
    .x_ingress_pool_fit       (x_ingress_pool_fit),
    .x_headroom_min_fit       (x_headroom_min_fit),
    .x_headroom_shared_fit    (x_headroom_shared_fit),
    .x_headroom_min_zero      (x_headroom_min_zero),
    .x_headroom_shared_zero   (x_headroom_shared_zero),
    .x_headroom_pool_fit      (x_headroom_pool_fit),
    .x_queue_min_fit          (x_queue_min_fit),
    .x_queue_shared_fit       (x_queue_shared_fit),
    .x_eport_fit              (x_eport_fit),
    .x_egress_pool_fit        (x_egress_pool_fit),
    .x_pg_min_charge          (x_pg_min_charge),
    .x_pg_shared_charge       (x_pg_shared_charge),
    .x_headroom_min_charge    (x_headroom_min_charge),
    .x_headroom_shared_charge (x_headroom_shared_charge),
    .x_queue_min_charge       (x_queue_min_charge),
    .x_queue_shared_charge    (x_queue_shared_charge),
    .w_ingress_add            (w_ingress_add),
    .w_ingress_remove         (w_ingress_remove),
    .w_egress_add             (w_egress_add),
    .w_egress_remove          (w_egress_remove),
    .w_headroom_add           (w_headroom_add),
    .w_headroom_remove        (w_headroom_remove),
    .w_xoff                   (w_xoff),
    .w_xoff_write             (w_xoff_write),
    .adm_dec_valid            (adm_dec_valid),
    .adm_dec_data             (adm_dec_data)
  );

  bac_pfc u_pfc (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_pg      (a_pg),
    .r_xoff    (r_xoff),
    .w_write   (w_xoff_write),
    .w_pg      (w_pg),
    .w_xoff    (w_xoff),
    .read_word (pfc_word),
    .read_data (pfc_data),
    .pfc_xoff  (pfc_xoff)
  );

  bac_registers #(
    .SERVICE_POOLS (SERVICE_POOLS)
  ) u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .ready                 (ready),
    .reg_valid             (reg_valid),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_done              (reg_done),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error),
    .access_request        (access_request),
    .access_queue          (access_queue),
    .access_pg             (access_pg),
    .access_clear_queue    (access_clear_queue),
    .access_clear_pg       (access_clear_pg),
    .access_clear_headroom (access_clear_headroom),
    .access_clear_iport    (access_clear_iport),
    .access_clear_eport    (access_clear_eport),
    .a_register            (a_register),
    .profile_pending       (profile_pending),
    .a_profile_write       (a_profile_write),
    .profile_write_pg      (profile_write_pg),
    .profile_write_index   (profile_write_index),
    .profile_write_data    (profile_write_data),
    .a_source_port         (a_pg[8:3]),
    .a_egress_port         (a_queue[8:3]),
    .r_iport_limit         (r_iport_limit),
    .r_eport_limit         (r_eport_limit),
    .r_queue_profile       (r_queue_profile),
    .r_pg_profile          (r_pg_profile),
    .x_queue_shared_zero   (x_queue_shared_zero),
    .x_pg_shared_zero      (x_pg_shared_zero),
    .w_clear_queue         (w_clear_queue),
    .w_clear_pg            (w_clear_pg),
    .w_clear_headroom      (w_clear_headroom),
    .w_clear_iport         (w_clear_iport),
    .w_clear_eport         (w_clear_eport),
    .w_queue_shared        (w_queue_shared),
    .w_queue_min           (w_queue_min),
    .w_queue_mark          (w_queue_mark),
    .w_pg_shared           (w_pg_shared),
    .w_pg_min              (w_pg_min),
    .w_pg_mark             (w_pg_mark),
    .w_headroom_shared     (w_headroom_shared),
    .w_headroom_min        (w_headroom_min),
    .w_headroom_mark       (w_headroom_mark),
    .w_iport_shared        (w_iport_shared),
    .w_iport_min           (w_iport_min),
    .w_iport_mark          (w_iport_mark),
    .w_eport_shared        (w_eport_shared),
    .w_eport_min           (w_eport_min),
    .w_eport_mark          (w_eport_mark),
    .ingress_use           (ingress_use),
    .egress_use            (egress_use),
    .headroom_use          (headroom_use),
    .pfc_word              (pfc_word),
    .pfc_data              (pfc_data),
    .pool_size             (pool_size),
    .headroom_size         (headroom_size),
    .release_overflow      (release_overflow),
    .count_saturated       (count_saturated),
    .pool_use_saturated    (pool_use_saturated),
    .pool_size_below_use   (pool_size_below_use),
    .slot_past_a           (r_admission | r_release | x_admission | x_release)
  );

endmodule
