// Map bank outputs to right lanes, forming the right window's entries.
module map_crossbar
  import merge_join_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  // ISSUED READS
  input  logic                                 issue_valid,
  input  logic                                 issue_final,
  input  logic [LANES-1:0][MAP_BANKS-1:0]      issue_select,
  input  logic [LANES-1:0]                     issue_held,
  input  logic [LANES-1:0]                     issue_out_of_range,
  input  tuple_t [LANES-1:0]                   issue_tuples,
  input  logic [LANES-1:0]                     issue_mask,
  input  logic                                 issue_last,

  // MAP READ DATA
  input  logic [MAP_BANKS-1:0][MAP_BITS-1:0]   bank_rdata,

  // RIGHT WINDOW PUSH
  output logic                                 push,
  output right_entry_t [LANES-1:0]             push_entries,
  output logic [LANES-1:0]                     push_mask,
  output logic                                 push_last
);

  logic                                valid_q;
  logic                                final_q;
  logic [LANES-1:0][MAP_BANKS-1:0]     select_q;
  logic [LANES-1:0]                    held_q;
  logic [LANES-1:0]                    out_of_range_q;
  tuple_t [LANES-1:0]                  tuples_q;
  logic [LANES-1:0]                    mask_q;
  logic                                last_q;
  logic [LANES-1:0][MAP_BITS-1:0]      lane_data;
  logic                                stage_clk;

  // READ STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      final_q <= 1'b0;
    end else begin
      valid_q <= issue_valid;
      final_q <= issue_final;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    select_q <= issue_select;
    held_q <= issue_held;
    out_of_range_q <= issue_out_of_range;
    tuples_q <= issue_tuples;
    mask_q <= issue_mask;
    last_q <= issue_last;
  end

  // LANE SELECT AND HOLD
  // The macro's data is valid in this cycle only. The selects are one-hot registers, so each lane is one AND-OR
  // level over the eight banks and its own hold register. Lanes read before the beat's last read cycle keep
  // their data in the hold register until the beat is pushed.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [MAP_BITS-1:0] hold_q;
    logic                capture;
    logic                hold_clk;

    always_comb begin
      lane_data[i] = held_q[i] ? hold_q : '0;
      for (int b = 0; b < MAP_BANKS; b++) begin
        lane_data[i] = lane_data[i] | (select_q[i][b] ? bank_rdata[b] : '0);
      end
    end

    assign capture = valid_q & ~final_q & (|select_q[i]);

    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (capture),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= lane_data[i];
    end
  end

  // ENTRY FORMATION
  // An exact left code L gives key 2L+1 and an absent one 2L, so the key is the entry's value with the exact bit
  // appended.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      push_entries[i].key = {lane_data[i][31:0], lane_data[i][33:32] == MAP_EXACT};
      push_entries[i].code = tuples_q[i].code;
      push_entries[i].row = tuples_q[i].row;
      push_entries[i].out_of_range = out_of_range_q[i];
      if (out_of_range_q[i] || lane_data[i][33:32] == MAP_INVALID) begin
        push_entries[i].kind = RIGHT_ERROR;
      end else if (lane_data[i][33:32] == MAP_UNMAPPED) begin
        push_entries[i].kind = RIGHT_UNMAPPED;
      end else begin
        push_entries[i].kind = RIGHT_MAPPED;
      end
    end
  end

  // PUSH
  assign push = valid_q & final_q;
  assign push_mask = mask_q;
  assign push_last = last_q;

endmodule
