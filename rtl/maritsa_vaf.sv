// Maritsa-VAF vertex attribute fetch cache, top level
module maritsa_vaf #(
  parameter int N_MSHR = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_stream,
  input  logic [7:0]   req_lane_mask,
  input  logic [255:0] req_index,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic         ret_last,
  output logic [7:0]   ret_lane_mask,
  output logic [7:0]   ret_error,
  output logic [255:0] ret_data,

  output logic         l2_arvalid,
  input  logic         l2_arready,
  output logic [39:0]  l2_araddr,
  output logic [7:0]   l2_arid,
  output logic [7:0]   l2_arlen,
  output logic [2:0]   l2_arsize,
  output logic [1:0]   l2_arburst,
  output logic [3:0]   l2_arcache,
  output logic [2:0]   l2_arprot,
  input  logic         l2_rvalid,
  output logic         l2_rready,
  input  logic [255:0] l2_rdata,
  input  logic [7:0]   l2_rid,
  input  logic [1:0]   l2_rresp,
  input  logic         l2_rlast,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clock trees and resets
  logic clk_core;
  logic pclk_apb;
  logic core_rst_n;
  logic apb_rst_n;
  logic tck_select;
  logic tck_pass;

  vaf_clock_switch u_core_switch (
    .func_clk   (clk),
    .tck        (tck),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .tck_select (tck_select),
    .tck_pass   (tck_pass),
    .clk_out    (clk_core)
  );

  vaf_clock_switch u_apb_switch (
    .func_clk   (pclk),
    .tck        (tck),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .tck_select (tck_select),
    .tck_pass   (tck_pass),
    .clk_out    (pclk_apb)
  );

  vaf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vaf_reset_sync u_apb_reset (
    .clk       (pclk_apb),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // TAP and wrapper
  logic        tap_reset;
  logic        capture_dr;
  logic        shift_dr;
  logic        update_dr;
  logic        select_wir;
  logic        select_wdr;
  logic        select_wdr_next;
  logic        wrapper_so;
  logic        wbr_shift;
  logic        wbr_intest;
  logic        wbr_extest;
  logic        test_enable;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_running;
  logic [13:0] mbist_fail;

  assign test_enable = scan_en | wbr_shift;

  vaf_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tap_reset     (tap_reset),
    .capture_dr    (capture_dr),
    .shift_dr      (shift_dr),
    .update_dr     (update_dr),
    .select_wir    (select_wir),
    .select_wdr      (select_wdr),
    .select_wdr_next (select_wdr_next),
    .wrapper_so    (wrapper_so),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_running (mbist_running),
    .mbist_fail    (mbist_fail)
  );

  logic        wbr_req_to_ret;
  logic        wbr_ret_to_l2;
  logic        wbr_l2_to_apb;
  logic        slave_psel;
  logic        slave_penable;
  logic        slave_pwrite;
  logic [11:0] slave_paddr;
  logic [31:0] slave_pwdata;
  logic [31:0] slave_prdata;
  logic        slave_pready;
  logic        slave_pslverr;

  vaf_wrapper u_wrapper (
    .tck           (tck),
    .trst_n        (trst_n),
    .tdi           (tdi),
    .test_mode     (test_mode),
    .tap_reset     (tap_reset),
    .capture_dr    (capture_dr),
    .shift_dr      (shift_dr),
    .update_dr     (update_dr),
    .select_wir    (select_wir),
    .select_wdr      (select_wdr),
    .select_wdr_next (select_wdr_next),
    .wrapper_so    (wrapper_so),
    .wbr_shift     (wbr_shift),
    .wbr_intest    (wbr_intest),
    .wbr_extest    (wbr_extest),
    .tck_select    (tck_select),
    .tck_pass      (tck_pass),
    .clk_core      (clk_core),
    .pclk_apb      (pclk_apb),
    .wbr_si        (wbr_l2_to_apb),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .slave_psel    (slave_psel),
    .slave_penable (slave_penable),
    .slave_pwrite  (slave_pwrite),
    .slave_paddr   (slave_paddr),
    .slave_pwdata  (slave_pwdata),
    .slave_prdata  (slave_prdata),
    .slave_pready  (slave_pready),
    .slave_pslverr (slave_pslverr)
  );

  // Control signals between units
  logic        maint_block;
  logic        hw_accept;
  logic        mshr_low;
  logic        ctl_prefetch_en;
  logic        ctl_invalidate;
  logic        ev_hit;
  logic        ev_miss;
  logic        ev_prefetch;
  logic        ev_parity;
  logic        ev_slverr;
  logic        ev_decerr;
  logic        ev_bad_rid;
  logic        st_invalidate_busy;
  logic        st_idle;
  logic        st_mbist_active;

  // APB slave and descriptors
  logic        commit_valid;
  logic [2:0]  commit_stream;
  logic [39:0] commit_base;
  logic [11:0] commit_stride;
  logic [11:0] commit_offset;
  logic [2:0]  commit_format;
  logic        commit_enable;
  logic [2:0]  rb_stream;
  logic [39:0] rb_base;
  logic [11:0] rb_stride;
  logic [11:0] rb_offset;
  logic [2:0]  rb_format;
  logic        rb_enable;

  vaf_apb_slave u_apb_slave (
    .pclk               (pclk_apb),
    .presetn            (apb_rst_n),
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .apb_psel           (slave_psel),
    .apb_penable        (slave_penable),
    .apb_pwrite         (slave_pwrite),
    .apb_paddr          (slave_paddr),
    .apb_pwdata         (slave_pwdata),
    .apb_prdata         (slave_prdata),
    .apb_pready         (slave_pready),
    .apb_pslverr        (slave_pslverr),
    .ctl_prefetch_en    (ctl_prefetch_en),
    .ctl_invalidate     (ctl_invalidate),
    .commit_valid       (commit_valid),
    .commit_stream      (commit_stream),
    .commit_base        (commit_base),
    .commit_stride      (commit_stride),
    .commit_offset      (commit_offset),
    .commit_format      (commit_format),
    .commit_enable      (commit_enable),
    .rb_stream          (rb_stream),
    .rb_base            (rb_base),
    .rb_stride          (rb_stride),
    .rb_offset          (rb_offset),
    .rb_format          (rb_format),
    .rb_enable          (rb_enable),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_prefetch        (ev_prefetch),
    .ev_parity          (ev_parity),
    .ev_slverr          (ev_slverr),
    .ev_decerr          (ev_decerr),
    .ev_bad_rid         (ev_bad_rid),
    .st_invalidate_busy (st_invalidate_busy),
    .st_idle            (st_idle),
    .st_mbist_active    (st_mbist_active)
  );

  // Request port
  logic         hw_valid;
  logic         front_advance;
  logic [2:0]   hw_stream;
  logic [7:0]   hw_lane_mask;
  logic [255:0] hw_index;

  vaf_req_port u_req_port (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_stream    (req_stream),
    .req_lane_mask (req_lane_mask),
    .req_index     (req_index),
    .maint_block   (maint_block),
    .hw_accept     (hw_accept),
    .hw_valid      (hw_valid),
    .front_advance (front_advance),
    .hw_stream     (hw_stream),
    .hw_lane_mask  (hw_lane_mask),
    .hw_index      (hw_index),
    .wbr_si        (tdi),
    .wbr_so        (wbr_req_to_ret),
    .wbr_shift     (wbr_shift),
    .wbr_intest    (wbr_intest),
    .wbr_extest    (wbr_extest)
  );

  // Descriptor table and address generators
  logic [11:0]  hw_stride;
  logic [39:0]  s2_base_offset;
  logic [2:0]   s2_format;
  logic         s2_enable;
  logic         s3_valid;
  logic [2:0]   s3_stream;
  logic [2:0]   s3_format;
  logic [319:0] s3_addr;
  logic [7:0]   s3_active;
  logic [7:0]   s3_error;

  vaf_desc_table u_desc_table (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .commit_valid   (commit_valid),
    .commit_stream  (commit_stream),
    .commit_base    (commit_base),
    .commit_stride  (commit_stride),
    .commit_offset  (commit_offset),
    .commit_format  (commit_format),
    .commit_enable  (commit_enable),
    .rb_stream      (rb_stream),
    .rb_base        (rb_base),
    .rb_stride      (rb_stride),
    .rb_offset      (rb_offset),
    .rb_format      (rb_format),
    .rb_enable      (rb_enable),
    .front_advance  (front_advance),
    .hw_valid       (hw_valid),
    .hw_stream      (hw_stream),
    .hw_stride      (hw_stride),
    .s2_base_offset (s2_base_offset),
    .s2_format      (s2_format),
    .s2_enable      (s2_enable),
    .s3_valid       (s3_valid),
    .s3_stream      (s3_stream),
    .s3_format      (s3_format)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    vaf_addr_gen u_addr_gen (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_enable    (test_enable),
      .front_advance  (front_advance),
      .hw_valid       (hw_valid),
      .hw_lane        (hw_lane_mask[lane]),
      .hw_index       (hw_index[32*lane+:32]),
      .hw_stride      (hw_stride),
      .s2_base_offset (s2_base_offset),
      .s2_format      (s2_format),
      .s2_enable      (s2_enable),
      .s3_addr        (s3_addr[40*lane+:40]),
      .s3_active      (s3_active[lane]),
      .s3_error       (s3_error[lane])
    );
  end

  // Coalescer and prefetch
  logic        pf_valid;
  logic [32:0] pf_line;
  logic [2:0]  pf_stream;
  logic        pf_taken;
  logic        train_valid;
  logic        lk_valid;
  logic        lk_ready;
  logic        lk_prefetch;
  logic        lk_noline;
  logic [32:0] lk_line;
  logic [7:0]  lk_lane_mask;
  logic [7:0]  lk_err_mask;
  logic [39:0] lk_word;
  logic [15:0] lk_byte;
  logic [2:0]  lk_format;
  logic        lk_last;
  logic [2:0]  lk_stream;

  vaf_coalescer u_coalescer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .s3_valid      (s3_valid),
    .s3_stream     (s3_stream),
    .s3_format     (s3_format),
    .s3_addr       (s3_addr),
    .s3_active     (s3_active),
    .s3_error      (s3_error),
    .front_advance (front_advance),
    .pf_valid      (pf_valid),
    .pf_line       (pf_line),
    .pf_stream     (pf_stream),
    .pf_taken      (pf_taken),
    .train_valid   (train_valid),
    .lk_valid      (lk_valid),
    .lk_ready      (lk_ready),
    .lk_prefetch   (lk_prefetch),
    .lk_noline     (lk_noline),
    .lk_line       (lk_line),
    .lk_lane_mask  (lk_lane_mask),
    .lk_err_mask   (lk_err_mask),
    .lk_word       (lk_word),
    .lk_byte       (lk_byte),
    .lk_format     (lk_format),
    .lk_last       (lk_last),
    .lk_stream     (lk_stream)
  );

  vaf_prefetch u_prefetch (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .ctl_prefetch_en (ctl_prefetch_en),
    .maint_block     (maint_block),
    .mshr_low        (mshr_low),
    .train_valid     (train_valid),
    .lk_line         (lk_line),
    .lk_stream       (lk_stream),
    .pf_valid        (pf_valid),
    .pf_line         (pf_line),
    .pf_stream       (pf_stream),
    .pf_taken        (pf_taken)
  );

  // MBIST
  logic        mbist_req;
  logic        mbist_grant;
  logic        mbist_exit;
  logic        bist_sel_bank;
  logic        bist_sel_small;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_wbit;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [7:0]  bank_bist_fail;
  logic [3:0]  tag_bist_fail;
  logic [1:0]  queue_bist_fail;

  vaf_mbist u_mbist (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .mbist_start     (mbist_start),
    .mbist_req       (mbist_req),
    .mbist_grant     (mbist_grant),
    .mbist_exit      (mbist_exit),
    .st_mbist_active (st_mbist_active),
    .bist_sel_bank   (bist_sel_bank),
    .bist_sel_small  (bist_sel_small),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       ({queue_bist_fail, tag_bist_fail, bank_bist_fail}),
    .mbist_done      (mbist_done),
    .mbist_running   (mbist_running),
    .mbist_fail      (mbist_fail)
  );

  // Bank access and return beats
  logic [7:0]    bk_rd_en;
  logic [7:0]    bk_rd_addr;
  logic [7:0]    bk_wr_en;
  logic [7:0]    bk_wr_addr;
  logic [255:0]  bk_wr_data;
  logic          bt_valid;
  logic          bt_last;
  logic [7:0]    bt_lane_mask;
  logic [7:0]    bt_err_mask;
  logic [39:0]   bt_word;
  logic [15:0]   bt_byte;
  logic [2:0]    bt_format;
  logic          bt_byp_valid;
  logic [1:0]    bt_byp_sector;
  logic [255:0]  byp_data;
  logic [1023:0] pair_data;
  logic          ret_credit;
  logic          ret_last_accept;
  logic          rb_valid;
  logic          rb_last;
  logic [7:0]    rb_lane_mask;
  logic [7:0]    rb_error;
  logic [255:0]  rb_data;

  // L2 read channels
  logic         ar_valid;
  logic         ar_ready;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_id;
  logic         r_valid;
  logic         r_ready;
  logic [255:0] r_data;
  logic [7:0]   r_id;
  logic [1:0]   r_resp;
  logic         r_last;

  // Tag pipe, miss table, lookup queue and fill
  logic        miss_valid;
  logic [5:0]  miss_set;
  logic [1:0]  miss_way;
  logic [26:0] miss_tag;
  logic [3:0]  miss_sectors;
  logic        miss_room;
  logic        miss_empty;
  logic        enq_valid;
  logic [6:0]  enq_seq;
  logic        enq_ready;
  logic [5:0]  enq_set;
  logic [1:0]  enq_way;
  logic [3:0]  enq_need;
  logic [75:0] enq_beat;
  logic [7:0]  head_state;
  logic [6:0]  retire_seq;
  logic [5:0]  head_set;
  logic [1:0]  head_way;
  logic        fill_valid;
  logic        fill_force;
  logic        fill_error;
  logic        fill_write;
  logic        fill_idle;
  logic [5:0]  fill_set;
  logic [1:0]  fill_way;
  logic [1:0]  fill_sector;
  logic [3:0]  read_sectors;
  logic [5:0]  rid_entry;
  logic [1:0]  rid_sector;
  logic        rid_hit;
  logic [5:0]  rid_set;
  logic [1:0]  rid_way;
  logic        rid_retire;

  vaf_tag_pipe u_tag_pipe (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .lk_valid           (lk_valid),
    .lk_ready           (lk_ready),
    .lk_prefetch        (lk_prefetch),
    .lk_noline          (lk_noline),
    .lk_line            (lk_line),
    .lk_lane_mask       (lk_lane_mask),
    .lk_err_mask        (lk_err_mask),
    .lk_word            (lk_word),
    .lk_byte            (lk_byte),
    .lk_format          (lk_format),
    .lk_last            (lk_last),
    .hw_accept          (hw_accept),
    .ret_last_accept    (ret_last_accept),
    .ctl_invalidate     (ctl_invalidate),
    .maint_block        (maint_block),
    .st_invalidate_busy (st_invalidate_busy),
    .st_idle            (st_idle),
    .ev_hit             (ev_hit),
    .ev_miss            (ev_miss),
    .ev_prefetch        (ev_prefetch),
    .ev_parity          (ev_parity),
    .mbist_req          (mbist_req),
    .mbist_exit         (mbist_exit),
    .mbist_grant        (mbist_grant),
    .miss_valid         (miss_valid),
    .miss_set           (miss_set),
    .miss_way           (miss_way),
    .miss_tag           (miss_tag),
    .miss_sectors       (miss_sectors),
    .miss_room          (miss_room),
    .miss_empty         (miss_empty),
    .enq_valid          (enq_valid),
    .enq_seq            (enq_seq),
    .enq_ready          (enq_ready),
    .enq_set            (enq_set),
    .enq_way            (enq_way),
    .enq_need           (enq_need),
    .enq_beat           (enq_beat),
    .head_state         (head_state),
    .retire_seq         (retire_seq),
    .head_set           (head_set),
    .head_way           (head_way),
    .fill_valid         (fill_valid),
    .fill_error         (fill_error),
    .fill_write         (fill_write),
    .fill_idle          (fill_idle),
    .fill_set           (fill_set),
    .fill_way           (fill_way),
    .fill_sector        (fill_sector),
    .bist_sel           (bist_sel_small),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_wbit          (bist_wbit),
    .bist_check         (bist_check),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (tag_bist_fail)
  );

  vaf_miss_table #(
    .N_MSHR (N_MSHR)
  ) u_miss_table (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .miss_valid   (miss_valid),
    .miss_set     (miss_set),
    .miss_way     (miss_way),
    .miss_tag     (miss_tag),
    .miss_sectors (miss_sectors),
    .miss_room    (miss_room),
    .miss_empty   (miss_empty),
    .mshr_low     (mshr_low),
    .ar_valid     (ar_valid),
    .ar_ready     (ar_ready),
    .ar_addr      (ar_addr),
    .ar_id        (ar_id),
    .rid_entry    (rid_entry),
    .rid_sector   (rid_sector),
    .rid_hit      (rid_hit),
    .rid_set      (rid_set),
    .rid_way      (rid_way),
    .rid_retire   (rid_retire)
  );

  vaf_lookup_queue u_lookup_queue (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .enq_valid     (enq_valid),
    .enq_seq       (enq_seq),
    .enq_ready     (enq_ready),
    .enq_set       (enq_set),
    .enq_way       (enq_way),
    .enq_need      (enq_need),
    .enq_beat      (enq_beat),
    .retire_seq    (retire_seq),
    .head_set      (head_set),
    .head_way      (head_way),
    .head_state    (head_state),
    .fill_valid    (fill_valid),
    .fill_force    (fill_force),
    .fill_error    (fill_error),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_sector   (fill_sector),
    .read_sectors  (read_sectors),
    .ret_credit    (ret_credit),
    .bk_rd_en      (bk_rd_en),
    .bk_rd_addr    (bk_rd_addr),
    .bt_valid      (bt_valid),
    .bt_last       (bt_last),
    .bt_lane_mask  (bt_lane_mask),
    .bt_err_mask   (bt_err_mask),
    .bt_word       (bt_word),
    .bt_byte       (bt_byte),
    .bt_format     (bt_format),
    .bt_byp_valid  (bt_byp_valid),
    .bt_byp_sector (bt_byp_sector),
    .bist_sel      (bist_sel_small),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wbit     (bist_wbit),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (queue_bist_fail)
  );

  vaf_fill u_fill (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .r_valid      (r_valid),
    .r_ready      (r_ready),
    .r_data       (r_data),
    .r_id         (r_id),
    .r_resp       (r_resp),
    .rid_entry    (rid_entry),
    .rid_sector   (rid_sector),
    .rid_hit      (rid_hit),
    .rid_set      (rid_set),
    .rid_way      (rid_way),
    .rid_retire   (rid_retire),
    .fill_valid   (fill_valid),
    .fill_force   (fill_force),
    .fill_error   (fill_error),
    .fill_write   (fill_write),
    .fill_idle    (fill_idle),
    .fill_set     (fill_set),
    .fill_way     (fill_way),
    .fill_sector  (fill_sector),
    .read_sectors (read_sectors),
    .bk_wr_en     (bk_wr_en),
    .bk_wr_addr   (bk_wr_addr),
    .bk_wr_data   (bk_wr_data),
    .byp_data     (byp_data),
    .ev_slverr    (ev_slverr),
    .ev_decerr    (ev_decerr),
    .ev_bad_rid   (ev_bad_rid)
  );

  // Bank array, crossbar and return port
  vaf_bank_array u_bank_array (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .bk_rd_en    (bk_rd_en),
    .bk_rd_addr  (bk_rd_addr),
    .bk_wr_en    (bk_wr_en),
    .bk_wr_addr  (bk_wr_addr),
    .bk_wr_data  (bk_wr_data),
    .bt_valid      (bt_valid),
    .bt_lane_mask  (bt_lane_mask),
    .bt_err_mask   (bt_err_mask),
    .bt_word       (bt_word),
    .bt_byte       (bt_byte),
    .bt_byp_valid  (bt_byp_valid),
    .bt_byp_sector (bt_byp_sector),
    .pair_data     (pair_data),
    .bist_sel    (bist_sel_bank),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_bist_fail)
  );

  vaf_crossbar u_crossbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .bt_valid      (bt_valid),
    .bt_last       (bt_last),
    .bt_lane_mask  (bt_lane_mask),
    .bt_err_mask   (bt_err_mask),
    .bt_word       (bt_word),
    .bt_byte       (bt_byte),
    .bt_format     (bt_format),
    .bt_byp_valid  (bt_byp_valid),
    .bt_byp_sector (bt_byp_sector),
    .byp_data      (byp_data),
    .pair_data     (pair_data),
    .rb_valid      (rb_valid),
    .rb_last       (rb_last),
    .rb_lane_mask  (rb_lane_mask),
    .rb_error      (rb_error),
    .rb_data       (rb_data)
  );

  vaf_ret_port u_ret_port (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .bt_valid        (bt_valid),
    .ret_credit      (ret_credit),
    .ret_last_accept (ret_last_accept),
    .rb_valid        (rb_valid),
    .rb_last         (rb_last),
    .rb_lane_mask    (rb_lane_mask),
    .rb_error        (rb_error),
    .rb_data         (rb_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_last        (ret_last),
    .ret_lane_mask   (ret_lane_mask),
    .ret_error       (ret_error),
    .ret_data        (ret_data),
    .wbr_si          (wbr_req_to_ret),
    .wbr_so          (wbr_ret_to_l2),
    .wbr_shift       (wbr_shift),
    .wbr_intest      (wbr_intest),
    .wbr_extest      (wbr_extest)
  );

  // L2 read port
  vaf_l2_port u_l2_port (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .ar_valid    (ar_valid),
    .ar_ready    (ar_ready),
    .ar_addr     (ar_addr),
    .ar_id       (ar_id),
    .r_valid     (r_valid),
    .r_ready     (r_ready),
    .r_data      (r_data),
    .r_id        (r_id),
    .r_resp      (r_resp),
    .r_last      (r_last),
    .l2_arvalid  (l2_arvalid),
    .l2_arready  (l2_arready),
    .l2_araddr   (l2_araddr),
    .l2_arid     (l2_arid),
    .l2_arlen    (l2_arlen),
    .l2_arsize   (l2_arsize),
    .l2_arburst  (l2_arburst),
    .l2_arcache  (l2_arcache),
    .l2_arprot   (l2_arprot),
    .l2_rvalid   (l2_rvalid),
    .l2_rready   (l2_rready),
    .l2_rdata    (l2_rdata),
    .l2_rid      (l2_rid),
    .l2_rresp    (l2_rresp),
    .l2_rlast    (l2_rlast),
    .wbr_si      (wbr_ret_to_l2),
    .wbr_so      (wbr_l2_to_apb),
    .wbr_shift   (wbr_shift),
    .wbr_intest  (wbr_intest),
    .wbr_extest  (wbr_extest)
  );

endmodule
