// Matrix unit model
`timescale 1ns/1ps

module tou_mx_model
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;
(
  input  logic         mx_st_ready,
  output logic         mx_st_valid,
  output logic [511:0] mx_st_data,
  output logic         mx_ld_ready
);

  tb_instruction offered;
  int offered_row = 0;
  bit taken = 1'b0;
  tb_instruction breach_seen;

  initial begin
    mx_st_valid = 1'b0;
    mx_st_data = '0;
    mx_ld_ready = 1'b0;
    offered = null;
    breach_seen = null;
  end

  // A store's rows may wait only for loads dispatched before the store, which is our side of the contract.
  function automatic void check_contract(tb_instruction store, tb_instruction load);
    if ((load.queue_order >= 0 && load.queue_order < store.queue_order) || store == breach_seen)
      return;
    breach_seen = store;
    if (!store.breaks_contract)
      fail($sformatf("matrix unit model: rows of %s wait for %s, which is not dispatched before it",
                     store.describe(), load.describe()));
    note($sformatf("matrix unit model: rows of #%0d wait for the younger #%0d", store.number, load.number));
    contract_breaks++;
  endfunction

  // Store rows wait for the loads they are computed from
  function automatic bit inputs_delivered(tb_instruction store);
    foreach (store.wait_for_delivery[index]) begin
      tb_instruction load;
      load = store.wait_for_delivery[index];
      if (!load.killed && load.delivered < load.rows()) begin
        check_contract(store, load);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic step();
    tb_instruction head;
    seen_store_owner = null;
    seen_store_row = -1;

    // store rows
    if (taken) begin
      mx_st_valid = 1'b0;
      taken = 1'b0;
      offered = null;
    end
    if (offered != null && offered.killed) begin
      mx_st_valid = 1'b0;
      offered = null;
    end
    if (offered == null && store_queue.size() > 0 && !st_valid_low) begin
      head = store_queue[0];
      if ((head.dispatched || early_store_rows) && inputs_delivered(head) && chance(st_valid_percent)) begin
        offered = head;
        offered_row = head.offered_rows;
        mx_st_data = head.store_rows[offered_row];
        mx_st_valid = 1'b1;
      end
    end
    if (mx_st_valid && mx_st_ready) begin
      seen_store_owner = offered;
      seen_store_row = offered_row;
      offered.offered_rows++;
      if (offered.offered_rows == offered.rows())
        void'(store_queue.pop_front());
      taken = 1'b1;
    end

    // load rows
    mx_ld_ready = !ld_ready_low && chance(ld_ready_percent);
    seen_ld_ready = mx_ld_ready;
  endtask

endmodule
