// Queue of exception records from the merge core and the configuration decoder, with the east output register.
module exception_queue
  import merge_join_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          core_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  exception_t    core_record,      // reserved field not stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          core_room,
  input  logic          config_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  exception_t    config_record,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          config_ready,
  output logic          config_pending,
  output logic [127:0]  exc_tdata,
  output logic          exc_tvalid,
  output logic          exc_tlast,
  input  logic          exc_tready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // ROOM
  // A core record is written the cycle after its decision, a configuration record at once and only while no core
  // write is in flight. A core decision therefore counts the core write in flight (core_valid) or the configuration
  // write of its own cycle, which config_valid implies whenever an entry is free, and either source can take the
  // last entry.
  logic [POINTER_BITS:0] count;

  assign core_room = core_valid || config_valid ? count <= (POINTER_BITS+1)'(DEPTH - 2)
                                                : count <= (POINTER_BITS+1)'(DEPTH - 1);
  assign config_ready = !core_valid && count <= (POINTER_BITS+1)'(DEPTH - 1);
  assign config_pending = config_valid;

  // WRITES
  logic                      write;
  logic [115:0]              write_data;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic                      read;
  logic [DEPTH-1:0]          entry_load;

  always_comb begin
    write = core_valid || config_valid && config_ready;
    if (core_valid) begin
      write_data = {core_record.record_type, core_record.left_code, core_record.right_code, core_record.row};
    end else begin
      write_data = {config_record.record_type, config_record.left_code, config_record.right_code, config_record.row};
    end
    for (int e = 0; e < DEPTH; e++) begin
      entry_load[e] = write && write_pointer == POINTER_BITS'(e);
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][115:0] entries;
  logic [DEPTH-1:0]        entry_clock;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[e]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[e])
    );

    logic [115:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= write_data;
    end

    assign entries[e] = stored;
  end

  // POINTERS
  logic out_load;

  assign out_load = !exc_tvalid || exc_tready;
  assign read = out_load && count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + (POINTER_BITS+1)'(write) - (POINTER_BITS+1)'(read);
      if (write) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (read) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // OUTPUT REGISTER
  logic out_clock;

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (read),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      exc_tvalid <= 1'b0;
    end else if (out_load) begin
      exc_tvalid <= count != '0;
    end
  end

  logic [115:0] head;

  assign head = entries[read_pointer];

  always_ff @(posedge out_clock) begin
    exc_tdata[127:60] <= head[115:48];
    exc_tdata[ROW_BITS-1:0] <= head[ROW_BITS-1:0];
  end

  // Every record is a whole packet, so tlast follows tvalid.
  assign exc_tdata[59:48] = '0;
  assign exc_tlast = exc_tvalid;

endmodule
