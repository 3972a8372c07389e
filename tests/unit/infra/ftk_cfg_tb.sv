`timescale 1ns / 1ps

module ftk_cfg_tb;
  import ftk_pkg::*;

  localparam logic [31:0] SETTINGS_MASK = 32'hFF07_1F7F;
  localparam int CORE_OFFSETS = 48;    // core_clk cycles, longer than one transfer
  localparam int CFG_OFFSETS = 12;     // cfg_clk cycles, likewise
  localparam int SETTLE_CYCLES = 60;   // cfg_clk cycles of quiet before comparing

  // DUT
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        settings_valid;
  logic [31:0] settings_value;
  logic [31:0] status_value = '0;

  ftk_cfg dut (.*);

  // CLOCKS
  // The core clock half period wanders by up to 20 ps, so the phase between
  // the clocks drifts and every alignment of the two edges is visited.
  int cfg_half_ps = 2500;
  int core_half_ps = 500;

  initial begin
    void'($value$plusargs("cfg_half_ps=%d", cfg_half_ps));
    forever begin
      #(real'(cfg_half_ps) / 1000.0);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    void'($value$plusargs("core_half_ps=%d", core_half_ps));
    #0.137;
    forever begin
      #(real'(core_half_ps - 20 + $urandom_range(40)) / 1000.0);
      core_clk = ~core_clk;
    end
  end

  // SCOREBOARD STATE
  logic [31:0] expected_settings = SETTINGS_RESET;
  bit          settings_history [logic [31:0]];
  bit          status_history [logic [31:0]];
  logic [31:0] received_value = SETTINGS_RESET;
  bit          received_since_reset = 1'b0;
  int          received_count = 0;
  int          errors = 0;
  int          checks = 0;
  int          cfg_cycle = 0;
  int          core_cycle = 0;
  int          write_ack_core_cycle = 0;
  int          latency_min = 1 << 30;
  int          latency_max = 0;
  bit          latency_armed = 1'b0;
  bit          measure_latency = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ns: %s", $realtime, message);
  endtask

  // CFG SIDE MONITOR
  // The monitors take the request at the edge, as the DUT does, and the rest
  // 50 ps (cfg) or 20 ps (core) after it, ahead of the drivers at 100 ps and
  // 50 ps, so the reset they see is the one that the DUT sampled at that edge.
  logic request_at_edge;
  logic previous_ack = 1'b0;

  always @(posedge cfg_clk) begin
    request_at_edge = cfg_req;
    #0.05;
    cfg_cycle++;
    if (!cfg_rst_n) begin
      expected_settings = SETTINGS_RESET;
    end
    if (cfg_ack) begin
      checks++;
      if (!cfg_rst_n) begin
        fail("cfg_ack high in reset");
      end
      if (!cfg_req || !request_at_edge) begin
        fail("cfg_ack without a request held since the previous cycle");
      end
      if (previous_ack) begin
        fail("cfg_ack high for two cycles");
      end
      if (cfg_write && cfg_rdata != 32'h0) begin
        fail("cfg_rdata not 0 for a write");
      end
      if (cfg_write && cfg_addr == REG_SETTINGS) begin
        expected_settings = cfg_wdata & SETTINGS_MASK;
        settings_history[expected_settings] = 1'b1;
        write_ack_core_cycle = core_cycle;
        latency_armed = measure_latency;
      end
    end
    previous_ack = cfg_ack;
  end

  // CORE SIDE MONITOR
  logic        previous_valid = 1'b0;
  logic [31:0] previous_value = SETTINGS_RESET;

  always @(posedge core_clk) begin
    #0.02;
    core_cycle++;
    if (!core_rst_n) begin
      received_since_reset = 1'b0;
      received_value = SETTINGS_RESET;
      if (settings_valid || settings_value != SETTINGS_RESET) begin
        fail("core settings not at reset values in reset");
      end
    end else if (settings_valid) begin
      checks++;
      if (previous_valid) begin
        fail("settings_valid high for two cycles");
      end
      if (!settings_history.exists(settings_value)) begin
        fail($sformatf("core received %08h, never a SETTINGS value", settings_value));
      end
      received_value = settings_value;
      received_since_reset = 1'b1;
      received_count++;
      if (latency_armed) begin
        latency_min = (core_cycle - write_ack_core_cycle < latency_min) ? core_cycle - write_ack_core_cycle : latency_min;
        latency_max = (core_cycle - write_ack_core_cycle > latency_max) ? core_cycle - write_ack_core_cycle : latency_max;
        latency_armed = 1'b0;
      end
    end else if (settings_value != previous_value) begin
      fail("settings_value changed without settings_valid");
    end
    previous_valid = settings_valid;
    previous_value = settings_value;
  end

  // HELD DATA STABILITY
  // Each held word must be stable for one core_clk period (the max_delay bound
  // of the crossing paths) before the destination edge that captures it.
  realtime settings_hold_changed = 0;
  realtime status_hold_changed = 0;
  int      unstable_captures = 0;
  bit      check_hold = 1'b1;

  initial void'($value$plusargs("check_hold=%d", check_hold));

  logic [31:0] settings_hold_last = '0;
  logic [31:0] status_hold_last = '0;

  // Each held word changes only at an edge of its source clock.
  always @(posedge cfg_clk) begin
    #0.01;
    if (dut.u_settings.src_hold != settings_hold_last) begin
      settings_hold_changed = $realtime - 0.01;
      settings_hold_last = dut.u_settings.src_hold;
    end
  end

  always @(posedge core_clk) begin
    #0.01;
    if (dut.u_status.src_hold != status_hold_last) begin
      status_hold_changed = $realtime - 0.01;
      status_hold_last = dut.u_status.src_hold;
    end
  end

  // The capture enables come from flops of the destination clock, so they are
  // taken at the falling edge, clear of the race with the rising one.
  bit settings_capture_next = 1'b0;
  bit status_capture_next = 1'b0;

  always @(negedge core_clk) settings_capture_next = core_rst_n && dut.u_settings.dst_capture;
  always @(negedge cfg_clk) status_capture_next = cfg_rst_n && dut.u_status.dst_capture;

  always @(posedge core_clk) begin
    if (check_hold && settings_capture_next && $realtime - settings_hold_changed < 1.0) begin
      unstable_captures++;
      fail($sformatf("settings word captured %0.3f ns after it changed", $realtime - settings_hold_changed));
    end
  end

  always @(posedge cfg_clk) begin
    if (check_hold && status_capture_next && $realtime - status_hold_changed < 1.0) begin
      unstable_captures++;
      fail($sformatf("status word captured %0.3f ns after it changed", $realtime - status_hold_changed));
    end
  end

  // HOST
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(posedge cfg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      #0.1;
      waited++;
      if (waited > 200) begin
        fail("request not acknowledged within 200 cycles");
        break;
      end
    end while (!cfg_ack);
    read_data = cfg_rdata;
    cfg_req = 1'b0;
  endtask

  task automatic read_check(input logic [7:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    access(1'b0, address, $urandom, data);
    checks++;
    case (address)
      REG_ID: expected = ID_VALUE;
      REG_SETTINGS: expected = expected_settings;
      REG_STATUS: expected = data;
      default: expected = 32'h0;
    endcase
    if (address == REG_STATUS && data != 32'h0 && !status_history.exists(data)) begin
      fail($sformatf("STATUS read %08h, never a status value", data));
    end
    if (data != expected) begin
      fail($sformatf("read of %02h gave %08h, expected %08h", address, data, expected));
    end
  endtask

  int writes_done = 0;

  task automatic write_settings(input logic [31:0] value);
    logic [31:0] data;
    writes_done++;
    settings_history[value & SETTINGS_MASK] = 1'b1;
    access(1'b1, REG_SETTINGS, value, data);
    checks++;
    if (data != 32'h0) begin
      fail("write returned nonzero cfg_rdata");
    end
  endtask

  // STATUS SOURCE
  bit status_frozen = 1'b0;

  initial begin
    status_history[32'h0] = 1'b1;
    forever begin
      repeat ($urandom_range(1, 40)) @(posedge core_clk);
      #0.05;
      if (!status_frozen) begin
        status_value = $urandom;
        status_history[status_value] = 1'b1;
      end
    end
  end

  // RESET DRIVERS
  task automatic pulse_cfg_reset(input int offset, input int length);
    repeat (offset) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b0;
    repeat (length) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int offset, input int length);
    repeat (offset + 1) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  // AGREEMENT CHECK
  int pulse_histogram [0:4];

  task automatic settle_and_compare(input string label, input int pulses_before, input int writes_before,
                                    input int extra_words);
    int pulses;
    int max_words;
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);
    status_frozen = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge cfg_clk);
    checks++;
    if (!received_since_reset) begin
      fail({label, ": core received no settings since its reset"});
    end
    if (received_value != expected_settings) begin
      fail($sformatf("%s: core holds %08h, register holds %08h", label, received_value, expected_settings));
    end
    read_check(REG_SETTINGS);
    begin
      logic [31:0] data;
      access(1'b0, REG_STATUS, 32'h0, data);
      checks++;
      if (data != status_value) begin
        fail($sformatf("%s: STATUS %08h, core status %08h", label, data, status_value));
      end
    end
    pulses = received_count - pulses_before;
    max_words = writes_done - writes_before + extra_words;
    if (pulses < 1 || pulses > max_words) begin
      fail($sformatf("%s: %0d settings words, expected 1 to %0d", label, pulses, max_words));
    end
    pulse_histogram[(pulses > 4) ? 4 : pulses]++;
    status_frozen = 1'b0;
  endtask

  // TRAFFIC DURING A CASE
  bit traffic_on = 1'b0;

  task automatic random_accesses();
    while (traffic_on) begin
      if ($urandom_range(0, 3) == 0) begin
        write_settings($urandom);
      end else begin
        read_check(8'($urandom_range(0, 4)));
      end
      repeat ($urandom_range(0, 3)) @(posedge cfg_clk);
    end
  endtask

  // CASES
  int cases_run = 0;
  int seed = 1;

  initial begin
    int start_count;
    int start_writes;
    int core_offset;
    int core_length;
    int cfg_offset;
    int cfg_length;
    int rounds = 3;
    logic [31:0] data;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($urandom(seed));
    settings_history[SETTINGS_RESET] = 1'b1;

    // power-up with both resets, released in random order
    fork
      pulse_cfg_reset(0, $urandom_range(2, 8));
      pulse_core_reset(0, $urandom_range(2, 40));
    join
    settle_and_compare("power-up", 0, 0, 1);
    read_check(REG_ID);
    read_check(8'h03);
    read_check(8'hFF);
    access(1'b1, REG_ID, 32'hFFFF_FFFF, data);
    read_check(REG_ID);
    access(1'b1, REG_STATUS, 32'hFFFF_FFFF, data);
    access(1'b1, 8'h80, 32'hFFFF_FFFF, data);
    read_check(REG_SETTINGS);

    for (int round = 0; round < rounds; round++) begin

      // quiet writes, one word each
      for (int index = 0; index < 8; index++) begin
        start_count = received_count;
        start_writes = writes_done;
        measure_latency = 1'b1;
        write_settings($urandom);
        settle_and_compare("quiet write", start_count, start_writes, 0);
        measure_latency = 1'b0;
        cases_run++;
      end

      // bursts of writes closer together than one transfer
      for (int gap = 0; gap < CFG_OFFSETS; gap++) begin
        start_count = received_count;
        start_writes = writes_done;
        write_settings($urandom);
        repeat (gap) @(posedge cfg_clk);
        repeat ($urandom_range(1, 5)) begin
          write_settings($urandom);
          repeat ($urandom_range(0, CFG_OFFSETS)) @(posedge cfg_clk);
        end
        settle_and_compare("close writes", start_count, start_writes, 0);
        cases_run++;
      end

      // cfg reset alone at each offset of a transfer
      for (int offset = 0; offset < CFG_OFFSETS; offset++) begin
        start_count = received_count;
        start_writes = writes_done;
        cfg_length = $urandom_range(1, 8);
        write_settings($urandom);
        traffic_on = 1'b1;
        fork
          random_accesses();
          begin
            pulse_cfg_reset(offset, cfg_length);
            traffic_on = 1'b0;
          end
        join
        settle_and_compare($sformatf("cfg reset at %0d for %0d", offset, cfg_length), start_count, start_writes, 1);
        cases_run++;
      end

      // core reset alone at each offset of a transfer
      for (int offset = 0; offset < CORE_OFFSETS; offset++) begin
        start_count = received_count;
        start_writes = writes_done;
        core_length = $urandom_range(1, 8);
        write_settings($urandom);
        traffic_on = 1'b1;
        fork
          random_accesses();
          begin
            pulse_core_reset(offset, core_length);
            traffic_on = 1'b0;
          end
        join
        settle_and_compare($sformatf("core reset at %0d for %0d", offset, core_length), start_count, start_writes, 2);
        cases_run++;
      end

      // both resets, each at its own offset
      for (int offset = 0; offset < CORE_OFFSETS; offset++) begin
        start_count = received_count;
        start_writes = writes_done;
        cfg_offset = $urandom_range(0, CFG_OFFSETS - 1);
        cfg_length = $urandom_range(1, 8);
        core_length = $urandom_range(1, 8);
        write_settings($urandom);
        fork
          pulse_cfg_reset(cfg_offset, cfg_length);
          pulse_core_reset(offset, core_length);
        join
        settle_and_compare($sformatf("both resets, core at %0d", offset), start_count, start_writes, 3);
        cases_run++;
      end

      // core reset one cycle after a status request rises, so that the cfg side
      // may see a request shorter than its clock period
      for (int index = 0; index < 40; index++) begin
        start_count = received_count;
        start_writes = writes_done;
        @(posedge dut.u_status.src_req);
        pulse_core_reset($urandom_range(0, 3), $urandom_range(1, 12));
        settle_and_compare("core reset after a status request", start_count, start_writes, 1);
        cases_run++;
      end

      // core reset with no transfer in flight
      start_count = received_count;
      start_writes = writes_done;
      pulse_core_reset(0, $urandom_range(1, 8));
      settle_and_compare("core reset when idle", start_count, start_writes, 1);
      cases_run++;

      // cfg reset with no transfer in flight
      start_count = received_count;
      start_writes = writes_done;
      pulse_cfg_reset(0, $urandom_range(1, 8));
      settle_and_compare("cfg reset when idle", start_count, start_writes, 1);
      cases_run++;
    end

    $display("FIGURE cases %0d", cases_run);
    $display("FIGURE checks %0d", checks);
    $display("FIGURE settings_latency_core_cycles %0d..%0d", latency_min, latency_max);
    $display("FIGURE words_per_case 1:%0d 2:%0d 3:%0d 4+:%0d", pulse_histogram[1], pulse_histogram[2], pulse_histogram[3], pulse_histogram[4]);
    $display("FIGURE unstable_captures %0d", unstable_captures);
    $display("FIGURE errors %0d", errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
