// Transaction-level routing model of one Coquille-RTR node
package rtr_model_pkg;

  localparam int PORT_XP = 0;
  localparam int PORT_XN = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YN = 3;
  localparam int PORT_ZP = 4;
  localparam int PORT_ZN = 5;
  localparam int PORT_LOCAL = 6;
  localparam int PORT_NONE = 7;

  localparam int PORT_COUNT = 7;
  localparam int TORUS_PORT_COUNT = 6;
  localparam int VC_ESCAPE = 2;
  localparam int FAULT_LIST_SIZE = 8;
  localparam int TABLE_COUNT = 7;

  // {z, y, x}, four bits each
  typedef logic [11:0] node_t;

  typedef struct packed {
    logic [11:0] node;
    logic [1:0]  dimension;
  } link_t;

  typedef struct {
    bit drop;
    int port;
    int vc;
  } route_t;

  function automatic string port_name(int port);
    case (port)
      PORT_XP: return "xp";
      PORT_XN: return "xn";
      PORT_YP: return "yp";
      PORT_YN: return "yn";
      PORT_ZP: return "zp";
      PORT_ZN: return "zn";
      PORT_LOCAL: return "loc";
      default: return "none";
    endcase
  endfunction

  function automatic string node_name(node_t node);
    return $sformatf("(%0d,%0d,%0d)", node[3:0], node[7:4], node[11:8]);
  endfunction

  function automatic string link_name(link_t link);
    string dimension_letter;
    dimension_letter = link.dimension == 0 ? "X" : link.dimension == 1 ? "Y" : "Z";
    return $sformatf("%s%s", node_name(link.node), dimension_letter);
  endfunction

  function automatic node_t make_node(int x, int y, int z);
    return {4'(z), 4'(y), 4'(x)};
  endfunction

  function automatic int coordinate(node_t node, int dimension);
    return int'(node[4*dimension +: 4]);
  endfunction

  function automatic node_t with_coordinate(node_t node, int dimension, int value);
    node_t result;
    result = node;
    result[4*dimension +: 4] = 4'(value);
    return result;
  endfunction

  function automatic bit is_torus_port(int port);
    return port >= 0 && port < TORUS_PORT_COUNT;
  endfunction

  function automatic bit is_positive_port(int port);
    return is_torus_port(port) && port % 2 == 0;
  endfunction

  function automatic int port_of(int dimension, bit positive);
    return positive ? 2 * dimension : 2 * dimension + 1;
  endfunction

  function automatic node_t next_node(node_t here, int port);
    int dimension;
    int step;
    dimension = port / 2;
    step = is_positive_port(port) ? 1 : 15;
    return with_coordinate(here, dimension, (coordinate(here, dimension) + step) % 16);
  endfunction

  // Links are named by the node at their lower end, the 15 end for the wraparound link
  function automatic link_t port_link(node_t here, int port);
    link_t link;
    int dimension;
    dimension = port / 2;
    link.dimension = 2'(dimension);
    link.node = is_positive_port(port) ? here : next_node(here, port);
    return link;
  endfunction

  function automatic bit crosses_dateline(node_t here, int port);
    if (!is_torus_port(port))
      return 0;
    if (is_positive_port(port))
      return coordinate(here, port / 2) == 15;
    return coordinate(here, port / 2) == 0;
  endfunction

  // Dimension order

  function automatic int dimension_order_port(node_t here, node_t destination);
    for (int dimension = 0; dimension < 3; dimension++) begin
      int distance;
      distance = (coordinate(destination, dimension) - coordinate(here, dimension)) & 15;
      if (distance != 0)
        return port_of(dimension, distance <= 8);
    end
    return PORT_LOCAL;
  endfunction

  function automatic bit path_crosses(node_t here, node_t destination, link_t link);
    node_t position;
    position = here;
    for (int hop = 0; hop < 3 * 8; hop++) begin
      int port;
      port = dimension_order_port(position, destination);
      if (port == PORT_LOCAL)
        return 0;
      if (port_link(position, port) == link)
        return 1;
      position = next_node(position, port);
    end
    return 0;
  endfunction

  // Negative first over the mesh, wraparound links left out

  function automatic int negative_first_port(node_t here, node_t destination, bit positive_phase,
                                             bit [5:0] usable);
    bit negative_needed;
    if (destination == here)
      return PORT_LOCAL;

    // a positive phase never turns back to a negative hop
    if (positive_phase) begin
      for (int dimension = 0; dimension < 3; dimension++)
        if (coordinate(destination, dimension) < coordinate(here, dimension))
          return PORT_NONE;
      for (int dimension = 0; dimension < 3; dimension++)
        if (coordinate(destination, dimension) > coordinate(here, dimension) &&
            usable[port_of(dimension, 1)])
          return port_of(dimension, 1);
      return PORT_NONE;
    end

    negative_needed = 0;
    for (int dimension = 0; dimension < 3; dimension++)
      if (coordinate(destination, dimension) < coordinate(here, dimension)) begin
        negative_needed = 1;
        if (usable[port_of(dimension, 0)])
          return port_of(dimension, 0);
      end

    if (!negative_needed)
      for (int dimension = 0; dimension < 3; dimension++)
        if (coordinate(destination, dimension) > coordinate(here, dimension) &&
            usable[port_of(dimension, 1)])
          return port_of(dimension, 1);

    // out of the way
    for (int dimension = 0; dimension < 3; dimension++)
      if (coordinate(here, dimension) > 0 &&
          coordinate(destination, dimension) >= coordinate(here, dimension) &&
          usable[port_of(dimension, 0)])
        return port_of(dimension, 0);

    return PORT_NONE;
  endfunction

  // Router state as far as routing sees it

  class router_model;
    node_t node;
    bit [5:0] link_enable;
    bit [5:0] link_ready;
    bit open;
    link_t faults[FAULT_LIST_SIZE];
    bit fault_valid[FAULT_LIST_SIZE];
    bit overflow;
    logic [3:0] written_entry[int];

    function new();
      reset();
    endfunction

    function void reset();
      node = '0;
      link_enable = '1;
      link_ready = '0;
      open = 0;
      overflow = 0;
      foreach (faults[i]) begin
        faults[i] = '0;
        fault_valid[i] = 0;
      end
      written_entry.delete();
    endfunction

    function bit listed(link_t link);
      foreach (faults[i])
        if (fault_valid[i] && faults[i] == link)
          return 1;
      return 0;
    endfunction

    function int fault_count();
      int count;
      count = 0;
      foreach (fault_valid[i])
        count += fault_valid[i];
      return count;
    endfunction

    // 1 added, 0 already listed, -1 list full
    function int add_fault(link_t link);
      if (listed(link))
        return 0;
      foreach (faults[i])
        if (!fault_valid[i]) begin
          faults[i] = link;
          fault_valid[i] = 1;
          return 1;
        end
      overflow = 1;
      return -1;
    endfunction

    function void set_fault(int index, link_t link, bit valid);
      faults[index] = link;
      fault_valid[index] = valid;
    endfunction

    function bit [5:0] listed_ports();
      bit [5:0] ports;
      for (int port = 0; port < TORUS_PORT_COUNT; port++)
        ports[port] = listed(port_link(node, port));
      return ports;
    endfunction

    function bit [5:0] usable();
      return open ? link_ready & link_enable & ~listed_ports() : '0;
    endfunction

    // The rewrite sees only enables and the fault list; live link state is left to the lookup
    function bit [5:0] rewrite_usable();
      return link_enable & ~listed_ports();
    endfunction

    // A rewrite replaces every entry written over the bus
    function void rewrite();
      written_entry.delete();
    endfunction

    function void write_entry(int table_index, node_t destination, logic [3:0] entry);
      written_entry[table_index * 4096 + int'(destination)] = entry;
    endfunction

    function logic [3:0] rewrite_entry(node_t destination);
      int port;
      port = dimension_order_port(node, destination);
      if (port == PORT_LOCAL)
        return 4'(PORT_LOCAL);
      foreach (faults[i])
        if (fault_valid[i] && path_crosses(node, destination, faults[i])) begin
          int detour;
          detour = negative_first_port(node, destination, 0, rewrite_usable());
          return detour == PORT_NONE ? 4'(PORT_NONE) : {1'b1, 3'(detour)};
        end
      return 4'(port);
    endfunction

    function logic [3:0] table_entry(int table_index, node_t destination);
      int key;
      key = table_index * 4096 + int'(destination);
      if (written_entry.exists(key))
        return written_entry[key];
      return rewrite_entry(destination);
    endfunction

    function logic [63:0] table_word(int table_index, int word);
      logic [63:0] data;
      for (int x = 0; x < 16; x++)
        data[4*x +: 4] = table_entry(table_index, {word[7:0], 4'(x)});
      return data;
    endfunction

    // stored_positive is the phase kept with a packet in the local port's VC 2
    function route_t predict(int in_port, int in_vc, node_t destination, bit stored_positive = 0);
      route_t route;
      logic [3:0] entry;
      int port;
      route.drop = 0;
      route.vc = 0;
      route.port = PORT_NONE;

      if (in_vc == VC_ESCAPE) begin
        bit positive;
        positive = in_port == PORT_LOCAL ? stored_positive :
                   is_torus_port(in_port) && !is_positive_port(in_port);
        route.port = negative_first_port(node, destination, positive, usable());
        route.vc = VC_ESCAPE;
        route.drop = route.port == PORT_NONE;
        return route;
      end

      entry = table_entry(in_port, destination);
      port = int'(entry[2:0]);
      if (port == PORT_NONE) begin
        route.drop = 1;
        return route;
      end

      if (is_torus_port(port) && !usable()[port]) begin
        route.port = negative_first_port(node, destination, 0, usable());
        route.vc = VC_ESCAPE;
        route.drop = route.port == PORT_NONE;
        return route;
      end

      route.port = port;
      if (entry[3])
        route.vc = VC_ESCAPE;
      else if (crosses_dateline(node, port))
        route.vc = 1;
      else if (in_vc == 1 && is_torus_port(in_port) && is_torus_port(port) && in_port / 2 == port / 2)
        route.vc = 1;
      else
        route.vc = 0;
      return route;
    endfunction

    // A packet stranded on VC 0 or VC 1 comes back through the store in its negative phase
    function route_t predict_reinjected(node_t destination, bit positive = 0);
      return predict(PORT_LOCAL, VC_ESCAPE, destination, positive);
    endfunction
  endclass

endpackage
