`timescale 1ns / 1ps

// Self-checking testbench of bcu_top, driven by the reference model's vectors in tests/cases

module bcu_top_tb;

  localparam int NUM_TILES = 16;
  localparam int SCAN_CHAINS = 12 + 4 * NUM_TILES;
  localparam int RETURN_HOP = NUM_TILES + 1;
  localparam int RING_LATENCY = NUM_TILES + 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CORE_WAIT_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_WAIT_CYCLES = 6;

  // Edges after a reset's release at which the first transfer can be taken, the later one when the
  // synchronizer's first stage resolves late (E1 is the first edge after the release)
  localparam int CORE_FIRST_EDGE = 6;
  localparam int CORE_LATE_EDGE = 7;
  localparam int RING_FIRST_EDGE = 5;

  // 100 MHz within 0.3%, so the ring's phase drifts across the core clock
  localparam real RING_PERIOD_NS = 9.97;

  localparam int MAX_ITEMS = 512;
  localparam int MAX_BLOCKS = 64;
  localparam int MAX_WRITES = 1024;
  localparam int MAX_SEGMENTS = 16;
  localparam int NEVER = 32'h7fff_ffff;

  localparam logic [15:0] TAG_END = 16'hffff;
  localparam logic [15:0] TAG_SEGMENT = 16'h5e00;
  localparam logic [15:0] TAG_FIRST = 16'hd001;
  localparam logic [15:0] TAG_DATA = 16'hd000;
  localparam logic [7:0] TAG_CONSTANT = 8'hc0;

  localparam int ADDRESS_RECIP_HI = 'h20;
  localparam int ADDRESS_JOB = 'h40;
  localparam int ADDRESS_STATUS = 'h41;
  localparam int ADDRESS_MODULUS = 'h00;
  localparam int ADDRESS_MU_LO = 'h01;
  localparam int ADDRESS_MU_HI = 'h02;
  localparam int ADDRESS_CORR = 'h20;
  localparam int ADDRESS_CTRL = 'h00;

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_WAIT,
    READY_HOLD
  } ready_mode_t;

  typedef struct packed {
    logic         is_const;
    logic         first;
    logic [5:0]   limbs;
    logic [6:0]   address;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic        idle;
    logic [31:0] id;
    logic [47:0] frame;
  } ring_entry_t;

  typedef struct packed {
    logic [31:0] id;
    logic [31:0] entry;
    logic [47:0] frame;
  } ring_sent_t;

  // Ports

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_ready;
  logic [255:0]            in_data = '0;
  logic                    in_const = 1'b0;
  logic [6:0]              in_addr = '0;
  logic                    out_valid;
  logic                    out_ready = 1'b0;
  logic [32*NUM_TILES-1:0] out_data;
  logic                    ring_in_valid = 1'b0;
  logic [47:0]             ring_in_data = '0;
  logic                    ring_out_valid;
  logic [47:0]             ring_out_data;
  logic [SCAN_CHAINS-1:0]  scan_out;

  bcu_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_const      (in_const),
    .in_addr       (in_addr),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out)
  );

  // Clocks

  real clk_period_ns = 1.0;
  int  seed = 1;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : ring_clock
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    #(0.37 + 0.731 * (phase_seed % 13));
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Random numbers

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Verdict

  int    errors = 0;
  string first_error = "";
  int    cycle = 0;
  int    ring_cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, %0t)", message, cycle, ring_cycle, $realtime);
    $error("%s", message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic note(input string message);
    $display("note: %s (core cycle %0d)", message, cycle);
  endtask

  // Case vectors

  logic [271:0] stream_memory [MAX_ITEMS];
  logic [511:0] expect_memory [MAX_BLOCKS * 16];
  logic [47:0]  ring_memory [MAX_WRITES];

  string case_name = "";
  beat_t case_items [MAX_ITEMS];
  int    case_item_block [MAX_ITEMS];
  int    case_item_count = 0;
  int    case_segment_start [MAX_SEGMENTS + 1];
  int    case_segment_count = 0;
  int    case_block_start [MAX_BLOCKS];
  int    case_block_end [MAX_BLOCKS];
  int    case_block_count = 0;
  int    case_limbs = 1;

  // Core side state

  beat_t        source_queue [$];
  logic [511:0] block_expect_queue [$];
  string        block_label_queue [$];
  int           block_probe_queue [$];
  logic [511:0] expect_queue [$];
  string        expect_label_queue [$];
  int           expect_block_queue [$];
  int           expect_probe_queue [$];

  bit          source_presenting = 1'b0;
  bit          source_flush_request = 1'b0;
  int          source_stop_at = NEVER;
  int          source_gap_percent = 0;
  ready_mode_t sink_mode = READY_HIGH;
  int          sink_low_percent = 50;
  int          sink_low_cycles = 0;
  int          sink_hold_at = 0;

  int accepted_beats = 0;
  int constants_accepted = 0;
  int blocks_completed = 0;
  int in_block_beats = 0;
  int last_accept_cycle = -1;
  int out_beats = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int core_release_cycle = -1000;
  int glitch_percent = 20;

  // Latency from the limb buffer read of a coefficient's last residue to out_valid. With the input stage
  // empty and the core ready, a block's last beat accepted at edge A is taken at A + 1 and written at A + 2,
  // so the first read of the bank is at A + 3 at the earliest and read n at A + 3 + n. Counted from there,
  // each figure is an upper bound.
  localparam int LATENCY_LIMIT = 20;

  bit latency_armed = 1'b0;
  int latency_block_end = -1;
  int latency_beats = 0;
  int latency_max = -1;
  int latency_min = NEVER;
  int latency_stalls = 0;
  int out_first_seen = -1;

  // Beats are numbered in the order the port accepts them. The core has taken every beat below
  // taken_floor, as the bench can tell from in_ready and from the results.
  int taken_floor = 0;
  int block_serial = 0;
  int fill_block = -1;
  int block_first_beat [int];
  int block_last_beat [int];

  bit           port_checks = 1'b0;
  bit           hold_pending = 1'b0;
  logic [511:0] held_data = '0;

  // Ring side state

  ring_entry_t ring_tx_queue [$];
  ring_sent_t  ring_outstanding [$];
  logic [47:0] ring_response [int];
  realtime     ring_entry_time [int];
  logic [47:0] ring_dropped_frame [int];
  logic [31:0] shadow [int];
  int          ring_next_id = 0;
  int          ring_frames_out = 0;
  int          ring_release_cycle = -1000;
  bit          ring_port_checks = 1'b0;
  bit          verbose = 1'b0;

  // Input source, output sink and scoreboard

  task automatic drive_idle_input();
    in_valid <= 1'b0;
    in_const <= next_random() % 2 == 1;
    in_addr <= 7'(next_random());
    in_data <= {8{next_random()}};
  endtask

  task automatic report_mismatch(input string label, input logic [511:0] expected, input logic [511:0] seen);
    string tiles = "";
    for (int i = 0; i < NUM_TILES; i++)
      if (expected[32*i +: 32] !== seen[32*i +: 32])
        tiles = {tiles, $sformatf(" tile %0d expected %08h seen %08h;", i, expected[32*i +: 32], seen[32*i +: 32])};
    fail($sformatf("%s:%s", label, tiles));
  endtask

  // The head register loaded at the edge before out_valid was first seen
  task automatic measure_latency();
    int read_edge = latency_block_end + 3 + (latency_beats + 1) * case_limbs - 1;
    int latency = out_first_seen - 1 - read_edge;
    if (latency > latency_max)
      latency_max = latency;
    if (latency < latency_min)
      latency_min = latency;
    latency_beats++;
  endtask

  always @(posedge clk) begin : core_process
    beat_t        beat;
    logic [511:0] expected;
    string        label;
    int           block;
    int           since_release;
    bit           accepted;
    bit           taken;
    int           probe;

    cycle++;
    since_release = cycle - core_release_cycle;

    // Ports in reset and in the edges before the first transfer
    if (port_checks && !rst_n) begin
      if (in_ready)
        fail("in_ready is 1 during the core reset");
      if (out_valid)
        fail("out_valid is 1 during the core reset");
    end
    if (port_checks && rst_n && since_release < CORE_FIRST_EDGE && in_ready)
      fail($sformatf("in_ready is 1 at edge %0d after the core reset's release, before edge %0d", since_release,
                     CORE_FIRST_EDGE));

    // Input stage, whose in_ready is 0 exactly while it holds two beats
    if (port_checks && rst_n && since_release >= CORE_FIRST_EDGE) begin
      if (!in_ready) begin
        if (since_release > CORE_LATE_EDGE && accepted_beats - taken_floor < 2)
          fail($sformatf("in_ready is 0 with at most %0d beats in the input stage", accepted_beats - taken_floor));
        if (accepted_beats - taken_floor > 2)
          taken_floor = accepted_beats - 2;
      end else if (accepted_beats - taken_floor > 1) begin
        taken_floor = accepted_beats - 1;
      end
    end

    // Input handshake
    accepted = in_valid && in_ready;
    if (accepted) begin
      if (source_queue.size() == 0) begin
        fail("a beat was accepted with none presented");
      end else begin
        beat = source_queue.pop_front();
        last_accept_cycle = cycle;
        if (beat.is_const) begin
          constants_accepted++;
        end else begin
          if (beat.first) begin
            fill_block = block_serial;
            block_serial++;
            in_block_beats = 0;
            block_first_beat[fill_block] = accepted_beats;
            for (int c = 0; c < 16; c++) begin
              expect_queue.push_back(block_expect_queue.pop_front());
              expect_label_queue.push_back(block_label_queue.pop_front());
              expect_block_queue.push_back(fill_block);
              expect_probe_queue.push_back(block_probe_queue.pop_front());
            end
          end
          in_block_beats++;
          if (in_block_beats == 2 * int'(beat.limbs)) begin
            in_block_beats = 0;
            blocks_completed++;
            block_last_beat[fill_block] = accepted_beats;
            if (latency_armed && latency_block_end < 0)
              latency_block_end = cycle;
          end
        end
        accepted_beats++;
      end
    end

    // Output handshake and comparison
    if (out_valid && !hold_pending)
      out_first_seen = cycle;
    if (latency_armed && out_valid && !out_ready)
      latency_stalls++;
    taken = out_valid && out_ready;
    if (taken) begin
      if (expect_queue.size() == 0) begin
        fail($sformatf("output beat %h with none expected", out_data));
      end else begin
        expected = expect_queue.pop_front();
        label = expect_label_queue.pop_front();
        block = expect_block_queue.pop_front();
        probe = expect_probe_queue.pop_front();
        if (probe >= 0)
          check_probe(probe, out_data, label);
        else if (out_data !== expected)
          report_mismatch(label, expected, out_data);

        // A bank is read only once its whole block has been taken from the input stage
        if (!block_last_beat.exists(block))
          fail($sformatf("%s left the unit before every beat of its block was accepted", label));
        else if (taken_floor < block_last_beat[block] + 1)
          taken_floor = block_last_beat[block] + 1;
      end
      if (latency_armed && latency_block_end >= 0)
        measure_latency();
      out_beats++;
      if (first_out_cycle < 0)
        first_out_cycle = cycle;
      last_out_cycle = cycle;
    end

    // Output beat held until taken
    if (port_checks && hold_pending && rst_n) begin
      if (!out_valid)
        fail("out_valid fell before its beat was taken");
      else if (out_data !== held_data)
        fail("out_data changed before its beat was taken");
    end
    hold_pending = out_valid && !out_ready && rst_n;
    held_data = out_data;

    // Next input beat
    if (source_flush_request) begin
      source_queue.delete();
      block_expect_queue.delete();
      block_label_queue.delete();
      block_probe_queue.delete();
      source_presenting = 1'b0;
      source_flush_request = 1'b0;
      in_block_beats = 0;
      drive_idle_input();
    end else if (!source_presenting || accepted) begin
      source_presenting = 1'b0;
      if (source_queue.size() != 0 && accepted_beats < source_stop_at && random_below(100) >= source_gap_percent) begin
        beat = source_queue[0];
        in_valid <= 1'b1;
        in_const <= beat.is_const;
        in_addr <= beat.is_const ? beat.address : 7'(next_random());
        in_data <= beat.data;
        source_presenting = 1'b1;
      end else begin
        drive_idle_input();
      end
    end

    // Next out_ready
    if (sink_low_cycles > 0) begin
      out_ready <= 1'b0;
      sink_low_cycles--;
    end else begin
      case (sink_mode)
        READY_HIGH: out_ready <= 1'b1;
        READY_LOW: out_ready <= 1'b0;
        READY_RANDOM: out_ready <= random_below(100) >= sink_low_percent;
        READY_HOLD: out_ready <= out_beats != sink_hold_at;
        default: out_ready <= out_valid && !taken;
      endcase
    end
  end

  // Inputs changed between edges while no beat is offered. in_ready comes from a register, so it must not
  // follow them.
  always @(negedge clk) begin : port_glitches
    bit ready_before;
    if (port_checks && rst_n && glitch_percent > 0 && !in_valid && random_below(100) < glitch_percent) begin
      #(clk_period_ns / 16.0);
      ready_before = in_ready;
      in_const <= ~in_const;
      in_addr <= 7'(next_random());
      #(clk_period_ns / 8.0);
      check(in_ready === ready_before || !rst_n, "in_ready changed with in_const while in_valid was low");
      in_valid <= 1'b1;
      in_const <= ~in_const;
      #(clk_period_ns / 8.0);
      check(in_ready === ready_before || !rst_n, "in_ready changed with in_valid between edges");
      in_valid <= 1'b0;
      #(clk_period_ns / 8.0);
      check(in_ready === ready_before || !rst_n, "in_ready changed with in_valid between edges");
    end
  end

  // Ring driver and monitor

  task automatic drive_idle_ring();
    logic [31:0] upper = next_random();
    ring_in_valid <= 1'b0;
    ring_in_data <= {upper[15:0], next_random()};
  endtask

  task automatic check_response(input ring_sent_t sent, input logic [47:0] response);
    logic [47:0] frame = sent.frame;
    string       what = $sformatf("frame %012h", frame);
    if (ring_cycle - int'(sent.entry) != RING_LATENCY)
      fail($sformatf("%s left the ring after %0d ring cycles, not %0d", what, ring_cycle - int'(sent.entry), RING_LATENCY));
    if (!response[46])
      fail($sformatf("%s returned %012h without the response bit", what, response));
    if (response[47] !== frame[47] || response[39:32] !== frame[39:32])
      fail($sformatf("%s returned %012h with another kind or address", what, response));
    if (int'(frame[44:40]) <= RETURN_HOP && !response[45] && response[44:40] !== 5'd0)
      fail($sformatf("%s returned %012h with a hop count left", what, response));
    if (int'(frame[44:40]) > RETURN_HOP && !response[45])
      fail($sformatf("%s past the return node returned %012h without the error bit", what, response));
    if (frame[47] && response[31:0] !== frame[31:0])
      fail($sformatf("write %s returned %012h with other data", what, response));
  endtask

  always @(posedge ring_clk) begin : ring_process
    ring_sent_t  sent;
    ring_entry_t entry;

    ring_cycle++;

    // Returning frames
    if (verbose && ring_out_valid)
      $display("ring cycle %0d: frame %012h leaves the ring", ring_cycle, ring_out_data);
    if (ring_out_valid) begin
      ring_frames_out++;
      if (ring_port_checks && !ring_rst_n) begin
        fail("ring_out_valid is 1 during the ring reset");
      end else if (ring_dropped_frame.exists(ring_cycle - RING_LATENCY)) begin
        // A frame that entered during the wait after release may be served or dropped, one entered during the
        // reset itself or before the entry node's first normal edge must be dropped
        if (ring_cycle - RING_LATENCY < ring_release_cycle + RING_FIRST_EDGE)
          fail($sformatf("frame %012h entered at edge %0d of the ring reset's release and returned %012h, but it must be dropped",
                         ring_dropped_frame[ring_cycle - RING_LATENCY], ring_cycle - RING_LATENCY - ring_release_cycle,
                         ring_out_data));
        ring_dropped_frame.delete(ring_cycle - RING_LATENCY);
      end else if (ring_outstanding.size() == 0) begin
        if (ring_port_checks)
          fail($sformatf("frame %012h left the ring with none outstanding", ring_out_data));
      end else begin
        sent = ring_outstanding.pop_front();
        if (verbose)
          $display("ring cycle %0d: frame %0d %012h returned %012h", ring_cycle, sent.id, sent.frame, ring_out_data);
        check_response(sent, ring_out_data);
        ring_response[int'(sent.id)] = ring_out_data;
      end
    end

    // Next frame
    if (ring_tx_queue.size() != 0) begin
      entry = ring_tx_queue.pop_front();
      if (entry.idle) begin
        drive_idle_ring();
      end else begin
        ring_in_valid <= 1'b1;
        ring_in_data <= entry.frame;
        ring_entry_time[int'(entry.id)] = $realtime + RING_PERIOD_NS;

        // Frames that enter during the ring reset must be dropped, during its wait they may be
        if (verbose)
          $display("ring cycle %0d: frame %0d %012h enters the ring", ring_cycle + 1, entry.id, entry.frame);
        if (!ring_rst_n || ring_cycle + 1 <= ring_release_cycle + RING_WAIT_CYCLES)
          ring_dropped_frame[ring_cycle + 1] = entry.frame;
        else
          ring_outstanding.push_back('{entry.id, ring_cycle + 1, entry.frame});
      end
    end else begin
      drive_idle_ring();
    end
  end

  // Vector files

  task automatic load_case(input string name);
    int   block;
    int   data_beats;
    logic [15:0] tag;
    beat_t item;

    check(source_queue.size() == 0, $sformatf("case %s loaded with beats still queued", name));
    for (int i = 0; i < MAX_ITEMS; i++)
      stream_memory[i] = {TAG_END, 256'h0};
    for (int i = 0; i < MAX_BLOCKS * 16; i++)
      expect_memory[i] = '1;
    $readmemh($sformatf("tests/cases/%s_in.hex", name), stream_memory);
    $readmemh($sformatf("tests/cases/%s_out.hex", name), expect_memory);

    case_name = name;
    case_item_count = 0;
    case_segment_count = 0;
    case_block_count = 0;
    block = -1;
    for (int i = 0; i < MAX_ITEMS; i++) begin
      tag = stream_memory[i][271:256];
      if (tag == TAG_END)
        break;
      if (tag == TAG_SEGMENT) begin
        case_segment_start[case_segment_count] = case_item_count;
        case_segment_count++;
        continue;
      end
      item = '0;
      item.data = stream_memory[i][255:0];
      if (tag[15:8] == TAG_CONSTANT) begin
        item.is_const = 1'b1;
        item.address = tag[6:0];
      end else if (tag == TAG_FIRST) begin
        item.first = 1'b1;
        block = case_block_count;
        case_block_start[block] = case_item_count;
        case_block_count++;
      end else if (tag != TAG_DATA) begin
        fail($sformatf("case %s has an unknown tag %h", name, tag));
      end
      case_item_block[case_item_count] = item.is_const ? -1 : block;
      case_items[case_item_count] = item;
      case_item_count++;
    end
    case_segment_start[case_segment_count] = case_item_count;

    // L from the first block, then where each block ends
    data_beats = 0;
    for (int i = case_block_start[0]; i < case_item_count; i++) begin
      if (!case_items[i].is_const) begin
        if (case_items[i].first && i != case_block_start[0])
          break;
        data_beats++;
      end
    end
    case_limbs = data_beats / 2;
    for (int b = 0; b < case_block_count; b++) begin
      data_beats = 0;
      for (int i = case_block_start[b]; i < case_item_count; i++) begin
        if (!case_items[i].is_const)
          data_beats++;
        if (data_beats == 2 * case_limbs) begin
          case_block_end[b] = i + 1;
          break;
        end
      end
      for (int c = 0; c < 16; c++)
        check(expect_memory[16 * b + c] !== '1, $sformatf("case %s lacks the output of block %0d", name, b));
    end
    check(case_block_count > 0 && case_limbs >= 1 && case_limbs <= 32, $sformatf("case %s has no usable block", name));
  endtask

  task automatic push_items(input int first, input int last);
    int    block;
    beat_t item;
    for (int i = first; i < last; i++) begin
      item = case_items[i];
      item.limbs = 6'(case_limbs);
      source_queue.push_back(item);
      if (!case_items[i].is_const && case_items[i].first) begin
        block = case_item_block[i];
        for (int c = 0; c < 16; c++) begin
          block_expect_queue.push_back(expect_memory[16 * block + c]);
          block_label_queue.push_back($sformatf("case %s block %0d coefficient %0d", case_name, block, c));
          block_probe_queue.push_back(-1);
        end
      end
    end
  endtask

  task automatic push_segment(input int segment);
    push_items(case_segment_start[segment], case_segment_start[segment + 1]);
  endtask

  task automatic push_block(input int block);
    push_items(case_block_start[block], case_block_end[block]);
  endtask

  task automatic push_case();
    push_items(0, case_item_count);
  endtask

  task automatic flush_source();
    source_flush_request = 1'b1;
    while (source_flush_request)
      @(posedge clk);
  endtask

  // Constant store as the bench expects it, one entry for each half word (in_addr). A half word whose beat
  // met a core reset is open: it may hold its old value or the beat's, until a probe shows which.

  localparam int HALF_WORDS = 128;
  localparam int PROBE_SHIFT = 15;
  localparam int FACTOR_LIMIT = 1 << (PROBE_SHIFT - 1);

  logic [255:0] store_value [HALF_WORDS];
  logic [255:0] store_offered [HALF_WORDS];
  bit           store_open [HALF_WORDS];
  string        store_beat [HALF_WORDS];
  int           store_written = 0;
  int           store_dropped = 0;

  function automatic logic [255:0] probe_factors();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = 32'(random_below(FACTOR_LIMIT));
    return value;
  endfunction

  // Differs from old in every lane, so that a beat written in part shows
  function automatic logic [255:0] other_factors(input logic [255:0] old);
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32 * k +: 32] = (old[32 * k +: 32] + 32'(1 + random_below(FACTOR_LIMIT - 1))) % FACTOR_LIMIT;
    return value;
  endfunction

  task automatic push_constant(input int half_word, input logic [255:0] data);
    beat_t item = '0;
    item.is_const = 1'b1;
    item.address = 7'(half_word);
    item.data = data;
    source_queue.push_back(item);
  endtask

  // Coefficient c of a probe block has residue 1 in limb a = c mod L, 2^15 in limb (a + L/2) mod L and 0 in
  // the others. With every factor below 2^14 and CORR[0] = 0, v is 0 and tile i returns f[a] + 2^15 f[b]
  // unreduced, so each half word of both limbs can be read back whole.
  function automatic int probe_limb(input int coefficient, input int limbs, input bit upper);
    return upper ? (coefficient % limbs + limbs / 2) % limbs : coefficient % limbs;
  endfunction

  task automatic push_probe(input int set, input int limbs);
    beat_t item;
    check(limbs >= 2, "a probe block needs two limbs at least");
    for (int j = 0; j < limbs; j++) begin
      for (int g = 0; g < 2; g++) begin
        item = '0;
        item.first = j == 0 && g == 0;
        item.limbs = 6'(limbs);
        for (int k = 0; k < 8; k++) begin
          if (j == probe_limb(8 * g + k, limbs, 1'b0))
            item.data[32 * k +: 32] = 32'd1;
          else if (j == probe_limb(8 * g + k, limbs, 1'b1))
            item.data[32 * k +: 32] = 32'd1 << PROBE_SHIFT;
        end
        source_queue.push_back(item);
      end
    end
    for (int c = 0; c < 16; c++) begin
      block_expect_queue.push_back('0);
      block_label_queue.push_back($sformatf("probe of set %0d at L = %0d coefficient %0d", set, limbs, c));
      block_probe_queue.push_back((set << 16) | (limbs << 8) | c);
    end
  endtask

  task automatic observe_half_word(input int half_word, input logic [255:0] seen, input string label);
    string where = $sformatf("%s: word %0d half %0d", label, half_word / 2, half_word % 2);
    if (seen === store_value[half_word]) begin
      if (store_open[half_word]) begin
        store_open[half_word] = 1'b0;
        store_dropped++;
        note($sformatf("%s was dropped", store_beat[half_word]));
      end
    end else if (store_open[half_word] && seen === store_offered[half_word]) begin
      store_value[half_word] = seen;
      store_open[half_word] = 1'b0;
      store_written++;
      note($sformatf("%s was written", store_beat[half_word]));
    end else if (store_open[half_word]) begin
      fail($sformatf("%s reads %h, neither its old value %h nor the beat of %s, %h", where, seen,
                     store_value[half_word], store_beat[half_word], store_offered[half_word]));
    end else begin
      fail($sformatf("%s reads %h, expected %h", where, seen, store_value[half_word]));
    end
  endtask

  task automatic check_probe(input int code, input logic [511:0] seen, input string label);
    int           set = code >> 16;
    int           limbs = (code >> 8) & 'hff;
    int           coefficient = code & 'hff;
    logic [255:0] field;
    for (int upper = 0; upper < 2; upper++) begin
      for (int half = 0; half < 2; half++) begin
        for (int k = 0; k < 8; k++) begin
          if (upper == 1)
            field[32 * k +: 32] = seen[32 * (8 * half + k) +: 32] >> PROBE_SHIFT;
          else
            field[32 * k +: 32] = seen[32 * (8 * half + k) +: 32] & ((32'd1 << PROBE_SHIFT) - 1);
        end
        observe_half_word(2 * (32 * set + probe_limb(coefficient, limbs, 1'(upper))) + half, field, label);
      end
    end
  endtask

  // Core side waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_outputs(input int limit);
    int waited = 0;
    while (source_queue.size() != 0 || block_expect_queue.size() != 0 || expect_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress: %0d beats queued, %0d output beats expected after %0d cycles",
                       source_queue.size(), expect_queue.size() + block_expect_queue.size(), limit));
        return;
      end
    end
  endtask

  // Blocks with results outstanding whose first beat the core has not been seen to take
  function automatic int blocks_waiting();
    int count = 0;
    int previous = -1;
    foreach (expect_block_queue[n]) begin
      if (expect_block_queue[n] != previous) begin
        previous = expect_block_queue[n];
        if (block_first_beat[previous] >= taken_floor)
          count++;
      end
    end
    return count;
  endfunction

  // Waits until every block that has begun has left the unit. A block that has not begun must then wait
  // whole behind its first beat, so the stage is full unless the source has nothing more to offer.
  task automatic wait_begun_results(input int limit);
    int waited = 0;
    while (expect_queue.size() != 16 * blocks_waiting() ||
           (blocks_waiting() != 0 && in_ready && source_queue.size() != 0 && accepted_beats < source_stop_at)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("blocks that have begun not completed after %0d cycles", limit));
        return;
      end
    end
    check(blocks_waiting() <= 1, $sformatf("%0d blocks wait in a stage of two beats", blocks_waiting()));
  endtask

  task automatic wait_source_empty(input int limit);
    int waited = 0;
    while (source_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d input beats still refused after %0d cycles", source_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_completed(input int count, input int limit);
    int waited = 0;
    while (blocks_completed < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d blocks accepted after %0d cycles", blocks_completed, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_mid_block(input int beats, input int limit);
    int waited = 0;
    while (in_block_beats < beats) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no block half filled within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Beats wait in the input stage: it stays full, and no beat is accepted and no result leaves
  task automatic expect_held(input int count, input string what);
    int accepted_before = accepted_beats;
    int outputs_before = out_beats;
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      if (in_ready) begin
        fail($sformatf("%s: in_ready rose with the beats still waiting", what));
        break;
      end
    end
    check(accepted_beats == accepted_before, $sformatf("%s: a beat was accepted", what));
    check(out_beats == outputs_before, $sformatf("%s: a result left the unit", what));
  endtask

  // The first two beats of the last block offered wait in the input stage
  task automatic expect_block_waiting(input int count, input string what);
    int waited = 0;
    while (in_ready && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(!in_ready, $sformatf("%s: the input stage did not fill", what));
    check(block_serial > 0 && accepted_beats - block_first_beat[block_serial - 1] == 2,
          $sformatf("%s: the input stage does not hold the first two beats of the last block", what));
    expect_held(count, what);
  endtask

  // Ring access

  function automatic int register_key(input int hop, input int address);
    return hop * 256 + address;
  endfunction

  function automatic bit register_exists(input int hop, input int address);
    if (hop == 0)
      return address <= ADDRESS_STATUS;
    return address <= ADDRESS_MU_HI || (address >= ADDRESS_CORR && address < ADDRESS_CORR + 32);
  endfunction

  function automatic logic [31:0] register_mask(input int hop, input int address);
    if (hop == 0 && address >= ADDRESS_RECIP_HI && address < ADDRESS_RECIP_HI + 32)
      return 32'h3;
    if (hop == 0 && address == ADDRESS_JOB)
      return 32'h11f;
    if (hop != 0 && address == ADDRESS_MU_HI)
      return 32'h3;
    return 32'hffff_ffff;
  endfunction

  task automatic ring_issue(input logic write, input int hop, input int address, input logic [31:0] data, output int id);
    id = ring_next_id;
    ring_next_id++;
    ring_tx_queue.push_back('{1'b0, 32'(id), {write, 1'b0, 1'b0, 5'(hop), 8'(address), data}});
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_tx_queue.push_back('{1'b1, 32'd0, 48'd0});
  endtask

  task automatic ring_result(input int id, output logic [47:0] response);
    int waited = 0;
    while (!ring_response.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > MAX_WRITES + 4 * RING_LATENCY) begin
        fail($sformatf("ring frame %0d never returned", id));
        response = '0;
        return;
      end
    end
    response = ring_response[id];
    ring_response.delete(id);
  endtask

  task automatic shadow_store(input int hop, input int address, input logic [31:0] data);
    if (hop <= NUM_TILES && !(hop == 0 && address == ADDRESS_STATUS))
      shadow[register_key(hop, address)] = data & register_mask(hop, address);
  endtask

  task automatic ring_write(input int hop, input int address, input logic [31:0] data, output bit refused);
    int          id;
    logic [47:0] response;
    ring_issue(1'b1, hop, address, data, id);
    ring_result(id, response);
    refused = response[45];
    if (!refused)
      shadow_store(hop, address, data);
  endtask

  task automatic ring_read(input int hop, input int address, output logic [31:0] data, output bit error);
    int          id;
    logic [47:0] response;
    ring_issue(1'b0, hop, address, 32'(next_random()), id);
    ring_result(id, response);
    data = response[31:0];
    error = response[45];
  endtask

  task automatic expect_write(input int hop, input int address, input logic [31:0] data, input bit refusal,
                              input string what);
    bit refused;
    ring_write(hop, address, data, refused);
    check(refused == refusal, $sformatf("%s: write to hop %0d address %02h %s", what, hop, address,
                                        refused ? "refused" : "accepted"));
  endtask

  task automatic expect_register(input int hop, input int address, input string what);
    logic [31:0] data;
    bit          error;
    ring_read(hop, address, data, error);
    check(!error, $sformatf("%s: read of hop %0d address %02h returned an error", what, hop, address));
    check(data === shadow[register_key(hop, address)],
          $sformatf("%s: hop %0d address %02h reads %08h, expected %08h", what, hop, address, data,
                    shadow[register_key(hop, address)]));
  endtask

  // Reads issued back to back and compared with the last accepted writes
  task automatic expect_registers(input int hops [$], input int addresses [$], input string what);
    int          ids [$];
    int          id;
    logic [47:0] response;
    foreach (hops[n]) begin
      ring_issue(1'b0, hops[n], addresses[n], 32'(next_random()), id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(!response[45] && response[31:0] === shadow[register_key(hops[n], addresses[n])],
            $sformatf("%s: hop %0d address %02h reads %012h, expected %08h", what, hops[n], addresses[n], response,
                      shadow[register_key(hops[n], addresses[n])]));
    end
  endtask

  task automatic load_ring_file(input string name, output int count);
    for (int i = 0; i < MAX_WRITES; i++)
      ring_memory[i] = '1;
    $readmemh($sformatf("tests/cases/%s_ring.hex", name), ring_memory);
    count = 0;
    while (count < MAX_WRITES && ring_memory[count] !== '1)
      count++;
    check(count > 0, $sformatf("configuration %s is empty", name));
  endtask

  // Writes only the registers whose value differs from what was last written, and of each tile's table
  // only the first table_words words
  task automatic send_config(input string name, input int table_words = 32);
    int          count;
    int          ids [$];
    int          keys [$];
    int          hop;
    int          address;
    logic [31:0] data;
    logic [47:0] response;
    load_ring_file(name, count);
    for (int i = 0; i < count; i++) begin
      int id;
      hop = int'(ring_memory[i][44:40]);
      address = int'(ring_memory[i][39:32]);
      data = ring_memory[i][31:0];
      if (hop >= 1 && hop <= NUM_TILES && address >= ADDRESS_CORR + table_words)
        continue;
      if (!shadow.exists(register_key(hop, address)) || shadow[register_key(hop, address)] !== (data & register_mask(hop, address))) begin
        ring_issue(1'b1, hop, address, data, id);
        ids.push_back(id);
        keys.push_back(i);
      end
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      hop = int'(ring_memory[keys[n]][44:40]);
      address = int'(ring_memory[keys[n]][39:32]);
      if (response[45])
        fail($sformatf("configuration %s: write to hop %0d address %02h refused", name, hop, address));
      else
        shadow_store(hop, address, ring_memory[keys[n]][31:0]);
    end
    note($sformatf("configuration %s: %0d writes", name, ids.size()));
  endtask

  task automatic read_back_config(input string name, input int step, input bit tables_only = 1'b0);
    int          count;
    int          ids [$];
    int          keys [$];
    int          hop;
    int          address;
    logic [47:0] response;
    load_ring_file(name, count);
    for (int i = 0; i < count; i += step) begin
      int id;
      if (tables_only && (ring_memory[i][44:40] == 5'd0 || ring_memory[i][39:32] < 8'(ADDRESS_CORR)))
        continue;
      ring_issue(1'b0, int'(ring_memory[i][44:40]), int'(ring_memory[i][39:32]), 32'(next_random()), id);
      ids.push_back(id);
      keys.push_back(i);
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      hop = int'(ring_memory[keys[n]][44:40]);
      address = int'(ring_memory[keys[n]][39:32]);
      check(!response[45] && response[31:0] === shadow[register_key(hop, address)],
            $sformatf("read back of hop %0d address %02h gave %012h, expected %08h", hop, address, response,
                      shadow[register_key(hop, address)]));
    end
  endtask

  // Run and acknowledge

  task automatic write_run(input bit value, output bit refused);
    ring_write(RETURN_HOP, ADDRESS_CTRL, 32'(value), refused);
  endtask

  task automatic read_status(output bit ack, output bit const_error);
    logic [31:0] data;
    bit          error;
    ring_read(0, ADDRESS_STATUS, data, error);
    check(!error, "STATUS read returned an error");
    check(data[31:2] == 0, $sformatf("STATUS reads %08h", data));
    ack = data[0];
    const_error = data[1];
  endtask

  task automatic read_ctrl(output bit run, output bit ack);
    logic [31:0] data;
    bit          error;
    ring_read(RETURN_HOP, ADDRESS_CTRL, data, error);
    check(!error, "CTRL read returned an error");
    check(data[31:2] == 0, $sformatf("CTRL reads %08h", data));
    run = data[0];
    ack = data[1];
  endtask

  // The first poll waits for the acknowledge to cross back after a CTRL response
  task automatic wait_ack(input bit value, input int polls);
    bit ack;
    bit const_error;
    repeat (4) @(posedge ring_clk);
    for (int n = 0; n < polls; n++) begin
      read_status(ack, const_error);
      if (ack == value)
        return;
    end
    fail($sformatf("the acknowledge did not reach %0d", value));
  endtask

  // CTRL.run is refused while it differs from the acknowledge, so retry
  task automatic request_run(input bit value);
    bit refused = 1'b1;
    for (int attempt = 0; attempt < 40 && refused; attempt++) begin
      write_run(value, refused);
      if (refused)
        repeat (3) @(posedge ring_clk);
    end
    check(!refused, $sformatf("CTRL.run = %0d stayed refused", value));
  endtask

  task automatic set_run(input bit value);
    request_run(value);
    wait_ack(value, 200);
  endtask

  task automatic expect_const_error(input bit value, input string what);
    bit ack;
    bit const_error;
    read_status(ack, const_error);
    check(const_error == value, $sformatf("%s: STATUS.const_error is %0d", what, const_error));
  endtask

  // Resets

  task automatic core_reset_assert(input bit aligned = 1'b1);
    if (aligned)
      @(negedge clk);
    rst_n = 1'b0;

    // Blocks in flight and the beats waiting in the input stage are dropped
    expect_queue.delete();
    expect_label_queue.delete();
    expect_block_queue.delete();
    expect_probe_queue.delete();
    taken_floor = accepted_beats;
    in_block_beats = 0;
    hold_pending = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic core_reset();
    core_reset_assert();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_reset_release();
  endtask

  task automatic wait_core_wait();
    while (cycle < core_release_cycle + CORE_WAIT_CYCLES)
      @(posedge clk);
  endtask

  task automatic ring_reset_assert(input bit aligned);
    if (aligned)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;

    // Frames on the ring are lost. A frame driven before the fall is sampled at the next edge, after it, so
    // it must be dropped like one sent during the reset.
    ring_dropped_frame.delete();
    foreach (ring_outstanding[n])
      if (int'(ring_outstanding[n].entry) > ring_cycle)
        ring_dropped_frame[int'(ring_outstanding[n].entry)] = ring_outstanding[n].frame;
    ring_outstanding.delete();
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // Asserted at a falling edge for exactly the minimum length
  task automatic ring_reset();
    ring_reset_assert(1'b1);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    ring_reset_release();
  endtask

  task automatic wait_ring_wait();
    while (ring_cycle < ring_release_cycle + RING_WAIT_CYCLES)
      @(posedge ring_clk);
  endtask

  // Resets of exactly the minimum length from any phase. clk rises at (n + 0.5) periods, so a reset that
  // starts at a fraction of the period other than 0.5 after a falling edge never meets a rising one.
  function automatic real off_edge_fraction();
    return 0.1 * real'(1 + random_below(4)) + (random_below(2) == 1 ? 0.5 : 0.0);
  endfunction

  task automatic core_reset_release_now();
    rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic ring_reset_release_now();
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // Starts now, which must not be a rising edge of ring_clk
  task automatic ring_reset_exact();
    ring_reset_assert(1'b0);
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_reset_release_now();
  endtask

  // A beat presented so that the first edge after the core reset's wait samples it
  task automatic beat_after_core_wait(input int item);
    check(source_queue.size() == 0 && !source_presenting, "source busy at the end of the core reset");
    source_gap_percent = 0;
    while (cycle < core_release_cycle + CORE_WAIT_CYCLES - 1)
      @(negedge clk);
    push_items(item, item + 1);
    wait_source_empty(200);
    check(last_accept_cycle == core_release_cycle + CORE_WAIT_CYCLES + 1,
          $sformatf("the beat after the core reset was accepted %0d cycles after the release, not %0d",
                    last_accept_cycle - core_release_cycle, CORE_WAIT_CYCLES + 1));
  endtask

  // A frame that enters at the first ring edge after the ring reset's wait
  task automatic read_after_ring_wait(input int hop, input int address, input string what);
    int          id;
    logic [47:0] response;
    while (ring_cycle < ring_release_cycle + RING_WAIT_CYCLES - 1)
      @(negedge ring_clk);
    check(ring_tx_queue.size() == 0, "ring frames still queued at the end of the ring reset");
    ring_issue(1'b0, hop, address, 32'(next_random()), id);
    ring_result(id, response);
    check(!response[45] && response[31:0] === shadow[register_key(hop, address)],
          $sformatf("%s: first read after the ring reset gave %012h, expected %08h", what, response,
                    shadow[register_key(hop, address)]));
  endtask

  function automatic string outcome_name(input bit refused);
    string name = "performed";
    if (refused)
      name = "refused";
    return name;
  endfunction

  // A write that enters at the first ring edge after the ring reset's wait, and a read of the same register
  // right behind it
  task automatic write_after_ring_wait(input int hop, input int address, input logic [31:0] data, input bit refusal,
                                       input string what);
    int          write_id;
    int          read_id;
    logic [47:0] response;
    while (ring_cycle < ring_release_cycle + RING_WAIT_CYCLES - 1)
      @(negedge ring_clk);
    check(ring_tx_queue.size() == 0, "ring frames still queued at the end of the ring reset");
    ring_issue(1'b1, hop, address, data, write_id);
    ring_issue(1'b0, hop, address, 32'(next_random()), read_id);
    ring_result(write_id, response);
    if (response[45] != refusal)
      fail($sformatf("%s: the first write after the ring reset was %s", what, outcome_name(response[45])));
    if (!response[45])
      shadow_store(hop, address, data);
    ring_result(read_id, response);
    check(!response[45] && response[31:0] === shadow[register_key(hop, address)],
          $sformatf("%s: read behind the first write after the ring reset gave %012h, expected %08h", what, response,
                    shadow[register_key(hop, address)]));
  endtask

  // Reads sent during a ring reset and its wait, one each ring cycle; only those of the wait may return
  task automatic reads_during_ring_reset();
    int id;
    while (ring_rst_n == 1'b1)
      @(posedge ring_clk);
    while (ring_rst_n == 1'b0 || ring_cycle < ring_release_cycle + RING_WAIT_CYCLES - 2) begin
      @(negedge ring_clk);
      ring_issue(1'b0, NUM_TILES, ADDRESS_CORR + 2, 32'(next_random()), id);
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
    while (cycle < CORE_RESET_CYCLES + 4)
      @(posedge clk);
    port_checks = 1'b1;
    ring_port_checks = 1'b1;
    fork
      core_reset_release();
      ring_reset_release();
    join
    wait_core_wait();
    wait_ring_wait();
    repeat (2) @(posedge ring_clk);
  endtask

  // Both resets from time 0, each released after exactly its minimum number of edges. The reset
  // synchronizers hold the ports off from the first edge of their clocks.
  task automatic power_up_minimum();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        port_checks = 1'b1;
        repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
        core_reset_release();
      end
      begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_port_checks = 1'b1;
        repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
        ring_reset_release();
      end
    join
    wait_core_wait();
    wait_ring_wait();
    repeat (2) @(posedge ring_clk);
  endtask

  // Tests

  task automatic start_case(input string config_name, input string name, input int segment);
    send_config(config_name);
    load_case(name);
    push_segment(segment);
    wait_source_empty(2000);
    set_run(1'b1);
  endtask

  task automatic run_whole_case(input string config_name, input string name);
    send_config(config_name);
    load_case(name);
    push_case();
    set_run(1'b1);
    wait_outputs(40000);
    set_run(1'b0);
    note($sformatf("case %s checked", name));
  endtask

  task automatic test_workload();
    real figure;
    int  span;
    glitch_percent = 0;
    power_up();
    start_case("l32_work", "workload", 0);
    sink_mode = READY_HIGH;
    source_gap_percent = 0;
    out_beats = 0;
    first_out_cycle = -1;
    latency_armed = 1'b1;
    push_segment(1);
    wait_outputs(20000);
    latency_armed = 1'b0;
    span = last_out_cycle - first_out_cycle + case_limbs;
    figure = real'(out_beats * case_limbs) / real'(span);
    $display("FIGURE residues_per_cycle %0.4f", figure);
    check(out_beats * case_limbs == span,
          $sformatf("%0d beats at L = %0d took %0d cycles, short of one residue per cycle", out_beats, case_limbs, span));

    // Latency without backpressure
    check(latency_beats == out_beats && latency_beats > 0, $sformatf("latency measured on %0d of %0d beats",
                                                                    latency_beats, out_beats));
    check(latency_stalls == 0, $sformatf("out_ready was low in %0d cycles of the latency measurement", latency_stalls));
    $display("LATENCY cycles %0d", latency_max);
    note($sformatf("latency %0d to %0d cycles over %0d beats at L = %0d, from the limb buffer read of the last residue to out_valid",
                   latency_min, latency_max, latency_beats, case_limbs));
    check(latency_max <= LATENCY_LIMIT, $sformatf("latency of %0d cycles, over the %0d allowed", latency_max, LATENCY_LIMIT));
    set_run(1'b0);
  endtask

  task automatic test_arithmetic();
    power_up();
    run_whole_case("l2", "neighbours_l2");
    run_whole_case("l3", "neighbours_l3");
    run_whole_case("l4", "extremes");
    run_whole_case("l1", "single");
    run_whole_case("edges", "edges");
  endtask

  // Stalls at every phase of a block at L = 1, with the next block or a constant beat waiting
  task automatic stall_sweep(input bit constants);
    int base;
    for (int offset = 0; offset < 20; offset++) begin
      base = blocks_completed;
      if (!constants) begin
        push_segment(1);
        push_segment(1);
        wait_completed(base + 2, 2000);
        wait_cycles(12 + offset);
      end else begin
        push_segment(offset % 2 == 0 ? 1 : 3);
        push_segment(offset % 2 == 0 ? 2 : 4);
        wait_completed(base + 4, 2000);
        wait_cycles(16 + offset);
      end
      sink_low_cycles = 1 + (offset + seed) % 3;
      wait_outputs(4000);
    end
  endtask

  task automatic test_backpressure_l1();
    power_up();
    start_case("l1", "single", 0);

    // Held
    sink_mode = READY_LOW;
    push_segment(1);
    wait_cycles(100);
    expect_block_waiting(200, "full banks behind a held output");
    sink_mode = READY_HIGH;
    wait_outputs(2000);
    note("held output at L = 1 checked");

    // Toggling
    sink_mode = READY_RANDOM;
    sink_low_percent = 50;
    source_gap_percent = 30;
    push_segment(1);
    push_segment(1);
    wait_outputs(4000);
    sink_low_percent = 85;
    push_segment(1);
    wait_outputs(8000);
    source_gap_percent = 0;
    note("toggling output at L = 1 checked");

    // Consumer that waits for out_valid
    sink_mode = READY_WAIT;
    push_segment(1);
    push_segment(1);
    wait_outputs(4000);
    note("waiting consumer at L = 1 checked");

    // Stalls on the last read of a block
    sink_mode = READY_HIGH;
    stall_sweep(1'b0);
    note("stalls with a data beat waiting checked");
    stall_sweep(1'b1);
    note("stalls with a constant beat waiting checked");
    set_run(1'b0);
  endtask

  task automatic test_backpressure_l32();
    bit ack;
    bit const_error;
    bit run;
    bit refused;
    int waited;

    power_up();
    start_case("l32_up", "workload", 0);

    fork
      // Every tile's whole table, read while the core runs
      begin
        read_back_config("l32_up", 1, 1'b1);
        note("every tile's table read back");
      end

      begin
        // Held
        sink_mode = READY_LOW;
        push_block(0);
        push_block(1);
        push_block(2);
        wait_cycles(300);
        expect_block_waiting(300, "full banks behind a held output at L = 32");
        sink_mode = READY_HIGH;
        wait_outputs(6000);
        note("held output at L = 32 checked");

        // Toggling
        sink_mode = READY_RANDOM;
        sink_low_percent = 40;
        source_gap_percent = 20;
        push_block(3);
        push_block(0);
        wait_outputs(6000);
        source_gap_percent = 0;
        note("toggling output at L = 32 checked");

        // Consumer that waits for out_valid
        sink_mode = READY_WAIT;
        push_block(1);
        wait_outputs(3000);
        sink_mode = READY_HIGH;
        note("waiting consumer at L = 32 checked");
      end
    join

    // Run falls during a block whose last result is then held at the output. The acknowledge stays until
    // that beat is taken, and a first beat waiting in the input stage does not hold it.
    sink_hold_at = out_beats + 15;
    sink_mode = READY_HOLD;
    push_block(2);
    wait_completed(blocks_completed + 1, 400);
    write_run(1'b0, refused);
    check(!refused, "CTRL.run = 0 refused while running");
    waited = 0;
    while (!(out_valid && out_beats == sink_hold_at) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(out_valid && expect_queue.size() == 1, "the last result of the block did not reach the output");
    repeat (3) begin
      read_status(ack, const_error);
      check(ack, "the acknowledge fell with the last result beat held at the output");
    end
    push_block(3);
    expect_block_waiting(40, "first beat of a block with run 0 and a result held");
    read_ctrl(run, ack);
    check(!run && ack, "CTRL does not read run 0 and the acknowledge with a result held");
    sink_mode = READY_HIGH;
    wait_ack(1'b0, 20);
    check(expect_queue.size() == 16, "the held result beat was not taken");
    expect_held(200, "first beat of a block after the acknowledge fell");
    set_run(1'b1);
    wait_outputs(3000);
    set_run(1'b0);
    note("acknowledge with the last result held checked");

    // ModDown job on the resident set, then v = 31 on the ModUp set loaded before it
    send_config("down");
    load_case("moddown");
    push_case();
    set_run(1'b1);
    wait_outputs(2000);
    set_run(1'b0);
    send_config("l32_up");
    load_case("vmax");
    push_case();
    set_run(1'b1);
    wait_outputs(3000);
    set_run(1'b0);
    note("ModDown and v = 31 checked");
  endtask

  task automatic test_ring();
    int          unknown_hops [$];
    int          unknown_addresses [$];
    int          odd_hops [11] = '{0, 0, 5, 5, RETURN_HOP, RETURN_HOP + 3, 5, 0, 0, 0, 0};
    int          odd_addresses [11] = '{'h42, 'h80, 'h03, 'h40, 'h01, 'h00, 'h10, 'h60, 'h41, 'h42, 'h43};
    bit          odd_writes [11] = '{0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1};
    int          running_hops [$] = '{7, 0, 0, 1, NUM_TILES};
    int          running_addresses [$] = '{ADDRESS_MODULUS, 1, ADDRESS_JOB, ADDRESS_CORR + 1, ADDRESS_MU_HI};
    logic [31:0] original;
    bit          refused;
    bit          run;
    bit          ack;
    int          id;
    int          ids [$];
    logic [47:0] response;

    power_up();
    send_config("l2");
    read_back_config("l2", 1);
    note("configuration read back");

    // Every RECIP word and every table word of the far tile, each with its own value
    ids.delete();
    for (int j = 0; j < 32; j++) begin
      ring_issue(1'b1, 0, j, 32'h5000_0000 + 32'h0101_0101 * j, id);
      ids.push_back(id);
      ring_issue(1'b1, 0, ADDRESS_RECIP_HI + j, 32'(j), id);
      ids.push_back(id);
      ring_issue(1'b1, NUM_TILES, ADDRESS_CORR + j, 32'h0100_0000 * j + 32'h0003_0005, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(!response[45], "RECIP or CORR write refused while stopped");
    end
    for (int j = 0; j < 32; j++) begin
      shadow_store(0, j, 32'h5000_0000 + 32'h0101_0101 * j);
      shadow_store(0, ADDRESS_RECIP_HI + j, 32'(j));
      shadow_store(NUM_TILES, ADDRESS_CORR + j, 32'h0100_0000 * j + 32'h0003_0005);
    end

    // Addresses one bit away from a register's return an error and change nothing
    ids.delete();
    unknown_hops.delete();
    unknown_addresses.delete();
    for (int hop = 0; hop <= NUM_TILES; hop += NUM_TILES) begin
      for (int address = 0; address < 256; address++) begin
        bit known = register_exists(hop, address);
        bit near = 1'b0;
        for (int b = 0; b < 8; b++)
          near |= register_exists(hop, address ^ (1 << b));
        if (!known && near) begin
          ring_issue(address % 4 == 3, hop, address, 32'hffff_ffff, id);
          ids.push_back(id);
          unknown_hops.push_back(hop);
          unknown_addresses.push_back(address);
        end
      end
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(response[45], $sformatf("access to address %02h of hop %0d returned no error", unknown_addresses[n],
                                    unknown_hops[n]));
    end
    begin
      int hops [$];
      int addresses [$];
      for (int j = 0; j < 32; j++) begin
        hops.push_back(0);
        addresses.push_back(j);
        hops.push_back(0);
        addresses.push_back(ADDRESS_RECIP_HI + j);
        hops.push_back(NUM_TILES);
        addresses.push_back(ADDRESS_CORR + j);
      end
      hops.push_back(NUM_TILES);
      addresses.push_back(ADDRESS_MODULUS);
      hops.push_back(NUM_TILES);
      addresses.push_back(ADDRESS_MU_LO);
      hops.push_back(NUM_TILES);
      addresses.push_back(ADDRESS_MU_HI);
      hops.push_back(0);
      addresses.push_back(ADDRESS_JOB);
      expect_registers(hops, addresses, "every RECIP and table word");
    end
    send_config("l2");
    note("every register and unknown address checked");

    // Unused bits read 0
    ids.delete();
    ring_issue(1'b1, 0, ADDRESS_RECIP_HI + 5, 32'hffff_ffff, id);
    ids.push_back(id);
    ring_issue(1'b1, 4, ADDRESS_MU_HI, 32'hffff_fffc, id);
    ids.push_back(id);
    ring_issue(1'b1, 0, ADDRESS_JOB, 32'hffff_ffff, id);
    ids.push_back(id);
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(!response[45], "write to a register with unused bits refused while stopped");
    end
    shadow_store(0, ADDRESS_RECIP_HI + 5, 32'hffff_ffff);
    shadow_store(4, ADDRESS_MU_HI, 32'hffff_fffc);
    shadow_store(0, ADDRESS_JOB, 32'hffff_ffff);
    expect_registers('{0, 4, 0}, '{ADDRESS_RECIP_HI + 5, ADDRESS_MU_HI, ADDRESS_JOB}, "unused bits");
    send_config("l2");
    read_ctrl(run, ack);
    check(!run && !ack, "CTRL does not read 0 while stopped");

    // Unknown addresses and hops
    ids.delete();
    foreach (odd_hops[n]) begin
      ring_issue(odd_writes[n], odd_hops[n], odd_addresses[n], 32'h5a5a_0f0f, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(response[45], $sformatf("%s of hop %0d address %02h returned no error", odd_writes[n] ? "write" : "read",
                                    odd_hops[n], odd_addresses[n]));
    end
    expect_registers('{5, 0}, '{ADDRESS_MODULUS, ADDRESS_RECIP_HI}, "after unknown writes");
    expect_const_error(1'b0, "after a write to STATUS");

    // Addresses that no tile has, at every tile
    ids.delete();
    for (int hop = 1; hop <= NUM_TILES; hop++) begin
      ring_issue(1'b0, hop, 'h03, 32'(next_random()), id);
      ids.push_back(id);
      ring_issue(1'b1, hop, 'h1f, 32'h5a5a_0f0f, id);
      ids.push_back(id);
      ring_issue(1'b1, hop, 'h40, 32'h5a5a_0f0f, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(response[45], $sformatf("access to address %02h of hop %0d returned no error", response[39:32], n / 3 + 1));
    end
    expect_registers('{1, 7, NUM_TILES}, '{ADDRESS_MODULUS, ADDRESS_CORR, ADDRESS_CORR + 31}, "after unknown writes");

    // A far tile's table write and CTRL.run in consecutive ring cycles
    load_case("neighbours_l2");
    push_segment(0);
    wait_source_empty(200);
    original = shadow[register_key(NUM_TILES, ADDRESS_CORR + 1)];
    expect_write(NUM_TILES, ADDRESS_CORR + 1, original ^ 32'h0000_0100, 1'b0, "CORR while stopped");
    push_block(0);
    expect_block_waiting(60, "data beats while stopped");
    ids.delete();
    ring_issue(1'b1, NUM_TILES, ADDRESS_CORR + 1, original, id);
    ids.push_back(id);
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, id);
    ids.push_back(id);
    ring_result(ids[0], response);
    check(!response[45], "table write ahead of CTRL.run refused");
    shadow_store(NUM_TILES, ADDRESS_CORR + 1, original);
    ring_result(ids[1], response);
    check(!response[45], "CTRL.run behind a table write refused");
    wait_outputs(2000);
    wait_ack(1'b1, 20);
    note("table write followed by CTRL.run checked");

    // Writes refused while running, reads allowed
    read_ctrl(run, ack);
    check(run && ack, "CTRL does not read run and acknowledge while running");
    sink_mode = READY_LOW;
    push_block(1);
    wait_completed(2, 200);
    ids.delete();
    foreach (running_hops[n]) begin
      ring_issue(1'b1, running_hops[n], running_addresses[n], 32'h4000_0105 + n, id);
      ids.push_back(id);
    end
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(response[45], $sformatf("write to hop %0d address %02h accepted while running", running_hops[n], running_addresses[n]));
    end
    expect_registers(running_hops, running_addresses, "after refused writes");
    sink_mode = READY_HIGH;
    wait_outputs(2000);

    // Writes refused while the core drains after run falls
    sink_mode = READY_LOW;
    push_block(0);
    wait_completed(3, 200);
    write_run(1'b0, refused);
    check(!refused, "CTRL.run = 0 refused while running");
    wait_cycles(200);
    read_ctrl(run, ack);
    check(!run && ack, "the acknowledge fell with a block still held");
    expect_write(0, ADDRESS_JOB, 32'h0000_0001, 1'b1, "JOB while draining");
    sink_mode = READY_HIGH;
    wait_outputs(2000);
    wait_ack(1'b0, 20);
    expect_write(0, ADDRESS_JOB, 32'h0000_0001, 1'b0, "JOB once stopped");
    note("refused writes checked");

    // A configuration write behind CTRL.run = 1 is refused
    ids.delete();
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, id);
    ids.push_back(id);
    ring_issue(1'b1, NUM_TILES, ADDRESS_CORR + 1, original ^ 32'h0000_0100, id);
    ids.push_back(id);
    ring_idle(8);
    ring_issue(1'b1, 0, ADDRESS_JOB, 32'h0000_0101, id);
    ids.push_back(id);
    ring_result(ids[0], response);
    check(!response[45], "CTRL.run = 1 refused while stopped");
    ring_result(ids[1], response);
    check(response[45], "a table write right behind CTRL.run = 1 was accepted");
    ring_result(ids[2], response);
    check(response[45], "a JOB write behind CTRL.run = 1 was accepted");
    expect_register(NUM_TILES, ADDRESS_CORR + 1, "after a write behind CTRL.run");
    expect_register(0, ADDRESS_JOB, "after a write behind CTRL.run");
    wait_ack(1'b1, 20);

    // CTRL.run is refused while it differs from the acknowledge
    set_run(1'b0);
    ids.delete();
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, id);
    ids.push_back(id);
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd0, id);
    ids.push_back(id);
    ring_result(ids[0], response);
    check(!response[45], "CTRL.run = 1 refused while stopped");
    ring_result(ids[1], response);
    check(response[45], "CTRL.run = 0 accepted before the acknowledge rose");
    read_ctrl(run, ack);
    check(run, "run fell after a refused CTRL write");
    wait_ack(1'b1, 20);

    // A write behind a CTRL frame that changes nothing, and once it has returned
    set_run(1'b0);
    ids.delete();
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd0, id);
    ids.push_back(id);
    ring_idle(4);
    ring_issue(1'b1, 0, ADDRESS_JOB, 32'h0000_0101, id);
    ids.push_back(id);
    ring_idle(RING_LATENCY);
    ring_issue(1'b1, 0, ADDRESS_JOB, 32'h0000_0001, id);
    ids.push_back(id);
    ring_result(ids[0], response);
    check(!response[45], "CTRL.run = 0 refused while stopped");
    ring_result(ids[1], response);
    check(response[45], "a JOB write behind a CTRL frame was accepted");
    ring_result(ids[2], response);
    check(!response[45], "a JOB write after the CTRL frame returned was refused");
    shadow_store(0, ADDRESS_JOB, 32'h0000_0001);
    expect_register(0, ADDRESS_JOB, "after CTRL ordering");
    note("ring ordering checked");

    // Results still match after all of it
    set_run(1'b1);
    push_segment(1);
    wait_outputs(4000);
    set_run(1'b0);
  endtask

  task automatic test_stop();
    bit refused;
    bit run;
    bit ack;
    int previous;

    power_up();
    start_case("l3", "stop", 0);

    // Stop in the middle of a block
    source_stop_at = accepted_beats + 3;
    push_block(0);
    wait_cycles(40);
    check(in_block_beats == 3, "block not half filled");
    write_run(1'b0, refused);
    check(!refused, "CTRL.run = 0 refused while running");
    wait_cycles(300);
    read_ctrl(run, ack);
    check(!run && ack, "the acknowledge fell with a block half filled");
    expect_write(0, ADDRESS_JOB, 32'h0000_0001, 1'b1, "JOB with a block half filled");
    expect_register(0, ADDRESS_JOB, "after the stop");
    source_stop_at = NEVER;
    wait_outputs(2000);
    wait_ack(1'b0, 20);
    note("stop in the middle of a block checked");

    // A block offered while stopped waits behind its first beat, and begins once run is 1 again with the
    // configuration of that time. Its constants ahead of it are taken at once.
    load_case("neighbours_l2");
    previous = constants_accepted;
    push_case();
    expect_block_waiting(150, "first beat of a block after the stop");
    check(constants_accepted == previous + 4, "constant beats ahead of a waiting block not accepted");
    send_config("l2");
    set_run(1'b1);
    wait_outputs(4000);
    set_run(1'b0);
    note("block begun with the configuration written while it waited checked");
    start_case("l3", "stop", 0);

    // Stop with a full bank
    sink_mode = READY_LOW;
    push_segment(1);
    push_block(0);
    expect_block_waiting(150, "a block began while both banks were occupied");
    write_run(1'b0, refused);
    check(!refused, "CTRL.run = 0 refused while running");
    expect_write(0, ADDRESS_JOB, 32'h0000_0001, 1'b1, "JOB with full banks");
    sink_mode = READY_HIGH;
    wait_begun_results(4000);
    wait_ack(1'b0, 20);
    expect_held(100, "first beat of a block after a stop with full banks");
    set_run(1'b1);
    wait_outputs(2000);
    note("stop with a full bank checked");

    // Constant beat behind held blocks
    sink_mode = READY_LOW;
    previous = accepted_beats;
    push_segment(1);
    push_segment(2);
    push_segment(3);
    wait_completed(blocks_completed + 2, 200);
    wait_cycles(300);
    check(!in_ready && accepted_beats == previous + 4 * case_limbs + 2,
          "the constant beat and the next first beat behind held blocks do not wait in the input stage");
    sink_mode = READY_HIGH;
    wait_outputs(4000);
    note("constant beat behind held blocks checked");

    // Constant beat inside a block
    expect_const_error(1'b0, "before a constant beat inside a block");
    sink_mode = READY_RANDOM;
    push_segment(4);
    push_segment(5);
    wait_outputs(4000);
    expect_const_error(1'b1, "after a constant beat inside a block");
    set_run(1'b0);
    set_run(1'b1);
    expect_const_error(1'b0, "after run rose again");
    note("constant beat inside a block checked");

    // Consumer that waits for out_valid while the unit stops. The last block may begin or wait, since its
    // first beat can meet run falling.
    sink_mode = READY_WAIT;
    push_segment(6);
    push_segment(7);
    push_segment(7);
    wait_completed(blocks_completed + 1, 400);
    write_run(1'b0, refused);
    check(!refused, "CTRL.run = 0 refused while running");
    wait_begun_results(6000);
    wait_ack(1'b0, 40);
    set_run(1'b1);
    wait_outputs(4000);
    set_run(1'b0);
    note("stop with a waiting consumer checked");
    sink_mode = READY_HIGH;
  endtask

  // Frames sent as a core reset falls, while run is 1. The ring serves them, the configuration and run are
  // kept, and one of the STATUS reads at consecutive ring edges sees the acknowledge at 0, since the core
  // reset's minimum length keeps it low for more than a ring cycle.
  task automatic ring_during_core_reset(input string what);
    int          hops [$] = '{0, 0, 1, 8, NUM_TILES};
    int          addresses [$] = '{0, ADDRESS_JOB, ADDRESS_MODULUS, ADDRESS_MU_LO, ADDRESS_CORR + 1};
    int          status_ids [$];
    int          ids [$];
    int          ctrl_id;
    int          id;
    bit          seen_low = 1'b0;
    logic [47:0] response;
    for (int n = 0; n < 6; n++) begin
      ring_issue(1'b0, 0, ADDRESS_STATUS, 32'(next_random()), id);
      status_ids.push_back(id);
    end
    foreach (hops[n]) begin
      ring_issue(1'b0, hops[n], addresses[n], 32'(next_random()), id);
      ids.push_back(id);
    end
    ring_issue(1'b0, RETURN_HOP, ADDRESS_CTRL, 32'(next_random()), ctrl_id);
    foreach (status_ids[n]) begin
      ring_result(status_ids[n], response);
      check(!response[45], $sformatf("%s: STATUS read during the core reset returned an error", what));
      if (response[0] == 1'b0)
        seen_low = 1'b1;
    end
    check(seen_low, $sformatf("%s: no STATUS read in the ring cycles after the core reset saw the acknowledge at 0", what));
    foreach (ids[n]) begin
      ring_result(ids[n], response);
      check(!response[45] && response[31:0] === shadow[register_key(hops[n], addresses[n])],
            $sformatf("%s: hop %0d address %02h read during the core reset gave %012h, expected %08h", what, hops[n],
                      addresses[n], response, shadow[register_key(hops[n], addresses[n])]));
    end
    ring_result(ctrl_id, response);
    check(!response[45] && response[0] == 1'b1, $sformatf("%s: CTRL read during the core reset gave %012h, not run 1",
                                                          what, response));
  endtask

  // A core reset in mid-traffic, with the first beat of a new block offered from the reset on. The port
  // takes it at the plan's first edge after the release, and the core takes it only once it has seen run
  // at 0 and then at 1. An exact reset starts at any phase of clk and lasts exactly the minimum length.
  task automatic core_reset_restart(input int block, input string what, input bit exact = 1'b0);
    int      previous;
    int      outputs;
    realtime start;
    if (exact) begin
      @(negedge clk);
      #(off_edge_fraction() * clk_period_ns);
    end
    core_reset_assert(!exact);
    start = $realtime;
    outputs = out_beats;
    fork
      begin
        if (exact)
          ring_during_core_reset(what);
      end
      begin
        sink_mode = READY_HIGH;
        source_gap_percent = 0;
        flush_source();
        push_block(block);
        previous = accepted_beats;
        if (exact) begin
          #(start + CORE_RESET_CYCLES * clk_period_ns - $realtime);
          core_reset_release_now();
        end else begin
          repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
          core_reset_release();
        end
        while (accepted_beats == previous && cycle < core_release_cycle + 2 * CORE_LATE_EDGE)
          @(posedge clk);
        check(last_accept_cycle - core_release_cycle == CORE_FIRST_EDGE ||
              last_accept_cycle - core_release_cycle == CORE_LATE_EDGE,
              $sformatf("%s: the beat offered through the core reset was accepted at edge %0d after the release, not %0d",
                        what, last_accept_cycle - core_release_cycle, CORE_FIRST_EDGE));
      end
    join
    expect_block_waiting(100, $sformatf("%s: beat after the core reset with run still 1", what));
    previous = accepted_beats;
    wait_ack(1'b1, 40);
    request_run(1'b0);
    wait_ack(1'b0, 40);
    check(accepted_beats == previous && out_beats == outputs, $sformatf("%s: a block began before run was cleared", what));
    expect_held(50, $sformatf("%s: beat after the core reset with run 0", what));
    set_run(1'b1);
    wait_outputs(4000);
  endtask

  task automatic test_core_reset();
    int previous;

    power_up();
    start_case("l3", "stop", 0);

    // In the middle of a block, with traffic both ways
    sink_mode = READY_RANDOM;
    source_gap_percent = 50;
    repeat (6) push_segment(1);
    wait_cycles(50 + random_below(200));
    wait_mid_block(1, 2000);
    core_reset_restart(0, "in the middle of a block", 1'b1);
    push_segment(1);
    wait_outputs(4000);
    note("core reset in the middle of a block checked");

    // Held output with full banks
    sink_mode = READY_LOW;
    push_segment(1);
    push_segment(1);
    wait_cycles(100 + random_below(100));
    core_reset_restart(1, "held output");
    note("core reset with a held output checked");

    // Beats waiting in the input stage are dropped. The first beat of another block comes in the first cycle
    // after the wait, and that block is the one that begins once run is 1.
    set_run(1'b0);
    push_block(0);
    expect_block_waiting(20, "first beat of a block while stopped");
    core_reset();
    flush_source();
    beat_after_core_wait(case_block_start[1]);
    push_items(case_block_start[1] + 1, case_block_end[1]);
    expect_block_waiting(50, "data beat in the first cycle after the core reset's wait");
    set_run(1'b1);
    wait_outputs(2000);
    note("core reset with beats waiting in the input stage checked");

    // First access after the wait, and STATUS.const_error cleared
    push_segment(2);
    push_segment(3);
    push_segment(4);
    wait_outputs(4000);
    expect_const_error(1'b1, "after a constant beat inside a block");
    set_run(1'b0);
    core_reset();
    previous = constants_accepted;
    beat_after_core_wait(case_segment_start[6]);
    check(constants_accepted == previous + 1, "constant beat after the core reset not accepted");
    expect_const_error(1'b0, "after the core reset");
    set_run(1'b1);
    push_segment(7);
    wait_outputs(2000);
    set_run(1'b0);
    note("access in the first cycle after the core reset checked");
  endtask

  task automatic test_ring_reset();
    bit run;
    bit ack;
    int id;

    power_up();
    start_case("l3", "stop", 0);

    // In the middle of a block, with frames sent during the reset and its wait
    sink_mode = READY_RANDOM;
    source_gap_percent = 70;
    repeat (4) push_segment(1);
    wait_cycles(random_below(200));
    wait_mid_block(2, 2000);

    // Source and output held, so the core is still busy when the reset ends. The reset lasts exactly its
    // minimum from any phase of ring_clk, and the table write in the first ring cycle after the wait is
    // refused while the core drains.
    source_stop_at = accepted_beats;
    sink_mode = READY_LOW;
    @(negedge ring_clk);
    #(off_edge_fraction() * RING_PERIOD_NS);
    fork
      ring_reset_exact();
      reads_during_ring_reset();
    join
    write_after_ring_wait(NUM_TILES, ADDRESS_CORR + 1, 32'h0000_0003, 1'b1, "in the middle of a block");
    read_ctrl(run, ack);
    check(!run, "run not cleared by the ring reset");
    source_stop_at = NEVER;
    sink_mode = READY_RANDOM;
    wait_begun_results(6000);
    wait_ack(1'b0, 40);
    expect_block_waiting(100, "first beat of a block after the ring reset");
    read_back_config("l3", 7);
    source_gap_percent = 0;
    set_run(1'b1);
    wait_outputs(4000);
    note("ring reset in the middle of a block checked");

    // Frames on the ring are lost, and with the core stopped a table write in the first ring cycle after the
    // wait is performed
    for (int n = 0; n < 10; n++)
      ring_issue(1'b0, 1 + n, ADDRESS_MODULUS, 32'd0, id);
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    #(off_edge_fraction() * RING_PERIOD_NS);
    ring_reset_exact();
    write_after_ring_wait(NUM_TILES, ADDRESS_CORR + 31, next_random(), 1'b0, "core stopped by the ring reset");
    wait_ack(1'b0, 40);
    note("frames lost in a ring reset checked");

    // CTRL.run in flight is lost, and so is the count of CTRL writes on the ring, so a table write in the
    // first ring cycle after the wait is performed
    sink_mode = READY_HIGH;
    push_block(0);
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, id);
    repeat (6 + random_below(8)) @(posedge ring_clk);
    ring_reset();
    write_after_ring_wait(NUM_TILES, ADDRESS_CORR + 31, next_random(), 1'b0, "after a lost CTRL frame");
    read_ctrl(run, ack);
    check(!run, "CTRL.run took effect although its frame was lost");
    expect_block_waiting(100, "data beats with run lost");
    set_run(1'b1);
    wait_outputs(2000);
    set_run(1'b0);
    note("CTRL frame lost in a ring reset checked");
  endtask

  // A write that enters at ring edge entry_edge after ring_rst_n falls, E1 being the first. The reset reaches
  // the entry node and tile 0 through two register stages, so a frame at E1 or E2 meets nodes not yet in
  // reset. It must still change nothing and return nothing.
  task automatic entry_reset_trial(input int hop, input int address, input int entry_edge, input bit low_phase,
                                   input string name);
    string       what = $sformatf("%s, write entering at ring edge %0d after the fall", name, entry_edge);
    logic [31:0] old_value = shadow[register_key(hop, address)];
    logic [31:0] next_value = next_random();
    int          frames_out;
    int          id;
    int          read_id;
    int          write_id;
    int          check_id;
    logic [47:0] response;

    // Queued so that the first item is driven from E0
    @(negedge ring_clk);
    check(ring_tx_queue.size() == 0 && ring_outstanding.size() == 0, $sformatf("%s: ring not idle", what));
    ring_idle(entry_edge - 1);
    ring_issue(1'b1, hop, address, old_value ^ register_mask(hop, address), id);
    frames_out = ring_frames_out;

    // Fall between E0 and E1, in the high or the low half of the ring_clk period
    @(posedge ring_clk);
    #((0.1 * real'(1 + random_below(4)) + (low_phase ? 0.5 : 0.0)) * RING_PERIOD_NS);
    ring_reset_exact();

    // Read back, an ordinary write and a read behind it, from the first edge after the wait
    while (ring_cycle < ring_release_cycle + RING_WAIT_CYCLES - 1)
      @(negedge ring_clk);
    ring_issue(1'b0, hop, address, 32'(next_random()), read_id);
    ring_issue(1'b1, hop, address, next_value, write_id);
    ring_issue(1'b0, hop, address, 32'(next_random()), check_id);

    ring_result(read_id, response);
    check(!response[45] && response[31:0] === old_value,
          $sformatf("%s: hop %0d address %02h reads %012h after the reset, expected %08h unchanged", what, hop,
                    address, response, old_value));
    ring_result(write_id, response);
    if (response[45])
      fail($sformatf("%s: the write after the wait was refused", what));
    else
      shadow_store(hop, address, next_value);
    ring_result(check_id, response);
    check(!response[45] && response[31:0] === shadow[register_key(hop, address)],
          $sformatf("%s: read behind the write after the wait gave %012h, expected %08h", what, response,
                    shadow[register_key(hop, address)]));

    // The three frames sent after the wait are the only ones to leave the ring since the fall
    check(ring_frames_out == frames_out + 3,
          $sformatf("%s: %0d frames left the ring after the fall, 3 were sent after the wait", what,
                    ring_frames_out - frames_out));
  endtask

  // Each register in its own reset, at E1, E2 and E3. E3 is the control, at which the entry node is already
  // in reset, and the write after each wait shows the ring still working.
  task automatic test_ring_reset_entry();
    int    hops [$] = '{0, 0, 0, 1};
    int    addresses [$];
    string names [4];
    bit    run;
    bit    ack;
    bit    const_error;

    addresses.push_back(random_below(32));
    addresses.push_back(ADDRESS_RECIP_HI + random_below(32));
    addresses.push_back(ADDRESS_JOB);
    addresses.push_back(ADDRESS_CORR + random_below(32));
    names[0] = $sformatf("RECIP_LO[%0d]", addresses[0]);
    names[1] = $sformatf("RECIP_HI[%0d]", addresses[1] - ADDRESS_RECIP_HI);
    names[2] = "JOB";
    names[3] = $sformatf("tile 0 CORR[%0d]", addresses[3] - ADDRESS_CORR);

    power_up();
    read_ctrl(run, ack);
    read_status(ack, const_error);
    check(!run && !ack, "the unit is not stopped after power-up");
    foreach (hops[n])
      expect_write(hops[n], addresses[n], next_random(), 1'b0, "before the ring resets");
    expect_registers(hops, addresses, "before the ring resets");

    for (int entry_edge = 1; entry_edge <= 3; entry_edge++)
      foreach (hops[n])
        entry_reset_trial(hops[n], addresses[n], entry_edge, (entry_edge + n) % 2 == 1, names[n]);
    note("writes entering after the fall of ring_rst_n checked");
  endtask

  // From the start state that the run's plusargs give, random where they ask for it
  task automatic test_both_resets();
    bit run;
    bit ack;
    int previous;

    power_up_minimum();
    read_ctrl(run, ack);
    check(!run && !ack, "CTRL does not read run and the acknowledge at 0 after power-up");
    expect_const_error(1'b0, "after power-up");
    start_case("l3", "stop", 0);
    for (int round = 0; round < 3; round++) begin
      sink_mode = ready_mode_t'(random_below(4));
      source_gap_percent = random_below(60);
      push_segment(1);
      push_segment(1);
      wait_cycles(random_below(500));

      // Asserted together at a falling edge of clk, the core's within 30 ns of the ring's, or together at any
      // phase of both clocks for exactly their minimum lengths
      previous = constants_accepted;
      if (round == 2) begin
        @(negedge ring_clk);
        #(off_edge_fraction() * RING_PERIOD_NS);
        if ($realtime / clk_period_ns - $floor($realtime / clk_period_ns) > 0.4 &&
            $realtime / clk_period_ns - $floor($realtime / clk_period_ns) < 0.6)
          #(0.2 * clk_period_ns);
      end
      fork
        begin
          if (round == 2) begin
            core_reset_assert(1'b0);
            #(CORE_RESET_CYCLES * clk_period_ns);
            core_reset_release_now();
          end else begin
            if (round == 1)
              #(random_below(30) * 1.0);
            core_reset();
          end
          sink_mode = READY_HIGH;
          flush_source();
          beat_after_core_wait(case_segment_start[0]);
        end
        begin
          if (round == 2) begin
            ring_reset_exact();
            write_after_ring_wait(NUM_TILES, ADDRESS_CORR + 31, next_random(), 1'b0, "after both resets");
          end else begin
            ring_reset();
            read_after_ring_wait(NUM_TILES, ADDRESS_MODULUS, "after both resets");
          end
        end
      join
      check(constants_accepted == previous + 1, "constant beat after both resets not accepted");
      read_ctrl(run, ack);
      check(!run, "run not cleared by both resets");
      wait_ack(1'b0, 40);
      check(expect_queue.size() == 0, "results expected after both resets");
      push_block(1);
      expect_block_waiting(100, "data beats after both resets");
      set_run(1'b1);
      wait_outputs(3000);
      note($sformatf("both resets, round %0d, checked", round));
    end
    set_run(1'b0);
  endtask

  // Resets across the run handshake. A CTRL.run write lands at the return node at ring edge L. The core's
  // synchronizer takes run at the next two edges of clk, the acknowledge follows at the third, and the
  // ring's synchronizer takes the acknowledge at ring edges L + 1 and L + 2, about 20 clk cycles after L.
  // The sweeps let one reset fall in each clk cycle of that span, and one in each ring cycle in which a ring
  // reset reaches the return node before, during or after it.

  localparam int SWEEP_FIRST_CYCLE = -1;
  localparam int SWEEP_LAST_CYCLE = 21;
  localparam int SWEEP_MIDDLE_CYCLE = 10;
  localparam int SWEEP_FIRST_RING_CYCLE = -4;
  localparam int SWEEP_LAST_RING_CYCLE = 2;

  // CTRL writes of the core sweep enter this many ring cycles apart, which leaves each trial's reset, wait
  // and acknowledge time to settle before the next write lands
  localparam int SWEEP_SPACING = 8;

  int sweep_outputs = 0;
  int sweep_begun = 0;

  task automatic run_write_landing(input int id, output realtime landing);
    while (!ring_entry_time.exists(id))
      @(posedge ring_clk);
    landing = ring_entry_time[id] + (RING_LATENCY - 1) * RING_PERIOD_NS;
    ring_entry_time.delete(id);
  endtask

  // A core reset of exactly the minimum length that falls in clk cycle k after the landing, counted from the
  // last rising edge of clk at or before it. Before a rising trial, run and both acknowledges are 0 and the
  // core is armed, with the first two beats of a block waiting in the input stage. The reset drops that
  // block, begun or not, and the port takes the first two beats of a new one at the plan's first edge.
  // That block must not begin before the core has seen run at 0 and then at 1, so nothing leaves the unit
  // from a rising trial's reset until the next rising trial's landing. Every write must be performed, as the
  // acknowledge has followed run by the time the next one lands.
  task automatic core_sweep_trial(input int id, input bit rising, input int k);
    realtime     landing;
    realtime     start;
    int          previous;
    logic [47:0] response;
    string       what = $sformatf("core reset in clk cycle %0d after run %s", k, rising ? "rose" : "fell");

    run_write_landing(id, landing);
    start = ($floor(landing / clk_period_ns - 0.5) + 1.0 + real'(k)) * clk_period_ns;
    check(start > $realtime, $sformatf("%s: trial reached too late", what));
    if (rising) begin
      if (landing < start)
        #(landing - $realtime);
      else
        #(start - $realtime);
      check(out_beats == sweep_outputs, $sformatf("%s: a block began before run was seen at 0 and then at 1", what));
    end
    if (start > $realtime)
      #(start - $realtime);

    // The waiting block filled the stage, so in_ready at 1 shows that the core has begun it
    if (rising && in_ready)
      sweep_begun++;
    core_reset_assert(1'b0);
    flush_source();
    push_block(0);
    previous = accepted_beats;
    #(start + CORE_RESET_CYCLES * clk_period_ns - $realtime);
    core_reset_release_now();
    if (rising)
      sweep_outputs = out_beats;
    while (accepted_beats == previous && cycle < core_release_cycle + 2 * CORE_LATE_EDGE)
      @(posedge clk);
    check(accepted_beats > previous && (last_accept_cycle - core_release_cycle == CORE_FIRST_EDGE ||
                                        last_accept_cycle - core_release_cycle == CORE_LATE_EDGE),
          $sformatf("%s: the first beat after the reset was accepted at edge %0d after the release, not %0d", what,
                    last_accept_cycle - core_release_cycle, CORE_FIRST_EDGE));
    wait_core_wait();
    ring_result(id, response);
    check(!response[45], $sformatf("%s: the CTRL write was refused", what));
    check(out_beats == sweep_outputs, $sformatf("%s: a block began before run was seen at 0 and then at 1", what));
  endtask

  // CTRL writes for the trials from first to last, each rising one followed by a falling one
  task automatic core_sweep(input int first, input int last);
    int ids [$];
    int id;
    for (int k = first; k <= last; k++) begin
      for (int rising = 1; rising >= 0; rising--) begin
        ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'(rising), id);
        ids.push_back(id);
        ring_idle(SWEEP_SPACING - 1);
      end
    end
    sweep_outputs = out_beats;
    sweep_begun = 0;
    for (int k = first; k <= last; k++) begin
      core_sweep_trial(ids.pop_front(), 1'b1, k);
      core_sweep_trial(ids.pop_front(), 1'b0, k);
    end
    note($sformatf("core resets in clk cycles %0d to %0d: the core had begun the waiting block in %0d of %0d rising trials",
                   first, last, sweep_begun, last - first + 1));
  endtask

  // After a sweep the core is armed with a block waiting, which begins once run is 1 and must give the
  // model's results. The next sweep starts stopped with a block waiting.
  task automatic sweep_recovery();
    request_run(1'b1);
    wait_outputs(2000);
    request_run(1'b0);
    push_block(0);
    expect_block_waiting(20, "block offered after the sweep's recovery");
    wait_ack(1'b0, 20);
  endtask

  // A ring reset of exactly the minimum length that falls in ring cycle m after the landing. Whether or not
  // the write took effect before the reset reached the return node, run reads 0 after it, a block that the
  // core began is finished with the model's results, and no other block begins. A CTRL read enters in the
  // first ring cycle after the wait.
  task automatic ring_sweep_trial(input int id, input bit rising, input int m, output int read_id);
    realtime landing;
    realtime start;

    run_write_landing(id, landing);
    start = landing + (real'(m) + 0.5) * RING_PERIOD_NS;
    check(start > $realtime, $sformatf("ring reset in ring cycle %0d after run %s: trial reached too late", m,
                                       rising ? "rose" : "fell"));
    if (start > $realtime)
      #(start - $realtime);
    ring_reset_exact();
    if (ring_response.exists(id)) begin
      check(!ring_response[id][45], $sformatf("ring reset in ring cycle %0d after run %s: the CTRL write was refused",
                                              m, rising ? "rose" : "fell"));
      ring_response.delete(id);
      note($sformatf("ring reset in ring cycle %0d after run %s: the write returned", m, rising ? "rose" : "fell"));
    end else begin
      note($sformatf("ring reset in ring cycle %0d after run %s: the write was lost", m, rising ? "rose" : "fell"));
    end
    while (ring_cycle < ring_release_cycle + RING_WAIT_CYCLES - 1)
      @(negedge ring_clk);
    ring_issue(1'b0, RETURN_HOP, ADDRESS_CTRL, 32'(next_random()), read_id);
  endtask

  task automatic check_run_cleared(input int read_id, input bit rising, input int m);
    logic [47:0] response;
    ring_result(read_id, response);
    check(!response[45] && response[0] == 1'b0,
          $sformatf("ring reset in ring cycle %0d after run %s: CTRL reads %012h, not run 0", m, rising ? "rose" : "fell",
                    response));
  endtask

  // A block that began is finished, and one waits in the input stage for the next trial
  task automatic settle_after_ring_trial();
    wait_begun_results(4000);
    if (expect_queue.size() == 0 && block_expect_queue.size() == 0)
      push_block(0);
  endtask

  // Pairs of trials. Run rises and a ring reset meets it. Then run is set again, which begins the waiting
  // block, falls SWEEP_SPACING ring cycles later, and a ring reset meets the fall. Each write enters behind
  // the CTRL read of the trial before it, far enough that the read has returned before the next reset.
  task automatic ring_sweep();
    int          id;
    int          rise_id;
    int          read_id;
    int          outputs;
    logic [47:0] response;
    ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, id);
    for (int m = SWEEP_FIRST_RING_CYCLE; m <= SWEEP_LAST_RING_CYCLE; m++) begin
      outputs = out_beats;
      ring_sweep_trial(id, 1'b1, m, read_id);
      settle_after_ring_trial();
      note($sformatf("ring reset in ring cycle %0d after run rose: %0d result beats", m, out_beats - outputs));
      ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, rise_id);
      ring_idle(SWEEP_SPACING - 1);
      ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd0, id);
      check_run_cleared(read_id, 1'b1, m);
      ring_result(rise_id, response);
      check(!response[45], $sformatf("ring reset in ring cycle %0d after run rose: run = 1 after it was refused", m));
      ring_sweep_trial(id, 1'b0, m, read_id);
      settle_after_ring_trial();
      if (m < SWEEP_LAST_RING_CYCLE) begin
        ring_idle(SWEEP_SPACING - 1);
        ring_issue(1'b1, RETURN_HOP, ADDRESS_CTRL, 32'd1, id);
      end
      check_run_cleared(read_id, 1'b0, m);
    end
  endtask

  task automatic test_handshake();
    power_up();
    start_case("l1", "single", 0);
    set_run(1'b0);
    push_block(0);
    expect_block_waiting(20, "block offered before the sweep");

    core_sweep(SWEEP_FIRST_CYCLE, SWEEP_MIDDLE_CYCLE);
    sweep_recovery();
    core_sweep(SWEEP_MIDDLE_CYCLE + 1, SWEEP_LAST_CYCLE);
    sweep_recovery();
    note($sformatf("core resets in clk cycles %0d to %0d of run rising and falling checked", SWEEP_FIRST_CYCLE,
                   SWEEP_LAST_CYCLE));

    ring_sweep();
    read_back_config("l1", 3);
    request_run(1'b1);
    wait_outputs(2000);
    request_run(1'b0);
    note($sformatf("ring resets in ring cycles %0d to %0d of run rising and falling checked", SWEEP_FIRST_RING_CYCLE,
                   SWEEP_LAST_RING_CYCLE));
  endtask

  // Constant beats met by a core reset. Each trial offers its own half words of the ModDown set with new
  // values, while the blocks in between probe the ModUp set. When rst_n falls, the beats that the port has
  // accepted and the one on the port may be written whole or dropped. Beats not yet offered and every other
  // word keep their values. Probes of both whole sets at the end tell which.

  int           trial_next = 0;
  int           trial_words [$];
  logic [255:0] trial_data [$];
  int           trial_accepted_before = 0;
  int           take_delay = -1;

  task automatic offer_trial_constants(input string trial, input int count);
    int half_word;
    check(trial_words.size() == 0, "trial constants still outstanding");
    trial_accepted_before = constants_accepted;
    for (int n = 0; n < count; n++) begin
      half_word = HALF_WORDS / 2 + (trial_next * 37) % (HALF_WORDS / 2);
      trial_next++;
      store_offered[half_word] = other_factors(store_value[half_word]);
      store_beat[half_word] = $sformatf("%s, beat %0d (word %0d half %0d)", trial, n, half_word / 2,
                                        half_word % 2);
      trial_words.push_back(half_word);
      trial_data.push_back(store_offered[half_word]);
      push_constant(half_word, store_offered[half_word]);
    end
  endtask

  // Without a reset every beat is written
  task automatic close_trial_constants(input string trial);
    check(constants_accepted - trial_accepted_before == trial_words.size(),
          $sformatf("%s: %0d of %0d constant beats accepted", trial, constants_accepted - trial_accepted_before,
                    trial_words.size()));
    foreach (trial_words[n])
      store_value[trial_words[n]] = trial_data[n];
    trial_words.delete();
    trial_data.delete();
  endtask

  // Called in the cycle in which rst_n falls, before the next edge
  task automatic open_trial_constants(input string trial, input bit ready_before);
    int accepted = constants_accepted - trial_accepted_before;
    int offered = accepted + (source_presenting && accepted < trial_words.size() ? 1 : 0);
    note($sformatf("%s: rst_n fell with %0d of its constant beats accepted%s and in_ready %0d just before", trial,
                   accepted, offered > accepted ? " and one on the port" : "", ready_before));
    for (int n = 0; n < offered; n++)
      store_open[trial_words[n]] = 1'b1;
    trial_words.delete();
    trial_data.delete();
  endtask

  task automatic constant_reset_tail();
    flush_source();
    repeat (CORE_RESET_CYCLES - 1) @(posedge clk);
    core_reset_release();
    sink_mode = READY_HIGH;
  endtask

  // A block of L = 4 held at the output, with four constant beats behind it: A waits at the head of the
  // input stage, B behind it, and C is on the port. Run is cleared while the block is held, so that after
  // the reset the core needs only run = 1 again. On release, A is taken once the broadcast root has the
  // block's last factors. The calibration measures that edge from in_ready without a reset, and later
  // trials let rst_n fall offset edges from it; hold resets the core while the block is still held.
  task automatic constant_wait_trial(input string trial, input bit calibrate, input bit hold, input int offset);
    int accepted_before;
    int release_cycle;
    int waited = 0;
    bit ready_before;

    wait_core_wait();
    request_run(1'b1);
    sink_mode = READY_LOW;
    accepted_before = accepted_beats;
    push_probe(0, 4);
    offer_trial_constants(trial, 4);
    while (!(accepted_beats == accepted_before + 10 && !in_ready) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    check(accepted_beats == accepted_before + 10 && !in_ready,
          $sformatf("%s: A and B do not wait in the input stage behind the held block", trial));
    request_run(1'b0);

    // The sweep needs A to wait until the output is released
    @(negedge clk);
    check(accepted_beats == accepted_before + 10 && !in_ready,
          $sformatf("%s: A was taken while the block was held", trial));
    if (hold) begin
      open_trial_constants(trial, in_ready);
      core_reset_assert(1'b0);
      constant_reset_tail();
      return;
    end

    release_cycle = cycle;
    sink_mode = READY_HIGH;
    if (calibrate) begin
      waited = 0;
      while (!in_ready && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      take_delay = cycle - release_cycle;
      note($sformatf("%s: A taken at edge %0d after the release", trial, take_delay));
      check(take_delay >= 4, $sformatf("%s: A taken %0d edges after the release, too soon for the sweep", trial,
                                       take_delay));
      wait_outputs(2000);
      close_trial_constants(trial);
      return;
    end

    // rst_n falls before edge release_cycle + take_delay + offset
    while (cycle < release_cycle + take_delay + offset - 1)
      @(negedge clk);
    ready_before = in_ready;
    open_trial_constants(trial, ready_before);
    core_reset_assert(1'b0);
    constant_reset_tail();
  endtask

  // Four constant beats offered to an idle core from the first cycle after a core reset's wait. rst_n falls
  // after the port has accepted the given number of them, with the next one on the port.
  task automatic constant_port_trial(input string trial, input int accepted);
    check(source_queue.size() == 0 && !source_presenting, "source busy at the end of the core reset");
    while (cycle < core_release_cycle + CORE_WAIT_CYCLES - 1)
      @(negedge clk);
    offer_trial_constants(trial, 4);
    while (cycle < core_release_cycle + CORE_WAIT_CYCLES + accepted) begin
      @(negedge clk);
      if (cycle == core_release_cycle + CORE_WAIT_CYCLES + 1)
        check(last_accept_cycle == cycle, $sformatf("%s: the first beat after the core reset was not accepted at edge %0d",
                                                    trial, CORE_WAIT_CYCLES + 1));
    end
    open_trial_constants(trial, in_ready);
    core_reset_assert(1'b0);
    constant_reset_tail();
  endtask

  task automatic test_constant_reset();
    int offsets [5] = '{-2, -1, 0, 1, 2};

    power_up();
    send_config("l32_up", 1);
    for (int i = 0; i < NUM_TILES; i++)
      check(shadow[register_key(1 + i, ADDRESS_CORR)] == 0, "the probe needs CORR[0] = 0");
    expect_write(0, ADDRESS_JOB, 32'h0000_0003, 1'b0, "JOB of the trials");

    // Every half word with its own value
    for (int half_word = 0; half_word < HALF_WORDS; half_word++) begin
      store_value[half_word] = probe_factors();
      store_open[half_word] = 1'b0;
      push_constant(half_word, store_value[half_word]);
    end
    wait_source_empty(400);

    constant_wait_trial("calibration", 1'b1, 1'b0, 0);
    constant_wait_trial("reset while held", 1'b0, 1'b1, 0);
    foreach (offsets[n])
      constant_wait_trial($sformatf("reset at edge %0d of the take", offsets[n]), 1'b0, 1'b0, offsets[n]);
    note("constant beats waiting behind a block checked");

    for (int accepted = 0; accepted < 3; accepted++)
      constant_port_trial($sformatf("idle core, reset after %0d accepted", accepted), accepted);

    // Both sets read back whole
    wait_core_wait();
    expect_write(0, ADDRESS_JOB, 32'h0000_001f, 1'b0, "JOB of the probe of the ModUp set");
    request_run(1'b1);
    push_probe(0, 32);
    wait_outputs(4000);
    set_run(1'b0);
    expect_write(0, ADDRESS_JOB, 32'h0000_011f, 1'b0, "JOB of the probe of the ModDown set");
    request_run(1'b1);
    push_probe(1, 32);
    wait_outputs(4000);
    foreach (store_open[n])
      check(!store_open[n], $sformatf("half word %0d was never probed", n));
    note($sformatf("constant beats met by a core reset: %0d written, %0d dropped", store_written, store_dropped));
  endtask

  // Main

  string test = "";
  int    watchdog_us = 2000;

  initial begin : main

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 32'h1;

    fork
      begin : watchdog
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    case (test)
      "workload": test_workload();
      "arithmetic": test_arithmetic();
      "backpressure_l1": test_backpressure_l1();
      "backpressure_l32": test_backpressure_l32();
      "ring": test_ring();
      "stop": test_stop();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_reset_entry": test_ring_reset_entry();
      "both_resets": test_both_resets();
      "handshake": test_handshake();
      "constant_reset": test_constant_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase

    check(expect_queue.size() == 0 && block_expect_queue.size() == 0, "results still expected at the end");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
