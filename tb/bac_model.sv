`timescale 1ns/1ps

package bac_model_pkg;

  localparam int POOLS = 4;
  localparam int INIT_SLOTS = 256;
  localparam int INIT_CREDITS = 16;
  localparam int FIFO_DEPTH = 16;
  localparam int unsigned MAX20 = 32'h000f_ffff;
  localparam int unsigned HEADROOM_SHARED_MAX = 1023;

  // the order of a register slot against traffic is free, so the testbench tries every slot in this
  // window of clk edges after the hclk edge that ends the first data-phase cycle, and keeps the
  // placements whose outputs match the block
  localparam int REGISTER_SLOT_FIRST = 2;
  localparam int REGISTER_SLOT_LAST = 6;

  // edges from a register slot's edge 0 to its acknowledge toggle, for rst_n during a transfer
  localparam int ACK_EDGE_FIRST = 3;
  localparam int ACK_EDGE_LAST = 5;

  typedef enum int {
    SLOT_IDLE,
    SLOT_INIT,
    SLOT_ADMISSION,
    SLOT_RELEASE,
    SLOT_REGISTER,
    SLOT_PROFILE
  } slot_kind_t;

  typedef enum int {
    REG_QUEUE_PROFILE,
    REG_PG_PROFILE,
    REG_IPORT_LIMIT,
    REG_EPORT_LIMIT,
    REG_POOL_SIZE,
    REG_HEADROOM_SIZE,
    REG_INGRESS_USE,
    REG_EGRESS_USE,
    REG_HEADROOM_USE,
    REG_PFC,
    REG_STATUS,
    REG_QUEUE_COUNTER,
    REG_PG_COUNTER,
    REG_HEADROOM_COUNTER,
    REG_IPORT_COUNTER,
    REG_EPORT_COUNTER,
    REG_UNMAPPED
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    int index;
    int field;
    bit read_only;
  } reg_decode_t;

  typedef struct {
    int id;
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    longint eligible;
  } access_t;

  typedef struct {
    bit done;
    bit error;
    bit either;
    bit [31:0] rdata;
    longint slot;
  } result_t;

  typedef struct {
    bit ok;
    int charge;
    bit headroom_step;
  } ingress_t;

  typedef struct {
    bit ok;
    int charge;
    int reason;
  } egress_t;

  function automatic reg_decode_t decode(bit [15:0] addr);
    reg_decode_t d;
    int word;
    d.kind = REG_UNMAPPED;
    d.index = 0;
    d.field = 0;
    d.read_only = 0;
    word = int'(addr[15:2]);

    if (addr < 16'h0800) begin
      d.kind = REG_QUEUE_PROFILE;
      d.index = word;
    end else if (addr < 16'h1000) begin
      d.kind = REG_PG_PROFILE;
      d.index = word - 16'h0200;
    end else if (addr < 16'h1100) begin
      d.kind = REG_IPORT_LIMIT;
      d.index = word - 16'h0400;
    end else if (addr < 16'h1200) begin
      d.kind = REG_EPORT_LIMIT;
      d.index = word - 16'h0440;
    end else if (addr < 16'h1200 + 4 * POOLS) begin
      d.kind = REG_POOL_SIZE;
      d.index = word - 16'h0480;
    end else if (addr[15:2] == 14'h0488) begin
      d.kind = REG_HEADROOM_SIZE;
    end else if (addr >= 16'h1240 && addr < 16'h1240 + 4 * POOLS) begin
      d.kind = REG_INGRESS_USE;
      d.index = word - 16'h0490;
      d.read_only = 1;
    end else if (addr >= 16'h1260 && addr < 16'h1260 + 4 * POOLS) begin
      d.kind = REG_EGRESS_USE;
      d.index = word - 16'h0498;
      d.read_only = 1;
    end else if (addr[15:2] == 14'h04a0) begin
      d.kind = REG_HEADROOM_USE;
      d.read_only = 1;
    end else if (addr >= 16'h1300 && addr < 16'h1340) begin
      d.kind = REG_PFC;
      d.index = word - 16'h04c0;
      d.read_only = 1;
    end else if (addr[15:2] == 14'h0500) begin
      d.kind = REG_STATUS;
    end else if (addr >= 16'h2000 && addr < 16'h8800) begin
      d.field = int'(addr[3:2]);
      d.read_only = 1;
      if (addr < 16'h4000) begin
        d.kind = REG_QUEUE_COUNTER;
        d.index = int'(addr - 16'h2000) >> 4;
      end else if (addr < 16'h6000) begin
        d.kind = REG_PG_COUNTER;
        d.index = int'(addr - 16'h4000) >> 4;
      end else if (addr < 16'h8000) begin
        d.kind = REG_HEADROOM_COUNTER;
        d.index = int'(addr - 16'h6000) >> 4;
      end else if (addr < 16'h8400) begin
        d.kind = REG_IPORT_COUNTER;
        d.index = int'(addr - 16'h8000) >> 4;
      end else begin
        d.kind = REG_EPORT_COUNTER;
        d.index = int'(addr - 16'h8400) >> 4;
      end
      if (d.field == 3) begin
        d.kind = REG_UNMAPPED;
      end
    end

    if (d.kind == REG_UNMAPPED) begin
      d.read_only = 0;
    end
    return d;
  endfunction

  function automatic int unsigned threshold(bit [2:0] alpha, int unsigned free);
    longint unsigned value;
    case (alpha)
      3'd0: value = free >> 4;
      3'd1: value = free >> 3;
      3'd2: value = free >> 2;
      3'd3: value = free >> 1;
      3'd4: value = free;
      3'd5: value = longint'(free) << 1;
      3'd6: value = longint'(free) << 2;
      default: value = longint'(free) << 3;
    endcase
    if (value > MAX20) begin
      value = MAX20;
    end
    return int'(value);
  endfunction

  function automatic int unsigned free_space(int unsigned size, int unsigned used);
    return (used > size) ? 0 : size - used;
  endfunction

  function automatic int unsigned saturate20(longint unsigned value);
    return (value > MAX20) ? MAX20 : int'(value);
  endfunction

  class bac_model;

    // timeline
    longint edge_count;
    bit started;
    bit in_reset;
    longint first_edge;
    string name;

    // counters
    int unsigned queue_shared[512];
    int unsigned queue_min[512];
    int unsigned queue_mark[512];
    int unsigned pg_shared[512];
    int unsigned pg_min[512];
    int unsigned pg_mark[512];
    int unsigned headroom_min[512];
    int unsigned headroom_shared[512];
    int unsigned headroom_mark[512];
    int unsigned iport_shared[64];
    int unsigned iport_min[64];
    int unsigned iport_mark[64];
    int unsigned eport_shared[64];
    int unsigned eport_min[64];
    int unsigned eport_mark[64];
    bit xoff[512];

    // profiles and the one profile write in flight
    bit [31:0] queue_profile[512];
    bit [31:0] pg_profile[512];
    bit profile_pending;
    bit profile_is_pg;
    int profile_index;
    bit [31:0] profile_value;
    longint profile_slot;

    // limits, sizes and the last write to one of them
    int unsigned iport_limit[64];
    int unsigned eport_limit[64];
    int unsigned pool_size[POOLS];
    int unsigned headroom_size;
    bit limit_written;
    reg_kind_t limit_kind;
    int limit_index;
    int unsigned limit_old;
    longint limit_slot;

    // pool uses, their values after each of the last slots, and each slot's admitted charges
    int unsigned ingress_use[POOLS];
    int unsigned egress_use[POOLS];
    int unsigned headroom_use;
    int unsigned ingress_history[4][POOLS];
    int unsigned egress_history[4][POOLS];
    int unsigned headroom_history[4];
    int unsigned ingress_charged[4][POOLS];
    int unsigned egress_charged[4][POOLS];
    int unsigned headroom_charged[4];
    int unsigned slot_ingress_charge[POOLS];
    int unsigned slot_egress_charge[POOLS];
    int unsigned slot_headroom_charge;

    // status bits 4:1
    bit [4:1] sticky;

    // release fifo and credits
    bit [29:0] fifo[$];
    bit leaving;
    int owed;
    bit credit_out;

    // output pipelines by slot
    bit decision_valid[8];
    bit [15:0] decision_data[8];
    bit pfc_change[8];
    int pfc_pg[8];
    bit pfc_value[8];
    bit [511:0] pfc_out;

    // expected outputs after the last edge
    bit exp_dec_valid;
    bit [15:0] exp_dec_data;
    bit exp_credit;

    // register accesses
    access_t pending[$];
    result_t results[int];

    // what the last slot was, for the testbench
    slot_kind_t last_kind;
    int register_delay;

    // spacing coverage at the queue, pg, headroom, ingress port and egress port levels
    longint touched[5][512];
    int spacing[5][4];
    int clear_before[5][4];
    int clear_after[5][4];
    bit clear_open;
    int clear_level;
    int clear_index;
    longint clear_slot;
    int landing[8];
    int discarded_while_leaving;

    function new(string model_name = "model");
      name = model_name;
      edge_count = 0;
      started = 0;
      in_reset = 0;
      first_edge = 0;
      register_delay = -1;
      for (int level = 0; level < 5; level++) begin
        for (int k = 0; k < 512; k++) begin
          touched[level][k] = -100;
        end
        for (int d = 0; d < 4; d++) begin
          spacing[level][d] = 0;
          clear_before[level][d] = 0;
          clear_after[level][d] = 0;
        end
      end
      for (int d = 0; d < 8; d++) begin
        landing[d] = 0;
      end
      discarded_while_leaving = 0;
      clear_open = 0;
      clear_level = 0;
      clear_index = 0;
      clear_slot = 0;
      clear_state();
    endfunction

    function void touch(int level, int index, longint m);
      longint distance = m - touched[level][index];
      if (distance >= 1 && distance <= 3) begin
        spacing[level][distance]++;
      end
      if (clear_open && clear_level == level && clear_index == index) begin
        distance = m - clear_slot;
        if (distance >= 1 && distance <= 3) begin
          clear_after[level][distance]++;
        end
        clear_open = 0;
      end
      touched[level][index] = m;
    endfunction

    function void touch_clear(int level, int index, longint m);
      longint distance = m - touched[level][index];
      if (distance >= 1 && distance <= 3) begin
        clear_before[level][distance]++;
      end
      touched[level][index] = m;
      clear_open = 1;
      clear_level = level;
      clear_index = index;
      clear_slot = m;
    endfunction

    function void touch_slot(int queue, int pg, int sport, int eport, longint m);
      touch(0, queue, m);
      touch(1, pg, m);
      touch(2, pg, m);
      touch(3, sport, m);
      touch(4, eport, m);
    endfunction

    function bac_model clone(string clone_name);
      bac_model copy = new this;
      copy.name = clone_name;
      return copy;
    endfunction

    function void clear_state();
      foreach (queue_shared[i]) begin
        queue_shared[i] = 0;
        queue_min[i] = 0;
        queue_mark[i] = 0;
        pg_shared[i] = 0;
        pg_min[i] = 0;
        pg_mark[i] = 0;
        headroom_min[i] = 0;
        headroom_shared[i] = 0;
        headroom_mark[i] = 0;
        xoff[i] = 0;
        queue_profile[i] = 0;
        pg_profile[i] = 0;
      end
      foreach (iport_shared[i]) begin
        iport_shared[i] = 0;
        iport_min[i] = 0;
        iport_mark[i] = 0;
        eport_shared[i] = 0;
        eport_min[i] = 0;
        eport_mark[i] = 0;
        iport_limit[i] = 0;
        eport_limit[i] = 0;
      end
      profile_pending = 0;
      profile_is_pg = 0;
      profile_index = 0;
      profile_value = 0;
      profile_slot = 0;
      limit_written = 0;
      limit_kind = REG_UNMAPPED;
      limit_index = 0;
      limit_old = 0;
      limit_slot = 0;
      headroom_size = 0;
      headroom_use = 0;
      for (int p = 0; p < POOLS; p++) begin
        pool_size[p] = 0;
        ingress_use[p] = 0;
        egress_use[p] = 0;
        slot_ingress_charge[p] = 0;
        slot_egress_charge[p] = 0;
      end
      for (int k = 0; k < 4; k++) begin
        headroom_history[k] = 0;
        headroom_charged[k] = 0;
        for (int p = 0; p < POOLS; p++) begin
          ingress_history[k][p] = 0;
          egress_history[k][p] = 0;
          ingress_charged[k][p] = 0;
          egress_charged[k][p] = 0;
        end
      end
      slot_headroom_charge = 0;
      sticky = 0;
      fifo.delete();
      leaving = 0;
      owed = 0;
      credit_out = 0;
      for (int k = 0; k < 8; k++) begin
        decision_valid[k] = 0;
        decision_data[k] = 0;
        pfc_change[k] = 0;
        pfc_pg[k] = 0;
        pfc_value[k] = 0;
      end
      pfc_out = 0;
      exp_dec_valid = 0;
      exp_dec_data = 0;
      exp_credit = 0;
      last_kind = SLOT_IDLE;
    endfunction

    function bit ready();
      return started && !in_reset && edge_count >= first_edge + INIT_SLOTS;
    endfunction

    function bit initialising();
      return started && !in_reset && edge_count < first_edge + INIT_SLOTS;
    endfunction

    // views of slot m

    function int unsigned size_view(reg_kind_t kind, int index, longint m);
      int unsigned value;
      case (kind)
        REG_IPORT_LIMIT: value = iport_limit[index];
        REG_EPORT_LIMIT: value = eport_limit[index];
        REG_POOL_SIZE: value = pool_size[index];
        default: value = headroom_size;
      endcase
      if (limit_written && limit_kind == kind && limit_index == index && m - limit_slot < 3) begin
        value = limit_old;
      end
      return value;
    endfunction

    function int unsigned ingress_free(int pool, longint m);
      return free_space(size_view(REG_POOL_SIZE, pool, m), ingress_history[(m - 3) % 4][pool]);
    endfunction

    function int unsigned egress_free(int pool, longint m);
      return free_space(size_view(REG_POOL_SIZE, pool, m), egress_history[(m - 3) % 4][pool]);
    endfunction

    function bit ingress_pool_fits(int pool, int unsigned cells, longint m);
      longint unsigned total;
      total = longint'(ingress_history[(m - 3) % 4][pool]) + ingress_charged[(m - 1) % 4][pool]
            + ingress_charged[(m - 2) % 4][pool] + cells;
      return total <= size_view(REG_POOL_SIZE, pool, m);
    endfunction

    function bit egress_pool_fits(int pool, int unsigned cells, longint m);
      longint unsigned total;
      total = longint'(egress_history[(m - 3) % 4][pool]) + egress_charged[(m - 1) % 4][pool]
            + egress_charged[(m - 2) % 4][pool] + cells;
      return total <= size_view(REG_POOL_SIZE, pool, m);
    endfunction

    function bit headroom_pool_fits(int unsigned cells, longint m);
      longint unsigned total;
      total = longint'(headroom_history[(m - 3) % 4]) + headroom_charged[(m - 1) % 4]
            + headroom_charged[(m - 2) % 4] + cells;
      return total <= size_view(REG_HEADROOM_SIZE, 0, m);
    endfunction

    function int unsigned pg_threshold(int pg, longint m);
      bit [31:0] profile = pg_profile[pg];
      return threshold(profile[28:26], ingress_free(int'(profile[31:29]), m));
    endfunction

    // xoff after a slot of the pg

    function bit next_xoff(int pg, bit set_now, longint m);
      bit [31:0] profile = pg_profile[pg];
      int xon_point;
      if (pg_min[pg] == 0 && pg_shared[pg] == 0 && headroom_min[pg] == 0 && headroom_shared[pg] == 0) begin
        return 0;
      end
      if (set_now) begin
        return 1;
      end
      xon_point = int'(pg_threshold(pg, m)) - int'(profile[25:21]);
      if (xon_point < 0) begin
        xon_point = 0;
      end
      if (headroom_min[pg] == 0 && headroom_shared[pg] == 0 && pg_shared[pg] <= xon_point) begin
        return 0;
      end
      return xoff[pg];
    endfunction

    function void set_pfc(longint m, int pg, bit value);
      xoff[pg] = value;
      pfc_change[m % 8] = 1;
      pfc_pg[m % 8] = pg;
      pfc_value[m % 8] = value;
    endfunction

    // admission slot

    function ingress_t check_ingress(int pg, int sport, int unsigned cells, longint m);
      ingress_t result;
      bit [31:0] profile = pg_profile[pg];
      int pool = int'(profile[31:29]);
      result.ok = 0;
      result.charge = 0;
      result.headroom_step = 0;

      if (!xoff[pg] && pg_min[pg] + cells <= profile[10:0]) begin
        result.ok = 1;
        result.charge = 0;
        return result;
      end
      if (!xoff[pg] && pg_shared[pg] + cells <= pg_threshold(pg, m)
          && iport_shared[sport] + cells <= size_view(REG_IPORT_LIMIT, sport, m)
          && ingress_pool_fits(pool, cells, m)) begin
        result.ok = 1;
        result.charge = 1;
        return result;
      end

      result.headroom_step = 1;
      if (headroom_min[pg] + cells <= profile[20:11]) begin
        result.ok = 1;
        result.charge = 2;
      end else if (headroom_pool_fits(cells, m) && headroom_shared[pg] + cells <= HEADROOM_SHARED_MAX) begin
        result.ok = 1;
        result.charge = 3;
      end
      return result;
    endfunction

    function egress_t check_egress(int queue, int eport, int color, int unsigned cells, longint m);
      egress_t result;
      bit [31:0] profile = queue_profile[queue];
      int pool = int'(profile[27:25]);
      bit [2:0] alpha;
      result.ok = 0;
      result.charge = 0;
      result.reason = 0;

      if (queue_min[queue] + cells <= profile[15:0]) begin
        result.ok = 1;
        return result;
      end

      case (color)
        0: alpha = profile[18:16];
        1: alpha = profile[21:19];
        default: alpha = profile[24:22];
      endcase
      if (queue_shared[queue] + cells > threshold(alpha, egress_free(pool, m))) begin
        result.reason = 3;
      end else if (eport_shared[eport] + cells > size_view(REG_EPORT_LIMIT, eport, m)) begin
        result.reason = 4;
      end else if (!egress_pool_fits(pool, cells, m)) begin
        result.reason = 5;
      end else begin
        result.ok = 1;
        result.charge = 1;
      end
      return result;
    endfunction

    function void admission_slot(longint m, bit [39:0] request);
      int sport = int'(request[13:8]);
      int pg = int'({request[13:8], request[16:14]});
      int queue = int'(request[25:17]);
      int eport = int'(request[25:20]);
      int unsigned cells = request[32:26];
      int color = int'(request[34:33]);
      int ingress_pool = int'(pg_profile[pg][31:29]);
      int egress_pool = int'(queue_profile[queue][27:25]);
      ingress_t ingress;
      egress_t egress;
      bit admit;
      bit [2:0] reason;
      bit xoff_after;

      ingress = check_ingress(pg, sport, cells, m);
      egress = check_egress(queue, eport, color, cells, m);
      admit = ingress.ok && egress.ok;
      reason = !ingress.ok ? 3'd2 : !egress.ok ? 3'(egress.reason) : 3'd0;

      if (admit) begin
        case (ingress.charge)
          0: begin
            pg_min[pg] += cells;
            iport_min[sport] += cells;
          end
          1: begin
            pg_shared[pg] += cells;
            iport_shared[sport] += cells;
            ingress_use[ingress_pool] += cells;
            slot_ingress_charge[ingress_pool] += cells;
          end
          2: headroom_min[pg] += cells;
          default: begin
            headroom_shared[pg] += cells;
            headroom_use += cells;
            slot_headroom_charge += cells;
          end
        endcase
        if (egress.charge == 0) begin
          queue_min[queue] += cells;
          eport_min[eport] += cells;
        end else begin
          queue_shared[queue] += cells;
          eport_shared[eport] += cells;
          egress_use[egress_pool] += cells;
          slot_egress_charge[egress_pool] += cells;
        end
        if (ingress.charge < 2) begin
          pg_mark[pg] = saturate20(pg_mark[pg] > pg_shared[pg] + pg_min[pg] ? pg_mark[pg] : pg_shared[pg] + pg_min[pg]);
          iport_mark[sport] = saturate20(iport_mark[sport] > iport_shared[sport] + iport_min[sport]
                                         ? iport_mark[sport] : iport_shared[sport] + iport_min[sport]);
        end else begin
          headroom_mark[pg] = headroom_mark[pg] > headroom_min[pg] + headroom_shared[pg]
                            ? headroom_mark[pg] : headroom_min[pg] + headroom_shared[pg];
        end
        queue_mark[queue] = saturate20(queue_mark[queue] > queue_shared[queue] + queue_min[queue]
                                       ? queue_mark[queue] : queue_shared[queue] + queue_min[queue]);
        eport_mark[eport] = saturate20(eport_mark[eport] > eport_shared[eport] + eport_min[eport]
                                       ? eport_mark[eport] : eport_shared[eport] + eport_min[eport]);
      end

      touch_slot(queue, pg, sport, eport, m);
      xoff_after = next_xoff(pg, ingress.headroom_step, m);
      set_pfc(m, pg, xoff_after);
      decision_valid[m % 8] = 1;
      decision_data[m % 8] = {xoff_after, reason, admit && egress.charge == 1, admit ? 2'(ingress.charge) : 2'd0,
                              admit, request[7:0]};
      check_widths(pg, queue, sport, eport);
    endfunction

    // release slot

    function int unsigned credit(int unsigned used, int unsigned cells, int bit_index);
      if (cells > used) begin
        sticky[bit_index] = 1;
        return 0;
      end
      return used - cells;
    endfunction

    function void release_slot(longint m, bit [29:0] entry);
      int sport = int'(entry[5:0]);
      int pg = int'({entry[5:0], entry[8:6]});
      int queue = int'(entry[17:9]);
      int eport = int'(entry[17:12]);
      int unsigned cells = entry[24:18];
      int ingress_pool = int'(pg_profile[pg][31:29]);
      int egress_pool = int'(queue_profile[queue][27:25]);

      case (entry[26:25])
        2'd0: begin
          pg_min[pg] = credit(pg_min[pg], cells, 2);
          iport_min[sport] = credit(iport_min[sport], cells, 2);
        end
        2'd1: begin
          pg_shared[pg] = credit(pg_shared[pg], cells, 2);
          iport_shared[sport] = credit(iport_shared[sport], cells, 2);
          ingress_use[ingress_pool] = credit(ingress_use[ingress_pool], cells, 3);
        end
        2'd2: headroom_min[pg] = credit(headroom_min[pg], cells, 2);
        default: begin
          headroom_shared[pg] = credit(headroom_shared[pg], cells, 2);
          headroom_use = credit(headroom_use, cells, 3);
        end
      endcase
      if (entry[27] == 1'b0) begin
        queue_min[queue] = credit(queue_min[queue], cells, 2);
        eport_min[eport] = credit(eport_min[eport], cells, 2);
      end else begin
        queue_shared[queue] = credit(queue_shared[queue], cells, 2);
        eport_shared[eport] = credit(eport_shared[eport], cells, 2);
        egress_use[egress_pool] = credit(egress_use[egress_pool], cells, 3);
      end

      touch_slot(queue, pg, sport, eport, m);
      set_pfc(m, pg, next_xoff(pg, 0, m));
    endfunction

    // register slot

    function bit [31:0] read_register(reg_decode_t d, longint m);
      bit [31:0] value = 0;
      case (d.kind)
        REG_QUEUE_PROFILE: value = queue_profile[d.index];
        REG_PG_PROFILE: value = pg_profile[d.index];
        REG_IPORT_LIMIT: value = iport_limit[d.index];
        REG_EPORT_LIMIT: value = eport_limit[d.index];
        REG_POOL_SIZE: value = pool_size[d.index];
        REG_HEADROOM_SIZE: value = headroom_size;
        REG_INGRESS_USE: value = ingress_use[d.index];
        REG_EGRESS_USE: value = egress_use[d.index];
        REG_HEADROOM_USE: value = headroom_use;
        REG_PFC: begin
          for (int b = 0; b < 32; b++) begin
            value[b] = xoff[32 * d.index + b];
          end
        end
        REG_STATUS: value = {27'd0, sticky, 1'b1};
        REG_QUEUE_COUNTER: begin
          case (d.field)
            0: value = queue_shared[d.index];
            1: value = queue_min[d.index];
            default: begin
              value = queue_mark[d.index];
              touch_clear(0, d.index, m);
              queue_mark[d.index] = saturate20(queue_shared[d.index] + queue_min[d.index]);
            end
          endcase
        end
        REG_PG_COUNTER: begin
          case (d.field)
            0: value = pg_shared[d.index];
            1: value = pg_min[d.index];
            default: begin
              value = pg_mark[d.index];
              touch_clear(1, d.index, m);
              pg_mark[d.index] = saturate20(pg_shared[d.index] + pg_min[d.index]);
            end
          endcase
        end
        REG_HEADROOM_COUNTER: begin
          case (d.field)
            0: value = headroom_shared[d.index];
            1: value = headroom_min[d.index];
            default: begin
              value = headroom_mark[d.index];
              touch_clear(2, d.index, m);
              headroom_mark[d.index] = headroom_shared[d.index] + headroom_min[d.index];
            end
          endcase
        end
        REG_IPORT_COUNTER: begin
          case (d.field)
            0: value = iport_shared[d.index];
            1: value = iport_min[d.index];
            default: begin
              value = iport_mark[d.index];
              touch_clear(3, d.index, m);
              iport_mark[d.index] = saturate20(iport_shared[d.index] + iport_min[d.index]);
            end
          endcase
        end
        REG_EPORT_COUNTER: begin
          case (d.field)
            0: value = eport_shared[d.index];
            1: value = eport_min[d.index];
            default: begin
              value = eport_mark[d.index];
              touch_clear(4, d.index, m);
              eport_mark[d.index] = saturate20(eport_shared[d.index] + eport_min[d.index]);
            end
          endcase
        end
        default: value = 0;
      endcase
      return value;
    endfunction

    function bit write_register(longint m, reg_decode_t d, bit [31:0] wdata);
      int unsigned value = wdata[19:0];
      case (d.kind)
        REG_QUEUE_PROFILE: begin
          if (wdata[27:25] >= POOLS) begin
            return 1;
          end
          if (wdata[27:25] != queue_profile[d.index][27:25] && queue_shared[d.index] != 0) begin
            return 1;
          end
          start_profile_write(m, 0, d.index, wdata);
        end
        REG_PG_PROFILE: begin
          if (wdata[31:29] >= POOLS) begin
            return 1;
          end
          if (wdata[31:29] != pg_profile[d.index][31:29] && pg_shared[d.index] != 0) begin
            return 1;
          end
          start_profile_write(m, 1, d.index, wdata);
        end
        REG_IPORT_LIMIT: begin
          record_limit(m, d, iport_limit[d.index]);
          iport_limit[d.index] = value;
        end
        REG_EPORT_LIMIT: begin
          record_limit(m, d, eport_limit[d.index]);
          eport_limit[d.index] = value;
        end
        REG_POOL_SIZE: begin
          record_limit(m, d, pool_size[d.index]);
          pool_size[d.index] = value;
        end
        REG_HEADROOM_SIZE: begin
          record_limit(m, d, headroom_size);
          headroom_size = value;
        end
        REG_STATUS: sticky = sticky & ~wdata[4:1];
        default: return 1;
      endcase
      return 0;
    endfunction

    function void start_profile_write(longint m, bit is_pg, int index, bit [31:0] value);
      if (profile_pending) begin
        $display("BENCH FAIL %s: a profile write was still pending at slot %0d", name, m);
      end
      profile_pending = 1;
      profile_is_pg = is_pg;
      profile_index = index;
      profile_value = value;
      profile_slot = m;
    endfunction

    function void record_limit(longint m, reg_decode_t d, int unsigned old_value);
      limit_written = 1;
      limit_kind = d.kind;
      limit_index = d.index;
      limit_old = old_value;
      limit_slot = m;
    endfunction

    function void register_slot(longint m, access_t access);
      reg_decode_t d = decode(access.addr);
      result_t result;
      result.done = 1;
      result.either = 0;
      result.slot = m;
      result.rdata = 0;
      result.error = 0;
      if (d.kind == REG_UNMAPPED || (access.write && d.read_only)) begin
        result.error = 1;
      end else if (access.write) begin
        result.error = write_register(m, d, access.wdata);
      end else begin
        result.rdata = read_register(d, m);
      end
      results[access.id] = result;
    endfunction

    // accesses from the bridge

    function void add_access(int id, bit write, bit [15:0] addr, bit [31:0] wdata, longint eligible);
      access_t access;
      result_t result;
      access.id = id;
      access.write = write;
      access.addr = addr;
      access.wdata = wdata;
      access.eligible = eligible;
      if (eligible < 0) begin
        result.done = 1;
        result.error = 1;
        result.either = 0;
        result.rdata = 0;
        result.slot = -1;
        results[id] = result;
      end else begin
        pending.push_back(access);
      end
    endfunction

    function bit access_waiting(longint m);
      return pending.size() > 0 && pending[0].eligible <= m;
    endfunction

    // one clk edge

    function void apply_reset();
      longint low_edge = edge_count;
      foreach (results[id]) begin
        if (results[id].done && !results[id].error && results[id].slot >= 0) begin
          if (results[id].slot + ACK_EDGE_FIRST >= low_edge) begin
            results[id].error = 1;
            results[id].rdata = 0;
          end else if (results[id].slot + ACK_EDGE_LAST >= low_edge) begin
            results[id].either = 1;
          end
        end
      end
      foreach (pending[k]) begin
        result_t result;
        result.done = 1;
        result.error = 1;
        result.either = 0;
        result.rdata = 0;
        result.slot = -1;
        results[pending[k].id] = result;
      end
      pending.delete();
      clear_state();
      started = 1;
      in_reset = 1;
    endfunction

    function void step(bit rst_n, bit adm_valid, bit [39:0] adm_data, bit rel_valid, bit [29:0] rel_data);
      longint m;
      bit discard;
      slot_kind_t kind;

      edge_count++;
      m = edge_count;
      if (!rst_n) begin
        apply_reset();
        return;
      end
      if (!started) begin
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        first_edge = m;
      end

      // credits and release fifo at this edge
      if (credit_out) begin
        owed--;
      end
      discard = rel_valid && fifo.size() >= FIFO_DEPTH;
      if (discard) begin
        sticky[1] = 1;
        discarded_while_leaving += leaving;
      end
      if (leaving) begin
        void'(fifo.pop_front());
        leaving = 0;
        owed++;
      end
      if (rel_valid && !discard) begin
        fifo.push_back(rel_data);
      end
      if (m == first_edge + INIT_SLOTS) begin
        owed += INIT_CREDITS;
      end
      credit_out = owed > 0;

      // slot choice
      for (int p = 0; p < POOLS; p++) begin
        slot_ingress_charge[p] = 0;
        slot_egress_charge[p] = 0;
      end
      slot_headroom_charge = 0;
      decision_valid[m % 8] = 0;
      decision_data[m % 8] = 0;
      pfc_change[m % 8] = 0;

      if (m < first_edge + INIT_SLOTS) begin
        kind = SLOT_INIT;
        if (adm_valid) begin
          decision_valid[m % 8] = 1;
          decision_data[m % 8] = {5'b00010, 3'b000, adm_data[7:0]};
        end
        if (access_waiting(m)) begin
          add_access(pending[0].id, 0, 0, 0, -1);
          void'(pending.pop_front());
        end
      end else if (adm_valid) begin
        kind = SLOT_ADMISSION;
        admission_slot(m, adm_data);
      end else if (profile_pending && m >= profile_slot + 3) begin
        kind = SLOT_PROFILE;
      end else if (access_waiting(m)) begin
        kind = SLOT_REGISTER;
        register_slot(m, pending[0]);
        void'(pending.pop_front());
      end else if (fifo.size() > 0) begin
        kind = SLOT_RELEASE;
        release_slot(m, fifo[0]);
        leaving = 1;
      end else begin
        kind = SLOT_IDLE;
      end
      last_kind = kind;

      // end of the slot
      if (kind == SLOT_PROFILE) begin
        landing[(m - profile_slot) > 7 ? 7 : int'(m - profile_slot)]++;
        if (profile_is_pg) begin
          pg_profile[profile_index] = profile_value;
        end else begin
          queue_profile[profile_index] = profile_value;
        end
        profile_pending = 0;
      end
      for (int p = 0; p < POOLS; p++) begin
        ingress_history[m % 4][p] = ingress_use[p];
        egress_history[m % 4][p] = egress_use[p];
        ingress_charged[m % 4][p] = slot_ingress_charge[p];
        egress_charged[m % 4][p] = slot_egress_charge[p];
        if (ingress_use[p] > pool_size[p] || egress_use[p] > pool_size[p]) begin
          sticky[4] = 1;
        end
      end
      headroom_history[m % 4] = headroom_use;
      headroom_charged[m % 4] = slot_headroom_charge;
      if (headroom_use > headroom_size) begin
        sticky[4] = 1;
      end

      // outputs loaded at this edge by slot m-4
      exp_dec_valid = decision_valid[(m - 4) % 8];
      exp_dec_data = decision_data[(m - 4) % 8];
      decision_valid[(m - 4) % 8] = 0;
      if (pfc_change[(m - 4) % 8]) begin
        pfc_out[pfc_pg[(m - 4) % 8]] = pfc_value[(m - 4) % 8];
        pfc_change[(m - 4) % 8] = 0;
      end
      exp_credit = credit_out;
    endfunction

    function void check_widths(int pg, int queue, int sport, int eport);
      if (queue_shared[queue] > MAX20 || queue_min[queue] > MAX20 || pg_shared[pg] > MAX20 || pg_min[pg] > MAX20
          || iport_shared[sport] > MAX20 || iport_min[sport] > MAX20 || eport_shared[eport] > MAX20
          || eport_min[eport] > MAX20 || headroom_min[pg] > 1023 || headroom_shared[pg] > 1023) begin
        $display("BENCH FAIL %s: a count left its field at slot %0d", name, edge_count);
      end
    endfunction

    // equality of two candidates, for merging

    function bit same_as(bac_model other);
      if (edge_count != other.edge_count || started != other.started || in_reset != other.in_reset
          || first_edge != other.first_edge) return 0;
      for (int i = 0; i < 512; i++) begin
        if (queue_shared[i] != other.queue_shared[i] || queue_min[i] != other.queue_min[i]
            || queue_mark[i] != other.queue_mark[i] || pg_shared[i] != other.pg_shared[i]
            || pg_min[i] != other.pg_min[i] || pg_mark[i] != other.pg_mark[i]
            || headroom_min[i] != other.headroom_min[i] || headroom_shared[i] != other.headroom_shared[i]
            || headroom_mark[i] != other.headroom_mark[i] || xoff[i] != other.xoff[i]
            || queue_profile[i] != other.queue_profile[i] || pg_profile[i] != other.pg_profile[i]) return 0;
      end
      for (int i = 0; i < 64; i++) begin
        if (iport_shared[i] != other.iport_shared[i] || iport_min[i] != other.iport_min[i]
            || iport_mark[i] != other.iport_mark[i] || eport_shared[i] != other.eport_shared[i]
            || eport_min[i] != other.eport_min[i] || eport_mark[i] != other.eport_mark[i]
            || iport_limit[i] != other.iport_limit[i] || eport_limit[i] != other.eport_limit[i]) return 0;
      end
      if (profile_pending != other.profile_pending || profile_pending && (profile_slot != other.profile_slot
          || profile_index != other.profile_index || profile_is_pg != other.profile_is_pg
          || profile_value != other.profile_value)) return 0;
      if (headroom_size != other.headroom_size || headroom_use != other.headroom_use) return 0;
      if (limit_written != other.limit_written || limit_written && edge_count - limit_slot < 3
          && (limit_slot != other.limit_slot || limit_kind != other.limit_kind || limit_index != other.limit_index
          || limit_old != other.limit_old)) return 0;
      for (int p = 0; p < POOLS; p++) begin
        if (pool_size[p] != other.pool_size[p] || ingress_use[p] != other.ingress_use[p]
            || egress_use[p] != other.egress_use[p]) return 0;
      end
      for (int k = 0; k < 4; k++) begin
        if (headroom_history[k] != other.headroom_history[k] || headroom_charged[k] != other.headroom_charged[k]) return 0;
        for (int p = 0; p < POOLS; p++) begin
          if (ingress_history[k][p] != other.ingress_history[k][p] || egress_history[k][p] != other.egress_history[k][p]
              || ingress_charged[k][p] != other.ingress_charged[k][p]
              || egress_charged[k][p] != other.egress_charged[k][p]) return 0;
        end
      end
      if (sticky != other.sticky || leaving != other.leaving || owed != other.owed || credit_out != other.credit_out
          || pfc_out != other.pfc_out || fifo.size() != other.fifo.size()) return 0;
      foreach (fifo[k]) begin
        if (fifo[k] != other.fifo[k]) return 0;
      end
      for (int k = 0; k < 8; k++) begin
        if (decision_valid[k] != other.decision_valid[k] || decision_data[k] != other.decision_data[k]
            || pfc_change[k] != other.pfc_change[k]
            || pfc_change[k] && (pfc_pg[k] != other.pfc_pg[k] || pfc_value[k] != other.pfc_value[k])) return 0;
      end
      if (pending.size() != other.pending.size() || results.num() != other.results.num()) return 0;
      foreach (pending[k]) begin
        if (pending[k].id != other.pending[k].id || pending[k].eligible != other.pending[k].eligible) return 0;
      end
      foreach (results[id]) begin
        if (!other.results.exists(id)) return 0;
        if (results[id].done != other.results[id].done || results[id].error != other.results[id].error
            || results[id].either != other.results[id].either || results[id].rdata != other.results[id].rdata
            || results[id].slot != other.results[id].slot) return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
