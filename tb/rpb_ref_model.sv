// ============================================================================
// rpb_ref_model.sv       Reference model of Solan-RPB
// ============================================================================

`timescale 1ns/1ps

package rpb_ref_model;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES            = 4;
  localparam int LATENCY_LIMIT    = 11;
  localparam int MIN_RESET_CYCLES = 16;
  localparam int INBOUND_START    = 6;
  localparam int OUTSIDE_LIMIT    = 48;
  localparam int ELASTIC_DEPTH    = 7;
  localparam int WANDER_PS        = (ELASTIC_DEPTH - 4) * 1000 - 1;
  localparam int PRINT_LIMIT      = 60;
  localparam int EVERY_COLUMN     = 1 << 20;

  // A consumer marker is taken to be in effect this many cycles after its
  // earlier requests are all answered. The block gives no bound, so a request
  // whose answer would differ under a newer marker is held back until then.
  localparam int SETTLE_CYCLES    = 32;

  localparam bit [1:0] KIND_UNIT     = 2'd0;
  localparam bit [1:0] KIND_PRODUCER = 2'd1;
  localparam bit [1:0] KIND_CONSUMER = 2'd2;
  localparam bit [1:0] KIND_CONFIG   = 2'd3;

  // Sample windows of an inbound beat
  localparam int SAMPLE_NORMAL   = 0;
  localparam int SAMPLE_RESET    = 1;
  localparam int SAMPLE_STARTING = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    bit valid;
    int picture;
    int row;
    int column;
  } position_t;

  typedef struct {
    bit     maybe_lost;
    int     picture;
    int     row;
    int     floor;
    int     requests_before;
    bit     eligible;
    longint eligible_edge;
    bit     followed;
  } consumer_t;

  typedef struct {
    bit in_window;
    int y0;
    int x0;
    int y1;
    int x1;
  } outcome_t;

  typedef struct {
    int     tag;
    bit     err;
    int     picture;
    int     y0;
    int     x0;
    int     y1;
    int     x1;
    int     words;
    int     seen;
    longint sample_edges;
    bit     probe;
  } answer_t;

  // ==========================================================================
  // Formats and rules
  // ==========================================================================

  // Full coordinate congruent to low modulo 128, from centre - 64 to centre + 63
  function automatic int resolve(int low, int centre);
    int base;
    base = centre - 64;
    return base + ((((low - base) % 128) + 128) % 128);
  endfunction

  function automatic bit [23:0] request_bits(int tag, int width, int height, int row, int column);
    bit [23:0] bits;
    bits[3:0]   = 4'(tag);
    bits[6:4]   = 3'(width - 1);
    bits[9:7]   = 3'(height - 1);
    bits[16:10] = 7'(row & 127);
    bits[23:17] = 7'(column & 127);
    return bits;
  endfunction

  function automatic outcome_t resolve_request(bit [23:0] bits, int row, int floor, int width, int height);
    outcome_t outcome;
    outcome.y0     = resolve(int'(bits[16:10]), 16 * row + 8);
    outcome.x0     = resolve(int'(bits[23:17]), floor + 8);
    outcome.y1     = outcome.y0 + int'(bits[9:7]);
    outcome.x1     = outcome.x0 + int'(bits[6:4]);
    outcome.in_window = (outcome.y0 >= 16 * row - 8) && (outcome.y1 <= 16 * row + 23)
                  && (outcome.x0 >= floor) && (outcome.x1 <= floor + 15)
                  && (outcome.y0 >= 0) && (outcome.y1 <= 16 * height - 1) && (outcome.x1 <= width - 1);
    return outcome;
  endfunction

  // Start within the distance of the window at which resolution is exact
  function automatic bit start_in_reach(int y0, int x0, int row, int floor);
    return (y0 >= 16 * row - 8 - OUTSIDE_LIMIT) && (y0 <= 16 * row + 23 + OUTSIDE_LIMIT)
        && (x0 >= floor - OUTSIDE_LIMIT) && (x0 <= floor + 15 + OUTSIDE_LIMIT);
  endfunction

  // Order of two positions: 1 when a is later, 0 when equal, -1 when earlier
  function automatic int compare(int picture_a, int row_a, int column_a, int picture_b, int row_b, int column_b);
    int distance;
    distance = (picture_a - picture_b) & 7;
    if (distance != 0) return (distance <= 3) ? 1 : -1;
    if (row_a != row_b) return (row_a > row_b) ? 1 : -1;
    if (column_a != column_b) return (column_a > column_b) ? 1 : -1;
    return 0;
  endfunction

  function automatic bit passed(position_t producer, int picture, int row, int column);
    return producer.valid && compare(producer.picture, producer.row, producer.column, picture, row, column) > 0;
  endfunction

  // First unit column of a row that a producer has not passed
  function automatic int ready_column(position_t producer, int picture, int row);
    int order;
    if (!producer.valid) return 0;
    order = compare(producer.picture, producer.row, 0, picture, row, 0);
    if (order > 0) return EVERY_COLUMN;
    if (order < 0) return 0;
    return producer.column;
  endfunction

  function automatic bit [255:0] unit_word(bit [239:0] data);
    bit [255:0] word;
    word[239:0] = data;
    for (int group = 0; group < 16; group++) word[240 + group] = ~^data[15 * group +: 15];
    return word;
  endfunction

  // Groups of a word whose 16 bits hold an even number of ones
  function automatic bit [15:0] even_groups(bit [255:0] word);
    bit [15:0] even;
    for (int group = 0; group < 16; group++) even[group] = ~^{word[240 + group], word[15 * group +: 15]};
    return even;
  endfunction

  function automatic int unit_key(int picture, int y, int x);
    return ((picture & 7) << 24) | ((y & 4095) << 12) | (x & 4095);
  endfunction

  function automatic bit [63:0] marker_data(int row, int picture, int column);
    bit [63:0] data;
    data        = '0;
    data[6:0]   = 7'(row);
    data[9:7]   = 3'(picture & 7);
    data[20:10] = 11'(column);
    return data;
  endfunction

  function automatic bit [63:0] config_data(int width, int height, int unit_limit, int request_limit);
    bit [63:0] data;
    data        = '0;
    data[10:0]  = 11'(width);
    data[17:11] = 7'(height);
    data[19:18] = 2'(unit_limit - 1);
    data[21:20] = 2'(request_limit - 1);
    return data;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class rpb_model;

    // Bookkeeping
    longint edges;
    int     failures;
    int     printed;
    int     checked_words;
    int     parity_words;
    int     parity_misses;

    // Reset state, counted in core_clk rising edges
    bit     reset_asserted;
    longint reset_edge;
    longint rise_edge;
    longint start_edge;
    bit     lane_confirmed [LANES];

    // Configuration
    bit configured;
    int width;
    int height;
    int unit_limit;
    int request_limit;

    // Units accepted, by picture, unit row and unit column
    bit [239:0] units [int];

    // Inbound lanes
    position_t producer      [LANES];
    int        beat_count    [LANES];
    bit [1:0]  packet_kind   [LANES];
    bit        packet_mixed  [LANES];
    bit        packet_credit [LANES];
    bit [63:0] packet_beats  [LANES][4];
    consumer_t consumers     [LANES][$];
    bit        lane_up       [LANES];
    bit        lane_maybe    [LANES];
    int        requests      [LANES];
    int        answered      [LANES];
    int        discarded     [LANES];
    int        dropped       [LANES];

    // Credits
    int unit_pulses    [LANES];
    int request_pulses [LANES];
    int unit_taken     [LANES];
    int request_taken  [LANES];

    // Outbound lanes
    answer_t    answers   [LANES][$];
    bit [255:0] last_data [LANES];
    bit [3:0]   last_tag  [LANES];
    bit         last_err  [LANES];

    // Figures
    int data_words [LANES];
    int error_words;
    int latency_worst;
    int latency_count;

    // Marker order cases seen
    int markers_behind_reads;
    int repeats_behind_reads;
    int requests_behind_markers;

    function new();
      edges         = 0;
      failures      = 0;
      printed       = 0;
      checked_words = 0;
      parity_words  = 0;
      parity_misses = 0;
      error_words   = 0;
      latency_worst = 0;
      latency_count = 0;
      markers_behind_reads    = 0;
      repeats_behind_reads    = 0;
      requests_behind_markers = 0;
      for (int lane = 0; lane < LANES; lane++) data_words[lane] = 0;
      reset_begin();
    endfunction

    function void fail(string text);
      failures++;
      if (printed < PRINT_LIMIT) $display("BENCH FAIL cycle %0d: %s", edges, text);
      else if (printed == PRINT_LIMIT) $display("BENCH FAIL further failures are counted but not printed");
      printed++;
    endfunction

    function void tick();
      edges++;
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Called as rst_n is driven low, before the first edge that samples it
    function void reset_begin();
      reset_asserted = 1;
      reset_edge     = edges + 1;
      rise_edge      = 0;
      start_edge     = 0;
      configured     = 0;
      width          = 0;
      height         = 0;
      unit_limit     = 0;
      request_limit  = 0;
      units.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_confirmed[lane]  = 0;
        producer[lane]        = '{0, 0, 0, 0};
        beat_count[lane]      = 0;
        packet_kind[lane]     = 0;
        packet_mixed[lane]    = 0;
        packet_credit[lane]   = 0;
        consumers[lane].delete();
        lane_up[lane]         = 0;
        lane_maybe[lane]      = 0;
        requests[lane]        = 0;
        answered[lane]        = 0;
        unit_pulses[lane]     = 0;
        request_pulses[lane]  = 0;
        unit_taken[lane]      = 0;
        request_taken[lane]   = 0;
        answers[lane].delete();
        last_data[lane]       = '0;
        last_tag[lane]        = '0;
        last_err[lane]        = 0;
      end
    endfunction

    // Called as rst_n is driven high, before the first edge that samples it
    function void reset_end();
      rise_edge  = edges + 1;
      start_edge = rise_edge + INBOUND_START + 1;
      if (rise_edge - reset_edge < MIN_RESET_CYCLES)
        fail($sformatf("bench: reset held for %0d cycles, below the minimum %0d", rise_edge - reset_edge, MIN_RESET_CYCLES));
    endfunction

    function bit in_reset();
      return reset_asserted && (rise_edge == 0 || edges < rise_edge);
    endfunction

    function int sample_window(int lane);
      if (in_reset()) return SAMPLE_RESET;
      if (!lane_confirmed[lane] && edges < start_edge) return SAMPLE_STARTING;
      return SAMPLE_NORMAL;
    endfunction

    // ------------------------------------------------------------------------
    // Inbound beats and packets
    // ------------------------------------------------------------------------

    function void beat(int lane, bit [1:0] kind, bit last, bit [63:0] data, bit credited);
      int window;
      window = sample_window(lane);
      if (window == SAMPLE_RESET) return;
      if (window == SAMPLE_STARTING) begin
        starting_beat(lane, kind, last, data);
        return;
      end
      if (beat_count[lane] == 0) begin
        packet_kind[lane]   = kind;
        packet_mixed[lane]  = 0;
        packet_credit[lane] = credited;
        if (kind != KIND_CONSUMER && credited) unit_taken[lane]++;
      end
      else if (kind != packet_kind[lane]) packet_mixed[lane] = 1;
      if (beat_count[lane] < 4) packet_beats[lane][beat_count[lane]] = data;
      beat_count[lane]++;
      if (last) begin
        packet(lane);
        beat_count[lane] = 0;
      end
    endfunction

    // A beat that may or may not reach the lane, since its inbound side is leaving reset
    function void starting_beat(int lane, bit [1:0] kind, bit last, bit [63:0] data);
      if (kind == KIND_CONSUMER && last && beat_count[lane] == 0) begin
        if (int'(data[6:0]) % 4 == lane) begin
          add_consumer(lane, data, 1);
          lane_maybe[lane] = 1;
        end
      end
      else fail($sformatf("bench: lane %0d sent a beat other than a consumer marker while leaving reset", lane));
    endfunction

    function void packet(int lane);
      bit [1:0]  kind;
      int        count;
      bit [63:0] first;
      kind  = packet_kind[lane];
      count = beat_count[lane];
      first = packet_beats[lane][0];

      // Credit violation
      if (kind != KIND_CONSUMER && !packet_credit[lane]) begin
        discarded[lane]++;
        return;
      end

      // Malformed packets
      if (packet_mixed[lane] || (kind == KIND_UNIT && count != 4) || (kind != KIND_UNIT && count != 1)) begin
        discarded[lane]++;
        return;
      end

      case (kind)
        KIND_CONFIG: begin
          if (lane != 0 || configured) begin
            discarded[lane]++;
            return;
          end
          configured    = 1;
          width         = int'(first[10:0]);
          height        = int'(first[17:11]);
          unit_limit    = int'(first[19:18]) + 1;
          request_limit = int'(first[21:20]) + 1;
        end
        KIND_UNIT: begin
          if (!configured) begin
            discarded[lane]++;
            return;
          end
          accept_unit(lane);
        end
        KIND_PRODUCER: begin
          if (!configured || int'(first[6:0]) % 4 != lane) begin
            discarded[lane]++;
            return;
          end
          producer[lane] = '{1, int'(first[9:7]), int'(first[6:0]), int'(first[20:10])};
        end
        default: begin
          if (int'(first[6:0]) % 4 != lane) begin
            discarded[lane]++;
            return;
          end
          add_consumer(lane, first, 0);
          lane_up[lane] = 1;
        end
      endcase
    endfunction

    function void accept_unit(int lane);
      bit [239:0] data;
      int         column;
      int         y;
      data   = {packet_beats[lane][3][47:0], packet_beats[lane][2], packet_beats[lane][1], packet_beats[lane][0]};
      column = int'(packet_beats[lane][3][62:52]);
      if (!producer[lane].valid || column >= width) begin
        dropped[lane]++;
        return;
      end
      y = 16 * producer[lane].row + int'(packet_beats[lane][3][51:48]);
      units[unit_key(producer[lane].picture, y, column)] = data;
    endfunction

    // Markers are kept in arrival order, and a request is checked against the
    // newest one ahead of it. A marker replaces the newest one only when no
    // request arrived between the two, and at one position the two are then
    // kept as one entry. Any other marker takes effect after the newest.
    function void add_consumer(int lane, bit [63:0] data, bit maybe_lost);
      consumer_t entry;
      int        newest;
      entry.maybe_lost      = maybe_lost;
      entry.row             = int'(data[6:0]);
      entry.picture         = int'(data[9:7]);
      entry.floor           = int'(data[20:10]);
      entry.requests_before = requests[lane];
      entry.eligible        = answered[lane] >= requests[lane];
      entry.eligible_edge   = edges;
      entry.followed        = 0;
      newest = consumers[lane].size() - 1;
      if (!entry.eligible) markers_behind_reads++;

      // Same position as the newest and no request between
      if (newest >= 0 && consumers[lane][newest].row == entry.row && consumers[lane][newest].picture == entry.picture
          && consumers[lane][newest].floor == entry.floor && consumers[lane][newest].requests_before == entry.requests_before) begin
        if (!maybe_lost) consumers[lane][newest].maybe_lost = 0;
        return;
      end

      if (newest >= 0 && !consumers[lane][newest].eligible) begin
        consumers[lane][newest].followed = 1;
        if (consumers[lane][newest].row == entry.row && consumers[lane][newest].picture == entry.picture
            && consumers[lane][newest].floor == entry.floor) repeats_behind_reads++;
      end
      consumers[lane].push_back(entry);
    endfunction

    // A credit shows that the lane took a consumer marker
    function void confirm_lane(int lane);
      if (lane_confirmed[lane]) return;
      lane_confirmed[lane] = 1;
      if (lane_maybe[lane]) lane_up[lane] = 1;
      foreach (consumers[lane][index]) consumers[lane][index].maybe_lost = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Consumer markers that may be in effect
    // ------------------------------------------------------------------------

    // Drop every marker older than the newest one that is surely in effect.
    // A marker that another one followed while it waited is never taken as
    // that one, so the hold of request_stable does not rest on the order in
    // which waiting markers take effect.
    function void settle(int lane);
      int keep;
      keep = 0;
      for (int index = 0; index < consumers[lane].size(); index++)
        if (!consumers[lane][index].maybe_lost && !consumers[lane][index].followed && consumers[lane][index].eligible
            && edges - consumers[lane][index].eligible_edge >= SETTLE_CYCLES)
          keep = index;
      for (int index = 0; index < keep; index++) void'(consumers[lane].pop_front());
    endfunction

    function bit same_answer(outcome_t a, int picture_a, outcome_t b, int picture_b);
      if (a.in_window != b.in_window) return 0;
      if (!a.in_window) return 1;
      return a.y0 == b.y0 && a.x0 == b.x0 && a.y1 == b.y1 && a.x1 == b.x1 && picture_a == picture_b;
    endfunction

    // One answer under every marker that may be in effect, which the
    // generators wait for unless told to overlap markers and reads
    function bit request_stable(int lane, bit [23:0] bits);
      outcome_t first;
      outcome_t other;
      settle(lane);
      if (consumers[lane].size() == 0) return 0;
      first = resolve_request(bits, consumers[lane][0].row, consumers[lane][0].floor, width, height);
      foreach (consumers[lane][index]) begin
        if (consumers[lane][index].maybe_lost) return 0;
        other = resolve_request(bits, consumers[lane][index].row, consumers[lane][index].floor, width, height);
        if (!same_answer(first, consumers[lane][0].picture, other, consumers[lane][index].picture)) return 0;
        if (!start_in_reach(other.y0, other.x0, consumers[lane][index].row, consumers[lane][index].floor)) return 0;
      end
      return 1;
    endfunction

    // Newest marker ahead of the request, surely taken by the lane
    function bit request_defined(int lane, bit [23:0] bits);
      int       newest;
      outcome_t outcome;
      newest = consumers[lane].size() - 1;
      if (newest < 0 || consumers[lane][newest].maybe_lost) return 0;
      outcome = resolve_request(bits, consumers[lane][newest].row, consumers[lane][newest].floor, width, height);
      return start_in_reach(outcome.y0, outcome.x0, consumers[lane][newest].row, consumers[lane][newest].floor);
    endfunction

    // Span of the markers that may be in effect, one position or none
    function bit consumer_span(int lane, output int picture, output int row, output int floor_low, output int floor_high);
      settle(lane);
      picture    = 0;
      row        = 0;
      floor_low  = 0;
      floor_high = 0;
      if (consumers[lane].size() == 0) return 0;
      picture    = consumers[lane][0].picture;
      row        = consumers[lane][0].row;
      floor_low  = consumers[lane][0].floor;
      floor_high = consumers[lane][0].floor;
      foreach (consumers[lane][index]) begin
        if (consumers[lane][index].maybe_lost) return 0;
        if (consumers[lane][index].picture != picture || consumers[lane][index].row != row) return 0;
        if (consumers[lane][index].floor < floor_low) floor_low = consumers[lane][index].floor;
        if (consumers[lane][index].floor > floor_high) floor_high = consumers[lane][index].floor;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------

    function void request(int lane, bit [23:0] bits, bit probe, longint sample_edges);
      answer_t   answer;
      outcome_t  outcome;
      consumer_t marker;
      if (sample_window(lane) != SAMPLE_NORMAL) begin
        fail($sformatf("bench: lane %0d sent a request while its inbound side may be in reset", lane));
        return;
      end
      if (!request_defined(lane, bits)) begin
        fail($sformatf("bench: lane %0d request %h has no consumer marker that surely reached the lane ahead of it", lane, bits));
        return;
      end
      request_taken[lane]++;
      marker           = consumers[lane][consumers[lane].size() - 1];
      if (!marker.eligible) requests_behind_markers++;
      outcome          = resolve_request(bits, marker.row, marker.floor, width, height);
      answer.tag       = int'(bits[3:0]);
      answer.err       = !outcome.in_window;
      answer.picture   = marker.picture;
      answer.y0        = outcome.y0;
      answer.x0        = outcome.x0;
      answer.y1        = outcome.y1;
      answer.x1        = outcome.x1;
      answer.words     = outcome.in_window ? (outcome.y1 - outcome.y0 + 1) * (outcome.x1 - outcome.x0 + 1) : 1;
      answer.seen      = 0;
      answer.sample_edges = sample_edges;
      answer.probe     = probe;
      answers[lane].push_back(answer);
      requests[lane]++;
    endfunction

    // ------------------------------------------------------------------------
    // Outbound lanes, every cycle
    // ------------------------------------------------------------------------

    function int unit_bound(int lane);
      int limit;
      if (!lane_up[lane] && !lane_maybe[lane]) return unit_taken[lane];
      limit = configured ? unit_limit : (lane == 0 ? 1 : 0);
      return limit + unit_taken[lane];
    endfunction

    function int request_bound(int lane);
      if (!lane_up[lane] && !lane_maybe[lane]) return request_taken[lane];
      return (configured ? request_limit : 0) + request_taken[lane];
    endfunction

    function void output_cycle(int lane, logic valid, logic [255:0] data, logic [3:0] tag, logic err, logic [1:0] credit);
      if ($isunknown({valid, tag, err, credit}) || $isunknown(data)) begin
        fail($sformatf("lane %0d: an output is unknown", lane));
        return;
      end

      // Reset, where the ports must read 0 once the minimum length has passed
      if (in_reset()) begin
        if (edges - reset_edge + 1 >= MIN_RESET_CYCLES && (valid || data != '0 || tag != '0 || err || credit != '0))
          fail($sformatf("lane %0d: outputs not 0 in reset (valid %0d tag %0d err %0d credit %0d)", lane, valid, tag, err, credit));
        return;
      end

      // Credit pulses
      if (credit[0]) begin
        unit_pulses[lane]++;
        if (unit_pulses[lane] > unit_bound(lane))
          fail($sformatf("lane %0d: unit credit %0d granted beyond the limit (%0d allowed so far)", lane, unit_pulses[lane], unit_bound(lane)));
      end
      if (credit[1]) begin
        request_pulses[lane]++;
        if (request_pulses[lane] > request_bound(lane))
          fail($sformatf("lane %0d: request credit %0d granted beyond the limit (%0d allowed so far)", lane, request_pulses[lane], request_bound(lane)));
      end
      if (credit != 0) confirm_lane(lane);

      // Idle outputs hold the last word
      if (!valid) begin
        if (data != last_data[lane] || tag != last_tag[lane] || err != last_err[lane])
          fail($sformatf("lane %0d: idle outputs changed (tag %0d err %0d, last tag %0d err %0d, data %s)", lane, tag, err,
                         last_tag[lane], last_err[lane], data == last_data[lane] ? "held" : "changed"));
        return;
      end

      word(lane, data, tag, err);
      last_data[lane] = data;
      last_tag[lane]  = tag;
      last_err[lane]  = err;
    endfunction

    function void word(int lane, logic [255:0] data, logic [3:0] tag, logic err);
      answer_t answer;
      int      index;
      int      y;
      int      x;
      int      key;
      if (!err) word_parity(lane, data, tag);
      if (answers[lane].size() == 0) begin
        fail($sformatf("lane %0d: word with tag %0d err %0d and no request outstanding", lane, tag, err));
        return;
      end
      answer = answers[lane][0];
      if (int'(tag) != answer.tag)
        fail($sformatf("lane %0d: tag %0d, expected %0d", lane, tag, answer.tag));

      // First word
      if (answer.seen == 0) begin
        if (answer.probe) latency(lane, answer);
        if (!answer.err && !ready(answer))
          fail($sformatf("lane %0d: rows %0d..%0d columns %0d..%0d answered before their producers passed column %0d",
                         lane, answer.y0, answer.y1, answer.x0, answer.x1, answer.x1));
      end

      // Error answer
      if (answer.err) begin
        if (!err || data != '0)
          fail($sformatf("lane %0d: expected an error answer with zero data for tag %0d, got err %0d", lane, answer.tag, err));
        error_words++;
        complete(lane);
        return;
      end

      // Data word in raster order
      if (err) fail($sformatf("lane %0d: err set on a word of rows %0d..%0d columns %0d..%0d", lane, answer.y0, answer.y1, answer.x0, answer.x1));
      index = answer.seen;
      y     = answer.y0 + index / (answer.x1 - answer.x0 + 1);
      x     = answer.x0 + index % (answer.x1 - answer.x0 + 1);
      key   = unit_key(answer.picture, y, x);
      if (!units.exists(key))
        fail($sformatf("bench: lane %0d read picture %0d row %0d column %0d, which no producer sent", lane, answer.picture, y, x));
      else if (even_groups(unit_word(units[key])) != 0)
        fail($sformatf("bench: model word of picture %0d row %0d column %0d has even parity in groups %04h", answer.picture, y, x,
                       even_groups(unit_word(units[key]))));
      else if (data != unit_word(units[key]))
        fail($sformatf("lane %0d: word %0d of tag %0d (picture %0d row %0d column %0d) is wrong", lane, index, answer.tag, answer.picture, y, x));
      else checked_words++;
      data_words[lane]++;
      answers[lane][0].seen = index + 1;
      if (index + 1 == answer.words) complete(lane);
    endfunction

    // Every word read without err, expected or not, must hold odd parity
    function void word_parity(int lane, bit [255:0] data, bit [3:0] tag);
      bit [15:0] even;
      even = even_groups(data);
      parity_words++;
      if (even != 0) begin
        parity_misses++;
        fail($sformatf("lane %0d: word with tag %0d has even parity in groups %04h (parity bits %04h)", lane, tag, even, data[255:240]));
      end
    endfunction

    function void complete(int lane);
      void'(answers[lane].pop_front());
      answered[lane]++;
      foreach (consumers[lane][index])
        if (!consumers[lane][index].eligible && consumers[lane][index].requests_before <= answered[lane]) begin
          consumers[lane][index].eligible      = 1;
          consumers[lane][index].eligible_edge = edges;
        end
    endfunction

    function bit ready(answer_t answer);
      int first;
      int last;
      first = answer.y0 / 16;
      last  = answer.y1 / 16;
      return passed(producer[first % 4], answer.picture, first, answer.x1) && passed(producer[last % 4], answer.picture, last, answer.x1);
    endfunction

    // Edges after the sampling rx_fclk edge, up to and including the launch edge
    function void latency(int lane, answer_t answer);
      int cycles;
      cycles = int'(edges - answer.sample_edges);
      latency_count++;
      if (cycles > latency_worst) latency_worst = cycles;
      if (cycles > LATENCY_LIMIT)
        fail($sformatf("lane %0d: read latency %0d cycles for tag %0d (rows %0d..%0d columns %0d..%0d, err %0d), above %0d",
                       lane, cycles, answer.tag, answer.y0, answer.y1, answer.x0, answer.x1, answer.err, LATENCY_LIMIT));
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int producer_ready(int row, int picture);
      return ready_column(producer[row % 4], picture, row);
    endfunction

    function int outstanding(int lane);
      return answers[lane].size();
    endfunction

    function void check_quiet(int lane, int unit_held, int request_held);
      if (!configured || !lane_up[lane]) return;
      if (unit_held != unit_limit)
        fail($sformatf("lane %0d: holds %0d unit credits when quiet, limit %0d", lane, unit_held, unit_limit));
      if (request_held != request_limit)
        fail($sformatf("lane %0d: holds %0d request credits when quiet, limit %0d", lane, request_held, request_limit));
    endfunction

    function void finish_check();
      for (int lane = 0; lane < LANES; lane++)
        if (answers[lane].size() != 0)
          fail($sformatf("lane %0d: %0d requests never answered (first tag %0d)", lane, answers[lane].size(), answers[lane][0].tag));
    endfunction

  endclass

endpackage
