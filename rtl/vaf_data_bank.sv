// Data bank: one fakeram_256x128 with its BIST multiplexer and compare.
// The BIST controls are registered here before they reach the macro pins, because the
// macros are spread over the die and the controller sits at the west edge. A checked read
// is compared two cycles after the controller sent it (register, macro read) and sets
// the sticky fail flag on a mismatch.

module vaf_data_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_check,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         sel_q;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic         wbit_q;
  logic         check_q;
  logic         expect_q;
  logic         clear_q;
  logic         check_read;
  logic         expect_read;
  logic         mismatch;
  logic         fail;

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // BIST controls, registered
  always_ff @(posedge clk) begin
    sel_q <= bist_sel;
    ce_q <= bist_ce;
    we_q <= bist_we;
    addr_q <= bist_addr;
    wbit_q <= bist_wbit;
    check_q <= bist_check & bist_sel;
    expect_q <= bist_expect;
    clear_q <= bist_clear;
  end

  // Macro pins
  assign macro_ce = sel_q ? ce_q : ce;
  assign macro_we = sel_q ? we_q : we;
  assign macro_addr = sel_q ? addr_q : addr;
  assign macro_wdata = sel_q ? {128{wbit_q}} : wdata;

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  assign rdata = macro_rdata;

  // Compare in the cycle after the macro read
  always_ff @(posedge clk) begin
    check_read <= check_q;
    expect_read <= expect_q;
  end

  assign mismatch = |(macro_rdata ^ {128{expect_read}});

  always_ff @(posedge clk) begin
    if (clear_q) begin
      fail <= 1'b0;
    end else if (check_read && mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
