// Ranks the window pairs of a match record into the lowest lanes and queues ranked records for the packer.
module pair_emitter
  import merge_join_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        match_valid,
  input  logic                        match_last,
  input  logic [15:0]                 match_pairs,
  input  logic [3:0][ROW_BITS-1:0]    match_left_row,
  input  logic [3:0][CODE_BITS-1:0]   match_left_code,
  input  logic [3:0][ROW_BITS-1:0]    match_right_row,
  input  logic                        match_run_pairs,
  input  logic                        match_run_free,
  input  logic [5:0]                  match_run_base,
  input  logic [4:0]                  match_run_length,
  input  logic [ROW_BITS-1:0]         match_run_right_row,
  input  logic [CODE_BITS-1:0]        match_run_code,
  output logic                        match_ready,
  output logic                        pair_valid,
  output logic                        pair_last,
  output logic [2:0]                  pair_count,
  output pair_t [3:0]                 pair_data,
  output logic                        pair_run_pairs,
  output logic                        pair_run_free,
  output logic [5:0]                  pair_run_base,
  output logic [4:0]                  pair_run_length,
  output logic [ROW_BITS-1:0]         pair_run_right_row,
  output logic [CODE_BITS-1:0]        pair_run_code,
  output logic [1:0]                  pair_skip,
  input  logic                        pair_ready,
  output logic                        third_valid,
  output logic                        third_last,
  output logic [2:0]                  third_count,
  output pair_t [3:0]                 third_data,
  output logic                        third_run_pairs,
  output logic                        third_run_free,
  output logic [5:0]                  third_run_base,
  output logic [4:0]                  third_run_length,
  output logic [ROW_BITS-1:0]         third_run_right_row,
  output logic [CODE_BITS-1:0]        third_run_code,
  input  logic                        third_taken,
  input  logic [2:0]                  third_sent,
  input  logic                        third_done
);

  // PAIR RANK
  // Bit 4j+i of the matrix pairs left lane i with right lane j, so bit order is right-tuple order, then run order.
  // Counts are thermometer codes that saturate at four (bit k set when the count exceeds k), and the count of
  // the bits up to each position is a parallel prefix, so the rank settles in four merge levels.
  function automatic logic [3:0] count_sum(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[0] & b[1]) | (a[1] & b[0]);
    sum[3] = a[3] | b[3] | (a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]);
    return sum;
  endfunction

  logic [15:0][3:0] span_1;   // bit b alone
  logic [15:0][3:0] span_2;   // bits b-1 to b
  logic [15:0][3:0] span_4;   // bits b-3 to b
  logic [15:0][3:0] span_8;   // bits b-7 to b
  logic [15:0][3:0] span_16;  // bits 0 to b
  logic [15:0][3:0] below;    // bits below b

  for (genvar b = 0; b < 16; b++) begin : g_rank
    assign span_1[b] = {3'b000, match_pairs[b]};

    if (b >= 1) begin : g_span_2
      assign span_2[b] = count_sum(span_1[b], span_1[b-1]);
    end else begin : g_first_2
      assign span_2[b] = span_1[b];
    end

    if (b >= 2) begin : g_span_4
      assign span_4[b] = count_sum(span_2[b], span_2[b-2]);
    end else begin : g_first_4
      assign span_4[b] = span_2[b];
    end

    if (b >= 4) begin : g_span_8
      assign span_8[b] = count_sum(span_4[b], span_4[b-4]);
    end else begin : g_first_8
      assign span_8[b] = span_4[b];
    end

    if (b >= 8) begin : g_span_16
      assign span_16[b] = count_sum(span_8[b], span_8[b-8]);
    end else begin : g_first_16
      assign span_16[b] = span_8[b];
    end

    if (b >= 1) begin : g_below
      assign below[b] = span_16[b-1];
    end else begin : g_none_below
      assign below[b] = '0;
    end
  end

  // LANE PICK
  // Lane p takes the matrix bit with exactly p set bits below it.
  logic [3:0][15:0] lane_bit;
  logic [3:0][3:0]  left_pick;
  logic [3:0][3:0]  right_pick;
  logic [3:0]       next_mask;
  logic [2:0]       next_count;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      lane_bit[0][b] = match_pairs[b] && !below[b][0];
      lane_bit[1][b] = match_pairs[b] && below[b][0] && !below[b][1];
      lane_bit[2][b] = match_pairs[b] && below[b][1] && !below[b][2];
      lane_bit[3][b] = match_pairs[b] && below[b][2] && !below[b][3];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        left_pick[p][k] = lane_bit[p][k] | lane_bit[p][4+k] | lane_bit[p][8+k] | lane_bit[p][12+k];
        right_pick[p][k] = |lane_bit[p][4*k+:4];
      end
    end
  end

  assign next_mask = span_16[15];
  assign next_count = 3'(next_mask[0]) + 3'(next_mask[1]) + 3'(next_mask[2]) + 3'(next_mask[3]);

  // PAIR SELECT
  pair_t [3:0] next_pairs;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_pairs[p] = '0;
      for (int k = 0; k < 4; k++) begin
        if (left_pick[p][k]) begin
          next_pairs[p].left_row = next_pairs[p].left_row | match_left_row[k];
          next_pairs[p].left_code = next_pairs[p].left_code | match_left_code[k];
        end
        if (right_pick[p][k]) begin
          next_pairs[p].right_row = next_pairs[p].right_row | match_right_row[k];
        end
      end
    end
  end

  // RANKED RECORD
  typedef struct packed {
    logic                 last;
    logic [2:0]           count;
    pair_t [3:0]          pairs;
    logic                 run_pairs;
    logic                 run_free;
    logic [5:0]           run_base;
    logic [4:0]           run_length;
    logic [ROW_BITS-1:0]  run_right_row;
    logic [CODE_BITS-1:0] run_code;
  } record_t;

  record_t ranked;

  assign ranked = '{
    last:          match_last,
    count:         next_count,
    pairs:         next_pairs,
    run_pairs:     match_run_pairs,
    run_free:      match_run_free,
    run_base:      match_run_base,
    run_length:    match_run_length,
    run_right_row: match_run_right_row,
    run_code:      match_run_code
  };

  // RECORD QUEUE
  // Records that the pair select register cannot take wait here in order. The match register sees room from
  // the registered count alone, so out_tready does not reach the merge decision.
  localparam int QUEUE_DEPTH = 6;

  logic                   arrive;
  logic                   select_free;
  logic                   queue_push;
  logic                   queue_pop;
  logic [2:0]             queue_count;
  logic [2:0]             queue_head;
  logic [2:0]             queue_tail;
  record_t [QUEUE_DEPTH-1:0] queue_entries;

  assign match_ready = queue_count != 3'(QUEUE_DEPTH);
  assign arrive = match_valid && match_ready;
  assign select_free = !pair_valid || pair_ready;
  assign queue_pop = select_free && queue_count != 3'd0;
  assign queue_push = arrive && !(select_free && queue_count == 3'd0);

  function automatic logic [2:0] queue_next(input logic [2:0] index);
    return index == 3'(QUEUE_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_pop) begin
        queue_head <= queue_next(queue_head);
      end
      if (queue_push) begin
        queue_tail <= queue_next(queue_tail);
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push && queue_tail == 3'(e)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      queue_entries[e] <= ranked;
    end
  end

  // The head entry is picked with a default, so that the read is defined for every pointer value and the
  // netlist can be proved equal to it without the pointer's range.
  record_t queue_out;

  always_comb begin
    queue_out = queue_entries[0];
    for (int e = 1; e < QUEUE_DEPTH; e++) begin
      if (queue_head == 3'(e)) begin
        queue_out = queue_entries[e];
      end
    end
  end

  // THIRD RECORD
  // The queue head is the record behind the pair select register, and the packer can start it in a beat that
  // the pair select register's record leaves room in.
  assign third_valid = queue_count != 3'd0;
  assign third_last = queue_out.last;
  assign third_count = queue_out.count;
  assign third_data = queue_out.pairs;
  assign third_run_pairs = queue_out.run_pairs;
  assign third_run_free = queue_out.run_free;
  assign third_run_base = queue_out.run_base;
  assign third_run_length = queue_out.run_length;
  assign third_run_right_row = queue_out.run_right_row;
  assign third_run_code = queue_out.run_code;

  // SENT PART OF THE THIRD RECORD
  // The queue head moves into the pair select register in the same cycle in which the packer starts it, so
  // the pairs already sent are taken off its run and its window pairs on the way. A head sent whole leaves
  // the pair select register empty.
  logic [4:0]  third_run;
  logic [4:0]  third_run_sent;
  logic [2:0]  third_window_sent;
  record_t     queue_rest;
  logic [1:0]  queue_skip;

  assign third_run = queue_out.run_pairs ? queue_out.run_length : 5'd0;
  assign third_run_sent = 5'(third_sent) < third_run ? 5'(third_sent) : third_run;
  assign third_window_sent = third_sent - 3'(third_run_sent);

  always_comb begin
    queue_rest = queue_out;
    queue_skip = '0;
    if (third_taken) begin
      queue_rest.run_base = ring_add(queue_out.run_base, 6'(third_run_sent));
      queue_rest.run_length = queue_out.run_length - third_run_sent;
      queue_rest.count = queue_out.count - third_window_sent;
      queue_skip = third_window_sent[1:0];
    end
  end

  // PAIR SELECT REGISTER
  logic    select_load;
  record_t select;
  logic    queue_done;

  assign select_load = select_free && (queue_count != 3'd0 || arrive);
  assign queue_done = third_taken && third_done;

  logic pair_clock;

  clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (select_load),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (pair_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else if (select_free) begin
      pair_valid <= queue_count != 3'd0 ? !queue_done : arrive;
    end
  end

  always_ff @(posedge pair_clock) begin
    if (queue_count != 3'd0) begin
      select <= queue_rest;
      pair_skip <= queue_skip;
    end else begin
      select <= ranked;
      pair_skip <= '0;
    end
  end

  assign pair_last = select.last;
  assign pair_count = select.count;
  assign pair_data = select.pairs;
  assign pair_run_pairs = select.run_pairs;
  assign pair_run_free = select.run_free;
  assign pair_run_base = select.run_base;
  assign pair_run_length = select.run_length;
  assign pair_run_right_row = select.run_right_row;
  assign pair_run_code = select.run_code;

endmodule
