module bac_pfc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [8:0]   a_pg,
  output logic         r_xoff,
  input  logic         w_write,
  input  logic [8:0]   w_pg,
  input  logic         w_xoff,
  input  logic [3:0]   read_word,
  output logic [31:0]  read_data,
  output logic [511:0] pfc_xoff
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfc_xoff <= '0;
    end
    else if (w_write) begin
      pfc_xoff[w_pg] <= w_xoff;
    end
  end

  // stage A read, older slots are merged in stage R
  always_ff @(posedge clk) begin
    r_xoff <= pfc_xoff[a_pg];
  end
  assign read_data = pfc_xoff[read_word*32 +: 32];

endmodule
