// AXI4-Lite configuration slave

module sfu_axi_slave #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_next,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // core_clk status, read as ordinary synchronous paths
  input  logic        core_in_reset,
  input  logic        core_stall,
  input  logic        core_busy,

  // window request to the core side, four-phase
  output logic        window_request,
  output logic        window_write,
  output logic [7:0]  window_address,
  output logic [1:0]  window_lane,
  output logic        window_half,
  output logic [63:0] window_write_data,
  input  logic        window_acknowledge,
  input  logic [31:0] window_read_data
);

  localparam logic [11:0] ADDRESS_ID       = 12'h800;
  localparam logic [11:0] ADDRESS_LANE_SEL = 12'h804;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h808;
  localparam logic [31:0] ID_VALUE         = 32'h5346_5501;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  logic        core_reset_seen;
  logic [1:0]  lane_select;

  logic        aw_full;
  logic [11:0] aw_address;
  logic        w_full;
  logic        w_clk;
  logic [31:0] w_data;
  logic        staged_clk;
  logic [31:0] staged_low;
  logic        write_pending;
  logic        write_window;
  logic        write_high;
  logic        write_waiting;
  logic        write_now;
  logic        write_error;
  logic        stage_low;

  logic        ar_full;
  logic [11:0] ar_address;
  logic [1:0]  ar_lane;
  logic        read_pending;
  logic        read_window;
  logic        read_lane_valid;
  logic        read_waiting;
  logic        read_now;
  logic        read_done;
  logic        r_clk;
  logic [31:0] register_data;
  logic        register_error;

  logic        raise_request;
  logic        request_done;

  // Sample the core reset every cycle, in reset too, so that the slave takes window accesses from its own first cycle
  // out of reset. The input leads the core's reset registers by a cycle, so a window address is refused in every cycle
  // in which the core_clk logic is in reset.
  always_ff @(posedge clk) begin
    core_reset_seen <= core_in_reset;
  end

  // channel handshakes
  assign axi_awready = ~reset & ~aw_full & (axi_awaddr[11] | ~core_reset_seen);
  assign axi_wready = ~reset & ~w_full;
  assign axi_arready = ~reset & ~ar_full & (axi_araddr[11] | ~core_reset_seen);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (axi_awvalid & axi_awready)
        aw_full <= 1'b1;
      else if (axi_bvalid & axi_bready)
        aw_full <= 1'b0;
      if (axi_wvalid & axi_wready)
        w_full <= 1'b1;
      else if (axi_bvalid & axi_bready)
        w_full <= 1'b0;
      if (axi_arvalid & axi_arready)
        ar_full <= 1'b1;
      else if (axi_rvalid & axi_rready)
        ar_full <= 1'b0;
    end
  end

  // The read lane is taken from LANE_SEL at the address handshake.
  always_ff @(posedge clk) begin
    if (axi_awvalid & axi_awready)
      aw_address <= axi_awaddr;
    if (axi_arvalid & axi_arready) begin
      ar_address <= axi_araddr;
      ar_lane <= lane_select;
    end
  end

  sfu_clock_gate u_w_gate (
    .clk         (clk),
    .enable      ((axi_wvalid & axi_wready) | reset),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
  end

  // decode the write
  assign write_pending = aw_full & w_full & ~axi_bvalid;
  assign write_window = ~aw_address[11];
  assign write_high = aw_address[2];
  assign write_waiting = write_pending & write_window & write_high;
  assign stage_low = write_pending & write_window & ~write_high;
  assign write_error = ~write_window & (aw_address != ADDRESS_ID) & (aw_address != ADDRESS_LANE_SEL)
                       & (aw_address != ADDRESS_STATUS);
  assign write_now = write_pending & ~(write_window & write_high);

  // staged low half
  sfu_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (stage_low | reset),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    if (reset)
      staged_low <= 32'd0;
    else
      staged_low <= w_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_select <= 2'd0;
    else if (write_now & (aw_address == ADDRESS_LANE_SEL))
      lane_select <= w_data[1:0];
  end

  // decode the read
  assign read_pending = ar_full & ~axi_rvalid;
  assign read_window = ~ar_address[11];
  assign read_lane_valid = 32'(ar_lane) < LANES;
  assign read_waiting = read_pending & read_window & read_lane_valid;
  assign read_now = read_pending & ~(read_window & read_lane_valid);

  always_comb begin
    register_error = 1'b0;
    case (ar_address)
      ADDRESS_ID:       register_data = ID_VALUE;
      ADDRESS_LANE_SEL: register_data = {30'd0, lane_select};
      ADDRESS_STATUS:   register_data = {29'd0, core_reset_seen, core_busy, core_stall};
      default: begin
        register_data = 32'd0;
        register_error = 1'b1;
      end
    endcase
  end

  // Four-phase request to the core side. A new request is raised only while the acknowledge is low, and a waiting
  // write goes before a waiting read.
  assign raise_request = ~window_request & ~window_acknowledge & (write_waiting | read_waiting);
  assign request_done = window_request & window_acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_request <= 1'b0;
      window_write <= 1'b0;
    end else if (raise_request) begin
      window_request <= 1'b1;
      window_write <= write_waiting;
    end else if (request_done) begin
      window_request <= 1'b0;
    end
  end

  assign window_address = window_write ? aw_address[10:3] : ar_address[10:3];
  assign window_lane = ar_lane;
  assign window_half = ar_address[2];
  assign window_write_data = {w_data, staged_low};

  // write response
  always_ff @(posedge clk) begin
    if (reset_next) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_now | (request_done & window_write)) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // read response
  assign read_done = read_now | (request_done & ~window_write);

  sfu_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (read_done | reset),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    if (reset)
      axi_rdata <= 32'd0;
    else if (!read_window)
      axi_rdata <= register_data;
    else if (read_lane_valid)
      axi_rdata <= window_read_data;
    else
      axi_rdata <= 32'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_next) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else if (read_done) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= ((~read_window & register_error) | (read_window & ~read_lane_valid)) ? RESP_SLVERR : RESP_OKAY;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
