module bac_release_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready,
  input  logic        rel_valid,
  input  logic [29:0] rel_data,
  output logic        rel_credit,
  input  logic        pop,
  output logic        entry_valid,
  output logic [29:0] entry_data,
  output logic        overflow
);

  logic [29:0] entries [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        full;
  logic        push;
  logic        pop_taken;
  logic        ready_seen;
  logic        burst_start;
  logic        credit_next;
  logic [4:0]  credits_owed;
  logic [4:0]  credits_added;

  assign full = count[4];
  assign push = rel_valid & ~full;
  assign entry_valid = ready & (count != 5'd0);
  assign pop_taken = pop & entry_valid;
  assign entry_data = entries[read_pointer];

  // storage
  always_ff @(posedge clk) begin
    if (rst_n & push) begin
      entries[write_pointer] <= rel_data;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop_taken) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push & ~pop_taken) begin
        count <= count + 5'd1;
      end
      else if (pop_taken & ~push) begin
        count <= count - 5'd1;
      end
    end
  end

  // credit return
  // The first cycle of ready loads 16 credits. A pop adds one more, and every
  // cycle with a credit owed or a pop sends one, so a pop during the initial
  // burst lengthens the burst by one cycle instead of being lost.
  assign burst_start = ready & ~ready_seen;
  assign credit_next = burst_start | pop_taken | (credits_owed != 5'd0);
  assign credits_added = (burst_start ? 5'd16 : 5'd0) + {4'd0, pop_taken};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      credits_owed <= 5'd0;
      rel_credit <= 1'b0;
      overflow <= 1'b0;
    end
    else begin
      ready_seen <= ready_seen | ready;
      credits_owed <= credits_owed + credits_added - {4'd0, credit_next};
      rel_credit <= credit_next;
      overflow <= rel_valid & full;
    end
  end

endmodule
