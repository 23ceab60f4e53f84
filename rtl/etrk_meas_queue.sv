module etrk_meas_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        push,
  input  logic [95:0] push_data,

  output logic [95:0] meas_data,
  output logic        meas_valid,
  input  logic        meas_ready,

  output logic        delivered,
  output logic [3:0]  level
);

  logic [95:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  logic taken;

  assign meas_valid = level != 4'd0;
  assign taken = meas_valid & meas_ready;

  // each entry takes a clock only when a measurement is written into it
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        clk_entry;
    logic [95:0] stored;

    assign entry[index] = stored;

    etrk_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(index))),
      .test_enable (test_mode),
      .clk_gated   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end
  end

  // the head is held in a register of its own, so that the port is driven
  // from a flop; a push into a queue that empties this cycle becomes the head.
  // its gate opens on a valid head rather than on meas_ready, which arrives late.
  // both candidates are formed ahead of meas_ready, which only picks one
  logic        clk_head;
  logic [95:0] head_after;
  logic [95:0] head_stay;
  logic [95:0] head_next;

  assign head_after = (level == 4'd1) ? push_data : entry[read_pointer + 3'd1];
  assign head_stay = (level == 4'd0) ? push_data : meas_data;
  assign head_next = taken ? head_after : head_stay;

  etrk_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (push | meas_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_head)
  );

  always_ff @(posedge clk_head or negedge rst_n) begin
    if (!rst_n) begin
      meas_data <= '0;
    end else begin
      meas_data <= head_next;
    end
  end

  // the delivery is told to the sequencer a clock later, since meas_ready
  // arrives late at the east edge and the sequencer sits at the west end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (taken) begin
        read_pointer <= read_pointer + 3'd1;
      end
      case ({push, taken})
        2'b10: level <= level + 4'd1;
        2'b01: level <= level - 4'd1;
        default: level <= level;
      endcase
    end
  end

  // the sequencer holds descriptors back while eight measurements are outstanding
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (level != 4'd8 || taken));

endmodule
