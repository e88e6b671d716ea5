package route_pkg;

  import edp_pkg::*;

  localparam int COUNTERS = CHIPLETS * EXPERTS;

  // chiplet in bits 7:4 and expert in bits 3:0
  function automatic logic id_valid(input logic [7:0] id);
    return id[7:4] < 4'(CHIPLETS) && {1'b0, id[3:0]} < 5'(EXPERTS);
  endfunction

  // one bit per (chiplet, expert), none for an invalid ID
  function automatic logic [COUNTERS-1:0] id_select(input logic [7:0] id);
    logic [COUNTERS-1:0] select;
    for (int c = 0; c < CHIPLETS; c++) begin
      for (int e = 0; e < EXPERTS; e++) begin
        select[c * EXPERTS + e] = id[7:4] == 4'(c) && id[3:0] == 4'(e);
      end
    end
    return select;
  endfunction

  // port p reaches chiplet (ID + 1 + p) mod 9
  function automatic logic [3:0] chiplet_of_port(input logic [3:0] id, input logic [2:0] port);
    logic [4:0] sum;
    sum = 5'(id) + 5'(port) + 5'd1;
    return sum >= 5'(CHIPLETS) ? 4'(sum - 5'(CHIPLETS)) : 4'(sum);
  endfunction

  function automatic logic [2:0] port_of_chiplet(input logic [3:0] id, input logic [3:0] chiplet);
    return chiplet > id ? 3'(chiplet - id - 4'd1) : 3'(chiplet + 4'd8 - id);
  endfunction

endpackage
