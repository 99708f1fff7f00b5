module inverter_chain (a, y);
  input a;
  output y;
  wire a;
  wire y;
  wire [2:0] stage;

  INVx1_ASAP7_75t_L first (
    .A(a),
    .Y(stage[0])
  );
  INVx2_ASAP7_75t_SL second (
    .A(stage[0]),
    .Y(stage[1])
  );
  INVx2_ASAP7_75t_SL third (
    .A(stage[1]),
    .Y(stage[2])
  );
  BUFx2_ASAP7_75t_SL fourth (
    .A(stage[2]),
    .Y(y)
  );
endmodule
