// Packs the pairs of consecutive records into full beats for the east output register and its skid register.
module output_packer
  import merge_join_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       pair_valid,
  input  logic                       pair_last,
  input  logic [2:0]                 pair_count,
  input  pair_t [3:0]                pair_data,
  input  logic                       pair_run_pairs,
  input  logic                       pair_run_free,
  input  logic [5:0]                 pair_run_base,
  input  logic [4:0]                 pair_run_length,
  input  logic [ROW_BITS-1:0]        pair_run_right_row,
  input  logic [CODE_BITS-1:0]       pair_run_code,
  input  logic [1:0]                 pair_skip,
  output logic                       pair_ready,
  input  logic                       third_valid,
  input  logic                       third_last,
  input  logic [2:0]                 third_count,
  input  pair_t [3:0]                third_data,
  input  logic                       third_run_pairs,
  input  logic                       third_run_free,
  input  logic [5:0]                 third_run_base,
  input  logic [4:0]                 third_run_length,
  input  logic [ROW_BITS-1:0]        third_run_right_row,
  input  logic [CODE_BITS-1:0]       third_run_code,
  output logic                       third_taken,
  output logic [2:0]                 third_sent,
  output logic                       third_done,
  output logic [3:0][5:0]            read_index,
  input  logic [3:0][ROW_BITS-1:0]   read_rows,
  output logic [5:0]                 free_count,
  output logic [511:0]               out_tdata,
  output logic [3:0]                 out_tuser,
  output logic                       out_tvalid,
  output logic                       out_tlast,
  input  logic                       out_tready,
  output logic                       join_close
);

  // HEAD RECORD
  // The head is the record that a beat has started and not finished. It sends its run pairs first, then its
  // window pairs. With no head, head_remaining is zero and the pair select register's record starts the beat.
  logic [5:0]           head_remaining;      // pairs still to send
  logic [4:0]           head_run_left;       // run pairs among them
  logic [3:0][5:0]      head_entry;          // ring entries of the next four run pairs
  logic [1:0]           head_window_offset;  // window pairs already sent
  logic                 head_run_free;
  logic [ROW_BITS-1:0]  head_run_right_row;
  logic [CODE_BITS-1:0] head_run_code;
  pair_t [3:0]          head_window;

  // Lane decodes of the head counts, kept in registers so that the run buffer index starts from flops
  logic [3:0]           head_lane;           // lane f carries a head pair
  logic [3:0]           head_run_lane;       // lane f carries a head run pair
  logic [3:0]           head_start;          // one-hot start lane of the next record, none while the head fills the beat
  logic                 head_more;           // more than one beat left

  // BEAT PLAN
  logic       skid_valid;
  logic       advance;
  logic [2:0] head_lanes;
  logic [2:0] head_run_sent;
  logic       next_taken;
  logic [4:0] next_run;
  logic [5:0] next_total;
  logic [2:0] next_room;
  logic       next_fits;
  logic [2:0] next_run_sent;
  logic [5:0] next_span;
  logic [2:0] third_room;
  logic [4:0] third_run;
  logic [5:0] third_total;
  logic [2:0] third_run_sent;

  assign advance = !skid_valid;
  assign head_lanes = head_more ? 3'd4 : head_remaining[2:0];
  assign head_run_sent = head_run_left >= 5'd4 ? 3'd4 : head_run_left[2:0];

  assign pair_ready = advance && !head_more;
  assign next_taken = pair_valid && pair_ready;
  assign next_run = pair_run_pairs ? pair_run_length : 5'd0;
  assign next_total = 6'(next_run) + 6'(pair_count);
  assign next_room = 3'd4 - head_lanes;
  assign next_fits = next_total <= 6'(next_room);
  assign next_run_sent = next_run >= 5'(next_room) ? next_room : next_run[2:0];

  // The queue head goes into the same beat when the record ahead of it is sent whole and is not the end
  // record. An empty pair select register leaves the whole room to it.
  assign next_span = pair_valid ? next_total : 6'd0;
  assign third_room = 3'(6'(next_room) - next_span);
  assign third_taken = advance && !head_more && third_valid && (!pair_valid || (next_fits && !pair_last));
  assign third_run = third_run_pairs ? third_run_length : 5'd0;
  assign third_total = 6'(third_run) + 6'(third_count);
  assign third_done = third_total <= 6'(third_room);
  assign third_sent = third_done ? third_total[2:0] : third_room;
  assign third_run_sent = third_run >= 5'(third_room) ? third_room : third_run[2:0];

  // LANE SOURCES
  // Lane f takes position f - h of the next record, where h is the lane in head_start.
  logic [3:0]      next_run_over;    // next_run > k, none while the pair select register is empty
  logic [3:0]      next_total_over;  // next_total > k, none while the pair select register is empty
  logic [3:0][5:0] next_entry;       // ring entries of the next record's first four run pairs
  logic [3:0]      next_lane;
  logic [3:0]      next_run_slot;    // lane f falls on a run pair of the next record
  logic [3:0][5:0] next_lane_entry;
  logic [3:0][1:0] next_window_index;
  logic [3:0][1:0] head_window_index;
  logic [3:0]      next_cover;       // lane f falls on a pair of the next record, taken or not
  logic [3:0]      third_start;      // one-hot start lane of the third record
  logic [3:0]      third_run_over;
  logic [3:0]      third_total_over;
  logic [3:0][5:0] third_entry;
  logic [3:0]      third_lane;
  logic [3:0]      third_run_slot;
  logic [3:0][5:0] third_lane_entry;
  logic [3:0][1:0] third_window_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      next_run_over[k] = pair_valid && next_run > 5'(k);
      next_total_over[k] = pair_valid && next_total > 6'(k);
      next_entry[k] = ring_add(pair_run_base, 6'(k));
      third_run_over[k] = third_run > 5'(k);
      third_total_over[k] = third_total > 6'(k);
      third_entry[k] = ring_add(third_run_base, 6'(k));
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      next_lane[f] = 1'b0;
      next_cover[f] = 1'b0;
      next_run_slot[f] = 1'b0;
      next_lane_entry[f] = '0;
      next_window_index[f] = '0;
      for (int h = 0; h <= f; h++) begin
        next_cover[f] = next_cover[f] | (head_start[h] & next_total_over[f-h]);
        next_run_slot[f] = next_run_slot[f] | (head_start[h] & next_run_over[f-h]);
        next_lane_entry[f] = next_lane_entry[f] | (next_entry[f-h] & {6{head_start[h]}});
        next_window_index[f] = next_window_index[f] | ((2'(f - h) - next_run[1:0] + pair_skip) & {2{head_start[h]}});
      end
      next_lane[f] = next_cover[f] & next_taken;
      head_window_index[f] = head_window_offset + 2'(f) - head_run_left[1:0];
    end
  end

  // The third record starts next_span lanes after the head's last pair.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      third_start[g] = 1'b0;
      for (int h = 0; h <= g; h++) begin
        third_start[g] = third_start[g] | (head_start[h] & (next_span == 6'(g - h)));
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      third_lane[f] = 1'b0;
      third_run_slot[f] = 1'b0;
      third_lane_entry[f] = '0;
      third_window_index[f] = '0;
      for (int g = 0; g <= f; g++) begin
        third_lane[f] = third_lane[f] | (third_start[g] & third_total_over[f-g]);
        third_run_slot[f] = third_run_slot[f] | (third_start[g] & third_run_over[f-g]);
        third_lane_entry[f] = third_lane_entry[f] | (third_entry[f-g] & {6{third_start[g]}});
        third_window_index[f] = third_window_index[f] | ((2'(f - g) - third_run[1:0]) & {2{third_start[g]}});
      end
      third_lane[f] = third_lane[f] & third_taken;
    end
  end

  // RUN BUFFER READ
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (head_run_lane[f]) begin
        read_index[f] = head_entry[f];
      end else if (next_cover[f]) begin
        read_index[f] = next_lane_entry[f];
      end else begin
        read_index[f] = third_lane_entry[f];
      end
    end
  end

  // BEAT
  pair_t [3:0] window_pairs;
  pair_t [3:0] beat_pairs;
  logic  [3:0] beat_mask;
  logic        beat_last;
  logic        accept;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (head_lane[f]) begin
        window_pairs[f] = head_window[head_window_index[f]];
      end else if (next_cover[f]) begin
        window_pairs[f] = pair_data[next_window_index[f]];
      end else begin
        window_pairs[f] = third_data[third_window_index[f]];
      end
    end
  end

  // Lanes that carry no pair take any data, so the lane select leaves out whether the next record is taken.
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      beat_pairs[f] = window_pairs[f];
      if (head_run_lane[f]) begin
        beat_pairs[f].left_row = read_rows[f];
        beat_pairs[f].right_row = head_run_right_row;
        beat_pairs[f].left_code = head_run_code;
      end else if (next_run_slot[f]) begin
        beat_pairs[f].left_row = read_rows[f];
        beat_pairs[f].right_row = pair_run_right_row;
        beat_pairs[f].left_code = pair_run_code;
      end else if (third_run_slot[f]) begin
        beat_pairs[f].left_row = read_rows[f];
        beat_pairs[f].right_row = third_run_right_row;
        beat_pairs[f].left_code = third_run_code;
      end
    end
  end

  // The end record carries no pairs, so out_tlast goes on the beat in which it is taken.
  assign beat_mask = head_lane | next_lane | third_lane;
  assign beat_last = (next_taken && pair_last && next_fits) || (third_taken && third_last && third_done);
  assign accept = advance && (beat_mask[0] || beat_last);

  // HEAD UPDATE
  logic            head_load;
  logic [5:0]      remaining_next;
  logic [4:0]      run_left_next;
  logic [1:0]      offset_next;
  logic [3:0][5:0] entry_next;

  assign head_load = next_taken && !next_fits;

  always_comb begin
    remaining_next = head_remaining;
    run_left_next = head_run_left;
    offset_next = head_window_offset;
    entry_next = head_entry;
    if (advance && head_more) begin
      remaining_next = head_remaining - 6'd4;
      run_left_next = head_run_left - 5'(head_run_sent);
      offset_next = head_window_offset + 2'(3'd4 - head_run_sent);
      for (int f = 0; f < 4; f++) begin
        entry_next[f] = ring_add(head_entry[f], 6'd4);
      end
    end else if (head_load) begin
      remaining_next = next_total - 6'(next_room);
      run_left_next = next_run - 5'(next_run_sent);
      offset_next = 2'(next_room - next_run_sent) + pair_skip;
      // Entries matter only while run pairs are left, that is when the run filled the room in this beat.
      for (int f = 0; f < 4; f++) begin
        entry_next[f] = ring_add(pair_run_base, 6'(next_room) + 6'(f));
      end
    end else if (advance) begin
      remaining_next = '0;
      run_left_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_remaining <= '0;
      head_run_left <= '0;
      head_window_offset <= '0;
      head_entry <= '0;
      head_lane <= '0;
      head_run_lane <= '0;
      head_start <= 4'b0001;
      head_more <= 1'b0;
    end else begin
      head_remaining <= remaining_next;
      head_run_left <= run_left_next;
      head_window_offset <= offset_next;
      head_entry <= entry_next;
      for (int f = 0; f < 4; f++) begin
        head_lane[f] <= remaining_next > 6'(f);
        head_run_lane[f] <= run_left_next > 5'(f);
      end
      for (int h = 0; h < 4; h++) begin
        head_start[h] <= remaining_next == 6'(h);
      end
      head_more <= remaining_next > 6'd4;
    end
  end

  logic head_clock;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_run_free <= pair_run_free;
    head_run_right_row <= pair_run_right_row;
    head_run_code <= pair_run_code;
    head_window <= pair_data;
  end

  // FREED ENTRIES
  // A record that frees its run gives back the entries that each beat reads, and a record that only frees
  // gives back the whole run when it is taken.
  logic [2:0] head_freed;
  logic [4:0] next_freed;
  logic [4:0] third_freed;

  assign head_freed = head_run_sent & {3{head_run_free}};
  assign next_freed = (pair_run_pairs ? 5'(next_run_sent) : pair_run_length) & {5{next_taken && pair_run_free}};
  assign third_freed = (third_run_pairs ? 5'(third_run_sent) : third_run_length) & {5{third_taken && third_run_free}};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= '0;
    end else if (advance) begin
      free_count <= 6'(head_freed) + 6'(next_freed) + 6'(third_freed);
    end else begin
      free_count <= '0;
    end
  end

  // HANDSHAKES
  logic                         skid_last;
  logic [3:0]                   skid_mask;
  logic [511:0]                 skid_data;
  logic                         out_load;

  assign out_load = !out_tvalid || out_tready;

  // OUTPUT REGISTER
  logic out_clock;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load && (skid_valid || accept)),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
    end else if (out_load) begin
      out_tvalid <= skid_valid || accept;
    end
  end

  always_ff @(posedge out_clock) begin
    if (skid_valid) begin
      out_tdata <= skid_data;
    end else begin
      out_tdata <= beat_pairs;
    end
  end

  always_ff @(posedge out_clock) begin
    if (rst) begin
      out_tuser <= '0;
      out_tlast <= 1'b0;
    end else if (skid_valid) begin
      out_tuser <= skid_mask;
      out_tlast <= skid_last;
    end else begin
      out_tuser <= beat_mask;
      out_tlast <= beat_last;
    end
  end

  // SKID REGISTER
  logic skid_clock;

  clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (accept && !out_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (accept && !out_load) begin
      skid_valid <= 1'b1;
    end else if (out_load) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_pairs;
    skid_mask <= beat_mask;
    skid_last <= beat_last;
  end

  // JOIN CLOSE
  always_ff @(posedge clk) begin
    if (rst) begin
      join_close <= 1'b0;
    end else begin
      join_close <= out_tvalid && out_tready && out_tlast;
    end
  end

endmodule
