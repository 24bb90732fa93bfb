// Scoreboard: the interface's rules for placement, reads, packets and counters
package conc_check;

  import conc_model::*;
  import conc_strips::*;

  // Bounds on internal timing that the interface leaves open, in clk cycles.
  // A beat sampled at edge t is placed by t + PLACE_LATEST, can be seen by a
  // read from t + WRITE_EARLIEST and has certainly reached its SRAM by
  // t + WRITE_LATEST. Outcomes inside these windows are accepted either way.
  localparam int PLACE_LATEST = 5;
  localparam int WRITE_EARLIEST = 2;
  localparam int WRITE_LATEST = 12;
  localparam int CLEAR_CYCLES = 256;
  localparam int REPLY_CYCLES = 24;
  localparam int PRINT_LIMIT = 40;
  localparam bit [63:0] EMPTY_WORD = 64'h0000_0000_FF0F_F0FF;

  // A resync or a write of chip_enable, with the chips whose words and
  // broken runs ended just before its write edge and at it
  typedef struct {
    int write_edge;
    bit resync;
    bit [7:0] disabled;
    bit [7:0] changed;
    bit [7:0] chips_before;
    bit [7:0] chips_after;
    bit [7:0] runs_before;
    bit [7:0] runs_after;
  } control_change_t;

  class conc_scoreboard;

    int boundary_stubs;
    real period_ns;
    conc_traffic traffic;
    int cycle = 0;
    real edge_time = 0.0;

    function new(conc_traffic source, int stubs, real period);
      traffic = source;
      boundary_stubs = stubs;
      period_ns = period;
      for (int k = 0; k < CHIPS; k++) begin
        chips[k] = '{default: 0};
        armed[k] = 0;
        run_length[k] = 0;
        high_before_arm[k] = 0;
        for (int a = 0; a < 256; a++) begin
          mem_known[k][a] = 0;
          mem_word[k][a] = 0;
          mem_bunch[k][a] = -1;
          mem_epoch[k][a] = -1;
          mem_tag_ok[k][a] = 0;
        end
      end
      for (int a = 0; a < 64; a++)
        config_value[a] = reset_value(a);
    endfunction

    int failures = 0;
    int notes = 0;

    function void fail(string message);
      failures++;
      if (failures <= PRINT_LIMIT)
        $display("BENCH FAIL at cycle %0d (%0.1f ns): %s", cycle, edge_time, message);
    endfunction

    function void note(string message);
      notes++;
      if (notes <= PRINT_LIMIT)
        $display("BENCH NOTE at cycle %0d (%0.1f ns): %s", cycle, edge_time, message);
    endfunction

    // ------------------------------------------------------------------
    // Model state

    typedef struct {
      bit placed;
      bit lost;
      bit murky;
      bit [11:0] placed_count;
      bit [11:0] unplaced_count;
      bit unplaced_passed;
      bit written_valid;
      bit [11:0] written_count;
      int placed_edge;
      bit has_previous;
      bit [11:0] previous_count;
      bit release_valid;
      bit [11:0] release_count;
      int loss_read;
      int place_epoch;
    } chip_state_t;

    typedef struct {
      int id;
      int chip;
      bit [63:0] word;
      int t2;
      int t_done;
      int bunch;
      bit tag_ok;
      bit placed;
      bit discarded;
      bit [11:0] count;
      int place_epoch;
      int epoch;
    } word_event_t;

    chip_state_t chips [CHIPS];
    word_event_t pending_words [$];
    int next_word_id = 0;
    int epoch = 0;
    bit epoch_started = 0;
    bit r_valid = 0;
    bit [11:0] r = 12'd0;
    int read_log [$];

    // Counts that an opening skipped, read with every chip ready,
    // and those that a word whose opening the model cannot tell may have skipped
    bit gap_active = 0;
    bit [11:0] gap_end = 12'd0;
    bit maybe_gap_active = 0;
    bit [11:0] maybe_gap_end = 12'd0;

    bit [63:0] mem_word [CHIPS][256];
    bit mem_known [CHIPS][256];
    int mem_bunch [CHIPS][256];
    int mem_epoch [CHIPS][256];
    bit mem_tag_ok [CHIPS][256];
    int clear_start = -1;

    bit [7:0] config_value [64];

    typedef struct {
      int address;
      bit [7:0] old_value;
      bit [7:0] new_value;
      int from;
      int to;
      int write_edge;
    } change_t;
    change_t history [$];

    // Resyncs and disables change the chip state at their write edge, which
    // the model reaches only after the reply has been seen
    control_change_t control_changes [$];
    control_change_t change_log [$];

    // Counters: 0 overflow, 1 packet errors, 2 to 9 error counts, 10 to 17 late counts
    localparam int COUNTER_OVERFLOW = 0;
    localparam int COUNTER_PACKET = 1;
    localparam int COUNTER_ERROR = 2;
    localparam int COUNTER_LATE = 10;

    typedef struct {
      int t_min;
      int t_max;
      int low;
      int high;
      bit clear;
      int counter;
    } counter_event_t;
    counter_event_t counter_events [$];

    typedef struct {
      int time_cycle;
      int chip;
      bit value;
      bit doubtful;
    } lost_change_t;
    lost_change_t lost_log [$];

    function void log_lost(int time_cycle, int chip, bit value, bit doubtful);
      lost_change_t change;
      change.time_cycle = time_cycle;
      change.chip = chip;
      change.value = value;
      change.doubtful = doubtful;
      lost_log.push_back(change);
    endfunction

    // Statistics
    int stub_frames = 0;
    int judged_frames = 0;
    int unjudged_frames = 0;
    int truth_frames = 0;
    int reply_frames = 0;
    int last_stub_cycle = -100;
    int stub_frame_cycles [$];
    int words_seen = 0;

    function void count_event(int counter, int t_min, int t_max, int low, int high);
      counter_event_t e;
      e.t_min = t_min;
      e.t_max = t_max;
      e.low = low;
      e.high = high;
      e.clear = 0;
      e.counter = counter;
      counter_events.push_back(e);
    endfunction

    function void counter_range(int counter, int from, int to, output int low, output int high);
      counter_event_t events [$];
      events = counter_events.find(item) with (item.counter == counter);
      low = 0;
      high = 0;
      foreach (events[i]) begin
        if (events[i].clear) begin
          if (events[i].t_max < from) begin
            low = 0;
            high = 0;
          end else if (events[i].t_min <= to) begin
            low = 0;
          end
        end else if (events[i].t_max < from) begin
          low = low + events[i].low;
          high = high + events[i].high;
        end else if (events[i].t_min <= to) begin
          high = high + events[i].high;
        end
        if (low > 255)
          low = 255;
        if (high > 255)
          high = 255;
      end
    endfunction

    function bit enabled(int chip);
      return config_value[REG_CHIP_ENABLE][chip];
    endfunction

    // A register as it stood in the cycle that follows an edge
    function bit [7:0] value_at(int address, int edge_index);
      bit [7:0] value;
      value = config_value[address];
      for (int i = history.size() - 1; i >= 0; i--)
        if (history[i].address == address && history[i].write_edge > edge_index)
          value = history[i].old_value;
      return value;
    endfunction

    function bit enabled_at(int chip, int edge_index);
      bit [7:0] value;
      value = value_at(REG_CHIP_ENABLE, edge_index);
      return value[chip];
    endfunction

    function bit [11:0] first_count(bit [11:0] pointer, bit [3:0] tag);
      bit [11:0] count;
      count = {pointer[11:4], tag};
      if (tag < pointer[3:0])
        count = count + 12'd16;
      return count;
    endfunction

    // Once the read pointer has reached a chip's latest placement from the
    // unplaced state, that placement counts as at or below it until the chip
    // is placed from the unplaced state again.
    function bit first_at_or_below(chip_state_t state, bit [11:0] pointer);
      return state.unplaced_passed || count_at_least(pointer, state.unplaced_count);
    endfunction

    // Read pointer as it stood at an earlier edge of this epoch
    function bit [11:0] pointer_at(int edge_index);
      int later;
      later = 0;
      foreach (read_log[i])
        if (read_log[i] >= edge_index)
          later++;
      return r - 12'(later);
    endfunction

    // Placement of one word; doubtful is set where the interface's timing
    // freedom could give another count or lost flag
    function void place_word(ref chip_state_t state [CHIPS], input int chip, input bit [3:0] tag,
                             input int t2, output bit [11:0] count, output bit tag_error,
                             output bit doubtful, output bit opened, output bit maybe_opened);
      bit have_leader;
      bit have_certain_leader;
      bit have_old_leader;
      bit [11:0] leader;
      bit [11:0] old_leader;
      bit [11:0] value;
      bit [11:0] early_pointer;
      bit [11:0] late_pointer;
      bit [11:0] pointer;
      tag_error = 0;
      doubtful = 0;
      opened = 0;
      maybe_opened = 0;
      have_leader = 0;
      have_certain_leader = 0;
      have_old_leader = 0;
      leader = 0;
      old_leader = 0;
      // A chip whose lost flag the model could not tell is lost for certain
      // once its count lies more than one behind the read pointer, because
      // every read of a count that no opening skipped makes each
      // enabled chip that is not lost ready for it or lost. Where such a chip
      // was the only one in step, its next word opens the count. The pointer
      // is the earliest that the placement can see.
      pointer = pointer_at(t2 + 1);
      for (int j = 0; j < CHIPS; j++)
        if (r_valid && state[j].murky && state[j].placed && !state[j].lost
            && !(gap_active && count_above(gap_end, pointer))
            && count_above(pointer - 12'd1, state[j].placed_count))
          state[j].lost = 1;

      // The leader that places a word completed at t2 loads at t2 + 1 from the
      // chip_enable value that holds after that edge.
      for (int j = 0; j < CHIPS; j++) begin
        if (!enabled_at(j, t2 + 1) || !state[j].placed || state[j].lost)
          continue;
        have_certain_leader |= !state[j].murky;
        if (!have_leader || count_above(state[j].placed_count, leader)) begin
          leader = state[j].placed_count;
          have_leader = 1;
        end
        if (state[j].placed_edge <= t2 - 3)
          value = state[j].placed_count;
        else if (state[j].has_previous)
          value = state[j].previous_count;
        else
          continue;
        if (!have_old_leader || count_above(value, old_leader)) begin
          old_leader = value;
          have_old_leader = 1;
        end
      end

      if (!have_leader) begin
        opened = 1;
        count = first_count(r_valid ? r : 12'd0, tag);
        state[chip].unplaced_count = count;
        state[chip].unplaced_passed = 0;
        state[chip].lost = 0;
        state[chip].place_epoch++;
        state[chip].written_valid = 0;
      end else if (!state[chip].placed || state[chip].lost) begin
        count = nearest_count(leader, tag);
        if (have_old_leader && nearest_count(old_leader, tag) != count)
          doubtful = 1;
        state[chip].unplaced_count = count;
        state[chip].unplaced_passed = 0;
        state[chip].place_epoch++;
        state[chip].written_valid = 0;
        if (state[chip].lost) begin
          early_pointer = pointer_at(t2 + 1);
          late_pointer = pointer_at(t2 + PLACE_LATEST);
          if (count_at_least(count, early_pointer) != count_at_least(count, late_pointer))
            doubtful = 1;
          if (count_at_least(count, late_pointer))
            state[chip].lost = 0;
        end
      end else if (tag == 4'(state[chip].placed_count + 12'd1)) begin
        count = state[chip].placed_count + 12'd1;
      end else begin
        count = nearest_count(leader, tag);
        if (have_old_leader && nearest_count(old_leader, tag) != count)
          doubtful = 1;
        tag_error = 1;
      end
      // Where every chip in step is one whose lost flag the model could not
      // tell, the word may have opened the count as well, so the counts up to
      // its own may be read with every chip ready.
      if (have_leader && !have_certain_leader)
        maybe_opened = 1;
      state[chip].has_previous = state[chip].placed;
      state[chip].previous_count = state[chip].placed_count;
      state[chip].placed = 1;
      state[chip].placed_count = count;
      state[chip].placed_edge = t2;
    endfunction

    function void commit_placement(int index);
      bit [11:0] count;
      bit tag_error;
      bit doubtful;
      bit opened;
      bit maybe_opened;
      bit was_lost;
      int k;
      k = pending_words[index].chip;
      pending_words[index].placed = 1;
      if (!enabled_at(k, pending_words[index].t2)) begin
        pending_words[index].discarded = 1;
        return;
      end
      was_lost = chips[k].lost;
      place_word(chips, k, pending_words[index].word[63:60], pending_words[index].t2, count, tag_error, doubtful,
                 opened, maybe_opened);
      pending_words[index].count = count;
      pending_words[index].place_epoch = chips[k].place_epoch;
      pending_words[index].epoch = epoch;
      if (!epoch_started) begin
        epoch_started = 1;
        r_valid = 1;
      end
      if (opened) begin
        gap_end = count;
        gap_active = count != r;
      end
      if (maybe_opened && count_above(count, r) && (!maybe_gap_active || count_above(count, maybe_gap_end))) begin
        maybe_gap_end = count;
        maybe_gap_active = 1;
      end
      if (tag_error)
        count_event(COUNTER_ERROR + k, pending_words[index].t2, pending_words[index].t2 + 8, chips[k].murky ? 0 : 1, 1);
      if (was_lost && !chips[k].lost)
        log_lost(pending_words[index].t2, k, 0, doubtful);
      if (doubtful && !chips[k].murky) begin
        note($sformatf("placement of chip %0d at count %0d depends on timing the interface leaves open", k, count));
        chips[k].murky = 1;
        chips[k].release_valid = 0;
      end
      // A word placed at the edge of a read that makes its chip lost is placed
      // before the loss, so only a word that completed after the latest read
      // that may have made the chip lost can end the doubt.
      if (chips[k].murky && !chips[k].release_valid && count_at_least(count, r)
          && pending_words[index].t2 >= chips[k].loss_read) begin
        chips[k].release_valid = 1;
        chips[k].release_count = count;
      end
    endfunction

    function void commit_write(word_event_t e);
      int address;
      if (e.discarded)
        return;
      address = int'(e.count[7:0]);
      mem_word[e.chip][address] = {e.count[11:8], e.word[59:0]};
      mem_known[e.chip][address] = 1;
      mem_bunch[e.chip][address] = e.bunch;
      mem_epoch[e.chip][address] = e.epoch;
      mem_tag_ok[e.chip][address] = e.tag_ok;
      if (e.place_epoch == chips[e.chip].place_epoch) begin
        chips[e.chip].written_valid = 1;
        chips[e.chip].written_count = e.count;
      end
    endfunction

    function void commit_words(int place_limit, int write_limit);
      foreach (pending_words[i]) begin
        if (pending_words[i].t2 > place_limit)
          break;
        apply_changes(pending_words[i].t2);
        if (!pending_words[i].placed)
          commit_placement(i);
      end
      while (pending_words.size() > 0 && pending_words[0].placed && pending_words[0].t_done <= write_limit)
        commit_write(pending_words.pop_front());
    endfunction

    // ------------------------------------------------------------------
    // Configuration as the frames may see it

    function void register_options(int address, int t_read, ref bit [7:0] options [$]);
      bit [7:0] value;
      bit seen;
      options.delete();
      options.push_back(config_value[address]);
      foreach (history[i])
        if (history[i].address == address && t_read <= history[i].to + 1 && t_read >= history[i].from - 9) begin
          seen = 0;
          foreach (options[j])
            if (options[j] == history[i].old_value)
              seen = 1;
          if (!seen)
            options.push_back(history[i].old_value);
        end
      foreach (replies[i])
        if (replies[i].kind == 1 && replies[i].address == address && t_read >= replies[i].byte_cycle - 9) begin
          value = 8'(replies[i].data);
          seen = 0;
          foreach (options[j])
            if (options[j] == value)
              seen = 1;
          if (!seen)
            options.push_back(value);
        end
    endfunction

    // ------------------------------------------------------------------
    // Aligned read, inferred from each stub frame

    typedef struct {
      bit ready;
      bit used;
      bit unknown;
      bit [63:0] word;
      int bunch;
      int word_epoch;
      bit tag_ok;
    } outcome_t;

    typedef struct {
      int chip;
      bit [11:0] count;
      chip_state_t after;
      bit writable;
      bit discarded;
      bit [63:0] word;
      int bunch;
      bit tag_ok;
      int place_epoch;
      int epoch;
    } band_word_t;

    function void chip_outcomes(int chip, int t_read, bit [7:0] enable_options [$],
                                band_word_t band [$], bit in_gap, ref outcome_t outcomes [$]);
      band_word_t unwritten [$];
      band_word_t tentative [$];
      band_word_t list [$];
      band_word_t entry;
      chip_state_t state;
      chip_state_t variant;
      outcome_t outcome;
      bit [1:0] enable_seen;
      bit written_valid;
      bit [11:0] written_count;
      bit [63:0] content;
      bit known;
      int content_bunch;
      int content_epoch;
      bit content_tag_ok;
      int address;
      int lost_variants;

      outcomes.delete();
      enable_seen = 0;
      foreach (enable_options[i])
        enable_seen[enable_options[i][chip]] = 1;
      address = int'(r[7:0]);

      // Placed words still on their way to the SRAM
      foreach (pending_words[i])
        if (pending_words[i].chip == chip && pending_words[i].placed && !pending_words[i].discarded
            && pending_words[i].t2 + WRITE_EARLIEST <= t_read) begin
          entry.chip = chip;
          entry.count = pending_words[i].count;
          entry.writable = 1;
          entry.discarded = 0;
          entry.word = pending_words[i].word;
          entry.bunch = pending_words[i].bunch;
          entry.tag_ok = pending_words[i].tag_ok;
          entry.place_epoch = pending_words[i].place_epoch;
          entry.epoch = pending_words[i].epoch;
          unwritten.push_back(entry);
        end
      foreach (band[i])
        if (band[i].chip == chip && !band[i].discarded)
          tentative.push_back(band[i]);

      for (int e = 0; e < 2; e++) begin
        if (!enable_seen[e])
          continue;
        if (e == 0) begin
          outcome = '{ready: 1, used: 0, unknown: 0, word: 0, bunch: -1, word_epoch: -1, tag_ok: 0};
          outcomes.push_back(outcome);
          continue;
        end
        for (int p = 0; p <= tentative.size(); p++) begin
          state = p == 0 ? chips[chip] : tentative[p - 1].after;
          list = unwritten;
          for (int i = 0; i < p; i++)
            if (tentative[i].writable)
              list.push_back(tentative[i]);
          lost_variants = chips[chip].murky ? 2 : 1;
          for (int w = 0; w <= list.size(); w++) begin
            // Only a write since the chip's latest placement from the unplaced state counts
            written_valid = state.written_valid;
            written_count = state.written_count;
            for (int i = 0; i < w; i++)
              if (list[i].place_epoch == state.place_epoch) begin
                written_valid = 1;
                written_count = list[i].count;
              end
            known = mem_known[chip][address];
            content = mem_word[chip][address];
            content_bunch = mem_bunch[chip][address];
            content_epoch = mem_epoch[chip][address];
            content_tag_ok = mem_tag_ok[chip][address];
            for (int i = 0; i < w; i++)
              if (list[i].count[7:0] == r[7:0]) begin
                known = 1;
                content = {list[i].count[11:8], list[i].word[59:0]};
                content_bunch = list[i].bunch;
                content_epoch = list[i].epoch;
                content_tag_ok = list[i].tag_ok;
              end
            for (int v = 0; v < lost_variants; v++) begin
              variant = state;
              variant.lost = v == 1 ? !state.lost : state.lost;
              outcome.ready = in_gap || variant.lost
                           || (variant.placed && ((written_valid && count_at_least(written_count, r))
                                                || !first_at_or_below(variant, r)));
              outcome.used = variant.placed && !variant.lost && first_at_or_below(variant, r)
                          && written_valid && count_at_least(written_count, r);
              outcome.unknown = outcome.used && !known;
              if (outcome.used && known && content[63:60] != r[11:8])
                outcome.used = 0;
              outcome.word = content;
              outcome.bunch = content_bunch;
              outcome.word_epoch = content_epoch;
              outcome.tag_ok = content_tag_ok;
              outcomes.push_back(outcome);
            end
          end
        end
      end
    endfunction

    function bit same_outcome(outcome_t a, outcome_t b);
      if (a.unknown != b.unknown || a.used != b.used)
        return 0;
      return !a.used || a.word == b.word;
    endfunction

    function string frame_text(bit [63:0] frame);
      string text;
      text = $sformatf("%016h (mark %0d, %0d stubs:", frame, frame[63], frame[62:60]);
      for (int i = 0; i < 4; i++)
        if (i < frame[62:60])
          text = {text, $sformatf(" chip %0d address %0d bend %0d;", frame[15 * i + 12 +: 3],
                                  frame[15 * i + 4 +: 8], signed4(frame[15 * i +: 4]))};
      return {text, ")"};
    endfunction

    function void evaluate_read(int t_read, bit [63:0] observed);
      band_word_t band [$];
      band_word_t entry;
      chip_state_t copy [CHIPS];
      bit [11:0] count;
      bit tag_error;
      bit doubtful;
      bit opened;
      bit maybe_opened;
      bit in_gap;
      bit maybe_in_gap;
      bit [7:0] enable_options [$];
      bit [7:0] depth_options [$];
      bit [7:0] window_options [$];
      bit [7:0] threshold_options [$];
      bit [7:0] offset_options [BOUNDARIES][$];
      bit [7:0] depth_scratch [$];
      outcome_t outcomes [CHIPS][$];
      outcome_t options [CHIPS][$];
      outcome_t kept [$];
      bit ready_any [CHIPS];
      bit ready_all [CHIPS];
      bit forced_possible;
      bit have_leader;
      bit [11:0] possible_leader;
      int depth_low;
      int combinations;
      int config_combinations;
      int index;
      int config_index;
      bit [63:0] words [CHIPS];
      bit used [CHIPS];
      bit any_unknown;
      bit matched;
      int overflow_low;
      int overflow_high;
      int overflow;
      int chosen [CHIPS];
      stub_config_t settings;
      stub_t survivors [$];
      bit [63:0] expected;
      bit [63:0] first_expected;
      bit duplicate;
      bit certain;
      int size;

      commit_words(t_read - PLACE_LATEST, t_read - WRITE_LATEST);
      apply_changes(t_read - 4);
      for (int k = 0; k < CHIPS; k++)
        if (chips[k].murky && chips[k].release_valid && count_at_least(r, chips[k].release_count)) begin
          chips[k].murky = 0;
          chips[k].lost = 0;
        end

      // Words placed too recently to say whether the read saw them. An opening
      // among them makes every chip ready, because a read needs a placed chip.
      // A count that an opening the model cannot tell may have skipped is read
      // with every chip ready or by the usual rule.
      in_gap = gap_active && count_above(gap_end, r);
      maybe_in_gap = maybe_gap_active && count_above(maybe_gap_end, r);
      copy = chips;
      foreach (pending_words[i]) begin
        if (pending_words[i].t2 >= t_read)
          break;
        if (pending_words[i].placed)
          continue;

        // A word after a resync that is still ahead of the model is placed
        // too late for this read and written after it
        if (resync_due(pending_words[i].t2))
          break;
        entry.chip = pending_words[i].chip;
        entry.writable = pending_words[i].t2 + WRITE_EARLIEST <= t_read;
        entry.word = pending_words[i].word;
        entry.bunch = pending_words[i].bunch;
        entry.tag_ok = pending_words[i].tag_ok;
        entry.discarded = !enabled_at(entry.chip, pending_words[i].t2);
        entry.count = 0;
        if (!entry.discarded) begin
          place_word(copy, entry.chip, entry.word[63:60], pending_words[i].t2, count, tag_error, doubtful, opened,
                     maybe_opened);
          entry.count = count;
          if (opened && count_above(count, r))
            in_gap = 1;
          if (maybe_opened && count_above(count, r))
            maybe_in_gap = 1;
        end
        entry.after = copy[entry.chip];
        entry.place_epoch = copy[entry.chip].place_epoch;
        entry.epoch = epoch;
        band.push_back(entry);
      end

      // chip_enable and read_depth as they stood at the read decision
      enable_options.push_back(value_at(REG_CHIP_ENABLE, t_read - 3));
      depth_options.push_back(value_at(REG_READ_DEPTH, t_read - 3));
      register_options(REG_WINDOW, t_read, window_options);
      register_options(REG_BEND_THRESHOLD, t_read, threshold_options);
      for (int b = 0; b < BOUNDARIES; b++) begin
        register_options(REG_OFFSET + b, t_read, depth_scratch);
        offset_options[b] = depth_scratch;
      end

      for (int k = 0; k < CHIPS; k++) begin
        chip_outcomes(k, t_read, enable_options, band, in_gap || maybe_in_gap, kept);
        outcomes[k] = kept;
        if (maybe_in_gap && !in_gap) begin
          chip_outcomes(k, t_read, enable_options, band, 0, kept);
          foreach (kept[i])
            outcomes[k].push_back(kept[i]);
        end
        ready_any[k] = 0;
        ready_all[k] = 1;
        for (int i = 0; i < outcomes[k].size(); i++) begin
          ready_any[k] |= outcomes[k][i].ready;
          ready_all[k] &= outcomes[k][i].ready;
        end
      end

      // Leader for the read_depth rule
      have_leader = 0;
      possible_leader = 0;
      for (int k = 0; k < CHIPS; k++) begin
        if (!enable_options[0][k])
          continue;
        if (chips[k].placed && !chips[k].lost && (!have_leader || count_above(chips[k].placed_count, possible_leader))) begin
          possible_leader = chips[k].placed_count;
          have_leader = 1;
        end
      end
      foreach (band[i])
        if (!band[i].discarded && enable_options[0][band[i].chip]
            && (!have_leader || count_above(band[i].count, possible_leader))) begin
          possible_leader = band[i].count;
          have_leader = 1;
        end
      depth_low = 255;
      foreach (depth_options[i])
        if (int'(depth_options[i]) < depth_low)
          depth_low = int'(depth_options[i]);
      forced_possible = have_leader && count_distance(possible_leader, r) >= depth_low;

      for (int k = 0; k < CHIPS; k++) begin
        if (!ready_any[k] && !forced_possible)
          fail($sformatf("read of count %0d issued while chip %0d was not ready and no chip was %0d bunches ahead",
                         r, k, depth_low));
        kept.delete();
        for (int i = 0; i < outcomes[k].size(); i++)
          if (forced_possible || !ready_any[k] || outcomes[k][i].ready)
            kept.push_back(outcomes[k][i]);
        options[k].delete();
        foreach (kept[i]) begin
          duplicate = 0;
          for (int j = 0; j < options[k].size(); j++)
            if (same_outcome(options[k][j], kept[i]))
              duplicate = 1;
          if (!duplicate)
            options[k].push_back(kept[i]);
        end
      end

      // Frame against every combination the model allows
      combinations = 1;
      any_unknown = 0;
      for (int k = 0; k < CHIPS; k++) begin
        combinations *= options[k].size();
        for (int i = 0; i < options[k].size(); i++)
          any_unknown |= options[k][i].unknown;
      end
      config_combinations = window_options.size() * threshold_options.size();
      for (int b = 0; b < BOUNDARIES; b++)
        config_combinations *= offset_options[b].size();

      matched = 0;
      overflow_low = 255;
      overflow_high = 0;
      first_expected = 0;
      if (any_unknown || combinations > 256 || combinations * config_combinations > 1024) begin
        unjudged_frames++;
        note($sformatf("frame of count %0d not judged (%0d combinations%s)", r, combinations,
                       any_unknown ? ", SRAM content unknown" : ""));
        overflow_low = 0;
        overflow_high = 255;
      end else begin
        if ($isunknown(observed))
          fail($sformatf("stub frame of count %0d has unknown bits: %016h", r, observed));
        for (index = 0; index < combinations; index++) begin
          size = index;
          for (int k = 0; k < CHIPS; k++) begin
            chosen[k] = size % options[k].size();
            size = size / options[k].size();
            words[k] = options[k][chosen[k]].word;
            used[k] = options[k][chosen[k]].used;
          end
          for (config_index = 0; config_index < config_combinations; config_index++) begin
            size = config_index;
            settings.window = int'(window_options[size % window_options.size()]);
            size = size / window_options.size();
            settings.bend_threshold = int'(threshold_options[size % threshold_options.size()]);
            size = size / threshold_options.size();
            for (int b = 0; b < BOUNDARIES; b++) begin
              settings.offset[b] = signed4(offset_options[b][size % offset_options[b].size()][3:0]);
              size = size / offset_options[b].size();
            end
            settings.boundary_stubs = boundary_stubs;
            expected = stub_frame(words, used, r, settings, survivors);
            if (index == 0 && config_index == 0)
              first_expected = expected;
            if (expected === observed) begin
              overflow = survivors.size() > FRAME_STUBS ? survivors.size() - FRAME_STUBS : 0;
              if (!matched) begin
                check_join(used, chosen, options);
                check_truth(used, chosen, options, survivors, combinations == 1);
              end
              matched = 1;
              if (overflow < overflow_low)
                overflow_low = overflow;
              if (overflow > overflow_high)
                overflow_high = overflow;
            end
          end
        end
        judged_frames++;
        if (!matched) begin
          fail($sformatf("stub frame of count %0d: got %s", r, frame_text(observed)));
          fail($sformatf("stub frame of count %0d: model %s, %0d chip combinations", r,
                         frame_text(first_expected), combinations));
          for (int k = 0; k < CHIPS; k++)
            if (failures <= PRINT_LIMIT)
              $display("  chip %0d: %0d outcomes, first used %0d word %016h bunch %0d", k, options[k].size(),
                       options[k][0].used, options[k][0].word, options[k][0].bunch);
          overflow_low = 0;
          overflow_high = 0;
        end
      end
      count_event(COUNTER_OVERFLOW, t_read + 8, t_read + 8, overflow_low, overflow_high);

      // Lost flags and late counts
      for (int k = 0; k < CHIPS; k++) begin
        if (!ready_any[k]) begin
          certain = 1;
          foreach (band[i])
            if (band[i].chip == k && !band[i].discarded && count_above(band[i].count, r))
              certain = 0;
          if (!chips[k].lost)
            log_lost(t_read, k, 1, !certain);
          chips[k].lost = 1;
          if (!certain || chips[k].murky) begin
            if (!chips[k].murky)
              note($sformatf("chip %0d lost at count %0d with a word in flight", k, r));
            chips[k].murky = 1;
            chips[k].release_valid = 0;
            chips[k].loss_read = t_read;
          end
        end else if (!ready_all[k] && forced_possible) begin
          if (!chips[k].murky) begin
            note($sformatf("chip %0d may or may not be lost at count %0d", k, r));
            log_lost(t_read, k, 1, 1);
          end
          chips[k].murky = 1;
          chips[k].release_valid = 0;
          chips[k].loss_read = t_read;
        end
        if (enable_options[0][k] && (chips[k].lost || chips[k].murky))
          count_event(COUNTER_LATE + k, t_read - 1, t_read + 6, (chips[k].lost && !chips[k].murky) ? 1 : 0, 1);
      end

      read_log.push_back(t_read);
      if (read_log.size() > 64)
        void'(read_log.pop_front());
      r = r + 12'd1;
      for (int k = 0; k < CHIPS; k++)
        if (chips[k].placed && count_at_least(r, chips[k].unplaced_count))
          chips[k].unplaced_passed = 1;
      if (gap_active && r == gap_end)
        gap_active = 0;
      if (maybe_gap_active && r == maybe_gap_end)
        maybe_gap_active = 0;
    endfunction

    function void check_join(bit used [CHIPS], int chosen [CHIPS], outcome_t options [CHIPS][$]);
      int join_bunch;
      int join_chip;
      join_bunch = -1;
      join_chip = -1;
      for (int k = 0; k < CHIPS; k++) begin
        if (!used[k] || options[k][chosen[k]].bunch < 0 || !options[k][chosen[k]].tag_ok)
          continue;
        if (options[k][chosen[k]].word_epoch != epoch) begin
          note($sformatf("frame of count %0d uses a word of chip %0d from before the last reset or resync", r, k));
          continue;
        end
        if (join_bunch < 0) begin
          join_bunch = options[k][chosen[k]].bunch;
          join_chip = k;
        end else if (options[k][chosen[k]].bunch != join_bunch) begin
          fail($sformatf("frame of count %0d joins bunch %0d of chip %0d with bunch %0d of chip %0d", r,
                         join_bunch, join_chip, options[k][chosen[k]].bunch, k));
        end
      end
    endfunction

    // Directed bunches: every stub of the whole module appears exactly once
    function void check_truth(bit used [CHIPS], int chosen [CHIPS], outcome_t options [CHIPS][$],
                              stub_t survivors [$], bit single);
      int bunch;
      bit found;
      bit taken [$];
      true_stub_t expected [$];
      bunch = options[0][chosen[0]].bunch;
      for (int k = 0; k < CHIPS; k++)
        if (!used[k] || options[k][chosen[k]].bunch != bunch)
          return;
      if (!traffic.truth.exists(bunch) || !single)
        return;
      expected = traffic.truth[bunch];
      truth_frames++;
      if (expected.size() != survivors.size())
        fail($sformatf("bunch %0d: %0d stubs on the module, %0d after the filter", bunch, expected.size(),
                       survivors.size()));
      foreach (survivors[i])
        taken.push_back(0);
      foreach (expected[t]) begin
        found = 0;
        foreach (survivors[i])
          if (!taken[i] && !found && survivors[i].chip == expected[t].chip
              && survivors[i].address == expected[t].address
              && survivors[i].bend == (survivors[i].from_finder ? expected[t].finder_bend : expected[t].bend)) begin
            taken[i] = 1;
            found = 1;
          end
        if (!found)
          fail($sformatf("bunch %0d: module stub chip %0d address %0d bend %0d (%0d from a finder) is missing",
                         bunch, expected[t].chip, expected[t].address, expected[t].bend, expected[t].finder_bend));
      end
    endfunction

    // Reads still owed once every word has reached its SRAM
    function int remaining_reads();
      chip_state_t state [CHIPS];
      bit [11:0] pointer;
      bit ready;
      bit all_ready;
      bit have_leader;
      bit [11:0] leader;
      int reads;
      if (!r_valid)
        return 0;
      state = chips;
      pointer = r;
      reads = 0;
      for (int guard = 0; guard < 300; guard++) begin
        all_ready = 1;
        have_leader = 0;
        leader = 0;
        for (int k = 0; k < CHIPS; k++) begin
          if (!enabled(k))
            continue;
          ready = (gap_active && count_above(gap_end, pointer)) || state[k].lost || (state[k].placed && ((state[k].written_valid && count_at_least(state[k].written_count, pointer))
                                                        || !first_at_or_below(state[k], pointer)));
          all_ready &= ready;
          if (state[k].placed && !state[k].lost && (!have_leader || count_above(state[k].placed_count, leader))) begin
            leader = state[k].placed_count;
            have_leader = 1;
          end
        end
        if (!all_ready && !(have_leader && count_distance(leader, pointer) >= int'(config_value[REG_READ_DEPTH])))
          break;
        for (int k = 0; k < CHIPS; k++)
          if (enabled(k) && !(gap_active && count_above(gap_end, pointer)) && !(state[k].lost || (state[k].placed && ((state[k].written_valid && count_at_least(state[k].written_count, pointer))
                                                                     || !first_at_or_below(state[k], pointer)))))
            state[k].lost = 1;
        pointer = pointer + 12'd1;
        reads++;
      end
      return reads;
    endfunction

    // ------------------------------------------------------------------
    // Downlink model

    typedef struct {
      int kind;
      int address;
      int data;
      bit read;
      real byte_time;
      int byte_cycle;
      real deadline;
      bit optional;
      int count_index;
    } reply_t;

    typedef struct {
      int address;
      int value;
      int from;
      int to;
      int check_at;
    } deferred_t;

    reply_t replies [$];
    reply_t recent_replies [$];
    deferred_t deferred [$];
    int packet_state = 0;
    int packet_address = 0;
    bit [3:0] packet_high = 0;

    function void expect_reply(int kind, int address, int data, bit read, real byte_time, int byte_cycle);
      reply_t reply;
      reply.kind = kind;
      reply.address = address;
      reply.data = data;
      reply.read = read;
      reply.byte_time = byte_time;
      reply.byte_cycle = byte_cycle;
      reply.deadline = byte_time + REPLY_CYCLES * period_ns;
      reply.optional = 0;
      reply.count_index = -1;
      if (kind == 3) begin
        count_event(COUNTER_PACKET, byte_cycle, byte_cycle + REPLY_CYCLES, 1, 1);
        reply.count_index = counter_events.size() - 1;
      end
      replies.push_back(reply);
    endfunction

    function void start_packet(bit [7:0] value, real byte_time, int byte_cycle);
      access_t access;
      packet_address = int'(value[5:0]);
      if (value[6]) begin
        packet_state = 1;
        return;
      end
      packet_state = 0;
      access = register_access(packet_address);
      if (access == ACCESS_RO || access == ACCESS_RW)
        expect_reply(0, packet_address, 0, 1, byte_time, byte_cycle);
      else
        expect_reply(2, packet_address, 0, 0, byte_time, byte_cycle);
    endfunction

    function void decode_byte(bit [7:0] value, real byte_time, int byte_cycle);
      access_t access;
      bit [7:0] data;
      if (packet_state == 0) begin
        if (value[7])
          start_packet(value, byte_time, byte_cycle);
        return;
      end
      if (value[7:4] == 4'b0100) begin
        if (packet_state == 1) begin
          packet_high = value[3:0];
          packet_state = 2;
        end else begin
          data = {packet_high, value[3:0]};
          access = register_access(packet_address);
          packet_state = 0;
          if ((access == ACCESS_WO || access == ACCESS_RW) && value_allowed(packet_address, data))
            expect_reply(1, packet_address, int'(data), 0, byte_time, byte_cycle);
          else
            expect_reply(2, packet_address, int'(data), 0, byte_time, byte_cycle);
        end
        return;
      end
      expect_reply(3, packet_address, 0, 0, byte_time, byte_cycle);
      packet_state = 0;
      if (value[7])
        start_packet(value, byte_time, byte_cycle);
    endfunction

    function int register_now(int address);
      if (address >= REG_OFFSET && address < REG_OFFSET + BOUNDARIES)
        return int'({{4{config_value[address][3]}}, config_value[address][3:0]});
      return int'(config_value[address]);
    endfunction

    function bit counter_register(int address);
      return address == REG_OVERFLOW || address == REG_PACKET_ERRORS || address == REG_LOST_FLAGS
          || (address >= REG_ERROR_COUNT && address < REG_LATE_COUNT + CHIPS);
    endfunction

    function bit reply_matches(reply_t reply, int kind, int address, int data);
      if (reply.kind != kind || reply.address != address)
        return 0;
      if (!reply.read)
        return reply.data == data;
      if (counter_register(address))
        return 1;
      return register_now(address) == data;
    endfunction

    // The write edge is the one before the reply, or two before when the
    // reply waited behind a stub frame. The model takes the first, so a word
    // or broken run that ends at the one edge which the choice decides is a
    // fault of the bench.
    int last_write_edge = -1;

    function void apply_write(reply_t reply, int reply_cycle);
      change_t change;
      control_change_t control;
      int address;
      int write_edge;
      bit [7:0] value;
      address = reply.address;
      value = 8'(reply.data);
      write_edge = reply_cycle - 1;
      last_write_edge = write_edge;
      control = '{write_edge: write_edge, resync: 0, disabled: 0, changed: 0, chips_before: 0, chips_after: 0,
                 runs_before: 0, runs_after: 0};
      if (address == REG_CONTROL) begin
        if (value[1])
          for (int c = 0; c < 18; c++)
            counter_events.push_back('{t_min: reply.byte_cycle, t_max: reply_cycle, low: 0, high: 0, clear: 1,
                                       counter: c});
        if (!value[0])
          return;
        control.resync = 1;
        control.changed = config_value[REG_CHIP_ENABLE];
      end else begin
        change.address = address;
        change.old_value = config_value[address];
        change.new_value = value;
        change.from = reply.byte_cycle;
        change.to = reply_cycle;
        change.write_edge = write_edge;
        history.push_back(change);
        config_value[address] = value;
        if (address != REG_CHIP_ENABLE || change.old_value == value)
          return;
        control.disabled = change.old_value & ~value;
        control.changed = change.old_value ^ value;
      end

      foreach (pending_words[i])
        if (control.changed[pending_words[i].chip]) begin
          if (pending_words[i].t2 == write_edge - 1)
            control.chips_before[pending_words[i].chip] = 1;
          if (pending_words[i].t2 == write_edge)
            control.chips_after[pending_words[i].chip] = 1;
          if (pending_words[i].t2 == write_edge - 1 && last_stub_cycle == reply_cycle - 1)
            fail($sformatf("bench: chip %0d completed a word at %0d, and the write edge can be %0d or %0d",
                           pending_words[i].chip, pending_words[i].t2, write_edge - 1, write_edge));
        end
      foreach (broken_runs[i])
        if (control.changed[broken_runs[i].chip]) begin
          if (broken_runs[i].edge_index == write_edge - 1)
            control.runs_before[broken_runs[i].chip] = 1;
          if (broken_runs[i].edge_index == write_edge)
            control.runs_after[broken_runs[i].chip] = 1;
          if (broken_runs[i].edge_index == write_edge - 1 && last_stub_cycle == reply_cycle - 1)
            fail($sformatf("bench: chip %0d ended a broken run at %0d, and the write edge can be %0d or %0d",
                           broken_runs[i].chip, broken_runs[i].edge_index, write_edge - 1, write_edge));
        end
      control_changes.push_back(control);
      change_log.push_back(control);
    endfunction

    function void check_reply(bit [63:0] frame, int n);
      int kind;
      int address;
      int data;
      reply_t reply;
      deferred_t check;
      kind = int'(frame[59:58]);
      address = int'(frame[57:52]);
      data = int'(frame[51:44]);
      reply_frames++;
      if (frame[43:0] != 44'd0)
        fail($sformatf("reply frame %016h has bits set in [43:0]", frame));
      while (replies.size() > 0 && replies[0].optional && !reply_matches(replies[0], kind, address, data)) begin
        if (replies[0].count_index >= 0)
          counter_events[replies[0].count_index].high = 0;
        void'(replies.pop_front());
      end
      if (replies.size() == 0) begin
        fail($sformatf("unexpected reply kind %0d address %02h data %02h", kind, address, data));
        return;
      end
      reply = replies.pop_front();
      if (!reply_matches(reply, kind, address, data)) begin
        fail($sformatf("reply kind %0d address %02h data %02h, expected kind %0d address %02h data %02h", kind,
                       address, data, reply.kind, reply.address, reply.read ? register_now(reply.address) : reply.data));
        return;
      end
      if (edge_time > reply.deadline + 0.01)
        fail($sformatf("reply to address %02h left %0.1f ns after its byte, more than %0d cycles", address,
                       edge_time - reply.byte_time, REPLY_CYCLES));
      if (reply.optional && reply.count_index >= 0)
        counter_events[reply.count_index].low = 1;
      recent_replies.push_back(reply);
      if (recent_replies.size() > 8)
        void'(recent_replies.pop_front());
      if (kind == 1)
        apply_write(reply, n);
      if (reply.read && counter_register(address)) begin
        check.address = address;
        check.value = data;
        check.from = reply.byte_cycle;
        check.to = n;
        check.check_at = n + 2 * WRITE_LATEST + 12;
        deferred.push_back(check);
      end
    endfunction

    function void run_deferred_checks();
      int low;
      int high;
      bit [7:0] mask;
      bit [7:0] flags;
      deferred_t check;
      while (deferred.size() > 0 && deferred[0].check_at <= cycle) begin
        check = deferred.pop_front();
        if (check.address == REG_LOST_FLAGS) begin
          // Each flag as it stood when the read was made; a bit that changed
          // around the read, or whose change was uncertain, is not judged
          mask = 8'hFF;
          flags = 0;
          foreach (lost_log[i]) begin
            if (lost_log[i].time_cycle < check.from - 12)
              flags[lost_log[i].chip] = lost_log[i].value;
            if (lost_log[i].time_cycle >= check.from - 12 && lost_log[i].time_cycle <= check.to + 2)
              mask[lost_log[i].chip] = 0;
            if (lost_log[i].doubtful && lost_log[i].time_cycle <= check.to + 2)
              mask[lost_log[i].chip] = 0;
          end
          for (int k = 0; k < CHIPS; k++)
            if (chips[k].murky)
              mask[k] = 0;
          if ((8'(check.value) & mask) != (flags & mask))
            fail($sformatf("lost_flags read %02h, expected %02h (judged bits %02h)", check.value, flags, mask));
          continue;
        end
        if (check.address == REG_OVERFLOW)
          counter_range(COUNTER_OVERFLOW, check.from, check.to, low, high);
        else if (check.address == REG_PACKET_ERRORS)
          counter_range(COUNTER_PACKET, check.from, check.to, low, high);
        else if (check.address < REG_LATE_COUNT)
          counter_range(COUNTER_ERROR + check.address - REG_ERROR_COUNT, check.from, check.to, low, high);
        else
          counter_range(COUNTER_LATE + check.address - REG_LATE_COUNT, check.from, check.to, low, high);
        if (check.value < low || check.value > high)
          fail($sformatf("counter at %02h read %0d, expected %0d to %0d", check.address, check.value, low, high));
      end
    endfunction

    // ------------------------------------------------------------------
    // Resets as the model sees them

    int core_e1 = -1;
    bit rst_n_at_edge = 0;
    int reset_edges = 0;
    bit judging = 0;
    bit rst_n_at_bx = 0;
    bit bx_rst_n_at_bx = 0;
    int bx_take_core = 1 << 30;
    int bx_take_bunch = 1 << 30;

    function void model_core_reset();
      int done;

      // Words caught by the reset on their way to the SRAM
      foreach (pending_words[i])
        if (!pending_words[i].placed)
          commit_placement(i);
      foreach (pending_words[i]) begin
        if (pending_words[i].discarded)
          continue;
        if (pending_words[i].t_done + WRITE_LATEST <= cycle)
          commit_write(pending_words[i]);
        else if (pending_words[i].t2 + WRITE_EARLIEST <= cycle + 1)
          mem_known[pending_words[i].chip][int'(pending_words[i].count[7:0])] = 0;
      end
      pending_words.delete();

      // A clear cut short leaves its upper addresses as they were
      if (clear_start >= 0) begin
        done = cycle - clear_start;
        for (int a = 0; a < 256; a++)
          for (int k = 0; k < CHIPS; k++)
            if (a < done - 1) begin
              mem_word[k][a] = EMPTY_WORD;
              mem_known[k][a] = 1;
              mem_bunch[k][a] = -1;
              mem_epoch[k][a] = -1;
              mem_tag_ok[k][a] = 0;
            end else if (a <= done + 1) begin
              mem_known[k][a] = 0;
            end
        clear_start = -1;
      end

      for (int k = 0; k < CHIPS; k++)
        chips[k] = '{default: 0};
      epoch++;
      epoch_started = 0;
      r_valid = 0;
      r = 0;
      gap_active = 0;
      maybe_gap_active = 0;
      read_log.delete();
      for (int a = 0; a < 64; a++)
        config_value[a] = reset_value(a);
      history.delete();
      replies.delete();
      deferred.delete();
      counter_events.delete();
      lost_log.delete();
      packet_state = 0;
      control_changes.delete();
      broken_runs.delete();
      core_e1 = -1;
      last_stub_cycle = -100;
    endfunction

    // A pulse in test mode that falls between two edges: the core leaves
    // reset at once, so the first edge after the pulse is its E3
    function void model_reset_pulse(int first_edge);
      core_e1 = first_edge - 2;
      clear_start = first_edge;
    endfunction

    function void model_bunch_reset(real now);
      foreach (recent_replies[i])
        if (now - recent_replies[i].byte_time < 25.0)
          fail($sformatf("reply to address %02h came from a byte sampled %0.1f ns before the bunch reset",
                         recent_replies[i].address, now - recent_replies[i].byte_time));
      for (int i = replies.size() - 1; i >= 0; i--) begin
        if (now - replies[i].byte_time < 25.0) begin
          if (replies[i].count_index >= 0) begin
            counter_events[replies[i].count_index].low = 0;
            counter_events[replies[i].count_index].high = 0;
          end
          replies.delete(i);
        end else if (now - replies[i].byte_time < 75.0) begin
          replies[i].optional = 1;
          if (replies[i].count_index >= 0)
            counter_events[replies[i].count_index].low = 0;
        end
      end
      packet_state = 0;
    endfunction

    // Resyncs and disables whose write edge is at or before an edge. Words
    // completing before the write edge were placed in the old state, and the
    // chips leave it at the edge after.
    function void apply_changes(int edge_index);
      control_change_t change;
      while (control_changes.size() > 0 && control_changes[0].write_edge <= edge_index) begin
        change = control_changes.pop_front();
        for (int k = 0; k < CHIPS; k++)
          if (change.resync || change.disabled[k]) begin
            if (chips[k].lost)
              log_lost(change.write_edge + 1, k, 0, 0);
            chips[k].placed = 0;
            chips[k].lost = 0;
            chips[k].murky = 0;
          end
        if (change.resync) begin
          epoch++;
          epoch_started = 0;
          read_log.delete();
        end
      end
    endfunction

    function bit resync_due(int edge_index);
      foreach (control_changes[i])
        if (control_changes[i].resync && control_changes[i].write_edge <= edge_index)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------
    // Stream monitor, sampled where the design samples

    // A broken run counts under the chip_enable of the edge that samples
    // valid low after it, which is known once that edge's writes are seen
    typedef struct {
      int chip;
      int edge_index;
    } broken_run_t;
    broken_run_t broken_runs [$];

    function void count_broken_runs(int edge_limit);
      broken_run_t run;
      while (broken_runs.size() > 0 && broken_runs[0].edge_index <= edge_limit) begin
        run = broken_runs.pop_front();
        if (enabled_at(run.chip, run.edge_index))
          count_event(COUNTER_ERROR + run.chip, run.edge_index, run.edge_index + 8, 1, 1);
      end
    endfunction

    bit armed [CHIPS];
    bit high_before_arm [CHIPS];
    int run_length [CHIPS];
    bit [31:0] low_beat [CHIPS];
    int open_word [CHIPS];

    function void set_word_done(int id, int t_done);
      foreach (pending_words[i])
        if (pending_words[i].id == id)
          pending_words[i].t_done = t_done;
    endfunction

    function void word_arrived(int chip, bit [63:0] word, int bunch, bit tag_ok);
      word_event_t e;
      e.id = next_word_id++;
      e.chip = chip;
      e.word = word;
      e.t2 = cycle;
      e.t_done = cycle;
      e.bunch = bunch;
      e.tag_ok = tag_ok;
      e.placed = 0;
      e.discarded = 0;
      e.count = 0;
      e.place_epoch = 0;
      e.epoch = epoch;
      pending_words.push_back(e);
      open_word[chip] = e.id;
      words_seen++;
      if (!r_valid && enabled(chip)) begin
        epoch_started = 1;
        r_valid = 1;
      end
    endfunction

    // Called at every rising clk edge with the sampled inputs
    function void clock_edge(int n, real now, logic reset_port, logic valid [CHIPS], logic [31:0] data [CHIPS],
                             int bunch [CHIPS], bit tag_ok [CHIPS]);
      cycle = n;
      edge_time = now;
      if (reset_port === 1'b1 && !rst_n_at_edge) begin
        core_e1 = cycle;
        clear_start = cycle + 2;
      end
      rst_n_at_edge = reset_port === 1'b1;
      if (!rst_n_at_edge) begin
        reset_edges++;
        if (reset_edges >= 2)
          judging = 1;
      end
      for (int k = 0; k < CHIPS; k++)
        monitor_stream(k, valid[k], data[k], bunch[k], tag_ok[k]);
    endfunction

    function void monitor_stream(int k, logic valid, logic [31:0] data, int bunch, bit tag_ok);
      if (!rst_n_at_edge || core_e1 < 0 || cycle < core_e1 + 258) begin
        armed[k] = 0;
        high_before_arm[k] = 0;
        run_length[k] = 0;
        return;
      end
      if (!armed[k]) begin
        if (valid === 1'b0) begin
          armed[k] = 1;
          if (high_before_arm[k] && enabled(k))
            count_event(COUNTER_ERROR + k, cycle - 1, cycle + 8, 0, 1);
        end else begin
          high_before_arm[k] = 1;
        end
        return;
      end
      if (valid === 1'b1) begin
        run_length[k]++;
        if (run_length[k] == 1)
          low_beat[k] = data;
        else if (run_length[k] == 2)
          word_arrived(k, {data, low_beat[k]}, bunch, tag_ok);
        else if (run_length[k] == 3)
          set_word_done(open_word[k], 1 << 30);
      end else begin
        if (run_length[k] == 1 || run_length[k] >= 3)
          broken_runs.push_back('{chip: k, edge_index: cycle});
        if (run_length[k] >= 3)
          set_word_done(open_word[k], cycle - 1);
        run_length[k] = 0;
      end
    endfunction

    // Called at every rising bx_clk edge
    function void bunch_edge(int m, real now, int n, logic reset_port, logic bunch_reset_port, logic [7:0] value);
      if (reset_port === 1'b1 && !rst_n_at_bx)
        bx_take_core = m + 2;
      if (bunch_reset_port === 1'b1 && !bx_rst_n_at_bx)
        bx_take_bunch = m + 2;
      rst_n_at_bx = reset_port === 1'b1;
      bx_rst_n_at_bx = bunch_reset_port === 1'b1;
      if (rst_n_at_bx && bx_rst_n_at_bx && m >= bx_take_core && m >= bx_take_bunch)
        decode_byte(value, now, n);
    endfunction

    // Called half a cycle after every rising clk edge
    function void check_outputs(logic valid, logic [63:0] data, real now);
      int n;
      n = cycle;
      if (judging) begin
        if (!rst_n_at_edge) begin
          if (valid !== 1'b0 || data !== 64'd0)
            fail($sformatf("output not zero during core reset: valid %b data %016h", valid, data));
        end else if (valid === 1'b0) begin
          if (data !== 64'd0)
            fail($sformatf("frame_data %016h while frame_valid is low", data));
        end else if (valid !== 1'b1) begin
          fail("frame_valid unknown");
        end else if (data[63:60] === 4'hF) begin
          check_reply(data, n);
        end else begin
          stub_frames++;
          stub_frame_cycles.push_back(n);
          if (n - last_stub_cycle < 3)
            fail($sformatf("stub frames %0d cycles apart", n - last_stub_cycle));
          last_stub_cycle = n;
          if (!r_valid)
            fail($sformatf("stub frame %016h with no bunch placed", data));
          else
            evaluate_read(n - 8, data);
        end

        // Replies overdue
        while (replies.size() > 0 && !replies[0].optional && now > replies[0].deadline + period_ns) begin
          fail($sformatf("no reply for address %02h within %0d cycles", replies[0].address, REPLY_CYCLES));
          void'(replies.pop_front());
        end
      end

      // Housekeeping
      if (clear_start >= 0 && n >= clear_start + CLEAR_CYCLES) begin
        for (int k = 0; k < CHIPS; k++)
          for (int a = 0; a < 256; a++) begin
            mem_word[k][a] = EMPTY_WORD;
            mem_known[k][a] = 1;
            mem_bunch[k][a] = -1;
            mem_epoch[k][a] = -1;
            mem_tag_ok[k][a] = 0;
          end
        clear_start = -1;
      end
      commit_words(n - 8 - PLACE_LATEST, n - 8 - WRITE_LATEST);
      apply_changes(n - 8 - PLACE_LATEST);
      count_broken_runs(n - 8 - PLACE_LATEST);
      run_deferred_checks();
    endfunction

    // Every bunch that can be read has been, once the chips are quiet
    function void check_drained();
      int owed;
      commit_words(1 << 30, 1 << 30);
      apply_changes(1 << 30);
      count_broken_runs(1 << 30);
      foreach (chips[k])
        if (chips[k].murky)
          return;
      owed = remaining_reads();
      if (owed != 0)
        fail($sformatf("%0d bunches were never read, from count %0d", owed, r));
    endfunction

    // Reads still owed and replies never sent, once the traffic has stopped
    function void final_checks(string name);
      check_drained();
      foreach (replies[i])
        if (!replies[i].optional)
          fail($sformatf("reply for address %02h never came", replies[i].address));
      if (judged_frames == 0)
        fail("no stub frame was judged");
      $display("BENCH NOTE %s: %0d cycles, %0d words, %0d stub frames (%0d judged, %0d not judged, %0d against the module), %0d replies",
               name, cycle, words_seen, stub_frames, judged_frames, unjudged_frames, truth_frames, reply_frames);
    endfunction

  endclass

endpackage
