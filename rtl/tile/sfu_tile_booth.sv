// Ring partial products and first compression

module sfu_tile_booth (
  input  logic [32:0]      multiplicand,
  input  logic [25:0]      multiplier,
  input  logic [63:0]      addend,
  input  logic             negate,
  output logic [3:0][63:0] rows
);

  logic [12:0][63:0] partial;
  logic [63:0]       correction;
  logic [9:0][63:0]  level1;
  logic [6:0][63:0]  level2;
  logic [4:0][63:0]  level3;

  sfu_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (33),
    .MULTIPLIER_WIDTH   (26),
    .WIDTH              (64)
  ) u_rows (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .negate       (negate),
    .rows         (partial),
    .correction   (correction)
  );

  // compress fifteen rows to ten
  for (genvar i = 0; i < 4; i++) begin : g_level1
    sfu_tile_csa u_csa (
      .a     (partial[3*i]),
      .b     (partial[3*i+1]),
      .c     (partial[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  sfu_tile_csa u_level1_last (
    .a     (partial[12]),
    .b     (correction),
    .c     (addend),
    .sum   (level1[8]),
    .carry (level1[9])
  );

  // compress ten rows to seven
  for (genvar i = 0; i < 3; i++) begin : g_level2
    sfu_tile_csa u_csa (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end

  assign level2[6] = level1[9];

  // compress seven rows to five
  for (genvar i = 0; i < 2; i++) begin : g_level3
    sfu_tile_csa u_csa (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  assign level3[4] = level2[6];

  // compress five rows to four
  sfu_tile_csa u_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (rows[0]),
    .carry (rows[1])
  );

  assign rows[2] = level3[3];
  assign rows[3] = level3[4];

endmodule
