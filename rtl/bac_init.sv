module bac_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_active,
  output logic [7:0] init_address,
  output logic       release_ready,
  output logic       ready
);

  logic [8:0] count;

  // The count leaves reset at 1, so address 0 is written last, in the cycle
  // in which bit 8 is set. Ready rises at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 9'd0;
    end
    else if (!count[8]) begin
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end
    else begin
      ready <= count[8];
    end
  end

  assign init_active = ~ready;
  assign init_address = count[7:0];
  assign release_ready = count[8];

endmodule
