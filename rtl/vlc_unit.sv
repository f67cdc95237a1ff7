// One substream's funnel shifter and unit parser. The funnel is a register
// whose top bit is the next bit of the substream, refilled a word at
// a time behind its valid bits and shifted left by the unit length when the
// group steps. The unit is parsed speculatively for every prefix length, and
// the one-hot prefix match picks the length, size and residual field, so the
// length-to-shift path stays inside one cycle.
module vlc_unit #(
  parameter int  LANE = 0,
  localparam int SIZE_MAX = (LANE == 0) ? 9 : 10,
  localparam int FIELD_BITS = 3 * SIZE_MAX
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   line_start,
  input  logic                   word_valid,
  input  logic [31:0]            word_data,
  output logic                   word_take,
  input  logic                   segment_done,
  input  logic                   step,
  input  logic                   ich_in,
  output logic                   ready,
  output logic                   ich_out,
  output logic                   bp_out,
  output logic [2:0]             bp_vector,
  output logic [5:0]             unit_bits,
  output logic [3:0]             size,
  output logic [FIELD_BITS-1:0]  field,
  output logic [4:0]             index
);

  localparam int PREFIX_MAX = (LANE == 0) ? 18 : 20;
  localparam int LARGEST_UNIT = 51;
  localparam int WINDOW_BITS = 96;
  localparam int REFILL_LIMIT = WINDOW_BITS - 32;
  localparam int TOP = WINDOW_BITS - 1;

  logic [TOP:0] window;
  logic [6:0]  count;
  logic [3:0]  predicted;

  // Refill behind the valid bits
  logic [TOP:0] placed;
  logic [TOP:0] window_filled;
  logic [7:0]  count_filled;

  assign word_take = word_valid && (count <= 7'(REFILL_LIMIT));
  assign placed = {word_data, (WINDOW_BITS - 32)'(0)} >> count;
  assign window_filled = word_take ? (window | placed) : window;
  assign count_filled = {1'b0, count} + (word_take ? 8'd32 : 8'd0);

  assign ready = (count >= 7'(LARGEST_UNIT)) || segment_done;

  // Prefix candidates. A run of ones longer than the largest legal prefix is
  // cut there, which only a malformed stream can reach.
  function automatic logic [PREFIX_MAX:0] prefix_match(input logic [PREFIX_MAX:0] bits);
    logic [PREFIX_MAX:0] match;
    logic                ones;
    for (int z = 0; z <= PREFIX_MAX; z++) begin
      ones = 1'b1;
      for (int j = 0; j < z; j++) begin
        ones = ones & bits[PREFIX_MAX - j];
      end
      if (z == PREFIX_MAX) begin
        match[z] = ones;
      end else begin
        match[z] = ones & ~bits[PREFIX_MAX - z];
      end
    end
    return match;
  endfunction

  function automatic logic [3:0] coded_size(input logic [3:0] base, input int z);
    int value;
    value = int'(base) + (((z % 2) == 1) ? (z + 1) / 2 : -(z / 2));
    if (value < 0) begin
      value = 0;
    end
    if (value > SIZE_MAX) begin
      value = SIZE_MAX;
    end
    return 4'(value);
  endfunction

  logic [3:0] size_of [PREFIX_MAX+1];

  always_comb begin
    for (int z = 0; z <= PREFIX_MAX; z++) begin
      size_of[z] = coded_size(predicted, z);
    end
  end

  // Unit decode
  logic [PREFIX_MAX:0] match_near;
  logic [PREFIX_MAX:0] match_far;
  logic                mode_mmap;
  logic                mode_bp;
  logic                mode_ich;

  generate
    if (LANE == 0) begin : g_luma
      assign mode_mmap = ~window[TOP];
      assign mode_bp = window[TOP] & ~window[TOP-1];
      assign mode_ich = window[TOP] & window[TOP-1];
      assign match_near = prefix_match(window[TOP-1 -: PREFIX_MAX + 1]);
      assign match_far = prefix_match(window[TOP-5 -: PREFIX_MAX + 1]);
      assign index = window[TOP-2 -: 5];
    end else begin : g_chroma
      assign mode_mmap = ~ich_in;
      assign mode_bp = 1'b0;
      assign mode_ich = ich_in;
      assign match_near = prefix_match(window[TOP -: PREFIX_MAX + 1]);
      assign match_far = '0;
      assign index = window[TOP -: 5];
    end
  endgenerate

  assign ich_out = mode_ich;
  assign bp_out = mode_bp;
  assign bp_vector = window[TOP-2 -: 3];

  // Prefix offsets after the luma MMAP code (near) and the BP code (far)
  localparam int NEAR = (LANE == 0) ? 1 : 0;
  localparam int FAR = 5;
  localparam int ICH_BITS = (LANE == 0) ? 7 : 5;

  logic [4:0] field_offset;

  always_comb begin
    unit_bits = mode_ich ? 6'(ICH_BITS) : 6'd0;
    size = 4'd0;
    field_offset = 5'd0;
    for (int z = 0; z <= PREFIX_MAX; z++) begin
      if (mode_mmap && match_near[z]) begin
        unit_bits = unit_bits | 6'(NEAR + z + 1 + 3 * int'(size_of[z]));
        size = size | size_of[z];
        field_offset = field_offset | 5'(NEAR + z + 1);
      end
      if (mode_bp && match_far[z]) begin
        unit_bits = unit_bits | 6'(FAR + z + 1 + 3 * int'(size_of[z]));
        size = size | size_of[z];
        field_offset = field_offset | 5'(FAR + z + 1);
      end
    end
  end

  logic [TOP:0] window_aligned;

  assign window_aligned = window << field_offset;
  assign field = window_aligned[TOP -: FIELD_BITS];

  // Consume
  logic [5:0] consumed;

  assign consumed = step ? unit_bits : 6'd0;

  always_ff @(posedge clk) begin
    if (line_start) begin
      window <= '0;
    end else begin
      window <= window_filled << consumed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      predicted <= '0;
    end else if (line_start) begin
      count <= '0;
      predicted <= '0;
    end else begin
      count <= (count_filled > 8'(consumed)) ? 7'(count_filled - 8'(consumed)) : 7'd0;
      if (step && !mode_ich) begin
        predicted <= size;
      end
    end
  end

endmodule
