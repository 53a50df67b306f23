`timescale 1ns/1ps

module bac_xcheck_tb;

  reg clk;
  reg hclk;
  reg rst_n;
  reg hresetn;
  reg adm_req_valid;
  reg [39:0] adm_req_data;
  reg rel_valid;
  reg [29:0] rel_data;
  reg ahb_hsel;
  reg [15:0] ahb_haddr;
  reg [1:0] ahb_htrans;
  reg ahb_hwrite;
  reg [31:0] ahb_hwdata;
  wire [8:0] scan_out;
  wire adm_dec_valid;
  wire [15:0] adm_dec_data;
  wire rel_credit;
  wire [511:0] pfc_xoff;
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

  // clocks, with hclk edges on odd picoseconds
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.333;
    forever #1.25 hclk = ~hclk;
  end

  // checks start once each reset has been sampled
  reg clk_checking;
  reg hclk_checking;
  integer unknown_count;
  integer clk_checks;
  integer hclk_checks;

  initial begin
    clk_checking = 1'b0;
    hclk_checking = 1'b0;
    unknown_count = 0;
    clk_checks = 0;
    hclk_checks = 0;
  end

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_checks = clk_checks + 1;
      if (^{adm_dec_valid, rel_credit, pfc_xoff, scan_out} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10) begin
          $display("XCHECK unknown at %0t: adm_dec_valid %b rel_credit %b scan_out %b pfc_xoff has x: %0d", $time,
                   adm_dec_valid, rel_credit, scan_out, ^pfc_xoff === 1'bx);
        end
      end
    end
    if (rst_n === 1'b0) begin
      clk_checking <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hclk_checking) begin
      hclk_checks = hclk_checks + 1;
      if (^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
        unknown_count = unknown_count + 1;
        if (unknown_count <= 10) begin
          $display("XCHECK unknown at %0t: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        end
      end
    end
    if (hresetn === 1'b0) begin
      hclk_checking <= 1'b1;
    end
  end

  // one AHB transfer, driven between hclk edges
  task ahb_access(input write, input [15:0] addr, input [31:0] data);
    integer waited;
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = addr;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = data;
      waited = 0;
      while (ahb_hreadyout !== 1'b1 && waited < 64) begin
        @(negedge hclk);
        waited = waited + 1;
      end
    end
  endtask

  integer k;
  integer cycle_count;
  integer seed;
  reg done;

  // traffic after reset: requests every other cycle and releases of what they could have charged
  initial begin
    seed = 7;
    done = 1'b0;
    cycle_count = 0;
    while (!done) begin
      @(negedge clk);
      cycle_count = cycle_count + 1;
      if (rst_n === 1'b1 && cycle_count % 2 == 0) begin
        adm_req_valid = 1'b1;
        adm_req_data = {5'd0, $random(seed)} & 40'h07_ffff_ffff;
        adm_req_data[32:26] = 7'd1 + (cycle_count % 100);
      end else begin
        adm_req_valid = 1'b0;
        adm_req_data = 40'd0;
      end
      if (rst_n === 1'b1 && cycle_count % 7 == 3 && cycle_count > 320) begin
        rel_valid = 1'b1;
        rel_data = $random(seed);
      end else begin
        rel_valid = 1'b0;
        rel_data = 30'd0;
      end
    end
  end

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    adm_req_valid = 1'b0;
    adm_req_data = 40'd0;
    rel_valid = 1'b0;
    rel_data = 30'd0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;

    // both resets at their minimum lengths
    repeat (16) @(negedge hclk);
    hresetn = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // register traffic during and after initialisation
    ahb_access(1'b0, 16'h1400, 32'd0);
    repeat (140) @(negedge hclk);
    ahb_access(1'b1, 16'h1200, 32'd4000);
    ahb_access(1'b1, 16'h1220, 32'd500);
    for (k = 0; k < 8; k = k + 1) begin
      ahb_access(1'b1, 16'h1000 + 4 * k, 32'd3000);
      ahb_access(1'b1, 16'h1100 + 4 * k, 32'd3000);
    end
    ahb_access(1'b1, 16'h0800, 32'h1c00_0010);
    ahb_access(1'b0, 16'h2008, 32'd0);
    ahb_access(1'b0, 16'h1300, 32'd0);
    ahb_access(1'b0, 16'h1210, 32'd0);
    repeat (200) @(negedge hclk);
    done = 1'b1;

    if (clk_checks == 0 || hclk_checks == 0) begin
      $display("XCHECK FAIL: no cycle was checked");
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_count);
    end else begin
      $display("XCHECK PASS: %0d clk and %0d hclk cycles without an unknown control output", clk_checks, hclk_checks);
    end
    $finish;
  end

endmodule
