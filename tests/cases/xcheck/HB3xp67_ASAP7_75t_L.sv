// ============================================================================
// HB3xp67_ASAP7_75t_L.sv Behavioural buffer for four-state simulation
// ============================================================================

module HB3xp67_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
