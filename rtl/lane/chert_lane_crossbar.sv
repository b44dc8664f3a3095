module chert_lane_crossbar (
  input  logic [127:0]      register_value,
  input  logic [1:0][127:0] constant_value,
  input  logic              constant_source,
  input  logic              tag,
  input  logic [7:0]        swizzle,
  input  logic              negate,
  input  logic              absolute,
  output logic [127:0]      value
);

  logic [127:0] source;

  assign source = constant_source ? constant_value[tag] : register_value;

  // swizzle, then sign modifiers
  for (genvar c = 0; c < 4; c++) begin : gen_component
    logic [31:0] component;

    assign component = source[32 * swizzle[2 * c +: 2] +: 32];
    assign value[32 * c +: 31] = component[30:0];
    assign value[32 * c + 31] = (component[31] && !absolute) ^ negate;
  end

endmodule
