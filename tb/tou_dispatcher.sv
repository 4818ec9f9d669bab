// Dispatch agent
`timescale 1ns/1ps

module tou_dispatcher
  import tou_reference_pkg::*;
  import tou_tb_pkg::*;
(
  input  logic        dsp_ready,
  output logic        dsp_valid,
  output logic [1:0]  dsp_op,
  output logic [7:0]  dsp_tag,
  output logic [47:0] dsp_base,
  output logic [31:0] dsp_stride,
  output logic [3:0]  dsp_rows,
  output logic [5:0]  dsp_bytes,
  output logic [3:0]  dsp_scope
);

  initial begin
    dsp_valid = 1'b0;
    dsp_op = '0;
    dsp_tag = '0;
    dsp_base = '0;
    dsp_stride = '0;
    dsp_rows = '0;
    dsp_bytes = '0;
    dsp_scope = '0;
  end

  bit taken = 1'b0;

  task automatic drive(tb_instruction head);
    logic [31:0] noise;
    logic [31:0] more_noise;
    noise = random32();
    more_noise = random32();
    dsp_op = head.fields.op;
    dsp_tag = head.fields.tag;
    dsp_scope = head.fields.scope;
    // A fence reads only its op, tag and scope, so we drive noise on the other fields.
    if (head.fields.op == OP_FENCE || head.fields.op == OP_RESERVED) begin
      dsp_base = {noise[15:0], more_noise};
      dsp_stride = {more_noise[15:0], noise[31:16]};
      dsp_rows = noise[3:0];
      dsp_bytes = more_noise[5:0];
    end else begin
      dsp_base = head.fields.base;
      dsp_stride = head.fields.stride;
      dsp_rows = head.fields.rows;
      dsp_bytes = head.fields.bytes;
      dsp_scope = noise[3:0];
    end
  endtask

  task automatic step();
    top_up_traffic();
    seen_dispatch = null;
    if (taken) begin
      dsp_valid = 1'b0;
      taken = 1'b0;
    end
    if (!dsp_valid) begin
      if (dispatch_queue.size() > 0 && chance(dsp_valid_percent)) begin
        drive(dispatch_queue[0]);
        dsp_valid = 1'b1;
      end
    end
    if (dsp_valid && dsp_ready) begin
      seen_dispatch = dispatch_queue.pop_front();
      taken = 1'b1;
    end
  endtask

endmodule
