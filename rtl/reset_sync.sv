// Reset synchronizer. DELAY >= 2: the pin is sampled like any other
// asynchronous input, so the output asserts after DELAY + 1 edges and
// releases after three. DELAY = 1 gives a plain two-flop flag for a
// neighbouring domain. DELAY = 0 gives a conventional synchronizer that
// asserts with the pin and releases at the second edge, for port flops that
// must drop at once.
module reset_sync #(
  parameter int DELAY = 4
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  localparam int STAGES = (DELAY < 2) ? 2 : DELAY;

  logic [STAGES-1:0] samples;
  logic              synced_n;

  generate
    if (DELAY == 0) begin : g_immediate
      always_ff @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
          samples <= '0;
        end else begin
          samples <= {samples[STAGES-2:0], 1'b1};
        end
      end
      assign synced_n = samples[1];
    end else if (DELAY == 1) begin : g_flag
      always_ff @(posedge clk) begin
        samples <= {samples[STAGES-2:0], rst_pin_n};
      end
      assign synced_n = samples[1];
    end else begin : g_delayed
      always_ff @(posedge clk) begin
        samples <= {samples[STAGES-2:0], rst_pin_n};
      end
      always_ff @(posedge clk) begin
        synced_n <= |samples[STAGES-1:1];
      end
    end
  endgenerate

  // Scan mode hands the flops' resets to the pin
  assign rst_n = scan_mode ? rst_pin_n : synced_n;

endmodule
