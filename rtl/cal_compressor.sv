module cal_compressor #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  input  logic [WIDTH-1:0] d,
  input  logic [1:0]       carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] partial_carry;
  logic [WIDTH-1:0] lateral;
  logic [WIDTH-2:0] late_carry;

  // first 3:2 level
  assign partial       = a ^ b ^ c;
  assign partial_carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

  // Each shifted carry vector has a free bit 0, which takes one of the two
  // extra single-bit inputs. lateral depends only on a, b and c, so d ^ lateral
  // forms in parallel with partial and the sum path is three XORs deep.
  assign lateral = {partial_carry, carry_in[0]};

  // second 3:2 level
  assign sum        = partial ^ (d ^ lateral);
  assign late_carry = (partial[WIDTH-2:0] & d[WIDTH-2:0]) | (partial[WIDTH-2:0] & lateral[WIDTH-2:0]) | (d[WIDTH-2:0] & lateral[WIDTH-2:0]);
  assign carry      = {late_carry, carry_in[1]};

endmodule
