// ============================================================================
// rpb_tests.sv           Bench runs of Solan-RPB
// ============================================================================

`timescale 1ns/1ps

module rpb_tests (
  output logic       core_clk,
  output logic [3:0] rx_fclk,
  output logic       rst_n,
  output logic       test_mode
);

  import rpb_ref_model::*;
  import rpb_core_model::*;

  rpb_clocks clocks (
    .core_clk (core_clk),
    .rx_fclk  (rx_fclk)
  );

  string  test_name;
  int     seed;
  longint watchdog_cycles;
  bit     measures_latency;
  int     unit_limit;
  int     request_limit;

  // A backlogged producer waits for at most two writes of others at a bank,
  // a few cycles, so 30 cycles without a unit credit means it was passed over.
  localparam int TURN_CYCLES = 30;

  // Cycles at the start of a reset in which run startup's pass 4 sends
  // markers: rst_n reaches each lane's capture register within two rx_fclk
  // edges, and a phase moved at the reset adds at most one more.
  localparam int ENTRY_MARKER_CYCLES = 6;

  // ==========================================================================
  // Common tasks
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic void fail(string text);
    block_model.fail(text);
  endfunction

  function automatic void note(string text);
    $display("BENCH NOTE cycle %0d: %s", block_model.edges, text);
  endfunction

  // rst_n changes at a falling edge of core_clk, half a period before it is sampled
  task automatic reset_assert();
    @(negedge core_clk);
    rst_n = 0;
    block_model.reset_begin();
    foreach (cores[lane]) cores[lane].link_reset();
  endtask

  task automatic reset_release();
    @(negedge core_clk);
    rst_n = 1;
    block_model.reset_end();
  endtask

  task automatic apply_reset(int length);
    reset_assert();
    repeat (length) @(posedge core_clk);
    reset_release();
  endtask

  // First reset, from the state at time zero
  task automatic start_run(int length);
    repeat (length) @(posedge core_clk);
    reset_release();
  endtask

  task automatic set_picture(int width, int height);
    foreach (cores[lane]) begin
      cores[lane].width  = width;
      cores[lane].height = height;
    end
  endtask

  // Cores in mask start their links, and lane 0 configures on its first credit
  task automatic link(int width, int height, int units, int requests, int picture, int rows [4], int floors [4],
                      int interval = 2, bit [3:0] mask = 4'hf);
    set_picture(width, height);
    unit_limit    = units;
    request_limit = requests;
    foreach (cores[lane])
      if (mask[lane]) cores[lane].begin_link(picture, rows[lane], floors[lane], interval);
    cores[0].configure_on_credit(width, height, units, requests);
  endtask

  task automatic wait_credits(bit [3:0] mask, int timeout = 3000);
    int  waited;
    bit  full;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      full = 1;
      foreach (cores[lane])
        if (mask[lane] && (cores[lane].unit_credits != unit_limit || cores[lane].request_credits != request_limit)) full = 0;
    end while (!full && waited < timeout);
    cycles(16);
    foreach (cores[lane])
      if (mask[lane]) block_model.check_quiet(lane, cores[lane].unit_credits, cores[lane].request_credits);
    if (!full) fail($sformatf("credits not granted within %0d cycles of the link start", timeout));
  endtask

  task automatic bring_up(int width, int height, int units, int requests, int picture, int rows [4], int floors [4],
                          int interval = 2);
    link(width, height, units, requests, picture, rows, floors, interval);
    wait_credits(4'hf);
  endtask

  function automatic bit lane_quiet(int lane);
    return cores[lane].quiet() && cores[lane].idle_generators() && cores[lane].requests_pending() == 0;
  endfunction

  // Every packet sent and every answer in, then every credit back where asked for
  task automatic wait_quiet(int timeout, bit check_credits = 1, bit [3:0] mask = 4'hf);
    int waited;
    bit all;
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      all = 1;
      foreach (cores[lane])
        if (mask[lane] && !lane_quiet(lane)) all = 0;
    end while (!all && waited < timeout);
    if (!all) begin
      foreach (cores[lane])
        if (mask[lane] && !lane_quiet(lane))
          fail($sformatf("core %0d not quiet after %0d cycles: %0d packets, %0d markers, %0d requests queued, %0d answers due, %0d unit and %0d request credits",
                         lane, timeout, cores[lane].producer_queue.size(), cores[lane].consumer_queue.size(),
                         cores[lane].request_queue.size(), block_model.outstanding(lane),
                         cores[lane].unit_credits, cores[lane].request_credits));
      return;
    end
    if (check_credits) wait_credits(mask);
  endtask

  task automatic wait_answers(int lane, int timeout = 5000);
    int waited;
    waited = 0;
    while (cores[lane].requests_pending() != 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == timeout)
      fail($sformatf("lane %0d: %0d requests queued and %0d answers due after %0d cycles", lane,
                     cores[lane].request_queue.size(), block_model.outstanding(lane), timeout));
  endtask

  task automatic wait_sent(int lane, int timeout = 5000);
    int waited;
    waited = 0;
    while ((cores[lane].producer_queue.size() != 0 || cores[lane].consumer_queue.size() != 0 || cores[lane].current != null
            || cores[lane].pin_ctrl[0]) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == timeout) fail($sformatf("core %0d could not send its packets in %0d cycles", lane, timeout));
  endtask

  // A producer that must stall stops getting unit credits back while it still
  // has packets to send; the wait ends once no credit has come for window cycles.
  task automatic wait_stall(int lane, string what, int window = 200, int timeout = 20000);
    int waited;
    int pulses;
    int still;
    waited = 0;
    still  = 0;
    pulses = block_model.unit_pulses[lane];
    while (still < window && waited < timeout) begin
      @(posedge core_clk);
      waited++;
      still++;
      if (block_model.unit_pulses[lane] != pulses || cores[lane].producer_queue.size() == 0) still = 0;
      pulses = block_model.unit_pulses[lane];
    end
    if (still < window)
      fail($sformatf("lane %0d: producer not stalled within %0d cycles, while %s should stall it", lane, timeout, what));
  endtask

  task automatic expect_stall(int lane, int count, string what);
    int pulses;
    pulses = block_model.unit_pulses[lane];
    cycles(count);
    if (block_model.unit_pulses[lane] != pulses)
      fail($sformatf("lane %0d: %0d unit credits returned while %s should stall it", lane, block_model.unit_pulses[lane] - pulses, what));
    if (cores[lane].unit_credits != 0 || cores[lane].producer_queue.size() == 0)
      fail($sformatf("bench: core %0d is not stalled (%0d credits, %0d packets queued)", lane, cores[lane].unit_credits,
                     cores[lane].producer_queue.size()));
  endtask

  // The newest request of a lane, once every earlier one is answered, gets no word
  task automatic expect_waiting(int lane, int count, string what);
    int waited;
    waited = 0;
    while (!(cores[lane].requests_pending() == 1 && block_model.outstanding(lane) == 1) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 5000) begin
      fail($sformatf("bench: lane %0d has no single waiting request", lane));
      return;
    end
    cycles(count);
    if (block_model.outstanding(lane) != 1 || block_model.answers[lane][0].seen != 0)
      fail($sformatf("lane %0d: answered while %s", lane, what));
  endtask

  // Conflict-free requests, each sent once its lane has been idle for eight cycles
  int probe_count [4];
  int probe_idle  [4];
  int probe_index [4];

  function automatic void probe(int lane);
    int row;
    int top;
    int bottom;
    int floor;
    int size;
    int y0;
    row    = cores[lane].consumer_row;
    floor  = cores[lane].consumer_floor;
    top    = (16 * row - 8 < 0) ? 0 : 16 * row - 8;
    bottom = (16 * row + 23 > 16 * cores[lane].height - 1) ? 16 * cores[lane].height - 1 : 16 * row + 23;
    case (probe_index[lane] % 4)
      0:       size = 1;
      1:       size = 8;
      default: size = random_range(1, 8);
    endcase
    y0 = random_range(top, bottom - size + 1);
    if (probe_index[lane] % 4 == 3) cores[lane].fetch(y0, floor - random_range(1, 48), size, size, 1);
    else cores[lane].fetch(y0, random_range(floor, floor + 16 - size), size, size, 1);
    probe_index[lane]++;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : prober
    initial begin
      probe_count[lane] = 0;
      probe_idle[lane]  = 0;
      probe_index[lane] = 0;
    end

    always @(posedge core_clk) begin
      if (probe_count[lane] > 0) begin
        if (cores[lane].requests_pending() == 0) probe_idle[lane]++;
        else probe_idle[lane] = 0;
        if (probe_idle[lane] >= 8) begin
          probe(lane);
          probe_count[lane]--;
          probe_idle[lane] = 0;
        end
      end
    end
  end

  task automatic wait_probes(int timeout);
    int waited;
    waited = 0;
    while (probe_count[0] + probe_count[1] + probe_count[2] + probe_count[3] != 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == timeout) fail("bench: probes not sent in time");
  endtask

  task automatic set_random_phases();
    foreach (cores[lane]) clocks.set_phase(lane, random_range(1, 999));
  endtask

  task automatic traffic_settings(int gap, int errors, int waits, int width_low, int width_high);
    foreach (cores[lane]) begin
      cores[lane].gap_percent       = gap;
      cores[lane].error_percent     = errors;
      cores[lane].wait_percent      = waits;
      cores[lane].fetch_width_low   = width_low;
      cores[lane].fetch_width_high  = width_high;
      cores[lane].fetch_height_low  = width_low;
      cores[lane].fetch_height_high = width_high;
      cores[lane].floor_lag         = 10;
    end
  endtask


  // Packet that goes ahead of everything the core has queued
  function automatic void send_now(int lane, rpb_packet packet);
    cores[lane].producer_queue.push_front(packet);
  endfunction

  function automatic rpb_packet violation(rpb_packet packet);
    packet.violation = 1;
    return packet;
  endfunction

  // Packet of any beats, for the discard cases
  function automatic rpb_packet beats(bit [1:0] kinds [$], bit [63:0] data [$], bit takes_credit);
    rpb_packet packet;
    packet = new();
    foreach (kinds[index]) begin
      packet.kind.push_back(kinds[index]);
      packet.last.push_back(index == kinds.size() - 1);
      packet.data.push_back(data[index]);
    end
    packet.takes_credit = takes_credit;
    packet.violation    = 0;
    return packet;
  endfunction

  // Fetch whose answer the run states, cross-checked against the model once
  // the core's own markers have been sent and have settled there
  task automatic fetch_expect(int lane, int y0, int x0, int fetch_width, int fetch_height, bit expect_err);
    outcome_t outcome;
    int       picture;
    int       row;
    int       floor_low;
    int       floor_high;
    int       waited;
    waited = 0;
    while (!(block_model.consumer_span(lane, picture, row, floor_low, floor_high) && floor_low == floor_high
             && picture == (cores[lane].consumer_picture & 7) && row == cores[lane].consumer_row
             && floor_low == cores[lane].consumer_floor) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == 5000)
      fail($sformatf("bench: core %0d sees picture %0d row %0d floor %0d, the model picture %0d row %0d floors %0d to %0d",
                     lane, cores[lane].consumer_picture, cores[lane].consumer_row, cores[lane].consumer_floor,
                     picture, row, floor_low, floor_high));
    outcome = resolve_request(request_bits(0, fetch_width, fetch_height, y0, x0), cores[lane].consumer_row,
                              cores[lane].consumer_floor, block_model.width, block_model.height);
    if (outcome.in_window == expect_err || outcome.y0 != y0 || outcome.x0 != x0)
      fail($sformatf("bench: core %0d fetch at row %0d column %0d (%0dx%0d) resolves to row %0d column %0d, err %0d, expected err %0d",
                     lane, y0, x0, fetch_width, fetch_height, outcome.y0, outcome.x0, !outcome.in_window, expect_err));
    cores[lane].fetch(y0, x0, fetch_width, fetch_height);
  endtask

  task automatic wait_lane_up(int lane, int timeout = 2000);
    int waited;
    waited = 0;
    while (!cores[lane].link_up && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (!cores[lane].link_up) fail($sformatf("lane %0d: no credit within %0d cycles of its first consumer marker", lane, timeout));
  endtask


  // Rising edges of rx_fclk[lane], counted from now
  task automatic rx_edges(int lane, int count);
    bit previous;
    int seen;
    previous = rx_fclk[lane];
    seen     = 0;
    while (seen < count) begin
      @(rx_fclk);
      if (rx_fclk[lane] && !previous) seen++;
      previous = rx_fclk[lane];
    end
  endtask

  // One consumer marker of the lane's own row, sampled at the given rx_fclk
  // rising edge (2 or later), where edge 1 is the first after now
  task automatic marker_at_edge(int lane, int number);
    rx_edges(lane, number - 1);
    #0.1;
    cores[lane].marker_once(0, lane, 0);
  endtask

  task automatic start_traffic(int pictures, int interval, int depth);
    foreach (cores[lane]) begin
      cores[lane].start_producing(0, pictures, interval);
      cores[lane].start_consuming(pictures, depth);
    end
  endtask

  // ==========================================================================
  // Run traffic: ordinary traffic on every lane, then on scan_clk alone
  // ==========================================================================

  task automatic test_traffic();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    set_random_phases();
    start_run(20);
    bring_up(32, 4, 4, 4, 0, rows, floors);
    traffic_settings(15, 10, 15, 1, 8);
    foreach (cores[lane]) begin
      cores[lane].start_producing(0, 3, (lane % 2 == 1) ? 3 : 0);
      cores[lane].start_consuming(3, 3);
    end
    wait_quiet(60000);

    // Scan capture: test_mode rises while every clock is stopped, then the
    // block is reset and runs on scan_clk alone at its own 5 ns period
    reset_assert();
    cycles(4);
    clocks.stop();
    #1;
    test_mode = 1;
    #1;
    clocks.start_capture(5000);
    cycles(MIN_RESET_CYCLES);
    reset_release();
    bring_up(16, 4, 4, 4, 0, rows, floors);
    traffic_settings(10, 10, 10, 1, 8);
    start_traffic(1, 0, 2);
    wait_quiet(20000);
  endtask

  // ==========================================================================
  // Run workload: peak unit rate, 5x5 fetches as fast as credits allow
  // ==========================================================================

  task automatic test_workload();
    int     rows   [4] = '{0, 1, 2, 3};
    int     floors [4] = '{0, 0, 0, 0};
    int     first  [4];
    int     lowest;
    int     rate;
    longint start_edge;
    longint start_ns;
    set_random_phases();
    start_run(20);
    bring_up(48, 4, 4, 4, 0, rows, floors);
    traffic_settings(0, 0, 0, 5, 5);
    foreach (cores[lane]) begin
      cores[lane].start_producing(0, 1, 16);
      cores[lane].start_consuming(1, 2);
    end

    // Measured window, once every window holds enough columns
    cycles(3000);
    start_edge = block_model.edges;
    start_ns   = longint'($realtime);
    foreach (cores[lane]) first[lane] = block_model.data_words[lane];
    cycles(8000);
    lowest = 1 << 30;
    foreach (cores[lane]) begin
      rate = (block_model.data_words[lane] - first[lane]) * 1000 / int'(block_model.edges - start_edge);
      note($sformatf("core %0d read %0d words per 1000 cycles", lane, rate));
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE read_words_per_kcycle %0d", lowest);
    $display("FIGURE workload_start_ns %0d", start_ns);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (lowest < 780) fail($sformatf("lowest core reads %0d words per 1000 cycles, below 780", lowest));
    wait_quiet(20000);
  endtask

  // ==========================================================================
  // Run latency: conflict-free requests at both rx phase extremes and swept
  // ==========================================================================

  task automatic test_latency();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    measures_latency = 1;
    clocks.set_phase(0, 1);
    clocks.set_phase(1, 999);
    clocks.set_phase(2, 501);
    clocks.set_phase(3, 251);
    start_run(20);
    bring_up(40, 4, 4, 4, 0, rows, floors);

    // Windows filled, then no write during the probes
    foreach (cores[lane]) begin
      cores[lane].producer_marker(0, lane, 0);
      cores[lane].columns(0, 15);
    end
    wait_quiet(10000);

    // Fixed phases, then phases swept over a whole period
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        clocks.move_phase(0, 999, 2);
        clocks.move_phase(1, 1, 2);
        clocks.move_phase(2, 1499, 2);
        clocks.move_phase(3, -749, 2);
      end
      foreach (probe_count[lane]) probe_count[lane] = 24;
      wait_probes(20000);
    end
    wait_quiet(5000);
  endtask

  // ==========================================================================
  // Run startup: first consumer markers sent while the inbound side is in
  // reset, and at the first rx_fclk edges after it
  // ==========================================================================

  task automatic test_startup();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};

    // Pass 1: markers from the sixth reset cycle at intervals of 1, 2 and 5
    // cycles, lane 2 first with markers of a row that is not its own, lane 3
    // only long after configuration.
    set_random_phases();
    set_picture(24, 4);
    unit_limit    = 3;
    request_limit = 2;
    cycles(6);
    cores[0].begin_link(0, 0, 0, 1);
    cores[1].begin_link(0, 1, 0, 2);
    for (int index = 0; index < 8; index++) cores[2].bad_consumer_marker(marker_data(1, 0, 0), 1);
    cores[0].configure_on_credit(24, 4, 3, 2);
    start_run(14);
    wait_lane_up(0);
    if (cores[0].unit_received != 1 || cores[0].request_received != 0)
      fail($sformatf("lane 0: %0d unit and %0d request credits before configuration, expected 1 and 0",
                     cores[0].unit_received, cores[0].request_received));
    cycles(150);
    if (cores[2].unit_received != 0 || cores[2].request_received != 0)
      fail("lane 2: credits granted after markers of another row only");
    cores[2].begin_link(0, 2, 0, 5);
    cycles(400);
    if (cores[3].unit_received != 0 || cores[3].request_received != 0)
      fail("lane 3: credits granted before its first consumer marker");
    cores[3].begin_link(0, 3, 0, 9);
    wait_credits(4'hf);
    traffic_settings(10, 5, 5, 1, 6);
    start_traffic(1, 2, 2);
    wait_quiet(20000);

    // Pass 2: every lane repeats its marker each cycle from the last reset cycle, rx late
    reset_assert();
    foreach (cores[lane]) clocks.set_phase(lane, 901 + 30 * lane);
    cycles(15);
    link(20, 4, 4, 4, 0, rows, floors, 1);
    cycles(1);
    reset_release();
    wait_credits(4'hf);
    start_traffic(1, 0, 3);
    wait_quiet(20000);

    // Pass 3: a long reset with markers every third cycle all through it, rx
    // early. Lanes 1 and 3 send theirs in every reset cycle and stop when
    // rst_n rises, so they must stay down until they send again.
    reset_assert();
    foreach (cores[lane]) clocks.set_phase(lane, 11 + 30 * lane);
    cycles(2);
    link(20, 4, 2, 1, 0, rows, floors, 3, 4'b0101);
    cores[1].begin_link(0, 1, 0, 1);
    cores[3].begin_link(0, 3, 0, 1);
    cycles(60);
    reset_release();
    cores[1].start_pending = 0;
    cores[3].start_pending = 0;
    wait_credits(4'b0101);
    cycles(300);
    if (cores[1].unit_received + cores[1].request_received + cores[3].unit_received + cores[3].request_received != 0)
      fail("lanes 1 and 3: credits granted for consumer markers sent in reset");
    cores[1].begin_link(0, 1, 0, 3);
    cores[3].begin_link(0, 3, 0, 3);
    wait_credits(4'hf);
    start_traffic(1, 4, 1);
    wait_quiet(20000);

    // Pass 4: one marker a lane, sampled at the second rx_fclk edge after
    // rst_n rises, which is dropped, or at the third, which is taken. Lane 0
    // takes edge 3 and the others edge 2, then the other way round. Every
    // lane also sends its marker in each cycle of the first six of the
    // reset, so the inbound side enters reset with a marker in its capture
    // register. The lane accepts no beat in reset (Interface Specification,
    // section 8), so that marker must not join the data sampled at edge 2.
    for (int round = 0; round < 2; round++) begin
      reset_assert();
      foreach (cores[lane]) cores[lane].begin_link(0, lane, 0, 1);
      set_random_phases();
      set_picture(16, 4);
      unit_limit    = 2;
      request_limit = 2;
      cores[0].configure_on_credit(16, 4, 2, 2);
      cycles(ENTRY_MARKER_CYCLES);
      foreach (cores[lane]) cores[lane].start_pending = 0;
      cycles(MIN_RESET_CYCLES - ENTRY_MARKER_CYCLES);
      reset_release();
      fork
        marker_at_edge(0, (round == 0) ? 3 : 2);
        marker_at_edge(1, (round == 0) ? 2 : 3);
        marker_at_edge(2, (round == 0) ? 2 : 3);
        marker_at_edge(3, (round == 0) ? 2 : 3);
      join
      if (round == 0) begin
        wait_lane_up(0);
        cycles(300);
        for (int lane = 1; lane < 4; lane++)
          if (cores[lane].unit_received + cores[lane].request_received != 0)
            fail($sformatf("lane %0d: credits granted for a consumer marker sampled at rx_fclk edge 2 after rst_n rose", lane));
        for (int lane = 1; lane < 4; lane++) cores[lane].begin_link(0, lane, 0, 2);
      end
      else begin
        cycles(300);
        if (cores[0].unit_received != 0)
          fail("lane 0: credit granted for a consumer marker sampled at rx_fclk edge 2 after rst_n rose");
        cores[0].begin_link(0, 0, 0, 2);
      end
      wait_credits(4'hf);
      for (int lane = 0; lane < 4; lane++)
        if (cores[lane].unit_received == 0)
          fail($sformatf("lane %0d: no credit for a consumer marker sampled at rx_fclk edge 3 after rst_n rose", lane));
      short_traffic(0);
      wait_quiet(4000);
    end
  endtask

  // ==========================================================================
  // Run config: configuration at start-up, during traffic and on other lanes
  // ==========================================================================

  task automatic test_config();
    int          rows   [4] = '{0, 1, 2, 3};
    int          floors [4] = '{0, 0, 0, 0};
    int          limits [3][2] = '{'{2, 3}, '{3, 4}, '{4, 1}};
    bit [239:0]  data;

    // Limits of one credit each, configured in the first cycle after lane 0 is up
    set_random_phases();
    start_run(20);
    bring_up(24, 4, 1, 1, 0, rows, floors);
    traffic_settings(10, 5, 5, 1, 8);
    start_traffic(1, 0, 2);

    // A second configuration during traffic is discarded and its credit handed back
    cycles(600);
    cores[0].send_raw(cores[0].single(KIND_CONFIG, config_data(8, 1, 4, 4), 1));
    cycles(200);
    cores[0].send_raw(cores[0].single(KIND_CONFIG, config_data(1920, 127, 2, 2), 1));
    wait_quiet(20000);

    // Unconfigured: a unit and a producer marker on lane 0 are discarded and
    // their credit handed back, the other lanes hold no credit, lane 3 comes up late.
    apply_reset(16);
    set_picture(32, 4);
    unit_limit    = 4;
    request_limit = 2;
    cores[0].begin_link(0, 0, 0, 2);
    cores[1].begin_link(0, 1, 0, 2);
    cores[2].begin_link(0, 2, 0, 2);
    wait_lane_up(0);
    data = random_unit();
    cores[0].send_raw(cores[0].unit_packet(0, 0, data));
    cores[0].send_raw(cores[0].single(KIND_PRODUCER, marker_data(0, 0, 4), 1));
    cores[0].send_raw(cores[0].single(KIND_CONFIG, config_data(32, 4, 4, 2), 1));
    for (int lane = 1; lane < 3; lane++) begin
      cores[lane].send_raw(violation(cores[lane].unit_packet(1, 1, data)));
      cores[lane].send_raw(violation(cores[lane].single(KIND_CONFIG, config_data(8, 1, 1, 1), 1)));
    end
    wait_sent(0);
    cycles(300);
    if (cores[3].unit_received != 0) fail("lane 3: unit credit granted before its first consumer marker");
    cores[3].begin_link(0, 3, 0, 2);
    wait_credits(4'hf);

    // Configuration packets on lanes 1 to 3 are discarded and their credits handed back
    for (int lane = 1; lane < 4; lane++)
      cores[lane].send_raw(cores[lane].single(KIND_CONFIG, config_data(8, 1, 1, 1), 1));
    wait_quiet(3000);
    traffic_settings(5, 5, 5, 1, 8);
    start_traffic(1, 0, 2);
    wait_quiet(20000);

    // Other limits, each from a reset
    foreach (limits[index]) begin
      apply_reset(16 + 7 * index);
      bring_up(16 + 4 * index, 4, limits[index][0], limits[index][1], index, rows, floors);
      foreach (cores[lane]) begin
        cores[lane].start_producing(index, 1, index);
        cores[lane].start_consuming(1, 2);
      end
      wait_quiet(20000);
    end

    // A configuration packet discarded while a unit waits at the head of its
    // lane's queue takes no entry, so its credit comes back during the wait.
    // Each core holds one of its two credits behind a unit of column 16.
    apply_reset(16);
    bring_up(32, 4, 2, 2, 0, rows, floors);
    foreach (cores[lane]) begin
      cores[lane].producer_marker(0, lane, 16);
      cores[lane].unit(0, 16, random_unit());
    end
    foreach (cores[lane]) wait_sent(lane);
    cycles(100);
    foreach (cores[lane]) begin
      if (cores[lane].unit_credits != 1)
        fail($sformatf("bench: core %0d holds %0d unit credits behind its waiting unit, expected 1", lane, cores[lane].unit_credits));
      cores[lane].send_raw(cores[lane].single(KIND_CONFIG, config_data(8, 1, 1, 1), 1));
    end
    foreach (cores[lane]) wait_sent(lane);
    cycles(60);
    foreach (cores[lane])
      if (cores[lane].unit_credits != 1)
        fail($sformatf("lane %0d: credit of a discarded configuration packet not granted again while a unit waits", lane));
    foreach (cores[lane]) cores[lane].consumer_marker(0, lane, 1);
    wait_quiet(3000);
  endtask

  // ==========================================================================
  // Run errors: every discard case and every error answer
  // ==========================================================================

  task automatic test_errors();
    int          rows   [4] = '{0, 1, 2, 3};
    int          floors [4] = '{0, 4, 8, 12};
    bit [239:0]  data;
    bit [63:0]   position;
    set_random_phases();
    foreach (cores[lane]) cores[lane].unused_noise = 1;
    start_run(20);

    // Unconfigured: lane 0 spends its credit on a unit, lanes 1 to 3 send without credit
    set_picture(40, 4);
    unit_limit    = 2;
    request_limit = 2;
    foreach (cores[lane]) cores[lane].begin_link(0, rows[lane], floors[lane], 2);
    wait_lane_up(0);
    data = random_unit();
    cores[0].send_raw(cores[0].unit_packet(2, 3, data));
    cores[0].send_raw(cores[0].single(KIND_CONFIG, config_data(40, 4, 2, 2), 1));
    for (int lane = 1; lane < 4; lane++) begin
      cores[lane].send_raw(violation(cores[lane].unit_packet(2, 3, data)));
      cores[lane].send_raw(violation(cores[lane].single(KIND_PRODUCER, marker_data(lane, 0, 40), 1)));
    end
    wait_credits(4'hf);

    // A unit before lane 2's first producer marker is dropped
    cores[2].send_raw(cores[2].unit_packet(5, 10, random_unit()));

    // Windows filled, producer 1 short of column 12
    foreach (cores[lane]) begin
      cores[lane].producer_marker(0, lane, 0);
      cores[lane].columns(0, (lane == 1) ? 11 : 15);
    end
    wait_quiet(10000);

    // Error answers around the window of core 2 (rows 24 to 55, columns 8 to 23)
    fetch_expect(2, 23, 8, 1, 1, 1);
    fetch_expect(2, 24, 8, 4, 8, 0);
    fetch_expect(2, 49, 8, 4, 8, 1);
    fetch_expect(2, 48, 8, 8, 8, 0);
    fetch_expect(2, 32, 7, 2, 2, 1);
    fetch_expect(2, 32, 17, 8, 1, 1);
    fetch_expect(2, 32, 8, 8, 1, 0);
    fetch_expect(2, 55, 15, 1, 1, 0);
    fetch_expect(2, 24 - 48, 8, 2, 2, 1);
    fetch_expect(2, 55 + 48, 8, 2, 2, 1);
    fetch_expect(2, 32, 8 - 48, 2, 2, 1);
    fetch_expect(2, 32, 23 + 48, 2, 2, 1);

    // Picture edges: rows above row 0, below row 16H-1, and a negative column
    fetch_expect(0, -1, 0, 1, 1, 1);
    fetch_expect(0, -8, 0, 8, 8, 1);
    fetch_expect(0, 0, 0, 8, 8, 0);
    fetch_expect(0, 0, -1, 2, 2, 1);
    fetch_expect(0, 16, 0, 4, 4, 0);
    fetch_expect(3, 57, 12, 2, 8, 1);
    fetch_expect(3, 56, 12, 4, 8, 0);
    fetch_expect(3, 40, 12, 4, 4, 0);
    fetch_expect(1, 8, 4, 8, 8, 0);
    fetch_expect(1, 36, 4, 8, 4, 0);
    wait_quiet(5000);

    // Producer packets that must not release a waiting read of row 1, columns 12 to 15
    fetch_expect(0, 16, 12, 4, 4, 0);
    expect_waiting(0, 100, "producer 1 has not passed column 15");
    cores[1].send_raw(beats('{KIND_UNIT, KIND_UNIT, KIND_PRODUCER}, '{64'h1, 64'h2, marker_data(1, 0, 40)}, 1));
    cores[1].send_raw(beats('{KIND_PRODUCER, KIND_PRODUCER}, '{marker_data(1, 0, 40), marker_data(1, 0, 40)}, 1));
    cores[1].send_raw(cores[1].single(KIND_PRODUCER, marker_data(2, 0, 40), 1));
    expect_waiting(0, 300, "discarded packets claimed progress for producer 1");
    cores[1].columns(12, 15);
    wait_answers(0);

    // Units of three and five beats, and of mixed kinds, on every lane, each for
    // a slot of its row that is then read back
    foreach (cores[lane]) begin
      position = '0;
      position[51:48] = 4'd3;
      position[62:52] = 11'(floors[lane] + 2);
      cores[lane].send_raw(beats('{KIND_UNIT, KIND_UNIT, KIND_UNIT}, '{64'h5, 64'h6, position}, 1));
      cores[lane].send_raw(beats('{KIND_UNIT, KIND_UNIT, KIND_UNIT, KIND_UNIT, KIND_UNIT},
                                 '{64'h7, 64'h8, 64'h9, position, position}, 1));
      cores[lane].send_raw(beats('{KIND_UNIT, KIND_UNIT, KIND_CONFIG, KIND_UNIT}, '{64'ha, 64'hb, 64'hc, position}, 1));
      cores[lane].send_raw(beats('{KIND_PRODUCER, KIND_UNIT, KIND_UNIT, KIND_UNIT}, '{marker_data(lane, 0, 40), 64'hd, 64'he, position}, 1));
    end
    foreach (cores[lane]) wait_sent(lane);
    cycles(50);
    fetch_expect(0, 3, 2, 1, 1, 0);
    fetch_expect(1, 19, 6, 1, 1, 0);
    fetch_expect(1, 35, 10, 1, 1, 0);
    fetch_expect(2, 35, 10, 1, 1, 0);
    fetch_expect(2, 51, 14, 1, 1, 0);
    fetch_expect(3, 51, 14, 1, 1, 0);

    // Consumer markers that must be discarded, then fetches the old windows answer
    cores[2].bad_consumer_marker(marker_data(2, 0, 30), 2);
    cores[3].bad_consumer_marker(marker_data(2, 0, 30), 1);
    cycles(60);
    fetch_expect(2, 32, 8, 4, 4, 0);
    fetch_expect(3, 40, 12, 2, 2, 0);

    // Configuration after the block is configured, on lane 0 and lane 1
    cores[0].send_raw(cores[0].single(KIND_CONFIG, config_data(8, 1, 1, 1), 1));
    cores[1].send_raw(cores[1].single(KIND_CONFIG, config_data(8, 1, 1, 1), 1));
    wait_sent(0);
    wait_sent(1);
    cycles(60);
    fetch_expect(0, 0, 8, 8, 4, 0);
    fetch_expect(3, 56, 12, 4, 4, 0);
    wait_quiet(5000);

    // Units of column W or more are dropped at the queue head
    cores[3].send_raw(cores[3].unit_packet(8, 44, random_unit()));
    cores[3].send_raw(cores[3].unit_packet(15, 2047, random_unit()));
    wait_sent(3);
    cycles(60);
    fetch_expect(3, 56, 12, 4, 8, 0);

    // Credit violations on every lane while its queue is full behind a stalled
    // unit: producers stop at columns 16, 16, 20 and 24 on the floors of cores 0 to 3.
    cores[0].columns(16, 17);
    cores[1].columns(16, 17);
    cores[2].columns(16, 21);
    cores[3].columns(16, 25);
    foreach (cores[lane]) wait_stall(lane, "a unit waiting for a floor");
    foreach (cores[lane]) begin
      send_now(lane, violation(cores[lane].unit_packet(3, floors[lane] + 6, random_unit())));
      send_now(lane, violation(cores[lane].single(KIND_PRODUCER, marker_data(lane, 0, 40), 1)));
    end
    cycles(60);
    foreach (cores[lane]) expect_stall(lane, 200, "packets sent without credit");
    foreach (cores[lane]) cores[lane].consumer_marker(0, lane, floors[lane] + 5);
    foreach (cores[lane]) wait_sent(lane);
    foreach (cores[lane]) fetch_expect(lane, 16 * lane + 3, floors[lane] + 6, 1, 1, 0);
    fetch_expect(0, 0, 16, 2, 8, 0);
    wait_quiet(5000);

    // Columns W-1 and W: every floor moved right, producers completed to column W-1
    foreach (cores[lane]) cores[lane].consumer_marker(0, lane, 30);
    cores[0].columns(18, 39);
    cores[1].columns(18, 39);
    cores[2].columns(22, 39);
    cores[3].columns(26, 39);
    wait_quiet(20000);
    fetch_expect(2, 32, 32, 8, 8, 0);
    fetch_expect(2, 32, 33, 8, 8, 1);
    fetch_expect(3, 60, 39, 1, 4, 0);
    fetch_expect(3, 60, 40, 1, 4, 1);
    wait_quiet(5000);

    // Every lane sent at least six packets that the block must discard, and
    // lanes 2 and 3 units that it must drop.
    foreach (cores[lane]) begin
      note($sformatf("lane %0d: %0d packets discarded, %0d units dropped", lane, block_model.discarded[lane], block_model.dropped[lane]));
      if (block_model.discarded[lane] < 6) fail($sformatf("bench: lane %0d sent only %0d packets to discard", lane, block_model.discarded[lane]));
    end
    if (block_model.dropped[2] < 1 || block_model.dropped[3] < 2) fail("bench: units to drop were not sent");
  endtask

  // ==========================================================================
  // Run reset: rst_n in mid-traffic, and an access in the first cycle after it
  // ==========================================================================

  task automatic test_reset();
    int rows    [4] = '{0, 1, 2, 3};
    int floors  [4] = '{0, 0, 0, 0};
    int widths  [3] = '{32, 24, 20};
    int units   [3] = '{4, 2, 1};
    int requests[3] = '{4, 3, 2};
    set_random_phases();
    for (int round = 0; round < 3; round++) begin

      // Markers on the pins in every cycle from the last reset cycle on
      if (round == 0) cycles(18);
      else begin
        reset_assert();
        cycles(random_range(16, 40) - 1);
      end
      link(widths[round], 4, units[round], requests[round], round, rows, floors, 1);
      cycles(1);
      reset_release();
      wait_credits(4'hf);

      traffic_settings(10, 10, 10, 1, 8);
      foreach (cores[lane]) begin
        cores[lane].start_producing(round, 2, (lane == round) ? 4 : 0);
        cores[lane].start_consuming(2, 3);
      end
      if (round < 2) cycles(random_range(1500, 2500));
    end
    wait_quiet(30000);
  endtask

  // ==========================================================================
  // Run reset_min: resets of minimum length, from a random state and in each
  // cycle of an elastic-buffer transfer
  // ==========================================================================

  // Short traffic on every lane: fetches that wait for their producers, which
  // then send a few columns. Positions kept across a reset would answer early.
  task automatic short_traffic(int picture);
    foreach (cores[lane]) begin
      cores[lane].fetch(16 * lane, 0, 3, 8);
      cores[lane].fetch(16 * lane + 8, 1, 2, 2);
      cores[lane].fetch(16 * lane, -5, 2, 2);
    end
    cycles(40);
    foreach (cores[lane]) begin
      cores[lane].producer_marker(picture, lane, 0);
      cores[lane].columns(0, 2);
    end
    wait_quiet(4000, 0);
  endtask

  task automatic test_reset_min();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    int lane;
    int offset;
    set_random_phases();
    start_run(MIN_RESET_CYCLES);
    for (int round = 0; round < 30; round++) begin

      // First markers from a cycle after rst_n rises that moves with the round
      cycles(round % 9);
      link(16, 4, random_range(1, 4), random_range(1, 4), (round / 2) % 8, rows, floors, 1 + round % 3);
      wait_credits(4'hf);
      short_traffic((round / 2) % 8);

      // Rounds 0 to 9 reset a request, rounds 10 to 19 a unit beat, in each
      // cycle after the rx_fclk edge that sampled it; the rest in the middle of traffic.
      lane   = round % 4;
      offset = round % 10;
      if (round < 20) begin
        int     sampled;
        longint sample_edge;
        wait_answers(lane);
        wait_sent(lane);
        sampled = (round < 10) ? cores[lane].requests_sampled : cores[lane].beats_sampled;
        if (round < 10) cores[lane].fetch(16 * lane, 0, 8, 8);
        else cores[lane].columns(3, 3);
        while (((round < 10) ? cores[lane].requests_sampled : cores[lane].beats_sampled) == sampled) @(posedge core_clk);
        sample_edge = (round < 10) ? cores[lane].last_request_edges : cores[lane].last_beat_edges;
        while (block_model.edges < sample_edge + offset) @(posedge core_clk);
      end
      else cycles(random_range(0, 200));
      reset_assert();
      foreach (cores[index]) clocks.set_phase(index, random_range(1, 999));
      repeat (MIN_RESET_CYCLES) @(posedge core_clk);
      reset_release();
    end

    bring_up(16, 4, 4, 4, 0, rows, floors, 1);
    short_traffic(0);
    wait_quiet(4000);
  endtask

  // ==========================================================================
  // Run eb_wrap: dense traffic with every rx phase swept and wandering
  // ==========================================================================

  task automatic test_eb_wrap();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    set_random_phases();
    start_run(20);
    bring_up(32, 4, 4, 4, 0, rows, floors);
    traffic_settings(0, 5, 0, 1, 4);
    foreach (cores[lane]) cores[lane].filler = 1;
    start_traffic(3, 0, 3);

    // Wander of E - 4 cycles each way on lanes 0 and 1, a whole period swept on lanes 2 and 3
    clocks.wander(0, -WANDER_PS, 4, 2);
    clocks.wander(1, WANDER_PS, 4, 2);
    clocks.wander(2, 999, 4, 8);
    clocks.wander(3, -999, 4, 8);
    wait_quiet(40000);
    foreach (cores[lane])
      if (!clocks.phase_reached(lane)) fail($sformatf("bench: lane %0d phase wander not finished with the traffic", lane));
  endtask

  // ==========================================================================
  // Run order: consumer marker behind requests, progress behind a busy bank,
  // units and reads ahead of a core's row, the ring wrap, picture order, the
  // producers' turns at a bank and consumer markers in arrival order
  // ==========================================================================

  // Core 2 queues a 5x5 read behind a burst, then raises its floor past the
  // columns read while producer 1 waits to overwrite their slots.
  task automatic order_marker_behind_requests();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{100, 100, 10, 100};
    int burst  [4][2] = '{'{8, 8}, '{8, 4}, '{4, 8}, '{4, 4}};
    int floor;
    bring_up(64, 4, 4, 4, 0, rows, floors);
    cores[1].producer_marker(0, 1, 0);
    cores[1].columns(0, 25);
    cores[1].column_units(26);
    floor = 10;
    foreach (burst[index]) begin
      wait_stall(1, $sformatf("column %0d waiting for floor %0d of core 2", floor + 16, floor));
      expect_stall(1, 100, $sformatf("column %0d waiting for floor %0d of core 2", floor + 16, floor));
      cores[2].fetch(24, floor, burst[index][0], burst[index][1]);
      cores[2].fetch(24, floor, 5, 5);
      cores[2].consumer_marker(0, 2, floor + 5);
      wait_answers(2);

      // Producer 1 moves on to the next stall, five columns on
      cores[1].producer_marker(0, 1, floor + 17);
      cores[1].columns(floor + 17, floor + 20);
      cores[1].column_units(floor + 21);
      floor += 5;
      cores[2].fetch(24, floor + 7, 4, 8);
    end
    wait_answers(2);
  endtask

  // Core 0 holds bank 0 with one-column bursts while the last unit of a column
  // and the producer marker behind it arrive, and a read of that unit waits.
  task automatic order_progress_behind_bank();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{36, 36, 100, 100};
    int column;
    int pulses;
    int answered;
    bring_up(128, 4, 4, 4, 0, rows, floors);
    cores[0].producer_marker(0, 0, 0);
    cores[0].columns(0, 49);
    wait_quiet(20000);
    for (int round = 0; round < 24; round++) begin
      column = 50 + 2 * round;
      for (int y = 0; y < 15; y++) cores[0].unit(y, column, random_unit());
      wait_sent(0);
      cycles(40);
      for (int request = 0; request < 3; request++) cores[0].fetch(0, column - 2, 1, 8);
      cores[0].fetch(15, column, 1, 1);
      cycles(round);
      cores[0].unit(15, column, random_unit());
      cores[0].producer_marker(0, 0, column + 1);
      cores[0].columns(column + 1, column + 1);
      wait_answers(0);
      wait_sent(0);
      cores[0].consumer_marker(0, 0, 38 + 2 * round);
      cores[1].consumer_marker(0, 1, 38 + 2 * round);
    end
    wait_quiet(5000);

    // Reads of bank 0 in every cycle for 256 cycles: a write that has waited
    // four cycles still takes the bank, so column 98 is written during them.
    pulses = block_model.unit_pulses[0];
    answered = block_model.answered[0];
    for (int request = 0; request < 32; request++) cores[0].fetch(0, 96, 1, 8);
    cycles(20);
    cores[0].column_units(98);
    while (block_model.answered[0] < answered + 24) @(posedge core_clk);
    if (block_model.unit_pulses[0] - pulses < 16 || cores[0].producer_queue.size() != 0)
      fail($sformatf("lane 0: %0d of 16 units written during reads of their bank", block_model.unit_pulses[0] - pulses));
    cores[0].producer_marker(0, 0, 99);
    cores[0].fetch(8, 98, 1, 8);
    wait_quiet(5000);
  endtask

  // Picture of eight CTU rows, 16 columns: a unit ahead of its target core's
  // row waits, a read of a row not yet started waits, units cross from lane 3
  // to lane 0 and back, and a producer on the next picture has passed the last.
  task automatic order_rows_ahead();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    bring_up(16, 8, 4, 4, 0, rows, floors);
    for (int lane = 0; lane < 4; lane++) begin
      cores[lane].producer_marker(0, lane, 0);
      cores[lane].columns(0, 15);
    end
    wait_stall(3, "a unit of row 3 for core 0, which has not entered row 4");
    expect_stall(3, 200, "a unit of row 3 for core 0, which has not entered row 4");

    // Producers 0 to 2 open rows 4 to 6, whose units wait for cores that have
    // not entered those rows; every window still holds what it held.
    for (int lane = 0; lane < 3; lane++) begin
      cores[lane].producer_marker(0, lane + 4, 0);
      cores[lane].columns(0, 1);
      wait_stall(lane, $sformatf("a unit of row %0d for a core that has not entered it", lane + 4));
    end
    for (int x0 = 0; x0 < 16; x0 += 8) begin
      for (int y0 = 0; y0 < 24; y0 += 8) fetch_expect(0, y0, x0, 8, 8, 0);
      for (int y0 = 8; y0 < 40; y0 += 8) fetch_expect(1, y0, x0, 8, 8, 0);
      for (int y0 = 24; y0 < 48; y0 += 8) fetch_expect(2, y0, x0, 8, 8, 0);
      fetch_expect(3, 40, x0, 8, 8, 0);
    end
    foreach (cores[lane]) wait_answers(lane);

    // Core 0 enters row 4: the waiting units of row 3 land in its window
    cores[0].consumer_marker(0, 4, 0);
    wait_sent(3);
    fetch_expect(0, 56, 0, 8, 8, 0);
    fetch_expect(0, 56, 8, 8, 8, 0);
    fetch_expect(0, 64, 0, 4, 4, 0);
    expect_waiting(0, 300, "producer 0 has not passed column 3 of row 4");

    // Core 1 enters row 5, producer 0 completes row 4
    cores[1].consumer_marker(0, 5, 0);
    cores[0].columns(2, 15);
    wait_answers(0);
    fetch_expect(3, 64, 0, 8, 8, 0);
    fetch_expect(3, 64, 8, 8, 8, 0);
    fetch_expect(1, 72, 0, 8, 8, 0);
    fetch_expect(1, 96, 0, 4, 4, 0);
    expect_waiting(1, 300, "producer 2 has not passed column 3 of row 6");

    // Rest of row 6 sent without markers, then producer 2 moves to picture 1
    cores[2].consumer_marker(0, 6, 0);
    cores[3].consumer_marker(0, 7, 0);
    for (int x = 2; x < 16; x++) cores[2].column_units(x);
    wait_sent(2);
    expect_waiting(1, 300, "producer 2 has not passed column 3 of row 6");
    cores[2].producer_marker(1, 2, 0);
    wait_answers(1);
    fetch_expect(2, 96, 0, 8, 8, 0);
    fetch_expect(3, 104, 8, 8, 8, 0);
    wait_quiet(5000);
  endtask

  // One core stays on its picture while the others move to the next one, so
  // the units of its neighbours' rows for it wait at their queue heads and its
  // window keeps the picture it is reading. Each core stays behind once.
  task automatic order_neighbours_behind();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    int behind [4] = '{3, 0, 1, 2};
    int stay;
    int top;
    int bottom;
    bring_up(16, 4, 4, 4, 0, rows, floors);
    foreach (cores[lane]) begin
      cores[lane].producer_marker(0, lane, 0);
      cores[lane].columns(0, 15);
    end
    wait_quiet(10000);
    for (int pass = 0; pass < 4; pass++) begin
      stay = behind[pass];
      foreach (cores[lane])
        if (lane != stay) begin
          cores[lane].consumer_marker(pass + 1, lane, 0);
          cores[lane].producer_marker(pass + 1, lane, 0);
          cores[lane].columns(0, 0);
        end
      foreach (cores[lane])
        if (lane == stay - 1 || lane == stay + 1)
          wait_stall(lane, $sformatf("units of picture %0d for core %0d, still on picture %0d", pass + 1, stay, pass));
      top    = (stay == 0) ? 0 : 16 * stay - 8;
      bottom = (stay == 3) ? 63 : 16 * stay + 23;
      for (int y0 = top; y0 <= bottom; y0 += 8)
        for (int x0 = 0; x0 < 16; x0 += 8) fetch_expect(stay, y0, x0, 8, 8, 0);
      wait_answers(stay);
      cores[stay].consumer_marker(pass + 1, stay, 0);
      cores[stay].producer_marker(pass + 1, stay, 0);
      cores[stay].columns(0, 15);
      foreach (cores[lane])
        if (lane != stay) cores[lane].columns(1, 15);
      wait_quiet(10000);
    end
  endtask

  // Cores on rows 4 to 7 while rows 0 to 3 are produced: every target of rows
  // 0 to 3 is behind its core and dropped, except row 3's lower half for core 0.
  task automatic order_rows_behind();
    int rows   [4] = '{4, 5, 6, 7};
    int floors [4] = '{0, 0, 0, 0};
    bring_up(16, 8, 4, 4, 0, rows, floors);
    foreach (cores[lane]) begin
      cores[lane].producer_marker(0, lane, 0);
      cores[lane].columns(0, 15);
    end
    wait_quiet(10000);
    foreach (cores[lane]) begin
      cores[lane].producer_marker(0, lane + 4, 0);
      cores[lane].columns(0, 15);
    end
    wait_quiet(10000);
    for (int x0 = 0; x0 < 16; x0 += 8)
      foreach (cores[lane])
        for (int y0 = 16 * (lane + 4) - 8; y0 < 16 * (lane + 4) + 24 && y0 < 128; y0 += 8)
          fetch_expect(lane, y0, x0, 8, 8, 0);
    wait_quiet(5000);
  endtask

  // The lane's packets sent and its unit credits back, so its last unit is written
  task automatic wait_written(int lane, string what, int timeout);
    int waited;
    waited = 0;
    while (!(cores[lane].producer_queue.size() == 0 && cores[lane].current == null && !cores[lane].pin_ctrl[0]
             && cores[lane].unit_credits == unit_limit) && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited == timeout) fail($sformatf("lane %0d: %s, not written within %0d cycles", lane, what, timeout));
  endtask

  // Window k of a core on row R gets units from the producers of rows R-1
  // (lower half), R (its own) and R+1 (upper half). Each producer is first
  // the only one with a write for its bank right after a write of another,
  // in every order of two and at both banks. Then all three send only units
  // of window k at odd columns, which the free order inside a CTU allows, so
  // their writes queue at one bank while no read uses it.
  task automatic order_bank_turns();
    int rows   [4];
    int floors [4] = '{0, 0, 0, 0};
    int turns  [7] = '{0, 2, 1, 0, 1, 2, 0};
    int low    [3] = '{8, 0, 0};
    int high   [3] = '{15, 15, 7};
    int source [3];
    int next_y [3];
    int pulses [3];
    int waited [3];
    bit sent   [3][16][16];
    int longest;
    int window_row;
    int lane;
    int y;
    longest = 0;
    for (int window = 0; window < 4; window++) begin
      window_row = window + 4;
      source[0]  = (window + 3) % 4;
      source[1]  = window;
      source[2]  = (window + 1) % 4;
      foreach (rows[index]) rows[index] = window_row - 1 + (index - source[0] + 4) % 4;
      foreach (sent[index, row, column]) sent[index][row][column] = 0;
      if (window > 0) apply_reset(16);
      bring_up(16, 10, 4, 4, 0, rows, floors);
      foreach (source[index]) cores[source[index]].producer_marker(0, rows[source[index]], 0);

      // One unit at a time, column 0 for the even bank and column 1 for the odd
      for (int x = 0; x < 2; x++) begin
        foreach (next_y[index]) next_y[index] = low[index];
        foreach (turns[step]) begin
          lane = source[turns[step]];
          y    = next_y[turns[step]];
          cores[lane].unit(y, x, random_unit());
          sent[turns[step]][y][x] = 1;
          next_y[turns[step]]++;
          wait_written(lane, $sformatf("unit of row %0d column %0d, the only write for bank %0d", y, x, 2 * window + x), 200);
        end
      end

      // Units of window k at odd columns 3 to 15 from all three producers,
      // each backlogged producer timed between its unit credits
      foreach (source[index]) begin
        for (int x = 3; x < 16; x += 2)
          for (int row = low[index]; row <= high[index]; row++) begin
            cores[source[index]].send_raw(cores[source[index]].unit_packet(row, x, random_unit()));
            sent[index][row][x] = 1;
          end
        pulses[index] = block_model.unit_pulses[source[index]];
        waited[index] = 0;
      end
      while (cores[source[0]].producer_queue.size() + cores[source[1]].producer_queue.size()
             + cores[source[2]].producer_queue.size() != 0) begin
        @(posedge core_clk);
        foreach (source[index]) begin
          lane = source[index];
          if (block_model.unit_pulses[lane] != pulses[index] || cores[lane].producer_queue.size() == 0 || cores[lane].unit_credits != 0)
            waited[index] = 0;
          else waited[index]++;
          pulses[index] = block_model.unit_pulses[lane];
          if (waited[index] > longest) longest = waited[index];
          if (waited[index] == TURN_CYCLES)
            fail($sformatf("lane %0d: no unit credit for %0d cycles while its units wait for bank %0d", lane, TURN_CYCLES, 2 * window + 1));
        end
      end

      // Rest of the CTU from every producer, then the whole window read back
      foreach (source[index]) begin
        lane = source[index];
        for (int x = 0; x < 16; x++)
          for (int row = 0; row < 16; row++)
            if (!sent[index][row][x]) cores[lane].send_raw(cores[lane].unit_packet(row, x, random_unit()));
        foreach (cores[lane].next_column[row]) cores[lane].next_column[row] = 16;
        cores[lane].producer_marker(0, rows[lane], 16);
      end
      wait_quiet(10000);
      for (int y0 = 16 * window_row - 8; y0 < 16 * window_row + 24; y0 += 8)
        for (int x0 = 0; x0 < 16; x0 += 8) fetch_expect(window, y0, x0, 8, 8, 0);
      wait_quiet(5000);
    end
    note($sformatf("longest wait for a unit credit while backlogged at a shared bank: %0d cycles", longest));
  endtask

  task automatic test_order();
    set_random_phases();
    start_run(20);
    order_marker_behind_requests();
    apply_reset(16);
    order_progress_behind_bank();
    apply_reset(16);
    order_rows_ahead();
    apply_reset(16);
    order_neighbours_behind();
    apply_reset(16);
    order_rows_behind();
    apply_reset(16);
    order_bank_turns();
    apply_reset(16);
    marker_order_directed();
    marker_order_traffic();
  endtask

  // ==========================================================================
  // Run deadlock: producers feeding one window 32 and 64 columns apart
  // ==========================================================================

  task automatic test_deadlock();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{100, 100, 48, 100};
    int sent   [4] = '{0, 0, 0, 0};
    int pulses;
    set_random_phases();
    start_run(20);
    bring_up(128, 4, 4, 4, 0, rows, floors);
    for (int lane = 1; lane < 4; lane++) cores[lane].producer_marker(0, lane, 0);

    // Wavefront of two CTUs: row 2 runs 32 columns behind row 1, row 3 behind row 2
    for (int step = 0; step < 12000 && !(sent[1] == 65 && sent[2] == 33 && sent[3] == 1); step++) begin
      @(posedge core_clk);
      for (int lane = 1; lane < 4; lane++)
        if (cores[lane].producer_queue.size() == 0 && (lane == 1 || sent[lane] + 32 < sent[lane - 1])) begin
          cores[lane].columns(sent[lane], sent[lane]);
          sent[lane]++;
        end
    end
    if (sent[1] != 65 || sent[2] != 33 || sent[3] != 1)
      fail($sformatf("bench: producers at columns %0d, %0d and %0d, expected 65, 33 and 1", sent[1], sent[2], sent[3]));
    wait_sent(2);
    wait_sent(3);
    wait_stall(1, "column 64 waiting for floor 48 of core 2");

    // The block stalls producer 1 at column 64 and answers what it may
    fetch_expect(2, 24, 48, 8, 8, 0);
    fetch_expect(2, 24, 56, 8, 8, 0);
    fetch_expect(2, 32, 0, 8, 8, 1);
    pulses = block_model.unit_pulses[1];
    expect_stall(1, 1500, "column 64 waiting for floor 48 of core 2");
    note($sformatf("producer 1 stalled at column 64, producer 2 at column %0d, producer 3 at column %0d, for 1500 cycles",
                   sent[2] - 1, sent[3] - 1));

    // Released by moving the floor, then rows 2 and 3 brought up to the window
    cores[2].consumer_marker(0, 2, 64);
    cores[1].columns(65, 79);
    for (int lane = 2; lane < 4; lane++) cores[lane].columns(sent[lane], 79);
    wait_quiet(20000);
    if (block_model.unit_pulses[1] == pulses) fail("lane 1: no unit credit after the floor moved");

    // Every word of the window of core 2
    for (int y0 = 24; y0 < 56; y0 += 8)
      for (int x0 = 64; x0 < 80; x0 += 8) fetch_expect(2, y0, x0, 8, 8, 0);
    wait_quiet(5000);
  endtask

  // ==========================================================================
  // Run picture: picture boundaries, and rows 0 and H-1 and column W-1
  // ==========================================================================

  task automatic test_picture();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    int high   [4] = '{124, 125, 126, 123};
    int right  [4] = '{1904, 1904, 1904, 1904};

    // Ten pictures of 12 columns, so picture numbers wrap past 7
    set_random_phases();
    start_run(20);
    bring_up(12, 4, 4, 4, 0, rows, floors);
    traffic_settings(10, 10, 10, 1, 5);
    start_traffic(10, 0, 2);
    wait_quiet(60000);

    // Largest picture: rows 123 to 126 of 127 and columns 1904 to 1919 of 1920
    apply_reset(16);
    bring_up(1920, 127, 2, 3, 5, high, right);
    foreach (cores[lane]) begin
      cores[lane].producer_marker(5, high[lane], 1904);
      cores[lane].columns(1904, 1919);
    end
    wait_quiet(20000);
    fetch_expect(2, 2024, 1912, 8, 8, 0);
    fetch_expect(2, 2028, 1912, 2, 8, 1);
    fetch_expect(2, 2008, 1904, 8, 8, 0);
    fetch_expect(0, 1976, 1904, 8, 8, 0);
    fetch_expect(0, 2000, 1912, 8, 8, 0);
    fetch_expect(3, 1984, 1904, 8, 8, 0);
    fetch_expect(1, 1992, 1904, 8, 8, 0);
    fetch_expect(1, 2016, 1912, 8, 8, 0);
    cores[2].consumer_marker(5, 126, 1908);
    fetch_expect(2, 2024, 1916, 4, 4, 0);
    fetch_expect(2, 2024, 1917, 4, 4, 1);
    fetch_expect(2, 2031, 1919, 1, 1, 0);
    wait_quiet(5000);
  endtask

  // ==========================================================================
  // Run marker_order: consumer markers that follow waiting markers, with
  // requests between them
  // ==========================================================================

  // The lane's next requests (r), consumer markers (m) or both in one cycle
  // (b), in the order given, on consecutive rx_fclk edges
  task automatic expect_back_to_back(int lane, string kinds);
    int waited;
    bit request;
    bit marker;
    waited = 0;
    while (cores[lane].traced.size() < kinds.len() && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (cores[lane].traced.size() != kinds.len()) begin
      fail($sformatf("bench: core %0d sent %0d of its %0d requests and markers", lane, cores[lane].traced.size(), kinds.len()));
      return;
    end
    foreach (cores[lane].traced[index]) begin
      request = kinds[index] == "r" || kinds[index] == "b";
      marker  = kinds[index] == "m" || kinds[index] == "b";
      if (cores[lane].traced[index].request != request || cores[lane].traced[index].marker != marker
          || cores[lane].traced[index].rx_edge != cores[lane].traced[0].rx_edge + index)
        fail($sformatf("bench: core %0d sent item %0d of %s at rx_fclk edge %0d (request %0d marker %0d), not on the edge after the one before",
                       lane, index, kinds, cores[lane].traced[index].rx_edge - cores[lane].traced[0].rx_edge,
                       cores[lane].traced[index].request, cores[lane].traced[index].marker));
    end
    cores[lane].traced.delete();
  endtask

  // The model's answer for a tag still due, as the case states it
  task automatic expect_model_answer(int lane, int tag, bit err, int picture, int x0, int x1);
    int found;
    found = -1;
    foreach (block_model.answers[lane][index])
      if (block_model.answers[lane][index].tag == tag) found = index;
    if (found < 0) begin
      fail($sformatf("bench: lane %0d has no answer due for tag %0d", lane, tag));
      return;
    end
    if (block_model.answers[lane][found].err != err
        || (!err && (block_model.answers[lane][found].picture != (picture & 7) || block_model.answers[lane][found].x0 != x0
                     || block_model.answers[lane][found].x1 != x1)))
      fail($sformatf("bench: lane %0d tag %0d expected as err %0d picture %0d columns %0d..%0d, the model has err %0d picture %0d columns %0d..%0d",
                     lane, tag, err, picture & 7, x0, x1, block_model.answers[lane][found].err, block_model.answers[lane][found].picture,
                     block_model.answers[lane][found].x0, block_model.answers[lane][found].x1));
  endtask

  // Core 0 on picture 6 reads 8x8 units, moves to picture 7, reads 4x4 units
  // of picture 7 and repeats the marker, all on consecutive rx_fclk edges.
  // The 4x4 read is checked against picture 7 and waits for its units.
  // Then the floor rises to 4 and 5 with a read of columns 12 to 19 between,
  // and to 6 in the cycle of a read from column 5, which counts as earlier,
  // while column 21 waits to overwrite the slots of column 5.
  task automatic marker_order_directed();
    int rows   [4] = '{0, 1, 2, 3};
    int floors [4] = '{0, 0, 0, 0};
    int picture;
    picture = 6;
    bring_up(64, 1, 4, 4, picture, rows, floors);
    cores[0].producer_marker(picture, 0, 0);
    cores[0].columns(0, 7);
    wait_quiet(10000);

    // Marker repeated behind a read of the next picture
    cores[0].overlap_markers = 1;
    cores[0].tracing         = 1;
    cores[0].next_tag        = 1;
    cores[0].fetch(0, 0, 8, 8);
    cores[0].consumer_marker(picture + 1, 0, 0);
    cores[0].fetch(0, 0, 4, 4);
    cores[0].consumer_marker(picture + 1, 0, 0);
    expect_back_to_back(0, "rmrm");
    expect_model_answer(0, 2, 0, picture + 1, 0, 3);
    for (int lane = 1; lane < 4; lane++) cores[lane].consumer_marker(picture + 1, lane, 0);
    cycles(100);
    cores[0].producer_marker(picture + 1, 0, 0);
    cores[0].columns(0, 3);
    wait_quiet(10000);

    // Floor raised twice with a read between that only the first floor admits
    cores[0].fetch(0, 0, 8, 8);
    cores[0].consumer_marker(picture + 1, 0, 4);
    cores[0].fetch(0, 12, 8, 8);
    cores[0].consumer_marker(picture + 1, 0, 5);
    expect_back_to_back(0, "rmrm");
    expect_model_answer(0, 4, 0, picture + 1, 12, 19);
    cycles(100);
    cores[0].columns(4, 19);
    wait_quiet(10000);

    // Floor raised in the cycle of a read that the new floor would refuse
    cores[0].columns(20, 21);
    wait_stall(0, "column 21 waiting for floor 6");
    cores[0].share_percent = 100;
    cores[0].fetch(0, 5, 8, 8);
    cores[0].consumer_marker(picture + 1, 0, 6);
    expect_back_to_back(0, "b");
    expect_model_answer(0, 5, 0, picture + 1, 5, 12);
    wait_quiet(10000);
    cores[0].share_percent   = 0;
    cores[0].tracing         = 0;
    cores[0].overlap_markers = 0;
  endtask

  // Every core raises or repeats its marker while its reads are outstanding,
  // sends reads that only the newest marker admits, and shares a cycle
  // between a marker and the request just ahead of it. Each round starts
  // from a reset with new rx phases.
  task automatic marker_order_traffic();
    int rows     [4] = '{0, 1, 2, 3};
    int floors   [4] = '{0, 0, 0, 0};
    int widths   [2] = '{32, 24};
    int units    [2] = '{4, 2};
    int requests [2] = '{4, 3};
    int pictures [2] = '{3, 2};
    int markers;
    int repeats;
    int behind;
    int shared;
    markers = block_model.markers_behind_reads;
    repeats = block_model.repeats_behind_reads;
    behind  = block_model.requests_behind_markers;
    for (int round = 0; round < 2; round++) begin
      reset_assert();
      set_random_phases();
      repeat (MIN_RESET_CYCLES) @(posedge core_clk);
      reset_release();
      bring_up(widths[round], 4, units[round], requests[round], round, rows, floors);
      traffic_settings(5 * round, 10, 25, 1, 8);
      foreach (cores[lane]) begin
        cores[lane].overlap_markers = 1;
        cores[lane].repeat_percent  = 20;
        cores[lane].share_percent   = 30;
        cores[lane].start_producing(round, pictures[round], round);
        cores[lane].start_consuming(pictures[round], 3);
      end
      wait_quiet(30000);
    end
    foreach (cores[lane]) cores[lane].overlap_markers = 0;

    // Cases seen in the random rounds
    markers = block_model.markers_behind_reads - markers;
    repeats = block_model.repeats_behind_reads - repeats;
    behind  = block_model.requests_behind_markers - behind;
    shared  = 0;
    foreach (cores[lane]) shared += cores[lane].shared_markers;
    note($sformatf("%0d markers behind reads, %0d of them repeats after requests, %0d requests behind a waiting marker, %0d markers sharing a request's cycle",
                   markers, repeats, behind, shared));
    if (repeats < 100 || behind < 500 || shared < 20) fail("bench: too few markers overlapped with reads");
  endtask

  task automatic test_marker_order();
    set_random_phases();
    start_run(20);
    marker_order_directed();
    marker_order_traffic();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Cycles each run takes, with room for the slowest seed
  function automatic longint watchdog_for(string name);
    case (name)
      "latency":                                      return 20000;
      "traffic", "errors", "eb_wrap", "startup":      return 40000;
      "marker_order":                                 return 40000;
      "order":                                        return 100000;
      "workload", "deadlock", "picture":              return 50000;
      default:                                        return 80000;
    endcase
  endfunction

  task automatic run_selected();
    case (test_name)
      "traffic":  test_traffic();
      "workload": test_workload();
      "latency":  test_latency();
      "startup":  test_startup();
      "config":   test_config();
      "errors":   test_errors();
      "reset":    test_reset();
      "reset_min": test_reset_min();
      "eb_wrap":  test_eb_wrap();
      "order":    test_order();
      "deadlock": test_deadlock();
      "picture":  test_picture();
      "marker_order": test_marker_order();
      default:    fail($sformatf("bench: no run named %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    block_model.finish_check();
    foreach (cores[lane])
      if (!cores[lane].quiet())
        fail($sformatf("core %0d still holds packets or requests it could not send", lane));
    if (measures_latency) begin
      if (block_model.latency_count == 0) fail("bench: no request latency was measured");
      $display("FIGURE read_latency_cycles %0d", block_model.latency_worst);
      note($sformatf("%0d conflict-free requests measured", block_model.latency_count));
    end
    note($sformatf("%0d words checked, %0d error answers", block_model.checked_words, block_model.error_words));
    note($sformatf("%0d words held to odd parity, %0d with an even group", block_model.parity_words, block_model.parity_misses));
    if (block_model.failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in run %s", block_model.failures, test_name);
    $finish;
  endtask

  // Watchdog
  initial begin
    cycles(1);
    cycles(int'(watchdog_cycles));
    fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin
    rst_n            = 0;
    test_mode        = 0;
    test_name        = "traffic";
    seed             = 1;
    watchdog_cycles  = 200000;
    measures_latency = 0;
    unit_limit       = 0;
    request_limit    = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_cycles = watchdog_for(test_name);
    block_model = new();
    foreach (cores[lane]) cores[lane] = new(lane, block_model);
    run_selected();
    finish_run();
  end

endmodule
