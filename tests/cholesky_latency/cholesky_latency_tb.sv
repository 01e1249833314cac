// Cholesky column latency bench

`timescale 1ns/1ps

`define ENGINE     dut.u_engine
`define CHOLESKY   dut.u_engine.u_cholesky
`define DIAG_LANE  dut.u_engine.g_lane[0].u_lane

module cholesky_latency_tb;

  localparam realtime CORE_HALF = 6.6665;
  localparam realtime RX_HALF = 48.828;
  localparam realtime BUS_HALF = 10.0;
  localparam int CHIPS = 864;
  localparam int FRAME_WORDS = 19;
  localparam int COLUMNS = 96;
  localparam int WINDOWS = 4;
  localparam int HISTORY = 64;
  localparam logic [11:0] SCRAMBLE = 12'h008;
  localparam logic [11:0] TRACK_STEP = 12'h00C;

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
  logic        soft_ready = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nagoya_jd dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RX_HALF) rx_clk = !rx_clk;
  always #(BUS_HALF) hclk = !hclk;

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

  int errors = 0;
  int latency_limit = 8;
  int show_column = -1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // Count core cycles
  // Cycle n is the time between rising edges n and n + 1 of core_clk. Every probe is sampled at the falling edge,
  // where the values of cycle n are stable.
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Find when each diagonal sum is complete
  // The diagonal sum of column j (j >= 1) is accumulated in accumulator 0 of lane 0 alone: tile 0 of the
  // schedule puts row 0 of the column on lane 0 with select 0, and no other product uses that pair. A column's
  // products start with acc_clear and number min(j, 15). A product presented at the lane input in cycle n is
  // registered at edge n + 1 and passes the multiplier and product registers at edges n + 2 and n + 3, and the
  // accumulator takes it at edge n + 4 (LANE_LATENCY). The sum is therefore complete in cycle n + 4 after the
  // column's last product. Column 0 has an empty sum, so it is timed from the cycle in which its dd enters the
  // reciprocal square root.
  int     window = -1;
  int     diagonal_column;
  int     diagonal_products [COLUMNS];
  longint last_product [COLUMNS];
  longint sum_complete [COLUMNS];
  longint rsqrt_input [COLUMNS];
  longint first_write [COLUMNS];
  longint diagonal_write [COLUMNS];
  logic [39:0] accumulator_history [HISTORY];
  int     measured = 0;
  int     updates_at_sum = 0;
  int     sums_checked = 0;
  int     worst = -1;
  int     worst_window;
  int     worst_column;
  int     worst_rsqrt = -1;
  int     worst_edge = -1;
  int     over_limit = 0;

  function automatic int expected_products(input int column);
    return (column < 15) ? column : 15;
  endfunction

  task automatic close_window();
    for (int column = 0; column < COLUMNS; column++) begin
      int latency;
      longint finish;
      if (column > 0 && diagonal_products[column] != expected_products(column)) begin
        fail($sformatf("window %0d column %0d: %0d diagonal products, expected %0d", window, column,
                       diagonal_products[column], expected_products(column)));
        continue;
      end
      // Time the last column, which has no scaled entry, to its diagonal word, and leave it out of the figure
      if (column == COLUMNS - 1 && first_write[column] < 0 && diagonal_write[column] >= 0
          && sum_complete[column] >= 0) begin
        $display("window %0d column %0d has no scaled entry, its diagonal word is written %0d cycles after its sum",
                 window, column, int'(diagonal_write[column] + 2 - sum_complete[column]));
        measured++;
        continue;
      end
      finish = first_write[column];
      if (finish < 0 || rsqrt_input[column] < 0) begin
        fail($sformatf("window %0d column %0d was never written", window, column));
        continue;
      end
      if (column == 0) begin
        sum_complete[column] = rsqrt_input[column];
      end

      // Count from the sum cycle to the cycle in which the macro writes, both included
      // The write is presented in cycle finish and taken by the macro at the edge that ends it, and the macro
      // writes in the cycle after that edge, as the SRAM wrapper's timing states.
      latency = int'(finish + 1 - sum_complete[column] + 1);
      if (column == show_column) begin
        $display("window %0d column %0d: last diagonal product in cycle %0d, sum complete in %0d, dd into rsqrt in %0d, first write presented in %0d, written in cycle %0d: %0d cycles",
                 window, column, last_product[column], sum_complete[column], rsqrt_input[column], finish, finish + 1,
                 latency);
      end
      measured++;
      if (latency > worst) begin
        worst = latency;
        worst_window = window;
        worst_column = column;
      end
      if (int'(finish + 1 - sum_complete[column]) > worst_edge) begin
        worst_edge = int'(finish + 1 - sum_complete[column]);
      end
      if (int'(finish + 2 - rsqrt_input[column]) > worst_rsqrt) begin
        worst_rsqrt = int'(finish + 2 - rsqrt_input[column]);
      end
      if (latency > latency_limit) begin
        over_limit++;
        if (over_limit <= 8) begin
          fail($sformatf("window %0d column %0d: %0d cycles from diagonal sum to first write, more than %0d", window,
                         column, latency, latency_limit));
        end
      end
    end
    $display("window %0d: %0d columns measured, worst so far %0d cycles", window, COLUMNS, worst);
  endtask

  always @(negedge core_clk) begin
    logic [39:0] diagonal_accumulator;
    diagonal_accumulator = `ENGINE.lane_acc_re[0][0];
    accumulator_history[cycle % HISTORY] = diagonal_accumulator;

    // Start a window
    if (`CHOLESKY.start && dut.u_clock_control.gate_open) begin
      if (window >= 0) begin
        close_window();
      end
      window++;
      diagonal_column = 0;
      for (int column = 0; column < COLUMNS; column++) begin
        diagonal_products[column] = 0;
        last_product[column] = -1;
        sum_complete[column] = -1;
        rsqrt_input[column] = -1;
        first_write[column] = -1;
        diagonal_write[column] = -1;
      end
      $display("window %0d: Cholesky starts at core cycle %0d", window, cycle);
    end

    if (window >= 0 && `ENGINE.phase_chol && dut.u_clock_control.gate_open) begin
      // Follow the diagonal products at the lane input
      if (`DIAG_LANE.in_valid && `DIAG_LANE.acc_select == 2'd0) begin
        if (`DIAG_LANE.acc_clear) begin
          diagonal_column++;
        end
        if (diagonal_column > 0 && diagonal_column < COLUMNS) begin
          diagonal_products[diagonal_column]++;
          last_product[diagonal_column] = cycle;
          sum_complete[diagonal_column] = cycle + 4;
        end
      end

      // Note the rsqrt input, in column order
      if (`CHOLESKY.diagonal_load) begin
        for (int column = 0; column < COLUMNS; column++) begin
          if (rsqrt_input[column] < 0) begin
            rsqrt_input[column] = cycle;
            break;
          end
        end
      end

      // Find the first write of each column at the band macros
      for (int bank = 0; bank < 3; bank++) begin
        logic       enable;
        logic [8:0] word;
        int         address;
        int         column;
        case (bank)
          0: begin
            enable = `ENGINE.u_band0.port0_enable && `ENGINE.u_band0.port0_write;
            word = `ENGINE.u_band0.port0_address;
          end
          1: begin
            enable = `ENGINE.u_band1.port0_enable && `ENGINE.u_band1.port0_write;
            word = `ENGINE.u_band1.port0_address;
          end
          default: begin
            enable = `ENGINE.u_band2.port0_enable && `ENGINE.u_band2.port0_write;
            word = `ENGINE.u_band2.port0_address;
          end
        endcase
        if (enable) begin
          address = 3 * int'(word) + bank;
          column = address / 16;
          if (column < COLUMNS) begin
            if (address % 16 == 0) begin
              if (diagonal_write[column] < 0) begin
                diagonal_write[column] = cycle;
              end
            end else if (first_write[column] < 0) begin
              first_write[column] = cycle;

              // Check that the accumulator moved at the derived sum cycle
              if (column > 0 && sum_complete[column] >= 0 && cycle - sum_complete[column] < HISTORY - 1) begin
                sums_checked++;
                if (accumulator_history[sum_complete[column] % HISTORY]
                    != accumulator_history[(sum_complete[column] - 1) % HISTORY]) begin
                  updates_at_sum++;
                end
              end
            end
          end
        end
      end
    end
  end

  // Soft output, compared word by word
  int frame_words_seen = 0;
  int frames_done = 0;

  always @(negedge core_clk) begin
    if (soft_valid && soft_ready && core_rst_n) begin
      logic [31:0] expected;
      expected = soft_words[frame_offset + frame_words_seen];
      if (soft_data !== expected) begin
        fail($sformatf("soft word %0d is %08h, expected %08h", frame_words_seen, soft_data, expected));
      end
      frame_words_seen++;
      if (frame_words_seen == frame_length) begin
        frames_done++;
      end
    end
  end

  // Bus writes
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

  // Run
  initial begin
    logic [31:0] header;
    string       text;

    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("case=%s", text)) begin
      case_dir = text;
    end
    void'($value$plusargs("slot=%d", slot_index));
    void'($value$plusargs("latency_limit=%d", latency_limit));
    void'($value$plusargs("show_column=%d", show_column));

    // Read the case
    cfg_words[2] = '1;
    soft_index[slot_index] = '1;
    $readmemh({case_dir, "/cfg.hex"}, cfg_words);
    $readmemh({case_dir, "/chips.hex"}, chip_words);
    $readmemh({case_dir, "/est.hex"}, est_words);
    $readmemh({case_dir, "/soft.hex"}, soft_words);
    $readmemh({case_dir, "/soft_index.hex"}, soft_index);
    if (cfg_words[2] == '1 || slot_index >= int'(cfg_words[2]) || soft_index[slot_index] == '1) begin
      $display("FAIL cholesky_latency: case %s has no slot %0d", case_dir, slot_index);
      $fatal(1);
    end
    header = est_words[slot_index * FRAME_WORDS];
    frame_offset = int'(soft_index[slot_index][31:16]);
    frame_length = int'(soft_index[slot_index][15:0]);
    if (header[11:8] != 4'd8) begin
      $display("FAIL cholesky_latency: slot %0d of %s is not an eight-code slot", slot_index, case_dir);
      $fatal(1);
    end
    $display("case %s slot %0d, limit %0d cycles", case_dir, slot_index, latency_limit);

    // Reset every domain
    #1;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    repeat (8) @(negedge rx_clk);

    // Configure
    bus_write(SCRAMBLE, cfg_words[0]);
    bus_write(TRACK_STEP, cfg_words[1]);
    repeat (20) @(negedge core_clk);

    // Send the slot and its estimate
    fork
      begin
        @(negedge rx_clk);
        rx_slot = 1'b1;
        rx_data = {8'd0, header[7:0]};
        for (int chip = 0; chip < CHIPS; chip++) begin
          @(negedge rx_clk);
          rx_slot = 1'b0;
          rx_valid = 1'b1;
          rx_data = chip_words[slot_index * CHIPS + chip];
        end
        @(negedge rx_clk);
        rx_valid = 1'b0;
      end
      begin
        for (int word = 0; word < FRAME_WORDS; word++) begin
          @(negedge core_clk);
          est_valid = 1'b1;
          est_first = (word == 0);
          est_data = est_words[slot_index * FRAME_WORDS + word];
          while (!est_ready) begin
            @(negedge core_clk);
          end
        end
        @(negedge core_clk);
        est_valid = 1'b0;
      end
    join
    $display("slot and estimate sent");
    wait (frames_done > 0);
    repeat (20) @(negedge core_clk);
    if (window >= 0) begin
      close_window();
    end

    // Judge
    $display("columns measured %0d, accumulator updated at the derived sum cycle in %0d of %0d columns", measured,
             updates_at_sum, sums_checked);
    $display("worst at window %0d column %0d, %0d cycles from the rsqrt input", worst_window, worst_column,
             worst_rsqrt);
    $display("counted only to the edge at which the macro takes the write, the worst is %0d cycles", worst_edge);
    if (over_limit > 0) begin
      fail($sformatf("%0d of %0d columns over the %0d-cycle limit", over_limit, measured, latency_limit));
    end
    if (measured != WINDOWS * COLUMNS) begin
      fail($sformatf("%0d columns measured, expected %0d", measured, WINDOWS * COLUMNS));
    end
    if (sums_checked == 0 || 2 * updates_at_sum < sums_checked) begin
      fail("the accumulator seldom moves at the derived sum cycle, so the lane latency assumed here is wrong");
    end
    if (frames_done != 1) begin
      fail("soft frame not complete");
    end
    $display("FIGURE cholesky_latency_cycles %0d", worst);
    if (errors == 0) begin
      $display("PASS cholesky_latency");
      $finish;
    end else begin
      $display("FAIL cholesky_latency: %0d errors", errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #3_000_000;
    $display("FAIL cholesky_latency: watchdog at 3 ms, %0d soft words of %0d", frame_words_seen, frame_length);
    $fatal(1);
  end

endmodule
