// Banded Cholesky engine

module jd_cholesky #(
  parameter int LANES = jd_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Phase control
  input  logic                          start,
  output logic                          done,

  // Band port 0 per bank
  output logic [2:0]                    band_port0_enable,
  output logic [2:0]                    band_port0_write,
  output logic [2:0][8:0]               band_port0_address,
  output logic [2:0][31:0]              band_port0_write_data,
  input  logic [2:0][31:0]              band_port0_read_data,

  // Band port 1 per bank
  output logic [2:0]                    band_port1_enable,
  output logic [2:0][8:0]               band_port1_address,
  input  logic [2:0][31:0]              band_port1_read_data,

  // Lane requests
  output logic [LANES-1:0]              lane_valid,
  output logic [LANES-1:0][1:0]         lane_acc_select,
  output logic [LANES-1:0]              lane_acc_clear,
  output logic [LANES-1:0]              lane_conj_b,
  output logic [LANES-1:0]              lane_negate,
  output logic [LANES-1:0][15:0]        lane_a_re,
  output logic [LANES-1:0][15:0]        lane_a_im,
  output logic [LANES-1:0][15:0]        lane_b_re,
  output logic [LANES-1:0][15:0]        lane_b_im,

  // Lane accumulators
  input  logic [LANES-1:0][3:0][39:0]   lane_acc_re,
  input  logic [LANES-1:0][3:0][39:0]   lane_acc_im
);

  // Use three lanes and leave any others idle, because the tile schedule steps three rows at a time.
  localparam int USED = 3;
  localparam int LAST_COLUMN = jd_pkg::UNKNOWNS - 1;
  localparam int SUM_SHIFT = 2 * jd_pkg::T_L;
  localparam int SCALE_SHIFT = 21 - jd_pkg::T_L;

  // Split a column offset into word and bank
  function automatic logic [4:0] split_offset(input logic [4:0] offset);
    logic [4:0] result;
    case (offset)
      5'd0: result = {3'd0, 2'd0};
      5'd1: result = {3'd0, 2'd1};
      5'd2: result = {3'd0, 2'd2};
      5'd3: result = {3'd1, 2'd0};
      5'd4: result = {3'd1, 2'd1};
      5'd5: result = {3'd1, 2'd2};
      5'd6: result = {3'd2, 2'd0};
      5'd7: result = {3'd2, 2'd1};
      5'd8: result = {3'd2, 2'd2};
      5'd9: result = {3'd3, 2'd0};
      5'd10: result = {3'd3, 2'd1};
      5'd11: result = {3'd3, 2'd2};
      5'd12: result = {3'd4, 2'd0};
      5'd13: result = {3'd4, 2'd1};
      5'd14: result = {3'd4, 2'd2};
      5'd15: result = {3'd5, 2'd0};
      5'd16: result = {3'd5, 2'd1};
      default: result = {3'd5, 2'd2};
    endcase
    return result;
  endfunction

  // Clamp a sum to the entry scale and keep its rounding bit, so that any sum beyond 18 bits still saturates
  function automatic logic [19:0] clamp_sum(input logic [39:0] sum);
    logic [39:0] shifted;
    logic [19:0] result;
    shifted = 40'($signed(sum) >>> SUM_SHIFT);
    if (shifted[39:17] != {23{shifted[39]}}) begin
      result = shifted[39] ? {1'b0, 19'h40000} : {1'b0, 19'h3ffff};
    end else begin
      result = {sum[SUM_SHIFT - 1], 19'($signed(shifted[17:0]))};
    end
    return result;
  endfunction

  // Subtract a clamped sum and its rounding bit from an entry
  // Add in carry-select blocks of five bits, because this stage has no cycle to spare for a ripple carry.
  function automatic logic [19:0] difference_of(input logic [15:0] entry, input logic [19:0] clamped);
    logic [19:0] augend;
    logic [19:0] addend;
    logic [19:0] difference;
    logic        carry;
    logic [5:0]  low_sum;
    logic [5:0]  high_sum;
    augend = 20'($signed(entry));
    addend = ~20'($signed(clamped[18:0]));
    carry = !clamped[19];
    for (int block = 0; block < 4; block++) begin
      low_sum = {1'b0, augend[5 * block +: 5]} + {1'b0, addend[5 * block +: 5]};
      high_sum = {1'b0, augend[5 * block +: 5]} + {1'b0, addend[5 * block +: 5]} + 6'd1;
      difference[5 * block +: 5] = carry ? high_sum[4:0] : low_sum[4:0];
      carry = carry ? high_sum[5] : low_sum[5];
    end
    return difference;
  endfunction

  // Saturate a difference to 16 bits
  function automatic logic [15:0] saturate(input logic [19:0] difference);
    logic [15:0] result;
    if (difference[19:15] == {5{difference[19]}}) begin
      result = difference[15:0];
    end else begin
      result = difference[19] ? 16'h8000 : 16'h7fff;
    end
    return result;
  endfunction

  // Round a scaled entry
  // Wire the fixed part of the shift, and decide saturation from the shifted value, so that the rounding increment
  // runs beside the range checks instead of ahead of them.
  function automatic logic [15:0] round_scaled(input logic [39:0] product, input logic [2:0] exponent);
    logic [25:0] coarse;
    logic [25:0] shifted;
    logic        half;
    logic        fits;
    logic [15:0] result;
    coarse = 26'($signed(product[30:0]) >>> (SCALE_SHIFT - 7));
    shifted = 26'($signed(coarse) >>> (3'd7 - exponent));
    half = product[SCALE_SHIFT - 1 - 32'(exponent)];
    fits = 1'b1;
    for (int bit_index = 16; bit_index < 25; bit_index++) begin
      if (bit_index >= 23 - 32'(exponent) && coarse[bit_index] != coarse[25]) begin
        fits = 1'b0;
      end
    end
    if (!fits) begin
      result = coarse[25] ? 16'h8000 : 16'h7fff;
    end else if (!shifted[16] && shifted[15:0] >= 16'h7fff) begin
      result = 16'h7fff;
    end else if (shifted[16] && !shifted[15]) begin
      result = 16'h8000;
    end else begin
      result = shifted[15:0] + {15'd0, half};
    end
    return result;
  endfunction

  // Step tiles of three rows, with row 15 riding on lane 0 of tile 0
  // Keep tiles 0 and 1 at least four cycles long, so that the row 15 entry read and the tile 1 writes keep clear
  // of the row 0 entry read and of the diagonal write.
  function automatic logic [3:0] tile_top(input logic [2:0] tile, input logic [6:0] column);
    logic [4:0] span;
    span = 5'(15 - 3 * int'(tile));
    if (7'(span) > column) begin
      span = 5'(column);
    end
    if (tile <= 3'd1 && span < 5'd4) begin
      span = 5'd4;
    end else if (span < 5'd3) begin
      span = 5'd3;
    end
    return span[3:0];
  endfunction

  // Advance {column, tile, slot, parity, word base, bank base} to the next tile holding a row
  // Tile 0 sums in accumulator 0, so that dd needs no accumulator select, later tiles alternate between 1 and 2,
  // and every scaled value goes to accumulator 3.
  function automatic logic [23:0] next_tile(input logic [23:0] tile_state);
    logic [6:0] column;
    logic [2:0] tile;
    logic [1:0] slot;
    logic       parity;
    logic [8:0] word_base;
    logic [1:0] bank_base;
    {column, tile, slot, parity, word_base, bank_base} = tile_state;
    parity = !parity;
    if (tile != 3'd4 && 8'(column) + 8'(3 * (int'(tile) + 1)) <= 8'(LAST_COLUMN)) begin
      tile = tile + 3'd1;
    end else begin
      tile = '0;
      column = column + 7'd1;
      word_base = word_base + ((bank_base == 2'd2) ? 9'd6 : 9'd5);
      bank_base = (bank_base == 2'd2) ? 2'd0 : bank_base + 2'd1;
    end
    slot = (tile == 3'd0) ? 2'd0 : (tile[0] ? 2'd1 : 2'd2);
    return {column, tile, slot, parity, word_base, bank_base};
  endfunction

  // Find the word of the first product read of a lane in a tile
  function automatic logic [8:0] first_word(input logic [23:0] tile_state, input int lane);
    logic [6:0] column;
    logic [2:0] tile;
    logic [1:0] slot;
    logic       parity;
    logic [8:0] word_base;
    logic [1:0] bank_base;
    logic [4:0] split;
    {column, tile, slot, parity, word_base, bank_base} = tile_state;
    split = split_offset(5'(bank_base) + 5'(3 * int'(tile) + lane));
    return word_base + 9'(split[4:2]) - 9'(5 * int'(tile_top(tile, column)));
  endfunction

  // Place a row of a tile, row 15 on lane 0 of tile 0
  function automatic logic [4:0] tile_row(input logic [2:0] tile, input int lane, input logic late);
    logic [4:0] row;
    row = 5'(3 * int'(tile) + lane);
    if (late && tile == 3'd0 && lane == 0) begin
      row = 5'd15;
    end
    return row;
  endfunction

  // Hold the fetch, scale and write positions
  logic       fetch_running;
  logic [3:0] fetch_segment;
  logic [6:0] fetch_column;
  logic [2:0] fetch_tile;
  logic [1:0] fetch_slot;
  logic       fetch_parity;
  logic [8:0] fetch_word_base;
  logic [1:0] fetch_bank_base;
  logic       entry_done;
  logic       late_done;
  logic [6:0] scale_column;
  logic [2:0] scale_tile;
  logic [1:0] scale_slot;
  logic       scale_parity;
  logic [8:0] scale_word_base;
  logic [1:0] scale_bank_base;
  logic [6:0] write_column;
  logic [2:0] write_tile;
  logic [1:0] write_slot;
  logic       write_parity;
  logic [8:0] write_word_base;
  logic [1:0] write_bank_base;

  // Time scale inputs, writes and the diagonal sum
  // A tile's scale input comes 7 cycles after its last read. Sums show after 6 and are clamped in that cycle, and
  // the subtraction runs straight into the lanes in the next, beside the second rsqrt stage.
  logic [6:0] scale_line;
  logic [4:0] scale_history;
  logic [5:0] diagonal_line;
  logic       diagonal_load;
  logic       diagonal_zero;
  logic       diagonal_parity;
  logic       round_now;
  logic       write_now;
  logic       diagonal_now;
  logic [8:0] diagonal_word;
  logic [1:0] diagonal_bank;
  logic       diagonal_final;

  assign round_now = scale_history[3];
  assign write_now = scale_history[4];
  assign diagonal_load = diagonal_line[5];

  // Keep the product addresses in registers, and prepare those of the next tile while this one runs
  logic [USED-1:0][8:0] product_word;
  logic [23:0]          following_tile;
  logic [USED-1:0][8:0] following_word;

  // Read a tile's entries in its last three cycles (two in tile 0) and the row 15 entry earlier, clear of writes
  // Open the third last cycle to later tiles, because the head tile's two writes can cover the last two of tile 1.
  logic fetch_last;
  logic entry_window;
  logic late_row;
  logic late_last;
  logic port_busy;
  logic fetch_go;
  logic entry_take;
  logic late_take;

  assign fetch_last = (fetch_segment == 4'd1);
  assign late_row = (fetch_tile == 3'd0) && (8'(fetch_column) + 8'd15 <= 8'(LAST_COLUMN));
  assign late_last = (fetch_segment == 4'd3);
  assign entry_window = (fetch_segment <= ((fetch_tile == 3'd0) ? 4'd2 : 4'd3));
  assign port_busy = write_now || diagonal_now;
  assign fetch_go = fetch_running && !scale_line[2]
                    && !(port_busy && ((fetch_last && !entry_done) || (late_row && late_last && !late_done)));
  assign entry_take = fetch_go && !entry_done && entry_window && !port_busy;
  assign late_take = fetch_go && late_row && !late_done && (fetch_segment >= 4'd3) && !port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_running <= 1'b0;
      fetch_segment <= '0;
      {fetch_column, fetch_tile, fetch_slot, fetch_parity, fetch_word_base, fetch_bank_base} <= '0;
      entry_done <= 1'b0;
      late_done <= 1'b0;
      product_word <= '0;
      following_tile <= '0;
      following_word <= '0;
      scale_line <= '0;
      diagonal_line <= '0;
      diagonal_zero <= 1'b0;
      diagonal_parity <= 1'b0;
    end else if (start) begin
      fetch_running <= 1'b1;
      fetch_segment <= tile_top(3'd0, 7'd0);
      {fetch_column, fetch_tile, fetch_slot, fetch_parity, fetch_word_base, fetch_bank_base} <= '0;
      entry_done <= 1'b0;
      late_done <= 1'b0;
      for (int lane = 0; lane < USED; lane++) begin
        product_word[lane] <= first_word('0, lane);
      end
      scale_line <= '0;
      diagonal_line <= '0;
    end else begin
      logic [6:0] line;
      line = {1'b0, scale_line[6:1]};
      diagonal_line <= {diagonal_line[4:0], 1'b0};
      following_tile <= next_tile({fetch_column, fetch_tile, fetch_slot, fetch_parity, fetch_word_base,
                                   fetch_bank_base});
      for (int lane = 0; lane < USED; lane++) begin
        following_word[lane] <= first_word(following_tile, lane);
      end
      if (entry_take) begin
        entry_done <= 1'b1;
      end
      if (late_take) begin
        late_done <= 1'b1;
      end
      if (fetch_go && !fetch_last) begin
        fetch_segment <= fetch_segment - 4'd1;
        for (int lane = 0; lane < USED; lane++) begin
          product_word[lane] <= product_word[lane] + 9'd5;
        end
      end else if (fetch_go) begin
        logic [23:0] following;
        following = next_tile({fetch_column, fetch_tile, fetch_slot, fetch_parity, fetch_word_base,
                               fetch_bank_base});
        {fetch_column, fetch_tile, fetch_slot, fetch_parity, fetch_word_base, fetch_bank_base} <= following;
        fetch_segment <= tile_top(following[16:14], following[23:17]);
        product_word <= following_word;
        fetch_running <= (fetch_column != 7'(LAST_COLUMN));
        entry_done <= 1'b0;
        late_done <= 1'b0;
        line[6] = 1'b1;
        if (fetch_tile == 3'd0) begin
          diagonal_line <= {diagonal_line[4:0], 1'b1};
          diagonal_zero <= (fetch_column == 7'd0);
          diagonal_parity <= fetch_parity;
        end
      end
      scale_line <= line;
    end
  end

  // Request band reads per lane
  // Lane l reads bank (column + l) mod 3 throughout, on port 1 for products and port 0 for entries.
  logic [USED-1:0]      fetch_mac;
  logic [USED-1:0]      fetch_clear;
  logic [USED-1:0]      fetch_entry;
  logic [USED-1:0][1:0] fetch_bank;
  logic [USED-1:0][8:0] fetch_entry_word;
  logic [8:0]           late_word;

  always_comb begin
    logic [4:0] split;
    split = split_offset(5'(fetch_bank_base) + 5'd15);
    late_word = fetch_word_base + 9'(split[4:2]);
    for (int lane = 0; lane < USED; lane++) begin
      logic [4:0] row;
      logic [4:0] first;
      logic       row_valid;
      row = tile_row(fetch_tile, lane, 1'b0);
      row_valid = (8'(fetch_column) + 8'(row) <= 8'(LAST_COLUMN));
      first = 5'd15 - row;
      if (7'(first) > fetch_column) begin
        first = 5'(fetch_column);
      end
      split = split_offset(5'(fetch_bank_base) + row);
      fetch_bank[lane] = split[1:0];
      fetch_entry_word[lane] = fetch_word_base + 9'(split[4:2]);
      fetch_mac[lane] = fetch_go && row_valid && (7'(fetch_segment) <= fetch_column)
                        && (5'(fetch_segment) + row <= 5'd15);
      fetch_clear[lane] = (5'(fetch_segment) == first);
      fetch_entry[lane] = entry_take && row_valid;
    end
  end

  // Delay the read fields to the lane inputs
  logic [1:0][USED-1:0]      pipe_mac;
  logic [1:0][USED-1:0]      pipe_clear;
  logic [1:0][USED-1:0]      pipe_entry;
  logic [1:0][USED-1:0][1:0] pipe_bank;
  logic [1:0]                pipe_late;
  logic [1:0]                pipe_head;
  logic [1:0][3:0]           pipe_segment;
  logic [1:0][1:0]           pipe_slot;
  logic [1:0]                pipe_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_mac <= '0;
      pipe_clear <= '0;
      pipe_entry <= '0;
      pipe_bank <= '0;
      pipe_late <= '0;
      pipe_head <= '0;
      pipe_segment <= '0;
      pipe_slot <= '0;
      pipe_parity <= '0;
    end else begin
      pipe_mac <= {pipe_mac[0], fetch_mac};
      pipe_clear <= {pipe_clear[0], fetch_clear};
      pipe_entry <= {pipe_entry[0], fetch_entry};
      pipe_bank <= {pipe_bank[0], fetch_bank};
      pipe_late <= {pipe_late[0], late_take};
      pipe_head <= {pipe_head[0], (fetch_tile == 3'd0)};
      pipe_segment <= {pipe_segment[0], fetch_segment};
      pipe_slot <= {pipe_slot[0], fetch_slot};
      pipe_parity <= {pipe_parity[0], fetch_parity};
    end
  end

  // Capture b of every segment from tile 0, and the entries of each tile
  logic [15:1][31:0]            head;
  logic [1:0][USED-1:0][31:0]   entry;
  logic [31:0]                  late_entry;
  logic [USED-1:0][31:0]        product_data;
  logic [31:0]                  head_data;

  always_comb begin
    for (int lane = 0; lane < USED; lane++) begin
      product_data[lane] = band_port1_read_data[pipe_bank[1][lane]];
    end
    head_data = pipe_head[1] ? product_data[0] : head[pipe_segment[1]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      entry <= '0;
      late_entry <= '0;
    end else begin
      if (pipe_head[1] && pipe_mac[1][0]) begin
        head[pipe_segment[1]] <= product_data[0];
      end
      for (int lane = 0; lane < USED; lane++) begin
        if (pipe_entry[1][lane]) begin
          entry[pipe_parity[1]][lane] <= band_port0_read_data[pipe_bank[1][lane]];
        end
      end
      if (pipe_late[1]) begin
        late_entry <= band_port0_read_data[pipe_bank[1][0]];
      end
    end
  end

  // Form dd from the diagonal sum and start the rsqrt in the same cycle
  // The diagonal sum adds squared magnitudes, so it is never negative and dd never needs the upper clamp.
  logic [14:0] dd;
  logic [15:0] root;
  logic [2:0]  exponent;
  logic [15:0] column_root;
  logic [2:0]  column_exponent;

  always_comb begin
    logic [3:0][39:0] bank_re;
    logic [39:0]      sum;
    logic [31:0]      value;
    logic [19:0]      difference;
    bank_re = lane_acc_re[0];
    sum = diagonal_zero ? 40'd0 : bank_re[0];
    value = entry[diagonal_parity][0];
    difference = difference_of(value[31:16], {sum[SUM_SHIFT - 1], 1'b0, sum[SUM_SHIFT +: 18]});
    if (sum[39:SUM_SHIFT + 17] != '0 || difference[19] || difference == '0) begin
      dd = 15'd1;
    end else begin
      dd = difference[14:0];
    end
  end

  jd_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (diagonal_load),
    .dd        (dd),
    .out_valid (),
    .root      (root),
    .exponent  (exponent)
  );

  // Clamp the tile sums one cycle before the scale input
  logic [USED-1:0][19:0] rounded_re;
  logic [USED-1:0][19:0] rounded_im;
  logic [USED-1:0][31:0] scale_entry;
  logic [USED-1:0][31:0] scale_operand;
  logic [USED-1:0]       scale_valid;
  logic                  scale_head;
  logic [15:0]           scale_root;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {scale_column, scale_tile, scale_slot, scale_parity, scale_word_base, scale_bank_base} <= '0;
      rounded_re <= '0;
      rounded_im <= '0;
      scale_entry <= '0;
      scale_history <= '0;
      column_root <= '0;
      column_exponent <= '0;
    end else if (start) begin
      {scale_column, scale_tile, scale_slot, scale_parity, scale_word_base, scale_bank_base} <= '0;
      scale_history <= '0;
    end else begin
      scale_history <= {scale_history[3:0], scale_line[0]};
      if (scale_line[0] && scale_head) begin
        column_root <= root;
        column_exponent <= exponent;
      end
      if (scale_line[1]) begin
        for (int lane = 0; lane < USED; lane++) begin
          logic [3:0][39:0] bank_re;
          logic [3:0][39:0] bank_im;
          logic [39:0]      sum_re;
          logic [39:0]      sum_im;
          bank_re = lane_acc_re[lane];
          bank_im = lane_acc_im[lane];
          sum_re = bank_re[scale_slot];
          sum_im = bank_im[scale_slot];
          if ((scale_tile == 3'd0 && lane == 0) || scale_column == 7'd0) begin
            sum_re = '0;
            sum_im = '0;
          end
          rounded_re[lane] <= clamp_sum(sum_re);
          rounded_im[lane] <= clamp_sum(sum_im);
          scale_entry[lane] <= (scale_tile == 3'd0 && lane == 0) ? late_entry : entry[scale_parity][lane];
        end
      end
      if (scale_line[0]) begin
        {scale_column, scale_tile, scale_slot, scale_parity, scale_word_base, scale_bank_base}
          <= next_tile({scale_column, scale_tile, scale_slot, scale_parity, scale_word_base, scale_bank_base});
      end
    end
  end

  // Subtract the clamped sums from the entries in the scale input cycle
  // The operands and a head tile's root go to the lanes unregistered, because the lanes register their inputs.
  always_comb begin
    scale_head = (scale_tile == 3'd0);
    scale_root = scale_head ? root : column_root;
    for (int lane = 0; lane < USED; lane++) begin
      logic [4:0] row;
      row = tile_row(scale_tile, lane, 1'b1);
      scale_operand[lane] = {saturate(difference_of(scale_entry[lane][31:16], rounded_re[lane])),
                             saturate(difference_of(scale_entry[lane][15:0], rounded_im[lane]))};
      scale_valid[lane] = (8'(scale_column) + 8'(row) <= 8'(LAST_COLUMN));
    end
  end

  // Round the scaled tile four cycles after its scale input, and write it one cycle later
  logic [USED-1:0][31:0] scaled;
  logic [USED-1:0]       write_valid;
  logic [USED-1:0][1:0]  write_bank;
  logic [USED-1:0][8:0]  write_word;

  always_comb begin
    for (int lane = 0; lane < USED; lane++) begin
      logic [4:0] row;
      logic [4:0] split;
      row = tile_row(write_tile, lane, 1'b1);
      split = split_offset(5'(write_bank_base) + row);
      write_valid[lane] = write_now && (8'(write_column) + 8'(row) <= 8'(LAST_COLUMN));
      write_bank[lane] = split[1:0];
      write_word[lane] = write_word_base + 9'(split[4:2]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {write_column, write_tile, write_slot, write_parity, write_word_base, write_bank_base} <= '0;
      scaled <= '0;
      diagonal_now <= 1'b0;
      diagonal_word <= '0;
      diagonal_bank <= '0;
      diagonal_final <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      {write_column, write_tile, write_slot, write_parity, write_word_base, write_bank_base} <= '0;
      diagonal_now <= 1'b0;
      done <= 1'b0;
    end else begin
      diagonal_now <= write_now && (write_tile == 3'd0);
      done <= diagonal_now && diagonal_final;
      if (round_now) begin
        for (int lane = 0; lane < USED; lane++) begin
          logic [3:0][39:0] bank_re;
          logic [3:0][39:0] bank_im;
          bank_re = lane_acc_re[lane];
          bank_im = lane_acc_im[lane];
          scaled[lane] <= {round_scaled(bank_re[3], column_exponent), round_scaled(bank_im[3], column_exponent)};
        end
      end
      if (write_now) begin
        {write_column, write_tile, write_slot, write_parity, write_word_base, write_bank_base}
          <= next_tile({write_column, write_tile, write_slot, write_parity, write_word_base, write_bank_base});
        diagonal_word <= write_word_base;
        diagonal_bank <= write_bank_base;
        diagonal_final <= (write_column == 7'(LAST_COLUMN));
      end
    end
  end

  // Drive the band ports
  always_comb begin
    band_port0_enable = '0;
    band_port0_write = '0;
    band_port0_address = '0;
    band_port0_write_data = '0;
    band_port1_enable = '0;
    band_port1_address = '0;
    for (int lane = 0; lane < USED; lane++) begin
      if (fetch_mac[lane]) begin
        band_port1_enable[fetch_bank[lane]] = 1'b1;
        band_port1_address[fetch_bank[lane]] = product_word[lane];
      end
      if (fetch_entry[lane]) begin
        band_port0_enable[fetch_bank[lane]] = 1'b1;
        band_port0_address[fetch_bank[lane]] = fetch_entry_word[lane];
      end
      if (write_valid[lane]) begin
        band_port0_enable[write_bank[lane]] = 1'b1;
        band_port0_write[write_bank[lane]] = 1'b1;
        band_port0_address[write_bank[lane]] = write_word[lane];
        band_port0_write_data[write_bank[lane]] = scaled[lane];
      end
    end
    if (late_take) begin
      band_port0_enable[fetch_bank_base] = 1'b1;
      band_port0_address[fetch_bank_base] = late_word;
    end
    if (diagonal_now) begin
      band_port0_enable[diagonal_bank] = 1'b1;
      band_port0_write[diagonal_bank] = 1'b1;
      band_port0_address[diagonal_bank] = diagonal_word;
      band_port0_write_data[diagonal_bank] = {column_root, 13'd0, column_exponent};
    end
  end

  // Drive the lane requests
  always_comb begin
    lane_valid = '0;
    lane_acc_select = '0;
    lane_acc_clear = '0;
    lane_conj_b = '0;
    lane_negate = '0;
    lane_a_re = '0;
    lane_a_im = '0;
    lane_b_re = '0;
    lane_b_im = '0;
    for (int lane = 0; lane < USED; lane++) begin
      if (scale_line[0]) begin
        lane_valid[lane] = scale_valid[lane];
        lane_acc_select[lane] = 2'd3;
        lane_acc_clear[lane] = 1'b1;
        lane_a_re[lane] = scale_operand[lane][31:16];
        lane_a_im[lane] = scale_operand[lane][15:0];
        lane_b_re[lane] = scale_root;
      end else begin
        lane_valid[lane] = pipe_mac[1][lane];
        lane_acc_select[lane] = pipe_slot[1];
        lane_acc_clear[lane] = pipe_clear[1][lane];
        lane_conj_b[lane] = 1'b1;
        lane_a_re[lane] = product_data[lane][31:16];
        lane_a_im[lane] = product_data[lane][15:0];
        lane_b_re[lane] = head_data[31:16];
        lane_b_im[lane] = head_data[15:0];
      end
    end
  end

endmodule
