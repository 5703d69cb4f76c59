package dec_pkg;
  localparam int WINDOW_ROUNDS = 8;
endpackage
