// Boundary register of three cells whose last cell takes a pin in shift instead of the cell before it
module wbr_broken (clk, tdi, scan_en, pin, tdo);
  input clk;
  input tdi;
  input scan_en;
  input [2:0] pin;
  output tdo;
  wire shift;
  wire shift_n;
  wire serial_1;
  wire serial_2;
  wire next_0;
  wire next_1;
  wire next_2;
  wire stored_0;
  wire stored_1;
  wire stored_2;

  DFFHQNx1_ASAP7_75t_R \u_wrapper.wbr_shift$_DFF_P_  (.CLK(clk), .D(tdi), .QN(shift_n));
  INVx1_ASAP7_75t_R shift_inverter (.A(shift_n), .Y(shift));

  AO22x1_ASAP7_75t_R cell_0_mux (.A1(shift), .A2(tdi), .B1(shift_n), .B2(pin[0]), .Y(next_0));
  SDFHx1_ASAP7_75t_R \u_req_port.cell_0  (.CLK(clk), .D(next_0), .SE(scan_en), .SI(1'b0), .QN(stored_0));

  INVx1_ASAP7_75t_R cell_1_serial (.A(stored_0), .Y(serial_1));
  AO22x1_ASAP7_75t_R cell_1_mux (.A1(shift), .A2(serial_1), .B1(shift_n), .B2(pin[1]), .Y(next_1));
  SDFHx1_ASAP7_75t_R \u_req_port.cell_1  (.CLK(clk), .D(next_1), .SE(scan_en), .SI(1'b0), .QN(stored_1));

  INVx1_ASAP7_75t_R cell_2_serial (.A(pin[2]), .Y(serial_2));
  AO22x1_ASAP7_75t_R cell_2_mux (.A1(shift), .A2(serial_2), .B1(shift_n), .B2(stored_1), .Y(next_2));
  SDFHx1_ASAP7_75t_R \u_req_port.cell_2  (.CLK(clk), .D(next_2), .SE(scan_en), .SI(1'b0), .QN(stored_2));

  INVx1_ASAP7_75t_R output_inverter (.A(stored_2), .Y(tdo));
endmodule
