`timescale 1ns / 1ps

module sim_x_after_reset_tb;

  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          desc_valid = 1'b0;
  logic          desc_ready;
  logic [127:0]  desc_data = '0;
  logic          desc_sof = 1'b0;
  logic [1:0]    desc_camera = '0;
  logic          seed_valid = 1'b0;
  logic          seed_ready;
  logic [63:0]   seed_data = '0;
  logic          seed_last = 1'b0;
  logic          res_valid;
  logic          res_ready = 1'b1;
  logic [63:0]   res_data;
  logic          cfg_req = 1'b0;
  logic          cfg_write = 1'b0;
  logic [7:0]    cfg_addr = '0;
  logic [31:0]   cfg_wdata = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic          scan_en = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;

  ftk_top dut (.*);

  // CLOCKS
  // cfg_clk starts 1.3 ns late so that no edges of the two clocks coincide.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // CONTROL OUTPUT MONITOR
  bit      checking = 1'b0;
  int      x_events = 0;
  realtime desc_ready_rose = -1.0;
  realtime seed_ready_rose = -1.0;

  // A reduction XOR is X when any bit is X or Z. Icarus 13 gives a wrong
  // $isunknown for a concatenation, so that is not used.
  task automatic check_controls(input string where);
    if ((^{desc_ready, seed_ready, res_valid, cfg_ack}) === 1'bx) begin
      x_events++;
      if (x_events <= 10) begin
        $display("X at %0.3f ns (%s): desc_ready=%b seed_ready=%b res_valid=%b cfg_ack=%b", $realtime, where,
                 desc_ready, seed_ready, res_valid, cfg_ack);
      end
    end
  endtask

  always @(desc_ready or seed_ready or res_valid or cfg_ack) begin
    if (checking) begin
      #0;
      check_controls("change");
    end
  end

  always @(posedge core_clk) begin
    #0.1;
    if (checking) begin
      check_controls("core_clk edge");
    end
  end

  always @(posedge cfg_clk) begin
    #0.1;
    if (checking) begin
      check_controls("cfg_clk edge");
    end
  end

  always @(posedge desc_ready) begin
    if (desc_ready === 1'b1 && desc_ready_rose < 0.0) begin
      desc_ready_rose = $realtime;
    end
  end

  always @(posedge seed_ready) begin
    if (seed_ready === 1'b1 && seed_ready_rose < 0.0) begin
      seed_ready_rose = $realtime;
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(posedge cfg_clk);
      #0.1;
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      x_events++;
      $display("no cfg_ack for an access to %02h at %0.3f ns", address, $realtime);
    end
    cfg_req = 1'b0;
  endtask

  // SEQUENCE
  int core_reset_cycles;
  int cfg_reset_cycles;

  initial begin
    core_reset_cycles = 5;
    cfg_reset_cycles = 4;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    $display("resets held for %0d core_clk and %0d cfg_clk cycles", core_reset_cycles, cfg_reset_cycles);

    // Both resets start at time 0 and each ends after its own count of edges.
    fork
      begin
        repeat (core_reset_cycles) @(posedge core_clk);
        #0.2;
        check_controls("end of the core reset");
        core_rst_n = 1'b1;
      end
      begin
        repeat (cfg_reset_cycles) @(posedge cfg_clk);
        #0.2;
        check_controls("end of the cfg reset");
        cfg_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (600) @(posedge core_clk);
    access(1'b0, 8'h00, 32'h0);
    access(1'b1, 8'h01, 32'h0A04_0820);
    access(1'b0, 8'h02, 32'h0);
    repeat (400) @(posedge core_clk);

    $display("desc_ready first rose at %0.3f ns, seed_ready at %0.3f ns (negative: never)", desc_ready_rose,
             seed_ready_rose);
    if ((^{res_data, cfg_rdata, scan_out}) === 1'bx) begin
      $display("note: a data output has unknown bits at the end (not judged)");
    end
    if (x_events == 0) begin
      $display("X-AFTER-RESET PASS");
    end else begin
      $display("X-AFTER-RESET FAIL (%0d events)", x_events);
    end
    $finish;
  end

endmodule
