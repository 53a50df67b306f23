module bac_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request_toggle;
  logic        request_toggle_core;
  logic        acknowledge_toggle;
  logic        acknowledge_toggle_fabric;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        core_ready_fabric;
  logic        core_reset_n_stage2;
  logic        core_reset_n_stage3;

  // core reset and ready into hclk
  bac_sync u_core_reset_sync (
    .clk (hclk),
    .d   (rst_n),
    .q   (core_reset_n_stage2)
  );

  always_ff @(posedge hclk) begin
    core_reset_n_stage3 <= core_reset_n_stage2;
  end

  bac_sync u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_fabric)
  );

  bac_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .core_ready         (core_ready_fabric),
    .core_reset         (~core_reset_n_stage3),
    .request_toggle     (request_toggle),
    .request_write      (reg_write),
    .request_address    (reg_addr),
    .request_wdata      (reg_wdata),
    .acknowledge_toggle (acknowledge_toggle_fabric),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  // toggles across
  bac_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_toggle_core)
  );

  bac_sync u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_toggle_fabric)
  );

  // core side
  // During rst_n the acknowledge follows the request, so a request still
  // open is answered with an error. The error flag changes only together
  // with the acknowledge, because the fabric side may be reading it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      acknowledge_toggle <= request_toggle_core;
      if (request_toggle_core != acknowledge_toggle) begin
        response_error <= 1'b1;
      end
    end
    else if (reg_valid & reg_done) begin
      reg_valid <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
      response_error <= reg_error;
    end
    else if (request_toggle_core != acknowledge_toggle) begin
      reg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid & reg_done) begin
      response_rdata <= reg_rdata;
    end
  end

endmodule
