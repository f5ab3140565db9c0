// ============================================================================
// tb_apb_driver.sv
// APB master for the register tests
// ============================================================================

`timescale 1ns/1ps

module tb_apb_driver (
  input  logic        clk,
  input  logic        reset_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import tb_scoreboard::*;

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } request_t;

  int        timeout_cycles = 200;
  bit        aborted = 0;
  int        last_wait = 0;
  request_t  requests [$];
  int        issued;
  int        served;
  bit [31:0] served_data;
  bit        served_error = 0;

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = 0;
    pwdata  = 0;
    pstrb   = 0;
    issued  = 0;
    served  = 0;
  end

  // One access: setup phase driven from the next falling edge, then access
  // phase until pready. An APB reset abandons the access.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        input bit [3:0] strobe, output bit [31:0] read_data, output bit slave_error);
    aborted   = 0;
    last_wait = 0;
    @(negedge clk);
    psel    <= 1;
    penable <= 0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? data : 32'h0;
    pstrb   <= write ? strobe : 4'h0;
    @(posedge clk);
    @(negedge clk);
    penable <= 1;

    forever begin
      @(posedge clk);
      if (!reset_n) begin
        aborted = 1;
        break;
      end
      if (pready) break;
      last_wait++;
      if (last_wait > timeout_cycles) begin
        error($sformatf("APB access to %03h not answered in %0d cycles", address, timeout_cycles));
        aborted = 1;
        break;
      end
    end

    read_data   = prdata;
    slave_error = pslverr;
    if (aborted) begin
      psel    <= 0;
      penable <= 0;
    end else begin
      @(negedge clk);
      psel    <= 0;
      penable <= 0;
    end
  endtask

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // Tests queue their accesses here, so that the access sequence is built
  // once rather than at every call site.
  function automatic int submit(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    request_t request;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request.strobe  = strobe;
    requests.push_back(request);
    return issued++;
  endfunction

  initial begin
    request_t  request;
    bit [31:0] read_data;
    bit        slave_error;
    forever begin
      @(posedge clk);
      while (requests.size() > 0) begin
        request = requests.pop_front();
        access(request.write, request.address, request.data, request.strobe, read_data, slave_error);
        served_data  = read_data;
        served_error = slave_error;
        served++;
      end
    end
  end

endmodule
