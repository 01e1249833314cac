// AHB-Lite registers and status
module jd_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  // Bus
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Core crossings
  output logic        halt_request,
  output logic [1:0]  write_count,
  output logic [15:0] scramble,
  output logic [7:0]  track_step,
  input  logic [15:0] event_gray [3],
  input  logic        gate_open,
  input  logic        halted,

  // Receive crossing
  input  logic [15:0] drop_gray
);

  localparam logic [31:0] ID_VALUE = 32'h4E4A0100;

  localparam int SLOT_DONE = 0;
  localparam int SLOT_SKIPPED = 1;
  localparam int ESTIMATE_DISCARDED = 2;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_SCRAMBLE = 10'h002;
  localparam logic [9:0] ADDR_TRACK_STEP = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_SLOTS_DONE = 10'h005;
  localparam logic [9:0] ADDR_SLOTS_DROPPED = 10'h006;
  localparam logic [9:0] ADDR_SLOTS_SKIPPED = 10'h007;
  localparam logic [9:0] ADDR_EST_DISCARDED = 10'h008;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h009;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00A;

  logic reset_synced_n;
  logic bus_reset_n;
  logic transfer;
  logic write_pending;
  logic [9:0] write_index;
  logic write_now;
  logic [9:0] read_index;

  logic [3:0] irq_status;
  logic [3:0] irq_enable;

  logic halt_next;
  logic [15:0] scramble_next;
  logic [7:0] track_step_next;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;
  logic [15:0] counter_next [4];
  logic [31:0] read_value;

  logic [15:0] event_count [4];
  logic [15:0] gray_synced [4];
  logic [15:0] gray_seen [4];
  logic [3:0] event_now;
  logic gate_open_synced;
  logic halted_synced;
  logic config_written;

  // Synchronize the bus reset
  jd_sync #(.RESET_VALUE(1'b0)) u_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (reset_synced_n)
  );

  // Take the reset straight from the pin in shift mode
  assign bus_reset_n = test_mode ? hresetn : reset_synced_n;

  // Answer every transfer at once with OKAY
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Register the address phase
  assign transfer = hsel && hready && htrans[1];
  assign read_index = haddr[11:2];

  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      write_pending <= 1'b0;
      write_index <= '0;
    end else if (hready) begin
      write_pending <= transfer && hwrite;
      write_index <= haddr[11:2];
    end
  end

  // Write in the data phase
  assign write_now = write_pending && hready;
  assign config_written = write_now && ((write_index == ADDR_SCRAMBLE) || (write_index == ADDR_TRACK_STEP));

  // Order the event counts as the counters and interrupt bits
  assign event_count[0] = event_gray[SLOT_DONE];
  assign event_count[1] = drop_gray;
  assign event_count[2] = event_gray[SLOT_SKIPPED];
  assign event_count[3] = event_gray[ESTIMATE_DISCARDED];

  // Synchronize event counts and status
  // The Gray counts are cleared by this same reset in their own domains, so each counter register is
  // the synchronized count itself and misses no event of an hclk stop.
  for (genvar c = 0; c < 4; c++) begin : g_event_sync
    for (genvar i = 0; i < 16; i++) begin : g_bit
      jd_sync #(.RESET_VALUE(1'b0)) u_event_sync (
        .clk   (hclk),
        .rst_n (bus_reset_n),
        .d     (event_count[c][i]),
        .q     (gray_synced[c][i])
      );
    end
  end

  jd_sync #(.RESET_VALUE(1'b0)) u_gate_open_sync (
    .clk   (hclk),
    .rst_n (bus_reset_n),
    .d     (gate_open),
    .q     (gate_open_synced)
  );

  jd_sync #(.RESET_VALUE(1'b0)) u_halted_sync (
    .clk   (hclk),
    .rst_n (bus_reset_n),
    .d     (halted),
    .q     (halted_synced)
  );

  // Count new events
  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      for (int c = 0; c < 4; c++) begin
        gray_seen[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        gray_seen[c] <= gray_synced[c];
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_event_now
    for (genvar i = 0; i < 16; i++) begin : g_bit
      assign counter_next[c][i] = ^gray_synced[c][15:i];
    end
    assign event_now[c] = (gray_synced[c] != gray_seen[c]);
  end

  // Compute the next register values
  assign halt_next = (write_now && (write_index == ADDR_CTRL)) ? hwdata[0] : halt_request;
  assign scramble_next = (write_now && (write_index == ADDR_SCRAMBLE)) ? hwdata[15:0] : scramble;
  assign track_step_next = (write_now && (write_index == ADDR_TRACK_STEP)) ? hwdata[7:0] : track_step;
  assign irq_enable_next = (write_now && (write_index == ADDR_IRQ_ENABLE)) ? hwdata[3:0] : irq_enable;

  // Let a new event win over a clearing write
  always_comb begin
    irq_status_next = irq_status;
    if (write_now && (write_index == ADDR_IRQ_STATUS)) begin
      irq_status_next = irq_status & ~hwdata[3:0];
    end
    irq_status_next = irq_status_next | event_now;
  end

  // Update the registers
  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      halt_request <= 1'b0;
      scramble <= '0;
      track_step <= '0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      halt_request <= halt_next;
      scramble <= scramble_next;
      track_step <= track_step_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Read the values the registers take at this edge
  // A read that follows a write to the same register then returns the new value.
  always_comb begin
    case (read_index)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, halt_next};
      ADDR_SCRAMBLE: read_value = {16'd0, scramble_next};
      ADDR_TRACK_STEP: read_value = {24'd0, track_step_next};
      ADDR_STATUS: read_value = {30'd0, halted_synced, gate_open_synced};
      ADDR_SLOTS_DONE: read_value = {16'd0, counter_next[0]};
      ADDR_SLOTS_DROPPED: read_value = {16'd0, counter_next[1]};
      ADDR_SLOTS_SKIPPED: read_value = {16'd0, counter_next[2]};
      ADDR_EST_DISCARDED: read_value = {16'd0, counter_next[3]};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status_next};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable_next};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      hrdata <= '0;
    end else if (transfer && !hwrite) begin
      hrdata <= read_value;
    end
  end

  // Count configuration writes in Gray code for the core
  // The core takes SCRAMBLE and TRACK_STEP only while this count stays still.
  always_ff @(posedge hclk or negedge bus_reset_n) begin
    if (!bus_reset_n) begin
      write_count <= '0;
    end else if (config_written) begin
      write_count <= {write_count[0], !write_count[1]};
    end
  end

endmodule
