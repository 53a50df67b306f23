`timescale 1ns/1ps

module bac_tb;

  import bac_model_pkg::*;

  localparam real HCLK_HALF_NS = 1.25;
  // odd number of ps, so that no hclk edge meets a clk edge
  localparam real HCLK_OFFSET_NS = 0.333;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int AHB_MAX_CYCLES = 32;
  localparam int MAX_CANDIDATES = 64;
  // the slave learns that the core is ready through a two-flop synchroniser
  localparam int READY_SYNC_EDGES = 10;
  localparam int MAX_REPORTS = 20;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  // clocks
  real period_ns = 1.176;
  bit clk = 0;
  bit hclk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_OFFSET_NS);
    forever #(HCLK_HALF_NS) hclk = ~hclk;
  end

  // design
  logic rst_n = 0;
  logic hresetn = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = 0;
  wire [8:0] scan_out;
  logic adm_req_valid = 0;
  logic [39:0] adm_req_data = 0;
  wire adm_dec_valid;
  wire [15:0] adm_dec_data;
  logic rel_valid = 0;
  logic [29:0] rel_data = 0;
  wire rel_credit;
  wire [511:0] pfc_xoff;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 0;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 0;
  logic ahb_hmastlock = 0;
  wire ahb_hready;
  logic [31:0] ahb_hwdata = 0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  bit hready_forced = 0;
  bit hready_value = 1;

  assign ahb_hready = hready_forced ? hready_value : ahb_hreadyout;

  bac dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .adm_req_valid (adm_req_valid),
    .adm_req_data  (adm_req_data),
    .adm_dec_valid (adm_dec_valid),
    .adm_dec_data  (adm_dec_data),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data),
    .rel_credit    (rel_credit),
    .pfc_xoff      (pfc_xoff),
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
    .ahb_hresp     (ahb_hresp)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  bit verbose = 0;
  bit run_started = 0;
  int errors = 0;
  int reports = 0;
  bit [31:0] rng_state = 32'h1234_5678;

  function automatic bit [31:0] rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("BENCH FAIL at %0t: %s", $time, message);
    end
    reports++;
  endfunction

  function automatic void expect_that(bit condition, string message);
    if (!condition) begin
      fail({"scenario not reached: ", message});
    end
  endfunction

  // candidate models, one for each placement of register slots that the block may have chosen
  bac_model models[$];
  longint clk_edge = 0;
  longint hclk_edge = 0;
  int delay_seen[int];
  int ambiguous_transfers = 0;

  // queue manager and ingress bookkeeping
  int qm_credits = 0;
  typedef struct {
    longint edge_number;
    bit [39:0] data;
  } sent_t;

  bit [29:0] admitted[$];
  sent_t sent[$];
  int max_latency = 0;
  int decisions_seen = 0;
  bit [15:0] last_decision = 0;
  longint last_decision_edge = 0;
  bit log_decisions = 0;
  bit [15:0] decision_log[$];
  bit keep_admitted = 0;

  // workload window
  bit window_open = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_dry = 0;
  longint window_updates = 0;
  longint window_idle_slots = 0;
  longint window_drops = 0;

  // traffic generators
  bit gen_admissions = 0;
  bit gen_releases = 0;
  bit gen_back_to_back = 0;
  bit gen_junk = 0;
  int gen_gap = 2;
  int gen_phase = 0;
  int gen_tag = 0;
  int gen_ports = 8;
  int gen_port_base = 0;
  int gen_cells = 127;
  int gen_release_percent = 100;

  // clk side

  function automatic string decision_text(bit valid, bit [15:0] data);
    if (!valid) begin
      return $sformatf("none (data %h)", data);
    end
    return $sformatf("tag %0d admit %0d ingress %0d egress %0d reason %0d xoff %0d", data[7:0], data[8], data[10:9],
                     data[11], data[14:12], data[15]);
  endfunction

  function automatic bit outputs_match(bac_model m);
    return adm_dec_valid === m.exp_dec_valid && adm_dec_data === m.exp_dec_data && rel_credit === m.exp_credit
        && pfc_xoff === m.pfc_out;
  endfunction

  function automatic void report_outputs(bac_model m);
    if (adm_dec_valid !== m.exp_dec_valid || adm_dec_data !== m.exp_dec_data) begin
      fail($sformatf("clk edge %0d: decision expected %s, seen %s", clk_edge,
                     decision_text(m.exp_dec_valid, m.exp_dec_data), decision_text(adm_dec_valid, adm_dec_data)));
    end
    if (rel_credit !== m.exp_credit) begin
      fail($sformatf("clk edge %0d: rel_credit expected %0d, seen %b", clk_edge, m.exp_credit, rel_credit));
    end
    if (pfc_xoff !== m.pfc_out) begin
      for (int g = 0; g < 512; g++) begin
        if (pfc_xoff[g] !== m.pfc_out[g]) begin
          fail($sformatf("clk edge %0d: pfc_xoff[%0d] expected %0d, seen %b", clk_edge, g, m.pfc_out[g], pfc_xoff[g]));
          break;
        end
      end
    end
  endfunction

  function automatic void check_outputs();
    bac_model kept[$];
    foreach (models[i]) begin
      if (outputs_match(models[i])) begin
        kept.push_back(models[i]);
      end
    end
    if (kept.size() == 0) begin
      report_outputs(models[0]);
      kept.push_back(models[0]);
    end
    models = kept;
  endfunction

  function automatic void merge_models();
    bac_model kept[$];
    foreach (models[i]) begin
      bit duplicate = 0;
      if (models[i].pending.size() > 0) begin
        return;
      end
      foreach (kept[k]) begin
        if (kept[k].same_as(models[i])) begin
          duplicate = 1;
          if (kept[k].register_delay != models[i].register_delay) begin
            kept[k].register_delay = -2;
          end
          break;
        end
      end
      if (!duplicate) begin
        kept.push_back(models[i]);
      end
    end
    models = kept;
  endfunction

  function automatic void observe_outputs();
    if (!models[0].started) begin
      return;
    end
    if (rel_credit === 1'b1) begin
      qm_credits++;
      if (in_window(clk_edge - 2)) begin
        window_updates++;
      end
    end
    if (adm_dec_valid === 1'b1) begin
      if (verbose) begin
        $display("TRACE clk %0d decision %s", clk_edge, decision_text(1, adm_dec_data));
      end
      decisions_seen++;
      last_decision = adm_dec_data;
      last_decision_edge = clk_edge;
      if (log_decisions) begin
        decision_log.push_back(adm_dec_data);
      end
      if (sent.size() == 0) begin
        fail($sformatf("clk edge %0d: decision without a request", clk_edge));
      end else begin
        sent_t oldest = sent.pop_front();
        if (clk_edge - oldest.edge_number > max_latency) begin
          max_latency = int'(clk_edge - oldest.edge_number);
        end
        if (in_window(oldest.edge_number)) begin
          if (adm_dec_data[8]) begin
            window_updates++;
          end else begin
            window_drops++;
          end
        end
        if (adm_dec_data[8] === 1'b1) begin
          admitted.push_back(release_of(oldest.data, adm_dec_data));
        end
      end
    end
  endfunction

  function automatic bit in_window(longint edge_number);
    return window_open && edge_number >= window_start && edge_number < window_end;
  endfunction

  function automatic bit [29:0] release_of(bit [39:0] request, bit [15:0] decision);
    return {2'b00, decision[11], decision[10:9], request[32:26], request[25:17], request[16:14], request[13:8]};
  endfunction

  always @(posedge clk) begin
    clk_edge++;
    if (models[0].started) begin
      check_outputs();
    end
    observe_outputs();
    foreach (models[i]) begin
      models[i].step(rst_n, adm_req_valid, adm_req_data, rel_valid, rel_data);
    end
    if (rst_n !== 1'b1) begin
      qm_credits = 0;
      sent.delete();
      if (!keep_admitted) begin
        admitted.delete();
      end
    end else if (adm_req_valid) begin
      sent_t request;
      request.edge_number = clk_edge;
      request.data = adm_req_data;
      sent.push_back(request);
    end
    if (verbose && models[0].last_kind != SLOT_IDLE && models[0].last_kind != SLOT_INIT) begin
      $display("TRACE clk %0d slot %s, %0d candidates", clk_edge, models[0].last_kind.name(), models.size());
    end
    if (in_window(clk_edge)) begin
      if (models[0].last_kind == SLOT_IDLE) begin
        window_idle_slots++;
      end
      if (admitted.size() == 0) begin
        window_dry++;
      end
    end
    if (models.size() > 1 && clk_edge % 4 == 0) begin
      merge_models();
    end
  end

  // traffic generators, driven between clk edges

  function automatic bit [39:0] request(int tag, int sport, int prio, int queue, int cells, int color);
    return {5'd0, 2'(color), 7'(cells), 9'(queue), 3'(prio), 6'(sport), 8'(tag)};
  endfunction

  function automatic bit [39:0] generated_request();
    int sport = gen_port_base + rnd_range(0, gen_ports - 1);
    int eport = gen_port_base + rnd_range(0, gen_ports - 1);
    gen_tag++;
    return request(gen_tag, sport, rnd_range(0, 7), eport * 8 + rnd_range(0, 7), rnd_range(1, gen_cells),
                   rnd_range(0, 3));
  endfunction

  always @(negedge clk) begin
    if (gen_admissions) begin
      gen_phase++;
      if (gen_phase >= gen_gap || gen_back_to_back && rnd_range(0, 7) == 0) begin
        gen_phase = 0;
        adm_req_valid = 1;
        adm_req_data = generated_request();
      end else begin
        adm_req_valid = 0;
        adm_req_data = gen_junk ? {rnd(), 8'(rnd())} : 40'd0;
      end
    end
    if (gen_releases) begin
      if (qm_credits > 0 && admitted.size() > 0 && rnd_range(1, 100) <= gen_release_percent) begin
        int pick;
        pick = rnd_range(0, admitted.size() - 1);
        rel_valid = 1;
        rel_data = admitted[pick];
        admitted.delete(pick);
        qm_credits--;
      end else begin
        rel_valid = 0;
        rel_data = gen_junk ? 30'(rnd()) : 30'd0;
      end
    end
  end

  // directed stimulus, one call for each clk cycle

  task automatic cycle(bit valid = 0, bit [39:0] data = 0, bit release_valid = 0, bit [29:0] release_data = 0);
    @(negedge clk);
    if (!gen_admissions) begin
      adm_req_valid = valid;
      adm_req_data = valid ? data : 40'd0;
    end
    if (!gen_releases) begin
      rel_valid = release_valid;
      rel_data = release_valid ? release_data : 30'd0;
      if (release_valid) begin
        qm_credits--;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      cycle();
    end
  endtask

  task automatic admit(bit [39:0] data);
    cycle(1, data);
    cycle();
  endtask

  // sends one release once the queue manager holds a credit
  task automatic send_release(bit [29:0] data);
    while (qm_credits <= 0) begin
      cycle();
    end
    cycle(0, 0, 1, data);
  endtask

  task automatic wait_decisions();
    cycle();
    while (sent.size() > 0) begin
      cycle();
    end
    cycle();
  endtask

  // returns the decision of one request sent now
  task automatic decide(bit [39:0] data, output bit [15:0] decision);
    int seen_before = decisions_seen;
    cycle(1, data);
    while (decisions_seen == seen_before) begin
      cycle();
    end
    decision = last_decision;
  endtask

  task automatic release_all();
    while (admitted.size() > 0) begin
      send_release(admitted.pop_front());
    end
  endtask

  task automatic wait_fifo_empty();
    idle(2);
    while (models[0].fifo.size() > 0 || models[0].leaving) begin
      cycle();
    end
    idle(3);
  endtask

  // ahb side

  typedef struct {
    bit active;
    int id;
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit bus_error;
    bit refused;
    bit maybe_refused;
    longint start_edge;
    int cycles;
    bit error_seen;
    bit issued;
  } transfer_t;

  transfer_t data_phase = '{default: 0};
  bit ahb_checking = 0;
  bit hresetn_was_low = 0;
  int transfer_ids = 0;
  int transfers_done = 0;
  bit last_error = 0;
  bit last_aborted = 0;
  bit [31:0] last_rdata = 0;
  int okay_count = 0;
  int error_count = 0;

  function automatic void issue_access(ref transfer_t t);
    bac_model forked[$];
    longint base = models[0].edge_count;
    reg_decode_t d = decode(t.addr);
    bit may_skip = d.kind == REG_UNMAPPED || t.write && d.read_only || t.maybe_refused;
    foreach (models[i]) begin
      for (int delay = REGISTER_SLOT_FIRST; delay <= REGISTER_SLOT_LAST; delay++) begin
        bac_model copy = models[i].clone(models[i].name);
        copy.add_access(t.id, t.write, t.addr, t.wdata, base + delay);
        copy.register_delay = delay;
        forked.push_back(copy);
      end
      if (may_skip) begin
        bac_model copy = models[i].clone(models[i].name);
        copy.add_access(t.id, t.write, t.addr, t.wdata, -1);
        copy.register_delay = -1;
        forked.push_back(copy);
      end
    end
    if (forked.size() > MAX_CANDIDATES) begin
      fail($sformatf("too many candidate models (%0d) at transfer %0d", forked.size(), t.id));
      while (forked.size() > MAX_CANDIDATES) begin
        void'(forked.pop_back());
      end
    end
    models = forked;
    t.issued = 1;
  endfunction

  function automatic void forget_transfer(int id);
    foreach (models[i]) begin
      if (models[i].results.exists(id)) begin
        models[i].results.delete(id);
      end
    end
  endfunction

  // an abandoned access may still complete in the core, so its results are dropped when they appear
  int abandoned[$];

  always @(posedge clk) begin
    foreach (abandoned[k]) begin
      forget_transfer(abandoned[k]);
    end
    if (abandoned.size() > 0) begin
      bit all_done;
      all_done = 1;
      foreach (models[i]) begin
        if (models[i].pending.size() > 0) begin
          all_done = 0;
        end
      end
      if (all_done) begin
        abandoned.delete();
      end
    end
  end

  function automatic void finish_transfer(bit error, bit [31:0] rdata);
    bac_model kept[$];
    if (data_phase.bus_error || data_phase.refused) begin
      if (!error) begin
        fail($sformatf("transfer %0d to %h: expected ERROR, seen OKAY", data_phase.id, data_phase.addr));
      end
    end else begin
      foreach (models[i]) begin
        if (models[i].results.exists(data_phase.id)) begin
          result_t r = models[i].results[data_phase.id];
          if (r.either && (error || rdata == r.rdata) || !r.either && error == r.error && (error || rdata == r.rdata)) begin
            kept.push_back(models[i]);
          end
        end
      end
      if (kept.size() == 0) begin
        if (models[0].results.exists(data_phase.id)) begin
          result_t r = models[0].results[data_phase.id];
          fail($sformatf("transfer %0d %s %h: expected %s %h, seen %s %h", data_phase.id,
                         data_phase.write ? "write" : "read", data_phase.addr, r.error ? "ERROR" : "OKAY",
                         data_phase.write ? 32'd0 : r.rdata, error ? "ERROR" : "OKAY", rdata));
        end else begin
          fail($sformatf("transfer %0d %s %h: response %s before the model performed it", data_phase.id,
                         data_phase.write ? "write" : "read", data_phase.addr, error ? "ERROR" : "OKAY"));
        end
        kept.push_back(models[0]);
      end else begin
        int delays[int];
        foreach (kept[k]) begin
          delays[kept[k].register_delay] = 1;
        end
        if (delays.num() == 1 && !delays.exists(-2)) begin
          foreach (delays[d]) begin
            delay_seen[d]++;
          end
        end else begin
          ambiguous_transfers++;
        end
        if (verbose) begin
          string text = "";
          foreach (delays[d]) begin
            text = {text, $sformatf(" %0d", d)};
          end
          $display("TRACE transfer %0d placements%s", data_phase.id, text);
        end
      end
      models = kept;
      forget_transfer(data_phase.id);
    end
    if (verbose) begin
      $display("TRACE hclk %0d transfer %0d %s %h, %0d candidates", hclk_edge, data_phase.id, error ? "ERROR" : "OKAY",
               rdata, models.size());
    end
    if (error) begin
      error_count++;
    end else begin
      okay_count++;
    end
    last_error = error;
    last_rdata = rdata;
    last_aborted = 0;
    transfers_done++;
    data_phase.active = 0;
  endfunction

  function automatic void check_ahb_outputs();
    if (ahb_hreadyout === 1'bx || ahb_hreadyout === 1'bz || ahb_hresp === 1'bx || ahb_hresp === 1'bz
        || ^ahb_hrdata === 1'bx) begin
      fail($sformatf("hclk edge %0d: unknown AHB output", hclk_edge));
      return;
    end
    if (hresetn_was_low || !data_phase.active) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0) begin
        fail($sformatf("hclk edge %0d: idle slave shows hreadyout %b hresp %b hrdata %h", hclk_edge, ahb_hreadyout,
                       ahb_hresp, ahb_hrdata));
      end
      return;
    end

    data_phase.cycles++;
    if (data_phase.cycles > AHB_MAX_CYCLES) begin
      fail($sformatf("transfer %0d to %h: no response within %0d hclk cycles", data_phase.id, data_phase.addr,
                     AHB_MAX_CYCLES));
      data_phase.active = 0;
      transfers_done++;
      return;
    end
    case ({ahb_hreadyout, ahb_hresp})
      2'b00: begin
        if (data_phase.error_seen) begin
          fail($sformatf("transfer %0d: ERROR response not followed by its second cycle", data_phase.id));
        end
        if (ahb_hrdata !== 32'd0) begin
          fail($sformatf("transfer %0d: hrdata %h during a wait cycle", data_phase.id, ahb_hrdata));
        end
      end
      2'b01: begin
        if (data_phase.error_seen) begin
          fail($sformatf("transfer %0d: ERROR first cycle repeated", data_phase.id));
        end
        if (ahb_hrdata !== 32'd0) begin
          fail($sformatf("transfer %0d: hrdata %h in an ERROR cycle", data_phase.id, ahb_hrdata));
        end
        data_phase.error_seen = 1;
      end
      2'b11: begin
        if (!data_phase.error_seen) begin
          fail($sformatf("transfer %0d: ERROR without its first cycle", data_phase.id));
        end
        if (ahb_hrdata !== 32'd0) begin
          fail($sformatf("transfer %0d: hrdata %h in an ERROR cycle", data_phase.id, ahb_hrdata));
        end
        finish_transfer(1, 0);
      end
      default: begin
        if (data_phase.error_seen) begin
          fail($sformatf("transfer %0d: ERROR first cycle followed by OKAY", data_phase.id));
        end
        if (data_phase.write && ahb_hrdata !== 32'd0) begin
          fail($sformatf("transfer %0d: hrdata %h at the end of a write", data_phase.id, ahb_hrdata));
        end
        finish_transfer(0, data_phase.write ? 32'd0 : ahb_hrdata);
      end
    endcase
  endfunction

  function automatic void start_transfer();
    longint now = models[0].edge_count;
    longint ready_edge = models[0].first_edge + INIT_SLOTS;
    data_phase.active = 1;
    data_phase.id = ++transfer_ids;
    data_phase.write = ahb_hwrite;
    data_phase.addr = ahb_haddr;
    data_phase.wdata = 0;
    data_phase.bus_error = ahb_hsize != 3'b010 || ahb_hburst != 3'd0 || ahb_haddr[1:0] != 2'b00;
    data_phase.refused = !models[0].ready();
    data_phase.maybe_refused = models[0].ready() && now - ready_edge < READY_SYNC_EDGES;
    data_phase.start_edge = hclk_edge;
    if (verbose) begin
      $display("TRACE hclk %0d clk %0d transfer %0d %s %h%s%s", hclk_edge, models[0].edge_count, data_phase.id,
               data_phase.write ? "write" : "read", data_phase.addr, data_phase.refused ? " refused" : "",
               data_phase.bus_error ? " bus error" : "");
    end
    data_phase.cycles = 0;
    data_phase.error_seen = 0;
    data_phase.issued = 0;
  endfunction

  always @(posedge hclk) begin
    hclk_edge++;
    if (ahb_checking) begin
      check_ahb_outputs();
    end
    if (hresetn !== 1'b1) begin
      if (data_phase.active) begin
        if (data_phase.issued) begin
          abandoned.push_back(data_phase.id);
        end
        data_phase.active = 0;
        last_aborted = 1;
        transfers_done++;
      end
      ahb_checking = 1;
      hresetn_was_low = 1;
    end else begin
      hresetn_was_low = 0;
      if (data_phase.active && !data_phase.issued && hclk_edge == data_phase.start_edge + 1) begin
        data_phase.wdata = ahb_hwdata;
        if (!data_phase.bus_error && !data_phase.refused) begin
          issue_access(data_phase);
        end
      end
      if (!data_phase.active && ahb_hsel && ahb_hready && ahb_htrans[1]) begin
        start_transfer();
      end
    end
  end

  // ahb master

  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [2:0] burst;
    bit at_once;
  } ahb_request_t;

  ahb_request_t ahb_requests[$];
  int ahb_tickets = 0;
  int ahb_served = 0;
  bit ahb_result_error[int];
  bit [31:0] ahb_result_rdata[int];

  // one master process performs every transfer, so that the calls stay small
  task automatic ahb_transfer(bit write, bit [15:0] addr, bit [31:0] wdata, output bit error,
                              output bit [31:0] rdata, input bit [2:0] size = 3'b010, input bit [2:0] burst = 3'd0,
                              input bit at_once = 0);
    ahb_request_t r;
    int ticket;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.size = size;
    r.burst = burst;
    r.at_once = at_once;
    ahb_requests.push_back(r);
    ticket = ++ahb_tickets;
    wait (ahb_served >= ticket);
    error = ahb_result_error[ticket];
    rdata = ahb_result_rdata[ticket];
    ahb_result_error.delete(ticket);
    ahb_result_rdata.delete(ticket);
  endtask

  initial begin
    ahb_request_t r;
    int target;
    forever begin
      wait (ahb_requests.size() > 0);
      r = ahb_requests.pop_front();
      if (!r.at_once) begin
        @(negedge hclk);
      end
      target = transfers_done + 1;
      ahb_hsel = 1;
      ahb_haddr = r.addr;
      ahb_htrans = rnd_range(0, 1) ? NONSEQ : SEQ;
      ahb_hwrite = r.write;
      ahb_hsize = r.size;
      ahb_hburst = r.burst;
      ahb_hprot = 4'(rnd());
      ahb_hmastlock = rnd_range(0, 7) == 0;
      do begin
        @(posedge hclk);
      end while (!(ahb_hready === 1'b1 && hresetn === 1'b1));
      @(negedge hclk);
      ahb_hwdata = r.wdata;
      ahb_hsel = rnd_range(0, 3) == 0;
      ahb_htrans = IDLE;
      ahb_haddr = 16'(rnd());
      ahb_hwrite = rnd_range(0, 1);
      while (transfers_done < target) begin
        @(negedge hclk);
        ahb_hwdata = r.write ? r.wdata : 32'(rnd());
      end
      ahb_hsel = 0;
      ahb_hwdata = 32'(rnd());
      ahb_result_error[ahb_served + 1] = last_error || last_aborted;
      ahb_result_rdata[ahb_served + 1] = last_rdata;
      ahb_served++;
    end
  end

  task automatic write_register(bit [15:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    ahb_transfer(1, addr, data, error, rdata);
  endtask

  task automatic read_register(bit [15:0] addr, output bit [31:0] data);
    bit error;
    ahb_transfer(0, addr, 0, error, data);
  endtask

  task automatic touch_register(bit [15:0] addr);
    bit [31:0] data;
    read_register(addr, data);
  endtask

  task automatic ahb_idle(int cycles);
    repeat (cycles) begin
      @(negedge hclk);
    end
  endtask

  // register access tasks

  function automatic bit [31:0] queue_profile_word(int minimum, int green, int yellow, int red, int pool);
    return {4'd0, 3'(pool), 3'(red), 3'(yellow), 3'(green), 16'(minimum)};
  endfunction

  function automatic bit [31:0] pg_profile_word(int minimum, int headroom, int xon, int alpha, int pool);
    return {3'(pool), 3'(alpha), 5'(xon), 10'(headroom), 11'(minimum)};
  endfunction

  function automatic bit [15:0] queue_counter(int queue, int field);
    return 16'h2000 + 16'(16 * queue + 4 * field);
  endfunction

  function automatic bit [15:0] pg_counter(int pg, int field);
    return 16'h4000 + 16'(16 * pg + 4 * field);
  endfunction

  function automatic bit [15:0] headroom_counter(int pg, int field);
    return 16'h6000 + 16'(16 * pg + 4 * field);
  endfunction

  function automatic bit [15:0] iport_counter(int port, int field);
    return 16'h8000 + 16'(16 * port + 4 * field);
  endfunction

  function automatic bit [15:0] eport_counter(int port, int field);
    return 16'h8400 + 16'(16 * port + 4 * field);
  endfunction

  task automatic set_queue_profile(int queue, bit [31:0] word);
    write_register(16'(4 * queue), word);
  endtask

  task automatic set_pg_profile(int pg, bit [31:0] word);
    write_register(16'h0800 + 16'(4 * pg), word);
  endtask

  task automatic set_port_limits(int port, int ingress, int egress);
    write_register(16'h1000 + 16'(4 * port), ingress);
    write_register(16'h1100 + 16'(4 * port), egress);
  endtask

  task automatic set_pool_size(int pool, int size);
    write_register(16'h1200 + 16'(4 * pool), size);
  endtask

  task automatic set_headroom_size(int size);
    write_register(16'h1220, size);
  endtask

  task automatic clear_status();
    write_register(16'h1400, 32'h1e);
  endtask

  // resets

  // the request and release, when given, are sampled at the first edge with rst_n high
  task automatic core_reset(int cycles = CORE_RESET_CYCLES, bit first_request = 0, bit [39:0] data = 0,
                            bit first_release = 0, bit [29:0] release_data = 0);
    @(negedge clk);
    rst_n = 0;
    repeat (cycles) begin
      @(negedge clk);
    end
    rst_n = 1;
    if (first_request && !gen_admissions) begin
      adm_req_valid = 1;
      adm_req_data = data;
    end
    if (first_release && !gen_releases) begin
      rel_valid = 1;
      rel_data = release_data;
    end
  endtask

  task automatic fabric_reset(int cycles = FABRIC_RESET_CYCLES);
    @(negedge hclk);
    hresetn = 0;
    repeat (cycles) begin
      @(negedge hclk);
    end
    hresetn = 1;
  endtask

  task automatic wait_ready();
    while (!models[0].ready() || qm_credits < INIT_CREDITS) begin
      cycle();
    end
  endtask

  task automatic start_up();
    fork
      core_reset();
      fabric_reset();
    join
    wait_ready();
  endtask

  // tests

  task automatic open_ports(int first, int count, int ingress = 20'hfffff, int egress = 20'hfffff);
    for (int port = first; port < first + count; port++) begin
      set_port_limits(port, ingress, egress);
    end
  endtask

  task automatic configure_large(int ports = 8);
    for (int p = 0; p < POOLS; p++) begin
      set_pool_size(p, 20'hfffff);
    end
    set_headroom_size(1000);
    open_ports(0, ports);
  endtask

  task automatic stop_traffic();
    gen_admissions = 0;
    gen_back_to_back = 0;
    gen_junk = 0;
    cycle();
    wait_decisions();
  endtask

  task automatic stop_releases();
    gen_releases = 0;
    cycle();
  endtask

  task automatic drain();
    stop_traffic();
    stop_releases();
    release_all();
    wait_fifo_empty();
  endtask

  // workload

  task automatic test_workload();
    start_up();
    configure_large();
    for (int prio = 0; prio < 8; prio++) begin
      set_pg_profile(prio, pg_profile_word(300, 60, 4, 6, prio % POOLS));
    end
    for (int queue = 8; queue < 16; queue++) begin
      set_queue_profile(queue, queue_profile_word(400, 6, 5, 4, queue % POOLS));
    end

    // build a backlog, then release at the rate the credits allow
    gen_port_base = 0;
    gen_ports = 8;
    gen_gap = 2;
    gen_admissions = 1;
    idle(400);
    gen_releases = 1;
    idle(100);
    window_start = clk_edge + 1;
    window_end = window_start + 4400;
    window_open = 1;
    while (clk_edge < window_end) begin
      cycle();
    end
    drain();

    for (int port = 0; port < 8; port++) begin
      touch_register(iport_counter(port, 0));
      touch_register(eport_counter(port, 1));
    end
    for (int p = 0; p < POOLS; p++) begin
      touch_register(16'h1240 + 16'(4 * p));
      touch_register(16'h1260 + 16'(4 * p));
    end

    $display("INFO workload window of %0d cycles: %0d counter updates, %0d drops, %0d idle slots", window_end - window_start,
             window_updates, window_drops, window_idle_slots);
    $display("FIGURE update_rate_pct %0.1f", 100.0 * real'(window_updates) / real'(window_end - window_start));
    $display("FIGURE decision_latency_cycles %0d", max_latency);
    expect_that(window_dry == 0, "the queue manager kept packets to release throughout the window");
    expect_that(window_drops == 0, "no drop in the workload window");
  endtask

  // pfc

  task automatic test_pfc();
    bit [15:0] d;
    bit [29:0] minimum_headroom[$];
    bit [29:0] shared_headroom[$];
    bit [29:0] first_shared;
    bit [29:0] second_shared;
    bit [29:0] filler[$];
    bit [29:0] entry;
    int tag = 0;

    start_up();
    set_pool_size(0, 1600);
    set_pool_size(1, 20'hfffff);
    set_pool_size(2, 0);
    set_headroom_size(4000);
    open_ports(1, 2);
    set_queue_profile(8, queue_profile_word(60000, 7, 7, 7, 1));
    set_queue_profile(10, queue_profile_word(0, 0, 0, 0, 2));
    set_pg_profile(11, pg_profile_word(0, 100, 8, 0, 0));
    set_pg_profile(12, pg_profile_word(0, 100, 16, 0, 0));
    set_pg_profile(13, pg_profile_word(0, 0, 0, 0, 0));
    set_pg_profile(14, pg_profile_word(0, 100, 0, 0, 0));
    set_pg_profile(16, pg_profile_word(0, 0, 0, 7, 0));
    set_pg_profile(17, pg_profile_word(0, 0, 0, 7, 0));
    idle(4);

    // shared use one packet below the threshold, then a packet that crosses it
    decide(request(++tag, 1, 3, 8, 50, 0), d);
    first_shared = admitted.pop_back();
    decide(request(++tag, 1, 3, 8, 45, 0), d);
    second_shared = admitted.pop_back();
    expect_that(d[8] && d[10:9] == 1 && !d[15], "pg 11 at 95 cells of shared use below a threshold of 94");
    decide(request(++tag, 1, 3, 8, 10, 0), d);
    expect_that(d[8] && d[10:9] == 2 && d[15], "crossing packet charged to headroom minimum with xoff");
    minimum_headroom.push_back(admitted.pop_back());
    idle(2);
    expect_that(pfc_xoff[11] === 1'b1, "pfc_xoff of pg 11 set");

    decide(request(++tag, 1, 3, 8, 1, 1), d);
    expect_that(d[8] && d[10:9] == 2 && d[15], "paused pg goes to headroom minimum");
    minimum_headroom.push_back(admitted.pop_back());

    // headroom shared up to 1,023 cells of the pg
    for (int k = 0; k < 8; k++) begin
      decide(request(++tag, 1, 3, 8, 127, 2), d);
      expect_that(d[8] && d[10:9] == 3 && d[15], "headroom shared charge");
      shared_headroom.push_back(admitted.pop_back());
    end
    decide(request(++tag, 1, 3, 8, 127, 0), d);
    expect_that(!d[8] && d[14:12] == 2 && d[15], "headroom shared beyond 1,023 cells dropped with reason 2");
    touch_register(headroom_counter(11, 0));
    touch_register(headroom_counter(11, 1));
    touch_register(headroom_counter(11, 2));
    touch_register(16'h1280);

    // headroom released in the opposite order of its charges
    foreach (shared_headroom[k]) begin
      send_release(shared_headroom[k]);
      idle(3);
    end
    touch_register(headroom_counter(11, 0));
    foreach (minimum_headroom[k]) begin
      send_release(minimum_headroom[k]);
      idle(3);
    end
    idle(8);
    expect_that(models[0].xoff[11] && pfc_xoff[11] === 1'b1, "xoff held with no headroom and shared use above the xon point");
    touch_register(headroom_counter(11, 1));
    touch_register(16'h1280);
    touch_register(16'h1300);

    // hysteresis, with 50 cells below the threshold less the offset
    send_release(second_shared);
    idle(8);
    expect_that(!models[0].xoff[11] && pfc_xoff[11] === 1'b0, "xoff cleared at the xon point");
    send_release(first_shared);
    idle(8);

    // last release of a paused pg while the pool is nearly full and the offset exceeds the threshold
    decide(request(++tag, 1, 4, 8, 20, 0), d);
    entry = admitted.pop_back();
    for (int k = 0; k < 11; k++) begin
      decide(request(++tag, 2, k % 2, 8, 127, 0), d);
      filler.push_back(admitted.pop_back());
    end
    decide(request(++tag, 2, 1, 8, 80, 0), d);
    expect_that(d[8] && d[10:9] == 1, "filler pg takes the pool to 1,497 of 1,600 cells");
    filler.push_back(admitted.pop_back());
    decide(request(++tag, 1, 4, 8, 5, 0), d);
    expect_that(d[8] && d[10:9] == 2 && d[15], "pg 12 paused with a threshold of 6 and an offset of 16");
    send_release(admitted.pop_back());
    idle(8);
    expect_that(models[0].xoff[12] && pfc_xoff[12] === 1'b1, "pg 12 stays paused with 20 cells of shared use");
    send_release(entry);
    idle(8);
    expect_that(!models[0].xoff[12] && pfc_xoff[12] === 1'b0, "last release of pg 12 clears xoff");

    // dropped first packet of an empty pg
    set_headroom_size(0);
    decide(request(++tag, 1, 5, 8, 10, 0), d);
    expect_that(!d[8] && d[14:12] == 2 && !d[15], "empty pg 13 drops at the headroom step and stays clear");
    idle(2);
    expect_that(pfc_xoff[13] === 1'b0, "pfc_xoff of pg 13 clear");

    // an egress drop at the headroom step pauses a pg that holds cells
    set_headroom_size(4000);
    decide(request(++tag, 1, 6, 8, 1, 0), d);
    expect_that(d[8] && d[10:9] == 1, "pg 14 holds one shared cell");
    entry = admitted.pop_back();
    decide(request(++tag, 1, 6, 10, 10, 0), d);
    expect_that(!d[8] && d[14:12] == 3 && d[15], "egress drop with xoff set by the headroom step");
    send_release(entry);
    idle(8);
    expect_that(pfc_xoff[14] === 1'b0, "last release of pg 14 clears xoff");

    // one cell of headroom minimum left by a release holds xoff through the release of every shared cell
    // one to four slots later
    set_pool_size(3, 30);
    set_pg_profile(15, pg_profile_word(0, 100, 0, 4, 3));
    idle(4);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      bit [29:0] shared_entry;
      bit [29:0] headroom_entry;
      decide(request(++tag, 1, 7, 8, 20, 0), d);
      expect_that(d[8] && d[10:9] == 1, "pg 15 holds 20 shared cells");
      shared_entry = admitted.pop_back();
      decide(request(++tag, 1, 7, 8, 11, 0), d);
      expect_that(d[8] && d[10:9] == 2 && d[15], "pg 15 paused with 11 cells of headroom minimum");
      headroom_entry = admitted.pop_back();
      decide(request(++tag, 1, 7, 8, 1, 0), d);
      entry = admitted.pop_back();
      send_release(headroom_entry);
      idle(spacing - 1);
      send_release(shared_entry);
      idle(8);
      expect_that(models[0].xoff[15] && pfc_xoff[15] === 1'b1,
                  $sformatf("one headroom cell holds xoff with the shared release %0d slots later", spacing));
      send_release(entry);
      idle(8);
      expect_that(pfc_xoff[15] === 1'b0, "last release of pg 15 clears xoff");
    end

    foreach (filler[k]) begin
      send_release(filler[k]);
    end
    wait_fifo_empty();
    for (int k = 0; k < 16; k++) begin
      touch_register(16'h1300 + 16'(4 * k));
    end
    touch_register(16'h1240);
    touch_register(16'h1280);
    touch_register(16'h1400);
  endtask

  // forwarding

  task automatic pattern_cycle(string pattern, int position, bit [39:0] data, bit allow_release);
    bit send = pattern[position % pattern.len()] == "A";
    bit give = allow_release && pattern[position % pattern.len()] == "R" && admitted.size() > 0 && qm_credits > 0;
    if (give) begin
      cycle(send, data, 1, admitted.pop_front());
    end else begin
      cycle(send, data);
    end
  endtask

  // runs a pattern of admissions (A) and releases (R) on one queue and pg while a register access waits
  task automatic access_against(bit [15:0] addr, string pattern, int queue, int sport, int prio, int cells);
    bit done = 0;
    int tag = 0;
    fork
      begin
        touch_register(addr);
        done = 1;
      end
      begin
        int position = rnd_range(0, 11);
        while (!done) begin
          pattern_cycle(pattern, position, request(tag++, sport, prio, queue, cells, 0), 1);
          position++;
        end
      end
    join
    wait_decisions();
  endtask

  task automatic test_forwarding();
    bit [15:0] d;
    bit [29:0] entry;
    bit [29:0] headroom_entry;
    string patterns[6] = '{"A_", "AA_", "A___", "AR_", "AAR", "A__R"};
    int attempt = 0;
    bit covered;

    start_up();
    set_pool_size(0, 20'hfffff);
    set_pool_size(1, 400);
    set_pool_size(2, 0);
    set_headroom_size(2000);
    open_ports(2, 2);
    set_queue_profile(20, queue_profile_word(40, 4, 4, 4, 0));
    set_queue_profile(21, queue_profile_word(60000, 4, 4, 4, 0));
    set_pg_profile(26, pg_profile_word(30, 100, 4, 4, 0));
    set_pg_profile(27, pg_profile_word(0, 100, 4, 3, 1));
    set_pg_profile(28, pg_profile_word(0, 100, 0, 0, 2));
    set_pg_profile(29, pg_profile_word(0, 100, 0, 0, 2));
    idle(4);

    // one entry at spacings 1, 2 and 3, admissions only
    for (int spacing = 1; spacing <= 3; spacing++) begin
      for (int k = 0; k < 4; k++) begin
        cycle(1, request(k, 3, 2, 20, 7 + spacing, 0));
        idle(spacing - 1);
      end
      wait_decisions();
    end

    // admissions and releases mixed on the same entries
    for (int k = 0; k < 80; k++) begin
      bit send = rnd_range(0, 1);
      bit give = rnd_range(0, 9) < 4 && admitted.size() > 0 && qm_credits > 0;
      bit [39:0] data = request(k, 3, 2, 20, rnd_range(1, 40), rnd_range(0, 3));
      if (give) begin
        cycle(send, data, 1, admitted.pop_front());
      end else begin
        cycle(send, data);
      end
    end
    wait_decisions();
    touch_register(queue_counter(20, 2));
    touch_register(pg_counter(26, 2));
    touch_register(iport_counter(3, 2));
    touch_register(eport_counter(2, 2));

    // an update two slots after a raise keeps the raised watermark
    decide(request(1, 3, 2, 20, 10, 0), d);
    decide(request(2, 3, 2, 20, 50, 0), d);
    entry = admitted.pop_back();
    cycle(1, request(3, 3, 2, 20, 60, 0));
    cycle();
    cycle(0, 0, 1, entry);
    wait_decisions();
    touch_register(queue_counter(20, 2));
    touch_register(queue_counter(20, 0));
    touch_register(queue_counter(20, 1));

    // watermark read-and-clear between updates at spacings 1, 2 and 3
    do begin
      access_against(queue_counter(20, 2), patterns[attempt % 6], 20, 3, 2, rnd_range(1, 30));
      access_against(pg_counter(26, 2), patterns[(attempt + 2) % 6], 20, 3, 2, rnd_range(1, 30));
      attempt++;
      covered = 1;
      for (int distance = 1; distance <= 3; distance++) begin
        covered &= models[0].clear_before[0][distance] > 0 && models[0].clear_after[0][distance] > 0;
        covered &= models[0].clear_before[1][distance] > 0 && models[0].clear_after[1][distance] > 0;
      end
    end while (!covered && attempt < 30);
    for (int k = 0; k < 6; k++) begin
      access_against(headroom_counter(26, 2), patterns[k], 20, 3, 2, rnd_range(1, 30));
      access_against(iport_counter(3, 2), patterns[5 - k], 20, 3, 2, rnd_range(1, 30));
      access_against(eport_counter(2, 2), patterns[k], 20, 3, 2, rnd_range(1, 30));
    end
    release_all();
    wait_fifo_empty();

    // release at the xon point followed by an admission of the same pg in the next slot
    decide(request(10, 3, 3, 21, 100, 0), d);
    expect_that(d[8] && d[10:9] == 1, "pg 27 holds 100 shared cells");
    entry = admitted.pop_back();
    decide(request(11, 3, 3, 21, 60, 0), d);
    expect_that(d[8] && d[10:9] == 2 && d[15], "pg 27 paused by a headroom charge");
    headroom_entry = admitted.pop_back();
    cycle(0, 0, 1, headroom_entry);
    cycle(1, request(12, 3, 3, 21, 10, 0));
    wait_decisions();
    expect_that(last_decision[8] && last_decision[10:9] == 1 && !last_decision[15],
                "admission after the clearing release sees xoff clear");
    admitted.pop_back();

    // admission to headroom followed by a release of the same pg in the next slot
    decide(request(13, 3, 3, 21, 10, 0), d);
    entry = admitted.pop_back();
    cycle(1, request(14, 3, 3, 21, 60, 0));
    cycle(0, 0, 1, entry);
    wait_decisions();
    expect_that(last_decision[8] && last_decision[10:9] == 2 && last_decision[15], "headroom charge pauses pg 27");
    idle(4);
    expect_that(models[0].xoff[27], "release after the headroom charge leaves xoff set");
    release_all();
    wait_fifo_empty();
    expect_that(!models[0].xoff[27], "pg 27 clear after its releases");

    // xoff of slot n seen by an admission of the same pg at spacings 1, 2 and 3
    for (int spacing = 1; spacing <= 3; spacing++) begin
      bit [29:0] first_headroom;
      bit [29:0] shared_entry;
      decide(request(20, 3, 3, 21, 60, 0), d);
      expect_that(d[8] && d[10:9] == 2 && d[15], "pg 27 paused again");
      headroom_entry = admitted.pop_back();
      cycle(0, 0, 1, headroom_entry);
      idle(spacing - 1);
      cycle(1, request(21, 3, 3, 21, 10, 0));
      wait_decisions();
      expect_that(last_decision[8] && last_decision[10:9] == 1 && !last_decision[15],
                  $sformatf("xoff cleared by a release %0d slots earlier", spacing));
      shared_entry = admitted.pop_back();
      cycle(1, request(22, 3, 3, 21, 60, 0));
      idle(spacing - 1);
      cycle(1, request(23, 3, 3, 21, 10, 0));
      wait_decisions();
      expect_that(last_decision[8] && last_decision[10:9] == 2 && last_decision[15],
                  $sformatf("xoff set by an admission %0d slots earlier", spacing));
      first_headroom = admitted.pop_back();
      send_release(first_headroom);
      send_release(admitted.pop_back());
      send_release(shared_entry);
      wait_fifo_empty();
      expect_that(!models[0].xoff[27], "pg 27 clear between spacings");
    end

    // the two pgs of one headroom word in neighbouring slots
    for (int k = 0; k < 12; k++) begin
      cycle(1, request(k, 3, 4 + k % 2, 21, 5 + k, 0));
      if (k % 3 == 2 && admitted.size() > 0) begin
        cycle(0, 0, 1, admitted.pop_front());
      end
    end
    wait_decisions();
    for (int field = 0; field < 3; field++) begin
      touch_register(headroom_counter(28, field));
      touch_register(headroom_counter(29, field));
    end
    release_all();
    wait_fifo_empty();
    for (int field = 0; field < 3; field++) begin
      touch_register(headroom_counter(28, field));
      touch_register(headroom_counter(29, field));
    end

    for (int level = 0; level < 5; level++) begin
      for (int distance = 1; distance <= 3; distance++) begin
        expect_that(models[0].spacing[level][distance] > 0, $sformatf("level %0d at spacing %0d", level, distance));
      end
    end
    for (int distance = 1; distance <= 3; distance++) begin
      expect_that(models[0].clear_before[0][distance] > 0, $sformatf("queue update %0d before a clear", distance));
      expect_that(models[0].clear_after[0][distance] > 0, $sformatf("queue update %0d after a clear", distance));
      expect_that(models[0].clear_before[1][distance] > 0, $sformatf("pg update %0d before a clear", distance));
      expect_that(models[0].clear_after[1][distance] > 0, $sformatf("pg update %0d after a clear", distance));
    end
    $display("INFO watermark clears needed %0d attempts", attempt);
  endtask
  // pools

  task automatic read_pool_uses(int pool, int size);
    bit [31:0] value;
    read_register(16'h1240 + 16'(4 * pool), value);
    expect_that(value <= size, $sformatf("ingress use %0d of pool %0d within its size %0d", value, pool, size));
    read_register(16'h1260 + 16'(4 * pool), value);
    expect_that(value <= size, $sformatf("egress use %0d of pool %0d within its size %0d", value, pool, size));
  endtask

  // a negative size sets the headroom pool instead of pool 1. The outcome is 0 for admitted, 1 for dropped with
  // the reason given and 3 for a headroom shared charge.
  task automatic pool_pattern(string pattern, int size, int prio, int queue, int outcome, int reason, string what);
    int tag = 0;
    if (size < 0) begin
      set_headroom_size(-size);
    end else begin
      set_pool_size(1, size);
    end
    idle(4);
    for (int k = 0; k < pattern.len(); k++) begin
      if (pattern[k] == "A") begin
        cycle(1, request(tag++, 4, prio, queue == 35 ? 35 + k % 3 : queue, 127, 0));
      end else begin
        cycle();
      end
    end
    wait_decisions();
    case (outcome)
      0: expect_that(last_decision[8] && last_decision[14:12] == 0, what);
      1: expect_that(!last_decision[8] && last_decision[14:12] == reason, what);
      default: expect_that(last_decision[8] && last_decision[10:9] == 3, what);
    endcase
    release_all();
    wait_fifo_empty();
    set_headroom_size(500);
  endtask

  // a full egress pool, a release and then an admission at the spacing of the pattern
  task automatic pool_credit(string pattern, bit refused, string what);
    bit [15:0] d;
    bit [29:0] entry;
    set_pool_size(1, 200);
    decide(request(1, 4, 2, 35, 127, 0), d);
    decide(request(2, 4, 2, 36, 73, 0), d);
    entry = admitted.pop_back();
    idle(4);
    for (int k = 0; k < pattern.len(); k++) begin
      if (pattern[k] == "R") begin
        cycle(0, 0, 1, entry);
      end else if (pattern[k] == "A") begin
        cycle(1, request(3, 4, 2, 37, 60, 0));
      end else begin
        cycle();
      end
    end
    wait_decisions();
    expect_that(refused ? !last_decision[8] : last_decision[8], what);
    release_all();
    wait_fifo_empty();
  endtask

  task automatic test_pools();
    bit [15:0] d;
    bit [31:0] value;
    bit done;
    int reads;

    start_up();
    set_pool_size(0, 20'hfffff);
    set_pool_size(1, 80);
    set_pool_size(2, 20'hfffff);
    set_headroom_size(500);
    open_ports(4, 3);

    // a guarantee of 0 takes nothing, and a limit below the cell count refuses an empty account
    set_pg_profile(32, pg_profile_word(0, 0, 0, 4, 0));
    set_pg_profile(33, pg_profile_word(100, 0, 0, 4, 0));
    set_queue_profile(32, queue_profile_word(0, 7, 7, 7, 2));
    set_queue_profile(33, queue_profile_word(0, 0, 0, 0, 1));
    set_queue_profile(34, queue_profile_word(100, 7, 7, 7, 2));
    idle(4);
    decide(request(1, 4, 0, 32, 100, 0), d);
    expect_that(d[8] && d[10:9] == 1 && d[11] == 1, "100 cells with guarantees of 0 go to the shared accounts");
    decide(request(2, 4, 0, 33, 100, 0), d);
    expect_that(!d[8] && d[14:12] == 3, "100 cells against a queue threshold of 5 are dropped with reason 3");
    decide(request(3, 4, 1, 34, 100, 0), d);
    expect_that(d[8] && d[10:9] == 0 && d[11] == 0, "100 cells fill guarantees of 100 exactly");
    decide(request(4, 4, 1, 34, 1, 0), d);
    expect_that(d[8] && d[10:9] == 1 && d[11] == 1, "one more cell goes to the shared accounts");
    release_all();
    wait_fifo_empty();

    // pool checks against the charges of the two slots in flight, and not their credits
    set_pg_profile(34, pg_profile_word(0, 0, 0, 7, 0));
    set_pg_profile(35, pg_profile_word(0, 0, 0, 7, 1));
    set_pg_profile(36, pg_profile_word(0, 0, 0, 0, 3));
    for (int k = 35; k < 38; k++) begin
      set_queue_profile(k, queue_profile_word(0, 7, 7, 7, 1));
    end
    set_queue_profile(38, queue_profile_word(60000, 7, 7, 7, 2));
    pool_pattern("AAA", 300, 2, 35, 1, 5, "egress pool full at the third of three back-to-back packets");
    pool_pattern("AAA", 381, 2, 35, 0, 0, "egress pool exactly full at the third packet");
    pool_pattern("A_A", 200, 2, 35, 1, 5, "egress pool sees a charge two slots back");
    pool_pattern("AA", 200, 2, 35, 1, 5, "egress pool sees a charge one slot back");
    pool_pattern("A__A", 200, 2, 35, 1, 5, "egress pool sees a charge three slots back");
    pool_pattern("AAA", 300, 3, 38, 3, 0, "ingress pool full sends the third packet to headroom");
    pool_pattern("A_A", 200, 3, 38, 3, 0, "ingress pool sees a charge two slots back");
    pool_pattern("AAA", -300, 4, 38, 1, 2, "headroom pool full at the third packet");
    pool_pattern("AA", -200, 4, 38, 1, 2, "headroom pool sees a charge one slot back");
    pool_credit("RA", 1, "a credit one slot back is not counted");
    pool_credit("R_A", 1, "a credit two slots back is not counted");
    pool_credit("R__A", 0, "a credit three slots back is counted");
    set_pool_size(1, 80);
    set_headroom_size(500);

    // busy pool, with thresholds that change in every slot
    set_pool_size(3, 3000);
    for (int k = 0; k < 16; k++) begin
      set_pg_profile(40 + k, pg_profile_word(rnd_range(0, 20), 20, rnd_range(0, 31), rnd_range(2, 7), 3));
      set_queue_profile(40 + k, queue_profile_word(rnd_range(0, 30), rnd_range(3, 7), rnd_range(2, 6), rnd_range(0, 5), 3));
    end
    gen_port_base = 5;
    gen_ports = 2;
    gen_gap = 2;
    gen_back_to_back = 1;
    gen_release_percent = 40;
    gen_admissions = 1;
    gen_releases = 1;
    done = 0;
    reads = 0;
    fork
      begin
        idle(3000);
        done = 1;
      end
      begin
        while (!done) begin
          read_pool_uses(3, 3000);
          touch_register(16'h1280);
          reads++;
        end
      end
    join
    expect_that(reads > 20, "pool uses read during traffic");
    drain();
    read_pool_uses(3, 3000);

    // a size written below the use
    gen_release_percent = 0;
    gen_back_to_back = 0;
    stop_releases();
    gen_admissions = 1;
    while (models[0].ingress_use[3] < 1000) begin
      cycle();
    end
    stop_traffic();
    set_pool_size(3, 500);
    idle(20);
    read_register(16'h1400, value);
    expect_that(value[4], "pool size below use in the status");
    decide(request(5, 5, 0, 40, 10, 0), d);
    expect_that(!(d[8] && d[10:9] == 1), "no shared charge to a pool above its size");
    clear_status();
    idle(10);
    read_register(16'h1400, value);
    expect_that(value[4], "status bit 4 set again while the use exceeds the size");
    release_all();
    wait_fifo_empty();
    clear_status();
    idle(10);
    read_register(16'h1400, value);
    expect_that(!value[4], "status bit 4 clear after releases");
    set_pool_size(3, 3000);

    // limit writes against traffic on the port
    gen_release_percent = 50;
    gen_back_to_back = 1;
    gen_admissions = 1;
    gen_releases = 1;
    idle(200);
    for (int k = 0; k < 6; k++) begin
      set_port_limits(5, rnd_range(0, 2000), rnd_range(0, 2000));
      set_pool_size(3, rnd_range(500, 3000));
      idle(rnd_range(10, 60));
    end
    set_port_limits(5, 20'hfffff, 20'hfffff);
    set_pool_size(3, 3000);
    drain();
    read_pool_uses(3, 3000);

    // an egress port watermark that saturates
    set_pool_size(1, 20'hfffff);
    set_pool_size(2, 20'hfffff);
    open_ports(7, 3);
    for (int k = 0; k < 8; k++) begin
      set_queue_profile(56 + k, queue_profile_word(65535, 7, 7, 7, 2));
    end
    for (int k = 0; k < 16; k++) begin
      set_pg_profile(64 + k, pg_profile_word(2047, 0, 0, 7, 1));
    end
    for (int k = 0; k < 8300; k++) begin
      cycle(1, request(k, 8 + k % 2, (k / 2) % 8, 56 + (k / 16) % 8, 127, k % 3));
    end
    stop_traffic();
    read_register(eport_counter(7, 2), value);
    expect_that(value == 32'hfffff, "egress port watermark saturated");
    touch_register(eport_counter(7, 0));
    touch_register(eport_counter(7, 1));
    touch_register(queue_counter(56, 2));
    touch_register(iport_counter(8, 2));
    read_pool_uses(2, 20'hfffff);
  endtask

  // registers

  task automatic expect_error(bit write, bit [15:0] addr, bit [31:0] data, bit [2:0] size = 3'b010,
                              bit [2:0] burst = 3'd0);
    bit error;
    bit [31:0] rdata;
    ahb_transfer(write, addr, data, error, rdata, size, burst);
    expect_that(error, $sformatf("ERROR for %s %h size %0d burst %0d", write ? "write" : "read", addr, size, burst));
  endtask

  task automatic ahb_signals(bit select, bit [1:0] trans, bit [15:0] addr, bit write, bit forced = 0, bit ready = 1);
    @(negedge hclk);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'd0;
    hready_forced = forced;
    hready_value = ready;
  endtask

  // a write whose data phase carries the address phase of a read
  task automatic ahb_pipelined(bit [15:0] write_addr, bit [31:0] data, bit [15:0] read_addr);
    int target;
    @(negedge hclk);
    target = transfers_done + 2;
    ahb_hsel = 1;
    ahb_haddr = write_addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'd0;
    do begin
      @(posedge hclk);
    end while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hwdata = data;
    ahb_haddr = read_addr;
    ahb_hwrite = 0;
    do begin
      @(posedge hclk);
    end while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwdata = 32'(rnd());
    while (transfers_done < target) begin
      @(negedge hclk);
    end
  endtask

  task automatic profile_write_against(bit [15:0] addr, bit [31:0] word, string pattern, int queue, int sport,
                                       int prio);
    bit done = 0;
    int tag = 0;
    fork
      begin
        write_register(addr, word);
        done = 1;
      end
      begin
        int position = rnd_range(0, 11);
        while (!done) begin
          pattern_cycle(pattern, position, request(tag++, sport, prio, queue, 8, 0), 0);
          position++;
        end
        for (int k = 0; k < 8; k++) begin
          pattern_cycle(pattern, position, request(tag++, sport, prio, queue, 8, 0), 0);
          position++;
        end
      end
    join
    wait_decisions();
  endtask

  task automatic single_saturation(bit [29:0] entry, string level);
    bit [31:0] value;
    send_release(entry);
    wait_fifo_empty();
    read_register(16'h1400, value);
    expect_that(value[2], {"count saturation of the ", level, " alone"});
    clear_status();
  endtask

  task automatic test_registers();
    bit [15:0] d;
    bit [31:0] value;
    bit [15:0] unmapped[$] = '{16'h1210, 16'h121c, 16'h1224, 16'h123c, 16'h1250, 16'h125c, 16'h1270, 16'h127c,
                               16'h1284, 16'h12fc, 16'h1340, 16'h13fc, 16'h1404, 16'h1ffc, 16'h200c, 16'h3ffc,
                               16'h400c, 16'h600c, 16'h800c, 16'h840c, 16'h8800, 16'hfffc};
    bit [15:0] read_only[$] = '{16'h1240, 16'h126c, 16'h1280, 16'h1300, 16'h133c, 16'h2000, 16'h2004, 16'h2008,
                                16'h4000, 16'h6008, 16'h8000, 16'h8408};
    bit [29:0] entry;

    start_up();

    // values after reset
    foreach (read_only[k]) begin
      touch_register(read_only[k]);
    end
    touch_register(16'h0000);
    touch_register(16'h0ffc);
    touch_register(16'h1000);
    touch_register(16'h11fc);
    touch_register(16'h120c);
    touch_register(16'h1220);
    touch_register(16'h1400);

    // each port limit holds its own value
    for (int p = 0; p < 64; p++) begin
      set_port_limits(p, 32'(rnd()), 32'(rnd()));
    end
    for (int p = 0; p < 64; p++) begin
      touch_register(16'h1000 + 16'(4 * p));
      touch_register(16'h1100 + 16'(4 * p));
    end
    for (int p = 0; p < 64; p++) begin
      set_port_limits(p, 0, 0);
    end

    // every writable register reads back
    for (int k = 0; k < 4; k++) begin
      write_register(16'(4 * rnd_range(0, 511)), {4'(rnd()), 3'(rnd_range(0, 3)), 25'(rnd())});
      write_register(16'h0800 + 16'(4 * rnd_range(0, 511)), {3'(rnd_range(0, 3)), 29'(rnd())});
    end
    write_register(16'h0004, 32'hf000_0000 | queue_profile_word(123, 1, 2, 3, 1));
    touch_register(16'h0004);
    write_register(16'h1004, 32'hffff_ffff);
    touch_register(16'h1004);
    write_register(16'h11fc, 32'h1234_5678);
    touch_register(16'h11fc);
    for (int p = 0; p < POOLS; p++) begin
      write_register(16'h1200 + 16'(4 * p), 32'(rnd()));
      touch_register(16'h1200 + 16'(4 * p));
    end
    write_register(16'h1220, 32'hfff0_0123);
    touch_register(16'h1220);
    write_register(16'h1400, 32'hffff_ffff);
    touch_register(16'h1400);

    // transfers that end with ERROR and change nothing
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k], 0);
      expect_error(1, unmapped[k], 32'(rnd()));
    end
    foreach (read_only[k]) begin
      expect_error(1, read_only[k], 32'(rnd()));
      touch_register(read_only[k]);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_error(1, 16'h1008, 32'(rnd()), 3'(size));
        expect_error(0, 16'h1008, 0, 3'(size));
      end
    end
    for (int burst = 1; burst < 8; burst++) begin
      expect_error(1, 16'h1008, 32'(rnd()), 3'b010, 3'(burst));
      expect_error(0, 16'h1008, 0, 3'b010, 3'(burst));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, 16'h1008 + 16'(offset), 32'(rnd()));
      expect_error(0, 16'h1008 + 16'(offset), 0);
    end
    touch_register(16'h1008);

    // profile writes that name a missing pool or move an entry that holds shared cells
    for (int pool = POOLS; pool < 8; pool++) begin
      expect_error(1, 16'h0010, queue_profile_word(0, 7, 7, 7, pool));
      expect_error(1, 16'h0810, pg_profile_word(0, 0, 0, 7, pool));
    end
    touch_register(16'h0010);
    touch_register(16'h0810);
    configure_large();
    set_pg_profile(9, pg_profile_word(0, 0, 0, 7, 1));
    set_queue_profile(12, queue_profile_word(0, 7, 7, 7, 1));
    decide(request(1, 1, 1, 12, 30, 0), d);
    expect_that(d[8] && d[10:9] == 1 && d[11], "pg 9 and queue 12 hold shared cells");
    entry = admitted.pop_back();
    expect_error(1, 16'h0824, pg_profile_word(0, 0, 0, 7, 2));
    expect_error(1, 16'h0030, queue_profile_word(0, 7, 7, 7, 0));
    write_register(16'h0824, pg_profile_word(5, 10, 3, 6, 1));
    write_register(16'h0030, queue_profile_word(5, 6, 6, 6, 1));
    send_release(entry);
    wait_fifo_empty();
    write_register(16'h0824, pg_profile_word(0, 0, 0, 7, 2));
    write_register(16'h0030, queue_profile_word(0, 7, 7, 7, 3));
    touch_register(16'h0824);
    touch_register(16'h0030);

    // profile writes against admissions that read the profile
    write_register(16'h0034, queue_profile_word(0, 7, 7, 7, 3));
    write_register(16'h0828, pg_profile_word(0, 0, 0, 7, 2));
    for (int k = 0; k < 12; k++) begin
      string pattern = k % 3 == 0 ? "A_" : k % 3 == 1 ? "AA_" : "AAA_";
      profile_write_against(16'h0034, queue_profile_word(k % 2 ? 200 : 0, 7, 7, 7, 3), pattern, 13, 1, 2);
      profile_write_against(16'h0828, pg_profile_word(k % 2 ? 0 : 200, 0, 0, 7, 2), pattern, 13, 1, 2);
    end
    expect_that(models[0].landing[3] > 0 && models[0].landing[4] > 0,
                $sformatf("profile writes landing at edges 4 and 5 (%p)", models[0].landing));
    release_all();
    wait_fifo_empty();

    // bus cycles that are not transfers
    ahb_signals(1, IDLE, 16'h1000, 1);
    ahb_signals(1, BUSY, 16'h1000, 0);
    ahb_signals(0, NONSEQ, 16'h1000, 1);
    ahb_signals(1, NONSEQ, 16'h1000, 1, 1, 0);
    ahb_signals(1, SEQ, 16'h1000, 0, 1, 0);
    ahb_signals(0, IDLE, 16'h0000, 0);
    ahb_idle(4);
    touch_register(16'h1000);

    // address phase of a read in the data phase of a write
    ahb_pipelined(16'h100c, 32'h000a_bcde, 16'h100c);
    ahb_pipelined(16'h1300, 32'h0, 16'h100c);
    ahb_pipelined(16'h1010, 32'h0000_4321, 16'h1010);

    // status bits
    entry = {2'b00, 1'b1, 2'd1, 7'd9, 9'd12, 3'd1, 6'd1};
    send_release(entry);
    wait_fifo_empty();
    read_register(16'h1400, value);
    expect_that(value[3:2] == 2'b11, "release beyond the use sets the saturation bits");
    write_register(16'h1400, 32'h0);
    touch_register(16'h1400);
    write_register(16'h1400, 32'h4);
    touch_register(16'h1400);
    write_register(16'h1400, 32'h8);
    touch_register(16'h1400);

    // count saturation at one level alone: the headroom, then a queue and a pg beside fuller ones on their ports
    set_pg_profile(48, pg_profile_word(100, 0, 0, 0, 0));
    set_queue_profile(48, queue_profile_word(100, 0, 0, 0, 0));
    decide(request(2, 6, 0, 48, 10, 0), d);
    expect_that(d[8] && d[10:9] == 0 && !d[11], "pg 48 and queue 48 hold 10 minimum cells");
    admitted.delete();
    clear_status();
    single_saturation({2'b00, 1'b0, 2'd2, 7'd5, 9'd48, 3'd0, 6'd6}, "headroom");
    single_saturation({2'b00, 1'b0, 2'd0, 7'd3, 9'd49, 3'd0, 6'd6}, "queue");
    single_saturation({2'b00, 1'b0, 2'd0, 7'd2, 9'd48, 3'd1, 6'd6}, "pg");
  endtask
  // resets

  task automatic configure_traffic();
    configure_large();
    for (int k = 0; k < 16; k++) begin
      set_pg_profile(rnd_range(0, 63), pg_profile_word(rnd_range(0, 200), rnd_range(0, 100), rnd_range(0, 31),
                                                       rnd_range(0, 7), rnd_range(0, POOLS - 1)));
      set_queue_profile(rnd_range(0, 63), queue_profile_word(rnd_range(0, 300), rnd_range(0, 7), rnd_range(0, 7),
                                                             rnd_range(0, 7), rnd_range(0, POOLS - 1)));
    end
  endtask

  task automatic start_traffic();
    gen_port_base = 0;
    gen_ports = 8;
    gen_gap = 2;
    gen_release_percent = 100;
    gen_admissions = 1;
    gen_releases = 1;
  endtask

  // register traffic until the flag rises
  task automatic register_traffic(ref bit done);
    while (!done) begin
      case (rnd_range(0, 4))
        0: touch_register(queue_counter(rnd_range(0, 63), rnd_range(0, 2)));
        1: touch_register(pg_counter(rnd_range(0, 63), rnd_range(0, 2)));
        2: write_register(16'h1000 + 16'(4 * rnd_range(56, 63)), 32'(rnd()));
        3: touch_register(16'h1240 + 16'(4 * rnd_range(0, POOLS - 1)));
        default: ahb_idle(rnd_range(1, 6));
      endcase
    end
  endtask

  // rst_n asserted at a given clk cycle of a register transfer
  task automatic core_reset_in_transfer(int offset, bit write);
    bit error;
    bit [31:0] rdata;
    int id = transfer_ids + 1;
    fork
      ahb_transfer(write, 16'h1000 + 16'(4 * (offset % 8)), 32'(offset + 1), error, rdata);
      begin
        wait (data_phase.active && data_phase.id == id);
        repeat (offset) begin
          @(negedge clk);
        end
        core_reset();
      end
    join
    wait_ready();
  endtask

  task automatic test_core_reset();
    int released;
    bit [31:0] value;
    bit error;
    bit done;
    bit [29:0] entry;

    start_up();
    configure_traffic();
    for (int port = 0; port < 64; port++) begin
      set_port_limits(port, 20'hfffff - port, 20'hffff0 + port % 16);
    end
    start_traffic();
    keep_admitted = 1;

    // rst_n alone in mid-traffic, with register traffic on the fabric side
    done = 0;
    fork
      begin
        idle(400);
        core_reset();
        idle(300);
        done = 1;
      end
      register_traffic(done);
    join
    stop_traffic();
    stop_releases();

    // port limits written before the reset read 0
    for (int port = 0; port < 64; port++) begin
      touch_register(16'h1000 + 16'(4 * port));
      touch_register(16'h1100 + 16'(4 * port));
    end

    // first cycle after rst_n: an admission and an AHB transfer
    fork
      begin
        core_reset(CORE_RESET_CYCLES, 1, request(77, 2, 3, 20, 9, 0), 1, {2'b00, 1'b0, 2'd0, 7'd5, 9'd20, 3'd3, 6'd2});
        cycle();
      end
      begin
        @(posedge rst_n);
        ahb_transfer(0, 16'h1400, 0, error, value, 3'b010, 3'd0, 1);
        expect_that(error, "transfer in the first hclk cycle after rst_n gets ERROR");
      end
    join

    // the release of the first cycle and fifteen more fill the fifo while the initialiser owns the slots,
    // and the next is discarded
    for (int k = 0; k < 16; k++) begin
      cycle(0, 0, 1, {2'b00, 1'b0, 2'd0, 7'(k + 1), 9'(k), 3'd0, 6'd0});
    end
    qm_credits = 0;
    wait_ready();
    qm_credits = 0;
    idle(40);
    read_register(16'h1400, value);
    expect_that(value[1] && value[2], "fifo overflow and count saturation in the status");
    clear_status();

    // packets admitted before a reset are released after it
    configure_traffic();
    start_traffic();
    idle(200);
    stop_releases();
    idle(100);
    stop_traffic();
    core_reset();
    configure_traffic();
    idle(100);
    released = admitted.size();
    release_all();
    wait_fifo_empty();
    read_register(16'h1400, value);
    expect_that(value[2] && value[3], $sformatf("releases beyond the use set both saturation bits (status %h, %0d releases)",
                                                value, released));
    clear_status();
    keep_admitted = 0;
    admitted.delete();

    // a release arriving at the edge at which a full fifo lets an entry go
    qm_credits = 0;
    for (int k = 0; k < 16; k++) begin
      cycle(1, request(k, 0, 0, 0, 1, 0), 1, {2'b00, 1'b0, 2'd0, 7'd1, 9'd0, 3'd0, 6'd0});
    end
    cycle(1, request(16, 0, 0, 0, 1, 0));
    cycle(0, 0, 0, 0);
    cycle(1, request(17, 0, 0, 0, 1, 0), 1, {2'b00, 1'b0, 2'd0, 7'd1, 9'd0, 3'd0, 6'd0});
    cycle(1, request(18, 0, 0, 0, 1, 0), 1, {2'b00, 1'b0, 2'd0, 7'd1, 9'd0, 3'd0, 6'd0});
    wait_decisions();
    wait_fifo_empty();
    qm_credits = INIT_CREDITS;
    read_register(16'h1400, value);
    expect_that(value[1], "release discarded at a full fifo");
    expect_that(models[0].discarded_while_leaving > 0, "release discarded at the edge at which an entry leaves");
    clear_status();
    touch_register(16'h1400);

    // rst_n in every clk cycle of a register transfer
    for (int offset = 0; offset < 26; offset++) begin
      core_reset_in_transfer(offset, offset % 2);
      touch_register(16'h1000 + 16'(4 * (offset % 8)));
    end

    configure_traffic();
    start_traffic();
    idle(300);
    drain();
  endtask

  // hresetn asserted at a given hclk cycle of a write to a scratch register
  task automatic fabric_reset_in_transfer(int offset, bit [15:0] addr, bit write);
    bit error;
    bit [31:0] rdata;
    int id = transfer_ids + 1;
    fork
      ahb_transfer(write, addr, 32'(rnd()), error, rdata);
      begin
        wait (data_phase.active && data_phase.id == id);
        repeat (offset - 1) begin
          @(negedge hclk);
        end
        fabric_reset();
      end
    join
  endtask

  task automatic test_fabric_reset();
    bit [31:0] value;
    bit error;
    bit done;

    start_up();
    configure_traffic();
    start_traffic();

    // hresetn alone in mid-traffic
    done = 0;
    fork
      begin
        register_traffic(done);
      end
      begin
        ahb_idle(60);
        fabric_reset();
        ahb_idle(20);
        fabric_reset();
        done = 1;
      end
    join

    // first hclk cycle after hresetn
    fabric_reset();
    ahb_transfer(1, 16'h10f0, 32'h0005_a5a5, error, value, 3'b010, 3'd0, 1);
    expect_that(!error, "write in the first hclk cycle after hresetn completes");
    touch_register(16'h10f0);
    fabric_reset();
    ahb_transfer(0, 16'h10f0, 0, error, value, 3'b010, 3'd0, 1);
    expect_that(!error && value == 32'h0005_a5a5, "read in the first hclk cycle after hresetn completes");

    // hresetn in every hclk cycle of a transfer
    for (int offset = 1; offset <= 16; offset++) begin
      fabric_reset_in_transfer(offset, 16'h10fc, 1);
      touch_register(16'h10fc);
      fabric_reset_in_transfer(offset, queue_counter(rnd_range(0, 63), 2), 0);
      fabric_reset_in_transfer(offset, 16'h1210, 1);
    end
    drain();
  endtask

  task automatic junk_inputs(int cycles);
    hready_forced = 1;
    repeat (cycles) begin
      @(negedge clk);
      adm_req_valid = rnd_range(0, 2) == 0;
      adm_req_data = {rnd(), 8'(rnd())};
      rel_valid = rnd_range(0, 2) == 0;
      rel_data = 30'(rnd());
      ahb_hsel = rnd_range(0, 1);
      ahb_haddr = 16'(rnd());
      ahb_htrans = 2'(rnd());
      ahb_hwrite = rnd_range(0, 1);
      ahb_hsize = rnd_range(0, 3) == 0 ? 3'(rnd()) : 3'b010;
      ahb_hburst = rnd_range(0, 3) == 0 ? 3'(rnd()) : 3'd0;
      ahb_hwdata = rnd();
      hready_value = rnd_range(0, 3) != 0;
    end
  endtask

  task automatic quiet_inputs();
    @(negedge hclk);
    hready_forced = 0;
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    @(negedge clk);
    adm_req_valid = 0;
    adm_req_data = 0;
    rel_valid = 0;
    rel_data = 0;
  endtask

  // both resets started at a given hclk cycle of a transfer
  task automatic both_resets_in_transfer(int offset);
    bit error;
    bit [31:0] rdata;
    int id = transfer_ids + 1;
    fork
      ahb_transfer(1, 16'h10e0, 32'(offset), error, rdata);
      begin
        wait (data_phase.active && data_phase.id == id);
        repeat (offset - 1) begin
          @(negedge hclk);
        end
        fork
          core_reset();
          fabric_reset();
        join
      end
    join
    wait_ready();
    touch_register(16'h10e0);
  endtask

  task automatic test_both_resets();
    bit error;
    bit [31:0] value;

    // run from power-up with neither reset, then apply both at their minimum lengths
    rst_n = 1;
    hresetn = 1;
    junk_inputs(300);
    quiet_inputs();
    fork
      begin
        core_reset(CORE_RESET_CYCLES, 1, request(5, 1, 1, 9, 3, 0));
        cycle();
      end
      begin
        @(negedge hclk);
        hresetn = 0;
        repeat (FABRIC_RESET_CYCLES) begin
          @(negedge hclk);
        end
        hresetn = 1;
        ahb_transfer(0, 16'h1400, 0, error, value, 3'b010, 3'd0, 1);
        expect_that(error, "transfer during initialisation after both resets gets ERROR");
      end
    join
    cycle();
    wait_ready();

    configure_traffic();
    start_traffic();
    idle(200);

    // overlapping in each order
    fork
      core_reset();
      begin
        ahb_idle(5);
        fabric_reset();
      end
    join
    idle(300);
    fork
      fabric_reset(FABRIC_RESET_CYCLES + 8);
      begin
        idle(10);
        core_reset();
      end
    join
    stop_traffic();
    stop_releases();
    wait_ready();

    // both resets in every hclk cycle of a transfer
    for (int offset = 1; offset <= 12; offset++) begin
      both_resets_in_transfer(offset);
    end

    configure_traffic();
    start_traffic();
    idle(300);
    drain();
  endtask

  // initialisation

  task automatic test_init();
    bit error;
    bit [31:0] value;
    bit [29:0] entry;
    int count;

    fabric_reset();
    fork
      core_reset(CORE_RESET_CYCLES, 1, request(1, 0, 0, 0, 1, 0));
      begin
        @(posedge rst_n);
        ahb_transfer(0, 16'h1400, 0, error, value, 3'b010, 3'd0, 1);
        expect_that(error, "transfer in the first hclk cycle after rst_n gets ERROR");
      end
    join_any

    // requests in the first cycles, in consecutive cycles and at the end of initialisation
    cycle(1, request(2, 0, 0, 0, 1, 0));
    cycle(1, request(3, 1, 2, 3, 4, 1));
    count = 3;
    fork
      begin
        while (count < 250) begin
          cycle(1, request(count, count % 64, count % 8, count, 1 + count % 127, count % 4));
          idle(4);
          count += 5;
        end
        while (count < 260) begin
          cycle(1, request(count, 1, 1, 1, 1, 0));
          count++;
        end
      end
      begin
        ahb_idle(40);
        touch_register(16'h2000);
        write_register(16'h1000, 32'h55);
      end
    join
    wait_decisions();
    idle(20);
    expect_that(qm_credits == INIT_CREDITS, "sixteen credits after initialisation");

    // a release sent on the first credit, while the initial credits are still returned
    fork
      core_reset();
      begin
        @(posedge rst_n);
        while (qm_credits == 0) begin
          @(posedge clk);
        end
        cycle(0, 0, 1, {2'b00, 1'b0, 2'd0, 7'd1, 9'd3, 3'd2, 6'd1});
        cycle();
      end
    join
    wait_ready();
    idle(20);
    expect_that(qm_credits == INIT_CREDITS, "one credit for the early release on top of the sixteen");
    read_register(16'h1400, value);
    expect_that(value == 32'h5, "ready with count saturation after the early release");
    clear_status();
    touch_register(16'h1400);
    touch_register(16'h1000);
    touch_register(16'h1200);
    touch_register(16'h0800);
    touch_register(pg_counter(10, 0));
    touch_register(headroom_counter(10, 2));

    // reset in the middle of initialisation starts it again
    fork
      core_reset();
      begin
        @(posedge rst_n);
        idle(100);
        core_reset();
      end
    join
    for (int k = 0; k < 300; k++) begin
      cycle(k % 3 == 0, request(k, 2, 2, 2, 2, 0));
    end
    wait_decisions();
    idle(20);
    expect_that(qm_credits == INIT_CREDITS, "sixteen credits after the restarted initialisation");
  endtask

  // random traffic and register accesses

  task automatic random_register_access();
    bit error;
    bit [31:0] value;
    case (rnd_range(0, 13))
      0: touch_register(queue_counter(rnd_range(0, 63), rnd_range(0, 2)));
      1: touch_register(pg_counter(rnd_range(0, 63), rnd_range(0, 2)));
      2: touch_register(headroom_counter(rnd_range(0, 63), rnd_range(0, 2)));
      3: touch_register(iport_counter(rnd_range(0, 7), rnd_range(0, 2)));
      4: touch_register(eport_counter(rnd_range(0, 7), rnd_range(0, 2)));
      5: touch_register(16'h1240 + 16'(rnd_range(0, 2) * 32 + 4 * rnd_range(0, POOLS - 1)));
      6: touch_register(16'h1300 + 16'(4 * rnd_range(0, 1)));
      7: set_pg_profile(rnd_range(0, 63), pg_profile_word(rnd_range(0, 300), rnd_range(0, 300), rnd_range(0, 31),
                                                          rnd_range(0, 7), rnd_range(0, POOLS)));
      8: set_queue_profile(rnd_range(0, 63), queue_profile_word(rnd_range(0, 400), rnd_range(0, 7), rnd_range(0, 7),
                                                                rnd_range(0, 7), rnd_range(0, POOLS)));
      9: set_port_limits(rnd_range(0, 7), rnd_range(0, 6000), rnd_range(0, 6000));
      10: set_pool_size(rnd_range(0, POOLS - 1), rnd_range(1000, 30000));
      11: set_headroom_size(rnd_range(100, 1000));
      12: begin
        case (rnd_range(0, 3))
          0: ahb_transfer(rnd_range(0, 1), 16'h1800, 0, error, value);
          1: ahb_transfer(1, 16'h2000, 0, error, value);
          2: ahb_transfer(0, 16'h1000, 0, error, value, 3'b001);
          default: ahb_transfer(0, 16'h1002, 0, error, value);
        endcase
      end
      default: touch_register(16'(4 * rnd_range(0, 63)));
    endcase
  endtask

  task automatic test_random();
    bit done;

    start_up();
    for (int p = 0; p < POOLS; p++) begin
      set_pool_size(p, rnd_range(1, 3) == 1 ? 20'hfffff : rnd_range(2000, 30000));
    end
    set_headroom_size(rnd_range(200, 1000));
    for (int port = 0; port < 8; port++) begin
      set_port_limits(port, rnd_range(1000, 20000), rnd_range(1000, 20000));
    end
    for (int k = 0; k < 24; k++) begin
      set_pg_profile(rnd_range(0, 63), pg_profile_word(rnd_range(0, 300), rnd_range(0, 300), rnd_range(0, 31),
                                                       rnd_range(0, 7), rnd_range(0, POOLS - 1)));
      set_queue_profile(rnd_range(0, 63), queue_profile_word(rnd_range(0, 400), rnd_range(0, 7), rnd_range(0, 7),
                                                             rnd_range(0, 7), rnd_range(0, POOLS - 1)));
    end

    gen_port_base = 0;
    gen_ports = 8;
    gen_gap = 2;
    gen_back_to_back = 1;
    gen_junk = 1;
    gen_release_percent = rnd_range(50, 100);
    gen_admissions = 1;
    gen_releases = 1;
    done = 0;
    fork
      begin
        for (int phase = 0; phase < 4; phase++) begin
          gen_release_percent = rnd_range(30, 100);
          gen_cells = rnd_range(1, 3) == 1 ? 16 : 127;
          idle(1500);
        end
        done = 1;
      end
      begin
        while (!done) begin
          random_register_access();
          ahb_idle(rnd_range(0, 4));
        end
      end
    join
    drain();
    for (int port = 0; port < 8; port++) begin
      touch_register(iport_counter(port, 0));
      touch_register(eport_counter(port, 0));
    end
    for (int k = 0; k < 16; k++) begin
      touch_register(16'h1300 + 16'(4 * k));
    end
  endtask

  // limits at exact fit, every bank and nearly full pools

  // sends the requests at one spacing and returns their decisions in order
  task automatic burst(bit [39:0] requests[$], int spacing, output bit [15:0] decisions[$]);
    decision_log.delete();
    log_decisions = 1;
    foreach (requests[k]) begin
      cycle(1, requests[k]);
      idle(spacing - 1);
    end
    wait_decisions();
    log_decisions = 0;
    decisions = decision_log;
  endtask

  function automatic bit charged(bit [15:0] decision, int ingress, int egress);
    return decision[8] && decision[10:9] == 2'(ingress) && decision[11] == 1'(egress);
  endfunction

  function automatic bit dropped(bit [15:0] decision, int reason);
    return !decision[8] && decision[14:12] == 3'(reason);
  endfunction

  // a first packet, then one cell over the limit and exactly at it, for the port limits and the guarantees.
  // The spacing decides whether the later packets see the first one through forwarding or through the macro.
  task automatic exact_fits();
    int limits[6] = '{100, 101, 130, 64, 77, 250};
    int uses[6] = '{2, 7, 5, 1, 30, 124};
    int spacings[6] = '{2, 5, 1, 3, 2, 5};
    bit [39:0] requests[$];
    bit [15:0] d[$];

    set_pool_size(0, 20'hfffff);
    set_headroom_size(0);
    for (int k = 0; k < 6; k++) begin
      int sport = 11 + k;
      int eport = 27 + k;
      int limit = limits[k];
      int used = uses[k];
      int over = limit - used + 1;
      int exact = limit - used;
      string what = $sformatf("limit %0d after %0d cells at spacing %0d", limit, used, spacings[k]);

      set_port_limits(sport, limit, 20'hfffff);
      set_port_limits(eport, 20'hfffff, limit);
      set_pg_profile(8 * sport, pg_profile_word(0, 0, 0, 7, 0));
      set_pg_profile(8 * sport + 1, pg_profile_word(0, 0, 0, 7, 0));
      set_pg_profile(8 * sport + 3, pg_profile_word(0, limit, 0, 7, 0));
      set_pg_profile(8 * eport, pg_profile_word(2047, 0, 0, 7, 0));
      set_pg_profile(8 * eport + 2, pg_profile_word(limit, 0, 0, 7, 0));
      set_queue_profile(8 * sport, queue_profile_word(65535, 7, 7, 7, 0));
      set_queue_profile(8 * sport + 1, queue_profile_word(limit, 7, 7, 7, 0));
      set_queue_profile(8 * eport, queue_profile_word(0, 7, 7, 7, 0));
      idle(4);

      // ingress port limit
      requests = '{request(1, sport, 0, 8 * sport, used, 0), request(2, sport, 1, 8 * sport, over, 0),
                   request(3, sport, 1, 8 * sport, exact, 0)};
      burst(requests, spacings[k], d);
      expect_that(charged(d[0], 1, 0) && dropped(d[1], 2) && charged(d[2], 1, 0), {"ingress port ", what});

      // egress port limit
      requests = '{request(4, eport, 0, 8 * eport, used, 1), request(5, eport, 0, 8 * eport, over, 2),
                   request(6, eport, 0, 8 * eport, exact, 3)};
      burst(requests, spacings[k], d);
      expect_that(charged(d[0], 0, 1) && dropped(d[1], 4) && charged(d[2], 0, 1), {"egress port ", what});

      // pg minimum guarantee
      requests = '{request(7, eport, 2, 8 * sport, used, 0), request(8, eport, 2, 8 * sport, over, 0),
                   request(9, eport, 2, 8 * sport, exact, 0)};
      burst(requests, spacings[k], d);
      expect_that(charged(d[0], 0, 0) && charged(d[1], 1, 0) && charged(d[2], 0, 0), {"pg minimum ", what});

      // queue minimum guarantee
      requests = '{request(10, eport, 0, 8 * sport + 1, used, 0), request(11, eport, 0, 8 * sport + 1, over, 0),
                   request(12, eport, 0, 8 * sport + 1, exact, 0)};
      burst(requests, spacings[k], d);
      expect_that(charged(d[0], 0, 0) && charged(d[1], 0, 1) && charged(d[2], 0, 0), {"queue minimum ", what});

      // headroom guarantee, behind a full ingress port
      requests = '{request(13, sport, 3, 8 * sport, used, 0), request(14, sport, 3, 8 * sport, over, 0),
                   request(15, sport, 3, 8 * sport, exact, 0)};
      burst(requests, spacings[k], d);
      expect_that(charged(d[0], 2, 0) && dropped(d[1], 2) && charged(d[2], 2, 0), {"headroom minimum ", what});

      touch_register(iport_counter(sport, 0));
      touch_register(eport_counter(eport, 0));
    end
    release_all();
    wait_fifo_empty();
  endtask

  // thresholds of alpha 2, 4 and 8 just below the pool size, on both sides of every pool
  task automatic full_pool_thresholds();
    int alphas[3] = '{5, 6, 7};
    int sizes[3] = '{1300, 1000, 1000};
    bit [39:0] requests[$];
    bit [15:0] d[$];

    set_headroom_size(0);
    open_ports(40, 2);
    for (int p = 0; p < POOLS; p++) begin
      set_queue_profile(8 * 40 + p, queue_profile_word(65535, 0, 0, 0, p));
      set_pg_profile(8 * 41 + p, pg_profile_word(2047, 0, 0, 0, p));
    end
    for (int a = 0; a < 3; a++) begin
      for (int p = 0; p < POOLS; p++) begin
        set_pool_size(p, sizes[a]);
        set_pg_profile(8 * 40 + p, pg_profile_word(0, 200, 0, alphas[a], p));
        set_queue_profile(8 * 41 + p, queue_profile_word(0, alphas[a], alphas[a], alphas[a], p));
      end
      idle(4);
      for (int p = 0; p < POOLS; p++) begin
        string what = $sformatf("pool %0d of %0d cells with alpha code %0d", p, sizes[a], alphas[a]);

        // 889 cells fit the threshold and 989 do not
        requests.delete();
        for (int k = 0; k < 7; k++) begin
          requests.push_back(request(k, 40, p, 8 * 40 + p, 127, k % 4));
        end
        requests.push_back(request(7, 40, p, 8 * 40 + p, 100, 0));
        burst(requests, 4, d);
        expect_that(charged(d[6], 1, 0) && charged(d[7], 2, 0) && d[7][15], {"ingress threshold of ", what});

        requests.delete();
        for (int k = 0; k < 7; k++) begin
          requests.push_back(request(k, 41, p, 8 * 41 + p, 127, k % 4));
        end
        requests.push_back(request(7, 41, p, 8 * 41 + p, 100, a % 3));
        burst(requests, 4, d);
        expect_that(charged(d[6], 0, 1) && dropped(d[7], 3), {"egress threshold of ", what});
        touch_register(16'h1240 + 16'(4 * p));
        touch_register(16'h1260 + 16'(4 * p));
      end
      release_all();
      wait_fifo_empty();
    end
  endtask

  // every bank of the queue, pg and headroom levels holds one entry at address 42 and one at 85 (headroom words
  // 21 and 42), with counts that differ between banks, so that a write that lands in the wrong bank or at the
  // wrong word shows in the read-back. The headroom pool passes 2,048 cells on the way.
  task automatic bank_entries();
    int entries[8];
    bit [15:0] d[$];
    bit [39:0] requests[$];

    for (int k = 0; k < 8; k++) begin
      entries[k] = 128 * (k / 2) + (k % 2 ? 85 : 42);
    end
    set_pool_size(0, 20'hfffff);
    set_pool_size(2, 0);
    set_headroom_size(20'hfffff);
    foreach (entries[k]) begin
      set_pg_profile(entries[k], pg_profile_word(60, 100, 0, 4, 2));
      set_queue_profile(entries[k], queue_profile_word(60000, 4, 4, 4, 0));
    end
    idle(4);

    // pg minimum, then headroom minimum with xoff
    foreach (entries[k]) begin
      int g = entries[k];
      requests = '{request(2 * k, g / 8, g % 8, g, 20 + 3 * k, 0), request(2 * k + 1, g / 8, g % 8, g, 45 + k, 1)};
      burst(requests, 1 + k % 3, d);
      expect_that(charged(d[0], 0, 0) && charged(d[1], 2, 0) && d[1][15], $sformatf("entry %0d in its bank", g));
    end

    // headroom shared, 381 cells for each pg
    for (int round = 0; round < 3; round++) begin
      requests.delete();
      foreach (entries[k]) begin
        int g = entries[k];
        requests.push_back(request(16 + k, g / 8, g % 8, g, 127, 2));
      end
      burst(requests, 2, d);
      foreach (d[k]) begin
        expect_that(charged(d[k], 3, 0), $sformatf("headroom shared charge of pg %0d", entries[k]));
      end
      touch_register(16'h1280);
    end
    expect_that(models[0].headroom_use > 2048, "headroom pool use above 2,048 cells");

    // read back every level, the other half of each headroom word and the profiles
    for (int pass = 0; pass < 2; pass++) begin
      foreach (entries[k]) begin
        int g = entries[k];
        for (int field = 0; field < 3; field++) begin
          touch_register(queue_counter(g, field));
          touch_register(pg_counter(g, field));
          touch_register(headroom_counter(g, field));
          touch_register(headroom_counter(g ^ 1, field));
        end
        touch_register(iport_counter(g / 8, 0));
        touch_register(iport_counter(g / 8, 1));
        touch_register(eport_counter(g / 8, 1));
        touch_register(16'(4 * g));
        touch_register(16'h0800 + 16'(4 * g));
      end
      touch_register(16'h1280);
      for (int word = 0; word < 16; word++) begin
        touch_register(16'h1300 + 16'(4 * word));
      end
      release_all();
      wait_fifo_empty();
    end
  endtask

  // a queue is filled to 2^20 - 1 shared cells. Releases of packets that were never admitted, from another queue
  // and pg of the same pool, keep the pool use low enough for a threshold of 2^20 - 1. Releases of 1, 2, 4 ... 64
  // cells then leave the queue at 2^20 - 2^k in turn while a profile write moves it to another pool, which must
  // be refused because its shared use is never zero.
  task automatic full_queue();
    int queue = 8 * 44;
    int fake_queue = 8 * 46;
    bit [29:0] fake = {2'b00, 1'b1, 2'd1, 7'd127, 9'(fake_queue), 3'd1, 6'd45};
    longint last_edge;
    bit [15:0] d;
    bit error;
    bit [31:0] rdata;

    set_pool_size(1, 20'hfffff);
    open_ports(44, 3);
    set_queue_profile(queue, queue_profile_word(0, 7, 7, 7, 1));
    set_queue_profile(fake_queue, queue_profile_word(0, 7, 7, 7, 1));
    set_pg_profile(8 * 45, pg_profile_word(0, 0, 0, 7, 1));
    set_pg_profile(8 * 45 + 1, pg_profile_word(0, 0, 0, 7, 1));
    idle(4);

    // the model runs one request behind, so the last packets may overshoot and be dropped
    last_edge = clk_edge + 12000;
    while (models[0].queue_shared[queue] < 20'hfffff && clk_edge < last_edge) begin
      int need = 20'hfffff - models[0].queue_shared[queue];
      if (models[0].egress_use[1] > 20'hc0000 && qm_credits > 0) begin
        cycle(0, 0, 1, fake);
      end else begin
        cycle(1, request(0, 45, 0, queue, need < 127 ? need : 127, 0));
      end
    end
    wait_decisions();
    wait_fifo_empty();
    admitted.delete();
    expect_that(models[0].queue_shared[queue] == 20'hfffff, "queue 352 holds 2^20 - 1 shared cells");

    for (int attempt = 0; attempt < 3; attempt++) begin
      int id = transfer_ids + 1;
      fork
        ahb_transfer(1, 16'(4 * queue), queue_profile_word(0, 7, 7, 7, 2), error, rdata);
        begin
          wait (data_phase.active && data_phase.id == id);
          for (int k = 0; k < 7; k++) begin
            cycle(0, 0, 1, {2'b00, 1'b1, 2'd1, 7'(1 << k), 9'(queue), 3'd0, 6'd45});
          end
        end
      join
      expect_that(error, "pool change refused while the shared use is 2^20 - 2^k");
      wait_fifo_empty();
      decide(request(attempt, 45, 0, queue, 127, 0), d);
      admitted.delete();
    end
    touch_register(queue_counter(queue, 0));
    touch_register(queue_counter(queue, 2));
    touch_register(16'(4 * queue));
  endtask

  task automatic test_extremes();
    start_up();
    exact_fits();
    full_pool_thresholds();
    bank_entries();
    full_queue();
  endtask

  // watchdog and verdict

  function automatic void finish_run();
    $display("INFO %s: %0d clk edges, %0d decisions, %0d OKAY and %0d ERROR transfers, %0d candidate models left",
             test_name, clk_edge, decisions_seen, okay_count, error_count, models.size());
    foreach (delay_seen[d]) begin
      $display("INFO register slot %0d clk edges after the first data-phase cycle: %0d transfers", d, delay_seen[d]);
    end
    if (ambiguous_transfers > 0) begin
      $display("INFO %0d transfers left more than one register slot placement open", ambiguous_transfers);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    #(100us);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    bac_model first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_state = 32'h9e37_79b9 ^ 32'(seed * 32'h0101_0101) ^ 32'(test_name.len() * 32'h0001_0003);
    first = new("model");
    models.push_back(first);
    if (!(test_name inside {"workload", "pfc", "forwarding", "pools", "core_reset", "fabric_reset", "both_resets",
                            "registers", "init", "random", "extremes"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    run_started = 1;
  end

  // one process for each test keeps the generated code of each small

  task automatic end_test();
    idle(8);
    finish_run();
  endtask

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pfc") begin
      test_pfc();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "forwarding") begin
      test_forwarding();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pools") begin
      test_pools();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "both_resets") begin
      test_both_resets();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "init") begin
      test_init();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "extremes") begin
      test_extremes();
      end_test();
    end
  end


endmodule
