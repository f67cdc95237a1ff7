// Unit testbench of async_fifo: random traffic with random one-sided and joint resets
`timescale 1ns/1ps
module async_fifo_tb;

  localparam int WIDTH = 32;

  // The write clock is the slow ring clock and the read clock the core clock,
  // or the reverse with +swap. Each side's reset delay follows its clock.
  real write_half_period = 20.0;
  real read_half_period = 6.349;
  int  seed = 1;
  int  reset_count = 150;
  bit  swap = 0;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic wr_pin_n = 1'b0;
  logic rd_pin_n = 1'b0;

  always #(write_half_period) wr_clk = ~wr_clk;
  always #(read_half_period) rd_clk = ~rd_clk;

  // Reset synchronizers and flags as at the top level
  logic wr_internal_n;
  logic rd_internal_n;
  logic read_pin_seen_n;
  logic write_pin_seen_n;
  logic wr_rst_n;
  logic rd_rst_n;

  if (1) begin : g_resets
    reset_sync #(.DELAY(4)) u_write_slow (.clk(wr_clk), .rst_pin_n(wr_pin_n), .scan_mode(1'b0), .rst_n());
    reset_sync #(.DELAY(12)) u_write_fast (.clk(wr_clk), .rst_pin_n(wr_pin_n), .scan_mode(1'b0), .rst_n());
    reset_sync #(.DELAY(4)) u_read_slow (.clk(rd_clk), .rst_pin_n(rd_pin_n), .scan_mode(1'b0), .rst_n());
    reset_sync #(.DELAY(12)) u_read_fast (.clk(rd_clk), .rst_pin_n(rd_pin_n), .scan_mode(1'b0), .rst_n());
  end

  assign wr_internal_n = swap ? g_resets.u_write_fast.rst_n : g_resets.u_write_slow.rst_n;
  assign rd_internal_n = swap ? g_resets.u_read_slow.rst_n : g_resets.u_read_fast.rst_n;

  reset_sync #(.DELAY(1)) u_read_flag (.clk(wr_clk), .rst_pin_n(rd_pin_n), .scan_mode(1'b0), .rst_n(read_pin_seen_n));
  reset_sync #(.DELAY(1)) u_write_flag (.clk(rd_clk), .rst_pin_n(wr_pin_n), .scan_mode(1'b0), .rst_n(write_pin_seen_n));

  assign wr_rst_n = wr_internal_n & read_pin_seen_n;
  assign rd_rst_n = rd_internal_n & write_pin_seen_n;

  // Device under test
  logic             wr_valid;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data;
  logic             rd_valid;
  logic             rd_ready;
  logic [WIDTH-1:0] rd_data;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(2)) u_dut (
    .scan_en  (1'b0),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

  // Writer: data is {generation, count}, and a new generation starts at
  // every reset of the write half.
  logic [7:0]  generation = 8'd0;
  logic [23:0] count = 24'd0;
  logic [23:0] first_count [256];
  logic        first_seen [256];
  bit          writing = 1'b1;
  int          errors = 0;
  int          received = 0;
  int          reset_hits = 0;

  assign wr_data = {generation, count};

  always @(negedge wr_rst_n) begin
    generation <= generation + 8'd1;
  end

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      if (!first_seen[generation]) begin
        first_seen[generation] <= 1'b1;
        first_count[generation] <= count;
      end
      count <= count + 24'd1;
    end
    wr_valid <= writing && (($urandom % 4) != 0);
    if (!wr_rst_n && wr_ready) begin
      $display("ERROR wr_ready high in reset at %0t", $time);
      errors++;
    end
  end

  // Reader: ignore what arrives while the read domain itself is being reset
  logic [7:0]  oldest_generation = 8'd0;
  logic [7:0]  last_generation = 8'd0;
  logic [23:0] last_count = 24'd0;
  bit          have_last = 1'b0;

  always @(posedge rd_rst_n) begin
    oldest_generation <= generation;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready && rd_pin_n && rd_internal_n) begin
      received++;
      if (rd_data[31:24] < oldest_generation) begin
        $display("ERROR stale item %h (oldest generation %0d) at %0t", rd_data, oldest_generation, $time);
        errors++;
      end else if (have_last && rd_data[31:24] == last_generation) begin
        if (rd_data[23:0] != last_count + 24'd1) begin
          $display("ERROR item %h after %h at %0t", rd_data, {last_generation, last_count}, $time);
          errors++;
        end
      end else if (rd_data[23:0] != first_count[rd_data[31:24]]) begin
        $display("ERROR first item of generation %0d is %h, expected count %h at %0t",
                 rd_data[31:24], rd_data, first_count[rd_data[31:24]], $time);
        errors++;
      end
      last_generation <= rd_data[31:24];
      last_count <= rd_data[23:0];
      have_last <= 1'b1;
    end
    rd_ready <= ($urandom % 3) != 0;
  end

  // Resets of one side, the other, or both, at random points of the traffic
  task automatic pulse_reset(input int which);
    int low_time;
    int wait_time;
    low_time = 330 + ($urandom % 200);
    fork
      if (which != 1) begin
        wr_pin_n = 1'b0;
        #(low_time);
        wr_pin_n = 1'b1;
      end
      if (which != 0) begin
        wait_time = $urandom % 100;
        #(wait_time);
        rd_pin_n = 1'b0;
        #(low_time);
        rd_pin_n = 1'b1;
      end
    join
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    swap = $test$plusargs("swap");
    if (swap) begin
      write_half_period = 6.349;
      read_half_period = 20.0;
    end
    void'($urandom(seed));
    for (int index = 0; index < 256; index++) begin
      first_seen[index] = 1'b0;
    end
    wr_valid = 1'b0;
    rd_ready = 1'b0;
    #400;
    wr_pin_n = 1'b1;
    rd_pin_n = 1'b1;

    for (int index = 0; index < reset_count; index++) begin
      #(200 + ($urandom % 900));
      if (rd_valid && wr_ready) begin
        reset_hits++;
      end
      pulse_reset($urandom % 3);
    end

    // Drain: every item of the last generation must arrive
    #2000;
    writing = 1'b0;
    #2000;
    if (!have_last || last_generation != generation || last_count != count - 24'd1) begin
      $display("ERROR drain ended at %h, writer at %h", {last_generation, last_count}, {generation, count});
      errors++;
    end
    $display("async_fifo: %0d items received, %0d resets (%0d with the FIFO part full), %0d errors",
             received, reset_count, reset_hits, errors);
    if (errors != 0) begin
      $fatal(1, "async_fifo FAIL");
    end
    $display("async_fifo PASS");
    $finish;
  end

endmodule
