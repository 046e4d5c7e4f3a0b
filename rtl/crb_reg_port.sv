// Register port, reg_clk side

module crb_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Crossing to the core
  output logic        cross_req,
  output logic        cross_write,
  output logic [11:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  logic core_running;
  logic core_running_sync;
  logic ack_sync;
  logic ack_seen;
  logic ack_held;
  logic start;
  logic finish;

  // Catch a core reset of any length, even with reg_clk stopped
  // Only the synchronizer below reads this flop. Every other flop of the port sees the core reset
  // through it, at the same reg_clk edge, so that no reset assertion reaches them mid-cycle.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  crb_sync u_core_sync (
    .clk (clk),
    .d   (core_running),
    .q   (core_running_sync)
  );

  // Synchronize the core acknowledge
  // An acknowledge is ignored from the edge at which the core reset reaches the port until the
  // core is out of reset, because the core's acknowledge and read data change while the reset
  // spreads through it.
  crb_sync u_ack_sync (
    .clk (clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  assign ack_seen = ack_sync && core_running_sync;
  assign start = reg_req && !cross_req && !ack_held && !ack_seen;
  assign finish = cross_req && ack_seen;

  // Sequence request, crossing and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_req <= 1'b0;
      ack_held <= 1'b0;
    end else if (ack_held) begin
      ack_held <= reg_req;
    end else if (finish) begin
      cross_req <= 1'b0;
      ack_held <= 1'b1;
    end else if (start) begin
      cross_req <= 1'b1;
    end
  end

  // Hold the access for the crossing
  always_ff @(posedge clk) begin
    if (start) begin
      cross_write <= reg_write;
      cross_addr <= reg_addr;
      cross_wdata <= reg_wdata;
    end
  end

  // Capture the held read data
  always_ff @(posedge clk) begin
    if (finish) begin
      reg_rdata <= cross_rdata;
    end
  end

  // Drop reg_ack as soon as the port reset is asserted
  assign reg_ack = ack_held && rst_n;

endmodule
