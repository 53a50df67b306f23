module bac_registers #(
  parameter int SERVICE_POOLS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ready,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_done,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_error,
  output logic                        access_request,
  output logic [8:0]                  access_queue,
  output logic [8:0]                  access_pg,
  output logic                        access_clear_queue,
  output logic                        access_clear_pg,
  output logic                        access_clear_headroom,
  output logic                        access_clear_iport,
  output logic                        access_clear_eport,
  input  logic                        a_register,
  output logic                        profile_pending,
  input  logic                        a_profile_write,
  output logic                        profile_write_pg,
  output logic [8:0]                  profile_write_index,
  output logic [31:0]                 profile_write_data,
  input  logic [5:0]                  a_source_port,
  input  logic [5:0]                  a_egress_port,
  output logic [19:0]                 r_iport_limit,
  output logic [19:0]                 r_eport_limit,
  input  logic [31:0]                 r_queue_profile,
  input  logic [31:0]                 r_pg_profile,
  input  logic                        x_queue_shared_zero,
  input  logic                        x_pg_shared_zero,
  output logic                        w_clear_queue,
  output logic                        w_clear_pg,
  output logic                        w_clear_headroom,
  output logic                        w_clear_iport,
  output logic                        w_clear_eport,
  input  logic [19:0]                 w_queue_shared,
  input  logic [19:0]                 w_queue_min,
  input  logic [19:0]                 w_queue_mark,
  input  logic [19:0]                 w_pg_shared,
  input  logic [19:0]                 w_pg_min,
  input  logic [19:0]                 w_pg_mark,
  input  logic [9:0]                  w_headroom_shared,
  input  logic [9:0]                  w_headroom_min,
  input  logic [10:0]                 w_headroom_mark,
  input  logic [19:0]                 w_iport_shared,
  input  logic [19:0]                 w_iport_min,
  input  logic [19:0]                 w_iport_mark,
  input  logic [19:0]                 w_eport_shared,
  input  logic [19:0]                 w_eport_min,
  input  logic [19:0]                 w_eport_mark,
  input  logic [SERVICE_POOLS*20-1:0] ingress_use,
  input  logic [SERVICE_POOLS*20-1:0] egress_use,
  input  logic [19:0]                 headroom_use,
  output logic [3:0]                  pfc_word,
  input  logic [31:0]                 pfc_data,
  output logic [SERVICE_POOLS*20-1:0] pool_size,
  output logic [19:0]                 headroom_size,
  input  logic                        release_overflow,
  input  logic                        count_saturated,
  input  logic                        pool_use_saturated,
  input  logic                        pool_size_below_use,
  input  logic                        slot_past_a
);

  logic        accept;
  logic        busy;
  logic        issued;
  logic        r_stage;
  logic        x_stage;
  logic        w_stage;
  logic        response_due;
  logic        refused;
  logic        write;
  logic        error;
  logic [8:0]  index;
  logic [1:0]  field;
  logic [31:0] captured;

  logic  queue_profile;
  logic  pg_profile;
  logic  iport_limit;
  logic  eport_limit;
  logic  pool_size_target;
  logic  headroom_size_target;
  logic  ingress_use_target;
  logic  egress_use_target;
  logic  headroom_use_target;
  logic  pfc_target;
  logic  status_target;
  logic  queue_counter;
  logic  pg_counter;
  logic  headroom_counter;
  logic  iport_counter;
  logic  eport_counter;

  logic       decode_queue_profile;
  logic       decode_pg_profile;
  logic       decode_iport_limit;
  logic       decode_eport_limit;
  logic       decode_pool_size;
  logic       decode_headroom_size;
  logic       decode_ingress_use;
  logic       decode_egress_use;
  logic       decode_headroom_use;
  logic       decode_pfc;
  logic       decode_status;
  logic       decode_queue_counter;
  logic       decode_pg_counter;
  logic       decode_headroom_counter;
  logic       decode_iport_counter;
  logic       decode_eport_counter;
  logic       decode_counter;
  logic       decode_pool_exists;
  logic       decode_mapped;
  logic       decode_writable;
  logic [8:0] decode_index;

  logic        profile_target;
  logic [2:0]  new_pool;
  logic [2:0]  old_pool;
  logic        shared_zero;
  logic        refuse;
  logic        mark_read;
  logic        register_write;
  logic [31:0] read_data;
  logic [2:0]  pool_index;
  logic [19:0] selected_size;
  logic [19:0] selected_ingress_use;
  logic [19:0] selected_egress_use;
  logic [19:0] queue_value;
  logic [19:0] pg_value;
  logic [10:0] headroom_value;
  logic [19:0] iport_value;
  logic [19:0] eport_value;
  logic [4:1]  status;
  logic [8:0]  reset_copy;
  logic        iport_forward;
  logic        eport_forward;
  logic [4:1]  status_clear;

  logic [19:0] iport_limits [64];
  logic [19:0] eport_limits [64];
  logic [19:0] pool_sizes [SERVICE_POOLS];

  // address decode
  assign decode_queue_profile = (reg_addr[15:11] == 5'b00000);
  assign decode_pg_profile = (reg_addr[15:11] == 5'b00001);
  assign decode_iport_limit = (reg_addr[15:8] == 8'h10);
  assign decode_eport_limit = (reg_addr[15:8] == 8'h11);
  assign decode_pool_exists = ({1'b0, reg_addr[4:2]} < 4'(SERVICE_POOLS));
  assign decode_pool_size = (reg_addr[15:5] == 11'h090) & decode_pool_exists;
  assign decode_headroom_size = (reg_addr[15:2] == 14'h0488);
  assign decode_ingress_use = (reg_addr[15:5] == 11'h092) & decode_pool_exists;
  assign decode_egress_use = (reg_addr[15:5] == 11'h093) & decode_pool_exists;
  assign decode_headroom_use = (reg_addr[15:2] == 14'h04a0);
  assign decode_pfc = (reg_addr[15:6] == 10'h04c);
  assign decode_status = (reg_addr[15:2] == 14'h0500);
  assign decode_counter = (reg_addr[3:2] != 2'd3);
  assign decode_queue_counter = (reg_addr[15:13] == 3'b001) & decode_counter;
  assign decode_pg_counter = (reg_addr[15:13] == 3'b010) & decode_counter;
  assign decode_headroom_counter = (reg_addr[15:13] == 3'b011) & decode_counter;
  assign decode_iport_counter = (reg_addr[15:10] == 6'b100000) & decode_counter;
  assign decode_eport_counter = (reg_addr[15:10] == 6'b100001) & decode_counter;

  assign decode_writable = decode_queue_profile | decode_pg_profile | decode_iport_limit | decode_eport_limit
                         | decode_pool_size | decode_headroom_size | decode_status;
  assign decode_mapped = decode_writable | decode_ingress_use | decode_egress_use | decode_headroom_use | decode_pfc
                       | decode_queue_counter | decode_pg_counter | decode_headroom_counter | decode_iport_counter
                       | decode_eport_counter;

  assign decode_index = (decode_queue_profile | decode_pg_profile) ? reg_addr[10:2]
                      : (reg_addr[15] ? {3'd0, reg_addr[9:4]}
                      : ((reg_addr[15:13] != 3'b000) ? reg_addr[12:4] : {3'd0, reg_addr[7:2]}));


  // access held until its response
  assign accept = reg_valid & ~busy & ~reg_done;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_profile <= decode_queue_profile;
      pg_profile <= decode_pg_profile;
      iport_limit <= decode_iport_limit;
      eport_limit <= decode_eport_limit;
      pool_size_target <= decode_pool_size;
      headroom_size_target <= decode_headroom_size;
      ingress_use_target <= decode_ingress_use;
      egress_use_target <= decode_egress_use;
      headroom_use_target <= decode_headroom_use;
      pfc_target <= decode_pfc;
      status_target <= decode_status;
      queue_counter <= decode_queue_counter;
      pg_counter <= decode_pg_counter;
      headroom_counter <= decode_headroom_counter;
      iport_counter <= decode_iport_counter;
      eport_counter <= decode_eport_counter;
      error <= ~decode_mapped | (reg_write & ~decode_writable);
      write <= reg_write;
      index <= decode_index;
      field <= reg_addr[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issued <= 1'b0;
      r_stage <= 1'b0;
      x_stage <= 1'b0;
      w_stage <= 1'b0;
      profile_pending <= 1'b0;
      response_due <= 1'b0;
      reg_done <= 1'b0;
    end
    else begin
      busy <= (busy & ~reg_done) | accept;
      issued <= (issued & ~reg_done) | a_register;
      r_stage <= a_register;
      x_stage <= r_stage;
      w_stage <= x_stage;
      profile_pending <= (profile_pending & ~a_profile_write) | (x_stage & write & profile_target & ~refuse);
      response_due <= (w_stage | response_due) & profile_pending & ~a_profile_write;
      reg_done <= (w_stage | response_due) & ~(profile_pending & ~a_profile_write);
    end
  end

  // slot view of the access
  assign access_request = busy & ~issued & ~reg_done;
  assign access_queue = (queue_profile | queue_counter) ? index : ((eport_limit | eport_counter) ? {index[5:0], 3'd0} : 9'd0);
  assign access_pg = (pg_profile | pg_counter | headroom_counter) ? index : ((iport_limit | iport_counter) ? {index[5:0], 3'd0} : 9'd0);

  assign mark_read = (field == 2'd2) & ~error;
  assign access_clear_queue = queue_counter & mark_read;
  assign access_clear_pg = pg_counter & mark_read;
  assign access_clear_headroom = headroom_counter & mark_read;
  assign access_clear_iport = iport_counter & mark_read;
  assign access_clear_eport = eport_counter & mark_read;

  assign w_clear_queue = w_stage & access_clear_queue;
  assign w_clear_pg = w_stage & access_clear_pg;
  assign w_clear_headroom = w_stage & access_clear_headroom;
  assign w_clear_iport = w_stage & access_clear_iport;
  assign w_clear_eport = w_stage & access_clear_eport;

  // stage A: port limits, with the write that lands at the same edge
  assign iport_forward = register_write & iport_limit & (index[5:0] == a_source_port);
  assign eport_forward = register_write & eport_limit & (index[5:0] == a_egress_port);

  always_ff @(posedge clk) begin
    r_iport_limit <= iport_forward ? reg_wdata[19:0] : iport_limits[a_source_port];
    r_eport_limit <= eport_forward ? reg_wdata[19:0] : eport_limits[a_egress_port];
  end

  // stage R: profile word or port limit

  always_ff @(posedge clk) begin
    if (r_stage) begin
      if (queue_profile) begin
        captured <= r_queue_profile;
      end
      else if (pg_profile) begin
        captured <= r_pg_profile;
      end
      else if (iport_limit) begin
        captured <= {12'd0, r_iport_limit};
      end
      else begin
        captured <= {12'd0, r_eport_limit};
      end
    end
  end

  // stage X: profile write check
  assign profile_target = queue_profile | pg_profile;
  assign new_pool = queue_profile ? reg_wdata[27:25] : reg_wdata[31:29];
  assign old_pool = queue_profile ? captured[27:25] : captured[31:29];
  assign shared_zero = queue_profile ? x_queue_shared_zero : x_pg_shared_zero;
  assign refuse = ({1'b0, new_pool} >= 4'(SERVICE_POOLS)) | ((new_pool != old_pool) & ~shared_zero);

  always_ff @(posedge clk) begin
    if (x_stage) begin
      refused <= write & profile_target & refuse;
    end
  end

  assign profile_write_pg = pg_profile;
  assign profile_write_index = index;
  assign profile_write_data = reg_wdata;

  // stage W: read data and response
  assign pfc_word = index[3:0];

  assign pool_index = index[2:0];
  assign selected_size = pool_size[pool_index*20 +: 20];
  assign selected_ingress_use = ingress_use[pool_index*20 +: 20];
  assign selected_egress_use = egress_use[pool_index*20 +: 20];
  assign queue_value = (field == 2'd0) ? w_queue_shared : ((field == 2'd1) ? w_queue_min : w_queue_mark);
  assign pg_value = (field == 2'd0) ? w_pg_shared : ((field == 2'd1) ? w_pg_min : w_pg_mark);
  assign headroom_value = (field == 2'd0) ? {1'b0, w_headroom_shared} : ((field == 2'd1) ? {1'b0, w_headroom_min} : w_headroom_mark);
  assign iport_value = (field == 2'd0) ? w_iport_shared : ((field == 2'd1) ? w_iport_min : w_iport_mark);
  assign eport_value = (field == 2'd0) ? w_eport_shared : ((field == 2'd1) ? w_eport_min : w_eport_mark);

  assign read_data = ({32{queue_profile | pg_profile | iport_limit | eport_limit}} & captured)
                   | ({32{pool_size_target}} & {12'd0, selected_size})
                   | ({32{headroom_size_target}} & {12'd0, headroom_size})
                   | ({32{ingress_use_target}} & {12'd0, selected_ingress_use})
                   | ({32{egress_use_target}} & {12'd0, selected_egress_use})
                   | ({32{headroom_use_target}} & {12'd0, headroom_use})
                   | ({32{pfc_target}} & pfc_data)
                   | ({32{status_target}} & {27'd0, status, ready})
                   | ({32{queue_counter}} & {12'd0, queue_value})
                   | ({32{pg_counter}} & {12'd0, pg_value})
                   | ({32{headroom_counter}} & {21'd0, headroom_value})
                   | ({32{iport_counter}} & {12'd0, iport_value})
                   | ({32{eport_counter}} & {12'd0, eport_value});

  always_ff @(posedge clk) begin
    if (w_stage) begin
      reg_rdata <= read_data;
      reg_error <= error | refused;
    end
  end

  // register writes at the end of stage W
  assign register_write = w_stage & write & ~error;

  // configuration reset
  // Pool sizes, the headroom pool size and the port limits are reset from
  // registered copies of rst_n, one edge after the rest of the core, so that
  // rst_n need not reach their mask gates and clock-gate enables in the half
  // cycle left after its input delay. No slot or register write touches them
  // in that edge (specification, section Resets). Copies 0 to 7 serve 16 port
  // limits each and copy 8 the pool sizes. Synthesis keeps the copies apart.
  for (genvar i = 0; i < 9; i++) begin : g_reset_copy
    always_ff @(posedge clk) begin
      reset_copy[i] <= rst_n;
    end
  end

  for (genvar p = 0; p < 64; p++) begin : g_port_limit
    always_ff @(posedge clk) begin
      if (!reset_copy[p / 16]) begin
        iport_limits[p] <= 20'd0;
      end
      else if (register_write & iport_limit & (index[5:0] == 6'(p))) begin
        iport_limits[p] <= reg_wdata[19:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_copy[4 + p / 16]) begin
        eport_limits[p] <= 20'd0;
      end
      else if (register_write & eport_limit & (index[5:0] == 6'(p))) begin
        eport_limits[p] <= reg_wdata[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_copy[8]) begin
      for (int p = 0; p < SERVICE_POOLS; p++) begin
        pool_sizes[p] <= 20'd0;
      end
      headroom_size <= 20'd0;
    end
    else begin
      for (int p = 0; p < SERVICE_POOLS; p++) begin
        if (register_write & pool_size_target & (index[2:0] == 3'(p))) begin
          pool_sizes[p] <= reg_wdata[19:0];
        end
      end
      if (register_write & headroom_size_target) begin
        headroom_size <= reg_wdata[19:0];
      end
    end
  end

  // While a copy is low, and until the initialiser hands the slots over 256
  // edges after the copies rise, no register write is in stage W and no
  // admission or release slot is in stage R or X.
  logic [8:0] reset_age;

  always @(posedge clk) begin
    reset_age <= (&reset_copy) ? reset_age + 9'(reset_age != 9'd511) : 9'd0;
    if (!(&reset_copy) | (reset_age <= 9'd256)) begin
      assert (!register_write & !slot_past_a);
    end
  end

  for (genvar p = 0; p < SERVICE_POOLS; p++) begin : g_pool_size
    assign pool_size[p*20 +: 20] = pool_sizes[p];
  end

  // status, an event wins over a clear in the same cycle
  assign status_clear = (register_write & status_target) ? reg_wdata[4:1] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end
    else begin
      status[1] <= (status[1] & ~status_clear[1]) | release_overflow;
      status[2] <= (status[2] & ~status_clear[2]) | count_saturated;
      status[3] <= (status[3] & ~status_clear[3]) | pool_use_saturated;
      status[4] <= (status[4] & ~status_clear[4]) | pool_size_below_use;
    end
  end

endmodule
