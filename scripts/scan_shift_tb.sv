// Shift of a random pattern through every scan chain of a netlist.
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;
  // Bits that must follow scan_in after the chain has filled.
  localparam int WINDOW = 128;

  logic                core_clk = 1'b0;
  logic                cfg_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Functional inputs stay undriven, so shift must not depend on them.
  `SCAN_DUT dut (
    .core_clk(core_clk),
`ifdef SCAN_CFG_CLK
    .cfg_clk(cfg_clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Shift mode runs both clocks at 10 ns, here in phase.
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // SHIFT
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int expected [CHAINS];
  int seed = 7;

  initial begin
    $readmemh(`SCAN_LENGTHS, expected);
    for (int t = 0; t < CYCLES; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[t][k] = $random(seed);
      end
    end

    // Rising edges fall at 10t + 5. The input changes after an edge and the output
    // is sampled just before the next, so seen[t] is sent[t - length] after t edges.
    #1;
    for (int t = 0; t < CYCLES; t++) begin
      scan_in = sent[t];
      #3;
      seen[t] = scan_out;
      #7;
    end
    judge();
    $finish;
  end

  // VERDICT
  // For each chain, the shortest delay and polarity under which the output follows
  // the input in every cycle after the fill is its measured length.
  task automatic judge();
    int misses;
    int length;
    int inverted;
    bit follows;
    string polarity_name;
    misses = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = -1;
      inverted = 0;
      for (int delay = 0; delay <= CYCLES - WINDOW && length < 0; delay++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          follows = 1'b1;
          for (int t = delay; t < CYCLES && follows; t++) begin
            if (seen[t][k] !== (sent[t - delay][k] ^ polarity[0])) begin
              follows = 1'b0;
            end
          end
          if (follows) begin
            length = delay;
            inverted = polarity;
          end
        end
      end
      if (inverted) begin
        polarity_name = "inverting";
      end else begin
        polarity_name = "not inverting";
      end
      if (length < 0) begin
        $display("chain %0d: scan_out[%0d] never follows scan_in[%0d] (expected %0d flops)", k, k, k, expected[k]);
        misses++;
      end else if (length != expected[k] || inverted != expected[k] % 2) begin
        $display("chain %0d: %0d stages, %s, against %0d flops on record", k, length, polarity_name, expected[k]);
        misses++;
      end else begin
        $display("chain %0d: %0d flops, %s", k, length, polarity_name);
      end
    end
    if (misses == 0) begin
      $display("SCAN-SHIFT PASS (%0d chains)", CHAINS);
    end else begin
      $display("SCAN-SHIFT FAIL (%0d of %0d chains)", misses, CHAINS);
    end
  endtask

endmodule
