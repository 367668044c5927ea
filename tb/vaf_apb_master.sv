// APB master of the testbench

module vaf_apb_master (
  input  logic        pclk,
  output logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  // Requests from the test tasks. Only the process below drives the pins, because the
  // simulator does not always propagate a pin written from a class method.
  bit          want_access;
  bit          want_write;
  logic [11:0] want_addr;
  logic [31:0] want_data;
  bit          reset_level;

  logic [31:0] result_data;
  bit          result_error;
  int          result_waits;
  bit          result_aborted;
  bit          result_timeout;

  // Inputs change just after the falling edge and outputs are read 1 ns later, so the
  // values seen are the ones the next rising edge samples.
  // presetn starts high and falls at the first falling edge
  initial begin
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    want_access = 1'b0;
    reset_level = 1'b0;
    forever begin
      @(negedge pclk);
      presetn = reset_level;
      if (!want_access) continue;
      result_aborted = 1'b0;
      result_timeout = 1'b0;
      result_error = 1'b0;
      result_data = 32'd0;
      result_waits = 0;

      // setup
      if (presetn) begin
        psel = 1'b1;
        penable = 1'b0;
        pwrite = want_write;
        paddr = want_addr;
        pwdata = want_write ? want_data : 32'hDEAD_BEEF ^ {20'd0, want_addr};
        @(negedge pclk);
        presetn = reset_level;
      end

      // access
      if (!presetn) begin
        result_aborted = 1'b1;
      end else begin
        penable = 1'b1;
        forever begin
          #1;
          if (pready) begin
            result_data = prdata;
            result_error = pslverr;
            break;
          end
          result_waits++;
          if (result_waits > 400) begin
            result_timeout = 1'b1;
            break;
          end
          @(negedge pclk);
          presetn = reset_level;
          if (!presetn) begin
            result_aborted = 1'b1;
            break;
          end
        end
        if (!result_aborted && !result_timeout) begin
          @(negedge pclk);
          presetn = reset_level;
        end
      end

      // A bridge in reset drives its whole bus low, pwdata included, in the same cycle
      if (!presetn) begin
        pwrite = 1'b0;
        paddr = 12'd0;
        pwdata = 32'd0;
      end
      psel = 1'b0;
      penable = 1'b0;
      want_access = 1'b0;
    end
  end

  // An access that gets no pready in 400 cycles is given up and returns timed_out
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output int wait_states, output bit aborted,
                        output bit timed_out);
    want_write = write;
    want_addr = addr;
    want_data = data;
    want_access = 1'b1;
    do @(negedge pclk); while (want_access);
    read_data = result_data;
    error = result_error;
    wait_states = result_waits;
    aborted = result_aborted;
    timed_out = result_timeout;
  endtask

  task automatic set_reset(input bit value);
    reset_level = value;
    repeat (2) @(negedge pclk);
  endtask

endmodule
