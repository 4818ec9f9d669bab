// Scoreboard for the core-side ports
`timescale 1ns/1ps

module tou_scoreboard
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;
(
  input logic         dsp_ready,
  input logic         dsp_done_valid,
  input logic [7:0]   dsp_done_tag,
  input logic         dsp_done_error,
  input logic         mx_st_ready,
  input logic         mx_ld_valid,
  input logic [511:0] mx_ld_data,
  input logic [7:0]   mx_ld_tag,
  input logic [3:0]   mx_ld_row,
  input logic         mx_ld_last,
  input logic         l2_rd_req_valid,
  input logic [41:0]  l2_rd_req_addr,
  input logic [9:0]   l2_rd_req_tag,
  input logic         l2_wr_req_valid,
  input logic [41:0]  l2_wr_req_addr,
  input logic [9:0]   l2_wr_req_tag,
  input logic [63:0]  l2_wr_req_be,
  input logic [511:0] l2_wr_req_data
);

  localparam int LOAD = 0;
  localparam int STORE = 1;

  tb_instruction stores_owing[$];
  tb_instruction completed_now[$];
  latency_watch watches[$];
  bit dirty[line_address_t];
  bit flushed = 1'b0;

  // previous cycle, for valid stability
  bit last_rd_valid = 1'b0;
  bit last_rd_taken = 1'b0;
  logic [41:0] last_rd_addr;
  logic [9:0] last_rd_tag;
  tb_instruction rd_owner;
  int rd_row = -1;

  bit last_wr_valid = 1'b0;
  bit last_wr_taken = 1'b0;
  logic [41:0] last_wr_addr;
  logic [9:0] last_wr_tag;
  logic [63:0] last_wr_be;
  logic [511:0] last_wr_data;
  tb_instruction wr_owner;
  int wr_row = -1;

  // write requests refused while store rows wait, for the store latency conditions
  int last_refusal = -1;
  bit refused_behind_rows_at[HISTORY];

  bit last_ld_valid = 1'b0;
  bit last_ld_taken = 1'b0;
  logic [7:0] last_ld_tag;
  logic [3:0] last_ld_row;
  bit last_ld_last;
  logic [511:0] last_ld_data;
  int ld_since = -1;

  // last release report since the core reset
  int previous_release_cycle = -1;

  initial begin
    rd_owner = null;
    wr_owner = null;
  end

  function automatic void forget_outputs();
    last_rd_valid = 1'b0;
    last_rd_taken = 1'b0;
    last_wr_valid = 1'b0;
    last_wr_taken = 1'b0;
    last_ld_valid = 1'b0;
    last_ld_taken = 1'b0;
    rd_owner = null;
    wr_owner = null;
    last_refusal = -1;
  endfunction

  // Core reset
  function automatic void flush();
    tb_instruction kept[$];
    foreach (live[index]) begin
      tb_instruction victim;
      victim = live[index];
      victim.killed = 1'b1;
      if (victim.is_store() && !victim.illegal)
        for (int row = 0; row < victim.rows(); row++)
          dirty[row_line(victim.fields, row)] = 1'b1;
      if (by_serial.exists(victim.entry.serial))
        by_serial.delete(victim.entry.serial);
    end
    live = {};
    for (int key = 0; key < 64; key++)
      tag_owner[key] = null;
    foreach (store_queue[index])
      if (!store_queue[index].dispatched)
        kept.push_back(store_queue[index]);
    store_queue = kept;
    stores_owing = {};
    watches = {};
    reference_model.core_reset();
    core_epoch++;
    forget_outputs();
    previous_release_cycle = -1;
  endfunction

  // Lines that dropped stores may have written are taken from the L2 once it has
  // acknowledged every write from before the reset.
  function automatic void resync();
    line_address_t line;
    if (dirty.size() == 0 || tou_tb.u_l2.outstanding_before(core_epoch) != 0)
      return;
    if (dirty.first(line))
      do
        reference_model.set_line(line, tou_tb.u_l2.read_memory(line));
      while (dirty.next(line));
    dirty.delete();
  endfunction

  function automatic void dispatch(tb_instruction instruction);
    if (dirty.size() != 0)
      fail("dispatch accepted before the L2 has answered every request from before the core reset");
    instruction.dispatched = 1'b1;
    instruction.dispatch_cycle = cycle;
    note({"dispatch ", instruction.describe()});
    instruction.entry = reference_model.dispatch(instruction.fields, instruction.store_rows);
    if (reference_model.model_error != "")
      fail({"reference model: ", reference_model.model_error});
    instruction.illegal = instruction.entry.illegal;
    foreach (live[index])
      if (live[index].fields.tag == instruction.fields.tag)
        fail($sformatf("bench reused tag %02h while it is live", instruction.fields.tag));
    by_serial[instruction.entry.serial] = instruction;
    live.push_back(instruction);
    if (instruction.is_store())
      stores_owing.push_back(instruction);
  endfunction

  function automatic void take_store_row(tb_instruction owner, int row);
    if (!owner.dispatched || owner.dispatch_cycle >= cycle)
      fail($sformatf("store row %0d of %s taken before the store was dispatched", row, owner.describe()));
    if (stores_owing.size() == 0 || stores_owing[0] != owner || owner.taken != row)
      fail($sformatf("store row %0d of %s is out of the dispatch order of stores", row, owner.describe()));
    owner.taken_cycle[row] = cycle;
    owner.taken++;
    note($sformatf("store row %0d of #%0d taken", row, owner.number));
    if (owner.taken == owner.rows())
      void'(stores_owing.pop_front());
    rows_moved++;
  endfunction

  function automatic bit store_waits_for_rows();
    foreach (stores_owing[index])
      if (stores_owing[index].dispatch_cycle < cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // Response or acknowledgment
  function automatic void answer(l2_transaction response);
    tb_instruction owner;
    owner = response.owner;
    note($sformatf("%s tag %h for #%0d row %0d", response.is_write ? "ack" : "response", response.tag,
                   owner == null ? -1 : owner.number, response.row));
    if (response.injected || response.epoch != core_epoch || owner == null || owner.killed) begin
      reference_model.dropped++;
      return;
    end
    if (owner.answered_row[response.row])
      fail($sformatf("bench answered row %0d of %s twice", response.row, owner.describe()));
    owner.answered_row[response.row] = 1'b1;
    owner.answer_cycle[response.row] = cycle;
    owner.answer_data[response.row] = response.data;
    owner.answered++;
    if (owner.answered == owner.rows()) begin
      owner.complete_cycle = cycle;
      completed_now.push_back(owner);
    end
  endfunction

  function automatic bit depends_on(tb_instruction waiter, int serial);
    foreach (waiter.entry.ordered_after[index])
      if (waiter.entry.ordered_after[index] == serial)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit unblocked(tb_instruction waiter, int at);
    foreach (waiter.entry.ordered_after[index])
      if (!completed_before(waiter.entry.ordered_after[index], at))
        return 1'b0;
    return 1'b1;
  endfunction

  // Latency measurement
  function automatic void watch_completions();
    foreach (completed_now[done])
      foreach (live[index]) begin
        tb_instruction waiter;
        latency_watch watch;
        waiter = live[index];
        if (!waiter.is_legal_access() || waiter.row0_cycle >= 0)
          continue;
        if (!depends_on(waiter, completed_now[done].entry.serial) || !unblocked(waiter, cycle + 1))
          continue;
        watch = new;
        watch.waiter = waiter;
        watch.completion = cycle;
        foreach (live[older]) begin
          if (live[older] == waiter)
            break;
          if (live[older].is_legal_access() && live[older].is_store() == waiter.is_store())
            watch.older_of_kind.push_back(live[older]);
        end
        watches.push_back(watch);
      end
    completed_now = {};
  endfunction

  // The first of the interface's latency conditions that fails up to last_cycle, or ""
  function automatic string condition_missed(latency_watch watch, int last_cycle);
    tb_instruction waiter;
    int completion;
    waiter = watch.waiter;
    completion = watch.completion;
    if (waiter.dispatch_cycle > completion - 3)
      return $sformatf("dispatched in cycle %0d", waiter.dispatch_cycle - completion);

    foreach (watch.older_of_kind[index]) begin
      tb_instruction older;
      older = watch.older_of_kind[index];
      if (older.requested_all_cycle < 0 || older.requested_all_cycle > completion - 1)
        return $sformatf("older #%0d had rows left to request", older.number);
    end

    if (waiter.is_store()) begin
      if (waiter.taken_cycle[0] < 0 || waiter.taken_cycle[0] > completion - 2)
        return waiter.taken_cycle[0] < 0 ? "row 0 not taken" : $sformatf("row 0 taken in cycle %0d",
                                                                         waiter.taken_cycle[0] - completion);

      // The cases of the third review break these on purpose, and each is judged against
      // the interface's figure for its own traffic.
      if (!waiter.latency_by_case) begin
        if (last_cycle >= completion + 1 && history(bank_zero_response_at, completion - 2) &&
            history(bank_zero_response_at, completion - 1) && history(bank_zero_response_at, completion) &&
            history(bank_zero_response_at, completion + 1))
          return "read responses for rows that are multiples of 4 in cycles -2 to 1";
        if (last_cycle >= completion + 2 && history(bank_zero_response_at, completion + 2))
          return "read response for a row that is a multiple of 4 in cycle 2";
        if (history(refused_behind_rows_at, completion))
          return "write request refused while store rows waited to be presented, up to cycle 0";
      end
    end

    for (int at = completion; at <= last_cycle; at++) begin
      if (waiter.is_store() && !history(wr_ready_at, at))
        return $sformatf("l2_wr_req_ready low in cycle %0d", at - completion);
      if (waiter.is_load() && !history(rd_ready_at, at))
        return $sformatf("l2_rd_req_ready low in cycle %0d", at - completion);
    end

    return "";
  endfunction

  function automatic void judge(latency_watch watch, int measured);
    tb_instruction waiter;
    int kind;
    int claim;
    int bound;
    string seen;
    string missed;
    string verdict;
    waiter = watch.waiter;
    kind = waiter.is_store() ? STORE : LOAD;
    bound = kind == STORE ? 7 : 5;
    claim = kind == STORE ? 5 : 4;
    if (waiter.latency_by_case)
      claim = waiter.latency_figure >= 0 ? waiter.latency_figure : bound;
    seen = measured < 0 ? "missing" : $sformatf("in cycle %0d", measured);

    // A request due in cycle N cannot depend on anything after N, so each limit is judged
    // on the conditions up to its own cycle.
    verdict = "";
    if ((measured < 0 || measured > bound) && condition_missed(watch, watch.completion + bound) == "")
      verdict = $sformatf("%s: first request %s, completion of its last predecessor in cycle %0d, bound %0d",
                          waiter.describe(), seen, watch.completion, bound);
    else if ((measured < 0 || measured > claim) && condition_missed(watch, watch.completion + claim) == "")
      verdict = $sformatf("%s: first request %s, completion of its last predecessor in cycle %0d, the interface gives %0d",
                          waiter.describe(), seen, watch.completion, claim);
    missed = condition_missed(watch, measured < 0 ? watch.completion + bound : watch.completion + measured);
    if (waiter.latency_by_case) begin
      waiter.latency_seen = measured;
      waiter.latency_missed = missed;
      waiter.latency_verdict = verdict;
      waiter.latency_done = 1'b1;
    end
    else if (verdict != "")
      fail(verdict);
    if (missed != "") begin
      note($sformatf("#%0d first request %s after its last predecessor completed in cycle %0d, not judged: %s",
                     waiter.number, seen, watch.completion, missed));
      latency_skipped[kind]++;
      return;
    end

    waiter.latency = measured;
    latency_checked[kind]++;
    if (measured < latency_min[kind])
      latency_min[kind] = measured;
    if (measured > latency_max[kind])
      latency_max[kind] = measured;
  endfunction

  function automatic void update_watches();
    latency_watch waiting[$];
    foreach (watches[index]) begin
      latency_watch watch;
      tb_instruction waiter;
      watch = watches[index];
      waiter = watch.waiter;
      if (waiter.row0_cycle >= 0)
        judge(watch, waiter.row0_cycle - watch.completion);
      else if (cycle > watch.completion + (waiter.latency_by_case ? 64 : waiter.is_store() ? 7 : 5))
        judge(watch, -1);
      else
        waiting.push_back(watch);
    end
    watches = waiting;
  endfunction

  // First sight of a request
  function automatic tb_instruction identify(bit is_write, logic [41:0] address, logic [9:0] tag,
                                             logic [511:0] data);
    tb_instruction owner;
    tb_instruction candidates[$];
    int slot;
    slot = int'(tag[9:5]);
    if (slot >= entries())
      fail($sformatf("L2 tag %h names slot %0d, beyond the %0d entries", tag, slot, entries()));
    owner = tag_owner[tag[9:4]];
    if (owner != null)
      return owner;
    if (tag[3:0] != 4'd0)
      fail($sformatf("L2 tag %h starts an access at row %0d", tag, tag[3:0]));
    if (tag_owner[{tag[9:5], ~tag[4]}] != null)
      fail($sformatf("L2 tag %h: slot %0d already belongs to %s", tag, slot,
                     tag_owner[{tag[9:5], ~tag[4]}].describe()));
    foreach (live[index]) begin
      tb_instruction waiter;
      waiter = live[index];
      if (!waiter.is_legal_access() || waiter.is_store() != is_write || waiter.tag_high >= 0)
        continue;
      if (row_line(waiter.fields, 0) != address)
        continue;
      if (is_write && waiter.store_rows[0] != data)
        continue;
      candidates.push_back(waiter);
    end
    if (candidates.size() == 0)
      fail($sformatf("%s request for line %h, tag %h, matches no waiting access", is_write ? "write" : "read",
                     address, tag));
    owner = candidates[0];
    foreach (candidates[index])
      if (unblocked(candidates[index], cycle)) begin
        owner = candidates[index];
        break;
      end
    owner.tag_high = int'(tag[9:4]);
    tag_owner[tag[9:4]] = owner;
    return owner;
  endfunction

  function automatic tb_instruction present(bit is_write, logic [41:0] address, logic [9:0] tag,
                                            logic [63:0] enables, logic [511:0] data, output int row);
    tb_instruction owner;
    owner = identify(is_write, address, tag, data);
    row = owner.presented;
    if (int'(tag[3:0]) != row)
      fail($sformatf("%s: L2 tag %h carries row %0d where row %0d is next", owner.describe(), tag, tag[3:0], row));
    if (row >= owner.rows())
      fail($sformatf("%s: more requests than rows", owner.describe()));
    if (address != row_line(owner.fields, row)) begin
      if (review_label != "")
        $display("%s row %0d of #%0d requested at line %h, the reference gives %h", review_label, row, owner.number,
                 address, row_line(owner.fields, row));
      fail($sformatf("%s: row %0d requested at line %h, expected %h", owner.describe(), row, address,
                     row_line(owner.fields, row)));
    end
    foreach (owner.entry.ordered_after[index])
      if (!completed_before(owner.entry.ordered_after[index], cycle))
        fail($sformatf("%s: row %0d requested before %s completed", owner.describe(), row,
                       instruction_of(owner.entry.ordered_after[index]).describe()));
    if (is_write) begin
      if (owner.taken_cycle[row] < 0 || owner.taken_cycle[row] >= cycle)
        fail($sformatf("%s: row %0d requested before the matrix unit sent it", owner.describe(), row));
      if (data != owner.store_rows[row])
        fail($sformatf("%s: row %0d write data differs from the row the matrix unit sent", owner.describe(), row));
      if (enables != byte_enables(owner.fields))
        fail($sformatf("%s: byte enables %h, expected %h", owner.describe(), enables, byte_enables(owner.fields)));
    end
    if (row == 0)
      owner.row0_cycle = cycle;
    owner.presented++;
    note($sformatf("%s request tag %h line %h for #%0d row %0d", is_write ? "write" : "read", tag, address,
                   owner.number, row));
    return owner;
  endfunction

  function automatic void requested(tb_instruction owner, int row, l2_transaction request);
    if (request == null)
      fail("bench lost an L2 request it took");
    request.owner = owner;
    request.row = row;
    owner.requested++;
    if (owner.requested == owner.rows())
      owner.requested_all_cycle = cycle;
  endfunction

  // A refusal counts from the cycle before the oldest row that still waits to be
  // presented was taken, or in this cycle alone when no row waits.
  function automatic bit refused_behind_rows();
    int since;
    since = cycle;
    foreach (live[index]) begin
      tb_instruction store;
      store = live[index];
      if (store.is_store() && store.is_legal_access() && store.presented < store.taken &&
          store.taken_cycle[store.presented] - 1 < since)
        since = store.taken_cycle[store.presented] - 1;
    end
    return last_refusal >= since;
  endfunction

  function automatic void watch_requests();
    if (l2_rd_req_valid) begin
      if (last_rd_valid && !last_rd_taken) begin
        if (l2_rd_req_addr != last_rd_addr || l2_rd_req_tag != last_rd_tag)
          fail("l2_rd_req payload changed while valid and not taken");
      end else
        rd_owner = present(1'b0, l2_rd_req_addr, l2_rd_req_tag, '0, '0, rd_row);
      if (seen_rd_ready)
        requested(rd_owner, rd_row, seen_rd_take);
    end else if (last_rd_valid && !last_rd_taken)
      fail("l2_rd_req_valid fell before the request was taken");
    last_rd_valid = l2_rd_req_valid;
    last_rd_taken = l2_rd_req_valid && seen_rd_ready;
    last_rd_addr = l2_rd_req_addr;
    last_rd_tag = l2_rd_req_tag;

    if (l2_wr_req_valid) begin
      if (last_wr_valid && !last_wr_taken) begin
        if (l2_wr_req_addr != last_wr_addr || l2_wr_req_tag != last_wr_tag || l2_wr_req_be != last_wr_be ||
            l2_wr_req_data != last_wr_data)
          fail("l2_wr_req payload changed while valid and not taken");
      end else
        wr_owner = present(1'b1, l2_wr_req_addr, l2_wr_req_tag, l2_wr_req_be, l2_wr_req_data, wr_row);
      if (seen_wr_ready)
        requested(wr_owner, wr_row, seen_wr_take);
    end else if (last_wr_valid && !last_wr_taken)
      fail("l2_wr_req_valid fell before the request was taken");
    last_wr_valid = l2_wr_req_valid;
    last_wr_taken = l2_wr_req_valid && seen_wr_ready;
    last_wr_addr = l2_wr_req_addr;
    last_wr_tag = l2_wr_req_tag;
    last_wr_be = l2_wr_req_be;
    last_wr_data = l2_wr_req_data;
  endfunction

  function automatic tb_instruction live_load(logic [7:0] tag);
    foreach (live[index])
      if (live[index].is_load() && live[index].fields.tag == tag)
        return live[index];
    return null;
  endfunction

  function automatic void watch_load_rows();
    tb_instruction owner;
    int row;
    if (mx_ld_valid) begin
      if (last_ld_valid && !last_ld_taken) begin
        if (mx_ld_tag != last_ld_tag || mx_ld_row != last_ld_row || mx_ld_last != last_ld_last ||
            mx_ld_data != last_ld_data)
          fail("mx_ld payload changed while valid and not taken");
      end else
        ld_since = cycle;
    end else if (last_ld_valid && !last_ld_taken)
      fail("mx_ld_valid fell before the row was taken");

    if (mx_ld_valid && seen_ld_ready) begin
      owner = live_load(mx_ld_tag);
      if (owner == null)
        fail($sformatf("load row with tag %02h names no live load", mx_ld_tag));
      row = owner.delivered;
      if (int'(mx_ld_row) != row)
        fail($sformatf("%s: row %0d delivered where row %0d is next", owner.describe(), mx_ld_row, row));
      if (row >= owner.rows())
        fail($sformatf("%s: more rows delivered than it has", owner.describe()));
      if (mx_ld_last != (row == owner.rows() - 1))
        fail($sformatf("%s: mx_ld_last is %0d on row %0d", owner.describe(), mx_ld_last, row));
      if (owner.illegal) begin
        if (mx_ld_data != '0)
          fail($sformatf("%s: illegal load delivered row %0d with data", owner.describe(), row));
      end else begin
        if (!owner.answered_row[row] || owner.answer_cycle[row] >= ld_since)
          fail($sformatf("%s: row %0d delivered before its response arrived", owner.describe(), row));
        if (mx_ld_data != owner.answer_data[row])
          fail($sformatf("%s: row %0d data differs from the L2 response", owner.describe(), row));
        if (!reference_model.load_row_matches(owner.entry, row, mx_ld_data))
          fail($sformatf("%s: row %0d data (line %h) differs from the reference memory", owner.describe(), row,
                         row_line(owner.fields, row)));
        for (int earlier = 0; earlier < row; earlier++)
          if (row_line(owner.fields, earlier) == row_line(owner.fields, row) &&
              owner.answer_data[earlier] != mx_ld_data)
            fail($sformatf("%s: rows %0d and %0d read one line and differ", owner.describe(), earlier, row));
      end
      owner.delivered++;
      note($sformatf("load row %0d of #%0d delivered", row, owner.number));
      if (owner.delivered == owner.rows())
        owner.delivered_cycle = cycle;
      rows_moved++;
      last_progress = cycle;
    end
    last_ld_valid = mx_ld_valid;
    last_ld_taken = mx_ld_valid && seen_ld_ready;
    last_ld_tag = mx_ld_tag;
    last_ld_row = mx_ld_row;
    last_ld_last = mx_ld_last;
    last_ld_data = mx_ld_data;
  endfunction

  function automatic void release_one();
    tb_instruction oldest;
    if (live.size() == 0)
      fail($sformatf("release report for tag %02h with nothing live", dsp_done_tag));
    oldest = live[0];
    if (dsp_done_tag != oldest.fields.tag || dsp_done_error != oldest.illegal)
      fail($sformatf("release of tag %02h error %0d, expected %s", dsp_done_tag, dsp_done_error, oldest.describe()));
    if (oldest.is_legal_access() && (oldest.complete_cycle < 0 || oldest.complete_cycle >= cycle))
      fail($sformatf("%s released before it completed", oldest.describe()));
    if (oldest.is_load() && (oldest.delivered < oldest.rows() || oldest.delivered_cycle >= cycle))
      fail($sformatf("%s released before all its rows were delivered", oldest.describe()));
    if (oldest.is_store() && oldest.illegal && (oldest.taken < oldest.rows() ||
                                                oldest.taken_cycle[oldest.rows() - 1] >= cycle))
      fail($sformatf("%s released before all its rows were taken", oldest.describe()));
    if (oldest.fields.op == OP_FENCE && !unblocked(oldest, cycle))
      fail($sformatf("%s released before everything it orders completed", oldest.describe()));
    reference_model.release_oldest();
    note($sformatf("release #%0d", oldest.number));
    void'(live.pop_front());
    oldest.release_cycle = cycle;
    if (oldest.is_load() && oldest.is_legal_access())
      check_release_time(oldest);
    previous_release_cycle = cycle;
    if (oldest.tag_high >= 0 && tag_owner[oldest.tag_high] == oldest)
      tag_owner[oldest.tag_high] = null;
    if (by_serial.exists(oldest.entry.serial))
      by_serial.delete(oldest.entry.serial);
    last_progress = cycle;
  endfunction

  // A legal load is reported by the second cycle after its last row was taken, or in
  // the cycle after the report before it, whichever is later. After a core reset the
  // first instruction has no report before it.
  function automatic void check_release_time(tb_instruction load);
    int latest;
    latest = load.delivered_cycle + 2;
    if (previous_release_cycle >= 0 && previous_release_cycle + 1 > latest)
      latest = previous_release_cycle + 1;
    if (cycle > latest)
      fail($sformatf("%s: release report in cycle %0d, due by cycle %0d (last row taken in cycle %0d, %s)",
                     load.describe(), cycle, latest, load.delivered_cycle,
                     previous_release_cycle < 0 ? "no report before it" :
                     $sformatf("report before it in cycle %0d", previous_release_cycle)));
    load_releases_judged++;
    if (cycle == load.delivered_cycle + 2)
      load_releases_by_row++;
  endfunction

  task automatic step();
    int waiting;

    if (!checking)
      return;

    if (core_in_reset) begin
      if (!flushed) begin
        if (last_rd_valid && !last_rd_taken || last_wr_valid && !last_wr_taken || last_ld_valid && !last_ld_taken)
          core_valids_at_reset++;
        flush();
      end
      flushed = 1'b1;
      if (dsp_ready || dsp_done_valid || mx_st_ready || mx_ld_valid || l2_rd_req_valid || l2_wr_req_valid)
        fail("a core port offers a transfer while the core reset is asserted");
      if (seen_dispatch != null || seen_store_owner != null)
        fail("bench saw a transfer while the core reset is asserted");
      dsp_ready_at[cycle % HISTORY] = 1'b0;
      rd_ready_at[cycle % HISTORY] = seen_rd_ready;
      wr_ready_at[cycle % HISTORY] = seen_wr_ready;
      bank_zero_response_at[cycle % HISTORY] = seen_rd_response != null && int'(seen_rd_response.tag[3:0]) % 4 == 0;
      refused_behind_rows_at[cycle % HISTORY] = 1'b0;
      status_at[cycle % HISTORY] = 2'b10;
      resync();
      last_progress = cycle;
      return;
    end
    flushed = 1'b0;

    dsp_ready_at[cycle % HISTORY] = dsp_ready;
    rd_ready_at[cycle % HISTORY] = seen_rd_ready;
    wr_ready_at[cycle % HISTORY] = seen_wr_ready;
    bank_zero_response_at[cycle % HISTORY] = seen_rd_response != null && int'(seen_rd_response.tag[3:0]) % 4 == 0;
    status_at[cycle % HISTORY] = {1'b0, core_release_cycle >= 0 && cycle < core_release_cycle + quiet_window};

    // quiet window and CTRL.ACCEPT
    if (core_release_cycle >= 0 && cycle < core_release_cycle + quiet_window && dsp_ready)
      fail($sformatf("dsp_ready high %0d cycles after the core reset ended, QUIET is %0d",
                     cycle - core_release_cycle, quiet_window));
    if (core_release_cycle >= 0 && cycle == core_release_cycle + quiet_window && accept_at(cycle) && !dsp_ready)
      fail($sformatf("dsp_ready still low %0d cycles after the core reset ended, QUIET is %0d",
                     quiet_window, quiet_window));
    if (!accept_at(cycle) && dsp_ready)
      fail("dsp_ready high while CTRL.ACCEPT is clear");

    // intake and table room
    waiting = live.size() - int'(dsp_done_valid);
    if (entries() != 0 && accept_at(cycle) && status_at[cycle % HISTORY] == 2'b00 &&
        dsp_ready != (waiting < entries() + 2))
      fail($sformatf("dsp_ready is %0b with %0d instructions transferred and not reported, for %0d slots and 2 intake stages",
                     dsp_ready, waiting, entries()));

    if (seen_dispatch != null) begin
      dispatch(seen_dispatch);
      last_progress = cycle;
    end

    if (mx_st_ready && !store_waits_for_rows())
      fail("mx_st_ready high with no dispatched store waiting for rows");
    if (seen_store_owner != null) begin
      take_store_row(seen_store_owner, seen_store_row);
      last_progress = cycle;
    end

    if (seen_rd_response != null) begin
      if (seen_rd_response.is_write)
        fail("bench sent a read response for a write");
      answer(seen_rd_response);
      last_progress = cycle;
    end
    if (seen_wr_ack != null) begin
      answer(seen_wr_ack);
      last_progress = cycle;
    end
    watch_completions();

    watch_requests();
    if (seen_rd_take != null || seen_wr_take != null)
      last_progress = cycle;
    if (l2_wr_req_valid && !seen_wr_ready)
      last_refusal = cycle;
    refused_behind_rows_at[cycle % HISTORY] = refused_behind_rows();

    watch_load_rows();

    if (dsp_done_valid)
      release_one();

    update_watches();
    resync();

    if ((live.size() > 0 || dispatch_queue.size() > 0) && cycle - last_progress > 3000)
      fail($sformatf("no progress for 3000 cycles with %0d instructions live and %0d waiting to dispatch",
                     live.size(), dispatch_queue.size()));
  endtask

  function automatic bit idle();
    return live.size() == 0 && stores_owing.size() == 0 && watches.size() == 0 && dirty.size() == 0;
  endfunction

endmodule
