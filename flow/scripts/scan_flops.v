// Flops mapped straight to scan flops

// Swapping flops in the database after synthesis would delete and recreate
// them, and every SDC exception that names one would lose it. Mapped here
// with SE and SI tied low, they keep their names and the layout only rewires
// the two pins.

module $_DFF_P_ (
  input  D,
  input  C,
  output Q
);

  wire QN;

  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK (C),
    .D   (D),
    .SE  (1'b0),
    .SI  (1'b0),
    .QN  (QN)
  );

  $_NOT_ invert (
    .A (QN),
    .Y (Q)
  );

endmodule
