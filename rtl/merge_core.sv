// Compare-and-consume decision across the left and right head windows.
module merge_core
  import merge_join_pkg::*;
#(
  parameter int RUN_DEPTH = 24
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       join_drain,
  input  logic [CODE_BITS-1:0]       tail_base,
  input  logic [4:0][KEY_BITS-1:0]   left_view,
  input  logic [4:0]                 left_valid,
  input  logic [4:0]                 left_end,
  input  logic                       left_lookahead_last,
  input  left_entry_t [3:0]          left_lanes,
  output logic [3:0]                 left_consume,
  input  logic [4:0][KEY_BITS+1:0]   right_view,
  input  logic [4:0]                 right_valid,
  input  logic [4:0]                 right_end,
  input  right_entry_t [3:0]         right_lanes,
  output logic [3:0]                 right_consume,
  input  logic [3:0][KEY_BITS+1:0]   right_probe_fast,
  input  logic [3:0]                 right_probe_valid,
  input  logic [KEY_BITS+1:0]        right_probe_next_fast,
  input  logic                       right_probe_next_valid,
  output logic                       right_probe_pairless,
  output logic [3:0]                 run_write,
  output logic [5:0]                 run_write_base,
  output logic [3:0][ROW_BITS-1:0]   run_write_rows,
  input  logic [5:0]                 run_free_count,
  output logic                       prefix_request,
  output logic [SLOT_BITS-1:0]       prefix_left_slot,
  output logic [SLOT_BITS-1:0]       prefix_right_slot,
  input  logic                       prefix_busy,
  input  logic                       prefix_result_valid,
  input  logic                       prefix_right_less,
  input  logic                       prefix_tie,
  output logic                       prefix_taken,
  output logic                       match_valid,
  output logic                       match_last,
  output logic [15:0]                match_pairs,
  output logic [3:0][ROW_BITS-1:0]   match_left_row,
  output logic [3:0][CODE_BITS-1:0]  match_left_code,
  output logic [3:0][ROW_BITS-1:0]   match_right_row,
  output logic                       match_run_pairs,
  output logic                       match_run_free,
  output logic [5:0]                 match_run_base,
  output logic [4:0]                 match_run_length,
  output logic [ROW_BITS-1:0]        match_run_right_row,
  output logic [CODE_BITS-1:0]       match_run_code,
  input  logic                       match_ready,
  output logic                       record_valid,
  output exception_t                 record,
  input  logic                       record_room,
  input  logic                       config_record_pending
);

  localparam logic [1:0] MODE_MERGE = 2'd0;
  localparam logic [1:0] MODE_COLLECT = 2'd1;
  localparam logic [1:0] MODE_RUN = 2'd2;

  // STATE
  logic [1:0]               mode;
  logic                     end_sent;
  logic                     overflow;
  logic                     overflow_report;
  logic [KEY_BITS-1:0]      run_key;
  logic [ROW_BITS-1:0]      run_length;      // tuples of the run seen so far
  logic [4:0]               run_count;       // entries of the run in the ring
  logic [5:0]               run_base;        // ring entry of the run's first tuple
  logic [5:0]               write_pointer;
  logic [5:0]               occupancy;       // ring entries written and not yet freed

  logic                     carry_valid;     // a carry record waits for the match register
  logic                     stalled;         // one idle cycle with both views full
  logic                     views_full;
  logic                     merge_idle;

  // VIEW FIELDS
  logic [4:0][KEY_BITS-1:0] lk;
  logic [4:0][KEY_BITS-1:0] rk;
  logic [4:0][1:0]          rkind;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      lk[k] = left_view[k];
      rk[k] = right_view[k][KEY_BITS-1:0];
      rkind[k] = right_view[k][KEY_BITS+1:KEY_BITS];
    end
  end

  // EQUALITY MATRICES
  logic [3:0][3:0] eq_lr;       // [left][right]
  logic [4:0][4:0] eq_ll;       // [i][k], used for i < k

  always_comb begin
    eq_lr = '0;
    eq_ll = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        eq_lr[i][j] = lk[i] == rk[j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = i + 1; k < 5; k++) begin
        eq_ll[i][k] = lk[i] == lk[k];
      end
    end
  end

  // RIGHT LANE CLASSES
  logic [4:0] r_mapped;
  logic [4:0] r_visible;        // mapped lanes ahead of the first unmapped or error lane
  logic [4:0] r_unmapped_cut;
  logic [4:0] r_last;
  logic       r_end_visible;
  logic       r_cut_unmapped;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      r_mapped[k] = right_valid[k] && rkind[k] == RIGHT_MAPPED;
    end
    begin
      logic chain;
      chain = 1'b1;
      for (int k = 0; k < 5; k++) begin
        chain = chain && r_mapped[k];
        r_visible[k] = chain;
      end
    end
    r_end_visible = right_end[0];
    r_unmapped_cut[0] = right_valid[0] && rkind[0] == RIGHT_UNMAPPED;
    for (int k = 1; k < 5; k++) begin
      r_end_visible = r_end_visible || (right_end[k] && r_visible[k-1]);
      r_unmapped_cut[k] = r_visible[k-1] && right_valid[k] && rkind[k] == RIGHT_UNMAPPED;
    end
    for (int k = 0; k < 4; k++) begin
      r_last[k] = r_visible[k] && !r_visible[k+1];
    end
    r_last[4] = r_visible[4];
    r_cut_unmapped = |r_unmapped_cut;
  end

  // LEFT LANE CLASSES
  logic [4:0] l_last;
  logic       l_end_visible;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      l_last[k] = left_valid[k] && !left_valid[k+1];
    end
    l_last[4] = left_valid[4];
    l_end_visible = |left_end;
  end

  // BOUNDS
  // Each side's bound is the key of its last visible lane, since every unseen tuple is at least that large.
  logic [KEY_BITS-1:0] left_bound;
  logic [KEY_BITS-1:0] right_bound;
  logic [KEY_BITS-1:0] tail_key;

  always_comb begin
    left_bound = '0;
    right_bound = '0;
    for (int k = 0; k < 5; k++) begin
      left_bound = left_bound | (lk[k] & {KEY_BITS{l_last[k]}});
      right_bound = right_bound | (rk[k] & {KEY_BITS{r_last[k]}});
    end
    tail_key = {tail_base, 1'b0};
  end

  // ORDER COMPARES
  logic [3:0] l_below_rb;
  logic [3:0] r_below_lb;
  logic [3:0] l_below_tail;
  logic       l0_below_r0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      l_below_rb[i] = lk[i] < right_bound;
      r_below_lb[i] = rk[i] < left_bound;
      l_below_tail[i] = lk[i] < tail_key;
    end
    l0_below_r0 = lk[0] < rk[0];
  end

  // PAIRLESS RIGHT BEAT
  // A mapped right tuple whose key is below the lookahead, equal to no left lane in view and not a held run's key
  // has no left partner in a sorted left stream, now or later. The right queue drops a queued beat of such tuples
  // before it reaches the view, so that keys without left tuples pass faster than four a cycle. The beat behind
  // it must start with a mapped tuple: right_passed moves only as the window consumes, so that tuple brings it
  // past the dropped keys before an unmapped head can be compared with a left code that they passed.
  logic [3:0] probe_tuple_pairless;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [KEY_BITS-1:0] key;
      logic                equal;
      key = right_probe_fast[q][KEY_BITS-1:0];
      equal = mode != MODE_MERGE && key == run_key;
      for (int k = 0; k < 5; k++) begin
        equal = equal || (left_valid[k] && key == lk[k]);
      end
      probe_tuple_pairless[q] = !right_probe_valid[q]
                                || (right_probe_fast[q][KEY_BITS+1:KEY_BITS] == RIGHT_MAPPED && !equal
                                    && (l_end_visible || (left_valid[4] && key < lk[4])));
    end
    right_probe_pairless = &probe_tuple_pairless && right_probe_next_valid
                           && right_probe_next_fast[KEY_BITS+1:KEY_BITS] == RIGHT_MAPPED;
  end

  // RUN KEY COMPARES
  logic [4:0] l_run_equal;
  logic [3:0] l_run_prefix;
  logic [4:0] r_run_equal;
  logic [3:0] r_run_below;
  logic [4:0] r_not_below_l0;
  logic [3:0] r_run_below_prefix;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      l_run_equal[k] = left_valid[k] && lk[k] == run_key;
    end
    for (int k = 0; k < 4; k++) begin
      r_run_below[k] = r_visible[k] && rk[k] < run_key;
    end
    for (int k = 0; k < 5; k++) begin
      r_run_equal[k] = r_visible[k] && rk[k] == run_key;
    end
    r_not_below_l0[0] = l0_below_r0 || eq_lr[0][0];
    for (int k = 1; k < 5; k++) begin
      r_not_below_l0[k] = !(rk[k] < lk[0]);
    end
  end

  always_comb begin
    logic chain_l;
    logic chain_below;
    chain_l = 1'b1;
    chain_below = 1'b1;
    for (int k = 0; k < 4; k++) begin
      chain_l = chain_l && l_run_equal[k];
      chain_below = chain_below && r_run_below[k];
      l_run_prefix[k] = chain_l;
      r_run_below_prefix[k] = chain_below;
    end
  end

  // KEY COMPLETENESS
  // A right tuple can be consumed while left tuples below its key still wait behind a left run whose right
  // tuples go on. Those left tuples have had all their pairs, and are consumed as soon as they reach the view
  // again, so that an unmapped right head is compared from the merge position onwards.
  logic [KEY_BITS-1:0] right_passed;    // key of the last mapped right tuple consumed
  logic [3:0] l_below_passed;
  logic [3:0] l_complete;
  logic [3:0] l_under_rb;
  logic [3:0] r_under_lb;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      l_below_passed[i] = left_valid[i] && lk[i] < right_passed;
      l_complete[i] = l_end_visible;
      for (int k = i + 1; k < 5; k++) begin
        l_complete[i] = l_complete[i] || (left_valid[k] && !eq_ll[i][k]);
      end
      l_under_rb[i] = r_end_visible || (r_visible[0] && l_below_rb[i]) || (r_cut_unmapped && l_below_tail[i]);
      r_under_lb[i] = l_end_visible || (left_valid[0] && r_below_lb[i]);
    end
  end

  // PAIR BUDGET
  // Window pairs are counted per right lane from the equality matrix alone, so the budget and the left lanes'
  // partner test do not wait for the consume chains. Left lanes of a run being collected pair through the run
  // buffer and are left out, as are the left lanes that right lane 0 was paired with in an earlier cycle.
  logic [3:0]      head_sent;        // left lanes already paired with right lane 0
  logic [3:0]      pairable;
  logic [3:0][3:0] pair_mask;        // [right][left], pairs still to send
  logic [3:0][2:0] lane_pairs;
  logic [3:0][2:0] pairs_before;     // pairs of the right lanes ahead, at most four when it matters
  logic [3:0]      fits;

  always_comb begin
    logic [4:0] sum;
    for (int i = 0; i < 4; i++) begin
      pairable[i] = left_valid[i] && !(mode == MODE_COLLECT && l_run_equal[i]);
    end
    sum = '0;
    for (int j = 0; j < 4; j++) begin
      lane_pairs[j] = '0;
      for (int i = 0; i < 4; i++) begin
        pair_mask[j][i] = eq_lr[i][j] && pairable[i] && !(j == 0 && head_sent[i]);
        lane_pairs[j] = lane_pairs[j] + {2'b00, pair_mask[j][i]};
      end
      pairs_before[j] = sum[2:0];
      sum = sum + {2'b00, lane_pairs[j]};
      fits[j] = sum <= 5'd4;
    end
  end

  // SPLIT RIGHT TUPLE
  // The first right lane whose pairs overrun the budget sends as many of them as still fit, in left lane order,
  // and stays in view. Without this a key of three left tuples goes at three pairs a cycle.
  logic [3:0]      split_lane;
  logic [3:0]      split_pick;       // left lanes paired with the split lane in this cycle

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      split_lane[j] = r_visible[j] && !fits[j] && (j == 0 || fits[j == 0 ? 0 : j - 1]);
    end
    split_pick = '0;
    for (int j = 0; j < 4; j++) begin
      logic [2:0] rank;
      rank = '0;
      for (int i = 0; i < 4; i++) begin
        if (split_lane[j] && pair_mask[j][i] && rank < 3'd4 - pairs_before[j]) begin
          split_pick[i] = 1'b1;
        end
        rank = rank + {2'b00, pair_mask[j][i]};
      end
    end
  end

  // RUN STARTS
  // A run reaches past the view when the lanes from some lane on all hold the lookahead's key.
  logic [3:0] run_suffix;
  logic [2:0] suffix_start;    // first lane of the suffix, 4 when there is none
  logic       left_fills;
  logic       write_room;

  always_comb begin
    logic chain;
    chain = left_valid[4];
    for (int i = 3; i >= 0; i--) begin
      chain = chain && left_valid[i] && eq_ll[i][4];
      run_suffix[i] = chain;
    end
    suffix_start = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (run_suffix[i]) begin
        suffix_start = 3'(i);
      end
    end
    left_fills = run_suffix[0];
    write_room = occupancy <= 6'(RUN_ENTRIES - 4);
  end

  // RIGHT TUPLES OF THE LOOKAHEAD'S KEY
  logic [3:0] r_lookahead_equal;
  logic       lookahead_rights;
  logic       lookahead_single;
  logic       lookahead_none;      // the right stream passes the lookahead's key without a tuple of it

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      r_lookahead_equal[j] = r_visible[j] && rk[j] == lk[4];
    end
    lookahead_single = 1'b0;
    for (int j = 0; j < 4; j++) begin
      lookahead_single = lookahead_single
                         || (r_lookahead_equal[j] && (j == 0 || !r_lookahead_equal[j == 0 ? 0 : j - 1])
                             && ((r_visible[j+1] && rk[j+1] != rk[j]) || right_end[j+1]));
    end
    lookahead_none = 1'b0;
    begin
      logic below;
      below = 1'b1;
      for (int j = 0; j < 4; j++) begin
        lookahead_none = lookahead_none
                         || (below && ((r_visible[j] && !r_below_lb[j] && !r_lookahead_equal[j]) || right_end[j]));
        below = below && r_visible[j] && r_below_lb[j];
      end
    end
    lookahead_rights = (r_lookahead_equal[0] && (|r_lookahead_equal[3:1]))
                       || (r_lookahead_equal[1] && (|r_lookahead_equal[3:2]))
                       || (r_lookahead_equal[2] && r_lookahead_equal[3]);
  end

  // UNMAPPED HEAD
  logic [CODE_BITS:0]  l0_offset;
  logic                l0_in_tail;
  logic                l0_above_tail;
  logic [CODE_BITS:0]  run_offset;
  logic                run_in_tail;
  logic                run_above_tail;
  logic                run_below_tail;
  logic                r0_unmapped;
  logic                r0_error;

  always_comb begin
    l0_offset = {1'b0, lk[0][KEY_BITS-1:1]} - {1'b0, tail_base};
    l0_in_tail = !l0_offset[CODE_BITS] && l0_offset[CODE_BITS-1:SLOT_BITS] == '0;
    l0_above_tail = !l0_offset[CODE_BITS] && l0_offset[CODE_BITS-1:SLOT_BITS] != '0;
    run_offset = {1'b0, run_key[KEY_BITS-1:1]} - {1'b0, tail_base};
    run_below_tail = run_offset[CODE_BITS];
    run_in_tail = !run_offset[CODE_BITS] && run_offset[CODE_BITS-1:SLOT_BITS] == '0;
    run_above_tail = !run_offset[CODE_BITS] && run_offset[CODE_BITS-1:SLOT_BITS] != '0;
    r0_unmapped = r_unmapped_cut[0];
    r0_error = right_valid[0] && rkind[0] == RIGHT_ERROR;
  end

  // COLLECTION
  // Entries past RUN_DEPTH are counted, not written, and collection waits for ring room only while it writes.
  logic                can_emit;
  logic                merge_active;
  logic                collect_allowed;
  logic [3:0]          collect_l;
  logic [2:0]          collect_added;
  logic [ROW_BITS-1:0] collect_length;
  logic                collect_end;
  logic                collect_done;
  logic                collect_fits;
  logic [3:0]          collect_write;
  logic [3:0]          single_lane;     // the run's one right tuple
  logic [4:0]          none_lane;       // the first right lane not below the run's key passes it

  assign can_emit = !match_valid || match_ready;
  assign merge_active = mode == MODE_MERGE && !join_drain;

  always_comb begin
    collect_allowed = mode == MODE_COLLECT && (write_room || run_length >= ROW_BITS'(RUN_DEPTH));
    collect_l = l_run_prefix & {4{collect_allowed}};
    collect_end = collect_allowed && ((!l_run_prefix[0] && (left_valid[0] || left_end[0]))
                   || (l_run_prefix[0] && !l_run_equal[1] && (left_valid[1] || left_end[1]))
                   || (l_run_prefix[1] && !l_run_equal[2] && (left_valid[2] || left_end[2]))
                   || (l_run_prefix[2] && !l_run_equal[3] && (left_valid[3] || left_end[3]))
                   || (l_run_prefix[3] && !l_run_equal[4] && (left_valid[4] || left_end[4])));
    collect_added = {2'b00, collect_l[0]} + {2'b00, collect_l[1]} + {2'b00, collect_l[2]} + {2'b00, collect_l[3]};
    collect_length = run_length + ROW_BITS'(collect_added);
    collect_fits = collect_length <= ROW_BITS'(RUN_DEPTH);
    // A run with one right tuple or none waits for room in the match register rather than take the slower RUN
    // path, where a run without pairs would hold its entries behind the records ahead.
    collect_done = collect_end && !(collect_fits && ((|single_lane) || (|none_lane)) && !can_emit);
    for (int i = 0; i < 4; i++) begin
      collect_write[i] = collect_l[i] && run_length < ROW_BITS'(RUN_DEPTH - i);
    end
  end

  // ONE RIGHT TUPLE
  // A complete run whose key has exactly one right tuple in view is paired by one record that also frees it.
  // The right lanes below the key go with it, without pairs.
  logic [3:0]          single_consume;
  logic                single_done;
  logic [ROW_BITS-1:0] single_row;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      single_lane[j] = (j == 0 || r_run_below_prefix[j == 0 ? 0 : j - 1]) && r_run_equal[j]
                       && ((r_visible[j+1] && !r_run_equal[j+1]) || right_end[j+1]);
    end
    for (int j = 0; j < 4; j++) begin
      single_consume[j] = |(single_lane >> j);
    end
    single_row = '0;
    for (int j = 0; j < 4; j++) begin
      single_row = single_row | (right_lanes[j].row & {ROW_BITS{single_lane[j]}});
    end
    single_done = collect_done && collect_fits && (|single_lane) && can_emit;
  end

  // FIRST OF SEVERAL RIGHT TUPLES
  logic [3:0]          first_lane;
  logic [3:0]          first_consume;
  logic                first_done;
  logic [ROW_BITS-1:0] first_row;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      first_lane[j] = (j == 0 || r_run_below_prefix[j == 0 ? 0 : j - 1]) && r_run_equal[j] && r_run_equal[j+1];
    end
    for (int j = 0; j < 4; j++) begin
      first_consume[j] = |(first_lane >> j);
    end
    first_row = '0;
    for (int j = 0; j < 4; j++) begin
      first_row = first_row | (right_lanes[j].row & {ROW_BITS{first_lane[j]}});
    end
    first_done = collect_done && collect_fits && (|first_lane) && can_emit;
  end

  // NO RIGHT TUPLE
  // A complete run whose key is passed by the right stream without a right tuple gives no pair. Its entries are
  // given back at once, and the window rules go on for the lanes past it, as after a run with one right tuple.
  logic       none_done;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      none_lane[j] = (j == 0 || r_run_below_prefix[j == 0 ? 0 : j - 1])
                     && ((r_visible[j] && !r_run_equal[j] && !r_run_below[j]) || right_end[j]);
    end
    none_lane[4] = r_run_below_prefix[3] && ((r_visible[4] && rk[4] > run_key) || right_end[4]);
    none_done = collect_done && collect_fits && (|none_lane) && can_emit;
  end

  // CONSUMABLE LANES
  logic       left_window;
  logic       right_window;
  logic       start_lane0;
  logic       start_later;
  logic       start_next;
  logic       start_allowed;
  logic [3:0] l_take;
  logic [3:0] r_take;
  logic [3:0] cons_l;
  logic [3:0] cons_r;
  logic       run_start;
  logic [3:0] carry_ready;          // a carry if the lanes ahead are consumed
  logic [3:0] past_carry;           // a lane ahead can carry, so lanes without pairs may follow it

  always_comb begin
    left_window = (merge_active && !prefix_busy && can_emit) || single_done || none_done;
    right_window = (merge_active && !prefix_busy && can_emit) || (mode == MODE_COLLECT && can_emit);
    // A carry record that has not left yet holds off a start, so that no run record can meet it.
    start_lane0 = merge_active && write_room && !(carry_valid && !can_emit)
                  && ((!prefix_busy && !(r0_unmapped && l0_in_tail))
                      || (prefix_result_valid && r0_unmapped && !prefix_tie && !prefix_right_less));
    // A run seen only in lanes 3 and 4 waits until it reaches lane 2 or lower, so that a key of two left
    // tuples stays in the window. A key of three in lanes 2 to 4 that the tuple behind the lookahead shows
    // complete waits as well, unless it has at most one right tuple, and a start at lane 3 gives way to a
    // carry, whose left partners lie ahead of it and would otherwise hold both back. Straight after a run with
    // one right tuple a start at lane 2 or 3 waits only when two right tuples of its key are in view, since
    // 5 x 1 keys need the early start.
    start_later = merge_active && write_room && !prefix_busy && !prefix_result_valid && can_emit
                  && (suffix_start <= 3'd1
                      || (suffix_start == 3'd2 && !(left_lookahead_last && !lookahead_single && !lookahead_none))
                      || (suffix_start == 3'd3 && lookahead_single && !(|carry_ready)));
    start_next = single_done && write_room && suffix_start >= collect_added
                 && (suffix_start <= 3'd1 || !lookahead_rights);
    if (mode == MODE_COLLECT) begin
      start_allowed = start_next;
    end else if (suffix_start == 3'd0) begin
      start_allowed = start_lane0;
    end else begin
      start_allowed = start_later;
    end
    for (int i = 0; i < 4; i++) begin
      // While a run is collected, the window takes only right lanes below its key, which have no pair. Once
      // the run has been paired with its one right tuple, the lanes after that tuple are free again.
      r_take[i] = right_window && r_visible[i] && r_under_lb[i]
                  && (fits[i] || (past_carry[i] && lane_pairs[i] == '0))
                  && (mode != MODE_COLLECT || (single_done || none_done ? !r_run_equal[i] : r_run_below[i]));
    end
  end

  logic [3:0] cons_r_window;

  always_comb begin
    logic chain_r;
    chain_r = 1'b1;
    for (int i = 0; i < 4; i++) begin
      chain_r = chain_r && ((single_done && single_consume[i]) || (first_done && first_consume[i]) || r_take[i]
                            || carry_ready[i]);
      cons_r_window[i] = chain_r;
    end
  end

  // SPLIT SEND AND CARRIED REMAINDER
  // A split lane that holds its key's last right tuple does not stay in view. The left lanes that it has not
  // been paired with yet are written to the ring, and the next match record carries them as a run record for
  // that right tuple, so the key's left tuples leave the window in this cycle.
  logic [3:0] split_send;           // the split lane sends its first pairs
  logic [3:0] r_key_last;
  logic       carry_allowed;
  logic [3:0] mask_block;           // the lane's left partners are one block of lanes
  logic [3:0] carry_lane;
  logic [3:0] carry_left;
  logic       carry_any;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      split_send[j] = split_lane[j] && merge_active && !prefix_busy && can_emit && r_under_lb[j]
                      && (j == 0 || cons_r_window[j == 0 ? 0 : j - 1]);
    end
    for (int j = 0; j < 3; j++) begin
      r_key_last[j] = (r_visible[j+1] && rk[j+1] != rk[j]) || right_end[j+1];
    end
    r_key_last[3] = (r_visible[4] && rk[4] != rk[3]) || right_end[4];
    // Ring entries of one cycle are one block, so partners split by a foreign lane (a left stream out of
    // order) are never carried.
    for (int j = 0; j < 4; j++) begin
      mask_block[j] = !((pair_mask[j][0] && !pair_mask[j][1] && (pair_mask[j][2] || pair_mask[j][3]))
                        || ((pair_mask[j][0] || pair_mask[j][1]) && !pair_mask[j][2] && pair_mask[j][3]));
    end
    carry_allowed = write_room && suffix_start >= 3'd3;
    for (int j = 0; j < 4; j++) begin
      carry_ready[j] = split_lane[j] && merge_active && !prefix_busy && can_emit && r_under_lb[j] && r_key_last[j]
                       && mask_block[j] && carry_allowed;
    end
    past_carry[0] = 1'b0;
    for (int j = 1; j < 4; j++) begin
      past_carry[j] = past_carry[j-1] || carry_ready[j-1];
    end
    carry_lane = split_send & carry_ready;
    carry_any = |carry_lane;
    carry_left = '0;
    for (int j = 0; j < 4; j++) begin
      carry_left = carry_left | (pair_mask[j] & ~split_pick & {4{carry_lane[j]}});
    end
  end

  // A left lane waits for its partners that overrun the budget, unless the split carries them.
  logic [3:0] partners_fit;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      partners_fit[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        partners_fit[i] = partners_fit[i] && !(eq_lr[i][j] && r_visible[j] && !fits[j] && !carry_lane[j]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      l_take[i] = left_window && left_valid[i]
                  && ((l_complete[i] && l_under_rb[i] && partners_fit[i]) || l_below_passed[i]);
    end
  end

  always_comb begin
    logic chain_l;
    chain_l = 1'b1;
    for (int i = 0; i < 4; i++) begin
      chain_l = chain_l && (collect_l[i] || l_take[i] || (run_suffix[i] && start_allowed));
      cons_l[i] = chain_l;
    end
    cons_r = cons_r_window | carry_lane;
    run_start = start_allowed && run_suffix[3] && cons_l[3];
  end

  // WINDOW PAIRS
  logic [15:0] window_pairs;
  logic        split_any;

  always_comb begin
    split_any = |(split_send & ~carry_lane & {4{|split_pick}});
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        window_pairs[4*j+i] = (cons_r[j] && !carry_lane[j] && pair_mask[j][i] && mode != MODE_RUN)
                              || (split_send[j] && split_pick[i]);
      end
    end
  end

  // HEAD KEY
  logic [3:0] head_l;

  always_comb begin
    logic chain;
    chain = left_valid[0];
    head_l[0] = chain;
    for (int i = 1; i < 4; i++) begin
      chain = chain && left_valid[i] && eq_ll[0][i];
      head_l[i] = chain;
    end
  end

  // DECISION
  logic       run_record_pairs;        // a run record for one right tuple
  logic       run_record_free;         // the record frees the run
  logic [4:0] run_record_length;
  logic [ROW_BITS-1:0] run_record_row;
  logic       run_done;
  logic       run_done_record;
  logic       run_end_start;
  logic       overflow_done;
  logic [4:0] next_lane;               // first right lane after the run's last right tuple
  logic [KEY_BITS-1:0] next_key;
  logic       next_mapped;
  logic       next_end;
  logic [3:0] run_tail_l;
  logic [3:0] run_tail_r;
  logic       end_join;
  logic [3:0] early_l;
  logic [3:0] early_r;
  logic [3:0] run_end_write;
  logic       record_make;
  logic [3:0] record_type;
  logic       record_left_run;
  logic       record_row_length;
  logic       prefix_request_merge;
  logic       prefix_request_run;

  always_comb begin
    prefix_request_merge = merge_active && !prefix_busy && r0_unmapped && left_valid[0] && l0_in_tail
                           && !l_below_passed[0] && (l_complete[0] || left_fills);
    prefix_request_run = mode == MODE_RUN && !overflow_report && !prefix_busy && r0_unmapped && run_in_tail;

    early_l = '0;
    early_r = '0;
    run_end_write = '0;
    run_done = 1'b0;
    run_done_record = 1'b0;
    run_end_start = 1'b0;
    run_record_pairs = 1'b0;
    run_record_free = 1'b0;
    run_record_length = run_count;
    run_record_row = right_lanes[0].row;
    record_make = 1'b0;
    record_type = EXC_PREFIX_TIE;
    record_left_run = 1'b0;
    record_row_length = 1'b0;
    prefix_taken = 1'b0;
    end_join = 1'b0;
    overflow_done = mode == MODE_COLLECT && collect_done && !collect_fits;

    if (join_drain && mode == MODE_MERGE) begin
      early_l = left_valid[3:0];
      early_r = right_valid[3:0];
    end else if (mode == MODE_MERGE) begin
      if (r0_error && record_room) begin
        early_r = 4'b0001;
        record_make = 1'b1;
        record_type = right_lanes[0].out_of_range ? EXC_OUT_OF_RANGE : EXC_INVALID_ENTRY;
      end
      if (r0_unmapped && !prefix_busy && (left_end[0] || (left_valid[0] && l0_above_tail))) begin
        early_r = 4'b0001;
      end
      if (prefix_result_valid && !r0_unmapped) begin
        prefix_taken = 1'b1;
      end
      if (r0_unmapped && prefix_result_valid) begin
        if (prefix_tie) begin
          if (record_room) begin
            early_r = 4'b0001;
            record_make = 1'b1;
            record_type = EXC_PREFIX_TIE;
            prefix_taken = 1'b1;
          end
        end else if (prefix_right_less) begin
          early_r = 4'b0001;
          prefix_taken = 1'b1;
        end else begin
          if (!left_fills) begin
            early_l = head_l;
          end
          prefix_taken = 1'b1;
        end
      end
      if (stalled) begin
        early_r = {3'b000, right_valid[0]};
        early_l = {3'b000, left_valid[0] && !right_valid[0]};
      end
    end else if (mode == MODE_COLLECT) begin
      if (single_done) begin
        run_record_pairs = 1'b1;
        run_record_free = 1'b1;
        run_record_length = collect_length[4:0];
        run_record_row = single_row;
      end else if (first_done) begin
        run_record_pairs = 1'b1;
        run_record_length = collect_length[4:0];
        run_record_row = first_row;
      end
    end else begin
      if (overflow_report) begin
        if (record_room) begin
          record_make = 1'b1;
          record_type = EXC_RUN_OVERFLOW;
          record_left_run = 1'b1;
          record_row_length = 1'b1;
        end
      end else if (r0_error) begin
        if (record_room) begin
          early_r = 4'b0001;
          record_make = 1'b1;
          record_type = right_lanes[0].out_of_range ? EXC_OUT_OF_RANGE : EXC_INVALID_ENTRY;
        end
      end else if (r_run_below[0]) begin
        early_r = r_run_below_prefix;
        // The first of several right tuples of the run's key, behind the lanes below it, gets its record in the
        // same cycle. The run does not end in that cycle, so the lanes behind the run stay at lane 1.
        if (!overflow && can_emit && |first_lane) begin
          early_r = first_consume;
          run_record_pairs = 1'b1;
          run_record_row = first_row;
        end
      end else if (r_run_equal[0]) begin
        if (overflow) begin
          if (record_room) begin
            early_r = 4'b0001;
            record_make = 1'b1;
            record_type = EXC_OVERFLOW_TUPLE;
            record_left_run = 1'b1;
          end
        end else if (can_emit) begin
          early_r = 4'b0001;
          run_record_pairs = 1'b1;
          // The record frees the run when its tuple is the key's last, and the run ends in this cycle.
          run_record_free = (r_visible[1] && !r_run_equal[1]) || right_end[1];
          run_done_record = run_record_free;
        end
      end else if (r0_unmapped) begin
        if (run_below_tail) begin
          run_done = 1'b1;
        end else if (run_above_tail) begin
          early_r = 4'b0001;
        end else if (prefix_result_valid) begin
          if (prefix_tie) begin
            if (record_room) begin
              early_r = 4'b0001;
              record_make = 1'b1;
              record_type = EXC_PREFIX_TIE;
              record_left_run = 1'b1;
              prefix_taken = 1'b1;
            end
          end else if (prefix_right_less) begin
            early_r = 4'b0001;
            prefix_taken = 1'b1;
          end else if (can_emit || overflow) begin
            run_done = 1'b1;
            prefix_taken = 1'b1;
          end
        end
      end else if (r_visible[0] || right_end[0]) begin
        run_done = 1'b1;
      end

      // A run that ends without a record that freed it sends one that only frees it. An overflowed run holds
      // no entries.
      if (run_done && !overflow) begin
        if (can_emit) begin
          run_record_free = 1'b1;
        end else begin
          run_done = 1'b0;
        end
      end
    end

    // The cycle that ends a run also starts the next left run's collection, or takes the complete left lanes
    // below the next right key, which have no pair.
    if (mode == MODE_RUN && !prefix_busy && (run_done_record || (run_done && !r0_unmapped))) begin
      if (left_fills && write_room && |(next_lane & (right_end | r_visible))) begin
        run_end_start = 1'b1;
        early_l = 4'b1111;
        run_end_write = 4'b1111;
      end else begin
        early_l = run_tail_l;
      end
      early_r = early_r | run_tail_r;
    end

    if (mode == MODE_MERGE && !end_sent && left_end[0] && right_end[0] && !prefix_busy && can_emit && !carry_valid
        && !config_record_pending) begin
      end_join = 1'b1;
    end
  end

  // LANES BEHIND A FINISHED RUN
  always_comb begin
    logic chain;
    next_key = '0;
    for (int k = 0; k < 5; k++) begin
      next_key = next_key | (rk[k] & {KEY_BITS{next_lane[k]}});
    end
    next_mapped = |(next_lane & r_visible);
    next_end = |(next_lane & right_end);
    chain = 1'b1;
    for (int i = 0; i < 4; i++) begin
      chain = chain && left_valid[i] && l_complete[i] && (next_end || (next_mapped && lk[i] < next_key));
      run_tail_l[i] = chain;
    end
    // Right lanes after the run below the left head have no pair either.
    chain = 1'b0;
    for (int j = 0; j < 4; j++) begin
      chain = (chain || next_lane[j]) && r_visible[j] && left_valid[0] && !r_not_below_l0[j];
      run_tail_r[j] = chain;
    end
  end

  assign next_lane = run_record_pairs && mode == MODE_RUN ? 5'b00010 : 5'b00001;

  // DISORDER RECOVERY
  // With sorted streams and both views full, the merge always has a step to take. A stream out of order can leave
  // it none, so after one such idle cycle the right head (or the left head, once the right side is empty) is
  // dropped without a pair, and the join still ends. A wait for ring room is not such a cycle.
  assign views_full = (left_valid[4] || (|left_end)) && (right_valid[4] || (|right_end));
  assign merge_idle = mode == MODE_MERGE && !join_drain && views_full && !(left_end[0] && right_end[0])
                      && !prefix_busy && !prefix_request && can_emit && record_room && !record_make && write_room
                      && left_consume == 4'b0000 && right_consume == 4'b0000 && !split_any;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stalled <= 1'b0;
    end else begin
      stalled <= merge_idle && !stalled;
    end
  end

  // CONSUME OUTPUTS
  always_comb begin
    left_consume = (mode == MODE_RUN ? 4'b0000 : cons_l) | early_l;
    right_consume = cons_r | early_r;
  end

  logic [KEY_BITS-1:0] right_passed_next;

  always_comb begin
    right_passed_next = right_passed;
    for (int j = 0; j < 4; j++) begin
      if (right_consume[j] && r_visible[j]) begin
        right_passed_next = rk[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      right_passed <= '0;
    end else begin
      right_passed <= right_passed_next;
    end
  end

  // Lane 0 never overruns the budget, so the split lane is a later one. It becomes right lane 0 once the lanes
  // ahead of it are consumed, sends the rest of its pairs there in the next cycle, and the left lanes move down
  // by the number consumed.
  logic [3:0] head_sent_lanes;
  logic [2:0] left_shift;

  always_comb begin
    if (split_any) begin
      head_sent_lanes = split_pick;
    end else if (right_consume[0]) begin
      head_sent_lanes = '0;
    end else begin
      head_sent_lanes = head_sent;
    end
    left_shift = {2'b00, left_consume[0]} + {2'b00, left_consume[1]} + {2'b00, left_consume[2]}
                 + {2'b00, left_consume[3]};
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      head_sent <= '0;
    end else begin
      head_sent <= head_sent_lanes >> left_shift;
    end
  end

  // RUN BUFFER
  // A run that starts at lane k is written from entry write_pointer - k, so that lane k lands on the free
  // entry. Lanes of one cycle are always one block, so one base serves them.
  logic [5:0] write_base;
  logic [2:0] carry_first;
  logic [1:0] next_gap;
  logic [3:0] start_write;
  logic [2:0] carry_count;

  always_comb begin
    carry_first = 3'd0;
    for (int i = 3; i >= 0; i--) begin
      if (carry_left[i]) begin
        carry_first = 3'(i);
      end
    end
    carry_count = {2'b00, carry_left[0]} + {2'b00, carry_left[1]} + {2'b00, carry_left[2]} + {2'b00, carry_left[3]};
  end

  // CARRY RECORD
  logic [5:0]           carry_base;
  logic [2:0]           carry_length;
  logic [ROW_BITS-1:0]  carry_row;
  logic [CODE_BITS-1:0] carry_code;
  logic [ROW_BITS-1:0]  carry_row_next;

  always_comb begin
    carry_row_next = '0;
    for (int j = 0; j < 4; j++) begin
      carry_row_next = carry_row_next | (right_lanes[j].row & {ROW_BITS{carry_lane[j]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      carry_valid <= 1'b0;
    end else if (can_emit) begin
      carry_valid <= carry_any;
    end
  end

  logic carry_clock;

  clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (carry_any),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (carry_clock)
  );

  always_ff @(posedge carry_clock) begin
    carry_base <= write_pointer;
    carry_length <= carry_count;
    carry_row <= carry_row_next;
    carry_code <= lk[carry_first][KEY_BITS-1:1];
  end

  always_comb begin
    // A run that starts in COLLECT past lanes that the window takes is written straight after the collected
    // lanes, so that the ring stays one block a cycle.
    next_gap = 2'(suffix_start - collect_added);
    if (mode == MODE_COLLECT) begin
      start_write = (run_suffix & {4{run_start}}) >> next_gap;
    end else begin
      start_write = run_suffix & {4{run_start}};
    end
    run_write = collect_write | start_write | run_end_write | (carry_left & {4{carry_any}});
    if (carry_any && write_pointer < 6'(carry_first)) begin
      write_base = write_pointer + 6'(RUN_ENTRIES) - 6'(carry_first);
    end else if (carry_any) begin
      write_base = write_pointer - 6'(carry_first);
    end else if (mode == MODE_MERGE && write_pointer < 6'(suffix_start)) begin
      write_base = write_pointer + 6'(RUN_ENTRIES) - 6'(suffix_start);
    end else if (mode == MODE_MERGE) begin
      write_base = write_pointer - 6'(suffix_start);
    end else begin
      write_base = write_pointer;
    end
    run_write_base = write_base;
    for (int i = 0; i < 4; i++) begin
      if (mode == MODE_COLLECT && 3'(i) >= collect_added && 3'(i) + 3'(next_gap) < 3'd4) begin
        run_write_rows[i] = left_lanes[2'(i) + next_gap].row;
      end else begin
        run_write_rows[i] = left_lanes[i].row;
      end
    end
  end

  // PREFIX COMPARE REQUEST
  always_comb begin
    prefix_request = prefix_request_merge || prefix_request_run;
    prefix_left_slot = mode == MODE_RUN ? run_offset[SLOT_BITS-1:0] : l0_offset[SLOT_BITS-1:0];
    prefix_right_slot = right_lanes[0].key[SLOT_BITS:1];
  end


  // RING POINTERS
  // A run start, a run-end start and a carry never fall in one cycle, and each settles late, so each one's sum
  // is formed ahead and chosen last.
  logic [5:0] write_pointer_next;
  logic [5:0] occupancy_next;
  logic [2:0] collect_count;
  logic [2:0] start_count;
  logic [5:0] occupancy_base;
  logic [5:0] occupancy_start;
  logic [5:0] occupancy_run_end;
  logic [5:0] occupancy_carry;
  logic [5:0] pointer_base;
  logic [5:0] pointer_start;
  logic [5:0] pointer_run_end;
  logic [5:0] pointer_carry;

  always_comb begin
    collect_count = {2'b00, collect_write[0]} + {2'b00, collect_write[1]} + {2'b00, collect_write[2]}
                    + {2'b00, collect_write[3]};
    start_count = 3'd4 - suffix_start;
    if (overflow_done) begin
      occupancy_base = occupancy + 6'(collect_count) - run_free_count - 6'(RUN_DEPTH);
    end else if (none_done) begin
      occupancy_base = occupancy + 6'(collect_count) - run_free_count - 6'(collect_length);
    end else begin
      occupancy_base = occupancy + 6'(collect_count) - run_free_count;
    end
    occupancy_start = occupancy_base + 6'(start_count);
    occupancy_run_end = occupancy_base + 6'd4;
    occupancy_carry = occupancy_base + 6'(carry_count);
    pointer_base = ring_add(write_pointer, 6'(collect_count));
    pointer_start = ring_add(write_pointer, 6'(collect_count) + 6'(start_count));
    pointer_run_end = ring_add(write_pointer, 6'd4);
    pointer_carry = ring_add(write_pointer, 6'(carry_count));
    if (run_start) begin
      occupancy_next = occupancy_start;
      write_pointer_next = pointer_start;
    end else if (run_end_start) begin
      occupancy_next = occupancy_run_end;
      write_pointer_next = pointer_run_end;
    end else if (carry_any) begin
      occupancy_next = occupancy_carry;
      write_pointer_next = pointer_carry;
    end else begin
      occupancy_next = occupancy_base;
      write_pointer_next = overflow_done || none_done ? run_base : pointer_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      occupancy <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      occupancy <= occupancy_next;
    end
  end

  // RUN STATE
  logic run_key_load;

  always_comb begin
    run_key_load = mode == MODE_MERGE || (mode == MODE_COLLECT && start_next) || run_end_start;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mode <= MODE_MERGE;
      end_sent <= 1'b0;
      overflow <= 1'b0;
      overflow_report <= 1'b0;
      run_length <= '0;
      run_count <= '0;
      run_base <= '0;
    end else begin
      if (end_join) begin
        end_sent <= 1'b1;
      end
      if (mode == MODE_MERGE) begin
        run_base <= write_pointer;
        if (run_start) begin
          mode <= MODE_COLLECT;
          run_length <= ROW_BITS'(3'd4 - suffix_start);
          overflow <= 1'b0;
        end
      end else if (mode == MODE_COLLECT) begin
        run_length <= collect_length;
        if (collect_done) begin
          if (!collect_fits) begin
            mode <= MODE_RUN;
            overflow <= 1'b1;
            overflow_report <= 1'b1;
          end else if (single_done && run_start) begin
            run_length <= ROW_BITS'(3'd4 - suffix_start);
            run_base <= ring_add(write_pointer, 6'(collect_added));
          end else if (single_done || none_done) begin
            mode <= MODE_MERGE;
          end else begin
            mode <= MODE_RUN;
            run_count <= collect_length[4:0];
          end
        end
      end else begin
        if (record_make && record_row_length) begin
          overflow_report <= 1'b0;
        end
        if (run_end_start) begin
          mode <= MODE_COLLECT;
          run_length <= ROW_BITS'(4);
          run_base <= write_pointer;
          overflow <= 1'b0;
        end else if (run_done || run_done_record) begin
          mode <= MODE_MERGE;
          overflow <= 1'b0;
        end
      end
    end
  end

  logic run_key_clock;

  clock_gate u_run_key_gate (
    .clk       (clk),
    .enable    (run_key_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (run_key_clock)
  );

  // Every lane of a starting run holds the lookahead's key.
  always_ff @(posedge run_key_clock) begin
    run_key <= lk[4];
  end

  // MATCH REGISTER
  // Window records carry the lane payloads and the pair matrix. Run records name the run's entries, which the
  // packer reads.
  logic match_clock;

  clock_gate u_match_gate (
    .clk       (clk),
    .enable    (can_emit),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (match_clock)
  );

  always_ff @(posedge match_clock) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_last <= 1'b0;
    end else begin
      match_valid <= (|window_pairs) || run_record_pairs || run_record_free || end_join || carry_valid;
      match_last <= end_join;
    end
  end

  always_ff @(posedge match_clock) begin
    match_pairs <= window_pairs;
    match_run_pairs <= run_record_pairs || carry_valid;
    match_run_free <= run_record_free || carry_valid;
    match_run_base <= carry_valid ? carry_base : run_base;
    match_run_length <= carry_valid ? 5'(carry_length) : run_record_length;
    match_run_right_row <= carry_valid ? carry_row : run_record_row;
    match_run_code <= carry_valid ? carry_code : run_key[KEY_BITS-1:1];
    for (int k = 0; k < 4; k++) begin
      match_left_row[k] <= left_lanes[k].row;
      match_left_code[k] <= left_lanes[k].code;
      match_right_row[k] <= right_lanes[k].row;
    end
  end

  // EXCEPTION RECORD
  logic record_clock;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_make),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= record_make;
    end
  end

  logic [3:0]           record_type_q;
  logic [CODE_BITS-1:0] record_left_code;
  logic [CODE_BITS-1:0] record_right_code;
  logic [ROW_BITS-1:0]  record_row;

  always_ff @(posedge record_clock) begin
    record_type_q <= record_type;
    if (record_type == EXC_OUT_OF_RANGE || record_type == EXC_INVALID_ENTRY) begin
      record_left_code <= '0;
    end else if (record_left_run) begin
      record_left_code <= run_key[KEY_BITS-1:1];
    end else begin
      record_left_code <= lk[0][KEY_BITS-1:1];
    end
    record_right_code <= record_row_length ? '0 : right_lanes[0].code;
    record_row <= record_row_length ? run_length : right_lanes[0].row;
  end

  assign record = {record_type_q, record_left_code, record_right_code, 12'd0, record_row};

  // RING-LEAK CHECK (design review row X7)
  // A join closes only after its last pair has left, so every ring entry that it wrote has been freed and no
  // free count is still on its way: a leaked entry would otherwise vanish in the clear without showing at the
  // ports. An immediate assertion, for simulation only: synthesis reads the RTL without assertions.
  always_ff @(posedge clk) begin
    if (!rst && clear) begin
      assert (occupancy == '0 && run_free_count == '0)
        else $error("merge_core: a join closes with %0d ring entries written and not freed and a free count of %0d",
                    occupancy, run_free_count);
    end
  end

endmodule
