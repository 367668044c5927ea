// Request port of the front end.
// The pin flops are also the boundary register cells of the request group and load a
// half-warp on each transfer. Because req_ready is registered, one more half-warp can arrive
// after the front pipeline stops; the older one then moves to a skid register and req_ready
// stays low until the skid register drains.

module vaf_req_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [2:0]   req_stream,
  input  logic [7:0]   req_lane_mask,
  input  logic [255:0] req_index,

  input  logic         maint_block,
  output logic         hw_accept,

  output logic         hw_valid,
  input  logic         front_advance,
  output logic [2:0]   hw_stream,
  output logic [7:0]   hw_lane_mask,
  output logic [255:0] hw_index,

  input  logic         wbr_si,
  output logic         wbr_so,
  input  logic         wbr_shift,
  input  logic         wbr_intest,
  input  logic         wbr_extest
);

  // Port data in boundary order: stream[0..2], lane_mask[0..7], index[0..255]
  localparam int unsigned DATA_BITS = 267;

  logic                 port_valid;
  logic                 ready_cell;
  logic [DATA_BITS-1:0] port_pin;
  logic [DATA_BITS-1:0] port_data;
  logic [DATA_BITS-1:0] port_shift_in;
  logic                 skid_valid;
  logic [DATA_BITS-1:0] skid_data;
  logic [DATA_BITS-1:0] head_data;

  logic transfer;
  logic consume;
  logic skid_load;
  logic port_valid_next;
  logic skid_valid_next;
  logic ready_next;
  logic port_capture;

  assign port_pin = {req_index, req_lane_mask, req_stream};
  assign port_shift_in = {port_data[DATA_BITS-2:0], ready_cell};
  assign req_ready = ready_cell;
  assign wbr_so = port_data[DATA_BITS-1];

  // Handshake
  // The pins are kept out of the logic during intest, so that only the boundary register
  // drives the core.
  assign transfer = req_valid & ready_cell & !wbr_intest;
  assign hw_valid = skid_valid | port_valid;
  assign consume = hw_valid & front_advance;
  assign skid_load = transfer & port_valid & !skid_valid & !consume;
  assign port_valid_next = transfer | (port_valid & !(consume & !skid_valid));
  assign skid_valid_next = skid_valid ? !consume : skid_load;
  assign ready_next = !maint_block & !skid_valid_next;
  assign port_capture = transfer | wbr_shift | wbr_extest;

  // req_valid cell
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      port_valid <= wbr_si;
    end else if (wbr_extest) begin
      port_valid <= req_valid;
    end else if (!wbr_intest) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= port_valid_next;
      end
    end
  end

  // req_ready cell
  always_ff @(posedge clk) begin
    if (wbr_shift) begin
      ready_cell <= port_valid;
    end else if (!wbr_extest) begin
      if (!rst_n) begin
        ready_cell <= 1'b0;
      end else begin
        ready_cell <= ready_next;
      end
    end
  end

  // Data cells and skid register, gated in nine groups
  for (genvar g = 0; g < 9; g++) begin : g_group
    localparam int unsigned LOW = (g == 0) ? 0 : 11 + 32 * (g - 1);
    localparam int unsigned WIDTH = (g == 0) ? 11 : 32;

    logic             port_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] port_bits;
    logic [WIDTH-1:0] skid_bits;

    vaf_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (port_capture),
      .test_enable (test_enable),
      .gclk        (port_clk)
    );

    vaf_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (test_enable),
      .gclk        (skid_clk)
    );

    always_ff @(posedge port_clk) begin
      if (wbr_shift) begin
        port_bits <= port_shift_in[LOW +: WIDTH];
      end else if (wbr_extest || !wbr_intest) begin
        port_bits <= port_pin[LOW +: WIDTH];
      end
    end

    always_ff @(posedge skid_clk) begin
      skid_bits <= port_bits;
    end

    assign port_data[LOW +: WIDTH] = port_bits;
    assign skid_data[LOW +: WIDTH] = skid_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hw_accept <= 1'b0;
    end else begin
      hw_accept <= transfer;
    end
  end

  // Head of the port, the skid register first
  assign head_data = skid_valid ? skid_data : port_data;
  assign hw_stream = head_data[2:0];
  assign hw_lane_mask = head_data[10:3];
  assign hw_index = head_data[DATA_BITS-1:11];

endmodule
