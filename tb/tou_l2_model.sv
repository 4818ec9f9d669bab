// L2 port model
`timescale 1ns/1ps

module tou_l2_model
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;
(
  input  logic         l2_rd_req_valid,
  output logic         l2_rd_req_ready,
  input  logic [41:0]  l2_rd_req_addr,
  input  logic [9:0]   l2_rd_req_tag,
  input  logic         l2_wr_req_valid,
  output logic         l2_wr_req_ready,
  input  logic [41:0]  l2_wr_req_addr,
  input  logic [9:0]   l2_wr_req_tag,
  input  logic [63:0]  l2_wr_req_be,
  input  logic [511:0] l2_wr_req_data,
  output logic         l2_rd_rsp_valid,
  output logic [9:0]   l2_rd_rsp_tag,
  output logic [511:0] l2_rd_rsp_data,
  output logic         l2_wr_ack_valid,
  output logic [9:0]   l2_wr_ack_tag
);

  line_data_t memory[line_address_t];
  l2_transaction pending_reads[$];
  l2_transaction pending_writes[$];
  bit write_refused = 1'b0;
  bit write_taken = 1'b0;

  initial begin
    l2_rd_req_ready = 1'b0;
    l2_wr_req_ready = 1'b0;
    l2_rd_rsp_valid = 1'b0;
    l2_rd_rsp_tag = '0;
    l2_rd_rsp_data = '0;
    l2_wr_ack_valid = 1'b0;
    l2_wr_ack_tag = '0;
  end

  function automatic line_data_t read_memory(line_address_t line);
    if (memory.exists(line))
      return memory[line];
    return initial_line(line);
  endfunction

  function automatic bit held(l2_transaction request);
    return l2_hold_all || (l2_hold.exists(request.line) && l2_hold[request.line]);
  endfunction

  function automatic l2_transaction take(bit is_write, logic [9:0] tag, logic [41:0] line);
    l2_transaction request;
    request = new;
    request.is_write = is_write;
    request.tag = tag;
    request.line = line;
    request.take_cycle = cycle;
    request.due_cycle = cycle + random_range(l2_latency_min, l2_latency_max);
    request.epoch = core_epoch;
    return request;
  endfunction

  // The patterns look at this cycle's valid and last cycle's transfer.
  function automatic bit write_pattern_ready();
    case (wr_ready_pattern)
      READY_TOGGLE: return cycle % 2 == 0;
      READY_LOW_FIRST: return !l2_wr_req_valid || write_refused;
      READY_LOW_AFTER_TAKE: return !write_taken;
      default: return 1'b1;
    endcase
  endfunction

  // Next response, among those due and not held
  function automatic int pick(ref l2_transaction pending[$]);
    int ready_ones[$];
    foreach (pending[index])
      if (pending[index].due_cycle <= cycle && !held(pending[index])) begin
        if (l2_in_order)
          return index;
        ready_ones.push_back(index);
      end
    if (ready_ones.size() == 0)
      return -1;
    return ready_ones[random_below(ready_ones.size())];
  endfunction

  task automatic step();
    l2_transaction request;
    int index;
    seen_rd_take = null;
    seen_wr_take = null;
    seen_rd_response = null;
    seen_wr_ack = null;

    // requests
    l2_rd_req_ready = !rd_ready_low && chance(rd_ready_percent);
    l2_wr_req_ready = !wr_ready_low && chance(wr_ready_percent) && write_pattern_ready();
    seen_rd_ready = l2_rd_req_ready;
    seen_wr_ready = l2_wr_req_ready;
    if (l2_rd_req_valid && l2_rd_req_ready) begin
      request = take(1'b0, l2_rd_req_tag, l2_rd_req_addr);
      foreach (pending_writes[other])
        if (pending_writes[other].line == request.line)
          fail($sformatf("L2 read of line %h (tag %h) while write tag %h to it is outstanding",
                         request.line, request.tag, pending_writes[other].tag));
      pending_reads.push_back(request);
      seen_rd_take = request;
    end
    if (l2_wr_req_valid && l2_wr_req_ready) begin
      request = take(1'b1, l2_wr_req_tag, l2_wr_req_addr);
      request.enables = l2_wr_req_be;
      request.data = l2_wr_req_data;
      foreach (pending_reads[other])
        if (pending_reads[other].line == request.line)
          fail($sformatf("L2 write of line %h (tag %h) while read tag %h to it is outstanding",
                         request.line, request.tag, pending_reads[other].tag));
      foreach (pending_writes[other])
        if (pending_writes[other].line == request.line && pending_writes[other].tag[9:4] != request.tag[9:4])
          fail($sformatf("L2 write of line %h (tag %h) while write tag %h of another store is outstanding",
                         request.line, request.tag, pending_writes[other].tag));
      pending_writes.push_back(request);
      seen_wr_take = request;
      write_takes++;
    end
    if (l2_wr_req_valid && !l2_wr_req_ready)
      write_refusals++;
    write_refused = l2_wr_req_valid && !l2_wr_req_ready;
    write_taken = l2_wr_req_valid && l2_wr_req_ready;

    // read responses
    l2_rd_rsp_valid = 1'b0;
    if (injected_reads.size() > 0) begin
      request = injected_reads.pop_front();
      request.sent_cycle = cycle;
      l2_rd_rsp_valid = 1'b1;
      l2_rd_rsp_tag = request.tag;
      l2_rd_rsp_data = request.data;
      seen_rd_response = request;
    end else begin
      index = pick(pending_reads);
      if (index >= 0) begin
        request = pending_reads[index];
        pending_reads.delete(index);
        request.sent_cycle = cycle;
        request.data = read_memory(request.line);
        l2_rd_rsp_valid = 1'b1;
        l2_rd_rsp_tag = request.tag;
        l2_rd_rsp_data = request.data;
        seen_rd_response = request;
      end
    end

    // Acknowledgments apply the write, so a read racing ahead of one sees the old line.
    l2_wr_ack_valid = 1'b0;
    if (injected_acks.size() > 0) begin
      request = injected_acks.pop_front();
      request.sent_cycle = cycle;
      l2_wr_ack_valid = 1'b1;
      l2_wr_ack_tag = request.tag;
      seen_wr_ack = request;
    end else begin
      index = pick(pending_writes);
      if (index >= 0) begin
        request = pending_writes[index];
        pending_writes.delete(index);
        request.sent_cycle = cycle;
        memory[request.line] = merge_bytes(read_memory(request.line), request.data, request.enables);
        l2_wr_ack_valid = 1'b1;
        l2_wr_ack_tag = request.tag;
        seen_wr_ack = request;
      end
    end
  endtask

  function automatic int outstanding();
    return pending_reads.size() + pending_writes.size();
  endfunction

  function automatic int outstanding_before(int epoch);
    int count;
    count = 0;
    foreach (pending_reads[index])
      if (pending_reads[index].epoch < epoch)
        count++;
    foreach (pending_writes[index])
      if (pending_writes[index].epoch < epoch)
        count++;
    return count;
  endfunction

endmodule
