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

  logic ack_sync;
  logic ack_held;
  logic start;
  logic finish;

  // Synchronize the core acknowledge
  // The synchronized core reset clears this synchronizer at once, so that an acknowledge
  // in flight when the core is reset never raises reg_ack. The core acknowledge has been
  // low for several cycles when that reset is released, so the release cannot go metastable.
  crb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  assign start = reg_req && !cross_req && !ack_held && !ack_sync;
  assign finish = cross_req && ack_sync;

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
