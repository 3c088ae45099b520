// ============================================================================
// rpb_parity.sv          Odd parity of a unit's data groups
// ============================================================================

module rpb_parity (
  input  logic [239:0] data,
  output logic [15:0]  parity
);

  for (genvar j = 0; j < 16; j++) begin : g_group
    assign parity[j] = ~^data[15*j +: 15];
  end

endmodule
