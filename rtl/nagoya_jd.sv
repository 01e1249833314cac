// Joint detector top level
module nagoya_jd (
  // Receive stream
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_slot,

  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Estimate link
  input  logic [31:0] est_data,
  input  logic        est_first,
  input  logic        est_valid,
  output logic        est_ready,

  // Soft output link
  output logic [31:0] soft_data,
  output logic        soft_first,
  output logic        soft_valid,
  input  logic        soft_ready,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Receive domain
  logic        rx_reset_n;
  logic        chip_valid;
  logic [15:0] chip_data;
  logic        strobe;
  logic [7:0]  strobe_slot;
  logic [1:0]  fill_toggle;
  logic [7:0]  buffer_tag [2];
  logic [15:0] drop_gray;
  logic [1:0]  write_enable;
  logic [3:0]  write_mask;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  // Core domain
  logic        core_reset_n;
  logic        engine_clk;
  logic        gate_open;
  logic [1:0]  free_toggle;
  logic        slot_valid;
  logic        slot_buffer;
  logic [7:0]  slot_number;
  logic        slot_release;
  logic        slot_skipped;
  logic        estimate_discarded;
  logic        engine_idle;
  logic        engine_paused;
  logic        halt;
  logic [15:0] cfg_scramble;
  logic [7:0]  cfg_step;
  logic [15:0] event_gray [3];
  logic        halted;
  logic        est_word_valid;
  logic        est_word_first;
  logic [31:0] est_word_data;
  logic        est_word_ready;
  logic        soft_word_valid;
  logic        soft_word_first;
  logic [31:0] soft_word_data;
  logic        soft_word_ready;
  logic        rx_read_enable [2];
  logic [8:0]  rx_read_address [2];
  logic [31:0] rx_read_data [2];

  // Bus domain
  logic        halt_request;
  logic [1:0]  write_count;
  logic [15:0] scramble;
  logic [7:0]  track_step;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Receive front end and chip writer
  jd_rx_front u_rx_front (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .test_mode   (test_mode),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_slot     (rx_slot),
    .rx_reset_n  (rx_reset_n),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .strobe      (strobe),
    .strobe_slot (strobe_slot)
  );

  jd_rx_writer u_rx_writer (
    .rx_clk         (rx_clk),
    .rx_reset_n     (rx_reset_n),
    .core_rst_n     (core_rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .strobe         (strobe),
    .strobe_slot    (strobe_slot),
    .free_toggle    (free_toggle),
    .fill_toggle    (fill_toggle),
    .buffer_tag     (buffer_tag),
    .drop_gray      (drop_gray),
    .write_enable   (write_enable),
    .write_mask     (write_mask),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // Receive buffers
  jd_sram_512x32 u_rx_buf0 (
    .clk0             (rx_clk),
    .port0_enable     (write_enable[0]),
    .port0_write      (1'b1),
    .port0_mask       (write_mask),
    .port0_address    (write_address),
    .port0_write_data (write_data),
    .port0_read_data  (),
    .clk1             (engine_clk),
    .port1_enable     (rx_read_enable[0]),
    .port1_address    (rx_read_address[0]),
    .port1_read_data  (rx_read_data[0]),
    .rst0_n           (rx_reset_n),
    .rst1_n           (core_reset_n)
  );

  jd_sram_512x32 u_rx_buf1 (
    .clk0             (rx_clk),
    .port0_enable     (write_enable[1]),
    .port0_write      (1'b1),
    .port0_mask       (write_mask),
    .port0_address    (write_address),
    .port0_write_data (write_data),
    .port0_read_data  (),
    .clk1             (engine_clk),
    .port1_enable     (rx_read_enable[1]),
    .port1_address    (rx_read_address[1]),
    .port1_read_data  (rx_read_data[1]),
    .rst0_n           (rx_reset_n),
    .rst1_n           (core_reset_n)
  );

  // AHB-Lite registers
  jd_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .irq               (irq),
    .halt_request      (halt_request),
    .write_count       (write_count),
    .scramble          (scramble),
    .track_step        (track_step),
    .event_gray        (event_gray),
    .gate_open         (gate_open),
    .halted            (halted),
    .drop_gray         (drop_gray)
  );

  // Core clock and reset control
  jd_clock_control u_clock_control (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .hresetn            (hresetn),
    .test_mode          (test_mode),
    .core_reset_n       (core_reset_n),
    .engine_clk         (engine_clk),
    .gate_open          (gate_open),
    .fill_toggle        (fill_toggle),
    .buffer_tag         (buffer_tag),
    .free_toggle        (free_toggle),
    .slot_valid         (slot_valid),
    .slot_buffer        (slot_buffer),
    .slot_number        (slot_number),
    .slot_release       (slot_release),
    .slot_skipped       (slot_skipped),
    .estimate_discarded (estimate_discarded),
    .engine_idle        (engine_idle),
    .engine_paused      (engine_paused),
    .est_word_valid     (est_word_valid),
    .halt_request       (halt_request),
    .halt               (halt),
    .write_count        (write_count),
    .scramble           (scramble),
    .track_step         (track_step),
    .cfg_scramble       (cfg_scramble),
    .cfg_step           (cfg_step),
    .event_gray         (event_gray),
    .halted             (halted)
  );

  // Estimate and soft output links
  jd_est_link u_est_link (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .gate_open      (gate_open),
    .est_data       (est_data),
    .est_first      (est_first),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_word_valid (est_word_valid),
    .est_word_first (est_word_first),
    .est_word_data  (est_word_data),
    .est_word_ready (est_word_ready)
  );

  jd_soft_link u_soft_link (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .gate_open       (gate_open),
    .soft_word_valid (soft_word_valid),
    .soft_word_first (soft_word_first),
    .soft_word_data  (soft_word_data),
    .soft_word_ready (soft_word_ready),
    .soft_data       (soft_data),
    .soft_first      (soft_first),
    .soft_valid      (soft_valid),
    .soft_ready      (soft_ready)
  );

  // Detection engine
  jd_engine u_engine (
    .clk                (engine_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .slot_valid         (slot_valid),
    .slot_buffer        (slot_buffer),
    .slot_number        (slot_number),
    .slot_release       (slot_release),
    .slot_skipped       (slot_skipped),
    .estimate_discarded (estimate_discarded),
    .cfg_scramble       (cfg_scramble),
    .cfg_step           (cfg_step),
    .halt               (halt),
    .engine_idle        (engine_idle),
    .engine_paused      (engine_paused),
    .est_word_valid     (est_word_valid),
    .est_word_first     (est_word_first),
    .est_word_data      (est_word_data),
    .est_word_ready     (est_word_ready),
    .soft_word_valid    (soft_word_valid),
    .soft_word_first    (soft_word_first),
    .soft_word_data     (soft_word_data),
    .soft_word_ready    (soft_word_ready),
    .rx_read_enable     (rx_read_enable),
    .rx_read_address    (rx_read_address),
    .rx_read_data       (rx_read_data)
  );

endmodule
