// Data banks and the pair-local word select.
// Bank b holds bytes 16b to 16b+15 of every line at word address {set, way}, so the two
// banks of pair p hold sector p. In the cycle after a read each pair channel picks, for
// every lane that takes its word from that pair, the word and moves an upper half down to
// bits 15:0. All other lanes of the pair register are zero, so the crossbar merges the
// four pairs with a plain OR.

module vaf_bank_array (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // bank access in B0
  input  logic [7:0]    bk_rd_en,
  input  logic [7:0]    bk_rd_addr,
  input  logic [7:0]    bk_wr_en,
  input  logic [7:0]    bk_wr_addr,
  input  logic [255:0]  bk_wr_data,

  // beat control in B0
  input  logic          bt_valid,
  input  logic [7:0]    bt_lane_mask,
  input  logic [7:0]    bt_err_mask,
  input  logic [39:0]   bt_word,
  input  logic [15:0]   bt_byte,
  input  logic          bt_byp_valid,
  input  logic [1:0]    bt_byp_sector,

  // pair words in B2, pair p lane i at [256p+32i+31:256p+32i]
  output logic [1023:0] pair_data,

  // BIST bundle
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wbit,
  input  logic          bist_check,
  input  logic          bist_expect,
  input  logic          bist_clear,
  output logic [7:0]    bist_fail
);

  logic [7:0]   bank_ce;
  logic [7:0]   bank_addr [8];
  logic [127:0] bank_rdata [8];

  logic [7:0]   use_next [4];
  logic [7:0]   lane_use [4];
  logic [2:0]   lane_select [8];
  logic [7:0]   lane_upper;
  logic [3:0]   pair_dirty;
  logic [3:0]   pair_load;
  logic [3:0]   pair_clk;
  logic [255:0] pair_next [4];

  // Banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign bank_ce[b] = bk_rd_en[b] | bk_wr_en[b];
    assign bank_addr[b] = bk_wr_en[b] ? bk_wr_addr : bk_rd_addr;

    vaf_data_bank u_bank (
      .clk         (clk),
      .ce          (bank_ce[b]),
      .we          (bk_wr_en[b]),
      .addr        (bank_addr[b]),
      .wdata       (bk_wr_data[128*(b%2) +: 128]),
      .rdata       (bank_rdata[b]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wbit   (bist_wbit),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[b])
    );
  end

  // Lanes served by each pair
  // A lane takes its word from pair bt_word[4:3] unless it returns zero or the bypassed
  // fill sector covers that pair.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic keep;
      logic from_bypass;
      keep = bt_valid & bt_lane_mask[i] & ~bt_err_mask[i];
      from_bypass = bt_byp_valid & (bt_word[5*i+3 +: 2] == bt_byp_sector);
      for (int p = 0; p < 4; p++) begin
        use_next[p][i] = keep & ~from_bypass & (bt_word[5*i+3 +: 2] == 2'(p));
      end
    end
  end

  // B0 to B1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_use <= '{default: 8'b0};
    end else begin
      lane_use <= use_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bt_valid) begin
      for (int i = 0; i < 8; i++) begin
        lane_select[i] <= bt_word[5*i +: 3];
        lane_upper[i] <= bt_byte[2*i+1];
      end
    end
  end

  // Word and half select in each pair channel
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [255:0] sector;
      sector = {bank_rdata[2*p+1], bank_rdata[2*p]};
      for (int i = 0; i < 8; i++) begin
        logic [31:0] word;
        logic [31:0] aligned;
        word = sector[32*lane_select[i] +: 32];
        aligned = {word[31:16], lane_upper[i] ? word[31:16] : word[15:0]};
        pair_next[p][32*i +: 32] = {32{lane_use[p][i]}} & aligned;
      end
    end
  end

  // Zero invariant
  // A pair register loads when one of its lanes is in use now or was in the last load,
  // which clears it again. Reset marks every pair for clearing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_dirty <= 4'hf;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_dirty[p] <= |lane_use[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_load[p] = (|lane_use[p]) | pair_dirty[p];
    end
  end

  // Pair registers
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [255:0] words;

    vaf_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_load[p]),
      .test_enable (test_enable),
      .gclk        (pair_clk[p])
    );

    always_ff @(posedge pair_clk[p]) begin
      words <= pair_next[p];
    end

    assign pair_data[256*p +: 256] = words;
  end

endmodule
