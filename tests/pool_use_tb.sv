`timescale 1ns/1ps

// Service pool uses above 2^19 cells, and a release from them.
//
// One PG (source port 1, priority group 0) in ingress pool 1 and one queue
// (queue 16, egress port 2) in egress pool 2, both with guarantees of 0 and
// alpha code 7, take 127-cell packets at one request every other cycle until
// both pool uses hold more than 2^19 cells and a packet. Every decision must
// admit to both shared accounts, so each use is the sum of the cells admitted.
// One release of a packet then credits both pools, and each use must read the
// sum less its cells ("Specification: saddleback-bac", sections "Formats" and
// "Pools and dynamic thresholds"; "Interface: saddleback-bac", section
// "Registers"). The expected figures are counted here from the decisions; the
// reference model is not used.
module pool_use_tb;

  localparam int PACKETS = 4200;
  localparam int CELLS = 127;
  localparam int SPORT = 1;
  localparam int PRIO = 0;
  localparam int QUEUE = 16;
  localparam int INGRESS_POOL = 1;
  localparam int EGRESS_POOL = 2;
  localparam real HCLK_HALF_NS = 1.25;
  localparam real HCLK_OFFSET_NS = 0.333;
  localparam int AHB_MAX_CYCLES = 64;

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

  logic rst_n = 0;
  logic hresetn = 0;
  logic adm_req_valid = 0;
  logic [39:0] adm_req_data = 0;
  wire adm_dec_valid;
  wire [15:0] adm_dec_data;
  logic rel_valid = 0;
  logic [29:0] rel_data = 0;
  wire rel_credit;
  wire [511:0] pfc_xoff;
  wire [8:0] scan_out;
  logic ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  bac dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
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
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL at %0t: %s", $time, message);
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    #(60us);
    fail("watchdog expired");
    finish_run();
  end

  // credits held by the queue manager, and the decisions seen
  int credits = 0;
  int decisions = 0;
  int ingress_shared_cells = 0;
  int egress_shared_cells = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      credits <= 0;
    end else if (rel_credit === 1'b1) begin
      credits <= credits + (rel_valid ? 0 : 1);
    end else if (rel_valid) begin
      credits <= credits - 1;
    end
    if (adm_dec_valid === 1'b1) begin
      decisions <= decisions + 1;
      if (adm_dec_data[8] !== 1'b1 || adm_dec_data[10:9] !== 2'd1 || adm_dec_data[11] !== 1'b1) begin
        fail($sformatf("decision %0d: %h, expected an admission to the PG and queue shared accounts", decisions,
                       adm_dec_data));
      end
      if (adm_dec_data[8] === 1'b1 && adm_dec_data[10:9] === 2'd1) begin
        ingress_shared_cells <= ingress_shared_cells + CELLS;
      end
      if (adm_dec_data[8] === 1'b1 && adm_dec_data[11] === 1'b1) begin
        egress_shared_cells <= egress_shared_cells + CELLS;
      end
    end
  end

  // one single transfer, OKAY expected
  task automatic ahb_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_MAX_CYCLES) begin
      @(negedge hclk);
      waited++;
    end
    rdata = ahb_hrdata;
    if (waited >= AHB_MAX_CYCLES) begin
      fail($sformatf("%s %h: no response within %0d hclk cycles", write ? "write" : "read", addr, AHB_MAX_CYCLES));
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("%s %h: ERROR response", write ? "write" : "read", addr));
    end
  endtask

  task automatic write_register(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    ahb_access(1, addr, data, unused);
  endtask

  task automatic read_register(bit [15:0] addr, output bit [31:0] data);
    ahb_access(0, addr, 0, data);
  endtask

  function automatic bit [39:0] request(int tag);
    return {5'd0, 2'd0, 7'(CELLS), 9'(QUEUE), 3'(PRIO), 6'(SPORT), 8'(tag)};
  endfunction

  bit [31:0] ingress_use;
  bit [31:0] egress_use;
  bit [31:0] value;
  int expected_ingress;
  int expected_egress;

  initial begin
    // both resets, then the 16 credits at the end of initialisation
    repeat (32) @(negedge clk);
    rst_n = 1;
    hresetn = 1;
    while (credits < 16) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    write_register(16'h1000 + 16'(4 * SPORT), 32'hfffff);
    write_register(16'h1100 + 16'(4 * (QUEUE / 8)), 32'hfffff);
    write_register(16'h1200 + 16'(4 * INGRESS_POOL), 32'hfffff);
    write_register(16'h1200 + 16'(4 * EGRESS_POOL), 32'hfffff);
    // PG profile: pool, alpha 7, XON offset 0, headroom guarantee 0, guarantee 0
    write_register(16'h0800 + 16'(4 * (8 * SPORT + PRIO)), {3'(INGRESS_POOL), 3'd7, 5'd0, 10'd0, 11'd0});
    // queue profile: pool, alpha 7 for red, yellow and green, guarantee 0
    write_register(16'(4 * QUEUE), {4'd0, 3'(EGRESS_POOL), 3'd7, 3'd7, 3'd7, 16'd0});
    repeat (8) @(negedge clk);

    for (int k = 0; k < PACKETS; k++) begin
      @(negedge clk);
      adm_req_valid = 1;
      adm_req_data = request(k);
      @(negedge clk);
      adm_req_valid = 0;
      adm_req_data = 0;
    end
    repeat (10) @(negedge clk);
    if (decisions != PACKETS) begin
      fail($sformatf("%0d decisions for %0d requests", decisions, PACKETS));
    end

    read_register(16'h1240 + 16'(4 * INGRESS_POOL), ingress_use);
    read_register(16'h1260 + 16'(4 * EGRESS_POOL), egress_use);
    if (ingress_use != 32'(ingress_shared_cells)) begin
      fail($sformatf("ingress use of pool %0d: expected %0d, seen %0d", INGRESS_POOL, ingress_shared_cells,
                     ingress_use));
    end
    if (egress_use != 32'(egress_shared_cells)) begin
      fail($sformatf("egress use of pool %0d: expected %0d, seen %0d", EGRESS_POOL, egress_shared_cells, egress_use));
    end
    if (ingress_shared_cells < (1 << 19) + CELLS || egress_shared_cells < (1 << 19) + CELLS) begin
      fail($sformatf("scenario not reached: uses of %0d and %0d cells, not above 2^19 cells and a packet",
                     ingress_shared_cells, egress_shared_cells));
    end

    // one release of a packet charged to both shared accounts
    expected_ingress = ingress_shared_cells - CELLS;
    expected_egress = egress_shared_cells - CELLS;
    while (credits == 0) begin
      @(negedge clk);
    end
    rel_valid = 1;
    rel_data = {2'b00, 1'b1, 2'd1, 7'(CELLS), 9'(QUEUE), 3'(PRIO), 6'(SPORT)};
    @(negedge clk);
    rel_valid = 0;
    rel_data = 0;
    repeat (20) @(negedge clk);

    read_register(16'h1240 + 16'(4 * INGRESS_POOL), value);
    if (value != 32'(expected_ingress)) begin
      fail($sformatf("ingress use of pool %0d after a release of %0d cells from %0d: expected %0d, seen %0d",
                     INGRESS_POOL, CELLS, ingress_use, expected_ingress, value));
    end
    read_register(16'h1260 + 16'(4 * EGRESS_POOL), value);
    if (value != 32'(expected_egress)) begin
      fail($sformatf("egress use of pool %0d after a release of %0d cells from %0d: expected %0d, seen %0d",
                     EGRESS_POOL, CELLS, egress_use, expected_egress, value));
    end
    // ready, and no overflow, saturation or size below use
    read_register(16'h1400, value);
    if (value[4:0] != 5'b00001) begin
      fail($sformatf("status %h after the release, expected bits 4 to 0 at 00001", value));
    end
    $display("INFO pool_use: %0d decisions, ingress use %0d and egress use %0d before the release", decisions,
             ingress_use, egress_use);
    repeat (8) @(negedge clk);
    finish_run();
  end

endmodule
