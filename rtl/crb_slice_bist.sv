// Initialization and BIST sequencing

module crb_slice_bist (
  input  logic       clk,
  input  logic       rst,
  input  logic       bist_mode,
  input  logic       loop_busy,
  input  logic       search_idle,
  output logic       lane_open,
  output logic       ctx_clear,
  output logic [4:0] clear_addr,
  output logic       search_stop,
  output logic       search_clear,
  output logic       collar_sel,
  output logic       bist_ready
);

  typedef enum logic [2:0] {
    INIT,
    RUN,
    DRAIN,
    ENTER,
    SETTLE,
    READY,
    LEAVE,
    RESUME
  } mode_t;

  mode_t      mode;
  logic [4:0] count;
  logic       idle_done;

  assign idle_done = (count == 5'd3);

  // Clear the contexts after reset and after each march, and hand the macros over in between
  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= INIT;
      count <= 5'd0;
      collar_sel <= 1'b0;
      bist_ready <= 1'b0;
    end else begin
      count <= count + 5'd1;
      case (mode)
        INIT: begin
          if (count == 5'd31)
            mode <= RUN;
        end
        RUN: begin
          count <= 5'd0;
          if (bist_mode)
            mode <= DRAIN;
        end
        DRAIN: begin
          count <= 5'd0;
          if (!loop_busy && search_idle)
            mode <= ENTER;
        end
        ENTER: begin
          if (idle_done) begin
            count <= 5'd0;
            collar_sel <= 1'b1;
            mode <= SETTLE;
          end
        end
        SETTLE: begin
          if (idle_done) begin
            bist_ready <= 1'b1;
            mode <= READY;
          end
        end
        READY: begin
          count <= 5'd0;
          if (!bist_mode) begin
            bist_ready <= 1'b0;
            mode <= LEAVE;
          end
        end
        LEAVE: begin
          if (idle_done) begin
            count <= 5'd0;
            collar_sel <= 1'b0;
            mode <= RESUME;
          end
        end
        RESUME: begin
          if (idle_done) begin
            count <= 5'd0;
            mode <= INIT;
          end
        end
      endcase
    end
  end

  // Block the lane and the searcher outside normal running
  assign lane_open = (mode == RUN);
  assign ctx_clear = (mode == INIT);
  assign clear_addr = count;
  assign search_stop = (mode != RUN);
  assign search_clear = (mode != RUN) && (mode != DRAIN);

endmodule
