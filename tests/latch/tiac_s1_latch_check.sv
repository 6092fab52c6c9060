// ----------------------------------------------------------------------------
// tiac_s1_latch_check.sv: the S1 hold latches change only while S1's clock is low
// ----------------------------------------------------------------------------
// Specification, section 10.1: each S1 output passes a latch that is clocked
// from the same branch driver as its S1 register and is transparent while
// that clock is low. The check is bound into tiac_top_stream and compares
// each of the 193 outputs q of u_pin_hold (held_valid, held_data) with S1's
// own clock, core_clk of tiac_top_stream. It does not read the latch cell's
// CLK pin: a fault on that pin (an inverted clock) would move the pin and the
// output together, and the cell then still changes only while its pin is low.
//
// 'While low': a change of q is allowed in a time step in which the clock
// stands at 0 when q changes, or in which the clock fell. A latch whose clock
// falls and whose D changes at the same edge updates q in that same step,
// after the clock has changed, so the step of the falling edge counts as low.
// A change in the step of a rising edge is refused: with the right clock the
// latch is closed then, and S1's new value must wait for the falling edge.
//
// The bench's own files may not reach inside the design (sign-off, bench
// rules), so this file is compiled only by tests/latch/run_s1_latch_check.sh,
// on the RTL, beside the released bench. Its names do not exist in the
// netlists, which are flattened.
module tiac_s1_latch_check #(
  parameter int WIDTH = 193
) (
  input wire             clk,
  input wire [WIDTH-1:0] q
);

  realtime     fell_at  = -1.0;
  longint      changes  = 0;
  longint      bits     = 0;
  int          refused  = 0;
  logic [WIDTH-1:0] last_q;
  bit          started  = 1'b0;

  always @(negedge clk) fell_at = $realtime;

  always @(q) begin
    changes++;
    if (started) bits += $countones(q ^ last_q);
    assert (clk === 1'b0 || $realtime == fell_at)
    else begin
      refused++;
      $error("S1 LATCH CHECK: u_pin_hold.q changed at %0.3f ns while S1's clock is %b (changed bits %h)", $realtime,
             clk, started ? q ^ last_q : q);
    end
    started = 1'b1;
    last_q  = q;
  end

  final begin
    $display("S1 LATCH CHECK: %0d changes of u_pin_hold.q (%0d bit changes), %0d while S1's clock was not low",
             changes, bits, refused);
  end

endmodule

bind tiac_top_stream tiac_s1_latch_check #(.WIDTH (193)) u_s1_latch_check (
  .clk (core_clk),
  .q   ({held_valid, held_data})
);
