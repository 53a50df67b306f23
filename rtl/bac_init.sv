module bac_init #(
  parameter int COPIES = 6
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] init_active,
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

  // One copy of the ready flop for each memory engine, so that each engine's
  // write selects are driven from a flop placed beside its own macro column
  // rather than by one net across the four columns. Every copy takes the value
  // of ready at every edge. Synthesis keeps the copies apart (flow/synth/synth.tcl).
  logic [COPIES-1:0] ready_copy;

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_copy[i] <= 1'b0;
      end
      else begin
        ready_copy[i] <= count[8];
      end
    end
  end

  assign init_active = ~ready_copy;
  assign init_address = count[7:0];
  assign release_ready = count[8];

endmodule
