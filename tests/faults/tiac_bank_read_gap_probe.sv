// ----------------------------------------------------------------------------
// tiac_bank_read_gap_probe.sv: closest capture bank reads of each lane
// ----------------------------------------------------------------------------
module tiac_bank_read_gap_probe (
  input logic clk,
  input logic bank_enable,
  input logic write_valid
);

  longint cycle;
  longint last_read;
  longint closest;
  longint reads;
  longint back_to_back;

  initial begin
    cycle        = 0;
    last_read    = -1;
    closest      = 0;
    reads        = 0;
    back_to_back = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (bank_enable === 1'b1 && write_valid === 1'b0) begin
      if (last_read >= 0 && (closest == 0 || cycle - last_read < closest)) begin
        closest = cycle - last_read;
      end
      if (last_read >= 0 && cycle - last_read == 1) begin
        back_to_back++;
      end
      last_read = cycle;
      reads++;
    end
  end

  final begin
    $display("READ GAP PROBE %m: %0d bank reads, %0d back to back, closest %0d cycles apart",
             reads, back_to_back, closest);
  end

endmodule

bind tiac_deep_lane_capture tiac_bank_read_gap_probe u_read_gap_probe (
  .clk         (clk),
  .bank_enable (bank_enable),
  .write_valid (write_valid)
);
