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

  initial begin
    desc_data = '0;
    desc_valid = 1'b0;
    accepted = 0;
    done = 1'b0;
  end

  // one pass over the script per case, stopped when the case ends
  initial forever begin
    wait (start === 1'b1);
    fork
      drive();
    join_none
    wait (start !== 1'b1);
    disable fork;
    desc_valid = 1'b0;
    accepted = 0;
    done = 1'b0;
  end

  // descriptors in file order, each held until taken
  task automatic drive();
    $readmemh(path_of(case_name, "script.hex"), script);
    for (int line = 0; line < SCRIPT_CAPACITY; line++) begin
      if (opcode_of(script[line]) === OP_END) begin
        break;
      end
      if (opcode_of(script[line]) === OP_DESCRIPTOR) begin
        do begin
          @(posedge clk_sample);
        end while (sample_index < at_of(script[line]));

        // drive and judge the handshake between rising edges, where nothing moves
        @(negedge clk_sample);
        desc_data <= script[line][63:0];
        desc_valid <= 1'b1;
        #0;
        while (desc_ready !== 1'b1) begin
          @(negedge clk_sample);
        end
        @(negedge clk_sample);
        desc_valid <= 1'b0;
        accepted++;
      end
    end
    done = 1'b1;
  endtask

endmodule
