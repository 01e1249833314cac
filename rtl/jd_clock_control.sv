// Core clock and reset control
module jd_clock_control (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  output logic        core_reset_n,
  output logic        engine_clk,
  output logic        gate_open,

  // Buffer ownership
  input  logic [1:0]  fill_toggle,
  input  logic [7:0]  buffer_tag [2],
  output logic [1:0]  free_toggle,
  output logic        slot_valid,
  output logic        slot_buffer,
  output logic [7:0]  slot_number,
  input  logic        slot_release,
  input  logic        slot_skipped,
  input  logic        estimate_discarded,

  // Engine state
  input  logic        engine_idle,
  input  logic        engine_paused,
  input  logic        est_word_valid,

  // Halt
  input  logic        halt_request,
  output logic        halt,

  // Configuration
  input  logic [1:0]  write_count,
  input  logic [15:0] scramble,
  input  logic [7:0]  track_step,
  output logic [15:0] cfg_scramble,
  output logic [7:0]  cfg_step,

  // Events and status
  output logic [15:0] event_gray [3],
  output logic        halted
);

  localparam int SLOT_DONE = 0;
  localparam int SLOT_SKIPPED = 1;
  localparam int ESTIMATE_DISCARDED = 2;

  logic reset_synced_n;
  logic count_synced_n;
  logic count_reset_n;
  logic [1:0] fill_synced;
  logic [1:0] pending;
  logic [1:0] accept;
  logic [1:0] queued;
  logic [1:0] queued_next;
  logic [7:0] queued_tag [2];
  logic older;
  logic release_now;
  logic gate_close;
  logic [1:0] count_synced;
  logic [1:0] count_last;
  logic steady;
  logic [1:0] steady_run;
  logic [23:0] sample;
  logic [23:0] sample_last;
  logic [2:0] event_now;

  // Synchronize the core reset
  jd_sync #(.RESET_VALUE(1'b0)) u_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (reset_synced_n)
  );

  // Take the reset straight from the pin in shift mode
  assign core_reset_n = test_mode ? core_rst_n : reset_synced_n;

  // Gate the engine clock at the root
  jd_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (gate_open),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  // Synchronize halt
  jd_sync #(.RESET_VALUE(1'b0)) u_halt_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (halt_request),
    .q     (halt)
  );

  // Synchronize the fill toggles
  for (genvar b = 0; b < 2; b++) begin : g_fill_sync
    jd_sync #(.RESET_VALUE(1'b0)) u_fill_sync (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (fill_toggle[b]),
      .q     (fill_synced[b])
    );
  end

  // Take a buffer once its fill toggle differs from its release toggle
  // The receive side does not write a held buffer, so its slot number is stable by then.
  assign pending = fill_synced ^ free_toggle;
  assign accept = pending & ~queued;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queued_tag[0] <= '0;
      queued_tag[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (accept[b]) begin
          queued_tag[b] <= buffer_tag[b];
        end
      end
    end
  end

  // Release the buffer in detection
  // Engine outputs count only at edges that also clock the engine.
  assign release_now = gate_open && slot_release;

  for (genvar b = 0; b < 2; b++) begin : g_queued_next
    assign queued_next[b] = (queued[b] && !(release_now && (slot_buffer == b[0]))) || accept[b];
  end

  // Hold queued buffers and their order
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      queued <= '0;
      older <= 1'b0;
    end else begin
      queued <= queued_next;
      if (accept == 2'b11) begin
        older <= ($signed(buffer_tag[1] - buffer_tag[0]) < 0);
      end else if (accept[0] && queued_next[1]) begin
        older <= 1'b1;
      end else if (accept[1] && queued_next[0]) begin
        older <= 1'b0;
      end
    end
  end

  // Toggle release to free a buffer
  // The receive side sees the toggle on rx_clk alone, so a release reaches it even if core_clk stops
  // right after.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      free_toggle <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_now && (slot_buffer == b[0])) begin
          free_toggle[b] <= !free_toggle[b];
        end
      end
    end
  end

  // Offer the older queued slot
  // The offer is withdrawn while a release is waiting to be taken, so that the engine never starts
  // the slot it is releasing.
  assign slot_valid = (|queued) && !slot_release;
  assign slot_buffer = (queued == 2'b11) ? older : queued[1];
  assign slot_number = queued_tag[slot_buffer];

  // Open and close the root gate
  assign gate_close = (!(|queued) && engine_idle && !est_word_valid) || (halt && engine_paused);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      gate_open <= 1'b0;
      halted <= 1'b0;
    end else begin
      gate_open <= !gate_close;
      halted <= halt && !gate_open;
    end
  end

  // Synchronize the bus reset for the event counts
  // The counts are cleared with the counter registers, so a core reset never loses an event.
  jd_sync #(.RESET_VALUE(1'b0)) u_count_reset_sync (
    .clk   (core_clk),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (count_synced_n)
  );

  assign count_reset_n = test_mode ? hresetn : count_synced_n;

  // Take the configuration registers
  // The bus side counts its SCRAMBLE and TRACK_STEP writes in Gray code. Two samples are taken only
  // while the synchronized count stays still, and the older one is used once they agree after four
  // still edges, so a write, an hclk reset or a clock stop never leaves the core with a mixed value.
  for (genvar i = 0; i < 2; i++) begin : g_count_sync
    jd_sync #(.RESET_VALUE(1'b0)) u_count_sync (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .d     (write_count[i]),
      .q     (count_synced[i])
    );
  end

  assign steady = (count_synced == count_last);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_last <= '0;
      steady_run <= '0;
      sample <= '0;
      sample_last <= '0;
      cfg_scramble <= '0;
      cfg_step <= '0;
    end else begin
      count_last <= count_synced;
      if (!steady) begin
        steady_run <= '0;
      end else if (steady_run != 2'd3) begin
        steady_run <= steady_run + 2'd1;
      end
      if (steady) begin
        sample <= {scramble, track_step};
        sample_last <= sample;
      end
      if (steady && (steady_run == 2'd3) && (sample == sample_last)) begin
        {cfg_scramble, cfg_step} <= sample_last;
      end
    end
  end

  // Count events in Gray code for the bus clock
  // One bit changes per event, so the bus side can read the count through a synchronizer per bit at any
  // moment, and catches up on every event after an hclk stop.
  assign event_now[SLOT_DONE] = release_now && !slot_skipped;
  assign event_now[SLOT_SKIPPED] = release_now && slot_skipped;
  assign event_now[ESTIMATE_DISCARDED] = gate_open && estimate_discarded;

  // An event passes one register first, because a core reset can end it at any moment and the count
  // is not reset with it.
  for (genvar e = 0; e < 3; e++) begin : g_event
    logic seen;
    logic [15:0] count;
    logic [15:0] count_next;

    assign count_next = count + 16'd1;

    always_ff @(posedge core_clk or negedge count_reset_n) begin
      if (!count_reset_n) begin
        seen <= 1'b0;
        count <= '0;
        event_gray[e] <= '0;
      end else begin
        seen <= event_now[e];
        if (seen) begin
          count <= count_next;
          event_gray[e] <= count_next ^ {1'b0, count_next[15:1]};
        end
      end
    end
  end

endmodule
