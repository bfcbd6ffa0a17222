// Strip testbench types and generator

package sed_tb_pkg;

  // ADC beats of one cycle, shank s in bit s and samples[10s+9:10s]
  typedef struct packed {
    bit [3:0] valid;
    bit [3:0] frame;
    bit [39:0] samples;
  } adc_cycle_t;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
  } apb_request_t;

  // Own generator, so that every simulator and start state sees the same stimulus
  class sed_rng;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
