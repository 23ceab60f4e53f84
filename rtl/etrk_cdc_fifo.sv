module etrk_cdc_fifo (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        test_mode,
  input  logic        push,
  input  logic        push_write,
  input  logic [15:0] push_address,
  input  logic [3:0]  push_byte_enable,
  input  logic [31:0] push_data,
  output logic [3:0]  queue_level,
  output logic        tracker_in_reset,
  output logic        write_blocked,
  output logic        response_ready,
  output logic [31:0] response_word,
  input  logic        response_accept,

  input  logic        clk_sample,
  input  logic        sample_reset_n,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [3:0]  request_byte_enable,
  output logic [31:0] request_write_data,
  input  logic        request_taken,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  localparam int WORD_WIDTH = 53;

  // hclk: write side
  logic [WORD_WIDTH-1:0] entry [8];
  logic [3:0]            write_pointer;
  logic [3:0]            write_gray;
  logic [3:0]            read_gray_hclk;
  logic [3:0]            read_pointer_hclk;
  logic                  tracker_running;
  logic                  read_side_ready_hclk;
  logic                  clear_done;
  logic                  response_toggle_hclk;
  logic                  response_ack;

  // clk_sample: read side
  logic [3:0]            read_pointer;
  logic [3:0]            read_gray;
  logic [3:0]            write_gray_sample;
  logic                  host_running;
  logic                  clear_done_sample;
  logic [1:0]            settle;
  logic                  response_expected;
  logic                  response_abandoned;
  logic                  response_toggle;
  logic [31:0]           response_hold;

  // tracker reset seen in hclk
  etrk_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_tracker_reset_sync (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (sample_reset_n),
    .q     (tracker_running)
  );

  etrk_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_side_sync (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (settle[1]),
    .q     (read_side_ready_hclk)
  );

  assign tracker_in_reset = ~tracker_running;

  // a read side still waiting after its reset also clears the write side, once
  assign write_blocked = tracker_in_reset | (~read_side_ready_hclk & ~clear_done);

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      clear_done <= 1'b0;
    end else begin
      clear_done <= tracker_in_reset | ~read_side_ready_hclk;
    end
  end

  // write pointer
  logic [3:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_blocked) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // each queue word takes a clock only when it is written
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic                  clk_entry;
    logic [WORD_WIDTH-1:0] stored;

    etrk_clock_gate u_gate (
      .clk         (hclk),
      .enable      (push & (write_pointer[2:0] == 3'(index))),
      .test_enable (test_mode),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= {push_write, push_address, push_byte_enable, push_data};
    end

    assign entry[index] = stored;
  end

  // read pointer into hclk
  etrk_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (read_gray),
    .q     (read_gray_hclk)
  );

  assign read_pointer_hclk[3] = read_gray_hclk[3];
  assign read_pointer_hclk[2] = ^read_gray_hclk[3:2];
  assign read_pointer_hclk[1] = ^read_gray_hclk[3:1];
  assign read_pointer_hclk[0] = ^read_gray_hclk[3:0];

  assign queue_level = write_pointer - read_pointer_hclk;

  // read return in hclk
  etrk_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_response_sync (
    .clk   (hclk),
    .rst_n (hreset_n),
    .d     (response_toggle),
    .q     (response_toggle_hclk)
  );

  always_ff @(posedge hclk or negedge hreset_n) begin
    if (!hreset_n) begin
      response_ack <= 1'b0;
    end else if (write_blocked) begin
      response_ack <= 1'b0;
    end else if (response_accept) begin
      response_ack <= ~response_ack;
    end
  end

  assign response_ready = response_toggle_hclk ^ response_ack;
  assign response_word = response_hold;

  // host reset and write side state into clk_sample
  etrk_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_host_reset_sync (
    .clk   (clk_sample),
    .rst_n (sample_reset_n),
    .d     (hreset_n),
    .q     (host_running)
  );

  etrk_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_clear_done_sync (
    .clk   (clk_sample),
    .rst_n (sample_reset_n),
    .d     (clear_done),
    .q     (clear_done_sample)
  );

  etrk_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (clk_sample),
    .rst_n (sample_reset_n),
    .d     (write_gray),
    .q     (write_gray_sample)
  );

  // after its own reset the read side waits until the cleared write pointer has crossed
  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], settle[0] | clear_done_sample};
    end
  end

  // head of the queue
  logic read_clear;
  logic head_load;
  logic [3:0] read_pointer_next;

  assign read_clear = ~host_running;
  assign head_load = settle[1] & ~request_valid & (read_gray != write_gray_sample);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      request_valid <= 1'b0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      request_valid <= 1'b0;
    end else if (request_taken) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      request_valid <= 1'b0;
    end else if (head_load) begin
      request_valid <= 1'b1;
    end
  end

  // head word, clocked only when it is loaded
  logic clk_head;

  etrk_clock_gate u_gate_head (
    .clk         (clk_sample),
    .enable      (head_load),
    .test_enable (test_mode),
    .clk_gated   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    {request_write, request_address, request_byte_enable, request_write_data} <= entry[read_pointer[2:0]];
  end

  // read return
  logic read_taken;
  logic read_outstanding;
  logic response_take;

  assign read_taken = request_taken & ~request_write;
  assign read_outstanding = read_taken | (response_expected & ~response_valid);
  assign response_take = response_valid & response_expected & ~response_abandoned;

  // a read that the host reset abandoned is still finished by the registers,
  // so its answer is marked and dropped; the next read can be taken in the
  // very cycle that answer arrives
  always_ff @(posedge clk_sample or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      response_expected <= 1'b0;
      response_abandoned <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      response_expected <= read_outstanding;
      if (read_clear) begin
        response_abandoned <= read_outstanding;
        response_toggle <= 1'b0;
      end else begin
        if (response_valid) begin
          response_abandoned <= 1'b0;
        end
        if (response_take) begin
          response_toggle <= ~response_toggle;
        end
      end
    end
  end

  // read return word, clocked only when a response is taken
  logic clk_response;

  etrk_clock_gate u_gate_response (
    .clk         (clk_sample),
    .enable      (response_take),
    .test_enable (test_mode),
    .clk_gated   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response_hold <= response_data;
  end

endmodule
