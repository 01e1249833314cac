// Clock stop and root gate restart bench

`timescale 1ns/1ps

`include "probes.svh"

module clock_stop_tb;

  localparam realtime CORE_HALF = 6.6665;
  localparam realtime RX_HALF = 48.828;
  localparam realtime BUS_HALF = 10.0;
  localparam int STOPS = 30;
  localparam int CHIPS = 864;
  localparam int FRAME_WORDS = 19;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SCRAMBLE = 12'h008;
  localparam logic [11:0] TRACK_STEP = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;

  // Ports
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_slot = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic        hwrite = 1'b0;
  logic        hready = 1'b1;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [31:0] est_data = '0;
  logic        est_first = 1'b0;
  logic        est_valid = 1'b0;
  logic        est_ready;
  logic [31:0] soft_data;
  logic        soft_first;
  logic        soft_valid;
  logic        soft_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nagoya_jd dut (.*);

  // Case data
  string       case_dir = "tests/cases/base";
  int          slot_index = 0;
  logic [31:0] cfg_words [3];
  logic [15:0] chip_words [8 * CHIPS];
  logic [31:0] est_words [8 * FRAME_WORDS];
  logic [31:0] soft_words [16384];
  logic [31:0] soft_index [8];
  int          frame_offset;
  int          frame_length;
  logic [7:0]  slot_number;

  // Bench state
  int errors = 0;
  int restart_limit = 4;
  int corrupt_word = -1;
  int partial_frames = 2;
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(int'(high - low + 1)));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // Core clock with stops in its low phase
  // The rise time is recorded before the edge, so that a process woken by the gated clock sees it.
  realtime core_rise_time = 0;
  realtime core_fall_time = 0;
  longint  core_edges = 0;
  bit      core_stop_request = 1'b0;
  realtime core_stop_length;
  int      core_stops_done = 0;
  int      core_long_stops = 0;

  initial begin
    forever begin
      #(CORE_HALF);
      if (core_stop_request) begin
        #(core_stop_length);
        core_stops_done++;
        if (core_stop_length > 10000.0) begin
          core_long_stops++;
        end
        $display("core_clk stop %0d of %0d: %0.3f us, at core edge %0d", core_stops_done, STOPS,
                 core_stop_length / 1000.0, core_edges);
        core_stop_request = 1'b0;
      end
      core_rise_time = $realtime;
      core_edges++;
      core_clk = 1'b1;
      #(CORE_HALF);
      core_fall_time = $realtime;
      core_clk = 1'b0;
    end
  end

  // Receive clock with stops
  bit      rx_stop_request = 1'b0;
  realtime rx_stop_length;
  int      rx_stops_done = 0;

  initial begin
    forever begin
      #(RX_HALF);
      if (rx_stop_request) begin
        #(rx_stop_length);
        rx_stops_done++;
        $display("rx_clk stop %0d of %0d: %0.3f us", rx_stops_done, STOPS, rx_stop_length / 1000.0);
        rx_stop_request = 1'b0;
      end
      rx_clk = 1'b1;
      #(RX_HALF);
      rx_clk = 1'b0;
    end
  end

  // Bus clock with stops
  bit      bus_stop_request = 1'b0;
  realtime bus_stop_length;
  int      bus_stops_done = 0;

  initial begin
    forever begin
      #(BUS_HALF);
      if (bus_stop_request) begin
        #(bus_stop_length);
        bus_stops_done++;
        $display("hclk stop %0d of %0d: %0.3f us", bus_stops_done, STOPS, bus_stop_length / 1000.0);
        bus_stop_request = 1'b0;
      end
      hclk = 1'b1;
      #(BUS_HALF);
      hclk = 1'b0;
    end
  end

  // Schedule the stops
  // Stops 4, 11, 18 and 25 of core_clk last over 10 us. Receive stops keep clear of the strobe and of the
  // 4 edges after the last chip, as the interface requires.
  bit stops_enabled = 1'b0;
  bit rx_stops_allowed = 1'b0;

  initial begin
    wait (stops_enabled);
    for (int stop = 0; stop < STOPS; stop++) begin
      repeat (random_range(100, 1400)) @(posedge core_clk);
      core_stop_length = (stop % 7 == 3) ? realtime'(random_range(10500, 14000)) : realtime'(random_range(20, 3000));
      core_stop_request = 1'b1;
      wait (!core_stop_request);
    end
  end

  initial begin
    for (int stop = 0; stop < STOPS; stop++) begin
      wait (rx_stops_allowed);
      repeat (random_range(6, 30)) @(posedge rx_clk);
      wait (rx_stops_allowed);
      rx_stop_length = realtime'(random_range(100, 8000));
      rx_stop_request = 1'b1;
      wait (!rx_stop_request);
    end
  end

  initial begin
    wait (stops_enabled);
    for (int stop = 0; stop < STOPS; stop++) begin
      repeat (random_range(50, 1000)) @(posedge hclk);
      bus_stop_length = realtime'(random_range(50, 8000));
      bus_stop_request = 1'b1;
      wait (!bus_stop_request);
    end
  end

  // Watch the root gate
  // A restart request is the core_clk edge after which the wake condition holds while the gate is closed and
  // did not hold before: a queued slot, an estimate word in the link or an engine that is not idle, unless
  // halt (the synchronizer output) is set and the engine has paused.
  bit      monitor_on = 1'b0;
  bit      wake_before = 1'b0;
  bit      request_pending = 1'b0;
  longint  request_edge;
  int      restarts = 0;
  int      worst_restart = -1;
  string   request_kind;
  int      restarts_by_kind [string];
  bit      halt_before = 1'b0;
  bit      expect_pulse = 1'b0;
  bit      pulse_seen = 1'b0;
  realtime gated_rise_time = 0;
  longint  gated_pulses = 0;
  bit      slot_queued_seen = 1'b0;

  function automatic bit wake_condition();
    return (`PROBE_SLOT_QUEUED || `PROBE_EST_WAITING || !`PROBE_ENGINE_IDLE)
           && !(`PROBE_HALT && `PROBE_ENGINE_PAUSED);
  endfunction

  always @(negedge core_clk) begin
    bit wake;
    bit open;
    wake = wake_condition();
    open = `PROBE_GATE_OPEN;
    if (`PROBE_SLOT_QUEUED) begin
      slot_queued_seen = 1'b1;
    end

    // Compare the pulse at the edge just passed with the gate enable of the cycle before it
    if (monitor_on && pulse_seen && !expect_pulse) begin
      fail($sformatf("gated clock pulsed at core edge %0d with gate_open low before it", core_edges));
    end
    if (monitor_on && !pulse_seen && expect_pulse) begin
      fail($sformatf("gated clock missed core edge %0d with gate_open high before it", core_edges));
    end
    pulse_seen = 1'b0;
    expect_pulse = open;

    // Register restart requests
    if (!monitor_on || !`PROBE_CORE_RESET_N) begin
      request_pending = 1'b0;
      wake_before = 1'b0;
    end else begin
      if (wake && !open && !wake_before && !request_pending) begin
        request_pending = 1'b1;
        request_edge = core_edges;
        request_kind = (halt_before && !`PROBE_HALT) ? "cleared halt" :
                       `PROBE_EST_WAITING ? "estimate word" :
                       `PROBE_SLOT_QUEUED ? "queued slot" : "busy engine";
      end
      wake_before = wake;
      halt_before = `PROBE_HALT;
      if (request_pending && core_edges - request_edge > longint'(restart_limit + 8)) begin
        fail($sformatf("no gated pulse %0d core cycles after the request at edge %0d", core_edges - request_edge,
                       request_edge));
        worst_restart = int'(core_edges - request_edge);
        request_pending = 1'b0;
      end
    end
  end

  always @(posedge `PROBE_GATED_CLOCK) begin
    gated_pulses++;
    gated_rise_time = $realtime;
    pulse_seen = 1'b1;
    if (!core_clk || $realtime != core_rise_time) begin
      fail("gated clock rose away from a core_clk rise");
    end
    if (request_pending) begin
      int latency;
      latency = int'(core_edges - request_edge);
      restarts++;
      restarts_by_kind[request_kind]++;
      $display("restart %0d on %s: request at core edge %0d, first gated pulse %0d cycles later", restarts,
               request_kind, request_edge, latency);
      if (latency > worst_restart) begin
        worst_restart = latency;
      end
      if (latency > restart_limit) begin
        fail($sformatf("restart took %0d core cycles, more than %0d", latency, restart_limit));
      end
      request_pending = 1'b0;
    end
  end

  always @(negedge `PROBE_GATED_CLOCK) begin
    if (core_clk) begin
      fail($sformatf("truncated gated pulse: fell %0.3f ns after its rise, while core_clk was high",
                     $realtime - gated_rise_time));
    end else if ($realtime != core_fall_time || gated_rise_time != core_rise_time) begin
      fail($sformatf("truncated gated pulse: high %0.3f ns, core_clk high %0.3f ns", $realtime - gated_rise_time,
                     core_fall_time - core_rise_time));
    end
  end

  // Bus master, driving on the falling edge
  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    @(negedge hclk);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    data = hrdata;
  endtask

  // Receive stream
  task automatic send_slot();
    @(negedge rx_clk);
    rx_slot = 1'b1;
    rx_data = {8'd0, slot_number};
    @(negedge rx_clk);
    rx_slot = 1'b0;
    rx_stops_allowed = 1'b1;
    for (int chip = 0; chip < CHIPS; chip++) begin
      if (chip == CHIPS - 12) begin
        rx_stops_allowed = 1'b0;
      end
      rx_valid = 1'b1;
      rx_data = chip_words[slot_index * CHIPS + chip];
      @(negedge rx_clk);
    end
    rx_valid = 1'b0;
    rx_data = '0;
    $display("slot %0d received", slot_number);
    repeat (8) @(negedge rx_clk);
    rx_stops_allowed = 1'b1;
  endtask

  // Estimate frame, one word at a time with gaps, so that the engine clock stops and restarts between words
  // Send partial frames ahead of it, each the slot header and random words, which the next est_first
  // discards. Their words stop and restart the root gate more often within the slot.
  int estimate_words_sent = 0;
  bit estimate_sent = 1'b0;

  task automatic send_estimate_word(input logic [31:0] data, input bit first);
    repeat (random_range(8, 150)) @(negedge core_clk);
    est_valid = 1'b1;
    est_first = first;
    est_data = data;
    while (!est_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    est_valid = 1'b0;
    est_first = 1'b0;
    est_data = '0;
    estimate_words_sent++;
  endtask

  task automatic send_estimate();
    for (int partial = 0; partial < partial_frames; partial++) begin
      int length;
      length = random_range(8, 14);
      send_estimate_word(est_words[slot_index * FRAME_WORDS], 1'b1);
      for (int word = 1; word < length; word++) begin
        send_estimate_word(random_below(32'hffff_ffff), 1'b0);
      end
      $display("partial estimate frame of %0d words sent", length);
    end
    for (int word = 0; word < FRAME_WORDS; word++) begin
      send_estimate_word(est_words[slot_index * FRAME_WORDS + word], word == 0);
    end
    estimate_sent = 1'b1;
    $display("estimate of slot %0d sent", slot_number);
  endtask

  // Soft output, taken with a random ready
  int  frame_words_seen = 0;
  int  frames_done = 0;
  bit  frame_open = 1'b0;

  always @(negedge core_clk) begin
    if (monitor_on && soft_valid && soft_ready) begin
      logic [31:0] expected;
      if (soft_first) begin
        if (frame_open) begin
          fail($sformatf("new frame after %0d of %0d words", frame_words_seen, frame_length));
        end
        frame_open = 1'b1;
        frame_words_seen = 0;
      end
      if (!frame_open) begin
        fail($sformatf("soft word %08h outside a frame", soft_data));
      end else begin
        expected = soft_words[frame_offset + frame_words_seen];
        if (frame_words_seen == corrupt_word) begin
          expected = expected ^ 32'h1;
        end
        if (soft_data !== expected) begin
          fail($sformatf("soft word %0d is %08h, expected %08h", frame_words_seen, soft_data, expected));
        end
        frame_words_seen++;
        if (frame_words_seen == frame_length) begin
          frames_done++;
          frame_open = 1'b0;
          $display("soft frame %0d complete at core edge %0d", frames_done, core_edges);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    soft_ready <= (random_below(5) != 0);
  end

  // Halt while the estimate arrives, while idle and at the window boundaries of detection
  int halts_seen = 0;

  task automatic set_halt();
    logic [31:0] status;
    $display("halt set at core edge %0d", core_edges);
    bus_write(CTRL, 32'h1);
    status = '0;
    for (int poll = 0; poll < 20000 && !status[1] && frames_done == 0; poll++) begin
      bus_read(STATUS, status);
    end
    if (status[1]) begin
      halts_seen++;
      $display("halted at core edge %0d", core_edges);
    end
  endtask

  task automatic clear_halt();
    bus_write(CTRL, 32'h0);
    $display("halt cleared at core edge %0d", core_edges);
  endtask

  initial begin
    int words;

    // Hold estimate words in the link
    words = random_range(2, 10);
    wait (estimate_words_sent >= words);
    set_halt();
    repeat (random_range(100, 400)) @(negedge hclk);
    clear_halt();

    // Halt while idle, ahead of the slot
    wait (estimate_sent);
    set_halt();
    repeat (random_range(100, 400)) @(negedge hclk);
    clear_halt();

    // Wait for detection
    wait (slot_queued_seen);

    // Pause at each window boundary in turn
    while (frames_done == 0) begin
      repeat (random_range(1500, 4000)) @(posedge core_clk);
      if (frames_done == 0) begin
        set_halt();
        repeat (random_range(200, 800)) @(negedge hclk);
        clear_halt();
      end
    end
  end

  // Run
  initial begin
    logic [31:0] header;
    string       text;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("case=%s", text)) begin
      case_dir = text;
    end
    void'($value$plusargs("slot=%d", slot_index));
    void'($value$plusargs("restart_limit=%d", restart_limit));
    void'($value$plusargs("corrupt_word=%d", corrupt_word));
    void'($value$plusargs("partial_frames=%d", partial_frames));
    if ($value$plusargs("seed=%d", random_state)) begin
      random_state = random_state * 32'd2654435761 + 32'd1;
    end

    // Read the case
    cfg_words[2] = '1;
    soft_index[slot_index] = '1;
    $readmemh({case_dir, "/cfg.hex"}, cfg_words);
    $readmemh({case_dir, "/chips.hex"}, chip_words);
    $readmemh({case_dir, "/est.hex"}, est_words);
    $readmemh({case_dir, "/soft.hex"}, soft_words);
    $readmemh({case_dir, "/soft_index.hex"}, soft_index);
    if (cfg_words[2] == '1 || slot_index >= int'(cfg_words[2]) || soft_index[slot_index] == '1) begin
      $display("FAIL clock_stop: case %s has no slot %0d", case_dir, slot_index);
      $fatal(1);
    end
    header = est_words[slot_index * FRAME_WORDS];
    slot_number = header[7:0];
    frame_offset = int'(soft_index[slot_index][31:16]);
    frame_length = int'(soft_index[slot_index][15:0]);
    if (header[11:8] != 4'd8 || frame_length != 1 + 44 * 8) begin
      $display("FAIL clock_stop: slot %0d of %s is not an eight-code slot", slot_index, case_dir);
      $fatal(1);
    end
    $display("case %s slot %0d (tag %0d), %0d soft words, scramble %04h, step %0d, seed state %08h", case_dir,
             slot_index, slot_number, frame_length, cfg_words[0][15:0], cfg_words[1][7:0], random_state);

    // Reset every domain, each pin held for 8 cycles of its clock
    #1;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    monitor_on = 1'b1;
    repeat (4) @(negedge hclk);
    $display("resets released");

    // Configure and wait for the snapshot in the core
    bus_write(SCRAMBLE, cfg_words[0]);
    bus_write(TRACK_STEP, cfg_words[1]);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      if (`PROBE_CFG_SCRAMBLE == cfg_words[0][15:0] && `PROBE_CFG_STEP == cfg_words[1][7:0]) begin
        break;
      end
      @(negedge core_clk);
    end
    if (`PROBE_CFG_SCRAMBLE != cfg_words[0][15:0] || `PROBE_CFG_STEP != cfg_words[1][7:0]) begin
      fail("configuration snapshot did not reach the core");
    end
    $display("configuration in the core");

    // Send the slot and its estimate under stops
    stops_enabled = 1'b1;
    repeat (8) @(negedge rx_clk);
    fork
      send_slot();
      send_estimate();
    join
    wait (frames_done > 0 || errors > 20);
    repeat (200) @(negedge core_clk);

    // Judge
    $display("core_clk stops %0d (%0d over 10 us), rx_clk stops %0d, hclk stops %0d", core_stops_done,
             core_long_stops, rx_stops_done, bus_stops_done);
    $display("restarts %0d, gated pulses %0d, halts %0d", restarts, gated_pulses, halts_seen);
    foreach (restarts_by_kind[kind]) begin
      $display("restarts on %s: %0d", kind, restarts_by_kind[kind]);
    end
    if (core_stops_done < STOPS || rx_stops_done < STOPS || bus_stops_done < STOPS) begin
      fail($sformatf("fewer than %0d stops of a clock during the slot", STOPS));
    end
    if (core_long_stops == 0) begin
      fail("no core_clk stop over 10 us");
    end
    if (halts_seen == 0) begin
      fail("halt never took effect during the slot");
    end
    if (restarts < STOPS) begin
      fail($sformatf("%0d restarts of the gated clock, fewer than %0d", restarts, STOPS));
    end
    if (frames_done != 1) begin
      fail($sformatf("%0d soft frames completed, expected 1", frames_done));
    end
    $display("FIGURE restarts %0d", restarts);
    $display("FIGURE restart_cycles %0d", worst_restart);
    if (errors == 0) begin
      $display("PASS clock_stop");
      $finish;
    end else begin
      $display("FAIL clock_stop: %0d errors", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #5_000_000;
    $display("FAIL clock_stop: watchdog at 5 ms, %0d soft words of %0d", frame_words_seen, frame_length);
    $fatal(1);
  end

endmodule
