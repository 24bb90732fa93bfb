// Reference model of the stub pipeline, the placement rule and the register map
package conc_model;

  localparam int CHIPS = 8;
  localparam int BOUNDARIES = 7;
  localparam int FRAME_STUBS = 4;

  typedef struct {
    int window;
    int bend_threshold;
    int offset [BOUNDARIES];
    int boundary_stubs;
  } stub_config_t;

  typedef struct {
    int chip;
    int address;
    int bend;
    int slot;
    int key;
    bit from_finder;
  } stub_t;

  typedef struct {
    int first;
    int last;
  } cluster_t;

  function automatic int signed4(bit [3:0] value);
    return value[3] ? int'(value) - 16 : int'(value);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Twelve-bit counts compare within half the count range
  function automatic bit count_at_least(bit [11:0] a, bit [11:0] b);
    bit [11:0] difference;
    difference = a - b;
    return !difference[11];
  endfunction

  function automatic bit count_above(bit [11:0] a, bit [11:0] b);
    return count_at_least(a, b) && a != b;
  endfunction

  function automatic int count_distance(bit [11:0] a, bit [11:0] b);
    bit [11:0] difference;
    difference = a - b;
    return difference[11] ? int'(difference) - 4096 : int'(difference);
  endfunction

  // Count whose low bits equal the tag, from 8 behind to 7 ahead of the leader
  function automatic bit [11:0] nearest_count(bit [11:0] leader, bit [3:0] tag);
    bit [3:0] step;
    step = tag - leader[3:0];
    if (step <= 4'd7)
      return leader + 12'(step);
    return leader + 12'(step) - 12'd16;
  endfunction

  // Boundary finder view
  function automatic void complete_clusters(input bit [11:0] layer, ref cluster_t list[$]);
    int position;
    int first;
    list.delete();
    position = 0;
    while (position < 12) begin
      if (!layer[position]) begin
        position++;
        continue;
      end
      first = position;
      while (position < 12 && layer[position])
        position++;
      if (first >= 1 && position - 1 <= 10 && position - first <= 3)
        list.push_back('{first, position - 1});
    end
  endfunction

  // A chip's stub is seen cut at a boundary when its seed continues on the
  // other chip, or when its partner, found with the finder's offset, is the
  // part of a correlation run across the edge that lies on its own chip
  function automatic bit seen_cut(input bit [63:0] word, input bit used, input int slot, input bit upper_chip,
                                  input bit [11:0] seed_view, input bit [11:0] corr_view, input int offset);
    int address;
    int partner;
    int piece;
    address = int'(word[12 * slot +: 8]);
    if (!used || address > 253)
      return 0;
    partner = address + signed4(word[12 * slot + 8 +: 4]) + offset;
    if (seed_view[5] && seed_view[6] && (upper_chip ? address <= 2 : address >= 250 && address <= 252))
      return 1;
    if (!(corr_view[5] && corr_view[6]))
      return 0;
    if (upper_chip) begin
      piece = !corr_view[7] ? 0 : (!corr_view[8] ? 1 : (!corr_view[9] ? 2 : -100));
    end else begin
      piece = !corr_view[4] ? 252 : (!corr_view[3] ? 251 : (!corr_view[2] ? 250 : -100));
    end
    return partner == piece;
  endfunction

  function automatic void run_finder(input int boundary, input bit [63:0] lower, input bit [63:0] upper,
                                     input bit lower_used, input bit upper_used,
                                     input stub_config_t settings, ref stub_t emitted[$],
                                     output bit lower_cut [3], output bit upper_cut [3]);
    bit [11:0] seed_view;
    bit [11:0] corr_view;
    cluster_t seeds[$];
    cluster_t corrs[$];
    int matched_centre[$];
    int matched_bend[$];
    int order[$];
    int offset;
    int window;
    int h;
    int hc;
    int bend;
    int best;
    int best_bend;
    bit crossing;
    bit owned;
    stub_t stub;

    emitted.delete();
    seed_view = {upper[41:36], lower[47:42]};
    corr_view = {upper[53:48], lower[59:54]};
    complete_clusters(seed_view, seeds);
    complete_clusters(corr_view, corrs);
    offset = settings.offset[boundary];
    window = settings.window;
    for (int j = 0; j < 3; j++) begin
      lower_cut[j] = seen_cut(lower, lower_used, j, 0, seed_view, corr_view, offset);
      upper_cut[j] = seen_cut(upper, upper_used, j, 1, seed_view, corr_view, offset);
    end

    foreach (seeds[i]) begin
      h = seeds[i].first + seeds[i].last;
      crossing = seeds[i].first <= 5 && seeds[i].last >= 6;
      owned = crossing
           || (seeds[i].last <= 5 && (h + offset + window >= 12
                                      || (corr_view[5] && corr_view[6] && h + offset + window >= 8)))
           || (seeds[i].first >= 6 && (h + offset - window <= 10
                                       || (corr_view[5] && corr_view[6] && h + offset - window <= 14)));
      if (!owned)
        continue;
      best = -1;
      best_bend = 0;
      foreach (corrs[j]) begin
        hc = corrs[j].first + corrs[j].last;
        bend = hc - h - offset;
        if (magnitude(bend) > window)
          continue;
        if (best < 0 || magnitude(bend) < magnitude(best_bend)) begin
          best = j;
          best_bend = bend;
        end
      end
      if (best < 0)
        continue;

      if (crossing)
        order.push_front(matched_centre.size());
      else
        order.push_back(matched_centre.size());
      matched_centre.push_back(h);
      matched_bend.push_back(best_bend);
    end

    foreach (order[n]) begin
      if (n >= settings.boundary_stubs)
        break;
      h = matched_centre[order[n]];
      stub.bend = matched_bend[order[n]];
      stub.from_finder = 1;
      if (h <= 11) begin
        stub.chip = boundary;
        stub.address = h + 242;
        stub.slot = 6 + n;
      end else begin
        stub.chip = boundary + 1;
        stub.address = h - 12;
        stub.slot = 3 + n;
      end
      stub.key = 0;
      emitted.push_back(stub);
    end
  endfunction

  // Finders, duplicate filter, selection and frame format
  function automatic bit [63:0] stub_frame(input bit [63:0] words [CHIPS], input bit used [CHIPS],
                                           input bit [11:0] count, input stub_config_t settings,
                                           ref stub_t survivors[$]);
    bit [63:0] view [CHIPS];
    stub_t finder_stubs [BOUNDARIES][$];
    stub_t emitted [$];
    bit lower_cut [BOUNDARIES][3];
    bit upper_cut [BOUNDARIES][3];
    bit finder_dropped [BOUNDARIES][4];
    stub_t stub;
    bit [63:0] frame;
    bit dropped;
    bit cut;
    int address;
    int bend;
    int position;

    survivors.delete();
    for (int b = 0; b < BOUNDARIES; b++)
      for (int i = 0; i < 4; i++)
        finder_dropped[b][i] = 0;
    for (int k = 0; k < CHIPS; k++)
      view[k] = used[k] ? words[k] : 64'd0;
    for (int b = 0; b < BOUNDARIES; b++) begin
      run_finder(b, view[b], view[b + 1], used[b], used[b + 1], settings, emitted, lower_cut[b], upper_cut[b]);
      finder_stubs[b] = emitted;
    end

    // A chip stub seen cut is dropped. Where a finder reports the same chip
    // and address, the nearer partner stays, the chip's on a tie of equal or
    // lower centre.
    for (int k = 0; k < CHIPS; k++) begin
      if (!used[k])
        continue;
      for (int s = 0; s < 3; s++) begin
        address = int'(view[k][12 * s +: 8]);
        if (address > 253)
          continue;
        bend = signed4(view[k][12 * s + 8 +: 4]);
        cut = (k <= 6 && lower_cut[k][s]) || (k >= 1 && upper_cut[k - 1][s]);
        dropped = cut;
        for (int b = k - 1; b <= k; b++) begin
          if (b < 0 || b >= BOUNDARIES)
            continue;
          for (int i = 0; i < finder_stubs[b].size(); i++)
            if (finder_stubs[b][i].chip == k && finder_stubs[b][i].address == address) begin
              if (!cut && (magnitude(bend) < magnitude(finder_stubs[b][i].bend)
                           || (magnitude(bend) == magnitude(finder_stubs[b][i].bend)
                               && bend <= finder_stubs[b][i].bend)))
                finder_dropped[b][i] = 1;
              else
                dropped = 1;
            end
        end
        if (dropped)
          continue;
        stub.chip = k;
        stub.address = address;
        stub.bend = bend;
        stub.slot = s;
        stub.from_finder = 0;
        survivors.push_back(stub);
      end
    end
    for (int b = 0; b < BOUNDARIES; b++)
      for (int i = 0; i < finder_stubs[b].size(); i++)
        if (!finder_dropped[b][i])
          survivors.push_back(finder_stubs[b][i]);

    // Total order: bend class, chip label, slot
    foreach (survivors[i])
      survivors[i].key = (magnitude(survivors[i].bend) < settings.bend_threshold ? 0 : 1000)
                       + survivors[i].chip * 20 + survivors[i].slot;
    survivors.sort() with (item.key);

    frame = 64'd0;
    frame[63] = (count[3:0] == 4'd0);
    position = 0;
    foreach (survivors[i]) begin
      if (i >= FRAME_STUBS)
        break;
      frame[15 * i +: 15] = {3'(survivors[i].chip), 8'(survivors[i].address), 4'(survivors[i].bend)};
      position++;
    end
    frame[62:60] = 3'(position);
    return frame;
  endfunction

  // Register map
  typedef enum int { ACCESS_NONE, ACCESS_RO, ACCESS_WO, ACCESS_RW } access_t;

  localparam int REG_IDENTITY = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_CHIP_ENABLE = 'h02;
  localparam int REG_READ_DEPTH = 'h03;
  localparam int REG_WINDOW = 'h04;
  localparam int REG_BEND_THRESHOLD = 'h05;
  localparam int REG_OFFSET = 'h08;
  localparam int REG_OVERFLOW = 'h10;
  localparam int REG_LOST_FLAGS = 'h11;
  localparam int REG_PACKET_ERRORS = 'h12;
  localparam int REG_ERROR_COUNT = 'h18;
  localparam int REG_LATE_COUNT = 'h20;

  function automatic access_t register_access(int address);
    if (address == REG_IDENTITY || address == REG_OVERFLOW || address == REG_LOST_FLAGS
        || address == REG_PACKET_ERRORS)
      return ACCESS_RO;
    if (address >= REG_ERROR_COUNT && address <= REG_LATE_COUNT + 7)
      return ACCESS_RO;
    if (address == REG_CONTROL)
      return ACCESS_WO;
    if (address >= REG_CHIP_ENABLE && address <= REG_BEND_THRESHOLD)
      return ACCESS_RW;
    if (address >= REG_OFFSET && address <= REG_OFFSET + 6)
      return ACCESS_RW;
    return ACCESS_NONE;
  endfunction

  function automatic bit value_allowed(int address, bit [7:0] value);
    case (address)
      REG_CONTROL:        return value <= 8'd3;
      REG_CHIP_ENABLE:    return 1;
      REG_READ_DEPTH:     return value != 8'd0;
      REG_WINDOW:         return value <= 8'd7;
      REG_BEND_THRESHOLD: return value <= 8'd15;
      default:            return value <= 8'd7 || value >= 8'hF8;
    endcase
  endfunction

  function automatic bit [7:0] reset_value(int address);
    case (address)
      REG_IDENTITY:       return 8'hC5;
      REG_CHIP_ENABLE:    return 8'hFF;
      REG_READ_DEPTH:     return 8'd16;
      REG_WINDOW:         return 8'd2;
      REG_BEND_THRESHOLD: return 8'd4;
      default:            return 8'd0;
    endcase
  endfunction

endpackage
