// IEEE 1500 style core wrapper: WIR, WBY, the boundary register controls and the dedicated
// boundary cells of the APB port (Il collaudo di System-on-a-Chip, slides "Contenuto del
// Wrapper" and "Istruzioni"). The WIR and WBY run on tck, and the boundary cells on the
// core and APB trees, which carry TCK through the clock switches in WS_INTEST and WS_EXTEST.
// Controls for those trees change on the falling edge of tck, half a period from their edges.

module vaf_wrapper (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tdi,
  input  logic        test_mode,
  input  logic        tap_reset,
  input  logic        capture_dr,
  input  logic        shift_dr,
  input  logic        update_dr,
  input  logic        select_wir,
  input  logic        select_wdr,
  input  logic        select_wdr_next,
  output logic        wrapper_so,

  output logic        wbr_shift,
  output logic        wbr_intest,
  output logic        wbr_extest,
  output logic        tck_select,
  output logic        tck_pass,

  input  logic        clk_core,
  input  logic        pclk_apb,
  input  logic        wbr_si,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        slave_psel,
  output logic        slave_penable,
  output logic        slave_pwrite,
  output logic [11:0] slave_paddr,
  output logic [31:0] slave_pwdata,
  input  logic [31:0] slave_prdata,
  input  logic        slave_pready,
  input  logic        slave_pslverr
);

  localparam logic [2:0] WS_BYPASS = 3'd0;
  localparam logic [2:0] WS_INTEST = 3'd1;
  localparam logic [2:0] WS_EXTEST = 3'd2;
  localparam logic [2:0] WP_INTEST = 3'd3;
  localparam logic [2:0] WP_EXTEST = 3'd4;

  localparam int INPUT_CELLS = 47;
  localparam int OUTPUT_CELLS = 34;

  logic [2:0]  wir_shift;
  logic [2:0]  wir;
  logic        serial_test;
  logic        wby;
  logic        wbr_so;

  logic [INPUT_CELLS+OUTPUT_CELLS:0] chain;
  logic [INPUT_CELLS-1:0]            input_pins;
  logic [INPUT_CELLS-1:0]            input_logic;
  logic [OUTPUT_CELLS-1:0]           output_logic;
  logic [OUTPUT_CELLS-1:0]           output_pins;

  // WIR
  always_ff @(posedge tck) begin
    if (capture_dr && select_wir) begin
      wir_shift <= wir;
    end else if (shift_dr && select_wir) begin
      wir_shift <= {tdi, wir_shift[2:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wir <= WS_BYPASS;
    end else if (tap_reset) begin
      wir <= WS_BYPASS;
    end else if (update_dr && select_wir) begin
      wir <= wir_shift;
    end
  end

  // Codes 5 to 7 act as WS_BYPASS
  assign serial_test = (wir == WS_INTEST) || (wir == WS_EXTEST);
  assign wbr_intest = (wir == WS_INTEST) || (wir == WP_INTEST);
  assign wbr_extest = (wir == WS_EXTEST) || (wir == WP_EXTEST);

  // WBY
  always_ff @(posedge tck) begin
    if (capture_dr && select_wdr) begin
      wby <= 1'b0;
    end else if (shift_dr && select_wdr) begin
      wby <= tdi;
    end
  end

  // Boundary register and clock switch controls
  // The switches take TCK only for the wrapper data instruction in a WS_ instruction
  // outside test mode. tck_select follows the instruction at the same falling edge that
  // updates it, which leaves the switches two TCK cycles before the first capture edge.
  // tck_pass is never high without tck_select, which the switches rely on.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      wbr_shift <= 1'b0;
      tck_select <= 1'b0;
      tck_pass <= 1'b0;
    end else begin
      wbr_shift <= shift_dr && select_wdr && serial_test;
      tck_select <= select_wdr_next && serial_test && !test_mode;
      tck_pass <= (capture_dr || shift_dr) && select_wdr_next && serial_test && !test_mode;
    end
  end

  // Lockup latch from the core tree cells to the APB tree cells
  vaf_lockup_latch u_lockup (
    .clk (clk_core),
    .d   (wbr_si),
    .q   (chain[0])
  );

  // APB boundary cells, serial order psel, penable, pwrite, paddr, pwdata, prdata,
  // pready, pslverr
  assign input_pins = {apb_pwdata, apb_paddr, apb_pwrite, apb_penable, apb_psel};
  assign slave_psel = input_logic[0];
  assign slave_penable = input_logic[1];
  assign slave_pwrite = input_logic[2];
  assign slave_paddr = input_logic[14:3];
  assign slave_pwdata = input_logic[46:15];

  for (genvar i = 0; i < INPUT_CELLS; i++) begin : g_in
    vaf_wrapper_in_cell u_cell (
      .clk        (pclk_apb),
      .wbr_si     (chain[i]),
      .wbr_so     (chain[i+1]),
      .wbr_shift  (wbr_shift),
      .wbr_intest (wbr_intest),
      .wbr_extest (wbr_extest),
      .pin        (input_pins[i]),
      .to_logic   (input_logic[i])
    );
  end

  assign output_logic = {slave_pslverr, slave_pready, slave_prdata};
  assign apb_prdata = output_pins[31:0];
  assign apb_pready = output_pins[32];
  assign apb_pslverr = output_pins[33];

  for (genvar i = 0; i < OUTPUT_CELLS; i++) begin : g_out
    vaf_wrapper_out_cell u_cell (
      .clk        (pclk_apb),
      .wbr_si     (chain[INPUT_CELLS+i]),
      .wbr_so     (chain[INPUT_CELLS+i+1]),
      .wbr_shift  (wbr_shift),
      .wbr_intest (wbr_intest),
      .wbr_extest (wbr_extest),
      .from_logic (output_logic[i]),
      .pin        (output_pins[i])
    );
  end

  assign wbr_so = chain[INPUT_CELLS+OUTPUT_CELLS];

  // Serial output to the TAP
  always_comb begin
    if (select_wir) begin
      wrapper_so = wir_shift[0];
    end else if (serial_test) begin
      wrapper_so = wbr_so;
    end else begin
      wrapper_so = wby;
    end
  end

endmodule
