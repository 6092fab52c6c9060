// ----------------------------------------------------------------------------
// tiac_icg_model.sv: clock gate cell held open for the proof
// ----------------------------------------------------------------------------
// The executor's gated registers then load in every cycle. Of these only the
// command word reaches the property, and it loads a free input, so the proof
// covers every behaviour of the real gates and more.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK;

endmodule
