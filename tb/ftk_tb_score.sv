`timescale 1ns/1ps

package ftk_tb_score;
  import ftk_tb_model::*;

  // LIMITS OF THE BENCH
  localparam int MAX_FRAMES = 64;        // frames per core reset, so the frame field needs no unwrapping
  localparam int MAX_HYPOTHESES = 4;
  localparam int MAX_PRINTED_ERRORS = 40;

  // A written value is pending in the core no later than 10 cfg_clk cycles plus 16 core_clk
  // cycles after its acknowledge. The bench sets this from the clock periods.
  int handshake_cycles = 68;

  // REPORTING
  int cycle = 0;
  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS) $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors == MAX_PRINTED_ERRORS) $display("ERROR: further errors are counted but not printed");
  endfunction

  // SETTINGS TIMELINE
  // Each change of the register is known from the cycle its request was raised (or the cfg reset
  // was asserted) and is certain in the core once its acknowledge (or the release) is older than
  // the handshake bound. An open cfg reset has no end yet.
  typedef struct {
    int raised;
    int settled;
    logic [31:0] value;
  } register_event_t;

  register_event_t register_events[$];

  function automatic void register_changed(int raised, int acknowledged, logic [31:0] value);
    register_event_t item;
    item.raised = raised;
    item.settled = acknowledged + handshake_cycles;
    item.value = value & SETTINGS_MASK;
    register_events.push_back(item);
  endfunction

  function automatic void cfg_reset_asserted(int at);
    register_event_t item;
    item.raised = at;
    item.settled = 32'h7FFF_FFFF;
    item.value = SETTINGS_DEFAULT;
    register_events.push_back(item);
  endfunction

  function automatic void cfg_reset_released(int at);
    for (int i = register_events.size() - 1; i >= 0; i--)
      if (register_events[i].settled == 32'h7FFF_FFFF) begin
        register_events[i].settled = at + handshake_cycles;
        break;
      end
  endfunction

  function automatic logic [31:0] register_value_at(int at);
    logic [31:0] value;
    value = SETTINGS_DEFAULT;
    foreach (register_events[i]) if (register_events[i].raised <= at) value = register_events[i].value;
    return value;
  endfunction

  // FRAMES OF THE CURRENT CORE RESET
  typedef struct {
    int slot;
    int camera;
    int sof_cycle;
    int positions;
    bit ended_early;
    bit end_seen;
    int end_count;
    int end_cycle;
    bit processed;
    logic [31:0] chosen_setting;
    bit setting_known;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  logic [31:0] frame_candidates [MAX_FRAMES][$];
  logic [63:0] frame_results [MAX_FRAMES][$];
  int frame_result_cycles [MAX_FRAMES][$];
  int frame_count = 0;
  int current_frame = -1;
  int next_to_process = 0;
  int early_frames = 0;
  int track_results = 0;                 // OK, LOST, DROPPED and SKIPPED words since time 0
  int frames_processed_total = 0;

  // Every value that the core may hold as pending when a desc_sof is accepted: the last value that
  // has certainly arrived, and every later one whose request was raised before the desc_sof.
  function automatic void settings_candidates(int frame, int sof_cycle);
    int certain;
    bit known;
    frame_candidates[frame].delete();
    certain = -1;
    foreach (register_events[i]) if (register_events[i].settled < sof_cycle) certain = i;
    frame_candidates[frame].push_back(certain < 0 ? SETTINGS_DEFAULT : register_events[certain].value);
    foreach (register_events[i]) begin
      if (i > certain && register_events[i].raised <= sof_cycle) begin
        known = 0;
        foreach (frame_candidates[frame][j]) if (frame_candidates[frame][j] == register_events[i].value) known = 1;
        if (!known) frame_candidates[frame].push_back(register_events[i].value);
      end
    end
  endfunction

  // TRACK SHADOW
  typedef struct {
    bit live;
    int camera;
    logic [15:0] x;
    logic [15:0] y;
    logic [7:0] confidence;
    logic [7:0] age;
    int start_cycle;
    int drop_cycle;
  } track_t;

  track_t tracks [TRACK_KEYS];
  logic [127:0] hypothesis_templates [MAX_HYPOTHESES][TRACK_KEYS];
  int hypotheses = 1;
  int id_last_generation [TRACKS];
  int started_total = 0;
  int free_cycles [$];

  // SEED COMMANDS AWAITING THEIR RESULT
  typedef struct {
    int camera;
    logic [15:0] x;
    logic [15:0] y;
    logic [127:0] template_word;
    int accept_cycle;
  } start_t;

  start_t pending_starts [$];

  // CASE EXPECTATIONS
  bit case_mode = 0;
  logic [63:0] case_frame_words [MAX_FRAMES][$];
  logic [63:0] case_seed_words [$];
  int case_seed_next = 0;
  int case_frames = 0;
  int model_of_dut [TRACK_KEYS];
  int dut_of_model [TRACK_KEYS];

  function automatic int key_of(logic [8:0] id, logic [3:0] generation);
    return int'({id, generation});
  endfunction

  function automatic void clear_epoch();
    for (int k = 0; k < TRACK_KEYS; k++) begin
      tracks[k].live = 0;
      tracks[k].drop_cycle = -1;
      model_of_dut[k] = -1;
      dut_of_model[k] = -1;
    end
    for (int i = 0; i < TRACKS; i++) id_last_generation[i] = GENERATIONS - 1;
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_results[f].delete();
      frame_result_cycles[f].delete();
      frame_candidates[f].delete();
      frames[f].processed = 0;
      frames[f].end_seen = 0;
    end
    frame_count = 0;
    current_frame = -1;
    next_to_process = 0;
    early_frames = 0;
    hypotheses = 1;
    started_total = 0;
    free_cycles.delete();
    pending_starts.delete();
  endfunction

  function automatic int live_tracks();
    int count;
    count = 0;
    for (int k = 0; k < TRACK_KEYS; k++) if (tracks[k].live) count++;
    return count;
  endfunction

  function automatic bit id_is_live(int id);
    for (int g = 0; g < GENERATIONS; g++) if (tracks[id * GENERATIONS + g].live) return 1;
    return 0;
  endfunction

  // DESCRIPTOR STREAM EVENTS
  function automatic void position_accepted(bit sof, int camera, int slot);
    if (sof) begin
      if (current_frame >= 0 && frames[current_frame].positions < FRAME_POSITIONS) begin
        frames[current_frame].ended_early = 1;
        early_frames++;
      end
      if (frame_count >= MAX_FRAMES) begin
        error("more frames after one core reset than the bench can follow");
        return;
      end
      current_frame = frame_count;
      frame_count++;
      frames[current_frame].slot = slot;
      frames[current_frame].camera = camera;
      frames[current_frame].sof_cycle = cycle;
      frames[current_frame].positions = 1;
      frames[current_frame].ended_early = 0;
      frames[current_frame].end_seen = 0;
      frames[current_frame].processed = 0;
      frames[current_frame].setting_known = 0;
      settings_candidates(current_frame, cycle);
    end else if (current_frame >= 0 && frames[current_frame].positions < FRAME_POSITIONS) begin
      frames[current_frame].positions++;
    end
  endfunction

  // SEED EVENTS
  function automatic void start_accepted(int camera, logic [15:0] x, logic [15:0] y, logic [127:0] template_word);
    start_t item;
    item.camera = camera;
    item.x = x;
    item.y = y;
    item.template_word = template_word;
    item.accept_cycle = cycle;
    pending_starts.push_back(item);
  endfunction

  function automatic void drop_accepted(logic [8:0] id, logic [3:0] generation);
    int key;
    key = key_of(id, generation);
    if (tracks[key].live && tracks[key].drop_cycle < 0) tracks[key].drop_cycle = cycle;
  endfunction

  // SEED RESULTS
  function automatic void seed_result(logic [63:0] word);
    result_t r;
    start_t command;
    bit outside;
    int key;
    int live_at_start;
    int previous;
    r = result_t'(word);
    if (pending_starts.size() == 0) begin
      error($sformatf("seed result with no START outstanding: %s", describe(word)));
      return;
    end
    command = pending_starts.pop_front();
    outside = (command.x >= 16'(MAP_WIDTH * 64)) || (command.y >= 16'(MAP_HEIGHT * 64));
    if (r.x != command.x[12:0] || r.y != command.y[12:0] || r.frame != 0 || r.age != 0 || r.confidence != 0)
      error($sformatf("seed result does not echo its START (x %0d y %0d): %s", command.x, command.y, describe(word)));
    if (outside && r.status != STATUS_REJECTED)
      error($sformatf("START outside the map (x %0d y %0d) not rejected: %s", command.x, command.y, describe(word)));
    if (!outside && r.status == STATUS_REJECTED)
      error($sformatf("START inside the map rejected: %s", describe(word)));
    if (r.status != STATUS_STARTED && (r.id != 0 || r.generation != 0))
      error($sformatf("REJECTED or FULL with a nonzero id or generation: %s", describe(word)));
    if (r.status == STATUS_FULL) begin
      live_at_start = started_total;
      foreach (free_cycles[i]) if (free_cycles[i] < command.accept_cycle) live_at_start--;
      if (live_at_start < TRACKS)
        error($sformatf("FULL although %0d ids were free when the START was accepted", TRACKS - live_at_start));
    end

    if (r.status == STATUS_STARTED) begin
      key = key_of(r.id, r.generation);
      started_total++;
      if (tracks[key].live)
        error($sformatf("STARTED with an id and generation that are still live: %s", describe(word)));
      previous = id_last_generation[r.id];
      for (int g = 0; g < GENERATIONS; g++) if (tracks[key_of(r.id, 4'(g))].live) previous = g;
      if (previous >= 0 && int'(r.generation) != (previous + 1) % GENERATIONS)
        error($sformatf("reused id %0d should have generation %0d: %s", r.id, (previous + 1) % GENERATIONS, describe(word)));
      tracks[key].live = 1;
      tracks[key].camera = command.camera;
      tracks[key].x = command.x;
      tracks[key].y = command.y;
      tracks[key].confidence = 0;
      tracks[key].age = 0;
      tracks[key].start_cycle = command.accept_cycle;
      tracks[key].drop_cycle = -1;
      for (int h = 0; h < MAX_HYPOTHESES; h++) hypothesis_templates[h][key] = command.template_word;
    end

    if (case_mode) case_seed_result(word);
  endfunction

  function automatic void case_seed_result(logic [63:0] word);
    result_t r;
    result_t expected;
    r = result_t'(word);
    if (case_seed_next >= case_seed_words.size()) begin
      error($sformatf("seed result beyond the model's list: %s", describe(word)));
      return;
    end
    expected = result_t'(case_seed_words[case_seed_next]);
    case_seed_next++;
    if (expected.status != r.status || expected.x != r.x || expected.y != r.y) begin
      error($sformatf("seed result %0d differs from the model: got %s, model %s", case_seed_next - 1,
                      describe(word), describe(64'(expected))));
      return;
    end
    if (r.status == STATUS_STARTED) begin
      model_of_dut[key_of(r.id, r.generation)] = key_of(expected.id, expected.generation);
      dut_of_model[key_of(expected.id, expected.generation)] = key_of(r.id, r.generation);
    end else if (64'(expected) != word) begin
      error($sformatf("seed result %0d differs from the model: got %s, model %s", case_seed_next - 1,
                      describe(word), describe(64'(expected))));
    end
  endfunction

  // RESULT WORDS
  function automatic void result_received(logic [63:0] word);
    result_t r;
    int frame;
    int count;
    r = result_t'(word);
    if (r.status == STATUS_STARTED || r.status == STATUS_REJECTED || r.status == STATUS_FULL) begin
      seed_result(word);
      return;
    end
    frame = int'(r.frame);
    if (frame >= frame_count) begin
      error($sformatf("result for frame %0d, which has not started: %s", frame, describe(word)));
      return;
    end
    if (frames[frame].end_seen) begin
      error($sformatf("result after the frame-end word of its frame: %s", describe(word)));
      return;
    end
    if (frame >= 2 && !frames[frame-2].end_seen)
      error($sformatf("result of frame %0d before the frame-end word of frame %0d: %s", frame, frame - 2, describe(word)));
    if (r.status == STATUS_FRAME_END && frame >= 1 && !frames[frame-1].end_seen)
      error($sformatf("frame-end word of frame %0d before that of frame %0d", frame, frame - 1));
    if (r.status == STATUS_FRAME_END) begin
      count = frame_results[frame].size();
      if (r.id != 0 || r.generation != 0 || r.age != 0 || r.confidence != 0 || r.y != 0)
        error($sformatf("frame-end word with nonzero fields: %s", describe(word)));
      if (int'(r.x) != count)
        error($sformatf("frame-end word of frame %0d counts %0d results, %0d were sent", frame, r.x, count));
      frames[frame].end_seen = 1;
      frames[frame].end_cycle = cycle;
      frames[frame].end_count = int'(r.x);
      process_ready_frames();
      return;
    end
    track_results++;
    if (r.status == STATUS_LOST || r.status == STATUS_DROPPED) free_cycles.push_back(cycle);
    frame_results[frame].push_back(word);
    frame_result_cycles[frame].push_back(cycle);
  endfunction

  function automatic void process_ready_frames();
    while (next_to_process < frame_count && frames[next_to_process].end_seen) begin
      process_frame(next_to_process, 0);
      next_to_process++;
    end
  endfunction

  // Frames cut by a core reset are checked word by word, without the completeness checks.
  function automatic void close_epoch();
    while (next_to_process < frame_count) begin
      process_frame(next_to_process, !frames[next_to_process].end_seen);
      next_to_process++;
    end
  endfunction

  // FRAME CHECKS
  function automatic bit word_matches(logic [63:0] word, step_t prediction, logic [31:0] setting, track_t track);
    result_t r;
    logic [2:0] status;
    logic [7:0] age;
    r = result_t'(word);
    status = (prediction.confidence < setting[31:24]) ? STATUS_LOST : STATUS_OK;
    age = track.age;
    if (status == STATUS_OK && age != 8'd255) age = age + 1;
    return r.status == status && r.x == prediction.x[12:0] && r.y == prediction.y[12:0] &&
           r.confidence == prediction.confidence && r.age == age;
  endfunction

  // Per frame, every pair of a template hypothesis and a candidate setting is followed until a word
  // contradicts it.
  localparam int MAX_PAIRS = 16;

  typedef struct {
    int hypothesis;
    logic [31:0] setting;
    bit alive;
  } pair_t;

  logic [127:0] pair_templates [MAX_PAIRS][TRACKS];
  logic [127:0] next_templates [MAX_HYPOTHESES][TRACK_KEYS];

  function automatic bit other_generation_live(int key);
    int id;
    id = key / GENERATIONS;
    for (int g = 0; g < GENERATIONS; g++) if (g != key % GENERATIONS && tracks[id * GENERATIONS + g].live) return 1;
    return 0;
  endfunction

  function automatic void process_frame(int frame, bit partial);
    pair_t pairs [$];
    pair_t pair;
    bit alive_before [MAX_PAIRS];
    logic [63:0] word;
    step_t prediction;
    step_t shown;
    bit seen [int];
    result_t r;
    int key;
    int slot;
    int sof_cycle;
    int rows_available;
    bit any_alive;
    bit must_drop;
    int new_count;
    int survivors [$];
    bit same;
    int word_keys [$];
    bit word_valid [$];

    slot = frames[frame].slot;
    sof_cycle = frames[frame].sof_cycle;
    rows_available = frames[frame].positions / MAP_WIDTH;

    for (int h = 0; h < hypotheses; h++) begin
      foreach (frame_candidates[frame][c]) begin
        pair.hypothesis = h;
        pair.setting = frame_candidates[frame][c];
        pair.alive = 1;
        pairs.push_back(pair);
      end
    end
    if (pairs.size() > MAX_PAIRS) begin
      error($sformatf("frame %0d has %0d setting hypotheses, more than the bench follows", frame, pairs.size()));
      while (pairs.size() > MAX_PAIRS) void'(pairs.pop_back());
    end
    if (frame_results[frame].size() > TRACKS)
      error($sformatf("frame %0d has %0d results, more than there are tracks", frame, frame_results[frame].size()));

    // words one by one
    for (int i = 0; i < frame_results[frame].size() && i < TRACKS; i++) begin
      word = frame_results[frame][i];
      r = result_t'(word);
      key = key_of(r.id, r.generation);
      word_keys.push_back(key);
      word_valid.push_back(0);
      if (!tracks[key].live) begin
        error($sformatf("result for a track that is not live: %s", describe(word)));
        continue;
      end
      if (seen.exists(key)) begin
        error($sformatf("track reported twice in frame %0d: %s", frame, describe(word)));
        continue;
      end
      seen[key] = 1;
      word_valid[i] = 1;
      if (tracks[key].camera != frames[frame].camera)
        error($sformatf("track of camera %0d reported in frame %0d of camera %0d: %s", tracks[key].camera,
                        frame, frames[frame].camera, describe(word)));
      if (tracks[key].start_cycle >= sof_cycle)
        error($sformatf("track started at cycle %0d reported in frame %0d, whose desc_sof came at cycle %0d: %s",
                        tracks[key].start_cycle, frame, sof_cycle, describe(word)));
      must_drop = tracks[key].drop_cycle >= 0 && tracks[key].drop_cycle < sof_cycle;

      case (r.status)
        STATUS_OK, STATUS_LOST: begin
          if (must_drop)
            error($sformatf("track dropped at cycle %0d, before frame %0d, reported %s", tracks[key].drop_cycle,
                            frame, describe(word)));
          any_alive = 0;
          foreach (pairs[p]) alive_before[p] = pairs[p].alive;
          foreach (pairs[p]) begin
            if (!pairs[p].alive) continue;
            prediction = track_step(hypothesis_templates[pairs[p].hypothesis][key], tracks[key].x, tracks[key].y,
                                    pairs[p].setting, slot);
            if (word_matches(word, prediction, pairs[p].setting, tracks[key])) begin
              pair_templates[p][i] = prediction.template_word;
              any_alive = 1;
              if (prediction.last_row >= rows_available)
                error($sformatf("%s reported in frame %0d, which delivered only %0d rows, but it needs row %0d: %s",
                                status_name(r.status), frame, rows_available, prediction.last_row, describe(word)));
            end else begin
              pairs[p].alive = 0;
            end
          end
          if (!any_alive) begin
            foreach (pairs[p]) begin
              if (!alive_before[p]) continue;
              shown = track_step(hypothesis_templates[pairs[p].hypothesis][key], tracks[key].x, tracks[key].y,
                                 pairs[p].setting, slot);
              error($sformatf("frame %0d: %s differs from the prediction (setting %h): x %0d y %0d conf %0d, from x %0d y %0d age %0d",
                              frame, describe(word), pairs[p].setting, shown.x, shown.y, shown.confidence,
                              tracks[key].x, tracks[key].y, tracks[key].age));
              pairs[p].alive = 1;
              pair_templates[p][i] = shown.template_word;
            end
          end
        end
        default: ;
      endcase
      if ((r.status == STATUS_OK || r.status == STATUS_SKIPPED) && other_generation_live(key))
        error($sformatf("id %0d was started again while this track was still live: %s", r.id, describe(word)));
      case (r.status)
        STATUS_SKIPPED: begin
          if (!frames[frame].ended_early)
            error($sformatf("SKIPPED in frame %0d, which was not ended early: %s", frame, describe(word)));
          if (must_drop)
            error($sformatf("track dropped before frame %0d reported SKIPPED: %s", frame, describe(word)));
        end
        STATUS_DROPPED: begin
          if (tracks[key].drop_cycle < 0 || tracks[key].drop_cycle > frame_result_cycles[frame][i])
            error($sformatf("DROPPED without a matching DROP before it: %s", describe(word)));
        end
        default: ;
      endcase
      if ((r.status == STATUS_SKIPPED || r.status == STATUS_DROPPED) &&
          (r.x != tracks[key].x[12:0] || r.y != tracks[key].y[12:0] || r.confidence != tracks[key].confidence ||
           r.age != tracks[key].age))
        error($sformatf("%s must carry the stored state (x %0d y %0d conf %0d age %0d): %s", status_name(r.status),
                        tracks[key].x, tracks[key].y, tracks[key].confidence, tracks[key].age, describe(word)));
    end

    // completeness
    if (!partial) begin
      for (int k = 0; k < TRACK_KEYS; k++) begin
        if (tracks[k].live && tracks[k].camera == frames[frame].camera && tracks[k].start_cycle < sof_cycle &&
            !seen.exists(k))
          error($sformatf("track id %0d gen %0d (camera %0d, started at cycle %0d) has no result in frame %0d",
                          k / GENERATIONS, k % GENERATIONS, tracks[k].camera, tracks[k].start_cycle, frame));
      end
    end

    // surviving settings and templates
    foreach (pairs[p]) if (pairs[p].alive) survivors.push_back(p);
    new_count = 0;
    foreach (survivors[s]) begin
      if (new_count == MAX_HYPOTHESES) break;
      // Whole-array copies and compares are written as loops: Verilator expands them into
      // one expression per element, 8,192 of them, which made the bench's C++ 190 MB.
      for (int k = 0; k < TRACK_KEYS; k++)
        next_templates[new_count][k] = hypothesis_templates[pairs[survivors[s]].hypothesis][k];
      for (int i = 0; i < word_keys.size(); i++) begin
        r = result_t'(frame_results[frame][i]);
        if (r.status == STATUS_OK && word_valid[i])
          next_templates[new_count][word_keys[i]] = pair_templates[survivors[s]][i];
      end
      same = 0;
      for (int n = 0; n < new_count; n++) begin
        bit equal;
        equal = 1;
        for (int k = 0; k < TRACK_KEYS; k++)
          if (next_templates[n][k] != next_templates[new_count][k]) equal = 0;
        if (equal) same = 1;
      end
      if (!same) new_count++;
    end
    if (new_count == 0) new_count = 1;
    for (int h = 0; h < new_count; h++)
      for (int k = 0; k < TRACK_KEYS; k++)
        hypothesis_templates[h][k] = next_templates[h][k];
    hypotheses = new_count;
    if (survivors.size() > 0) begin
      frames[frame].chosen_setting = pairs[survivors[0]].setting;
      frames[frame].setting_known = 1;
      foreach (survivors[s]) if (pairs[survivors[s]].setting != frames[frame].chosen_setting) frames[frame].setting_known = 0;
    end

    // state after the frame
    for (int i = 0; i < word_keys.size(); i++) begin
      r = result_t'(frame_results[frame][i]);
      key = word_keys[i];
      if (!word_valid[i]) continue;
      case (r.status)
        STATUS_OK: begin
          tracks[key].x = {3'b000, r.x};
          tracks[key].y = {3'b000, r.y};
          tracks[key].confidence = r.confidence;
          tracks[key].age = r.age;
        end
        STATUS_LOST, STATUS_DROPPED: begin
          tracks[key].live = 0;
          tracks[key].drop_cycle = -1;
          id_last_generation[key / GENERATIONS] = key % GENERATIONS;
        end
        default: ;
      endcase
    end

    if (case_mode) compare_case_frame(frame);
    frames[frame].processed = 1;
    frames_processed_total++;
  endfunction

  // CASE COMPARISON
  function automatic void compare_case_frame(int frame);
    int expected [logic [63:0]];
    int received [logic [63:0]];
    result_t r;
    int model_key;
    int shown;
    logic [63:0] word;
    for (int i = 0; i < case_frame_words[frame].size(); i++) begin
      word = case_frame_words[frame][i];
      if (expected.exists(word)) expected[word]++;
      else expected[word] = 1;
    end
    for (int i = 0; i < frame_results[frame].size(); i++) begin
      r = result_t'(frame_results[frame][i]);
      model_key = model_of_dut[key_of(r.id, r.generation)];
      if (model_key < 0) begin
        error($sformatf("frame %0d: no model track for %s", frame, describe(frame_results[frame][i])));
        continue;
      end
      r.id = 9'(model_key / GENERATIONS);
      r.generation = 4'(model_key % GENERATIONS);
      word = 64'(r);
      if (received.exists(word)) received[word]++;
      else received[word] = 1;
    end
    if (frames[frame].end_seen) begin
      r = '0;
      r.status = STATUS_FRAME_END;
      r.frame = 6'(frame);
      r.x = 13'(frames[frame].end_count);
      word = 64'(r);
      if (received.exists(word)) received[word]++;
      else received[word] = 1;
    end
    shown = 0;
    foreach (expected[w]) begin
      if (!received.exists(w) || received[w] < expected[w]) begin
        if (shown < 8) error($sformatf("frame %0d: model word missing: %s", frame, describe(w)));
        else errors++;
        shown++;
      end
    end
    foreach (received[w]) begin
      if (!expected.exists(w) || expected[w] < received[w]) begin
        if (shown < 8) error($sformatf("frame %0d: word not in the model (ids as the model's): %s", frame, describe(w)));
        else errors++;
        shown++;
      end
    end
  endfunction

  // Model ids of a DROP become the design's ids. An unknown track gets an id and generation that
  // match no live track, so the design ignores it as the model does.
  function automatic logic [12:0] translate_drop(logic [8:0] id, logic [3:0] generation);
    int key;
    key = dut_of_model[key_of(id, generation)];
    if (key >= 0) return 13'(key);
    for (int i = 0; i < TRACKS; i++) if (!id_is_live(i)) return 13'(key_of(9'(i), generation));
    for (int g = 0; g < GENERATIONS; g++) if (!tracks[key_of(id, 4'(g))].live) return 13'(key_of(id, 4'(g)));
    return 13'(key_of(id, generation));
  endfunction

  function automatic void finish_checks();
    for (int f = 0; f < frame_count; f++)
      if (!frames[f].processed) error($sformatf("frame %0d has no frame-end word", f));
    if (pending_starts.size() != 0) error($sformatf("%0d STARTs have no result", pending_starts.size()));
    if (case_mode) begin
      if (case_seed_next != case_seed_words.size())
        error($sformatf("%0d of the model's seed results were not seen", case_seed_words.size() - case_seed_next));
      if (frame_count != case_frames)
        error($sformatf("%0d frames ran, the case has %0d", frame_count, case_frames));
    end
  endfunction

endpackage
