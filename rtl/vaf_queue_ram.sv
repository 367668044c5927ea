// Lookup queue half: one fakeregfile_64x64 with its BIST multiplexer and compare.
// The BIST controls are registered here before they reach the macro pins, because the
// macros are spread over the die and the controller sits at the west edge. A checked read
// is compared two cycles after the controller sent it (register, macro read) and sets
// the sticky fail flag on a mismatch. Both macro clocks are clk and every write is a full word.

module vaf_queue_ram (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  // Bits 7:6 of the common BIST address belong to the banks
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  bist_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        bist_wbit,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        sel_q;
  logic        write_q;
  logic        read_q;
  logic [5:0]  addr_q;
  logic        wbit_q;
  logic        check_q;
  logic        expect_q;
  logic        clear_q;
  logic        check_read;
  logic        expect_read;
  logic        mismatch;
  logic        fail;

  logic        macro_wen;
  logic        macro_ren;
  logic [5:0]  macro_waddr;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;

  // BIST controls, registered
  always_ff @(posedge clk) begin
    sel_q <= bist_sel;
    write_q <= bist_ce & bist_we;
    read_q <= bist_ce & ~bist_we;
    addr_q <= bist_addr[5:0];
    wbit_q <= bist_wbit;
    check_q <= bist_check & bist_sel;
    expect_q <= bist_expect;
    clear_q <= bist_clear;
  end

  // Macro pins
  assign macro_wen = sel_q ? write_q : wen;
  assign macro_ren = sel_q ? read_q : ren;
  assign macro_waddr = sel_q ? addr_q : waddr;
  assign macro_raddr = sel_q ? addr_q : raddr;
  assign macro_wdata = sel_q ? {64{wbit_q}} : wdata;

  fakeregfile_64x64 u_macro (
    .rdata_out (macro_rdata),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_ren),
    .wen_in    (macro_wen)
  );

  assign rdata = macro_rdata;

  // Compare in the cycle after the macro read
  always_ff @(posedge clk) begin
    check_read <= check_q;
    expect_read <= expect_q;
  end

  assign mismatch = |(macro_rdata ^ {64{expect_read}});

  always_ff @(posedge clk) begin
    if (clear_q) begin
      fail <= 1'b0;
    end else if (check_read && mismatch) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
