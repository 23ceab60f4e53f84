package etrk_pkg;

  localparam int TIME_W = 24;

  // measurement status codes
  localparam logic [2:0] STATUS_MEASURED = 3'd0;
  localparam logic [2:0] STATUS_BELOW_THRESHOLD = 3'd1;
  localparam logic [2:0] STATUS_DROP_LATE = 3'd2;
  localparam logic [2:0] STATUS_DROP_CUT = 3'd3;
  localparam logic [2:0] STATUS_DROP_BANK = 3'd4;
  localparam logic [2:0] STATUS_DROP_CONTEXT = 3'd5;
  localparam logic [2:0] STATUS_DROP_FORMAT = 3'd6;

endpackage
