// Event layout and merge key order shared by the slice and the top.
package mrg_pkg;

  // EVENT FIELDS
  localparam int EVENT_WIDTH = 64;
  localparam int KEY_WIDTH = 36;          // {flow, offset}
  localparam int OFFSET_LSB = 0;
  localparam int OFFSET_MSB = 15;
  localparam int FLOW_LSB = 16;
  localparam int FLOW_MSB = 35;
  localparam int LENGTH_LSB = 36;
  localparam int LENGTH_MSB = 45;
  localparam int RULE_LSB = 46;
  localparam int RULE_MSB = 56;
  localparam int LANE_LSB = 57;
  localparam int LANE_MSB = 61;
  localparam int MARKER_BIT = 62;
  localparam int PARITY_BIT = 63;
  localparam int MATCH_MSB = 56;          // bits MATCH_MSB:0 decide an exact duplicate

  localparam int FLOW_WIDTH = FLOW_MSB - FLOW_LSB + 1;

  // KEY ORDER
  // Flow tags wrap, so they compare by serial-number arithmetic: a is below b
  // when (a - b) mod 2^20 has its top bit set.
  function automatic logic flow_below(
    input logic [FLOW_WIDTH-1:0] a,
    input logic [FLOW_WIDTH-1:0] b
  );
    logic [FLOW_WIDTH-1:0] difference;
    difference = a - b;
    return difference[FLOW_WIDTH-1];
  endfunction

  function automatic logic key_below(
    input logic [KEY_WIDTH-1:0] a,
    input logic [KEY_WIDTH-1:0] b
  );
    logic flows_equal;
    logic offset_below;
    flows_equal = a[FLOW_MSB:FLOW_LSB] == b[FLOW_MSB:FLOW_LSB];
    offset_below = a[OFFSET_MSB:OFFSET_LSB] < b[OFFSET_MSB:OFFSET_LSB];
    return flows_equal ? offset_below : flow_below(a[FLOW_MSB:FLOW_LSB], b[FLOW_MSB:FLOW_LSB]);
  endfunction

  // MARKER EVENTS
  // Markers inside a merge tree carry the key alone and no parity.
  function automatic logic [EVENT_WIDTH-1:0] tree_marker(
    input logic [KEY_WIDTH-1:0] key
  );
    return {1'b0, 1'b1, {(EVENT_WIDTH-KEY_WIDTH-2){1'b0}}, key};
  endfunction

  function automatic logic [EVENT_WIDTH-1:0] link_marker(
    input logic [KEY_WIDTH-1:0] key
  );
    return {~(^key), 1'b1, {(EVENT_WIDTH-KEY_WIDTH-2){1'b0}}, key};
  endfunction

endpackage
