`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 9;
  localparam integer MARGIN = 100;
  localparam integer MAX_BITS = 8192;
  localparam integer REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b1;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // functional inputs held quiet
  reg adm_req_valid = 1'b0;
  reg [39:0] adm_req_data = 40'd0;
  reg rel_valid = 1'b0;
  reg [29:0] rel_data = 30'd0;
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd0;
  reg [2:0] ahb_hburst = 3'd0;
  reg [3:0] ahb_hprot = 4'd0;
  reg ahb_hmastlock = 1'b0;
  reg ahb_hready = 1'b1;
  reg [31:0] ahb_hwdata = 32'd0;

  wire adm_dec_valid;
  wire [15:0] adm_dec_data;
  wire rel_credit;
  wire [511:0] pfc_xoff;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  bac dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .adm_req_valid(adm_req_valid),
    .adm_req_data(adm_req_data),
    .adm_dec_valid(adm_dec_valid),
    .adm_dec_data(adm_dec_data),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_credit(rel_credit),
    .pfc_xoff(pfc_xoff),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // both shift clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  integer length [0:CHAINS-1];
  integer out_inverted [0:CHAINS-1];
  reg pattern [0:CHAINS*MAX_BITS-1];
  reg observed [0:CHAINS*MAX_BITS-1];
  reg misplaced [0:CHAINS*MAX_BITS-1];
  integer flop_errors [0:CHAINS-1];

  integer pattern_bits;
  integer shifted;
  integer cycles;
  integer seed;
  integer failures;
  reg [31:0] word;

  `include "chains.svh"

  // flop state after each shift of the last MARGIN + 1 cycles of the pattern
  // One snapshot misses two flops swapped in the chain file whenever they hold equal
  // bits, so every flop is compared after each of those shifts and counted once.
  task check_flop(input integer chain, input integer position, input reg qn, input integer inverted, input string name);
    reg expected;
    begin
      expected = pattern[chain*MAX_BITS + shifted - 1 - position] ^ inverted[0];
      if (qn !== ~expected && misplaced[chain*MAX_BITS + position] !== 1'b1) begin
        misplaced[chain*MAX_BITS + position] = 1'b1;
        if (flop_errors[chain] < REPORT_LIMIT) begin
          $display("     chain %0d position %0d (%0s) holds %b, expected %b after %0d bits", chain, position, name, ~qn,
                   expected, shifted);
        end
        flop_errors[chain] = flop_errors[chain] + 1;
      end
    end
  endtask

  // wrong bits at scan_out for one length and inversion
  function integer misses(input integer chain, input integer delay, input integer inverted);
    integer cycle;
    begin
      misses = 0;
      for (cycle = delay; cycle < delay + pattern_bits && cycle < cycles; cycle = cycle + 1) begin
        if (observed[chain*MAX_BITS + cycle] !== (pattern[chain*MAX_BITS + cycle - delay] ^ inverted[0])) begin
          misses = misses + 1;
        end
      end
    end
  endfunction

  integer chain;
  integer cycle;
  integer longest;
  integer errors;
  integer unknown;
  integer delay;
  integer inverted;
  integer found;

  initial begin
    load_chains;
    failures = 0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      flop_errors[chain] = 0;
    end
    pattern_bits = longest + MARGIN;
    cycles = pattern_bits + longest;
    if (cycles > MAX_BITS) begin
      $display("FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_BITS);
      $finish;
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (cycle = 0; cycle < pattern_bits; cycle = cycle + 1) begin
        word = $random(seed);
        pattern[chain*MAX_BITS + cycle] = word[0];
      end
    end

    // shift
    // scan_out is sampled and scan_in driven at the falling edge, away from the shifting edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain*MAX_BITS + cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_bits ? pattern[chain*MAX_BITS + cycle] : 1'b0;
      end
      if (cycle >= longest && cycle <= pattern_bits) begin
        shifted = cycle;
        check_flops;
      end
    end

    // verdict per chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = misses(chain, length[chain], out_inverted[chain]);
      unknown = 0;
      for (cycle = length[chain]; cycle < length[chain] + pattern_bits; cycle = cycle + 1) begin
        if (observed[chain*MAX_BITS + cycle] !== 1'b0 && observed[chain*MAX_BITS + cycle] !== 1'b1) begin
          unknown = unknown + 1;
        end
      end
      if (errors == 0 && unknown == 0 && flop_errors[chain] == 0) begin
        $display("ok   chain %0d: %0d flops, %0d bits shifted through, output inverted %0d",
                 chain, length[chain], pattern_bits, out_inverted[chain]);
      end
      else begin
        failures = failures + 1;
        $display("FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d], %0d unknown, %0d flops out of place",
                 chain, errors, pattern_bits, chain, unknown, flop_errors[chain]);
        found = 0;
        for (delay = 1; delay <= longest + MARGIN && !found; delay = delay + 1) begin
          for (inverted = 0; inverted < 2 && !found; inverted = inverted + 1) begin
            if (misses(chain, delay, inverted) == 0) begin
              found = 1;
              $display("     scan_out[%0d] follows scan_in[%0d] after %0d clocks, inverted %0d; the chain file gives %0d, inverted %0d",
                       chain, chain, delay, inverted, length[chain], out_inverted[chain]);
            end
          end
        end
        if (!found) begin
          $display("     scan_out[%0d] follows scan_in[%0d] at no length up to %0d", chain, chain, longest + MARGIN);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
