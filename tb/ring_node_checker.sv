// Packets through the block's ring node, one clk_cfg cycle apart
module ring_node_checker (
  input  logic        clk,
  input  logic        judging,
  input  logic        node_in_reset,
  input  logic        core_in_reset,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic        out_valid,
  input  logic [47:0] out_data
);

  localparam logic [3:0] BLOCK_NODE = 4'd10;

  int errors;
  int taken;
  int refused_in_reset;
  logic        last_valid;
  logic [47:0] last_data;
  logic        last_blocked;

  initial begin
    errors = 0;
    taken = 0;
    refused_in_reset = 0;
    last_valid = 1'b0;
    last_data = '0;
    last_blocked = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ring node at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // The pass-through register has no reset, and before the first reset has
  // acted the node's state is unknown, so nothing is judged until then.
  always @(posedge clk) begin
    if (!judging) begin
      taken = 0;
      refused_in_reset = 0;
    end else begin
      if (!last_valid) begin
        if (out_valid) begin
          fail("ring_out_valid high one cycle after ring_in_valid was low");
        end
      end else if (!out_valid) begin
        fail($sformatf("packet %012h lost in the node", last_data));
      end else if (last_data[45:42] != BLOCK_NODE || last_data[47]) begin
        if (out_data != last_data) begin
          fail($sformatf("packet %012h for another node left as %012h", last_data, out_data));
        end
      end else if (out_data[47]) begin
        if (out_data[45:32] != last_data[45:32]) begin
          fail($sformatf("packet %012h left done with its address changed: %012h", last_data, out_data));
        end
        if (last_data[41] && (out_data[46] || out_data[31:0] != last_data[31:0])) begin
          fail($sformatf("write %012h left done but altered: %012h", last_data, out_data));
        end
        if (!last_data[41] && !out_data[46]) begin
          fail($sformatf("read %012h left done without reply", last_data));
        end
        if (last_blocked) begin
          fail($sformatf("packet %012h taken while the node or the core was in reset", last_data));
        end
        taken++;
      end else begin
        if (out_data != last_data) begin
          fail($sformatf("packet %012h left without done but altered: %012h", last_data, out_data));
        end
        if (last_blocked) begin
          refused_in_reset++;
        end
      end
    end

    last_valid <= in_valid;
    last_data <= in_data;
    last_blocked <= node_in_reset || core_in_reset;
  end

endmodule
