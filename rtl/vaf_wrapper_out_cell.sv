// Dedicated wrapper boundary cell for an output port

module vaf_wrapper_out_cell (
  input  logic clk,
  input  logic wbr_si,
  output logic wbr_so,
  input  logic wbr_shift,
  input  logic wbr_intest,
  input  logic wbr_extest,
  input  logic from_logic,
  output logic pin
);

  logic boundary;

  // Takes the logic during intest capture and holds during extest capture (From the Core
  // Wrapper Concept to the DC and Tessent Flow, sections 2.1 and 2.2)
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      boundary <= wbr_si;
    end else if (wbr_intest) begin
      boundary <= from_logic;
    end
  end

  assign wbr_so = boundary;
  assign pin = wbr_extest ? boundary : from_logic;

endmodule
