// ============================================================================
// rpb_core_model.sv      Decode-core stimulus and lane link model
// ============================================================================

`timescale 1ns/1ps

package rpb_core_model;

  import rpb_ref_model::*;

  // ==========================================================================
  // Packets and requests
  // ==========================================================================

  class rpb_packet;
    bit [1:0]  kind [$];
    bit        last [$];
    bit [63:0] data [$];
    bit        takes_credit;
    bit        violation;
    int        requests_before;
  endclass

  typedef struct {
    bit [23:0] bits;
    bit        probe;
    int        markers_before;
  } request_t;

  typedef struct {
    int rx_edge;
    bit request;
    bit marker;
  } trace_t;

  function automatic bit [239:0] random_unit();
    bit [255:0] data;
    for (int index = 0; index < 8; index++) data[32 * index +: 32] = $urandom;
    return data[239:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(0, high - low));
  endfunction

  // ==========================================================================
  // Decode core
  // ==========================================================================

  class rpb_core;

    int       lane;
    rpb_model model;

    // Link and credits
    bit link_up;
    int unit_credits;
    int request_credits;
    int unit_received;
    int request_received;

    // Line options
    bit unused_noise;
    int gap_percent;

    // Marker options
    bit overlap_markers;
    int repeat_percent;
    int share_percent;
    int shared_markers;

    // Requests and consumer markers by rx_fclk edge
    bit     tracing;
    int     rx_count;
    trace_t traced [$];

    // Queues
    rpb_packet producer_queue [$];
    rpb_packet consumer_queue [$];
    request_t  request_queue  [$];
    rpb_packet current;
    int        beat_index;
    int        requests_pushed;
    int        requests_sent;
    int        markers_pushed;
    int        markers_sent;
    int        request_hold;

    // Start-up marker and configuration
    bit        start_pending;
    bit [63:0] start_marker;
    int        start_interval;
    int        start_timer;
    bit        config_pending;
    bit [63:0] config_word;
    bit        once_pending;
    bit [63:0] once_marker;

    // Pins, as driven for the next rx_fclk edge
    bit [63:0] pin_data;
    bit [7:0]  pin_ctrl;
    bit [23:0] pin_req;
    bit        pin_credited;
    bit        pin_probe;
    int        requests_sampled;
    int        beats_sampled;
    longint    last_request_edges;
    longint    last_beat_edges;

    // Picture as configured
    int width;
    int height;

    // Consumer position as last pushed
    bit consumer_known;
    int consumer_picture;
    int consumer_row;
    int consumer_floor;
    int next_tag;

    // Producer position as last pushed
    bit producer_known;
    int producer_picture;
    int producer_row;
    int next_column [16];

    // Producer generator
    bit produce;
    int unit_interval;
    int unit_timer;
    int produce_pictures;
    int produce_stage;
    int produce_column;
    int produce_y;
    int produce_row;
    int produce_picture;

    // Consumer generator
    bit consume;
    int fetch_width_low;
    int fetch_width_high;
    int fetch_height_low;
    int fetch_height_high;
    int error_percent;
    int wait_percent;
    int floor_lag;
    int queue_depth;
    int consume_pictures;
    int fetches_in_position;
    bit filler;

    localparam int STAGE_ROW   = 0;
    localparam int STAGE_UNITS = 1;
    localparam int STAGE_DONE  = 2;

    function new(int lane_number, rpb_model shared_model);
      lane         = lane_number;
      model        = shared_model;
      unused_noise = 0;
      gap_percent  = 0;
      width        = 0;
      height       = 0;
      overlap_markers = 0;
      repeat_percent  = 0;
      share_percent   = 0;
      shared_markers  = 0;
      tracing      = 0;
      rx_count     = 0;
      link_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Link reset, which rst_n applies to the core too
    // ------------------------------------------------------------------------

    function void link_reset();
      link_up          = 0;
      unit_credits     = 0;
      request_credits  = 0;
      unit_received    = 0;
      request_received = 0;
      producer_queue.delete();
      consumer_queue.delete();
      request_queue.delete();
      current          = null;
      beat_index       = 0;
      requests_pushed  = 0;
      requests_sent    = 0;
      markers_pushed   = 0;
      markers_sent     = 0;
      request_hold     = 0;
      start_pending    = 0;
      start_marker     = '0;
      start_interval   = 1;
      start_timer      = 0;
      config_pending   = 0;
      config_word      = '0;
      once_pending     = 0;
      once_marker      = '0;
      pin_data         = '0;
      pin_ctrl         = '0;
      pin_req          = '0;
      pin_credited     = 0;
      pin_probe        = 0;
      requests_sampled = 0;
      beats_sampled    = 0;
      last_request_edges = 0;
      last_beat_edges  = 0;
      consumer_known   = 0;
      consumer_picture = 0;
      consumer_row     = 0;
      consumer_floor   = 0;
      next_tag         = 0;
      producer_known   = 0;
      producer_picture = 0;
      producer_row     = 0;
      foreach (next_column[y]) next_column[y] = 0;
      produce          = 0;
      consume          = 0;
      filler           = 0;
      unit_interval    = 0;
      unit_timer       = 0;
      produce_stage    = STAGE_DONE;
      fetch_width_low  = 1;
      fetch_width_high = 8;
      fetch_height_low = 1;
      fetch_height_high = 8;
      error_percent    = 0;
      wait_percent     = 0;
      floor_lag        = 10;
      queue_depth      = 2;
      consume_pictures = 0;
      fetches_in_position = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Link start and configuration
    // ------------------------------------------------------------------------

    // Repeat the first consumer marker until a credit arrives
    function void begin_link(int picture, int row, int floor, int interval);
      start_marker     = marker_data(row, picture, floor);
      start_interval   = interval;
      start_timer      = 0;
      start_pending    = 1;
      consumer_known   = 1;
      consumer_picture = picture;
      consumer_row     = row;
      consumer_floor   = floor;
    endfunction

    // One consumer marker at the next rx_fclk edge, not repeated
    function void marker_once(int picture, int row, int floor);
      once_marker      = marker_data(row, picture, floor);
      once_pending     = 1;
      consumer_known   = 1;
      consumer_picture = picture;
      consumer_row     = row;
      consumer_floor   = floor;
    endfunction

    function void configure_on_credit(int picture_width, int picture_height, int unit_limit, int request_limit);
      config_pending = 1;
      config_word    = config_data(picture_width, picture_height, unit_limit, request_limit);
    endfunction

    function void credit(logic [1:0] pulses);
      if (pulses[0]) begin
        unit_credits++;
        unit_received++;
      end
      if (pulses[1]) begin
        request_credits++;
        request_received++;
      end
      if (pulses != 0) begin
        link_up       = 1;
        start_pending = 0;
      end
      if (pulses[0] && config_pending) begin
        config_pending = 0;
        producer_queue.push_front(single(KIND_CONFIG, config_word, 1));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    function rpb_packet single(bit [1:0] kind, bit [63:0] data, bit takes_credit);
      rpb_packet packet;
      packet = new();
      packet.kind.push_back(kind);
      packet.last.push_back(1);
      packet.data.push_back(data);
      packet.takes_credit    = takes_credit;
      packet.violation       = 0;
      packet.requests_before = requests_pushed;
      return packet;
    endfunction

    function rpb_packet unit_packet(int y, int x, bit [239:0] data);
      rpb_packet packet;
      bit [63:0] last_beat;
      packet = new();
      last_beat        = '0;
      last_beat[47:0]  = data[239:192];
      last_beat[51:48] = 4'(y);
      last_beat[62:52] = 11'(x);
      for (int index = 0; index < 4; index++) begin
        packet.kind.push_back(KIND_UNIT);
        packet.last.push_back(index == 3);
      end
      packet.data.push_back(data[63:0]);
      packet.data.push_back(data[127:64]);
      packet.data.push_back(data[191:128]);
      packet.data.push_back(last_beat);
      packet.takes_credit = 1;
      packet.violation    = 0;
      return packet;
    endfunction

    function void send_raw(rpb_packet packet);
      producer_queue.push_back(packet);
    endfunction

    // ------------------------------------------------------------------------
    // Producer side
    // ------------------------------------------------------------------------

    // A marker that opens a row may start at any column, and the units below it are never read
    function void producer_marker(int picture, int row, int column);
      bit same_row;
      assert (row % 4 == lane)
        else model.fail($sformatf("bench: core %0d sent a producer marker for row %0d", lane, row));
      same_row = producer_known && producer_picture == picture && producer_row == row;
      if (same_row) begin
        foreach (next_column[y])
          assert (next_column[y] >= ((column < width) ? column : width))
            else model.fail($sformatf("bench: core %0d marks column %0d of row %0d passed with unit row %0d at column %0d",
                                      lane, column, row, y, next_column[y]));
      end
      else begin
        foreach (next_column[y]) next_column[y] = column;
      end
      producer_known   = 1;
      producer_picture = picture;
      producer_row     = row;
      producer_queue.push_back(single(KIND_PRODUCER, marker_data(row, picture, column), 1));
    endfunction

    // Units of a unit row go in column order, so that column x reaches a slot before column x + 16
    function void unit(int y, int x, bit [239:0] data);
      assert (producer_known && x == next_column[y])
        else model.fail($sformatf("bench: core %0d sent unit row %0d column %0d out of order (next %0d)", lane, y, x, next_column[y]));
      next_column[y] = x + 1;
      producer_queue.push_back(unit_packet(y, x, data));
    endfunction

    function void column_units(int x);
      for (int y = 0; y < 16; y++) unit(y, x, random_unit());
    endfunction

    // Units of columns first to last of the current row, each followed by its marker
    function void columns(int first, int last);
      for (int x = first; x <= last; x++) begin
        column_units(x);
        producer_marker(producer_picture, producer_row, x + 1);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Consumer side
    // ------------------------------------------------------------------------

    function void consumer_marker(int picture, int row, int floor);
      rpb_packet packet;
      assert (row % 4 == lane)
        else model.fail($sformatf("bench: core %0d sent a consumer marker for row %0d", lane, row));
      assert (!consumer_known || picture != consumer_picture || row != consumer_row || floor >= consumer_floor)
        else model.fail($sformatf("bench: core %0d lowered its floor from %0d to %0d", lane, consumer_floor, floor));
      packet = single(KIND_CONSUMER, marker_data(row, picture, floor), 0);
      consumer_queue.push_back(packet);
      markers_pushed++;
      consumer_known   = 1;
      consumer_picture = picture;
      consumer_row     = row;
      consumer_floor   = floor;
    endfunction

    // A consumer marker that the block must discard
    function void bad_consumer_marker(bit [63:0] data, int beats);
      rpb_packet packet;
      packet = new();
      for (int index = 0; index < beats; index++) begin
        packet.kind.push_back(KIND_CONSUMER);
        packet.last.push_back(index == beats - 1);
        packet.data.push_back(data);
      end
      packet.takes_credit    = 0;
      packet.violation       = 0;
      packet.requests_before = requests_pushed;
      consumer_queue.push_back(packet);
      markers_pushed++;
    endfunction

    // No core sends a fetch that starts more than 48 units outside its window
    function void fetch(int y0, int x0, int fetch_width, int fetch_height, bit probe = 0);
      request_t entry;
      assert (consumer_known && start_in_reach(y0, x0, consumer_row, consumer_floor))
        else model.fail($sformatf("bench: core %0d fetch at row %0d column %0d starts over %0d units outside its window (row %0d floor %0d)",
                                  lane, y0, x0, OUTSIDE_LIMIT, consumer_row, consumer_floor));
      assert (fetch_width >= 1 && fetch_width <= 8 && fetch_height >= 1 && fetch_height <= 8)
        else model.fail($sformatf("bench: core %0d fetch of %0dx%0d units", lane, fetch_width, fetch_height));
      entry.bits           = request_bits(next_tag, fetch_width, fetch_height, y0, x0);
      entry.probe          = probe;
      entry.markers_before = markers_pushed;
      next_tag             = (next_tag + 1) % 16;
      request_queue.push_back(entry);
      requests_pushed++;
    endfunction

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    // What the pins carried is sampled at this rx_fclk edge. A request counts
    // as earlier than a consumer marker of its own cycle, so it goes first.
    function void sampled();
      trace_t entry;
      rx_count++;
      if (tracing && (pin_ctrl[4] || (pin_ctrl[0] && pin_ctrl[2:1] == KIND_CONSUMER))) begin
        entry.rx_edge = rx_count;
        entry.request = pin_ctrl[4];
        entry.marker  = pin_ctrl[0] && pin_ctrl[2:1] == KIND_CONSUMER;
        traced.push_back(entry);
      end
      if (pin_ctrl[4]) begin
        model.request(lane, pin_req, pin_probe, model.edges);
        requests_sampled++;
        last_request_edges = model.edges;
      end
      if (pin_ctrl[0]) begin
        model.beat(lane, pin_ctrl[2:1], pin_ctrl[3], pin_data, pin_credited);
        last_beat_edges = model.edges;
        beats_sampled++;
      end
      pin_ctrl[0] = 0;
      pin_ctrl[4] = 0;
    endfunction

    // Requests queued, on the pins or not yet answered
    function int requests_pending();
      return request_queue.size() + requests_sent - requests_sampled + model.outstanding(lane);
    endfunction

    function bit quiet();
      return producer_queue.size() == 0 && consumer_queue.size() == 0 && request_queue.size() == 0
          && current == null && !start_pending && !config_pending && !once_pending && pin_ctrl[0] == 0 && pin_ctrl[4] == 0;
    endfunction

    function bit idle_generators();
      return (!produce || produce_stage == STAGE_DONE) && !consume;
    endfunction

    function void drive();
      bit        beat_valid;
      bit [1:0]  kind;
      bit        last;
      bit [63:0] data;
      bit        request_ready;
      bit        selected;

      produce_step();
      consume_step();

      // Request ready to go
      request_ready = 0;
      if (request_queue.size() != 0 && request_credits > 0 && markers_sent >= request_queue[0].markers_before) begin
        if (overlap_markers ? model.request_defined(lane, request_queue[0].bits) : model.request_stable(lane, request_queue[0].bits)) begin
          request_ready = 1;
          request_hold  = 0;
        end
        else begin
          request_hold++;
          if (request_hold == 20000)
            model.fail($sformatf("bench: core %0d held request %h for 20000 cycles", lane, request_queue[0].bits));
        end
      end

      // Next packet, where a consumer marker shares a cycle only with the
      // request just ahead of it, and only where share_percent asks for it.
      // Selection is tracked in a flag: Verilator 5.046 misreads a handle taken
      // from pop_front() when it is compared with null in the same function.
      if (start_timer > 0) start_timer--;
      if (current == null) begin
        selected = 0;
        if (once_pending) begin
          current       = single(KIND_CONSUMER, once_marker, 0);
          selected      = 1;
          once_pending  = 0;
          request_ready = 0;
        end
        else if (consumer_queue.size() != 0 && requests_sent >= consumer_queue[0].requests_before) begin
          current  = consumer_queue.pop_front();
          selected = 1;
          markers_sent++;
          request_ready = 0;
        end
        else if (share_percent > 0 && consumer_queue.size() != 0 && request_ready
                 && requests_sent + 1 == consumer_queue[0].requests_before && int'($urandom_range(0, 99)) < share_percent) begin
          current  = consumer_queue.pop_front();
          selected = 1;
          markers_sent++;
          shared_markers++;
        end
        else if (start_pending && start_timer == 0 && !request_ready) begin
          current     = single(KIND_CONSUMER, start_marker, 0);
          selected    = 1;
          start_timer = start_interval;
        end
        else if (producer_queue.size() != 0) begin
          if (!producer_queue[0].takes_credit) begin
            current  = producer_queue.pop_front();
            selected = 1;
          end
          else if (unit_credits > 0 && !producer_queue[0].violation) begin
            current  = producer_queue.pop_front();
            selected = 1;
            unit_credits--;
          end
          else if (unit_credits == 0 && producer_queue[0].violation) begin
            current  = producer_queue.pop_front();
            selected = 1;
          end
        end
        if (!selected && filler && !idle_generators() && consumer_known && link_up && !request_ready
            && consumer_queue.size() == 0) begin
          current  = single(KIND_CONSUMER, marker_data(consumer_row, consumer_picture, consumer_floor), 0);
          selected = 1;
        end
        beat_index = 0;
      end
      else selected = 1;

      // Beat, with gaps inside a packet where asked for
      beat_valid   = 0;
      kind         = 0;
      last         = 0;
      data         = '0;
      pin_credited = 0;
      if (selected && (beat_index == 0 || int'($urandom_range(0, 99)) >= gap_percent)) begin
        pin_credited = beat_index == 0 && current.takes_credit && !current.violation;
        beat_valid   = 1;
        kind         = current.kind[beat_index];
        last         = current.last[beat_index];
        data         = current.data[beat_index];
        beat_index++;
        if (beat_index == current.kind.size()) current = null;
      end

      // Line, with random levels on every field that carries nothing
      pin_ctrl      = '0;
      pin_ctrl[3:1] = 3'($urandom);
      pin_data      = {$urandom, $urandom};
      pin_req       = 24'($urandom);
      if (beat_valid) begin
        pin_ctrl[0]   = 1;
        pin_ctrl[2:1] = kind;
        pin_ctrl[3]   = last;
        pin_data      = data;
        if (unused_noise) begin
          pin_ctrl[7:5] = 3'($urandom);
          case (kind)
            KIND_UNIT:   if (last) pin_data[63] = 1'($urandom);
            KIND_CONFIG: pin_data[63:22] = 42'({$urandom, $urandom});
            default:     pin_data[63:21] = 43'({$urandom, $urandom});
          endcase
        end
      end
      pin_probe = 0;
      if (request_ready) begin
        pin_ctrl[4] = 1;
        pin_req     = request_queue[0].bits;
        pin_probe   = request_queue[0].probe;
        void'(request_queue.pop_front());
        request_credits--;
        requests_sent++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Producer generator, rows of this core in raster order at a set unit rate
    // ------------------------------------------------------------------------

    function void start_producing(int first_picture, int pictures, int interval);
      produce          = 1;
      produce_picture  = first_picture;
      produce_pictures = pictures;
      produce_row      = lane;
      produce_stage    = (lane < height && pictures > 0) ? STAGE_ROW : STAGE_DONE;
      unit_interval    = interval;
      unit_timer       = 0;
    endfunction

    function void produce_step();
      if (unit_timer > 0) unit_timer--;
      if (!produce || produce_stage == STAGE_DONE || producer_queue.size() >= 2) return;
      if (produce_stage == STAGE_ROW) begin
        producer_marker(produce_picture, produce_row, 0);
        produce_stage  = STAGE_UNITS;
        produce_column = 0;
        produce_y      = 0;
        return;
      end
      if (unit_timer > 0) return;
      unit(produce_y, produce_column, random_unit());
      unit_timer = unit_interval;
      produce_y++;
      if (produce_y < 16) return;
      produce_y = 0;
      producer_marker(produce_picture, produce_row, produce_column + 1);
      produce_column++;
      if (produce_column < width) return;
      produce_row   += 4;
      produce_stage  = STAGE_ROW;
      if (produce_row >= height) begin
        produce_row = lane;
        produce_picture++;
        produce_pictures--;
        if (produce_pictures == 0) produce_stage = STAGE_DONE;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Consumer generator, fetches inside the window that producers have passed
    // ------------------------------------------------------------------------

    function void start_consuming(int pictures, int depth);
      consume             = 1;
      consume_pictures    = pictures;
      queue_depth         = depth;
      fetches_in_position = 0;
    endfunction

    function int row_ready(int row, int picture);
      int column;
      if (row < 0 || row >= height) return EVERY_COLUMN;
      column = model.producer_ready(row, picture);
      return (column > width) ? width : column;
    endfunction

    function void consume_step();
      int picture;
      int row;
      int floor_low;
      int floor_high;
      int lowest;
      int target;

      if (!consume || !consumer_known || !link_up) return;

      // Fetches against the newest marker, which may still wait behind earlier reads
      if (overlap_markers) begin
        if (consumer_queue.size() >= 2) return;
        picture    = consumer_picture & 7;
        row        = consumer_row;
        floor_low  = consumer_floor;
        floor_high = consumer_floor;
      end
      else begin
        if (consumer_queue.size() != 0) return;
        if (!model.consumer_span(lane, picture, row, floor_low, floor_high)) return;
        if (row != consumer_row || picture != (consumer_picture & 7)) return;
      end
      lowest = row_ready(row - 1, picture);
      if (row_ready(row, picture) < lowest) lowest = row_ready(row, picture);
      if (row_ready(row + 1, picture) < lowest) lowest = row_ready(row + 1, picture);
      if (lowest > width) lowest = width;

      // Next position, once every row of the window is complete
      if (lowest >= width && fetches_in_position >= 4) begin
        if (request_queue.size() != 0 && !overlap_markers) return;
        fetches_in_position = 0;
        if (consumer_row + 4 < height) begin
          consumer_marker(consumer_picture, consumer_row + 4, 0);
          return;
        end
        consume_pictures--;
        if (consume_pictures == 0) begin
          consume = 0;
          return;
        end
        consumer_marker(consumer_picture + 1, lane, 0);
        return;
      end

      // Floor, trailing the slowest producer of the window
      target = lowest - floor_lag;
      if (target > width - fetch_width_high) target = width - fetch_width_high;
      if (target > consumer_floor) begin
        if (overlap_markers) target = random_range(consumer_floor + 1, target);
        consumer_marker(consumer_picture, consumer_row, target);
        return;
      end

      // Marker repeated behind the reads
      if (overlap_markers && int'($urandom_range(0, 99)) < repeat_percent) begin
        consumer_marker(consumer_picture, consumer_row, consumer_floor);
        return;
      end

      if (request_queue.size() < queue_depth) build_fetch(picture, row, floor_low, floor_high);
    endfunction

    function void build_fetch(int picture, int row, int floor_low, int floor_high);
      int fetch_width;
      int fetch_height;
      int top;
      int bottom;
      int y0;
      int ready;
      int right;
      int x0;
      fetch_width  = random_range(fetch_width_low, fetch_width_high);
      fetch_height = random_range(fetch_height_low, fetch_height_high);

      // Error answer, a start outside the window on one side
      if (int'($urandom_range(0, 99)) < error_percent) begin
        case ($urandom_range(0, 3))
          0: fetch(random_range(16 * row - 8, 16 * row + 16), floor_low - 1 - random_range(0, 47 - (floor_high - floor_low)),
                   fetch_width, fetch_height);
          1: fetch(random_range(16 * row - 8, 16 * row + 16), floor_high + 17 - fetch_width + random_range(0, 40),
                   fetch_width, fetch_height);
          2: fetch(16 * row - 9 - random_range(0, 47), floor_high, fetch_width, fetch_height);
          default: fetch(16 * row + 25 - fetch_height + random_range(0, 40), floor_high, fetch_width, fetch_height);
        endcase
        fetches_in_position++;
        return;
      end

      top    = (16 * row - 8 < 0) ? 0 : 16 * row - 8;
      bottom = (16 * row + 23 > 16 * height - 1) ? 16 * height - 1 : 16 * row + 23;
      if (bottom - top + 1 < fetch_height) fetch_height = bottom - top + 1;
      y0    = random_range(top, bottom - fetch_height + 1);
      ready = row_ready(y0 / 16, picture);
      if (row_ready((y0 + fetch_height - 1) / 16, picture) < ready) ready = row_ready((y0 + fetch_height - 1) / 16, picture);
      if (int'($urandom_range(0, 99)) < wait_percent) ready += random_range(1, 4);
      right = ready - 1;
      if (right > floor_low + 15) right = floor_low + 15;
      if (right > width - 1) right = width - 1;
      if (right - floor_high + 1 < fetch_width) fetch_width = right - floor_high + 1;
      if (fetch_width < 1) return;
      x0 = random_range(floor_high, right - fetch_width + 1);
      fetch(y0, x0, fetch_width, fetch_height);
      fetches_in_position++;
    endfunction

  endclass

  // ==========================================================================
  // Bench objects, shared by the top and the runs
  // ==========================================================================

  rpb_model block_model;
  rpb_core  cores [LANES];

endpackage
