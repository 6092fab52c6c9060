// ----------------------------------------------------------------------------
// tiac_ctl_bus.sv: control bus arbiter and lane port registers
// ----------------------------------------------------------------------------
module tiac_ctl_bus #(
  parameter int ADDR_WIDTH = 9
) (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         exec_valid,
  input  logic [3:0]   exec_op,
  input  logic [7:0]   exec_lanes,
  input  logic [ADDR_WIDTH-1:0] exec_addr,
  input  logic [47:0]  exec_wdata,
  input  logic         exec_epoch,
  output logic [7:0]   exec_rsp_valid,
  output logic [7:0]   exec_rsp_err,
  output logic [511:0] exec_rsp_data,

  input  logic         loop_valid,
  input  logic [3:0]   loop_op,
  input  logic [7:0]   loop_lanes,
  input  logic [8:0]   loop_addr,
  input  logic [47:0]  loop_wdata,
  output logic         loop_grant,
  output logic [7:0]   loop_rsp_valid,
  output logic [255:0] loop_rsp_data,
  output logic [7:0]   lane_window,

  output logic [7:0]   ctl_valid,
  output logic [3:0]   ctl_op,
  output logic         ctl_src,
  output logic         ctl_epoch,
  output logic [ADDR_WIDTH-1:0] ctl_addr,
  output logic [47:0]  ctl_wdata,

  input  logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_src,
  input  logic [7:0]   rsp_epoch,
  input  logic [7:0]   rsp_err,
  input  logic [511:0] rsp_data,
  input  logic [7:0]   rsp_window
);

  // ---- Request stage ----------------------------------------------------------
  assign loop_grant = loop_valid && !exec_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_valid <= 8'd0;
    end else if (exec_valid) begin
      ctl_valid <= exec_lanes;
    end else if (loop_valid) begin
      ctl_valid <= loop_lanes;
    end else begin
      ctl_valid <= 8'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    ctl_src   <= !exec_valid;
    ctl_epoch <= exec_epoch;
    ctl_op    <= exec_valid ? exec_op : loop_op;
    ctl_addr  <= exec_valid ? exec_addr : ADDR_WIDTH'(loop_addr);
    ctl_wdata <= exec_valid ? exec_wdata : loop_wdata;
  end

  // ---- Response stage ---------------------------------------------------------
  logic [7:0]   err_q;
  logic [511:0] data_q;

  // Executor answers from before a configuration reset carry the old epoch
  // and are dropped here. Loop answers are always delivered.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      exec_rsp_valid <= 8'd0;
      loop_rsp_valid <= 8'd0;
      lane_window    <= 8'd0;
    end else begin
      exec_rsp_valid <= rsp_valid & ~rsp_src & ~(rsp_epoch ^ {8{exec_epoch}});
      loop_rsp_valid <= rsp_valid & rsp_src;
      lane_window    <= rsp_window;
    end
  end

  always_ff @(posedge core_clk) begin
    err_q  <= rsp_err;
    data_q <= rsp_data;
  end

  assign exec_rsp_err  = err_q;
  assign exec_rsp_data = data_q;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      loop_rsp_data[32*m +: 32] = data_q[64*m +: 32];
    end
  end

endmodule
