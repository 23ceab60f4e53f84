module etrk_ahb_master
  import etrk_tb_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          clear,
  input  int            start_edge,

  input  logic          request_valid,
  input  logic          request_urgent,
  input  host_request_t request,

  output logic          hsel,
  output logic [15:0]   haddr,
  output logic [1:0]    htrans,
  output logic          hwrite,
  output logic [2:0]    hsize,
  output logic [2:0]    hburst,
  output logic [3:0]    hprot,
  output logic          hmastlock,
  output logic [31:0]   hwdata,
  input  logic [31:0]   hrdata,
  input  logic          hreadyout,
  input  logic          hresp,

  output logic          response_valid,
  output logic [15:0]   response_tag,
  output logic [31:0]   response_data,
  output logic          response_error,
  output logic          response_abandoned,
  output logic          busy,
  output int            failures,
  output int            transfers,
  output int            abandoned
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int HANG_CYCLES = 2000;

  host_request_t queue[$];
  host_request_t address_request;
  host_request_t data_request;
  logic          address_active;
  logic          data_active;
  int            wait_cycles;
  int            reset_high_edges;
  logic          trace;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = SIZE_WORD;
    hburst = 3'b000;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    response_valid = 1'b0;
    response_tag = '0;
    response_data = '0;
    response_error = 1'b0;
    response_abandoned = 1'b0;
    busy = 1'b0;
    failures = 0;
    transfers = 0;
    abandoned = 0;
    address_active = 1'b0;
    data_active = 1'b0;
    wait_cycles = 0;
    reset_high_edges = 0;
    trace = $test$plusargs("trace");
  end

  function automatic string describe(host_request_t item);
    return $sformatf("%0s 0x%04h size %0d tag %0d", item.write ? "write" : "read", item.address, item.size, item.tag);
  endfunction

  task automatic report(host_request_t item, logic error, logic [31:0] data, logic lost);
    response_valid <= 1'b1;
    response_tag <= item.tag;
    response_data <= data;
    response_error <= error;
    response_abandoned <= lost;
    if (lost) begin
      abandoned++;
      $display("%0.1f ns: note: %0s abandoned by the host reset", $realtime, describe(item));
    end else begin
      transfers++;
      if (trace) begin
        $display("%0.1f ns: %0s %0s 0x%08h", $realtime, describe(item), error ? "ERROR" : "OKAY", item.write ? item.write_data : data);
      end
      if (item.expect_response == EXPECT_OKAY && error) begin
        failures++;
        $display("%0.1f ns: ERROR: %0s ended with ERROR, OKAY expected", $realtime, describe(item));
      end
      if (item.expect_response == EXPECT_ERROR && !error) begin
        failures++;
        $display("%0.1f ns: ERROR: %0s ended OKAY, ERROR expected", $realtime, describe(item));
      end
      if (!item.write && !error && item.expect_response == EXPECT_OKAY && ((data ^ item.expect_data) & item.mask) !== 32'h0) begin
        failures++;
        $display("%0.1f ns: ERROR: %0s returned 0x%08h, expected 0x%08h under mask 0x%08h", $realtime, describe(item), data, item.expect_data, item.mask);
      end
    end
  endtask

  task automatic drive_address(host_request_t item);
    hsel <= 1'b1;
    haddr <= item.address;
    htrans <= TRANS_NONSEQ;
    hwrite <= item.write;
    hsize <= item.size;
  endtask

  always @(posedge hclk) begin
    response_valid <= 1'b0;

    // requests
    if (request_valid === 1'b1) begin
      if (request_urgent) begin
        queue.push_front(request);
      end else begin
        queue.push_back(request);
      end
    end

    if (clear) begin
      queue.delete();
      address_active = 1'b0;
      data_active = 1'b0;
      wait_cycles = 0;
      reset_high_edges = 0;
      failures = 0;
      transfers = 0;
      abandoned = 0;
      hsel <= 1'b0;
      htrans <= TRANS_IDLE;
    end else if (hresetn !== 1'b1) begin
      reset_high_edges = 0;
      if (data_active) begin
        report(data_request, 1'b0, 32'h0, 1'b1);
        data_active = 1'b0;
      end
      if (address_active) begin
        queue.push_front(address_request);
        address_active = 1'b0;
      end
      hsel <= 1'b0;
      htrans <= TRANS_IDLE;
    end else begin
      if (reset_high_edges < 2) begin
        reset_high_edges++;
      end

      // data phase
      if (data_active) begin
        if (hreadyout !== 1'b1) begin
          wait_cycles++;
          // the first cycle of an error response cancels the next transfer, which is sent again later
          if (hresp === 1'b1 && address_active) begin
            queue.push_front(address_request);
            address_active = 1'b0;
            htrans <= TRANS_IDLE;
          end
          if (wait_cycles > HANG_CYCLES) begin
            failures++;
            $display("%0.1f ns: ERROR: %0s still waiting after %0d cycles, given up", $realtime, describe(data_request), wait_cycles);
            report(data_request, 1'b0, 32'h0, 1'b1);
            data_active = 1'b0;
          end
        end else begin
          report(data_request, hresp, hrdata, 1'b0);
          data_active = 1'b0;
        end
      end

      // address phase
      if (hreadyout === 1'b1) begin
        if (address_active) begin
          data_request = address_request;
          data_active = 1'b1;
          wait_cycles = 0;
          hwdata <= address_request.write_data;
          address_active = 1'b0;
        end
        // start_edge 2 is a master on the same reset, which starts one cycle after its own synchronizer releases
        if (queue.size() != 0 && reset_high_edges >= start_edge) begin
          address_request = queue.pop_front();
          address_active = 1'b1;
          drive_address(address_request);
        end else begin
          htrans <= TRANS_IDLE;
        end
      end
    end

    busy <= (queue.size() != 0) || address_active || data_active;
  end

  // start_edge 0 drives the first address phase as hresetn rises, so the slave samples it at the next edge
  always @(posedge hresetn) begin
    if (start_edge == 0 && !address_active && queue.size() != 0) begin
      address_request = queue.pop_front();
      address_active = 1'b1;
      drive_address(address_request);
    end
  end

endmodule
