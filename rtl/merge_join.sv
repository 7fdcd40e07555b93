// Dictionary-code merge-join unit.
module merge_join
  import merge_join_pkg::*;
#(
  parameter int RUN_DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  // LEFT STREAM
  input  logic [319:0] left_tdata,
  input  logic [4:0]   left_tuser,
  input  logic         left_tvalid,
  input  logic         left_tlast,
  output logic         left_tready,

  // RIGHT STREAM
  input  logic [319:0] right_tdata,
  input  logic [3:0]   right_tuser,
  input  logic         right_tvalid,
  input  logic         right_tlast,
  output logic         right_tready,

  // PAIR STREAM
  output logic [511:0] out_tdata,
  output logic [3:0]   out_tuser,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,

  // EXCEPTION CHANNEL
  output logic [127:0] exc_tdata,
  output logic         exc_tvalid,
  output logic         exc_tlast,
  input  logic         exc_tready,

  // TEST ACCESS PORT
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // SCAN
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int LEFT_WIDTH = 326;
  localparam int RIGHT_WIDTH = 325;
  localparam int LEFT_DEPTH = 4;
  localparam int RIGHT_DEPTH = 6;
  localparam int LEFT_STORED_BITS = CODE_BITS + ROW_BITS;
  localparam int RIGHT_ENTRY_BITS = $bits(right_entry_t);

  // RESET
  logic rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // INPUT SKID BUFFERS
  logic                   left_accept;
  logic                   left_allow;
  logic                   left_valid;
  logic [LEFT_WIDTH-1:0]  left_head;
  logic                   left_pop;
  logic                   right_accept;
  logic                   right_allow;
  logic                   right_valid;
  logic [RIGHT_WIDTH-1:0] right_head;
  logic                   right_pop;

  stream_input #(
    .WIDTH          (LEFT_WIDTH),
    .READY_AT_RESET (1'b1)
  ) u_left_input (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (left_tvalid),
    .in_data   ({left_tlast, left_tuser, left_tdata}),
    .in_ready  (left_tready),
    .in_accept (left_accept),
    .allow     (left_allow),
    .out_valid (left_valid),
    .out_data  (left_head),
    .out_pop   (left_pop)
  );

  stream_input #(
    .WIDTH          (RIGHT_WIDTH),
    .READY_AT_RESET (1'b0)
  ) u_right_input (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (right_tvalid),
    .in_data   ({right_tlast, right_tuser, right_tdata}),
    .in_ready  (right_tready),
    .in_accept (right_accept),
    .allow     (right_allow),
    .out_valid (right_valid),
    .out_data  (right_head),
    .out_pop   (right_pop)
  );

  // CONFIGURATION AND JOIN CONTROL
  logic                              left_push;
  logic [3:0]                        left_count;
  logic                              join_close;
  logic                              join_drain;
  logic [CODE_BITS-1:0]              tail_base;
  logic [MAP_BANKS-1:0]              config_map_ce;
  logic [7:0]                        config_map_addr;
  logic [MAP_BANKS*MAP_BITS-1:0]     config_map_wdata;
  logic [TAIL_STORES-1:0]            config_tail_ce;
  logic [7:0]                        config_tail_addr;
  logic [2*TAIL_BITS-1:0]            config_tail_wdata;
  logic                              config_record_valid;
  exception_t                        config_record;
  logic                              config_record_ready;
  logic                              bist_busy;
  logic                              march_start;
  logic                              datapath_quiet;

  config_decoder #(
    .LEFT_WINDOW_DEPTH (LEFT_DEPTH)
  ) u_config_decoder (
    .clk                (clk),
    .rst                (rst),
    .left_accept        (left_accept),
    .left_accept_config (left_tuser[4]),
    .left_accept_last   (left_tlast),
    .right_accept       (right_accept),
    .right_accept_last  (right_tlast),
    .left_allow         (left_allow),
    .right_allow        (right_allow),
    .left_ready         (left_tready),
    .head_valid         (left_valid),
    .head_data          (left_head[319:0]),
    .head_config        (left_head[324]),
    .head_last          (left_head[325]),
    .head_pop           (left_pop),
    .left_push          (left_push),
    .left_window_count  (left_count),
    .join_close         (join_close),
    .join_drain         (join_drain),
    .tail_base          (tail_base),
    .map_ce             (config_map_ce),
    .map_addr           (config_map_addr),
    .map_wdata          (config_map_wdata),
    .tail_ce            (config_tail_ce),
    .tail_addr          (config_tail_addr),
    .tail_wdata         (config_tail_wdata),
    .record_valid       (config_record_valid),
    .record             (config_record),
    .record_ready       (config_record_ready),
    .bist_busy          (bist_busy),
    .march_start        (march_start),
    .datapath_quiet     (datapath_quiet)
  );

  // LEFT WINDOW
  // The queue holds each left tuple's code and row. Its key is the code with a 1 appended, so it is formed at
  // the view and the lanes and not stored.
  tuple_t [LANES-1:0]                          left_tuples;
  logic [LANES-1:0][LEFT_STORED_BITS-1:0]      left_push_entries;
  logic [4:0][CODE_BITS-1:0]                   left_view_code;
  logic [4:0][KEY_BITS-1:0]                    left_view;
  logic [4:0]                                  left_view_valid;
  logic [4:0]                                  left_view_end;
  logic                                        left_lookahead_last;
  logic [LANES-1:0][LEFT_STORED_BITS-1:0]      left_stored_lanes;
  left_entry_t [LANES-1:0]                     left_lanes;
  logic [3:0]                                  left_consume;

  assign left_tuples = left_head[319:0];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      left_push_entries[i] = {left_tuples[i].code, left_tuples[i].row};
    end
    for (int i = 0; i < 5; i++) begin
      left_view[i] = {left_view_code[i], 1'b1};
    end
    for (int i = 0; i < LANES; i++) begin
      left_lanes[i].key = {left_stored_lanes[i][LEFT_STORED_BITS-1 -: CODE_BITS], 1'b1};
      left_lanes[i].code = left_stored_lanes[i][LEFT_STORED_BITS-1 -: CODE_BITS];
      left_lanes[i].row = left_stored_lanes[i][ROW_BITS-1:0];
    end
  end

  head_window #(
    .WIDTH          (LEFT_STORED_BITS),
    .FAST_BITS      (CODE_BITS),
    .DEPTH          (LEFT_DEPTH),
    .LOOKAHEAD_LAST (1'b1)
  ) u_left_window (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clear               (join_close),
    .push                (left_push),
    .push_entries        (left_push_entries),
    .push_mask           (left_head[323:320]),
    .push_last           (left_head[325]),
    .count               (left_count),
    .consume             (left_consume),
    .view_fast           (left_view_code),
    .view_valid          (left_view_valid),
    .view_end            (left_view_end),
    .view_lookahead_last (left_lookahead_last),
    .lane_entries        (left_stored_lanes),
    .probe_fast          (),
    .probe_valid         (),
    .probe_next_fast     (),
    .probe_next_valid    (),
    .probe_pairless      (1'b0)
  );

  // MAP LOOKUP
  logic [3:0]                          right_count;
  logic [MAP_BANKS-1:0]                read_ce;
  logic [MAP_BANKS-1:0][7:0]           read_addr;
  logic                                issue_valid;
  logic                                issue_final;
  logic [LANES-1:0][MAP_BANKS-1:0]     issue_select;
  logic [LANES-1:0]                    issue_held;
  logic [LANES-1:0]                    issue_out_of_range;
  tuple_t [LANES-1:0]                  issue_tuples;
  logic [LANES-1:0]                    issue_mask;
  logic                                issue_last;
  logic [MAP_BANKS-1:0][MAP_BITS-1:0]  map_rdata;
  logic [MAP_BANKS-1:0]                map_fail;
  logic [BIST_MEMORIES-1:0]            memory_fail;

  bank_scheduler #(
    .WINDOW_DEPTH (RIGHT_DEPTH)
  ) u_bank_scheduler (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .beat_valid         (right_valid),
    .beat_tuples        (right_head[319:0]),
    .beat_mask          (right_head[323:320]),
    .beat_last          (right_head[324]),
    .beat_pop           (right_pop),
    .window_count       (right_count),
    .map_ce             (read_ce),
    .map_addr           (read_addr),
    .issue_valid        (issue_valid),
    .issue_final        (issue_final),
    .issue_select       (issue_select),
    .issue_held         (issue_held),
    .issue_out_of_range (issue_out_of_range),
    .issue_tuples       (issue_tuples),
    .issue_mask         (issue_mask),
    .issue_last         (issue_last)
  );

  // MEMORY BIST SIGNALS
  logic        bist_select;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_expect;
  logic [3:0]  bist_control;
  logic [31:0] bist_status;

  // MAP BANKS
  // Configuration writes and lookups share the datapath port. They never meet, because configuration beats
  // are written only while no join is open and right beats are taken only while one is. The address select
  // is the scheduler's registered enable, which keeps the configuration decode off the address pins.
  for (genvar b = 0; b < MAP_BANKS; b++) begin : g_map
    map_bank u_map_bank (
      .clk          (clk),
      .rst          (rst),
      .ce           (read_ce[b] | config_map_ce[b]),
      .we           (config_map_ce[b]),
      .addr         (read_ce[b] ? read_addr[b] : config_map_addr),
      .wdata        (config_map_wdata[b*MAP_BITS +: MAP_BITS]),
      .rdata        (map_rdata[b]),
      .bist_select  (bist_select),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_fail    (map_fail[b])
    );
  end

  // CROSSBAR AND RIGHT WINDOW
  logic                                right_push;
  right_entry_t [LANES-1:0]            right_push_entries;
  logic [LANES-1:0]                    right_push_mask;
  logic                                right_push_last;
  logic [4:0][KEY_BITS+1:0]            right_view;
  logic [4:0]                          right_view_valid;
  logic [4:0]                          right_view_end;
  right_entry_t [LANES-1:0]            right_lanes;
  logic [3:0][KEY_BITS+1:0]            right_probe_fast;
  logic [3:0]                          right_probe_valid;
  logic                                right_probe_pairless;
  logic [KEY_BITS+1:0]                 right_probe_next_fast;
  logic                                right_probe_next_valid;
  logic [3:0]                          right_consume;

  map_crossbar u_map_crossbar (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid),
    .issue_final        (issue_final),
    .issue_select       (issue_select),
    .issue_held         (issue_held),
    .issue_out_of_range (issue_out_of_range),
    .issue_tuples       (issue_tuples),
    .issue_mask         (issue_mask),
    .issue_last         (issue_last),
    .bank_rdata         (map_rdata),
    .push               (right_push),
    .push_entries       (right_push_entries),
    .push_mask          (right_push_mask),
    .push_last          (right_push_last)
  );

  head_window #(
    .WIDTH         (RIGHT_ENTRY_BITS),
    .FAST_BITS     (KEY_BITS + 2),
    .DEPTH         (RIGHT_DEPTH),
    .DROP_PAIRLESS (1'b1)
  ) u_right_window (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .clear               (join_close),
    .push                (right_push),
    .push_entries        (right_push_entries),
    .push_mask           (right_push_mask),
    .push_last           (right_push_last),
    .count               (right_count),
    .consume             (right_consume),
    .view_fast           (right_view),
    .view_valid          (right_view_valid),
    .view_end            (right_view_end),
    .view_lookahead_last (),
    .lane_entries        (right_lanes),
    .probe_fast          (right_probe_fast),
    .probe_valid         (right_probe_valid),
    .probe_next_fast     (right_probe_next_fast),
    .probe_next_valid    (right_probe_next_valid),
    .probe_pairless      (right_probe_pairless)
  );

  // MERGE
  logic [3:0]                   run_write;
  logic [5:0]                   run_write_base;
  logic [3:0][ROW_BITS-1:0]     run_write_rows;
  logic [3:0][5:0]              run_read_index;
  logic [3:0][ROW_BITS-1:0]     run_read_rows;
  logic [5:0]                   run_free_count;
  logic                         prefix_request;
  logic [SLOT_BITS-1:0]         prefix_left_slot;
  logic [SLOT_BITS-1:0]         prefix_right_slot;
  logic                         prefix_busy;
  logic                         prefix_result_valid;
  logic                         prefix_right_less;
  logic                         prefix_tie;
  logic                         prefix_taken;
  logic                         match_valid;
  logic                         match_last;
  logic [15:0]                  match_pairs;
  logic [3:0][ROW_BITS-1:0]     match_left_row;
  logic [3:0][CODE_BITS-1:0]    match_left_code;
  logic [3:0][ROW_BITS-1:0]     match_right_row;
  logic                         match_run_pairs;
  logic                         match_run_free;
  logic [5:0]                   match_run_base;
  logic [4:0]                   match_run_length;
  logic [ROW_BITS-1:0]          match_run_right_row;
  logic [CODE_BITS-1:0]         match_run_code;
  logic                         match_ready;
  logic                         core_record_valid;
  exception_t                   core_record;
  logic                         core_record_room;
  logic                         config_record_pending;

  merge_core #(
    .RUN_DEPTH (RUN_DEPTH)
  ) u_merge_core (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .clear                  (join_close),
    .join_drain             (join_drain),
    .tail_base              (tail_base),
    .left_view              (left_view),
    .left_valid             (left_view_valid),
    .left_end               (left_view_end),
    .left_lookahead_last    (left_lookahead_last),
    .left_lanes             (left_lanes),
    .left_consume           (left_consume),
    .right_view             (right_view),
    .right_valid            (right_view_valid),
    .right_end              (right_view_end),
    .right_lanes            (right_lanes),
    .right_consume          (right_consume),
    .right_probe_fast       (right_probe_fast),
    .right_probe_valid      (right_probe_valid),
    .right_probe_next_fast  (right_probe_next_fast),
    .right_probe_next_valid (right_probe_next_valid),
    .right_probe_pairless   (right_probe_pairless),
    .run_write              (run_write),
    .run_write_base         (run_write_base),
    .run_write_rows         (run_write_rows),
    .run_free_count         (run_free_count),
    .prefix_request         (prefix_request),
    .prefix_left_slot       (prefix_left_slot),
    .prefix_right_slot      (prefix_right_slot),
    .prefix_busy            (prefix_busy),
    .prefix_result_valid    (prefix_result_valid),
    .prefix_right_less      (prefix_right_less),
    .prefix_tie             (prefix_tie),
    .prefix_taken           (prefix_taken),
    .match_valid            (match_valid),
    .match_last             (match_last),
    .match_pairs            (match_pairs),
    .match_left_row         (match_left_row),
    .match_left_code        (match_left_code),
    .match_right_row        (match_right_row),
    .match_run_pairs        (match_run_pairs),
    .match_run_free         (match_run_free),
    .match_run_base         (match_run_base),
    .match_run_length       (match_run_length),
    .match_run_right_row    (match_run_right_row),
    .match_run_code         (match_run_code),
    .match_ready            (match_ready),
    .record_valid           (core_record_valid),
    .record                 (core_record),
    .record_room            (core_record_room),
    .config_record_pending  (config_record_pending)
  );

  run_buffer u_run_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (run_write),
    .write_base (run_write_base),
    .write_rows (run_write_rows),
    .read_index (run_read_index),
    .read_rows  (run_read_rows)
  );

  // PREFIX COMPARE AND TAIL STORES
  logic [TAIL_STORES-1:0]                read_tail_ce;
  logic [TAIL_STORES-1:0][7:0]           read_tail_addr;
  logic [TAIL_STORES-1:0][TAIL_BITS-1:0] tail_rdata;
  logic [TAIL_STORES-1:0]                tail_fail;

  prefix_compare u_prefix_compare (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .request      (prefix_request),
    .left_slot    (prefix_left_slot),
    .right_slot   (prefix_right_slot),
    .busy         (prefix_busy),
    .result_valid (prefix_result_valid),
    .right_less   (prefix_right_less),
    .tie          (prefix_tie),
    .taken        (prefix_taken),
    .tail_ce      (read_tail_ce),
    .tail_addr    (read_tail_addr),
    .tail_rdata   (tail_rdata)
  );

  // Store 0 and 1 hold the left even and odd slots, 2 and 3 the right ones. The port is shared as for the maps.
  for (genvar s = 0; s < TAIL_STORES; s++) begin : g_tail
    tail_store u_tail_store (
      .clk          (clk),
      .rst          (rst),
      .ce           (read_tail_ce[s] | config_tail_ce[s]),
      .we           (config_tail_ce[s]),
      .addr         (config_tail_ce[s] ? config_tail_addr : read_tail_addr[s]),
      .wdata        (config_tail_wdata[(s%2)*TAIL_BITS +: TAIL_BITS]),
      .rdata        (tail_rdata[s]),
      .bist_select  (bist_select),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_fail    (tail_fail[s])
    );
  end

  // PAIR OUTPUT
  logic                  pair_valid;
  logic                  pair_last;
  logic [2:0]            pair_count;
  pair_t [3:0]           pair_data;
  logic                  pair_run_pairs;
  logic                  pair_run_free;
  logic [5:0]            pair_run_base;
  logic [4:0]            pair_run_length;
  logic [ROW_BITS-1:0]   pair_run_right_row;
  logic [CODE_BITS-1:0]  pair_run_code;
  logic [1:0]            pair_skip;
  logic                  pair_ready;
  logic                  third_valid;
  logic                  third_last;
  logic [2:0]            third_count;
  pair_t [3:0]           third_data;
  logic                  third_run_pairs;
  logic                  third_run_free;
  logic [5:0]            third_run_base;
  logic [4:0]            third_run_length;
  logic [ROW_BITS-1:0]   third_run_right_row;
  logic [CODE_BITS-1:0]  third_run_code;
  logic                  third_taken;
  logic [2:0]            third_sent;
  logic                  third_done;

  pair_emitter u_pair_emitter (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .match_valid         (match_valid),
    .match_last          (match_last),
    .match_pairs         (match_pairs),
    .match_left_row      (match_left_row),
    .match_left_code     (match_left_code),
    .match_right_row     (match_right_row),
    .match_run_pairs     (match_run_pairs),
    .match_run_free      (match_run_free),
    .match_run_base      (match_run_base),
    .match_run_length    (match_run_length),
    .match_run_right_row (match_run_right_row),
    .match_run_code      (match_run_code),
    .match_ready         (match_ready),
    .pair_valid          (pair_valid),
    .pair_last           (pair_last),
    .pair_count          (pair_count),
    .pair_data           (pair_data),
    .pair_run_pairs      (pair_run_pairs),
    .pair_run_free       (pair_run_free),
    .pair_run_base       (pair_run_base),
    .pair_run_length     (pair_run_length),
    .pair_run_right_row  (pair_run_right_row),
    .pair_run_code       (pair_run_code),
    .pair_skip           (pair_skip),
    .pair_ready          (pair_ready),
    .third_valid         (third_valid),
    .third_last          (third_last),
    .third_count         (third_count),
    .third_data          (third_data),
    .third_run_pairs     (third_run_pairs),
    .third_run_free      (third_run_free),
    .third_run_base      (third_run_base),
    .third_run_length    (third_run_length),
    .third_run_right_row (third_run_right_row),
    .third_run_code      (third_run_code),
    .third_taken         (third_taken),
    .third_sent          (third_sent),
    .third_done          (third_done)
  );

  output_packer u_output_packer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pair_valid          (pair_valid),
    .pair_last           (pair_last),
    .pair_count          (pair_count),
    .pair_data           (pair_data),
    .pair_run_pairs      (pair_run_pairs),
    .pair_run_free       (pair_run_free),
    .pair_run_base       (pair_run_base),
    .pair_run_length     (pair_run_length),
    .pair_run_right_row  (pair_run_right_row),
    .pair_run_code       (pair_run_code),
    .pair_skip           (pair_skip),
    .pair_ready          (pair_ready),
    .third_valid         (third_valid),
    .third_last          (third_last),
    .third_count         (third_count),
    .third_data          (third_data),
    .third_run_pairs     (third_run_pairs),
    .third_run_free      (third_run_free),
    .third_run_base      (third_run_base),
    .third_run_length    (third_run_length),
    .third_run_right_row (third_run_right_row),
    .third_run_code      (third_run_code),
    .third_taken         (third_taken),
    .third_sent          (third_sent),
    .third_done          (third_done),
    .read_index          (run_read_index),
    .read_rows           (run_read_rows),
    .free_count          (run_free_count),
    .out_tdata           (out_tdata),
    .out_tuser           (out_tuser),
    .out_tvalid          (out_tvalid),
    .out_tlast           (out_tlast),
    .out_tready          (out_tready),
    .join_close          (join_close)
  );

  // EXCEPTIONS
  exception_queue u_exception_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .core_valid     (core_record_valid),
    .core_record    (core_record),
    .core_room      (core_record_room),
    .config_valid   (config_record_valid),
    .config_record  (config_record),
    .config_ready   (config_record_ready),
    .config_pending (config_record_pending),
    .exc_tdata      (exc_tdata),
    .exc_tvalid     (exc_tvalid),
    .exc_tlast      (exc_tlast),
    .exc_tready     (exc_tready)
  );

  // MEMORY BIST AND TAP
  assign memory_fail = {tail_fail, map_fail};

  mbist_controller u_mbist_controller (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bist_control   (bist_control),
    .datapath_quiet (datapath_quiet),
    .bist_fail      (memory_fail),
    .bist_busy      (bist_busy),
    .march_start    (march_start),
    .bist_select    (bist_select),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_compare   (bist_compare),
    .bist_expect    (bist_expect),
    .bist_status    (bist_status)
  );

  tap_controller u_tap_controller (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_control (bist_control),
    .bist_status  (bist_status)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
