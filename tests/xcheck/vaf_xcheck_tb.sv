// Unknown values on the control outputs of maritsa_vaf after reset

module vaf_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_STAGE_BASE_LO = 12'h040;
  localparam logic [11:0] REG_STAGE_BASE_HI = 12'h044;
  localparam logic [11:0] REG_STAGE_LAYOUT = 12'h048;
  localparam logic [11:0] REG_STAGE_FORMAT = 12'h04C;
  localparam logic [11:0] REG_COMMIT = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h5641_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1564_1001;

  localparam int WAIT_LIMIT = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         pclk = 1'b0;
  logic         presetn = 1'b1;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [2:0]   req_stream = '0;
  logic [7:0]   req_lane_mask = '0;
  logic [255:0] req_index = '0;

  logic         ret_valid;
  logic         ret_ready = 1'b1;
  logic         ret_last;
  logic [7:0]   ret_lane_mask;
  logic [7:0]   ret_error;
  logic [255:0] ret_data;

  logic         l2_arvalid;
  logic         l2_arready = 1'b1;
  logic [39:0]  l2_araddr;
  logic [7:0]   l2_arid;
  logic [7:0]   l2_arlen;
  logic [2:0]   l2_arsize;
  logic [1:0]   l2_arburst;
  logic [3:0]   l2_arcache;
  logic [2:0]   l2_arprot;
  logic         l2_rvalid = 1'b0;
  logic         l2_rready;
  logic [255:0] l2_rdata = '0;
  logic [7:0]   l2_rid = '0;
  logic [1:0]   l2_rresp = '0;
  logic         l2_rlast = 1'b0;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  maritsa_vaf dut (.*);

  // Clocks
  always #0.5 clk = ~clk;
  always #2.5 pclk = ~pclk;
  always #10 tck = ~tck;

  // Unknown-value monitor
  // Outputs are sampled a quarter of a clk period after each rising edge, which never
  // meets an edge of pclk or tck.
  bit    checking = 1'b0;
  int    samples = 0;
  int    unknown_count [string];
  realtime first_unknown [string];
  string signal_names [$];
  int    failures = 0;
  int    passes = 0;

  function automatic void expect_known(string name, logic [255:0] value);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      signal_names.push_back(name);
    end
    if ($isunknown(value)) begin
      if (unknown_count[name] == 0) begin
        first_unknown[name] = $realtime;
        $error("%s unknown at %0.2f ns: %b", name, $realtime, value[63:0]);
      end
      unknown_count[name]++;
    end
  endfunction

  always @(posedge clk) begin
    #0.25;
    if (checking) begin
      samples++;
      expect_known("req_ready", req_ready);
      expect_known("ret_valid", ret_valid);
      expect_known("ret_last", ret_last);
      expect_known("ret_lane_mask", ret_lane_mask);
      expect_known("ret_error", ret_error);
      expect_known("l2_arvalid", l2_arvalid);
      expect_known("l2_rready", l2_rready);
      expect_known("l2_arid", l2_arid);
      expect_known("l2_arlen", l2_arlen);
      expect_known("l2_arsize", l2_arsize);
      expect_known("l2_arburst", l2_arburst);
      expect_known("l2_arcache", l2_arcache);
      expect_known("l2_arprot", l2_arprot);
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("tdo", tdo);
      expect_known("scan_out", scan_out);
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        expect_known("apb_prdata", apb_prdata);
      end
    end
  end

  // Value checks of the two identification reads
  function automatic void expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected) begin
      $error("%s read %h, expected %h", name, value, expected);
      failures++;
    end else begin
      passes++;
    end
  endfunction

  // APB master on the falling edge of pclk
  // pready is a flop, so its value at the falling edge is the one the next rising edge sees.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $error("APB access to %h got no pready", address);
      failures++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;

    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;

    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      $error("APB write to %h answered pslverr %b", address, error);
      failures++;
    end
  endtask

  // TAP master: tms changes on the falling edge of tck, tdo is taken on the rising edge
  task automatic tap_step(input logic tms_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_read_idcode(output logic [31:0] idcode);
    logic unused;

    tap_step(1'b0, unused);
    tap_step(1'b1, unused);
    tap_step(1'b0, unused);
    tap_step(1'b0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, idcode[i]);
    end
    tap_step(1'b1, unused);
    tap_step(1'b0, unused);
  endtask

  // Request master on the falling edge of clk
  int requests_sent = 0;

  task automatic send_request(input logic [2:0] stream, input logic [7:0] lane_mask,
                              input logic [31:0] first_index, input logic [31:0] index_step);
    int waited;

    @(negedge clk);
    req_valid = 1'b1;
    req_stream = stream;
    req_lane_mask = lane_mask;
    for (int lane = 0; lane < 8; lane++) begin
      req_index[32*lane+:32] = first_index + lane * index_step;
    end
    waited = 0;
    while (req_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      $error("request on stream %0d was not taken", stream);
      failures++;
    end

    requests_sent++;

    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // L2 responder
  // Each read is answered with one OKAY beat on the cycle after the request. l2_arready
  // stays high, so a read is taken whenever l2_arvalid is high at the falling edge.
  logic [7:0] read_ids [$];
  logic       rready_seen = 1'b0;
  int         l2_reads = 0;
  int         return_beats = 0;
  int         return_lasts = 0;

  always @(negedge clk) begin
    if (l2_rvalid && rready_seen === 1'b1) begin
      l2_rvalid = 1'b0;
    end
    if (!l2_rvalid && read_ids.size() > 0) begin
      l2_rid = read_ids.pop_front();
      l2_rdata = {8{24'h5a5a00, l2_rid}};
      l2_rresp = 2'd0;
      l2_rlast = 1'b1;
      l2_rvalid = 1'b1;
    end
    rready_seen = l2_rready;
    if (l2_arvalid === 1'b1) begin
      read_ids.push_back(l2_arid);
      l2_reads++;
    end
    if (ret_valid === 1'b1) begin
      return_beats++;
      if (ret_last === 1'b1) begin
        return_lasts++;
      end
    end
  end

  // Stimulus
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] idcode;

  initial begin
    #10;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;

    // Outputs are checked from late in the reset on, once every domain has seen it
    #100;
    checking = 1'b1;
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;

    // Idle
    repeat (200) @(posedge clk);

    // Identification reads, descriptor commit and requests
    fork
      begin
        apb_access(1'b0, REG_ID, '0, read_data, read_error);
        expect_value("APB ID", read_data, ID_VALUE);
        apb_access(1'b0, REG_STATUS, '0, read_data, read_error);
        if (read_error !== 1'b0) begin
          $error("APB STATUS read answered pslverr %b", read_error);
          failures++;
        end
        apb_write(REG_STAGE_BASE_LO, 32'h0004_0000);
        apb_write(REG_STAGE_BASE_HI, 32'h0000_0000);
        apb_write(REG_STAGE_LAYOUT, 32'h0000_0004);
        apb_write(REG_STAGE_FORMAT, 32'h0000_0100);
        apb_write(REG_COMMIT, 32'h0000_0001);
      end
      begin
        tap_read_idcode(idcode);
        expect_value("TAP IDCODE", idcode, IDCODE_VALUE);
      end
      begin
        send_request(3'd0, 8'hff, 32'd0, 32'd1);
        send_request(3'd2, 8'h0f, 32'd16, 32'd1);
      end
    join

    // Requests on the committed stream: one line, then eight lines, then the first again
    send_request(3'd1, 8'hff, 32'd0, 32'd1);
    send_request(3'd1, 8'hff, 32'd64, 32'd32);
    send_request(3'd1, 8'h5a, 32'd0, 32'd2);
    send_request(3'd0, 8'h00, 32'd0, 32'd0);

    repeat (300) @(posedge clk);
    checking = 1'b0;

    // Summary
    $display("xcheck: %0d samples, %0d half-warps sent, %0d L2 reads, %0d return beats, %0d last beats",
             samples, requests_sent, l2_reads, return_beats, return_lasts);
    foreach (signal_names[i]) begin
      if (unknown_count[signal_names[i]] > 0) begin
        $display("xcheck: %s unknown in %0d samples from %0.2f ns",
                 signal_names[i], unknown_count[signal_names[i]], first_unknown[signal_names[i]]);
        failures++;
      end else begin
        passes++;
      end
    end
    if (return_lasts != requests_sent) begin
      $error("%0d half-warps sent, %0d returned", requests_sent, return_lasts);
      failures++;
    end else begin
      passes++;
    end
    if (!unknown_count.exists("apb_prdata")) begin
      $error("apb_prdata was never sampled during a read");
      failures++;
    end
    $display("xcheck: %0d passed, %0d failed", passes, failures);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "xcheck time-out");
  end

endmodule
