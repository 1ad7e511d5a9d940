// Reorder memory, queue table and per-flow summaries of one plane
//
// Memory and table are single-port and are used in two-cycle slots, either by a receive write
// or by a release read. A release read starts when the arbiter grants a flow whose head here
// matches while the release enable is high, and a waiting receive write takes the next slot that
// is not already in its second cycle. The summary flops
// per flow (count, head pointer, head sequence) let both sides work without a table read, and
// a registered match flag tells the release unit which heads equal their expected sequence.
module mru_reorder
  import mru_pkg::*;
#(
  parameter int FLOWS = 32
) (
  input  logic                      clk,
  input  logic                      reset,

  input  logic [FLOWS*SEQ_BITS-1:0] expected,
  input  logic [FLOWS-1:0]          expected_step,

  // release read
  input  logic [FLOWS-1:0]          read_grant,
  input  logic                      read_enable,
  output logic                      read_start,
  output logic [BEAT_BITS-1:0]      read_data,
  output logic [1:0]                read_gap,

  // receive write
  input  logic                      write_request,
  input  logic [FLOW_BITS-1:0]      write_flow,
  input  logic [SEQ_BITS-1:0]       write_seq,
  input  logic                      write_commit,
  input  logic [BEAT_BITS-1:0]      write_data,
  output logic                      write_start,
  output logic                      write_full,

  // summary state for the release unit
  output logic [FLOWS-1:0]          head_match,
  output logic [FLOWS-1:0]          queued,
  output logic                      any_queued,

  output logic                      gate_share
);

  localparam int ROW_BITS = 46;

  logic [2:0]           count [FLOWS];
  logic [1:0]           head_pointer [FLOWS];
  logic [SEQ_BITS-1:0]  head_seq [FLOWS];
  logic [2:0]           count_next [FLOWS];
  logic [1:0]           head_pointer_next [FLOWS];
  logic [SEQ_BITS-1:0]  head_seq_next [FLOWS];

  logic                 busy;
  logic                 reading;
  logic                 writing;
  logic [FLOW_BITS-1:0] slot_flow;
  logic [1:0]           slot_pointer;
  logic [SEQ_BITS-1:0]  slot_seq;

  logic                 write_flow_ok;
  logic [1:0]           write_tail;
  (* keep *) logic [FLOWS-1:0] read_ready;
  (* keep *) logic [FLOWS-1:0] read_select;
  (* keep *) logic [FLOW_BITS-1:0] read_flow;
  (* keep *) logic [1:0] read_pointer;
  logic                 write_memory;
  logic                 write_first;
  logic                 write_second_commit;
  (* keep *) logic      memory_enable_idle;
  (* keep *) logic      memory_write_idle;
  (* keep *) logic [7:0] write_address;
  (* keep *) logic      table_enable_idle;
  (* keep *) logic [FLOW_BITS-1:0] write_table_address;

  logic                 memory_enable;
  logic                 memory_write;
  logic [7:0]           memory_address;
  logic                 table_enable;
  logic                 table_write;
  logic [FLOW_BITS-1:0] table_address;
  logic [ROW_BITS-1:0]  table_read_data;
  logic [ROW_BITS-1:0]  table_write_data;

  logic                 pop;
  logic                 push;
  logic [2:0]           slot_count;
  logic [SEQ_BITS-1:0]  slot_expected;
  logic [WINDOW-1:0]    row_match;
  logic                 pop_match;
  logic                 push_match;
  logic [1:0]           next_head_slot;
  logic [SEQ_BITS-1:0]  next_head_seq;

  // write side lookups
  // A queue holds at most four cells, so bit 2 of the count marks a full queue.
  assign write_flow_ok = 32'(write_flow) < FLOWS;

  always_comb begin
    write_full = 1'b0;
    write_tail = 2'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (write_flow == FLOW_BITS'(f)) begin
        write_full = count[f][2];
        write_tail = head_pointer[f] + count[f][1:0];
      end
    end
  end

  // release read
  // The arbiter's grant meets this plane's match flags and its release enable, which holds only
  // while the plane is not busy. The head row address then comes out of one AND-OR, and
  // read_start is the last select everywhere below. Everything that does not wait for the grant
  // is a kept net, so that synthesis leaves only the AND, the OR trees and the last select
  // behind the grant (u_rxP.release_free to u_reorderP.u_mem.u_ram/addr_in).
  assign read_ready = head_match & {FLOWS{read_enable}};
  assign read_select = read_grant & read_ready;
  assign read_start = read_select != '0;

  always_comb begin
    read_flow = '0;
    read_pointer = 2'd0;
    for (int f = 0; f < FLOWS; f++) begin
      read_flow = read_flow | (FLOW_BITS'(f) & {FLOW_BITS{read_select[f]}});
      read_pointer = read_pointer | (head_pointer[f] & {2{read_select[f]}});
    end
  end

  // slot ownership
  assign write_first = write_request & ~busy;
  assign write_second_commit = writing & write_commit;
  assign write_start = write_first & ~read_start;
  assign write_memory = write_flow_ok & ~write_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
    end else begin
      busy <= ~busy & (read_start | write_request);
      reading <= read_start;
      writing <= write_start;
    end
  end

  always_ff @(posedge clk) begin
    if (~busy) begin
      slot_flow <= read_start ? read_flow : write_flow;
      slot_pointer <= read_start ? read_pointer : write_tail;
      slot_seq <= write_seq;
    end
  end

  // reorder memory, row {flow, slot, beat}
  assign memory_enable_idle = reading | write_second_commit | write_first;
  assign memory_write_idle = write_second_commit | (write_first & write_memory);
  assign write_address = busy ? {slot_flow, slot_pointer, 1'b1} : {write_flow, write_tail, 1'b0};
  assign memory_enable = read_start | memory_enable_idle;
  assign memory_write = read_start ? write_second_commit : memory_write_idle;
  assign memory_address = read_start ? {read_flow, read_pointer, 1'b0} : write_address;

  mru_ram_256x256 u_mem (
    .clk          (clk),
    .chip_enable  (memory_enable),
    .write_enable (memory_write),
    .address      (memory_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  assign read_gap = read_data[PLANE_SEQ_LSB +: 2];

  // queue table, row = flow
  assign table_enable_idle = write_second_commit | write_first;
  assign write_table_address = busy ? slot_flow : write_flow;
  assign table_enable = read_start | table_enable_idle;
  assign table_write = write_second_commit;
  assign table_address = read_start ? read_flow : write_table_address;

  // Each slot takes a constant part-select. A variable one becomes a shift by a negative amount
  // in the synthesized netlist, which Verilator evaluates wrongly.
  always_comb begin
    table_write_data = '0;
    for (int slot = 0; slot < WINDOW; slot++) begin
      table_write_data[slot*SEQ_BITS +: SEQ_BITS] = (slot_pointer == 2'(slot)) ? slot_seq
                                                  : table_read_data[slot*SEQ_BITS +: SEQ_BITS];
    end
  end

  mru_ram_32x46 u_table (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // summary update in the second cycle of a slot
  assign pop = reading;
  assign push = write_second_commit;

  assign next_head_slot = slot_pointer + 2'd1;
  assign next_head_seq = table_read_data[next_head_slot * SEQ_BITS +: SEQ_BITS];

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      count_next[f] = count[f];
      head_pointer_next[f] = head_pointer[f];
      head_seq_next[f] = head_seq[f];
      if (slot_flow == FLOW_BITS'(f)) begin
        if (pop) begin
          count_next[f] = count[f] - 3'd1;
          head_pointer_next[f] = head_pointer[f] + 2'd1;
          if (count[f] != 3'd1) begin
            head_seq_next[f] = next_head_seq;
          end
        end else if (push) begin
          count_next[f] = count[f] + 3'd1;
          if (count[f] == 3'd0) begin
            head_seq_next[f] = slot_seq;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int f = 0; f < FLOWS; f++) begin
        count[f] <= 3'd0;
        head_pointer[f] <= 2'd0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        count[f] <= count_next[f];
        head_pointer[f] <= head_pointer_next[f];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      head_seq[f] <= head_seq_next[f];
    end
  end

  // Match flags are computed from the summary as it will be after this edge and from E as it is
  // now. A flow whose E steps at the same edge gets no flag for one cycle, since its flag was
  // computed against the old E. The flow that is updated gets its own comparators, one for a pop
  // (late table data) and one for a push into an empty queue, and the slot kind only picks
  // between finished results. A push behind a head leaves the head and its flag as they are.
  always_comb begin
    slot_expected = '0;
    slot_count = 3'd0;
    for (int f = 0; f < FLOWS; f++) begin
      if (slot_flow == FLOW_BITS'(f)) begin
        slot_expected = expected[f*SEQ_BITS +: SEQ_BITS];
        slot_count = count[f];
      end
    end
  end

  // Every sequence of the table row is compared at once, so the late table data does not wait
  // for the next-head select.
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      row_match[i] = table_read_data[i*SEQ_BITS +: SEQ_BITS] == slot_expected;
    end
  end

  assign pop_match = (slot_count != 3'd1) & row_match[next_head_slot];
  assign push_match = slot_seq == slot_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_match <= '0;
      any_queued <= 1'b0;
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (expected_step[f]) begin
          head_match[f] <= 1'b0;
        end else if (pop & (slot_flow == FLOW_BITS'(f))) begin
          head_match[f] <= pop_match;
        end else if (push & (slot_flow == FLOW_BITS'(f)) & (slot_count == 3'd0)) begin
          head_match[f] <= push_match;
        end else begin
          head_match[f] <= (count[f] != 3'd0) & (head_seq[f] == expected[f*SEQ_BITS +: SEQ_BITS]);
        end
      end
      any_queued <= 1'b0;
      for (int f = 0; f < FLOWS; f++) begin
        if (count_next[f] != 3'd0) begin
          any_queued <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      queued[f] = count[f] != 3'd0;
    end
  end

  assign gate_share = busy | any_queued;

endmodule
