// Context table unit test

`timescale 1ns / 1ps

module mct_context_table_tb;

  import mct_pkg::*;

  logic clk = 1'b0;
  logic reset_logic_q = 1'b1;
  int   cycle = 0;
  int   errors = 0;

  always #0.5555 clk = !clk;

  logic                      issue_valid_q = 1'b0;
  logic                      issue_store_q = 1'b0;
  logic                      issue_acquire_q = 1'b0;
  logic [LOAD_ID_BITS-1:0]   issue_id_q = '0;
  logic [WAVEFRONT_BITS-1:0] issue_wavefront_q = '0;
  logic [EPOCH_BITS-1:0]     issue_epoch_q = '0;
  logic [DEST_BITS-1:0]      issue_dest_q = '0;
  logic [SLOT_FIELD_BITS-1:0] issue_slot_q = '0;
  logic                      context_read_valid = 1'b0;
  logic [LOAD_ID_BITS-1:0]   context_read_id = '0;
  context_entry_t            context_read_data;

  mct_context_table u_context_table (.*);

  context_entry_t model [LOAD_IDS];
  int             written_cycle [LOAD_IDS];
  int             row_busy_cycle [LOAD_IDS / 2];
  bit             read_pending [2] = '{1'b0, 1'b0};
  int             read_pending_id [2];
  int             collide_percent = 30;
  int             reads = 0;
  int             collisions = 0;
  int             delayed_then_other_bank = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // a row written at the coming edge may still be delayed at the edge after it
  function automatic bit settled(input int id);
    if (issue_valid_q && !issue_store_q && int'(issue_id_q) / 2 == id / 2) begin
      return 1'b0;
    end
    return written_cycle[id] >= 0 && cycle - written_cycle[id] > 2 && cycle - row_busy_cycle[id / 2] > 2;
  endfunction

  // drive one write and one read per cycle under the issue unit's bank rule
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // check the read issued two edges ago
    if (read_pending[1]) begin
      check(context_read_data == model[read_pending_id[1]], $sformatf("context of load %0d", read_pending_id[1]));
      reads++;
    end
    read_pending[1] <= read_pending[0];
    read_pending_id[1] <= read_pending_id[0];
    read_pending[0] <= 1'b0;

    if (u_context_table.g_bank[0].collide || u_context_table.g_bank[1].collide) begin
      collisions++;
    end
    if ((u_context_table.g_bank[0].delayed_valid_q && u_context_table.g_bank[1].new_write) || (u_context_table.g_bank[1].delayed_valid_q && u_context_table.g_bank[0].new_write)) begin
      delayed_then_other_bank++;
    end

    issue_valid_q <= 1'b0;
    context_read_valid <= 1'b0;
    if (!reset_logic_q) begin
      int write_id;
      int read_id;
      bit write;
      write = $urandom_range(0, 9) < 8;
      write_id = -1;
      if (!write && $urandom_range(0, 1) == 1) begin
        issue_valid_q <= 1'b1;
        issue_store_q <= 1'b1;
        issue_id_q <= 9'($urandom_range(0, 127));
        issue_dest_q <= 16'($urandom);
      end
      if (write) begin
        int bank;
        context_entry_t entry;
        bank = (issue_valid_q && !issue_store_q) ? 1 - int'(issue_id_q[8]) : $urandom_range(0, 1);
        write_id = bank * 256 + $urandom_range(0, 255);
        entry.acquire = 1'($urandom);
        entry.epoch = 2'($urandom);
        entry.wavefront = 7'($urandom);
        entry.dest = 16'($urandom);
        entry.slot = 6'($urandom);
        issue_valid_q <= 1'b1;
        issue_store_q <= 1'b0;
        issue_acquire_q <= entry.acquire;
        issue_id_q <= 9'(write_id);
        issue_wavefront_q <= entry.wavefront;
        issue_epoch_q <= entry.epoch;
        issue_dest_q <= entry.dest;
        issue_slot_q <= entry.slot;
      end

      // read the other word of the row written, or any settled entry
      read_id = -1;
      if (write && $urandom_range(1, 100) <= collide_percent && settled(write_id ^ 1)) begin
        read_id = write_id ^ 1;
      end
      else begin
        int candidate;
        candidate = $urandom_range(0, LOAD_IDS - 1);
        if (settled(candidate) && (!write || candidate / 2 != write_id / 2)) begin
          read_id = candidate;
        end
      end
      if (read_id >= 0) begin
        context_read_valid <= 1'b1;
        context_read_id <= 9'(read_id);
        read_pending[0] <= 1'b1;
        read_pending_id[0] <= read_id;
      end
    end
  end

  // update the model at the edge that applies the write
  always @(posedge clk) begin
    if (!reset_logic_q && issue_valid_q && !issue_store_q) begin
      model[issue_id_q] <= '{slot: issue_slot_q, acquire: issue_acquire_q, epoch: issue_epoch_q, wavefront: issue_wavefront_q, dest: issue_dest_q};
      written_cycle[issue_id_q] <= cycle;
      row_busy_cycle[issue_id_q / 2] <= cycle;
    end
  end

  initial begin
    for (int id = 0; id < LOAD_IDS; id++) begin
      written_cycle[id] = -1;
    end
    for (int row = 0; row < LOAD_IDS / 2; row++) begin
      row_busy_cycle[row] = -10;
    end
    $display("context table test: reset");
    repeat (3) @(posedge clk);
    @(negedge clk);
    reset_logic_q = 1'b0;

    $display("context table test: random writes and reads with forced row collisions");
    repeat (20000) @(posedge clk);
    $display("context table test: %0d reads checked, %0d collisions, %0d delayed writes beside a write to the other bank, %0d errors", reads, collisions, delayed_then_other_bank, errors);
    check(collisions > 100, "too few collisions exercised");
    check(delayed_then_other_bank > 10, "delayed write never met a write to the other bank");
    if (errors == 0) begin
      $display("TEST PASS");
    end
    else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
