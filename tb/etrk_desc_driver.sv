module etrk_desc_driver
  import etrk_tb_pkg::*;
(
  input  logic        clk_sample,
  input  logic        start,
  input  int          sample_index,
  output logic [63:0] desc_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output int          accepted,
  output logic        done
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] script [0:SCRIPT_CAPACITY-1];
  string        test;

  initial begin
    desc_data = '0;
    desc_valid = 1'b0;
    accepted = 0;
    done = 1'b0;
    if ($value$plusargs("test=%s", test)) begin
      $readmemh(path_of(test, "script.hex"), script);
    end
    wait (start);

    // descriptors in file order, each held until taken
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        break;
      end
      if (opcode_of(script[line]) === OP_DESCRIPTOR) begin
        do begin
          @(posedge clk_sample);
        end while (sample_index < at_of(script[line]));
        desc_data <= script[line][63:0];
        desc_valid <= 1'b1;
        do begin
          @(posedge clk_sample);
        end while (desc_ready !== 1'b1);
        desc_valid <= 1'b0;
        accepted++;
      end
    end
    done = 1'b1;
  end

endmodule
