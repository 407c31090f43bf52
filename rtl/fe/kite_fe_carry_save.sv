// Carry-save reduction of 13 rows to 2

module kite_fe_carry_save #(
  parameter int WIDTH = 26
) (
  input  logic [12:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [8:0][WIDTH-1:0] level1;
  logic [5:0][WIDTH-1:0] level2;
  logic [3:0][WIDTH-1:0] level3;
  logic [2:0][WIDTH-1:0] level4;
  logic [1:0][WIDTH-1:0] level5;

  // 13 rows to 9
  kite_fe_compress #(.WIDTH(WIDTH)) u_level1_0 (
    .a     (rows[0]),
    .b     (rows[1]),
    .c     (rows[2]),
    .sum   (level1[0]),
    .carry (level1[1])
  );

  kite_fe_compress #(.WIDTH(WIDTH)) u_level1_1 (
    .a     (rows[3]),
    .b     (rows[4]),
    .c     (rows[5]),
    .sum   (level1[2]),
    .carry (level1[3])
  );

  kite_fe_compress #(.WIDTH(WIDTH)) u_level1_2 (
    .a     (rows[6]),
    .b     (rows[7]),
    .c     (rows[8]),
    .sum   (level1[4]),
    .carry (level1[5])
  );

  kite_fe_compress #(.WIDTH(WIDTH)) u_level1_3 (
    .a     (rows[9]),
    .b     (rows[10]),
    .c     (rows[11]),
    .sum   (level1[6]),
    .carry (level1[7])
  );

  assign level1[8] = rows[12];

  // 9 rows to 6
  kite_fe_compress #(.WIDTH(WIDTH)) u_level2_0 (
    .a     (level1[0]),
    .b     (level1[1]),
    .c     (level1[2]),
    .sum   (level2[0]),
    .carry (level2[1])
  );

  kite_fe_compress #(.WIDTH(WIDTH)) u_level2_1 (
    .a     (level1[3]),
    .b     (level1[4]),
    .c     (level1[5]),
    .sum   (level2[2]),
    .carry (level2[3])
  );

  kite_fe_compress #(.WIDTH(WIDTH)) u_level2_2 (
    .a     (level1[6]),
    .b     (level1[7]),
    .c     (level1[8]),
    .sum   (level2[4]),
    .carry (level2[5])
  );

  // 6 rows to 4
  kite_fe_compress #(.WIDTH(WIDTH)) u_level3_0 (
    .a     (level2[0]),
    .b     (level2[1]),
    .c     (level2[2]),
    .sum   (level3[0]),
    .carry (level3[1])
  );

  kite_fe_compress #(.WIDTH(WIDTH)) u_level3_1 (
    .a     (level2[3]),
    .b     (level2[4]),
    .c     (level2[5]),
    .sum   (level3[2]),
    .carry (level3[3])
  );

  // 4 rows to 3
  kite_fe_compress #(.WIDTH(WIDTH)) u_level4_0 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  assign level4[2] = level3[3];

  // 3 rows to 2
  kite_fe_compress #(.WIDTH(WIDTH)) u_level5_0 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  assign sum = level5[0];
  assign carry = level5[1];

endmodule
