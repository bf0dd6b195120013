// Request port buffer

module sfu_request_port
  import sfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 reset_next,
  input  logic                 scan_en,

  input  logic                 request_valid,
  input  logic [REQ_WIDTH-1:0] request_data,
  output logic                 request_ready,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [REQ_WIDTH-1:0] head_data,
  output logic [7:0]           head_address
);

  logic                 push;
  logic [1:0]           count;
  logic [1:0]           write_select;
  logic [1:0]           read_select;
  logic [1:0]           entry_clk;
  logic [REQ_WIDTH-1:0] entry [2];

  assign push = request_valid & request_ready;

  // two entries, each behind its own gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    sfu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_select[i]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [REQ_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= request_data;
    end

    assign entry[i] = stored;
  end

  // occupancy and pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_select <= 2'b01;
      read_select <= 2'b01;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push)
        write_select <= {write_select[0], write_select[1]};
      if (pop)
        read_select <= {read_select[0], read_select[1]};
    end
  end

  // Clear ready one edge ahead of the reset, so that it is low in every reset cycle.
  always_ff @(posedge clk) begin
    if (reset_next)
      request_ready <= 1'b0;
    else if (reset)
      request_ready <= 1'b1;
    else
      request_ready <= pop | ~(count[1] | (count[0] & push));
  end

  assign head_valid = count != 2'd0;
  assign head_data = ({REQ_WIDTH{read_select[0]}} & entry[0]) | ({REQ_WIDTH{read_select[1]}} & entry[1]);

  // The table address is worked out from the head during the network's cycle, which keeps the request inputs
  // straight into registers.
  sfu_table_address u_table_address (
    .func       (head_data[66:64]),
    .a          (head_data[31:0]),
    .b_fraction (head_data[54:49]),
    .address    (head_address)
  );

endmodule
