// MBIST controller

module crb_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  // Broadcast to the slices
  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_read,
  output logic        bist_write,
  output logic [6:0]  bist_addr,
  output logic        bist_data,
  input  logic [7:0]  bist_ready,
  input  logic [31:0] bist_fail,

  // Status
  output logic        active,
  output logic        busy,
  output logic        done,
  output logic [31:0] fail,
  output logic [15:0] cycles
);

  // Give the last reads 16 cycles to reach the sticky fail bits of the slices,
  // about twice the depth of the spine stage and the collar pipeline.
  localparam logic [6:0] DRAIN_CYCLES = 7'd16;
  localparam logic [6:0] EXIT_CYCLES = 7'd48;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    CLEAR,
    MARCH,
    DRAIN,
    EXIT
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       phase;
  logic [6:0] count;
  logic       single;
  logic       element_end;
  logic       op_read;
  logic       op_write;
  logic       op_data;
  logic [6:0] op_addr;

  // Elements 0 and 5 take one operation an address, the others a read and a write
  assign single = (element == 3'd0) || (element == 3'd5);
  assign element_end = (count == 7'd127) && (single || phase);

  // Sequence the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      count <= 7'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          if (&bist_ready) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= MARCH;
          element <= 3'd0;
          phase <= 1'b0;
          count <= 7'd0;
        end
        MARCH: begin
          phase <= !single && !phase;
          if (single || phase) begin
            count <= count + 7'd1;
          end
          if (element_end) begin
            element <= element + 3'd1;
            if (element == 3'd5) begin
              state <= DRAIN;
              count <= 7'd0;
            end
          end
        end
        DRAIN: begin
          count <= count + 7'd1;
          if (count == DRAIN_CYCLES - 7'd1) begin
            state <= EXIT;
            count <= 7'd0;
          end
        end
        EXIT: begin
          count <= count + 7'd1;
          if (count == EXIT_CYCLES - 7'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Decode the March C- operation
  // Elements 3 and 4 run down the addresses, so the count is inverted there.
  assign op_read = (state == MARCH) && (element != 3'd0) && !phase;
  assign op_write = (state == MARCH) && (element != 3'd5) && (single || phase);
  assign op_data = (element == 3'd1 || element == 3'd3) ? phase : (element == 3'd2 || element == 3'd4) && !phase;
  assign op_addr = (element == 3'd3 || element == 3'd4) ? ~count : count;

  // Register the broadcast in the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_mode <= active;
      bist_clear <= (state == CLEAR);
      bist_read <= op_read;
      bist_write <= op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= op_addr;
    bist_data <= op_data;
  end

  assign active = (state == ENTER) || (state == CLEAR) || (state == MARCH) || (state == DRAIN);
  assign busy = (state != IDLE);

  // Copy the fail bits as bist_mode is lowered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 32'd0;
    end else if (state == DRAIN && count == DRAIN_CYCLES - 7'd1) begin
      fail <= bist_fail;
    end
  end

  // Report done and the march length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start && state == IDLE) begin
      done <= 1'b0;
    end else if (state == EXIT && count == EXIT_CYCLES - 7'd1) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 16'd0;
    end else if (start && state == IDLE) begin
      cycles <= 16'd1;
    end else if (busy && cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

endmodule
