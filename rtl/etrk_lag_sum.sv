module etrk_lag_sum #(
  parameter int N_LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  logic [6:0]  result_lag,
  input  logic [23:0] result_i,
  input  logic [23:0] result_q,
  input  logic [1:0]  result_epoch,

  input  logic        context_load,
  input  logic [1:0]  context_epoch,
  input  logic [3:0]  context_number,
  input  logic        context_start,
  input  logic [6:0]  context_cut_lags,

  output logic        combined_valid,
  output logic [6:0]  combined_lag,
  output logic [31:0] combined_magnitude,
  output logic [23:0] combined_i,
  output logic [23:0] combined_q,
  output logic [1:0]  combined_epoch,
  output logic        combined_last,

  output logic        busy
);

  localparam int LAST_LAG = 4 * N_LANES - 1;

  // the previous burst's last result arrives at most twelve clocks after the
  // context load of the next one, so the zero fill waits this long and never
  // lands before a write of that burst to the same word.
  localparam int FILL_WAIT = 16;

  // contexts of the two bursts in flight, loaded in turn; a result whose
  // epoch is not the last load's belongs to the burst before
  logic [1:0][7:0] context_base;
  logic [1:0]      context_starts;
  logic            context_last;
  logic [1:0]      context_last_epoch;
  logic            arrival_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_base <= '0;
      context_starts <= '0;
      context_last <= 1'b1;
      context_last_epoch <= '0;
    end else if (context_load) begin
      context_base[~context_last] <= 8'(context_number) * 8'(N_LANES);
      context_starts[~context_last] <= context_start;
      context_last <= ~context_last;
      context_last_epoch <= context_epoch;
    end
  end

  assign arrival_context = (result_epoch == context_last_epoch) ? context_last : ~context_last;

  // bank and word of the arriving lag
  logic [1:0] arrival_bank;
  logic [6:0] arrival_offset;
  logic [7:0] arrival_address;

  always_comb begin
    if (result_lag >= 7'(3 * N_LANES)) begin
      arrival_bank = 2'd3;
      arrival_offset = result_lag - 7'(3 * N_LANES);
    end else if (result_lag >= 7'(2 * N_LANES)) begin
      arrival_bank = 2'd2;
      arrival_offset = result_lag - 7'(2 * N_LANES);
    end else if (result_lag >= 7'(N_LANES)) begin
      arrival_bank = 2'd1;
      arrival_offset = result_lag - 7'(N_LANES);
    end else begin
      arrival_bank = 2'd0;
      arrival_offset = result_lag;
    end
  end

  assign arrival_address = context_base[arrival_context] + 8'(arrival_offset);

  // input stage, held until its read is issued
  logic        input_fresh;
  logic        input_waiting;
  logic        input_valid;
  logic [6:0]  input_lag;
  logic [23:0] input_i;
  logic [23:0] input_q;
  logic [1:0]  input_epoch;
  logic [1:0]  input_bank;
  logic [7:0]  input_address;
  logic        input_start;
  logic        read_issue;
  logic        write_issue;

  assign input_valid = input_fresh | input_waiting;

  // a read never shares a clock with the write of the previous result, which
  // comes three clocks after its read. results arrive at least three clocks
  // apart, so a read waits at most one clock and the input stage is free
  // again before the next result.
  assign read_issue = input_valid & ~write_issue;

  logic        absolute_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_fresh <= 1'b0;
      input_waiting <= 1'b0;
    end else begin
      input_fresh <= result_valid;
      input_waiting <= input_valid & ~read_issue & ~result_valid;
      assert (!(result_valid & (input_fresh | absolute_valid)));
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      input_lag <= result_lag;
      input_i <= result_i;
      input_q <= result_q;
      input_epoch <= result_epoch;
      input_bank <= arrival_bank;
      input_address <= arrival_address;
      input_start <= context_starts[arrival_context];
    end
  end

  // magnitude
  logic [23:0] absolute_i;
  logic [23:0] absolute_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
    end else begin
      absolute_valid <= input_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (input_fresh) begin
      absolute_i <= input_i[23] ? -input_i : input_i;
      absolute_q <= input_q[23] ? -input_q : input_q;
    end
  end

  logic [23:0] larger;
  logic [23:0] smaller;
  logic [23:0] magnitude_next;

  assign larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
  assign smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;
  assign magnitude_next = larger + (smaller >> 1);

  logic [23:0] magnitude;
  logic [6:0]  magnitude_lag;
  logic [23:0] magnitude_i;
  logic [23:0] magnitude_q;
  logic [1:0]  magnitude_epoch;
  logic [1:0]  magnitude_bank;
  logic [7:0]  magnitude_address;
  logic        magnitude_start;

  always_ff @(posedge clk) begin
    if (absolute_valid) begin
      magnitude <= magnitude_next;
      magnitude_lag <= input_lag;
      magnitude_i <= input_i;
      magnitude_q <= input_q;
      magnitude_epoch <= input_epoch;
      magnitude_bank <= input_bank;
      magnitude_address <= input_address;
      magnitude_start <= input_start;
    end
  end

  // read of the stored sum
  logic        read_wait;
  logic        read_arrived;
  logic [3:0][31:0] read_data;
  logic [31:0] stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_wait <= read_issue;
      read_arrived <= read_wait;
    end
  end

  assign stored = read_data[magnitude_bank];

  // combine
  logic [32:0] total;
  logic [31:0] combined_next;

  assign total = {1'b0, stored} + 33'(magnitude);
  assign combined_next = magnitude_start ? 32'(magnitude) : (total[32] ? '1 : total[31:0]);

  logic [1:0] write_bank;
  logic [7:0] write_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= read_arrived;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived) begin
      combined_lag <= magnitude_lag;
      combined_magnitude <= combined_next;
      combined_i <= magnitude_i;
      combined_q <= magnitude_q;
      combined_epoch <= magnitude_epoch;
      combined_last <= magnitude_lag == 7'(LAST_LAG);
      write_bank <= magnitude_bank;
      write_address <= magnitude_address;
    end
  end

  assign write_issue = combined_valid;

  // zero fill of the cut lags of a starting burst
  logic       fill_pending;
  logic [4:0] fill_wait;
  logic [4:0] fill_index;
  logic [6:0] fill_cut;
  logic [7:0] fill_base;
  logic       fill_issue;
  logic       fill_end;

  assign fill_issue = fill_pending & (fill_wait == '0) & ~input_valid & ~write_issue;
  assign fill_end = (fill_index == 5'(N_LANES - 1)) | (7'(fill_index) + 7'd1 >= fill_cut);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_wait <= '0;
      fill_index <= '0;
      fill_cut <= '0;
      fill_base <= '0;
    end else if (context_load) begin
      assert (!fill_pending);
      fill_pending <= context_start & (context_cut_lags != '0);
      fill_wait <= 5'(FILL_WAIT);
      fill_index <= '0;
      fill_cut <= context_cut_lags;
      fill_base <= 8'(context_number) * 8'(N_LANES);
    end else begin
      if (fill_wait != '0) begin
        fill_wait <= fill_wait - 5'd1;
      end
      if (fill_issue) begin
        fill_index <= fill_index + 5'd1;
        fill_pending <= ~fill_end;
      end
    end
  end

  // lag-sum banks
  logic [3:0]       bank_select;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_write_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (fill_issue) begin
        bank_select[bank] = 7'(bank * N_LANES) + 7'(fill_index) < fill_cut;
        bank_write[bank] = 1'b1;
        bank_address[bank] = fill_base + 8'(fill_index);
        bank_write_data[bank] = '0;
      end else begin
        bank_select[bank] = (read_issue & (input_bank == 2'(bank)))
                          | (write_issue & (write_bank == 2'(bank)));
        bank_write[bank] = write_issue;
        bank_address[bank] = write_issue ? write_address : input_address;
        bank_write_data[bank] = combined_magnitude;
      end
    end
  end

  etrk_sram_256x32 u_bank0 (
    .clk         (clk),
    .select      (bank_select[0]),
    .write       (bank_write[0]),
    .byte_enable (4'hF),
    .address     (bank_address[0]),
    .write_data  (bank_write_data[0]),
    .read_data   (read_data[0])
  );

  etrk_sram_256x32 u_bank1 (
    .clk         (clk),
    .select      (bank_select[1]),
    .write       (bank_write[1]),
    .byte_enable (4'hF),
    .address     (bank_address[1]),
    .write_data  (bank_write_data[1]),
    .read_data   (read_data[1])
  );

  etrk_sram_256x32 u_bank2 (
    .clk         (clk),
    .select      (bank_select[2]),
    .write       (bank_write[2]),
    .byte_enable (4'hF),
    .address     (bank_address[2]),
    .write_data  (bank_write_data[2]),
    .read_data   (read_data[2])
  );

  etrk_sram_256x32 u_bank3 (
    .clk         (clk),
    .select      (bank_select[3]),
    .write       (bank_write[3]),
    .byte_enable (4'hF),
    .address     (bank_address[3]),
    .write_data  (bank_write_data[3]),
    .read_data   (read_data[3])
  );

  assign busy = input_valid | absolute_valid | read_wait | read_arrived | combined_valid
              | fill_pending;

endmodule
