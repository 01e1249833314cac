// Receive stream front end
module jd_rx_front (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        test_mode,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_slot,
  output logic        rx_reset_n,
  output logic        chip_valid,
  output logic [15:0] chip_data,
  output logic        strobe,
  output logic [7:0]  strobe_slot
);

  logic reset_synced_n;
  logic [15:0] data_port;
  logic valid_port;
  logic slot_port;
  logic [2:0] startup_count;
  logic started;

  // Synchronize the receive reset
  jd_sync #(.RESET_VALUE(1'b0)) u_reset_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_n),
    .d     (1'b1),
    .q     (reset_synced_n)
  );

  // Take the reset straight from the pin in shift mode
  assign rx_reset_n = test_mode ? rx_rst_n : reset_synced_n;

  // Register the stream at the pins
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      data_port <= '0;
      valid_port <= 1'b0;
      slot_port <= 1'b0;
    end else begin
      data_port <= rx_data;
      valid_port <= rx_valid;
      slot_port <= rx_slot;
    end
  end

  // Ignore strobes on the first four edges after rx_rst_n rises
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      startup_count <= '0;
      started <= 1'b0;
    end else if (!started) begin
      startup_count <= startup_count + 3'd1;
      started <= (startup_count == 3'd2);
    end
  end

  // Present chips and strobes to the writer
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      chip_valid <= 1'b0;
      chip_data <= '0;
      strobe <= 1'b0;
      strobe_slot <= '0;
    end else begin
      chip_valid <= valid_port && !slot_port && started;
      chip_data <= data_port;
      strobe <= slot_port && started;
      strobe_slot <= data_port[7:0];
    end
  end

endmodule
