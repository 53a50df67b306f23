module bac_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        core_ready,
  input  logic        core_reset,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        transfer;
  logic        transfer_bad;
  logic        available;
  logic        busy;
  logic        issue;
  logic [15:2] transfer_address;
  logic        transfer_write;

  assign available = core_ready & ~core_reset;
  assign busy = request_toggle ^ acknowledge_toggle;
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign transfer_bad = (ahb_hsize != 3'b010) | (ahb_hburst != 3'b000) | (ahb_haddr[1:0] != 2'b00) | ~available;

  // No request leaves at an edge with hresetn low, so a write still in ISSUE
  // is dropped there and never reaches the core.
  assign issue = hresetn & (state == ISSUE) & available & ~busy;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (transfer && transfer_bad) begin
          state_next = ERROR;
        end
        else if (transfer) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (!available) begin
          state_next = ERROR;
        end
        else if (!busy) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        // The core reset also clears the request toggle, which drops busy
        // without an acknowledge, so it must win here.
        if (core_reset) begin
          state_next = ERROR;
        end
        else if (!busy && response_error) begin
          state_next = ERROR;
        end
        else if (!busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // protocol state, reset by hresetn only
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end
    else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE);
      ahb_hresp <= (state_next == ERROR) | (state == ERROR);
      if (state == WAIT && state_next == IDLE && !request_write) begin
        ahb_hrdata <= response_rdata;
      end
      else begin
        ahb_hrdata <= 32'd0;
      end
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      transfer_address <= ahb_haddr[15:2];
      transfer_write <= ahb_hwrite;
    end
  end

  // request to the core
  // The toggle follows only the core reset. Clearing it on hresetn would look
  // like a new request to the core side while its acknowledge is still set.
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      request_toggle <= 1'b0;
    end
    else if (issue) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue) begin
      request_address <= {transfer_address, 2'b00};
      request_write <= transfer_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue & transfer_write) begin
      request_wdata <= ahb_hwdata;
    end
  end

endmodule
