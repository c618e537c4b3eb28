// Row testbench definitions
`timescale 1ns/1ps
package noc_row_tb_pkg;

  localparam int LINKS = 26;
  // Arrays indexed by link have a power-of-two size, which the simulator handles best
  localparam int LINK_SLOTS = 32;
  localparam int VCS = 4;
  localparam int CREDITS = 16;
  localparam int SETTLE_CYCLES = 16;
  localparam int HOP_CYCLES = 5;
  localparam int LINK_WEST = 24;
  localparam int LINK_EAST = 25;

  // Head bits 79:0 hold the destinations: the tile bitmap, then one west and one east agent bit per row
  localparam int DEST_BITS = 80;
  localparam int WEST_AGENTS = 64;
  localparam int EAST_AGENTS = 72;

  // Loop bounds kept in variables, so the simulator does not unroll the large loops
  int link_total = LINKS;
  int bit_total = DEST_BITS;

  localparam int PORT_LOCAL = 0;
  localparam int PORT_NORTH = 1;
  localparam int PORT_SOUTH = 2;
  localparam int PORT_WEST = 3;
  localparam int PORT_EAST = 4;

  // Name block links as local0..7, north0..7, south0..7, west, east
  function automatic string link_name(int link);
    if (link < 8) return $sformatf("local%0d", link);
    if (link < 16) return $sformatf("north%0d", link - 8);
    if (link < 24) return $sformatf("south%0d", link - 16);
    return (link == LINK_WEST) ? "west" : "east";
  endfunction

  function automatic int link_index(string name);
    for (int link = 0; link < link_total; link++)
      if (link_name(link) == name) return link;
    return -1;
  endfunction

  function automatic int link_column(int link);
    if (link < 24) return link % 8;
    return (link == LINK_WEST) ? 0 : 7;
  endfunction

  function automatic int link_port(int link);
    if (link < 8) return PORT_LOCAL;
    if (link < 16) return PORT_NORTH;
    if (link < 24) return PORT_SOUTH;
    return (link == LINK_WEST) ? PORT_WEST : PORT_EAST;
  endfunction

  function automatic int message_class(int vc);
    return (vc >= VCS / 2) ? 1 : 0;
  endfunction

  // Flit contents
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value ^ 32'h9e3779b9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x * 32'h85ebca6b;
  endfunction

  function automatic logic [127:0] head_flit(int id, logic [79:0] destination);
    logic [31:0] check;
    check = mix(id);
    return {id[31:0], check[15:0], destination};
  endfunction

  // Column and row of a destination bit; the west agents are column -1 and the east agents column 8
  function automatic int dest_column(int index);
    if (index < WEST_AGENTS) return index % 8;
    return (index < EAST_AGENTS) ? -1 : 8;
  endfunction

  function automatic int dest_row(int index);
    if (index < WEST_AGENTS) return index / 8;
    return (index < EAST_AGENTS) ? index - WEST_AGENTS : index - EAST_AGENTS;
  endfunction

  function automatic logic [127:0] data_flit(int id, int index);
    logic [31:0] seed;
    logic [7:0] number;
    seed = mix(id * 8 + index);
    number = index[7:0];
    return {id[31:0], number, seed[23:0], mix(seed), mix(seed + 1)};
  endfunction

  // Route of one packet through the row
  class Route;
    logic [79:0] replica[LINK_SLOTS];
    int hops[LINK_SLOTS];
    logic [LINKS-1:0] outputs;
    logic [39:0] used;

    function new();
      clear();
    endfunction

    function void clear();
      outputs = '0;
      used = '0;
      for (int link = 0; link < link_total; link++) begin
        replica[link] = '0;
        hops[link] = 0;
      end
    endfunction

    function void add_output(int link, logic [79:0] mask, int routers);
      if (link < 0 || link >= LINKS) return;
      outputs = outputs | (LINKS'(1) << link);
      replica[link] = mask;
      hops[link] = routers;
    endfunction

    // Deliver by the destination bits alone, then walk the row from the entry column
    function void compute(int row_id, int input_link, logic [79:0] destination);
      int entry;
      int exit_column;
      int out;
      clear();
      entry = link_column(input_link);
      for (int index = 0; index < bit_total; index++) begin
        int column;
        int row;
        int edge_column;
        if (!destination[index]) continue;
        column = dest_column(index);
        row = dest_row(index);
        edge_column = (column < 0) ? 0 : (column > 7) ? 7 : column;
        if (row < row_id) out = 8 + edge_column;
        else if (row > row_id) out = 16 + edge_column;
        else if (column < 0) out = LINK_WEST;
        else if (column > 7) out = LINK_EAST;
        else out = column;
        replica[out][index] = 1'b1;
        outputs[out] = 1'b1;
      end
      for (int link = 0; link < link_total; link++) begin
        if (!outputs[link]) continue;
        exit_column = link_column(link);
        hops[link] = (exit_column > entry ? exit_column - entry : entry - exit_column) + 1;
        for (int k = entry; k < exit_column; k++) used[5 * k + PORT_EAST] = 1'b1;
        for (int k = entry; k > exit_column; k--) used[5 * k + PORT_WEST] = 1'b1;
        used[5 * exit_column + link_port(link)] = 1'b1;
      end
    endfunction
  endclass

  // Packet and its delivery record
  class Packet;
    int id;
    int tag;
    int phase;
    int epoch;
    int input_link;
    int vc;
    bit fixed_vc;
    int message_class;
    int length;
    longint earliest;
    logic [79:0] destination;
    Route route;
    logic [LINKS-1:0] done;
    int sent;
    int seq;
    longint head_in;
    longint tail_in;
    longint head_out[LINK_SLOTS];
    longint tail_out[LINK_SLOTS];
    logic [LINKS-1:0] overtaken;
    bit junk;

    function new();
      route = new();
      done = '0;
      sent = 0;
      seq = 0;
      head_in = -1;
      tail_in = -1;
      overtaken = '0;
      junk = 0;
      for (int link = 0; link < link_total; link++) begin
        head_out[link] = -1;
        tail_out[link] = -1;
      end
    endfunction
  endclass

endpackage
