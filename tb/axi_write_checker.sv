// AXI4 write protocol rules for the block's master port
module axi_write_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judging,
  input  logic         master_in_reset,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         bvalid,
  input  logic         bready
);

  int errors;
  bit allow_empty_beats = 1'b0;
  int open_beats[$];
  bit beat_lasts[$];
  int beat;

  logic         aw_waiting;
  logic [31:0]  aw_address_held;
  logic [7:0]   aw_length_held;
  logic         w_waiting;
  logic [127:0] w_data_held;
  logic [15:0]  w_strobe_held;
  logic         w_last_held;

  initial begin
    errors = 0;
    beat = 0;
    aw_waiting = 1'b0;
    aw_address_held = '0;
    aw_length_held = '0;
    w_waiting = 1'b0;
    w_data_held = '0;
    w_strobe_held = '0;
    w_last_held = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR AXI protocol at %0.1f ns: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) begin
    if (judging && master_in_reset && (awvalid || wvalid)) begin
      fail("AWVALID or WVALID high while the write master is in reset");
    end
  end

  // The slave forgets every burst at its reset, so the checker does too. Until
  // the first reset has acted the port carries the block's power-up state,
  // which is held clear in the same way.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !judging) begin
      open_beats.delete();
      beat_lasts.delete();
      beat = 0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else begin
      bit aw_taken;
      aw_taken = 1'b0;

      // Payload held while valid and not ready
      if (aw_waiting) begin
        if (!awvalid) begin
          fail("AWVALID dropped before AWREADY");
        end else if (awaddr != aw_address_held || awlen != aw_length_held) begin
          fail("AWADDR or AWLEN changed while waiting for AWREADY");
        end
      end
      if (w_waiting) begin
        if (!wvalid) begin
          fail("WVALID dropped before WREADY");
        end else if (wdata != w_data_held || wstrb != w_strobe_held || wlast != w_last_held) begin
          fail("WDATA, WSTRB or WLAST changed while waiting for WREADY");
        end
      end
      aw_waiting <= awvalid && !awready;
      aw_address_held <= awaddr;
      aw_length_held <= awlen;
      w_waiting <= wvalid && !wready;
      w_data_held <= wdata;
      w_strobe_held <= wstrb;
      w_last_held <= wlast;

      // Address rules
      if (awvalid && awready) begin
        aw_taken = 1'b1;
        if (awlen > 8'd15) begin
          fail($sformatf("AWLEN %0d is longer than 16 beats", awlen));
        end
        if (awaddr[3:0] != 4'h0) begin
          fail($sformatf("burst at %08h is not aligned to its 16-byte beats", awaddr));
        end
        if ({24'h0, awaddr[7:0]} + (32'(awlen) + 1) * 16 > 32'd256) begin
          fail($sformatf("burst at %08h with %0d beats runs past a 256-byte boundary", awaddr, int'(awlen) + 1));
        end
        if ({20'h0, awaddr[11:0]} + (32'(awlen) + 1) * 16 > 32'd4096) begin
          fail($sformatf("burst at %08h with %0d beats crosses a 4 KB boundary", awaddr, int'(awlen) + 1));
        end
        open_beats.push_back(int'(awlen) + 1);
      end

      // Beats are matched to bursts in order. AXI4 lets a beat come ahead of
      // its burst's address, so its WLAST is judged once the address has come.
      if (wvalid && wready) begin
        if (wstrb == 16'h0000 && !allow_empty_beats) begin
          fail("write beat with no strobe set");
        end
        if (wstrb != 16'hFFFF && wstrb != 16'h0000 && (!wlast || (wstrb & (wstrb + 16'h1)) != 16'h0000)) begin
          fail($sformatf("partial strobes %04h on a beat that cannot end a line (WLAST %0b)", wstrb, wlast));
        end
        beat_lasts.push_back(wlast);
      end
      while (open_beats.size() != 0 && beat_lasts.size() != 0) begin
        beat++;
        if (beat_lasts[0] != (beat == open_beats[0])) begin
          fail($sformatf("WLAST is %0b on beat %0d of a %0d-beat burst", beat_lasts[0], beat, open_beats[0]));
        end
        void'(beat_lasts.pop_front());
        if (beat == open_beats[0]) begin
          void'(open_beats.pop_front());
          beat = 0;
        end
      end
    end
  end

  function automatic bit quiet();
    return open_beats.size() == 0 && beat_lasts.size() == 0;
  endfunction

endmodule
