// Developer testbench that runs a small model case through the whole top level.
`timescale 1ns / 1ps

module ftk_top_smoke_tb;

  localparam int FRAME_POSITIONS = 12288;
  localparam int MAX_FRAMES = 4;
  localparam int MAX_SEEDS = 2048;
  localparam int MAX_WORDS = 4096;
  localparam int AFTER_LAST = 8'hFF;
  localparam int TIMEOUT_CYCLES = 200000;

  // CASE
  logic [127:0] frame_words [MAX_FRAMES * FRAME_POSITIONS];
  logic [79:0]  seed_lines [MAX_SEEDS];
  logic [63:0]  expect_words [MAX_WORDS];
  logic [31:0]  meta [16];
  string        case_dir;
  int           frames;
  int           seed_count;
  int           expect_count;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #2.5 cfg_clk = !cfg_clk;

  // DESIGN
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         desc_sof = 1'b0;
  logic [1:0]   desc_camera = '0;
  logic         seed_valid = 1'b0;
  logic         seed_ready;
  logic [63:0]  seed_data = '0;
  logic         seed_last = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  ftk_top dut (.*);

  // RESULTS
  logic [63:0] seen [$];
  int          frame_ends;
  int          tracks_reported;
  int          last_end_cycle;
  int          cycle;
  int          errors;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (res_valid && res_ready) begin
      seen.push_back(res_data);
      if (res_data[44:42] == 3'd7) begin
        frame_ends <= frame_ends + 1;
        last_end_cycle <= cycle;
      end
      if (res_data[44:42] <= 3'd3)
        tracks_reported <= tracks_reported + 1;
    end
  end

  // DRIVERS
  // Inputs change at the falling edge. The band writer stores each beat through a clock-gated
  // register whose enable is formed from desc_sof, and an input changed at the rising edge
  // races with that gate in Verilator, which stored the first two positions of every frame wrong.
  task automatic send_seeds(int index);
    for (int i = 0; i < seed_count; i++) begin
      if (int'(seed_lines[i][79:72]) == index) begin
        @(negedge core_clk);
        seed_valid <= 1'b1;
        seed_data <= seed_lines[i][63:0];
        seed_last <= seed_lines[i][64];
        @(posedge core_clk);
        while (!seed_ready)
          @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    seed_valid <= 1'b0;
    seed_last <= 1'b0;
  endtask

  task automatic send_frame(int frame, output int stalls);
    stalls = 0;
    for (int n = 0; n < FRAME_POSITIONS; n++) begin
      @(negedge core_clk);
      desc_valid <= 1'b1;
      desc_sof <= n == 0;
      desc_camera <= 2'(meta[4 + frame]);
      desc_data <= frame_words[frame * FRAME_POSITIONS + n];
      @(posedge core_clk);
      while (!desc_ready) begin
        stalls++;
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    desc_valid <= 1'b0;
    desc_sof <= 1'b0;
  endtask

  task automatic wait_for(int ends);
    int waited;
    waited = 0;
    while (frame_ends < ends && waited < TIMEOUT_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == TIMEOUT_CYCLES) begin
      $display("ERROR: no FRAME_END %0d after %0d cycles", ends, waited);
      errors++;
    end
  endtask

  // COMPARISON
  // Words of a frame may leave in any order, so both lists are compared sorted.
  task automatic compare();
    logic [63:0] wanted [$];
    logic [63:0] got [$];
    int shown;
    for (int i = 0; i < expect_count; i++)
      wanted.push_back(expect_words[i]);
    got = seen;
    wanted.sort();
    got.sort();
    shown = 0;
    while (wanted.size() > 0 || got.size() > 0) begin
      if (wanted.size() > 0 && got.size() > 0 && wanted[0] == got[0]) begin
        void'(wanted.pop_front());
        void'(got.pop_front());
      end else if (got.size() == 0 || (wanted.size() > 0 && wanted[0] < got[0])) begin
        if (shown++ < 10)
          $display("ERROR: missing word %016h (status %0d, id %0d, frame %0d)", wanted[0], wanted[0][44:42],
                   wanted[0][63:55], wanted[0][50:45]);
        void'(wanted.pop_front());
        errors++;
      end else begin
        if (shown++ < 10)
          $display("ERROR: unexpected word %016h (status %0d, id %0d, frame %0d)", got[0], got[0][44:42],
                   got[0][63:55], got[0][50:45]);
        void'(got.pop_front());
        errors++;
      end
    end
  endtask

  // RUN
  initial begin
    int stalls;
    int start_cycle;
    int first_cycle;
    int frame_gap;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR: no +case=FOLDER");
      $finish;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    if (!$value$plusargs("frame_gap=%d", frame_gap))
      frame_gap = 0;
    frames = int'(meta[0]);
    seed_count = int'(meta[1]);
    expect_count = int'(meta[2]);
    $readmemh({case_dir, "/frames.hex"}, frame_words, 0, frames * FRAME_POSITIONS - 1);
    $readmemh({case_dir, "/seeds.hex"}, seed_lines, 0, seed_count - 1);
    $readmemh({case_dir, "/expect.hex"}, expect_words, 0, expect_count - 1);

    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    while (!(desc_ready && seed_ready))
      @(posedge core_clk);
    $display("readies up %0d cycles after reset", cycle - 8);

    for (int f = 0; f < frames; f++) begin
      if (f > 0)
        repeat (frame_gap) @(posedge core_clk);
      send_seeds(f);
      start_cycle = cycle;
      if (f == 0)
        first_cycle = cycle;
      send_frame(f, stalls);
      $display("frame %0d: %0d descriptors in %0d cycles, %0d with desc_ready low", f, FRAME_POSITIONS,
               cycle - start_cycle, stalls);
    end

    wait_for(frames);
    send_seeds(AFTER_LAST);
    repeat (200) @(posedge core_clk);

    $display("%0d track results in %0d cycles from the first desc_sof to the last FRAME_END, %0.2f cycles per track",
             tracks_reported, last_end_cycle - first_cycle, real'(last_end_cycle - first_cycle) / real'(tracks_reported));
    compare();
    $display("%0d words seen, %0d expected, %0d frame ends, %0d errors", seen.size(), expect_count,
             frame_ends, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

endmodule
