// APB requester model

module sqf_apb_master
  import sqf_reference_pkg::*;
(
  input  logic        pclk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // settings
  int timeout = 1000;
  bit abort = 0;

  // result of the last transfer
  int     waits = 0;
  bit     completed = 0;
  realtime aligned_time = -1.0;

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // requests from the test, served one at a time by the process below
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t    requests [$];
  longint      issued = 0;
  longint      finished = 0;
  logic [31:0] answer_data = '0;
  bit          answer_error = 0;

  initial begin
    request_t request;
    forever begin
      wait (requests.size() > 0);
      request = requests.pop_front();
      transfer(request.write, request.address, request.data);
      finished++;
    end
  end

  // move to 50 ps after a pclk edge, unless already there
  task automatic align();
    if ($realtime != aligned_time) begin
      @(posedge pclk);
      #50ps;
    end
  endtask

  function automatic void mark_aligned();
    aligned_time = $realtime;
  endfunction

  // one transfer; the slave's answer is sampled 1 ns before the edge that ends it
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    align();
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    answer_data = '0;
    answer_error = 0;
    completed = 0;
    waits = 0;
    @(posedge pclk);
    #50ps;
    apb_penable = 1;
    forever begin
      #8950ps;
      if (abort) begin
        break;
      end
      if (apb_pready) begin
        answer_data = apb_prdata;
        answer_error = apb_pslverr;
        completed = 1;
        break;
      end
      waits++;
      if (waits > timeout) begin
        fail($sformatf("APB transfer to %h not answered in %0d pclk cycles", address, timeout));
        break;
      end
      @(posedge pclk);
      #50ps;
    end
    if (!abort) begin
      @(posedge pclk);
      #50ps;
    end
    apb_psel = 0;
    apb_penable = 0;
    aligned_time = $realtime;
  endtask

  // hand a request to the process and wait for its answer
  task automatic request_wait(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    longint ticket;
    requests.push_back('{write: write, address: address, data: data});
    issued++;
    ticket = issued;
    wait (finished >= ticket);
    read_data = answer_data;
    error = answer_error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    request_wait(1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    request_wait(0, address, '0, data, error);
  endtask

endmodule
