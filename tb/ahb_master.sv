// AHB-Lite master
module ahb_master (
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef struct packed {
    int id;
    logic write;
    logic [31:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } request_t;

  typedef struct {
    request_t request;
    bit error;
    bit dropped;
    logic [31:0] read_data;
    realtime issue_time;
    realtime done_time;
  } result_t;

  request_t queue [$];
  int next_id = 0;
  result_t results [$];
  request_t address_request;
  request_t data_request;
  bit address_active = 0;
  bit data_active = 0;
  realtime address_time;
  realtime data_time;
  int wait_run = 0;
  bit error_first = 0;
  bit reset_seen = 0;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hwdata = 0;
  end

  function automatic void fail(string text);
    wcb_reference::model.fail(text);
  endfunction

  function automatic void record(bit error, bit dropped);
    result_t result;
    result.request = data_request;
    result.error = error;
    result.dropped = dropped;
    result.read_data = hrdata;
    result.issue_time = data_time;
    result.done_time = $realtime;
    results.push_back(result);
  endfunction

  // Reset write data with the bus, when a test asks for it
  bit reset_loads_hwdata = 0;
  logic [31:0] reset_hwdata = 32'hbad0_0080;

  always @(negedge hrst_n) begin
    if (reset_loads_hwdata) hwdata <= reset_hwdata;
  end

  // Pipelined transfers, one address phase a cycle
  always @(posedge hclk) begin
    if (!hrst_n) begin
      reset_seen = 1;
      if (data_active) record(0, 1);
      if (address_active) begin
        data_request = address_request;
        record(0, 1);
      end
      data_active = 0;
      address_active = 0;
      error_first = 0;
      wait_run = 0;
      hsel <= 0;
      htrans <= 2'b00;
    end else if (reset_seen) begin
      if (!hreadyout && !data_active) fail("hreadyout low with no transfer in its data phase");
      if (error_first && !(hreadyout && hresp)) fail("ERROR response not completed in its second cycle");
      if (hreadyout && hresp && data_active && !error_first) fail("ERROR response without its first cycle");
      error_first = !hreadyout && hresp;
      if (!hreadyout) begin
        wait_run++;
        if (wait_run > 64) fail("AHB transfer waits more than 64 cycles");
      end else begin
        wait_run = 0;
        if (data_active) record(hresp, 0);
        data_active = address_active;
        data_request = address_request;
        data_time = address_time;
        hwdata <= address_request.data;
        if (queue.size() > 0) begin
          address_request = queue.pop_front();
          address_active = 1;
          address_time = $realtime;
          hsel <= 1;
          htrans <= 2'b10;
          haddr <= address_request.address;
          hwrite <= address_request.write;
          hsize <= address_request.size;
        end else begin
          address_active = 0;
          hsel <= 0;
          htrans <= 2'b00;
        end
      end
    end
  end

  function automatic void issue(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size);
    request_t request;
    request.id = next_id++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    queue.push_back(request);
  endfunction

  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error);
    int id;
    int index;
    id = next_id;
    issue(write, address, data, 3'd2);
    index = -1;
    while (index < 0) begin
      @(posedge hclk);
      for (int i = results.size() - 1; i >= 0 && index < 0; i--) begin
        if (results[i].request.id == id) index = i;
      end
    end
    read_data = results[index].read_data;
    error = results[index].error;
    if (results[index].dropped) error = 1;
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1, address, data, unused, error);
    if (error) fail($sformatf("AHB write of %08h to %02h got ERROR", data, address));
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, 0, data, error);
    if (error) fail($sformatf("AHB read of %02h got ERROR", address));
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != value) fail($sformatf("AHB register %02h reads %08h, expected %08h under mask %08h",
                                               address, data, value, mask));
  endtask

  task automatic wait_idle();
    while (queue.size() > 0 || address_active || data_active) @(posedge hclk);
  endtask

endmodule
