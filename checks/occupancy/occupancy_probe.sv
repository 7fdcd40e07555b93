// Simulation-only probes of queue and ring levels, and a digest of everything seen at the unit's outputs.

// LEVEL PROBE
// Counts the cycles out of reset at each level, and separately the cycles in which a writer offers an entry.
module occupancy_probe #(
  parameter string NAME = "",
  parameter int    LIMIT = 8
) (
  input logic       clk,
  input logic       rst,
  input logic [7:0] level,
  input logic       offered
);

  longint unsigned cycles [0:LIMIT];
  longint unsigned offers [0:LIMIT];
  int              highest = 0;
  int              highest_offered = 0;
  bit              overrange = 0;

  initial begin
    for (int i = 0; i <= LIMIT; i++) begin
      cycles[i] = 0;
      offers[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
    end else if ($isunknown(level) || int'(level) > LIMIT) begin
      overrange = 1;
    end else begin
      cycles[level]++;
      if (int'(level) > highest) highest = int'(level);
      if (offered === 1'b1) begin
        offers[level]++;
        if (int'(level) > highest_offered) highest_offered = int'(level);
      end
    end
  end

  final begin
    string line;
    line = $sformatf("OCCUPANCY %s %m limit %0d max %0d max_offered %0d overrange %0d cycles", NAME, LIMIT, highest,
                     highest_offered, overrange);
    for (int i = 0; i <= LIMIT; i++) line = {line, $sformatf(" %0d", cycles[i])};
    line = {line, " offered"};
    for (int i = 0; i <= LIMIT; i++) line = {line, $sformatf(" %0d", offers[i])};
    $display("%s", line);
  end

endmodule

// PORT DIGEST
// A running hash, taken every cycle out of reset, of the valid, ready and last signals and of the data of every
// beat that is valid. Two designs that give the same digest on a run behaved the same at the ports, cycle by cycle.
module port_digest (
  input logic         clk,
  input logic         rst,
  input logic         left_tready,
  input logic         right_tready,
  input logic         out_tvalid,
  input logic [511:0] out_tdata,
  input logic [3:0]   out_tuser,
  input logic         out_tlast,
  input logic         exc_tvalid,
  input logic [127:0] exc_tdata,
  input logic         exc_tlast,
  input logic         tdo
);

  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01b3;

  logic [63:0]     digest = 64'hcbf2_9ce4_8422_2325;
  longint unsigned cycles = 0;
  longint unsigned out_beats = 0;
  longint unsigned exc_beats = 0;
  bit              unknown = 0;

  function automatic logic [63:0] mix(input logic [63:0] state, input logic [63:0] word);
    return (state ^ word) * PRIME;
  endfunction

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      logic [63:0] state;
      state = mix(digest, {55'd0, tdo, exc_tlast, exc_tvalid, out_tlast, out_tuser, out_tvalid, right_tready,
                           left_tready});
      if (out_tvalid === 1'b1) begin
        for (int w = 0; w < 8; w++) state = mix(state, out_tdata[64*w +: 64]);
        out_beats++;
      end
      if (exc_tvalid === 1'b1) begin
        for (int w = 0; w < 2; w++) state = mix(state, exc_tdata[64*w +: 64]);
        exc_beats++;
      end
      if ($isunknown(state)) unknown = 1;
      digest = state;
      cycles++;
    end
  end

  final begin
    $display("PORT DIGEST %016h cycles %0d out_beats %0d exc_beats %0d unknown %0d", digest, cycles, out_beats,
             exc_beats, unknown);
  end

endmodule

// BINDINGS
bind pair_emitter occupancy_probe #(.NAME("record_queue"), .LIMIT(8)) record_queue_probe (
  .clk(clk), .rst(rst), .level({5'd0, queue_count}), .offered(match_valid));

bind merge_core occupancy_probe #(.NAME("run_ring"), .LIMIT(63)) run_ring_probe (
  .clk(clk), .rst(rst), .level({2'd0, occupancy}), .offered(1'b0));

bind head_window occupancy_probe #(.NAME("window"), .LIMIT(15)) window_probe (
  .clk(clk), .rst(rst), .level({4'd0, count}), .offered(push));

bind exception_queue occupancy_probe #(.NAME("exception_queue"), .LIMIT(15)) exception_probe (
  .clk(clk), .rst(rst), .level(8'(count)), .offered(write));

bind output_packer occupancy_probe #(.NAME("output_skid"), .LIMIT(1)) output_skid_probe (
  .clk(clk), .rst(rst), .level({7'd0, skid_valid}), .offered(1'b0));

bind merge_join port_digest digest_probe (
  .clk(clk), .rst(rst), .left_tready(left_tready), .right_tready(right_tready), .out_tvalid(out_tvalid),
  .out_tdata(out_tdata), .out_tuser(out_tuser), .out_tlast(out_tlast), .exc_tvalid(exc_tvalid),
  .exc_tdata(exc_tdata), .exc_tlast(exc_tlast), .tdo(tdo));
