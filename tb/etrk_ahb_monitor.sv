module etrk_ahb_monitor (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_sample_n,
  input  logic        clear,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  output int          failures,
  output int          reset_wait_checks,
  output int          tracker_first_accesses,
  output int          host_first_accesses
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINT_LIMIT = 40;

  localparam int RESET_WAIT_LIMIT = 8;

  int          host_high_edges;
  int          host_low_edges;
  int          tracker_high_edges;
  int          tracker_low_edges;
  logic        error_pending;
  logic        data_active;
  logic [15:0] data_address;
  logic        data_write;
  logic [2:0]  data_size;
  int          data_waits;
  int          data_waits_before_error;
  logic        data_decode_error;
  logic        data_host_register;
  logic        data_reset_rule;
  logic        data_tracker_low;
  int          data_first_cycle;

  initial begin
    failures = 0;
    reset_wait_checks = 0;
    tracker_first_accesses = 0;
    host_first_accesses = 0;
    host_high_edges = 0;
    host_low_edges = 0;
    tracker_high_edges = 0;
    tracker_low_edges = 0;
    error_pending = 1'b0;
    data_active = 1'b0;
  end

  function automatic logic register_space(logic [15:0] address);
    return address < 16'h0200;
  endfunction

  function automatic logic tracker_space(logic [15:0] address);
    return (address >= 16'h0100 && address < 16'h0200) || address[15:12] == 4'h4 || address[15:12] == 4'h8;
  endfunction

  function automatic logic mapped(logic [15:0] address);
    return register_space(address) || address[15:12] == 4'h4 || address[15:12] == 4'h8;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= PRINT_LIMIT) begin
      $display("%0.1f ns: ERROR: ahb %0s at 0x%04h (%0s, size %0d)", $realtime, message, data_address, data_write ? "write" : "read", data_size);
    end
  endtask

  always @(posedge hclk) begin
    if (clear) begin
      failures = 0;
      reset_wait_checks = 0;
      tracker_first_accesses = 0;
      host_first_accesses = 0;
      host_high_edges = 0;
      host_low_edges = 0;
      tracker_high_edges = 0;
      tracker_low_edges = 0;
      error_pending = 1'b0;
      data_active = 1'b0;
    end

    // reset history
    if (rst_sample_n === 1'b1) begin
      tracker_high_edges = tracker_high_edges < 100 ? tracker_high_edges + 1 : 100;
      tracker_low_edges = 0;
    end else begin
      tracker_high_edges = 0;
      tracker_low_edges = tracker_low_edges < 100 ? tracker_low_edges + 1 : 100;
    end
    if (hresetn === 1'b1) begin
      host_high_edges = host_high_edges < 100 ? host_high_edges + 1 : 100;
      host_low_edges = 0;
    end else begin
      host_high_edges = 0;
      host_low_edges = host_low_edges < 100 ? host_low_edges + 1 : 100;
    end

    // a reset that starts with the simulation acts at the first clock edge
    if (hresetn !== 1'b1) begin
      if (host_low_edges > 1 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        failures++;
        if (failures <= PRINT_LIMIT) begin
          $display("%0.1f ns: ERROR: ahb slave not ready and OKAY during the host reset", $realtime);
        end
      end
      data_active = 1'b0;
      error_pending = 1'b0;
    end else begin

      // response shape
      if (error_pending) begin
        if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
          fail("ERROR response without its second cycle");
        end
      end else if (hresp === 1'b1 && hreadyout === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      if (!data_active && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        failures++;
        if (failures <= PRINT_LIMIT) begin
          $display("%0.1f ns: ERROR: ahb slave not ready and OKAY with no transfer in its data phase", $realtime);
        end
      end

      // data phase
      if (data_active) begin
        if (rst_sample_n !== 1'b0) begin
          data_tracker_low = 1'b0;
        end
        if (hreadyout !== 1'b1) begin
          if (hresp === 1'b1 && !error_pending) begin
            data_waits_before_error = data_waits;
          end
          data_waits++;
        end else begin
          if (hresp !== 1'b1) begin
            data_waits_before_error = data_waits;
          end
          if (data_decode_error && hresp !== 1'b1) begin
            fail("unmapped or narrow register access ended OKAY");
          end
          if (data_host_register && (hresp !== 1'b0 || data_waits != 0)) begin
            fail($sformatf("host register access took %0d wait cycles and ended with hresp %b", data_waits, hresp));
          end
          if (data_reset_rule && data_tracker_low) begin
            reset_wait_checks++;
            if (hresp !== 1'b1) begin
              fail("access during the tracker reset ended OKAY");
            end
            if (data_waits_before_error > RESET_WAIT_LIMIT) begin
              fail($sformatf("access during the tracker reset waited %0d cycles before ERROR", data_waits_before_error));
            end
          end
          if (data_first_cycle != 0) begin
            if (hresp !== 1'b0) begin
              fail($sformatf("access in the first cycle after the %0s reset ended with ERROR", data_first_cycle == 1 ? "tracker" : "host"));
            end else if (data_first_cycle == 1) begin
              tracker_first_accesses++;
            end else begin
              host_first_accesses++;
            end
          end
          data_active = 1'b0;
        end
      end
      error_pending = hresp === 1'b1 && hreadyout !== 1'b1;

      // address phase
      if (hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1) begin
        data_active = 1'b1;
        data_address = haddr;
        data_write = hwrite;
        data_size = hsize;
        data_waits = 0;
        data_waits_before_error = 0;
        data_decode_error = !mapped(haddr) || (register_space(haddr) && hsize != 3'd2);
        data_host_register = haddr < 16'h0100 && hsize == 3'd2;
        data_reset_rule = tracker_space(haddr) && !data_decode_error && tracker_low_edges >= 3;
        data_tracker_low = rst_sample_n === 1'b0;
        if (tracker_space(haddr) && !data_decode_error && tracker_high_edges == 2) begin
          data_first_cycle = 1;
        end else if (!data_decode_error && host_high_edges == 3) begin
          data_first_cycle = 2;
        end else begin
          data_first_cycle = 0;
        end
      end
    end
  end

endmodule
