// ----------------------------------------------------------------------------
// lre_loader.sv : sample framing, word packing and means
// ----------------------------------------------------------------------------

module lre_loader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [79:0]  smp_data,
  input  logic         smp_first,
  input  logic [1:0]   smp_plane,

  input  logic         hold,
  input  logic [1:0]   free,
  output logic         load_start,
  output logic         load_copy,
  output logic         load_done,
  output logic [21:0]  load_desc,
  output logic         load_abort,

  output logic         wr_en,
  output logic         wr_copy,
  output logic [6:0]   wr_row,
  output logic [3:0]   wr_word,
  output logic [119:0] wr_data,

  output logic         err_pulse,
  output logic         in_unit
);

  localparam int LUMA_BEATS   = lre_pkg::LUMA_SIDE * lre_pkg::LUMA_SIDE / 4;
  localparam int CHROMA_BEATS = lre_pkg::CHROMA_SIDE * lre_pkg::CHROMA_SIDE / 4;
  localparam int PAIR_W       = lre_pkg::PAIR_W;
  localparam int WORD_PAIRS   = lre_pkg::WORD_PAIRS;

  typedef enum logic [1:0] {
    HUNT,
    START,
    UNIT
  } frame_t;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  frame_t      frame;
  frame_t      frame_next;
  logic [10:0] beats_left;
  logic        unit_copy;
  logic        done_pending;
  logic        accept;
  logic        plane_bad;
  logic        beat_push;
  logic        beat_last;
  logic        unit_open;
  logic        unit_new;
  logic        unit_close;
  logic [1:0]  unit_plane;
  logic        done_next;
  logic        frame_error;
  logic        copy_pick;

  assign accept    = smp_valid & smp_ready;
  assign plane_bad = smp_plane == 2'd3;
  assign copy_pick = ~free[0];
  assign beat_last = beats_left == 11'd1;

  always_comb begin
    frame_next  = frame;
    beat_push   = 1'b0;
    unit_open   = 1'b0;
    unit_close  = 1'b0;
    frame_error = 1'b0;
    if (accept) begin
      if (smp_first) begin
        frame_error = plane_bad | (frame == UNIT);
        unit_close  = frame == UNIT;
        unit_open   = ~plane_bad;
        beat_push   = ~plane_bad;
        frame_next  = plane_bad ? HUNT : UNIT;
      end else begin
        case (frame)
          UNIT: begin
            beat_push = 1'b1;
            if (beat_last) begin
              frame_next = START;
            end
          end
          START: begin
            frame_error = 1'b1;
            frame_next  = HUNT;
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= HUNT;
    end else begin
      frame <= frame_next;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_open) begin
      beats_left <= (smp_plane == lre_pkg::PLANE_Y) ? 11'(LUMA_BEATS - 1) : 11'(CHROMA_BEATS - 1);
    end else if (beat_push) begin
      beats_left <= beats_left - 11'd1;
    end
  end

  // An early first beat restarts in the copy of the unit it aborts.
  assign unit_new = unit_open & (frame != UNIT);

  always_ff @(posedge clk) begin
    if (unit_new) begin
      unit_copy <= copy_pick;
    end
    if (unit_open) begin
      unit_plane <= smp_plane;
    end
  end

  always_comb begin
    assert (!(unit_new && free == 2'b00));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_start <= 1'b0;
      load_abort <= 1'b0;
      err_pulse  <= 1'b0;
    end else begin
      load_start <= unit_open;
      load_abort <= unit_close;
      err_pulse  <= frame_error;
    end
  end

  assign load_copy = unit_copy;

  // A new unit waits until the sequencer has seen the last one done.
  assign done_next = (frame == UNIT) & (frame_next == START) | (done_pending & ~load_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= 1'b0;
    end else begin
      done_pending <= done_next;
    end
  end

  assign in_unit = (frame == UNIT) | done_pending;

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [79:0] data;
    logic        first;
    logic        chroma;
    logic        copy;
  } beat_t;

  beat_t       entry [2];
  logic        push_ptr;
  logic        pop_ptr;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        pop;
  logic        ready_next;
  beat_t       head;

  assign head = entry[pop_ptr];

  always_ff @(posedge clk) begin
    if (beat_push) begin
      entry[push_ptr].data   <= smp_data;
      entry[push_ptr].first  <= unit_open;
      entry[push_ptr].chroma <= unit_open ? (smp_plane != lre_pkg::PLANE_Y) : (unit_plane != lre_pkg::PLANE_Y);
      entry[push_ptr].copy   <= unit_new ? copy_pick : unit_copy;
    end
  end

  assign count_next = count + 2'(beat_push) - 2'(pop);

  // A first beat is taken only while a copy is free. The copy of a unit just
  // opened shows as loading only from the second cycle after its first beat,
  // so no first beat is taken while its load_start is on the way to free.
  assign ready_next = ~hold
                    & (count_next != 2'd2)
                    & ((frame_next == UNIT) | ((free != 2'b00) & ~done_next & ~load_start));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_ptr  <= 1'b0;
      pop_ptr   <= 1'b0;
      count     <= 2'd0;
      smp_ready <= 1'b0;
    end else begin
      push_ptr  <= push_ptr ^ beat_push;
      pop_ptr   <= pop_ptr ^ pop;
      count     <= count_next;
      smp_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Word packing
  // --------------------------------------------------------------------------

  logic [6:0]        row;
  logic [3:0]        word;
  logic [2:0]        slot;
  logic [1:0]        offset;
  logic [PAIR_W-1:0] cur [WORD_PAIRS];

  logic [6:0]        row_now;
  logic [3:0]        word_now;
  logic [2:0]        slot_now;
  logic [3:0]        last_word;
  logic [2:0]        last_len;
  logic              row_end;
  logic [2:0]        word_len;
  logic [2:0]        avail;
  logic [2:0]        room;
  logic              complete;
  logic [2:0]        spill;
  logic [6:0]        row_after;
  logic [3:0]        word_after;
  logic [2:0]        len_after;
  logic              carry;
  logic              active;
  logic [PAIR_W-1:0] pair [4];
  logic [PAIR_W-1:0] merged [WORD_PAIRS];
  logic [PAIR_W-1:0] fresh [WORD_PAIRS];

  assign active    = count != 2'd0;
  assign row_now   = head.first ? 7'd0 : row;
  assign word_now  = head.first ? 4'd0 : word;
  assign slot_now  = head.first ? 3'd0 : slot;
  assign last_word = head.chroma ? 4'd6 : 4'd11;
  assign last_len  = head.chroma ? 3'd2 : 3'd4;
  assign row_end   = word_now == last_word;
  assign word_len  = row_end ? last_len : 3'(WORD_PAIRS);
  assign avail     = 3'd4 - 3'(offset);
  assign room      = word_len - slot_now;
  assign complete  = avail >= room;
  assign spill     = avail - room;

  assign row_after  = row_end ? row_now + 7'd1 : row_now;
  assign word_after = row_end ? 4'd0 : word_now + 4'd1;
  assign len_after  = (word_after == last_word) ? last_len : 3'(WORD_PAIRS);

  // A beat that would complete two words finishes in a second cycle.
  assign carry = complete & (spill >= len_after);
  assign pop   = active & ~carry;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair[k] = head.data[PAIR_W*k +: PAIR_W];
  end

  always_comb begin
    for (int j = 0; j < WORD_PAIRS; j++) begin
      logic [2:0] pos;
      logic [1:0] next_pos;
      pos      = 3'(j) - slot_now;
      next_pos = 2'(j) + offset + room[1:0];
      if (3'(j) >= slot_now && pos < avail && 3'(j) < word_len) begin
        merged[j] = pair[2'(pos + 3'(offset))];
      end else if (head.first) begin
        merged[j] = '0;
      end else begin
        merged[j] = cur[j];
      end
      if (!carry && 3'(j) < spill) begin
        fresh[j] = pair[next_pos];
      end else begin
        fresh[j] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (complete) begin
        row  <= row_after;
        word <= word_after;
        slot <= carry ? 3'd0 : spill;
        cur  <= fresh;
      end else begin
        row  <= row_now;
        word <= word_now;
        slot <= slot_now + avail;
        cur  <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 2'd0;
    end else if (active) begin
      offset <= carry ? offset + 2'(room) : 2'd0;
    end
  end

  // Word write
  logic wr_chroma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= active & complete;
    end
  end

  always_ff @(posedge clk) begin
    if (active && complete) begin
      wr_copy   <= head.copy;
      wr_row    <= row_now;
      wr_word   <= word_now;
      wr_chroma <= head.chroma;
      for (int j = 0; j < WORD_PAIRS; j++) begin
        wr_data[PAIR_W*j +: PAIR_W] <= merged[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Means
  // --------------------------------------------------------------------------

  // Interior window of the written word
  logic       row_inner;
  logic [3:0] inner_word;
  logic [2:0] inner_slot;
  logic [6:0] inner_row;
  logic [5:0] inner;

  assign inner_row  = wr_chroma ? 7'(lre_pkg::CHROMA_SIDE - 4) : 7'(lre_pkg::LUMA_SIDE - 4);
  assign inner_word = wr_chroma ? 4'd5 : 4'd11;
  assign inner_slot = wr_chroma ? 3'd4 : 3'd0;
  assign row_inner  = (wr_row >= 7'd3) & (wr_row <= inner_row);

  always_comb begin
    for (int j = 0; j < WORD_PAIRS; j++) begin
      inner[j] = row_inner
               & ((wr_word != 4'd0) | (3'(j) >= 3'd3))
               & ((wr_word < inner_word) | ((wr_word == inner_word) & (3'(j) <= inner_slot)));
    end
  end

  // Stage 1: pair sums
  logic [10:0] part_s [3];
  logic [10:0] part_x [3];
  logic        part_valid;
  logic        part_first;
  logic        part_last;
  logic        part_chroma;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      logic [9:0] s0;
      logic [9:0] s1;
      logic [9:0] x0;
      logic [9:0] x1;
      s0 = inner[2*j]   ? wr_data[PAIR_W*(2*j)+10 +: 10]   : 10'd0;
      s1 = inner[2*j+1] ? wr_data[PAIR_W*(2*j+1)+10 +: 10] : 10'd0;
      x0 = inner[2*j]   ? wr_data[PAIR_W*(2*j) +: 10]      : 10'd0;
      x1 = inner[2*j+1] ? wr_data[PAIR_W*(2*j+1) +: 10]    : 10'd0;
      part_s[j] <= 11'(s0) + 11'(s1);
      part_x[j] <= 11'(x0) + 11'(x1);
    end
    part_first  <= (wr_row == 7'd0) & (wr_word == 4'd0);
    part_last   <= (wr_row == inner_row + 7'd3) & (wr_word == (wr_chroma ? 4'd6 : 4'd11));
    part_chroma <= wr_chroma;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= wr_en;
    end
  end

  // Stage 2: word sums
  logic [12:0] word_s;
  logic [12:0] word_x;
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_chroma;

  always_ff @(posedge clk) begin
    word_s      <= 13'(part_s[0]) + 13'(part_s[1]) + 13'(part_s[2]);
    word_x      <= 13'(part_x[0]) + 13'(part_x[1]) + 13'(part_x[2]);
    word_first  <= part_first;
    word_last   <= part_last;
    word_chroma <= part_chroma;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= part_valid;
    end
  end

  // Stage 3: unit sums, started at the rounding offset
  logic [21:0] sum_s;
  logic [21:0] sum_x;
  logic [21:0] sum_base;
  logic        sum_chroma;

  assign sum_base = word_chroma ? 22'd512 : 22'd2048;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      sum_s      <= (word_first ? sum_base : sum_s) + 22'(word_s);
      sum_x      <= (word_first ? sum_base : sum_x) + 22'(word_x);
      sum_chroma <= word_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_done <= 1'b0;
    end else begin
      load_done <= word_valid & word_last;
    end
  end

  assign load_desc = {unit_plane,
                      sum_chroma ? sum_s[19:10] : sum_s[21:12],
                      sum_chroma ? sum_x[19:10] : sum_x[21:12]};

endmodule
