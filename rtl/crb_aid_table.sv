// Doppler-aid table

module crb_aid_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         hold,

  // Register access
  input  logic         map_write,
  input  logic [4:0]   map_index,
  input  logic [31:0]  map_wdata,
  input  logic [7:0]   read_addr,
  output logic [31:0]  read_data,

  // Lock reports from the slices
  input  logic [7:0]   lock_valid,
  input  logic [7:0]   lock_locked,
  input  logic [39:0]  lock_slot,
  input  logic [127:0] lock_freq,

  // Seeds to the slices
  output logic [7:0]   seed_valid,
  output logic [39:0]  seed_slot,
  output logic [127:0] seed_freq
);

  // Carrier 32 k + s has its group at group_map[{k, s}]
  logic [255:0][3:0] group_map;

  logic [7:0]  report_valid;
  logic [3:0]  report_group [8];
  logic [15:0] report_freq [8];

  logic [7:0]  hit [1:15];
  logic [15:0] winner_freq [1:15];
  logic [15:1] group_set;
  logic [15:0] group_freq [1:15];
  logic [15:1] group_known;

  // Bit g-1 of a slice's pending word stands for group g
  logic [14:0] pending [8];
  logic [7:0]  busy;
  logic [3:0]  walk_group [8];
  logic [4:0]  walk_slot [8];
  logic [3:0]  next_group [8];
  logic [7:0]  walk_last;
  logic [7:0]  walk_start;
  logic [7:0]  member;
  logic [15:0] walk_freq [8];

  // Write the map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_map <= '0;
    end else if (map_write) begin
      for (int j = 0; j < 8; j++) begin
        group_map[{map_index, 3'(j)}] <= map_wdata[4*j +: 4];
      end
    end
  end

  // Register the lock reports with their group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 8'd0;
    end else begin
      report_valid <= lock_valid & lock_locked & {8{enable && !hold}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      report_group[k] <= group_map[{3'(k), lock_slot[5*k +: 5]}];
      report_freq[k] <= lock_freq[16*k +: 16];
    end
  end

  // Pick the lowest reporting slice of each group
  always_comb begin
    for (int g = 1; g < 16; g++) begin
      logic seen;
      seen = 1'b0;
      winner_freq[g] = 16'd0;
      for (int k = 0; k < 8; k++) begin
        hit[g][k] = report_valid[k] && report_group[k] == 4'(g);
        if (hit[g][k] && !seen) begin
          winner_freq[g] = report_freq[k];
        end
        seen = seen || hit[g][k];
      end
      group_set[g] = seen;
    end
  end

  // Store the group frequency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_known <= 15'd0;
    end else begin
      group_known <= group_known | group_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 1; g < 16; g++) begin
      if (!rst_n) begin
        group_freq[g] <= 16'd0;
      end else if (group_set[g]) begin
        group_freq[g] <= winner_freq[g];
      end
    end
  end

  // Choose the next group of each walker
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      next_group[k] = 4'd0;
      for (int g = 15; g > 0; g--) begin
        if (pending[k][g-1]) begin
          next_group[k] = 4'(g);
        end
      end
      walk_last[k] = busy[k] && walk_slot[k] == 5'd31;
      walk_start[k] = (!busy[k] || walk_last[k]) && next_group[k] != 4'd0;
      member[k] = busy[k] && group_map[{3'(k), walk_slot[k]}] == walk_group[k];
    end
  end

  // Set and clear the pending bits
  // A report in the cycle a walk takes its group sets the bit again, so the
  // group is walked once more with the new frequency.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n || hold) begin
        pending[k] <= 15'd0;
      end else begin
        for (int g = 1; g < 16; g++) begin
          pending[k][g-1] <= group_set[g] || (pending[k][g-1] && !(walk_start[k] && next_group[k] == 4'(g)));
        end
      end
    end
  end

  // Walk slots 0 to 31 of each slice
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n || hold) begin
        busy[k] <= 1'b0;
      end else if (walk_start[k]) begin
        busy[k] <= 1'b1;
      end else if (walk_last[k]) begin
        busy[k] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (walk_start[k]) begin
        walk_group[k] <= next_group[k];
        walk_slot[k] <= 5'd0;
      end else if (busy[k]) begin
        walk_slot[k] <= walk_slot[k] + 5'd1;
      end
    end
  end

  // Register the seeds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 8'd0;
    end else begin
      seed_valid <= member & {8{!hold}};
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      walk_freq[k] = 16'd0;
      for (int g = 1; g < 16; g++) begin
        if (walk_group[k] == 4'(g)) begin
          walk_freq[k] = group_freq[g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      seed_slot[5*k +: 5] <= walk_slot[k];
      seed_freq[16*k +: 16] <= walk_freq[k];
    end
  end

  // Read the aid page
  always_comb begin
    read_data = 32'd0;
    if (read_addr[7:5] == 3'd0) begin
      for (int j = 0; j < 8; j++) begin
        read_data[4*j +: 4] = group_map[{read_addr[4:0], 3'(j)}];
      end
    end
    for (int g = 1; g < 16; g++) begin
      if (read_addr == 8'h20 + 8'(g)) begin
        read_data = {group_known[g], 15'd0, group_freq[g]};
      end
    end
  end

endmodule
