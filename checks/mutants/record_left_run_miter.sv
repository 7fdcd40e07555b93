// Miter of merge_core and its record_left_run mutant, each with its own exception queue, under shared free inputs.
module record_left_run_miter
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
  input  logic [4:0][KEY_BITS+1:0]   right_view,
  input  logic [4:0]                 right_valid,
  input  logic [4:0]                 right_end,
  input  right_entry_t [3:0]         right_lanes,
  input  logic [3:0][KEY_BITS+1:0]   right_probe_fast,
  input  logic [3:0]                 right_probe_valid,
  input  logic [KEY_BITS+1:0]        right_probe_next_fast,
  input  logic                       right_probe_next_valid,
  input  logic [5:0]                 run_free_count,
  input  logic                       prefix_busy,
  input  logic                       prefix_result_valid,
  input  logic                       prefix_right_less,
  input  logic                       prefix_tie,
  input  logic                       match_ready,
  input  logic                       record_room,
  input  logic                       config_record_pending,
  input  logic                       config_valid,
  input  exception_t                 config_record,
  input  logic                       exc_tready
);

  // CORE OUTPUTS
  typedef struct packed {
    logic [3:0]                 left_consume;
    logic [3:0]                 right_consume;
    logic                       right_probe_pairless;
    logic [3:0]                 run_write;
    logic [5:0]                 run_write_base;
    logic [3:0][ROW_BITS-1:0]   run_write_rows;
    logic                       prefix_request;
    logic [SLOT_BITS-1:0]       prefix_left_slot;
    logic [SLOT_BITS-1:0]       prefix_right_slot;
    logic                       prefix_taken;
    logic                       match_valid;
    logic                       match_last;
    logic [15:0]                match_pairs;
    logic [3:0][ROW_BITS-1:0]   match_left_row;
    logic [3:0][CODE_BITS-1:0]  match_left_code;
    logic [3:0][ROW_BITS-1:0]   match_right_row;
    logic                       match_run_pairs;
    logic                       match_run_free;
    logic [5:0]                 match_run_base;
    logic [4:0]                 match_run_length;
    logic [ROW_BITS-1:0]        match_run_right_row;
    logic [CODE_BITS-1:0]       match_run_code;
    logic                       record_valid;
  } core_out_t;

  // QUEUE OUTPUTS
  typedef struct packed {
    logic         core_room;
    logic         config_ready;
    logic         config_pending;
    logic [127:0] exc_tdata;
    logic         exc_tvalid;
    logic         exc_tlast;
  } queue_out_t;

  core_out_t  unchanged_out;
  core_out_t  mutated_out;
  queue_out_t unchanged_queue;
  queue_out_t mutated_queue;
  exception_t unchanged_record;
  exception_t mutated_record;

  // UNCHANGED CORE AND ITS QUEUE
  merge_core #(
    .RUN_DEPTH (RUN_DEPTH)
  ) u_unchanged (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .clear                 (clear),
    .join_drain            (join_drain),
    .tail_base             (tail_base),
    .left_view             (left_view),
    .left_valid            (left_valid),
    .left_end              (left_end),
    .left_lookahead_last   (left_lookahead_last),
    .left_lanes            (left_lanes),
    .left_consume          (unchanged_out.left_consume),
    .right_view            (right_view),
    .right_valid           (right_valid),
    .right_end             (right_end),
    .right_lanes           (right_lanes),
    .right_consume         (unchanged_out.right_consume),
    .right_probe_fast      (right_probe_fast),
    .right_probe_valid     (right_probe_valid),
    .right_probe_next_fast (right_probe_next_fast),
    .right_probe_next_valid (right_probe_next_valid),
    .right_probe_pairless  (unchanged_out.right_probe_pairless),
    .run_write             (unchanged_out.run_write),
    .run_write_base        (unchanged_out.run_write_base),
    .run_write_rows        (unchanged_out.run_write_rows),
    .run_free_count        (run_free_count),
    .prefix_request        (unchanged_out.prefix_request),
    .prefix_left_slot      (unchanged_out.prefix_left_slot),
    .prefix_right_slot     (unchanged_out.prefix_right_slot),
    .prefix_busy           (prefix_busy),
    .prefix_result_valid   (prefix_result_valid),
    .prefix_right_less     (prefix_right_less),
    .prefix_tie            (prefix_tie),
    .prefix_taken          (unchanged_out.prefix_taken),
    .match_valid           (unchanged_out.match_valid),
    .match_last            (unchanged_out.match_last),
    .match_pairs           (unchanged_out.match_pairs),
    .match_left_row        (unchanged_out.match_left_row),
    .match_left_code       (unchanged_out.match_left_code),
    .match_right_row       (unchanged_out.match_right_row),
    .match_run_pairs       (unchanged_out.match_run_pairs),
    .match_run_free        (unchanged_out.match_run_free),
    .match_run_base        (unchanged_out.match_run_base),
    .match_run_length      (unchanged_out.match_run_length),
    .match_run_right_row   (unchanged_out.match_run_right_row),
    .match_run_code        (unchanged_out.match_run_code),
    .match_ready           (match_ready),
    .record_valid          (unchanged_out.record_valid),
    .record                (unchanged_record),
    .record_room           (record_room),
    .config_record_pending (config_record_pending)
  );

  exception_queue u_unchanged_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_valid     (unchanged_out.record_valid),
    .core_record    (unchanged_record),
    .core_room      (unchanged_queue.core_room),
    .config_valid   (config_valid),
    .config_record  (config_record),
    .config_ready   (unchanged_queue.config_ready),
    .config_pending (unchanged_queue.config_pending),
    .exc_tdata      (unchanged_queue.exc_tdata),
    .exc_tvalid     (unchanged_queue.exc_tvalid),
    .exc_tlast      (unchanged_queue.exc_tlast),
    .exc_tready     (exc_tready)
  );

  // MUTATED CORE AND ITS QUEUE
  merge_core_mutated #(
    .RUN_DEPTH (RUN_DEPTH)
  ) u_mutated (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .clear                 (clear),
    .join_drain            (join_drain),
    .tail_base             (tail_base),
    .left_view             (left_view),
    .left_valid            (left_valid),
    .left_end              (left_end),
    .left_lookahead_last   (left_lookahead_last),
    .left_lanes            (left_lanes),
    .left_consume          (mutated_out.left_consume),
    .right_view            (right_view),
    .right_valid           (right_valid),
    .right_end             (right_end),
    .right_lanes           (right_lanes),
    .right_consume         (mutated_out.right_consume),
    .right_probe_fast      (right_probe_fast),
    .right_probe_valid     (right_probe_valid),
    .right_probe_next_fast (right_probe_next_fast),
    .right_probe_next_valid (right_probe_next_valid),
    .right_probe_pairless  (mutated_out.right_probe_pairless),
    .run_write             (mutated_out.run_write),
    .run_write_base        (mutated_out.run_write_base),
    .run_write_rows        (mutated_out.run_write_rows),
    .run_free_count        (run_free_count),
    .prefix_request        (mutated_out.prefix_request),
    .prefix_left_slot      (mutated_out.prefix_left_slot),
    .prefix_right_slot     (mutated_out.prefix_right_slot),
    .prefix_busy           (prefix_busy),
    .prefix_result_valid   (prefix_result_valid),
    .prefix_right_less     (prefix_right_less),
    .prefix_tie            (prefix_tie),
    .prefix_taken          (mutated_out.prefix_taken),
    .match_valid           (mutated_out.match_valid),
    .match_last            (mutated_out.match_last),
    .match_pairs           (mutated_out.match_pairs),
    .match_left_row        (mutated_out.match_left_row),
    .match_left_code       (mutated_out.match_left_code),
    .match_right_row       (mutated_out.match_right_row),
    .match_run_pairs       (mutated_out.match_run_pairs),
    .match_run_free        (mutated_out.match_run_free),
    .match_run_base        (mutated_out.match_run_base),
    .match_run_length      (mutated_out.match_run_length),
    .match_run_right_row   (mutated_out.match_run_right_row),
    .match_run_code        (mutated_out.match_run_code),
    .match_ready           (match_ready),
    .record_valid          (mutated_out.record_valid),
    .record                (mutated_record),
    .record_room           (record_room),
    .config_record_pending (config_record_pending)
  );

  exception_queue u_mutated_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_valid     (mutated_out.record_valid),
    .core_record    (mutated_record),
    .core_room      (mutated_queue.core_room),
    .config_valid   (config_valid),
    .config_record  (config_record),
    .config_ready   (mutated_queue.config_ready),
    .config_pending (mutated_queue.config_pending),
    .exc_tdata      (mutated_queue.exc_tdata),
    .exc_tvalid     (mutated_queue.exc_tvalid),
    .exc_tlast      (mutated_queue.exc_tlast),
    .exc_tready     (exc_tready)
  );

  // OPENING RESET
  // The copies power up in unrelated states. Two clock edges in reset bring every register of both to the same
  // value, except the exception queue's output data, which follows one edge later. Section Resets of the
  // merge-join unit's interface holds rst_n low for at least four cycles, so every start that the block allows
  // is covered. From the third edge on, rst is as free as every other input.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk) begin
    if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always_comb begin
    if (reset_edges != 2'd3) begin
      assume (rst);
    end
  end

  // PROPERTY
  always_comb begin
    if (reset_edges >= 2'd2) begin
      assert (unchanged_out == mutated_out);
    end
    if (reset_edges == 2'd3) begin
      assert (unchanged_queue == mutated_queue);
    end
  end

  // INVARIANTS
  // The registers of both copies agree from the second edge on, so that the proof closes by induction. The one
  // exception is the left code of the exception record, which the mutation changes only in cycles that leave
  // record_valid low, and which must agree whenever record_valid is set. A register added to either module needs
  // its line here, or the induction step fails and the proof ends UNKNOWN.
  always_comb begin
    if (reset_edges >= 2'd2) begin
      assert (u_unchanged.mode == u_mutated.mode);
      assert (u_unchanged.end_sent == u_mutated.end_sent);
      assert (u_unchanged.overflow == u_mutated.overflow);
      assert (u_unchanged.overflow_report == u_mutated.overflow_report);
      assert (u_unchanged.run_key == u_mutated.run_key);
      assert (u_unchanged.run_length == u_mutated.run_length);
      assert (u_unchanged.run_count == u_mutated.run_count);
      assert (u_unchanged.run_base == u_mutated.run_base);
      assert (u_unchanged.write_pointer == u_mutated.write_pointer);
      assert (u_unchanged.occupancy == u_mutated.occupancy);
      assert (u_unchanged.stalled == u_mutated.stalled);
      assert (u_unchanged.right_passed == u_mutated.right_passed);
      assert (u_unchanged.head_sent == u_mutated.head_sent);
      assert (u_unchanged.carry_valid == u_mutated.carry_valid);
      assert (u_unchanged.carry_base == u_mutated.carry_base);
      assert (u_unchanged.carry_length == u_mutated.carry_length);
      assert (u_unchanged.carry_row == u_mutated.carry_row);
      assert (u_unchanged.carry_code == u_mutated.carry_code);
      assert (u_unchanged.record_type_q == u_mutated.record_type_q);
      assert (u_unchanged.record_right_code == u_mutated.record_right_code);
      assert (u_unchanged.record_row == u_mutated.record_row);
      assert (!u_unchanged.record_valid || u_unchanged.record_left_code == u_mutated.record_left_code);
      assert (u_unchanged_queue.count == u_mutated_queue.count);
      assert (u_unchanged_queue.write_pointer == u_mutated_queue.write_pointer);
      assert (u_unchanged_queue.read_pointer == u_mutated_queue.read_pointer);
      assert (u_unchanged_queue.entries == u_mutated_queue.entries);
      assert (u_unchanged_queue.exc_tvalid == u_mutated_queue.exc_tvalid);
    end
  end

endmodule
