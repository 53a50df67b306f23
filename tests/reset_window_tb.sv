`timescale 1ns/1ps

// Requests are held valid from the release of rst_n, so that a slot reaches
// stage A in the first cycle in which the initialiser lets it, and the
// configuration reset assertion in the register unit sees the window's edge.
module reset_window_tb;

  reg clk;
  reg hclk;
  reg rst_n;
  reg hresetn;
  reg adm_req_valid;
  reg [39:0] adm_req_data;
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
    .rel_valid     (1'b0),
    .rel_data      (30'd0),
    .rel_credit    (rel_credit),
    .pfc_xoff      (pfc_xoff),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (32'd0),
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

  // edges since rst_n was first sampled high, and the first with a slot past stage A
  integer edges;
  integer first_slot;
  integer resets;
  reg released;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      edges <= 0;
      released <= 1'b0;
    end
    else if (edges >= 0) begin
      edges <= released ? edges + 1 : 0;
      released <= 1'b1;
    end
    if (dut.u_registers.slot_past_a === 1'b1 && first_slot < 0 && edges >= 0) begin
      first_slot <= edges;
    end
  end

  initial begin
    edges = -1;
    released = 1'b0;
    first_slot = -1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    adm_req_valid = 1'b0;
    adm_req_data = 40'd0;

    // two releases, the second after a reset in the middle of traffic
    for (resets = 0; resets < 2; resets = resets + 1) begin
      rst_n = 1'b0;
      repeat (32) @(negedge clk);
      hresetn = 1'b1;
      rst_n = 1'b1;
      adm_req_valid = 1'b1;
      adm_req_data = 40'h00_0400_0000;
      first_slot = -1;
      repeat (300) @(negedge clk);
      if (first_slot < 0) begin
        $display("RESET WINDOW FAIL: no slot past stage A within 300 cycles of release %0d", resets + 1);
        $finish;
      end
      $display("RESET WINDOW: release %0d, first slot past stage A in the cycle after edge t0+%0d", resets + 1,
               first_slot);
    end
    $display("RESET WINDOW PASS");
    $finish;
  end

endmodule
