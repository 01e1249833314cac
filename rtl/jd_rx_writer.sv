// Received chip writer
module jd_rx_writer (
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        core_rst_n,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        chip_valid,
  input  logic [15:0] chip_data,
  input  logic        strobe,
  input  logic [7:0]  strobe_slot,
  input  logic [1:0]  free_toggle,
  output logic [1:0]  fill_toggle,
  output logic [7:0]  buffer_tag [2],
  output logic [15:0] drop_gray,
  output logic [1:0]  write_enable,
  output logic [3:0]  write_mask,
  output logic [8:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [9:0] LAST_CHIP = 10'd863;

  logic owner_synced_n;
  logic owner_reset_n;
  logic count_synced_n;
  logic count_reset_n;
  logic [1:0] free_synced;
  logic [1:0] held;
  logic [1:0] held_seen;
  logic [1:0] buffer_free;
  logic active;
  logic buffer;
  logic [9:0] chip_count;
  logic take_chip;
  logic [2:0] last_write;
  logic last_buffer;
  logic [1:0] closing;
  logic drop;
  logic drop_seen;
  logic [15:0] drop_count;
  logic [15:0] drop_count_next;

  // Synchronize the core reset for buffer ownership
  // Ownership follows the core, so that an rx reset keeps every complete slot and a core reset frees
  // both buffers even while core_clk or rx_clk is stopped.
  jd_sync #(.RESET_VALUE(1'b0)) u_owner_reset_sync (
    .clk   (rx_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (owner_synced_n)
  );

  assign owner_reset_n = test_mode ? core_rst_n : owner_synced_n;

  // Synchronize the bus reset for the drop count
  // The count is cleared with the SLOTS_DROPPED register, so an rx reset never loses a drop.
  jd_sync #(.RESET_VALUE(1'b0)) u_count_reset_sync (
    .clk   (rx_clk),
    .rst_n (hresetn),
    .d     (1'b1),
    .q     (count_synced_n)
  );

  assign count_reset_n = test_mode ? hresetn : count_synced_n;

  // Synchronize the core's release toggles
  for (genvar b = 0; b < 2; b++) begin : g_free_sync
    jd_sync #(.RESET_VALUE(1'b0)) u_free_sync (
      .clk   (rx_clk),
      .rst_n (owner_reset_n),
      .d     (free_toggle[b]),
      .q     (free_synced[b])
    );
  end

  // Find a free buffer
  // A buffer is held from its fill toggle until the core's release toggle matches it. The held levels
  // pass one register, because a core reset changes them at any moment, and a buffer whose last chip is
  // still on its way into the macro or into that register is not free either.
  assign held = fill_toggle ^ free_synced;

  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      held_seen <= 2'b11;
    end else begin
      held_seen <= held;
    end
  end

  assign closing[0] = (|last_write) && !last_buffer;
  assign closing[1] = (|last_write) && last_buffer;
  assign buffer_free = ~held_seen & ~closing;
  assign take_chip = active && chip_valid && !strobe;
  assign drop = strobe && !active && (buffer_free == 2'b00);

  // Track the slot being written
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      active <= 1'b0;
      buffer <= 1'b0;
      chip_count <= '0;
    end else if (strobe) begin
      if (active) begin
        chip_count <= '0;
      end else if (buffer_free != 2'b00) begin
        active <= 1'b1;
        buffer <= !buffer_free[0];
        chip_count <= '0;
      end
    end else if (take_chip) begin
      chip_count <= chip_count + 10'd1;
      active <= (chip_count != LAST_CHIP);
    end
  end

  // Hold the slot number of each buffer
  // No reset, so that neither an rx reset nor a core reset changes the number of a held slot or of
  // the slot being written. A number is read only after its buffer's fill toggle.
  always_ff @(posedge rx_clk) begin
    if (strobe && !active && (buffer_free != 2'b00)) begin
      buffer_tag[!buffer_free[0]] <= strobe_slot;
    end else if (strobe && active) begin
      buffer_tag[buffer] <= strobe_slot;
    end
  end

  // Register the write port
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      write_enable <= '0;
      write_mask <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable[0] <= take_chip && !buffer;
      write_enable[1] <= take_chip && buffer;
      write_mask <= chip_count[0] ? 4'b1100 : 4'b0011;
      write_address <= chip_count[9:1];
      write_data <= {chip_data, chip_data};
    end
  end

  // Follow the last chip into the macro
  // The macro takes the write one edge after the port registers and writes it at the falling edge,
  // so the fill toggle follows one edge later still.
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      last_write <= '0;
      last_buffer <= 1'b0;
    end else begin
      last_write <= {last_write[1:0], take_chip && (chip_count == LAST_CHIP)};
      if (take_chip) begin
        last_buffer <= buffer;
      end
    end
  end

  // Toggle fill once the last chip is in the macro
  always_ff @(posedge rx_clk or negedge owner_reset_n) begin
    if (!owner_reset_n) begin
      fill_toggle <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (last_write[1] && (last_buffer == b[0])) begin
          fill_toggle[b] <= !fill_toggle[b];
        end
      end
    end
  end

  // Count drops in Gray code for the bus clock
  // A drop passes one register first, because an rx or core reset can end it at any moment and the
  // count is not reset with them.
  assign drop_count_next = drop_count + 16'd1;

  always_ff @(posedge rx_clk or negedge count_reset_n) begin
    if (!count_reset_n) begin
      drop_seen <= 1'b0;
      drop_count <= '0;
      drop_gray <= '0;
    end else begin
      drop_seen <= drop;
      if (drop_seen) begin
        drop_count <= drop_count_next;
        drop_gray <= drop_count_next ^ {1'b0, drop_count_next[15:1]};
      end
    end
  end

endmodule
