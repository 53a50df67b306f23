`timescale 1ns/1ps

// Every port limit, pool size and the headroom pool size is written with its
// own value over AHB and read back, so that a write that lands in another
// register is seen.
module register_readback_tb;

  reg clk;
  reg hclk;
  reg rst_n;
  reg hresetn;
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
    .adm_req_valid (1'b0),
    .adm_req_data  (40'd0),
    .adm_dec_valid (adm_dec_valid),
    .adm_dec_data  (adm_dec_data),
    .rel_valid     (1'b0),
    .rel_data      (30'd0),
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

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.333;
    forever #1.25 hclk = ~hclk;
  end

  // one transfer; read data and response are taken in the last data-phase cycle
  reg [31:0] read_data;
  reg read_error;
  integer timeouts;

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
      while (ahb_hreadyout !== 1'b1 && waited < 200) begin
        @(negedge hclk);
        waited = waited + 1;
      end
      if (waited >= 200) begin
        timeouts = timeouts + 1;
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
    end
  endtask

  function [19:0] pattern(input [15:0] addr);
    pattern = {4'ha, addr} ^ 20'h5_3c96;
  endfunction

  integer k;
  integer checked;
  integer mismatches;
  reg [15:0] address;

  task check(input [15:0] addr, input [19:0] expected);
    begin
      ahb_access(1'b0, addr, 32'd0);
      checked = checked + 1;
      if (read_error !== 1'b0 || read_data !== {12'd0, expected}) begin
        mismatches = mismatches + 1;
        if (mismatches <= 10) begin
          $display("READBACK mismatch at 0x%04h: read %h (error %b), expected %h", addr, read_data, read_error,
                   {12'd0, expected});
        end
      end
    end
  endtask

  initial begin
    timeouts = 0;
    checked = 0;
    mismatches = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
    repeat (40) @(negedge clk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (300) @(negedge clk);

    // reset values
    for (k = 0; k < 64; k = k + 1) begin
      check(16'h1000 + 4 * k, 20'd0);
      check(16'h1100 + 4 * k, 20'd0);
    end

    // ingress and egress port limits, pool sizes, headroom pool size
    for (k = 0; k < 64; k = k + 1) begin
      address = 16'h1000 + 4 * k;
      ahb_access(1'b1, address, {12'd0, pattern(address)});
      address = 16'h1100 + 4 * k;
      ahb_access(1'b1, address, {12'd0, pattern(address)});
    end
    for (k = 0; k < 4; k = k + 1) begin
      address = 16'h1200 + 4 * k;
      ahb_access(1'b1, address, {12'd0, pattern(address)});
    end
    ahb_access(1'b1, 16'h1220, {12'd0, pattern(16'h1220)});

    for (k = 0; k < 64; k = k + 1) begin
      check(16'h1000 + 4 * k, pattern(16'h1000 + 4 * k));
      check(16'h1100 + 4 * k, pattern(16'h1100 + 4 * k));
    end
    for (k = 0; k < 4; k = k + 1) begin
      check(16'h1200 + 4 * k, pattern(16'h1200 + 4 * k));
    end
    check(16'h1220, pattern(16'h1220));

    // a core reset clears them again
    rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    for (k = 0; k < 64; k = k + 1) begin
      check(16'h1000 + 4 * k, 20'd0);
      check(16'h1100 + 4 * k, 20'd0);
    end
    for (k = 0; k < 4; k = k + 1) begin
      check(16'h1200 + 4 * k, 20'd0);
    end
    check(16'h1220, 20'd0);

    if (timeouts != 0) begin
      $display("READBACK FAIL: %0d transfers without a response", timeouts);
    end else if (mismatches != 0) begin
      $display("READBACK FAIL: %0d of %0d registers read back wrong", mismatches, checked);
    end else begin
      $display("READBACK PASS: %0d registers read back", checked);
    end
    $finish;
  end

endmodule
