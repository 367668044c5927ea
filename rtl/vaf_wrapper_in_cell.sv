// Dedicated wrapper boundary cell for an input port

module vaf_wrapper_in_cell (
  input  logic clk,
  input  logic wbr_si,
  output logic wbr_so,
  input  logic wbr_shift,
  input  logic wbr_intest,
  input  logic wbr_extest,
  input  logic pin,
  output logic to_logic
);

  logic boundary;

  // Holds during intest capture and takes the pin during extest capture (From the Core
  // Wrapper Concept to the DC and Tessent Flow, sections 2.1 and 2.2)
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      boundary <= wbr_si;
    end else if (wbr_extest) begin
      boundary <= pin;
    end
  end

  assign wbr_so = boundary;
  assign to_logic = wbr_intest ? boundary : pin;

endmodule
