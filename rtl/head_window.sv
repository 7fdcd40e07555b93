// Beat queue of one stream with a registered five-tuple view for the merge decision.
module head_window #(
  parameter int WIDTH = 113,
  parameter int FAST_BITS = 33,
  parameter int DEPTH = 4,
  parameter bit DROP_PAIRLESS = 1'b0,
  parameter bit LOOKAHEAD_LAST = 1'b0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      clear,
  input  logic                      push,
  input  logic [3:0][WIDTH-1:0]     push_entries,
  input  logic [3:0]                push_mask,
  input  logic                      push_last,
  output logic [3:0]                count,
  input  logic [3:0]                consume,
  output logic [4:0][FAST_BITS-1:0] view_fast,
  output logic [4:0]                view_valid,
  output logic [4:0]                view_end,
  output logic                      view_lookahead_last,  // lane 4 holds the last tuple of its key
  output logic [3:0][WIDTH-1:0]     lane_entries,
  output logic [3:0][FAST_BITS-1:0] probe_fast,       // slot 2
  output logic [3:0]                probe_valid,
  output logic [FAST_BITS-1:0]      probe_next_fast,  // slot 3, lane 0
  output logic                      probe_next_valid,
  input  logic                      probe_pairless    // slot 2 may be dropped
);

  // BEAT SLOTS
  // Slot 0 holds the head beat. Data moves down a slot on a pop, and a pushed beat lands in the first free slot.
  logic [DEPTH-1:0][3:0][WIDTH-1:0] slot_entries;
  logic [DEPTH-1:0][3:0]            slot_mask;
  logic [DEPTH-1:0]                 slot_last;
  logic [1:0]                       offset;
  logic                             ended;

  // PAIRLESS BEATS
  // Slot 2 lies past the view and past every view that this cycle can load. When the merge stage finds that no
  // tuple of the beat there can have a partner, the beat is dropped, and the slots behind it move up by one more.
  // A queue that holds a stream's last beat drops nothing.
  logic       last_held;
  logic       dropped;
  logic [3:0] kept;

  always_comb begin
    last_held = ended;
    for (int j = 0; j < DEPTH; j++) begin
      last_held = last_held || (4'(j) < count && slot_last[j]);
    end
    for (int q = 0; q < 4; q++) begin
      probe_fast[q] = slot_entries[DEPTH > 2 ? 2 : 0][q][WIDTH-1 -: FAST_BITS];
    end
    probe_valid = slot_mask[DEPTH > 2 ? 2 : 0];
    probe_next_fast = slot_entries[DEPTH > 3 ? 3 : 0][0][WIDTH-1 -: FAST_BITS];
    probe_next_valid = DEPTH > 3 && count >= 4'd4 && slot_mask[DEPTH > 3 ? 3 : 0][0];
    dropped = DROP_PAIRLESS && DEPTH > 3 && probe_pairless && count >= 4'd3 && !last_held;
    kept = count - {3'b000, dropped};
  end

  // CONSUME DECODE
  logic [4:0] take;

  always_comb begin
    take[0] = !consume[0];
    for (int c = 1; c < 4; c++) begin
      take[c] = consume[c-1] && !consume[c];
    end
    take[4] = consume[3];
  end

  // POP AND OFFSET TABLES
  logic [2:0]      head_tuples;
  logic [4:0]      pop_at;
  logic [4:0][1:0] offset_at;
  logic            pop;
  logic [1:0]      offset_next;

  always_comb begin
    head_tuples = {2'b00, slot_mask[0][0]} + {2'b00, slot_mask[0][1]} + {2'b00, slot_mask[0][2]}
                  + {2'b00, slot_mask[0][3]};
    for (int c = 0; c < 5; c++) begin
      logic [2:0] position;
      position = {1'b0, offset} + 3'(c);
      pop_at[c] = kept != 4'd0 && position >= head_tuples;
      if (pop_at[c] && slot_last[0]) begin
        offset_at[c] = 2'd0;
      end else begin
        offset_at[c] = position[1:0];
      end
    end
    // The pop needs a consume count of at least the head tuples left, so it is one bit of the consume mask.
    pop = pop_at[0];
    for (int c = 1; c < 5; c++) begin
      if (pop_at[c] && !pop_at[c-1]) begin
        pop = consume[c-1];
      end
    end
    offset_next = '0;
    for (int c = 0; c < 5; c++) begin
      offset_next = offset_next | (offset_at[c] & {2{take[c]}});
    end
  end

  // SLOT LOADS
  // A slot moves up one place for a pop or a drop below it, two for both.
  logic [DEPTH-1:0] slot_load;
  logic [DEPTH-1:0] slot_clock;
  logic [DEPTH-1:0] step_one;
  logic [DEPTH-1:0] step_two;
  logic [DEPTH-1:0][3:0] source;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      step_two[j] = pop && dropped && j >= 1;
      step_one[j] = (pop && !(dropped && j >= 1)) || (!pop && dropped && j >= 2);
      source[j] = 4'(j) + {2'b00, step_two[j], step_one[j]};
      slot_load[j] = ((step_one[j] || step_two[j]) && source[j] < count)
                     || (push && 4'(j) == kept - {3'b000, pop});
    end
  end

  for (genvar j = 0; j < DEPTH; j++) begin : g_slot
    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_load[j]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[j])
    );

    logic [3:0][WIDTH-1:0] entries;
    logic [3:0]            mask;
    logic                  last;

    if (j < DEPTH - 2) begin : g_shift_two
      always_ff @(posedge slot_clock[j]) begin
        if (source[j] >= count) begin
          entries <= push_entries;
          mask <= push_mask;
          last <= push_last;
        end else if (step_two[j]) begin
          entries <= slot_entries[j+2];
          mask <= slot_mask[j+2];
          last <= slot_last[j+2];
        end else begin
          entries <= slot_entries[j+1];
          mask <= slot_mask[j+1];
          last <= slot_last[j+1];
        end
      end
    end else if (j < DEPTH - 1) begin : g_shift
      always_ff @(posedge slot_clock[j]) begin
        if (source[j] < count) begin
          entries <= slot_entries[j+1];
          mask <= slot_mask[j+1];
          last <= slot_last[j+1];
        end else begin
          entries <= push_entries;
          mask <= push_mask;
          last <= push_last;
        end
      end
    end else begin : g_tail
      always_ff @(posedge slot_clock[j]) begin
        entries <= push_entries;
        mask <= push_mask;
        last <= push_last;
      end
    end

    assign slot_entries[j] = entries;
    assign slot_mask[j] = mask;
    assign slot_last[j] = last;
  end

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
      offset <= '0;
      ended <= 1'b0;
    end else begin
      count <= kept - {3'b000, pop} + {3'b000, push};
      offset <= offset_next;
      if (pop && slot_last[0]) begin
        ended <= 1'b1;
      end
    end
  end

  // HELD TUPLE POSITIONS
  // Positions 0 to 12 cover slots 0 to 3, which is as far as offset 3, four consumed and the tuple behind
  // lane 4 can reach. Position 12 serves only the lookahead's key end.
  logic [12:0][FAST_BITS-1:0] held_fast;
  logic [12:0]                held_valid;
  logic [12:0]                held_end;
  logic [3:0]                 slot_present;
  logic [3:0]                 stream_done;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_present[s] = s < DEPTH && 4'(s) < kept;
    end
    begin
      logic seen;
      seen = ended;
      for (int s = 0; s < 4; s++) begin
        seen = seen || (slot_present[s] && slot_last[s]);
        stream_done[s] = seen;
      end
    end
    for (int q = 0; q < 13; q++) begin
      if (q / 4 >= 2 && q / 4 + 1 < DEPTH && dropped) begin
        held_fast[q] = slot_entries[q/4+1][q%4][WIDTH-1 -: FAST_BITS];
        held_valid[q] = slot_present[q/4] && slot_mask[q/4+1][q%4];
      end else if (q / 4 < DEPTH) begin
        held_fast[q] = slot_entries[q/4][q%4][WIDTH-1 -: FAST_BITS];
        held_valid[q] = slot_present[q/4] && slot_mask[q/4][q%4];
      end else begin
        held_fast[q] = '0;
        held_valid[q] = 1'b0;
      end
      held_end[q] = !held_valid[q] && stream_done[q/4];
    end
  end

  // VIEW CANDIDATES
  logic [9:0][FAST_BITS-1:0] ahead_fast;
  logic [9:0]                ahead_valid;
  logic [9:0]                ahead_end;

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      case (offset)
        2'd0: begin
          ahead_fast[k] = held_fast[k];
          ahead_valid[k] = held_valid[k];
          ahead_end[k] = held_end[k];
        end
        2'd1: begin
          ahead_fast[k] = held_fast[k+1];
          ahead_valid[k] = held_valid[k+1];
          ahead_end[k] = held_end[k+1];
        end
        2'd2: begin
          ahead_fast[k] = held_fast[k+2];
          ahead_valid[k] = held_valid[k+2];
          ahead_end[k] = held_end[k+2];
        end
        default: begin
          ahead_fast[k] = held_fast[k+3];
          ahead_valid[k] = held_valid[k+3];
          ahead_end[k] = held_end[k+3];
        end
      endcase
    end
  end

  // VIEW REGISTER
  // The consume count arrives late, so it only picks among five prepared views.
  logic [4:0][FAST_BITS-1:0] view_fast_next;
  logic [4:0]                view_valid_next;
  logic [4:0]                view_end_next;

  always_comb begin
    view_fast_next = '0;
    view_valid_next = '0;
    view_end_next = '0;
    for (int i = 0; i < 5; i++) begin
      for (int c = 0; c < 5; c++) begin
        view_fast_next[i] = view_fast_next[i] | (ahead_fast[c+i] & {FAST_BITS{take[c]}});
        view_valid_next[i] = view_valid_next[i] | (ahead_valid[c+i] && take[c]);
        view_end_next[i] = view_end_next[i] | (ahead_end[c+i] && take[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    view_fast <= view_fast_next;
  end

  // LOOKAHEAD KEY END
  // The tuple behind the lookahead is compared with it here, one compare for each consume count, so that the
  // merge decision reads a single register bit.
  if (LOOKAHEAD_LAST) begin : g_lookahead_last
    logic [4:0] last_at;
    logic       lookahead_last_next;

    always_comb begin
      lookahead_last_next = 1'b0;
      for (int c = 0; c < 5; c++) begin
        last_at[c] = ahead_valid[c+4]
                     && (ahead_valid[c+5] ? ahead_fast[c+5] != ahead_fast[c+4] : ahead_end[c+5]);
        lookahead_last_next = lookahead_last_next | (last_at[c] && take[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        view_lookahead_last <= 1'b0;
      end else begin
        view_lookahead_last <= lookahead_last_next;
      end
    end
  end else begin : g_no_lookahead_last
    assign view_lookahead_last = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      view_valid <= '0;
      view_end <= '0;
    end else begin
      view_valid <= view_valid_next;
      view_end <= view_end_next;
    end
  end

  // LANE ENTRIES
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      case (offset)
        2'd0: lane_entries[i] = slot_entries[0][i];
        2'd1: lane_entries[i] = i < 3 ? slot_entries[0][i+1] : slot_entries[1][0];
        2'd2: lane_entries[i] = i < 2 ? slot_entries[0][(i+2)%4] : slot_entries[1][(i+2)%4];
        default: lane_entries[i] = i < 1 ? slot_entries[0][3] : slot_entries[1][(i+3)%4];
      endcase
    end
  end

endmodule
