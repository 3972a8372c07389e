`timescale 1ns / 1ps

module ftk_wrappers_tb;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  initial forever #0.5 clk = ~clk;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // SRAMS
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [7:0]   wide_addr = '0;
  logic [127:0] wide_wdata = '0;
  logic [127:0] wide_rdata;
  logic         narrow_ce = 1'b0;
  logic         narrow_we = 1'b0;
  logic [7:0]   narrow_addr = '0;
  logic [63:0]  narrow_wdata = '0;
  logic [63:0]  narrow_rdata;

  ftk_sram_256x128 u_wide (
    .clk(clk),
    .ce(wide_ce),
    .we(wide_we),
    .addr(wide_addr),
    .wdata(wide_wdata),
    .rdata(wide_rdata)
  );

  ftk_sram_256x64 u_narrow (
    .clk(clk),
    .ce(narrow_ce),
    .we(narrow_we),
    .addr(narrow_addr),
    .wdata(narrow_wdata),
    .rdata(narrow_rdata)
  );

  logic [127:0] wide_model [256];
  logic [63:0]  narrow_model [256];
  bit           wide_known [256];
  bit           narrow_known [256];

  // Drive 100 ps after the edge, check 50 ps after it.
  task automatic sram_cycle();
    logic [127:0] wide_expected;
    logic [63:0]  narrow_expected;
    bit           wide_check;
    bit           narrow_check;
    @(posedge clk);
    #0.1;
    wide_ce = ($urandom_range(0, 3) != 0);
    wide_we = $urandom_range(0, 1);
    wide_addr = 8'($urandom_range(0, 15));
    wide_wdata = {$urandom, $urandom, $urandom, $urandom};
    narrow_ce = ($urandom_range(0, 3) != 0);
    narrow_we = $urandom_range(0, 1);
    narrow_addr = 8'($urandom_range(0, 15));
    narrow_wdata = {$urandom, $urandom};
    wide_check = wide_ce && wide_known[wide_addr];
    wide_expected = wide_model[wide_addr];
    narrow_check = narrow_ce && narrow_known[narrow_addr];
    narrow_expected = narrow_model[narrow_addr];
    if (wide_ce && wide_we) begin
      wide_model[wide_addr] = wide_wdata;
      wide_known[wide_addr] = 1'b1;
    end
    if (narrow_ce && narrow_we) begin
      narrow_model[narrow_addr] = narrow_wdata;
      narrow_known[narrow_addr] = 1'b1;
    end
    @(posedge clk);
    #0.05;
    if (wide_check) begin
      checks++;
      if (wide_rdata !== wide_expected) begin
        fail($sformatf("256x128 read %h, expected %h", wide_rdata, wide_expected));
      end
    end
    if (narrow_check) begin
      checks++;
      if (narrow_rdata !== narrow_expected) begin
        fail($sformatf("256x64 read %h, expected %h", narrow_rdata, narrow_expected));
      end
    end
    #0.05;
    wide_ce = 1'b0;
    narrow_ce = 1'b0;
  endtask

  task automatic sram_hold_check();
    logic [127:0] wide_before;
    logic [63:0]  narrow_before;
    wide_before = wide_rdata;
    narrow_before = narrow_rdata;
    repeat (3) @(posedge clk);
    #0.05;
    checks++;
    if (wide_rdata !== wide_before || narrow_rdata !== narrow_before) begin
      fail("read data changed while ce was low");
    end
  endtask

  // CLOCK GATE
  logic gate_enable = 1'b0;
  logic scan_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  ftk_clock_gate u_gate (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(scan_enable),
    .GCLK(gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic gate_check(input logic enable, input logic scan, input int expected);
    int start_edges;
    @(posedge clk);
    #0.1;
    gate_enable = enable;
    scan_enable = scan;
    start_edges = gated_edges;
    repeat (10) @(posedge clk);
    #0.1;
    checks++;
    if (gated_edges - start_edges != expected) begin
      fail($sformatf("clock gate ENA=%b SE=%b gave %0d edges, expected %0d", enable, scan, gated_edges - start_edges,
                     expected));
    end
  endtask

  // SYNCHRONIZERS
  logic [2:0] sync_in = '0;
  logic [2:0] sync_out;
  logic       raw_rst_n = 1'b0;
  logic       sync_rst_n;

  ftk_sync #(.WIDTH(3)) u_sync (
    .clk(clk),
    .d(sync_in),
    .q(sync_out)
  );

  ftk_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(raw_rst_n),
    .rst_out_n(sync_rst_n)
  );

  // Count the edges from an input change at mid-cycle to the output change.
  task automatic latency_check(input logic [2:0] value, input logic reset_level);
    int edges;
    @(negedge clk);
    sync_in = value;
    raw_rst_n = reset_level;
    edges = 0;
    while (sync_out !== value || sync_rst_n !== reset_level) begin
      @(posedge clk);
      #0.05;
      edges++;
      if (edges > 5) begin
        break;
      end
    end
    checks++;
    if (edges != 2) begin
      fail($sformatf("synchronizers took %0d edges, expected 2", edges));
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (2000) begin
      sram_cycle();
    end
    sram_hold_check();

    gate_check(1'b1, 1'b0, 10);
    gate_check(1'b0, 1'b0, 0);
    gate_check(1'b0, 1'b1, 10);
    gate_check(1'b1, 1'b1, 10);
    gate_check(1'b0, 1'b0, 0);

    repeat (3) @(posedge clk);
    latency_check(3'b101, 1'b1);
    latency_check(3'b010, 1'b0);
    latency_check(3'b111, 1'b1);
    latency_check(3'b000, 1'b0);

    $display("FIGURE checks %0d", checks);
    $display("FIGURE errors %0d", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
