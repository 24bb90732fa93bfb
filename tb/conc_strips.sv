// Strip module model and the chips' streams: eight chips of 127 strips in each layer
package conc_strips;

  import conc_model::*;

  localparam int STRIPS = 127;
  localparam int MODULE_STRIPS = STRIPS * CHIPS;

  typedef bit [MODULE_STRIPS-1:0] layer_t;

  typedef struct {
    int chip;
    int address;
    int bend;
    int finder_bend;
  } true_stub_t;

  typedef struct {
    bit valid;
    bit [31:0] data;
    int bunch;
    bit tag_ok;
  } beat_t;

  // Scene of the slot sweep, in view positions 0 to 11
  typedef struct {
    int across_first;
    int run_first;
    int run_last;
    int lower_first;
    int lower_width;
    int lower_partner;
    int upper_first;
    int upper_width;
  } slot_scene_t;

  function automatic void add_cluster(ref layer_t layer, input int first, input int width);
    for (int i = 0; i < width; i++)
      if (first + i >= 0 && first + i < MODULE_STRIPS)
        layer[first + i] = 1'b1;
  endfunction

  // A cluster of one or two strips centred on a module half-strip. It stays
  // outside the class, because Verilator drops a ref argument that a class
  // method passes on.
  function automatic void add_partner(ref layer_t layer, input int centre);
    if (centre % 2 == 0)
      add_cluster(layer, centre / 2, 1);
    else
      add_cluster(layer, (centre - 1) / 2, 2);
  endfunction

  // Strips first to last of one chip
  function automatic void add_chip_run(ref layer_t layer, input int chip, input int first, input int last);
    add_cluster(layer, STRIPS * chip + first, last - first + 1);
  endfunction

  // Runs of set strips between low and high, cut at both ends
  function automatic void strip_runs(input layer_t layer, input int low, input int high, ref cluster_t list[$]);
    int strip;
    int first;
    list.delete();
    strip = low;
    while (strip <= high) begin
      if (!layer[strip]) begin
        strip++;
        continue;
      end
      first = strip;
      while (strip <= high && layer[strip])
        strip++;
      list.push_back('{first, strip - 1});
    end
  endfunction

  // Nearest correlation cluster within the window, the lower centre on a tie
  function automatic int best_partner(input cluster_t corrs[$], input int h, input int offset, input int window,
                                      input int base, output int best_bend);
    int hc;
    int bend;
    int best;
    best = -1;
    best_bend = 0;
    foreach (corrs[j]) begin
      if (corrs[j].last - corrs[j].first >= 3)
        continue;
      hc = corrs[j].first + corrs[j].last - 2 * base;
      bend = hc - h - offset;
      if (magnitude(bend) > window)
        continue;
      if (best < 0 || magnitude(bend) < magnitude(best_bend)) begin
        best = j;
        best_bend = bend;
      end
    end
    return best;
  endfunction

  // The chip's own search over its strips, up to three stubs in address order
  function automatic bit [63:0] chip_word(input layer_t seed, input layer_t corr, input int chip,
                                          input bit [3:0] tag, input int window, input int offset,
                                          input bit [15:0] style);
    cluster_t seeds[$];
    cluster_t corrs[$];
    int base;
    int h;
    int best_bend;
    int found;
    int slot;
    bit [63:0] word;
    bit [11:0] stubs [3];

    base = chip * STRIPS;
    strip_runs(seed, base, base + STRIPS - 1, seeds);
    strip_runs(corr, base, base + STRIPS - 1, corrs);
    for (int s = 0; s < 3; s++)
      stubs[s] = {style[7:4], style[1] ? 8'd254 : 8'd255};
    found = 0;

    foreach (seeds[i]) begin
      if (found == 3)
        break;
      if (seeds[i].last - seeds[i].first >= 3)
        continue;
      h = seeds[i].first + seeds[i].last - 2 * base;
      if (best_partner(corrs, h, offset, window, base, best_bend) < 0)
        continue;
      slot = style[0] ? 2 - found : found;
      stubs[slot] = {4'(best_bend), 8'(h)};
      found++;
    end

    word[11:0] = stubs[0];
    word[23:12] = stubs[1];
    word[35:24] = stubs[2];
    for (int p = 0; p < 6; p++) begin
      word[36 + p] = seed[base + p];
      word[42 + p] = seed[base + 121 + p];
      word[48 + p] = corr[base + p];
      word[54 + p] = corr[base + 121 + p];
    end
    word[63:60] = tag;
    return word;
  endfunction

  // Stubs of a whole-module search, labelled by the chip that holds the centre;
  // the bend is given for the chips' offset and for the finders'
  function automatic void module_stubs(input layer_t seed, input layer_t corr, input int window,
                                       input int offset, input int finder_offset, ref true_stub_t list[$]);
    cluster_t seeds[$];
    cluster_t corrs[$];
    int h;
    int best_bend;
    true_stub_t stub;

    list.delete();
    strip_runs(seed, 0, MODULE_STRIPS - 1, seeds);
    strip_runs(corr, 0, MODULE_STRIPS - 1, corrs);
    foreach (seeds[i]) begin
      if (seeds[i].last - seeds[i].first >= 3)
        continue;
      h = seeds[i].first + seeds[i].last;
      if (best_partner(corrs, h, offset, window, 0, best_bend) < 0)
        continue;
      stub.chip = h / (2 * STRIPS);
      stub.address = h % (2 * STRIPS);
      stub.bend = best_bend;
      stub.finder_bend = best_bend + offset - finder_offset;
      list.push_back(stub);
    end
  endfunction

  // Numbered scene: chip k's stub of bunch n lies on strip 30 + (n + 8k) mod 64
  // of the chip, so its address gives n modulo 64
  localparam int NUMBERED_STRIP = 30;
  localparam int NUMBERED_RANGE = 64;

  function automatic int numbered_strip(int chip, int bunch);
    return NUMBERED_STRIP + (bunch + 8 * chip) % NUMBERED_RANGE;
  endfunction

  // Bunch modulo 64 of a chip stub of the numbered scene, -1 for any other stub
  function automatic int numbered_bunch(int chip, int address);
    int position;
    if (address % 2 != 0)
      return -1;
    position = address / 2 - NUMBERED_STRIP;
    if (position < 0 || position >= NUMBERED_RANGE)
      return -1;
    return (position - 8 * chip + NUMBERED_RANGE) % NUMBERED_RANGE;
  endfunction

  // Hits, chip words and the beats and bytes that carry them
  // What a chip does with one bunch's word; ACT_TAG + 8 + n sends the tag of bunch + n
  localparam int ACT_SKIP = 1;
  localparam int ACT_SINGLE = 2;
  localparam int ACT_TRIPLE = 3;
  localparam int ACT_QUAD = 4;
  localparam int ACT_TAG = 100;

  class conc_traffic;

    longint unsigned random_state;

    beat_t beat_queue [CHIPS][$];
    bit idle_noise;
    int next_bunch [CHIPS];
    bit running [CHIPS];
    int hold_slots [CHIPS];
    int slot_cycles;
    int action [int];

    int tracks_low;
    int tracks_high;
    int noise_high;
    int edge_percent;
    int wide_percent;
    int bend_spread;

    int chip_window;
    int chip_offset [CHIPS];

    bit [511:0] word_cache [int];
    layer_t directed_seed [int];
    layer_t directed_corr [int];
    true_stub_t truth [int][$];
    bit empty_bunch [int];

    bit [7:0] byte_queue [$];
    int last_pop_bx;

    function new(longint unsigned seed);
      random_state = seed;
      idle_noise = 0;
      slot_cycles = 3;
      tracks_low = 0;
      tracks_high = 4;
      noise_high = 2;
      edge_percent = 20;
      wide_percent = 5;
      bend_spread = 3;
      chip_window = 2;
      last_pop_bx = 0;
      for (int k = 0; k < CHIPS; k++) begin
        next_bunch[k] = 0;
        running[k] = 0;
        hold_slots[k] = 0;
        chip_offset[k] = 0;
      end
    endfunction

    // Random numbers, the same in every simulator
    function int unsigned draw();
      longint unsigned z;
      random_state += 64'h9E37_79B9_7F4A_7C15;
      z = random_state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      z = z ^ (z >> 31);
      return z[31:0];
    endfunction

    function int pick(int low, int high);
      return low + int'(draw() % (high - low + 1));
    endfunction

    function int action_key(int chip, int bunch);
      return chip * 1000000 + bunch;
    endfunction

    function void random_hits(ref layer_t seed_layer, ref layer_t corr_layer);
      int tracks;
      int width;
      int first;
      int centre;
      int corr_width;
      int chip;
      tracks = pick(tracks_low, tracks_high);
      for (int i = 0; i < tracks; i++) begin
        width = pick(1, 10) <= 6 ? 1 : (pick(1, 4) <= 3 ? 2 : 3);
        if (pick(0, 99) < wide_percent)
          width = pick(4, 5);
        if (pick(0, 99) < edge_percent)
          first = STRIPS * pick(1, CHIPS - 1) + pick(-6, 4);
        else
          first = pick(0, MODULE_STRIPS - width);
        add_cluster(seed_layer, first, width);
        chip = first / STRIPS;
        if (chip > CHIPS - 1)
          chip = CHIPS - 1;
        centre = 2 * first + width - 1 + chip_offset[chip] + pick(-bend_spread, bend_spread);
        corr_width = pick(1, 3);
        add_cluster(corr_layer, (centre - corr_width + 1 + 1024) / 2 - 512, corr_width);
      end
      for (int i = pick(0, noise_high); i > 0; i--)
        add_cluster(seed_layer, pick(0, MODULE_STRIPS - 1), pick(1, 4));
      for (int i = pick(0, noise_high); i > 0; i--)
        add_cluster(corr_layer, pick(0, MODULE_STRIPS - 1), pick(1, 4));
    endfunction

    function bit [511:0] bunch_words(int bunch);
      layer_t seed_layer;
      layer_t corr_layer;
      bit [511:0] words;
      if (word_cache.exists(bunch))
        return word_cache[bunch];
      seed_layer = '0;
      corr_layer = '0;
      if (directed_seed.exists(bunch)) begin
        seed_layer = directed_seed[bunch];
        corr_layer = directed_corr[bunch];
      end else if (!empty_bunch.exists(bunch)) begin
        random_hits(seed_layer, corr_layer);
      end
      for (int k = 0; k < CHIPS; k++)
        words[64 * k +: 64] = chip_word(seed_layer, corr_layer, k, 4'(bunch), chip_window,
                                        chip_offset[k], 16'(draw()));
      word_cache[bunch] = words;
      return words;
    endfunction

    function void push_beat(int chip, bit valid, bit [31:0] data, int bunch, bit tag_ok);
      beat_t beat;
      beat.valid = valid;
      beat.data = data;
      beat.bunch = bunch;
      beat.tag_ok = tag_ok;
      beat_queue[chip].push_back(beat);
    endfunction

    function void push_idle(int chip, int count);
      for (int i = 0; i < count; i++)
        push_beat(chip, 1'b0, 32'd0, -1, 1'b0);
    endfunction

    function void push_word(int chip, bit [63:0] word, int bunch, bit tag_ok);
      push_beat(chip, 1'b1, word[31:0], bunch, tag_ok);
      push_beat(chip, 1'b1, word[63:32], bunch, tag_ok);
    endfunction

    function void push_slot(int chip);
      int bunch;
      int kind;
      bit [63:0] word;
      bit [511:0] words;
      if (!running[chip]) begin
        push_idle(chip, slot_cycles);
        return;
      end
      if (hold_slots[chip] > 0) begin
        hold_slots[chip]--;
        push_idle(chip, slot_cycles);
        return;
      end
      bunch = next_bunch[chip];
      next_bunch[chip]++;
      kind = action.exists(action_key(chip, bunch)) ? action[action_key(chip, bunch)] : 0;
      words = bunch_words(bunch);
      word = words[64 * chip +: 64];
      case (kind)
        ACT_SKIP: begin
          push_idle(chip, slot_cycles);
        end
        ACT_SINGLE: begin
          push_beat(chip, 1'b1, word[31:0], bunch, 1'b1);
          push_idle(chip, slot_cycles - 1);
        end
        ACT_TRIPLE, ACT_QUAD: begin
          push_word(chip, word, bunch, 1'b1);
          push_beat(chip, 1'b1, word[31:0] ^ 32'h5A5A_5A5A, bunch, 1'b1);
          if (kind == ACT_QUAD)
            push_beat(chip, 1'b1, word[63:32], bunch, 1'b1);
          push_idle(chip, 1);
        end
        default: begin
          if (kind >= ACT_TAG) begin
            word[63:60] = 4'(bunch + kind - ACT_TAG - 8);
            push_word(chip, word, bunch, 1'b0);
          end else begin
            push_word(chip, word, bunch, 1'b1);
          end
          push_idle(chip, slot_cycles - 2);
        end
      endcase
    endfunction

    function void push_slots();
      for (int k = 0; k < CHIPS; k++)
        push_slot(k);
    endfunction

    function int longest_queue();
      int longest;
      longest = 0;
      for (int k = 0; k < CHIPS; k++)
        if (beat_queue[k].size() > longest)
          longest = beat_queue[k].size();
      return longest;
    endfunction

    function beat_t next_beat(int chip);
      beat_t beat;
      if (beat_queue[chip].size() > 0)
        return beat_queue[chip].pop_front();
      beat.valid = 0;
      beat.data = 0;
      beat.bunch = -1;
      beat.tag_ok = 0;
      return beat;
    endfunction

    function bit [31:0] idle_data();
      return idle_noise ? 32'(draw()) : 32'd0;
    endfunction

    // A first count of zero after a reset is avoided: the interface does not
    // say what written count a chip has before its first write.
    function void start_chips(int base, int lag [CHIPS], int phase [CHIPS], bit after_reset);
      bit zero_tag;
      if (after_reset)
        for (int step = 0; step < 16; step++) begin
          zero_tag = 0;
          for (int k = 0; k < CHIPS; k++)
            zero_tag |= (base + step - lag[k]) % 16 == 0;
          if (!zero_tag) begin
            base = base + step;
            break;
          end
        end
      for (int k = 0; k < CHIPS; k++) begin
        next_bunch[k] = base - lag[k];
        running[k] = 1;
        hold_slots[k] = 0;
        push_idle(k, phase[k]);
      end
    endfunction

    function void set_running(bit value);
      for (int k = 0; k < CHIPS; k++)
        running[k] = value;
    endfunction

    function void set_lags(int spread, output int lag [CHIPS], output int phase [CHIPS]);
      for (int k = 0; k < CHIPS; k++) begin
        lag[k] = pick(0, spread);
        phase[k] = pick(0, slot_cycles - 1);
      end
    endfunction

    // Clear the queues so the next entry is sampled at E259
    function void align(int first [CHIPS], int phase [CHIPS], int early_chip);
      bit [511:0] words;
      for (int k = 0; k < CHIPS; k++) begin
        beat_queue[k].delete();
        next_bunch[k] = first[k];
        running[k] = 1;
        hold_slots[k] = 0;
        if (k == early_chip) begin
          words = bunch_words(first[k] - 1);
          push_word(k, words[64 * k +: 64], first[k] - 1, 1'b1);
        end
        push_idle(k, 1 + phase[k]);
      end
    endfunction

    // Downlink bytes
    function void send_read(int address);
      byte_queue.push_back({2'b10, 6'(address)});
    endfunction

    function void send_write(int address, bit [7:0] value);
      byte_queue.push_back({2'b11, 6'(address)});
      byte_queue.push_back({4'b0100, value[7:4]});
      byte_queue.push_back({4'b0100, value[3:0]});
    endfunction

    function bit [7:0] next_byte(int bx_cycle);
      if (byte_queue.size() == 0)
        return 8'h00;
      last_pop_bx = bx_cycle;
      return byte_queue.pop_front();
    endfunction

    // Directed bunches, checked against the whole-module search
    function void directed_bunch(int bunch, layer_t seed_layer, layer_t corr_layer, int window, int offset,
                                 int finder_offset);
      true_stub_t list [$];
      directed_seed[bunch] = seed_layer;
      directed_corr[bunch] = corr_layer;
      module_stubs(seed_layer, corr_layer, window, offset, finder_offset, list);
      truth[bunch] = list;
    endfunction

    // A partner that the chip or the finder, whichever owns the seed, sees whole
    function bit well_posed(int boundary, int first, int width, int partner, int partner_width);
      int boundary_strip;
      int chip;
      boundary_strip = STRIPS * (boundary + 1);
      if (width > 3)
        return 1;
      if (first <= boundary_strip && first + width - 1 >= boundary_strip - 1)
        return partner >= boundary_strip - 5 && partner + partner_width - 1 <= boundary_strip + 4;
      chip = (first + (width - 1) / 2) / STRIPS;
      if (first / STRIPS != (first + width - 1) / STRIPS)
        return 0;
      return partner >= STRIPS * chip && partner + partner_width - 1 < STRIPS * (chip + 1);
    endfunction

    // Seed clusters of one to four strips at every position from 7 strips
    // before to 6 after each boundary, every other boundary in one bunch. The
    // finders' offset differs from the chips', so the bend tells who reported
    // a stub; the partner is chosen within the window for both.
    function int boundary_sweep(int bunch, int window, int offset, int finder_offset, int shift_choice);
      layer_t seed_layer;
      layer_t corr_layer;
      int boundary_strip;
      int first;
      int partner;
      int shift;
      int shifts [$];
      int made;
      for (int s = -3; s <= 3; s++)
        if (magnitude(2 * s - offset) <= window && magnitude(2 * s - finder_offset) <= window)
          shifts.push_back(s);
      made = 0;
      for (int width = 1; width <= 4; width++)
        for (int position = -7; position <= 6; position++)
          for (int group = 0; group < 2; group++) begin
            seed_layer = '0;
            corr_layer = '0;
            for (int boundary = group; boundary < BOUNDARIES; boundary += 2) begin
              boundary_strip = STRIPS * (boundary + 1);
              first = boundary_strip + position;
              for (int attempt = 0; attempt < shifts.size(); attempt++) begin
                shift = shifts[(position + width + shift_choice + boundary + attempt + 30) % shifts.size()];
                partner = first + shift;
                if (well_posed(boundary, first, width, partner, width))
                  break;
              end
              if (!well_posed(boundary, first, width, partner, width))
                continue;
              add_cluster(seed_layer, first, width);
              add_cluster(corr_layer, partner, width > 3 ? 2 : width);
            end
            directed_bunch(bunch + made, seed_layer, corr_layer, window, offset, finder_offset);
            made++;
          end
      return made;
    endfunction

    // Case C3: single strips on chip 3's first and third strips from the
    // boundary and chip 4's second, each with its partner on the same strip
    function void case_finder_slots(int bunch);
      layer_t seed_layer;
      layer_t corr_layer;
      int strip;
      seed_layer = '0;
      corr_layer = '0;
      for (int s = 0; s < 3; s++) begin
        strip = s == 0 ? STRIPS * 4 - 1 : (s == 1 ? STRIPS * 4 - 3 : STRIPS * 4 + 1);
        add_cluster(seed_layer, strip, 1);
        add_cluster(corr_layer, strip, 1);
      end
      directed_bunch(bunch, seed_layer, corr_layer, 5, 1, 1);
    endfunction

    // Case C6: a correlation cluster on strips 6 to 8 or 5 to 7 counted from
    // the boundary, which the finder sees cut at the end of its view
    function void case_beyond_view(int bunch, int variant);
      layer_t seed_layer;
      layer_t corr_layer;
      int boundary_strip;
      seed_layer = '0;
      corr_layer = '0;
      for (int boundary = variant % 2; boundary < BOUNDARIES; boundary += 2) begin
        boundary_strip = STRIPS * (boundary + 1);
        if (variant < 2) begin
          add_cluster(seed_layer, boundary_strip + 3, 1);
          add_cluster(corr_layer, boundary_strip + (variant == 0 ? 5 : 4), 3);
        end else begin
          add_cluster(seed_layer, boundary_strip - 4, 1);
          add_cluster(corr_layer, boundary_strip - (variant == 2 ? 8 : 7), 3);
        end
      end
      directed_bunch(bunch, seed_layer, corr_layer, 7, 0, 0);
    endfunction

    // Stubs at chip edges, variants 0 to 6 for scenes a, a', b, c, c', d and
    // d', with both offsets 0 and the scene's own window
    function void case_chip_edges(int bunch, int variant, int window);
      layer_t seed_layer;
      layer_t corr_layer;
      seed_layer = '0;
      corr_layer = '0;
      case (variant)
        // Scene a
        0: begin
          add_chip_run(seed_layer, 3, 2, 3);
          add_chip_run(corr_layer, 2, 126, 126);
          add_chip_run(corr_layer, 3, 0, 1);
        end
        // Scene a'
        1: begin
          add_chip_run(seed_layer, 0, 123, 124);
          add_chip_run(corr_layer, 0, 125, 126);
          add_chip_run(corr_layer, 1, 0, 0);
        end
        // Scene b
        2: begin
          add_chip_run(seed_layer, 6, 124, 124);
          add_chip_run(corr_layer, 6, 126, 126);
          add_chip_run(corr_layer, 7, 0, 1);
        end
        // Scene c
        3: begin
          add_chip_run(seed_layer, 2, 124, 126);
          add_chip_run(corr_layer, 2, 121, 122);
        end
        // Scene c'
        4: begin
          add_chip_run(seed_layer, 5, 0, 2);
          add_chip_run(corr_layer, 5, 3, 5);
        end
        // Scene d
        5: begin
          add_chip_run(seed_layer, 6, 123, 125);
          add_chip_run(corr_layer, 6, 121, 122);
          add_chip_run(corr_layer, 7, 0, 0);
        end
        // Scene d'
        default: begin
          add_chip_run(seed_layer, 7, 1, 2);
          add_chip_run(corr_layer, 6, 124, 126);
          add_chip_run(corr_layer, 7, 4, 5);
        end
      endcase
      directed_bunch(bunch, seed_layer, corr_layer, window, 0, 0);
    endfunction

    // Three seeds in every chip, each with its partner at the same bend, so
    // that every chip stub of the bunch lies on one side of the bend threshold.
    // The stubs of straight_chip, if any, have bend 0 instead.
    function void case_bend_class(int bunch, int bend, int straight_chip);
      layer_t seed_layer;
      layer_t corr_layer;
      int strip;
      seed_layer = '0;
      corr_layer = '0;
      for (int k = 0; k < CHIPS; k++)
        for (int s = 0; s < 3; s++) begin
          strip = STRIPS * k + 20 + 35 * s;
          add_cluster(seed_layer, strip, 1);
          add_partner(corr_layer, 2 * strip + (k == straight_chip ? 0 : bend));
        end
      directed_bunch(bunch, seed_layer, corr_layer, chip_window, 0, 0);
    endfunction

    // One straight stub in the middle of every chip, so that each used word
    // adds to the frame's count and the lower chips show in its slots. The
    // draws come first, because Verilator loses the layers when a method is
    // called between the calls that fill them.
    function void case_stub_per_chip(int bunch);
      layer_t seed_layer;
      layer_t corr_layer;
      int strip [CHIPS];
      int bend [CHIPS];
      for (int k = 0; k < CHIPS; k++) begin
        strip[k] = STRIPS * k + pick(20, 100);
        bend[k] = pick(-1, 1);
      end
      seed_layer = '0;
      corr_layer = '0;
      for (int k = 0; k < CHIPS; k++) begin
        add_cluster(seed_layer, strip[k], 1);
        add_partner(corr_layer, 2 * strip[k] + chip_offset[k] + bend[k]);
      end
      directed_bunch(bunch, seed_layer, corr_layer, chip_window, 0, 0);
    endfunction

    // One straight stub per chip on its numbered strip
    function void case_numbered_stub(int bunch);
      layer_t seed_layer;
      layer_t corr_layer;
      int strip [CHIPS];
      for (int k = 0; k < CHIPS; k++)
        strip[k] = STRIPS * k + numbered_strip(k, bunch);
      seed_layer = '0;
      corr_layer = '0;
      for (int k = 0; k < CHIPS; k++) begin
        add_cluster(seed_layer, strip[k], 1);
        add_partner(corr_layer, 2 * strip[k] + chip_offset[k]);
      end
      directed_bunch(bunch, seed_layer, corr_layer, chip_window, 0, 0);
    endfunction

    // Seed clusters of one to three strips from 7 strips before to 6 after
    // every boundary, with an empty correlation layer: nobody may report them
    function int lone_seed_sweep(int bunch, int finder_offset);
      layer_t seed_layer;
      layer_t corr_layer;
      int made;
      corr_layer = '0;
      made = 0;
      for (int width = 1; width <= 3; width++)
        for (int position = -7; position <= 6; position++) begin
          seed_layer = '0;
          for (int boundary = 0; boundary < BOUNDARIES; boundary++)
            add_cluster(seed_layer, STRIPS * (boundary + 1) + position, width);
          directed_bunch(bunch + made, seed_layer, corr_layer, chip_window, 0, finder_offset);
          made++;
        end
      return made;
    endfunction

    // Seeds of one and two strips at view positions 2 to 9 of every boundary,
    // each with a single partner at every bend that keeps it whole in the view
    function int partner_sweep(int bunch);
      layer_t seed_layer;
      layer_t corr_layer;
      int view_start;
      int h;
      int centre;
      int made;
      made = 0;
      for (int width = 1; width <= 2; width++)
        for (int position = 2; position + width - 1 <= 9; position++)
          for (int bend = -7; bend <= 7; bend++) begin
            h = 2 * position + width - 1;
            centre = h + bend;
            if (centre < 2 || centre > 20)
              continue;
            seed_layer = '0;
            corr_layer = '0;
            for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
              view_start = STRIPS * (boundary + 1) - 6;
              add_cluster(seed_layer, view_start + position, width);
              add_partner(corr_layer, 2 * view_start + centre);
            end
            directed_bunch(bunch + made, seed_layer, corr_layer, chip_window, 0, 0);
            made++;
          end
      return made;
    endfunction

    // Seeds packed one gap apart across one boundary's view, each with a
    // partner on the same strips, so that more owned clusters match than the
    // finder has slots and only that boundary's stubs reach the frame.
    // Checked against the model alone, because with an offset the finder may
    // pair a seed with its neighbour's partner.
    function int crowded_sweep(int bunch);
      layer_t seed_layer;
      int view_start;
      int made;
      made = 0;
      for (int boundary = 0; boundary < BOUNDARIES; boundary++)
        for (int width = 1; width <= 2; width++)
          for (int first = 1; first <= width + 1; first++) begin
            seed_layer = '0;
            view_start = STRIPS * (boundary + 1) - 6;
            for (int position = first; position + width - 1 <= 10; position += width + 1)
              add_cluster(seed_layer, view_start + position, width);
            directed_seed[bunch + made] = seed_layer;
            directed_corr[bunch + made] = seed_layer;
            made++;
          end
      return made;
    endfunction

    // Correlation runs across the edge, in view positions: 4 to 6, 5 to 6 and 5 to 7
    function int run_first(int run);
      return run == 0 ? 4 : 5;
    endfunction

    function int run_last(int run);
      return run == 2 ? 7 : 6;
    endfunction

    // Seeds beside a correlation run across every other boundary, whose only
    // partner on their own chip is the run's part there. The chip's stub is
    // seen cut and the finder's stub, paired with the whole run, replaces it.
    // One seed of one or two strips for each side, run and centre that the
    // window reaches both parts from.
    function int cut_sweep(int bunch, int window, int offset);
      layer_t seed_layer;
      layer_t corr_layer;
      int first_run [3];
      int last_run [3];
      int piece;
      int width;
      int first;
      int view_start;
      int made;
      // Runs first, because a method called between the fills loses the layers in Verilator
      for (int run = 0; run < 3; run++) begin
        first_run[run] = run_first(run);
        last_run[run] = run_last(run);
      end
      made = 0;
      for (int upper = 0; upper < 2; upper++)
        for (int run = 0; run < 3; run++) begin
          piece = upper ? 6 + last_run[run] : first_run[run] + 5;
          for (int h = upper ? 12 : 2; h <= (upper ? 20 : 10); h++) begin
            if (magnitude(piece - h - offset) > window
                || magnitude(first_run[run] + last_run[run] - h - offset) > window)
              continue;
            width = h % 2 + 1;
            first = (h - width + 1) / 2;
            for (int group = 0; group < 2; group++) begin
              seed_layer = '0;
              corr_layer = '0;
              for (int boundary = group; boundary < BOUNDARIES; boundary += 2) begin
                view_start = STRIPS * (boundary + 1) - 6;
                add_cluster(seed_layer, view_start + first, width);
                add_cluster(corr_layer, view_start + first_run[run], last_run[run] - first_run[run] + 1);
              end
              directed_bunch(bunch + made, seed_layer, corr_layer, window, offset, offset);
              made++;
            end
          end
        end
      return made;
    endfunction

    // Both finder slots taken, beside a correlation run across the edge: a
    // seed across the edge goes first, and a seed on the upper chip, whose
    // chip stub is seen cut, second. A matched seed on the lower chip whose
    // window stops short of the run's part (centre + offset + window below 8)
    // is not owned and must not take a slot ahead of it. One scene for each
    // centre of that seed, at one boundary a bunch, so that all three stubs
    // reach the frame.
    function int slot_sweep(int bunch, int window, int offset);
      layer_t seed_layer;
      layer_t corr_layer;
      slot_scene_t scene;
      slot_scene_t scenes [$];
      bit [20:0] centre_done;
      int lower;
      int upper;
      int across;
      int whole;
      int piece;
      int view_start;
      int made;

      // Scenes
      centre_done = '0;
      for (int across_first = 4; across_first <= 5; across_first++)
        for (int run = 0; run < 3; run++)
          for (int lower_width = 1; lower_width <= 2; lower_width++)
            for (int lower_first = 1; lower_first + lower_width + 1 <= across_first; lower_first++)
              for (int partner = 1; partner + 2 <= run_first(run); partner++)
                for (int upper_width = 1; upper_width <= 2; upper_width++)
                  for (int upper_first = 8; upper_first + upper_width - 1 <= 10; upper_first++) begin
                    lower = 2 * lower_first + lower_width - 1;
                    upper = 2 * upper_first + upper_width - 1;
                    across = across_first + 6;
                    whole = run_first(run) + run_last(run);
                    piece = 6 + run_last(run);
                    if (centre_done[lower] || lower + offset + window >= 8
                        || magnitude(2 * partner - lower - offset) > window)
                      continue;
                    if (magnitude(piece - upper - offset) > window || magnitude(whole - upper - offset) > window
                        || magnitude(whole - upper - offset) >= magnitude(2 * partner - upper - offset))
                      continue;
                    if (magnitude(whole - across - offset) > window
                        && magnitude(2 * partner - across - offset) > window)
                      continue;
                    centre_done[lower] = 1;
                    scenes.push_back('{across_first, run_first(run), run_last(run), lower_first, lower_width,
                                       partner, upper_first, upper_width});
                  end

      made = 0;
      foreach (scenes[i])
        for (int boundary = 0; boundary < BOUNDARIES; boundary++) begin
          scene = scenes[i];
          view_start = STRIPS * (boundary + 1) - 6;
          seed_layer = '0;
          corr_layer = '0;
          add_cluster(seed_layer, view_start + scene.across_first, 7 - scene.across_first);
          add_cluster(seed_layer, view_start + scene.lower_first, scene.lower_width);
          add_cluster(seed_layer, view_start + scene.upper_first, scene.upper_width);
          add_cluster(corr_layer, view_start + scene.run_first, scene.run_last - scene.run_first + 1);
          add_cluster(corr_layer, view_start + scene.lower_partner, 1);
          directed_bunch(bunch + made, seed_layer, corr_layer, window, offset, offset);
          made++;
        end
      return made;
    endfunction

    // Seeds of one to three strips with a partner on the same strips, beside
    // a correlation run on view positions 5 and 6 of every other boundary,
    // with the finders' offset 0 and the chips' 1. Where the finder owns the
    // seed its stub, of bend 0, replaces the chip's, of bend -1. With equal
    // offsets the two stubs of such a seed are alike, since the chip then
    // sees every partner in the window, so ownership would not show.
    function int owner_sweep(int bunch, int window);
      layer_t seed_layer;
      layer_t corr_layer;
      int view_start;
      int made;
      made = 0;
      for (int width = 1; width <= 3; width++)
        for (int first = 1; first + width - 1 <= 10; first++) begin
          if (first + width - 1 > 3 && first < 8)
            continue;
          for (int group = 0; group < 2; group++) begin
            seed_layer = '0;
            for (int boundary = group; boundary < BOUNDARIES; boundary += 2)
              add_cluster(seed_layer, STRIPS * (boundary + 1) - 6 + first, width);
            corr_layer = seed_layer;
            for (int boundary = group; boundary < BOUNDARIES; boundary += 2)
              add_cluster(corr_layer, STRIPS * (boundary + 1) - 1, 2);
            directed_bunch(bunch + made, seed_layer, corr_layer, window, 1, 0);
            made++;
          end
        end
      return made;
    endfunction

  endclass

endpackage
