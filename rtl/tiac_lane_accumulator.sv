// ----------------------------------------------------------------------------
// tiac_lane_accumulator.sv: window accumulator with split carry
// ----------------------------------------------------------------------------
module tiac_lane_accumulator #(
  parameter int WIDTH  = 45,
  parameter int LOW    = 23,
  parameter int DROP   = 8,
  parameter int ADDEND = 29,
  parameter bit SIGNED = 1'b1
) (
  input  logic                clk,
  input  logic                first,
  input  logic                first_late,
  input  logic                last_late,
  input  logic [ADDEND-1:0]   addend,
  output logic [WIDTH-1:DROP] total
);

  localparam int HIGH = WIDTH - LOW;

  // Addend bits at and above LOW; a narrow signed addend keeps its sign alone
  localparam int CARRIED = (ADDEND > LOW) ? ADDEND - LOW : 1;

  // ---- Addend ---------------------------------------------------------------
  logic [WIDTH-1:0] extended;

  if (SIGNED) begin : g_signed
    assign extended = WIDTH'($signed(addend));
  end else begin : g_unsigned
    assign extended = WIDTH'(addend);
  end

  // ---- Low half with carry out ----------------------------------------------
  logic [LOW:0]       low_sum;
  logic [CARRIED-1:0] high_addend;

  always_ff @(posedge clk) begin
    low_sum     <= {1'b0, first ? LOW'(0) : low_sum[LOW-1:0]} + {1'b0, extended[LOW-1:0]};
    high_addend <= extended[LOW+CARRIED-1:LOW];
  end

  // ---- High half, one cycle later -------------------------------------------
  logic [HIGH-1:0] high_extended;
  logic [HIGH-1:0] high_sum;

  if (SIGNED) begin : g_signed_high
    assign high_extended = HIGH'($signed(high_addend));
  end else begin : g_unsigned_high
    assign high_extended = HIGH'(high_addend);
  end

  always_ff @(posedge clk) begin
    high_sum <= (first_late ? HIGH'(0) : high_sum) + high_extended + HIGH'(low_sum[LOW]);
  end

  // ---- Window total ---------------------------------------------------------
  // The low half holds the last word of the window while the high half
  // absorbs its carry, so only the low half is stored at that cycle. The total
  // is read in the next cycle, when the high half holds its final value and
  // the low half has moved on. The bits below the smallest window shift are
  // never read.
  logic [LOW-1:DROP] low_total;

  always_ff @(posedge clk) begin
    if (last_late) begin
      low_total <= low_sum[LOW-1:DROP];
    end
  end

  assign total = {high_sum, low_total};

endmodule
