// Joint detector testbench
`timescale 1ns/1ps

module nagoya_jd_tb;

  // Clock periods in ns
  localparam real CORE_HIGH = 6.667;
  localparam real CORE_LOW = 6.666;
  localparam real RX_HALF = 48.828;
  localparam real HCLK_HALF = 10.0;
  localparam real CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam real RX_PERIOD = 2.0 * RX_HALF;
  localparam real HCLK_PERIOD = 2.0 * HCLK_HALF;

  // Slot and frame sizes
  localparam int MAX_SLOTS = 32;
  localparam int CHIPS = 864;
  localparam int EST_WORDS = 19;
  localparam int MAX_FRAME = 1 + 44 * 8;

  // Data sets
  localparam int BASE = 0;
  localparam int MIXED = 1;
  localparam int JUNK = 2;
  localparam int EDGE = 3;
  localparam int RECORDED = 4;

  // Expected outcome of a tag
  localparam int UNUSED = 0;
  localparam int MUST = 1;
  localparam int MAY = 2;
  localparam int NEVER = 3;
  localparam int RECORD = 4;

  // Chip pacing
  localparam int FAST = 0;
  localparam int REAL = 1;
  localparam int RANDOM = 2;

  // Soft ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] SCRAMBLE = 12'h008;
  localparam logic [11:0] TRACK_STEP = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] SLOTS_DONE = 12'h014;
  localparam logic [11:0] SLOTS_DROPPED = 12'h018;
  localparam logic [11:0] SLOTS_SKIPPED = 12'h01C;
  localparam logic [11:0] EST_DISCARDED = 12'h020;
  localparam logic [11:0] IRQ_STATUS = 12'h024;
  localparam logic [11:0] IRQ_ENABLE = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h4E4A0100;

  // Design ports
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [15:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_slot = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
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

  nagoya_jd dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_slot    (rx_slot),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .est_data   (est_data),
    .est_first  (est_first),
    .est_valid  (est_valid),
    .est_ready  (est_ready),
    .soft_data  (soft_data),
    .soft_first (soft_first),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run control and error count
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int error_lines = 0;
  real watchdog_ms = 30.0;

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (error_lines < 200) begin
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, text);
      error_lines++;
    end
  endfunction

  // Random numbers (xorshift, one stream per driver)
  int unsigned main_rng;
  int unsigned rx_rng;
  int unsigned est_rng;
  int unsigned soft_rng;
  int unsigned bus_rng;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // Clocks, each stoppable with its clock low
  bit core_run = 1'b1;
  bit rx_run = 1'b1;
  bit hclk_run = 1'b1;

  initial begin
    forever begin
      #(CORE_LOW);
      if (!core_run) begin
        wait (core_run);
        #0.5;
      end
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(RX_HALF);
      if (!rx_run) begin
        wait (rx_run);
        #0.5;
      end
      rx_clk = 1'b1;
      #(RX_HALF);
      rx_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(HCLK_HALF);
      if (!hclk_run) begin
        wait (hclk_run);
        #0.5;
      end
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
    end
  end

  // Test data
  logic [31:0] base_cfg [3];
  logic [15:0] base_chips [MAX_SLOTS * CHIPS];
  logic [31:0] base_est [MAX_SLOTS * EST_WORDS];
  logic [31:0] base_soft [MAX_SLOTS * MAX_FRAME];
  logic [31:0] base_index [MAX_SLOTS];
  logic [31:0] mixed_cfg [3];
  logic [15:0] mixed_chips [MAX_SLOTS * CHIPS];
  logic [31:0] mixed_est [MAX_SLOTS * EST_WORDS];
  logic [31:0] mixed_soft [MAX_SLOTS * MAX_FRAME];
  logic [31:0] mixed_index [MAX_SLOTS];
  logic [31:0] edge_cfg [3];
  logic [15:0] edge_chips [MAX_SLOTS * CHIPS];
  logic [31:0] edge_est [MAX_SLOTS * EST_WORDS];
  logic [31:0] edge_soft [MAX_SLOTS * MAX_FRAME];
  logic [31:0] edge_index [MAX_SLOTS];
  int slots_in [4];
  logic [31:0] recorded_soft [MAX_FRAME];
  int recorded_length = 1;

  function automatic logic [15:0] chip_of(int ds, int idx, int i);
    if (ds == BASE) return base_chips[idx * CHIPS + i];
    if (ds == EDGE) return edge_chips[idx * CHIPS + i];
    return mixed_chips[idx * CHIPS + i];
  endfunction

  function automatic logic [31:0] est_of(int ds, int idx, int w, int tag);
    logic [31:0] word;
    if (ds == BASE) word = base_est[idx * EST_WORDS + w];
    else if (ds == MIXED) word = mixed_est[idx * EST_WORDS + w];
    else if (ds == EDGE) word = edge_est[idx * EST_WORDS + w];
    else word = 32'h0000_0800 ^ (32'(idx) * 32'h9E37_79B9 + 32'(w) * 32'h85EB_CA6B);
    if (w == 0) word[7:0] = 8'(tag);
    return word;
  endfunction

  function automatic int frame_offset(int ds, int idx);
    if (ds == BASE) return int'(base_index[idx][31:16]);
    if (ds == EDGE) return int'(edge_index[idx][31:16]);
    return int'(mixed_index[idx][31:16]);
  endfunction

  function automatic int frame_length(int ds, int idx);
    if (ds == RECORDED) return recorded_length;
    if (ds == BASE) return int'(base_index[idx][15:0]);
    if (ds == EDGE) return int'(edge_index[idx][15:0]);
    return int'(mixed_index[idx][15:0]);
  endfunction

  function automatic logic [31:0] soft_of(int ds, int idx, int k, int tag);
    logic [31:0] word;
    int at;
    at = frame_offset(ds, idx) + k;
    if (ds == RECORDED) word = recorded_soft[k];
    else if (ds == BASE) word = base_soft[at];
    else if (ds == EDGE) word = edge_soft[at];
    else word = mixed_soft[at];
    if (k == 0) word[7:0] = 8'(tag);
    return word;
  endfunction

  function automatic logic [31:0] cfg_of(int ds, int k);
    if (ds == BASE) return base_cfg[k];
    if (ds == EDGE) return edge_cfg[k];
    return mixed_cfg[k];
  endfunction

  task automatic load_set(int ds, string dir);
    int n;
    int words;
    int length;
    logic [31:0] header;
    logic [31:0] first;
    if (ds == BASE) begin
      base_cfg[2] = 32'hFFFF_FFFF;
      $readmemh({dir, "/cfg.hex"}, base_cfg);
      $readmemh({dir, "/chips.hex"}, base_chips);
      $readmemh({dir, "/est.hex"}, base_est);
      $readmemh({dir, "/soft.hex"}, base_soft);
      $readmemh({dir, "/soft_index.hex"}, base_index);
    end else if (ds == EDGE) begin
      edge_cfg[2] = 32'hFFFF_FFFF;
      $readmemh({dir, "/cfg.hex"}, edge_cfg);
      $readmemh({dir, "/chips.hex"}, edge_chips);
      $readmemh({dir, "/est.hex"}, edge_est);
      $readmemh({dir, "/soft.hex"}, edge_soft);
      $readmemh({dir, "/soft_index.hex"}, edge_index);
    end else begin
      mixed_cfg[2] = 32'hFFFF_FFFF;
      $readmemh({dir, "/cfg.hex"}, mixed_cfg);
      $readmemh({dir, "/chips.hex"}, mixed_chips);
      $readmemh({dir, "/est.hex"}, mixed_est);
      $readmemh({dir, "/soft.hex"}, mixed_soft);
      $readmemh({dir, "/soft_index.hex"}, mixed_index);
    end
    n = int'(cfg_of(ds, 2));
    if (n < 2 || n > MAX_SLOTS) begin
      fail($sformatf("%s holds %0d slots, the bench needs 2 to %0d", dir, n, MAX_SLOTS));
      n = 2;
    end
    slots_in[ds] = n;

    // Check every frame against its estimate header
    words = 0;
    for (int s = 0; s < n; s++) begin
      header = est_of(ds, s, 0, s);
      length = frame_length(ds, s);
      first = soft_of(ds, s, 0, s);
      if (first !== {20'b0, first[11:8], 8'(s)})
        fail($sformatf("%s slot %0d: soft header %h does not carry tag %0d", dir, s, first, s));
      if (length != 1 + 44 * int'(first[11:8]) || length > MAX_FRAME)
        fail($sformatf("%s slot %0d: frame length %0d does not match its header", dir, s, length));
      if (header[11:8] <= 4'd8 && header[11:8] != first[11:8])
        fail($sformatf("%s slot %0d: code count %0d in the estimate, %0d in the frame", dir, s, header[11:8],
                       first[11:8]));
      if (header[11:8] > 4'd8 && first[11:8] != 4'd8)
        fail($sformatf("%s slot %0d: code count %0d must be taken as 8, the frame has %0d", dir, s, header[11:8],
                       first[11:8]));
      words += length;
    end
    note($sformatf("loaded %s: %0d slots, %0d soft words, scramble %h, step %0d", dir, n, words,
                   cfg_of(ds, 0) & 32'hFFFF, cfg_of(ds, 1) & 32'hFF));
  endtask

  // Expected outcome per tag
  int tag_kind [256];
  int tag_set [256];
  int tag_slot [256];
  int tag_frames [256];
  int tag_words [256];
  longint tag_chip_cycle [256];
  longint tag_est_cycle [256];
  longint tag_done_cycle [256];

  function automatic void expect_tag(int tag, int ds, int idx, int kind);
    tag_kind[tag] = kind;
    tag_set[tag] = ds;
    tag_slot[tag] = idx;
    tag_frames[tag] = 0;
    tag_words[tag] = 0;
    tag_chip_cycle[tag] = -1;
    tag_est_cycle[tag] = -1;
    tag_done_cycle[tag] = -1;
  endfunction

  // Counters expected in the registers
  int expect_done = 0;
  int expect_dropped = 0;
  int expect_skipped = 0;
  int expect_discarded = 0;

  // Core clock cycle count and reset count
  longint core_cycle = 0;
  int core_resets = 0;
  bit checks_on = 1'b0;

  // Core reset tracking
  bit core_in_reset = 1'b1;
  int edges_after_reset = -1;
  int ready_edge = 4;
  bit halt_written = 1'b0;

  // Check the links idle at reset assertion
  always @(negedge core_rst_n) begin
    core_resets++;
    #0.5;
    core_in_reset = !core_rst_n;
    if (checks_on && (soft_valid !== 1'b0 || est_ready !== 1'b0))
      fail($sformatf("core reset asserted but soft_valid %b est_ready %b", soft_valid, est_ready));
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 1'b0;
    edges_after_reset = 0;
    ready_edge = test_mode ? 2 : 4;
  end

  // Soft frame monitor
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit frame_open = 1'b0;
  bit frame_ignored = 1'b0;
  int frame_tag;
  int frame_position;
  int frame_length_now;
  int frame_resets;
  int frame_mismatches;
  int frames_complete = 0;
  int soft_words = 0;
  bit held_valid = 1'b0;
  logic [31:0] held_data;
  logic held_first;
  int held_resets;

  function automatic void close_frame();
    tag_frames[frame_tag]++;
    tag_done_cycle[frame_tag] = core_cycle;
    frames_complete++;
    frame_open = 1'b0;
    if (tag_frames[frame_tag] > 1)
      fail($sformatf("frame with tag %0d delivered %0d times", frame_tag, tag_frames[frame_tag]));
    note($sformatf("frame %0d complete, %0d words, %0d mismatches", frame_tag, frame_length_now, frame_mismatches));
  endfunction

  function automatic void take_soft(logic first, logic [31:0] data);
    logic [31:0] wanted;
    int tag;
    soft_words++;
    if (first) begin
      if (frame_open) begin
        if (frame_resets == core_resets)
          fail($sformatf("frame %0d cut by a new header after %0d of %0d words without a core reset", frame_tag,
                         frame_position, frame_length_now));
        else
          note($sformatf("frame %0d cut by a core reset after %0d of %0d words", frame_tag, frame_position,
                         frame_length_now));
      end
      frame_open = 1'b0;
      frame_ignored = 1'b0;
      tag = int'(data[7:0]);
      if (tag_kind[tag] == UNUSED || tag_kind[tag] == NEVER) begin
        fail($sformatf("frame header %h: tag %0d must not appear", data, tag));
        frame_ignored = 1'b1;
        return;
      end
      frame_tag = tag;
      frame_position = 1;
      frame_length_now = frame_length(tag_set[tag], tag_slot[tag]);
      frame_resets = core_resets;
      frame_mismatches = 0;
      frame_open = 1'b1;
      tag_words[tag] = 1;
      if (tag_kind[tag] == RECORD) begin
        recorded_length = frame_length_now;
        recorded_soft[0] = data;
      end
      wanted = soft_of(tag_set[tag], tag_slot[tag], 0, tag);
      if (data !== wanted) begin
        fail($sformatf("frame %0d header: expected %h, got %h", tag, wanted, data));
        frame_mismatches++;
      end
      if (frame_length_now == 1) close_frame();
    end else if (frame_ignored) begin
      return;
    end else if (!frame_open) begin
      fail($sformatf("soft word %h outside a frame", data));
    end else if (tag_kind[frame_tag] == RECORD) begin
      recorded_soft[frame_position] = data;
      frame_position++;
      tag_words[frame_tag] = frame_position;
      if (frame_position == frame_length_now) close_frame();
    end else begin
      wanted = soft_of(tag_set[frame_tag], tag_slot[frame_tag], frame_position, frame_tag);
      if (data !== wanted) begin
        if (frame_mismatches < 4)
          fail($sformatf("frame %0d word %0d: expected %h, got %h", frame_tag, frame_position, wanted, data));
        else
          errors++;
        frame_mismatches++;
      end
      frame_position++;
      tag_words[frame_tag] = frame_position;
      if (frame_position == frame_length_now) close_frame();
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (checks_on) begin
      // Check both links quiet in reset
      if (core_in_reset && (soft_valid || est_ready))
        fail($sformatf("core in reset but soft_valid %b est_ready %b", soft_valid, est_ready));

      // Check est_ready rising at the first edge after the reset ends, the second edge in functional mode
      // and the pin's own release in shift mode
      if (edges_after_reset >= 0 && core_rst_n) begin
        edges_after_reset++;
        if (edges_after_reset < ready_edge && est_ready)
          fail($sformatf("est_ready high at edge %0d after core_rst_n rose", edges_after_reset));
        if (edges_after_reset == ready_edge) begin
          if (!est_ready && !halt_written)
            fail($sformatf("est_ready still low at edge %0d after core_rst_n rose", ready_edge));
          edges_after_reset = -1;
        end
      end

      // Check a waiting soft word held, then take the next one
      if (held_valid && held_resets == core_resets && core_rst_n)
        if (soft_valid !== 1'b1 || soft_data !== held_data || soft_first !== held_first)
          fail($sformatf("soft word %h changed to valid %b %h before it was taken", held_data, soft_valid, soft_data));
      if (core_rst_n && soft_valid && soft_ready) take_soft(soft_first, soft_data);
    end
    held_valid = core_rst_n && soft_valid && !soft_ready;
    held_data = soft_data;
    held_first = soft_first;
    held_resets = core_resets;

    // Drive soft_ready for the next edge
    case (ready_mode)
      READY_HIGH: soft_ready <= 1'b1;
      READY_RANDOM: soft_ready <= pick(soft_rng, 0, 99) < ready_percent;
      default: soft_ready <= 1'b0;
    endcase
  end

  // Estimate driver
  typedef struct {
    int tag;
    int ds;
    int idx;
    int from;
    int count;
  } estimate_job_t;

  estimate_job_t estimate_jobs [$];
  bit estimate_busy = 1'b0;
  int estimate_gap_percent = 0;
  int estimate_words_taken = 0;

  task automatic push_estimate(int tag, int ds, int idx, int from = 0, int count = EST_WORDS);
    estimate_job_t job;
    job.tag = tag;
    job.ds = ds;
    job.idx = idx;
    job.from = from;
    job.count = count;
    estimate_jobs.push_back(job);
  endtask

  initial begin
    estimate_job_t job;
    forever begin
      wait (estimate_jobs.size() > 0);
      job = estimate_jobs.pop_front();
      estimate_busy = 1'b1;
      @(posedge core_clk);
      #1;
      for (int w = job.from; w < job.from + job.count; w++) begin
        while (estimate_gap_percent > 0 && pick(est_rng, 0, 99) < estimate_gap_percent) begin
          est_valid = 1'b0;
          est_first = 1'b0;
          est_data = next_random(est_rng);
          @(posedge core_clk);
          #1;
        end
        est_valid = 1'b1;
        est_first = w == 0;
        est_data = est_of(job.ds, job.idx, w, job.tag);
        do @(posedge core_clk); while (est_ready !== 1'b1);
        estimate_words_taken++;
        if (w == EST_WORDS - 1 && job.ds != JUNK) tag_est_cycle[job.tag] = core_cycle;
        #1;
        est_valid = 1'b0;
        est_first = 1'b0;
      end
      estimate_busy = estimate_jobs.size() > 0;
    end
  end

  // Receive stream driver
  int chips_sent = 0;

  task automatic send_slot(int tag, int ds, int idx, int pacing, int chips = CHIPS, int idle_before = 1,
                           int reset_at = -1);
    @(posedge rx_clk);
    repeat (idle_before - 1) @(posedge rx_clk);
    #1;
    rx_slot = 1'b1;
    rx_valid = pacing == RANDOM ? 1'(pick(rx_rng, 0, 1)) : 1'b0;
    rx_data = {8'(next_random(rx_rng)), 8'(tag)};
    chips_sent = 0;
    @(posedge rx_clk);
    #1;
    rx_slot = 1'b0;
    for (int i = 0; i < chips; i++) begin
      int gap;
      gap = pacing == REAL && i > 0 ? 7 : pacing == RANDOM ? pick(rx_rng, 0, 5) / 2 : 0;
      repeat (gap) begin
        rx_valid = 1'b0;
        rx_data = 16'(next_random(rx_rng));
        @(posedge rx_clk);
        #1;
      end
      if (i == reset_at) rx_rst_n = 1'b0;
      rx_valid = 1'b1;
      rx_data = chip_of(ds, idx, i % CHIPS);
      @(posedge rx_clk);
      chips_sent = i + 1;
      if (i == CHIPS - 1) tag_chip_cycle[tag] = core_cycle;
      if (reset_at >= 0 && i == reset_at + 3) begin
        #1;
        rx_rst_n = 1'b1;
        rx_valid = 1'b0;
        return;
      end
      #1;
      rx_valid = 1'b0;
    end
    if (pacing == REAL) begin
      repeat (5) @(posedge rx_clk);
      #1;
    end
  endtask

  // AHB master
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } bus_op_t;

  bus_op_t bus_ops [$];
  logic [31:0] bus_read_data [$];
  bit bus_busy = 1'b0;

  function automatic void queue_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'b010);
    bus_op_t op;
    op.write = 1'b1;
    op.address = address;
    op.data = data;
    op.size = size;
    bus_ops.push_back(op);
  endfunction

  function automatic void queue_read(logic [11:0] address);
    bus_op_t op;
    op.write = 1'b0;
    op.address = address;
    op.data = '0;
    op.size = 3'b010;
    bus_ops.push_back(op);
  endfunction

  // Run the queued transfers back to back, one address phase per cycle
  task automatic run_bus();
    int n;
    bus_op_t op;
    bus_op_t last;
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
    bus_read_data.delete();
    n = bus_ops.size();
    @(posedge hclk);
    #1;
    for (int i = 0; i <= n; i++) begin
      if (i < n) begin
        op = bus_ops[i];
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = op.write;
        haddr = op.address;
        hsize = op.size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 12'(next_random(bus_rng));
      end
      if (i > 0 && last.write) hwdata = last.data;
      else hwdata = next_random(bus_rng);
      @(posedge hclk);
      if (i > 0 && !last.write) bus_read_data.push_back(hrdata);
      #1;
      if (i < n) last = op;
    end
    hwdata = next_random(bus_rng);
    bus_ops.delete();
    bus_busy = 1'b0;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] data);
    if (address == CTRL) halt_written = data[0] || halt_written;
    queue_write(address, data);
    run_bus();
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] data);
    queue_read(address);
    run_bus();
    data = bus_read_data[0];
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] wanted, string what);
    logic [31:0] data;
    bus_read(address, data);
    if (data !== wanted) fail($sformatf("%s: register %h expected %h, got %h", what, address, wanted, data));
  endtask

  task automatic write_config(int ds);
    queue_write(SCRAMBLE, cfg_of(ds, 0) & 32'hFFFF);
    queue_write(TRACK_STEP, cfg_of(ds, 1) & 32'hFF);
    queue_read(SCRAMBLE);
    queue_read(TRACK_STEP);
    run_bus();
    if (bus_read_data[0] !== (cfg_of(ds, 0) & 32'hFFFF) || bus_read_data[1] !== (cfg_of(ds, 1) & 32'hFF))
      fail($sformatf("configuration reads back %h %h", bus_read_data[0], bus_read_data[1]));
  endtask

  task automatic read_counters(output logic [31:0] values [4]);
    queue_read(SLOTS_DONE);
    queue_read(SLOTS_DROPPED);
    queue_read(SLOTS_SKIPPED);
    queue_read(EST_DISCARDED);
    run_bus();
    for (int k = 0; k < 4; k++) values[k] = bus_read_data[k];
  endtask

  task automatic check_counters(string what);
    // Let the last events cross to hclk
    wait_us(2.0);
    queue_read(SLOTS_DONE);
    queue_read(SLOTS_DROPPED);
    queue_read(SLOTS_SKIPPED);
    queue_read(EST_DISCARDED);
    run_bus();
    note($sformatf("%s: done %0d, dropped %0d, skipped %0d, discarded %0d", what, bus_read_data[0],
                   bus_read_data[1], bus_read_data[2], bus_read_data[3]));
    if (bus_read_data[0] !== 32'(expect_done)) fail($sformatf("%s: SLOTS_DONE expected %0d", what, expect_done));
    if (bus_read_data[1] !== 32'(expect_dropped))
      fail($sformatf("%s: SLOTS_DROPPED expected %0d", what, expect_dropped));
    if (bus_read_data[2] !== 32'(expect_skipped))
      fail($sformatf("%s: SLOTS_SKIPPED expected %0d", what, expect_skipped));
    if (bus_read_data[3] !== 32'(expect_discarded))
      fail($sformatf("%s: EST_DISCARDED expected %0d", what, expect_discarded));
  endtask

  // Bus responses hold for every transfer
  always @(posedge hclk) begin
    if (checks_on && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b", hreadyout, hresp));
  end

  // Waits with time-outs
  task automatic wait_frame(int tag, real limit_us = 1500.0);
    realtime start;
    start = $realtime;
    while (tag_frames[tag] == 0) begin
      #1000;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("frame %0d not complete after %0.0f us (%0d words seen)", tag, limit_us, tag_words[tag]));
        return;
      end
    end
  endtask

  task automatic wait_words(int tag, int words, real limit_us = 1500.0);
    realtime start;
    start = $realtime;
    while (tag_words[tag] < words && tag_frames[tag] == 0) begin
      #50;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("frame %0d has %0d words after %0.0f us, %0d awaited", tag, tag_words[tag], limit_us, words));
        return;
      end
    end
  endtask

  task automatic wait_estimate(int tag, real limit_us = 1500.0);
    realtime start;
    start = $realtime;
    while (tag_est_cycle[tag] < 0) begin
      #100;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("estimate %0d not taken after %0.0f us", tag, limit_us));
        return;
      end
    end
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  // Resets, each for a number of its own clock's rising edges
  task automatic pulse_core_reset(int edges = 4);
    #0.3;
    core_rst_n = 1'b0;
    repeat (edges) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(int edges = 4);
    #0.3;
    rx_rst_n = 1'b0;
    repeat (edges) @(posedge rx_clk);
    #1;
    rx_rst_n = 1'b1;
  endtask

  task automatic pulse_bus_reset(int edges = 4);
    #0.3;
    hresetn = 1'b0;
    repeat (edges) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic pulse_all_resets();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge rx_clk);
        #1;
        rx_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    join
  endtask

  // Run slots with at most two outstanding, so that none is dropped
  task automatic run_slots(int first_tag, int ds, int first_idx, int count, int pacing, int pushed = 0);
    for (int k = 0; k < count; k++) begin
      int tag;
      tag = (first_tag + k) % 256;
      expect_tag(tag, ds, (first_idx + k) % slots_in[ds], MUST);
      if (k >= 2) begin
        wait_frame((tag + 254) % 256);
        wait_us(2.0);
      end
      if (k >= pushed) push_estimate(tag, ds, tag_slot[tag]);
      send_slot(tag, ds, tag_slot[tag], pacing);
      expect_done++;
    end
    for (int k = count - 2; k < count; k++)
      if (k >= 0) wait_frame((first_tag + k) % 256);
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] wanted, real limit_us, string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      bus_read(STATUS, data);
      if ((data & mask) === wanted) begin
        note($sformatf("%s: STATUS %h", what, data));
        return;
      end
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: STATUS %h after %0.0f us, bits %h should be %h", what, data, limit_us, mask, wanted));
        return;
      end
      wait_us(1.0);
    end
  endtask

  task automatic expect_irq(logic wanted, string what);
    repeat (3) @(posedge hclk);
    if (irq !== wanted) fail($sformatf("%s: irq expected %b, got %b", what, wanted, irq));
  endtask

  // Sustained eight-code workload at the receive rate
  task automatic test_workload();
    int slots;
    longint worst;
    slots = slots_in[BASE];
    if (!$value$plusargs("slots=%d", slots)) slots = slots_in[BASE] < 4 ? slots_in[BASE] : 4;
    write_config(BASE);
    bus_write(IRQ_ENABLE, 32'h1);
    ready_mode = READY_HIGH;
    for (int k = 0; k < slots; k++) begin
      expect_tag(k, BASE, k % slots_in[BASE], MUST);
      expect_done++;
    end
    for (int k = 0; k < slots; k++) begin
      push_estimate(k, BASE, tag_slot[k]);
      send_slot(k, BASE, tag_slot[k], REAL);
      note($sformatf("slot %0d received", k));
    end
    for (int k = 0; k < slots; k++) wait_frame(k, 1200.0);
    worst = 0;
    for (int k = 0; k < slots; k++) begin
      longint ready;
      longint cycles;
      ready = tag_chip_cycle[k] > tag_est_cycle[k] ? tag_chip_cycle[k] : tag_est_cycle[k];
      cycles = tag_done_cycle[k] - ready;
      if (tag_frames[k] > 0) begin
        note($sformatf("slot %0d: %0d core cycles from chips and estimate to its last soft word", k, cycles));
        if (cycles > worst) worst = cycles;
      end
    end
    $display("FIGURE slot_cycles %0d", worst);
    if (worst > 45000) note("slot time is over the 45000-cycle goal");
    check_counters("workload");
    expect_register(IRQ_STATUS, 32'h1, "slot done event");
    expect_irq(1'b1, "slot done with its enable set");
    bus_write(IRQ_STATUS, 32'h1);
    expect_irq(1'b0, "slot done cleared");
  endtask

  // Code counts and code sets
  task automatic test_codes();
    write_config(MIXED);

    // The link holds one frame ahead and two more words
    estimate_words_taken = 0;
    push_estimate(0, MIXED, 0);
    push_estimate(1, MIXED, 1);
    wait_us(3.0);
    if (estimate_words_taken != EST_WORDS + 2 || est_ready !== 1'b0)
      fail($sformatf("estimate link took %0d words with no slot, est_ready %b", estimate_words_taken, est_ready));
    run_slots(0, MIXED, 0, slots_in[MIXED], FAST, 2);
    check_counters("codes");

    // Corners of the arithmetic, with the largest tracker step
    note("edge slots: small pivots, a singular Gram band, saturation, code count above 8");
    write_config(EDGE);
    run_slots(slots_in[MIXED], EDGE, 0, slots_in[EDGE], FAST);
    check_counters("codes and edge slots");
  endtask

  // Random gaps on both links and in the chip stream
  task automatic test_backpressure();
    write_config(BASE);
    estimate_gap_percent = 40;
    ready_mode = READY_RANDOM;
    ready_percent = 45;
    fork
      run_slots(0, BASE, 0, 4, RANDOM);
      begin
        wait_words(1, 120, 3000.0);
        ready_mode = READY_LOW;
        note("soft_ready held low for 20 us in mid-frame");
        wait_us(20.0);
        ready_mode = READY_RANDOM;
        ready_percent = 10;
        wait_words(2, 200, 3000.0);
        ready_percent = 90;
      end
    join
    estimate_gap_percent = 0;
    ready_mode = READY_HIGH;
    check_counters("backpressure");
  endtask

  // Each reset alone in mid-traffic
  task automatic test_reset_each();
    logic [31:0] data;
    bit traffic_stop;
    write_config(BASE);

    note("core reset during detection");
    expect_tag(1, BASE, 0, MAY);
    expect_tag(2, BASE, 1, MAY);
    push_estimate(1, BASE, 0);
    send_slot(1, BASE, 0, FAST);
    push_estimate(2, BASE, 1);
    send_slot(2, BASE, 1, FAST);
    wait_estimate(1);
    wait_us(60.0);
    pulse_core_reset();

    // Give the receiver time to see both buffers freed
    wait_us(2.0);
    push_estimate(3, BASE, 2);
    expect_tag(3, BASE, 2, MUST);
    send_slot(3, BASE, 2, FAST);
    expect_done++;
    wait_frame(3);

    note("core reset during output");
    expect_tag(4, BASE, 3, MAY);
    expect_tag(5, BASE, 0, MUST);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    push_estimate(4, BASE, 3);
    send_slot(4, BASE, 3, FAST);
    wait_words(4, 120);
    pulse_core_reset();
    ready_mode = READY_HIGH;
    push_estimate(5, BASE, 0);
    send_slot(5, BASE, 0, FAST);
    expect_done++;
    wait_frame(5);

    note("receive reset during reception");
    expect_tag(6, BASE, 1, MUST);
    expect_tag(7, BASE, 2, NEVER);
    expect_tag(8, BASE, 3, MUST);
    push_estimate(6, BASE, 1);
    send_slot(6, BASE, 1, FAST);
    expect_done++;
    wait_estimate(6);
    push_estimate(7, BASE, 2);
    send_slot(7, BASE, 2, FAST, CHIPS, 1, 400);
    note("strobe 4 rx_clk cycles after rx_rst_n rises");
    push_estimate(8, BASE, 3);
    send_slot(8, BASE, 3, FAST, CHIPS, 4);
    expect_done++;
    expect_discarded++;
    wait_frame(6);
    wait_frame(8);

    note("strobe at the fourth rx_clk edge after rx_rst_n rises is ignored");
    expect_tag(11, BASE, 0, NEVER);
    expect_tag(12, BASE, 1, MUST);
    check_counters("before the ignored strobe");
    @(posedge rx_clk);
    #1;
    pulse_rx_reset();
    send_slot(11, BASE, 0, FAST, CHIPS, 3);
    push_estimate(12, BASE, 1);
    send_slot(12, BASE, 1, FAST);
    expect_done++;
    wait_frame(12);
    check_counters("after the ignored strobe");

    note("bus reset during register traffic");
    expect_tag(9, BASE, 0, MUST);
    expect_tag(10, BASE, 1, MUST);
    push_estimate(9, BASE, 0);
    send_slot(9, BASE, 0, FAST);
    wait_estimate(9);
    traffic_stop = 1'b0;
    fork
      begin
        while (!traffic_stop) begin
          queue_write(IRQ_ENABLE, next_random(bus_rng));
          queue_read(SLOTS_DONE);
          queue_write(TRACK_STEP, cfg_of(BASE, 1));
          queue_read(ID);
          run_bus();
        end
      end
      begin
        #(pick(main_rng, 200, 900) * 1.0 + 0.3);
        hresetn = 1'b0;
        traffic_stop = 1'b1;
      end
    join
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    note("transfer in the first cycle after the bus reset ends");
    @(posedge hclk);
    queue_write(IRQ_ENABLE, 32'h5);
    queue_read(IRQ_ENABLE);
    queue_read(SCRAMBLE);
    queue_read(SLOTS_DONE);
    queue_read(CTRL);
    run_bus();
    if (bus_read_data[0] !== 32'h5) fail($sformatf("first write after bus reset lost: IRQ_ENABLE %h", bus_read_data[0]));
    if (bus_read_data[1] !== 32'h0) fail($sformatf("SCRAMBLE %h after bus reset", bus_read_data[1]));
    if (bus_read_data[2] !== 32'h0) fail($sformatf("SLOTS_DONE %h after bus reset", bus_read_data[2]));
    if (bus_read_data[3] !== 32'h0) fail($sformatf("CTRL %h after bus reset", bus_read_data[3]));
    write_config(BASE);
    expect_done = 0;
    expect_dropped = 0;
    expect_skipped = 0;
    expect_discarded = 0;
    push_estimate(10, BASE, 1);
    send_slot(10, BASE, 1, FAST);
    expect_done += 2;
    wait_frame(9);
    wait_frame(10);
    check_counters("after the bus reset");
  endtask

  // All resets together at their minimum lengths, swept over the crossing handshakes
  task automatic test_reset_all();
    int tag;
    tag = 20;
    write_config(BASE);
    for (int step = 0; step < 5; step++) begin
      int running;
      int victim;
      int after;
      int extra;
      real offset;
      real write_lead;
      running = tag;
      victim = tag + 1;
      after = tag + 2;
      extra = tag + 3;
      tag += 5;
      expect_tag(running, BASE, step % slots_in[BASE], MAY);
      expect_tag(victim, BASE, (step + 1) % slots_in[BASE], NEVER);
      expect_tag(after, BASE, (step + 2) % slots_in[BASE], MUST);
      expect_tag(extra, BASE, (step + 3) % slots_in[BASE], NEVER);
      ready_mode = pick(main_rng, 0, 1) == 0 ? READY_HIGH : READY_RANDOM;
      estimate_gap_percent = pick(main_rng, 0, 1) * 30;

      // Start a slot, then receive the next one while it runs
      push_estimate(running, BASE, tag_slot[running]);
      send_slot(running, BASE, tag_slot[running], FAST);
      wait_us(pick(main_rng, 20, 300));
      push_estimate(victim, BASE, tag_slot[victim], 0, pick(main_rng, 0, EST_WORDS - 1));
      send_slot(victim, BASE, tag_slot[victim], FAST);

      // Reset all three domains around the buffer and snapshot handshakes
      offset = (3.0 + 1.5 * step) * RX_PERIOD + pick(main_rng, 0, 97) + 0.25;
      write_lead = pick(main_rng, 0, 4) * HCLK_PERIOD + pick(main_rng, 0, 19);
      note($sformatf("step %0d: resets %0.1f ns after the last chip, SCRAMBLE written %0.1f ns before", step, offset,
                     write_lead));
      fork
        begin
          if (offset - write_lead - 2 * HCLK_PERIOD > 0) #(offset - write_lead - 2 * HCLK_PERIOD);
          bus_write(SCRAMBLE, next_random(main_rng));
        end
        begin
          #(offset);
          pulse_all_resets();
        end
      join
      estimate_jobs.delete();
      estimate_gap_percent = 0;

      // Detect the next slot, its strobe at the fifth rx_clk edge after the reset
      push_estimate(after, BASE, tag_slot[after]);
      push_estimate(extra + 1, BASE, tag_slot[extra]);
      fork
        write_config(BASE);
        send_slot(after, BASE, tag_slot[after], FAST, CHIPS, 4);
      join

      // Fill the other buffer too, with a slot that a newer estimate skips. The link holds one frame ahead, so
      // the whole of the next estimate is taken only once the slot has started.
      wait_estimate(extra + 1);
      send_slot(extra, BASE, tag_slot[extra], FAST);
      wait_frame(after);
      wait_us(2.0);
      begin
        logic [31:0] counts [4];
        read_counters(counts);
        note($sformatf("step %0d: done %0d, dropped %0d, skipped %0d, discarded %0d", step, counts[0], counts[1],
                       counts[2], counts[3]));

        // The second slot may have been queued in the resets and then skipped
        if (counts[0] != 1 || counts[1] != 0 || counts[2] < 1 || counts[2] > 2 || counts[3] != 0)
          fail($sformatf("step %0d: counters should be 1 done, 0 dropped, 1 or 2 skipped, 0 discarded", step));
      end
    end
    ready_mode = READY_HIGH;
  endtask

  // Stopped clocks
  task automatic test_clock_stop();
    write_config(BASE);

    note("core_clk stopped during reception and during detection");
    expect_tag(30, BASE, 0, MUST);
    expect_tag(31, BASE, 1, MUST);
    push_estimate(30, BASE, 0);
    fork
      send_slot(30, BASE, 0, FAST);
      begin
        wait (chips_sent >= 300);
        core_run = 1'b0;
        wait_us(12.0);
        core_run = 1'b1;
      end
    join
    wait_estimate(30);
    wait_us(150.0);
    core_run = 1'b0;
    wait_us(15.0);
    core_run = 1'b1;
    push_estimate(31, BASE, 1);
    send_slot(31, BASE, 1, FAST);
    wait_frame(30);
    wait_words(31, 100);
    note("core_clk stopped during output");
    core_run = 1'b0;
    wait_us(11.0);
    core_run = 1'b1;
    wait_frame(31);

    note("rx_clk stopped between slots");
    expect_tag(32, BASE, 2, MUST);
    push_estimate(32, BASE, 2);
    @(negedge rx_clk);
    rx_run = 1'b0;
    wait_us(20.0);
    rx_run = 1'b1;
    note("rx_clk stopped in mid-slot");
    fork
      send_slot(32, BASE, 2, FAST, CHIPS, 4);
      begin
        wait (chips_sent >= 400);
        @(negedge rx_clk);
        rx_run = 1'b0;
        wait_us(20.0);
        rx_run = 1'b1;
      end
    join
    wait_frame(32);
    expect_done = 3;
    check_counters("before the hclk stop");

    note("hclk stopped for 2 ms while slots continue");
    write_config(MIXED);
    wait_us(2.0);
    @(negedge hclk);
    hclk_run = 1'b0;
    fork
      run_slots(33, MIXED, 0, 3, FAST);
      wait_us(2000.0);
    join
    hclk_run = 1'b1;
    wait_us(1.0);
    expect_done = 6;
    check_counters("after the hclk stop");
    expect_register(ID, ID_VALUE, "after hclk restart");
    expect_register(SCRAMBLE, cfg_of(MIXED, 0) & 32'hFFFF, "after hclk restart");
  endtask

  // Halt while idle and while busy
  task automatic test_halt();
    int words_before;
    write_config(BASE);
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    note("halt while idle");
    bus_write(CTRL, 32'h1);
    poll_status(32'h3, 32'h2, 20.0, "halted while idle");
    pulse_core_reset();
    poll_status(32'h3, 32'h2, 20.0, "halted again after a core reset");
    expect_tag(40, BASE, 0, MUST);
    push_estimate(40, BASE, 0);
    send_slot(40, BASE, 0, FAST);
    words_before = soft_words;
    wait_us(400.0);
    if (soft_words != words_before || tag_words[40] != 0) fail("soft words delivered while halted");
    poll_status(32'h3, 32'h2, 1.0, "still halted with a slot queued");
    bus_write(CTRL, 32'h0);
    poll_status(32'h2, 32'h0, 20.0, "halt cleared");
    wait_frame(40);

    note("halt while busy");
    expect_tag(41, BASE, 1, MUST);
    expect_tag(42, BASE, 2, MUST);
    expect_tag(43, BASE, 3, MUST);
    push_estimate(41, BASE, 1);
    send_slot(41, BASE, 1, FAST);
    wait_estimate(41);
    poll_status(32'h1, 32'h1, 20.0, "engine running");
    wait_us(pick(main_rng, 30, 300));
    bus_write(CTRL, 32'h1);
    poll_status(32'h3, 32'h2, 300.0, "halted in mid-slot");

    // Let words already in the link leave
    wait_us(2.0);
    words_before = soft_words;
    wait_us(100.0);
    if (soft_words != words_before) fail("soft words delivered while halted in mid-slot");
    bus_write(CTRL, 32'h0);
    push_estimate(42, BASE, 2);
    send_slot(42, BASE, 2, FAST);

    note("short halts at random points");
    for (int k = 0; k < 6; k++) begin
      wait_us(pick(main_rng, 20, 150));
      bus_write(CTRL, 32'h1);
      wait_us(pick(main_rng, 0, 30));
      bus_write(CTRL, 32'h0);
    end
    wait_frame(41);
    wait_us(2.0);
    push_estimate(43, BASE, 3);
    send_slot(43, BASE, 3, FAST);
    wait_frame(42);

    note("bus reset releases a halt");
    wait_estimate(43);
    bus_write(CTRL, 32'h1);
    poll_status(32'h3, 32'h2, 300.0, "halted before the bus reset");
    @(posedge hclk);
    #1;
    pulse_bus_reset();
    @(posedge hclk);
    write_config(BASE);
    wait_frame(43);
    ready_mode = READY_HIGH;
    wait_us(20.0);
    poll_status(32'h3, 32'h0, 20.0, "idle with the clock stopped");
    expect_done = 1;
    check_counters("halt");
  endtask

  // Both buffers held
  task automatic test_overrun();
    write_config(BASE);
    bus_write(IRQ_ENABLE, 32'h2);
    expect_tag(50, BASE, 0, MUST);
    expect_tag(51, BASE, 1, MUST);
    expect_tag(52, BASE, 2, NEVER);
    expect_tag(53, BASE, 3, NEVER);
    expect_tag(54, BASE, 0, NEVER);

    note("slot arriving with both buffers held");
    send_slot(50, BASE, 0, FAST);
    send_slot(51, BASE, 1, FAST);
    send_slot(52, BASE, 2, FAST);
    expect_dropped++;
    wait_us(5.0);
    expect_irq(1'b1, "slot dropped");
    expect_register(IRQ_STATUS, 32'h2, "slot dropped");
    send_slot(53, BASE, 3, FAST, 100);
    send_slot(54, BASE, 0, FAST);
    expect_dropped += 2;
    wait_us(5.0);
    check_counters("after three drops");
    bus_write(IRQ_STATUS, 32'h2);
    expect_irq(1'b0, "dropped event cleared");

    note("queued slots detected after the drops");
    push_estimate(50, BASE, 0);
    push_estimate(51, BASE, 1);
    push_estimate(52, BASE, 2);
    expect_done += 2;
    wait_frame(50);
    wait_frame(51);
    expect_tag(55, BASE, 3, MUST);
    push_estimate(55, BASE, 3);
    send_slot(55, BASE, 3, FAST);
    expect_done++;
    expect_discarded++;
    wait_frame(55);

    note("strobe before the last chip, chips past 864");
    expect_tag(56, BASE, 1, NEVER);
    expect_tag(57, BASE, 2, MUST);
    send_slot(56, BASE, 1, FAST, 500);
    push_estimate(57, BASE, 2);
    send_slot(57, BASE, 2, RANDOM, CHIPS + 6);
    expect_done++;
    wait_frame(57);
    check_counters("overrun");
    expect_irq(1'b0, "only the dropped event enabled");
  endtask

  // Tag order rules
  task automatic test_tags();
    write_config(BASE);
    bus_write(IRQ_ENABLE, 32'hC);

    note("late estimate");
    expect_tag(60, BASE, 0, MUST);
    send_slot(60, BASE, 0, FAST);
    wait_us(50.0);
    push_estimate(60, BASE, 0);
    expect_done++;
    wait_frame(60);

    note("older estimate discarded");
    expect_tag(61, BASE, 1, NEVER);
    expect_tag(62, BASE, 2, MUST);
    push_estimate(61, BASE, 1);
    push_estimate(62, BASE, 2);
    send_slot(62, BASE, 2, FAST);
    expect_discarded++;
    expect_done++;
    wait_frame(62);
    wait_us(2.0);
    expect_register(IRQ_STATUS, 32'h9, "estimate discarded");
    expect_irq(1'b1, "estimate discarded");
    bus_write(IRQ_STATUS, 32'hF);

    note("newer estimate skips its slot");
    expect_tag(63, BASE, 3, NEVER);
    expect_tag(64, BASE, 0, MUST);
    send_slot(63, BASE, 3, FAST);
    push_estimate(64, BASE, 0);
    send_slot(64, BASE, 0, FAST);
    expect_skipped++;
    expect_done++;
    wait_frame(64);
    wait_us(2.0);
    expect_register(IRQ_STATUS, 32'h5, "slot skipped");

    note("tags wrapping through zero");
    expect_tag(254, BASE, 1, MUST);
    expect_tag(255, BASE, 2, NEVER);
    expect_tag(0, BASE, 3, MUST);
    expect_tag(1, BASE, 0, MUST);
    push_estimate(254, BASE, 1);
    send_slot(254, BASE, 1, FAST);
    push_estimate(0, BASE, 3);
    send_slot(255, BASE, 2, FAST);
    wait_frame(254);
    send_slot(0, BASE, 3, FAST);
    push_estimate(255, BASE, 2);
    push_estimate(1, BASE, 0);
    wait_frame(0);
    send_slot(1, BASE, 0, FAST);
    expect_skipped++;
    expect_discarded++;
    expect_done += 3;
    wait_frame(1);
    check_counters("tags");

    note("core reset with a slot queued and its estimate still to come");
    expect_tag(70, BASE, 0, MAY);
    expect_tag(71, BASE, 1, MUST);
    send_slot(70, BASE, 0, FAST);
    wait_us(20.0);
    pulse_core_reset();
    push_estimate(70, BASE, 0);
    push_estimate(71, BASE, 1);
    send_slot(71, BASE, 1, FAST);
    wait_frame(71);

    note("core reset inside the buffer handshake of a slot");
    for (int k = 0; k < 3; k++) begin
      int first;
      logic [31:0] counts_before [4];
      logic [31:0] counts_after [4];
      first = 72 + 5 * k;
      expect_tag(first, BASE, (k + 2) % slots_in[BASE], MAY);
      expect_tag(first + 1, BASE, (k + 3) % slots_in[BASE], MUST);
      expect_tag(first + 2, BASE, k % slots_in[BASE], NEVER);
      read_counters(counts_before);
      send_slot(first, BASE, tag_slot[first], FAST);

      // Reset before, at and after the written level rises, 4 rx_clk edges after the last chip
      #((k == 0 ? 2.0 : 2.6 + 0.6 * k) * RX_PERIOD + pick(main_rng, 0, 40) + 0.4);
      pulse_core_reset();
      push_estimate(first, BASE, tag_slot[first]);
      push_estimate(first + 1, BASE, tag_slot[first + 1]);
      push_estimate(first + 3, BASE, tag_slot[first + 2]);
      send_slot(first + 1, BASE, tag_slot[first + 1], FAST);

      // Both buffers must be free again: the next slot is queued and then skipped. The link holds one frame
      // ahead, so the whole of the next estimate is taken only once the slot has started.
      wait_estimate(first + 3);
      send_slot(first + 2, BASE, tag_slot[first + 2], FAST);
      wait_frame(first + 1, 2500.0);
      wait_us(2.0);
      read_counters(counts_after);
      if (counts_after[1] != counts_before[1] || counts_after[2] != counts_before[2] + 1)
        fail($sformatf("dropped %0d to %0d and skipped %0d to %0d, one skip expected", counts_before[1],
                       counts_after[1], counts_before[2], counts_after[2]));
    end
  endtask

  // Core reset in mid-frame on each link
  task automatic test_link_reset();
    write_config(BASE);

    note("core reset with an estimate frame half sent");
    expect_tag(80, BASE, 0, NEVER);
    expect_tag(81, BASE, 1, MUST);
    send_slot(80, BASE, 0, FAST);
    wait_us(5.0);
    estimate_words_taken = 0;
    push_estimate(80, BASE, 0, 0, 9);
    wait (estimate_words_taken == 9);
    wait (!estimate_busy);
    repeat (2) @(posedge core_clk);
    pulse_core_reset();
    note("rest of the frame after the reset");
    push_estimate(80, BASE, 0, 9, EST_WORDS - 9);
    push_estimate(81, BASE, 1);
    send_slot(81, BASE, 1, FAST);
    wait_frame(81);

    note("new first word in mid-frame");
    expect_tag(82, BASE, 2, MUST);
    send_slot(82, BASE, 2, FAST);
    push_estimate(82, JUNK, 1, 0, 7);
    push_estimate(82, BASE, 2, 0, 5);
    push_estimate(82, BASE, 2);
    wait_frame(82);

    // With the slot queued the engine clock runs, no frame is held and no tap word is parked, so est_ready must
    // stay high until the first tap word of the new frame has moved.
    note("new first word after a pause in mid-frame, sent at full rate");
    begin
      int empty;
      int edges;
      empty = header_only_slot(MIXED);
      expect_tag(85, MIXED, empty, MUST);
      send_slot(85, MIXED, empty, FAST);
      wait_us(5.0);
      estimate_words_taken = 0;
      push_estimate(85, JUNK, 2, 0, 6);
      wait (estimate_words_taken == 6);
      wait (!estimate_busy);
      repeat (20) @(posedge core_clk);
      #1;
      edges = 0;
      for (int w = 0; w < EST_WORDS; w++) begin
        est_valid = 1'b1;
        est_first = w == 0;
        est_data = est_of(MIXED, empty, w, 85);
        do begin
          @(posedge core_clk);
          edges++;
        end while (est_ready !== 1'b1);
        if (w == 3 && edges != 4)
          fail($sformatf("restarted frame: words 0 to 3 took %0d core_clk edges at full rate, 4 expected", edges));
        #1;
      end
      est_valid = 1'b0;
      est_first = 1'b0;
      wait_frame(85);
    end

    note("core reset with a soft frame half read");
    expect_tag(83, BASE, 3, MAY);
    expect_tag(84, BASE, 0, MUST);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    push_estimate(83, BASE, 3);
    push_estimate(83, JUNK, 0, EST_WORDS, 3);
    send_slot(83, BASE, 3, FAST);
    wait_words(83, 150);
    ready_mode = READY_LOW;
    wait_us(3.0);
    if (soft_valid !== 1'b1) fail("no soft word waiting in mid-frame");
    pulse_core_reset();
    wait_us(2.0);
    ready_mode = READY_HIGH;
    push_estimate(84, BASE, 0);
    send_slot(84, BASE, 0, FAST);
    wait_frame(84);

    // Resets must not count events of their own
    expect_done = 4;
    check_counters("link resets");
  endtask

  // Bus reset with transfers sampled at the first and second edges after hresetn rises
  task automatic early_transfers(logic shift, output logic [31:0] id_read, output logic [31:0] enable_read);
    test_mode = shift;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = IRQ_ENABLE;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    hwrite = 1'b0;
    haddr = ID;
    hwdata = 32'h9;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = next_random(bus_rng);
    @(posedge hclk);
    id_read = hrdata;
    #1;
    test_mode = 1'b0;
    queue_read(IRQ_ENABLE);
    queue_write(IRQ_ENABLE, 32'h0);
    run_bus();
    enable_read = bus_read_data[0];
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] data;

    // In shift mode the bus reset comes straight from hresetn, so the first edge after it rises takes a transfer.
    note("transfers in the first two cycles after a bus reset, functional and shift mode");
    begin
      logic [31:0] id_read;
      logic [31:0] enable_read;
      early_transfers(1'b0, id_read, enable_read);
      if (id_read !== 32'h0 || enable_read !== 32'h0)
        fail($sformatf("functional mode, transfers before the reset ends: ID read %h, IRQ_ENABLE %h", id_read,
                       enable_read));
      early_transfers(1'b1, id_read, enable_read);
      if (id_read !== ID_VALUE || enable_read !== 32'h9)
        fail($sformatf("shift mode, transfers at the first edges after hresetn: ID read %h, IRQ_ENABLE %h", id_read,
                       enable_read));
    end

    // The est_ready monitor expects it at the second core_clk edge after the pin rises in shift mode.
    note("core reset in shift mode");
    test_mode = 1'b1;
    pulse_core_reset();
    repeat (6) @(posedge core_clk);
    #1;
    test_mode = 1'b0;

    note("first transfer after a bus reset");
    @(posedge hclk);
    #1;
    pulse_bus_reset();
    @(posedge hclk);
    queue_read(ID);
    queue_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    queue_read(IRQ_ENABLE);
    run_bus();
    if (bus_read_data[0] !== ID_VALUE) fail($sformatf("ID read on the third edge: %h", bus_read_data[0]));
    if (bus_read_data[1] !== 32'hF) fail($sformatf("IRQ_ENABLE written on the fourth edge: %h", bus_read_data[1]));
    @(posedge hclk);
    #1;
    pulse_bus_reset();
    @(posedge hclk);
    queue_write(SCRAMBLE, 32'h0000_1357);
    queue_read(SCRAMBLE);
    run_bus();
    if (bus_read_data[0] !== 32'h1357) fail($sformatf("SCRAMBLE written on the third edge: %h", bus_read_data[0]));
    @(posedge hclk);
    #1;
    pulse_bus_reset();

    note("reset values");
    wait_us(5.0);
    expect_register(ID, ID_VALUE, "reset value");
    for (logic [11:0] a = 12'h004; a <= 12'h028; a += 12'h4) expect_register(a, 32'h0, "reset value");

    note("field widths, read-only and unmapped words");
    queue_write(CTRL, 32'hFFFF_FFFE);
    queue_read(CTRL);
    queue_write(SCRAMBLE, 32'hA5A5_C3E1);
    queue_read(SCRAMBLE);
    queue_write(TRACK_STEP, 32'hFFFF_FF96);
    queue_read(TRACK_STEP);
    queue_write(IRQ_ENABLE, 32'hFFFF_FFF6);
    queue_read(IRQ_ENABLE);
    queue_write(ID, 32'h0);
    queue_read(ID);
    queue_write(STATUS, 32'hFFFF_FFFF);
    queue_read(STATUS);
    queue_write(SLOTS_DONE, 32'hFFFF_FFFF);
    queue_read(SLOTS_DONE);
    queue_write(SLOTS_DROPPED, 32'hFFFF_FFFF);
    queue_read(SLOTS_DROPPED);
    queue_write(SLOTS_SKIPPED, 32'hFFFF_FFFF);
    queue_read(SLOTS_SKIPPED);
    queue_write(EST_DISCARDED, 32'hFFFF_FFFF);
    queue_read(EST_DISCARDED);
    queue_write(12'h02C, 32'hFFFF_FFFF);
    queue_read(12'h02C);
    queue_write(12'hFFC, 32'hFFFF_FFFF);
    queue_read(12'hFFC);
    queue_read(12'h800);
    run_bus();
    begin
      logic [31:0] wanted [13];
      wanted = '{32'h0, 32'hC3E1, 32'h96, 32'h6, ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      for (int k = 0; k < 13; k++)
        if (bus_read_data[k] !== wanted[k]) fail($sformatf("read %0d of the field check: expected %h, got %h", k,
                                                           wanted[k], bus_read_data[k]));
    end
    queue_write(IRQ_ENABLE, 32'h0);
    run_bus();

    note("byte and halfword writes take the whole word");
    queue_write(SCRAMBLE, 32'h0000_BEEF, 3'b000);
    queue_read(SCRAMBLE);
    queue_write(TRACK_STEP, 32'h0000_0033, 3'b001);
    queue_read(TRACK_STEP);
    run_bus();
    if (bus_read_data[0] !== 32'hBEEF || bus_read_data[1] !== 32'h33)
      fail($sformatf("narrow writes read back %h %h", bus_read_data[0], bus_read_data[1]));

    note("transfers that must be ignored");
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = SCRAMBLE;
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b00;
    hwdata = 32'h1111;
    @(posedge hclk);
    #1;
    htrans = 2'b01;
    hwdata = 32'h2222;
    @(posedge hclk);
    #1;
    htrans = 2'b10;
    hready = 1'b0;
    hwdata = 32'h3333;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hready = 1'b1;
    hwdata = 32'h4444;
    expect_register(SCRAMBLE, 32'hBEEF, "after idle, busy and unselected transfers");

    note("events, status bits and irq");
    write_config(BASE);
    expect_tag(100, BASE, 0, NEVER);
    expect_tag(101, BASE, 1, MUST);
    expect_tag(102, BASE, 2, NEVER);
    expect_tag(103, BASE, 3, MUST);
    send_slot(100, BASE, 0, FAST);
    send_slot(101, BASE, 1, FAST);
    send_slot(102, BASE, 2, FAST);
    push_estimate(101, BASE, 1);
    wait_frame(101);
    push_estimate(102, BASE, 2);
    push_estimate(103, BASE, 3);
    send_slot(103, BASE, 3, FAST);
    wait_frame(103);
    wait_us(2.0);
    expect_done = 2;
    expect_dropped = 1;
    expect_skipped = 1;
    expect_discarded = 1;
    check_counters("registers");
    expect_register(IRQ_STATUS, 32'hF, "all four events");
    expect_irq(1'b0, "no enable set");
    for (int b = 0; b < 4; b++) begin
      bus_write(IRQ_ENABLE, 32'h1 << b);
      expect_irq(1'b1, $sformatf("event bit %0d enabled", b));
    end
    bus_write(IRQ_STATUS, 32'h0);
    expect_register(IRQ_STATUS, 32'hF, "write of zeros clears nothing");
    bus_write(IRQ_STATUS, 32'h7);
    expect_register(IRQ_STATUS, 32'h8, "three bits cleared");
    expect_irq(1'b1, "bit 3 still set and enabled");
    bus_write(IRQ_ENABLE, 32'h7);
    expect_irq(1'b0, "bit 3 disabled");
    bus_write(IRQ_ENABLE, 32'h8);
    bus_write(IRQ_STATUS, 32'h8);
    expect_irq(1'b0, "all cleared");
    expect_register(IRQ_STATUS, 32'h0, "all cleared");
    poll_status(32'h3, 32'h0, 20.0, "idle");

    // Bit 11 of a count's Gray code is set from 2048 to 6143 events, so the discards take EST_DISCARDED there.
    note("bus reset in shift mode with hclk stopped, EST_DISCARDED above 2048");
    begin
      int empty;
      empty = header_only_slot(MIXED);
      expect_tag(104, MIXED, empty, MUST);
      send_slot(104, MIXED, empty, FAST);
      for (int k = 0; k < 2048; k++) push_estimate(103, JUNK, k % 4);
      push_estimate(104, MIXED, empty);
      wait_frame(104, 3000.0);
      expect_done++;
      expect_discarded += 2048;
      check_counters("2048 estimates discarded");

      // Keep hclk stopped over the whole reset, so that the synchronizers see no edge while hresetn is low
      stop_hclk();
      test_mode = 1'b1;
      #(2.0 * HCLK_PERIOD);
      hresetn = 1'b0;
      #(5.0 * HCLK_PERIOD);
      hresetn = 1'b1;
      #(2.0 * HCLK_PERIOD);
      hclk_run = 1'b1;
      queue_read(IRQ_STATUS);
      queue_read(EST_DISCARDED);
      queue_read(SLOTS_DONE);
      run_bus();
      if (bus_read_data[0] !== 32'h0 || bus_read_data[1] !== 32'h0 || bus_read_data[2] !== 32'h0)
        fail($sformatf("shift-mode bus reset in an hclk stop: IRQ_STATUS %h, EST_DISCARDED %h, SLOTS_DONE %h, %s",
                       bus_read_data[0], bus_read_data[1], bus_read_data[2], "all 0 expected"));
      repeat (4) @(posedge hclk);
      #1;
      test_mode = 1'b0;
      expect_done = 0;
      expect_dropped = 0;
      expect_skipped = 0;
      expect_discarded = 0;
      expect_register(IRQ_STATUS, 32'h0, "after the shift-mode bus reset");
      check_counters("after the shift-mode bus reset");
    end
  endtask

  // Configuration snapshot
  task automatic test_config();
    write_config(MIXED);
    expect_tag(90, MIXED, 0, MUST);
    push_estimate(90, MIXED, 0);
    send_slot(90, MIXED, 0, FAST);
    wait_frame(90);

    note("core reset with the configuration written once before it");
    pulse_core_reset();
    run_slots(91, MIXED, 1, 2, FAST);

    note("configuration written while a slot runs");
    expect_tag(93, MIXED, 3 % slots_in[MIXED], MUST);
    expect_tag(94, BASE, 0, MUST);
    push_estimate(93, MIXED, tag_slot[93]);
    send_slot(93, MIXED, tag_slot[93], FAST);
    wait_estimate(93);
    wait_us(20.0);
    write_config(BASE);
    push_estimate(94, BASE, 0);
    send_slot(94, BASE, 0, FAST);
    wait_frame(93);
    wait_frame(94);
    expect_done = 5;
    check_counters("before the hclk stop");

    note("core reset while hclk is stopped");
    @(negedge hclk);
    hclk_run = 1'b0;
    wait_us(5.0);
    pulse_core_reset();
    if (cfg_of(BASE, 0) == 0 && cfg_of(BASE, 1) == 0) begin
      expect_tag(95, BASE, 1, MUST);
      push_estimate(95, BASE, 1);
      send_slot(95, BASE, 1, FAST);
      wait_frame(95);
    end else begin
      wait_us(50.0);
    end
    hclk_run = 1'b1;
    wait_us(2.0);
    expect_tag(96, BASE, 2, MUST);
    push_estimate(96, BASE, 2);
    send_slot(96, BASE, 2, FAST);
    wait_frame(96);
    expect_done = tag_kind[95] == MUST ? 7 : 6;
    check_counters("configuration");
  endtask

  // Helpers for the crossing tests
  function automatic int header_only_slot(int ds);
    for (int s = 0; s < slots_in[ds]; s++)
      if (frame_length(ds, s) == 1) return s;
    fail($sformatf("no slot with a header-only frame in data set %0d", ds));
    return 0;
  endfunction

  task automatic wait_register(logic [11:0] address, logic [31:0] wanted, real limit_us, string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      bus_read(address, data);
      if (data === wanted) return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: register %h is %h after %0.0f us, %h awaited", what, address, data, limit_us, wanted));
        return;
      end
      wait_us(1.0);
    end
  endtask

  // Check the counters, then expect the next step's events on top of what was read
  task automatic check_step(string what);
    check_counters(what);
    expect_done = int'(bus_read_data[0]);
    expect_dropped = int'(bus_read_data[1]);
    expect_skipped = int'(bus_read_data[2]);
    expect_discarded = int'(bus_read_data[3]);
  endtask

  // Let earlier events reach IRQ_STATUS, then clear it
  task automatic clear_events();
    wait_us(2.0);
    bus_write(IRQ_STATUS, 32'hF);
  endtask

  // Stop hclk with its level low
  task automatic stop_hclk();
    @(negedge hclk);
    hclk_run = 1'b0;
  endtask

  // Buffer ownership across clock stops and resets
  task automatic test_cross_buffers();
    int empty;
    empty = header_only_slot(MIXED);
    write_config(MIXED);

    note("rx reset 40 rx_clk edges after a slot completes in a core_clk stop");
    expect_tag(110, MIXED, 0, MUST);
    core_run = 1'b0;
    send_slot(110, MIXED, 0, FAST);
    repeat (40) @(posedge rx_clk);
    pulse_rx_reset(6);
    core_run = 1'b1;
    repeat (200) @(posedge core_clk);
    push_estimate(110, MIXED, 0);
    expect_done++;
    wait_frame(110, 800.0);
    check_step("one complete slot kept");

    note("rx reset after two complete slots in a core_clk stop");
    expect_tag(111, MIXED, empty, MUST);
    expect_tag(112, MIXED, empty, MUST);
    core_run = 1'b0;
    send_slot(111, MIXED, empty, FAST);
    send_slot(112, MIXED, empty, FAST);
    repeat (40) @(posedge rx_clk);
    pulse_rx_reset(6);
    core_run = 1'b1;
    repeat (200) @(posedge core_clk);
    push_estimate(111, MIXED, empty);
    push_estimate(112, MIXED, empty);
    expect_done += 2;
    wait_frame(111, 100.0);
    wait_frame(112, 100.0);
    check_step("two complete slots kept");

    // The partial slot's buffer must be the only one freed: the next slot takes it and the one after is dropped.
    note("rx reset in a partial slot after a complete one, in a core_clk stop");
    expect_tag(113, MIXED, empty, MUST);
    expect_tag(114, MIXED, 1, NEVER);
    expect_tag(115, MIXED, empty, MUST);
    expect_tag(116, MIXED, empty, NEVER);
    core_run = 1'b0;
    send_slot(113, MIXED, empty, FAST);
    send_slot(114, MIXED, 1, FAST, 400);
    repeat (40) @(posedge rx_clk);
    pulse_rx_reset(6);
    send_slot(115, MIXED, empty, FAST, CHIPS, 4);
    send_slot(116, MIXED, empty, FAST, 100);
    expect_dropped++;
    core_run = 1'b1;
    repeat (200) @(posedge core_clk);
    push_estimate(113, MIXED, empty);
    push_estimate(115, MIXED, empty);
    expect_done += 2;
    wait_frame(113, 100.0);
    wait_frame(115, 100.0);
    check_step("complete slot kept, partial slot abandoned");

    note("both buffers released while rx_clk is stopped, then core_clk stopped");
    expect_tag(117, MIXED, empty, MUST);
    expect_tag(118, MIXED, empty, MUST);
    expect_tag(119, MIXED, 0, MUST);
    expect_tag(120, MIXED, empty, MUST);
    core_run = 1'b0;
    send_slot(117, MIXED, empty, FAST);
    send_slot(118, MIXED, empty, FAST);
    repeat (6) @(posedge rx_clk);
    rx_run = 1'b0;
    core_run = 1'b1;
    push_estimate(117, MIXED, empty);
    push_estimate(118, MIXED, empty);
    expect_done += 2;
    wait_frame(117, 100.0);
    wait_frame(118, 100.0);
    wait_us(0.1);
    core_run = 1'b0;
    rx_run = 1'b1;
    repeat (200) @(posedge rx_clk);
    send_slot(119, MIXED, 0, FAST);
    send_slot(120, MIXED, empty, FAST);
    core_run = 1'b1;
    push_estimate(119, MIXED, 0);
    push_estimate(120, MIXED, empty);
    expect_done += 2;
    wait_frame(119, 800.0);
    wait_frame(120, 100.0);
    check_step("slots after the release in an rx_clk stop");

    note("both slots skipped while rx_clk is stopped, then core_clk stopped");
    expect_tag(121, MIXED, empty, NEVER);
    expect_tag(122, MIXED, empty, NEVER);
    expect_tag(123, MIXED, empty, MUST);
    expect_tag(124, MIXED, empty, MUST);
    core_run = 1'b0;
    send_slot(121, MIXED, empty, FAST);
    send_slot(122, MIXED, empty, FAST);
    repeat (6) @(posedge rx_clk);
    rx_run = 1'b0;
    core_run = 1'b1;
    push_estimate(123, MIXED, empty);
    expect_skipped += 2;
    wait_register(SLOTS_SKIPPED, 32'(expect_skipped), 50.0, "both slots skipped");
    core_run = 1'b0;
    rx_run = 1'b1;
    repeat (200) @(posedge rx_clk);
    send_slot(123, MIXED, empty, FAST);
    send_slot(124, MIXED, empty, FAST);
    core_run = 1'b1;
    push_estimate(124, MIXED, empty);
    expect_done += 2;
    wait_frame(123, 100.0);
    wait_frame(124, 100.0);
    check_step("slots after the skips in an rx_clk stop");

    note("core reset while rx_clk is stopped, then core_clk stopped");
    expect_tag(125, MIXED, empty, NEVER);
    expect_tag(126, MIXED, empty, NEVER);
    expect_tag(127, MIXED, empty, MUST);
    expect_tag(128, MIXED, empty, MUST);
    core_run = 1'b0;
    send_slot(125, MIXED, empty, FAST);
    send_slot(126, MIXED, empty, FAST);
    repeat (6) @(posedge rx_clk);
    rx_run = 1'b0;
    core_run = 1'b1;
    wait_us(1.0);
    pulse_core_reset();
    wait_us(1.0);
    core_run = 1'b0;
    rx_run = 1'b1;
    repeat (200) @(posedge rx_clk);
    send_slot(127, MIXED, empty, FAST);
    send_slot(128, MIXED, empty, FAST);
    core_run = 1'b1;
    push_estimate(127, MIXED, empty);
    push_estimate(128, MIXED, empty);
    expect_done += 2;
    wait_frame(127, 100.0);
    wait_frame(128, 100.0);
    check_step("slots after the core reset in an rx_clk stop");
  endtask

  // Configuration across core_clk stops, hclk stops and hclk resets
  task automatic test_cross_config();
    write_config(BASE);
    wait_us(2.0);

    note("SCRAMBLE then TRACK_STEP written in a core_clk stop, then hclk stopped");
    expect_tag(140, MIXED, 0, MUST);
    core_run = 1'b0;
    bus_write(SCRAMBLE, cfg_of(MIXED, 0) & 32'hFFFF);
    bus_write(TRACK_STEP, cfg_of(MIXED, 1) & 32'hFF);
    repeat (500) @(posedge hclk);
    hclk_run = 1'b0;
    core_run = 1'b1;
    repeat (5000) @(posedge core_clk);
    push_estimate(140, MIXED, 0);
    send_slot(140, MIXED, 0, FAST);
    expect_done++;
    wait_frame(140, 800.0);
    hclk_run = 1'b1;
    wait_us(2.0);

    note("TRACK_STEP then SCRAMBLE written in a core_clk stop, then hclk stopped");
    expect_tag(141, BASE, 0, MUST);
    core_run = 1'b0;
    bus_write(TRACK_STEP, cfg_of(BASE, 1) & 32'hFF);
    bus_write(SCRAMBLE, cfg_of(BASE, 0) & 32'hFFFF);
    repeat (500) @(posedge hclk);
    hclk_run = 1'b0;
    core_run = 1'b1;
    repeat (5000) @(posedge core_clk);
    push_estimate(141, BASE, 0);
    send_slot(141, BASE, 0, FAST);
    expect_done++;
    wait_frame(141, 800.0);
    hclk_run = 1'b1;
    wait_us(2.0);
    check_step("after the hclk stops");

    // No case is made with both registers at zero, so the frame of a slot after an hclk reset with core_clk
    // running stands as the expected frame of the same slot after the resets below.
    note("reference slot after an hclk reset with core_clk running");
    write_config(MIXED);
    wait_us(2.0);
    @(posedge hclk);
    #1;
    pulse_bus_reset(6);
    expect_done = 0;
    expect_dropped = 0;
    expect_skipped = 0;
    expect_discarded = 0;
    wait_us(2.0);
    expect_tag(142, MIXED, 0, RECORD);
    push_estimate(142, MIXED, 0);
    send_slot(142, MIXED, 0, FAST);
    expect_done++;
    wait_frame(142, 800.0);
    begin
      int differ;
      differ = 0;
      for (int k = 1; k < recorded_length; k++)
        if (recorded_soft[k] !== soft_of(MIXED, 0, k, 142)) differ++;
      note($sformatf("reference frame: %0d of %0d symbols differ from the frame with the written configuration",
                     differ, recorded_length - 1));
      if (differ == 0) fail("the reference frame does not show the configuration");
    end

    // The extra write in the second trial changes the parity of the writes before the reset.
    for (int trial = 0; trial < 2; trial++) begin
      int tag;
      tag = 143 + trial;
      note($sformatf("hclk reset in a core_clk stop, trial %0d", trial));
      write_config(MIXED);
      if (trial == 1) bus_write(TRACK_STEP, cfg_of(MIXED, 1) & 32'hFF);
      wait_us(2.0);
      core_run = 1'b0;
      @(posedge hclk);
      #1;
      pulse_bus_reset(6);
      expect_done = 0;
      repeat (300) @(posedge hclk);
      expect_register(SCRAMBLE, 32'h0, "after the hclk reset");
      expect_register(TRACK_STEP, 32'h0, "after the hclk reset");
      core_run = 1'b1;
      repeat (2000) @(posedge core_clk);
      expect_tag(tag, RECORDED, 0, MUST);
      push_estimate(tag, MIXED, 0);
      send_slot(tag, MIXED, 0, FAST);
      expect_done++;
      wait_frame(tag, 800.0);
    end
    check_step("after the hclk resets");
  endtask

  // Event counts across hclk stops and strobe bursts
  task automatic test_cross_counts();
    int empty;
    empty = header_only_slot(MIXED);
    write_config(MIXED);
    bus_write(IRQ_ENABLE, 32'hF);

    note("one drop in each of two hclk stops");
    for (int round = 0; round < 2; round++) begin
      int first;
      first = 160 + 3 * round;
      expect_tag(first, MIXED, empty, MUST);
      expect_tag(first + 1, MIXED, empty, MUST);
      expect_tag(first + 2, MIXED, empty, NEVER);
      clear_events();
      expect_irq(1'b0, "events cleared");
      stop_hclk();
      send_slot(first, MIXED, empty, FAST);
      send_slot(first + 1, MIXED, empty, FAST);
      send_slot(first + 2, MIXED, empty, FAST, 100);
      expect_dropped++;
      wait_us(2.0);
      hclk_run = 1'b1;
      check_step($sformatf("hclk stop %0d", round));
      expect_register(IRQ_STATUS, 32'h2, $sformatf("hclk stop %0d", round));
      expect_irq(1'b1, $sformatf("drop in hclk stop %0d", round));
      push_estimate(first, MIXED, empty);
      push_estimate(first + 1, MIXED, empty);
      expect_done += 2;
      wait_frame(first, 100.0);
      wait_frame(first + 1, 100.0);
    end

    note("a drop, then three slots detected, in one hclk stop");
    expect_tag(166, MIXED, empty, MUST);
    expect_tag(167, MIXED, empty, MUST);
    expect_tag(168, MIXED, empty, NEVER);
    expect_tag(169, MIXED, empty, MUST);
    send_slot(166, MIXED, empty, FAST);
    send_slot(167, MIXED, empty, FAST);
    clear_events();
    stop_hclk();
    send_slot(168, MIXED, empty, FAST, 100);
    expect_dropped++;
    push_estimate(166, MIXED, empty);
    push_estimate(167, MIXED, empty);
    wait_frame(166, 100.0);
    wait_frame(167, 100.0);
    push_estimate(169, MIXED, empty);
    send_slot(169, MIXED, empty, FAST);
    wait_frame(169, 100.0);
    expect_done += 3;
    hclk_run = 1'b1;
    check_step("drop and slots done in one hclk stop");
    expect_register(IRQ_STATUS, 32'h3, "drop and slots done in one hclk stop");

    note("four slots done, four skipped and four estimates discarded in one hclk stop");
    clear_events();
    stop_hclk();
    for (int tag = 170; tag < 174; tag++) begin
      expect_tag(tag, MIXED, empty, NEVER);
      push_estimate(tag, MIXED, empty);
    end
    expect_tag(174, MIXED, empty, MUST);
    push_estimate(174, MIXED, empty);
    send_slot(174, MIXED, empty, FAST);
    wait_frame(174, 100.0);
    expect_discarded += 4;
    for (int tag = 175; tag < 179; tag++) expect_tag(tag, MIXED, empty, NEVER);
    expect_tag(179, MIXED, empty, MUST);
    push_estimate(179, MIXED, empty);
    for (int tag = 175; tag < 180; tag++) send_slot(tag, MIXED, empty, FAST);
    wait_frame(179, 100.0);
    expect_skipped += 4;
    expect_tag(180, MIXED, empty, MUST);
    expect_tag(181, MIXED, empty, MUST);
    push_estimate(180, MIXED, empty);
    push_estimate(181, MIXED, empty);
    send_slot(180, MIXED, empty, FAST);
    send_slot(181, MIXED, empty, FAST);
    wait_frame(181, 100.0);
    expect_done += 4;
    hclk_run = 1'b1;
    check_step("four events of each kind in one hclk stop");
    expect_register(IRQ_STATUS, 32'hD, "four events of each kind in one hclk stop");

    note("eight strobes on consecutive rx_clk cycles with both buffers held");
    expect_tag(182, MIXED, empty, MUST);
    expect_tag(183, MIXED, empty, MUST);
    expect_tag(184, MIXED, empty, NEVER);
    send_slot(182, MIXED, empty, FAST);
    send_slot(183, MIXED, empty, FAST);
    repeat (4) @(posedge rx_clk);
    #1;
    rx_slot = 1'b1;
    rx_valid = 1'b0;
    rx_data = 16'(184);
    repeat (8) @(posedge rx_clk);
    #1;
    rx_slot = 1'b0;
    expect_dropped += 8;
    check_step("after the strobe burst");
    push_estimate(182, MIXED, empty);
    push_estimate(183, MIXED, empty);
    expect_done += 2;
    wait_frame(182, 100.0);
    wait_frame(183, 100.0);
    check_step("held slots after the burst");
  endtask

  // Reset every domain between two tests of one run
  task automatic reset_between(string next);
    wait_us(30.0);
    note($sformatf("every domain reset before test %s", next));
    estimate_jobs.delete();
    estimate_gap_percent = 0;
    ready_mode = READY_HIGH;
    pulse_all_resets();
    expect_done = 0;
    expect_dropped = 0;
    expect_skipped = 0;
    expect_discarded = 0;
    repeat (8) @(posedge rx_clk);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "codes": test_codes();
      "backpressure": test_backpressure();
      "reset_each": test_reset_each();
      "reset_all": test_reset_all();
      "clock_stop": test_clock_stop();
      "halt": test_halt();
      "overrun": test_overrun();
      "tags": test_tags();
      "link_reset": test_link_reset();
      "registers": test_registers();
      "config": test_config();
      "cross_buffers": test_cross_buffers();
      "cross_config": test_cross_config();
      "cross_counts": test_cross_counts();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Final checks
  task automatic finish_run();
    int must;
    int seen;
    wait_us(30.0);
    must = 0;
    seen = 0;
    for (int t = 0; t < 256; t++) begin
      if (tag_kind[t] == MUST || tag_kind[t] == RECORD) begin
        must++;
        if (tag_frames[t] == 0) fail($sformatf("frame %0d never completed (%0d words seen)", t, tag_words[t]));
      end
      if (tag_frames[t] > 0) seen++;
    end
    if (frame_open) fail($sformatf("frame %0d left open after %0d of %0d words", frame_tag, frame_position,
                                   frame_length_now));
    note($sformatf("%s: %0d frames complete (%0d required), %0d soft words, %0d errors", test_name, frames_complete,
                   must, soft_words, errors));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    #(watchdog_ms * 1.0e6);
    fail($sformatf("watchdog: %s still running after %0.1f ms", test_name, watchdog_ms));
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period)) note($sformatf("period_ns %0.3f given, core_clk stays at %0.3f ns",
                                                                period, CORE_PERIOD));
    main_rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    rx_rng = main_rng ^ 32'h1234_5678;
    est_rng = main_rng ^ 32'h2345_6789;
    soft_rng = main_rng ^ 32'h3456_789A;
    bus_rng = main_rng ^ 32'h4567_89AB;
    for (int t = 0; t < 256; t++) expect_tag(t, BASE, 0, UNUSED);
    watchdog_ms = 20.0;
    note($sformatf("test %s, seed %0d", test_name, seed));
    load_set(BASE, "tests/cases/base");
    load_set(MIXED, "tests/cases/mixed");
    load_set(EDGE, "tests/cases/edge");

    // Power-on reset with every clock running
    repeat (6) @(posedge rx_clk);
    #1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 1'b1;
    checks_on = 1'b1;
    repeat (8) @(posedge rx_clk);

    // Run the tests named in +test, separated by commas, in order
    begin
      int from;
      int count;
      from = 0;
      count = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          if (count > 0) reset_between(test_name.substr(from, i - 1));
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
          count++;
        end
      end
    end
    finish_run();
  end

endmodule
