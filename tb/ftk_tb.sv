`timescale 1ns/1ps

module ftk_tb;
  import ftk_tb_model::*;
  import ftk_tb_score::*;

  // RESET TIMING
  localparam int CORE_RESET_MIN_CYCLES = 5;
  localparam int CFG_RESET_MIN_CYCLES = 4;
  localparam int RESET_ENTRY_CYCLES = 5;     // ports follow an assertion within 4 edges
  localparam int RESET_EXIT_CYCLES = 3;      // no acknowledge before the synchronized release
  localparam int READY_LOW_CYCLES = 259;     // readies rise 260 to 300 cycles after core_rst_n
  localparam int READY_HIGH_CYCLES = 301;
  localparam int CFG_TRANSFER_CYCLES = 10;   // settings write acknowledged to pending in the core
  localparam int CORE_CYCLES_PER_CFG = 5;
  localparam real CFG_SLOW_PERIOD_NS = 6.0;  // longer than a minimum core reset, an even ratio

  // PORT LIMITS
  localparam int IDLE_LIMIT = 20000;
  localparam int RESULT_WORDS_HELD = 5;      // two output registers and a queue of three
  localparam real CYCLES_PER_TRACK_LIMIT = 32.0;
  localparam real FRAME_PERIOD_LIMIT = TRACKS * CYCLES_PER_TRACK_LIMIT;   // steady state at full load
  localparam int ACK_LIMIT = 64;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SETTINGS = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;

  // SETTINGS VALUES OF THE RUNS
  localparam logic [31:0] SETTINGS_A = 32'h0C02_0518;   // T 24, SM 5, B 2, LOSS 12
  localparam logic [31:0] SETTINGS_B = 32'h0404_080A;   // T 10, SM 8, B 4, LOSS 4
  localparam logic [31:0] SETTINGS_C = 32'h1401_0328;   // T 40, SM 3, B 1, LOSS 20
  localparam logic [31:0] SETTINGS_D = 32'h0805_0A10;   // T 16, SM 10, B 5, LOSS 8
  localparam logic [31:0] SETTINGS_E = 32'h0800_0411;   // T 17, SM 4, B 0, LOSS 8
  localparam logic [31:0] SETTINGS_F = 32'hFF03_0610;   // T 16, SM 6, B 3, LOSS 255

  // CASE FILE LIMITS
  localparam int MAX_SEED_LINES = 8192;
  localparam int MAX_EXPECT_WORDS = 16384;

  // CLOCKS
  real core_period_ns = 1.0;
  real cfg_period_ns = 5.0;
  real cfg_phase_ns = 0.0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // DESIGN PORTS
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic desc_ready;
  logic [127:0] desc_data = '0;
  logic desc_sof = 1'b0;
  logic [1:0] desc_camera = 2'd0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  logic seed_last = 1'b0;
  logic [63:0] seed_data = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  ftk_top dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_sof(desc_sof),
    .desc_camera(desc_camera),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_last(seed_last),
    .seed_data(seed_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SELECTION AND RANDOM NUMBERS
  string test_name = "";
  int run_seed = 1;
  int cycle_limit = 200000;
  logic [31:0] random_state = 32'h0000_0001;

  function automatic int unsigned random_word();
    random_state = mix(random_state + 32'h9E37_79B9);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function automatic int name_hash(string name);
    int h;
    h = 17;
    for (int i = 0; i < name.len(); i++) h = h * 31 + int'(name.getc(i));
    return h;
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The cfg_clk phase moves with the run and its seed. Phases that put both clocks' edges at the
  // same instant are moved by 37 ps.
  initial begin
    string name;
    int seed_value;
    int offset;
    name = "";
    seed_value = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed_value));
    offset = int'(mix(32'(name_hash(name)) ^ (32'(seed_value) * 32'd7919)) % 4900);
    if ((offset + 50) % 500 == 0) offset += 37;
    cfg_phase_ns = 0.05 + real'(offset) / 1000.0;
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // RESET STATE SEEN FROM THE PORTS
  int core_cycle = 0;
  int core_hold = 0;
  int cfg_hold = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  bit core_started = 0;
  bit cfg_started = 0;
  bit core_in_reset = 0;
  bit core_sweeping = 0;
  bit desc_ready_seen = 0;
  bit seed_ready_seen = 0;
  bit cfg_in_reset = 0;
  int last_progress_cycle = 0;

  // DESCRIPTOR DRIVER
  typedef struct {
    int slot;
    int camera;
    int length;
    bit discarded;       // beats without desc_sof, which the block must accept and drop
  } stream_frame_t;

  stream_frame_t stream_queue [$];
  stream_frame_t stream_current;
  bit stream_busy = 0;
  int stream_position = 0;
  bit stream_cut = 0;
  bit desc_from_stream = 0;
  bit desc_taken = 0;
  bit desc_new_sof = 0;
  int desc_gap_percent = 0;
  int first_sof_cycle = -1;
  int sof_cycles [$];
  int last_frame_end_cycle = -1;

  function automatic void drive_descriptors();
    desc_new_sof = 0;
    if (desc_valid && !desc_taken) return;
    desc_taken = 0;
    if (!stream_busy && stream_queue.size() > 0 && core_rst_n) begin
      stream_current = stream_queue.pop_front();
      stream_busy = 1;
      stream_position = 0;
    end
    if (stream_busy && core_rst_n && (stream_position == 0 || !chance(desc_gap_percent))) begin
      desc_valid = 1'b1;
      desc_from_stream = 1;
      desc_data = frame_word(stream_current.slot, stream_position % MAP_WIDTH, stream_position / MAP_WIDTH);
      if (stream_current.discarded) desc_data = {random_word(), random_word(), random_word(), random_word()};
      desc_sof = (stream_position == 0) && !stream_current.discarded;
      desc_camera = (stream_position == 0) ? 2'(stream_current.camera) : 2'(random_word());
      desc_new_sof = desc_sof;
    end else begin
      desc_valid = !core_rst_n && core_low_edges >= RESET_ENTRY_CYCLES && core_started;
      desc_from_stream = 0;
      desc_data = {random_word(), random_word(), random_word(), random_word()};
      desc_sof = random_word() % 2 == 0;
      desc_camera = 2'(random_word());
    end
  endfunction

  // SEED DRIVER
  typedef enum int {
    KIND_START,
    KIND_DROP,
    KIND_MODEL_DROP,
    KIND_OTHER
  } command_kind_t;

  typedef struct {
    command_kind_t kind;
    int beats;
    logic [7:0][63:0] data;
    logic [7:0] last;
    int camera;
    logic [15:0] x;
    logic [15:0] y;
    logic [127:0] template_word;
    bit with_sof;
  } command_t;

  command_t seed_queue [$];
  command_t seed_current;
  bit seed_busy = 0;
  int seed_beat = 0;
  bit seed_taken = 0;
  int seed_gap_percent = 0;
  int seed_commands_accepted = 0;

  function automatic bit seed_can_start();
    if (seed_queue.size() == 0 || !core_rst_n) return 0;
    if (seed_queue[0].kind == KIND_MODEL_DROP && pending_starts.size() != 0) return 0;
    if (seed_queue[0].with_sof && !desc_new_sof) return 0;
    return 1;
  endfunction

  function automatic void drive_seeds();
    logic [12:0] key;
    if (seed_valid && !seed_taken) return;
    seed_taken = 0;
    if (!seed_busy && seed_can_start()) begin
      seed_current = seed_queue.pop_front();
      if (seed_current.kind == KIND_MODEL_DROP) begin
        key = translate_drop(seed_current.data[0][12:4], seed_current.data[0][3:0]);
        seed_current.data[0][12:0] = key;
        seed_current.kind = KIND_DROP;
      end
      seed_busy = 1;
      seed_beat = 0;
    end
    if (seed_busy && core_rst_n && ((seed_beat == 0 && seed_current.with_sof) || !chance(seed_gap_percent))) begin
      seed_valid = 1'b1;
      seed_data = seed_current.data[seed_beat];
      seed_last = seed_current.last[seed_beat];
    end else begin
      seed_valid = !core_rst_n && core_low_edges >= RESET_ENTRY_CYCLES && core_started;
      seed_data = {random_word(), random_word()};
      seed_last = random_word() % 2 == 0;
    end
  endfunction

  function automatic void command_accepted(command_t command);
    seed_commands_accepted++;
    case (command.kind)
      KIND_START: start_accepted(command.camera, command.x, command.y, command.template_word);
      KIND_DROP: drop_accepted(command.data[0][12:4], command.data[0][3:0]);
      default: ;
    endcase
  endfunction

  // RESULT SINK
  int res_ready_percent = 100;
  int burst_left = 0;

  function automatic void drive_result_ready();
    res_ready = chance(res_ready_percent);
  endfunction

  // VALID AND READY RULES
  typedef enum int {
    PORT_DESC,
    PORT_SEED,
    PORT_RES
  } port_t;

  bit held_valid [3] = '{0, 0, 0};
  logic [135:0] held_data [3] = '{default: '0};

  function automatic string port_name(port_t port);
    case (port)
      PORT_DESC: return "desc";
      PORT_SEED: return "seed";
      default: return "res";
    endcase
  endfunction

  function automatic void check_handshake(port_t port, logic valid, logic ready, logic [135:0] data, bit exempt);
    if (!exempt && held_valid[port]) begin
      if (!valid) error($sformatf("%s_valid fell before the transfer", port_name(port)));
      else if (data != held_data[port]) error($sformatf("%s data changed while waiting for ready", port_name(port)));
    end
    held_valid[port] = valid && !ready && !exempt;
    held_data[port] = data;
  endfunction

  // CORE CLOCK SIDE
  function automatic void core_reset_ends();
    close_epoch();
    clear_epoch();
    if (!core_started) $asserton;
    core_started = 1;
    stream_busy = 0;
    stream_cut = 0;
    desc_valid = 1'b0;
    seed_busy = 0;
    seed_valid = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (core_hold > 0) begin
      core_rst_n = 1'b0;
      core_hold--;
    end else if (!core_rst_n) begin
      core_rst_n = 1'b1;
      core_reset_ends();
    end
    drive_descriptors();
    drive_seeds();
    drive_result_ready();
  end

  always @(posedge core_clk) begin
    logic [63:0] word;
    core_cycle++;
    ftk_tb_score::cycle = core_cycle;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    core_in_reset = (!core_rst_n && core_low_edges >= RESET_ENTRY_CYCLES) ||
                    (core_rst_n && core_high_edges <= RESET_EXIT_CYCLES);
    core_sweeping = core_rst_n && core_high_edges <= READY_LOW_CYCLES;

    if (core_started) begin
      if (core_in_reset && (desc_ready || seed_ready || res_valid))
        error($sformatf("desc_ready %b seed_ready %b res_valid %b %0d cycles after core_rst_n %s", desc_ready,
                        seed_ready, res_valid, core_rst_n ? core_high_edges : core_low_edges, core_rst_n ? "rose" : "fell"));
      if (core_sweeping && (desc_ready || seed_ready))
        error($sformatf("desc_ready %b seed_ready %b %0d cycles after core_rst_n rose, during the table sweep",
                        desc_ready, seed_ready, core_high_edges));
      if (!core_rst_n || core_high_edges == 1) begin
        desc_ready_seen = 0;
        seed_ready_seen = 0;
      end
      desc_ready_seen |= desc_ready;
      seed_ready_seen |= seed_ready;
      if (core_rst_n && core_high_edges == READY_HIGH_CYCLES && (!desc_ready_seen || !seed_ready_seen))
        error($sformatf("desc_ready %s and seed_ready %s within %0d cycles after core_rst_n rose",
                        desc_ready_seen ? "rose" : "never rose", seed_ready_seen ? "rose" : "never rose", READY_HIGH_CYCLES));

      check_handshake(PORT_DESC, desc_valid, desc_ready, {5'd0, desc_camera, desc_sof, desc_data},
                      !core_rst_n || core_in_reset);
      check_handshake(PORT_SEED, seed_valid, seed_ready, {71'd0, seed_last, seed_data}, !core_rst_n || core_in_reset);
      check_handshake(PORT_RES, res_valid, res_ready, {72'd0, res_data}, !core_rst_n || core_in_reset);

      if (desc_valid && desc_ready) begin
        last_progress_cycle = core_cycle;
        if (core_in_reset || core_sweeping)
          error($sformatf("desc transfer %0d cycles after core_rst_n %s", core_rst_n ? core_high_edges : core_low_edges,
                          core_rst_n ? "rose" : "fell"));
        desc_taken = 1;
        if (desc_from_stream) begin
          position_accepted(desc_sof, int'(desc_camera), stream_current.slot);
          if (desc_sof && first_sof_cycle < 0) first_sof_cycle = core_cycle;
          if (desc_sof) sof_cycles.push_back(core_cycle);
          stream_position++;
          if (stream_position >= stream_current.length || stream_cut) begin
            stream_busy = 0;
            stream_cut = 0;
          end
        end
      end

      if (seed_valid && seed_ready) begin
        last_progress_cycle = core_cycle;
        if (core_in_reset || core_sweeping)
          error($sformatf("seed transfer %0d cycles after core_rst_n %s", core_rst_n ? core_high_edges : core_low_edges,
                          core_rst_n ? "rose" : "fell"));
        seed_taken = 1;
        if (seed_busy) begin
          seed_beat++;
          if (seed_beat == seed_current.beats) begin
            seed_busy = 0;
            command_accepted(seed_current);
          end
        end
      end

      if (burst_left > 0 && res_ready) begin
        if (res_valid) begin
          burst_left--;
        end else begin
          error($sformatf("res_valid low with res_ready high, %0d words into a burst of %0d held words",
                          RESULT_WORDS_HELD - burst_left, RESULT_WORDS_HELD));
          burst_left = 0;
        end
      end

      if (res_valid && res_ready) begin
        last_progress_cycle = core_cycle;
        word = res_data;
        if (core_in_reset)
          error($sformatf("result transfer %0d cycles after core_rst_n %s", core_rst_n ? core_high_edges : core_low_edges,
                          core_rst_n ? "rose" : "fell"));
        if (word[44:42] == STATUS_FRAME_END) last_frame_end_cycle = core_cycle;
        result_received(word);
      end
    end

    if (core_cycle > cycle_limit) stop_run($sformatf("watchdog: the run passed %0d core cycles", cycle_limit));
    if (core_started && core_cycle - last_progress_cycle > IDLE_LIMIT)
      stop_run($sformatf("watchdog: no transfer on any port for %0d core cycles", IDLE_LIMIT));
  end

  // REGISTER PORT HOST
  typedef struct {
    int ticket;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
  } cfg_request_t;

  cfg_request_t cfg_queue [$];
  cfg_request_t cfg_current;
  bit cfg_busy = 0;
  bit cfg_fresh = 0;
  int cfg_raised = 0;
  bit cfg_ack_before = 0;
  int cfg_wait = 0;
  int cfg_tickets = 0;
  logic [31:0] cfg_read_data [int];

  always @(negedge cfg_clk) begin
    if (cfg_hold > 0) begin
      if (cfg_rst_n && cfg_started) cfg_reset_asserted(core_cycle);
      cfg_rst_n = 1'b0;
      cfg_hold--;
    end else if (!cfg_rst_n) begin
      cfg_rst_n = 1'b1;
      cfg_reset_released(core_cycle);
      cfg_started = 1;
    end

    if (!cfg_busy && cfg_queue.size() > 0 && cfg_rst_n) begin
      cfg_current = cfg_queue.pop_front();
      cfg_busy = 1;
      cfg_fresh = 1;
      cfg_wait = 0;
      cfg_raised = core_cycle;
    end
    if (cfg_busy) begin
      cfg_req = 1'b1;
      cfg_write = cfg_current.write;
      cfg_addr = cfg_current.address;
      cfg_wdata = cfg_current.data;
    end else begin
      cfg_req = 1'b0;
      cfg_write = random_word() % 2 == 0;
      cfg_addr = 8'(random_word());
      cfg_wdata = random_word();
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    cfg_in_reset = (!cfg_rst_n && cfg_low_edges >= RESET_ENTRY_CYCLES) ||
                   (cfg_rst_n && cfg_high_edges <= RESET_EXIT_CYCLES);

    if (cfg_started) begin
      if (cfg_ack && cfg_in_reset)
        error($sformatf("cfg_ack %0d cfg cycles after cfg_rst_n %s", cfg_rst_n ? cfg_high_edges : cfg_low_edges,
                        cfg_rst_n ? "rose" : "fell"));
      if (cfg_ack && cfg_rst_n && !cfg_req) error("cfg_ack without a request");
      if (cfg_ack && cfg_rst_n && cfg_ack_before) error("cfg_ack high in two consecutive cycles");
      if (cfg_ack && cfg_rst_n && cfg_req && cfg_fresh) error("cfg_ack in the first cycle of a request");
      if (cfg_busy && cfg_ack) begin
        last_progress_cycle = core_cycle;
        if (cfg_current.write && cfg_rdata != 0)
          error($sformatf("cfg_rdata %h in the acknowledge of a write", cfg_rdata));
        if (cfg_current.write && cfg_current.address == ADDRESS_SETTINGS)
          register_changed(cfg_raised, core_cycle, cfg_current.data);
        cfg_read_data[cfg_current.ticket] = cfg_rdata;
        cfg_busy = 0;
      end else if (cfg_busy && cfg_rst_n && !cfg_in_reset) begin
        cfg_wait++;
        if (cfg_wait == ACK_LIMIT) error($sformatf("no cfg_ack for a request to address %h within %0d cycles",
                                                   cfg_current.address, ACK_LIMIT));
      end
    end
    cfg_fresh = 0;
    cfg_ack_before = cfg_ack;
  end

  function automatic int cfg_post(bit write, logic [7:0] address, logic [31:0] data);
    cfg_request_t request;
    request.ticket = cfg_tickets;
    request.write = write;
    request.address = address;
    request.data = data;
    cfg_tickets++;
    cfg_queue.push_back(request);
    return request.ticket;
  endfunction

  task automatic cfg_collect(int ticket, output logic [31:0] read_data);
    while (!cfg_read_data.exists(ticket)) @(posedge cfg_clk);
    read_data = cfg_read_data[ticket];
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    cfg_collect(cfg_post(write, address, data), read_data);
  endtask

  task automatic cfg_write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    cfg_access(1, address, data, read_data);
  endtask

  task automatic cfg_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] read_data;
    cfg_access(0, address, 32'd0, read_data);
    if (read_data != expected) error($sformatf("%s reads %h, expected %h", what, read_data, expected));
  endtask

  // WAITING
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  // The new period takes effect at the next cfg_clk edge.
  function automatic void set_cfg_period(real period_ns);
    cfg_period_ns = period_ns;
    handshake_cycles = int'($ceil(10.0 * cfg_period_ns / core_period_ns)) + 18;
  endfunction

  task automatic wait_stream_idle();
    while (stream_busy || stream_queue.size() > 0) @(posedge core_clk);
  endtask

  task automatic wait_seeds_idle();
    while (seed_busy || seed_queue.size() > 0 || pending_starts.size() > 0) @(posedge core_clk);
  endtask

  task automatic wait_frames_done();
    wait_stream_idle();
    while (next_to_process < frame_count) @(posedge core_clk);
  endtask

  task automatic wait_row(int frame, int row);
    while (current_frame < frame || (current_frame == frame && frames[frame].positions < row * MAP_WIDTH))
      @(posedge core_clk);
  endtask

  task automatic wait_released();
    while (core_hold > 0 || !core_rst_n || cfg_hold > 0 || !cfg_rst_n) @(posedge core_clk);
  endtask

  // res_ready is held low long enough in a busy frame for every held word to fill, and then
  // held high: the held words must leave in consecutive cycles.
  task automatic result_burst(int low_cycles);
    int saved;
    saved = res_ready_percent;
    res_ready_percent = 0;
    wait_core(low_cycles);
    if (!res_valid) error($sformatf("no result word waiting after %0d cycles of res_ready low in a busy frame", low_cycles));
    burst_left = RESULT_WORDS_HELD;
    res_ready_percent = 100;
    while (burst_left > 0) @(posedge core_clk);
    res_ready_percent = saved;
  endtask

  task automatic power_up(int core_cycles, int cfg_cycles);
    cfg_reset_asserted(0);
    core_hold = core_cycles;
    cfg_hold = cfg_cycles;
    while (!core_started || !cfg_started) @(posedge core_clk);
    last_progress_cycle = core_cycle;
  endtask

  // STIMULUS BUILDERS
  int slots_used = 0;

  function automatic int new_slot(int seed, int offset_x, int offset_y);
    int slot;
    slot = slots_used % FRAME_SLOTS;
    slots_used++;
    for (int f = next_to_process; f < frame_count; f++)
      if (frames[f].slot == slot) error("a frame slot was refilled while its frame was still open");
    fill_slot(slot, seed, offset_x, offset_y);
    return slot;
  endfunction

  function automatic void queue_frame(int slot, int camera, int length = FRAME_POSITIONS);
    stream_frame_t item;
    item.slot = slot;
    item.camera = camera;
    item.length = length;
    item.discarded = 0;
    stream_queue.push_back(item);
  endfunction

  // Only after reset or after a complete frame, where the interface has such beats discarded.
  function automatic void queue_discarded(int beats);
    stream_frame_t item;
    item.slot = 0;
    item.camera = 0;
    item.length = beats;
    item.discarded = 1;
    stream_queue.push_back(item);
  endfunction

  function automatic void queue_start(int camera, int x, int y, logic [127:0] template_word, bit with_sof = 0);
    command_t command;
    command.kind = KIND_START;
    command.beats = 3;
    command.data = '0;
    command.data[0] = {2'b01, 2'(camera), 28'd0, 16'(y), 16'(x)};
    command.data[1] = template_word[63:0];
    command.data[2] = template_word[127:64];
    command.last = 8'b0000_0100;
    command.camera = camera;
    command.x = 16'(x);
    command.y = 16'(y);
    command.template_word = template_word;
    command.with_sof = with_sof;
    seed_queue.push_back(command);
  endfunction

  // A track near integer position (x, y) whose template is the descriptor there in the given slot.
  function automatic void queue_track(int camera, int x, int y, int slot, bit with_sof = 0);
    queue_start(camera, x * 64 + random_range(-31, 31), y * 64 + random_range(-31, 31),
                frame_word(slot, x, y), with_sof);
  endfunction

  function automatic void queue_drop(int key);
    command_t command;
    command.kind = KIND_DROP;
    command.beats = 1;
    command.data = '0;
    command.data[0] = {2'b10, 49'd0, 13'(key)};
    command.last = 8'b0000_0001;
    command.camera = 0;
    command.x = '0;
    command.y = '0;
    command.template_word = '0;
    command.with_sof = 0;
    seed_queue.push_back(command);
  endfunction

  function automatic void queue_tracks(int camera, int count, int row_low, int row_high, int slot);
    for (int i = 0; i < count; i++) queue_track(camera, random_range(1, 126), random_range(row_low, row_high), slot);
  endfunction

  // A track whose template lanes sit on the hash threshold or next to it, so that the coarse
  // pass turns on the exact compare of every lane.
  function automatic void queue_threshold_track(int camera, int x, int y, int threshold);
    logic [127:0] template_word;
    int magnitude;
    for (int lane = 0; lane < 16; lane++) begin
      magnitude = chance(70) ? threshold : threshold + random_range(-1, 1);
      template_word[8*lane +: 8] = 8'(chance(50) ? -magnitude : magnitude);
    end
    queue_start(camera, x * 64 + random_range(-31, 31), y * 64 + random_range(-31, 31), template_word);
  endfunction

  function automatic int live_key_on_camera(int camera);
    int first;
    first = random_range(0, TRACK_KEYS - 1);
    for (int n = 0; n < TRACK_KEYS; n++)
      if (tracks[(first + n) % TRACK_KEYS].live && tracks[(first + n) % TRACK_KEYS].camera == camera)
        return (first + n) % TRACK_KEYS;
    return -1;
  endfunction

  function automatic int live_on_camera(int camera);
    int count;
    count = 0;
    for (int k = 0; k < TRACK_KEYS; k++) if (tracks[k].live && tracks[k].camera == camera) count++;
    return count;
  endfunction

  // STATUS once the block is quiet. With all_frames clear, the last frame may stay open, so
  // long as the stream has stopped before any of its tracks can run.
  task automatic check_status(string when, bit all_frames);
    logic [31:0] expected;
    wait_stream_idle();
    while (next_to_process < frame_count - (all_frames ? 0 : 1)) @(posedge core_clk);
    wait_seeds_idle();
    wait_core(400);
    expected = {10'(live_tracks()), 6'(frame_count > 0 ? frame_count - 1 : 0),
                16'(early_frames > 65535 ? 65535 : early_frames)};
    cfg_expect(ADDRESS_STATUS, expected, {"STATUS ", when});
  endtask

  task automatic end_with_core_reset();
    stream_queue.delete();
    core_hold = CORE_RESET_MIN_CYCLES;
    wait_core(2);
    wait_released();
    wait_core(READY_HIGH_CYCLES);
    check_status("after the last core reset", 1);
  endtask

  // RUN END
  task automatic stop_run(string reason);
    error(reason);
    finish_run();
  endtask

  task automatic finish_run();
    finish_checks();
    $display("RUN %s: %0d frames checked, %0d track results, %0d seed commands, %0d core cycles",
             test_name, frames_processed_total, track_results, seed_commands_accepted, core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // CASES FROM THE REFERENCE MODEL
  logic [31:0] case_meta [0:63];
  logic [79:0] case_seed_lines [0:MAX_SEED_LINES-1];
  logic [63:0] case_expect [0:MAX_EXPECT_WORDS-1];
  int case_seed_count = 0;

  function automatic bit file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int expect_count;
    result_t r;
    folder = {"tests/cases/", name, "/"};
    foreach (case_meta[i]) case_meta[i] = '0;
    if (!file_present({folder, "meta.hex"}) || !file_present({folder, "frames.hex"}) ||
        !file_present({folder, "seeds.hex"}) || !file_present({folder, "expect.hex"})) begin
      error($sformatf("case folder %s is missing or incomplete (meta.hex, frames.hex, seeds.hex, expect.hex)", folder));
      return 0;
    end
    $readmemh({folder, "meta.hex"}, case_meta);
    case_frames = int'(case_meta[0]);
    case_seed_count = int'(case_meta[1]);
    expect_count = int'(case_meta[2]);
    if (case_frames < 1 || case_frames > FRAME_SLOTS || case_seed_count > MAX_SEED_LINES ||
        expect_count > MAX_EXPECT_WORDS || 4 + 2 * case_frames > 64) begin
      error($sformatf("case %s is larger than the bench holds: %0d frames, %0d seed lines, %0d expected words",
                      name, case_frames, case_seed_count, expect_count));
      return 0;
    end
    $readmemh({folder, "frames.hex"}, frame_words, 0, case_frames * FRAME_POSITIONS - 1);
    if (case_seed_count > 0) $readmemh({folder, "seeds.hex"}, case_seed_lines, 0, case_seed_count - 1);
    if (expect_count > 0) $readmemh({folder, "expect.hex"}, case_expect, 0, expect_count - 1);
    for (int i = 0; i < expect_count; i++) begin
      r = result_t'(case_expect[i]);
      if (r.status == STATUS_STARTED || r.status == STATUS_REJECTED || r.status == STATUS_FULL)
        case_seed_words.push_back(case_expect[i]);
      else
        case_frame_words[r.frame].push_back(case_expect[i]);
    end
    $display("case %s: %0d frames, %0d seed lines, %0d expected words, SETTINGS %h", name, case_frames,
             case_seed_count, expect_count, case_meta[3]);
    return 1;
  endfunction

  // Queue the seed commands whose lines carry the given frame index, starting at line first.
  function automatic int queue_case_seeds(int first, int index);
    int line;
    int beats;
    command_t command;
    line = first;
    while (line < case_seed_count && int'(case_seed_lines[line][79:72]) == index) begin
      command.data = '0;
      command.last = '0;
      beats = 0;
      while (line < case_seed_count && beats < 8) begin
        command.data[beats] = case_seed_lines[line][63:0];
        command.last[beats] = case_seed_lines[line][64];
        beats++;
        line++;
        if (command.last[beats-1]) break;
      end
      command.beats = beats;
      command.with_sof = 0;
      command.camera = int'(command.data[0][61:60]);
      command.x = command.data[0][15:0];
      command.y = command.data[0][31:16];
      command.template_word = {command.data[2], command.data[1]};
      if (beats == 3 && command.data[0][63:62] == 2'b01 && command.last == 8'b0000_0100) command.kind = KIND_START;
      else if (beats == 1 && command.data[0][63:62] == 2'b10 && command.last == 8'b0000_0001) command.kind = KIND_MODEL_DROP;
      else command.kind = KIND_OTHER;
      seed_queue.push_back(command);
    end
    return line;
  endfunction

  function automatic logic [31:0] case_setting(int frame);
    return case_meta[4 + case_frames + frame];
  endfunction

  bit case_extra_writes = 0;
  int case_discarded_beats = 0;

  task automatic run_case(string name);
    int line;
    if (!load_case(name)) finish_run();
    case_mode = 1;
    if (!core_started) power_up(20, 20);
    if (case_meta[3] != SETTINGS_DEFAULT) begin
      cfg_write_register(ADDRESS_SETTINGS, case_meta[3]);
      wait_core(handshake_cycles + 10);
    end
    line = 0;
    for (int frame = 0; frame < case_frames; frame++) begin
      if (frame > 0 && case_setting(frame) != case_setting(frame - 1)) begin
        while (current_frame < frame - 1) @(posedge core_clk);
        if (case_extra_writes) void'(cfg_post(1, ADDRESS_SETTINGS, SETTINGS_D));
        cfg_write_register(ADDRESS_SETTINGS, case_setting(frame));
      end
      if (line < case_seed_count && int'(case_seed_lines[line][79:72]) == frame) begin
        wait_stream_idle();
        line = queue_case_seeds(line, frame);
        while (seed_busy || seed_queue.size() > 0) @(posedge core_clk);
      end
      if (case_discarded_beats > 0) queue_discarded(case_discarded_beats);
      queue_frame(frame, int'(case_meta[4 + frame]));
    end
    if (case_extra_writes) begin
      wait_row(case_frames - 1, 90);
      cfg_write_register(ADDRESS_SETTINGS, SETTINGS_C);
      cfg_expect(ADDRESS_SETTINGS, SETTINGS_C, "SETTINGS written in the last frame");
    end
    wait_frames_done();
    if (line < case_seed_count) begin
      line = queue_case_seeds(line, int'(case_seed_lines[line][79:72]));
      wait_seeds_idle();
    end
    if (line < case_seed_count) error($sformatf("seed line %0d has an index past the last frame", line));
    for (int frame = 0; frame < case_frames; frame++)
      if (frames[frame].processed && (!frames[frame].setting_known || frames[frame].chosen_setting != case_setting(frame)))
        error($sformatf("frame %0d did not run with the case's SETTINGS %h", frame, case_setting(frame)));
    wait_core(200);
  endtask

  // RUN: workload
  task automatic run_workload();
    real per_track;
    real frame_period;
    run_case("workload");
    wait_frames_done();
    if (track_results > 0 && last_frame_end_cycle > first_sof_cycle) begin
      per_track = real'(last_frame_end_cycle - first_sof_cycle) / real'(track_results);
      $display("workload: %0d track results in %0d cycles from the first desc_sof to the last frame-end word",
               track_results, last_frame_end_cycle - first_sof_cycle);
      $display("FIGURE cycles_per_track %0.2f", per_track);
      if (per_track > CYCLES_PER_TRACK_LIMIT)
        error($sformatf("%0.2f cycles per track at full load, more than the %0.0f the block must sustain", per_track,
                        CYCLES_PER_TRACK_LIMIT));
    end else begin
      error("workload produced no track results");
    end

    // Steady frame period
    // The mean starts at frame 1, because frame 0 starts on an empty pipeline.
    for (int frame = 1; frame < sof_cycles.size(); frame++)
      $display("workload: desc_sof of frame %0d taken %0d cycles after that of frame %0d", frame,
               sof_cycles[frame] - sof_cycles[frame - 1], frame - 1);
    if (sof_cycles.size() >= 3) begin
      frame_period = real'(sof_cycles[sof_cycles.size() - 1] - sof_cycles[1]) / real'(sof_cycles.size() - 2);
      $display("workload: steady frame period %0.2f cycles, %0.2f cycles per track, from frame 1 to frame %0d",
               frame_period, frame_period / real'(TRACKS), sof_cycles.size() - 1);
      if (frame_period > FRAME_PERIOD_LIMIT)
        error($sformatf("%0.2f cycles per frame in the steady state at full load, more than the %0.0f the block must sustain",
                        frame_period, FRAME_PERIOD_LIMIT));
    end else begin
      error($sformatf("%0d desc_sof taken in the workload, too few for a steady frame period", sof_cycles.size()));
    end
  endtask

  // RUN: stalls
  task automatic run_stalls();
    desc_gap_percent = 15;
    res_ready_percent = 60;
    seed_gap_percent = 40;
    fork
      begin
        wait_row(0, 40);
        result_burst(1500);
        wait_row(1, 60);
        result_burst(1500);
      end
    join_none
    run_case("stalls");
  endtask

  // RUN: settings
  task automatic run_settings();
    int tickets [4];
    logic [31:0] read_data;
    power_up(20, 20);

    // register map
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID");
    cfg_expect(ADDRESS_SETTINGS, SETTINGS_DEFAULT, "SETTINGS after reset");
    cfg_expect(ADDRESS_STATUS, 32'd0, "STATUS after reset");
    cfg_write_register(ADDRESS_SETTINGS, 32'hFFFF_FFFF);
    cfg_expect(ADDRESS_SETTINGS, SETTINGS_MASK, "SETTINGS after writing ones");
    cfg_write_register(ADDRESS_SETTINGS, 32'h0000_0000);
    cfg_expect(ADDRESS_SETTINGS, 32'h0000_0000, "SETTINGS after writing zeros");
    cfg_write_register(ADDRESS_ID, 32'h1234_5678);
    cfg_write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    cfg_write_register(8'h03, 32'hFFFF_FFFF);
    cfg_write_register(8'hFF, 32'hFFFF_FFFF);
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after writing it");
    cfg_expect(ADDRESS_STATUS, 32'd0, "STATUS after writing it");
    cfg_expect(8'h03, 32'd0, "unmapped address 03");
    cfg_expect(8'h80, 32'd0, "unmapped address 80");
    cfg_expect(8'hFF, 32'd0, "unmapped address FF");

    // back-to-back requests: the request stays high into the next one
    tickets[0] = cfg_post(1, ADDRESS_SETTINGS, SETTINGS_C);
    tickets[1] = cfg_post(0, ADDRESS_SETTINGS, 32'd0);
    tickets[2] = cfg_post(1, ADDRESS_SETTINGS, SETTINGS_A);
    tickets[3] = cfg_post(0, ADDRESS_ID, 32'd0);
    for (int i = 0; i < 4; i++) begin
      cfg_collect(tickets[i], read_data);
      if (i == 1 && read_data != SETTINGS_C) error($sformatf("SETTINGS read back to back reads %h", read_data));
      if (i == 3 && read_data != ID_VALUE) error($sformatf("ID read back to back reads %h", read_data));
    end
    cfg_expect(ADDRESS_SETTINGS, SETTINGS_A, "SETTINGS after back-to-back writes");

    // the case, with a discarded value written just before each change and a write late in the last frame
    case_extra_writes = 1;
    run_case("settings");
  endtask

  // RUN: turnover
  task automatic run_turnover();
    int slot;
    int key;
    power_up(20, 20);
    slot = new_slot(run_seed, 0, 0);
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_E);
    queue_tracks(0, 24, 3, 80, slot);
    queue_tracks(0, 24, 84, 92, slot);
    queue_tracks(1, 8, 3, 92, slot);
    for (int i = 0; i < 48; i++) queue_threshold_track(0, random_range(3, 124), random_range(3, 18), 17);
    wait_seeds_idle();
    wait_core(handshake_cycles);
    queue_frame(slot, 0);
    queue_frame(slot, 0, 24 * MAP_WIDTH);
    queue_frame(slot, 0, 1);

    // starts offered across the turnover, one of them in the desc_sof cycle
    wait_row(0, 91);
    for (int i = 0; i < 10; i++) queue_track(i % 2, random_range(2, 125), random_range(3, 92), slot);
    queue_track(0, random_range(2, 125), random_range(3, 92), slot, 1);
    for (int i = 0; i < 16; i++) queue_track(i % 2, random_range(2, 125), random_range(3, 92), slot);
    wait_stream_idle();
    while (next_to_process < 2) @(posedge core_clk);
    check_status("after turnover", 0);

    // STARTs taking ids while the walk frees dropped tracks of another camera, spread over
    // the frame so that their id pops meet the walk's frees.
    queue_tracks(1, 48, 3, 26, slot);
    wait_seeds_idle();
    for (int k = 0; k < TRACK_KEYS; k++) if (tracks[k].live && tracks[k].camera == 1) queue_drop(k);
    wait_seeds_idle();
    queue_frame(slot, 1, 34 * MAP_WIDTH);
    queue_frame(slot, 0, 1);
    wait_row(3, 2);
    seed_gap_percent = 70;
    fork
      begin
        wait_row(3, 12);
        result_burst(400);
      end
    join_none

    // DROPs that name a live id with another generation are ignored, and they meet the
    // walk's table traffic.
    for (int i = 0; i < 100; i++) begin
      queue_track(0, random_range(2, 125), random_range(3, 92), slot);
      key = live_key_on_camera(0);
      if (i % 5 == 0 && key >= 0) queue_drop((key & ~(GENERATIONS - 1)) | ((key + GENERATIONS / 2) % GENERATIONS));
    end
    wait_seeds_idle();
    seed_gap_percent = 0;
    wait_stream_idle();
    while (next_to_process < 4) @(posedge core_clk);

    // STARTs taking ids while the tracks of a frame are lost and freed, then the table filled:
    // every freed id must be taken again exactly once.
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_F);
    for (int i = 0; i < 120; i++) queue_threshold_track(2, random_range(3, 124), random_range(3, 17), 16);
    wait_seeds_idle();
    wait_core(handshake_cycles);
    queue_frame(slot, 2, 24 * MAP_WIDTH);
    queue_frame(slot, 1, 1);
    wait_row(5, 4);
    for (int i = 0; i < 150; i++) queue_track(3, random_range(2, 125), random_range(3, 92), slot);
    wait_stream_idle();
    while (next_to_process < 6) @(posedge core_clk);
    wait_seeds_idle();
    queue_tracks(3, TRACKS - live_tracks(), 3, 92, slot);
    wait_seeds_idle();
    if (live_tracks() != TRACKS) error($sformatf("%0d tracks live after refilling the table", live_tracks()));
    queue_track(3, 40, 40, slot);
    wait_seeds_idle();
    end_with_core_reset();
  endtask

  // Frame first + 2 must have been taken while frame first still had tracks out, and frame
  // first + 1 must have ended early with every track of its camera SKIPPED.
  task automatic check_three_frames(int first);
    int late;
    int skipped;
    late = 0;
    skipped = 0;
    foreach (frame_result_cycles[first][i]) if (frame_result_cycles[first][i] > frames[first + 2].sof_cycle) late++;
    foreach (frame_results[first + 1][i]) if (frame_results[first + 1][i][44:42] == STATUS_SKIPPED) skipped++;
    $display("early_sof: frame %0d desc_sof taken at cycle %0d, %0d of %0d frame %0d results after it, frame %0d closed at cycle %0d, frame %0d (%0d positions) at cycle %0d with %0d SKIPPED",
             first + 2, frames[first + 2].sof_cycle, late, frame_results[first].size(), first, first,
             frames[first].end_cycle, first + 1, frames[first + 1].positions, frames[first + 1].end_cycle, skipped);
    if (late == 0)
      error($sformatf("frame %0d had no tracks out when the desc_sof of frame %0d was taken", first, first + 2));
    if (!frames[first + 1].ended_early || skipped != frame_results[first + 1].size() || skipped == 0)
      error($sformatf("frame %0d did not end early with only SKIPPED results", first + 1));
  endtask

  // RUN: early_sof
  task automatic run_early_sof();
    int slots [2];
    power_up(20, 20);
    slots[0] = new_slot(run_seed, 0, 0);
    slots[1] = new_slot(run_seed, 0, 3);

    // The map has moved down three rows since the templates were taken, so the tracks of rows
    // 44 to 46 need rows 51 to 52, which the first frame never delivers. There are enough of
    // them to fill every context of every tile when the frame ends.
    queue_tracks(0, 64, 3, 92, slots[0]);
    for (int i = 0; i < 54; i++) queue_track(0, 6 + (i / 3) * 6 + (i % 3) * 2, 44 + i % 3, slots[0]);
    wait_seeds_idle();

    // cut after row 49 and 13 positions, one position only, one short of the end, one position
    queue_frame(slots[1], 0, 50 * MAP_WIDTH + 13);
    queue_frame(slots[1], 0, 1);
    queue_frame(slots[1], 0, FRAME_POSITIONS - 1);
    queue_frame(slots[1], 0, 1);
    wait_stream_idle();
    while (next_to_process < 3) @(posedge core_clk);
    if (early_frames != 3) error($sformatf("bench counted %0d early frames instead of 3", early_frames));
    check_status("after early frames", 0);

    // A complete frame whose bottom tracks are still running when the next frame ends after 13
    // positions: the desc_sof after it is taken while three frames are open. Frame 6 must wait
    // for the walks of frames 4 and 5, and no track of either may go missing.
    for (int i = 0; i < 20; i++) queue_track(0, random_range(3, 124), random_range(88, 92), slots[1]);
    wait_seeds_idle();
    queue_frame(slots[1], 0);
    queue_frame(slots[1], 0, 13);
    queue_frame(slots[1], 0, 1);
    wait_row(4, 95);
    queue_track(0, random_range(3, 124), random_range(3, 92), slots[1], 1);
    for (int i = 0; i < 5; i++) queue_track(0, random_range(3, 124), random_range(3, 92), slots[1]);
    wait_stream_idle();
    while (next_to_process < 6) @(posedge core_clk);
    check_three_frames(4);
    check_status("after an early end behind a complete frame", 0);

    // A track in every row bucket of every camera, then one-position frames of each camera in
    // turn, twice. Each frame walks its camera's lists and lists every track again, so a head
    // written into another camera's set or bucket loses or moves a track.
    for (int camera = 0; camera < 4; camera++)
      for (int row = INTERIOR_LOW; row <= INTERIOR_Y_HIGH; row++) queue_track(camera, random_range(3, 124), row, slots[0]);
    wait_seeds_idle();
    for (int round = 0; round < 2; round++)
      for (int camera = 0; camera < 4; camera++) queue_frame(slots[1], camera, 1);
    wait_stream_idle();
    while (next_to_process < frame_count - 1) @(posedge core_clk);
    check_status("after one-position frames of every camera", 0);

    // a core reset closes the open frame and must leave the tracker empty
    end_with_core_reset();
  endtask

  // RUN: core_reset
  task automatic run_core_reset();
    int slot;
    logic [31:0] read_data;
    power_up(20, 20);
    slot = new_slot(run_seed, 0, 0);
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_A);
    queue_tracks(0, 48, 3, 92, slot);
    wait_seeds_idle();
    res_ready_percent = 70;
    queue_frame(slot, 0);

    // reset in mid-frame with seeds offered, results waiting and register traffic
    wait_row(0, 40);
    queue_tracks(0, 4, 3, 92, slot);
    core_hold = 300;
    while (core_rst_n) @(posedge core_clk);
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID during core reset");
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_B);
    cfg_expect(ADDRESS_SETTINGS, SETTINGS_B, "SETTINGS during core reset");
    cfg_access(0, ADDRESS_STATUS, 32'd0, read_data);
    if (core_rst_n || core_hold < 20) error("register accesses did not complete during core reset");
    while (core_hold > 10) @(posedge core_clk);
    stream_queue.delete();
    seed_queue.delete();
    res_ready_percent = 100;

    // a stream beat, a seed beat and a register access in the first cycle after the reset
    queue_frame(slot, 0, 16 * MAP_WIDTH);
    queue_track(0, 64, 20, slot);
    while (!core_rst_n) @(posedge core_clk);
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after core reset");

    // the sweep leaves every id free
    queue_tracks(3, TRACKS - 48, 3, 92, slot);
    queue_tracks(0, 47, 3, 92, slot);
    wait_seeds_idle();
    if (live_tracks() != TRACKS) error($sformatf("%0d tracks live after refilling the table", live_tracks()));
    queue_track(0, 30, 30, slot);
    wait_seeds_idle();
    check_status("with a full table", 0);
    queue_frame(slot, 0, 40 * MAP_WIDTH);
    queue_frame(slot, 0, 1);
    wait_stream_idle();
    while (next_to_process < 2) @(posedge core_clk);
    if (!frames[1].setting_known || frames[1].chosen_setting != SETTINGS_B)
      error("the first frame with tracks after core reset did not run with the SETTINGS register value");
    check_status("after core reset", 0);
    end_with_core_reset();
  endtask

  // RUN: cfg_reset
  task automatic run_cfg_reset();
    int slot;
    int moved_slot;
    int ticket;
    logic [31:0] read_data;
    power_up(20, 20);
    slot = new_slot(run_seed, 0, 0);
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_A);
    queue_tracks(0, 48, 3, 92, slot);
    wait_seeds_idle();
    queue_frame(slot, 0, 72 * MAP_WIDTH);
    queue_frame(slot, 0, 30 * MAP_WIDTH);
    queue_frame(slot, 0, 1);

    // reset while a write's transfer runs, with a read held through it
    wait_row(0, 30);
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_B);
    ticket = cfg_post(0, ADDRESS_STATUS, 32'd0);
    wait_cfg(1);
    cfg_hold = 12;
    cfg_collect(ticket, read_data);

    // a second reset with a read raised in the first cycle after it
    wait_row(0, 60);
    cfg_hold = CFG_RESET_MIN_CYCLES + 3;
    while (cfg_rst_n) @(posedge cfg_clk);
    cfg_expect(ADDRESS_SETTINGS, SETTINGS_DEFAULT, "SETTINGS in the first cycle after cfg reset");
    cfg_expect(ADDRESS_ID, ID_VALUE, "ID after cfg reset");
    wait_stream_idle();
    while (next_to_process < 2) @(posedge core_clk);
    if (!frames[0].setting_known || frames[0].chosen_setting != SETTINGS_A)
      error("the frame running through the cfg resets changed its setting");
    if (!frames[1].setting_known || frames[1].chosen_setting != SETTINGS_DEFAULT)
      error("the frame after the cfg resets did not run with the reset settings");
    check_status("after cfg reset", 0);

    // A core reset while the cfg side is held in reset: no word can reach the core, so its frames
    // must run with the reset values. The map differs from the templates, so that the blend
    // shift of the first frame shows in the second.
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_A);
    wait_core(handshake_cycles);
    cfg_hold = 1000000;
    while (cfg_rst_n) @(posedge cfg_clk);
    stream_queue.delete();
    core_hold = CORE_RESET_MIN_CYCLES;
    wait_core(2);
    while (core_hold > 0 || !core_rst_n) @(posedge core_clk);
    wait_core(READY_HIGH_CYCLES);
    moved_slot = new_slot(run_seed + 5, 0, 0);
    for (int i = 0; i < 12; i++) queue_track(0, 8 + i * 10, 4 + i % 3, slot);
    wait_seeds_idle();
    queue_frame(moved_slot, 0, 24 * MAP_WIDTH);
    queue_frame(moved_slot, 0, 24 * MAP_WIDTH);
    queue_frame(moved_slot, 0, 1);
    wait_stream_idle();
    while (next_to_process < 2) @(posedge core_clk);
    for (int frame = 0; frame < 2; frame++)
      if (!frames[frame].setting_known || frames[frame].chosen_setting != SETTINGS_DEFAULT)
        error($sformatf("frame %0d after a core reset with the cfg side in reset did not run with the reset settings",
                        frame));
    if (frame_results[1].size() == 0) error("no track reported in the second frame with the reset settings");
    cfg_hold = 0;
    wait_released();
    end_with_core_reset();
  endtask

  // RUN: both_resets
  int check_slot = 0;

  // A frame whose desc_sof follows every settings change by the handshake bound, so that it can
  // run only with the register value. Its tracks sit on row 3 of a still map and need rows 0 to
  // 6 only. The frame is ended as soon as every track of camera 0 has reported.
  task automatic check_frame(string label);
    int frame;
    int expected;
    int waited;
    if (live_on_camera(0) < 4) begin
      for (int i = 0; i < 6; i++) queue_track(0, 10 + i * 20, 3, check_slot);
      wait_seeds_idle();
    end
    wait_core(handshake_cycles + 4);
    if (stream_busy) stream_cut = 1;
    queue_frame(check_slot, 0);
    frame = frame_count;
    while (frame_count <= frame) @(posedge core_clk);
    if (frame_candidates[frame].size() != 1 || frame_candidates[frame][0] != register_value_at(core_cycle))
      error($sformatf("%s: frame %0d may run with %0d settings", label, frame, frame_candidates[frame].size()));
    expected = live_on_camera(0);
    waited = 0;
    while (frame_results[frame].size() < expected && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 6000) error($sformatf("%s: %0d of %0d tracks reported in frame %0d", label,
                                        frame_results[frame].size(), expected, frame));
    queue_frame(check_slot, 0);
    stream_cut = 1;
  endtask

  task automatic pulse_resets(bit core, bit cfg);
    if (core) core_hold = CORE_RESET_MIN_CYCLES;
    if (cfg) cfg_hold = CFG_RESET_MIN_CYCLES;
  endtask

  task automatic run_both_resets();
    logic [31:0] value;
    int offset;
    power_up(CORE_RESET_MIN_CYCLES, CFG_RESET_MIN_CYCLES);
    check_slot = new_slot(run_seed, 0, 0);
    check_frame("after power-up");

    // each alone, both together and both apart, from random traffic
    for (int round = 0; round < 4; round++) begin
      queue_tracks(1, 3, 3, 92, check_slot);
      cfg_write_register(ADDRESS_SETTINGS, round % 2 == 0 ? SETTINGS_A : SETTINGS_C);
      wait_core(random_range(50, 400));
      case (round)
        0: pulse_resets(1, 0);
        1: pulse_resets(0, 1);
        2: pulse_resets(1, 1);
        default: begin
          cfg_hold = CFG_RESET_MIN_CYCLES;
          wait_core(random_range(1, 3 * CFG_RESET_MIN_CYCLES));
          core_hold = CORE_RESET_MIN_CYCLES;
        end
      endcase
      if (round != 0) begin
        while (cfg_rst_n) @(posedge cfg_clk);
        cfg_expect(ADDRESS_SETTINGS, SETTINGS_DEFAULT, "SETTINGS in the first cycle after cfg reset");
      end
      wait_released();
      seed_queue.delete();
      check_frame($sformatf("reset round %0d", round));
    end

    // A reset in each cfg_clk cycle of a settings transfer: core alone, cfg alone, both. The core
    // reset moves one cfg_clk cycle and one core_clk cycle more each time, so that it also meets
    // every core_clk phase.
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < CFG_TRANSFER_CYCLES; step++) begin
        offset = (kind == 0) ? step * CORE_CYCLES_PER_CFG + step % CORE_CYCLES_PER_CFG : step;
        value = (register_value_at(core_cycle) == SETTINGS_B) ? SETTINGS_D : SETTINGS_B;
        cfg_write_register(ADDRESS_SETTINGS, value);
        if (kind == 0) wait_core(offset);
        else wait_cfg(offset);
        pulse_resets(kind != 1, kind != 0);
        if (kind != 0) begin
          while (cfg_rst_n) @(posedge cfg_clk);
          cfg_expect(ADDRESS_SETTINGS, SETTINGS_DEFAULT, "SETTINGS in the first cycle after cfg reset");
        end
        wait_released();
        seed_queue.delete();
        check_frame($sformatf("%s reset %0d cycles after a settings write", kind == 0 ? "core" : (kind == 1 ? "cfg" : "both"), offset));
      end
    end

    // A slower cfg_clk, on which a minimum core reset can fall between two cfg_clk edges. The
    // core must still get the SETTINGS value back, so the reset is tried in each core_clk cycle
    // of a cfg_clk cycle. The even ratio also holds both crossings at one phase, and STATUS must
    // still follow the core.
    set_cfg_period(CFG_SLOW_PERIOD_NS);
    cfg_write_register(ADDRESS_SETTINGS, SETTINGS_D);
    wait_core(handshake_cycles);
    for (int phase = 0; phase < int'(CFG_SLOW_PERIOD_NS / core_period_ns); phase++) begin
      @(posedge cfg_clk);
      wait_core(phase);
      pulse_resets(1, 0);
      wait_released();
      seed_queue.delete();
      check_frame($sformatf("core reset %0d core_clk cycles after a cfg_clk edge at %0.1f ns", phase, cfg_period_ns));
    end
    while (stream_queue.size() > 0) @(posedge core_clk);
    stream_cut = 1;
    queue_tracks(2, 20, 3, 92, check_slot);
    check_status($sformatf("with cfg_clk at %0.1f ns", cfg_period_ns), 0);
    end_with_core_reset();
  endtask

  // MAIN
  // The design's assertions are held off until the first core reset has been applied, because
  // the flops start from an arbitrary state and some runs start them at random.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    random_state = mix(32'(name_hash(test_name)) ^ 32'(run_seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    set_cfg_period(cfg_period_ns);
    clear_epoch();
    for (int h = 0; h < MAX_HYPOTHESES; h++) for (int k = 0; k < TRACK_KEYS; k++) hypothesis_templates[h][k] = '0;
    case (test_name)
      "both_resets": cycle_limit = 400000;
      "workload", "stalls", "cameras": cycle_limit = 300000;
      default: cycle_limit = 200000;
    endcase
    $display("RUN %s seed %0d, core_clk %0.3f ns, cfg_clk %0.3f ns from %0.3f ns", test_name, run_seed,
             core_period_ns, cfg_period_ns, cfg_phase_ns);
    case (test_name)
      "workload": run_workload();
      "edges": begin
        case_discarded_beats = 11;
        run_case("edges");
      end
      "cameras": run_case("cameras");
      "stalls": run_stalls();
      "drop": run_case("drop");
      "turnover": run_turnover();
      "early_sof": run_early_sof();
      "full_reject": run_case("full_reject");
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      "settings": run_settings();
      default: error($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
