// The 32-entry history of whole reconstructed pixels. A group names three
// history positions, each translated to the position before any of the
// group's moves. A group without ICH names 29, 30 and 31, which turns its push
// into the same move to front with those entries falling out. Each new entry
// is then one of the group's pixels or an old entry at most three places up,
// chosen from where the moved entries were.
module color_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        update,
  input  logic [4:0]  position [3],
  input  logic [25:0] pixel_in [3],
  output logic [25:0] lookup [3]
);

  localparam logic [25:0] EMPTY = {8'd0, 9'd256, 9'd256};

  logic [25:0] entry [32];
  logic [31:0] entry_valid;

  // Lookups, unwritten entries read as the reset colour
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      lookup[i] = entry_valid[position[i]] ? entry[position[i]] : EMPTY;
    end
  end

  // Moved entries
  logic [31:0] moved;
  logic [31:0] above [3];
  logic        distinct_1;
  logic        distinct_2;
  logic [1:0]  moved_above [32];

  assign distinct_1 = (position[1] != position[0]);
  assign distinct_2 = (position[2] != position[0]) && (position[2] != position[1]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 32; p++) begin
        above[i][p] = (position[i] > 5'(p));
      end
    end
    for (int p = 0; p < 32; p++) begin
      moved[p] = (position[0] == 5'(p)) || (position[1] == 5'(p)) || (position[2] == 5'(p));
      moved_above[p] = 2'(above[0][p]) + 2'(distinct_1 && above[1][p]) + 2'(distinct_2 && above[2][p]);
    end
  end

  // An unmoved entry p lands at p plus the number of moved entries above it
  logic [25:0] shifted [32];
  logic        shifted_valid [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      shifted[j] = entry[j];
      shifted_valid[j] = entry_valid[j];
      for (int c = 3; c >= 0; c--) begin
        if (c <= j) begin
          if (!moved[j - c] && moved_above[j - c] == 2'(c)) begin
            shifted[j] = entry[j - c];
            shifted_valid[j] = entry_valid[j - c];
          end
        end
      end
    end
  end

  // Front entries
  logic [25:0] second;
  logic        second_shifted;
  logic        third_shifted;

  assign second = (position[2] != position[1]) ? pixel_in[1] : pixel_in[0];
  assign second_shifted = !(distinct_1 || distinct_2);
  assign third_shifted = !(distinct_1 && distinct_2);

  always_ff @(posedge clk) begin
    if (update) begin
      entry[0] <= pixel_in[2];
      entry[1] <= second_shifted ? shifted[1] : second;
      entry[2] <= third_shifted ? shifted[2] : pixel_in[0];
      for (int j = 3; j < 32; j++) begin
        entry[j] <= shifted[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (update) begin
      entry_valid[0] <= 1'b1;
      entry_valid[1] <= second_shifted ? shifted_valid[1] : 1'b1;
      entry_valid[2] <= third_shifted ? shifted_valid[2] : 1'b1;
      for (int j = 3; j < 32; j++) begin
        entry_valid[j] <= shifted_valid[j];
      end
    end
  end

endmodule
