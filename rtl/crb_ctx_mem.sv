// Loop context memory wrapper

module crb_ctx_mem (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_en,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  output logic [4:0]  rd_addr_q,
  input  logic        wr_en,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data,
  input  logic [45:0] wr_mask,
  input  logic        collar_sel,
  input  logic        bist_clear,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,
  output logic        fail,
  input  logic        test_enable
);

  logic        read_en_q;
  logic        write_en_q;
  logic [4:0]  write_addr_q;
  logic [45:0] write_data_q;
  logic [45:0] write_mask_q;

  logic        bist_in_range;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [4:0]  bist_addr_q;
  logic        bist_data_q;
  logic        check_1;
  logic        check_2;
  logic        expect_1;
  logic        expect_2;

  logic        read_done;
  logic        macro_clk;
  logic        read_clk;
  logic        port_clk;
  logic        collar_clk;

  logic [45:0] macro_rdata;
  logic [4:0]  macro_raddr;
  logic        macro_ren;
  logic [45:0] macro_wdata;
  logic [4:0]  macro_waddr;
  logic        macro_wen;
  logic [45:0] macro_wmask;

  // Clock the port registers only in cycles that load them
  crb_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (rst | rd_en | wr_en),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  // Clock the march registers only in MBIST, whose collar select covers every march operation
  crb_clock_gate u_gate_collar (
    .clk         (clk),
    .enable      (rst | collar_sel),
    .test_enable (test_enable),
    .gated_clk   (collar_clk)
  );

  // Register the functional read and write enables
  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_q <= 1'b0;
      write_en_q <= 1'b0;
    end else begin
      read_en_q <= rd_en;
      write_en_q <= wr_en;
    end
  end

  always_ff @(posedge port_clk) begin
    if (rst) begin
      rd_addr_q <= '0;
      write_addr_q <= '0;
    end else begin
      if (rd_en)
        rd_addr_q <= rd_addr;
      if (wr_en)
        write_addr_q <= wr_addr;
    end
  end

  always_ff @(posedge port_clk) begin
    if (wr_en) begin
      write_data_q <= wr_data;
      write_mask_q <= wr_mask;
    end
  end

  // Register the march operation, which reaches this macro only below address 32
  assign bist_in_range = (bist_addr[6:5] == 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
    end else begin
      bist_read_q <= bist_read & bist_in_range;
      bist_write_q <= bist_write & bist_in_range;
    end
  end

  always_ff @(posedge collar_clk) begin
    if (rst) begin
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else if ((bist_read | bist_write) & bist_in_range) begin
      bist_addr_q <= bist_addr[4:0];
      bist_data_q <= bist_data;
    end
  end

  // Select functional or march registers at the macro pins
  assign macro_raddr = collar_sel ? bist_addr_q : rd_addr_q;
  assign macro_ren = collar_sel ? bist_read_q : read_en_q;
  assign macro_waddr = collar_sel ? bist_addr_q : write_addr_q;
  assign macro_wen = collar_sel ? bist_write_q : write_en_q;
  assign macro_wdata = collar_sel ? {46{bist_data_q}} : write_data_q;
  assign macro_wmask = collar_sel ? {46{1'b1}} : write_mask_q;

  fakeregfile_32x46 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (macro_raddr),
    .ren_in    (macro_ren),
    .wdata_in  (macro_wdata),
    .waddr_in  (macro_waddr),
    .wen_in    (macro_wen),
    .wmask_in  (macro_wmask),
    .rclk      (macro_clk),
    .wclk      (macro_clk)
  );

  // Clock the macro only in cycles that read or write it, functional or march alike
  crb_clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (macro_ren | macro_wen),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Clock the first read-data register in the cycle after each read, so that a march read is
  // captured even when no functional stage is valid. The read flag takes no reset, so that a read
  // in a reset cycle is still captured.
  always_ff @(posedge clk) begin
    read_done <= macro_ren;
  end

  crb_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= macro_rdata;
  end

  // Line up the expected bit with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
    end else begin
      check_1 <= bist_read_q;
      check_2 <= check_1;
    end
  end

  always_ff @(posedge collar_clk) begin
    expect_1 <= bist_data_q;
    expect_2 <= expect_1;
  end

  // Keep a sticky miscompare
  always_ff @(posedge collar_clk) begin
    if (rst)
      fail <= 1'b0;
    else if (bist_clear)
      fail <= 1'b0;
    else if (check_2 && (rd_data != {46{expect_2}}))
      fail <= 1'b1;
  end

endmodule
