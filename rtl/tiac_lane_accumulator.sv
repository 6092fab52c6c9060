// ----------------------------------------------------------------------------
// tiac_lane_accumulator.sv: window accumulator with split carry
// ----------------------------------------------------------------------------
module tiac_lane_accumulator #(
  parameter int WIDTH = 46,
  parameter int LOW   = 23,
  parameter int DROP  = 8
) (
  input  logic             clk,
  input  logic             first,
  input  logic             first_late,
  input  logic             last_late,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:DROP] total
);

  localparam int HIGH = WIDTH - LOW;

  // ---- Low half with carry out ----------------------------------------------
  logic [LOW:0]    low_sum;
  logic [HIGH-1:0] high_addend;

  always_ff @(posedge clk) begin
    low_sum     <= {1'b0, first ? LOW'(0) : low_sum[LOW-1:0]} + {1'b0, addend[LOW-1:0]};
    high_addend <= addend[WIDTH-1:LOW];
  end

  // ---- High half, one cycle later -------------------------------------------
  logic [HIGH-1:0] high_sum;
  logic [HIGH-1:0] high_next;

  assign high_next = (first_late ? HIGH'(0) : high_sum) + high_addend + HIGH'(low_sum[LOW]);

  always_ff @(posedge clk) begin
    high_sum <= high_next;
  end

  // ---- Window total ---------------------------------------------------------
  // The low half already holds the last word of the window while the high half
  // absorbs its carry, so both are taken together in that cycle. The bits
  // below the smallest window shift are never read.
  always_ff @(posedge clk) begin
    if (last_late) begin
      total <= {high_next, low_sum[LOW-1:DROP]};
    end
  end

endmodule
